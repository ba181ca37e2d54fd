.. ----------------------------------------------------------------------------
.. release_1_2.rst  Runs of release 1.2, the metal-only change
.. ----------------------------------------------------------------------------

===============================
Pilot PN Scanner: Release 1.2
===============================

Release 1.2 adds the "strobe seen" flag to the STATUS reply and reports
revision 0x12 (*Pilot PN Scanner: Interface and Rules*, sections 3.2 and
6.2). It is made in metal alone on release 1.1's routed chip, by the
stages of the specification, section 11.4, which ``make signoff`` runs.
The partition does not change: from commit 4d85128 on it is built from
the release's own sources and matched to the rebuilt release 1.1's. The
review findings that this release also takes up (insertion on sign-off's
parasitics, Metal1 current density, the stricter antenna reading) are
recorded in runs/release_1_2_review.rst.

Run M1 (named E2 in the messages of commits 2cf2136, 4705552 and 5926679, a name that runs.rst
already gives to an earlier run) ran every stage of the change for the
first time on a rebuilt
release 1.1, in the working checkout with the Makefile's targets at the
record's 8 threads (the change's own sessions at 4), followed by both
levels' sign-off and the own checks. The sections below give what it
found; section 8 gives run P20, section 9 run P21 (4d85128, every step
passed, SIGNOFF OPEN at both levels), section 10 what was added after
4d85128, section 11 the partition's frozen start (run F1), section 12 a
hold mend through every later stage (run H3), and section 13 the release
run P22 of commit 7448a52, which signed release 1.2 off at both levels.

1. Release 1.1 rebuilt
======================

``make eco-base`` cloned this repository at commit 6ba9312 into
build/eco_base/checkout and ran that commit's own ``make
abstract-matched_filter``, then ``make seal``, at 8 threads and seed 7.
A first try ran ``make seal abstract-matched_filter`` in that order and
stopped at the chip's synthesis, which reads the partition's views: the
release's own ``make signoff`` builds the partition first, and eco.mk now
does too.

The rebuild took 6,371 s. Its sealed GDS of both levels was then
compared, layer by layer, with the record of release 1.1
(runs/release/eco_start_1_1.txt)::

   partition: 25 layers of .../matched_filter/base/6_final.gds in 14.5 s
   chip: 70 layers of .../pilot_scanner/base/6_final_sealed.gds in 181.9 s
   partition: 8 base layers match, 0 differ; 17 metal layers match, 0 differ
   chip: 26 base layers match, 0 differ; 44 metal layers match, 0 differ
   ECO START PASS: rebuild of 6ba931207d11 at 8 threads against runs/release/eco_start_1_1.txt
   eco-base: PASS, every layer of both levels and every tool line match runs/release/eco_start_1_1.txt

The record of release 1.1 was renamed from eco_start.txt to
eco_start_1_1.txt, so that release 1.2 writes its own record,
eco_start_1_2.txt, for the next change.

2. Logic patch
==============

eco/logic_patch.py compared release 1.1's synthesis with the new RTL's
(58 s). One register changed its next state, ``frame[28]`` of the report
builder (bit 4 of the STATUS flags in the reply frame), and one is new,
``strobe_seen``. Their functions were expressed over five nets of 1.1's
final netlist and mapped by Yosys's ABC onto the spare groups' cell types:

.. code-block:: text

   eco_1    sg13g2_nand2_1   A=u_packet_unit/reply_take B=net12733 Y=eco_n2
   eco_2    sg13g2_nor2_1    A=u_packet_unit/u_report_builder/_0150_ B=eco_n2 Y=eco_n3
   eco_3    sg13g2_a21oi_1   A1=eco_n1 A2=eco_n3 B1=u_packet_unit/u_report_builder/_0029_ Y=eco_n4
   eco_4    sg13g2_inv_2     A=eco_n4 Y=eco_n5
   eco_5    sg13g2_o21ai_1   A1=u_packet_unit/u_report_builder/_0150_ A2=eco_n2 B1=eco_n1 Y=eco_n6
   eco_6    sg13g2_nand2_1   A=u_clock_reset/_020_ B=eco_n6 Y=eco_n7
   strobe_seen (sdfrbp_1): D eco_n7, Q eco_n1, clock and reset like frame[28]
   frame[28]: D now eco_n5

Both registers' new next states were proved by Yosys's sat and by ABC
(&cec, iprove) over their whole cones in the final netlist (12 and 59
free inputs), and a control showed that the unpatched D of ``frame[28]``
differs from the new next state. The revision moves from 0x11 to 0x12 by
bits 0 and 1. The bad cases tests/cases/eco_bad/new_cell.json (a patch
with a cell type that no spare group holds) and too_many.json (more cells
of a type than the free spares) each stop the mapping with a plain
message (own bad cases).

3. Spare mapping
================

eco/apply_patch.py took the nearest free spare of each type, by query on
the database, and joined the new register's pins:

