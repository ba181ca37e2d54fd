.. ----------------------------------------------------------------------------
.. trial_synthesis.rst  First synthesis of the chip and the slice count
.. ----------------------------------------------------------------------------

=========================================
Run record: trial synthesis and SLICES
=========================================

The chip was synthesized at full size with its hierarchy kept, and the
matched filter alone at 6, 8 and 10 slices, by ``scripts/trial_synthesis.sh
build/trial_synthesis 6 8 10`` (Yosys with read_slang, kit mapping against
the slow-corner library, ABC with an 8,477 ps target). The counts are of
mapped cells before placement, buffers included. The chip's total holds 73 instances
that are not standard cells (64 pads, eight SRAMs and the converter), which
leaves 31,162 standard cells.

1. Cells by unit
================

The table below gives the counts at 8 slices.

.. table:: Cells by unit at SLICES = 8

   ==============================  ======
   Unit                            Cells
   ==============================  ======
   matched_filter (8 slices)       14,180
   sorter                          5,791
   accumulator                     3,319
   search_control                  1,978
   replay                          1,378
   packet_unit (FIFOs, parser,     2,188
   builder, link)
   capture                         1,129
   pn_generator                    666
   SRAM wrappers (8)               362
   clock_reset and wrappers        177
   chip top (pads and glue)        67
   **chip**                        **31,235**
   ==============================  ======

The filter holds 45% of the chip's cells, in line with the plan's "nearly
half".

2. Choice of SLICES
===================

The filter alone maps to 10,477 cells at 6 slices, 14,002 at 8 and 17,518
at 10. With the rest of the chip at about 17,000 cells, the chip comes to
about 27,500, 31,200 and 34,700 cells. Eight slices come nearest the
requirement's 30,000, so ``SLICES`` stays at 8: the correlation length is
96 chips, a pass replays 1,214 samples and M can reach 16 at 4,096 samples.

3. Notes
========

The flow's own synthesis (ORFS with ABC_AREA and hierarchical synthesis)
gives other counts, since it maps each slice for area and adds buffers. Its
figures are recorded with the flow runs. A first form of the slice's
despreading tree, which negated each term by inversion plus a carry-in bit,
kept ABC's default script busy for over 35 minutes on one slice; the tree
was rewritten as a conditional negate and now maps in seconds.

4. Trial count and the flow's count
===================================

The choice of ``SLICES`` in section 2 rests on the trial's count. The size
check of ``signoff`` counts the chip from the flow's synthesized netlist,
``1_2_yosys.v``. Its ``synth_cells`` is the number of instances there that
have a Liberty view with signal pins, less those named as macros. At the chip this leaves out
the eight SRAMs, the converter, the partition's instance and the 20 supply
pads, and counts the 44 signal and analog pads. The partition's cells are
counted in its own netlist.

On that count the chip misses the estimate of about 30,000 cells. It holds
50,410 synthesized cells, 28,926 outside the matched filter partition and
21,484 in it, which is 68% over the estimate.

4.1 Runs
--------

Each run below was made at commit 23e84c3, pinned to five cores, with
the flow's synthesis step alone:

::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/BLOCK/config.mk WORK_HOME=OUT \
        OUT/results/ihp-sg13g2/BLOCK/base/1_2_yosys.v

The chip's synthesis reads the partition's abstract Liberty, which the
flow writes once the partition is placed. A Liberty holding only the
partition's pins stood in for it. The partition is a black box there, and
T4 gives the flow's 28,926 cells exactly.

.. table:: Runs of the count

   =====  ===========================================================  ===============
   Run    Command or change from the flow                              Time
   =====  ===========================================================  ===============
   T2     ``scripts/trial_synthesis.sh OUT 6 8 10``                    2 min 34 s
   T3     flow synthesis of the partition                              24 s
   T4     flow synthesis of the chip                                   39 s
   T5     Yosys's default ABC script, no Kogge-Stone map               38 s, 26 s
   T6     Yosys's default ABC script                                   39 s, 29 s
   T7     area script cut after ``map -B 0.9``                         25 s, 33 s
   T8     no Kogge-Stone map (``SYNTH_OPERATIONS_ARGS=-noabc``)        23 s, 38 s
   T9     partition at 6 and 10 slices (``VERILOG_TOP_PARAMS``)        22 s, 31 s
   =====  ===========================================================  ===============

T5 to T8 ran on the partition and the chip, in that order. For T5 to T7
``SYNTH_SCRIPT`` named a copy of the flow's ``synth.tcl`` whose ``abc``
line alone was changed. T2's filter alone gives 10,477, 14,002 and 17,518
cells, as in section 2. Its chip has 31,457 cells, 222 more than section
1, from the RTL changes since f0e32cc.

4.2 Cells by unit
-----------------

