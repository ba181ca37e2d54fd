.. ----------------------------------------------------------------------------
.. release_1_2_review.rst  Insertion, current density and antennas for 1.2
.. ----------------------------------------------------------------------------

==============================================
Pilot PN Scanner: Release 1.2 Review Findings
==============================================

Release 1.2 is a metal-only change on release 1.1 (commit 6ba9312, run
P19). Three findings of its review were worked on P19's build: the
insertion check read the flow's nominal extraction, the worst DC current
density on Metal1 rose from 71.7% of its limit (P14) to 91.4% (P19), and
the stricter antenna reading ran by hand only. Every run below used P19's
databases, parasitics and sign-off output as they were, at one or two
threads.

1. Insertion on sign-off's parasitics
=====================================

scripts/check_insertion.tcl read ``6_final.spef``, the flow's nominal
extraction, and the chip added a typed 1.043 ns for the partition's tree.
The 3.5 ns target stands at the slow corner, where flat timing with
sign-off's slow-corner parasitics gave 3.436 ns to the register that the
check put at 3.323 ns. Both checks now read ``parasitics/slow_1p08V_125C.spef``
of their level's full sign-off run (the chip's from ``SIGNOFF_OUT``, the
partition's from ``build/so/matched_filter_full``) and fail on a missing
file. The partition's check writes its figure to
``own_checks/insertion_matched_filter.ns``, and the chip's check, which
now depends on it, adds that figure behind the partition's clock pin.

Both checks were run on P19's data with the make variables pointed at P19's
build folder (25 s for both at one thread). The chip's check printed::

   sinks       3614 register clock pins on clk alone, parasitics from slow_1p08V_125C.spef; 238 on other clocks left out
   registers   2.550 to 3.436 ns, latest u_clock_reset/adc_clk_q$_DFFE_PN0P_/CLK
   block       u_matched_filter/clk 1.769 ns at its pin plus 1.048 ns inside, 2.817 ns
   PASS check_insertion: 3.436 ns within 3.500 ns

The figures before and after are compared below.

.. table:: Insertion of clk from its pad, slow corner with derates, P19

   ===========================  ==================  ========================  ============
   Measure                      Parasitics          Latest register (ns)      Limit (ns)
   ===========================  ==================  ========================  ============
   Insertion check, partition   flow, nominal       1.019                     1.100
   Insertion check, partition   sign-off, slow      1.048                     1.100
   Insertion check, chip        flow, nominal       3.323 (block 2.782)       3.500
   Insertion check, chip        sign-off, slow      3.436 (block 2.817)       3.500
   Flat timing, chip registers  sign-off, slow      2.550 to 3.436            3.500
   ===========================  ==================  ========================  ============

The check now agrees with flat timing to the picosecond at the same
register, which leaves 0.064 ns. The partition's term is 0.145 ns larger
alone than in flat timing (0.903 ns, from 1.769 to 2.672 ns), since its
constraints drive its clock port through a buf_4. The chip's figure is set
by ``adc_clk_q`` either way. The bad case (tests/cases/insertion_bad) still
fails at 5.905 ns, and a missing parasitics file fails each level with
``FAIL check_insertion: no parasitics at ...``.

2. Metal1 current density
=========================

2.1 The worst segment
---------------------

