========================
Kokopu-PFP specification
========================

Kokopu-PFP is the flush pipeline of a persistent-memory DDR5 DIMM buffer. It
takes 64-byte host writes on the east edge, queues them, encodes each line
into eight Hsiao (72,64) codewords and sends them west to the DDR5 PHY in the
southwest corner. Read data comes back from the PHY as codewords, crosses the
die still encoded, and is checked and corrected next to the host read port.
A 4-way metadata cache holds a poison bit for every line it covers, and the
poison that the host sees always matches the data it came with.

The block is one flat level, ``kokopu_pfp``, in ASAP7 at 1.125 GHz, and at
1.2 GHz in release 2.0 (section "The 1.2 GHz grade"). It synthesizes to
39,736 cells at ``LANES`` = 8, and it contains 17 two-port
SRAM macros (``fakeregfile_128x64``) and the PHY as a black box
(``ddr5_phy``, instance ``u_phy``). Everything seen at its ports and
registers is specified in the Kokopu-PFP port interface document. This
document is the plan behind it: the units and their pipelines, the sizes
and margins, and the floorplan and clocking.

Overview
========

Both long buses carry codewords, and the control words that travel beside
them (addresses, valids, credits, the host poison flag) carry 8 Hsiao check
bits of their own. No wire that crosses the die is unprotected. We do this
because unprotected interconnect was where most system failures started in
the fault-injection campaign of the Trikarenos paper (section "Key
Insights").

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Where
     - Job
   * - ``host_write_port``
     - east
     - Registers the host write and drives ``host_wr_ready`` from queue
       space.
   * - ``write_queue``
     - south-east
     - 128-line FIFO in 8 data macros and 1 address macro. The address word
       carries 8 check bits.
   * - ``drain``
     - south-east to west
     - Reads a line only with a PHY write credit and an op-queue slot,
       encodes ``LANES`` words a cycle, and sends codewords and control word
       through one transport stage to the PHY output registers. Tracks
       epoch ends.
   * - ``ecc_encoder``, ``ecc_decoder``
     - per lane
     - Hsiao (72,64). The encoder inverts the check byte of a
       host-poisoned line. The decoder gives syndrome, corrected word and
       class (clean, corrected, uncorrectable, poisoned).
   * - ``phy_read_capture``
     - beside the PHY
     - PHY input registers. Turns each write that crosses the PHY write
       pins into a W event and sends it east beside the read of that cycle,
       with read address, valids and write credits in a checked control
       word.
   * - ``read_path``
     - east
     - Control word check, decode, op queue, return buffer, host read
       registers and PHY read credits.
   * - ``metadata_cache``
     - north-east
     - 4 ways of 128 sets, one update pipeline (M0 to M4) with bypass, miss
       handling.
   * - ``metadata_port``
     - north edge
     - Request buffer for fill requests and one-byte updates on
       ``md_req``, and the fill register on ``md_fill``.
   * - ``error_log``
     - east
     - Error counters and first-error capture on ``clk``, and their held
       snapshot for ``hclk``.
   * - ``ahb_slave``, ``register_file``
     - north
     - AHB-Lite on ``hclk``: status, commands, injection and the snapshot.
   * - wrappers
     -
     - ``sram_2p_128x64`` (for ``fakeregfile_128x64``), ``clock_gate``
       (ICG cell, SE on ``scan_en``), ``sync_2ff``, ``reset_sync``.

Throughput and lane count
-------------------------

One line a cycle at 1.125 GHz is 64 B x 1.125 GHz = 72 GB/s in each
direction, which covers the 70.4 GB/s of the two DDR5 subchannels. The
parameter ``LANES`` sets how many words the codecs handle a cycle. It may be
4 or 8 and must divide the eight words of a line. At 8 the block moves one
line a cycle, and at 4 half a line. The block is built with 8, because at 4
the read latency misses its limit (section "Size and lane count").

The reads and writes share one DRAM bus, so together they average at most
70.4 / 72 = 0.98 line a cycle. That is also the average load on the metadata
pipeline, which takes one op a cycle.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 46 22 20

   * - Clock
     - Source
     - Functional
     - Scan shift
   * - ``clk``
     - Top port ``ref_clk`` into ``u_phy/ref_clk``. The PHY drives it out
       of ``u_phy/clk_out``.
     - 1.125 GHz (888.8 ps)
     - 100 MHz (10 ns)
   * - ``hclk``
     - Top port ``hclk``, asynchronous to ``clk``.
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)

The PHY's Liberty has an arc from ``ref_clk`` to ``clk_out`` (50 ps at every
corner), so the timer carries ``clk`` through the PHY. If a timer cannot
follow that arc, the constraints put a generated clock ``clk_phy`` on
``u_phy/clk_out``. Every ``clk`` tree starts at ``u_phy/clk_out``, and
insertion delay and skew are measured from that pin.

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz through the same ports. The
PHY passes ``ref_clk`` to ``clk_out`` in every mode and while it is in
reset.

Each reset is synchronized into its own domain by ``reset_sync`` and used as
a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The block drives ``u_phy/rst_n`` from a register in the ``clk`` domain that
rises one cycle after the rest of the domain leaves reset. The PHY's first
``wr_credit`` pulses then always find the drain's credit counter running,
and ``read_path`` sends its first ``rd_credit`` only after a ``wr_credit``
has arrived, so none of the read credits is sent into a PHY that is still in
reset. What each reset does on its own is specified in the port interface
document (section "Resets").

The only crossings between the domains are in ``error_log`` and
``register_file``. Single-bit levels (``FATAL``, the ``clk`` domain's reset
state) cross through ``sync_2ff``. The snapshot, clear and injection
commands use a request and acknowledge pair, each through ``sync_2ff``. The
bits that go with a request are loaded only by a write to their register
that is accepted (``SNAP_BUSY`` or ``INJ_BUSY`` at 0) and have no reset, so
they stay stable until ``clk`` has taken the request or let it go, an
``hclk`` reset included. An accepted ``COMMAND`` write has a bit set and
always raises the request; an accepted ``INJECT`` write loads the bits
whatever its ``GO`` and ``TARGET``, and raises the request only with
``GO`` = 1 and a ``TARGET`` of 0, 1, 2 or 4. Either write is accepted only
with no request up and no acknowledge on its way. An ``hclk`` reset clears
the request, and ``clk`` can still take it for up to three of its periods,
while the first write after the reset comes two ``hclk`` periods or more
after the reset's first edge. The fields that ``INJECT`` reads are a second
copy, which the reset clears. The held snapshot registers on ``clk`` change
only when a snapshot is taken, and ``hclk`` reads them only after its
acknowledge.

Data formats and the code
=========================

The line address LA is ``addr[39:6]``. A metadata entry covers the eight
lines that share ``LA[33:3]``, which is the entry address EA. The set is
``LA[9:3]`` and the tag ``LA[33:10]``.

Every protected word uses the Hsiao (72,64) SEC-DED code, the code that the
Trikarenos paper uses for its SRAM (section "Memory Protection and
Scrubbing"). The reference is the Python model (model/hsiao.py), and the
SystemVerilog package ``hsiao_pkg`` is generated from it. A codeword is
``{check[7:0], data[63:0]}``. The syndrome is ``check_bits(data) ^ check``. A
syndrome of 0 is clean, one equal to a data column or to a single check bit
is corrected, and any other is uncorrectable. Every column has odd weight (3
or 5), so every double error gives an even, non-zero syndrome and is
detected. Each 64-bit DDR word is stored with its 8 check bits, as in the
DDR controller of the paper "Fault-Tolerant Soft RISC-V Linux SoCs on
SRAM-based FPGAs in Space" (section "Error Correction Code (ECC)").

Control words shorter than 64 bits use the shortened code, with the data in
the low bits and the rest taken as zero. The three kinds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Word
     - Content
     - Checked
   * - westbound control
     - ``wr_valid``, ``wr_addr[33:0]``, host poison flag, ``rd_credit``
     - at the PHY output registers
   * - eastbound control
     - ``rd_valid``, ``rd_addr[33:0]``, W event valid, address and poison
       flag, ``wr_credit``, in two words
     - before the op queue
   * - write-queue address
     - LA, epoch, poison, epoch end
     - at the drain, after the macro read

Poisoned codewords
------------------

A line that the host writes with poison is encoded with all eight check
bits of every codeword inverted. Inverting the check byte changes the
syndrome by 8'hFF whatever the data, so every codeword of the line has the
syndrome 8'hFF, which we call the poison pattern. It has weight 8, so no
single error gives it, and the decoder treats it as uncorrectable: the data
bits pass unchanged and the line is returned poisoned. The poison then
reaches memory with the data and no longer rests on the metadata update
alone. Only read data codewords carry the pattern. Control words never do.

The decoder gives the pattern a class of its own, poisoned (class 3 of
``ecc_decoder``). Bit 1 of the class is set for uncorrectable and poisoned
codewords alike and drives the line's flag, while only class 2 reaches the
error counters, so the rule costs one 8-bit compare per lane. A poisoned
codeword is the host's poison and not an error, so it is counted in
neither codeword counter and never captured (port interface document,
section "Error counters").

The pattern takes some of the code's strength on host-poisoned lines. One
more bit error in a poisoned codeword gives the syndrome ``8'hFF ^ e``,
where *e* is the column of that bit. For 16 of the 72 bit positions (data
bits 0, 3, 9, 19, 34, 35, 50 and 55 and the weight-5 data bits 56 to 63)
the column is the complement of another data column, and the error is
miscorrected. The codeword is then counted as corrected, with a second data
bit flipped. The other 48 data bits and the 8 check bits give a syndrome
that matches nothing, so the codeword stays uncorrectable. A line keeps its
poison while any one of its eight codewords shows the pattern or an
uncorrectable syndrome, so it loses the poison only if all eight take such
an error. The same pairs work the other way on clean lines. The 8 double
errors on complementary pairs, out of 2,556, give 8'hFF and are taken for
host poison: the line is still returned poisoned, but ``UNCORR_CW`` does
not count them.

Write path
==========

A host write is registered by ``host_write_port`` and written into the queue
macros on the next edge. The drain reads the oldest line when it holds a PHY
write credit and an op-queue slot, so it never stalls once it has started
and the cycle in which each write crosses the PHY pins is fixed at issue.

Latency in ``clk`` edges, counting the edge that registers each step:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Write drain step
   * - 0
     - Queue read address sampled by the macros.
   * - 1
     - Macro data, encode, codeword register. The address word is checked
       on the way, and its poison bit inverts the check bytes.
   * - 2
     - Transport register at mid-die.
   * - 3
     - PHY output register at the PHY's east edge, control word checked.
       The codeword is at the PHY pins.

The limit is 7 edges, so four stages are spare for floorplan timing. The
workload run measures 3 (commit f06df78), and the port interface document
defines how the testbench counts it at the pins.

The poison bit leaves the address word's check late and fans out to all 64
check bits of the line, so it is now the latest input of the codeword
registers. In a trial synthesis at the slow corner it arrives there at
790 ps, against 706 ps for the data alone, which leaves 64 ps. The block's
worst path is elsewhere. Should layout take that margin, the inversion can
move behind the codeword registers and be driven by the registered poison
that the W event already uses, at the cost of one gate on the transport
segment.

With ``LANES`` = 4 the drain encodes each line in two beats and assembles
it before the transport register, which adds one edge.

Read path
=========

The PHY returns a line only against a read credit. The line crosses the die
as codewords with its control word, is checked, and the metadata pipeline
takes its R op while the data waits in its return buffer entry.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Read return step
   * - 0
     - Data valid at the PHY read pins.
   * - 1
     - PHY input registers in ``phy_read_capture``.
   * - 2
     - Transport register at mid-die.
   * - 3
     - Syndrome registers. The control words are checked, and with no op
       waiting the R op goes straight from them to the metadata macros,
       which sample the line's set on this edge (end of M0).
   * - 4
     - Corrected words written into the return buffer entry. Macro outputs
       registered (end of M1).
   * - 5
     - Tag check and compare registered (end of M2).
   * - 6
     - Poison registered at the end of M3, beside the M4 write registers.
   * - 7
     - Host read registers loaded from the head entry.

That is 7 edges, which is what the workload run measures (commit f06df78),
against a limit of 7. The figure holds when the op is not held behind
another op, a miss or host backpressure.

The plan had 6 edges, because it wrote the poison from M3 into the entry
and loaded the host read registers on the same edge. In the RTL the poison
leaves the metadata cache from a register (``md_poison``, loaded with the M4
registers), so the M3 bypass and merge logic never drives the load enable
of the host read registers. That costs the seventh edge. The return buffer
lets the head entry leave in the cycle its poison arrives, taking the
poison straight from that register, because waiting for it to be stored
would cost an eighth. The read path now has no spare stage, and any
register added between the PHY read pins and the host read registers
breaks the limit.

With ``LANES`` = 4 the decoders take each line in two beats from an
eight-line queue, and an R op may issue only once both halves have been
checked. Counted from the RTL, the host read registers then load at edge
11.

Poison ordering
===============

The ordering point is the PHY pins. A read's poison reflects exactly the
writes whose data crossed the PHY write pins before the read's data crossed
the PHY read pins, and when both cross in one cycle the read comes first.
The PHY's interface sheet promises the same for the data, so poison and data
always agree.

``phy_read_capture`` puts a W event (line address, host poison flag) into
the eastbound stream in the cycle its write crosses the pins, beside the R
event of that cycle. The op queue takes both in that order and the metadata
pipeline applies them one a cycle. A W op sets the line's poison to the host
poison flag. An R op reads the line's poison, ORs in its own flag (a
codeword uncorrectable or carrying the poison pattern), returns the result
to the host, and stores it when it changed. The rule and its cases are in
the port interface document (section "Poison rule"), and the hand-off note
"Poison ordering in Kokopu-PFP" explains it for the chip team.

Metadata pipeline
=================

The cache has 4 ways of 128 sets, and an entry covers eight lines. Each way
has a tag macro and a data macro. The pipeline takes one op a cycle from the
op queue:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - M0
     - Issue. The set index goes to all eight macros, which sample it at
       the end of the cycle.
   * - M1
     - Macro outputs registered (four tag words, four data words).
   * - M2
     - Tag words checked, tags compared, way selected. A read miss and a
       bad tag word are found here.
   * - M3
     - The line's byte is modified, taking the entry from the bypass when
       one of the four ops ahead wrote it. The result is registered at the
       end of the stage, with the request when one is needed.
   * - M4
     - Masked one-byte write of the data macro. The request joins the
       request buffer, and an R op's poison goes to its return buffer
       entry.

Bypass
------

An op samples the macros at the end of M0 and writes at the end of M4, four
edges later. The op four ahead of it therefore writes on the very edge on
which it reads, and the three ops between write after its read. M3 keeps the
results of the last four cycles (set, way and the whole data word after the
write) and takes the newest one whose set and way match, in place of the
macro data. The history shifts every cycle, bubbles included, so it holds
exactly the ops that the macro read can have missed. Our SRAM model returns
unknown data for a read and a write of one address on one edge, so a bypass
that is one short shows up in simulation as an unknown poison.

For example, a W op with poison 1 to line L, then three ops to other
entries, then an R op to L: the R op reads the macros on the edge on which
the W op writes them, gets unknown data, and takes the W op's word from the
fourth history entry. It returns poison 1.

Back-to-back ops to one entry issue every cycle, and each sees the one
before it.

