# Kokopu-PFP

Kokopu-PFP is the poison-aware ECC flush pipeline of a persistent-memory DDR5
DIMM buffer, built as one flat block, `kokopu_pfp`, in ASAP7. On the write path,
host writes enter on the east edge as 64-byte lines, wait in a 128-line write
queue, are encoded into eight Hsiao (72,64) codewords and cross the die to the
DDR5 PHY in the southwest corner. On the read path, codewords come back, are
checked and corrected next to the host port, and leave with a poison bit that a
write-through metadata cache keeps in the order the data crossed the PHY pins.
Releases 1.x run at 1.125 GHz and the grade, releases 2.x to 4.0, at 1.2 GHz.
The block holds 17 two-port SRAM macros (25 in release 4.0) and the PHY
(`ddr5_phy`) as a black box, whose views we write from its interface sheet.

![kokopu_pfp after routing](doc/layout.png)

Release 2.2 after routing (commit 9701b7f). The hatching around the PHY is the PHY macro's 5 um
placement halo, which the viewer draws beyond the die's west and south edges. The PHY itself lies
inside the die, in the southwest corner. Release 3.0's compact layout is
[doc/layout_3_0.png](doc/layout_3_0.png) and release 4.0's
[doc/layout_4_0.png](doc/layout_4_0.png), both drawn clipped to the die.

## Status

Release 2.2 (commit 9701b7f) is the release to use. It is revision 0x03 at
1.2 GHz with each SRAM port's clock gated by its access, which takes the power
on the sustained workload at SS from 191.8 mW (release 2.1) to 122.0 mW. It is
signed off at SS at 1.2 GHz from a clean checkout. There `make signoff` gave
SIGNOFF PASS with every own check passing, and so did `signoff run
signoff/kokopu_pfp_1200_cg.toml --release` on the same build
([runs/release_2_2.rst](runs/release_2_2.rst)).

Release 3.0 (commit 20ab015) is release 2.2 in a compact outline of 181.440 x
120.960 um, 77.1% of the grade's area, for a chip with less room. It is
signed off at SS at 1.2 GHz from a clean checkout: `make signoff-3.0` gave
SIGNOFF PASS for both of its configurations (the whole workload and the
write phase alone) with every own check passing, and so did both with
`--release` ([runs/release_3_0.rst](runs/release_3_0.rst)). It does not drop
into release 2.2's place: its pins, bump sites and the PHY's own sites are
new.

Release 4.0 (commit da1c2af) is release 2.2's function with a metadata
cache of 1,024 entries in two banks, 25 SRAMs, revision 0x04 (`ID`
0x4B50_0408 and `MD_ENTRIES` at 0x034), in an outline of its own of 220.644 x
149.040 um at 53% starting utilization. Its PHY sites are release 2.2's.
It is signed off at SS at 1.2 GHz from a clean checkout: `make signoff-4.0`
gave SIGNOFF PASS for both of its configurations with every own check
passing, and so did both with `--release`
([runs/release_4_0.rst](runs/release_4_0.rst)).

Release 1.3 (commit 7d5af5a) is the signed-off release at the specification's
1.125 GHz. `make signoff` on a clean checkout gave SIGNOFF PASS with every own
check passing, and so did the `--release` run
([runs/release_1_3.rst](runs/release_1_3.rst)). The other releases and their
sign-off are described in the release history,
[doc/releases.rst](doc/releases.rst), where release 1.3's figures are. The
figures below come from the release runs of the three commits.

