.. ============================================================================
.. integration.rst : lufira-gcr integration notes for the chip
.. ============================================================================

=============================================
lufira-gcr ghost canceller: integration notes
=============================================

1 Block
=======

``lufira_gcr`` is a flat hard macro of 2257.92 um by 1508.22 um with a
300 um square keep-out at its south-west corner, which holds the chip's
video PLL and guard ring. The block draws no cell, wire or supply shape in
the keep-out. It uses Metal1 to TopMetal1, and TopMetal2 is left to the
chip. The figures in these notes are from release 2.0's layout, run L7,
as its sign-off run G4 reports them (see ``runs/``). Release 2.1 changes
only the metal of that layout, and section 15 gives its own figures.
Sections 5, 10 and 11 still give figures of release 1.0's layout (run L6)
where they name it, and those were not taken again for release 2.0 or
2.1: the outline, pins and supply are the same, and the clock's mean
arrival at slow moved from 2.181 to 2.157 ns.

2 Views
=======

``make views`` writes the hand-off views of the routed layout into
``build/views``. The table lists them and the section that describes each.

==============================  ======================================================  =======
File                            Content                                                 Section
==============================  ======================================================  =======
``lufira_gcr.gds``              layout with the SRAMs merged                            1
``lufira_gcr.lef``              abstract: outline, pins, supply straps, obstructions    10
``lufira_gcr_slow.lib``         timing model, mode func, 1.08 V, 125 C                  8
``lufira_gcr_fast.lib``         timing model, mode func, 1.32 V, -40 C                  8
``lufira_gcr_shift_slow.lib``   timing model, mode shift, 1.08 V, 125 C                 8
``lufira_gcr_shift_fast.lib``   timing model, mode shift, 1.32 V, -40 C                 8
``lufira_gcr_slow.spef``        sign-off extraction at the slow corner                  8
``lufira_gcr_fast.spef``        sign-off extraction at the fast corner                  8
``lufira_gcr.v``                routed netlist, scan inserted                           12
``lufira_gcr_func.sdc``         functional constraints, stand-alone                     11
``lufira_gcr_shift.sdc``        scan shift constraints, stand-alone                     11
``lufira_gcr_func_fast.sdc``    functional constraints of the fast grade (5.555 ns)     11, 17
``lufira_gcr_shift_fast.sdc``   scan shift constraints of the fast grade                11, 17
``lufira_gcr_scan.csv``         scan chain table                                        12
``lufira_gcr_scan.def``         scan chains as DEF ``SCANCHAINS``                       12
==============================  ======================================================  =======

Every view is rebuilt from a clean checkout by ``make views``, after the
layout (``make final``). ``make views-check`` reads back the abstract, the
hand-off constraints, the scan chains and the form of the four timing
models, and ``make liberty-check`` compares each model with the block's own
timing in its mode. ``make signoff``
runs both, with their fault inputs.

3 Pins
======

The signal pins are on Metal3 (west and east edges) and Metal2 (north
edge). The table gives the edges.

=========  =========================================================================
Edge       Pins, from south to north or from west to east
=========  =========================================================================
west       ``core_clk`` and ``core_rst_n`` just north of the keep-out,
           ``sample_ch0``, ``sample_en``, ``sample_ch1``, ``scan_mode``,
           ``scan_en``, ``scan_in``
east       ``video_ch0``, ``video_valid``, ``video_ch1``, ``scan_out``,
           between the two turned SRAMs
north      the register port, in the 220 um gap between segments A and B of
           channel 1
=========  =========================================================================

Inputs are sized against an ``sg13g2_buf_4`` driver (``sg13g2_buf_2`` on the
register port) and outputs against 50 fF (video) or 20 fF (others). The
ports themselves are described in the interface description, section 1.

4 Supply
========

The supply pins are the TopMetal1 straps, 2.2 um wide at a 75.6 um pitch,
29 for ``VDD`` and 33 for ``VSS``. The chip's TopMetal2 grid is expected to
join every strap where it crosses it. Inside, Metal1 rails reach the straps
through stacked vias, and Metal5 straps over the SRAMs join their Metal4
supply pins.

The specification allows a static drop of 3% on each rail, from the chip's
supply to the block's cells. The drops of the chip and of the block add, so
the limit is shared out as given below. The block's figure is the static
drop of the workload with the supplies ideal at the TopMetal1 pins.

=========================================  ==========  ==============
Share of the 3% per rail                   Allowed     Run G4
=========================================  ==========  ==============
block, TopMetal1 pins to the cells         0.5%        0.133%
chip, supply to the TopMetal1 pins         2.5%        chip's own
=========================================  ==========  ==============

The power of the workload at the typical corner (1.2 V, 25 C) is 105.1 mW
over its steady window, field 1 (run G4), against 133.4 mW in release 1.x
(run B1), from a zero-delay simulation, so glitch power is left out. The
IR drop above is at the window's power. The specification, section 8.5,
gives the activity of each unit in the window and in a 1125-line field,
where the estimators and the selector work 62.5 times less often.

5 Clocks and port timing
========================

The port budgets count from the mean clock arrival at the block's
registers. The table gives the mean arrival from each clock pin in mode
func, as the sign-off command reports it on its extraction of run L6.

=============  ============  ============
Clock          Slow          Fast
=============  ============  ============
``core_clk``   2.077 ns      0.867 ns
``reg_clk``    0.612 ns      0.251 ns
=============  ============  ============

The chip's tree must deliver ``core_clk`` to the pin early by the block's
insertion delay, so that the block's registers and the front end's and
decoder's registers see one edge. Insertion delay, skew and transition per
corner are given in section 9. ``core_clk`` and ``reg_clk`` are
asynchronous to each other.

The table gives the timing window of each port group at its pin, measured
from the clock edge at the block's registers (the mean arrival above). A
setup budget is the time that the outside path may take, and the hold
budget the earliest change after the edge.

