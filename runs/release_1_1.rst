.. ==========================================================================
.. release_1_1.rst : run E1, the functional ECO of release 1.1
.. ==========================================================================

Run E1: release 1.1, STATUS at the line start
=============================================

1 The miss and the patch
========================

The status run of the testbench (``+test=status``) reads every status and
placement register of both channels after the first and the second sample
of lines 1 to 19. On release 1.0 (run L6) 10 of its 1216 reads differ from
the model, each of them ``STATUS`` right after the first sample of a line
where an estimate starts, changes pass or ends::

   BENCH FAIL: status registers differ from the model in 10 of 1216 reads
   (line/lag/channel/address, read, model): 4/0/0/10 0001 0003 ...

The estimator's phase register takes a line start only with the line's
second sample, since ``line_start`` stands from the first sample to the next
and the register updates under the sample enable. The specification
(status and counters) now states that the running bit and the pass field
change with the sample that starts a line, as the model has it, and that
release 1.0 changes them one sample later. The interface description
(``STATUS``) says the same.

``eco/status_line_start.patch`` changes ``rtl/gcr_estimator.sv`` alone: the
status outputs read the phase and pass that the pending line start gives,
computed from the phase register, ``line_start``, ``eligible``,
``abandon`` and ``pass_end``. The phase register and all that it drives
are unchanged, and no register is added. On the patched RTL the status run
reads 0 of 1216 differing, and the twelve sign-off runs pass unchanged.

2 The cone
==========

``make eco-synth`` synthesizes the patched copy with the release's script
and settings (4 threads): 101,398 cells against the release's 101,479.
Synthesis restructures logic far from the change, so the cone finder
(``eco/cone.py``) compares the two netlists by function. It simulates
both, and the routed release netlist, on the same 262,144 random values of
every register, macro output and input port, and compares the 33,478
inputs of registers, macros and output ports::

   changed inputs: 3
     reg u_regs.bus_rdata[1] D: differs in 66 of 262144 patterns
     reg u_regs.bus_rdata[2] D: differs in 41 of 262144 patterns
     reg u_regs.bus_rdata[3] D: differs in 40 of 262144 patterns
   patch cells (cells_added before placement repair): 182
   layout nets reused: 191
   nets whose pins change (nets_rerouted estimate): 580
   old cone left dead (cells_removed estimate): 119

The changed registers are the register file's read data bits 3 to 1, which
``STATUS`` feeds. The patch is the patched netlist's cone of those inputs
above the nets that the routed layout already has. A layout net is reused
only if it is no more than one gate level deeper than the patched
netlist's net of the same value. A first version reused the shallowest
equal net regardless of depth and gave a cone of 162 cells that reached a
reused net 4.2 ns into the sync detector's lag logic; its slow-corner
setup was -3.65 ns.

