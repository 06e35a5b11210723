Ussuri-VSU port budgets
=======================

Every level is timed on its own with its own constraints, so each port
carries a budget: the part of the cycle that lies outside the level. An
input budget is the latest arrival at the pin, and an output budget is the
time that the receiver needs before the next edge. Both count from the mean
clock arrival at the registers of the level being timed, because the
neighbours and the partitions are built to one insertion delay. The
constraints read that arrival from the clock tree once it is built and use
the ideal clock before.

Release 1.3 signs one set of layouts off at two clocks, the specification's
800 MHz with ``clk`` at 1,250 ps and the 900 MHz grade at 1,111 ps
(Ussuri-VSU plan, Release 1.3: the 900 MHz grade). The budgets of the
partitions are set in their constraints (constraints/vsu_splitter and
constraints/vsu_slice), ``func.sdc`` at 1,250 ps, ``func_900.sdc`` at
1,111 ps and ``shift.sdc``, which both clocks share. They are repeated as
``[[timing.port]]`` entries in the sign-off configurations, vsu_splitter and
vsu_slice at 1,250 ps and vsu_splitter_900 and vsu_slice_900 at 1,111 ps,
which sign-off reads. The grade's configurations give the budgets between
levels for func alone and the shared shift constraints' figures for shift.
The resets and ``slice_id`` are bounds rather than budgets and stand in the
constraints alone. ``make check-port-budgets`` fails when the two sources of
either clock disagree on any port.

Sharing the cycle
-----------------

A path between two partitions is shared out so that the sender's share, the
top's wire and the receiver's share add up to the cycle. Each level
takes the 40 ps setup uncertainty off its own share, so a flat path has 40
to 80 ps more than its three parts need, which covers the setup side of the
skew between levels. Cells and nets are derated by 5% early and late inside
every share, and the SRAM macros, which have a typical view only, by 10%.

The tables below derive the shares at 1,250 ps. At 1,111 ps every share
between levels first took its figure at 1,250 ps scaled by 1111/1250. At the
unit's edge the top's share is its port buffers and channel wire, which do
not shrink with the clock, so those budgets stayed and the splitter took the
whole cut. Flat timing of the first routed layouts at the grade then moved
five of these budgets (Shares at 1,111 ps, below). Hold budgets are the same
at both clocks.

