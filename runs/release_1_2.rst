Release 1.2
===========

Release 1.2 of ``kokopu_pfp`` is commit e64b280. It is release 1.1's routed
layout with the second metal-only grid ECO of ``ss_drop.rst``: M9 bridges
through every bump site and keep-outs at the PHY's own supply sites, fed from
release 1.1's bump array. Its static drop and power are judged at SS, 0.63 V,
as the specification's limits now ask, where 2% is 12.6 mV.

On a fresh clone of that commit beside the specification's lock folder,
``make signoff`` built release 1.0's database with its unchanged scripts, ran
release 1.1's grid ECO on it and the second ECO on that, wrote the second
ECO's GDS and hand-off views with their checks, ran the whole sign-off with
``signoff/kokopu_pfp_eco2.toml`` in both modes at SS, TT and FF with
parasitics extracted from its layout, and then our own checks on its layout.
It took 26.3 minutes on this machine. Then ``signoff run
signoff/kokopu_pfp_eco2.toml --release`` ran on the same build.

make signoff
------------

The verdict is SIGNOFF PASS, and ``make checks`` passed. The summary, as
printed (the figures line cut short)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  frozen       23 of 23 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  corners      11 of 11 items passed, 244 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  crossings    9 of 9 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  macros       11 of 11 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  bench        15 of 15 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 696 s
   PASS  routing      6 of 6 items passed, 704 s
   PASS  gatesim      22 of 22 items passed, 826 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  exceptions   3 of 3 items passed, 1281 s
   PASS  clocks       16 of 16 items passed, 1285 s
   PASS  constrained  19 of 19 items passed, 1285 s
   PASS  sdc          21 of 21 items passed, 1286 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=72.01 bench_read_gbps=72.01 bench_write_latency_cycles=3 bench_read_latency_cycles=7 bench
   SIGNOFF PASS kokopu_pfp_eco2: 31 passed; not applicable: antenna, levels, faults

Three checks read N/A with their reasons: ASAP7 has no antenna rules, the
block holds no hardened block of its own, and the configuration lists no
planted fault. The frozen check compares the layout with release 1.1's final
DEF: ports, netlist, clock tree, logic, placement, base layers, pins, pin
order, outline and the layers M1 to M7 with V1 to V7 are unchanged, and the
goals on its figures hold (no cell added, removed, moved or resized; two nets
rewritten, VDD and VSS). The record check compares the figures with those of
the configuration's recording run in ``runs/signoff.csv`` (commit e64b280,
the same layout), whose power was at SS.

From the sign-off's reports:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (fa6aa08), as signed off
     - Release 1.1 at SS (8eed0cb)
     - Release 1.2 (e64b280)
   * - Setup slack at SS, worst mode
     - +29.3 ps
     - +29.3 ps
     - +27.9 ps
   * - Hold slack, worst mode
     - +8.0 ps
     - +8.0 ps
     - +8.0 ps
   * - Static drop, VDD and VSS
     - 1.76%, 1.74% (TT)
     - 2.15%, 1.99% (SS)
     - 1.68%, 1.55% (SS)
   * - The PHY's pins, VDD and VSS
     - 1.76%, 1.57% (TT)
     - 2.15%, 1.92% (SS)
     - 1.59%, 1.47% (SS)
   * - Power of the workload
     - 188.07 mW (TT)
     - 183.62 mW (SS)
     - 183.62 mW (SS)
   * - Signal wire
     - 565,068 um
     - 565,068 um
     - 565,068 um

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
   PASS the analysis ran at SS, the corner of the limits
   PASS VDD at u_phy/VDD: 10.04 mV (1.59%)
   PASS VSS at u_phy/VSS: 9.27 mV (1.47%)
   bump array: signoff/kokopu_pfp_eco2.toml matches this layout: pitch 25.090 um, VDD from (64.507, 21.000), VSS offset (-2.509, -9.500), 38 VDD and 44 VSS sites, closest two 9.83 um apart; the PHY's own sites: VDD (14.327, 21.000), VDD (39.417, 21.000), VSS (11.818, 11.500), VSS (11.818, 36.590), VSS (36.908, 11.500), VSS (36.908, 36.590), each clear of our M8 and M9 by 1.00 um around a 1.50 um pad
   PASS 126691 cells, 0 changed
   PASS 61361 signal nets, 0 with changed wiring
   PASS supply nets rewritten: VDD, VSS
   checks passed

The hand-off views' checks in the same run passed: every port on its edge
and layer, M1 to M7 obstructed, the supply pins as 38 VDD and 44 VSS squares
on M9, and every arc at SS, TT and FF no less pessimistic than flat timing
(the integration notes' tables, written from this layout).

signoff --release
-----------------

``signoff run signoff/kokopu_pfp_eco2.toml --release`` on the same build
gives SIGNOFF PASS with the release bars, nothing open and nothing left out
(``release: true``, ``not_run: []`` in its report), in 17.4 minutes::

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kokopu_pfp_eco2: 31 passed; not applicable: antenna, levels, faults

Every check of the release run has the same verdict as in ``make signoff``,
and the same figures: setup +27.9 ps at SS (``host_rd_ready`` into the return
buffer), hold +8.0 ps at FF, 10.6 mV (1.68%) on VDD at ``g_data[4]`` and 9.7
mV (1.55%) on VSS at ``g_way[0].u_tag``, 183.62 mW at SS.

Releases 1.0 and 1.1 at SS
--------------------------

Each was run again at SS with its own make target, configuration and
checks, on fresh clones: release 1.1 (``make signoff-1.1``) gives SIGNOFF FAIL
on ``ir`` (13.6 mV, 2.15%, on VDD at the PHY's pins) and ``record`` (its power
recorded at TT), and ``check-ir-phy`` fails; release 1.0 (``make
signoff-1.0``) gives SIGNOFF FAIL on ``record`` alone, its drop (1.70%,
1.81%) and its checks passing. Both are in their records, ``release_1_1.rst``
and ``release.rst``.

Not run
-------

``make model`` was not run for this release: the RTL has not changed since
release 1.1, where both models passed. The sign-off's deck ran on 59 of the
die's 294 windows, as it does by default.

What stays open
---------------

* The grid is signed off at the workload's cell power, 22.3 mW at SS. At the
  70 mW of cells of the power estimate a re-solve reads 2.91% on VDD and
  2.64% on VSS (design review S7). The kit gives no current density limits,
  and none is judged.
* How the PHY's current divides between its pins is not known, and the
  sign-off places it on each of its pins (S2). Two of the PHY's own sites
  stand 44 nm from its own VSS bar on M8 (S3), and the landing of its pads
  below the keep-outs is the PHY's (S4). The integration notes ask the PHY
  team for all three.
* ``nets_rerouted`` counts VDD and VSS, so that goal allows 2, and ``make
  check-eco-nets`` stands in for "no signal net rerouted".
* The mutant survivors and known weaknesses of release 1.0 stand as
  ``release.rst`` lists them.
