Power grid mesh
===============

.. note::

   Every static drop in this record was judged at TT, 0.7 V, the sign-off's
   default corner then, where 2% is 14 mV. The specification judges it at
   SS, 0.63 V (12.6 mV), and ``ss_drop.rst`` gives the figures there.

The layouts up to the run ``scan_enable_fix`` left a static drop of about 32%
on both rails (``mesh_release.rst``). This run rebuilt the grid as a mesh of M8
and M9 straps, ran the layout through the GDS again with ``make final``, and
ran the sign-off's ``power`` and ``ir`` checks on it
(``signoff run signoff/kokopu_pfp.toml --only power,ir``).

Cause and fix
-------------

With vertical M9 straps alone, each bump fed only the strap it sat on, and
the other straps drew their current through the cell rails.

M8 straps on the rails, as the plan's mesh had them, do not build: the grid
builder drops every stack that passes through a strap, whatever the strap's
net, so any rail under an M8 strap lost its stacks and the build stopped on
unrepaired channels (PDN-0179). The M8 straps therefore lie in the gaps
between the rails, one in each gap, VDD and VSS in turn. Over each SRAM the
core's M8 stops and the macro's own M8 straps lie between its M4 bars. Over
the PHY they stay on the PHY's bars, and the PHY's east bars are carried
across the halo on M8, since otherwise its VSS strips reach none of the VSS
bumps east of it.

Five M9 straps of each net, 1.5 um wide, to each SRAM pair and its channel
put a strap of each net near both ends of every channel row and two of each
over every SRAM. Rail stacks have two cuts. The SRAM stacks have six cuts in a
row, 0.1 um apart: wider stacks filled the whole strap width, and their M7
pads then broke M7.W.2 (M7 at most 0.64 um wide across).

Results
-------

Sign-off ``power`` and ``ir`` on this layout::

   PASS  power        4 of 4 items passed, 411 s
   OPEN  ir           0 of 2 items passed, 613 s
         fail drop/VDD: 4.607 % (at most 2), 32.2 mV at u_write_queue.g_data[4].u_data.u_macro (147.72, 19.104)
         fail drop/VSS: 4.846 % (at most 2), 33.9 mV at u_write_queue.g_data[5].u_data.u_macro (164.45, 18.72)
         note: static, with ideal supplies: VDD at the 29 points of power.sources; VSS at the 26 points of power.sources
   figures: power_mw=188.06

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Worst static drop
     - old grid (``scan_enable_fix``)
     - mesh (this run)
   * - VDD
     - 31.1%
     - 4.61%
   * - VSS
     - 32.1%
     - 4.85%

The drop peaks at the SRAMs of the south and north rows (27 to 32 mV on VDD)
and the cells in the channels between them. Read from the analysis's
``VDD.voltage.csv`` of the run ``mesh_release`` in bins of 20 x 14 um, it is
8 to 13 mV in the logic band east of x = 80 um, whose bumps also feed the
SRAM rows, and 1 to 6 mV west of it. The M9 straps over an SRAM row are fed only from the
logic band, across the 33.6 um of the macros, because the SRAMs' M8 and the
core's M8 lie on different pitches and do not meet at the SRAMs' edges. The
current along the two VDD straps over ``u_write_queue.g_data[6]`` enters
from the north end, 6.1 mA and 5.4 mA, and falls to nothing at the south
end. The sign-off counts each SRAM at 8.0 mW (its typical Liberty's 6.2 mW
plus the 1.8 mW of the limits), and a strap 1.5 um wide and 33.6 um long has
about 9 ohm at 0.401 ohm per square, so most of the 32 mV lies along those
straps.

The flow's final reports of this layout give setup slack +23.8 ps at SS and
hold slack +8.6 ps at FF, and the router ends with no violation. Timing, LVS,
DRC and antenna checks on this grid come from the whole sign-off run
recorded in ``mesh_release.rst``.
