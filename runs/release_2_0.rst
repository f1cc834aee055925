.. ==========================================================================
.. release_2_0.rst : runs H0 to H6, L7, G4 to G6, release 2.0 with unit gates
.. ==========================================================================

Release 2.0: unit clock gating on a new layout with spare cells
===============================================================

1 Change
========

Release 2.0 is a new layout of the block with the function, outline, pins
and pin order of release 1.1. Its RTL folds in release 1.1's correction
(``STATUS`` at the line start) and gates the clock of the units that stand
idle for most of a field: the tap selector, each estimator's schedule and
read-modify-write stream, each placement unit and the register file, six
gates in all (the specification, unit clock gating). The plan was reviewed
before the RTL was merged (the design review, rows G1 to G16), and the
review moved the unit gates' test enable from ``scan_mode`` to
``scan_en`` so that capture tests the enables. The layout adds spare
cells for a metal-only change, decap before detailed routing, and a
transition bound on the data nets.

The table gives the unit gates with the flops behind each, from synthesis.
The LMS trackers' ungated flops, the sync detectors and the channel tops
work on every sample (``en_q``, 92.8% of the cycles) and stay ungated: a
gate would save at most 7% of their 1.0 to 2.3 mW. The correlator of
each estimator (365 flops) changes in nearly every sample and an
estimate's first lags read the line before, so it stays on the free clock.

=========================  =====  ===========================================
Gate                       Flops  Open while
=========================  =====  ===========================================
``u_sel.u_cg_unit``        2,635  a request stands or a service runs
``u_chC.u_est.u_cg_unit``  334    a line start, a stream stage, a selector
                                  request or read, a host read
``u_chC.u_place.u_cg_unit`` 230   a command, a result, an estimate step, a
                                  hold
``u_regs.u_cg_unit``       477    a bus access, a command or counting pulse
=========================  =====  ===========================================

Synthesis gives 101,791 cells by the sign-off count, with 10,452
registers (release 1.1: 101,390 and 10,450). The two new registers are each estimator's ``sel_corr_q``,
which had no load before and was swept, and now feeds its gate's enable.

2 Gate check
============

``make gate-check`` runs the twelve bench runs and the status run in the
simulator with the unit gates opened by a stand-in cell
(``tests/gating/open_clock_gate.sv``) and a monitor written from the
synthesized netlist (``scripts/gate_check.py``). The monitor takes every
flop whose clock is a unit gate's output, 4,240 in all, and at each edge at
which that gate's enable is low, compares the group's registers with their
values before the edge. The fault run takes each enable one cycle late. The
table gives both, on the RTL of this release::

   gate                         closed cycles  with a change
   u_ch0.u_est.u_cg_unit              1272355              0
   u_ch0.u_place.u_cg_unit            1129611              0
   u_ch1.u_est.u_cg_unit              1259599              0
   u_ch1.u_place.u_cg_unit            1133950              0
   u_regs.u_cg_unit                   1334566              0
   u_sel.u_cg_unit                    1309363              0
   GATE CHECK PASS: 6 groups, 13 runs

   late enable, workload run:     44214 / 46426 / 42506 / 46426 / 49023 / 45926
   closed cycles, with a change:     32 /     4 /    32 /     4 /   119 /     6
   GATE CHECK FAULT PASS: 6 groups, 1 runs

The status run reads 0 of 1216 differing (``make status-listed``), so the
``status-line-start`` row left ``signoff/pending``. The equivalence tool
proved the first gated layout (H0) equal to the gated RTL from reset, with
``scan_en`` and ``scan_mode`` at 0 (``make equivalence``, exit 0).

No mutant of the sign-off draw lies on a gate enable. An enable stuck at 1
only clocks a unit that would not change, which the mutant check replaces
by its own proof, and one stuck at 0 stops a unit, which the bench sees.
The draw moved with the edited lines of the register file, and a new
survivor came in: mutant 28, bit 8 of ``EST_DONE`` stuck at 0, which needs
256 estimates and so no run of the block reaches. The register file's
counter bench (``tests/units``, ``make reg-file-counters``) counts all
eight event counters to saturation and fails on that mutant at 256 pulses.
Mutant 14 survives as before, and mutant 94 stays in its 'tool:' row.

3 Layout runs
=============

Runs H0 to H6 were built one change at a time, each from a copy of the
sources in a folder of its own, with the flow's own timing
(``make check-flow``). H0 is the gated RTL before the review with release
1.0's flow, and H1 the reviewed RTL with the same flow.