===========================  ========  ==================================  ===========
Ports                        Clock     Window at the pin                   Hold budget
===========================  ========  ==================================  ===========
``sample_ch0``,              core_clk  valid from 2.5 ns after the edge    0 ns
``sample_ch1``,                        to the next edge
``sample_en``
``core_rst_n`` release       core_clk  as the samples                      0 ns
``video_ch0``,               core_clk  valid from 3.15 ns after the edge   0 ns
``video_ch1``,                         (6.25 - 3.1) to the next edge
``video_valid``
``reg_req``, ``reg_write``,  reg_clk   valid from 17 ns after the edge     0 ns
``reg_addr``, ``reg_wdata``            to the next edge
``reg_rst_n`` release        reg_clk   as the register inputs              0 ns
``reg_ack``, ``reg_rdata``   reg_clk   valid from 20.04 ns after the edge  0 ns
                                       (37.037 - 17) to the next edge
``scan_*`` (shift mode)      both      8 ns each way at 40 ns              0 ns
===========================  ========  ==================================  ===========

The block's constraints add the setup uncertainty of the specification
(190 ps on ``core_clk``, 1.1 ns on ``reg_clk``) and 50 ps of hold
uncertainty inside these windows.

6 Resets and modes
==================

Each reset is asserted asynchronously and released synchronously to its
clock by a two-flop synchronizer of its own. Each must be held for at least
four ``reg_clk`` cycles (148 ns), alone or together, and the clocks must
run while it is held. The sequence at power-up is:

1. Start ``core_clk`` and ``reg_clk``.
2. Hold ``core_rst_n`` and ``reg_rst_n`` low for at least 148 ns.
3. Release both, in either order. The first register request may be
   raised in the first ``reg_clk`` cycle after ``reg_rst_n`` is released.
   It is served once the core's reset has ended.
4. Write the channel registers, then set ``EST_EN`` and ``LMS_EN``
   (interface description, section 3.3).

What each reset does alone, and its outcome in the middle of a register
transfer, are given in the interface description, section 2.2. While
``core_rst_n`` is low, ``video_valid`` is 0 and ``sample_en`` is ignored.

The block has two modes, given in the table.

=========  ==============  =========================  =============================================
Mode       ``scan_mode``   ``scan_en``                Clocks
=========  ==============  =========================  =============================================
func       0               0                          ``core_clk`` 6.25 ns, ``reg_clk`` 37.037 ns
shift      1               free (1 shift, 0 capture)  both 40 ns
=========  ==============  =========================  =============================================

In shift the reset synchronizers are bypassed and both resets come from
their ports. ``scan_mode`` opens every clock gate but the six unit gates,
which ``scan_en`` opens. ``scan_en`` is 1 while the sixteen chains shift
from ``scan_in`` to ``scan_out`` (section 12) and 0 for a capture. It is
timed as a ``core_clk`` input with the budget of the other scan ports
(section 5).

In a capture the tester pulses ``core_clk`` and ``reg_clk`` once, with
their rising edges together at the pins. The shift constraints time both
as one 40 ns clock with the specification's 50 ps of hold uncertainty.
Every path between the two clocks is timed for setup and hold in this
mode, the register port's crossings included, because the chains load
those flops with any value. At the fast corner the ``reg_clk`` registers
are clocked about 0.67 ns before the ``core_clk`` ones (section 9), and
the layout's hold repair puts delay cells into the crossings towards
``core_clk`` to cover that. The table gives the crossings' worst hold
slack in shift at the fast corner on the sign-off extraction of L10
(``make shift-crossings``), beyond the 50 ps. It bounds the skew between
the two clock pins in a capture: ``reg_clk`` may rise at most that much
before ``core_clk`` and at most the other figure after it.

=====================  =========  =============  ==============================
Direction              Endpoints  Hold slack     Skew it allows
=====================  =========  =============  ==============================
``reg_clk`` to         26         +0.217 ns      ``reg_clk`` up to 0.217 ns
``core_clk``                                     early
``core_clk`` to        93         +0.704 ns      ``reg_clk`` up to 0.704 ns
``reg_clk``                                      late
=====================  =========  =============  ==============================

7 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The handshake, the register map, the coefficient addresses and
the outcome of requests that meet on one register are specified in the
interface description, sections 2 to 4. The registers that the chip must
write before enabling a channel are listed there with their reset values.

8 Timing models
===============

The block has four timing models, one for each mode and corner, each
holding one cell, ``lufira_gcr``, with every port. ``lufira_gcr_slow.lib``
and ``lufira_gcr_fast.lib`` hold mode func, and ``lufira_gcr_shift_slow.lib``
and ``lufira_gcr_shift_fast.lib`` hold mode shift. Each was written from
the routed database of run G4 in a session that loads one mode and one
corner alone. The table gives the corners.

======  =============  ========================  ===================  ===========================
Model   Cells          SRAM view                 Parasitics           Library (func, shift)
======  =============  ========================  ===================  ===========================
slow    1.08 V, 125 C  1.08 V, 125 C             maximum RC           ``lufira_gcr_slow``,
                                                                      ``lufira_gcr_shift_slow``
fast    1.32 V, -40 C  1.32 V, -55 C             minimum RC           ``lufira_gcr_fast``,
                                                                      ``lufira_gcr_shift_fast``
======  =============  ========================  ===================  ===========================

