.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow and sign-off runs
.. ----------------------------------------------------------------------------

=====================
Pilot PN Scanner Runs
=====================

Each run below was made from the commit named, with the Makefile's stage
targets at 4 threads and OR_SEED 7. Slacks are the flow's own figures at
the stage reached (slow corner 1.08 V and 125 C for setup, fast corner for
hold, 5% derate and 0.25 ns setup uncertainty, placement-estimated
parasitics before routing), WNS and TNS in ns. Overflow is global routing's
total, DRC the detailed router's violation count. Records of the runs that
decided something follow the table.

.. table:: Runs

   =====  ==============  =======  ==============  ======  =====  ======  ========  =====  =================================
   Run    Level           Commit   Stage reached   WNS     TNS    Hold    Overflow  DRC    Area
   =====  ==============  =======  ==============  ======  =====  ======  ========  =====  =================================
   T1     chip            f0e32cc  trial synth     n/a     n/a    n/a     n/a       n/a    31,235 mapped cells
   P1     matched_filter  fd5368b  placement       +0.569  0.000  +0.069  n/a       n/a    die 1071.36 x 551.88, 52% placed
   P1     matched_filter  fd5368b  clock tree      +0.451  0.000  +0.060  n/a       n/a    as above
   P1     matched_filter  fd5368b  routed, GDS     +0.976  0.000  +0.047  0         0      322,872 um2 cells, 58%
   P2     pilot_scanner   fd5368b  placement       +1.266  0.000  -0.319  n/a       n/a    die 2644.8 square, 52% placed
   P3     matched_filter  70c4045  signoff, full   +1.504  0.000  +0.114  0         0      359,030 um2 cells, 60.6%
   P4     pilot_scanner   8d5a618  routed, GDS     -3.418  -17.0  -2.167  0         0      die 2644.8 square, seal ring, fill
   P5     matched_filter  015bbf5  signoff, full   +1.504  0.000  +0.114  0         0      rebuilt from clean, 359,030 um2 cells
   P6     pilot_scanner   (tree)   signoff, full   -1.235  -4.16  -0.237  0         23     new clock tree, die 2644.8 square
   P7     pilot_scanner   (tree)   signoff, part   -1.514  -59.8  -1.232  0         n/a    sample path fence, stopped before DRC
   P8     pilot_scanner   7b8bd76  signoff, full   -0.594  -7.27  -0.059  0         2      halos, root stages, 532,920 um2 cells
   P9     pilot_scanner   89f447c  make signoff    +0.187  0.000  -0.050  0         2      die 2683.68 square, 52.06%, 532,846 um2 cells
   P9     matched_filter  89f447c  make signoff    +1.433  0.000  +0.114  0         0      as P5, signed off again after the RTL change
   E1     pilot_scanner   (tree)   ECO, timing     +0.469  0.000  +0.022  0         0      copy of P8 through eco.tcl; router 0
   P10    pilot_scanner   (tree)   routed, ECO     +0.099  0.000  +0.022  0         0      buf_4 leaves, 4 um halos; flow-mode ECO only
   P11    matched_filter  bbe458b  make signoff    +1.433  0.000  +0.114  0         0      rebuilt from an empty build folder, SIGNOFF PASS
   P11    pilot_scanner   47e2691  make signoff    +0.514  0.000  -0.086  0         0      die 2683.68 square, 52.07%; test-mode ECO stopped
   E2     pilot_scanner   (tree)   ECO, shift      +9.630  0.000  +0.120  0         0      copy of P11's ECO database, shift session of d8c0450
   R1     pilot_scanner   47e2691  record, part    +0.514  0.000  -0.086  0         0      P11's database, --record of 8 checks, power again with levels
   R2     matched_filter  47e2691  signoff, full   +1.433  0.000  +0.114  0         0      P11's GDS judged again after make handoff streamed it anew
   P12    matched_filter  d6dc28d  make signoff    +1.433  0.000  +0.114  0         0      clean clone, empty build folder, SIGNOFF PASS
   P12    pilot_scanner   d6dc28d  make signoff    +0.513  0.000  +0.008  0         0      as P11 to the ECO; 3 open ECO nets, SIGNOFF FAIL
   D1     pilot_scanner   (tree)   routed          +0.093  0.000  -0.062  0         0      P11's tree with ee22cc2's 17 diodes; stopped in the ECO
   E3     pilot_scanner   (tree)   ECO, routing    +9.630  0.000  +0.121  0         0      copy of P12's folder, ECO of 270e835; routing check passes
   P13    matched_filter  2ea16fe  make signoff    +1.433  0.000  +0.114  0         0      clean clone, empty build folder, SIGNOFF PASS
   P13    pilot_scanner   2ea16fe  make signoff    +0.273  0.000  +0.121  0         0      partition diodes, ECO of 270e835; fails only the record
   R3     pilot_scanner   2ea16fe  record, part    +0.273  0.000  +0.121  0         0      P13's database, --record of 9 checks, baseline renewed
   P14    matched_filter  7e57368  make signoff    +1.433  0.000  +0.114  0         0      release run, clean clone, empty build folder, SIGNOFF PASS
   P14    pilot_scanner   7e57368  make signoff    +0.273  0.000  +0.121  0         0      release run, the figures of P13, SIGNOFF PASS
   S1     matched_filter  (tree)   routed, GDS     +1.600  0.000  +0.140  0         0      P14's copy from global placement with spare groups
   S1     pilot_scanner   (tree)   routed, ECO     +0.561  0.000  +0.092  0         0      P14's copy with spares, release 1.0 RTL, 4 threads
   P15    matched_filter  3d9bac4  make signoff    +1.504  0.000  +0.140  0         0      release 1.1 sources, spares, SIGNOFF PASS
   W1     pilot_scanner   (tree)   signoff, part   +0.477  0.000  +0.094  n/a       n/a    P14's copy, 0.75 ns edge limit at placement; insertion 3.650 ns
   P15    pilot_scanner   3d9bac4  routed, ECO     +0.606  0.000  +0.233  0         0      stopped in the shift-mode ECO, no sign-off
   A1     pilot_scanner   (tree)   global route    -0.080  n/a    +0.085  n/a       n/a    P15's copy, resize-only repair after the tree, 2.0 ns margin
   A1     pilot_scanner   (tree)   global route    +0.063  n/a    -0.024  n/a       n/a    as above, 1.45 ns margin
   B1     pilot_scanner   (tree)   routed, ECO     +0.375  0.000  +0.223  n/a       n/a    P15's copy, 0.75 ns edge limit, lower layer adjustments
   P16    matched_filter  dfdd259  make signoff    +1.504  0.000  +0.140  0         0      clean clone, empty build folder, SIGNOFF PASS
   P16    pilot_scanner   dfdd259  make signoff    +0.609  0.000  +0.096  0         0      tie supplies open, a register 153 um from spares; SIGNOFF FAIL
   R4     pilot_scanner   dfdd259  record, part    +0.609  0.000  +0.096  0         0      P16's database, run folder apart from the partition's; not used
   P17    pilot_scanner   05fc51b  global route    +0.287  n/a    +0.024  n/a       n/a    clean clone, stopped after global routing, as P16
   C0     matched_filter  88da39a  make signoff    +1.504  0.000  +0.140  0         0      clean clone, empty build folder, SIGNOFF PASS
   C0     pilot_scanner   88da39a  make signoff    -0.075  -0.07  +0.085  0         0      ECO pin swap; fails slack, record and flat timing
   V1     pilot_scanner   (tree)   routed, ECO     +0.392  0.000  +0.085  0         0      C0's copy, ECO without pin swaps; signoff slack +0.388
   R5     pilot_scanner   (tree)   record, part    +0.388  0.000  +0.085  0         0      V1's database, --record of 11 checks, baseline of 1.1
   P19    matched_filter  6ba9312  make signoff    +1.504  0.000  +0.140  0         0      release 1.1 run, clean clone, empty build folder, SIGNOFF PASS
   P19    pilot_scanner   6ba9312  make signoff    +0.388  0.000  +0.085  0         0      release 1.1 run, the figures of V1 and R5, SIGNOFF PASS
   K1     pilot_scanner   aa8f5b2  clock tree      n/a     n/a    n/a     n/a       n/a    release 1.0 sources, P19's partition views, 2 threads; Metal1 78.7%
   G1     pilot_scanner   (tree)   supply straps   n/a     n/a    n/a     n/a       n/a    copy of P19's final database, eco_power.tcl; Metal1 91.4% to 51.5%
   M1     matched_filter  6ba9312  rebuilt, GDS    n/a     n/a    n/a     0         0      release 1.1 rebuilt by make eco-base; every layer matched
   M1     pilot_scanner   6ba9312  rebuilt, GDS    n/a     n/a    n/a     0         0      release 1.1 rebuilt by make eco-base in 6,371 s; every layer matched
   M1     pilot_scanner   2cf2136  ECO, signoff    +0.393  0.000  +0.085  n/a       0      metal-only change of 1.2, 7 spares, 26 nets; 32 passed, OPEN on levels
   M1     matched_filter  2cf2136  signoff, full   +1.504  0.000  +0.140  0         0      1.1's partition, 28 passed; OPEN on frozen (tool row)
   P20    matched_filter  2cf2136  make signoff    +1.504  0.000  +0.140  0         0      clean clone, 1.1 rebuilt and matched; 27 passed, OPEN on frozen, lock n/a
   P20    pilot_scanner   2cf2136  make signoff    +0.393  0.000  +0.085  n/a       0      M1's figures; 31 passed, OPEN on levels; summary step failed
   P21    matched_filter  4d85128  make signoff    +1.504  0.000  +0.140  0         0      built from its commit, same database as 1.1's; 28 passed, OPEN on frozen
   P21    pilot_scanner   4d85128  make signoff    +0.393  0.000  +0.085  n/a       0      release 1.2 run, M1's figures; 32 passed, OPEN on levels; 12 steps passed
   R6     pilot_scanner   4d85128  record, part    +0.393  0.000  +0.085  n/a       0      P21's database, --record of 11 checks, baseline of 1.2
   Z1     pilot_scanner   5569d75  function        n/a     n/a    n/a     n/a       n/a    strobe on the counter's zero; bench, coverage, mutants, gatesim, faults pass
   H1     pilot_scanner   af6a080  hold repair     n/a     n/a    +0.181  n/a       0      M1's routed database, no miss, unchanged; 5 bad cases pass
   H2     pilot_scanner   3742386  ECO, signoff    +0.393  0.000  +0.085  n/a       0      copy of P21's build, stages from routing on; P21's final database
   F1     matched_filter  (tree)   frozen only     n/a     n/a    n/a     n/a       n/a    P21's partition; start as the rebuilt 1.1's DEF: frozen 9 of 9 passed
   H3     matched_filter  7448a52  signoff, full   +1.504  0.000  +0.140  0         0      copy of P21's build, DEF start: SIGNOFF PASS, 29 passed
   H3     pilot_scanner   7448a52  hold mend, all  +0.393  0.000  +0.085  n/a       0      copy of P21's build, a delay cell by a 0.183 ns margin: SIGNOFF PASS, 33 passed
   P22    matched_filter  7448a52  make signoff    +1.504  0.000  +0.140  0         0      release 1.2 run, built from its commit; frozen 9 of 9; SIGNOFF PASS, 29 passed
   P22    pilot_scanner   7448a52  make signoff    +0.393  0.000  +0.085  n/a       0      release 1.2 run, P21's database; SIGNOFF PASS, 33 passed; 12 steps passed
   I1     pilot_scanner   7448a52  power only      n/a     n/a    n/a     n/a       n/a    P22's build: idle 9.8239 mW by clock stage and unit, rows add up to report_power
   I2     pilot_scanner   7448a52  power only      n/a     n/a    n/a     n/a       n/a    P22's netlist with the PN gate tied open: 24001 edges, the idle check fails
   U1     pilot_scanner   338286a  function only   n/a     n/a    n/a     n/a       n/a    2.0 RTL: bench 16/16, coverage, mutants 26 of 30 and 20 of 20
   L1     pilot_scanner   338286a  lockstep        n/a     n/a    n/a     n/a       n/a    19 runs against 7448a52's RTL, 0 pin differences; bad case 4 of 19 differ
   N1     pilot_scanner   338286a  enable proof    n/a     n/a    n/a     n/a       n/a    control gate 124 of 124 proved, host gate 25 of 25; bad cases fail
   Q0     matched_filter  338286a  routed, GDS     +1.504  0.000  +0.140  0         0      6_final.odb byte for byte P22's
   Q1     pilot_scanner   338286a  placement       +0.135  0.000  -0.384  n/a       n/a    2.0 flow, gates and enables held at the clock centre; 52.49% placed
   Q2     pilot_scanner   338286a  clock tree      -0.035  n/a    +0.125  n/a       n/a    control branch 10 taps, core 4; one flow-only scan path misses
   Q3     pilot_scanner   338286a  global route    +0.040  0.000  +0.065  0         n/a    planned lines' guides within 1.3x; insertion estimate 3.521 ns
   Q4     pilot_scanner   338286a  routed, sealed  +0.372  0.000  +0.122  0         0      planned lines routed within 1%; 49 spare groups, worst 136.0 um
   Q5     matched_filter  338286a  signoff, full   +1.504  0.000  +0.140  0         0      Q0's partition: SIGNOFF PASS, 28 passed, record 22 of 22
   Q6     pilot_scanner   338286a  signoff, part   +0.267  0.000  n/a     n/a       n/a    Q4's chip: 26 checks passed before drc, lvs, levels, record; insertion 3.248 ns
   I3     pilot_scanner   338286a  power only      n/a     n/a    n/a     n/a       n/a    Q4's netlists: idle 1.5259 mW, search 70.1108 mW, 0 edges at 5 gates
   Q7     pilot_scanner   338286a  record only     +0.372  0.000  +0.123  n/a       n/a    Q4's chip, 8 checks: 21 figures written to runs/signoff.csv (afa3104)
   Q8     pilot_scanner   338286a  signoff, part   n/a     n/a    n/a     0         0      Q4's chip: DRC 3 of 3, LVS 28 of 28, levels 1 of 1
   X1     pilot_scanner   429d374  global route    +0.089  0.000  +0.064  0         n/a    Q4's copy from CTS, repeaters at the clk pad and line heads; insertion estimate 3.365 ns
   P23    matched_filter  afa3104  make signoff    +1.504  0.000  +0.140  0         0      release 2.0 run; release 1.2's database byte for byte; SIGNOFF PASS, 28 passed
   P23    pilot_scanner   afa3104  make signoff    +0.372  0.000  +0.123  n/a       0      release 2.0 run, Q4's database byte for byte; SIGNOFF PASS, 32 passed; 12 of 13 steps, bad cases failed (harness, see J1)
   J1     pilot_scanner   30073df  bad cases only  n/a     n/a    n/a     n/a       n/a    P23's build: control and host gates held open on the final netlist, the idle check fails on each
   T2     chip            23e84c3  trial synth     n/a     n/a    n/a     n/a       n/a    31,457 instances, 31,428 by sign-off's rule; filter 10,477 / 14,002 / 17,518 at 6 / 8 / 10 slices
   T3     matched_filter  23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    21,484 cells, the flow's synthesis step alone
   T4     pilot_scanner   23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    28,926 cells outside the partition, the flow's synthesis step alone
   T5     both            23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    Yosys's default ABC script, no Kogge-Stone map: 31,654 cells
   T6     both            23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    Yosys's default ABC script: 32,071 cells
   T7     both            23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    area script cut after map -B 0.9: 47,413 cells
   T8     both            23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    no Kogge-Stone map: 49,868 cells
   T9     matched_filter  23e84c3  flow synth      n/a     n/a    n/a     n/a       n/a    6 and 10 slices: 16,142 and 26,826 cells
   C1     pilot_scanner   d9945b6  function only   n/a     n/a    n/a     n/a       n/a    converter clock check: 142 cases, every high phase 101.725 ns; 23e84c3's divider 64 faults
   U2     pilot_scanner   d9945b6  function only   n/a     n/a    n/a     n/a       n/a    bench 16/16, coverage, mutants 26 of 30 and 19 of 20 (survivor 93: capture gate enable)
   L2     pilot_scanner   f0c4937  lockstep        n/a     n/a    n/a     n/a       n/a    19 runs against 7448a52, one kept converter clock phase set aside; both bad cases fail
   S1     matched_filter  d9945b6  signoff, full   +1.504  0.000  +0.140  0         0      release 1.2's database byte for byte; SIGNOFF PASS, 28 passed
   S1     pilot_scanner   d9945b6  signoff, full   +0.004  0.000  +0.116  n/a       0      converter clock register; SIGNOFF FAIL, 30 passed, parasitics and record failed
   W2     pilot_scanner   (tree)   reroute, 1 net  n/a     n/a    n/a     n/a       0      copy of S1's final database, spare_48_low_2 routed again; 36,483 nets whole
   S2     matched_filter  6d7c7a8  signoff, full   +1.504  0.000  +0.140  0         0      S1's partition, SIGNOFF PASS, 28 passed
   S2     pilot_scanner   6d7c7a8  signoff, full   +0.299  0.000  +0.114  n/a       0      S1's copy from the ECO: 0.40 ns setup margin, whole-nets stage; SIGNOFF PASS, 32 passed
   Y1     pilot_scanner   2a29b2a  grid only       n/a     n/a    n/a     n/a       n/a    grid's TopMetal2 alone: rings of 4a6dc2a 2 TM2.bR markers, rings of 6c416ee none
   P24    matched_filter  2a29b2a  make signoff    +1.504  0.000  +0.140  0         0      release 2.0 run; 25 layers as in release 1.2's record; SIGNOFF PASS, 28 passed
   P24    pilot_scanner   2a29b2a  make signoff    +0.375  0.000  +0.112  n/a       0      9 um rings 5 um apart, TM2.bR 0 markers; SIGNOFF FAIL, 31 passed, electrical failed (1 pin); spares spread failed; 11 of 13 steps
   E4     pilot_scanner   (tree)   signoff, part   +0.375  0.000  +0.112  n/a       n/a    P24's copy from the ECO with a load session after capture: fanout13121 buf_2; electrical 28 of 28
   D2     pilot_scanner   8d55fa5  global route    +0.065  0.000  -0.013  n/a       n/a    P24's copy from placement, spares FIRM: each spare cell within 16.0 um of its centre
   P25    matched_filter  8d55fa5  make signoff    +1.504  0.000  +0.140  0         0      spares fixed here too: layers NWell to Metal5 not release 1.2's; SIGNOFF PASS, 28 passed
   P25    pilot_scanner   8d55fa5  make signoff    +0.499  0.000  +0.118  n/a       0      SIGNOFF PASS, 32 passed; 11 of 13 steps: partition-unchanged and bad cases (reach) failed
   P26    both            c12f293  ECO, GDS        +0.601  0.000  +0.096  n/a       0      flow's figures after the ECO's first session; partition P24's byte for byte; sign-off not kept
   H4     pilot_scanner   c12f293  bad cases only  n/a     n/a    n/a     n/a       n/a    P26's chip, hold stage's cases: reach fails as it must (185.3 um); port case not kept
   P27    matched_filter  c12f293  make signoff    +1.504  0.000  +0.140  0         0      25 layers as in release 1.2's record; SIGNOFF PASS, 28 passed
   P27    pilot_scanner   c12f293  make signoff    +0.598  0.000  +0.096  n/a       0      SIGNOFF FAIL, 31 passed, record failed (setup against P23's baseline); 12 of 13 steps
   R7     pilot_scanner   c12f293  record, part    +0.598  0.000  +0.096  n/a       n/a    P27's build, --record of 8 checks, baseline of P27's chip (fcc26ed)
   S3     pilot_scanner   fcc26ed  signoff, full   +0.598  0.000  +0.096  n/a       0      P27's build, make signoff-chip-steps: SIGNOFF PASS, 32 passed; 10 of 10 steps
   =====  ==============  =======  ==============  ======  =====  ======  ========  =====  =================================

The routed slack of P1 was read in a session of the flow's own extraction,
not by signoff. P2's hold figure is before hold repair, which comes after
the clock tree; its worst holds are at SRAM inputs (-0.632 ns at the slow
corner).

P3 and P4 give signoff's figures (extracted parasitics, every mode and
corner); P3's DRC column is KLayout's deck, P4's the detailed router's, since
the chip's KLayout DRC and LVS were not run. P4's hold is after a change of
its port budgets that the routed database was not repaired against.

