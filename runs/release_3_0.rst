Release 3.0
===========

Release 3.0 is release 2.2 in a compact outline: the same patched sources and
synthesized netlist, revision 0x03, laid out anew in a 3:2 die of 181.440 x
120.960 um (21,947.0 um², 77.1% of the grade's 28,456.4 um²) with its own
pins, grid and bump array. The flow is release 2.2's with ``flow/release30.tcl``
(``flow/release30.mk``, build folder ``build/kokopu_pfp_1200_compact``). The
plan is the specification's section "Compact outline", and the review is
design review D1 onwards.

Candidate outlines
------------------

Four 3:2 outlines were taken through global route with release 2.2's netlist,
each with its own settings file read after ``flow/release30.tcl``
(``flow/compact/outline_85.tcl``, ``outline_80.tcl``, ``outline_74.tcl``; the
77% outline is ``flow/release30.tcl`` itself), as
``make cp30-global_route CP30_CANDIDATE=... CP30_BUILD=...``. The settings
are those of commit 934c220. Figures are the flow's at SS (setup) and FF
(hold) with global-route parasitics, after the stage's repairs.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 8 10 12 12 14

   * - Die (um)
     - Area
     - Start
     - Placed
     - Routed
     - First overflow
     - Setup, hold (ps)
     - Skew, insertion (ps)
     - Congestion report entries
   * - 189.756 x 127.440
     - 85.0%
     - 62.86%
     - 70.5%
     - 75%
     - 2,303
     - +2.5, +8.0
     - 62.9, 308.8
     - 1,563
   * - 184.680 x 123.120
     - 79.9%
     - 66.93%
     - 75.0%
     - 80%
     - 3,743
     - +7.6, -3.1
     - 57.2, 297.3
     - 2,510
   * - 181.440 x 120.960
     - 77.1%
     - 69.39%
     - 77.7%
     - 83%
     - 4,307
     - +6.6, +8.0
     - 65.7, 299.0
     - 2,498
   * - 178.200 x 118.800
     - 74.4%
     - 71.98%
     - 80.5%
     - 86%
     - 4,278
     - +7.4, +8.0
     - 69.0, 301.1
     - 2,767
   * - release 2.2, 205.848 x 138.240
     - 100%
     - 53.27%
     - 59.8%
     - 64%
     - 1,756
     - -3.4, +8.1
     - 57.4, 314.8
     - 1,090

The first overflow is the router's first pass (tracks over capacity); each
candidate's repair and rerouting passes ended with none, since the stage
stops on any overflow. The congestion report lists the edges that were over
capacity at some pass. The placed pictures show cells spread evenly over the
band and channels in every candidate, with no empty region as release 2.2
had, and no cluster at the channel mouths.

The 77% outline was chosen: it met every figure at global route with 83% of
its core in cells. The 80% outline ended with hold 3.1 ps short at FF, and the
74% outline with 86% of its core in cells, where an ECO's repairs would find
no room beside the cells they change. Judged at global route alone, the 74%
outline also met timing, so the 77% choice keeps a margin for routing and
ECOs rather than proving that 74% fails.

Grid trials before the candidates above
---------------------------------------

The first runs of the candidates (not in the table) kept release 2.2's five
M9 straps of each net to an SRAM pair period. The grid stage warned::

   [WARNING PDN-9521] Spacing (0.8580 um) specified for layer M9 is less than the 1.0000 um that wires of 189.7560 um length need.

At the compact channel the period is 23.0 to 23.6 um, so five straps of each
net stand 4.6 to 4.7 um apart and a VDD and a VSS strap of 1.5 um leave 0.80 to
0.86 um between them, under M9's 1 um. The derivative takes four straps of
each net to a period (``straps_per_pair 4``), 1.35 to 1.45 um apart. The
global-route figures of those runs (80% and 74% outlines: skew 80.3 and 66.4
ps, setup +8.3 and -0.7 ps) differed from the reruns above by the tree and
the repairs alone, since M8 and M9 carry no signal.

Two more grid faults came up at the bump array. At the 85% outline the grid
stage stopped with ``PSM-0069``: 23 pieces of VDD M8 at x = 0 to 0.04 um, the
stubs under the edge supply pins, were cut off. A VSS bridge at the westmost
column took the V8 that joined them to the outermost VDD strap, and the
planner dropped the stubs silently, leaving their pins floating. The planner
now treats such a stub like a rail and leaves the bridge out (commit
1f57720, with a test). At the 77% outline the first origin (VDD at x = 9.972
um) put a PHY VSS site's keep-out at x = 5.35 to 8.85 um, which cut the PHY's
VSS bar west of it from every strap::

   grid plan: the keep-outs cut off the VSS rail (0, 10196, 5349, 11796)

The origin moved one strap pitch east, to the VDD strap at 15.718 um, where
the westmost VSS site is at 12.845 um and the bar keeps its VSS strap at
7.099 um.

Supply grid and bump array
--------------------------

The first full layout of the chosen outline (grid of straps 1.8 um wide,
four a net to the pair period, bump array of four strap pitches from the VDD
site at (15.718, 21.000) um with VSS offset (-2.873, -9.500) um) met every
check of the sign-off except the drop (run ``kokopu_pfp_1200_compact``, the
whole configuration, and ``--only power,ir`` of the write-phase
configuration)::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 4.9879 % (at most 2), 31.4 mV at u_phy (52.4, 18.996)

and over the write phase::

   fail drop/VDD: 2.0394 % (at most 2), 12.8 mV at u_write_queue.g_data[4].u_data.u_macro (130.508, 19.104)
   fail drop/VSS: 4.9951 % (at most 2), 31.5 mV at u_phy (52.4, 18.996)

Both misses have a plain cause. The VSS column that would stand beside the
PHY falls at x = 58.813 um, over the PHY's footprint, so it is one of the
PHY's own sites, and our nearest VSS sites are 23 um east of the PHY's edge
(release 2.2 had one at x = 61.998 um, in the halo). On VDD every
write-queue macro read 12.2 to 12.8 mV whether or not a site stood above it:
one VDD site row (y = 21.0 um) fed the 33.6 um tall row along its M9 straps.

Each later trial rebuilt the grid stage and everything after it in a build
folder of its own (the placement and routing came out the same, since M8 and
M9 carry no signal), and ran ``--only power,ir`` of both configurations with
the sources of its array:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Array (pitch; VDD site; VSS offset), bridges
     - Whole run VDD
     - Whole run VSS
     - Write phase VDD
     - Write phase VSS
     - Worst place
   * - 22.984; (15.718, 21.0); (-2.873, -9.5), one strap each side
     - pass
     - 4.99%
     - 2.04%
     - 5.00%
     - PHY (VSS), write-queue row (VDD)
   * - 17.238; (15.718, 21.0); (-2.873, -8.62), one strap
     - 3.84%
     - pass
     - 3.83%
     - 2.23%
     - PHY (VDD), east end (VSS)
   * - 22.984; (61.686, 3.0); (2.873, 9.0), one strap
     - pass
     - 2.77%
     - pass
     - 3.73%
     - PHY, ``g_data[7]`` (VSS)
   * - 17.238; (61.686, 42.0); (2.873, 8.62), one strap
     - pass
     - 4.15%
     - pass
     - 4.16%
     - PHY (VSS)
   * - as above, bridges narrowed before they are dropped
     - pass
     - 2.46%
     - pass
     - 2.45%
     - PHY (VSS)
   * - as above, bridges over two straps each side
     - 27.7%
     - 26.4%
     - 28.4%
     - 25.3%
     - east edge, band
   * - **17.238; (61.686, 10.376); (2.873, 8.62), narrowed, one strap**
     - **1.13%**
     - **1.53%**
     - **1.69%**
     - **1.62%**
     - PHY (VSS, 1.53%)

Where a row reads pass, the sign-off named only the other rail; its figure
was not kept. Three causes showed up along the way. With the VSS array east
of the VDD array (offset +2.873 um), its columns fall beside the channels'
VDD straps, and every VSS bridge over the SRAM rows cut a channel's only
VDD strap, so the planner dropped all of them (17 of 80). The planner now
narrows such a bridge to the side of its site that cuts nothing (commit
171b3fa): with one strap a side, 37 bridges were narrowed and none dropped,
and the PHY's VSS fell from 26.2 to 15.5 mV. Bridges over two straps a side
cut so many straps of the other net that whole regions hung on a few
pieces, and the drop collapsed to over 25%, so the span stays at one strap.
Last, the sign-off draws the PHY's current at one point on its VSS bar
(y = 18.996 um); a VSS row along that bar puts its halo site's bridge on the
bar itself, and the PHY read 9.7 mV (1.53%).

The coarser array of four strap pitches was not run again after the
planner learned to narrow bridges, so that 17.238 um is the coarsest pitch
that meets 2% rests on reasoning from the trials above, not on a run. At
22.984 um a VSS row on the PHY's bar (y = 18.996 um) leaves the write-queue
row one VSS row, since the next rows fall at -3.988 and 41.980 um; the first
trial's single VDD row over that row read 2.04%. Without a row on the bar,
the PHY read 2.46 to 5.0% on VSS in every trial.

First full layout
-----------------

The review of the plan (design review D1 to D15) was taken into the
settings before the first full layout of the chosen outline: the M9 straps
went to 1.8 um (D2). ``make cp30-final`` routed it with no router marker;
the flow read +16.1 ps of setup at SS and +8.1 ps of hold at FF, and
282.6 ps of insertion with 55.1 ps of skew at SS. The global route's first
pass found 4,307 tracks of overflow, which its repair passes cleared. The
sign-off (``signoff/kokopu_pfp_1200_compact.toml``, the whole run) passed 28
checks and failed two, ``ir`` (above) and ``record``, which had no row yet.
Its worst paths are those of the grade::

   setup, SS:  +17.8 ps  host_rd_ready -> u_read_path.u_return_buffer.host_rd_data[296]
   hold, FF:   +6.8 ps   host_wr_data[205] -> u_host_write_port.data_q[205]

The drain's output registers to the PHY's write pins (D3), the worst path at
global route, are not among the worst paths of the routed layout, whose
setup is bounded by the +17.8 ps above, and every path group met its budget
(sign-off ``slack``, 36 of 36).
Only the grid changed after this layout, and placement and routing came out
byte for byte the same in every later build.

Closure by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Class
     - Fix
     - Before
     - After
   * - M9 strap spacing
     - four straps a net to the pair period instead of five
     - 0.80 um between straps (grid stage warning)
     - 1.073 um at 1.8 um wide
   * - Edge supply pins cut off by a bridge
     - the planner treats their stubs like rails (commit 1f57720)
     - grid stage stopped on ``PSM-0069``
     - connected
   * - Bridges over the SRAM rows dropped
     - narrowed to one side of the site (commit 171b3fa)
     - 17 of 80 dropped, PHY VSS 26.2 mV
     - none dropped, PHY VSS 15.5 mV
   * - Drop at the write-queue row and the PHY
     - array of three strap pitches, both nets in the PHY's halo, a VSS row
       on the PHY's VSS bar
     - 2.04% VDD, 5.00% VSS (write phase)
     - 1.69% VDD, 1.62% VSS

Power and drop
--------------

From the sign-off runs with ``--record`` on the work build of commit
a49de38, both SIGNOFF PASS with 29 checks passing:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window
     - Power at SS
     - Drop VDD
     - Drop VSS
     - The PHY's pins (VDD, VSS)
   * - Whole workload (0 to 18,769.6 ns)
     - 122.31 mW
     - 1.13%
     - 1.53%
     - 1.03%, 1.53%
   * - Write phase (308.2 to 5,000 ns)
     - 166.85 mW
     - 1.69%
     - 1.62%
     - 1.03%, 1.53%
   * - Release 2.2, whole workload
     - 122.05 mW
     - 1.59%
     - 1.47%
     - 1.59%, 1.47%
   * - Release 2.2, write phase (study)
     - 166.6 mW
     - 1.80%
     - 1.55%
     -

The compact layout draws 0.2% more than release 2.2 over the whole run,
inside the goal of 124.49 mW (release 2.2's figure plus 2%); its shorter
wires (540,176 um against release 2.2's 584,574 um) did not lower it
measurably. The worst VSS point in both windows is the PHY's load point.

Own checks
----------

``make checks-3.0`` on the work build: scan shift of all 17,563 scan flops,
the reset check with the SRAM gates, the clock tree (289.5 ps of insertion
and 53.0 ps of skew at SS over 17,568 sinks, the macro pins behind their
gates counted), the cell mix (SLVT 6.44% of 56,684 cells; starting
utilization 69.39% reported under the area goal), latency (3 and 7 cycles),
the drop at the PHY's pins in both windows, the bump array against both
configurations with the keep-outs, the abstract's signal pins against
``views/release_3_0_pins.csv``, the spare cells and the floorplan check.
The first pass failed the cell mix on its 53% target, which the decision of
D1 replaces by a report under the area ceiling; the check was changed so
that a fixed outline (with a floor in its goal, as releases 1.x and 2.x
have) still holds 53% (commit fd194b5).

What was not run
----------------

* The array of four strap pitches was not run again after the planner
  learned to narrow bridges (section "Supply grid and bump array").
* The 74% outline was judged at global route only; that the 77% outline
  keeps room for ECOs is a judgment, not a run of an ECO.
* No ATPG was run, and the chains are new, so the chip's scan patterns
  change.
* The power and drop rest on the SRAM's typical-only view and are estimates,
  as the sign-off notes. The formal models were not run again; the RTL is
  release 2.2's.

Release
-------

Release 3.0 is commit 20ab015. On a clean clone of that commit beside the
specification's lock folder, ``make signoff-3.0`` ran in 48.6 minutes:
release 2.2's synthesis, the compact layout to GDS, the hand-off views, the
sign-off with both configurations and ``make checks-3.0``::

   SIGNOFF PASS kokopu_pfp_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kokopu_pfp_1200_compact_write_phase: 30 passed; not applicable: frozen, antenna, levels, faults
   checks passed

Then ``signoff run`` of each configuration with ``--release`` on the same
build, both at once, in 24.8 and 25.5 minutes, with nothing left out
(``not_run`` empty in both reports)::

   SIGNOFF PASS kokopu_pfp_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kokopu_pfp_1200_compact_write_phase: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of the release build are those of the work build above
(insertion 289.5 ps and skew 53.0 ps at SS, 172.9 and 32.8 ps at FF; SLVT
6.44%; the PHY's pins 1.03% on VDD and 1.53% on VSS). The final DEF of
release 3.0, ``build/kokopu_pfp_1200_compact/final/kokopu_pfp.def``, has the
sha256 checksum
``73c36f363284b76c4e9b9e9b82e3b9bc711856770c8e123e9ec648354ad6bc36``, in the
release build and in the work build alike (``make check-release-3.0``).

The older releases after the last change to the scripts they share (the
grid planner at commit 171b3fa, the checks at fd194b5): ``make signoff`` on a
clean clone of commit 20ab015 built release 2.2 and gave SIGNOFF PASS with
30 checks passing and every own check passing (47.6 minutes), and its final
DEF has the checksum of ``runs/release_2_2.rst``. On the work build,
``make check-release-2.2``, ``check-release-2.1``, ``check-release-2.0`` and
``check-release-1.3`` passed, the last one with release 1.3's LEF pins. The
checksum of release 2.1 was also taken from a build of its own commit,
0c24f69, and matched its record.
