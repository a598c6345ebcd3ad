Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of revision 0x02: release 1.3's patched
sources at a main clock of 833.3 ps, built anew from synthesis to GDS in
release 1.3's outline, pins and bump array, with release 1.2's supply grid
drawn by the grid stage and a pool of 345 spare cells. The flow is the
project's own, run by ``flow/grade.mk`` into ``build/kokopu_pfp_1200`` with
``constraints/func_1200.sdc`` and ``flow/grade_1200.tcl``. Each whole flow
run to GDS took under two minutes of wall time on four threads (eight for
detailed routing), so every idea below was judged on a routed layout and the
sign-off's timing, not on estimates.

First placement at 1.2 GHz
--------------------------

Synthesis of the patched RTL at 833.3 ps gave 39,661 cells with 17,563
registers, against 40,333 at 888.8 ps, and missed its own estimate of the
layout by 7 ps. The first run through detailed placement (commit dffd46f,
release 1.0's grid, no spare cells) met the slow corner with ideal clocks by
32.0 ps. Its worst paths, from ``reports/placed_setup.rpt``:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``host_rd_ready`` (port)
     - ``u_read_path.u_return_buffer.reserved[4]``
     - 32.0
   * - ``u_metadata_cache.miss_entry[11]``
     - ``u_read_path.u_op_queue.queued``
     - 34.9
   * - ``host_rd_ready`` (port)
     - ``u_read_path.u_return_buffer.reserved[3]``
     - 38.1
   * - ``u_drain.transport_control_q[19]``
     - ``u_drain.phy_valid_q``
     - 38.8
   * - ``u_drain.transport_control_q[19]``
     - ``u_drain.phy_rd_credit_q``
     - 39.0
   * - ``u_drain.transport_control_q[19]``
     - ``u_drain.west_corrected_q``
     - 39.7

The ``host_rd_ready`` paths spend 445 ps outside the block, as the port
budget says, and then increment the return buffer's reservation count
through a chain of full adders. The op queue path is a missed entry's
address compare, and the drain's paths decode the westbound control word.
None is a wire between distant macros, so the floorplan stayed as it was.

The same run went on to GDS. The flow's own timing read -4.4 ps after the
clock tree and -0.1 ps after the ECO route, and the sign-off
(``build/signoff/grade_full1``) gave +10.7 ps of setup slack at SS and
+6.3 ps of hold at FF. Every check passed except ``ir``, which read 4.05% on
VDD and 3.59% on VSS at SS on release 1.0's mesh, and ``record``, which
wants the grade's row in ``runs/signoff.csv``. The throughput goal passed at
9.6 GB/s a lane each way (76.8 GB/s at 8 lanes).

Closure by class
----------------

Each class was fixed at its cause and judged on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Class
     - Fix
     - Before
     - After
   * - Static drop at SS
     - Release 1.2's grid drawn by the grid stage (commit 627a891): M8 lines
       on the rails with V8 arrays, keep-outs at the PHY's sites, an M9 bar
       through each bump site
     - 4.05% VDD, 3.59% VSS (sign-off)
     - 1.77% VDD, 1.62% VSS (sign-off power and drop)
   * - Spare cells
     - 23 clusters placed by query before legalization (commit 0d1d160)
     - flow setup -0.32 ps, hold +8.25 ps at the end of the flow
     - flow setup +12.2 ps, hold +8.61 ps
   * - PHY write pins
     - none needed; the tree's own arrival kept
     - +25.1 ps (first layout, flow timing at SS)
     - +32.9 ps (grid and spares, flow timing at SS)
   * - Metadata loop
     - none needed
     - +80.6 ps
     - +90.9 ps
   * - Host read ready into the return buffer
     - none needed
     - -0.1 ps (flow), +10.7 ps (sign-off)
     - +12.2 ps (flow)

No RTL change for timing was needed, so no patch follows release 1.3's. The
flow's repair at global route (from -44.9 ps on the router's estimates to
+10.8 ps) and the ECO stage on extracted wires did the rest, with SLVT at
5.6% of the cells.

Record and release runs
-----------------------

``signoff run signoff/kokopu_pfp_1200.toml --record`` on the layout of the
grid and spare cells (commit 84bac7d) gave SIGNOFF PASS and wrote the
grade's rows of ``runs/signoff.csv`` (commit b405e19). Its first run on a
clean clone of the next commit stopped at once: ``make signoff`` had not
written the grade's design file, which the working tree already held, so
every check that reads it failed. Commit e7df5f6 makes it a prerequisite.

