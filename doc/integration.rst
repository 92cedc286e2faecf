==================
Integration notes
==================

The block is delivered as one flat hard macro, ``oqpsk_analyzer``, for the
chip's top level in sky130hd. It sits between the PHY on its north side and
the measurement processor on its south side, with the register ring entering
from the west. These notes give what the chip team needs to place, supply,
route and time it. Figures name the run that produced them (see runs/).

Outline
=======

==================  ==========================================
Die                 5290.40 x 1058.08 um (5.000:1), 5.598 mm2
Core                5269.76 x 1036.32 um, 10.3 um inside the die
Origin              lower-left corner of the die at (0, 0)
Orientation         north edge towards the PHY
Routing layers      met1 to met4 inside the block
met5                supply straps only (below)
==================  ==========================================

The outline was fixed at RTL freeze from the measured cell count at 45%
starting utilization. The abstract blocks met1 to met4 over the whole die, so
the chip routes over the block only on met5, between the straps.

Pins
====

Every signal pin lies on the die edge, 0.40 um deep into the die. The full
list, edge by edge in order, is the pin order file among the views.

======  =====  =============================================  ===================
Edge    Layer  Pins                                           Position (um)
======  =====  =============================================  ===================
North   met2   ``lane0_*``: clock, reset, ctrl, valid, data    x 680.6 to 690.7
North   met2   ``lane1_*``                                    x 1957.5 to 1967.7
North   met2   ``core_clk``                                   x 2641.1
North   met2   ``lane2_*``                                    x 3276.8 to 3286.9
North   met2   ``lane3_*``                                    x 4599.8 to 4609.9
South   met2   ``result_*``, ``trigger``                      x 3001.7 to 3033.9
West    met3   ``scan_out[15:0]``, ``scan_in[15:0]``          y 507.6 to 549.8
West    met3   ``ring_*``                                     y 786.4 to 812.3
West    met3   ``scan_en``, ``test_mode``, ``core_rst_n``     y 921.1 to 923.8
======  =====  =============================================  ===================

Each lane's pins face its PHY slice, 1,318.6 um apart, and the lane's
receive buffer stands under them. The lane clock enters beside its own data,
so the lane's clock tree and input paths stay local.

Power
=====

The block's supply pins are its met5 straps, which run the full width of the
die and end on the west and east edges. The chip grid must feed each strap at
both ends, where the sign-off drop analysis puts its sources.

=======  ==========  =========  ==============================  =====
Net      Layer       Width      Centres (um, from the die's     Count
                                lower edge)
=======  ==========  =========  ==============================  =====
VGND     met5        16.0 um    55.88 + 180 k, k = 0 to 5       6
VPWR     met5        16.0 um    145.88 + 180 k, k = 0 to 5      6
=======  ==========  =========  ==============================  =====

The 180 um pitch is the chip grid's. Below the straps, met4 straps of 1.6 um
every 27.6 um and the met1 rails carry the current to the cells, and the
SRAMs' rings meet the met5 straps that cross them. The static drop inside the
block, with ideal supplies at the strap ends and 6 mW per SRAM, is 0.74% on
VPWR and 0.63% on VGND (run 18 sign-off). The chip's own drop up to the strap ends adds to it,
and the two together must stay within 2% per rail.

Clocks
======

Every clock pin drives the block's own tree, and the chip delivers each clock
at its pin. Latencies are from the pin to the clock pins of the registers and
SRAMs at ss_100C_1v60 with 5% derates, on the layout of run 18 with the
parasitics that the finish stage extracts with the kit's maximum RC rules
(clock report of run 22).

=============  ================  ==========================================
Clock          Period            Latency, slow corner (derated)
=============  ================  ==========================================
``core_clk``   12.5 ns (func),   2.932 to 3.517 ns (skew 0.585 ns)
               50 ns (shift)
``laneN_clk``  25 ns             0.867 to 1.416 ns, each lane within 0.260 ns
``ring_clk``   100 ns            1.440 to 1.602 ns
=============  ================  ==========================================

The ``core_clk`` insertion is 17 ps over the specification's 3.5 ns, and the
block is not signed off on it.

The port budgets of the interface specification count from the registers'
mean clock arrival. The delivered SDC files are written after the clock
tree, with propagated clocks, and already hold that reference. In ``shift``
every domain is clocked from ``core_clk`` through the lane and ring clock
muxes, and ``test_mode`` and ``scan_en`` are held by case analysis in each
mode.

