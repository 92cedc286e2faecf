Run 25: trunk and placement together, closure on the sign-off parasitics
========================================================================

Run 25 builds commit 32ba92d: the ``core_clk`` trunk of run 20, the placement of run 21 that
routes without overflow, and two changes that were needed once the two came together. It is the
layout that the whole sign-off of this record judges.

.. image:: img/layout_units.png
   :width: 100%

The finished layout of run 25 (``make readme-picture``).

Trunk on the new placement
--------------------------

The trunk of run 20 (commit a7594aa), built on the placement of run 21, put every tap and branch on
a target of 3.61 ns and finished at 3.487 to 4.093 ns on the maximum RC rules. The clock tree
stage's log named the cause::

    cts: u_measure_clock_gate.u_gate_group7/CLK can come at 3.610 ns at the earliest, 21 ways
    cts: u_measure_clock_gate.u_gate_group6/CLK can come at 3.418 ns at the earliest, 21 ways

Each gate's copies hung only on the half of the trunk where the gate's largest group lay. At the
lower placement density of run 21 the measure unit spreads across the centre, so its copies east of
x = 2,645 um hung on chains of up to eight repeaters from the west arms. Each gate or copy now hangs
on the arms of its own half, and paths among registers of one half keep a common clock path. Paths
between halves bear the derates on both clock paths, which the sign-off times. The target came down
to 2.80 ns, and the stage's registers to 2.46 to 2.95 ns.

The first build with that change finished at 2.631 to 3.229 ns with 0.598 ns of skew on the
maximum RC rules, where the balance stage had read 0.547 ns on the platform's rules. The balance now
extracts with the kit's maximum RC rules, as the finish stage, the clock report and the sign-off do,
and finished at 0.534 ns. The trunk commit a7594aa, which keeps the edges on the taps' own nets
within the slew limit, then cleared the 0.97 ns edges behind two weakened tap drivers that the
flow's electrical report had shown (``core_clk_trunk_2_2/Y``), and gave run 25.

Before and after
----------------

Run 18 is the layout of the first full pass. A clean checkout of commit 510d0ea, which builds it,
rebuilt on this machine with ``make signoff`` gave the same figures (SIGNOFF OPEN, 30 checks
passing, open: mutants, setup +0.938 ns, hold +0.087 ns, own checks 5 of 5). Clock figures are the clock report's on the finish
stage's maximum-RC parasitics at ss_100C_1v60 with the 5% derates, SRAM pins at both edges.

=========================================  =======================  =======================
Figure                                     Run 18                   Run 25
=========================================  =======================  =======================
Global-route overflow, first and final     82, 71                   0, 0
``core_clk`` at the tree stage             2.576 to 3.236 ns        2.463 to 2.905 ns
(placement estimates, ``func``)            (0.660)                  (0.442)
``core_clk`` routed, ahead of the balance  2.366 to 3.377 ns        2.396 to 3.296 ns
                                           (1.012, platform rules)  (0.900, maximum rules)
Balance                                    310 buffers, 4 swaps     tap trim, 113 buffers
``core_clk``, ``func``                     2.932 to 3.517 ns        2.759 to 3.279 ns
                                           (0.585)                  (0.520)
``core_clk``, ``shift``                    2.932 to 3.517 ns        2.757 to 3.304 ns
                                           (0.585)                  (0.547)
Worst lane clock                           1.416 ns, 0.260 ns       1.456 ns, 0.272 ns
Setup, flow, ss_100C_1v60                  +0.807 ns                +0.677 ns
Hold, flow, ff_n40C_1v95                   +0.089 ns                +0.108 ns
Router violations                          0                        0
Cells (cell area)                          59,925 (0.658 mm2)       63,157 (0.673 mm2)
Utilization, finish                        48.1%                    48.4%
=========================================  =======================  =======================

The aim for the tree ahead of the balance, 3.3 ns and 0.5 ns, is met at the tree stage on placement
estimates but not on the routed layout: routing moves the trunk's arms apart, as run 20 measured,
and the balance still adds 113 buffers. The targets of the specification, 3.5 ns and 0.6 ns, hold
with 0.196 ns and 0.053 ns to spare in the worse mode.

Where the cells come from
-------------------------

``make cell-classes CLASS_STAGES="place cts global_route route balance finish"`` on run 25, against
the finish stage of run 18 (run 22):

=================================  ==========  ======  ======  ============  ======
Class                              Run 18      Place   CTS     Global route  Finish
=================================  ==========  ======  ======  ============  ======
Synthesized cells                  45,520      46,369  45,972  45,497        45,497
Setup and electrical repair        9,627       12,004  11,831  12,387        12,387
Restructured logic                 874         0       492     1,796         1,796
scan_en and test_mode buffers      1,018       866     997     1,129         1,129
Clock trunk and tap cells          0           0       41      41            41
Clock tree builder                 608         0       774     774           774
Clock branch repeaters             22          0       107     107           107
Clock gate copies                  4           0       26      26            26
Clock balance buffers              310         0       0       0             113
Hold buffers                       408         0       71      84            84
Antenna repeaters and loads        810         0       0       511           582
Antenna diodes                     474         0       0       70            366
Port buffers                       125         130     130     130           130
Tie cells                          125         125     125     125           125
Total                              59,925      59,494  60,566  62,677        63,157
=================================  ==========  ======  ======  ============  ======

