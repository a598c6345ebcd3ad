=============================================================
Releases 2.3, 3.1 and 4.1: request bits through an hclk reset
=============================================================

An ``hclk`` reset cleared the bits that travel with a ``COMMAND`` or
``INJECT`` request on the same edge as the request. ``clk`` takes a request
up to three of its periods after the request rises, so a reset whose first
edge came right after the write's data phase could leave ``clk`` acting on
bits that were changing. The mend (``eco/request_hold.patch``) loads the
command bits only with the write that raises the request and gives them no
reset, and gives ``clk`` its own copy of INJECT's fields, loaded by every
``INJECT`` write accepted while ``INJ_BUSY`` is 0 (whatever its ``GO`` and
``TARGET``) and never reset, while the fields that ``INJECT`` reads keep
their reset. It adds 18 flops. Releases 2.2, 3.0 and 4.0 were laid out again
with it as releases 2.3, 3.1 and 4.1, from synthesis on, in their own
outlines, pins and grids. This record gives the bench's check and its
failure on the old sources, the trials, the layouts and the release runs.

The check and its failure on release 2.2
----------------------------------------

``eco/request_hold_bench.patch`` adds a checker (``tb/kokopu_pfp_request_check.sv``)
that is bound into ``error_log``: at an ``hclk`` edge none of the travelling
bits may change while the request was high before the edge or either flop of
its synchronizer on ``clk`` holds a 1. The runs ``hclk_reset_command`` (12
cases) and ``hclk_reset_inject`` (48 cases) put the ``hclk`` reset's first
edge on the edge after the write's data phase, at six ``clk`` phases each,
and compare what ``clk`` did with what was written. ``make
check-new-runs-2.3`` runs both on release 2.2's sources with the checker and
``+request_check``:

.. code-block:: text

   hclk_reset_command: fails: ERROR cycle 511: command_snapshot, command_clear of the command
     request changed at hclk edge 180 with the request at 1 and its synchronizer at meta 1, sync 1
   hclk_reset_inject: fails: ERROR cycle 449: inject_bit_a of the injection request changed at
     hclk edge 158 with the request at 1 and its synchronizer at meta 1, sync 1

At 833.3 ps the same runs fail at edges 177 and 158. Without the checker,
the injection run's own compare also fails on release 2.2 in 8 of its 48
cases, where ``clk`` armed the flip from the cleared bits (``BIT_A`` 0,
``TARGET`` 0): ``INJECT 80000040 ... CORR_CTRL 1 ... are not the written
flip (syndrome 01 on bus 1 ...)``. In zero delay every command was carried
out whole, so only the checker shows the command's fault. On releases 2.3
and 4.1 the hclk reset runs, the three ``ack_hold`` runs, ``ahb`` and
``clk_reset`` pass under the checker (``make check-request-hold-2.3`` and
``-4.1``).

Trials
------

The first bench patch bound the checker from the bench's own file, and the
sign-off's design check refused it (``bench/inside: 1 places where the bench
reaches inside the design``). The checker moved to a file that only our own
runs compile, and the runs keep their end-to-end compares in the sign-off's
bench. The same runs then failed at the grade's period with ``no hclk edge
found in phase slot 0``: at 833.3 ps three ``clk`` periods equal one
``hclk`` period, so the phases never drift. A run may now stretch one low
phase of ``hclk``, and the slot search does so by a sixth of a ``clk``
period. The command cases then reached the next ``clk`` edge 75 to 677 ps
after the data phase, over every slot.

Release 4.1's views failed our arc check at SS: the router's model gave
``md_req_ready`` a hold of 235.68 ps where flat timing gives 237.93 ps
(the path from the port ends at ``u_metadata_port.count[3]`` with 366.1 ps
of clock). Its views raise every setup and hold requirement by 3 ps
(``VIEW_CHECK_GUARD``), and the check passes at every corner, with SS hold
0.75 to 3.0 ps and setup 3.0 to 3.4 ps above flat timing.

Synthesis gave 40,384 cells for release 2.3 against 39,823 for release 2.2
on the same tools (area 14,602.4 against 14,587.7 um²), the mapping moving
with the 18 new flops. The cache patch applied to release 2.3's copy with a
fuzz of 1 in its plusargs hunk, whose last context line the new runs change.

Layouts
-------

Each layout ran once, from synthesis to GDS in about eight minutes at four
threads, with no change of settings and no ECO. ``signoff run --record`` of
the whole-workload configurations on the work build of commit eb01072 gave
SIGNOFF PASS for all three, and so did the write-phase configurations of
releases 3.1 and 4.1 (29 checks pass each; frozen, antenna, levels, faults
and record N/A). Release 2.2's write phase is not a configuration of its
own, so its cells stay empty. The older releases' figures are their
records'.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (sign-off)
     - 2.2
     - 2.3
     - 3.0
     - 3.1
     - 4.0
     - 4.1
   * - setup slack at SS (ps)
     - +21.1
     - +10.8
     - +17.8
     - +9.2
     - +21.8
     - +17.4
   * - hold slack at FF (ps)
     - +8.6
     - +8.0
     - +6.8
     - +5.8
     - +8.5
     - +7.8
   * - synthesized cells
     - 39,805
     - 40,366
     - 39,805
     - 40,366
     - 39,816
     - 40,162
   * - cell area (um²)
     - 10,345.2
     - 10,501.1
     - 10,306.2
     - 10,317.5
     - 10,481.9
     - 10,611.8
   * - power on the workload at SS (mW)
     - 122.05
     - 122.96
     - 122.31
     - 122.47
     - 138.44
     - 138.49
   * - static drop, VDD and VSS (%)
     - 1.59, 1.47
     - 1.59, 1.47
     - 1.13, 1.53
     - 1.23, 1.54
     - 1.58, 1.47
     - 1.58, 1.47
   * - power over the write phase at SS (mW)
     -
     -
     - 166.85
     - 167.16
     - 183.07
     - 183.16
   * - static drop over the write phase, VDD and VSS (%)
     -
     -
     - 1.69, 1.62
     - 1.84, 1.62
     - 1.80, 1.54
     - 1.81, 1.55
   * - router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Release 2.3's worst setup path runs from ``host_rd_ready`` (the port's
