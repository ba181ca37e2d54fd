.. ----------------------------------------------------------------------------
.. release_1_1.rst  Runs toward release 1.1
.. ----------------------------------------------------------------------------

===============================
Pilot PN Scanner: Release 1.1
===============================

Release 1.1 prepares the chip for changes in metal alone (specification,
section 11). This record gives the runs that decided its spare groups, its
revision ties, its IDENT tests and its ECO start record. No ``make signoff``
of release 1.1 has completed yet.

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

The 14 new wire buffers of search control in that corridor take the Metal4
and Metal5 capacity that the clock lines need. The fix of the weak path
stays open until the clock lines keep their routes beside it.

The repair after global routing, 81 minutes of P14's 95-minute global
routing stage, spends its time in the global router: each buffer or resize
reroutes the nets it touches, 819 router runs in one repair, and most runs
end at the 30-iteration cap with an overflow of 1 or 2 that they cannot
clear. Of the 147 drivers that it buffered, 111 had edges under 0.6 ns
after the tree, so the work is mainly on long nets that routing detoured.
