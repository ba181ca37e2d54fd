.. ----------------------------------------------------------------------------
.. release_1_1.rst  Runs toward release 1.1
.. ----------------------------------------------------------------------------

===============================
Pilot PN Scanner: Release 1.1
===============================

Release 1.1 prepares the chip for changes in metal alone (specification,
section 11). This record gives the runs that decided its spare groups, its
revision ties, its IDENT tests, its ECO start record, its record baseline
and its release run, P19 (section 9).

1. Spare groups
===============

Run S1 took copies of P14's work folders from global placement on, with
flow/lib/spares.tcl, at 4 threads: the partition to its final database and
the chip through detailed routing and the ECO. The spares were inserted in
2 s (partition) and about 30 s (chip), and every one survived to the final
databases with 0 routing violations. check_spares.py read them as below.

.. table:: Spare groups of run S1

   ==============  ======  =====  ===========  ==================  ======================
   Level           Groups  Cells  Area         Share of cell area  Register to group
   ==============  ======  =====  ===========  ==================  ======================
   matched_filter  15      300    4,491 um^2   1.24%               6.9 to 137.0 um
   pilot_scanner   48      960    14,370 um^2  2.66%               1.8 to 138.4 um
   ==============  ======  =====  ===========  ==================  ======================

The chip's grid had 86 tiles over free rows. A group whose tile centre had
to move to a tile's edge often served no register that a neighbour did not
also serve, and 38 such groups were dropped; kept, they would have added
0.66 points of utilization. The chip's placed utilization rose from 52.07%
(P14) to 52.50%. Detailed placement moved registers by up to 19 um in
release 1.0, so the 10 um between the planned 140 um and the 150 um rule is
the tightest margin of the scheme, and the check reads the final database.

Setting ``dont_touch`` on the spare flops before or after the tree left the
tree and the slack unchanged on both levels, since their clock pins sit on
tie nets, and the partition routed with 0 violations with every flop held.
The flow holds them from the tree on (clock.tcl at each level).

The project's placed-design check (scripts/check_placed.tcl) first failed
CI on the spares, with the timer's own line::

    Warning: There are 30 unclocked register/latch pins.
      spare_0_flop_0/CLK

It now notes a register clock pin whose only driver is a tielo as a spare
flop and fails on any other. On a copy of the placed partition with one
ordinary flop's clock tied low and another's cut, it still failed, on the
cut pin and on the unconstrained endpoints of both.

2. IDENT tests
==============

The IDENT tests of the bench were written from the interface document.
Their first run failed on resets_host and resets_core: an IDENT whose
valid rose together with a reset pin's release was discarded, where the
IDENT outcomes table, in its first wording, said it was answered. That
wording disagreed with section 2.2 of the same document, which has the
receiver discard bytes until it sees valid low after the reset. The table
was corrected to section 2.2's rule, stated by host_clk edge, and the bench
now drives both sides of the boundary and checks its own stimulus at the
first two edges after the pin rises (runs/bench_mutants.rst, section 4).
The RTL was not changed for it.

3. ECO start record
===================

scripts/eco_start.py was run on the sealed GDS of P13 and P14, two builds
of different commits at 8 threads and seed 7. All 93 layer digests of both
levels were equal, and the compare mode failed only on the commit. The
chip's record took 343 s, most of it the merge of 22,003,535 Cont shapes
into 12,140,389 polygons; the partition's took 20 s. The compare mode
passed on a copy with renamed cells, reported and passed a moved Metal2
shape, and failed on a moved Activ shape, on another thread count, on
another tool version and on a wrong layer map.

4. Run P15
==========

P15 is ``make signoff`` at 8 threads in a clean clone of 3d9bac4 with an
empty build folder, the first at the release 1.1 sources. The partition
was built with its spares and signed off in 55 minutes on a loaded machine:
SIGNOFF PASS matched_filter, 28 checks, record 22 of 22 against release
1.0's baseline. The table below sets its figures beside P14's.

.. table:: Partition, P14 and P15

   ==========================  ===============  ===============
   Figure                      P14              P15
   ==========================  ===============  ===============
   setup slack, slow           +1.433 ns        +1.504 ns
   hold slack, fast            +0.114 ns        +0.140 ns
   clock latency               0.972 ns         0.973 ns
   placed cells                22,311           22,611
   cell area                   359,030 um^2     363,281 um^2
   utilization (signoff)       64.54%           65.30%
   power, workload             5.776 mW         5.757 mW
   ==========================  ===============  ===============

