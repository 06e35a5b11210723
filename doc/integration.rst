Ussuri-VSU integration notes
============================

These notes give the chip team what it needs to place ``vsu`` beside the
vector register file, the sequencer, the page walker and the L2: its ports
by edge and their budgets, the clock, the resets, the power connection, the
scan chains, the register ring, and what a replacement for the SRAM models
must provide. The behaviour at the ports is specified in Ussuri-VSU
interface (doc/interface.rst). Every figure marked as an estimate rests on
the abstract SRAM models, whose timing, power and footprint are not those
of a real macro.

The unit is one row of five hardened partitions on a die of 455.382 by
150.120 um (Ussuri-VSU plan, Outline at RTL freeze). The width follows from
the slices' outline, which holds their macros, and is an estimate until the
macros are real.

Ports by edge
-------------

Every port is timed on the rising edge of ``clk``, except the ring ports on
``ring_clk`` and the resets. A budget is the part of the cycle that the
neighbour keeps, counted from the mean clock arrival of the unit's
registers (Clock, below). An input budget is the latest arrival at the pin,
and an output budget the time the receiver needs before the next edge. The
earliest arrival at every input is 0, and so is the minimum budget of every
output. Every output leaves a register. The unit times each input as
driven by a ``BUFx4_ASAP7_75t_L`` and each output into 5 fF, the
neighbour's port buffer. The reasons for each figure are in Ussuri-VSU port
budgets (doc/port_budgets.rst), Top level.

.. list-table::
   :header-rows: 1

   * - Edge, layer and pins
     - Inputs
     - Outputs
     - Budget (ps)
     - Neighbour
   * - west, M4, 1,092
     - ``rf_st_valid``, ``rf_st_data[511:0]``, ``rf_st_mask[63:0]``,
       ``rf_ix_valid``, ``rf_ix_data[511:0]``
     - ``rf_st_ready``, ``rf_ix_ready``
     - 500
     - register file
   * - north, M5, 211
     - ``seq_valid``, ``seq_kind``, ``seq_eew``, ``seq_vl``, ``seq_base``,
       ``seq_stride``, ``seq_restart``, above the splitter
     - ``seq_ready`` above the splitter, ``flt_valid``, ``flt_tag``,
       ``flt_status``, ``flt_index`` above channel c2
     - 625
     - sequencer
   * -
     - ``ptw_rsp_valid``, ``ptw_rsp_present``, ``ptw_rsp_huge``,
       ``ptw_rsp_writable``, ``ptw_rsp_ppn``, above the splitter
     - ``ptw_req_valid``, ``ptw_req_vpn``
     - 560
     - page walker
   * - east, M4, 620
     - ``l2_credit``
     - ``l2_valid``, ``l2_addr[41:0]``, ``l2_data[511:0]``, ``l2_be[63:0]``
     - 680
     - L2
   * - south, M5, 178
     - ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr``,
       ``ring_in_data``
     - ``ring_in_ready``, ``ring_out_``
     - 4,000 on ``ring_clk``
     - the chip's ring
   * -
     - ``scan_in[42:0]``
     - ``scan_out[42:0]``
     - 300 in func, 2,500 in shift
     - tester
   * -
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``
     -
     - as below
     -

Along each edge the pins stand in the order of the registers that they
reach, so the ``rf_`` pins stand at the y of the splitter's and the ``l2_``
pins at the y of the slices' drain pins (Ussuri-VSU top floorplan, Pins).
Only the low 48 bits of each 64-bit index offset on ``rf_ix_data`` are used
(Ussuri-VSU interface, Index data).

Sequencer interface in release 1.1
----------------------------------

Release 1.1 holds up to 32 micro-ops instead of four, so that back-to-back
one-beat stores are no longer limited by the tags. The sequencer sees the
changes below (Ussuri-VSU interface, Sequencer issue and Reports), and
nothing else at its ports or the others changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - tag on ``flt_tag``
     - 2 bits, wrapping from 3 to 0
     - 5 bits, from 0 after reset, wrapping from 31 to 0
   * - micro-ops held from issue to report
     - 4
     - 32
   * - ``seq_ready`` low
     - in reset and with four held
     - in reset, with 32 held, and with the issue queue full
   * - report of a micro-op without lines (vl of 0, all masked off, a
       flush, a killed one, a fault at its first active element)
     - as soon as the unit has ended it and the older ones are reported
     - about five cycles later, through the same eight-cycle report
       pipeline as a micro-op with lines

The issue queue holds the taken micro-ops whose address generation has not
ended, four at most. It fills only when generation falls behind issue, as
behind a page walk, a long store or store data that comes late, so
``seq_ready`` can fall with fewer than 32 held. A sequencer that counts free
tags to decide what to offer must still wait for ``seq_ready``. Reports still
come in issue order, at most one a cycle, a micro-op with lines no earlier
than its last line on ``l2_``, and a tag is free again in the cycle after its
report. The rates of back-to-back one-beat stores are in the specification's
rates table (Ussuri-VSU interface, Rates). The north edge has three pins
more, for the wider ``flt_tag``.

