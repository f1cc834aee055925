.. ==========================================================================
.. release_4_3.rst : record of release 4.3, peak analysis (L11)
.. ==========================================================================

Release 4.3: peak analysis
==========================

1 Change
========

Release 4.3 replaces the peak analysis of release 4.2 (specification,
section 5.4). The selector now measures the sync width in half lags,
removes every trailing edge that it can predict from what it has found
(the sync's from the main peak's own words, each echo's as a triangle
placed to half a lag) and looks for echoes in what is left, the analysis
value ``v(L)``. An echo on the left flank of the sync trailing edge is
found in the dark region from the chain of trailing edges after it; with
``TAPS`` of 7 or less the main peak's flank takes ``s - v`` on the mirror
lag and reads only words of the estimate. A peak between two lags starts
both of its taps with half its coefficient. The estimate fails where the
sync pulse is not 36 to 127 samples wide (interface description, section
1), and each word's ECC errors count once, within 950 ``core_clk``
cycles (specification, section 5.7). The reference model and the RTL
follow the same rules. L11 is the new layout, with release 4.2's outline,
pins, pin order and flow settings, closed at 5.555 ns.

2 Runs of the corrected rules
=============================

Each case of the defect report has a testbench run (``make corrected``,
cases in ``tests/cases/selector_*.txt``, seed 24, the test picture of
section 6.2 with ``LMS_MU`` 16 and 93% enables over six fields).
``make corrected-release-4-2`` runs them on release 4.2's RTL and model
(commit ``7711627``) with today's testbench, and each must fail there; the
15 runs of release 4.2 must still pass there. The table gives each new
run's residual over the last two fields on release 4.3's RTL (limit: the
larger of -30 dB and section 6.2's ``R`` for its echoes) and its message
on release 4.2. Runs marked ``TAPS`` 4 build the design with ``TAPS`` 4.

=================  ========================  ============  ================================================
Run                Case                      4.3 (dB)      Release 4.2
=================  ========================  ============  ================================================
``sel_dark_1``     -0.15 at 37               -38.1         no group at delay 37; group A from 79, 307 at 81
``sel_dark_2``     +0.12 at 51               -60.0         no group at delay 51; group A from 50, 208 at 52
``sel_pair_1``     +0.12 at 150 and 194      -35.2         no group at delay 194; group B from 236 at 238
``sel_pair_2``     -0.12 at 232 and 276      -60.0         no group at delay 276; group B from 318 at 320
``sel_pair_3``     -0.15 at 112, -0.12 at    -60.0         no group at delay 155; group B from 154 at 156
                   155
``sel_pair_4``     -0.15 at 290, -0.12 at    -60.0         no group at delay 335; group C from 332 at 334
                   335
``sel_pair_5``     +0.164 at 46, +0.12 at    -39.9         no group at delay 46; group A from 132 at 134
                   90
``sel_pair_6``     -0.18 at 39, -0.12 at 83  -39.5         no group at delay 39; group A from 125 at 127
``sel_half_1``     pulse of 44.5, -0.10 at   -60.0         no group at delay 84; groups at 40 and 128
                   84
``sel_half_2``     pulse of 44.5, +0.15 at   -38.1, -37.4  residual -5.2 and -5.8 dB above -30 dB
                   150, +0.12 at 194.5,
                   noise of 1 code
``sel_flank_1``    ``TAPS`` 4, +0.15 at 36   -60.0         group A loaded at delay 8, where no echo lies
``sel_flank_2``    ``TAPS`` 4, -0.15 at 37   -60.0         no group at delay 37; group A at 7, B at 81
``sel_narrow``     ``TAPS`` 4, pulses of 6   estimates     an estimate passes (``EST_DONE`` 1,
                   samples, +0.2 at 8        fail          ``SEL_USE`` 1) and a far tap is loaded
=================  ========================  ============  ================================================

``sel_narrow`` checks the narrowest pulse: every estimate on pulses of 6
samples must fail (``EST_FAILED`` set, nothing placed, far taps at 0). In
``sel_half_2`` the echo at 194.5 is loaded on taps 194 and 195 (114
each); a half-sample echo loaded on one tap left -19 to -22 dB, since the
tracker moves its taps about 0.1 LSB a line, which is why a peak between
two lags starts both taps. The ghost cases 1, 2 and 3 give release 4.2's
figures and case 9 fails its fault as it must. Run times: 6 to 10 s for
one run on the RTL and about 34 s on L10's routed netlist; ``make
corrected-rtl`` takes about 2 minutes for its 28 runs.

Two place runs changed their expectations with the rules: place run 1's
field with a word at lag 8 above the main peak at lag 7, and place run
3's field with a sync that has no trailing edge (back porch below
blanking), now expect the estimate to fail (rule 1 and rule 3). The
check of the loaded groups accepts a pair of equal neighbouring taps for
an echo between two samples and refuses one for a whole-sample echo.

