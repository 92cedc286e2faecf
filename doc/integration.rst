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
SRAMs at ss_100C_1v60 with 5% derates, on the extracted layout of run 18.

=============  ================  ==========================================
Clock          Period            Latency, slow corner (derated)
=============  ================  ==========================================
``core_clk``   12.5 ns (func),   2.835 to 3.387 ns (skew 0.552 ns)
               50 ns (shift)
``laneN_clk``  25 ns             0.857 to 1.401 ns, each lane within 0.259 ns
``ring_clk``   100 ns            1.393 to 1.548 ns
=============  ================  ==========================================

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

Views
=====

``make views`` builds every view from the finished database into
``build/views/``. The text views are also kept in ``views/``, where the
sign-off proves them equal to a rebuild, and ``make copy-views`` brings a new
build into that folder.

==============================================  =====================================
File                                            Content and source
==============================================  =====================================
``oqpsk_analyzer.gds``                          layout with the kit's cell and SRAM
                                                layouts merged in, from the finish stage
``oqpsk_analyzer.lef`` (committed)              abstract: outline, pins, met5 straps as
                                                VPWR and VGND pins, obstructions on
                                                li1 to met4
``oqpsk_analyzer_CORNER.lib`` (committed)       timing model of ``func`` at
                                                ss_100C_1v60, tt_025C_1v80 and
                                                ff_n40C_1v95, one session per corner
``oqpsk_analyzer_MODE.sdc`` (committed)         port constraints of ``func`` and
                                                ``shift``, with the block's clock
                                                arrival at each corner
``oqpsk_analyzer.pins`` (committed)             pin order by edge, with layer and
                                                position
``oqpsk_analyzer.v``                            netlist without supplies, taps, decap
                                                and fill
``oqpsk_analyzer_power.v``                      netlist with supplies and every cell
``oqpsk_analyzer_CORNER.spef``                  parasitics: maximum, nominal and minimum
                                                rules for ss, tt and ff
==============================================  =====================================

The constraints name ports only. Set ``view_corner`` before reading them,
because each port delay is the budget plus the block's clock arrival at that
corner. The timing models carry no derate on their delay arcs, so the 5%
derates in the constraints apply to them. The SRAMs have typical timing
views only, so every path through an SRAM in these models is an estimate.
