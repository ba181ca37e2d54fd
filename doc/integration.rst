.. ----------------------------------------------------------------------------
.. integration.rst  Converter abstract, hand-off views, pads and resets
.. ----------------------------------------------------------------------------

=====================================
Pilot PN Scanner: Integration Notes
=====================================

These notes are for the chip integration team and the mixed-signal team.
The chip holds the dual converter as a black box of 400 x 300 um in the
southwest corner of the core. Its abstract fixes the outline, the pins and
the layers that the chip may use around it, so that the converter's layout
can be dropped into the chip without moving a pad or a route. The behaviour
at the pins is given in *Pilot PN Scanner: Interface and Rules*, and the
floorplan in *Pilot PN Scanner: Specification*, section 7.

1. Converter abstract
=====================

1.1 Outline and placement
-------------------------

The converter is the cell ``dual_adc``, 400 um wide and 300 um high, with its
origin at its southwest corner. It is placed in R0 at the core origin, so its
south and west edges lie on the core's south and west edges. The abstract
LEF and the Liberty views at the slow, typical and fast corners are generated
together by ``make views`` and are committed with their generator.

1.2 Pins
--------

The analog and supply pins face the pads on the south and west edges. Each
is 1 um deep, drawn on both Metal3 and Metal4, and centred on its pad, whose
centres lie at 10, 90, 170, 250 and 330 um from the corner. The only
exception is the second port of ``avss``, whose pad lies above the 300 um west edge. That port
takes the top of that edge and its route jogs 50 um in the gap between the
pads and the core. The pins are listed below with their spans along the
edge, measured from the southwest corner.

.. table:: Analog and supply pins

   ===========  ====  ===============  ========  ================
   Pin          Edge  Span (um)        Width     Chip pad
   ===========  ====  ===============  ========  ================
   ``vin_i_p``  S     7.5 to 12.5      5 um      ``adc_vin_i_p``
   ``vin_i_n``  S     87.5 to 92.5     5 um      ``adc_vin_i_n``
   ``vin_q_p``  S     167.5 to 172.5   5 um      ``adc_vin_q_p``
   ``vin_q_n``  S     247.5 to 252.5   5 um      ``adc_vin_q_n``
   ``avdd``     S     320 to 340       20 um     ``adc_avdd[0]``
   ``vref_p``   W     7.5 to 12.5      5 um      ``adc_vref_p``
   ``vref_n``   W     87.5 to 92.5     5 um      ``adc_vref_n``
   ``avss``     W     160 to 180       20 um     ``adc_avss[0]``
   ``avdd``     W     240 to 260       20 um     ``adc_avdd[1]``
   ``avss``     W     270 to 290       20 um     ``adc_avss[1]``
   ===========  ====  ===============  ========  ================

The digital pins are on Metal5 at the east edge, each 0.3 um wide and 1 um
deep, on the 0.42 um routing grid at a pitch of 8.4 um. From the south they
are ``i_data[0]`` to ``i_data[9]``, ``clk``, and ``q_data[0]`` to
``q_data[9]``, with centres from 65.94 um to 233.94 um. ``clk`` is centred at
149.94 um. The chip reaches these pins on Metal5 across the keep-out, and the
capture logic stands just east of it.

1.3 Obstructions and keep-out
-----------------------------

The abstract reserves every layer inside the outline for the converter's own
layout. Metal1, Metal2, TopMetal1 and TopMetal2 are obstructed over the whole
outline. Metal3 and Metal4 are obstructed except for a 1 um strip along the
south and west edges, where the analog pins are. Metal5 is obstructed except
for a 1 um strip along the east edge, where the digital pins are.

Around the outline the chip keeps a 30 um keep-out free of standard cells and
of Metal1 to Metal4 signals. No core strap or fill is placed over the
converter. Fill covers the keep-out and stops 0.42 um from the outline, and
the density windows over the corner are checked on the chip GDS, in which the
converter's layout is absent.

1.4 Supplies
------------

