Ussuri-VSU top floorplan
========================

The top level ``vsu`` is one row of hardened partitions with narrow channels
between them. From west to east the die holds a margin for the register-file
port buffers, the splitter, channel c0, slice 0, c1, slice 1, c2, slice 2, c3,
slice 3 and the east region for the L2 output stage. A margin at the north and
south edges runs the full width. The top's own cells stand only in the
channels, the margins and the east region. The flow computes every position
below from the partitions' LEF abstracts when it builds the floorplan
(flow/vsu/plan.tcl), and the generated bus plan (doc/bus_plan.rst) lists the
positions of the latest build.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Holds
   * - west margin
     - 5
     - buffers of the ``rf_st_`` and ``rf_ix_`` ports
   * - splitter
     - from its LEF
     - ``u_splitter``
   * - c0
     - 10
     - ``u_drain_0``, ``bc_`` and ``fb_`` repeaters
   * - slice 0 to slice 3
     - from the LEF
     - ``u_slice_0`` to ``u_slice_3``
   * - c1
     - 10
     - ``u_drain_1``, ``u_cp_station``, repeaters
   * - c2
     - 10
     - ``u_drain_2``, ``u_arbiter``, repeaters
   * - c3
     - 10
     - ``u_drain_3``
   * - east region
     - 16
     - ``u_l2``
   * - north and south margins
     - 5 tall
     - port buffers, ``u_report`` in the north margin above c2, and in the
       south margin ``u_ring`` and the reset synchronizers

The partitions are 140 um tall and stand between the north and south margins,
so the die is 150.12 um tall, a whole number of rows. Its width is the sum of
the row, 5 + 40 + 4 x (10 + 100) + 16 = 501 um with the planned partition
widths, and grows by four times any change of the slice's width. The 3 to 1
first estimated leaves no room for the channels. The synthesized splitter is
more than twice as wide as planned, so the widths change with each build of
the partitions, and the bus plan gives the die and every position of the
latest one.

Channel width
-------------

A drain station registers the 619 bits of ``dr_`` and selects between the
chain and its own slice, about 1,240 cells, and in c2 the arbiter adds about
1,200 more. The top's synthesis gives about 11,300 cells, 3,559 of them
registers.
Each partition keeps 1.08 um of its edge free of top cells, for the routes to
its pin face, so a 10 um channel has rows 7.8 um wide over the die's height,
about 1,180 um2. After placement and repair c2 is the fullest channel, with
about 60% of its rows taken, and c3 the emptiest at about 40%. The channels are kept at
10 um, inside the limit of 12, so that the head and grant loop and the
broadcast stay short.

Release 1.1 keeps only the head and grant loop in c2 (head ordering, the
frontier and fault compares, the grant). The end records and the report
pipeline, ``u_report``, about 560 registers that ``cp_`` writes and
``flt_`` reads, stand in a region of their own in the north margin above c2,
under the ``flt_`` pins, so that c2 keeps its release 1.0 load.

Grids
-----

The partitions stand on a 0.432 um grid in x, a multiple of the site width
(0.054 um) and of the M5 pitch (0.048 um), and on a 0.192 um grid in y, a
multiple of the M4 and M6 pitches, so that their pins meet the top's tracks.
The south margin is therefore 4.992 um. The die's width is rounded up to a
whole site and its height to a whole row (0.27 um).

Placement
---------

Each partition is fixed at its place, facing R0, and covered by a hard
placement blockage 1.08 um wider than its outline, so that no top cell stands
over a partition or against its pin face. Rows are cut by the same keep-out.

The stations are placed by regions that hold during global placement. Their
registers are found by instance name. The logic between them carries no name
after synthesis, so each such cell joins the region of most of its neighbours,
over nets of up to 32 pins. Cells that reach no station, such as the
``rf_`` port buffers, are free.

.. list-table::
   :header-rows: 1

   * - Instance
     - Region
   * - ``u_drain_0`` to ``u_drain_3``
     - c0 to c3, the full height of the die
   * - ``u_cp_station``
     - c1
   * - ``u_arbiter``
     - c2
   * - ``u_report``
     - north margin, 160 um wide, centred on c2, from 1.08 um above the
       partitions to the core's edge
   * - ``u_l2``
     - east region
   * - ``u_ring``, ``u_ring_reset_sync``
     - south margin, from the west edge of slice 3 to the east edge
   * - ``u_reset_sync``
     - south margin, 40 um wide, centred on c2

A region keeps every other cell out while it holds, so the placer adds no
buffers during global placement, and the regions are removed as soon as it
ends. Repair buffers and legalization then move freely within the top's areas,
and a few station registers end up in a margin next to their channel. The
placed-timing report counts them.

Spare cells
-----------

Release 1.2 gives the top eight groups of spare cells (Ussuri-VSU plan,
Release 1.2: spare cells) by the blocks that a later fix is most likely to
touch: three by the arbiter in c2, two by the report block in the north
margin, one by slice 0's drain station in c0 and two by the L2 stage in the
east region. They are made after global placement, before the scan stitch,
on rings around the mean position of each block's cells. The channels are
narrow, so a group's place there keeps 1.5 um from a partition's outline
rather than the 4 um that a partition's groups keep from its macros, and
the group is put on the nearest free sites along its row, clear of the
keep-out.

