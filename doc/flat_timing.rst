Ussuri-VSU flat timing
======================

Each level is timed on its own against its port budgets (doc/port_budgets.rst),
and the top sees each partition only through its timing view. Two targets time
the unit as one design once the top is routed. They link the top's netlist and
every partition's netlist hierarchically, read the extracted parasitics of each
level and of each partition copy, and so see the paths that cross both levels
and the clock from the ``clk`` port down to every register of both levels.

.. code-block:: sh

   make flat-timing    # slack at SS and FF, in func and shift
   make clock-tree     # insertion delay and skew at SS and FF

Each corner and mode runs in a session of its own, with that corner's
libraries of every threshold flavour and the SRAM macros' Liberty. No
partition Liberty is read.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics, for each corner
   * - top
     - ``build/vsu/final.v``
     - ``build/vsu/reports/6_final/stage.spef`` at both corners
   * - splitter, at ``u_splitter``
     - ``build/vsu/views/vsu_splitter.v``
     - ``build/vsu/views/vsu_splitter_slow.spef`` and
       ``vsu_splitter_fast.spef``
   * - slice, at ``u_slice_0`` to ``u_slice_3``
     - ``build/vsu/views/vsu_slice.v``
     - ``build/vsu/views/vsu_slice_slow.spef`` and ``vsu_slice_fast.spef``,
       read once for each copy under its instance path

The kit has one set of extraction rules, so the SPEF of each corner holds the
same figures, and the corners differ in their cell libraries.

Make variables of the same names as in tools/flat.mk (``FLAT_TOP_NETLIST``,
``FLAT_SLICE_SPEF_slow`` and so on) point the targets at other files. The
head of every summary names the files read and their dates.

A run stops with an error, and the target fails, when it cannot time the
unit as built.

- A netlist, SPEF or library is missing.
- A leaf cell has no timing model and is not one of the kit's tap, filler and
  decap cells, or a partition instance is not linked to its netlist.
- A net with a load has no driver, as when the top connects a partition port
  that the partition's netlist lacks.
- A SPEF does not fit its level's netlist as the top connects it, or a net
  with a load lacks parasitics in whole or in part. A net without loads has no wire,
  so its missing parasitics are counted and allowed.

Constraints
-----------

The top's ``func.sdc`` and ``shift.sdc`` give the clocks, the port budgets,
the derates and the top's own crossings, as at sign-off. Their budgets count
from the mean clock arrival of every register of both levels. The top's files
name none of the partitions' crossings, so each partition copy also takes the
exceptions and derates of its own constraints of that mode, under its instance
path, with the reasons given there. Commands of a partition's constraints that
name its ports or its own clock arrival are left out, since the top's ports
and clocks stand for them.

Timing results
--------------

``build/flat/summary.txt`` collects one summary for each corner and mode.
Negative slack is reported and does not fail the target. Each line gives the
worst setup or hold slack of a group and the start and end of its path.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - all paths
     - every path, with the total negative slack and the number of failing
       ends
   * - across a partition edge
     - every path through a partition pin other than a clock pin
   * - grant loop to slice k
     - from the head register of any slice through its ``hd_`` pins and the
       arbiter in c2 to the ``gnt_`` loads of slice k, in one cycle
   * - broadcast to slice k
     - from a splitter register through the ``bc_`` and ``fb_`` pins of slice
       k to its input station
   * - drain slice k to ck
     - from the drain register of slice k through its ``dr_`` pins to the
       drain station in channel ck
   * - drain c0 to c1, c1 to c2, c2 to c3, c3 to L2
     - from one drain station to the next, and from the station in c3 to the
       L2 register

The folder ``build/flat/CORNER_MODE/`` holds the full paths of each group
(``setup.txt``, ``hold.txt``, ``crossing_setup.txt``, ``crossing_hold.txt``,
``grant_loop.txt``, ``broadcast.txt``, ``drain.txt``) and the list of the
drivers that lack parasitics (``unannotated.txt``).

