Run record
==========

Each entry gives a run of the make flow, its cause and fix, its report lines, a comparison with
the run before it, and what failed or went unchecked. Timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks and placement parasitics unless an entry says otherwise. ``runs.csv``
holds one row for each run, and the pictures of the latest runs are in ``runs/LEVEL``.

Partitions at LANES 4
---------------------

Both partitions were synthesized and placed by ``make place-vsu_slice place-vsu_splitter`` with
``LANES`` at 4, first with the flow as committed in b67ad62, then with the two fixes below on the
same RTL (f7f1992), and last on the RTL of 3268596, in which the live grant only selects the next
head into the ``hd_`` registers.

The repairs at the end of the floorplan and after placement load the design afresh and never apply
``DONT_USE_CELLS``, so they placed fractional-drive cells (``*xp*``, among them ``HB1xp67``) that
synthesis may not use. The slice held 4,966 such cells after its floorplan and 8,398 after
repair, a third of its cells, and the splitter 11,324 after repair. ``flow/common/dont_use.tcl``
now sets the list ahead of both repairs at every level, and ``dont_use_check.tcl`` stops the flow
if a cell of the list is left. Without those cells the slice's repair on f7f1992 left 113 failing
endpoints where it had left 85.

At LANES 8 the slice's ``ring_clk`` chain ended on ``u_ring_node.u_clk_reset_sync.stage1``, the
first stage of the ring node's synchronizer of the ``clk`` reset. Its data come through the reset
bypass gate rather than from a flop, so the stitch's test for data from another clock domain
missed it. The stitch and ``scripts/check_floorplan.py`` now also take the ``stage1`` of every
``u_..._sync`` instance as a first stage, and the bad case has a chain that ends on one. The
``ring_clk`` chains now end on ``u_ring_node.ring_out_valid`` in the slice and
``u_ring_node.ring_out_data[11]`` in the splitter.

Report lines of the slice after repair, on 3268596::

   place: vsu_slice worst setup slack 0.7 ps, total negative slack 0.0 ps, worst hold slack 18.2 ps (slow corner, ideal clocks)
   place: vsu_slice 26543 cells, 5373 flops (5369 scan), 4 macros, 240 SLVT cells (0.9%)
   place: vsu_slice worst from inputs 0.7 ps (gnt_valid to u_store.hd_last[3]$_DFF_P_/D)
   place: vsu_slice worst from outputs 26.0 ps (u_store.hd_full$_DFF_P_/QN to hd_full)
   dont use: no cell of the list is placed
   check_floorplan: vsu_slice: pass, 0 failed
   equivalence: vsu_slice exit 0 in 4 s

.. list-table:: Slice after the repair that follows placement
   :header-rows: 1

   * - Figure
     - f7f1992, list ignored
     - f7f1992, list held
     - 3268596
   * - cells after synthesis (registers)
     - 21,249 (5,373)
     - 21,249 (5,373)
     - 21,473 (5,373)
   * - die (um)
     - 80.352 x 140
     - 80.352 x 140
     - 80.784 x 140
   * - cells placed (no taps)
     - 25,304
     - 26,231
     - 26,543
   * - cells of the dont-use list
     - 8,398
     - 0
     - 0
   * - standard-cell area (um2)
     - 3,713.9
     - 3,852.5
     - 3,878.9
   * - SLVT cells
     - 2.7%
     - 2.1%
     - 0.9%
   * - worst and total negative setup slack (ps)
     - -17.9, -777.1
     - -26.3, -1,527.8
     - 0.7, 0
   * - worst hold slack (ps)
     - 26.6
     - 26.9
     - 18.2

.. list-table:: Splitter after the repair that follows placement, 36,140 cells (7,147 registers) after synthesis, 70.848 x 140 um
   :header-rows: 1

   * - Figure
     - f7f1992, list ignored
     - f7f1992, list held
     - 3268596
   * - cells placed (no taps)
     - 40,544
     - 40,689
     - 40,673
   * - cells of the dont-use list
     - 11,324
     - 0
     - 0
   * - standard-cell area (um2)
     - 5,763.0
     - 5,870.0
     - 5,861.6
   * - SLVT cells
     - 0.6%
     - 0.5%
     - 1.0%
   * - worst setup slack (ps), none failing
     - 61.3
     - 55.6
     - 59.4
   * - worst hold slack (ps)
     - 27.1
     - 26.8
     - 27.8

At LANES 8 the slice was 85.536 um wide with 28,807 cells placed and the splitter 90.720 um with
54,692 (``placement.rst``). The splitter's floorplan check now passes with eight ``clk`` chains of
887 flops or fewer. On the runs that hold the list, equivalence with the RTL is proved for both
(4 s and 10 s), the floorplan check passes on both, and it fails on the bad case as it
should.

Hold is not repaired before the clock tree, the fast corner is not timed, and the slice keeps
0.7 ps at the grant inputs.

First placement of the top
--------------------------

``make place-vsu`` builds the top from a clean tree. ``make views-vsu_slice`` and
``views-vsu_splitter`` write each partition's LEF and its slow, typical and fast Liberty, one
place-and-route session a corner, from an SDC without the ``set_driving_cell`` lines. ``make synth-vsu``
reads both partitions as black boxes from their slow views, and the ORFS flow places the top
around them. The top's 3,555 scan flops (the four reset synchronizer flops stay off) form five
``clk`` chains of 701 flops or fewer and one ``ring_clk`` chain of 52. The top's pins are placed
with its floorplan, so the flow skips its first global placement, and the chains are stitched
after the second.

Synthesized from ``constraints/vsu/func.sdc``, the arbiter met its clock in synthesis, which sees
no wire between the partitions, and the head and grant loop failed after placement for slices 0,
1 and 3. ``constraints/vsu/synth.sdc``, which holds the loop through the arbiter to 400 ps in
synthesis alone, is read when it exists (``vsu_SYNTH_SDC``). It was not yet committed at this run.
The placed timing is always judged against ``func.sdc``.

