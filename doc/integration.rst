==================
Integration notes
==================

``oqpsk_analyzer`` is delivered as one flat hard macro for the chip's top
level in sky130hd. It sits between the PHY on its north side and the
measurement processor on its south side, and the register ring and the test
ports enter from the west. Every figure here comes from the finished layout
of release 1.3 (run 89, from the flow and RTL of commit 8088e27) and its
sign-off, unless another run is named.

Outline
=======

==================  ===============================================
Die                 5290.40 x 1058.08 um (5.000:1), 5.598 mm2
Core                5269.76 x 1036.32 um, from (10.12, 10.88) um
Origin              lower-left corner of the die at (0, 0)
Orientation         N (unrotated), north edge towards the PHY
Block layers        met1 to met4, blocked over the whole die
met5                the block's supply straps, and the chip grid
==================  ===============================================

The outline was fixed at RTL freeze from the synthesized cell count at 45%
starting utilization. The block must be placed in orientation N, because
the pin sides and the strap positions below assume it.

Pins
====

Every signal pin is one shape on the die edge. North and south pins are met2
shapes of 0.14 x 0.485 um, and west pins are met3 shapes of 0.80 x 0.30 um.
Positions are pin centres along the edge, in um from the die's lower-left
corner. The east edge has no signal pins.

The table below is generated from the finished DEF by
``tclsh scripts/pin_table.tcl build/finish/oqpsk_analyzer.def`` and lists
the pins in the order of the pin order view (``views/oqpsk_analyzer.pins``),
with the bits of a bus on one row.

======  =====  ======================  ==================  =====
Edge    Layer  Pins                    Position (um)       Pitch
======  =====  ======================  ==================  =====
North   met2   ``lane0_clk``           680.57
North   met2   ``lane0_rst_n``         681.49
North   met2   ``lane0_ctrl``          682.41
North   met2   ``lane0_valid``         683.33
North   met2   ``lane0_data[7:0]``     684.25 to 690.69    0.92
North   met2   ``lane1_clk``           1954.77
North   met2   ``lane1_rst_n``         1955.69
North   met2   ``lane1_ctrl``          1956.61
North   met2   ``lane1_valid``         1957.53
North   met2   ``lane1_data[7:0]``     1958.45 to 1964.89  0.92
North   met2   ``core_clk``            2641.09
North   met2   ``lane2_clk``           3276.81
North   met2   ``lane2_rst_n``         3277.73
North   met2   ``lane2_ctrl``          3278.65
North   met2   ``lane2_valid``         3279.57
North   met2   ``lane2_data[7:0]``     3280.49 to 3286.93  0.92
North   met2   ``lane3_clk``           4599.77
North   met2   ``lane3_rst_n``         4600.69
North   met2   ``lane3_ctrl``          4601.61
North   met2   ``lane3_valid``         4602.53
North   met2   ``lane3_data[7:0]``     4603.45 to 4609.89  0.92
South   met2   ``result_data[31:0]``   2994.37 to 3022.89  0.92
South   met2   ``result_valid``        3023.81
South   met2   ``result_last``         3024.73
South   met2   ``result_ready``        3025.65
South   met2   ``trigger``             3026.57
West    met3   ``scan_out[0:15]``      513.06 to 533.46    1.36
West    met3   ``scan_in[0:15]``       534.82 to 555.22    1.36
West    met3   ``ring_out_data[0:7]``  813.62 to 823.14    1.36
West    met3   ``ring_out_valid``      824.50
West    met3   ``ring_in_data[0:7]``   825.86 to 835.38    1.36
West    met3   ``ring_in_valid``       836.74
West    met3   ``ring_rst_n``          838.10
West    met3   ``ring_clk``            839.46
West    met3   ``scan_en``             931.94
West    met3   ``test_mode``           933.30
West    met3   ``core_rst_n``          934.66
======  =====  ======================  ==================  =====

Each lane's twelve pins lie in a 60 um window centred at (2N + 1)/8 of the
die width, facing its PHY slice, and the lane's receive buffer is placed
under them. The lane clock enters beside its own data, so the lane's clock
tree and input paths stay local. ``core_clk`` enters at the north centre.

Power
=====

The block's supply pins are its met5 straps. They run the full width of the
die, from the west edge to the east edge, and current enters them only at
those two ends.

