=============================
Kokopu-PFP integration notes
=============================

Kokopu-PFP is delivered as one hardened block, ``kokopu_pfp``, with the DDR5
PHY placed inside it as a black box (``u_phy``). The chip sees a rectangle of
205.848 x 138.240 um with the PHY in its south-west corner, the host ports on
the east edge, the metadata, AHB and test ports on the north edge, and
``ref_clk`` and ``rst_n`` on the west edge above the PHY. These notes say what
the chip must provide to place and connect it. What happens at the ports is
specified in the Kokopu-PFP port interface document, and the reasons behind
the numbers are in the Kokopu-PFP specification.

Every figure below names the run that gave it. The tables that carry a run in
their title are written from the build by ``make integration-tables``, so
they can be renewed after each layout.

Hand-off
========

Release 2.3 is the release to use. It is release 2.2 with the bits that
travel with a ``COMMAND`` or ``INJECT`` request kept through an ``hclk``
reset, laid out anew in release 2.2's place, so everything below holds for
it except what this table gives. Releases 3.1 and 4.1 stand to releases 3.0
and 4.0 in the same way. ``make signoff`` writes release 2.3's views into
``build/release_2_3/views/``, and ``make signoff-3.1`` and ``signoff-4.1``
into ``build/release_3_1/views/`` and ``build/release_4_1/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 2.2, 3.0 or 4.0
     - Differs
   * - Function, ports, registers
     - every port, register and field, ``ID``
     - a command or injection that ``clk`` takes after an ``hclk`` reset is
       carried out whole, with the bits that software wrote
   * - Abstract LEF, grid, bumps, PHY
     - outline, every signal pin and its layer and order, grid, bump array,
       the PHY's place, halo and sites (``make check-lef-pins``,
       ``check-bumps``)
     - none
   * - Masks, timing views, scan chains
     - none is kept
     - every layer, the views' figures, the flops' order in the chains, so
       scan patterns are generated again
   * - Spare cells
     - the specification's table of 345 cells
     - their places

Release 2.2 is revision 0x03 at 1.2 GHz. It is a new
implementation of every layer, in which each SRAM port's clock passes through
a clock gate that its access enables, which takes the block's power on the
sustained workload from 191.8 to 122.0 mW at SS, and at idle from about
185 to 74 mW. It drops into release 2.1's place. ``make signoff`` builds it
and writes its views into ``build/kokopu_pfp_1200_cg/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 2.1
     - Differs from release 2.1
   * - Function, ports, registers
     - every port, register and field, and ``ID`` (0x4B50_0308)
     - none
   * - Abstract LEF
     - outline, every signal pin and its layer and order, supply pins at the
       bump array (``make check-lef-pins``)
     - none
   * - Grid, bumps, PHY
     - release 1.2's M8, V8 and M9 shape for shape (``make check-grid``), the
       bump array, the PHY's place, halo and sites
     - none
   * - Masks
     - none is kept: every layer is drawn anew
     - all layers
   * - Timing model
     - the arcs and the clocks
     - the figures, in the tables below
   * - Scan chains
     - 16 chains, 15 on ``clk`` and one on ``hclk``
     - the flops' order, so scan patterns are generated again
   * - Spare cells
     - 345 cells of the specification's table, tied and open
     - their places
   * - Power and drop
     - the grid
     - 122.0 mW on the workload; 1.59% on VDD and 1.47% on VSS

The SRAM clock gates are open in scan shift, as the block's other gates, so
shift power is as in release 2.1. In capture each gate follows its port's
enable.

Release 2.1 is revision 0x03 at 1.2 GHz with ungated SRAM clocks. It is
release 2.0 with a metal-only ECO made from release 2.0's spare cells: every
cell, fill and tap cell stays where it is, in the same size and threshold
voltage, the clock tree and the scan chains stay, and only wires and vias of
M2 to M7 change. The acknowledges of the snapshot-and-clear command and of an
injection are held through a ``clk`` reset, so that a ``clk`` reset no
longer carries a command out twice, and ``ID`` reads 0x4B50_0308 (see
"Registers" below). ``make signoff-2.1`` builds release 2.0, makes the ECO and
writes release 2.1's views into ``build/kokopu_pfp_1200_eco/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 2.0
     - Differs from release 2.0
   * - Function, ports, registers
     - every port, register and field
     - ``ID`` reads revision 0x03; a ``COMMAND`` or ``INJECT`` met by a
       ``clk`` reset is carried out once
   * - Masks
     - every base layer (wells, fins, gates, active, implants, threshold
       voltage layers, local interconnect and V0), M1, M8, V8 and M9
     - M2 to M7 and V1 to V6, in the table below
   * - Abstract LEF
     - outline, every signal pin, supply pins, obstructions (``make
       check-lef-pins`` holds both releases to the same pin table)
     - none
   * - Timing model
     - the arcs and the clocks
     - figures within the sign-off's noise: the block's worst setup and hold
       slack do not move, and the paths through the rerouted nets are listed
       in the run record
   * - Scan chains
     - the 16 chains, flop for flop, with the same inversion (``make
       check-scan-same``)
     - the capture of two flops and of ``ahb_hrdata[8]``, so scan patterns
       are generated again
   * - Spare cells
     - 341 cells, tied and open as in release 2.0
     - 4 are used (one ``AOI21x1``, three ``OAI21x1``), marked ``used`` in
       ``spare_cells.csv`` with the endpoint they serve
   * - Power, drop, PHY views
     - the same grid and the same files
     - the figures of the run record

