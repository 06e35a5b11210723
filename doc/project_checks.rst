Ussuri-VSU project checks
=========================

Sign-off judges each level on its own. The project's own checks cover the
targets that it does not measure: the SLVT share and the static IR drop of the
whole unit, the utilization of each partition against its freeze figure, the
bus plan as routed, and the scan shift through every chain of the routed
netlists. Each check is a script with a make target. It reads what the level
builds and the sign-off runs left in ``build/`` and fails when an input that
it needs is missing. Only the scan shift targets first bring the level's
placement up to date, as the other targets of a level do.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Bar
   * - ``make check-slvt``
     - ``scripts/check_slvt.py``
     - ``final.v`` of each level, or ``placed.def`` before the level is routed
     - SLVT on at most 25% of the unit's logic cells
   * - ``make check-utilization``
     - ``scripts/check_utilization.py``
     - ``synth.v``, ``outline.mk``, ``placed.def`` and ``final.def`` of each
       partition
     - none, a report against the freeze figures
   * - ``make check-ir``
     - ``scripts/check_ir.py``
     - ``build/signoff/LEVEL/report.json`` of the top and both partitions
     - at most 2.5% per rail over both levels
   * - ``make bus-plan``
     - ``scripts/bus_plan.py``
     - the routed top's ``final.def``, floorplan, straps and bus slacks
     - every station found and timed, no M6 track in a via band across a
       slice
   * - ``make scan-shift-LEVEL``, ``make scan-shift-vsu``
     - ``tools/scan_shift``
     - ``final.v`` of the level and its partitions, or the placed netlist
       before the route
     - every chain shifts a pattern from its ``scan_in`` to its ``scan_out``

``make -k project-checks`` runs the first three, whatever each gives.

SLVT share
----------

The check counts the logic cells of each level, that is every kit cell but
taps, fill and decap, and counts the copies of each partition from the top's
netlist, so that the unit is the top's own cells, the splitter and four
slices. It prints the share of each level and of the unit and fails when the
unit's share is over the bar. A level that is not routed yet is read from its
placed DEF, and the output says so. The placement flow already holds each
level to the same share on its own.

Utilization
-----------

Utilization is the area of the logic cells over the core area less the macros.
The outline of each partition was sized from its synthesized netlist, every
flop counted at the area of its scan twin, to the utilization at freeze in the
plan's Levels table. The check gives that figure of the outline, then the
utilization of the placed and the final database and their growth from the
outline in points. The outline itself is held by the floorplan check. The
check fails when a file is missing, when a cell has no LEF, or when a
database's core differs from the outline's, since its growth would then mean
nothing. The last happens when a partition is synthesized again and its
placement or route is not yet redone.

Static IR drop over both levels
-------------------------------

The drops of the two levels add, and sign-off holds each level only to its own
share of the bar (the plan's Power and IR drop). The check reads the item
``drop/VDD`` or ``drop/VSS`` of the ``ir`` check in each level's sign-off
report, as a share of the supply, adds the top's drop to the worse of the two
partitions' on each rail, and fails when the sum is over the bar. It also
fails when a report, its ``ir`` check or the figure of a rail is missing,
which is the case for a level whose power run did not finish.

Bus plan as routed
------------------

``make bus-plan`` writes doc/bus_plan.rst from the placed top until the top
has a final DEF, and from the routed top after that, and the document names
the build it comes from. In the routed form it gives each station's place,
the layers of the wires that reach it and the worst slack of the buses that
end there, the layers of each bus's wires, and the M6 tracks used over each
slice as routed against those planned. A station is found by its instance
name and stands where its registers are. The slacks come from the routed top's
per-bus report, ``build/vsu/reports/6_final/buses.txt`` (``VSU_ROUTED_BUSES``),
in the form that the placed top's timing writes. The plan fails, and writes
nothing, when a station has no register, a bus has no slack in that report,
or one net's M6 wires cross a slice from edge to edge in a via band under an
M8 strap. The stacked vias on the slice's M5 straps leave room there only for
short wires between them.

Scan shift
----------

``make scan-shift-LEVEL`` traces every chain of the level's netlist from its
``scan_out`` back to its ``scan_in`` and shifts a pattern through it in the
simulator, as described in the tool notes (tools/README.rst). It reads
``build/LEVEL/final.v`` once the level is routed and its placed netlist
before, and says which it read and whether the final netlist is older than
the placement. ``make scan-shift-vsu`` reads the top's netlist with the
netlists of both partitions, found the same way, and traces each of the 43
chains through the partition chain that it feeds: bits 5 to 0 are the top's
own chains, and every other bit runs through one chain of the splitter or of
a slice. Each chain must have the clock that the flow settings of its level
give it, and every chain of every partition instance must be used once.

Planted cases
-------------

Each check has a planted case and a target that passes only when the check
fails on it with the expected message. ``make project-checks-bad`` runs the
first four, which need no build. The scan faults need the slice's placement,
and the top's for the second.

.. list-table::
   :header-rows: 1

   * - Target
     - Planted case
     - Expected message
   * - ``check-slvt-bad``
     - tests/cases/slvt/, a slice with two of its three cells SLVT
     - 53.3% of the unit's cells are SLVT, over 25%
   * - ``check-utilization-bad``
     - tests/cases/utilization/, a final database wider than its outline
     - the core of ``final.def`` is 147.0 um2, not the outline's 122.5 um2
   * - ``check-ir-bad``
     - tests/cases/ir/, reports whose VDD drops add to 2.6% and a splitter
       report without a VSS figure
     - VDD drops 2.600% over both levels, and vsu_splitter has no figure for
       VSS
   * - ``bus-plan-bad``
     - tests/cases/bus_plan/, a routed top without the ``cp_`` register and
       with a broadcast wire across slice 1 on M6 in a via band
     - no register of u_cp_station, and M6 wires cross slice 1 on 1 track in
       the via bands
   * - ``scan-shift-fault``
     - tests/scan_shift/fault_scan_enable.edit, a slice flop whose scan enable
       is tied low
     - a chain that fails
   * - ``scan-shift-fault-vsu``
     - the same edit in the slice's netlist under the top
     - exactly four chains that fail, one in each slice