The fast corner uses the SRAMs' -55 C view, which is their nearest to
-40 C. A chip times each mode with that mode's models: its functional
scenarios read ``lufira_gcr_<corner>.lib`` and its shift scenarios
``lufira_gcr_shift_<corner>.lib``. The cell and its pins are the same in
both, so the netlist does not change. One library can't hold both modes,
because the reset checks differ: shift bypasses the reset synchronizers, so
each reset reaches every flop of its domain. In G4 the recovery check of
``core_rst_n`` against ``core_clk`` is 4.62 ns later in shift at slow and
1.80 ns at fast, and that of ``reg_rst_n`` 1.28 ns later at slow. The core
reset clears no ``reg_clk`` flop (interface description, section 2.2), so
neither mode's model has a check of ``core_rst_n`` against ``reg_clk``
(L10's models). All other tables agree within 1 ps.
The arcs of ``scan_in`` and ``scan_out`` are in both pairs of models, and
those of ``scan_en`` in the shift models alone.

Each model was made from its mode's sign-off constraints without their
driving cells. It holds the setup and hold checks of each input against its
clock pin as tables of input and clock-pin transition, the clock-to-output
arcs as tables of clock-pin transition and load, the clock tree delay, the
minimum period and pulse width, and the pin capacitances. The block's clock
insertion delay is inside every arc. ``scan_mode`` has no arcs in any
model, because both modes hold it by case analysis (0 in func, 1 in
shift). The func models also hold ``scan_en`` at 0 and have no arcs for
it. Shift leaves ``scan_en`` free, so the shift models carry its setup
and hold checks against ``core_clk``, from a budget of 8.0 ns maximum and
0.0 ns minimum input delay at the 40 ns shift clock. ``make views-check``
checks each model's library name, corner, pins and arcs against the routed
netlist, and that every clock-to-output delay of a fast model is below the
slow one.

The parasitics are the sign-off extraction of the routed layout, one SPEF
for each corner, and the hand-off SPEF view should be these two files
(``lufira_gcr_slow.spef``, ``lufira_gcr_fast.spef``). The router's own
extraction differs from it and was not used for the models.

The reset inputs are modelled as ordinary setup checks against their clock
pin, with no hold check. The block's own constraint bounds the release of
each reset by one clock period with the clock latency ignored, which is
tighter by about the insertion delay and can't be stated in a model. The
chip must keep each reset within its port budget (2.5 ns for
``core_rst_n``, 17 ns for ``reg_rst_n``) after the mean clock arrival of
section 5. Under that bound ``core_rst_n`` had 0.959 ns of slack at the
slow corner in run L6.

Each model was compared with the block's own timing by timing a wrapper
that holds the model, with the block's port budgets, drivers, loads,
uncertainties and derates, against the routed netlist with the same SPEF.
The wrapper's budgets count from the clock arrivals that the block session
measured at its reference registers. The worst setup and hold slack of
every port bit must agree within 30 ps. This tolerance is below the 50 ps
hold uncertainty of both clocks and under 0.5% of the ``core_clk`` period,
and it is small beside the least port slack of either corner (49 ps, hold
of ``sample_ch1[0]`` at fast). Each mode is compared with its own
constraints, the shift mode's through ``tests/views/lufira_gcr_wrapper_shift.sdc``.
The table gives the result of run G4.

======  ======  =====  ============================  =======
Mode    Corner  Items  Worst difference              Verdict
======  ======  =====  ============================  =======
func    slow    236    -13.3 ps (``video_ch1[9]``)   pass
func    fast    236    -6.8 ps (``scan_out[12]``)    pass
shift   slow    236    -12.5 ps (``video_ch1[9]``)   pass
shift   fast    236    -6.8 ps (``scan_out[12]``)    pass
======  ======  =====  ============================  =======

On release 2.0's layout the worst slack of ``scan_en`` is +24.28 ns for
setup at slow and +0.087 ns for hold at fast, and the shift models agree
with the block's own timing within 6.2 ps on ``scan_en``. No path runs
from an input port to an output port.

``make liberty-check`` rebuilds the extraction (about 7 minutes), the four
models and the comparison from the routed layout, and ends with
``LIBERTY CHECK PASS`` or ``FAIL``. ``make liberty-check-fault`` runs it on
three damaged models and must see each fail: the func slow model with one
output 100 ps late and one input's checks removed, the shift slow model
damaged the same way on ``scan_out[3]`` and ``scan_in[4]``, and the func
slow model timed as the shift one.

9 Clock tree
============

Each clock has a tree of its own from its pin to the register and SRAM
clock pins. The ``core_clk`` tree holds 1,867 buffers and inverters and 36
clock gates, and is 9 to 13 cells deep. It reaches 10,432 flops (the 55
spare flops included), 87.5% of them behind a clock gate, and the 16 SRAM
clock pins. Six of the gates are the unit gates of release 2.0, each
placed at the centroid of its flops with the subtree below it. The
``reg_clk`` tree holds 17 buffers and inverters, is 4 cells deep and
reaches the 75 ``reg_clk`` flops. Every pin of both trees is within the
specification's transition limit of 0.30 ns.

The table below gives the figures of run G4 in mode func, from the
sign-off extraction. Arrivals are late arrivals with the 5% derate of the
constraints, so the means are 5% above the nominal ones of section 5.
The SRAM lead is the mean register arrival less the arrival at each SRAM
clock pin, and the port spread covers the registers on paths from and to
the sample, video and register ports.

=============  ======  ======================  =====  ===========  ============  ==========
Clock          Corner  Insertion delay (ns)    Skew   Port spread  SRAM lead     Worst slew
                       min / mean / max        (ns)   (ns)         (ns)          (ns)
=============  ======  ======================  =====  ===========  ============  ==========
``core_clk``   slow    1.984 / 2.157 / 2.238   0.254  0.127        0.46 to 0.60  0.202
``core_clk``   fast    0.828 / 0.907 / 0.935   0.107  0.059        0.21 to 0.27  0.094
``reg_clk``    slow    0.535 / 0.537 / 0.539   0.005  0.003        none          0.092
``reg_clk``    fast    0.230 / 0.233 / 0.236   0.006  0.004        none          0.042
=============  ======  ======================  =====  ===========  ============  ==========

The SRAM lead is planned at 0.5 ns at the slow corner and shrinks with the
cell delays at the fast one. Mode shift gives the same ``core_clk``
figures, and its ``reg_clk`` arrivals are a few tens of picoseconds earlier,
because the shift constraints assume an ``sg13g2_buf_4`` driver at the pin
in place of ``sg13g2_buf_2``. The typical corner was not run. ``make
clock-tree`` writes these figures from the routed layout.

10 Abstract
===========

``lufira_gcr.lef`` describes the block as a rectilinear macro. Its
``SIZE`` is the die, 2257.92 um by 1508.22 um, and an obstruction on the
kit's ``OVERLAP`` layer (``TYPE OVERLAP`` in the technology LEF) gives the
outline as a six-vertex polygon, the die less the 300 um square at the
south-west corner. A placer that reads overlap shapes can place the video
PLL and its guard ring in the corner, and no layer has an obstruction
there. A tool that ignores overlap shapes takes the ``SIZE`` rectangle as
the footprint and reports the PLL as an overlap, which must then be waived
for the corner.

The pins and the TopMetal1 supply straps are taken unchanged from the
router's abstract of the routed database: 125 pins with 185 shapes, one
for each signal pin and 29 straps of ``VDD`` and 33 of ``VSS``. The
obstructions are written again. Every layer that the block uses, Metal1 to
TopMetal1, is obstructed over the block less the corner, except within the
layer's minimum spacing of its own pin shapes (0.21 um on Metal2 and
Metal3, 1.64 um on TopMetal1). The chip's wires can therefore reach the
signal pins at the edge, and its TopVia2 cuts can land on the straps.
TopMetal2 and TopVia2 carry no shape, in the abstract or in the GDS. The
router's own abstract obstructs the whole die on every layer, TopMetal2
included, and is kept in the build folder only as the source of the pins.

