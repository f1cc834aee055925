.. ==========================================================================
.. release_4_2.rst : record of release 4.2, corrected rules (L10)
.. ==========================================================================

Release 4.2: corrected rules
============================

1 Change
========

Release 4.2 mends seven defects of release 4.0 that are seen at the ports
and times the register port's crossings for hold in scan shift. The
rules are stated in the specification (sections 4.1, 4.2, 5.4, 5.7, 7.2,
8.2 and 8.3), the interface description (section 2.2) and the integration
notes (section 6), and the reference model and the RTL follow them. L10
is the new layout, with release 4.0's outline, pins, pin order and flow
settings, closed at 5.555 ns as release 4.0 was. ``make final`` builds it
from commit ``1ef1499`` on (DEF md5 ``0dc6a231``).

2 Corrected rules
=================

Each rule has testbench runs that check it at the ports (``make
corrected``). ``make corrected-release-4-0`` runs them on release 4.0's
RTL with the same testbench and model, and each must fail. The table
gives each run's message on release 4.0; all pass on release 4.2's RTL,
and all but ``sel_near`` on L10's routed netlist (``sel_near`` needs the
design built with ``TAPS`` 4).

===================  ==================  =======================================================
Run                  Rule                Release 4.0
===================  ==================  =======================================================
``est_clear_a``      5.7                 ``STATUS`` one sample after the clear reads 0003, not
                                         0001
``est_clear_b``      5.7                 ``STATUS`` after a clear and set reads 0007, not 0003
``est_clear_c``      5.7                 ``EST_DONE`` after a clear one sample before step ``p``
                                         reads 1, not 0
``flywheel_width``   4.2                 a run of 1104 through a flywheel start leaves
                                         ``SYNC_WIDTH`` at 0x28, not 0xFF
``flywheel_broad``   4.2                 the line after a broad one through a flywheel start
                                         reads ``STATUS`` 0001, not 0003
``flywheel_grid``    4.1                 two missing pulses unlock the detector on lines 17
                                         to 19
``flywheel_echo``    4.1                 an echo of 0.55 at delay 200 unlocks it in every
                                         field
``sel_edge`` 1       5.4                 echo at 39 has no group, group A from 81 on its
                                         trailing edge
``sel_edge`` 2       5.4                 echo at 46 has no group, group A from 42
``sel_edge`` 3       5.4                 echo at 179 has no group, group B on its trailing edge
``sel_edge`` 4       5.4                 echo at 266 has no group
``sel_slope`` 1      5.4                 echo at 200 has no group, group B from 42 with -2047
``sel_slope`` 2      5.4                 echo at 100 placed at 101
``sel_near``         5.4                 echo at 7 with ``TAPS`` 4 has no group
``reset_transfer``   interface 2.2       a read with ``core_rst_n`` 20 ps before its
                                         acknowledge edge is served again after the reset
===================  ==================  =======================================================

The selector runs reach -33.5 to -60 dB of residual on release 4.2
against +9.7 to -13.1 dB on release 4.0, and the locked ghost cases 1, 2,
3 and 9 give release 4.0's figures. A gate-level run of the synthesized
netlists with a 50 ps split between the register port's flops, as in the
defect report, loses the write of 0x2222 on release 4.0 and keeps it on
release 4.2.

Existing runs whose outputs change under the corrected rules: the
workload's channel 0 places its echo at 40 (release 4.0 placed its
trailing edge at 84), and place case 1 places no group on an echo's rising
edge at delay 45. Both runs pass against the model.

3 Tap selector area
===================

The corrected peak analysis first added about 22,000 um2 to the selector
(the module synthesized alone at 5.555 ns). The selector was then
narrowed where a 24-bit word bounds the values, with its outputs
unchanged (twelve bench runs, the status, counter-clear and
corrected-rule runs, and a random comparison with the model at ``TAPS``
4, 7, 9 and 10).

=========================  ===========  =======  =====
Selector, synthesized      Area (um2)   Cells    Flops
=========================  ===========  =======  =====
release 4.0                240,755      15,067   2,653
4.2 before narrowing       263,002      16,952   2,764
4.2 (L10)                  237,972      15,718   2,452
=========================  ===========  =======  =====

4 Layout runs
=============

Each run was built from a copy of the tree and timed by partial sign-off
runs. WNS is the flow's at 6.25 ns unless marked, and the cell area is
the sign-off command's placement figure (goal: at most 1,720,000 um2).

=====  ==============================================  ===========  ==========  =======
Run    Design                                          Cell area    WNS         Hold
=====  ==============================================  ===========  ==========  =======
L9     release 4.0                                     1,713,962    +0.851 (s)  +0.075
L10a   rules of 4.1, 4.2, 5.7 and 2.2, shift hold;     1,697,700    +0.898      +0.069
       release 4.0's selector
L10b   with the selector before its last pipeline      1,725,000    +0.814      +0.082
       change
L10c   the selector of ``992449c``, synthesis at its   1,737,500    +0.857      +0.069
       highest effort
L10d   the same at the flow's effort                   1,737,500    +0.857      +0.069
L10e   the selector narrowed (``1ef1499``)             1,716,800    +0.893 (s)  +0.081
=====  ==============================================  ===========  ==========  =======

L10c equals L10d bit for bit: synthesis rated its highest effort 0.3%
worse and kept the build of the flow's effort. Against L10a, L10d carried
19,700 um2 more logic and 5,700 um2 more flops, both from the selector,
and 15,800 um2 more fanout buffers in units that did not change, where
repair chose differently. L10e is L10. Its sign-off timing (s) is the
standard grade's; at the fast grade setup is +0.198 ns.

