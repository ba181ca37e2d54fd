.. ----------------------------------------------------------------------------
.. interface.rst  Ports, packets, registers and behaviour at the pins
.. ----------------------------------------------------------------------------

=====================================
Pilot PN Scanner: Interface and Rules
=====================================

The pilot PN scanner measures every IS-95 pilot in range. It captures the
converter's I/Q, stores snapshots, correlates them against the short PN code
at half-chip steps and reports the 16 strongest pilots to the host over a
byte-wide link. This document gives everything that is visible at the pins,
with the rules that a testbench needs to predict every report exactly.
``SLICES`` is the matched filter's slice count (section 9), fixed at 8.

1. Ports
========

The chip has 64 pads. The signal ports are listed below; the 12 core and 8
I/O supply pads are described with the floorplan.

.. table:: Signal ports

   ==================  =====  =====  ==========  ===============================================
   Port                Dir    Width  Clock       Function
   ==================  =====  =====  ==========  ===============================================
   clk                 in     1      (clock)     main clock, 117.9648 MHz
   rst_n               in     1      async       reset of the clk and adc_clk domains, active low
   host_clk            in     1      (clock)     host link clock, 50 MHz, asynchronous to clk
   host_rst_n          in     1      async       reset of the host_clk domain, active low
   host_rx_data        in     8      host_clk    received byte
   host_rx_valid       in     1      host_clk    high from the first to the last byte of a packet
   host_rx_ready       out    1      host_clk    the chip takes the byte on host_rx_data
   host_tx_data        out    8      host_clk    transmitted byte
   host_tx_valid       out    1      host_clk    high from the first to the last byte of a packet
   gps_strobe          in     1      async       GPS even-second strobe, active high
   adc_vin_i_p/_n      inout  1      analog      converter I input pair
   adc_vin_q_p/_n      inout  1      analog      converter Q input pair
   adc_vref_p/_n       inout  1      analog      converter reference
   adc_avdd            inout  2      analog      converter supply, own pads
   adc_avss            inout  2      analog      converter ground, own pads
   test_mode           in     1      static      test mode, 0 in functional use
   scan_en             in     1      clk         scan shift enable
   scan_in             in     4      clk         scan chain inputs
   scan_out            out    4      clk         scan chain outputs, 0 when test_mode is 0
   ==================  =====  =====  ==========  ===============================================

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed below. ``adc_clk`` is made inside the chip and is
visible only at the converter.

.. table:: Clocks

   ==========  =============  ==============================================================
   Clock       Period         Source and duty
   ==========  =============  ==============================================================
   clk         8.4771 ns      pad, 96 times the chip rate of 1.2288 Mcps
   adc_clk     203.45 ns      clk divided by 24, high for 12 clk cycles, runs only while
                              capture is enabled, held low in test mode
   host_clk    20 ns          pad, asynchronous to clk
   ==========  =============  ==============================================================

2.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. The minimum lengths below cover every synchronizer,
pipeline and handshake that the reset must clear.

.. table:: Reset lengths

   ==========  ===========================  ===========================================
   Reset       Minimum low time             Clears
   ==========  ===========================  ===========================================
   rst_n       8 clk cycles (67.8 ns)       every clk and adc_clk register but the
                                            converter clock register and its history,
                                            the host_clk registers of the link, stops
                                            adc_clk (below)
   host_rst_n  4 host_clk cycles (80 ns)    every host_clk register, and through a
                                            synchronizer the clk side of both link FIFOs,
                                            the packet parser and the report builder
   ==========  ===========================  ===========================================

``rst_n`` never shortens a phase of ``adc_clk``. When ``rst_n`` falls in a
low phase, ``adc_clk`` stays low. In a high phase, it falls 12 clk cycles
after its rising edge, as in normal operation. So ``adc_clk`` is low at most
12 clk cycles after ``rst_n`` falls, and stays low until capture is turned
on after the reset. From power-up ``adc_clk`` is undefined until 13 clk
cycles after ``rst_n`` first falls, with ``clk`` running, and low from then
until capture is turned on.

``host_rst_n`` never clears a clk register asynchronously. It is brought into
the clk domain through a two-stage synchronizer and used there as a
synchronous clear, so search control, the search queue, capture and the
configuration are undisturbed by it. The clk side of each link FIFO
synchronizes the other side's Gray pointer through three stages, one more
than the reset synchronizer, so the clear always takes effect no later than
the pointer jump that the reset causes.

