Run 21: global-route overflow before detailed routing
=====================================================

The global routes of run 18 ended with 71 tracks of overflow against the capacity left after the
layer reserve, and the flow went on to detailed routing, which cleared them. The first route of that
run had 82. Both routes also needed the router's last resort, which lays met3 and met4 off their
tracks at the least pitch that their rules allow (GRT-9013). A route of the placed layout with the
tracks kept overflowed by 343 tracks, every one of them in the mouth of the centre gap.

We read the congestion report of run 18 and a heat map of its global-route DEF. Of the 71 tracks,
58 lay in the mouth of the centre gap between ``bank3`` and ``rail_i`` (x 2,974 to 3,277 um, y 414 to
511 um), 2 along the north edge of ``bank2`` and 11 in the data-path cluster::

    violation type: Vertical congestion
            comment: capacity:15 usage:18 congestion:3
            bbox = (2987.7000, 441.6000) - (2994.6000, 448.5000) on Layer -
    [INFO GRT-9011] Tightest area (3049.8, 441.6) (3077.4, 469.2) um: 114% of what detailed routing can fill; 3.6% of the die is above 100%.

.. image:: img/r021_congestion_before.png
   :width: 100%

.. image:: img/r021_congestion_after.png
   :width: 100%

The pictures show x 1,300 to 4,000 um over the full height, run 18 above and run 21 below. Both were
drawn by ``make congestion-picture``, the first from a DEF of run 18's global-route database. Only
gcells at 90% or more of their capacity are coloured. The map comes from a new global route of each
DEF in the picture tool, with the flow's layers and reserve, so its counts differ from the flow's
(91 tracks on the DEF of run 18, none on that of run 21).

Causes
------

- The centre gap had no blockage, unlike the other channels. Global placement filled it with 3,043
  cells (0.032 mm2) of measurement logic, readout and buffers, and 769 nets ran between these and the
  logic above through the 297 um mouth.
- The lane regions held only the registers named after each lane. Synthesis names gates by number,
  so the lane's gates were placed below its region, and some 740 nets crossed the lower edge of the
  region of lane 1. This showed once the gap was closed (37 of 59 tracks on the four region edges).
- The cluster of filters and loops west of the gap was placed at 40 to 70% in 13.8 um bins, and
  the repair on the global routes upsizes 3,000 to 4,000 cells on top. What overflowed there was
  met2, one track over on single gcell edges.
- Cells stood against the 2 um halo of the SRAMs' north edges, where the port-0 data pins and the
  routes along the row need the horizontal tracks.

Fix
---

- The floorplan puts a soft blockage over the centre gap as over the other channels. The readout is
  placed above the mouth, and only the 36 result-stream wires run down the gap.
- Each lane region also takes every gate whose fan-out, up to the next register, SRAM or port,
  belongs to that lane alone. That is about 650 gates a lane, and the regions grow from 68 to 103 um.
- Placement aims at a density of 0.40 (was 0.55) and keeps one free site on each side of every
  cell, in global and in detailed placement.
- A soft blockage 20 um high lies above each SRAM.
- The global-route stage stops with the overflow count when any is left, keeps the layout as
  ``oqpsk_analyzer.overflow.odb`` and never writes the database that detailed routing reads. It
  writes a DEF, from which ``make congestion-picture`` draws the heat map.

Results
-------

Setup is the worst slack in ``func`` at ss_100C_1v60 and hold the worst of both modes at
ff_n40C_1v95, both from the flow.

=========================================  ======================  ======================
Figure                                     Run 18                  Run 21
=========================================  ======================  ======================
Overflow, first route (met1/2/3/4)         82 (12/51/9/10)         0 (0/0/0/0)
Overflow, after repair (met1/2/3/4)        71 (9/40/11/11)         0 (0/0/0/0)
Upper layers off their tracks (GRT-9013)   yes                     no
Setup, global route                        +0.873 ns               +1.237 ns
Setup, finish (extracted)                  +0.807 ns               +1.139 ns
Hold, finish (extracted)                   +0.089 ns (``shift``)   +0.100 ns (``shift``)
Cells, global route                        59,180                  61,846
Cells, finish                              59,925                  62,320
Cell area, finish                          0.658 mm2               0.668 mm2
Utilization, finish                        48.1%                   48.3%
Utilization, floorplan check (placed)      46.2%                   46.4%
Router violations                          0                       0
Slew, load and fanout (flow report)        none over               none over
``core_clk`` skew, ``shift`` slow, flow    0.585 ns                0.600 ns
=========================================  ======================  ======================

The fixes were added one at a time, each through the global-route stage:

=========================================  ======================  ======================
Step                                       Overflow after repair   Setup, global route
=========================================  ======================  ======================
Centre gap blocked                         132 (36/33/42/21)       +0.380 ns
One site of padding                        59 (2/51/0/6)           +0.366 ns
Lane gates in the lane regions             15 (3/12/0/0)           +0.440 ns
Density 0.50, 10 um above the SRAMs        6 (0/6/0/0)             +0.661 ns
Density 0.40, 20 um above the SRAMs        0                       +1.237 ns
=========================================  ======================  ======================

The floorplan check passes on the placed layout (18 items), and a rebuild from the global-route
stage gave the same figures to the last digit. The whole sign-off of the finished layout gave
SIGNOFF FAIL with 29 checks passing, DRC and LVS among them (setup +1.300 ns and hold +0.112 ns,
against +0.938 and +0.087 ns for run 18, and 0.69% of static drop). The mutant check stays open as
in run 18, with the same 25 of 30. The record check failed because ``signoff.csv`` still held the
figures of run 18::

    fail excepted_endpoints: 466, recorded as 470 (within 0.02)
    fail setup_slack_ns: 1.3003, recorded as 0.93807 (within 0.25)
    fail wire_length_um: 4.362e+06, recorded as 4.0161e+06 (within 8.03e+04)

The routing, slack and exceptions checks of the same layout were then run with ``--record``, which
wrote their seven figures, these three and the hold slack among them, to ``signoff.csv``. The placed netlist is equivalent to the RTL, the early sign-off of the placed layout
passes, and the project's own reports pass (scan shift, four-state reset, clock, Gray, and the
deskew report on the unchanged RTL)::

    clocks: core_clk shift, 9031 sinks, insertion 2.561 to 3.117 ns, skew 0.556 ns, targets 0.6 and 3.5 ns: PASS
    gray: u_lane0.peak_gray   -> u_lane0.u_peak_sync        max 1.076 ns, spread 0.236 ns, limits 8.0 and 1.0 ns: PASS

What failed or was not checked
------------------------------

These were judged by a global route of the placed layout alone, before the clock tree:

- A density of 0.45 with the centre gap open gave 415 tracks, 339 of them in the mouth, against 343
  at 0.55 with the tracks kept. Spreading the cluster put more of it into the gap.
- A blockage of 30% density over the gap stops detailed placement, since the taps lie under it and
  a blockage with a density cannot be soft.
- Routability-driven placement changed nothing. With the layer reserve given to the placer as
  well, it gave 7 tracks against 4.
- A met4 reserve of 0.05 in place of 0.10 changed nothing, so met4 is not what runs out.
- A 30 um band above the SRAMs at density 0.50 gave 15 tracks on met2 in the western cluster.

The whole sign-off was not repeated after the figures were recorded. The flow's own figure for ``core_clk`` skew in
``shift`` at the slow corner, on the maximum RC rules, is 0.600 ns, at the limit, where the clock
report reads 0.556 ns. The clock tree and its balance are unchanged.
