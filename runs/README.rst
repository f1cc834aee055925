.. ==========================================================================
.. README.rst : table of the synthesis and layout runs
.. ==========================================================================

Runs
====

Each run that decided something has a record in this folder. The table
lists them in order. WNS, TNS and hold are at the slow corner for setup
and the fast corner for hold, with 5% OCV and the clock uncertainties in.
"flow" figures come from the flow's own timing of the routed netlist
(``make check-flow``), "sign-off" figures from the sign-off command. Area
is the cells and SRAMs of the routed layout without fill, unless marked.

=====  ===================  ====================  ==================  =====  ==============  ========  ===========  ==============  =========================
Run    Design               Stage reached         WNS (ns)            TNS    Hold (ns)       Overflow  DRC          Area (mm2)      Record
=====  ===================  ====================  ==================  =====  ==============  ========  ===========  ==============  =========================
S1     TAPS 8               synthesis             -3.08 (estimate)    n/a    n/a             n/a       n/a          1.30 (cells)    ``first_layout.rst``
S2     TAPS 8               synthesis             +0.01 (estimate)    0      n/a             n/a       n/a          1.30 (cells)    ``first_layout.rst``
L1     TAPS 8               GDS, sign-off timing  +0.242 (sign-off)   0      +0.045          0         0 (router)   1.52 (cells)    ``first_layout.rst``
L2     TAPS 8, b9dd1bd      GDS, full sign-off    +0.319 (flow)       0      +0.114 (flow*)  0         0            2.055           ``full_signoff_1.rst``
T1     TAPS 6 to 10         synthesis             +0.007 to +0.03     n/a    n/a             n/a       n/a          1.66 to 2.01    ``taps_sweep.rst``
L3     TAPS 9, die 2323 um  GDS                   +0.404 (flow)       0      +0.174 (flow*)  0         0 (router)   2.153           ``floorplan_outline.rst``
L4     TAPS 9, die 2258 um  GDS, full sign-off    +0.432 (flow)       0      +0.057 (flow)   0         0            2.158           ``full_signoff_2.rst``
L4     same layout          SIGNOFF PASS          +0.362 (sign-off)   0      +0.042          0         0            2.158           ``signoff_pass.rst``
C0     P1 RTL, platform RC  GDS, sign-off timing  +0.350 (flow)       0      +0.018 (flow)   5         0 (router)   2.155           ``flow_correlation.rst``
C1     same, sign-off RC    GDS, sign-off timing  +0.127 (sign-off)   0      +0.047          6         0 (router)   2.182           ``flow_correlation.rst``
L5     RTL af0148d, grid    GDS, sign-off to rtl  +0.494 (flow)       0      +0.040 (flow)   0         0 (router)   2.177           ``release_1_0.rst``
L6     L5, frozen outline   GDS, SIGNOFF PASS     +0.496 (sign-off)   0      +0.049          0         0            2.182           ``release_1_0.rst``
E1     L6, STATUS ECO       GDS, sign-off pass    +0.187 (sign-off)   0      +0.048          0 (inc.)  0            2.183           ``release_1_1.rst``
H0     gated RTL, 1.0 flow  GDS                   +0.286 (flow)       0      +0.057 (flow)   2         0 (router)   2.195           ``release_2_0.rst``
H1     reviewed gated RTL   GDS                   +0.120 (flow)       0      +0.016 (flow)   1         0 (router)   2.194           ``release_2_0.rst``
H2     gates among flops    GDS                   +0.212 (flow)       0      +0.030 (flow)   2         0 (router)   2.190           ``release_2_0.rst``
H3     data slew 0.35 ns    GDS                   +0.293 (flow)       0      +0.037 (flow)   1         0 (router)   2.358           ``release_2_0.rst``
H4     spares and decap     GDS, DRC              +0.321 (flow)       0      +0.051 (flow)   1         0            2.369           ``release_2_0.rst``
H5     rows at cell edge    GDS                   +0.522 (flow)       0      +0.053 (flow)   0         0 (router)   2.391           ``release_2_0.rst``
H6     gates held           GDS, DRC              +0.313 (flow)       0      +0.059 (flow)   0         0            2.391           ``release_2_0.rst``
L7     H6 from main         GDS, SIGNOFF PASS     +0.382 (sign-off)   0      +0.052          0         0            2.391           ``release_2_0.rst``
E2a    L7, counter clear    cone only             n/a                 n/a    n/a             n/a       n/a          n/a             ``release_2_1.rst``
E2b    L7, 64 of 66 kept    GDS, sign-off timing  -2.983 (sign-off)   -8.10  +0.048          0 (inc.)  0 (router)   2.391           ``release_2_1.rst``
E2c    E2b, top Metal3      detailed route        n/a                 n/a    n/a             n/a       98,377       n/a             ``release_2_1.rst``
E2     L7, spares in metal  GDS, SIGNOFF PASS     +0.374 (sign-off)   0      +0.050          0 (inc.)  0            2.391           ``release_2_1.rst``
G7     L7 and E2, clone     SIGNOFF PASS, both    +0.382 / +0.374     0      +0.052/+0.050   0 / 0     0            2.391           ``release_2_1.rst``
L8a    no bound but named   sign-off timing       +0.544 (sign-off)   0      +0.065          1         0 (router)   2.243           ``release_3_0.rst``
L8b    leaf cells limited   sign-off timing       +0.539 (sign-off)   0      +0.035          0         0 (router)   2.245           ``release_3_0.rst``
L8c    bound after grt      sign-off timing       +0.537 (sign-off)   0      +0.032          1         0 (router)   2.230           ``release_3_0.rst``
L8d    spare clocks, band   sign-off timing       +0.559 (sign-off)   0      +0.036          1         0 (router)   2.247           ``release_3_0.rst``
L8e    Metal2 share 0.50    sign-off timing       +0.558 (sign-off)   0      +0.036          0         0 (router)   2.248           ``release_3_0.rst``
L8f    power recovery       sign-off timing       +0.475 (sign-off)   0      +0.035          0         0 (router)   2.235           ``release_3_0.rst``
L8g    scan-in buffers      GDS                   +0.436 (flow)       0      +0.014 (flow)   1         0 (router)   2.228           ``release_3_0.rst``
L8h    SRAM edge on grid    sign-off timing       +0.517 (sign-off)   0      +0.020          0         0 (router)   2.229           ``release_3_0.rst``
L8i    bound 25% under      sign-off timing       +0.476 (sign-off)   0      +0.029          0         0 (router)   2.213           ``release_3_0.rst``
R6     L8 = L8i, main       SIGNOFF PASS          +0.476 (sign-off)   0      +0.029          0         0            2.213           ``release_3_0.rst``
R7     L8, ``--release``    SIGNOFF PASS          +0.476 (sign-off)   0      +0.029          0         0            2.213           ``release_3_0.rst``
Q1     L8 at 5.555 ns       sign-off timing       -0.219 (sign-off)   -6.74  +0.029          0         0            2.213           ``release_4_0.rst``
L9a    5.555 ns, port       sign-off timing       -0.116 (sign-off)   -0.12  +0.060          0         0 (router)   2.305           ``release_4_0.rst``
       bound, reset region