The table gives the obstructions of run L6.

=============  ==============  =====================================
Layer          Shapes          Left open
=============  ==============  =====================================
``OVERLAP``    1 polygon       corner
Metal1         2 rectangles    corner
Metal2         92 rectangles   corner, north pins
Metal3         82 rectangles   corner, west and east pins
Metal4         2 rectangles    corner
Metal5         2 rectangles    corner
TopMetal1      181 rectangles  corner, supply straps
TopMetal2      none            whole block
=============  ==============  =====================================

``make view-lef`` writes the router's abstract with ``flow/abstract.tcl``
and the hand-off abstract with ``scripts/abstract_lef.py``. The corner's
size is read from ``FLOOR_KEEPOUT`` in ``flow/config.mk``.
``make views-check`` reads it back with ``scripts/check_lef.py`` and
compares the name, layer and box of every pin with the pins of the routed
DEF. It also checks that ``SIZE`` is the die, that the overlap shapes cover
exactly the block less the corner (3,315,440.1 um2), that no shape of any
layer enters the corner, that TopMetal2 and TopVia2 are empty, and that
Metal1 to TopMetal1 are obstructed everywhere else except within 2 um of
their pins. Run L6 passes every item. OpenROAD's LEF reader also read the
abstracts of runs L4 and L6 without a warning and gave the block's size and
its 125 pins. This was tried once on each and is not part of the target.
``make views-check-faults`` runs the check on five damaged copies
(an obstruction in the corner, one on TopMetal2, a pin moved by one track,
the outline removed, and the router's own abstract), and each one fails.

11 Hand-off constraints
=======================

``lufira_gcr_func.sdc`` and ``lufira_gcr_shift.sdc`` hold the block's
two modes as sign-off reads them, written out flat by the timer. They
source no file and read no variable, so they need neither the repository
nor the sign-off helper. ``scripts/handoff_sdc.tcl`` runs in OpenSTA
(``sta``) once for each corner of a mode. Each session loads the routed
netlist, the libraries of that corner and the sign-off extraction of that
corner, reads the committed constraints with the clock tree marked as
built, and writes them with ``write_sdc``. One corner is loaded at a time,
because with both corners loaded the fast corner can take delays of the
slow one. ``SCAN_ENABLE_FREE`` is cleared first, so the functional file
holds ``scan_en`` at 0, as sign-off does. The port groups, which the
committed files build by loops, are written out port by port.

In the committed constraints every port budget B counts from the mean
clock arrival M at the registers of its clock. The hand-off files hold
plain figures from the clock edge at the port instead, with no
``-reference_pin``. An input delay is written as B + M and an output
delay as B - M, because the timer adds the reference pin's clock arrival
to an input delay and to the reference edge of an output delay. The
``-max`` figures use M of the slow corner and the ``-min`` figures M of
the fast corner. Setup of the port paths is therefore meant to be timed
at the slow corner and hold at the fast corner. The clocks, uncertainties,
derates, driving cells, loads, case analysis, clock-path transition limit
and exceptions are kept as the timer writes them. Each file begins with a
header that says it is generated and by which script, and names the routed
database, netlist, both SPEFs, the commit (from ``VIEW_COMMIT``, when it
is set) and the mean arrivals in the table below.

The following table gives the mean register clock arrival M of run L6
(the RTL of commit af0148d), whose files were generated at commit 0a18e30,
on the sign-off extraction of each corner. These are nominal arrivals,
which agree with the sign-off command's of section 5 within 1 ps, and lie
5% below the derated means of section 9.

=============  ======  =========  =========
Clock          Mode    Slow (ns)  Fast (ns)
=============  ======  =========  =========
``core_clk``   func    2.076      0.866
``core_clk``   shift   2.076      0.866
``reg_clk``    func    0.612      0.251
``reg_clk``    shift   0.571      0.235
=============  ======  =========  =========

The figures are valid for this layout only and must be regenerated with
``make view-sdc`` after any change to the clock tree. Because only port
names and the instance names of the exceptions appear, the files serve
flat timing of the block. A chip that times the block by its Liberty model
uses section 8 instead.

``make views-check`` reads each file back in a new ``sta`` session for
each corner, with the routed netlist, that corner's libraries and its
sign-off SPEF. Reading must give no error or warning, and
``check_setup -verbose`` must print nothing. The worst setup slack of
every port at the slow corner and the worst hold slack at the fast corner
are then compared with those of the committed constraints, which the
generator records in the same kind of session (``.slack`` beside each
file). The committed constraints take the early or late arrival of the
reference pin, with the derates applied, where the figures hold the mean,
so a port slack may move by that difference. The check allows, for each
clock and corner, the larger distance of the reference pin's early and
late arrival from M, plus 20 ps. Ports without a delay of their own
(the clock ports) and the overall worst slack get the largest allowance of
the corner. The following table gives the allowances of this layout.

=============  ======  ================  ================
Clock          Mode    Slow setup (ps)   Fast hold (ps)
=============  ======  ================  ================
``core_clk``   func    123.8             63.3
``core_clk``   shift   123.8             63.3
``reg_clk``    func    50.6              32.8
``reg_clk``    shift   48.6              32.0
=============  ======  ================  ================

The following table gives the result of the read-back on the same layout.
The worst slacks are those of the whole block. The worst setup slacks
equal the committed constraints' to 0.1 ps. The worst hold slack is that
of the ``core_clk`` port and lies 2.1 ps above the committed constraints'
0.0486 ns, which is the hold of ``sample_ch1[0]``. That port gains 43.3 ps
of hold slack in the hand-off files, because the committed constraints
take the early arrival of its reference pin, 43.3 ps below M at the fast
corner. The largest move of a port slack is that of ``core_clk``, whose
reference pin's late arrival lies 103.8 ps above M at the slow corner.
``scan_mode``, and ``scan_en`` in func, which case analysis holds, report
minus their input arrival as setup slack in both forms and are compared
like the other ports.

=======  =================  ================  ================  ===============  ========
Mode     Worst setup (ns)   Worst hold (ns)   Setup move (ps)   Hold move (ps)   Verdict
=======  =================  ================  ================  ===============  ========
func     0.4957             0.0507            103.8             43.3             pass
shift    4.5012             0.0507            103.8             43.3             pass
=======  =================  ================  ================  ===============  ========

``make views-check-faults`` reads four damaged copies of the functional
file: a register of a timing exception renamed to a missing instance, the
input delays of ``sample_en`` removed, the setup budget of ``video_valid``
moved by 0.5 ns, and a ``source`` of the sign-off helper added. Each one
must fail.

12 Netlist and scan chains
==========================

``lufira_gcr.v`` is the routed netlist of the run, copied unchanged. It
holds the ports ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, 10,452 scan flops (6,480 ``sg13g2_sdfrbpq_1`` and 3,972
``sg13g2_sdfrbpq_2``) and a buffer at each end of every chain. Every flop
shifts from its ``SCD`` input to its ``Q`` output. ``scan_en`` selects
``SCD`` on every flop and opens the six unit clock gates, and ``scan_mode``
bypasses the reset synchronizers and opens the other clock gates. The 55
spare flops (section 14) are plain flops on no chain.

``lufira_gcr_scan.csv`` lists every flop of every chain, one row each, in
shift order from the scan input. Its first line is a comment that says it
is generated and from which database. The table gives the columns.

========================================  =========================================================
Column                                    Content
========================================  =========================================================
``chain``                                 0 to 15
``order``                                 place from the scan input, 0 first
``instance``                              flop instance, named as in the netlist without the escape
``cell``                                  scan flop cell
``scan_in``, ``scan_out``                 the chain's ports
``length``                                flops in the chain
``clock``                                 clock port that reaches the flop
``func_scan_mode``, ``func_scan_en``      held values in functional mode (0, 0)
``shift_scan_mode``, ``shift_scan_en``    values in shift mode (1, ``free``)
========================================  =========================================================

Chains 0 to 14 hold 691 or 692 ``core_clk`` flops each (10,377 in all)
and chain 15 holds the 75 ``reg_clk`` flops. Some links into a scan input
pass buffers, delay cells or pairs of inverters that repair took over from
the functional logic. No link inverts the data.

``lufira_gcr_scan.def`` holds the same chains as a DEF ``SCANCHAINS``
section. Each chain is ``ORDERED`` from ``START PIN scan_in[n]`` to
``STOP PIN scan_out[n]``, with ``IN SCD OUT Q`` on every flop and the
instance names escaped as in the routed DEF. The stitching was done by a
database script, so the routed database holds no scan chain objects for
the router to write. The scan DEF is therefore written from the table. It
has not been read by a test insertion tool.

``make view-scan`` writes both files. ``scripts/scan_chains.tcl`` runs in
the router on the routed database and follows each chain from its
``scan_in`` port, through buffers, delay cells and inverters, to the next
``SCD`` pin and on to the ``scan_out`` port. It also traces each flop's
clock pin back through the tree to its port, and takes the values of
each mode from the hand-off constraints. A port that the mode times
rather than holds (``scan_en`` in shift) is written as ``free``. ``make
views-check`` runs ``scripts/scan_chains.py check``, which reads the netlist view on its own
and traces every ``SCD`` pin backwards. Each one must reach the ``Q`` of
the flop before it in the table (the ``scan_in`` port for the first), and
each ``scan_out`` port must reach the last flop, through buffers, delay
cells and an even number of inverters. The check also requires the scan
ports and requires every scan flop of the netlist to stand in exactly one
chain. Run G4 passes. ``make views-check-faults`` runs it on a table with
two neighbours swapped, a table with one flop left out, and a netlist with
one scan input tied to ``scan_en``, and each one fails.

13 Release 1.1
===============

Release 1.1 is a functional ECO of release 1.0 on its routed layout (run
E1, ``runs/release_1_1.rst``). Its views and release 1.0's are built at
commit ``5bbdfdb`` (``make views`` and ``make views-1.0``).

The only change the chip can observe is a register read. The running bit
and the pass field of ``STATUS`` (bits 3 to 1) now change with the sample
that starts a line, as the interface description states, where release
1.0 changed them one sample later. Software that polls ``STATUS`` between
lines sees no difference.

Nothing changes at the boundary. Pins, outline, obstructions and supply
straps are frozen, and release 1.1's LEF equals release 1.0's line for line
but for the generator's comment lines (``make views-lef-compare``). The
ECO adds 196 cells and removes 119 inside the block, moves no other cell
and leaves the clock tree as it was, so the tree's insertion delays and
port budgets of section 5 stand. The table compares the timing models of
the two releases (``make views-model-compare``), with each table read at
the corners of the index range that both share.

======  ====================  =====================  ==================================
Model   Port arcs and checks  ``core_clk`` period     ``reg_clk`` period
======  ====================  =====================  ==================================
slow    within 7.5 ps         5.754 to 6.065 ns      4.035 ns in both
fast    within 2.7 ps         2.368 to 2.377 ns      2.211 ns in both
======  ====================  =====================  ==================================

The block's own least core clock period at the slow corner rises to
6.065 ns, from the register file's read path through the patch, and stays
under the 6.25 ns clock with 0.187 ns of setup slack at sign-off. Both
models again agree with the block's own timing within 25.6 ps at slow and
17.7 ps at fast (``make views-checks-1.1`` at ``5bbdfdb``). The hand-off SDCs, scan
chains and netlist are rebuilt from the ECO's layout and pass their
read-back checks.

14 Release 2.0
==============

Release 2.0 is a new layout of the block (run L7, ``runs/release_2_0.rst``)
with the function of release 1.1. Its RTL carries release 1.1's ``STATUS``
correction and gates the clock of the tap selector, each estimator's
schedule and stream, each placement unit and the register file whenever
none of their registers can change (the specification, unit clock gating).
Nothing changes at the boundary: pins, pin order, outline, obstructions and
supply straps are release 1.1's, and the LEF equals release 1.1's but for
the pins' antenna lines, which follow the new routing (``make
views-lef-compare``). The chip must take the new antenna figures.

