.. ============================================================================
.. specification.rst : lufira-gcr block specification
.. ============================================================================

=========================================
lufira-gcr ghost canceller: specification
=========================================

1 Design
========

lufira-gcr removes post-echoes (ghosts and reflections) from the decimated
samples of two analog-HD coax video channels. It is a flat hard macro,
``lufira_gcr``, on IHP SG13G2, clocked by ``core_clk`` at 160 MHz, with eight
two-port SRAMs. Each channel has its own sync detector, echo estimator,
feedback filter and LMS tracker, and the two channels share one tap
selector and the register port.

Each channel takes one 10-bit sample per enabled cycle, subtracts
coefficient-weighted past outputs in a feedback filter of four tap groups,
and delivers 10-bit corrected video five cycles later. The estimator
correlates each line's sync edge with the input over 768 lags during the
vertical interval. The selector reads the result, places the three far tap
groups on the strongest reachable echoes and loads their starting
coefficients. A sign-sign LMS tracker refines every coefficient during the
sync and blanking of every line.

Every behaviour below is stated per sample. Sample ``n`` of a channel is the
``n``-th sample accepted since the last core reset, counting from 0. Because
the block is exactly five cycles deep whatever the gaps between samples, all
outputs are a function of the sample sequence and of the register writes
alone. The reference model (``model/gcr_model.sv``) implements this
specification sample by sample, and the RTL matches it bit for bit.

2 Number formats
================

The formats are listed in the table below. ``TAPS`` is the number of taps in
each group. The design accepts 4 to 10 and is built with 9, the value
that comes nearest 100,000 cells (run T1).

============  =====  =======================================================
Quantity      Bits   Format
============  =====  =======================================================
``x``         10     input sample, two's complement integer
``y``         12     filter output, two's complement, two fraction bits
``c``         12     coefficient, two's complement, eleven fraction bits
``acc``       20     LMS accumulator, two's complement; ``c = acc[19:8]``
``S``         30     exact filter sum, 13 fraction bits relative to ``x``
``v``         10     video output, two's complement integer
``r``         19     correlator output
``s``         24     estimator sum per lag, saturating
============  =====  =======================================================

Arithmetic right shifts (``>>>``) round towards minus infinity.
``sat_k(a)`` clamps ``a`` to the range of a ``k``-bit two's complement value.
``sgn(a)`` is +1, 0 or -1 for positive, zero and negative ``a``.

3 Feedback filter
=================

3.1 Output
----------

For each sample ``n`` the filter forms, with integer ``y`` values
(quarter codes) and integer coefficients ``c`` (units of 2^-11):

.. code-block:: text

   S(n) = x(n) * 2^13 - sum over taps d of c_d(n) * y(n - d)
   y(n) = sat12((S(n) + 2^10) >>> 11)
   v(n) = sat10((y(n) + 2) >>> 2)

``y(m)`` for ``m < 0`` is 0. With every coefficient zero, ``y(n) = 4 x(n)``
and ``v(n) = x(n)``.

3.2 Tap groups
--------------

The channel has four groups of ``TAPS`` taps. The near group covers delays 2
to ``TAPS + 1``. Far groups A, B and C follow segment lengths ``LA``, ``LB``
and ``LC``, each 0 to 255, and start at the delays

.. code-block:: text

   DA = TAPS + 2 + LA
   DB = DA + TAPS + LB
   DC = DB + TAPS + LC

Tap ``t`` (0 to ``TAPS - 1``) of group ``g`` has delay ``Dg + t``. With
``TAPS = 9`` group A starts at 11 to 266 and group C ends at most at
``10 + 3 * (255 + 9) = 802``. Each far group is either in use or unused. An
unused group contributes nothing, takes no LMS update and has its
accumulators cleared.

3.3 Coefficient age
-------------------

The accumulators change once per sample (section 6). ``acc_d^(i)`` denotes
accumulator ``d`` after the update step of sample ``i``. The product of
delay ``d`` in ``S(n)`` uses the coefficient of an earlier step, fixed per tap
by the pipeline, as given below.

=====================================  =====================  ================
Tap                                    Coefficient used       Age ``A``
=====================================  =====================  ================
delay 2                                ``acc^(n-1)[19:8]``    1
delay 3                                ``acc^(n-2)[19:8]``    2
delays 4 to ``TAPS + 1``               ``acc^(n-3)[19:8]``    3
far groups A, B, C, every tap          ``acc^(n-7)[19:8]``    7
=====================================  =====================  ================

``acc^(i)`` for ``i < 0`` is the reset value 0. A far group that is unused or
held (section 3.4) at step ``n - 7`` contributes 0 to ``S(n)``. The segment
lengths that give the delay of a far product are those in effect at step
``n - 7``.

3.4 Placement changes
---------------------

A placement (lengths ``LA``, ``LB``, ``LC`` and a use bit per far group)
takes effect at a step ``p``: the step given in section 5.6 for an
estimate, or the first sample after a host placement command (see the
interface description, ``PLACE_CMD``). Let ``g0`` be the first far group, in the order A, B, C, whose
segment length differs from the one in effect before. Every group from
``g0`` on is held for ``HOLD_LEN = 1024`` steps, ``p`` to ``p + 1023``: it
contributes 0 and takes no LMS update. The running hold of each group from
``g0`` on is restarted, and the groups before ``g0`` keep theirs.
1024 samples exceed the longest delay (802) plus the pipeline, so when the
hold ends, every tap holds only samples that passed through the new
lengths. A core reset starts a hold of every far group for steps 0 to 1023,
so that no SRAM word is used before it has been written.

4 Sync detector
===============

4.1 Line timing
---------------

The detector slices each input sample at the register threshold
``SYNC_THRESH``: ``low(n) = x(n) < SYNC_THRESH``, with ``low(-1) = 0``. A
falling edge at ``n`` is ``low(n) = 1`` and ``low(n - 1) = 0``. The line
counter ``lag(n)`` is 0 at a real line start, 4 at a flywheel start and
``lag(n - 1) + 1`` otherwise, saturating at 4095. Let
``q = lag(n - 1) + 1`` (4095 at most), the line period if sample ``n`` starts
a line. After reset ``lag`` is 4095 and the detector is unlocked.

The table gives the line-start rules. ``LEN`` is the locked line length.

=============  =================================================  ====================
State          Sample ``n`` starts a line when                    Kind of line start
=============  =================================================  ====================
unlocked       falling edge and ``q >= 1024``                     real
locked         falling edge and ``q >= LEN - 4``                  real
locked         no such edge and ``q = LEN + 4``                   flywheel
=============  =================================================  ====================

A flywheel start is placed four samples after the expected line start, so
that a late sync edge is still taken as real. Its ``lag`` of 4 counts from
the expected start, so the line grid of the last real line start holds
through missing sync pulses.

The detector locks at a real line start whose period ``q`` and the period of
the previous real line start, both from real starts in unlocked state, are
within 4 of each other and both in 1024 to 4000; ``LEN`` becomes ``q``.
While locked, every real line start sets ``LEN`` to ``q`` clamped to 1024
to 4000 and clears the miss count, and every flywheel start adds one to the miss count. At eight
consecutive flywheel starts the detector unlocks. A line is *real* when it
began at a real line start while locked, so the line that begins at the
start where the detector locks is not real. A flywheel start begins no
run (section 4.2).

4.2 Sync width and vertical interval
------------------------------------

From each real line start on, the detector counts the run of consecutive
``low`` samples that begins at it (the line-start sample counts as 1), up
to 4095. A run still going at the next line start, real or flywheel, ends
there. When the run ends, a run of ``BROAD_MIN`` or more marks the line as
broad (a vertical sync line). A shorter run sets ``SYNC_WIDTH = min(run, 255)``.
``W``, the sync width used by a line, is ``SYNC_WIDTH`` as it stood at that
line's start.

The vertical line count ``vline`` is set at every line start: to 0 if the
previous line was broad, else to ``vline + 1``, saturating at 255.
``vline`` is 0 after a core reset. A line is
*eligible* for estimation when it is real, ``vline >= 1``, and
``VI_START <= vline < VI_START + VI_COUNT``. ``VI_START`` reads back at
least 1.

5 Echo estimator and tap selector
=================================

5.1 Correlator
--------------

The correlator is a 16-tap matched filter with a fixed edge template
``T``: ``r(n) = sum over k of T(k) * x(n - k)``, k = 0 to 15, with
``x(m) = 0`` for ``m < 0``.

============  ===========================================================
k             0    1    2    3    4    5    6    7    8 to 12  13  14  15
============  ===========================================================
``T(k)``      -8  -16  -24  -31  -31  -31  -31  -31   31       24  16  8
============  ===========================================================

A falling step that first reaches the low level at sample ``e`` gives its
peak at ``r(e + 7)``. Lag ``L`` of a line that starts at sample ``n0``
takes ``r(n0 + L + 5)``, so that the direct sync edge lands near lag 2.

5.2 Passes
----------

An estimate consists of three passes. Pass ``p`` accumulates lags ``256p``
to ``256p + 255`` into words ``L - 256p`` of the channel's 256x32 SRAM, over
``N`` eligible lines. Each word holds a saturating 24-bit sum and six
check bits. On the first line of a pass each word is written with
``sext24(r)``. On every later line of the pass it is read, corrected,
increased by ``r`` as ``sat24(s + r)``, coded again and written. The word
of lag ``L`` is read, decoded, counted, written and injected with the
second sample after sample ``n0 + L + 5``, so an injection armed for it
must stand until that sample (bit 15 of ``ECC_INJ_CTRL`` reads 1 until
then).

The schedule counts eligible lines. While ``EST_EN`` is set and the
detector is locked, an estimate runs as: pass 0 on ``N`` lines, one skip
line, pass 1 on ``N`` lines, one skip line, pass 2 on ``N`` lines, one
selection line. The next estimate begins with the next eligible line.
``N`` and ``W`` are latched at the first line of pass 0, so that all
three passes sum the same number of lines. The selector reads pass ``p``
during the eligible line after it (the skip or selection line), and the
estimator leaves the SRAM alone during that line. An estimate is
abandoned, and the schedule starts again at pass 0, when ``EST_EN`` is
cleared or the detector unlocks.

5.3 Error coding
----------------

The 30-bit code word is an extended Hamming code. Code positions 1 to 29
hold check bits ``c0`` to ``c4`` at positions 1, 2, 4, 8 and 16 and data
bits ``s[0]`` to ``s[23]`` at the other positions in ascending order.
``c_j`` is the parity of the data bits whose position has bit ``j`` set,
and ``c5`` is the parity of all 29 positions. An SRAM word holds ``s`` in
bits 23:0, ``c0`` to ``c5`` in bits 29:24, and zeros in bits 31:30.

Every read for an accumulate or by the selector is decoded. The syndrome
is the five recomputed check bits against ``c0`` to ``c4``, and the parity
is that of all 30 bits. The outcomes are listed below.

=========  ========  ==========================================================
Syndrome   Parity    Outcome
=========  ========  ==========================================================
0          even      no error
any        odd       single error: the bit at the syndrome's position (``c5``
                     for 0) is corrected and ``ECC_CORR`` counts it; a
                     syndrome above 29 is uncorrectable instead
nonzero    even      uncorrectable: ``ECC_UNCORR`` counts it
=========  ========  ==========================================================

An uncorrectable word fails the estimate. The estimate completes its
schedule with the data bits as read, but its placement is not applied and
the coefficients are kept. Both counters saturate at 65535.