The outcome of each reset is given below. A search that is running when
``host_rst_n`` alone is asserted runs to its end; its report is built and
sent normally unless the builder is cleared while it holds that report, in
which case the report is lost. Searches still in the queue run normally.

.. table:: Reset outcomes

   =========================  =====================================================================
   Event                      Outcome
   =========================  =====================================================================
   rst_n alone                everything is cleared: queue, searches, snapshots, configuration
                              (capture off), sample-phase counter, status counters, both link FIFOs,
                              parser and builder; a packet in flight in either direction is lost
   host_rst_n alone           link FIFOs, parser and builder are cleared; a packet in flight in either
                              direction is lost; host_tx_valid falls at once; configuration, queue,
                              running search, capture, counters and the dropped-packet count are kept
   both together              as rst_n alone
   =========================  =====================================================================

``host_rx_ready`` is low while either domain is in reset and until the RX
FIFO's clk side has left its clear. After either reset the receiver discards
bytes until it has seen ``host_rx_valid`` low at a host_clk edge after the
reset pin rises,
so a packet cut by the reset is never taken as a new one. The first packet
whose first byte arrives after that is accepted. Both resets are required
after ``test_mode`` is released.

3. Host link
============

3.1 Signalling
--------------

The link is system-synchronous on ``host_clk``. A byte moves from the host
to the chip in each host_clk cycle in which ``host_rx_valid`` and
``host_rx_ready`` are both high at the rising edge. The host holds
``host_rx_valid`` high from the first to the last byte of a packet, holding
the current byte while ``host_rx_ready`` is low, and drives it low for at
least one cycle between packets. The chip drives ``host_tx_valid`` high for
every byte of a packet in consecutive cycles, with no gap, and low for at
least one cycle between packets. The host always accepts transmitted bytes.

.. table:: Pin timing (slow corner, 10 pF load)

   ===================  ================================================
   Figure               Value
   ===================  ================================================
   input setup          valid 12 ns after the host_clk edge (8 ns before the next)
   input hold           2 ns after the host_clk edge
   output valid         within 12 ns of the host_clk edge
   output hold          0 ns
   ===================  ================================================

3.2 Packets
-----------

Every packet begins with a type byte and ends with a check byte chosen so
that the sum of all bytes of the packet, modulo 256, is zero. Multi-byte
fields are sent most significant byte first. The packets from the host are
listed below.

.. table:: Host to chip packets

   ======  =========  ======  =========================================================
   Type    Name       Length  Bytes after the type, before the check
   ======  =========  ======  =========================================================
   0x01    CONFIG     4       config[15:8], config[7:0]
   0x02    SEARCH     10      id, base[15:8], base[7:0], windows, coherent, intervals,
                              shift, reserved (sent as 0, ignored)
   0x03    STATUS     2       none
   0x04    IDENT      2       none
   ======  =========  ======  =========================================================

A packet is dropped, and the 8-bit saturating dropped-packet count in the
status reply rises by one, when its type is unknown, its length differs
from the table, or its check fails. A dropped packet gets no reply. A packet
cut by a reset is neither counted nor answered.

The packets from the chip are listed below. Entries are sent strongest
first; unused entries are all zero.

.. table:: Chip to host packets

   ======  ===========  ======  ======================================================
   Type    Name         Length  Bytes after the type, before the check
   ======  ===========  ======  ======================================================
   0x81    REPORT       119     id, stamp[23:16], stamp[15:8], stamp[7:0], entries,
                                then 16 entries of 7 bytes: offset[15:8], offset[7:0],
                                energy[23:16], energy[15:8], energy[7:0], count, phase
   0x82    REJECT       4       id, code
   0x83    STATUS       8       dropped, queue, flags, agc, pass_cycles[15:8],
                                pass_cycles[7:0]
   0x84    IDENT        5       part[15:8], part[7:0], revision
   ======  ===========  ======  ======================================================

In a REPORT, ``stamp`` is the stamp of the first snapshot that the search
used (22 bits, upper two bits 0), ``entries`` is the number of valid
entries (0 to 16), ``count`` is the entry's interval count and ``phase`` is
the sub-half-chip phase of the snapshot that held its window's last interval
(section 6.4).

