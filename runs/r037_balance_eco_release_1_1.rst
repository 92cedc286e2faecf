Runs 37 to 48: clock balance, setup ECO and the release 1.1 candidate
=====================================================================

Run 37 is ``make signoff SIGNOFF_CORES=10`` on commit f85f105 from an empty build folder on a new
machine. It built the layout of run 36 to the last digit (setup +0.453 ns, hold +0.142 ns,
105.06 mW, clock report 2.648 to 3.460 ns) and ended ``SIGNOFF OPEN ... 29 passed; open: antenna,
rebuilt, record``, with the project's own checks at 5 of 6 (the clock report failed) and the
floorplan check at 18 of 18. The flow took 8 minutes on this machine and the sign-off about 50 more.
The cell count is the finish stage's (54,263), which leaves out the seven SRAMs that the figures of
runs 35 and 36 include (54,270). Runs 38 to 46 were built in work trees of their own, each from
synthesis or from the first stage that its change touches, and each is judged by the sign-off's
power, slack, clocks, electrical and antenna checks (``signoff run ... --only
power,slack,clocks,electrical,antenna``), the clock report and the Gray report. Later trials built
over the trees of runs 38, 39 and 41, so their figures here are those of their logs as read at the
time.

Clock skew
----------

The balance after routing (``flow/balance.tcl``) left 78 groups under its floor in run 37. Per
group, the latest and earliest arrivals on the routed layout showed the cause of 54 of them: the
balance took a tree cell's clock input from the net's type, and the output nets of the original
clock gates keep their signal type (design review R43), so the leaves behind them had no clock
input and were skipped. Run 38 takes the clock input from the cell's function (``CLK`` of a gate,
``A`` of a buffer or inverter). A group that the routed buffers of the first insertion took past
the latest sink (3.446 ns to 3.466 ns) now gets the swap that brings it back under it::

    balance: routed, early 2.387 ns, late 3.446 ns, skew 1.059 ns, slowest edge 0.208 ns
    balance: balanced, early 2.911 ns, late 3.443 ns, skew 0.532 ns, slowest edge 0.213 ns
    balance: 501 buffers added and 71 cells swapped, 23 groups under the floor
    clocks: core_clk func, slow corner, 8090 sinks, insertion 2.931 to 3.459 ns, skew 0.528 ns, targets 0.6 and 3.5 ns: PASS

The 23 groups left lie within 35 ps of the floor.

