.. ============================================================================
.. interface.rst : lufira-gcr ports, register port and register map
.. ============================================================================

=====================================
lufira-gcr ghost canceller: interface
=====================================

1 Ports
=======

Every port belongs to one interface, named by its prefix. The table lists
the ports with the clock that times them and the die edge on which each is
placed.

====================================  ====  =====  =========  ==================
Port                                  Dir   Bits   Clock      Edge
====================================  ====  =====  =========  ==================
``core_clk``                          in    1                 west
``core_rst_n``                        in    1      async      west
``sample_en``                         in    1      core_clk   west
``sample_ch0``, ``sample_ch1``        in    10     core_clk   west
``video_valid``                       out   1      core_clk   east
``video_ch0``, ``video_ch1``          out   10     core_clk   east
``reg_clk``                           in    1                 north
``reg_rst_n``                         in    1      async      north
``reg_req``, ``reg_write``            in    1      reg_clk    north
``reg_addr``                          in    8      reg_clk    north
``reg_wdata``                         in    16     reg_clk    north
``reg_ack``                           out   1      reg_clk    north
``reg_rdata``                         out   16     reg_clk    north
``scan_mode``, ``scan_en``            in    1                 west
``scan_in``                           in    16                west
``scan_out``                          out   16                east
====================================  ====  =====  =========  ==================

``sample_en`` qualifies both channels' samples in the same cycle. A sample
on ``sample_chN`` in a cycle with ``sample_en`` high appears, corrected, on
``video_chN`` exactly five cycles later, marked by ``video_valid``. Samples
carry sync tips below the ``SYNC_THRESH`` level and blanking at code 0.
Lines must be 1024 to 4000 samples long, and sync pulses 36 to 127
samples wide at the estimator's correlator (specification, section 5.4).
An estimate on narrower or wider pulses fails and leaves the taps as they
are.

In functional use ``scan_mode`` and ``scan_en`` are held at 0. In scan shift
both are 1, both clocks run at 25 MHz, and the sixteen chains shift from
``scan_in`` to ``scan_out``. Chains 0 to 14 hold ``core_clk`` flops and
chain 15 holds the ``reg_clk`` flops.

2 Register port
===============

2.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding
them stable until it sees ``reg_ack``. The block raises ``reg_ack`` with
``reg_rdata`` valid (0 for a write), the host drops ``reg_req``, and the
block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is
low. The register file runs on ``core_clk``, so the request, the
acknowledge and the held words cross between the clocks. A read or write
takes at most seven ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``,
outside a reset. A read of ``EST_RD_LO`` can take up to one video line longer.

2.2 Resets
----------

The table states what each reset does to a transfer.

==========================  ==================================================
Event                       Outcome
==========================  ==================================================
``core_rst_n`` active       No request is served. The reset clears the
                            core's alive flag, and the ``reg_clk`` side
                            learns of the reset only when that flag has
                            passed its two-flop synchronizer, so it can
                            still take an acknowledge at the first two
                            ``reg_clk`` edges after ``core_rst_n`` falls.
                            ``reg_ack`` rises at no later edge of the reset.
                            A request raised during the reset, or one in
                            flight whose acknowledge was not taken by then,
                            is served once the reset ends, with the register
                            values after reset. The reset touches no
                            ``reg_clk`` flop and not ``reg_rdata``.
acknowledge in flight at    An acknowledge taken before the reset or at the
a core reset                first two ``reg_clk`` edges after it completes
                            the transfer. A read returns the data captured
                            before the reset, which the read-data word holds
                            through the reset, and a write has been
                            performed before the reset clears the register.
                            The request level is withdrawn at the edge that
                            takes the acknowledge, and no new request is
                            accepted until ``reg_req`` has fallen, so a
                            transfer whose acknowledge is taken is never
                            served again. Any other request is served again
                            after the reset. In every case the host sees
                            exactly one acknowledge. An acknowledge is taken
                            only while the synchronized alive flag is still
                            high, so where both synchronizers change at one
                            edge the request is served again after the
                            reset. Where ``core_rst_n`` falls within the
                            setup window of a ``reg_clk`` edge, that edge
                            can count as one before the reset.
``reg_rst_n`` active        The handshake on the ``reg_clk`` side is cleared,
                            ``reg_ack`` and ``reg_rdata`` are 0, and no new
                            request is accepted. The held command words keep
                            their values, so a request that the core has
                            already seen completes as requested, and one that
                            it has not seen is not performed at all.
``reg_rst_n`` released      A new request is accepted once the core has
                            dropped the acknowledge of any earlier one.
==========================  ==================================================

