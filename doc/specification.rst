.. ----------------------------------------------------------------------------
.. specification.rst  Architecture, floorplan, clocking, power and test
.. ----------------------------------------------------------------------------

=================================
Pilot PN Scanner: Specification
=================================

1. Design
=========

1.1 Function
------------

The pilot PN scanner is a full chip in IHP SG13G2 that searches the IS-95
short PN code for every pilot in range. It captures the dual converter's I/Q,
stores snapshots of up to 4,096 samples in ping-pong buffers, and replays a snapshot
through a segmented matched filter at one sample per cycle. Each correlation
is added coherently over segments and noncoherently over intervals, and the
16 strongest offsets are reported to the host over a byte-wide link. All
behaviour at the pins, with the packet formats and the rules that predict a
report exactly, is given in *Pilot PN Scanner: Interface and Rules*. This
document describes how the chip is built to meet it.

The standard cells, I/O cells and SRAM macros are the kit's own. The
converter is a black box from another team, placed as an abstract (section 7.4).

1.2 Units
---------

The units are listed below in data-flow order. Every unit is one
SystemVerilog module, and SRAMs, clock gates, clock muxes and synchronizers
sit behind wrappers of their own. The clock names are those of section 4.

.. table:: Units

   ==============  ====================  ================  ================================================
   Unit            Module                Clock             Function
   ==============  ====================  ================  ================================================
   Converter       ``dual_adc``          ``adc_clk``       10-bit I and Q at 4 samples per chip (black box)
   Capture         ``capture``           ``adc_clk``,      boundary registers, decimation to 2 samples per
                                         ``clk_capture``,  chip, AGC to 4-bit I/Q, snapshot stamp, packing
                                         ``clk_control``   of 8 samples per word
   Sample buffers  ``sample_buffer`` x2  ``clk_control``   ping-pong snapshots, one filled while the other
                                                           is replayed
   Replay          ``replay``            ``clk_search``    one sample per cycle into the filter from any
                                                           start sample, with the pass-start tag
   PN generator    ``pn_generator``      ``clk_pn``        I and Q short codes, jump to any offset, next
                                                           segment into the filter's shadow code
   Matched filter  ``matched_filter``    ``clk_search``    ``SLICES`` slices of 12 chips, systolic partial
                                                           sum, one correlation per cycle (hardened)
   Accumulator     ``accumulator``       ``clk_search``    coherent adder over four partial-sum banks,
                                                           squared magnitude, noncoherent adder over two
                                                           energy stores
   Sorter          ``sorter``            ``clk_search``    local-peak test, 16 entries, one
                                                           compare-and-insert per cycle
   Search control  ``search_control``    ``clk_core``,     search queue, snapshot choice, pass sequencing,
                                         ``clk_control``   clock enables
   Packet unit     ``packet_unit``       ``clk_host``,     link FIFOs across clocks, parser, report
                                         ``clk_link``,     builder, capture configuration
                                         ``clk_core``,
                                         ``clk_control``
   Clocks, resets  ``clock_reset``       all               sample-phase counter, strobe synchronizer,
                                                           converter divider, gates, test muxes, reset
                                                           synchronizers
   ==============  ====================  ================  ================================================

1.3 Sizing parameter
--------------------

``SLICES`` sets the matched filter's length and with it most of the chip's
size. Correlation length is 12 x ``SLICES`` chips. Eight slices are planned,
giving 96-chip correlations and a chip of about 30,000 cells with nearly half
of them in the filter. Six to ten slices are accepted after trial synthesis.
The value is fixed at 8, and every module that needs it takes it as a
parameter default that the top never overrides.

2. Pipeline
===========

2.1 Number formats
------------------

Samples are 4-bit two's complement I and Q within plus or minus 7, packed as
one {Q, I} byte, eight to a 64-bit buffer word. Offsets are counted in half
chips with 16 bits, 65,536 to the PN period, and a window is 1,024
consecutive offsets. One half chip lasts 48 ``clk`` cycles and one converter
sample 24, so a decimated sample arrives every 48 cycles.

The widths below follow from the sample range. Each bound is the sum of the
largest terms, so no stage can overflow.

.. table:: Widths along the data path

   =======================  ================================  ===================  =======
   Quantity                 Largest magnitude                 At 8 (10) slices     Bits
   =======================  ================================  ===================  =======
   slice tree sum           12 chips x 2 products x 7         168                  9
   correlation I or Q       12 x ``SLICES`` x 2 x 7           1,344 (1,680)        12
   coherent sum I or Q      M x correlation, M at most 16     21,504 (20,160)      16
                            (12 at 10 slices)
   I^2 + Q^2                2 x coherent sum squared          9.25 (8.13) x 10^8   30
   energy after shift       saturated                         2^24 - 1             24
   interval count           K at most 255                     255                  8
   =======================  ================================  ===================  =======

2.2 Replay and PN generator
---------------------------

Replay reads one 64-bit word from the buffer that holds the snapshot and
unpacks it to one sample per cycle, starting at any sample index. A pass
replays 24 x ``SLICES`` + 1,022 samples, and the first sample of each pass
carries the pass-start tag. The next pass's samples follow the last sample of
the current one. Replay lets a tag enter only after the PN generator reports
that the next segment's code is complete in the filter's shadow registers.

The PN generator keeps the I and Q short-code states. It jumps to the first
chip of the next segment by squaring, which takes a few tens of cycles, and
shifts that segment's 12 x ``SLICES`` chips into the shadow registers during
the current pass. The shadow is refilled only after the current pass's tag has
left the filter, so every correlation of a pass sees one code.

2.3 Matched filter
------------------

The filter is a direct-form systolic array. Each slice holds 25 samples of
the delay line, its 12 chips of active I and Q code, and 12 chips of shadow
code. Taps sit on the even positions 0 to 22, which are the on-time half-chip
positions. Position 23 is the half chip between slices and position 24 is one
register of skew, which matches the one cycle that the partial sum spends in
each slice.

A slice forms its 24 despread products (sample times conjugate code), sums
them in a tree and registers the tree sum. In the next cycle it adds the
partial sum from the slice before and registers the result. That add is a
single cycle in every slice, because the partial sum must keep pace with the
samples. Every connection in the filter runs between neighbouring slices: the
delay line, the partial sum, the tag and the shadow code chain. The
correlation leaves the last slice as 12-bit signed I and Q.

The pass-start tag moves down the delay line with the first sample of its
pass. Each slice copies its shadow code into its active code as the tag
enters it, so the code swap moves slice to slice in step with the samples.
The tag leaves with offset 0 of the pass as ``corr_start``, and
``corr_valid`` is high for exactly 1,024 cycles from there. Correlation
validity and the accumulator's handling of each pass follow the tag, never
search control's current state. Every port of the filter is registered.

Offset 0 of a pass leaves the filter 25 x ``SLICES`` + 2 cycles after its
tag is at the ``sample_start`` pin, which is 202 cycles at 8 slices, and
offset k leaves k cycles later. The shadow code may be shifted from the
cycle after ``corr_start`` has left until the cycle before the next tag
enters, so the PN generator has about 1,000 cycles for its jump and the
96 shifts of the next segment.

2.4 Pass budget
---------------

A pass correlates one segment against 1,024 offsets and needs
24 x ``SLICES`` + 1,022 samples at one sample per cycle. The filter and the
accumulator drain the end of a pass while the next pass fills, so the pass
rate is set by the samples alone plus the time replay needs to restart. The
budget below holds a pass within 1,300 cycles. The drain gap is the number of
cycles between offset 1,023 of one pass and offset 0 of the next when passes
run back to back, and it keeps the passes apart in the accumulator.

