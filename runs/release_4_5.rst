.. ==========================================================================
.. release_4_5.rst : record of release 4.5, peak analysis mended (L13)
.. ==========================================================================

Release 4.5: peak analysis mended
=================================

1 Change
========

A report against release 4.4's rules of the specification, section 5.4,
gave four kinds of legal input that lose echoes and place false groups:
two echoes of one sign with the second two or three samples off the
first one's trailing edge, two echoes of one sign one width apart at the
places of one dark-region chain (pulses of 52 to 65 samples), an echo in
the dark region near the window with a second one width after it (pulses
of 86 samples or more), and at ``TAPS`` 4 and 5 one echo ten or eleven
samples before the sync width (pulses of 65 samples or more). Release 4.5
mends each cause in the specification, the model and the RTL (design
review, section 8, rows X1 to X4):

- Rule 5, the held test: a peak off a recent triangle's centre with
  ``s + t`` of the triangle's sign is held only where ``s`` does not have
  that sign (``|s + t| <= |t|``), where release 4.4 held it wherever
  ``|s + t| < 2 |t|``.
- Rule 4, the chain agrees only where the word at every one of its places,
  the first included, lies within ``TH >>> 1`` of 0.
- Rule 4, with an echo near the window and no chain place in pass 0, the
  dark region takes ``s(L)`` plus the main peak's side at the mirror half
  lag ``z = 4 Lm + 2 hm + Wc2 - 2 L`` (the mean of two words at an odd
  ``z``), in place of ``-s(L + x)``.
- Rule 4, with no echo near the window and no agreeing chain, the dark
  region takes the falling side of the latest triangle of the recent list
  where it reaches (its triangle at its own centre, ``e = |2 L - c2| <=
  13``); elsewhere the words before the seam and 0 from it on, as before.

L13 is the new layout, with release 4.4's outline, pins, pin order and
flow settings, closed at 5.555 ns.

2 Runs of the corrected rules
=============================

Each case of the report has a testbench run (``make corrected``, cases in
``tests/cases/selector_{held,places,darkpair,left}_*.txt``, seed 27, the
test picture of section 6.2 with ``LMS_MU`` 16 and 93% enables over six
fields; channel 1 carries the case's echoes negated). ``make
corrected-release-4-4`` runs all 46 corrected-rule runs on release 4.4's
RTL and model (commit ``c235889``) with today's testbench: the 9 new runs
that release 4.4 misplaces and ``sel_side_1`` (section 3.3) fail there,
and ``sel_left_4`` (the last case at ``TAPS`` 9, which release 4.4
places) and the 35 earlier runs pass.
The table gives each new run's residual over the last two fields on
release 4.5's RTL (limit: the larger of -30 dB and section 6.2's ``R``
for its echoes, here -30 dB but -29.3 dB for ``sel_left_2``) and its
message on release 4.4.

==================  ===========================  ============  ==============================================
Run                 Case                         4.5 (dB),     Release 4.4
                                                 ch. 0, 1
==================  ===========================  ============  ==============================================
``sel_held_1``      +0.12 at 100 and 146,        -60.0, -60.0  no group at delay 146; groups A from 98, B
                    pulses of 44 samples                       from 188
``sel_held_2``      -0.15 at 160, -0.12 at 201   -60.0, -60.0  no group at delay 201; groups A from 158, B
                                                               from 243
``sel_places_1``    -0.15 at 174, -0.12 at 234,  -60.0, -33.8  no group at delay 174; groups A from 52, B
                    pulses of 60 samples                       from 112
``sel_places_2``    +0.15 at 152, +0.12 at 205,  -60.0, -60.0  no group at delay 152; groups A from 44, B
                    pulses of 53 samples                       from 97
``sel_darkpair_1``  +0.15 at 91, +0.12 at 191,   -41.3, -41.3  no group at delay 91; groups A from 87 (89
                    pulses of 100 samples                      and 90), B from 187
``sel_darkpair_2``  +0.12 at 120, -0.12 at 247,  -37.5, -32.1  no group at delay 247; groups A from 118
                    pulses of 127 samples                      (492 for 0.12), B from 372
``sel_left_1``      ``TAPS`` 4, -0.2 at 90,      -60.0, -60.0  group A loaded at delay 7, where no echo lies
                    pulses of 100 samples