Each reset must be held for at least four ``reg_clk`` cycles (148 ns). The
bound is set by the longer path that a reset must clear: a request level
reaches the core after two ``core_clk`` cycles of synchronizer (12.5 ns)
and an acknowledge level or the core's alive flag reaches the ``reg_clk``
side after two ``reg_clk`` cycles (74 ns). Four ``reg_clk`` cycles cover both
synchronizers with one cycle of margin on each side, and also cover the
two-cycle release of each reset synchronizer.

3 Register map
==============

3.1 Conventions
---------------

Addresses are 8 bits and registers 16 bits. Reads of unlisted addresses
return 0 and writes to them are ignored. Signed fields read back
sign-extended to 16 bits. Bits outside a field read 0. A field that
is narrower than 16 bits takes the low bits of a write unless a clamp is
stated. Every register returns to its reset value on ``core_rst_n``.

3.2 Global registers
--------------------

The global registers are listed below.

=======  ===================  ====  ========  ===================================
Addr     Name                 Acc   Reset     Description
=======  ===================  ====  ========  ===================================
0x00     ``ID``               RO    0x6C67    block identifier
0x01     ``CONFIG``           RO    0x0200    [15:8] revision, [3:0] ``TAPS``
0x02     ``SCRATCH``          RW    0x0000    no function
0x04     ``ECC_INJ_MASK_LO``  RW    0x0000    code bits 15:0 to invert
0x05     ``ECC_INJ_MASK_HI``  RW    0x0000    [13:0] code bits 29:16 to invert
0x06     ``ECC_INJ_CTRL``     RW    0x0000    [7:0] word, [8] channel, [15] arm
=======  ===================  ====  ========  ===================================

``CONFIG`` reads ``0x0200 + TAPS``. Its high byte is the revision of the
register map: 2 from release 2.1, and 1 in releases 1.0 to 2.0, which
have no counter clear. A bit i of ``ECC_INJ_MASK_LO`` and
``ECC_INJ_MASK_HI`` inverts bit i of the stored SRAM word (``s`` in 23:0,
``c0`` to ``c5`` in 29:24), not code position i. Writing ``ECC_INJ_CTRL``
with bit 15 set
arms an injection into the next write of that word in that channel's
estimator SRAM. Bit 15 reads 1 until the injection has been made, and
writing it 0 disarms.

3.3 Channel registers
---------------------

Each channel has the registers below, at base 0x20 for channel 0 and 0x40
for channel 1.

======  ====================  ====  ========  ======================================
Offset  Name                  Acc   Reset     Description
======  ====================  ====  ========  ======================================
0x00    ``CTRL``              RW    0x0007    [0] ``EST_EN``, [1] ``LMS_EN``,
                                              [2] ``AUTO_PLACE``
0x01    ``SYNC_THRESH``       RW    -128      [9:0] slicer level, signed code
0x02    ``SYNC_TIP``          RW    -1200     [11:0] sync tip reference, signed
                                              quarter codes
0x03    ``BLANK_END``         RW    256       [11:0] end of the LMS window, lags
0x04    ``LMS_MU``            RW    16        [7:0] LMS step, accumulator LSBs
0x05    ``LINES_PER_PASS``    RW    8         ``N``, clamped to 2 to 32
0x06    ``VI_START``          RW    2         [7:0] first eligible ``vline``,
                                              0 reads back as 1
0x07    ``VI_COUNT``          RW    16        [7:0] eligible lines per field
0x08    ``BROAD_MIN``         RW    512       [11:0] shortest broad sync run
0x09    ``PEAK_SHIFT``        RW    4         [3:0] threshold ``M >>> k``
0x0A    ``PLACE_LEN_A``       RW    255       [7:0] segment A length
0x0B    ``PLACE_LEN_B``       RW    255       [7:0] segment B length
0x0C    ``PLACE_LEN_C``       RW    255       [7:0] segment C length
0x0D    ``PLACE_USE``         RW    0         [2:0] use bits of groups A, B, C
0x0E    ``PLACE_CMD``         WO              applies the ``PLACE_LEN_*`` and
                                              ``PLACE_USE`` values written
                                              before it
0x10    ``STATUS``            RO    0         see below
0x11    ``LINE_LEN``          RO    0         [11:0] locked line length, kept
                                              after an unlock
