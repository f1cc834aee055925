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
chip. The figures in these notes are from run L4 (see ``runs/``).

2 Views
=======

``make views`` writes the hand-off views into ``build/views``. The table
lists them.

========================  ===================================================
File                      Content
========================  ===================================================
``lufira_gcr.gds``        layout with the SRAMs merged
``lufira_gcr.lef``        abstract: pins, supply straps, obstructions
``lufira_gcr_slow.lib``   timing model, 1.08 V, 125 C
``lufira_gcr_fast.lib``   timing model, 1.32 V, -40 C
``lufira_gcr.v``          routed netlist, scan inserted
``lufira_gcr.spef``       routed parasitics of the flow
``func.sdc``              functional constraints
``shift.sdc``             scan shift constraints
========================  ===================================================

Each timing model is written in a session that loads its corner alone,
from the functional constraints without the driving cells. The models
include the block's clock insertion delay. They have not been compared
with sign-off timing at the chip level.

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
register port) and outputs against 50 fF (video) or 20 fF (others).

4 Supply
========

The supply pins are the TopMetal1 straps, 2.2 um wide at a 75.6 um pitch,
29 for ``VDD`` and 33 for ``VSS``. The chip's TopMetal2 grid is expected to
join every strap where it crosses it. Inside, Metal1 rails reach the straps
through stacked vias, and Metal5 straps over the SRAMs join their Metal4
supply pins. With the supplies ideal at the TopMetal1 pins, the static drop
of the workload is 0.08% on ``VDD`` and 0.10% on ``VSS``, and the power of
the workload at the typical corner (1.2 V, 25 C) is 115.7 mW. The chip's
own drop to the pins adds to these.

5 Clocks and timing
===================

The port budgets count from the mean clock arrival at the block's
registers. The table gives the mean arrival from each clock pin.

=============  ============  ============  ============
Clock          Slow          Typical       Fast
=============  ============  ============  ============
``core_clk``   2.150 ns      1.373 ns      0.925 ns
``reg_clk``    0.610 ns      0.391 ns      0.265 ns
=============  ============  ============  ============

The chip's tree must deliver ``core_clk`` to the pin early by the block's
insertion delay, so that the block's registers and the front end's and
decoder's registers see one edge. The sample inputs have 2.5 ns of the
6.25 ns period outside the block, the video outputs 3.1 ns, and the
register port 17 ns each way. ``core_clk`` and ``reg_clk`` are
asynchronous to each other.

6 Resets and modes
==================

Each reset is asserted asynchronously and must be held for at least four
``reg_clk`` cycles (148 ns). In functional use ``scan_mode`` and ``scan_en``
are held at 0. In scan shift both are 1 and both clocks run at 40 ns. The
sixteen chains run from ``scan_in`` to ``scan_out``: chains 0 to 14 hold
691 or 692 ``core_clk`` flops each and chain 15 the 75 ``reg_clk`` flops.