.. table:: Spare cells used by release 1.2 (run M1)

   ==================  ===============  =====  ==================  =================================
   Spare               Cell             Group  Place (um)          For
   ==================  ===============  =====  ==================  =================================
   spare_28_flop_0     sdfrbp_1         28     1336.80, 1752.03    register strobe_seen
   spare_28_a21oi      a21oi_1          28     1336.56, 1767.15    eco_3
   spare_28_inv_0      inv_2            28     1346.40, 1778.49    eco_4
   spare_28_nor2_0     nor2_1           28     1351.20, 1774.71    eco_2
   spare_28_o21ai      o21ai_1          28     1342.32, 1770.93    eco_5
   spare_23_nand2_0    nand2_1          23     1350.72, 1589.49    eco_6
   spare_33_nand2_1    nand2_1          33     1360.80, 1918.35    eco_1
   ==================  ===============  =====  ==================  =================================

- Clock: leaf net ``clk_core_tree_2_3_leaf_35`` (6 loads, now 7), whose
  path from the ``clk`` pad holds the same kinds of cells as that of the
  report builder's own registers and no clock gate. Read from M1's final
  netlist, every cell from the pad's output to the leaf is a
  non-inverting buffer with one input: ``clock_trunk_buffer_0`` to ``_2``,
  ``clock_core_root``, ``clk_core_tree_fanout_buffer_0_0`` (buf_16),
  ``clock_delay_buffer_57`` to ``_60`` (buf_2), ``clock_tap_clk_core_tree_2_3``
  (buf_16), three ``clkbuf`` stages (buf_8) and
  ``clock_leaf_clk_core_tree_2_3_35`` (buf_4). The leaf therefore runs
  whenever ``clk`` runs, in every mode, and the flag can change only on a
  ``clk`` edge.
- Reset: ``net10628`` from the core reset mux's repeater tree (7 loads,
  now 8, the Liberty fanout limit).
- Scan: SCE from ``net11804`` (4 loads, now 5); SCD takes ``report_id[0]``, and
  Q now feeds ``u_search_control/queue_entry[193]``'s SCD, 10.0 um away,
  which ``report_id[0]`` fed before: the chain is one flop longer.
- Input ``net12733`` of eco_1 is taken from ``u_packet_unit/net11274``,
  the same value through repeaters, since the first had 8 loads.
- Revision bits 0 and 1: each bit's net moves to the other tie of its
  pair, and the open net is renamed.

35 pins moved and 25 nets were touched.

4. Routing of the touched nets
==============================

eco/route_touched.tcl routes only the touched nets; every other net is
held as special wiring for the length of the routing and restored exactly.
The revision nets went first, on Metal1 and Metal2 alone (72 s). The
other 23 nets then ended the router's 64 passes with two Metal2 shorts
between ``eco_n2`` and ``u_sorter/net11872``, a held net beside the pin
of ``spare_33_nand2_1``, which the router could not move. The step now
reads the nets that its last pass names: a held one is touched too and
routed again with the others in a new session, at most twice. The second
session ended with no violation. The step took 10 min 12 s and reported:

.. code-block:: text

   Layer      Added um Removed um
   Metal1         2.88       0.00
   Metal2      1068.81     475.31
   Metal3      1340.46     781.08
   Metal4      1065.12      93.24
   Metal5       176.64       0.00

   Cut           Added    Removed
   Via1             42         29
   Via2            131         83
   Via3             32          6
   Via4              2          0

   Router violations in the last pass                       0
   Antenna violations on the whole chip                     0
   Held signal nets with identical wiring               35907
   Special nets with identical wiring                      50
   Cells, every one unchanged                          177999

The longest new route is ``u_clock_reset/_020_``, the strobe-take net of
the sample-phase counter, from 588 to 1,308 um, which now reaches
``spare_23_nand2_0`` about 170 um south of group 28. No antenna needed a
layer change or a spare diode.

5. Supply straps, finishing and fill
====================================

flow/pilot_scanner/eco_power.tcl added four TopMetal1 straps, VSS and
VDD in turn, with via stacks to Metal1 over the 20 rails west of the
partition (x 1205.6 to 1261.0 um), where three clock roots share rails fed
from one end (runs/release_1_2_review.rst, section 2): 153 VSS and 160 VDD
stacks, one of each taken out again by the router's check. Run G1 on
P19's database placed 164 VDD stacks; why four fewer found room here was
not traced. The flow's final report and GDS
were then written as variant ``eco``, and eco/changed_regions.py compared
its unsealed GDS with the rebuilt 1.1's:

.. code-block:: text

   layer        shapes added   area added um2   shapes removed   area removed um2
   Metal1                  2             0.51                0               0.00
   Via1                  338             0.00               12               0.00
   Metal2                211           222.91              142             101.75
   Via2                  441             0.00               80               0.00
   Metal3                120           274.08               66             159.53
   Via3                  345             0.00                6               0.00
   Metal4                 18           213.97                3              18.77
   Via4                  315             0.00                0               0.00
   Metal5                  1            35.37                0               0.00
   TopVia1               313             0.00                0               0.00
   TopMetal1               4          4966.40                0               0.00
   TopVia2                24             0.00                0               0.00

Its first run placed the boxes of added via instances in mixed units, a
thousand times too far out, and the refill stopped on them; the script now
places them in database units before scaling. The via stacks of the straps
make most of the added vias.