The workload's power falls from 133.4 mW to 105.1 mW at the typical corner
(run G4), and the block's static drop stays at 0.133% with ideal supplies.
The table gives the timing models against release 1.1's (``make
views-model-compare``), with each table read at the corners of the index
range that both share.

======  =========================  =====================  ====================
Model   Largest change of a table  ``core_clk`` period    ``reg_clk`` period
======  =========================  =====================  ====================
slow    0.80 ns                    6.065 to 5.717 ns      4.035 to 3.644 ns
fast    0.31 ns                    2.377 to 2.408 ns      2.211 to 2.100 ns
======  =========================  =====================  ====================

The largest changes are the video outputs' clock-to-output and transition
at the largest load of their tables, where the output buffers were sized
anew. Every port keeps its budget of section 5, and both modes' models
agree with the block's own timing within 13.3 ps at slow and 6.8 ps at
fast. The shift models are new in this release.

The layout holds 55 clusters of spare cells on a grid of 11 columns by 7
rows, about 200 by 207 um apart, away from the SRAMs and the keep-out, for
a change in metal the size of release 1.1's (182 gates and 14 buffers).
Each cluster holds 7 ``sg13g2_inv_1``, 7 ``a22oi_1``, 5 ``nand2_1``, 5
``o21ai_1``, 4 ``nor2_1``, 3 ``a21oi_1``, 2 ``nand3_1``, 2 ``a221oi_1``, one
each of ``nand4_1``, ``nor3_1``, ``xor2_1`` and ``nor4_1``, 3 ``buf_2`` and
one ``dfrbpq_1``, with inputs tied through ``tielo`` and ``tiehi`` cells
and outputs open (3,190 cells in all, named ``spare_<column>_<row>_*``).
The spare flops are clocked by ``core_clk`` with D tied low, and take
0.46 mW. The flow writes their table (name, cell, place) as
``4_spare_cells.txt`` in its reports. The layout also holds 14,119 decap
cells (about 500 pF).