=======  =====  =======  ==========================  =====
Net      Layer  Width    Centres (um from the die's  Count
                         lower edge)
=======  =====  =======  ==========================  =====
VGND     met5   16.0 um  55.88 + 180 k, k = 0 to 5   6
VPWR     met5   16.0 um  145.88 + 180 k, k = 0 to 5  6
=======  =====  =======  ==========================  =====

The chip's met5 grid must continue the straps at the same width, pitch and
centres, so that each strap is fed at both its west and east ends. The flow
sets the straps at 16.0 um width and the chip grid's 180 um pitch, with the
first VGND strap 45.0 um above the core's lower edge. Below them, met4 straps
of 1.6 um at a 27.6 um pitch (13.8 um offset) and 0.48 um met1 rails carry
the current to the cells, and the SRAM rings join the met5 straps that cross
them on their met4 west and east edges.

The sign-off drop analysis of run 89 places ideal sources at both ends of
every strap and takes 6 mW in each SRAM.

=======  ==============  ==================  ======================
Rail     Limit, chip     Block, strap ends   Left for the chip grid
         and block       to cells (run 89)   up to the strap ends
=======  ==============  ==================  ======================
VPWR     2%              0.64%               1.36%
VGND     2%              0.45%               1.55%
=======  ==============  ==================  ======================

The two drops add, so the chip grid's own static drop up to the strap ends
must stay within the last column. The SRAM current in the block's figure
rests on the specification's 6 mW per SRAM, not on an SRAM power view, and
is an estimate.

Power budget
============

The sign-off's power of run 89 is 103.76 mW at tt_025C_1v80 on the bench's
workload run, against 104.04 mW in release 1.2.1 (run 79) and 104.03 mW in
release 1.2 (run 57). The chip's budget can take the block at that figure,
with the SRAM share as an estimate.

=====================================  ===========  ===========
Group (mW)                             Release 1.3  Release 1.2
                                       (run 89)     (run 57)
=====================================  ===========  ===========
SRAMs, specification's 6 mW each       42.00        42.00
SRAMs, Liberty                         8.86         8.86
Registers                              23.29        23.39
Clock network                          19.23        19.59
Logic, repair and test cells           10.38        10.19
Spare cells                            0.00         0.00
Total                                  103.76       104.03
=====================================  ===========  ===========

The groups are those of ``make power-groups`` on the sign-off's own table of
each run. The 1,242 spare cells hold their inputs at their tie levels and
switch nothing, and their leakage in that table is 5.4 nW in all, so they
read 0.00 mW.

The workload run links up, configures the block over the ring and acquires
the loop before it runs the symbol store, a measurement and a capture
together and reads them out, so it does not stand for the block's measuring
mode. Registers behind a clock gate draw less while their unit idles, so a
block left measuring, with the measurement clock open nearly all the time,
draws more than this figure.

Clocks
======

Each clock pin drives the block's own tree, so the chip delivers each clock
at its pin only. The clocks are asynchronous to one another, and no skew
between them needs to be kept in the chip.

=============  ==================  =======================  ===============
Clock          Period              Setup uncertainty        Target
=============  ==================  =======================  ===============
``core_clk``   12.5 ns (func),     0.375 ns (func),         skew 0.6 ns,
               50 ns (shift)       1.5 ns (shift)           insertion 3.5 ns
``laneN_clk``  25 ns               0.75 ns                  skew 0.5 ns,
                                                            insertion 3.0 ns
``ring_clk``   100 ns              3.0 ns
=============  ==================  =======================  ===============

Hold uncertainty is 50 ps on every clock. Latencies run from the clock pin to
the clock pins of the registers and SRAMs, on the extracted layout. The
slow corner (ss_100C_1v60) uses the kit's maximum RC rules and the
fast corner (ff_n40C_1v95) its minimum rules. Derated figures carry the 5%
early and late derates, so their skew includes the derates' difference, and
underated figures leave them out. In ``shift`` the lane and ring registers
are ``core_clk`` sinks through the clock muxes.

=============  =====  ======  ================  =====  ================  =====
Clock          Mode   Corner  Latency, derated  Skew   Latency,          Skew
                              (ns)                     underated (ns)
