Static drop at SS and the grid ECO of release 1.2
=================================================

The specification states its targets at SS, 0.63 V and 100 C, and the static
drop of 2% per rail is one of them: 12.6 mV at SS, where releases 1.0 and 1.1
were judged at the sign-off's default corner, TT at 0.7 V (14 mV). The
specification's limits now name the corner (``corner = "SS"`` in their
``[power]`` table), and ``make check-ir-phy`` reads it from there and fails on
an analysis that ran at another corner.

Measured at SS
--------------

Both configurations as committed, with the new limits, on the layouts that
make builds from commit d9880b7 (release 1.0's scripts, and release 1.1's
grid ECO on them), each run in a folder of its own::

   signoff run signoff/kokopu_pfp.toml --only power,ir --out build/signoff/ss_r10
   signoff run signoff/kokopu_pfp_eco.toml --only power,ir --out build/signoff/ss_r11

Release 1.0::

   PASS  power        4 of 4 items passed, 263 s
   PASS  ir           2 of 2 items passed, 381 s
   figures: power_mw=183.61

   drop/VDD: 1.6997 % (at most 2), 10.7 mV at u_phy (52.4, 22.996)
   drop/VSS: 1.8056 % (at most 2), 11.4 mV at u_write_queue.g_data[7].u_data.u_macro (189.54, 18.72)

Release 1.1::

   PASS  power        4 of 4 items passed, 264 s
   FAIL  ir           1 of 2 items passed, 379 s
         fail drop/VDD: 2.1543 % (at most 2), 13.6 mV at u_phy (52.4, 22.996)
   figures: power_mw=183.62

   drop/VSS: 1.9946 % (at most 2), 12.6 mV at u_metadata_cache.g_way[0].u_tag.u_macro (97.54, 119.04)

.. list-table:: Static drop at SS, 0.63 V (limit 12.6 mV), sign-off ``power`` and ``ir``
   :header-rows: 1
   :widths: 32 34 34

   * - Figure
     - Release 1.0 (78 irregular sites)
     - Release 1.1 (25.090 um array)
   * - Power at SS (workload)
     - 183.6 mW
     - 183.6 mW
   * - VDD, worst point
     - 10.7 mV (1.70%), the PHY's pins
     - 13.6 mV (2.15%), the PHY's pins: **fails**
   * - VSS, worst point
     - 11.4 mV (1.81%), ``g_data[7]``
     - 12.6 mV (1.99%), ``g_way[0].u_tag``
   * - Worst SRAM, VDD / VSS
     - ``g_way[0].u_tag`` 10.3 mV / ``g_data[7]`` 11.4 mV
     - ``g_way[0].u_tag`` 13.2 mV / 12.6 mV
   * - The PHY's pins (``make check-ir-phy``), VDD / VSS
     - 10.71 mV (1.70%) / 10.58 mV (1.68%)
     - 13.57 mV (2.15%) / 12.11 mV (1.92%)
   * - At TT, as signed off (14 mV limit)
     - 1.39% / 1.47%
     - 1.76% / 1.74%