15 Release 2.1
==============

Release 2.1 is a change in metal only of release 2.0, made on release
2.0's routed layout L7 (run E2). At its commit ``15378e7``, ``make
views-2.1`` writes its views into ``build/views_2_1``, and ``make
views-checks-2.1`` runs the checks of sections 8 to 12 on them. Its LEF
and models are kept in ``tests/views/release_2_1`` for comparison with
later releases.

Software can now clear the error counters. A write of any value to a
channel's ``ECC_CORR`` or ``ECC_UNCORR`` clears that counter (access type
RC). An error counted in the same cycle is kept, so the counter then
reads 1. ``CONFIG[15:8]`` is the revision of the register map, which reads
2 from release 2.1 and 1 in releases 1.0 to 2.0, so software can tell the
releases apart. Nothing else in the register map changes (interface
description, sections 3.2, 3.3 and 4).

Nothing changes at the boundary. Ports, pins, pin order, outline and the
clock tree are frozen, and the sign-off's table of frozen items (base
layers, ports, pins, pin order, outline and clock tree) passes. Release
2.1's LEF equals release 2.0's byte for byte, antenna lines included
(``make views-lef-compare-2.1``), so release 2.0's antenna figures stand.
The timing models of the two releases have the same pins, arcs and tables
(``make views-model-compare-2.1``). At the slow corner the largest change
is 29.3 ps, in the ``core_clk`` minimum period (29.5 ps in the shift
model), and a port table moves by 18.7 ps at most (``video_ch0[7]``). At
the fast corner no table moves by more than 6 ps. The insertion delays and
port budgets of sections 5 and 9 stand. The shift models of both releases
carry the ``scan_en`` checks of section 8.

