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

The budgets of the partitions are set in their constraints
(constraints/vsu_splitter and constraints/vsu_slice, ``func.sdc`` and
``shift.sdc``) and repeated as ``[[timing.port]]`` entries in their sign-off
configurations (signoff/vsu_splitter.toml and signoff/vsu_slice.toml), which
sign-off reads. The resets and ``slice_id`` are bounds rather than budgets
and stand in the constraints alone. ``make check-port-budgets`` fails when the
two sources disagree on any port.

Sharing the cycle
-----------------

A path between two partitions is shared out so that the sender's share, the
top's wire and the receiver's share add up to the 1,250 ps cycle. Each level
takes the 40 ps setup uncertainty off its own share, so a flat path has 40
to 80 ps more than its three parts need, which covers the setup side of the
skew between levels. Cells and nets are derated by 5% early and late inside
every share, and the SRAM macros, which have a typical view only, by 10%.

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
neighbour. The budgets are set in constraints/vsu.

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
     - bound of 1,250 (func), 10,000 (shift)
     - asynchronous, and reaches a reset synchronizer in the top and in
       every partition within one ``clk`` period
   * - ``ring_rst_n``
     - in
     - bound of 10,000
     - asynchronous, within one ``ring_clk`` period

Splitter
--------

A budget holds in both modes unless the table gives one for each. The top's
share is the part of the budget that the top's own port buffers, wires,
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
     - 1,000
     - 0
     - 650
     - The broadcast register at the east edge keeps 250 for its
       clock-to-output and port buffer. The top's wire runs 282 um to slice
       3's pins, about 230 ps with the steps on M7 and the repeaters in c0
       to c2, and slice 3 keeps 350 for its input station
   * - ``cp_``
     - out
     - 1,000
     - 0
     - 1,000
     - 250 in the splitter. The station in c1 stands about 95 um from the
       east edge, about 75 ps of wire
   * - ``cr_``
     - in
     - 500
     - -20
     - 250
     - Each slice's credit register keeps 250, and the top's wire from
       slice 3 runs 282 um, about 230 ps. The splitter keeps 750 for the
       credit counters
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
     - 625 (func), 5,000 (shift)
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

.. list-table:: Flat timing of the splitter's port groups
   :header-rows: 1

   * - Ports
     - Setup slack at SS in func (ps)
     - Setup slack at SS in shift (ps)
     - Left of the setup budget (ps)
     - Hold slack at FF (ps)
     - Left of the hold budget (ps)
   * - ``bc_`` out
     - 426.3
     - 9176.3
     - 364.8
     - 33.2
     - 3.5
   * - ``cp_`` out
     - 796.4
     - 9546.4
     - 792.7
     - 61.2
     - 27.8
   * - ``cr_`` in
     - 445.0
     - 9195.0
     - 74.5
     - 119.3
     - 75.0
   * - ``fb_`` out
     - 632.0
     - 9382.0
     - 578.7
     - 51.0
     - 11.9
   * - ``flt_`` in
     - 280.4
     - 9030.4
     - 155.8
     - 231.5
     - 201.8
   * - ``ptw_`` in
     - 100.2
     - 8849.6
     - 37.0
     - 43.3
     - 16.0
   * - ``ptw_`` out
     - 325.2
     - 9075.2
     - 18.9
     - 69.5
     - 16.4
   * - ``rf_`` in
     - 168.8
     - 8918.8
     - -24.5
     - 38.4
     - 17.0
   * - ``rf_`` out
     - 464.9
     - 9214.9
     - 46.0
     - 62.5
     - 16.9
   * - ``ring_in_`` in
     - 5105.8
     - 5105.8
     - 653.3
     - 32.0
     - 21.4
   * - ``ring_out_`` out
     - 9359.6
     - 9359.6
     - 4552.9
     - 98.1
     - 55.9
   * - ``ring_rst_n`` in
     - 9526.9
     - 9015.7
     - 4571.8
     - no check
     - no check
   * - ``rst_n`` in
     - 928.1
     - 9158.4
     - 480.9 in func, 4730.9 in shift
     - no check
     - no check
   * - ``scan_in[7:0]`` in
     - 619.9
     - 7169.9
     - 243.1 in func, 2418.1 in shift
     - 45.0
     - 17.9
   * - ``scan_in[8]`` in
     - 9456.1
     - 7256.1
     - 262.2 in func, 2437.2 in shift
     - 41.1
     - 32.4
   * - ``scan_out[7:0]`` out
     - 638.5
     - 7188.5
     - 266.3 in func, 2441.3 in shift
     - 47.3
     - 18.7
   * - ``scan_out[8]`` out
     - 9496.4
     - 7296.4
     - 283.2 in func, 2458.2 in shift
     - 56.9
     - 27.3
   * - ``seq_`` in
     - 85.2
     - 8835.2
     - -16.2
     - 31.1
     - 16.1
   * - ``seq_`` out
     - 323.3
     - 9073.3
     - 24.2
     - 70.5
     - 30.4