The converter takes its supplies only from its own pads, ``adc_avdd[1:0]``
and ``adc_avss[1:0]``, which are ``sg13g2_IOPadAnalog`` cells. ``avdd`` is a
POWER pin and ``avss`` a GROUND pin, each with one port for each of its two
pads. Like every cell's supply they are joined in the layout and not in the
netlist: a 2 um Metal3 strap runs from each pad's inner pin (``padres``) across
the pad-to-core gap into its port, on the supply nets ``pad_adc_avdd`` and
``pad_adc_avss``. These nets are never tied to the core grid or to the I/O
supplies on the chip, and sign-off feeds them at the pads' inner pins.

1.5 Clock and data
------------------

The converter's clock is the chip's main clock divided by 24, made by a
divider in the core. Its timing at the converter, and the data window that
the chip captures, are listed below. The Liberty views carry these figures at
every corner.

.. table:: Converter timing

   ===========================  ==============================================================
   Figure                       Value
   ===========================  ==============================================================
   clock period                 203.45 ns (main clock over 24), checked in the views against
                                a minimum of 203 ns
   clock duty                   50%, every high phase 12 clk cycles (101.7 ns) and every low
                                phase at least 12, through a chip reset too; 45 to 55%
                                accepted, so each phase lasts at least 91.55 ns
   clock in test mode           held low
   clock with capture off       stopped low after the period in progress
   clock at ``rst_n``           stopped low after the high phase in progress, at most 12 clk
                                cycles after ``rst_n`` falls
   clock from power-up          undefined until 13 clk cycles after ``rst_n`` first falls, then
                                low until capture is turned on
   data valid                   6 ns after the rising edge of ``clk``
   data held                    1 ns after the next rising edge
   data output load             at most 0.1 pF, with transitions of 0.15 to 0.6 ns
   clock pin capacitance        10 fF
   ===========================  ==============================================================

1.6 Dropping in the layout
--------------------------

The converter's layout can replace the abstract without moving a pad when the
rules below hold.

- The outline is exactly 400 x 300 um with its origin at the southwest corner.
- Every pin keeps the layer, edge and span of section 1.2.
- Nothing is drawn outside the outline, since the chip's keep-out and routes
  lie there.
- The supplies are joined only to the converter's own pads.
- The outputs meet the window and loads of section 1.5 at every corner.

In the hand-off GDS the converter is an empty cell named ``dual_adc`` at its
placed position. The mixed-signal team's cell of the same name replaces it,
and the chip is then checked again for DRC and LVS with the converter in
place.

1.7 Pin shapes
--------------

Every pin of the abstract is listed below with its rectangle in the
converter's own coordinates, in um from its southwest corner. The
converter's layout draws each pin at exactly this rectangle on each layer
named, as drawn metal with a pin shape over it and a label of the pin's name.
The two ports of ``avdd``, and the two of ``avss``, are joined only inside the
converter.

.. table:: Pin rectangles of the abstract

   =============  ======  =================  ======  ======  ======  ======
   Pin            Use     Layers             x0      y0      x1      y1
   =============  ======  =================  ======  ======  ======  ======
   ``vin_i_p``    analog  Metal3 and Metal4  7.50    0.00    12.50   1.00
   ``vin_i_n``    analog  Metal3 and Metal4  87.50   0.00    92.50   1.00
   ``vin_q_p``    analog  Metal3 and Metal4  167.50  0.00    172.50  1.00
   ``vin_q_n``    analog  Metal3 and Metal4  247.50  0.00    252.50  1.00
   ``avdd``       power   Metal3 and Metal4  320.00  0.00    340.00  1.00
   ``avdd``       power   Metal3 and Metal4  0.00    240.00  1.00    260.00
   ``vref_p``     analog  Metal3 and Metal4  0.00    7.50    1.00    12.50
   ``vref_n``     analog  Metal3 and Metal4  0.00    87.50   1.00    92.50
   ``avss``       ground  Metal3 and Metal4  0.00    160.00  1.00    180.00
   ``avss``       ground  Metal3 and Metal4  0.00    270.00  1.00    290.00
   ``i_data[0]``  signal  Metal5             399.00  65.79   400.00  66.09
   ``i_data[1]``  signal  Metal5             399.00  74.19   400.00  74.49
   ``i_data[2]``  signal  Metal5             399.00  82.59   400.00  82.89
   ``i_data[3]``  signal  Metal5             399.00  90.99   400.00  91.29
   ``i_data[4]``  signal  Metal5             399.00  99.39   400.00  99.69
   ``i_data[5]``  signal  Metal5             399.00  107.79  400.00  108.09
   ``i_data[6]``  signal  Metal5             399.00  116.19  400.00  116.49
   ``i_data[7]``  signal  Metal5             399.00  124.59  400.00  124.89
   ``i_data[8]``  signal  Metal5             399.00  132.99  400.00  133.29
   ``i_data[9]``  signal  Metal5             399.00  141.39  400.00  141.69
   ``clk``        clock   Metal5             399.00  149.79  400.00  150.09
   ``q_data[0]``  signal  Metal5             399.00  158.19  400.00  158.49
   ``q_data[1]``  signal  Metal5             399.00  166.59  400.00  166.89
   ``q_data[2]``  signal  Metal5             399.00  174.99  400.00  175.29
   ``q_data[3]``  signal  Metal5             399.00  183.39  400.00  183.69
   ``q_data[4]``  signal  Metal5             399.00  191.79  400.00  192.09
   ``q_data[5]``  signal  Metal5             399.00  200.19  400.00  200.49
   ``q_data[6]``  signal  Metal5             399.00  208.59  400.00  208.89
   ``q_data[7]``  signal  Metal5             399.00  216.99  400.00  217.29
   ``q_data[8]``  signal  Metal5             399.00  225.39  400.00  225.69
   ``q_data[9]``  signal  Metal5             399.00  233.79  400.00  234.09
   =============  ======  =================  ======  ======  ======  ======

