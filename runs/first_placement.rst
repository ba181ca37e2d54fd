.. ----------------------------------------------------------------------------
.. first_placement.rst  First synthesis and placement of both levels
.. ----------------------------------------------------------------------------

==========================================
Run record: first placement of both levels
==========================================

Runs P1 and P2 took the partition and then the chip through synthesis,
floorplan, power grid and placement on the designed floorplans. The
partition went on to its clock tree, routing and GDS, and its three timing
views were written one corner per session for the chip.

1. Synthesis stall in the filter slice
======================================

The first synthesis of the partition did not finish. Yosys's generic ABC
pass ran for over 20 minutes on one slice, in its ``&fraig -x`` step, on a
despreading tree that negated each term by inversion plus a carry-in bit.
The tree was rewritten as a plain conditional negate, and the flow runs
synthesis with ``SYNTH_ARGS = -noabc`` so that only the kit mapping (ABC
with the area script) runs. The partition then synthesized in 11 s and the
chip in 22 s.

2. Unconnected supplies after placement
=======================================

The first ``make ci-flow`` failed its own check on 1,690 supply pins of
buffers that placement had added, with no net. The placement hook now runs
``global_connect`` after detailed placement, and the check passed.

3. Chip core size
=================

The plan's core of about 1,800 um assumed 30,000 cells of 20 um2. The
synthesized chip came to about 1.96 mm2 of cells, memories, converter and
partition, so 52% utilization needs a core of 1,943 um. The core was set to
1,943 um square and the die to 2,644.8 um, which placed at 52%:

.. code-block:: text

   Design area 1964224 um^2 52% utilization.
   SLACK place      slow   setup    1.266 ns  tns      0.000 ns  hold   -0.632 ns
   SLACK place      fast   setup    3.168 ns  tns      0.000 ns  hold   -0.319 ns

The west column (four partial-sum banks and two energy stores with their
channels) ends at y = 1,530.56 um and fits above the converter keep-out.

4. Partition grid and clock tree
================================

Metal5 straps inside the partition blocked the rails' via stacks to the
TopMetal1 supply pins (PDN-0179), so the partition's grid has TopMetal1
straps at a 37.8 um pitch and no Metal5. The flow's own drop estimate was
then 0.34% on VDD and 0.99% on VSS against the partition's 1% share; signoff's
ir check has not been run. The stock clock tree gave insertion of 0.46 to
1.28 ns with 0.82 ns of skew, against the plan's 1.0 ns inside the
partition: the tree is the next work on the partition.

.. code-block:: text

   SLACK place      slow   setup    0.569 ns  tns      0.000 ns  hold    0.228 ns
   SLACK cts        slow   setup    0.451 ns  tns      0.000 ns  hold    0.187 ns
   SLACK cts        fast   setup    2.546 ns  tns      0.000 ns  hold    0.060 ns
   [INFO GRT-0096] Final congestion report: Total ... 0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

5. What was not checked
=======================

No scan chains existed at these runs, so the placed slacks leave out the
scan multiplexers. The chip had no clock tree, routing or GDS. The SRAMs'
pins mostly miss the 0.48 um track grid (MPL-0002 on every macro), which is
a routing risk at the chip.
