# Kokopu-PFP

Kokopu-PFP is the poison-aware ECC flush pipeline of a persistent-memory DDR5
DIMM buffer. Host writes enter on the east edge as 64-byte lines, wait in a
128-line write queue, are encoded into eight Hsiao (72,64) codewords and cross
the die to the DDR5 PHY in the southwest corner. Read data comes back as
codewords, is checked and corrected next to the host port, and leaves with a
poison bit that a write-through metadata cache keeps in the order the data
crossed the PHY pins. The block is one flat level, `kokopu_pfp`, in ASAP7 at
1.125 GHz, with 17 two-port SRAM macros and the PHY (`ddr5_phy`) as a black
box whose views we write from its interface sheet.

![kokopu_pfp after routing](doc/layout.png)

The picture is the routed design of release 1.1, commit fa6aa08 (`make eco-final`,
drawn by `flow/layout_picture.tcl`): the PHY at the origin, the write-queue
macros along the south edge, the metadata macros along the north edge, and the
logic in the band between them. Release 1.1 differs from release 1.0 only on
M8 and V8, which the picture does not show.

## Status

**Release 1.1 is commit fa6aa08, and it is signed off.** It is release 1.0's
routed layout with a metal-only ECO of the supply grid, fed from one regular
bump array of each net, and its timing models are nowhere optimistic against
flat timing. `make signoff` on a clean checkout of that commit builds release
1.0's layout with its unchanged scripts, runs the ECO on it, writes the
hand-off views of the ECO and runs the sign-off with
`signoff/kokopu_pfp_eco.toml`: SIGNOFF PASS, 31 checks pass and three
read N/A with their reasons (no antenna rules in ASAP7, no hardened block
inside, no planted fault). All of our own checks pass, and `make model` passes
on the same commit.
`signoff run signoff/kokopu_pfp_eco.toml --release` on the same build gives
SIGNOFF PASS as well. Both runs are recorded in `runs/release_1_1.rst`.

Release 1.0 (commit a97c484) stays signed off as it was (`runs/release.rst`),
and `make signoff-1.0` runs it again with its own configuration and checks.

What each release asks of the chip:

| | Release 1.0 | Release 1.1 |
|---|---|---|
| Bump sites | 78 on no single array: two on every SRAM, 7.5 um apart at the closest, and seven VDD and VSS pairs in the PHY's halo, 2.5 um apart | one array of each net, 25.090 um in x and in y, VSS offset by (-2.509, -9.500) um, 38 VDD and 44 VSS sites, none over the PHY, the closest two 9.83 um apart |
| Timing model | clock to output up to 31 ps optimistic at SS against flat timing | every arc at SS, TT and FF no less pessimistic than flat timing, and within 2.0 ps of it at each interface's worst arc |

How release 1.1 got there is in `runs/grid_eco.rst`: the grid ECO replaces
the M8 gap straps with M8 lines on the rails that join the SRAMs' M8 across
the channels, and of three attempts judged by the sign-off the 35.126 um
array missed 2% and the 25.090 um array met it. The static drop is signed off
at the sign-off's load, with each SRAM at 8.0 mW (the 6.2 mW of its typical
Liberty plus the 1.8 mW of the specification's limits), which covers the
requirements' 1.8 mW per SRAM with margin.

RTL freeze is declared at commit b070b29. The outline is fixed at that commit
at 205.848 x 138.240 um (core 205.848 x 133.920 um, from 2.16 to 136.08 um),
which gives 53.00% utilization with the synthesized cells (7,434.7 um2), the
SRAMs and the PHY (7,175.2 um2), and the specification's limits hold it there
as a goal. Since the freeze the RTL has changed only in its assertions, with
the synthesized netlist the same byte for byte.

