.. ----------------------------------------------------------------------------
.. chip_route.rst  First scan, clock tree, routing and GDS of the chip
.. ----------------------------------------------------------------------------

==========================================
Run record: first routed chip
==========================================

Run P4 took the chip through scan insertion, its first clock tree, hold
repair, routing, GDS, seal ring and fill, and a partial sign-off with
``--only``. It is not signed off; each miss stands in signoff/pending.

1. Scan
=======

Four chains of 1,593, 1,592, 1,616 and 1,591 flops (chains 0 and 1 include
the partition's 1,277 and 1,276), with four ``sg13g2_dllrq_1`` lockup latches.
The first placement with chains read -2.796 ns: the free scan enable was
timed at one main-clock cycle, and chain 3 stepped from host_clk to adc_clk,
a pair the functional constraints do not relate. Chain 3 was reordered
(core, host, capture, converter branches) and the enable left to the shift
mode's 40 ns; placement then read +1.124 ns with ideal clocks. A multicycle
tried first gave -582 ns of hold, because it counts in adc_clk periods.

2. Clock tree
=============

The three clock gates and the host clock mux were placed beside the east
clk pad, and the twelve SRAM clock pins were taken off the macro tree and
joined to nearby register leaves. The tree is not balanced across the
gated branches:

.. code-block:: text

   Clock clk latency (slow, placement RC, derated): 2.27 ns (u_pn_generator)
   to 4.75 ns (u_energy_store0 rd_data), skew 2.48 ns

This is over the 3.5 ns insertion limit and causes the -3.418 ns setup miss
from ``u_replay`` to its output register. The next tree must balance the
gated branches against the core branch, with the gates nearer their loads.

3. Routing and GDS
==================

Global routing had no overflow (Metal2 to Metal5 usage 18.9, 15.0, 5.5 and
2.9%), detailed routing ended with 0 violations after antenna rounds of 6,
2 and 0. The GDS merge first lacked the partition's GDS, which the chip's
configuration now names. The seal ring is the kit's; fill is blocked over
the converter outline (350.4, 351.54 to 750.4, 651.54 um) and has no Activ
fill, so the density rules are still to be run.

4. Sign-off
===========

With ``--only timing,layout`` and then timing alone, after the port budgets
were changed to count from the clk pin edge as signoff does at pads:

.. table:: Chip sign-off, first routed database

   ==========================  ==========================================
   Item                        Result
   ==========================  ==========================================
   setup, func, slow           -3.418 ns, 9 endpoints, -17.02 ns total
   hold                        -2.167 ns slow, -1.125 ns fast (not repaired
                               against the new budgets)
   removal, shift and capture  -1.736 ns at rst_n
   port skew                   0.679 ns func (0.5), 1.312 ns shift (1.2)
   clock slew, typical         441 ps (150)
   routing top_layer           44 bond-pad terminals on TopMetal2
   macros, ir                  converter abstract has no supply pins
   passed                      placement, grid, antenna, power, parasitics,
                               corners, constrained, exceptions, sdc,
                               structure, size, crossings
   not run                     drc, lvs, function group, equiv, rtl, levels
   ==========================  ==========================================
