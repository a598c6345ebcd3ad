# Kokopu-PFP

Kokopu-PFP is the poison-aware ECC flush pipeline of a persistent-memory DDR5
DIMM buffer. Host writes enter on the east edge as 64-byte lines, wait in a
128-line write queue, are encoded into eight Hsiao (72,64) codewords and cross
the die to the DDR5 PHY in the southwest corner. Read data comes back as
codewords, is checked and corrected next to the host port, and leaves with a
poison bit that a write-through metadata cache keeps in the order the data
crossed the PHY pins. The block is one flat level, `kokopu_pfp`, in ASAP7 at
1.2 GHz (releases 2.0 to 2.2) and 1.125 GHz (releases 1.0 to 1.3), with 17 two-port
SRAM macros and the PHY (`ddr5_phy`) as a black box whose views we write from
its interface sheet.

![kokopu_pfp after routing](doc/layout.png)

The picture is the routed design of release 2.2, from the release build of
commit 9701b7f (`make cg22-final`, drawn by `flow/layout_picture.tcl`): the
PHY at the origin, the write-queue macros along the south edge, the metadata
macros along the north edge, and the logic in the band between them. The 34
SRAM clock gates sit at the macros' pin edges and are too small to see.
Releases 1.0 to 2.2 have the same floorplan, and releases 1.1 to 2.2 the
same grid on M8, V8 and M9, which the picture does not show.

## Status

**Release 2.2 is revision 0x03 at 1.2 GHz with each SRAM port's clock gated
by its access, a new implementation of every layer that drops into release
2.1's place.** The kit's view of the SRAM charges 1.345 pJ for every edge of
its clock pins, busy or idle, which was about 110 mW of release 2.1's
191.8 mW. Each macro's read and write clock now pass through a clock gate
inside the SRAM wrapper, enabled by the port's access (specification, section
"SRAM clock gates"). Nothing that software or the ports see changes, and
`ID` still reads 0x4B50_0308. The RTL change is a third patch,
`eco/sram_clock_gates.patch`, applied by make after the two of release 2.1
to a copy under `build/cg22/src`, and it adds the testbench run `idle`. The
outline, every pin, the PHY's place, the bump array and release 1.2's grid
are release 2.1's, and the spare-cell pool follows the same table in new
places (`make check-lef-pins`, `check-grid`, `check-bumps`, `check-spares`). The power at SS on the sustained workload
falls to 122.0 mW, against 122.8 mW predicted from the access counts before
the layout's power was read, and at idle to 74.3 mW, against 184.6 mW for
release 2.1 measured alike (`make check-power`). The plan, the trials and the
figures are in `runs/release_2_2.rst`.

Release 2.2 is commit 9701b7f, and it is signed off at SS at 1.2 GHz. `make
signoff` on a clean checkout of that commit built it to GDS, wrote its
hand-off views, ran the sign-off with `signoff/kokopu_pfp_1200_cg.toml` and
then our own checks, the power check among them, which built release 2.1
to measure it alike: SIGNOFF PASS, 30 checks pass and four read N/A with
their reasons (nothing frozen, no antenna rules in ASAP7, no hardened block
inside, no planted fault), and every own check passes, in 45.2 minutes.
`signoff run signoff/kokopu_pfp_1200_cg.toml --release` on the same build
gives SIGNOFF PASS as well, with nothing left out (26.4 minutes). Both runs are recorded in `runs/release_2_2.rst`. Release 2.2 is
the release to use.

**Release 2.1 is revision 0x03 at 1.2 GHz, a metal-only ECO of release 2.0
made from its spare cells.** The acknowledges of the snapshot-and-clear
command and of an injection request are held through a `clk` reset, so a
`clk` reset no longer carries a command out a second time, and `ID` reads
0x4B50_0308 (port interface document, section "Revision 0x03"). Nothing else
that software or the ports see changes. Its RTL, bench and design file are
release 2.0's with a second patch, `eco/ack_hold.patch`, applied by make to
a copy under `build/eco21/src`, and three new testbench runs each fail on
release 2.0's RTL (`make check-new-runs-2.0`). On release 2.0's routed
database four spare gates take the changed logic (one `AOI21x1` and three
`OAI21x1`), 22 nets are routed anew with every other net held, and no cell
is added, removed, moved or resized: the sign-off's `frozen` check holds the
base layers, the clock tree, the ports, pins, pin order, outline and M8, V8
and M9 to release 2.0's final DEF, and an XOR of the two GDS files finds
differences on M2 to M7 and V1 to V6 only (`make check-masks`). The plan, its
trials and the figures are in `runs/release_2_1.rst`, the masks that change
in `doc/integration.rst`.