=============  =====  ======  ================  =====  ================  =====
``core_clk``   func   slow    2.626 to 3.185    0.559  2.764 to 3.033    0.269
``core_clk``   func   fast    0.953 to 1.207    0.253  1.004 to 1.149    0.146
``core_clk``   shift  slow    2.626 to 3.185    0.559  2.764 to 3.033    0.269
``core_clk``   shift  fast    0.953 to 1.207    0.253  1.004 to 1.149    0.146
``lane0_clk``  func   slow    1.046 to 1.170    0.123  1.101 to 1.114    0.013
``lane0_clk``  func   fast    0.381 to 0.426    0.045  0.401 to 0.406    0.005
``lane1_clk``  func   slow    1.092 to 1.218    0.126  1.149 to 1.160    0.011
``lane1_clk``  func   fast    0.391 to 0.439    0.048  0.412 to 0.418    0.006
``lane2_clk``  func   slow    1.209 to 1.440    0.232  1.272 to 1.372    0.099
``lane2_clk``  func   fast    0.421 to 0.507    0.086  0.443 to 0.483    0.039
``lane3_clk``  func   slow    1.379 to 1.561    0.182  1.452 to 1.487    0.035
``lane3_clk``  func   fast    0.488 to 0.551    0.063  0.513 to 0.525    0.011
``ring_clk``   func   slow    1.668 to 1.850    0.181  1.756 to 1.762    0.005
``ring_clk``   func   fast    0.593 to 0.659    0.066  0.624 to 0.627    0.003
=============  =====  ======  ================  =====  ================  =====

These are the ``finish: extracted clock`` and ``finish: underated clock``
lines of the finish stage's log of run 89. The project's clock report reads
the same parasitics and counts each SRAM clock pin at both edges, which gives
``core_clk`` 2.626 to 3.185 ns (skew 0.559 ns) in both ``func`` and
``shift``, within the 3.5 ns and 0.6 ns targets.

Port budgets
============

External delays count from the clock edge at the port's registers, taken at
the register nearest the mean arrival. On the chip side a budget therefore
starts at the pin's clock edge plus the block's mean latency from the table
above (about 2.91 ns for ``core_clk`` and 1.11 to 1.47 ns for the lane clocks
at the slow corner in run 89). Every minimum delay is 0. Inputs are driven by
sky130_fd_sc_hd__buf_4 and outputs load 10 fF. The constraints of both modes
and the kit's cells hold every transition to 1.5 ns, and the SRAM address and
mask pins are held to 0.75 ns (see SRAM models).

=========================================  ==============  ========  ======  =======
Ports                                      Clock           Mode      Input   Output
=========================================  ==============  ========  ======  =======
``laneN_data``, ``laneN_ctrl``,            ``laneN_clk``   func      11.0
``laneN_valid``
``result_ready``, ``trigger``              ``core_clk``    func      5.0
``result_data``, ``result_valid``,         ``core_clk``    func              5.0
``result_last``
``ring_in_data``, ``ring_in_valid``        ``ring_clk``    func      50.0
``ring_out_data``, ``ring_out_valid``      ``ring_clk``    func              50.0
``scan_in[n]``, ``scan_out[n]``            chain n's       func      5.0     5.0
                                           clock
every data, reset and scan port            ``core_clk``    shift     20.0    20.0
=========================================  ==============  ========  ======  =======

Delays are in ns. Chains 0 to 3 run on the lane clocks of lanes 0 to 3, chain
4 on ``ring_clk`` and chains 5 to 15 on ``core_clk``. The reset pins have no
clock. Only their paths from the pin to the synchronizers are bounded, at
8.0 ns, and they have no hold relation. ``test_mode`` and ``scan_en`` are
static in each mode.

Resets
======

``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n`` and ``ring_rst_n`` are
active low. Each is asserted asynchronously and released through a two-flop
reset synchronizer after two edges of its own domain's clock, so the chip may
drive them from any clock. The interface specification gives what a reset of
each domain alone does at the ports.

Core ready rises 32 ``core_clk`` cycles after a core reset is released (the
34th edge after ``core_rst_n`` rises), and frames for the block end with
status ``8'h02`` until a few ring edges after that. The interface
specification (section Resets) gives the first ring edge at which a frame is
served.

The specification sets no order between the reset pins. A lane buffer
restarts only once both of its sides are out of reset, so the order that
matters is that of the resets and the alignment sequence.

