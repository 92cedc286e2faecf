==================
Integration notes
==================

``oqpsk_analyzer`` is delivered as one flat hard macro for the chip's top
level in sky130hd. It sits between the PHY on its north side and the
measurement processor on its south side, and the register ring and the test
ports enter from the west. Every figure here comes from the finished layout
of release 1.2 (run 57, commit 38f5a1f, built again from an empty build
folder in run 59) and its sign-off, unless another run is named.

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

The sign-off drop analysis of run 59 places ideal sources at both ends of
every strap and takes 6 mW in each SRAM.

=======  ==============  ==================  ======================
Rail     Limit, chip     Block, strap ends   Left for the chip grid
         and block       to cells (run 59)   up to the strap ends
=======  ==============  ==================  ======================
VPWR     2%              0.65%               1.35%
VGND     2%              0.45%               1.55%
=======  ==============  ==================  ======================

The two drops add, so the chip grid's own static drop up to the strap ends
must stay within the last column. The SRAM current in the block's figure
rests on the specification's 6 mW per SRAM, not on an SRAM power view, and
is an estimate.

Power budget
============

The sign-off's power of run 57 is 104.03 mW at tt_025C_1v80 on the bench's
workload run, against 104.56 mW in release 1.1 and 117.74 mW in release 1.0.
The chip's budget can take the block at that figure, with the SRAM share as
an estimate.

=====================================  ==========  ===========  ===========
Group                                  Power (mW)  Release 1.1  Release 1.0
=====================================  ==========  ===========  ===========
SRAMs, specification's 6 mW each       42.00       42.00        42.00
SRAMs, Liberty                         8.86        8.86         8.86
Registers                              23.39       23.55        30.68
Clock network                          19.59       19.85        21.94
Logic, repair and test cells           10.19       10.31        14.26
Spare cells                            0.00        none         none
Total                                  104.03      104.56       117.74
=====================================  ==========  ===========  ===========

The groups are those of ``make power-groups`` on the sign-off's own table of
run 57. The 1,242 spare cells hold their inputs at their tie levels and
switch nothing, and their leakage in that table is 5.4 nW in all, so they
read 0.00 mW.
About a quarter of the workload run is measurement and read-out, and the rest
is link-up, configuration over the ring and loop acquisition, so it does not
stand for the block's measuring mode (run 27). Registers behind a clock gate
draw less while their unit idles, so a block left measuring, with the
measurement clock open nearly all the time, draws more than this figure.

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
the clock pins of the registers and SRAMs, on the extracted layout of run
57. The slow corner (ss_100C_1v60) uses the kit's maximum RC rules and the
fast corner (ff_n40C_1v95) its minimum rules. Derated figures carry the 5%
early and late derates, so their skew includes the derates' difference, and
underated figures leave them out. In ``shift`` the lane and ring registers
are ``core_clk`` sinks through the clock muxes.

=============  =====  ======  ================  =====  ================  =====
Clock          Mode   Corner  Latency, derated  Skew   Latency,          Skew
                              (ns)                     underated (ns)
=============  =====  ======  ================  =====  ================  =====
``core_clk``   func   slow    2.724 to 3.223    0.499  2.867 to 3.069    0.202
``core_clk``   func   fast    0.987 to 1.221    0.234  1.039 to 1.163    0.124
``core_clk``   shift  slow    2.724 to 3.223    0.499  2.867 to 3.069    0.202
``core_clk``   shift  fast    0.987 to 1.221    0.234  1.039 to 1.163    0.124
``lane0_clk``  func   slow    1.084 to 1.209    0.125  1.141 to 1.152    0.010
``lane0_clk``  func   fast    0.391 to 0.437    0.046  0.412 to 0.416    0.004
``lane1_clk``  func   slow    1.136 to 1.406    0.270  1.196 to 1.339    0.143
``lane1_clk``  func   fast    0.399 to 0.489    0.090  0.420 to 0.466    0.046
``lane2_clk``  func   slow    1.329 to 1.625    0.296  1.399 to 1.547    0.149
``lane2_clk``  func   fast    0.469 to 0.572    0.103  0.493 to 0.545    0.051
``lane3_clk``  func   slow    1.364 to 1.538    0.174  1.436 to 1.465    0.029
``lane3_clk``  func   fast    0.481 to 0.540    0.060  0.506 to 0.515    0.009
``ring_clk``   func   slow    1.738 to 1.933    0.195  1.829 to 1.841    0.012
``ring_clk``   func   fast    0.620 to 0.693    0.072  0.653 to 0.660    0.007
=============  =====  ======  ================  =====  ================  =====