An error can be injected by the register port alone. When
``ECC_INJ_CTRL`` is armed, the next write to the selected word of the
selected channel has the code word inverted in the bits set in
``ECC_INJ_MASK`` (bits 29:0), and the arm bit clears. A mask bit i inverts
bit i of the stored SRAM word (``s`` in 23:0, ``c0`` to ``c5`` in 29:24),
not code position i.

5.4 Peak analysis
-----------------

The selector reads the words of each pass, ``s(0)`` to ``s(767)`` over
the three passes, and decides the rules below in ascending lag order.

The sync pulse and every echo of it leave two peaks of one shape in ``s``:
the falling edge, and the trailing edge ``Wc`` lags later with the
opposite sign. An echo of gain ``a`` at delay ``d`` peaks at ``Lm + d``
with about ``a * M``. The analysis removes every trailing edge that it
can predict from what it has already found, and looks for echoes in
what is left, the analysis value ``v(L)`` of each lag ``L``.

1. Main peak. ``Lm`` is the first lag in 0 to 7 with the largest ``s``,
   and ``M = s(Lm)``. The estimate fails if ``M <= 0``, or if
   ``s(Lm + 1) > M``, which puts the main peak beyond the lags searched
   (``Lm = 7``). The threshold is
   ``TH = M >>> PEAK_SHIFT``. The main peak's slope is
   ``dm = M - min(|s(Lm - 1)|, |s(Lm + 1)|)`` (``M - |s(1)|`` when
   ``Lm = 0``), and the scale ``b`` is the number of bits of ``M`` above
   16, ``max(0, n - 16)`` for an ``M`` of ``n`` bits.
2. Half-lag places. For a top of magnitude ``c`` with neighbours of
   magnitudes ``l`` before and ``r`` after it, the slope test gives +1
   when ``2 (r - l) > dm``, -1 when ``2 (l - r) > dm`` and 0 otherwise,
   and the ratio test gives +1 when ``c - l > 4 (c - r)``, -1 when
   ``c - r > 4 (c - l)`` and 0 otherwise. ``hm`` is the slope test on
   ``s`` at ``Lm`` (0 when ``Lm = 0``).
3. Sync trailing edge. The first lag ``Lt`` from
   ``max(Lm + W - 8, Lm + 3)`` to ``Lm + W + 8`` with ``s(Lt) < 0``,
   ``|s(Lt)| > |s(Lt - 1)|``, ``|s(Lt)| >= |s(Lt + 1)|`` and
   ``2 |s(Lt)| >= M`` is the sync pulse's trailing edge. With ``ht`` its
   slope test (0 when ``Lm = 0``, where the main peak's place is not known
   to half a lag), the pulse width in half lags is
   ``Wc2 = 2 (Lt - Lm) + ht - hm``, and ``x = Wc2 >> 1``,
   ``o = Wc2 & 1``. The estimate fails when no lag qualifies or when
   ``Wc2`` lies outside 72 to 254 (a pulse of 36 to 127 samples,
   interface description, section 1).
4. Analysis value. ``v(L)`` is formed for every lag from
   ``max(Lm + 3, 8) - 1`` on, saturated to 24 bits, in one of three
   ways:

   * Main window, ``x + o <= L <= x + Lm + 16``:
     ``v(L) = s(L) + s(L - x)`` when ``o = 0``, and
     ``v(L) = s(L) + ((s(L - x) + s(L - x - 1)) >>> 1)`` when ``o = 1``.
   * Dark region, ``Lt - 9 <= L <= x + o - 1``: from the lags after it,
     or from its own words. With ``y = L + x`` and the chain values
     ``c(j)`` at half lags ``2y + j Wc2`` for ``j`` = 1 to 3 (``s``
     there, or the mean ``(s(t) + s(t + 1)) >>> 1`` of its two lags at
     an odd half lag), taken while both lags lie in pass 0, the sums are
     ``S(j) = -(c(1) + ... + c(j))`` and ``b`` is the median of
     ``S(1)``, ``S(2)`` and ``S(3)``, ``S(2)`` when only two exist,
     ``S(1)`` when one does, and 0 when none does. The chain agrees when
     it has two or three places and every word read at its places (both
     words at an odd half lag) has ``|s| <= TH >>> 1``. An echo lies
     near the window when the window's first value ``v(x + o)``, formed
     as in the main window, has ``|v(x + o)| >= TH >>> 4``. With such an
     echo and no chain place, ``v(L) = s(L) + s(z / 2)`` with the mirror
     half lag ``z = 4 Lm + 2 hm + Wc2 - 2 L``, or
     ``v(L) = s(L) + ((s(t) + s(t + 1)) >>> 1)`` with ``t = (z - 1) / 2``
     when ``z`` is odd. With such an echo and a chain place, or where the
     chain agrees, ``v(L) = b - s(y)`` when ``o = 0``, and
     ``v(L) = 2 (b - s(y)) - v(L - 1)`` when ``o = 1``. Otherwise
     ``v(L)`` is the falling side of the latest triangle placed in the
     recent list (rule 5) where it reaches ``L``: that triangle at its own
     centre, with ``e = |2 L - c2| <= 13`` and no width added. Where it does not reach,
     ``v(L) = s(L)`` before the seam and 0 from it on. The seam is the
     first lag of the run of lags from lag 9 up to ``Lt`` in which ``s``
     falls at every lag (``s(L) < s(L - 1)``) that has
     ``s(L) <= -(TH >>> 1)``.
   * Elsewhere: ``v(L) = s(L) + t(L)``, with ``t(L)`` the sum of the
     triangles of the recent peaks (rule 5).

