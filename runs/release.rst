Release 1.0
===========

Release 1.0 of ``kokopu_pfp`` is commit a97c484. Its static drop and power
were judged at TT, 0.7 V, the sign-off's default corner, where 2% is 14 mV:
1.39% on VDD and 1.47% on VSS, at 188.1 mW. The specification states the drop
at SS, 0.63 V (12.6 mV). At SS release 1.0 reads 1.70% and 1.81% and meets
it; see "At SS" below. On a fresh clone of that
commit beside the specification's lock folder, ``make signoff`` ran
synthesis, every layout stage to the GDS, the hand-off views with their
checks, the whole sign-off run in both modes at SS, TT and FF with extracted
parasitics, and our own checks. It took 31 minutes on this machine. Then
``signoff run signoff/kokopu_pfp.toml --release`` ran on the same build.

The final DEF is the layout of ``ir_closure.rst``: the signal wiring, timing
and power are those of the mesh run (``mesh_release.rst``), and only the
joins between back-to-back SRAMs and the bump points are new.

make signoff
------------

The verdict is SIGNOFF PASS, and ``make checks`` passed. The summary, as
printed (the figures line cut short)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    9 of 9 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  electrical   13 of 13 items passed, 311 s
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  macros       11 of 11 items passed, 472 s
   PASS  power        4 of 4 items passed, 803 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  routing      6 of 6 items passed, 948 s
   PASS  bench        15 of 15 items passed, 948 s
   PASS  gatesim      22 of 22 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1117 s
   PASS  exceptions   3 of 3 items passed, 1670 s
   PASS  constrained  19 of 19 items passed, 1670 s
   PASS  clocks       16 of 16 items passed, 1671 s
   PASS  sdc          21 of 21 items passed, 1672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_latency_cycles=7 bench_mixed_lines_per_cyc
   SIGNOFF PASS kokopu_pfp: 30 passed; not applicable: frozen, antenna, levels, faults

Our own checks, from the same run::

   scan shift: PASS, 17492 scan flops, 0 items failed
   reset X: PASS, 0 items failed
   PASS slow: insertion 324.5 ps, limit 350
   PASS slow: skew 63.2 ps, limit 80
   PASS fast: insertion 195.2 ps, limit 350
   PASS fast: skew 41.7 ps, limit 80
   PASS SLVT share 4.08% of 57637 cells (fill, decap and taps left aside)
   PASS starting utilization 53.00% (synthesized cells and macros over the final core)
   latency: PASS, 0 items failed
   PASS VDD at u_phy/VDD: 9.70 mV (1.39%)
   PASS VSS at u_phy/VSS: 9.57 mV (1.37%)
   bump sources: signoff/kokopu_pfp.toml matches this layout (41 VDD and 37 VSS points)
   checks passed

Four checks read N/A, each with its reason: nothing is frozen (no ECO has
been made), ASAP7 has no antenna rules, the block holds no hardened block of
its own, and the configuration lists no planted fault.

signoff --release
-----------------

``signoff run signoff/kokopu_pfp.toml --release`` on the same build took 27
minutes. Its report marks the run as a release run with no check left out,
and the verdict is SIGNOFF PASS: the same 30 checks pass and the same four
read N/A. No check failed and nothing is open. Each check passed the same number of
items as in ``make signoff`` above. Its last lines, as printed::

   PASS  exceptions   3 of 3 items passed, 1627 s
   PASS  clocks       16 of 16 items passed, 1628 s
   PASS  constrained  19 of 19 items passed, 1628 s
   PASS  sdc          21 of 21 items passed, 1630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kokopu_pfp: 30 passed; not applicable: frozen, antenna, levels, faults

At SS
-----

The specification's limits now judge power and static drop at SS. ``make
signoff-1.0`` on a fresh clone of commit cdc85c7 beside the lock folder
rebuilt release 1.0's layout and views with its own scripts and ran its own
configuration, unchanged, with those limits::

   PASS  power        4 of 4 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1013 s
         drop/VDD: 1.6997 % (at most 2), 10.7 mV at u_phy (52.4, 22.996)
         drop/VSS: 1.8056 % (at most 2), 11.4 mV at u_write_queue.g_data[7].u_data.u_macro (189.54, 18.72)
   FAIL  record       27 of 28 items passed, 0 s
         fail power_mw: 183.61, recorded as 188.06 (within 3.76)
   SIGNOFF FAIL kokopu_pfp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every other check passed, with the same timing (+29.2 ps of setup, +8.2 ps of
hold). The record check compares the run with release 1.0's recording run,
which was at TT: the workload draws 183.6 mW at SS, 2.4% under the 188.1 mW
recorded, beyond the check's 2%. The recorded figures are left as release
1.0's, so this miss stays, and release 1.0 is not signed off at SS as it
stands, though its drop meets 2% there.

The make of that run was stopped before it reached its checks (the sign-off
run went on to its end), so ``make checks-1.0`` then ran on the same clone and
build. It passed, with 10.71 mV (1.70%) on VDD and 10.58 mV
(1.68%) on VSS at the PHY's pins, judged at SS.

Not run
-------

The Murphi models (``make model``) run outside CI and sign-off, and were not
run for this release. The two testbench runs that reach inside the block
(``counter_saturation`` and ``east_word``) are not part of the sign-off,
which takes port-level benches only. They ran in ``make test-python``
(``tests/test_bench_inside.py``) on the same clone, where all 120 tests
passed.

Mutant survivors
----------------

Four of the fifty mutants drawn by the sign-off survive its benches:

* ``metadata_port.sv``, ``out_present`` stuck at 1. Whenever it would be 0,
  ``out_send`` and ``out_w_op`` are 0 too, so no output changes. We take it
  to be equivalent.
* A metadata tag macro's read enable stuck at 1. Any extra read comes after
  the pipeline has taken the data it needs, so it only costs power. We take
  it to be equivalent.
* ``metadata_cache.sv``, ``~m3_error`` stuck at 1, which follows an
  uncorrectable second eastbound control word. ``INJECT`` reaches only the
  first word, so no port-level test reaches it. The run ``east_word`` flips
  that word inside the block and fails on this mutant.
* ``error_log.sv``, counter saturation at 0xFFFF_FFFF, which shows only after
  2^32 events from the ports. The run ``counter_saturation`` loads the
  counters just below the top and fails on this mutant.

The last two are caught by our own runs but stay survivors in the sign-off's
figures (93.3% over all modules and 90.0% in control logic), because its
mutant check builds only the port-level benches.

Known weaknesses
----------------

These were found by the bench, the models or by reading the RTL and the
routed design, and are left as they are. The tag word's check result of the
metadata cache (``tag_error``) is left unconnected, so tag-word check errors
are repaired by a refill but counted nowhere. A reset of the ``clk`` domain
while a command's acknowledge is on its way to ``hclk`` runs the command
twice (the interface document says so). A host-poisoned codeword with one
more bit error is miscorrected in 16 of its 72 positions, although the line
stays poisoned through its other lanes. The read latency is 7 cycles, at the
limit with no spare stage. The timing model's clock to output is about 30 ps
optimistic at SS, because it lumps the wire behind each output pin as load
(integration notes, section "Timing model"). The bump sites over the SRAM
rows stand as close as 7.5 um, which the chip's bump array must provide.
