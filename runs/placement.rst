Placement of the partitions
===========================

Both partitions were synthesized and placed by ``make ci-flow`` and ``make
check-floorplan-vsu_splitter`` on the RTL of 23 December, 04:52 UTC (the slice as committed in
69336ea, the splitter from the working tree), with the constraints of
``constraints/LEVEL/func.sdc`` from the working tree. Timing is at the slow corner (SS, 0.63 V,
100 C), with ideal clocks, 40 ps of setup uncertainty and 5% derates, scan flops and clock gates
in place. The pictures in ``runs/vsu_slice`` and ``runs/vsu_splitter`` are those of the later
run at ``LANES`` = 4 (``RECORD.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Splitter
   * - cells after synthesis (registers)
     - 24,388 (5,421)
     - 48,901 (7,701)
   * - cells after placement, after repair (no taps)
     - 27,451, 28,807
     - 54,617, 54,692
   * - SLVT cells after placement, after repair
     - 1.9%, 3.5%
     - 10.3%, 11.6%
   * - die (um)
     - 85.536 x 140
     - 90.720 x 140
   * - utilization, synthesized and placed
     - 0.476, 0.516
     - 0.579, 0.601
   * - worst slack, total negative slack, placed (ps)
     - -24.7, -441
     - 29.9, 0
   * - worst slack, total negative slack, after repair (ps)
     - -8.4, -84
     - 64.9, 0
   * - scan chains (flops)
     - 6 of 895 or fewer on ``clk``, 1 of 50 on ``ring_clk``
     - 7 of 1,093 or fewer on ``clk``, 1 of 50 on ``ring_clk``
   * - equivalence with the RTL
     - proved (5 s)
     - proved (15 s)
   * - floorplan check
     - pass
     - fails, with seven chains over 1,000 flops
   * - run time of synthesis, and of placement with pictures and reports
     - 7 s, 70 s
     - 25 s, 95 s

Repair after placement may use SLVT. The table gives the slice before and after that change.

.. list-table:: Slice, slow corner, before and after SLVT was offered to the repair
   :header-rows: 1

   * - Threshold voltages
     - Worst slack placed (ps)
     - Total negative slack placed (ps)
     - Worst slack repaired (ps)
     - Total negative slack repaired (ps)
   * - LVT
     - -89.5
     - -9,070
     - -62.0
     - -7,824
   * - LVT and SLVT
     - -24.7
     - -441
     - -8.4
     - -84

Report lines of the slice after repair::

   place: vsu_slice worst from inputs -8.4 ps (gnt_valid to u_store.hd_first[8]$_DFF_P_/D)
   place: vsu_slice worst from registers 66.0 ps (u_ring_node.count[0][1]$_DFFE_PP_/QN to u_ring_node.count[0][31]$_DFFE_PP_/D)
   place: vsu_slice worst from outputs 14.8 ps (u_store.hd_full$_DFF_P_/QN to hd_full)

Worst paths
-----------

The slice's failing endpoints all lie on the same-cycle grant loop, 24 after repair (186 with
LVT alone), at ``u_store.hd_first``, ``hd_last``, ``hd_tag``, ``head_addr``, ``head_last`` and
``head_tag``. ``gnt_valid``, ``gnt_trim`` and ``gnt_drop`` arrive 1,030 ps after the clock,
which leaves 140 ps for the logic behind them, and in the RTL they pass an AND2, an AO332, an
OAI21 and an AO221 with their inverters before those registers. If the next head is chosen
before the grant comes, the grant drives only the select of a 2:1 choice in front of each head
register.

The ``hd_`` outputs leave with a budget of 1,070 ps, which leaves 140 ps for the register, the
inverter behind its QN (every ASAP7 scan flop has only QN) and the port buffer. The registers
stand about 45 um from the west edge, since the head logic also reads them. They met only with
SLVT (14.8 ps). A copy of each ``hd_`` register that only the port reads would give them room.

Register-to-register paths meet with 66 ps in the slice and 65 ps in the splitter, so no module
hierarchy is kept in synthesis.

Cause and fix during bring-up
-----------------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - chains broke in the floorplan check after repair
     - the repair put inverter pairs on scan paths
     - the check traces through inverters as well as buffers
   * - the reset synchronizers' first stages were listed as unconstrained
     - ``check_setup`` lists an endpoint bounded only by ``set_max_delay``, which sign-off's early
       run counts as constrained
     - the flow fails only on endpoints that no path delay bounds, and lists both kinds in
       ``reports/unconstrained.txt``
   * - with SLVT in the flow, 566 endpoints were unconstrained in the report
     - the report read the LVT libraries alone
     - the report and the equivalence check read LVT and SLVT
   * - a constraint that matches nothing went unseen for cells, clocks and nets
     - the flow looked for the port and pin warnings alone
     - it looks for every STA warning of an object not found or a constraint that does nothing

Seen to fail
------------

The flow stopped on an SDC without the bound on ``rst_n`` (2 unconstrained endpoints) and on one
that names a missing instance, clock and net (5 warnings). ``make check-floorplan-bad`` holds the
check to 22 failures on ``tests/cases/bad_slice.def``.

Open
----

- The splitter's RTL is about two and a half times the planned 20,000 cells, so its die is 91 um
  wide against the planned 40, and its 7,647 ``clk`` flops need eight chains of 1,000, one more
  than its seven ``clk`` scan ports.
- Hold is not repaired before the clock tree, and the partition views are not written here.