=====  =================================  ==========  =========  ========  ===========
Run    Change                             WNS (ns)    Hold (ns)  Overflow  Area (mm2)
=====  =================================  ==========  =========  ========  ===========
H0     gated RTL, release 1.0's flow      +0.286      +0.057     2         2.195
H1     reviewed RTL (``scan_en``)         +0.120      +0.016     1         2.194
H2     gates at their flops' centroid     +0.212      +0.030     2         2.190
H3     data transition bound 0.35 ns      +0.293      +0.037     1         2.358
H4     spare cells and decap              +0.321      +0.051     1         2.369
H5     rows from a routing-cell edge      +0.522      +0.053     0         2.391
H6     gates held after legalizing        +0.313      +0.059     0         2.391
=====  =================================  ==========  =========  ========  ===========

Every gated layout before H5 overflowed by one or two Metal2 tracks in the
global routing cell at x 295.2 to 302.4 um, which the 300 um keep-out edge
cuts to the 2.4 um east of it (4 tracks). Release 1.0 moved the router's
grid by ``-grid_origin`` to put a cell edge on the keep-out edge, but the
same cell overflowed with and without it, so that option moves only the
saved guides. The rows east of the keep-out now start at 302.4 um, the next
cell edge, and the sliver carries wires alone.

In H2 a later step moved the channel 0 placement gate 194 um from its
flops again, although its enable had 1.7 ns of slack; H6 holds the gates
after they are legalized. H5's larger setup figure comes from a gate
position that H6 no longer has, and both meet timing.

Run B2 took the sign-off command's power, slack, electrical and clocks
checks on H0's layout, built again in a clone of commit ``36084f1`` with
the same DEF: 102.45 mW, setup +0.362 ns and hold +0.053 ns. Run B3 took
power, slack and electrical on H6: 105.09 mW, setup +0.382 ns and hold
+0.052 ns. The transition bound, the spares and the decap cost 2.6 mW. L7 is H6 built from the committed flow in the project's build
folder, with the same DEF (MD5 ``e2c5f394``).

4 Clock tree
============

Each unit gate is moved to the centroid of the flops it clocks before the
tree is built (``flow/cts_gates.tcl``), legalized and held. The table gives
the distance from each gate to that centroid before and after the move in
L7, and the mean distance of its flops from the centroid.

=========================  =====  ========================  ===========
Gate                       Flops  Before / after move (um)  Flops' mean
=========================  =====  ========================  ===========
``u_ch0.u_est``            334    48.2 / 3.8                127
``u_ch0.u_place``          230    60.2 / 4.2                242
``u_ch1.u_est``            334    131.8 / 2.1               146
``u_ch1.u_place``          230    17.0 / 5.9                242
``u_regs``                 477    60.2 / 7.2                160
``u_sel``                  2,635  148.7 / 2.1               343
=========================  =====  ========================  ===========

The tree builder needed no new option. Every net below a unit gate drives
at most eight pins, and the worst transition below a unit gate is 0.175 ns
at the slow corner with the router's parasitics (H6). The table gives the
``core_clk`` tree of release 1.0 (L6, run G3) and of release 2.0 (G4), both
from ``make clock-tree`` on the sign-off extraction at the slow corner.

======  =======  ======================  =====  ===========  ==========  =====  =======  =====
Run     Corner   Insertion delay (ns)    Skew   Port spread  Worst slew  Depth  Buffers  Gated
                 min / mean / max        (ns)   (ns)         (ns)                        flops
======  =======  ======================  =====  ===========  ==========  =====  =======  =====
L6      slow     2.041 / 2.181 / 2.299   0.259  0.166        0.241       10-13  1,814    47.1%
G4      slow     1.984 / 2.157 / 2.238   0.254  0.127        0.202       9-13   1,867    87.5%
L6      fast     0.849 / 0.910 / 0.949   0.100  0.078        0.105       10-13  1,814    47.1%
G4      fast     0.828 / 0.907 / 0.935   0.107  0.059        0.094       9-13   1,867    87.5%
======  =======  ======================  =====  ===========  ==========  =====  =======  =====