.. table:: Pass budget

   ==========  ==============  ============  ===================  ===========  ===================
   ``SLICES``  Correlation     Samples per   Restart allowance    Drain gap    Largest M at 4,096
               length (chips)  pass          in 1,300 cycles      (cycles)     samples
   ==========  ==============  ============  ===================  ===========  ===================
   8           96              1,214         86                   190          16
   10          120             1,262         38                   238          12
   ==========  ==============  ============  ===================  ===========  ===================

Segment m of an interval starts 24 x ``SLICES`` x m samples after the
interval's first sample, so an interval spans 24 x ``SLICES`` x M + 1,023
samples. The largest M is therefore floor((L - 1,023) / (24 x ``SLICES``))
for a capture length L. A search that breaks the limit is rejected as the
interface document states in section 7.1.

2.5 Accumulator
---------------

The accumulator takes each correlation from the partition's output
registers and pops one pass descriptor from search control at each
``corr_start``. The descriptor says whether the pass is the first or last
segment, the first or last interval, and the first or last window, and it
carries the energy shift, the window's first offset and the snapshot phase.

Coherent sums are kept in four two-port banks. Offset k uses bank k[1:0] at
word k[9:2], so consecutive offsets take the banks in turn. Port A reads and
port B writes. On segment 0 the correlation is written and the bank is not
read. On a later segment the stored sum is read, the correlation is added,
and the sum is written back a fixed number of cycles after its read. With
M = 1 the first segment is also the last, and the correlation goes straight
to the energy path.

On the last segment the accumulator forms I^2 + Q^2 in a multiplier
pipelined over two or three stages, shifts it by the descriptor's energy
shift and saturates it to 24 bits. Energies are kept in two single-port
stores. Offset k uses store k[0] at word k[9:1], so each store receives one
offset every second cycle. Each store reads on the cycles of one parity and
writes on the other, so the read-to-write latency of the read-modify-write is
odd. It is at least 3, since the read data is registered in the wrapper and
valid two cycles after the read, and the sum must be registered before it
drives the macro. On interval 0 the energy is written with a count of 1 and
nothing is read. On later intervals the stored energy is read and the sum is
written, saturated at 2^24 - 1, with the count increased by 1. On the last
interval each final energy also goes to the sorter, one per cycle in offset
order. With K = 1 interval 0 is also the last.

The schedules avoid the hazards listed below by construction.

.. table:: Accumulator hazards

   ===========================================  =================================================
   Hazard                                       Why it cannot occur
   ===========================================  =================================================
   read and write of one bank word in one       a word is read once and written once per pass,
   cycle                                        and read again only in the next pass, at least
                                                1,214 cycles later
   read and write of one energy store in one    reads and writes of a store fall on opposite
   cycle                                        cycle parities, because the latency is odd
   a sum read before its previous write lands   the read-to-write latency is a few cycles, far
                                                below the 1,214 cycles between passes
   the end of one pass handled as the next      handling follows the descriptor popped at the
                                                tag, and passes are at least 190 cycles apart
   energy wrapping after many intervals         the noncoherent add saturates at 2^24 - 1
   ===========================================  =================================================

2.6 Sorter
----------

The sorter sees the final energies of a search in offset order. It keeps
the previous and current energies and decides whether the current offset is a
peak when the next one arrives, or at the search's last offset, where the
missing neighbour counts as 0. The last offset of one window and the first of
the next are neighbours, so the held energies survive the gap between
windows. Two peaks are never adjacent, since a peak is greater than its
successor.

A peak is compared with all 16 entries in one cycle and inserted below every
entry of equal or greater energy. The entries below it move down by one, and
the last entry falls out when the list is full. The compare and the insert
take one cycle together, because each insert must see the result of the one
before. Each new energy therefore fans out to all 16 comparators. The
sorter sits beside the energy channel, where the final energies leave the
stores. After the last insert of a search the sorter signals the end of the
search, and the report builder reads the entries through an index port. The list is cleared
when the builder has taken them, and search control starts no later search
before that.

2.7 Search time
---------------

A snapshot of L samples holds P = floor(L / span) intervals, where the span
is 24 x ``SLICES`` x M + 1,023 samples. When K is at most P, the search
runs W x K x M passes back to back on one snapshot, at most 1,300 cycles each,
after the first ready snapshot is taken. When K exceeds P, each window needs
ceil(K / P) snapshots. Capture fills one buffer per slot of 48 x L cycles
while the other is replayed, and the passes on one snapshot take far less
than a slot, so such a search is paced by capture and takes about
48 x L x W x ceil(K / P) cycles. A 4,096-sample snapshot takes 196,608 cycles
(1.667 ms), so a search with M = 16 and K = 3 over one window takes about
5 ms. ``pass_cycles`` in the status reply measures only passes on one
snapshot and never includes the wait for capture.

3. Memories
===========

3.1 Macros
----------

All eight memories are kit macros, listed below with their use and
addressing. Every macro sits at the top level of the chip inside its wrapper,
which registers the read data. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are held inactive, and every memory is disabled while ``test_mode``
is high.

.. table:: Memory macros

   ======================  ================================  =========  ===========================  ==============================
   Instances               Macro                             Words      Use                          Addressing
   ======================  ================================  =========  ===========================  ==============================
   ``u_sample_buffer0``,   RM_IHPSG13_1P_512x64_c2_bm_bist   512 x 64   snapshots of up to 4,096     word = sample index / 8
   ``u_sample_buffer1``                                                 samples
   ``u_psum_bank0`` to     RM_IHPSG13_2P_256x32_c2_bm_bist   256 x 32   coherent sums {I, Q},        bank = offset[1:0],
   ``u_psum_bank3``                                                     16 bits each                 word = offset[9:2],
                                                                                                     port A reads, port B writes
   ``u_energy_store0``,    RM_IHPSG13_1P_512x32_c2_bm_bist   512 x 32   {count[7:0], energy[23:0]}   store = offset[0],
   ``u_energy_store1``                                                                               word = offset[9:1]
   ======================  ================================  =========  ===========================  ==============================

The sample buffers run on ``clk_control``, because capture writes one while
replay reads the other, and the control gate is open whenever either side
accesses them. Their chip enables are low whenever neither side accesses
them. The banks and stores run on ``clk_search``.

3.2 Registered reads
--------------------

The kit's clock-to-output at the slow corner leaves little of the cycle
after a read. The slack below is the period of 8.477 ns less the setup
uncertainty of 0.25 ns and the macro's clock-to-output raised by the 5% late
derate. The receiving flip-flop's setup time, about 0.2 ns at the slow
corner, comes out of this slack too.

.. table:: Read slack at the slow corner

   ================================  =================  ==================  ====================
   Macro                             Clock-to-output    With 5% derate      Slack before setup
   ================================  =================  ==================  ====================
   RM_IHPSG13_1P_512x64_c2_bm_bist   6.42 ns            6.74 ns             1.49 ns
   RM_IHPSG13_1P_512x32_c2_bm_bist   6.38 ns            6.70 ns             1.53 ns
   RM_IHPSG13_2P_256x32_c2_bm_bist   5.25 ns            5.51 ns             2.71 ns
   ================================  =================  ==================  ====================

About 1.3 ns remains after a single-port macro for wire and logic, which is
too little for any arithmetic or for a long route to the unit that uses the
data. Every read output
therefore goes straight into a register in its wrapper, with no logic before
it, and that register is placed at the macro's pins. The two-port banks have
more slack but are registered in the same way, so that every memory has a
read latency of two cycles and the accumulator's schedules of section 2.5
hold for every bank and store alike.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The clocks are listed below. The pin-level periods and duty are those of
the interface document, section 2.1. Uncertainty is 0.25 ns for setup and
50 ps for hold on every clock.