L9b    refit RC, plain aim  sign-off timing       +0.085 (sign-off)   0      +0.078          0         0 (router)   2.267           ``release_4_0.rst``
L9c    slack to area        sign-off timing       +0.156 (sign-off)   0      +0.075          0         0 (router)   2.251           ``release_4_0.rst``
R8     L9 = L9c, 6.25 ns    SIGNOFF PASS          +0.851 (sign-off)   0      +0.075          0         0            2.251           ``release_4_0.rst``
R9     L9, 5.555 ns         stopped (memory)      n/a                 n/a    n/a             0         n/a          2.251           ``release_4_0.rst``
G9     L9, clone, both      PASS, FAIL (bench)    +0.851 / +0.156     0      +0.075          0         0            2.251           ``release_4_0.rst``
R10    L9, 5.555 ns         SIGNOFF OPEN          +0.156 (sign-off)   0      +0.075          0         0            2.251           ``release_4_0.rst``
R11    L9, ``--release``    SIGNOFF PASS          +0.851 (sign-off)   0      +0.075          0         0            2.251           ``release_4_0.rst``
L10a   4.2 rules, 4.0       sign-off timing       +0.898 (sign-off)   0      +0.069          0         0 (router)   2.235           ``release_4_2.rst``
       selector
L10b   selector, first      GDS                   +0.814 (flow)       0      +0.082 (flow)   0         0 (router)   2.263           ``release_4_2.rst``
L10c   ``992449c``, top     GDS                   +0.857 (flow)       0      +0.069 (flow)   0         0 (router)   2.275           ``release_4_2.rst``
       synthesis effort