1.8 Layers at the edge
----------------------

The chip draws nothing inside the outline except the ends of its wires on the
pins (section 1.9). Outside the outline it keeps the distances below, each
the gap from the outline to the nearest chip shape on that layer in the chip
GDS of run P9. The last column gives what the converter's layout may draw at
its own edge.

.. table:: Chip shapes beside the outline

   ================  ======================================  ===========================================
   Layer             Nearest chip shape (um)                 Converter layout at its edge
   ================  ======================================  ===========================================
   Metal1            fill 0.425, supply rails 2.18           up to the outline
   Metal2            fill 0.42, signal wires 1.955           up to the outline
   Metal3, Metal4    wires on the pins 0, fill 0.425         up to the outline, with nothing but the
                                                             pins in the 1 um strip along the south and
                                                             west edges
   Metal5            wires on the pins 0, fill 0.425         up to the outline, with nothing but the
                                                             pins in the 1 um strip along the east edge
   TopMetal1         fill 0.96, ring 4.0                     3 um inside the outline
   TopMetal2         ring 4.0, fill 6.3                      up to the outline
   Via2 to TopVia2   1.825 (Via3) and more                   up to the outline
   Activ, GatPoly    fill 1.40 (Activ), 1.20 (GatPoly)       up to the outline
   NWell             29.84                                   up to the outline
   ================  ======================================  ===========================================

Metal fill stops 0.42 um from the outline, which is the kit's spacing from
fill to drawn metal (MFil.c). Its squares are at most 2 um wide, so the
0.6 um spacing that the kit asks beside wide metal over runs of more than
10 um (Mn.f) never applies to them, and converter metal may reach the outline
on Metal1 to Metal5. The chip's TopMetal1 fill stands 0.96 um above the north
edge, where the kit asks 3 um between fill and drawn TopMetal1 (TM1Fil.c), so
converter TopMetal1 must stay 3 um inside the outline. The front-end fill
keeps more than the kit's fill spacings of 1.0 to 1.1 um (AFil.c, AFil.d,
GFil.d, GFil.e) from the outline. Front-end layers are not covered by the
drop-in check of section 1.10, since its stand-in holds metal alone.

Around the outline the keep-out of the specification, 30 um, holds no cell
and no Metal1 to Metal4 signal. Within it the chip places fill, the Metal5
wires to the digital pins, Metal1 supply rails, and north of the converter
the TopMetal1 and TopMetal2 straps of the core grid. The density windows over
the corner count the converter's own metal, so the kit's density rules are
judged again with the layout in place.

1.9 Chip wires at the pins
--------------------------

Each analog and supply pin is joined to its pads by one route of the chip and
by nothing else, and each digital pin by one signal wire. The wires that
reach the pins in run P9 are listed below, with positions in the converter's
coordinates.