.. end of the flat slack of vsu_splitter

Slice
-----

One view of the slice serves all four copies, so each budget covers the copy
that is farthest from its neighbour for setup and the nearest for hold.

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
     - 900
     - 30
     - 650
     - the splitter's 250 and the top's wire to slice 3, which leaves 350
       for the input station's clock gates and the fault register. The
       top's placement had 521 ps to spare on this path at 1,000
   * - ``hd_``
     - out
     - 1,050
     - 0
     - 840, shared with ``gnt_``
     - the head register at the west edge keeps 200
   * - ``gnt_``
     - in
     - 1,040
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
     - 900
     - 0
     - 900
     - The drain register stands near the data macros, about 50 um inside,
       and keeps 350. The station in the channel west of the slice is at
       most 10 um from the pins
   * - ``cr_``
     - out
     - 1,000
     - 0
     - 250
     - 250 in the slice, then the top's wire to the splitter and the
       splitter's credit counters
   * - ``slice_id``
     - in
     - bound of 1,250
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
     - 625 (func), 5,000 (shift)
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

.. list-table:: Flat timing of the slice's port groups
   :header-rows: 1

   * - Ports
     - Setup slack at SS in func (ps)
     - Setup slack at SS in shift (ps)
     - Left of the setup budget (ps)
     - Hold slack at FF (ps)
     - Left of the hold budget (ps)
   * - ``bc_`` in
     - 426.3 (slice 3)
     - 9176.3 (slice 3)
     - 232.5 (slice 3)
     - 33.2 (slice 0)
     - -2.8 (slice 0)
   * - ``cr_`` out
     - 445.0 (slice 2)
     - 9195.0 (slice 2)
     - 400.7 (slice 3)
     - 119.3 (slice 0)
     - 104.2 (slice 0)
   * - ``dr_`` out
     - 418.9 (slice 3)
     - 9168.9 (slice 3)
     - 272.9 (slice 3)
     - 19.9 (slice 2)
     - 3.0 (slice 2)
   * - ``fb_`` in
     - 632.0 (slice 3)
     - 9382.0 (slice 3)
     - 480.2 (slice 3)
     - 51.0 (slice 0)
     - 7.9 (slice 0)
   * - ``gnt_`` in
     - 243.7 (slice 0)
     - 8993.7 (slice 0)
     - 158.9 (slice 0)
     - 125.9 (slice 2)
     - 76.5 (slice 2)
   * - ``hd_`` out
     - 137.9 (slice 0)
     - 8887.9 (slice 0)
     - 111.2 (slice 0)
     - 63.2 (slice 2)
     - 57.6 (slice 2)
   * - ``ring_in_`` in
     - 9271.3 (slice 1)
     - 9271.3 (slice 1)
     - 4676.0 (slice 1)
     - 98.1 (slice 0)
     - 72.3 (slice 0)
   * - ``ring_out_`` out
     - 9271.3 (slice 0)
     - 9271.3 (slice 0)
     - 4502.3 (slice 0)
     - 42.7 (slice 3)
     - 26.0 (slice 3)
   * - ``ring_rst_n`` in
     - 9584.6 (slice 0)
     - 9163.3 (slice 0)
     - 4632.7 (slice 0)
     - no check
     - no check
   * - ``rst_n`` in
     - 922.0 (slice 0)
     - 9122.0 (slice 0)
     - 485.8 (slice 0) in func, 4735.8 (slice 0) in shift
     - no check
     - no check
   * - ``scan_in[5:0]`` in
     - 615.5 (slice 3)
     - 7165.5 (slice 3)
     - 269.0 (slice 3) in func, 2444.0 (slice 3) in shift
     - 33.9 (slice 0)
     - 8.7 (slice 0)
   * - ``scan_in[6]`` in
     - 9482.6 (slice 1)
     - 7282.6 (slice 1)
     - 281.2 (slice 1) in func, 2456.2 (slice 1) in shift
     - 25.8 (slice 3)
     - 20.0 (slice 3)
   * - ``scan_out[5:0]`` out
     - 619.1 (slice 0)
     - 7169.1 (slice 0)
     - 254.2 (slice 0) in func, 2429.2 (slice 0) in shift
     - 31.3 (slice 2)
     - 17.3 (slice 2)
   * - ``scan_out[6]`` out
     - 9475.9 (slice 0)
     - 7275.9 (slice 0)
     - 285.8 (slice 0) in func, 2460.8 (slice 0) in shift
     - 54.1 (slice 2)
     - 33.2 (slice 2)
   * - ``slice_id`` in
     - tied in the top
     -
     -
     -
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
writes ``build/flat/CORNER_MODE/port_groups.txt``. The pins of each partition
copy are grouped by the prefix of their port name and their direction, with
each level's last scan bit a group of its own on ``ring_clk``. For every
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

