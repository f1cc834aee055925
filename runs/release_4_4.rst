.. ==========================================================================
.. release_4_4.rst : record of release 4.4, peak analysis mended (L12)
.. ==========================================================================

Release 4.4: peak analysis mended
=================================

1 Change
========

A report against release 4.3's rules of the specification, section 5.4,
gave three cases in which legal input loses echoes that release 4.2
cancelled: one echo on sync pulses of 53 to 127 samples, two echoes at
the places of one dark-region chain, and three echoes within one sync
width. Release 4.4 mends their causes in the specification, the model
and the RTL (design review, section 7, rows W1 to W3):

- Rule 4, the dark region: the chain's value is taken only where the main
  window's first value ``v(x + o)``, which is exact, shows an echo near
  the window (``|v(x + o)| >= TH >>> 4``), or where the chain agrees (two
  or three places in pass 0, every word at the second and third places
  within ``TH >>> 1`` of 0). Otherwise the dark region takes its own
  words before the seam, the first lag of the run of falling words that
  ends at the sync trailing edge with a word at or below ``-(TH >>> 1)``,
  and 0 from the seam on.
- Rule 5, the recent list: a resolved peak that finds no triangle place
  marks its trailing edge, and a peak within a lag and a half of the mark
  is not resolved. The list keeps two triangles.

L12 is the new layout, with release 4.3's outline, pins, pin order and
flow settings, closed at 5.555 ns.

2 Runs of the corrected rules
=============================

