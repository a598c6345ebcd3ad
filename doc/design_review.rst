========================
Kokopu-PFP design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept. The plan was then fixed,
and each fix is part of the specification. A second reading of the fixed
plan found five more cases (S1 to S5), which were settled the same way. The
Murphi message model later found a sixth (S6).

Severity is high where the block would lose or misreport poison, hang, or
miss a limit of the specification, and medium where it needs an unusual
sequence or an error on top.

The last column names the bench runs (``+test=`` plusargs) that cover each
case. All eleven runs passed in the sign-off bench check at commit f06df78
(``signoff run signoff/kokopu_pfp.toml --only lock,design,bench``, 15 of 15
items). Beside the cases named below, every run carries the assertions of
the RTL: the op queue never holds more than 30 ops (``no_overflow``), no set
holds one tag in two valid ways (``duplicate_tag``), the cache writes
nothing while a miss waits (``install_alone``) and the return buffer never
overruns (``no_overrun``). Every run also has the testbench's own checks,
among them the PHY model's credit and reset rules and the check that no
epoch is reported before its slot is freed and its updates are taken. The
two random runs (seeds 1 and 2) mix all traffic with resets of both
domains. Where a row says planned, no run covers it yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With reads and writes both at a line a cycle, or across a miss, more
       ops arrive than an 8-entry op queue holds, because six W events and
       every granted read are already in flight when it fills. Poison
       updates are lost.
     - high
     - Op-queue slots are credits. The drain reserves one per queue read,
       and a read credit is granted only with a slot and a return buffer
       entry reserved. The queue has 32 entries: 16 for reads, 14 for
       writes and two kept free.
     - ``+test=metadata`` (800 writes and 192 reads with 200-cycle fills,
       and a scheduler that is ready 20% of the time) and
       ``+test=workload`` (mixed phase at one line a cycle), with
       ``no_overflow``. Passes.
   * - R2
     - A read miss waits for a fill. If the scheduler reads the metadata
       through the PHY and this block's read path, the fill waits behind
       the stopped op and the block hangs at the first miss.
     - high
     - Fills must never depend on this block's read path. The integration
       notes require the scheduler to reach its metadata store on a path of
       its own.
     - ``+test=metadata``: fills are held back until the PHY read port
       has had no work for four cycles. Passes. The Murphi message model
       deadlocks when fills go through the read path, as it must.
       Integration notes, section "Obligations of the metadata
       scheduler".
   * - R3
     - The macros sample an op's set four edges before its own write, so
       the op four ahead writes on the same edge. With a bypass of three, a
       W with poison 1, three ops to other entries, and an R of the same
       line return poison 0 and then store it.
     - high
     - M3 bypasses from the four ops ahead. The SRAM model returns unknown
       data for a read and a write of one address on one edge, so a short
       bypass shows in simulation.
     - ``+test=poison``: a W op with poison 1, then reads of other
       entries or writes, then a read of the same line 1 to 5 cycles
       later at the PHY pins. Passes. The Murphi pipeline model finds no
       error, and fails as it must with a bypass of three.
   * - R4
     - After a reset of the ``clk`` domain alone, a slow fill requested
       before the reset arrives while a new miss is outstanding and is
       installed under the wrong tag.
     - medium
     - ``md_fill_addr`` echoes the request's entry address. A fill that
       matches no outstanding miss is dropped and counted.
     - ``+test=stale_fill``: a fill requested before a ``clk`` reset is
       sent during a new miss to another entry, another one at cycle
       *R* + 2, and one fill twice. Each unmatched fill is dropped and
       counted. Passes.
   * - R5
     - Addresses, valids, credits and the host poison flag cross the die
       as plain bits. One upset on an eastbound address bit gives the host
       one line's data with another line's poison, and a lost
       ``wr_credit`` pulse removes a write credit for good.
     - medium
     - Control words beside both buses carry 8 Hsiao check bits, checked at
       the PHY output registers and before the op queue. An uncorrectable
       word is logged, sets ``FATAL``, and drops its transfers.
     - ``+test=control_errors``: single flips at bits 0, 7, 21, 33, 64
       and 71 of each kind of control word through ``INJECT``, then a
       double flip of each kind, which sets ``FATAL`` until a ``clk``
       reset. Passes.
   * - R6
     - A blocking miss caps a stream over new entries at 8 / (15 + *F*) of
       the line rate, about half or less, for writes and reads alike.
     - high
     - Write misses do not allocate: they send a one-byte update and go
       on. Read misses still block. The read line rate is specified for a
       working set that hits, and the streaming read rate as a function of
       the fill latency.
     - ``+test=workload``: writes that include 4,096 lines in 4,096
       different entries, eight times the cache, and reads of 2,048
       resident lines, both at 72.01 GB/s, and reads streaming over new
       entries at 0.333 line a cycle against the formula's 0.320. Passes.
   * - R7
     - Host and metadata outputs timed from the ideal clock lose the whole
       insertion. At 350 ps a host read output misses its 445 ps budget by
       71 ps.
     - none
     - No change. The port budgets count from the mean clock arrival at the
       port registers, as sign-off timing does, so insertion cancels. It is
       bounded by the 350 ps limit and by the PHY output path (about
       410 ps).
     - Sign-off timing in ``func`` and ``shift`` at SS, TT and FF on the
       routed design of commit 9c59a6f: slack, clocks and sdc pass, with
       setup slack +32.5 ps at SS and a port-register skew of 13.9 ps. The
       early sign-off run in CI holds the constraints at every landing.
   * - R8
     - ``clk_out`` was placed at the west end of the PHY's north edge in
       one place and at its north-east corner in another. The west
       position adds about 60 um of trunk and 30 to 40 ps to every sink,
       and the hold padding grows.
     - medium
     - ``clk_out`` is at the east end of the PHY's north edge. The hold
       padding is 120 ps at the slow corner.
     - PHY LEF and pin order, regenerated and compared in CI, with
       ``clk_out`` at (59.0, 40.0) um. On the routed design of commit
       9c59a6f the insertion from ``u_phy/clk_out`` is 315.6 ps at SS and
       189.0 ps at FF, and hold passes at every corner (worst +4.2 ps at
       FF) with the padding in place.
   * - R9
     - On a miss, the younger ops in M1 and M2 hold tags read before the
       install. A write to the same entry right behind the miss misses
       again, fetches the entry a second time and installs it in another
       way, so a later read can hit a stale copy.
     - high
     - On a read miss the younger ops are squashed and reissued after the
       install. An op leaves the op queue only after M2.
     - ``+test=metadata``: in 16 entries, a read miss with two writes to
       the same entry crossing the pins one and two cycles behind it, then
       reads of all eight lines, with ``duplicate_tag``. Passes. The Murphi
       pipeline model finds no entry valid in two ways.
   * - R10
     - With poison merged straight into the host read registers, a host
       that holds ``host_rd_ready`` low stalls the metadata pipeline, the op
       queue and the drain. A host that waits for an epoch report before it
       takes read data deadlocks.
     - medium
     - M3 writes the poison into the line's return buffer entry, and the
       host read registers load from the buffer, so M3 never waits on the
       host.
     - ``+test=backpressure``: ``host_rd_ready`` low for 3,000 cycles
       while 1,600 writes go on, with at least 80 epochs reported and no
       line delivered meanwhile, then random host readiness. Passes.
   * - R11
     - A stuck DQ bit makes every codeword a corrected error, eight events
       a ``clk`` cycle. Counters on ``hclk`` behind two-flop synchronizers
       count fewer than 1 in 45 and can log an address mixed from two
       reads.
     - medium
     - Counters and first-error capture live on ``clk``. A snapshot taken
       in one ``clk`` cycle crosses to ``hclk`` by request and acknowledge.
     - ``+test=ecc``: a flipped bit in every codeword of 64 lines (512
       corrected codewords) and a stuck data bit, checking the counters
       and the capture. ``+test=ahb``: snapshot and clear inside such a
       stream, with nothing lost or counted twice. Passes.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - S1
     - A write with poison 1 hits a cached entry, so the poison is held
       only in the dirty entry while the data reaches memory as valid
       codewords. A reset or power-down loses it, and a later read returns
       the line with poison 0.
     - high
     - The cache is written through. Every poison change and every write
       miss sends a one-byte update, no entry is ever dirty, and an epoch
       is reported only once its updates have been taken.
     - ``+test=clk_reset``: a write with poison 1 that hits, its epoch
       reported, a ``clk`` reset, then a read of the line, which returns
       poison 1. Passes. The poison of a write whose epoch was not
       reported is S6.
   * - S2
     - The plan never said when an epoch is done. Reported at the pin
       crossing, an epoch whose last 16 lines sit in the PHY's write buffer
       is lost by a reset after it was acknowledged.
     - high
     - An epoch is done when its closing write's PHY slot has been freed
       (slots are freed in order, after the memory write) and every W op up
       to it has left the pipeline with its update taken.
     - ``+test=clk_reset``: the PHY model holds slots for 120 cycles, one
       epoch is reported, a second is cut by a reset, and the first must
       be in memory and in the store. Passes.
   * - S3
     - The PHY and the block leave reset at different times. Whichever
       leaves first sends its initial credit pulses into the other while it
       is still in reset, and those credits are gone until the next reset.
     - high
     - The block drives the PHY's reset from its own register and releases
       it one cycle after its credit receivers run. ``read_path`` sends no
       read credit before the first write credit has arrived.
     - ``+test=clk_reset``: resets with the PHY's first ``wr_credit``
       0, 3 and 30 cycles after its reset ends, each followed by 16 writes
       on the 16 credits. Every reset checks that the PHY's ``rst_n``
       rises at *R* + 3. Passes.
   * - S4
     - A fill requested before a reset arrives after it, matches a new miss
       to the same entry, and installs poison 0 over a write with poison 1
       made after the reset. The correct fill is then dropped.
     - medium
     - The scheduler must discard every fill request taken before
       ``rst_n`` was asserted. This is a rule of the metadata port.
     - ``+test=clk_reset`` with the same entry: a miss, a reset, a write
       with poison 1 and a read, which returns poison 1. The testbench's
       scheduler keeps the rule. Passes. The Murphi message model installs
       the old fill when the rule is dropped, as it must.
   * - S5
     - Five writes hit one entry back to back. With a dirty bit set by
       hits, the fifth reads the tag word on the edge on which the first
       writes it, and the M2 compare sees unknown data and can miss falsely.
     - none now
     - Gone with write-through. Hits never write the tag word, which
       changes only at an install while the stream is stopped.
     - ``+test=poison``: five writes to one cached entry in consecutive
       cycles, then reads of four of its lines 1 to 5 cycles behind, with
       no fill request and one update per change, and ``duplicate_tag``.
       Passes. The Murphi pipeline model finds no error.
   * - S6
     - A write with poison 1 reaches memory and frees its PHY slot, and
       ``rst_n`` is asserted before its metadata update has been taken. The
       update is lost. A later read misses, the fill brings poison 0 and
       the codewords decode clean, so the host takes poisoned data with
       ``host_rd_poison`` = 0.
     - high
     - The poison travels with the data. The drain writes every codeword of
       a host-poisoned line with its check byte inverted, which gives the
       syndrome 8'hFF. A read of such a line is uncorrectable and sets the
       line's poison whatever the metadata holds. The pattern is counted in
       neither codeword counter and never captured.
     - ``+test=clk_reset``: a write with poison 1 to a new entry with
       ``md_req_ready`` held low, a ``clk`` reset once the PHY has freed
       its slot and before the update is taken, then a read of the line,
       which returns poison 1. It fails on the RTL without the pattern and
       passes with it. The Murphi message model finds no error with the
       pattern and finds the case again when it is left out.