Wire figures in the derivations are estimates of 80 ps per 100 um of
repeated M6 at SS, the upper end of the 60 to 80 ps expected. The distances
are those of the floorplan as built, from the bus plan (Ussuri-VSU bus plan, doc/bus_plan.rst, Floorplan and Stations). The slices have every signal pin on their west
edge, and the splitter has its broadcast, progress and credit pins on its
east edge. Flat timing measures what the wire really takes (Budgets against
flat timing, below).

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``. A
partition output drives 3 fF (a channel repeater and its stub) and a top
output 5 fF (the neighbour's port buffer).

Hold
~~~~

The specification sets the earliest arrival at the top's ports to 0. A
splitter output has a minimum budget of 0, a slice output one of -20 ps (it
holds its data 20 ps past the edge, since its receivers in the top clock
later than the slice's mean clock), and a partition input one of -20 ps, which holds 20 ps more than the sender's own clock-to-output and the
top's wire give, as a margin for skew between the levels' mean clocks that
each level's own timing cannot see. The slice's ``bc_``, ``fb_`` and
``gnt_`` inputs have a minimum budget of 30 ps instead. Each of them leaves a
register no earlier than its clock-to-output at FF, at least 49 ps in the
splitter's fast view, and the 20 ps margin is taken off that. At -20 ps the
slice's first route needed about 7,700 hold buffers on these 600 inputs
(runs/RECORD.rst). Flat timing at FF measures the real margin.

Top level
---------

Each neighbour is given the same share of the cycle in both directions. The
specification states one direction of each interface, and the budgets that
it leaves open take the figure of the same interface. Every output here
leaves a register, and every input comes from a register in the
neighbour. The budgets are set in constraints/vsu and are the same at both
clocks, but for the ``rst_n`` bound of one period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Reason
   * - ``rf_st_``, ``rf_ix_`` data, mask and valid
     - in
     - 500
     - specification
   * - ``rf_st_ready``, ``rf_ix_ready``
     - out
     - 500
     - the register file's share, as for its data. The splitter's ready
       registers sit at its west edge, 5 um from the pins
   * - ``seq_`` fields and valid
     - in
     - 625
     - specification
   * - ``seq_ready``
     - out
     - 625
     - the sequencer's share, as for ``seq_`` and ``flt_``
   * - ``ptw_rsp_``
     - in
     - 560
     - specification
   * - ``ptw_req_valid``, ``ptw_req_vpn``
     - out
     - 560
     - the page walker's share, as for its answer
   * - ``flt_``
     - out
     - 625
     - specification
   * - ``l2_valid``, ``l2_addr``, ``l2_data``, ``l2_be``
     - out
     - 680
     - specification
   * - ``l2_credit``
     - in
     - 680
     - the L2's share, as for the write port. The credit register stands
       in the east region next to the pins
   * - ``ring_in_`` packet and valid
     - in
     - 4,000 on ``ring_clk``
     - specification
   * - ``ring_in_ready``, ``ring_out_``
     - out
     - 4,000 on ``ring_clk``
     - the ring neighbour's share, as for ``ring_in_``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 300 (func), 2,500 (shift)
     - the chains carry nothing in func but stay timed at the functional
       period. In shift the tester has a quarter of the period each way
   * - ``rst_n``
     - in
     - bound of 1,250 (func), 10,000 (shift), and 1,111 in func at
       1,111 ps
     - asynchronous, and reaches a reset synchronizer in the top and in
       every partition within one ``clk`` period
   * - ``ring_rst_n``
     - in
     - bound of 10,000
     - asynchronous, within one ``ring_clk`` period

Splitter
--------

A budget holds in both modes and at both clocks unless the table gives one
for each, and the top's shares and derivations are those at 1,250 ps. The
top's share is the part of the budget that the top's own port buffers, wires,
repeaters and stations take, and for an output the receiver's part lies
beside it. The top's port buffers and the wire of at most 20 um between a
die edge and the splitter's west or north edge are given 100 ps.

.. list-table:: Budgets of the splitter
   :header-rows: 1

   * - Ports
     - Direction
     - Latest (ps)
     - Earliest (ps)
     - Top's share (ps)
     - Derivation
   * - ``rf_`` data, mask and valid
     - in
     - 600
     - -20
     - 100
     - the register file's budget at the top, then 5 um of west margin
       and the port buffers
   * - ``rf_st_ready``, ``rf_ix_ready``
     - out
     - 600
     - 0
     - 100
     - as for the data, the other way
   * - ``seq_`` fields and valid, ``seq_ready``
     - in, out
     - 725
     - -20, 0
     - 100
     - the sequencer's budget at the top and the north margin
   * - ``ptw_rsp_``, ``ptw_req_``
     - in, out
     - 660
     - -20, 0
     - 100
     - the page walker's budget at the top and the north margin
   * - ``bc_``, ``fb_``
     - out
     - 1,000, and in func at 1,111 ps 890 for ``bc_`` and 810 for ``fb_``
     - 0
     - 650
     - The broadcast register at the east edge keeps 250 for its
       clock-to-output and port buffer. The top's wire runs 282 um to slice
       3's pins, about 230 ps with the steps on M7 and the repeaters in c0
       to c2, and slice 3 keeps 350 for its input station
   * - ``cp_``
     - out
     - 1,000, and 840 in func at 1,111 ps
     - 0
     - 1,000
     - 250 in the splitter. The station in c1 stands about 95 um from the
       east edge, about 75 ps of wire
   * - ``cr_``
     - in
     - 600, and 650 in func at 1,111 ps
     - -20
     - 250
     - Each slice's credit register keeps 250, and the top's wire from
       slice 3 runs 282 um, estimated at 230 ps and about 410 ps in release
       1.3's layouts. The splitter keeps 650 for the credit counters, where
       its own path needs about 340
   * - ``flt_valid``
     - in
     - 600
     - -20
     - 600
     - from the report block's register in the north margin above c2,
       whose path to the pin took 505 ps in release 1.1's flat timing,
       which leaves 650 to lower the held count, where the splitter's own
       path needs about 330
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - 5,000 on ``ring_clk``
     - -20, 0
     - 1,000 from the ``ring_in_`` ports, none towards slice 0
     - half the ring cycle to each side of a hop. The top's ring input
       budget leaves 1,000 for its wire, and between two nodes the wire
       lies in the half that neither node uses
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), and 555 in func at 1,111 ps, 5,000 (shift)
     - -20, 0
     - 325 (func), 2,500 (shift)
     - half the period each way, since stitching by location decides where
       a chain's ends lie. The top's share is what its scan port budget
       leaves
   * - ``rst_n``
     - in
     - bound of 500 (func), 5,000 (shift)
     -
     - 750 (func), 5,000 (shift)
     - the rest of the top's bound
   * - ``ring_rst_n``
     - in
     - bound of 5,000
     -
     - 5,000
     - half of the top's bound

``scan_en`` and ``test_mode`` are held by case analysis in each mode and
have no budget.

.. flat slack of vsu_splitter, generated by make port-budgets-doc

.. list-table:: Flat setup slack at SS of the splitter's port groups, and what is left of their budgets (ps)
   :header-rows: 1

   * - Ports
     - Slack in func at 1,250 ps
     - Slack in func at 1,111 ps
     - Slack in shift
     - Left at 1,250 ps
     - Left at 1,111 ps
   * - ``bc_`` out
     - 458.3
     - 319.3
     - 9208.3
     - 388.5
     - 278.5
   * - ``cp_`` out
     - 792.7
     - 653.7
     - 9542.7
     - 770.2
     - 610.2
   * - ``cr_`` in
     - 403.9
     - 264.9
     - 9153.9
     - 179.2
     - 229.2
   * - ``fb_`` out
     - 548.2
     - 409.2
     - 9298.2
     - 537.8
     - 347.8
   * - ``flt_`` in
     - 369.6
     - 230.6
     - 9119.6
     - 195.7
     - 195.7
   * - ``ptw_`` in
     - 242.9
     - 103.9
     - 8992.9
     - 50.1
     - 50.1
   * - ``ptw_`` out
     - 246.5
     - 107.5
     - 8996.5
     - 33.5
     - 33.5
   * - ``rf_`` in
     - 275.9
     - 136.9
     - 9025.9
     - 8.8
     - 8.8
   * - ``rf_`` out
     - 418.8
     - 279.8
     - 9168.8
     - 34.0
     - 34.0
   * - ``ring_in_`` in
     - 5102.8
     - 5102.8
     - 5102.8
     - 654.6
     - 654.6
   * - ``ring_out_`` out
     - 9252.5
     - 9252.5
     - 9252.5
     - 4447.5
     - 4447.5
   * - ``ring_rst_n`` in
     - 9525.7
     - 9525.7
     - 9037.8
     - 4570.7
     - 4570.7
   * - ``rst_n`` in
     - 908.0
     - 769.0
     - 9131.2
     - 466.4 in func, 4716.4 in shift
     - 327.4
   * - ``scan_in[7:0]`` in
     - 645.1
     - 506.1
     - 7195.1
     - 259.6 in func, 2434.6 in shift
     - 189.6
   * - ``scan_in[8]`` in
     - 9463.9
     - 9463.9
     - 7263.9
     - 271.0 in func, 2446.0 in shift
     - 201.0
   * - ``scan_out[7:0]`` out
     - 644.1
     - 505.1
     - 7194.1
     - 252.2 in func, 2427.2 in shift
     - 182.2
   * - ``scan_out[8]`` out
     - 9498.1
     - 9498.1
     - 7298.1
     - 282.6 in func, 2457.6 in shift
     - 212.6
   * - ``seq_`` in
     - 244.2
     - 105.2
     - 8994.2
     - -2.6
     - -2.6
   * - ``seq_`` out
     - 219.9
     - 80.9
     - 8969.9
     - 43.2
     - 43.2

.. list-table:: Flat hold slack at FF of the splitter's port groups, and what is left of their budgets (ps)
   :header-rows: 1

   * - Ports
     - Hold slack
     - Left of the hold budget
   * - ``bc_`` out
     - 50.9
     - 22.6
   * - ``cp_`` out
     - 61.8
     - 31.0
   * - ``cr_`` in
     - 111.4
     - 78.1
   * - ``fb_`` out
     - 99.3
     - 51.0
   * - ``flt_`` in
     - 248.1
     - 192.9
   * - ``ptw_`` in
     - 27.8
     - 8.9
   * - ``ptw_`` out
     - 55.0
     - 10.5
   * - ``rf_`` in
     - 33.6
     - 8.9
   * - ``rf_`` out
     - 67.2
     - 10.5
   * - ``ring_in_`` in
     - 29.8
     - 20.8
   * - ``ring_out_`` out
     - 100.4
     - 58.3
   * - ``ring_rst_n`` in
     - no check
     - no check
   * - ``rst_n`` in
     - no check
     - no check
   * - ``scan_in[7:0]`` in
     - 34.7
     - 10.4
   * - ``scan_in[8]`` in
     - 34.5
     - 27.0
   * - ``scan_out[7:0]`` out
     - 37.6
     - 12.0
   * - ``scan_out[8]`` out
     - 53.2
     - 25.6
   * - ``seq_`` in
     - 33.2
     - 9.2
   * - ``seq_`` out
     - 90.6
     - 6.7

.. end of the flat slack of vsu_splitter

Slice
-----

One view of the slice serves all four copies, so each budget covers the copy
that is farthest from its neighbour for setup and the nearest for hold. As
for the splitter, the top's shares and derivations are those at 1,250 ps.

.. list-table:: Budgets of the slice
   :header-rows: 1

   * - Ports
     - Direction
     - Latest (ps)
     - Earliest (ps)
     - Top's share (ps)
     - Derivation
   * - ``bc_``, ``fb_``
     - in
     - 900, and 800 in func at 1,111 ps
     - 30
     - 650
     - the splitter's 250 and the top's wire to slice 3, which leaves 350
       for the input station's clock gates and the fault register. The
       top's placement had 521 ps to spare on this path at 1,000
   * - ``hd_``
     - out
     - 1,050, and 860 in func at 1,111 ps
     - 0
     - 840, shared with ``gnt_``
     - the head register at the west edge keeps 200
   * - ``gnt_``
     - in
     - 1,040, and 925 in func at 1,111 ps
     - 30
     - 840, shared with ``hd_``
     - 210 are left for the 2:1 select into the ``hd_`` registers and the
       grant register, the only loads of ``gnt_``. Slice 0's pins stand
       about 175 um from the arbiter in c2, about 280 ps of wire both
       ways, which leaves the arbiter 560 with its uncertainty. The top's
       placement had 169 ps to spare on this loop with 70 ps less for
       the slice
   * - ``dr_``
     - out
     - 900, and 800 in func at 1,111 ps
     - 0
     - 900
     - The drain register stands near the data macros, about 50 um inside,
       and keeps 350. The station in the channel west of the slice is at
       most 10 um from the pins
   * - ``cr_``
     - out
     - 1,000, and 860 in func at 1,111 ps
     - 0
     - 250
     - 250 in the slice, then the top's wire to the splitter and the
       splitter's credit counters
   * - ``slice_id``
     - in
     - bound of 1,250, and 1,111 in func at 1,111 ps
     -
     - none, tied
     - tied in the top and read by both clocks, so it is bounded like a
       reset and listed as a static crossing
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - 5,000 on ``ring_clk``
     - -20, 0
     - none
     - half the ring cycle to each side of a hop
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), and 555 in func at 1,111 ps, 5,000 (shift)
     - -20, 0
     - 325 (func), 2,500 (shift)
     - as in the splitter
   * - ``rst_n``
     - in
     - bound of 500 (func), 5,000 (shift)
     -
     - 750 (func), 5,000 (shift)
     - as in the splitter
   * - ``ring_rst_n``
     - in
     - bound of 5,000
     -
     - 5,000
     - as in the splitter