On a fresh clone of commit e7df5f6 beside the specification's lock folder,
``make signoff`` applied ``eco/tag_errors.patch`` to a copy under
``build/eco3/src``, wrote the grade's design file, synthesized at 833.3 ps,
ran the flow to GDS in ``build/kokopu_pfp_1200``, wrote the hand-off views
with their checks and the spare-cell list, ran the whole sign-off with
``signoff/kokopu_pfp_1200.toml`` and then our own checks (which built
release 1.2's layout for the grid comparison), in 25.5 minutes. The verdict
is SIGNOFF PASS, and ``make checks`` passed. The final DEF is byte for byte
the one of the record run. The summary, as printed (the figures line cut
short)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  crossings    10 of 10 items passed, 78 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  corners      11 of 11 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  bench        16 of 16 items passed, 305 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 434 s
   PASS  power        4 of 4 items passed, 454 s
   PASS  routing      6 of 6 items passed, 464 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  clocks       16 of 16 items passed, 1223 s
   PASS  constrained  19 of 19 items passed, 1223 s
   PASS  exceptions   3 of 3 items passed, 1223 s
   PASS  sdc          21 of 21 items passed, 1224 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=76.8 bench_read_gbps=76.8 bench_write_latency_cycles=3 bench_read_latency_cycles=7 bench_m
   SIGNOFF PASS kokopu_pfp_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Our own checks on the same build: scan shift through all 16 chains (17,563
scan flops, the 23 spare flops of the list left off), reset X on the patched
RTL, clock insertion 308.2 ps and skew 50.2 ps at SS (182.6 ps and 30.1 ps at
FF), SLVT 5.58% of 57,246 cells, starting utilization 53.14%, latency 3 and 7
cycles, the drop at the PHY's pins 1.60% and 1.48%, the bump array and the
PHY sites' keep-outs, the abstract's 1,464 pins and 1,544 shapes as release
1.3's, 103,231 M8, V8 and M9 shapes as release 1.2's, and 345 spare cells as
the specification's table gives them.

Then ``signoff run signoff/kokopu_pfp_1200.toml --release`` on the same
build gave SIGNOFF PASS, 30 passed and four N/A (nothing frozen, no antenna
rules, no hardened block, no planted fault), with nothing left out (21.3
minutes). ``make grade-tables`` then wrote the integration notes' tables from
this build, and ``doc/layout.png`` is its picture.

Release 1.3 after the grade's changes
-------------------------------------

The grade changed scripts that release 1.0's flow shares (the settings hook
in ``flow/common.tcl``, the grid stage, the spare-cell hook in detail
placement, the views). Each change is gated on a setting that only
``flow/grade_1200.tcl`` sets. A clean clone of commit b405e19 rebuilt
release 1.3's final DEF and views, and ``make check-release-1.3`` (with the
rule as commit e7df5f6's successor has it, which builds the views first)
passed: the checksum is the one in ``runs/release_1_3.rst``, and the
abstract's pins match ``views/release_1_3_pins.csv``.

The whole ``make signoff-1.3`` then ran on a clean clone of commit 6b8d91d
(release 1.0's layout, both grid ECOs and the functional ECO rebuilt, the
views, the sign-off of ``signoff/kokopu_pfp_eco3.toml`` with ``-j 8``, and
our own checks of release 1.3), in 26.5 minutes: SIGNOFF PASS with 31
checks passing (antenna, levels and faults not applicable, with the reasons
the command gives), every own check passing (clock tree 326.1/196.1 ps
insertion and 62.6/41.7 ps skew at SS/FF, SLVT 4.16%, latency 3/7, PHY pins
1.59%/1.47%), the final DEF's checksum the one in ``runs/release_1_3.rst``
and the abstract's pins those of ``views/release_1_3_pins.csv``.

The Murphi models ran on the same sources (``make model-1.3`` on a clean
clone of commit 6b8d91d, Rumur v2025.02.02, 3.8 minutes): the pipeline model
(19,944,992 states) and the message model (19,306,967 states) found no
error, and each of the seven seeded faults gave its counterexample, as the
model's make rules require.

Final DEF checksum
------------------

The final DEF of release 2.0, ``build/kokopu_pfp_1200/final/kokopu_pfp.def``,
has the sha256 checksum
``9f0107f5f01c469ee804f0922d3b511827e8534b549ef4266d4cce30d5ed04de``. A
clean clone of commit e7df5f6 rebuilt it with ``make grade-final`` (13
minutes), and so did the work tree at commit 81be3dd, byte for byte. ``make
signoff-2.0`` compares its final DEF with this checksum (``make
check-release-2.0``), as ``make signoff-1.3`` does for release 1.3.

Not run, or open
----------------

* The spare flops add untestable faults to the scan count, which no check of
  the sign-off measures.
* The AHB port budgets count from the mean arrival of the ``hclk`` port
  registers, and the sign-off's helper took a spare flop's clock pin as the
  reference pin. An ECO that uses that flop must keep its clock.
* The PHY's pin timing is its sheet's, given in ps. The integration notes ask
  the PHY team to confirm it at 1.2 GHz.
* The grade's setup slack at SS is +7.1 ps in the sign-off, on the
  ``host_rd_ready`` input into the return buffer's reservation count, and it
  rests on the SRAMs' typical view for the paths out of the macros (42.6 ps
  in the flow's report, see the specification's section "Budgets at 833.3
  ps").