Report lines of the placed top, on 3268596 with ``synth.sdc``::

   vsu timing: hd_ to gnt_, slice 0     slack 269.4 ps
   vsu timing: bc_ to slice 3           slack 622.9 ps
   vsu timing: worst setup 175.6 ps, total 0.0 ps, worst hold 9.3 ps
   vsu timing: 13 of 3607 station registers outside their areas
   dont use: no cell of the list is placed

.. list-table:: Slack of the top at its first global route (ps)
   :header-rows: 1

   * - Path
     - f7f1992, ``func.sdc``
     - 3268596, ``func.sdc``
     - 3268596, ``synth.sdc``
   * - ``hd_`` to ``gnt_``, slice 0
     - -173.3
     - -104.9
     - 168.7
   * - ``hd_`` to ``gnt_``, slice 1
     - -70.7
     - -174.2
     - 311.5
   * - ``hd_`` to ``gnt_``, slice 2
     - 72.9
     - 21.4
     - 556.0
   * - ``hd_`` to ``gnt_``, slice 3
     - -135.8
     - -56.9
     - 376.2
   * - ``bc_`` to slice 3
     - 474.9
     - 363.6
     - 520.7
   * - ``dr_`` from slice 0
     - 75.9
     - 195.4
     - 250.8
   * - ``fb_`` to the slices
     - 611.8
     - 617.3
     - 650.5
   * - ``cp_`` to the station in c1
     - 386.1
     - 275.3
     - 382.2
   * - ``cr_`` to the splitter
     - 377.0
     - 385.4
     - 426.2
   * - worst setup, total negative slack
     - -173.3, -1,337.9
     - -186.8, -6,407.1
     - 98.3, 0
   * - worst hold
     - 4.1
     - 5.6
     - 4.7
   * - overflow (tracks)
     - 46
     - 50
     - 8
   * - cells placed (no taps), synthesized
     - 23,679, 11,264
     - 23,960, 11,254
     - 20,548, 11,712

With ``func.sdc`` alone the worst ends at global route on 3268596 were ``l2_data`` outputs of the
east region (-186.8 ps), beside the loop. With ``synth.sdc`` the repairs added 6,523 buffers for
slew and load and 2,637 for timing, and removed 2,391. The floorplan's bring-up had ended at
-190 ps on slice 0's loop, 432 ps on ``bc_`` to slice 3 and 101 tracks of overflow.

In slice 0's loop ``hd_tag[0]`` leaves the slice 84 ps after the clock, reaches the arbiter in c2
at 253 ps, leaves it at 659 ps and is at ``gnt_valid`` at 813 ps, and the slice's view asks for
127 ps of setup there.

Unchecked at the top: there is no floorplan or scan check of its own (the stitch log gives the
chains), no equivalence run, no clock tree, and no fast corner. The timing of the partitions'
views against flat timing is not compared, and the station registers outside their areas are not
looked into.

First route of the slice
------------------------

``make route-vsu_slice`` takes the placed slice through the clock tree, global route, detailed
route and filler cells, and ``make gds-vsu_slice`` writes ``final.odb``, ``final.def``,
``final.v``, ``final.sdc`` and ``final.gds`` in ``build/vsu_slice``. Both ran on e36b524 with the
route stages uncommitted. In the committed floorplan every macro's M4 pins lie 12 to 36 nm off the
M4 tracks (0.048 um pitch from 0.012 um), since the macros stand on the row grid alone, and global
route stops at pin access. The route stage therefore stops before the tree, with ``macro tracks:
pins off their tracks``. The run below used a copy of the flow in which
``flow/vsu_slice/macros.tcl`` puts each macro's origin on a multiple of 2.16 um, where rows and M4
tracks meet. That change is now committed, and the floorplan check holds the
macros to that grid.

The tree is built on BUFx12, its skew bounded to 30 ps, with clock wires estimated on M5. The
macros' clock pins leave the clock net before the tree, and each macro then gets a leaf buffer of
its own on the net that feeds the leaf of its nearest register. Hanging them on a register leaf
instead put two macros and 35 um of wire on one leaf, spread the latency at the slow corner over 70
ps instead of 35, and broke the ring node's counter by 140 ps at global route. Each clock gate with
more than 40 registers is split into copies on the same enable before the tree (14 gates, 125
copies), since a gate of 645 registers sat 170 ps ahead of them and its enable, from ``bc_valid``,
failed by 78 ps. The tree met its latency without the delay buffers at the root that
``cts_post.tcl`` can add. On the same tree with a target of 330 ps, two BUFx4 there took the mean
to 334.7 ps. After the tree the SDC is read again with ``::clock_tree_built`` set, and setup and
hold are repaired at both corners with 5 ps of margin on each.

Report lines::

   cts: clk mean latency 285.6 ps at the slow corner against 280, 0 delay buffers at the root
   5_1_grt: slow setup -56.8 ps (total -2152.2 ps, 74 ends), hold -3.7 ps (total -3.7 ps, 1 ends), global_routing parasitics
   5_1_grt: fast setup 7.5 ps (total 0.0 ps, 0 ends), hold -9.6 ps (total -38.8 ps, 15 ends), global_routing parasitics
   PASS  clocks       16 of 16 items passed, 345 s
   SIGNOFF FAIL vsu_slice (not signed off): 4 passed; failed: routing, slack, electrical

.. list-table:: Slice by stage, slow corner unless named
   :header-rows: 1

   * - Figure
     - placed
     - tree
     - global route
     - detailed route
     - sign-off
   * - worst setup (ps)
     - -5.5 (ideal clocks)
     - -42.3
     - -56.8
     - -58.7
     - -57.6
   * - total negative setup (ps)
     - -66.0
     - -1,855.0
     - -2,152.2
     - -1,852.1
     - -1,839
   * - worst hold, slow and fast (ps)
     - 25.8, not timed
     - -12.4, -17.3
     - -3.7, -9.6
     - -3.4, -10.6
     - -2.2, -9.3
   * - cells (no taps or fill)
     - 26,528
     - 31,859
     - 32,596
     - 32,596
     - 32,596
   * - clk latency, spread (ps)
     -
     - 293.6 to 328.4
     - 308.6 to 359.0
     - 284.8 to 326.5
     - mean 278.4, skew 39.5