The table gives the masks of release 2.1.

======================================================  ===============
Masks                                                   Release 2.1
======================================================  ===============
base layers                                             release 2.0's
Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1      new (11 masks)
TopVia2, TopMetal2                                      release 2.0's
======================================================  ===============

No cell was added, removed, moved or resized, and fill and decap are
unchanged. The change uses 189 of release 2.0's 3,190 spare cells, in 11
of the 55 clusters, all around the register file, and retires no gate.
This leaves 3,001 spare cells for a later change, the 55 spare flops
among them, which are unused. ``runs/release_2_1_spares.txt`` is generated
and lists the spares used and those left in each cluster.

The table compares the sign-off timing of release 2.1, from its own
sign-off configuration (run R5), with release 2.0's (runs G4 and G6). The last two rows are the
paths that the change rewired, the clear and increment paths at the
counters and the revision field at ``bus_rdata[8]`` and ``bus_rdata[9]``.

=================================================  ===========  ===========
Worst slack                                        Release 2.0  Release 2.1
=================================================  ===========  ===========
setup at slow, whole block                         +0.382 ns    +0.374 ns
hold at fast, whole block                          +0.052 ns    +0.050 ns
setup at slow, error counters                      +2.174 ns    +0.505 ns
setup at slow, ``bus_rdata[8]`` and ``[9]``        +1.255 ns    +0.624 ns
=================================================  ===========  ===========

16 Release 3.0
==============

Release 3.0 is a new layout of the block (run L8, ``runs/release_3_0.rst``)
with the function of release 2.1: the counter clear is in the RTL, and
``CONFIG[15:8]`` reads 2. ``make views`` writes its views into
``build/views``.

The ports, pins, pin order and outline are release 2.1's, and the
abstract equals release 2.1's but for the pins' antenna lines, which
follow the new routing: 1,777 antenna lines differ in 123 pins (895
before, 882 after), and every other line is equal
(``make views-lef-compare``). The timing models have the same pins, arcs
and tables as release 2.1's (``make views-model-compare``), and the port
tables moved as below at the slow corner; at the fast corner no table
moved by more than 0.33 ns, or 0.96 ns for ``scan_en`` in shift.

================================  ===========================  =============
Table                             Port                         Largest move
================================  ===========================  =============
output transition                 ``video_ch1[6]``             0.995 ns
clock to output                   ``video_ch0[4]``             0.590 ns
setup of a scan input             ``scan_in[8]``               0.642 ns
setup of ``scan_en``, shift       ``scan_en``                  2.812 ns
================================  ===========================  =============

The video outputs are driven more weakly: the data nets into the output
ports lost release 2.0's 0.35 ns bound, so with the 50 fF load of the
port budgets ``video_ch1[6]`` leaves with a 1.12 ns edge at the slow
corner, against 0.12 ns in release 2.1, and its clock-to-output delay
grows with it. The port budgets of section 5 still pass, and the models
carry the slews, so chip timing that reads the models sees them. The scan
inputs' buffers now stand at their pins, which moves the scan inputs'
setup by up to 0.64 ns inside the 40 ns shift period, and ``scan_en``,
which keeps the Liberty limit, needs 2.8 ns more setup in shift, against
more than 20 ns of margin.

The table gives the power in the workload window and the cell area,
against release 2.1 (runs G7 and R6).

=================================  ============  ============
Figure                             Release 2.1   Release 3.0
=================================  ============  ============
Power, workload window, typical    105.10 mW     100.39 mW
Cell area, sign-off                1,853,074     1,675,811
                                   um2           um2
Setup slack, slow corner           +0.374 ns     +0.476 ns
Hold slack, fast corner            +0.050 ns     +0.029 ns
=================================  ============  ============

The data nets now keep the Liberty limit of 2.507 ns but for the
broadcast and enable nets, the clock gates' enables and the SRAM inputs,
which keep 0.35 ns. At the slow corner, 141 pins see an edge over 1.0 ns
and none over 2.5 ns. The clock tree's limits of section 9 stand, and its
leaves are ``buf_2``, ``buf_4``, ``inv_2`` and ``inv_4`` only. The two
turned SRAMs stand 2.40 um further west (2088.00 um), inside the outline
and clear of the pins.

Each of the 55 spare clusters now holds ``nor2b_1``, ``nand2b_1`` and
``mux2_1`` and ten inverters, 3,905 spare cells in all with their ties.
The spare flops are on the scan chains, with the clock and reset of their
neighbour on the chain, so the chains are 55 flops longer (16 chains,
10,507 flops). ``runs/release_3_0_spares.txt`` is generated and lists the
spares of every cluster; release 2.1's change maps onto 119 of them.


17 Release 4.0
==============

Release 4.0 is a new layout of the block (run L9, ``runs/release_4_0.rst``)
with the function, ports, pins, pin order and outline of release 3.0. It
is closed at a core period of 5.555 ns and signed off at two grades, so a
chip can run it at the specification's 160 MHz or at 180 MHz. The table
gives the grades.

=================================  ==============================  ==============================
Figure                             Standard                        Fast
=================================  ==============================  ==============================
``core_clk`` period                6.25 ns                         5.555 ns
Hand-off constraints               ``lufira_gcr_func.sdc``,        ``lufira_gcr_func_fast.sdc``,
                                   ``lufira_gcr_shift.sdc``        ``lufira_gcr_shift_fast.sdc``
Setup slack, slow corner           +0.851 ns                       +0.156 ns
Hold slack, fast corner            +0.075 ns                       +0.075 ns
Power, workload window, typical    100.69 mW                       113.29 mW
Throughput, workload               148,500 ksps                    167,050 ksps
=================================  ==============================  ==============================

