Release 2.1
===========

Release 2.1 is revision 0x03 of the register map at 1.2 GHz. It holds the
acknowledge of the snapshot-and-clear command (``command_ack_q``) and of an
injection request (``inject_ack_q``) through a ``clk`` reset for as long as
the synchronized request stays asserted, so a command that was carried out
just before the reset is not carried out again after it, and ``ID`` reads
0x4B50_0308. Its sources are release 1.3's patched copy with a second patch,
``eco/ack_hold.patch``, applied by ``make eco21-source`` under
``build/eco21/src``.

Function and testbench
----------------------

The RTL part of ``eco/ack_hold.patch`` changes the reset branches of both
acknowledge registers in ``error_log`` and gives revision 0x03 in
``register_file``. The injection's reset branch was widened once after the
first runs (see "The edge after the flip" below). The patch also changes
the following files of the copy:

* ``design.json`` names the RTL and bench under ``build/eco21/src``. The
  sign-off allows twelve runs and release 1.3 already has twelve, so the new
  runs follow ``tag_errors`` in its entry,
  ``+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject``.
  The bench now takes a list of runs after ``+test=`` and runs them in turn.
* ``tb/tb_pkg.sv`` has ``ID_VALUE`` 0x4B50_0308, and the bench records the
  ``clk`` and ``hclk`` edge at which each AHB data phase ends. The ID checks
  of ``ahb`` and ``tag_errors`` read ``ID_VALUE``, which was the only other
  place that knew the revision.
* ``tb/kokopu_pfp_tests.sv`` has the three new runs below.

``model/`` and ``formal/`` are not changed. The Python reference model keeps
a tag injection armed until an install and has no acknowledge, no command and
no ``ID``. The Murphi models cover the poison ordering and the metadata
pipeline, not the register crossings.

The runs drive the ports only and time every window from them. Let *n* be
the first ``clk`` edge after the ``hclk`` edge that ends the data phase of
the ``COMMAND`` or ``INJECT`` write, and *k* the first edge at which the
``clk`` logic is reset (*A* + 2) less *n*. Two synchronizer edges and one
for a late resolution put the command on edge *n* + 2 or *n* + 3, so it is
carried out before the reset when *k* is 4 or more and after it when *k* is
2 or less. For an injection of check bit 6 into the address word of the
next queued line, the flip is known to be made before the reset when a
write was taken two ``hclk`` cycles or more after the data phase and its
address word reached the queue (two edges after its transfer, port
interface document, section "Latency") before edge *A* + 2. A snapshot
shows whether the command was carried out before the reset (the counters of
before it), after it (0) or not at all (an older copy, which differs from
both). ``CORR_CTRL`` after the reset counts the flips made after it. Every
``clk`` reset is also followed by a host write offered in cycle *R* + 2,
which must be taken by *R* + 4, and every ``hclk`` reset by an access in
cycle *H* + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``ack_hold_command``
     - ``SNAPSHOT`` and ``CLEAR`` in traffic of one write every third cycle
       and one read every sixth. A 4-edge and a 9-edge ``rst_n`` pulse are
       swept over every ``clk`` edge from *k* = -5 to 19, and the write is
       swept in ``hclk`` steps over a 48-edge reset from *k* = 21 to -51.
       The command must be carried out once, before or after the reset as
       above. Then a 4-cycle and a 6-cycle ``hresetn`` pulse are swept from
       one ``hclk`` edge before the data phase ends to 9 after it, and a
       snapshot written in cycle *H* + 1 must show whether the clear was
       carried out (always from 2 edges on). Last, an ``hclk`` reset inside
       a ``clk`` reset that holds an acknowledge must release it, so that a
       ``COMMAND`` in cycle *H* + 1 is carried out once after the ``clk``
       reset.
   * - ``ack_hold_inject``
     - The same four sweeps for ``INJECT`` (``TARGET`` 2), and first a sweep
       of a 4-edge reset over the 16 edges after one flipped write, from
       late to early. A flip made before the reset must not be made again
       after it, one that could not have been made must be made once after
       it, and ``INJ_BUSY`` must fall.
   * - ``ack_hold_tag_inject``
     - Design review T8. An ``hclk`` reset leaves a ``TARGET`` 4 injection of
       bit 40 (not stored) armed, and an ``INJECT`` of bit 3 written in
       cycle *H* + 1 ends with the old flip: the install is clean, and so is
       a second one. Then a 4-edge ``clk`` reset is swept over the 16 edges
       after the fill is due. A fill taken 6 edges or more before the reset
       must not let bit 3 flip the first install after it, and a fill not
       taken must.