0x12    ``SYNC_WIDTH``        RO    0         [7:0] measured sync width
0x13    ``ECC_CORR``          RC    0         corrected words, saturating
0x14    ``ECC_UNCORR``        RC    0         uncorrectable words, saturating
0x15    ``EST_DONE``          RO    0         successful estimates, saturating
0x16    ``EST_FAILED``        RO    0         failed estimates, saturating
0x17    ``MAIN_PEAK``         RO    0         ``M[23:8]`` of the last estimate
0x18    ``SEL_LEN_A``         RO    255       [7:0] last estimate's segment A
0x19    ``SEL_LEN_B``         RO    255       [7:0] last estimate's segment B
0x1A    ``SEL_LEN_C``         RO    255       [7:0] last estimate's segment C
0x1B    ``SEL_USE``           RO    0         [2:0] last estimate's use bits
0x1C    ``EST_RD_ADDR``       RW    0         [7:0] estimator word to read
0x1D    ``EST_RD_LO``         RO              reads the word, returns bits 15:0
0x1E    ``EST_RD_HI``         RO    0         bits 31:16 of the last word read
======  ====================  ====  ========  ======================================

Access RC is read, and clear on a write of any value. From release 2.1 a
write to ``ECC_CORR`` or ``ECC_UNCORR`` clears that counter of that
channel alone, and reads are unchanged. An error counted in the cycle in
which the write takes effect is kept, so the counter then reads 1. An
error counted between a read of a counter and a later clear of it is lost
with the clear, so software that needs every count reads without clearing
and takes differences. In releases 1.0 to 2.0 these counters are read-only
and the write is ignored.

``LINES_PER_PASS`` clamps the whole 16-bit written value, so 0 and 1 read
back as 2 and every value above 32 reads back as 32. ``PLACE_LEN_*`` and
``PLACE_USE`` hold the values to be placed. Reads of them return the
placement in effect, which equals them only after a ``PLACE_CMD`` or
differs after an estimate has placed the groups. ``STATUS`` holds: [0]
locked, [1] an estimate is running, [3:2] the pass being accumulated or
read (3 on the selection line), [4] the last estimate failed, [7:5] the
hold of groups A, B and C at the last sample. Bits [3:1] change with the sample that starts a
line: a read after the first sample of a line returns the line's own
running bit and pass. Release 1.0 returns them one sample late, until the
line's second sample; release 1.1 has this corrected.

3.4 Coefficients
----------------

Coefficient ``t`` of group ``g`` of channel ``c`` is at
``0x80 + 0x40 c + 0x10 g + t``, with ``g`` 0 for the near group and 1 to 3
for groups A to C, and ``t`` below ``TAPS``. It reads ``acc[19:8]``,
sign-extended, and a write of ``w`` sets the accumulator to
``w[11:0] * 256``. Addresses with ``t >= TAPS`` read 0.

4 Concurrent requests
=====================

Where requests can meet on one address or resource, the outcome is fixed
as the table gives it.

=========================================  ===================================
Requests                                   Outcome
=========================================  ===================================
Host write to a coefficient in the cycle   The host write wins. That sample's
of its LMS update                          update of that tap is lost.
Host write to a coefficient while its      The accumulator takes the value.
group is held or unused                    A held group uses it when the hold
                                           ends. An unused group contributes
                                           nothing until placed, and an
                                           estimate's placement may clear or
                                           load it.
Write to ``LINES_PER_PASS`` during an      The running estimate keeps its
estimate                                   latched ``N``. The new value is
                                           used from the next pass 0.
``PLACE_CMD`` during an estimate           Applied at the next sample. The
                                           estimate goes on, and its own
                                           placement, if applied, is compared
                                           with the host's for the hold.
``PLACE_CMD`` and an estimate's            The host placement is applied
placement at the same sample               first and the estimate's replaces
                                           it at that step.
``EST_RD_LO`` while the accumulate or the  The accumulate and the selector
selector uses the SRAM read port           keep the port. The host read waits
                                           for the first free cycle, at most
                                           one line.
``ECC_INJ_CTRL`` armed during a pass       The next write of the word, in any
                                           pass or line, carries the error.
Both channels request the selector         Channel 0 is served first. The
                                           order does not change any result.
Write to ``ECC_CORR`` or ``ECC_UNCORR``    The clear wins and the error is
in the cycle of that counter's increment   kept: the counter reads 1.
Clear of one channel's counter while the   The other channel counts as usual.
other channel counts
Clear while the counter is saturated at    The counter reads 0, or 1 with an
0xFFFF                                     error in the same cycle.
=========================================  ===================================

Register writes that change the datapath (coefficients, ``PLACE_CMD``,
``CTRL``, ``LMS_MU``, ``SYNC_TIP``) take effect at a sample that depends on
the clock crossing. A host that needs them at a known sample stops
``sample_en`` from before ``reg_req`` rises until ``reg_ack`` rises.