Review of the release 1.1 power plan
====================================

Release 1.1 changed the power plan: a metal-only ECO of the M8 layer and one
regular bump array of each net in place of release 1.0's irregular sites. A
reviewer who had no part in it read only the requirements and the revised
"Power grid" and "Bump pitch" sections of the specification, and worked the
worst SRAM, the PHY's pins and a site in the PHY's halo through them. The
runs named below are in ``runs/grid_eco.rst`` and ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - P1
     - The sections do not show how the PHY's 36 mA reaches its pins. With
       one VDD site beside its 40 um east edge and a 1.6 um M8 bar 4.5 um
       long (1.13 ohm), a bar that carried half of it would drop 20 mV.
     - high
     - The PHY's pins are four M8 bars of each net on its east edge (4 um
       long, 1.6 um tall, one of each net every 8 um) and one bar of each
       net across its width near its north edge. The grid carries the east
       bars across the halo, where a VDD column (64.507 um) and a VSS
       column (61.998 um) of the array stand, with sites every 25.09 um up
       that edge, and the M9 straps over the PHY meet every bar. The
       sign-off loads the PHY's 25 mW on its instance and reports the drop
       at its pins' nodes.
     - Sign-off ``ir``, attempt 3, and ``make check-ir-phy``: 12.31 mV
       (1.76%) on VDD and 10.99 mV (1.57%) on VSS at the PHY's pins. The
       split of the current between the bars is not reported.
   * - P2
     - The PHY owns the bump sites over its footprint, but its site map is
       not known. Our VSS column stands 2.0 um east of its edge and our VDD
       sites 6.1 um above its north edge, so a PHY site within 7 to 3 um of
       those edges would break the 9 um rule, and our M9 straps run over
       its footprint.
     - high
     - Open, at the interface. The integration notes give our sites nearest
       the PHY and ask the PHY's sites to keep 9 um from them. The M9
       straps over the PHY are already listed for the PHY team.
     - ``make check-bumps`` checks our own sites only (9.83 um at the
       closest). The joint check waits for the PHY's site map.
   * - P3
     - The 9 um rule and the PHY's outline are not defined in the sections.
       The halo site (61.998, 11.5) is 9.83 um from its VDD neighbour
       centre to centre but 8.33 um edge to edge, and clears the PHY only
       if the PHY's east edge is at 60 um.
     - low
     - The spacing is between site centres, as the specification's limits
       place a bump at a point. The PHY is 60 x 40 um at the die's origin,
       with a 5 um halo on its east and north sides. Both are stated in
       the integration notes' bump table.
     - ``make check-bumps`` (every site's 1.5 um footprint on a strap of
       its net, none over the PHY, centres 9 um apart or more).
   * - P4
     - The drop is analysed at TT, 0.7 V, while the targets stand at SS.
       At SS the currents are about 11% higher, which takes 12.3 mV to
       about 13.7 mV, over the 12.6 mV of 2% at 0.63 V.
     - high
     - Confirmed by a run at SS: release 1.1 misses 2% on VDD at the PHY's
       pins. The specification's limits now judge power and static drop at
       SS, and release 1.2 adds M9 bridges through the sites to meet it.
       Release 1.1's records say that its drop was judged at TT.
     - Sign-off ``power`` and ``ir`` at SS on release 1.1
       (``runs/ss_drop.rst``): 13.6 mV (2.15%) on VDD at the PHY's pins,
       12.6 mV (1.99%) on VSS at ``g_way[0].u_tag``, 183.6 mW. The kit has
       one RC rule set, so metal resistance at 100 C is not modelled.
   * - P5
     - The grid is signed off at the workload's 26.8 mW of cells, well
       under the 70 mW the grid was first designed for.
     - medium
     - Listed as a limit of the figure. At 70 mW of cells the 25.090 um
       array would not hold 2%.
     - Re-solve of attempt 3's layout with the cells scaled to 70 mW:
       2.96% on VDD, 2.82% on VSS (not a sign-off figure).
   * - P6
     - The power estimate's table gives 30.6 mW of SRAM and 126 mW in
       all, while the grid is signed off at 136 mW of SRAM and 188 mW.
     - low
     - The table is the plan's estimate. The signed-off load, its parts
       and why 8.0 mW stands for each SRAM are given under Bump pitch.
     - Sign-off ``power``: 188.07 mW at TT.
   * - P7
     - The worst SRAM is not named, and one of the 17 macros has no
       back-to-back partner, so "every pair sees the same sites" does not
       cover it.
     - medium
     - Three SRAMs stand alone. The worst macro is ``g_way[0].u_tag``,
       alone at the west end of the north row, and it is now named in the
       specification.
     - Sign-off ``ir``, attempt 3: 11.96 mV on VDD and 11.44 mV on VSS at
       ``g_way[0].u_tag``, the worst macro of each rail.
   * - P8
     - The requirements share the IR limit between the levels of a
       hierarchy. The sections take the whole 2% for the block and do not
       say what the chip must provide at each site.
     - medium
     - The block's figure is counted from ideal sources at its sites, and
       the integration notes give the chip the array and the block's
       worst figure, so the chip can budget its own share on top.
     - Document only.
   * - P9
     - Electromigration is not mentioned: 36 mA into the PHY's bars, and
       11.4 mA into each SRAM through six-cut stacks.
     - medium
     - The kit's technology LEF gives no current density limits, and the
       sign-off judges none. Listed as not judged.
     - Not run.
   * - P10
     - The M8 is finished after routing, over the signal wires on M7.
     - low
     - The sign-off extracts the ECO's layout and times it at every corner
       in both modes. The early check of continuous integration still sees
       release 1.0's grid, since it runs on the placed layout.
     - Sign-off ``slack``, ``electrical``, ``corners`` on release 1.1;
       the flow's slack before and after the ECO is the same.
   * - P11
     - Only square arrays were tried. A 15.054 um pitch in x with 17.3 um
       or more in y would meet the 9 um rule.
     - low
     - The array must have the same pitch in x and in y, as the chip's
       bump technology asks. 20.072 um was tried on release 1.0's grid.
     - Re-solves listed in ``runs/grid_eco.rst``.

Review of the release 1.2 power plan
====================================