These are the ``finish: extracted clock`` and ``finish: underated clock``
lines of the finish stage's log of run 57. The project's clock report reads
the same parasitics and counts each SRAM clock pin at both edges, which gives
``core_clk`` 2.724 to 3.223 ns (skew 0.499 ns) in both ``func`` and
``shift``, within the 3.5 ns and 0.6 ns targets. Release 1.1 (run 50) read
2.931 to 3.459 ns (0.528 ns), so the block's clock arrives about 0.24 ns
earlier than in 1.1 and about 0.06 ns earlier than in 1.0.

Port budgets
============

External delays count from the clock edge at the port's registers, taken at
the register nearest the mean arrival. On the chip side a budget therefore
starts at the pin's clock edge plus the block's mean latency from the table
above (about 2.97 ns for ``core_clk`` and 1.15 to 1.48 ns for the lane clocks
at the slow corner in run 57). Every minimum delay is 0. Inputs are driven by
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

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths of release
1.2 are the stitch lines of its placement log. Release 1.2.1 adds its two new
flops to chain 9 by metal alone, and its scan check traces them there.

=========  ===============  ===============  =================
Chains     Domain           Flops each, 1.2  Flops each, 1.2.1
=========  ===============  ===============  =================
0 to 3     lanes 0 to 3     212              212
4          ring             93               93
5 to 8     core             735              735
9          core             735              737
10 to 14   core             735              735
15         core             733              733
=========  ===============  ===============  =================

In release 1.2.1, ``spare_c23_flop_0`` (``carrier_lock_lost``) is at index
424 of chain 9, counted from 0 at ``scan_in[9]``, after
``u_regs.access_addr[7]``, and ``spare_c23_flop_1``
(``carrier_locked_last``) at index 425, before ``u_regs.access_wdata[14]``.
The chains hold all 9,026 flops, so a full load takes 737 shifts, 36.85 us at
50 ns (release 1.2: 9,024 flops and 735 shifts). Patterns and the chain
list made for release 1.2 do not fit release 1.2.1 and must be made again.
The RTL ties ``scan_out`` low and the layout stitches the chains.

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

From release 1.2 the layout carries clusters of spare cells, and a fix that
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
``ECO_CHANGE``   change script                                ``eco/carrier_lock_lost.tcl``
``ECO_PATCHES``  RTL, bench and model changes, applied to a   ``eco/carrier_lock_lost.diff``
                 copy of the sources in ``ECO_BUILD/source``
``ECO_BUILD``    build folder of the ECO                      ``build/metal_eco``
``ECO_SYNTH``    netlist that synthesis makes of the changed  ``ECO_BUILD/resynth/synth/``
                 RTL, for the sign-off                        ``oqpsk_analyzer.v``
``ECO_CHECKS``   sign-off checks to run, all when empty       empty
===============  ===========================================  ===================================

The defaults give release 1.2.1. The change script is Tcl and uses these
commands. A function is the cell's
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
layout, which make builds first when it is missing, and ``make signoff``
calls it after the base's own sign-off::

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
as any new layout does. Those of the base layout, release 1.2, stay in
``views/release_1_2/``, where the base's own sign-off compares them with a
rebuild.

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
250 um of a cluster with a flop and eight gates (227.5 um at worst, in
``u_farrow_q``, ``make check-spares`` on run 59).

Revision field
==============

ID reads 0x0A5B0100 in releases 1.1 and 1.2, and 0x0A5B0101 in release
1.2.1, metal revision 1. Its bits [7:0], the
metal revision, come from the cells ``u_regs.g_revision[0].u_tie`` to
``u_regs.g_revision[7].u_tie``, one ``conb_1`` a bit, whose ``LO`` or ``HI``
output drives the bit. A metal revision moves a bit's net from one output to
the other and changes only bits [7:0]. Bits [31:16] (device) and [15:8]
(base release) change only with the base layers. The interface specification
gives the fields.

A metal revision is an ECO like any other: change ``ID_VALUE`` in the RTL
package, synthesize the changed RTL, and give ``make metal-eco`` a change
script that moves the bit's loads from one output of its tie cell to the
other (``eco/revision_flip.tcl`` does so for bit 0, from LO to HI); then
``make metal-eco-signoff`` with the changed netlist, from a tree with the
changed RTL. On release 1.2's layout that trial (run 64) moved one load,
routed two nets again, used no spare, and passed frozen, equiv, rtl, slack,
clocks, electrical, drc, lvs and antenna with the base's setup and hold.
Judged against the unchanged RTL, the same layout fails equiv and rtl (run
65).

Changes in release 1.2.1, against release 1.2
=============================================

Release 1.2.1 is release 1.2's layout changed in metal alone by ``make
metal-eco-release`` (``eco/carrier_lock_lost.tcl`` on the layout that make
builds from ``rtl/`` and the flow). The specification's section on release
1.2.1 gives the function and the gates.