#. ``core_rst_n``, ``ring_rst_n`` and the four lane resets are released, in
   any order.
#. The transmitter sends the alignment sequence on all four lanes, starting
   on the same word on every lane and no earlier than 4 lane clock cycles
   after the last of ``core_rst_n`` and the lane resets rises. The sequence
   is at least four multiframes of 32 words (31 K28.0 fillers, then the
   K28.3 marker), followed by samples without gaps. No control word may
   follow until the next sequence.
#. The host loads the coefficient bank and the reference taps through the
   ring after every core reset, and clears EVENTS once STATUS[0] (aligned)
   is set.

The transmitter sends the sequence again after every lane reset and every
core reset, and whenever the host asks for it after EVENTS[0] (realign
needed). A lane reset pulse of 15 ns or more is seen as a reset. A pulse
shorter than one core period can be missed, and the lane then reports a fault
(EVENTS[4+N]) and recovers in full.

Test mode and scan
==================

``test_mode`` and ``scan_en`` must be held at 0 in functional use. In
``shift`` both are 1, and the tester shifts every chain from ``core_clk`` at
20 MHz. The lane and ring clock muxes then pass ``core_clk``, every
``reset_sync`` passes ``core_rst_n`` straight through, and the lane reset pins
have no effect. ``scan_en`` opens every clock gate.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths below are
the stitch lines of the placement log, and the floorplan check traces the
same chains on the finished layout.

=========  ============  ==========
Chains     Domain        Flops each
=========  ============  ==========
0 to 3     lanes 0 to 3  212
4          ring          93
5 to 14    core          737
15         core          732
=========  ============  ==========

The chains hold all 9,043 flops, so a full load takes 737 shifts, 36.85 us
at 50 ns. Patterns and the chain list made for an earlier release do not fit
release 1.3 and must be made again. The RTL ties ``scan_out`` low and the
layout stitches the chains.

SRAM models
===========

The seven SRAMs are the kit's sky130_sram_2kbyte_1rw1r_32x512_8 (six) and
sky130_sram_1kbyte_1rw1r_8x1024_8 (one). The block is built and signed off
with run-time copies of their views, which differ from the kit's in three
ways.

* Timing is typical only (1.8 V, 25 C), because the kit has no other view.
  Every path through an SRAM, in the block's sign-off and in the delivered
  timing models, is an estimate. The SDC gives the SRAMs twice the cells'
  derate, 10% early and late.
* The Liberty copy raises the transition limit on the address and mask pins
  from 0.04 ns, which no cell of the kit meets and at which the setup and
  hold tables stop, to 0.75 ns. The layout and the sign-off both read the
  copy, so both hold those pins to 0.75 ns. The constraints cannot, because
  the timer takes no slew limit on a pin from an SDC.
* The LEF copy gives every SRAM input pin an antenna gate area of 0.06 um2,
  where the kit's LEF gives none. Its basis is stated under SRAM views
  below.

SRAM views
==========

The Makefile makes the copies from the kit's files, and takes the Liberty
copy's limit from ``SRAM_PIN_SLEW``. Without a gate area on an SRAM input
pin the antenna checks would pass any wire on it, so the LEF copy's area must
bound the real one.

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

Each timing model is written in a session of its own, with only that
corner's library and parasitics loaded, and from constraints without the
input driving cells, so that no arc carries the driver that the block's own
sign-off assumes.

The constraints name ports only. Set ``view_corner`` before reading them,
because each port delay is the budget plus the block's clock arrival at that
corner. The timing models carry no derate on their delay arcs, so the 5%
derates in the constraints apply to them. The SRAMs have typical timing
views only, so every path through an SRAM in these models is an estimate.

Metal-only ECO
==============

The layout carries clusters of spare cells (see Spare cells), and a fix that
fits on them changes metal and vias only. Every cell keeps its master, place
and orientation (fill, taps, decap and unused spares too), so the base masks
of the released block stay valid, and the pins and outline stay as they are.

Inputs
------

``make metal-eco`` reads these variables:

===============  ===========================================  ===================================
Variable         Content                                      Default
===============  ===========================================  ===================================
``ECO_BASE``     finished database of the released layout,    ``build/finish/oqpsk_analyzer.odb``
                 with its DEF beside it