P5 rebuilt the partition from a clean work folder and repeated P3's
sign-off. P6 and P7 were built from the working tree on the way to commits
27aaf59 and 7b8bd76, and P8 from 7b8bd76 with the fill script of the working
tree, later committed. Their DRC column is signoff's KLayout deck: P6 had 21
metal density windows and 2 NW.b1 markers, P8 the 2 NW.b1 markers alone.
P9 is the first ``make signoff`` run, from commit 89f447c: the partition's
stages were up to date from P5, the chip was rebuilt from synthesis, and
both were signed off and checked by the project's own scripts (record in
runs/chip_signoff.rst). The chip's runs are described in
runs/clock_tree.rst and runs/chip_signoff.rst.

E1 ran the routed-database ECO (flow/pilot_scanner/eco.tcl, in the working
tree before it was committed) on a copy of P8's work folder, then the
finishing stages and ``signoff run --only timing``; its DRC column is the
detailed router's. The ECO is part of the flow from the commit that adds it,
and has not yet run inside ``make signoff``.

P10 was built at 8 threads from the working tree on the way to commit
5878bde, through the flow's ECO in its functional mode and the finishing
stages; its WNS and hold are the ECO's own figures with extracted
parasitics, and its DRC column is the detailed router's (record in
runs/chip_closure.rst).