The SRAM clock pins lead the mean register arrival by 0.458 to 0.597 ns at
slow (planned 0.5 ns; L6 0.480 to 0.613). Every pin of both trees is within
the 0.30 ns limit in both modes and at both corners, and the typical
clock-pin slew is 105 ps (sign-off, limit 150 ps). The table gives the
slack and the transition at each unit gate's enable (``GATE`` pin) in ns,
on G6's sign-off extraction with the functional constraints. It was written
by ``make enable-nets``, which times the gates beside the enable nets and
fails on a missing gate, a negative slack or a transition over the bound of
section 5.

=================  ==========  =========  =========  ==========  =========  =========
Gate               Slow setup  Slow hold  Slow slew  Fast setup  Fast hold  Fast slew
=================  ==========  =========  =========  ==========  =========  =========
``u_sel``          2.978       1.731      0.089      4.814       0.672      0.034
``u_regs``         0.896       1.518      0.080      4.006       0.601      0.030
``u_ch0.u_est``    1.684       1.371      0.108      4.330       0.551      0.041
``u_ch1.u_est``    1.800       1.585      0.096      4.360       0.624      0.036
``u_ch0.u_place``  0.783       1.475      0.198      3.992       0.576      0.074
``u_ch1.u_place``  2.277       1.183      0.139      4.567       0.468      0.055
=================  ==========  =========  =========  ==========  =========  =========

The slow figures equal those of an earlier timer session on G4, whose
script was not kept. With a 0.1 ns maximum delay to the enable of ``u_ch0.u_place``
on top of the functional constraints (``make enable-gates-fault``), the
check fails on that gate's setup (-5.367 ns) and on no other gate. The
typical corner and mode shift are not run for the gates.

5 Enable nets
=============

The repair after the tree bounds every data net of both clocks to 0.35 ns
at the slow corner (``DATA_SLEW_LIMIT``, ``flow/cts_repair.tcl``). At the
slow corner with a 0.20 ns clock-pin slew, the setup time of the scan
flops' D, SCD and SCE pins grows by 0.33 to 0.35 ns for each ns of input
slew, and that of the clock gate's GATE pin by 0.37 to 0.38 ns. The bound
is the slew at which the most sensitive of these loses 2% of the period
(0.125 ns), the rule by which the specification sets the clock limit: 0.352
ns at GATE, 0.381 ns at the flops. It lives in the flow's constraints only,
and the sign-off constraints are unchanged. It added about 12,400 buffers
and inverters (H2 to H3), 0.168 mm2 of cells. The table gives the
enable-net report (``make enable-nets``) at the slow corner.

=============  ======================  ======================  =====================
Group          Setup (ns), L6 / G4     Hold (ns), L6 / G4      Slew (ns), L6 / G4
=============  ======================  ======================  =====================
en_q_ch0       0.919 / 0.891           0.664 / 0.471           1.016 / 0.247
en_q_ch1       0.874 / 0.824           0.975 / 0.411           1.248 / 0.246
broadcast_ch0  0.880 / 0.804           0.445 / 0.532           0.312 / 0.283
broadcast_ch1  0.836 / 0.685           0.507 / 0.442           0.308 / 0.301
error_sign_ch0 0.775 / 0.914           0.359 / 0.281           0.176 / 0.148
error_sign_ch1 0.842 / 0.773           0.449 / 0.353           0.143 / 0.135
y_fanout_ch0   0.914 / 0.769           0.465 / 0.487           0.261 / 0.173
y_fanout_ch1   0.966 / 0.644           0.600 / 0.541           0.382 / 0.172
sample_en      2.394 / 2.424           0.460 / 0.404           0.332 / 0.120
=============  ======================  ======================  =====================

Every group meets the bound at the slow corner, and no exception covers any
of them (``ENABLE NETS PASS`` at both corners). Broadcast channel 1 stands
at 0.301 ns.

6 Spare cells
=============

Release 1.1's change took a cone of 182 gates and 14 repair buffers, no
register (run E1). Its rarer kinds are built from common ones (and2 from
nand2 and inv, or2 from nor2 and inv, the inverted-input kinds with an
inv, a21o from a21oi and inv, or4 from nor4 and inv), which needs 206
gates of twelve kinds and 14 buffers. The cone lay within a box of 495 by
352 um, and a spare may lie up to 100 um outside it, so one change reaches
about 700 by 550 um. Clusters stand on a grid of 11 columns by 7 rows over
the core (about 200 by 207 um apart), so any such reach in the logic holds
at least six clusters, and each cluster carries a sixth of the need,
rounded up, and one flop. Grid points within 20 um of an SRAM or the
keep-out get none, which leaves 55 clusters.

