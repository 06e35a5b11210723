Ussuri-VSU project checks
=========================

Sign-off judges each level on its own. The project's own checks cover the
targets that it does not measure: the SLVT share and the static IR drop of the
whole unit, the utilization of each partition against its freeze figure, the
cells left without a load, the bus plan as routed, and the scan shift through
every chain of the routed netlists. Each check is a script with a make target.
It reads what the level builds and the sign-off runs left in ``build/`` and
fails when an input that it needs is missing. Only the scan shift targets
first bring the level's placement up to date, as the other targets of a level
do.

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
   * - ``make check-loadless``
     - ``scripts/check_loadless.py``
     - ``final.def`` of each level, with the partitions' LEF views at the top
     - no cell without a load but the spares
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

``make -k project-checks`` runs the first four, with the port budget and
spare checks (Ussuri-VSU port budgets, Ussuri-VSU top floorplan: Spare cells),
whatever each gives.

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

Cells without a load
--------------------

Every cell serves the function, so each output of a cell drives the input of
another cell or an output port. The partitions' flow removes the buffers and
inverters that timing-driven global placement and the second scan stitch
leave without a load, right after that stitch and pass by pass, since a
removed buffer can leave its driver without a load. It keeps the spares, the
buffers of ports and the cells on clock nets, and its log gives each cell it
removes and their number (``loadless:`` lines in the global placement log).

The check reads each level's final DEF and LEF with the readers of the
floorplan and spare checks, and the partitions' abstracts at the top, where
they are the blocks. It fails on every cell none of whose outputs has a load,
one line each, and ends on a summary line. A spare passes, since the plan
leaves its outputs open until a metal-only change takes it (Ussuri-VSU top
floorplan, Spare cells), but only when its name and its cell are those of a
group. The
check counts the cells that pass without feeding the logic, by class.

.. list-table::
   :header-rows: 1

   * - Class
     - Why it passes
   * - taps, fill and decap
     - they have no output
   * - spares without a load
     - open on purpose for a later fix
   * - ties that hold spares alone
     - a spare's input is a load, and the group's ties hold it
   * - cells that drive ports alone
     - a port is a load, as for the buffers of output ports
   * - cells with an open output beside a loaded one
     - the cell serves through its other output, as a full adder whose sum
       alone is used (the open outputs are counted by cell and pin)

The check also fails when the DEF or a LEF is missing, when a cell has a
master that no LEF gives, or when a net names a cell, a pin or a port that the
layout or its LEF lacks, since such a cell would be read without its loads. A
set of cells that feed only one another passes, as each has a load.

On 961f4fb with this change, ``make gds-vsu_slice gds-vsu_splitter`` at 4
threads removed 17 inverters from the slice in one pass and none from the
splitter. Of the slice's, 13 are ``rebuffer`` cells of global placement and 4
are inverters of synthesis whose loads the placement's timing repair had moved
to inverters of its own. The check then passes on both levels' placed and
final layouts. The same build without the removal fails it at the slice, on
those 17 cells in the final layout and on 10 of them in the placed one.
``make gds-vsu`` on those partitions then gave a top that passes it too, its
partitions read from their abstracts, with 72 spares, 16 ties that hold them
and 8 full adders with an open carry. The top's flow has no removal, and
release 1.2's top had no such cells (Ussuri-VSU flat timing, Timing
results).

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
first five, which need no build, with the port budget and spare cases. The
scan faults need the slice's placement, and the top's for the second.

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
   * - ``check-loadless-bad``
     - tests/cases/loadless/, a slice with a dead inverter behind a loaded
       one, a full adder and a gate without a load, a spare's name on a
       buffer, and a missing DEF
     - each of the four cells drives nothing, and no file for the missing
       DEF, while the spare, its tie, the port drivers and the adder's open
       carry beside its sum pass
   * - ``scan-shift-fault``
     - tests/scan_shift/fault_scan_enable.edit, a slice flop whose scan enable
       is tied low
     - a chain that fails
   * - ``scan-shift-fault-vsu``
     - the same edit in the slice's netlist under the top
     - exactly four chains that fail, one in each slice
