.. ==========================================================================
.. first_layout.rst : first layouts of the whole RTL
.. ==========================================================================

Runs S1, S2 and L1: first synthesis and layout of the whole RTL
===============================================================

The first synthesis of the whole RTL (``TAPS = 8``) gave 95,263 cells and
reported ``reg_clk`` missed by 2.49 ns. The worst path ran from the second
stage of the core reset synchronizer to the reset pin of the ``reg_clk``
core-alive synchronizer, which the RTL clears with the synchronized core
reset as well as the register reset. That is a reset crossing, not a
``reg_clk`` path: the functional constraints bound it by a 37.037 ns
maximum delay with hold cut. Synthesis then met 6.25 ns with 0.01 ns to
spare (run S2, 94,077 cells, 10,115 flops, 1.296 mm2 of cells).

The first floorplan at 62% was 2208 um wide, which the north SRAM strip
did not fit, so the outline script widened it to 2323.20 x 1549.80 um
(55.6%). The layout reached GDS with no router DRC violation. Sign-off's
timing, constraint and electrical checks then failed in two places:

* ``exceptions``: the shift constraints bounded the core-alive reset
  crossing, which does not exist in shift (the synchronizers are
  bypassed). The line was removed from the shift SDC.
* ``electrical``: ``reg_addr[7]`` and ``reg_write`` had no port buffer,
  which placement had left out. ``flow/port_buffers.tcl`` now adds the
  missing buffers after global placement.

After both fixes the checks read as in the table.

=================================  =============
Check                              L1
=================================  =============
slack (setup, func, slow)          +0.242 ns
slack (hold, fast)                 +0.045 ns
clocks, electrical, sdc            pass
placement, macros, grid, routing   pass
antenna                            pass
die                                3.60 mm2
cells                              1.52 mm2
wire                               4.06 m
=================================  =============

Not run on L1: drc, lvs, ir, power, crossings, equiv, rtl, gatesim.