.. list-table:: Spare groups by level
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Where
   * - slice, each copy
     - 16
     - 208
     - 26.6
     - 5 by the slot and park control (``u_store.slot_*``, ``park_*``,
       ``fetch_*``, ``drain_slot*``, ``queue_count*``), 3 by the head and
       grant logic (``u_store.hd_*``, ``g_grant*``, ``granted_head*``), 8 on
       a grid
   * - splitter
     - 24
     - 312
     - 39.9
     - 4 by ``seq_ready``'s register and the held count (``seq_ready_q``,
       ``held``), 2 by the issue queue (``op_*``), 4 by the ring node
       (``u_ring_node``), 4 by the fault compare and walk registers
       (``fault_*``, ``walk_*``), 10 on a grid
   * - top
     - 8
     - 104
     - 13.3
     - 3 by ``u_arbiter`` in c2, 2 by ``u_report`` in the north margin,
       1 by ``u_drain_0`` in c0, 2 by ``u_l2`` in the east region

Where each level's groups stand is shown in
runs/vsu_slice/vsu_slice.spares.png, runs/vsu_splitter/vsu_splitter.spares.png
and runs/vsu/vsu.spares.png, which ``make pictures`` draws from the routed
layouts with the groups marked. ``make check-spares`` counts every level's groups,
cells and area in its final layout and fails on a missing group or cell, a
wrong master, an input off its group's tie, a flop whose D is off the low tie,
whose SE is off ``scan_en``, that ``clk`` does not clock or that is on no scan
chain, and a group spread over more than 10 um. The floorplan check applies
the same tests to each partition's placed layout. ``make check-spares-bad``
runs the check on a planted splitter layout and requires five of these
failures: only two groups, a group without ``nand_1``, a flop
on no chain, a loose ``XOR2`` input and a group spread over 35.9 um.

Pins
----

Each port's side follows from its interface, and its place along the side from
the register that it reaches, as pads follow the order of the internal
terminals in the Monterey silicon compiler pad router thesis (chapter IV,
section B.1, Pad Placement). On the west and east sides the flow traces each
port's net through the top's cells, up to six levels, to the first partition
pins that it meets, and takes their median y. The ``l2_`` pins therefore stand
at the y of the slices' ``dr_`` pins, and the ``rf_`` pins at the y of the
splitter's. On the north and south sides a port that a station drives, or
whose loads all stand in one station's region, takes the x of that region's
centre (``flt_`` above c2, ``ring_out_`` at the ring node), and the others are
traced as above. Along each side the pins are then set in the order of those
positions, two tracks apart at least.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Ports
   * - west
     - M4
     - ``rf_st_``, ``rf_ix_``
   * - north
     - M5
     - ``seq_``, ``ptw_`` (above the splitter), ``flt_`` (above c2)
   * - east
     - M4
     - ``l2_``
   * - south
     - M5
     - ``ring_``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

Power grid
----------

The top's cells get M1 and M2 rails along their rows and M5 straps 0.216 um
wide at a pitch of 5.4 um, which exist only in the channels, margins and east
region, since the partitions' obstructions cut them elsewhere. M8 carries
VDD and VSS pairs across the whole die, each strap 1.6 um wide with 1 um
between the two, a pair every 20 um, with the VDD strap of one pair 1.3 um
below the partitions' centre line and its VSS strap 1.3 um above. M9 runs
north and south over the die in bundles of four straps 1.8 um wide and 4 um
apart, a VDD and a VSS bundle 25 um apart and each rail every 50 um. The chip
grid above feeds M9 at pad footprints of 16 um, centred on each bundle every
50 um, which the flow lists in ``vsu_pads.txt`` among its results. Ussuri-VSU
plan, Power and IR drop, gives the reasons.

.. list-table::
   :header-rows: 1

   * - Connection
     - Vias
     - Cut pitch (um)
   * - M1 to M2, M2 to M5
     - rails to the channel straps
     - default
   * - M5 to M8
     - stacked, at every crossing of a slice's M5 strap or a channel strap,
       seven rows of cuts at most
     - 0.078
   * - M6 to M7, M7 to M8
     - over the splitter, through M7 straps 0.544 um wide at a pitch of 10.8 um
     - 0.078
   * - M8 to M9
     - at every crossing
     - 0.114

The splitter's supply pins are on M6, which runs east and west like M8, so the
M7 straps over the splitter join the two. The cut pitches of 0.078 um on V5 to
V7 and 0.114 um on V8 are wider than the via generator's default, which breaks
the spacing rules above M6. The platform gives M8 and M9 no resistance, which
stops the grid's drop analysis, so the flow sets 0.01 for both, slightly below
M7.

Global routing
--------------

The top routes signals on M2 to M7. M6 carries the buses east and west over
the slices and is given its full track count, without the platform's 25%
adjustment, except in the bands under the M8 straps. There the stacked vias
stand on every M5 strap of the slices, so no M6 track can cross a slice, yet
the router would see only the via pads. The flow closes each band on M6 across
the die, from one M6 spacing below the strap to one above, from the straps as
built. The other layers keep the 25% adjustment. The bus plan gives the track
count and the use over each slice.
