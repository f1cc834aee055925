.. ==========================================================================
.. release_4_0.rst : record of release 4.0, speed grades (L9)
.. ==========================================================================

Release 4.0: speed grades
=========================

1 Change
========

Release 4.0 is a new layout, L9, with release 3.0's function, outline,
pins and pin order, closed at a core period of 5.555 ns (180.0 MHz) and
signed off at that period (the fast grade, ``signoff/lufira_gcr_fast.toml``)
and at the specification's 6.25 ns (the standard grade,
``signoff/lufira_gcr.toml``). The RTL is release 3.0's. The layout puts
the core reset synchronizer beside its pin, leads the SRAM clocks by
0.8 ns, bounds the output ports' edges, and times its estimates with
refitted wire values and the router's plain sign-off aim (the
specification, section 13).

L9 is built by ``make final`` from commit ``b03aa07`` on and equals run
L9c bit for bit (DEF md5 ``ec89294b``). The layout runs below were each
built in a folder of their own and timed by partial sign-off runs
(placement, macros, grid, parasitics, slack, electrical, power and
clocks) at both grades.

2 Release 3.0 at the fast period
================================

Run Q1 timed L8 with the fast grade's constraints: 90 endpoints fail at
the slow corner (86 setup, two recovery, two outputs), the worst register
path at -0.201 ns and the reset input at -0.219 ns. ``make grade-paths``
sorted the 2,814 endpoints under +0.6 ns into classes; the specification,
section 13.2, gives the table and section 13.3 the fix of each class. The
same report on L9 at 5.555 ns (``build/grade``) reads:

==============  =========  ========  =====  ====  ====================================================
Class           Endpoints  Worst ns  Depth  Wire  Worst path
==============  =========  ========  =====  ====  ====================================================
Reset           0          -         -      -     none under +0.6 ns (L8: -0.219)
Register read   4          +0.539    13     49%   ``u_reg_port.bus_addr[0]`` to ``u_ch1.u_lms.coef_rdata[7]``
Gate enables    1          +0.533    24     12%   ``u_ch0.u_place.result_len[11]`` to a far LMS gate
SRAM            136        +0.156    1      0%    SRAM read into ``u_ch0.u_est.raw_q[11]``
Ports           1          +0.491    4      48%   ``u_ch1.video_out[1]`` to ``video_ch1[1]``
Error sign      226        +0.352    22     13%   ``error_negative`` to ``far_acc``
Enables         131        +0.325    31     10%   ``u_ch0.u_filter.valid_p`` to ``u_near.product``
Coefficients    381        +0.372    26     12%   ``far_acc`` to ``u_far_c.product``
Near-tap loop   11         +0.416    28     12%   ``u_near.y_prev`` to ``u_near.product``
Other           26         +0.451    23     17%   ``u_sel.remainder_q`` to ``resolved_mag_q``
==============  =========  ========  =====  ====  ====================================================

The SRAM read capture is the one class that the layout can't move past
the lead of the SRAM clocks. Every other class has at least +0.3 ns.

3 Wire estimates
================

``make rc-fit`` fitted each layer's resistance and capacitance to the
sign-off extraction of L8: each net's routed length by layer and via count
against its extracted totals at the typical corner (capacitance R squared
0.970, resistance 0.9997, via term 20.04 ohm against the 20 ohm of the
technology). The platform's values read Metal2 and Metal3 about five times
too resistive and Metal5 30% light. ``make rc-correlation`` then sets the
estimates against the extraction on the worst 200 endpoints at the slow
corner and 5.555 ns, as estimated less extracted setup slack (mean, spread
as a standard deviation, and the largest difference, ns).

=======================================  ====================  ====================
Layout, wire values, aim                 Global route          Placement
=======================================  ====================  ====================
L8, platform values, no aim              +0.063, 0.167, +0.83  -0.143, 0.200, -1.11
L8, refitted values, no aim              +0.026, 0.094, +0.44  +0.023, 0.102, +0.36
L8, platform values, flow's default aim  -0.564, 0.279, -1.32  -1.307, 1.075, -5.43
L9, refitted values, no aim              +0.001, 0.027, +0.08  +0.021, 0.043, +0.13
L9, refitted values, plain aim (flow)    -0.006, 0.026, +0.07  +0.015, 0.040, +0.13
=======================================  ====================  ====================

