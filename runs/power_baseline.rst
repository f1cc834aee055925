.. ==========================================================================
.. power_baseline.rst : run B1, release layout power by unit and kind
.. ==========================================================================

Run B1: power baseline of the release layout
============================================

1 Run
=====

Run B1 is the sign-off command's run of ``bench``, ``gatesim``,
``coverage``, ``mutants`` and ``power`` with ``--record -j 8`` on the
release layout L6, in a clean clone of commit ``c9a2a47`` with an empty
build folder. ``make final`` in that clone rebuilt L6 with the same MD5
sums of the final DEF and netlist as the release build. Power is now the
average over the steady window of the workload run, field 1, from
137,800.5 to 271,138.0 ns (the specification, section 8.5). The release
run of L6 averaged it over the whole run, 0 to 308,579 ns. The verdict
lines of B1 follow::

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  power        4 of 4 items passed, 494 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 137800 to 271138 ns of the run's 308579
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 692 s
           note: survivor 14 (all): rtl/gcr_segment.sv:56: u_ch0.u_filter.u_seg_a.length[0] stuck at 1 ...
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_ksps=1.485e+05 bench_steady_from_ns=1.378e+05 bench_steady_to_ns=2.7114e+05 power_mw=133.4

The window raises the figure from 113.2 mW to 133.4 mW. The whole run
also held the reset, the register set-up and the register checks at its
end, during which the samples stop and the filters' gated flops and the
segment SRAMs rest.

2 Method
========

``make power-units`` (``scripts/power_units.py``) reads the per-instance
report of the power check (``power/instances.tsv``) with the routed
netlist and the typical Liberty. It places each instance in a unit by its
hierarchical name, or by connectivity where the flow named it, and in a
kind by its function and clock path. It fails when an instance can't be
placed, when the report and the netlist disagree, or when the kinds miss
``power_mw`` or the SRAMs miss ``macro_power_mw`` by more than 0.05 mW,
and ``make power-units-fault`` rejects 39 damaged inputs. The rules are
described in ``tests/power/README.rst``. Both runs passed: ``POWER PASS:
113.245 mW in 211310 instances`` on the release run and ``POWER PASS:
133.399 mW in 211310 instances`` on B1.

3 By kind
=========

The table gives each kind on the whole run of the release sign-off and
on the window of B1, in mW.

====================  =======  ==========  ==========  =======
Kind                  Cells    Whole run   B1 window   Change
====================  =======  ==========  ==========  =======
flops, every cycle    5,564    36.422      37.781      +1.359
flops, gated          4,886    22.993      29.133      +6.140
clock tree            1,836    21.547      22.804      +1.256
clock gates           30       0.172       0.189       +0.017
SRAMs                 8        20.547      27.384      +6.837
repair buffers        13,246   2.584       3.253       +0.669
other logic           185,740  8.978       12.855      +3.877
all                   211,310  113.245     133.399     +20.154
====================  =======  ==========  ==========  =======

The sums equal the check's own figures on both runs: the flops equal
``sequential_power_mw`` (66.915 mW in B1), the clock tree with the clock
gates equals ``clock_power_mw`` (22.993 mW), and other logic with the
repair buffers equals ``combinational_power_mw`` (16.107 mW).

4 By unit
=========

The table gives each unit on both runs, in mW, and the window's split of
the unit into flops, clock tree and gates, SRAMs and logic with repair
buffers.

=================  =======  =====  ==========  =========  =====  =========  =====  ==========
Unit               Cells    Flops  Whole run   B1 window  Flops  Clock      SRAMs  Logic and
                                                                 and gates         repair