The 300 spare cells (4,491 um^2) account for the 4,251 um^2 of growth in
cell area, and the level's leakage stays at 0.005 mW in signoff's figure.

P15's chip was stopped in the shift-mode ECO and has no sign-off. Its flow
reached every stage with the same slack as P16's (section 6), and the
revision check of that time, which did not yet read the ties' supplies,
passed its database after the functional ECO.

5. Weak path of release 1.0
===========================

The worst setup path of P14 (+0.273 ns, functional mode, slow corner)
runs from u_replay/read_pointer[0] through a fanout buf_1 (130 fF, 0.67 ns
edge), the inverter _2722_ (inv_1, 208 fF, 1.32 ns edge), two buf_1 and a
nand2_1 with 83 fF. The causes were traced in copies of P14's folders
(run W1, 4 threads, the release 1.0 sources).

- The kit's Liberty gives every cell the ends of its tables as limits
  (``default_max_capacitance : 0.3``, ``default_max_transition : 2.5074``),
  so an inv_1 may drive 0.3 pF and repair_design finds nothing to mend. At
  placement the inverter drove 150 fF with a 0.93 ns edge, inside those
  limits.
- The inverter comes from synthesis and was never resized. The buffers were
  added by the repair inside timing-driven global placement (place*) and by
  fanout repair (fanout*), each as the smallest buffer.
- repair_timing acts only below its 0.05 ns margin. The path had +0.715 ns
  at placement and +0.682 ns after the tree, so it was left alone. At global
  routing it fell to -0.795 ns, and repair upsized only its end flop.
- A transition limit set on the main clock's data paths
  (``set_max_transition -data_path``) is listed by report_check_types (965
  pins) but read by no repair: repair_design changed nothing with it.

A design-wide limit of 0.75 ns in the placement repair (place.tcl) was
tried. The limit was chosen from a sweep on P14's placed database, in which
1.0, 0.75, 0.6 and 0.5 ns added 95, 232, 432 and 683 buffers, and the
path's arrival stopped improving below 0.75 ns.

.. table:: Run W1, release 1.0 rerun against the 0.75 ns limit

   =========================  ======================  ======================
   Stage                      Without the limit       With the limit
   =========================  ======================  ======================
   placement, worst clk       +0.715 ns               +1.133 ns
   after the tree             +0.682 ns               +0.968 ns
   global routing             +0.093 ns               +0.332 ns
   signoff, functional setup  +0.273 ns               +0.477 ns
   signoff, functional hold   +0.121 ns               +0.094 ns
   weak path at signoff       +0.273 ns               +2.267 ns
   cell area at signoff       523,767 um^2            529,585 um^2
   repair after global route  5,395 s                 3,696 s
   main-clock insertion       3.139 ns                3.650 ns (FAIL)
   =========================  ======================  ======================

The limit removed the weak path (the inverter became an inv_2 with 67 fF
and a 0.23 ns edge) but is not in the flow. With it, the global router
detoured the clock line ``clock_line_clk_search_1_1_0`` around the mouth of
channel B (3,478 um of guides against 432 um), and the project's insertion
check failed::

    FAIL check_insertion: insertion 3.650 ns ... over 3.500 ns

The router's congestion reports on W1's and the rerun's global routes show
why. The line runs from its buffer at (1217.8, 924.3) um to its tap at
(922.6, 882.4) um and must step up one gcell row inside the mouth, where
sample buffer 1 ends at 884.2 um. That mouth is over capacity in both
builds (24 extra overflow iterations each, Metal4 and Metal5 full). W1 added
only two wire buffers there and five crossing nets, and the overflow
iterations then moved the clock line instead of a signal net::

    Vertical congestion capacity:11 usage:14 overflow:3 (1051.2, 878.4)-(1058.4, 885.6)

Which net leaves the mouth is close to chance. Main global routes of W1's
database with seven router seeds moved the line round the memories in
three (2,074 to 2,117 um against 331 um). With the chip's layer
adjustments lowered from 0.35, 0.1 and 0.1 to 0.2 on Metal3, 0.05 on Metal4
and 0 on Metal5, none of seven did, and the overflow iterations fell from
22-26 to 14-18. Other layer ranges for the clock nets did not keep the line.

5.1 The weak path in release 1.1
--------------------------------

