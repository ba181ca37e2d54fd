.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and how each is covered
.. ----------------------------------------------------------------------------

=================================
Pilot PN Scanner: Design Review
=================================

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every finding that could be
shown with a failing case is listed below with its fix and the test or run
that covers it. A second reading of the plan (rows C1 to C6) worked cases
through the search limits, the strobe, the resets, the window schedule, the
sorter and test mode. Run names are those of the top-level testbench
(``+test=NAME``) or of the project's own scripts. Rows marked open are
listed in the pending files with their reason.

1. Findings
===========

The findings of the first review are given below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - M = 16 at 10 slices, or M = 3 at 8 slices on a 1,536-sample capture, reads past the snapshot and reports wrong energies with no error.
     - An interval needs 24 x SLICES x M + 1,023 samples, and a search that breaks this is rejected with REJECT code 3.
     - ``framing``: accepted just under the limit, code 3 one past it, at several lengths
   * - R2
     - high
     - A stamp counter in the gated capture clock freezes during idle, so every offset after an idle period is wrong.
     - A free-running 22-bit sample-phase counter in the ungated clock logic, cleared by the synchronized strobe.
     - ``strobe``: an idle period across a strobe at a nonzero count, and a strobe on the counter's own zero and one cycle either side of it
   * - R3
     - high
     - host_rst_n in mid-packet leaves the parser out of step with the byte stream until rst_n.
     - Packets are framed by valid. Either reset clears both FIFOs, the parser and the builder. The receiver discards until valid is low, and malformed packets are dropped and counted.
     - ``resets_host``, ``resets_core``, ``framing``
   * - R4
     - high
     - pass_cycles measured across snapshots includes the wait for capture, so the 1,300-cycle goal can never pass.
     - pass_cycles counts only consecutive passes on one snapshot and is reported in STATUS.
     - ``workload``: FIGURE pass_cycles
   * - R5
     - medium
     - A capture length sent for the next search shortens the running search's later snapshots.
     - Each search carries a copy of its settings, and capture settings change only at slot boundaries.
     - ``queue``: CONFIG changing the length during a search
   * - R6
     - medium
     - One pilot fills three entries, so six equal pilots push out a weaker seventh.
     - A local-peak test ahead of the sorter, with the held entry winning a tie.
     - ``pilots``: six equal pilots and one 5 dB weaker
   * - R7
     - medium
     - Outputs that straddle two passes look valid, and offsets near 1,023 get the next pass's handling.
     - A pass-start tag travels with the samples through the filter, and the code swap and the accumulator follow it.
     - ``workload``: back-to-back passes of different segments against the model
   * - R8
     - medium
     - Two intervals of a strong pilot at shift 0 wrap the 24-bit energy to 0.
     - The noncoherent add saturates at 2^24 - 1.
     - ``saturation``
   * - R9
     - medium
     - Scan shift passes through the reset synchronizers and resets the domain in mid-shift.
     - In test mode the resets come from the rst_n pad through a reset mux.
     - scripts/scan_shift.py (``make check-scan-shift``): random bits through all four chains of the routed chip at 40 ns with the resets released in test mode, every bit out after exactly its chain's length, and no reset asserted in shift (run P9); a chain that feeds a reset fails it (bad case ``reset_from_chain``)
   * - R10
     - low
     - The test clock mux gives the converter 25 MHz.
     - The converter's clock pin is held low in test mode.
     - Converter model clock check in every bench run; scripts/scan_shift.py holds the converter's clock pin at 0 through the whole shift (bad case ``converter_clock``)
   * - R11
     - low
     - The fifth west converter pad lies above the converter's 300 um west edge.
     - Five pads on the south face; the fifth west pad is a supply with a jog in the pad-to-core gap.
     - Floorplan check script (pad sides and converter corner, in CI); the supply jog is a Metal3 strap drawn by flow/pilot_scanner/pdn.tcl, and the routed analog nets and straps pass signoff routing, grid and lvs (run P9)
   * - R12
     - low
     - The 3.2 ns insertion plan leaves 0.14 ns after derate.
     - A budget of 2.9 ns before derate.
     - scripts/check_insertion.tcl and scripts/flat_timing.py on the routed chip at the slow corner with derates (runs/chip_signoff.rst, run P9)
   * - R13
     - low
     - The core ring crosses the converter keep-out.
     - No cell or Metal1 to Metal4 signal in the keep-out, and no core strap or fill over the converter.
     - Floorplan check script (no cell in the keep-out, routing obstructions on Metal2 to Metal4, no core strap over the converter, in CI); seal_and_fill.py blocks fill over the converter outline
   * - R14
     - low
     - No core VDD pad on the east side beside the partition.
     - VDD and VSS pads on every side.
     - signoff ir on the chip, fed at the supply pads, and on the partition (run P9)

2. Suspected items
==================

The items below were suspected but not shown. Each has a check.