.. table:: Chip wires at the pins

   ==================================  =================================  ================================================
   Pins                                Chip wire                          Where it meets the pin
   ==================================  =================================  ================================================
   ``vin_i_p``, ``vin_i_n``,           Metal3, 0.2 um wide                ends on the south edge at x = 12.00, 92.16,
   ``vin_q_p``, ``vin_q_n``                                               172.32 and 252.00
   ``vref_p``, ``vref_n``              Metal4, 0.2 um wide                ends on the west edge at y = 12.18 and 92.40
   ``avdd``, ``avss``, four ports      Metal3 strap as wide as the port   covers the port to its inner edge, 1 um inside
                                                                          the outline
   ``i_data``, ``clk``, ``q_data``     Metal5, 0.2 um wide                ends 0.5 um inside the east edge on the pin's
                                                                          centre line
   ==================================  =================================  ================================================

The supply nets ``pad_adc_avdd`` and ``pad_adc_avss`` reach the converter at
its four supply ports alone. Its layout must join ``avdd`` and ``avss`` to no
other supply, because the chip's VDD, VSS, IOVDD and IOVSS never come near it,
and LVS of the merged chip would report such a join as a short.

1.10 Drop-in check
------------------

The rules of sections 1.7 to 1.9 are checked on the routed chip by
``scripts/converter_dropin.py``, which reads the routed database, its GDS with
seal ring and fill, and the abstract, and writes into a folder of its own.

::

   openroad -python -exit scripts/converter_dropin.py --database DATABASE \
     --gds GDS --lef views/dual_adc.lef --out FOLDER [--window 0 --mode deep]

The script first checks each analog and supply pin in the database. Its net
must hold the pin and its pads alone, and its wires and special wires must
join every pad to a port of the pin with no shape of another net or pin
touching them. It then draws a stand-in of the converter from the abstract:
the outline, every pin on its layers as drawn metal with a pin shape and a
label, and drawn metal over the whole of every obstruction, kept 0.6 um from
the pins of its layer. The stand-in replaces the empty ``dual_adc`` cell at
the placement that the database gives, and no chip shape may lie inside the
outline or on its edge except a wire that ends on a pin of its layer. Last,
the kit's KLayout deck runs on the merged layout with its back-end, pin,
forbidden-layer and geometry tables and the recommended rules, in four
parallel runs. The check fails on any deck marker within 30 um of the
outline on any side, which takes in the keep-out and the pad straps. By default the deck sees the converter and 100 um around
it, in flat mode as the sign-off command runs it, and the markers where that
window cuts shapes are reported apart. On the whole chip the deck keeps the
cell hierarchy (``--mode deep``), because in flat mode the Metal1 spacing rules
alone ran for more than 50 minutes.

The results on run P9 are listed below.

.. table:: Drop-in check on run P9

   =============================  =========  ==================================================================
   Step                           Result     Figures
   =============================  =========  ==================================================================
   pads and routes in the         pass       8 pins, 10 pads, each route of 6 or 7 shapes joins its pads to
   database                                  its ports, no other net or pin touches them
   chip shapes at the outline     pass       only the 8 Metal3 and 2 Metal4 pad wires and the 21 Metal5
                                             data wires meet the outline, each on its pin
   deck, window of 100 um, flat   fail       36 markers of TM1Fil.c along the north edge, where TopMetal1
                                             fill stands 0.96 um from the outline, in 49 s
   deck, whole chip, deep         fail       the same 36 markers, and 900 away from the converter: 884 of
                                             Pad.fR where the kit's bond pads meet its I/O cells, and 16 of
                                             metal1_pin_Offgrid inside the kit's memory cell
                                             ``RM_IHPSG13_1P_BLDRV``, in 20 minutes
   =============================  =========  ==================================================================

A stand-in whose TopMetal1 stays 3 um inside the outline, as section 1.8
asks, passes the check in the same window on run P9 with no marker at the
converter. On run P11, whose fill keeps TopMetal1 and TopMetal2 3 um
beyond the outline, the check in its default window passes, with every
route of a pad alone on its net and no marker at the converter. Runs P12, P13 and P14, from the same floorplan and fill, pass it in the same way. The TM1Fil.c markers go away on the chip's side only when its
TopMetal1 fill keeps 3 um from the outline.

2. Hand-off views
=================