With the spare groups in, placement changed, and the path from
``u_replay/read_pointer[0]`` had +3.075 ns at global routing in P15. The
worst path of release 1.1 runs from ``u_capture/buffer_state[3]`` to
``u_search_control/quotient[20]``: +1.423 ns after the tree, +0.287 ns at
global routing and +0.609 ns at sign-off (P16). Its stages are not weak
cells alone. The buffer ``place10882`` (buf_4) sees 160 fF after the tree
and 436 fF at global routing, where its net detours, and the launch
register's tap sits behind ``clock_line_clk_core_tree_1_0_0``, which is
routed 1,742 um round the east end of sample buffer 1 against 403 um
straight. clock.tcl balances the taps by placement estimates, which take
that line as straight, so the launch clock arrives 0.36 ns after the
capture clock. Six clock lines to the sample channel take that long way in
every build, release 1.0 included. The cone's weakest driver is the
o21ai_1 ``u_search_control/_3739_`` (111 fF, 1.66 ns edge after the tree),
of which the kit has one size only.

5.2 Two further attempts
------------------------

Both started from P15's databases at 4 threads and were judged at global
routing against P15, whose stages a 4-thread rerun repeated exactly.

Run A1 added a second setup repair after the tree that only resizes and
swaps pins (``Repair move sequence: SizeUpMove SwapPinsMove``), with its
margin taken from the drop between the tree and global routing: 2.0 ns
from the worst endpoint that the repair after global routing starts on, then
1.45 ns from the largest drop among the endpoints under 1.0 ns. It upsized
45 and 11 cells. The gain did not survive global routing, whose repair stops
at its own 0.05 ns margin and so did less work when the tree gave it a better
start. At 2.0 ns the antenna repair also put two diodes on ``place10882``'s
net, and the repair after it took them for loads and moved the real loads
behind a new buf_1, which added 0.48 ns to every ``quotient`` path.

Run B1 kept W1's 0.75 ns limit and lowered the layer adjustments as above
(section 5), from P15's resized placement through routing and the ECO. No
clock line grew, and the drivers with edges over 0.75 ns fell from 265 to
117. The worst path is the clock-skew path of section 5.1, which the limit
does not reach, and it came out worse after the ECO.

.. table:: Attempts on release 1.1, functional mode, slow corner

   ===================================  ===========  ===========  ===========  ===========
   Figure                               P15          A1, 2.0 ns   A1, 1.45 ns  B1
   ===================================  ===========  ===========  ===========  ===========
   global routing, setup                +0.287 ns    -0.080 ns    +0.063 ns    +0.282 ns
   global routing, hold                 +0.024 ns    +0.085 ns    -0.024 ns    +0.099 ns
   after the ECO, setup                 +0.606 ns    not run      not run      +0.375 ns
   after the ECO, hold                  +0.233 ns    not run      not run      +0.223 ns
   drivers with edges over 0.75 ns      265          250          251          117
   standard cells                       35,869       35,885       35,887       36,005
   clock line guides against P15        0            +86 um       -7 um        -101 um
   ===================================  ===========  ===========  ===========  ===========

The weak path of release 1.0 is therefore not fixed in the flow. Three
attempts (W1, A1 and B1) each missed, and none is in the flow. Release 1.1's
worst setup path has +0.609 ns at sign-off (P16), and what limits it is
the skew from clock lines routed round sample buffer 1, which the tap
balancing does not see, and detoured data nets whose load only global
routing shows.

5.3 Repair after global routing
-------------------------------

The repair after global routing, 81 minutes of P14's 95-minute global
routing stage, spends its time in the global router: each buffer or resize
reroutes the nets it touches, 819 router runs in one repair, and most runs
end at the 30-iteration cap with an overflow of 1 or 2 that they cannot
clear. Of the 147 drivers that it buffered, 111 had edges under 0.6 ns
after the tree, so the work is mainly on long nets that routing detoured.
With the spare groups in, the stage took 32 minutes in P16 at 8 threads.

6. Run P16
==========

P16 is ``make signoff`` at 8 threads in a clean clone of dfdd259 with an
empty build folder. It ended with 7 steps passed and 3 failed: the chip's
sign-off, the own checks and the summary, which reads the own checks'
output.

The partition passed again (SIGNOFF PASS matched_filter, 28 checks, record
22 of 22), with P15's figures. The chip was built in 1 hour 50 minutes,
with 32 minutes of repair after global routing (5.3) and 0 violations
after detailed routing. Its sign-off ran 28 checks to a pass, DRC (4,635 s)
and LVS (2,116 s, 28 of 28) among them, and failed three.