The latest sinks before the balance are all gated groups at 3.38 to 3.45 ns (the Q matched filter's
``u_mf_q`` accumulators, the deskew samples, the register file's coefficients). A path to one of
them, at the tree stage and routed, shows where the 0.4 ns between the tree stage's target
(2.876 ns) and the routed layout goes: 0.07 and 0.14 ns in the root driver and the first-level
driver of the west half, 0.10 ns in the gate trunk buffer, 0.05 ns in the gate tap. The west
first-level arm (``core_clk_trunk_0_7_arm``) carries 0.51 pF routed against 0.37 pF estimated,
and the east arm 0.34 pF against 0.38 pF. In the routed DEF the west arm runs as a staircase
between two met3 tracks with a met4 jog at every met4 strap, 196 vias against 86 on the east arm
(186 and 78 between met3 and met4, counted again on the DEF of run 48).
Two trials aimed at that arm and changed nothing in it:

- Run 39: the trunk's routing rule keeps double width on met3 but double spacing on met4 alone.
  The arm routed with the same 34 jogs, and the finish stage read 2.930 to 3.465 ns.
- Run 43: the trunk's nets routed ahead of all others and held near their shortest length. The
  arm routed the same, and the finish stage read 2.985 to 3.519 ns (0.534 ns).

Insertion therefore stays at 3.459 ns against the 3.35 ns that release 1.1 aims at, inside the
specification's 3.5 ns. Skew meets both 0.55 and 0.6 ns.

Power
-----

Run 38 drew 105.16 mW. Of its 501 balance buffers, 102 were ``buf_8`` at 6.9 uW each, because the
balance took the cell whose arrival came nearest the floor. In run 40 the balance tries the delay
cells from the least power up and takes the first that brings a group to the floor, since a group
may end anywhere between the floor and the latest sink. From run 38's table, 102 ``buf_8`` at 6.9 uW
against about 0.8 uW for ``clkbuf_1`` or ``buf_1`` let us expect about 0.62 mW. Power fell to 104.55
mW, by 0.61 mW, with the same skew (0.528 ns), 495 buffers and 24 groups left under the floor.

Setup
-----

Setup in runs 38 and 40 was +0.468 and +0.460 ns at the sign-off. The worst path runs from
``core_rst_n`` on the west edge to ``u_lane3.u_core_pin_sync.stage[0]`` under the lane 3 pins, a
chain of 26 buffers under its 8.0 ns bound. After the balance the flow read it at +0.69 ns, and the
routes of the ECO's hold buffers took it to +0.46 ns. It held a ``buf_1`` of 0.40 ns and five
buffers standing beside the next one. The second path (+0.460 ns in run 40) is the Q rail's
Gardner swing, launched late from the carrier loop and captured on a gate leaf.

======  ===================================================================  =========  =========
Run     ECO change                                                           Setup      Power
                                                                             (ns)       (mW)
======  ===================================================================  =========  =========
40      none (hold repair at 0.15 ns as before)                              +0.460     104.55
41      setup repair to 0.45 ns ahead of hold, every kind of move, one       +0.469     104.55
        round and then two
44      as 41, two rounds, with the Gray buses at the specification's        +0.469     104.56
        8.0 ns for both repairs
45      setup by cell sizes alone to 0.55 ns at 8.0 ns, hold at the          +0.513     104.56
        layout's 2.0 ns, two rounds
46      as 45 at 0.60 ns and without smaller sizes                           +0.495     104.57
======  ===================================================================  =========  =========

In run 41 the repair found 10 ends under its margin and resized 13 cells: with the Gray buses at the
layout's 2.0 ns their +0.27 ns stood as the worst ends, and the repair stopped on its own price of
area against period. At the specification's 8.0 ns (run 44) it still resized 13 cells, and the widest
Gray spread went from 0.34 ns to 0.68 ns, which we take to be the hold repair, free then to lengthen
Gray bits. By cell
sizes alone the repair resized 87 cells in the first round and 4 in the second (run 45). Run 46
shows the spread between neighbouring settings (+0.495 ns). A repeat of run 46 that also allowed
buffers to be taken out made the same 147 and 5 resizes as run 46 and took out none, so its sign-off
was stopped. Run 45's settings are kept; the flow repeats them exactly at 8 threads.

Antennas
--------

Every layout of these runs has one antenna finding in the sign-off: net1807 on met4 at
``u_capture.bank1.macro/din0[25]``, side-area ratio 516.87 against 400, where the router's own
check on the same layout passes every net. The sign-off's check (OpenROAD's ``check_antennas``)
reports that met4 wire with no driver diffusion (400 allowed), and the router's with the driver's
(3312.8 allowed). The wire runs from the pin up 25 um to a via towards the driver, outside the SRAM,
and has a second via down at the pin, inside the SRAM's outline, to a met3 branch towards bank 0.
OpenROAD's ``check_antennas``, run by hand on a copy of the finished DEF with that second via
deleted, counts the driver's diffusion on the same wire and passes; no project script runs it. A via that adds a connection cannot take protection away,
so the finding is the check's, and ``signoff/pending`` lists it with a reason that starts with
``tool:``. Run 42 put a ``diode_2`` beside each of the 275 SRAM inputs that logic drives: the
sign-off's check then passed net1807 and found ``u_symbols.rail_q.macro/web0`` instead (2470.93
against 400, met3, with its diode 3.7 um away and a via inside the SRAM's outline), and the
diodes were dropped. The finish stage now stops the flow on any fault that the router's check
finds on the final layout.

Run 47, the release candidate
-----------------------------

Run 47 is the flow and the whole sign-off from a clean clone of commit 4eb2907 (``make finish
views``, then ``signoff run signoff/oqpsk_analyzer.toml -j 12 --record``, the project's own checks
and the floorplan check). It built run 45's layout again, cell for cell (87 and 4 cells resized in
the two ECO rounds, 54,085 cells)::

    SIGNOFF FAIL oqpsk_analyzer (not signed off): 28 passed; failed: record; open: antenna, rebuilt;
      not applicable: lock, frozen, levels
    figures: ... cell_area_um2=6.1095e+05 wire_length_um=4.3366e+06 power_mw=104.56 period_ns=12.5
      setup_slack_ns=0.51253 hold_slack_ns=0.13803 timed_endpoints=49545 ...
    own checks: 6 passed, 0 failed
    floorplan: 18 passed, 0 failed

