Run 23: hand-off views from the routed database
================================================

Run 23 rebuilt the hand-off views from the finished database of run 18 (commit b217649, the
layout that ``build/finish`` holds) with ``make views`` at commit b6da87e, and compared the
timing model with the block at the three corners with ``make compare-views`` at commit 334f457.
No stage of the flow was rerun. The views are written by scripts from the database, and the text
views that the chip team reads are committed in ``views/``.

What changed
------------

The earlier views had a slow and a fast timing model only, and the abstract blocked met5 over the
whole die, although met5 is left to the chip grid. The constraints were the block's own, written
flat, with about 1,500 references to inner cells and 410 to inner pins that the chip cannot see,
and port delays referred to an internal register pin. Each text view began with a line naming
the tool and its version.

=========================================  ==============================  ==============================
View                                       Before                          Run 23
=========================================  ==============================  ==============================
Timing models                              ss, ff                          ss, tt, ff, one session each
SPEF                                       maximum, minimum rules          maximum, nominal, minimum
Abstract, met5                             blocked over the die            open, 16 supply shapes as pins
Constraints                                flat, inner pins and cells      ports only, latency per corner
Netlists                                   without supplies                without and with supplies
Pin order                                  supply boxes by their centres   signal pins and strap ends
First line                                 tool and version                make target
=========================================  ==============================  ==============================

From the views logs::

    views: abstract with 16 met5 supply shapes as pins, 0 of them added, met5 unblocked
    views: func constraints with 36 port delay groups, 2 port exceptions, left out 5 disabled arcs, 30 inner exceptions, 4 inner derates
    views: shift constraints with 4 port delay groups, 0 port exceptions, left out 4 inner derates
    views: 164 pins written in order

Each port budget counts from the clock arrival at a register near the mean arrival, which the
block's SDC picks as a reference pin. The corner sessions measure that register's early and late
arrival in both modes, with the input drivers of the block's constraints, and the hand-off SDC
adds them to the port delays: late arrival to an input's maximum delay, early to its minimum,
and the other way round for outputs. For ``core_clk`` in ``func`` these arrivals are 3.032 and
3.351 ns at ss_100C_1v60, 1.651 and 1.825 ns at tt_025C_1v80, and 1.093 and 1.208 ns at
ff_n40C_1v95.

A second build of the timing models and of the session after them gave the same text views byte
for byte. The sign-off's rebuilt check passed
on the committed views and failed on a stale copy of the ``func`` SDC::

    PASS  rebuilt      7 of 7 items passed, 0 s
    FAIL  rebuilt      6 of 7 items passed, 0 s
            fail views/oqpsk_analyzer_func.sdc: differs from build/views/oqpsk_analyzer_func.sdc

Timing model against the block
------------------------------

The block figures come from the finished database with the corner's cell library, the SRAMs'
typical library and the corner's SPEF, under the block's own ``func`` constraints with their
drivers, as the sign-off times it. The model figures come from the timing model of that corner
as one instance in a wrapper with the same ports, under the hand-off ``func`` SDC with
``view_corner`` set to the corner. Both sets of constraints carry the same budgets, drivers,
loads and derates. Each figure is the worst slack in ns over the group's ports, and the
latencies are without derates.

===============================  =====  ======  ======  ======  ======  ======  ======
Group                            Check  ss      ss      tt      tt      ff      ff
                                        block   model   block   model   block   model