=================  =======  =====  ==========  =========  =====  =========  =====  ==========
ch0 filter         30,579   1,782  29.753      38.685     14.40  5.13       13.62  5.54
ch1 filter         30,182   1,782  29.725      38.807     14.98  4.11       13.63  6.09
ch0 estimator      4,328    698    6.473       6.784      5.07   0.83       0.07   0.82
ch1 estimator      4,357    698    6.628       6.987      5.14   0.96       0.07   0.82
ch0 LMS tracker    9,681    781    1.851       2.143      0.86   0.21       0      1.08
ch1 LMS tracker    9,747    781    1.933       2.281      0.80   0.14       0      1.33
ch0 placement      881      230    1.583       1.678      1.56   0.11       0      0.00
ch1 placement      897      230    1.552       1.645      1.57   0.07       0      0.00
ch0 sync detector  768      83     0.670       0.684      0.56   0.05       0      0.08
ch1 sync detector  775      83     0.644       0.659      0.56   0.02       0      0.08
ch0 channel top    149      33     0.381       0.402      0.28   0.01       0      0.11
ch1 channel top    150      32     0.378       0.403      0.30   0.00       0      0.11
selector           17,009   2,635  20.613      21.164     17.17  3.95       0      0.05
register file      2,864    477    3.495       3.498      3.24   0.26       0      0.00
register port      511      121    0.464       0.478      0.42   0.06       0      0.00
top level          6        4      0.016       0.016      0.02   0          0      0
shared clock tree  367      0      7.085       7.085      0      7.09       0      0
physical cells     98,059   0      0.000       0.000      0      0          0      0
=================  =======  =====  ==========  =========  =====  =========  =====  ==========

The flops of the filters sit behind the ``en_q`` gates, which are open in
93% of the window's cycles, so they take 8.0 to 8.4 uW each against 6.5
to 9.3 uW for a flop clocked every cycle. The LMS trackers' gated flops
take 0.54 and 0.62 uW each. Each segment SRAM takes 4.5 mW in the window
and each estimator SRAM 0.07 mW.

The selector's 2,635 flops are clocked in every cycle and take 17.2 mW,
while the selector works in 8.0% of the window's cycles and in 0.13% of a
1125-line field (the specification, section 8.5). The estimators' 698
flops each, the register file's 477 and each placement unit's 230 are
also clocked in every cycle, at 6.8 to 7.4 uW each, while their own
activity is a few percent of the window or less. These ungated flops and
the clock tree that feeds them are where the power can be recovered.

5 Against the whole-run reading
===============================

A whole-run reading of a clean ``make signoff`` at commit ``8da9b4a``
gave 113.2 mW, flops
59.4 mW (10,450 flops), clock tree 21.6 mW (1,836 cells), SRAMs 20.6 mW
(3.4 mW per segment, 0.05 mW per estimator), other logic 9.6 mW and
repair buffers 2.0 mW, and by unit the selector's 2,635 flops 16.6 mW,
each filter 11.5 to 12.0 mW of flops, each estimator 4.9 mW, the register
file 3.2 mW and each placement unit 1.5 mW. The script's sums on the release
run's report, which has the same figures, agree with it within 0.06 mW
where the classes are the same. The flops give 59.416 mW for 10,450
flops, and the 1,836 clock tree cells give 21.547 mW (21.720 mW with the
clock gates, which is ``clock_power_mw``). The SRAMs give
20.547 mW (3.41 and 0.05 mW each), the selector's flops 16.622 mW, and
the filters' flops 11.474 and 11.946 mW. The estimators' flops take 4.872
and 4.897 mW, the register file's 3.236 mW, and the placement units'
1.469 and 1.479 mW. Repair buffers and other logic differ in their split
but not in their sum (11.562 mW). The script counts the 2,093 ``fanout``
buffers that the flow's repair inserted (0.569 mW) as repair buffers,
which gives 2.584 and 8.978 mW. Counted as other logic they give 2.015
and 9.547 mW. The flops of the LMS trackers average 0.88 and 0.85 uW each
(0.685 and 0.664 mW for 781 flops), and their 720 gated flops alone take
0.40 and 0.36 uW.

6 Not covered
=============

The activity comes from a zero-delay simulation, so glitch power is left
out, and the figures are at the typical corner only. The window is one
field of the bench's short test field with one seed. Its estimator,
selector and placement activity is 62.5 times that of a 1125-line field,
which the power figure therefore overstates. That share was derived
(section 8.5 of the specification), and a real field was not simulated.
The script does not compare the netlist with the DEF. 4,214 logic and
repair cells (0.45 mW) that reach registers of several units, among them
the trees of ``scan_en`` and of the core reset, are placed in the unit
with the most registers reached.
