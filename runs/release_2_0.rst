.. ----------------------------------------------------------------------------
.. release_2_0.rst  Runs of release 2.0, the idle-power revision
.. ----------------------------------------------------------------------------

===============================
Pilot PN Scanner: Release 2.0
===============================

Release 2.0 adds the control and host gates (specification, sections 4.2
and 12) and reports revision 0x20. It changes the RTL, so the chip is built
again from it on every layer; the partition does not change. The sections
below give the runs that decided it: the idle-power breakdown of release
1.2 (run I1), the gate-edge count (I2), the function checks of the new RTL
(U1), the lockstep with release 1.2 (L1), the enable proof (N1), the
chip's first build (Q0 to Q6 and Q8) with its idle power (I3), the record
baseline of 2.0 (Q7), the release run P23, in which both levels passed
signoff and every own check passed but the step of the bad cases failed,
the held-gate bad cases with that fault mended (J1), an experiment
with clock repeaters for a later revision (X1), and the converter clock
register with the chip built again from it (C1, U2, L2 and S1).

1. Idle power of release 1.2 by row (run I1)
============================================

The idle window of release 1.2's release run P22 was broken down by clock
stage and unit on P22's build (commit 7448a52), with the chip's and the
partition's final netlists, both levels' sign-off parasitics at the typical
corner and the window's activity from the workload on the final netlists.
``scripts/idle_power_breakdown.py`` reads the same session as the idle
check, so its rows must add up to the check's figure, and they do.

.. code-block:: text

   idle    window 3387.0 to 105123.0 ns
   idle    standard cells     9.8239 mW  (sequential 5.8769, combinational 0.0708, clock 3.8762), macros 0.0022 mW,
           189499 pins annotated, 1263 drivers without parasitics
     ungated core branch (clk_core)
       tree builder levels                                                        64    0.9586   9.76%
       leaf buffers                                                              168    1.6285  16.58%
       register clock pins                                                      1062    5.3362  54.32%
     search branch behind its gate
       register clock pins                                                      2153    0.0000   0.00%
     ungated host clock branch (host_clk)
       register clock pins                                                       219    0.4704   4.79%
     sum of the rows                                                                    9.8239 100.00%
     report_power, standard cells (the idle check figure)                               9.8239

The table of every row is in the specification, section 12.1. The ungated
core branch takes 8.80 mW of the 9.82 mW, although nearly all of its 1,062
registers hold their values through the window: 2.494 mW of its register
clock pins are search control's, 1.942 mW the packet unit's, 0.646 mW the
sample buffers' read registers. Only the sample-phase counter and search
control's pass timer change in the window. The timer counts up to 65,535
cycles after reset or a pass start, so it counts through the whole window;
release 2.0 stops it in IDLE, where its count is never read, since a
next-state enable would otherwise hold the control gate open.

From the same data, the always-on logic of release 2.0 (114 registers of
1.2 and the two new enable registers) is estimated at 1.38 mW, a margin of
1.62 mW to the 3.0 mW target (specification, section 12.2). The estimate
rests on 1.2's placement and balancing and on P22's means for 0.29 mW of
it. The breakdown's own consistency test (rows against report_power) has no
bad case.

2. Edges at the root gates in the idle window (run I2)
======================================================

A host gate held open would add only about 0.55 mW (finding P4), so the
idle check now also counts the edges at the output of every root gate named
by ``--gates`` in the idle window's activity, and fails on any edge, on a
gate that the netlist lacks and on an output net missing from the activity.
On P22 with the three gates of 1.2 it passed. On a copy of P22's final
netlist whose PN gate has its GATE pin tied high
(tests/cases/idle_power_bad/hold_gate_open.py), run through the workload on
the netlists again, the bench still passed and the check failed.

.. code-block:: text

   u_clock_reset/u_search_gate      u_clock_reset__u_search_gate__u_cell         clk_search                     0
   u_clock_reset/u_pn_gate          u_clock_reset__u_pn_gate__u_cell             clk_pn                         0
   u_clock_reset/u_capture_gate     u_clock_reset__u_capture_gate__u_cell        clk_capture                    0
   PASS check_idle_power: idle at 14.19% of sustained search, no edge at 3 root gates

   u_clock_reset/u_pn_gate          u_clock_reset__u_pn_gate__u_cell             clk_pn                     24001
   ratio   15.51% of sustained search (at most 15%)
   FAIL check_idle_power: u_clock_reset/u_pn_gate: 24001 edges at its output clk_pn in the idle window
   FAIL check_idle_power: idle standard-cell power is 15.51% of sustained search

Every gate of 1.2 held open also breaks the 15% ratio, so a small netlist
with a held search gate (tests/cases/idle_power_bad/gate_held.v) shows the
edge count failing on its own at a ratio of 6.02%. The check also holds the
idle and search figures to the bounds that it is given (3.0 mW and
70.6 mW at the chip); on the small netlist a bound of 0.01 mW fails it on
the idle figure alone (0.0122 mW). The held-open case takes 10 minutes 28
seconds a gate at 4 threads, most of it the Verilator build of the
netlists.

3. Function checks of the 2.0 RTL (run U1)
==========================================

