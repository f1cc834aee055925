.. ==========================================================================
.. release_3_0.rst : record of release 3.0, area and power recovery (L8)
.. ==========================================================================

Release 3.0: area and power recovery
====================================

1 Change
========

Release 3.0 is a new layout, L8, with the function of release 2.1: the
counter clear that release 2.1 made in metal is in the RTL, and
``CONFIG[15:8]`` reads 2. The outline, pins and pin order are release
2.1's. The layout drops release 2.0's 0.35 ns transition bound on every
data net of both clocks and keeps it on the broadcast and enable nets, the
clock gates' enables and the SRAM inputs (the specification, section
12.3). It carries a spare mix shaped by release 2.1's change, with the
spare flops on the scan chains, and limits the clock tree's leaf cells and
recovers power on slack to spare (section 12.4).

L8 is built by ``make final`` from commit ``1e3a8ea`` on and equals run
L8i bit for bit (DEF md5 ``db90f7cc``). The tables below give the sign-off
figures of the layout runs, each from a partial sign-off run (placement,
macros, slack, electrical, power and clocks, with grid and parasitics
from L8h on) in a build of its own, and those of the whole runs R6 and G8
(section 9).

2 Census before and after
=========================

``make power-units`` places every cell in a unit and counts the buffers,
inverters and delay cells by the reason that the flow named them for. The
table sets release 2.1 (run G7) against release 3.0 (L8i, the same layout
as L8).

==================  ============================  ============================
Reason              Release 2.1: cells, um2, mW   Release 3.0: cells, um2, mW
==================  ============================  ============================
Transition          7,184  76,951  2.457          259  2,264  0.180
Fanout              3,011  27,094  0.909          2,360  17,689  0.689
Setup               10,316  83,664  2.377         10,292  69,996  2.550
Hold                417  3,763  0.093             256  2,244  0.068
Rebuilt logic       2,652  16,048  0.243          144  847  0.012
Clock tree          1,884  35,125  16.667         2,046  32,666  15.080
Ports and scan      101  1,109  0.037             101  795  0.064
Spare               550  3,593  0.000             715  4,491  0.000
Synthesized         9,274  57,039  1.704          9,342  53,859  1.628
All                 35,389  304,386  24.487       25,515  184,851  20.271
==================  ============================  ============================

Beside the buffers and inverters, the cells that timing repair named as
rebuilt fell from 16,031 (148,112 um2) to 1,271, so most of the rebuilt
logic was the bound's. The transition buffers left are those of the
named nets (section 5).

By unit, the buffers and inverters and the power compare as follows.

===================  ===============  ===============  ======  ======
Unit                 Buffers, um2     Buffers, um2     mW      mW
                     release 2.1      release 3.0      2.1     3.0
===================  ===============  ===============  ======  ======
Filter, channel 0    63,012           33,243           40.498  36.937
Filter, channel 1    63,562           32,960           40.773  38.400
Estimator, ch. 0     11,888           7,582            4.989   4.853
Estimator, ch. 1     12,547           8,156            5.151   5.171
LMS tracker, ch. 0   30,437           17,621           2.202   2.111
LMS tracker, ch. 1   31,868           17,242           2.455   2.334
Selector             54,777           38,324           2.029   1.945
Register file        11,823           6,044            0.008   0.009
Register port        3,591            1,591            0.492   0.493
Shared clock tree    3,407            8,205            3.526   5.618
Spare cells          3,698            4,491            0.556   0.234
Other units          13,777           9,391            2.419   2.281
All                  304,386          184,851          105.10  100.39
===================  ===============  ===============  ======  ======

By kind, the repair buffers gave 2.55 mW, the clock tree 1.59 mW (its
leaves, section 3) and the other logic 0.50 mW. The ungated flops fell by
0.45 mW, because the 55 spare flops now take the gated clock of the chain
flop after them, and the gated flops rose by 0.36 mW. The shared clock
tree, the levels above the units' gates, drives more and smaller leaves
(section 3) and draws 2.09 mW more, which the units' own subtrees more
than make up.

``make slew-histogram`` counts the pins over each bound at the slow corner
on the sign-off extraction:

=============  ===========  ===========
Pins over      Release 2.1  Release 3.0
=============  ===========  ===========
0.35 ns        246          16,151
0.6 ns         70           2,704
1.0 ns         13           141
1.5 ns         2            16
2.5 ns         0            0
=============  ===========  ===========

Most edges stay under 0.6 ns. The 141 pins over 1.0 ns are where the
plan's concern about the internal power of slow edges applies, and the
measured power includes them.

