Runs 49 to 51: SRAM pin access and release 1.1
=================================================

Every layout from run 36 to run 48 had one antenna finding in the sign-off, and it was the only
item that kept the release 1.1 candidate from SIGNOFF PASS. In run 47 it was net1807 at
``u_capture.bank1.macro/din0[25]``, met4 side-area ratio 516.87 against 400, read without the
driver's diffusion. The wire came down on met4 to the pin and had a second via at the pin, inside
the SRAM's outline, to a met3 branch along the SRAM's top edge. When run 42 placed diodes at the SRAM
inputs, the same kind of finding moved to ``u_symbols.rail_q.macro/web0``, which also had a via
inside the outline. The LEF of the SRAMs leaves a band of about 0.6 um free of obstruction along
each edge on met1 to met3, and the router used it. The finished DEF of run 47 had 34 vias on 25 nets
inside the seven SRAM outlines (13 ``M3M4``, 11 ``M2M3``, 10 ``M1M2``).

Change
------

From global route on, each SRAM's outline carries a routing blockage on the cut layers ``via``,
``via2`` and ``via3`` (``flow/global_route.tcl``). A wire must then reach each SRAM pin on the
pin's own layer from outside: met4 pins from the north, met3 pins from the side. The finish stage
removes the blockages ahead of the DEF (``flow/finish.tcl``), so they appear in no view. The power
grid's via4 cuts, which join the met5 straps to the SRAM rings, stay where they were (70 inside the
outlines).

Run 49 built the change in a work tree on 72a0fd0 from the clock tree stage on, with the code of
57a6f1c (its comments were reworded before the commit) and the antenna row still on the pending
list. Its finished DEF has no signal via inside an SRAM outline. net1807 now leaves the met4 drop to bank 1 through a via at y = 455.94 um,
6.6 um north of the SRAM's edge::

    - net1807 ( rebuffer1807 Y ) ( u_capture.bank1.macro din0[25] ) ( u_capture.bank0.macro din0[25] )
      + ROUTED met3 ( 1074330 474300 ) RECT ( 15 -150 330 150 )
      NEW met4 ( 1074100 455940 ) ( * 474300 )
      NEW met4 ( 1074100 449140 ) ( * 455940 )
      ...
      NEW met3 ( 970600 455940 ) ( 1074100 * )

The sign-off's power, slack, clocks, electrical and antenna checks on run 49 all passed. Its report
gives the antenna check 101 s, setup +0.51253 ns as in run 47, and power and hold within rounding of
run 47's (104.5605 against 104.558 mW, +0.13797 against +0.13803 ns)::

    figures: power_mw=104.56 period_ns=12.5 setup_slack_ns=0.51253 hold_slack_ns=0.13797

The next two commits (a3a1fa5, 38be28f) moved the router's own wiring check behind the procedure
``wiring_faults`` in the tools folder. They change no layout.

Run 50, the candidate
---------------------

Run 50 is the flow and the whole sign-off from a clean clone of commit 38be28f (``make finish
views``, then ``signoff run signoff/oqpsk_analyzer.toml -j 12 --record``, the project's own checks
and the floorplan check). The flow took 9 minutes and the sign-off 43. Its finished DEF is
byte for byte the DEF of run 49::

    PASS  antenna      1 of 1 items passed, 125 s
    FAIL  rebuilt      2 of 7 items passed, 1 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL oqpsk_analyzer (not signed off): 30 passed; failed: rebuilt;
      not applicable: frozen, levels, record
    own checks: 6 passed, 0 failed
    floorplan: 18 passed, 0 failed

``rebuilt`` failed on the Liberty and constraint views, because the committed views were still
those of run 47. The clock arrivals in the new constraint views differ from run 47's by at most
0.8 ps (lane 0 and lane 2, and ``core_clk`` by 0.1 to 0.2 ps). ``make copy-views`` and the
recorded ``runs/signoff.csv`` of this run were committed as f463444. The LEF and the pins file did
not change.