L10d   ``992449c``          GDS                   +0.857 (flow)       0      +0.069 (flow)   0         0 (router)   2.275           ``release_4_2.rst``
M4     ``992449c``          coverage, mutants     n/a                 n/a    n/a             n/a       n/a          n/a             ``release_4_2.rst``
L10e   selector narrowed    sign-off timing       +0.893 / +0.198     0      +0.081          0         0 (router)   2.254           ``release_4_2.rst``
M5     ``1ef1499``          coverage, mutants     n/a                 n/a    n/a             n/a       n/a          n/a             ``release_4_2.rst``
R12    L10 = L10e, 6.25 ns  SIGNOFF PASS          +0.893 (sign-off)   0      +0.081          0         0            2.254           ``release_4_2.rst``
G10    L10, clone, both     PASS, OPEN (listed)   +0.893 / +0.198     0      +0.081          0         0            2.254           ``release_4_2.rst``
L11a   4.3 rules, first     placement figure      not kept            n/a    not kept        n/a       n/a          2.299 (est.)    ``release_4_3.rst``
L11b   triangle sum early   placement figure      not kept            n/a    not kept        n/a       n/a          2.268 (est.)    ``release_4_3.rst``
L11c   16-bit candidates    placement, setup      missed, not kept    n/a    not kept        n/a       n/a          2.215 (est.)    ``release_4_3.rst``
L11d   resolved peak        sign-off timing       +0.872 / +0.177     0      +0.072          0         0 (router)   2.238           ``release_4_3.rst``
       registered
L11e   ``dd06f16``, pair    sign-off timing       +0.801 / +0.106     0      +0.062          0         0 (router)   2.234           ``release_4_3.rst``
       start
R13    L11 = L11e, 6.25 ns  SIGNOFF PASS          +0.801 (sign-off)   0      +0.062          0         0            2.234           ``release_4_3.rst``
R14    L11, 5.555 ns        stopped (memory)      n/a                 n/a    n/a             0         n/a          2.234           ``release_4_3.rst``
R15    L11, 5.555 ns        SIGNOFF OPEN          +0.106 (sign-off)   0      +0.062          0         0            2.234           ``release_4_3.rst``
G11    L11, clone, 6.25 ns  PASS, ``--release``   +0.801 (sign-off)   0      +0.062          0         0            2.234           ``release_4_3.rst``
L12a   4.4 rules, mark      sign-off timing       +0.849 / +0.154     0      +0.073          n/a       n/a          2.259 (est.)    ``release_4_4.rst``
L12b   ``114832f``          sign-off timing       +0.903 / +0.208     0      +0.086          0         0 (router)   2.254           ``release_4_4.rst``
R16    L12 = L12b, 6.25 ns  SIGNOFF PASS          +0.903 (sign-off)   0      +0.086          0         0            2.254           ``release_4_4.rst``
G12    L12, clone, both     PASS, ``--release``;  +0.903 / +0.208     0      +0.086          0         0            2.254           ``release_4_4.rst``
       grades               fast OPEN