3 Selector sweep
================

``make selector-sweep`` places single echoes of +-0.12 and +-0.2 (31 and
51 in 1/256) at every delay from 28 to 62 and from 80 to 96, on pulses of
44 and 44.5 samples, at ``TAPS`` 9 and 4: 832 cases in 416 runs. On the
RTL of ``dd06f16`` (the selector's logic of release 4.3) every case was
loaded at its echo's delay and reached its limit:

======  ======  =====  ==========================  ==========
TAPS    Pulse   Cases  Worst residual (limit)      Missed
======  ======  =====  ==========================  ==========
9       44      208    -31.4 dB (-29.3), -0.12 at  0
                       50
9       44.5    208    -31.4 dB (-29.3), -0.12 at  0
                       51
4       44      208    -35.7 dB (-30.0), +0.2 at   0
                       96
4       44.5    208    -35.7 dB (-30.0), +0.2 at   0
                       96
======  ======  =====  ==========================  ==========

That sweep took 27 minutes 44 seconds with two jobs at one thread each
(70 CPU minutes). G11 ran ``make selector-sweep`` again on ``b4d0ee6``
with 8 jobs, in about 9 minutes beside other checks, and its table equals
the first one line for line. For ``TAPS`` 4 the limit takes the formula of
section 6.2 as written, with 9 taps a group.

4 Reference and model
=====================

An executable reference of the rules of section 5.4, written from the
specification's text, and the model were compared on the correlator's
sums of 1,566 cases (the 832 single echoes of section 3, echo pairs,
sloped edges and random pictures): no difference. A mutant of the model
and release 4.2's model each differ from the reference, as they must. The
RTL selector alone, driven with the same sums at ``TAPS`` 4, 7, 9 and 10,
one and two channels, gave the reference's candidates, placements and
pairs in 594 to 674 cases each.

5 Tap selector area
===================

The selector synthesized alone at 5.555 ns with the same script:

=========================  ===========  =======  =====
Selector, synthesized      Area (um2)   Cells    Flops
=========================  ===========  =======  =====
release 4.2 (L10)          237,972      15,718   2,452
release 4.3 (L11)          232,229      16,094   2,137
=========================  ===========  =======  =====

Candidates and triangles keep 16 bits above the scale ``b`` of ``M``,
which the estimator's 24-bit words allow, so release 4.3's selector has
fewer flops than release 4.2's. A build with ``TAPS`` 4, which has the
flank logic, misses 5.555 ns by 0.69 ns in synthesis's estimate (release
4.2: 1.06 ns); only ``TAPS`` 9 is laid out.

6 Layout runs
=============

Each run was built from a copy of the tree and timed by partial sign-off
runs. WNS is the sign-off command's at 6.25 ns, and the cell area is its
placement figure (goal: at most 1,720,000 um2). The builds of L11a to
L11c were removed before their timing figures were copied.

=====  ==============================================  ===========  ==============  =======
Run    Design                                          Cell area    WNS             Hold
=====  ==============================================  ===========  ==============  =======
L10    release 4.2                                     1,716,800    +0.893          +0.081
L11a   first RTL of the rules: triangles summed in     1,761,500    not kept        not kept
       the last read stage
L11b   triangles summed while the lag's word is read   1,729,900    not kept        not kept
L11c   candidates and triangles in 16 bits above       1,677,400    missed, not     not kept
       ``b``; held rule                                             kept
L11d   the resolved peak registered before its         1,700,600    +0.872          +0.072
       triangle is written