The detailed-route figures come from an extraction that only warned of the faults. The tree and
sign-off rows are from different measures: the flow gives each register's late arrival, sign-off
the mean of early and late and the skew between registers on a path. Sign-off gave a port skew of
16.1 ps and a clock slew of 24.2 ps. Hold repair added 7,747 buffers after the tree and 1,495 at
global route, for the ``-20`` ps input hold of every ``bc_`` and ``fb_`` bit and about 50 ps of
hold at each macro input, with the HB delay cells barred.

Global route at the stock 0.25 on M2 to M5 left 761 gcell edges over their adjusted capacity by
1,249 tracks, most on the vertical layers (M3 500, M5 446), with M5 the least used layer (37%). At
0.25, 0.15, 0.10 and 0.10 on M2 to M5 it left 356 edges by 530 tracks, all with free tracks, and
the crowding stayed in the channel between the south register file and the lower data macro, up to
133% of what detailed routing can fill near (38.8, 28.5) um. Detailed route ran 18 minutes on six
threads and left 13 violations at the corners of the south register file and at the lower data
macro's pin face, among them four shorts. A second call on those wires left 9 after ten more
minutes. The stage then stops, and the final report's extraction refuses the layout for its eight
faults. The GDS of the sign-off run was streamed from that database by hand, with the macros as
empty cells (``GDS_ALLOW_EMPTY``).

Sign-off (``--only slack,electrical,clocks,routing,placement,macros,grid``): placement, grid,
macros and clocks pass. Setup fails at SS on 57 ends: the ``gnt_`` loop, ``fb_valid`` and
``bc_valid`` to the gate enables and ``hd_`` outputs. Hold fails by 9.3 ps at FF on 11 ends,
``gnt_valid`` to ``grant_valid[0]``. Slew is over 320 ps on 14 pins at SS. Routing fails on the
violations that detailed route left.

Unchecked: the route was not closed, so drc, lvs, antenna, power, ir and equivalence of the final
netlist did not run; the split clock gates have not been through the equivalence check, and the
splitter was not routed.

First route of the splitter
---------------------------

``make route-vsu_splitter gds-vsu_splitter`` takes the placed splitter through the same stages as
the slice, with ``flow/vsu_splitter/route.mk``. It ran on 1732648 with the route configuration
uncommitted, synthesized afresh from the committed RTL, on six threads. A second run gave a
byte-identical ``final.def``.

The splitter has no macros and no clock gates, so the macro clock leaves and the gate split have
nothing to do. The tree is built as in the slice, and three BUFx4 at the root bring the mean
latency to its 280 ps target. Hold repair added 3,645 buffers after the tree and 395 at global
route, and the worst ends it worked on were the store data registers behind ``rf_st_data`` and
their scan inputs. Global route keeps the kit's 0.25 of capacity held back on M2 to M6. Its first
routes overflowed by 5,728 tracks on 2,959 gcell edges, and four extra iterations cleared them all,
with layer use of 27% on M2 and 43 to 46% on M3 to M6. The tightest gcell, near (45, 47) um, is at
100% of what detailed routing can fill, so no layer needed an adjustment. Detailed route went from
4,274 violations after its first pass to none after its sixth.

Report lines::

   cts: clk mean latency 280.0 ps at the slow corner against 280, 3 delay buffers at the root
   5_1_grt: slow setup 37.7 ps (total 0.0 ps, 0 ends), hold 18.3 ps (total 0.0 ps, 0 ends), global_routing parasitics
   5_1_grt: fast setup 120.4 ps (total 0.0 ps, 0 ends), hold 4.5 ps (total 0.0 ps, 0 ends), global_routing parasitics
   route: detailed route is clean
   PASS  clocks       16 of 16 items passed, 885 s
   SIGNOFF PARTIAL vsu_splitter (not signed off): 6 passed; not run: lock, design, bench, ...