Release 1.2 judges the static drop at SS and adds M9 bridges through the bump
sites and keep-outs at the PHY's own sites. A reviewer who had no part in it
read only the requirements, the revised "Power grid", "Power estimate" and
"Bump pitch" sections of the specification and the integration notes' supply
section, checked their numbers against release 1.2's routed DEF, the PHY's
LEF and the deck, and worked the worst SRAM, the PHY's pins and the PHY's
sites through them with a resistor model of M8 and M9 of its own (figures
marked "model" are from it, with the PHY's or one SRAM's current as the only
load, and are not sign-off figures). The runs named below are in
``runs/ss_drop.rst`` and ``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - S1
     - The sections read gave no sign-off figure for release 1.2, and none
       for VSS at the PHY's pins, where release 1.1 had 0.49 mV in hand at
       SS.
     - high
     - The sign-off figures were written in after the reading: both rails
       and both rails at the PHY's pins, at SS.
     - Sign-off ``ir`` at SS, attempt 1 and release run: 10.6 mV (1.68%)
       VDD, 9.7 mV (1.55%) VSS; ``make check-ir-phy``: 10.04 and 9.27 mV.
   * - S2
     - How the PHY's 40 mA divides between its five pins is not stated. In
       the model the drop at the pins moves by 2 to 5 mV with the split,
       and the bridges near the PHY cut the other net's straps beside its
       pins, which helps one rail and costs the other, depending on the
       split.
     - high
     - The sign-off attaches the PHY's power at nodes on each of its pin
       shapes, as its current files show, and that is the figure signed
       off. The PHY's real split is the PHY team's to give, and is now
       asked for in the integration notes.
     - Not run with other splits. Open at the interface.
   * - S3
     - Two PHY sites, VSS at (11.818, 36.59) and (36.908, 36.59) um, lie
       44 nm from the PHY's own VSS bar and 0.86 um from its VDD bar on M8,
       which are pins of our nets. A PHY pad landing on M8 there would break
       M8.S.8 against the PHY's own pins.
     - high
     - Our metal keeps 1.0 um clear of each site's pad, which the check
       shows. The PHY's pins are the PHY's layout: the integration notes
       name the two sites and ask the PHY team to land them without M8 or
       to move its bars.
     - ``make check-bumps`` (our M8, V8 and M9 only). The PHY's own shapes
       are not checked against its sites.
   * - S4
     - Nothing gives the PHY's own sites a net or a path down to the PHY:
       its LEF has no M8 or M9 there, and our grid keeps out.
     - medium
     - The landing inside the keep-out, from the pad down to the PHY's M7,
       belongs to the PHY, as does the net of each site. Stated in the
       integration notes.
     - Document only.
   * - S5
     - The integration notes still gave release 1.1's TT figures with
       0.24% in hand, and tables titled with release 1.1.
     - high
     - The notes now give release 1.2's figures at SS and release 1.1's at
       SS beside its TT ones, and the tables are written again from the
       release 1.2 build.
     - ``make eco2-tables`` on the release build.
   * - S6
     - The worst SRAM ``g_way[0].u_tag``: the specification said every SRAM
       is crossed by two straps of each net, but one net has only a strap
       overlapping its edge by 0.33 um. No VSS bridge reaches a VSS strap
       over it, and in the model its worst VDD point moves to its north
       end, fed 13 um up an M9 strap from the bridge at y = 121.36 um. The
       model puts its limit near 10 mW per SRAM.
     - medium
     - The specification now says how the straps cross an SRAM. The
       sign-off loads every SRAM with 8.0 mW, which covers the
       requirements' 1.8 mW. The margin per SRAM was measured by a
       re-solve (next column).
     - Sign-off ``ir`` at SS: 9.7 mV on VSS at ``g_way[0].u_tag``, the
       worst point of that rail. A re-solve of release 1.2 at SS with every
       SRAM at 10 mW (not a sign-off figure) reads 13.1 mV (2.08%) on VDD at
       the south row's ``g_data[4]`` and 12.1 mV (1.92%) on VSS at
       ``g_way[0].u_tag``, so the margin ends just under 10 mW per SRAM, and
       at the south row first.
   * - S7
     - The grid is signed off at the workload's 22.3 mW of cells at SS, not
       at the 70 mW that the cells were designed for.
     - medium
     - Listed as a limit of the figure. A re-solve at SS with the cells
       scaled to 70 mW was run on release 1.2.
     - Re-solve of the attempt 1 layout at SS, cells at 70 mW (not a
       sign-off figure): 18.3 mV (2.91%) on VDD at the logic on the east
       edge, 16.7 mV (2.64%) on VSS. The grid does not hold 2% at that load.
   * - S8
     - The requirements share the IR limit between the levels of a
       hierarchy. The block takes the whole 2% and gives the chip no
       figure.
     - medium
     - The specification's limits give the block 2% per rail, counted from
       ideal sources at its sites, and the block is held to that. The
       chip's own budget is not in the requirements, so its share is the
       chip's to set above the sites (as P8).
     - Document only.
   * - S9
     - The pitch is shown coarsest only among square arrays, and for VDD
       only. One re-solve with more V8 cuts raised VSS without explanation.
     - low
     - The bump rules ask one pitch in x and in y. The VSS figures of the
       coarser arrays are now given (21.9 mV at 35.126 um, 21.8 mV at
       40.144 um). The V8 result is listed as not traced, and the V8 change
       was not used.
     - Re-solves in ``runs/ss_drop.rst``.
   * - S10
     - Smaller points: by the review's count the macros lose 12 to 16 of
       their 88 stacks a net to V8 removed under the other net's bars; the die's width was given as
       205.578 um in the specification's outline section, against the
       layout's 205.848 um; four pitches are 100.36 um, not the rows'
       100.32 um; by a reading of the deck, M8.S.6 asks 0.12 um between the
       0.18 um lines, which stand 0.09 um apart.
     - low
     - The stacks are part of the figure signed off. The outline section and
       the pitch sentence are corrected. The sign-off's DRC, which runs the
       deck, passes with no class of marker beyond a stock block's.
     - Sign-off ``drc`` on release 1.2: pass.

Review of revision 0x02 and the functional ECO
==============================================