3 Layout runs
=============

Each run changed one thing or one group of things, judged at sign-off
timing and power before the next. All runs keep the outline, pins, pin
order, macros, unit gates and scan.

=====  =====================================================  ===========  =======  ======  ======  ========
Run    Change                                                 Cell area    Power    Setup   Hold    Overflow
                                                              (um2)        (mW)     (ns)    (ns)
=====  =====================================================  ===========  =======  ======  ======  ========
G7     release 2.1 (for comparison)                           1,853,074    105.10   +0.374  +0.050  0
L8a    bound on the named nets only, new spare mix, spare     1,704,874    104.85   +0.544  +0.065  1
       flops on the chains
L8b    clock-tree leaves kept to ``buf_2``, ``buf_4``,        1,707,499    101.07   +0.539  +0.035  0
       ``inv_2``, ``inv_4``
L8c    bound also on the SRAM inputs and every gate's         1,691,901    100.86   +0.537  +0.032  1
       enable, and again after global routing
L8d    spare flops on their chain neighbour's clock and       1,709,764    100.97   +0.559  +0.036  1
       reset; Metal2 share kept near macros
L8e    Metal2 capacity share 0.50 (was 0.65)                  1,710,368    100.98   +0.558  +0.036  0
L8f    power recovery after global routing                    1,697,776    100.78   +0.475  +0.035  0
L8g    scan inputs' buffers next to their pins (flow check)   n/a          n/a      n/a     n/a     1
L8h    turned SRAMs' west edges on a router cell boundary     1,691,219    100.44   +0.517  +0.020  0
L8i    bound repaired 25% under 0.35 ns (was 15%)             1,675,811    100.39   +0.476  +0.029  0
=====  =====================================================  ===========  =======  ======  ======  ========

L8a showed that dropping the bound alone took 148,000 um2 of cells but
only 0.25 mW: the repair buffers and rebuilt logic gave 2.9 mW, and the
clock tree took 2.4 mW more than release 2.1's. Its builder had driven
473 clusters of eight clock pins with ``buf_8``, against 316 in release
2.1, and a leaf ``buf_8`` draws 8.8 uW of internal power where a ``buf_2``
draws 3.2 uW. L8b limited the leaf cells: the builder made 1,670 smaller
leaves in place of 1,457, and the tree fell from 19.05 to 15.26 mW, 3.8
mW against the plan's estimate of 1.0 to 1.5 mW, since L8a had more large
leaves than release 2.1.

The enable-net report on L8b failed: ``en_q`` of channel 0 stood at
0.611 ns and the enable of ``u_ch1.u_est``'s gate at 0.553 ns, because
setup repair and the repairs after global routing rebuilt their buffer
trees under the Liberty limit. L8c applies the bound again after global
routing, 15% under it, and adds the SRAM inputs and every clock gate's
enable, as the review asked (``doc/design_review.rst``, R1, R4, R12).

L8a and L8c left one track of global-route overflow on Metal2 at the
north-west corner of channel 0's third filter SRAM, where the pin-access
wires of its first data and mask pins turn around the macro. The cell
straddles the macro's corner and keeps 6 tracks after the 0.65 share that
Metal2 gave up. L8d kept the upper layers' share on Metal2 within the
macros' 10 um halo, where no cell pin takes tracks; that cleared the
corner but left one track in the logic (at x 1742, y 713 um). The share
was set for the open router's detailed-routing time, which this router
does not need (9 s on L8e); at 0.50, L8e routed with no overflow and no
DRC. L8d also gave each spare flop its chain neighbour's clock and reset
(review R6): the ungated flops fell by 0.41 mW, and repair after global
routing, on a slightly different tree, inserted 1,400 more buffers than
on L8c.

The second lever, power recovery on global-route parasitics down to
0.1 ns of setup slack (L8f), downsized 4,432 cells and gave 12,600 um2 and
0.20 mW, against an estimate of 0.3 to 1.0 mW and 10,000 to 20,000 um2.
Setup at sign-off fell from 0.558 to 0.475 ns, as expected inside the
estimate's 0.3 ns.