Of the 183.6 mW at SS the macros take 161.3 mW (17 SRAMs at their view's
power plus 1.8 mW each, and the PHY's 25 mW), and the cells 22.3 mW, of
which 2.9 mW is leakage. At TT the workload drew 188.1 mW, with 26.8 mW in
the cells. The cells' switching falls with the square of the supply, more than
their leakage rises, but a fixed power at 0.63 V draws 11% more current than
at 0.7 V, and the limit is 10% lower. So release 1.1, which had 1.7 mV in
hand at TT, misses by 1.0 mV at the PHY's pins at SS, and its VSS rail meets
the limit by 0.03 mV at ``g_way[0].u_tag``. Release 1.0 meets 2% at SS with
its irregular sites.

Worst 20 x 14 um bins of release 1.1 at SS (``scripts/ir_map.py``), VDD then
VSS::

       x (um)        y (um)     mV  worst instance
    40-60         14-28      13.57  u_phy
    80-100       112-126     13.22  u_metadata_cache.g_way[0].u_tag.u_macro
    80-100        14-28      12.30  u_write_queue.g_data[0].u_data.u_macro

    80-100       112-126     12.57  u_metadata_cache.g_way[0].u_tag.u_macro
   100-120       126-140     12.52  clk_sram_0
    40-60         14-28      12.11  u_phy

Cause
-----

The analysis feeds the PHY's 40 mA at the centre of each of its M8 supply
pins. The east pins stand at x = 56 to 60 um, and the nearest VDD site is
at (64.507, 21.0) um, since the array has no site over the PHY's footprint.
The current files of the run show where it flows: along the 1.6 um M8 bar
that our grid lays on the pin and carries across the halo, about 6.5 um from
the M9 strap under the site to the pin's centre, some 1.6 ohm at 0.401 ohm a
square. The M9 strap at 59.489 um, which crosses the pin itself, has no site
of its own and is fed through the same thin M8.

The same holds wherever a load is not under a site: every M9 strap of a net
but the one under a site is fed through M8, whose lines are 0.18 um tall.
``g_way[0].u_tag`` stands alone at the west end of the north row, between
the VDD columns at 89.597 and 114.687 um, so its straps at 94.615 and 99.633
um draw their current 5 to 10 um across M8.

M9 cannot be widened where it is: the straps are 1.5 um wide with 1.009 um
between them, and the deck asks 1 um of spacing beside edges of 1 um or more
(M9.S.8) and allows no M9 wider than 2 um (M9.W.5).

Candidates, re-solved outside the project
-----------------------------------------

Before an attempt, we re-solved the sign-off's own static analysis of both
nets (its script, sheet resistances, loads at SS and supply of 0.63 V) on the
layouts that the candidates give, about seven minutes a trial. These figures
are not sign-off figures, and nothing of them is committed.

.. list-table:: Re-solves at SS on release 1.1's layout (mV, worse point)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Candidate
     - VDD
     - VSS
     - The PHY's pins, VDD
   * - release 1.1 as it is (the sign-off's run, reproduced)
     - 13.57
     - 12.57
     - 13.57
   * - keep-outs at the PHY's own sites alone
     - 13.57
     - 12.57
     - 13.57
   * - two rows of V8 cuts (26 a join) at every line join
     - 13.28
     - 13.53
     - 13.28
   * - a 20.072 um array on release 1.1's grid
     - 12.02
     - 13.84
     - 10.34
   * - M9 bridges through each site, one strap each side, with the keep-outs
     - 10.26
     - 9.78
     - 9.52
   * - the same with two straps each side
     - 10.43
     - 13.03
     - 9.61
   * - bridges of one strap, 30.108 um array
     - 22.5
     - (no solution: a floating sliver)
     - n/a
   * - bridges of one strap, 35.126 um array
     - 21.76
     - 21.91
     - 11.09
   * - bridges of two straps, 40.144 um array
     - 25.23
     - 21.82
     - 12.92

Doubling the V8 cuts moved VDD by 0.3 mV, and VSS rose to 13.5 mV at
``clk_sram_0``, at the die's top edge, which we did not trace further. A finer array would help the PHY but leaves
the SRAM pairs unevenly served, and the 20.072 um array missed on VSS at
``g_data[7]``. The keep-outs cost almost nothing. The M9 bridges are the fix
that the map asks for: a 2 um M9 bar through each site joins the M9 straps of
its net on either side, so that the site feeds three straps on M9 and not one.
Two straps each side cut more of the other net's straps, and the connectivity
pass then drops bridges near the channels. With bridges, the arrays of
30.108 um and coarser miss by far, at the SRAMs that no column crosses, so
25.090 um stays the coarsest pitch that meets 2% at SS.

Attempt 1: bridges and keep-outs, 25.090 um
-------------------------------------------

The plan of ``scripts/grid_eco2.py`` with one strap each side
(``ECO2_SPAN`` in ``flow/flow.mk``), applied by ``make eco2`` to release
1.1's routed database, and signed off with ``signoff/kokopu_pfp_eco2.toml``,
whose sources are release 1.1's array. The plan keeps clear six PHY sites and
draws all 82 bridges. It removes 58 wires (the cut straps, bars and lines,
whose pieces it draws again) and 1,397 V8 arrays, and takes out nothing else:
no piece is left floating, and the stacks under the gaps stay on their rails
and SRAM pins. The router's check on the ECO has no marker, and the flow's
slack is unchanged at +23.9 ps of setup at SS and +8.6 ps of hold at FF.

A first layout of this attempt also took out the stacks below a cut strap,
which the connectivity pass found hanging on SRAM pins only. The frozen check
failed on them (V4 to V7 and M4 to M7 changed), and the plan now takes out
M8, V8 and M9 alone. Its drop was not judged.

``signoff run signoff/kokopu_pfp_eco2.toml --only power,ir --out
build/signoff/eco2_attempt1``::

   PASS  power        4 of 4 items passed, 255 s
   PASS  ir           2 of 2 items passed, 378 s
         note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 44 points of power.sources
   figures: power_mw=183.62

   drop/VDD: 1.6794 % (at most 2), 10.6 mV at u_write_queue.g_data[4].u_data.u_macro (147.72, 19.104)
   drop/VSS: 1.546 % (at most 2), 9.74 mV at u_metadata_cache.g_way[0].u_tag.u_macro (97.54, 119.04)

``make check-ir-phy`` on the same run gives 10.04 mV (1.59%) on VDD and 9.27
mV (1.47%) on VSS at the PHY's pins. Worst bins, VDD then VSS::

       x (um)        y (um)     mV  worst instance
   140-160        14-28      10.58  u_write_queue.g_data[4].u_data.u_macro
   120-140        14-28      10.57  u_write_queue.g_data[2].u_data.u_macro
   160-180        14-28      10.39  u_write_queue.g_data[6].u_data.u_macro

    80-100       112-126      9.74  u_metadata_cache.g_way[0].u_tag.u_macro
    40-60         14-28       9.27  u_phy
    80-100        14-28       9.11  u_write_queue.g_data[0].u_data.u_macro

The PHY's pins gained 3.5 mV on VDD and ``g_way[0].u_tag`` 2.8 mV on VSS.
The worst point on VDD is now the south row's SRAMs, 2.0 mV under the limit.

``signoff run signoff/kokopu_pfp_eco2.toml --only
frozen,grid,routing,drc,lvs,placement,macros,goals --out
build/signoff/eco2_layout2`` on the same layout::

   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  macros       11 of 11 items passed, 75 s
   PASS  frozen       23 of 23 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  drc          3 of 3 items passed, 510 s
         note: 47797 markers lie in 19 rules that stock blocks break too, and are not judged
   ERROR goals        7 of 10 items passed, 0 s

The three goals in error are the workload's figures, which a run without the
bench does not measure. ``make check-bumps`` passes with the keep-outs, and
``make check-eco-nets`` shows every cell and all 61,361 signal nets as in
release 1.1, with only VDD and VSS rewritten.

.. list-table:: Static drop at SS, sign-off ``ir`` (limit 12.6 mV)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2, attempt 1
   * - VDD
     - 10.7 mV (1.70%)
     - 13.6 mV (2.15%)
     - 10.6 mV (1.68%)
   * - VSS
     - 11.4 mV (1.81%)
     - 12.6 mV (1.99%)
     - 9.7 mV (1.55%)
   * - The PHY's pins, VDD / VSS
     - 10.71 / 10.58 mV
     - 13.57 / 12.11 mV
     - 10.04 / 9.27 mV
   * - Closest two sites
     - 2.5 um
     - 9.83 um
     - 9.83 um

A re-solve of this layout at SS with every cell's power scaled by 70 / 22.35,
to the 70 mW of cells that the grid was first designed for, reads 18.3 mV
(2.91%) on VDD at the logic on the east edge and 16.7 mV (2.64%) on VSS (not
a sign-off figure). The grid holds 2% at the workload's load, not at that
one.

With every SRAM at 10 mW in place of 8.0 mW, a re-solve of this layout at SS
reads 13.1 mV (2.08%) on VDD at ``g_data[4]`` in the south row and 12.1 mV
(1.92%) on VSS at ``g_way[0].u_tag`` (not a sign-off figure), so the SRAMs'
margin ends just under 10 mW each.

The whole sign-off of release 1.2 on this layout is in ``release_1_2.rst``.
