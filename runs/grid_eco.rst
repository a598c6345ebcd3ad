Regular bump array: the grid ECO of release 1.1
===============================================

.. note::

   Every static drop in this record was judged at TT, 0.7 V, the sign-off's
   default corner then, where 2% is 14 mV. The specification judges it at
   SS, 0.63 V (12.6 mV), and ``ss_drop.rst`` gives the figures there.

Release 1.0 (commit a97c484) met the 2% static drop only with 78 bump sites
on no single array: two on every SRAM, 7.5 um apart at the closest, and seven
VDD and VSS pairs 2.5 um apart in the PHY's halo. Release 1.1 feeds the grid
from one regular array of each net, with no two sites closer than 9 um, and
gets there by a metal-only ECO of release 1.0's routed layout. The sign-off
load is unchanged: 8.0 mW for each SRAM and the PHY's 25 mW at its pins,
188.1 mW in all at TT.

Cause
-----

Before any attempt we re-solved the sign-off's own static analysis (its
script, sheet resistances and loads) on other layouts and source points,
about a minute a trial. These figures are not sign-off figures, and nothing
of them is committed. On release 1.0's grid every regular array missed:

.. list-table:: Re-solves on release 1.0's grid (mV, worse of the two rails)
   :header-rows: 1
   :widths: 40 20 40

   * - Array (strap-aligned pitch)
     - Drop
     - Worst point
   * - 15.054 um, VSS offset by half a pitch
     - 22.6
     - the PHY's pins, VSS
   * - 20.072 um, VSS offset (-2.509, -10)
     - 22.9
     - ``g_data[7]``, ``g_way[0].u_tag``
   * - 25.090 um
     - 25.6
     - the PHY's pins, ``g_way[0].u_tag``
   * - 35.126 um
     - 30.8
     - the south row's SRAMs

Two causes show in the maps. First, an SRAM with no site of a net over its
own straps draws its 11.4 mA along the M9 straps from the logic band, 17 to
34 um away, because release 1.0's M8 never crosses from a channel into an
SRAM: the core's gap straps stop at the macro, and the SRAMs' own M8 lies on
another pitch. The SRAMs that stand alone (``g_data[7]``,
``g_way[0].u_tag``, ``g_way[3].u_data``) are worst, since no back-to-back
join helps them. Second, the PHY draws its 36 mA at M8 bars on its east
edge, and a net whose nearest column of sites lies 7 um or more east of the
halo reaches them through the core's thin M8 (1.67 ohm per square).

Fix
---

The grid ECO (``flow/grid_eco.tcl``, planned by ``scripts/grid_eco.py``)
takes the M8 gap straps out and draws an M8 line on every rail instead,
each joined to the M9 straps of its net by 13-cut V8 arrays. A line runs the
die's width and stops only where it must keep clear of a shape, so the lines
cross the channels and take in the SRAMs' own M8 where the bars allow (see
the specification, section "Power grid").

Two early plans were wrong in ways that the re-solves cannot show, because
that analysis takes each net alone and sees no short. The first let the
lines run through the SRAMs' M8 of the other net, and read 1.7% at
35.126 um. The second did not read the supply pins on M8 and the PHY's own
M8 pins, and the router's check found 899 shorts, 833 pins with no metal
under them and 730 minimum-step markers, where lines met shapes of their own
net with steps of a few nanometres. Every plan since is judged by the
router's check before its drop counts.

The array's pitch must be a whole number of the straps' 5.018 um, and the
VSS array's offset an odd number of 2.509 um in x. On the ECO's first layout
(lines 0.2 um tall, 0.07 um apart) the re-solves put the worse rail at 2.5% to 2.6% for 30.108 um (three phases),
2.9% for 40.144 um (two phases), and 2.1% at the PHY's VSS pins for
15.054 um, where the 9 um spacing forces half a pitch of VSS offset and one
net loses its column in the PHY's halo. So the attempts start from the
planned 36 um array's neighbour, 35.126 um, and go finer to 25.090 um.

