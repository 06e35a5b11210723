Ussuri-VSU ECO 1.2.1
====================

Release 1.2.1 adds the hold limit, bit 2 of the splitter node's ``CONTROL``
register (Ussuri-VSU interface, Sequencer issue and Register ring), to
release 1.2 in metal and vias alone. It is built from release 1.2's routed
splitter on the splitter's spare cells, and no cell is added, removed, moved
or resized at any level. The repository's RTL, scripts and sign-off
configurations stay those of release 1.2, so make rebuilds release 1.2's
databases, and the change lives in eco/:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - eco/bench.patch
     - the bench cases of the hold limit, in the workload, ring and
       ``reset_clk`` runs
   * - eco/rtl.patch
     - the RTL of release 1.2.1
   * - eco/splitter.tcl
     - the layout stage on release 1.2's routed splitter

make applies both patches to a copy of rtl/, tb/ and model/ under
build/eco/src, and each ECO sign-off configuration reads that copy.

The change in RTL
-----------------

The ring node has a parameter ``HOLD_LIMIT``, 0 by default, that only the
splitter sets. With it set, the node keeps bit 2 of ``CONTROL`` in a register
of its own, written with the rest of ``CONTROL`` and cleared by the ``clk``
reset, reads it back at address 1, and drives it out as ``hold_limit``. The
slice and the top leave the parameter at 0 and the new output open, so their
logic is release 1.2's. In the splitter, ``seq_ready`` is its register ANDed
with the inverse of ``hold_limit`` and four or more held, and the take, the
issue queue, the held count and the ``COUNT0`` event all follow the gated
``seq_ready``. The gate stands after ``seq_ready``'s register, so the path
from ``seq_valid`` through the take to that register keeps every cell it has
(Ussuri-VSU design review, E3).

The change in gates
-------------------

No tool computes a functional patch, so eco/splitter.tcl names the gates. It
finds release 1.2's registers by their RTL names and the few other nets it
needs by the gates that drive them, checks each against the gate and inputs
it must have, and stops on any difference. The spares come from the group
nearest to each part of the logic, and every one of their inputs leaves the
group's ties.

.. list-table:: Logic of release 1.2.1 in the splitter
   :header-rows: 1

   * - Function
     - Cells
     - Inputs from release 1.2's netlist
   * - bit 2, next = reset and (control write ? ``ring_out_data[2]`` : bit 2)
     - spare flop, two NOR2, AOI21, in the group by ``counters_run``
     - the control write decode (``access``, write, address 1), the
       inverted ``clk`` reset of the node, ``ring_out_data[2]``
   * - read-back of bit 2 into ``read_data[2]``
     - two NOR2, INV, AOI21, in the group by ``read_data[2]``, and the B
       input of the OAI21 that loads ``read_data[2]``
     - address bits 2 to 0, the read load (``access`` and not write), the
       OAI21's old B input
   * - four or more held, and the limit
     - two NAND2, INV, OAI21, in the group by ``seq_ready_q``, and the
       inverter that drove ``seq_ready`` from the register
     - the QN outputs of ``held[5:2]``
   * - ``seq_ready``
     - NOR2 in the same group, from the register's QN and the limit, in
       place of that inverter
     - ``seq_ready_q``'s QN

The spare flop stays on its scan chain with SE on ``scan_en``, and on the
``clk`` tree, where release 1.2 put it. The inverter that drove ``seq_ready``
stays in place and inverts the limit, so no cell is left without a load, and
``seq_ready`` leaves its register through the one NOR2.

The stage
---------

eco/splitter.tcl reads release 1.2's routed splitter, fill included, makes
the connections above, and routes only the nets it touched. A net that lost
a pin is routed again from scratch; a net that only gained one keeps its
wires if they reach M5 or M6, and the router adds a branch. The new wires
keep to M2 to M4, so M5, M6 and the vias V4 and V5 keep release 1.2's
wiring, and no untouched net is routed again. The fill cells are not
removed, since no cell moves. The result is written as the fill stage of a
flow variant (``eco_1_2_1``), and the flow's last stages give the final
database, netlist, DEF and GDS from it. At the top, the splitter's LEF and
timing views are written again from the changed layout, and the top's GDS is
merged again with the changed splitter. The top's own database is release
1.2's.

Sign-off configurations
-----------------------

Each level that the patch reaches has an ECO configuration with the same
locked limits, on the patched RTL and bench. The slice gets one because the
patch changes the ring node, which the slice reads, though not its logic.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Held by
   * - signoff/vsu_splitter_eco.toml
     - changed
     - a ``[frozen]`` table on release 1.2's routed splitter, keeping the
       ports, clock tree, base layers, pins, pin order and outline, with V4,
       M5, V5 and M6 held, and goals of no cell added, removed, moved or
       resized
   * - signoff/vsu_slice_eco.toml
     - release 1.2's files
     - ``make eco-unchanged``
   * - signoff/vsu_eco.toml
     - release 1.2's DEF and netlist, the GDS merged with the changed
       splitter
     - ``make eco-unchanged``

Sign-off refuses a ``[frozen]`` table whose start equals the final layout
("frozen.start is the final layout itself"), which is the case at the slice
and the top, whose layouts do not change. There ``make eco-unchanged``
(scripts/eco_unchanged.py) holds the DEF and netlists byte for byte to
release 1.2's, and compares the top's GDS with release 1.2's cell by cell:
only the splitter's cell may differ. ``make eco-unchanged-bad`` shows it
failing on the changed splitter's GDS against release 1.2's. The top's
configuration reads the splitter's and the slice's verdicts from these runs
for its levels check.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-signoff``
     - builds release 1.2's databases, applies the stage, writes the
       splitter's views and the top's GDS, runs sign-off on the three ECO
       configurations, then the project's scripts on the ECO's tree, with
       one verdict line each
   * - ``eco-release``
     - the same with the release bars
   * - ``eco-bench``
     - the patched bench on the patched RTL, every run passing
   * - ``eco-bench-release-1-2``
     - the patched bench on release 1.2's RTL, where the workload, ring and
       ``reset_clk`` runs must fail and the other nine pass
   * - ``eco-unchanged``
     - the slice's and the top's layout against release 1.2's
   * - ``eco-handoff``
     - the hand-off views of release 1.2.1 in build/eco/handoff
   * - ``eco-picture``
     - runs/vsu_splitter/vsu_splitter.eco_1_2_1.png, the spares taken and
       the new nets

The ECO's tree, build/eco, is laid out like build/, with the slice's folder
a link to release 1.2's, so the project's scripts run on it with
``BUILD=build/eco``. The bus plan is not among them, since the top's wiring
is release 1.2's and the script writes the plan's document.