* EVENTS[10] is new: carrier lock lost, write 1 to clear (interface
  specification). ID reads ``0x0A5B0101``: revision bit 0 moved from its tie
  cell's ``LO`` output to ``HI``. No other register or port changes.
* Every cell keeps its master, place and orientation, and the pins and the
  outline are release 1.2's (the sign-off's frozen check: 0 cells added,
  removed, resized or moved, 22 nets routed again). The changed wiring lies
  on li1 and met1 to met4 with their contacts and vias. met5, via4 and every
  base layer are unchanged.
* The LEF and the pin order equal release 1.2's byte for byte. The timing
  models and the constraints differ only in the clock arrivals: ``ring_clk``
  is 0.4 ps later and ``core_clk`` 0.1 ps, from wires routed again beside the
  register file. The clock latencies in the table above stand, with
  ``ring_clk`` at 1.738 to 1.934 ns (skew 0.196 ns) at the slow corner and
  0.620 to 0.693 ns (0.073 ns) at the fast one.
* Power on the workload is 104.04 mW (run 79; release 1.2: 104.03 mW), and the drop is
  0.65% on VPWR and 0.45% on VGND, as in release 1.2.
* Scan chain 9 holds 737 flops (Test mode and scan), so patterns must be made
  again.

Spares used and left
--------------------

The change took eight cells of cluster 23, at (2063, 813) um beside the
register file: both flops, both inverters, one ``nand2``, one ``nor2``, the
``a22oi`` and the ``a21oi``. Its ``fa``, ``mux2``, ``xor2``, ``xnor2``,
``o21ai``, ``buf``, second ``nand2`` and second ``nor2`` are free. Every
register is still within 250 um of a cluster with a free flop and eight free
gates (226.4 um at worst, ``u_regs.cfg[122]`` to cluster 25). These are the
``make check-spares`` figures on the ECO build.

=========  ========  =====  ====
Function   Cell      Total  Free
=========  ========  =====  ====
flop       sdfrtp_1  138    136
fa         fa_1      69     69
mux2       mux2_1    69     69
xor2       xor2_1    69     69
xnor2      xnor2_1   69     69
a22oi      a22oi_1   69     68
a21oi      a21oi_1   69     68
o21ai      o21ai_1   69     69
buf        buf_2     69     69
nand2      nand2_1   138    137
nor2       nor2_1    138    137
inv        inv_2     138    136
=========  ========  =====  ====

By quarter of the core's width from the west edge, 176, 344, 368 and 208
spares besides the ties are free (x = 10 to 1,328, 1,328 to 2,645, 2,645 to
3,962 and 3,962 to 5,280 um). Cluster 23 lies in the second quarter.

Changes in release 1.2, against release 1.1
===========================================

* The outline, the pins, the SRAM placement and the supply straps are
  release 1.1's. The LEF differs from release 1.1's only in its obstructions
  and in the pins' antenna figures, and the pin order is unchanged.
* The function at the ports is unchanged, and ID reads the same value.
* ``core_clk`` arrives about 0.24 ns earlier at the slow corner (table
  above), and the port constraints in ``views/`` carry the new arrivals.
* Power is 104.03 mW against 104.56 mW, and the layout has 54,626 cells
  against 54,085, the spares among them.
* ``core_rst_n``, ``test_mode`` and ``scan_en`` run on planned trunks, and
  the worst reset path has +3.125 ns against +0.513 ns.

Changes in release 1.1, against release 1.0
===========================================

* The outline, the pins (position, layer, shape and order), the SRAM
  placement and the supply straps are release 1.0's. The LEF differs from
  release 1.0's only in its obstructions and in the pins' antenna figures.
* The registers of the data path, the register file, the readout and the
  symbol store run behind clock gates inside the units. The function at the
  ports is unchanged.
* ``core_clk`` arrives about 0.17 ns later at the slow corner (table above),
  and the port constraints in ``views/`` carry the new arrivals.
* Power is 104.56 mW against 117.74 mW, and the layout has 54,085 cells
  against 63,157.

Open items
==========

Release 1.0's sign-off of run 25 gave SIGNOFF PASS, and so did release
1.1's of run 51, release 1.2's of run 63 (``make signoff`` from a clean
checkout of 7aa32da) and release 1.2.1's of run 80 (``make signoff`` from a
clean checkout of d8dfaa8, the base and the ECO), each with the release bars
as well. These items stand.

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
* The thinnest hold margin is 142 ps at ff_n40C_1v95 in ``shift``, from a
  Gray bit into lane 1's synchronizer.
* The models and constraints in ``views/`` were checked against the block's
  own timing (run 23, for release 1.0), but no chip-level tool has read the
  LEF or the constraints.