===============================  =====  ======  ======  ======  ======  ======  ======
Lane inputs                      setup  10.977  10.976  12.133  12.132  12.527  12.527
Lane inputs                      hold   0.644   0.645   0.303   0.304   0.183   0.183
``result_ready``, ``trigger``    setup  2.022   2.020   4.561   4.561   5.528   5.528
``result_ready``, ``trigger``    hold   0.931   0.931   0.472   0.472   0.287   0.287
Ring inputs                      setup  44.573  44.574  45.701  45.702  46.179  46.179
Ring inputs                      hold   1.196   1.196   0.636   0.636   0.386   0.386
Scan inputs                      setup  3.312   3.313   5.127   5.128   5.853   5.853
Scan inputs                      hold   1.092   1.092   0.545   0.544   0.332   0.332
Reset pins, 8 ns bound           setup  1.883   3.078   4.672   5.329   5.813   6.254
Result outputs                   setup  4.499   4.450   5.852   5.803   6.272   6.254
Result outputs                   hold   1.083   1.041   0.529   0.483   0.292   0.276
Ring outputs                     setup  44.172  44.014  45.512  45.447  46.079  46.020
Ring outputs                     hold   2.269   2.118   1.141   1.077   0.724   0.666
Scan outputs                     setup  2.328   2.280   4.600   4.549   5.494   5.476
Scan outputs                     hold   1.878   1.772   0.901   0.867   0.571   0.531
``core_clk`` latency             min    3.086   3.088   1.671   1.672   1.101   1.102
``core_clk`` latency             max    3.349   3.351   1.818   1.820   1.208   1.208
``lane0_clk`` latency            min    1.060   1.061   0.590   0.590   0.400   0.400
``lane0_clk`` latency            max    1.085   1.086   0.605   0.605   0.410   0.411
``lane3_clk`` latency            min    1.216   1.217   0.668   0.669   0.445   0.445
``lane3_clk`` latency            max    1.348   1.349   0.742   0.742   0.497   0.497
``ring_clk`` latency             min    1.516   1.518   0.851   0.851   0.576   0.576
``ring_clk`` latency             max    1.525   1.527   0.857   0.858   0.580   0.581
===============================  =====  ======  ======  ======  ======  ======  ======

The differences have three causes:

- Inputs agree within 2 ps on every port at every corner. The model's check arcs hold the
  block's derated data path and clock insertion, and the hand-off SDC gives the reference
  register's arrival exactly.
- Outputs read 15 to 158 ps worse in the model, on the safe side. The block's sign-off credits
  the clock reconvergence pessimism between the launching register and the reference register
  (0.043 ns for ``scan_out[15]``, 0.152 ns for ``ring_out_valid`` at ss), which the model cannot
  do because its arcs start at the clock pin.
- The reset pins read 0.44 to 2.59 ns better in the model. The block bounds each reset pin at
  8.0 ns from the pin with ``-ignore_clock_latency``, but the model's arc is a check against the
  clock pin with the clock insertion already taken off, so it credits that insertion. The widest
  case is ``lane2_rst_n`` at ss, whose worst path ends at a synchronizer clocked by ``core_clk``.
  The bound is met inside the block (worst 1.883 ns of slack at ss, on ``core_rst_n``), so the
  chip should take the model's figure for these pins as information only.

The clock latencies agree within 2 ps without derates. With the 5% derates the block reads
2.932 to 3.517 ns for ``core_clk`` at ss, while the model's clock tree delays stay at their
library values (3.084 to 3.355 ns), because the report adds them without derates.

A first comparison, with the derates left out of the hand-off SDC, showed that the model's
clock-to-output arcs carry no derate: the result outputs then read 0.19 to 0.23 ns and
``scan_out[15]`` 0.33 ns better in the model than in the block at ss, on both setup and hold.
The global derates now stay in the hand-off constraints, which gave the figures above.

There is no timing model for ``shift``. Its hand-off SDC was read instead on the finished database
at ss_100C_1v60, with the SRAM derates added as the block's constraints set them, beside the
block's own ``shift`` constraints. Input slack agreed within 1 ps on every port, and output slack
read 0.043 to 0.319 ns lower with the hand-off SDC, again by the reconvergence credit that a port
delay from the clock pin cannot take.

Not checked
-----------

- The hand-off constraints and the abstract were read only by the comparisons above. No
  chip-level run read them, and no router read the abstract.
- The ``shift`` comparison ran at ss_100C_1v60 only, by hand, and is not part of
  ``make compare-views``.
- The netlist with supplies was not compared with the GDS.
- The GDS holds the kit's SRAM layouts (7 instances, both kinds) and decap and fill cells, but no
  metal fill. The platform has density fill rules, which would need a change of the finish stage
  ahead of extraction.
- The pin positions of the integration notes' table predate the RTL freeze. The pins of run 18
  lie on the same edges and layers, but the ring, scan, test and reset pins on the west edge sit
  4 to 21 um north of the positions given there, ``lane1_*`` 2.7 um west and the result pins
  0.9 um west. The pin order file is the layout's.
- Every path through an SRAM rests on its typical view at all three corners, and is an estimate.
