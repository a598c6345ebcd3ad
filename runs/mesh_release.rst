Whole sign-off of the mesh grid from a clean checkout
=====================================================

.. note::

   Every static drop in this record was judged at TT, 0.7 V, the sign-off's
   default corner then, where 2% is 14 mV. The specification judges it at
   SS, 0.63 V (12.6 mV), and ``ss_drop.rst`` gives the figures there.

``make signoff`` ran on a fresh clone of commit f163261, the first with the
M8/M9 mesh of ``power_grid.rst``: synthesis, every layout stage to the GDS,
the whole sign-off run in both modes at SS, TT and FF with extracted
parasitics, and our own checks. It took 37 minutes on this machine. Its
final DEF and netlist are the same as those of the run ``power_grid``, and
the ``record`` check passed (28 of 28 figures within 2% of
``signoff.csv``, which then held the figures of ``scan_enable_fix``). A
second whole run, ``signoff run signoff/kokopu_pfp.toml --record`` after
``make final views`` at commit 74d7f49, rebuilt the same final DEF, gave
the same verdict and figures, and wrote them to ``signoff.csv``; it also ran
``make checks``, which passed, and built the hand-off views.

The verdict is SIGNOFF OPEN. Every check passes except the static IR drop,
which is listed in ``signoff/pending``: 4.61% on VDD and 4.85% on VSS, against
31.1% and 32.1% with the grid before. The drop peaks at the SRAMs of the
south and north rows and the cells in their channels; the cause is in
``power_grid.rst``. All of our own checks pass, the IR drop at the PHY's
supply pins included (1.39% and 1.37%). The lock check reads N/A in a clone
outside the project's home, because the specification's lock folder is not
beside it; continuous integration and the runs in the project's home
compare it.

Against the grid before, setup slack at SS went from +32.5 to +29.2 ps and
hold slack at FF from +4.2 to +8.2 ps; signal wire grew from 555,057 to
565,070 um, as the stacks under the denser M9 take tracks.

Sign-off summary, as printed, without the lock check's N/A line (the open
items' reasons and the figures line cut short)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   13 of 13 items passed, 333 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  corners      11 of 11 items passed, 340 s
   PASS  bench        15 of 15 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  crossings    9 of 9 items passed, 447 s
   PASS  macros       11 of 11 items passed, 617 s
   PASS  rtl          7 of 7 items passed, 764 s
   PASS  routing      6 of 6 items passed, 1109 s
   PASS  gatesim      22 of 22 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1364 s
   OPEN  ir           0 of 2 items passed, 1468 s
           fail drop/VDD: 4.607 % (at most 2), 32.2 mV at u_write_queue.g_data[4].u_data.u_macro (147.72, 19.104)
           fail drop/VSS: 4.846 % (at most 2), 33.9 mV at u_write_queue.g_data[5].u_data.u_macro (164.45, 18.72)
   PASS  exceptions   3 of 3 items passed, 1955 s
   PASS  clocks       16 of 16 items passed, 1955 s
   PASS  constrained  19 of 19 items passed, 1955 s
   PASS  sdc          21 of 21 items passed, 1957 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_latency_cycles=7 bench_mixed_lines_per_cycle=1 bench_stream_read_lines_per_cycle=0.333 be
   SIGNOFF OPEN kokopu_pfp (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Our own checks, as printed by ``make checks``::

   scan shift: PASS, 17492 scan flops, 0 items failed
   reset X: PASS, 0 items failed
   PASS slow: insertion 324.5 ps, limit 350
   PASS slow: skew 63.2 ps, limit 80
   PASS fast: insertion 195.2 ps, limit 350
   PASS fast: skew 41.7 ps, limit 80
   PASS SLVT share 4.08% of 57637 cells (fill, decap and taps left aside)
   PASS starting utilization 53.00% (synthesized cells and macros over the final core)
   latency: PASS, 0 items failed
   PASS VDD at u_phy/VDD: 9.76 mV (1.39%)
   PASS VSS at u_phy/VSS: 9.60 mV (1.37%)

Not run here: the Murphi models (``make model``, outside CI and sign-off).

Mutant survivors
----------------

Four of the fifty mutants survive, and no test from the ports can catch them:

* ``metadata_port.sv``, ``out_present`` stuck at 1. Whenever it would be 0,
  ``out_send`` and ``out_w_op`` are 0 too, so no output changes.
* A metadata tag macro's read enable stuck at 1. Every op that uses macro
  data was issued with the enable on, at the same set, so the extra reads
  feed nothing.
* ``metadata_cache.sv``, ``~m3_error`` stuck at 1. It follows an
  uncorrectable second eastbound control word, and ``INJECT`` can flip only
  the first word, so no test reaches it.
* ``error_log.sv``, counter saturation at 0xFFFF_FFFF. It shows only after
  2^32 events.

Known weaknesses
----------------

These were found by the bench, the models or by reading the RTL, and are
left as they are: tag-word check errors are repaired by a refill but counted
nowhere; a reset of the ``clk`` domain while a command's acknowledge is on its
way to ``hclk`` runs the command twice (the interface document says so); a
host-poisoned codeword with one more bit error is miscorrected in 16 of its
72 positions, although the line stays poisoned through its other lanes; the
read latency is 7 cycles, at the limit with no spare stage; and the RTL's
assertions fire from random power-up states before the reset has acted.