The masks that change, from ``make check-masks`` (an XOR of release 2.0's and
release 2.1's GDS, layer by layer; the count is of the polygons that differ)
in the release build of commit 0c24f69 (the same list as the work build of
commit 4d4e3bc):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Layer (GDS)
     - Shapes in release 2.1
     - Polygons that differ
   * - M2 (20/0)
     - 793,818
     - 67
   * - V1 (21/0)
     - 2,424,221
     - 50
   * - V2 (25/0)
     - 273,038
     - 89
   * - M3 (30/0)
     - 576,640
     - 65
   * - V3 (35/0)
     - 128,050
     - 45
   * - M4 (40/0)
     - 284,154
     - 42
   * - V4 (45/0)
     - 101,004
     - 44
   * - M5 (50/0)
     - 239,782
     - 26
   * - V5 (55/0)
     - 57,147
     - 10
   * - M6 (60/0)
     - 173,578
     - 10
   * - V6 (65/0)
     - 83,415
     - 10
   * - M7 (70/0)
     - 95,723
     - 5

The pool that remains for a later fix is 341 cells: 46 ``INVx1``, 23
``BUFx2``, 46 ``NAND2x1``, 46 ``NOR2x1``, 45 ``AOI21x1``, 43 ``OAI21x1``,
23 ``AO22x1``, 23 ``SDFHx1`` and the 46 tie cells. Clusters 15, 16, 17 and
19, beside the error log and the register file, each gave one gate.

Release 2.0 is the 1.2 GHz grade of revision 0x02. The
chip drives ``ref_clk`` at 1.2 GHz (833.3 ps). Its function, ports and
registers are release 1.3's, and it drops into release 1.3's place: the
outline, every signal pin's place, layer and order, the PHY's place and halo,
the bump sites and the keep-outs at the PHY's own sites are the same, and
``make signoff`` compares its abstract LEF with release 1.3's pin by pin. It
is a new implementation from synthesis to GDS, so every cell, net and wire
below M8 differs from release 1.3, and M8, V8 and M9 are release 1.2's grid,
drawn by the grid stage. ``make signoff`` writes its views into
``build/kokopu_pfp_1200/views/`` and checks them as below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 1.3
     - Differs from release 1.3
   * - Function, ports, registers
     - revision 0x02, every port and register
     - none
   * - Abstract LEF
     - outline, every signal pin, supply pins at the same bump sites,
       obstructions
     - none
   * - Timing model
     - the arcs that each corner carries
     - every figure: the block is timed at 833.3 ps, with new parasitics and
       a new tree (see `Clocks`_ and `Timing model`_)
   * - Scan chains
     - 16 chains, 15 on ``clk`` and one on ``hclk``, on the same ports
     - the flops and their order in each chain, and the lengths (1,167 or
       1,168 on ``clk``, 47 on ``hclk``), so scan patterns are written again
   * - Power
     - one supply and its ground, fed through the same sites
     - 191.8 mW at SS for the sustained workload, against 183.7 mW (see
       `Power`_)
   * - Spare cells
     - none in release 1.3
     - 345 cells in 23 clusters for metal-only ECOs, listed in
       ``spare_cells.csv`` (name, type, place); the chip keeps them and
       their clock connections
   * - PHY views and pin order
     - the same files
     - the PHY team is asked to confirm its pin timing at 1.2 GHz (see
       `What is estimate`_)

Release 1.3 is release 1.2's routed layout with a functional ECO that adds
``TAG_ERRORS`` and the tag word injection (revision 0x02 of the register map,
see "Register map, revision 0x02" below). It keeps every cell of release 1.2
in place and size, every other signal net's wiring, every pin and every M8,
V8 and M9 shape, and its abstract LEF is the same as release 1.2's. Its setup
slack is +24.6 ps at SS against +27.9 ps for release 1.2, and the scan chains
are now 1,167 or 1,168 flops on ``clk`` and 47 on ``hclk``, so the chip's
scan patterns must be written again from the new chain record. Release 1.2
is release 1.0's routed layout with two metal-only ECOs of the supply grid on
M8, V8 and M9 (Kokopu-PFP specification, section "Power grid"). ``make
signoff`` writes release 1.3's views into ``build/kokopu_pfp_eco3/views/``
from the functional ECO's database (``make eco2-views`` writes release 1.2's
into ``build/kokopu_pfp_eco2/views/``) and checks them: every RTL port must be a pin on its edge and
layer, M1 to M7 must be obstructed, the supply pins must sit on M9 at the
bump points, and every Liberty corner must carry the port arcs listed under
`Timing model`_, none of them optimistic against flat timing.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Content
   * - GDS
     - ``kokopu_pfp.gds``
     - The routed block merged with the kit's cell layouts. The PHY stays a
       black box, as in its abstract. Its cell ``ddr5_phy`` is placed at the
       origin and is empty, and the chip merges the PHY team's layout under
       that name. The 17 ``fakeregfile_128x64`` cells are empty too, because
       the kit has no layout for them.
   * - Abstract LEF
     - ``kokopu_pfp.lef``
     - Outline, signal pins (``ref_clk`` and ``hclk`` marked as clocks),
       supply pins as M9 squares at the bump points, obstructions on M1 to
       M8 across the block and on our M9 straps outside the squares.
   * - Liberty
     - ``kokopu_pfp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner, each written in a session of its own
       from the routed parasitics and the ``func`` constraints, with ideal
       inputs, and carrying our on-chip variation derates. The level above
       brings its own drivers and slews.
   * - Netlist
     - ``kokopu_pfp.v``
     - The routed netlist with its scan chains, taps and fill.
   * - SPEF
     - ``kokopu_pfp.spef``
     - One file for SS, TT and FF. The kit ships one extraction rule set,
       with a single model and no RC corners, so every corner extracts to
       the same parasitics. The sign-off extracts all three corners with it
       too, and three copies would add nothing.
   * - SDC
     - ``kokopu_pfp_func.sdc``, ``kokopu_pfp_shift.sdc``
     - The constraints of both modes as the timer read them on this layout,
       with the port budgets tied to the reference register of each clock.
   * - DEF
     - ``kokopu_pfp.def``
     - The final layout, for a flat run at the chip level.
   * - Scan chains
     - ``scan_chains.txt``, ``scan_order.txt``
     - Each chain's clock, length and inversion, and its flops in shift
       order.
   * - Spare cells
     - ``spare_cells.csv``
     - Releases 2.0 and 2.1. Every spare cell's name, type, origin in um and
       orientation (Kokopu-PFP specification, section "Spare cells"). Inputs
       are tied, outputs open, and the spare flops hang on clock leaves. In
       release 2.1 each cell is marked used, with the endpoint it serves, or
       free.
   * - PHY views
     - ``ddr5_phy.lef``, ``ddr5_phy_SS.lib``, ``_TT.lib``, ``_FF.lib``,
       ``ddr5_phy_pins.csv``
     - Our views of the PHY and its pin order, as the sign-off read them.
   * - Poison ordering
     - (document)
     - "Poison ordering in Kokopu-PFP", one page.

The compact derivative, release 3.0
===================================