Tag words change only when a fill is installed, because hits no longer set
a dirty bit. An install happens only while M1 to M4 are empty. The missing
op is issued again in the install cycle, so it samples the macros on the
edge that writes the victim way, and its M1 register takes that way's tag
and data words from the install registers instead of the macro outputs.
The tag compare in M2 therefore never uses a tag word that is being
written, and needs no bypass of its own. The write history has emptied by
then, because nothing is written while the miss waits, so a reissued op
cannot take the word of the entry that was evicted.

Misses, squash and reissue
--------------------------

A W op that misses does not allocate. It queues a one-byte update and goes
on, so writes stream at the line rate whatever their locality.

An R op that misses stops the stream. The ops behind it in M0 and M1 read
the old tags, so they are squashed. Every op stays in the op queue until it
has passed M2, so the queue simply rewinds its issue pointer to the missing
op. The fill request is queued behind any older requests. When the fill
whose ``md_fill_addr`` matches arrives, it is installed in a way whose tag
word is bad, else in the lowest invalid way, else in the round-robin way.
The missing op is then issued again at M0, followed by the ops that had
been squashed. Without the squash,
a write to the same entry right behind the miss would miss again and could
install a second copy of the entry in another way, from which a later read
could take a stale poison.

A fill that matches no outstanding miss is dropped and counted. After a
reset of the ``clk`` domain the scheduler discards the fills of requests
made before it, which closes the case of a slow stale fill matching a new
miss to the same entry.

The loss per miss, from the missing op's first M0 to its reissue, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - M0 to the miss, registered at the end of M2
     - 3
   * - request through the M4 registers and the ``md_req`` output register
     - 2
   * - scheduler, request to fill (*F*)
     - *F*
   * - fill registered, then installed with the op reissued at M0
     - 1

That is 6 + *F* cycles, inside the 7 + *F* that the port interface document
allows. A read stream over new entries has one miss every 8 lines and runs at
8 / (14 + *F*) lines a cycle as planned (8 / (15 + *F*) as specified). With a
fill latency of 20 cycles that is 0.235 line a cycle. The workload run
streams reads over new entries at 0.333 line a cycle, against 0.320 from the
specified formula at the fill latency of its scheduler (commit f06df78).
The read line rate holds
for a working set that hits the cache (512 entries of 8 lines, 4,096 lines).

After a reset the cache clears itself by writing an invalid tag word into
one set of all four ways each cycle, 128 cycles in all. Ops wait in the op
queue until the sweep is done, which shows only as latency.

Requests and write-through
--------------------------

The cache is written through. Every poison change (a W op hit with a new
value, an R op that sets poison) and every W op that misses sends a
one-byte update, so no entry is ever dirty and the tag word has no dirty
bit. A reset or power-down therefore loses no poison that the scheduler does
not already hold, except updates still waiting in the request buffer, and
those belong to epochs that have not been reported. Host poison among them
is not lost either once the write has reached memory, because its
codewords carry the poison pattern.

The request buffer in ``metadata_port`` holds 8 requests. An op issues at M0
only when the buffer has room for a request from it and from every op ahead
of it in M1 to M4, so the pipeline never has to stop in mid-flight when
``md_req_ready`` is low. Five ops can be in flight, and three more entries
cover the cycles from ``md_req_ready`` to the issue decision.

Credits and queue depths
========================

The depths below follow from the credit loops. We count cycles as in the
latency tables and assume the quickest PHY, which returns a line in the
cycle after it takes a read credit.

Read credits and return buffer
------------------------------

A read credit is granted only with a return buffer entry and an op-queue
slot reserved, so the entry count equals the credit count. One entry is
reused every:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - line moves into the host read registers, entry freed and credit
       registered in ``read_path``
     - 1
   * - credit joins the westbound control word (codeword register stage)
     - 1
   * - transport register, then PHY output register
     - 2
   * - PHY takes the credit and sends a line
     - 1
   * - read latency to the host read registers
     - 7
   * - **loop**
     - **12**

At one line a cycle, 12 credits are the minimum. The block has 16 credits
and 16 return buffer entries. The extra four let the PHY take up to four
more cycles from credit to data without losing the line rate, which the
interface sheet does not bound. An entry holds the corrected line and its
address (546 bits) behind one clock gate, plus four flag bits (checked,
uncorrectable, poison ready, poison). The 16 x 546 = 8,736 entry flops are
the largest single group in the block.

Op queue
--------

The op queue never overflows, because its slots are credits. Stopping on a
full queue would come too late, since about six W events and every granted
read are already on their way when the queue could say so.

* A read holds its slot from the credit grant until its R op has passed M2:
  credit to the PHY pins 3 cycles, PHY 1, pins to M0 3, M0 to M2 2, about
  10 cycles. Reads never need more slots than credits, so 16.
* A write holds its slot from the queue read until its W op has passed M2:
  queue read to the PHY pins 3, pins to M0 3, M0 to M2 2, about 9 cycles (10
  with a spare stage). The drain holds at most 14 write slots, which covers
  one write a cycle with room for the cycles with two ops.

The op queue has 32 entries: 16 for reads, 14 for writes, and two kept free.
It takes up to two ops a cycle (R before W) and gives one to M0 a cycle. It
writes the two slots at its tail every cycle and moves the tail past the
valid ops only, so that the checked valid bits of the control words, which
arrive late in the cycle, steer data and never a load enable. The two free
entries are for those writes.

Write credits and epochs
------------------------

The PHY's write buffer has 16 slots, and the drain holds one PHY credit per
write in the PHY's buffer. It counts the first 16 ``wr_credit`` pulses after
reset as grants, and each later pulse frees the oldest write. Epoch ends are
kept in order in a record of 16 entries (epoch and the write's sequence
number). An entry is reported when the freed-write count and the count of W
ops that have left the pipeline with their updates taken both pass its
sequence number. The drain issues a closing write only when the record has a
free entry, which matters only for a host that closes an epoch more often
than every 16 lines.

Errors and their handling
=========================

Read data codewords are corrected lane by lane before the host port. A
corrected codeword is counted and goes on. An uncorrectable one is counted,
its data bits pass unchanged, and the line is returned poisoned, which also
sets the line's poison in the metadata. A codeword with the poison pattern
is handled the same way but is not counted or captured.

Control words are corrected the same way. A single error is counted and the
transfer goes on. An uncorrectable control word means we no longer know
which transfer it carried, so its transfers are dropped, it is logged, and
the sticky ``FATAL`` bit is set. From then on the block reports no epoch and
poisons every line it returns, because a lost credit or W op would make both
wrong. Software must reset the ``clk`` domain. The register behaviour is in
the port interface document (section "Registers").

A stuck DQ bit makes every codeword a corrected error, up to eight events
in every ``clk`` cycle. The counters and the first-error capture therefore
live on ``clk``, and ``hclk`` reads a held snapshot taken in one ``clk``
cycle. Counting on ``hclk`` behind synchronizers would miss most events and
could log an address mixed from two reads.

