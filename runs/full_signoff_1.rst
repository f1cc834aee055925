.. ==========================================================================
.. full_signoff_1.rst : first full sign-off run, TAPS 8 layout
.. ==========================================================================

Run L2: first full sign-off run
===============================

The layout of commit ``b9dd1bd`` (``TAPS = 8``, die 2323.20 x 1549.80 um)
reached GDS with no router DRC violation and no global-route overflow.
The flow's own timing read +0.319 ns setup at the slow corner (its hold
figure of +0.114 ns was read with slow delays, as the runs table notes). The whole sign-off command was then run on it (8 cores). It was
stopped after 40 minutes, during the optional rules of the DRC deck, once
the faults below were known. The main DRC deck had finished with no
violation.

The failing items were these::

   FAIL  structure  fail loop: 1 combinational loops not listed ... (port_buffer_2)
                    fail drivers: 1 nets with drivers that can fight ...: reg_rdata[12]
   FAIL  equiv      fail outputs: 1 of 38 outputs differ from the synthesised netlist: reg_rdata[12]
   FAIL  gatesim    ... BENCH FAIL: reg_rdata is 1000 on a write acknowledge
   ERROR power, ir  the workload ... fails on the final netlist: register 92 reads ef31, expected ff31
   FAIL  crossings  2 crossings with no [[crossing]] entry: u_core_rst_sync.u_sync.stage2 (core_clk)
                    to u_reg_port.u_alive_sync.stage2 (reg_clk)
   FAIL  rtl        419 of 7160 registers' next states differ from the RTL

Five of them had one cause. The port buffer script had moved
``reg_rdata[12]`` to a new net and left the old net, still named after the
port, on the buffer's input. A flat reading of the DEF takes that net for
the port, so the buffer drove its own input and bit 12 of every register
read was wrong. The script now keeps the port on its own net and moves the
driver to a new inner net.

The crossing is the core reset clearing the ``reg_clk`` core-alive
synchronizer. It releases while ``core_alive_q`` is still 0, so the
synchronizer samples no change, and it is now listed with that reason.

The ``rtl`` failure remained on the next layout and is described in the
record of run L4.

The other checks passed: size, bench, placement, grid, antenna, coverage,
macros, parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc, routing, lvs and mutants (seven survivors). The run was
stopped before it wrote its report, so no slack figure of it is kept.