=================  ===========  =======
Cell               Per cluster  Total
=================  ===========  =======
``inv_1``          7            385
``a22oi_1``        7            385
``nand2_1``        5            275
``o21ai_1``        5            275
``nor2_1``         4            220
``a21oi_1``        3            165
``nand3_1``        2            110
``a221oi_1``       2            110
``nand4_1``        1            55
``nor3_1``         1            55
``xor2_1``         1            55
``nor4_1``         1            55
``buf_2``          3            165
``dfrbpq_1``       1            55
tie cells          15           825
=================  ===========  =======

Inputs are tied through tie cells of at most eight loads, and outputs are
open. Gates and tie cells are ``dont_touch``. The flops are left free,
since a ``dont_touch`` flop stops the tree builder, and are clocked by
``core_clk`` so that no register is unclocked; their D is tied low. They
join no scan chain, and the scan flush counts them apart. The 3,190 spare
cells take 29,139 um2 and 0.56 mW in the window. ``flow/spares.tcl`` writes
their table (name, master, place) into the flow's reports as
``4_spare_cells.txt``, and the integration notes list the mix.

7 Decap
=======

Decap cells placed as fill after routing break rule M1.b. Placed before
detailed routing (``flow/decap.tcl``: the grid's drop, ``insert_decap``,
supply connection), the router sees their Metal1 and the kit's DRC passes.
The target is 500 pF, about the charge the block switches in one cycle
(133 mW over 1.2 V squared and 160 MHz is 580 pF). The first run with decap
(D1, decap alone, 14,062 cells) and H6 (14,119 cells, 161,698 um2) each
passed the sign-off DRC, rule M1.b included::

   PASS  drc          3 of 3 items passed, 2535 s      (D1)
   PASS  drc          3 of 3 items passed, 2358 s      (H6)
         note: density was not checked

Decap is kept. Its size is not taken from a dynamic drop analysis.

8 Sign-off
==========

Run G4 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone
of commit ``91add13`` in a folder beside the project, with an empty build
folder and an empty environment but for the tool paths. It rebuilt L7 with
the same DEF (MD5 ``e2c5f394``) and netlist, and the sign-off command
passed with the lock compared::

   PASS  bench        16 of 16 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        39 of 39 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 393 s
   PASS  lvs          11 of 11 items passed, 1138 s
   PASS  power        4 of 4 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2824 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=105.09 period_ns=6.25 setup_slack_ns=0.38177 hold_slack_ns=0.052488
   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed but one: ``views-lef-compare`` compared the whole
LEF with release 1.1's and failed on the pins' antenna lines, which follow
the new routing (1,279 lines in each, other values and layers). Every other
line was equal. The target now leaves the antenna lines out, at commit
``1d87fb7``, and run again in G4's build it passes::

   views-lef-compare: release 2.0's LEF equals release 1.1's, 1444 lines
   (51a13d98e64199a06cfeccf51ebf9e6e), but for the antenna lines (1279 against 1279)
   caught  views-lef-compare fault: a LEF with one pin rectangle moved by 0.48 um differs

Run R4 is the sign-off command with ``--release -j 8`` on G4's build, in a
folder of its own: ``SIGNOFF PASS lufira_gcr: 30 passed``, with the record
check comparing the figures that G4 wrote (18 of 18). Run G5, ``make
signoff`` on a clean clone of ``1d87fb7``, rebuilt the same layout and passed
29 checks, and failed the record check alone::

   FAIL  record       14 of 18 items passed, 0 s
         fail power_mw: 105.09, recorded as 133.4 (within 2.67)
   SIGNOFF FAIL lufira_gcr (not signed off): 29 passed; failed: record

At that commit ``runs/signoff.csv`` still held release 1.x's figures. G4's
figures were committed after it (``314b427``), and R4 compares them and
passes. Every own check of G5 passed, the LEF comparison included::

   views-lef-compare: release 2.0's LEF equals release 1.1's, 1444 lines
   (51a13d98e64199a06cfeccf51ebf9e6e), but for the antenna lines (1279 against 1279)
   GATE CHECK PASS: 6 groups, 13 runs

Run G6 is ``make signoff SIGNOFF_FLAGS="-j 8"`` on a clean clone of
``09585e7``, with G4's figures committed. It rebuilt L7 with the same DEF
and gave ``SIGNOFF PASS lufira_gcr: 30 passed`` (record 18 of 18, lock
included), and every own check passed (``make signoff`` exit 0).

