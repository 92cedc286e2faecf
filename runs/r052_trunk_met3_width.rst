Run 52: the clock trunk at the met3 layer width
===============================================

Release 1.1 missed its ``core_clk`` insertion aim (3.459 ns against 3.35 ns), and the record of runs
37 to 48 put the cause in the west first-level arm ``core_clk_trunk_0_7_arm``, which routed as a
met3 staircase around the met3 pads of the strap via stacks. No layout had tested that reading. This
run tests it with one layout in which the arm runs straight.

Cause
-----

We read the finished DEF of release 1.1 around the arm. The met4 straps alternate between VPWR and
VGND every 13.8 um, and each strap meets the rails of its own net through a via stack whose met3 pad
is 0.33 um tall. Near the arm the VPWR rail lies at y = 856.80 um (pad top 856.965 um) and the VGND
rail at 859.52 um (pad bottom 859.355 um), so a straight wire along the row passes pads of both
rails. The met3 tracks between them lie at 857.82 and 858.50 um. With the trunk rule's 0.6 um width
and 0.6 um spacing, the wire's centre must lie between 857.865 and 858.455 um, and both tracks miss
that window by 45 nm. The arm therefore took 857.82 um past the VGND straps and 859.18 um past the
VPWR straps, with a met4 jog beside every strap.

We then routed the global routes of release 1.1 again in detail with the trunk rule's met3 figures
changed in the database, and counted the arm's met3-met4 vias. Spacing made no difference. Any width
above the layer's 0.3 um kept the staircase, even at 0.54 um with 0.3 um spacing, where the wire
clears the pads by 0.585 um. Run 39, which halved the met3 spacing alone, saw the same.

=========  ===========  ======================
Width      Spacing      West arm, met3-met4
(um)       (um)         vias
=========  ===========  ======================
0.60       0.60         188
0.60       0.30         188
0.54       0.30         188
0.50       0.60         188
0.46       0.60         190
0.40       0.60         190
0.30       0.60         8
0.30       0.30         8
=========  ===========  ======================

Change
------

From global route on, the trunk's met3 wires are drawn at the layer's own width, and the double
spacing on met3 and met4 and the double width on met4 stay (``flow/global_route.tcl``, commit
666b09b). The clock tree stage is unchanged and still estimates the trunk at double width, so the
placement and the tree are those of release 1.1. The global route needed two rounds of hot-spot
spreading (65 and 95 cells) to reach zero overflow, where release 1.1 needed none.

The control is release 1.1's flow (881c29a) rebuilt from the floorplan at four threads. It gave the
figures of run 50 (3.459 ns, 0.528 ns, 104.56 mW, setup +0.51253 ns, hold +0.13797 ns). The trial builds 666b09b on the control's tree stage. Arms were
counted with ``scripts/net_route.py`` on each finished DEF.

==============================  =====================  =====================
Net                             Control, vias and      Trial, vias and
                                length                 length
==============================  =====================  =====================
``core_clk_trunk_0_7_arm``      186, 1707.5 um         14, 1598.4 um
(west, first level)             (met4 395.1 um)        (met4 289.7 um)
``core_clk_trunk_8_15_arm``     78, 1659.7 um          10, 1617.5 um
(east, first level)
``core_clk_trunk_4_7_arm``      92, 781.5 um           20, 725.4 um
``core_clk_trunk_0_3_arm``      97, 844.1 um           9, 789.5 um
==============================  =====================  =====================

The west arm now runs on three met3 tracks (501.6 um at y = 855.78 um, 582.4 um at 857.82 um and
167.0 um at 860.54 um). The second-level arms stepped in the same way and now run straight too.

Results
-------

The clock report (``make check-clocks``) reads, for the trial::

    clocks: core_clk func, slow corner, 8090 sinks, insertion 2.677 to 3.256 ns, skew 0.579 ns, targets 0.6 and 3.5 ns: PASS
    clocks: core_clk shift, slow corner, 9031 sinks, insertion 2.677 to 3.256 ns, skew 0.579 ns, targets 0.6 and 3.5 ns: PASS

The sign-off's clocks, slack and power checks passed on both layouts, and its electrical and antenna
checks passed on the trial.

==============================  =============  =============
Figure                          Control        Trial
==============================  =============  =============
Insertion, both modes (ns)      3.459          3.256
Skew, both modes (ns)           0.528          0.579
Power (mW)                      104.56         104.39
Setup (ns)                      +0.513         +0.680
Hold (ns)                       +0.138         +0.136
Cells (finish stage)            54,085         53,787
Balance buffers and swaps       495 and 67     192 and 3
Lane 2 clock insertion (ns)     1.769          1.459
==============================  =============  =============

The insertion aim of 3.35 ns is met. Before the balance, on the routed layout, the latest west sink
moved from 3.446 to 3.169 ns and the latest east sink from 3.162 to 3.041 ns. The path to
``u_mf_q.mac[0].unit.acc[23]``, the latest sink of release 1.1 before the balance, reads at the
finish stage (func, ss_100C_1v60, maximum RC, derates):

=====================================  ===========  ===========
Stage                                  Control      Trial
                                       (ns)         (ns)
=====================================  ===========  ===========
Pin                                    0.283        0.283
West first-level driver and arm        0.555        0.467
Second-level driver and arm            0.624        0.522
Gate trunk buffer                      0.590        0.515
Gate tap                               0.552        0.523
Clock gate and leaf                    0.849        0.851
Sink                                   3.453        3.161
=====================================  ===========  ===========

The west arm carries 0.388 pF against 0.505 pF, and its edge at the second-level inputs is 0.429 ns
against 0.549 ns. The sharper edge takes 0.10 ns off the second level. On the east side the
first-level stage went from 0.442 to 0.402 ns and its arm from 0.334 to 0.297 pF.

Not run or not met
------------------

- Skew is 0.579 ns against the aim of 0.55 ns and within the specification's 0.6 ns. The balance
  sets its floor 0.50 ns under the routed latest sink (3.169 ns), and its tap trim then moved the
  latest sink to 3.249 ns (``balance: tap_trim, early 2.450 ns, late 3.249 ns``). The balance
  ended at 0.572 ns with no group under the floor. We have not changed the balance.
- One layout cannot separate the staircase from the met3 width, because the router runs no wider
  met3 wire straight. The west and east first-level arms, both narrowed, differ by 0.065 ns in the
  trial against 0.113 ns in the control.
- The tree stage still estimates the trunk at double width on met3.
- Only the sign-off's clocks, slack, power, electrical and antenna checks and the clock report ran
  on the trial. The whole sign-off, DRC, LVS, IR, the views and the other checks of our own were not
  run.