Release 1.3 adds ``TAG_ERRORS`` and the tag word injection as a functional
ECO on release 1.2's layout. A reviewer who had no part in the change read
only the requirements, the revised interface sections (metadata port,
registers, error counters, snapshot, ``INJECT``, requests that meet, resets)
and the plan of the ECO, and worked concrete cases through them. The
decisions below were taken against the RTL of revision 0x02. The runs are
in ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - T1
     - With a tag injection armed, two reads of a new entry come back to
       back. The text left open whether the second read, issued again
       after the injected install, hits or finds the bad word.
     - high
     - The macro takes the install on the edge that the missed op reads,
       so only that op takes the clean word. Every op issued after it reads
       the stored word, counts it and, for a read, misses once more. The
       requests-that-meet row now says so.
     - The pipeline model of revision 0x02 (installs may store a bad word;
       the missed op takes the installed word). ``+test=tag_errors``
       (install, then W then R).
   * - T2
     - The plan's "not stopped and not a replay" reads differently from the
       interface's rules for repeated lookups.
     - medium
     - The interface's rules are the definition. The pulse counts a lookup
       in the cycle its tags are compared unless an older miss stops it or
       its tags were read at another set, which is what the rules say. Two
       bad ways in one set cannot be made from the ports.
     - ``+test=tag_errors`` (stopped lookups, a replayed lookup, R then R).
   * - T3
     - It was not said whether a stall for ``md_req_ready`` repeats a
       lookup.
     - medium
     - Ops are held before their lookup, so a stall repeats none. Added to
       "Tag errors".
     - ``+test=tag_errors`` with ``+test=backpressure`` on the same RTL.
   * - T4
     - The back-to-back cases were stated for the entry behind the bad word
       only.
     - low
     - Ops of other entries of the set follow the same rules. A miss for
       another entry repairs the set, which the interface states.
     - ``+test=tag_errors`` (miss for another entry of the set).
   * - T5
     - An injection with no install coming cannot be cancelled, and
       ``INJ_BUSY`` stays 1.
     - medium
     - Kept, as for the other targets when no word of their kind comes.
       The interface says that an ``hclk`` reset followed by a ``clk``
       reset withdraws it, and any read of an uncached line brings an
       install.
     - ``+test=tag_errors`` (armed with no install, second write ignored).
   * - T6
     - A ``clk`` reset with the tag injection armed was described in three
       ways.
     - medium
     - The request stays up on ``hclk``, so the injection is armed again
       after the reset and applied to the first install after it. The
       reset section says so for ``TARGET`` 4.
     - ``+test=tag_errors`` (injection across a ``clk`` reset).
   * - T7
     - After a reset the flag could flip the words of the tag clear.
     - low
     - The clear writes zeros through its own select, and the flag clears
       only on an install.
     - ``+test=tag_errors`` (first install after the reset carries the
       flip).
   * - T8
     - An ``hclk`` reset leaves the ``clk`` side armed, and a later
       ``INJECT`` then ends with the old flip.
     - medium
     - Kept, as for every target of revision 0x01. The interface tells
       software to reset ``clk`` too.
     - ``+test=ack_hold_tag_inject`` on revision 0x03 (the old flip ends
       the later ``INJECT``, then a ``clk`` reset swept over the install).
   * - T9
     - The clear's rule for a count in its own cycle was loose.
     - low
     - A clear keeps the events of its own cycle, for ``TAG_ERRORS`` as for
       the others.
     - ``+test=tag_errors`` (stream of 48 W ops, snapshot and clear swept
       over it).
   * - T10
     - The plan did not say which new registers a ``clk`` reset clears.
     - low
     - The event, increment and count registers have a reset. The held
       copy has none and keeps its value, as the others.
     - ``+test=tag_errors`` (reads after each reset).
   * - T11
     - Saturation cannot be reached by traffic in a test.
     - low
     - Accepted. The counter is a plain saturating incrementer.
     - Mutants on the patched RTL. Not reached by a port test.
   * - T12
     - One section said the W event of an uncorrectable eastbound word is
       dropped, another that it passes the cache.
     - medium
     - Both hold: the op sends no update and changes no poison, but its
       lookup is made. "Tag errors" now says so.
     - Reading of the RTL.
   * - T13
     - Reserved bits were not required to be written as 0.
     - low
     - Added to the revision 0x01 section. ``TARGET`` 4 to 6 on revision
       0x01 arm the other targets, so software reads ``ID`` first.
     - ``+test=ahb`` on both revisions.
   * - T14
     - The plan did not say that the old targets now decode three bits and
       that ``TARGET`` 3 and 5 to 7 raise no request.
     - low
     - Both hold in the RTL. No request means no acknowledge is awaited.
     - ``+test=tag_errors`` (``TARGET`` 5 to 7 arm nothing).
   * - T15
     - The plan compared register, macro and port inputs only, so a changed
       clock gate enable could be missed.
     - high
     - Clock gate enables are endpoints of the comparison too. The patched
       netlist is proved equal to the new synthesis register by register,
       clock gates included, before and after layout.
     - Equivalence of the plan's and the final netlist, and the sign-off's
       ``equiv``.
   * - T16
     - New loads on held drivers, on clock leaves and on the fill path can
       cost timing.
     - medium
     - Judged by the sign-off's timing at every corner in both modes and by
       the clock tree check.
     - Sign-off ``slack``, ``electrical``, ``make check-clock-tree``.
   * - T17
     - Random simulation cannot tell functions that differ on rare inputs.
     - high
     - Seen in the first plan: reads of the snapshot registers differed at
       small addresses. The patterns now give registers small values and
       their complements together, and the plan's netlist must be proved
       equal to the new synthesis before layout.
     - Equivalence of the plan's netlist (``plan_equivalence``), and the
       sign-off's ``equiv`` and ``gatesim``.
   * - T18
     - The scan chains change length.
     - low
     - Chains stay within one flop of each other, and the hand-off carries
       the new chain record.
     - ``make check-scan``; sign-off ``slack`` in shift mode.
   * - T19
     - The new crossings were not named.
     - medium
     - The held tag counter has an entry of its own, and ``TARGET``'s third
       bit crosses under the existing injection entry.
     - Sign-off ``crossings``.
   * - T20
     - The count of 174 changed endpoints was not explained.
     - low
     - 132 are the four tag macros' 33 data inputs and 32 the read data
       ports. The other 10 are registers: the AHB slave's three phase flags
       (it now answers 13 words), the injection flags of the register file,
       the error log and each site, which read ``TARGET``'s third bit, and
       one bit of the drain's beat count, which its injection start feeds.
     - The plan's ``plan.json``.
   * - T21 to T23
     - Notes on the synchronizers' reset, AHB transfers during reset, and
       a double flip of one bit.
     - low
     - Unchanged from revision 0x01. ``DOUBLE`` with equal bits flips one
       bit, as for the other targets.
     - None beyond the existing runs.


Review of the 1.2 GHz grade
===========================