Each case of the report has a testbench run (``make corrected``, cases in
``tests/cases/selector_{wide,chain,three}_*.txt``, seed 26, the test
picture of section 6.2 with ``LMS_MU`` 16 and 93% enables over six
fields; channel 1 carries the case's echoes negated). ``make
corrected-release-4-3`` runs all 35 corrected-rule runs on release 4.3's
RTL and model (commit ``a0f14f7``) with today's testbench: the 7 new runs
fail there and the 28 earlier runs pass. The table gives each new run's
residual over the last two fields on release 4.4's RTL (limit: the larger
of -30 dB and section 6.2's ``R`` for its echoes, here -30 dB) and its
message on release 4.3.

=================  ==========================  ============  ==============================================
Run                Case                        4.4 (dB),     Release 4.3
                                               ch. 0, 1
=================  ==========================  ============  ==============================================
``sel_wide_1``     pulses of 100 samples,      -60.0, -60.0  no group at delay 195; groups A from 93, B
                   +0.15 at 195                              from 293
``sel_wide_2``     pulses of 60 samples,       -60.0, -60.0  no group at delay 234; groups A from 52, B
                   -0.2 at 234                               from 112
``sel_wide_3``     ``TAPS`` 4, pulses of 100   -60.0, -60.0  no group at delay 195; groups A from 93, B
                   samples, +0.15 at 195                     from 293
``sel_chain_1``    -0.15 at 127, -0.12 at 171  -60.0, -43.8  no group at delay 127; groups A from 37, B
                                                             from 81
``sel_chain_2``    +0.12 at 125 and at 213     -60.0, -60.0  no group at delay 125; groups A from 35, B
                                                             from 79
``sel_three_1``    +0.15 at 215, -0.21 at 233  -40.7, -44.7  no group at delay 215; groups A from 231, B
                   and 248                                   from 246
``sel_three_2``    +0.10 at 100 and 120,       -38.9, -36.2  no group at delay 100; groups A from 182, B
                   +0.20 at 140                              from 226
=================  ==========================  ============  ==============================================

Each run loads one group at each echo's delay and none elsewhere. -60.0
dB is the measurement's floor. The 28 earlier runs pass on release 4.4's
RTL; release 4.2's 15 runs still fail on release 4.0's RTL and release
4.3's 13 runs on release 4.2's, where release 4.2's 15 runs pass.
``make corrected-rtl`` takes about 2 minutes 20 seconds for its 35 runs.

3 Sweeps
========

``make selector-sweeps`` runs release 4.4's three sets from
``scripts/sweep_sets.py``, each run with the test picture and registers
of section 6.2 (``LMS_MU`` 16, 93% enables, six fields, the residual over
the picture lines of the last two), one case a channel, on the RTL of
``ea4babb`` (release 4.4's, the RTL of L12). Each case must reach the
larger of -30 dB and section 6.2's ``R`` for its echoes.

=========  ====================================================  ======  ======  ==============================
Set        Cases                                                 Runs    Missed  Worst residual (limit)
=========  ====================================================  ======  ======  ==============================
wide       one echo of +-0.12 and +-0.2 at every delay from      6,540   0       -30.2 dB (-29.3), +0.12 at 39
           ``W - 4`` to 300, pulses of 36, 44, 53, 60, 80, 100                   on pulses of 36 samples and at
           and 127 samples, ``TAPS`` 9 and 4 (13,080 cases)                      83 on 80, ``TAPS`` 9
pairs      +-0.12/+-0.12 and +-0.15/+-0.12, one and two widths   1,288   0       -31.7 dB (-30.0), -0.12 at 102
           apart, the first at delays 100 to 260, pulses of 44                   and +0.12 at 146
           samples, ``TAPS`` 9 (2,576 cases)
triples    120 random sets of three echoes of +-0.08 to +-0.25,  60      see     see below
           10 to 24 samples apart, the first at delays 12 to             below
           231, pulses of 44 samples, ``TAPS`` 9
=========  ====================================================  ======  ======  ==============================

The triples also ran on release 4.2's RTL and model (``7711627``), 60
runs more: 83 of the 120 sets reach their limit there and 100 here, and
none that reaches it on release 4.2 misses here. Of the 20 that miss on
both releases, 15 are sets whose three gains sum to half the sync or
more (from -164 to -128 and from +137 to +146 in 1/256; every set that
reaches its limit sums to more than -126): no estimate completes, and
``EST_DONE`` and ``EST_FAILED`` read 0 after six fields in probes of four
of them (a copy of the testbench that reads them at the end), since the
echoes change the low runs by which the detector finds the broad lines
(section 4.2). In the other 5, the third echo lies two or three lags from
the first echo's trailing edge with the sign of that edge's triangle, so
the held test of rule 5 does not resolve it and its own trailing edge is
resolved one width later as a false echo; the reference gives the same
placements from the sums.

The sweep of release 4.3 (``make selector-sweep``, 832 cases on pulses
of 44 and 44.5 samples) ran in G12 (section 10). The triples took 122 s
and the pairs 1,236 s with 9 jobs beside R16; the wide set 7,131 s
beside R16 and G12, at a lower priority than theirs.

The wide set by ``TAPS`` and pulse, with the case nearest its limit:

====  =====  =====  =================================
TAPS  Pulse  Cases  Nearest case (residual, limit)
====  =====  =====  =================================
9     36     1,076  +0.12 at 39: -30.2 dB (-29.3)
9     44     1,044  -0.12 at 50: -31.4 dB (-29.3)
9     53     1,008  -0.12 at 59: -31.4 dB (-29.3)
9     60       980  +0.12 at 63: -31.4 dB (-29.3)
9     80       900  +0.12 at 83: -30.2 dB (-29.3)
9     100      820  -0.12 at 106: -31.1 dB (-29.3)
9     127      712  -0.12 at 130: -32.4 dB (-29.3)
4     36     1,076  +0.12 at 125: -31.7 dB (-29.3)
4     44     1,044  +0.12 at 125: -31.7 dB (-29.3)
4     53     1,008  +0.12 at 125: -31.7 dB (-29.3)
4     60       980  +0.12 at 125: -31.7 dB (-29.3)
4     80       900  +0.12 at 125: -31.9 dB (-29.3)
4     100      820  +0.12 at 125: -32.7 dB (-29.3)
4     127      712  +0.12 at 125: -33.5 dB (-29.3)
====  =====  =====  =================================

Every case loaded one group at its echo's delay. For ``TAPS`` 4 the limit
takes the formula of section 6.2 as written, with 9 taps a group.

4 Reference and model
=====================

An executable reference of the rules of section 5.4, written from the
specification's text, and the model were compared on the correlator's
sums of 3,828 cases: release 4.3's 1,566 (832 single echoes, the listed
cases, sloped edges, random pictures at ``TAPS`` 4, 7, 9 and 10 with
``PEAK_SHIFT`` 2 to 7, noise of up to 2 codes and widths of 37 to 79
samples) and 2,262 of release 4.4 (the report's 7 cases; single echoes
of +0.12 and -0.2 at every third delay from ``W - 12`` to 300 on pulses
of 36, 53, 60, 80, 100 and 127 samples at ``TAPS`` 9 and 4; 246 pairs
one and two widths apart; 100 sets of three echoes): the model's main
peak, candidates and placements equal the reference's in every case.
Release 4.3's model differs from the reference in 229 of them, as it
must: the report's 7 cases, 94 single echoes on the wider pulses, 24
pairs, 98 sets of three echoes and 6 random pictures. The RTL
was compared with the model at the ports: every run of the testbench
checks the output samples and the registers against the model, so the
corrected-rule runs and the sweep runs of section 3 are such
comparisons. The harness of the comparison is a scratch build, not part
of the repository.

In the reference, with the sums alone: the report's cases, single echoes
at every delay from ``W - 4`` to 300 on the seven pulse widths at both
``TAPS`` values (13,080 cases) and the 2,576 pairs of section 3
were all placed (each echo within a lag and 25% of its coefficient,
nothing else); of 520 random sets of three echoes, 495.

5 Tap selector area
===================

The selector synthesized alone at 5.555 ns with the script of release
4.3:

==============================================  ===========  =======  =====
Selector, synthesized                           Area (um2)   Cells    Flops
==============================================  ===========  =======  =====
release 4.3 (L11)                               232,229      16,094   2,137
first RTL of release 4.4: a third triangle       254,766      17,759   2,292
the mark in place of the third triangle         244,954      17,146   2,182
release 4.4 (L12): the window's adder shared    238,387      16,511   2,184
for ``v(x + o)``, the chain agreement on each
word, the mark's test a stage early
==============================================  ===========  =======  =====

L12a, laid out from the second row's RTL, stood 1,500 um2 over the cell
area goal; each change of the last row was judged by the selector's
synthesis alone before L12b.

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
L11    release 4.3                                     1,696,300    +0.801 / +0.106   +0.062
L12a   the mark in place of a third triangle           1,721,500    +0.849 / +0.154   +0.073
L12b   release 4.4's RTL (``114832f``)                 1,716,000    +0.903 / +0.208   +0.086
=====  ==============================================  ===========  ================  =======

L12b's flow check: WNS +0.729 ns (flow's timing), hold +0.086 ns, no
overflow, no DRC, nothing unrouted, 2,253,654 um2 of cells and SRAMs. At
the fast grade the worst path is again channel 1's estimator SRAM read
capture (+0.208 ns). Synthesis of the whole block grew from 1,944,777 um2
(L11, rebuilt from ``b4d0ee6`` for the comparison) to 1,962,966 um2,
more than the selector alone grew; the difference lies in repair's
choices across the block, as in release 4.2.

