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

Both models follow the release 1.1 arbiter. It keeps the oldest held tag, a
passed count of the held micro-ops from the oldest on that have ended their
progress messages, and the passed element pointer of the frontier micro-op
(oldest plus passed count). A head's age is (tag - oldest) mod the tag count.
A head older than the frontier is sent whole, the frontier's head once its
last element is below the pointer, and the head of the micro-op in the one
fault record is sent whole, trimmed or dropped at the fault index. End
messages write an end record per tag with the status and the cumulative line
count. A cumulative grant counter completes the oldest micro-op not yet
complete when it reaches that micro-op's record, and the report pipeline
reports it eight cycles after its last grant. The splitter keeps each taken
micro-op's kill mark in its issue queue entry, freed when address generation
ends, and a kill mode from a resolved fault until a micro-op with
``seq_restart``.

``make model`` builds both with rumur and ``cc -O2 -mcx16`` into build/model/
and runs them, and fails on any error, broken invariant, deadlock or trace.
``make model-faults`` applies each deliberately broken variant in tests/faults/
to a copy of its model and fails unless the verifier finds a trace. The
pipeline model runs on four threads and the message model on one. Both are
searched to a depth bound, and the states counted at a bound vary with the
thread count, so only the message model's count repeats from run to run.

Size
----

Both models use the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
     - Design
   * - slices
     - 2
     - 2
     - 4
   * - tags, micro-ops held
     - 2
     - 2
     - 32
   * - issue queue entries
     - 2
     - 1
     - 4
   * - slots a slice
     - 3
     - 3
     - 64
   * - park queue entries a slice
     - 1
     - 1
     - 4
   * - elements a micro-op
     - 2
     - 2
     - up to 2,048
   * - elements a line
     - 2
     - 2
     - up to 64
   * - L2 credits
     - 1
     - 1
     - 16
   * - cycles from last grant to report
     - not timed
     - 8
     - 8

Two tags are enough for the wrap. With as many micro-ops held as there are
tags, as in the design, every second micro-op takes tag 0 while tag 1 may
still be held, so tag 0's heads are then the younger ones, and the frontier
(oldest plus passed count) wraps to the oldest tag whenever both held
micro-ops have ended. The two wrap faults below fail on that. A
third tag was not added, because the pipeline model's complete search does
not end within the 20 minutes a run may take even with two tags, and the
message model's depth bound of 32 rules ends before a third tag would be
reused. The cumulative line
count wraps at 8, which is above the six lines that the slots of both slices
hold, so a record is never a wrap away from the grant count.

The issue queue is two entries in the message model, so that a micro-op is
in the queue behind a faulting one and gets its kill mark at the fault. It is
one entry in the pipeline model, fewer than the tags as in the design, so that
the queue stops ``seq_ready`` while a micro-op is held with its entry freed.
With one entry the micro-op behind a faulting one is always taken after the
fault, so the pipeline model kills only by the kill mode.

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
       grant for a line that is not parked, progress of any micro-op but the
       frontier, a passed pointer that moves back, and a report of a
       micro-op that is not the oldest held
   * - arbiter state
     - errors on a second fault record, a faulted report without its fault
       record, a grant for a micro-op already complete, a report that the
       report pipeline holds no completion for, and a micro-op taken with
       every tag or queue entry in use. Invariants hold the issue queue
       within the held micro-ops and the complete and ended counts within
       them too.

Results
-------

Runs of release 1.1 on this machine, built in /var/cache/murphi11 with the
options of model/murphi/model.mk.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Search
     - Run time
     - Result
   * - commit_messages
     - 4,777,725
     - 14,110,003
     - every path to a depth of 32 rules, one thread
     - 141 s
     - no error found
   * - commit_pipeline
     - 3,943,299
     - 4,577,253
     - every path to a depth of 60 cycles, four threads
     - 154 s
     - no error found

Generating and compiling each verifier adds about a minute. The full message
model grows past 13 million states, so it is searched to a depth of 32 rules,
which holds two micro-ops from issue to report, a fault with its trim, the
kill of the micro-op behind it and the restart.