.. table:: Reject codes

   ====  ==============  =======================================================
   Code  Name            Cause
   ====  ==============  =======================================================
   1     QUEUE_FULL      the search queue already holds 4 searches
   2     BAD_SETTING     windows not in 1..64, coherent not in 1..16, intervals 0,
                         or shift above 31
   3     TOO_LONG        24 x SLICES x coherent + 1023 exceeds the capture length
                         of the last CONFIG accepted
   4     SHORT_SNAPSHOT  a snapshot chosen for the search is shorter than one
                         interval (a snapshot taken at a shorter length than the
                         search was checked against); the search ends at once
                         with no REPORT
   ====  ==============  =======================================================

The STATUS reply holds the fields below.

.. table:: STATUS fields

   ===========  ====================================================================
   Field        Meaning
   ===========  ====================================================================
   dropped      dropped-packet count, saturating at 255
   queue        number of searches queued, not counting the running one
   flags        bit 0 search running (also while it waits for a snapshot), bit 1
                capture enabled, bit 2 buffer 0 holds a snapshot (from its slot's
                end until the search that used it releases it), bit 3 the same for
                buffer 1, bit 4 strobe seen (section 6.2, from release 1.2), other
                bits 0
   agc          AGC shift that the next snapshot will use (0 to 10)
   pass_cycles  longest interval, in clk cycles, between the starts of consecutive
                passes that replayed one snapshot in the last search that ended,
                with a REPORT or a REJECT code 4 (0 when it had no such pair),
                saturating at 65535
   ===========  ====================================================================

The IDENT reply names the part and its revision, which the host reads to
learn which design it talks to.

.. table:: IDENT fields

   ===========  =========  ===========================================================
   Field        Value      Meaning
   ===========  =========  ===========================================================
   part         0x5053     part number, fixed in the design
   revision     0x20       revision of the layout, set by metal alone (0x11 in release 1.1,
                           0x12 in release 1.2, 0x20 in release 2.0)
   ===========  =========  ===========================================================

The revision changes with every release that changes the layout, a change
of metal alone included. Its check byte is formed from the bytes as sent,
so it stays right for any revision (0xB9 with revision 0x20). Apart from
these two bytes of IDENT, release 2.0 behaves at the pins as release 1.2 in
every cycle. IDENT has no effect on searches,
configuration, capture or the status counters.

An IDENT meets the link's faults and resets as any other packet does. The
outcomes below follow from the rules of sections 2.2 and 3.2.

.. table:: IDENT outcomes

   ==============================================  ===========================================================
   Event                                           Outcome
   ==============================================  ===========================================================
   length other than 2, or a failing check          dropped and counted, no reply
   rst_n alone while the packet is received         neither counted nor answered; the count restarts at 0
   host_rst_n alone while the packet is received    neither counted nor answered; the count is kept
   rst_n or host_rst_n alone while the reply is     the reply is lost; with host_rst_n, host_tx_valid falls at
   built or sent                                    once; no later reply repeats it
   host_rx_valid low at the first host_clk edge     held by the host until host_rx_ready rises, then taken and
   after either reset pin rises, high from the      answered as usual
   next cycle on
   host_rx_valid high at every host_clk edge        discarded to its end as a packet cut by the reset; neither
   after either reset pin rises                     counted nor answered
   ==============================================  ===========================================================

3.3 Order of replies
--------------------

