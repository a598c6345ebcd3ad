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

Not run
~~~~~~~

* ``make model``: the formal models are unchanged.
* The bench at the 1.125 GHz period. Every run above used 0.8333 ns.