.. list-table:: Suspected items
   :header-rows: 1
   :widths: 5 50 45

   * - ID
     - Suspicion
     - Check
   * - S1
     - Density windows over the converter corner fail with no fill over the converter.
     - The kit's density deck in signoff drc on the sealed and filled GDS: P6 failed 21 metal windows over the core, none over the converter corner; with the project's own fill, P8 and P9 fail none (runs/chip_signoff.rst)
   * - S2
     - The next search overwrites the sorter before its report leaves.
     - ``queue``: back-to-back searches; the list is cleared only when the builder has read it
   * - S3
     - The last pass drains after the search clock gate closes.
     - ``workload``: the gate stays open until the sorter and builder are done
   * - S4
     - The 1.0 ns clock budget inside the partition.
     - scripts/check_insertion.tcl on the routed partition: 0.69 to 0.87 ns from its clk pin at the slow corner (run P3)

3. Second reading
=================

Each case below held for the plan and was settled in the interface
specification.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A search accepted at 4,096 samples hangs, or reads stale words, when the capture length is then cut to 1,536.
     - Every snapshot keeps its length and is checked against the span before its first pass. A search that cannot fit ends with REJECT code 4.
     - ``queue``: code 4 on each buffer with its release
   * - C2
     - high
     - A strobe during capture restarts the divider, giving the converter a short low phase, or leaves samples off the half-chip grid.
     - The divider never restarts while capture runs. Stamps count clk cycles and carry a phase field, and a slot that spans a phase jump is discarded.
     - ``strobe``; the converter model's clock check
   * - C3
     - high
     - host_rst_n alone clears clk registers asynchronously while search control samples them.
     - host_rst_n reaches the clk domain only through a synchronizer, as a synchronous clear. The clk side's pointer synchronizers have three stages.
     - ``resets_host``; the crossings check at layout
   * - C4
     - medium
     - Whether the next window reuses the snapshot is open, a tenfold difference in search time.
     - When K intervals fit one snapshot every window replays it. Otherwise each window takes its own snapshots in turn.
     - ``workload`` (three windows on one snapshot), ``saturation`` (K > P)
   * - C5
     - medium
     - A pilot on a window edge takes two entries or none.
     - The last offset of a window and the first of the next are neighbours, and missing neighbours count as zero only at the search's two ends.
     - ``workload``: a pilot across a window edge
   * - C6
     - medium
     - The scan capture cycle is timed in no mode, so a hold miss between clock branches passes sign-off.
     - A capture mode (test_mode 1, scan_en 0, every branch on clk at 25 MHz) timed at both corners.
     - The capture mode is in the chip's sign-off configuration; its hold misses are open in signoff/pending

4. Releases 1.1 and 1.2
=======================

The plan for the revision that prepares the chip for metal-only changes,
and for the first such change, was read against the requirements, the
packet rules and release 1.0's figures by a reviewer with no part in it.
Its findings are given below. E5 concerns release 1.2.

.. list-table:: Findings for releases 1.1 and 1.2
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Spare flops without a scan input fail the scan shift check, and the flop that a later change takes into use works outside every chain. A ``dont_touch`` spare flop stops the tree builder.
     - Spare flops are ``sdfrbp_1``, outside the chains, with the clock tied low and the reset high. The scan shift check names them as unused spares. Gates and tie cells are ``dont_touch``; the flops are marked once the tree is built, since their clock pins sit on tie nets and the tree never meets them.
     - ``check-scan-shift`` and ``check-spares`` in ``make signoff``; run P19 (122 unused spare flops outside the four chains)
   * - E2
     - high
     - Synthesis removes a revision bit's unused tie, and the flow's tie repair replaces each driving tie by a new one beside its load, so no bit keeps an opposite tie beside it.
     - The tie pairs are kept through synthesis, marked ``dont_touch`` before the floorplan's own repairs, and fixed side by side beside their loads.
     - ``check-revision`` in ``make signoff``, with its bad cases; run P19 (revision 0x11 read from the routed chip)
   * - E3
     - high
     - The frozen check reads the database and not the sealed GDS, so a rebuild of 1.1 with another thread count or other tool versions could change the base layers unseen.
     - The release run records the tool versions, the thread count and a digest of every layer of both levels' sealed GDS. A later change rebuilds 1.1 and stops unless the layers below Metal1 match.
     - ``eco-start`` record of the release run (runs/release/eco_start_1_1.txt, run P19), and the compare mode's bad cases
   * - E4
     - medium
     - A metal-only change cannot add cells, and the spare group had neither a delay cell nor a diode, so a new route that breaks fast-corner hold or an antenna rule has no remedy.
     - Each spare group holds one ``dlygate4sd3_1`` and one ``antennanp``. The change's hold repair joins the nearest unused delay cell ahead of an endpoint that misses hold.
     - ``check-spares`` counts the mix of every group; run P19 (46 complete groups at the chip, 15 in the partition); ``check-eco-hold-bad-cases`` mends a miss made by an extra hold margin with a spare delay cell on the routed chip of the change
   * - E5
     - medium
     - A STATUS reply takes and clears "strobe seen", and ``host_rst_n`` alone then cuts the reply, so the host never sees the strobe.
     - For release 1.2. No claim that a strobe is never lost; the flag's value after each reset alone, a cut reply included, is specified.
     - Specified in the interface, section 6.2 (strobe seen outcomes). Tested by the bench run ``resets_host``: its ``hrst_sweep`` applies ``host_rst_n`` alone in each cycle from before the take of a STATUS with the flag set to past its reply's last byte, and checks that the reply and the next STATUS carry the flag as that section gives for each cycle. The run passes on the RTL and, in signoff's gatesim check, on both netlists

