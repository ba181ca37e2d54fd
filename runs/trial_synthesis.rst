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