.. table:: Chip of P16 against release 1.0 (P14), signoff's figures

   ==============================  ==============  ==============
   Figure                          P14             P16
   ==============================  ==============  ==============
   setup slack, functional, slow   +0.273 ns       +0.609 ns
   hold slack, functional, fast    +0.121 ns       +0.096 ns
   cell area                       524,382 um^2    537,670 um^2
   wire length                     1.810e6 um      1.765e6 um
   excepted endpoints              254             252
   power, workload                 n/a             44.80 mW
   ==============================  ==============  ==============

6.1 Supplies of the revision ties
---------------------------------

The grid and ir checks failed on the 16 tie cells of the revision: their 32
supply pins were on no net. The power grid stage joins every cell's
supplies with global_connect, which passes over a cell marked
``dont_touch`` (ODB-0383), and the ties carry that mark from before the
floorplan's repairs. pdn.tcl now lifts the mark while it joins the
supplies, sets it again, and stops if any held cell is left without a
supply; on P16's floorplan it reported 32 of 32 pins joined.
check_revision.py now reads each tie's supply pins as well. It failed on
P16's routed database and passed a copy whose ties were joined, and its
bad cases gained a pair with an open supply. The own current-density check
and the summary failed only because ir wrote no output.

6.2 A register beyond the spare rule
------------------------------------

check_spares failed on the chip: ``u_replay/fifo_word[72]`` stood 153.0 um
from the nearest group in the final database. Global placement had left it
over a macro, and legalization moved it by 112 um, after the groups were
placed. The chip's placement now applies the group rule again after
detailed placement: groups stay where they are, a group is added beside
any register farther than 140 um, and only its cells are legalized, with
every other cell held. On P16's resized placement one group of 20 cells
was added (largest move 15.1 um), check_spares passed with 139.8 um, and
the placement slack did not move (+1.131 ns).

6.3 The record
--------------

The chip's record failed against release 1.0's baseline on four figures:
cell area +2.5% and wire length -2.5%, which the spares move, setup slack
+0.336 ns (2% of the 8.477 ns period is 0.17 ns), from the new worst path,
and 252 excepted endpoints against 254. The baseline is renewed from a
build of the release sources (section 7).

7. Run C0 and the ECO's pin swap
================================

C0 is ``make signoff`` at 8 threads in a clean clone of 88da39a with an
empty build folder, started to renew the record baseline. The partition
passed again with P15's figures. The chip was built in 1 hour 11 minutes,
with every revision tie joined to its supplies ("pdn: supplies joined on 16
held cells") and one spare group added after detailed placement (46 groups,
920 cells, the farthest register 139.8 um from a group). Its sign-off found
one setup miss in the functional mode at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.0745 ns (at least 0),
      u_capture/buffer_state[3]$_DFFE_PN0P_/Q to u_search_control/quotient[20]$_DFFE_PN0P_/D

It is the path of section 5.1. The launch register's clock arrives 0.71 ns
after the capture register's, and the path's buffer ``place10882`` (buf_4)
drives 510 fF with a 0.80 ns edge into an a21oi_2 that drives 200 fF. The
flow's own figures show where the miss arose: the ECO on the routed
database started at -0.059 ns, and its setup repair made one change, a swap
of the a21oi_2's A1 and A2 inputs, which it estimated at +0.311 ns. After
the ECO's routing and extraction the path had -0.074 ns, which sign-off
confirmed::

    SLACK eco_before_flow slow   setup   -0.059 ns
    SLACK eco_repair_flow slow   setup    0.311 ns
    SLACK eco_after_flow  slow   setup   -0.074 ns

Three repairs were tried on copies of C0's routed database before its ECO,
at 4 threads:

.. table:: ECO repairs on C0's routed database, functional mode, slow corner

   ===========================  ==================  ===================  ==================
   ECO                          Change made          Estimated setup      Extracted setup
   ===========================  ==================  ===================  ==================
   as in C0                     A1 and A2 swapped    +0.311 ns            -0.074 ns
   setup margin 0.3 ns          A1 and A2 swapped    +0.311 ns            -0.074 ns
   no pin swaps                 buf_4 to buf_8       +0.397 ns            +0.392 ns
   ===========================  ==================  ===================  ==================

