============================
Kokopu-PFP release history
============================

``kokopu_pfp`` has had twelve releases, four at the specification's
1.125 GHz (releases 1.0 to 1.3), four of the 1.2 GHz grade (releases 2.0
to 2.3), the grade's compact derivative (releases 3.0 and 3.1) and its
derivative with a 1,024-entry metadata cache (releases 4.0 and 4.1). Each release is rebuilt
from a clean checkout of its commit by its own make target, which runs the
flow, writes the hand-off views, runs the sign-off command with the
release's own configuration and then our own checks. Only the sign-off's
verdict SIGNOFF PASS counts as signed off. Release 2.3 is the release to
use, release 3.1 is the same block for a chip with less room, and release
4.1 is the block for a DIMM with twice the persistent capacity per buffer.
Releases 1.0 to 4.0 keep the hclk reset fault that releases 2.3, 3.1 and
4.1 mend (see `The hclk reset fault of releases 1.0 to 4.0`_).

Every figure below names its release, commit and corner, and the run
record that holds the run.

Releases 2.3, 3.1 and 4.1
=========================

Releases 2.3, 3.1 and 4.1 are releases 2.2, 3.0 and 4.0 with the bits that
travel with a ``COMMAND`` or ``INJECT`` request kept through an ``hclk``
reset (specification, section "Clocks, modes and resets"). The command bits
have no reset and change only with the write that raises the request, and
``clk`` takes the injection's fields from a copy of its own without reset,
loaded by every ``INJECT`` write accepted while ``INJ_BUSY`` is 0, whatever
its ``GO`` and ``TARGET``, while the fields that ``INJECT`` reads keep their
reset. ``ID`` and every register read are unchanged. The change is
``eco/request_hold.patch`` after release 2.2's three patches, and the
bench's is ``eco/request_hold_bench.patch`` with the runs
``hclk_reset_command`` and ``hclk_reset_inject`` and the request check that
our own runs compile in. Release 4.1 adds release 4.0's two patches on top,
and release 3.1 lays out release 2.3's netlist.

Each is a new layout from synthesis on, in its older release's outline,
pins, grid, bump array and PHY sites, with the same settings and no ECO.
``flow/release23.mk`` runs the older releases' targets with the new sources,
build folders and configurations (``signoff/kokopu_pfp_2_3.toml``,
``kokopu_pfp_3_1.toml``, ``kokopu_pfp_3_1_write_phase.toml``,
``kokopu_pfp_4_1.toml`` and ``kokopu_pfp_4_1_write_phase.toml``), whose
crossing reasons give what the mended register file does. Release 4.1's
views raise every setup and hold requirement by 3 ps (integration notes,
section "Timing model"). The layout picture of the project
(``doc/layout.png``) is release 2.3 after routing, and ``doc/layout_3_1.png``
and ``doc/layout_4_1.png`` show releases 3.1 and 4.1.

Release 2.3 is commit 2215532, and releases 3.1 and 4.1 are commit 705d4b5,
which adds only record rows and a check's label. All three are signed off
at SS at 1.2 GHz. On clean checkouts, ``make signoff``, ``make signoff-3.1`` and ``make signoff-4.1``
built them to GDS, wrote their views, ran the sign-off with their
configurations and then our own checks. Every verdict was SIGNOFF PASS, with
30 checks passing and four reading N/A with their reasons, and every own
check passed. The ``--release`` runs and what became of them are in the
record. The runs,
the figures against releases 2.2, 3.0 and 4.0 and the final DEFs' checksums
are in ``runs/release_2_3.rst`` (``make check-release-2.3``,
``check-release-3.1`` and ``check-release-4.1``).

Release 4.0
===========

