Design review
=============

Concrete cases were worked through the plan twice by reading it against the
requirements, and through its change for release 1.1 the same way.
Each row gives the failing case, its severity, the fix now in the
specification (doc/plan.rst and doc/interface.rst) and the test or run that
covers it. Bench runs are named by their ``+test=`` argument
(doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 256-byte stride put every line in one slice, which had to park and
       drain a line every cycle on single-port macros. The park register
       overflowed while slot credits let the splitter keep sending.
     - serious
     - Lines are spread by a hash of line-address bit pairs, credits count
       the park queue, a full park queue blocks grants to its slice, and the
       rate of a one-slice stream is stated as one line every two cycles.
     - bench ``strided`` (256 B and 4 KB strides, which the hash spreads, and
       a 16 KB stride, which falls in one slice: data and rate) and
       ``indexed`` (a store confined to one slice); model
       ``commit_pipeline``
   * - R2
     - A one-bit tag and one passed pointer could not order three held
       micro-ops under L2 back-pressure: the long one's last lines never
       became eligible, and a fault in the third dropped the first one's
       lines.
     - serious
     - Two-bit tags, at most four micro-ops held, a completion back to the
       splitter, and a passed pointer, fault state and fault index for each
       tag in the arbiter. Release 1.1 holds 32 and keeps one frontier
       (row V1, Ussuri-VSU plan, Commit).
     - bench ``order`` (three back-to-back micro-ops under back-pressure);
       both protocol models (two tags)
   * - R3
     - The line holding the first piece of a page-crossing faulting element
       was never eligible, and in an indexed store that piece could
       overwrite an earlier element's byte, so no trim was exact.
     - serious
     - All lines of a faulted micro-op become eligible, a line closes before
       a piece would overwrite one of its bytes, and the splitter reports
       the byte range of the faulting element's first piece, which the
       slice clears.
     - bench ``faults`` (unit-stride and indexed page-crossing faults, with
       an overlapping earlier element); both protocol models
   * - R4
     - Starting a micro-op only after the previous one had passed
       translation halved the rate of back-to-back one-beat stores.
     - serious
     - Address generation of a micro-op starts in the cycle after the
       previous one's last piece, and a fault kills the younger ones.
     - bench ``workload`` (short back-to-back stores besides the long one)
   * - R5
     - A younger store was written between an older store's good elements
       and its restart, and the restart overwrote it.
     - serious
     - A fault kills every younger micro-op, which is reported as not
       performed.
     - bench ``faults`` (a faulting store followed by one to an address the
       first would write after its fault)
   * - R6
     - A copy-on-write page installed without write permission faulted
       again after every restart.
     - serious
     - A hit without write permission removes the entry and walks again
       before it faults. A flush micro-op clears every entry.
     - bench ``faults`` (permission changed between a fault and its
       restart, flushes)
   * - R7
     - M6 over the slices was at the router's capacity with the full
       broadcast, the drain chain and the head and grant buses.
     - serious
     - The store mask stays in the splitter, per-slice fields stop at their
       slice, M6 capacity is set from the real tracks and via bands, and
       buses take one track a bit.
     - bus plan (doc/bus_plan.rst) and the first top-level global route
   * - R8
     - Thin slice straps fed only at the M8 crossings gave a 2.6% drop in
       each slice, which neither level's run saw.
     - serious
     - M8 pairs about every 25 um, 0.4 um slice M5 straps, each partition's
       IR run fed at the M8 crossings, the top fed at pad footprints, and
       the two levels' drops added per rail.
     - sign-off ``ir`` at each level, and the sum of the two levels
   * - R9
     - The same-cycle grant loop from slice 0 to the arbiter and on to the
       data macros' address pins had no margin.
     - serious
     - The grant is registered in the slice, which ends the loop at the
       head register, and the macros are read ``slice_id + 1`` cycles after
       the grant.
     - placed top timing with the partition views, and flat timing
   * - L1
     - The reset synchronizer's flop with asynchronous clear has no scan
       twin.
     - lesser
     - Reset synchronizers stay off the chains and ``test_mode`` bypasses
       them. They are now plain two-flop synchronizers (row S5).
     - scan shift simulation
   * - L2
     - A ring packet offered during a ring reset was lost without notice.
     - lesser
     - The ring input has a ready, low during the ring reset.
     - bench ``reset_ring``
   * - L3
     - A gated register with a synchronous reset stayed unknown after reset.
     - lesser
     - Its reset is part of its clock gate's enable.
     - four-state reset simulation
   * - L4
     - A micro-op with vl of 0 or every element masked off made no line and
       was never reported.
     - lesser
     - It is reported complete without a line.
     - bench ``unit`` and ``indexed``
   * - L5
     - About 20,000 flops in chains of at most 1,000 do not fit one scan
       port.
     - lesser
     - ``scan_in`` and ``scan_out`` are buses, sized per partition.
     - floorplan and scan check in CI
   * - L6
     - The splitter needed about 40 um at 58%, and four macros in one slice
       column did not fit the height.
     - lesser
     - The data macros stand against the north-east corner, the byte-enable
       file under them in the south-east corner, and the metadata file
       against the north edge west of them (runs/RECORD.rst).
     - floorplan check in CI
   * - L7
     - Budgets that count from each level's own mean clock hide skew between
       levels, mostly as hold on short hops.
     - lesser
     - Partition ports keep a hold margin.
     - flat timing at FF
   * - L8
     - A grant of a line still in the park register, and a head prefetch of
       a slot written in the same cycle, had no stated bypass.
     - lesser
     - A line is eligible only once parked, and the head prefetch bypasses
       a same-cycle write.
     - bench ``order``; model ``commit_pipeline``
   * - L9
     - Masked-off elements with junk indices caused refills and false
       faults.
     - lesser
     - Masked-off elements are never translated.
     - bench ``indexed`` (masked-off unmapped indices)
   * - L10
     - The entry rate differs by stride class.
     - lesser
     - The specification gives the rate of each class.
     - bench ``strided``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A store taken after an older store's fault was resolved, but before
       its report, was not in the killed set and was written before the
       restart, which then overwrote it.
     - serious
     - From the fault's resolution every micro-op is killed until one
       arrives with ``seq_restart``, which the sequencer sets on its first
       issue after it sees a faulted report.
     - bench ``faults`` (a store issued between resolution and report)
   * - S2
     - A younger parked line overtook an older line that was closed but not
       yet parked, because head status came only from parked slots.
     - serious
     - ``hd_`` shows the slice's oldest line wherever it is, marked not
       ready until parked, and the arbiter waits for it.
     - bench ``order`` (two virtual lines of one physical line in two
       slices); model ``commit_pipeline``
   * - S3
     - One park register could not cover the credit round trip: a line was
       lost, or with its own credit the rate fell to about 37 bytes per
       cycle.
     - serious
     - A four-entry park queue with its own credits in the splitter.
     - bench ``strided`` (a 16 KB stride in 2 MB pages) and ``workload``;
       model ``commit_pipeline``
   * - S4
     - Nobody was assigned to drop the remaining beats of faulted and killed
       stores, so a restart could take a stale beat or hang.
     - serious
     - The register file sends every beat of every taken micro-op, and the
       splitter discards the rest of a faulted or killed one.
     - bench ``faults``
   * - S5
     - Asynchronous reset assertion reached synchronous resets at any time
       relative to the clock, so registers cleared on different edges and a
       half-reset request could cross the ring handshake.
     - serious
     - Each reset is taken through a plain two-flop synchronizer for
       assertion and release, and the minimum reset lengths include its
       delay.
     - sign-off ``crossings`` (the raw reset reaches only the
       synchronizers); bench ``reset_clk``, ``reset_ring`` and
       ``reset_both``
   * - S6
     - The exclusive-OR hash put some adjacent lines in one slice, so an
       unaligned unit-stride store fell to about 60 bytes per cycle.
     - serious
     - ``slice = (a[7:6] + a[9:8] + a[11:10] - a[13:12]) mod 4``, which
       keeps adjacent lines apart and still spreads power-of-two strides.
     - bench ``workload`` (unaligned start)

Found in the first runs
-----------------------

These were found by the bench, the sign-off command and the first
placements rather than by a review. A fix that changes the architecture is
reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A one-slice stream spent all four park credits in four cycles, so
       lines were written, granted and read in groups and the rate fell to
       0.40 lines per cycle in slice 3.
     - serious
     - A slice's park credit is spent two cycles in a row only while three
       entries are free.
     - bench ``strided`` (16 KB stride in each slice)
   * - F2
     - Back-to-back one-beat unit-stride stores reach 13.7 bytes per cycle,
       because four tags cover a 19-cycle lifetime from issue to the tag's
       reuse.
     - serious
     - Release 1.1 holds 32 micro-ops with 5-bit tags, reviewed below
       (rows V1 to V4). The release 1.1 workload run measures 64.0 bytes
       per cycle, and the row has left signoff/pending.
     - bench ``workload`` (``short_store_bytes_per_cycle``)
   * - F3
     - Synthesis built the reset synchronizer's test-mode mux with a
       consensus term, so the raw reset reached 2,000 registers in
       functional mode.
     - serious
     - The bypass is written as a gate, which leaves no such term. The
       routed splitter showed that synthesis still found one (an OA222
       with the term ``~rst_n | x``), so each of the gate's two terms now
       has a kept net of its own.
     - sign-off ``crossings``
   * - F4
     - The head-to-grant loop of slice 0 missed by 190 ps at the first top
       placement: 711 ps in an area-mapped arbiter and 190 ps from
       ``gnt_`` to flops in the slice.
     - serious
     - The live grant only selects the next head into the ``hd_``
       registers, and synthesis holds the arbiter to 400 ps
       (constraints/vsu/synth.sdc). Slice 0's loop then met with margin.
     - placed top timing, runs/RECORD.rst
   * - F5
     - The slice's first route missed setup by 58.7 ps on its clock-gate
       enables from ``bc_valid`` and ``fb_valid`` and on its grant select,
       and needed about 7,700 hold buffers for the -20 ps hold budget of
       its register inputs.
     - serious
     - The top's measured slack moves 100 ps to the broadcast inputs and
       50 ps to the grant inputs, and the hold floor of those inputs is
       the sender's clock-to-output less 20 ps (doc/port_budgets.rst).
     - slice route and sign-off ``slack``; flat timing at FF
   * - F6
     - Global route of the slice left 1,300 tracks of overflow at the
       mouths of the pockets above and below its data macros.
     - serious
     - The data macros stand against the north edge and the byte-enable
       file in the south-east corner, facing west.
     - slice route; floorplan check in CI

Found in closure
----------------

These were found while the sign-off failures of the first full pass were
closed, by a review of what had landed, by the runs and by the slice's own
bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The slice read the metadata file's word in cycles after the read
       while it waited for room in the head register, which only our model
       of the register file allows. With the model's read data unknown
       outside the cycle after a read, 11 of 12 bench runs hung.
     - serious
     - A waiting word is kept in a register of its own (``arrival_kept``).
       The integration notes state the read timing a replacement file must
       give.
     - ``make bench-read-x``
   * - C2
     - The feed points of the slice's and the splitter's drop analyses stood
       1.4 um off the top's M8 straps as built.
     - minor
     - scripts/power_sources.py writes every level's feed points from the
       top's grid.
     - ``make power-sources-check`` in ``make signoff``
   * - C3
     - The stacks from M5 to M8 left M6 pads as tall as the 1.6 um M8 strap,
       over M6's 640 nm limit (261 ``M6.W.2`` and 21 ``V7.M7.EN.1``
       markers at the top). An 8 um M9 strap, tried against the drop, would
       also have broken M9's 2 um limit.
     - serious
     - Seven rows of cuts at most in those stacks, and M9 as bundles of
       1.8 um straps.
     - sign-off ``drc`` of the top
   * - C4
     - The splitter's timing-driven placement kept the netlist of its
       repairs, which took the port buffer of ``ptw_rsp_present``.
     - minor
     - Those repairs stay virtual (``GPL_KEEP_OVERFLOW = 0``), at 23.6 ps of
       the splitter's setup slack.
     - sign-off ``electrical``
   * - C5
     - The top's drop analysis loads a partition at the node of its pin
       straps nearest its centre, 12.3 um of 0.408 um M5 from an M8
       crossing, which gave 3.9% of the top's 6.97%.
     - serious
     - A pair of M8 straps astride the partitions' centre line, 20 um apart,
       M9 bundles under each pad, and the slice's pairs 5.4 um apart
       (Ussuri-VSU plan, Power and IR drop).
     - sign-off ``ir`` of every level, ``make check-ir``
   * - C6
     - The drain line's receivers in the top clock 8.6 ps after the slice's
       mean clock at FF, while the slice held its outputs to a budget of 0.
     - minor
     - Every slice output holds 20 ps.
     - ``make check-port-budgets``
   * - C7
     - Bit 4 of lane 1's offset in the slice's second-piece test counts only
       for an element that crosses into the next line, which starts at byte
       57 or above, where the bit is 1. No input that the ports allow
       reaches the mutant.
     - note
     - None. The logic stays.
     - slice bench, Ussuri-VSU verification, Mutants that no port shows
   * - C8
     - The ring node's write flag in cycles without a packet is read by no
       one, so a mutant that sets it there changes no specified output.
     - note
     - None. The logic stays.
     - slice bench, as above