scripts/eco_refill.py then took release 1.1's seal ring and fill and
redid metal fill only inside the changed regions (5,830 to 17,955 um2 a
layer), checked fill spacing to metal on every layer and the density of
every window before and after (Metal5, the most changed, moved by at most
0.01 points), and wrote the sealed GDS in 707 s.

6. Timing through the touched nets
==================================

eco/eco_timing.tcl timed every path through a touched net with the
chip's extracted parasitics, in each mode at the slow and fast corners
(13 min for the six sessions with the refill):

.. table:: Worst slack through the touched nets (run M1, ns)

   =======  ======  ======  =====
   Mode     Corner  Setup   Hold
   =======  ======  ======  =====
   func     slow    2.148   0.512
   func     fast    5.782   0.181
   shift    slow    15.808  0.512
   shift    fast    18.237  0.181
   capture  slow    15.808  0.512
   capture  fast    18.237  0.181
   =======  ======  ======  =====

The least hold slack at the slow corner is the new register's own SCD
from ``report_id[0]`` (+0.512 ns); no spare delay cell was needed.

7. Sign-off and own checks of run M1
====================================

Both levels' sign-off ran on M1's databases as ``make signoff`` runs
them: the partition's at 4 jobs while the chip's change was made, the
chip's at 8 jobs. The partition's first run had no pending row and ended
``SIGNOFF FAIL matched_filter ... failed: frozen``; its ``frozen`` check
stopped with::

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself

The partition of release 1.2 is release 1.1's rebuilt partition, copied
by ``make eco-partition``: both databases have sha256 9da6561f...8322842,
and the check does not judge a start with the content of the final
layout. This is a limit of the tool for an unchanged level, not a change
of the partition, so signoff/pending holds the row
``matched_filter:frozen`` with a reason that starts with ``tool:``, and the
own layer compare (section 7.2) stands in. With the row, the partition's
second run ended::

   SIGNOFF OPEN matched_filter (not signed off): 28 passed; open: frozen; not applicable: macros, rebuilt, levels, goals, faults

The chip's run, made while the partition still read FAIL, ended::

   PASS  frozen       6 of 6 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  drc          3 of 3 items passed, 2626 s
   PASS  lvs          28 of 28 items passed, 1201 s
   PASS  record       23 of 23 items passed, 0 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail matched_filter: .../so/matched_filter_full/report.json says FAIL
   SIGNOFF FAIL pilot_scanner (not signed off): 32 passed; failed: levels; not applicable: rebuilt

``signoff run signoff/pilot_scanner.toml --only levels`` after the
partition's second run printed ``OPEN levels ... says OPEN [open: listed
at the block's level]``: with the partition open on its tool row, the
chip is SIGNOFF OPEN too, with every other check passed.

7.1 Figures
-----------

``frozen`` kept ports, placement, base layers, pins, pin order and outline
against the rebuilt 1.1 database, with 0 changes on each; its figures are
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 28. ``equiv`` compared the patched netlist with the new
RTL's synthesis: 20 of 20 outputs, 3,842 of 3,842 registers' next states,
3,841 clocks and 3,841 resets, and 2,155 of 2,155 macro inputs. Each of the
three planted faults of the flag was caught by the bench (``faults``), and
``gatesim`` ran every bench run on both netlists. The record passed 23 of
23 figures against the baseline of release 1.1, so runs/signoff.csv was
not renewed after M1; it was renewed from the release run (section 9.1).

.. table:: Sign-off figures of run M1 against P19 (chip unless named)

   ===============================================  ================  ================
   Figure                                           P19 (1.1)         M1 (1.2)
   ===============================================  ================  ================
   Setup slack, functional, slow                    +0.388 ns         +0.393 ns
   Hold slack, functional, fast                     +0.085 ns         +0.085 ns
   Hold slack, shift and capture, fast              +0.120 ns         +0.120 ns
   Partition setup and hold                         +1.504, +0.140    +1.504, +0.140
   IR drop, VDD                                     0.46%, 5.56 mV    0.39%, 4.63 mV
   Power in the workload                            44.88 mW          44.89 mW
   Cell area                                        538,793 um^2      538,793 um^2
   Synthesized cells                                28,587            28,546 (new RTL)
   Wire length                                      1.769e6 um        1.772e6 um
   Clock slew                                       n/a               71.7 ps
   ===============================================  ================  ================

The worst setup path is still ``u_capture/buffer_state[1]`` to
``u_search_control/quotient[20]``. The drop of VDD moved from the clock
roots' rail to ``clock_delay_buffer_118`` at (1257.19, 1277.92) um, 4.63
mV, by the straps.

7.2 Own checks
--------------

