==================================================
Release 4.0: the 1,024-entry metadata cache
==================================================

Release 4.0 is release 2.2's function with a metadata cache of 1,024
entries in two banks of macros, 25 SRAMs in all (specification, section
"1,024-entry metadata cache"). This record follows the work in the order it
was done: the arrangements judged, the first layout, the closure, power and
drop, our own checks and the release.

Macro arrangements
------------------

Both arrangements of the specification were taken through global route with
the derivative's first netlist (7,502.6 um² of cells, a die of 220.644 x
149.040 um at 53.00%) at commit bd915a6, in build folders of their own
(``make global_route`` with ``flow/cache1024/stacked.tcl`` or
``flow/cache1024/one_row.tcl`` after ``flow/release40.tcl``). Setup is at SS
and hold at FF with global-route parasitics after the stage's repairs. The
loop's stages are ``flow/loop_paths.tcl`` on the database after the clock
tree, with placement parasitics, at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Stacked banks
     - One row
     - Release 2.2
   * - placement congestion report entries
     - 4,279
     - 1,622
     - 1,090
   * - global route, first routes' overflow (tracks)
     - 75,427
     - 54,034
     - 46,224
   * - global route, tracks over capacity after the passes
     - 5,501 (5,357 on M6)
     - 2,081 (1,826 on M6)
     - 1,756 (1,557 on M6)
   * - worst setup (ps)
     - -34.7, ``u_drain.phy_data_q[399]`` to ``u_phy``
     - +8.0, ``host_rd_ready`` to the return buffer
     - -3.4 at this stage
   * - worst hold (ps)
     - +6.2
     - +8.0
     - +8.1
   * - clock insertion, skew at SS (ps)
     - 332.9, 60.6
     - 321.1, 61.9
     - 314.8, 57.4
   * - loop: M1 read, M2 compare, M3 bypass (ps)
     - 396.4, 75.7, 79.1
     - 383.6, 99.8, 202.6
     - 407.1, 70.9, 67.3 (final)
   * - loop: worst read gate enable (ps)
     - 79.9
     - 40.3
     - 69.0 (final)

One row was chosen. Stacked banks put 67 um of macros at the north edge, so
the band above the write queue is 43.9 um tall, and the placement picture
shows the logic pushed west over the PHY and into the band's west end. Its
M6, the layer that carries the buses east and west over the macros, had
three times the congested edges of one row. The clock tree reached the
drain's PHY output registers at 397.5 ps (latency at the register, with the
PHY's 50 ps arc from ``ref_clk``), later than in any other arrangement,
because the tree was balanced to the far bank's clock pins at the die's top
edge, and the drain then missed the PHY's write-data budget by 34.7 ps. One
row keeps a 77.5 um band the whole width of the die, which the picture shows
evenly filled, and met every figure at global route. Its cost is the read
gate enable of the row's west end (``g_way[0].g_bank[1].u_tag``), with 40.3
ps against 79.9 ps stacked, and the spread of the M2 combine, which still
keeps 99.8 ps.

First full layout
-----------------

