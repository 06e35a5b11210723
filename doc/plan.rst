Ussuri-VSU plan
===============

Ussuri-VSU is built as one top level, ``vsu``, and two hardened partitions:
the splitter ``vsu_splitter``, placed once at the west end beside the
register file, and the line-buffer slice ``vsu_slice``, placed four times to
its east. The ports of ``vsu`` and its behaviour are specified in
doc/interface.rst. This document gives the partitions, their buses and the
budgets that the layout is built to. Every figure in it that rests on the
abstract SRAM models is an estimate.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Signal layers
     - Supply straps and pins
     - Utilization at freeze
   * - top
     - ``vsu``
     - 1
     - M2 to M7
     - M8 and M9
     -
   * - splitter
     - ``vsu_splitter``
     - 1
     - M2 to M6
     - M5 and M6, pins on M6
     - 58%
   * - slice
     - ``vsu_slice``
     - 4
     - M2 to M5
     - M5, pins on M5
     - 48%

The partitions are instantiated with no parameter override. ``LANES`` (in
rtl/vsu_config.vh) sets the elements translated per cycle and scales the
splitter's address generators and translation ports and the slice's lane
placement network.

Data flow
---------

A store micro-op is taken from the sequencer into the splitter's issue queue
with a 5-bit tag, and its data and index beats into input registers. The
splitter generates the element addresses of ``LANES`` elements a cycle
(strided and indexed) or one 64-byte beat (unit-stride), breaks them into
pieces at line boundaries, translates the pieces in order, and steers them to
the four slices by the line hash. A batch of pieces goes to all slices at once
on the broadcast bus. Each slice merges its pieces into its open-line
register, closes the line by the rules below, and parks closed lines in its
SRAMs. The commit arbiter in the top takes the oldest line over all four
slices in program order and grants it, and the slice sends the line down the
drain chain to the L2 port.

.. list-table:: Pipeline of a data beat
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - input registers for store data, index data and micro-op
     - splitter, west
   * - 2
     - element address generation
     - splitter
   * - 3
     - line and page break, translation lookup, first fault, steering
     - splitter
   * - 4
     - broadcast register
     - splitter, east edge
   * - 5
     - slice input station (all four slices take the same batch)
     - slice, west edge
   * - 6
     - rotate or lane placement into the open-line register
     - slice

A beat is in the farthest slice's open line six edges after it is taken at the
west port, one edge inside the bound of seven. The broadcast crosses up to
three slices in one cycle with no register between, repeated in the channels.
A fault is resolved in the cycle of the walk answer that decides it. The
splitter's fault register is loaded at the end of that cycle, ``fb_`` one edge
later and every slice's fault register one edge after that, three edges after
the answer and inside the bound of four. Both bounds are held by simulation
assertions in the RTL on each partition's share and on the top's wiring, and a
planted extra register on either path makes the bench fail
(tests/faults/).

Issue queue
~~~~~~~~~~~

The splitter gives each taken micro-op the next 5-bit tag, from 0 after reset
and wrapping from 31 to 0, and the micro-op is held until its report on
``flt_``, 32 at most. The micro-op's fields (kind, width, vl, base, stride and
a kill mark) are needed only until its address generation ends, so they are
kept with the tag in an issue queue of four entries rather than by tag. An
entry is taken at issue and freed in the cycle the micro-op's last window
leaves the address generator. A micro-op waiting on a page walk keeps its
entry until the walk answers, and a faulted one until its remaining store and
index beats have been taken and dropped. Fields kept by tag until the report,
as in release 1.0, would need 32 entries and about 3,200 more flops (design
review, V1).

``seq_ready`` leaves a register. It is 0 in reset, while 32 micro-ops are
held and while the queue holds four. The splitter counts held micro-ops up at
issue and down at each report, and a tag is free again in the cycle after its
report.

A resolved fault puts the splitter in kill mode until it takes a micro-op
with ``seq_restart``. The micro-ops in the queue behind the faulted one, and
every one taken in kill mode, carry a kill mark. A killed micro-op sends no
piece, drops its beats, and ends with a ``cp_`` end message of status killed
and no lines, so the arbiter learns of the kill from that message and keeps no
kill state of its own. The faulted micro-op's remaining beat counts are copied
at the fault, and its entry is freed once they have been taken and dropped.

Lines
-----

A line holds one micro-op's bytes of a contiguous run of its elements, in one
64-byte physical line. The splitter closes a slice's open line when the next
piece for that slice belongs to another line, when that piece would overwrite
a byte already in the line, when a piece of a later element goes to another
slice, at the end of the micro-op and on a fault. Only the lines that the
latest batch reached can still be open, and every other line is older than
them and closed. Every byte of a line therefore belongs to exactly one
element, and a line's first and last element indices bound exactly the
elements it holds.