Everything else is the specification's at both grades: ``reg_clk`` at
37.037 ns, the shift clock at 40 ns, the uncertainties, the 5% OCV and the
port budgets of section 5. At the fast grade the video outputs are valid
from 2.455 ns (5.555 - 3.1) after the edge at the registers, and the
reset input's maximum delay and the command words' and request level's
bounds into ``core_clk`` are 5.555 ns. A chip that runs the fast grade
must take the fast hand-off files, whose header names their period; the
standard files hold 6.25 ns. One set of timing models serves both grades,
since a model written with the fast grade's constraints is equal byte for
byte to the standard one: its arcs do not depend on the period, and the
chip's own constraints set the clock. The clock-path transition limit of
section 9 is now 0.28 ns in both modes.

The power above is the same workload at each clock, so the fast figure is
the standard one scaled by 180/160 but for the leakage. The cell area is
1,713,962 um2 (release 3.0: 1,675,811 um2).

Every output port now leaves with an edge of at most 0.35 ns into its
load at the slow corner: the nets into the output ports and their drivers
are under the bound again, and the worst edges are 0.251 ns on the video
outputs, 0.318 ns on the register port and 0.302 ns on the scan outputs,
against up to 1.37 ns in release 3.0. The timing models' tables moved as
below (``make views-model-compare``).

The models keep the pins, arcs and tables of releases 3.0 and 2.1. The
table gives the largest moves at the slow corner, over each table's shared
range; at the fast corner no table moved by more than 0.72 ns against
release 3.0.

=================================  ==================  =============  =============
Table                              Port                Against 3.0    Against 2.1
=================================  ==================  =============  =============
output transition                  ``video_valid``     1.55 ns        1.29 ns
clock to output, video             ``video_ch0[8]``    1.29 ns        1.22 ns
clock to output, register port     ``reg_rdata[1]``    below 1.29 ns  1.99 ns
``reg_clk`` minimum period         ``reg_clk``         1.08 ns        1.51 ns
=================================  ==================  =============  =============

At the 50 fF load of the port budgets the video outputs' edges are now
0.126 ns rising and 0.114 ns falling at the slow corner, against 0.325 and
0.266 ns in release 3.0 and 0.169 and 0.142 ns in release 2.1 (read from
the models' tables, which L9 and release 3.0 extrapolate to 50 fF). Their
largest clock-to-output delay at 50 fF is 3.42 ns (release 3.0: 3.39 ns,
release 2.1: 3.72 ns). The abstract equals release 3.0's but for 1,664
antenna lines in 122 pins (``make views-lef-compare``).

The core reset synchronizer now stands beside the ``core_rst_n`` pin, in
a 40 um region at the west edge above the keep-out, and the SRAM clocks
lead the registers by about 0.7 ns. Neither changes the ports. The
spare mix is release 3.0's; 53 of the 55 spare flops sit behind a unit
clock gate, and the spares table (``runs/release_4_0_spares.txt``) names
each one's gate. A change of release 2.1's size maps onto the spares
only at a reach of 450 um (section 18).

18 Known limitations
====================

The items below are open or were not checked, and the chip team should
know them before integration.

- Channel 0's segment A reads its SRAM also at length 2 in one surviving
  mutant of the sign-off mutant run. No port sequence shows it, and a
  formal proof of the segment and of the hold after a length change
  stands in for a test (``runs/mutant_13.rst``). The step from the segment
  through the filter to the ports is argued, not proved.
- The ghost runs use one picture, one line length and one seed per case
  (``runs/performance.rst``). The rule for near peaks in the estimator is
  exercised only by these runs. On a near echo alone, the near taps end
  about 4 LSB rms off, above the 2 LSB that the residual figure of the
  specification assumes, although the measured residual still meets it.
- The resets are modelled as ordinary setup checks (section 8).
  ``scan_mode`` is timed in neither mode, since both hold it by case
  analysis, and ``scan_en`` is timed in shift alone.
- The hand-off constraints serve flat timing of the block. The read-back
  compares each port's slack within the distance of the reference register
  from the mean arrival plus 20 ps, which would pass a budget error of
  about that size.
- The scan DEF has not been read by a test insertion tool.
- A placer that ignores overlap shapes sees the abstract's ``SIZE``
  rectangle, corner included (section 10).
- The timer ignores ``set_max_transition -clock_path``, so the clock
  transition limit is checked only by ``make clock-tree``. The typical
  corner of the clock tree was not reported.
- Power comes from a zero-delay simulation of the workload, and the IR drop
  is static with ideal supplies at the TopMetal1 pins. The decap size is a
  charge estimate, not the result of a dynamic drop analysis.
- The spare flops have not been used in a change. A change of release
  2.1's size does not map onto release 4.5's spares within the metal-only
  ECO's reach of 350 um: one nor2b_1 of it finds no free spare within
  that reach (listed in ``signoff/pending``). At 450 um it maps with 119
  spares and 2 stand-ins, each spare a median of 128 um and at most 350
  um from its gate's drivers and loads (run G13 of release 4.5). It was
  mapped, not built, so its timing is unknown.
- At the fast grade the SRAM read capture has +0.136 ns at the slow
  corner (run G13 of release 4.5): the 256x32 SRAM's clock to read
  data is most of the period.
- The fast grade signs off as SIGNOFF OPEN: the testbench's counter-clear
  run can't find its register clock phase at 5.555 ns, so the coverage
  and mutant checks of that grade are listed; the run passes at 5.555 ns
  with a longer wait in an own check (``make counter-clear-fast``).
- From release 3.0 most data nets keep only the Liberty transition limit;
  the model's port tables were checked against the block within 30 ps
  (``make liberty-check``), and a port that drives a long wire inside the
  block is the case in which they differ most.
- The flow's extraction gives about 4% more capacitance than the sign-off
  extraction on short nets, which leaves the flow's own setup figures
  slightly pessimistic (``runs/flow_correlation.rst``).
