Run 22: own checks on the sign-off parasitics, SRAM gate area and cell classes
==============================================================================

Run 22 reran the project's own timing reports on the finished layout of run 18 (59,925 cells),
measured the gate area behind the SRAM input pins, and split the layout's cells by the step of the
flow that made them. No flow stage was run again.

Clock and Gray reports
----------------------

The clock and Gray reports extracted the routed layout with the platform's pattern rules, while
the finish stage and sign-off use the kit's maximum RC rules at ss_100C_1v60 and the minimum rules
at ff_n40C_1v95. On the platform's rules ``core_clk`` reached 3.387 ns and the clock report
passed. The finish stage's own report read 3.517 ns on the same layout.

The reports now read the SPEF files that the finish stage writes beside its database, so each
figure rests on the parasitics of the corner that it judges. The clock report times both modes at
the slow corner on the maximum-RC SPEF, and the Gray report times every bus at both corners. A
check now fails when its database, Liberty or SPEF is missing, when the SPEF is older than the
database, when a driver with a load has no parasitics in the SPEF, or when the database is not
routed. A SPEF cut to its first 2,000 nets was tried by hand once, and the clock report failed on
it::

    FAIL clocks: 61124 drivers have no parasitics in /tmp/hc/partial_slow.spef, the first core_clk