``sel_left_2``      ``TAPS`` 4, -0.12 at 70,     -60.0, -60.0  group A loaded at delay 7
                    pulses of 80 samples
``sel_left_3``      ``TAPS`` 5, -0.2 at 90,      -60.0, -60.0  group A loaded at delay 7
                    pulses of 100 samples
``sel_left_4``      ``TAPS`` 9, -0.2 at 90,      -41.6, -39.8  passes (-41.6, -39.8 dB), as it must
                    pulses of 100 samples
``sel_side_1``      +0.12 at 86, -0.12 at 90,    -7.8, -7.9    B from 190 with 166, where the rules now give
                    pulses of 100 samples        (not judged)  241 (section 3.3)
==================  ===========================  ============  ==============================================

Each run but ``sel_side_1`` loads one group at each echo's delay and none
elsewhere; ``sel_side_1`` checks the rules' own groups for a pair that
they do not resolve. -60.0 dB is the measurement's floor. The 35 earlier runs pass on release 4.5's
RTL; release 4.4's 7 runs still fail on release 4.3's RTL, release 4.3's
13 on release 4.2's and release 4.2's 15 on release 4.0's. ``make
corrected-rtl`` takes about 2 minutes 30 seconds for its 46 runs with
one thread each. The routed netlist runs the 38 runs at ``TAPS`` 9, and
all pass on L13's (R17's build).

3 Sweeps
========

3.1 On the model's placements
-----------------------------

``make selector-sweeps-model`` forms the correlator's sums of each case
(``tb/gcr_sel_harness.sv``: the blank lines of the test picture, the sync
at -300 codes, each echo added and rounded as the testbench's video source
does, two lines a pass) and runs the model's peak analysis and placement
on them; ``scripts/sweep_model.py`` judges each placement: every echo
beyond the near group has a group whose starting tap lies at its delay
with a coefficient of its sign within 25% of its gain, and no group
starts a tap elsewhere. It judges the placement, not the residual. Every
first delay of the report's sets runs, each channel of a testbench run
one case:

=========  ========================================================  =======  ==============
Set        Cases                                                     Cases    Not placed
                                                                              (4.4's model)
=========  ========================================================  =======  ==============
held       pairs +-0.12/+-0.12, +-0.15/+-0.12, +-0.12/+-0.15 of      52,164   0 (9,986)
           one or opposite signs, the second ``W - 4`` to ``W + 4``
           after the first, the first at every delay from 100 to
           260, pulses of 36, 44 and 60 samples, ``TAPS`` 9
places     +-0.12/+-0.12 and +-0.15/+-0.12 of one or opposite        18,032   0 (232)
           signs, one and two widths apart, the first at 100 to
           260, pulses of 44, 52, 53, 56, 60, 65 and 80 samples
darkpair   the same gains, the first at ``W - 12`` to ``W - 1``      5,568    0 (2,828)
           and the second one width later, every pulse from 70 to
           127 samples
left       one echo of +-0.12 and +-0.2 at every delay from          5,400    0 (436)
           ``W - 14`` to ``W - 6``, every pulse from 53 to 127
           samples, ``TAPS`` 4 and 5
wide       release 4.4's single echoes (``W - 4`` to 300, seven      13,080   0 (0)
           pulse widths, ``TAPS`` 9 and 4)
pairs      release 4.4's pairs (pulses of 44 samples)                2,576    0 (0)
=========  ========================================================  =======  ==============

The run takes about 15 seconds. ``make selector-sweeps-model-fault``
runs the same sets on release 4.4's model, which must miss cases of
``held`` and ``left``; its counts are the last column, and those of
``held``, ``darkpair`` and ``left`` match the report's (9,986 on every
first delay where the report stepped by 4; 2,828 against the report's
2,832 for the pulses of 86 to 127 samples; 250 and 186 at ``TAPS`` 4 and
5). The testbench's runs agree with the model on every case of section 2
and on every run of section 3.2, since each run compares the RTL's
output samples and registers with the model's.