.. list-table:: Splitter by stage, slow corner unless named
   :header-rows: 1

   * - Figure
     - placed
     - tree
     - global route
     - detailed route
     - sign-off
   * - worst setup (ps)
     - 57.9 (ideal clocks)
     - 55.6
     - 37.7
     - 57.6
     - 74.3
   * - total negative setup (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold, slow and fast (ps)
     - 26.5, not timed
     - 19.0, 5.1
     - 18.3, 4.5
     - 17.9, 3.1
     - 18.1, 3.1
   * - cells (no taps or fill)
     - 40,508
     - 43,802
     - 44,206
     - 44,206
     - 44,206
   * - clk latency, spread (ps)
     -
     - 297.5 to 301.4
     - 302.2 to 314.1
     - 281.9 to 291.1
     - mean 268.1, skew 6.6

As for the slice, the tree rows give each register's late arrival and the sign-off row the mean of
early and late. The sign-off mean is 10.3 ps below the slice's 278.4 ps above, inside the 20 ps
allowed between the partitions' trees. Sign-off
(``--only slack,electrical,clocks,routing,placement,grid``) passed all six checks. The worst setup
end is ``seq_valid`` to ``seq_ready_q`` at SS, and the worst hold 3.1 ps at FF from
``rf_st_data[315]`` into the store data register, below the 5 ps that the repair aimed for, since
that repair saw only global-route wires. Port skew is 3.4 ps and the clock slew 24.1 ps.

Unchecked: drc, lvs, antenna, power, ir, equivalence of the final netlist and the other checks
outside the six were not run on the routed splitter.

Second route of the partitions
------------------------------

The slice's first route missed setup by 58.7 ps and hold by 9 ps. Its misses
were the clock-gate enables behind ``bc_valid`` and ``fb_valid``, the grant
select behind ``gnt_``, and the ``hd_`` outputs, against budgets that left the
slice 250, 160 and 180 ps. The top's placement had 521 ps to spare on the
broadcast and 169 ps on the loop, so 541e4ae moved 100 ps to the broadcast
inputs, 50 to the grant inputs and 20 to ``hd_``. It also raised the hold floor
of those inputs from -20 to 30 ps, the sender's least clock-to-output at FF
less the 20 ps margin, which had cost about 7,700 hold buffers.

With the new budgets the tree met setup by 17.6 ps, but global route stopped
with 1,357 tracks over capacity on 1,129 edges. The overflow lay in two
patches, at the mouths of the pockets of logic above and below the data
macros, each between a register file's corner and the data macros' pin face.

.. list-table:: Overflow of the first routes by 10 um square (x from 30 um)
   :header-rows: 1

   * - y (um)
     - 30 to 40
     - 40 to 50
   * - 110 to 120
     - 378
     - 413
   * - 100 to 110
     - 154
     - 152
   * - 30 to 40
     - 504
     - 620
   * - 20 to 30
     - 152
     - 221

9bd3829 stacked the data macros against the north edge, which removes the
upper pocket, and put the byte-enable file in the south-east corner facing
west, which opens the lower one along its whole west side. Global route then
left three edges one track over the adjusted capacity, each with free
tracks, and tools/orfs_route now lets such a result go on to detailed route
(8381639), which finished clean.

Sign-off of the routed splitter then failed ``crossings``::

   fail reset/rst_n: ... rst_n to b_half: stage 1 of 2 (b_half) must feed one
   flip-flop of its own clock and nothing else, and feeds b_address[0] ...

Synthesis had mapped the reset bypass, written as a gate, to an OA222 with the
consensus term ``~rst_n | x``, which no constant on ``test_mode`` cuts. The
same cell stood in the slice and the top. 7e2be91 gives each of the bypass's
two terms a kept net, and the next slice sign-off passed ``crossings``. With
that netlist the splitter met hold at FF by only -5.8 ps on seven
``rf_st_mask`` inputs, whose wires grew by up to 11 ps from global route to
extraction; a hold margin of 15 ps in its repair (26d59df) met it by 6.7 ps.
The slice's sign-off failed ``structure`` on the unread ``fb_tag``, which no
slice logic needs, and 8da01ea removed it from the fault broadcast.

.. list-table:: Partitions by run, routed, extracted, at SS (hold the worse of SS and FF)
   :header-rows: 1

   * - Run
     - Level
     - Setup (ps)
     - Hold (ps)
     - Overflow at global route
     - Router violations
     - Cells
   * - ``route-first``
     - slice
     - -58.7
     - -10.6
     - 530
     - 13
     - 32,596
   * - ``slice-budgets``
     - slice
     - 17.6 after the tree
     - 5.0 after the tree
     - 1,357
     - not routed
     - 29,044 after the tree
   * - ``slice-floorplan``
     - slice
     - 12.7
     - 5.6
     - 3
     - 0
     - 28,775
   * - ``fault-tag``
     - slice
     - 14.5
     - 4.6
     - 3
     - 0
     - 29,346
   * - ``route-splitter``
     - splitter
     - 57.6
     - 3.1
     - 0
     - 0
     - 44,206
   * - ``reset-gate``
     - splitter
     - 24.3
     - -5.8
     - 50
     - 0
     - 44,679
   * - ``fault-tag``
     - splitter
     - 34.9
     - 11.1
     - 1
     - 0
     - 47,289

Every run of both partitions now takes about a minute and a half from
synthesis to GDS on eight threads. The figures are the flow's own report on
its extraction; the sign-off figures follow below. The top was still placed
on the partitions' earlier views when these ran.

First route of the top
----------------------

``make views-vsu_slice views-vsu_splitter`` now writes each partition's hand-off views from its
routed database, ``build/LEVEL/final.odb``, and ``make route-vsu gds-vsu`` takes the placed top
through the clock tree, global and detailed route, fill and the GDS merge
(``flow/vsu/route.mk``). The runs below were made with these changes, now f1249ee and 0596eb5,
uncommitted, on six threads. The causes below were found on the partitions' ``final.odb`` of 08:50 (slice) and
08:55 (splitter); the figures are from the last run, on those of 09:30 and 09:32, each copied
aside first and named by ``vsu_slice_VIEW_DB`` and ``vsu_splitter_VIEW_DB``. Partitions were not
rebuilt (``make -o place-vsu_slice -o place-vsu_splitter``).

Views
~~~~~

One session per partition writes the LEF abstract, the netlist (``LEVEL.v``) and the SPEF of
its routed wires, extracted with the platform's rules. Those rules hold one model, so the
slow, typical and fast SPEF carry the same extraction. Each corner's Liberty is then written in
a session of its own with only that corner's libraries, from the SDC without
``set_driving_cell``, with that corner's SPEF read and the clocks propagated, so that every arc
counts from the clock pin through the partition's own tree. A partition with no ``final.odb``
falls back to its placed views, with ideal clocks. All six Liberty files took 30 s.

.. list-table:: Clock pin of each view of 09:30 and 09:32 (rise, at 0 ps input slew)
   :header-rows: 1

   * - View
     - clk insertion, min to max (ps)
     - mean register latency (ps)
     - clock to output, least load, least and median (ps)
   * - splitter, slow
     - 257.0 to 272.9
     - 265.1
     - 329.7, 359.9
   * - splitter, fast
     - 149.9 to 161.2
     - 155.7
     - 191.0, 207.1
   * - slice, slow
     - 252.1 to 295.7
     - 270.0
     - 329.9, 371.1
   * - slice, fast
     - 151.8 to 178.0
     - 162.4
     - 196.3, 215.2

Clock tree
~~~~~~~~~~

The tree builder takes a hardened block's clock pin as a sink whose registers lie behind it by
the insertion of the block's ``min_`` and ``max_clock_tree_path`` arcs, and reaches the pin
early by that much; ``-no_insertion_delay`` turns that off. On the first placed top it reached
the five clock pins at 107 to 136 ps and the top's registers at a mean of 386 ps, so pin and
view together came within 13 ps of the top's registers without help. ``flow/vsu/balance.tcl``
checks that after the tree, clock by clock at SS, finding the partitions' clock pins by query
and their insertion in the views, and puts BUFx2 delay buffers in front of a pin that comes more
than 10 ps early, as long as each brings it nearer. A BUFx4 moved a pin by about 25 ps and left
the partitions 26 ps apart after extraction; with BUFx2 they end 11.7 ps apart. ``flow/vsu/tree_report.tcl`` reports both levels
at both corners.

Cause and fix, in the order they were met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The splitter's ``bc_`` pins lay up to 98 um from the slice's of 08:47, since the slice had been
  placed again; global route overflowed by 13,241 tracks in c0. The splitter's placement of
  08:54 follows the slice's pins again, and the runs below use it.
- The router's repair after global route buffered the nets over the partitions against
  crosstalk: 21,699 buffers, and global route failed (GRT-0232). With that repair off (the
  tool layer's ``set_signoff_parts -noise_cures 0``, kept in the database from the tree on) it
  added 726.
- The flow buffers the ports before global placement, while the station regions hold, and the
  regions kept the port buffers out: the ``l2_`` buffers stood in the margins over slice 3, up to
  55 um from their pins, and M7 over that slice overflowed. ``flow/vsu/port_buffers.tcl`` puts
  every port buffer at its pin once the regions are gone. Worst setup at global route went from
  -79.2 to 68.6 ps.
- Global placement packed the drain stations and the L2 stage towards the middle of their
  regions, a median of 16 um and up to 82 um off the y of their bit, and 250 tracks of overflow
  stayed in the channels. ``flow/vsu/bit_order.tcl`` moves each station register and the cell
  that feeds it to the y of its slice's ``dr_`` pin, and each L2 register to the y of its port,
  before the scan stitch: 2 tracks of overflow at the first global route.
- The repairs' incremental routes after global route left 10 to 18 gcells one track over. The
  final netlist is now routed again in full at the end of the stage, which leaves one gcell
  edge one track over, on M7 over slice 1 beside the M8 strap vias.
- The scan stitch connects a chain's last register to its ``scan_out`` port after the port
  buffering, and sign-off failed ``port_buffers`` on ``scan_out[2]``. The scan ports that lack a
  buffer get one.
- Global-route estimates put the top's registers 80 ps later than extraction, placement
  estimates 34 ps earlier. The hold repair after global route then added 5,000 buffers on the
  buses, which broke 145 slew limits. Hold is repaired after the tree only
  (``flow/vsu/global_route_pre.tcl``), and extracted hold stayed at 7.0 ps at FF. A balance on
  global-route estimates was tried and dropped: extraction then put the partitions 65 ps after
  the top's registers.
- ``scan_en`` and ``test_mode`` are held by case analysis, so no repair sees their slew, and
  sign-off found 24 pins of the ``scan_en`` tree at up to 387 ps against 320. After global route
  the nets are repaired once more with the case analysis lifted and a quarter of each slew
  limit in hand (``flow/vsu/global_route_post.tcl``).
- The final report stopped at PSM-0021 (no resistance on M8 and M9); ``setRC.tcl`` now runs
  ahead of it.

Tried and dropped: an east region of 24 um (global route overflowed by 879 tracks, against 447
at 16 um), a 0.15 adjustment of M3 and M5 in the channels (a region adjustment only takes
capacity away), sourcing ``fastroute.tcl`` again before global route (1,061 tracks), and
``repair_clock_tree`` on global-route estimates (no change).

Report lines of the last run::

   balance: u_splitter/clk 190.1 ps at the pin and 268.4 ps inside, 458.6 ps against 451.0 ps for the top's registers, 1 delay buffers, within 10 ps
   5_1_grt: slow setup 131.2 ps (total 0.0 ps, 0 ends), hold -3.0 ps (total -7.5 ps, 4 ends), global_routing parasitics
   route-vsu: FAIL global route leaves 1 congestion markers (.../congestion_post_repair_limits.rpt); no detailed route
   6_final: slow setup 164.8 ps (total 0.0 ps, 0 ends), hold 11.4 ps (total 0.0 ps, 0 ends), extracted parasitics
   6_final: fast setup 340.6 ps (total 0.0 ps, 0 ends), hold 4.7 ps (total 0.0 ps, 0 ends), extracted parasitics
   tree: clk at slow, top: 3505 registers, latency 439.2 to 463.9 ps, mean 424.1 ps; ... levels' means 22.1 ps apart, insertion 403.0 to 477.4 ps
   PASS  clocks       16 of 16 items passed, 269 s
   SIGNOFF PARTIAL vsu (not signed off): 6 passed; not run: lock, design, bench, ...

.. list-table:: Top by stage, SS unless named
   :header-rows: 1

   * - Figure
     - placed
     - tree
     - global route
     - detailed route
     - sign-off
   * - worst setup (ps)
     - 39.2 (ideal clocks)
     - 142.1
     - 131.2
     - 164.8
     - 152.5
   * - total negative setup (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold, SS and FF (ps)
     - 24.3, not timed
     - 13.4, 6.6
     - -3.0, -27.3
     - 11.4, 4.7
     - 4.1
   * - overflow (tracks), DRC
     - 1
     -
     - 2, then 1 gcell
     - 0 violations
     -
   * - cells (no taps or fill), area (um2)
     - 19,895, 2,590.2
     - 19,901, 2,634.3
     - 20,016, 2,649.5
     - 20,016, 2,649.5
     - 2,649.5
   * - clk latency of the top's registers, mean (ps)
     -
     - 467.3 to 492.9, 450.4
     - 497.0 to 547.0, 481.0
     - 439.2 to 463.9, 424.1
     - mean 438.6, skew 27.7
   * - levels' means apart, insertion (ps)
     -
     - 8.2, 419.5 to 492.9
     - 19.1, 428.8 to 547.0
     - 22.1, 403.0 to 477.4
     -

The placed column is the flow's check on a first global route of the placement. The global-route
column uses global-route estimates, whose clock comes out late, so its hold at FF is no measure.
After detailed route the partitions' means lie 11.7 ps apart, 434.5 to 446.2 ps, and 10 to 22 ps
after the top's registers, since the balance runs on placement estimates; at FF the tree is
262.7 to 280.7 ps at the top's registers, 11.4 ps between the levels' means, and 244.7 to 287.2
ps of insertion. Each partition's insertion counts from its view. The bus slacks of the final
top are in ``build/vsu/reports/6_final/buses.txt``, 229.6 ps on slice 0's head and grant loop
and 454.9 ps on ``bc_`` to slice 3.

Sign-off (``signoff run signoff/vsu.toml --only slack,electrical,clocks,routing,placement,grid
-j 6``) passed all six checks on the last run: setup 152.5 ps and hold 4.1 ps, a port skew
of 8.1 ps and a clock skew of 27.7 ps over the top's registers. The run before, on the views of
08:50 and 08:55, passed them too (109.2 ps, 6.5 ps), and the one before that failed
``port_buffers`` on ``scan_out[2]`` and then 24 slew limits of the ``scan_en`` tree, which led to
the last two fixes above.

What failed or went unchecked: the make target stopped at its own gate, since global route
left one gcell edge one track over its adjusted capacity (with tracks free), and the runs
above went on to detailed route by the same commands by hand. Detailed route then closed in
its first passes with no violation. The gate now follows the partitions' rule (an edge with
free tracks goes on), and ``make gds-vsu`` on 0596eb5 with the partitions of 09:30 and 09:32
gave the same figures through the make targets alone. The whole sign-off and flat timing of this top follow below. Hold at FF is 4.7 ps after extraction against the repair's 5 ps margin; signoff
reads 4.1 ps. 

Whole sign-off of each level
----------------------------

Each level's whole sign-off (``signoff run --record signoff/LEVEL.toml``) ran
once on the routed database of each fix above, one at a time, twelve cores.
The first runs found the reset bypass's consensus term (``crossings``), the
unread ``fb_tag`` (``structure``), the splitter's missing port buffer on
``ptw_rsp_present`` (``electrical``), gate-level runs that failed from random
start states at 1 ns because the top's and splitter's assertions ran before
reset (``gatesim``), a shift-mode bound that matched no path
(``exceptions``), the SRAM models missing from the splitter's bench
(``design``, ``bench``) and IR feed points that lay on no strap (``ir``).
Each was fixed in the commits named in the sections above.

Slice, last run on 8994322 (13 minutes)::

   FAIL  mutants      1 of 2 items passed, 582 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  ir           0 of 2 items passed, 642 s
           fail drop/VDD: 2.2681 % (at most 1), 15.9 mV at u_store.u_metadata.u_macro (31.45, 124.08)
           fail drop/VSS: 3.0134 % (at most 1), 21.1 mV at u_store.u_byte_enables.u_macro (75.514, 16.08)
   SIGNOFF FAIL vsu_slice (not signed off): 25 passed; failed: mutants, ir

.. list-table:: Slice IR drop by feed points (static, SS)
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - on the 10.8 um straps only
     - 19.18%, at the byte-enable file
     - 12.53%, at the metadata file
   * - also on the strap over each register file
     - 2.27%, at the metadata file
     - 3.01%, at the byte-enable file

The drop is all at the register files, whose M4 supply bars reach one M5
strap of each net. Straps of their own over the files, in the macro grid,
were tried and dropped: with nothing but the files' own pins below them they
form islands, and the placement's grid check stopped the flow
(PSM-0069). A macro grid joined to the core grid is the fix still to make.

The bench changes of b95f1d2 came after this run. With them the slice's
mutants are 25 of 30 (83.3%) and 19 of 20, run alone with ``--only
bench,mutants``; the five survivors left are argued in doc/verification.rst
and stand in signoff/pending. Every other check passed: setup 35.0 ps at SS
and hold 4.7 ps at FF in both modes, clock latency 274.2 ps mean with 24.3 ps
of skew, 0 router violations, DRC with no marker beyond the stock blocks'
classes, LVS, equivalence of the final netlist, crossings, and the gate-level
runs from three random starts and all ones.

Top, last run on 0596eb5 (the partitions of 8994322, 20 minutes)::

   FAIL  crossings    7 of 8 items passed, 33 s
           fail reset/rst_n: ring_rst_n reaches u_slice_0.ring_rst_n, which is no flip-flop, ...
   FAIL  ir           0 of 2 items passed, 459 s
           fail drop/VDD: 6.967 % (at most 1.5), 48.8 mV at u_slice_1 (218.054, 74.937)
           fail drop/VSS: 5.2887 % (at most 1.5), 37 mV at u_slice_3 (399.055, 85.235)
   FAIL  drc          3 of 5 items passed, 1169 s
           fail rule/M6.W.2: 261 of 'Max. vertical width of M6 : 640nm' at (259.55, 65.47) ...
           fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  levels       0 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1155 s
   SIGNOFF FAIL vsu (not signed off): 25 passed; failed: crossings, ir, drc, levels

Setup 152.5 ps and hold 4.1 ps, bench, coverage, mutants, gate-level runs,
LVS, equivalence, clocks and power passed. The crossing entry for the
partitions' reset pins came after this run, and ``crossings`` alone then
passed 9 of 9. The DRC markers lie in channel c2 over the arbiter and were
not traced. A trial with M9 straps 8 um wide instead of 1.6 brought the drop
to 4.89% on VDD and 4.51% on VSS (``--only ir``), still over 1.5%, and was
not kept, since DRC had not judged it. The splitter's whole sign-off did not
run again on its final layout, so ``levels`` fails.

Flat timing and clock measure on the same builds (``make flat-timing
clock-tree``, 40 s on three threads): worst setup 56.7 ps at SS in func and
380.1 ps in shift, worst hold 11.4 ps at SS and 4.7 ps at FF, head-to-grant
loop 236.3 ps, broadcast 455.3 ps and drain chain 344.2 ps at SS, 21 nets
without parasitics, all without loads. Insertion 412.0 to 461.8 ps at SS
with 49.8 ps of skew, and 246.5 to 276.8 ps at FF with 30.3 ps, over 31,910
flops and 24 SRAM clock pins.

Splitter, last run on db9d67d (the layout of 8994322, 21 minutes, beside a
CI run)::

   FAIL  electrical   12 of 13 items passed, 206 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ptw_rsp_present
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 1246 s
   SIGNOFF FAIL vsu_splitter (not signed off): 25 passed; failed: electrical

Setup 73.9 ps at SS and hold 11.3 ps at FF, static drop 0.93% against 1.0%,
mutants 27 of 30 and 18 of 20. The port buffer of ``ptw_rsp_present`` is
still missing with buffer removal off in timing repair, so another step
drops it; that step was not found.

Closure
-------

The classes left open by the first full pass, each worked from its report
lines to a cause, fixed there and judged at the cheapest run that shows it.
Every run below is on the partitions and top built from the commit named, at
eight threads, with ``signoff run --only`` at three to six threads into a
folder of its own.

Static IR drop of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: each register file's 18 M4 bars per net met one M5 strap of the net,
often near a bar's end (ir/VSS.voltage.csv of the last run: 21.1 mV at the
byte-enable file, whose VSS strap crossed 0.24 um from the bars' east end).
Fix: three pairs of straps 2.7 um apart over each file, in the core grid so
that they meet the rails and are pins where the top's M8 crosses them
(bedd603). Over the slice's full height the metadata file's straps took M5
through the logic west of the data macros; global route then overflowed M3
there by 21 tracks and detailed route stalled on one short by a data macro's
``wd_in[8]``. Two further calls of the router on the routed database left
that short, and ripping up its nets with their neighbours made thousands of
violations, so neither became a step. A post-grid step now trims the file
straps to the file and 6 um of rows beside it, and the route is clean. The
derivation is in Ussuri-VSU plan, Power and IR drop.

::

   PASS  ir           2 of 2 items passed
   VDD 0.91 %, 6.34 mV at FILLER_98_1235 (67.797, 27.81); metadata file 5.02 mV
   VSS 0.63 %, 4.38 mV at u_store.u_byte_enables.u_macro (75.514, 16.08)

.. list-table:: Slice drop, static, sign-off's power
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - one strap of each net per file (8994322)
     - 2.27%, metadata file
     - 3.01%, byte-enable file
   * - three pairs per file, full height, M8 pitch 25 um astride the centre
     - 1.28%, a clock buffer at the north edge, 21 um from an M8 pair
     - under 1%
   * - three pairs per file, trimmed, M8 pitch 20 um (0fce1bd)
     - 0.91%
     - 0.63%

Static IR drop of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Cause, read from ir/VDD.current.csv of the last run: sign-off's analysis
loads a partition at the node of its pin straps nearest its centre. At slice
1 that node took 3.8 mA on a 0.408 um M5 pin strap 12.3 um from the nearest
M8 crossing, about 27 mV of the 48.8 mV. The 1.6 um M9 straps took about
18 mV (a run with 8 um straps had given 4.89%, and 8 um breaks M9's 2 um
width limit), M8 and the stacks the rest. Fix (0fce1bd): an M8 pair astride
the partitions' centre line, pairs 20 um apart rather than 25, each pad on a
bundle of four 1.8 um M9 straps, and 0.216 um channel straps in place of
0.12 um. The first run of the new grid, still at 25 um, moved the worst
point to the top's own cells in channel c1 (VDD 1.50%, VSS 1.61%), 10 to
15 um of thin M5 from a pair, which the 20 um pitch and the wider straps
then took below the limit.

The runs of this section with ``--only ir`` found no run of the partitions
and loaded them with 0 mW; the whole run on 02e44d6 below, with the slices
at 26.64 mW and the splitter at 13.33 mW, showed it, and the slice's pairs
then went to 5.4 um (3c2d4cb).

.. list-table:: Top drop, static
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - 1.6 um M9, M8 every 25 um from 12 um (0596eb5)
     - 6.97% at slice 1
     - 5.29% at slice 3
   * - 8 um M9 (a trial, not kept)
     - 4.89%
     - 4.51%
   * - bundles, M8 every 25 um astride the centre, partitions at 0 mW
     - 1.50% in channel c1
     - 1.61% in channel c1
   * - bundles, M8 every 20 um, 0.216 um channel straps, partitions at 0 mW
     - 0.81%
     - 0.96%
   * - the same with the partitions' power, whole run on 02e44d6
     - 1.92% at slice 0
     - 1.60% at slice 3
   * - slice pairs 5.4 um apart, whole run on 3c2d4cb
     - 1.35%
     - 1.28%

The feed points of the slice's and splitter's runs were written by hand
before and stood 1.4 um off the M8 straps as built; scripts/power_sources.py
now writes every level's from the top's grid.

DRC at the top
~~~~~~~~~~~~~~

Cause: pdngen's stacks from M5 to M8 filled the 1.6 um M8 strap with cut
rows, so their M6 pads stood 1.536 um tall, against M6's limit of 640 nm
across its direction (``M6.W.2``, 261 markers, across the die and not in c2
alone), and the V7 cuts at a pad's end lost their M7 enclosure
(``V7.M7.EN.1``, 21). Fix (0fce1bd): the connect keeps seven rows, pads of
0.522 um. The via bands that the router and the bus plan close on M6 follow
the pads as built, 14 bands taking 8.7 um of a slice's height against
20.4 um before; the splitter's own M6-to-M7 vias are left out of them
(aff86ff). The slice and splitter grids end on M5 and M6 and have no such
stacks.

The splitter's port buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause, read from the net of ``ptw_rsp_present`` in each stage's database:
``buffer_ports`` put a BUFx3 on it in global placement, and the same stage's
timing-driven repair, whose netlist the flow kept, took it off; skipping
buffer removal binds only the later timing repair. Fix (7397d08): those
repairs stay virtual. ``port_buffers`` passes; setup at sign-off falls from
73.9 to 50.3 ps at SS, hold 9.5 ps at FF.

Mutants of the slice
~~~~~~~~~~~~~~~~~~~~

The slice's own bench, written from its port specification (cb0609c),
replaces the unit's as its bench in sign-off: 29 of 30 mutants caught and 19
of 20 in control logic, against 25 and 19, with every line and branch
covered. The survivors are design review C7 and C8.

Findings of the review of what landed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the register-file model's read data unknown outside the cycle after a
read (``make bench-read-x``), 11 of the 12 bench runs failed: the slice
read a fetched metadata word in later cycles while it waited for the head
register. The RTL now keeps such a word in a register (59fdb38), and all 12
runs pass with and without the option. Flat timing at FF put the drain
line's receivers 8.6 ps beyond the slice's hold budget, so the slice's
outputs hold 20 ps (4b5aff1). Flat timing's 21 nets without parasitics are
the unloaded ``CON`` outputs of 21 full adders (FAx1), whose sum output alone
is used, and which the router gives no wire (doc/flat_timing.rst). The three SPEF
files of each level are one extraction, since the kit's rules hold one
model; corner figures differ by the cells' libraries alone.

make signoff on 02e44d6
~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 02e44d6 with an empty build folder, ``make signoff``
built the three levels (the partitions' final slack equal to that of the
working builds to the tenth of a picosecond), ran each level's whole
sign-off, then the scripts, in 63 minutes::

   signoff: vsu_slice: SIGNOFF PASS vsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: vsu_splitter: SIGNOFF PASS vsu_splitter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: vsu: SIGNOFF FAIL vsu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: power-sources-check: pass
   signoff: flat-timing: pass
   signoff: port-groups: pass
   signoff: clock-tree: pass
   signoff: scan-shift-vsu: pass
   signoff: reset-x: pass
   signoff: project-checks: FAIL
   signoff: bus-plan: pass
   signoff: 2 failed

   FAIL  ir           0 of 2 items passed, 508 s
           fail drop/VDD: 1.9194 % (at most 1.5), 13.4 mV at u_slice_0 (131.532, 74.975)
           fail drop/VSS: 1.6023 % (at most 1.5), 11.2 mV at u_slice_3 (404.412, 78.566)
   ir: FAIL VDD drops 2.830% over both levels, over 2.5%

The top's earlier runs with ``--only ir`` had given 0.81% and 0.96%, but
alone they found no run of the partitions and loaded them with 0 mW. In the
whole run each slice draws 26.64 mW and the splitter 13.33 mW, and the
analysis puts a partition's load on its pin straps along its centre line:
ir/VDD.current.csv holds up to 5.9 mA on one slice strap over the 1.15 um
from that line to the M8 strap, about 7.7 mV of the 13.4.

make signoff on 3c2d4cb
~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 3c2d4cb with an empty build folder, ``make signoff``
ran in 62 minutes (build 12, the three sign-offs 45, the scripts 5)::

   signoff: vsu_slice: SIGNOFF PASS vsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: vsu_splitter: SIGNOFF PASS vsu_splitter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: vsu: SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: power-sources-check: pass
   signoff: flat-timing: pass
   signoff: port-groups: pass
   signoff: clock-tree: pass
   signoff: scan-shift-vsu: pass
   signoff: reset-x: pass
   signoff: project-checks: pass
   signoff: bus-plan: pass
   signoff: 0 failed

   ir: VDD 1.353% in the top and 0.841% in vsu_splitter, 2.194% over both levels (at most 2.5%)
   ir: VSS 1.276% in the top and 0.636% in vsu_splitter, 1.912% over both levels (at most 2.5%)

.. list-table:: Closure, first full pass against this run
   :header-rows: 1

   * - Class
     - Before
     - After
   * - slice IR drop, VDD and VSS (1.0% allowed)
     - 2.27% and 3.01%
     - 0.72% and 0.63%
   * - top IR drop, VDD and VSS (1.5% allowed)
     - 6.97% and 5.29%
     - 1.35% and 1.28%
   * - DRC at the top
     - 261 ``M6.W.2`` and 21 ``V7.M7.EN.1``
     - none beyond the stock blocks' classes
   * - splitter port buffers
     - ``ptw_rsp_present`` unbuffered
     - every input buffered
   * - slice mutants, all and control (85% and 70%)
     - 25 and 19 of 30 and 20
     - 29 and 19
   * - top levels and crossings
     - fail
     - pass
   * - flat timing's nets without parasitics
     - 21, unnamed
     - 21 full-adder ``CON`` outputs without loads
   * - setup at SS, slice, splitter, top (ps)
     - 35.0, 73.9, 152.5
     - 26.2, 57.5, 120.2
   * - hold at FF, slice, splitter, top (ps)
     - 4.7, 11.3, 4.1
     - 4.6, 8.0, 4.2

Hold at FF stays thin at every level, as the repair's 5 ps margin leaves it,
and any ECO takes from it. ``signoff run --release`` was not run on this
commit (Release 1.0 below).

Release 1.0
-----------

Release 1.0 is commit 6ee42a6. Since 3c2d4cb it adds the latency monitors'
runs on the routed netlists and the target ``make release``, and changes no
design input, so every level was built again to the same databases.

From a clean clone of 6ee42a6 with an empty build folder, ``make signoff``
ran in 97 minutes (build 8, the three sign-offs 82, the scripts 7)::

   signoff: vsu_slice: SIGNOFF PASS vsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: vsu_splitter: SIGNOFF PASS vsu_splitter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: vsu: SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: power-sources-check: pass
   signoff: flat-timing: pass
   signoff: port-groups: pass
   signoff: clock-tree: pass
   signoff: scan-shift-vsu: pass
   signoff: reset-x: pass
   signoff: project-checks: pass
   signoff: bus-plan: pass
   signoff: bench-latency-gates: pass
   signoff: latency-gates-fault: pass
   signoff: 0 failed

``make release`` then ran ``signoff run --release`` on each level's
databases in 92 minutes::

   release: vsu_slice: SIGNOFF PASS vsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: vsu_splitter: SIGNOFF PASS vsu_splitter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: vsu: SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: 0 failed

Each release run adds the ``record`` check, which found the figures within
2% of runs/signoff.csv. Every figure of the three sign-off reports, and of
flat timing, the clock measure, the IR sums and the SLVT count, equals that
of the run on 3c2d4cb, and the regenerated bus plan and port budget tables
are unchanged. The short-store rate of 13.69 bytes per cycle (design review
F2) stays in signoff/pending, but no check judges it: the locked limits
bound the unit-stride and strided rates only, so the release bars pass at
the top with the row in place.

The first ``make handoff`` after the release runs used the default thread
count of four. Each stage's stamp holds its command line with the thread
count, so it began to build the partitions and the top again, and was stopped in the
top's placement. The signed-off databases, GDS and netlists were not
touched. ``make handoff`` now makes the views at the thread count of ``make
signoff``. Run so, it found the routes and GDS up to date and built every
view from the release databases in 6 minutes, with the checksums of every
level's final database, DEF, GDS and netlist unchanged. Each corner's
Liberty comes from a session of its own: the slice's ``hd_valid`` leaves
211.6 to 280.9 ps after the clock in the fast view and 355.9 to 493.3 ps in
the slow one.