``signoff run signoff/pilot_scanner.toml --only design,bench,coverage,mutants``
on commit 338286a with the case files regenerated for revision 0x20 passed
every group at 4 threads.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 94 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 728 s
           note: survivor 4 (all): rtl/matched_filter.sv:38: u_matched_filter.sample_start_q is never reset
           note: survivor 5 (all): rtl/search_control.sv:143: u_search_control.span is never reset
           note: survivor 15 (all): rtl/energy_store.sv:26: '!test_mode' stuck at 1, in the logic of u_energy_store0.macro_dout
           note: survivor 17 (all): rtl/packet_unit.sv:269: u_packet_unit.core_active stuck at 1

Survivor 17 holds the control gate's enable on. It changes no pin, as the
plan expects of such a mutant, and the gate-edge count is its test: with the
control gate open through the idle window the check fails on that gate's
edges (the held-gate case of section 2, made for the control gate by
``IDLE_GATE_FAULTS``). Survivors 4 and 15 survived release 1.2's release
run P22 too (as 4 and 14), in code that release 2.0 does not change.
Survivor 5, the lost reset of ``span``, is new in this draw, since the
draw follows each expression's text and search control was rewritten.
``span`` is loaded in START, and only SNAPSHOT (through the interval count)
and ADVANCE read it, which START always precedes, so its reset value never
reaches a pin and no test can catch the mutant. The bars of the check are
met with these survivors.

With the seven idle and reset cases added (commit c555330), the bench's 19
runs pass on the 2.0 RTL and on the 1.2 RTL with its own case files, and the
mutants draw 26 of 30 over all modules and 20 of 20 in control logic; the
new runs caught no mutant that the 12 missed. The new runs passed on the
1.2 netlists by hand (56 runs of signoff's gate-level benches, from three
random starts and from all ones), since no 2.0 netlist existed then.

4. Lockstep with release 1.2 (run L1)
=====================================

``scripts/lockstep.py`` builds release 1.2's RTL from commit 7448a52 beside
the current RTL, under a wrapper with the chip's ports
(tests/lockstep_pilot_scanner.sv) that feeds the bench the current copy's
outputs and compares ``host_rx_ready``, ``host_tx_valid``,
``host_tx_data``, ``scan_out`` and each copy's converter clock at both edges
of ``clk`` and ``host_clk``, from the first sample with ``rst_n`` low. It
recognizes IDENT replies from the pins and sets aside their revision and
check bytes, also while the data pins hold the check byte after the packet.

.. code-block:: text

   runs: 12 from designs/pilot_scanner.json, 7 from designs/pilot_scanner_gating.json
   PASS test=framing,seed=2: BENCH PASS, 773009 samples from clk cycle 20 to 271480, 0 differences,
        64 IDENT bytes set aside in 32 replies (64 unequal, 1207 samples of a held byte), 2 s
   PASS test=strobe,seed=9: BENCH PASS, 28633326 samples from clk cycle 20 to 10055269, 0 differences,
        72 IDENT bytes set aside in 36 replies (72 unequal, 26272 samples of a held byte), 55 s
   LOCKSTEP PASS: 19 runs, every output pin equal in every cycle, IDENT's revision and check bytes aside

The bad case (tests/cases/lockstep_bad/control_enable_search.patch) drops
search control's term from the control gate's enable, and 4 of the 19 runs
fail on a pin.

.. code-block:: text

   FAIL test=framing,seed=2: LOCKSTEP DIFF at 1111648.077 ns, clk cycle 131122, host_clk cycle 55583,
        pin host_tx_valid: current 0x0, reference 0x1
   LOCKSTEP FAIL: 4 of 19 runs failed

Dropping other single terms (the sample buffers', the divider's, the
transmitter's read, the builder's waiting reply) changed no pin in the 12
original runs, so the lockstep alone does not show that every term is
needed; the enable proof of section 5 judges each register. The full check
takes 1 minute 27 seconds at 4 threads, of which the strobe run takes 55 s.

5. Enable proof (run N1)
========================