``make -j1 -k check-own`` on M1 printed (16 min 55 s)::

   PASS reset_xcheck: host_rx_ready, host_tx_valid, scan_out and u_dual_adc.clk known after every reset
   PASS check_utilization: 52.47% within 2.5 points of 52%
   PASS check_insertion: 1.048 ns within 1.100 ns
   PASS check_insertion: 3.444 ns within 3.500 ns
   PASS check_current_density: all 525973 supply segments within the technology LEF's DC limits, worst 52.3% of the limit on Metal1
   PASS check_idle_power: idle at 14.19% of sustained search
   PASS check_scan_shift: 4 chains of 1594, 1593, 1614, 1593 flip-flops, 3728 random bits each (seed 1); 121 unused spare flops outside the chains
   PASS check_flat_timing: 6 sessions, every slack positive
   PASS check_spares: 15 complete groups, every input tied in its group, every output open, every register within 150 um of a group (worst 137.0 um)
   PASS check_spares: 46 groups, 7 spares used as listed, every other input tied in its group and output open, every register within 150 um of a group (worst 141.1 um)
   PASS check_revision: 8 pairs abut beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision 0x12

Chain 3 is one flop longer than in release 1.1 (1,593 against 1,592) and
holds the new register, and one spare flop fewer stands outside the chains
(121 against 122). The converter drop-in check, in the same command,
ended ``CONVERTER DROP-IN PASS`` (no deck marker at the converter or its
keep-out), and no line of the command's output began with FAIL.

``make check-eco-layers`` (2 min 40 s) printed, after the list of metal
layers that differ::

   chip: 26 base layers match, 0 differ; 24 metal layers match, 20 differ
   partition: 8 base layers match, 0 differ; 17 metal layers match, 0 differ
   CHECK ECO LAYERS PASS

``make check-antenna-strict`` on the sealed chip, beside the sign-off, at
one thread::

   31 rules, 0 markers, 0 over the allowed ratio, deck 24.2 min
   PASS check_antenna_strict: 0 markers, none over the allowed ratio

``make check-own-bad-cases check-eco-layers-bad-cases`` passed every bad
case (9 min 15 s), the new ones among them: ``spares_unlisted`` (a spare
joined to logic but not listed as used), ``eco_patch_new_cell`` and
``eco_patch_too_many`` (the mapping stops: "the patch needs 1
sg13g2_nand3_1 and 0 are free; a new cell would be needed"), the layer
compare on a moved Activ shape of the chip and a moved Metal2 shape of the
partition (fail) and of the chip (listed, passes), and the refill on a
wire outside the changed regions (fails). ``make eco-start-record``
wrote a record of M1's GDS to the build folder (not committed: M1 is no
release run), and ``make handoff`` wrote the views of both levels.

``make summary`` stopped on M1: ``the chip's insertion check read
.../pilot_scanner/eco/6_final.odb, not the run's database
.../pilot_scanner/base/6_final.odb``. The summary script took the chip's
database from the flow's base folder; since 4705552 it takes it from the
sign-off run's inputs, in the variant's folder, and the summary of M1 then
passed. Its bad case still fails.

8. Run P20
==========

P20 is ``make signoff NUM_CORES=8 OR_SEED=7`` in a clean clone of 2cf2136
with an empty build folder, started at 08:23 (UTC). The clone had no
copy of the specification's locked limits beside it, so ``lock`` was not
applicable in both levels' sign-off (it passes in CI and in M1). The steps ended as follows:

.. table:: Steps of P20

   ======================  ======  ========  ===========================================================
   Step                    Result  Ended     Line
   ======================  ======  ========  ===========================================================
   eco-base                PASS    09:42:45  build done in 4692 s; every layer of both levels and every
                                             tool line match runs/release/eco_start_1_1.txt
   eco-partition           PASS    09:42:45  the rebuilt partition copied
   signoff-matched_filter  PASS    09:56:53  SIGNOFF OPEN matched_filter: 27 passed; open: frozen; not
                                             applicable: lock, macros, rebuilt, levels, goals, faults
   eco-chip                PASS    10:07:09  the change, finishing, seal and fill, timing: M1's figures
   antenna-strict          PASS    10:29:46  31 rules, 0 markers, deck 22.6 min
   signoff-pilot_scanner   PASS    10:50:05  SIGNOFF OPEN pilot_scanner: 31 passed; open: levels; not
                                             applicable: lock, rebuilt
   eco-layers              PASS    10:52:32  CHECK ECO LAYERS PASS
   eco-start               PASS    10:52:34  ECO START RECORD PASS
   own-checks              PASS    11:09:01  every own check passed with M1's lines; CONVERTER DROP-IN PASS
   own-bad-cases           PASS    11:16:58  every bad case ended as it should (49 PASS lines), the
                                             change's among them
   handoff                 PASS    11:17:39  views of both levels; PAD LIST PASS
   summary                 FAIL    11:17:40  FAIL instrument_summary: the own checks' output holds no
                                             insertion check of the chip
   ======================  ======  ========  ===========================================================

Its summary line was ``11 passed, 1 failed``, at 11:20 (2 hours 57
minutes in all). The summary step failed on the fault of the summary
script that M1 had found and that 4705552 fixed after P20's commit: the
script looked for the chip's database in the flow's base folder. That
script of 4705552, put into P20's clone after the run, wrote the summary
from P20's folders (``PASS instrument_summary``), with the verdict
SIGNOFF OPEN that it reads from the run. P20 is therefore no release run
of 1.2: its commit's summary step fails, both verdicts are OPEN, and its
clone had no copy of the specification's locked limits beside it.

