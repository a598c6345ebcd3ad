=========================
Kokopu-PFP port interface
=========================

This document describes what can be seen at the ports of ``kokopu_pfp``
and at its AHB-Lite registers. It is written so that a testbench can check
the block from its pins alone. Internal structure is mentioned only where
it explains a number. Everything here holds for ``LANES`` = 8 unless a
section says otherwise.

Conventions
===========

Cycle *n* of a clock is the period that begins at its rising edge *n*. A
signal is "in cycle *n*" when it is launched at edge *n* and sampled at edge
*n* + 1. A valid/ready transfer happens in cycle *n* when valid and ready are
both 1 in that cycle, so the receiver takes it at edge *n* + 1.

Every valid/ready port of the block follows the same rules, in both
directions:

* A transfer happens on a rising edge of the port's clock at which valid and
  ready are both 1.
* Once valid is 1, it stays 1, and the payload stays unchanged, until the
  transfer happens. The only exception is a reset of the sender's own
  domain (see `Resets`_).
* Ready may rise or fall at any time and may depend on valid. A sender must
  never wait for ready before it raises valid.

A line address (LA) is ``addr[39:6]``, 34 bits. Word *w* of a line is
``data[64w+63:64w]``. The eight lines LA with equal ``LA[33:3]`` form a
metadata entry, whose entry address (EA) is ``LA[33:3]``, 31 bits. Line *i*
of an entry is the line with ``LA[2:0]`` = *i*.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 50 10

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``ref_clk``
     - in
     - 1
     - Reference clock. It goes to the PHY, and the PHY returns it as the
       block clock ``clk`` on ``u_phy/clk_out`` 50 ps later. 1.2 GHz in
       functional mode for release 2.0 (1.125 GHz for releases 1.0 to 1.3),
       100 MHz in scan shift.
     - (clk)
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain and of the PHY, active low, asynchronous
       to ``clk``. Hold it low for at least 4 ``clk`` cycles.
     - async
   * - ``hclk``
     - in
     - 1
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``.
     - (hclk)
   * - ``hresetn``
     - in
     - 1
     - Reset of the ``hclk`` domain, active low. Hold it low for at least 4
       ``hclk`` cycles.
     - async
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift mode, 0 in functional mode.
     - static
   * - ``scan_en``
     - in
     - 1
     - Scan enable. It also enables every clock gate.
     - static
   * - ``scan_in[15:0]``
     - in
     - 16
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on
       ``hclk``.
     - clk, hclk
   * - ``scan_out[15:0]``
     - out
     - 16
     - Scan chain outputs, in the order of ``scan_in``. In the RTL they are
       tied to 0, because the chains are stitched after placement.
     - clk, hclk

Both ``test_mode`` and ``scan_en`` must be 0 for every function described
below.

Host write
----------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 50 8

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``host_wr_valid``
     - in
     - 1
     - A line is offered.
     - clk
   * - ``host_wr_ready``
     - out
     - 1
     - The block can take the line.
     - clk
   * - ``host_wr_addr[39:0]``
     - in
     - 40
     - Byte address of the line. Bits 5:0 are ignored.
     - clk
   * - ``host_wr_data[511:0]``
     - in
     - 512
     - Line data, word *w* in bits ``64w+63:64w``.
     - clk
   * - ``host_wr_epoch[7:0]``
     - in
     - 8
     - Persist epoch that the write belongs to.
     - clk
   * - ``host_wr_poison``
     - in
     - 1
     - 1 marks the line as poisoned. The poison is kept in the metadata
       and also in the line's codewords (see `Host poison in the data`_).
     - clk
   * - ``host_wr_epoch_end``
     - in
     - 1
     - 1 marks the last write of its epoch. It asks for a persist report
       on ``host_epoch_done``.
     - clk

Every accepted line is written to memory at LA, in the order of
acceptance. Outside a reset and the ``FATAL`` state the block never drops,
merges or reorders host writes (two writes to one line both reach memory,
see `Requests that meet`_). Its write queue holds 128 lines. Out of reset,
``host_wr_ready`` is 1 whenever fewer than 120 lines accepted since the
reset have not yet crossed the PHY write pins, so a test can count its own
lines to know when the port must be open.

A write is handled in two parts. Its data goes to the PHY, and a W op sets
the line's poison to ``host_wr_poison`` in the metadata (see `Poison rule`_).

Host poison in the data
~~~~~~~~~~~~~~~~~~~~~~~

