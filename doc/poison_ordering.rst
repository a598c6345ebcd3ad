==============================
Poison ordering in Kokopu-PFP
==============================

Every line that Kokopu-PFP returns to the host carries a poison flag, and that
flag always belongs to the data it came with.

The rule
========

The ordering point is the PHY pins. A read's poison reflects exactly the
writes whose data crossed the PHY write pins before the read's data crossed the
PHY read pins. When a write and a read of one line cross in the same cycle, the
read comes first. The PHY orders the data by the same events (its read data
reflects every write that crossed its write pins in an earlier cycle), so data
and poison always agree.

* A write sets the line's poison to the host's ``host_wr_poison``.
* A read returns the line's poison ORed with its own uncorrectable flag (any
  of its eight codewords uncorrectable), and stores the result.

For example, the host writes line L with poison 1, and its data crosses the
write pins in cycle 100. A read of L whose data crosses the read pins in cycle
100 returns the old data with the old poison. A read in cycle 101 returns the
new data with poison 1. The poison is taken where the data meets memory, not
when the host write is accepted or leaves the queue.

How the block keeps it
======================

Next to the PHY, each write that crosses the write pins becomes a W event and
each line that crosses the read pins an R event. Both travel east in the
checked control words of that cycle and enter the op queue in that order, the
R event first. The metadata pipeline applies one op a cycle, in order, and a
bypass from the four ops ahead lets back-to-back ops to one entry each see the
one before them at full rate.

No op is lost or overtaken on the way. The op queue's slots are credits,
reserved before a write leaves the write queue and before a read credit goes
to the PHY, so the queue never overflows. The poison goes into the line's
return buffer entry, which the host read port unloads in the order in which
the PHY returned the lines, so host backpressure never stops the pipeline.

What the scheduler must do
==========================

The metadata cache is written through. Every poison change, and every write
that misses the cache, sends a one-byte update to the chip's memory
scheduler, whose store therefore matches the cache once it has taken the
updates. The ordering holds only if the scheduler keeps four rules:

1. It handles the block's requests in order, so an update is applied before
   any later fill of that entry is read.
2. It answers every fill request exactly once, with the request's entry
   address.
3. It never makes a fill depend on this block's read path, because reads wait
   behind the op that missed.
4. It discards the fills of every request taken before ``rst_n`` was
   asserted.