.. flat slack of vsu_slice, generated by make port-budgets-doc

.. list-table:: Flat setup slack at SS of the slice's port groups, and what is left of their budgets (ps)
   :header-rows: 1

   * - Ports
     - Slack in func at 1,250 ps
     - Slack in func at 1,111 ps
     - Slack in shift
     - Left at 1,250 ps
     - Left at 1,111 ps
   * - ``bc_`` in
     - 458.3 (slice 3)
     - 319.3 (slice 3)
     - 9208.3 (slice 3)
     - 280.7 (slice 3)
     - 180.7 (slice 3)
   * - ``cr_`` out
     - 403.9 (slice 2)
     - 264.9 (slice 2)
     - 9153.9 (slice 2)
     - 389.7 (slice 2)
     - 249.7 (slice 2)
   * - ``dr_`` out
     - 380.7 (slice 1)
     - 241.7 (slice 1)
     - 9130.7 (slice 1)
     - 225.2 (slice 1)
     - 125.2 (slice 1)
   * - ``fb_`` in
     - 548.2 (slice 3)
     - 409.2 (slice 3)
     - 9298.2 (slice 3)
     - 400.2 (slice 3)
     - 300.2 (slice 3)
   * - ``gnt_`` in
     - 302.7 (slice 0)
     - 163.7 (slice 0)
     - 9052.7 (slice 0)
     - 231.5 (slice 3)
     - 116.5 (slice 3)
   * - ``hd_`` out
     - 254.2 (slice 0)
     - 115.2 (slice 0)
     - 9004.2 (slice 0)
     - 270.9 (slice 0)
     - 80.9 (slice 0)
   * - ``ring_in_`` in
     - 9144.3 (slice 3)
     - 9144.3 (slice 3)
     - 9144.3 (slice 3)
     - 4671.8 (slice 3)
     - 4671.8 (slice 3)
   * - ``ring_out_`` out
     - 9144.3 (slice 2)
     - 9144.3 (slice 2)
     - 9144.3 (slice 2)
     - 4367.9 (slice 2)
     - 4367.9 (slice 2)
   * - ``ring_rst_n`` in
     - 9582.0 (slice 0)
     - 9582.0 (slice 0)
     - 9029.9 (slice 0)
     - 4631.0 (slice 0)
     - 4631.0 (slice 0)
   * - ``rst_n`` in
     - 923.7 (slice 0)
     - 784.7 (slice 0)
     - 9203.7 (slice 0)
     - 477.4 (slice 0) in func, 4727.4 (slice 0) in shift
     - 338.4 (slice 0)
   * - ``scan_in[5:0]`` in
     - 640.5 (slice 0)
     - 501.5 (slice 0)
     - 7190.5 (slice 0)
     - 267.8 (slice 0) in func, 2442.8 (slice 0) in shift
     - 197.8 (slice 0)
   * - ``scan_in[6]`` in
     - 9478.0 (slice 1)
     - 9478.0 (slice 1)
     - 7278.0 (slice 1)
     - 279.7 (slice 1) in func, 2454.7 (slice 1) in shift
     - 209.7 (slice 1)
   * - ``scan_out[5:0]`` out
     - 664.8 (slice 1)
     - 525.8 (slice 1)
     - 7214.8 (slice 1)
     - 268.5 (slice 1) in func, 2443.5 (slice 1) in shift
     - 198.5 (slice 1)
   * - ``scan_out[6]`` out
     - 9482.1 (slice 0)
     - 9482.1 (slice 0)
     - 7282.1 (slice 0)
     - 288.4 (slice 1) in func, 2463.4 (slice 1) in shift
     - 218.4 (slice 1)
   * - ``slice_id`` in
     - tied in the top
     -
     -
     -
     -