P11 is ``make signoff`` at 8 threads in a clean clone with an empty build
folder, started at bbe458b. Its shift-mode ECO session stopped, and the run
was made again at 47e2691, which changed only the Makefile's ECO loop, in
the same folder, so that every stage up to detailed routing was kept. Its
chip figures are signoff's, and its DRC column is signoff's KLayout deck
(record in runs/chip_closure.rst, section 2). E2 ran the shift session of
the corrected ``eco.tcl`` by hand on a copy of P11's database after its
functional ECO; its figures are the session's own with extracted
parasitics and its DRC column is the detailed router's.

R1 and R2 built nothing: R1 is ``signoff run --record --only`` on P11's
database, which wrote the chip's baseline rows in runs/signoff.csv (its
WNS and hold are P11's), and R2 a full sign-off run of the partition on
P11's GDS, which ``make handoff`` had streamed again after P11's run
(runs/chip_closure.rst, section 3). P12 is ``make signoff`` at 8 threads in
a clean clone of d6dc28d with an empty build folder, meant as the release
run; its figures are signoff's, its DRC column signoff's KLayout deck, and
its hold the functional mode's at the fast corner (shift and capture
+0.120 ns). D1 took a copy of P11's work folder through routing at 4
threads with the partition's input diodes of ee22cc2; its figures are the
flow's after global routing and its DRC column the detailed router's. E3
ran the ECO stage of commit 270e835 on a copy of P12's work folder; its
slack is the shift session's own with extracted parasitics, and signoff's
routing check passed on its routed database (runs/chip_closure.rst,
sections 3.4 and 4).