Review of release 1.1
---------------------

Release 1.1 holds up to 32 micro-ops with 5-bit tags (Ussuri-VSU plan,
Release 1.1). Each row's last column ends with the run that covered it,
recorded in runs/RECORD.rst, Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A one-beat store at tag 3 missed the translation buffer and its walk
       took 40 cycles while the sequencer issued 31 more. With the four
       field entries indexed by the tag's low bits, tag 7 overwrote tag 3's
       base and vl while tag 3 was still generating. With only the tag
       widened, the 3-bit generation count wrapped and generation stopped
       with 32 held. With 32 entries the splitter gained about 3,200 flops
       and went over 70% utilization.
     - serious
     - A four-entry issue queue carries each micro-op's tag and fields and
       frees the entry when the window register is done with the micro-op's
       last window, so a micro-op waiting on a walk keeps it. ``seq_ready`` is
       0 at 32 held or with the queue full. Kills are kept as a kill mode
       and kill marks in the queue entries, since a killed micro-op reaches
       the arbiter as an end message (Ussuri-VSU plan, Issue queue).
     - bench ``walk`` (a 40-cycle walk in a short-store stream with the
       issue queue full behind it, checked against the model), and the
       splitter's flop count at synthesis (runs/RECORD.rst, Release 1.1).
       The walk run passes. The bench's check of a walking micro-op's entry
       failed on the RTL as first written, which freed the entry when the
       last window entered the window register, and the RTL was changed.
       The splitter synthesizes to 7,181 registers against 7,147 in
       release 1.0.
   * - V2
     - Channel c2 was about 60% full after repair with slice 2's drain
       station, the broadcast repeaters and the arbiter. About 600 more
       flops of 32-tag state and their logic would bring it near 85% under
       the full M6 bus.
     - serious
     - Only the head-to-grant loop (head ordering, frontier and fault
       compares, grant) stays in c2. The end records and the report
       pipeline stand in a region of their own in the north margin beside
       the ``flt_`` pins.
     - the top's first global route, with overflow and c2 density
       (runs/RECORD.rst, Release 1.1), and flat timing of the grant loop
       (``make flat-timing``, doc/flat_timing.rst). After placement and
       repair c2's rows are 60.8% full and the new region's 62.8%. Global
       route leaves no edge without free tracks, and the top routes with no
       violation. The loop's flat slack is 192.6 ps at SS (slice 3), against
       215.5 ps in release 1.0.
   * - V3
     - The short-store rate of 64 bytes per cycle was stated for any
       addresses. Aligned one-beat stores to the same line, or at a 16 KB
       pitch that the hash leaves in one slice, run at one line every two
       cycles, since each line needs a park write and a drain read of the
       single-port data macros.
     - serious
     - The specification states four rows: consecutive lines aligned and
       not aligned, and one-slice addresses aligned and not aligned
       (Ussuri-VSU interface, Rates).
     - bench ``workload``, its four short-store rate checks
       (``FIGURE short_store_bytes_per_cycle`` and
       ``short_store_unaligned_bytes_per_cycle``). The workload run measures
       64.0, 36.1, 33.0 and 33.3 bytes per cycle against 64, 32, 32 and
       32, from the first to the last data beat while the slices fill. The
       last stream cannot stay in one slice, since a line-crossing store's
       two lines are adjacent and the hash puts adjacent lines in different
       slices, so it runs at the drain's 32, and the bench's floor for it
       stays at 90% of the plan's 16.
   * - V4
     - 192 more slot-tag flops and their enables add about 110 um2 to the
       slice, which its released outline holds at about 49.2%, not 48%.
       Keeping 48% would widen the die by about 7 um.
     - serious
     - The outline stays as released, since the chip has placed the unit by
       it, and release 1.1 states the slice's utilization beside the 48%
       that release 1.0 met at its freeze (Ussuri-VSU plan, Outline at RTL
       freeze).
     - ``make check-utilization``, with the figure in the README. The
       slice synthesizes to 49.6% on the released outline.
   * - V5
     - The rate computed from four stores every 19 cycles is 13.5 bytes
       per cycle, while the workload run measured 13.7 over its window.
     - lesser
     - None. The difference is the window of the measure, and release 1.1
       no longer states a four-tag rate.
     - bench ``workload`` of release 1.0 (row F2)
   * - V6
     - Ussuri-VSU architecture (Slice) and Ussuri-VSU architecture review
       (R1) still call the slice hash an exclusive OR, while the
       specification and the RTL use the sum mod 4 of row S6.
     - lesser
     - None in this repository, whose documents give the hash of row S6.
     - bench ``workload`` (unaligned start) and ``strided``, as row S6