The refitted values halved the spread of the estimates and kept their
mean near zero, where it already was without the aim. The 0.3 ns that
release 3.0 saw between its repair and sign-off came from the router's
sign-off aim, whose default mode adds a 15% share on late data to designs
with clock gates and doubles the coupling: with it the global-route
estimate of L8 read 0.56 ns worse than the extraction. Sign-off times
Liberty tables on an extraction with 5% OCV, which is the aim's plain
mode, and the flow uses that mode from L9b on (the tools' notes). On L9
the flow's own estimate reads within 6 ps of the extraction on average.
The bound of ``make rc-correlation`` (mean within 0.05 ns, spread at most
0.10 ns) fails the platform's values and passes the refitted ones; its
fault run, with every capacitance doubled, is caught. What the fit can't
capture is coupling in crowded areas (22% of the extracted capacitance),
which leaves a 12.6% median error net by net, and the global router's
longer routes (6.2 against 4.4 m of wire on L8).

4 Layout runs
=============

The table gives the figures of each run's partial sign-off at both
grades. Cell area is the standard grade's figure; power is the workload
window at the typical corner.

=====  ===================================================  ===========  ==========  ==========  ========  =====================
Run    Change                                               Cell area    Setup fast  Setup std.  Hold      Power std. / fast
=====  ===================================================  ===========  ==========  ==========  ========  =====================
L8     release 3.0 (Q1 at 5.555 ns)                         1,675,811    -0.219      +0.476      +0.029    100.39 / -
L9a    5.555 ns, SRAM lead 0.8 ns, reset region, port       1,767,971    -0.116      +0.579      +0.060    101.81 / 114.54
       bound
L9b    refitted wire values, plain sign-off aim             1,729,816    +0.085      +0.780      +0.078    100.83 / 113.45
L9c    slack beyond the target given back as area           1,713,962    +0.156      +0.851      +0.075    100.69 / 113.29
=====  ===================================================  ===========  ==========  ==========  ========  =====================

L9a closed every class of Q1 but one path: the register read
``bus_addr[3]`` to ``u_ch1.u_lms.coef_rdata[1]`` missed by 0.116 ns,
through a ``nor4_1`` driving 43 fF with a 1.17 ns edge. Its cell area
grew by 92,000 um2: the repair after global routing began at -0.567 ns
on 966 endpoints and rebuilt 12,208 cells (115,254 um2, against 1,257
on L8), while sign-off read the finished layout only 0.116 ns short. The
flow's estimates were the cause (section 3), so L9b took the refitted
values and the plain aim. Its repair after global routing began at
-0.384 ns and rebuilt 1,093 cells, the timing closed at both grades, and
the area fell by 38,000 um2, still 9,816 um2 over the goal.

L9b met the fast grade with +0.085 ns and the standard grade with
+0.780 ns, so its setup buffers (85,830 um2, against 69,996 on L8) and
upsized arithmetic in the filters and LMS trackers bought slack that no
grade needs. L9c has placement and repair give slack beyond the target
back as area and power (``tools/pnr_settings.tcl``). It removed the last
rebuilt cells and 1,458 setup buffers, and took 15,854 um2 off the area,
so the goal is met with 6,038 um2 to spare. L9 is L9c.

No layout missed the fast grade after the first, so the three attempts
of the specification, section 13.7, were not needed for the frequency.
Every run's final global route had no overflow, and detailed routing
left no router DRC.

5 Timing
========

The table gives the worst slack of each group at both grades (run R8 for
the standard grade; the fast grade from L9c's sign-off timing, the same
layout, confirmed by G9), with 5% OCV and the clock uncertainties in.

===================  ======  ==========  ==========  ===========================================================
Group                Corner  Standard    Fast        Worst path (both grades)
===================  ======  ==========  ==========  ===========================================================
``core_clk`` setup   slow    +0.851      +0.156      SRAM read ``u_ch0.u_est.u_ram`` into ``raw_q[11]``
Reset recovery       slow    +1.340      +0.645      ``core_rst_n`` to ``u_core_rst_sync.u_sync.stage1``
Output setup         slow    +1.186      +0.491      ``u_ch1.video_out[1]`` to ``video_ch1[1]``
Removal              fast    +0.331      +0.331      synchronized reset to ``u_sel.work_q[154]``
Hold                 slow    +0.192      +0.192      ``u_ch1.u_est.wr_data_q[22]`` into its SRAM
Hold                 fast    +0.075      +0.075      ``u_ch0.u_filter.u_near.y_prev[11]`` to a scan input
Output hold          fast    +0.161      +0.161      ``u_ch1.u_filter.u_seg_c.read_q[11]`` to ``scan_out[12]``
Shift setup          slow    +4.967      +4.967      ``u_reg_port.cmd_addr_q[1]`` to ``bus_addr[1]``
===================  ======  ==========  ==========  ===========================================================

The SRAM clocks lead the mean register arrival (2.004 ns at the slow
corner) by 0.694 to 0.761 ns, inside the window of 0.62 to 0.94 ns that
the read and the inputs' setup leave (specification, section 13.3). The
clock trees meet their limits in both modes at both corners at both
grades (sign-off clocks check, 16 of 16): clock-pin slew 98 ps at the
typical corner, skew 0.150 ns.

6 Enable nets and output edges
==============================

``make enable-nets`` and ``make enable-nets-fast`` read every group on the
sign-off extraction. The table gives the slow corner at both periods
(setup, hold and the worst transition, ns).

==================  ====  ============  ============  =====  =====
Group               Nets  Setup 6.25    Setup 5.555   Hold   Slew
==================  ====  ============  ============  =====  =====
``sample_en``       2     +2.523        +1.828        0.370  0.225
``en_q``, ch. 0     207   +1.188        +0.493        0.891  0.243
``en_q``, ch. 1     197   +1.177        +0.482        0.550  0.303
broadcast, ch. 0    135   +1.179        +0.484        0.394  0.235
broadcast, ch. 1    136   +1.217        +0.522        0.492  0.229
error sign, ch. 0   26    +1.047        +0.352        0.468  0.267
error sign, ch. 1   30    +1.079        +0.384        0.506  0.193
``y``, ch. 0        27    +1.062        +0.367        0.507  0.224
``y``, ch. 1        20    +1.103        +0.408        0.451  0.217
SRAM inputs         292   +1.611        +0.916        0.192  0.331
gate enables        31    +1.228        +0.533        0.320  0.232
video outputs       42    +1.184        +0.489        0.507  0.251
register outputs    34    +17.358       +17.358       0.566  0.318
scan outputs        47    +1.560        +0.865        0.470  0.302
==================  ====  ============  ============  =====  =====

At the fast corner every group's slew is under 0.13 ns and its worst hold
is +0.089 ns (SRAM inputs). Every output port now leaves within the
0.35 ns bound: the worst edge of each port group at the slow corner, on
the port's net or the net into its driver, is 0.251 ns (video), 0.318 ns
(register port) and 0.302 ns (scan), against 1.37, 0.74 and 0.62 ns on
L8 (the same report with the port groups, on L8's extraction). The models
of section 9 give the video outputs' edges at 50 fF.

7 Area and power
================

``make power-units`` places every cell in a unit and kind. The tables set
release 4.0 at both grades (runs R8 and R10, the same activity at 6.25
and 5.555 ns) against release 3.0 (run R6), in mW.

==================  ===========  ===========  ===========  ===========  ===========
Kind                3.0 cells    4.0 cells    3.0          4.0, 6.25    4.0, 5.555
==================  ===========  ===========  ===========  ===========  ===========
flops, every cycle  1,332        1,328        10.082       10.062       11.309
flops, gated        9,175        9,179        31.647       31.778       35.762
clock tree          2,046        2,070        15.080       14.679       16.510
clock gates         36           36           0.216        0.232        0.261
SRAMs               8            8            27.381       27.379       30.819
repair buffers      13,412       13,947       3.564        3.482        3.917
other logic         189,047      190,044      12.417       13.078       14.712
all                 215,056      216,612      100.386      100.690      113.289
==================  ===========  ===========  ===========  ===========  ===========

==================  ===========  ===========  ===========
Unit                3.0          4.0, 6.25    4.0, 5.555
==================  ===========  ===========  ===========
filter, ch. 0       36.937       37.713       42.441
filter, ch. 1       38.400       38.389       43.202
estimator, ch. 0    4.853        4.991        5.618
estimator, ch. 1    5.171        5.136        5.781
LMS, ch. 0          2.111        2.186        2.459
LMS, ch. 1          2.334        2.419        2.721
selector            1.945        1.930        2.171
shared clock tree   5.618        4.803        5.401
other units         3.006        3.112        3.485
==================  ===========  ===========  ===========

The filter of channel 0 holds most of the change at the standard grade
(+0.78 mW), then the LMS trackers (+0.08 mW each); the shared clock tree
draws 0.8 mW less. Each figure at the fast grade is the standard one
times 1.125 within the rounding, since leakage is 0.03 mW. The buffers
and inverters by reason moved as follows against release 3.0, in um2:
setup 72,425 (69,996), fanout 25,926 (17,689), synthesized 69,087
(53,859), clock tree 31,259 (32,667), hold 996 (2,244), rebuilt 0 (847).
Synthesis at 5.555 ns adds 20,477 um2 to the netlist. The cell area is
the same at both grades.

8 Spares
========

The spare mix, 55 clusters and 3,905 cells are release 3.0's. The spares
table now names each spare flop's clock: 53 of the 55 take the gated
clock of their chain neighbour, behind 20 different unit gates (11 behind
the selector's), and 2 are on the ungated ``core_clk`` (clusters 1_5 and
3_2). A change that needs a flop on an ungated clock has those two, or
moves a gated spare's clock pin to an ungated leaf net in metal.

The mapping-only run of release 2.1's cone fails on L9 at the metal-only
ECO's reach of 350 um: a ``nor2b_1`` anchored near (759, 739) um finds
the six of its nearest cluster taken and no other within reach. It is
listed in ``signoff/pending`` (``eco-spares-map``), and ``make
eco-spares-map`` maps the cone again at 450 um for the figures.

==========================  ==========================  ===========  =================
Figure                      Release 2.1 on release 2.0  L8 (350 um)  L9 (450 um)
==========================  ==========================  ===========  =================
Spares taken                189                         119          119
Stand-ins                   57                          1            1
Median distance             115 um                      133 um       139 um
Largest distance            327 um                      335 um       386 um
Wire after refinement       41,578 um                   51,933 um    53,251 um
==========================  ==========================  ===========  =================

``runs/release_4_0_spares.txt`` is generated and lists the mapping, the
spares left in each cluster and the spare flops' clocks. A change of
release 2.1's size on L9 needs a wire of up to 386 um or a nearer spare;
its timing is not checked.

9 Tests and proofs
==================

The table lists the checks of the function on release 4.0's RTL and
routed netlist, from runs R8 and G9.

=============================  =====================================================
Check                          Result
=============================  =====================================================
Bench (sign-off)               the twelve runs on the RTL pass at both grades
                               (bench, 16 of 16 items each)
Bench on the netlists          the twelve runs on the synthesized and the routed
                               netlist pass at both grades (gatesim, 24 of 24)
Status run                     passes on the RTL at both grades (the coverage and
                               mutant checks' extra runs) and on the routed netlist
                               at both periods (``make status-netlist``)
Counter-clear run              passes on the RTL and the routed netlist at 6.25 ns
                               (sign-off, ``make counter-clear``); at 5.555 ns the
                               locked bench stops in its phase window (listed,
                               section 11), and ``make counter-clear-fast`` passes
                               on both with a longer wait
Equivalence                    the routed netlist equals the RTL (sign-off equiv,
                               6 of 6; ``make equivalence`` in CI)
Coverage                       lines 99.9%, branches 99.5%, as in release 3.0
Mutants                        survivors 14, 28 and 94, as in release 3.0; control
                               95.0%
Unit gates exact               every group over 14 runs; the late-enable fault fails
                               (``make gate-check``, ``gate-check-fault``)
Counter bench                  the clears and every count to saturation; its
                               mutant fails (``make reg-file-counters``)
Scan flush                     16 chains, 10,507 flops, the spare flops among them
Four-state reset               no control output unknown after reset
=============================  =====================================================

Mutant 94 was tried again in the sign-off command's own proof (R8, G9)
and stayed undecided under its fixed CPU limit, so its 'tool:' row in
``signoff/pending`` stays, and ``make mutant-proof`` proves it equivalent
as before.

10 Views
========

``make views`` built the abstract, the four timing models, the hand-off
constraints of both grades, the scan table and DEF and the netlist, and
their checks passed in G9: the abstract against the layout, the four
hand-off files (each with its grade's period in every bound), the scan
chains against the netlist, the models' form, and 20 damaged views
caught, three of them fast-grade constraints. A model written with the
fast grade's constraints equals the standard one byte for byte, so one
set of models serves both grades. The liberty check sets each model
against the block's own timing within 30 ps at both periods: worst
9.4 ps (shift mode, slow corner, ``video_ch1[1]`` setup), the same at
both, and its five faults are caught.

The abstract equals release 3.0's but for 1,664 antenna lines in 122
pins (883 before, 781 after), which follow the new routing; no other
line differs, and the moved-pin fault is caught (``make
views-lef-compare``). The models have the same pins, arcs and tables as
releases 3.0 and 2.1 (``make views-model-compare``); the largest moves
and the video outputs' edges at 50 fF are in ``doc/integration.rst``,
section 17. The comparison now reads every index point of a table; up to
release 3.0 it read the first point of each table alone, so the moves
quoted for release 3.0 in the integration notes came from that point.

11 Sign-off
===========

R8 is the whole sign-off run of L9 at the standard grade with
``--record`` (commit ``b03aa07`` on, in the project's build): SIGNOFF
PASS, 29 checks, goals 5 of 5, and ``runs/signoff.csv`` renewed
(commit ``57765a6``). It was started with ``CORE_PERIOD_NS=5.555`` and
``SCAN_ENABLE_FREE=1`` in its environment, as a test of the
configurations' own mode variables, and its constraints as read hold
6.25 ns and ``scan_en`` at 0.

R9, the fast grade's whole run with ``--record``, was started beside R8
and stopped by the machine's memory limit once its checks up to sdc had
passed: two whole sign-off runs and an estimate session took all 48 GB. The fast grade was then run only inside G9.

G9 is a whole ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FAST_FLAGS=--record`` on a clean clone of ``57765a6``. It rebuilt
L9 bit for bit (DEF md5 ``ec89294b``). The standard grade gave SIGNOFF
PASS with ``--release``, 30 checks, the record 18 of 18 within its
bounds; every own check passed. The fast grade's run with ``--record``
gave SIGNOFF FAIL on two checks, coverage and mutants, and 27 checks
passed, its goals 3 of 3 among them. Both failed on one extra bench run:
the bench's counter-clear run stops at 5.555 ns with "no register clock
edge in the phase window". The run waits for a ``reg_clk`` edge between
0.40 and 0.56 of the core period after a core edge and gives up after 64
``reg_clk`` edges. At 37.037 / 5.555 = 6.667 core cycles a ``reg_clk``
edge moves only 0.0018 of a period in three edges, so from most phases it
needs up to about 290; every seed from 14 to 22 stops so, and at 6.25 ns
the edge sweeps the window within a few edges. The bench is the locked
one, so both checks of the fast grade are listed in ``signoff/pending``,
and ``make counter-clear-fast`` runs the same test at 5.555 ns on the RTL
and on the routed netlist with a copy of the bench whose only change is a
wait of 512 edges: it passes on both, and its faults show the locked bench
still stopping and the copy failing on a register file without clear
strobes. The fast grade's own checks after its run (enable nets and clock
tree at 5.555 ns) passed. G9 took 93.7 minutes and ended with exit 2 for
the fast grade's two checks.

R10 is the fast grade's whole run again, ``make signoff-fast
SIGNOFF_FAST_FLAGS=--record`` in the project's build (L9, the same DEF)
at commit ``bca1384``, with the two rows listed: SIGNOFF OPEN, 27 checks
passed, coverage and mutants open on the listed rows, goals 3 of 3
(113.29 mW), and ``runs/signoff.csv`` holds its figures as
``lufira_gcr-fast`` beside the standard grade's. Its own checks at
5.555 ns (enable nets, clock tree, ``counter-clear-fast`` and its fault)
passed.

R11 is the standard grade's ``--release`` run again, in the project's
build at commit ``4dd91bb``, with the final ``signoff/pending`` (the fast
grade's rows added): SIGNOFF PASS, 30 checks, the record 18 of 18.

CI (``.ci/run``) passed 18 of 18 steps in 27.6 minutes on a clean clone
of ``fc48f7c`` with an empty environment and HOME, while R11 ran beside
it; on ``f449434``, before the counter-clear and status steps of the fast
grade were added, it took 20.8 minutes alone.

12 Open and listed
==================

- ``lufira_gcr-fast:coverage:run`` and ``lufira_gcr-fast:mutants:run``
  in ``signoff/pending``: the locked bench's counter-clear run can't run
  at 5.555 ns (section 11), so the fast grade signs off as SIGNOFF OPEN,
  not SIGNOFF PASS; ``make counter-clear-fast`` stands in.
- ``eco-spares-map`` in ``signoff/pending``: release 2.1's cone does not
  map onto L9's spares within the ECO's 350 um reach (section 8).
- Mutant 94's 'tool:' row stays (section 9).
- The plan section of the specification was written from run Q1 before
  the layout runs and committed after L9c, together with the review's
  corrections, so its commit follows the flow's.
- A metal-only change on L9's spares was mapped only; its timing and
  holding the upper masks are not built.