Replies leave in the order in which their causes occurred: a REJECT,
STATUS or IDENT in the order of the packets that caused them, and a REPORT
when its search ends. IDENT follows every rule below that is given for
STATUS. The parser handles one packet at a time. While a reply of the
parser cannot be handed to the builder, the parser stops reading the RX
FIFO, which fills and lowers ``host_rx_ready``; no packet is ever lost to
back pressure. A REPORT that is waiting goes ahead of a parser reply that
arises later; when both arise in one cycle the order is free (the chip
sends the parser's reply first). A packet that is complete in the RX FIFO
when host_rst_n falls may still take effect in the two or three clk cycles
before the clear; the order of the two is free. A search end that finds
the builder busy or in its clear waits for it, and
the next search does not start until the previous search's entries have
been handed over.

4. Configuration
================

The CONFIG packet writes the 16-bit capture configuration below. Reset
value is 0x0000. A new value is taken by capture at the next snapshot
boundary (section 6.5), never inside a snapshot, and the first edge of
``adc_clk`` after capture is turned on is such a boundary. Two cases act at
once: a configuration that clears enable, and any configuration written
while capture is off. Search settings travel in each SEARCH packet and are
copied into the queue with it.

.. table:: Capture configuration

   ======  ==========  =====================================================
   Bits    Field       Meaning
   ======  ==========  =====================================================
   0       enable      capture on; off stops adc_clk and discards a snapshot
                       in progress
   1       agc_auto    1: the AGC adjusts the shift after each snapshot;
                       0: the shift is agc_shift
   5:2     agc_shift   shift for manual mode and starting value for automatic
                       mode, 0 to 10 (11 to 15 act as 10)
   8:6     length      capture length = 1,536 + 512 x length samples, 0 to 5
                       (6 and 7 act as 5)
   15:9    (reserved)  written as 0, ignored
   ======  ==========  =====================================================

5. PN codes
===========

The short codes are the IS-95 pilot codes. With bits i(n) and q(n) they
follow the recurrences below, each of period 32,767.

.. code-block:: text

   i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2)
   q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^ q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3)

Each sequence holds one run of 14 zeros. A zero is inserted after that run
to make the period 32,768 chips. Chip 0 of each code is the chip that
follows the inserted zero (always a one), so chips 32,753 to 32,767 are
the 15 zeros and chip 32,767 is the inserted zero. Chip numbers are taken modulo
32,768. A chip bit 0 stands for +1 and a bit 1 for -1.

6. Capture
==========

6.1 Converter data
------------------

The converter gives 10-bit two's complement I and Q, valid 6 ns after each
rising edge of ``adc_clk`` and held until 1 ns after the next. The value that
follows edge j is called converter sample a(j); it is the signal at edge j.

6.2 Sample-phase counter
------------------------

A free-running 22-bit counter counts clk cycles modulo 3,145,728 (48 x 65,536,
one PN period). It reads 0 after the second clk edge after ``rst_n`` rises.
``gps_strobe`` is high for at least two clk cycles, and low for at least two
between strobes. It enters through a two-stage synchronizer; if
``gps_strobe`` is first seen high at clk edge e, the counter reads 0 after
edge e+2 and n after edge e+2+n. When the strobe finds the counter already
at 0 nothing changes; otherwise the phase has jumped. The counter runs in
every state but reset, and is not gated with capture.

The ``strobe seen`` flag (STATUS flags bit 4) tells the host that a strobe
has arrived since it last read the flag. It is set at every clk edge at
which the counter takes a strobe, that is at edge e+2 above, whether the
counter was at 0 or not. It is cleared at the clk edge at which the report
builder takes a STATUS reply into its frame (the take), and that reply
carries the value that the flag held just before the take. When the
counter takes a strobe at the same edge as the take, the reply carries the
old value and the flag reads 1 after the edge, so no strobe is missed by
the next STATUS. A take happens only while the builder is idle and out of
its clear, so no other event clears the flag.

The flag is a clk register. It is cleared by ``rst_n`` and kept by
``host_rst_n``. It is set as described above while capture is off, since
the counter runs in every state but reset. The clk domain leaves reset at
the second clk edge after ``rst_n`` rises, and a strobe that is high then is
taken as a rising edge, as by the counter, so the flag reads 1 after the
fifth clk edge after ``rst_n`` rises when ``gps_strobe`` is held high
through the release. In
``test_mode`` the flag follows the same rule while ``scan_en`` is low; in
scan shift it is a flip-flop of a scan chain, and its value after test mode is
undefined until ``rst_n``, which test mode requires anyway.

The outcomes below follow from these rules and those of sections 2.2 and
3.2.

