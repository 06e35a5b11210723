Ussuri-VSU interface
====================

Ussuri-VSU is the masked vector store unit of one core. It accepts store
micro-ops from the vector sequencer, takes their store data (and, for indexed
stores, their index data) from the register file, translates every active
element through a 16-entry translation buffer, merges the bytes into 64-byte
lines and writes the lines to the L2 in program order. A store that faults is
written up to its faulting element, and the index of that element is reported
so that the sequencer can restart it.

This document gives everything that is seen at the ports of ``vsu`` and at its
ring registers. The plan (doc/plan.rst) gives the partitions and their ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 1.25 ns in functional mode. Every port below except the
       ring is timed on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, active low, asynchronous.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional operation. When 1, every reset
       synchronizer is bypassed by its reset port.
   * - ``scan_in[42:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[42:0]``
     - out
     - Scan chain outputs.

Each reset is taken into its domain by a two-flop synchronizer, for assertion
as well as release, so that every register of a domain enters and leaves reset
on the same edge. The reset therefore acts three edges of its clock after the
port falls, and is released three edges after the port rises. Both clocks must
run while either reset is asserted.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it must cover
   * - ``rst_n``
     - 64 cycles of ``clk`` (80 ns at 1.25 ns, 71 ns at 1.111 ns)
     - the synchronizer, the register ring seeing the reset through its own
       two-flop synchronizer and dropping a pending request (five
       ``ring_clk`` cycles), and that request's fall reaching the ``clk``
       side
   * - ``ring_rst_n``
     - 6 cycles of ``ring_clk`` (60 ns)
     - the synchronizer, the fall of a pending request reaching the ``clk``
       side, and the ``clk`` side's acknowledge falling back

Both resets may be asserted together, in any order and any overlap, as long
as each one alone meets its minimum length.

Store micro-ops
---------------

Sequencer issue
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``seq_valid``
     - in
     - A micro-op is offered.
   * - ``seq_ready``
     - out
     - The unit takes the micro-op in a cycle where ``seq_valid`` and
       ``seq_ready`` are both 1. Driven from a register. Low while the
       ``clk`` domain is in reset, while 32 micro-ops are held, and while
       the issue queue holds four micro-ops. From release 1.2.1 it leaves
       that register through one gate, which also holds it low while the
       splitter's hold limit is set and four or more micro-ops are held.
   * - ``seq_kind[1:0]``
     - in
     - 0 unit-stride, 1 strided, 2 indexed, 3 flush of the translation
       buffer.
   * - ``seq_eew[1:0]``
     - in
     - Element width, 1, 2, 4 or 8 bytes for 0 to 3.
   * - ``seq_vl[11:0]``
     - in
     - Number of elements, 0 to 2048. Values above 2048 are not allowed.
   * - ``seq_base[47:0]``
     - in
     - Virtual base address. Elements need not be aligned.
   * - ``seq_stride[47:0]``
     - in
     - Byte stride of a strided store, two's complement. Ignored for other
       kinds.
   * - ``seq_restart``
     - in
     - Set by the sequencer on its first issue after it has seen a
       ``flt_`` report with status faulted. See Faults and kills.

An offer on ``seq_valid``, ``rf_st_valid``, ``rf_ix_valid`` or
``ring_in_valid`` stays, unchanged, until it is taken. Only ``seq_restart``
may rise while a micro-op is offered.

A micro-op is held from the cycle it is taken until its report on ``flt_``.
At most 32 are held. Each gets a 5-bit tag at issue, counting up from 0
after reset and wrapping from 31 to 0, and reports come back in issue order,
so ``flt_tag`` of a report equals the tag the sequencer can count itself.

Release 1.2.1 adds a hold limit, bit 2 of the splitter node's ``CONTROL``
register (Register ring). While the bit is 1, ``seq_ready`` is 0 in every
cycle that begins with four or more micro-ops held, counting those taken in
earlier cycles whose reports did not come in an earlier cycle. No micro-op is
then taken until fewer than four are held, however many were held when the
bit was set, and from then on at most four are held. The limit acts from the
``clk`` cycle after the write of the bit is performed, which is before the
write comes out on ``ring_out_``. A write of 0 returns the unit to 32 held
micro-ops in the same way. The bit falls back to release 1.0's window of four
should the window of 32 fail, and costs one-beat stores their rate (Rates).

The issue queue holds the taken micro-ops whose address generation has not
ended, four at most. A micro-op enters it in the cycle it is taken and leaves
it in the cycle its address generation ends, when its last window of elements
leaves the address generator. A micro-op that waits on a page walk stays in
the queue until the walk is answered, and a faulted one until its remaining
store and index beats have been taken and dropped. The queue fills when
address generation falls behind issue, as behind a walk, a long store or
store data that comes late. A micro-op can be held long after it has left
the queue, while its lines wait in the slices for the L2.

Element ``i`` (0 to vl - 1) of a store covers ``2**eew`` bytes from the
virtual address ``base + i * 2**eew`` (unit-stride), ``base + i * stride``
(strided) or ``base + index[i]`` (indexed). All address arithmetic is modulo
2**48.

Store data
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rf_st_valid``
     - in
     - A store data beat is offered.
   * - ``rf_st_ready``
     - out
     - The beat is taken when valid and ready are both 1. Low in reset.
   * - ``rf_st_data[511:0]``
     - in
     - 64 bytes, byte ``j`` in bits ``8j+7:8j``.
   * - ``rf_st_mask[63:0]``
     - in
     - Byte mask. Bit ``j`` set means byte ``j`` of the beat is active.

A store micro-op of ``vl`` elements has ``ceil(vl * 2**eew / 64)`` data beats.
Element ``i`` is in beat ``(i * 2**eew) / 64`` at byte ``(i * 2**eew) % 64``,
little-endian, whatever the kind. The register file sets every byte of an
element to the element's mask bit, and the bytes past the last element of the
last beat to 0. A store with vl of 0 has no beats. A flush has no beats, and
every field but ``seq_kind`` and ``seq_restart`` is ignored.

The register file sends the beats of every taken micro-op in issue order and
never leaves one out, even for a micro-op that faults or is killed. A beat may
be offered from the cycle after its micro-op is taken. The unit takes and
discards the remaining beats of a faulted or killed micro-op.

For unit-stride stores the byte mask is applied per byte. For strided and
indexed stores an element is active when the mask bit of its first byte is
set. An element that is not active writes nothing, is never translated and
never faults.

Index data
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rf_ix_valid``
     - in
     - An index beat is offered.
   * - ``rf_ix_ready``
     - out
     - Taken when valid and ready are both 1. Low in reset.
   * - ``rf_ix_data[511:0]``
     - in
     - Eight 64-bit unsigned byte offsets. Offset ``i`` of an indexed store
       is in beat ``i / 8``, bits ``64(i % 8)+63:64(i % 8)``.

Only indexed stores have index beats, ``ceil(vl / 8)`` of them, sent in issue
order like the data beats and under the same rule for faulted and killed
micro-ops. Only the low 48 bits of each offset are used.

Translation
-----------

Each active element is translated through a 16-entry fully associative
translation buffer. An entry maps one 4 KB page or one 2 MB page and holds a
write permission bit. Translation is in program order: an element, and every
element after it, waits while a translation ahead of it is incomplete.

.. list-table:: Page walker ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ptw_req_valid``
     - out
     - One-cycle request for the page that holds ``ptw_req_vpn``. At most
       one request is outstanding.
   * - ``ptw_req_vpn[35:0]``
     - out
     - Virtual address bits 47:12 of the missing piece.
   * - ``ptw_rsp_valid``
     - in
     - One-cycle answer to the outstanding request, at least one cycle
       after it.
   * - ``ptw_rsp_present``
     - in
     - The page is mapped.
   * - ``ptw_rsp_huge``
     - in
     - The mapping is a 2 MB page. Bits 8:0 of ``ptw_rsp_ppn`` are then
       ignored, and the page covers the aligned 2 MB that holds the address.
   * - ``ptw_rsp_writable``
     - in
     - The page may be written.
   * - ``ptw_rsp_ppn[35:0]``
     - in
     - Physical address bits 47:12.

A lookup that misses sends a request. An answer that is present is installed
in the next entry in round-robin order, whether writable or not. An answer
that is present and writable lets the element go on. An answer that is not
present or not writable makes the element fault.

A lookup that hits an entry without write permission removes that entry and
sends a request. The answer then decides as above. A page made writable since
its last walk therefore never faults again after a restart.

A flush micro-op clears every entry. It takes effect in program order, after
every element of the micro-ops ahead of it has been translated and before any
element of the micro-ops behind it. A refill can never meet a flush: the
flush waits behind the incomplete translation that sent the request, so the
answer is installed first and then cleared. A flush is reported complete. A flush that is killed is reported as not
performed and leaves the buffer as it was. The round-robin pointer moves one
entry for each install and does not move when an entry is removed.

The walker must answer every request exactly once. A walker answer with no
outstanding request, as after a reset of the ``clk`` domain, is ignored.

Lines and the L2 write port
---------------------------

Bytes are merged into lines of 64 bytes at 64-byte aligned physical
addresses. A line carries one micro-op's bytes of a contiguous run of its
elements. Lines are written to the L2 in program order: a line of an older
micro-op before any of a younger one, and within a micro-op in the order of
their first elements. Every byte of a line belongs to exactly one element.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l2_valid``
     - out
     - A line is written in this cycle.
   * - ``l2_addr[41:0]``
     - out
     - Physical line address, bits 47:6 of the byte address.
   * - ``l2_data[511:0]``
     - out
     - Line data, byte ``j`` in bits ``8j+7:8j``.
   * - ``l2_be[63:0]``
     - out
     - Byte enables. Only enabled bytes are written.
   * - ``l2_credit``
     - in
     - One-cycle return of one credit.

The unit starts with 16 L2 credits after reset and spends one for each line
that it writes. The L2 returns one credit, with a pulse on ``l2_credit``, for
each line that it has taken out of its queue. ``l2_valid`` is never 1 without
a credit, and a credit returned in one cycle may be spent from the next. A
line holds only active elements, so a line with no active element below the
fault index is dropped, and no line is written with every enable 0. Credits
returned during a reset of the ``clk`` domain are ignored, so the L2 side
must be reset or drained together with ``rst_n``.

A line of bytes that is written by two micro-ops is written twice, the older
micro-op's line first, so the younger one's bytes win. The same holds for two
elements of one indexed or strided store that overlap: they go to two separate
lines of the same address, written in element order, so the later element
wins. A store never merges bytes of two elements into one line byte.

Faults and kills
----------------

An element faults when its walk answer is not present or not writable. The
first active element of a micro-op that faults ends it: no element after it is
written, and the bytes of the faulting element are not written either, even
where its first piece lies in a page that translated. Every element before it
is written in full.

From the cycle in which a fault is resolved, every micro-op behind the
faulting one, whether taken before or after that cycle, is killed until the
unit takes a micro-op with ``seq_restart`` set. A killed micro-op writes
nothing and is reported as not performed. The micro-op with ``seq_restart``
and those after it run normally. ``seq_restart`` on a micro-op taken while no
fault is pending has no effect. The flag counts in the cycle the micro-op is
taken, so it may be raised on a micro-op already offered.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``flt_valid``
     - out
     - A micro-op is reported in this cycle.
   * - ``flt_tag[4:0]``
     - out
     - Its tag.
   * - ``flt_status[1:0]``
     - out
     - 0 complete, 1 faulted, 2 not performed.
   * - ``flt_index[10:0]``
     - out
     - For status faulted, the index of the faulting element. Otherwise 0.

Every taken micro-op is reported exactly once, in issue order, at most one a
cycle, no earlier than the cycle in which its last line is on ``l2_``. A
micro-op that writes no line (vl of 0, every element masked off, a flush, a
killed one, or a fault at its first active element) is reported without one.
Reports leave through a fixed pipeline of eight cycles. It starts at the
grant of the micro-op's last line, which is on ``l2_`` eight cycles later,
or, for a micro-op without lines, at the splitter's end message for it
(Ussuri-VSU plan, Commit). A report without lines therefore comes about five
cycles later than in release 1.0. The tag is free again, and ``seq_ready``
may rise, in the cycle after its report, so with 32 held and the issue queue
not full ``seq_ready`` is 1 in the cycle after the first report.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Traffic
     - Sustained rate
   * - unit-stride store of any alignment, L2 credit returned each cycle
     - one 64-byte data beat per cycle
   * - strided or indexed store, lines spread over the slices
     - four elements per cycle entering, or one line per cycle leaving where
       the elements make more lines than that
   * - strided or indexed store whose lines all fall in one slice
     - one line every two cycles
   * - strided store with a 64-byte stride
     - one line per cycle leaving, and at least two elements per cycle
       entering while the slices have room
   * - one-beat unit-stride stores back to back, each to the line after the
       previous one's, line-aligned, L2 credit returned each cycle
     - 64 bytes per cycle, one store a cycle
   * - the same stream, not line-aligned
     - 32 bytes per cycle, since each store writes two lines and the drain
       takes one line a cycle
   * - one-beat line-aligned stores back to back whose lines all fall in one
       slice (the same line again, or a 16 KB pitch)
     - 32 bytes per cycle, one line every two cycles
   * - the same, not line-aligned
     - 32 bytes per cycle, since each store's two lines are adjacent and so
       fall in two slices, and the drain takes one line a cycle
   * - one-beat line-aligned stores back to back with the hold limit of
       release 1.2.1 set
     - four stores every 19 cycles, release 1.0's rate of 13.5 bytes per
       cycle

Lines are spread over four slices by ``slice = (a[7:6] + a[9:8] + a[11:10] -
a[13:12]) mod 4`` of the virtual line address ``a``, so adjacent lines always
go to different slices. A slice takes at most one line per cycle. The
translator handles four pieces a cycle, where a piece is the bytes of one
element (for unit-stride, of one beat) in one line.

Register ring
-------------

The ring carries one register access at a time on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - An access is offered.
   * - ``ring_in_ready``
     - out
     - Taken when valid and ready are both 1. Low while the ring domain is in
       reset, and from the cycle after an access is taken through the cycle
       in which it comes out on ``ring_out_``, and 1 in the next.
   * - ``ring_in_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``ring_in_addr[7:0]``
     - in
     - Bits 7:5 select the node (0 splitter, 1 to 4 slices 0 to 3, 5 top),
       bits 4:0 the register.
   * - ``ring_in_data[31:0]``
     - in
     - Write data.
   * - ``ring_out_valid``
     - out
     - The access is complete, for one ``ring_clk`` cycle.
   * - ``ring_out_write``, ``ring_out_addr[7:0]``
     - out
     - As taken.
   * - ``ring_out_data[31:0]``
     - out
     - Read data, or the write data as taken. 0 for a read with an error.
   * - ``ring_out_error``
     - out
     - The access was not performed: no node or register has its address,
       or the register is in the ``clk`` domain while that domain is in
       reset. An access to a ``clk`` register taken in the first three
       ``ring_clk`` cycles after ``rst_n`` rises may still be refused.

.. list-table:: Registers of every node
   :header-rows: 1

   * - Register
     - Domain
     - Access
     - Reset
     - Contents
   * - 0 ``ID``
     - ring
     - read (writes are ignored)
     - constant
     - bits 31:16 0x5653, bits 10:8 node number, bits 3:0 ``LANES``,
       the pieces translated per cycle, which is 4 in this build
   * - 1 ``CONTROL``
     - clk
     - read, write
     - 0x1
     - bit 0 counters run. Writing 1 to bit 1 clears the node's counters;
       it reads as 0. Bit 2, at the splitter node from release 1.2.1, is the
       hold limit (Sequencer issue) and resets to 0. Bit 2 reads 0 and
       ignores writes at the slice and top nodes, and at every node before
       release 1.2.1. Bits 31:3 read 0 and ignore writes.
   * - 2 to 5 ``COUNT0`` to ``COUNT3``
     - clk
     - read
     - 0
     - 32-bit event counters that count while bit 0 of ``CONTROL`` is set and
       wrap. Writes are ignored.

.. list-table:: Counters
   :header-rows: 1

   * - Node
     - ``COUNT0``
     - ``COUNT1``
     - ``COUNT2``
     - ``COUNT3``
   * - splitter
     - micro-ops taken
     - cycles in which pieces were sent to the slices
     - walk requests
     - micro-ops that faulted
   * - slice
     - lines closed
     - lines parked
     - lines read for the L2 (a dropped line is not counted)
     - cycles a closed line waited for the data macros
   * - top
     - lines written to the L2
     - reports
     - cycles a grant waited for an L2 credit
     - lines trimmed or dropped

A ``clk`` register is reached by a request and acknowledge handshake through
two-flop synchronizers, so an access takes a few ``ring_clk`` cycles more than
an ID read. Any write to ``CONTROL``, whatever its value, drops the counter
events of its ``clk`` cycle at that node.

Resets of one domain
--------------------

``rst_n`` alone: every micro-op held is lost without a report, and every line
that is not yet on ``l2_`` is lost. ``seq_ready``, ``rf_st_ready`` and
``rf_ix_ready`` are 0 and ``l2_valid``, ``flt_valid`` and ``ptw_req_valid``
are 0 from the third ``clk`` edge after ``rst_n`` falls until the third edge
after it rises, and the three readies are 1 from that edge on. After that the unit is as after power-up: 16 L2 credits, tag
0 next, the translation buffer empty, the counters 0 and ``CONTROL`` 0x1, so
the hold limit of release 1.2.1 is off. A chip that uses the limit must write
it again after every ``rst_n``, before the sequencer issues, since the write
reaches the ``clk`` side only some ``ring_clk`` cycles after ``seq_ready``
rises. The
sequencer, register file, page walker and L2 port of this unit must be reset
with it. The ring keeps running: an ID read completes normally, and an access
to a ``clk`` register completes with ``ring_out_error`` set and is not
performed. An access that was waiting on the ``clk`` side when the reset came
completes the same way. An access to a ``clk`` register taken in the first
three ``ring_clk`` cycles after ``rst_n`` rises may still be refused.

``ring_rst_n`` alone: the access on the ring, if any, is lost and never comes
out. ``ring_in_ready`` and ``ring_out_valid`` are 0 while the ring domain is in
reset, and ``ring_in_ready`` is 1 from the first cycle after it. A write that
had reached the ``clk`` side before the reset may have been performed. Stores are not affected. The first access taken after the reset
ends completes normally.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two micro-ops write one line
     - two L2 writes, the older first
   * - two elements of one store overlap (indexed, or a stride below the
       element width)
     - two L2 writes of that line, the lower element index first
   * - park write and drain read on the same slice's data macros in one cycle
     - the read goes first, the closed line waits in the park queue, and the
       slice takes no new line from the splitter while that queue is full.
       Order at the L2 is unchanged.
   * - grant against a line that is still open or in the park queue
     - the arbiter grants nothing until that line is parked, since it may be
       older than every parked line
   * - micro-op offered with 32 held, or with four in the issue queue
     - waits with ``seq_ready`` at 0 until a tag is free and the queue has
       room
   * - ring access to a ``clk`` register during a ``clk`` reset
     - error, not performed
   * - refill answer against a flush
     - cannot meet: the answer is installed and then cleared
   * - stream whose lines all fall in one slice
     - one line every two cycles, since each line needs a write and a read of
       the same single-port macros