The first full layout (commit c0bdb2c, the one row with release 3.0's 6.264
um channels) went from synthesis to GDS in one pass with ``make c40-final``.
The flow's final timing at SS with its extraction met setup by 12.3 ps
(``host_rd_ready`` into the return buffer's reservation count, the same
path as release 2.2's worst) and hold at FF by 8.9 ps. The clock reached
the farthest gated macro pin (``g_way[3].g_bank[1].u_data`` read clock) in
310.6 ps at SS with 63.3 ps of skew. The sign-off run of that layout
(``signoff run signoff/kokopu_pfp_1200_cache1024.toml``) passed every check
but ``record``, which had no row yet: setup +19.9 ps at SS, hold +8.7 ps at
FF, power 138.22 mW, static drop 1.58%, and its DRC and routing checks found
no violation.

The router did not close it: 18 markers were left, 12 minimum steps and 6
minimum widths on M8, all on VDD at x = 110.119 to 110.373 um in rows 0.768
um apart (y = 113.696 and 135.200 to 138.272 um)::

    [WARNING DRT-9910] 18 violations are left after 5 rounds; this layout does not close.
    Violations left: 12 Min Step on M8, 6 Min Width on M8.

They sit at the back-to-back edge of two cache macros at x = 110.026 um,
under an M9 strap (1.5 um wide at x = 109.669 um) that stood over that
edge. The strap's stacks into the tag macro's VDD bars left V7 pads
(``via7_8_345_96``) between the macro's M8 straps, where the grid's fill did
not reach them. The cache row's pair period (22.984 um) is not a multiple of
the M9 strap pitch (2.509 um from a VDD to the next VSS strap), so the row's
back-to-back edges fall at every phase of the straps, and this one fell
under a strap. Release 2.2's rows have a period of ten strap pitches, and
every such edge lies between two straps.

The fix is a pair period of nine strap pitches (22.581 um, channels of
5.861 um, commit f7bd51e), which puts every back-to-back edge at release
2.2's phase. The row is then 180.6 um long and ends 21.9 um from the east
edge. That layout routed with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow, final extraction)
     - 6.264 um channels (c0bdb2c)
     - 5.861 um channels (f7bd51e)
   * - router markers
     - 18 (M8)
     - 0
   * - setup at SS, worst path
     - +12.3 ps, ``host_rd_ready``
     - +17.2 ps, ``host_rd_ready``
   * - hold at FF
     - +8.9 ps
     - +9.0 ps
   * - clock insertion, skew at SS
     - 310.6, 63.3 ps
     - 312.5, 55.3 ps
   * - clock insertion, skew at FF
     - 191.4, 44.1 ps
     - 190.1, 41.0 ps
   * - loop at SS: M1 read, M2 compare, M3 bypass
     - 375.5, 93.1, 204.6 ps
     - 373.8, 157.4, 150.6 ps
   * - loop at SS: worst read gate enable
     - 66.8 ps (``miss_entry`` to ``g_way[0].g_bank[1].u_tag``)
     - 54.4 ps (``u_op_queue.issue`` to ``g_way[3].g_bank[0].u_data``)

The loop figures are ``flow/loop_paths.tcl`` on each final layout with its
SPEF. The worst paths of the 5.861 um layout after the host read ready are
the drain's PHY output registers into ``u_phy`` write data (+20.3 ps and
up), the class that stacked banks failed.

Function
--------

The RTL patch (``eco/cache_1024.patch``) and the bench patch
(``eco/cache_1024_bench.patch``) were written side by side from the
specification, the bench's without reading the RTL's. On the patched
sources ``make function-4.0`` (the sign-off's lock, design, bench, coverage
and mutants) passed: 16 bench items, line and branch coverage 99.4% and
99.0%, mutants caught 90.0% of all and 90.0% of control (bars 85% and 70%).
The bench prints ``md_entries`` 1024 and ``md_fills_warm`` 0, the limits'
figures, and the workload's figures are release 2.2's (9.6 GB/s a lane,
latency 3 and 7 cycles, 22,505 cycles).

