Release 1.3
===========

Release 1.3 of ``kokopu_pfp`` is revision 0x02 of the register map: the
counter ``TAG_ERRORS`` at 0x030 and the tag word injection (``INJECT``
``TARGET`` 4), built as a functional ECO on release 1.2's routed layout. The
RTL, the testbench, the models and the design file of release 1.3 are release
1.2's with ``eco/tag_errors.patch`` applied, in a copy that make writes under
``build/eco3/src``. Release 1.2's own files are unchanged, and ``make
signoff-1.2`` still builds and signs it off.

The block has no spare cells, so this is an all-layer ECO. The masks of the
cells (active, gate and implant layers), M1 to M7 and V0 to V7 change where
new cells stand and where the changed nets run. M8, V8 and M9, every pin, the
pin order and the outline do not change, and no cell of release 1.2 moves or
changes size.

How the changed cones were found
--------------------------------

``scripts/eco_patch.py`` reads release 1.2's routed netlist and the synthesis
of the patched RTL (with the project's synthesis script, and 100 ps of path
margin on the new counter from ``eco/tag_errors.sdc``). It simulates both from
the same named sources (every register output by name, every input port,
every macro output) with 16,384 patterns a net, of which half give the bits of
each register small values or the complements of small values together, and
it keeps each net's support, the set of sources it depends on. Every input
of a register, clock gate or macro and every output port whose function or
support differs is a changed endpoint: 174 of them, 132 the four tag macros'
data inputs, 32 the read data ports and 10 registers. For each, the new cone is
copied from the synthesis down to the nets that the layout already has with
the same function and support, or their complement behind an inverter. Cells
of the old cones that nothing reads any more are swept.

The plan's netlist is then proved equal to the new synthesis, register by
register with ``scan_en`` at 0, before the layout is touched, and the final
netlist is proved again after routing. Both proofs took 0.1 min.

The first plan was wrong. Random patterns gave registers small values only
on the flops' QN outputs, so the register file's address register never read
small addresses, and a read-data cone took an existing net that differed only
there. The sign-off's ``equiv`` found it (29 read data ports differ) and so did
its gate-level runs, which read ``UNCORR_CW`` as 459,008. The patterns now give
the complements of small values as well, and the plan's own proof would have
stopped that plan.

The plan
--------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Count
   * - Changed endpoints
     - 174
   * - Registers added (scan flops, on existing clock leaves)
     - 71
   * - Logic cells added by the plan (one of them an input buffer for
       ``ahb_hwdata[18]``, which nothing read before)
     - 463
   * - Cells added by the repair (sizes, buffers, hold delays)
     - 216
   * - Cells removed (old cones)
     - 208
   * - Existing pins reconnected
     - 245
   * - Nets routed anew, and nets deleted
     - 1,315 and 208
   * - Scan insertions, chain lengths after
     - 71; 1,167 or 1,168 on ``clk``, 47 on ``hclk``
   * - Fill and decap cells taken from new cells' sites (put back in the
       gaps by the fill step)
     - 587 by the plan, 176 by the moves

The goals of ``signoff/kokopu_pfp_eco3.toml`` carry these counts:
``cells_moved`` 0, ``cells_added`` 750 (534 planned and 216 from the
repair), ``cells_removed`` 208, ``nets_rerouted`` 1,523 (the routed and the
deleted nets). ``make check-eco-counts`` counts them again from the build and
fails if a goal differs.

Closure
-------

A new cell takes a fill or decap site near its connections only where no held
M1 lies and, for a scan flop, no held M2 runs overhead within 80 nm. Cells of
the first trials that sat under held M2 had no access point (DRT-0073) or left
end-of-line markers that the router could not clear while every other net was
held. The repair sizes and buffers the new logic alone, with every cell of
release 1.2 and every unchanged net held, and repairs hold in functional and
in shift mode, because the sign-off times the new scan links in both.

The tag counter was first one of the generic counters, with a 4-bit
increment register, and came out of synthesis as a ripple of 17 gates. It
missed setup by 35 ps after routing. As a plain saturating incrementer of
its own, with the synthesis margin, it closes. An input port that nothing
read before, ``ahb_hwdata[18]``, now has a buffer of its own, as every other
port does. New cells take their names with the brackets escaped, as the
layout's own cells have them, after a first layout whose DEF named them
unescaped and lost their pins to extraction.

Before and after
----------------