The step lines count a sign-off run that ends SIGNOFF OPEN (exit 0) as
passed; the verdicts are what counts, and neither level is SIGNOFF PASS.

P20 repeated M1: the chip's final database has the same sha256
(7b15bb278ad4c22a...), the spares used, the patch and the routing report
are the same but for run times, the ECO start record of 1.2 that P20
wrote has every layer digest and tool line of the record written from
M1's GDS, and every sign-off figure of both levels but the RTL
simulation's run time (121 of 122 at the chip, 99 of 100 in the
partition) equals M1's (setup
+0.393 ns and hold +0.085 ns at the chip, +1.504 and +0.140 ns in the
partition, IR 0.39%, 44.89 mW, 0 cells added, removed, resized or moved,
28 nets rerouted, DRC 0, LVS 28 of 28, record 23 of 23).

9. Release run P21
==================

Commit 4d85128 builds the partition from its own sources in ``make
eco-partition`` (``make abstract-matched_filter`` at the record's 8
threads and seed 7) instead of copying the rebuilt release 1.1 partition,
and runs that build beside the rebuild of release 1.1. A trial in the
working checkout built it in 7 minutes; its 6_final.odb had the rebuilt
release 1.1's sha256 (9da6561f...8322842), its LEF and three Liberty views
were byte-equal, and the layer compare passed. The partition's ``frozen``
check, run again with signoff 1.6d on that build, still stopped with
``frozen.start is the final layout itself``, so the pending row stays and
its reason now says that the partition is an independent build of equal
content.

P21 is ``make signoff NUM_CORES=8 OR_SEED=7`` in a clean clone of 4d85128
with an empty build folder and the specification's locked limits beside
the clone, pinned to ten cores, started at 11:45 (UTC). Every step passed:

.. table:: Steps of P21

   ======================  ======  ========  ===========================================================
   Step                    Result  Ended     Line
   ======================  ======  ========  ===========================================================
   eco-partition           PASS    11:57:45  the partition built from 4d85128 (12.7 min beside eco-base)
   eco-base                PASS    13:19:38  build done in 5504 s; every layer of both levels and every
                                             tool line match runs/release/eco_start_1_1.txt
   signoff-matched_filter  PASS    13:35:11  SIGNOFF OPEN matched_filter: 28 passed; open: frozen; not
                                             applicable: macros, rebuilt, levels, goals, faults
   eco-chip                PASS    13:45:49  the change, finishing, seal and fill, timing: worst hold
                                             +0.181 ns fast, +0.512 ns slow through the touched nets
   antenna-strict          PASS    14:09:52  31 rules, 0 markers, deck 24.0 min
   signoff-pilot_scanner   PASS    14:31:40  SIGNOFF OPEN pilot_scanner: 32 passed; open: levels; not
                                             applicable: rebuilt
   eco-layers              PASS    14:34:28  CHECK ECO LAYERS PASS
   eco-start               PASS    14:34:30  ECO START RECORD PASS (runs/release/eco_start_1_2.txt)
   own-checks              PASS    14:51:18  every own check passed; CONVERTER DROP-IN PASS
   own-bad-cases           PASS    14:59:49  every bad case ended as it should (50 PASS lines)
   handoff                 PASS    15:00:35  views of both levels; PAD LIST PASS
   summary                 PASS    15:00:50  PASS instrument_summary
   ======================  ======  ========  ===========================================================