Release 4.0 is release 2.2's function with a metadata cache of 1,024
entries, 4 ways of 256 sets, each way's tag and data store in two banks of
one macro each, 25 SRAMs in all (specification, section "1,024-entry
metadata cache"). The bank is ``LA[10]``, an op clocks the read ports of its
own bank alone, the select sits in M1 and adds no cycle, and the tag word's
freed bit holds the bank. Revision 0x04 reads ``ID`` 0x4B50_0408 and adds
``MD_ENTRIES`` at 0x034 (port interface document, section "Revision
0x04"). The change is ``eco/cache_1024.patch`` after release 2.2's three
patches, and the bench's is ``eco/cache_1024_bench.patch`` with six new
runs. The review of the plan is design review H1 to H7.

The layout is new, in a 3:2 die of 220.644 x 149.040 um (32,884.8 um²,
53.00% at RTL freeze, commit f7bd51e). The write queue keeps release 2.2's
places, so the M9 straps, the bump array's pitch, origin and offset, and the
PHY's six own sites are release 2.2's. The 16 cache macros stand in one row
along the north edge at nine strap pitches a pair, chosen over stacked
banks at global route (``runs/release_4_0.rst``). Power is signed off
against its prediction from the RTL's access counts (137.58 mW), and the
drop over the whole workload and over its write phase, in two
configurations that must both pass.

Release 4.0 is commit da1c2af and is signed off at SS at 1.2 GHz in both
configurations. On a clean checkout of that commit, ``make signoff-4.0``
applied the patches, synthesized the derivative, built its layout to GDS,
wrote its hand-off views, ran the sign-off with
``signoff/kokopu_pfp_1200_cache1024.toml`` (the whole workload) and with
``signoff/kokopu_pfp_1200_cache1024_write_phase.toml`` (the write phase
alone) and then our own checks, in 53 minutes. Both verdicts were SIGNOFF
PASS, with 30 checks passing and four reading N/A with their reasons, and
every own check passed. ``signoff run`` of both configurations with
``--release`` on the same build also gave SIGNOFF PASS with nothing left out
(23 and 21 minutes, run at once). The runs are recorded in
``runs/release_4_0.rst``, and its final DEF rebuilds byte for byte (``make
check-release-4.0``).

.. list-table:: Release 4.0 against the grade's targets (work build of commit 99d0922, the sign-off's
   figures at the corner named)
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Release 4.0
   * - Die area, shape, starting utilization
     - 31,500 to 35,500 um², 3:2, 53%
     - 32,884.8 um² (220.644 x 149.040 um), aspect 1.480, 53.00%
   * - Entries, warm fills of the two-pass run
     - 1,024, 0
     - 1,024 (``MD_ENTRIES``), 0 (release 2.2: 696)
   * - Setup of ``clk`` at 833.3 ps (worst mode)
     - slack 0 or more
     - +21.8 ps at SS
   * - Hold (worst mode)
     - slack 0 or more
     - +8.5 ps at FF
   * - Clock insertion and skew over every ``clk`` sink, SRAM pins behind
       their gates counted
     - 350 ps, 80 ps
     - 322.8 ps and 57.0 ps at SS, 196.3 ps and 43.4 ps at FF
       (``make check-clock-tree``)
   * - Port budgets and PHY pin timing, ``hclk``, scan shift
     - met
     - met in ``func`` and ``shift`` at SS, TT and FF
   * - Static drop, whole workload
     - 2% a rail at SS
     - 1.58% VDD, 1.47% VSS; the PHY's pins 1.58%, 1.47%
   * - Static drop, write phase (308.2 to 5,000 ns)
     - 2% a rail at SS
     - 1.80% VDD, 1.54% VSS; the PHY's pins 1.58%, 1.46%
   * - Power over the whole workload at SS
     - 130.7 to 144.5 mW (the prediction, 137.58 mW, within 5%)
     - 138.44 mW; 183.07 mW over the write phase
   * - SLVT share
     - 25% or less
     - 5.77% of 58,257 cells
   * - Line rate and latency
     - 9.504 GB/s a lane, 7 cycles
     - 9.6 GB/s a lane at 8 lanes, 3 and 7 cycles (RTL simulation)
   * - Router markers, DRC, LVS, equivalence
     - none, pass
     - 0, pass, pass, pass
   * - Coverage and mutants
     - 90%; 85% and 70%
     - 99.4% and 99.0%; 90.0% and 90.0%

Release 3.0
===========

Release 3.0 is release 2.2 in a compact outline, for a chip with less room:
the same patched sources and synthesized netlist, revision 0x03 and ``ID``
0x4B50_0308, laid out anew in a 3:2 die of 181.440 x 120.960 um (21,947.0
um², 77.1% of the grade's 28,456.4 um²) with its own pins, grid and bump
array (specification, section "Compact outline"). Four candidate outlines
from 85% down to 74% of the grade's area were judged at placement and global
route, and the 77% outline was taken as the smallest that met every figure
there with room left for routing and ECOs. The macro rows keep release 2.2's
order, the pins their edges, layers and order, and the PHY its place and
halo. The M9 straps are four a net to the SRAM pair period and 1.8 um wide,
and the bump array has a pitch of 17.238 um with a column of each net in
the PHY's halo, so the PHY has fifteen own sites where release 2.2 had six.
Release 3.0 does not drop into release 2.2's place.

The drop is signed off over the whole workload and, with a second
configuration, over its write phase, and both must pass. The first layout
with an array of four strap pitches missed 2% in both windows; the trials
that led to the final array are in ``runs/release_3_0.rst``. The review of
the plan is design review D1 to D15. Release 3.0 starts at 69.39%
utilization, not the requirements' 53%, because no 3:2 outline under the
area goal starts below 62.9%.

Release 3.0 is commit 20ab015 and is signed off at SS at 1.2 GHz in both
configurations. On a clean checkout of that commit, ``make signoff-3.0``
synthesized release 2.2's netlist, built the compact layout to GDS, wrote
its hand-off views, ran the sign-off with
``signoff/kokopu_pfp_1200_compact.toml`` (the whole workload) and with
``signoff/kokopu_pfp_1200_compact_write_phase.toml`` (the write phase alone)
and then our own checks, in 48.6 minutes. Both verdicts were SIGNOFF PASS,
with 30 checks passing and four reading N/A with their reasons, and every
own check passed. ``signoff run`` of both configurations with ``--release``
on the same build also gave SIGNOFF PASS with nothing left out
(24.8 and 25.5 minutes, run at once). The runs are recorded in ``runs/release_3_0.rst``, and
its final DEF rebuilds byte for byte (``make check-release-3.0``).

.. list-table:: Release 3.0 against the grade's targets (work build of commit a49de38, the sign-off's
   figures at the corner named)
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Release 3.0
   * - Die area, shape
     - at most 24,187.9 um², 3:2
     - 21,947.0 um² (181.440 x 120.960 um), aspect 1.500
   * - Setup of ``clk`` at 833.3 ps (worst mode)
     - slack 0 or more
     - +17.8 ps at SS
   * - Hold (worst mode)
     - slack 0 or more
     - +6.8 ps at FF
   * - Clock insertion and skew over every ``clk`` sink, SRAM pins behind
       their gates counted
     - 350 ps, 80 ps
     - 289.5 ps and 53.0 ps at SS (``make check-clock-tree``)
   * - Port budgets and PHY pin timing, ``hclk``, scan shift
     - met
     - met in ``func`` and ``shift`` at SS, TT and FF
   * - Static drop, whole workload
     - 2% a rail at SS
     - 1.13% VDD, 1.53% VSS; the PHY's pins 1.03% VDD, 1.53% VSS
   * - Static drop, write phase (308.2 to 5,000 ns)
     - 2% a rail at SS
     - 1.69% VDD, 1.62% VSS; the PHY's pins 1.03% VDD, 1.53% VSS
   * - Power over the whole workload at SS
     - at most 124.49 mW (release 2.2's 122.05 mW plus 2%)
     - 122.31 mW (+0.2%); 166.85 mW over the write phase
   * - SLVT share
     - 25% or less
     - 6.44% of 56,684 cells
   * - Starting utilization
     - 53% in the requirements
     - 69.39%, reported, not met (the area goal allows no less than 62.9%)
   * - Line rate and latency
     - 9.504 GB/s a lane, 7 cycles
     - 9.6 GB/s a lane at 8 lanes, 3 and 7 cycles (RTL simulation)
   * - Router markers, DRC, LVS, equivalence
     - none, pass
     - 0, pass, pass, pass
   * - Coverage and mutants
     - 90%; 85% and 70%
     - 99.4% and 99.0%; 93.3% and 90.0% (release 2.2's RTL)

Release 2.2
===========

Release 2.2 is revision 0x03 at 1.2 GHz with the clock of each SRAM port
gated by its access. It is a new implementation of every layer and drops
into release 2.1's place. The kit's view of the SRAM charges 1.345 pJ for
every edge of its clock pins, whether the port is busy or idle, and that was
about 110 mW of release 2.1's 191.8 mW. In release 2.2 the read and the
write clock of every macro pass through a clock gate inside the SRAM
wrapper, enabled by the port's access (specification, section "SRAM clock
gates"). Nothing that software or the ports see changes, and ``ID`` still
reads 0x4B50_0308.

The RTL change is a third patch, ``eco/sram_clock_gates.patch``, which make
applies after the two patches of release 2.1 to a copy under
``build/cg22/src``. The patch also adds the testbench run ``idle``. The
outline, every pin, the PHY's place, the bump array and release 1.2's grid
are those of release 2.1, and the spare-cell pool follows the same table in
new places (``make check-lef-pins``, ``check-grid``, ``check-bumps`` and
``check-spares``). On the sustained workload at SS the power falls to
122.0 mW, against 122.8 mW predicted from the access counts before the
layout's power was read. At idle it falls to 74.3 mW, against 184.6 mW for
release 2.1 measured by the same method (``make check-power``). The plan,
the trials and the figures are in ``runs/release_2_2.rst``.

The layout picture of the project (``doc/layout.png``) is release 2.2 after
routing, from the release build of commit 9701b7f (``make cg22-final``, drawn
by ``flow/layout_picture.tcl``). It shows the PHY at the origin, the
write-queue macros along the south edge, the metadata macros along the north
edge and the logic in the band between them. The 34 SRAM clock gates stand
at the macros' pin edges and are too small to see.

Release 2.2 is commit 9701b7f and is signed off at SS at 1.2 GHz. On a clean
checkout of that commit, ``make signoff`` built it to GDS, wrote its
hand-off views, ran the sign-off with ``signoff/kokopu_pfp_1200_cg.toml``
and then our own checks, in 45.2 minutes. The power check among them built
release 2.1 to measure both releases alike. The verdict was SIGNOFF PASS,
with 30 checks passing and four reading N/A with their reasons (nothing is
frozen, ASAP7 has no antenna rules, no hardened block is inside and no fault
is planted), and every own check passed. ``signoff run
signoff/kokopu_pfp_1200_cg.toml --release`` on the same build also gave
SIGNOFF PASS, with nothing left out, in 26.4 minutes. Both runs are recorded
in ``runs/release_2_2.rst``.

Release 2.1
===========

Release 2.1 is revision 0x03 at 1.2 GHz, a metal-only ECO of release 2.0
made from its spare cells. The acknowledges of the snapshot-and-clear
command and of an injection request are held through a ``clk`` reset, so a
``clk`` reset no longer carries a command out a second time. ``ID`` reads
0x4B50_0308 (port interface document, section "Revision 0x03"), and nothing
else that software or the ports see changes. The RTL, bench and design file
are release 2.0's with a second patch, ``eco/ack_hold.patch``, which make
applies to a copy under ``build/eco21/src``. Three new testbench runs each
fail on release 2.0's RTL (``make check-new-runs-2.0``).

On release 2.0's routed database four spare gates take the changed logic
(one ``AOI21x1`` and three ``OAI21x1``), and 22 nets are routed anew while
every other net is held. No cell is added, removed, moved or resized. The
sign-off's ``frozen`` check holds the base layers, the clock tree, the
ports, the pins and their order, the outline and M8, V8 and M9 to release
2.0's final DEF, and an XOR of the two GDS files finds differences on M2 to
M7 and V1 to V6 only (``make check-masks``). The plan, its trials and the
figures are in ``runs/release_2_1.rst``. The masks that change are listed in
the integration notes.

Release 2.1 is commit 0c24f69 and is signed off at SS at 1.2 GHz. On a clean
checkout of that commit, ``make signoff`` (now ``make signoff-2.1``) built
release 2.0, made the ECO, wrote its hand-off views and ran the sign-off
with ``signoff/kokopu_pfp_1200_eco.toml``, in 34.4 minutes. The verdict was
SIGNOFF PASS, with 31 checks passing and three reading N/A with their
reasons (no antenna rules in ASAP7, no hardened block inside, no planted
fault), and every own check passed. ``signoff run
signoff/kokopu_pfp_1200_eco.toml --release`` on the same build also gave
SIGNOFF PASS, with nothing left out, in 21.1 minutes. Both runs are recorded
in ``runs/release_2_1.rst``. Release 2.1 stays signed off for a chip that
keeps its SRAM clocks ungated.

Release 2.0
===========

Release 2.0 is commit e7df5f6 and is signed off at SS at 1.2 GHz. It is the
faster grade of revision 0x02, for two DDR5-9600 subchannels (76.8 GB/s, one
line a cycle at 833.3 ps). Its function, ports and registers are release
1.3's, and it drops into release 1.3's place. The outline, the place, layer
and order of every signal pin, the PHY's place and the bump sites are the
same, and ``make check-lef-pins`` finds every pin and supply pin of its
abstract where release 1.3 has it. Release 2.0 is a new implementation from
synthesis to GDS, by the project's flow with the grade's constraints and
settings (``flow/README.rst``). The grid stage draws release 1.2's supply
grid, and 345 spare cells are placed for metal-only ECOs (specification,
section "Spare cells"). Closure needed no RTL change. The flow met 833.3 ps
at its first layout, and the grid was the only fix (``runs/release_2_0.rst``).

On a clean checkout of e7df5f6, ``make signoff`` built it to GDS, wrote its
hand-off views and ran the sign-off with ``signoff/kokopu_pfp_1200.toml``,
in 25.5 minutes. The verdict was SIGNOFF PASS, with 30 checks passing and
four reading N/A with their reasons (nothing frozen, no antenna rules in
ASAP7, no hardened block inside, no planted fault), and every own check
passed. ``signoff run signoff/kokopu_pfp_1200.toml --release`` on the same
build also gave SIGNOFF PASS, with nothing left out. Both runs are recorded
in ``runs/release_2_0.rst``.

``make signoff-2.0`` rebuilds release 2.0 and compares its final DEF with
the checksum in ``runs/release_2_0.rst``. After release 2.1 changed the
shared scripts, ``make signoff-2.0`` and ``make signoff-1.3`` both gave
SIGNOFF PASS again on clean clones of commit 8244186, with their own checks
and the checksums of their records (``runs/release_2_1.rst``).

Release 1.3
===========

Release 1.3 is commit 7d5af5a and is signed off at SS at 1.125 GHz. It is
revision 0x02 of the register map. The counter ``TAG_ERRORS`` at 0x030
counts the metadata lookups that find a bad tag word, and ``INJECT`` with
``TARGET`` 4 flips bits of the tag word that the next cache install writes,
so the refill that repairs it can be tested from the ports. Software written
for revision 0x01 sees no change (port interface document, sections "Tag
errors", "Tag injection" and "Revision 0x01").

Release 1.3 is a functional ECO on release 1.2's routed layout. The RTL, the
testbench (with a twelfth run, ``+test=tag_errors``) and the models are
changed by a patch, ``eco/tag_errors.patch``, which make applies to a copy
under ``build/``. The layout keeps every cell of release 1.2 in its place
and size, the wiring of every other signal net and every shape on M8, V8 and
M9.

On a clean checkout of that commit, ``make signoff`` (now ``make
signoff-1.3``) builds releases 1.0, 1.1 and 1.2 with their own scripts, runs
the functional ECO on release 1.2, writes its hand-off views and runs the
sign-off with ``signoff/kokopu_pfp_eco3.toml``. The release run gave SIGNOFF
PASS in 25.4 minutes, with 31 checks passing and three reading N/A with
their reasons, and every own check passed. ``signoff run
signoff/kokopu_pfp_eco3.toml --release`` on the same build also gave SIGNOFF
PASS, with nothing left out, in 17.1 minutes. Both runs, the plan, its
counts and how the changed cones were found are recorded in
``runs/release_1_3.rst``, together with the checksum of the final DEF.

After release 2.0 changed the shared flow scripts, the whole ``make
signoff-1.3`` ran again on a clean clone of commit 6b8d91d, in 26.5 minutes.
It gave SIGNOFF PASS (31 checks) with every own check passing, and the final
DEF's checksum and the abstract's pins were those of release 1.3's record
(``runs/release_2_0.rst``, section "Release 1.3 after the grade's changes").

Release 1.2
===========

Release 1.2 is commit e64b280 and is signed off at SS. It is release 1.1's
routed layout with a second metal-only ECO of the supply grid. An M9 bar
runs through every bump site and joins the straps of its net on either side,
and our M8 and M9 keep out of the PHY's own supply sites. From this release
on, the specification's limits judge power and static drop at SS, 0.63 V,
like every other target, and release 1.1 missed 2% there.

On a clean checkout of that commit, ``make signoff`` builds release 1.0's
layout with its unchanged scripts, runs release 1.1's ECO on it and the
second ECO on that, writes the hand-off views of the second ECO and runs the
sign-off with ``signoff/kokopu_pfp_eco2.toml``. The verdict is SIGNOFF PASS,
with 31 checks passing and three reading N/A with their reasons (no antenna
rules in ASAP7, no hardened block inside, no planted fault), and all of our
own checks pass. ``signoff run signoff/kokopu_pfp_eco2.toml --release`` on
the same build also gives SIGNOFF PASS, with nothing left out. Both runs are
recorded in ``runs/release_1_2.rst``.

Release 1.1
===========

Release 1.1 is commit fa6aa08. It is release 1.0's routed layout with a
metal-only grid ECO that feeds the grid from one regular bump array of each
net, and its hand-off views carry timing models that are nowhere optimistic
against flat timing. ``make signoff`` on a clean checkout gave SIGNOFF PASS
with power and static drop judged at TT, 0.7 V, the sign-off's default
corner (``runs/release_1_1.rst``). At SS it misses the static drop at the
PHY's supply pins and is not signed off (see "Releases at SS" below).

Release 1.0
===========

Release 1.0 is commit a97c484, the first release. ``make signoff`` on a
clean checkout gave SIGNOFF PASS with power and static drop judged at TT,
0.7 V (``runs/release.rst``). At SS its drop meets 2%, but the record check
fails because its power was recorded at TT, so release 1.0 is not signed
off at SS as it stands.

The hclk reset fault of releases 1.0 to 4.0
===========================================

In every release from 1.0 to 4.0 an ``hclk`` reset clears the bits that
travel with a ``COMMAND`` or ``INJECT`` request on the same edge as the
request, while ``clk`` may still take the request for up to three of its
periods. When an ``hclk`` reset's first edge comes right after the edge
that ends a ``COMMAND`` or ``INJECT`` write, ``clk`` can then act on bits
that are changing: some counters or bits of a counter cleared and others
not, a capture cleared in half, a single flip armed as a double flip of
the written position and position 0 (an uncorrectable control word and
``FATAL``), or, from release 1.3 on, ``TARGET`` 4 taken as 0. Zero-delay simulation does not show
the command side, and our bench did not look for it before release 2.3.
Releases 2.3, 3.1 and 4.1 keep the bits through the reset. A chip on an
older release must not reset ``hclk`` alone within two ``hclk`` periods of
a ``COMMAND`` or ``INJECT`` write.

Which release to use
====================

Release 2.3 is the release to use. Release 3.1 is for a chip that needs the
block in less room (77.1% of the grade's area) and can take new pins, bump
sites and PHY sites. Release 4.1 is for a DIMM that needs 1,024 entries of
poison cache and can take its larger outline, new pins and bump sites and
revision 0x04's register; its PHY sites are release 2.2's. Releases 2.2,
3.0 and 4.0 are for a chip that already holds them and never resets
``hclk`` alone within two ``hclk`` periods of a ``COMMAND`` or ``INJECT``
write. Release 2.1 is for a chip that keeps its
SRAM clocks ungated, release 2.0 for a chip that keeps revision 0x02 at
1.2 GHz, release 1.3 for a chip at 1.125 GHz, and release 1.2 for a chip
that keeps revision 0x01 (``make signoff-1.2``). Release 1.1 is not signed
off at SS, and its record (``runs/release_1_1.rst``) says so.

Releases at SS
==============

The earlier releases were judged again at SS with their own configurations
and checks (``make signoff-1.1``, ``make signoff-1.0``). The limit of the
static drop is 2% of the supply, which is 14 mV at TT and 12.6 mV at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 34 30

   * - Release
     - Commit
     - Static drop as signed off (TT, 14 mV)
     - Static drop at SS (12.6 mV)
     - Sign-off at SS
   * - 2.3
     - 2215532
     - not judged
     - 1.59% on VDD, 1.47% on VSS at 1.2 GHz (``make signoff`` at commit
       2215532)
     - SIGNOFF PASS, and with ``--release``
   * - 2.2
     - 9701b7f
     - not judged
     - 1.59% on VDD, 1.47% on VSS at 1.2 GHz (``make signoff``, now
       ``make signoff-2.2``, at commit 9701b7f)
     - SIGNOFF PASS, and with ``--release``
   * - 2.1
     - 0c24f69
     - not judged
     - 1.77% on VDD, 1.62% on VSS at 1.2 GHz (``make signoff`` at commit
       0c24f69)
     - SIGNOFF PASS, and with ``--release``
   * - 2.0
     - e7df5f6
     - not judged
     - 1.77% on VDD, 1.62% on VSS at 1.2 GHz (``make signoff`` at commit
       e7df5f6)
     - SIGNOFF PASS, and with ``--release``
   * - 1.3
     - 7d5af5a
     - not judged
     - 1.68% on VDD, 1.55% on VSS (``make signoff`` at commit 7d5af5a)
     - SIGNOFF PASS, and with ``--release``
   * - 1.2
     - e64b280
     - not judged
     - 1.68% on VDD, 1.55% on VSS (``make signoff`` at commit e64b280)
     - SIGNOFF PASS, and with ``--release``
   * - 1.1
     - fa6aa08
     - 1.76% on VDD, 1.74% on VSS
     - 2.15% on VDD (at the PHY's pins), 1.99% on VSS (``make signoff-1.1``
       at commit 8eed0cb)
     - SIGNOFF FAIL on ``ir``, and on ``record`` because its power was
       recorded at TT. ``check-ir-phy`` fails.
   * - 1.0
     - a97c484
     - 1.39% on VDD, 1.47% on VSS
     - 1.70% on VDD, 1.81% on VSS (``make signoff-1.0`` at commit cdc85c7)
     - SIGNOFF FAIL on ``record`` alone, because its power was recorded at
       TT. The drop and ``make checks-1.0`` pass.

What each release asks of the chip
==================================

Releases 1.3 to 2.2 keep release 1.2's bump array and the PHY's sites.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - Bump sites
     - release 1.1's array
     - one array of each net, 25.090 um in x and in y, VSS offset by
       (-2.509, -9.500) um, 38 VDD and 44 VSS sites, none over the PHY, the
       closest two 9.83 um apart
     - 78 on no single array: two on every SRAM, 7.5 um apart at the
       closest, and seven VDD and VSS pairs in the PHY's halo, 2.5 um apart
   * - The PHY's own sites
     - the array's six points over its footprint, with no M8, V8 or M9 of
       ours within 1 um of a 1.5 um pad on each
     - not defined, and our M9 straps cross its footprint
     - not defined
   * - Timing model
     - as release 1.1
     - every arc at SS, TT and FF no less pessimistic than flat timing, and
       within 2.0 ps of it at each interface's worst arc
     - clock to output up to 31 ps optimistic at SS against flat timing

How release 1.2 got there is recorded in ``runs/ss_drop.rst``. At SS the
drop of release 1.1 at the PHY's pins came through 6.5 um of a 1.6 um M8
bar, and the lone SRAM ``g_way[0].u_tag`` was fed through 5 to 10 um of M8
lines, because only the M9 strap under a site was fed on M9. Re-solves of
the sign-off's own analysis compared finer arrays, more V8 cuts and M9
bridges. The first attempt with the bridges, judged by the sign-off, met 2%
at SS with 2.0 mV to spare on VDD. Arrays of 30.108 um and coarser miss by
far even with the bridges, so 25.090 um stays the coarsest pitch.

The static drop is signed off at the sign-off's load, with each SRAM at
8.0 mW (6.2 mW of its Liberty plus the 1.8 mW of the specification's
limits). That covers the requirements' 1.8 mW per SRAM with margin.

Floorplan and RTL freeze
========================

RTL freeze was declared at commit b070b29. The outline was fixed at that
commit at 205.848 x 138.240 um (core 205.848 x 133.920 um, from 2.16 to
136.08 um). That gives 53.00% utilization with the synthesized cells
(7,434.7 um2), the SRAMs and the PHY (7,175.2 um2), and the specification's
limits hold it there as a goal. Since the freeze the RTL has changed only in
its assertions, with the synthesized netlist the same byte for byte. The
changes of releases 1.3 to 2.2 are patches that make applies to copies.

Releases 1.0 to 2.2 have the same floorplan, and releases 1.1 to 2.2 the
same grid on M8, V8 and M9.

Targets and results
===================

The figures come from ``make signoff`` on clean checkouts of commit 9701b7f
(release 2.2, recorded in ``runs/release_2_2.rst``), commit 0c24f69 (release
2.1, ``runs/release_2_1.rst``), commit e7df5f6 (release 2.0,
``runs/release_2_0.rst``) and commit 7d5af5a (release 1.3,
``runs/release_1_3.rst``), at the corner that the row names. Where the
grade's limit differs, the row gives both. The figures of releases 2.3, 3.1
and 4.1 are in the project's README and in ``runs/release_2_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 13 13 16 15 15 16 8

   * - Target (the specification's)
     - Limit
     - Release 2.2, 9701b7f
     - Release 2.1, 0c24f69
     - Release 2.0, e7df5f6
     - Release 1.3, 7d5af5a
     - Corner
   * - Main clock ``clk``, setup (worst mode)
     - slack 0 or more at 833.3 ps (2.0 to 2.2) and 888.8 ps (1.3)
     - +21.1 ps, TNS 0
     - +9.5 ps, TNS 0
     - +7.1 ps, TNS 0
     - +24.6 ps, TNS 0
     - SS
   * - Hold (worst mode)
     - slack 0 or more
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
     - +6.7 ps
     - FF
   * - AHB clock ``hclk``, scan shift
     - 2.5 ns, 10 ns
     - met in ``func`` and ``shift``
     - met in ``func`` and ``shift``
     - met in ``func`` and ``shift``
     - met in ``func`` and ``shift``
     - SS, TT and FF
   * - Clock insertion from ``u_phy/clk_out``
     - 350 ps or less
     - 313.8 ps at SS, 192.8 ps at FF, with the macro pins counted behind
       their gates
     - 308.2 ps at SS, 182.6 ps at FF (release 2.0's tree)
     - 308.2 ps at SS, 182.6 ps at FF
     - 326.1 ps at SS, 196.1 ps at FF (``make check-clock-tree``)
     - SS, FF
   * - Clock skew over every ``clk`` sink, SRAM pins included
     - 80 ps or less
     - 59.1 ps at SS, 44.3 ps at FF
     - 50.2 ps at SS, 30.1 ps at FF
     - 50.2 ps at SS, 30.1 ps at FF
     - 62.6 ps at SS, 41.7 ps at FF (``make check-clock-tree``)
     - SS, FF
   * - PHY pin timing with our PHY views
     - met
     - met, and the worst setup path ends at the PHY write pins
     - met
     - met, and the write pins keep 32.9 ps at SS (``make grade-paths``)
     - met
     - SS, TT and FF
   * - Port budgets: host, metadata, AHB
     - 445 ps, 400 ps, 1.25 ns
     - met
     - met
     - met
     - met
     - SS, TT and FF
   * - Write line rate per lane
     - 9.504 GB/s at 8 lanes (2.0 to 2.2) and 8.91 GB/s (1.3), or more
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.00 GB/s (72.01 GB/s at 8 lanes)
     - RTL simulation
   * - Read line rate per lane
     - as for writes
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.60 GB/s (76.8 GB/s at 8 lanes)
     - 9.00 GB/s (72.01 GB/s at 8 lanes)
     - RTL simulation
   * - Write latency, queue read to codeword at the PHY pins
     - 7 cycles or fewer
     - 3 cycles
     - 3 cycles
     - 3 cycles
     - 3 cycles
     - RTL simulation
   * - Read latency, PHY read pins to host port
     - 7 cycles or fewer
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - RTL simulation
   * - Planned size
     - about 49,000 cells
     - 39,805 cells synthesized, 17,563 flops and 69 clock gates (34 of them
       the SRAM ports')
     - release 2.0's 57,246 placed cells. Revision 0x03 synthesizes to
       39,979 cells for the plan and the proofs.
     - 39,661 cells synthesized at 833.3 ps, 17,563 flops
     - 40,333 cells synthesized from the patched RTL, 17,563 flops
     - synthesis at SS
   * - Starting utilization
     - 53%
     - 53.27% (``make check-cell-mix``)
     - 53.23% with revision 0x03's synthesized cells
     - 53.14% (``make check-cell-mix``)
     - 53.19% with the patched RTL's cells
     - none
   * - SLVT share of cells
     - 25% or less
     - 6.33% of 57,651 placed cells
     - 5.58% of 57,246 placed cells
     - 5.58% of 57,246 placed cells
     - 4.16% of 58,179 placed cells
     - none
   * - Static IR drop per rail
     - 2% or less (12.6 mV)
     - 1.59% on VDD, 1.47% on VSS (10.0 and 9.3 mV), at the PHY's pins, at
       the workload's power
     - 1.77% on VDD, 1.62% on VSS (11.2 and 10.2 mV), as release 2.0
     - 1.77% on VDD, 1.62% on VSS (11.2 and 10.2 mV), with each SRAM at
       8.41 mW
     - 1.68% on VDD, 1.55% on VSS (10.6 and 9.7 mV)
     - SS, 0.63 V
   * - IR drop at the PHY's supply pins
     - 2% or less (12.6 mV)
     - 1.59% on VDD, 1.47% on VSS (10.01 and 9.28 mV)
     - 1.60% on VDD, 1.48% on VSS (10.06 and 9.30 mV)
     - 1.60% on VDD, 1.48% on VSS (10.06 and 9.30 mV)
     - 1.59% on VDD, 1.47% on VSS (10.04 and 9.27 mV) (``make
       check-ir-phy``)
     - SS, 0.63 V
   * - Power of the workload
     - no limit
     - 122.0 mW, of which 98.9 mW in the macros (122.8 mW predicted). At
       idle 74.3 mW, against 184.6 mW for release 2.1 by the same method
       (``make check-power``).
     - 191.8 mW, of which 168.0 mW in the macros
     - 191.8 mW, of which 168.0 mW in the macros
     - 183.7 mW, of which 161.3 mW in the macros
     - SS
   * - Router markers, DRC and LVS
     - none
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - none
   * - Drop-in and spare cells (releases 2.0 to 2.2)
     - every pin, supply pin and the outline as release 1.3's, and the
       specification's spare-cell table
     - abstract as release 1.3's, 1,464 pins. M8, V8 and M9 as release
       1.2's, 103,231 shapes. 345 spare cells tied and open.
     - abstract as release 1.3's and 2.0's, 1,464 pins. M8, V8 and M9 as
       release 1.2's. 4 spares used as the plan lists, 341 tied and open
       (``make check-spares``).
     - abstract as release 1.3's, 1,464 pins (``make check-lef-pins``). M8,
       V8 and M9 as release 1.2's, 103,231 shapes (``make check-grid``).
       345 spare cells tied and open as the table gives (``make
       check-spares``).
     - not applicable
     - none
   * - ECO (the goals of the ``frozen`` check)
     - the plan's counts (releases 1.3 and 2.1)
     - not applicable, a new implementation
     - metal-only ECO with 0 cells added, removed, resized or moved and 22
       nets rerouted (``make check-eco-counts``). Base layers, clock tree,
       pins and M8 to M9 as release 2.0. Masks M2 to M7 and V1 to V6 only
       (``make check-masks``).
     - not applicable, a new implementation
     - functional ECO with 0 cells moved or resized, 750 added, 208 removed
       and 1,523 nets rerouted, as the plan counts (``make
       check-eco-counts``). Every other signal net and every M8, V8 and M9
       shape as in release 1.2 (``make check-eco-nets``).
     - none
   * - Equivalence and RTL match of the final netlist
     - proved
     - pass, and our own proof of the placed netlist against the patched
       RTL (in CI)
     - pass, and our own proofs of the plan's and the final netlist against
       the synthesis of revision 0x03
     - pass, and our own proof of the placed netlist against the patched
       RTL (in CI)
     - pass, and our own proofs of the plan's and the final netlist against
       the new synthesis
     - none
   * - Line and branch coverage
     - 90%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - RTL simulation
   * - Mutants caught, all modules and control logic
     - 85%, 70%
     - 93.3%, 90.0%, with the same four survivors
     - 93.3%, 90.0%, with the same four survivors
     - 93.3%, 90.0% (the same sources as release 1.3)
     - 93.3%, 90.0%, with the same four survivors as release 1.2
     - RTL simulation

Timing through the SRAMs rests on their typical-only timing view with a 10%
derate, so it is an estimate.

Open items
==========

Open in releases 2.3, 3.1 and 4.1
---------------------------------

The check that the request bits hold while ``clk`` may take them is our own
bench check (``make check-request-hold``), because the sign-off's bench may
not look inside the block, and the sign-off's crossing check judges the
structure alone. The check samples at ``hclk`` edges. In zero delay the
request is up for a whole ``hclk`` period, so ``clk`` took every request in
the new runs and the "not at all" outcome is not exercised. For ``TARGET`` 4
the ports show only whether a tag word was flipped, so which bit was
flipped is left to the check. The bound that the first write after an
``hclk`` reset comes two ``hclk`` periods after its first edge, against the
three ``clk`` periods that ``clk`` may still take a request, holds only
while ``clk`` runs at its rate, and rests on reasoning. The formal models
were not run again. The open items of releases 2.2, 3.0 and 4.0 hold for
releases 2.3, 3.1 and 4.1, and the scan chains are new again.

Every target of the specification is met in releases 2.3, 2.2, 2.1, 2.0 and
1.3 at the corner that the table gives. The sign-off command signed off each of
them, apart from the targets that it does not measure, which our own checks
judge (``make checks``, and ``make checks-2.1`` and so on for the earlier
releases). What stays open is listed below, in the run
records of each release (``runs/release_2_3.rst``, ``runs/release_2_2.rst``, ``runs/release_2_1.rst``,
``runs/release_2_0.rst``, ``runs/release_1_3.rst`` and
``runs/release_1_2.rst``) and in the tables of the design review.

Open in release 4.0
-------------------

The macro model's typical-only view carries the power and drop figures, as
for release 2.2, and the drop over the write phase is 1.80% on VDD at a
write-queue macro. No ATPG is run and the scan chains are new. The pipeline
model was not run again for the banks, and the bypass compare rests on the
bench run ``bank_updates`` with its broken copy (design review H4). Mutant
10 (a write gate's test enable stuck at 1) survives the sign-off's benches
and is caught by our reset check on a reduced design only. The open items
of release 2.2 hold for release 4.0 as well.

Open in release 3.0
-------------------

Release 3.0 starts at 69.39% utilization, not the requirements' 53%,
because the specification's limits for the derivative hold the die to at
most 85% of the grade's area, and no 3:2 outline under that area starts
below 62.9% (design review D1). Our own checks report its starting
utilization rather than hold it.

The PHY's own supply sites are fifteen, at new places, and the PHY team must
take them (integration notes, section "The compact derivative, release
3.0"). That the array of 17.238 um is the coarsest that meets 2% rests on
the trials and on reasoning, since the array of four strap pitches was not
run again after the grid planner learned to narrow bridges
(``runs/release_3_0.rst``). The 77% outline keeps about a sixth of its core
free after routing; that this is room enough for a metal-only ECO is a
judgment, not a run. The open items of release 2.2 hold for release 3.0 as
well, and its scan patterns are new.

Open in release 2.2
-------------------

The static drop is signed off at the workload's average power (1.59% on
VDD), and with gated clocks that average no longer shows the busiest phase.
The sign-off's power and drop over the write phase alone read 166.6 mW, and
1.80% on VDD and 1.55% on VSS (``runs/release_2_2.rst``, design review C10),
which is not a sign-off verdict.

The gates and their enables end at black-box macros, so their faults cannot
be observed by test patterns, and no ATPG is run. The scan chains are
stitched anew, so the chip's patterns change. The power figures rest on the
SRAM's typical-only view, as the sign-off notes. The formal models were not
run again. The SRAM timing view and the PHY pin timing of release 2.0 (below)
hold for release 2.2 as well.

Open in release 2.1
-------------------

An injection whose word takes its flip on the very edge at which a ``clk``
reset takes effect is armed again and made a second time after the reset.
Every current site drops that first word in the same reset, so the ports
see one flip, but a new injection site must drop its word too
(specification, section "Revision 0x03", and design review E2).

The two acknowledge gates read the nets of the reset synchronizer, which
keep 76.8 ps of setup where release 2.0 kept 135.4 ps (flow timing). Capture
changes at the two acknowledges and at ``ahb_hrdata[8]``, so the chip's
scan patterns must be generated again, and no ATPG is run here. Two old
gates stay in place with their outputs unread. The formal models do not
model the register crossings and were not run again. The setup slack and
the SRAM timing view of release 2.0 (below) hold for release 2.1 as well.

Open in release 2.0
-------------------

The setup slack at SS is +7.1 ps, and the paths out of the SRAMs rest on
the macro's typical view with a 10% derate. The grade needs a derated read
of at most about 282 ps on the write queue's address macro, which a slow
view must confirm (design review G4). The PHY's pin timing is the sheet's,
in ps, and the PHY team is asked to confirm it at 1.2 GHz.

The spare flops add untestable faults that no check counts. The sign-off
took the clock pin of a spare flop as the reference of the AHB budgets, so
an ECO keeps every spare flop and its clock (design review G6). The scan
chains differ from release 1.3's, so the chip's scan patterns change.

Open in release 1.3
-------------------

Our own proof of the final netlist against the RTL itself ended without an
answer after ten minutes, because the synthesis hints do not describe a
netlist built by an ECO. The sign-off's ``rtl`` check passes, and our own
proofs compare the plan's and the final netlist with the new synthesis.

An ``hclk`` reset with a tag injection armed (design review T8) is
documented and not run. Two bad tag words in one set cannot be made from
the ports, so the rule for them rests on reading the RTL. The scan chains
are 1,167 or 1,168 flops on ``clk`` and 47 on ``hclk``, so the chip's scan
patterns change with release 1.3.

Static drop and the grid
------------------------

The static drop is signed off at the workload's cell power (22.3 mW at SS at
1.125 GHz, 23.8 mW at 1.2 GHz). At the 70 mW of cells that the grid was
first designed for, a re-solve of release 1.2 at SS reads 2.91% on VDD and
2.64% on VSS. That is not a sign-off figure, but a heavier workload needs
the grid again. With every SRAM at 10 mW in place of 8.0 mW, a re-solve
reads 2.08% on VDD, so the margin of the SRAMs ends just under 10 mW each.
The kit gives no current density limits, and none is judged.

The PHY's supplies and sites
----------------------------

How the PHY's 25 mW divides between its supply pins is for the PHY to give,
and the sign-off places it on each of its pins. Two of the PHY's own sites
stand 44 nm from its own VSS bar on M8. The integration notes ask the PHY
team about both.

The PHY's own sites are defined as the array's points over its footprint,
with our metal kept clear of them. The PHY team has still to confirm that
its pads lie there and are no larger than our 1.5 um sites. Our M9 straps
still cross its footprint elsewhere.

Supply pins and the ECO goals
-----------------------------

The block's M9 supply pins in the DEF are the straps themselves, and in
release 1.2 they follow the cut straps. The ``nets_rerouted`` goal counts
VDD and VSS, so it allows 2, and ``make check-eco-nets`` stands in for "no
signal net rerouted".

Mutant survivors
----------------

Four mutants survive the sign-off's benches. Two of them (``out_present``
stuck at 1 in the metadata port, and the read enable of a tag macro stuck
at 1) change no output as far as reading the RTL shows, though the
sign-off's proof did not decide them. The other two (``~m3_error`` stuck at
1, and the saturation of the error counters) cannot be reached from the
ports. Our own runs ``east_word`` and ``counter_saturation`` reach inside
the block and catch them, but the sign-off counts port-level benches only.
Release 4.0's draw has five survivors: those four (the read enable on a
bank's data macro) and a write gate's test enable stuck at 1, which keeps
the gate open with the macro's write enable low and changes nothing at the
ports. Our reset check holds every macro clock low behind a closed gate and
fails on a reduced design with that fault (``runs/release_4_0.rst``).

Known weaknesses
----------------

These are left as they are:

* In releases 1.0 to 1.2, check errors of the metadata cache's tag words
  are repaired by a refill but counted nowhere. Release 1.3 counts them in
  ``TAG_ERRORS``.
* A bad tag word stays until a read misses in its set.
* In releases 1.0 to 2.0, a ``clk`` reset while the acknowledge of a
  command is on its way to ``hclk`` runs the command twice. Release 2.1
  fixes it from release 2.0's spare cells.
* A host-poisoned codeword with one more bit error is miscorrected in 16 of
  its 72 positions, and the line stays poisoned.
* The read latency is at its limit of 7 cycles.

Hand-off views
==============

``make cg22-views``, which is part of ``make signoff``, writes the hand-off
views of release 2.2 into ``build/kokopu_pfp_1200_cg/views/`` and checks
them. The other releases have their own targets:

* ``make c40-views`` writes release 4.0's views into
  ``build/kokopu_pfp_1200_cache1024/views/``, and ``make cp30-views``
  release 3.0's into ``build/kokopu_pfp_1200_compact/views/``.
* ``make eco21-views`` writes release 2.1's views into
  ``build/kokopu_pfp_1200_eco/views/``, with the spare-cell list marking the
  four spares used.
* ``make grade-views`` writes release 2.0's into
  ``build/kokopu_pfp_1200/views/``.
* ``make eco3-views`` writes release 1.3's into
  ``build/kokopu_pfp_eco3/views/``.

The views are the GDS with the PHY left as its abstract, the abstract LEF,
the Liberty model at SS, TT and FF with our derates, held to flat timing at
every corner, the netlist, the SPEF, the SDC of both modes, the scan chains,
the PHY's views and pin order, and for releases 2.0 to 2.2 the spare-cell
list (name, type and place, and in release 2.1 whether the cell is used).
The abstract has every port on its edge and layer and the supply pins as M9
squares at the array's sites. M1 to M8 are obstructed, and our M9 is
obstructed outside the squares, with the PHY's sites left free.

The integration notes are written for the chip team. They say what release
2.2 changes against release 2.1, release 2.1 against release 2.0 and
release 2.0 against release 1.3, and list the masks that release 2.1
changes. Poison ordering has a one-page note of its own.

Continuous integration
======================

``make ci`` is the test command, which ``.ci/run`` calls after installing
what it needs. It checks the generated sources and views, runs the
sign-off's ``rebuilt`` check on the committed PHY views (``make rebuilt``),
and runs the Python tests of the model and of our own checks, with the
assertion runs from random starts and the two runs inside the block. It
then works on release 2.3, the release to use, and on releases 4.1 and 3.1,
which are built from its sources:

#. It applies ``eco/tag_errors.patch``, ``eco/ack_hold.patch``,
   ``eco/sram_clock_gates.patch``, ``eco/request_hold.patch`` and
   ``eco/request_hold_bench.patch`` to copies under ``build/`` and writes
   the design file.
#. It runs the bench, coverage and mutants through the sign-off command
   (``make r23-function-2.2``), then the two hclk reset runs on release
   2.2's sources with the request check, where both must fail (``make
   check-new-runs-2.3``), and the hclk reset runs under the request check on
   release 2.3, where all must pass (``make check-request-hold-2.3``).
#. It predicts the power from the SRAM accesses (``make r23-cg22-predict``).
#. It synthesizes release 2.3 at 833.3 ps and runs its layout through
   detailed placement with the floorplan check, which also holds every
   placed signal pin to release 1.3's pin table and the PHY unturned.
#. It proves the placed netlist equal to the patched RTL and runs the early
   sign-off on the placed DEF.
#. It runs the four-state reset check with the SRAM gates (``make
   r23-cg22-reset-x``).
#. It applies release 4.0's RTL and bench patches on release 2.3's copy and
   runs the bench, coverage and mutants through the sign-off command
   (``make r41-function-4.0``), the hclk reset runs under the request check
   (``make check-request-hold-4.1``), then the cache runs on release 2.3's
   RTL and on the two broken copies, each of which must fail (``make
   r41-check-new-runs-4.0``).
#. It synthesizes release 4.1 and runs its layout through detailed
   placement with the floorplan check (53% and 3:2, pin sides and every pin
   against ``views/release_4_0_pins.csv``, keep-outs, the cache row,
   routing layers, chains), the proof of the placed netlist against the
   patched RTL, and the early sign-off (``make r41-c40-placed``,
   ``r41-c40-check_floorplan``, ``r41-c40-equivalence``, ``r41-c40-early``).
#. It runs release 3.1's compact layout through detailed placement on
   release 2.3's netlist, with the floorplan check (die area under the
   limits' goal, starting utilization reported, 3:2 shape, pin sides and
   every pin against ``views/release_3_0_pins.csv``, keep-outs, macro
   orientation, routing layers, chains), the proof of the placed netlist
   against the patched RTL, and the early sign-off (``make r31-ci-3.0``).

The flow's stages stop on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply.

What CI ran for earlier releases and no longer runs stays in make targets of
their own:

* ``make ci-4.0`` runs the same steps on releases 2.2, 4.0 and 3.0.

* ``make ci-2.1`` runs release 2.1's bench, coverage and mutants, its new
  runs on release 2.0's RTL, release 2.0's placement, floorplan check,
  equivalence and early sign-off, and the ECO plan on release 2.0's routed
  layout with its proof.
* ``make ci-2.0`` runs release 2.0's bench, coverage and mutants (``make
  function``).
* ``make ci-1.3`` holds what CI ran up to release 1.3. It runs release
  1.0's bench, coverage and mutants (``make function-1.0``) and release
  1.3's (``make function-1.3``, with the patched model's tests), release
  1.0's synthesis, placement, floorplan check, equivalence and early
  sign-off, both grid ECOs on release 1.0's routed layout, and the bump
  check on release 1.2's layout.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make signoff``
     - release 2.3 from a clean checkout: release 2.2's recipe
       (``signoff-2.2``) with release 2.3's sources, folders and
       ``signoff/kokopu_pfp_2_3.toml`` (``flow/release23.mk``)
   * - ``make signoff-3.1``, ``make signoff-4.1``
     - releases 3.1 and 4.1 from a clean checkout: the recipes of
       ``signoff-3.0`` and ``signoff-4.0`` with the new releases' sources,
       folders and two configurations each
   * - ``make checks-2.3``, ``checks-3.1``, ``checks-4.1``
     - our own checks on the new releases' layouts, as for releases 2.2, 3.0
       and 4.0, with the hclk reset runs under the request check
       (``check-request-hold``)
   * - ``make r23-<target>``, ``r31-<target>``, ``r41-<target>``
     - any target of releases 2.2, 3.0 and 4.0 for release 2.3, 3.1 or 4.1
       (``make r23-cg22-final``, ``r31-cp30-views``, ``r41-c40-placed``)
   * - ``make check-new-runs-2.3``, ``check-request-hold-2.3``,
       ``check-request-hold-4.1``
     - the two hclk reset runs on release 2.2's sources with the request
       check, where both must fail, and the hclk reset runs under the
       request check on releases 2.3 and 4.1, where all must pass
   * - ``make check-release-2.3``, ``check-release-3.1``,
       ``check-release-4.1``
     - each new release's final DEF against the checksum of
       ``runs/release_2_3.rst``
   * - ``make signoff-2.2``
     - release 2.2 from a clean checkout: its layout (``make cg22-final``),
       its views, the whole sign-off run with
       ``signoff/kokopu_pfp_1200_cg.toml`` and ``make checks``
   * - ``make checks``
     - our own checks on release 2.2's layout: those of release 2.0 below,
       the reset check with the SRAM gates, and the power check
       (``check-power``)
   * - ``make ci``, ``make ci-4.0``
     - what CI runs, and what it ran up to release 4.0, as described above
   * - ``make signoff-4.0``
     - release 4.0 from a clean checkout: release 2.2's copy with the two
       patches of release 4.0, its synthesis, its layout
       (``make c40-final``), its views, the whole sign-off run with
       ``signoff/kokopu_pfp_1200_cache1024.toml`` and with
       ``signoff/kokopu_pfp_1200_cache1024_write_phase.toml``, and
       ``make checks-4.0``
   * - ``make checks-4.0``
     - our own checks on release 4.0's layout: scan shift, reset with the
       banked SRAM gates, clock tree, cell mix at 53%, latency, the drop at
       the PHY's pins in both windows, bumps of both configurations,
       abstract pins against release 4.0's table, spares, and the floorplan
       check
   * - ``make c40-<stage>``, ``c40-views``, ``c40-paths``, ``c40-tables``,
       ``c40-equivalence``, ``c40-early``, ``c40-loop-paths``,
       ``c40-loop-paths-final``
     - the flow, views, reports, proof, early sign-off and the metadata
       loop's paths of release 4.0; ``C40_CANDIDATE=flow/cache1024/stacked.tcl
       C40_BUILD=...`` takes another macro arrangement into a build folder
       of its own
   * - ``make c40-source``, ``c40-design``, ``function-4.0``,
       ``check-new-runs-4.0``, ``c40-warm-2.2``
     - release 4.0's patched copy, its design file, its bench, coverage and
       mutants, its new runs on release 2.2's RTL and the broken copies, and
       the two-pass run on release 2.2's RTL
   * - ``make c40-predict``, ``c40-pin-table``, ``check-release-4.0``
     - the power prediction, the pin table from the floorplan, and the final
       DEF against the checksum of the record
   * - ``make signoff-3.0``
     - release 3.0 from a clean checkout: release 2.2's synthesis, the
       compact layout (``make cp30-final``), its views, the whole sign-off
       run with ``signoff/kokopu_pfp_1200_compact.toml`` and with
       ``signoff/kokopu_pfp_1200_compact_write_phase.toml``, and
       ``make checks-3.0``
   * - ``make checks-3.0``
     - our own checks on release 3.0's layout: scan shift, reset with the
       SRAM gates, clock tree, cell mix, latency, the drop at the PHY's pins
       in both windows, bumps, abstract pins against release 3.0's table,
       spares, and the floorplan check
   * - ``make cp30-<stage>`` (``cp30-placed``, ``cp30-global_route``,
       ``cp30-final`` and the other flow stages), ``make cp30-views``,
       ``cp30-paths``, ``cp30-tables``, ``cp30-equivalence``,
       ``cp30-early``
     - the flow, views, reports, proof and early sign-off of release 3.0;
       ``CP30_CANDIDATE=flow/compact/outline_85.tcl CP30_BUILD=...`` takes a
       candidate outline into a build folder of its own
   * - ``make cp30-pin-table``
     - writes ``views/release_3_0_pins.csv`` from release 3.0's floorplan and
       the pin table of the specification's section "Compact outline"
   * - ``make cg22-source``, ``make cg22-design``, ``make function-2.2``
     - release 2.2: the copy patched three times, its design file, and its
       bench, coverage and mutants through the sign-off
   * - ``make cg22-predict``
     - release 2.2's power prediction from each SRAM port's accesses in the
       workload
   * - ``make cg22-synth``, ``make cg22-placed``, ``make cg22-final``
     - release 2.2: synthesis at 833.3 ps, then the flow through detailed
       placement, or on to the GDS and picture, in
       ``build/kokopu_pfp_1200_cg/``
   * - ``make cg22-equivalence``, ``make cg22-early``, ``make
       cg22-check_floorplan``, ``make cg22-reset-x``
     - release 2.2's placed netlist against the patched RTL, the early
       sign-off, the floorplan check, and the reset check with the SRAM
       gates
   * - ``make cg22-views``, ``make cg22-paths``, ``make cg22-gate-paths``,
       ``make cg22-tables RUN="..."``
     - release 2.2's hand-off views with their checks, the worst path of
       each class, each SRAM port's enable slack and clock arrivals (with
       release 2.1's at the macro pins), and the integration notes' tables
   * - ``make check-power``
     - power at SS of releases 2.1 and 2.2 over the workload and two idle
       stretches, measured alike (builds release 2.1)
   * - ``make check-release-2.2``
     - release 2.2's final DEF against the checksum of its record
   * - ``make signoff-2.1``, ``make checks-2.1``, ``make ci-2.1``
     - release 2.1 with its own configuration and checks, and what CI ran
       for it
   * - ``make checks-2.1``
     - our own checks on release 2.1's layout: those of release 2.0 below,
       with the spare-cell check holding the used spares to the plan and
       the scan shift through release 2.0's chain record. It also checks the
       ECO's counts (``check-eco-counts``), every other net, cell, pin and
       M8 to M9 shape against release 2.0 (``check-eco-nets``), the masks
       (``check-masks``) and the scan chains traced against release 2.0's
       (``check-scan-same``).
   * - ``make eco21-source``, ``make eco21-design``, ``make function-2.1``
     - release 2.1: the copy patched twice, its design file, and its bench,
       coverage and mutants through the sign-off
   * - ``make check-new-runs-2.0``
     - release 2.1's new runs on release 2.0's RTL, each of which must fail
       there
   * - ``make eco21-synth``, ``make eco21-plan``
     - release 2.1: synthesis of revision 0x03 at 833.3 ps, and the ECO plan
       on release 2.0's routed layout with its proof
   * - ``make eco21``, ``make eco21-final``, ``make eco21-paths``
     - release 2.1: the metal-only ECO (apply, route, finish, final proof),
       then its GDS and picture, in ``build/kokopu_pfp_1200_eco/``, and the
       paths through the rerouted nets before and after
   * - ``make eco21-views``, ``make eco21-tables RUN="..."``
     - release 2.1's hand-off views with their checks and the spare-cell
       list marking the spares used, and the integration notes' tables from
       them
   * - ``make signoff-2.0``, ``make checks-2.0``
     - release 2.0 with its own configuration and checks, and its final DEF
       against the checksum of its record (``make check-release-2.0``)
   * - ``make checks-2.0``
     - our own scripts for targets that the sign-off command does not
       measure, on release 2.0's layout: scan shift through every chain
       (spare flops left off), reset X and latency on the patched RTL,
       clock insertion and skew, cell mix and utilization, IR at the PHY's
       pins, the bump array and the keep-outs at the PHY's sites, the
       abstract's pins against release 1.3's (``check-lef-pins``), M8, V8
       and M9 against release 1.2's (``check-grid``), and the spare cells
       against the specification's table (``check-spares``)
   * - ``make ci-2.0``
     - what CI ran for release 2.0
   * - ``make grade-synth``, ``make grade-placed``, ``make grade-final``
     - release 2.0: synthesis at 833.3 ps, then the flow through detailed
       placement, or on to the GDS and picture, in
       ``build/kokopu_pfp_1200/``
   * - ``make grade-views``, ``make grade-paths``
     - release 2.0's hand-off views with their checks and the spare-cell
       list, and the worst path of each binding class at SS and FF
   * - ``make grade-equivalence``, ``make grade-early``, ``make
       grade-check_floorplan``
     - release 2.0's placed netlist against the patched RTL, the early
       sign-off, the floorplan check
   * - ``make grade-tables RUN="..."``
     - rewrites the pin, supply, clock, arc and scan tables of the
       integration notes from release 2.0's build, naming the run
   * - ``make signoff-1.3``, ``make checks-1.3``
     - release 1.3 with its own configuration and checks, and its final DEF
       against the checksum of its record (``make check-release-1.3``)
   * - ``make eco3-source``, ``make eco3-synth``, ``make eco3-plan``
     - release 1.3: the patched copy of the sources, its synthesis, and the
       ECO's plan with its proof
   * - ``make eco3``, ``make eco3-final``
     - release 1.3: the functional ECO on release 1.2's layout (apply,
       repair, place, route, finish), then its GDS and picture, in
       ``build/kokopu_pfp_eco3/``
   * - ``make eco3-views``, ``make eco2-views``, ``make eco-views``,
       ``make views``
     - the hand-off views of release 1.3, 1.2, 1.1 or 1.0 and their checks
   * - ``make eco3-tables RUN="..."``
     - the integration notes' tables from release 1.3's build
   * - ``make function-1.3``, ``make model-1.3``
     - release 1.3's bench, coverage and mutants, and its Murphi models
       (release 2.0 has the same sources)
   * - ``make ci-1.3``, ``make function-1.0``
     - what CI ran up to release 1.3, and release 1.0's bench, coverage and
       mutants
   * - ``make signoff-1.2``, ``make checks-1.2``
     - release 1.2 with its own configuration and checks
   * - ``make eco2``, ``make eco2-final``
     - release 1.2: the second grid ECO on release 1.1's layout, then its
       GDS and picture, in ``build/kokopu_pfp_eco2/``
   * - ``make bump-array``
     - prints the ``[power]`` sources of releases 1.1 to 2.0 from release
       1.1's layout
   * - ``make signoff-1.1``, ``make checks-1.1``
     - release 1.1 with its own configuration and checks
   * - ``make eco``, ``make eco-final``
     - release 1.1: the grid ECO on release 1.0's routed layout, then its
       GDS and picture, in ``build/kokopu_pfp_eco/``
   * - ``make signoff-1.0``, ``make checks-1.0``
     - release 1.0 with its own configuration and checks
   * - ``make placed``, ``make final``
     - release 1.0's flow: synthesis at 888.8 ps through detailed
       placement, or on to the GDS and picture
   * - ``make model``
     - the two Murphi models of the protocol and of the metadata pipeline
       (outside CI)
