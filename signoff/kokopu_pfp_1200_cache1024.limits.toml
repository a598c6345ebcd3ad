# Kokopu-PFP, 1.2 GHz derivative with a 1,024-entry metadata cache (25 SRAM macros):
# the specification's limits for the block kokopu_pfp (ASAP7). As the 1.2 GHz grade,
# in an outline of its own.
kind = "block"
kit = "asap7"
cells = 98000                      # twice the planned 49,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail, the PHY's supply pins included

[routing]
top_layer = "M7"                   # signals on M1-M7
top_supply_layer = "M9"            # power straps on M8-M9

[power]
corner = "SS"                      # power and static drop at SS, 0.63 V, like every other target
# Each figure is added to the power that the macro's own views give.
macro_mw.fakeregfile_128x64 = 1.8  # each SRAM macro
macro_mw.ddr5_phy = 25.0           # PHY digital supply, tied to the block's grid

# Clocks. The first entry that matches binds, so each names its modes.
[[timing.clock]]
name = "clk*"                      # main clock from the PHY's clock pin, 1.2 GHz
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "hclk"                      # AHB fabric clock, 400 MHz, asynchronous
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"                         # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets, functional mode, as at 1.125 GHz: the chip's side keeps its share.
# PHY pin budgets live in the PHY's timing views.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every other port, clocks, resets and scan included, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: each direction at one line per cycle, 9.6 GB/s a lane
# (76.8 GB/s at 8 lanes, two DDR5-9600 subchannels), less 1%. The grade needs
# the full line rate, so it is built with 8 lanes.
# The workload run prints FIGURE write_gbps, FIGURE read_gbps and FIGURE lanes.
[[goal]]
figure = "write_gbps_per_lane"
value = "bench_write_gbps / bench_lanes"
min = 9.504

[[goal]]
figure = "read_gbps_per_lane"
value = "bench_read_gbps / bench_lanes"
min = 9.504

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# The metadata cache holds 1,024 entries in 4 ways of 256 sets. A read-only run
# over 1,024 consecutive entries, aligned to 1,024, passes twice; the bench prints
# FIGURE md_entries (read from the block's own register) and FIGURE md_fills_warm,
# the fill requests on md_req during the second pass.
[[goal]]
figure = "bench_md_entries"
min = 1024
max = 1024

[[goal]]
figure = "bench_md_fills_warm"
max = 0

# Outline, planned for 53% starting utilization: 25 SRAM macros and the PHY
# (9,422.4 um2) with about 7,700 um2 of cells give a 3:2 die near 33,300 um2.
# The project's own check holds the 53% and the 3:2 shape; the exact outline is
# fixed when the derivative's RTL is frozen.
[[goal]]
figure = "die_area_um2"
min = 31500.0
max = 35500.0
