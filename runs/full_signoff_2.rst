.. ==========================================================================
.. full_signoff_2.rst : full sign-off run on the TAPS 9 layout
.. ==========================================================================

Run L4: the TAPS 9 layout through the whole sign-off run
========================================================

Run L4 is the layout of commit ``d5e7d30`` (``TAPS = 9``, both segment C
SRAMs turned, die 2257.92 x 1508.22 um). Synthesis took about a minute and
the layout stages 104 s on four cores, to GDS with no global-route overflow, no
router DRC violation and no unrouted net. The whole sign-off command ran on
it from an export of commit ``fbbd680``, whose RTL, bench and flow are
those of ``d5e7d30`` (8 cores). Outside the repository its lock check had
nothing to compare, and a later run on the repository itself gives the recorded
figures.

The table gives the main figures of the run.

==============================  ==========================================
Figure                          L4
==============================  ==========================================
cells (sign-off count)          97,796
setup slack, func, slow         +0.362 ns
hold slack, func, fast          +0.042 ns
setup slack, shift, slow        +4.681 ns
IR drop, static                 0.08% VDD, 0.10% VSS
power, workload                 115.7 mW
DRC, main deck and options      0 violations (56 min)
DC electromigration (own)       worst 0.173 of the limit (Metal1 rail)
enable nets (own)               worst +0.477 ns setup, +0.137 ns hold
flow check (own)                +0.432 ns setup, +0.057 ns hold
==============================  ==========================================

Every check passed but one. The ``rtl`` check read 413 registers whose
next state differs from the RTL::

   FAIL  rtl  fail registers: 413 of 7253 registers' next states differ from the
              RTL: u_ch0.u_place.cur_len[0], u_ch0.u_place.cur_len[10], ...

The kit has no flop with an asynchronous set, so synthesis keeps every
register that resets to 1 (the segment lengths at 255, the CTRL bits, the
configuration words) as its complement in a reset flop, which the
name-by-name comparison reads as a different next state. The equivalence
tool proves the final netlist equal to the RTL from reset. The registers
are now listed under ``[[retimed]]`` in the sign-off configuration, and the
``rtl`` check then passed 7 of 7, with 1,761 of 33,156 points resting on
20,000 random cycles.

The other checks (size, bench, placement, structure, grid, antenna,
crossings, coverage, equiv, electrical, parasitics, slack, corners, macros,
exceptions, clocks, constrained, sdc, lvs, power, routing, ir, gatesim and
mutants) passed. LVS treats the SRAMs as black boxes. The mutant run left
six survivors, and the testbench was then extended to catch five of them
(the recorded run in ``signoff_pass.rst`` leaves one).

The DRC took 56 of the run's 57 minutes. Its main deck and all six
groups of optional rules found no violation. The record check failed
because ``runs/signoff.csv`` had no row yet, which a run with ``--record``
on the repository writes.