Release 2.0 builds revision 0x02 again at 833.3 ps in release 1.3's outline
and pins, with release 1.2's grid and a pool of spare cells. It was reviewed
independently against the requirements, the grade's limits beside those of
release 1.3, the specification's section "The 1.2 GHz grade" with the
sections it refers to, and the grade's flow settings, constraints and
sign-off configuration. The cases below were worked through on the grade's
current routed layout, with the grid and the spare cells in place. Figures
marked "session" come from a timing session of the review's own on that
layout, one corner at a time, with the kit's Liberty, the func constraints
and the routed parasitics. They agree with the flow's path report to within
0.5 ps (32.8 against 32.9 ps on the worst PHY write pin) and are not
sign-off figures. Insertion is counted from ``u_phy/clk_out``, as the
midpoint of the early and late arrival. The sign-off run on this layout
passed every check but ``record``, and its figures are used where it gives
them. The decisions were taken on the same layout,
and the runs are in ``runs/release_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - G1
     - PHY write pins at 833.3 ps. The grade's derivation adds up (498.3
       against 523.4 ps, 25.1 ps of slack on the first layout), and the
       current layout keeps 32.8 ps at SS on ``wr_addr[12]`` and 206.5 ps
       at FF (session). The PHY output registers can therefore take about
       301 ps of insertion at SS, or about 294 ps by the grade's own table
       of the first layout, and only SS binds. Section "Write side margin"
       still allows 416 ps and says that the 350 ps limit binds first. Its
       70 ps for clock to output and wire is 133 ps in the layout (71.4 ps
       clock to QN, 54.7 ps for the polarity inverter with 12 fF, 6.8 ps of
       wire). It also leaves out the ``ref_clk`` input buffer (20.2 ps
       early, 22.7 ps late), which the grade's table calls a wire, and the
       2.5 ps that the late derate adds to the PHY's 50 ps arc.
     - medium
     - The write side now binds 49 ps before the insertion limit. The
       grade's section restates the margin with these terms and the 301 ps
       figure, so that a change of the tree is judged against it and not
       against 350 ps. No separate insertion check is added, because the
       slack at the write pins judges the same thing directly.
     - Sign-off ``slack`` (setup/func/SS at the ``u_phy`` pins).
       ``make grade-paths``, class "to the PHY's inputs".
   * - G2
     - Section "Clock tree" feeds the registers near the PHY from a branch
       at the start of the trunk, and the grade keeps them "on the trunk's
       first branch". The layout has no such branch. The clocks of
       ``u_drain.phy_addr_q[12]`` and ``u_phy_read_capture.rd_data_q[420]``
       run through all four trunk buffers and then the tree, like every
       other sink. The trunk is four ``BUFx16f`` over 73.0 um to the
       centroid at (101.4, 76.1) um, where the section plans about 135 um
       to x = 160 um. The PHY output registers arrive at 256.3 to 269.2 ps
       at SS, inside the 250.4 to 275.8 ps of all flops (session), so "no
       early clock" holds. Pulling them 25 ps earlier would give 68.5 ps of
       skew, not about 75 ps, because the tree's spread comes from the SRAM
       clock pins (294.0 to 299.8 ps).
     - medium
     - "Clock tree" now describes the trunk and tree that the flow builds,
       with the SRAM clock pins hung on the tree after it, and gives the
       trunk as built. The grade's sentence on the first branch is gone, and
       its case against an early clock rests on the skew and on the drain's
       paths into these registers.
     - ``make check-clock-tree``. The clock tree stage's log (trunk length
       and centroid).
   * - G3
     - Hold with an early clock. No flop is early (G2), but two sinks act
       as if one were. The SRAM clock pins come 37 ps (SS) and 17 ps (FF)
       after the flops' mean, so every register that feeds a macro
       launches early, and hold into the data macros keeps 10.2 ps at FF
       (``m4_set_line[2]`` to ``g_way[1].u_data``). The PHY launches its
       read data from ``ref_clk``, about 310 ps before the clock reaches
       our capture registers at SS. The sheet's 160 ps is the same at FF
       while our insertion shrinks, so that hold binds at SS (42.5 ps) and
       not at FF (56.4 ps). The sign-off's worst FF hold on the current
       layout is a scan input hop (8.6 ps,
       ``u_phy_read_capture.rd_data_q[403]`` to ``rd_data_q[363]``), not
       the data macro's write data that the grade names.
     - low
     - The grade's hold paragraph now names the macros' late clock and the
       PHY read pins at SS as the two early launches, and no longer says
       that hold is where it was at 1.125 GHz.
     - Sign-off ``slack`` (hold/func/FF and hold/func/SS).
       ``make grade-paths``, class "from the PHY's outputs, hold", at SS.
   * - G4
     - SRAM reads at 833.3 ps. The metadata loop holds. The tag read into
       the M1 registers keeps 411.7 ps, and ``m3_hit[2]`` to ``m4_push``
       keeps 91.3 ps at SS (session). The tightest path from any macro is
       the write queue's address word check into
       ``u_error_log.queue_uncorrectable_q``, at 42.6 ps, with the read
       taken as 218 x 1.10 = 239.8 ps. The kit's own cells are 1.34
       (``INVx1``) to 1.43 (``SDFHx1`` clock to QN) times slower at SS than
       at TT (kit Liberty, one table point each). A macro that slowed like
       them would read in 307 to 327 ps with the 5% derate, and 7 to 35
       macro endpoints would fail, the worst by 24 to 45 ps (session). At
       888.8 ps the same paths would keep 98 ps and pass in both cases. The
       path report has no class for paths from the macros.
     - medium
     - The grade's section gives what the grade needs, a derated read of
       at most about 282 ps at SS on the address macro (1.29 times the
       typical 218 ps), and says that a slow view of the macro is needed
       before that margin is more than an estimate. Pulling the SRAM clock
       pins to the flops' mean would win about 37 ps at SS, at the cost of
       hold padding into the macros, and is left for a slow view.
     - Class "from the SRAMs" in ``make grade-paths`` (42.6 ps at SS).
       Sign-off ``slack`` with the 10% derate.
   * - G5
     - Static drop at the grade's power. The workload draws 191.6 mW at SS
       (sign-off ``power`` on the first layout), against 183.6 mW at 1.125
       GHz. That is 8.41 mW for each SRAM, (168.0 - 25) / 17, and 23.6 mW
       of cells. Scaling release 1.3's 10.58 mV by these loads gives about
       11.1 mV. The sign-off on the current layout reads 11.2 mV (1.77%) on
       VDD at ``u_write_queue.g_data[4]`` and 10.2 mV (1.62%) on VSS at
       ``g_way[0].u_tag``, and its voltage files give 10.06 and 9.30 mV at
       the PHY's pins. The first layout, without the grid, read 25.5 mV
       (4.05%). Section "Bump pitch" still loads each SRAM with 8.0 mW,
       and the grade gives no figure of its own.
     - low
     - The grade's "Power grid" now gives its own load and figures. The
       grid holds 2% with 1.4 mV in hand, and the SRAMs' measured margin
       (just under 10 mW each, row S6 of the review of the release 1.2
       power plan) leaves about 1.6 mW for each macro.
     - Sign-off ``ir`` and ``make check-ir-phy`` on the current layout.
   * - G6
     - The AHB budgets count from a spare flop. In the grade's func view
       constraints, all 190 ``hclk`` port delays take
       ``spare_15_SDFHx1_0/CLK`` as reference pin, where release 1.3 took
       ``u_ahb_slave.address_q[0]``. The mean arrival counts every register
       of the clock, and the spare flops are 5 of the 52 ``hclk`` sinks.
       They are not ``dont_touch`` and drive nothing, so a later cleanup or
       ECO that removes an unused flop leaves the budgets without their
       pin. The figures do not move today, since the spare flops and the
       clock have the same mean of 108.1 ps at SS (session).
     - medium
     - Kept. The reference pin is chosen afresh by every timing run, and
       the spare flop has the clock's mean arrival like any other sink.
       ``dont_touch`` is not set on the flops, because it stops the tree
       builder. The specification and the integration notes say instead
       that an ECO keeps every spare flop and its clock connection, even
       when it uses the flop.
     - Sign-off ``slack`` (port budgets) and ``clocks`` (port skew).
       ``make check-spares`` (every spare placed, every spare flop on a
       clock leaf).
   * - G7
     - Spare cells beside critical logic. Clusters 00 and 01 stand 1.2 to
       3.3 um north of the PHY keep-out, among the read capture registers
       (61 and 47 of their cells within 6 by 3 um). Those paths keep 395
       ps of setup and 42.5 ps of hold at SS. The spare flops arrive inside
       the tree's spread (253.4 to 266.6 ps on ``clk``, 107.8 to 108.4 ps
       on ``hclk``), so they set neither skew nor insertion. The tie nets
       stay inside their cluster. The layouts with and without the pool
       differ in every cell, so its cost cannot be told from placement
       noise. Between them the worst PHY write pin went from 25.1 to 32.9
       ps, and the metadata loop from 80.6 to 90.9 ps.
     - low
     - Accepted. The pool stays as placed.
     - Sign-off ``slack`` and ``clocks``, ``make check-clock-tree`` and
       ``make check-spares`` on the current layout.
   * - G8
     - Equivalence with the spare cells. The placed netlist that the
       grade's own equivalence run proved had no spare cell, while the
       current one has 23 spare flops with no counterpart in the RTL. The
       sign-off on the current layout passes ``equiv`` (17,563 of 17,563
       registers, as without the pool), ``rtl``, ``structure`` and
       ``gatesim``, so the spare flops, which drive nothing, are left out
       of the comparison and break none of these checks.
     - low
     - The project is right. The equivalence of the placed netlist with
       the spares was run again and passed (0.1 minutes, the spare cells
       among the dropped instances), and CI runs it at every landing.
     - Sign-off ``equiv``, ``rtl``, ``structure`` and ``gatesim`` (pass).
       ``make grade-equivalence``.
   * - G9
     - Drop-in. The grade's abstract is the same file as release 1.3's,
       byte for byte, and the pin comparison passes (1,464 pins, 1,544
       shapes, the outline and the order on every edge). The grade's bump
       sites equal release 1.3's, the bump check holds the layout and the
       PHY keep-outs to them, the grid check holds M8, V8 and M9 to release
       1.2, and the floorplan check holds the PHY at the origin with its
       keep-out. No check reads the PHY's orientation directly, the pin
       comparison ignores obstructions, and a moved pin shows only in
       ``make signoff`` after routing, because CI's floorplan check holds
       pin sides and layers alone. The timing views change by design, so
       the chip must take the grade's Liberty with the same pins.
     - low
     - The floorplan check now requires the PHY unturned (``N``) and every
       placed signal pin on the layer and rectangle of release 1.3's pin
       table, so CI catches a moved pin at placement. The abstract's
       obstructions are written by the same script as release 1.3's and are
       not compared. The integration notes say which views change.
     - ``make grade-check_floorplan`` (in CI), ``make check-lef-pins``,
       ``check-bumps`` and ``check-grid``.
   * - G10
     - Both sign-off runs of the grade end in error at ``record``, because
       the runs' sign-off table has no row for ``kokopu_pfp_1200``. This is
       the only item that fails on the current layout. The first run's
       ``ir`` failure (25.5 mV) was expected on a layout without the grid.
     - low
     - The grade is recorded once with ``--record`` on a layout that
       passes, and the row is committed.
     - Sign-off ``record``.

Review of revision 0x03 and the metal-only ECO
==============================================