``ECO_CHANGE``   change script                                none
``ECO_PATCHES``  RTL, bench and model changes, applied to a   none
                 copy of the sources in ``ECO_BUILD/source``
``ECO_BUILD``    build folder of the ECO                      ``build/metal_eco``
``ECO_SYNTH``    netlist that synthesis makes of the changed  ``ECO_BUILD/resynth/synth/``
                 RTL, for the sign-off                        ``oqpsk_analyzer.v``
``ECO_CHECKS``   sign-off checks to run, all when empty       empty
===============  ===========================================  ===================================

``make metal-eco`` stops without a change script. The scripts and patches
in ``eco/`` (release 1.2.1's change and the revision and spare trials) name
cells and nets of release 1.2's netlist, so they apply to release 1.2's
layout only and run at commit e43eec1.

The change script is Tcl and uses these commands. A function is the cell's
name without the kit prefix and drive strength (``nand2``, ``a21oi``, and
``sdfrtp`` for the spare flops), and a spare is free while all of its outputs
are open.

=====================================  ============================================================
Command                                Effect
=====================================  ============================================================
``change_gate INSTANCE [FUNCTION]``    moves the gate's function, or another one with the same
                                       pins, onto the nearest free spare, with the gate's
                                       connections
``add_gate FUNCTION {PIN NET ...}``    puts a new gate on the free spare of that function nearest
                                       to the pins already on its nets, and returns its name
``connect_pin INSTANCE PIN NET``       moves one pin onto a net, made if it does not exist, or
                                       leaves the pin open when the name is empty
``add_flop D_NET Q_NET RESET_LIKE``    puts a new register on the nearest free spare flop, clocked
                                       from the core clock leaf with the nearest sink (buffers and
                                       inverters only back to ``core_clk``), reset from the reset
                                       net of the nearest register matching ``RESET_LIKE``, and
                                       stitched into the scan chain right after the nearest
                                       chained flop of that leaf
``set_site {NET ...}``                 takes every later new cell from the spares nearest the
                                       centre of the pins on these nets, so a change stays in one
                                       cluster
``expect_driver NET INSTANCE``         stops the change unless the base's net is driven by that
                                       cell, so a script is applied only to the base it was written
                                       for
=====================================  ============================================================

A gate that ``change_gate`` replaces stays where it is with its inputs on
their nets, and only its outputs are left open. No input then floats, and a
replaced flop's old copy keeps its load on the clock leaf that the tree was
balanced for. The old cell still switches and still loads its input nets, so
it costs a little power. Inputs of a spare that the change leaves out stay on
their cluster's tie nets.

Procedure
---------

``make metal-eco-release`` runs the whole ECO from the base's finished
layout, which make builds first when it is missing::

    make metal-eco-source     # ECO_BUILD/source: rtl, tb, spec, design.json, patched
    make metal-eco-synth      # ECO_SYNTH from the patched RTL
    make metal-eco            # the change by metal, finish, GDS and views
    make metal-eco-checks     # the project's layout checks with the spare map
    make metal-eco-paths      # worst setup and hold paths through every changed net
    make metal-eco-signoff    # the sign-off of the ECO against the base's DEF

Each step takes ``ECO_CHANGE``, ``ECO_PATCHES`` and ``ECO_BUILD`` as above.
``make metal-eco-copy-views`` brings the ECO's text views into ``views/``.

The stage takes the wires off every net that gained or lost a pin, the spare
clusters' tie nets among them, and routes those nets again. It writes the
nets that it changed to ``changed.txt`` and any other net whose wire differs
afterwards to ``rewired.txt``. It stops on a router violation, a wiring fault
or an antenna violation, because an antenna diode would be a new cell. The
finish stage, the GDS and the views then follow in ``ECO_BUILD``. A fix that
needs more spares of a function than a region has, or a stronger cell than
the spares offer, does not fit and needs a base-layer change.

Spare cells are of drive strength 1 (the inverters and buffers 2), and a
moved gate drives a longer wire from its spare to its loads. A net across the
whole reach of a cluster, about 50 fF, is more than ``xor2_1``, ``xnor2_1``,
``a21oi_1``, ``o21ai_1`` and ``nor2_1`` allow, so such a fix puts a ``buf_2``
spare on the long net. A used spare flop takes its clock from the nearest
leaf that drives no clock gate copy, with a ``mux2`` spare as a hold where
the register it replaces had an enable, since a branch on a loaded gate copy
slows every register on it. The sign-off's slack, clocks and electrical
checks must therefore pass on the ECO's own layout.

What the sign-off checks
------------------------

``make metal-eco-signoff`` runs the sign-off with
``signoff/oqpsk_analyzer_eco.toml``, which includes the locked limits as the
main configuration does, and reads the ECO build's DEF and GDS.

- ``frozen`` compares the ECO's DEF with the base's DEF. It must find the same
  cells in the same places (``base_layers``), the same pin shapes and the
  same outline. Wires and vias may differ.
- ``equiv`` proves the ECO's netlist equal to ``ECO_SYNTH``, register by
  register, and ``rtl`` compares it with the patched RTL in
  ``ECO_BUILD/source``. The bench, gate-level simulation, coverage and
  mutants also run on that copy, with its bench.
- Every other check is that of the release, on the ECO's layout.

A released ECO brings the text views of ``ECO_BUILD/views`` into ``views/``,
as any new layout does.

Spare map and the project's checks
----------------------------------

The stage writes ``spares_used.txt`` beside its database, a map of what the
change did to the cells. Its first line says that ``make metal-eco`` made it,
and lines starting with ``#`` are comments. Every other line is one of:

=========================================  ====================================
Line                                       Meaning
=========================================  ====================================
``used SPARE MASTER CELL``                 a spare that drives a net and did
                                           not in the base, with the cell whose
                                           function it took
``used SPARE MASTER new``                  the same for a new gate (``add_gate``
                                           or ``connect_pin``)
``left CELL MASTER``                       a cell that drove a net in the base
                                           and has every output open now
=========================================  ====================================

A cell with one output moved and another still loaded, such as a revision tie
cell after a metal revision, is neither used nor left.

``make metal-eco-checks`` runs the project's checks that read a layout on the
ECO's finished layout with this map: scan shift, clocks, Gray, spares, reset
paths and the floorplan check. The chains are those of the base, so the scan
shift takes its chain lengths from the base build's placement log
(``ECO_STITCH_LOG``, by default ``place/place.log`` beside the base's
``finish`` folder). The four-state, deskew and carrier checks read the RTL
only and are not part of it. With the map the checks read the layout as
follows.

- A used spare may drive loads. A used spare flop must have its scan input,
  scan enable, clock and output off the tie nets, and it must be on a chain.
  The scan shift on the ECO's netlist shows that every chain is whole.
- A left cell may have open outputs and stay clocked. A left flop is not
  counted among the unstitched flops, and the scan and floorplan checks
  report it by name. A flop with an open output that the map does not list
  fails both.
- The spare check holds the map against the layout. A listed spare must drive
  a load, an unlisted one keeps every rule of a free spare, and every cell
  besides the spares whose outputs all drive nothing must be a left cell of
  the map.
- The spare check counts used and free spares and lists the used ones and the
  left cells. Its reach is measured over clusters that still hold a free flop
  and eight free gates, to the centre of their free cells, and from every
  register that works (a used spare flop counts, a left flop does not), with
  the same 250 um limit. This is the reach of the next fix, so a layout whose
  ECOs have used up a region fails the check.
- The Gray check reads a used spare by the name of the flop it replaced, so a
  moved pointer bit is still found, and it leaves the left flop out.
- The clock and reset checks take every register by its pins and need no map.
  A left flop still loads its clock leaf and is counted among the sinks.

The constraints select each synchronizer's first stage by name. A first
stage moved onto a spare loses its crossing bound and its hold exception,
and the Gray check fails it for want of a bound (run 70), so such a fix
needs the constraints changed as well. A new flop (``used ... new``) is
traced by the scan check from its scan input back to a ``scan_in`` port and
along that chain to its ``scan_out``, and the chain's length is the base's
placement log's figure plus one for each new flop on it. The check fails a
new flop on no chain, a chain that branches or ends early, a length that
differs from that sum, and a chain over 1,000 flops. The floorplan check gives
each new flop's chain and index and fails one that is on no chain.

``make metal-eco-check-faults`` makes faulty maps and layouts from an ECO
build and runs each case that the build's map allows: a used or left gate, a
replaced flop (``eco/spare_trial.tcl``), and new flops
(``eco/carrier_lock_lost.tcl``, where the flop after the new ones is put back
on the net before them, and stitch logs that take the chain over 1,000 flops
or one flop off). A case that the map cannot give is printed as NOT RUN with
its reason. The Gray case needs an ECO that moves a Gray pointer bit
(``tests/eco/gray_bit.tcl`` in ``ECO_GRAY_BUILD``), and each case that runs
must fail.

Spare cells
===========

The layout carries 1,242 spare cells in 69 clusters for metal-only fixes,
fixed in place. Every input is tied within its cluster, every output is open,
and the spare flops' clock pins are tied low, so they switch nothing and no
clock tree reaches them. Instances are named ``spare_cNN_FUNCTION_K``.

=================  =====  ==========================
Function, cell     Count  Per cluster
=================  =====  ==========================
flop, sdfrtp_1     138    2
fa, fa_1           69     1
mux2, mux2_1       69     1
xor2, xor2_1       69     1
xnor2, xnor2_1     69     1
a22oi, a22oi_1     69     1
a21oi, a21oi_1     69     1
o21ai, o21ai_1     69     1
nand2, nand2_1     138    2
nor2, nor2_1       138    2
buf, buf_2         69     1
inv, inv_2         138    2
tie, conb_1        138    2
=================  =====  ==========================

By quarter of the core's width from the west edge, the clusters hold 198,
396, 414 and 234 cells (x = 10 to 1,328, 1,328 to 2,645, 2,645 to 3,962 and
3,962 to 5,280 um), which follows the registers. Every register lies within
250 um of a cluster with a flop and eight gates (234.0 um at worst, from
``u_farrow_q.window[0][15]`` to cluster 26, ``make check-spares`` on run
89). Release 1.3 has no metal-only change, so all 1,242 spare cells are
free.

Revision field
==============

ID reads 0x0A5B0200 in release 1.3, base release 2 at metal revision 0.
Releases 1.1 and 1.2 read 0x0A5B0100, and release 1.2.1, metal revision 1
on the base layers of release 1.2, read 0x0A5B0101. Bits [7:0], the metal
revision, come from the cells ``u_regs.g_revision[0].u_tie`` to
``u_regs.g_revision[7].u_tie``, one ``conb_1`` a bit, whose ``LO`` or ``HI``
output drives the bit. A metal revision moves a bit's net from one output to
the other and changes only bits [7:0]. Bits [31:16] (device) and [15:8]
(base release) change only with the base layers. The interface specification
gives the fields.

A metal revision is an ECO like any other. ``ID_VALUE`` in the RTL package
is changed and synthesized, ``make metal-eco`` takes a change script that
moves the bit's loads from one output of its tie cell to the other, and
``make metal-eco-signoff`` runs with the changed netlist from a tree with the
changed RTL. On release 1.2's layout the trial of ``eco/revision_flip.tcl``
(run 64), which moves bit 0 from LO to HI, moved one load, routed two nets
again, used no spare, and passed frozen, equiv, rtl, slack, clocks,
electrical, drc, lvs and antenna with the base's setup and hold.
Judged against the unchanged RTL, the same layout fails equiv and rtl (run
65).

Changes in release 1.3, against release 1.2.1
=============================================

Release 1.3 is a new layout on base layers of its own. Its RTL holds release
1.2.1's carrier lock lost event and the fixes below. The outline, the pins
(position, layer, shape and order), the SRAM placement, the supply straps and
the spare cluster plan are release 1.2's, as in release 1.2.1.

* ID reads ``0x0A5B0200``. EVENTS[10], carrier lock lost, is now in the RTL
  and keeps release 1.2.1's rules.
* The behaviour at the ports changes as follows, each as the interface
  specification gives it.

  - Readout: when a unit starts again while its record is sent, the word on
    ``result_data`` at the start edge leaves as it stands, and every later
    payload word of an SRAM record is 0 up to ``result_last``, also once the
    unit is done again. The interface specification now states that the
    first three later words of the sums record may still carry old sums
    (section Result stream).
  - Measurement: a start drops the pairs still in the pipeline, and the sums
    begin with the first label-0 pair among the fifth and sixth pairs after
    the start. A count of 0 sets ``done`` in the tenth core cycle, and
    ``done`` stays set through readouts until the next start (sections
    Fields and Units started by the host).
  - Capture: the first sample written is the first presented in or after the
    arm cycle, and with P = 0 a soft trigger written with arm is accepted in
    the arm cycle (section Units started by the host).
  - Timing loop: the TIMING step is held to 0.5 to 1.0 (``0x2000`` to
    ``0x4000``) in place of 0.5 to 2.0. TIMING reads back as written, and a
    step outside that range acts as the nearer limit (section Fields).
  - Despreader: it syncs on a packet's preamble and SFD and never on
    payload, and despread symbols begin with the symbol after the SFD
    (section Fields).
  - Ring answer: core ready rises at the 34th ``core_clk`` edge after
    ``core_rst_n`` rises in place of the fifth, so the first frame served
    after a core reset comes four ring edges later. An access that the core
    performed before a core reset may end with its own answer (sections
    Resets and Requests that meet).

* The LEF differs from release 1.2.1's only in the pins' antenna figures, and
  the pin order view is unchanged. The timing models keep their pins and
  arcs with the new layout's delays. The constraints differ only in the clock
  arrivals, which at ss_100C_1v60 are as follows (early to late, in ns).

  =============  ==============  ==============
  Clock          Release 1.3     Release 1.2.1
  =============  ==============  ==============
  ``core_clk``   2.737 to 3.025  2.817 to 3.114
  ``lane0_clk``  1.053 to 1.164  1.088 to 1.203
  ``lane1_clk``  1.098 to 1.214  1.187 to 1.312
  ``lane2_clk``  1.232 to 1.361  1.345 to 1.487
  ``lane3_clk``  1.393 to 1.540  1.377 to 1.522
  ``ring_clk``   1.671 to 1.846  1.743 to 1.926
  =============  ==============  ==============

* The scan chains are stitched afresh (see Test mode and scan), so patterns
  must be made again.
* Every spare cell is free.

The figures of release 1.3 against those of release 1.2.1, which come from
its ECO build (runs 77 to 79):

====================================  ==================  ==================
Figure                                Release 1.3         Release 1.2.1
                                      (run 89)
====================================  ==================  ==================
Setup, both modes                     +0.740 ns           +0.718 ns
Hold, both modes                      +0.155 ns           +0.142 ns
Worst reset path (own check)          +3.062 ns           +3.124 ns
``core_clk`` latency, slow corner     2.626 to 3.185 ns   2.724 to 3.223 ns
``core_clk`` skew, slow corner        0.559 ns            0.499 ns
Power                                 103.76 mW           104.04 mW
IR drop, VPWR / VGND                  0.64% / 0.45%       0.65% / 0.45%
Cells after layout                    54,989              54,626
====================================  ==================  ==================

The changes of releases 1.1 to 1.2.1, each against the release before,
stand in these notes at release 1.2.1's commit d8dfaa8.

Open items
==========

Release 1.3's ``make signoff`` from a clean checkout of 2bd29ef gave
SIGNOFF PASS with 32 checks, with the project's own checks at 8 of 8 and the
floorplan check at 18 of 18 (run 90), and the release bars on the same
layout gave SIGNOFF PASS with 32 checks (run 91). Release 1.0's sign-off of
run 25 gave SIGNOFF PASS, and so did release 1.1's of run 51, release 1.2's
of run 63 and release 1.2.1's of run 80, each with the release bars as well.
These items stand.

* A metal-only fix is judged by the ECO's own sign-off and by ``make
  metal-eco-checks``. A synchronizer's first stage moved onto a spare is not
  covered, because the constraints select it by name (see Spare map and the
  project's checks). The clock and reset checks count a left flop, whose
  outputs are open, as a clock sink.
* The ECO stage takes a change script written by hand, and equiv and rtl
  prove it against the changed RTL. A patch derived from the changed RTL's
  netlist is not made.
* Every figure that rests on an SRAM view (timing through the SRAMs, SRAM
  power in the drop and power figures) is an estimate, because the kit has
  typical SRAM views only.
* The thinnest hold margin is 155 ps at ff_n40C_1v95 in ``shift``, from a
  Gray bit (``u_lane3.write_gray[4]``) into lane 3's write pointer
  synchronizer.
* ``make compare-views`` checked the timing models against the block's own
  timing for releases 1.0 and 1.1 (runs 23 and 47), not for release 1.3's
  models. No chip-level tool has read the LEF or the constraints.