A closed line waits in the slice's four-entry park queue until it is written
to its slot: data in the two 64x256 single-port macros (one word each), byte
enables and metadata (line address, first and last element) in the two 64x64
register files, and the 5-bit tag in flops, 320 a slice. The park queue
entries and the two head entries carry the tag too. The 64 slots form a
circular buffer. A drain read has priority over a park write on the data
macros. The splitter holds two credit counts for each slice, free slots (64)
and free park queue entries (4), spends one of each for every line it closes,
and gets them back on ``cr_slot`` and ``cr_park``.

The park queue covers the credit round trip. A close is decided in the
steering stage (edge 3), the line is in the park queue at edge 6 and written at
the earliest at edge 7, and its ``cr_park`` pulse leaves a register loaded at
that same edge. The pulse reaches the splitter's counter at edge 8, so the
entry can be spent again in the steering stage that ends at edge 9, six cycles
after it was spent. Each drain read ahead of the write adds a cycle.

A stream that falls in one slice needs a write and a read of the same
single-port macros for each line, so it runs at one line every two cycles at
best. A line is read ``3 + slice_id`` cycles after its park write at the
earliest, since ``hd_ready`` follows the write by one edge, the grant comes in
the next cycle and the read ``slice_id + 1`` cycles after the grant. If the
splitter spent four entries in four cycles in a row, the four lines would be
written, granted and read as a group, and each group's writes would wait behind
the reads of the group before. Four lines would then take ``7 + slice_id``
cycles and no fewer than eight, 0.44 lines a cycle in slice 2 and 0.40 in slice
3, and only a queue of ``3 + slice_id`` entries, six for slice 3, would keep
one line every two cycles. The splitter therefore lets a new piece spend a
slice's park credit in two cycles in a row only while at least three of its
entries are free. The lines of such a stream then enter the park queue every
other cycle, writes and reads alternate, and four entries keep one line every
two cycles in every slice. A close without a piece, as at the end of a
micro-op, is not held back. A stream spread over all slices gives each slice a
line every four cycles, which two entries already cover.

Commit
------

Each slice shows its oldest line on ``hd_``, wherever that line is, with
``hd_ready`` only once it is parked. The arbiter orders the four heads by
micro-op age, then first element, then slice index, and takes the oldest. A
head's age is its tag less the oldest held tag, mod 32, a 5-bit subtract for
each head. The arbiter grants that line only if it is parked, its slice's
park queue is not full, and its elements have passed translation or its
micro-op has ended faulted. A line of the faulted micro-op is sent whole when
its last element is below the fault index, trimmed when only its first
element is, and dropped otherwise. A line that is sent needs one of 16 L2
credits. The grant returns to the slice in the same cycle, where it is
registered, and the next head is on ``hd_`` in the next cycle.

Pieces pass translation in program order and ``cp_`` messages come in tag
order, so the arbiter keeps one frontier rather than progress for each tag.
The passed count is the number of held micro-ops, from the oldest on, whose
end message has come (all their elements passed, or they ended faulted or
killed). A head whose age is below the passed count has passed in full. The
micro-op at the frontier, the oldest plus the passed count, has passed below
the element pointer of its latest ``cp_`` message, and a head younger than the
frontier waits. At most one held micro-op is faulted, since a fault kills
every younger one and the restart is issued only after the faulted report, so
one fault record serves. A killed micro-op never has a line in the slices,
because the window register stalls on the walk and no younger piece is
broadcast before the fault resolves.

.. list-table:: State of the commit arbiter
   :header-rows: 1

   * - Register
     - Contents
     - Place
   * - oldest tag
     - tag of the oldest held micro-op, one up at each report
     - c2
   * - passed count
     - 0 to 32, held micro-ops from the oldest on that have ended
     - c2
   * - passed pointer
     - element pointer of the frontier's latest ``cp_`` message
     - c2
   * - fault record
     - tag and faulting element index, set by a faulted end message and
       cleared at that micro-op's report
     - c2
   * - end records
     - 32, by tag: status and the cumulative line count, modulo 2048, at the micro-op's
       end, written in tag order by end messages and read in tag order at
       completion
     - north margin
   * - line and grant counts
     - lines of every ended micro-op, from ``cp_lines``, and lines granted
     - north margin
   * - report pipeline
     - completed micro-ops, one taken a cycle, with their status
     - north margin
   * - L2 credits
     - 16 after reset
     - c2

