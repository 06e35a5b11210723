Ussuri-VSU verification
=======================

The top level ``vsu`` is checked by one self-checking testbench, ``vsu_tb``,
written from the interface specification (doc/interface.rst) alone. It drives
every port of ``vsu`` with models of the sequencer, the register file, the page
walker, the L2 and the register ring master, and compares everything that
comes out with a transaction-level reference model. The bench reads no signal
inside the design, overrides no parameter, uses no DPI and writes no file.

The bench covers what the ports show: every line's address, enables and data,
every report's tag, status and index and its order, walk requests, credits,
``seq_ready`` and the other handshakes, the ring registers and counters, both
resets, and the rates of the specification. It does not cover what the ports
leave open. Inside timing, such as the cycle in which a micro-op leaves the
issue queue or the eight-cycle report pipeline, is checked only as far as
Checks says, and the two latency bounds are timed by monitors outside the
bench (Latency bounds). A pass means that no check failed on the runs listed
under Runs, not that the design is correct for every input.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/vsu_model_pkg.sv``
     - Reference model: page tables, the 16-entry translation buffer, the
       micro-op and its expected outcome, the memory image
   * - ``tb/vsu_tb.sv``
     - Top module ``vsu_tb``: clocks, the instance ``dut``, the port drivers
       and the checkers of both clock domains
   * - ``tb/vsu_tb_tasks.svh``
     - Resets, page-table set-up, micro-op generators, ring accesses,
       counter checks, rate measurement and the end-of-run checks
   * - ``tb/vsu_tb_tests.svh``
     - One task for each run

Building and running
--------------------

The bench builds with Verilator (``--binary --timing``) from
``model/vsu_model_pkg.sv``, the design's sources and ``tb/vsu_tb.sv``, with
``tb`` on the include path. Sign-off takes the design's file list and the
runs from ``designs/vsu.json``. Every run takes ``+test=NAME``,
``+period_ns=N``, the ``clk`` period (1.25 by default), and ``+seed=N`` (1 by
default). ``+timeout_us=N`` sets the watchdog, 2,000 us of simulated time by
default.

The bench parameter ``TAG_BITS`` (5 by default) sets the width of
``flt_tag`` and the number of micro-ops that may be held, ``2**TAG_BITS``.
Sign-off builds the bench with the default. Built with ``TAG_BITS`` of 2, the
same bench runs on release 1.0's four-tag RTL (Release 1.0 RTL below).