Spare cells in release 1.2
--------------------------

Release 1.2 adds spare-cell groups to every level for later metal-only
changes (Ussuri-VSU plan, Release 1.2: spare cells) and changes nothing at
the ports. The outlines, pins, pin order, clocks, power grids and port
budgets at the top's ports are release 1.1's. The spare flops stand on the
scan chains like every flop, so the chains keep their number and grow by
them.

.. list-table:: Scan chains on ``clk`` (flops per chain)
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - slice, six chains
     - 935 (one of 931)
     - 940 (one of 938)
   * - splitter, eight chains
     - 891 (one of 890)
     - 897 (one of 896)
   * - top's own, five chains
     - 772 (one of 770)
     - 775 (one of 774)

The ``ring_clk`` chains keep 50 flops in each partition and 52 in the top.

Clock
-----

``clk`` runs at 1.25 ns in func, or 1.111 ns at release 1.3's grade, and
10 ns in shift, and ``ring_clk`` at 10 ns, asynchronous to ``clk``. The unit's tree limits are 595 ps of
insertion delay from the ``clk`` port to every flop and SRAM clock pin, and
100 ps of skew, over both levels (Ussuri-VSU plan, Clock latency).

.. list-table:: Insertion delay from the ``clk`` port, over 33,627 flops and 24 SRAM clock pins
   :header-rows: 1

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 385.8
     - 420.7
     - 403.3
     - 34.9
   * - FF
     - 226.3
     - 250.4
     - 237.9
     - 24.0

The figures are those of ``make clock-tree`` on release 1.3.1's routed unit,
the layouts of commit 2cb4ea2 (build/flat/clock_tree.txt, as in the README's
Status). The layout is the same at both clocks, and so are they. The port budgets
count from the mean, so the register file, sequencer, page walker and L2
must be built to the same insertion delay at their registers that face the
unit, or their difference from the mean be taken off the budgets above.
``ring_clk`` has no insertion limit and its figures are not measured.

Speed grade in release 1.3
--------------------------

Release 1.3 is built for ``clk`` at up to 900 MHz (1111 ps) and is signed
off both at that grade and at the specification's 800 MHz. The port delays at
the unit's edge are the same picoseconds at both clocks (Ports by edge), so a
neighbour that meets them at 800 MHz meets them at the grade if its own logic
closes there. The hand-off holds each level's functional constraints at both
clocks (``LEVEL_func.sdc`` and ``LEVEL_func_900.sdc``) and the shift
constraints once. The Liberty views are timing models of the layout and serve
both clocks.

Hold limit in release 1.2.1
---------------------------

Release 1.2.1 adds bit 2 of the splitter node's ``CONTROL`` register
(address 0x01 on the ring), the hold limit. With the bit set the unit holds at
most four micro-ops, as release 1.0 did, and one-beat stores run at release
1.0's rate (Ussuri-VSU interface, Sequencer issue and Rates). It is meant as a
fallback should the window of 32 held micro-ops fail in the chip, and is off
after reset. Release 1.2.1 is a change to release 1.2 in metal and vias alone,
made on the splitter's spare cells, so the base masks, outlines, pins,
clocks and power grids are release 1.2's. Release 1.3 carries the same logic
in its RTL and base masks, so nothing changes for the integrator beyond
release 1.2.1's.

``rst_n`` clears the bit with the rest of ``CONTROL``, and ``seq_ready`` rises
three ``clk`` edges after ``rst_n`` rises, long before a ring write can reach
the ``clk`` side. A chip that uses the limit must therefore, after every
``rst_n``, write ``CONTROL`` of node 0 with bit 2 set (0x5 keeps the counters
running) and wait until it comes out on ``ring_out_`` without
``ring_out_error``, writing it again otherwise, before its sequencer issues. Bits 0 and 1 keep their meaning at every node, and bit 2
reads 0 at the slices and the top.

``seq_ready`` leaves its register through one gate from release 1.2.1, and
still meets its budget at the north edge (Ports by edge).

Resets
------