L11e   release 4.3's RTL (``dd06f16``): pair start     1,696,300    +0.801          +0.062
=====  ==============================================  ===========  ==============  =======

In L11a repair spent 1.92% of the area at its last attempt on the
triangle sum; L11b moved the sum a stage earlier. L11c missed setup on the
path that writes a resolved peak's triangle into its slot, which L11d
registers first. At the fast grade L11d had +0.177 ns and L11e +0.106 ns
(worst path: channel 1's estimator SRAM read capture). L11e's DEF md5 is
``29574c9e``; standard-grade power 99.33 mW.

L11 is L11e built by ``make final`` on clean clones of ``6d890f5`` and
``b4d0ee6``: the synthesized netlist and the DEF (md5 ``29574c9e``) equal
L11e's, since the commit after ``dd06f16`` that moved the selector's
declarations changed no logic. Global routing ended with no overflow and
the router with no violation.

7 Mutants
=========

R13's mutant check, on release 4.3's draw, left 28 of 30 mutants of the
whole set and 19 of 20 of the control set caught (bars 26 and 14). The
new RTL moves the draw's numbering. The survivors:

- 14: channel 0's segment A reads its SRAM also at length 2, as in every
  release; a formal proof stands in for a test (``runs/mutant_13.rst``).
- 29: bit 8 of channel 0's ``EST_DONE`` counter stuck at 0. The block's
  runs finish fewer than 256 estimates; the register file's counter bench
  counts to saturation and fails on this mutant (``make
  reg-file-counters-fault`` on release 4.3's RTL: channel 0's counter
  reads 0000, not 0100, after 256 pulses). Release 4.0's
  draw held it too; release 4.2's did not.
- 95 (control): channel 1's ``load_coef`` loaded every cycle, release
  4.2's mutant 94 at its new line. Its proof in the mutant check stopped
  at its CPU limit with no verdict, as in most earlier runs; ``make
  mutant-proof`` proves it equivalent on release 4.3's RTL (in the own
  checks beside R13: PASS) and ``signoff/pending`` keeps its 'tool:' row.

8 Design review
===============

The five peak-analysis items of the design review, section 6 (V1 to
V5), are mended by these rules; each row names its covering runs.

9 Spares and views
==================

Release 2.1's change maps onto L11e's spares within the metal-only ECO's
reach of 350 um (``make eco-spares-map``: 119 spares, 3 stand-ins; each
spare lies a median of 130 um and at most 379 um from its gate's drivers
and loads, against 189, 57, 115 and 327 um on release 2.0's spares), so
``signoff/pending`` does not list it.

L11's abstract equals release 3.0's but for the pins' antenna lines (1,217
against 1,266; ``make views-lef-compare``), and its models have release
3.0's and 2.1's pins, arcs and tables, with the shift models' check of
``core_rst_n`` against ``reg_clk`` left out as in release 4.2 (``make
views-model-compare``). Both targets caught their faults.

10 Sign-off
===========

R13 is L11's whole sign-off run at the standard grade with ``--record``
on a clean clone of ``6d890f5``: SIGNOFF PASS, 29 checks, and
``runs/signoff.csv`` took its figures (commit ``b4d0ee6``).

=============================  ===============  ===============
Figure                         L10 (R12)        L11 (R13)
=============================  ===============  ===============
setup, 6.25 ns                 +0.893 ns        +0.801 ns
hold, fast corner              +0.081 ns        +0.062 ns
cell area                      1,716,800 um2    1,696,300 um2
power                          100.28 mW        99.33 mW
synthesized cells              105,948          106,413
coverage, lines and branches   99.8%, 98.9%     98.4%, 97.8%
mutants, all and control       29 of 30, 19 of  28 of 30, 19 of
                               20; survivors    20; survivors
                               14, 94           14, 29, 95
=============================  ===============  ===============