scripts/check_current_density.py on P19's final database and sign-off's
``ir/*.current.csv`` (56 s at one thread) printed::

   Metal1     VDD   (1206.7500, 1277.1320) (1206.8850, 1277.9700)  0.2376 mA   0.260 um   0.9138 mA/um       1   91.4%
   PASS check_current_density: all 523034 supply segments within the technology LEF's DC limits, worst 91.4% of the limit on Metal1

The segment is on the VDD rail at y = 1277.64 um (Metal1, 0.44 um), where
the solver joins the rail's nodes through the VDD pins of
``u_search_control/_4292_`` (inv_4, below) and ``_5347_`` (xor2_1,
above). The check judges it by the narrowest shape that holds it, a 0.26 um
pin of one of them. The rail runs from x = 1055.52 um to the partition's
edge at 1258.56 um and meets the straps at x = 1128.0 and 1203.6 um only.
The grid's TopMetal1 straps stop at the partition, so the last 53 um of
every rail west of it are fed from their west end alone. The clock roots
stand in that band, 40 um west of the partition's clock pin. The loads on
the rail east of the segment are listed below, from sign-off's ir powers at
1.2 V.

.. table:: Loads on VDD rail 1277.64 um east of the strap, P19

   ===================================  ==========  ========================  ============
   Cell                                 Type        Origin (um)               Current (uA)
   ===================================  ==========  ========================  ============
   clk_search_fanout_buffer_0_0         buf_16      1208.16, 1277.64 MX       110.9
   clock_trunk_buffer_2                 buf_16      1220.16, 1277.64 MX       66.2
   clock_partition_buffer_0             buf_16      1246.08, 1273.86 R0       25.0
   u_clock_reset/u_search_gate/u_cell   slgcp_1     1218.24, 1273.86 R0       9.0
   clock_leaf_clk_search_2_2_3          buf_4       1248.96, 1277.64 MX       7.7
   clock_delay_buffer_118               buf_2       1256.16, 1277.64 MX       4.4
   ===================================  ==========  ========================  ============

They add to 223.2 uA, and the solver puts 237.6 uA through the segment;
the 6% between them was not traced. The via stack at x = 1203.6 um carries
178.7 uA (4.5% of the ten Via1 cuts' limit).

2.2 Why it rose
---------------

The grid did not change: pdn.tcl of release 1.1 differs from 7e57368 only
in joining the held tie cells' supplies, and the clock scripts place the
roots at the same targets. To see what release 1.0 had there, its flow
sources (aa8f5b2, which is 7e57368 with CI's Makefile) were built again
through the clock tree (run K1, 2 threads, with P19's partition views), the
supplies joined by ``global_connect``, and sign-off's ir script and P19's
instance powers run on it. P19's own clock-tree database was read the same
way as a control, and gave P19's final figure on the same segment, so the
figure is fixed when the tree is placed and routing and repair do not move
it.

.. table:: Worst Metal1 segment by the same check and loads

   ================================  ========  ===========  ============  =====
   Database                          Rail      Worst (mA)   Width (um)    Share
   ================================  ========  ===========  ============  =====
   K1, release 1.0 sources, tree     VSS 1281  0.2047       0.260         78.7%
   P19, clock tree                   VDD 1277  0.2376       0.260         91.4%
   P19, final                        VDD 1277  0.2376       0.260         91.4%
   ================================  ========  ===========  ============  =====

In K1 the heaviest rail was VSS 1281.42 um with 212 uA: both search fanout
stages, the partition feed and the search gate. In P19 the search gate was
legalized one row lower (1273.86 um, R0, against 1277.64 um, MX, in K1), and
its two fanout stages, placed 3.78 and 7.56 um above the gate, moved down
with it, so that the larger one shares VDD 1277.64 um with the trunk's last
buf_16, which went one row up, and with the partition feed. The roots are
the same cells with the same loads; only the rows that legalization gave
them differ. The netlist (IDENT and the revision) and spare group 17, 25 um
east of the roots, changed the placement around them; which of these moved
the gate was not isolated. K1 is not P14 (2 threads against 8, P19's
partition views and powers, no repair cells), which is why it reads 78.7%
against P14's 71.7%.

2.3 Fix in metal
----------------

The cause can be fixed in metal alone. flow/pilot_scanner/eco_power.tcl
adds the straps that the grid leaves out west of the partition: four
TopMetal1 straps, 8 um wide and 4 um apart, alternately VSS and VDD, across
the band and over the clock roots' rows, each joined by TopVia2 to the
TopMetal2 straps of its net that it crosses, and to every rail of its net
by stacks of single vias (Via1 to TopVia1) wherever the signal wires leave
0.21 um. The router's own check then runs over the band, and a stack in a
violation is taken out again, since the survey of wires does not see the
router's patch shapes. No cell is added, removed, resized or moved, and no
signal wire is touched.

It was run on a copy of P19's final database at one thread (run G1, about
3.5 minutes) and printed::

   eco_power: band 1205.60 to 1260.96 um, clock roots from y 1262.52 to 1311.66 um
   eco_power: VSS 153 stacks on 20 rails, 1 taken out by the router's check
   eco_power: VDD 164 stacks on 20 rails, 1 taken out by the router's check

Sign-off's ir script was run on the copy, for each supply, and the check on
its output. The figures before and after are compared below.

.. table:: Run G1 against P19

   =========================================  =========  =========
   Figure                                     P19        G1
   =========================================  =========  =========
   Worst Metal1 segment, VDD 1277.64 um       0.2376 mA  0.1340 mA
   Worst Metal1 share of the limit            91.4%      51.5%
   Worst Via1 share of the limit              4.5%       3.7%
   Worst static drop, VDD                     5.56 mV    4.61 mV
   Worst static drop, VSS                     4.66 mV    3.50 mV
   =========================================  =========  =========

The worst segment is still the same one, now fed from both sides. Each stack
has about 84 ohms, so it takes many of them to draw current from the rail,
and the Metal2 and Metal4 wires that cross the rails leave room for about
eight a rail under each strap. On the copy, the router's check over the band
found 0 violations (none before), and the kit's back-end tables (Metal1 to
TopMetal2 and their vias) on a 70 x 183 um window of P19's GDS with the new
shapes gave the same 321 markers as without them, all on the window's cut
edge. A comparison of the two databases found all 177,999 cells and all
35,924 signal nets' wires unchanged; only VDD and VSS gained 4 TopMetal1
boxes, 24 TopVia2 cuts and 317 stacks.

3. Strict antenna reading
=========================

The stricter copy of the kit's antenna deck (Run record: closure of the
chip, sections 3.4 and 5.3) is now scripts/check_antenna_strict.py with the rule
``check-antenna-strict``. It makes the deck at run time from the kit's
antenna.drc, runs KLayout in batch on the sealed chip GDS, reads the report
and fails on any marker of Ant.b whose cumulative ratio exceeds 220 or of
Ant.d above 20, on any marker of another rule, on an unparsed marker, on a
report that lacks one of the deck's 31 categories, and when an edit to the
kit's deck no longer matches exactly once.

Its bad case is a GDS made at run time by
tests/cases/antenna_strict_bad/make_gds.py: two gates on long Metal1 wires
whose driver diffusion joins the wire only through Metal2. The kit's deck
gives no marker on it. The strict check fails on the gate at ratio 399.6,
on every layer from Metal1 up, and lets the gate at 208.0 stand, as the
rule in check-own-bad-cases asserts::

   Ant.b_Metal1     (     0.50,      0.50)  ratio   399.6  over                         m1_ratio 399.6  v1_ratio 0.3
   FAIL check_antenna_strict: Ant.b_Metal1 at (0.50, 0.50) ratio 399.6 over 220
   Ant.b_Metal1     (     0.50,     20.50)  ratio   208.0  stands (208.0 within 220)    m1_ratio 208.0  v1_ratio 0.3

On P19's sealed GDS, at one thread, it printed::

   31 rules, 0 markers, 0 over the allowed ratio, deck 30.6 min
   PASS check_antenna_strict: 0 markers, none over the allowed ratio

The whole check took 30 minutes 37 seconds and up to 2.7 GB, as P14's run
by hand (41 minutes, no marker).

4. Not run
==========

- Neither check was run inside ``make signoff``; the strict antenna rule is
  not yet one of its steps.
- eco_power.tcl has run only on a copy of P19's final database. Sign-off's
  DRC, LVS, density and ir checks, and the strict antenna reading, have not
  judged a layout with its straps, and its fill was not redone.
- Run K1 rebuilt release 1.0's chip only through the clock tree, so its
  figure is a comparison of placements and not P14's.