Review of release 1.2
---------------------

Release 1.2 places spare-cell groups in every level (Ussuri-VSU plan,
Release 1.2: spare cells). Its plan also covers the first use of the
splitter's spares, bit 2 of the splitter node's ``CONTROL`` in release 1.2.1.
Rows E1 and E2 are fixed in release 1.2 and end with its run, recorded in
runs/RECORD.rst, Release 1.2. Rows E3 to E5 are decisions for release 1.2.1
and end with its ECO sign-off, recorded in runs/RECORD.rst, Release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first groups used ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``,
       ``OAI21xp5`` and ``XOR2xp5``. Every level's dont-use list takes the
       ``xp`` sizes, and the flow's dont-use check after placement repair
       stops on any placed cell of the list.
     - serious
     - Every spare is an x1 size.
     - the dont-use check after placement at all three levels, and the
       spare list in doc/floorplan.rst (Spare cells). In release 1.2's
       ``make signoff`` of a7e0e76 (runs/RECORD.rst, Release 1.2) every
       level placed and routed with the check passing.
   * - E2
     - Plain spare flops (``DFFHQNx1``) placed after global placement stood
       on no scan chain, since flops become scan flops after the floorplan
       and the stitch takes only scan flops. The floorplan check fails on
       such flops, and in release 1.2.1 a flop taken into service could not
       shift.
     - serious
     - The spare flops are ``SDFHx1``, made before the stitch with SE on
       ``scan_en`` and D held, and stitched by location like every flop.
     - the floorplan check and ``make check-spares``, which fail on a spare
       flop on no chain, and the scan-shift runs. On the databases of release 1.2's
       ``make signoff`` of a7e0e76 both checks pass with 32, 48 and 16 spare flops
       on the chains of a slice, the splitter and the top, and
       ``make scan-shift-vsu`` shifts every chain of the routed unit with
       them (runs/RECORD.rst, Release 1.2). In release 1.2.1 the taken flop
       ``spare_8_flop_0`` shifts 895th of 897 on the splitter's chain 4 and
       on the top's chain 10 (``make eco-scan-shift``).
   * - E3
     - Folding "four or more held" into the next value of ``seq_ready``'s
       register put two or three gates on the splitter's worst setup path,
       from ``seq_valid`` through the take and the next held count, with
       41.6 ps of slack at release 1.1's sign-off. No cell on it may be
       resized in a metal-only change, and the spares stand a grid pitch
       away, about 50 to 100 ps of reach at SS. One more micro-op could also be
       taken in the cycle after the bit was set.
     - serious
     - One gate between ``seq_ready``'s register and all its loads, fed
       from bit 2 and the held count's register.
     - release 1.2.1's ECO sign-off of the splitter: setup at SS 37.0 ps
       against release 1.2's 37.2 ps, on the same path from ``seq_valid``
       to ``seq_ready``'s register; the ``seq_ready`` output leaves 160.5 ps
       of its budget, from the bit's flop through the limit. The workload
       run's case that sets the bit with 32 held passes on the patched RTL
       and on the routed netlist in sign-off's gate-level runs, and fails on
       release 1.2's RTL (doc/verification.rst, Hold limit).
   * - E4
     - A patch to ``vsu_ring_node`` changes the RTL of every level while
       only the splitter is signed off again, so the levels check fails at
       the top, and the top's GDS changes with no ``[frozen]`` table. The
       plan also read the layers of a ``[frozen]`` table as those that may
       change, where they name the layers held.
     - serious
     - The patch keeps to the splitter where it can. The splitter and the
       top each get an ECO configuration with a ``[frozen]`` table, and the
       slice too if the patch touches a file that it reads. Each table's
       layers name the metal that the reroute leaves alone.
     - release 1.2.1's ECO sign-off (runs/RECORD.rst, Release 1.2.1). The patch needs the ring
       node, which the slice reads, for the bit's read-back, so all three
       levels have an ECO configuration. The splitter's ``[frozen]`` table
       holds its ports, clock tree, base layers, pins, pin order, outline
       and V4 to M6, with no cell added, removed, moved or resized. Sign-off
       refuses a ``[frozen]`` table at the slice and the top, whose layouts
       equal their start ("frozen.start is the final layout itself"), so
       ``make eco-unchanged`` holds their DEF and netlists to release 1.2's
       and the top's GDS to release 1.2's in every cell but the splitter's.
   * - E5
     - A ``clk`` reset clears bit 2, since ``CONTROL`` is reset by
       ``rst_n``. ``seq_ready`` rises three edges after ``rst_n`` rises,
       while a ring write reaches the ``clk`` side 24 to 32 cycles later,
       so the sequencer can take up to 32 micro-ops in that window.
     - serious
     - Bit 2 stays in the ``clk`` domain. The specification (Resets of one
       domain) and the integration notes (Hold limit in release 1.2.1) state
       that the chip's reset sequence writes it after every ``rst_n``,
       before the sequencer issues.
     - the ``reset_clk`` run's case in which a ``clk`` reset leaves
       ``CONTROL`` at 0x1 and a write before the first issue restores the
       limit (four held, not eight); it passes on the patched RTL and the
       routed netlists, and fails on release 1.2's RTL