The command sweep at the 4-edge reset prints the step that each offset hits:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - *k*
     - Step
     - Carried out
   * - -5 to 1
     - request not yet seen
     - after the reset
   * - 2
     - request seen
     - after the reset
   * - 3
     - command carried out
     - before the reset
   * - 4 to 12
     - acknowledge on its way
     - before the reset
   * - 13 to 19
     - acknowledge seen on ``hclk``
     - before the reset

``make check-new-runs-2.0`` runs the three runs on release 2.0's RTL
(``build/eco3/src/rtl``) with release 2.1's bench and passes only if each of
them fails there. It passed. The first failing line of each, as printed:

.. code-block:: text

   ack_hold_command: ERROR cycle 9783: command, clk reset 13 edges after the write starts, first reset
     edge at n + 4 (acknowledge on its way): the snapshot holds CORR_CW 0, expected 3 from before the
     reset, so the command ran again after it
   ack_hold_inject: ERROR cycle 4048: injection, clk reset 9 edges after the flipped write is due, first
     reset edge at n + 18 (flip written 7 edges before, acknowledge on its way): 1 flips counted after
     the reset, expected 0
   ack_hold_tag_inject: ERROR cycle 4944: T8, clk reset 6 edges after the fill is due: the fill was taken
     6 edges before the first reset edge, and the INJECT written after the hclk reset flipped the install
     after the reset as well

On release 2.0 the command ran twice at *k* = 4 to 6 of the 4-edge sweep
(with 9 edges the acknowledge reached ``hclk`` first), the flipped write
sweep failed at 7 edges and the general injection sweep at one, and T8 at 6
and 7 edges. Six hand-made faults of the two new reset terms, each in a copy
of release 2.1's RTL with the injection's term in its planned form, each
failed a run beside the edge below: the acknowledge held whatever the
request, set by the request alone, or ORed with the request instead of
ANDed, each for the command and for the injection. They were not made again
on the widened injection term.

The edge after the flip
~~~~~~~~~~~~~~~~~~~~~~~

With the reset branches that section "Fix at gate level" of the
specification plans (``inject_ack_q <= inject_ack_q && inject_request_sync``),
``ack_hold_inject`` failed on revision 0x03 at one edge of the flipped-write
sweep:

.. code-block:: text

   ERROR cycle 113386: injection, clk reset 3 edges after the flipped write is due, first reset edge at
     n + 12 (flip written 1 edges before, acknowledge on its way): 1 flips counted after the reset,
     expected 0

The word takes the flip on the last edge before the reset. The site
registers that it is done on that edge, and the error log would set the
acknowledge on the next one, which is the reset's first edge. The reset
branch cleared the armed flag and left the acknowledge low, so the request,
still up, armed the injection again after the reset, and the injection was
made twice: on the word that the reset drops and on the first word after
it. The command has no such edge, because ``apply`` sets its acknowledge on
the edge that copies and clears.

The reset branch of the injection now also takes a done that arrives on the
reset's first edge:

.. code-block:: systemverilog

   inject_ack_q <= (inject_ack_q || (inject_armed_q && inject_applied)) && inject_request_sync;

With it, ``make function-2.1`` passes (below), and the planned form stays
in the record as the first trial. A reset whose first edge falls on the
flip edge itself still clears the site's done flag, so the injection is
armed again after the reset. The word flipped on that edge goes into state
that the same reset clears at every current site, so the ports see one
flip, made after the reset. The specification (section "Revision 0x03")
lists this as a weakness that rests on the sites.

Sign-off figures
~~~~~~~~~~~~~~~~

