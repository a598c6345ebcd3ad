Release 1.1
===========

Release 1.1 of ``kokopu_pfp`` is commit fa6aa08. It is release 1.0's routed
layout with the metal-only grid ECO of ``grid_eco.rst``, fed from one regular
bump array of each net, and hand-off views whose timing models are nowhere
optimistic against flat timing.

Its static drop and power were judged at TT, 0.7 V, the sign-off's default
corner, where 2% is 14 mV: 1.76% on VDD and 1.74% on VSS, at 188.1 mW. The
specification states the drop at SS, 0.63 V (12.6 mV), and at SS release 1.1
misses it on VDD at the PHY's supply pins, 13.6 mV (2.15%). See "At SS" below
and ``ss_drop.rst``. Everything else below was judged as it stands.

On a fresh clone of that commit beside the specification's lock folder,
``make signoff`` built release 1.0's database with its unchanged scripts,
ran the grid ECO on it, wrote the ECO's GDS and hand-off views with their
checks, ran the whole sign-off with ``signoff/kokopu_pfp_eco.toml`` in both
modes at SS, TT and FF with parasitics extracted from the ECO's layout, and
then our own checks on the ECO's layout. It took 23.6 minutes on this
machine. Then ``signoff run signoff/kokopu_pfp_eco.toml --release`` ran on the
same build, and ``make model`` on the same clone.

make signoff
------------

The verdict is SIGNOFF PASS, and ``make checks`` passed. The summary, as
printed (the figures line cut short)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  crossings    9 of 9 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  frozen       23 of 23 items passed, 198 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  bench        15 of 15 items passed, 388 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  gatesim      22 of 22 items passed, 624 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  exceptions   3 of 3 items passed, 1199 s
   PASS  constrained  19 of 19 items passed, 1200 s
   PASS  clocks       16 of 16 items passed, 1200 s
   PASS  sdc          21 of 21 items passed, 1201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_la
   SIGNOFF PASS kokopu_pfp_eco: 31 passed; not applicable: antenna, levels, faults

Three checks read N/A with their reasons: ASAP7 has no antenna rules, the
block holds no hardened block of its own, and the configuration lists no
planted fault. The frozen check compares the layout with release 1.0's final
DEF: ports, netlist, clock tree, logic, placement, base layers, pins, pin
order, outline and the layers M1 to M7 with V1 to V7 are unchanged, and the
goals on its figures hold (no cell added, removed, moved or resized; two nets
rewritten, VDD and VSS). The record check compares the figures with those of
the configuration's recording run in ``runs/signoff.csv``.

From the sign-off's report:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (a97c484)
     - Release 1.1 (fa6aa08)
   * - Setup slack at SS, worst mode
     - +29.2 ps
     - +29.3 ps
   * - Hold slack at FF, worst mode
     - +8.2 ps
     - +8.0 ps
   * - Static drop, VDD and VSS
     - 1.39%, 1.47%
     - 1.76%, 1.74%
   * - Power at TT
     - 188.06 mW
     - 188.07 mW
   * - Signal wire
     - 565,068 um
     - 565,068 um
   * - Bump sites, closest two
     - 78, 2.5 um
     - 82 on one array of each net, 9.83 um

Our own checks, from the same run::

   scan shift: PASS, 17492 scan flops, 0 items failed
   reset X: PASS, 0 items failed
   PASS slow: insertion 325.9 ps, limit 350
   PASS slow: skew 63.9 ps, limit 80
   PASS fast: insertion 195.9 ps, limit 350
   PASS fast: skew 42.0 ps, limit 80
   PASS SLVT share 4.08% of 57637 cells (fill, decap and taps left aside)
   PASS starting utilization 53.00% (synthesized cells and macros over the final core)
   latency: PASS, 0 items failed
   PASS VDD at u_phy/VDD: 12.31 mV (1.76%)
   PASS VSS at u_phy/VSS: 10.99 mV (1.57%)
   bump array: signoff/kokopu_pfp_eco.toml matches this layout: pitch 25.090 um, VDD from (64.507, 21.000), VSS offset (-2.509, -9.500), 38 VDD and 44 VSS sites, closest two 9.83 um apart
   PASS 126691 cells, 0 changed
   PASS 61361 signal nets, 0 with changed wiring
   PASS supply nets rewritten: VDD, VSS
   checks passed