Attempt 1: 35.126 um
--------------------

The configuration of release 1.1 with the sources of ``make bump-array
BUMP_PITCH=35.126 BUMP_ORIGIN="64.507 16.5" BUMP_OFFSET="-2.509 -9.0"``
(23 VDD and 23 VSS sites, closest two 9.34 um apart), run as ``signoff run
... --only power,ir --out build/signoff/grid_attempt1`` on the ECO layout
that commit 61d11f5 builds, with lines 0.2 um tall and 0.07 um apart::

   PASS  power        4 of 4 items passed, 406 s
   FAIL  ir           0 of 2 items passed, 582 s
         fail drop/VDD: 2.8264 % (at most 2), 19.8 mV at hold17526 (205.281, 17.55)
         fail drop/VSS: 2.3476 % (at most 2), 16.4 mV at u_metadata_cache.g_way[2].u_tag.u_macro (147.72, 119.04)
   figures: power_mw=188.08

Worst 20 x 14 um bins (``scripts/ir_map.py``), VDD then VSS::

       x (um)        y (um)     mV  worst instance
   200-220        14-28      19.78  FILLER_56_3804
   180-200        14-28      19.18  u_write_queue.g_data[7].u_data.u_macro
   180-200       112-126     18.22  u_metadata_cache.g_way[3].u_data.u_macro

   140-160       112-126     16.43  u_metadata_cache.g_way[2].u_tag.u_macro
   140-160       126-140     16.39  clk_sram_4
   140-160        14-28      16.33  u_write_queue.g_data[4].u_data.u_macro

With sites every 35.126 um, the two lone SRAMs on the east end and the logic
east of them sit 11 to 16 um from the nearest VDD column, and a pitch that is not
the SRAM pair's 25.09 um leaves some pairs with no column of a net over them.
``make check-ir-phy`` on this run gives 11.66 mV (1.67%) on VDD and 14.72 mV
(2.10%) on VSS at the PHY's pins.

Attempt 2: 25.090 um
--------------------

The configuration that release 1.1 commits, ``signoff/kokopu_pfp_eco.toml``:
38 VDD and 44 VSS sites, VDD from (64.507, 21.0) um, VSS offset by (-2.509,
-9.5) um, closest two 9.83 um apart. ``signoff run
signoff/kokopu_pfp_eco.toml --only power,ir --out build/signoff/grid_attempt2``
on the same layout::

   PASS  power        4 of 4 items passed, 406 s
   PASS  ir           2 of 2 items passed, 580 s
         note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 44 points of power.sources
   figures: power_mw=188.08

   drop/VDD: 1.66 % (at most 2), 11.6 mV at u_phy (52.4, 22.996)
   drop/VSS: 1.5579 % (at most 2), 10.9 mV at u_phy (52.4, 18.996)

Worst bins, VDD then VSS::

       x (um)        y (um)     mV  worst instance
    40-60         14-28      11.62  u_phy
   120-140        14-28      10.93  u_write_queue.g_data[2].u_data.u_macro
   140-160        14-28      10.91  u_write_queue.g_data[4].u_data.u_macro

    40-60         14-28      10.90  u_phy
   120-140        14-28      10.16  u_write_queue.g_data[2].u_data.u_macro
   180-200       126-140     10.14  clk_sram_6

``make check-ir-phy`` gives 11.62 mV (1.66%) on VDD and 10.90 mV (1.56%) on
VSS at the PHY's pins. The pitch equals the SRAM pair's period and the two
rows' centres stand four pitches apart, so every pair sees the same sites,
and both the VDD column at 64.507 um and the VSS column at 61.998 um lie in
the PHY's east halo.

That left 2.4 mV on VDD and 3.1 mV on VSS, but the layout failed DRC
(below).

The layout of attempts 1 and 2 fails DRC
----------------------------------------

