Ussuri-VSU plan
===============

Ussuri-VSU is built as one top level, ``vsu``, and two hardened partitions:
the splitter ``vsu_splitter``, placed once at the west end, and the
line-buffer slice ``vsu_slice``, placed four times. Every figure in this
document that rests on the abstract SRAM models is an estimate.

Partition ports
---------------

The partitions are joined by the buses below. Widths are for ``LANES`` = 8.
Every partition output leaves from a register, except ``gnt_``, which is the
same-cycle answer to ``hd_``. Edge numbers count ``clk`` rising edges; a
signal "at edge E" is the output of a register loaded at edge E.

Broadcast (``bc_``), splitter to every slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter sends one batch of pieces a cycle. A batch belongs to one
micro-op. The shared fields go to every slice, and each slice gets only its
own copy of the per-slice fields.

.. list-table:: Shared fields
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bc_valid``
     - 1
     - the lane or beat fields below carry pieces
   * - ``bc_tag``
     - 2
     - micro-op tag of the batch
   * - ``bc_unit``
     - 1
     - 1 for a unit-stride beat, 0 for lanes
   * - ``bc_eew``
     - 2
     - element width code (lanes)
   * - ``bc_rot``
     - 6
     - unit-stride: byte ``i`` of the beat goes to line byte
       ``(i + bc_rot) mod 64``
   * - ``bc_data``
     - 512
     - unit-stride: the beat as taken. Lanes: lane ``k`` in bits
       ``64k+63:64k``, pre-rotated so that lane byte ``p`` is the element
       byte destined for a line byte ``b`` with ``b mod 8 = p``
   * - ``bc_mask``
     - 64
     - unit-stride: byte mask of the beat as taken, with bytes that are not
       sent cleared. Lanes: 0
   * - ``bc_lane``
     - 12 per lane
     - lane ``k`` in bits ``12k+11:12k``: bit 0 valid, bits 6:1 offset of the
       element's first byte in its line, bits 8:7 slice of the first piece,
       bit 9 the element crosses into the next line, bits 11:10 slice of
       that second piece

.. list-table:: Per-slice fields, for slice ``s``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bc_hit``
     - 1
     - slice ``s`` takes pieces in this cycle
   * - ``bc_new``
     - 1
     - with ``bc_hit``: the pieces start a new open line
   * - ``bc_close``
     - 1
     - without ``bc_hit``: the open line closes
   * - ``bc_upper``
     - 1
     - unit-stride: 1 takes rotated bytes ``bc_rot`` to 63, 0 takes 0 to
       ``bc_rot - 1``
   * - ``bc_addr``
     - 42
     - physical line address, with ``bc_new``
   * - ``bc_first``
     - 11
     - first element of the new line, with ``bc_new``
   * - ``bc_last``
     - 11
     - last element of the line after this cycle's pieces, with ``bc_hit``

A slice holds at most one open line and closes at most one line a cycle. In
each cycle it does one of four things: nothing, merge its pieces into the open
line (``bc_hit``), close the open line and start a new one with its pieces
(``bc_hit`` and ``bc_new``), or close the open line (``bc_close``). A closed
line enters the park queue. In lane mode, lane ``k`` gives slice ``s`` the line
bytes ``b`` for which ``(b - offset) mod 64`` is below the element width, with
``b >= offset`` for its first piece (slice in bits 8:7) and ``b < offset`` for
its second (slice in bits 11:10, bit 9 set). Byte ``b`` takes bit field
``8(b mod 8)+7:8(b mod 8)`` of that lane. The splitter never sends a slice two
lanes that cover one byte, nor a byte that its open line already holds.

The splitter closes a slice's line when the next piece for that slice belongs
to another line or would overwrite a byte already in it, when a piece of a
later element goes to another slice, at the end of the micro-op and on a fault.
The close is the ``bc_new`` of the next piece, or a ``bc_close`` in a later
cycle in which that slice takes no piece.

Fault broadcast (``fb_``), splitter to every slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fb_valid``
     - 1
     - one cycle: a fault was resolved
   * - ``fb_tag``
     - 2
     - its micro-op
   * - ``fb_trim``
     - 1
     - the faulting element's first piece was sent
   * - ``fb_lo``, ``fb_hi``
     - 6 each
     - the bytes of that piece in its line, ``fb_lo`` to ``fb_hi``

