.. ==========================================================================
.. release_1_0.rst : runs L5 and L6, release 1.0 sign-off
.. ==========================================================================

Runs L5 and L6: closure and release 1.0
=======================================

1 What changed since L4
=======================

Four changes reached the layout after run L4:

- two RTL changes after freeze, from the failing ghost runs of run P1 (the
  LMS regressor level and error dead zone, and near peaks in the tap
  selector; ``performance.rst``),
- the clock transition limit of 0.30 ns in both modes' constraints
  (``clock_tree.rst``),
- the flow's estimates and final extraction taking sign-off's via
  resistances and capacitance factors (``flow_correlation.rst``),
- the routing grid moved by 4.8 um so that a routing cell boundary lies on
  the keep-out edge. Layout C1 had left global-route overflow 6 on Metal2
  in the column that straddles that edge, where the keep-out takes part of
  each cell's tracks, and the grid change cleared it (L5: overflow 0).

Run L5 was built from these at commit ``0b7401a``. Its sign-off run passed
every check up to and including rtl, and it was stopped during DRC when the
view checks showed a die of 2256.48 x 1504.44 um. The outline script had
derived the die again from the changed netlist, whose area is 0.2%
smaller, and lost one site and one row against the frozen outline. The
outline is now held at the frozen figures (``FLOOR_FROZEN_DIE``) and the
derived one is only reported. Run L6 is L5 with that outline.

2 Clean checkout
================

Run L6 was built and signed off in a clean clone of commit ``0a18e30``
with an empty build folder, at the pinned 4 threads of the flow. Its
final DEF and netlist have the same MD5 sums as the working build of the
same commit. Later commits change only ``doc/``, ``runs/`` and ``README.md``.
``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran the flow, the sign-off
command and every own check. The command's verdict lines follow::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        39 of 39 items passed, 333 s
   PASS  corners      12 of 12 items passed, 334 s
   PASS  macros       11 of 11 items passed, 595 s
   PASS  constrained  19 of 19 items passed, 613 s
   PASS  clocks       16 of 16 items passed, 613 s
   PASS  sdc          21 of 21 items passed, 614 s
   PASS  exceptions   3 of 3 items passed, 614 s
   PASS  lvs          11 of 11 items passed, 1014 s
   PASS  power        4 of 4 items passed, 1043 s
   PASS  routing      6 of 6 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 2964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_gcr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no lock folder beside it, so the lock check had nothing to
compare there. In the working checkout ``signoff lock`` gave ``LOCK PASS``,
and the bench runs of the same commit passed the lock check (2 of 2).
Both goals passed: the sustained throughput of 148,500 ksps and the die
area of 3,405,440 um2 against 3,405,500 um2.

3 Own checks
============

Every own check of ``make signoff`` passed, with each fault run caught.
The table gives their figures.

==========================  ============================================================================
Check                       Result on L6
==========================  ============================================================================
floorplan and scan targets  ``FLOORPLAN PASS``, 61.8% synthesized, die 2257.92 x 1508.22 um
flow against pending        ``FLOW PASS``, +0.515 ns setup, +0.041 ns hold, overflow 0
scan flush, reset X         ``SCAN FLUSH PASS`` (16 chains), ``RESET X PASS`` on RTL and netlist
electromigration            ``EM PASS``, worst 0.196 of the limit (Metal1, VSS)
enable and broadcast nets   ``ENABLE NETS PASS`` at both corners, no exception
clock tree                  ``CLOCK TREE PASS`` at both corners and modes, worst 0.241 ns
mutant proof                ``mutant-proof: PASS``
ghost runs                  all six channel cases meet their figures (table below)
view read-back              ``ABSTRACT PASS``, ``HANDOFF SDC PASS`` (both modes),
                            ``SCAN CHAINS PASS``, every damaged view caught
Liberty comparison          ``LIBERTY CHECK PASS``, worst -25.6 ps (``scan_in[15]``), fault caught
==========================  ============================================================================

The ghost runs gave the figures below, against the limits of the
specification, section 6.2 (residual -30 dB for every case).

====  ========  =============  ==============  =============
Case  Channel   Residual (dB)  Settle (lines)  Settle limit
====  ========  =============  ==============  =============
1     0         -42.1          3567            5070
1     1         -37.2          28              50
2     0         -46.1          914             1280
2     1         -37.8          20              30
3     0         -46.4          881             1280
3     1         -33.7          916             1280
====  ========  =============  ==============  =============

4 Before and after
==================

The table compares the recorded figures of L4 and L6 (``signoff.csv``).

=========================  ============  ============
Figure                     L4            L6
=========================  ============  ============
setup slack, slow          +0.362 ns     +0.496 ns
hold slack, fast           +0.042 ns     +0.049 ns
power, typical             115.7 mW      113.2 mW
static IR drop, worst      0.10%         0.12%
cells at synthesis         101,547       101,471
cell area                  1.621 mm2     1.645 mm2
wire length                4.333 m       4.377 m
die (um)                   2257.92 x     2257.92 x
                           1508.22       1508.22
lines and branches         99.6%, 99.0%  99.6%, 99.0%
mutants caught             29 of 30      28 of 30
=========================  ============  ============