.. list-table:: Flat hold slack at FF of the slice's port groups, and what is left of their budgets (ps)
   :header-rows: 1

   * - Ports
     - Hold slack
     - Left of the hold budget
   * - ``bc_`` in
     - 50.9 (slice 0)
     - 19.0 (slice 0)
   * - ``cr_`` out
     - 111.4 (slice 0)
     - 79.1 (slice 0)
   * - ``dr_`` out
     - 20.0 (slice 2)
     - 4.2 (slice 1)
   * - ``fb_`` in
     - 99.3 (slice 0)
     - 54.3 (slice 0)
   * - ``gnt_`` in
     - 118.9 (slice 2)
     - 84.5 (slice 2)
   * - ``hd_`` out
     - 145.1 (slice 2)
     - 113.0 (slice 2)
   * - ``ring_in_`` in
     - 100.4 (slice 0)
     - 75.4 (slice 0)
   * - ``ring_out_`` out
     - 40.8 (slice 3)
     - 20.7 (slice 3)
   * - ``ring_rst_n`` in
     - no check
     - no check
   * - ``rst_n`` in
     - no check
     - no check
   * - ``scan_in[5:0]`` in
     - 35.9 (slice 3)
     - 14.8 (slice 3)
   * - ``scan_in[6]`` in
     - 28.4 (slice 2)
     - 22.9 (slice 2)
   * - ``scan_out[5:0]`` out
     - 28.2 (slice 2)
     - 21.4 (slice 2)
   * - ``scan_out[6]`` out
     - 49.5 (slice 2)
     - 31.6 (slice 2)
   * - ``slice_id`` in
     - tied in the top
     -