Both resets are active low and asynchronous. Each level takes them through
its own two-flop synchronizers, for assertion as well as release, so a reset
acts three edges of its clock after the port falls and ends three edges
after it rises. Both clocks must run while either reset is asserted. The two
may be asserted together in any order and overlap, as long as each one alone
meets its minimum (Ussuri-VSU interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Bound from the port to every synchronizer
   * - ``rst_n``
     - 64 cycles of ``clk`` (80 ns at 1.25 ns, 71 ns at 1.111 ns)
     - 1,250 ps in func, 10,000 ps in shift
   * - ``ring_rst_n``
     - 6 cycles of ``ring_clk`` (60 ns)
     - 10,000 ps

The sequencer, register file, page walker and L2 port must be reset with
``rst_n``, since the unit forgets every held micro-op and line and ignores
credits returned during the reset (Ussuri-VSU interface, Resets of one
domain). In shift, ``test_mode`` bypasses every reset synchronizer, so each
reset port reaches its whole domain, and the tester holds both still while
the chains shift.

Power
-----

The unit has one supply, VDD and VSS. Its top grid runs VDD and VSS pairs on
M8 east and west across the whole die, a pair every 10 um (every 20 um before
release 1.3), and bundles of four M9 straps north and south, each rail every
50 um with VDD and VSS 25 um apart. The chip grid connects to M9 at pad footprints of 16 um, one centred
on each bundle at each crossing of the pad grid. The flow lists these
footprints in ``vsu_pads.txt`` among its results, and they are the pad model
of the unit's IR analysis (Ussuri-VSU top floorplan, Power grid).

Static IR drop is limited to 2.5% per rail over both levels, of which the
top takes 1.5% and each partition 1.0% (Ussuri-VSU plan, Power and IR drop).
The drop that the chip grid adds above the footprints is the chip's own.
The SRAM macros draw 36 mW in all by the plan, and sign-off's power run puts
more on them (the same section). The drops at sign-off are in the README's
Status. All of them rest on the abstract macro models and are estimates.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain, with
separate chains for each clock, none over 1,000 flops and none ending on a
synchronizer's first stage. Clock gates take their test enable from
``scan_en`` (Ussuri-VSU plan, Scan). In shift both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. In func both are held
at 0.

.. list-table:: Chains
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Level
     - ``ring_clk`` chain
   * - 5:0
     - top
     - bit 5
   * - 14:6
     - splitter
     - bit 14
   * - 21:15, 28:22, 35:29, 42:36
     - slices 0 to 3
     - the last bit of each

Every other bit is a ``clk`` chain.

Register ring
-------------

The unit's register ring carries one access at a time on ``ring_clk``, in by
``ring_in_`` and out by ``ring_out_``, through six nodes: the splitter
(node 0), slices 0 to 3 (nodes 1 to 4) and the top (node 5). Bits 7:5 of
the address select the node and bits 4:0 the register. Every node has
``ID``, ``CONTROL`` and four event counters, and an access to an address
that no node has comes out with ``ring_out_error`` set (Ussuri-VSU
interface, Register ring). The chip joins the unit into its ring by these
ports alone. ``ring_in_ready`` is low from the cycle after an access is
taken through the cycle in which it comes out on ``ring_out_``, and 1 in the
next, so the chip's ring needs no other flow control towards the unit.

SRAM and register file replacements
-----------------------------------

Each slice holds two 64x256 single-port macros for its line data and two
64x64 register files for its byte enables and line metadata, sixteen macros
in the unit (Ussuri-VSU plan, Lines). They are built on the kit's abstract
models, ``fakeram7_64x256`` and ``fakeregfile_64x64`` (rtl/macro_models),
whose timing views are typical only and carry a 10% derate in the unit's
constraints.

.. list-table::
   :header-rows: 1

   * - Model
     - Ports
     - Footprint (um), an estimate
     - Clock to read data, an estimate
     - Setup of the inputs, an estimate
     - Power, an estimate
   * - ``fakeram7_64x256``
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[5:0]``, ``wd_in[255:0]``,
       ``rd_out[255:0]``
     - 33.25 by 46.80
     - 218 ps
     - 50 ps
     - 3 mW
   * - ``fakeregfile_64x64``
     - ``rclk``, ``ren_in``, ``raddr_in[5:0]``, ``rdata_out[63:0]``,
       ``wclk``, ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``,
       ``wmask_in[63:0]``
     - 8.36 by 28.00
     - 218 ps
     - 50 ps
     - 1.5 mW

A replacement must provide the following, or the slice must change.

- The same ports and function: a single port that reads or writes one
  256-bit word a cycle for the data, and for the register file a read port
  and a write port on their own clocks with a write mask of one bit per data
  bit. A read of the register-file word written on the same edge returns the
  old word.
- Read data valid in the cycle after a read. The slice uses a macro's word
  only in that cycle, and keeps a register-file word in a register of its
  own when it must wait. ``make bench-read-x`` runs the bench with both
  models' read data unknown in every other cycle, and every run passes.
- Timing no worse than the model's, at SS with the derate. The slice's
  timing through the macros was closed on the model's figures above, so
  every path through them is an estimate until a real view replaces it.
- A footprint and pin face that fit the slice's macro places. The slice's
  outline, and with it the unit's width, is sized from the model footprints
  (Ussuri-VSU plan, Outline at RTL freeze).
- Power within the model's, and supply bars on M4 across the macro that the
  slice's M5 straps can reach. Three pairs of straps cross each register
  file and the regular pairs the data macros (Ussuri-VSU plan, Power and IR
  drop).
- Clock pins that are sinks of the ``clk`` tree. The 24 SRAM clock pins of
  the unit are counted in the insertion figures above.