5 Release run
=============

After ``make signoff`` had written ``runs/signoff.csv``, ``signoff run
signoff/lufira_gcr.toml --release -j 6`` ran on the same build of the same
clone, into a folder of its own. That ``runs/signoff.csv`` was then
committed unchanged (``78756c2``). The release run left out the kit's
extra DRC rules, as the command does at a release of over 10,000 cells,
and the run of ``make signoff`` above had passed them. Its verdict lines
follow::

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  macros       11 of 11 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   19 of 19 items passed, 369 s
   PASS  corners      12 of 12 items passed, 372 s
   PASS  slack        39 of 39 items passed, 373 s
   PASS  lvs          11 of 11 items passed, 909 s
   PASS  clocks       16 of 16 items passed, 1085 s
   PASS  constrained  19 of 19 items passed, 1085 s
   PASS  sdc          21 of 21 items passed, 1085 s
   PASS  exceptions   3 of 3 items passed, 1085 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  power        4 of 4 items passed, 1160 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1539 s
   PASS  rtl          7 of 7 items passed, 1911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` had run in the same clone before the own checks and wrote
every hand-off view into ``build/views`` (GDS, LEF, Liberty and SPEF at
both corners, netlist, both hand-off SDCs, scan table and scan DEF).
``signoff/pending`` is empty.

CI (``.ci/run``, 9 steps) passed on a clean clone of commit ``730291b``,
which holds the new mutant phase of the testbench, in about 15 minutes.

6 Open and not checked
======================

- The mutant run of L6 left three survivors: number 14 (number 13 of L4,
  segment A at length 2, answered by a proof in ``mutant_13.rst``), 11
  (the regressor level of channel 1's near group with one bit of 512
  changed) and 106 (one bound of the tap selector's near-peak rule held
  true). The last two came with the RTL changes after freeze.
- ``make views`` ran in the clean clone before the own checks and built
  every view. The Liberty comparison of its models is the check above.
- The enable net ``en_q_ch1`` has a transition of up to 1.25 ns at the slow
  corner, inside the library limits that the sign-off electrical check
  applies.

7 Bench and power record on the release layout
==============================================

The testbench gained new phases after the release (the porch-level phase
of ``mutants_2.rst``, and phases that reach the LMS accumulator's range
ends, the estimator sum's ceiling and the vertical line count's ceiling),
and the power check now averages over the steady window of the
specification, section 8.5. The layout, its views and the release commit
of the layout stay as they are. Run B1 is ``signoff run
signoff/lufira_gcr.toml --only bench,gatesim,coverage,mutants,power
--record -j 8`` in a clean clone of commit ``c9a2a47``, whose ``make
final`` rebuilt L6 with the same MD5 sums of the final DEF and netlist.
Its verdict lines follow::

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 54 s
           note: 8 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 494 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 137800 to 271138 ns of the run's 308579
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 692 s
           note: survivor 14 (all): rtl/gcr_segment.sv:56: u_ch0.u_filter.u_seg_a.length[0] stuck at 1 in 'length > 8'd2', in the logic of u_ch0.u_filter.u_seg_a.use_ram (Yosys's $gt, pin A, bit 0 of 8)
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_ksps=1.485e+05 bench_steady_from_ns=1.378e+05 bench_steady_to_ns=2.7114e+05 power_mw=133.4
   SIGNOFF PARTIAL lufira_gcr (not signed off): 5 passed; not applicable: record; not run: lock, design, size, ...

``runs/signoff.csv`` holds B1's four figures, with the other figures of
the release run unchanged. The table compares B1 with the release run.

=========================  ===================  ===================
Figure                     L6 release run       B1
=========================  ===================  ===================
power, typical             113.2 mW, whole run  133.4 mW, field 1
lines, branches            99.6%, 99.0%         99.9%, 99.7%
mutants caught             28 of 30             29 of 30
control mutants caught     19 of 20             20 of 20
=========================  ===================  ===================

B1's mutant check proved mutant 94 equivalent and drew another in its
place. The same proof needs nearly all of its CPU limit, and in other
runs it stayed undecided and the mutant counted as a survivor, which
``mutant_94.rst`` records. The power by unit
and kind is in ``power_baseline.rst``. Coverage now misses only the
negative saturation of the video output, which cannot be reached, and the
scan-mode bypass of the reset synchronizer. ``signoff/pending`` now lists
``mutant-94`` and ``status-line-start`` (README, Closed and open).

Run G2 is ``make signoff SIGNOFF_FLAGS="-j 8"`` in the same clone at
commit ``eb296c4``, after ``make views``. The flow redid only the GDS
merge, and the sign-off command gave ``SIGNOFF PASS lufira_gcr: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``, with the
record check at 18 of 18 against ``runs/signoff.csv``. Every own check of
the target passed, among them the new ones: ``WINDOW PASS``, ``POWER
PASS: 133.399 mW in 211310 instances``, ``FAULT PASS: 39 of 39 damaged
inputs rejected`` and the status run as a listed miss. At the window's
power the static IR drop is 0.135% (1.62 mV) and the worst
electromigration item 0.210 of its limit. Its mutant check proved mutant
94 equivalent (20.29 s), 29 of 30 and 20 of 20.
