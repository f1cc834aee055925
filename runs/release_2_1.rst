.. ==========================================================================
.. release_2_1.rst : runs E2, R5 and G7, release 2.1 in metal
.. ==========================================================================

Release 2.1: error counters cleared by a write, in metal
========================================================

1 Change
========

Release 2.1 lets a write of any value to a channel's ``ECC_CORR`` or
``ECC_UNCORR`` clear that counter, keeping an error counted in the same
cycle, and reads the register map's revision 2 in ``CONFIG[15:8]`` (the
specification, release 2.1; the interface description, sections 3.2 to 4).
The change is made on release 2.0's routed database (L7, DEF MD5
``e2c5f394``) by rewiring its spare cells alone. Its RTL, model and bench
are the patch ``eco/counter_clear.patch``, which make applies to a copy of
the sources. The plan was reviewed before the patch was written (the
design review, rows C1 to C7).

2 Cone
======

The patched RTL synthesizes to 102,108 cells by the sign-off count (release
2.0: 101,791). Compared net by net by function over 262,144 random
patterns, 66 register inputs change: the D inputs of the 64 counter flops
and of ``bus_rdata[8]`` and ``[9]``. The table gives the three cones that
were tried.

======  ===============================================  =====  =====  ==========================
Run     Cone                                             Cells  Dead   Result
======  ===============================================  =====  =====  ==========================
E2a     the patched netlist down to the layout's nets    275    170    not mapped
E2b     old logic kept with a correcting gate where one  147    59     mapped and routed, setup
        net selects the change (64 of 66 inputs)                       -2.983 ns
E2      the same, with a pair of nets as the select of   102    0      mapped and routed, setup
        the two read-data bits (66 of 66)                              +0.374 ns
======  ===============================================  =====  =====  ==========================

Synthesis restructures the counters, so the first cone took whole
incrementers and the read multiplexer. ``cone.py --rectify`` keeps each
changed input's old logic ``d`` and looks for a select ``x`` under which
the new input equals a constant or a layout net, so that the new input is
``x ? y : d``. For the 64 counter bits ``x`` is the clear term and ``y``
is 0 (or the counting pulse for bit 0). For ``bus_rdata[8]`` and ``[9]``
no single net selects the change, and the select is the AND of two nets
of their own cone, with ``y`` 0 and 1. The patch is then 66 correcting
gates and the selects' cones, and no old gate dies.

3 Spares
========

``eco/spare_map.py`` maps the 102 cells onto the spare kinds, 174 gates,
and buffers nets over the fanout limit of 8 with 15 spare ``buf_2`` cells.
Three loads of two full layout nets move behind such a buffer. Each gate
takes the nearest free spare of its kind, or of a kind that stands in for
it with inputs joined or left on their tie-low net (57 stand-ins, mostly
for inverters). A refinement that moves gates between free spares cut the
half-perimeter wire of the patch's nets from 51.8 mm to 41.6 mm. The wired
spares are checked against the patch on random patterns before any
database is written.

The table gives the spares used by kind. 189 of the 3,190 spares were
used, in 11 of the 55 clusters around the register file, and no spare
flop. ``runs/release_2_1_spares.txt`` lists each spare used with its kind,
the function that it takes, its place and its distance from its gate's
drivers and loads (median 115 um, at most 327 um), and the spares left in
every cluster, for the next change.

=============  ====  =============  ====
Kind           Used  Kind           Used
=============  ====  =============  ====
``inv_1``      53    ``a22oi_1``    6
``nor2_1``     30    ``nor3_1``     7
``nand2_1``    27    ``nand3_1``    5
``o21ai_1``    19    ``nor4_1``     5
``a21oi_1``    15    ``a221oi_1``   4
``buf_2``      15    ``nand4_1``    3
=============  ====  =============  ====

The clusters nearest the counters gave up most of their inverters, which
every counter bit needs once. A next layout would serve such a change with
more inverters per cluster and an AND with an inverted input among the
spare kinds, which would take one cell a bit in place of two.

4 Routing and masks
===================

``eco/spare_rewire.tcl`` moved the pins of 383 nets and changed no cell,
place or orientation. ``eco/eco_route.tcl`` routed them incrementally with
no antenna diode: no overflow, no router violation, no antenna violation.
Against L7's DEF, 400 nets changed their wiring, 17 of them neighbours that
the router moved, and the cells, special nets, pins and die are unchanged
(``eco/layers_touched.py``). The table gives the wire and via pieces added
and removed by layer. The change costs 11 masks: every metal and via layer
up to TopMetal1, with TopVia2, TopMetal2 and the base layers unchanged.