.. code-block:: sh

   verilator --binary --timing -j 2 --top-module vsu_tb -Itb -Irtl \
     model/vsu_model_pkg.sv rtl/*.v rtl/macro_models/*.v icg_model.v tb/vsu_tb.sv
   obj_dir/Vvsu_tb +test=unit +seed=1 +period_ns=1.25

Outside sign-off, ``icg_model.v`` is a behavioural model of the kit's clock
gate cell, which the project does not hold.

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line that starts with ``BENCH FAIL`` and gives the cycle, and the run ends
after 20 of them. A run that stops making progress (no line, report or walk
request for 30,000 cycles with micro-ops held) or exceeds the watchdog prints
the bench's view of the held micro-ops and fails.

Clocks and resets
-----------------

``clk`` runs at the given period. ``ring_clk`` runs at 10.0713 ns and starts
3.1416 ns late, so the two clocks drift through every phase.
Inputs of each domain change a quarter period after the rising edge and
outputs are sampled at half period. Each reset port changes at 0.4 of a
period, so the bench knows the edge at which the reset acts: a domain is in
reset from the third edge after its port falls up to, but not including, the
third edge after it rises. In test mode the synchronizers are bypassed, and
the bench counts the domain in reset from the first edge after the fall up to
the first edge after the rise. No output is judged before the first reset has
acted.

Reference model
---------------

The model decides the whole outcome of a micro-op in the cycle it is taken,
from its kind, width, length, base, stride, the data, mask and index beats
that the bench will send, and the page tables. Translation is done piece by
piece in program order through a 16-entry buffer with round-robin
replacement, so the model gives the exact sequence of walk requests. A present
answer is installed whether writable or not, a hit without write permission
removes the entry and walks again, and a flush clears every entry. The model
gives:

- the bytes that reach memory, each with its physical address, value and
  element, in element order,
- the report status and fault index,
- the kill state, opened by a faulted micro-op and closed by the next
  micro-op taken with ``seq_restart``,
- the physical line of the faulting element's first piece, where that piece
  translated,
- the memory image after every report.

The bench changes page tables only while no micro-op that will translate is
held, either at rest or between a faulted report and its restart, so the walk
answers always agree with the tables that the model used. Changes without a
flush are allowed and the model follows the entries that the buffer still
holds.

Port models
-----------

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Sequencer
     - Issues queued micro-ops with random gaps and keeps each offered until
       taken. Sets ``seq_restart`` on its first issue after a faulted report,
       also on an offer that is still waiting when the report comes. Sets it
       at random while no fault is pending. Holds back a flush while a fault
       is pending until it can be the restart.
   * - Register file
     - Sends every data and index beat of every taken micro-op in issue
       order from the cycle after the take, with random gaps, also for
       faulted and killed micro-ops. Masks are set per element and are 0 past
       the last element.
   * - Page walker
     - Answers each request once after 1 to N cycles from the current page
       tables, with random values on fields that the answer does not define
       (bits 8:0 of the PPN of a 2 MB page, every field of an absent page).
       After a ``clk`` reset that cut an outstanding request it sends the
       stray answer in the first cycle after the reset.
   * - L2
     - Takes every line and returns its credit after a random latency, at
       most one a cycle. Returns none during a ``clk`` reset and forgets
       those due.
   * - Ring master
     - One access at a time, offered until taken. Abandons an access that a
       ring reset catches.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Lines
     - an enabled byte is not a remaining byte of the oldest micro-op that
       still has bytes to write, its value differs, a byte at an address that
       several elements write does not come from the lowest such element not
       yet written, or a line starts at a lower element than the line before
       it
   * - Empty lines
     - a line with no byte enabled is not the trimmed line of a faulted
       micro-op still held
   * - Credits
     - ``l2_valid`` is 1 with no credit left (16 after reset, one back for
       each ``l2_credit`` pulse)
   * - Reports
     - a report comes with no micro-op held, its tag, status or index
       differ from the model, or it comes before the last byte of its
       micro-op is written
   * - Walks
     - a request comes while one is outstanding, its VPN is not the next
       that the model walks, or a walk that the model makes never comes
   * - Issue
     - ``seq_ready`` is 1 with 32 micro-ops held, counting a report free
       only in the cycle after it; ``seq_ready`` is 1 while a micro-op
       waits on its walk with three younger ones held (four in the issue
       queue), or five are held from it; ``seq_ready`` is 0 with fewer than 32 held once generation is
       over (below)
   * - Reset
     - any ready, ``l2_valid``, ``flt_valid`` or ``ptw_req_valid`` is 1
       while ``clk`` is in reset, ``ring_in_ready`` or ``ring_out_valid`` is
       1 while the ring is in reset, or ``seq_ready`` or ``ring_in_ready`` is
       0 in the first cycle after its reset
   * - Ring handshake
     - ``ring_out_valid`` comes with no access on the ring, its write bit,
       address or write data differ from the access, ``ring_in_ready`` is 1
       from the cycle after a take until the access comes out or 0 in the
       cycle after, or an access takes over 400 ``ring_clk`` cycles
   * - Ring registers
     - ``ID`` fields (bits 31:16, 10:8, 3:0) differ, an unknown node or
       register gives no error, a read with an error returns data, a ``clk``
       register gives an error outside a ``clk`` reset or none inside one,
       or ``CONTROL`` bits 1:0 differ from the last write performed
   * - Cut writes
     - a ``CONTROL`` write comes out, or is performed, when a ring reset acts
       at its take or at the next ``ring_clk`` edge, before any node can have
       raised its request to the ``clk`` side
   * - Counters
     - at rest, splitter ``COUNT0`` (micro-ops taken), ``COUNT2`` (walk
       requests), ``COUNT3`` (faults), top ``COUNT0`` (lines written) and
       ``COUNT1`` (reports) differ from the bench's own counts; any counter
       moves while ``CONTROL`` bit 0 is 0, or is not 0 after a clear or a
       reset
   * - Slice counters
     - at rest after fault-free traffic since a clear, a slice's lines
       drained differ from its lines closed, its lines parked exceed them,
       or the lines closed or drained over the four slices differ from the
       lines written
   * - Slice waits
     - a slice counts a cycle waited for the data macros while each of its
       lines was alone in it, or counts more such cycles over a stretch of
       traffic than lines drained in it, since a closed line waits only in a
       cycle in which another line of its slice is read
   * - Memory
     - at the end, the memory written through ``l2_`` differs from the
       model's image in any byte
   * - Completion
     - at the end, a micro-op is still held or a walk the model makes has
       not come

The issue queue cannot be seen at the ports, so the bench checks
``seq_ready`` against it only where the specification fixes the queue's
contents. A micro-op whose walk request has come and whose answer the bench
has not yet sent keeps its entry, and so does every younger micro-op, since
address generation is in order, so four such micro-ops fill the queue. The
bench takes generation as over, and the queue as empty, once every held
micro-op has had its data and index beats taken, its walks answered and its
bytes written on ``l2_``, and no micro-op, beat or walk answer has been taken
or sent for 16 cycles. The specification gives no such figure, so the margin
is the bench's own. Between these two cases, for example while a micro-op's
lines wait in the slices and no walk is outstanding, ``seq_ready`` may be
either value with fewer than 32 held and is not checked, except in the held
case below, where the bench knows that every line waits only for the L2.

A ``clk`` register access whose take lies at least three ``clk`` and five
``ring_clk`` cycles after ``rst_n`` falls and ten ``ring_clk`` cycles before
it rises must end with an error. One that ends before the fall, or is taken
more than three ``clk`` and six ``ring_clk`` cycles after the rise, must not.
Either outcome is accepted in between.

A packet enters the splitter's ring node at the edge that takes it, and a node
raises its request to the ``clk`` side from a register, at the earliest one
edge after it holds the packet (Ussuri-VSU plan, Register ring). A ring reset
that acts at the take or at the next edge therefore clears the access before
any ``clk`` side has seen it, and the bench holds such a write to not
performed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=unit``
     - unit-stride stores of every width, aligned, element-aligned and
       unaligned starts, masks from all to none, vl 0, 1 to 2048, page
       crossings in 4 KB pages, across a 2 MB boundary, and across the top
       of the address space
   * - ``+test=strided``
     - strides of 256 B, 4 KB, 64 B, 16 KB, negative, below the element
       width (overlap) and 0, at every width; line-crossing elements of 2 to
       8 bytes in every lane, at seven strides from 70 B to 1030 B and three
       negative ones, and a 16 KB stride from the end of a line in each
       slice, with no input gap, once with a credit back every cycle and
       once with the L2 taking 40 to 80 cycles; line rates of 256-line
       streams with a credit back every cycle, the 16 KB stream once in each
       slice
   * - ``+test=indexed``
     - random indices with bits 63:48 set, duplicate and partly overlapping
       elements, masked-off elements with unmapped indices (no walk, no
       fault), and stores whose lines all fall in one slice or spread over
       all, with their line rates; for each slice and each width from 2 to
       8 bytes, a store whose elements all touch that slice, 60% of them
       line-crossing elements whose second piece lands there, so that the
       second piece meets the slice of an earlier element of its batch, at
       full rate and under L2 back-pressure
   * - ``+test=faults``
     - refills beyond 16 pages; unit-stride and indexed elements whose first
       piece is in a good page and whose second faults, the indexed one with
       an earlier element overlapping that piece; the protocol models'
       traces (a masked element 0 before a crossing element 1 that faults,
       a crossing element 0 that faults, and element 0 sharing a line with
       the sent first piece of a faulting element 1); a younger store to an
       address the faulting one would write after its fault; a store taken
       after the fault is resolved but before its report; a page made
       writable between a fault and its restart; flushes with a stale
       mapping before and the new one after; a refill against a flush; a
       flush that waits to become the restart; unit-stride elements of 8
       and 4 bytes that cross into an unmapped page with 1 to 7 and 1 to 3
       bytes in a page already in the translation buffer, so that the
       second piece walks at once, one after another with a different
       trimmed range each; the same crossings from a page not yet in the
       buffer, in two-beat stores whose second beat is taken before the
       first page's walk answers and has its elements past the fourth
       masked off; the wrap and kill cases; random faults in traffic
   * - ``+test=order``
     - a 2048-element store and one-line stores back to back under L2
       back-pressure; several micro-ops writing one line; stores whose
       virtual lines in different slices map to one physical line; bursts of
       one-slice streams against drain traffic; the held and walk cases
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic, four times, twice at its minimum of
       64 cycles, each with a walk outstanding and a ``CONTROL`` access in
       flight; ``ID``, ``CONTROL`` and counter accesses during the reset; a
       micro-op offered in the first cycle after it; the stray walk answer;
       ``CONTROL`` and the counters after it; then ``rst_n`` with 32 micro-ops
       held and the L2 stalled, and traffic from tag 0 after it; then reads
       of a stopped ``CONTROL`` and a ``COUNT0`` of 22 at the splitter, slice
       2 and the top with ``rst_n`` falling 0 ns to two ``ring_clk`` cycles
       after the read comes out, in steps of 0.85 ns, each answer the value
       held without an error or ``ring_out_error`` with data 0, and both seen
       at every register
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone in mid-traffic at 6 cycles and longer, and acting
       in each cycle of a ``CONTROL`` or counter access from its take to
       after it comes out; an access offered in the first cycle after each
       reset; stores and counters checked throughout; then in test mode, at
       every node, a ``CONTROL`` write of 0 that the ring reset cuts at its
       take and at the edge after it
   * - ``+test=reset_both``
     - four times: random values on every input with checks off, then both
       resets at their minimum lengths in either order with random overlap,
       an ``ID`` and a ``CONTROL`` read at once after the ring reset, every
       register at its reset value, then traffic
   * - ``+test=ring``
     - the register map of every node, unknown nodes and registers read and
       written, writes to ``ID`` and the counters, counters exact, cleared,
       stopped, and cleared in mid-traffic (the count must lie between the
       events after the write came out and after it was taken); the slice
       counters after fault-free traffic; the slices' waits for the data
       macros over 16 stores that each put one line in every slice, one
       store at a time, and over a 16-line stream in every slice at once;
       ``clk`` registers during a
       1,000-cycle ``clk`` reset, written with random data, and ``CONTROL``
       after it; at every node, ``CONTROL`` writes of random data met by a
       64-cycle ``clk`` reset from 0 to 11 ``ring_clk`` cycles after the
       access starts, so that the reset finds some waiting on the ``clk``
       side
   * - ``+test=workload``
     - the rate figures below, each checked against the specification, then
       sustained mixed traffic and 40 full-length unit-stride stores for
       activity
   * - ``+test=random +seed=1``, ``+seed=2``
     - ten rounds of random mixes with random gaps and latencies, pages
       without permission or mapping, page-table changes at rest, flushes
       and spurious restarts

Every run ends with the completion, memory and counter checks and prints
``FIGURE cycles N``.

Sign-off allows twelve runs, so the cases for 32 held micro-ops are parts of
the order, faults and reset runs. ``+test=held`` (the held and kill cases),
``+test=wrap`` and ``+test=walk`` run them alone. To stall the L2, the bench
lets 16 one-beat stores spend every credit and returns none until the case
ends.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
     - Fails on a design that
   * - held
     - 36 one-beat stores with the L2 stalled: ``seq_ready`` low for 40
       cycles with 32 held, and the waiting micro-op taken in the cycle
       after the first report once the L2 moves
     - takes a 33rd micro-op, or raises ``seq_ready`` in the cycle of the
       report or later than the cycle after it
   * - kill
     - with the L2 stalled, 8 one-beat stores, a store whose element 16
       crosses into an unmapped page after a 40-cycle walk, and 36 more, so
       that 32 are held, most of them killed; then every report in order.
       Then a faulting one-beat store with the next two micro-ops offered 0
       to 13 cycles after its take, so that one take meets the walk answer
       that resolves the fault
     - misses a kill mark for a micro-op queued during the walk or taken in
       the cycle of the answer, reports out of order, or loses a report
   * - wrap
     - tags 28 to 31 and 0 to 3 taken with the L2 stalled, so that lines of
       both sides wait in every slice, then released; then a store at tag
       31 that faults after a 40-cycle walk with a trimmed line, behind two
       stores with lines and ahead of eight at tags 0 to 7
     - orders heads by raw tag, or kills only tags above the faulted one
   * - walk
     - a flush and 160 one-beat stores to consecutive lines from the middle
       of a 4 KB page, with every walk answered after 40 cycles, checked
       against the model's walks and bytes; the case fails unless three
       micro-ops were taken behind a walking one
     - takes a fifth micro-op while one waits on its walk, or overwrites
       the fields of a micro-op still in generation
   * - reset
     - ``rst_n`` for 64 cycles with 32 held and the L2 stalled, then traffic
     - keeps a tag, a held count or a credit across the reset

Rates
-----

The workload run prints the figures that sign-off judges. Each is measured
with no gap on any input, every 2 MB page already in the translation buffer,
walk answers after one or two cycles and every L2 credit returned in the cycle
after its line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured over
   * - ``unit_stride_bytes_per_cycle``
     - 64 bytes for each data beat taken from the first to the last beat of
       a 256-beat unit-stride store, divided by the cycles between them
       inclusive; the lower of an aligned and an unaligned start
   * - ``strided_lines_per_cycle``
     - lines on ``l2_`` from the first to the last line of a 512-line store
       with a 256 B stride, divided by the cycles between them inclusive
   * - ``short_store_bytes_per_cycle``
     - the same as the first, over 200 one-beat stores issued back to back,
       each to the line after the previous one's, line-aligned
   * - ``short_store_unaligned_bytes_per_cycle``
     - the same, with every store 29 bytes past a line start

The run also measures 120 one-beat stores at a 16 KB pitch, line-aligned and
29 bytes past a line start, whose lines fall in one slice, or in two for the
unaligned stream, since adjacent lines always lie in different slices. It
prints these as ``vsu_tb rate`` lines.

The workload run fails when a figure is below 0.9 of the specification's
sustained rate. That is 57.6 bytes a cycle for the aligned and the unaligned
unit-stride store and for the aligned one-beat stream, 0.9 lines a cycle for
the strided store, 28.8 bytes a cycle for the unaligned one-beat stream and
the aligned one-slice stream, and 14.4 for the unaligned one-slice stream.
That last floor is 0.9 of 16, not of the 32 that the specification gives, so
it would pass that stream at half its rate.
The strided and indexed runs check line rates
against the specification's sustained rates, at 0.9 lines a cycle for
streams spread over the slices and 0.45 for streams in one slice. With the
slice hash of the specification, strides of 256 B and 4 KB spread over all
four slices, so the one-slice rate is measured with a 16 KB stride, once in
each slice, and with indices 16 KB apart.

Release 1.0 RTL
---------------

The bench was run once on release 1.0's RTL (commit 6ee42a6, four tags)
with ``TAG_BITS`` of 2, every run of ``designs/vsu.json`` and of
``designs/vsu_slice.json`` with seed 1 in the simulator. With two tag bits
the held count is 4, the wrap runs from tag 3 to 0, the kill case holds one
store ahead of the faulting one and the wrap case two on each side of the
wrap. Every run but the workload run ended in ``BENCH PASS``, the held,
kill, wrap, walk and reset cases included, since the four-tag design meets
each rule at four tags. The workload run fails on all four short-store
rates, as release 1.0 issues four stores in about 19 cycles.

.. list-table:: Short-store figures of the workload run, release 1.0 RTL
   :header-rows: 1

   * - Stream
     - Measured, bytes a cycle
     - Bar
     - Result
   * - consecutive lines, aligned (``short_store_bytes_per_cycle``)
     - 13.69
     - 57.6
     - fails
   * - consecutive lines, unaligned (``short_store_unaligned_bytes_per_cycle``)
     - 12.89
     - 28.8
     - fails
   * - one slice, aligned
     - 13.76
     - 28.8
     - fails
   * - one slice, unaligned
     - 13.08
     - 14.4
     - fails

The unit-stride and strided figures of that run are unchanged at 64 bytes
and 1.0 lines a cycle.

Release 1.1 RTL
---------------

On the release 1.1 RTL (commit 818493e) with ``TAG_BITS`` of 5, every run of
``designs/vsu.json`` and of ``designs/vsu_slice.json`` ends in ``BENCH
PASS`` in the simulator with seed 1, and so do the held, wrap and walk runs
alone. The two later RTL commits, which read the next end record a cycle
ahead (59b8ea6) and keep line counts modulo 2048 (0583d15), change no figure:
every run of the top and the held, wrap and walk runs pass again on
fc1c159, with the same short-store figures. Run with the latency monitors, the strided, faults, order and
workload runs end in ``LATENCY PASS`` with 6 cycles a beat and 3 a fault.

.. list-table:: Short-store figures of the workload run, release 1.1 RTL
   :header-rows: 1

   * - Stream
     - Measured, bytes a cycle
     - Bar
   * - consecutive lines, aligned (``short_store_bytes_per_cycle``)
     - 64.00
     - 57.6
   * - consecutive lines, unaligned (``short_store_unaligned_bytes_per_cycle``)
     - 36.06
     - 28.8
   * - one slice, aligned
     - 32.96
     - 28.8
   * - one slice, unaligned
     - 33.25
     - 14.4

The unaligned one-slice stream runs at the aligned one's rate, since its two
lines a store fall in two slices (Rates).

Before its commit, the RTL freed a micro-op's issue queue entry when its last
window was loaded into the window register, the cycle before its walk
request, and the walk check of Issue failed in every run of the top, first in
the unit run:

.. code-block:: text

   BENCH FAIL 222.501 ns cycle 178: seq_ready with 4 micro-ops queued from the one waiting on its walk

Tag 0 was taken in cycle 173 and tags 1 to 3 in cycles 174 to 176, the walk
request for tag 0's page came in cycle 177, and ``seq_ready`` was 1 in cycle
178. The specification keeps a micro-op that waits on a walk in the queue
until the walk is answered (Sequencer issue), so the queue held four. The
committed RTL frees the entry when the window register is done with the last
window. In the walk case the fifth micro-op was taken before the walk request
was on ``ptw_``, so the bench also fails when five micro-ops are held from
one waiting on its walk.

Each new case was seen to fail on a copy of the committed RTL with one change
planted.

.. list-table:: Planted changes
   :header-rows: 1

   * - Change
     - held run
     - wrap run
     - walk run
   * - ``seq_ready`` held high up to 33 held
     - fails
     - passes
     - passes
   * - ``seq_ready`` from the held count before the cycle's take and report
     - fails
     - passes
     - passes
   * - the arbiter's age taken as the raw tag
     - fails
     - fails
     - fails
   * - ``seq_ready`` without the issue queue term
     - fails
     - fails
     - fails
   * - no kill mark for a micro-op taken in the cycle of a fault
     - fails
     - passes
     - passes
   * - no kill mark for queued micro-ops behind a fault
     - fails
     - fails
     - passes
   * - the entry freed when the last window leaves the generator
     - fails
     - fails
     - fails

The kill-mark change in the cycle of a fault passed every run until the kill
case offered micro-ops in each cycle around the walk answer.

Hold limit
----------

The cases of the hold limit came with release 1.2.1. The bench follows bit 2
of node 0's ``CONTROL`` from the ring ports. While the bit
is set for certain, ``seq_ready`` must be 0 in every cycle that begins with
four or more held, counted at the ports as taken less reported, from the
``clk`` cycle in which the write comes out on ``ring_out_``; the bench cannot
see the cycle in which the write is performed, so it checks nothing earlier.
Every clean ``CONTROL`` read is held to the bits written, with bit 2 reading 0
at nodes 1 to 5. The cases go at the end of three existing runs, so the
twelve runs stay twelve.

.. list-table:: Cases of the hold limit
   :header-rows: 1

   * - Run
     - Case
   * - workload
     - the bit set, 200 back-to-back one-beat line-aligned stores: at most
       four held and ``short_store_limited_bytes_per_cycle`` within 3% of
       13.69; the bit cleared, the same stream at 57.6 bytes a cycle or
       more; the bit set in a running stream; the bit set with 32 held and
       the L2 stalled, the next take with fewer than four held
   * - reset_clk
     - read-back of 5 and 1, four held with the bit set, a ``clk`` reset
       that leaves ``CONTROL`` at 0x1, then the write before the first
       issue and four held, not eight
   * - ring
     - writes of 5, 7 and 4 at all six nodes, with the reads, exact counts,
       a clear and stopped counters that bits 0 and 1 give

The 3% bound holds four stores every 19 cycles over the 200-store window
(13.69 bytes a cycle; 13.5 sustained), and a release one cycle early (14.45)
or late (13.01) falls outside it. All twelve runs pass on the RTL with the
hold limit, with 13.69 bytes a cycle with the bit set, 64.00 with it clear
and at most four held. On release 1.2's RTL, which has no hold limit, the
workload, ring and ``reset_clk`` runs failed and the other nine passed when
release 1.2.1 was made:

.. code-block:: text

   FAIL test=workload: BENCH FAIL 44763.751 ns cycle 35811: seq_ready with 4 micro-ops held and the hold limit set
   FAIL test=ring: BENCH FAIL 111326.251 ns cycle 89061: seq_ready with 4 micro-ops held and the hold limit set
   FAIL test=reset_clk: BENCH FAIL 106681.251 ns cycle 85345: seq_ready with 4 micro-ops held and the hold limit set

The checks that release 1.2 passes (bit 2 reading 0 at the other nodes, the
counters, 64 bytes a cycle once cleared) were seen to fail on scratch
wrappers at ``vsu``'s ports that kept bit 2 at the slices, ignored a clear,
kept counting with bit 2, or acted a cycle late; these wrappers are not in the
repository. Any ``CONTROL`` write drops the counter events of its cycle, so
the case that sets the bit in a running stream clears the splitter's counters
after it.

Coverage
--------

Sign-off's ``coverage`` check runs the bench on the RTL and counts the lines
and branches that it reaches. ``make ci`` runs it. No code is excluded and no
pragma switches coverage off. Two points in constant code are not counted by
the check itself.

.. list-table:: Coverage of the RTL by the bench, LANES = 4, release 1.1 make signoff of fc1c159
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - lines
     - 1,158 of 1,160 (99.8%)
     - 90%
   * - branches
     - 452 of 454 (99.6%)
     - 90%

The points not reached are two, both in the splitter's lane window and both
unreachable at four lanes. A window starts on a multiple of four elements and
a beat holds a multiple of eight, so fewer than four elements are never left
in a beat (rtl/vsu_splitter.v, the ``beat_left`` limit), and a window of four
never spans more than eight index elements (the ``index_span > 8`` branch).
Both are reached at other ``LANES`` settings and stay in the RTL.

Latency bounds
--------------

The store pipeline has two latency bounds that the ports of ``vsu`` do not
show. A data beat taken at the ``rf_st_`` port is in the open-line register of
every slice that it writes within 7 cycles, and a resolved fault is in the
fault register of every slice within 4 cycles of the walk answer that
resolves it.

Each partition's share of the two bounds is an assertion in its RTL. The
splitter checks the age of a beat when it broadcasts it and the delay from a
fault to its broadcast. Each slice checks its open line and its fault register
a fixed number of edges after its ``bc_`` and ``fb_`` inputs, and ``vsu``
checks that both broadcasts reach every slice in the cycle they leave the
splitter. These assertions stay in the RTL and are what sign-off's RTL runs
of the bench check. A failed assertion fails the run.

The whole path is timed by two monitors in ``tb/vsu_latency_monitors.sv``,
which bind probes to ``vsu_slice`` and ``vsu_slice_store`` and read the
bench's state by its hierarchical names. Sign-off forbids a bench that reaches
inside the design, so the file is not among the bench files of
``designs/vsu.json`` and the monitors run neither in sign-off's bench nor in
its gate-level runs. ``make bench-latency`` runs every bench run on the RTL in
the four-state simulator with the monitors as a second top, and ``make
bench-latency-gates`` runs them all again on the routed netlists of the top
and both partitions (Gate-level latency below). A run passes there
when the bench ends in ``BENCH PASS``, the simulator reports no error and the
monitors' last line is ``LATENCY PASS``. Every failure of a monitor prints a
line that starts with ``LATENCY FAIL`` and gives the cycle. The monitors sample
at the bench's own point, half a period after the edge, and print
``FIGURE beat_latency_cycles`` and ``FIGURE fault_latency_cycles`` when they
have timed something.

The beat monitor counts from the cycle in which the ``rf_st_`` port takes a
beat to the first cycle in which the open-line register holds its bytes, in
each slice that the beat's first batch hits. A later batch of the same beat
waits behind the first and is not timed. A beat is timed only when it is alone
in the unit. It has an active byte, its micro-op is the oldest held and is
performed, no index beat is owed, no slice offers a closed line on ``hd_``,
and in the eight cycles before its take no other beat was taken, no batch was
broadcast and no walk was requested or answered. A beat is contended, and its
timing dropped, when a walk request, a walk answer or a fault broadcast comes
before it is in every open line that it writes.

The fault monitor counts from the cycle of a walk answer that is not present
or not writable to the cycle in which each slice's fault register holds the
range of the fault broadcast. A broadcast without a trim leaves the register
as it was and is timed to the slice's ``fb_`` port instead, and a trimmed
range that the register held already is not timed. The unit resolves one
fault at a time, so no contention applies, and a second fault resolved while
the first is on its way fails the run.

The strided, ring and workload runs must time at least one beat and the
faults run at least one fault at the fault registers. Every run that resolves
a fault must time one. A run that must time some and times none fails, and so
does a beat or a fault that has not arrived 32 cycles after its start.

The table below is from ``make bench-latency`` on the release 1.1 RTL
(commit fc1c159).

.. list-table:: Latency timed by ``make bench-latency``, in cycles
   :header-rows: 1

   * - Run
     - Beats timed
     - Worst beat
     - Faults timed at the registers
     - Worst there
     - Faults timed at the ports
     - Worst there
   * - strided
     - 14
     - 6
     - 0
     -
     - 0
     -
   * - indexed
     - 1
     - 6
     - 0
     -
     - 0
     -
   * - faults
     - 6
     - 6
     - 13
     - 3
     - 27
     - 2
   * - order
     - 4
     - 6
     - 0
     -
     - 0
     -
   * - reset_clk
     - 2
     - 6
     - 0
     -
     - 0
     -
   * - ring
     - 16
     - 6
     - 0
     -
     - 0
     -
   * - workload
     - 13
     - 6
     - 0
     -
     - 0
     -
   * - random, seed 1
     - 0
     -
     - 0
     -
     - 28
     - 2
   * - random, seed 2
     - 0
     -
     - 0
     -
     - 27
     - 2

The unit, reset_ring and reset_both runs time nothing. ``make latency-fault``
applies ``tests/faults/latency_beat_stations.patch``, two register stages on
the broadcast to slice 3, and ``tests/faults/latency_fault_stations.patch``,
two stages between the fault broadcast and every slice's fault register, and
passes when the strided and the faults run fail with the monitor's message of
a bound exceeded. One planted register brings the worst beat and the worst
fault exactly to their bounds, which the monitors allow, so each planted case
adds two. The share assertions fail already at one.

Gate-level latency
------------------

The netlists keep the slice's ports and its open-line and fault registers
under their RTL names, the registers as scan flip-flops with an inverted
output only. ``tb/vsu_latency_gate_probe.sv`` binds to the netlist's
``vsu_slice`` and reads those flip-flops in place of the store probe, so the
monitors time the same points as on the RTL. ``make bench-latency-gates``
runs every bench run on copies of the three routed netlists whose cells take
the names of the platform's cell models, which exist for one threshold
flavour only and whose function the others share. The simulator starts from
unknown values, with no cell delays. Each run is given
``+latency_registers``, which fails it unless all four slices show their
registers. The runs time the same beats and faults as on the RTL, with the
same worst figures, 6 cycles a beat and 3 a fault, and take about four and a
half minutes on four threads. ``make signoff`` runs both targets on its own
databases.

``make latency-gates-fault`` plants two register stations in front of every
slice's ``fb_`` inputs, and then of its ``bc_`` inputs, in a copy of the
top's netlist (``scripts/plant_stations.py``), and passes when the faults and
the strided run fail with the monitor's message of a bound exceeded. The
planted faults reach the fault registers after 5 cycles and the planted
beats reach the open lines after 8, and the strided run's bench fails as
well. The same runs without the gate probe fail on the missing registers.

Slice bench
-----------

The slice ``vsu_slice`` has a bench of its own, ``vsu_slice_tb``, whose top
is the slice, and it is the slice's bench in its sign-off. It acts as the
splitter, the arbiter and the ring master, and compares every output with the
cycle model in ``model/vsu_slice_model_pkg.sv``, written from the plan's
partition ports and its sections Lines, Commit and Register ring. It drives
every field over the range that the ports allow, not only the values that
the splitter sends.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/vsu_slice_model_pkg.sv``
     - byte placement of unit-stride and lane batches, and the cycle model of
       the input station, open line, park queue, slots, drain, fault
       register, credits and counters
   * - ``tb/slice/vsu_slice_tb.sv``
     - top module ``vsu_slice_tb``, the instance ``dut``, the drivers and the
       checkers of both clock domains
   * - ``tb/slice/vsu_slice_tb_tasks.svh``
     - resets, slice selection, the line generators, ring accesses and the
       end of run
   * - ``tb/slice/vsu_slice_tb_tests.svh``
     - one task for each run

Every cycle the bench compares ``hd_valid``, ``hd_ready``, ``hd_full``,
``cr_slot``, ``cr_park`` and ``dr_valid`` with the model, and all 5 bits of
``hd_tag``, ``hd_first`` and ``hd_last`` while ``hd_valid`` is set. Tags are
drawn from all 32 values. The bench's ``TAG_BITS`` parameter (5 by default)
narrows ``bc_tag`` and ``hd_tag`` to run it on release 1.0's slice. It compares the
address and byte enables of every drained line, and its data where an enable
is set. Every ring packet is checked for its latency, its fields, done, error
and data. Counters are exact at rest and within their counts while lines
move. The splitter side spends one slot and one park credit for every close
and takes them back on ``cr_``, and a count above 64 slots or 4 entries
fails. ``slice_id`` changes only while both domains are in reset, so each
directed run covers all four values.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=unit``
     - every ``bc_rot`` with both ``bc_upper`` values, masks one byte at a
       time, line addresses and element numbers with each bit set and clear,
       every tag from 0 to 31, closes without a hit after 0 to 4 idle cycles, and random
       unit-stride lines
   * - ``+test=lanes``
     - every ``bc_eew`` and offset on every lane over the four slices, whole
       elements and both pieces of crossing elements, all four kinds of lane
       piece in one batch, and several batches merged into a line
   * - ``+test=faults``
     - every trim range, ``fb_lo`` 0 to 63 with every ``fb_hi`` from it to 63
       (2,080 ranges), the trim grant five cycles after ``fb_``, dropped
       lines in every state, faults without a trimmed piece, and faults at
       random times
   * - ``+test=grants``
     - grants 0 to 9 cycles after ``hd_ready``, back to back against a line
       closed each cycle, every slot held until closes stall for credits,
       and delays of 20 to 40 cycles
   * - ``+test=ring``
     - ``ID``, ``CONTROL`` and the counters at reset and written, registers 6
       to 31, packets for other nodes with every done and error, reads while
       lines move, and ``clk`` registers during a ``clk`` reset
   * - ``+test=reset_clk``, ``reset_ring``, ``reset_both``
     - each reset in mid-traffic and in test mode, with accesses in flight,
       and both resets in either order with random overlap
   * - ``+test=workload``
     - slice 0's share of six 256-beat unit-stride stores at one beat a
       cycle and of four 1024-element strided stores at one line a cycle out
       of the unit
   * - ``+test=random`` with ``+seed=1``, ``2`` and ``3``
     - ten rounds of random lines, modes, gaps, grant delays and faults, with
       ring traffic alongside and ``clk`` resets in a third of them

In the bench's run in sign-off (runs/RECORD.rst, Closure) it caught 29 of 30
mutants, 19 of 20 in control logic, and covered 301 of 301 lines and 145 of
145 branches of the slice's RTL. The two survivors are listed under Mutants
that no port shows (bit 4 of lane 1's offset and the ring node's write flag).
The slice draws 26.64 mW on the workload run, against 25.75 mW as slice 0 of
the unit's workload: the macros draw the same, since the slice takes about
0.23 lines a cycle in both, and the logic more, since the unit's workload has
idle stretches between its rate measurements and this one streams.

Fields without their qualifier are random: ``bc_new`` and ``bc_close`` with
``bc_hit``, ``bc_addr`` and ``bc_first`` without ``bc_new``, the unit-stride
fields in lane batches and the reverse, the shared fields without
``bc_valid``, ``gnt_trim`` and ``gnt_drop`` without ``gnt_valid``, and
``fb_`` without ``fb_valid``. A grant comes only while ``hd_ready`` is set,
since the slice's own assertion fails otherwise, and bit 9 of a lane is set
only on an element that crosses into the next line.

Mutants that no port shows
--------------------------

A mutant of the design, one bit inverted or stuck, is answered with a better
test. The mutants below change no output under any input that the
specification allows, so no test can show them. Each entry gives what the
mutant changes and why no port sees it. Most of them change a partition's
outputs only under inputs that the other partition never sends, so sign-off,
which judges a partition with its inputs free, cannot prove them equivalent
and counts them as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``fault_hi`` of a slice loaded with bit 3 set
     - The splitter sends the fault range's upper byte as 63 on every trim,
       so the loaded value is 63 with or without the fault. The range is
       used only for the trimmed line, whose trim broadcast always comes
       first.
   * - bit 1 of the line byte inverted in the second-piece test of the lane
       placement, for one byte and one lane
     - It changes the test only where the element's offset is one or two
       above that byte. Such a byte lies 62 or 63 bytes past the offset,
       beyond any element of at most 8 bytes, so the byte is outside the
       element whatever the test gives.
   * - the fault event left out of the splitter's completion-message valid
     - A fault event follows a walk answer, and a walk is issued only from
       a valid window, which cannot move on while the piece that walks is
       cut from it. The window is therefore still valid in the fault event's
       cycle, where the end term already sets the message valid.
   * - the splitter's fault tag loaded in every cycle but that of the
       faulting answer
     - The tag it loads is the walk's tag, which changes only when a walk is
       issued. A walk is issued only while none is outstanding, and the
       walker answers no earlier than the cycle after the request, so the
       walk's tag is the same in the cycle before the answer and the fault
       tag ends the same.
   * - the reset of a slice's drain valid left out
     - The valid follows the line read, which is itself reset, so it differs
       only in the first cycle of the reset. The drain station takes the
       line then but keeps its own valid at 0, and the next station and the
       L2 port take a line only behind that valid, so the bits are
       overwritten before any line leaves.
   * - the unit-stride flag left out of the lane batch term that feeds the
       window's progress
     - A unit-stride window always holds one lane, and lane 0 has its own
       unit-stride terms, so the lane terms of lanes 1 and up are 0 either
       way.
   * - one compare of a slice's trim mask changed for a line byte below 57,
       in four mutants: the upper bound of byte 51 compared as for byte 50,
       that of byte 11 compared with 62 in place of the range's end, the
       lower bound of byte 32 compared as for byte 40, and that of byte 8
       stuck at 0
     - A trim range is the first piece of a faulting element that crosses
       into the next line, so it ends at byte 63 and, as an element has at
       most 8 bytes, starts at byte 57 or above. The lower bound of every
       byte below 57 is therefore false, also when compared as for byte 40,
       and the byte's trim bit is 0 whatever the upper bound gives.
   * - bit 4 of lane 1's offset stuck at 1 in the second-piece test of the
       lane placement
     - The test counts only for an element that crosses into the next
       line, and such an element starts at byte 57 or above, where bit 4 of
       the offset is already 1.
   * - a slice's or the splitter's ring node setting its write flag in every
       cycle without a packet
     - The next node reads the flag only with a valid packet. The node's own
       ``clk`` side reads it in the first ``clk`` cycle in which it sees the
       request, within three ``clk`` cycles of its rise. The request rises
       only while the node holds a packet, whose flag was loaded with it, and
       the node lets the packet go no earlier than the next ``ring_clk``
       edge, so both readers see the packet's own flag.
   * - the test-mode term of a ring reset synchronizer's bypass stuck at 0,
       so that the raw ``ring_rst_n`` also resets that partition's ring node
     - In test mode the term is 0 anyway. In functional operation the node
       enters reset at the first ``ring_clk`` edge after the port falls, two
       edges before the rest of the ring domain, and leaves it with the rest.
       A packet that the node drops in those two edges would be dropped by
       the reset of the nodes after it before it came out. A ``CONTROL``
       write that the early reset keeps from the node's ``clk`` side is one
       on the ring when the reset comes, which the interface specification
       lets be performed or not.
   * - the splitter's last active byte of a unit-stride beat's second piece
       taken as byte 37 where it is byte 53
     - The byte sets only the line's last element on ``hd_``, which the
       arbiter compares with the micro-op's passed pointer. For a unit-stride
       store the splitter moves that pointer by whole beats, and the two
       elements lie in one beat, so the line becomes eligible in the same
       cycle. After a fault the pointer is the fault index, which lies above
       every element of a piece that translated, so the line is sent whole
       either way.
   * - the half-sent flag stuck at 1 in the splitter's go term for the
       second piece of a unit-stride beat
     - The term is the flag AND ``half_ok``, and ``half_ok`` holds the flag
       as a factor, so the term is unchanged.
   * - the unit-stride flag taken as 0 in the splitter's half-sent test of
       a lane's progress
     - The test then holds for a unit-stride window with the half-sent flag
       set, and sets the progress of the window's next lane. A unit-stride
       window's next lane is 0 or 1, and it is 1 only once lane 0 is done,
       which a set half-sent flag with the second piece still to go rules
       out, so the lane is lane 0, whose progress the unit-stride terms that
       follow set again.
   * - bit 39 of lane 1's element data inverted unless the lane takes the
       one-byte element at beat byte 57
     - The inverted bit survives the selection only where no later case
       matches, that is for elements of 1, 2 and 4 bytes and for lanes past
       the end of the beat. The data of the former is cut to its width,
       which drops bit 39, and a lane past the end of the beat holds no
       active element, so its data is never placed.
   * - the splitter's term for the second piece of a unit-stride beat
       inverted in its progress flag
     - Where the term is 1 the beat is full, so the flag stays 1 through the
       other term. Where it is 0 the splitter sends a ``cp_`` message in
       cycles in which nothing passed, with no end and with the passed
       pointer of the window's current place. That is the value it sent last
       for the micro-op, or 0, which the arbiter holds from the report that
       freed the tag, so the arbiter's state does not change.

At the release 1.1 sign-off of fc1c159 the top keeps eight survivors, 26 of
30 caught and 16 of 20 in control logic. Seven are entries above: the ring
reset synchronizer's test-mode term, ``fault_hi``, the lane placement's line
byte, the fault event in the completion valid, the fault tag, the drain
valid's reset and the unit-stride flag. The eighth was not argued then and
is now killed by the late first piece case of the faults run
(``case_late_first_piece``):

- the window register's ``b_upper_last`` loaded in every cycle instead of
  only with a new window (survivor 100, control). It gives the last byte of
  a unit-stride beat's first piece, and so the line's last element on
  ``hd_``. While a window waits, the mutant holds the byte of the beat that
  the generator offers next. A changed value matters only where that piece
  is sent after the window's first cycle, behind a walk for its page, and
  where the arbiter then compares the line's last element with a fault
  index inside the same beat, as when the beat's second piece faults after
  the first piece's walk. If the next beat's first piece ends below the
  faulting element, the arbiter finds the line passed and writes it whole,
  with the faulting element's first bytes.

The case makes exactly that. Ten two-beat unit-stride stores cross at element
4 from a page that is not in the translation buffer into an unmapped page,
with 1 to 7 bytes of an 8-byte element and 1 to 3 bytes of a 4-byte element
in the first page. Data beats come without gaps and walks are answered after
20 to 30 cycles, so the second beat is taken before the first page's walk
answers. Its elements past the fourth are masked off, so its first piece
ends at its fourth element, and with the mutant the line then ends at element
3. Each store must fault at element 4 with its first line trimmed,
as the model gives, and the case fails as not reached when the second beat
comes after the walk answer.

With the case in the faults run, on a copy of the committed RTL with
``b_upper_last`` loaded in every cycle, the faults run fails at every one of
the ten stores, first with

.. code-block:: text

   BENCH FAIL 3197.501 ns cycle 2558: line 047f0d7617f byte 63 is no remaining byte of store tag 18 kind 0 eew 3 vl 16 base 123456140fdf stride 000000000000 restart 1

and the other eleven runs pass. On the committed RTL all twelve runs end in
``BENCH PASS`` with seed 1. A copy of the bench with walks answered after one
cycle and 95% gaps between data beats fails the case as not reached for seven
of the ten stores on the committed RTL.

Sign-off's mutation check at the top (``signoff run signoff/vsu.toml --only
mutants``), run again on the RTL of b1c7612, which later commits leave
unchanged, with the case in the bench, catches survivor 100 in the faults
run. It passes with 26 of 30 caught, one more proved equivalent, and 17 of 20
in control logic, and the seven survivors left are the seven entries named
above.

At release 1.3's grade sign-off of the top (``signoff run
signoff/vsu_900.toml``, on the RTL of ee505ae, whose cone changes move the
mutants drawn) 27 of 30 are caught, one more proved equivalent, and 17 of 20
in control logic. The six survivors are entries above: the ring reset
synchronizer's test-mode term, ``fault_hi``, the lane placement's line byte,
the fault tag, the drain valid's reset, and one new to this RTL, the
unit-stride flag in the half-sent test (survivor 108, control), argued above
and not shown by a test.

Rules the bench applies beyond the specification
------------------------------------------------

These points are not fixed by the interface specification. The bench applies
the rule given and is changed where the specification settles otherwise.

- A flush behind a faulting micro-op is never issued before the restart, so
  the bench does not decide whether a killed flush clears the buffer.
- A trimmed line may come out with no byte enabled, but only at the line of
  the faulting element's first piece. The interface specification says
  that no line is written with every enable 0. The bench's line check, in
  the locked bench, still lets such a line pass and prints how many came
  out, so that rule has no failing check.
- ``seq_ready`` is 1 in the first cycle after a ``clk`` reset, and
  ``ring_in_ready`` in the cycle after an access comes out and in the first
  cycle after a ring reset.
- A credit returned in a cycle may be spent by a line in the same cycle.
- The round-robin pointer of the translation buffer advances on installs
  only and does not skip entries removed by a hit without write permission.
- ``COUNT3`` of the splitter counts faulted micro-ops.
- A write to ``ID`` or to a counter completes without an error and changes
  nothing. Bits of ``ID`` outside its fields and bits 31:2 of ``CONTROL``
  are not checked, except that ``CONTROL`` reads 0x1 after reset.
- ``seq_restart`` may rise while a micro-op is offered and not yet taken,
  when the faulted report arrives in that time.
- A micro-op waits on its walk from the cycle its request is on ``ptw_``
  through the cycle in which the bench sends the answer, and holds its issue
  queue entry in all of them.