The tag words of the metadata cache carry 8 check bits of the shortened
code, and the cache uses them to detect errors only. A way whose word fails
its check never hits, so a read of its entry misses and the refill is
installed in that way, which repairs it. A write to the entry goes out as a
write miss. No poison is lost, because the cache is written through. In
revision 0x02 of the register map (release 1.3), every lookup that finds a
bad tag word adds 1 to ``TAG_ERRORS``. ``INJECT`` with ``TARGET`` 4 flips
bits of the tag word written by the next install, so the path can be tested
from the ports (port interface document, sections "Tag errors" and "Tag
injection"). A tag error is not captured, because the word's own tag bits
are in doubt and it names no line.

Known weaknesses
----------------

* The metadata data word is the 64-bit format of the fill port and has no
  check bits. An upset in a data macro can clear a line's poison without
  notice.
* The write-queue data macros hold the host data before it is encoded, so an
  upset there is encoded into valid codewords and reaches memory unnoticed.
* The return buffer and the host ports carry plain data, as the host
  interface has no check bits.
* Read data is corrected on its way to the host but never written back, so
  a single error stays in memory until that line is written again, and a
  second upset in the same word then makes it uncorrectable. Error
  accumulation of this kind caused more than half of the failures in the
  FPGA SoC paper above (section "Fault Analysis"). Scrubbing is left to the
  chip's memory scheduler.
* An uncorrectable control word stops the block until software resets it.
* One more bit error in a host-poisoned codeword can be miscorrected, and a
  double error on a complementary pair of a clean codeword is not counted
  (section "Poisoned codewords").
* A bad tag word is repaired only by a read miss in its set. A set whose
  lookups all hit in other ways keeps it, loses a way, and adds to
  ``TAG_ERRORS`` at every lookup. Revision 0x01 (releases 1.0 to 1.2)
  repairs tag errors the same way but counts them nowhere.

Memories
========

All 17 macros are ``fakeregfile_128x64`` (two-port, 128 words of 64 bits,
8.36 x 33.6 um, all pins on M4 along one long edge, M1 to M4 blocked). Its
Liberty is typical-only, with a 218 ps read. Timing that rests on it is an
estimate, derated by 10% for the missing corners. We write its simulation
model ourselves, and it returns unknown data for a read and a write of one
address on one edge.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Group
     - Count
     - Word
   * - write queue data
     - 8
     - word *w* of each queued line
   * - write queue address
     - 1
     - LA [33:0], epoch [7:0], poison, epoch end, 8 check bits (52 bits)
   * - metadata tags
     - 4
     - way *w*: valid, tag [23:0], 8 check bits (33 bits)
   * - metadata data
     - 4
     - way *w*: eight bytes, byte *i* for line *i* of the entry, bit 0 the
       poison, bits 7:1 zero

PHY interface sheet
===================

The PHY team's interface sheet gives the figures below. They are the only
source for our PHY views: the LEF (60 x 40 um, M1 to M7 blocked over the
footprint, pins by edge in lane order, supply strips) and the Liberty at
the SS, TT and FF corners with the ``ref_clk`` to ``clk_out`` arc. The sheet
gives one set of figures, and the views use it at every corner.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - PHY pins
     - Side
     - Timing against ``clk_out`` at the PHY pin
   * - ``ref_clk``, ``rst_n`` in
     - north edge, west end
     -
   * - ``clk_out`` out
     - north edge, east end (north-east corner)
     - follows ``ref_clk`` by 50 ps
   * - ``wr_valid``, ``wr_addr[33:0]``, ``wr_data[575:0]``, ``rd_credit``
       in
     - east edge, M4 and M6, lane order
     - setup 355 ps, hold 30 ps
   * - ``rd_valid``, ``rd_addr[33:0]``, ``rd_data[575:0]``, ``wr_credit``
       out
     - north edge, M5 and M7, lane order
     - valid from 160 ps to 320 ps after the edge
   * - ``VDD``, ``VSS``
     - strips along the north and east edges
     - 25 mW

Lane order fixes the pin order along each edge. On the east edge the pins
run from the south end: ``wr_data[0]`` to ``wr_data[575]`` (lane 0 first),
then ``wr_addr[0]`` to ``wr_addr[33]``, ``wr_valid`` and ``rd_credit``. On
the north edge they run from the west end: ``ref_clk``, ``rst_n``,
``rd_data[0]`` to ``rd_data[575]``, ``rd_addr[0]`` to ``rd_addr[33]``,
``rd_valid``, ``wr_credit`` and finally ``clk_out`` at the north-east corner.
The control pins are thus nearest the corner where both control words turn
into the band.

The sheet also gives the behaviour that the views cannot hold: 16 write
buffer slots, freed in order after the memory write with one ``wr_credit``
pulse each, 16 credits granted after reset before any freed slot, one line
returned per ``rd_credit`` pulse, read data that reflects every write that
crossed the write pins in an earlier cycle, and ``clk_out`` running in every
mode and in reset. The port interface document gives these as rules for the
testbench's PHY model.

Size and lane count
===================

The requirements gave the block as about 49,000 cells, an estimate. The
full RTL at ``LANES`` = 8 synthesizes to 39,736 cells, 17,458 of them flops
(``make synth``, commit f06df78). The first synthesis, made while three
inputs of the metadata cache were still left open, gave 40,169 cells and
17,449 flops. The planned size is now 39,736 cells, 19% under the estimate,
and nothing has been added or cut to move it.

The cells and areas below are from the first synthesis, run with the units
kept apart (39,871 cells), with each unit's macros in its area and the PHY
at the top. The flops are from ``make synth`` at commit f06df78.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Cells
     - Area (um²)
     - Flops
   * - ``read_path``
     - 23,217
     - 4,756.0
     - 11,358
   * - ``drain``
     - 5,726
     - 970.2
     - 2,223
   * - ``phy_read_capture``
     - 2,954
     - 479.5
     - 1,314
   * - ``error_log``
     - 2,544
     - 399.6
     - 913
   * - ``metadata_cache``
     - 1,659
     - 2,458.8
     - 509
   * - ``metadata_port``
     - 1,645
     - 246.7
     - 508
   * - ``host_write_port``
     - 1,119
     - 187.3
     - 558
   * - ``write_queue``
     - 573
     - 2,549.6
     - 25
   * - ``register_file``
     - 253
     - 33.7
     - 30
   * - ``ahb_slave``
     - 85
     - 10.1
     - 14
   * - top level
     - 96
     - 2,408.0
     - 6
   * - **total**
     - **39,871**
     - **14,499.5**
     - **17,458**

The plan counted its flops unit by unit (about 18,500) and took the rest of
the 49,000 as logic (30,500 cells). The flops came close. The logic did
not: synthesis needs 22,278 cells besides the flops, about 8,200 fewer.

Most of the flops are wide registers with little or no logic in front of
them. The return buffer is the largest group, 16 entries of 546 flops, and
each entry sits behind its own clock gate, so its 8,736 flops need no load
multiplexers. The transport and PHY registers of both buses are plain
copies. The decoders write the corrected words straight into the return
buffer, so the corrected-word register that the plan counted among the
eastbound stages does not exist, and those stages have about 1,900 flops
instead of 2,500. The metadata cache keeps its state in its eight macros,
so its logic is only 1,659 cells, and the cache and request buffer hold
1,017 flops against the planned 2,200. ``read_path``, with the return
buffer and the op queue, makes up 58% of the cells.

The count is not low because registers were merged. Synthesis keeps every
register of the RTL by name, constant and duplicate ones included, so that
the sign-off comparison with the RTL can pair them, and that costs a few
percent of cells. Only 44 registers were removed, all of them without a
reader: 20 bits of the injection mask, the 16 checked flags of the return
buffer, which only ``LANES`` = 4 reads, 7 bits of the bypass history and the
tag error flag. The count holds none of the buffers that layout adds later
for fan-out and hold. These figures are of revision 0x01. In revision 0x02
the tag error flag drives ``TAG_ERRORS`` and is kept.

``LANES`` = 8 is the lane count that is built and measured. With
``LANES`` = 4 a read would reach the host read registers at edge 11
(section "Read path"), against the limit of 7, so 4 is ruled out whatever
its size.

Floorplan
=========

Every release has this floorplan, release 2.0 included. Section "The 1.2 GHz
grade" says why the faster grade keeps it.

Die and core
------------

The outline is a 3:2 rectangle with the long side east-west, sized for 53%
utilization of the core with the cells, the macros and the PHY counted. The
floorplan script computes it from the synthesized netlist, so the figures
below are those of ``make placed`` at commit f06df78. They follow the
netlist until the outline is frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - um²
   * - standard cells of the synthesized netlist
     - 7,417
   * - SRAM macros, 17 x 8.36 x 33.6 um
     - 4,775
   * - PHY, 60 x 40 um
     - 2,400
   * - **total**
     - **14,592**

At RTL freeze the synthesized cells and the macros came to 14,609.9 um²
(7,434.7 um² of cells and 7,175.2 um² of SRAMs and PHY, a little over the
table's estimate), so at 53% the core needs 14,609.9 / 0.53 = 27,566 um².
Heights go in steps of
2.16 um, the least common multiple of the 0.27 um row and the 0.048 um M4
pitch, so that both SRAM rows stand flush with the core and their M4 pins
still sit on tracks. The core is one step inside the die at the south and
north edges, because the rails of the outer rows and the vias on them reach
past the row edge, and the inset keeps them inside the die. A 3:2 die with
that inset is 137.66 um tall, which rounds to 64 steps, 138.240 um, and
leaves a core 133.920 um tall. The width is the core area over that height,
rounded to the 0.054 um site, 205.848 um (3,812 sites).

The die is therefore **205.848 x 138.240 um** (aspect 1.489), the core runs
from y = 2.160 to 136.080 um, and the utilization is 53.00%. The cell area
counts the flops as synthesis maps them, before the swap to scan flops.
After the swap and repair, detailed placement reports 59.4%.

The plan's outline was 219 x 146 um. It came from 9,802 um² of cells for
49,000 cells, about 2,400 um² more than the netlist has, and it had no
inset.

Placement
---------

.. code-block:: text

   y=138.2 +--------------------------------------------------------------+
           | AHB, register file |   [T0|D0] [T1|D1] [T2|D2] [T3|D3] |     |
           | pins above         |   metadata row, md pins above      |     | host
           |                    +------------------------------------+     | read
           |   band, 66.7 um tall: both buses and the logic between        | pins
   ref_clk,|                                                               |
   rst_n   +------------+-------+--------------------------------------+   |
           |  ddr5_phy  | PHY   | [A] [D0|D1] [D2|D3] [D4|D5] [D6|D7]  |   | host
           |  60 x 40   | out   |     write queue row                  |   | write
   y=0     +------------+-------+--------------------------------------+---+ pins
          x=0          60      85                                    193.5 205.6

The PHY sits at the die origin with a 5 um halo, kept free by a placement
blockage. Its north edge faces the eastbound bus and its east edge the
westbound bus. A 20 um channel east of the halo (x = 65 to 85 um) is left
for the PHY output registers.

The write queue is a row of macros on the south core edge, from x = 85 um.
The macros stand upright (33.6 um tall). A macro has its pins on its west
edge in ``R0`` and on its east edge in ``MY``. The address macro comes
first, in ``R0``, with its pins facing the PHY output registers. The four
data pairs follow, holding lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7. Each
pair is an ``MY`` and an ``R0`` macro facing one shared channel, and the
pairs stand back to back. The row ends at x = 193.5 um, and the last 12 um
of the core are kept for the host write registers and the queue control.

The metadata cache is a row on the north core edge (y = 102.48 to
136.08 um) under the ``md`` pins. Each way is a pair of its tag macro
(``MY``) and its data macro (``R0``) facing a channel that holds the way's
M1 registers, tag check and compare. The pairs stand right above the
write-queue pairs, so the channels of both rows line up, and no macro
stands above the address macro. The band between the rows runs from
y = 35.76 to 102.48 um and carries the two buses, the decoders, the op
queue and the return buffer. The logic in it is placed by the tools.

Channels
--------

The channels are what is left of the south row once the macros are
counted: (193.578 - 85 - 9 x 8.36) / 4 = 8.33 um, rounded down to the site,
**8.316 um**. The plan wanted 10 um, because about 300 signals leave each
data channel, and at 60% use of M3 and M5 (27.8 and 20.8 tracks per um)
they need 300 / 29.2 = 10.3 um. Placement at commit f06df78 was legal and
met timing with ideal clocks, but whether the channels route is known only
from the first global route.

The two buses take 620 and 650 wires east-west. On M4 and M6 (20.8 and 15.6
tracks per um) at half use, 18.2 wires fit per um of height, so the buses
need 34 um and 36 um, 70 um in all. The band is 66.7 um, so part of the
westbound bus must run on M6 over the write-queue row, which the macros
block only up to M4.

Pin densities
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12 16 18

   * - Edge segment
     - Pins
     - Length (um)
     - Layers
     - Capacity at half the tracks
     - Use
   * - east, south half (host write, persist status)
     - 573
     - 67.6
     - M4, M6
     - 1,231
     - 47%
   * - east, north half (host read)
     - 555
     - 67.6
     - M4, M6
     - 1,231
     - 45%
   * - north, west of the metadata row (AHB, ``hclk``, ``hresetn``,
       ``test_mode``, ``scan_en``)
     - 97
     - 89.4
     - M5
     - 929
     - 10%
   * - north, over the metadata row (md)
     - 203
     - 100.2
     - M5
     - 1,042
     - 19%
   * - north, whole edge (scan)
     - 32
     - 201.6
     - M7
     - 1,572
     - 2%
   * - PHY east edge (write side)
     - 612
     - 40
     - M4, M6
     - 728
     - 84%
   * - PHY north edge (read side, clock, reset)
     - 615
     - 60
     - M5, M7
     - 1,092
     - 56%

Host write and persist status have 573 pins (valid, ready, poison, epoch
end, 8 epoch, 40 address, 512 data and the 9 status pins), and host read
has 555 (valid, ready, poison, 40 address, 512 data). The pins alternate
between M4 and M6. The 32 scan ports are spread along the whole north edge
on M7 in chain order, chain 15 at the west end near the AHB logic.
``ref_clk`` and ``rst_n`` are on the west edge just above the PHY's halo.
The PHY's east edge is the tightest edge in the block, at one pin every
65 nm. Its pins alternate between M4 on every second track (96 nm) and M6
on every second track (128 nm).

Clock tree
==========

The clock leaves ``u_phy/clk_out`` at the PHY's north-east corner
(x = 60, y = 40 um). A buffered trunk runs north into the band and east
along its middle to the centroid of the sinks, and the tree is balanced from
there. Every sink hangs on that tree, the registers near the PHY included,
and the SRAM clock pins are hung on its leaves after it is built
(``flow/README.rst``, section "Clock tree").

The targets are an insertion of 350 ps or less and a skew of 80 ps or less
over all ``clk`` sinks, SRAM clock pins included. Our budget at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - ps
   * - trunk, about 135 um on M6 and M7 with repeaters every 30 um (0.6 ps
       per um)
     - 80
   * - tree from the trunk end, up to 160 um to the far sinks, four levels
     - 115
   * - clock gate
     - 30
   * - leaf buffer and wire
     - 25
   * - **insertion**
     - **250**

That leaves 100 ps under the limit. As built, the sinks' centroid lies
nearer the middle of the die than planned (101.4, 76.1 um in release 2.0),
so the trunk is four ``BUFx16f`` buffers over about 73 um. The insertion came
to 325 or 326 ps at SS in releases 1.0 to 1.3 and 308 ps in release 2.0
(``make check-clock-tree``), most of it in the tree below the trunk.

Hold padding on the PHY outputs
-------------------------------

The PHY's outputs change as early as 160 ps after ``clk_out``, while the
capture registers see the clock a whole insertion later. With 5% derates
(late on our clock, early on the data) and 10 ps of hold uncertainty, at the
slow corner:

.. code-block:: text

   needed = 1.05 x 250 + 10 - 0.95 x 160
          = 262.5 + 10 - 152
          = 120.5 ps

About 120 ps of hold delay is planned on each of the 612 PHY outputs at the
slow corner. The padding is itself derated early, so the repair step will
insert about 120.5 / 0.95 = 127 ps of cells, three to four delay cells an
input, about 2,400 cells in all. At the fast corner the insertion and the
delay cells both shrink, and hold there is checked, not derived.

Setup on the same inputs has room: 320 ps plus the padding is still far
inside a cycle plus the capture insertion.

Write side margin
-----------------

An output to the PHY must meet the PHY's 355 ps setup with 27 ps of
uncertainty. With about 60 ps of clock-to-output and 10 ps of wire from the
PHY output registers at the slow corner:

.. code-block:: text

   1.05 x insertion <= 888.8 - 355 - 27 - 60 - 10 = 436.8 ps
   insertion        <= 416 ps

So the write side allows about 410 ps of insertion, and the 350 ps limit
binds first. Hold at the PHY inputs (30 ps) is met by the insertion alone.

Port budgets
------------

The host, metadata and AHB budgets count from the mean clock arrival at the
port registers, as the sign-off timing does, so the constraints use
``at_mean_arrival``. Insertion cancels there, and only the skew among port
registers and the derates count. Timed from the ideal clock, a host read
output at 350 ps of insertion would miss its 445 ps budget by 71 ps.

Power grid
==========

Signals are routed on M2 to M7 and the clock on M4 to M7. The supply uses
the M1 and M2 rails of the rows and straps on M8 and M9 alone, as a mesh:
vertical straps on M9 and horizontal straps on M8, joined wherever they
cross.

The M9 straps are 1.5 um wide, with VDD and VSS alternating so that each
net has a strap every 5.018 um (VDD first, 4.291 um from the west edge).
The pitch is a fifth of one SRAM pair and its channel, (2 x 8.36 + 8.37) / 5
= 5.018 um, so each channel holds a VDD and a VSS strap around its middle
and one more of each near its ends. Every SRAM is crossed by two straps of
one net and one of the other, and a second strap of that other net overlaps
its edge by 0.33 um. The gaps are 1.009 um, the M9 spacing that straps over
1 um wide need.

Release 1.0 had M8 straps in the gaps between the rails, 0.13 um wide, one
in each gap, VDD and VSS in turn, because the grid builder drops every stack
that passes through a strap, whatever its net. Release 1.1 replaces them by a
metal-only ECO on the routed layout (``flow/grid_eco.tcl``, to the plan of
``scripts/grid_eco.py``), which draws the layer itself:

* Each rail gets an M8 line of its own net, 0.18 um tall and centred on it,
  so each net has a line every 0.54 um and neighbouring lines stand 0.09 um
  apart. A line takes in the tops of its rail's stacks.
* A line runs the die's width and stops only where it must: 1.0 um short of
  a shape of the other net that is 1 um wide or more, 0.5 um short of one
  0.5 um wide or more, 0.1 um short of anything narrower, and as far short
  of a shape of its own net that it does not take in. It takes in a narrow
  shape of its own net where each step that the two leave is flush or at
  least 40 nm, the minimum step. A step of 80 to 120 nm makes the rules ask
  80 nm of spacing around the whole shape, which the 0.09 um between lines
  and the 0.1 um beside other shapes keep to.
* So the lines cross the channels and, wherever the bars allow, the SRAMs
  themselves, where they take in the macro grids' own M8 of their net. This
  joins the SRAMs' M8 to the core's across the channels, which release 1.0
  lacked.
* Every line is joined to each M9 strap of its net that it crosses by a V8
  array of 13 cuts 0.114 um apart, which takes the place of the rail stack's
  two-cut top there. A piece of line that meets no strap of its net is left
  out.
* At the west and east edges the old gap straps keep a stub out to the first
  M9 strap of their net, with its V8 array, because the block's supply pins
  on M8 sit on their ends.

Each net's M8 then acts as 0.401 x 0.54 / 0.18 = 1.20 ohm per square east-west
over the rows, where release 1.0 had 1.67 ohm per square and no joins across
the channels. Nothing below M8 changes, and the M9 straps stay as they are.

Over each SRAM the core's grid builder left M8 to the macro, since the
SRAM's own stacks pass through that layer. The SRAM has M8 straps of its own,
0.2 um wide in the gaps between its M4 supply bars (each net every 0.768
um), and stacks of six cuts in a row join the bars to the M9 straps over it;
M7 may be no wider than 0.64 um across, which six cuts 0.1 um apart keep to.
Two SRAMs that stand back to back lie on the same bar positions, and the flow
closes the 80 nm gap that their two macro grids leave between their straps.
Over the PHY the M8 straps lie on the PHY's own M8 supply bars with their
width, pitch and order (1.6 um every 8.0 um, VSS first), and the bars on its
east edge are carried on across the halo on M8 to the M9 straps there.

Cuts stand 0.1 um apart in the stacks, for the 45 nm that V6 and V7 need and
the 57 nm of V8, and 0.114 um apart between M8 and M9. Bumps on M9, one
source point each, feed the grid from one regular array of each net (see Bump
pitch below), with no site over the PHY's footprint, because the PHY owns
the bump sites there.

Release 1.2 changes M8, V8 and M9 once more, by a second metal-only ECO on
release 1.1's routed layout (``flow/grid_eco2.tcl``, to the plan of
``scripts/grid_eco2.py``):

* **M9 bridges.** Each of our bump sites gets an M9 bar of its net, 2.0 um
  tall (the widest M9 that the deck allows) and centred on the site. It runs
  from the west edge of the net's strap 5.018 um west of the site to the
  east edge of the one 5.018 um east, so a bump feeds three straps of its
  net on M9. The 11.5 um bar is 2.3 ohm at 0.401 ohm a square, against about
  7 ohm for the net's M8 lines under the same 2 um (3.7 lines of 0.18 um).
  The two straps of the other net that the bar crosses
  are cut 1.0 um above and below it, the M9 spacing beside long edges, and
  their V8 joins in the gap go. Their M8 lines and the stacks below stay, so
  a stack under a gap ends on its M8 pad, still joined to its rail or SRAM
  pin. The other net's bars lie 9.5 um away, so the two never meet.
* **Keep-outs at the PHY's own sites.** The array's points over the PHY's
  footprint (two VDD and four VSS, listed in the integration notes) are the
  PHY's own supply sites. Around each, over a 1.5 um pad like ours and the
  deck's 1.0 um of M8 and M9 spacing beside it, a square of 3.5 um holds no M8,
  V8 or M9 of ours, so that a PHY supply pad there touches none of our nets.
  The straps and the M8 bars that our grid lays on the PHY's pins are cut
  around it.
* The block's supply pins on M9 are the straps themselves, and they follow
  the cut straps, so that no pin shape is left without metal.

The plan checks each net's connectivity over every layer, wires and vias,
from the bump sites down to the rails. A piece of M8 or M9 that the cuts
leave with no path to a site is taken out, and a bridge whose cuts would
leave a rail of the other net with no path is left out. With one strap each
side, none is: all 82 sites have their bridges.

Power estimate
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Load
     - Estimate (mW)
     - Designed for (mW)
   * - cells: clocked flops, clock tree, buses, logic, leakage
     - 45
     - 70
   * - SRAM macros, 17 x 1.8 mW (the grid is signed off at 8.0 mW each, see below)
     - 30.6
     - 30.6
   * - PHY digital supply
     - 25
     - 25
   * - **total**
     - **101**
     - **126**

The cell figure assumes that the clock gates hold the idle return buffer
entries, so about 10,000 flops are clocked every cycle. We design the grid
for about half again as much, because there is no activity data yet. The sustained
workload's activity gives the real figure later.

Bump pitch
----------

The static drop must stay within 2% of each rail, from the bump source
points to every load, the PHY's supply pins included, and like every other
target it is judged at SS: 2% of 0.63 V is 12.6 mV. Releases 1.0 and 1.1 were
judged at TT (14 mV). The sign-off loads each SRAM with 8.0 mW: the 6.2 mW
that the kit's Liberty gives at the workload (its read and write clocks carry
1.345 pJ an edge) plus the 1.8 mW that the specification's limits add to the
macro's own views. That covers the requirements' 1.8 mW per SRAM with
margin. At SS the workload draws 183.6 mW, of which the macros take 161.3 mW
(the 17 SRAMs and the PHY's 25 mW) and the cells 22.3 mW, 2.9 mW of that
leakage. The PHY alone draws 25 mW / 0.63 V = 40 mA.

The plan sized a 36 um array for the logic band, with the sheet model below
(a mesh of 1.8 ohm per square, a cell of area p² drawing I = J p² at
J = 6.1 uA per um², fed at a contact of radius 1 um):

.. code-block:: text

   dV = R * I / (2 pi) * (ln(a / r0) - 1/2),   a = p / sqrt(pi)

   p = 36 um:  I = 8.0 mA,  a = 20.3 um,  dV = 1.8 * 8.0 mA / 6.28 * 2.51 = 5.7 mV

That holds for the logic band, but the SRAM rows and the PHY do not follow
it. An SRAM draws 12.7 mA on each rail at SS from its 281 um², seven times
the mean current density, and the PHY draws its 40 mA at five M8 pins.
Release 1.0 met 2% only with two bump sites on every SRAM, 7.5 um apart at
the closest, and seven pairs 2.5 um apart in the PHY's halo. Release 1.1 fed
the grid from one regular array of each net instead.

**Sites on the array.** A site must lie on an M9 strap of its net with its
whole 1.5 um footprint. The straps of each net repeat every 5.018 um, so the
array's pitch is a whole number of strap pitches, and the VSS array is offset
from the VDD array by an odd number of half pitches (2.509 um) in x. No two
sites of either net may stand closer than 9 um. The candidates are 15.054,
20.072, 25.090, 30.108, 35.126 (next to the planned 36 um) and 40.144 um.
The array's points over the PHY's footprint are the PHY's own supply sites,
and our metal keeps clear of them (see Power grid above).

**Strengthening first.** On release 1.1's grid the sign-off measured, at SS,
13.6 mV on VDD at the PHY's pins and 12.6 mV on VSS at ``g_way[0].u_tag``
with the 25.090 um array (``runs/ss_drop.rst``). The map puts both on M8:
every M9 strap of a net but the one under a site is fed through the 0.18 um
M8 lines, the PHY's pins through a 1.6 um M8 bar 6.5 um long, and the lone
SRAM ``g_way[0].u_tag`` through 5 to 10 um of lines. M9 cannot be widened at
its pitch. Re-solves of the sign-off's own analysis at SS (not sign-off
figures) compared the remedies on release 1.1's layout:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Candidate, 25.090 um array unless named
     - VDD (mV)
     - VSS (mV)
     - PHY pins, VDD (mV)
   * - release 1.1
     - 13.6
     - 12.6
     - 13.6
   * - two rows of V8 cuts at every line join
     - 13.3
     - 13.5
     - 13.3
   * - 20.072 um array, no other change
     - 12.0
     - 13.8
     - 10.3
   * - M9 bridges of one strap each side, keep-outs
     - 10.3
     - 9.8
     - 9.5