P13 is ``make signoff`` at 8 threads in a clean clone of 2ea16fe with an
empty build folder, the first with the partition's input diodes and the
ECO of 270e835; its figures are signoff's and its DRC column signoff's
KLayout deck. The chip passed every check but the record, whose baseline
was P11's. R3 built nothing: it is ``signoff run --record --only`` on
P13's database, in a second checkout of the same commit, and wrote the
chip's baseline rows from it (runs/chip_closure.rst, section 5).

P14 is ``make signoff`` at 8 threads in a clean clone of 7e57368 with an
empty build folder, the release run. Its figures are signoff's and its DRC
column signoff's KLayout deck. Both levels passed, with figures equal to
P13's, and so did every own check, the bad cases, the hand-off and the
summary: 9 steps passed and none failed (runs/chip_closure.rst, section 6).

S1 took copies of P14's work folders from global placement on with the
spare groups of flow/lib/spares.tcl, at 4 threads, the chip on the release
1.0 RTL; its figures are the flow's own, the partition's from a timing
session without derate and the chip's after its ECO, and its DRC column the
detailed router's. P15 is ``make signoff`` at 8 threads in
a clean clone of 3d9bac4 with an empty build folder, the first run of the
release 1.1 sources; its partition figures are signoff's, and its chip had
not finished when this table was written. W1 took copies of P14's folders
from detailed placement on with a 0.75 ns transition limit in the placement
repair, at 4 threads, through ``signoff run --only timing``; its figures are
signoff's for the functional mode, and its DRC and overflow were not read
(runs/release_1_1.rst, section 5).

