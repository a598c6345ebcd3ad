=============================
Kokopu-PFP integration notes
=============================

Kokopu-PFP is delivered as one hardened block, ``kokopu_pfp``, with the DDR5
PHY placed inside it as a black box (``u_phy``). The chip sees a rectangle
of 205.848 x 138.240 um (the outline frozen at RTL freeze, commit b070b29)
with the PHY in its south-west corner, host ports on the east edge, the
metadata, AHB and test ports on the north edge, and ``ref_clk`` and
``rst_n`` on the west edge above the PHY. These notes list what the chip
must provide and what it can rely on. Port behaviour is specified in the Kokopu-PFP port interface document,
and the reasons behind the numbers are in the Kokopu-PFP specification.

Hand-off
========

``make views`` writes the block's views into ``build/kokopu_pfp/views/`` from
the routed database: each Liberty corner in a session of its own, so that
no corner's model takes another's delays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The block with the PHY's footprint left to the PHY team's own
       layout.
   * - LEF
     - The block's abstract: outline, pins, blockages, and the supply pins
       on M8 and M9.
   * - Liberty
     - The block's timing model at SS, TT and FF, every port timed against
       ``ref_clk`` and ``hclk``, with ideal input drivers: the instantiating
       level brings its own drivers and input slews.
   * - netlist, SPEF, SDC
     - The routed netlist, its parasitics and the constraints for ``func``
       and ``shift``.
   * - PHY views and pin order
     - The LEF and Liberty that we wrote for ``ddr5_phy``, and its pin
       order.
   * - poison ordering note
     - "Poison ordering in Kokopu-PFP", one page.

Clocking
========

The block clock ``clk`` is made by the PHY. The chip drives ``ref_clk`` at
1.125 GHz, the PHY returns it on ``u_phy/clk_out`` 50 ps later, and every
``clk`` register in the block hangs on a tree that starts at that pin. The
chip never sees ``clk`` itself.

The host ports, the persist status and the metadata port are synchronous to
``clk``. Their timing in the block's Liberty model is given against
``ref_clk`` and includes the PHY's 50 ps and the block's own insertion (about
250 ps, at most 350 ps). The chip's host and scheduler logic must therefore
be clocked from the same ``ref_clk`` source and timed with that model. The
budgets inside the block are 445 ps for the host ports and 400 ps for the
metadata port, counted from the mean clock arrival at the block's port
registers.

``hclk`` runs at 400 MHz and has no phase relation to ``clk``. The AHB ports
are timed against ``hclk`` with a 1.25 ns budget. All crossings between the
two clocks are inside the block.

In scan shift both clocks run at 100 MHz through the same ports, and the PHY
passes ``ref_clk`` through to ``clk_out`` in that mode too.

Resets
======

``rst_n`` resets the ``clk`` domain and the PHY. It may be asserted
asynchronously, must be held low for at least 4 ``clk`` cycles, and
``ref_clk`` must run while it is low, because the block's reset
synchronizer and the PHY's reset register run on ``clk``. The block drives
the PHY's ``rst_n`` itself and releases it one cycle after its own credit
receivers are running. The chip must not drive the PHY's reset.

``hresetn`` resets the ``hclk`` domain, with the same 4-cycle minimum. The
fabric must not start an AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises. A transfer started then is answered OKAY and ignored.

Each reset works alone. A reset of the ``hclk`` domain never disturbs host
traffic. A reset of the ``clk`` domain discards every write that has not been
reported in an epoch, so software must write those epochs again, and it
clears the error counters. The chip must give software a way to assert
``rst_n`` for this block alone, because that is the only way out of the
``FATAL`` state after an uncorrectable control word.

Obligations of the metadata scheduler
=====================================

The chip's memory scheduler serves the block's metadata port. The poison
that the host sees is correct only if the scheduler keeps these rules:

1. It handles ``md_req`` in order. An update is applied to its store before
   any later fill request of the same entry is read.
2. It answers every fill request exactly once, echoing the entry address on
   ``md_fill_addr``.
3. It reaches its metadata store on a path of its own. A fill must never
   depend on a read through the PHY and this block, because the block's
   reads wait behind the op that missed, and the block would hang.
4. When ``rst_n`` is asserted it discards every fill request taken before,
   and sends no fill for any of them. Updates taken before must still be
   applied.
5. It applies one-byte updates (one mask bit set) as masked writes of the
   64-bit metadata word.

``md_req_ready`` may be held low at any time, but the line rates assume it
is 1. A write stream over new entries sends one update per line, so the
scheduler must take one request a cycle to keep the write rate. A read
stream over new entries runs at 8 / (15 + *F*) lines a cycle or better,
where *F* is the scheduler's fill latency in cycles.

Which lines the PHY reads is decided outside this block. The block returns
every line that the PHY sends, in order. The block corrects read data but
never writes it back. Scrubbing memory, if the chip wants it, is done
outside the block by reading a line and writing the corrected data back
through the host write port.

PHY views
=========

The PHY is a 60 x 40 um black box from the PHY team. We wrote its LEF and
Liberty ourselves from the figures of the PHY team's interface sheet, which
are listed in the specification (section "PHY interface sheet"): pin sides,
layers and order, the ``ref_clk`` to ``clk_out`` arc of 50 ps, setup 355 ps
and hold 30 ps at its inputs, outputs valid from 160 ps to 320 ps, and
25 mW on its digital supply. The block is timed and signed off with these
views. When the PHY team releases its own views, the chip team should
compare them with ours. A change to any of those figures means the block's
PHY-side timing and hold padding must be checked again.

The PHY keeps M1 to M7 over its footprint and the bump sites above it for
its own supplies. Those supplies are the chip's to connect.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``test_mode``
     - 1 in scan shift mode.
   * - ``scan_en``
     - 1 to shift. It also opens every clock gate.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14, on ``clk``, 1,160 or 1,161 flops each.
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, on ``hclk``, 46 flops.

The chains are made of ``SDFH`` flops, whose output inverts, so the data
that leaves a chain is inverted once for every flop it passed. The lengths
above are those of commit f06df78, and the exact lengths and orders come
with the hand-off netlist. The PHY is not on any chain. In functional use
``test_mode`` and ``scan_en`` must be tied to 0.

Power
=====

The block has VDD and VSS bumps on M9, each on a 36 um array, with seven
extra pairs along the PHY's north and east edges. The PHY's digital supply
pins are tied to our grid. The static drop within the block is held to 2% of
each rail, counted from our bump source points, at the PHY's supply pins
too. Any drop above the bumps (package and chip grid) is not in that
figure, and the chip must keep its own share of the drop budget apart from
ours.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power (mW)
   * - cells (designed for)
     - 70
   * - 17 SRAM macros at 1.8 mW
     - 30.6
   * - PHY digital supply
     - 25
   * - **total**
     - **126**

What is estimate
================

These figures rest on estimates and are marked as such in the hand-off:

* Timing through the SRAM macros, whose Liberty is typical-only and is
  derated by 10% for the other corners.
* Everything on the PHY side, which rests on our own views written from the
  interface sheet.
* The power figures, until the sustained workload has given activity.
* The die size, until the outline is frozen at RTL freeze.
* The static drop at the SRAM rows, which the sign-off computes with each SRAM
  at 8.0 mW where the requirements give 1.8 mW.