.. table:: Strobe seen outcomes

   ==============================================  ==========================================================
   Event                                           Outcome
   ==============================================  ==========================================================
   strobe taken in the cycle before the take       the reply carries 1, the flag reads 0 after the take
   strobe taken at the take's edge                 the reply carries the flag's old value, the flag reads 1
   strobe taken in the cycle after the take        the reply carries the flag's old value, the flag reads 1
   two STATUS in a row, no strobe between          the second reply carries 0
   rst_n alone, or both resets                     the flag is 0 after the reset; a reply in flight is lost
   host_rst_n alone, no reply taken                the flag is kept; a STATUS being received is not answered
                                                   and does not clear it
   host_rst_n alone after the take and before      the reply is lost and so is the 1 that it carried; the
   the host_clk edge that sends the reply's        flag stays cleared, and the host never sees that strobe
   check byte
   STATUS whose first byte is the first that the   answered as usual; after rst_n its flag reads 0 unless a
   link takes after either reset (section 2.2)     strobe was taken since the reset
   ==============================================  ==========================================================

A host that must see every strobe therefore reads STATUS again after a
``host_rst_n`` alone, and takes a 0 there as no strobe seen since the lost
reply was taken, not since the last reply that it received.

6.3 Decimation and AGC
----------------------

Converter samples are taken in pairs. Sample n of a snapshot is
d(n) = a(j0+2n) + a(j0+2n+1) for I and for Q, where j0 is the snapshot's
first converter edge. With the snapshot's shift s it is stored as
v = sat7(floor(d / 2^s)), where sat7 limits to -7..+7, packed as one byte
{Q[3:0], I[3:0]}. Eight samples form one 64-bit buffer word, sample 8w+b in
bits 8b+7 to 8b of word w.

In automatic mode the shift for the next snapshot follows from the
snapshot just taken. Of its 2 x L parts (I and Q of every sample, L the
length), ``over`` counts parts with floor(d / 2^s) outside -7..+7 and
``small`` counts parts with a magnitude of v below 2. If over > L / 8 and s < 10, the
shift rises by 1. Otherwise, if small > L and s > 0, it falls by 1. A
discarded snapshot leaves the shift unchanged. A CONFIG equal in effect to
the configuration in force (agc_shift 11 to 15 as 10, length 6 and 7 as 5)
changes nothing. A configuration that differs from it and has agc_auto set
loads agc_shift as the starting value when it is taken, and the snapshot
that ends at that boundary then makes no step.
Whenever a configuration is taken, in either mode, the shift that STATUS
reports as ``agc`` becomes its agc_shift (limited to 10), so after a CONFIG
written with capture off STATUS reads it at once.

6.4 Stamps and phase
--------------------

A snapshot's stamp is the sample-phase counter value after the clk edge at
which ``adc_clk`` rises for its first converter sample a(j0). The half-chip
phase of sample 0 is p0 = floor((stamp + 24) / 48) modulo 65,536, and the
snapshot's ``phase`` is (stamp + 24) modulo 48, so sample n lies
48 x p0 + phase - 24 + 48 x n clk cycles after the counter's zero.

6.5 Snapshots
-------------

When capture is turned on, ``adc_clk`` starts with its first rising edge at
the first clk edge at which the sample-phase counter is a multiple of 48.
Snapshots are taken on a fixed grid of back-to-back slots of L samples
(2 x L converter edges), the first beginning at that first edge, and slots
alternate between buffer 0 and buffer 1. A slot fills its buffer only when
that buffer is free at the slot's first edge; otherwise the slot is skipped.
A slot is discarded, and its buffer stays free, when the sample-phase
counter jumps during it or at the edge that ends it, or when capture is
turned off. A jump at the edge that ends one slot and begins the next leaves
the next slot in place, with stamp 0. A new capture configuration is taken
at a slot boundary, and a length that differs in effect starts the grid
afresh at that boundary with buffer 0. A buffer holds its snapshot, with its
stamp, length and phase, until the search that used it releases it.

7. Searches
===========

7.1 Settings and queue
----------------------

A SEARCH carries the fields below, and the queue holds up to 4 searches,
each with its own copy. They run in the order in which they were accepted.

.. table:: Search settings

   =========  ======  ====================================================
   Field      Range   Meaning
   =========  ======  ====================================================
   id         any     returned in the REPORT or REJECT
   base       any     first offset B, in half chips
   windows    1..64   W, windows of 1,024 offsets, offset B to
                      B + 1,024 W - 1 (modulo 65,536)
   coherent   1..16   M, segments added coherently
   intervals  1..255  K, intervals added noncoherently
   shift      0..31   energy shift
   =========  ======  ====================================================