The new runs, each seen to fail (``make check-new-runs-4.0``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Fails on
     - First failing line
   * - ``cache_warm``
     - release 2.2's RTL
     - ``MD_ENTRIES`` answers ERROR, and the second pass takes 696 fills
   * - ``bank_victims``
     - release 2.2's RTL
     - "md_req carried fill ...89 ... fill ...09, expected nothing"
   * - ``bank_tag_errors``
     - release 2.2's RTL
     - "bank 0 lookups beside the bad word: TAG_ERRORS is 2, expected 0"
   * - ``bank_resets``
     - release 2.2's RTL
     - "register 000 reads 4b500308 in the first access, expected 4b500408"
   * - the four above and ``bank_fill_race``
     - bank select tied to bank 0
     - "a control output is unknown" (the other bank's words)
   * - ``bank_updates``
     - bypass compare without the bank bit
     - "line 00070002b returned with poison 1, expected 0"

``bank_updates`` and ``bank_fill_race`` use at most four entries of a
release 2.2 set, so they pass on release 2.2's RTL. On release 2.2's RTL with
``+allow_fills``, ``cache_warm`` passes and its second pass takes 696 fill
requests, against 0 on the derivative (``make c40-warm-2.2``).

Expectations of the existing runs that depend on the geometry, as the bench
patch changes them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 2.2
     - Release 4.0
     - Why
   * - ``ID``
     - 0x4B50_0308
     - 0x4B50_0408
     - revision 0x04
   * - unmapped address of the AHB run's ERROR checks
     - 0x034
     - 0x038
     - ``MD_ENTRIES``
   * - the bench's entries of one set
     - ``{tag, LA[9:3]}``
     - ``{tag, LA[10:3]}``
     - keeps each run's sets whole
   * - ``tag_errors``, another entry of the set
     - +128
     - +256
     - +128 is the other bank
   * - cycles, updates and fills of every other run
     - as 2.2
     - as 2.2
     - the runs keep their sets

Five mutants survive, 7, 10, 17, 92 and 95. Numbers 7, 92 and 95 are
release 2.2's survivors (``out_present`` of the metadata port, ``~m3_error``
and the counters' saturation), and 17 is release 2.2's survivor 16 on a
bank's macro (a read enable stuck at 1 at ``ren_in`` behind its gate). No
port-level run can tell these from the design, for the reasons in the
release history. Number 10 is new: a write gate's test enable stuck at 1,
which leaves the gate open and the macro's clock running while ``wen_in``
stays low, so the macro writes nothing and the ports see no change. Our
reset check now also requires a macro clock to stay low behind a closed
gate, and it fails on a reduced design with one tag write gate held open
that way (``tests/test_reset_x.py``). It passes on releases 2.2 and 4.0.

Closure
-------

The layout needed no ECO. The changes by class, with the flow's figures at
SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Class
     - Before
     - After
   * - macro arrangement
     - stacked banks: setup -34.7 ps at global route (drain into the PHY),
       5,501 tracks over capacity
     - one row: +8.0 ps, 2,081 tracks
   * - cache row period
     - 6.264 um channels: 18 M8 markers at one back-to-back edge
     - 5.861 um channels (nine strap pitches): 0 markers, setup +17.2 ps

Sign-off
--------

On the work build of commit 99d0922, ``signoff run --record`` of both
configurations gave SIGNOFF PASS (29 checks pass each; frozen, antenna,
levels, faults and record N/A) and wrote their rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole workload
     - Write phase (308.2 to 5,000 ns)
   * - power at SS
     - 138.44 mW (prediction 137.58, goal 130.7 to 144.5)
     - 183.07 mW
   * - static drop VDD, VSS
     - 1.58% (at ``u_phy``), 1.47%
     - 1.80% (at ``u_write_queue.g_data[4]``), 1.54%
   * - drop at the PHY's pins VDD, VSS (``make check-ir-phy``)
     - 1.58%, 1.47%
     - 1.58%, 1.46%
   * - setup at SS, hold at FF
     - +21.8 ps, +8.5 ps
     - as whole
   * - clock insertion, skew, SRAM pins behind gates (``make check-clock-tree``)
     - 322.8 ps, 57.0 ps at SS; 196.3 ps, 43.4 ps at FF
     - as whole
   * - SLVT, starting utilization (``make check-cell-mix``)
     - 5.77% of 58,257 cells, 53.00%
     - as whole

The prediction (``make c40-predict``) was computed after the two
arrangements' global routes and before any layout's power was read. The
sign-off's power is 0.6% over it and 16.39 mW over release 2.2's 122.05 mW. The prediction put 15.43 mW on the 8 macros' own figure and
leakage and 0.10 mW on their clocks and gates, so the layout's cells and
tree add about 0.9 mW. Over the write phase, where every write-queue port
and one bank's read ports are clocked in nearly every cycle, the drop peaks
at a write-queue macro as in release 2.2 (1.80% there), and the 16 cache
macros at the north edge add no peak.

Our own checks (``make checks-4.0`` on the work build) passed: scan shift
of 17,566 flops, the reset check with the banked gates, clock tree, cell
mix, latency 3 and 7 cycles, the drop at the PHY's pins in both windows,
both configurations' bumps (the PHY's six own sites as in release 2.2),
the abstract's pins against ``views/release_4_0_pins.csv``, the spare
cells and the floorplan check (53.00%, 3:2 within 2%).

Enable paths of the gates
-------------------------

``make c40-gate-paths`` reports, on the final layout with its SPEF, the worst
setup at SS and hold at FF into each of the 50 gates' enables, in both
modes, as release 2.2's record does:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode
     - Worst setup at SS
     - Worst hold at FF
   * - ``func`` (833.3 ps)
     - 54.4 ps, the read gate of ``g_way[3].g_bank[0].u_data``
     - 71.1 ps, the write gate of ``u_write_queue.g_data[7]``
   * - ``shift`` (10 ns)
     - 9,221.1 ps, the same gate
     - 71.1 ps, the same gate

The gates' clock pins see the clock between 234.4 and 249.7 ps at SS, and
the macro pins behind them at most 312.5 ps. The tightest enable is a cache
read gate, as in release 2.2 (69.0 ps there), and it keeps more than the
29 ps that the specification budgets.

Not run
-------

* No ATPG; the scan chains are stitched anew, so the chip's patterns
  change.
* Power and drop rest on the SRAM's typical-only view, like release 2.2's.
* The Murphi pipeline model was not run again (specification, section
  "1,024-entry metadata cache"), and no two-set model was written (design
  review H4); the bench run ``bank_updates`` and its broken copy stand for
  the bypass compare.
* The bench was not run at 1.125 GHz.

Release
-------

Release 4.0 is commit da1c2af. On a clean clone of it beside the lock
folder (``signoff lock``: LOCK PASS), ``make signoff-4.0`` applied the
patches, synthesized the derivative, built its layout to GDS, wrote its
views, ran the sign-off with ``signoff/kokopu_pfp_1200_cache1024.toml`` and
with ``signoff/kokopu_pfp_1200_cache1024_write_phase.toml``, and then our
own checks, in 53 minutes. Both verdicts were SIGNOFF PASS, with 30 checks
passing and frozen, antenna, levels and faults N/A with their reasons, and
``checks passed``. The figures are those of the work build above: setup
+21.8 ps at SS, hold +8.5 ps at FF, power 138.44 mW and 183.07 mW over the
write phase, ``md_entries`` 1024 and ``md_fills_warm`` 0, clock insertion
322.8 ps and skew 57.0 ps at SS, SLVT 5.77%, starting utilization 53.00%,
and at the PHY's pins 1.58% and 1.47% over the whole run and 1.58% and 1.46%
over the write phase.

Then ``signoff run`` of both configurations with ``--release`` on the same
build, run at once, gave SIGNOFF PASS with 30 checks passing, the same four
N/A and nothing left out (``not_run`` empty), in 23 and 21 minutes.

The final DEF of release 4.0,
``build/kokopu_pfp_1200_cache1024/final/kokopu_pfp.def``, has the sha256
checksum
``34d30d52adced7bd0a097ae21d4edef2058aa505d527648b965c7942333826be``, in the
release build and in the work build alike (``make check-release-4.0``).

The older releases after the last change to the scripts they share: on a
clean clone of commit da1c2af, ``make signoff`` built release 2.2 and gave
SIGNOFF PASS with 30 checks passing and every own check passing (46
minutes), and ``make check-release-2.2`` then matched the checksum of
``runs/release_2_2.rst``. On the work build, ``make check-release-3.0``,
``check-release-2.1``, ``check-release-2.0`` and ``check-release-1.3`` passed
after the flow scripts' last change (the floorplan script at commit bd915a6), the last one
with release 1.3's LEF pins.

``.ci/run`` on a clean clone with an empty HOME: 18.2 minutes at commit
3922ceb with both release runs going on the machine and without release
3.0's layout steps, 12.2 minutes alone at commit b4a293a, and 14.9 minutes
alone at commit 2ccbca5 with release 3.0's steps back in, all with exit 0.