``make check-port-budgets`` runs scripts/check_port_budgets.py on the four
reports. It fails on any of these.

- A flat path fails setup at SS, or hold at SS or FF. The message says
  whether the partition meets its budget there, so that the top's share is
  at fault, or misses its own budget too.
- The top's share goes over a partition's budget by more than that level's
  uncertainty (40 ps for setup at SS, 8 ps for hold at SS and FF) while the
  flat path passes. The partition was then built against a budget that the
  top does not keep, and its own margin, not the budget, holds the path.
- The constraints and the sign-off configuration give a port different
  budgets, a group mixes budgets, or a port has none.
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

``make port-budgets-doc`` writes the two generated tables above from the
same reports, for setup at SS and hold at FF, with the worst copy of each
slice group, and judges nothing. ``PORT_BUDGETS_FLAT`` points both targets at
another folder. ``make check-port-budgets-bad`` passes only if the check
fails on tests/cases/port_budgets/port_groups.txt, in which slice 2's
``gnt_`` fails flat while the slice meets its budget.

.. flat run, generated by make port-budgets-doc

The generated tables of this document come from ``make port-groups`` and
``make port-budgets-doc`` with the reports in build/flat, on these
netlists and parasitics, at both corners and in both modes.

- ``build/vsu/final.v`` of 2026-12-24 17:10
- ``build/vsu/reports/6_final/stage.spef`` of 2026-12-24 17:10
- ``build/vsu/views/vsu_slice.v`` of 2026-12-24 17:06
- ``build/vsu/views/vsu_slice_fast.spef`` of 2026-12-24 17:06
- ``build/vsu/views/vsu_slice_slow.spef`` of 2026-12-24 17:06
- ``build/vsu/views/vsu_splitter.v`` of 2026-12-24 17:06
- ``build/vsu/views/vsu_splitter_fast.spef`` of 2026-12-24 17:06
- ``build/vsu/views/vsu_splitter_slow.spef`` of 2026-12-24 17:06

.. end of the flat run

At that run, the release 1.2 ``make signoff`` of commit a7e0e76, no flat
path fails and ``make check-port-budgets`` passes. Its notes name the budgets
that are generous: the splitter's ``bc_``, ``cp_``, ``fb_`` and ``flt_``
and the slice's ``bc_``, ``cr_``, ``dr_``, ``fb_`` and ``gnt_``, whose flat
paths leave more than the levels' uncertainty and skew explain. The
``flt_valid`` budget, re-split in release 1.2, leaves the top 155.8 ps, where
release 1.1's left it 5.0 ps short. The top's share is over the budget
within the uncertainty on the splitter's ``rf_`` inputs (24.5 ps, at
``rf_st_mask[45]``) and ``seq_`` inputs (16.2 ps, at ``seq_vl[7]``), for
hold on the splitter's ``ptw_`` outputs (0.1 ps) and on the slice's ``bc_``
inputs (2.8 ps), each held by flat slack of 33 ps or more. The slice's
outputs hold 20 ps for their receivers' later clock (Hold, above).

Not covered
~~~~~~~~~~~

The partitions' own sign-off reports are not read. The slack that a
partition's timing gives a pin is inferred from the flat path, as above. The
model driver that the partition's timing puts on an input and the stub of
wire inside it are counted in the flat arrival, a few picoseconds against
the budget. Setup at FF is reported and not judged.