5 Scan shift hold of the crossings
==================================

The shift constraints no longer exempt the register port's crossings, so
every path between ``core_clk`` and ``reg_clk`` is timed for hold at the
40 ns shift clock. The clock tree hook adds the shift mode beside the
functional one and one hold repair serves both (``flow/shift_hold.tcl``).
The table gives the worst shift hold slack of the crossings towards
``core_clk`` at the fast corner.

=============================================================  ==========
Layout and stage                                               Hold (ns)
=============================================================  ==========
L9, routed, exemptions removed (router's extraction)           -0.416
L10, clock tree stage, before the repair                       -0.469
L10, clock tree stage, after the repair                        +0.100
L10a, routed, sign-off extraction                              +0.199
L10, routed, sign-off extraction (``make shift-crossings``)    +0.217
=============================================================  ==========

The repair added 92 cells on L10 (58 ``dlygate4sd3_1``, 9
``dlygate4sd2_1``, 6 ``dlygate4sd1_1``, 14 ``buf_1``, 5 ``buf_2``). The
crossings towards ``reg_clk`` need none (+0.704 ns on L10). The integration
notes, section 6, give the tester skew that these slacks allow.

6 Mutants
=========

The mutant check drew three survivors in the new selector logic: 27 (the
tie order of the candidate list), 28 (the end of the trailing-edge search)
and 105 (the bound ``max(Lm + 3, 8)`` of rule 2). Place run 1 now has a
field with the main peak on an echo's flank at lag 7, and place run 3 a
field with a weak sync trailing edge and one with a ringing echo whose
two peaks tie in ``|u|``. Each of the three mutants, applied by hand,
fails its place run, and the mutant check no longer has them as
survivors. Survivors 14 and 94 are as in release 4.0.

7 Design review
===============

A reviewer with only the requirements and the plan found ten items in the
changed rules (design review, section 6). The wording items are fixed.
Five items in the peak analysis are open: sync widths that fall between
two samples, echo pairs that cancel one width apart, echoes found at
their trailing edge kept out of the recent list, and rule 7's echo at
``Wc - k`` at ``TAPS`` of 7 or less. No run of the testbench covers them,
and the specification, section 5.4, states them.

8 Spares and views
==================

Release 2.1's change now maps onto L10's spares within the metal-only
ECO's reach of 350 um (``make eco-spares-map``: 119 spares, 3 stand-ins,
median 139 um and largest 359 um from the gate's drivers and loads,
against 189, 57, 115 and 327 um on release 2.0's spares), so
``signoff/pending`` no longer lists it.

L10's abstract equals release 3.0's but for the pins' antenna lines (1,162
against 1,266). Its models have release 3.0's and 2.1's pins, arcs and
tables, but the shift models no longer hold a check of ``core_rst_n``
against ``reg_clk``, since the core reset clears no ``reg_clk`` flop
(``make views-model-compare`` leaves that check out and fails where a new
model still has it). The hand-off shift constraints hold no figure of the
core period.

9 Sign-off
==========

R12 is L10's whole sign-off run at the standard grade with ``--record``
in the project's build, from commit ``1ef1499`` while the testbench's
mutant fields of section 6 were being added (its mutant check used them;
they were committed as ``1e36f89``): SIGNOFF PASS, 29 checks, and
``runs/signoff.csv`` took its figures.

=============================  ===============  ===============
Figure                         L9 (R8)          L10 (R12)
=============================  ===============  ===============
setup, 6.25 ns                 +0.851 ns        +0.893 ns
hold, fast corner              +0.075 ns        +0.081 ns
cell area                      1,713,962 um2    1,716,800 um2
power                          100.69 mW        100.28 mW
synthesized cells              104,919          105,948
coverage, lines and branches   99.9%, 99.5%     99.8%, 98.9%
mutants, all and control       survivors 14,    29 of 30, 19 of
                               28, 94           20; survivors
                                                14, 94
=============================  ===============  ===============

G10 is a whole ``make signoff`` on a clean clone of ``f38c160`` with
``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_FAST_FLAGS=--record``. It
rebuilt L10 bit for bit (DEF md5 ``0dc6a231``). The standard grade gave
SIGNOFF PASS with ``--release``, 30 checks, record 18 of 18, mutant
survivors 14 and 94. Every own check passed, among them the corrected-rule
runs on the RTL and the routed netlist, their 15 failures on release
4.0's RTL, the shift crossings (+0.217 and +0.704 ns) and their fault, the
views and their 20 faults, and the spare mapping. The fast grade's run
(``--record``) was SIGNOFF OPEN with 27 checks passed and only
its two listed checks open (coverage and mutants, the locked bench's
counter-clear phase wait): setup +0.198 ns, hold +0.081 ns, 112.83 mW,
167,049 ksps; its own checks at 5.555 ns (enable nets, clock tree, and
the counter-clear run with the longer wait and its faults) passed.
``runs/signoff.csv`` took its figures.

10 Not run or not met
=====================

- The peak-analysis cases of the design review, section 6 (V1 to V5),
  have no testbench run and are not mended.
- No run measures the register port's seven-cycle bound of the
  interface description, section 2.1, beyond the bench's 400-cycle
  time-out.
- The fast grade's coverage and mutant checks stop on the locked bench's
  counter-clear run, as in release 4.0.