The table below gives every instance in yosys's statistics at 8 slices,
T2's chip against T4's chip and T3's partition. The size check leaves out
29 of T2's instances (the SRAMs, the converter and the supply pads) and 30
of T4's (the partition's instance besides).

.. table:: Trial and flow counts by unit

   ==============================  ===========  ============  ======
   Unit                            Trial (T2)   Flow (T3/T4)  Change
   ==============================  ===========  ============  ======
   matched_filter (8 slices)       14,172       21,484        +52%
   sorter                          5,791        11,328        +96%
   accumulator                     3,319        5,136         +55%
   search_control                  1,981        3,182         +61%
   packet_unit                     2,245        3,429         +53%
   replay                          1,384        1,947         +41%
   capture                         1,137        1,614         +42%
   pn_generator                    662          1,105         +67%
   SRAM wrappers (8)               494          844           +71%
   clock_reset and wrappers        204          297           +46%
   chip top (pads and glue)        68           74            +9%
   all instances                   31,457       50,440        +60%
   **sign-off's count**            **31,428**   **50,410**    +60%
   ==============================  ===========  ============  ======

Every unit grows, the sorter most, and the filter by the most cells (a
slice maps to 2,671 cells against 1,761). Both counts hold the same 6,421
registers. Buffers rise from 6 to 3,240, inverters from 1,044 to 5,130 and
the other gates from 23,913 to 35,575. The mean standard cell falls from
18.7 to 14.2 um^2, so the standard-cell area rises by 22%, from about
588,000 to about 718,000 um^2.

4.3 Causes
----------

The two counts differ in the ABC script. The trial maps with Yosys's
default script for a Liberty target without a constraint file, whose
mapper is ``&nf`` at the 8,477 ps target. The flow sets ``ABC_AREA = 1``
and maps with the flow's ``abc_area.script`` (``strash``, ``dch``,
``map -B 0.9``, then ``buffer -c``, ``upsize -c`` and ``dnsize -c``),
under a constraint file that drives each input by a buf_4 and loads each
output with 6 fF. The table below goes from the trial script to the
flow one setting at a time, chip and partition together on sign-off's
count.

.. table:: Flow settings and the count

   ======  ==================================================  ======  =======
   Run     Setting                                             Cells   Change
   ======  ==================================================  ======  =======
   T2      trial script                                        31,428
   T5      flow script with Yosys's default ABC script and     31,654  +226
           no Kogge-Stone map
   T6      Kogge-Stone map of the flow (``lcu_kogge_stone``)   32,071  +417
   T7      ``strash``, ``dch`` and ``map -B 0.9`` under the    47,413  +15,342
           constraint file
   T3/T4   ``buffer -c``, ``upsize -c``, ``dnsize -c``         50,410  +2,997
   ======  ==================================================  ======  =======

ABC's ``map`` accounts for most of the difference. It maps to smaller
cells and more of them than ``&nf``, and T7 has 5,130 inverters against
1,159 in T6. ``buffer -c`` then adds 2,997 buffers for fanout, which the
floorplan removes again, since both levels set ``REMOVE_ABC_BUFFERS = 1``.
Without the Kogge-Stone map the full flow gives 49,868 cells (T8). The
226 cells from T2 to T5 come from the flow's other settings together, its
tie cells among them (42 against 16).

Hierarchy, memories, clock gates, scan and hold repair are treated alike
in both. Both keep every module, the trial by ``read_slang
--keep-hierarchy`` and ``synth`` without ``-flatten``, the flow by
``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``, and the
flow's two netlists hold the same modules as the trial's chip. The eight
SRAMs are macros in both, and the registers are equal. Each of the five
clock gates maps to one kit cell in both. Neither netlist holds scan
flip-flops, hold buffers or clock-tree cells, which the flow adds after
synthesis.

4.4 SLICES on the flow's count
------------------------------

The table below gives the filter and the chip at each accepted slice
count. The trial's chip adds the filter alone (T2) to the rest of T2's
chip, 17,285 cells, as in section 2. The flow's filter is T3 and T9, 2,671
cells a slice and 116 around them, and its chip adds the 28,926 cells
outside the partition. The flow's chip was not synthesized at 6 or 10
slices.

.. table:: Filter and chip by slice count

   ======  ============  ==========  ===========  =========
   SLICES  Filter,       Chip,       Filter,      Chip,
           trial (T2)    trial       flow (T9)    flow
   ======  ============  ==========  ===========  =========
   6       10,477        27,762      16,142       45,068
   8       14,002        31,287      21,484       50,410
   10      17,518        34,803      26,826       55,752
   ======  ============  ==========  ===========  =========

On the trial's count 8 slices come nearest 30,000 cells, which is the
choice of section 2. On the flow's count the same rule would give 6
slices, not 8, and 6 slices still miss the estimate by 50%. No accepted
slice count meets it, since the cells outside the partition come to
28,926 alone. The filter holds 42.6% of the flow's count at 8 slices,
against 45.1% of the trial's.