The pipeline model's complete search, which release 1.0 finished, did not end
in release 1.1. Both runs below found no error in the states they reached and
were stopped, so they are not a pass. The model is therefore searched to a
depth of 60 cycles, which holds the tag reuse of the wrap traces below (the
age fault's trace is 34 cycles long), but not every longer run.

.. list-table:: Complete searches of the pipeline model, stopped
   :header-rows: 1

   * - Threads
     - States when stopped
     - States in the queue
     - Run time
   * - 2
     - 13,250,000
     - about 290,000
     - 1,192 s
   * - 4
     - 30,400,000
     - about 140,000
     - 1,291 s

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Model
     - States, 1.0
     - States, 1.1
     - Run time, 1.0
     - Run time, 1.1
   * - commit_messages
     - 4,285,157
     - 4,777,725
     - 84 s
     - 141 s
   * - commit_pipeline
     - 1,157,661, complete
     - 3,943,299 to 60 cycles
     - 80 s
     - 154 s

The states grow because the cumulative line count and grant counter hold
their value across micro-ops, so states that release 1.0 reached with its
per-tag counts at zero now differ by where the counts stand, and in the
pipeline model also because the issue queue and the registered ``seq_ready``
delay issue. The two pipeline figures are not alike, since release 1.0's
search was complete and release 1.1's stops at 60 cycles. Release 1.0's
per-tag passed, finished, status, line and grant state is gone
from both models.

.. list-table:: Deliberately broken variants
   :header-rows: 1

   * - Patch
     - Bug
     - Trace found
     - States to the trace
   * - commit_messages-eligible-at-passed
     - a line is eligible once its last element equals the passed pointer
     - byte of the faulting element or beyond written
     - 2,040
   * - commit_messages-frontier-by-tag
     - a head is older than the frontier when its tag is below the
       frontier's tag, with no age
     - deadlock
     - 27,104
   * - commit_pipeline-passed-counts-first-piece
     - the passed pointer counts an element once its first piece is sent
     - passed pointer moved back
     - 1,026
   * - commit_pipeline-age-by-tag
     - a head's age is its tag, with the oldest held tag not subtracted
     - line written ahead of an older micro-op's line
     - 192,295

``make model-faults`` found all four traces in 4 minutes 27 seconds with the
options of model/murphi/model.mk, the pipeline faults on four threads, whose
counts vary from run to run. The frontier fault deadlocks when tag 0 is
oldest and both held micro-ops have ended, so the frontier tag wraps to 0 and
tag 0's parked line waits for a pointer that will not come. The age fault
writes a line of tag 0 while tag 1 is the oldest held micro-op and has a line
not yet written. Two more variants were run by hand on the complete search
and are not in tests/faults. A progress bound of 16 cycles in place of 48 gives
"oldest micro-op not reported within the progress bound" after 7,846 states,
and a report pipeline of 7 cycles in place of 8 gives "reported before every
byte was on the L2 port" after 7,896 states, so both checks can fail.

What the models leave out
-------------------------

Both models leave out addresses, so two micro-ops or two overlapping elements
writing one line address are not checked, and unit-stride beats and lanes are
not told apart. Translation, the walker and flushes are not modelled, and an
element passes or faults in the cycle it is sent. The register ring and
resets are not modelled.

The message model delivers ``fb_``, ``cr_`` and ``flt_`` at once, because
their delay only stalls their receiver, and the drain chain and L2 return a
credit as soon as the line is written. It has no cycles, so the report
pipeline stands as a count of the L2 writes still ahead of a micro-op when it
completes, and a micro-op is reported once they are done. Its broadcast
channels are one message deep and the progress channel one message deep. It is searched to a depth of
32 rules, so longer runs (both micro-ops using all three slots of a slice
while a third waits) are not covered.

The pipeline model is searched to 60 cycles, so runs that need longer (both
micro-ops filling the slots of a slice, or a second wrap) are not covered. It
sends one element a cycle, where the design sends up to eight pieces, and its splitter stalls only for credits, never for
translation. The sequencer issues whenever the registered ``seq_ready`` is 1,
and the L2 returns each credit in the cycle after it takes the line. With one park entry a line
in the park queue always sets ``hd_full``, so the rule that a head in the park
queue is not granted is covered at this size only by ``hd_full``. The
deliberate bug of granting such a line gives no trace here.

With two tags, (tag - oldest) and (oldest - tag) agree mod 2 and the only
ages are 0 and 1, so a subtract the wrong way round is not checked. Both
models complete a micro-op when the grant count equals its record, and
complete every ready one at once in the message model and one a cycle in the
pipeline model. With two tags no younger line can be granted between two
completions. With 32 tags a micro-op without lines may complete in the cycle
after the one before it while a younger line is granted in between, so the
design must complete at or past its record, not only at it. The models do
not reach that case. The issue queue's kill marks are set at a fault only in
the message model, and the queue stops issue only in the pipeline model.
Page walks are not modelled, so a micro-op keeping its entry through a walk
is not covered, and a faulted micro-op frees its entry at the fault, since
beats are not modelled.

Findings
--------

No trace was found on the release 1.1 models as they stand, so the rule above
holds at this size. The broken variants give four traces, and each must
become a testbench case:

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
#. Every held micro-op ended, with the oldest one's line still parked, so the
   frontier has wrapped to the oldest tag. In the trace the oldest has one
   line and the next faults on its element 0. The oldest line must be written
   whole and the oldest reported complete, then the next faulted.
#. Tags wrapped from 31 to 0, with the micro-op at tag 31 holding a line in
   one slice while the micro-op at tag 0 has a line ready in another. Tag
   31's line must reach the L2 first.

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
#. A line is eligible when its micro-op is older than the frontier, when it
   is the frontier's and its last element is strictly below the passed
   pointer, or when its micro-op holds the fault record.
#. Two heads of one micro-op with the same first element (the two pieces of
   an element that crosses a line) are ordered by slice index. They hold
   different line addresses, so their order at the L2 is free.
#. A dropped line takes no L2 credit. It passes the same ``slice_id + 1``
   cycles as a read and frees its slot in the cycle its read would take, so
   slots are freed in grant order and ``cr_slot`` pulses at most once a cycle.
#. The arbiter reports a micro-op eight cycles after its last grant, or after
   its end message when it has no lines, which is the cycle its last line is
   on ``l2_``. The report pipeline takes one completed micro-op a cycle.
#. A micro-op is killed if it is held when a fault of an older one is
   resolved, or taken while a fault is pending without ``seq_restart``. Taking
   one with ``seq_restart`` ends the pending state. Since translation is in
   order, a killed micro-op never has a line. The release 1.1 head compare
   has no case for one, and the models would write such a line whole and
   fail the reference.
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