The bridges gain about 3 mV on each rail, where a finer array alone does not
meet 2%. So release 1.2 keeps release 1.1's array and adds the bridges.

**The pitch.** With the bridges, the coarser arrays miss by far in the same
re-solves: 22.5 mV on VDD at 30.108 um, 21.9 mV at 35.126 um and 25.2 mV at
40.144 um, each at SRAMs that no column of sites crosses. At 25.090 um the
pitch equals the period of one SRAM pair and its channel, and the two SRAM
rows' centres stand 100.32 um apart, within 0.04 um of four pitches, so every pair sees the
same sites and both rows have a row of sites through their middle. We
therefore keep **VDD and VSS bumps each on a 25.090 um array**, VDD from
(64.507, 21.0) um and VSS offset by (-2.509, -9.5) um: 38 VDD and 44 VSS
sites, the closest two 9.83 um apart, and six PHY sites over its footprint.
The sign-off's own figures for it are in the table below.

.. list-table:: Static drop at SS, sign-off ``ir`` (limit 12.6 mV)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid and array
     - VDD
     - VSS
     - PHY pins, VDD / VSS
   * - release 1.1, 25.090 um
     - 13.6 mV (2.15%)
     - 12.6 mV (1.99%)
     - 13.57 / 12.11 mV
   * - release 1.2, 25.090 um with bridges (attempt 1)
     - 10.6 mV (1.68%)
     - 9.7 mV (1.55%)
     - 10.04 / 9.27 mV

**Limits of this figure.** The grid is signed off at the workload's cell
power, 22.3 mW at SS. A heavier workload needs the grid looked at again: a
re-solve of release 1.2 at SS with the cells scaled to the 70 mW of the power
estimate reads 18.3 mV (2.91%) on VDD, at the logic on the east edge, 15 um
from the last VDD column, and 16.7 mV (2.64%) on VSS. How the PHY's current
divides between its pins is the PHY's, and the sign-off places it on each
of its five pins of a net. The kit gives no current density limits, and none
is judged.

In a hierarchy the drops of the levels add. Our 2% is counted from our own
bump source points, and whatever drop lies above them belongs to the chip.

The 1.2 GHz grade
=================

Release 2.0 is a faster bin of revision 0x02. Two DDR5-9600 subchannels
move 76.8 GB/s, which at one line a cycle needs a 1.2 GHz main clock, a
period of 833.3 ps instead of 888.8 ps. Everything that software and the
ports see is release 1.3's: the RTL, the testbench, the model and the design
file are release 1.3's patched sources, and only the clock period in the
design file changes (make writes it from the grade's limits). The outline,
every signal pin's place, layer and order, the PHY's place, orientation and
halo, the bump array and the keep-outs at the PHY's own sites are also
release 1.3's, so that the chip can drop release 2.0 into the same place.

Unlike releases 1.1 to 1.3, which were ECOs on release 1.0's layout, release
2.0 is a new implementation from synthesis to GDS. The flow is the project's
own, run with the grade's constraints (``constraints/func_1200.sdc``, which
differs from ``func.sdc`` only in the period) and settings
(``flow/grade_1200.tcl``, read after ``flow/settings.tcl``) in a build folder
of its own. It draws release 1.2's supply grid in the grid stage and places a
pool of spare cells for metal-only ECOs.

Throughput and latency
----------------------

One line a cycle at 1.2 GHz is 64 B x 1.2 GHz = 76.8 GB/s in each direction,
9.6 GB/s a lane at ``LANES`` = 8. The specification asks for 9.504 GB/s a
lane (1% below the line rate), so the grade is built with 8 lanes only. The
latencies stay at 3 cycles for a write and 7 for a read, which is 2.5 ns and
5.83 ns at 1.2 GHz. Rules of the port interface document that are given in
clock cycles hold unchanged, and the times that it gives for 1.125 GHz
shrink by 6.3%.

Budgets at 833.3 ps
-------------------

Uncertainty (27 ps setup, 10 ps hold), the 5% derates and the port budgets
are those of the 1.125 GHz releases, so the whole 55.5 ps comes out of the
block's share of each path. A host input now has 833.3 - 445 = 388.3 ps
inside the block, a metadata input 433.3 ps, and the scan ports keep a fifth
of the period (166.7 ps). The PHY's pin timing is given by its sheet in ps
and the PHY views stay as they are.

The register-to-PHY path is the one that the faster clock binds first. The
PHY wants its inputs 355 ps before ``clk_out``, and the register that drives
a write pin is clocked through the PHY's 50 ps ``ref_clk`` to ``clk_out``
arc and our tree. Measured on the grade's routed layout (the flow's own
timing at SS, ``make grade-paths``, ``reports/paths_SS.rpt``), the worst write
pin is:

.. code-block:: text

   launch: ref_clk edge at the port                         0.0
           PHY arc, trunk and tree to u_drain.phy_addr_q  358.2   (late, derated)
           clock to QN (SDFHx1)                            71.4
           inverter for the polarity, with the pin's load  54.7
           wire to u_phy/wr_addr                            6.8
           arrival                                        491.0
   capture: next edge, wire to u_phy/ref_clk (early)      853.5
           uncertainty, reconvergence                     -24.5
           PHY setup, 355 ps at clk_out less its 50 ps   -305.0
           required                                       524.0
   slack                                                   32.9