The power goal of 110 mW is met with 4.9 mW to spare (``goals`` 3 of 3).
The IR drop is 0.133% (1.59 mV) at the window's power, and the worst
electromigration item is 0.176 of its limit (``make em-check``). Coverage
is 99.9% of lines and 99.5% of branches, and the mutants 28 of 30 and 19 of
20 in control logic.

9 Power by unit
===============

``make power-units`` on release 1.1's sign-off run (G3) and on release
2.0's (G4), over the window of the specification, section 8.5, in mW.

=================  =======  =======  =======
Unit               1.1      2.0      Change
=================  =======  =======  =======
ch0 filter           38.69    40.50    +1.81
ch0 estimator         6.78     4.99    -1.79
ch0 LMS tracker       2.14     2.20    +0.06
ch0 placement         1.68     0.01    -1.67
ch0 sync detector     0.68     0.69    +0.01
ch0 channel top       0.40     0.47    +0.06
ch1 filter           38.81    40.77    +1.97
ch1 estimator         6.99     5.15    -1.84
ch1 LMS tracker       2.28     2.46    +0.17
ch1 placement         1.65     0.01    -1.64
ch1 sync detector     0.66     0.75    +0.09
ch1 channel top       0.40     0.46    +0.06
selector             21.16     2.03   -19.14
register file         3.50     0.01    -3.49
register port         0.48     0.49    +0.01
top level             0.02     0.02    +0.00
shared clock tree     7.09     3.52    -3.57
spare cells           0.00     0.56    +0.56
physical              0.00     0.01    +0.01
all                 133.41   105.09   -28.32
=================  =======  =======  =======

The same windows by kind, in mW:

====================  =======  =======  =======
Kind                  1.1      2.0      Change
====================  =======  =======  =======
flops, every cycle      37.78    10.53   -27.25
flops, gated            29.13    31.29    +2.15
clock tree              22.81    16.66    -6.16
clock gates              0.19     0.20    +0.01
SRAMs                   27.38    27.39    +0.00
repair buffers           3.25     6.12    +2.86
other logic             12.86    12.91    +0.06
all                    133.41   105.09   -28.32
====================  =======  =======  =======

The gated units fall as planned: the selector from 21.16 to 2.03 mW, each
estimator by 1.8 mW, the placement units and the register file to almost
nothing, and the shared tree by 3.6 mW. A closed flop takes 0.01 uW and a
selector flop 0.56 uW, open in about 8% of the window. The plan's estimate
of 106 to 110 mW was pessimistic, because it took 0.55 uW for every gated
flop. Against that, the filters rose by 1.8 and 2.0 mW and the repair
buffers by 2.9 mW, from the data transition bound (section 5), and the
spares add 0.56 mW.

10 What failed on the way
=========================

- With the gates in the RTL, all twelve runs of the sign-off bench failed
  (wrong register reads and video off by one LSB). That simulator starts
  the reset low with no edge, so a flop with an asynchronous reset is
  cleared only on a clock edge, and a closed gate gave it none. Every unit
  enable is now also high during reset, and the bench passes. The
  four-state simulator had passed the same RTL.
- The first stand-in gate for the gate check opened every gate in the
  block, the filters' and LMS trackers' too, whose registers have no enable
  of their own, and broke the workload. It now opens only the unit gates.
- The first late-enable fault passed the define on the simulator's command
  line, which a cached build ignored, and missed every group. The fault's
  monitor now defines it in its own copy of the file.
- The power by unit script rejected the spare cells as unplaced, and the
  scan flush required the spare flops on a chain. Both now take the spares
  as such.
- The placement and selector proofs of mutant 94 and the placement hold did
  not elaborate with the gate in the units; they now read an open model of
  the gate cell.
- The clock tree fault, a 0.20 ns limit, no longer failed on the gated
  tree (worst 0.194 ns in H6 with the router's parasitics); it is now
  0.15 ns.
- Overflow in every gated layout until H5 (section 3).

11 Not covered
==============

- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times against a real field, and IR
  drop is static.
- The decap size is a charge estimate, not a dynamic drop result.
- The spare cells were not used in a trial change, and the ECO stages in
  ``eco/`` still add base-layer cells.
- ``scan_en``'s own timing is checked in neither mode, since both hold it
  by case analysis.