Release 3.0 is release 2.2 for a chip with less room: the same function,
netlist, clocks, port budgets and timing targets in a 3:2 die of 181.440 x
120.960 um (21,947.0 um², 77.1% of release 2.2's). It does not drop into
release 2.2's place, because its outline, pins, bump sites and the PHY's own
sites are new. ``make signoff-3.0`` builds it and writes its views into
``build/kokopu_pfp_1200_compact/views/``, with the same files as release 2.2
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, scan
chains, spare-cell list, the PHY's views and pin order). The reasons behind
the numbers are in the specification, section "Compact outline".

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 2.2
     - Differs from release 2.2
   * - Function, ports, registers
     - every port, register and field, ``ID`` (0x4B50_0308), the netlist
       before layout
     - none
   * - Outline
     - 3:2, long side east-west, the PHY in the south-west corner at the
       origin in ``R0`` with its 5 um halo
     - 181.440 x 120.960 um, core from y = 2.160 to 118.800 um
   * - Signal pins
     - edges, layers and order of every group (host on the east edge on M4
       and M6, write half south and read half north; metadata, AHB and scan
       on the north edge; ``ref_clk`` and ``rst_n`` on the west edge above
       the PHY's halo)
     - every position, listed in ``views/release_3_0_pins.csv`` and summed
       up in the specification's pin table; the abstract is held to it by
       ``make check-lef-pins``
   * - Supply grid and bumps
     - M8 and M9 only, one regular array of each net, keep-outs of 1 um
       around a 1.5 um pad at each of the PHY's own sites
     - M9 straps 1.8 um wide every 5.746 um a net; array pitch 17.238 um
       (table below)
   * - PHY
     - views, pin order, place, orientation and halo
     - fifteen own supply sites instead of six (table below)
   * - Clock and scan
     - one tree from ``u_phy/clk_out``, SRAM ports behind their gates, 16
       chains (15 on ``clk``, one on ``hclk``)
     - chains stitched anew, so the chip's scan patterns change
   * - Spare cells
     - the specification's table, 345 cells in 23 clusters
     - places (``spare_cells.csv`` in the views)

The bump array of release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Pitch, in x and in y
     - 17.238 um (three M9 strap pitches)
   * - VDD array
     - from (61.686, 10.376) um: columns x = 9.972 + 17.238 k up to
       165.114 um, rows y = 10.376 + 17.238 k up to 113.804 um
   * - VSS array
     - offset (2.873, 8.620) um from the VDD array: columns from x = 12.845
       to 167.987 um, rows from y = 1.758 to 105.186 um
   * - Our sites
     - 64 VDD and 61 VSS, the closest two 9.08 um apart
   * - The PHY's own sites
     - VDD at x = 9.972, 27.210, 44.448 um and y = 10.376, 27.614 um; VSS
       at x = 12.845, 30.083, 47.321 um and y = 1.758, 18.996, 36.234 um
   * - Source of the table
     - ``scripts/bump_array.py`` with the settings of ``flow/release30.tcl``;
       the sign-off configurations list the same points
       (``make check-bumps``)

The PHY team must take the fifteen sites above in place of release 2.2's
six. Our M8, V8 and M9 keep 1 um clear of a 1.5 um pad at each of them.

Outline and the PHY
===================

The die is 205.848 x 138.240 um and the core runs from y = 2.16 to
136.08 um. The outline has been fixed since RTL freeze (commit b070b29).

The PHY (``ddr5_phy``, 60 x 40 um) stands at the origin in ``R0``. A halo of
5 um around it is kept free of cells by a placement blockage that reaches to
x = 65 um and y = 45 um. The PHY owns M1 to M7 over its footprint and the bump
sites above it for its own supplies. Our M8 straps lie on its M8 supply bars
and are carried across the east halo, and our M9 straps of both nets cross
its footprint, since they run the full height of the die, except around the
PHY's own supply sites (see `Supplies and IR drop`_), where none of our
metal comes.

Pins
====

Signal pins are 24 nm (M4, M5) or 32 nm (M6, M7) wide shapes on the die
edge. The table groups them from the abstract LEF, which gives the exact
place of each pin.

.. begin pin_table

.. list-table:: Signal pins of the abstract LEF, release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 34 10 18 12 26

   * - Group
     - Pins
     - Edge
     - Layers
     - Span along the edge (um)
   * - host write, persist status
     - 573
     - east, south half
     - M4, M6
     - y = 1.1 to 68.6
   * - host read
     - 555
     - east, north half
     - M4, M6
     - y = 69.6 to 137.2
   * - metadata
     - 203
     - north
     - M5
     - x = 93.6 to 193.6
   * - AHB, hclk, hresetn, test_mode, scan_en
     - 97
     - north
     - M5
     - x = 2.4 to 90.9
   * - scan chains
     - 32
     - north
     - M7
     - x = 5.1 to 200.7
   * - ref_clk, rst_n
     - 2
     - west
     - M4, M6
     - y = 46.5 to 47.5

.. end pin_table

Host write pins and host read pins alternate between M4 and M6 along the east
edge. The metadata pins stand over the metadata SRAM row and the AHB, clock,
reset and test pins west of it. The scan pins are spread over the whole north
edge on M7 in chain order, chain 15 first at the west end.

Supplies and IR drop
====================

The block has one supply, VDD, and its ground, VSS. The PHY's digital supply
pins are tied to our grid inside the block. The grid is a mesh of M8 and M9
straps over the rails, and the chip feeds it only through bumps on the M9
squares below.

The bumps of each net lie on one regular array over the whole block, logic
band and SRAM rows alike. Release 1.2 keeps release 1.1's array:

.. list-table:: Bump array of releases 1.1 and 1.2
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Pitch, in x and in y
     - 25.090 um
   * - VDD sites
     - (64.507 + 25.090 i, 21.000 + 25.090 j) um
   * - VSS sites
     - the VDD array offset by (-2.509, -9.500) um
   * - Our sites
     - 38 VDD, 44 VSS, each a 1.5 um square as wide as the M9 strap under it,
       none over the PHY's footprint (60 x 40 um at the origin)
   * - The PHY's own sites
     - the array's points over its footprint: VDD at (14.327, 21.000) and
       (39.417, 21.000) um, VSS at (11.818, 11.500), (11.818, 36.590),
       (36.908, 11.500) and (36.908, 36.590) um
   * - Keep-out at each PHY site (release 1.2)
     - a 3.5 um square centred on the site, a 1.5 um pad and 1.0 um of M8
       and M9 spacing around it, with no M8, V8 or M9 of ours
   * - Closest two sites
     - 9.83 um between centres, a VDD and a VSS site one offset apart, the
       PHY's sites and halo included
   * - Sites nearest the PHY
     - the VSS column at x = 61.998 um (2.0 um east of the PHY's edge, at
       y = 11.5 and 36.59 um), the VDD column at x = 64.507 um (4.5 um
       east, at y = 21.0 um), and the VDD row at y = 46.09 um (6.1 um north
       of the PHY, at x = 14.327 and 39.417 um)

The PHY is 60 x 40 um at the die's origin, with a 5 um halo on its east and
north sides. Its own supply sites are the points of the same array over its
footprint, so they keep our sites' pitch and spacing, and a PHY supply pad of
our sites' size placed on any of them touches none of our metal (``make
check-bumps`` checks the keep-outs). The PHY team must confirm:

* that its pads lie on these points and are no larger than 1.5 um, and which
  of its supplies each one carries;
* that it draws the landing from each pad down to its own M7 inside the
  keep-out, where we draw nothing;
* how it lands the two VSS sites at y = 36.59 um. Their pads stand 44 nm
  from the PHY's own VSS bar (y = 34.196 to 35.796 um) and 0.86 um from its
  VDD bar (from 38.196 um) on M8, and those bars are pins on our grid;
* how its 25 mW divides between its supply pins. The sign-off places it on
  its five pins of each net (four 4 um bars on its east edge and one bar
  across its width), and a different split moves the drop at the pins.

Release 1.0 asked for 78 sites on no single array: two on every SRAM, 7.5 um
apart at the closest, and seven VDD and VSS pairs in our part of the PHY's
halo, 2.5 um apart. Releases 1.1 and 1.2 replace them with the array above.
The chip can place its bumps on a grid of 25.090 um for each net, with the two
grids offset as the table gives. In release 1.2 each of our sites carries an
M9 bar of its net, 2.0 um tall, across the three straps of its net around it
(Kokopu-PFP specification, section "Power grid"), so our M9 is no longer
straps alone.

.. begin supply_table

.. list-table:: Supply pins, squares of 1.50 um on M9 at the bump points, release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 10 14 76

   * - Net
     - y (um)
     - x of each square's centre (um)
   * - VDD
     - 21.000
     - 64.507, 89.597, 114.687, 139.777, 164.867, 189.957
   * - VDD
     - 46.090
     - 14.327, 39.417, 64.507, 89.597, 114.687, 139.777, 164.867, 189.957
   * - VDD
     - 71.180
     - 14.327, 39.417, 64.507, 89.597, 114.687, 139.777, 164.867, 189.957
   * - VDD
     - 96.270
     - 14.327, 39.417, 64.507, 89.597, 114.687, 139.777, 164.867, 189.957
   * - VDD
     - 121.360
     - 14.327, 39.417, 64.507, 89.597, 114.687, 139.777, 164.867, 189.957
   * - VSS
     - 11.500
     - 61.998, 87.088, 112.178, 137.268, 162.358, 187.448
   * - VSS
     - 36.590
     - 61.998, 87.088, 112.178, 137.268, 162.358, 187.448
   * - VSS
     - 61.680
     - 11.818, 36.908, 61.998, 87.088, 112.178, 137.268, 162.358, 187.448
   * - VSS
     - 86.770
     - 11.818, 36.908, 61.998, 87.088, 112.178, 137.268, 162.358, 187.448
   * - VSS
     - 111.860
     - 11.818, 36.908, 61.998, 87.088, 112.178, 137.268, 162.358, 187.448
   * - VSS
     - 136.950
     - 11.818, 36.908, 61.998, 87.088, 112.178, 137.268, 162.358, 187.448

.. end supply_table

The static drop inside the block may take 2% of each rail, counted from these
bump points to every load, the PHY's supply pins included. That is the
block's share of the chip's budget. The drop above the bumps (package, bumps
and any chip wiring) belongs to the chip and must fit in what is left.

The drop is judged at SS, 0.63 V, where 2% is 12.6 mV. The whole sign-off of
release 2.0 (commit e7df5f6) reads 1.77% on VDD and 1.62% on VSS, with each
SRAM at 8.41 mW, and 1.60% and 1.48% at the PHY's supply pins
(``runs/release_2_0.rst``), which leaves 0.23% of VDD and 0.38% of VSS. That
of release 1.2 (commit e64b280), whose grid release 2.0 repeats, reads 1.68% on VDD and 1.55% on VSS, with each
SRAM at 8.0 mW, and 1.59% and 1.47% at the PHY's supply pins
(``runs/release_1_2.rst``). That leaves 0.32% of VDD and 0.45% of VSS below
the 2% that the block may take. Release 1.1's figures (1.76% and 1.74%) were
judged at TT, and at SS release 1.1 reads 2.15% on VDD at the PHY's pins.

Clocks
======

The chip drives ``ref_clk`` at 1.2 GHz for releases 2.0 to 2.2 and at
1.125 GHz for releases 1.0 to 1.3. Inside the block it passes a port
buffer and enters the PHY at ``u_phy/ref_clk``, and the PHY returns it 50 ps
later on ``u_phy/clk_out`` at its north-east corner. From there a trunk of
large buffers runs north out of the halo and east to the middle of the
registers, and the tree is balanced from its end. Every ``clk`` register and
SRAM clock pin hangs on that tree, in release 2.2 each SRAM pin behind its
port's clock gate. The chip never sees ``clk`` itself.

The table below is the flow's final clock report, on the flow's own
parasitics. ``make check-clock-tree`` on the sign-off's parasitics of the
same layout reads 313.8 ps of insertion and 59.1 ps of skew at SS, and
192.8 ps and 44.3 ps at FF (``runs/release_2_2.rst``). For release 2.0 and
2.1 it read 308.2 ps and 50.2 ps at SS, and 182.6 ps and 30.1 ps at FF. For release 1.3 it read
326.1 ps and 62.6 ps at SS, and 196.1 ps and 41.7 ps at FF.

.. begin clock_table

.. list-table:: Insertion of clk from u_phy/clk_out (ps), release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 12 20 20 48

   * - Corner
     - Latest sink
     - Earliest sink
     - Skew
   * - SS
     - 304.2
     - 246.5
     - 57.7 over 17,551 sinks
   * - FF
     - 186.6
     - 145.2
     - 41.5 over 17,551 sinks

.. end clock_table

Seen from the ``ref_clk`` port, the port buffer and the PHY's 50 ps come on
top of that insertion. The Liberty models give the whole path from the port
as the clock tree path of ``ref_clk``, which is what the chip's clock tree
must balance against. The earliest of those paths ends at the PHY's own
``ref_clk`` pin, right behind the port buffer, and not at a register.

.. begin model_clock_table

.. list-table:: Clock tree paths of the models (ps), release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ref_clk, latest
     - ref_clk, earliest
     - hclk, latest
   * - SS
     - 391.3
     - 17.1
     - 66.6
   * - TT
     - 304.8
     - 12.4
     - 51.6
   * - FF
     - 257.9
     - 9.8
     - 43.4

.. end model_clock_table

``hclk`` runs at 400 MHz with no phase relation to ``clk``, and its tree is
small. All crossings between the two clocks are inside the block.

Every model arc from ``ref_clk`` or ``hclk`` includes the insertion, so the
block must be timed with propagated clocks. A timer with ideal clocks takes
the clock tree path of the table above out of the arcs again, and every
clock to output then reads that much too short.

The host ports, the persist status and the metadata port are synchronous to
``clk``. Because the model counts them from ``ref_clk``, the chip's host and
scheduler logic must be clocked from the same ``ref_clk`` source. Inside the
block the budgets are 445 ps for the host ports and 400 ps for the metadata
port, and 1.25 ns for AHB on ``hclk``, counted from the mean clock arrival at
the block's port registers.

Timing model
============

Each corner's model has setup and hold at every host and metadata input
against ``ref_clk``, at every AHB input against ``hclk``, and a clock to
output arc at every output against its clock. Inputs that nothing reads
(``host_wr_addr[5:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``
and the reserved bits of ``ahb_hwdata``) and outputs that are constant
(``host_rd_addr[5:0]`` and bits 7:1 of each byte of ``md_req_data``) have no
arcs. Each model gives its early times in the timing groups that carry an
``sdf_cond`` and its late times in the others.

Every arc carries our on-chip variation, the derates of 0.95 (early) and 1.05
(late) from our constraints. The router writes setup and hold with them, but
leaves them off its delay tables, so ``scripts/derate_model.py`` scales every
late clock to output table by 1.05 and every early one by 0.95 before the
model becomes a view. No path to an output passes through an SRAM, whose
own derate is 10%, so one factor serves every delay arc. The chip should
therefore set a derate of 1.0 on the block's instance. Its own derates on
top would count the block's clock to output 5% long twice, which is safe but
costs about 30 ps at SS.

The router's tables hold each output at a few loads, for example 14.7, 23.0,
46.1 and 92.2 fF at ``host_rd_data[61]`` (its inner net and three more
points), and a timer interpolates between them. Between the points the
scaled tables read up to 0.9 ps below flat timing (``host_rd_data[455]`` at
SS with 5 fF outside the pin). The script therefore also moves every delay
1.5 ps away from flat timing, later in the late tables and earlier in the
early ones, which leaves at least 0.6 ps in hand at every output and load
that we compare. The clock tree paths of ``ref_clk`` and ``hclk`` are left
as the router writes them, without derates, since the chip's clock tree
balances against them.

Release 4.1's model put the hold of ``md_req_ready`` at SS 2.25 ps under
flat timing (235.68 against 237.93 ps), so its views raise every setup and
hold requirement by 3 ps (``VIEW_CHECK_GUARD``). Its setup arcs then read
3.0 to 3.4 ps and its hold arcs 0.75 to 3.0 ps above flat timing at SS.
The other releases' requirements are as the router writes them.

We hold every arc of each model to flat timing of the routed netlist and
SPEF at the same corner (``make check-views``, which ``make views`` runs). The
flat run uses the ``func`` constraints with ideal inputs, as the model does,
and times every port from the ``ref_clk`` or ``hclk`` edge at the port with
zero external delay. An input's setup is the data arrival less the capture
clock arrival plus the register's setup time, and its hold is the capture
clock arrival plus the hold time less the data arrival, each the worst over
every check that the input reaches. An output's clock to output is its
latest and its earliest arrival at the port. Outputs are compared with 0, 5
(the load of our constraints), 20 and 80 fF outside the pin, and the model
is read at that load plus the pin capacitance that it declares. Neither side
holds the clock uncertainty, which the chip's constraints add. The check
fails when any arc is less pessimistic than flat timing by more than 0.01 ps
(the last digit of the model's tables), and when the worst arc of an
interface is more than 5 ps more pessimistic than flat timing.

The table gives the worst arc of each interface at each corner, with 5 fF
outside each output. Pessimism is the model less flat timing, with the sign
turned for the earliest clock to output, so a positive figure is on the safe
side.

.. begin arc_table

.. list-table:: Worst port arcs (ps), model against flat timing, release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 8 14 14 26 26 12

   * - Corner
     - Ports (clock)
     - Arc
     - Model: port, ps
     - Flat: port, ps
     - Pessimism
   * - SS
     - host (ref_clk)
     - setup
     - host_rd_ready: -27.1
     - host_rd_ready: -27.1
     - 0.0
   * - SS
     - host (ref_clk)
     - hold
     - host_rd_ready: 262.2
     - host_rd_ready: 262.2
     - 0.0
   * - SS
     - host (ref_clk)
     - clock to output, max
     - host_rd_data[255]: 609.5
     - host_rd_data[255]: 608.6
     - +1.0
   * - SS
     - host (ref_clk)
     - clock to output, min
     - host_rd_data[162]: 423.2
     - host_rd_data[162]: 424.8
     - +1.6
   * - SS
     - md (ref_clk)
     - setup
     - md_req_ready: 16.9
     - md_req_ready: 16.9
     - 0.0
   * - SS
     - md (ref_clk)
     - hold
     - md_req_ready: 241.5
     - md_req_ready: 241.5
     - 0.0
   * - SS
     - md (ref_clk)
     - clock to output, max
     - md_req_data[32]: 566.8
     - md_req_data[32]: 565.2
     - +1.6
   * - SS
     - md (ref_clk)
     - clock to output, min
     - md_req_data[0]: 420.3
     - md_req_data[0]: 421.8
     - +1.6
   * - SS
     - ahb (hclk)
     - setup
     - ahb_haddr[4]: 340.8
     - ahb_haddr[4]: 340.7
     - 0.0
   * - SS
     - ahb (hclk)
     - hold
     - ahb_hwdata[14]: -4.3
     - ahb_hwdata[14]: -4.3
     - 0.0
   * - SS
     - ahb (hclk)
     - clock to output, max
     - ahb_hrdata[0]: 759.5
     - ahb_hrdata[0]: 757.5
     - +2.0
   * - SS
     - ahb (hclk)
     - clock to output, min
     - ahb_hreadyout: 169.8
     - ahb_hreadyout: 171.3
     - +1.5
   * - TT
     - host (ref_clk)
     - setup
     - host_rd_ready: -36.6
     - host_rd_ready: -36.6
     - 0.0
   * - TT
     - host (ref_clk)
     - hold
     - host_rd_ready: 214.9
     - host_rd_ready: 214.9
     - 0.0
   * - TT
     - host (ref_clk)
     - clock to output, max
     - host_rd_data[225]: 459.8
     - host_rd_data[225]: 458.3
     - +1.5
   * - TT
     - host (ref_clk)
     - clock to output, min
     - host_rd_data[162]: 321.6
     - host_rd_data[162]: 323.4
     - +1.8
   * - TT
     - md (ref_clk)
     - setup
     - md_req_ready: -8.5
     - md_req_ready: -8.5
     - 0.0
   * - TT
     - md (ref_clk)
     - hold
     - md_fill_addr[8]: 200.9
     - md_fill_addr[8]: 200.9
     - 0.0
   * - TT
     - md (ref_clk)
     - clock to output, max
     - md_req_data[32]: 419.5
     - md_req_data[32]: 417.7
     - +1.8
   * - TT
     - md (ref_clk)
     - clock to output, min
     - md_req_data[0]: 320.2
     - md_req_data[0]: 322.0
     - +1.8
   * - TT
     - ahb (hclk)
     - setup
     - ahb_haddr[4]: 215.9
     - ahb_haddr[4]: 215.9
     - +0.1
   * - TT
     - ahb (hclk)
     - hold
     - ahb_hwdata[14]: 5.8
     - ahb_hwdata[14]: 5.8
     - 0.0
   * - TT
     - ahb (hclk)
     - clock to output, max
     - ahb_hrdata[0]: 516.2
     - ahb_hrdata[0]: 514.3
     - +1.9
   * - TT
     - ahb (hclk)
     - clock to output, min
     - ahb_hreadyout: 121.3
     - ahb_hreadyout: 122.8
     - +1.5
   * - FF
     - host (ref_clk)
     - setup
     - host_rd_ready: -36.2
     - host_rd_ready: -36.2
     - 0.0
   * - FF
     - host (ref_clk)
     - hold
     - host_rd_ready: 187.8
     - host_rd_ready: 187.8
     - 0.0
   * - FF
     - host (ref_clk)
     - clock to output, max
     - host_rd_data[93]: 384.8
     - host_rd_data[93]: 383.2
     - +1.6
   * - FF
     - host (ref_clk)
     - clock to output, min
     - host_rd_data[162]: 264.8
     - host_rd_data[162]: 266.4
     - +1.6
   * - FF
     - md (ref_clk)
     - setup
     - md_req_ready: -17.8
     - md_req_ready: -17.8
     - 0.0
   * - FF
     - md (ref_clk)
     - hold
     - md_fill_data[24]: 185.1
     - md_fill_data[24]: 185.1
     - 0.0
   * - FF
     - md (ref_clk)
     - clock to output, max
     - md_req_data[32]: 338.8
     - md_req_data[32]: 336.7
     - +2.1
   * - FF
     - md (ref_clk)
     - clock to output, min
     - md_req_addr[14]: 264.3
     - md_req_addr[14]: 265.9
     - +1.5
   * - FF
     - ahb (hclk)
     - setup
     - ahb_haddr[4]: 146.7
     - ahb_haddr[4]: 146.7
     - 0.0
   * - FF
     - ahb (hclk)
     - hold
     - ahb_hwdata[14]: 10.2
     - ahb_hwdata[14]: 10.2
     - 0.0
   * - FF
     - ahb (hclk)
     - clock to output, max
     - ahb_hrdata[0]: 381.4
     - ahb_hrdata[0]: 379.6
     - +1.8
   * - FF
     - ahb (hclk)
     - clock to output, min
     - ahb_hreadyout: 93.4
     - ahb_hreadyout: 94.9
     - +1.5

.. end arc_table

Setup and hold agree to the last digit, because the model holds exactly the
paths and parasitics that the flat run times. The clock to output arcs are
1.3 to 2.0 ps later (latest) or earlier (earliest) than flat timing at the
worst port, which is the guard and what is left of the interpolation.

The models of release 1.0 lacked the derates on their clock to output arcs,
so their latest clock to output was 5% early and their earliest 5% late.
At SS ``host_rd_data[61]`` read 616.5 ps against 647.5 ps of flat timing,
and the earliest host output 465.5 ps against 442.5 ps, and the error was
about 23 ps at TT and 19 ps at FF. We first put it down to the resistive
wire between each output's last buffer and its pin, but the router's tables
do follow that wire. Timed without derates, the model and flat timing agree
to about 1 ps at every output, at loads from 0 to 80 fF and clock slews up
to 150 ps.

The setup arcs of ``rst_n`` and ``hresetn`` are not compared. Both inputs
are asynchronous and enter through a synchronizer, and flat timing bounds
them only by a maximum delay that leaves out the clock latency, which an arc
cannot carry. The model's arcs there are taken from the synchronizer's first
flop with the whole latency (-263.7 ps for ``rst_n`` at SS), so the chip
must time both as asynchronous inputs and not from these arcs.

The model also has arcs from ``ref_clk`` to ``ahb_hrdata``, up to 718.8 ps
(``ahb_hrdata[4]`` with 5 fF outside the pin) in the SS model of the layout
of release 1.1, commit fa6aa08. They come from the error log's held snapshot, which ``hclk`` reads while a handshake
keeps it still. They are compared with flat timing like every other arc.
Inside the block that path is bounded to one ``hclk`` period, but the model
leaves the bound out. The chip must treat ``ref_clk`` and ``hclk`` as
asynchronous, or bound those arcs to 2.5 ns.

Resets
======

``rst_n`` resets the ``clk`` domain and the PHY, and ``hresetn`` the ``hclk``
domain. Neither needs the other, and they may be asserted and released in
any order. Both may be asserted asynchronously and must stay low for at least
4 cycles of their own clock, with that clock running, because each is
synchronized into its domain and used as a synchronous reset.

The block drives the PHY's ``rst_n`` itself and releases it one cycle after
its own credit receivers run. The chip must not drive the PHY's reset. After
``hresetn`` rises the fabric must not start an AHB transfer in the first
``hclk`` cycle. A transfer started then is answered OKAY and ignored.

A reset of the ``hclk`` domain alone never disturbs host or metadata traffic.
The error counters and the ``FATAL`` bit go on counting on ``clk``.

A reset of the ``clk`` domain alone discards every write that has not been
reported in an epoch, so software must write those epochs again. It also
empties the metadata cache, loses the lines waiting for the host and clears
the error counters, while the AHB registers keep answering. The chip must
give software a way to assert ``rst_n`` for this block alone, because that is
the only way out of the ``FATAL`` state after an uncorrectable control word.

The Kokopu-PFP port interface document (section "Resets") gives the cycle of
the first transfer on each port after each reset.

Metadata scheduler
==================

The chip's memory scheduler serves the block's metadata port. The poison that
the host sees is correct only if the scheduler keeps these rules:

1. It handles ``md_req`` in order. An update is applied to its store before
   any later fill request of the same entry is read.
2. It answers every fill request exactly once, echoing the entry address on
   ``md_fill_addr``.
3. It reaches its metadata store on a path of its own. A fill must never
   depend on a read through the PHY and this block, because the block's reads
   wait behind the op that missed and the block would hang.
4. When ``rst_n`` is asserted it discards every fill request taken before,
   and sends no fill for any of them. Updates taken before must still be
   applied.
5. It applies a one-byte update (one mask bit set) as a masked write of the
   64-bit metadata word.

``md_req_ready`` may be held low at any time, but the line rates assume it is
1. A write stream over new entries sends one update per line, so the
scheduler must take one request a cycle to keep the write rate. A read stream
over new entries runs at 8 / (15 + *F*) lines a cycle or better, where *F* is
the scheduler's fill latency in cycles.

Which lines the PHY reads is decided outside the block, and the block returns
every line that the PHY sends, in order. The block corrects read data but
never writes it back.

Registers
=========

The AHB-Lite slave answers its 32-bit registers with no wait states and
every other address with ERROR. Their fields, reset values and access rules
are in the Kokopu-PFP port interface document (sections "AHB-Lite slave"
and "Registers"). Software reads the error counters and the error capture
through a snapshot that it requests in ``COMMAND``. Releases 1.0 to 1.2
carry revision 0x01 of the register map, with twelve registers at 0x000 to
0x02C. Releases 1.3 and 2.0 carry revision 0x02, and release 2.1 carries
revision 0x03, which has revision 0x02's registers and reads 0x4B50_0308 in
``ID``. In revision 0x03 a ``COMMAND`` or ``INJECT`` that meets a ``clk``
reset is carried out once (port interface document, section "Revision
0x03"), so software written for revision 0x01 or 0x02 runs unchanged.

Register map, revision 0x02
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Address
     - Name
     - Access
   * - 0x000
     - ``ID``
     - RO
   * - 0x004
     - ``STATUS``
     - RO
   * - 0x008
     - ``COMMAND``
     - WO
   * - 0x00C
     - ``INJECT``
     - RW
   * - 0x010
     - ``CORR_CW``
     - RO, snapshot
   * - 0x014
     - ``UNCORR_CW``
     - RO, snapshot
   * - 0x018
     - ``CORR_CTRL``
     - RO, snapshot
   * - 0x01C
     - ``UNCORR_CTRL``
     - RO, snapshot
   * - 0x020
     - ``DROPPED_FILLS``
     - RO, snapshot
   * - 0x024
     - ``POISON_READS``
     - RO, snapshot
   * - 0x028
     - ``ERR_LINE``
     - RO, snapshot
   * - 0x02C
     - ``ERR_INFO``
     - RO, snapshot
   * - 0x030
     - ``TAG_ERRORS``
     - RO, snapshot
   * - 0x034 to 0xFFF
     - unmapped
     - ERROR response

For software, revision 0x02 changes three things:

* ``ID`` reads revision 0x02, 0x4B50_0208 for ``LANES`` = 8 (0x4B50_0108
  in revision 0x01).
* ``TAG_ERRORS`` is new. It counts the lookups of the metadata cache that
  find a tag word failing its check, and it is read through the snapshot
  and cleared like the other counters. In revision 0x01, 0x030 is unmapped.
* ``INJECT.TARGET`` is widened into bit 18, and the reserved bits are now
  30:19. ``TARGET`` 4 flips bits of the tag word written by the next
  install of the metadata cache, and 5 to 7 arm nothing. Revision 0x01
  ignores bit 18, so ``TARGET`` 4 written there arms a westbound
  injection. Software that may meet either revision must read ``ID``
  before it uses ``TARGET`` 4.

Every other register and field, every port, and every timing and reset
rule stay as they are in revision 0x01. Software that leaves bit 18 of
``INJECT`` at 0 and does not read 0x030 sees no difference but the
revision in ``ID``.

Scan
====

In scan shift, ``test_mode`` and ``scan_en`` are 1, and both clocks run at
100 MHz through ``ref_clk`` and ``hclk``. The PHY passes ``ref_clk`` on to
``clk_out`` in this mode too. The scan ports get 2 ns of input and output
delay against their chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use in shift
   * - ``test_mode``
     - 1.
   * - ``scan_en``
     - 1. It switches every scan flop to its scan input and opens every
       clock gate.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14, on ``clk``.
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, on ``hclk``.

.. begin scan_table

.. list-table:: Scan chains, release 2.2's layout, commit 9701b7f (the work build, whose final DEF is the release build's byte for byte)
   :header-rows: 1
   :widths: 40 12 14 34

   * - Chains (scan_in and scan_out bit)
     - Clock
     - Flops
     - scan_out shows scan_in
   * - 0, 3, 7, 11
     - clk
     - 1,167
     - inverted
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - clk
     - 1,168
     - as shifted in
   * - 15
     - hclk
     - 47
     - inverted

.. end scan_table

The chains are built from ``SDFH`` flops, whose output inverts, so a chain of
odd length shows the complement of what entered it. The order of the flops in
each chain is handed off with the netlist. The PHY is on no chain. Its
``rst_n`` comes from a register that is on chain 0, so the PHY's reset input
follows the shifted data during shift. In functional use ``test_mode`` and
``scan_en`` must be 0.

Power
=====

For release 2.2 the sign-off's power run on its layout (the sustained
workload at SS, 0.63 V and 1.2 GHz, ``runs/release_2_2.rst``) gives 122.0 mW,
of which 98.9 mW in the macros (the SRAMs and the PHY with the
specification's additions). Our own measurement of both releases alike
(``make check-power``) reads, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stretch of the testbench
     - Release 2.1 (mW)
     - Release 2.2 (mW)
   * - sustained workload, its power window
     - 193.5
     - 129.2
   * - idle, after the resets
     - 184.6
     - 74.3
   * - idle, after traffic
     - 184.8
     - 74.4

At idle no SRAM clock pin of release 2.2 toggles. In the busiest phase (the
write phase, when every read port and the write queue's write ports are
clocked in nearly every cycle) the sign-off's power and drop over that phase
alone read 166.6 mW, and 1.80% on VDD and 1.55% on VSS, at the write queue's
macros. The static drop at the workload's average is 1.59% on VDD and 1.47%
on VSS at SS, both at the PHY's pins.

For release 2.0 the sign-off's power run on its layout (the sustained
workload at SS, 0.63 V and 1.2 GHz, ``runs/release_2_0.rst``) gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power (mW)
   * - cells, of which 3.0 mW leakage
     - 23.8
   * - 17 SRAM macros at 8.41 mW (6.6 mW from the kit's Liberty at
       1.2 GHz, plus the 1.8 mW that the specification's limits add)
     - 143.0
   * - PHY digital supply
     - 25
   * - **total**
     - **191.8**

The static drop at that load is 1.77% on VDD and 1.62% on VSS, and 1.60% and
1.48% at the PHY's supply pins.

The sign-off's power run on the layout of release 1.2, commit e64b280 (the
sustained workload at SS, 0.63 V and 1.125 GHz, the corner at which the
specification's limits judge power and static drop) gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power (mW)
   * - cells, of which 2.9 mW leakage
     - 22.3
   * - 17 SRAM macros at 8.0 mW (6.2 mW from the kit's Liberty, plus the
       1.8 mW that the specification's limits add)
     - 136.3
   * - PHY digital supply
     - 25
   * - **total**
     - **183.6**

At TT the same workload drew 188.1 mW, 26.8 mW of it in the cells. The SRAM
figure is the load at which the grid is signed off. It counts the
specification's 1.8 mW on top of what the SRAM's own view gives, so it covers
the 1.8 mW per SRAM of the requirements with margin.

What the block leaves to the chip
=================================

* A ``ref_clk`` from the same source as the host and scheduler logic, and
  ``hclk`` from the fabric, treated as asynchronous to ``ref_clk``.
* Clock uncertainty, and the drivers and slews of the inputs, which the model
  leaves out. Its arcs already carry our own 5% derates.
* The bumps on the M9 squares and all the drop above them.
* The PHY's own supplies, its layout, and the landing of its pads at its own
  sites over its footprint, inside the keep-outs that our M8 and M9 leave
  (see `Supplies and IR drop`_). Elsewhere our M9 straps and bars still cross
  its footprint.
* The spare cells of releases 2.0 and 2.2. The chip keeps them, their tie cells and
  the spare flops' clock connections, even where an ECO uses a spare.
* ``test_mode``. No logic in the block reads it, and it only names the mode
  in our constraints. The chip must drive it (to 0 in functional use), and
  whatever a test mode has to hold at the chip level, such as the PHY, the
  DRAM side and the clock source during scan, is the chip's.
* Scan patterns. We deliver stitched chains and their order, not ATPG
  patterns.
* A software path that asserts ``rst_n`` for this block alone.
* Scrubbing. A line can be scrubbed by reading it and writing the corrected
  data back through the host write port.

What is estimate
================

* Timing through the SRAM macros, whose Liberty is typical-only and is
  derated by 10% for the other corners.
* Everything on the PHY side, which rests on our own views written from the
  PHY team's interface sheet (its figures are listed in the Kokopu-PFP
  specification, section "PHY interface sheet"). When that team releases its
  views, the chip team should compare them with ours, and a change to any of
  those figures means that the block's PHY-side timing and hold padding must
  be checked again.
* The SRAM power, which rests on their typical Liberty plus the
  specification's 1.8 mW, and so the power saved by the SRAM clock gates.
* At 1.2 GHz, the paths out of the SRAMs. Release 2.0 needs a derated read of
  at most about 282 ps at SS on the write queue's address macro (1.29 times
  the typical 218 ps), which a slow view of the macro must confirm.
* The PHY's pin timing at 1.2 GHz. Our views give the sheet's figures in ps
  (355 ps setup and 30 ps hold at the write pins, read data valid from 160
  to 320 ps after the edge), unchanged from 1.125 GHz, and release 2.0's
  write pins keep 32.9 ps of setup at SS with them. The PHY team is asked to
  confirm that these figures hold at 1.2 GHz.
* The GDS, which holds no layout for the PHY or the SRAMs.

The 1,024-entry derivative, release 4.0
=======================================

Release 4.0 is release 2.2 with a metadata cache of 1,024 entries, for a
DIMM with twice the persistent capacity per buffer. Its ports, their widths,
protocols and budgets, the clocks, resets and timing targets are release
2.2's, but it does not drop into release 2.2's place: its outline, pin
positions and bump sites are new, and its function differs at the registers
and at ``md_req``. ``make signoff-4.0`` builds it and writes its views into
``build/kokopu_pfp_1200_cache1024/views/``, with the same files as release
2.2. The reasons behind the numbers are in the specification, section
"1,024-entry metadata cache".

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Same as release 2.2
     - Differs from release 2.2
   * - Ports
     - every port, its width, protocol and budget
     - what is seen at ``md_req``: fewer fills and other victims for a
       working set over 512 entries (port interface document, section
       "Revision 0x04")
   * - Registers
     - every register and field of revision 0x03
     - ``ID`` 0x4B50_0408 (revision 0x04); ``MD_ENTRIES`` at 0x034 reads
       0x0000_0400, where revision 0x03 answers ERROR
   * - Outline
     - 3:2, long side east-west, the PHY in the south-west corner at the
       origin in ``R0`` with its 5 um halo
     - 220.644 x 149.040 um (32,884.8 um²), core from y = 2.160 to 146.880 um
   * - Signal pins
     - edges, layers and order of every group
     - every position, listed in ``views/release_4_0_pins.csv`` and summed
       up in the specification's pin table; the abstract is held to it by
       ``make check-lef-pins``
   * - Macros
     - the write queue's nine in release 2.2's places along the south edge
     - 16 cache macros, two banks a way, in one row along the north edge
       from x = 18.090 um
   * - Supply grid and bumps
     - M8 and M9 only, release 2.2's straps, array pitch (25.09 um), VDD
       origin and VSS offset, keep-outs of 1 um around a 1.5 um pad at each
       of the PHY's own sites
     - 52 VDD and 50 VSS sites over the larger die, listed in the sign-off
       configurations (``make check-bumps``)
   * - PHY
     - views, pin order, place, orientation, halo, and its six own supply
       sites: VDD at (14.327, 21.000) and (39.417, 21.000) um, VSS at
       (11.818, 11.500), (11.818, 36.590), (36.908, 11.500) and (36.908,
       36.590) um
     - none
   * - Clock and scan
     - one tree from ``u_phy/clk_out``, SRAM ports behind their gates (50
       gated macro clocks), 16 chains (15 on ``clk``, one on ``hclk``)
     - chains stitched anew, so the chip's scan patterns change
   * - Spare cells
     - the specification's table, 345 cells in 23 clusters
     - places (``spare_cells.csv`` in the views)
   * - Power
     - 25 mW for the PHY, 1.8 mW for each SRAM
     - 8 more macros: predicted 137.58 mW at SS over the workload, where
       release 2.2 signed off at 122.05 mW