``signoff run signoff/kokopu_pfp_eco.toml --only
frozen,routing,grid,placement,parasitics,slack,electrical,corners,lvs,drc``
on that layout passed placement, routing, grid, LVS, parasitics, slack,
electrical and corners, but not DRC::

   FAIL  drc
         fail rule/M8.S.5: 201 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (104.68, 60.33) in kokopu_pfp, ... stock blocks have none

The rule is judged on whole shapes. Where a line takes in a shape of its own
net with a step of 80 to 120 nm, the merged shape has a short edge, and the
whole line then needs 80 nm to its neighbours, which stood 70 nm away. The
router's check reads the technology LEF, which has no such rule, and passed.
Frozen failed one item too: it counts a V8 array on both of its metals, so
M9, whose straps are unchanged, read as changed. The configuration now leaves
M9 out of the frozen layers with V8, and says why.

The plan now draws the lines 0.18 um tall, 0.09 um apart, keeps 0.1 um from
every narrow shape, and keeps its spacing from a shape of its own net that a
line ends short of (the router found 119 such ends at the SRAMs' edges in a
first try). On that layout the router's check has no marker, and ``signoff
run signoff/kokopu_pfp_eco.toml --only drc,frozen,routing --out
build/signoff/eco_layout2`` gives::

   PASS  frozen       23 of 23 items passed, 245 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  drc          3 of 3 items passed, 1029 s
         note: 47804 markers lie in 19 rules that stock blocks break too, and are not judged

The flow's own reports after the ECO read +23.8 ps of setup slack at SS and
+8.6 ps of hold at FF, against +23.8 ps and +8.6 ps before it.

Attempt 3: 25.090 um on the final layout
----------------------------------------

The same configuration as attempt 2, on the layout of the commit that adds
this record. ``signoff run signoff/kokopu_pfp_eco.toml --only power,ir --out
build/signoff/grid_attempt3``::

   PASS  power        4 of 4 items passed, 394 s
   PASS  ir           2 of 2 items passed, 584 s
   figures: power_mw=188.07

   drop/VDD: 1.7583 % (at most 2), 12.3 mV at u_phy (52.4, 22.996)
   drop/VSS: 1.7357 % (at most 2), 12.1 mV at clk_sram_0 (108.702, 134.46)

Worst bins, VDD then VSS::

       x (um)        y (um)     mV  worst instance
    40-60         14-28      12.31  u_phy
    80-100       112-126     11.96  u_metadata_cache.g_way[0].u_tag.u_macro
    80-100        14-28      11.17  u_write_queue.g_data[0].u_data.u_macro

   100-120       126-140     12.15  clk_sram_0
    80-100       112-126     11.44  u_metadata_cache.g_way[0].u_tag.u_macro
   180-200       126-140     11.10  clk_sram_6

``make check-ir-phy`` gives 12.31 mV (1.76%) on VDD and 10.99 mV (1.57%) on
VSS at the PHY's pins. The thinner lines cost about 0.7 mV against attempt 2,
and 1.7 mV is left on each rail. The whole sign-off of release 1.1 on this
layout is in ``release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Static drop (sign-off ``ir``)
     - Release 1.0, 78 irregular sites
     - Attempt 1, 35.126 um
     - Attempt 2, 25.090 um
     - Attempt 3, 25.090 um, final layout
   * - VDD
     - 1.39% (9.7 mV)
     - 2.83% (19.8 mV)
     - 1.66% (11.6 mV)
     - 1.76% (12.3 mV)
   * - VSS
     - 1.47% (10.3 mV)
     - 2.35% (16.4 mV)
     - 1.56% (10.9 mV)
     - 1.74% (12.1 mV)
   * - Closest two sites
     - 2.5 um
     - 9.34 um
     - 9.83 um
     - 9.83 um

Not judged here
---------------

The grid is signed off at the workload's cell power (26.8 mW). A re-solve of
attempt 3's layout with the cells scaled to 70 mW, the figure that the grid
was first designed for, reads 2.96% on VDD and 2.82% on VSS, at the logic on
the east edge, 16 um from the last VDD column. The sign-off analyses at TT
only, and the kit gives no current density limits.