.. end of the flat slack of vsu_slice

Scan chains
-----------

Each level's last scan bit carries its ``ring_clk`` chain and the others its
``clk`` chains: bit 6 of the slice, bit 8 of the splitter, and bits 5, 14,
21, 28, 35 and 42 at the top. A chain's ports are timed on its own clock,
with the same figures as those of ``clk``.

Crossings and resets
--------------------

The two clocks are asynchronous. Every path between them is bounded to one
``clk`` period, counted without clock latency, and has no hold check. The
bounded paths are exactly these, at every level:

- the ring request into the first stage of its ``clk`` synchronizer
- the acknowledge and the synchronized ``clk`` reset into the first stages
  of their ``ring_clk`` synchronizers
- the held address, write flag and data of an access, which the ``clk`` side
  reads after its request synchronizer
- the read data, which the ring side takes after its acknowledge
  synchronizer

Any other path between the clocks stays timed as a synchronous one and
fails, so that a new crossing cannot pass unseen. The reset ports have an
arrival without a clock and are bounded as the tables give. In shift mode
``test_mode`` bypasses the reset synchronizers, so each reset port reaches
its whole domain. The tester holds it still while the chains shift.

Budgets against flat timing
---------------------------

Flat timing (Ussuri-VSU flat timing, doc/flat_timing.rst) links both levels and so sees each
budget's real use. ``make port-groups`` runs scripts/flat_port_groups.tcl in
the flat sessions of ``make flat-timing``, one for each corner and mode, and
writes ``CORNER_MODE/port_groups.txt`` in build/flat at the grade's
constraints, or in build/flat_800 with ``FLAT_FUNC_SDC=func`` and
``FLAT_OUT=build/flat_800``. The pins of each partition copy are grouped by
the prefix of their port name and their direction, with each level's last
scan bit a group of its own on ``ring_clk``. For every
group and every copy the report gives the worst setup and hold slack of the
paths through its pins and the time at the pins that reaches furthest into
the budget. The time is taken at the cells inside the copy on each pin's
net, the arrival at its loads for an input and the required time at its
driver for an output, and counted from the mean clock arrival of the copy's
registers, as the budgets are. The flat run reads the top's constraints, so
its arrivals at the top's ports are the top's budgets.