5. Release 2.0
==============

The plan for the idle-power revision was read against the requirements,
the specification, the interface and the RTL of release 1.2 by a reviewer
with no part in it. Its findings are given below.

.. list-table:: Findings for release 2.0
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - With an enable registered from current values, the first byte taken at a host edge opens the host gate two edges later, when the input register already holds the second byte, so the type byte is lost. A SEARCH's push is set at the CHECK edge while no listed term holds at the next edge, so the push stays high and one SEARCH runs twice.
     - Each enable register takes the next-state activity of its gate's registers, pushes and other outgoing pulses included (specification, section 4.2). Terms that would need a synchronizer's first stage (a FIFO's not-empty by its synchronized pointer, the host clear) and the resets drive the gate directly.
     - The enable proof (``make check-enable-proof``); the lockstep with 1.2 (``make check-lockstep``) on every bench run, with ``idle_link`` (packets to an idle chip after long idles) and ``queue``
   * - P2
     - high
     - Capture's clk-side registers and both sample buffers were in no always-on list and behind a gate with no capture term, so with capture on and no search queued every slot step and buffer write is lost.
     - They are clocked by the control gate, whose enable holds while capture is on, a configuration differs from the one in force, a capture pulse is still high or a buffer is written.
     - ``capture_idle`` (CONFIG with capture off, capture on with no search, buffer-ready bits and AGC in STATUS), the enable proof and the lockstep
   * - P3
     - high
     - After ``rst_n`` alone in idle, ``link_open`` rises but ``host_rx_ready`` and its synchronizer sat behind the host gate, whose only reset term was ``host_rst_n``'s release, so ready stays low until ``host_rst_n`` is pulsed, also at power-up with ``rst_n`` released last.
     - ``host_rx_ready``, the ``link_open`` synchronizer and the parser's ``link_open`` are always-on. Both gates are open while any reset or clear is asserted and for three edges after it.
     - ``power_up`` (``rst_n`` released after ``host_rst_n``, each reset alone in idle then a packet), ``reset_cycles``, the four-state reset check
   * - P4
     - medium
     - A host gate held on adds about 0.7 mW, so idle stays under 3.0 mW and a held-on enable passes the idle power check.
     - The idle check counts the edges at every root gate's output in the idle window and fails on any.
     - ``check-idle-power`` with the five gates; its bad cases: a held search gate in a small netlist, and the chip's final netlist with a gate's enable tied on
   * - P5
     - low
     - IDENT carries the revision and a check byte that makes the sum zero (0xC7 with 0x12, 0xB9 with 0x20), so a lockstep compare that sets aside only the revision byte fails every IDENT case.
     - The lockstep sets aside IDENT's revision and check bytes, found from the pins. The bench takes its expected packets from the case files, which the model writes with 0x20.
     - ``check-lockstep`` (it reports the bytes set aside in each run)

The suspicions that the reviewer could not show, each with its test, are
given below.

.. list-table:: Suspicions for release 2.0
   :header-rows: 1
   :widths: 40 60

   * - Suspicion
     - Test
   * - A gate closes while the parser is in its reply state, and ``status_take`` held high clears the always-on "strobe seen" flag at every edge.
     - The parser's state outside RECEIVE holds the control gate open, so the gate cannot close in the reply state; the enable proof shows it for every register. ``strobe_idle`` raises a strobe in each of 48 cycles after a reply ends and around STATUS pairs to an idle chip.
   * - A reset window that starts after ``host_clear`` falls misses a FIFO's synchronous clear and leaves a stale transmit write pointer.
     - ``host_clear`` drives the control gate directly and the gate stays open three edges after it. ``host_clear`` (two seeds) pulses ``host_rst_n`` at lengths 4 to 12 in each of 24 cycles after a reply with the FIFO pointers at 8 and 12, each followed by a quiet window and an exact STATUS.
   * - The four-state reset simulation finds unknown registers behind gates that open only at a reset's release.
     - Every gate is open while its resets are low; ``check-reset-xcheck`` passes on the 2.0 RTL with no control output unknown after each reset.
   * - Insertion delay against its 56 ps margin of 1.2 with a new root gate.
     - ``check-insertion-pilot_scanner`` at the release run.
   * - The sustained-search power of a second set of taps and balance stages.
     - ``check-idle-power`` reports the sustained figure, held to 70.6 mW.