The hand-off views are produced by ``make handoff`` from each level's routed
database and timing views and from the sign-off runs that ``make signoff``
leaves, and are written to ``build/handoff/pilot_scanner`` and
``build/handoff/matched_filter``. They are listed below for the chip; the
partition's folder holds the same set under its own name.

.. table:: Hand-off views

   =============================================  ===============================================
   File                                           Content
   =============================================  ===============================================
   ``pilot_scanner.gds``                          chip layout with seal ring and fill, converter
                                                  as an empty cell
   ``pilot_scanner.lef``                          chip abstract with its pads
   ``pilot_scanner_slow.lib``, ``_typ.lib``,      chip timing model at the slow, typical and
   ``_fast.lib``                                  fast corners
   ``6_final.v``                                  final netlist, the partition as a cell
   ``slow_1p08V_125C.spef``, ``typ_1p20V_25C``,   sign-off parasitics at each extraction corner
   ``fast_1p32V_m40C.spef``
   ``pilot_scanner_func.sdc``, ``_shift.sdc``,    constraints of the functional, scan shift and
   ``_capture.sdc``                               capture modes
   ``dual_adc.lef``, ``dual_adc_slow.lib``,       converter abstract and timing views
   ``_typ.lib``, ``_fast.lib``
   ``pad_list.rst``                               pad list from the routed database, checked
                                                  against the package rules (section 3.1)
   ``instrument_summary.rst``                     timing and power summary of the sign-off run
                                                  for the instrument team (section 5)
   =============================================  ===============================================

The GDS, LEF, netlist and SPEF serve chip integration and the mixed-signal
team's drop-in, the Liberty and SDC files timing at the board and in any
higher level, and the pad list and summary the board design.

The partition's SPEF files annotate the instance ``u_matched_filter``.

Release 1.0 is commit 7e57368, and its views come from run P14, the
``make signoff`` run at that commit that signed off both levels. The pad
list and the timing and power summary of P14 are committed as generated,
in runs/release; the other views are rebuilt by ``make signoff``.

3. Pad list
===========

The die carries 64 pads, 16 a side, every cell 80 um wide. Pad instances are
named ``u_pad_<port>``, with ``u_pad_<port>_<n>`` for bus bits and
``u_pad_vdd_<n>``, ``u_pad_vss_<n>``, ``u_pad_iovdd_<n>`` and
``u_pad_iovss_<n>`` for supplies. The pads are listed below by side and cell.
The order within a side is set by the floorplan, except for the converter's
pads, which are abutted from the southwest corner in the order given.

.. table:: Pads

   ======  ====================================================  ========================  =====
   Side    Pads                                                  Cell                      Count
   ======  ====================================================  ========================  =====
   North   ``host_rx_data[7:0]``, ``host_rx_valid``,             ``sg13g2_IOPadIn``        10
           ``gps_strobe``
   North   ``host_rx_ready``                                     ``sg13g2_IOPadOut16mA``   1
   North   VDD x2, VSS, IOVDD, IOVSS                             supply pads               5
   East    ``clk``, ``host_clk``, ``rst_n``, ``host_rst_n``      ``sg13g2_IOPadIn``        4
   East    ``host_tx_data[7:0]``, ``host_tx_valid``              ``sg13g2_IOPadOut16mA``   9
   East    VDD, VSS, IOVDD                                       supply pads               3
   South   ``adc_vin_i_p``, ``adc_vin_i_n``, ``adc_vin_q_p``,    ``sg13g2_IOPadAnalog``    5
           ``adc_vin_q_n``, ``adc_avdd[0]`` from the corner
   South   ``scan_in[3:0]``, ``scan_en``                         ``sg13g2_IOPadIn``        5
   South   VDD, VSS x2, IOVDD, IOVSS x2                          supply pads               6
   West    ``adc_vref_p``, ``adc_vref_n``, ``adc_avss[0]``,      ``sg13g2_IOPadAnalog``    5
           ``adc_avdd[1]``, ``adc_avss[1]`` from the corner
   West    ``test_mode``                                         ``sg13g2_IOPadIn``        1
   West    ``scan_out[3:0]``                                     ``sg13g2_IOPadOut16mA``   4
   West    VDD x2, VSS x2, IOVDD, IOVSS                          supply pads               6
   ======  ====================================================  ========================  =====

The supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` for the 1.2 V
core (6 each) and ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for the pad
ring (4 each).

On the board ``test_mode`` and ``scan_en`` must be held low in functional use.
``scan_out`` then reads 0.

3.1 Pad list from the routed database
-------------------------------------

The pad list that goes to the instrument team is written from the routed
database by ``scripts/pad_list.py``.

::

   openroad -python -exit scripts/pad_list.py --database DATABASE --out FILE.rst

For every pad it gives the side, the pad's centre along that side, the
instance, the cell, the net, the direction and the function. A signal pad's
net is its chip port and a supply pad's net is the supply that it feeds. The
first line of the file names the script and the database, and the file ends
with the package rules below and the result of each. The script prints
``PAD LIST PASS`` or ``PAD LIST FAIL`` and fails on any broken rule.

- 64 pads, 16 on each side.
- The host receive pads and the strobe on the north side.
- The host transmit, clock and reset pads on the east side.
- The converter's analog and supply pads on the south and west sides, five
  on each, abutted from the southwest corner cell, each a
  ``sg13g2_IOPadAnalog``.
- The 10 test pads on the south and west sides.
- 6 core VDD, 6 core VSS, 4 IOVDD and 4 IOVSS pads, with a core VDD, a core
  VSS and an I/O supply pad on every side.
- Every signal port on exactly one pad, whose cell serves the port's
  direction.

On runs P9, P11, P12, P13 and P14 every rule is met, and the list agrees with the table
of this section.

4. Resets after test mode and power-up
======================================

When ``test_mode`` is released, every flip-flop, synchronizer stage and FIFO
pointer holds whatever the last scan pattern left, and no reset synchronizer
has run. Both resets are therefore required after ``test_mode`` is released,
and likewise after power-up. The converter clock register and its history are
not reset (interface, section 2.2), so the resets must begin while
``test_mode`` still holds ``adc_clk`` low. The sequence below is sufficient,
and the converter sees no edge from it.

1. Drive ``scan_en`` low.
2. With ``clk`` and ``host_clk`` running, drive ``rst_n`` and ``host_rst_n``
   low, and keep ``test_mode`` high for at least 13 clk cycles after that.
3. Drive ``test_mode`` low, and keep both resets low for at least their
   minimum lengths of the interface document, section 2.2, after that.
4. Release both resets. The order of release is free.
5. Wait for ``host_rx_ready`` to rise, and hold ``host_rx_valid`` low for at
   least one ``host_clk`` cycle before the first packet.

After power-up ``adc_clk`` is undefined until 13 clk cycles after ``rst_n``
first falls, with ``clk`` running, and low from then until capture is
turned on.
``test_mode`` holds ``adc_clk`` low at once and would cut a high phase, so
it is raised only after capture has been turned off and ``adc_clk`` has
stopped, or during a reset once ``adc_clk`` is low.

After the resets capture is off and the configuration is 0x0000. A CONFIG
packet turns capture on, and searches may be sent as soon as the link accepts
them.

5. Timing and power summary
===========================

The chip is held to the targets below at the slow corner (1.08 V, 125 C) with
5% OCV and extracted parasitics, with hold checked at the fast corner as well.
The measured figures, with the run that made each one, are given in the
README's results table.

.. table:: Targets

   ==================================  ====================================================
   Target                              Limit
   ==================================  ====================================================
   main clock                          117.9648 MHz, setup uncertainty 0.25 ns, hold 50 ps
   host clock                          50 MHz, asynchronous to the main clock
   scan shift                          25 MHz
   host link pin timing                as the interface document, section 3.1
   converter data capture              inside the window of section 1.5
   main-clock insertion delay          at most 3.5 ns from the ``clk`` pad
   pass rate                           as the interface document, section 9
   idle standard-cell power            at most 15% of sustained search, with no search
                                       queued and capture off
   static IR drop                      3% per core rail, 2% at the top and 1% in the
                                       partition
   DC electromigration                 within the technology LEF
   core utilization                    52% at RTL freeze
   routing layers                      signals on Metal1 to Metal5, power on Metal5,
                                       TopMetal1 and TopMetal2
   ==================================  ====================================================

Figures that rest on the converter abstract or on a typical-only memory model
are estimates and are marked so in the results table.
