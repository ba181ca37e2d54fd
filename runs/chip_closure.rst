.. ----------------------------------------------------------------------------
.. chip_closure.rst  Closure runs of the chip after run P9
.. ----------------------------------------------------------------------------

===============================
Run record: closure of the chip
===============================

Run P9 left the chip with hold, slew, capacitance, clock slew and NW.b1
misses, idle power at 16.88% of search and the partition's insertion over
its share. Run P10 tried the fixes of all of them on the working tree at 8
threads, through the flow's ECO in its functional mode, and P11 is
``make signoff`` from a clean checkout of the commit that holds them.

1. Run P10
==========

1.1 Clock tree
--------------

The idle-power breakdown of P9 (the idle-power check's new tables) put
5.67 mW of the 12.93 mW idle in the core branch's trees under its taps, 299
cells of which 136 were ``buf_16``, at 4.5 registers a leaf buffer. The tree
builder had grown an H-tree of five levels under a tap of 127 registers,
since its sink clustering did not act below 200 sinks:

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net clk_core_tree_tap_3_3.
   [INFO CTS-0028]  Total number of sinks: 127.
    Level 5
    Sinks per sub-region: 4

``clock_prepare.tcl`` now splits each tap's registers into groups of at
most 8 by halving the longer side of their spread, with a ``buf_4`` leaf at
the middle of each group, and the tree builder builds only the ``buf_8``
levels between a tap and its leaves. The table below compares the core
branch's tree cells of P9's routed chip with P10's tree.

.. table:: Core branch tree below the taps

   ==========================  =====================  ===========
   Cells                       P9                     P10
   ==========================  =====================  ===========
   tree levels above leaves    146 buf_16, 70 buf_8   57 buf_8
   leaves                      73 buf_8               156 buf_4
   ==========================  =====================  ===========

The latest group arrived at 2.993 ns at the slow corner after balancing
(P9 2.98 ns). 29 registers stood more than 100 um from their leaf and got a
sibling of it, among them the divider's register ``adc_clk_q``, whose
clock pin saw a 246 ps edge in P9.

1.2 Slew and capacitance
------------------------

The repair after global routing now runs with 20% margins and a second
pass on the incremental routes (``route_repair.tcl``). The table gives the
pins over their limit after each step, slow corner, counted by the flow.

.. table:: Slew and capacitance misses through the flow, P10

   ====================================================  =====  ===========
   Step                                                  Slew   Capacitance
   ====================================================  =====  ===========
   global routing, after the flow's repair               31     10
   global routing, after the second pass                 14     10
   detailed routing, extracted (ECO before repair)       109    46
   after the ECO's repair and new routes                 14     12
   ====================================================  =====  ===========

The 14 and 10 left are the output pads' board load, which signoff judges
against the pads' table limits, not their Liberty limits. The jump after
detailed routing came from nets that global routing had already routed
around sample buffer 1: ``pass_sample[4]`` had 2,074 um of guides and
1,840 um of wire, 1,217 um of it on Metal5. The platform gives Metal5
0.086 fF/um, while a fit of extracted capacitance to routed length over
the 1,103 nets longer than 300 um gives 0.178 fF/um (Metal2 to Metal4 came
out at or under the platform's figures), so the repair had read those nets
at about half their load. ``wire_rc.tcl`` sets the fitted Metal5 figure in
global routing and the ECO. P10 ran with the platform's figure.

1.3 ECO
-------

The ECO in the flow's mode took setup from -0.345 to +0.099 ns and hold
from -0.290 to +0.022 ns at the fast corner, asked for 0.08 ns. Its
estimate after repair read +0.081 ns, so the new routes took about 60 ps,
and the margin was raised to 0.12 ns. Two faults stopped the test-mode
sessions, both fixed before P11:

- The flow-mode session ended with ``Ambiguous command name "st"`` after
  writing its database, since ``eco.tcl`` was edited while the session was
  reading it. Its database was complete, and the test-mode sessions were
  run by hand.
- The shift session stopped with ``[ERROR EST-0104] inconsistent
  parasitics state`` at its hold repair. The test modes now repair slew and
  load under their own case analysis first, as the functional mode does.

1.4 Netlist names
-----------------

``signoff run`` on P10 stopped its netlist checks at the leaf buffers:

.. code-block:: text

   ERROR: Cannot add cell `\clock_leaf_clk_capture_1_0_0' because a signal
   with the same name was already created

Each leaf's output net had the leaf's own name, which the netlist reader
rejects and which a parasitics reader takes for an instance pin. The nets
are now named after the tap (``clk_capture_1_0_leaf_0``). P10's timing and
netlist checks are therefore not recorded, and its idle power was not
measured.

2. Run P11
==========

P11 is ``make signoff`` at 8 threads in a clean clone with an empty build
folder. It was started at commit bbe458b and went through synthesis, the
tree and routing there. Its shift-mode ECO session then stopped, the build
step failed, and the commit that follows it (47e2691) changed only the
Makefile's ECO loop, so ``make signoff`` was run again in the same folder
at that commit. Every stage up to detailed routing was kept, since the
content of its inputs had not changed, and the run went on from the ECO.

2.1 Clock tree and routing
--------------------------

The tree's latest group came to 2.993 ns at the slow corner after
balancing, as in P10. The table gives the pins over their slew and
capacitance limits through the flow, slow corner, counted by the flow, and
the slacks that the flow read at each step.

.. table:: Slew, capacitance and slack through the flow, P11

   ======================================  =====  ===========  ==============  ==============
   Step                                    Slew   Capacitance  Setup (slow)    Hold (fast)
   ======================================  =====  ===========  ==============  ==============
   clock tree                              n/a    n/a          +0.066 ns       -1.361 ns
   global routing, flow's repair           32     11           n/a             n/a
   global routing, second pass             18     10           +0.146 ns       +0.064 ns
   detailed routing, extracted             16     11           +0.358 ns       -0.043 ns
   ECO, after repair                       14     10           +0.475 ns       +0.121 ns
   ECO, new routes extracted               14     10           +0.514 ns       +0.008 ns
   ======================================  =====  ===========  ==============  ==============

With Metal5 at its fitted capacitance (``wire_rc.tcl``), detailed routing
left 16 slew and 11 capacitance pins, against 109 and 46 in P10, and the
residue is the output pads' board load, which signoff judges against the
pads' table limits. The hold figure after the tree is the two-corner
session's reading, in which the converter clock takes the slow corner's
latency up to its divider at the fast corner too. The repair at global
routing took 4,306 s, most of the chip's build time.

2.2 Test-mode ECO
-----------------

The shift session stopped at its first repair:

.. code-block:: text

   SLACK eco_before_shift fast   setup   15.397 ns  tns      0.000 ns  hold   -0.086 ns
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 153 EST-0104

Its estimate from global routes had found no route for six nets that the
functional session had rerouted (``[WARNING EST-0026] Missing route to pin
u_psum_bank0/u_macro_242/L_LO in net net241``), and a repair does not start
while nets are left unestimated. The functional session's database was
complete, so the Makefile now goes on from it, lists the stopped modes and
fails the ``eco-test-modes`` step of ``make signoff``.

The functional session asked for 0.12 ns of hold margin and read +0.121 ns
before its new routes, and 654 rerouted nets took 113 ps of it, so the
functional mode's hold at the fast corner stands 8 ps above its limit.

2.3 Run E2
----------

The corrected ``eco.tcl`` removes the fillers before any estimate, since
removing fillers that an earlier session had joined to the supplies left the
supply nets' parasitics invalid (EST-0104). With that alone, the shift
session stopped on a net without global routes:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_accumulator/stage_corr_i\[36\]$_DFF_P_/Q' ... found route to 1 pins, expected 3

The test-mode sessions now estimate from placement, and every routed net
keeps its extracted parasitics. Run by hand on a copy of P11's database
after its functional ECO, the shift session repaired the strobe's hold and
routed 6 nets:

.. table:: Shift-mode ECO on P11's database, fast corner

   ===========================  ==========  ==========
   Step                         Setup       Hold
   ===========================  ==========  ==========
   before (signoff reads same)  +15.397 ns  -0.086 ns
   after repair                 +15.397 ns  +0.121 ns
   after new routes, extracted  +15.397 ns  +0.120 ns
   ===========================  ==========  ==========

The detailed router ended with 0 violations. The capture session, which
shares the strobe's path, was not run by hand, and E2 was not signed off.


2.4 Sign-off and own checks of P11
----------------------------------

The partition passed (SIGNOFF PASS, 28 checks). The chip ended with 29
checks passed, slack failed and record open:

.. code-block:: text

   FAIL  slack   hold/shift/fast_1p32V_m40C: -0.086108 ns, gps_strobe to
                 u_clock_reset/u_strobe_sync/g_bit[0].g_stage[0].u_flop/D; 1 of 7679 endpoints
                 hold/capture/fast_1p32V_m40C: the same
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed, 4670 s
   SIGNOFF FAIL pilot_scanner (not signed off): 29 passed; failed: slack; open: record

The own checks were run with ``make -k -j3 check-own`` beside the chip's
DRC, on the sign-off run's parasitics, and the ``make signoff`` run was
stopped at its own serial copy of that step. Bad cases passed in the same
run's first invocation at bbe458b, whose check scripts are unchanged.

.. table:: Own checks, P11

   =====================  ======  ===================================================================
   Check                  Result  Figure
   =====================  ======  ===================================================================
   reset X                pass    every control output known after each reset
   utilization            pass    52.07%
   insertion, partition   pass    1.020 ns within its 1.1 ns share
   insertion, chip        pass    3.224 ns within 3.5 ns
   current density        pass    515,993 segments, worst 74.3% of its limit on Metal1
   idle power             pass    13.89% of search: 9.67 mW idle, 69.62 mW search; capture 17.55%
   scan shift             pass    4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops
   flat timing            fail    -0.086 ns at gps_strobe in shift and capture, as signoff
   converter drop-in      pass    no marker at the converter, every pad joined by its own route
   =====================  ======  ===================================================================

Idle power fell from 12.93 to 9.67 mW against P9, the clock tree's share
from 6.96 to 3.74 mW, with the ``buf_4`` leaves of section 1.1. ``make
handoff`` wrote every view, and the pad list passed every package rule.
The instrument summary stopped on this run's own-check log, in which it
found no per-layer lines of the current-density check, and was not written.

3. Between P11 and the release run
==================================

3.1 Instrument summary
----------------------

The current-density check prints one table row per layer since it judges
every segment, while the summary still read the per-rail lines of its
earlier form, and P11's own-check log had been written by three checks side
by side. The summary now reads the rail counts, the table and the verdict,
and only those line formats. ``make signoff`` runs the own checks one at a
time (``-j1``), since two insertion checks that run together cannot be told
apart in the log. The own checks were run again one at a time on P11's
database (all passed but flat timing, as in section 2.4), and the summary
was written from that log: section 8 lists the 13 layers, Metal1 worst at
74.3% of its limit. The bad case's current-density lines are now in the
table form, with a Metal1 segment at 120% of its limit and a FAIL line.

3.2 GDS streamed again after sign-off
-------------------------------------

The flow's GDS rule has a phony prerequisite (its KLayout check), so every
call of its finishing target streams the GDS again. ``make handoff`` had
done so for both levels after P11's sign-off runs (the partition's GDS at
12:38, after its run at 11:08), and a later chip run with the levels check
then found no partition run that had judged that GDS:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail matched_filter: no run of its own has judged this GDS

The Makefile now runs the finishing stage only when the GDS is missing or
older than the routed or final database, so the hand-off views are the
files that sign-off judged.

3.3 Record baseline
-------------------

The record check compares a run's main figures with runs/signoff.csv, which
held only the partition's rows. The chip's 21 rows were written by
``signoff run signoff/pilot_scanner.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on P11's
database (run R1). Without the levels check, power counted the partition
as zero (39.412 mW), so the partition's GDS was judged again by a full run
of its own (SIGNOFF PASS matched_filter, 28 passed, figures as P11), and
``--record --only power,levels`` renewed the power row to 45.188 mW, P11's
figure. The hold row is P11's -0.086 ns; a slack is compared within 2% of
the 8.477 ns period, so a release run with P11's functional hold of
+0.008 ns lies within it. The baseline is renewed from the release run.

3.4 Antennas at the partition's inputs
--------------------------------------

The partition's abstract has no antenna values, so signoff's antenna check
lists its inputs as not checked, and neither the chip's check nor its
repair sees the gates inside the partition that a top-level net feeds. The
kit's antenna deck counts a net's driver as a diode and passes them. The
same deck without that credit, so that only diodes protect a gate, was run
by hand with KLayout on P11's sealed GDS (52 minutes). It found 68 markers
(Ant.b on Metal3, Metal4, Metal5, TopMetal1 and TopMetal2) on 16 gates 10
to 18 um inside the partition's west edge, on the nets from replay
(``sample_data``) and the PN generator (``pn_data``, ``pn_shift``):

.. code-block:: text

   Ant.b_Metal4  (1278.30, 1217.92)  m3_ratio 699.7  m4_ratio 367.1  has_diode 0
   Ant.b_Metal4  (1274.46, 1208.29)  m3_ratio  34.9  m4_ratio 633.4  has_diode 0

The limit is 200. The stricter reading counts every metal joined to the
gate at each layer's etch, even where the driver already joins it through a
lower layer, so it is an upper bound. These nets are open as an antenna
risk that sign-off does not judge: run P12's database has them as P11 had
(section 4), and the strict reading was not run on it.

``flow/pilot_scanner/partition_diodes.tcl``, sourced by the chip's
global-route hook from commit ee22cc2, puts one ``sg13g2_antennanp`` (2.0
um2 of diffusion, above the deck's 0.16 um2 for a diode) outside the
partition beside each input pin except the clock, legalizes the diodes
alone and checks that each lies outside the partition within 30 um of its
pin. On P11's clock-tree database it placed 17 diodes, 4.5 to 11.7 um from
their pins, and no other cell moved. That commit follows run P12's commit,
so P12 does not hold the diodes.

Run D1 took a copy of P11's work folder through global and detailed
routing with the diodes, at 4 threads. Global routing placed the 17 diodes
and its repair left 20 slew and 10 capacitance pins (P11: 18 and 10), with
setup +0.093 ns at the slow corner and hold -0.062 ns at the fast corner
before the ECO (P11: +0.146 and +0.064 ns). Detailed routing ended with 0
violations in 62 minutes. The run was stopped in its functional ECO
session to free the cores for run E3, so neither the strict antenna
reading nor sign-off has judged a database with the diodes.

4. Run P12
==========

P12 is ``make signoff`` at 8 threads in a clean clone of commit d6dc28d
with an empty build folder, started at 15:04 and meant as the release run.
Every stage up to the ECO gave P11's figures to the last digit: global
routing 32 and 11, then 18 and 10 slew and capacitance pins, +0.146 ns
setup and +0.064 ns hold; detailed routing 0 violations; the functional
ECO +0.514 ns setup and +0.008 ns hold after its 654 new routes. The
shift session now ran, as in E2, and repaired the strobe's hold to
+0.121 ns (+0.120 ns after its new routes); capture then needed no change.

4.1 Sign-off
------------

The partition passed (SIGNOFF PASS matched_filter, 28 passed, the figures
of P11). The chip's timing passed in every mode and corner (slack, 66 of
66 items), and so did electrical limits, clocks, IR drop, power, grid,
equivalence, antennas and the bench at gate level, but three nets that the
shift session made are open:

.. code-block:: text

   FAIL  routing      fail opens: 3 of 35874 signal nets open: u_replay/net13021
         (u_replay/hold13022/X on Metal1 at 1551.815 660.533 um does not reach
         u_replay/_2666_/A), u_pn_generator/net13019 (...), u_clock_reset/u_strobe_sync/net13020 (...)
   FAIL  parasitics   fail slow_1p08V_125C: 3 of 35701 loaded nets have no or partial parasitics
   FAIL  lvs          fail opens: 3 opens: u_pn_generator/net13019 is in 9 pieces, ...

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed, 5571 s
   FAIL  record       fail excepted_endpoints: 256, recorded as 250 (within 0.02)
   SIGNOFF FAIL pilot_scanner (not signed off): 27 passed; failed: routing, lvs, parasitics, record

The worst slacks were setup +0.513 ns (functional, slow corner), hold
+0.008 ns (functional, fast corner) and +0.120 ns in shift and capture at
the fast corner; IR drop 0.42% (5.04 mV), power 45.19 mW, clock slew
75.5 ps, 0 router violations and 1,810,573 um of wire. Every recorded
figure but one lay within its 2% of the baseline of section 3.3: the
shift session's three buffers brought 6 more excepted endpoints, where the
record allows none. Why these endpoints come under an exception was not
read before this record was written.

Since the three nets have partial parasitics, the slack check's pass does
not cover the paths through them.

4.2 Cause and fix
-----------------

The test-mode sessions estimate from placement (section 2.3), so their
repairs made the new buffers' nets without the global router, and the
session's incremental round, opened after the repairs as in the functional
session, gave them no guides. The detailed router then left them partly
unrouted with no violation to report, and E2, which looked only at the
router's violations and the slack, did not see it. From commit 270e835 a
test-mode session opens the incremental round before its repairs.

Run E3 ran the ECO stage again on a copy of P12's work folder at 8 threads
with that change: the functional session as in P12, then the shift session,
whose detailed route now started from 223 violations and ended with 0, and
whose antenna repair added 2 diodes on the new nets; capture needed no
change. Shift hold at the fast corner was +0.121 ns after the new routes.
``signoff run signoff/pilot_scanner.toml --only routing`` on E3's routed
database (in a scratch copy of the configuration that names that
database) passed: 6 of 6 items, no open net. E3 was not taken through
finishing or a full sign-off.

4.3 Own checks
--------------

.. table:: Own checks, P12

   =====================  ======  ===================================================================
   Check                  Result  Figure
   =====================  ======  ===================================================================
   reset X                pass    every control output known after each reset
   utilization            pass    52.07%
   insertion, partition   pass    1.020 ns within its 1.1 ns share
   insertion, chip        pass    3.224 ns within 3.5 ns
   current density        pass    516,007 segments, worst 74.3% of its limit on Metal1
   idle power             pass    13.89% of search; capture 17.55%
   scan shift             pass    4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops
   flat timing            fail    3 unannotated drivers, the buffers of the open nets
   converter drop-in      pass    no marker at the converter, every pad joined by its own route
   =====================  ======  ===================================================================

The flat timing check stops where a driver has no parasitics:

.. code-block:: text

   FAIL check_flat_timing: func/slow: 3 unannotated and 0 partially annotated drivers,
        first u_clock_reset\/u_strobe_sync\/hold13021/X

The bad cases, ``make handoff`` and the timing and power summary passed,
so ``make signoff`` ended with 7 steps passed and 2 failed (the chip's
sign-off and the own checks). The summary's pin timing is met at every
corner, the least slack +2.189 ns (``host_rx_ready`` hold at the fast
corner). No record row was renewed from P12.

5. Run P13
==========

P13 is ``make signoff`` at 8 threads in a clean clone of commit 2ea16fe
with an empty build folder, started at 21:50. It is the first run with the
partition's input diodes (commit ee22cc2) and the test-mode sessions that
open the router's incremental round before their repairs (commit 270e835).
The partition was built in 21 minutes and signed off beside the chip's
build; the chip took 3 hours 24 minutes to its sealed GDS (global routing
1 hour 42 minutes, 84 minutes of it in the repair of slew and capacitance,
detailed routing 36 minutes, ECO 37 minutes) and its sign-off 1 hour 35
minutes.

.. table:: Chip through the flow, P13 against P12

   ===============================  ===========================  ===========================
   Step                             P12                          P13
   ===============================  ===========================  ===========================
   diodes at the partition inputs   none                         17, 4.5 to 11.7 um from the pins
   global route, slew and cap pins  32 and 11, then 18 and 10    29 and 10, then 20 and 10
   global route, setup and hold     +0.146 and +0.064 ns         +0.093 and -0.062 ns
   detailed route                   0 violations                 0 violations, 36 minutes
   functional ECO                   +0.514 and +0.008 ns         +0.273 and +0.121 ns, 47 buffers,
                                                                 18 hold buffers, 15 diodes, 604 nets
   shift ECO, hold at fast corner   -0.086 to +0.120 ns,         -0.104 to +0.126 ns, 1 hold buffer,
                                    3 nets left open             2 diodes, router 0
   capture ECO                      no change                    no change
   ===============================  ===========================  ===========================

The ECO's figures are its own, with extracted parasitics; the functional
session asks for 0.12 ns of hold margin, and P13 is the first run in which
the routed result kept it (+0.121 ns). Its setup after the new routes,
+0.273 ns, is 0.24 ns below P12's: the worst path runs from
``u_replay/read_pointer[0]`` through a fanout buffer and an ``inv_1``
loaded with 208 fF (1.32 ns of slew) to ``u_replay/sample_data[4]``.

5.1 Sign-off
------------

The partition passed (SIGNOFF PASS matched_filter, 28 passed, setup
+1.433 ns, hold +0.114 ns, the figures of P12). The chip passed every
check but the record:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 500 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  slack        66 of 66 items passed, 220 s
   PASS  lvs          28 of 28 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 5360 s
   FAIL  record       20 of 23 items passed, 0 s
         fail hold_slack_ns: 0.12083, recorded as -0.086108 (within 0.17)
         fail setup_slack_ns: 0.27304, recorded as 0.51359 (within 0.17)
         fail excepted_endpoints: 254, recorded as 250 (within 0.02) [open: ...]
   SIGNOFF FAIL pilot_scanner (not signed off): 30 passed; failed: record;
         not applicable: frozen, rebuilt, faults

Setup +0.273 ns (functional, slow corner), hold +0.121 ns (functional,
fast corner) and +0.126 ns in shift and capture at the fast corner; IR
drop 0.40% (4.81 mV); power 45.12 mW; clock slew 69.0 ps; 0 router
violations; 1,810,067 um of wire.

The record's baseline was P11's database (section 3.3). Two of its
figures moved by more than the 0.17 ns window, both for causes named
above, and the third is the open row: the timer counts a diode's input as
an endpoint, so each antenna diode on a net from ``gps_strobe``, ``rst_n``
or ``host_rst_n`` adds an endpoint to both exceptions on those inputs. A
timing session on P11's and P12's databases listed the endpoints reached
from them: 11 on P11, and on P12 the same 11 with ``ANTENNA_63/A`` to
``ANTENNA_65/A``, the ECO's diodes, which gives 250 and 256.

5.2 Baseline renewed
--------------------

Run R3 is ``signoff run signoff/pilot_scanner.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,levels``
on P13's database, in a second checkout of commit 2ea16fe whose build
folder is P13's, at 4 threads beside P13's own sign-off. Its nine checks
passed, and it wrote the chip's 21 rows of runs/signoff.csv with P13's
figures (setup 0.273043 ns, hold 0.120831 ns, excepted endpoints 254,
power 45.1235 mW, wire 1.81007e+06 um, 28,495 timed endpoints). The pending
row of the record is removed with it. No full run has yet been judged
against the renewed baseline.

5.3 Antennas under the strict reading
-------------------------------------

The stricter copy of the kit's antenna deck (section 3.4) was run by hand
with KLayout on P13's sealed GDS, one thread, in 53 minutes. Its report
has the same 31 rule categories as P11's and no marker; P11's had 68
markers on 16 gates inside the partition. The diodes at the partition's
inputs close that risk on P13.

5.4 Own checks and hand-off
---------------------------

.. table:: Own checks, P13

   =====================  ======  ===================================================================
   Check                  Result  Figure
   =====================  ======  ===================================================================
   reset X                pass    every control output known after each reset
   utilization            pass    52.07%
   insertion, partition   pass    1.020 ns within its 1.1 ns share
   insertion, chip        pass    3.139 ns within 3.5 ns
   current density        pass    516,137 segments, worst 71.7% of its limit on Metal1
   idle power             pass    13.87% of search (9.65 against 69.56 mW); capture 17.49%
   scan shift             pass    4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops
   flat timing            pass    6 sessions; setup +0.273 ns, hold +0.114 ns inside the partition
   converter drop-in      pass    no deck marker at the converter or elsewhere, 1,992 on the window's edge
   =====================  ======  ===================================================================

The bad cases, ``make handoff`` (pad list: every package rule met) and the
timing and power summary passed, so ``make signoff`` ended at 03:42 with 8
steps passed and 1 failed, the chip's sign-off on its record. The
summary's pin timing is met at every corner, the least slack +2.189 ns
(``host_rx_ready`` hold at the fast corner).

6. Run P14, the release run
===========================

P14 is ``make signoff`` at 8 threads in a clean clone of commit 7e57368
with an empty build folder, started at 04:15. Its design inputs are those
of P13; only documents, the pending list and the record's baseline
(run R3) changed between the two commits. The partition was built in 20
minutes and signed off beside the chip's build; the chip took 2 hours 55
minutes to its sealed GDS (global routing 1 hour 35 minutes, detailed
routing 26 minutes, ECO 30 minutes) and its sign-off 1 hour 27 minutes.

6.1 Repeatability
-----------------

Each stage's log of the chip's flow, from synthesis to the ECO's three
sessions, reads as P13's line for line, paths and times aside: the same
repairs, the same counts and the same slacks. The databases' checksums
that the flow prints agree at every stage but global routing, where the
detailed router's result that follows agrees again. KLayout's ``strmcmp``
finds no difference between P14's sealed GDS and P13's (it does report
differences between the sealed and the unsealed GDS of the same run). Of
the 117 figures in the chip's sign-off report, all but the RTL
simulation's run time equal P13's; the partition's 100 figures agree in
the same way.

6.2 Sign-off
------------

Both levels are signed off:

.. code-block:: text

   SIGNOFF PASS matched_filter: 28 passed; not applicable: frozen, macros,
         rebuilt, levels, goals, faults
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  slack        66 of 66 items passed, 174 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  ir           4 of 4 items passed, 944 s
   PASS  lvs          28 of 28 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 4017 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pilot_scanner: 31 passed; not applicable: frozen, rebuilt,
         faults

The chip's figures are P13's: setup +0.273 ns (functional, slow corner),
hold +0.121 ns (functional, fast corner) and +0.126 ns in shift and
capture at the fast corner, IR drop 0.40% (4.81 mV), power 45.12 mW, clock
slew 69.0 ps, 0 router violations, 1,810,067 um of wire, 254 excepted
endpoints. The record passed against the baseline of run R3 (section 5.2).
The partition's are setup +1.433 ns and hold +0.114 ns.

6.3 Antennas under the strict reading
-------------------------------------

The stricter copy of the kit's antenna deck (section 3.4) was run by hand
with KLayout on P14's sealed GDS, one thread, in 41 minutes: 31 rule
categories and no marker, as on P13.

6.4 Own checks, hand-off and summary
------------------------------------

Every own check passed on P14 with P13's figures (section 5.4): reset X,
utilization 52.07%, insertion 1.020 ns in the partition and 3.139 ns at
the chip, current density on 516,137 segments with the worst at 71.7% of
its limit on Metal1, idle power at 13.87% of search, scan shift on 4
chains of 1,593, 1,592, 1,616 and 1,591 flip-flops, flat timing in 6
sessions and the converter drop-in. Their printed output differs from
P13's only in the deck's run times. The bad cases, ``make handoff`` (pad
list: every package rule met) and the timing and power summary passed,
and ``make signoff`` ended at 09:23 with 9 steps passed and none failed,
5 hours 8 minutes after its start. The pad list and the summary of P14
are committed as generated in runs/release; the summary reads the same
routed database as P13's (sha256 beginning 155193e60029951b) and differs
from it only in the run's name and verdict.