7 Mutants
=========

R16's mutant check, on release 4.4's draw, left 29 of 30 mutants of the
whole set and 19 of 20 of the control set caught (bars 26 and 14). The
survivors:

- 14: channel 0's segment A reads its SRAM also at length 2, as in every
  release; a formal proof stands in for a test (``runs/mutant_13.rst``).
- 95 (control): channel 1's ``load_coef`` loaded every cycle, release
  4.2's mutant 94, at the same line as in release 4.3. Its proof in the
  mutant check stopped at its CPU limit with no verdict, as in most
  earlier runs; ``make mutant-proof`` proves it equivalent and
  ``signoff/pending`` keeps its 'tool:' row, which now names R16.

Release 4.3's survivor 29 (bit 8 of channel 0's ``EST_DONE``) is not
among them: R16's draw does not hold it.

8 Design review
===============

The design review, section 7, gives the report's three cases as W1 to
W3, each with its mend and runs, and the limits that remain as W4 to W6.
Row V1 of section 6 now says how the dark region decides between the
chain and its own words.

9 Spares and views
==================

Release 2.1's change does not map onto L12's spares within the
metal-only ECO's reach of 350 um: a nor2b_1 of the cone anchored at
(747, 716) um finds no free nor2b_1 within it. ``signoff/pending`` lists
``eco-spares-map`` again, and ``make eco-spares-map`` maps the cone at
450 um for the figures: 119 spares and 3 stand-ins, each spare a median
of 128 um and at most 370 um from its gate's drivers and loads (release
2.0's spares: 189, 57, 115 and 327 um).

L12's abstract equals release 3.0's but for the pins' antenna lines (1,233
against 1,266; ``make views-lef-compare``), and its models have release
3.0's and 2.1's pins, arcs and tables, with the shift models' check of
``core_rst_n`` against ``reg_clk`` left out as in release 4.2 (``make
views-model-compare``). The view faults were caught (20 of 20).

10 Sign-off
===========

R16 is L12's whole sign-off run at the standard grade with ``--record``
on a clean clone of ``ea4babb``: ``make final`` rebuilt L12b bit for bit
(DEF md5 ``c6ead29c``), SIGNOFF PASS with 29 checks, and
``runs/signoff.csv`` took its figures (commit ``9b0c3e8``). It ran beside
the sweeps of section 3 and took 80 minutes.