Its summary line was ``12 passed, 0 failed`` after 3 hours 16 minutes.
``lock`` passed at both levels. The step lines count a sign-off run that
ends SIGNOFF OPEN (exit 0) as passed, and neither level is SIGNOFF PASS:
the partition is open on its ``frozen`` tool row alone, and the chip's
``levels`` check follows it::

   OPEN  frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF OPEN matched_filter (not signed off): 28 passed; open: frozen; not applicable: macros, rebuilt, levels, goals, faults

   PASS  frozen       6 of 6 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  drc          3 of 3 items passed, 2678 s
   PASS  lvs          28 of 28 items passed, 1300 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail matched_filter: build/so/matched_filter_full/report.json says OPEN [open: listed at the block's level]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN pilot_scanner (not signed off): 32 passed; open: levels; not applicable: rebuilt

P21 repeated M1 and P20. The chip's final database has the same sha256
(7b15bb278ad4c22a...), the partition's that of release 1.1, the ECO start
record of 1.2 has every layer digest and tool line of M1's, and the own
checks printed M1's lines: insertion 3.444 ns (partition share 1.048 ns),
Metal1 current density 52.3% of the limit, idle 14.19%, scan chains of
1,594, 1,593, 1,614 and 1,593 flip-flops, 7 spares used as listed, revision
0x12. Its ``frozen`` figures are cells_added, cells_removed, cells_resized
and cells_moved 0 and nets_rerouted 28. The ECO start record, the pad list,
the timing and power summary (written again with the run name P21 by the
same script from P21's folders) and the layout pictures of P21 are
committed under runs/.

9.1 Record baseline of release 1.2
----------------------------------

The change moved the chip's figures a little, so its rows of
runs/signoff.csv were renewed from P21 by run R6, ``signoff run
signoff/pilot_scanner.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,levels,grid,ir``
in a second clone of 4d85128 whose build folder is P21's. Its ten other
checks passed, ``levels`` was open as in P21, and it wrote 21 figures, of
which six changed. The partition's rows stay as they were, since the
partition did not change and P21 passed its record.

.. table:: The chip's record, release 1.1 baseline against release 1.2's

   ===================  ==============  ==============
   Figure               Release 1.1     Release 1.2
   ===================  ==============  ==============
   setup_slack_ns       0.387748        0.39294
   hold_slack_ns        0.084584        0.08463
   power_mw             44.8807         44.8924
   synth_cells          28,587          28,546
   timed_endpoints      28,504          28,513
   wire_length_um       1.76926e+06     1.77156e+06
   ===================  ==============  ==============

The new RTL synthesizes to 41 fewer cells, the new register and its SCD
pin add 9 timed endpoints, and the change's wire and straps add 2,300 um
and 0.012 mW.

10. After the release commit
============================

Two additions were made after 4d85128 and are not in a release run yet.
CI (``.ci/run`` in a clean clone of 246690a with an empty HOME, beside
P21 on five cores) passed its 8 steps in 969 s, and at 3742386 on seven
cores in 758 s.

Run Z1 added the bench's strobe on the sample-phase counter's own zero and
one cycle either side of it (runs/bench_mutants.rst, section 6), with
three planted faults that only these cases catch. Its function checks on
the changed bench passed: bench 16 of 16, coverage, mutants (survivors 4
and 14 as before), ``gatesim`` 24 of 24 on release 1.2's netlists and
``faults`` 6 of 6. The RTL simulation of all bench runs rose from 16.0 s
to 36.5 s.

Run H1 added the hold repair of the specification, section 11.4, step 6
(``make eco-hold``, eco/hold_fix.tcl), and made route_touched.tcl list
every net that it routes, which the timing step now reads. Both were run
on M1's routed database, which has the same content as P21's:

.. code-block:: text

   hold_fix: round 1, 126 endpoints of hold paths through 26 routed nets, 0 with negative hold, least +0.181 ns at spare_28_flop_0/SCD (func fast)

The stage passed the database on unchanged (sha256 8b56ff47cbedb5e2, the
routed database's), and ``make eco-timing`` with the longer list gave M1's
six figures, since the added net ``u_sorter/net11872`` is a scan-enable
branch that case analysis holds constant in every mode. Its bad cases
(``check-eco-hold-bad-cases``, 7 min 13 s) passed:

.. table:: Bad cases of the hold repair (run H1)

   ======  ======================  ============================================================
   Case    Setting                 Result
   ======  ======================  ============================================================
   miss    0.183 ns hold margin    spare_28_delay (group 28, 25.7 um away) joined ahead of
                                   spare_28_flop_0/SCD and routed with 0 router violations;
                                   hold -0.002 to +0.261 ns with the margin, setup 7.437 to
                                   6.743 ns at the slow corner
   reach   0.25 ns hold margin     stops: no unused spare delay cell within 150 um of
                                   ``u_search_control/queue_entry[193]``, the nearest 166.1 um away
   setup   7 ns setup margin       stops: 0.436 ns of setup slack cannot take 0.993 ns
   rounds  no round allowed        stops: hold misses remain after the rounds allowed
   port    only host_tx_valid      stops: a port misses hold, and delay cells go ahead of cell
                                   pins only
   ======  ======================  ============================================================

Run H2 took the change's stages of 3742386 from routing on (``make -o
eco-apply eco-chip`` at 8 threads) in a clean clone of that commit with a
copy of P21's build folder, so that routing, the hold stage, the supply
straps, finishing, seal and fill, and timing ran with the code added after
the release commit. Routing listed 26 nets, the hold stage found no miss
and passed on the routed database (sha256 8b56ff47cbedb5e2, as in H1), and
the final database has P21's sha256 (7b15bb278ad4c22a...). The six timing
files equal P21's, the sealed GDS matches P21's on all 70 layers of the
layer compare, and the spare check with the hold stage's list and the
revision check passed::

   hold_fix: no hold miss through the routed nets, database unchanged, copied to .../eco/hold/hold_fix.odb (sha256 8b56ff47cbedb5e2)
   chip: 26 base layers match, 0 differ; 44 metal layers match, 0 differ
   PASS check_spares: 46 groups, 7 spares used as listed, every other input tied in its group and output open, every register within 150 um of a group (worst 141.1 um)
   PASS check_revision: 8 pairs abut beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision 0x12

Both levels' sign-off of 3742386 (with the strobe bench run of Z1 and its
three faults) then ran on H2's databases, started together. The
partition's ended as in P21 (``SIGNOFF OPEN matched_filter: 28 passed;
open: frozen``). The chip's ``lvs`` check read the partition's report
before that run had judged its own LVS and stopped with ``error
inside/matched_filter: nothing shows that this macro is clean``; ``make
signoff`` runs the partition's sign-off before the chip's, so this was
the order of the launch, and ``signoff run --only lvs`` after the
partition's run passed 28 of 28 items. The same launch left the chip's
``power`` without the partition's share and its ``levels`` without the
partition's verdict, since a sign-off run empties its folder when it
starts::

   FAIL  levels       0 of 1 items passed, 0 s
           fail matched_filter: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 39.136, recorded as 44.892 (within 0.898)
   SIGNOFF FAIL pilot_scanner (not signed off): 30 passed; failed: lvs, levels, record; not applicable: rebuilt