.. list-table:: Lines of ``port_groups.txt``
   :header-rows: 1

   * - Line
     - Holds
   * - ``session CORNER MODE``
     - the session
   * - ``read FILE of DATE``
     - each netlist and SPEF read, with its date
   * - ``copy INSTANCE MODULE``
     - each partition copy
   * - ``mean INSTANCE CLOCK PS``
     - the mean clock arrival of the copy's registers, midway between
       early and late, macros and clock gates left out
   * - ``port MODULE PORT GROUP DIRECTION``
     - each port or bus of a module, once, with its group
   * - ``group INSTANCE GROUP DIRECTION SIDE CLOCK pins N timed N slack PS
       at PIN time PS extreme PS at PIN``
     - the worst slack, the time at its pin, and the time furthest into
       the budget with its pin
   * - ``group ... tied N``, ``group ... untimed N``
     - a group tied to constants in the top, or with no timed path

What is left of a budget is the amount by which the flat path is better
than the budget predicts. For an input it is the budget less the latest
arrival, and for an output the required time at the pin less the one that
the budget sets (the period less the setup uncertainty and the budget). For
hold it is the earliest arrival above the input's minimum budget, or for an
output the margin between the budget's required time (the hold uncertainty
less the minimum budget) and the flat one. The flat slack less what is left
is the slack that the partition's own timing gives the same pin, since the
cells inside the copy and their parasitics are the same at both levels.

``make check-port-budgets`` runs scripts/check_port_budgets.py twice, with
``--grade 900`` on the four reports in ``PORT_BUDGETS_FLAT`` (build/flat)
against the grade's constraints and configurations, and without it on those
in ``PORT_BUDGETS_FLAT_800`` (build/flat_800) against the 800 MHz ones. Each
run is made whatever the other gave, and the target fails if either fails.
Each fails on any of these.

- A flat path fails setup at SS, or hold at SS or FF. The message says
  whether the partition meets its budget there, so that the top's share is
  at fault, or misses its own budget too.
- The top's share goes over a partition's budget by more than that level's
  uncertainty (40 ps for setup at SS, 8 ps for hold at SS and FF) while the
  flat path passes. The partition was then built against a budget that the
  top does not keep, and its own margin, not the budget, holds the path.
- The constraints and the sign-off configuration give a port different
  budgets, a group mixes budgets, or a port has none. A mode of the
  configuration reads other constraints than those judged, such as a grade
  configuration left on ``func.sdc``.
- A report is missing, holds another session, or has a line that it cannot
  read. A group lacks its setup or hold line in a copy, a group line names
  no port, or the constraints or configuration name a port that the report
  lacks. A group is untimed where its budget has a hold check or a bound,
  or tied where its configuration lists no static crossing.

Two cases print a note and do not fail. Where the top's share is over the
budget by less than the uncertainty, that uncertainty covers it. Where the
tightest copy of a group at SS in func leaves more of its budget than the
uncertainty of each level that times its own part on the far side (the top,
and the other partition when the far register stands in one) and the 20 ps
of skew between the partitions' mean clocks (Ussuri-VSU plan, Clock
latency) explain, the budget is generous and could give time back to the
partition. The note covers the groups whose budget was derived from a wire:
``rf_``, ``seq_``, ``ptw_``, ``bc_``, ``fb_``, ``cp_``, ``cr_``, ``flt_``,
``hd_``, ``gnt_`` and ``dr_``. The ring, scan, reset and strap budgets split
a long period by convention and predict nothing.