``make function-2.1`` runs ``signoff run signoff/kokopu_pfp_1200_eco.toml
--only lock,design,bench,coverage,mutants --out build/signoff/function_2_1
-j 4``. On commit d2d727b, in the work tree beside the specification's lock
folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 232 s

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Result
     - Bar
   * - bench
     - 16 of 16
     - every run passes
   * - coverage, lines
     - 99.4%
     - 90%
   * - coverage, branches
     - 99.0%
     - 90%
   * - mutants, all modules
     - 93.3%
     - 85%
   * - mutants, control logic
     - 90.0%
     - 70%

The four survivors are release 1.3's: ``pop | bypass`` stuck at 1 in
``metadata_port.out_present``, a data macro's read enable stuck at 1 at a tag
macro's pin, ``~m3_error`` stuck at 1 in ``metadata_cache.m3_send``, and the
counters' saturation value stuck at 1. None is in the new logic, and the draw
put no mutant on the two new terms. The hand-made faults above, and the
planned form of the injection's term, each failed a new run. The twelve runs
take about 2.5 s together in the sign-off's build.

The plan
--------

``make eco21-plan`` synthesizes the patched RTL at 833.3 ps and runs
``scripts/eco_spares.py`` on release 2.0's routed netlist and DEF. Three
endpoints change, and the plan proved equal to the new synthesis, register
by register with ``scan_en`` at 0, before the layout was touched (0.1 min).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare (type)
     - Place (um)
     - Pins
   * - ``spare_15_AOI21x1_0`` (``AOI21x1``)
     - 74.952, 100.980
     - A1 ``_17277_`` (reset synchronizer, QN), A2 ``_17301_``
       (``command_ack_q`` QN), B ``_17302_`` (``u_command_sync.sync_q`` QN),
       Y to ``command_ack_q`` D
   * - ``spare_19_OAI21x1_0`` (``OAI21x1``)
     - 82.728, 94.770
     - A1 ``_21481_`` (the injection request), A2 ``_21479_`` (not reset),
       B ``_41222_`` (not armed and applied), Y to the next gate
   * - ``spare_16_OAI21x1_0`` (``OAI21x1``)
     - 75.600, 106.110
     - A1 ``_17418_`` (``u_inject_sync.sync_q`` QN), A2 ``_17308_``
       (``inject_ack_q`` QN), B the gate above, Y to ``inject_ack_q`` D
   * - ``spare_17_OAI21x1_1`` (``OAI21x1``)
     - 75.492, 113.940
     - A1 ``_19361_`` and A2 ``_19374_`` (decode nets of the old read
       multiplexer), B ``_19418_`` (the old bit 8 before its output
       inverter), Y to the output buffer of ``ahb_hrdata[8]``

``build/kokopu_pfp_1200_eco/plan/spares_used.tsv`` lists every spare with its
place and the net on each pin, and the hand-off list marks them used.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Count
   * - Changed endpoints
     - 3
   * - Spares used
     - 4
   * - New nets
     - 4
   * - Pins reconnected
     - 19
   * - Nets routed anew (the four new nets, the ten leaves, the three old
       nets that lost a pin, four tie nets that lost loads, and the old
       ``inject_ack_q`` D net, which keeps its driver alone)
     - 22
   * - Cells added, removed, resized or moved
     - 0
   * - Cells left with their output unread (``_41975_``, the inverter
       that fed ``ahb_hrdata[8]``'s buffer, and ``_63190_``, the old D
       gate of ``inject_ack_q``)
     - 2

The goals of ``signoff/kokopu_pfp_1200_eco.toml`` carry these counts:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
``nets_rerouted`` 22. ``make check-eco-counts`` counts them again from the
build.

Trials
------

* The first apply stopped with ODB-0370, because the spares are
  ``dont_touch``. The apply now lifts the mark for each connection and puts
  it back.
* The first splice stopped on the old D net of ``inject_ack_q``, which has
  no wiring once its only load has moved. A net left with its driver alone
  now keeps none.
* The first plan mapped every cone from the new synthesis: 20 spares, 59
  nets, with the whole read multiplexer of ``ahb_hrdata[8]`` in 18 gates
  over 22 leaves. It routed without a violation and its proofs passed. Its
  first sign-off trial read release 2.0's RTL through the design file, and
  ``rtl`` failed on exactly the three changed endpoints (``ahb_hrdata[8]``,
  ``command_ack_q``, ``inject_ack_q``), which the second patch's design file
  then mended. The design review (E8) found that one ``OAI21`` over the old
  multiplexer's nets gives bit 8, so the plan now tries one spare gate over
  existing nets before it maps a cone: 3 spares and 17 nets.