R14, the fast grade's whole run with ``--record`` on a second clean clone
of ``6d890f5``, started beside R13 and was ended by the kernel's
out-of-memory killer when both runs' DRCs ran at once (48 GB taken). R15
is ``make signoff-fast SIGNOFF_FAST_FLAGS=--record`` in that clone,
started while R13's DRC ran and before its own: SIGNOFF OPEN with 27
checks passed and only its two listed checks open (coverage and mutants,
the locked bench's counter-clear phase wait); setup +0.106 ns, hold
+0.062 ns, 111.76 mW, 167,049 ksps. Its own checks at 5.555 ns (enable
nets, clock tree, the counter-clear run with the longer wait and its
faults) passed, and ``runs/signoff.csv`` took its figures (``30a6816``).

Beside R13, in its build, the own checks ran in part before a memory
guard stopped them (floorplan and flow checks, scan flush and chain
walks, four-state reset, the mutant proofs, each with its faults), and
then: the corrected-rule runs
on the routed netlist (24 pass), their 15 failures on release 4.0's RTL,
the spare mapping, the views and their faults, and the late own checks
(electromigration, enable nets and gates, clock tree at both corners and
modes, power by unit, and the shift crossings: +0.169 ns towards
``core_clk`` over 26 endpoints and +0.722 ns towards ``reg_clk`` over 93,
each with its fault).

G11 is the standard half of ``make signoff`` on a clean clone of
``b4d0ee6``, the commit with R13's record: ``make final`` rebuilt L11 bit
for bit (DEF md5 ``29574c9e``), and ``signoff run`` with ``--release``
gave SIGNOFF PASS, 30 checks, record 18 of 18, mutant survivors 14, 29
and 95, in 43 minutes alone on the machine. Its steps differed from
make's recipe in order only: the own checks started before the run,
while R15's DRC still ran, and the run started once memory allowed; after
the run, the rest of the own checks were split into five groups side by
side, and the late own checks followed the run. A first start of the late
checks before the run's end failed, as it must, on the missing IR
currents and report. Every own check passed: floorplan and flow checks,
scan flush, chain walks and four-state reset with their faults, the mutant
proofs, the ghost runs, the views, hand-off constraints, abstract and
models with their faults, the liberty check, the power window, the listed
misses, the unit gates, the counter bench (mutant 29 caught), the
counter-clear run and status run on the routed netlist, the corrected-rule
runs (28 on the RTL, 24 on the routed netlist), their failures on release
4.0's RTL (15) and release 4.2's (13, with release 4.2's 15 passing), the
selector sweep, the spare mapping and its faults, and the late checks
(electromigration, enable nets and gates, clock tree, power by unit, shift
crossings, each with its faults). The fast half of ``make signoff`` was
not run again in G11; R15 is that half on the same layout.

The verdict lines of G11 and R15, as the sign-off command printed them:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lufira_gcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  coverage     1 of 2 items passed, 2713 s
  OPEN  mutants      0 of 1 items passed, 2809 s
  SIGNOFF OPEN lufira_gcr-fast (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, rebuilt, levels, faults, record

11 Not run or not met
=====================

- The dark region's chain sums assume at most one echo among a lag's
  three chain places, and the chain stops at the end of pass 0; two
  echoes in one chain can be misplaced. No run covers that.
- The triangles model a sync trailing edge of one sample. On 100 random
  sets of correlator sums with sync edges of 2 to 8 samples and one or two
  echoes, the reference places every echo within a lag and 25% of its
  coefficient, and nothing else, in 88 (release 4.2's rules: 90). These
  were sums, not simulations.
- At most two triangles are held within their reach; a third resolved
  peak in that reach is offered but leaves no triangle.
- A half-sample echo's coefficient starts about 8% low on each of its two
  taps; the tracker closes it.
- A build with ``TAPS`` of 7 or less is not closed at 5.555 ns
  (section 5).
- The model takes ``PEAK_SHIFT`` at the selection line, the RTL when pass
  0 is read (as in release 4.2).
- ``make signoff`` did not run as one command: G11 is its standard half
  on ``b4d0ee6`` and R15 its fast half on ``6d890f5`` (section 10).
- The message of commit ``ca1b290`` gives the sweep as about 28 minutes
  with 12 jobs; it took 27 minutes 44 seconds with two jobs (section 3).
- No run measures the register port's seven-cycle bound of the interface
  description, section 2.1, beyond the bench's 400-cycle time-out, as in
  release 4.2.