The nets without parasitics are 927 in the release 1.2 run of a7e0e76, every
one without a load. 864 are the outputs of the spare gates, whose inputs are
tied and whose outputs are left open (Ussuri-VSU plan, Release 1.2: spare
cells). 19 are the ``CON`` outputs of full adders (``FAx1``) of which
synthesis uses the sum alone, 9 in the top and 10 in the splitter (25 in
release 1.1). The last 44 are the outputs of 11 buffers in each slice copy
(``rebuffer*``) that timing-driven global placement put on scan nets and that
the second stitch left without a load. They are dead cells of release 1.2's
slice (runs/RECORD.rst, Release 1.2). A net with no load has no wire, so
extraction writes nothing for it, and it carries no delay to any endpoint.
The session fails if a net without parasitics has a load.

In the release 1.2 ``make signoff`` of a7e0e76 no group fails at either
corner in either mode.

.. list-table:: Worst flat setup slack at SS in func, ps
   :header-rows: 1

   * - Group
     - Release 1.0 (6ee42a6)
     - Release 1.1 (fc1c159)
     - Release 1.2 (a7e0e76)
   * - all paths
     - 53.2
     - 35.6, in the splitter's window logic
     - 34.8, in the splitter's park credits
   * - grant loop
     - 215.5, slice 3
     - 192.6, slice 3
     - 243.7, slice 0
   * - broadcast
     - 446.5, slice 3
     - 346.7, slice 3
     - 426.3, slice 3
   * - drain
     - 354.4, slice 0 to c0
     - 259.2, slice 3 to c3
     - 471.1, slice 2 to c2

Flat hold is 18.2 ps at SS and 5.1 ps at FF in release 1.2, against 17.5 and
3.2 ps in release 1.1 and 18.6 and 4.1 ps in release 1.0. Release 1.1's grant
loop keeps its compares in c2 with a 5-bit age subtract for each head in
place of release 1.0's read of four passed pointers, and lost 22.9 ps to the
wider tags and keys. Release 1.2 changes no logic, and its figures move with
the placement that the spares and the re-stitched chains give.

Clock insertion and skew
------------------------

The sinks of ``clk`` are every edge-triggered register of both levels and the
clock pins of every SRAM macro. Clock gates pass the clock on and are not
sinks. The insertion delay of a sink is the propagated arrival of the rising
edge at its clock pin from the ``clk`` port, through the top's tree and the
partition's own, midway between the early and late arrival so that the derates
of on-chip variation cancel. The skew is the spread of the insertion delay over
all sinks of both levels.

``build/flat/clock_tree.txt`` gives, at each corner, the number of sinks and
the minimum, maximum, mean and spread of the insertion delay for the top, the
splitter and each slice copy, then for all sinks together, and the earliest
and latest sink. For each partition copy it also gives the entry, the arrival
at the first cells on its ``clk`` port where the top's tree ends, and the mean
of its own tree beyond that. ``build/flat/clock_CORNER/insertion.txt`` lists
every sink. The target fails when, at either corner, the insertion delay
exceeds 595 ps at any sink or the skew exceeds 100 ps, the limits of the
requirements, or when the clock does not reach a sink.

Failure tests
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Planted input
     - Passes only on
   * - ``make flat-timing-bad``
     - a copy of the slice's slow SPEF without the first internal net that has
       a driver and a load (tests/cases/drop_spef_net.py), read for
       ``u_slice_2``
     - a failed run that names that net of ``u_slice_2``
   * - ``make clock-tree-bad``
     - limits of 200 ps insertion and 20 ps skew (tests/cases/clock_tree_bad.mk)
     - a failed run that reports the insertion at SS and the skew at FF above
       them

Not covered
-----------

Coupling capacitance is grounded, so crosstalk is not timed. The timing
views that the top is built on are not compared here with the flat result.