445 ps budget) into the return buffer's output registers, a path that the
mend does not touch. Its 10 ps less than release 2.2 comes from the new
synthesis and placement and was not traced further. Coverage is 99.4% of
lines and 99.1% of branches, and mutants are caught at 93.3% and 90.0%
(release 4.1: 90.0% and 90.0%), with the survivors of the older releases.

Own checks on the work build
----------------------------

``make checks-2.3`` passed on the work build: scan shift over the 16 chains,
the reset check with the SRAM gates, the clock tree (insertion 313.0 ps at
SS and 186.3 ps at FF, skew 57.7 and 36.0 ps), cell mix (SLVT 7.22% of
58,612 cells, starting utilization 53.32%), latency, the drop at the PHY's
pins (1.59% and 1.47%), the abstract's pins against release 1.3's table,
grid, spares, the hclk reset runs under the request check, and the power
check, which built release 2.1 to measure both alike: 74.93 mW at idle
against release 2.1's 184.64 mW, 0.406 of it. The clock tree check of
releases 3.1 and 4.1 on the work build read 286.5 and 320.3 ps of insertion
at SS, 173.7 and 195.9 ps at FF, and 55.4 and 57.0 ps of skew at SS.

On the work build, releases 3.1 and 4.1 start at 69.46% and 53.10%, with
SLVT at 7.69% and 5.96% of their cells, and their drop at the PHY's pins is
1.03% and 1.54% (3.1) and 1.58% and 1.47% (4.1) on VDD and VSS over the
whole workload, 1.03% and 1.53%, 1.58% and 1.46% over the write phase.

Release runs
------------

Release 2.3 is commit 2215532, and releases 3.1 and 4.1 are commit 705d4b5,
which adds the write phase's record rows and a label of the power check,
nothing that the layouts read. Each was built in a clean clone beside the lock folder (LOCK
PASS), with an empty build folder. The three builds ran at once on the
machine's 15 cores, with the ``--release`` runs beside them, so their times
are long.

``make signoff`` on the clone of 2215532 gave SIGNOFF PASS for
``kokopu_pfp_2_3`` (30 checks pass, the record among them; frozen, antenna,
levels and faults N/A) and ``checks passed``, in 153.5 minutes, of which the
power check's build of release 2.0 and 2.1 took a large part.
``make signoff-3.1`` on the clone of 705d4b5 gave SIGNOFF PASS for
``kokopu_pfp_3_1`` and ``kokopu_pfp_3_1_write_phase`` (30 checks pass each)
and ``checks passed``, in 140.1 minutes. ``make signoff-4.1`` on its own
clone of 705d4b5 gave SIGNOFF PASS for ``kokopu_pfp_4_1`` and
``kokopu_pfp_4_1_write_phase`` (30 checks pass each) and ``checks passed``,
in 155.7 minutes. The own checks' figures equal those of the work build
given above.

The ``--release`` runs went out of memory: with five sign-off runs at once
each held about 5.8 GB, and the kernel stopped release 2.3's first run and
one of release 4.1's. Those of releases 3.1 and 4.1 that were still running
were then stopped to keep the ``make`` runs going. Release 2.3's second ``--release`` run, on the same build, gave SIGNOFF
PASS (30 checks pass; frozen, antenna, levels and faults N/A) with nothing
left out. One of release 3.1's whole workload was started again and had not
ended when this round's work was landed, so no ``--release`` verdict of
releases 3.1 and 4.1 is recorded. A ``--release`` run adds the release bars, under which
nothing may be open.

The final DEF of release 2.3 from ``make signoff``,
``build/release_2_3/final/kokopu_pfp.def``, has the sha256 checksum
33c8343e1f078a1c17cee4bff43cfd165e10de8796ea29ee02b312dfc0ddcb70, the same
as the work build's.

The final DEF of release 3.1 from ``make signoff-3.1``,
``build/release_3_1/final/kokopu_pfp.def``, has the sha256 checksum
e631475451c965af44b60b76f01ca8d1178e043794092def8025ae9350448985, the same
as the work build's.

The final DEF of release 4.1 from ``make signoff-4.1``,
``build/release_4_1/final/kokopu_pfp.def``, has the sha256 checksum
805b1533ebc134eaa764e1c6d85264b6b43665c9909d215f5d956dc1ed7c4301, the same
as the work build's.

Crossing reasons after the release runs
---------------------------------------

The five configurations gave the four injection copy registers
(``u_register_file.request_target_q``, ``request_bit_a_q``,
``request_bit_b_q``, ``request_double_q``) the reason that only the
``INJECT`` write that raises the request loads them. The register file loads
them on every ``INJECT`` write accepted while ``INJ_BUSY`` is 0, also one
with ``GO`` = 0 or a ``TARGET`` of 3, 5, 6 or 7, which raises no request.
Their reason now says so; the specification's section "Clocks, modes and
resets" and the release history were corrected with it. The RTL, the
constraints and the layouts did not change. The verdicts above were given
with the former wording. With the corrected configurations, ``signoff run
signoff/<configuration>.toml --only crossings`` with an ``--out`` folder of
its own on the work builds of releases 2.3, 3.1 and 4.1 passed the
crossings check for each of the five (SIGNOFF PARTIAL, that check alone
run). No whole sign-off run was made with the corrected configurations.