A search is checked when parsed: settings (code 2), then the capture length
of the configuration register, that is the last CONFIG accepted (code 3),
then room in the queue (code 1). The queue holds 4 waiting searches beside
the running one. One interval needs
span = 24 x SLICES x M + 1,023 samples, so at 4,096 samples M is at most 16
with 8 slices.

7.2 Snapshots, intervals and windows
------------------------------------

A snapshot of L samples holds P = floor(L / span) intervals, at samples
i x span for i = 0 to P-1. If K is at most P, the whole search uses one
snapshot: every window replays the same K intervals of it. Otherwise each
window uses ceil(K / P) snapshots in turn, interval k of the window on its
snapshot floor(k / P) at slot i = k mod P, and releases each snapshot after
its last interval; the next window starts on the next snapshot. Snapshots
are taken oldest first from those ready. Each snapshot is checked against
the span before its first pass; one that is too short ends the search with
REJECT code 4 and releases every buffer that the search holds. The REJECT
is sent once the passes already started have drained, and the sorter's
list is discarded. Each snapshot of a search uses its own P; whether the
whole search uses one snapshot is decided on its first snapshot.

7.3 Passes
----------

For window w with first offset h0 = B + 1,024 w (modulo 65,536), an interval
at sample b of a snapshot with half-chip phase p0 starts at sample
n0 = b + e, where e = (p0 + b - h0) mod 2, and chip
c0 = ((p0 + n0 - h0) mod 65,536) / 2. Segment m (0 to M-1) is one pass: it
replays 24 x SLICES + 1,022 samples from sample n0 + 24 x SLICES x m against
the 12 x SLICES chips from chip c0 + 12 x SLICES x m. Correlation k of the
pass (k = 0 to 1,023), from samples x(n) of the pass and chips c(j), is

.. code-block:: text

   I(k) = sum over j of  cI(j) xI(k+2j) + cQ(j) xQ(k+2j)
   Q(k) = sum over j of  cI(j) xQ(k+2j) - cQ(j) xI(k+2j)      j = 0 .. 12 SLICES - 1

and belongs to offset h0 + k. Passes run in the order window, interval,
segment. A pilot whose code reaches the converter d half chips late (chip
floor((t - d) / 2) at half-chip time t) peaks at offset d or d + 1.

7.4 Accumulation
----------------

Coherent sums are 16-bit I and Q: segment 0 writes I(k) and Q(k), later
segments add to them. On the last segment the energy is
e = min((I^2 + Q^2) >> shift, 2^24 - 1). On interval 0 the energy store takes
e with count 1; on later intervals it takes min(E + e, 2^24 - 1) with the
count increased by 1. The energies of the last interval go to the sorter in
offset order.

8. Sorter and report
====================

The sorter sees the final energies of a search in offset order across all
its windows. Offset h is a peak when E(h) is at least E(h-1) and greater
than E(h+1). Offsets outside the search (before B and after its last
offset) count as energy 0, even when the search covers the whole period;
the last offset of one window and the first of the next are neighbours.

Peaks enter a list of 16 entries kept in falling energy order. A new peak
goes below every entry of equal or greater energy, so an entry already held
wins a tie. When the list is full, a peak whose energy is not greater than
the last entry's is dropped, and otherwise the last entry falls out. The
REPORT lists the entries in list order with their offset, energy, interval
count and the phase of the snapshot that held the window's last interval.
The list is cleared for the next search when the REPORT's entries are
handed to the builder.

9. Timing figures
=================

The figures below are guaranteed at 8 slices. One correlation is produced
per clk cycle within a pass.

.. table:: Timing figures

   =============================  ===================================================
   Figure                         Value
   =============================  ===================================================
   samples per pass               24 x SLICES + 1,022 = 1,214
   pass start to pass start       at most 1,300 clk cycles on one snapshot
   reply to STATUS, IDENT or      its first byte at most 200 clk cycles after the
   REJECT                         packet's last byte has been taken, with the
                                  builder idle
   =============================  ===================================================

10. Test mode
=============

With ``test_mode`` high every clock branch runs from ``clk``, every clock
gate is enabled, every asynchronous reset comes straight from ``rst_n``,
every memory is disabled, ``adc_clk`` at the converter is held low and four
scan chains run from ``scan_in`` to ``scan_out`` while ``scan_en`` is high.
With ``test_mode`` low, ``scan_out`` is 0.