The review read the requirements of release 2.1, ``eco/ack_hold.patch``, the
specification's sections "Spare cells" and "Clocks, modes and resets", the
port interface document's sections on the snapshot, ``INJECT`` and the
resets, the patched RTL against release 2.0's, and the first ECO plan
(20 spares, 59 nets) with its netlist, DEF and path report. Each case was
worked through cycle by cycle from the RTL. Its own netlist evaluator took
the changed cones of both releases over every state of their leaves, and a
small simulation of ``register_file``, ``error_log``, the synchronizers and
one site model swept a ``rst_n`` pulse over 25 ``clk`` edges at six ``hclk``
phases. That simulation is not a project test and its figures are not
sign-off figures. The sign-off, ATPG and the formal models were not run by
the review. The decisions were taken on the layout that followed (4 spares,
22 nets), and the runs are in ``runs/release_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - E1
     - A ``clk`` reset at each step of the command's handshake. The new D
       is ``request & (ack | !reset)``, and ``apply`` already has
       ``!reset``. A reset before ``apply`` leaves the acknowledge low and
       the command runs once after it, and a reset after ``apply`` holds the
       acknowledge. The review's sweep ran the command once in 450 cases on
       revision 0x03 and twice in 48 on revision 0x02.
     - none
     - The fix holds.
     - ``+test=ack_hold_command`` (fails on release 2.0's RTL). Sign-off
       ``equiv`` and ``rtl``, and the final proof against the new synthesis.
   * - E2
     - A ``clk`` reset whose first edge is the site's flip edge or the edge
       after it. The planned reset branch holds an acknowledge that is
       already set, but nothing carries a done that has not yet reached it,
       so the request arms the injection again after the reset and a second
       word is flipped (108 of 1,350 cases in the review's sweep). The first
       word goes into state that the same reset clears at every current
       site, so the ports see one flip.
     - medium
     - The testbench found the second edge too. The injection's reset branch
       now also sets the acknowledge on a done that arrives on the reset's
       first edge, which closes it. The flip edge itself stays open and
       rests on the sites dropping their word, which the specification
       (section "Revision 0x03") and the port interface document state.
     - ``+test=ack_hold_inject`` (failed on the planned form, passes on the
       widened one), ``+test=ack_hold_tag_inject``.
   * - E3
     - A request that rises during the reset, and one that falls during it.
       A rising request finds the acknowledge low and is carried out once
       after the reset. A falling request clears the held acknowledge inside
       the reset, so ``SNAP_BUSY`` falls before the ``clk`` domain runs.
     - none
     - The fix holds.
     - ``+test=ack_hold_command`` and ``ack_hold_inject``, the write swept
       over a 48-edge reset.
   * - E4
     - An ``hclk`` reset while an acknowledge is held. The register file
       clears its request, the synchronized request falls within three
       ``clk`` edges and the acknowledge with it, even in reset, and a new
       ``COMMAND`` after ``hresetn`` is carried out once. A stale acknowledge
       cannot complete a later command, because ``apply`` needs the request
       with the acknowledge low.
     - none
     - The fix holds.
     - ``+test=ack_hold_command`` (an ``hclk`` reset inside a ``clk`` reset,
       then a ``COMMAND``), ``ack_hold_inject`` likewise.
   * - E5
     - The request synchronizer in reset. ``sync_2ff`` has no reset port,
       and in the netlist the D of each stage is the previous stage through
       one inverter of the QN-only scan flop. The fix reads the second
       stage. A synchronizer cleared by the reset would read 0 and defeat
       the fix.
     - none
     - The fix holds, and the synchronizers are not to gain a reset.
     - Sign-off ``crossings`` (synchroniser structure) and ``equiv``.
   * - E6
     - The reset's release with request and acknowledge both high:
       ``apply`` and ``inject_arm`` stay low, and the acknowledge stays up
       until the request falls.
     - none
     - The fix holds.
     - The sweeps of ``ack_hold_command`` and ``ack_hold_inject`` whose
       acknowledge is held across the release.
   * - E7
     - Hold at FF on the new D paths. The first plan kept 34.6 ps and
       54.0 ps on the two D nets, and the request synchronizers' QN nets
       keep 24 ps or more. The first plan's gates read the reset
       synchronizer's nets over 47 um and 32 um of new wire, which took
       setup through them from 135.4 ps to 78.0 ps at SS.
     - low
     - Accepted: the block's worst setup and hold slack do not move. The
       final plan's figures for every rerouted net, before and after, are
       in the run record.
     - ``make eco21-paths``. Sign-off ``slack`` (every corner and mode).
   * - E8
     - The ``ID`` read. Bit 8 of ``ahb_hrdata`` must change only for a read
       of address 0, and both netlists agree with their RTL over all 2^24
       states of the bit's 24 leaves. The first plan rebuilt the whole read
       multiplexer of bit 8 from 18 spares, where one ``OAI21`` over nets of
       the old multiplexer does the same.
     - low
     - The plan now tries one spare gate over existing nets, the old
       endpoint's own logic among them, before it maps a cone, and the ID
       bit takes one ``OAI21``. ``ID`` is read by the ``ahb`` and
       ``tag_errors`` runs against ``ID_VALUE`` (0x4B50_0308).
     - ``+test=ahb``. Sign-off ``equiv`` and ``rtl`` (port
       ``ahb_hrdata[8]``).
   * - E9
     - A spare whose input is left floating when it leaves its tie. In the
       first plan every used spare had each pin on a driven net and none on
       a tie net, the unused spares stayed tied and open, and no tie net
       was left without loads.
     - none
     - The check now holds used spares to the plan's nets.
     - ``make check-spares`` with the plan's list (``--used``).
   * - E10
     - The plan's list of cells left unread named a live cell, because it
       came from the synthesis cone before the mapping chose its own
       leaves. Nothing is removed in a metal-only change, so the layout was
       not affected.
     - low
     - The list is now computed from the final connections.
     - ``plan.json`` (``unread_cells``).
   * - E11
     - ``check-spares`` failed on the ECO's layout (46 inputs off their tie
       nets, 20 outputs driven), and the hand-off list offered the used
       spares as free.
     - medium
     - The check takes the plan's used spares, and the list marks each cell
       used or free.
     - ``make check-spares`` (in ``make eco21-views`` and ``make checks``).
   * - E12
     - The design file of release 2.1 named release 2.0's RTL and bench, so
       the first sign-off trial ran the bench, coverage, mutants and the RTL
       read on revision 0x02 (its ``rtl`` check failed on exactly the three
       changed endpoints).
     - high
     - The second patch now moves every path of the design file to
       ``build/eco21/src``.
     - Sign-off ``design``, ``bench`` and ``rtl`` on release 2.1.
   * - E13
     - Scan. Only the D pins of the two acknowledge flops changed, and
       clock, SE and SI are release 2.0's, so shift is unchanged. Capture
       changes in three places, the unread cells become untestable and the
       used spares testable, so the chip's patterns must be generated again.
       Power-on behaves as on revision 0x02.
     - low
     - Accepted. The integration notes ask for new patterns.
     - ``make check-scan`` and ``check-scan-same`` on release 2.1's
       netlist. No ATPG is run.
   * - E14
     - The documents still gave revision 0x02, the old advice to software,
       "the spare cells carry no fix" and the plan of four cells.
     - low
     - The port interface document (section "Revision 0x03"), the
       specification (sections "Spare cells" and "Revision 0x03") and the
       integration notes describe release 2.1.
     - This review's reading of the documents.

Review of the SRAM clock gates
==============================

Release 2.2 gates each SRAM port's clock with its enable. The review read
the requirements, a draft of the specification's section "SRAM clock
gates", the patch plan, release 2.1's RTL and testbench, the SRAM model, the
kit's views of the macro and of the ``ICG`` cells, the clock tree stage and
release 2.0's record and flow reports. It did not read the patch or any
release 2.2 layout, though a first patch and a first layout (gates on the
leaf net) already existed, and it ran no simulation, timing or sign-off. Its
figures are Liberty lookups by hand. The decisions below were taken on the
layout that followed, and the runs are in ``runs/release_2_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - C1
     - The enable of a tag macro's read gate at SS. The draft gave the
       metadata loop's +80.6 and +90.9 ps as the slack of
       ``op_read_enable`` at the macro, but those belong to the path from
       ``m3_hit`` to ``m4_push``. The gate's clock comes about 60 to 70 ps
       before the old macro pin, so the enable could fail if its slack in
       release 2.0 was near the 37.9 ps that the reports bound it by.
     - high
     - Measured: release 2.1 keeps 162.6 ps at the tag macros' ``ren_in``,
       and release 2.2 keeps 69.5 ps at the tag read gates (69.0 ps at the
       data read gates). The section now gives both releases' slack for
       every port group.
     - ``make cg22-gate-paths``. Sign-off ``slack``.
   * - C2
     - The draft's arrivals: ``ICGx4`` into the macro pin takes 54 to 62 ps
       at SS, not 30 to 40, and the net above a leaf arrives at about 230
       ps. Gates on the leaf itself put the macro pins near 330 ps and the
       skew near the limit.
     - high
     - The first layout had the gates on the leaf net and read 82.6 ps of
       skew at SS after the clock tree stage. The gates hang on the net
       above the leaf: 57.7 ps of skew and 304.2 ps of insertion at SS. The
       section gives one consistent set of arrivals, intended and routed.
     - ``make check-clock-tree`` (macro pins behind their gates counted).
       Sign-off ``clocks``.
   * - C3
     - Back-to-back updates to one metadata entry. The write lands on the
       same edge as before, and the op four behind reads the entry on that
       edge and takes the bypass history. A write gate that missed its
       setup would lose the write while the history says it happened.
     - low
     - The function holds. The write gates keep 144.4 ps or more.
     - ``+test=poison``, ``metadata``, ``stale_fill`` on the RTL and the
       final netlist (sign-off ``bench`` and ``gatesim``).
   * - C4
     - A read and a write of one address on one edge, now with two clocks.
       The write queue cannot collide, and the metadata cache never uses
       the colliding read. Both gates of a macro pick the same net. The
       model's comment that both pins sit on one clock was out of date.
     - none
     - The model's comment now says that the two clocks are gated apart
       but come from one edge.
     - ``+test=poison`` (the model's unknown read is hidden by the bypass),
       ``workload``, ``backpressure``.
   * - C5
     - The first access after ``rst_n`` and after ``hresetn``. On the first
       reset edge the enables still carry the state from before it, and the
       tag write gates stay open through the reset and the clear. An
       ``hresetn`` touches no enable.
     - low
     - The section now states it that way.
     - ``+test=clk_reset``, ``stale_fill`` and the ``ack_hold_*`` runs.
   * - C6
     - A gate's enable at power-up in four states. The gated clock reads 0
       in the low phase whatever the latch holds, so a check must also
       sample the high phase, and ``scan_en`` must be 0 from time 0.
     - low
     - The reset check samples each gate's enable and its macro clock at
       both clock edges from the third edge after ``rst_n`` rises, with
       ``scan_en`` held at 0. It fails on a case with an unreset ``push``.
     - ``make check-reset-x`` (``--sram-gates``),
       ``tests/test_reset_x.py``.
   * - C7
     - Scan. The gates are open in shift (9.1 mW at 100 MHz, as in release
       2.1). In capture the enables end at black-box macros, so faults on
       the enables, the gates and their test pins cannot be observed. A
       mutant that ties an enable high may survive.
     - low
     - Accepted and stated in the section. The sign-off's mutants kept the
       same four survivors; survivor 16 now reads as the tag macro's
       ``ren_in`` stuck at 1 behind its gate. No ATPG is run.
     - ``make check-scan``. Sign-off ``mutants``.
   * - C8
     - Hold at FF. The macro pins move by a few ps. A hold buffer on the net
       that feeds both the gate's enable and the macro's enable pin would add
       to the gate's setup path.
     - low
     - Hold keeps 60.2 ps or more at every gate enable and +8.6 ps over the
       block at FF, and every enable keeps 69.0 ps of setup.
     - ``make cg22-gate-paths``. Sign-off ``slack`` at FF.
   * - C9
     - The prediction. Counts must be cycles with the enable high (a
       waiting read holds ``op_read_enable`` high), the 1.8 mW per SRAM
       and the macros' leakage never go away, and a new clock tree moves a
       few mW. Release 2.1 has no gated nets, so agreeing with it says
       nothing about how the gated nets are annotated.
     - medium
     - The prediction counts enable-high cycles over the span that the
       sign-off measures (the whole workload run), 122.76 mW, and the
       configuration holds the sign-off's figure within 5%. The sign-off
       read 122.05 mW. The power check also counts the macro clock pins'
       transitions at idle on release 2.2.
     - ``make cg22-predict``. Sign-off ``power`` and ``goals``.
       ``make check-power``.
   * - C10
     - The static drop is judged at the workload's average power, which no
       longer shows the busiest phase.
     - medium
     - The sign-off's power and drop were run over the write phase alone,
       where 52 of the 68 SRAM clock edges a cycle run: 166.6 mW, and 1.80%
       on VDD and 1.55% on VSS, inside the 2%.
     - Sign-off ``power`` and ``ir`` with
       ``signoff/kokopu_pfp_1200_cg_write_phase.toml``.
   * - C11
     - The write queue's and the metadata writes' enables had no figures.
     - low
     - The section gives them: 144.4 ps or more.
     - ``make cg22-gate-paths``.
   * - C12
     - The draft put the write queue's macros over 190 um of the south
       edge. They stand over about 108 um.
     - none
     - Corrected. The case for one gate a port stands.
     - This review's reading.
   * - C13
     - The ``idle`` run follows the tag tests in the sign-off's last run,
       so its first stretch there is not right after a reset. The draft gave
       no rule for idle power.
     - low
     - The power check runs ``+test=idle`` alone, from the resets. The
       section states the rules: no SRAM clock pin toggles at idle, and
       half of release 2.1's power at most.
     - ``make check-power``.
   * - C14
     - Clock-gating checks in both modes were not written down.
     - none
     - The section states them. ``scan_en`` is a case constant in both
       modes, so the test pins are not timed. In ``shift`` the enable
       checks keep 9,235.7 ps of setup and 60.2 ps of hold.
     - ``make cg22-gate-paths`` (both modes). Sign-off ``slack``,
       ``constrained`` (both modes).
   * - C15
     - Missing from the plan: this review's entry, a run record, a rebuild
       of release 2.0 after the shared clock tree stage changed, and the
       power figures marked as estimates.
     - medium
     - Added. Release 2.0 rebuilt byte for byte after the change
       (``make check-release-2.0``). Release 2.2 keeps the drop-in by
       its flow settings and the abstract's pin check, as release 2.0 did,
       not by a frozen table.
     - ``make check-release-2.0``, ``make check-lef-pins``, the run record.

Release 3.0: the compact outline
================================

Release 3.0 puts release 2.2 in a 3:2 outline of 77.1% of the grade's area.
The review read the requirements, the specification's section "Compact
outline" with its settings file, the other sections it builds on, both
limits files, the SRAM's, the PHY's and the kit's technology LEF, and the
derivative's pin table. It did not read the flow scripts, the run records or
any layout, and it ran no tool; its figures are its own arithmetic. The four
candidate outlines had been taken through global route before the review,
and one earlier candidate (85%, with five M9 straps a net) had been routed
once, as recorded in ``runs/release_3_0.rst``. The decisions below were
taken before the first layout of the chosen outline, and the runs that cover
them are in the run record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - D1
     - The requirements fix a 53% starting utilization. No 3:2 outline of
       at most 85% of the grade's area starts below 62.9%, and the section
       did not say so.
     - high
     - The section says it, and the floorplan check reports the starting
       utilization (69.39%) under the area goal in place of the 53% target.
       Listed as an open item of release 3.0.
     - ``make cp30-check_floorplan`` (die area at most 24,187.9 um²).
   * - D2
     - The drop estimate. The section's own factors gave 2.26% in the write
       phase, so it started from an array it expected to fail. Wider straps
       were a better lever than a finer array: four straps a net can be up
       to 1.87 um wide with 1 um between them. The metadata row's middle is
       11 um from the nearest VDD site rows.
     - high
     - The straps are 1.8 um wide (0.313 of the width a net against
       release 2.2's 0.299), and the estimate became 1.87%. Measured, the
       array of four strap pitches missed (write-queue row 2.04% on VDD, the
       PHY 5.0% on VSS), for the two reasons this finding and D4 point at.
       The array is three strap pitches with a column of each net in the
       PHY's halo and a VSS row on the PHY's VSS bar.
     - Sign-off ``ir`` over the whole run and over the write phase
       (``make signoff-3.0``), ``make check-ir-phy``,
       ``check-ir-phy-write-phase``.
   * - D3
     - The 7 um register channel at the PHY holds 235 um², and the 612
       drain output registers with their inverters need 250 um², so they
       stand in the band and reach the PHY's write pins over longer wires.
       The grade's write pins had about 33 ps in hand.
     - high
     - Kept at 7 um, since every um there comes out of the SRAM channels or
       the east margin. The path from ``u_drain.phy_data_q`` to
       ``wr_data`` is the class to watch, and the section names it.
     - Sign-off ``slack`` at SS; the placement picture.
   * - D4
     - The PHY's own sites move and grow from six to eight, and each
       keep-out cuts the PHY's M8 bar under it. The section claimed the
       westmost keep-out was clear of the VSS bar, which it covers.
     - medium
     - The section says what the keep-outs cut, and the grid stage checks
       that every piece still reaches a strap. With the final array the PHY
       has fifteen sites, which the integration notes list for the PHY team.
     - The grid stage's connectivity check; ``make check-bumps`` (keep-outs);
       ``make check-ir-phy``.
   * - D5
     - M6 over the write-queue row was counted twice: the westbound bus's
       last stretch to the PHY's pins needs about 523 of its 525 tracks,
       and the SRAM stacks under the straps take some of them.
     - medium
     - The section names the row's M6 as the tightest place and leaves it to
       the router's overflow and markers.
     - The global route's overflow; the detailed route's marker count;
       sign-off ``drc``.
   * - D6
     - The south channels are nearly full (99% of M3 and M5), and the count
       left out 128 write-mask pins a pair and the rail stacks. The
       metadata ways lose a quarter of their channel.
     - medium
     - As D5. The section corrects the count and release 2.2's channel width
       (8.370 um).
     - As D5; sign-off ``slack`` (metadata loop).
   * - D7
     - Hold at global route read +8.0 ps on three candidates, which is the
       repair's own margin, not headroom. The scan chains are restitched
       over shorter distances.
     - medium
     - The section says so. Hold is judged at FF in both modes at sign-off.
     - Sign-off ``slack`` (hold, ``func`` and ``shift``).
   * - D8
     - The setup margin at global route (+6.6 ps) is thin, and the worst
       path was not named.
     - medium
     - Named in the section (drain output registers to the PHY's write
       pins).
     - Sign-off ``slack`` at SS with 5% OCV.
   * - D9
     - The fallback array of three strap pitches keeps 9.085 um between
       sites, moves the PHY's sites again (twelve) and cuts the PHY's VDD bar
       at its top.
     - low
     - Taken, with the VSS offset at (2.873, 8.620) um: the closest sites
       stand 9.08 um apart, and the PHY has fifteen sites. No keep-out
       reaches the PHY's VDD bar at the top of its footprint.
     - ``make check-bumps``; the grid stage's connectivity check; sign-off
       ``ir``.
   * - D10
     - Four straps were not the only answer to M9 spacing: five of 1.298
       um also keep 1 um.
     - low
     - Noted in the section. Four of 1.8 um give more M9.
     - None needed.
   * - D11
     - The clock's farthest sinks are the flops in the northeast corner,
       about 201 um from the PHY's clock pin, not the metadata macros
       (182 um). The skew of 65.7 ps at global route leaves 14 ps.
     - low
     - Distances corrected in the section.
     - ``make check-clock-tree``; sign-off ``clocks``.
   * - D12
     - The east margin of 9.144 um holds less than the 573 host write
       registers need south of the band.
     - medium
     - The section says they spread into the band's east end.
     - Sign-off ``slack`` on the host port budgets; the placement picture.
   * - D13
     - Bridges can be left out at the east edge, and the section did not
       count them.
     - low
     - The planner now narrows such a bridge to one side of its site before
       it leaves it out, and lists both; the run record gives the counts.
     - The grid stage's log; sign-off ``ir``.
   * - D14
     - Figures that did not follow: the scan ports' span (171.9 um), the
       drop estimate (2.26%), release 2.2's channel (8.370 um).
     - low
     - Corrected.
     - None needed.
   * - D15
     - The SLVT share at 83% routed utilization was not given.
     - low
     - Reported with the release.
     - ``make check-cell-mix`` (SLVT 25% or less).

Review of the 1,024-entry metadata cache
========================================

Release 4.0 doubles the metadata cache to 1,024 entries, with each way's tag
and data store split into two banks of 128 words, so the block carries 25
SRAM macros. The review read the requirements, the specification's section
"1,024-entry metadata cache" and the sections it builds on ("Data formats
and the code", "Metadata pipeline", "Floorplan", "Power grid", "The 1.2 GHz
grade", "SRAM clock gates" and "Compact outline"), the port interface
document's sections on the metadata port, the registers, tag errors,
``INJECT`` and resets, the derivative's limits, and the views of the SRAM
and the PHY. It did not read the patch, the RTL, the flow scripts, the run
records or any layout, and it ran no tool. Its figures are its own
arithmetic. Wire delays are taken at the 0.6 ps per um that section "Clock
tree" uses for a repeated wire. The decisions are the fixes we propose, and
the plan settles them. The decisions below were taken before the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - H1
     - One row does not fit the die. At release 2.2's pair period the row
       runs from x = 18.09 to 218.81 um, which leaves 2.70 um to the east
       edge of the 221.508 um die that the rules give (3.59 um in the
       section's 222.4 um), where release 2.2 had 12.128 um. About 250 of
       the 555 host read pins face that gap, half of them on M4, which the
       macros block, and their registers need about 100 um² beside 91 um².
       A die that keeps the 12.128 um is 230.958 x 153.36 um (35,419.7 um²)
       and starts at 49.4%, so it misses the 53%.
     - high
     - The one row at the write queue's period is dropped. The second
       arrangement judged is one row with channels of 6.264 um (release
       3.0's), 183.9 um long from x = 18.09 um, which leaves about 19 um to
       the east edge. The M9 straps follow the write queue's row and cross
       every macro of a row, so the grid and the bump array stay release
       2.2's. One row was chosen at global route; after the first layout
       its channels became 5.861 um (nine strap pitches a pair, 21.9 um to
       the east edge), because a strap over a back-to-back edge left M8
       markers (release record).
     - The floorplan check (53%, pin sides, macro places). The arrangements
       at global route in the release record.
   * - H2
     - The die in the section (222.4 x 148.3 um) does not follow the rules
       it cites. The 16,991.9 um² at 53% need a core of 32,060 um². With
       the inset a 3:2 die is 148.37 um tall, which rounds to 69 steps
       (149.04 um) and leaves a core 144.72 um tall, and the width comes to
       4,102 sites. The die is therefore 221.508 x 149.04 um (33,013.6 um²,
       aspect 1.486) at 53.01%. The one row spans 200.7 um of macros, not
       192 um.
     - low
     - The section gives the derived die and the bands that follow from
       it. The floorplan script still sizes the outline from the netlist at
       RTL freeze.
     - The floorplan check (die area goal, 3:2, 53%).
   * - H3
     - The loop table adds wire to the M1 read alone. A macro's clock and
       enable pins sit 31.8 um up its pin edge, so with stacked banks the
       read gates of bank 0 stand 65.4 um above the band, against 31.8 um
       in release 2.2. The extra 33.6 um cost about 20 ps, and the
       read-gate enable keeps about 29 ps, not 49. In one row the farthest
       gate of a bank lies about 50 um farther along the row (19 ps left),
       and M2 combines four ways over 150.5 um instead of 75.3 um, which
       costs it about 23 ps (48 ps left).
     - low
     - The table gives every stage its wire term, and the enable keeps
       about 29 ps. Bank 0 is not flipped about x: mirrored in y, the
       macro's M4 pins would sit half a track off the M4 grid and its
       supply bars 0.096 um off the gaps of the macro straps (section
       "Floorplan of the derivative"). The RTL combines the bank term with
       the raw set first, so that ``md_issue_ready`` stays the last input
       of the enable.
     - The sign-off's timing at SS (the gate enables and the loop), with
       the derivative's own loop report in place of the estimate.
   * - H4
     - Two entries of one index in two banks. A W op to EA 0x05 line 2
       with poison 1 hits way 1 of bank 0 in cycle *n*, and a W op to EA
       0x85 line 3 with poison 0 hits way 1 of bank 1 in cycle *n* + 1. A
       bypass compare without the bank bit hands the second op the first
       one's word, so bank 1 then holds poison on line 2 of EA 0x85, which
       the host never wrote, while the update on ``md_req`` carries line 3
       alone and the scheduler's store stays clean. The section names this
       hazard, but a model of one set cannot build the pair, and no bench
       run is named for it.
     - medium
     - A bench run alternates EA 0x05 and 0x85 in one way every cycle,
       crosses from EA 0x7F to 0x80, and repeats the back-to-back tests in
       bank 1, and it must fail on a copy whose bypass compare drops the
       bank bit. The pipeline model keeps its one set, because its ops
       carry no set and the fault is the compare's width, which the bench
       run shows. A two-set model was not run.
     - Bench run ``bank_updates``, on the RTL and the final netlist, and
       its failure on the broken copy.
   * - H5
     - The section sends software to the port interface document's section
       "Revision 0x04", which does not exist. That document still gives a
       cache of 512 entries in 128 sets (``LA[9:3]``), a working set of
       4,096 lines, ``ID`` 0x4B50_0308 and 0x034 to 0xFFF unmapped. A
       testbench written from it expects the ERROR response at 0x034, so
       it cannot read ``MD_ENTRIES`` for the limits' entry count, and it
       has no rule for the 1,024-entry warm pass.
     - medium
     - The port interface document has section "Revision 0x04" with
       ``ID`` 0x4B50_0408, ``MD_ENTRIES`` at 0x034 with 0x038 to 0xFFF
       unmapped, 256 sets with the set ``LA[10:3]``, 1,024 entries and
       8,192 lines of working set, and the tag errors of the 256 sets.
     - Bench run ``bank_resets``, which reads ``ID`` and ``MD_ENTRIES`` in
       the first access after each reset alone. Bench run ``cache_warm``.
   * - H6
     - The section says that 1,024 consecutive entries aligned to 1,024
       use every set exactly four times, once per way, which holds only
       from an empty cache. Take EA 0x005 in way 0 of set 0x05 from an
       earlier read, and a run from EA 0x400. EA 0x405, 0x505 and 0x605
       take ways 1 to 3, and EA 0x705 takes the shared round-robin way,
       which evicts one of them unless the pointer stands at 0. The second
       pass then requests a fill, and the warm fill count misses its limit
       of 0.
     - low
     - The two-pass run starts after a ``clk`` reset and its clear, with no
       read before it and no injection armed, and the section says so.
     - Bench run ``cache_warm`` (``md_entries``, ``md_fills_warm``),
       started from a ``clk`` reset.
   * - H7
     - The section sets a power goal but gives no drop figure and names no
       run over the busiest phase, which release 2.2 needed (1.80% on VDD
       in its write phase, at a write-queue macro). Our count of macro
       height a site row carries shows no new peak with stacked banks: at
       most 25.09 um on a VDD row (27.3 um under release 2.2's north row),
       and 25.09 um on a VSS row against 21.9 um, of which only one bank is
       clocked in any cycle. Without the run, the limit over the busiest
       phase goes unchecked.
     - low
     - The derivative has a write-phase configuration like release 2.2's,
       and power and drop are signed off over the whole workload and over
       that phase with 1.8 mW on each of the 25 macros.
     - The sign-off's ``ir`` check over the whole run and over the write
       phase.

Worked without a fault: back-to-back updates to one entry in bank 0 (EA
0x05) and in bank 1 (EA 0x85) and the crossing from EA 0x7F to 0x80, a fill
that returns while an update of its set is in flight (the install waits
until M1 to M4 are empty), the victim rule with index 9 full in bank 1 and
empty in bank 0, a bad tag word and a ``TARGET`` 4 injection on bit 0 (the
bank bit) in bank 1, the read latency of 7 cycles, the M1 read (357 ps) and
the M3 bypass (67 ps), the stacked rows against the PHY and its halo with a
band that carries the buses at 80% of half use (799 wires in the band and
786 on M6 over the three rows, against 1,270), the clock to the farthest
gated pin (231.4 um from ``u_phy/clk_out`` with stacked banks, against
220.6 um and 304.2 ps in release 2.2), the PHY's six supply sites, hold at
FF, the register map and a reset of each domain alone.