==============================  ==================  ==================  ==================
Check                           Release 1.0 (25)    Run 47              Run 50
==============================  ==================  ==================  ==================
Power (sign-off, tt, workload)  117.74 mW           104.56 mW           104.56 mW
Cells after layout              63,157              54,085              54,085
Setup, ss_100C_1v60             +0.991 ns           +0.513 ns           +0.513 ns
Hold, ff_n40C_1v95              +0.081 ns           +0.138 ns           +0.138 ns
core_clk, clock report          2.759 to 3.279 ns   2.931 to 3.459 ns   2.931 to 3.459 ns
                                (func)
core_clk skew                   0.520 ns (func)     0.528 ns            0.528 ns
Worst lane skew                 0.272 ns            0.314 ns (lane 2)   0.314 ns (lane 2)
Gray, worst and widest spread   1.124, 0.263 ns     1.246, 0.496 ns     1.246, 0.496 ns
IR drop, VPWR and VGND          0.69%, 0.55%        0.65%, 0.46%        0.65%, 0.46%
Antenna (sign-off)              pass                1 net               pass
Signal vias in SRAM outlines    not counted         34 on 25 nets       0
==============================  ==================  ==================  ==================

The five worst setup paths at ss_100C_1v60 and the worst hold paths at ff_n40C_1v95 are those of run
47 (``runs/r037_balance_eco_release_1_1.rst``), with the same slacks to the picosecond: the
``core_rst_n`` crossing into lane 3 at +0.513 ns, the carrier to Gardner path at +0.707 ns, and
hold from ``u_lane1.read_gray[4]`` into its synchronizer at +0.138 ns in ``shift``.

.. image:: img/r050_layout_units.png
   :width: 100%

The picture is drawn from the DEF of run 49, which is byte for byte the DEF of runs 50 and 51.

Run 51, the release
-------------------

Run 51 is ``make signoff SIGNOFF_CORES=12`` from a clean clone of commit 5de1720, which holds the
views and record of run 50, followed by ``signoff run signoff/oqpsk_analyzer.toml --release -j 12``
on the same build. The flow, the sign-off and the project's own checks took 60 minutes, and the
release run 49 more. The layout is that of run 50 with the same figures::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  drc          3 of 3 items passed, 2950 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels
    figures: ... power_mw=104.56 period_ns=12.5 setup_slack_ns=0.51253 hold_slack_ns=0.13797 ...
    own checks: 6 passed, 0 failed
    floorplan: 18 passed, 0 failed

The release run::

    signoff 1.6d: oqpsk_analyzer (block, sky130hd); logs in .../build/signoff/release
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels

Release 1.1 is therefore commit 5de1720. The project's own checks passed on the release layout:
the clock report (``core_clk`` 2.931 to 3.459 ns, skew 0.528 ns in both modes), the Gray report
(12 buses at each corner, worst 1.246 ns and widest spread 0.496 ns at the slow corner), deskew
(occupancy 5 to 12 of 16), carrier latency (9 cycles), scan shift and the four-state reset. The
test command (``.ci/run`` with an empty HOME) passed 7 of 7 on a clean clone of 5de1720 in 19
minutes.

Not changed
-----------

The ``core_clk`` insertion stays at 3.459 ns against the 3.35 ns that release 1.1 aims at. The
cause and the three attempts (the trees of runs 29, 30 and 35, double spacing on met4 alone in run
39, the trunk routed first in run 43) are in the record of runs 37 to 48, and the item stands in
``signoff/pending`` as a row of the project's own. The routed west arm is the same in run 50. We
read the arm against the supply grid in the DEF of run 48. It alternates between the met3 tracks at
857.82 and 859.18 um, with 186 vias between met3 and met4 against 78 on the east arm, and each of
the stretches that we read crosses one met4 strap. Alternate straps meet the rails at
856.80 and 859.52 um through via stacks whose met3 pads are 0.48 um tall, so the arm keeps away
from the pad of the strap that it crosses. We have not tried a layout that tests this reading.