Figures of release 1.2 from ``runs/release_1_2.rst``, of release 1.3 from
``make signoff`` on the release clone of commit 7d5af5a. Its final DEF is the
same byte for byte as the one of the ``--record`` run before it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, worst mode and corner
     - +27.9 ps
     - +24.6 ps (SS)
   * - Hold slack, worst mode and corner
     - +8.0 ps
     - +6.7 ps (FF)
   * - Clock insertion and skew at SS (``make check-clock-tree``)
     - 325.9 ps, 63.9 ps
     - 326.1 ps, 62.6 ps
   * - Clock insertion and skew at FF
     - 195.9 ps, 42.0 ps
     - 196.1 ps, 41.7 ps
   * - Static drop at SS, VDD and VSS
     - 1.68%, 1.55%
     - 1.68%, 1.55%
   * - Workload power at SS
     - 183.6 mW
     - 183.7 mW
   * - Registers
     - 17,492
     - 17,563

Release run
-----------

On a fresh clone of commit 7d5af5a beside the specification's lock folder,
``make signoff`` built release 1.0's database with its unchanged scripts, ran
both grid ECOs, applied ``eco/tag_errors.patch`` to a copy under
``build/eco3/src``, synthesized it, planned the ECO and proved the plan,
applied, repaired, placed, routed and finished it, proved the final netlist,
wrote the GDS and the hand-off views with their checks, ran the whole
sign-off with ``signoff/kokopu_pfp_eco3.toml`` and then our own checks, in
25.4 minutes. The verdict is SIGNOFF PASS, and ``make checks`` passed. The
summary, as printed (the figures line cut short)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  frozen       7 of 7 items passed, 132 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  crossings    10 of 10 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  rtl          7 of 7 items passed, 428 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  drc          3 of 3 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  exceptions   3 of 3 items passed, 1044 s
   PASS  constrained  19 of 19 items passed, 1045 s
   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  sdc          21 of 21 items passed, 1046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_latency_cycles=7 bench_mixed_lin
   SIGNOFF PASS kokopu_pfp_eco3: 31 passed; not applicable: antenna, levels, faults

Our own checks on the same build: scan shift through all 16 chains (17,563
scan flops), reset X on the patched RTL, clock insertion 326.1 ps and skew
62.6 ps at SS (196.1 ps and 41.7 ps at FF), SLVT 4.16% of 58,179 cells,
starting utilization 53.19%, latency 3 and 7 cycles, the drop at the PHY's
pins 1.59% and 1.47%, the bump array and the PHY sites' keep-outs, every
signal net outside the plan and every M8, V8 and M9 shape as in release 1.2
(60,798 nets), and the plan's counts against the goals (750, 208, 0, 1,523).

Then ``signoff run signoff/kokopu_pfp_eco3.toml --release`` on the same build
gave SIGNOFF PASS, 31 passed, with nothing left out (17.1 minutes).
``make eco3-tables`` then wrote the integration notes' tables from this build.

The mutants on the patched RTL drew the same four survivors as release 1.2
(``out_present`` and a tag macro's read enable stuck at 1, ``~m3_error`` and
the counters' saturation), none in the new logic. ``+test=tag_errors`` fails
on each of 18 broken copies of the patched RTL that it was run against, among
them a count that skips W ops, a flip applied to the missed op's word as
well, a ``TAG_ERRORS`` that ``CLEAR`` leaves alone and a ``TARGET`` that
ignores bit 18. The twelve runs take 0.7 s together.

Final DEF checksum
------------------

The final DEF of the release build, ``build/kokopu_pfp_eco3/final/kokopu_pfp.def``,
has the sha256 checksum
``2cc628c4334fe13d8d770028f91dd33a810a70cb4b656915020c801343bbd535``. A
clean clone of commit ae5e200, after release 2.0's changes to the shared
flow scripts, rebuilt the same file byte for byte with ``make eco3`` (6.5
minutes). ``make signoff-1.3`` compares its final DEF with this checksum
(``make check-release-1.3``, which also holds its abstract's pins to
``views/release_1_3_pins.csv``, the table that release 2.0 is compared with).

Not run, or open
----------------

* The equivalence of the final netlist with the RTL itself, by our own
  wrapper, ended without an answer after ten minutes, because the synthesis
  hints do not describe a netlist built by an ECO. The sign-off's ``rtl``
  check compares the final netlist with the RTL and passes. Our own proofs
  compare the plan's and the final netlist with the new synthesis.
* Design review T8 (an ``hclk`` reset with a tag injection armed) is
  documented and not run. Two bad words in one set cannot be made from the
  ports, so the rule for them rests on reading the RTL.
* ``make model-1.3`` passed: the pipeline model of revision 0x02 reached
  19,944,992 states in 157 s and the message model 19,306,967 in 46 s, and
  the seven variants each found their counterexample (4.1 min in all).