==========  =====  =======
Layer       Added  Removed
==========  =====  =======
Metal1      689    507
Via1        689    507
Metal2      2308   1544
Via2        948    541
Metal3      1705   564
Via3        589    42
Metal4      1610   61
Via4        723    21
Metal5      889    18
TopVia1     64     0
TopMetal1   33     0
==========  =====  =======

Lowering the top routing layer to Metal3 for the change (E2c) made the
detailed router route 26,331 unchanged nets anew, with 98,377 violations
after three passes, so it was stopped. The router holds no mask by itself.

5 Frozen table and goals
========================

Run R5 is the whole sign-off run of ``signoff/lufira_gcr_2_1.toml`` on E2
in the project's build, with ``--record``. Its ``[frozen]`` table, on L7's
DEF, passed all six items: base layers, ports, pins, pin order, outline
and clock tree. The goals gave the figures below.

=================  =====  =========
Goal               Bound  R5
=================  =====  =========
cells_added        0      0
cells_removed      0      0
cells_moved        0      0
cells_resized      0      0
nets_rerouted      944    400
power_mw           110    105.10
=================  =====  =========

6 Timing
========

The table gives the slack of the changed paths at both corners, from each
release's sign-off netlist and extraction (``make clear-timing``; release
2.0 from G6, release 2.1 from R5), in ns.

============================  ======  =====  =====  =====  =====
Endpoints                     Corner  2.0    2.0    2.1    2.1
                                      setup  hold   setup  hold
============================  ======  =====  =====  =====  =====
``ecc_corr_count``, 32 flops  slow    2.174  0.695  0.505  0.881
``ecc_uncorr_count``, 32      slow    2.271  0.686  0.950  0.937
``bus_rdata[8]``, ``[9]``     slow    1.255  0.807  0.624  1.018
``ecc_corr_count``            fast    4.465  0.256  3.949  0.314
``ecc_uncorr_count``          fast    4.529  0.250  4.121  0.318
``bus_rdata[8]``, ``[9]``     fast    4.205  0.291  3.982  0.353
============================  ======  =====  =====  =====  =====

The block as a whole in R5: setup +0.374 ns at slow (release 2.0, G4:
+0.382 ns), hold +0.050 ns at fast (+0.052 ns). The worst path is
``core_rst_n`` into the second stage of its synchronizer, under its bound
of one period, as in release 2.0; the counters come next. The clear's path runs from the register port's
``bus_addr`` flops through the select's cone, a fanout buffer and the
correcting gate to a counter's D.

In E2b, with the two read-data bits on their full cones and each gate on
its nearest spare, 11 endpoints failed at slow: ``bus_rdata[8]`` by
-2.983 ns, ``bus_rdata[9]`` by -2.513 ns and channel 1's ``ECC_CORR`` bits
by up to -0.543 ns. On the counter path the select's cone loaded two gates
of the layout (a ``nor3_1`` rose to a 1.14 ns transition), and a
correcting gate and its inverter stood in clusters 460 um apart. The pair
select and the wire refinement of E2 removed both.

7 Power
=======

R5 read 105.10 mW over the workload window (release 2.0, G4: 105.09 mW),
within the 110 mW goal. The spares that now switch sit on the clear and
counting paths, which toggle a few times a field.

8 Scan enable
=============

The shift mode times ``scan_en`` from release 2.1 on (and release 2.0 on
main): ``constraints/shift.sdc`` no longer holds it by case analysis, and
it is a ``core_clk`` input with the mode's port budget. Both
configurations are signed off with it. On L7 the worst ``scan_en`` path
has +24.28 ns of setup slack at slow and +0.087 ns of hold at fast (to the
SCE pin of ``u_sel.work_q[218]``); to the six unit gates' test enables
+28.25 ns and +0.655 ns. Nothing failed, so no metal fix was needed. The
shift mode now has 73,678 timed endpoints (63,220 before): the 10,452
scan-enable pins and the unit gates' test enables.

9 Tests and proofs
==================

The table gives the checks of the change.