A second functional ECO session on C0's repaired database stopped with
RSZ-0074 (a net of the first session's with no global route), as a
test-mode session had in run P11. The ECO's setup repair now swaps no pins
(eco.tcl); the cause of the swap's wrong estimate was not traced further.

8. Record baseline of release 1.1
=================================

The chip's rows of runs/signoff.csv were renewed by ``signoff run --record
--only bench,size,placement,routing,power,slack,constrained,exceptions,levels,grid,ir``
(run R5) on a copy of C0's build whose ECO, finishing and seal were run
again with the ECO of section 7 (run V1), beside C0's sign-off of the
partition; every stage before the ECO is C0's. The slack, grid, ir and
levels checks passed there. The partition's rows stay as they were, since
P15, P16 and C0 passed its record against them.

.. table:: The chip's record, release 1.0 baseline against release 1.1's

   ===================  ==============  ==============
   Figure               Release 1.0     Release 1.1
   ===================  ==============  ==============
   setup slack          +0.273 ns       +0.388 ns
   hold slack           +0.121 ns       +0.085 ns
   cell area            524,382 um^2    538,793 um^2
   wire length          1.810e6 um      1.769e6 um
   power, workload      45.12 mW        44.88 mW
   synthesized cells    28,522          28,587
   timed endpoints      28,495          28,504
   ===================  ==============  ==============

The cell area grows by the 920 spare cells of the chip (13,771 um^2) and
the repairs. The 16 revision ties and the IDENT logic add 65 synthesized
cells. Setup moves with the new worst path (section 5.1), and hold is the
fast corner's after the ECO's hold repair.

9. Release run P19
==================

P19 is ``make signoff`` at 8 threads in a clean clone of 6ba9312 with an
empty build folder, started at 01:03 and ended at 03:39 (UTC): the
partition in 11 minutes, its sign-off in 14 while the chip was built to
its sealed GDS in 1 hour 16 minutes, the chip's sign-off in 46 minutes
(DRC 2,754 s, LVS 1,193 s), then the ECO start record, the own checks,
bad cases, hand-off and summary. Its summary line was ``10 passed, 0
failed``, and the sign-off verdicts were::

    SIGNOFF PASS matched_filter: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS pilot_scanner: 31 passed; not applicable: frozen, rebuilt, faults

The chip's ECO repeated V1's (``eco_after_flow`` setup +0.392 ns), and its
record passed 23 of 23 figures against the baseline of section 8, which it
equals. The partition's record passed 22 of 22.

.. table:: Own checks of P19

   ================  ==========================================================================
   Check             Line printed
   ================  ==========================================================================
   reset             host_rx_ready, host_tx_valid, scan_out and u_dual_adc.clk known after every reset
   utilization       52.47% within 2.5 points of 52%
   insertion         1.019 ns within 1.100 ns (partition); 3.323 ns within 3.500 ns (chip)
   current density   all 523034 supply segments within the technology LEF's DC limits, worst 91.4% on Metal1
   idle power        idle at 14.18% of sustained search
   scan shift        4 chains of 1594, 1593, 1614, 1592 flip-flops; 122 unused spare flops outside the chains
   flat timing       6 sessions, every slack positive
   converter         CONVERTER DROP-IN PASS
   spares            15 complete groups, worst 137.0 um (partition); 46 complete groups, worst 141.1 um (chip)
   revision          8 pairs abut beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision 0x11
   ================  ==========================================================================

The worst setup path in the functional mode at the slow corner, in flat
timing, runs from ``u_capture/buffer_state[1]`` to
``u_search_control/quotient[20]`` with +0.388 ns: the path of section 5.1,
with ``place10882`` now a buf_8. Hold is least at the fast corner, +0.085
ns from ``u_accumulator/energy_value[7]`` to an energy store's data input.

Spare cells, their area and their leakage at the typical corner, read by
check_spares.py and scripts/spare_leakage.tcl on P19's final databases:

.. table:: Spare cells of release 1.1

   ==============  ======  =====  ============  ==================  =================  ===========
   Level           Groups  Cells  Area          Share of cell area  Worst register     Leakage
   ==============  ======  =====  ============  ==================  =================  ===========
   matched_filter  15      300    4,491 um^2    1.24%               137.0 um           0.054 uW
   pilot_scanner   46      920    13,771 um^2   2.56%               141.1 um           0.165 uW
   ==============  ======  =====  ============  ==================  =================  ===========

Against the standard cells' own leakage (4.846 uW in the partition and
6.957 uW at the chip by the same script) the spares add about 1% and 2%.
The chip's placed utilization is 52.47% against release 1.0's 52.07%, and
its idle power, spares included, 14.18% of sustained search (9.81 of
69.20 mW) against 13.87%.

The hand-off views, the pad list (runs/release/pad_list.rst), the timing
and power summary (runs/release/instrument_summary.rst) and the ECO start
record (runs/release/eco_start.txt, renamed eco_start_1_1.txt in release 1.2) are P19's, committed as generated.