The bounds of the configuration's goals come from these figures before the
run: ``cells_added`` at most 209 (the 182 cells and 15% for repair buffers,
diodes and ties, above the 11.6% that the release's own repair added to
its synthesized cells), ``cells_removed`` at most 119, ``cells_moved`` 0,
and ``nets_rerouted`` at most 1160 (twice the 580 nets whose pins change,
since the router moves neighbours' wires too).

3 The stages
============

``make eco`` runs the stages of ``eco/`` on the routed release database
(``6_final.odb`` of ``make final``) in the stock flow's environment, each
saving its database in ``build/eco/orfs/results/ihp-sg13g2/lufira_gcr/eco``,
and then the flow's final report (extraction, DEF, netlist) and GDS steps.
The table gives each stage's figures (its ``reports/.../eco/*.txt``).

=========================  =================================================================
Stage                      Figures
=========================  =================================================================
``eco_patch.tcl``          3 register inputs moved, 182 cells added, 119 removed, 461 nets touched
``eco_place.tcl``          182 cells placed, 113,125 cells locked, largest legalization move 16.1 um
``eco_route.tcl``          461 nets rerouted (279 had wires), 0 unrouted, 0 antenna violations
``eco_repair.tcl``         router's setup slack 0.234 ns before; 14 buffers added, 3 cells resized, 1 moved
``eco_route.tcl``          30 nets rerouted, 0 unrouted, 0 antenna violations, 0 DRC
``eco_fill.tcl``           98,031 fill cells, 211,360 instances
=========================  =================================================================

The new cells start at the mean of their drivers' and loads' places and
move there over 40 rounds, so that a chain of new cells spreads between its
ends. With the centroid of the placed neighbours alone, run E1's first
version had 0.11 pF nets out of minimum-size gates and -1.68 ns of setup.
The router's own timing read the repaired path 0.24 ns better than the
sign-off timing, so the repair aims at 0.35 ns (``ECO_SETUP_MARGIN``). Its
repair sizes every cell of the design together unless told to change only
cells of failing paths: without that it resized 7,033 cells and removed
2,195 buffers in one try, and the stage now passes the option.

L6 has no spare cells, so a metal-only ECO is not possible on this base.
The ECO adds 196 base-layer cells (182 of the cone and 14 repair buffers)
and removes 119, with fill placed again around them.

4 Frozen check
==============

The configuration's ``[frozen]`` table starts from the release DEF and
keeps ports, pins, pin order, outline, placement and the clock tree. The
119 removed gates of the old cone are its exceptions, written by
``eco/frozen_except.py`` from the cone finder's estimate, and ``make
eco-frozen-except`` passes only while the list, the estimate and the patch
stage's removed cells agree (its fault run drops one name). Lines of run
R2::

   PASS  frozen       7 of 7 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass placement: 0 changes
        pass clock_tree: 0 changes
        pass listed: 0 frozen.except names that match no change
   figures: cells_added 196, cells_removed 119, cells_resized 2, cells_moved 0, nets_rerouted 679

5 Timing
========

The table compares the sign-off command's slack of release 1.0 (run L6)
with that of release 1.1 (run R1), and the flow check's figures
(``make check-flow`` on L6 and ``make eco-check-flow`` on E1).

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
setup, slow corner (sign-off)   +0.496 ns       +0.187 ns
hold, fast corner (sign-off)    +0.049 ns       +0.048 ns
setup, slow (flow check)        +0.515 ns       +0.085 ns
hold, fast (flow check)         +0.041 ns       +0.041 ns
==============================  ==============  ==============

The worst setup path of release 1.1 runs from ``u_reg_port.bus_addr[2]``
to ``u_regs.bus_rdata[1]`` through the patch. The new loads on the
register file's address decode also slowed the coefficient read-back
(``u_reg_port.bus_addr[3]`` to ``u_ch0.u_lms.coef_rdata[2]``, +0.103 ns in
the flow check).

6 Sign-off
==========

Run R1 was the whole sign-off run of the 1.1 configuration on E1 (the
working build, with the sources of commit ``d3cb2ec`` but for the goals,
which came in later; 8 jobs). It passed every layout, timing,
power and DRC check, and failed rtl, coverage and mutants: the command
reads a design file's paths from the project's root, and the first design
file named the patched copy relative to its own folder, so these checks
read the release RTL (rtl then found ``u_regs.bus_rdata[3:1]`` different,
and the status run failed as on release 1.0). The design file now names
the patched copy from the root (``build/eco/design.json``, commit
``f98b3cb``), and run R2 repeated every check that reads the RTL, with the
ECO's goals. Lines of R1 (layout) and R2 (RTL)::

   R1  PASS  lock         1 of 1 items passed
   R1  PASS  size         2 of 2 items passed
   R1  PASS  structure    6 of 6 items passed
   R1  PASS  placement    3 of 3 items passed
   R1  PASS  crossings    7 of 7 items passed
   R1  PASS  antenna      1 of 1 items passed
   R1  PASS  grid         7 of 7 items passed
   R1  PASS  equiv        6 of 6 items passed
   R1  PASS  parasitics   3 of 3 items passed
   R1  PASS  electrical   19 of 19 items passed
   R1  PASS  slack        39 of 39 items passed
   R1  PASS  corners      12 of 12 items passed
   R1  PASS  macros       11 of 11 items passed
   R1  PASS  frozen       7 of 7 items passed
   R1  PASS  constrained  19 of 19 items passed
   R1  PASS  clocks       16 of 16 items passed
   R1  PASS  sdc          21 of 21 items passed
   R1  PASS  exceptions   3 of 3 items passed
   R1  PASS  power        4 of 4 items passed
   R1  PASS  routing      6 of 6 items passed
   R1  PASS  lvs          11 of 11 items passed
   R1  PASS  gatesim      24 of 24 items passed
   R1  PASS  ir           2 of 2 items passed
   R1  PASS  drc          3 of 3 items passed
   R2  PASS  design       14 of 14 items passed
   R2  PASS  bench        16 of 16 items passed
   R2  PASS  coverage     3 of 3 items passed
   R2  PASS  mutants      2 of 2 items passed
   R2  PASS  rtl          7 of 7 items passed
   R2  goals: cells_added 196 (at most 209), cells_removed 119 (at most 119),
       cells_moved 0 (at most 0), nets_rerouted 679 (at most 1160)

R2's coverage is 99.9% of lines and 99.7% of branches, its mutants 29 of 30
and 20 of 20 in control logic, with mutant 94 proved equivalent in this
run. Its rtl check found 0 differences in 64 random runs of 20,000 cycles.
R2's goals check also named ``die_area_um2``, a figure that only a whole
run measures (R1: 3,405,440 um2, at most 3,405,500).

Run R3 was the whole sign-off run again, with ``--record``, on the working
build of commit ``327a771`` (the same E1 layout, since later commits touch
no source of it), and wrote the configuration's row of
``runs/signoff.csv``. The command refuses ``--release`` and ``--record``
in one run, so the release run of the 1.1 configuration is part of
``make signoff`` (run G3). R3's verdict::

   PASS  lock, design, size, structure, placement, grid, antenna, crossings,
         bench, parasitics, electrical, macros, equiv, slack, corners,
         frozen, coverage, constrained, clocks, sdc, exceptions, routing,
         power, lvs, ir, gatesim, mutants, rtl, drc
   PASS  goals        6 of 6 items passed
   N/A   rebuilt, levels, faults; record (16 figures written, not compared)
   SIGNOFF PASS lufira_gcr_1_1: 30 passed
   figures: power_mw 133.41, setup_slack_ns 0.18682, hold_slack_ns 0.04761,
            die_area_um2 3.4054e+06, synth_cells 101390

CI (``.ci/run``) passed on a clean clone of commit ``327a771`` in 20.5
minutes, 16 steps of 16, with the ECO stage in 271 s. Its ``make final``
rebuilt L6 bit for bit (DEF MD5 ``bb1f8419...``), and its ``make eco``
gave the ECO's DEF of the working build bit for bit (MD5 ``bd9ec05e...``).
CI passed again on a clean clone of commit ``d8b5089`` (the G3 records),
on the newly installed machine with no home folder set: 16 steps of 16 in
17.5 minutes.

Run G3 is ``make signoff SIGNOFF_FLAGS="-j 8" ECO_SIGNOFF_FLAGS="--release -j 8"``
on a clean clone of commit ``2bd6217``, with an empty home folder and an
empty ``build/``, on a freshly installed machine; it took 151 minutes. It
rebuilt L6 bit for bit (DEF MD5 ``bb1f8419...``, netlist ``9a789b36...``)
and the ECO bit for bit (DEF MD5 ``bd9ec05e...``), ran the release
configuration and its own checks, then the 1.1 configuration with
``--release`` and its own checks and views, and ended without an error.
Its verdict lines::

   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lufira_gcr_1_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   lufira_gcr_1_1 (--release, report.json "release": true):
     PASS  frozen 7 of 7 (placement: frozen.except allows 119 changes)
     PASS  goals 6 of 6, record 18 of 18 (against R3's row of runs/signoff.csv)
     figures: power_mw 133.41, setup_slack_ns 0.18682, hold_slack_ns 0.04761,
              cells_added 196, cells_removed 119, cells_resized 2,
              cells_moved 0, nets_rerouted 679, synth_cells 101390,
              lines 99.86%, branches 99.66%, mutants 96.7% (control 100%)
   lufira_gcr: setup_slack_ns 0.49573, hold_slack_ns 0.048891, power_mw 133.40

The clone stood outside the project's own folder, so both runs found no
lock to compare and printed the lock check as not applicable. ``signoff
lock`` in the working checkout of the same commit printed LOCK PASS, 0 of
55 locked files missing or changed. Both configurations' mutant checks
proved mutant 94 equivalent in G3.

G3's own checks on release 1.1 all passed, each fault run caught:
frozen exceptions (119, each named by the cone estimate), the status run
(0 of 1216 at RTL and on the ECO's netlist; the release netlist fails with
10), floorplan, flow (WNS +0.085 ns, hold +0.041 ns, DRC 0, unrouted 0),
scan flush and four-state reset, EM (0.210), enable and broadcast nets,
clock tree (both modes at both corners), power by unit, equivalence of the
ECO's netlist with the patched RTL (EQUIVALENT), the views and Liberty
checks on the release 1.1 views, the LEF comparison (2723 lines equal,
body MD5 ``cf4723ad...``) and the model comparison. Release 1.0's own
checks in the same run passed as in G2.

7 Own checks
============

=====================================  ===================================================
Check                                  Result on release 1.1
=====================================  ===================================================
status run, RTL and ECO netlist        1216 reads, 0 differ, at RTL and on the routed netlist
status run on the release netlist      fails as it must, 10 of 1216 (``status-eco-fault``)
floorplan                              pass, 0 objects in the keep-out, 0 pins on a wrong edge
flow                                   WNS +0.085 ns, hold +0.041 ns, DRC 0, unrouted 0
scan flush, four-state reset           pass, with fault runs
EM                                     worst ratio 0.210 (Metal1 wire, VSS)
LEF against release 1.0                equal but for the generator's comment lines
timing models against release 1.0      same pins, arcs and tables; port arcs within 7.5 ps
=====================================  ===================================================

The floorplan check reads the ECO's DEF without its signal wires, since it
was written for a placed design; its utilization after placement then
counts the fill cells (98.0%).