``scripts/enable_proof.py`` proves, for every register behind the control
and host gates, that the gate's enable, the register's reset or D equal to
Q holds at every cycle. It reads the RTL with read_slang, ties
``test_mode`` and ``scan_en`` to 0, finds the registers by their clock net
(the gate cell's GCLK) and gives each one an assertion of its own for SBY's
``abc pdr``. Each gate is proved in a model of its own clock domain: every
register steps at each cycle of one abstract clock, those behind another
gate of the domain only while that gate's enable is high, and the other
domain, the converter and the pins are free. The sample buffers' ports are
modelled as the kit's model gives them, so a memory behind a gate is proved
to have no access while the gate is closed. Anything not proved fails.

.. code-block:: text

   proof   u_clock_reset.u_control_gate: 124 proved, 0 failed, 0 undecided in 25 s (sby code 0)
   proof   u_clock_reset.u_host_gate: 25 proved, 0 failed, 0 undecided in 2 s (sby code 0)
   PASS enable_proof: every register behind u_clock_reset.u_control_gate, u_clock_reset.u_host_gate holds while its gate is closed

The control gate clocks 120 registers (999 bits, the FIFO storage word by
word) and 4 memory port checks, the host gate 25 registers (183 bits). The
bad cases fail and name registers: ``link_active`` dropped from the
control enable fails the parser's state (at step 8), the builder, the
transmit FIFO, the capture configuration and the first queue entry, and
``transmitter_active`` dropped from the host enable fails ``tx_valid``,
``tx_data``, ``tx_last`` and the transmit FIFO's read pointer.

.. code-block:: text

   FAIL  u_packet_unit.u_packet_parser.state      2  packet_parser.sv:172  step 8
   FAIL  u_packet_unit.u_link_transmitter.tx_valid   1  link_transmitter.sv:29  step 6

Run on release 1.2's RTL for the gates of 1.2, which the rule of release
2.0 does not bind, the proof passes the PN gate (11 registers in 8 s) and
fails ``u_capture.small_add`` behind the capture gate, which closes as the
reset ends while the register would load 2 from its zero sums; it is read
only while capture runs, so the gate is open and the register reloaded
first, and no pin sees it. Behind the search gate, 29 accumulator pipeline
registers with no reset or enable fail at step 3, since that gate's enable
is search control's state rather than the next state of the registers it
clocks; ``stage_valid`` qualifies them further on, so no pin sees it, and
443 others were still undecided after 30 minutes. Both findings hold for
2.0, whose search and capture gates are 1.2's.

Not covered by the proof: memory contents (only the enables), the gate
cell's own latch and the enable's timing (left to static timing), test mode
and scan shift, and the relations between the clock domains, which the free
other domain over-approximates. The proof shows the gated design equal to
the ungated one cycle by cycle; its equality with release 1.2 at the pins
is the lockstep's.

6. Idle power of the first 2.0 chip (run I3)
============================================

The workload ran on the final netlists of the chip of run Q4 (section 7)
and of the partition of run Q0 (``scripts/power_sim.py`` at 4 threads, BENCH
PASS, 251,721 cycles, ``pass_cycles`` 1214), and the idle check read them
with the sign-off parasitics of runs Q5 and Q6 at the typical corner, with
the five root gates and the bounds of release 2.0.

.. code-block:: text

   idle    standard cells     1.5259 mW  (sequential 0.5330, combinational 0.0622, clock 0.9308)
   search  standard cells    70.1108 mW  (sequential 35.2498, combinational 10.0774, clock 24.7837)
   Registers clocked in the idle window: 124 bits in 30 groups, 0.4800 mW at their clock pins
   u_clock_reset/u_control_gate     u_clock_reset__u_control_gate__u_cell        clk_control           0
   u_clock_reset/u_host_gate        u_clock_reset__u_host_gate__u_cell           clk_link              0
   ratio   2.18% of sustained search (at most 15%)
   idle    1.5259 mW (at most 3 mW)
   search  70.1108 mW (at most 70.6 mW)
   PASS check_idle_power: idle at 2.18% of sustained search, no edge at 5 root gates

The breakdown of the same window gives where the 1.53 mW go, beside run
I1's rows for release 1.2.

.. table:: Idle standard-cell power, release 1.2 (I1) and the first 2.0 chip (I3)

   ===========================================  =================  ==============
   Part                                         1.2 (P22)          2.0 (Q4)
   ===========================================  =================  ==============
   trunk repeaters, balance stages, root gates  0.2129 mW          0.2349 mW
   core branch, root to taps                    0.8145 mW          0.3067 mW
   core branch, tree levels, leaves, siblings   2.6506 mW          0.3013 mW
   core branch, register clock pins             5.3362 mW          0.3893 mW
                                                (1,062 registers)  (82 registers)
   host branch, clock cells                     0.1970 mW          0.0865 mW
   host branch, register clock pins             0.4704 mW          0.0908 mW
                                                (219 registers)    (42 registers)
   control, host, search, PN, capture branches  0                  0
   registers, other pins                        0.0660 mW          0.0486 mW
   combinational logic                          0.0638 mW          0.0551 mW
   leakage and partition                        0.0126 mW          0.0128 mW
   total                                        9.8239 mW          1.5259 mW
   ===========================================  =================  ==============

The figure is 0.15 mW above section 12.2's estimate of 1.38 mW: the
always-on core branch has 82 register clock pins where the estimate
counted 78, its balance stages draw 0.139 mW (42 stages) and the trunk
0.154 mW. Sustained search rose from 69.214 mW to 70.111 mW (1.3%), inside
the 70.6 mW bound by 0.49 mW; the control branch's 10 taps, 182 leaves and
line repeaters run through every search. These figures come from a build
of the flow in progress and not from the release run.

7. The first chip of release 2.0 (runs Q0 to Q6)
================================================

The chip was built from commit 338286a's RTL with the flow that was
committed as 429d374, in a clone of its own at 8 threads and seed 7, stage
by stage, and judged at placement and global routing before it was routed.
The partition (Q0) came out with P22's database byte for byte and passed
its sign-off (Q5: SIGNOFF PASS, 28 checks, record 22 of 22).

The flow's clock structure puts the five root gates at the clock centre
and the control and host enable registers 25 um from their gates
(flow/pilot_scanner/clock_roots.tcl). The control branch has taps, lines
and balance stages of its own and the always-on core branch keeps 4 taps
and 13 leaves for its 82 registers. The branches compare with release 1.1's
as follows.

.. table:: Clock structure after the tree, release 1.1 (P19) and the first 2.0 chip (Q2)

   ===========================  ===========  ====================
   Item                         1.1          2.0
   ===========================  ===========  ====================
   taps: core, control          11, none     4, 10
   taps: search, PN, capture    14, 2, 4     15, 3, 4
   leaves: core, control        168, none    13, 182
   leaves: search, PN, capture  349, 20, 47  384, 15, 54
   host leaves                  32           8 always-on, 32 link
   line repeaters               16           33
   balance stages               147          238
   ===========================  ===========  ====================

A line whose upright leg would cross a memory with no opening of 40 um now
turns round the memory's open end, with its repeaters on that path and one
at the corner, so the balancing sees the length that routing gives it. In
release 1.1 the line round sample buffer 1 was estimated at 404 um and
routed at 1,744 um round the buffer's east end, which set the worst setup
path and left insertion 56 ps inside its limit. The nine planned lines of
2.0 routed within 1% of their plans.

.. table:: Planned and routed length of the long clock lines (Q4)

   ===========  ==========  ==========
   Line         Plan        Routed
   ===========  ==========  ==========
   control_1_0  1,457.8 um  1,456.0 um
   control_2_0  1,189.3 um  1,194.0 um
   control_3_0  848.9 um    850.5 um
   search_1_0   2,135.2 um  2,154.6 um
   search_2_0   1,179.8 um  1,188.9 um
   search_3_0   826.7 um    826.4 um
   capture_1_0  1,561.4 um  1,559.0 um
   capture_2_0  1,195.4 um  1,195.6 um
   capture_3_0  853.3 um    855.2 um
   ===========  ==========  ==========

Global routing (Q3) ended with no overflow on any layer, setup +0.040 ns
(a reset recovery path into replay, launched on the core branch and
captured on a search tap) and hold +0.065 ns at the fast corner. Its
insertion estimate read 3.521 ns; on release 1.1 the same estimate read
3.613 ns where sign-off's parasitics gave 3.444 ns, so the chip was routed.
Detailed routing ended with 0 violations and 0 antenna violations, and the
flow's repair after routing left setup +0.372 ns at the slow corner and
hold +0.122 ns at the fast corner (1.1: +0.392 and +0.085 ns).

.. code-block:: text

   DRT-0199 9813 -> 3701 -> 3207 -> 104 -> 7 -> 0
   SLACK eco_after_flow   slow setup +0.372 hold +0.328 ; fast setup +2.612 hold +0.122
   PASS check_insertion: 3.248 ns within 3.500 ns
   PASS check_flat_timing: 6 sessions, every slack positive
   PASS check_antenna_strict: 0 markers, none over the allowed ratio
   PASS check_current_density: all 527681 supply segments within the technology LEF's DC limits, worst 54.1% of the limit on Metal1
   PASS check_revision: 8 pairs abut beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision 0x20
   PASS check_scan_shift: 4 chains of 1596, 1595, 1610, 1602 flip-flops, 3720 random bits each (seed 1); 128 unused spare flops outside the chains
   PASS partition_unchanged: 25 layers of the partition as in runs/release/eco_start_1_2.txt

The own checks on Q4 and the sign-off parasitics of Q5 and Q6 give the
figures below beside release 1.2's.

.. table:: First 2.0 chip against release 1.2

   ====================================================  ==================  ==================
   Figure                                                1.2 (P22)           2.0 (Q4 to Q6, I3)
   ====================================================  ==================  ==================
   main-clock insertion, sign-off's slow parasitics      3.444 ns            3.248 ns
   setup, functional mode, slow corner, flat timing      +0.393 ns           +0.267 ns
   idle standard-cell power                              9.824 mW            1.526 mW
   sustained-search standard-cell power                  69.214 mW           70.111 mW
   static IR drop, VDD (Q6; P23 below)                   0.39% (4.63 mV)     0.39% (4.62 mV)
   worst DC current density, Metal1                      52.3%               54.1%
   core utilization, placed                              52.47%              52.49%
   spare groups at the chip, worst register              46, 141.1 um        49, 136.0 um
   scan chains (chip flip-flops and partition's)         1,594 to 1,614      1,595 to 1,610
   ====================================================  ==================  ==================

The chip's sign-off (Q6) passed 26 checks (lock, design, size, structure,
equivalence, antenna, placement, bench, crossings, parasitics, electrical,
slack 66 of 66, grid, corners, power, clocks, constraints, exceptions, SDC,
routing, coverage, IR, macros, gatesim, RTL, mutants) before this record
was written; its DRC, LVS, levels and record checks had not ended, so the
chip has no verdict here and release 2.0 is not signed off. The setup
slack of the flat timing fell from +0.393 to +0.267 ns, but not through
the clock tree's balance target, which rose to 3.30 ns, set by 59 replay
registers that placement put west of sample buffer 0 at the end of a
2,135 um line (the balancing added 91 stages, which also costs search
power). The paths (read in run P23, whose database is Q4's, section 9)
show that the worst setup path of both
the flat timing (+0.267 ns) and signoff (+0.372 ns) is the input port
``scan_in[1]`` into the partition's first scan register in the
functional mode, where the port's 4.24 ns input budget meets five hold
delay cells (``dlygate4sd3_1``, 4.3 ns in all) and a partition clock
pin that the tree reaches 1.89 ns after the edge. In release 1.2 the same
path had four such cells and +0.741 ns. The worst path between
registers reads +0.609 ns in signoff (a reset recovery path from the
core reset synchronizer into replay), against +0.393 ns in release 1.2
(capture into search control). A repeater at the ``clk`` pad and one
30 um from each line's root were estimated from Q2's arrivals to take
about 0.25 ns off every branch; run X1 tried them (section 10).

Q6 was ended before its DRC, LVS, levels and record checks had
finished. Q8 judged those three on Q4's build (``signoff run
signoff/pilot_scanner.toml --only drc,lvs,levels -j 3``, beside the
release run): DRC 3 of 3 items in 4,368 s (0 violations; the 884 markers
where a bond pad meets its I/O cell lie inside the kit's black boxes and
are not counted), LVS 28 of 28 in 1,529 s, levels 1 of 1 (SIGNOFF
PARTIAL, 3 passed). The record check was judged by the release run
against Q7's baseline (sections 8 and 9).

The seven idle and reset runs passed on this chip's netlists through the
second design description (``signoff run signoff/pilot_scanner.toml -D
cases=_gating --only design,bench,gatesim``: bench 11 of 11, gatesim 14 of
14 in 128 s).

Not run on this chip: a complete ``make signoff``, the hand-off views and
summary, and the ECO start record at a commit (it was written in the clone
only, with tool lines equal to release 1.2's record).

8. The record baseline of 2.0 (run Q7)
======================================

signoff's ``record`` check holds a run's main figures within 2% of
runs/signoff.csv (a slack within 2% of the period). Release 2.0 rebuilds
the chip on every layer, so the baseline of release 1.2 could not judge
it: Q4's wire length lies 3.6% and its power 2.0% from it. Q7 ran
``signoff run signoff/pilot_scanner.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on Q4's build (8 jobs, 5 minutes; SIGNOFF PARTIAL, 8 passed), which wrote
21 figures of the chip to runs/signoff.csv. The partition's rows were not
rewritten; its database is release 1.2's byte for byte (Q0) and Q5 passed
its record check, 22 of 22.

.. table:: Chip rows of runs/signoff.csv, release 1.2 (run R6's baseline) and 2.0 (Q7)

   ===================  ==========  ==========  ==========================================
   Figure               1.2         2.0         Why it moved
   ===================  ==========  ==========  ==========================================
   wire_length_um       1,771,563   1,834,950   +3.6%: the control branch's taps and lines,
                                                the lines planned round the memories
   cell_area_um2        538,793     547,836     +1.7%: 91 more balance stages, 17 more
                                                line repeaters, the root gates and enable
                                                logic, spare groups placed again (49)
   synth_cells          28,546      28,926      +380: two root gates, their registered
                                                enables and terms, the split
                                                search-control state logic
   timed_endpoints      28,513      28,601      +88: the new registers and gate pins
   power_mw             44.892      45.780      +2.0%: sustained workload, clock stages
   setup_slack_ns       +0.393      +0.372      the worst path is now the input port
                                                scan_in[1] into the partition, with
                                                five hold delay cells; between
                                                registers +0.609 (section 7)
   hold_slack_ns        +0.085      +0.123      chip rebuilt, hold repaired again
   excepted_endpoints   254         248         not traced by name
   ===================  ==========  ==========  ==========================================

The bench's figures, the areas of die and core, the period, the 12
exceptions and their 8 ns bound did not move. The baseline was committed
as afa3104, the commit of the release run (section 9), so that the release
run's ``record`` check judges 2.0 against 2.0's first chip.

9. Release run P23
==================

P23 is ``make signoff NUM_CORES=8 OR_SEED=7`` in a clean clone of afa3104
with an empty build folder and the specification's locked limits and bench
beside the clone, pinned to ten cores, started at 03:42:58 (UTC); runs Q7
(before it), Q8 and X1 used the other five cores for part of it. Commit
afa3104 is the flow of 429d374 with the record baseline of section 8.
Both levels are SIGNOFF PASS and every own check passed; the step of the
bad cases failed, so P23 is not a complete release run:

.. table:: Steps of P23

   ======================  ======  ========  ===========================================================
   Step                    Result  Ended     Line
   ======================  ======  ========  ===========================================================
   build-matched_filter    PASS    03:54:27  the partition built from afa3104 (10 min)
   signoff-matched_filter  PASS    04:17:55  SIGNOFF PASS matched_filter: 28 passed; not applicable:
                                             frozen, macros, rebuilt, levels, goals, faults
   build-pilot_scanner     PASS    05:44:40  the chip from synthesis to the sealed GDS with fill
   eco-test-modes          PASS    05:44:41  no test-mode repair session stopped
   antenna-strict          PASS    06:26:39  31 rules, 0 markers, deck 42.0 min
   signoff-pilot_scanner   PASS    06:53:06  SIGNOFF PASS pilot_scanner: 32 passed; not applicable:
                                             frozen, rebuilt
   bench-gating            PASS    06:54:40  the idle and reset runs on the netlists: bench 11 of 11,
                                             gatesim 14 of 14 (SIGNOFF PARTIAL by construction)
   eco-start               PASS    06:58:37  ECO START RECORD PASS (runs/release/eco_start_2_0.txt)
   partition-unchanged     PASS    06:58:37  25 layers of the partition as in eco_start_1_2.txt
   own-checks              PASS    07:28:53  every own check passed (below)
   own-bad-cases           FAIL    08:05:05  every case ended as it should up to the held-gate cases on
                                             the final netlist: "FAIL idle_power_open_u_control_gate:
                                             not failed on the edges of u_clock_reset/u_control_gate"
   handoff                 PASS    08:06:01  views of both levels; PAD LIST PASS
   summary                 PASS    08:06:18  PASS instrument_summary
   ======================  ======  ========  ===========================================================

Its summary line was ``12 passed, 1 failed`` after 4 hours 23 minutes.
The step of the bad cases printed 63 PASS lines (its cases up to the
lockstep's) before the first held-gate case failed; make stopped the step
there. That case never ran the idle check on its copy of the netlist: the
rule ``check-idle-gate-open-GATE`` is written by ``eval`` while checks.mk
is read, and ``expect_fail``, which runs the check and writes its log, was
defined further down the file, so the rule held an empty command in its
place and the following ``grep`` found no log::

   grep: .../build/own_checks/idle_power_open_u_control_gate.log: No such file or directory
   FAIL idle_power_open_u_control_gate: not failed on the edges of u_clock_reset/u_control_gate

The fault is in the harness of the bad case, not in the chip or in the
idle check, and the case failed as a case that cannot run must. The held
gate's simulation had run (its power_sim folder was written). Run J1
(section 9.1) ran both held-gate cases with the definitions moved to the
top of checks.mk.

Both final databases repeat earlier builds byte for byte: the chip's
6_final.odb has the sha256 of Q4's (f3d68bdf...), the partition's that of
release 1.2's (9da6561f...), and the ECO start record of 2.0 differs from
the one written on Q4's build in its commit and local-changes lines alone.
Every figure of the chip's report that Q7 recorded came out equal, and the
record check passed 23 of 23 (22 of 22 at the partition). The chip's
judged items of note::

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  bench        16 of 16 items passed, 279 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 2555 s      (survivors 4, 5, 15 and 17, section 3)
   PASS  lvs          28 of 28 items passed, 2057 s
   PASS  drc          3 of 3 items passed, 3966 s      (partition 3 of 3 in 1027 s)
   PASS  faults       6 of 6 items passed, 138 s
   PASS  record       23 of 23 items passed, 0 s

The own checks printed the figures of sections 6 and 7 again, among them::

   PASS reset_xcheck: host_rx_ready, host_tx_valid, scan_out and u_dual_adc.clk known after every reset
   PASS check_utilization: 52.49% within 2.5 points of 52%
   PASS check_insertion: 1.048 ns within 1.100 ns
   PASS check_insertion: 3.248 ns within 3.500 ns
   PASS check_current_density: all 527681 supply segments within the technology LEF's DC limits, worst 54.1% of the limit on Metal1
   idle    1.5259 mW (at most 3 mW)
   search  70.1108 mW (at most 70.6 mW)
   PASS check_idle_power: idle at 2.18% of sustained search, no edge at 5 root gates
   PASS check_scan_shift: 4 chains of 1596, 1595, 1610, 1602 flip-flops, 3720 random bits each (seed 1); 128 unused spare flops outside the chains
   PASS check_flat_timing: 6 sessions, every slack positive
   CONVERTER DROP-IN PASS
   PASS check_spares: 15 complete groups, every input tied in its group, every output open, every register within 150 um of a group (worst 137.0 um)
   PASS check_spares: 49 complete groups, every input tied in its group, every output open, every register within 150 um of a group (worst 136.0 um)
   PASS check_revision: 8 pairs abut beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision 0x20
   PASS enable_proof: every register behind u_clock_reset.u_control_gate, u_clock_reset.u_host_gate holds while its gate is closed
   LOCKSTEP PASS: 19 runs, every output pin equal in every cycle, IDENT's revision and check bytes aside

signoff's static IR drop of the chip reads 0.44% (5.26 mV) on VDD and
0.35% (4.15 mV) on VSS, at balance stages by the clock centre, against
0.39% (4.63 mV) and 0.29% in release 1.2. Q6 had read 0.39% (4.62 mV) on
the same database because its power check ran before the partition's
sign-off had ended, and so counted the partition only by its Liberty view
(40.0 mW of VDD power against P23's 45.8 mW, where the partition counts
with the 5.757 mW of its own run).

Flat timing of both netlists with their sign-off parasitics gave, in the
functional mode, setup +0.267 ns at the slow corner (the port
``scan_in[1]`` into the partition's ``sample_valid_q``, section 7) and
hold +0.123 ns at the fast corner (``u_accumulator/energy_count[6]`` into
energy store 1), and in shift and capture hold +0.126 ns at the fast
corner.

9.1 The held-gate cases with their rule mended (run J1)
-------------------------------------------------------

J1 ran ``make -j2 -k check-idle-gates-bad`` on P23's build with the
checks.mk of commit 30073df, which defines ``expect_fail`` and
``expect_pass`` at the top of the file. Each case ties one gate's enable on
in a copy of the chip's final netlist
(tests/cases/idle_power_bad/hold_gate_open.py), runs the workload on it and
the partition's netlist, and must fail the idle check on that gate's edges::

   FAIL check_idle_power: u_clock_reset/u_control_gate: 24001 edges at its output clk_control in the idle window
   PASS idle_power_open_u_control_gate: the bad case fails
   FAIL check_idle_power: u_clock_reset/u_host_gate: 10174 edges at its output clk_link in the idle window
   PASS idle_power_open_u_host_gate: the bad case fails

With the control gate held open the idle window reads 9.964 mW (14.21% of
sustained search), with the host gate held open 2.103 mW (2.97%). The
held host gate stays under the 3.0 mW target, as finding P4 expected, and
only the edge count catches it; the held control gate is the test of
mutant survivor 17 (section 3). The two cases took 17 minutes at two jobs.
A release run of commit 30073df, which would run these cases inside
``make signoff``, has not run.

10. Repeaters at the clock pad and at each line's head (run X1)
===============================================================

Section 7 left the balance target at 3.30 ns, set by replay registers at
the end of the 2,135 um search line, and estimated from Q2's arrivals that
a repeater at the ``clk`` pad and one 30 um from each line's root would
take about 0.25 ns off every branch. X1 tried both on a copy of Q4's build
from the clock tree on (the trunk's first ``buf_16`` 40 um from the pad,
then repeaters evenly to the clock centre; each line's first repeater
30 um from its root), at 4 threads and seed 7, and was judged at global
routing. It is an experiment for a later revision: release 2.0's flow and
run P23 do not hold it. The change to flow/pilot_scanner/clock_prepare.tcl
is kept as runs/experiments/x1_clock_heads.patch.

.. table:: X1 against Q2 and Q3 (the same placement)

   ===============================================  ==========  ==========
   Figure                                           Q2, Q3      X1
   ===============================================  ==========  ==========
   latest branch after balancing (tree builder)     3.304 ns    3.192 ns
   balance stages added in the two rounds           214         194
   global route overflow                            0           0
   setup, slow corner, global-route parasitics      +0.040 ns   +0.089 ns
   hold, fast corner, global-route parasitics       +0.065 ns   +0.064 ns
   insertion estimate on global routes (slow)       3.521 ns    3.365 ns
   ===============================================  ==========  ==========

The repeaters took 0.11 ns off the balance target and 0.16 ns off the
insertion estimate, less than the 0.25 ns estimated, and gave 0.049 ns of
setup at global routing. X1 was not routed; its power in the workload was
not measured.

11. Converter clock across resets (runs C1, U2, L2 and S1)
==========================================================

In the chip of P23 the core reset cleared the divider's output register
``adc_clk_q`` asynchronously, and ``adc_clk`` ran from it through
``u_adc_clk_and`` to the converter, so an ``rst_n`` that fell in a high
phase ended that phase at once, at any width. The converter has no reset,
and its slow-corner Liberty view gives ``min_pulse_width_high`` 91.553 ns.
The bench's converter model pauses its checks while the core reset is
low, so no bench run saw it. The same path served the exit from test mode,
where the AND gate opened on whatever the last scan pattern had left in
``adc_clk_q``.

Commit d9945b6 leaves the divider's registers and their asynchronous reset
as they were, and computes their next state apart from them.
``adc_clk_q`` is no longer reset. It rises with the divider and falls 12
edges after that rise, which it reads from a 12-stage history of the
divider's next level that the reset does not clear either. The capture
gate stays open while ``adc_clk_q`` is high. The history fills with the
divider's reset value within 12 edges, so ``adc_clk_q`` is low 13 clk
cycles after ``rst_n`` first falls from power-up, which the four-state
reset check confirms at the chip. The integration notes (section 4) assert
both resets while ``test_mode`` still holds ``adc_clk`` low, and release
``test_mode`` 13 clk cycles later.

C1 is the check of the converter clock (``make check-adc-clock``):
``clock_reset`` with its wrappers in Icarus, every phase at its
``adc_clk`` output measured. Its cases are ``rst_n`` asserted at each of
the 24 divider phases at 0.3, 2.0, 4.24, 6.5 and 8.2 ns after the clk edge
for 8 cycles, six resets of 40 cycles, a fall 20 ns after a rise, capture
turned off in either phase, power-up from unknown registers, and the
test-mode exit of the integration notes from 8 patterns deposited in the
divider's registers.

.. table:: Converter clock check before and after the register (run C1)

   ==========================  =========================  =====================
   Figure                      Divider of 23e84c3         d9945b6
   ==========================  =========================  =====================
   cases run                   134 (no test-mode          142
                               deposits)
   high phases measured        1,044                      1,076
   faults                      64                         0
   shortest high phase         0.300 ns                   101.725 ns
   shortest low phase          101.725 ns                 101.725 ns
   ==========================  =========================  =====================

The 64 faults are the 60 resets that meet phases 0 to 11, the three long
resets that meet a high phase and the fall 20 ns after a rise (a high
phase of 20.000 ns). Copies of the new RTL with the test-mode AND gate
removed, a 25-cycle divider, an 11-stage history or ``adc_clk_q`` left out
of the capture gate's enable each fail C1. Removing ``in_reset`` from the
capture gate's enable does not: Icarus clocks the history on the unknown
edges of the gated clock at power-up, where silicon may stop. Entering
test mode in a high phase still cuts it, since ``test_mode`` holds
``adc_clk`` low at once; the integration notes raise ``test_mode`` only
with ``adc_clk`` stopped, and no case covers it.

U2 ran the function checks at d9945b6 (runs/bench_mutants.rst, section
7): bench 16 of 16, coverage 99.8% of lines and 99.3% of branches, mutants
26 of 30 and 19 of 20. Its one new survivor holds the capture gate's
enable terms at 1, which changes no output. The held-gate case of the
capture gate on the final netlist is its test.

L2 is the lockstep with release 1.2 on the new RTL. Its first form failed
the test-mode run at clk cycle 276 on ``u_dual_adc.clk`` (current 1,
reference 0): the reset there meets the pulse that test mode's exit left,
and release 1.2 ended it at once. The lockstep now sets aside a difference
at the converter clock only while the current copy holds a high phase
that ``rst_n`` met, at most 12 clk cycles (f0c4937). The 19 runs then pass,
with one kept phase of 6 samples, and a copy whose high phase lasts 13
cycles fails at the pin in the workload run.

12. The chip with the converter clock register (run S1)
=======================================================

S1 built both levels from commit d9945b6 in a clean clone with an empty
build folder, by ``make abstract-matched_filter`` and ``make seal`` at 8
threads and seed 7, pinned to seven cores beside runs U2 and C1. The
clone was then brought to 935227a, whose flow inputs are those of
d9945b6, so no stage was redone, and the steps of ``make signoff`` after
the build ran one by one on that build: the sign-off of each level, the
strict antenna reading, the idle and reset runs on the netlists, the ECO
start record, the partition's layers, the own checks and their bad cases,
hand-off and summary. The bad cases ran as one make command, which a
wrapper target started with ``--eval``. Make passed that text on to the
lockstep's Verilator build, which then failed, so the lockstep's, the
converter clock's and the held-gate bad cases ran again without it.

The partition has release 1.2's database byte for byte (9da6561f...) and
is SIGNOFF PASS with 28 checks. The chip is SIGNOFF FAIL::

   FAIL  parasitics   0 of 3 items passed, 380 s
           fail slow_1p08V_125C: 1 of 36483 loaded nets have no or partial parasitics (unrouted or open?): spare_48_low_2
   PASS  slack        66 of 66 items passed, 385 s
   PASS  lvs          28 of 28 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 5466 s
   PASS  faults       6 of 6 items passed, 228 s
   FAIL  record       22 of 23 items passed, 0 s
           fail setup_slack_ns: 0.004397, recorded as 0.37216 (within 0.17)
   SIGNOFF FAIL pilot_scanner (not signed off): 30 passed; failed: parasitics, record; not applicable: frozen, rebuilt

``spare_48_low_2`` joins the tie-low cell of spare group 48 to eight
inputs of its spares and its diode. Its route climbs from the tie on
Metal2 to a via at (1351.68, 2260.44), takes a 0.42 um Metal3 jog north
to (1351.68, 2260.86), runs west on Metal3 and drops through a second via
at (1350.24, 2260.86) to the row above. The extracted net falls into two
parts at that jog: the tie, the diode and ``spare_48_o21ai`` in one, the
delay cell, ``spare_48_a21oi`` and ``spare_48_buf`` in the other. LVS,
which reads the drawn layers, finds the net whole, and the router reports
no open net. The flat timing check stops on the same driver
(``spare_48_tielo_2/L_LO`` partly annotated). A trial on a copy of the
final database that routed this net alone again (``eco/route_touched.tcl``)
ran 39 rounds of the detailed router's repair with one violation left,
and was stopped.

The worst setup path is new to this layout:

.. table:: Worst setup path of S1, functional mode, slow corner, signoff

   =====================================  ========  ========  ==========
   Pin                                    Load fF   Edge ns   Delay ns
   =====================================  ========  ========  ==========
   u_capture/last_ready, Q                167.4     0.864     0.969
   u_capture/_2556_ (a21oi_2), Y          175.3     1.187     1.239
   u_search_control/wire12784 (buf_8)     291.3     0.248     0.596
   u_search_control/_3803_ (o21ai_1), Y   112.6     1.695     1.403
   u_search_control/quotient[21], D       n/a       0.109     arrival 10.773
   =====================================  ========  ========  ==========

It is launched from the control branch's tap 2_0 at 2.992 ns and captured
on tap 1_2 at 2.699 ns, and ends at +0.004 ns. The flow's own reading
after its ECO was +0.007 ns (eco_after_flow), and after global routing
+0.188 ns, so the repair after routing did not mend the two weak drivers.
Release 1.0's weak path (runs/release_1_1.rst, section 5) was of the same
kind.

Every other figure of the record is within 2% of Q7's baseline. S1's
against P23's:

.. table:: S1 against P23

   ====================================  ======================  ======================
   Figure                                P23                     S1
   ====================================  ======================  ======================
   synth_cells                           28,926                  28,850
   cell_area_um2                         547,836                 547,200
   wire_length_um                        1,834,950               1,842,200
   power_mw                              45.780                  45.893
   setup_slack_ns                        +0.372                  +0.004
   hold_slack_ns                         +0.123                  +0.116
   timed_endpoints                       28,601                  28,679
   static IR drop, VDD                   0.44%                   0.38%
   insertion (own check)                 3.248 ns                3.283 ns
   idle and search power (own check)     1.526 and 70.111 mW     1.555 and 70.243 mW
   current density, Metal1               54.1%                   36.4%
   spare groups, worst register          49, 136.0 um            51, 136.5 um
   strict antenna reading                0 markers               20 markers, none over
   ====================================  ======================  ======================

The other steps ended as follows. The idle and reset runs on the netlists
passed (bench 11 of 11, gatesim 14 of 14). The ECO start record was
written (ECO START RECORD PASS) and the partition's 25 layers equal release
1.2's record; neither output is committed. Every own check passed but
flat timing: the converter clock check (142 cases), utilization 52.57%,
insertion 3.283 ns, current density, idle and search power with no edge
at the five root gates, scan shift of 4 chains of 1,599, 1,598, 1,604
and 1,615 flip-flops, converter drop-in, spares, revision 0x20, the enable
proof and the lockstep (one kept phase, 6 samples). Every bad case ended
as it must, among them the hold stage's five, set on this chip (935227a),
and the gates held open on the final netlist, which fail the idle check on
24,001 edges at the control gate, 10,174 at the host gate and 24,001 at the
capture gate. Hand-off wrote the views and the pad list
(PAD LIST PASS), and the timing and power summary gave a least pin slack
of +2.205 ns at the fast corner.

The layout picture of S1's chip (``scripts/layout_picture.tcl`` on its
final database) is runs/pictures/pilot_scanner_s1_routed.png.
