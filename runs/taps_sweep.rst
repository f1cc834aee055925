.. ==========================================================================
.. taps_sweep.rst : cell count against TAPS, and the value chosen
.. ==========================================================================

Run T1: cell count against ``TAPS``
===================================

The first synthesis of the whole RTL at ``TAPS = 8`` (RTL of commit
``b2c7396``) gave 94,845 cells, 10,002 of them flops, and 1.833 mm2 with
the eight SRAMs. Synthesis was then repeated at every other value from 6
to 10 with the same script and constraints (``SYNTH_TAPS`` set, 3 threads
each). The counts include the SRAMs, tie cells and port buffers, and the
slack is synthesis's own estimate of the layout at 6.25 ns.

The table gives the results.

======  ========  =====  =============  ================
TAPS    Cells     Flops  Area (mm2)     Estimated slack
======  ========  =====  =============  ================
6       78,203    9,520  1.661          +0.02 ns
7       85,956    9,554  1.734          +0.02 ns
8       94,845    10,002 1.833          +0.03 ns
9       101,555   10,450 1.922          +0.01 ns
10      109,183   10,898 2.009          +0.007 ns
======  ========  =====  =============  ================

Each tap per group adds about 7,300 cells (eight taps over the two
channels, each with its multiplier, accumulator and LMS update). ``TAPS =
9`` comes nearest 100,000 cells (1,555 over, against 5,155 under at 8), so
the top's ``TAPS`` is 9, and each channel has 36 taps. The sign-off size
check, which counts the synthesized netlist without SRAMs and tie cells,
read 91,643 cells at ``TAPS = 8``.

Changing ``TAPS`` brought out two faults in the verification side, which
were fixed before the change:

* The simulator of the sign-off bench stopped with an internal error at
  any ``TAPS`` other than 8, because a class of the reference model had
  the name of the channel module. The class is now ``gcr_channel_ref``.
* The placement runs of the testbench compared the placed segment lengths
  with numbers worked out for ``TAPS = 8``. They are now written from the
  placement rule of the specification (section 5.5) as functions of
  ``TAPS``, for example ``146 - TAPS`` for an echo at delay 150.

With both fixed, the sign-off bench passed 16 of 16 runs at ``TAPS = 9``
(throughput 148,500 ksps). The cell area of 1.385 mm2 also brings the
floorplan to its planned utilization (see the run record F2).
