.. ============================================================================
.. design_review.rst : design review findings, fixes and their tests
.. ============================================================================

=========================================
lufira-gcr ghost canceller: design review
=========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, given only the requirements and the plan. A second review of the plan
added four cases (R11 to R14). The table gives each failing case, its
severity, the fix, and the testbench run or flow run that covers it. Run
names are the testbench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Every stage after the input register was held by the sample enable, so a sample left late after each gap (about 23% of samples at 297 enables in 320 cycles).
     - high
     - Each sample's own stages advance on a valid bit. ``video_valid`` is ``sample_en`` delayed by five cycles. Near-tap operands are chosen by the last two valid bits.
     - ``gaps``: random gaps against gap-free, bit for bit, and the five-cycle assertion in every run
   * - R2
     - Peaks at 12, 300 and 600 need segments of 280 and 292, which an 8-bit length wraps. Echoes at 50 and 700 cannot both be reached.
     - high
     - Reachable placements only (group A at 265 or less, at most 263 between groups). Unused groups relay at length 255. No length above 255 is loaded.
     - ``place`` cases 1 and 2, with echoes at {12, 300, 600}, {50, 700} and {150, 400, 700}
   * - R3
     - The sync pulse's rising edge ranks as an echo of about -1 at delay W, which puts a pole on the unit circle. Picture edges outrank echoes on active lines.
     - high
     - The trailing edge of each resolved peak is cancelled in rising lag order (R11). Only vertical-interval lines are summed.
     - ``place`` case 2 (clean channel 1) and case 3 (static picture edge at lag 450)
   * - R4
     - Lines per pass is not range-checked or latched, so passes sum different line counts.
     - medium
     - Clamped to 2..32 when written, read back clamped, latched at pass 0.
     - ``regs``
   * - R5
     - A double error is written back as a valid word and placed with a coefficient near 1.
     - medium
     - An uncorrectable word fails the estimate; placement and coefficients are kept.
     - ``ecc``
   * - R6
     - A core reset lets an acknowledge in flight reach the host with read data 0.
     - medium
     - Superseded by R13: the core reset does not touch the ``reg_clk`` side, an arriving acknowledge is latched there, and the request is withdrawn once it is latched.
     - ``regsweep``
   * - R7
     - Moving group A corrupts group B for about 149 samples while B keeps its delay.
     - medium
     - Every group from the first changed segment on is held for 1024 samples.
     - ``place`` case 3 (group A moves, group B keeps its delay)
   * - R8
     - A west-rooted tree leaves the video outputs no room under the 3.1 ns output delay.
     - none
     - Not accepted: the port budgets count from the mean clock arrival, so the latency cancels. Port registers stay within 500 ps of the mean and behind no late gate.
     - sign-off slack of run L4 at the slow corner, 3.1 ns budget on ``video_*``
   * - R9
     - The south SRAM strip fits only with 1.74 mm2 of cells or more.
     - medium
     - The floorplan script derives the strip from the outline and turns segment C by 90 degrees when it does not fit.
     - floorplan check in CI
   * - R10
     - The register port's 17 ns budgets are never timed.
     - medium
     - Every ``reg_`` pin is captured or launched by a ``reg_clk`` flop; held words cross with a bounded maximum delay.
     - sign-off slack and constrained checks of run L4 on every ``reg_`` pin
   * - R11
     - With W = 100 and no echo, noise makes the rising edge outrank the main peak in half of the estimates, and a real echo at W is dropped while its trailing edge is kept.
     - high
     - The remainder of each local peak adds the remainder of the resolved peak one sync width earlier (within two samples), when it has the opposite sign and at least half the size. Only remainders at or above ``M >>> k`` rank.
     - ``place`` case 2: the clean channel, and the fields with W = 100, one with an echo at delay 100
   * - R12
     - With blanking away from code 0 all near accumulators take the same step. With blanking at 0, sign(0) is undefined.
     - medium
     - Blanking is at code 0 by specification and its reference is fixed at 0. A window sample moves nothing unless its error exceeds 2 quarter codes, and an output counts as a regressor only at 512 quarter codes or more, so small residuals and noise do not step the near taps alike (specification, section 6.1).
     - ``workload`` against the model, with a near echo; ghost runs P2, cases 1 to 3 (near echo of both signs settles and meets its residual)
   * - R13
     - A core reset clears the read-data word while the host samples it. A request held through the reset is served twice.
     - medium
     - The core reset leaves every ``reg_clk`` flop and the core-side read-data word alone. The acknowledge is latched until ``reg_req`` falls and the request level is withdrawn once it is latched.
     - ``regsweep``
   * - R14
     - A register reset clears the address and data words while the core still acts on the request, writing a wrong register.
     - medium
     - The command words have no reset and load only when a request is accepted, so a write is made as requested or not at all.
     - ``regsweep``

2 Release 2.0 clock gating
==========================