The liberty check of L8f's views failed on ``scan_in[15]``: its model was
33 ps off the block's timing (tolerance 30 ps), because the port drove a
161 fF wire to a buffer placed at its chain's first flop, and the model
reads such a wire less well than the block's extraction. From L8g the
scan inputs' buffers stand next to their pins, as every functional
input's does; on L8h's views the worst difference is 10.5 ps
(``sample_ch0[7]``). L8g brought the single-track overflow back at the
turned SRAM's corner: the cell there straddles the macro's west edge at
2090.40 um and keeps 6 of its Metal2 tracks whatever the share, so L8h
puts the edge on a router cell boundary, at 2088.00 um, 2.40 um inside the
macro's halo from the core's edge. L8h had no overflow, but ``en_q`` of
channel 0 stood at 0.352 ns after extraction, over the bound, since 15%
under it on global-route parasitics was not enough for that net. L8i
repairs the named nets 25% under the bound; every group is then within it
at both corners, and the release is L8i.

4 Timing
========

The table gives the worst slack of each group of run R6, the whole
sign-off run of L8, with 5% OCV and the clock uncertainties in. The hold
figures at the fast corner include the 50 ps hold uncertainty.

=====================  ======  ====================================  ======================================  =========
Group                  Corner  From                                  To                                      Slack (ns)
=====================  ======  ====================================  ======================================  =========
``core_clk`` setup     slow    ``u_reg_port.bus_addr[1]``            ``u_ch0.u_lms.coef_rdata[2]``           +0.494
reset max delay        slow    ``core_rst_n``                        ``u_core_rst_sync.u_sync.stage2``       +0.476
recovery               slow    ``u_core_rst_sync.u_sync.stage2``     ``u_ch0.u_filter.u_near.product[1][9]``  +1.172
``reg_clk`` setup      slow    ``u_reg_port.reg_rdata[11]``          ``reg_rdata[11]``                       +17.812
hold                   slow    ``u_ch1.u_filter.u_seg_b.write_addr``  SRAM ``u_ch1.u_filter.u_seg_b``         +0.094
hold                   fast    ``u_ch0.u_est.wr_data_q[7]``          SRAM ``u_ch0.u_est``                     +0.029
hold, shift            fast    ``u_ch0.u_est.wr_data_q[7]``          SRAM ``u_ch0.u_est``                     +0.029
setup, shift           slow    ``u_reg_port.cmd_wdata_q[15]``        ``u_reg_port.bus_wdata[15]``            +4.707
=====================  ======  ====================================  ======================================  =========

The setup figure of the goal is the reset input's maximum delay (+0.476
ns); the worst ``core_clk`` path is a register read into the LMS
coefficient port (+0.494 ns). Release 2.1 stood at +0.374 ns setup and
+0.050 ns hold. The worst hold is a write into an estimator SRAM, whose
inputs keep the 0.35 ns bound. The clock trees meet their limits in both
modes at both corners (sign-off clocks check, 16 of 16).

5 Enable nets
=============

``make enable-nets`` times each group on R6's extraction, with no
exception over any of them, and fails where a group is over the 0.35 ns
bound. The slow corner:

==================  ====  =========  ========  ========
Group               Nets  Setup      Hold      Slew
==================  ====  =========  ========  ========
``sample_en``       4     +2.009     +0.755    0.280
``en_q``, ch. 0     187   +0.732     +0.425    0.294
``en_q``, ch. 1     240   +0.687     +0.440    0.279
broadcast, ch. 0    152   +0.727     +0.461    0.217
broadcast, ch. 1    151   +0.637     +0.399    0.234
error sign, ch. 0   20    +0.771     +0.402    0.186
error sign, ch. 1   24    +0.810     +0.437    0.205
``y``, ch. 0        23    +0.744     +0.445    0.191
``y``, ch. 1        21    +0.768     +0.451    0.231
SRAM inputs         304   +1.059     +0.094    0.338
gate enables        35    +0.906     +0.346    0.276
==================  ====  =========  ========  ========

At the fast corner every group's slew is under 0.13 ns and its worst hold
is +0.029 ns (SRAM inputs). The unit gates' enables (``GATE`` pins) have
+1.668 to +2.573 ns of setup and 0.115 to 0.275 ns of slew at the slow
corner, and at least +0.504 ns of hold at the fast one. The report fails
with the bound lowered to 0.2 ns (``make enable-nets-slew-fault``) and, as
before, on a multicycle path through ``en_q`` and on a late gate enable.

6 Spares
========

L8 holds 55 clusters on release 2.0's 11 by 7 grid (22 points blocked by
SRAMs and the keep-out), each with the mix of the specification, section
12.5: 2,915 gates and buffers, 55 scan flops and 880 tie cells, 3,905
cells and 36,711 um2 of Liberty area against release 2.0's 3,190 cells
and 29,125 um2. Each spare flop stands in front of the nearest chain flop
of ``core_clk`` (at most 38.8 um away, 13.1 um on average) and shares its
clock, reset and scan enable. The scan check of the floorplan on the
routed layout counts 10,507 flops of 10,507 on the 16 chains
(``make check-floorplan-final``), and the scan flush passes through them.