=============================  ===============  ===============
Figure                         L11 (R13)        L12 (R16)
=============================  ===============  ===============
setup, 6.25 ns                 +0.801 ns        +0.903 ns
hold, fast corner              +0.062 ns        +0.086 ns
cell area                      1,696,300 um2    1,716,000 um2
power                          99.33 mW         100.34 mW
synthesized cells              106,413          107,880
coverage, lines and branches   98.4%, 97.8%     97.9%, 97.2%
mutants, all and control       28 of 30, 19 of  29 of 30, 19 of
                               20; survivors    20; survivors
                               14, 29, 95       14, 95
=============================  ===============  ===============

G12 is ``make signoff`` as one command on a clean clone of ``9b0c3e8``,
the commit with R16's record, with ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_FAST_FLAGS=--record`` (and ``SWEEP_JOBS=6`` for the own
checks' sweep), from 13:50 to 16:09 (exit status 0), with the sweeps of section 3 at a
lower priority beside its first hour. ``make final`` rebuilt L12 bit for
bit (DEF md5 ``c6ead29c``). The standard grade's run with ``--release``
gave SIGNOFF PASS, 30 checks, record 18 of 18, mutant survivors 14 and
95. Every own check passed: floorplan and flow checks, scan flush, chain
walks and four-state reset with their faults, the mutant proofs, the
ghost runs, the views, hand-off constraints, abstract and models with
their faults, the liberty check, the power window, the listed misses,
the unit gates, the counter bench, the counter-clear run and status run
on the routed netlist, the corrected-rule runs (35 on the RTL, 30 on the
routed netlist), their failures on release 4.0's RTL (15), release 4.2's
(13, with release 4.2's 15 passing) and release 4.3's (7, with the 28
earlier runs passing), release 4.3's selector sweep (832 cases, none
missed, worst -31.4 dB against -29.3 dB), the spare mapping (listed, at
450 um) and its faults, and the late checks (electromigration, enable
nets and gates, clock tree at both corners and modes, power by unit, and
the shift crossings: +0.222 ns towards ``core_clk`` over 26 endpoints and
+0.773 ns towards ``reg_clk`` over 93, each with its fault). The output
ports' worst edges at the slow corner are 0.274 ns (video), 0.242 ns
(register port) and 0.273 ns (scan).

The fast grade's run with ``--record`` gave SIGNOFF OPEN with 27 checks
passed and only its two listed checks open (coverage and mutants, the
locked bench's counter-clear phase wait): setup +0.208 ns (worst path:
channel 1's estimator SRAM read capture), hold +0.086 ns, 112.90 mW,
167,050 ksps, and ``runs/signoff.csv`` took its figures. Its own checks at
5.555 ns (enable nets, clock tree, the counter-clear run with the longer
wait and its faults) passed.

The verdict lines of G12, as the sign-off command printed them:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lufira_gcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  coverage     1 of 2 items passed, 1582 s
  OPEN  mutants      0 of 1 items passed, 1831 s
  SIGNOFF OPEN lufira_gcr-fast (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, rebuilt, levels, faults, record

11 Not run or not met
=====================

- The dark region still misplaces an echo near the window when a second
  echo lies one width after it and no chain place in pass 0 tells them
  apart (design review, W4); no run covers it.
- A fourth resolved peak within one width takes the third's mark (W5);
  no run covers it.
- With ``TAPS`` of 7 or less and pulses of 80 samples or more, one echo
  at delay ``W - 11`` or ``W - 10`` can leave a false echo on the main
  peak's flank: 12 of 616 single echoes at delays ``W - 14`` to ``W - 4``
  in the reference, with the sums alone (W6). Release 4.3 placed them;
  the delays lie below the swept range, and no simulation covers them.
- 20 of the 120 random sets of three echoes miss their limit on release
  4.4 as on release 4.2 (section 3): 15 with no estimate at all, 5 with
  an echo held at another echo's trailing edge.
- A build with ``TAPS`` of 7 or less is not laid out; the selector alone
  at ``TAPS`` 4 has a worst estimated slack of -1.52 ns in synthesis
  (``TAPS`` 9: -0.79 ns, which closes in the layout).
- The model takes ``PEAK_SHIFT`` at the selection line, the RTL when pass
  0 is read (as in release 4.2).
- ``make selector-sweeps`` is not part of ``make signoff`` or CI; it ran
  once, on ``ea4babb``.
- The reference and the comparison harness of section 4 are scratch
  builds, not part of the repository.
- No run measures the register port's seven-cycle bound of the interface
  description, section 2.1, beyond the bench's 400-cycle time-out, as in
  release 4.2.
