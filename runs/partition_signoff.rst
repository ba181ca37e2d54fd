.. ----------------------------------------------------------------------------
.. partition_signoff.rst  Scan, clock tree and full sign-off of the partition
.. ----------------------------------------------------------------------------

=============================================
Run record: partition scan, tree and sign-off
=============================================

Run P3 took the matched filter partition through scan insertion, a
rebuilt clock tree, routing, GDS and its three timing views, and then ran
every signoff check (``signoff run signoff/matched_filter.toml -j 6``).

1. Scan enable timed at speed
=============================

With scan flops in, placement fell from +0.569 to -0.973 ns. The worst path
ran from ``scan_en`` through eight levels of ``buf_1`` to the SCE pins,
because the flow's mode leaves ``scan_en`` free and timed it within one
8.48 ns cycle. The enable changes only between shift and capture, so in the
flow's mode alone it gets a second cycle for setup; signoff times it in the
shift mode at 40 ns. Placement then read +1.501 ns.

2. Clock tree
=============

The stock tree put 9 buffers between the clk pin and the deepest flop, and
its root sat at the core's centre behind a 526 um feed, for 1.12 to 1.28 ns
of insertion against the partition's 1.0 ns share. Trials on the placed
database gave:

.. table:: Repeater distance

   ===============  ==========================  ===============
   Buffer distance  Insertion at placement      Buffers on path
   ===============  ==========================  ===============
   100 um           1.077 to 1.252 ns           8 to 9
   200 um           0.842 to 1.016 ns           5 to 6
   270 um           40 ps below 200 um          4 to 5
   ===============  ==========================  ===============

200 um was taken. Routed and extracted, the insertion from the clk pin is
0.69 to 0.87 ns at the slow corner (scripts/check_insertion.tcl), and 0.991 ns
mean with signoff's buf_4 driver on the pin. Port skew is 0.141 ns.

3. Sign-off
===========

The first full run failed only ``record``, since runs/signoff.csv held no row
for the partition. A run with ``--record`` wrote the figures to
runs/signoff.csv, and the full run after it, on the same database, ended:

.. code-block:: text

   SIGNOFF PASS matched_filter: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   setup +1.504 ns slow, +2.461 typical, +2.997 fast (func); hold +0.114 ns fast
   drc 0 markers, lvs 0 opens 0 shorts, antenna 0, router 0 violations
   ir 0.006%, power 5.79 mW, utilization 60.6%

The density rules were not run on the partition, whose GDS is checked for
density as part of the chip.