A line written with ``host_wr_poison`` = 1 reaches the PHY with all eight
check bits of every codeword inverted, so lane *w* of ``wr_data`` is
``{check_bits(word w) ^ 8'hFF, word w}``. For example, a data word of 0,
whose check byte is 0x00, is written with the check byte 0xFF. Every
codeword of such a line then has the syndrome 8'hFF, the poison pattern,
which no single error gives. A read of the line is poisoned by its own data
(see `Poison rule`_) whatever the metadata holds, so host poison survives a
reset that loses the line's metadata update. A line written with
``host_wr_poison`` = 0 is written as ordinary codewords.

``host_wr_epoch`` is carried with the line and is returned only on
``host_epoch_done``. The block does not check that epochs increase. A write
with ``host_wr_epoch_end`` = 1 closes an epoch. Writes that carry no epoch
end belong to whatever epoch end follows them, whatever value their
``host_wr_epoch`` holds.

Persist status
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 50 8

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``host_epoch_done_valid``
     - out
     - 1
     - One-cycle pulse that reports a persistent epoch. It has no ready,
       so the host must take every pulse.
     - clk
   * - ``host_epoch_done[7:0]``
     - out
     - 8
     - Epoch of the write that closed it, valid with the pulse.
     - clk

Every write accepted with ``host_wr_epoch_end`` = 1 gives exactly one pulse,
with ``host_epoch_done`` equal to that write's ``host_wr_epoch``, unless a
reset of the ``clk`` domain comes first. Pulses come in the order in which
the closing writes were accepted, at most one a cycle.

The pulse for a closing write X comes only when both of these hold:

1. The PHY has freed the write buffer slot that X used. The PHY frees slots
   in order, after the write has reached memory, with one ``wr_credit``
   pulse each. After its reset the PHY first grants 16 credits, so the
   (16 + *k*)-th ``wr_credit`` pulse after the PHY's reset frees the slot of
   the *k*-th write sent since that reset.
2. Every W op up to and including X's own has left the metadata pipeline,
   and each metadata update that those W ops sent has been transferred on
   ``md_req``.

The pulse is in a cycle after the later of those two events (never in the
same cycle). With ``md_req_ready`` held at 1, no read miss outstanding and
the cache's tag clearing after reset finished, it comes at most 64 cycles
after the later of the freeing ``wr_credit`` pulse at the PHY pin and X's
crossing of the PHY write pins, which a test can use as its time-out.

An epoch whose pulse has not come is not persistent. After the sticky
``FATAL`` status is set, no further pulse is given until the ``clk`` domain
is reset.

Host read
---------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 50 8

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``host_rd_valid``
     - out
     - 1
     - A line read from memory is offered.
     - clk
   * - ``host_rd_ready``
     - in
     - 1
     - The host takes the line.
     - clk
   * - ``host_rd_addr[39:0]``
     - out
     - 40
     - ``{LA, 6'b0}`` of the line.
     - clk
   * - ``host_rd_data[511:0]``
     - out
     - 512
     - Line data after correction, word *w* in bits ``64w+63:64w``.
     - clk
   * - ``host_rd_poison``
     - out
     - 1
     - 1 when the line must not be trusted (see `Poison rule`_).
     - clk

The host does not ask for reads. The chip's memory scheduler decides which
lines the PHY reads, and the PHY returns them to the block against read
credits.
Every line that the PHY returns is offered on this port once, in the order
in which the PHY returned it. The block never drops or reorders a line.

Each of the eight codewords of the line is decoded with the Hsiao (72,64)
code whose columns are given below. Word *w* of ``host_rd_data`` is the corrected data of
lane *w* for a clean or corrected codeword, and the received data bits
unchanged for an uncorrectable one. A codeword with the poison pattern is
uncorrectable in this sense.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Codeword bit
     - Column (check bits 7 to 0)
   * - data bit *j* < 56
     - the *j*-th byte of weight 3 in ascending order (0x07, 0x0B, 0x0D,
       0x0E, 0x13, ...)
   * - data bit 56 + *k*
     - the complement of 0x07 rotated left by *k* (0xF8, 0xF1, 0xE3, 0xC7,
       0x8F, 0x1F, 0x3E, 0x7C)
   * - check bit *i* (codeword bit 64 + *i*)
     - 1 << *i*

The check bits of a data word are the XOR of the columns of its data bits
that are 1. ``COLUMN[p]`` is the column of codeword bit *p*.

When ``host_rd_ready`` is low, up to 17 lines wait, 16 in the return buffer
and one on the port, and the block stops granting read credits once the
buffer's 16 entries are all promised, so the PHY stops returning lines. Host backpressure never stops
host writes, the metadata pipeline or epoch reports.

Poison rule
~~~~~~~~~~~

The ordering point is the PHY pins. Each write that crosses the PHY write
pins makes a W op, and each line that crosses the PHY read pins makes an R
op. The ops are applied to the metadata one at a time, in the order in which
they crossed the pins. When a write and a read cross in the same cycle, the
R op goes first.

* A W op sets the line's poison to the ``host_wr_poison`` of its write.
* An R op returns ``host_rd_poison`` = *P* or *U*, where *P* is the line's
  poison after every op before it and *U* is 1 when any of the read's eight
  codewords is uncorrectable, the poison pattern included. The line's
  poison then becomes *P* or *U*.
* At the end of a reset of the ``clk`` domain every line's poison is the
  value in the scheduler's metadata store (bit 0 of byte *i* of the entry's
  word for line *i*). The block reads it through fills when it needs it.
* After ``FATAL`` is set, every line offered carries ``host_rd_poison`` = 1
  until the ``clk`` domain is reset.

For example, a write of line L with poison 1 crosses the write pins in cycle
100, and a read of L crosses the read pins in cycle 100 and another in cycle
101. The first read returns the poison that L had before the write and its
data is the old data. The second returns poison 1.

Latency
~~~~~~~

Read latency is counted from the cycle in which ``rd_valid`` is 1 at the PHY
pins for a line to the first cycle in which ``host_rd_valid`` is 1 for that
line. It must be 7 cycles or fewer. It is exactly 7 when the return buffer
is empty, ``host_rd_ready`` is 1, the line's metadata entry hits and no other
op is ahead of it, as the workload run measures (commit f06df78).

Write latency is counted from the cycle in which the host write transfers
to the first cycle in which ``wr_valid`` is 1 for that line at the PHY pins,
less 3. The 3 cycles are the queue entry (port register, macro write, and
the earliest read of that macro word, which cannot share the write's
edge). For a line that finds the write queue empty, the result is the
queue read to the PHY pins. It must be 7 cycles or
fewer and is 3 when the queue is empty and the drain holds a PHY write
credit and an op-queue slot, as the same run measures.

With ``LANES`` = 4 each line passes the codecs in two halves on consecutive
cycles, and latency counts to the cycle in which the whole line has
arrived. The limits are the same, and the read latency of 11 cycles at
``LANES`` = 4 misses its limit, so the block is built with ``LANES`` = 8.

Metadata port
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 50 8

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``md_req_valid``
     - out
     - 1
     - A request to the scheduler is offered.
     - clk
   * - ``md_req_ready``
     - in
     - 1
     - The scheduler takes it.
     - clk
   * - ``md_req_write``
     - out
     - 1
     - 0 fill request, 1 one-byte update.
     - clk
   * - ``md_req_mask[7:0]``
     - out
     - 8
     - Update: exactly one bit set, bit *i* for line *i* of the entry. Fill
       request: 0.
     - clk
   * - ``md_req_addr[30:0]``
     - out
     - 31
     - Entry address EA.
     - clk
   * - ``md_req_data[63:0]``
     - out
     - 64
     - Update: byte *i* is ``{7'b0, poison}``, every other byte 0. Fill
       request: 0.
     - clk
   * - ``md_fill_valid``
     - in
     - 1
     - A fill is offered.
     - clk
   * - ``md_fill_ready``
     - out
     - 1
     - The block takes it. It is 1 whenever the ``clk`` domain is out of
       reset.
     - clk
   * - ``md_fill_addr[30:0]``
     - in
     - 31
     - EA of the fill request that this fill answers.
     - clk
   * - ``md_fill_data[63:0]``
     - in
     - 64
     - Metadata word of the entry. Bit 0 of byte *i* is the poison of line
       *i*. Bits 7:1 of each byte are ignored.
     - clk

The block keeps a 4-way cache of 512 entries (1,024 in revision 0x04, see
`Revision 0x04`_) and writes it through. It sends a request in these cases,
and in no other:

* An update for every W op that misses, whatever its poison.
* An update for every op that hits and changes the line's poison (a W op
  with a new value, or an R op that sets poison).
* A fill request for every R op that misses. The op stream then stops until
  the fill has been installed. At most one fill request is outstanding.

Every update carries the line's poison as it stands after its op under the
`Poison rule`_, so the scheduler's store always matches it once the
updates have been taken. Requests leave in the order of the ops that made
them. Which way is replaced on a fill is free, except that a way whose tag
word is bad goes first (see `Tag errors`_). A test that must predict
``TAG_ERRORS`` exactly therefore keeps every set it uses below four
entries, so that no valid entry is evicted.

A fill whose ``md_fill_addr`` equals the EA of the outstanding fill request
is installed, and the stopped op and the ops behind it go on. Any other
fill (no request outstanding, or another address) is taken, dropped and
counted in ``DROPPED_FILLS``. A second fill for one request is dropped in
the same way.

The scheduler must keep these rules:

1. It handles ``md_req`` in order. An update is applied to its store before
   any later fill request of that entry is read.
2. It answers every fill request with exactly one fill, carrying the
   request's EA. A fill must never depend on this block's read path (the
   PHY read port), because reads wait behind the stopped op.
3. When ``rst_n`` is asserted it discards every fill request taken before
   then, and sends no fill for any of them. Updates taken before then
   must still be applied.
4. It may hold ``md_req_ready`` low at any time. A held update or fill
   request stops the op stream once the block's request buffer is full, so
   the line rates below assume ``md_req_ready`` = 1.

Each R op that misses may cost at most 7 + *F* cycles of op issue, where
*F* is the number of cycles from the fill request's transfer on ``md_req``
to its fill's transfer on ``md_fill``. A read stream over new entries, one
miss every 8 lines, therefore runs at 8 / (15 + *F*) lines a cycle or
better. A read stream whose working set hits the cache (4,096 lines) and a
write stream of any locality run at one line a cycle.

PHY
---

The PHY is the black box ``ddr5_phy``, instance ``u_phy``. Its pins are
inside the block, but they set what the block may do and the testbench's
PHY model drives them, so they are specified here. The figures come from
the PHY team's interface sheet.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 50 10

   * - PHY pin
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``ref_clk``
     - in
     - 1
     - From the top port ``ref_clk``.
     -
   * - ``rst_n``
     - in
     - 1
     - PHY reset, driven by a register of the block (see `Resets`_).
     -
   * - ``clk_out``
     - out
     - 1
     - The block clock ``clk``. It follows ``ref_clk`` and runs in every
       mode and while the PHY is in reset.
     - 50 ps after ``ref_clk``
   * - ``wr_valid``
     - in
     - 1
     - A write to the PHY's write buffer.
     - setup 355 ps, hold 30 ps
   * - ``wr_addr[33:0]``
     - in
     - 34
     - LA of the write.
     - setup 355 ps, hold 30 ps
   * - ``wr_data[575:0]``
     - in
     - 576
     - Eight codewords, lane *w* in bits ``72w+71:72w``, each
       ``{check[7:0], data[63:0]}``.
     - setup 355 ps, hold 30 ps
   * - ``rd_credit``
     - in
     - 1
     - One pulse grants the PHY one read.
     - setup 355 ps, hold 30 ps
   * - ``rd_valid``
     - out
     - 1
     - A line read from memory.
     - valid 160 to 320 ps
   * - ``rd_addr[33:0]``
     - out
     - 34
     - LA of the line.
     - valid 160 to 320 ps
   * - ``rd_data[575:0]``
     - out
     - 576
     - Eight codewords, as ``wr_data``.
     - valid 160 to 320 ps
   * - ``wr_credit``
     - out
     - 1
     - One pulse grants the block one write buffer slot.
     - valid 160 to 320 ps

Timing is against ``clk_out`` at the PHY pin. Setup and hold are what the
PHY needs at its inputs. The output window is the time after the clock
edge in which the PHY's outputs change and settle.

The write side works on credits. The PHY's write buffer has 16 slots.
After its reset the PHY sends 16 ``wr_credit`` pulses before any other,
then one pulse for every slot it frees. It frees slots in the order in
which the writes came, and only after the write has reached memory. The
block holds no write credit after reset and sends ``wr_valid`` only with a
credit in hand, so a write is never refused and its crossing cycle is known.

The read side works on credits the other way. Each ``rd_credit`` pulse
allows the PHY one line, and the PHY sends ``rd_valid`` only with a credit
in hand, at most one line a cycle. It may send a line in the cycle after it
takes the credit at the earliest. The block keeps at most 16 credits
outstanding (granted and not yet used). It sends no ``rd_credit`` after a
reset until the first ``wr_credit`` has arrived, which shows that the PHY
is out of reset.

The PHY's read data reflects every write that crossed its write pins in an
earlier cycle. A write in the same cycle as the read's data is not
reflected.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 52 8

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
     - hclk
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - Byte address.
     - hclk
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ.
     - hclk
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read.
     - hclk
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - Transfer size.
     - hclk
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - Burst type, ignored.
     - hclk
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - Protection, ignored.
     - hclk
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - Write data.
     - hclk
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
     - hclk
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave's data phase has ended.
     - hclk
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - Read data.
     - hclk
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR.
     - hclk

An address phase is taken at an edge where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers get OKAY
with no wait state and have no effect. A burst is handled as a run of
single transfers.

* An access to a mapped register completes with no wait state and OKAY.
* An access to an unmapped address, or a word access whose ``haddr[1:0]``
  is not 0, gets the two-cycle ERROR response (one cycle with
  ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then one with both 1) and has
  no effect.
* A write must be a word (``ahb_hsize`` = 2). A byte or halfword write gets
  the ERROR response and has no effect. A read of any size returns the
  whole register on ``ahb_hrdata``.
* A write to a read-only register, or to a reserved field, is ignored with
  OKAY. A write-only register and reserved fields read as 0.
* Outside the data phase of a read of a mapped register, the value of
  ``ahb_hrdata`` is free, but it is never unknown after reset.

Registers
=========

This is revision 0x03 of the register map, which the block carries from
release 2.1 on. Releases 1.3 and 2.0 carry revision 0x02, which has the same
registers (see `Revision 0x03`_), and releases 1.0 to 1.2 carry revision 0x01
(see `Revision 0x01`_).

All registers are 32 bits. The counters and the error capture live on
``clk``. Software reads them through a snapshot (see `Snapshot`_).

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4B50_0308
     - [31:16] 0x4B50, [15:8] revision 0x03, [7:0] ``LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0010
     - See `STATUS`_
   * - 0x008
     - ``COMMAND``
     - WO
     - 0x0000_0000
     - [0] ``SNAPSHOT``, [1] ``CLEAR``. See `Snapshot`_
   * - 0x00C
     - ``INJECT``
     - RW
     - 0x0000_0000
     - See `INJECT`_
   * - 0x010
     - ``CORR_CW``
     - RO, snapshot
     - 0x0000_0000
     - Read data codewords corrected
   * - 0x014
     - ``UNCORR_CW``
     - RO, snapshot
     - 0x0000_0000
     - Read data codewords uncorrectable
   * - 0x018
     - ``CORR_CTRL``
     - RO, snapshot
     - 0x0000_0000
     - Control words corrected
   * - 0x01C
     - ``UNCORR_CTRL``
     - RO, snapshot
     - 0x0000_0000
     - Control words uncorrectable
   * - 0x020
     - ``DROPPED_FILLS``
     - RO, snapshot
     - 0x0000_0000
     - Fills that matched no outstanding request
   * - 0x024
     - ``POISON_READS``
     - RO, snapshot
     - 0x0000_0000
     - Lines taken by the host with ``host_rd_poison`` = 1
   * - 0x028
     - ``ERR_LINE``
     - RO, snapshot
     - 0x0000_0000
     - ``LA[31:0]`` of the captured error
   * - 0x02C
     - ``ERR_INFO``
     - RO, snapshot
     - 0x0000_0000
     - See `ERR_INFO`_
   * - 0x030
     - ``TAG_ERRORS``
     - RO, snapshot
     - 0x0000_0000
     - Metadata cache lookups that found a bad tag word

Addresses 0x034 to 0xFFF are unmapped (revision 0x04 maps 0x034, see
`Revision 0x04`_). The reset value of ``ID`` is shown
for ``LANES`` = 8, and that of ``STATUS`` with the ``clk`` domain running
(``CLK_READY`` = 1).

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``FATAL``
     - An uncorrectable control word has been seen since the last reset of
       the ``clk`` domain. Only ``rst_n`` clears it.
   * - 1
     - ``SNAP_BUSY``
     - A ``COMMAND`` is being carried out in the ``clk`` domain.
   * - 2
     - ``SNAP_VALID``
     - A snapshot has completed since the last ``hresetn``.
   * - 3
     - ``INJ_BUSY``
     - An injection is armed and has not yet been applied. With
       ``TARGET`` 4 it stays 1 until an install comes (see
       `Tag injection`_).
   * - 4
     - ``CLK_READY``
     - The ``clk`` domain is out of reset.
   * - 31:5
     -
     - Reserved, 0.

``FATAL`` and ``CLK_READY`` are copies of ``clk`` levels through two-flop
synchronizers, so they follow those levels within 4 ``hclk`` cycles.

Error counters
--------------

Each counter is 32 bits, counts up and stops at 0xFFFF_FFFF. All are 0 after
a reset of the ``clk`` domain and after a clear.

* ``CORR_CW`` and ``UNCORR_CW`` count read data codewords, so one line with
  three corrected lanes adds 3. A codeword whose syndrome names a check bit
  is corrected.
* A read data codeword with the syndrome 8'hFF is taken as host poison, not
  as an error. It is counted in neither ``CORR_CW`` nor ``UNCORR_CW`` and is
  never captured, but it poisons its line exactly as an uncorrectable
  codeword does. A double error on bits whose columns are complements
  (data bits 0 and 56, 3 and 57, 9 and 58, 19 and 59, 34 and 60, 35 and
  63, 50 and 62, 55 and 61) gives the same syndrome and is handled the
  same way. Any other syndrome of a host-poisoned codeword is counted as
  usual.
* ``CORR_CTRL`` and ``UNCORR_CTRL`` count control words of all three kinds:
  the westbound word that travels with each write and read credit to the
  PHY, the eastbound word that travels with each read and W event from the
  PHY, and the address word of each line in the write queue.
* ``DROPPED_FILLS`` counts fills taken on ``md_fill`` that were not
  installed.
* ``POISON_READS`` counts host read transfers with ``host_rd_poison`` = 1.
* ``TAG_ERRORS`` counts lookups of the metadata cache that find a bad tag
  word (see `Tag errors`_).

A single error in a control word is corrected and its transfer goes on
unchanged. A control word with an uncorrectable syndrome is counted,
captured and sets ``FATAL``, and every transfer it carried (a write, a read
credit, a read, a W event or a write credit) is dropped. The block's credit
counts are then no longer trusted, so after ``FATAL`` it reports no epoch
and poisons every line it returns. Software must reset the ``clk`` domain.

Tag errors
~~~~~~~~~~

The metadata cache holds a tag word for every way of each of its 128 sets
(the set is ``LA[9:3]`` and the tag ``LA[33:10]``, and in revision 0x04 256
sets with the set ``LA[10:3]``). The word is a shortened
Hsiao codeword ``{check[7:0], valid, tag[23:0]}``, with the tag in data bits
0 to 23, the valid bit in data bit 24 and the check bits of
``check_bits()`` over those 25 bits. A way whose word fails its check never
hits. The entry it held is then lost to the cache, but not to the system,
because the cache is written through and the scheduler's store has every
poison that the cache had.

Every metadata op (the R op of each line read and the W op of each write,
see `Poison rule`_) looks up its set. ``TAG_ERRORS`` adds 1 for each lookup
that finds one or more bad words in the set, however many there are and
whether or not the op hits in another way. W ops count like R ops. What
follows the lookup depends on the op:

* A W op does not refill. If its entry is behind a bad word, it is a write
  miss and sends its update on ``md_req`` like any other, and the bad word
  stays.
* An R op whose entry is behind a bad word misses and requests a fill. The
  fill is installed into a bad way of the set, so every R miss in the set
  repairs one bad word, whichever entry of the set it is for.
* A set whose lookups all hit in other ways keeps its bad word and counts
  again at every lookup.

Some lookups are not counted. An R op that misses stops the op stream, and
the ops behind it that had already started their lookup are issued again
after the install. Only their repeated lookup counts, and it normally finds
the repaired word. The op that missed is itself issued again in the install
cycle and takes the installed word directly, so its second lookup counts
only if another way of the set is bad. An op that the block repeats
internally (when the correction of a control word changed the op's valid
bit or set after its lookup had started) is counted at its repeat alone.
In short, an op counts at most once, except an R op that misses, which can
count a second time when two ways of its set are bad. An op that is held
back by ``md_req_ready`` or a full request buffer waits before its lookup,
so such a stall repeats no lookup. After ``FATAL`` the count is no longer
exact. The op of a W event that came in an uncorrectable eastbound word is
dropped, so it sends no update and changes no poison, but its lookup is
still made at whatever set its received address names and may count.

A tag error is counted but not captured. ``ERR_INFO`` and ``ERR_LINE``
keep the first codeword or control word error, as before. The bad word's
own tag bits are in doubt, so there is no line address to capture, and the
error costs only a refill, never data or poison.

The count reaches the counter 4 ``clk`` cycles after the lookup, and
software sees it only through a snapshot.

For example, take entry E in set *s*, with set *s* empty after a reset.
Software writes ``INJECT`` = 0x8004_0003 (``GO``, ``TARGET`` 4, ``BIT_A`` 3)
and waits two ``hclk`` cycles.

1. The PHY returns line L of E. Its R op finds only invalid ways, misses
   without a count and requests a fill. The fill is installed into way 0
   with tag bit 3 of the stored word inverted, while the R op takes the
   clean word and completes. ``INJ_BUSY`` falls, and ``TAG_ERRORS`` is 0.
2. The host writes a line of E. Its W op finds way 0 bad and misses, so
   ``TAG_ERRORS`` is 1 and the write-miss update leaves on ``md_req``.
3. The PHY returns L again. Its R op finds way 0 bad, which takes
   ``TAG_ERRORS`` to 2. It misses and requests a fill, which is installed
   into way 0 with a clean word. The scheduler applies the update of step
   2 before it reads this fill (rule 1), so E's poison is intact.
4. The PHY returns L a third time. The R op hits, with no count and no
   request.

The example ends with ``TAG_ERRORS`` = 2 and two fill requests.

ERR_INFO
--------

The capture holds the first error seen since the last reset or clear. An
uncorrectable error replaces a captured corrected one, once. When several
errors come in one cycle the capture takes an uncorrectable one before a
corrected one, then the lowest ``BUS`` value, then the lowest lane. Tag
errors are not captured (see `Tag errors`_).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``LINE_HI``
     - ``LA[33:32]`` of the captured error.
   * - 6:4
     - ``LANE``
     - Codeword lane for ``BUS`` = 0, word index for an eastbound control
       word sent as two words, else 0.
   * - 9:8
     - ``CLASS``
     - 0 nothing captured, 1 corrected, 2 uncorrectable.
   * - 13:12
     - ``BUS``
     - 0 read data codeword, 1 westbound control word, 2 eastbound control
       word, 3 write-queue address word.
   * - 23:16
     - ``SYNDROME``
     - The 8-bit syndrome, ``check_bits(data) ^ check``.
   * - 31:24, 15:14, 11:10, 7, 3:2
     -
     - Reserved, 0.

The line address is that of the read for ``BUS`` = 0, of the write for
``BUS`` = 1 and 3, and for ``BUS`` = 2 the line field of the word: the
read's in word 0 and the W event's in word 1. For an uncorrectable word it is
the address as received.

Snapshot
--------

Writing ``COMMAND`` with ``SNAPSHOT`` = 1 copies every counter and the
capture, in one ``clk`` cycle, into held registers. ``CLEAR`` = 1 sets the
counters and the capture to 0. With both bits set, the copy and the clear
happen in the same ``clk`` cycle, so no event is lost or counted twice.

``SNAP_BUSY`` is 1 from the cycle after the ``COMMAND`` write until the
``clk`` domain has answered. While the ``clk`` domain runs out of reset it
answers within 16 ``hclk`` cycles, and ``SNAP_VALID`` then rises if the
command held ``SNAPSHOT``. A ``COMMAND`` write while ``SNAP_BUSY`` is 1, or
with both bits 0, is ignored with OKAY.

A read of a snapshot register (0x010 to 0x030) returns the held copy when
``SNAP_VALID`` is 1 and ``SNAP_BUSY`` is 0, and 0 otherwise. The held copy
changes only when a snapshot completes, and a reset of the ``clk`` domain
leaves it as it was.

In revisions 0x01 and 0x02, a reset of the ``clk`` domain that comes after a
command has been carried out but before its acknowledge has reached ``hclk``
makes the command run a second time once the domain runs again, because the
request is still asserted. A snapshot then holds the counters as they are
after the reset (0), and an injection flips a second word. Software that
resets the ``clk`` domain on these revisions should wait for ``SNAP_BUSY`` and
``INJ_BUSY`` to be 0 first. Revision 0x03 carries the command out once (see
`Revision 0x03`_).

INJECT
------

Writing ``INJECT`` with ``GO`` = 1 and a ``TARGET`` of 0, 1, 2 or 4 arms
one injection. The next word of the chosen kind then has bit ``BIT_A``, and
if ``DOUBLE`` = 1 also bit ``BIT_B``, inverted. A control word (``TARGET`` 0
to 2) is inverted as it is sent and checked as usual at the far end. A tag
word of the metadata cache (``TARGET`` 4) is inverted as it is stored (see
`Tag injection`_). A write while ``INJ_BUSY`` is 1 is ignored, fields
included.

The request crosses to ``clk`` by request and acknowledge. The injection is
armed at the site that builds the word (the drain for ``TARGET`` 0, the PHY
input registers for 1, the write queue for 2, the cache's install logic for
4) by the fifth ``clk`` edge after the ``hclk`` edge that ends the write's
data phase. Two of those edges are the synchronizer, one covers a late
resolution, and the last two are the error log's register and the site's
own. That is at most 4.2 ns at 1.2 GHz (4.5 ns at 1.125 GHz), less than two
``hclk`` cycles. A
test can rely on this rule: a word that starts on its way two ``hclk``
cycles or more after the write's data phase carries the flip, if no other
word of the chosen kind has passed the site since. For ``TARGET`` 0 and 2
that word comes from a host write taken after that time, and for ``TARGET``
1 from a line at the PHY read pins after that time, with no ``wr_credit``
pulse and no write crossing the PHY pins in between. For ``TARGET`` 4 it is
the install of a fill that transfers on ``md_fill`` after that time. While
the ``clk`` domain is in reset the injection waits, and it is armed when the
domain runs again.

``INJ_BUSY`` is 1 from the cycle after the write's data phase until the
flip has been applied and the acknowledge has come back to ``hclk``, which
is at most 10 ``hclk`` cycles after the word passed its site (for
``TARGET`` 4, after the install).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``BIT_A``
     - Codeword bit to invert: 0 to 63 data, 64 to 71 check bit 0 to 7.
   * - 7
     -
     - Reserved, 0.
   * - 14:8
     - ``BIT_B``
     - Second bit, used when ``DOUBLE`` = 1. It must differ from ``BIT_A``.
   * - 15
     - ``DOUBLE``
     - 1 inverts two bits.
   * - 18:16
     - ``TARGET``
     - 0 the next westbound control word that carries a write, 1 the
       first word (read and write credit) of the next eastbound pair that
       carries a read, a write credit or a W event, 2 the address word of
       the next line written into the write queue, 3 nothing (no
       injection is armed), 4 the tag word written by the next install of
       the metadata cache, 5 to 7 nothing, as 3. The field reads back as
       written.
   * - 30:19
     -
     - Reserved, 0.
   * - 31
     - ``GO``
     - Write 1 to arm. Reads as ``INJ_BUSY``.

Bits 0 to 33 and 64 to 71 are carried by every control word. Bits 0 to 33
hold ``LA[33:0]`` of the word's transfer (for an eastbound pair, the read's
in word 0 and the W event's in word 1). A flip at
another position may be corrected, ignored or refused, and which one is
free.
A single flip at position *p* gives the syndrome ``COLUMN[p]`` for *p* < 64
and ``1 << (p - 64)`` otherwise, and a double flip is always uncorrectable,
so a test can predict the counters and the capture exactly.

Tag injection
~~~~~~~~~~~~~

For ``TARGET`` 4, ``BIT_A`` and ``BIT_B`` number the bits of the tag word as
in a codeword: 0 to 23 are the tag, 24 the valid bit and 64 to 71 check bits
0 to 7. These 33 bits are stored, and any single or double flip among them
makes the word fail its check. A position from 25 to 63 or above 71 reaches
no stored bit. The install then writes a clean word, the injection is used
up all the same, and nothing is counted.

The injection is applied to the first install after it is armed. An install
is a fill on ``md_fill`` that matches the outstanding read miss, so a
dropped fill leaves the injection armed, and so does the tag clear after a
reset. Only the stored word is flipped. The R op that missed takes the
clean word and hits, so its line and poison are not affected, and the next
lookup of the set finds the bad word (see `Tag errors`_). A later install
in that set replaces the bad way first, so a set holds at most one word
made bad by injection.

Installs come only from R misses, and a read of any line whose entry is not
in the cache brings one. Until an install comes, the injection stays armed,
``INJ_BUSY`` stays 1 and ``INJECT`` writes are ignored. A reset of the
``clk`` domain alone may not end this (see `Resets`_). A reset of the
``hclk`` domain followed by one of the ``clk`` domain always withdraws the
injection.

Revision 0x04
-------------

Revision 0x04 (release 4.0) is revision 0x03 with a metadata cache of 1,024
entries, twice the 512 of the earlier revisions, in 4 ways of 256 sets. Its
ports, their widths and protocols, the poison rule and every register of
revision 0x03 are unchanged. ``ID`` reads 0x4B50_0408, and one register is
added:

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x034
     - ``MD_ENTRIES``
     - RO
     - 0x0000_0400
     - [15:0] entries of the metadata cache, 1,024. [31:16] reserved, read
       as 0.

Addresses 0x038 to 0xFFF are unmapped in revision 0x04. On revision 0x03
and earlier, 0x034 is unmapped and gets the ERROR response, so software
reads ``ID`` first and takes 512 entries for a revision below 0x04.
``MD_ENTRIES`` is a constant of the design and reads the same in the first
access after a reset of either domain.

The set is ``LA[10:3]`` and the tag ``LA[33:11]``. The tag word keeps the
format of `Tag errors`_ with ``LA[33:10]`` in its tag field, so bit 0 of the
field holds ``LA[10]``. Everything `Tag errors`_ says of a set holds for
the 256 sets. A lookup reads the four ways of its own set only.

What is seen at ``md_req`` changes with the geometry, and nothing else in
the block's outcomes does:

* A read stream whose working set hits the cache may be 1,024 entries
  (8,192 lines) and runs at one line a cycle. A second pass over 1,024
  consecutive entries aligned to 1,024 sends no fill request, where
  revision 0x03 misses again on every entry that it evicted.
* Entries that share ``LA[9:3]`` but differ in ``LA[10]`` are in different
  sets, so fewer of them compete for the four ways, and a workload gets
  fewer fills and other victims than on revision 0x03. The updates on
  ``md_req`` follow the poison changes and W misses as before, so a W op
  that hits here where it missed on revision 0x03 sends an update only if
  it changes the poison.
* A test that must predict ``TAG_ERRORS`` exactly keeps every set it uses
  below four entries, as before, with the set counted over ``LA[10:3]``.

Revision 0x03
-------------

Revision 0x03 (releases 2.1 and 2.2) has the registers, fields and reset values of
revision 0x02. Only ``ID`` and the behaviour of a ``COMMAND`` or ``INJECT``
across a reset of the ``clk`` domain differ.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Revision
     - Releases
     - ``ID`` (``LANES`` = 8)
     - ``COMMAND`` or ``INJECT`` met by a ``clk`` reset
   * - 0x01
     - 1.0 to 1.2
     - 0x4B50_0108
     - may run twice (see `Snapshot`_)
   * - 0x02
     - 1.3, 2.0
     - 0x4B50_0208
     - may run twice (see `Snapshot`_)
   * - 0x03
     - 2.1, 2.2
     - 0x4B50_0308
     - runs once (an injection, see below)
   * - 0x04
     - 4.0
     - 0x4B50_0408
     - runs once, as in revision 0x03

In revision 0x03 the ``clk`` domain keeps the acknowledge of a command or an
injection through its reset for as long as the request from ``hclk`` stays
asserted. A command that was carried out before the reset is therefore not
carried out again after it, and its acknowledge still reaches ``hclk`` and
clears ``SNAP_BUSY`` as usual. A command written during the reset, or one
whose request had not yet been seen when the reset began, is carried out
once after it. The same holds for an injection, and one that was armed but
not yet applied when the reset began is armed again and applied after it.

Software tells the revisions apart by ``ID[15:8]``. Software written for
revision 0x01 or 0x02 runs unchanged on revision 0x03, and its wait for
``SNAP_BUSY`` and ``INJ_BUSY`` before a ``clk`` reset does no harm.

An injection whose word takes the flip on the very edge at which the reset
takes effect is not yet acknowledged, so it is armed again after the reset
and flips a second word. The reset drops the first word at every site, so
software sees one flip, made after the reset. A command has no such edge,
because its acknowledge is set on the edge that carries it out.

Revision 0x01
-------------

Releases 1.0 to 1.2 read 0x4B50_0108 in ``ID``. Their register map differs
from revision 0x02 in two points only, so software that must run on both
reads ``ID`` first:

* There is no ``TAG_ERRORS``. 0x030 is unmapped and gets the ERROR
  response, and tag errors are repaired by a refill but counted nowhere.
* ``TARGET`` is bits 17:16, and bit 18 is reserved and reads 0. A write
  takes bits 17:16 alone, so ``TARGET`` 4 arms a westbound injection there,
  and 5 and 6 arm an eastbound and a write-queue one.

Reserved bits must be written as 0 in both revisions.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one line in the write queue
     - Both are sent to the PHY in the order of acceptance, and memory
       holds the later data. Each makes its own W op, so the line's poison
       ends as the later write's flag. A read that crosses the PHY read
       pins between them sees the first write.
   * - A write and a read of one line cross the PHY pins in one cycle
     - The read comes first. It returns the old data (the PHY's promise)
       with the poison as it was before the write. The write's W op is
       applied after it.
   * - Back-to-back metadata ops to one entry
     - They issue one a cycle without a stall, and each sees the result of
       every op before it, the one in the previous cycle included.
   * - A fill and an op on one entry
     - A fill is installed only for the outstanding read miss, while the op
       stream is stopped. The missing R op and every op behind it that had
       already read the old tags are issued again after the install, and
       see the installed entry with the effects of the ops before them.
       Any other fill is dropped and has no effect on the cache. When the
       install carries a tag injection, the missing R op still takes the
       clean word, but the ops behind it find the flipped word, count it and
       miss (see `Tag errors`_).
   * - A write-miss update and a later fill of that entry
     - The update leaves on ``md_req`` before the fill request, and the
       scheduler applies it before it reads the fill (rule 1), so the
       fill carries it.
   * - An update and a fill request of one entry waiting together
     - They leave in the order of their ops. Neither overtakes the other.
   * - A tag injection on an entry whose poison update is still on its way
       to the scheduler
     - The refill that the bad word causes is requested on ``md_req``
       after the update, and the scheduler applies the update before it
       reads the fill (rule 1), so the entry's poison comes back intact.
   * - Back-to-back ops to a set with a bad tag word, before the refill
       lands
     - W then R counts 2, with one fill request. R then R counts 1,
       because the second R is stopped by the first one's miss and looks up
       again after the repair. It then hits, or, for another entry of the
       set, misses with a second fill request and no count. R then W, and
       R and W crossing the PHY pins in one cycle, count 1, and the W op
       hits after the repair.
   * - Two epochs done in one cycle
     - The pulses come one a cycle, in order. This happens when the last
       update that both epochs wait for is taken after both of their slots
       were freed.
   * - An AHB read against a counter update
     - A counter update on ``clk`` never changes what a read returns. Only
       a completed snapshot does, and it changes every snapshot register
       together. A read during ``SNAP_BUSY`` returns 0.
   * - A counted event in the cycle of a clear or a snapshot, a tag
       lookup included
     - The order is free. The event is either in the copy and cleared, or
       left out of the copy and counted after the clear, never both and
       never lost from both. ``TAG_ERRORS`` is copied in the same ``clk``
       cycle as the other counters.
   * - An armed injection and a real error in one word
     - Both flips apply. The word is checked as received.

Resets
======

The two domains are reset apart. In the ``clk`` domain, let edge *A* be the
first ``clk`` edge at which ``rst_n`` is 0 and edge *R* the first edge at
which it is 1 again. The reset synchronizer takes two edges, so the ``clk``
logic is reset at edges *A* + 2 to *R* + 1 and runs from edge *R* + 2. Cycle
*R* + 2 is the first cycle after the reset ends. The ``hclk`` domain is the
same with ``hresetn``, edges *HA* and *H*, and runs from edge *H* + 2.

No port takes or offers a transfer while the logic behind it is in reset.
In cycles *A* + 2 to *R* + 1, ``host_wr_ready``, ``host_rd_valid``,
``host_epoch_done_valid``, ``md_req_valid`` and ``md_fill_ready`` are 0.
A line or request that was offered and not yet taken is withdrawn, which
is the one case where valid falls before ready. A transfer in cycle *A* + 1
or earlier may be taken and is then lost as described below.

Reset of the clk domain alone
-----------------------------

* Every write that has not yet been reported in an epoch pulse may be lost,
  in the queue, in the drain or in the PHY's write buffer, because the PHY
  is reset too. An epoch whose pulse did not come must be written again.
* The metadata cache is emptied. Because it is written through, it held no
  state that the scheduler lacks, except updates not yet taken on
  ``md_req``, which are lost. Those belong to epochs that were not
  reported, so the host rewrites those lines. Until then, a line whose
  host-poisoned write reached memory still reads as poisoned, because its
  codewords carry the poison pattern.
* Write and read credits are cleared on both sides. Outstanding read
  misses are forgotten, and the scheduler must discard their fills
  (rule 3). A fill that still arrives is dropped and counted.
* Lines in the return buffer and on the host read port are lost. The host
  must expect read lines to stop, and sees no reply to them.
* Counters, capture, ``FATAL`` and any armed injection are cleared. An
  injection that was armed from ``hclk`` and not yet applied is applied
  after the reset or discarded. Which one is free in revisions 0x01 and
  0x02, and ``INJ_BUSY`` falls in either case. Revision 0x03 applies it
  after the reset (see `Revision 0x03`_). With ``TARGET`` 4, an injection
  applied after the reset waits for the first install after it, and
  ``INJ_BUSY`` stays 1 until then.
* The ``hclk`` side goes on. ``STATUS.CLK_READY`` falls, the held snapshot
  keeps its values, and a ``COMMAND`` written during the reset is carried
  out after it (a snapshot then shows cleared counters).

The cache may take up to 140 cycles after edge *R* + 2 to clear its tags.
Ops wait in the op queue meanwhile, and only latency shows it.

Reset of the hclk domain alone
------------------------------

* ``INJECT``, ``SNAP_VALID`` and the pending state of any command are
  cleared. A command or injection already passed to the ``clk`` domain
  may still be carried out there, and it is then carried out whole, with
  the bits that software wrote. An injection left armed on ``clk`` still
  flips the next word of its kind (for ``TARGET`` 4 the next install), and
  an ``INJECT`` written before then completes with it without arming a flip
  of its own.
  Software that resets ``hclk`` with an injection armed should reset
  ``clk`` as well.
* The counters, the capture and ``FATAL`` on ``clk`` are kept and go on
  counting. A snapshot after the reset shows them.
* The datapath holds no setting from the register file, so host traffic,
  metadata traffic and epoch reports are not affected at all.
* While the domain is in reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` is
  OKAY and ``ahb_hrdata`` is 0. An address phase taken at edge *H* + 1 or
  earlier is ignored. The fabric must start its first transfer in cycle
  *H* + 1 or later.

First transfers after a reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First possible transfer
   * - Host write
     - ``host_wr_ready`` may be 1 from cycle *R* + 2 and must be 1 by cycle
       *R* + 4, so a line offered in cycle *R* + 2 is taken by cycle
       *R* + 4.
   * - Metadata fill
     - ``md_fill_ready`` is 1 from cycle *R* + 2.
   * - Metadata request
     - Only after an op needs one, so not before the first write or read
       crosses the PHY pins.
   * - PHY reset
     - ``u_phy.rst_n`` is 0 whenever the ``clk`` logic is in reset and
       rises in cycle *R* + 3, one cycle after the block's credit
       receivers run.
   * - PHY write credits
     - The first ``wr_credit`` pulse that the block counts is one that the
       PHY sends after it sees ``rst_n`` = 1.
   * - PHY read credits
     - The first ``rd_credit`` pulse comes after the first ``wr_credit``
       has arrived.
   * - Host read, persist status
     - Only after the PHY has returned a line or freed a closing write's
       slot.
   * - AHB
     - An address phase in cycle *H* + 1 is the first taken.