L13a   4.5 rules, first     sign-off timing       +0.635 (sign-off)   0      +0.068          0         0 (router)   2.260           ``release_4_5.rst``
L13b   side from the slot   sign-off timing       +0.612 / -0.083     n/a    +0.073          0         0 (router)   2.245           ``release_4_5.rst``
L13c   ``8ff1f56``          sign-off timing       +0.831 / +0.136     0      +0.078          0         0 (router)   2.241           ``release_4_5.rst``
R17    L13 = L13c, 6.25 ns  SIGNOFF PASS          +0.831 (sign-off)   0      +0.078          0         0            2.241           ``release_4_5.rst``
M6     ``3d21b42``          mutants               n/a                 n/a    n/a             n/a       n/a          n/a             ``release_4_5.rst``
G13    L13, clone, both     PASS, ``--release``;  +0.831 / +0.136     0      +0.078          0         0            2.241           ``release_4_5.rst``
       grades               fast OPEN
=====  ===================  ====================  ==================  =====  ==============  ========  ===========  ==============  =========================

H0 to H6 are the layout runs of release 2.0, one change at a time, each
built in a folder of its own; the DRC of H4 is that of D1, a run with decap
alone. L7 is H6 built from the committed flow in the project's build, with
the same DEF, and it is the release 2.0 layout. B2 and B3 are sign-off runs
of power, slack and electrical on H0 and H6 (102.45 and 105.09 mW). G4 is a
whole ``make signoff`` on a clean clone, which rebuilt L7 bit for bit and
gave SIGNOFF PASS with every own check but the LEF comparison, whose
target was then mended, and R4 is its ``--release`` run. G5 and G6 are the
same on later commits; G6, at ``09585e7``, passed every check
(``release_2_0.rst``).

L8a to L8i are the layout runs of release 3.0, each in a build of its own
with a partial sign-off run (placement, macros, slack, electrical, power
and clocks); L8 is L8i built by ``make final`` from main, bit for bit. R6
is its whole sign-off run with ``--record``, R7 the ``--release`` run
against that record, and G8 a whole ``make signoff`` on a clean clone
(``release_3_0.rst``).

Q1 is a sign-off timing run of L8 with the fast grade's constraints
(slack, clocks, electrical, parasitics). L9a to L9c are the layout runs of
release 4.0, each in a build of its own with partial sign-off runs at both
grades; their WNS is the fast grade's (5.555 ns). L9 is L9c built by
``make final`` from main, bit for bit. R8 is L9's whole sign-off run at the
standard grade with ``--record`` (WNS at 6.25 ns). R9, the fast grade's
whole run with ``--record`` started beside R8, was stopped by the
machine's memory limit: two whole sign-off runs side by side with other
sessions took all 48 GB. G9 is a whole ``make signoff`` on a clean clone,
both grades in turn: the standard grade passed with ``--release``, and the
fast grade failed its coverage and mutant checks on the bench's
counter-clear run, which can't find its phase window at 5.555 ns. R10 is
the fast grade's run again, with those two listed, and R11 the standard
grade's ``--release`` run again with the final ``signoff/pending``
(``release_4_0.rst``).

L10a to L10e are the layout runs of release 4.2, each built from a copy
of the tree, with partial sign-off runs where the table says sign-off;
L10e's WNS is given at both grades. L10c equals L10d bit for bit. M4 and
M5 are coverage and mutant runs (``make function``) on clean clones. L10
is L10e built by ``make final`` from main. R12 is L10's whole sign-off
run at the standard grade with ``--record``, and G10 a whole ``make
signoff`` on a clean clone, both grades in turn: the standard grade passed
with ``--release`` and every own check, and the fast grade was SIGNOFF
OPEN with its two listed checks (``release_4_2.rst``).

L12a and L12b are the layout runs of release 4.4, built in main's build
with partial sign-off runs (placement and size; slack and electrical at
both grades); L12a's area is its placement figure plus the SRAMs' 0.537
mm2 (est.), and its routing was not checked. L12 is L12b, rebuilt bit for
bit (DEF md5 ``c6ead29c``) on clean clones. R16 is L12's whole sign-off
run at the standard grade with ``--record`` on a clean clone of
``ea4babb``, and G12 a whole ``make signoff`` as one command on a clean
clone of ``9b0c3e8``: the standard grade passed with ``--release`` and
every own check, and the fast grade was SIGNOFF OPEN with its two listed
checks (``release_4_4.rst``).

