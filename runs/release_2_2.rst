Release 2.2
===========

Release 2.2 is revision 0x03, as release 2.1 gives it, with each SRAM port's
clock gated by its access, built anew from synthesis to GDS in release 2.1's
outline, pins, bump array and grid. The RTL change is
``eco/sram_clock_gates.patch``, applied after the two patches of release 2.1
to a copy under ``build/cg22/src``, and the flow is the grade's with
``flow/release22.tcl`` (``flow/release22.mk``, build folder
``build/kokopu_pfp_1200_cg``). The plan, the prediction and the review are in
the specification (section "SRAM clock gates") and the design review (C1 to
C15).

Function
--------

``make function-2.2`` ran the sign-off's lock, design, bench, coverage and
mutants on the patched sources: 16 bench runs pass, among them the new
``idle`` run at the end of the last one, line and branch coverage is 99.4%
and 99.0%, and mutants are caught at 93.3% and 90.0% with the same four
survivors as release 2.1. Survivor 16 now reads as a tag macro's ``ren_in``
stuck at 1 behind its gate, the same mutant as before. Synthesis gave 39,805
cells with 17,563 registers and 69 clock gates (35 of them release 2.1's).

First layout: gates on the leaf
-------------------------------

The first layout (commit 2e9f816) clocked each gate from the leaf net whose
driver is nearest to its macro, so that the enable would keep the flops'
full cycle. After the clock tree stage the flow read +0.4 ps of setup and
+8.0 ps of hold, but the macro pins came last::

   slow insertion_ps 334.1 at u_metadata_cache.g_way[1].u_tag.u_macro/rclk
   slow earliest_ps 251.5 at u_read_path.u_return_buffer.g_entry[10].g_part[0].data[164]$_DFF_P_/CLK
   slow skew_ps 82.6 over 17551 sinks

The gate adds 54 to 62 ps into the macro pin at SS on top of a whole leaf.
The same placement with the gates on the net above the leaf, where the macro
buffer of release 2.0 hung, gave 307.1 ps and 56.1 ps at the clock tree
stage, with the tightest gate enable at +59.7 ps. That feed was kept
(commit 8f7b228).

Closure by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Class
     - Fix
     - Before
     - After
   * - Skew with the macro pins behind their gates
     - gates on the net above the nearest leaf
     - 82.6 ps at SS (flow, clock tree stage)
     - 57.7 ps (flow, final); 59.1 ps with the sign-off's parasitics
       (``make check-clock-tree``)
   * - SRAM gate enables
     - none needed
     - release 2.1 at the macros' ``ren_in``: 162.6 ps (tags)
     - 69.0 ps at a metadata data read gate, 69.5 ps at a tag read gate
       (``make cg22-gate-paths``)
   * - False loops at ``host_rd_data``
     - an output port buffer renames the inner net and leaves the port's
       name on the outer one
     - 6 ports with two drivers in the DEF and SPEF; ``structure``,
       ``equiv`` and ``rtl`` fail, ``gatesim``, ``power`` and ``ir``
       cannot run (``build/signoff/cg22_full1``)
     - every check passes but ``record``, which had no row yet
   * - Block setup and hold
     - none needed
     - 
     - +21.1 ps at SS (``u_drain.phy_data_q[395]`` to the PHY),
       +8.6 ps at FF (sign-off)

The six port buffers came from placement: its repair left six bits of
``host_rd_data`` on nets that the return buffer also reads, and
``buffer_bare_ports`` gave each port a buffer of its own, moving the port to
a new net while the inner net kept the port's name. Release 2.0 never needed
such a buffer, and it rebuilds byte for byte with the changed script (``make
check-release-2.0`` passed on the work build after the change).

In ``shift`` the same report (``reports/gate_paths_shift.tsv``) times every
gate's enable check at the 10 ns shift clock: 9,235.7 ps of setup at SS and 60.2 ps of hold at FF at the worst
gates.

Power
-----

The prediction (``make cg22-predict``) takes release 2.1's sign-off figure
of 191.784 mW over its workload run (18,769.6 ns), removes 69.06 mW of SRAM
clock edges in the cycles without an access and adds 0.04 mW for the gates:
122.76 mW. The configuration's goal is 116.6 to 128.9 mW. The sign-off read
122.05 mW, 0.6% below the prediction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS)
     - Release 2.1
     - Prediction
     - Release 2.2
   * - total power (mW)
     - 191.8
     - 122.8
     - 122.0
   * - in macros (mW)
     - 168.0
     - 99.0
     - 98.9
   * - static drop, VDD and VSS
     - 1.77%, 1.62%
     - 
     - 1.59%, 1.47%