The harness also ran, as scratch runs outside the make targets, 113,288
single echoes (``TAPS`` 4 to 10, 14 pulse widths from 36 to 127 samples,
every delay from 12 to 300) and random sets from fixed seeds: 30,000
pairs and 20,000 sets of three echoes at random ``TAPS``, pulses and
gains. Against release 4.4's model: no single echo is lost (56 that 4.4
misses are placed), 10 pairs and 9 sets of three are lost and 370 pairs
and 678 sets more are placed. All but one of the lost cases have one echo
at delays 12 to 15 and one in the dark region near the window on pulses
of 89 samples or more: the main peak's side that the mirror reads holds
the first echo (design review, row X5). The other is a pair of +0.22 at
57 and +0.21 at 198 on pulses of 66 samples at ``TAPS`` 9: the first
echo lies at the dark region's first lag, the chain's one place holds
the second echo's rising side, the chain's value leaves a false peak of
-0.09 at delay 63, and its trailing edge, which release 4.4's held test
held, is now resolved at delay 129.

3.2 In the testbench
--------------------

The testbench's runs of the same sets measure the residual on the RTL of
``3baeb5d`` (L13's RTL), one channel a case, each against the larger of
-30 dB and the residual model of section 6.2 (``make selector-sweep-SET
SWEEP_SAMPLE=8``, with ``SWEEP45_STEP`` 4 for ``held`` and ``places``).
They were sampled: every 8th run of each set's list, and for ``held``
and ``places`` every 4th first delay before that, so the model's
placements above, not these runs, cover every case. The triples ran in
full (120 sets, on release 4.2's RTL and model too).

=========  ======  =======  =============================================================
Set        Cases   Missed   Nearest its limit (dB, residual against limit)
=========  ======  =======  =============================================================
held       1,662   0        -32.3 against -30.0: -0.12 at 244 and 285, pulses of 44
places     574     0        -32.0 against -30.0: +0.12 at 260 and 316, pulses of 56
darkpair   696     0        -32.7 against -30.0: +0.12 at 79 and 170, pulses of 91
left       676     0        -31.4 against -29.3: -0.12 at 67, pulses of 73, ``TAPS`` 4
wide       1,636   0        -31.4 against -29.3: -0.12 at 88, pulses of 80
pairs      322     0        -32.8 against -30.0: +0.12 at 116 and 160, pulses of 44
triples    120     0 lost   102 sets reach the limit (release 4.4: 100; release 4.2: 83)
=========  ======  =======  =============================================================

The six sampled sets took 67 minutes for 2,783 runs with six jobs beside
run R17; the triples 240 runs. None of these runs is part of ``make
signoff`` or CI.

3.3 The side at ``TAPS`` 9
--------------------------

The sign-off mutant check of run R17 left one mutant of release 4.5's
new logic alive: bit 14 of the latest triangle's slope register, as
the side reads it, inverted. Such a slope makes the side 0 one lag after
the triangle's centre. No run of the bench or of the sweeps above told
it apart: with the same change made in a copy of the model, the model's
placements of every ``TAPS``-9 case of section 3.1 (84,880) are
unchanged, and so are the testbench's 338 runs of the ``left`` set's
list moved to ``TAPS`` 9 on a copy of the RTL with the mutant. Scratch
runs of the harness then placed 1,251,200 echo pairs with the first echo
0 to 16 samples before the sync width and the second 1 to 8 samples
after it (``TAPS`` 9, every pulse from 36 to 127 samples, gains of +-24
to +-64 in 1/256): the mutant changes the groups of 1,748, and in every
one the rules themselves place at most one of the two echoes. At
``TAPS`` 9 the side therefore decides a placement only where two echoes
lie a few samples apart, which the rules do not resolve (design review,
row X9).

``sel_side_1`` is such a case: +0.12 at 86 and -0.12 at 90 on pulses of
100 samples, channel 1 negated. The rules load one paired group at 85
and 86 with a third of the echoes' size and a false group at 192, and
the residual is -7.8 dB on both channels. The run checks that the groups
at the ports are the rules' (from the case file, as the model places
them) and, as every run, the coefficients and output samples against the
model; it does not judge the residual. It passes on the RTL and on the
routed netlist, fails on release 4.4 (false group of 166 instead of 241)
and on the mutant (false group at 191 and 192, ``make
corrected-side-mutant``), and it is one of the bench's extra runs, so
that the sign-off mutant check runs it.

4 Selector area
===============

The selector synthesized alone at 5.555 ns with the block's synthesis
script (``TAPS`` 9):

==============================================  ===========  =======  =====
Selector, synthesized                           Area (um2)   Cells    Flops
==============================================  ===========  =======  =====
release 4.4 (L12)                               239,293      16,646   2,184
first RTL of release 4.5 (L13a): the side       260,492      18,648   2,191
formed in the value stage from the peak
registers
the side from the latest triangle's slot, a     250,275      17,638   2,193
cycle early, through the triangle sum's scale
(L13b)
release 4.5 (L13c): the side's centre, height   249,229      17,394   2,236
and slope kept with the slot
==============================================  ===========  =======  =====

Without the side (its selection held at 0) the selector synthesizes to
239,508 um2, so the side costs about 10,000 um2 of it, the mirror and the
held test's signs about 3,000.

5 Selector service time
=======================

Every dark-region lag now reads at least five slots: the word at ``y``,
a chain or mirror word, the gap after the chain, a wait and its own word.
The wait lets the latest triangle reach its registers before the side is
formed. At pulses of 127 samples the selector's pass-0 service takes 467
``core_clk`` cycles per channel (release 4.4: 453), and with both
channels in one line the last read that counts errors comes 927 cycles
after the first request, within the 950 cycles of the specification,
section 5.7 (a scratch copy of the RTL with the times printed, on the
case of ``sel_darkpair_2``).

6 Layout runs
=============

Each run was built by ``make final`` in main's build and timed by partial
sign-off runs (placement and size; slack and electrical at both grades).
WNS is the sign-off command's at 6.25 and 5.555 ns, and the cell area its
placement figure (goal: at most 1,720,000 um2).

=====  ==============================================  ===========  ================  =======
Run    Design                                          Cell area    WNS (6.25 /       Hold
                                                                    5.555 ns)
=====  ==============================================  ===========  ================  =======
L12    release 4.4                                     1,716,000    +0.903 / +0.208   +0.086
L13a   first RTL (``bc95d52``)                         1,722,700    +0.635 / not run  +0.068
L13b   side from the slot, a cycle early               1,707,200    +0.612 / -0.083   +0.073
       (``ae206e2``)
L13c   side's registers kept with the slot             1,703,100    +0.831 / +0.136   +0.078
       (``8ff1f56``)
=====  ==============================================  ===========  ================  =======

L13a stood 2,700 um2 over the cell area goal; the selector's synthesis
alone (section 4) found the side's cost. L13b missed the fast grade's
period by 0.083 ns on the side's path from the slot index through the
slot registers' multiplexer, the distance's magnitude and the product
to the triangle sum (12 endpoints). L13c's flow check: WNS +0.829 ns
(flow's timing), hold +0.082 ns, no overflow, no DRC, nothing unrouted,
2,240,724 um2 of cells and SRAMs. At the fast grade the worst path is
channel 0's estimator SRAM read capture (+0.136 ns). Synthesis of the
whole block: 1,943,680 um2 (L12: 1,962,966).

7 Design review
===============

The design review, section 8, gives the report's four cases as X1 to X4,
each with its mend and runs, and the limits that remain as X5 to X9.
Rows W4 and W6 of section 7 say that release 4.5 mends them.

8 Sign-off
==========

R17 is L13's whole sign-off run at the standard grade with ``--record``
on a clean clone of ``3baeb5d``: ``make final`` rebuilt L13c bit for bit
(DEF md5 ``784bd19b``) in 6 minutes, SIGNOFF PASS with 29 checks in 71
minutes, and ``runs/signoff.csv`` took its figures (commit ``ca8fd95``).
It ran beside the sweeps of section 3.

=============================  ===============  ===============
Figure                         L12 (R16)        L13 (R17)
=============================  ===============  ===============
setup, 6.25 ns                 +0.903 ns        +0.831 ns
hold, fast corner              +0.086 ns        +0.078 ns
cell area                      1,716,000 um2    1,703,060 um2
power                          100.34 mW        99.31 mW
synthesized cells              107,880          105,147
coverage, lines and branches   97.9%, 97.2%     98.0%, 97.5%
mutants, all and control       29 of 30, 19 of  28 of 30, 19 of
                               20; survivors    20; survivors
                               14, 95           14, 22, 95
=============================  ===============  ===============

Mutant 22 of R17 inverts bit 14 of the side's slope register (section
3.3). ``sel_side_1`` was written for it and joined the bench's extra
runs (``dd8bf30``); run M6, the mutant
check alone (``--only mutants``, not ``--release``) in main's build at
``3d21b42``, caught mutant 22 with it and left survivors 14 and 95 (50
minutes). The sign-off command counts extra runs
for the mutant check but not at ``--release``, and the design's own bench
already holds the twelve runs that the sign-off allows, so at
``--release`` mutant 22 still stands as a survivor (G13). Mutant 95 is
release 4.2's 94: it stopped undecided under the check's CPU limit in
R17 and G13 again, and ``make mutant-proof`` proves it equivalent (the
'tool:' row of ``signoff/pending``).

G13 is ``make signoff`` as one command on a clean clone of ``3d21b42``,
the commit with R17's record and ``sel_side_1`` among the extra runs,
with ``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_FAST_FLAGS=--record`` (and
``SWEEP_JOBS=6`` for the own checks' sweep), from 01:52 to 04:56 (exit
status 0), beside run M6 in its second hour. ``make final`` rebuilt L13
bit for bit (DEF md5 ``784bd19b``). The standard grade's run with
``--release`` gave SIGNOFF PASS, 30 checks, record 18 of 18, mutant
survivors 14, 22 and 95 (at ``--release`` the extra runs do not count).
Every own check passed: floorplan and flow checks, scan flush, chain
walks and four-state reset with their faults, the mutant proofs, the
ghost runs, the views, hand-off constraints, abstract and models with
their faults, the liberty check, the power window, the listed misses,
the unit gates, the counter bench, the counter-clear run and status run
on the routed netlist, the corrected-rule runs (46 on the RTL, 38 on the
routed netlist), their failures on release 4.0's RTL (15), release 4.2's
(13), release 4.3's (7) and release 4.4's (10, with the 36 others
passing), ``corrected-side-mutant``, release 4.3's selector sweep (832
cases, none missed, worst -31.4 dB against -29.3 dB), the model's sweeps
(96,820 cases, none not placed) and their fault on release 4.4's model,
the spare mapping (listed, at 450 um: 119 spares, 2 stand-ins, largest
350 um) and its faults, and the late checks (electromigration, enable
nets and gates, clock tree at both corners and modes, power by unit, and
the shift crossings: +0.186 ns towards ``core_clk`` over 26 endpoints and
+0.698 ns towards ``reg_clk`` over 93, each with its fault). The output
ports' worst edges at the slow corner are 0.215 ns (video), 0.294 ns
(register port) and 0.275 ns (scan).