Resets
======

``core_rst_n``, ``ring_rst_n`` and ``lane0_rst_n`` to ``lane3_rst_n`` are
asserted asynchronously and released through two-flop synchronizers in each
domain. The chip may drive them from any clock. After a core reset or a lane
reset the transmitter must send the lane alignment sequence, as the
interface specification sets out.

SRAM views
==========

The layout and the sign-off read run-time copies of the kit's SRAM views,
which the Makefile makes from the kit's files with two changes.

- The Liberty loses the 0.04 ns transition limit on the address and mask
  pins, which no cell of the kit meets. The SDC holds those pins to the
  block's 0.75 ns slew limit instead.
- The LEF gets an antenna gate area of 0.06 um2 on every input pin. The
  kit's LEF gives none, and the antenna checks would then pass any wire on
  an SRAM input.

We measured the gate area behind each input pin on the kit's layouts of both
macros with ``make sram-gate-area`` (run 22). The script extracts the nets of
each layout with KLayout, traces each pin from its met3 or met4 label through
the vias, li1 and poly, and sums poly over diffusion on the net. Every input
pin drives two gates, the nfet and pfet of one inverter stage.

===============================  =========  ========================================
Input pins                       Gate area  Gates (W in um, L 0.15 um)
===============================  =========  ========================================
Data, address, mask and select   0.600 um2  D input of an input flop (nfet 1.0,
                                            pfet 3.0)
Clocks ``clk0`` and ``clk1``     0.222 um2  first inverter of the clock driver
                                            (nfet 0.36, pfet 1.12)
===============================  =========  ========================================

The figures agree with the kit's SPICE netlists of the macros. The antenna
ratio divides the wire's side area by the gate area, so a smaller assumed
area gives a larger ratio, and a check that passes with 0.06 um2 also passes
with the real 0.222 um2 or more. The SRAM's own metal on the same net counts
in the real ratio as well, and the LEF does not give it. On each layer the
router keeps the block's metal on a pin within 400 times 0.06 um2 of side
area. With the SRAM's own metal added, the real ratio stays at most 340 of
400 (``clk0`` of the 8x1024 macro, on met3). An assumed area above about
0.093 um2 would no longer bound that pin. The script prints a line for each
pin and fails when the assumed area does not bound every pin. Its summary::

    macro: sky130_sram_2kbyte_1rw1r_32x512_8, 59 input pins, gate area 0.2220 to 0.6000 um2, least at clk0
    macro: sky130_sram_1kbyte_1rw1r_8x1024_8, 34 input pins, gate area 0.2220 to 0.6000 um2, least at clk0
    sram gate area: least 0.2220 um2 at sky130_sram_2kbyte_1rw1r_32x512_8 clk0, assumed 0.06 um2
    sram antenna bound: worst sky130_sram_1kbyte_1rw1r_8x1024_8 clk0 on met3, ratio at most 340 of 400

Views
=====

``make finish views`` builds every view from a clean checkout. All files are
generated and none is committed.

============================================  ======================================
File (under build/)                           Content
============================================  ======================================
``finish/oqpsk_analyzer.gds``                 layout, with the kit's cell and SRAM
                                              layouts merged in
``views/oqpsk_analyzer.lef``                  abstract: outline, pins, met5 straps,
                                              obstructions on met1 to met4
``views/oqpsk_analyzer_ss_100C_1v60.lib``     timing model, slow corner
``views/oqpsk_analyzer_ff_n40C_1v95.lib``     timing model, fast corner
``views/oqpsk_analyzer.v``                    netlist, without fill, decap and taps
``views/oqpsk_analyzer_ss_100C_1v60.spef``    parasitics, maximum rules
``views/oqpsk_analyzer_ff_n40C_1v95.spef``    parasitics, minimum rules
``views/oqpsk_analyzer_func.sdc``             constraints, functional mode
``views/oqpsk_analyzer_shift.sdc``            constraints, scan shift mode
``views/oqpsk_analyzer.pins``                 pin order by edge, with layer and
                                              position
============================================  ======================================

Each timing model is written in a session of its own, with only that
corner's library and parasitics loaded, and from constraints without the
input driving cells, so that no arc carries the driver that the block's own
sign-off assumes. The SRAMs have typical timing views only, so every path
through an SRAM in these models is an estimate.