.. table:: Clocks

   ===============  ======================================  =============  ================================================
   Clock            Source                                  Period         Use
   ===============  ======================================  =============  ================================================
   ``clk``          pad ``clk``                             8.4771 ns      main clock, 96 times the chip rate
   ``clk_core``     ``clk``, ungated                        8.4771 ns      the always-on registers of section 4.2
   ``clk_control``  gate on ``clk``                         8.4771 ns      packet unit's clk side, search control's queue
                                                                           and search registers, capture's clk side,
                                                                           sample buffers
   ``clk_search``   gate on ``clk``                         8.4771 ns      replay, matched filter, accumulator, sorter,
                                                                           banks and stores
   ``clk_capture``  gate on ``clk``                         8.4771 ns      capture pipeline and the converter divider
   ``clk_pn``       gate on ``clk``                         8.4771 ns      PN generator
   ``adc_clk``      divide-by-24 of ``clk_capture``         203.45 ns      converter and capture boundary registers
   ``clk_host``     pad ``host_clk`` through the test mux   20 ns          the host side's always-on registers,
                                                                           asynchronous
   ``clk_link``     gate on ``clk_host``                    20 ns          the rest of the host side of the packet unit
   ``clk`` (shift)  pad ``clk``                             40 ns          scan shift at 25 MHz in every branch
   ===============  ======================================  =============  ================================================

``adc_clk`` comes from a register in ``clock_reset`` through one kit cell
with a fixed instance name, and is declared there as a generated clock of
``clk`` divided by 24. It is high for 12 ``clk`` cycles and low for 12, and
it starts at a phase count that is a multiple of 48. The converter has no
reset, so the core reset must not shorten a phase. The register
(``adc_clk_q``) is therefore not reset: it rises with the divider and falls
12 edges after that rise, which it reads from a 12-stage history of the
divider that the reset does not clear either. A reset in a high phase clears
the divider at once, but ``adc_clk`` still falls only 12 ``clk`` cycles
after its rise and then stays low. The history fills with the divider's
reset value within 12 edges, which brings ``adc_clk_q`` to a known low after
power-up. Because it is a
generated clock of ``clk``, the capture boundary registers hand each sample to
``clk_capture`` registers as a synchronous transfer at a fixed divider phase.
The converter's data window is timed against the converter's Liberty view
(section 7.4 and *Pilot PN Scanner: Integration Notes*, section 1.5).

4.2 Clock gating
----------------

Idle standard-cell power must be at most 15% of its value during sustained
search, and at most 3.0 mW from release 2.0 on (section 12), because
handheld scanners idle on battery. The clock is therefore gated at the root
by five gates. Each is the kit's latch-based gate ``sg13g2_slgcp_1`` inside
the ``clock_gate`` wrapper, with its test-enable input driven by
``test_mode``, so every branch runs in test mode. The gates, what they clock
and when they pass an edge are listed below.

.. table:: Root clock gates

   ==================  ============  ===============  ================================  ======================================
   Gate                Input         Output           Clocks                            Open while
   ==================  ============  ===============  ================================  ======================================
   ``u_search_gate``   ``clk``       ``clk_search``   replay, partition, accumulator,   a search is queued, running or
                                                      sorter, banks and stores          draining, or the core reset is low
   ``u_pn_gate``       ``clk``       ``clk_pn``       PN generator                      the generator has a pass to load or
                                                                                        shift, or the core reset is low
   ``u_capture_gate``  ``clk``       ``clk_capture``  capture pipeline, divider         capture is on, the divider is
                                                                                        finishing its period or ``adc_clk_q``
                                                                                        is high, or the core reset is low
   ``u_control_gate``  ``clk``       ``clk_control``  parser, report builder, clk side  the next edge can change one of its
                                                      of both FIFOs, search control's   registers (table below), a byte waits
                                                      queue and search registers,       in the receive FIFO, ``host_clear``
                                                      capture's clk side registers,     is high, the core reset is low, and
                                                      both sample buffers               for three edges after a reset or clear
   ``u_host_gate``     ``host_clk``  ``clk_link``     receiver's skid, receive FIFO     the next edge can change one of its
                                                      write side, transmit FIFO read    registers (table below), a byte waits
                                                      side, link transmitter            in the transmit FIFO, the host side's
                                                                                        reset is low, and for three edges
                                                                                        after it
   ==================  ============  ===============  ================================  ======================================

The search, PN and capture gates' enables rise one cycle before the first
action of the logic that they clock. The partition's clock comes from the
search gate.

The registers that stay on the ungated branches ``clk_core`` and ``clk_host``
are listed below. Everything else is behind a gate.

.. table:: Always-on registers

   ==========================  =====================================================================
   Unit                        Registers
   ==========================  =====================================================================
   ``clock_reset``             sample-phase counter and modulo-48 count, strobe synchronizer and
                               edge register, reset synchronizers, ``host_clear`` synchronizer,
                               gate enable registers and their reset windows
   ``report_builder``          "strobe seen" flag
   ``packet_parser``           ``link_open``
   ``link_receiver``           ``link_open`` synchronizer, input register (``valid`` history,
                               ``armed``, taken byte), ``host_rx_ready``
   ``async_fifo`` (both)       pointer synchronizers on each side
   ``search_control``          state, queue count, search and PN gate enables
   ==========================  =====================================================================

The control and host gates' enables are registered at the clock centre. Each
enable register takes, at every edge, the OR of the next-state activity of
the registers that its gate clocks, outgoing pulses included, so that it is
high in the cycle before every edge at which one of them would change. A term
that looks at a register one edge late would lose the first byte of a packet
to an idle chip, or leave a push set and run a search twice. The terms are
listed below. Each is the condition under which some register of the unit
can change at the edge after next, read from values of the current cycle.

.. table:: Next-state activity terms

   ==================  ==============================================================================
   Unit                Term
   ==================  ==============================================================================
   parser              state other than RECEIVE, or a byte read in this cycle
   report builder      busy, a report requested, or a reply waiting
   search control      state other than IDLE, a queued search, a push, a buffer held, a sorter clear,
                       a pass in the slot or its tag in the filter, a pass start or end, a buffer
                       release, or the search gate's enable on
   capture             capture on, a configuration that differs from the one in force, the divider's
                       first cycle, a snapshot close, an active slot, or a buffer write
   sample buffers      a write, a read, or read data due in the next cycle
   divider             running
   link receiver       a byte taken at this edge or at the last
   link transmitter    ``host_tx_valid`` high or a byte read in this cycle
   ==================  ==============================================================================

Three terms come from synchronizer outputs, whose next-state values would be
the synchronizers' first stages: a byte waiting in the receive FIFO by its
synchronized write pointer, ``host_clear``, and a byte waiting in the
transmit FIFO. They, and the resets, drive the gates' enables directly,
without the register. Each gate stays open for three edges after its
resets and, for the control gate, after ``host_clear`` falls.

A signal from a gated branch into another branch holds its last value while
its gate is closed. Every such signal is at its rest value whenever its gate
can close: the reply and status takes, the push, the FIFO writes and reads,
the buffer releases and the sorter clear are low, and every level equals the
value that release 1.2 holds there. What the chip does at its pins is
therefore that of release 1.2 in every cycle, except the revision and check
bytes of IDENT. Three registers that moved in release 1.2 without effect at
the pins now hold instead: the receiver's skid loads only a taken byte, the
pass timer stops in IDLE (the first pass of every search comes from a fresh
snapshot and is never compared), and each sample buffer's read register loads
only in the cycle after a read. Section 12 gives how this is proved and
tested.

4.3 Modes
---------

The chip is timed in two modes. In ``func``, ``test_mode`` and ``scan_en``
are 0 by case analysis. In ``shift``, both are 1 and every clock branch runs
from the ``clk`` pad at 40 ns through a wrapped clock mux. The rules of test
mode are given in section 9.