The clocking plan of release 2.0 (the specification, section 8.6) was
reviewed before its RTL was merged by a reviewer who had no part in it,
given only the requirements and the plan. The table gives each case with
the reviewer's severity, the fix or the reason for none, and the check or
run that covers it. The gate check is ``make gate-check``: every bench run
and the status run with the unit gates opened, comparing every register
behind a gate across each edge at which the gate would have been closed,
and its fault, ``make gate-check-fault``, which must fail every group with
the enables one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - An abandon between the selector's result and step ``p`` leaves the result pending in the closed placement unit, which applies it later.
     - high
     - No fault: placement registers do not change at an abandon in either release. The step needs the selection phase, which the abandon ends, and the next result replaces the pending one. The plan now says so.
     - gate check, ``sync`` run (``EST_EN`` cleared in an estimate's second pass, and an unlock), ``est_clear_c`` run (``EST_EN`` cleared between the result and step ``p``).
   * - G2
     - Step ``p`` comes one sample after a line start, and a gap in ``sample_en`` separates them while the gate is closed.
     - medium
     - No fault: the estimate step is a combinational term of the enable, the same one the step's registers load on. No register holds a step across a gap.
     - gate check, ``gaps`` run (random gaps)
   * - G3
     - A done or result pulse set on the edge into ``S_IDLE`` stays set behind the closed gate.
     - medium
     - No fault: the selector sets them on entry to ``S_DONE`` and clears them on the edge into ``S_IDLE``. Stated in the plan. A pulse left set would change at the next edge with the gates opened, which the check fails.
     - gate check, all runs
   * - G4
     - A gated flop whose reset value is not its idle value never makes its first change after the reset ends.
     - medium
     - Only the placement's hold counters do so, and they are an enable term. The gate check is active from the first edge after the reset.
     - gate check, ``resets`` run at the minimum reset length
   * - G5
     - An enable term decoded from a register without reset makes the gate and 334 flops unknown.
     - medium
     - Every term comes from a flop with a reset or another unit's port. The decode flags are registered and qualified. The estimator SRAM stays on the free clock with its lead.
     - four-state reset check on RTL and netlist (``make gate-checks``)
   * - G6
     - The estimator's expected power assumed the gate closed in every cycle.
     - medium
     - Recomputed with the open share: 4.8 and 5.1 mW.
     - the specification, section 8.6; power by unit of the release 2.0 layout
   * - G7
     - The block's expected power mixes two methods and may exceed 110 mW.
     - medium
     - One method for every unit, which gives 106 to 110 mW. The power is measured on the layout before sign-off.
     - sign-off power and goal of the release 2.0 layout
   * - G8
     - The per-flop figures name the wrong flops.
     - low
     - Named: 6.5 to 7.4 uW for flops clocked in every cycle, 0.55 uW for the LMS trackers' gated flops.
     - the specification, section 8.6
   * - G9
     - The enable paths to the gates' latches have no budget, with the gate ahead of its leaves by its subtree.
     - medium
     - Budget added (about 4.5 ns less the latch setup for the selector). The layout record gives each gate's gating slack.
     - sign-off slack (gating) of the release 2.0 layout
   * - G10
     - A gate site at its flops' centroid has no timing meaning, and gated subtrees may not balance with the free tree.
     - medium
     - The placer and tree builder place the gate and balance its subtree. Skew and insertion delay are reported before and after.
     - clock tree report of the release 2.0 layout
   * - G11
     - With ``scan_mode`` as test enable the gates are open in capture, so a stuck enable escapes test.
     - medium
     - Fixed: the unit gates take ``scan_en``, open in shift and working in capture.
     - scan flush (``make gate-checks``), shift-mode sign-off
   * - G12
     - Scanned-in state freezes behind a closed gate where release 1.1 would drain it.
     - low
     - The block is reset after scan before use, stated in the plan.
     - the specification, section 8.6
   * - G13
     - Copied and host-written registers are not listed per unit.
     - low
     - Each is covered by a listed term (commands, results, the bus request). The gate check reads every flop on each gated clock from the netlist, so none is left out.
     - gate check, all runs
   * - G14
     - The reset term serves only the simulator.
     - low
     - Kept: without it the sign-off simulator left gated flops at their power-up values (all twelve runs failed before it was added).
     - ``make bench``
   * - G15
     - The window's cycle count differs between simulators.
     - low
     - No change: section 8.5 already names both counts, and power uses the sign-off run's window.
     - sign-off power window
   * - G16
     - Exactness rests on prose only.
     - medium
     - The gate check compares every gated register in every run, including the reset and gap runs, and is seen to fail on a late enable.
     - ``make gate-check``, ``make gate-check-fault``

3 Release 2.1 counter clear
===========================

The plan of release 2.1 (the specification, section 11) was reviewed
before its patch was written by a reviewer who had no part in it, given
only the requirements and the plan with the release 2.0 register file and
register port. The table gives each case with the reviewer's severity,
the fix or the reason for none, and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - If the counter flops hold through an enable pin, a D-only patch clears a counter only when an error counts in the same cycle, and never at 0xFFFF.
     - high
     - No fault in the layout: the counters are ``sg13g2_sdfrbpq`` flops without an enable, and the hold is in the D logic, so the new D gives 0 (or 1 with a pulse) whether the counter was idle or saturated. Section 11.3 now says so and finds the flops by their Q nets.
     - ``counter_clear`` run on the ECO's netlist (sign-off bench), equivalence of the ECO's netlist with the patched RTL's, ``make reg-file-counters`` on the patched RTL (saturation and same-cycle cases)
   * - C2
     - "Hold only grows" is false: the clear and revision paths are new.
     - low
     - Claim removed. Hold of the new paths is read from the ECO's sign-off timing at the fast corner.
     - sign-off timing of release 2.1
   * - C3
     - The plan gave the command address as a ``reg_clk`` start point under the register port's maximum delay; ``bus_addr`` and ``bus_write`` are ``core_clk`` flops loaded with ``bus_req``.
     - low
     - Text corrected: the clear paths are single-cycle ``core_clk`` paths, with no exception.
     - sign-off timing of release 2.1
   * - C4
     - The wire estimate counted the spare's distance one way; a bit detours from the incrementer to its spare and back.
     - low
     - Estimate raised to about 800 um and 1 ns against 2.17 ns of slack; the record gives the routed slack.
     - sign-off timing of release 2.1
   * - C5
     - If ``cfg`` is decoded in the ``bus_done`` cycle, ``bus_rdata`` does not load and ``CONFIG`` keeps revision 1.
     - low
     - ``cfg`` is defined in the request cycle, in which ``bus_rdata`` loads.
     - ``counter_clear`` run (reads ``CONFIG``)
   * - C6
     - Errors counted between a read and a later clear are lost, and the plan did not say so.
     - low
     - Stated in section 11.2 and the interface description, with the remedy (read without clearing and take differences).
     - none needed
   * - C7
     - The interface description still gave ``CONFIG`` as 0x0100 and the counters as read-only.
     - low
     - Access type, revision field and the table of requests that meet updated for release 2.1.
     - ``counter_clear`` run, written from the interface description

4 Release 3.0 recovery
======================

The recovery plan of release 3.0 (the specification, section 12) was
reviewed by a reviewer who had no part in it, given only the requirements
and the plan. The reviewer read the kit's Liberty files to check figures
and ran two small timer sessions. The review came while the first layouts
without the bound (runs L8a and L8b) were built, and its fixes went into
the next ones (L8c to L8e). The table gives each case with the reviewer's
severity, the fix or the reason for none, and the check or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The plan gave the SRAM inputs a limit of 1.0 ns. Every functional input has 0.595 ns at the slow corner and 0.38 ns at the fast one, measured from 30% to 70%, which is about 0.45 and 0.29 ns of a cell's edge, and SRAM setup grows by about 1.2 ns per ns of a cell's edge. A ``buf_1`` edge of 0.549 ns read as 0.732 ns at an address pin.
     - high
     - Limits corrected in section 12.3. The nets into every SRAM input but the clocks and tied pins are under the 0.35 ns bound (``flow/bound_nets.tcl``), and the enable-net report has an SRAM group at both corners.
     - ``make enable-nets`` (group ``sram_inputs``), sign-off slew check at both corners
   * - R2
     - The savings counted all transition buffers, but the nets that keep the bound hold part of them (the filters hold 34,500 of the 76,951 um2), so the area goal could be missed.
     - high
     - No change of goals: the layouts without the bound measure the area (L8a 1,704,874 um2 with the named groups bounded, L8c 1,691,900 with the SRAM inputs and every gate enable added, and the release layout L8 1,675,811 in run R6, against the goal of 1,720,000). The groups take about 1,000 nets.
     - sign-off cell area of the release run, goal ``cell_area_um2``
   * - R3
     - Slower edges cost more internal power at light loads than the plan said (an ``inv_1`` at 3 to 8 fF doubles from 0.35 to 1.0 ns, and grows 4.7 to 4.9 times at 2.5 ns), so a buffer that drove six or more loads saves nothing once its net reaches 1.0 ns typical. The reviewer proposed a cap of 1.25 ns.
     - medium
     - Figures corrected in section 12.3. No cap: on the release layout L8, 141 pins are over 1.0 ns at the slow corner, 16 over 1.5 ns and none over 2.5 ns (``make slew-histogram``), so a cap of 1.25 ns would change few nets. The measured power is the release's (100.39 mW, run R6).
     - slew distribution of L8b (release record), sign-off power
   * - R4
     - A bound on single nets cannot be written in the constraints, so later repair can undo it unseen, and the enable-net report only reported the groups' slew.
     - medium
     - Confirmed on L8b: ``en_q`` of channel 0 reached 0.611 ns and the enable of ``u_ch1.u_est`` 0.553 ns. The bound is applied after the tree and again after the repairs of global routing (``flow/grt_bound.tcl``), 25% under the bound (15% left ``en_q`` of channel 0 at 0.352 ns on L8h), and the enable-net report fails where a group is over it.
     - ``make enable-nets`` at both corners (failed on L8b, passes on L8c and later)
   * - R5
     - Nets repaired to the Liberty limit of 2.507 ns have no margin for extraction or crosstalk.
     - medium
     - No change: 16 pins are over 1.5 ns and none over 2.5 ns at the slow corner on L8, and sign-off checks the slew on extracted parasitics (electrical, 19 of 19 in R6).
     - sign-off slew check (electrical)
   * - R6
     - The spare flops' clock and reset were not stated. Clocked ungated they draw about 0.19 mW, and joining a branch can take it over the fanout limit of 8.
     - medium
     - From L8d each spare flop takes the clock, reset and scan enable of the chain flop after it, so it is gated with that flop's unit and its chain segment has no skew. The spares are made before the tree and the repair after it, which keep the fanout limit.
     - scan flush, sign-off fanout check, four-state reset run, power table (spare cells)
   * - R7
     - The synchronizer exclusion might leave a spare on a first stage's output, and a spare flop reused on ``reg_clk`` would make a chain cross clocks.
     - medium
     - No fault: a spare goes in front of a chain flop and reads that flop's scan input, and a first stage's only chain successor is its second stage, which is excluded. A change that moves a spare flop to another clock takes it off the chain (``eco/README.rst``).
     - sign-off crossings check, scan flush
   * - R8
     - The mapping-only run does not show that a change of release 2.1's size meets timing, slew and fanout; ``nor2b_1`` rises slowly and the clears need buffers.
     - medium
     - Not built: a full metal-only trial on L8 stays open. The mapping-only run takes the clears' fanout buffers from spare ``buf_2`` and reports distances.
     - ``make eco-spares-map`` (open item in the release record)
   * - R9
     - Without a design-wide bound the ports and the clock paths might lose theirs.
     - medium
     - Partly a fault. The clock limit of section 8.4 stands in both modes' constraints with ``-clock_path``, since the old bound was set on the data paths of the two clocks, not on the design. But the output ports' nets lost the bound: on L8, with the 50 fF load at the slow corner, ``video_ch1[6]`` leaves with a 1.12 ns edge (0.12 ns in release 2.1), and the models' output transitions move by up to 0.995 ns. The port budgets still pass and the models carry the slews. Open: the nets into the output ports under the bound in the next layout.
     - sign-off port budgets, ``make views-model-compare``, open item of the release record
   * - R10
     - The clock-tree lever might change the trunk, the levels and the port timing, and the leaves at SRAM clock pins must keep the SRAM limit.
     - low
     - Only the leaf cells are limited (``CTS_LEAF_CELLS``), with ``inv_4`` allowed.
     - sign-off clocks check (every tree pin at both corners and modes), port budgets
   * - R11
     - The 0.20 ns setup goal needs a repair margin.
     - low
     - No change: setup repair keeps a 0.05 ns margin, the power recovery stops at 0.1 ns on global-route parasitics, and every layout of the release came out at 0.47 ns or more at sign-off (L8: +0.476 ns, run R6).
     - goal ``setup_slack_ns``
   * - R12
     - Only the unit gates kept the bound on their enables.
     - low
     - Every clock gate's enable is under the bound (36 gates), and the report's ``gate_enables`` group covers them.
     - ``make enable-nets``
   * - R13
     - Figures of the plan did not add up: the 168,000 um2, 63 plus 4 against 66 selects, the 55 of 77 grid points, 105.10 less 4 mW.
     - low
     - The 168,000 um2 is run H2 to run H3; the 66 correcting gates are 61 ``nor2b``, 4 ``mux2`` and one ``or2``, and two more ``nor2b`` build selects; 22 grid points are blocked; the goal is 4.1 mW under release 2.1. Section 12 is corrected.
     - none needed

5 Release 4.0 speed grades
==========================

The speed-grade plan of release 4.0 (the specification, section 13) was
reviewed by a reviewer who had no part in it, given only the
requirements, the plan, the constraints and configurations it names and
sections 7 and 8 of the specification. The reviewer checked figures in
the kit's Liberty files and ran the sign-off command's configuration and
lock checks on copies of the configurations. The review came while the
first layout at the fast period (L9a) was built, and its fixes went into
L9b and L9c. The table gives each case with the reviewer's severity, the
fix or the reason for none, and the check or run that covers it. The
figures of L9 are those of L9c, which ``make final`` rebuilds bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The plan's +0.48 ns was the reset port's estimated slack after the move, not the synchronized reset's recovery. Moving the synchronizer 800 um to its pin adds that wire to the synchronized reset's path to the far flops, which could fail recovery, and the reset also reaches every unit gate's enable.
     - high
     - Measured instead of estimated. On L9 the reset input's recovery at the fast grade is +0.645 ns (stage 1 of the synchronizer) and no recovery or gate-enable path of the synchronized reset is among the failing or near-critical classes. The plan's figure is removed (section 13.3).
     - sign-off slack (recovery, fast grade, slow corner); reset class of ``make grade-paths``
   * - R2
     - The plan gave no slack for any clock gate's enable at 5.555 ns; the gates are clocked early by the depth of their subtrees.
     - medium
     - ``make grade-paths`` has a gate-enable class (L8 at the fast period: +0.211 ns at worst), and the enable-net report runs at both periods. L9: the ``gate_enables`` group keeps +0.533 ns of setup at the fast period and +1.228 ns at 6.25 ns, and the gate-enable class of L9 at the fast period has +0.533 ns at worst.
     - ``make enable-nets-fast``, sign-off gating checks
   * - R3
     - The SRAM lead only moves slack between the read capture and the inputs' setup, so the built lead must land in a window (about 0.62 to 0.94 ns), and nothing measured it. The plan's clock-to-output figures disagreed with section 8.1 and the Liberty.
     - medium
     - The flow reports the lead that the tree builds at every SRAM clock pin (the clock tree stage's report): 0.69 to 0.76 ns at the slow corner on L9 (mean register arrival 2.004 ns), inside the window. Section 13.3 quotes the Liberty's 5.35 ns (5.61 ns derated). On L9 the read capture is the fast grade's worst setup path (+0.156 ns) and the SRAM inputs keep +1.61 ns at 6.25 ns.
     - sign-off slack at the fast grade; enable-net group ``sram_inputs`` at both periods
   * - R4
     - ``SCAN_ENABLE_FREE``, which the layout exports, was not held by the configurations; the constraints fall back to 6.25 ns when the period is unset, so an own script or a single hand-off file could time a fast chip at 6.25 ns.
     - medium
     - Both configurations set ``SCAN_ENABLE_FREE = "0"`` beside the period in their mode variables. Run R8 (the standard grade's record run) was started with ``CORE_PERIOD_NS=5.555`` and ``SCAN_ENABLE_FREE=1`` in its environment, and timed at 6.25 ns with ``scan_en`` held. The own scripts name their period (``grade_paths.tcl`` stops without it). The hand-off constraints are written once for each grade.
     - run R8's constraints as read; ``make views-check`` on both grades' hand-off files
   * - R5
     - A 1.37 ns edge behind a ``buf_1`` needs 130 to 170 fF of wire, so the driver stood far from its pin and sizing for 50 fF alone would not mend it; stronger drivers shorten the output paths at the fast corner.
     - medium
     - The bound repairs both the port's net and the net into its driver, which buffers the wire as well as sizing the driver. L9: video outputs 0.251 ns, register outputs 0.318 ns, scan outputs 0.302 ns at the slow corner; output hold is met at the fast corner.
     - enable-net port groups at both periods, sign-off ``output_hold``
   * - R6
     - At 5.555 ns the clock-slew limit's own derivation gives 0.28 ns, not 0.30 ns.
     - low
     - Both modes set 0.28 ns (sections 8.4 and 13.4). The data-net bound of 0.35 ns comes from setup tables, not from the period, and stays.
     - sign-off clocks and electrical checks, ``make clock-tree`` at both periods
   * - R7
     - The reset region was not checked against the keep-out and the macros, and moving the synchronizer might break port skew or a chain-end rule.
     - low
     - ``flow/reset_region.tcl`` stops when the region meets the keep-out or a macro. It runs in the floorplan, after the scan swap and before placement. The port-register skew and the chain ends are sign-off and floorplan checks.
     - sign-off clocks (port skew), crossings; ``make check-floorplan``
   * - R8
     - The fast power goal is the binding one, and the plan did not show that the power window follows the period.
     - low
     - Section 13.1 states it. The bench prints its window from its own cycles: 133,337.5 ns at 6.25 ns and 118,487.3 ns at 5.555 ns (21,334 and 21,330 cycles), and the throughput rises from 148,500 to 167,050 ksps.
     - sign-off power at both grades, bench figures
   * - R9
     - About 24,000 um2 of the area goal is left once synthesis at the fast period takes its 20,000 um2.
     - low
     - The area was read after every layout: L9a 1,767,971 um2, L9b 1,729,816 um2 (both over), L9c 1,713,962 um2 (release record).
     - goal ``cell_area_um2``
   * - R10
     - Figures of the plan did not add up: 90 misses against 86, the reset input's -0.219 ns against a stated worst of -0.201 ns, two edges quoted for L8's ports, and the reset input's bound counting the clock latency.
     - low
     - Section 13.2 is corrected and states how the reset bound counts.
     - none needed
   * - R11
     - CI never ran the fast grade, and its generated design file could go stale.
     - low
     - CI runs the fast grade's lock, design and bench (``make bench-fast``) and its enable nets (``make enable-nets-fast``). The design file is written afresh by every target that needs it.
     - CI

6 Release 4.2 corrected rules
=============================

The rules that release 4.2 changes (the specification, sections 4.1, 4.2,
5.4, 5.7, 8.2 and 8.3, the interface description, section 2.2, and the
integration notes, section 6) were reviewed by a reviewer who had no part
in them, given only the requirements and the plan. The reviewer computed
the correlator sums of synthetic lines from the specification's formulas,
with sync widths of whole and half samples, sloped edges and noise of +-1
code, and worked the resets and clock edges by hand. The review came after
the RTL of release 4.2 was written. The wording items were fixed in the
plan. The peak-analysis items show faults of the rules of section 5.4 at
sync widths between two samples and at echo pairs that cancel. Release
4.3 replaces those rules, and each item names the runs that now cover it.
The table gives each case with the reviewer's severity, the fix or the
reason for none, and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Rule 6 takes the leftover ``at`` as a flag. A sync pulse of 44.5 samples with 1-sample edges leaves ``at = +0.076 M`` with no echo, far above ``TH >>> 3``, so one echo of -0.10 at delay 84 is taken for the trailing edge of an echo at 40 (+0.10) and a false candidate appears at 128. Echoes of +0.10 at 40 and -0.10 at 48 cancel ``at`` and both are lost.
     - high
     - Mended in release 4.3. The leftover is gone: the width is measured in half lags, the main window removes the sync trailing edge with its own words, and an echo on the edge's left flank is found in the dark region: from the trailing edges after it where the main window's first value shows an echo near the window or the chain agrees, and from the dark region's own words before the seam otherwise (specification, section 5.4, rule 4, as release 4.4 mends it).
     - ``sel_half`` runs 1 and 2, the selector sweep
   * - V2
     - With a width of 44.5 samples the sync trailing edge is flat over lags 44 and 45, noise picks 45, and the half-lag rule leaves ``P = L``. For echoes of +0.15 at 150 and +0.12 at 194.5, the remainder at ``P - Wc`` misses by one lag, the second echo is lost (16 of 30 noise seeds), and its trailing edge starts a chain of false peaks one width apart.
     - high
     - Mended in release 4.3. ``Wc`` is kept in half lags, a width between two samples takes the mean of two words, and every trailing edge is removed as a triangle placed to half a lag, so no remainder is matched at a whole lag.
     - ``sel_half`` run 2
   * - V3
     - An echo found at its own trailing edge by rule 6 does not join the recent list. Echoes of +0.164 at 46 and +0.12 at 90: the peak at 90 holds both, rule 6 offers 46 with ``u = 0.043 M`` (below ``TH``), both echoes are lost and a false -0.12 is placed at 134.
     - high
     - Mended in release 4.3. The first echo lies in the dark region and is found there at its own falling edge, its triangle removes its trailing edge, and the second echo leaves its own peak.
     - ``sel_pair`` runs 5 and 6
   * - V4
     - Rule 7 at ``TAPS`` 4 to 7: an echo at delay ``Wc - k`` shows in ``f(k)``, so one echo of +0.15 at 36 also places a false +0.15 at delay 8.
     - high for builds with ``TAPS`` of 7 or less; none at the delivered 9
     - Mended in release 4.3. The flank takes ``s - v`` on the mirror, so an echo of the dark region is removed from it, and only words of the estimate are used (specification, section 5.4, rule 6). The delivered ``TAPS`` = 9 has no flank logic.
     - ``sel_flank`` runs 1 and 2, ``sel_near``
   * - V5
     - Two equal echoes one width apart (+0.12 at 150 and at 194) leave exactly 0 at the second's lag, no local peak, and a false -0.12 at 238.
     - medium
     - Mended in release 4.3. The first echo's triangle is added at the second's lag before the search, so the second echo leaves its own peak there.
     - ``sel_pair`` runs 1 and 2
   * - V6
     - Interface 2.2 did not say that the request level is withdrawn when an acknowledge is taken, so a host that holds ``reg_req`` through a core reset could expect a second service.
     - medium
     - The plan now states it (interface description, section 2.2); the port withdraws the level at the edge that takes the acknowledge and accepts nothing until ``reg_req`` falls.
     - ``reset_transfer`` run (no acknowledge in 12 idle cycles after each transfer)
   * - V7
     - Section 7.2 said that the read-data word loads at every edge, which would return reset values for an acknowledge taken in the first two ``reg_clk`` edges of a core reset.
     - medium
     - Wording: the word loads only when an access ends and holds through the reset (section 7.2, interface 2.2).
     - ``reset_transfer`` run (pre-reset data at edges 1 and 2)
   * - V8
     - The capture timing named only one direction of tester skew, and the 50 ps hold uncertainty is the specification's own margin.
     - medium
     - The integration notes, section 6, give both bounds from the crossings' shift hold slack at the fast corner, on top of the 50 ps.
     - ``make shift-crossings``
   * - V9
     - Section 5.7 left open what ``STATUS`` reads after a clear and set of ``EST_EN`` within a line, and whether an estimate begun at the line start before the next sample is also abandoned.
     - medium
     - Wording: the estimate running at that sample is abandoned, one begun at the line start before it included, and ``STATUS[3:1]`` reads 0 from that sample (section 5.7).
     - ``est_clear_a``, ``est_clear_b`` runs
   * - V10
     - Where the acknowledge and alive synchronizers change at one edge the outcome was unstated; the integration notes still named a shift-mode check of ``core_rst_n`` against ``reg_clk``.
     - low
     - Wording: the request is then served again after the reset (interface description, section 2.2). The models' reset checks are stated from release 4.2's views (integration notes, section 8).
     - ``make views-check``

7 Release 4.4 peak analysis
===========================

A report against release 4.3's rules of the specification, section 5.4,
gave three cases in which legal input loses echoes that release 4.2
cancelled, each worked from the rules and simulated on release 4.3's
RTL. Release 4.4 mends each at its cause in the specification, the model
and the RTL. The table gives each case, the mend, and the runs that
cover it; the rows W4 to W6 are the limits that the mended rules still
have, with the runs that were tried. The sweeps are those of
``make selector-sweeps``; their tables are in the run record of release
4.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - One echo on sync pulses of 53 to 127 samples, at delays where the dark region's chain has fewer than three places in pass 0 (+0.15 at 195 on pulses of 100 samples, -0.2 at 234 on pulses of 60): the echo's own peak, one width after a dark-region lag, is resolved there as a false echo of the opposite sign, whose triangle removes the real peak and starts a chain of false echoes one width apart.
     - high
     - Mended. The dark region takes the chain only where an echo lies near the window, which the main window's first value shows exactly, or where the chain agrees (its later places hold words within ``TH >>> 1`` of 0); otherwise it takes its own words before the seam and 0 from it on, so an echo one or two widths after it stays where it lies.
     - ``sel_wide`` runs 1 to 3 (run 3 at ``TAPS`` 4); ``make selector-sweep-wide``
   * - W2
     - Two echoes at the places of one dark-region chain (-0.15 at 127 and -0.12 at 171; +0.12 at 125 and at 213): two of the three sums hold an echo, the median takes one, and a false echo is resolved in the dark region, whose triangles remove both real echoes.
     - high
     - Mended by the same rule: the chain's later places hold an echo, no echo lies near the window, and the dark region is left empty of echoes.
     - ``sel_chain`` runs 1 and 2; ``make selector-sweep-pairs``
   * - W3
     - Three echoes within one sync width (+0.15 at 215, -0.21 at 233 and 248; +0.10 at 100 and 120, +0.20 at 140): the third resolved peak finds no place in the recent list, its trailing edge is resolved as a false echo, and false echoes one width apart crowd the real ones out of the candidates.
     - high
     - Mended. The peak that finds no place marks its trailing edge, and a peak within a lag and a half of the mark is not resolved. The recent list keeps its two triangles, which costs less area than a third.
     - ``sel_three`` runs 1 and 2; ``make selector-sweep-triples``
   * - W4
     - An echo in the dark region near the window with a second echo one width after it, or a second echo at the chain's places when pulses of 53 samples or more leave fewer than three places in pass 0.
     - high: a report against release 4.4 placed false groups with such pairs on pulses of 52 to 65 and of 86 to 127 samples
     - Mended in release 4.5 (section 8, rows X2 and X3): the chain agrees only where every place's word is small, and with no chain place the dark region takes the main peak's side, mirrored, in place of ``-s(y)``. Release 4.2's handling of these pairs showed that the rules can tell them apart.
     - section 8
   * - W5
     - A fourth resolved peak within one sync width takes the mark from the third, whose trailing edge is then resolved as an echo.
     - low: four echoes within one width are more than the three far groups can cancel
     - None.
     - none
   * - W6
     - With ``TAPS`` of 7 or less and pulses of 80 samples or more, one echo ten or eleven samples before the sync width, just left of the dark region, leaves its flank in the dark region's own words, so ``g`` holds it and rule 6 resolves a false echo on the main peak's flank (12 of 616 single echoes of +-0.12 and +-0.2 at delays ``W - 14`` to ``W - 4`` in the reference, all at delays ``W - 11`` and ``W - 10``; release 4.3 placed them).
     - medium for builds with ``TAPS`` of 4 and 5; none at 6 to 9. A report against release 4.4 found it from pulses of 65 samples on: 250 of 2,700 single echoes at delays ``W - 14`` to ``W - 6`` on pulses of 53 to 127 samples at ``TAPS`` 4 and 186 at ``TAPS`` 5
     - Mended in release 4.5 (section 8, row X4): the dark region takes the latest triangle's falling side where it reaches, so ``g`` holds the sync trailing edge's flank alone.
     - section 8

8 Release 4.5 peak analysis
===========================

A report against release 4.4's rules of the specification, section 5.4,
gave four kinds of legal input that lose echoes and place false groups,
each worked from the rules and simulated on release 4.4's RTL. Release
4.5 mends each at its cause in the specification, the model and the RTL.
The table gives each case, the mend and the runs; the rows X5 to X9 are
the limits that the mended rules still have. ``make
selector-sweeps-model`` judges the placements of every case of the
report's sweeps on the model; ``make selector-sweeps-4-5`` measures the
residual of the same sets in the testbench; the run record of release
4.5 says which of their cases ran.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - Two echoes of one sign, the second two or three samples off the first one's trailing edge (+0.12 at 100 and 146 on pulses of 44 samples; -0.15 at 160 and -0.12 at 201): rule 5's held test, ``|s + t| < 2 |t|``, holds the second echo like the flank that a triangle leaves, and its own trailing edge is resolved as a false echo one width later.
     - high
     - Mended. A peak off a triangle's centre with ``s + t`` of the triangle's sign is held only where ``s`` does not have that sign: a flank that the triangle leaves has ``s`` of the opposite sign, a real echo larger than the edge's flank there has the triangle's.
     - ``sel_held`` runs 1 and 2; sets ``held`` of both sweeps
   * - X2
     - Two echoes of one sign one width apart at the first and second places of one dark-region chain, pulses of 52 to 65 samples (-0.15 at 174 and -0.12 at 234 on 60 samples; +0.15 at 152 and +0.12 at 205 on 53): the second place's word is small, the chain agrees, and ``S(2)`` carries the first echo into the dark region.
     - high
     - Mended. The chain agrees only where the word at every place, the first too, is within ``TH >>> 1`` of 0.
     - ``sel_places`` runs 1 and 2; sets ``places``
   * - X3
     - An echo in the dark region near the window and a second one width after it, pulses of 86 samples or more (+0.15 at 91 and +0.12 at 191 on 100 samples; +0.12 at 120 and -0.12 at 247 on 127): with no chain place in pass 0 the dark region takes ``-s(y)``, which holds both echoes.
     - high
     - Mended. With no chain place the dark region takes ``s(L)`` plus the main peak's side at the mirror half lag, which is the sync trailing edge's flank negated.
     - ``sel_darkpair`` runs 1 and 2; sets ``darkpair``
   * - X4
     - One echo 10 or 11 samples before the sync width on pulses of 65 to 127 samples at ``TAPS`` 4 and 5 (-0.2 at 90 on 100 samples; -0.12 at 70 on 80): the dark region's value is 0 from the seam on, so the echo's flank past the seam stays in ``g`` and rule 6 resolves a false echo at delay 7.
     - medium: ``TAPS`` 4 and 5 only
     - Mended. Where the falling side of the latest triangle of the recent list reaches a dark-region lag with no echo near the window and no agreeing chain, ``v`` takes that side.
     - ``sel_left`` runs 1 to 4 (1 and 2 at ``TAPS`` 4, 3 at 5, 4 at 9); sets ``left``
   * - X5
     - The mirror of X3 takes the main peak's side to hold the sync pulse alone. An echo at delays up to about 17, whose response lies on that side, moves the value of a dark-region echo near the window on pulses of 86 samples or more. In the model's placements of 30,000 random echo pairs (``TAPS`` 4 to 10, pulses of 36 to 127 samples), 10 that release 4.4 placed are lost, 9 of them with one echo at delays 12 to 15 and the other in the dark region near the window (the tenth: a chain place that holds another echo's rising side leaves a false peak whose trailing edge the held test now resolves), against 370 more pairs placed; of 20,000 random sets of three echoes (``TAPS`` 4 and 9), 9 are lost, each with one echo at delay 12 or 13, against 678 more placed.
     - low: two echoes in one narrow relation
     - None in release 4.5.
     - the random pairs and sets of three of the model's placements (scratch runs through the harness of ``make selector-sweeps-model``, not a make target)
   * - X6
     - With ``TAPS`` of 7 or less and the mirror of X3 in use, ``g = s - v`` is the mirrored side itself, so rule 6 finds no echo on the main peak's flank in such a picture.
     - low: ``TAPS`` of 7 or less, with a dark-region echo near the window on pulses of 86 samples or more
     - None.
     - none
   * - X7
     - An echo two or three lags from a trailing edge of its own sign that is smaller than the edge's flank there (for example +0.12 beside the trailing edge of +0.2) is held like a flank, and its trailing edge is resolved as a false echo one width later. Three of release 4.4's 120 random sets of three echoes are not placed on the model for this reason.
     - low: outside the report's gains (+-0.12 and +-0.15)
     - None.
     - the triples of ``make selector-sweep-triples``
   * - X8
     - A second echo within six lags after an echo resolved left of the dark region's seam is replaced there by the first one's side, and a peak that finds no place in the recent list leaves no side; a fourth resolved peak within one width takes the mark from the third (W5).
     - low
     - None.
     - none
   * - X9
     - Two echoes of opposite sign three or four samples apart (+0.12 at 86 and -0.12 at 90 on pulses of 100 samples): their responses nearly cancel, so the rules resolve one peak between them, load one paired group with a third of their size, and resolve the pair's trailing edges one width later as a false echo; the residual is -7.8 dB (run ``sel_side_1``). Release 4.4 places the same groups but for the false group's size. The sign-off mutant check of run R17 left an inverted bit of the side's slope alive, since at ``TAPS`` 9 the side changes a placement only in such cases: on the model's placements of 1,251,200 echo pairs with the first echo 0 to 16 samples before the sync width and the second 1 to 8 samples after it (``TAPS`` 9, every pulse from 36 to 127 samples, gains of +-0.09 to +-0.25), that mutant changes the groups of 1,748, and in each of them the rules place at most one of the two echoes (scratch runs through the harness of ``make selector-sweeps-model``, not a make target).
     - medium: a legal input left at -8 dB, in release 4.4 too
     - None in release 4.5. ``sel_side_1`` checks the rules' placement, not the residual, so that the side is tested at ``TAPS`` 9.
     - ``sel_side`` run 1 (in the bench's extra runs and ``make corrected``); ``make corrected-side-mutant``