The hand-off views' checks in the same run passed: every port on its edge
and layer, M1 to M7 obstructed, the supply pins as 38 VDD and 44 VSS squares
on M9, and at SS, TT and FF 6,936 arcs no less pessimistic than flat timing,
each interface's worst arcs within 5 ps of it (the integration notes' arc
table, written from this build).

signoff --release
-----------------

``signoff run signoff/kokopu_pfp_eco.toml --release`` on the same build
gives SIGNOFF PASS with the release bars, nothing open and nothing left out
(``release: true``, ``not_run: []`` in its report), in 18.6 minutes::

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_la
   SIGNOFF PASS kokopu_pfp_eco: 31 passed; not applicable: antenna, levels, faults

Every check of the release run has the same verdict as in ``make signoff``.

make model
----------

Both Murphi models pass, and each of the five variants with a rule left out
finds its counterexample, in 166 s::

   pipeline: No error found. 13882528 states, 82992160 rules fired in 95s.
   messages: No error found. 19306967 states, 87656435 rules fired in 45s.
   PASS pipeline_bypass3 (counterexample found)
   PASS pipeline_bypass3_x (counterexample found)
   PASS messages_old_fills (counterexample found)
   PASS messages_read_path_fills (counterexample found)
   PASS messages_plain_codewords (counterexample found)

Release 1.0 on the same clone
-----------------------------

``make signoff-1.0`` on the same clone rebuilt release 1.0's views and ran
its own configuration and checks, in 22.3 minutes::

   SIGNOFF PASS kokopu_pfp: 30 passed; not applicable: frozen, antenna, levels, faults
   bump sources: signoff/kokopu_pfp.toml matches this layout (41 VDD and 37 VSS points)
   checks passed

At SS
-----

The specification's limits now judge power and static drop at SS. ``make
signoff-1.1`` on a fresh clone of commit 8eed0cb beside the lock folder
rebuilt release 1.1's layout and views with its own scripts and ran its own
configuration, unchanged, with those limits, then ``make checks-1.1``, in
21.9 minutes::

   PASS  power        4 of 4 items passed, 520 s
   FAIL  ir           1 of 2 items passed, 625 s
         fail drop/VDD: 2.1543 % (at most 2), 13.6 mV at u_phy (52.4, 22.996)
   FAIL  record       27 of 28 items passed, 0 s
         fail power_mw: 183.62, recorded as 188.07 (within 3.76)
   SIGNOFF FAIL kokopu_pfp_eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, levels, faults

   FAIL VDD at u_phy/VDD: 13.57 mV (2.15%): over 12.6 mV
   PASS VSS at u_phy/VSS: 12.11 mV (1.92%)
   checks failed: check-ir-phy

Every other check passed as before, with the same timing (+29.3 ps of setup,
+8.0 ps of hold). The VSS rail meets 2% at SS by 0.03 mV (12.6 mV, 1.99%, at
``g_way[0].u_tag``). The record check compares the run with the figures of
release 1.1's recording run, which was at TT: the workload draws 183.6 mW at
SS against 188.1 mW at TT, 2.4% less, beyond the check's 2%. The recorded
figures are left as release 1.1's, so this miss stays. Release 1.1 is not
signed off at SS, and release 1.2 takes its place.

What stays open
---------------

* The static drop was signed off at TT, and at SS release 1.1 misses 2% on
  VDD at the PHY's pins (above). It was signed off at the workload's cell
  power: at the 70 mW of cells that the grid was first designed for, a
  re-solve at TT reads 2.96% (design review P4 and P5). The kit gives no
  current density limits, and none is judged (P9).
* The PHY's own bump sites are not known, and must keep 9 um from ours,
  which stand as close as 2.0 um to its east edge (P2). Our M9 straps cross
  its footprint.
* The mutant survivors and known weaknesses of release 1.0 stand as
  ``release.rst`` lists them, apart from the two that release 1.1 closes: the
  model's optimistic clock to output and the fine bump pitch over the SRAM
  rows.
* The sign-off's deck ran on 59 of the die's 294 windows, as it does by
  default.
