.. ==========================================================================
.. mutant_94.rst : mutant 94, a survivor by proof time-out
.. ==========================================================================

Mutant 94: channel 1's coefficient load register
================================================

1 Mutant
========

The mutant check draws this mutant in its control draw::

   94,control,...,"rtl/gcr_placement.sv:87: u_ch1.u_place.res_valid stuck
   at 1 as the condition of 'end else if (res_valid) begin', in the logic
   of u_ch1.u_place.load_coef"

Channel 1's placement then loads ``load_coef`` from the selector's
``res_coef`` in every cycle instead of only with ``res_valid``. The other
registers of the block keep the condition.

The mutant changes no output. The selector holds its results per channel
(``res_coef_q[c]``) and writes them only on ``result_load``, and every
edge with ``result_load`` also sets ``result_valid_q`` of the channel
served. In the drain state that load needs a failed main peak, which
excludes the sort, and the divide state's end always sets the valid bit.
Channel 1's coefficient bus therefore changes only in a cycle in which
its ``res_valid`` is high, and the original register takes the same value
in that cycle as the mutated one. Between results the bus holds, so the
mutated register reloads the value that it already has. The case of
channel 1 applying its starting coefficients while the selector's bus
holds another result cannot occur, because channel 0's results go to
registers of their own. No test at the ports can therefore catch the
mutant, and none was added for it.

2 Verdict by run
================

The check replaces a mutant that a proof shows to change no output, and a
mutant whose proof is still undecided counts as a survivor. Its proof of
mutant 94 is a property-directed reachability run whose command file
reads ``prlimit --cpu=25 ... pdr``, a limit of 25 s of CPU time. The
limit was the same at ``patience = 6`` (run M1), so the configuration's
patience does not scale it. The table gives the verdict of every run that
drew the mutant. RTL and draw are the same in all of them.

=====  ===============================================  =====  ==============================  ========
Run    What ran                                         Jobs   Proof of mutant 94              Control
=====  ===============================================  =====  ==============================  ========
F1     ``make function`` at ``730291b``, whose RTL      4      proved in 18.90 s               20 of 20
       and bench are those of ``8da9b4a``
M1     mutants alone at ``8da9b4a``, patience 6         4      proved in 15.79 s               20 of 20
G1     whole ``make signoff`` at ``8da9b4a``            8      undecided, survivor             19 of 20
M2     mutants, three other runs on the machine         4      undecided, survivor             19 of 20
B1     bench, gatesim, coverage, mutants and power      8      proved in 20.24 s               20 of 20
       at ``c9a2a47``
M3     mutants alone at ``c9a2a47``                     4      undecided, survivor             19 of 20
G2     whole ``make signoff`` at ``eb296c4``            8      proved in 20.29 s               20 of 20
=====  ===============================================  =====  ==============================  ========

The lines of F1 and G1 are these. Both ran the RTL and bench of
``8da9b4a``, F1 as ``make function`` at 4 jobs and G1 as a whole ``make
signoff`` on a clean checkout at 8 jobs::

   F1  94,control,equivalent,,"rtl/gcr_placement.sv:87: u_ch1.u_place.res_valid stuck at 1 ..."
       control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
       spread94.log: Property proved.  Time =    18.90 sec
   G1  survivor 94 (control): rtl/gcr_placement.sv:87: u_ch1.u_place.res_valid stuck at 1 ...
       control: 19 of 20

M3 ran alone on an otherwise idle machine, from the same clean clone as
B1, and M2 on the working checkout with the bench phases of ``9391c24``.
In both, the log that the check kept ends without a verdict after 19.3
and 16.2 s of the reachability run's own clock, and the check's second
command (``dprove``, 20 s limit) left an empty log. A copy of
``spread94.blif`` taken while M3 ran holds the model that F1, M1 and B1
proved: repeated by hand it takes the same first frame and ends on the
same invariant of 598 clauses. M3's kept log starts on another frame, so
after the first proof stopped the check ran a second one on another
model under the same name, and the log holds only the second.

The proof command of M3's command file was then repeated by hand on that
copy, with the same limit. The CPU times, from ``/usr/bin/time``, are
given below.

=================================  ===========================  =====================
Runs                               CPU time                     Verdict
=================================  ===========================  =====================
three, one after another, alone    23.26 s, 22.25 s, 24.81 s    proved, proved, none
eight side by side                 20.90 to 24.51 s             all proved
=================================  ===========================  =====================

The proof needs 21 to 25 s of CPU time against the limit of 25 s, and its
time varies by about 10% from run to run on this machine whatever the
load. The verdict on mutant 94 is therefore a matter of chance, and with
it the control figure, 100% or 95%. Both pass the bar of 70%. This is a
fault of the check, listed in ``signoff/pending`` as ``mutant-94`` with a
reason that starts with 'tool:'. The design and the draw are left as they
are.

3 Own proof
===========

``make mutant-proof`` proves the mutant equivalent in two steps
(``tests/formal/mutant_94.sby``), each with a fault run in ``make
mutant-proof-fault`` that must find a counterexample.

=================  ===========================================================  =========
Task               Claim                                                        Result
=================  ===========================================================  =========
``select``         from any state, a channel's result coefficients are 0 in      PASS
                   reset and change only in a cycle with its ``res_valid``
``proof``          under that rule, from reset, every output of the original    PASS
                   placement and of the mutated copy is equal (k-induction,
                   depth 4)
``reach``          a placement is applied with nonzero coefficients after a     PASS
                   cycle in which only the mutant loaded, so the rule is not
                   vacuous
``fault``          the miter without the rule                                   FAIL
``select_fault``   channel 1's coefficients claimed to change only with         FAIL
                   channel 0's valid
=================  ===========================================================  =========

The connection from ``u_sel`` through ``lufira_gcr`` and ``gcr_channel``
to ``u_ch1.u_place`` is plain wiring on one clock and reset, and was read
rather than proved. The mutated copy is made from the RTL by the recipe
in ``scripts/formal.mk`` from the check's description of the mutant, not
from the check's own mutated netlist.

Tried again with release 1.1
============================

The mutant checks of release 1.1's configuration (runs R2 and R3, 8 jobs,
with the patched RTL, whose change does not touch ``gcr_placement``)
proved mutant 94 equivalent in both, 20 of 20 in the control draw. In run
G3 (``make signoff`` on a clean clone on a newly installed machine, 8
jobs) the checks of both configurations proved it again. Decisions in
these runs do not show that the limit is met in every run, so the 'tool:'
row stays in ``signoff/pending``.