P15's chip row gives the flow's figures after its functional ECO; the run
was stopped in the shift-mode ECO. A1 and B1 took copies of P15's folders
at 4 threads (runs/release_1_1.rst, section 5.2); A1's figures are the
flow's at global routing, B1's the flow's after the ECO, and neither
detailed route's violations nor B1's overflow were read. P16 is ``make
signoff`` at 8 threads in a clean clone of dfdd259 with an empty build
folder; its figures are signoff's and its DRC column signoff's KLayout
deck (runs/release_1_1.rst, section 6). R4 was ``signoff run --record
--only`` on P16's database with its run folder away from the partition's
sign-off, where the levels check did not find that run; its figures were
not kept. P17 is the flow of 05fc51b in a clean clone at 8 threads,
stopped after global routing with P16's figures there.

C0 is ``make signoff`` at 8 threads in a clean clone of 88da39a with an
empty build folder; its figures are signoff's and its DRC column signoff's
KLayout deck. V1 took a copy of C0's build folders and ran the ECO stage
again from C0's routed database with the ECO of 6ba9312, the functional
session at 4 threads and the test-mode sessions at 8, then finishing and
the seal ring; its figures are the ECO's own after extraction, with
signoff's setup slack from R5. R5 is ``signoff run --record --only`` on
V1's database beside C0's sign-off of the partition, and wrote the chip's
baseline rows of release 1.1 (runs/release_1_1.rst, sections 7 and 8).
P19 is ``make signoff`` at 8 threads in a clean clone of 6ba9312 with an
empty build folder, the release run of 1.1. Its figures are signoff's and
its DRC column signoff's KLayout deck. Both levels passed, the chip with
the figures of V1 and R5 to the last digit of its record, and so did every
own check, the bad cases, the ECO start record, the hand-off and the
summary: 10 steps passed and none failed (runs/release_1_1.rst, section 9).