Figures come from `make signoff` on a clean checkout of commit fa6aa08,
recorded in `runs/release_1_1.rst`, unless the row says otherwise.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Main clock `clk`, setup at SS (worst mode) | 888.8 ps, slack 0 or more | +29.3 ps, TNS 0 |
| Hold at FF (worst mode) | slack 0 or more | +8.0 ps |
| AHB clock `hclk`, scan shift | 2.5 ns, 10 ns | met in `func` and `shift` at every corner |
| Clock insertion from `u_phy/clk_out` | 350 ps or less | 325.9 ps at SS, 195.9 ps at FF (`make check-clock-tree`) |
| Clock skew over every `clk` sink, SRAM pins included | 80 ps or less | 63.9 ps at SS, 42.0 ps at FF (`make check-clock-tree`) |
| Write line rate per lane | 8.91 GB/s or more | 9.00 GB/s (72.01 GB/s at 8 lanes) |
| Read line rate per lane | 8.91 GB/s or more | 9.00 GB/s (72.01 GB/s at 8 lanes) |
| Write latency, queue read to codeword at the PHY pins | 7 cycles or fewer | 3 cycles |
| Read latency, PHY read pins to host port | 7 cycles or fewer | 7 cycles |
| Planned size | about 49,000 cells | 39,994 cells synthesized, 17,492 flops at `LANES` = 8; the specification gives the corrected plan |
| Starting utilization | 53% | 53.00% (`make check-cell-mix`) |
| SLVT share of cells | 25% or less | 4.08% of 57,637 placed cells |
| Static IR drop per rail | 2% or less | 1.76% on VDD, 1.74% on VSS, with each SRAM at 8.0 mW, from the 25.090 um array |
| IR drop at the PHY's supply pins | 2% or less | 1.76% on VDD, 1.57% on VSS (`make check-ir-phy`) |
| Router markers, DRC and LVS | none | 0, pass, pass |
| Metal-only ECO (release 1.1's own goals on the frozen check) | no cell added, removed, moved or resized, no net rerouted | 0 cells added, removed, moved or resized; only VDD and VSS rewritten, every signal net as in release 1.0 (`make check-eco-nets`) |
| Equivalence and RTL match of the final netlist | proved | pass |
| Line and branch coverage | 90% | 99.4%, 99.0% |
| Mutants caught, all modules and control logic | 85%, 70% | 93.3%, 90.0%; two of the four survivors are caught by our own runs inside the block |

The workload draws 188.1 mW at TT, of which 161.3 mW is in the macros: the
17 SRAMs at 8.0 mW each and the PHY's 25 mW. Timing through the SRAMs rests
on their typical-only timing view with a 10% derate, so it is an estimate.

## What is closed and open

Every target of the specification is met and signed off in release 1.1. What
stays open is listed in `runs/release_1_1.rst` and the design review's table
of the release 1.1 power plan:

- The static drop is signed off at the workload's cell power (26.8 mW) and at
  TT, as the sign-off analyses it. A re-solve with the cells at the 70 mW the
  grid was first designed for reads 2.96%, and at SS the currents are about
  11% higher. The kit gives no current density limits, and none is judged.
- The PHY's own bump sites are not known. Ours stand as close as 2.0 um east
  of its edge, and its sites must keep 9 um from them. Our M9 straps still
  cross its footprint.
- Mutant survivors. Two (`out_present` stuck at 1 in the metadata port, and
  a tag macro's read enable stuck at 1) change no output as far as reading
  the RTL shows, though the sign-off's proof did not decide them. Two (`~m3_error` stuck at 1, and the error counters'
  saturation) can't be reached from the ports. Our own runs
  `east_word` and `counter_saturation` reach inside the block and catch
  them, but the sign-off counts port-level benches only.
- Known weaknesses, left as they are: tag-word check errors of the metadata
  cache are repaired by a refill but counted nowhere (`tag_error` is
  unconnected); a `clk` reset while a command's acknowledge is on its way to
  `hclk` runs the command twice; a host-poisoned codeword with one more bit
  error is miscorrected in 16 of 72 positions (the line stays poisoned); and
  the read latency is at its limit of 7 cycles.

## Hand-off views

`make eco-views` (part of `make signoff`) writes the hand-off views of release
1.1 into `build/kokopu_pfp_eco/views/` and checks them: the GDS with the PHY
left as its abstract, the abstract LEF (every port on its edge and layer,
supply pins as M9 squares at the array's sites, M1 to M8 obstructed), the
Liberty model at SS, TT and FF with our derates, held to flat timing at every
corner, the netlist, the SPEF, the SDC of both modes, the scan chains, and
the PHY's views and pin order. `doc/integration.rst` is written for the chip
team, and `doc/poison_ordering.rst` is the one-page note on poison ordering.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It checks the generated sources and views, runs the sign-off's
`rebuilt` check on the committed PHY views (`make rebuilt`), runs the Python
tests of the model and of our own checks (with the assertion runs from random starts and the two runs inside the block), runs the bench, coverage and mutants through the
sign-off command, synthesizes, runs the layout through detailed placement with
the floorplan check, proves the placed netlist equal to the RTL, runs the
early sign-off on the placed DEF, and then routes release 1.0's layout, runs
the grid ECO on it and checks the bump array against the ECO's layout.

Other targets:

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, grid, scan swap, placement, stitching, detailed placement and a picture |
| `make final` | everything through the clock tree, routing, ECO, fill, the final DEF, the GDS and the picture |
| `make eco`, `make eco-final` | release 1.1: the grid ECO on release 1.0's routed layout, then its GDS and picture, in `build/kokopu_pfp_eco/` |
| `make eco-views` | the hand-off views of release 1.1 and their checks (see above); `make views` writes release 1.0's |
| `make eco-tables RUN="..."` | rewrites the pin, supply, clock, arc and scan tables of `doc/integration.rst` from release 1.1's build, naming the run |
| `make signoff` | release 1.1 from a clean checkout: `make final`, `make eco-final`, `make eco-views`, the whole sign-off run with `signoff/kokopu_pfp_eco.toml` and `make checks` |
| `make checks` | our own scripts for targets the sign-off command does not measure, on release 1.1's layout: scan shift through every chain, reset X, clock insertion and skew, cell mix and utilization, latency, IR at the PHY, and the bump array against the layout |
| `make bump-array` | prints the [power] sources of release 1.1's configuration from the ECO's layout |
| `make signoff-1.0`, `make checks-1.0` | release 1.0 as it was signed off, with its own configuration and checks |
| `make model` | the two Murphi models of the protocol and of the metadata pipeline (outside CI) |

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and
  KLayout for pictures and the GDS merge, Verilator, and Python 3 with pytest.
- The Debian package rumur for `make model`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench and the PHY's simulation model |
| `model/` | the Python reference model and the vector generators |
| `formal/` | the Murphi models |
| `views/` | the PHY's LEF, Liberty and pin order, and our SRAM simulation model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one layout script per stage, driven by `flow/flow.mk` |
| `scripts/` | our own checks, the GDS merge, the bump array and the grid ECO's plan |
| `signoff/` | the sign-off configurations of release 1.1 and 1.0 and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, poison ordering |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | Python tests; `tests/cases/` holds the inputs we wrote |