The splitter's fault register is loaded at the edge that ends the cycle of
the walk answer that resolves the fault. ``fb_`` leaves a register one edge
later, and the slice's fault register is loaded one edge after that, two
edges after the splitter's. A slice keeps the last range and clears those byte
enables of a line granted with ``gnt_trim``.

Progress (``cp_``), splitter to the commit arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cp_valid``
     - 1
     - a message for ``cp_tag``
   * - ``cp_tag``
     - 2
     - micro-op tag
   * - ``cp_passed``
     - 12
     - every element below this index has passed translation and is in its
       slice
   * - ``cp_end``
     - 1
     - no further line of this micro-op will be sent
   * - ``cp_status``
     - 2
     - with ``cp_end``: 0 complete, 1 faulted (the fault index is
       ``cp_passed``), 2 killed
   * - ``cp_lines``
     - 13
     - with ``cp_end``: the number of lines of the micro-op

A ``cp_`` message leaves the splitter's register two edges after the
broadcast register held the last piece it covers, passes a register in
channel c1, and is loaded by the arbiter one edge later. The slice's ``hd_``
shows a merged piece's line one edge after the merge, so the arbiter never
sees a passed pointer ahead of the lines behind it.

Credits (``cr_``), every slice to the splitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice sends ``cr_slot`` (one slot freed, after its drain read or drop)
and ``cr_park`` (one park queue entry freed, after its park write), each a
one-cycle pulse from a register. The splitter starts with 64 slot credits and
4 park credits for each slice, and spends one of each for every line that it
closes.

Completion (``flt_``), arbiter to the splitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flt_valid`` and ``flt_tag`` are the arbiter's report, the same signals as
the top's ``flt_`` ports. They free the tag in the splitter.

Head and grant (``hd_``, ``gnt_``), each slice and the arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``hd_valid``
     - slice out
     - the slice holds a line (open, in the park queue or parked)
   * - ``hd_ready``
     - slice out
     - its oldest line is parked
   * - ``hd_full``
     - slice out
     - the park queue is full
   * - ``hd_tag``, ``hd_first``, ``hd_last``
     - slice out
     - tag, first and last element of the oldest line
   * - ``gnt_valid``
     - slice in
     - the oldest line is granted in this cycle
   * - ``gnt_trim``, ``gnt_drop``
     - slice in
     - with ``gnt_valid``: clear the fault range, or drop the line

``hd_`` leaves registers in the slice. The arbiter answers in the same cycle,
and the slice loads its grant register and the next head into ``hd_`` at the
end of that cycle, so that a grant in one cycle presents the next head in the
next. A granted line that is not dropped is read from the data macros
``slice_id + 1`` cycles after the grant cycle.

Drain line (``dr_``), each slice to the top's drain chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dr_valid``, ``dr_addr[41:0]``, ``dr_be[63:0]`` and ``dr_data[511:0]`` (619
bits) leave a register in slice ``k`` at edge ``g + 3 + k``, where ``g`` is
the grant cycle. The top's drain station in channel ``ck`` loads it at
``g + 4 + k``, each further station one edge later, and the L2 register in the
east region at ``g + 8``, so every line is on ``l2_`` eight cycles after its
grant, whatever its slice.

Register ring (``ring_``), node to node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has ``ring_in_`` and ``ring_out_`` ports carrying ``valid``,
``write``, ``addr[7:0]``, ``data[31:0]``, ``done`` and ``error``, on
``ring_clk``. A node passes a packet on one edge after taking it, or holds it
while the access it addresses completes, and then sets ``done``. The chain
runs from the top's ring input through the splitter, slices 0 to 3 and the top
node to the ring output. The top node sets ``error`` on a packet that no node
has done.

Clocks, resets, test and straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition has ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. The slice has seven
chains (six for ``clk``, one for ``ring_clk``), the splitter eight (seven and
one), and the top's own logic six (five and one). The top's ``scan_in[41:0]``
gives bits 5:0 to the top, 13:6 to the splitter, and seven bits to each slice
from bit 14 up, in slice order. The slice's ``slice_id[1:0]`` input is tied in
the top.