| Target (the specification's) | Limit | Release 2.2, 9701b7f | Release 3.0, 20ab015 | Release 4.0, da1c2af |
|---|---|---|---|---|
| Main clock `clk`, setup (worst mode) | slack 0 or more at 833.3 ps | +21.1 ps at SS, TNS 0 | +17.8 ps at SS, TNS 0 | +21.8 ps at SS, TNS 0 |
| Hold (worst mode) | slack 0 or more | +8.6 ps at FF | +6.8 ps at FF | +8.5 ps at FF |
| AHB clock `hclk`, scan shift | 2.5 ns, 10 ns | met in `func` and `shift` at SS, TT and FF | met in `func` and `shift` at SS, TT and FF | met in `func` and `shift` at SS, TT and FF |
| Clock insertion from `u_phy/clk_out` | 350 ps or less | 313.8 ps at SS, 192.8 ps at FF, macro pins counted behind their gates | 289.5 ps at SS, macro pins counted behind their gates | 322.8 ps at SS, 196.3 ps at FF, macro pins counted behind their gates |
| Clock skew over every `clk` sink, SRAM pins included | 80 ps or less | 59.1 ps at SS, 44.3 ps at FF | 53.0 ps at SS | 57.0 ps at SS, 43.4 ps at FF |
| PHY pin timing with our PHY views, port budgets (445 ps, 400 ps, 1.25 ns) | met | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF |
| Write and read line rate per lane | 9.504 GB/s | 9.60 GB/s (76.8 GB/s at 8 lanes), RTL simulation | 9.60 GB/s, RTL simulation | 9.60 GB/s, RTL simulation |
| Write and read latency | 7 cycles or fewer | 3 and 7 cycles, RTL simulation | 3 and 7 cycles, RTL simulation | 3 and 7 cycles, RTL simulation |
| Planned size | about 49,000 cells | 39,805 cells synthesized at SS, 17,563 flops, 69 clock gates | release 2.2's netlist, 56,684 placed cells | 39,816 cells synthesized at SS, 58,257 placed |
| Starting utilization | 53% | 53.27% | 69.39%, not met (area goal 24,187.9 um², 21,947.0 um² used) | 53.00% (die 32,884.8 um², goal 31,500 to 35,500 um²) |
| SLVT share of cells | 25% or less | 6.33% of 57,651 placed cells | 6.44% of 56,684 placed cells | 5.77% of 58,257 placed cells |
| Static IR drop per rail | 2% or less (12.6 mV) | 1.59% VDD, 1.47% VSS at SS, 0.63 V | 1.13% VDD, 1.53% VSS at SS; write phase 1.69%, 1.62% | 1.58% VDD, 1.47% VSS at SS; write phase 1.80%, 1.54% |
| IR drop at the PHY's supply pins | 2% or less (12.6 mV) | 1.59% VDD, 1.47% VSS at SS | 1.03% VDD, 1.53% VSS at SS, both windows | 1.58% VDD, 1.47% VSS at SS; write phase 1.58%, 1.46% |
| Power of the workload | no limit | 122.0 mW at SS (122.8 mW predicted), 74.3 mW at idle | 122.3 mW at SS (goal 124.5 mW) | 138.4 mW at SS (137.6 mW predicted), 183.1 mW over the write phase |
| Metadata cache entries, fills in a second pass over 1,024 entries | 1,024 and 0 (release 4.0) | 512 entries | 512 entries | 1,024 and 0 (release 2.2: 696 fills), RTL simulation |
| Router markers, DRC and LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Equivalence and RTL match of the final netlist | proved | pass | pass | pass |
| Line and branch coverage | 90% | 99.4%, 99.0%, RTL simulation | 99.4%, 99.0%, RTL simulation | 99.4%, 99.0%, RTL simulation |
| Mutants caught, all modules and control logic | 85%, 70% | 93.3%, 90.0%, RTL simulation | 93.3%, 90.0%, RTL simulation | 90.0%, 90.0%, RTL simulation |

## Releases

| Release | Commit | Clock | Revision | What it is | Sign-off verdict | Rebuilt by |
|---|---|---|---|---|---|---|
| 4.0 | da1c2af | 1.2 GHz | 0x04 | release 2.2's function with a 1,024-entry metadata cache in two banks (25 SRAMs), new layout in its own outline | SIGNOFF PASS at SS in both configurations, also `--release` | `make signoff-4.0` |
| 3.0 | 20ab015 | 1.2 GHz | 0x03 | release 2.2 in a compact outline of 77.1% of the grade's area, new pins, grid and bump array | SIGNOFF PASS at SS in both configurations, also `--release` | `make signoff-3.0` |
| 2.2 | 9701b7f | 1.2 GHz | 0x03 | SRAM port clocks gated by their access, new layout in release 2.1's place | SIGNOFF PASS at SS, also `--release` | `make signoff` |
| 2.1 | 0c24f69 | 1.2 GHz | 0x03 | metal-only ECO of release 2.0 from its spare cells, acknowledges held through a `clk` reset | SIGNOFF PASS at SS, also `--release` | `make signoff-2.1` |
| 2.0 | e7df5f6 | 1.2 GHz | 0x02 | the 1.2 GHz grade of release 1.3, new layout in its place with 345 spare cells | SIGNOFF PASS at SS, also `--release` | `make signoff-2.0` |
| 1.3 | 7d5af5a | 1.125 GHz | 0x02 | functional ECO on release 1.2 adding `TAG_ERRORS` and tag word injection | SIGNOFF PASS at SS, also `--release` | `make signoff-1.3` |
| 1.2 | e64b280 | 1.125 GHz | 0x01 | second grid ECO with M9 bars through the bump sites | SIGNOFF PASS at SS, also `--release` | `make signoff-1.2` |
| 1.1 | fa6aa08 | 1.125 GHz | 0x01 | grid ECO onto one regular bump array | SIGNOFF PASS at TT, SIGNOFF FAIL at SS (`ir`, `record`) | `make signoff-1.1` |
| 1.0 | a97c484 | 1.125 GHz | 0x01 | first release | SIGNOFF PASS at TT, SIGNOFF FAIL at SS (`record`) | `make signoff-1.0` |

## What is open

In the release runs of releases 2.2, 3.0, 4.0 and 1.3, every target of the
specification is met at the corner given above and signed off, apart from
release 3.0's starting utilization. The sign-off command judged the
targets that it measures and gave SIGNOFF PASS, and our own checks judged the
rest and passed.
Timing through the SRAMs is an estimate, because it rests on their typical-only
view with a 10% derate.

- Release 3.0 starts at 69.39%, not 53%, since its area goal allows no less than 62.9%, and gives the PHY fifteen new supply sites for the PHY team to take (design review D1, release history "Open in release 3.0").
- Release 4.0's bypass compare over the banks rests on a bench run and its broken copy, not on the pipeline model, and the mutant of a write gate held open survives the sign-off's benches (release history, "Open in release 4.0").
- Release 2.2's drop is signed off at the workload's average power, and the write phase alone reads 1.80% on VDD (design review C10).
- At 1.2 GHz the write queue's address macro must read in about 282 ps at most with its derate, which a slow view of the macro must confirm (design review G4).
- The power figures rest on the SRAM's typical-only view, no ATPG is run, and the chip's scan patterns change with each release from 1.3 on (release history, "Open in release 2.2").
- The PHY's pin timing at 1.2 GHz, its supply split and its pads are for the PHY team to confirm (release history, "The PHY's supplies and sites").
- An ECO keeps every spare flop and its clock, because the AHB budgets take one as reference (design review G6).
- A new injection site must drop its word in a `clk` reset (design review E2).
- A heavier workload needs the grid again, and the known weaknesses stay as they are (release history, "Static drop and the grid" and "Known weaknesses").

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest. It
runs the Python tests, then release 2.2's bench, power prediction, layout through
detailed placement, equivalence, early sign-off and reset check, and release
4.0's bench, coverage and mutants, its new runs against release 2.2 and two
broken copies, and its layout through detailed placement with its floorplan
check, equivalence and early sign-off, and release 3.0's layout through
detailed placement with its floorplan check, equivalence and early sign-off.
`make signoff` rebuilds
release 2.2 from a clean checkout and signs it off, and `make signoff-3.0` and
`make signoff-4.0` do the same for releases 3.0 and 4.0 with both of their
configurations. Every make target,
including each release's own, is listed in the release history
([doc/releases.rst](doc/releases.rst), section "Make targets").

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions and the step each runs.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3 with pytest, which `.ci/run` installs.
- The Debian package rumur for `make model`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench and the PHY's simulation model |
| `model/`, `formal/` | the Python reference model and vector generators, and the Murphi models |
| `constraints/` | SDC of the modes `func` (888.8 ps, and 833.3 ps in `func_1200.sdc`) and `shift` |
| `flow/` | one layout script per stage, driven by `flow/flow.mk`, the grade's make file and settings (`grade.mk`, `grade_1200.tcl`), release 2.1's (`release21.mk`, `eco21_*.tcl`), release 2.2's (`release22.mk`, `release22.tcl`, `gate_paths.tcl`) and release 3.0's (`release30.mk`, `release30.tcl`, and the candidate outlines in `compact/`) and release 4.0's (`release40.mk`, `release40.tcl`, `loop_paths.tcl`, and the macro arrangements in `cache1024/`) |
| `scripts/` | our own checks, the GDS merge, the bump array, the grid plans, the spare-cell list and the power prediction |
| `signoff/` | the sign-off configuration of each release and the specification's limits of both grades |
| `doc/` | specification, interface, design review, integration notes, poison ordering, release history, the layout pictures of releases 2.2, 3.0 and 4.0 |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the PHY's LEF, Liberty and pin order, our SRAM simulation model, and the pin tables of releases 1.3, 3.0 and 4.0 |
| `eco/` | the RTL patches of releases 1.3, 2.1, 2.2 and 4.0, release 4.0's bench patch, and release 1.3's synthesis margin |
| `tools/` | everything that names a particular tool, with its versions |
| `tests/` | Python tests, with the inputs we wrote in `tests/cases/` |
