Ussuri-VSU protocol models
==========================

Program-order commit with trim, kill and restart is checked in two Murphi
models before the arbiter's and slice's RTL is written. The message model
(model/murphi/commit_messages.m) treats the partition buses as messages
between the splitter, the slices and the commit arbiter, and any message that
its receiver does not expect in its present state is an error. The pipeline
model (model/murphi/commit_pipeline.m) steps the commit pipeline one ``clk``
cycle per rule, with the tables and register stages of the plan and no stall
or bypass beyond those it states.

``make model`` builds both with rumur and ``cc -O2 -mcx16`` into build/model/
and runs them, and fails on any error, broken invariant, deadlock or trace.
``make model-faults`` applies each deliberately broken variant in tests/faults/
to a copy of its model and fails unless the verifier finds a trace. The
pipeline model runs on two threads. The message model runs on one, because
the states counted at a depth bound vary with the thread count.

Size
----

Both models use the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - slices
     - 2
     - 4
   * - tags, micro-ops held
     - 2
     - 4
   * - slots a slice
     - 3
     - 64
   * - park queue entries a slice
     - 1
     - 4
   * - elements a micro-op
     - 2
     - up to 2,048
   * - elements a line
     - 2
     - up to 64
   * - L2 credits
     - 1
     - 16

An element is masked off, or active with one piece, or active and crossing
into the next line with a second piece in the other slice (adjacent lines are
never in one slice). An active element may fault on its first piece, so that
nothing of it is sent, or on its second piece after the first was sent, which
is the trim case. A line is a set of (element, piece) pairs, which stands for
its bytes, since every byte of a line belongs to exactly one element.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - invariants that every slot credit, park credit and L2 credit is at the
       splitter or arbiter, in flight, or held by exactly one line; errors on
       a close into a full park queue or full slot table, on a credit that
       overflows its count, and on two lines meeting in the drain chain
   * - data
     - a reference image records every piece sent. An L2 write must carry
       only pieces that were sent and not yet written, of elements below the
       fault index, and a report must find every piece below the fault index
       written. A trim must find the fault range of its own micro-op inside
       the line.
   * - order
     - an L2 write fails while an older micro-op has a piece still to write
       or has not sent all its lines, and while its own micro-op has a piece
       of a lower element still to write or a lower element still in
       translation. This covers a line still open or in the park queue when
       a younger one is parked.
   * - kill and restart
     - a micro-op held when an older one is reported faulted must be
       reported not performed, every other must not, and one taken with
       ``seq_restart`` is never killed. Status and fault index must match the
       reference.
   * - deadlock
     - rumur's deadlock detection in both models. The pipeline model also
       fails when the oldest held micro-op goes 48 cycles without a report.
       A bound of 16 fails in normal operation, so the check can fail.
   * - unexpected messages
     - errors on a piece with no open line, a piece of another micro-op, a
       byte written twice into an open line, a close with no open line, a
       grant for a line that is not parked, progress after the end message,
       a passed pointer that moves back, and a report of a micro-op that is
       not the oldest held

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Search
     - Run time
   * - commit_messages
     - 4,285,157
     - 12,831,885
     - every path to a depth of 32 rules, one thread
     - 84 s
   * - commit_pipeline
     - 1,157,661
     - 1,342,017
     - complete, two threads
     - 80 s

Generating and compiling the verifiers adds
about two minutes. The full message model was still growing past 13 million
states after five minutes, so it is searched to a depth of 32 rules, which
holds two micro-ops from issue to report, a fault with its trim, the kill of
the micro-op behind it and the restart.

.. list-table:: Deliberately broken variants
   :header-rows: 1

   * - Patch
     - Bug
     - Trace found
   * - commit_messages-eligible-at-passed
     - a line is eligible once its last element equals the passed pointer
     - byte of the faulting element or beyond written
   * - commit_pipeline-passed-counts-first-piece
     - the passed pointer counts an element once its first piece is sent
     - passed pointer moved back

What the models leave out
-------------------------