=============================  =================================================
Check                          Result
=============================  =================================================
``counter_clear`` run          passes on the patched RTL and on E2's routed
                               netlist; fails on release 2.0's RTL and netlist
                               (``register 01 reads 0109, expected 0209``)
Twelve bench runs, status run  pass on the patched RTL (R5's bench, 16 items)
``make eco-reg-file-counters`` passes, clears in mid-count, at saturation and
                               in the cycle of an increment; the mutant copy
                               (``EST_DONE`` bit 8 at 0) fails
``make eco-gate-check``        0 changes behind any closed gate in 14 runs
                               (the counter-clear run among them); the late
                               enable fails every group
Equivalence                    E2's routed netlist equals the patched netlist,
                               and that equals the patched RTL
                               (``make eco-equivalence``); release 2.0's
                               netlist differs at exactly the 66 inputs
Coverage and mutants           lines 99.9%, branches 99.5%; survivors 14, 28
                               and 94, as in release 2.0
=============================  =================================================

The routed netlist against the patched RTL in one step, with release
2.0's synthesis hints, left 12 compare points undecided after the
checker's 1,800 s, so the proof is made in two steps.

10 Sign-off
===========

R5 gave SIGNOFF PASS, 30 checks, with the record written::

   SIGNOFF PASS lufira_gcr_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=105.1 period_ns=6.25 setup_slack_ns=0.3736 hold_slack_ns=0.049724
            timed_endpoints=73678 exceptions=31 excepted_endpoints=20848

Run G7 is ``make signoff SIGNOFF_FLAGS="--record -j 8" ECO_SIGNOFF_FLAGS="--release -j 8"``
on a clean clone of commit ``505960f``, with an empty home folder and
``runs/signoff.csv`` holding R5's figures for release 2.1. It took 104
minutes, with CI's run on another clone beside it. It rebuilt L7 bit for
bit (DEF MD5 ``e2c5f394...``) and E2 bit for bit (``58ff9c15...``, equal to
R5's), and ended without an error::

   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lufira_gcr_2_1: 31 passed; not applicable: rebuilt, levels, faults

Release 2.0's run, with ``scan_en`` timed in shift, gave the figures of
G4 but for the timed endpoints (73,678 against 63,220) and the exceptions
(31 against 32), which ``runs/signoff.csv`` now holds. Release 2.1's run
applied the release bars, and its record of R5's figures passed. Every
own check of both releases passed in G7: release 2.0's list as before, and
for release 2.1 the counter-clear run and its fault, the counter bench and
its mutant, the gate check and its fault, the floorplan and flow checks,
scan flush and four-state reset, EM (worst 0.176 of its limit), enable
nets and unit gates, the clock tree in both modes and corners, power by
unit (105.097 mW in 212,296 instances) and its faults, both equivalence
steps and their fault, the clear-path timing of section 6, the views and
their checks and faults (liberty check pass), the LEF comparison (2,723
lines, 1,279 antenna lines, equal) and the model comparison (largest
change 29.3 ps, in the ``core_clk`` minimum period).

CI (``.ci/run``) passed on a clean clone of ``505960f``: 18 steps of 18 in
19.7 minutes, with G7 running beside it, and again on a clean clone of
``e17b43d``, the last commit before these records: 18 of 18 in 16.6
minutes.

11 What failed on the way
=========================

- E2a's cone (275 cells) was too large for the spares near the register
  file, and was not mapped.
- E2b missed setup by 2.983 ns (section 6).
- E2c, the lowered top layer, rerouted the whole block (section 4).
- The first rewiring disconnected the outputs of a chain of dead gates,
  which left the inputs of the later ones undriven; only gates whose output
  nothing reads are retired now.
- Stand-ins with joined inputs put nets over the fanout limit until the
  assignment counted the joined pins.
- The floorplan check counted the spare flops as flops off the chains; it
  leaves them out now, since they are made after stitching.
- The gate check's run names split plusargs at underscores, which broke
  the ``counter_clear`` run's name.

12 Not covered
==============

- No mask is held: the change costs 11 masks. Holding the upper masks needs
  a routing session in which every other net is special.
- ``bus_rdata[8]`` and ``[9]`` rest on a select found over random
  patterns; the equivalence proof decides it.
- The 17 neighbour nets that the router moved were not compared one by one
  beyond the sign-off timing and routing checks.