The layout adds 17,660 cells to the 45,497 synthesized ones left, 16,450 to the 46,707 of
synthesis. The largest class is the repair buffers, most of them from placement, which run 22
showed to be needed as a class (without them 13,181 pins exceed the slew limit). Hold buffers fell
from 408 to 84: the trunk's taps share long common paths, and the hold margin of 0.15 ns at both
corners is held against the 0.06 ns that run 22 measured between the repaired global routes and
the extracted layout.

Sign-off
--------

The whole sign-off of run 25 (``signoff run signoff/oqpsk_analyzer.toml -j 12 --record``, 41 min)
passed every check and recorded its figures in ``runs/signoff.csv``::

    PASS  slack        48 of 48 items passed, 207 s
    PASS  clocks       25 of 25 items passed, 404 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  lvs          11 of 11 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2056 s
    figures: ... power_mw=117.74 period_ns=12.5 setup_slack_ns=0.99079 hold_slack_ns=0.080811 ...
    SIGNOFF PASS oqpsk_analyzer: 31 passed; not applicable: frozen, levels, record

==================================================  ==================  ==================
Sign-off figure                                     Run 18              Run 25
==================================================  ==================  ==================
Setup, ss_100C_1v60                                 +0.938 ns           +0.991 ns
Hold, ff_n40C_1v95, both modes                      +0.087 ns           +0.081 ns
Static drop, VPWR and VGND                          0.74%, 0.63%        0.69%, 0.55%
Power                                               115.4 mW            117.7 mW
Mutants, all modules and control logic              25 of 30, 14 of 20  26 of 30, 15 of 20
Verdict                                             SIGNOFF OPEN        SIGNOFF PASS
==================================================  ==================  ==================

The thinnest hold path is the same kind as before, a scan input from a neighbouring register
(``u_measure.line_q[0][6]`` to the scan input of ``u_despread.score[55]``) at ff_n40C_1v95, 6 ps
less than in run 18 and still positive. The project's own checks (``make own-checks``) pass on the
same layout: scan shift over 16 chains, four-state reset, the clock report in both modes, Gray at
both corners (worst 1.124 ns and widest spread 0.263 ns at the slow corner), deskew and the carrier loop
latency of 9 cycles.

Gray report per bus
-------------------

``make check-gray`` on the layout of run 25 times each Gray bus from the clock pin of its launching
flop to the D pin of the first synchronizer stage, at ss_100C_1v60 on the maximum-RC parasitics and
at ff_n40C_1v95 on the minimum-RC parasitics of the finish stage. Every bus is held to 8.0 ns and
1.0 ns of spread across its five bits, and every bus passes at both corners. Figures are in ns.

========================  ==============================  ========  ==========  ========  ==========
Bus                       First synchronizer stage        ss max    ss spread   ff max    ff spread
========================  ==============================  ========  ==========  ========  ==========
``u_lane0.write_gray``    ``u_lane0.u_write_ptr_sync``    1.013     0.186       0.317     0.062
``u_lane0.read_gray``     ``u_lane0.u_read_ptr_sync``     1.060     0.161       0.329     0.047
``u_lane0.peak_gray``     ``u_lane0.u_peak_sync``         1.082     0.251       0.337     0.079
``u_lane1.write_gray``    ``u_lane1.u_write_ptr_sync``    1.037     0.230       0.323     0.072
``u_lane1.read_gray``     ``u_lane1.u_read_ptr_sync``     0.834     0.041       0.258     0.013
``u_lane1.peak_gray``     ``u_lane1.u_peak_sync``         1.080     0.263       0.336     0.082
``u_lane2.write_gray``    ``u_lane2.u_write_ptr_sync``    0.855     0.050       0.263     0.014
``u_lane2.read_gray``     ``u_lane2.u_read_ptr_sync``     1.015     0.208       0.317     0.067
``u_lane2.peak_gray``     ``u_lane2.u_peak_sync``         0.940     0.116       0.290     0.035
``u_lane3.write_gray``    ``u_lane3.u_write_ptr_sync``    1.048     0.041       0.325     0.010
``u_lane3.read_gray``     ``u_lane3.u_read_ptr_sync``     0.929     0.130       0.285     0.037
``u_lane3.peak_gray``     ``u_lane3.u_peak_sync``         1.124     0.251       0.348     0.077
========================  ==============================  ========  ==========  ========  ==========

What was not done
-----------------

- The aim of 0.5 ns before the balance is missed on the routed layout (0.900 ns).
- The builds of this record were made in steps (placement, then the tree with each change), and
  the recorded layout is the last of them. The release run rebuilds the same flow from an empty
  build folder.
- The hold margin at ff_n40C_1v95 is 81 ps. The flow repairs hold with 0.15 ns in hand, and the
  extracted layout keeps 0.108 ns of it by the flow's own timing.