Both models leave out addresses, so two micro-ops or two overlapping elements
writing one line address are not checked, and unit-stride beats and lanes are
not told apart. Translation, the walker and flushes are not modelled, and an
element passes or faults in the cycle it is sent. The register ring and
resets are not modelled.

The message model delivers ``fb_``, ``cr_`` and ``flt_`` at once, because
their delay only stalls their receiver, and the drain chain and L2 return a
credit as soon as the line is written. Its broadcast channels are one message
deep and the progress channel one message deep. It is searched to a depth of
32 rules, so longer runs (both micro-ops using all three slots of a slice
while a third waits) are not covered.

The pipeline model sends one element a cycle, where the design sends up to
eight pieces, and its splitter stalls only for credits, never for
translation. The sequencer issues whenever a tag is free, and the L2 returns
each credit in the cycle after it takes the line. With one park entry a line
in the park queue always sets ``hd_full``, so the rule that a head in the park
queue is not granted is covered at this size only by ``hd_full``. The
deliberate bug of granting such a line gives no trace here.

Findings
--------

No trace was found on the models as they stand. The broken variants give two
traces, and each must become a testbench case:

#. A strided or indexed store whose element 0 is masked off and whose
   element 1 crosses a line boundary into a page that faults. Element 1's
   first piece opens a line of its own, and the passed pointer stands at 1
   while that line is parked. The line must wait until the fault is resolved
   and then be dropped, since its first element is the faulting one. The
   report is faulted with index 1, and there is no L2 write.
#. A store whose element 0 crosses a line boundary into a page that faults.
   Element 0's first piece is sent and its line is parked. The passed pointer
   must stay at 0, the line is dropped, the report is faulted with index 0,
   and there is no L2 write.

The trim itself (a line of element 0 and the first piece of a faulting
element 1, written with element 1's bytes disabled) passes in both models and
should be a case of its own.

With every slice seeing the broadcast in order and at the same delay, an older
line is in ``hd_`` before any younger line can be parked. Removing the guard
that holds ``cp_`` until its pieces are in their slices gives no trace in the
message model either (one-deep broadcast channels, depth 32). The passed
pointer therefore does not guard order between lines. It holds back a line
whose last element still has a piece in translation.

Decisions for the specification
-------------------------------

Writing the models needed the following rules, which the plan does not yet
state.

#. The end message on ``cp_`` follows the same timing as the passed pointer:
   it leaves the splitter's register no earlier than two edges after the
   broadcast register held the last piece or close of its micro-op. For a
   faulted micro-op this also puts it at least two edges after the slices'
   fault registers are loaded.
#. A line is eligible when its last element is strictly below the passed
   pointer, or when its micro-op has ended faulted or killed.
#. Two heads of one micro-op with the same first element (the two pieces of
   an element that crosses a line) are ordered by slice index. They hold
   different line addresses, so their order at the L2 is free.
#. A dropped line takes no L2 credit. It passes the same ``slice_id + 1``
   cycles as a read and frees its slot in the cycle its read would take, so
   slots are freed in grant order and ``cr_slot`` pulses at most once a cycle.
#. The arbiter reports a micro-op in the cycle its last line is on ``l2_`` or
   later. It keeps the tags of its grants for the eight cycles from grant to
   ``l2_`` to know this.
#. A micro-op is killed if it is held when a fault of an older one is
   resolved, or taken while a fault is pending without ``seq_restart``. Taking
   one with ``seq_restart`` ends the pending state. Since translation is in
   order, a killed micro-op never has a line, and dropping a killed line in
   the arbiter is a safeguard.
#. A line counts its active elements against its size, so masked-off
   elements inside its run do not count.
#. The slice's one fault register is enough, because a second fault can only
   be resolved after the restart, which follows the report of the first
   fault, which follows the read of its trimmed line. The broadcast carries
   no tag for that reason, and the bench's reference model checks the bytes
   of every trimmed line.
#. ``hd_`` shows the slot table and park queue as they are after the edge
   (the head advance on a grant and the bypass of a park write), and an open
   line one edge after its merge.