39.136 mW is 44.892 mW less the partition's 5.757 mW. ``signoff run
--only power,levels,record`` after the partition's run gave ``PASS power``
(44.892 mW), ``PASS record`` and ``OPEN levels ... says OPEN``, as in P21.
Every other check of the chip passed in the first run, ``faults`` with 6
of 6 (the three faults of Z1 among them), ``bench`` 16 of 16, ``gatesim``
24 of 24, ``frozen`` 6 of 6, ``equiv`` 6 of 6 and ``drc`` 3 of 3 (4,183 s).
H2's sign-off is therefore no single run: it took three, and levels were
launched out of order.

By hand, with only ``report_id[0]`` timed, a 0.65 ns margin, a 400 um reach
and one round, the stage joined three delay cells (25.7, 136.0 and 189.0 um
away), widened two held nets where the router kept two violations, and
stopped on the remaining miss after 18 min 33 s. Not run after a real
mend: the supply straps, finishing, seal, timing step and sign-off of a
mended chip. The setup bound ignores the added wire on the endpoint's old
net, and two misses beside one group compete for its single delay cell.

11. The partition's frozen start as DEF (run F1)
================================================

The partition's ``[frozen]`` table named the rebuilt release 1.1
partition's ``6_final.odb`` as its start. Release 1.2 builds the partition
from its own commit at the record's thread count and seed, and since it
does not change the partition, that build's ``6_final.odb`` has the same
bytes as the rebuilt 1.1's (sha256 9da6561f... for both in P21). signoff
1.6d then refuses to judge, so both levels stayed SIGNOFF OPEN on a
``tool:`` row. Tried again in run F1, on P21's clean clone of 4d85128 and
its build folder, with ``signoff run signoff/matched_filter.toml --only
frozen`` and its own folder::

   OPEN  frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The rebuilt 1.1's finish stage also writes ``6_final.def`` from the same
database, and ``frozen.start`` may be a database or DEF. With a copy of
the configuration that named that DEF as the start, and nothing else
changed (a first try also moved ``files.odb`` to the final DEF, which the
tool read as a database and stopped on: ``openroad exited with 1: Error:
database file is not an OpenDB Database``)::

   PASS  frozen       9 of 9 items passed, 28 s

Ports, netlist, clock tree, logic, placement, base layers, pins, pin
order and outline of P21's partition are the rebuilt 1.1's, read from the
DEF and from the final database. The configuration now names that DEF,
and the pending row ``matched_filter:frozen`` is gone, so nothing is
pending at either level. The own layer compare and the build's byte
compare with the rebuilt 1.1 database stay in ``make signoff`` beside it.
A release run of the commit that makes this change decides the verdicts.

12. A hold mend through every later stage (run H3)
==================================================

The hold stage had joined a delay cell only in its bad cases, and no
mended chip had gone through the supply straps, finishing, seal and fill,
the timing step and sign-off. H3 did that in a clean clone of 7448a52,
pinned to five cores, over a copy of P21's build folder (P21 is 4d85128,
whose stage lists no routed nets, so the touched nets were routed again
first: ``make -o eco-apply eco-route``, 24 min beside CI). The hold
stage then ran by hand with the bad case ``miss``'s margin of 0.183 ns,
which makes the scan input of the new register miss by 0.002 ns, and
every later stage ran from the make targets of 7448a52 (``make -o
eco-hold seal``), followed by both levels' sign-off, the stricter antenna
reading, the layer compare and the own checks. The hold stage's lines::

   hold_fix: spare_28_flop_0/SCD misses hold by 0.002 ns (func fast, through report_id[0]), setup slack 7.4365 ns slow and 7.9072 ns fast
   hold_fix: spare_28_delay (group 28, 25.7 um away) now drives spare_28_flop_0/SCD from report_id\[0\], its input taken from spare_28_low_2
   Router violations in the last pass                       0
   spare_28_flop_0/SCD                                              -0.002     +0.261

The delay cell's input was its tie net ``spare_28_low_2``; the nets
``report_id[0]``, ``eco_hold_1_1`` (new) and ``spare_28_low_2`` were
routed again in 156 s. The timing step through the 27 routed nets gave
worst hold +0.186 ns at the fast corner and +0.524 ns at the slow one in
every mode. Sign-off of the mended chip:

   =====================================  ===========================================================
   Step                                   Result
   =====================================  ===========================================================
   partition sign-off (7448a52)           SIGNOFF PASS matched_filter: 29 passed; frozen 9 of 9
   chip sign-off                          SIGNOFF PASS pilot_scanner: 33 passed; not applicable: rebuilt
   frozen (chip)                          6 of 6; cells added, removed, resized and moved 0; 29 nets rerouted
   equiv, lvs, drc                        6 of 6, 28 of 28, 3 of 3 (0 violations, 3,401 s)
   slack                                  setup +0.393 ns, hold +0.085 ns (func fast), as in P21
   record                                 23 of 23 against the baseline of run R6
   strict antenna reading                 31 rules, 0 markers, 30.3 min
   layer compare                          chip: 26 base layers match; partition: every layer matches
   own checks                             every one passed; spares: 8 used, spare_28_delay among them;
                                          flat timing positive in 6 sessions; revision 0x12; chains
                                          1594, 1593, 1614, 1593
   =====================================  ===========================================================