K1 and G1 are runs of the review of release 1.1 (runs/release_1_2_review.rst,
section 2): K1 built release 1.0's flow sources through the clock tree to
find what fed the Metal1 rail in that release, and G1 added the supply
straps of eco_power.tcl to a copy of P19's final database. M1 is the first
run of release 1.2's metal-only change (runs/release_1_2.rst): ``make
eco-base`` rebuilt release 1.1 at 8 threads in build/eco_base/checkout and
matched both levels' sealed GDS layer by layer to its record, and the
stages of the change, both levels' sign-off, the own checks and bad cases,
the hand-off and the summary then ran one by one in the working checkout
at 2cf2136 (4705552 for the summary). Its figures are signoff's; the ECO
stage reports its router's violations (0) and has no global-route
overflow. The messages of commits 2cf2136, 4705552 and 5926679 name this run E2. P20 is ``make
signoff`` at 8 threads in a clean clone of 2cf2136 with an empty build
folder and no copy of the specification's locked limits beside it; it repeated M1's figures
and layer digests and ended ``11 passed, 1 failed`` on the summary step
(runs/release_1_2.rst, section 8).

P21 is ``make signoff`` at 8 threads in a clean clone of 4d85128 with an
empty build folder and the specification's locked limits beside it, the
release run of 1.2. Its figures and DRC column are signoff's (KLayout
deck), and the chip has no overflow figure, since the change routes only
its touched nets. Every step passed, and both verdicts are
SIGNOFF OPEN on the partition's ``frozen`` tool row (runs/release_1_2.rst,
section 9). R6 built nothing: it is ``signoff run --record --only`` on
P21's database in a second clone of 4d85128, and wrote the chip's
baseline rows of release 1.2 (section 9.1). Z1 ran the chip's function
checks, gate simulation and faults on the bench of 5569d75 in a worktree,
the gate simulation on M1's netlists, which are P21's; H1 ran the hold
repair of af6a080 on a copy of M1's routed database and its bad cases; its
hold is the stage's own with extracted parasitics and its DRC column the
router's in the bad case that joined a delay cell. H2 ran the stages of
3742386 from routing on over a copy of P21's build folder, then both
levels' sign-off; its figures are signoff's (runs/release_1_2.rst,
section 10).
F1 is ``signoff run --only frozen`` on P21's partition in P21's clone,
once with the configuration of 4d85128 (the tool row again) and once with
the rebuilt 1.1 partition's DEF as the start (section 11).
H3 routed the touched nets of P21's build again with the stages of
7448a52, mended a hold miss made by a 0.183 ns margin with a spare delay
cell and took the mended chip through the straps, finishing, seal, both
levels' sign-off, the stricter antenna reading and the own checks
(section 12); its figures are signoff's.
P22 is ``make signoff`` at 8 threads in a clean clone of 7448a52 with an
empty build folder and the specification's locked limits beside it, the
release run of 1.2 that signed it off at both levels; its figures and DRC
column are signoff's (runs/release_1_2.rst, section 13).
I1 to I3, U1, L1, N1 and Q0 to Q6 are the runs of release 2.0
(runs/release_2_0.rst). Q0 to Q6 were built from commit 338286a's RTL with
the flow of the working tree that was committed as 429d374, at 8 threads
and seed 7; Q1 to Q4 give the flow's own figures, Q5 and Q6 signoff's
(Q6's WNS is flat timing's on sign-off parasitics, since its run had not
ended when the table was written). Q7 wrote the record baseline of 2.0
from Q4's build, Q8 judged DRC, LVS and levels on it, and X1 tried
repeaters at the clock pad and the line heads on a copy of it from the
clock tree to global routing (flow of 429d374 with
runs/experiments/x1_clock_heads.patch, 4 threads). P23 is ``make
signoff`` at 8 threads in a clean clone of afa3104 with an empty build
folder and the specification's locked limits and bench beside it, the
release run of 2.0: both levels SIGNOFF PASS and every own check passed,
but its step of the bad cases failed on a fault of the held-gate cases'
rule, so it is not a complete release run; its figures and DRC column are
signoff's (runs/release_2_0.rst, section 9). J1 ran the held-gate cases
on P23's build with that rule mended (30073df). T2 to T9 counted cells
by the trial and the flow's synthesis steps (runs/trial_synthesis.rst,
section 4). C1, U2 and L2 checked the converter clock register's RTL, and
S1 built both levels from it at 8 threads, ran the sign-off steps of
``make signoff`` on that build from 935227a and is not signed off at the
chip (runs/release_2_0.rst, sections 11 and 12). W2 routed S1's split
tie net again on a copy of S1's final database (4 threads); its DRC
column is the detailed router's. S2 redid the ECO and every later stage
of S1's build at 6d7c7a8 (8 threads, seed 7) and ran the sign-off steps
after the build by ``make signoff-chip-steps`` at b8ba9c8; its figures
and DRC column are signoff's (runs/release_2_0.rst, section 13). Y1
built the chip's grid alone twice on the database before the grid stage
of a 4-thread build, with the old and the new rings, and ran the TopMetal2
check on each. P24 is ``make signoff`` in a clean clone of 2a29b2a at 8
threads and seed 7, with the 9 um rings 5 um apart; its chip is not
signed off, and two of its thirteen steps failed (runs/release_2_0.rst,
section 14). E4 redid P24's ECO and later stages with a fourth ECO
session of load repair alone (runs/experiments/e4_load_session.patch)
and ran signoff's parasitics, electrical and slack on that chip. D2 took a
copy of P24's clone and build to 8d55fa5 and built the chip again from
placement to global routing at 4 threads, with the spare groups fixed. P25
is ``make signoff`` in a clean clone of 8d55fa5 at 8 threads and seed 7;
two of its thirteen steps failed (partition-unchanged and the bad cases).
P26 is the same at c12f293; its build ended, but neither its sign-off
steps' outcome nor its build folder was kept, and its row gives the
flow's own figures. H4 ran the hold stage's bad cases of c12f293 on P26's
final chip (5 threads). P27 is ``make signoff`` in a clean clone of
c12f293 at 8 threads and seed 7: twelve of its thirteen steps passed, and
the chip's sign-off failed on ``record`` alone. R7 wrote the chip's record
baseline from P27's build (8 checks with ``--record``), and S3 ran ``make
signoff-chip-steps`` at fcc26ed, which holds that baseline, on a copy of
P27's build; its figures and DRC column are signoff's
(runs/release_2_0.rst, section 15).