Release 2.1 is commit 0c24f69, and it is signed off at SS at 1.2 GHz. `make
signoff` (now `make signoff-2.1`) on a clean checkout of that commit built release 2.0, made the ECO,
wrote its hand-off views and ran the sign-off with
`signoff/kokopu_pfp_1200_eco.toml`: SIGNOFF PASS, 31 checks pass and three
read N/A with their reasons (no antenna rules in ASAP7, no hardened block
inside, no planted fault), and every own check passes, in 34.4 minutes.
`signoff run signoff/kokopu_pfp_1200_eco.toml --release` on the same build
gives SIGNOFF PASS as well, with nothing left out (21.1 minutes). Both runs
are recorded in `runs/release_2_1.rst`. Release 2.1 stays signed off for a chip
that keeps ungated SRAM clocks.

**Release 2.0 is commit e7df5f6, and it is signed off at SS at 1.2 GHz.** It
is the faster grade of revision 0x02, for two DDR5-9600 subchannels (76.8
GB/s, one line a cycle at 833.3 ps). Its function, ports and registers are
release 1.3's, and it drops into release 1.3's place: the outline, every
signal pin's place, layer and order, the PHY's place and the bump sites are
the same, and `make check-lef-pins` finds every pin and supply pin of its
abstract where release 1.3 has it. It is a new implementation from synthesis
to GDS (the project's flow with the grade's constraints and settings, see
`flow/README.rst`), with release 1.2's supply grid drawn by the grid stage
and 345 spare cells for metal-only ECOs (specification, section "Spare
cells"). Closure needed no RTL change: the flow met 833.3 ps at its first
layout, and the grid was the only fix (`runs/release_2_0.rst`). `make
signoff` on a clean checkout of e7df5f6 built it to GDS, wrote its hand-off
views and ran the sign-off with `signoff/kokopu_pfp_1200.toml`: SIGNOFF
PASS, 30 checks pass and four read N/A with their reasons (nothing frozen, no
antenna rules in ASAP7, no hardened block inside, no planted fault), and
every own check passes, in 25.5 minutes. `signoff run
signoff/kokopu_pfp_1200.toml --release` on the same build gives SIGNOFF PASS
as well, with nothing left out. Both runs are recorded in
`runs/release_2_0.rst`. `make signoff-2.0` rebuilds release 2.0 and
compares its final DEF with the checksum in `runs/release_2_0.rst`. After
release 2.1's changes to the shared scripts, `make signoff-2.0` and `make
signoff-1.3` both gave SIGNOFF PASS again on clean clones of commit 8244186,
with their own checks and the checksums of their records
(`runs/release_2_1.rst`).

**Release 1.3 is commit 7d5af5a, and it is signed off at SS.** It is
revision 0x02 of the register map: the counter `TAG_ERRORS` at 0x030 counts
the metadata lookups that find a bad tag word, and `INJECT` with `TARGET` 4
flips bits of the tag word that the next cache install writes, so the refill
that repairs it can be tested from the ports. Software written for revision
0x01 sees no change (port interface document, sections "Tag errors", "Tag
injection" and "Revision 0x01"). It is a functional ECO on release 1.2's
routed layout: the RTL, the testbench (a twelfth run, `+test=tag_errors`) and
the models are a patch (`eco/tag_errors.patch`) that make applies to a copy
under `build/`, and the layout keeps every cell of release 1.2 in place and
size, every other signal net's wiring and every shape on M8, V8 and M9.
`make signoff` on a clean checkout of that commit (`make signoff-1.3` now)
builds releases 1.0, 1.1 and 1.2 with their own scripts, runs the functional
ECO on release 1.2, writes its hand-off views and runs the sign-off with
`signoff/kokopu_pfp_eco3.toml`:
SIGNOFF PASS, 31 checks pass and three read N/A with their reasons, and every own check passes, in 25.4 minutes. `signoff run signoff/kokopu_pfp_eco3.toml --release` on the same build gives SIGNOFF PASS as well, with nothing left out (17.1 minutes). Both runs, the plan, its counts and how the changed cones were found are
recorded in `runs/release_1_3.rst`, with the checksum of its final DEF.
After release 2.0's changes to the shared flow scripts, the whole
`make signoff-1.3` ran again on a clean clone of commit 6b8d91d: SIGNOFF PASS
(31 checks), every own check passing, and the final DEF's checksum and the
abstract's pins those of release 1.3's record, in 26.5 minutes
(`runs/release_2_0.rst`, section "Release 1.3 after the grade's changes").

**Release 1.2 is commit e64b280, and it is signed off at SS.** It is release
1.1's routed layout with a second metal-only ECO of the supply grid: an M9 bar
through every bump site that joins the straps of its net on either side, and
keep-outs of our M8 and M9 at the PHY's own supply sites. The specification's
limits now judge power and static drop at SS, 0.63 V, like every other target,
and release 1.1 missed 2% there. `make signoff` on a clean checkout of that
commit builds release 1.0's layout with its unchanged scripts, runs release
1.1's ECO on it and the second ECO on that, writes the hand-off views of the
second ECO and runs the sign-off with `signoff/kokopu_pfp_eco2.toml`:
SIGNOFF PASS, 31 checks pass and three read N/A with their reasons (no antenna rules in ASAP7, no hardened block inside, no planted fault). All of our own checks pass. `signoff run
signoff/kokopu_pfp_eco2.toml --release` on the same build gives SIGNOFF PASS as well, with nothing left out.
Both runs are recorded in `runs/release_1_2.rst`.

The earlier releases, judged again at SS with their own configurations and
checks (`make signoff-1.1`, `make signoff-1.0`):

| Release | Commit | Static drop as signed off (TT, 14 mV) | Static drop at SS (12.6 mV) | Sign-off at SS |
|---|---|---|---|---|
| 1.0 | a97c484 | 1.39% VDD, 1.47% VSS | 1.70% VDD, 1.81% VSS (`make signoff-1.0` at commit cdc85c7) | SIGNOFF FAIL: `record` only (its power was recorded at TT); the drop and `make checks-1.0` pass |
| 1.1 | fa6aa08 | 1.76% VDD, 1.74% VSS | 2.15% VDD (at the PHY's pins), 1.99% VSS (`make signoff-1.1` at commit 8eed0cb) | SIGNOFF FAIL: `ir`, and `record` (its power was recorded at TT); `check-ir-phy` fails |
| 1.2 | e64b280 | not judged | 1.68% VDD, 1.55% VSS (`make signoff` at commit e64b280) | SIGNOFF PASS, and with `--release` |
| 1.3 | 7d5af5a | not judged | 1.68% VDD, 1.55% VSS (`make signoff` at commit 7d5af5a) | SIGNOFF PASS, and with `--release` |
| 2.0 | e7df5f6 | not judged | 1.77% VDD, 1.62% VSS at 1.2 GHz (`make signoff` at commit e7df5f6) | SIGNOFF PASS, and with `--release` |
| 2.1 | 0c24f69 | not judged | 1.77% VDD, 1.62% VSS at 1.2 GHz (`make signoff` at commit 0c24f69) | SIGNOFF PASS, and with `--release` |
| 2.2 | 9701b7f | not judged | 1.59% VDD, 1.47% VSS at 1.2 GHz (`make signoff` at commit 9701b7f) | SIGNOFF PASS, and with `--release` |

Release 2.2 is the release to use, release 2.1 for a chip that keeps its
SRAM clocks ungated, release 2.0 for a chip that keeps
revision 0x02 at 1.2 GHz, release 1.3 for a chip at 1.125 GHz, and release
1.2 for a chip that keeps revision 0x01 (`make signoff-1.2`). Release
1.1 is not signed off at SS, and its record (`runs/release_1_1.rst`) says so.

What each release asks of the chip:

| | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Bump sites | 78 on no single array: two on every SRAM, 7.5 um apart at the closest, and seven VDD and VSS pairs in the PHY's halo, 2.5 um apart | one array of each net, 25.090 um in x and in y, VSS offset by (-2.509, -9.500) um, 38 VDD and 44 VSS sites, none over the PHY, the closest two 9.83 um apart | release 1.1's array |
| The PHY's own sites | not defined | not defined; our M9 straps cross its footprint | the array's six points over its footprint, with no M8, V8 or M9 of ours within 1 um of a 1.5 um pad on each |
| Timing model | clock to output up to 31 ps optimistic at SS against flat timing | every arc at SS, TT and FF no less pessimistic than flat timing, and within 2.0 ps of it at each interface's worst arc | as release 1.1 |

How release 1.2 got there is in `runs/ss_drop.rst`: at SS release 1.1's drop
at the PHY's pins came through 6.5 um of 1.6 um M8 bar, and the lone SRAM
`g_way[0].u_tag` was fed through 5 to 10 um of M8 lines, because only the M9
strap under a site was fed on M9. Re-solves of the sign-off's own analysis
compared finer arrays, more V8 cuts and M9 bridges, and the first attempt with
the bridges, judged by the sign-off, met 2% at SS with 2.0 mV to spare on VDD.
Arrays of 30.108 um and coarser miss by far even with the bridges, so 25.090
um stays the coarsest pitch. The static drop is signed off at the sign-off's
load, with each SRAM at 8.0 mW (6.2 mW of its Liberty plus the 1.8 mW of the
specification's limits), which covers the requirements' 1.8 mW per SRAM with
margin.

RTL freeze is declared at commit b070b29. The outline is fixed at that commit
at 205.848 x 138.240 um (core 205.848 x 133.920 um, from 2.16 to 136.08 um),
which gives 53.00% utilization with the synthesized cells (7,434.7 um2), the
SRAMs and the PHY (7,175.2 um2), and the specification's limits hold it there
as a goal. Since the freeze the RTL has changed only in its assertions, with
the synthesized netlist the same byte for byte.

Figures come from `make signoff` on clean checkouts of commit 7d5af5a
(release 1.3, recorded in `runs/release_1_3.rst`), of commit e7df5f6
(release 2.0, recorded in `runs/release_2_0.rst`), of commit 0c24f69
(release 2.1, recorded in `runs/release_2_1.rst`) and of commit 9701b7f
(release 2.2, recorded in `runs/release_2_2.rst`), at the corner that the row
names. Where the grade's limit differs, the row gives both.

| Target (the specification's) | Limit | Release 1.3, 7d5af5a | Release 2.0, e7df5f6 | Release 2.1, 0c24f69 | Release 2.2, 9701b7f | Corner |
|---|---|---|---|---|---|---|
| Main clock `clk`, setup (worst mode) | 888.8 ps (1.3), 833.3 ps (2.0 to 2.2), slack 0 or more | +24.6 ps, TNS 0 | +7.1 ps, TNS 0 | +9.5 ps, TNS 0 | +21.1 ps, TNS 0 | SS |
| Hold (worst mode) | slack 0 or more | +6.7 ps | +8.6 ps | +8.6 ps | +8.6 ps | FF |
| AHB clock `hclk`, scan shift | 2.5 ns, 10 ns | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` | SS, TT and FF |
| Clock insertion from `u_phy/clk_out` | 350 ps or less | 326.1 ps at SS, 196.1 ps at FF (`make check-clock-tree`) | 308.2 ps at SS, 182.6 ps at FF | 308.2 ps at SS, 182.6 ps at FF (release 2.0's tree) | 313.8 ps at SS, 192.8 ps at FF, macro pins counted behind their gates | SS, FF |
| Clock skew over every `clk` sink, SRAM pins included | 80 ps or less | 62.6 ps at SS, 41.7 ps at FF (`make check-clock-tree`) | 50.2 ps at SS, 30.1 ps at FF | 50.2 ps at SS, 30.1 ps at FF | 59.1 ps at SS, 44.3 ps at FF | SS, FF |
| PHY pin timing with our PHY views | met | met | met; the write pins keep 32.9 ps at SS (`make grade-paths`) | met | met; the worst setup path ends at the PHY write pins | SS, TT and FF |
| Port budgets: host, metadata, AHB | 445 ps, 400 ps, 1.25 ns | met | met | met | met | SS, TT and FF |
| Write line rate per lane | 8.91 GB/s (1.3), 9.504 GB/s at 8 lanes (2.0), or more | 9.00 GB/s (72.01 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | RTL simulation |
| Read line rate per lane | as for writes | 9.00 GB/s (72.01 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | 9.60 GB/s (76.8 GB/s at 8 lanes) | RTL simulation |
| Write latency, queue read to codeword at the PHY pins | 7 cycles or fewer | 3 cycles | 3 cycles | 3 cycles | 3 cycles | RTL simulation |
| Read latency, PHY read pins to host port | 7 cycles or fewer | 7 cycles | 7 cycles | 7 cycles | 7 cycles | RTL simulation |
| Planned size | about 49,000 cells | 40,333 cells synthesized from the patched RTL, 17,563 flops | 39,661 cells synthesized at 833.3 ps, 17,563 flops | release 2.0's 57,246 placed cells; revision 0x03 synthesizes to 39,979 cells for the plan and proofs | 39,805 cells synthesized, 17,563 flops and 69 clock gates (34 of them the SRAM ports') | synthesis at SS |
| Starting utilization | 53% | 53.19% with the patched RTL's cells | 53.14% (`make check-cell-mix`) | 53.23% with revision 0x03's synthesized cells | 53.27% (`make check-cell-mix`) | none |
| SLVT share of cells | 25% or less | 4.16% of 58,179 placed cells | 5.58% of 57,246 placed cells | 5.58% of 57,246 placed cells | 6.33% of 57,651 placed cells | none |
| Static IR drop per rail | 2% or less (12.6 mV) | 1.68% on VDD, 1.55% on VSS (10.6, 9.7 mV) | 1.77% on VDD, 1.62% on VSS (11.2, 10.2 mV), with each SRAM at 8.41 mW | 1.77% on VDD, 1.62% on VSS (11.2, 10.2 mV), as release 2.0 | 1.59% on VDD, 1.47% on VSS (10.0, 9.3 mV), at the PHY's pins, at the workload's power | SS, 0.63 V |
| IR drop at the PHY's supply pins | 2% or less (12.6 mV) | 1.59% on VDD, 1.47% on VSS (10.04, 9.27 mV) (`make check-ir-phy`) | 1.60% on VDD, 1.48% on VSS (10.06, 9.30 mV) | 1.60% on VDD, 1.48% on VSS (10.06, 9.30 mV) | 1.59% on VDD, 1.47% on VSS (10.01, 9.28 mV) | SS, 0.63 V |
| Power of the workload | (no limit) | 183.7 mW, of which 161.3 mW in the macros | 191.8 mW, of which 168.0 mW in the macros | 191.8 mW, of which 168.0 mW in the macros | 122.0 mW, of which 98.9 mW in the macros (122.8 mW predicted); at idle 74.3 mW, against 184.6 mW for release 2.1 by the same method (`make check-power`) | SS |
| Router markers, DRC and LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | none |
| Drop-in and spare cells (releases 2.0 to 2.2) | every pin, supply pin and the outline as release 1.3's; the specification's spare-cell table | not applicable | abstract as release 1.3's, 1,464 pins (`make check-lef-pins`); M8, V8 and M9 as release 1.2's, 103,231 shapes (`make check-grid`); 345 spare cells tied and open as the table gives (`make check-spares`) | abstract as release 1.3's and 2.0's, 1,464 pins; M8, V8 and M9 as release 1.2's; 4 spares used as the plan lists, 341 tied and open (`make check-spares`) | abstract as release 1.3's, 1,464 pins; M8, V8 and M9 as release 1.2's, 103,231 shapes; 345 spare cells tied and open | none |
| ECO (the frozen check's goals) | releases 1.3 and 2.1: the plan's counts | functional ECO: 0 cells moved or resized, 750 added, 208 removed, 1,523 nets rerouted, as the plan counts (`make check-eco-counts`); every other signal net and every M8, V8 and M9 shape as in release 1.2 (`make check-eco-nets`) | not applicable, a new implementation | metal-only ECO: 0 cells added, removed, resized or moved, 22 nets rerouted (`make check-eco-counts`); base layers, clock tree, pins and M8 to M9 as release 2.0; masks M2 to M7 and V1 to V6 only (`make check-masks`) | not applicable, a new implementation | none |
| Equivalence and RTL match of the final netlist | proved | pass, and our own proofs of the plan's and the final netlist against the new synthesis | pass, and our own proof of the placed netlist against the patched RTL (in CI) | pass, and our own proofs of the plan's and the final netlist against the synthesis of revision 0x03 | pass, and our own proof of the placed netlist against the patched RTL (in CI) | none |
| Line and branch coverage | 90% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.0% | RTL simulation |
| Mutants caught, all modules and control logic | 85%, 70% | 93.3%, 90.0%, with the same four survivors as release 1.2 | 93.3%, 90.0% (the same sources as release 1.3) | 93.3%, 90.0%, with the same four survivors | 93.3%, 90.0%, with the same four survivors | RTL simulation |

Timing through the SRAMs rests on their typical-only timing view with a 10%
derate, so it is an estimate.

## What is closed and open

Every target of the specification is met in releases 1.3, 2.0, 2.1 and 2.2
at the corner that the table gives, and signed off by the sign-off command,
apart from the targets that it does not measure, which our own checks in
`make checks` judge. What stays open is listed in `runs/release_2_2.rst`,
`runs/release_2_1.rst`, `runs/release_2_0.rst`, `runs/release_1_3.rst`,
`runs/release_1_2.rst` and the design review's tables:

- Release 2.2: the static drop is signed off at the workload's average
  power (1.59% on VDD), and with gated clocks that no longer shows the
  busiest phase. The sign-off's power and drop over the write phase alone
  read 166.6 mW and 1.80% on VDD, 1.55% on VSS (`runs/release_2_2.rst`),
  which is not a sign-off verdict. The gates and their enables end at
  black-box macros, so their faults cannot be observed by test patterns, and
  no ATPG is run; the scan chains are stitched anew, so the chip's patterns
  change. The power figures rest
  on the SRAM's typical-only view, as the sign-off notes. The formal models
  were not run again. The SRAM timing view and the PHY pin timing of release
  2.0 below hold for release 2.2 as well.

- Release 2.1: an injection whose word takes its flip on the very edge at
  which a `clk` reset takes effect is armed again and made a second time
  after the reset. Every current site drops that first word in the same
  reset, so the ports see one flip, but a new injection site must drop its
  word too (specification, section "Revision 0x03"; design review E2). The
  two acknowledge gates read the reset synchronizer's nets, which keep
  76.8 ps of setup where release 2.0 kept 135.4 ps (flow timing). Capture
  changes at the two acknowledges and `ahb_hrdata[8]`, so the chip's scan
  patterns must be generated again, and no ATPG is run here. Two old gates
  stay in place with their outputs unread. The formal models do not model
  the register crossings and were not run again. The setup slack and the
  SRAM timing view of release 2.0 below hold for release 2.1 as well.

- Release 2.0: its setup slack at SS is +7.1 ps, and the paths out of the
  SRAMs rest on the macro's typical view with a 10% derate; the grade needs a
  derated read of at most about 282 ps on the write queue's address macro,
  which a slow view must confirm (design review G4). The PHY's pin timing is
  the sheet's, in ps, and the PHY team is asked to confirm it at 1.2 GHz. The
  spare flops add untestable faults that no check counts, and the sign-off
  took a spare flop's clock pin as the reference of the AHB budgets, so an
  ECO keeps every spare flop and its clock (G6). The scan chains differ from
  release 1.3's, so the chip's scan patterns change.
- Release 1.3: our own proof of the final netlist against the RTL itself
  ended without an answer after ten minutes (the synthesis hints do not
  describe a netlist built by an ECO); the sign-off's `rtl` check passes, and
  our own proofs compare the plan's and the final netlist with the new
  synthesis. An `hclk` reset with a tag injection armed (design review T8) is
  documented and not run. Two bad tag words in one set cannot be made from
  the ports, so the rule for them rests on reading the RTL. The scan chains
  are 1,167 or 1,168 flops on `clk` and 47 on `hclk`, so the chip's scan
  patterns change with release 1.3.

- The static drop is signed off at the workload's cell power (22.3 mW at SS
  at 1.125 GHz, 23.8 mW at 1.2 GHz).
  At the 70 mW of cells that the grid was first designed for, a re-solve of
  release 1.2 at SS reads 2.91% on VDD and 2.64% on VSS (not a sign-off
  figure), so a heavier workload needs the grid again. With every SRAM at
  10 mW in place of 8.0 mW, a re-solve reads 2.08% on VDD, so the SRAMs'
  margin ends just under 10 mW each. The kit gives no current density limits,
  and none is judged.
- How the PHY's 25 mW divides between its supply pins is the PHY's to give,
  and the sign-off places it on each of its pins. Two of the PHY's own sites
  stand 44 nm from its own VSS bar on M8. The integration notes ask the PHY
  team about both.
- The PHY's own sites are defined as the array's points over its footprint,
  with our metal kept clear of them. The PHY team has still to confirm that its
  pads lie there and are no larger than our 1.5 um sites. Our M9 straps still
  cross its footprint elsewhere.
- The block's M9 supply pins in the DEF are the straps themselves, and in
  release 1.2 they follow the cut straps. The `nets_rerouted` goal counts VDD
  and VSS, so it allows 2, and `make check-eco-nets` stands in for "no signal
  net rerouted".
- Mutant survivors. Two (`out_present` stuck at 1 in the metadata port, and
  a tag macro's read enable stuck at 1) change no output as far as reading
  the RTL shows, though the sign-off's proof did not decide them. Two (`~m3_error` stuck at 1, and the error counters'
  saturation) can't be reached from the ports. Our own runs
  `east_word` and `counter_saturation` reach inside the block and catch
  them, but the sign-off counts port-level benches only.
- Known weaknesses, left as they are: in releases 1.0 to 1.2, tag-word check
  errors of the metadata cache are repaired by a refill but counted nowhere
  (release 1.3 counts them in `TAG_ERRORS`); a bad tag word stays until a read
  misses in its set; in releases 1.0 to 2.0, a `clk` reset while a command's
  acknowledge is on its way to `hclk` runs the command twice (release 2.1
  fixes it from release 2.0's spare cells); a host-poisoned codeword with one more bit
  error is miscorrected in 16 of 72 positions (the line stays poisoned); and
  the read latency is at its limit of 7 cycles.

## Hand-off views

`make cg22-views` (part of `make signoff`) writes the hand-off views of
release 2.2 into `build/kokopu_pfp_1200_cg/views/` and checks them, as `make
eco21-views` does for release 2.1 into `build/kokopu_pfp_1200_eco/views/`
(with the spare-cell list marking the four spares used) and `make grade-views` for release 2.0 into `build/kokopu_pfp_1200/views/`
and `make eco3-views` for release 1.3 into `build/kokopu_pfp_eco3/views/`: the
GDS with the PHY left as its abstract, the
abstract LEF (every port on its edge and layer, supply pins as M9 squares at
the array's sites, M1 to M8 obstructed and our M9 obstructed outside the
squares, the PHY's sites left free), the Liberty model at SS, TT and FF with
our derates, held to flat timing at every corner, the netlist, the SPEF, the
SDC of both modes, the scan chains, the PHY's views and pin order, and for
releases 2.0 to 2.2 the spare-cell list (name, type, place, and in release
2.1 whether the cell is used). `doc/integration.rst` is written for the chip
team and says what release 2.2 changes against release 2.1, release 2.1
against release 2.0, and release 2.0 against release 1.3, with the masks that
release 2.1 changes, and `doc/poison_ordering.rst` is the one-page note on poison ordering.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It checks the generated sources and views, runs the sign-off's
`rebuilt` check on the committed PHY views (`make rebuilt`), runs the Python
tests of the model and of our own checks (with the assertion runs from random
starts and the two runs inside the block), and then works on release 2.2: it
applies `eco/tag_errors.patch`, `eco/ack_hold.patch` and
`eco/sram_clock_gates.patch` to copies under `build/`, writes the design
file, runs the bench, coverage and mutants through the sign-off command
(`make function-2.2`), predicts the power from the SRAM accesses (`make
cg22-predict`), synthesizes release 2.2 at 833.3 ps, runs its layout through
detailed placement with the floorplan check (which also holds every placed
signal pin to release 1.3's pin table and the PHY unturned), proves the
placed netlist equal to the patched RTL, runs the early sign-off on the
placed DEF and runs the four-state reset check with the SRAM gates (`make
cg22-reset-x`). The flow's stages stop on a constraint that matches nothing,
an unconstrained endpoint, an illegal macro or an unconnected supply.

What CI ran for release 2.1 and no longer runs stays in `make ci-2.1`
(release 2.1's bench, coverage and mutants, its new runs on release 2.0's
RTL, release 2.0's placement, floorplan check, equivalence and early
sign-off, and the ECO plan on release 2.0's routed layout with its proof).
What CI ran for release 2.0 and no longer runs stays in `make ci-2.0` (release
2.0's bench, coverage and mutants, `make function`).
What CI ran up to release 1.3 and no longer runs stays in `make ci-1.3`:
release 1.0's bench, coverage and mutants (`make function-1.0`), release
1.3's (`make function-1.3`, with the patched model's tests), release 1.0's
synthesis, placement, floorplan check, equivalence and early sign-off, both
grid ECOs on release 1.0's routed layout, and the bump check on release 1.2's
layout.

Other targets:

| Target | What it does |
|---|---|
| `make cg22-source`, `make cg22-design`, `make function-2.2` | release 2.2: the copy patched three times, its design file, and its bench, coverage and mutants through the sign-off |
| `make cg22-predict` | release 2.2's power prediction from each SRAM port's accesses in the workload |
| `make cg22-synth`, `make cg22-placed`, `make cg22-final` | release 2.2: synthesis at 833.3 ps, then the flow through detailed placement, or on to the GDS and picture, in `build/kokopu_pfp_1200_cg/` |
| `make cg22-equivalence`, `make cg22-early`, `make cg22-check_floorplan`, `make cg22-reset-x` | release 2.2's placed netlist against the patched RTL, the early sign-off, the floorplan check, the reset check with the SRAM gates |
| `make cg22-views`, `make cg22-paths`, `make cg22-gate-paths`, `make cg22-tables RUN="..."` | release 2.2's hand-off views with their checks, the worst path of each class, each SRAM port's enable slack and clock arrivals (with release 2.1's at the macro pins), and the integration notes' tables |
| `make check-power` | power at SS of releases 2.1 and 2.2 over the workload and two idle stretches, measured alike (builds release 2.1) |
| `make check-release-2.2` | release 2.2's final DEF against the checksum of its record |
| `make signoff-2.1`, `make checks-2.1`, `make ci-2.1` | release 2.1 with its own configuration and checks, and what CI ran for it |
| `make eco21-source`, `make eco21-design`, `make function-2.1` | release 2.1: the copy patched twice, its design file, and its bench, coverage and mutants through the sign-off |
| `make check-new-runs-2.0` | release 2.1's new runs on release 2.0's RTL, each of which must fail there |
| `make eco21-synth`, `make eco21-plan` | release 2.1: synthesis of revision 0x03 at 833.3 ps, and the ECO plan on release 2.0's routed layout with its proof |
| `make eco21`, `make eco21-final`, `make eco21-paths` | release 2.1: the metal-only ECO (apply, route, finish, final proof), then its GDS and picture, in `build/kokopu_pfp_1200_eco/`, and the paths through the rerouted nets before and after |
| `make eco21-views`, `make eco21-tables RUN="..."` | release 2.1's hand-off views with their checks and the spare-cell list marking the spares used, and the integration notes' tables from them |
| `make signoff` | release 2.2 from a clean checkout: its layout (`make cg22-final`), its views, the whole sign-off run with `signoff/kokopu_pfp_1200_cg.toml` and `make checks` |
| `make checks` | our own checks on release 2.2's layout: those of release 2.0 below, the reset check with the SRAM gates, and the power check (`check-power`) |
| `make checks-2.1` | our own checks on release 2.1's layout: those of release 2.0 below, with the spare-cell check holding the used spares to the plan, the scan shift through release 2.0's chain record, and also the ECO's counts (`check-eco-counts`), every other net, cell, pin and M8 to M9 shape against release 2.0 (`check-eco-nets`), the masks (`check-masks`) and the scan chains traced against release 2.0's (`check-scan-same`) |
| `make signoff-2.0`, `make checks-2.0` | release 2.0 with its own configuration and checks, and its final DEF against the checksum of its record (`make check-release-2.0`) |
| `make ci-2.0` | what CI ran for release 2.0 |
| `make grade-synth`, `make grade-placed`, `make grade-final` | release 2.0: synthesis at 833.3 ps, then the flow through detailed placement, or on to the GDS and picture, in `build/kokopu_pfp_1200/` |
| `make grade-views`, `make grade-paths` | release 2.0's hand-off views with their checks and the spare-cell list, and the worst path of each binding class at SS and FF |
| `make grade-equivalence`, `make grade-early`, `make grade-check_floorplan` | release 2.0's placed netlist against the patched RTL, the early sign-off, the floorplan check |
| `make grade-tables RUN="..."` | rewrites the pin, supply, clock, arc and scan tables of `doc/integration.rst` from release 2.0's build, naming the run |
| `make checks-2.0` | our own scripts for targets the sign-off command does not measure, on release 2.0's layout: scan shift through every chain (spare flops left off), reset X and latency on the patched RTL, clock insertion and skew, cell mix and utilization, IR at the PHY's pins, the bump array and the PHY sites' keep-outs, the abstract's pins against release 1.3's (`check-lef-pins`), M8, V8 and M9 against release 1.2's (`check-grid`), and the spare cells against the specification's table (`check-spares`) |
| `make signoff-1.3`, `make checks-1.3` | release 1.3 with its own configuration and checks, and its final DEF against the checksum of its record (`make check-release-1.3`) |
| `make placed`, `make final` | release 1.0's flow: synthesis at 888.8 ps through detailed placement, or on to the GDS and picture |
| `make eco`, `make eco-final` | release 1.1: the grid ECO on release 1.0's routed layout, then its GDS and picture, in `build/kokopu_pfp_eco/` |
| `make eco2`, `make eco2-final` | release 1.2: the second grid ECO on release 1.1's layout, then its GDS and picture, in `build/kokopu_pfp_eco2/` |
| `make eco3-source`, `make eco3-synth`, `make eco3-plan` | release 1.3: the patched copy of the sources, its synthesis, and the ECO's plan with its proof |
| `make eco3`, `make eco3-final` | release 1.3: the functional ECO on release 1.2's layout (apply, repair, place, route, finish), then its GDS and picture, in `build/kokopu_pfp_eco3/` |
| `make eco3-views`, `make eco2-views`, `make eco-views`, `make views` | the hand-off views of release 1.3, 1.2, 1.1 or 1.0 and their checks |
| `make eco3-tables RUN="..."` | the integration notes' tables from release 1.3's build |
| `make signoff-1.2`, `make checks-1.2` | release 1.2 with its own configuration and checks |
| `make function-1.3`, `make model-1.3` | release 1.3's bench, coverage and mutants, and its Murphi models (release 2.0 has the same sources) |
| `make ci-1.3`, `make function-1.0` | what CI ran up to release 1.3, and release 1.0's bench, coverage and mutants |
| `make bump-array` | prints the [power] sources of releases 1.1 to 2.0 from release 1.1's layout |
| `make signoff-1.1`, `make checks-1.1` | release 1.1 with its own configuration and checks |
| `make signoff-1.0`, `make checks-1.0` | release 1.0 with its own configuration and checks |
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
| `views/` | the PHY's LEF, Liberty and pin order, our SRAM simulation model, and release 1.3's pin table that release 2.0 is held to |
| `constraints/` | SDC for the modes `func` (888.8 ps, and 833.3 ps in `func_1200.sdc`) and `shift` |
| `flow/` | one layout script per stage, driven by `flow/flow.mk`, the 1.2 GHz grade's make file and settings (`grade.mk`, `grade_1200.tcl`), release 2.1's make file and ECO stages (`release21.mk`, `eco21_*.tcl`), and release 2.2's make file, settings and enable path report (`release22.mk`, `release22.tcl`, `gate_paths.tcl`) |
| `scripts/` | our own checks, the GDS merge, the bump array, the grid plans, the spare-cell list, the grade's design file and release 2.2's power prediction |
| `signoff/` | the sign-off configurations of releases 2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0 and the specification's limits of both grades |
| `eco/` | release 1.3's patch of the RTL, bench, models and design file, and its synthesis margin, release 2.1's second patch (`ack_hold.patch`) and release 2.2's third (`sram_clock_gates.patch`) |
| `doc/` | specification, interface, design review, integration notes, poison ordering |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | Python tests; `tests/cases/` holds the inputs we wrote |