``make eco-spares-map`` mapped release 2.1's cone onto L8's spares with
the metal-only ECO's mapper, reach (350 um) and stand-ins, and rewired
and routed nothing. The cone's old nets are placed at the centroid of
their nearest registers (``eco/release_2_1_cone.json``), which on release
2.0's own layout gave 189 spares, 62 stand-ins and 297 um against the
real mapping's 189, 57 and 327 um.

==========================  ==========================  ===================
Figure                      Release 2.1 on release 2.0  Mapping only on L8
==========================  ==========================  ===================
Spares taken                189                         119
Stand-ins                   57                          1
Median distance             115 um                      133 um
Largest distance            327 um                      335 um
Wire after refinement       41,578 um                   51,933 um
==========================  ==========================  ===================

The cone's 63 ``nor2b`` (61 corrections and two selects) take one
``nor2b`` spare each, where release 2.0 needed a ``nor2`` and an
inverter, and the mapping takes one more; the four ``mux2`` take ``mux2``
spares, and the one stand-in is a ``nor4`` for a ``nor3``. With six
``nor2b`` to a cluster the change spreads over more clusters, so its
largest distance is 8 um longer. ``runs/release_3_0_spares.txt`` is
generated and lists the spares taken and those left in each cluster for
the next change. Timing, slew and fanout of such a change on L8 are not
checked: no full metal-only trial was built.

Release 2.1 cost 11 masks, because the router keeps no mask. A next
metal-only change that must keep the upper masks needs its nets routed
with every unchanged net fixed: in a session read from the DEF, each
unchanged net made special with its shapes as special wires, the changed
nets routed up to the highest layer allowed, and their wiring spliced
into the patched DEF. The alternative is to route the change by hand in
the lower layers. Neither is built.

7 Tests and proofs
==================

The table lists the checks of the function on release 3.0's RTL and
routed netlist, from run R6 and the own checks of G8.

=============================  =====================================================
Check                          Result
=============================  =====================================================
Bench (sign-off)               16 of 16: the twelve runs, the status run and the
                               counter-clear run on the RTL
Bench on the routed netlist    24 of 24 (sign-off gatesim)
Equivalence                    the routed netlist equals the RTL (sign-off equiv,
                               6 of 6; ``make equivalence`` in CI)
Coverage                       lines 99.9%, branches 99.5% (release 2.1: the same)
Mutants                        survivors 14, 28 and 94, as in release 2.1; control
                               95.0%
Counter-clear run              passes on the RTL and the routed netlist; fails on
                               release 2.0's register file and on one with the
                               clear strobes tied low (``make counter-clear``,
                               ``counter-clear-fault``)
Unit gates exact               0 changes behind closed gates in 14 runs (the
                               twelve, status and counter-clear); every group
                               fails with a late enable (``make gate-check``)
Counter bench                  the clears and every count to saturation; its
                               mutant fails (``make reg-file-counters``)
Scan flush                     16 chains, 10,507 flops, the spare flops among them
Four-state reset               no control output unknown after reset
=============================  =====================================================

Mutant 94 again stayed undecided under the sign-off command's fixed CPU
limit, so its 'tool:' row in ``signoff/pending`` stays, and ``make
mutant-proof`` proves it equivalent as before.

8 Views
=======

``make views`` built the abstract, the four timing models, the hand-off
constraints, the scan table and DEF and the netlist in G8, and their
checks passed there: the abstract against the layout, the scan chains
against the netlist, the models' form, the hand-off constraints' budgets,
and 17 damaged views caught. The liberty check sets each model against
the block's own timing within 30 ps: worst 13.9 ps at the slow corner
(``sample_ch0[6]`` setup), after the scan inputs' buffers moved to their
pins (section 3).

The abstract equals release 2.1's (``tests/views/release_2_1``) but for
1,777 antenna lines in 123 pins (895 before, 882 after). The models have
the same pins, arcs and tables as release 2.1's. The largest moves at the
slow corner are the output transition of ``video_ch1[6]`` (0.995 ns), the
clock to output of ``video_ch0[4]`` (0.590 ns), the setup of
``scan_in[8]`` (0.642 ns) and that of ``scan_en`` in shift (2.812 ns). The
video outputs now leave with up to a 1.12 ns edge into 50 fF at the slow
corner (0.12 ns in release 2.1), because the nets into the output ports
lost the 0.35 ns bound with the rest. The port budgets still pass, but the
chip sees the slower edges; ``doc/integration.rst`` gives the moves, and
the fix is left to the next layout (section 10). ``scan_en`` keeps 23.3 ns
of setup slack in shift.