``make port-budgets-doc`` writes the generated tables above from both
folders, with the worst copy of each slice group, and judges nothing. They
give the setup slack at SS in func at each clock and in shift, what is left
of the setup budgets at each clock, and the hold slack at FF. Shift and hold
read the same constraints at both clocks, so their figures stand once, and a
cell gives a figure for each clock only where the two differ.
``PORT_BUDGETS_FLAT`` and ``PORT_BUDGETS_FLAT_800`` point the targets at
other folders. ``make check-port-budgets-bad`` passes only if the check fails
on tests/cases/port_budgets/port_groups.txt, in which slice 2's ``gnt_``
fails flat while the slice meets its budget, both at 1,250 ps and against the
grade's ``gnt_`` budget at 1,111 ps, and on the grade configuration in
tests/cases/port_budgets/grade, whose func mode reads ``func.sdc``.

.. flat run, generated by make port-budgets-doc

The generated tables of this document come from ``make port-groups`` and
``make port-budgets-doc``, at both corners and in both modes, with the reports
in build/flat_800 at 1,250 ps and build/flat at 1,111 ps, which read the same
netlists and parasitics.

- ``build/vsu/final.v`` of 2026-12-26 06:25
- ``build/vsu/reports/6_final/stage.spef`` of 2026-12-26 06:26
- ``build/vsu/views/vsu_slice.v`` of 2026-12-26 06:20
- ``build/vsu/views/vsu_slice_fast.spef`` of 2026-12-26 06:20
- ``build/vsu/views/vsu_slice_slow.spef`` of 2026-12-26 06:20
- ``build/vsu/views/vsu_splitter.v`` of 2026-12-26 06:21
- ``build/vsu/views/vsu_splitter_fast.spef`` of 2026-12-26 06:21
- ``build/vsu/views/vsu_splitter_slow.spef`` of 2026-12-26 06:21

.. end of the flat run

These reports are flat timing of the layouts built from commit 6be9f52,
every level routed at 1,111 ps, timed with the grade's constraints and again
with the 800 MHz ones. No flat path fails setup or hold at either clock, and
``make check-port-budgets`` passes at both.

The budgets were first judged on the first routed implementation at the
grade (commit cdb8ed7). There slice 3's credit reached the splitter's
``cr_park[3]`` 59.8 ps later than release 1.2's ``cr_`` budget of 500
allowed, more than the 40 ps margin, in func at 1,250 ps and in shift at
both clocks. Most of that arrival is the top's wire from slice 3 (Shares at
1,111 ps, below), so the budget moved to 650 in func at 1,111 ps and to 600
at 1,250 ps and in shift. Two later failures were mended in the layouts and
not in the budgets, the splitter's ``ptw_req_valid`` buffer 121 um from its
pin and the top's drain station 2 clocked late against slice 2's ``dr_``
hold budget (runs/RECORD.rst, Release 1.3).

At both clocks the notes name the generous budgets, the splitter's ``bc_``,
``cp_``, ``fb_`` and ``flt_`` and the slice's ``bc_``, ``cr_``, ``dr_``,
``fb_`` and ``gnt_``, and at 1,250 ps the slice's ``hd_`` too. The top's
share is over the budget by less than the uncertainty on the splitter's
``seq_`` inputs, by 31.4 ps at ``seq_base[0]``, and on its ``ptw_`` inputs,
by 14.5 ps at ``ptw_rsp_ppn[24]``. In hold it is over by under a picosecond
on the splitter's ``ptw_`` outputs and slice 2's ``dr_`` outputs.

Not covered
~~~~~~~~~~~

The partitions' own sign-off reports are not read. The slack that a
partition's timing gives a pin is inferred from the flat path, as above. The
model driver that the partition's timing puts on an input and the stub of
wire inside it are counted in the flat arrival, a few picoseconds against
the budget, and so is the top's real load on a partition output, where the
partition's own timing puts 3 fF. Setup at FF is reported and not judged.

A report does not name the constraints that timed it, so a folder timed at
the other clock is judged without complaint, and its slacks and what is left
on every output are then off by the difference of the periods.

Shares at 1,111 ps
------------------

The grade's first budgets were judged against flat timing of the first
routed layouts at 1,111 ps, the run above. A share moves only where the flat
path has positive slack at 1,111 ps, and only for a reason given in the
table. A level whose own slack at a group is under 20 ps takes time from a
far side that leaves more than it gives, and a far side that goes over its
share by more than the check's margin takes time from a level that has it
to spare. A level that takes time gets about 50 ps of its own where the far
side can give that and keep as much. The rest of a generous budget stays
where it is until the layouts are routed and signed off at the grade, and
the notes name it.

A level's own slack at a group is the flat slack less what is left of the
budget at the same pin (Budgets against flat timing), at the scaled budgets
and the worst copy. What is left is also at the scaled budgets in the table,
and at the moved ones in the generated tables. The table gives each level's
share of the cycle at 1,111 ps with its uncertainty, for paths between the
levels and to the top's stations and neighbours. At the unit's edge the
neighbour's share is its budget at the top (Top level).