A granted line is read ``slice_id + 1`` cycles after its grant, leaves the
slice's drain register at edge ``g + 3 + slice_id`` and joins the drain chain
at its channel's station, so every line reaches the L2 register eight edges
after its grant cycle and lines leave in grant order. The L2 credit round
trip is eleven cycles (the line on ``l2_`` eight cycles after its grant, the
credit back one cycle later at the earliest, one register in the east region
and the arbiter's counter), so 16 credits sustain a line a cycle with five
cycles of L2 latency to spare.

Grants go in tag order, so a micro-op's lines are all granted once the
count of granted lines reaches the cumulative count in its end record. The
micro-op is then complete and enters the report pipeline, which takes one
completed micro-op a cycle. From a micro-op's last grant to its report on
``flt_`` is eight cycles (the grant register, the grant count, five pipeline
stages and the ``flt_`` register), so the report comes in the cycle of its
last line on ``l2_``. With a micro-op finishing every cycle, eight are in
that delay at once. A micro-op without lines is complete once its end record
is written and takes the same pipeline, so its report leaves ``flt_`` seven
cycles after its end message reaches the top, five cycles later than in
release 1.0. The report also lowers the splitter's held count, which needs
``flt_valid`` alone.

The record of the next micro-op to complete, and of the one after it, is read
into a register a cycle ahead, with a record written in that cycle taken from
the message itself. The completion loop (the completed tag, the comparison of
the grant count with the record, and the step to the next tag) therefore holds
no 32-entry read. With the read inside it the loop took 1,177 ps of the
1,250 ps cycle at the top's first global route.

A micro-op holds its tag from issue until the cycle after its report. A
one-beat unit-stride store, measured in simulation on release 1.0 with its
beat offered in the cycle after issue and an L2 credit returned every cycle,
holds its tag for 19 cycles, counted from the edge that takes it (edge 0).
The report pipeline keeps the report in the cycle of the line on ``l2_``, so
the lifetime stays 19 cycles. A stream of such stores at one a cycle
therefore holds 19 tags at once, which 32 tags cover with 13 to spare. The
four tags of release 1.0 carried four such stores every 19 cycles, 13.5
bytes a cycle. Of these cycles, the close at edge 4 is the one that a line
closed by the end of its micro-op takes beyond a line closed by the next
piece, since ``bc_close`` comes in a cycle without ``bc_hit``.

.. list-table:: Tag lifetime of a one-beat store
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - data beat in the input register
   * - 2
     - element address generation
   * - 3
     - translation and steering, the piece in the steering register
   * - 4
     - piece in the broadcast register, the close of the line in the steering
       register
   * - 5
     - piece in the slice input station, ``bc_close`` on the broadcast
   * - 6
     - piece merged into the open line, the close in the input station
   * - 7
     - line in the park queue
   * - 8
     - park write
   * - 9
     - ``hd_ready``, with the grant in the next cycle
   * - 17
     - line on ``l2_`` eight edges after the grant cycle, report on ``flt_``
   * - 18
     - tag free, ``seq_ready`` high
   * - 19
     - the tag taken again

Rules settled by the protocol models
------------------------------------

Writing the Murphi models of the commit protocol (doc/protocol_models.rst)
needed these rules, which the RTL follows.

- The end message on ``cp_`` has the timing of the passed pointer: it leaves
  the splitter no earlier than two edges after the broadcast register held
  the last piece or close of its micro-op, and so for a faulted micro-op at
  least two edges after the slices' fault registers are loaded.
- A line is eligible when its last element is strictly below the passed
  pointer, or when its micro-op has ended faulted or killed.
- Two heads of one micro-op with the same first element (the two pieces of
  an element that crosses a line) go in slice order. They hold different
  line addresses, so their order at the L2 is free.
- A dropped line takes no L2 credit. It passes the same ``slice_id + 1``
  cycles as a read and frees its slot in the cycle its read would take, so
  slots are freed in grant order and ``cr_slot`` pulses at most once a cycle.
- A killed micro-op never has a line, since translation is in order.
- One fault register in each slice is enough, because a second fault is
  resolved only after the restart, which follows the report of the first
  fault and so the read of its trimmed line.

Register ring
-------------

One ring node stands in the splitter, in each slice and in the top (nodes 0
to 5), each with its ID, CONTROL and four counters. The ring runs on
``ring_clk``. A node reaches its ``clk`` registers by a four-phase request and
acknowledge handshake through two-flop synchronizers, with address, data and
read data held while the request or acknowledge is high, and it sees its
``clk`` domain's reset through a third synchronizer. The ``clk`` side takes
no access while its domain is in reset, so read data keeps its value until
the ring side finishes the access or gives it up. Only one access is on
the ring at a time, so the nodes need no flow control between them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 1.25 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 40 ps for setup and 8 ps for hold in both modes, with 5% OCV on
cells and nets and 10% on the SRAM macros, which have a typical view only.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF. In ``func``,
``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and both clocks
run at 100 MHz.

Every partition and the top take ``rst_n`` and ``ring_rst_n`` through their
own reset synchronizers, plain two-flop synchronizers for both assertion and
release, so that no register sees a reset edge at an arbitrary time. All other
registers reset synchronously. ``test_mode`` bypasses each synchronizer with
its reset port. The minimum reset lengths in doc/interface.rst follow from the
synchronizers and the ring handshake. For ``rst_n``: three ``clk`` edges to
enter reset, three ``ring_clk`` edges for the ring node to see it, one to drop
a pending request and three ``clk`` edges for that fall to reach the ``clk``
side, about 50 ns, rounded up to 64 ``clk`` cycles. For ``ring_rst_n``: three
``ring_clk`` edges, then three ``clk`` edges for the request to fall and three
``ring_clk`` edges for the acknowledge to fall back, rounded up to six
``ring_clk`` cycles.

Floorplan, pins and buses
-------------------------

The floorplan is derived in doc/floorplan.rst and the bus plan, with the M6
track budget over each slice, is generated into doc/bus_plan.rst from the
latest build. Each partition is 140 um tall, and its width follows from its
synthesized area at the utilization of the Levels table (outline derived by
flow/common/outline.tcl).

Channel c2 holds slice 2's drain station, the broadcast repeaters and the
arbiter, and was about 60% full after repair in release 1.0. In release 1.1
it keeps only what the head-to-grant loop needs: head ordering, the frontier
and fault compares, and the grant. The end records and the report pipeline,
written from ``cp_`` and read towards ``flt_``, are outside the loop and stand
in a region of their own in the north margin beside the ``flt_`` pins, since
in c2 they would bring it near 85% under the full M6 bus (design review, V2).
The top's first global route of release 1.1 reports the overflow and the
density of c2 (runs/RECORD.rst, Release 1.1).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The core of a partition is 137.7 um tall, 510 rows of 0.27 um inside a
margin of 1.08 um. Its width is the macro area plus the synthesized cell area
over the utilization, divided by that height, with every flop counted as its
scan flop. The die's width is rounded up to a multiple of 0.432 um, where the
site and M5 track grids meet at both edges. The top's die follows from the
partitions' widths, the four 9.936 um channels, the 5 um register-file margin,
the 16 um east region and the 5 um margins north and south (doc/floorplan.rst).

.. list-table:: Outline of each level at RTL freeze, LANES = 4
   :header-rows: 1

   * - Level
     - Cell area, synthesized (um2)
     - Macro area (um2)
     - Utilization
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - slice
     - 3,459.8
     - 3,580.4
     - 48%, 47.7% on the rounded core in release 1.0
     - 78.624 x 137.700
     - 80.784 x 140.000
     - 11,309.8
   * - splitter
     - 5,488.1
     - none
     - 58%, 57.7% on the rounded core
     - 69.120 x 137.700
     - 71.280 x 140.000
     - 9,979.2
   * - top
     - 2,649.5 routed
     - five partitions
     -
     -
     - 455.382 x 150.120
     - 68,361.9

Release 1.1 keeps these outlines, since the chip has placed the unit by
them. The slice's 64 slot tags grow by 192 flops, which with their enables
add about 110 um2 of cells and take the slice from 47.7% to about 49.2% on
its rounded core, an estimate (design review, V4). The park queue, head and
station tags add a few flops more. Keeping 48% would widen each slice by four
0.432 um steps and the die by about 7 um. The measured utilization of release
1.1 is stated beside release 1.0's 48% in the README's Status and in
runs/RECORD.rst, Release 1.1, from ``make check-utilization``.

.. list-table:: Signal pins per edge
   :header-rows: 1

   * - Level
     - West
     - North
     - East
     - South
   * - slice
     - 1,375 (``bc_`` 707, ``fb_`` 14, ``gnt_`` 3, ``hd_`` 30, ``dr_`` 619,
       ``cr_`` 2)
     -
     -
     - 110 (clocks, resets, test, scan 14, ``slice_id``, ring 88)
   * - splitter
     - 1,092 (``rf_st_`` 578, ``rf_ix_`` 514)
     - 192 (``seq_`` 115, ``ptw_`` 77)
     - 966 (``bc_`` 911, ``fb_`` 14, ``cp_`` 32, ``cr_`` 8, ``flt_`` 1)
     - 112 (clocks, resets, test, scan 18, ring 88)
   * - top
     - 1,092
     - 211 (``seq_``, ``ptw_``, ``flt_`` 19)
     - 620 (``l2_``)
     - 178 (clocks, resets, test, scan 86, ring 86)

The counts include release 1.1's 5-bit ``bc_tag``, ``hd_tag``, ``cp_tag`` and
``flt_tag``, three pins more for each than release 1.0, and the splitter's
``flt_`` input is ``flt_valid`` alone. The slice's west edge
takes its pins on M4 in 140 um, one pin for every two tracks of the 0.048 um
pitch, with the ``bc_`` and ``dr_`` bits in bit order at the same y in every
slice.

Budgets
-------

The port budgets of both partitions are derived from the top's and from the
edge timing above in doc/port_budgets.rst. The same-cycle head-to-grant loop
is the one path that crosses both levels within a cycle. Of its 1,250 ps, the
slice keeps 200 ps for the ``hd_`` register and 210 ps behind ``gnt_``, and
the top keeps 840 ps for about 230 um of wire each way to slice 0 and the
arbiter's logic, which synthesis holds to 400 ps because it cannot see the
wire (constraints/vsu/synth.sdc). The broadcast leaves the splitter's
register and reaches slice 3's input station in the same cycle, across three
slices and four channels, with 900 ps of the period allowed for it. Both
figures were moved from the top to the slice after the top's first placement
showed the slack. Measured
slacks of both, at placement, are in runs/RECORD.rst.

In release 1.1 the arbiter's part of the loop takes a 5-bit age subtract for
each head and the frontier and fault compares in place of release 1.0's reads
of per-tag state, under the same 400 ps. ``make flat-timing``
(doc/flat_timing.rst) times the loop again on the release 1.1 build.

Clock latency
-------------

Insertion delay from ``clk`` is at most 595 ps to every flop and SRAM, and
skew at most 100 ps, across both levels. Every partition's tree is built to
one latency of about 280 ps at SS from its clock pin, and the top's tree
reaches each partition's clock pin at about 280 ps, leaving 35 ps of the
insertion limit for the spread between them. The skew budget is shared as
40 ps inside a partition, 40 ps across the top's tree to the partition pins
and the top's own registers, and 20 ps between the partitions' trees.
Because each level's port budgets count from its own mean clock, skew between
levels is seen only in flat timing, and partition inputs keep a 20 ps hold
margin for it.

Power and IR drop
-----------------

Static IR drop is at most 2.5% per rail over both levels, shared as 1.5% in
the top and 1.0% in each partition. The chip's pads are modelled as 16 um
footprints, 50 um apart on each rail, VDD at odd and VSS at even multiples of
25 um along the row. Each partition's own IR run is fed only where the top's
M8 straps cross its supply pins (scripts/power_sources.py writes those points
from the top's grid as built), so that the drop it reports is the one it sees
under the top. Each 64x256 macro draws 3 mW and each 64x64 macro 1.5 mW, 36 mW
for the 16. These are the figures of the plan. Sign-off's power run, from the
bench's activity on the macros' Liberty, puts 5.3 mW on each data macro and
5.9 mW on each register file of a slice, so its drops are about four times
those of the stated figures at the files. Every drop here rests on the
abstract macro models and is an estimate.

The kit's resistances, as sign-off's drop analysis takes them, are 0.487
ohm a square on M4, 0.463 on M5, 0.38 on M6, 0.401 on M7 to M9, and 11.8,
8.2, 8.2 and 6.3 ohm a cut on V4, V5, V6 and V7 to V8.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Slice
     - Splitter
   * - M9
     - four 2 um straps 4.2 um apart under each pad, a bundle every 25 um
     - none
     - none
   * - M8
     - pairs 1.98 um wide, 1 um apart, every 10 um, one pair astride the
       partitions' centre line
     - none
     - none
   * - M7
     - 0.544 um straps over the splitter, 5.4 um apart
     - none
     - none
   * - M6
     - via pads only
     - none
     - 0.288 um straps, 5.4 um apart, the supply pins
   * - M5
     - 0.216 um straps, 5.4 um apart, over the top's cells
     - 0.408 um pairs, 5.4 um apart, and pairs half-way between them over
       each register file, the supply pins
     - 0.408 um pairs, 10.8 um apart
   * - M1, M2
     - rails
     - rails
     - rails

M8 may be at most 2 um wide and M9 too, so the pads land on bundles rather
than one wide strap. Release 1.3 takes M9 to that limit and M8 to 1.98 um,
from 1.8 and 1.6 um, halves the pitch of the M8 pairs from 20 um and that of
the M7 straps over the splitter from 10.8 um, for the grade's power: at 1111 ps the first implementation's splitter drew
16.64 mW and dropped 0.98% against its 1.0%, and the top's 1.38% of release
1.2 scales to about 1.55% against its 1.5%. With the wider straps alone the
routed top at the grade dropped 1.56%, since the analysis loads each slice at
one node of its M5 pin straps, whose current leaves through the stacks at the
M8 crossings; the pairs at 10 um give those straps twice the stacks
(runs/RECORD.rst, Release 1.3, The top's drop at the grade). The stacks from
M5 to M8 keep to seven rows of cuts, since an M6 pad as tall as the 1.6 um
strap breaks M6's limit of 640 nm across its direction. Their M6 pads, 0.52 um
tall, take 27 bands of M6 over each slice at 10 um, 267 of its 2188 tracks
with a track's spacing either side, and slice 0's buses use 81% of the 1921
left (Ussuri-VSU bus plan, M6 tracks).

Register files of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register file is 8.36 by 28 um. Its supply pins are 18 bars of each net on
M4, 0.096 um wide and 8.17 um long across the file. At 1.5 mW a file draws
2.14 mA, 0.119 mA a bar. Fed from one end, a bar drops half its current
times its 41 ohm, 2.5 mV, and the one V4 via at the crossing about 0.7 mV. A
single 0.408 um M5 strap (1.13 ohm/um) carries the file's whole current for
about 12 um between the M8 crossings beside it, 3.6 mV. The regular pairs,
10.8 um apart, cross a file once at most, so the earlier grid gave about
6.8 mV (0.97%) at the stated power, 27 mV at sign-off's power, where its run
read 21.1 mV (3.01%) on VSS of the byte-enable file.

Pairs every 2.7 um over each file, the regular ones and those between them,
cut a bar's run to 1.35 um (0.2 mV), give each bar three or four vias
(0.24 mV) and split the current over three straps or more (1.0 mV), 1.45 mV
(0.21%) at the stated power and 5.7 mV at sign-off's, where the run with
three pairs a file read 4.4 mV on the byte-enable file and 5.0 mV on the
metadata file. The straps between the regular pairs run only over their file
and the 6 um of rows beside it, where they meet the rails and two M8
crossings of each net. Over the slice's full height the metadata file's
straps took M5 through the logic west of the data macros and the router
stalled there.

The regular pairs stand 5.4 um apart rather than 10.8 um because of the top's
analysis (below), which loads the slice on its pin straps along its centre
line: sixteen straps of each net there share the load that eight carried.

Top drop by element
~~~~~~~~~~~~~~~~~~~

The top's drop analysis loads a partition at the node of its pin straps
nearest its centre. In the run of the earlier grid (M8 pairs 25 um apart,
one 1.6 um M9 strap under each pad), ir/VDD.current.csv put 3.8 mA into slice
1's pin strap at its centre, 12.3 um of 0.408 um M5 from the nearest M8
crossing.

.. list-table:: Worst VDD drop of the top, by element
   :header-rows: 1

   * - Element
     - Earlier grid, hand figure
     - Earlier grid, run
   * - pad footprint and M9
     - 18 mV, 11.2 mA over 17 um of 1.6 um strap
     - 2.6% (from a run with 8 um M9)
   * - M8 and the stacks to the pins
     - 3.5 mV
     - 0.5%, the remainder
   * - partition pin strap to the nearest crossing
     - 27 mV, 3.8 mA over 7.1 ohm
     - 3.9%
   * - worst point
     - 48.8 mV
     - 6.97% at slice 1

The analysis spreads each partition's power over the nodes of its pin straps
on its centre line. With the pair astride that line the load is 1.15 um of
strap from its M8 strap, and with the slice's straps 5.4 um apart each strap
carries half the current of the earlier grid. The drops of the final run are
in the README's Status, ``make check-ir`` sums them over both levels.

Size and LANES
--------------

``LANES`` was set after the first synthesis of every level, at the SS corner
on LVT cells with the flops kept as written. The top's own logic gave 11,300
cells at every setting, since ``LANES`` does not reach it.

.. list-table:: Synthesized cells by LANES
   :header-rows: 1

   * - LANES
     - Slice
     - Splitter
     - Unit (four slices, splitter, top)
   * - 8
     - 24,388
     - 48,950
     - 157,800
   * - 6
     - 22,792
     - 43,217
     - 145,700
   * - 4
     - 21,249
     - 36,000
     - 132,300

The unit is above the planned 115,000 cells at every setting, so ``LANES``
is 4, the setting nearest the plan and the lowest that the requirements
accept. Strided and indexed stores then enter at four elements a cycle, which
still fills the drain at one line a cycle, since each such element makes a
line of its own when the stride is 64 bytes or more. The main excess over the
plan is in the splitter: its 16-entry translation buffer with one lookup port
a lane and two for the unit-stride beat comes to about 11,600 cells, and it
holds about 7,150 flops against the plan's 20,000 cells in all. Placed cell
counts, with taps and repair buffers, are in runs/runs.csv.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain.
Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement, with separate chains for each clock domain
and none over 1,000 flops. No chain ends on a synchronizer's first stage.
Clock gates are ``ICGx1`` with their test enable on ``scan_en``.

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
     - 5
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
enables of a line granted with ``gnt_trim``. ``fb_`` carries no tag, so it is
the same in release 1.1.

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
     - 5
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
     - 11
     - with ``cp_end``: the number of lines of the micro-op, modulo 2048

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

``flt_valid`` is the report valid of ``vsu_report``, the same signal as the
top's port. It lowers the splitter's held count. The splitter takes no
``flt_tag`` from release 1.1 on, since its issue queue frees entries at the
end of generation and the held count needs only the valid.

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
     - 5-bit tag, first and last element of the oldest line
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
chains (six for ``clk``, one for ``ring_clk``), the splitter nine (eight and
one), and the top's own logic six (five and one). In each share the last bit
is the ``ring_clk`` chain. The top's ``scan_in[42:0]`` gives bits 5:0 to the
top, 14:6 to the splitter, and seven bits to each slice from bit 15 up, in
slice order. The slice's ``slice_id[1:0]`` input is tied in the top.

Release 1.1
-----------

Release 1.1 holds up to 32 micro-ops with 5-bit tags instead of four, so that
back-to-back one-beat stores are no longer bound by the tags (design review,
F2). It changes the interface to the sequencer (Ussuri-VSU interface,
Sequencer issue, Reports and Rates), the splitter's issue queue (Data flow),
the slice's slot tags (Lines), the arbiter's state and its report pipeline
(Commit), the tag fields of ``bc_``, ``hd_``, ``cp_`` and ``flt_`` (Partition
ports) and the place of the end records in the top (Floorplan, pins and
buses). The outline, partitions, pipeline, bus routes, both latency bounds,
clocks, port budgets, power grids and ``LANES`` stay as in release 1.0.

Should the one-beat stream stop short of its stated rate with 32 tags, the
next limit is found from a cycle trace of the workload run (a broadcast cycle
spent on a close alone, park credits, L2 credits, the issue queue) rather
than by adding tags. The rates, the utilization, the splitter's flop count,
the top's first global route and the loop's flat timing of release 1.1 come
from its runs, and are recorded in runs/RECORD.rst, Release 1.1, and the
README.

Release 1.2: spare cells
------------------------

Release 1.2 places groups of spare cells in every level, so that a later
change of logic can be made in metal alone. The RTL is release 1.1's, and the
outlines, pins, floorplans, bus plans, clocks and power grids stay as
released. The one other change is a port budget (below).

A group is 13 LVT cells standing together in two rows, 6.156 um of row over
both and 1.66 um2. Its cells are named ``spare_N_CELL`` for group ``N``, as
``spare_3_nand_1``, and its tie nets ``spare_N_high`` and ``spare_N_low``.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Instances
     - Row
     - Inputs
   * - ``SDFHx1``
     - ``flop_0``, ``flop_1``
     - first
     - D on the low tie, SE on ``scan_en``, CLK on the ``clk`` port net
   * - ``TIEHIx1``
     - ``tie_high``
     - first
     -
   * - ``TIELOx1``
     - ``tie_low``
     - first
     -
   * - ``INVx1``
     - ``inv_0``, ``inv_1``
     - second
     - low tie
   * - ``NAND2x1``
     - ``nand_0``, ``nand_1``
     - second
     - low tie
   * - ``NOR2x1``
     - ``nor_0``, ``nor_1``
     - second
     - high tie
   * - ``AOI21x1``
     - ``aoi_0``
     - second
     - low tie
   * - ``OAI21x1``
     - ``oai_0``
     - second
     - high tie
   * - ``XOR2x1``
     - ``xor_0``
     - second
     - low tie

Every gate's inputs are held by its group's ties, so its output is
constant. The cells are x1 because every level's dont-use list takes every
``xp`` and ``x1p`` size and the flow stops after placement repair on any
placed cell of the list (design review, E1). The combinational spares, the
ties and the tie nets are dont_touch, so repair neither removes nor resizes
them. The flops are not dont_touch, since such a flop stops the clock tree
builder. They are sinks of the ``clk`` tree like any other flop, and the
stitch takes them by location, so a flop taken into service is already
clocked and on its chain (design review, E2).

A slice holds 16 groups, the splitter 24 and the top 8, about 1% of each
level's cells (22,151, 36,003 and 12,938 after release 1.1's synthesis). Most
groups stand by the control logic and the ports with the tightest budgets,
where a later fix is most likely and where a gate a grid pitch away would
cost the most time. In the slice these are the slot and park control and the
``hd_`` and ``gnt_`` logic of the head-to-grant loop. In the splitter they
are ``seq_ready``'s register and the held count, the issue queue, the ring
node and the fault compare and walk registers. In the top they are the
arbiter, the report block that drives ``flt_``, slice 0's drain station and
the L2 stage. The rest of each partition's groups stand on a regular grid
over its core. Ussuri-VSU top floorplan, Spare cells, lists the groups of
every level.

The flow finds the places by query. Each entry of a level's list puts its
groups on rings around the mean position of the cells whose names match its
patterns, or on a regular grid over the core. A place keeps 4 um from the
macros, and 1.5 um from the partitions in the top's 10 um channels. Each
group is put on legal sites at once and set FIRM, and the cells already
placed keep their places. The groups are made after the global placement that
puts the logic by its pins, so that they stand by the cells they serve. In the
partitions the pins and a first stitch come from the earlier placement without
pins, as in release 1.1, so the pins stay exactly as released, and once the
groups are in place every chain is stitched again by location with the spare
flops among the others, through the port buffers that the flow has put on the
scan ports. In the top the groups are made after global placement and before
its only stitch. Legalization and repair then work around them. Their power
pins are connected with those of the other cells. scripts/check_spares.py
holds every level's final layout to this plan in ``make project-checks``, as
the floorplan check does each partition's placed layout.

At 1.66 um2 a group, the spares move each partition's utilization by a
fraction of a point, about 0.4 of a point on its released core, an estimate.
``make check-utilization`` measures it in release 1.2's sign-off
(runs/RECORD.rst, Release 1.2).

The splitter's ``flt_`` input budget goes from 500 to 600 ps, the top's
share, and the splitter keeps 650. The report block in the top's north
margin drives ``flt_valid``, and its path took 505 ps in the flat timing of
release 1.1's sign-off, 5.0 ps over the top's share, while the splitter's
own path from the pin needed about 330 ps. The splitter's constraints and
sign-off configuration carry the new figure.

Release 1.2.1 made bit 2 of the splitter node's ``CONTROL``, hold at most
four micro-ops, as a metal-only change on the splitter's spares, following
rows E3 to E5 of the design review. Release 1.3 carries the same logic in
the RTL: the ring node's ``HOLD_LIMIT`` parameter, set only in the splitter,
gives the bit, and ``seq_ready`` is its register gated by one NOR2 with the
limit and four or more held.

Release 1.3: the 900 MHz grade
------------------------------

Release 1.3 is one implementation of the unit, closed at a grade of 900 MHz
(``clk`` at 1111 ps) for cores faster than the specification's 800 MHz, and
signed off twice from the same layouts: under ``vsu_slice``,
``vsu_splitter`` and ``vsu`` at 1250 ps and under ``vsu_slice_900``,
``vsu_splitter_900`` and ``vsu_900`` at 1111 ps. The grade's locked limits
are the specification's with the period changed and each macro's assumed
power scaled with the clock. Every other target holds as specified, the
top's port delays in picoseconds among them, so the whole cut of 139 ps
comes out of the unit. The RTL carries release 1.2.1's hold limit.

Every level is built at the grade's constraints (constraints/LEVEL/
func_900.sdc), which set 1111 ps and keep every exception of the 800 MHz
constraints, each crossing bound at one period. The first budgets between
levels are release 1.2's with both sides' shares scaled with the period. At
the unit's edge the top's share is its port buffers and channel wire, which
do not shrink with the clock, so the splitter's budgets there stay release
1.2's and the splitter takes the cut. Shares move from these only where the
flat slack at 1111 ps is positive. Those that flat timing of the first routed
layouts moved, and why, are in Ussuri-VSU port budgets, Shares at 1,111 ps.

The splitter's outputs at the unit's edge, ``seq_ready``, ``ptw_req_`` and
the ``rf_`` ready outputs, have their port buffers at their pins, so that
the top's share at those ports starts from a sharp edge. The top splits its
clock gates into copies of at most 20 registers, on which the drain
stations' groups clock within the 20 ps after the slices' mean that the
slices' ``dr_`` hold budget allows.

The short paths of the first table at 1111 ps (runs/RECORD.rst, Release 1.3)
are fixed at their cause in the RTL, with no stage added and every port's
cycle behaviour kept, before SLVT cells and sizing take the rest. SLVT cells
come only from the timing repair, on failing paths, within 25% of the
cells of each level and of the unit.

The flow uses no useful skew. The tree builder's skew bound is 30 ps, no
leaf net gets a delay buffer, and the top's delay buffers in front of a
partition's clock pin balance that partition's mean insertion to the top's,
which port budgets count from. Should a report call for useful skew, it is
used only away from port registers, each register's delay stays below its
FF hold slack divided by 0.6, and the registers are listed here.

Each top configuration names, for every partition macro, the report of its
own set's partition run, so the grade's top takes the grade's partition
verdicts and power.