CI's test command is not a flow run and has no row. Run by ``.ci/run`` in
a clean clone with an empty HOME and pinned to 5 cores, it passed its 8
steps in 52 minutes at 2ea16fe and in 19 minutes 34 seconds at aa8f5b2,
which places the chip against the partition's views from its placed
database instead of routing the partition. At c521d3a, in a clean clone
with an empty HOME, pinned to 7 cores beside M1's rebuild of release 1.1,
it passed its 8 steps in 13 minutes 6 seconds, and at a7c1302, beside
P20's rebuild of release 1.1, in 8 minutes 7 seconds. At 246690a, with
the longer strobe bench run, pinned to 5 cores beside P21, it passed its
8 steps in 16 minutes 9 seconds, and at 3742386, pinned to 7 cores beside
run H2, in 12 minutes 38 seconds. At 7448a52, pinned to 5 cores beside
P22 and H3, it passed its 8 steps in 30 minutes 34 seconds. With the
lockstep, the enable proof and the bench of the idle and reset cases added
(working tree of 429d374), ``make test`` in a clean clone with an empty
HOME, pinned to 10 cores beside run Q6, passed its 11 steps in 17 minutes
6 seconds; ``.ci/run`` at 885e639, in a clean clone with an empty HOME
pinned to 14 cores, passed them in 17 minutes 4 seconds. With the converter clock check
and its bad case as a twelfth step, ``.ci/run`` at 935227a, in a clean
clone with an empty HOME pinned to 10 cores beside S1's sign-off, passed
its 12 steps in 29 minutes 2 seconds. With the reader of the whole-nets
stage and its bad cases as a thirteenth step, ``.ci/run`` at b8ba9c8, in
a clean clone with an empty HOME pinned to 5 cores beside S2's sign-off,
passed its 13 steps in 39 minutes 33 seconds. With the bad case of the TopMetal2
check as a fourteenth step, ``.ci/run`` at 2a29b2a, in a clean clone with
an empty HOME pinned to 5 cores beside P24, passed its 14 steps in about
16 minutes (started 15:11:04, last line of its log 15:26:59). At 5dffb42, the
same in a clean clone with an empty HOME pinned to 5 cores beside run
E4, it passed its 14 steps in about 16.5 minutes (18:09:35 to 18:26:08). At
8d55fa5, pinned to 5 cores beside P25, it passed its 14 steps in 15
minutes 38 seconds (19:58:44 to 20:14:22), and at c12f293, pinned to 5
cores beside P27, in 21 minutes 3 seconds. At fcc26ed, pinned to 5 cores beside S3, it
passed its 14 steps in 24 minutes 58 seconds (19:14:37 to 19:39:35).