Before (platform's rules)::

    clocks: core_clk func, 8090 sinks, insertion 2.835 to 3.387 ns, skew 0.552 ns, targets 0.6 and 3.5 ns: PASS
    clocks: core_clk shift, 9031 sinks, insertion 2.835 to 3.387 ns, skew 0.552 ns, targets 0.6 and 3.5 ns: PASS
    gray: u_lane2.peak_gray   -> u_lane2.u_peak_sync        max 1.427 ns, spread 0.264 ns, limits 8.0 and 1.0 ns: PASS

After (finish stage's parasitics)::

    timing: build/finish/oqpsk_analyzer.odb, mode func, corner slow (sky130_fd_sc_hd__ss_100C_1v60), parasitics build/finish/oqpsk_analyzer_slow.spef
    clocks: core_clk func, slow corner, 8090 sinks, insertion 2.932 to 3.517 ns, skew 0.585 ns, targets 0.6 and 3.5 ns: FAIL
    clocks: core_clk shift, slow corner, 9031 sinks, insertion 2.932 to 3.517 ns, skew 0.585 ns, targets 0.6 and 3.5 ns: FAIL
    gray: u_lane2.peak_gray   -> u_lane2.u_peak_sync        slow max 1.436 ns, spread 0.264 ns, limits 8.0 and 1.0 ns: PASS
    gray: u_lane2.peak_gray   -> u_lane2.u_peak_sync        fast max 0.432 ns, spread 0.065 ns, limits 8.0 and 1.0 ns: PASS

===================================  ====================  =================================
Figure                               Before                After
===================================  ====================  =================================
``core_clk`` insertion, both modes   2.835 to 3.387 ns     2.932 to 3.517 ns (**FAIL**)
``core_clk`` skew, both modes        0.552 ns              0.585 ns
Lane clocks, insertion               0.857 to 1.401 ns     0.867 to 1.416 ns
Lane clocks, worst skew              0.259 ns (lane 3)     0.260 ns (lane 3)
``ring_clk``, no target              1.393 to 1.548 ns     1.440 to 1.602 ns
Gray, longest bit of 12 buses        1.427 ns              1.436 ns slow, 0.432 ns fast
Gray, widest spread of 12 buses      0.264 ns              0.264 ns slow, 0.065 ns fast
===================================  ====================  =================================

Every Gray bus passes at both corners. The figures of each bus, in ns, come from
``build/checks/gray/slow.log`` and ``fast.log``:

=====================================  ==================  ==================
Bus (to the first synchronizer stage)  Slow, max / spread  Fast, max / spread
=====================================  ==================  ==================
``u_lane0.write_gray``                 0.895 / 0.032       0.274 / 0.011
``u_lane0.read_gray``                  1.331 / 0.119       0.399 / 0.023
``u_lane0.peak_gray``                  0.969 / 0.130       0.297 / 0.041
``u_lane1.write_gray``                 0.907 / 0.021       0.278 / 0.005
``u_lane1.read_gray``                  0.864 / 0.016       0.263 / 0.005
``u_lane1.peak_gray``                  0.974 / 0.125       0.300 / 0.039
``u_lane2.write_gray``                 1.271 / 0.074       0.395 / 0.024
``u_lane2.read_gray``                  0.957 / 0.090       0.292 / 0.026
``u_lane2.peak_gray``                  1.436 / 0.264       0.432 / 0.065
``u_lane3.write_gray``                 0.894 / 0.016       0.276 / 0.007
``u_lane3.read_gray``                  0.923 / 0.044       0.282 / 0.014
``u_lane3.peak_gray``                  0.965 / 0.122       0.296 / 0.037
=====================================  ==================  ==================

The ``core_clk`` insertion is 17 ps over the 3.5 ns target on the sign-off parasitics, and the
row ``clock_report`` in ``signoff/pending`` holds it. The balance stage measures the routed tree
with the platform's pattern rules, on which it left the latest sink at 3.378 ns, 122 ps inside
the target. Balancing on the maximum-RC rules needs a change to the balance stage and a new run,
which this run did not make. The clock report took 14 s for both modes and the Gray report 18 s
for both corners.

Fault runs
----------

The moved-flop fault no longer failed for the right reason. The bare move left six nets whose
metal no longer reached the flop, the extractor refused them (``RCX-0577``), and the clock fault
run ended on a missing verdict rather than on ``lane0_clk``. The fault script now takes the place
of three fill cells at the east end of the flop's row, routes the flop's six nets again (0 router
violations) and extracts its own SPEF files with the finish stage's maximum and minimum rules::

    fault: u_lane0.write_gray\[2\]$_DFFE_PP0P_ moved from x 702.4 to 5268.4 um in place of 3 fill cells, 6 nets routed again
    clocks: lane0_clk func, slow corner, 212 sinks, insertion 1.007 to 2.184 ns, skew 1.177 ns, targets 0.5 and 3.0 ns: FAIL
    clocks: core_clk shift, slow corner, 9031 sinks, insertion 2.934 to 4.473 ns, skew 1.540 ns, targets 0.6 and 3.5 ns: FAIL
    gray: u_lane0.write_gray  -> u_lane0.u_write_ptr_sync   slow max 7.796 ns, spread 6.932 ns, limits 8.0 and 1.0 ns: FAIL
    gray: u_lane0.write_gray  -> u_lane0.u_write_ptr_sync   fast max 2.911 ns, spread 2.648 ns, limits 8.0 and 1.0 ns: FAIL

New fault runs cover a missing SPEF, the SPEF of the finished layout read with the moved-flop
database (older than it), a fast SPEF missing beside the slow one, and a missing fast Liberty.
``make own-check-faults`` took 80 s, and every check failed on each of its 14 bad inputs.

SRAM input gate area
--------------------

The LEF copies give every SRAM input pin an antenna gate area of 0.06 um2, which the kit's LEFs
lack. ``make sram-gate-area`` measured the real area on the kit's layouts of both macros with
KLayout's netlist extraction: each pin's net is traced from its met3 or met4 label through the
vias, li1 and poly, with contacts on diffusion left out, and the poly over diffusion on it is
summed. It took 24 s::

    macro: sky130_sram_2kbyte_1rw1r_32x512_8, 59 input pins, gate area 0.2220 to 0.6000 um2, least at clk0
    macro: sky130_sram_1kbyte_1rw1r_8x1024_8, 34 input pins, gate area 0.2220 to 0.6000 um2, least at clk0
    sram gate area: least 0.2220 um2 at sky130_sram_2kbyte_1rw1r_32x512_8 clk0, assumed 0.06 um2
    sram antenna bound: worst sky130_sram_1kbyte_1rw1r_8x1024_8 clk0 on met3, ratio at most 340 of 400

Each input pin drives two gates. The data, address, mask and select pins reach the D input of an
input flop (nfet 1.0 um and pfet 3.0 um wide, 0.600 um2), and ``clk0`` and ``clk1`` the first
inverter of the clock driver (0.36 um and 1.12 um, 0.222 um2). The kit's SPICE netlists of the
macros give the same devices. A smaller gate area gives a larger antenna ratio, so 0.06 um2 bounds
every pin and the figure stays. With the SRAM's own metal on each net added to what the router
allows at 0.06 um2, the real ratio stays at most 340 of 400. The script failed as it should with
an assumed 0.1 um2 (412 of 400 on ``clk0``) and with 0.3 um2 (over the measured 0.222 um2).

The bound is pessimistic by a factor of 3.7 at the clock pins and 10 at the others. On the layout,
34 antenna diodes and repeaters connect to the 388 SRAM input nets, and fewer might do with the
real areas.

Cell classes
------------

``make cell-classes CLASS_STAGES="floorplan place cts global_route route balance finish"`` counts
the cells of each stage's database other than taps, decap, fill and SRAMs, by the names that each
step gives its cells. The ``scan_en`` and ``test_mode`` trees are found by their connections, since
repair built them under its own names. Synthesis gave 46,707 cells, including 2 ties and 3 buffers
on the test control trees.

=============================  =========  ======  ======  ============  ======  =======  ======
Class                          Floorplan  Place   CTS     Global route  Route   Balance  Finish
=============================  =========  ======  ======  ============  ======  =======  ======
Setup and electrical repair    0          10,226  9,570   9,627         9,627   9,627    9,627
``scan_en`` and ``test_mode``  3          835     913     1,018         1,018   1,018    1,018
Restructured logic             0          0       874     874           874     874      874
Antenna repeaters and loads    0          0       0       724           810     810      810
Clock tree builder             0          0       608     608           608     608      608
Antenna diodes                 0          0       0       125           474     474      474
Hold buffers                   0          0       186     408           408     408      408
Clock balance buffers          0          0       0       0             0       310      310
Tie cells                      141        125     125     125           125     125      125
Port buffers                   0          125     125     125           125     125      125
SRAM clock repeaters           0          0       22      22            22      22       22
Capture clock gate copies      0          0       4       4             4       4        4
Synthesized cells              46,702     46,382  45,520  45,520        45,520  45,520   45,520
Total                          46,846     57,693  57,947  59,180        59,615  59,925   59,925
=============================  =========  ======  ======  ============  ======  =======  ======

Of the 13,218 cells over synthesis, 9,627 are setup and electrical repair, 1,015 test control
buffers, 1,284 antenna cells, 944 clock cells (tree, repeaters, gate copies and balance), 874
restructured logic, 408 hold buffers, 125 port buffers and 123 ties, against 1,182 synthesized
cells that repair removed or rebuilt (320 at placement, 862 at the clock tree stage). The
restructured cells replace 617 cones of logic that the setup repair rebuilt at the clock tree
stage.

Most of the repair class comes from placement. The timing-driven global placement keeps the
buffers of its own design repair (``rebuffer`` cells, 41,677 um2 or 8.15% of the cell area at its
first timing pass and 47,144 um2 or 9.22% in all), and the repair after placement then added 3,308
buffers (``load_slew``, ``max_cap``) against 2,211 slew and 260 capacitance violations. The setup
repair at the clock tree stage removed 1,360 buffers and inserted 971. To see whether the
placement's buffers are needed, they were removed in memory from the placed database in a session
by hand (``remove_buffers``), and the placement estimates were timed again at the slow corner in
the functional mode. The flow's own placed layout has 4 pins over a limit and a WNS of -0.010 ns.

===============================================  ============================  ===========
Taken out of the placed layout                   Pins over slew / load limit   Setup WNS
===============================================  ============================  ===========
Nothing                                          4 / 0                         -0.010 ns
3,747 ``rebuffer`` buffers                       13,181 / 112                  -25.0 ns
3,308 ``load_slew`` and ``max_cap`` buffers      9,618 / 265                   -6.56 ns
===============================================  ============================  ===========

The 3,171 ``rebuffer`` inverters stayed in, since ``remove_buffers`` takes out buffers only.
Without the ``rebuffer`` buffers the reset pins of the CIC registers see 16 ns edges, and without
the ``load_slew`` cells long nets from the lane buffers and the data path and into the output port
buffers reach up to 13.7 ns. The class is needed as a whole. Whether each of its buffers is needed
was not tested, and a lower area budget for the placement's repair was not tried.

The hold buffers were added with a 0.15 ns margin at both corners. The worst hold slack moved as
follows from the estimates to the extracted layout:

==================  =============  ==============  ===============  ===========
Scene               Clock tree,    Global route,   Global route,    Finish,
                    before repair  before repair   after repair     extracted
==================  =============  ==============  ===============  ===========
``func_fast``       +0.065 ns      +0.068 ns       +0.150 ns        +0.124 ns
``shift_fast``      -0.028 ns      +0.068 ns       +0.149 ns        +0.089 ns
``shift_slow``      +0.044 ns      +0.445 ns       +0.378 ns        +0.280 ns
``func_slow``       +0.338 ns      +0.445 ns       +0.526 ns        +0.445 ns
==================  =============  ==============  ===============  ===========

The fast corner lost up to 0.060 ns between the repaired global routes and the extracted layout
(with the antenna cells and the clock balance in between), so the repair needs a margin, and
0.15 ns is 2.5 times the shift seen. The logs give no corner for each of the 408 buffers, and the
count at a smaller margin is not known.

Not checked
-----------

- The ``core_clk`` insertion stays 17 ps over the target until the balance stage works on the
  maximum-RC rules and the flow is run again.
- The SRAM's own metal enters the antenna bound per layer as a sum, which is a worst case. The
  kit's layouts were measured, and the SRAM's diodes, if any, were not counted.
- The hand sessions on the placed database and on the cut SPEF are not part of the make targets.