``make check-power`` then measured both final netlists with their
parasitics by one method, from gate-level runs on release 2.2's bench
(``build/kokopu_pfp_1200_cg/checks/power/power.tsv``)::

   release  window          total mW  macro mW  cells mW  window ns  SRAM clock transitions
   2.1      workload          193.46    168.14     25.32    15842.6                 1291694
   2.1      idle_reset        184.64    167.49     17.15     1668.0                  136000
   2.1      idle_traffic      184.77    167.49     17.28     1668.0                  136000
   2.2      workload          129.15    104.45     24.70    15842.6                  542140
   2.2      idle_reset         74.25     57.81     16.44     1668.0                       0
   2.2      idle_traffic       74.38     57.82     16.56     1668.0                       0
   PASS release 2.1 workload: 193.46 mW against the sign-off's 191.78 mW, +0.9% (at most 5% apart)
   PASS idle_reset: release 2.2 draws 74.25 mW, 0.402 of release 2.1's 184.64 mW (at most 0.5)
   PASS idle_traffic: release 2.2 draws 74.38 mW, 0.403 of release 2.1's 184.77 mW (at most 0.5)

The workload rows cover the window that the run prints, where the write
queue is busier than over the whole run, which is why release 2.2 reads
129.2 mW there and 122.0 mW in the sign-off. At idle, 55.6 mW of the macro
power is the specification's additions (1.8 mW for each SRAM and 25 mW for
the PHY), and the rest of it is the SRAMs' leakage.

The busiest phase
-----------------

Over the whole workload run the SRAM ports see 25 clock edges a cycle of the
68 they had in release 2.1, but in the write phase (308.2 to 5,000 ns) they
see 52: every read port is open in nearly every cycle and the write queue
writes at the line rate (from the access record of ``make cg22-predict``).
``signoff run signoff/kokopu_pfp_1200_cg_write_phase.toml --only power,ir``,
the same configuration with the sign-off's power window set to that phase,
gave SIGNOFF PARTIAL with both checks passing::

   power total 166.6 mW on the run test=workload, mode func, corner SS
   ir drop/VDD 1.7979 % (at most 2), 11.3 mV at u_write_queue.g_data[4].u_data.u_macro (147.72, 19.104)
   ir drop/VSS 1.5516 % (at most 2), 9.78 mV at u_write_queue.g_data[2].u_data.u_macro (122.63, 18.72)

Record run
----------

``signoff run signoff/kokopu_pfp_1200_cg.toml --record`` on the layout of
commit 3cc49a9 gave SIGNOFF PASS (29 checks pass, and frozen, antenna,
levels, faults and record read N/A) and wrote release 2.2's rows of
``runs/signoff.csv``. The goals passed, the power goal among them.

Release run
-----------

On a clean clone of commit 9701b7f beside the specification's lock folder,
``make signoff`` applied the three patches to copies under ``build/``, wrote
the design file, synthesized at 833.3 ps, ran the flow to GDS in
``build/kokopu_pfp_1200_cg``, wrote the hand-off views with their checks and
the spare-cell list, ran the whole sign-off with
``signoff/kokopu_pfp_1200_cg.toml`` and then our own checks, which built
release 2.1 for the power check and release 1.2 for the grid comparison, in
45.2 minutes. The verdict, as printed::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kokopu_pfp_1200_cg: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make checks`` ended with ``checks passed``: scan shift through all 16
chains (17,563 scan flops), the reset check with the 34 gates, insertion
313.8 ps and skew 59.1 ps at SS (192.8 ps and 44.3 ps at FF), SLVT 6.33% of
57,651 cells, starting utilization 53.27%, latency 3 and 7 cycles, the drop
at the PHY's pins 1.59% and 1.47%, the bump array and the PHY sites'
keep-outs, the abstract's 1,464 pins as release 1.3's, 103,231 M8, V8 and M9
shapes as release 1.2's, 345 spare cells as the specification's table gives
them, and the power check with the figures above, the same to the last digit
as on the work build.

The final DEF of release 2.2, ``build/kokopu_pfp_1200_cg/final/kokopu_pfp.def``,
has the sha256 checksum
``31587896c93d60afabba628d3f6cd21efa2bebd129c73753d9474859d0077b34``, in the
release build and in the work build alike.

Then ``signoff run signoff/kokopu_pfp_1200_cg.toml --release`` on the same
build gave SIGNOFF PASS, 30 passed and the same four N/A, with nothing left
out (``not_run`` empty in its report), in 26.4 minutes.

Not done
--------

- No ATPG is run. The gates and their enables end at black-box macros, so
  their faults are untestable, and the scan chains differ from release 2.1's,
  so the chip's patterns change.
- The formal models were not run again. They model the protocol and the
  metadata pipeline, which the patch does not change.
- The power figures rest on the macros' typical-only view and are estimates,
  as the sign-off notes.
