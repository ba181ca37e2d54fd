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