The clock reaches these registers about 270 ps after ``clk_out`` at SS, and
it may come as late as about 301 ps before the write pins fail. That is
49 ps short of the 350 ps insertion limit, so at 1.2 GHz a change of the tree
is judged against 301 ps at the PHY output registers (section "Write side
margin" gives the 1.125 GHz figures, where 70 ps was allowed for clock to
output and wire; the layout takes 133 ps, most of it the inverter that
restores the polarity of the scan flop's QN).

We give these registers no deliberate early clock. They arrive between 256
and 269 ps at SS, inside the 250 to 276 ps of all flops, and the tree's
spread is set by the SRAM clock pins, which come last (294 to 300 ps).
Pulling the 612 PHY output registers 25 ps earlier would take the skew to
about 69 ps, and the same 25 ps would come out of the paths into those
registers from the drain's transport and check logic.

The metadata loop is the other path that the plan watched: the tag macro's
218 ps read (240 ps with the typical view's 10% derate), the tag check and
compare, then the bypass in the next cycle. Its worst path at SS
(``u_metadata_cache.m3_hit`` to ``m4_push``) keeps 90.9 ps in the same
report, so the loop needs no change at 833.3 ps, and neither does the RTL.

No flop is clocked early, but two launches come early in effect. The SRAM
clock pins come 37 ps (SS) and 17 ps (FF) after the flops' mean, so every
register that feeds a macro launches early against it, and hold into the
data macros keeps about 10 ps at FF. The PHY launches its read data from
``ref_clk``, about 310 ps before our capture registers see the clock at SS.
The sheet's 160 ps is the same at FF while our insertion shrinks, so that
hold binds at SS (42.5 ps) and not at FF (57.4 ps). The worst hold at FF in
the sign-off is a scan hop of 8.6 ps.

Paths out of the SRAMs rest on the macro's typical view with a 10% derate.
The tightest one is the write queue's address word, checked into
``u_error_log.queue_uncorrectable_q`` with 42.6 ps to spare at SS
(``make grade-paths``, class "from the SRAMs"). The grade therefore needs a
derated read of at most about 282 ps at SS on the address macro, 1.29 times
the typical 218 ps. The kit's own cells are 1.34 to 1.43 times slower at SS
than at TT, so if the macro slowed as they do, some of these paths would fail
by up to about 45 ps. A slow view of the macro is needed before this margin
is more than an estimate.

Floorplan
---------

The floorplan is release 1.3's. The first placement at 833.3 ps met timing
with ideal clocks by 32 ps, and its worst paths were the host read ready
input into the return buffer's reservation counter, a missed entry's compare
into the op queue, and the drain's transport control into the PHY valid
register. None of them is a long wire between macros that another macro
place would shorten, and the write queue's run west and the metadata loop
beside the PHY row both met with room. Keeping every macro where it was also
keeps the grid, the bump sites and the PHY keep-outs exactly as release 1.2
drew them, which the drop-in needs.

Clock tree and threshold voltages
---------------------------------

The trunk and tree are built as for release 1.0 (section "Clock tree"). SLVT
stays inside 25% of the cells and is chosen by the repair steps on the paths
that need it.

Power grid
----------

The grid is release 1.2's, drawn in the grid stage by one script
(``flow/pdn.tcl`` with ``scripts/grid_plan.py``): the mesh of release 1.0,
then the M8 line on every rail with its V8 arrays (section "Power grid"),
then the keep-outs at the PHY's six sites and an M9 bar through each of our
bump sites (section "Bump pitch"). The planners of the two grid ECOs are
reused on the stage's own DEF, so the shapes are release 1.2's, shape for
shape (``make check-grid``).

At 1.2 GHz the workload draws 191.8 mW at SS in the sign-off's power run,
with 8.41 mW for each SRAM ((168.0 - 25) / 17 mW of macro power) and 23.6 mW
of cells, against 183.6 mW at 1.125 GHz. The static drop reads 1.77% on VDD
and 1.62% on VSS, and 1.60% and 1.48% at the PHY's supply pins, so the grid
holds 2% with 1.4 mV in hand. The SRAMs' margin, just under 10 mW each at
1.125 GHz, leaves about 1.6 mW for each macro.

Spare cells
-----------

Release 2.0 carries a pool of spare cells so that a logic fix can be made in
the metal layers alone, on a layout whose cells stay where they are. Every
functional ECO of the 1.125 GHz releases changed the cell layers. The pool is
sized from the one control weakness of the block that is known and
documented, and it is spread so that a fix of the same kind anywhere in the
logic band finds its cells nearby.

The weakness
~~~~~~~~~~~~

The snapshot and clear command and the injection request cross from
``hclk`` to ``clk`` as a four-phase request and acknowledge. In
``error_log`` the acknowledge registers ``command_ack_q`` and
``inject_ack_q`` are cleared by the ``clk`` domain's reset. If that reset
comes after a command has been carried out but before its acknowledge has
reached ``hclk``, the request is still asserted when the domain runs again,
and the command is carried out a second time. The port interface document
(section "Snapshot") describes what software sees and how it avoids it.

The fix holds each acknowledge through the reset for as long as the request
stays asserted. The request is still cleared as usual once the acknowledge
reaches ``hclk``, and a request that arrives during the reset is still
carried out once, after it. In the RTL of ``error_log`` the reset branch of
each acknowledge register would read as follows (for ``inject_ack_q`` the
request is ``inject_request_sync``).

.. code-block:: systemverilog

   command_ack_q <= command_ack_q && command_request_sync;

Fix at gate level
~~~~~~~~~~~~~~~~~

Synthesis folds the reset into the D logic of both registers, so the change
is one term on each D pin. With ``ack`` the register, ``request`` the output
of its ``sync_2ff`` and ``d_old`` the net that drives the D pin now, the new
D is the following.

.. code-block:: text

   d_new = d_old | (ack & request)

For the command this gives ``request & (ack | !reset)``, and for the
injection ``(ack & request) | (!reset & armed & applied)``. The scan flops
have QN alone, so ``ack_n`` is the QN of the acknowledge register and
``request_n`` the QN of the synchronizer's second stage
(``u_command_sync.sync_q`` or ``u_inject_sync.sync_q``). Each handshake then
takes two cells.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Cell
     - Inputs
     - Output
   * - ``INVx1``
     - ``d_old``
     - ``d_old_n``
   * - ``OAI21x1``
     - A1 ``ack_n``, A2 ``request_n``, B ``d_old_n``
     - ``d_new``, to the register's D pin

The whole fix is two inverters and two OAI21 gates in the error log, and
four nets are rerouted. Release 2.1 built it with four spares and a wider
injection term (section "Revision 0x03"). No register is added, and no clock or scan
connection changes. Where the polarities come out the other way in a later
netlist, the same term is built from NOR2 and NAND2 gates of the pool.

Contents
~~~~~~~~

A cluster holds the cells of the known fix, the other forms of the same
logic (NAND2, NOR2 and AOI21), a buffer for a longer wire, a mux and one
scan flop for a fix that needs a state bit, together with two tie cells
that hold its inputs. ASAP7's library has no mux cell, so the mux is an
AO22 gate with one of the cluster's inverters on its select. The gates are
LVT in the smallest drive that the flow allows (no ``xp`` sizes), and the
flop is the flow's own scan flop. With 23 clusters the pool is the
following. ``scripts/spare_cells.py`` reads this table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Per cluster
     - Total
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 46
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 23
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 46
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 46
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - 46
   * - ``OAI21x1_ASAP7_75t_L``
     - 2
     - 46
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 23
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 23
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 23
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 23

Size
~~~~

One cluster holds the known fix whole (two inverters and two OAI21 gates),
and the three clusters beside the error log hold it three times over. We
keep the pool at that scale because every spare cell costs leakage, a few
placement sites in a band that already runs at about 63% after the clock
tree, and for the flops a clock pin. The 345 cells are 0.76% of the 45,258
placed cells (taps not counted) and take 35.9 um2, about 0.2% of the placed
area. The 23 flops add 23 sinks to a tree of about 17,500.

Spread
~~~~~~

The clusters are placed by the flow (``flow/spares.tcl``) from queries of
the placed design, in two sets.

* A regular grid of 5 columns and 3 rows covers the logic band between the
  write queue row and the metadata row, from the west to the east core edge.
  The pitch is about 41 um by 22 um, so no point of the band is more than
  about 32 um (Manhattan) from a cluster. A grid point that falls in the
  PHY's keep-out moves north of it.
* The units where control fixes land get clusters of their own, one at the
  centroid of each equal share of the unit's registers, taken along the
  longer side of their spread. ``u_register_file`` and ``u_error_log`` get
  three each, at both ends of the handshake, and ``u_ahb_slave``, the bus
  control on ``hclk``, gets two.

The pool is therefore densest around the register file and the error log,
where the eight unit clusters share an area of about 35 by 45 um.

Ties, outputs and flops
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate or flop is tied to its own cluster's tie cell.
NAND2, AOI21 and AO22 inputs go to ``TIEHIx1`` and all others to
``TIELOx1``, which splits the cluster's 30 input pins about evenly between
the two tie nets. Outputs are left open. The gates, the tie cells and both
tie nets are ``dont_touch``, so that repair neither sizes, moves nor buffers
them.

The spare flops hang on a clock leaf with D, SI and SE tied low. They are
created before the clock tree, on the ungated clock net of the nearest
register, so the tree builder balances them like any other sink. The
clusters of the register file and the AHB slave are therefore on ``hclk``
and all others on ``clk``. A fix that uses a spare flop then only reroutes
its D and QN. The clock is already balanced within the tree's skew, while a
flop held off the tree would need a new clock wire from a leaf in the ECO,
which changes a balanced net in metal alone. The price is the clock power of
23 flops that do nothing. The flops are not ``dont_touch``, because the
tree builder stops on a held sink.

The port budgets of ``hclk`` count from the mean arrival of its registers,
and the five spare flops on ``hclk`` are among them. The sign-off's own
choice of the reference pin for those budgets fell on a spare flop's clock
pin, which has the mean arrival like any other sink. An ECO therefore keeps
every spare flop and its clock connection, even when it uses the flop.

The spare flops are on no scan chain, and their inputs are constants, so
they add untestable faults to the scan count. The floorplan check accepts a
scan flop off the chains only if its name starts with ``spare_`` and its D,
SI and SE are driven by tie cells, and only as many as the pool plans.

Hand-off
~~~~~~~~

``scripts/spare_cells.py`` reads the final DEF and writes the hand-off list
(name, type, x and y of the origin in um, orientation) as CSV. It also
checks that every spare of the table is placed, that each input is on the
tie net given above, that no output drives a net, that every spare flop's
clock comes from a clock tree buffer, and that the counts per type equal
the table. After a metal-only ECO it takes the plan's list of used spares,
holds each of them to the nets that the plan gives its pins, and marks every
cell of the hand-off list used or free.

Open points of the grade
------------------------

* The PHY's pin timing is its sheet's, given in ps and unchanged. The PHY
  team is asked to confirm it at 1.2 GHz (Kokopu-PFP integration notes).
* Timing through the SRAMs rests on their typical-only view with a 10%
  derate, as at 1.125 GHz.
* The spare cells of release 2.0 carry no fix. Release 2.0 still has the
  weakness of section "Spare cells", and the port interface document's
  advice to software stands for it. Release 2.1 makes the fix from the pool
  (section "Revision 0x03").

Revision 0x03
=============

Release 2.1 is revision 0x03 of the register map, the fix of section "Spare
cells" made in the metal layers of release 2.0. Each acknowledge is held
through a ``clk`` reset while its synchronized request stays asserted, and
``ID`` reads 0x4B50_0308 at 8 lanes. Nothing else that software or the ports
see changes. The RTL, testbench, models and design file are release 2.0's
with a second patch, ``eco/ack_hold.patch``, applied after
``eco/tag_errors.patch`` to a copy under ``build/eco21/src``, so releases 1.0
to 2.0 still build from ``rtl/`` and ``tb/``.

The synchronizers ``u_command_sync`` and ``u_inject_sync`` have no reset, so
a request that is still asserted reads 1 all through a ``clk`` reset, and the
held acknowledge keeps ``apply`` and ``inject_arm`` low once the reset ends.
A request that is raised during the reset finds its acknowledge low and is
carried out once, after the reset.

The injection needs one more term than section "Fix at gate level" plans.
Its site reports a flip done one edge after making it, and the error log
sets the acknowledge one edge after that. When the reset's first edge is
that second edge, the planned reset branch left the acknowledge low and the
request armed the injection again after the reset, which the testbench
caught (``runs/release_2_1.rst``). The reset branch therefore also takes a
done that arrives on that edge:

.. code-block:: systemverilog

   inject_ack_q <= (inject_ack_q || (inject_armed_q && inject_applied)) && inject_request_sync;

A reset whose first edge is the flip edge itself clears the site's done flag
as well, so the injection is armed again and made a second time after the
reset. Every current site puts the word that it flipped on that edge into
state that the same reset clears (the drain's and the PHY input registers'
control words, the write queue's pointers, the metadata tags' clear after
reset), so the ports see one flip. A new injection site must drop its word
on a ``clk`` reset too, or this edge shows.

From netlist to spares
----------------------

The plan follows release 1.3's way of finding the changed cones.
``scripts/eco_spares.py`` simulates release 2.0's routed netlist and the
synthesis of the patched RTL from the same named sources, and every register
input or output port whose values differ is a changed endpoint. There are
three: the D pins of ``command_ack_q`` and ``inject_ack_q`` and the input of
the output buffer of ``ahb_hrdata[8]``. A fourth, a register of the drain
whose new synthesis reads more sources but gives the same values, is left
alone, and the plan's proof covers it.

For each endpoint the plan first looks for one spare gate over nets that the
layout already has: the leaves of the new cone, the old endpoint's own logic
three levels deep, and the complements of both. Of the gates that give the
new values, the one with the shortest wiring from its inputs' drivers and to
its load is kept. Where no single gate does, the new cone is copied from the
synthesis down to nets that the layout has, written as a small module and
mapped again by synthesis onto the pool's logic types alone, trying each
polarity of leaves that have their complement in the layout. Each gate then
takes the free spare of its type nearest to its loads and to the drivers of
its inputs.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Endpoint
     - Spares
     - Gates
   * - ``command_ack_q`` D
     - 1
     - ``AOI21x1`` of the reset synchronizer's QN, the acknowledge's QN and
       the request synchronizer's QN, one gate where section "Fix at gate
       level" plans two
   * - ``inject_ack_q`` D
     - 2
     - two ``OAI21x1``, mapped from the new cone:
       ``(ack & request) | (armed & applied & (request | !reset))``
   * - ``ahb_hrdata[8]``
     - 1
     - ``OAI21x1`` of two decode nets of the old read multiplexer and the
       old bit 8 before its output inverter, so that bit 8 also reads 1 at
       ``ID`` and nowhere else

The first plan mapped the whole read multiplexer of bit 8 from the new
synthesis onto 18 spares. The single-gate search replaced it with one. The
old logic that no longer drives anything (the inverter that fed the output
buffer of ``ahb_hrdata[8]``, and the old D gate of ``inject_ack_q``) stays in
place with its output unread, because a metal-only change removes no cell.
The plan, its counts and the trials are recorded in ``runs/release_2_1.rst``.

SRAM clock gates
================

Release 2.2 is revision 0x03, as release 2.1 gives it, in a new
implementation of every layer with each SRAM port's clock gated by its
access. At SS and 1.2 GHz release 2.1 draws 191.8 mW on the sustained
workload, and 168.0 mW of that is in the macros: the PHY's 25 mW and 8.41 mW
for each SRAM, of which 1.8 mW is the specification's own addition. The
kit's view of ``fakeregfile_128x64`` charges 1.345 pJ for each edge of
``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` do (0.013 pJ).
With both pins tied to ``clk``, that is 17 x 2 x 2 x 1.345 pJ x 1.2 GHz =
110 mW, the same at idle as under traffic. The workload leaves most ports
idle for much of the time (the write queue has nothing to write in the read
phase), so we stop a port's clock in every cycle that does not use it.

Nothing that software or the ports see changes, and ``ID`` still reads
0x4B50_0308. The RTL change is a third patch, ``eco/sram_clock_gates.patch``,
applied after the two of release 2.1 to a copy under ``build/cg22/src``. It
also adds the testbench run ``idle``, which the power figures below use. The
outline, pins, PHY place and halo, bump array, the keep-outs at the PHY's
sites, release 1.2's grid and the spare-cell pool are those of releases 2.0
and 2.1, so release 2.2 drops into release 2.1's place.

Gates
-----

The SRAM wrapper ``sram_2p_128x64`` holds two ``clock_gate`` instances,
``u_read_gate`` on ``rclk`` with ``read_enable`` and ``u_write_gate`` on
``wclk`` with ``write_enable``, so there is one gate for each of the 34
macro ports. ``ren_in`` and ``wen_in`` stay driven by the same enables, so a
macro pin sees the same values as before in every cycle that has an edge.

We considered one gate for a group of ports with a shared enable. The write
queue's nine macros share ``line_read`` and ``push``, and the metadata
cache's eight share ``op_read_enable``. But each group spans a row of
macros (the write queue's nine stand over about 108 um of the south edge),
so a shared gate needs a tree of its own behind it, about 60 to 80 ps at SS.
The gate would then be clocked that much before the macro pins, and its
enable would lose the same time. A gate for each port sits beside the
pin it drives, is clocked from the same point of the register tree as the
old macro buffer, and adds 34 small cells. The enables reach the macros
today in any case, so per-port gates add no long wire.

Each gate is built from the ``ICGx1`` of the ``clock_gate`` wrapper and
resized in the clock tree stage to ``ICGx4`` (``flow/release22.tcl``), which
drives the macro pin's 25 fF from next to it in 54 to 62 ps at SS. The flow
takes the gate off the clock before the tree is built, as it did with the
macro pins, and afterwards places it at its macro's clock pin and clocks it
from the net above the leaf whose driver is nearest (``flow/README.rst``,
section "Clock tree"). Both gates of a macro hang on that one net.

We tried the leaf net itself first, which gives the enable the flops' full
cycle. The gate's delay then comes on top of a whole leaf, and the macro pins
arrived last, at 334.1 ps, for a skew of 82.6 ps at SS after the clock tree
stage, over the limit of 80. From the net above the leaf the same placement
gave 307.1 and 56.1 ps.

Enable timing
-------------

The gate samples its enable at the rising edge at its ``CLK`` pin, with a
setup time of 37 to 52 ps at SS by slew, where the macro sampled ``ren_in``
and ``wen_in`` with 50 ps of setup at its clock pin. The gate's clock
arrives about 60 ps before the macro pin, so every enable path loses about
that much against release 2.1. The tightest is the metadata read enable,
``op_read_enable``, which is combinational from ``md_issue_ready`` (the
squash at M3, the request credits and the install of a fill) and opens the
eight metadata read gates in most cycles of the workload. The metadata write
enables carry the fill address compare through the install. ``push`` is a
register of the host write port, and ``line_read`` comes from the drain's
counters.

The limits count the macro clock pins behind their gates in the insertion
and the skew over every ``clk`` sink, and ``make check-clock-tree`` walks the
tree through the gates to them. The intended arrivals at SS, from the PHY's
clock pin, and those of the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point (SS, from ``u_phy/clk_out``)
     - Intended
     - Release 2.2
     - Release 2.1
   * - earliest flop
     - 250
     - 246.5
     - 258.0
   * - gate ``CLK``, on the net above a leaf
     - 200 to 245
     - 197.7 to 241.2
     - no gate
   * - macro clock pins, behind the gate
     - 260 to 305
     - 258.9 to 304.2
     - 293 to 300, behind a ``BUFx6f``
   * - insertion, the latest sink
     - 350 or less
     - 304.2
     - 308.2
   * - skew over every ``clk`` sink
     - 80 or less
     - 57.7
     - 50.2

The release 2.2 column is the flow's final timing (``make cg22-gate-paths``
and the flow's clock report). The worst slack of each port group, at the
gate's enable in release 2.2 and at the macro's enable pin in release 2.1,
both by the flow's timing on the final parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Release 2.1 setup SS
     - Release 2.2 setup SS
     - Release 2.1 hold FF
     - Release 2.2 hold FF
   * - metadata tag reads
     - 162.6
     - 69.5
     - 31.0
     - 97.5
   * - metadata data reads
     - 215.8
     - 69.0
     - 21.8
     - 101.5
   * - metadata tag writes
     - 185.8
     - 180.8
     - 19.1
     - 60.2
   * - metadata data writes
     - 144.8
     - 144.4
     - 26.5
     - 64.2
   * - write queue data reads
     - 383.1
     - 198.7
     - 34.0
     - 122.8
   * - write queue data writes
     - 359.7
     - 173.9
     - 19.7
     - 134.9
   * - write queue address read
     - 375.7
     - 185.3
     - 52.7
     - 197.4
   * - write queue address write
     - 354.8
     - 400.2
     - 74.6
     - 138.2

The metadata read gates lose about 94 ps and keep 69 ps. Hold at the gates
is easy, because the gate's own hold time is negative and its clock comes
before the flops'. Hold into the macros' own pins, where the clock now comes
one gate later, is held by the flow's repair and by the sign-off at FF.

Test, reset and power-up
------------------------

The gates' test enable is ``scan_en``, as for the block's other gates. In
shift every gate is open, and the macros see the clock as in release 2.1. In
capture (``scan_en`` low) each gate follows its functional enable. The
enables and the gates end at the macros, which test patterns treat as black
boxes, so their faults cannot be observed, like those of the spare flops.
Holding the gates closed in shift would save about 9 mW at the 100 MHz shift
clock (34 x 2.69 pJ x 100 MHz), but it needs a gate with ``scan_en`` in each
enable path, which is the tightest path a port has.

``scan_en`` is held by case analysis in both modes, so the gates' test enable
pins are never timed, as for the block's other gates and scan flops. In
``func`` the enable's setup and hold checks at each gate are timed at
833.3 ps, and in ``shift`` at 10 ns, where release 2.2's gates keep 9,235.7
ps of setup at SS and 60.2 ps of hold at FF (``make cg22-gate-paths``).

While ``rst_n`` is low the clock runs. On the first reset edge the enables
still carry the state from before it, so the gates open on that edge as the
macro pins did in release 2.1. From the second edge the enables are low, with
one exception: the metadata cache's tag clear sets ``clearing`` in reset, so
the four tag write gates are open through the reset and the 128 cycles of
the clear that follows, writing zeros as in release 2.1. An ``hclk`` reset alone does not touch the enables, which are
all on ``clk``. Before the first clock edge after power-up, the gate's latch
and the enable registers are unknown. The enables are registered or come
from reset registers through logic, so the synchronized reset makes them
known, and our reset check (``make check-reset-x``) requires every gate's
enable and every macro clock pin to be known once the reset has acted.

Read data and collisions
------------------------

The macro registers its read data inside. With no edge on ``rclk`` it holds
``rdata_out``, and our simulation model holds ``read_q`` when ``ren_in`` is
low, so the read data after a cycle without a read is the same as in release
2.1 in both.

A read and a write of one address on one edge now have clocks from two gates.
The design never uses such a read. The write queue keeps its write pointer
off the entry being read, and the metadata cache takes the entry of a
write in flight from its bypass (section "Bypass") or from the install
(``m1_install``), not from the macro. The model returns unknown data for
such a read, so a missing bypass would show in simulation. Both gates of a
macro hang on the same net beside it, so their clocks arrive within a few ps
of each other.

Power
-----

The prediction counts, from the RTL testbench, the cycles in which each
port's enable is high over the sustained workload (``make cg22-predict``,
``scripts/sram_access.py``). Every other cycle of a port loses both clock
edges, 2.69 pJ. The sign-off's power covers the whole workload run (22,505
cycles, 18,769.6 ns) rather than the window that the run prints, so the
prediction counts the same span. The tag clear after reset is in it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16 22

   * - Ports
     - Macros
     - Read duty
     - Write duty
     - Removed (mW)
   * - write queue data
     - 8
     - 0.364
     - 0.364
     - 32.81
   * - write queue address
     - 1
     - 0.364
     - 0.364
     - 4.10
   * - metadata tags
     - 4
     - 0.745
     - 0.011
     - 16.05
   * - metadata data
     - 4
     - 0.745
     - 0.007
     - 16.10
   * - **total**
     - **17**
     -
     -
     - **69.06**

The 34 gates add 0.04 mW by the kit's view of ``ICGx4``, so the prediction
at SS is 191.78 - 69.06 + 0.04 = 122.76 mW. Left out are the clock tree of
a new implementation (17 macro buffers go, 34 gates come), the new cells'
own power and glitches, which zero-delay activity does not show. We allow
5% for them, and release 2.2's sign-off configuration holds ``power_mw``
between 116.6 and 128.9 mW. The macro's power rests on its typical-only
view, so these figures are estimates like the sign-off's. Over the printed
window alone, where the write queue's ports are busier (duty 0.431), gating
would remove 63.63 mW.

The metadata read ports are open in three cycles of four, because
``op_read_enable`` is high while a queued read waits as well as when an op
issues. The tag and data write ports are nearly always idle, and they give
nearly half of the saving.

Idle power
----------

With ``clk`` running and no traffic, every enable is low, so no SRAM clock
pin may toggle, and the block's power must be at most half of release 2.1's.
Our own script (``scripts/power_windows.py``) measures both releases' final
netlists with their parasitics at SS, from one gate-level run of each, over
the idle stretches of the testbench run ``idle`` (2,000 cycles after the
resets and the tag clear, and 2,000 cycles after 256 writes and 256 reads).
The same script on the sustained workload must agree with the sign-off's
191.8 mW for release 2.1 within 5%, which shows that its method matches.
What stays at idle is the specification's 1.8 mW for each SRAM and 25 mW
for the PHY, leakage, and the clock tree with the flops that no gate holds.

Static drop
-----------

The sign-off judges the drop at the workload's average power, with each
SRAM at its own figure plus the specification's 1.8 mW. With gating that
average no longer shows the busiest phase: in the write phase the nine
write-queue macros clock both ports in every cycle. So the sign-off's power and drop
are also run over the write phase alone (308.2 to 5,000 ns of the workload,
``signoff/kokopu_pfp_1200_cg_write_phase.toml`` with ``--only power,ir``),
where every read port and the write queue's write ports are clocked in
nearly every cycle, 52 of the 68 clock pins' edges against 25 over the whole
run. Release 2.2 draws 166.6 mW there, and the drop is 1.80% on VDD (at a
write-queue macro) and 1.55% on VSS, inside the 2%.

Compact outline
===============

Release 3.0 is release 2.2 in a smaller die, for a chip with less room. The
function is release 2.2's exactly: the same patched sources, the same
synthesized netlist, revision 0x03, ``ID`` 0x4B50_0308 and 8 lanes. Every
target of the 1.2 GHz grade holds unchanged. What is new is the outline and
all that follows from it: the macro rows, the pins, the supply grid with its
bump array, the clock tree, the scan stitching and the spare cells, placed
anew by the project's flow with ``flow/release30.tcl`` read after release
2.2's settings. The specification's limits for the derivative ask for a 3:2
die of at most 24,187.9 um², 85% of the grade's 28,456.4 um². The block keeps
its name, ``kokopu_pfp``, and release 2.2 stays the drop-in for release 2.1's
place.

Area budget
-----------

Release 2.2 routed at 64.1% utilization (10,345 um² of cells), and its
picture shows the band west of the write-queue macros, above the PHY, and
the northwest corner nearly empty. The cells need about 10,345 um², the
macros 7,175.2 um² (17 SRAMs of 8.36 x 33.6 um and the 60 x 40 um PHY), and
the PHY's halo takes another 514 um² of the core. Release 2.2's core
(205.848 x 133.920 um) leaves 19,878 um² beside the macros and the halo, of
which its routed cells fill 52%.

The outline keeps release 2.2's rules: heights in steps of 2.16 um, the core
one step inside the die at the south and north edges, widths in 0.054 um
sites. We judged four 3:2 outlines at placement and global route, each with
the south row's channels, the PHY's register channel and the east margin
shrunk to fit (section "Macro rows"). The figures are the flow's, at SS and
FF with estimated parasitics, from ``make cp30-global_route`` with each
candidate's settings file (``flow/compact``), in the runs recorded in
``runs/release_3_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 18

   * - Die (um)
     - Area
     - Start
     - Fill
     - Placed
     - Routed
     - Setup, hold (ps)
     - Clock skew, insertion (ps)
   * - 189.756 x 127.440
     - 85.0%
     - 62.9%
     - 66%
     - 70.5%
     - 75%
     - +2.5, +8.0
     - 62.9, 308.8
   * - 184.680 x 123.120
     - 79.9%
     - 66.9%
     - 73%
     - 75.0%
     - 80%
     - +7.6, -3.1
     - 57.2, 297.3
   * - **181.440 x 120.960**
     - **77.1%**
     - **69.4%**
     - **77%**
     - **77.7%**
     - **83%**
     - **+6.6, +8.0**
     - **65.7, 299.0**
   * - 178.200 x 118.800
     - 74.4%
     - 72.0%
     - 81%
     - 80.5%
     - 86%
     - +7.4, +8.0
     - 69.0, 301.1

Start is the synthesized cells and the macros over the core, as the
floorplan stage reports it. Fill is release 2.2's routed cells over the
core left beside the macros and the halo. Placed is the utilization after
detailed placement, and routed the area after the repairs at global route.
Every candidate routed globally without overflow. The 80% outline ended
global route with hold 3.1 ps short at FF, and the 74% outline with 86% of
its core in cells.

We take **181.440 x 120.960 um** (21,947.0 um², 77.1% of the grade's area,
aspect 1.500). It is the smallest outline that met every figure at global
route with the utilization still at 83%, where the router has about a sixth
of the core for its detours, the spare cells and later ECOs. The 74% outline
met its figures too, but at 86% the hold and setup repairs of a metal-only
ECO would find no room beside the cells they change. The starting
utilization is 69.39%: (7,509.5 + 7,175.2) / (181.440 x 116.640) um².

The requirements size the outline for 53% starting utilization, and every
release up to 2.2 keeps that. A derivative of at most 85% of the grade's
area cannot: the largest 3:2 outline under the area goal starts at 62.9%. So
release 3.0's starting utilization is reported by the floorplan check, not
held to 53%, and this is listed among the open items of the release.

Macro rows
----------

.. code-block:: text

   y=121.0 +------------------------------------------------------------+
           | AHB, register file |  [T0|D0] [T1|D1] [T2|D2] [T3|D3]  |   |
           | pins above         |  metadata row, md pins above      |   | host
           |                    +-----------------------------------+   | read
           |   band, 49.4 um tall: both buses and the logic between     | pins
   ref_clk,|                                                            |
   rst_n   +-----------+---+----------------------------------------+   |
           |  ddr5_phy |   | [A] [D0|D1] [D2|D3] [D4|D5] [D6|D7]    |   | host
           |  60 x 40  |   |     write queue row                    |   | write
   y=0     +-----------+---+----------------------------------------+---+ pins
          x=0         60  72                                     172.3 181.4

The rows keep release 2.2's order and orientation, and only their lengths
change. The south row must hold the PHY and its 5 um halo (65 um), a channel
east of the halo, nine macros (75.24 um), four shared channels and an east
margin, in 181.44 um. The four channels are what is left after a 7 um channel
at the PHY and a 9 um margin: (172.44 - 72.0 - 9 x 8.36) / 4 = 6.30 um,
rounded down to the site, **6.264 um**. The row runs from x = 72.0 to
172.296 um, and the metadata row above it from x = 80.36 um, so that the
channels of both rows still line up. The rows stand flush with the core, the
write queue from y = 2.16 to 35.76 um and the metadata cache from y = 85.2 to
118.8 um.

Each channel faces the pins of two macros, about 300 signals and the 128
write-mask pins, as in release 2.2. At 6.264 um (release 2.2: 8.370 um) the
channel holds 174 M3 and 130 M5 tracks, fewer where the rail stacks under
the channel's two M9 straps stand, so the pins leave on both layers and
partly over the macros on M5, which the macros leave free above M4. The hold
buffers of the macro inputs sit in the channels and the band. The metadata
ways keep their tag check and compare in their channels, a quarter narrower
than in release 2.2. Whether the channels route is judged by the global
route's overflow and the detailed route's marker count there, and the
metadata loop by its slack at SS.

The PHY's east edge takes the westbound bus, 612 pins in 40 um on M4 and M6.
The channel and the halo together are 12 um wide, with 770 vertical tracks
on M3, M5 and M7, so the bus cannot come down to the pins in the channel
alone as it could through release 2.2's 25 um. It comes west on M6 over the
write-queue row, at the height of the pins (525 M6 tracks over the row's
33.6 um, fewer where the SRAM stacks stand), and down in the channel and halo
for the rest. The 612 output registers of the drain, each a scan flop and an
inverter of about 0.41 um², need 250 um², more than the 7 um channel's 235
um², so most of them stand in the band above the row and reach the pins over
it. That path, from ``u_drain.phy_data_q`` to the PHY's ``wr_data`` pins, is
the worst setup path at global route (+5.5 ps at SS), against release 2.2's
sign-off margin of 21.1 ps. The PHY's north edge, with the eastbound bus and
the clock, faces the band, 73.8 um tall west of the metadata row.

The east margin is 9.144 um wide (release 2.2: 12.128 um). The 573 host write
registers alone take about 209 um², against the 307 um² of the margin south
of the band, so they also spread into the band's east end. Both margins are
judged by the placement picture and by the port budgets at SS.

The band
--------

The band between the rows is 49.44 um tall (release 2.2: 66.72 um), the same
from x = 80.36 to 172.3 um, where both rows stand. That is the narrowest
east-west cut in the block, and both 576-bit buses cross it with their
control, 620 and 650 wires. The horizontal layers M4 and M6 have 20.8 and
15.6 tracks per um, so the cut holds 1,800 wires on them, or 900 at half use
(M2 is left to the cells). The buses need 1,270, so at half use about 370
wires must run on M6 over the macro rows (262 over each row at half use).
The cut is then at 89% of half use, where release 2.2's band alone held the
buses. The M6 over the write-queue row also carries the westbound bus's last
stretch to the PHY's pins (262 of them on M6), so the row's M6 is the tightest
place in the block. The global route of the chosen outline ended without
overflow; the router's congestion report over the row and the detailed
route's markers judge it.

Pins
----

The pins keep their edges, layers and order: host write and persist status
on the south half of the east edge, host read on its north half, both on M4
and M6, metadata fill over the metadata row and the AHB, ``hclk``,
``hresetn``, ``test_mode`` and ``scan_en`` west of it on M5, the scan ports
along the whole north edge on M7, and ``ref_clk`` and ``rst_n`` on the west
edge above the PHY's halo. The table is written by ``scripts/pin_table.py``
from the floorplan of ``make cp30-floorplan`` (``make cp30-pin-table``), and
``views/release_3_0_pins.csv`` holds every pin's rectangle, to which the
floorplan check holds the placed pins and ``make check-lef-pins`` the
abstract.

.. begin compact_pin_table

.. list-table:: Signal pins of release 3.0, from its floorplan
   :header-rows: 1
   :widths: 30 8 8 20 20 14

   * - Group
     - Pins
     - Edge
     - Span (um)
     - Pitch on each layer (um)
     - Use of half the tracks
   * - host write, persist status
     - 573
     - east
     - y = 1.068 to 59.916
     - M4 0.206, M6 0.206
     - 53%
   * - host read
     - 555
     - east
     - y = 61.020 to 119.916
     - M4 0.213, M6 0.213
     - 52%
   * - metadata
     - 203
     - north
     - x = 80.604 to 172.236
     - M5 0.454
     - 21%
   * - AHB, hclk, hresetn, test_mode, scan_en
     - 97
     - north
     - x = 2.412 to 77.964
     - M5 0.787
     - 12%
   * - scan chains
     - 32
     - north
     - x = 4.752 to 176.656
     - M7 5.545
     - 2%
   * - ref_clk, rst_n
     - 2
     - west
     - y = 46.524 to 47.504
     - M4 one pin, M6 one pin
     - 11%

.. end compact_pin_table

Clock
-----

The clock leaves the PHY at ``u_phy/clk_out`` (59.0, 40.0 um). The farthest
sinks are the flops in the northeast corner of the east margin, about 201 um
away (122 um east and 79 um north), and the farthest macro clock pin, the
last metadata macro's, 182 um away. In release 2.2 the farthest flops were
245 um away. The tree is
built as in release 2.2, with each SRAM port's gate fed from the net above
its leaf. At global route the insertion is 299.0 ps at SS, under the 350 ps
limit, and the skew 65.7 ps, under 80 ps. Shorter wires leave less delay on
the hold side, so hold at FF is watched after the tree and at sign-off
(+8.0 ps at global route, which is the repair's own hold margin of 8 ps
rather than headroom).

Power grid and bumps
--------------------

The grid is release 2.2's, drawn by the grid stage: M1 and M2 rails, M8
lines between them, M9 straps from the SRAM pair period, SRAM bars and PHY
strips, one regular bump array of each net on the M9 straps, M9 bridges at
the sites and keep-outs at the PHY's own sites. One thing cannot follow:
with five straps of each net to a pair period of 22.984 um, the straps
would stand 4.596 um apart, leaving 0.80 um between a VDD and a VSS strap of
1.5 um, under the 1 um that M9 needs beside wide straps. The derivative puts
**four straps of each net** on a period, 5.746 um apart from x = 4.226 um
(VDD first), and widens them to **1.8 um**, which leaves 1.073 um between a
VDD and a VSS strap and stays under the 1.805 um from which M9 asks for more
cuts. Each net then has 4 x 1.8 / 22.984 = 0.313 of the width in M9, against
release 2.2's 5 x 1.5 / 25.090 = 0.299. Each channel still holds a VDD and a
VSS strap around its middle. (Five straps of 1.298 um would also keep the
spacing, with less M9 than four of 1.8 um.)

A site must lie on a strap of its net with its whole 1.5 um footprint, so
the array's pitch is a whole number of strap pitches. The plan started from
four strap pitches (22.984 um), against release 2.2's 25.090 um, and
estimated 1.87% for the write phase (the power density up 30%, each site's
area down 16%, and 0.955 for the wider M9). Measured, it missed in two
places that the estimate did not model. One VDD site row over the 33.6 um
tall write-queue row left every write-queue macro at 2.04% in the write
phase, since their current runs along the M9 straps to the row's ends. And
no VSS site could stand in the PHY's east halo: the only VSS strap there
(x = 64.559 um) lies 2.873 um east of the only VDD strap there (61.686 um),
and a VSS column at 58.813 um falls over the PHY, where its points are the
PHY's own sites. The sign-off draws the PHY's 40 mA at one point, on its VSS
bar at (52.4, 18.996) um, which then read 5.0%. The record gives every
trial (``runs/release_3_0.rst``).

The array is therefore **three strap pitches, 17.238 um**, the coarsest that
met 2% in both windows. The VDD array starts at (61.686, 10.376) um, in the
PHY's east halo, and the VSS array lies (2.873, 8.620) um from it, so that
the VSS column at 64.559 um also stands in the halo and a VSS row runs along
the PHY's VSS bar at y = 18.996 um. The closest two sites stand 9.08 um
apart. Both nets have two site rows over each SRAM row, and ten columns
(VDD from x = 9.972 to 165.114 um, VSS from 12.845 to 167.987 um). The
array's points over the PHY are the PHY's own sites, fifteen where release
2.2 had six: VDD at x = 9.972, 27.210 and 44.448 um and y = 10.376 and
27.614 um, VSS at x = 12.845, 30.083 and 47.321 um and y = 1.758, 18.996
and 36.234 um. The PHY team must take them (integration notes). Each
keep-out cuts our M8 and M9 around its pad, and the grid stage checks that
every piece still reaches a strap.

A bridge joins the straps of its net on either side of its site. Where the
cuts of a whole bridge would cut off a region of the other net (the rails of
an SRAM channel, or an M8 stub under an edge supply pin), the grid planner
now narrows it to the side of its site that cuts nothing, and leaves it out
only if neither side will do. Over the SRAM rows about a third of the
bridges are narrowed so. Every plan lists its narrowed and dropped bridges.

Spare cells and scan
--------------------

The spare pool is section "Spare cells"' table, placed anew by query: one
cluster at every point of a 5 x 3 grid over the band (y = 35.8 to 85.2 um)
and at the registers of the register file, the error log and the AHB slave,
345 cells in 23 clusters. The scan chains are stitched by location after
global placement: 15 chains of 1,167 or 1,168 flops on ``clk`` and one of 47
on ``hclk``, the same flops as in release 2.2 in a new order, so the chip's
scan patterns change. The 32 scan ports spread over 171.9 um of the north edge.

Power
-----

Shorter wires lower the switched capacitance a little, so the sign-off's
power over the whole workload at SS must stay at or under release 2.2's
122.05 mW plus 2%, 124.49 mW, a goal in the derivative's configuration.


1,024-entry metadata cache
==========================

Release 4.0 is a derivative of release 2.2 for a DIMM with twice the
persistent capacity per buffer. Its metadata cache holds 1,024 entries in 4
ways of 256 sets, each entry still covering eight lines, so the poison of
8,192 lines stays on chip. Everything else is release 2.2's: the ports and
their widths, 8 lanes, the write queue, the drain, the read path, the error
log, ``TAG_ERRORS`` and ``INJECT``, the acknowledge hold through a ``clk``
reset and the poison rule. The change is ``eco/cache_1024.patch``, applied
after release 2.2's three patches to a copy of the sources, so ``rtl/`` and
the testbench stay those of the earlier releases. Its layout is a new
implementation in an outline of its own (section "Floorplan of the
derivative" below).

Address split
-------------

The set grows by one bit and the tag loses one.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Field
     - Release 2.2
     - Release 4.0
   * - entry address EA
     - ``LA[33:3]``
     - ``LA[33:3]``
   * - set
     - ``LA[9:3]``, 128 sets
     - ``LA[10:3]``, 256 sets
   * - bank
     - none
     - ``LA[10]``, the set's top bit
   * - index inside the bank
     - ``LA[9:3]``
     - ``LA[9:3]``
   * - tag
     - ``LA[33:10]``
     - ``LA[33:11]``
   * - tag word's tag field, bits 23:0
     - ``LA[33:10]``
     - ``LA[33:10]`` (bit 0 is the bank)

The bank is the set's top bit, so 128 consecutive entries fill one bank and
the next 128 the other. A run of 1,024 consecutive entries aligned to 1,024
uses every set of both banks exactly four times. From an empty cache (after
a ``clk`` reset and its clear, with no read before it) each set takes its
four entries into its four invalid ways and evicts nothing, so a second
pass hits on every entry. An older entry in a set would make the shared
round-robin pointer evict one of the run's own, which is why the bench's
two-pass run starts from a ``clk`` reset.

Banks
-----

Each way keeps a tag store and a data store as before, and each store is
two banks of 128 words, one ``sram_2p_128x64`` (a ``fakeregfile_128x64``
with both port clocks gated by access, section "SRAM clock gates") for each
bank. The instances are ``g_way[w].g_bank[b].u_tag`` and
``g_way[w].g_bank[b].u_data``. That is 16 cache macros and the write queue's
9, 25 in all, and 50 gated SRAM port clocks.

Both banks take the same 7-bit read address, ``LA[9:3]`` of the raw control
word, as release 2.2's macros do. The bank bit gates the read enables, so an
op clocks the read ports of its own bank's eight macros and no others:

* read enable of bank *b* = ``op_read_enable`` and (``LA[10]`` = *b*)

The macros of the other bank keep their read clock stopped and hold their
last word. A corrected control word whose error was in ``LA[10:3]`` replays
the op, as one in ``LA[9:3]`` does in release 2.2, because the macros were
read at the raw set.

Writes follow the same rule. An install writes the tag and data words of
the victim way in the bank of the missed entry, and the one-byte update at
M4 writes the hit way's data word in the op's bank. The clear after a
``clk`` reset writes an invalid word into one index of all eight tag macros
in each cycle, so it still takes 128 cycles and clears both banks.

Pipeline
--------

The stages are release 2.2's (section "Metadata pipeline"). The bank adds a
select to M1 and one bit to the set compares, and no cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in release 4.0
   * - M0
     - Issue. ``LA[9:3]`` goes to all 16 read addresses, and only the op's
       bank has its read enables high.
   * - M1
     - For each way, the word of the op's bank is selected by the M1
       register's ``LA[10]``, then the install registers take its place for
       the victim way in the install cycle. The four tag words and four
       data words are registered.
   * - M2
     - Tag words checked, tags compared over the 24-bit field, way
       selected, and the bypass compare made over the 8-bit set.
   * - M3
     - Bypass and modify as before. The history holds the 8-bit set.
   * - M4
     - Masked byte write into the hit way of the op's bank, request, and an
       R op's poison to its return buffer entry.

The read latency stays 7 cycles, because no stage is added between the PHY
pins and the host port. The bank select sits inside M1, between the macro
outputs and registers that were already there.

Bypass and back-to-back updates
-------------------------------

The bypass matches an op against the four ops ahead by set and way, with
the bank included in the set. Two entries at one index in different banks
(for example EA 0x05 and EA 0x85, index 5 in banks 0 and 1) are different
sets: an update to one never feeds the other, even when both sit in the
same way. A compare over ``LA[9:3]`` alone would hand the second entry the
first one's byte. Back-to-back updates to one entry issue every cycle in
either bank, and the bank boundary (EA 0x7F then 0x80) is crossed with no
bubble, because consecutive ops read different macros.

Fills and victims
-----------------

An R op that misses stops the stream and waits for its fill as before. An
install happens only while M1 to M4 are empty, and an update to the same set
behind the miss is squashed and issued again after the install, so a fill
never meets an update of its set in flight, in either bank.

The victim is chosen among the four ways of the missed entry's set, in its
bank: a way with a bad tag word, else the lowest invalid way, else the
round-robin way. The round-robin pointer is shared by all 256 sets, as it is
by release 2.2's 128, and advances on every install. The state of the other
bank never takes part. For example, with all four ways of index 9 valid in
bank 1 and all invalid in bank 0, a miss to EA 0x09 installs in way 0 of
bank 0, and a miss to a new entry of EA 0x89's set takes the pointer's way
in bank 1.

The freed tag bit
-----------------

The 24-bit tag field keeps ``LA[33:10]``, so its bit 0 holds the bank
number, which is the same for every word of a bank. We keep it for three
reasons. The compare, the install word, the check bits and the injection's
bit map stay exactly release 2.2's. A word read from the wrong bank (a
select fault) differs in that bit and misses, so it costs a refill and
never a wrong hit. And the check bits still cover 25 bits, so an error in
bit 0 is found like any other. The valid bit stays in bit 24.

Tag-word errors and injection
-----------------------------

A lookup checks the four tag words of its own bank, and ``TAG_ERRORS``
counts a lookup that finds a bad one among them, in either bank. A bad word
in the other bank is not seen until a lookup of that bank reads it. A bad
word never hits and goes first as a victim, so a refill repairs it. An
armed tag-word injection flips the chosen bits of the word that the next
install writes, in whichever bank that install goes, and the next lookup of
that set finds it. ``INJECT`` and its bit numbers are unchanged.

Resets
------

A reset of the ``clk`` domain alone clears the pipeline, the miss wait and
the victim pointer, and starts the 128-cycle clear of both banks. An access
in the first cycle after the reset ends waits in the op queue until the
clear is done, as in release 2.2. A reset of the ``hclk`` domain alone leaves
the cache running. ``MD_ENTRIES`` is a constant, so it reads 1,024 in the
first access after either reset.

Registers
---------

Revision 0x04 has one register more than revision 0x03, and ``ID`` reads
0x4B50_0408.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x034
     - ``MD_ENTRIES``
     - RO
     - 0x0000_0400
     - [15:0] entries of the metadata cache (1,024), [31:16] reserved

On revision 0x03 and earlier 0x034 is unmapped and gets the ERROR response,
so software reads ``ID`` first. The port interface document (section
"Revision 0x04") gives what software sees.

Delay budget of the metadata loop
---------------------------------

The loop puts the macro read, the tag compare and the bypass into three
consecutive cycles (M1, M2 and M3), so each has a whole period. The figures
below are the worst path of each stage at SS on release 2.2's final layout,
with its derates (5% OCV on cells and wires, the macro's typical view with
10%) and 27 ps of setup uncertainty, by ``flow/loop_paths.tcl``. The added
delay of the bank select is our estimate from the kit's cells at SS, to be
replaced by the derivative's own report.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 13 13

   * - Stage
     - Worst path in release 2.2
     - Slack 2.2 (ps)
     - Added (ps)
     - Budget 4.0 (ps)
   * - M1 read
     - tag macro ``rdata_out`` to ``m2_tag_word``: clock at the macro
       398.2, read 239.8 (218 + 10%), buffer and select 85.3
     - 407.1
     - 30 select, 20 wire
     - 357
   * - M2 compare
     - ``m2_tag_word`` to ``m3_miss``, 14 cells
     - 70.9
     - 0
     - 71
   * - M3 bypass
     - ``m3_hit`` to ``m4_push``, 18 cells
     - 67.3
     - 0
     - 67
   * - read gate enable
     - ``miss_entry`` to a data macro's read gate, 11 cells
     - 69.0
     - 20 bank term, 20 wire
     - 29

Every stage keeps a positive budget at 833.3 ps. The wire terms are those
of stacked banks (below), at the 0.6 ps per um of a repeated wire: bank 0's
read gates stand beside clock pins 33.6 um farther from the logic than
release 2.2's. The M1 path needs the most room for the select and the
longer wires of 16 macros, and it has it.
The one-bit-wider set compare sits beside the tag compare in M2, not on its
worst path. The gate enable is the tightest new term, so the RTL combines the bank
term with the raw set first and takes ``md_issue_ready``, which arrives
last, in the final gate. On the derivative's final layout the stages keep
373.8 ps (M1 read), 157.4 ps (M2), 150.6 ps (M3) and 54.4 ps (the worst read
gate enable) at SS, by the same script (``make c40-loop-paths-final``).

Area budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - um²
   * - standard cells, release 2.2's synthesis
     - 7,509.5
   * - bank select, wider set compares and ``MD_ENTRIES`` (estimate)
     - 60
   * - SRAM macros, 25 x 8.36 x 33.6 um
     - 7,022.4
   * - PHY, 60 x 40 um
     - 2,400.0
   * - **total**
     - **16,991.9**

At 53% the core needs 16,991.9 / 0.53 = 32,060 um². With the rules of
section "Floorplan" (heights in steps of 2.16 um, the core one step inside
the die at the south and north edges, widths in 0.054 um sites) the die is
221.508 x 149.040 um (33,013.6 um², aspect 1.486), inside the limits' goal
of 31,500 to 35,500 um². The floorplan script sizes it from the synthesized
netlist. At the derivative's RTL freeze (commit f7bd51e) synthesis gave
7,502.6 um² of cells, 7 um² under release 2.2's, so the bank select cost
less than our estimate, and the outline was fixed at 220.644 x 149.040 um
(32,884.8 um², aspect 1.480, 53.00%).

Floorplan of the derivative
---------------------------

The write queue's row keeps release 2.2's place along the south edge: the
address macro east of the PHY's register channel and the eight data macros
in pairs with 8.370 um channels. Its pair period (25.09 um) sets the M9
strap pattern and the bump pitch, so the supply array keeps release 2.2's
pitch and origin and the PHY's own sites stay exactly where they were. The
wider die leaves a larger margin east of the row for the host ports' logic.

The 16 cache macros stand at the north edge, where the fill port's pins
are, in pairs that face one channel, tag and data of one way and bank. We
judge two arrangements at placement and global route:

* Stacked banks. Bank 0's eight macros in release 2.2's north row, and
  bank 1's directly below them, so each way's two banks are one above the
  other. The macros stay upright. Flipped about x, bank 0's clock and enable
  pins would meet bank 1's, but the macro's M4 pins would then sit half a
  track off the M4 grid (its pins stand 0.06 um above a track from its
  lower edge and 33.54 um below its upper edge), and its supply bars, on a
  0.768 um pitch from 0 (VSS) and 0.384 um (VDD), would land 0.096 um off
  the gaps that the grid's macro straps take.
* One row. All eight pairs in one row, way by way with the two banks of a
  way side by side, from x = 18.09 um, 180.6 um long with channels of
  5.861 um, which leaves 21.9 um to the east edge. At the write queue's
  channels the row would be 200.7 um long and stop 2.7 um from the east
  edge, in front of the host read pins. The pair period is nine M9 strap
  pitches (22.581 um), so every edge where two macros stand back to back
  lies between two straps, as in release 2.2. The first layout had release
  3.0's 6.264 um channels, and a strap over the edge at x = 110.026 um left
  six of the macro's V7 pads between its M8 straps (18 markers).

The M9 straps follow the write queue's row and cross every macro, so both
keep release 2.2's grid and bump array. The first keeps the loop compact
(about 100 x 67 um) but leaves a band of 43.9 um between the rows. The
second keeps a 77.5 um band the whole width of the die but spreads the
loop over 181 um. We chose one row, at global route: stacked banks crowded
the west band and missed the PHY's write-data budget by 34.7 ps, with
three times the congested M6 edges (release record).

Pins
----

The pins keep release 2.2's sides, layers and order, spread over the
derivative's edges by the floorplan script. The table below is written from
the floorplan by ``make c40-pin-table`` (``views/release_4_0_pins.csv``), and
the abstract is held to it.

.. begin cache1024_pin_table

.. list-table:: Signal pins of release 4.0, from its floorplan
   :header-rows: 1
   :widths: 30 8 8 20 20 14

   * - Group
     - Pins
     - Edge
     - Span (um)
     - Pitch on each layer (um)
     - Use of half the tracks
   * - host write, persist status
     - 573
     - east
     - y = 1.068 to 73.980
     - M4 0.255, M6 0.256
     - 43%
   * - host read
     - 555
     - east
     - y = 75.084 to 147.996
     - M4 0.263, M6 0.264
     - 42%
   * - metadata
     - 203
     - north
     - x = 93.660 to 208.380
     - M5 0.568
     - 17%
   * - AHB, hclk, hresetn, test_mode, scan_en
     - 97
     - north
     - x = 2.460 to 90.876
     - M5 0.921
     - 11%
   * - scan chains
     - 32
     - north
     - x = 5.392 to 215.248
     - M7 6.770
     - 2%
   * - ref_clk, rst_n
     - 2
     - west
     - y = 46.524 to 47.504
     - M4 one pin, M6 one pin
     - 11%

.. end cache1024_pin_table

Power
-----

The prediction starts from release 2.2's sign-off power and adds what the
derivative changes: the 8 new macros at the specification's 1.8 mW each,
their leakage (128.9 uW each in the macro's view), their 16 clock gates,
and the change in each port's enabled cycles over the workload, counted
from the RTL testbench of each release over the whole run as for release
2.2 (``make c40-predict``). Reads stay the same, because an op clocks one
bank: the 8 tag macros' read ports are enabled in 0.373 of the cycles where
release 2.2's 4 were enabled in 0.745.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW at SS
   * - release 2.2's sign-off power, whole workload run (22,505 cycles)
     - 122.050
   * - macro clock edges of enabled cycles (40.600 to 40.687), mostly the
       clear writing eight tag macros
     - +0.087
   * - 16 more ``ICGx4`` gates
     - +0.008
   * - 8 macros at 1.8 mW and 0.129 mW leakage
     - +15.431
   * - **prediction**
     - **137.58**

The bank select, the wider compares and ``MD_ENTRIES`` add about 60 um² of
cells, whose power the 5% covers with the new clock tree. The derivative's
configuration holds ``power_mw`` between 130.7 and 144.5 mW.

Tests
-----

The bench patch (``eco/cache_1024_bench.patch``) moves the bench's reference
to the new set and tag, ``ID`` and ``MD_ENTRIES``, and adds six runs to the
existing twelve entries. Each is seen to fail on release 2.2's RTL or on a
broken copy of the derivative's (``make check-new-runs-4.0``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``cache_warm``
     - From a ``clk`` reset, two read passes over 1,024 consecutive entries
       aligned to 1,024: ``FIGURE md_entries`` from ``MD_ENTRIES`` and
       ``FIGURE md_fills_warm``, the fills of the second pass, which the
       limits hold at 1,024 and 0.
   * - ``bank_updates``
     - Back-to-back updates to one entry in each bank, across EA 0x7F to
       0x80, and alternating between EA 0x05 and 0x85 in one way.
   * - ``bank_fill_race``
     - A fill returning while an update to its set is in flight, in both
       banks.
   * - ``bank_victims``
     - The victim rule with one bank's four ways valid and the other's
       invalid, then both full.
   * - ``bank_tag_errors``
     - A bad tag word and an injection in bank 1, counted and repaired as
       the port interface document says, with bank 0 lookups not counting.
   * - ``bank_resets``
     - Each reset alone in traffic over both banks, ``ID`` and
       ``MD_ENTRIES`` in the first access after it, and the clear of both
       banks.

The formal model
----------------

The pipeline model (section "Formal models") is one set with its stalls and
bypasses. The derivative changes no stall and no bypass rule: the squash,
the reissue, the install while the pipeline is empty, the request-buffer
room and the clear are the same, and the bypass still matches set and way,
with the set one bit wider. Ops of different sets never meet in the
pipeline's data, in one bank or in two, so a model of one set covers every
set of either bank, and we do not run it again for the derivative.


Test
====

The block has full scan in LVT scan flops (``SDFH``, whose output inverts,
so each chain inverts at every flop). There are 16 chains, one set per
clock: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. As stitched at
commit f06df78, the ``clk`` chains hold 1,160 or 1,161 flops each (17,412 in
all), which take 11.6 us to load at 100 MHz, and chain 15 holds the 46
``hclk`` flops.

The chains are stitched by location after global placement. The ``clk``
flops are cut into 15 strips of equal count from west to east, and each
strip is walked back and forth over an even number of columns, so that its
chain starts and ends at the north edge, where the scan ports sit.

Clock gates are ICG cells with SE on ``scan_en``, instantiated in the RTL
behind ``clock_gate``, so every flop shifts in ``shift`` mode. A
synchronizer flop is never the first or last flop of a chain, so the chain
ends sit in ordinary logic near their ports. In RTL ``scan_in`` is unread and
``scan_out`` is tied to 0.

Testbench
=========

The testbench (``tb/kokopu_pfp_tb.sv``, with its runs in
``tb/kokopu_pfp_tests.sv``) drives the block at its ports only. It holds a
model of the PHY, the metadata scheduler with its store, an AHB-Lite master,
and a reference of every line's poison in the order of the PHY pins, of the
counters and of the first-error capture. The counters of the reference stop
at 0xFFFF_FFFF as the block's do. The sign-off runs the eleven runs of
``design.json`` in Verilator, and the cases they cover are listed in the
design review. Two more runs reach inside the block and are kept apart from
them (see "Runs inside the block" below).

Random start
------------

Netlists are simulated from random register states, and the bench judges
nothing before the first resets have acted. The RTL assertions need the same
care. From a random start the output of ``reset_sync`` can read 0 on the
first two ``clk`` edges, before ``rst_n`` has passed its two flops, so
``disable iff (reset !== 1'b0)`` alone let the assertions judge a state that
no reset had set. Each module with assertions therefore keeps two flags
beside them, inside ``translate_off``: ``reset_seen`` is set on the first
edge that sees ``reset`` at 1, and ``reset_done`` follows it one edge later.
The assertions are disabled until ``reset_done`` is 1. The extra edge is
needed because ``disable iff`` reads the flag after the edge, while the
property samples the state before it. Synthesis skips the flags, and the
synthesized netlist is the same, byte for byte, as before they were added.

``tests/test_assertions.py`` runs every sign-off run from three random
two-state starts in both simulators and expects them clean. It also shows
that start 3 fires ``no_overflow`` and ``install_alone`` in the first cycle
when the flag is taken out again. It then checks that an assertion still
fires when it should: ``tests/cases/metadata_port_overflow.sv`` pushes 10
requests into ``metadata_port`` while ``md_req_ready`` is 0, and the tenth
must fail ``no_overflow`` and end the run with a non-zero exit, while nine
pushes fill the queue and pass.

Runs inside the block
---------------------

Two survivors of the sign-off's mutant check could not be reached from the
ports. A counter that wraps instead of stopping at 0xFFFF_FFFF shows only
after 2^32 events, which take over 500 million cycles even at eight a
cycle. An error in word 1 of the eastbound control pair (the W event) cannot
be made at all, because ``INJECT`` reaches only word 0. Two runs therefore
deposit values inside the block:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Run
     - Deposit
     - Expected, through the ports and registers
   * - ``counter_saturation``
     - Each of the six counters of ``u_error_log.count_q`` is loaded 1 to 6
       counts below 0xFFFF_FFFF (``CORR_CW`` 0xFFFF_FFF9, ``UNCORR_CW``
       0xFFFF_FFFB, the others 0xFFFF_FFFE), and the reference counters
       with it.
     - A snapshot shows the loaded values. Reads with corrected and
       uncorrectable lanes, injected control word errors and repeated fills
       then take every counter to 0xFFFF_FFFF, the codeword counters with up
       to eight counts in one cycle, and every later event leaves it there.
   * - ``east_word``
     - ``u_phy_read_capture.east_control[87:44]``, which is word 1
       ``{check, poison, valid, line}``, is flipped in one or two bits in
       the cycle in which it carries the W event of a chosen write.
     - One flip (bit 3 of the line, the poison flag or check bit 4) is
       corrected. ``CORR_CTRL`` is 1, ``ERR_INFO`` shows class 1, bus 2 and
       lane 1 with the flip's syndrome and the write's line, and the write's
       poison reaches the store and the host. Two flips are uncorrectable.
       ``UNCORR_CTRL`` is 1, ``FATAL`` is set, the capture holds the line as
       received, no update for the write appears on ``md_req`` although it
       misses or changes a cached line, its epoch is never reported and
       every later read is poisoned. A reset of the ``clk`` domain clears
       ``FATAL`` and the counters.

``counter_saturation`` loads the six counters of revision 0x01.
``TAG_ERRORS`` of revision 0x02 is a saturating incrementer of its own and
is not loaded by it.

The deposits are hierarchical blocking assignments in
``tb/kokopu_pfp_inside.sv``, which is bound into ``kokopu_pfp_tb`` only for
these runs. They are made on the falling edge of ``clk``. The next rising
edge reads the new value, a counter counts on from it, and the next word
replaces the flipped one, so the read path checks the flip exactly once. A
deposit needs no release, unlike a force, which would also hold the word
after its transfer.

The runs are not among the sign-off's runs, for three reasons. The sign-off
requires a bench that stays outside the design, it runs the bench on
netlists where these names are gone, and its mutant check builds every bench
on a flattened copy of the RTL, where the instance paths do not exist and
the build stops. ``tests/test_bench_inside.py`` runs them in both simulators
instead, checks that each fails without the deposits, and puts each of the
two faults into a copy of the RTL to see its run fail. The sign-off's mutant
figures still count the two faults as survivors.

Threshold voltages
==================

Flops and clock buffers are LVT. SLVT is kept to 25% of the cells or less
and is left to the synthesis and repair steps on the critical paths, which
we expect in the metadata loop (the 218 ps macro read, tag check and compare
in consecutive stages, then the bypass) and in the transport segments. LVT
is not limited. After detailed placement at commit f06df78, SLVT is 3.1% of
the cells (``make check-cell-mix``).

Formal models
=============

The poison ordering and the metadata pipeline are model-checked in Murphi,
run with rumur by ``make model`` outside CI. Both check the host poison of
every read against the poison rule (the order of the PHY pins) and check
for deadlock.

The message model follows the protocol at the level of messages: host
writes taken by the drain, write and read credits, W and R events at the
PHY pins, the op queue and the cache, updates and fill requests on
``md_req``, fills with their address echo, epoch reports and a reset of the
``clk`` domain. A message that its receiver does not expect in its state is
an error, for example a credit with no write outstanding or a read credit
sent into a PHY in reset. It also checks that an epoch is reported only
after every write up to it has left the PHY buffer and every update up to
it has been taken.

The pipeline model is the metadata pipeline of one set, one rule per
``clk`` edge: the op queue, M0 to M4, the four-deep bypass, the read miss
with squash and reissue, the install and the scheduler's store. Its macros
return unknown data for a read on the edge of a write to the same word, as
our SRAM model does, and using such data is an error. It also checks that
no entry is valid in two ways and that the cache agrees with the store
whenever the pipeline is idle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Size
     - Message model
     - Pipeline model
   * - lines
     - 3, two of them in one entry
     - 4, two of them in one entry
   * - cache
     - 1 set of 1 way
     - 1 set of 2 ways
   * - op queue
     - 2 slots
     - 2 slots
   * - PHY write buffer, read credits
     - 2 slots, 1 credit
     - not modelled
   * - ``md_req`` and fill queues, open epochs
     - 2 each, 1 epoch
     - not modelled

The runs below are those recorded with the models (the Murphi models'
notes, section "Results"). A negative check changes constants in a copy of
a model and must end with the named error, which shows that the model can
fail.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 44

   * - Run
     - States
     - Time
     - Result
   * - pipeline
     - 13,882,528
     - 112 s
     - no error
   * - messages
     - 19,306,967
     - 59 s
     - no error
   * - bypass of three ops
     - 312,211
     - 3 s
     - wrong host poison (design review R3)
   * - bypass of three ops, unknown macro data
     - 546,734
     - 6 s
     - macro data read on a write edge is used
   * - scheduler keeps fills across ``rst_n``
     - 579,397
     - 4 s
     - an old fill is installed for a new miss (S4)
   * - scheduler fills through the PHY read port
     - 30,329
     - under 1 s
     - deadlock (R2)
   * - host poison written as plain codewords
     - 118,260
     - under 1 s
     - poisoned data reaches the host unpoisoned (S6)

Each of these counterexamples has a directed case in the testbench: the
write, other ops and read of one line at spacings 1 to 5 (``+test=poison``),
the old fill of the same entry (``+test=clk_reset`` and
``+test=stale_fill``), fills held until the read port has starved
(``+test=metadata``), and a host-poisoned write whose update a reset loses
(``+test=clk_reset``).

Writing the models settled these points:

* The fill request of a read miss queues behind the requests of every older
  op. With the request taken at M2, a W op with poison 1 that missed,
  followed one edge later by a read of the same line, got a fill read
  before the W op's update and returned poison 0. ``+test=metadata`` has
  this case.
* An install writes while M1 to M4 are empty. In the model the reissued op
  samples the macros one edge after the install. The RTL reissues it in the
  install cycle and takes the installed way's words from the install
  registers, a forward that the model does not cover.
* The bypass history shifts every edge, bubbles included, and matches on
  the way.
* The victim is the lowest invalid way, else the round-robin way. The
  models of revision 0x01 have no tag errors, and the RTL takes a way with
  a bad tag word before either. Release 1.3's pipeline model (applied from
  ``eco/tag_errors.patch`` with the RTL) lets any install store a bad tag
  word, gives the missed op the installed word, takes the bad way first and
  checks that a set never holds two bad words.
* An epoch end rides on the youngest update waiting for ``md_req`` and
  counts when that update is taken, or at once when none waits.

The models leave out the data values and the code (a line's data is only
its host poison), timing beyond the order of events in the message model,
the write queue (folded into the drain), the PHY's memory write and slot
release as separate steps, control word errors, ``FATAL``, the error log
and the ``hclk`` domain. The pipeline model has one set, so a bypass that
ignores the set is not caught, and it has no reset, no stall on a full
request buffer, no return buffer and no host backpressure. Only deadlock is
checked, because rumur's liveness check did not finish at these sizes.

The message model also found design review case S6. A host write with
poison 1 crosses the pins, reaches memory and frees its PHY slot, and
``rst_n`` is asserted before its W op has left the pipeline, so its update
is lost. After the reset a read of the line misses and the fill returns
poison 0. The epoch was never reported, so the port interface allows the
write to be lost, but poisoned data must still never reach the host
unpoisoned. The poison pattern closes the case (section "Poisoned
codewords"). The line's codewords in memory are uncorrectable, so the R op
poisons the line whatever the fill holds. The message model holds reads of
such lines after a reset to that rule and finds no error, and it finds the
case again when the drain writes plain codewords.

Estimates and open points
=========================

These figures are estimates until a run replaces them:

* The die size, which follows the synthesized netlist until RTL freeze.
* Whether the 8.316 um channels and the 66.7 um band route, until the first
  global route.
* The clock insertion and the hold padding, until the first clock tree.
* The power, which rests on the SRAM's typical-only Liberty, and with it the
  static drop at the SRAM rows.
* Every path through an SRAM macro, which rests on a typical-only view.
* The power that the SRAM clock gates save, which rests on the same view.
* The static drop of release 2.2 in the busiest phase of the workload
  (1.80% on VDD in the write phase), which the sign-off judges only over the
  whole run (1.59%).
