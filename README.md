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

Release 2.3 after routing (work build of commit eb01072, the same final DEF as its release
run). The hatching beside the PHY is the PHY macro's 5 um placement halo. The PHY itself lies
inside the die, in the southwest corner. Release 3.1's compact layout is
[doc/layout_3_1.png](doc/layout_3_1.png) and release 4.1's
[doc/layout_4_1.png](doc/layout_4_1.png).

## Status

Release 2.3 (commit 2215532) is the release to use. It is release 2.2,
revision 0x03 at 1.2 GHz with each SRAM port's clock gated by its access,
with the bits that travel with a `COMMAND` or `INJECT` request kept
through an `hclk` reset, so that a command or injection that `clk` takes
after such a reset is carried out whole. It is laid out anew in release
2.2's place and pins, and signed off at SS at 1.2 GHz from a clean
checkout: `make signoff` gave SIGNOFF PASS with every own check passing
([runs/release_2_3.rst](runs/release_2_3.rst)). `signoff run signoff/kokopu_pfp_2_3.toml --release` on the same build
also gave SIGNOFF PASS, with nothing left out.

Releases 3.1 and 4.1 (commit 705d4b5) carry the same mend into release
3.0's compact outline (181.440 x 120.960 um, 77.1% of the grade's area,
for a chip with less room) and into release 4.0's block with a metadata
cache of 1,024 entries in two banks, 25 SRAMs, revision 0x04, in its
outline of 220.644 x 149.040 um with release 2.2's PHY sites. Each is
signed off at SS at 1.2 GHz from a clean checkout: `make signoff-3.1` and
`make signoff-4.1` gave SIGNOFF PASS for both configurations of each (the
whole workload and its write phase) with every own check passing. Their
`--release` runs were not completed in this round. Release 3.1 does not drop into release
2.3's place: its pins, bump sites and the PHY's own sites are release
3.0's.

Releases 1.0 to 4.0 keep the hclk reset fault that these releases mend
(release history, "The hclk reset fault of releases 1.0 to 4.0"), and
their own make targets still rebuild them. Release 1.3 (commit 7d5af5a) is
the signed-off release at the specification's 1.125 GHz. The other
releases and their sign-off are described in the release history,
[doc/releases.rst](doc/releases.rst), where the figures of releases 2.2,
3.0, 4.0 and 1.3 are. The figures below come from the release runs of
releases 2.3, 3.1 and 4.1, whose final DEFs equal those of the work build
of commit eb01072.