9 Sign-off
==========

R6 is the whole sign-off run of L8 in the project's build at commit
``1e3a8ea``, with ``--record``: SIGNOFF PASS with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable, goals 5 of 5,
in 42 minutes. It wrote release 3.0's figures into ``runs/signoff.csv``
(commit ``000f39b``).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 405 s
   PASS  power        4 of 4 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 741 s
   PASS  lvs          11 of 11 items passed, 799 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=1.6758e+06 ... power_mw=100.39 period_ns=6.25
            setup_slack_ns=0.47592 hold_slack_ns=0.029041 timed_endpoints=73953
   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R7 is the release run, ``signoff run signoff/lufira_gcr.toml --release``,
in the project's build at commit ``000f39b``, against the record that R6
wrote: SIGNOFF PASS with 30 checks passed (the record 18 of 18, goals 5 of
5), in 43 minutes. Mutant 94 stayed undecided as in R6.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2494 s
   PASS  rtl          7 of 7 items passed, 2578 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lufira_gcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

G8 is a whole ``make signoff`` on a clean clone of commit ``e72a665``, in
55 minutes. Its ``make final`` rebuilt L8 bit for bit (DEF md5
``db90f7cc``), its sign-off run gave SIGNOFF PASS with 29 checks (the
lock not applicable there, since the clone stands outside the project's
folder and the lock is compared in the project's own build, where R6 and
R7 passed it), goals 5 of 5 and the record 18 of 18, and every own check
passed: the floorplan checks on the placement and the routed layout, the
flow check, scan flush and four-state reset, the mutant proof, the listed
ghost and status misses, the views and their faults, the liberty check,
the LEF and model comparisons with release 2.1, the window shares, the
gate check, the counter bench, the counter-clear run and the spare
mapping with their faults, and after the sign-off run the EM check, the
enable nets with their three faults, the clock tree in both modes at both
corners and the power table with its census and 44 damaged inputs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2511 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   EM PASS: 961239 items on 9 layers, worst ratio 0.177 (Metal1 wire, VSS)
   slow func: CLOCK TREE PASS
   fast shift: CLOCK TREE PASS
   POWER PASS: 100.386 mW in 215056 instances
   FAULT PASS: 44 of 44 damaged inputs rejected

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of ``1e3a8ea``
with an empty HOME in 17.4 minutes, beside R6.

10 What failed, and what is open
================================

On the way, L8a missed the power goal (104.85 mW) and L8b missed it by
0.07 mW; L8a, L8c, L8d and L8g left one track of global-route overflow;
the enable-net report failed on L8b (two groups over the bound) and on
L8h (``en_q`` of channel 0 at 0.352 ns); the liberty check failed on
L8f's views (``scan_in[15]``, 33 ps). Section 3 gives each cause and fix.
A first ``make signoff`` on a clean clone of ``7b192f9`` (L8f) with
``--release --record`` together stopped the sign-off run at once, since
the command writes the record in a run of its own; R6 and R7 split them.
Its own checks ran and passed but for the liberty check, which found the
``scan_in[15]`` model error. The machine's disk filled once while a build was copied, and
older builds were removed.

Open:

- The nets into the output ports lost the 0.35 ns bound with the other
  data nets, so the video outputs leave with edges of up to 1.12 ns into
  50 fF at the slow corner (section 8). The review had named the case
  (``doc/design_review.rst``, R9), and the answer given then, that the
  ports keep their budgets, holds only for the budgets. The fix is to put
  those nets under the bound, which needs a new layout and sign-off and
  was found too late in this release to build.
- A metal-only change on L8's spares was mapped, not rewired, routed or
  timed. Holding the upper masks in such a change needs a routing session
  with the unchanged nets fixed, which is not built (section 6).
- The census attributes cells by the names that the flow gives them; the
  attribution of the rebuilt logic to the bound rests on its fall from
  16,031 to 1,271 cells, not on a run that changed the bound alone.
- The estimates before routing still read setup about 0.3 ns worse than
  sign-off's extraction (global route against extraction on L8c), which
  the power recovery's margin allows for; the estimates were not refitted.
- Mutant 94's 'tool:' row stays (section 7).