The fast grade's run with ``--record`` gave SIGNOFF OPEN with 27 checks
passed and only its two listed checks open (coverage and mutants, the
locked bench's counter-clear phase wait): setup +0.136 ns (worst path:
channel 0's estimator SRAM read capture; L12: +0.208 ns), hold +0.078
ns, 111.74 mW, 167,050 ksps, and ``runs/signoff.csv`` took its figures.
Its own checks at 5.555 ns (enable nets, clock tree, the counter-clear
run with the longer wait and its faults) passed.

The verdict lines of G13, as the sign-off command printed them:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lufira_gcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      0 of 1 items passed, 3326 s
  OPEN  coverage     1 of 2 items passed, 3328 s
  SIGNOFF OPEN lufira_gcr-fast (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, rebuilt, levels, faults, record

9 Not run or not met
====================

- The limits of the rules that remain (design review, section 8, X5 to
  X9): an echo at delays up to about 17 beside a dark-region echo near
  the window on pulses of 86 samples or more (10 of 30,000 random pairs
  and 9 of 20,000 sets of three that release 4.4 placed, on the model);
  no echo on the main peak's flank with ``TAPS`` of 7 or less where the
  mirror is in use; an echo held beside a larger trailing edge of its own
  sign (3 of the 120 sets of three); a second echo within six lags after
  an echo left of the seam; two echoes of opposite sign three or four
  samples apart (-7.8 dB in ``sel_side_1``).
- The testbench's sweeps ran every 8th run of each set's list (section
  3.2); the model's placements cover every case, the residual of the
  others was not measured. They are not part of ``make signoff`` or CI.
- The random pairs and sets of three, the single echoes of section 3.1's
  last paragraph, the 1,251,200 pairs of section 3.3 and the selector's
  synthesis alone (section 4) are scratch runs, not make targets.
- The service time of section 5 was measured on a scratch copy of the
  RTL, for one case.
- A build with ``TAPS`` of 7 or less, where the side and the mirror serve
  rule 6, is not laid out, as in release 4.4.
- The model takes ``PEAK_SHIFT`` at the selection line, the RTL when pass
  0 is read (as in release 4.2).