| Target (the specification's) | Limit | Release 2.3 | Release 3.1 | Release 4.1 |
|---|---|---|---|---|
| Main clock `clk`, setup (worst mode) | slack 0 or more at 833.3 ps | +10.8 ps at SS, TNS 0 | +9.2 ps at SS, TNS 0 | +17.4 ps at SS, TNS 0 |
| Hold (worst mode) | slack 0 or more | +8.0 ps at FF | +5.8 ps at FF | +7.8 ps at FF |
| AHB clock `hclk`, scan shift | 2.5 ns, 10 ns | met in `func` and `shift` at SS, TT and FF | met in `func` and `shift` at SS, TT and FF | met in `func` and `shift` at SS, TT and FF |
| Clock insertion from `u_phy/clk_out` | 350 ps or less | 313.0 ps at SS, 186.3 ps at FF, macro pins counted behind their gates | 286.5 ps at SS, 173.7 ps at FF | 320.3 ps at SS, 195.9 ps at FF |
| Clock skew over every `clk` sink, SRAM pins included | 80 ps or less | 57.7 ps at SS, 36.0 ps at FF | 55.4 ps at SS, 36.9 ps at FF | 57.0 ps at SS, 41.9 ps at FF |
| PHY pin timing with our PHY views, port budgets (445 ps, 400 ps, 1.25 ns) | met | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF |
| Write and read line rate per lane | 9.504 GB/s | 9.60 GB/s (76.8 GB/s at 8 lanes), RTL simulation | 9.60 GB/s, RTL simulation | 9.60 GB/s, RTL simulation |
| Write and read latency | 7 cycles or fewer | 3 and 7 cycles, RTL simulation | 3 and 7 cycles, RTL simulation | 3 and 7 cycles, RTL simulation |
| Planned size | about 49,000 cells | 40,366 cells synthesized at SS, 17,581 flops, 58,612 placed | release 2.3's netlist, 57,309 placed cells | 40,162 cells synthesized at SS, 59,806 placed |
| Starting utilization | 53% | 53.32% | 69.46%, not met (area goal 24,187.9 um², 21,947.0 um² used) | 53.10% (die 32,884.8 um², goal 31,500 to 35,500 um²) |
| SLVT share of cells | 25% or less | 7.22% of 58,612 placed cells | 7.69% of 57,309 placed cells | 5.96% of 59,806 placed cells |
| Static IR drop per rail | 2% or less (12.6 mV) | 1.59% VDD, 1.47% VSS at SS, 0.63 V | 1.23% VDD, 1.54% VSS at SS; write phase 1.84%, 1.62% | 1.58% VDD, 1.47% VSS at SS; write phase 1.81%, 1.55% |
| IR drop at the PHY's supply pins | 2% or less (12.6 mV) | 1.59% VDD, 1.47% VSS at SS | 1.03% VDD, 1.54% VSS at SS; write phase 1.03%, 1.53% | 1.58% VDD, 1.47% VSS at SS; write phase 1.58%, 1.46% |
| Power of the workload | no limit | 123.0 mW at SS, 74.9 mW at idle | 122.5 mW at SS (goal 124.5 mW) | 138.5 mW at SS, 183.2 mW over the write phase |
| Metadata cache entries, fills in a second pass over 1,024 entries | 1,024 and 0 (release 4.x) | 512 entries | 512 entries | 1,024 and 0, RTL simulation |
| `COMMAND` and `INJECT` met by an `hclk` reset | carried out whole or not at all | the request bits hold while `clk` may take them, RTL simulation | as release 2.3 | as release 2.3 |
| Router markers, DRC and LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Equivalence and RTL match of the final netlist | proved | pass | pass | pass |
| Line and branch coverage | 90% | 99.4%, 99.1%, RTL simulation | 99.4%, 99.1%, RTL simulation | 99.4%, 99.1%, RTL simulation |
| Mutants caught, all modules and control logic | 85%, 70% | 93.3%, 90.0%, RTL simulation | 93.3%, 90.0%, RTL simulation | 90.0%, 90.0%, RTL simulation |

## Releases

| Release | Commit | Clock | Revision | What it is | Sign-off verdict | Rebuilt by |
|---|---|---|---|---|---|---|
| 4.1 | 705d4b5 | 1.2 GHz | 0x04 | release 4.0 with the request bits held through an `hclk` reset, laid out anew in release 4.0's outline | SIGNOFF PASS at SS in both configurations; `--release` not run to its end | `make signoff-4.1` |
| 3.1 | 705d4b5 | 1.2 GHz | 0x03 | release 3.0 with the request bits held through an `hclk` reset, laid out anew in release 3.0's outline | SIGNOFF PASS at SS in both configurations; `--release` not run to its end | `make signoff-3.1` |
| 2.3 | 2215532 | 1.2 GHz | 0x03 | release 2.2 with the request bits held through an `hclk` reset, laid out anew in release 2.2's place | SIGNOFF PASS at SS, also `--release` | `make signoff` |
| 4.0 | da1c2af | 1.2 GHz | 0x04 | release 2.2's function with a 1,024-entry metadata cache in two banks (25 SRAMs), new layout in its own outline | SIGNOFF PASS at SS in both configurations, also `--release` | `make signoff-4.0` |
| 3.0 | 20ab015 | 1.2 GHz | 0x03 | release 2.2 in a compact outline of 77.1% of the grade's area, new pins, grid and bump array | SIGNOFF PASS at SS in both configurations, also `--release` | `make signoff-3.0` |
| 2.2 | 9701b7f | 1.2 GHz | 0x03 | SRAM port clocks gated by their access, new layout in release 2.1's place | SIGNOFF PASS at SS, also `--release` | `make signoff-2.2` |
| 2.1 | 0c24f69 | 1.2 GHz | 0x03 | metal-only ECO of release 2.0 from its spare cells, acknowledges held through a `clk` reset | SIGNOFF PASS at SS, also `--release` | `make signoff-2.1` |
| 2.0 | e7df5f6 | 1.2 GHz | 0x02 | the 1.2 GHz grade of release 1.3, new layout in its place with 345 spare cells | SIGNOFF PASS at SS, also `--release` | `make signoff-2.0` |
| 1.3 | 7d5af5a | 1.125 GHz | 0x02 | functional ECO on release 1.2 adding `TAG_ERRORS` and tag word injection | SIGNOFF PASS at SS, also `--release` | `make signoff-1.3` |
| 1.2 | e64b280 | 1.125 GHz | 0x01 | second grid ECO with M9 bars through the bump sites | SIGNOFF PASS at SS, also `--release` | `make signoff-1.2` |
| 1.1 | fa6aa08 | 1.125 GHz | 0x01 | grid ECO onto one regular bump array | SIGNOFF PASS at TT, SIGNOFF FAIL at SS (`ir`, `record`) | `make signoff-1.1` |
| 1.0 | a97c484 | 1.125 GHz | 0x01 | first release | SIGNOFF PASS at TT, SIGNOFF FAIL at SS (`record`) | `make signoff-1.0` |

## What is open

In the release runs of releases 2.3, 3.1 and 4.1, every target of the
specification is met at the corner given above and signed off, apart from
release 3.1's starting utilization. The sign-off command judged the
targets that it measures and gave SIGNOFF PASS, and our own checks judged the
rest and passed.
Timing through the SRAMs is an estimate, because it rests on their typical-only
view with a 10% derate.

- The `--release` runs of releases 3.1 and 4.1 were not completed: with five sign-off runs at once the machine ran out of memory, and the run left was still going when this round ended (runs/release_2_3.rst).
- The crossing reason of the injection copy registers in the configurations of releases 2.3, 3.1 and 4.1 was corrected after their release runs, a text change; only the crossings check was run again with it, and passed, and no whole sign-off run was made with the corrected configurations (runs/release_2_3.rst, "Crossing reasons after the release runs").
- Releases 1.0 to 4.0 keep the hclk reset fault, and a chip on one of them must not reset `hclk` alone within two `hclk` periods of a `COMMAND` or `INJECT` write (release history, "The hclk reset fault of releases 1.0 to 4.0").
- The check that the request bits hold is our own bench check, run by `make checks` and CI, since the sign-off's bench may not look inside the block. The sign-off's crossing check judges the structure only. In zero delay every command in the new runs was carried out, so "not at all" is not exercised (release history, "Open in releases 2.3, 3.1 and 4.1").
- Release 3.1 starts at 69.46%, not 53%, since its area goal allows no less than 62.9%, and gives the PHY release 3.0's fifteen supply sites to take (design review D1).
- Release 4.1's bypass compare over the banks rests on a bench run and its broken copy, not on the pipeline model, and the mutant of a write gate held open survives the sign-off's benches (release history, "Open in release 4.0").
- Release 2.3's drop is signed off at the workload's average power, as release 2.2's, whose write phase alone read 1.80% on VDD (design review C10).
- At 1.2 GHz the write queue's address macro must read in about 282 ps at most with its derate, which a slow view of the macro must confirm (design review G4).
- The power figures rest on the SRAM's typical-only view, no ATPG is run, and the chip's scan patterns change with each release from 1.3 on, these three included (release history, "Open in release 2.2").
- The PHY's pin timing at 1.2 GHz, its supply split and its pads are for the PHY team to confirm (release history, "The PHY's supplies and sites").
- An ECO keeps every spare flop and its clock, because the AHB budgets take one as reference (design review G6).
- A new injection site must drop its word in a `clk` reset (design review E2).
- A heavier workload needs the grid again, and the known weaknesses stay as they are (release history, "Static drop and the grid" and "Known weaknesses").

The layout scripts of the earlier ECOs (`flow/grid_eco*.tcl` of releases 1.1 and 1.2, `flow/eco3_*.tcl` of release 1.3 and `flow/eco21_*.tcl` of release 2.1) serve no layout of releases 2.2 to 4.1. They stay in the tree and run at this commit only under the older releases' targets (`make signoff-1.1` to `signoff-2.1`), which CI does not run. Their releases were built at commits fa6aa08, e64b280, 7d5af5a and 0c24f69, and `make signoff`'s power check still builds release 2.1 to measure it beside release 2.3.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest. It
runs the Python tests, then release 2.3's bench, coverage and mutants, its two
hclk reset runs against release 2.2's sources, the hclk reset runs under the
request check on releases 2.3 and 4.1, release 2.3's power prediction, layout
through detailed placement, equivalence, early sign-off and reset check, and
release 4.1's bench, coverage and mutants, its cache runs against release 2.3
and two broken copies, and its layout through detailed placement with its
floorplan check, equivalence and early sign-off, and release 3.1's layout
through detailed placement with its floorplan check, equivalence and early
sign-off. `make signoff` rebuilds release 2.3 from a clean checkout and signs
it off, and `make signoff-3.1` and `make signoff-4.1` do the same for releases
3.1 and 4.1 with both of their configurations (`flow/release23.mk`). Every
make target, including each release's own, is listed in the release history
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
| `flow/` | one layout script per stage, driven by `flow/flow.mk`, the grade's make file and settings (`grade.mk`, `grade_1200.tcl`), release 2.1's (`release21.mk`, `eco21_*.tcl`), release 2.2's (`release22.mk`, `release22.tcl`, `gate_paths.tcl`) and release 3.0's (`release30.mk`, `release30.tcl`, and the candidate outlines in `compact/`) and release 4.0's (`release40.mk`, `release40.tcl`, `loop_paths.tcl`, and the macro arrangements in `cache1024/`), and the targets of releases 2.3, 3.1 and 4.1 (`release23.mk`) |
| `scripts/` | our own checks, the GDS merge, the bump array, the grid plans, the spare-cell list and the power prediction |
| `signoff/` | the sign-off configuration of each release and the specification's limits of both grades |
| `doc/` | specification, interface, design review, integration notes, poison ordering, release history, the layout pictures of releases 2.3, 3.0, 3.1, 4.0 and 4.1 |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the PHY's LEF, Liberty and pin order, our SRAM simulation model, and the pin tables of releases 1.3, 3.0 and 4.0 |
| `eco/` | the RTL patches of releases 1.3, 2.1, 2.2, 2.3 and 4.0, the bench patches of releases 2.3 and 4.0, and release 1.3's synthesis margin |
| `tools/` | everything that names a particular tool, with its versions |
| `tests/` | Python tests, with the inputs we wrote in `tests/cases/` |