So a mend by a spare delay cell goes through the straps, finishing, seal,
fill and sign-off of release 1.2 unchanged. The margin made a miss that
the chip does not have, and H3's database, with its one extra delay cell,
is not a release. Still not shown: the setup bound leaves out the added
wire on the endpoint's net, and two misses beside one group compete for
its single delay cell.

13. Release run P22
===================

P22 is ``make signoff NUM_CORES=8 OR_SEED=7`` in a clean clone of 7448a52
with an empty build folder and the specification's locked limits beside
the clone, pinned to ten cores, started at 17:19 (UTC); runs H3 and CI
shared the other five cores for part of it. Commit 7448a52 holds the
bench's strobe on the sample-phase counter's own zero (run Z1), the hold
stage and the timing of every routed net (runs H1 and H2), and the
partition's ``[frozen]`` start as the rebuilt 1.1 partition's DEF
(section 11). Every step passed, and both levels are SIGNOFF PASS:

.. table:: Steps of P22

   ======================  ======  ========  ===========================================================
   Step                    Result  Ended     Line
   ======================  ======  ========  ===========================================================
   eco-partition           PASS    17:33:00  the partition built from 7448a52 beside eco-base
   eco-base                PASS    18:56:13  build done in 5635 s; every layer of both levels and every
                                             tool line match runs/release/eco_start_1_1.txt
   signoff-matched_filter  PASS    19:18:27  SIGNOFF PASS matched_filter: 29 passed; not applicable:
                                             macros, rebuilt, levels, goals, faults
   eco-chip                PASS    19:30:02  hold stage: no miss through 26 routed nets (least +0.181
                                             ns), database unchanged; timing: worst hold +0.181 ns
                                             fast, +0.512 ns slow
   antenna-strict          PASS    20:00:29  31 rules, 0 markers, deck 30.4 min
   signoff-pilot_scanner   PASS    20:25:18  SIGNOFF PASS pilot_scanner: 33 passed; not applicable:
                                             rebuilt
   eco-layers              PASS    20:27:56  CHECK ECO LAYERS PASS
   eco-start               PASS    20:27:58  ECO START RECORD PASS (runs/release/eco_start_1_2.txt)
   own-checks              PASS    20:47:09  every own check passed; CONVERTER DROP-IN PASS
   own-bad-cases           PASS    21:03:55  every bad case ended as it should (55 PASS lines, the
                                             hold stage's five among them)
   handoff                 PASS    21:04:51  views of both levels; PAD LIST PASS
   summary                 PASS    21:05:05  PASS instrument_summary
   ======================  ======  ========  ===========================================================

Its summary line was ``12 passed, 0 failed`` after 3 hours 46 minutes.
The judged items of the metal-only change::

   PASS  frozen       9 of 9 items passed, 99 s         (partition, start: the rebuilt 1.1's DEF)
   PASS  frozen       6 of 6 items passed, 204 s        (chip: cells_added, cells_removed,
                                                         cells_moved, cells_resized 0; 28 nets rerouted)
   PASS  equiv        6 of 6 items passed, 122 s        (chip, patched netlist against the new RTL's synthesis)
   PASS  drc          3 of 3 items passed, 3171 s       (chip; partition 3 of 3 in 1021 s)
   PASS  lvs          28 of 28 items passed, 1557 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s        (against run R6's baseline)

The chip's final database has the sha256 of P21's and M1's (7b15bb27...),
and the partition's that of the rebuilt release 1.1 (9da6561f...). Every
figure in both reports equals P21's except the bench's run time and
longest run (below) and the partition's figures of its ``frozen`` check
(cells added, removed, moved and resized and nets rerouted, all 0), which
P21's report did not have; the own checks printed P21's lines word for word, so
runs/signoff.csv is not renewed. The ECO start record of 1.2 differs from
P21's in its commit line alone, and the pad list and layout picture are
P21's byte for byte. The close-up now draws the 26 nets that the stages
routed (the hold stage's list), ``u_sorter/net11872`` among them, which
P21's close-up, drawn from the patch's 25 touched nets, left out.

The bench ran longer than signoff advises under the release run's load::

   PASS  bench        16 of 16 items passed, 100 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

(chip; the partition's note gave 42 s). Run Z1 measured 36.5 s for the
same runs on an otherwise idle machine, and P21 17.0 s before the strobe
case of Z1 came in. The case's ``watchdog`` run lifts the longest run to
10,055,269 cycles (594,500 in P21). Gate simulation and mutants passed
(24 of 24 and 2 of 2 at the chip).

CI's test command at 7448a52, in a clean clone with an empty HOME pinned
to five cores beside P22 and H3, passed its 8 steps in 30 minutes 34
seconds.