.. list-table:: Shares of the cycle at 1,111 ps
   :header-rows: 1

   * - Group
     - Splitter (ps)
     - Top (ps)
     - Slice (ps)
     - Derivation
   * - ``rf_`` in and out
     - 511
     - 100
     -
     - Kept at the unit's edge. The splitter's own slack is 110.1 ps on
       the inputs and 272.2 ps on the outputs, and the top's part leaves
       little of its share, so nothing moves.
   * - ``seq_`` in, ``seq_ready`` out
     - 386
     - 100
     -
     - Kept at the unit's edge. The top's part is over its share on the
       inputs within the uncertainty, and the splitter's own slack is
       39.3 ps in and 67.0 ps out, so neither has time to give.
   * - ``ptw_`` in and out
     - 451
     - 100
     -
     - Kept at the unit's edge. The splitter's own slack is 63.2 ps in and
       64.0 ps out, and the top's part uses about its share.
   * - ``flt_valid`` in
     - 511
     - the rest, from the report block's register
     -
     - Kept, the report block and its wire to the pin. The splitter's own
       slack is 149.4 ps, so it needs none of what the top leaves.
   * - ``bc_``
     - 221
     - 579
     - 311
     - Scaled. The splitter's own slack is 39.2 ps and the slice's
       61.8 ps, so nothing needs to move, although the top leaves more
       than the levels' uncertainty explains.
   * - ``fb_``
     - 301
     - 499
     - 311
     - The splitter's path to ``fb_hi[1]`` had -26.5 ps of its own at its
       scaled share, while the top and slice 3 left 412.6 ps. The top
       gives the splitter 80 ps, which leaves it 53.5 ps. The slice's own
       slack is 112.1 ps, and its budget stays.
   * - ``cp_``
     - 271
     - the rest, to the station's register
     -
     - The splitter's path to ``cp_passed[11]`` had 3.2 ps of its own at
       its scaled share, while the station in c1 left 632.5 ps. The top
       gives the splitter 50 ps, which leaves it 53.2 ps.
   * - ``cr_``
     - 461
     - 399
     - 251
     - Slice 3's credit reached ``cr_park[3]`` 114.8 ps after the scaled
       budget, over the check's margin, while the flat path passed. The
       top's wire from slice 3 takes about 410 ps of it, the arrival at
       the splitter's pin less slice 3's at its own, nearly twice the
       estimate of the derivation at 1,250 ps. The splitter's own slack was
       326.4 ps and the slice's 17.8 ps, at ``cr_slot``. The splitter
       gives the top 175 ps and the slice 30 ps, which leaves it 121.4 ps
       and the slice 47.8 ps.
   * - ``hd_`` and ``gnt_``
     -
     - 674
     - 251 before ``hd_``, 186 behind ``gnt_``
     - The slice's path to ``hd_first[10]`` had -37.2 ps of its own at its
       scaled share, while the top's arbiter and the grant side left
       115.5 ps. The top gives the slice 75 ps, which leaves it 37.8 ps,
       and the far side what the generated table gives. The slice's own
       slack behind ``gnt_`` is 25.1 ps, so that share stays.
   * - ``dr_``
     -
     - the rest, to the drain station's register
     - 311
     - Scaled. The slice's own slack is 94.9 ps.
   * - ``ring_``
     - half the ring cycle
     - none between nodes
     - half the ring cycle
     - as at 1,250 ps
   * - ``scan_in``, ``scan_out`` in func
     - 556
     - 255, after the top's scan budget
     - 556
     - Half the period each way. The first grade constraints kept the
       ``ring_clk`` chain's bit at its figure of 1,250 ps, while the
       grade's configurations gave every scan port the ``clk`` chains'
       figure. The bit now takes the ``clk`` chains' figure, as it does at
       1,250 ps (Scan chains).
   * - ``rst_n`` in func
     - the bound
     - 611
     - the bound
     - the rest of the top's bound of one period
   * - ``ring_rst_n``, ``slice_id``
     - the bound
     - the rest of the top's bound
     - the bound
     - as at 1,250 ps, ``slice_id`` bounded to one period

Five budgets moved, the splitter's ``fb_``, ``cp_`` and ``cr_`` and the
slice's ``hd_`` and ``cr_``. Each stands in the level's ``func_900.sdc``
with its reason and in its grade configuration. The budgets at 1,250 ps and
those of shift mode, which the shared shift constraints set at both clocks,
did not change. The partitions' own sign-off at 1,111 ps has not been run
on the moved budgets, and the layouts were built to the scaled ones, so the
own slacks above are inferred from flat timing alone.