4.4 Clock crossings
-------------------

The host link crosses between ``clk_host`` and ``clk_core`` only through two
asynchronous FIFOs with Gray-coded pointers. The GPS strobe enters through a
two-stage synchronizer. Every single-bit crossing and every pointer bit passes
through the ``synchronizer`` wrapper. The crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` of 8.0 ns, less than one main-clock
period, with ``set_false_path -hold``. The bits of a Gray pointer then arrive
within one period of each other, so the far side never samples two changed
bits at once. No clock groups are declared.

4.5 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The minimum length of each reset and its outcome are given in
the interface document, section 2.2. The resets made inside the chip are
listed below.

.. table:: Internal resets and clears

   ===============  ==============================  ===============================================
   Signal           Source                          Use
   ===============  ==============================  ===============================================
   ``rst_core_n``   ``rst_n``, two-stage release    every ``clk`` domain register and the converter
                    in ``clk_core``                 boundary registers
   ``rst_host_n``   ``rst_n`` and ``host_rst_n``,   every ``clk_host`` register
                    two-stage release in
                    ``clk_host``
   ``host_clear``   ``host_rst_n`` through a        synchronous clear of the packet unit's clk side
                    two-stage synchronizer in       (FIFO halves, parser, report builder)
                    ``clk_core``
   ===============  ==============================  ===============================================

``host_clear`` is a level, high while ``host_rst_n`` is low, and it is the
only path by which ``host_rst_n`` reaches the ``clk`` domain. The clk side of
each link FIFO synchronizes the far pointer through three stages, one more
than the clear, so the clear always takes effect no later than the pointer
jump that the reset causes. ``host_rx_ready`` stays low while either domain
is in reset. In test mode every asynchronous reset comes straight from the
``rst_n`` pad through the ``reset_mux`` wrapper, bypassing the synchronizers.

4.6 Clock distribution
----------------------

The main clock's branches all start at one point. A trunk of ``buf_16``
repeaters 700 um apart runs from the east ``clk`` pad, first west along the
pad's row and then south, to the clock centre 40 um west of the partition's
clock pin, near the middle of the main clock's loads. The five root gates,
a root buffer for ``clk_core`` and the control gate's enable register stand
there; the host mux, a root buffer for the always-on host registers, the
host gate and its enable register stand beside the ``host_clk`` pad. At the slow corner a ``buf_16``
stage takes about 0.1 ns and 700 um of Metal4 adds about 0.05 ns to the
next, so the repeater count rather than the wire sets the delay.

Each branch's registers are grouped in tiles of 400 um, the control
branch's and the always-on core branch's each on their own. Every tile has a tap
buffer at the middle of its registers, fed from the branch root by a line of
its own, first along y and then along x, so that no line crosses the
partition. The partition and the memories block the core's middle, and a
tree built over a whole branch had its nodes moved to their edges, which
left unbuffered wires of 400 to 700 um. A line whose upright leg would
cross a memory with no opening of at least 40 um turns round the memory's
open end instead, with its repeaters on that path and one at the corner,
so that the balancing below sees the length that routing gives the line. Under each tap the registers are
split by halving the longer side of their spread until at most 8 remain, and
each group gets a ``buf_4`` leaf at its middle. The tree builder builds only
the levels between a tap and its leaves, with ``buf_8`` stages. Left to
build down to the registers, it made H-trees of ``buf_16`` stages with 4
registers to a leaf, about 0.6 buffers a register. A register more than
100 um from its leaf gets a sibling of that leaf beside it. The partition's clock pin is fed from the
search gate and counts with the 0.99 ns mean arrival at its registers that
its own sign-off measures. Each memory is clocked by a sibling of the leaf
buffer that clocks the registers at its pins.

Every tap and the partition are then brought to within 50 ps of the latest
by ``buf_2`` stages ahead of them, measured as the mean arrival of their
registers at the slow corner. The test-mode inputs of the host and converter
clock muxes get the same treatment, so all branches arrive together in both
test modes. Clock nets are given Metal4 and Metal5 in global routing. The
router does not hold them to those layers, and their pin connections and
some stretches where the layers are full run on Metal2 and Metal3.

5. Hierarchy and budgets
========================

5.1 Levels
----------

There are two levels. ``pilot_scanner`` is the chip, with the pad ring, the
converter abstract, the eight memories and all logic except the filter.
``matched_filter`` is a hardened partition, instantiated once as
``u_matched_filter`` with no parameter override. Its ports are grouped by
interface as listed below.

.. table:: Partition ports

   ============  ================================================  =====================================
   Group         Ports                                             Peer
   ============  ================================================  =====================================
   clock, reset  ``clk``, ``rst_n``                                ``clk_search``, ``rst_core_n``
   samples       ``sample_data[7:0]``, ``sample_valid``,           replay
                 ``sample_start``
   code          ``pn_data[1:0]``, ``pn_shift``, with              PN generator
                 ``pn_data[0]`` the I chip and ``pn_data[1]`` the
                 Q chip (1 for -1), a segment's chips from chip 0
                 on, one in each cycle with ``pn_shift`` high
   correlations  ``corr_i[11:0]``, ``corr_q[11:0]``,               accumulator
                 ``corr_valid``, ``corr_start``
   scan          ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``  top scan chains 0 and 1
   ============  ================================================  =====================================

Every input is registered at the boundary and every output comes straight
from a register. A path across the boundary therefore holds only wire and
buffers between two registers, and the partition's port budgets are a share
of one period with no logic in it.

5.2 IR-drop split
-----------------

The static IR-drop limit of 3% per core rail is 36 mV at 1.2 V. The
partition's drop is measured from its own supply pins, which sit on the top
grid, so the two drops add. The limit is split as 2% (24 mV) at the top and
1% (12 mV) inside the partition.

5.3 Main-clock insertion delay
------------------------------

The main-clock insertion delay must be at most 3.5 ns from the ``clk`` pad,
measured at the slow corner with the 5% late derate, as the insertion checks
measure it. The shares below are stated with that derate included.

The first plan gave 0.4 ns to the pad, 1.5 ns to the top and 1.0 ns to the
partition before derate, 3.05 ns after it. The partition's tree then
measured 1.020 ns from its pin with derate, and 1.043 ns as the chip's
check counts it, against a share of 1.05 ns after derate. The pad, trunk,
gate and line to the partition's pin measured 1.758 ns, 0.24 ns under their
1.995 ns. The split was therefore set again from these figures of run P9,
so that the partition keeps a margin of its own and the total keeps 0.4 ns.

.. table:: Insertion split at the slow corner, 5% derate included

   ======================================================  ===========  ===========
   Stage                                                   Share        Run P9
   ======================================================  ===========  ===========
   input pad, trunk, gate and line to the partition pin    2.0 ns       1.758 ns
   tree inside the partition                               1.1 ns       1.043 ns
   total through the partition                             3.1 ns       2.801 ns
   margin against 3.5 ns                                   0.4 ns
   ======================================================  ===========  ===========

Top-level registers are balanced to the partition's registers by delay
stages ahead of their taps. Their latest arrival counts against the same
3.5 ns, and the chip's insertion check reads every main-clock register of
both levels.

6. Pads
=======

The die is square with 64 pads, 16 a side, a seal ring and fill. Every pad
cell is 80 um wide and 180 um deep. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, the converter's pads ``sg13g2_IOPadAnalog``, and the
supplies ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. A 4 mA output cell alone needs 8.6 ns into 10 pF at
the slow corner, which leaves too little of the output window of the interface
document, section 3.1, for the host clock's insertion delay and the register,
so every output uses the 16 mA cell.

The pads are placed by side as listed below. The 12 core supply pads and the
8 I/O supply pads are spread over every side, so that each side has at least
one VDD and one VSS pad.

.. table:: Pads by side

   ======  ==================================================  =============================  =====
   Side    Signals                                             Supplies                       Pads
   ======  ==================================================  =============================  =====
   North   ``host_rx_data[7:0]``, ``host_rx_valid``,           VDD x2, VSS, IOVDD, IOVSS      16
           ``host_rx_ready``, ``gps_strobe``
   East    ``host_tx_data[7:0]``, ``host_tx_valid``,           VDD, VSS, IOVDD                16
           ``clk``, ``host_clk``, ``rst_n``, ``host_rst_n``
   South   from the corner ``adc_vin_i_p``,                    VDD, VSS x2, IOVDD, IOVSS x2   16
           ``adc_vin_i_n``, ``adc_vin_q_p``, ``adc_vin_q_n``,
           ``adc_avdd[0]``, then ``scan_in[3:0]``,
           ``scan_en``
   West    from the corner ``adc_vref_p``,                     VDD x2, VSS x2, IOVDD, IOVSS   16
           ``adc_vref_n``, ``adc_avss[0]``, ``adc_avdd[1]``,
           ``adc_avss[1]``, then ``test_mode``,
           ``scan_out[3:0]``
   ======  ==================================================  =============================  =====

The ten converter pads are abutted at 80 um pitch next to the southwest
corner. Each pad row starts 30 um outside the core edge, so in core
coordinates the pad centres lie at 10, 90, 170, 250 and 330 um along each
side. On the south side all five pads face the converter's 400 um edge. On
the west side the fifth pad, at 330 um, lies above the converter's 300 um
edge. That pad is the supply ``adc_avss[1]``, whose pin takes the top of the
west edge (270 to 290 um) and whose route jogs 50 um south in the gap between
the pads and the core.

The scan outputs are gated by ``test_mode``, so they are constant in
functional use.

7. Floorplan
============

7.1 Core and die
----------------

The core is sized so that standard cells, memories and the converter fill
52% of it at RTL freeze. The areas below come from the kit's LEF sizes and
the converter's outline. The standard-cell area is an estimate for about
30,000 cells, taking one cell in five as a flip-flop with reset of 52.6 um^2
and the rest at about 12 um^2, which gives a mean of 20 um^2.

.. table:: Area at 52% utilization

   ===========================  ======================  ========  ==================
   Item                         Size                    Count     Area
   ===========================  ======================  ========  ==================
   sample buffer                784.48 x 191.34 um      2         300,205 um^2
   partial-sum bank             702.83 x 136.97 um      4         385,067 um^2
   energy store                 416.64 x 191.34 um      2         159,440 um^2
   converter                    400 x 300 um            1         120,000 um^2
   standard cells (estimate)    20 um^2 mean            30,000    600,000 um^2
   total                                                          1,564,711 um^2
   core at 52%                                                    3,009,060 um^2
   ===========================  ======================  ========  ==================

The core side is therefore about 1,735 um, and it is planned at 1,800 um
square, which holds a west column with 150 um channels (section 7.2). The die
is the core plus about 350 um a side: a 30 um gap for the ring, the 180 um
pads, the 70 um bond pads and the 70 um seal-ring offset, which gives a die of
about 2,500 um square. Sixteen pads take 1,280 um of each 1,860 um pad row.
The first synthesis (run P2 in the run table) gave about 1.96 mm^2 of cells,
memories, converter and partition outline, since the partition is placed at
its own density inside its 1,071.36 x 551.88 um outline, and a 1,943 um core.
Scan, the clock tree and repair then took the placed chip to 2.042 mm^2 and
54.1% of that core. At RTL freeze the core is set to 52%: 1,981.92 x
1,980.72 um (4,129 tracks by 524 rows), in a die of 2,683.68 um square. The
partition stands against the core's east edge at every size.

7.2 West column
---------------

The partial-sum banks and energy stores stand in one column at the west edge
above the converter's keep-out, which ends 330 um from the south edge. IHP
macros have all their pins on one long edge, so each channel is faced by two
macros, one in R0 and one in MX, and the macros between channels stand back
to back. The heights below are added from the south.

.. table:: West column from the south

   ==============================  ===========  ===========  ================
   Item                            Orientation  Height       Top edge
   ==============================  ===========  ===========  ================
   converter and keep-out                       330.00 um    330.00 um
   ``u_psum_bank3``                MX           136.97 um    466.97 um
   channel B                                    150.00 um    616.97 um
   ``u_psum_bank2``                R0           136.97 um    753.94 um
   ``u_psum_bank1``                MX           136.97 um    890.91 um
   channel A                                    150.00 um    1,040.91 um
   ``u_psum_bank0``                R0           136.97 um    1,177.88 um
   ``u_energy_store1``             MX           191.34 um    1,369.22 um
   energy channel                               150.00 um    1,519.22 um
   ``u_energy_store0``             R0           191.34 um    1,710.56 um
   ==============================  ===========  ===========  ================

The column needs 1,260.56 um plus its three channels. With 150 um channels it
ends at 1,710.56 um, which leaves 89 um below the north edge of a
1,800 um core. A core smaller than 1,711 um needs narrower channels, and at
100 um each the column ends at 1,560.56 um. The column is 702.83 um wide,
set by the banks.

7.3 Regions
-----------

The regions are listed below in core coordinates, with the origin at the
southwest corner. Memories keep R0 or MX only, with their pins facing the
logic that uses them, and the north and east edges stay free for the host
and clock pads.

.. table:: Regions

   ==================================  ===================================================
   Region                              Contents
   ==================================  ===================================================
   southwest corner, 400 x 300 um      converter abstract at the origin, with a 30 um
                                       keep-out for cells and Metal1 to Metal4 signals
   south, east of the keep-out         capture logic beside the converter's digital pins
   south edge, x from about 720 um     ``u_sample_buffer0`` at the edge (MX) and
                                       ``u_sample_buffer1`` above it (R0), pins facing a
                                       150 um channel that holds the buffer wrappers and
                                       replay, the pair reaching 532.68 um
   west edge, above the keep-out       the column of section 7.2, channels open to the east
   east side of the west column        accumulator spine joining channels A and B and the
                                       energy channel, sorter beside the energy channel
   centre and east                     ``u_matched_filter``, slices in two rows with the
                                       partial sum turning at the east end, samples
                                       entering and correlations leaving at its west edge
   north and northeast                 packet unit between the receive pads (north) and the
                                       transmit pads (east)
   ==================================  ===================================================

Channel B opens to the east between 466.97 um and 616.97 um, and the sample
buffer pair reaches 532.68 um at x from 720 um. The accumulator spine
therefore starts above the buffer pair and reaches channel B through its
upper 84 um.

Metal4 is the only upright signal layer, and every memory blocks it, so a net
that crosses a memory north to south must go around it. The capture logic,
the sample-buffer wrappers and replay are therefore fenced during global
placement to the channel between the two sample buffers and to the area east
of the converter's keep-out, which their pins face. On the first routed chip
nets of replay ran around sample buffer 1 with 280 fF and a 3.5 ns edge.

7.4 Converter corner
--------------------

The converter abstract is placed at the core origin in R0. Its digital pins
(``clk``, ``i_data[9:0]``, ``q_data[9:0]``) are on Metal5 at its east edge and
are reached across the keep-out on Metal5. Its analog and supply pins are on
Metal3 and Metal4 at its south and west edges, centred on the pads of
section 6, and are joined to them by short routes across the pad-to-core gap.
The supply pins ``avdd`` and ``avss`` carry two ports each, one for each of
their pads. Like every cell's supply they are joined in the layout and not in
the netlist, by a Metal3 strap from each pad's inner pin to its port, on the
nets ``pad_adc_avdd`` and ``pad_adc_avss``, which meet no core supply.
No cell, core strap or fill is placed over the converter, and no cell or
Metal1 to Metal4 signal within its keep-out. Fill reaches the edge of the
keep-out. The density windows over that corner are checked at the first GDS,
since the converter's own layout is absent from it.

7.5 Memory halos
----------------

No cell row may stand closer to a memory than the kit's NWell rule allows.
NW.b1 asks for 1.8 um of PWell between two NWells. A memory's NWell reaches
0.225 um beyond its outline, and a standard cell's NWell reaches 0.39 um
beyond its row (0.24 um beyond its sides), so the nearest row must stand
2.415 um from the memory. Every memory therefore gets a 4 um placement halo,
which keeps that distance wherever the 3.78 um rows fall. A 2 um halo left a
row 2.37 um from partial-sum banks 0 and 1 and two NW.b1 markers on the
routed chip.

8. Power
========

Core VDD and VSS at 1.2 V come from the 12 core supply pads into a ring on
TopMetal1 and TopMetal2 with straps on both layers. The ring lies in the gap
between the pads and the core, so it passes beside the converter and never
over it. Standard-cell rails are on Metal1. Metal5 straps cross the memories'
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and run through the
partition, whose supply pins are on TopMetal1 and are joined to the top grid.
Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power alone.

The converter's supplies come only from its own analog pads ``adc_avdd[1:0]``
and ``adc_avss[1:0]``, and they are never tied to the core grid. No core strap
crosses the converter.

Static IR drop is held to the split of section 5.2 at each level. DC current
density in the grid is checked against the limits of the technology LEF by
the project's own current-density script.

9. Test
=======

Four scan chains run from ``scan_in[3:0]`` to ``scan_out[3:0]`` with shift
at 25 MHz. Chains 0 and 1 pass through the partition's own two chains, and
chains 2 and 3 hold only top-level flip-flops. In test mode the following
rules hold.

- Every clock branch is driven by ``clk`` through a ``clock_mux`` wrapper.
- Every clock gate is enabled through its test-enable input.
- Every asynchronous reset comes from the ``rst_n`` pad through a
  ``reset_mux`` wrapper, so a shifted pattern can never reset a domain through
  a synchronizer.
- The converter's clock pin is held low.
- Every memory is disabled.
- A lockup latch is placed wherever a chain passes from one clock branch to
  another.
- No chain ends on the first stage of a synchronizer.

``scan_out`` is gated by ``test_mode`` and reads 0 in functional use. Both
resets are required after ``test_mode`` is released, as the interface
document states in section 2.2.

10. Verification and sign-off
=============================

10.1 Reference model and testbench
----------------------------------

A Python model, written from the interface document, gives the expected
report for every search from the same stimulus as the testbench. The
self-checking top-level testbench is written from the interface document
independently of the RTL, and compares every packet that the chip sends with
the model's. Its runs cover each reset alone and together, in mid-traffic and
at the minimum length, an access in the first cycle after each reset, and a
test for each failing case of the design review.

One run is a sustained-search workload. It prints ``FIGURE pass_cycles N``,
the longest interval between the starts of consecutive passes that replay one
snapshot, which is held to the pass budget of section 2.4. It also marks an
idle window and a window of back-to-back passes, whose activity gives the idle
and search power.

10.2 Sign-off
-------------

The installed ``signoff`` command is configured for both levels. The
partition ``matched_filter`` is run whole first, and then ``pilot_scanner``,
whose levels check needs the partition's run to pass on the same GDS and RTL.
Each level is held to the specification's limits, which are locked.

The project's own scripts cover what the command does not measure, listed
below.

- A scan shift simulation with random patterns through every chain.
- A short four-state simulation in Icarus in which no control output is
  unknown after reset.
- Flat timing across both levels from each level's final netlist and
  parasitics.
- Main-clock insertion delay at the slow corner with derate.
- Idle standard-cell power against sustained search.
- Core utilization, DC current density, and the floorplan and scan targets
  (keep-outs, pin sides, macro orientation, chains and routing layers).

Continuous integration runs the design and bench checks of ``signoff`` with
mutants, and coverage from RTL freeze on. It also takes the partition through
global placement, fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, and runs the early
check of each level. ``make signoff`` rebuilds both levels from a clean
checkout to GDS and runs the command and the scripts above. A target that is
not yet met stands in the pending list with its figure.

Figures that rest on the converter abstract or on a typical-only model are
estimates and are marked as such wherever they are reported.

11. Metal-only changes
======================

Release 1.1 is an all-layer revision that lets later fixes be made in
metal alone. It adds spare cells at both levels, a revision number that
metal sets, and a record of the base layers that a later change must keep.
The outline, pads, macros and floorplan of release 1.0 are unchanged.

11.1 Spare groups
-----------------

A spare group holds the cells listed below, with the tie cells that hold
their inputs. Every input is tied to a tie cell of its own group, no tie
cell drives more than the kit's fanout limit of 8, and every output is
left open. The flip-flops are scan flops, so that one taken into use can
join a chain by a metal change. Their clock pins are tied low and their
resets high, so they add no clock load and no power beyond leakage.

.. table:: Cells of a spare group

   ====================  =====  ==============================================
   Cell                  Count  Use in a later change
   ====================  =====  ==============================================
   sg13g2_nand2_1        2      logic
   sg13g2_nor2_1         2      logic
   sg13g2_inv_2          2      logic, inversion
   sg13g2_mux2_1         1      select
   sg13g2_xor2_1         1      parity, compare
   sg13g2_a21oi_1        1      logic
   sg13g2_o21ai_1        1      logic
   sg13g2_buf_2          1      repeater
   sg13g2_dlygate4sd3_1  1      hold repair on a new route
   sg13g2_antennanp      1      antenna repair on a new route
   sg13g2_sdfrbp_1       2      register, joins a chain by metal
   ====================  =====  ==============================================

Groups are placed after global placement, one at the centre of each tile
of a grid over the level's core, so that every register of the level lies
within 150 um of the centre of a group. A register is farthest from its
tile's centre at a corner, so tiles whose half-diagonal is at most 140 um
leave 10 um for legalization. A group whose tile centre falls on a macro or
a keep-out moves to the nearest free rows, a group that serves no register
that another group does not also serve is dropped, and a group is added
beside any register still farther away. Legalization can move a register
that global placement left over a macro by more than 100 um, so on the
chip the same rule is applied again after detailed placement, and the
cells of any added group are legalized with every other cell held in
place. Spares stay out of the scan chains,
and repair leaves the gates and tie cells alone (``dont_touch``). The
flip-flops are marked ``dont_touch`` once the clock tree is built, since
their clock pins sit on tie nets and the tree never meets them.

The grid of each level is given below. The number of groups depends on
where the registers are placed, and check_spares.py reports it with the
cells, area and worst distance of every run.

.. table:: Spare grids by level

   ==============  ===========================  ====================  ===========
   Level           Tiles                        Half-diagonal         Group area
   ==============  ===========================  ====================  ===========
   matched_filter  5 x 3 of 210.2 x 176.4 um    137.2 um              299.4 um^2
   pilot_scanner   9 x 12 of 220.2 x 165.1 um   137.6 um              299.4 um^2
   ==============  ===========================  ====================  ===========

In the first placements the partition held 15 groups (1.2% of its
standard-cell area) and the chip 45 to 48 (about 2.7%). The chip's share is
above the 1% first estimated, because its registers are spread over a core
that is half memory, and the 150 um rule needs a group near each of them.

11.2 Revision number
--------------------

The 8-bit revision of the IDENT reply comes from the ``revision_id``
wrapper, which holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each
bit. Both are kept through synthesis, marked ``dont_touch`` before the
floorplan's dead-logic and tie repairs, and placed side by side beside the
bit's load, where they are fixed. The bit's net joins one of the two on
Metal1 or Metal2 only, so a change of metal alone switches the bit. The
ties are joined to the supplies while their ``dont_touch`` mark is lifted,
since global_connect passes over a cell that carries it. The
revision is 0x11 in release 1.1, 0x12 in release 1.2 and 0x20 in release
2.0. The part number, 0x5053, is fixed in the
RTL.

11.3 Start point of a change
----------------------------

The release run of 1.1 records the versions of the tools that built it, its
thread count and seed, and a digest of every layer of both levels' sealed
GDS. A metal-only change rebuilds 1.1 from its release commit with the same
tools and thread count and stops unless every layer below Metal1 matches
the record at both levels. It never starts from a build of newer sources.
From release 2.0 on, the release and its record that a change starts from
are make variables (``ECO_START``, the record of the release changed), and
a change starts from release 2.0's record unless another is given.

11.4 Release 1.2: a change in metal alone
-----------------------------------------

Release 1.2 adds the ``strobe seen`` flag to the STATUS reply and reports
revision 0x12 (interface, sections 3.2 and 6.2). It is made on release
1.1's routed chip without a new placement: every cell of 1.1 keeps its
master and place, and only Metal1 to Metal5, their vias and the metal fill
change. The partition does not change at all. It is built from the
release's own sources at release 1.1's thread count and seed, beside the
rebuild of step 1, and must equal the rebuilt release 1.1's partition on
every layer.

The change runs as a stage of ``make signoff`` in the order below.

.. table:: Stages of the change

   =====  ==============  ======================================================================
   Step   Name            Action
   =====  ==============  ======================================================================
   1      base            rebuild 1.1 from its release commit in a checkout of its own, at the
                          recorded thread count and seed, and stop unless every layer of both
                          levels' sealed GDS and every tool line match the 1.1 record
   2      synthesis       synthesize the new RTL with the chip's own synthesis settings
   3      logic patch     compare the 1.1 and new syntheses, find the registers whose next
                          state changed or that are new, and express each new function over
                          nets of 1.1's routed netlist, mapped onto the cell types of a spare
                          group (eco/logic_patch.py)
   4      spare mapping   give each patch cell the nearest unused spare of its type, join a
                          new register's clock, reset and scan enable to the nearest net of
                          a like register's trees with room for one more load, put it into a
                          chain ahead of the nearest chained register of its clock branch, and
                          move the revision bits to their other ties (eco/apply_patch.py)
   5      routing         route the touched nets alone with every other wire held, and meet
                          antennas by a layer change or a spare diode (eco/route_touched.tcl);
                          a held net that a violation names after the router's last pass is
                          touched too and routed again with the others, at most twice; every
                          net that the step routed is listed for the later steps
   6      hold repair     time hold through the routed nets in each mode at the slow and fast
                          corners, and mend each miss with a spare delay cell ahead of its
                          endpoint, whose nets alone are then routed as in step 5
                          (eco/hold_fix.tcl)
   7      supply straps   add TopMetal1 straps and their via stacks west of the partition
                          (flow/pilot_scanner/eco_power.tcl), where three clock roots share
                          Metal1 rails fed from one end in release 1.1
   8      finishing       write the final report, netlist, parasitics and GDS as the flow's
                          variant ``eco``, list the metal shapes that the change added and
                          removed (eco/changed_regions.py), seal the chip with release 1.1's
                          seal ring and fill, with metal fill redone only inside those
                          regions (scripts/eco_refill.py)
   9      timing          time every path through a net that steps 5 and 6 routed in each
                          mode at the slow and fast corners (eco/eco_timing.tcl); a negative
                          slack stops the stage
   =====  ==============  ======================================================================

Hold repair runs on the routed database before the supply straps, with
parasitics extracted by the platform's rules as the flow's final report
extracts them, and with the derates and uncertainties of the sign-off
targets. Every endpoint of a hold path through a routed net is read with
its worst setup slack at each corner. An endpoint whose hold slack is
negative takes the nearest unused spare ``sg13g2_dlygate4sd3_1`` within
150 um of its pin, which the spare grid of section 11.1 provides beside
every register. A spare is unused while a tie cell of its own group alone
drives its input and its output is open. The spare's input leaves its tie
net and joins the endpoint's net, and a new net joins its output to the
endpoint pin. These three nets are routed with every other wire held, and
the chip is timed again. A miss that remains takes a further delay cell
ahead of the same pin, in at most two rounds. Misses are served worst
first, and a group holds one delay cell, so two misses beside one group
can leave the second without a cell in reach.

The delay cell delays every path to the pin, so the endpoint's worst setup
slack at each corner must exceed the cell's delay with the 5% late derate
before the cell is joined. The delay is read from the cell's Liberty table
at the table point at or above the endpoint's slew and a load of 41.7 fF,
which is the wire of the 150 um reach run in Manhattan fashion at
0.173 fF/um with 5 fF for the pin, so it is a bound (0.95 ns at the slow
corner for a slew of 0.04 ns). The timing after routing judges the change
in full.

With no miss the routed database is passed on byte for byte. The stage
writes the spares that it used in the format of step 4's list, after that
list, and the nets that it routed after those of step 5, and steps 7 to 9
and the spare check read these lists. It stops with a plain message when
no unused delay cell lies within reach, since the repair would then need a
new cell, when an endpoint's setup slack cannot take the delay, when a
miss is at a port, since a delay cell is joined ahead of a cell pin only,
and when a miss remains after the second round.

A patch that needs more spares of a type than the free ones, a net beyond
the fanout limit of 8, or a new cell of any kind stops the stage with a
plain message. The new register's clock must come from a branch that runs
whenever the flag can change: its leaf is taken only from a tree whose
path from the ``clk`` pad holds the same gating cells as the tree of the
report builder's own registers, which holds none.

Release 1.2 is signed off by ``signoff`` with a ``[frozen]`` table at each
level. The chip keeps ports, placement, base layers, pins, pin order and
outline against the rebuilt 1.1 database, and the partition keeps every
item against the rebuilt 1.1 partition's DEF, which that build's finish
stage writes from its final database. The partition's start is given as
DEF because ``signoff`` does not judge a start file with the bytes of the
final layout, and the partition of 1.2, unchanged and built at the
record's thread count and seed, has the rebuilt 1.1 database's bytes. The
equivalence check compares the patched netlist with the new
RTL's synthesis. The own checks of release 1.1 all run on 1.2, with these
additions: the spare check names the spares now in use and fails on any
other change to a group, the revision check reads 0x12, the scan shift
check flushes the chain that holds the new register, and a layer compare
shows the sealed GDS of 1.2 equal to the rebuilt 1.1's on every layer
below Metal1, fill included, and the partition's equal on every layer.

12. Release 2.0: idle power
===========================

Release 2.0 lowers the idle standard-cell power from release 1.2's 9.824 mW
to at most 3.0 mW, because the scanners that carry this part idle on
battery. It adds the control and host gates of section 4.2, so its RTL,
every layer and the revision (0x20) change. Releases 1.0, 1.1 and 1.2 stay
buildable from their commits. The partition does not change.

12.1 Where the idle power goes in release 1.2
---------------------------------------------

The idle window of release 1.2's release run P22 was broken down by clock
stage and by unit (scripts/idle_power_breakdown.py, ``make
power-breakdown``), with the chip's and the partition's final netlists, both
levels' sign-off parasitics at the typical corner and the window's activity
from the workload on the final netlists. The script reads the idle check's
own session and fails unless its rows add up to the check's figure. A
register's clock pins are counted with the branch that reaches them,
measured with its other pins held still, and the rest of its power with its
unit. The rows are listed below.

.. table:: Idle standard-cell power of release 1.2 (run P22)

   ======================================  ===========================  ==============  ========
   Group                                   Row                          Cells           mW
   ======================================  ===========================  ==============  ========
   trunk, ``clk`` pad to the root gates    trunk repeaters              3               0.1450
                                           test-mode balance stages     21              0.0626
                                           root gate cells              3               0.0053
   core branch (``clk_core``)              root buffer                  1               0.0236
                                           root fanout stages           2               0.1377
                                           repeater lines               5               0.2082
                                           balance stages               71              0.2420
                                           taps                         11              0.2030
                                           tree-builder levels          64              0.9586
                                           leaf buffers                 168             1.6285
                                           far-register siblings        9               0.0441
                                           memory clock buffers         2               0.0194
                                           register clock pins          1,062           5.3362
   search, PN, capture, converter          cells and clock pins         721 and 2,564   0.0000
   branches                                                             registers
   host branch (``clk_host``)              test mux                     1               0.0050
                                           tree-builder levels          9               0.0581
                                           leaf buffers                 32              0.1318
                                           far-register sibling         1               0.0021
                                           register clock pins          219             0.4704
   registers, all pins but the clock pins  ``u_clock_reset``            48              0.0438
                                           ``u_search_control``         496             0.0222
                                           other units                  3,392           0.0000
   combinational logic                     ``u_capture``                1,637           0.0407
                                           ``u_clock_reset``            259             0.0119
                                           ``u_search_control``         2,870           0.0100
                                           other units                                  0.0012
   leakage                                 chip level                   36,046          0.0068
   partition                               ``u_matched_filter``         22,595          0.0058
   total                                                                                9.8239
   ======================================  ===========================  ==============  ========

The ungated core branch takes 8.80 mW, although nearly all of its 1,062
registers hold their values through the window. Their clock pins split as
2.494 mW in search control, 1.942 mW in the packet unit, 0.646 mW in the
sample buffers' read registers, 0.158 mW in ``clock_reset`` and 0.096 mW in
capture. Only the sample-phase counter and search control's pass timer
change in the window.

12.2 Target and margin
----------------------

In release 1.2's netlist the always-on logic of section 4.2 is 114
registers, 77 on the core branch and 37 on the host branch, and the enable
registers of the two new gates add one to each. In 1.2's placement the 77
core registers lie under 6 of the core branch's 11 taps. The estimate below
keeps those 6 taps with their lines and balance stages as P22 gives them,
one root fanout stage, and one leaf buffer for every 8 registers at P22's
mean leaf power. Every other figure is that of the same cells in P22.

.. table:: Estimate of the idle power of release 2.0

   =====================================================  ==============================  ========
   Part                                                   Basis                           mW
   =====================================================  ==============================  ========
   trunk repeaters and test-mode balance stages           P22                             0.2076
   five root gate cells                                   P22, two gates estimated        0.0078
   core root buffer and one fanout stage                  P22, stage estimated            0.0925
   lines, balance stages and taps of 6 always-on taps     P22, tap by tap                 0.2941
   13 leaves and the tree levels above them               estimate                        0.1774
   clock pins of 78 core registers                        P22, enable register estimated  0.3713
   host test mux                                          P22                             0.0050
   5 host leaves and the tree levels above them           estimate                        0.0297
   clock pins of 38 host registers                        P22, enable register estimated  0.0817
   always-on registers, all pins but the clock pins       P22                             0.0438
   logic in the fan-in of the always-on registers         P22                             0.0541
   leakage of the chip level and the partition            P22                             0.0126
   total (estimate)                                                                       1.3776
   =====================================================  ==============================  ========

The estimate is 1.38 mW, a margin of 1.62 mW (54%) to the 3.0 mW target.
Of it, 0.29 mW rests on means of P22 rather than on cells of 1.2, and the
places and balance stages of 2.0 differ from 1.2's, so the whole figure is
an estimate until the release run measures it. The pass timer of 1.2
counts through the whole window, since it saturates only 65,535 cycles
after reset or after a pass starts; it would hold the control gate open
(9.28 mW) and stops in IDLE instead (section 4.2). A host gate held open
would give 1.93 mW, under the target, so the idle check also counts the
edges at every root gate's output in the idle window and fails on any.

The targets of release 2.0, in addition to every target of the mission,
are listed below.

.. table:: Targets of release 2.0

   =====================================================  ===================  ===========================
   Figure                                                 Release 1.2 (P22)    Release 2.0
   =====================================================  ===================  ===========================
   idle standard-cell power, typical corner, sign-off     9.824 mW             at most 3.0 mW
   parasitics, workload idle window, final netlists
   sustained-search standard-cell power                   69.214 mW            at most 70.6 mW (1.2's
                                                                               plus 2%)
   behaviour at the pins                                                       1.2's in every cycle of
                                                                               every bench case, IDENT's
                                                                               revision and check bytes
                                                                               aside
   edges at the outputs of the control, host, search,     0 at the three       0 at the five gates
   capture and PN gates in the idle window                gates of 1.2
   main-clock insertion, slow corner, sign-off            3.444 ns             at most 3.5 ns
   parasitics
   =====================================================  ===================  ===========================

The release run of 2.0 (run P23, runs/release_2_0.rst, section 9) measured
1.526 mW in the idle window, 70.111 mW in sustained search, no edge at any
of the five gates, no pin difference from 1.2 in any of the 19 runs, and
an insertion of 3.248 ns.

12.3 Verification
-----------------

The testbench is locked before the change, so the one bench judges 1.2 and
2.0. The checks of release 2.0 beyond those of section 10 are listed below.

.. table:: Checks of release 2.0

   =========================  ======================================================================
   Check                      What it shows
   =========================  ======================================================================
   bench, gatesim             the locked bench's 12 runs pass on the RTL and on both levels' netlists
   idle and reset cases       seven runs of the locked bench from case files of their own (second
                              design description, designs/pilot_scanner_gating.json): packets to an
                              idle chip, capture on with no search, each reset alone and both at
                              their minimum lengths in each cycle of a transfer, the first access
                              after each reset, STATUS with every other activity absent, a
                              ``host_rst_n`` window against ``host_clear``
   lockstep                   release 1.2's RTL, taken from the repository's history at commit
                              7448a52, beside 2.0's on every bench case, every output pin compared
                              in every cycle, IDENT's revision and check bytes aside
   enable proof               for every register behind the control and host gates, D equals Q
                              whenever the gate's enable is low; an undecided register fails
   gate edges                 no edge at any root gate's output in the workload's idle window
   four-state reset           no control output unknown after each reset (Icarus)
   =========================  ======================================================================

Each of these is seen to fail on a bad case: the lockstep and the proof on
a copy of the RTL with one activity term dropped, the gate-edge count on the
final netlist with a gate's enable held on. A mutant that holds an enable
on changes no pin, so it survives the bench, and the gate-edge count's
planted fault is its test.

12.4 Layout
-----------

The chip is built again from its RTL with release 1.2's die, outline, pads,
macros, converter and regions, by the all-layer flow of ``make signoff``.
The partition does not change: it is built from the release's own sources,
and its GDS is held layer by layer to release 1.2's record. The clock
structure of section 4.6 gives the control branch its own taps and the
always-on branch only those of its registers, and plans the clock lines
round the memories at their routed length. Spare groups are placed again by
the rule of section 11.1, the revision ties give 0x20, and the scan chains
gain lockup latches where they pass between the new branches. The
metal-only stages of release 1.2 stay in the repository with the release
that they start from as a variable (section 11.3), and their bad cases run
on this release's build.
