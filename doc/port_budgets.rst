Port budgets
------------

Every level is timed on its own with its own constraints, so each port
carries a budget: the part of the cycle that lies outside the level. An
input budget is the latest arrival at the pin, and an output budget is the
time that the receiver needs before the next edge. Both count from the mean
clock arrival at the registers of the level being timed, because the
neighbours and the partitions are built to one insertion delay. The
constraints read that arrival from the clock tree once it is built and use
the ideal clock before.

A path between two partitions is shared out so that the sender's share, the
top's wire and the receiver's share add up to the 1,250 ps cycle. Each level
takes the 40 ps setup uncertainty off its own share, so a flat path has 40
to 80 ps more than its three parts need, which covers the setup side of the
skew between levels.

Wire figures are estimates of 80 ps per 100 um of repeated M6 at SS, the
upper end of the 60 to 80 ps expected, on the planned floorplan of a die
about 450 by 150 um. They are replaced by measured figures after the first
placement of the top.

.. list-table:: Planned positions, west to east
   :header-rows: 1

   * - Region
     - x (um)
   * - register-file port margin
     - 0 to 5
   * - splitter
     - 5 to 45
   * - channel c0, with the credit station
     - 45 to 57
   * - slice 0
     - 57 to 142
   * - channel c1, with the progress station
     - 142 to 154
   * - slice 1
     - 154 to 239
   * - channel c2, with the commit arbiter
     - 239 to 251
   * - slice 2
     - 251 to 336
   * - channel c3
     - 336 to 348
   * - slice 3
     - 348 to 433
   * - east region, with the L2 register
     - 433 to 449

The slices have every signal pin on their west edge, and the splitter has its
broadcast, progress and credit pins on its east edge.

Hold
~~~~

The specification sets the earliest arrival at the top's ports to 0. A
partition output has a minimum budget of 0, and a partition input one of
-20 ps, which holds 20 ps more than the sender's own clock-to-output and the
top's wire give, as a margin for skew between the levels' mean clocks that
each level's own timing cannot see. The slice's ``bc_``, ``fb_`` and
``gnt_`` inputs have a minimum budget of 30 ps instead. Each of them leaves a
register no earlier than its clock-to-output at FF, at least 49 ps in the
splitter's fast view, and the 20 ps margin is taken off that. At -20 ps the
slice's first route needed about 7,700 hold buffers on these 600 inputs
(runs/RECORD.rst). Flat timing at FF measures the real margin.

Top level
~~~~~~~~~

Each neighbour is given the same share of the cycle in both directions. The
specification states one direction of each interface, and the budgets that
it leaves open take the figure of the same interface. Every output here
leaves a register, and every input comes from a register in the
neighbour.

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
     - bound of 1,250
     - asynchronous, and reaches a reset synchronizer in the top and in
       every partition within one ``clk`` period (10,000 in shift)
   * - ``ring_rst_n``
     - in
     - bound of 10,000
     - asynchronous, within one ``ring_clk`` period

Splitter
~~~~~~~~

The top's port buffers and the wire of at most 20 um between a die edge and
the splitter's west or north edge are given 100 ps, which is added to the
top's budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Reason
   * - ``rf_`` data, mask and valid
     - in
     - 600
     - 500 outside and 100 in the top
   * - ``rf_st_ready``, ``rf_ix_ready``
     - out
     - 600
     - 500 outside and 100 in the top
   * - ``seq_`` fields and valid, ``seq_ready``
     - in, out
     - 725
     - 625 outside and 100 in the top
   * - ``ptw_rsp_``, ``ptw_req_``
     - in, out
     - 660
     - 560 outside and 100 in the top
   * - ``bc_``, ``fb_``
     - out
     - 1,000
     - the broadcast register at the east edge keeps 250, the top 650 for
       at most 303 um to slice 3 (about 280 ps with the turns), and slice 3
       350 for its input station
   * - ``cp_``
     - out
     - 1,000
     - 250 in the splitter, 1,000 for 103 um to the station in c1 (about
       100 ps)
   * - ``cr_``
     - in
     - 500
     - from the station in c0, at most 12 um away, which leaves 750 for
       the credit counters
   * - ``flt_valid``, ``flt_tag``
     - in
     - 500
     - from the arbiter's report register in c2, 200 um and about 260 ps
       with its clock-to-output away, which leaves 750 to free the tag
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - 5,000 on ``ring_clk``
     - half the ring cycle to each side of a hop
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), 5,000 (shift)
     - half the period each way, since stitching by location decides where
       a chain's ends lie
   * - ``rst_n``
     - in
     - bound of 500
     - leaves the top 750 of its 1,250 (5,000 in shift)
   * - ``ring_rst_n``
     - in
     - bound of 5,000
     - half of the top's bound

Slice
~~~~~

One view of the slice serves all four copies, so each budget covers the copy
that is farthest from its neighbour for setup and the nearest for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Reason
   * - ``bc_``, ``fb_``
     - in
     - 900
     - the splitter's 250 and the top's 650 to slice 3, which leaves 350
       for the input station's clock gates and the fault register. The
       top's placement had 521 ps to spare on this path at 1,000
   * - ``hd_``
     - out
     - 1,050
     - the head register at the west edge keeps 200
   * - ``gnt_``
     - in
     - 1,040
     - 210 are left for the 2:1 select into the ``hd_`` registers and the
       grant register, the only loads of ``gnt_``. The top keeps 840 for
       about 230 um of wire each way between slice 0 and c2 (370 ps
       together) and 470 for the arbiter, its uncertainty included. The
       top's placement had 169 ps to spare on this loop with 70 ps less
       for the slice
   * - ``dr_``
     - out
     - 900
     - the drain register stands near the data macros, about 50 um inside,
       and keeps 350. The station in the next channel west is at most
       12 um away
   * - ``cr_``
     - out
     - 1,000
     - 250 in the slice, 1,000 for at most 297 um to the station in c0
       (about 240 ps)
   * - ``slice_id``
     - in
     - bound of 1,250
     - tied in the top and read by both clocks, so it is bounded like a
       reset and listed as a static crossing
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - 5,000 on ``ring_clk``
     - half the ring cycle to each side of a hop
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), 5,000 (shift)
     - as in the splitter
   * - ``rst_n``
     - in
     - bound of 500
     - as in the splitter
   * - ``ring_rst_n``
     - in
     - bound of 5,000
     - as in the splitter

Scan chains
~~~~~~~~~~~

Each level's last scan bit carries its ``ring_clk`` chain and the others its
``clk`` chains: bit 6 of the slice, bit 7 of the splitter, and bits 5, 13,
20, 27, 34 and 41 at the top. A chain's ports are timed on its own clock,
with the same figures as those of ``clk``.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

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
its whole domain. The tester holds it still while the chains shift, and the
bound is then half the shift period at a partition and the whole period at
the top.

Drivers, loads and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``. A
partition output drives 3 fF (a channel repeater and its stub) and a top
output 5 fF (the neighbour's port buffer). Cells and nets are derated by 5%
early and late, and the SRAM macros, which have a typical view only, by 10%.