5. Peaks. Lag ``L`` from ``max(Lm + 3, 8)`` to 767 is a peak when
   ``|v(L)| > |v(L - 1)|``, ``|v(L)| >= |v(L + 1)|`` (``v(768) = 0``)
   and ``|v(L)| >= TH``. With ``h`` the ratio test on ``|v|``, its lag is
   ``P = L + floor((h - hm) / 2)``, and it lies between two lags, ``P``
   and ``P + 1``, when ``h - hm`` is odd. A peak with ``P >= Lm + 10`` is resolved
   with ``u = v(L)``, except where ``v(L)`` holds triangles (neither
   the main window nor the dark region): when a recent triangle reaches
   ``L`` with ``2 < e <= 13`` (``e`` as below), and ``s(L) + t(L)`` has
   the sign of ``t(L)``, the peak is resolved only when
   ``|s(L) + t(L)| > |t(L)|``, that is when ``s(L)`` has that sign too. A
   resolved peak is offered to the candidate list and joins the recent
   list, which holds two triangles. It takes
   the place of a triangle whose reach ends before ``L``
   (``c2 + Wc2 + 13 < 2 L``). With no such place it leaves no triangle
   and sets the mark to its trailing edge, ``c2 + Wc2``, in place of an
   earlier mark. A peak at lag ``L`` with ``|2 L - (c2 + Wc2)| <= 3``
   for the mark is that trailing edge: it is not resolved, and it clears
   the mark, whatever the triangles' test above gives. Its triangle has
   the centre ``c2 = 2 L + h`` in half lags, slope ``d``
   (the rise ``|v(L)| - |v(L - 1)|`` when ``h = 1``, the fall
   ``|v(L)| - |v(L + 1)|`` when ``h = -1``, else the larger of the two),
   and height ``A = u`` when ``h = 0``, else
   ``A = sat24(u + sgn(u) (d >> 1))``, kept as ``A' = sat16(A >>> b)``
   and ``d' = min(d >> b, 65535)``. At lag ``L'`` with
   ``e = |2 L' - c2 - Wc2| <= 13`` the triangle is
   ``(sgn(A') * max(0, |A'| - ((e * d') >> 1))) * 2^b``, and 0 elsewhere.
6. Main peak's flank. With ``TAPS`` of 7 or less, for ``k`` from
   ``TAPS + 1`` to 10, the flank is
   ``f(k) = sat24(s(Lm + k) + g)``, with ``y2 = 2 Lm + 2 hm - 2 k + Wc2``
   and ``g`` the value of ``s - v`` at lag ``y2 / 2``, or
   ``((s - v)(t) + (s - v)(t + 1)) >>> 1`` with ``t = (y2 - 1) / 2``
   when ``y2`` is odd. Each ``k`` from ``TAPS + 2`` to 9 with
   ``|f(k)| > |f(k - 1)|``, ``|f(k)| >= |f(k + 1)|`` and
   ``|f(k)| >= TH`` is resolved with ``u = f(k)`` at lag ``Lm + k``,
   moved as in rule 5 by the ratio test on ``|f|``. It is offered to the
   candidate list, after the peaks of rule 5 up to lag ``Lm + 10``, but
   does not join the recent list.
7. Candidates. The candidate list keeps the lag, the sign, whether the
   peak lies between two lags and ``m = min(|u| >> b, 65535)`` of the
   six offers with the largest
   ``m``, ties going to the lower lag and then to the earlier offer. The
   delay of a candidate is its lag less ``Lm``.

Every trailing edge is the falling edge it belongs to, negated and
``Wc`` lags later, so ``v`` is the sum of the falling edges alone where
the analysis can predict the trailing edges: ``s(L) = q(L) - q(L - Wc)``,
with ``q`` the falling edges. The main window adds back the sync pulse's
trailing edge from the words that hold its falling edge, the near echoes
and any echo up to delay 16 included, exactly. A pulse whose width falls
between two samples has its trailing edge between two lags, which the
mean of two words gives exactly (``Wc2`` odd). An echo close to the sync
trailing edge, and two echoes one width apart whose sums cancel or
overlap at the second's lag, then leave their own peaks in ``v``.

The sync trailing edge's left flank holds the main peak's rising side at
negative lags, which the estimate does not record, so the forward sum
cannot be formed there. The analysis decides from what it does record
whether that flank holds an echo. An echo in the dark region's lags near
the window reaches past them into the main window, whose first value is
exact, so ``|v(x + o)|`` shows it (an echo of ``TH`` four lags before
the window gives about ``0.4 TH`` there, against the limit of ``TH /
16``). Then ``q`` is taken from the trailing edges that follow: ``q(y) =
-s(y + Wc) + q(y + Wc)``, carried up to three widths while the words lie
in pass 0, the median keeping a single echo at one of the places from
misplacing it. Pulses of 86 samples or more leave no chain place in pass
0, and ``-s(y)`` alone would hold an echo one width after the dark
region as well as the dark-region echo's own trailing edge. There the
sync trailing edge's flank is taken from the main peak's side instead:
the trailing edge is the falling edge negated, and the falling edge of a
sync pulse is symmetric about its peak, so the flank at ``L`` is the
negated word at the mirror half lag ``z``, and ``s(L)`` plus that word
is ``q(L)``. Where every word at the chain's places is small, the chain
holds no echo and gives ``q`` exactly, so it is taken too, which keeps
the flank of an echo left of the dark region whole; a large word at the
first place, such as two echoes of one sign one width apart at the first
and second places leave, stops the chain from agreeing. Otherwise the
dark region holds no echo near the window, and its falling edges are 0
where the sync trailing edge's flank is large. Before the seam the flank
is below ``TH / 2`` and ``s`` is taken as it is, so an echo in the lags
far from the window stays in ``v``. Its flank, which runs past the seam,
is the falling side of the triangle that its peak leaves, so ``v`` takes
that side where it reaches, and ``g = s - v`` of rule 6 holds the sync
trailing edge's flank alone. With no echo near the window, an echo one
or two widths after the dark region and two echoes at the chain's
places, whose first place then holds a large word, therefore leave the
dark region empty rather than resolving their trailing edges as echoes
there. With ``o = 1`` a trailing edge is the mean of two lags of ``q``,
so the chain's value is formed lag by lag from the one before.

Every later trailing edge is predicted from its falling edge's peak as a
triangle, the shape of the correlator's response to a step: a peak of
the test picture falls by about 0.15 of its height per lag on each side
for five lags. The triangle is placed to half a lag, so it also serves
echoes between two samples and pulses between two samples. Where the
picture's edges are sloped the peaks are rounder than a triangle, and a
triangle that removes too much leaves a peak of its own sign on its
flank. There the word ``s`` holds less than the triangle removes, so it
has the opposite sign, and the peak is not resolved, since it would
otherwise start a chain of false peaks one sync width apart. A real echo
near a trailing edge of its own sign leaves a word of the triangle's
sign where it is larger than that edge's flank, and is resolved. Two triangles serve two echoes within one width; a
third, which finds no place, leaves its trailing edge in ``v``, and the
mark keeps that trailing edge from being resolved as an echo one width
later, so three echoes within one width, as many as the far groups, are
placed. A peak
before ``Lm + 10`` belongs to a near echo, which the near group covers;
its trailing edge lies in the main window.

With ``TAPS`` of 7 or less the far groups must reach delays ``TAPS + 2``
to 9, whose echoes lie on the main peak's flank and form no peak. The
sync trailing edge's left flank is the main peak's rising side negated,
which equals its falling side without echoes. ``g = s - v`` is that flank
alone, echoes in the dark region removed, so ``f`` holds the echoes on
the main peak's flank alone. With ``TAPS`` of 8 or more the near group
covers every delay up to 9 and rule 6 does not apply.

The triangles take a falling edge of the picture to have the shape of
the main peak's, and the mirror takes the main peak's side to hold the
sync pulse alone. An echo at delays up to about 17, whose response lies
on that side, therefore moves the value of a dark-region echo near the
window on pulses of 86 samples or more, and with ``TAPS`` of 7 or less
``g`` is then that side itself, so rule 6 finds no echo on the main
peak's flank in such a picture. An echo two or three lags from a trailing
edge of its own sign that is smaller than the edge's flank there is held
like a flank, and its own trailing edge is then resolved as a false echo
one width later. A second echo within six lags after an echo resolved
left of the dark region's seam is replaced there by the first one's
side, and a peak that finds no place in the recent list leaves no side.
A fourth resolved peak within one width takes the mark from the third,
whose trailing edge is then resolved. Two echoes of opposite sign three
or four samples apart nearly cancel: one peak is resolved between them
and their trailing edges one width later as a false echo. The design
review, sections 7 and 8, gives the runs of each.

5.5 Placement
-------------

A placement is reachable when ``DA <= TAPS + 2 + 255``, each group starts
``TAPS`` to ``TAPS + 255`` samples after the one before, and every peak of
the set lies within its group, a peak between two lags with the delay
after it. The selector searches every nonempty set
of at most three candidates, in ascending order of the bit mask over the
candidate list (bit 0 for the largest), and keeps the first set with the
largest sum of ``m``. For one set, sorted by delay, the group
assignments are tried in the order below, and the first reachable one is
taken.

=========  =======================================================
Set size   Assignments, in order
=========  =======================================================
3          (A, B, C)
2          (A, B), (A, C), (B, C)
1          (A), (B), (C)
=========  =======================================================

Groups are placed from A to C. ``Dmin`` and ``Dmax`` of group A are
``TAPS + 2`` and ``TAPS + 257``, and of a later group ``Dprev + TAPS`` and
``Dprev + TAPS + 255``. An unused group is placed at ``Dmax`` (segment 255).
A group assigned to a peak of delay ``d`` is placed at
``D = min(max(d - 2, lo), hi)``, with ``lo = max(d - TAPS + 1 + e, Dmin)``
and ``hi = min(d, Dmax)``, where ``e`` is 1 for a peak between two lags and
0 otherwise; the assignment is unreachable when ``lo > hi``.
With no reachable set, every far group is unused.

For each used group the starting coefficient at tap ``d - D`` is
``c = sgn(u) * min(2047, (((m * 2^b) >> e) * 4096 + M) div (2M))``. A peak
between two lags starts taps ``d - D`` and ``d - D + 1`` with it, since an
echo between two samples is shared by the taps on each side, and the
group's other taps start at 0. The accumulator is loaded with ``c * 256``.

5.6 Applying a placement
------------------------

A successful estimate takes effect at step ``p``, the sample that follows
the first line start after the start of the selection line, when
``AUTO_PLACE`` is set; otherwise only the results are reported. At that
step, for each far group:

- an unused group has its accumulators cleared;
- a used group whose start delay changed, or that was unused, has its
  accumulators loaded with the starting coefficients;
- a used group with an unchanged start delay keeps its accumulators.

The hold of section 3.4 then applies. A clear or load at step ``p``
replaces that step's LMS update. A host placement clears the groups that
it leaves unused and keeps the accumulators of the groups that it uses.
When a host placement and an estimate's placement fall on one step, the
host's is applied first.

5.7 Status and counters
-----------------------

An estimate's results, ``EST_DONE``, ``EST_FAILED``, ``MAIN_PEAK`` and the
``SEL_*`` registers change at step ``p``. A failed estimate changes only
``STATUS`` and ``EST_FAILED``, so ``MAIN_PEAK`` and ``SEL_*`` keep the
last successful estimate. Errors found by the selector's reads count as it
reads the words, from the second sample of the line in which it reads them
and within 950 ``core_clk`` cycles of it. The selector reads words of
pass 0 more than once (section 5.4), and each word counts its errors at
one of those reads only. ``PEAK_SHIFT`` is taken
when pass 0 is read. The pass field of ``STATUS`` reads 0 while no
estimate runs, keeps the last pass between eligible lines, and reads 3 on
the selection line. An estimate is abandoned at once when the detector
unlocks, a pending result included. A write that clears ``EST_EN``
abandons the estimate and any pending result by the next sample, also
when ``EST_EN`` is set again before that sample. The estimate abandoned is
the one running at that sample, one that began at the line start before
it included. ``STATUS[3:1]`` reads 0 from that sample, and the next
estimate begins at the next eligible line start while ``EST_EN`` is set.

The running bit and the pass field change with the sample that starts a
line (``lag`` 0, or 4 at a flywheel start): a read after that sample and
before the next returns the values of the line that it starts, so the
running bit is set from the first sample of an estimate's first line, the
pass field steps on the first sample of each pass's first line and of
the selection line, and both return to 0 from the first sample of the
line after the selection line unless a new estimate starts there. Release 1.0 changes them one
sample later, with the line's second sample. Release 1.1 corrects this by
a change in metal, and release 2.0 carries the correction in its RTL.

From release 2.1 a write of any value to a channel's ``ECC_CORR`` or
``ECC_UNCORR`` clears that counter, and an error counted in the same
cycle is kept, so the counter then reads 1, also from saturation.
``CONFIG[15:8]``, the register map's revision, reads 2 (1 before).
Release 2.1 makes the change in metal on the spare cells of release 2.0
(section 11).

6 LMS tracker
=============

6.1 Update
----------

For a sample ``m`` on a real line of a locked channel, with ``l = lag(m)``
and the line's sync width ``W``, the window and the reference level are:

==========================================  =====================
Lags                                        Reference ``ref(m)``
==========================================  =====================
``4 <= l < W - 4``                          ``SYNC_TIP``
``W + 4 <= l < BLANK_END``, short run       0 (blanking)
==========================================  =====================

The blanking part applies only on a line whose initial run of ``low``
samples (section 4.2) was shorter than ``W + 4``. On a broad-pulse line
the signal is still at the sync tip there, and a blanking reference would
pull every near coefficient the same way. ``LMS_EN`` and ``MU`` are taken
at the update step ``i``, and ``SYNC_TIP`` and ``BLANK_END`` at sample
``m``.

Samples arrive with blanking at code 0, so the blanking reference is 0.
The error is ``e(m) = y(m) - ref(m)``. With ``LMS_EN`` set, the update
step of sample ``i`` for a tap of delay ``d`` is

.. code-block:: text

   m = i - Q
   acc_d^(i) = sat20(acc_d^(i-1) + MU * s(e(m)) * r(y(m - d)))   if m is in the window
   acc_d^(i) = acc_d^(i-1)                                        otherwise

   s(e) = sgn(e)   if |e| > 2
   s(e) = 0        otherwise

   r(y) = sgn(y)   if |y| >= 512
   r(y) = 0        otherwise

with ``Q = 3`` for the near group and ``Q = 6`` for the far groups, whose
error sign travels further. Held and unused far groups take no update.
A window sample with an error of 2 quarter codes or less moves nothing.
A host write to a coefficient sets ``acc_d^(k) = c * 256`` for the last
step ``k`` before it.

The regressor ``r`` counts an output sample only at a decided level, 512
quarter codes (128 codes) or more from blanking. Smaller samples hold
residual ghost or noise, and in a sign-sign update their sign would step
an accumulator as hard as a sync tip does. Next to the sync edges such
samples keep the near taps from separating, and an uncancelled echo in
the window would be regressed on itself (section 6.2).

The error sign ``s`` counts only errors beyond 2 quarter codes. The
input arrives rounded to whole codes, so with every coefficient exact an
echoed sample can still differ from the reference by up to half a code
(2 quarter codes). That rounding error has a fixed sign for a given
picture, and no coefficient can remove it. When counted, it stepped all
taps that share a flat regressor (a broad pulse of the vertical
interval, the sync tip, the top of a bar) alike, so the taps of a far
group walked together by 2 to 3 LSB while its echo tap held its value
(run P1).

6.2 Convergence
---------------

The figures below hold for the test picture and register values of the
table, which the testbench's ghost runs use. Values not listed keep
their reset values (interface description, section 3.3).

=====================  ========================================================
Setting                Value
=====================  ========================================================
line                   1100 samples, sync of ``W = 44`` samples at -300 codes,
                       blanking at 0
field                  3 broad lines (low for 900 samples), 10 blank lines,
                       40 picture lines
picture                bars of 300 codes, 16 samples wide every 128 samples
                       from lag 200 to lag 1075, 0 between them
noise                  none, or +-1 code where a case states it
``SYNC_THRESH``        -150
``SYNC_TIP``           -1200
``BLANK_END``          196
``LINES_PER_PASS``     2
``VI_START``           1
``VI_COUNT``           9
``LMS_MU``             16 or 64, as the case states
``TAPS``               9
=====================  ========================================================

A line then has 36 window samples on the sync tip (lags 4 to 39) and 148
in the blanking (lags 48 to 195). An echo of gain ``a`` at delay ``d``
needs the coefficient ``c = a * 2048`` (LSB of 2^-11). One update moves
an accumulator by ``MU``, which is ``MU / 256`` of a coefficient LSB.

The near group starts from 0. On the sync tip every near regressor is
the sync level, so each sync sample steps all nine accumulators alike,
and the sum of the near coefficients reaches the echo after ``L_sum``
lines. The taps then share the echo about evenly. Two taps differ only
where a sync edge lies between their regressors, at lag ``d`` on the
leading edge and lag ``W + d`` on the trailing edge. Each step there
moves the echo tap towards ``c`` and, because the sync samples hold the
sum, takes 2/9 of a step per line from each of the other eight taps.
From ``c / 9`` they reach 0 after ``L_sep`` lines. Broad lines have no
trailing edge in the window, which makes the separation 3% slower in the
test field.

.. code-block:: text

   L_sum  = |a| * 2^19 / (9 * 36 * MU)
   L_sep  = |a| * 2^18 / MU
   L_near = L_sum + 1.03 * L_sep

A far group starts from the estimator's coefficient (section 5.5) once
it is placed and its hold has ended. In the test picture the detector
locks on line 2, the estimate uses the eligible lines 4 to 12 and takes
effect at the start of line 13, so the far groups cancel from line 14,
``L_place = 12`` lines after the lock. An echo with a delay below
``W - 4`` lies on the sync tip, and until then the near group's sum
learns it. After the placement the near group hands it back in ``L_sum``
lines of that echo. The estimator's coefficient is taken to lie within a
few LSB of ``c``, which the tracker corrects within a few lines.

.. code-block:: text

   L_far = L_place + L_sum of each echo below W - 4

Once settled, an accumulator moves only at window samples whose error
exceeds 2 quarter codes. Taps under a flat regressor then stop once
their sum is within 2.5 quarter codes of the level, which is 4.3 LSB of
coefficient on the 1200-quarter-code sync tip, and the edges of the
sync pulse and the bars set how that sum is split. The residual ghost
``R`` assumes 2 LSB rms on every tap of the ``G`` groups in use (the
near group and each placed far group), against the echoes ``c_k``:

.. code-block:: text

   R = 10 * log10(G * 9 * 2^2 / (sum over echoes k of c_k^2))   dB

A near group may end with a larger error, 4.2 LSB rms in case 1,
channel 0 (run P2). Its tap errors nearly cancel in their sum (485
against 488), which is all that the top of a bar sees, so they show only
next to the bars' edges and the measured residual stays below ``R``. The
measurement's floor is -60 dB.

The residual is measured on picture lines, over lags 200 to 1075, as the
energy of the output's difference from the clean picture plus the
channel's noise, against that of the input. The residual figure is taken
over the last 40 picture lines of a run. The settle figure counts lines
from the line on which the detector locked to the last line of the first
window of eight picture lines after which no such window misses the
residual limit. The derived settle figures below are ``L_near`` or
``L_far`` plus the 7 lines that the window adds.

The table gives the derived figures and the limits of each case. Every
residual limit is -30 dB. Each settle limit is 1.25 times the derived
figure, rounded up to a multiple of 10 lines.

====  =======  ===================================  =====  ===========  =========  ===========  =========
Case  Channel  Echoes (delay: gain)                 MU     R derived    R limit    L derived    L limit
====  =======  ===================================  =====  ===========  =========  ===========  =========
1     0        5: +61/256                           16     -38.2 dB     -30 dB     4052         5070
1     1        12: +38/256, 200: +31/256,           16     -31.0 dB     -30 dB     34           50
               450: +20/256
2     0        5: -61/256                           64     -38.2 dB     -30 dB     1018         1280
2     1        60: -38/256, 320: +31/256,           16     -31.0 dB     -30 dB     19           30
               580: -20/256
3     0        5: +61/256, 300: -31/256             64     -36.2 dB     -30 dB     1018         1280
3     1        5: +61/256, 150: -38/256,            64     -36.6 dB     -30 dB     1018         1280
               noise +-1 code
====  =======  ===================================  =====  ===========  =========  ===========  =========

The noise of case 3 reaches only the error's sign on the sync tip, where
it dithers the sum about the echo. The dead zone of ``r`` keeps it out of
every regressor, so the figures are those without noise.

7 Ports, pipeline and resets
============================

7.1 Pipeline
------------

The table gives the pipeline of one sample, edge ``k`` being the first
``core_clk`` edge at which ``sample_en`` is high.

=====  ===========================  =====================================
Edge   Register                     Work before the edge
=====  ===========================  =====================================
k      input ``x``, ``en_q``        port to flop
k+1    partial sum                  ``x``, taps 3 and beyond, far sums
k+2    output ``y``                 adds the product of delay 2, rounds,
                                    saturates
k+3    video transport              rounds to 10 bits
k+4    video output                 east edge
=====  ===========================  =====================================

``video_valid`` is ``sample_en`` delayed by exactly five cycles, and
``video_ch0`` and ``video_ch1`` carry ``v(n)`` in the cycle where
``video_valid`` marks sample ``n``. Between samples they hold their last
value. The loop from ``y`` through the delay-2 tap is two cycles.

7.2 Resets
----------

The resets and their effects are listed below.

=================  ===================================================
Reset              Effect
=================  ===================================================
``core_rst_n``     Clears every ``core_clk`` flop but the register
                   port's read-data word, which holds the last data read
                   until the next access ends, and the estimators' SRAM
                   read-capture words, which load at every edge, and
                   returns the registers to their reset values. While it
                   is active ``video_valid`` is 0, ``sample_en`` is
                   ignored and no register request is served.
                   ``sample_en`` is ignored at the first two
                   ``core_clk`` edges at which ``core_rst_n`` is high,
                   and sample 0 is the first one accepted after them.
``reg_rst_n``      Clears the ``reg_clk`` side of the register port.
                   ``reg_ack`` and ``reg_rdata`` are 0. A request in
                   flight is completed or dropped by the core whole.
=================  ===================================================

The minimum length of each reset is four ``reg_clk`` cycles (148 ns). The
bound covers the request and acknowledge synchronizers and the two-cycle
release of each reset synchronizer. Its derivation, and the outcome of a
reset in the middle of a register transfer, are given in the interface
description, section 2.2.

8 Clocking and scan
===================

8.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. The table
lists them.

=============  ==========  ===========  ==========================================
Clock          Period      Pin          Registers
=============  ==========  ===========  ==========================================
``core_clk``   6.25 ns     west         datapath, estimator, selector, register
                                        file, core side of the register port
``reg_clk``    37.037 ns   north        host side of the register port (75 flops)
=============  ==========  ===========  ==========================================

In scan shift both clocks run at 40 ns. The ``core_clk`` tree starts at its
west pin and ends in leaf clusters of at most eight sinks, since the
cells' Liberty limits every driver to a fanout of eight. The SRAM clock
pins are planned 0.5 ns ahead of the mean arrival at the registers (0.8
ns from release 4.0, section 13.3). The lead gives the read capture (clock-to-output 5.10 to 5.25 ns at the slow
corner) room in the 6.25 ns period, and it also covers the SRAMs' input
hold of about 0.85 ns. The registers on port paths stand within 500 ps of
the mean arrival, because the port budgets count from it. ``reg_clk`` has
a small tree of its own.

Clock gates (``gcr_clock_gate``) are enabled by ``en_q`` for the pipeline
state, by the LMS window for the accumulators and by the lag window for
the estimator. From release 2.0 the units that work only part of the time
have a gate of their own (section 8.6). The test enable of the older
gates is ``scan_mode`` and that of the unit gates ``scan_en``.

8.2 Crossings
-------------

Only the register port crosses between the clocks. The request, acknowledge
and core-alive levels each pass a two-flop synchronizer (``gcr_sync2``).
The command words and the read-data word are held stable while the
synchronized level that qualifies them is high, so they cross without a
synchronizer. Each reset is asserted asynchronously and released through a
two-flop reset synchronizer of its own clock. It clears flops of that clock
alone, so the ``reg_clk`` side learns of a core reset only when the
core-alive level, which the reset clears, has passed its synchronizer.

8.3 Scan
--------

Every flop is replaced by a scan flop after the floorplan and stitched by
location after global placement into sixteen chains. Chains 0 to 14 hold
the ``core_clk`` flops and chain 15 the ``reg_clk`` flops alone, so no
chain changes clock. No chain ends on the first stage of a synchronizer.
With ``scan_mode`` high the reset synchronizers are bypassed, so both
resets come from their ports, and the older clock gates are open.
``scan_en`` selects the scan data and opens the unit clock gates.

In a capture both clocks pulse once, on the same edge. The chains leave
any value in the register port's command words and levels, so the stable
words and synchronizers of section 8.2 give no protection there. The shift
constraints therefore time every path between the two clocks as
synchronous at 40 ns, for setup and hold, and the layout must meet that
hold at every corner. The crossings' bounds and hold exemptions belong to
the functional mode alone.

8.4 Clock tree
--------------

Every pin of both clock trees must have a transition of at most 0.30 ns at
the slow corner, and 0.28 ns from release 4.0, which keeps the reasoning
below at the fast grade's period (section 13.4). This covers the clock port, the buffers, inverters and
clock gates, and the register and SRAM clock pins. Both modes'
constraints set the limit on ``core_clk`` and ``reg_clk`` with
``set_max_transition -clock_path``, and the same value applies at the fast
corner.

The limit follows from how the sinks respond to a slow clock edge. The
table below gives the figures from the kit's Liberty models at the slow
corner (1.08 V, 125 C), once with the sharpest edge of each table (18.6 ps
for the cells, 8 ps for the SRAMs) and once at the limit.

==============================================  ==========  ==========  =============
Figure at the slow corner                       Sharp edge  At 0.30 ns  Change, ns/ns
==============================================  ==========  ==========  =============
Flop clock to Q (``sg13g2_sdfrbpq_1``, 23 fF)   0.392 ns    0.512 ns    +0.43
Flop hold, D falling                            -0.232 ns   -0.148 ns   +0.30
Flop setup, D falling                           0.342 ns    0.246 ns    -0.34
Flop minimum pulse width, clock high            0.121 ns    0.534 ns    +1.47
SRAM clock to ``A_DOUT`` (256x32, 10 fF)        5.284 ns    5.375 ns    +0.31
SRAM address hold (address slew 62 ps)          0.798 ns    1.066 ns    +0.92
Buffer delay (``sg13g2_buf_16``, 374 fF)        0.198 ns    0.322 ns    +0.44
SRAM clock pin, Liberty transition limit        0.595 ns
==============================================  ==========  ==========  =============

The limit is the largest slew at which a flop launches at most 2% of the
6.25 ns period (0.125 ns) later than with a sharp edge, and at which the
SRAM clock pins stay at half of their Liberty limit. Both conditions give
0.30 ns. The Liberty limit of the SRAM clock pins is also the end of their
characterized tables. The capturing flop's setup time falls with its own
clock slew, but a path from a slow branch to a fast one sees only the
loss. At the limit the SRAM read loses 0.09 ns of the 0.5 ns lead of
section 8.1, and the SRAM address hold grows by 0.27 ns to 1.07 ns, which
the hold repair of the SRAM inputs must cover. The pulse width stays far
below the 3.125 ns half period.

The limit binds every pin of the tree and not only its sinks. The
``core_clk`` tree is 9 to 12 cells deep (run L4), and each stage's delay
grows by about 0.44 ns per ns of its input slew, so a slow trunk pin
delays every register below it. The trunk runs from the west clock pin
across the 2258 um die (section 9.3), and in run L4 the slowest edge is at
the input of a trunk buffer.

The sign-off timing also holds the register clock pins to 150 ps at the
typical corner. The cells' output transition is about 1.54 times longer at
the slow corner than at the typical one, so that bar equals about 0.23 ns
at the slow corner and is the tighter one at the sinks. The tree is
therefore built to a slew aim of 0.20 ns at the slow corner.

``reg_clk`` takes the same limit. Its 37 ns period would allow a larger
one, but the hold and clock-to-Q sensitivity of its flops does not scale
with the period.

8.5 Power window
----------------

Power is signed off as the average over field 1 of the testbench's
workload run, between the figures ``steady_from_ns`` and ``steady_to_ns``
that the run prints. The window opens at the falling edge of ``core_clk``
that drives the field's first sample and closes one cycle after the edge
that drives its last one. Field 0 holds the reset, the register set-up and
the detector's lock, and is left out. Field 1 has 18 lines of 1100
samples (3 broad, 10 blank and 5 picture lines), which arrive at 297
enables in 320 cycles, so the window holds 19,800 samples in 21,334
cycles (137,800.5 to 271,138.0 ns). Both channels run with
``LINES_PER_PASS`` 2, ``VI_START`` 1, ``VI_COUNT`` 9 and ``CTRL`` 7
(estimate, LMS tracker and automatic placement on). The window therefore
holds one estimate of each channel with its placement, the LMS tracker on
every line, and no register access.

A real field is longer, and every activity that occurs once per field
takes a smaller share of it. The real field is taken as the 1125 lines of
a 1080-line format at the line timing of section 6.2 (1100 samples,
``W = 44``), with 5 broad, 40 blank and 1080 picture lines, the same
registers and the same enable pattern, which gives 1,333,333 cycles. The
table gives each unit's activity as a share of core cycles, counted in
the window by an activity monitor of the workload run, and derived for
the real field from the window's costs per line and per estimate.

=========================  ==================================  ========  ==========  =====
Unit                       Activity                            Window    Real field  Ratio
=========================  ==================================  ========  ==========  =====
Both channels              sample enable                       92.79%    92.81%      1.00
Estimator, each channel    SRAM write, accumulating            7.20%     0.115%      62.5
Estimator, each channel    SRAM read, accumulate and selector  7.20%     0.115%      62.5
Tap selector, shared       working, out of idle                7.97%     0.128%      62.5
LMS tracker, channel 0     update step                         11.35%    15.04%      0.75
LMS tracker, channel 1     update step                         9.67%     10.06%      0.96
Placement, each channel    estimate step, far group load       0.005%    0.0001%     62.5
Register port              access                              0         0
=========================  ==================================  ========  ==========  =====

Each estimate accumulates on 6 of the 9 eligible lines, with 256 SRAM
writes and, after the first line of each pass, 256 reads per line. The
selector reads the 768 words of each estimate and takes 851 cycles for
channel 0 and 850 for channel 1, and one cycle of each channel's
placement applies it. The window thus overstates the estimator, the
selector and the placement by the ratio of the field lengths, 62.5. The
LMS tracker steps in the window of every real line (section 6.1), and the
number of steps on a line depends on its kind and on the line before it.
A picture line of channel 0 takes 180 steps against 143 for a blank line,
so the real field, which is mostly picture lines, has the larger share.
The derivation takes the steps per line of each kind, the selector's
cycles per estimate and the error statistics of the tracker from the
window, with one seed and the tracker 18 to 36 lines after reset. It
assumes one estimate per field, no host access and no hold of a far
group, as in the window. The monitor ran in the project's simulator,
whose run of the same bench opens the window 106 ns later and holds
21,338 cycles.

8.6 Unit clock gating
---------------------

Release 2.0 gates the clock of the units that stand idle for most of a
field. Each gated unit has one latch-based gate (``u_cg_unit``, an
instance of ``gcr_clock_gate``) that clocks every register of the group
in the table below. Its enable is high in every cycle in which one of
those registers can take a new value, so a closed gate never holds a
register that would have changed and the function is that of release 1.1.
The enable is a combination of the unit's own registers and its inputs,
all on ``core_clk``, and it is sampled by the gate's latch while the clock
is low. The pipeline, the five-cycle latency, the two-cycle loop and the
sample enable's flops are not changed. The table lists the groups, with
their flop counts from synthesis.

=========================  =====  ===================================================
Group                      Flops  Enable (any of)
=========================  =====  ===================================================
Tap selector (``u_sel``)   2,635  a request of either channel, a service out of
                                  ``S_IDLE``
Estimator, each channel    334    a sample at a line start, an abandon that clears a
                                  running phase or line, an accumulate issue or any
                                  of its four stages, an SRAM write or injection
                                  pulse, the channel's selector request or its reads,
                                  a host read from request to done pulse, a
                                  registered decode flag
Placement, each channel    230    a host command or its pending step, a selector
                                  result, an estimate step or its counting pulses, a
                                  hold that counts or is shown
Register file, ``u_regs``  477    a bus request, a waiting or finished access, a
                                  command pulse, an injection done pulse, a counting
                                  pulse of either channel
=========================  =====  ===================================================

Every enable is also high while the unit's reset is asserted. The reset
clears the registers without a clock, but a simulator that sees no reset
edge at power-up clears them only on a clock edge, and the open gate gives
it one. Every enable term comes from a flop with a reset or from a port of
another unit, so no enable is unknown after reset.

Why each enable is exact:

- Selector. In ``S_IDLE`` the word stream, the search and the divider are
  empty, the pulse registers read 0 and every stage loads only under its
  own valid bit, so no register changes until ``begin_service``, which
  needs a request. From then on the gate stays open until the service has
  returned to ``S_IDLE``.
- Estimator. The correlator (``broadcast*``, ``tap_sum_q``,
  ``lag_offset_q``) and the sample-aligned copies of the registers
  (``est_en_q``, ``lines_q``, ``arm_*``) change in nearly every sample and
  stay on the free clock. An estimate's first lags read the end of the
  line before, so no enable of the correlator is exact. The pass schedule
  changes only at a sample's line start or when an abandon clears it. The
  read-modify-write stages copy the stage before them, so each stage
  changes only in the cycle after the one before it was valid. The word
  register and the sum follow the selector's reads, which come only while
  the channel's request stands. The SRAM's capture register has no reset
  and loads after every read, which a stage or a read flag covers. The
  SRAM itself stays on the free clock, so its clock lead of section 8.1 is
  unchanged.
- Placement. Every register loads on a command, a result, an estimate
  step or a counting hold, each of which is an enable term. The estimate
  step is the same combinational term that the step's registers load on,
  so a gap in the samples cannot separate them. An abandon changes no
  register here: a pending result is never applied, because the step needs
  the selection phase that the abandon ends, and the next result replaces
  it. The hold counters start at 1024 after a reset, so the gate is open
  until the reset hold has run out.
- Register file. Every register loads on a bus request, the access state
  it leaves, or a pulse that has to return to 0. A write reaches the gate
  in the cycle of its request, so no write is dropped, and reads are taken
  from the register values without a clock.

A pulse register that is set on the edge at which its unit goes idle
would stay set behind the closed gate. No such register exists: the
selector sets its done and result pulses on entry to ``S_DONE`` and clears
them on the edge into ``S_IDLE``, and every other pulse is itself an enable
term. A register whose reset value is not its idle value would change
after the reset ends with the gate closed, which only the placement's
hold counters do, and they are an enable term.

Exactness is checked by simulation rather than by argument alone. The
gate check runs every bench run and the status run with the unit gates
opened and compares, at every clock edge at which a gate would have been
closed, all registers behind that gate with their values before the edge.
The register list is read from the synthesized netlist, so it holds every
flop on the gated clock. The check must also fail on every group when each
enable is taken one cycle late.

The LMS trackers' ungated flops, the sync detectors and the channel tops
are not gated. They work in every sample (``en_q``, 92.8% of the cycles),
so a gate would save at most 7% of their 1.0 to 2.3 mW. The register
port is not gated either: most of its flops are on ``reg_clk`` and its
core side takes 0.06 mW.

The test enable of each unit gate is ``scan_en``. In scan shift it is
high, so every unit gate is open and each chain shifts through the gated
registers as through the others. In capture it is low and the gates work
from their enables, so the enable logic is tested like any other logic.
The older gates keep ``scan_mode`` as their test enable. A reset does not
depend on the gates, because it clears the flops directly, and the block is
reset after scan before it is used again.

Each gate is placed among the flops of its unit, and the clock tree is
built below it to those flops alone. The placer puts the units where
release 1.0 had them, so the table gives the centroid of each group's
flops in run L6 as the gate's expected site.

==============================  ====================  ==============================
Group                           Centroid (x, y), um   Flops' extent (x by y), um
==============================  ====================  ==============================
Tap selector                    330, 757              30-1638 by 302-1297
Estimator, channel 0            530, 470              333-1032 by 178-873
Estimator, channel 1            493, 1166             48-713 by 786-1323
Placement, channel 0            973, 684              524-1677 by 469-847
Placement, channel 1            943, 932              516-1858 by 782-1312
Register file                   766, 833              528-1734 by 472-1043
==============================  ====================  ==============================

The enable paths start at the unit's registers and end at the gate's
latch, which is clocked at the gate's own arrival, ahead of the leaf
registers by the depth of the subtree below it.

The table gives the expected power of the gated units over the window of
section 8.5, from the baseline of release 1.0 (run B1). In B1 a flop
clocked in every cycle takes 6.5 to 7.4 uW (the selector, estimator,
register file and placement flops), and a flop behind the LMS trackers'
gates, which are open in 10 to 15% of the cycles, takes about 0.55 uW.
A gated flop is taken as 0.55 uW plus its open share of the ungated
figure, and the subtree below a closed gate as not switching. The open
shares are from the activity table of section 8.5, the selector's widened
for the cycles in which a request waits (about 12 to 16% for the channel
served second).

==========================  =========  ==========  =============
Unit                        B1, mW     Open share  Expected, mW
==========================  =========  ==========  =============
Tap selector                21.16      10%         4.9 to 7.0
Estimator, each channel     6.78/6.99  15%         4.8/5.1
Placement, each channel     1.68/1.65  below 1%    0.2
Register file               3.50       below 1%    0.3
All other units             unchanged              unchanged
Block                       133.40                 106 to 110
==========================  =========  ==========  =============

The estimate leaves little room under the goal, so the power is measured
on the layout with the workload run's activity before the release is
signed off.

The sign-off goal is a power of at most 110 mW over the same window.

9 Floorplan
===========

9.1 Outline
-----------

The outline is 1.5 wide by 1 tall. The south-west corner is kept out, 300
um square, for the chip's PLL and guard ring, and no cell, wire or supply
shape enters it. The core stands ``m = 30.24`` um inside the die. The
outline is sized so that the synthesized cells and SRAMs take 62% of the
core less the keep-out. With ``A`` the synthesized area, ``H`` the die
height and ``k = 300`` um the keep-out, the outline solves::

   (1.5 H - 2 m) (H - 2 m) - (k - m)^2 = A / 0.62

The core is then rounded up to whole sites (0.48 um) and rows (3.78 um).
The figures are given in the table below, from the layout run L4 (the run
records name it).

===============================  ===============
Quantity                         Value
===============================  ===============
cells at synthesis               1,384,873 um2
SRAMs (two 256x32, six 256x16)   537,657 um2
``A``                            1,922,530 um2
die                              2257.92 x 1508.22 um
core                             2197.44 x 1447.74 um
core less keep-out               3,108,551 um2
utilization                      61.8%
===============================  ===============

9.2 SRAM strips
---------------

Each channel's four SRAMs stand in a strip along its outer edge, with
their pins facing the channel's logic: channel 0 along the south edge
(mirrored, pins north) and channel 1 along the north edge (pins south).
An SRAM is 702.56 um wide (256x32) or 419.84 by 137.28 um (256x16), with
40 um between neighbours. A strip in a row would not fit this outline, so
each segment C stands turned by 90 degrees at the east end of its band,
pins facing west. The north strip then needs::

   2 m + 702.56 + 40 + 2 x 419.84 + 220 + 40 + 137.28 = 2040.0 um

and the south strip, which starts east of the keep-out::

   300 + 40 + 702.56 + 2 x (40 + 419.84) + 40 + 137.28 + m = 2169.8 um

both inside the 2257.92 um die. The 220 um gap between segments A and B of
channel 1 holds the register port pins. From release 3.0 each turned
segment C stands with its west edge on a boundary of the global router's
7.2 um cells, 2.40 um short of the core's east edge and inside its halo,
because the cell that straddled its pin edge at the corner kept only a
third of its Metal2 tracks and overflowed by one (the record of release
3.0). The table gives the placement.

==========  ============  ==================  ==================  ===================
Channel     Estimator     Segment A           Segment B           Segment C
==========  ============  ==================  ==================  ===================
0 (south)   339.84, MX    1082.40, MX         1542.72, MX         2088.00, 30.24, R270
1 (north)   30.24, R0     772.80, R0          1412.64, R0         2088.00, 1057.98, R270
==========  ============  ==================  ==================  ===================

9.3 Pins and supply
-------------------

The west edge holds ``core_clk`` and ``core_rst_n`` just north of the
keep-out, then the channel 0 samples, ``sample_en``, the channel 1 samples
and the scan inputs. The east edge holds the video outputs and the scan
outputs, between the two turned SRAMs. The north edge holds the register
port. The supply grid uses Metal1 rails, Metal5 straps over the SRAMs,
which join their Metal4 supply pins, and TopMetal1 straps, which are the
block's supply pins. TopMetal2 belongs to the chip and carries no shape of
the block.

10 RTL freeze
=============

The RTL is frozen at commit ``f1e5994``, with ``TAPS = 9``. The frozen set
is this specification, the reference model, the RTL, the testbench and
the outline of section 9.1: a die of 2257.92 um by 1508.22 um with the core
30.24 um inside it. The outline comes from the synthesized area of the
frozen RTL (1,922,530 um2 with the SRAMs) at 62% of the core less the
keep-out. After the freeze, a change to the RTL needs a reason from a
report, a review or a failing test, and its commit names that reason. New
checks in the testbench that add no function, such as tests for surviving
mutants, are not RTL changes.

Two RTL changes were made after the freeze, both because the ghost runs of
run P1 missed their figures of section 6.2. The first set the regressor
level of the LMS tracker (section 6.1). The second, run P2, added the
error dead zone (section 6.1) and the resolving of near peaks (section
5.4). The outline stays as frozen. The changed RTL
synthesizes to 1,919,548 um2 with the SRAMs, which takes 61.8% of the core
less the keep-out (run L6).

Release 2.0 changes the RTL twice more, with the outline, pins and pin
order kept. The status correction of release 1.1 (section 5.7) is folded
into the estimator, because the status run found the miss. The unit clock
gates of section 8.6 are added, because the power baseline (run B1) found
38 mW in flops and subtrees of idle units. The RTL synthesizes to 1,923,428
um2 with the SRAMs, 61.9% of the core less the keep-out.

Release 3.0 takes release 2.1's change, which release 2.1 made in metal
(section 11), into the RTL, so that a new layout builds it from the
sources. The register map stays release 2.1's, so ``CONFIG[15:8]`` reads
2.

The RTL changes after the freeze:

=======  ==========================================  ==========================================
Release  Change                                      Reason
=======  ==========================================  ==========================================
1.0      regressor level of the LMS tracker          ghost runs of run P1 missed section 6.2
         (section 6.1)
1.0      error dead zone (section 6.1), resolving    ghost runs of run P2 missed section 6.2
         of near peaks (section 5.4)
2.0      status correction folded into the           the status run found the miss that
         estimator (section 5.7)                     release 1.1 corrected by ECO
2.0      unit clock gates (section 8.6)              power baseline (run B1): 38 mW in flops
                                                     and subtrees of idle units
3.0      error counters cleared by a write,          release 2.1's change (section 11), made
         ``CONFIG[15:8]`` = 2 (section 11.2)         in metal there, is carried by release
                                                     3.0's new layout from the RTL
4.2      a clear of ``EST_EN`` abandons by the next  release 4.0 abandoned a sample late, or
         sample (section 5.7)                        not at all when the clear was undone
4.2      a low run ends at a flywheel start, and a   release 4.0 never judged such a run and
         flywheel start keeps the line grid          unlocked after two missing sync pulses
         (sections 4.1 and 4.2)
4.2      peak analysis rules 3 to 8 (section 5.4)    release 4.0 misplaced echoes near the
                                                     sync width, on another echo's trailing
                                                     edge, at delays ``TAPS + 2`` to 9, and
                                                     with sloped sync edges
4.2      core-alive synchronizer cleared by          a core reset could split the register
         ``reg_rst_n`` alone (section 8.2)           port's view of an acknowledge
4.3      peak analysis on the falling edges, with    release 4.2 lost or misplaced echoes 6
         every trailing edge removed before the      to 8 lags from the sync width, echo
         search (section 5.4); each word's errors    pairs one width apart, echoes on sync
         counted once (section 5.7)                  pulses between two samples and, with
                                                     ``TAPS`` of 7 or less, echoes seen again
                                                     on the main peak's flank
4.4      the dark region from its own words where    release 4.3 lost one echo on sync pulses
         no echo lies near the window and the        of 53 to 127 samples, echo pairs at the
         chain disagrees; the mark of a              places of one dark-region chain, and
         trailing edge left without a triangle       three echoes within one sync width, and
         (section 5.4)                               placed false groups
4.5      the held test by the word's sign, the       release 4.4 lost echoes two or three
         chain's agreement at every place, the       samples off another's trailing edge,
         mirrored main peak's side with no chain     pairs one width apart at a chain's
         place, a resolved peak's falling side in    places, pairs in the dark region on
         the dark region (section 5.4)               pulses of 86 samples or more, and at
                                                     ``TAPS`` 4 and 5 echoes just left of
                                                     the dark region, and placed false groups
=======  ==========================================  ==========================================

11 Release 2.1
==============

11.1 Change
-----------

Release 2.1 lets software clear the error counters. A write of any value
to a channel's ``ECC_CORR`` or ``ECC_UNCORR`` clears that counter, and
reads are unchanged. An error counted in the cycle in which the clear
takes effect is kept, so the counter then reads 1. A clear of one counter
changes no other register. ``CONFIG[15:8]`` is the revision of the
register map: it reads 1 up to release 2.0 and 2 from release 2.1, so
software can tell the releases apart. The change is made in metal on the
routed layout of release 2.0 (run L7), by rewiring its spare cells
(section 9 and the record of release 2.0).

11.2 RTL
--------

In ``gcr_reg_file``, each channel's counter block gets two clear terms,
``channel_write & (offset == OFS_ECC_CORR)`` and the same for
``OFS_ECC_UNCORR``. The counter's assignment after the increment becomes
``{15'd0, ecc_corr_inc[c]}`` when its clear term is high, so a clear wins
over the increment and keeps the error counted in its own cycle, also at
saturation. ``CONFIG_VALUE`` becomes ``16'h0200 + TAPS``. Nothing else in
the RTL changes.

``channel_write`` is ``bus_req & bus_write & channel_space[c]``. The
register port loads ``bus_write`` and ``bus_addr`` on the ``core_clk``
edge that raises ``bus_req``, so the clear terms are ordinary
single-cycle ``core_clk`` logic. The clear acts on the edge at the end of
the cycle in which ``bus_req`` is high, which is the edge at which a write
to any other register of the channel is taken. The register file's unit
gate (``u_regs.u_cg_unit``, section 8.6) is open in that cycle, because
its enable contains ``bus_req``. The counting pulses ``ecc_corr_inc`` and
``ecc_uncorr_inc`` are registered in the estimator (``word_corr_q``,
``word_uncorr_q``) and also open the gate, so a pulse in the cycle of a
clear is taken by the same edge. The next bus request comes three cycles
later at the earliest, because the port starts none until ``bus_done``,
and ``bus_rdata`` loads the 16-bit count on one edge, so no read can see
part of a clear. An error counted between a read of a counter and a later
clear of it is lost with the clear. Software that needs every count reads
the counter without clearing it and takes differences.

11.3 Cone in the release 2.0 netlist
------------------------------------

The routed netlist of run L7 holds the counters in 64 scan flops without
an enable pin (``sg13g2_sdfrbpq``), found by their Q nets
``u_regs.ecc_corr_count[c][k]`` and ``u_regs.ecc_uncorr_count[c][k]``.
Synthesis folds the hold of an idle or saturated counter into the D logic,
so each D net carries the whole next state. It comes from the
incrementer's last gate (``xnor2`` or ``xor2`` for bits 1 to 14, ``or2``
or ``a21o`` for bit 15, an inverter for bit 0), with a fanout of one.
With ``d`` the old D net and ``clr`` the counter's clear term, the new D
is ``d & ~clr`` for bits 1 to 15 and ``clr ? inc : d`` for bit 0, which
gives 0, or 1 with a pulse, whether or not the counter was idle or
saturated. ``bus_rdata[8]`` and ``bus_rdata[9]`` take ``d & ~cfg`` and
``d | cfg``, with ``cfg = bus_req & ~bus_write & (bus_addr == 8'h01)``
decoded in the request cycle, in which ``bus_rdata`` loads. The four clear
terms are decoded from ``bus_req``, ``bus_write`` and ``bus_addr``. The
cone is found by the ECO's first stage, which synthesizes the patched RTL
with the release's script and compares the two netlists net by net by
function (``eco/cone.py``). An old gate whose output the new logic no
longer needs is retired: its output is disconnected and it stays in
place.

11.4 Spare cells
----------------

The counter flops lie in a box of about 110 um by 200 um (x 590 to 700 um,
y 590 to 790 um), and the ``bus_rdata`` flops near x 1000 um, y 760 um.
Release 2.0 placed 55 spare clusters on a grid about 200 um apart. Four
clusters lie within 200 um of the counters' centre and eight within
300 um, which hold 56 inverters, 56 ``a22oi``, 40 ``nand2``, 40
``o21ai``, 32 ``nor2``, 24 ``a21oi``, 16 ``nand3``, 16 ``a221oi``, 8 each
of ``nand4``, ``nor3``, ``nor4`` and ``xor2``, 24 ``buf_2`` and 8 flops.
None of the spare kinds is an AND with an inverted input, so each
counter bit takes two cells (an inverting gate and an inverter, about
130 cells for the 64 bits), and the clear terms, their buffers and the
revision field take about 20 more. The mapping stage maps the cone onto
the spare kinds only. Where the kind that it chose has no free spare
within reach, an inverting gate with its inputs joined, or with its
extra inputs left on their tie-low net, stands in for an inverter or a
smaller gate of the same function. Each new gate takes the free spare
of its kind nearest to the centre of its drivers and loads.

11.5 Timing
-----------

Each clear term drives 17 inputs (16 bits and the bit-0 select), over the
Liberty fanout limit of 8, so it is split over ``buf_2`` spares. At the
slow corner the counters' D inputs have 2.17 ns of setup slack in release
2.0 (worst ``ecc_corr_count[0][15]``, sign-off timing of run G6), and the
``bus_rdata`` flops 1.25 ns. The patch adds two gate stages to the
increment path and a detour from the incrementer to a spare and back to
the flop, up to about 800 um of wire for a spare 300 um from the box, or
roughly 1 ns. The clear paths are new ``core_clk`` paths from the register
port's flops, on the ungated clock, to the counters on the register
file's gated clock, through about five gate and buffer stages. Their
setup and hold, and the hold of the detoured increment paths, are read
from the ECO's own sign-off timing at both corners.

12 Release 3.0
==============

12.1 Change
-----------

Release 3.0 has the function of release 2.1, with the counter clear of
section 11 in the RTL, on a new layout (run L8) with the outline, pins and
pin order of release 2.1. It takes back the cell area and power that
release 2.0's data-net transition bound added, carries a spare mix shaped
by release 2.1's change, and stitches the spare flops into the scan
chains. The release has these own goals, beside the specification's
limits:

==================  ==============  ==============================================
Figure              Goal            Derivation
==================  ==============  ==============================================
Cell area           <= 1,720,000    release 2.1: 1,853,074 um2 (sign-off), less
                    um2             about 133,000 of the 168,000 that the bound
                                    added from run H2 to run H3
Power               <= 101 mW       release 2.1: 105.10 mW, less about 4.1 mW
Setup slack, slow   >= 0.20 ns      the recovered area must not spend the
                                    timing margin
Hold slack, fast    >= 0            with the 50 ps hold uncertainty in
==================  ==============  ==============================================

12.2 Census of release 2.1
--------------------------

The layout flow names each cell it adds by its reason, and the power
table of the sign-off run (``make power-units``, which writes the census
beside the power tables) places every cell in a unit. The table below
counts release 2.1's buffers, inverters and delay cells by reason, with
their Liberty area and their power in the power window (run G7, release
2.1's sign-off run, 105.10 mW).

=====================  ======  ===========  =======  ===================================
Reason                 Cells   Area (um2)   mW       Made by
=====================  ======  ===========  =======  ===================================
Transition             7,184   76,951       2.457    repair to the 0.35 ns bound (slew
                                                     and long-wire buffers)
Fanout                 3,011   27,094       0.909    repair to the Liberty fanout limit
Setup                  10,316  83,664       2.377    timing repair, mostly in placement
Hold                   417     3,763        0.093    hold repair
Restructured logic     2,652   16,048       0.243    inverters of logic cones rebuilt by
                                                     timing repair
Clock tree             1,884   35,125       16.667   the tree builder
Ports and scan         101     1,109        0.037    port and chain-end buffers
Spare                  550     3,593        0.000    spare buffers and inverters
Synthesized            9,274   57,039       1.704    synthesis
=====================  ======  ===========  =======  ===================================

The transition buffers lie mostly in the filters (1,801 and 1,826 cells,
17,100 and 17,400 um2, 0.89 and 0.95 mW), the LMS trackers (731 and 718
cells, 8,800 um2 each), the selector (851 cells, 8,800 um2) and the
register file (390 cells, 4,400 um2). Beside them, timing repair rebuilt
logic cones in release 2.0's layout: 16,031 cells named as rebuilt
(148,112 um2, 2.1 mW), against 1,672 in release 1.0's layout, which had
no bound. Against release 1.0, the standard-cell area grew by 232,000 um2:
rebuilt logic +130,900 less 33,900 of synthesized cells it replaced,
transition buffers +76,400, spares +29,100 (new in release 2.0), fanout
buffers +10,800, setup buffers +9,700 and the clock tree +7,900. The
bound pushed timing repair from buffering towards rebuilding. Release
2.0 also brought the unit gates, the spares and decap, so the census
alone does not separate their shares; the layout without the bound does.

12.3 Transition bound
---------------------

The Liberty limit of every cell input is 2.507 ns, the last point of its
tables, so no timing is extrapolated below it. The SRAMs' functional
inputs have a limit of 0.595 ns at the slow corner and 0.38 ns at the
fast one, measured between 30% and 70% of the swing, where the cells
measure between 20% and 80%, so they allow about 0.45 ns and 0.29 ns of a
cell's edge. Their setup grows by about 1.2 ns per ns of a cell's edge. A
slow data edge costs setup time at every pin it reaches (0.33 to 0.38 ns
per ns of slew at the flops' D, SCD and SCE pins and the gates' GATE pins
in the first segment of their tables), and the timer charges that to the
path, so setup repair buffers or sizes where the slack needs it.

The bound of 0.35 ns (the record of release 2.0, section on enable nets)
stays on the nets below, each with every net that a buffer or inverter
copies it to. The flow repairs them to the bound, 25% below it for the
change from estimated to extracted wires (15% left ``en_q`` of channel 0
at 0.352 ns on run L8h), with all other nets held, and
then all nets to the Liberty limit. The constraints can bound clocks,
ports and the design but no single net, so every later repair sees only
the Liberty limit. The bound is therefore applied after the clock tree and
again after the repairs of global routing, and the enable-net report fails
where a group is over it at either corner.

===================================  ===============================================
Nets                                 Reason
===================================  ===============================================
``sample_en``, ``u_ch*.en_q``        broadcast enables: one edge reaches every
                                     filter and LMS register of a channel; en_q
                                     reached 1.25 ns in release 1.0
``u_ch*.u_est.broadcast_*``          correlator broadcast, one edge to every lag
``u_ch*.u_lms.error_negative*``,     LMS error sign, to every tap's update
``error_nonzero*``
``u_ch*.u_filter.y[*]``              filter output, to both LMS trackers' taps
GATE pins of every clock gate        clock-gate enables: sensitive setup (0.38 ns
                                     per ns), and a late enable gates a whole unit
SRAM inputs but the clocks and       Liberty limit of 0.45 ns of a cell's edge at
tied pins                            the slow corner, and the steepest setup
===================================  ===============================================

These are the groups of the enable-net report, whose worst slack and
transition are reported at both corners with the bound as their limit
(``make enable-nets``). No other group stands out in the census: the
setup buffers lie in the same units as the transition buffers, in the
proportion of their cells. Scan enable is timed in shift mode, with a
40 ns period, and keeps the Liberty limit. The clock trees keep their own
limit of section 8.4, which the constraints set with ``-clock_path``, and
the ports keep the Liberty limit and their budgets.

Slower edges raise the internal power of the cells they drive. In the
typical Liberty, the energy of an ``inv_1`` output transition at a light
load (3 to 8 fF) about doubles from a 0.35 ns to a 1.0 ns input edge, and
grows 4.7 to 4.9 times at 2.5 ns; at heavy loads the growth is 45% and
3.3 times. A removed ``buf_2`` saves about 0.024 pJ per pair of edges, so
a buffer that drove six or more light loads saves nothing once its net
reaches 1.0 ns at the typical corner. Most nets stay well below that once
fanout and capacitance are repaired, and the affected cells draw a small
part of the 12.9 mW of the logic, so the loss is expected to stay below
the 2.5 mW that the transition buffers take; the record gives the
measured distribution of slews. Hold at the fast corner gains from
slower data edges, because the data arrive later. The clock tree and its
limits of section 8.4 are not touched by the bound.

12.4 Expected result
--------------------

Without the bound, the transition buffers (76,951 um2) go and the rebuilt
logic returns towards release 1.0's, which gives back about 97,000 um2,
less the new spares (section 12.5). Setup repair takes part of that back.
The cell area is expected at 1,690,000 to 1,720,000 um2, setup slack at
0.3 to 0.5 ns at the slow corner as in releases 1.0 and 2.0, and power at
about 102 mW: 2.5 mW of transition buffers and about 1 mW of rebuilt
logic are saved, less the slower edges' internal power.

The clock tree holds 16.7 mW, the largest share after the flops and the
SRAMs. The tree builder sizes each leaf cell by its load, and in release
2.1 it drove 316 clusters of up to eight register clock pins with
``buf_8`` and 21 with ``buf_16``, where 870 ``inv_4`` and 118 ``buf_2``
drove clusters of the same size within the slew aim of section 8.4. In
release 2.1's power table a ``buf_8`` of the tree draws 6.5 uW of
internal power and a ``buf_16`` 14.2 uW, against 3.2 uW for a ``buf_2``,
so leaf cells no larger than ``buf_4`` are expected to save about 1.0 to
1.5 mW if the builder adds no levels, and more where a layout has more
large leaves. This is the release's power lever, taken only if the
first layout without the bound misses the power goal, and its measured
figure goes into the record.

A second lever is the power recovery of the router's repair after global
routing, which downsizes cells on paths with slack to spare. The repair
there times global-route parasitics, which read setup about 0.3 ns worse
than sign-off's extraction (run L8c: +0.24 ns after repair, +0.54 ns at
sign-off), and it inserts 1,800 to 3,200 buffers and resizes 9,000 to
15,000 cells for it. Logic and repair cells draw about 16.4 mW (run L8d).
Downsizing where slack allows is expected to save 0.3 to 1.0 mW and
10,000 to 20,000 um2, and to leave at least 0.3 ns of setup slack at
sign-off, so the setup goal stays met. It is taken only if it keeps every
goal and limit.

12.5 Spare cells
----------------

Release 2.1's change was a logical cone of 102 cells, 63 of them ``nor2b``
(an AND with an inverted input) and 4 ``mux2``, since each of its 66
correcting gates is a two-way select (61 ``nor2b``, 4 ``mux2`` and one
``or2``; two more ``nor2b`` build selects). Release
2.0's spares had neither kind, so each took a ``nor2`` and an inverter,
and 57 cells had to stand in for inverters near the counters. The 11 by
7 grid has 77 points, 22 of which lie within 20 um of an SRAM or the
keep-out, so 55 hold a cluster. Each cluster now holds the kinds below;
``a22oi``, ``o21ai`` and ``a221oi``, of which neither change used up its
share, give way.

=================  ============  ============
Cell               Release 2.0   Release 3.0
=================  ============  ============
``inv_1``          7             10
``a22oi_1``        7             6
``nand2_1``        5             5
``o21ai_1``        5             4
``nor2_1``         4             4
``a21oi_1``        3             3
``nand3_1``        2             2
``a221oi_1``       2             1
``nand4_1``        1             1
``nor3_1``         1             1
``xor2_1``         1             1
``nor4_1``         1             1
``nor2b_1``        0             6
``nand2b_1``       0             2
``mux2_1``         0             3
``buf_2``          3             3
flop               ``dfrbpq_1``  ``sdfrbpq_1``
=================  ============  ============

With the tie cells, the spares take 3,905 cells and 36,711 um2 of
Liberty area, against 3,190 cells and 29,125 um2 in release 2.0. A
change the size of release 2.1's maps onto them with fewer stand-ins,
because its selects need one cell each; the mapping-only run of the
release record checks that on L8.

The spare flops are scan flops with D tied low. Each goes in front of
the nearest ``core_clk`` chain flop that no other spare has taken, other
than a synchronizer's second stage: it takes the scan data that reached
that flop and passes it on, and it joins that flop's scan enable. A
flop that a later change takes in metal is then still on a chain. The
scan flush and the floorplan check count spare flops as chain flops.

12.6 Result
-----------

The release layout L8 (the record of release 3.0, run R6) has 1,675,811
um2 of cells, 100.39 mW, +0.476 ns of setup slack at the slow corner and
+0.029 ns of hold slack at the fast one, so every goal of section 12.1 is
met. The bound's transition buffers fell from 7,184 to 259 and the cells
that repair rebuilt from 16,031 to 1,271. The leaf lever took the clock
tree from 19.05 to 15.26 mW on the first layout without the bound (3.8
mW against an estimate of 1.0 to 1.5 mW, since that layout had more large
leaves than release 2.1), and the power recovery gave 0.20 mW and 12,600
um2 (estimate 0.3 to 1.0 mW and 10,000 to 20,000 um2). Release 2.1's
change maps onto 119 of L8's spares with one stand-in, against 189 and
57 on release 2.0's.

13 Release 4.0: speed grades
============================

13.1 Change
-----------

Release 4.0 is one new layout, L9, with the function, outline, pins and
pin order of release 3.0, closed at a core period of 5.555 ns (180.0 MHz)
and signed off at two periods, so that one GDS serves a chip at either
clock. The table lists the grades.

===========  ==========  =================================  ======================
Grade        Period      Configuration                      Recorded as
===========  ==========  =================================  ======================
Standard     6.25 ns     ``signoff/lufira_gcr.toml``        ``lufira_gcr``
Fast         5.555 ns    ``signoff/lufira_gcr_fast.toml``   ``lufira_gcr-fast``
===========  ==========  =================================  ======================

Both grades keep the specification's limits: setup uncertainty 190 ps,
hold uncertainty 50 ps, 5% OCV, port budgets of 2.5 ns in and 3.1 ns out
and 17 ns on the register port, ``reg_clk`` at 37.037 ns and the shift
clock at 40 ns. The fast grade shortens ``core_clk`` alone. Its bench,
power and throughput runs take the fast period, and its power window
covers the same part of the workload, which the bench measures in its own
cycles. The own goals are these.

==============================  ============  =========================================
Figure                          Goal          Derivation
==============================  ============  =========================================
Cell area, standard grade       <= 1,720,000  release 3.0's goal, so that the speed is
                                um2           not bought back with the recovered area
Power, standard grade           <= 102.4 mW   release 3.0's 100.39 mW (run R6) plus 2%
Power, fast grade               <= 115 mW     102.4 mW x 180 / 160
Setup and hold, both grades     met           with OCV and uncertainty, both corners
Output port edges               <= 0.35 ns    slow corner, into the locked loads
==============================  ============  =========================================

Leakage does not scale with the clock, so the fast power is about 1.125
times the standard power less an eighth of the leakage (0.03 mW at the
typical corner). The fast goal is therefore the binding one: it holds
while the standard power stays under 102.2 mW.

The unit clock gates, the clock tree with its own limits, decap before
detailed routing, the sixteen scan chains with the spare flops on them,
the spare mix of release 3.0 and the named-net bound stay.

13.2 Release 3.0 at the fast period
-----------------------------------

L8 was timed by the sign-off command with the fast grade's constraints
(run Q1, slack, clocks, electrical and parasitics groups). Ninety
endpoints fail at the slow corner: 86 setup endpoints of ``core_clk``,
with the worst register path at -0.201 ns and -6.25 ns in all, the two
flops of the core reset synchronizer by -0.219 ns (recovery from the
reset input), and two video outputs by -0.041 ns. Hold does not depend
on the period, and stays at +0.029 ns at the fast corner.

The reset input's budget counts from the mean clock arrival at the
registers (2.06 ns on L8) and its bound of one period from the clock
edge, as every crossing bound does. The path from the pin to the
synchronizer then has 5.555 - 2.5 - 2.06 - 0.20 (recovery time) = 0.80
ns, and it moves with the tree's latency.

Every endpoint under +0.6 ns of slack at the slow corner was sorted into
classes by its start and end point (``make grade-paths``). For the worst
path of each class the table gives its logic depth (cells between the
launching register or port and the endpoint, with the buffers and
inverters among them) and its wire share, which is the part of its data
delay that the path loses when the same endpoint is timed with pin loads
alone and no wires.

==============  ======  =========  ========  =====  ====  ====  ==============================================
Class           Misses  Endpoints  Worst ns  Depth  Bufs  Wire  Worst path
==============  ======  =========  ========  =====  ====  ====  ==============================================
Reset           3       43         -0.219    5      5     49%   ``core_rst_n`` to the synchronizer
Register read   5       37         -0.201    12     5     54%   ``u_reg_port.bus_addr`` to ``coef_rdata``
Gate enables    0       2          +0.211    30     11    15%   ``u_ch0.u_place.host_pending`` to a far gate
SRAM            64      137        -0.116    1      0     0%    estimator SRAM read into ``raw_q``
Ports           2       20         -0.041    2      2     67%   ``u_ch1.video_out`` to ``video_ch1[4]``
Error sign      0       188        +0.099    26     6     15%   ``error_negative`` to ``far_acc``
Enables         12      803        -0.061    12     1     22%   ``u_ch1.u_sync.locked`` to ``far_acc``
Coefficients    4       1,085      -0.048    26     2     11%   ``far_acc`` to ``u_far_c.product``
Near-tap loop   0       74         +0.132    25     3     10%   ``near_line`` to ``u_near.product``
Other           0       425        +0.098    22     4     14%   ``u_far_a.tap_line`` to ``u_far_a.product``
==============  ======  =========  ========  =====  ====  ====  ==============================================

The reset class also holds the synchronized reset's recovery at every
flop, whose worst is +0.477 ns. The loop from ``y`` through the delay-2
tap (section 7.1) has no endpoint under +0.6 ns. The broadcast and enable
class holds ``sample_en``, ``en_q``, the correlator broadcasts, the
filters' valid stages and the sync detectors' lock. The SRAM class is the
read capture alone: the SRAMs' inputs keep +0.438 ns of setup at the fast
period.

13.3 Fixes by class
-------------------

Each class is fixed at its cause. No path calls for a change of the RTL,
so the architecture's cycles (the two-cycle loop through the nearest tap,
five cycles from input to output, the register map and every cycle that
the bench checks) stay as they are, and the table of changes after the
freeze (section 10) has no entry for release 4.0.

* Reset. Half of the path is wire: the synchronizer stands among its
  loads, 800 um from the west pin, behind five ``buf_1`` to ``buf_4``
  stages that take 1.0 ns. The layout keeps the synchronizer's flops in a
  40 um region beside the pin (``flow/reset_region.tcl``), clear of the
  keep-out and the macros, so the port path is short. The synchronized
  reset then crosses the die, and its recovery is read at sign-off.
* Register read. A decode of the register address drives the
  coefficient read multiplexers of both channels, with weak cells on long
  nets (an ``or2_1`` into five loads takes 0.83 ns). Wire and logic weigh
  the same, so this is sizing and buffering, which synthesis and repair at
  the fast period do.
* SRAM. The read capture is the macro's own time. The 256x32 SRAM's
  Liberty gives 5.35 ns from clock to read data at the slow corner at 10 fF
  (5.61 ns with the 5% late derate; section 8.1's 5.10 to 5.25 ns are the
  256x16's), more than the fast period. The SRAM clock pins are planned
  0.8 ns ahead of the mean register arrival instead of 0.5 ns. The lead
  only moves slack between the read capture and the inputs' setup, which
  share about 0.32 ns at the fast period on L8, so the built lead must lie
  between about 0.62 and 0.94 ns at the slow corner. The flow reports the
  lead that the tree builds at each SRAM clock pin. The inputs' hold gains
  the lead's increase.
* Ports. Each output port was driven by a ``buf_1`` or ``buf_2``, and the
  enable-net report's port groups read edges of up to 1.37 ns at the slow
  corner on the port's net or the net into its driver (the 1.12 ns of
  release 3.0's record is the port pin of ``video_ch1[6]``). An edge that
  slow needs 130 to 170 fF of wire besides the 50 fF load, so the driver
  stood far from its pin. Every output port's net and the net into its
  driver join the named-net bound, and repair then sizes and buffers them
  (section 13.5).
* Gate enables, enables, coefficients, error sign, near-tap loop. Logic
  dominates (depth 12 to 30, wire 10% to 22%). Synthesis and repair at the
  fast period close them. Synthesis at 5.555 ns gives 1,945,981 um2 with
  the SRAMs against 1,925,504 um2 at 6.25 ns (+1.1%).

13.4 Constraints of the grades
------------------------------

The functional constraints take the core period from ``CORE_PERIOD_NS``,
6.25 ns unless it is set. Each configuration sets it for its modes, and
the layout flow sets it to 5.555 ns for synthesis and every stage. Every
bound that is one core period follows it: the reset input's maximum
delay, and the command words' and request level's maximum delays into
``core_clk``. The shift constraints hold no such bound. The bounds of
one ``reg_clk`` period (37.037 ns), the shift mode's reset bound of one
shift period (40 ns), the port budgets and the uncertainties do not
depend on ``core_clk`` and stay. No multicycle path exists. Each
configuration also holds ``scan_en`` by its own mode variable, so that a
value left in the environment by a layout run can't free it. The own
timing scripts name their period, and the hand-off constraints are
written once for each grade with the period written in.

The clock tree's limit of section 8.4 keeps a flop's launch within 2% of
the period. At 5.555 ns that is 0.111 ns, which a flop reaches at a clock
slew of 0.0186 + 0.111 / 0.426 = 0.28 ns, so both modes now set 0.28 ns,
which holds at both grades. The tree is built to a slew aim of 0.20 ns.
The data-net bound of 0.35 ns comes from setup tables, not from the
period, and stays. The flop's minimum pulse width stays far below the
2.78 ns half period.

13.5 Output ports
-----------------

In L9 the named-net bound also holds every output port's net and the net
into the buffer that drives it, and that buffer is let go of its repair
hold for the bound's repair, so it is sized and buffered for the port's
load and wire. The enable-net report has three port groups (video,
register port, scan outputs) and fails where a port's edge or its
driver's input edge exceeds 0.35 ns at either corner. Stronger drivers
shorten the output paths at the fast corner, and the output hold is read
at sign-off.

13.6 Wire estimates
-------------------

Placement and global routing time their wires with the layer resistance
and capacitance of ``flow/rc.tcl``, and the router's own steps add the
sign-off aim of its configuration (the tools' notes). On L8 the
global-route estimates read setup about 0.3 ns worse than the sign-off
extraction (section 12.4), so repair spent area and power on paths with
time to spare, which a shorter period multiplies. Before the push, the
layers' values are refitted to the sign-off extraction of L8 (``make
rc-fit``), and the estimates of global routing and placement are set
against the extraction on the worst 200 endpoints at the slow corner,
before and after (``make rc-correlation``).

13.7 Expected result
--------------------

Setup at the fast grade is expected at +0.05 to +0.15 ns at the slow
corner, since repair aims at 0.05 ns over the estimates. Core paths gain
the 0.695 ns of the longer period at the standard grade, so its setup
slack is expected at +0.6 to +0.8 ns, and the reset input's maximum delay
follows the period as well. Hold is expected near release 3.0's
+0.03 ns at the fast corner, with more hold margin at the SRAM inputs.

The cell area is expected at 1,690,000 to 1,715,000 um2: synthesis at the
fast period adds about 20,000 um2, repair adds sizing, and the refitted
estimates take back part of the repair that the pessimistic ones caused.
That leaves about 24,000 um2 of the goal for repair, so the area is read
after every layout. Power at the standard grade is expected at 100.5 to
102 mW, and 113 to 114.5 mW at the fast grade.

If the fast grade is missed after three different attempts, each based
on the paths, the congestion map and the layout picture, the layout's
best period with every check passing and what limits it are listed in
``signoff/pending``, and the release goes on with the standard grade.

13.8 Result
-----------

The release layout L9 (the record of release 4.0) meets both grades. At
the standard grade it has 1,713,962 um2 of cells, 100.69 mW and +0.851 ns
of setup slack at the slow corner (run R8); at the fast grade +0.156 ns of
setup slack and 113.29 mW. Hold is +0.075 ns at the fast corner at both
grades. Every goal of section 13.1 is met, and every output port leaves
within 0.35 ns (0.318 ns at worst, on the register port). No path needed
a change of the RTL. The fast grade signs off as SIGNOFF OPEN: the
bench's counter-clear run waits at most 64 register clock edges for its
phase window, which at 5.555 ns can take about 290, so the coverage and
mutant checks, which run it, are listed, and an own run with a longer
wait stands in.

Of the fixes of section 13.3, the reset region and the SRAM lead closed
their classes as planned (the built lead is 0.69 to 0.76 ns), and the
register read closed by repair. The area did not follow the plan: the
first layout at the fast period (L9a) had 1,767,971 um2, because the
router's default sign-off aim read setup 0.56 ns worse than the
extraction and repair rebuilt 12,000 cells for it. The plain aim, which
times as sign-off does, and the refitted wire values took the area to
1,729,816 um2 (L9b), and giving slack beyond the target back as area took
it to 1,713,962 um2 (L9c, which is L9). The wire values alone moved the
estimates little (section 13.6 and the release record).
