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
   =====  ==============  =======  ==============  ======  =====  ======  ========  =====  =================================

The routed slack of P1 was read in a session of the flow's own extraction,
not by signoff. P2's hold figure is before hold repair, which comes after
the clock tree; its worst holds are at SRAM inputs (-0.632 ns at the slow
corner).

P3 and P4 give signoff's figures (extracted parasitics, every mode and
corner); P3's DRC column is KLayout's deck, P4's the detailed router's, since
the chip's KLayout DRC and LVS were not run. P4's hold is after a change of
its port budgets that the routed database was not repaired against.
