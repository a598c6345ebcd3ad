Static drop at the SRAM rows
============================

.. note::

   Every static drop in this record was judged at TT, 0.7 V, the sign-off's
   default corner then, where 2% is 14 mV. The specification judges it at
   SS, 0.63 V (12.6 mV), and ``ss_drop.rst`` gives the figures there.

The mesh run (``power_grid.rst``, whole sign-off of commit f163261 in
``mesh_release.rst``) left one open class, the static drop: 4.61% on VDD and
4.85% on VSS, against 2% (14 mV at the analysis corner's 0.7 V). The
sign-off loads each SRAM with 8.0 mW, the 6.2 mW of the kit's typical
Liberty at the workload plus the 1.8 mW of the specification's limits, and
the grid is signed off at that load.

The map before
--------------

Worst 20 x 14 um bins of the sign-off's ``VDD.voltage.csv`` of that run
(``scripts/ir_map.py``)::

          x (um)        y (um)     mV  worst instance
      140-160        14-28      32.25  u_write_queue.g_data[4].u_data.u_macro
      160-180        14-28      32.04  u_write_queue.g_data[6].u_data.u_macro
       80-100        14-28      31.58  u_write_queue.g_data[0].u_data.u_macro
      140-160       112-126     29.55  u_metadata_cache.g_way[2].u_tag.u_macro
      160-180       112-126     29.20  u_metadata_cache.g_way[3].u_tag.u_macro
       80-100       112-126     27.46  u_metadata_cache.g_way[0].u_tag.u_macro

Every worst bin is an SRAM. The 36 um array puts a bump of each net over
only some SRAMs (on VDD, the address SRAM and ``g_data[2]`` in the south
row), and those sit at 8.6 to 12 mV. The others draw their 11.4 mA a rail
along the two M9 straps over them from the logic band, 33.6 um away, since
their M8 meets neither the core's nor a neighbour's. An SRAM draws seven
times the die's mean current density, so no array pitch that suits the
logic band feeds it from one end.

Cause and fix
-------------

Before this attempt we re-solved the sign-off's own analysis on the routed
layout of f163261, outside the project, with other grids and bump points,
one minute a trial. Those figures are not sign-off figures and nothing of
them is committed, but they decided the fix:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Trial on the f163261 layout
     - VDD (mV)
     - VSS (mV)
   * - as signed off (36 um array)
     - 32.2
     - 33.9
   * - one bump site a macro along each row, VDD and VSS in turn
     - 28.9
     - 30.5
   * - the same, with back-to-back SRAMs' M8 joined
     - 24.4
     - 29.9
   * - two sites a macro, one of each net, M8 not joined
     - 10.6
     - 10.7
   * - two sites a macro, one of each net, M8 joined
     - 9.7
     - 10.4

With one site a macro, the pairs joined back to back fell to about 12.7 mV,
but the three SRAMs that stand alone (``g_data[7]``, ``g_way[0].u_tag`` and
``g_way[3].u_data``) still had only one net over them. So every SRAM gets a
bump of each net over its own straps, and the joins stay as well, since they
take another 1.5 mV off the macros.

* Grid (``flow/pdn.tcl``): two SRAMs that stand back to back share their bar
  positions, and their macro grids end each M8 strap 40 nm inside the macro.
  The flow closes each 80 nm gap with an M8 box of the strap's width, 308 on
  VDD and 301 on VSS, so a pair's M8 is one sheet. No stack lies there, and
  signal routing is unchanged: the flow's final setup slack stayed at
  +23.8 ps.
* Bumps (``scripts/bump_sources.py``, the [power] sources): over the SRAM
  rows the 36 um array gives way to two sites on each SRAM, at a quarter and
  three quarters of its height, VDD and VSS changing places from one SRAM to
  the next. Each site sits on the SRAM's nearest M9 strap of its net. The
  closest two sites stand 7.5 um apart. ``make check-bumps`` compares the
  configuration's points with those of the final layout.

Results
-------

Run ``ir_attempt1``: ``make final views`` and then
``signoff run signoff/kokopu_pfp.toml --only power,ir --out
build/signoff/ir_attempt1`` on the uncommitted tree that became this
commit::

   PASS  power        4 of 4 items passed, 450 s
   FAIL  ir           2 of 4 items passed, 625 s
         fail pending/drop/VDD: nothing fails under the pending row kokopu_pfp:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row kokopu_pfp:ir:drop/VSS: remove the row
         note: static, with ideal supplies: VDD at the 41 points of power.sources; VSS at the 37 points of power.sources
   figures: power_mw=188.06

   drop/VDD: 1.3856 % (at most 2), 9.7 mV at u_phy (52.4, 22.996)
   drop/VSS: 1.4709 % (at most 2), 10.3 mV at u_write_queue.g_data[7].u_data.u_macro (189.54, 18.72)

The two failures are the pending rows, which this commit removes.
``make check-ir-phy`` on the same run gives 9.70 mV (1.39%) at the PHY's VDD
pins and 9.57 mV (1.37%) at its VSS pins.

Worst bins after, VDD and VSS::

          x (um)        y (um)     mV  worst instance
       40-60         14-28       9.70  u_phy
       80-100       112-126      9.28  u_metadata_cache.g_way[0].u_tag.u_macro
      100-120        28-42       8.67  _55813_
      140-160        28-42       8.63  _54845_

      180-200        14-28      10.30  u_write_queue.g_data[7].u_data.u_macro
       40-60         14-28       9.57  u_phy
      180-200       112-126      9.49  u_metadata_cache.g_way[3].u_data.u_macro
      200-220         0-14       9.11  FILLER_35_3809

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst static drop
     - f163261 (mesh)
     - this attempt
   * - VDD
     - 4.61% (32.2 mV)
     - 1.39% (9.7 mV)
   * - VSS
     - 4.85% (33.9 mV)
     - 1.47% (10.3 mV)

The worst points are now the PHY's pins, the SRAMs that stand alone, and
the cells at the mouths of the channels (y 28 to 42), which are fed through
the channels' M9 straps. The remaining margin is about 4 mV.

Not judged in this run: timing, DRC, LVS and the other checks. The whole
sign-off of release 1.0 (``release.rst``) judged them on the same layout,
with the same drop figures.