The record check failed on its pending row: ``--record`` wrote the figures instead of comparing them,
so nothing failed under that row (``fail pending/*: nothing fails under the pending row
oqpsk_analyzer:record: remove the row``). ``rebuilt`` was open because ``views/`` still held release
1.0's views. ``make copy-views`` and the recorded ``runs/signoff.csv`` of this run were committed as
742df46, with the rows of ``rebuilt``, ``record`` and the clock report taken out of
``signoff/pending``. The pins file of run 47 equals release 1.0's, and its LEF differs from
release 1.0's only in the obstructions and the pins' antenna figures.

.. image:: img/r047_layout_units.png
   :width: 100%

==============================  ==================  ==================  ==================
Check                           Release 1.0 (25)    Run 37              Run 47
==============================  ==================  ==================  ==================
Power (sign-off, tt, workload)  117.74 mW           105.06 mW           104.56 mW
Clock network                   21.94 mW            20.33 mW            19.85 mW
Registers                       30.68 mW            23.55 mW            23.55 mW
Cells after layout              63,157              54,263              54,085
Setup, ss_100C_1v60             +0.991 ns           +0.453 ns           +0.513 ns
Hold, ff_n40C_1v95              +0.081 ns           +0.142 ns           +0.138 ns
``core_clk``, clock report      2.759 to 3.279 ns   2.648 to 3.460 ns   2.931 to 3.459 ns
                                (0.520 ns)          (0.812 ns)          (0.528 ns)
Gray, widest spread (slow)      0.263 ns            0.282 ns            0.496 ns
Static IR drop, VPWR / VGND     0.69% / 0.55%       0.65% / 0.46%       0.65% / 0.46%
Antennas                        pass                1 finding           1 finding (check's
                                                                        fault, above)
Mutants caught                  26 of 30, 15 of 20  26 of 30, 15 of 20  26 of 30, 15 of 20
==============================  ==================  ==================  ==================

Power by group (``make power-groups`` on the sign-off's table, bench workload, tt_025C_1v80)::

    clock network                         1886     8.207    11.640    0.000   19.847  19.0%
    registers                             9024    19.838     3.711    0.000   23.549  22.5%
    combinational                       365219     2.447     4.197    0.001    6.644   6.4%
    repair, hold, test, port, antenna     5703     0.410     3.249    0.000    3.659   3.5%
    SRAMs (Liberty)                          7     8.739     0.004    0.116    8.859   8.5%
    SRAMs, per-SRAM figure                                                    42.000  40.2%

Of the clock network, the balance buffers::

    clock balance buffers                  495     0.447     0.342    0.789   4.0%  233 clkbuf_1, 82 buf_1, 64 buf_2

Cells of the final layout by the step that made them (``make cell-classes``): 45,475 synthesized,
3,908 setup and electrical repair, 749 restructured, 732 hold buffers, 687 scan_en and test_mode
buffers, 131 port buffers, 125 tie cells, 204 antenna diodes and 245 antenna repeaters and loads,
and 1,829 clock cells (144 trunk and tap cells, 424 of the tree builder, 48 branch repeaters, 227
gate copies, 71 gate delay buffers, 420 gate leaves, 495 balance buffers), 54,085 in all.

Worst paths
~~~~~~~~~~~

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in each mode, from the
sign-off's reports of run 47:

===========  =======  =====================================================================  ========================================
Check        Slack    Path                                                                   What dominates
===========  =======  =====================================================================  ========================================
func setup   +0.513   ``core_rst_n`` to ``u_lane3.u_core_pin_sync.stage[0]``                 26 buffers over 4.6 mm under the 8.0 ns
                                                                                             bound of the reset crossing
func setup   +0.707   ``u_carrier.out_q[2]`` to ``u_gardner_q.swing[15]``                    adder logic, 9.9 ns of 21 stages
func setup   +0.722   ``u_carrier.deviation_mean[0]`` to ``deviation_mean[22]``              accumulator carry chain, 10.3 ns of 29
                                                                                             stages
func setup   +0.736   ``u_carrier.deviation_mean[0]`` to ``deviation_mean[23]``              the same chain
func setup   +0.739   ``core_rst_n`` to a test-mode reset multiplexer of lane 1              buffer chain under the 8.0 ns bound
shift setup  +12.873  ``core_rst_n`` to ``u_deskew.sample_i[5]`` and four other              54 buffer stages of the reset tree,
                      deskew registers                                                       15.3 ns in a 50 ns period
func hold    +0.162   ``u_lane3.u_read_ptr_sync.stage[0][4]`` to ``stage[1][4]``             synchronizer stages, capture clock 57 ps
                                                                                             late against a 0.19 ns path
func hold    +0.163   ``u_lane2_reset.release_stage[0]`` to ``release_stage[1]``             the same in lane 2's reset synchronizer
func hold    +0.165   ``u_lane1_reset.release_stage[1]`` to ``u_lane1.write_ptr[0]``,        lane 1 tree, capture 42 ps late
                      ``write_ptr[1]`` and ``write_gray[4]``
shift hold   +0.138   ``u_lane1.read_gray[4]`` to ``u_lane1.u_read_ptr_sync.stage[0][4]``    core tree to lane tree through the mux,
                                                                                             capture 0.11 ns late
shift hold   +0.139   ``u_lane1.read_gray[1]``, ``[0]`` (+0.144), ``u_lane3.write_gray[1]``  the same across the lane muxes
                      (+0.145), ``u_lane0.acknowledge`` (+0.145)
===========  =======  =====================================================================  ========================================

They call for a planned buffer tree for ``core_rst_n`` rather than repair chains, since the reset
crossing is the one setup path within 0.2 ns of its margin, and for nothing in the data path,
whose worst path keeps +0.707 ns. Hold is thinnest where a lane tree meets the core tree through
the clock muxes in ``shift``, 58 ps above the 0.08 ns aim.

``make compare-views`` on run 47 compares the new timing models with the block's own timing at each
corner. At ss_100C_1v60 the worst port of each group agrees within 0.01 ns but for the ring outputs
(0.193 ns earlier in the model) and the reset pins, and within a group the model reads up to
0.19 ns earlier on the ring outputs and 0.18 ns on the scan outputs, where the block takes off the
clock reconvergence pessimism that the model's arcs cannot. The model reads ``core_rst_n`` 1.52 ns
better, because its arc credits the clock insertion against the 8.0 ns bound, as run 23 found for
release 1.0. At tt_025C_1v80 the result outputs read up to 0.07 ns worse in the model. The clock
latencies without derates agree within 8 ps.

Run 48, the candidate from its commit
-------------------------------------

Run 48 is ``make signoff SIGNOFF_CORES=12`` from a clean clone of 742df46, with an empty build
folder. It built run 47's layout again with the same figures, and with the views and record of run 47
committed the rebuilt and record checks pass::

    PASS  rebuilt      7 of 7 items passed
    OPEN  antenna      0 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN oqpsk_analyzer (not signed off): 30 passed; open: antenna; not applicable: lock,
      frozen, levels
    figures: ... cell_area_um2=6.1095e+05 wire_length_um=4.3366e+06 power_mw=104.56 period_ns=12.5
      setup_slack_ns=0.51253 hold_slack_ns=0.13803 ...
    own checks: 6 passed, 0 failed
    floorplan: 18 passed, 0 failed

``lock`` was not applicable in that clone. ``signoff run signoff/oqpsk_analyzer.toml --release -j 12``
on the same build, where no item may stand open, gave::

    FAIL  antenna      0 of 1 items passed
    SIGNOFF FAIL oqpsk_analyzer (not signed off): 30 passed; failed: antenna; not applicable: lock,
      frozen, levels

so release 1.1 is not released as signed off.

Not run or not met
------------------

- Insertion 3.459 ns against the 3.35 ns aim of release 1.1 (runs 29 to 47). The latest sinks are
  gated groups in the west half behind the first-level arm's staircase route.
- The antenna finding of the sign-off's check stands as a fault of the check (above).
- The gate taps and their drivers are still held in the balance (R41, R42), and a tap of few
  registers is not joined to a neighbour (R46).
- Runs 38 to 46 ran only the sign-off's power, slack, clocks, electrical and antenna checks.