L13a to L13c are the layout runs of release 4.5, built in main's build
with partial sign-off runs (placement and size; slack and electrical at
both grades, L13a's at the standard grade alone). L13 is L13c, rebuilt
bit for bit (DEF md5 ``784bd19b``) on clean clones. R17 is L13's whole
sign-off run at the standard grade with ``--record`` on a clean clone of
``3baeb5d`` (71 minutes). M6 is the mutant check alone (``--only
mutants``, not ``--release``) in main's build at ``3d21b42``, with
``sel_side_1`` among the extra runs: survivors 14 and 95, mutant 22
caught by ``sel_side_1``. G13 is a whole ``make signoff`` as one command
on a clean clone of ``3d21b42`` (3 hours 4 minutes): the standard grade
passed with ``--release`` and every own check, and the fast grade was
SIGNOFF OPEN with its two listed checks (``release_4_5.rst``).

L11a to L11e are the layout runs of release 4.3, each built from a copy
of the tree, with partial sign-off runs (placement, slack at both grades,
power). The builds of L11a to L11c were removed before their timing
figures were copied; their area is the placement figure plus the SRAMs'
0.537 mm2 (est.). L11d's and L11e's WNS is given at both grades. L11 is
L11e built by ``make final`` from main, bit for bit (DEF md5
``29574c9e``). R13 is L11's whole sign-off run at the standard grade
with ``--record`` on a clean clone. R14, the fast grade's whole run with
``--record`` started beside R13, was ended by the kernel when the two
runs' DRCs took all 48 GB; R15 is that run again, after R13's DRC, with
the fast grade's own checks. G11 is the standard half of ``make signoff``
on a clean clone of ``b4d0ee6`` (``release_4_3.rst``).

E2 is the metal-only ECO of L7 for release 2.1, on release 2.0's spare
cells, after the attempts E2a to E2c. R5 is its whole sign-off run in the
project's build with ``--record`` (SIGNOFF PASS, 30 checks), and G7 is a
whole ``make signoff`` of releases 2.0 and 2.1 on a clean clone
(``release_2_1.rst``).

E1 is the functional ECO of L6 for release 1.1. Its routing is
incremental, so its overflow is the count of overflow warnings that the
incremental global route added (none), not a congestion table.
G3 is a whole ``make signoff`` on a clean clone of ``2bd6217``: it rebuilt
L6 and E1 bit for bit, and both configurations gave SIGNOFF PASS (release
1.1's with ``--release``) with every own check (``release_1_1.rst``).

The DRC of L2 is the main deck of the sign-off run, which was stopped
during the optional rules. T1's area includes the SRAMs at synthesis.
Hold figures marked * were read by the flow check before it was mended:
its fast corner then took the slow library's delays, so they are not
fast-corner figures. At sign-off, L4 reads +0.362 ns setup and +0.042 ns
hold.

C0 and C1 were built only to compare the flow's timing with sign-off's
(``flow_correlation.rst``). L5 carried the two RTL changes after freeze
and the routing grid aligned to the keep-out, and its sign-off run passed
every check up to rtl before it was stopped in DRC, when its die was found
one site and one row smaller than the frozen outline. L6 is L5 with the
outline held at the frozen figures, and it is the release layout. The
ghost runs P1 and P2 are simulations and have their own record
(``performance.rst``).

B1 is a sign-off run of L6's layout with the testbench of ``c9a2a47`` and
the power window of the specification, section 8.5: bench, gate-level
simulation, coverage, mutants and power, 133.4 mW (``power_baseline.rst``,
``release_1_0.rst``). G2 is a whole ``make signoff`` on the same layout at
``eb296c4``, SIGNOFF PASS with every own check (``release_1_0.rst``). The
mutant runs F1, M1, G1, M2 and M3 are compared with B1 and G2 in
``mutant_94.rst``.