* With the injection's term widened (see "The edge after the flip"), no
  single gate fits its endpoint, and the first mapping of its cone stopped
  on a leaf that appeared twice once a polarity was flipped. With that
  mended the plan is the one above.

Paths through the rerouted nets
-------------------------------

``make eco21-paths`` reports the worst setup slack at SS and hold slack at
FF through each rerouted net in the functional mode, in the flow's own
timing (not the sign-off's), on release 2.0 and on release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - Setup 2.0 (ps)
     - Setup 2.1 (ps)
     - Hold 2.0 (ps)
     - Hold 2.1 (ps)
   * - ``_17277_`` and ``_21479_`` (reset synchronizer)
     - 135.4
     - 76.8
     - 19.2, 65.9
     - 20.4, 72.0
   * - ``_17302_`` (command request QN)
     - 169.9
     - 147.4
     - 15.5
     - 25.5
   * - ``_17418_`` and ``_21481_`` (injection request)
     - 475.6
     - 404.1
     - 15.7, 42.6
     - 25.1, 71.0
   * - ``_41222_`` (armed and applied)
     - 313.8
     - 242.4
     - 52.3
     - 73.7
   * - ``command_ack_q`` D (new)
     - none
     - 607.3
     - none
     - 32.2
   * - ``inject_ack_q`` D (new)
     - none
     - 242.4
     - none
     - 34.8
   * - ``ahb_hrdata[8]`` buffer input (new)
     - none
     - 910.7
     - none
     - 97.0

Every other rerouted net keeps more than 400 ps of setup and 25 ps of hold.
The two reset nets lose 58.6 ps of setup to the branch to
``spare_15_AOI21x1_0`` and ``spare_19_OAI21x1_0``, near the error log, and
keep 76.8 ps. The block's worst slack in the flow's timing is +12.2 ps setup
and +8.6 ps hold on both releases.

Before and after
----------------

Figures of release 2.0 from ``runs/release_2_0.rst``, of release 2.1 from
``make signoff`` on the release clone of commit 0c24f69 (sign-off and
``make checks``), whose final DEF is the same byte for byte as the one of
the ``--record`` run before it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, worst mode and corner (SS)
     - +7.1 ps
     - +9.5 ps
   * - Hold slack, worst mode and corner (FF)
     - +8.6 ps
     - +8.6 ps
   * - Paths through the rerouted nets, least setup slack (flow timing)
     - 135.4 ps
     - 76.8 ps (the reset synchronizer's nets)
   * - Clock insertion and skew at SS (``make check-clock-tree``)
     - 308.2 ps, 50.2 ps
     - 308.2 ps, 50.2 ps
   * - Clock insertion and skew at FF
     - 182.6 ps, 30.1 ps
     - 182.6 ps, 30.1 ps
   * - Static drop at SS, VDD and VSS
     - 1.77%, 1.62%
     - 1.77%, 1.62%
   * - Drop at the PHY's pins, VDD and VSS
     - 1.60%, 1.48%
     - 1.60%, 1.48%
   * - Workload power at SS
     - 191.8 mW
     - 191.8 mW
   * - Signal wire length
     - 591,833 um
     - 592,015 um
   * - Placed cells, SLVT share
     - 57,246, 5.58%
     - 57,246, 5.58%
   * - Spare cells free (used)
     - 345 (0)
     - 341 (4)

The worst setup path of the sign-off is the same as in release 2.0
(``host_rd_ready`` into ``u_read_path.u_return_buffer.reserved[4]``), and
its slack rose by 2.4 ps although the ECO routes no net of it. The input's
budget counts from a clock arrival that the sign-off takes at a reference
register of its own choosing, and the sign-off extracts the whole layout
again. We have not traced which of the two moved, and we do not count the
2.4 ps as margin.

Release run
-----------

On a fresh clone of commit 0c24f69 beside the specification's lock folder,
``make signoff`` built release 2.0 with the grade's flow (its final DEF has
the checksum that ``runs/release_2_0.rst`` records), applied both patches,
synthesized revision 0x03, planned the ECO and proved the plan, applied,
routed and finished it, proved the final netlist, wrote the GDS and the
hand-off views with their checks (the spare list with the four used spares),
ran the whole sign-off with ``signoff/kokopu_pfp_1200_eco.toml`` and then
our own checks, in 34.4 minutes. The verdict is SIGNOFF PASS, and ``make
checks`` passed. The summary, as printed (the figures line cut short)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  crossings    10 of 10 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  frozen       9 of 9 items passed, 203 s
   PASS  design       14 of 14 items passed, 204 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  macros       11 of 11 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  bench        16 of 16 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 452 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  exceptions   3 of 3 items passed, 1210 s
   PASS  constrained  19 of 19 items passed, 1210 s
   PASS  clocks       16 of 16 items passed, 1210 s
   PASS  sdc          21 of 21 items passed, 1211 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_lanes=8 bench_write_gbps=76.8 bench_read_gbps=76.8 bench_write_latency_cycles=3 bench_re
   SIGNOFF PASS kokopu_pfp_1200_eco: 31 passed; not applicable: antenna, levels, faults

The ``frozen`` check held base layers, clock tree, ports, pins, pin order,
outline and M8, V8 and M9 to release 2.0's final DEF, and ``goals`` the
counts (0, 0, 0, 0 and 22 nets rerouted). Our own checks on the same build:
scan shift through all 16 chains of release 2.0's record on the new netlist
(17,563 scan flops), reset X on the patched RTL, clock insertion and skew as
above, SLVT 5.58% of 57,246 cells, starting utilization 53.23% with revision
0x03's synthesized cells, latency 3 and 7 cycles, the drop at the PHY's pins
1.60% and 1.48%, the bump array and the PHY sites' keep-outs, the abstract's
1,464 pins against release 1.3's table (which release 2.0 also matches), M8,
V8 and M9 against release 1.2's, the spare pool with the four used spares on
the plan's nets and the other 341 tied and open, every other net, cell and
pin against release 2.0 (60,577 nets), the plan's counts against the goals,
the masks (12 layers differ, all of them M2 to M7 and V1 to V6, no base
layer), and the scan chains traced in both netlists (16 chains, the same
flop for flop).

The final DEF of the release build, ``build/kokopu_pfp_1200_eco/final/kokopu_pfp.def``,
has the sha256 checksum
``82fe0e0e2b4698ab98ddce09a03182eea03466ea3e882e013e88c5a111971ba4``, the same
as the work tree's build.

Then ``signoff run signoff/kokopu_pfp_1200_eco.toml --release -j 8 --out
build/signoff/release`` on the same build gave SIGNOFF PASS, 31 passed, with
``not_run`` empty in its report (21.1 minutes).

Releases 2.0 and 1.3 after release 2.1's changes
------------------------------------------------

Release 2.1 changed shared scripts (``scripts/eco_route.py``,
``scripts/eco_counts.py``, ``scripts/spare_cells.py``, ``scripts/checks.mk``
and the Makefile), so both earlier releases were built and signed off again
on clean clones of commit 8244186 beside the lock folder:

* ``make signoff-2.0`` (new with this release): SIGNOFF PASS with
  ``signoff/kokopu_pfp_1200.toml`` (30 checks pass, N/A for frozen, antenna,
  levels and faults), ``make checks-2.0`` passed, and the final DEF has the
  checksum that ``runs/release_2_0.rst`` records (26.6 minutes after the
  grade's layout was built).
* ``make signoff-1.3``: SIGNOFF PASS with ``signoff/kokopu_pfp_eco3.toml``
  (31 checks pass, N/A for antenna, levels and faults), ``make checks-1.3``
  passed, the final DEF has the checksum of ``runs/release_1_3.rst``, and the
  abstract's pins are those of ``views/release_1_3_pins.csv`` (23.4 minutes
  after releases 1.0 to 1.3 were built).

Not run
~~~~~~~

* ``make model``: the formal models are unchanged.
* The bench at the 1.125 GHz period. Every run above used 0.8333 ns.