Review of release 1.3
---------------------

Release 1.3 closes the unit at a 900 MHz grade, 1111 ps, and signs off one
set of layouts under the specification's configurations and under the
grade's (Ussuri-VSU plan, Release 1.3: the 900 MHz grade). Each row's last
column says what covers it and whether that has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first plan held that release 1.2's flat slack leaves every
       cross-level path room at 1111 ps and that the budgets need only
       move shares. Release 1.2's flat tables less 139 ps leave ``seq_``
       inputs at -53.8 ps, ``ptw_`` inputs at -38.8 ps and ``hd_`` from
       slice 0 into c2 at -1.1 ps, and each level's worst path about
       100 ps short. The plan's one named cone also missed ``flt_valid``,
       a port, in the held count.
     - serious
     - A table of every port group and every level's worst paths at
       1111 ps comes first, each short path with its named cone change in
       the RTL (the held count with ``flt_valid`` among the selects, the
       ``ptw_`` response path, the arbiter's compare behind ``hd_``), then
       SLVT and sizing. Shares move only where flat slack at 1111 ps is
       positive.
     - the table at the first global route at 1111 ps (runs/RECORD.rst,
       Release 1.3), run: every port group met setup there. Flat timing at
       both clocks on the second build, run (34.3 ps at 1111 ps and 173.3 ps
       at 1250 ps). The cone changes, made and measured at placement. Flat
       timing in the clean sign-off run of 59f50b5, run: 25.1 ps at 1111 ps
       and 164.1 ps at 1250 ps, hold 2.9 ps at FF, and every port group
       within its budget at both clocks.
   * - G2
     - Both sets of configurations sign off one partition GDS under one
       module name. A top that reads the newer 800 MHz partition run
       counts 27.2 mW a slice instead of about 12.5% more, reads about
       1.39% of drop instead of 1.55%, passes a 1.5% limit that it should
       fail, and takes the 800 MHz verdicts.
     - serious
     - Every partition macro of ``vsu.toml`` and ``vsu_900.toml`` names
       the report of its own set's partition run, and the project's IR
       check compares the top's partition power with those runs.
     - the report keys of both top configurations, in place. ``make
       check-ir-bad`` fails the planted grade top that read the 800 MHz
       partition runs, on the reports its levels check names and on an 11%
       gap in partition power, and ``check_ir.py`` passes release 1.2.1's own
       reports. The grade's whole top sign-off, run: ``vsu_900`` passed
       with levels 2 of 2 on the grade's partition runs (30.66 mW a slice,
       16.71 mW the splitter), and ``check_ir.py --set _900`` passed on them
       (139.36 mW of partitions at the top and in their runs). Both tops in
       the clean sign-off run of 59f50b5, run: each read its own set's
       partition runs (levels 2 of 2), and ``make check-ir`` found 123.88 mW
       at 1250 ps and 139.30 mW at 1111 ps in both the top and its
       partition runs.
   * - G3
     - CI's ECO step applies eco/rtl.patch and eco/bench.patch to copies
       and expects the hold-limit runs to fail on rtl/. Once rtl/ and tb/
       hold the change the patches no longer apply, and every landing
       fails.
     - serious
     - The fold-in commit removes the ECO stage, its targets,
       configurations, designs and CI step. Release 1.2.1 builds from its
       own commit.
     - the fold-in commit f96ae80, on which sign-off's design, bench,
       coverage and mutants checks pass at the top and the slice, and ``make
       ci`` from a clean clone of 2992634, which passed 8 of 8 steps.
   * - G4
     - The first plan scaled the top's drop by 11% and kept a fallback of
       moving shares between levels, which the locked shares do not allow.
       The clock rises by 12.5%, so the top's drop goes from 1.38% to about
       1.55% against its 1.5%, and the sum from 2.19% to about 2.46%
       against 2.5%, before SLVT leakage.
     - serious
     - The top's grid covers the whole rise, with wider M8 and M9 pairs up
       to the plan's width limit and then added pairs, each sized against
       the M6 tracks that the bus plan leaves over the slices.
     - the top's M8 at 1.98 um and M9 at 2 um, and the M7 straps over the
       splitter at 5.4 um (ef0e9b0). ``ir`` at the grade, run at the slice
       (0.82%) and the splitter (0.92%, from 0.98%) with ``--only
       power,ir``, and in the splitter's whole grade run (0.94%). The top's
       ``ir`` at the grade in a whole run on that grid read 1.56% and
       failed; the M8 pairs then went from 20 to 10 um apart, 1.09% in an
       estimate on the sign-off's solver (runs/RECORD.rst, Release 1.3, The
       top's drop at the grade). The top's whole grade run on the new grid,
       run: 1.10% on VDD and 0.90% on VSS, 2.04% and 1.74% summed with the
       splitter. The clean sign-off run of 59f50b5 with every level's feed
       points from that grid, run: the top 1.10% and 0.90% at 1111 ps and
       0.98% and 0.80% at 1250 ps, summed with the splitter 1.61% and 1.47%,
       and 1.43% and 1.31%. The sign-off of 2cb4ea2's new layouts, run: the
       top 1.09% and 0.90% at 1111 ps, summed 1.71% and 1.49%.
   * - G5
     - Useful skew was held to the 100 ps skew cap alone. The registers
       that the reports name end port paths, which sign-off holds within
       5% of the period of their level's mean clock (55.6 ps at 1111 ps),
       and a delay of D at SS costs about 0.6 D of hold at FF, so 4.3 ps of
       hold at the top allows about 7 ps.
     - serious
     - No useful skew at port registers. Elsewhere each register's delay
       stays below its FF hold slack divided by 0.6, and the plan lists
       those registers.
     - the flow adds no useful skew (Ussuri-VSU plan, Release 1.3: the
       900 MHz grade). The slice's whole sign-off under ``vsu_slice_900``
       passed its clock items, port-register skew among them, with hold at
       FF of 2.9 ps. All six configurations in the clean sign-off run of
       59f50b5, run: every ``clocks`` check passed, with hold at FF of 2.9,
       9.5 and 4.2 ps in the slice, splitter and top.
