.. ==========================================================================
.. signoff_pass.rst : recorded sign-off run on the layout of L4
.. ==========================================================================

Run L4 sign-off: SIGNOFF PASS
=============================

The whole sign-off command ran on the layout of run L4 from the
repository at commit ``1a8edad`` (8 cores, ``--record``), after the
registers that reset to 1 were listed for the rtl check and the testbench
caught five more mutants. Its figures are in ``runs/signoff.csv``. The run
took 61 minutes, most of it in the DRC deck. Its verdict lines follow,
without the notes::

   signoff 1.6d: lufira_gcr (block, ihp-sg13g2); logs in build/signoff/lufira_gcr
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  crossings    7 of 7 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  macros       11 of 11 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 353 s
   PASS  electrical   19 of 19 items passed, 354 s
   PASS  slack        39 of 39 items passed, 359 s
   PASS  corners      12 of 12 items passed, 359 s
   PASS  exceptions   3 of 3 items passed, 551 s
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  constrained  19 of 19 items passed, 551 s
   PASS  sdc          21 of 21 items passed, 551 s
   PASS  lvs          11 of 11 items passed, 974 s
   PASS  power        4 of 4 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  rtl          7 of 7 items passed, 2037 s
   PASS  drc          3 of 3 items passed, 3269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_ksps=1.485e+05 synth_cells=1.0155e+05 die_area_um2=3.4054e+06 core_area_um2=3.1813e+06 cell_area_um2=1.6207e+06 wire_length_um=4.333e+06 power_mw=115.71 period_ns=6.25 setup_slack_ns=0.3625 hold_slack_ns=0.04165 timed_endpoints=63196 exceptions=32 excepted_endpoints=20832 max_delays_ns=83.287
   SIGNOFF PASS lufira_gcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same layout and passed: the
floorplan check, the flow check (+0.432 ns setup, +0.057 ns hold), the
scan flush of all sixteen chains, the four-state reset test on the RTL and
the netlist, DC electromigration on this run's currents (worst item at
0.173 of its limit) and the enable and broadcast nets at both corners
(worst +0.477 ns setup, +0.137 ns hold). Each of their fault runs failed
as it should.

``make signoff`` was then run as one call on a clean checkout of commit
``cd24f19``. It rebuilt the same layout from the RTL (the figures equal
those above), and the command ended in ``SIGNOFF PASS lufira_gcr: 30
passed; not applicable: frozen, rebuilt, levels, faults``, the record
check now comparing with ``runs/signoff.csv`` (16 of 16). Every own check
and fault run that the target calls passed. The call took 73 minutes,
about an hour of it in the DRC deck.
