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

Not run, or open
----------------

* The spare flops add untestable faults to the scan count, which no check of
  the sign-off measures.
* The AHB port budgets count from the mean arrival of the ``hclk`` port
  registers, and the sign-off's helper took a spare flop's clock pin as the
  reference pin. An ECO that uses that flop must keep its clock.
* The PHY's pin timing is its sheet's, given in ps. The integration notes ask
  the PHY team to confirm it at 1.2 GHz.
