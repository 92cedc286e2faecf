Runs 83 to 92: release 1.3, the block laid out again
=====================================================

Release 1.3 lays the block out again from RTL that holds release 1.2.1's
carrier lock lost event and the mends of this release. Before the RTL was
complete, the flow ran on the RTL of commit d5aa4b2 (release 1.2.1's change
and the ring answer fields without reset), at eight threads, to
see whether the flow of release 1.2 still closes on a netlist that differs
from the one it was tuned on. Synthesis gave 46,094 cells and 9,026
registers. Runs 84 and 85 changed the flow scripts of that
checkout by hand, and the changes that were taken went into the flow
afterwards (commits 0078b21 and de2024e).

Run 83: global route stops on three tracks
------------------------------------------

Placement, the tree and repair were as before (func slow setup +0.475 ns
after the tree), but the global route stopped with overflow left after the
three rounds of hot spot spreading::

    global_route: first route, overflow 4
    global_route: after repair, overflow 3
    global_route: routed again, overflow 8
    global_route: hot spots, round 1, 163 cells spread, overflow 4
    global_route: hot spots, round 2, 130 cells spread, overflow 2
    global_route: hot spots, round 3, 68 cells spread, overflow 3
    Error: global_route: 3 tracks of overflow left (congestion.rpt), so detailed routing is not started

The overflowing gcells lie in the matched filters around (1550 to 1620,
750 to 810) um, on the coefficient buses from the register file
(``u_regs.mf_coef``) and the multiply-accumulate units of both rails, one
track over capacity each. The congestion picture shows the gcells around
them at 94 to 102%, so spreading the cells within 10 um of each overflowing
gcell moved the overflow to the next gcell in every round.

Run 84: routability-driven placement
------------------------------------

The same RTL with ``-routability_driven`` added to the global placement. The
first route had no overflow, but the repair after it put one track back and
the spreading rounds did not remove it (3, 7 and 3 tracks). Not taken.

Run 85: wider hot spots
-----------------------

The placement of run 83, with the cells within 30 um of each overflowing
gcell spread and up to five rounds. The overflow was gone after the fourth
round (3, 1, 2 and 0 tracks), setup at global route was +0.491 ns and hold
+0.146 ns, and detailed routing ended with 0 violations. The flow takes
this change.

The clock balance then stopped with ``ODB-0370`` on ``core_clk_trunk_1_1``,
the held trunk cell of tap 1. The tree had left the tap's only two sinks,
``u_lane0.word[1]`` and ``u_lane0.word[3]``, on the tap net itself, so the
group's driver was the trunk cell, and the balance tried to put a buffer
ahead of it. With a guard that let the group stay, the swap rounds stopped
the same way (``ODB-0368``) when they restored the held cell's master. The
balance now puts the buffer between a held trunk cell and its own sinks and
passes held cells by in the swaps. The group rose from 2.339 to 2.592 ns,
and ``core_clk`` skew at the finish stage fell from 0.673 to 0.290 ns
(underated, ss_100C_1v60).

========================================  ===========  ===========  ===========
Figure (func, ss_100C_1v60)               Run 83       Run 84       Run 85
========================================  ===========  ===========  ===========
Overflow after global route (tracks)      3            3            0
Detailed routing violations               not run      not run      0
Setup at the finish stage                 not run      not run      +0.234 ns
``core_clk`` skew, underated              not run      not run      0.290 ns
========================================  ===========  ===========  ===========

The finish stage's worst setup path in run 85 was a Gray bit of lane 1's
read pointer with two hold buffers, against the layout's own 2.0 ns bound
(the sign-off's bound is 8.0 ns). The data paths had +0.47 ns and more.

Run 87: lock loss lag at 20 kHz over twelve seeds
-------------------------------------------------

With the core's settle of 32 cycles, the carrier run's 30 degree step at 20
kHz (seed 1) no longer left the lock window within 1,024 pairs, and the run
failed with ``no lock loss declared 1024 pairs after the step``. Release
1.2.1's RTL with the same bench failed it the same way for seeds 7, 9 and
10 of 1 to 12, so the check depended on the stimulus and not on the change.
The carrier run was built with the step at 20 kHz set to 40 and to 60
degrees and run for seeds 1 to 12 on the RTL of release 1.3. Every step was
declared, but not always within the host's wait of 512 pairs:

=======  ===================================  =====================
Step     Lag at 20 kHz, pairs (12 seeds)      Beyond 512 pairs
=======  ===================================  =====================
40 deg   200 to 600                           3 of 12
60 deg   160 to 800                           10 of 12
=======  ===================================  =====================

The specification lets a step leave the lock held, and the interface says
that a loss declared after the host's wait is missed. The carrier run now
holds the step without offset to both checks (a loss, within 512 pairs),
and at 20 kHz it steps a second time when the first step leaves the lock
held, and notes the lag without bounding it. Design review R58 and the
interface give these figures.

Run 88: the first layout of the whole release
---------------------------------------------

``make signoff SIGNOFF_CORES=12`` in the working build at commit 7b7d174
(every mend of the release in the RTL), with the sign-off configuration
already reading ``views/`` and the views of release 1.2.1 still there.
Synthesis gave 46,319 cells and 9,043 registers. The hot spots left no
overflow after the first round, detailed routing ended with 0 violations,
and the balance left no group under its floor. The sign-off passed 30
checks and failed two, both expected for a new layout: ``rebuilt`` (the
committed views were release 1.2.1's) and ``record`` (466 excepted
endpoints against 468 recorded)::

    figures: bench_cycles_per_sample=2 synth_cells=46312 ... power_mw=103.69 period_ns=12.5
        setup_slack_ns=0.70241 hold_slack_ns=0.15569 timed_endpoints=49559 exceptions=23
        excepted_endpoints=466 max_delays_ns=8
    SIGNOFF FAIL oqpsk_analyzer (not signed off): 30 passed; failed: rebuilt, record;
        not applicable: frozen, levels

The floorplan check passed 18 of 18 and the project's own checks 7 of 8.
``make reset-paths`` failed::

    resets: func recovery: +1.708 ns  u_core_reset.release_stage[1]$_DFF_PN0_/Q ->
        u_deskew.offset[14]$_DFF_PP0_/RESET_B  56 pins, 26 buffers and inverters
    FAIL resets func: worst reset path +1.708 ns (recovery at u_deskew.offset[14]$_DFF_PP0_/RESET_B),
        under the 2.0 ns aim

The path runs from the core reset synchronizer at (2716, 985) um through a
mux and 24 repair buffers in series (``load_slew`` and ``rebuffer``,
about 0.27 ns each) to the deskew's registers at (1185, 952) um: repair had
built the released core reset, which reaches every core register, as a
chain. The sign-off's own recovery check passed (+2.014 ns), but the
project holds reset paths to a 2.0 ns aim. The layout now bounds the paths
from the synchronizer's output to 9.5 ns without clock latency (in the
layout's constraints only, as for the Gray buses), so that repair builds
that net with the aim in hand.

The mutant draw left one new survivor, mutant 32 (bit 1 of the first SFD
window's error count stuck at 0). With five hits needed, the 802.15.4 runs'
lookalike payloads of three and four equal symbols no longer reached the
SFD test. Their payloads now close with a run of six equal symbols before
the lookalike, and the zigbee run fails the mutant (despread symbols filed
3 rail symbols late). The other survivors are release 1.2.1's: 8, 91, 96,
100 and 104, which ``make mutant-proofs`` proves never to show (9 of 9 on
this RTL), and 19, which rests on a written argument.

Run 89: the release layout
--------------------------

.. image:: img/r089_layout_units.png
   :width: 100%

The layout of commit 8088e27, the RTL of run 88 and the layout bound on
the core reset release, built in a build folder of its own at eight
threads, then ``make views copy-views``, ``signoff run
signoff/oqpsk_analyzer.toml -j 12 --record`` (which wrote the figures into
``signoff.csv``), the project's own checks and the floorplan check. The
global route had no overflow after the first hot spot round, detailed
routing ended with 0 violations and the balance left no group under its
floor. The finish stage's worst setup path, -0.020 ns, is a Gray bit of
lane 1's occupancy record against the layout's own 2.0 ns bound; the
sign-off holds it to 8.0 ns and the Gray report passes::

    figures: bench_cycles_per_sample=2 synth_cells=46312 die_area_um2=5.5977e+06 core_area_um2=5.4612e+06
        cell_area_um2=6.2349e+05 wire_length_um=4.2432e+06 power_mw=103.76 period_ns=12.5
        setup_slack_ns=0.74005 hold_slack_ns=0.15509 timed_endpoints=49560 exceptions=23
        excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS oqpsk_analyzer: 31 passed; not applicable: frozen, levels, record
    clocks: core_clk func, slow corner, 8109 sinks, insertion 2.626 to 3.185 ns, skew 0.559 ns, targets 0.6 and 3.5 ns: PASS
    gray: u_lane1.peak_gray   -> u_lane1.u_peak_sync        slow max 1.358 ns, spread 0.107 ns, limits 8.0 and 1.0 ns: PASS
    deskew: lane 0 at 4 to 12, lane 1 at 6 to 12, lane 2 at 5 to 12, lane 3 at 5 to 12 entries over 12 records, limits 2 to 14 of 16
    PASS carrier latency: 9 cycles, limit 9
    PASS spares: 1242 cells in 69 clusters, every one of 9043 registers within 250 um
    PASS resets func: worst reset path +3.062 ns (recovery at u_mf_i.odd_line[0][5]$_DFF_PP0_/RESET_B), aim 2.0 ns
    own checks: 8 passed, 0 failed
    floorplan: 18 passed, 0 failed

========================================  ===========  ===========  ===========
Figure                                    Release 1.2  Run 88       Run 89
========================================  ===========  ===========  ===========
Setup, ss_100C_1v60 (ns, sign-off)        +0.718       +0.702       +0.740
Hold, ff_n40C_1v95 (ns, sign-off)         +0.142       +0.156       +0.155
Power, workload (mW)                      104.03       103.69       103.76
``core_clk`` skew / insertion (ns)        0.499/3.223  n/a          0.559/3.185
Worst reset path (ns)                     +3.125       +1.708       +3.062
Cells after layout                        54,626       55,079       54,989
Worst register to spares (um)             227.5        n/a          234.0
========================================  ===========  ===========  ===========

``core_clk`` skew is within the 0.6 ns target and 9 ps over the project's
0.55 ns aim. The worst reset path is a recovery check at the matched
filter, on a net that repair now builds in about thirty stages but well
inside the bound. The bench's carrier run gave lags of 160 to 240 pairs for
the 30 degree step without offset, and at 20 kHz no loss after the first
step and 120 to 200 pairs after the second. Mutant 32 of run 88 is caught
by the zigbee run. The survivors are 8, 19, 91, 96, 100 and 104: ``make
mutant-proofs`` proves 8, 91, 96, 100 and 104 never to show (9 of 9 on this
RTL), and 19 rests on a written argument.

The five worst paths of each check and mode, from ``python3
scripts/worst_paths.py`` on the sign-off of run 89::

    
    setup func ss_100C_1v60
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.740 | core_clk | u_farrow_q.step3_low[10]$_DFF_PP0_ | u_farrow_q.step3_y[18]$_DFF_PP0_ | 27 (0) | 10.68 | 3.00 / 2.71 | sdfrtp_2 1.10
    +0.751 | core_clk | u_measure.stage1_reference[3]$_DFF_P_ | u_measure.lower_part[1][24]$_DFF_P_ | 23 (0) | 10.90 | 3.07 / 2.78 | sdfxtp_4 1.19
    +0.756 | core_clk | u_measure.stage1_reference[3]$_DFF_P_ | u_measure.lower_part[1][23]$_DFF_P_ | 23 (0) | 10.90 | 3.07 / 2.78 | sdfxtp_4 1.19
    +0.759 | core_clk | u_mf_q.mac[0].unit.sample[0]$_DFF_PP0_ | u_mf_q.mac[0].unit.part_low[23]$_DFF_PP0_ | 25 (0) | 10.37 | 3.12 / 2.78 | fa_1 1.21
    +0.759 | core_clk | u_mf_q.mac[0].unit.sample[0]$_DFF_PP0_ | u_mf_q.mac[0].unit.part_low[24]$_DFF_PP0_ | 25 (0) | 10.37 | 3.12 / 2.78 | fa_1 1.21
    
    hold func ff_n40C_1v95
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.164 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.clear_last$_DFF_PP0_ | 4 (1) | 0.52 | 0.43 / 0.51 | buf_2 0.24
    +0.165 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.u_flush_sync.stage[0]$_DFF_PP0_ | 4 (1) | 0.52 | 0.43 / 0.51 | buf_2 0.24
    +0.165 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.u_core_pin_sync.stage[0]$_DFF_PP0_ | 4 (1) | 0.52 | 0.43 / 0.51 | buf_2 0.24
    +0.165 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.acknowledge$_DFFE_PP0P_ | 4 (1) | 0.52 | 0.43 / 0.51 | buf_2 0.24
    +0.165 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.u_flush_sync.stage[1]$_DFF_PP0_ | 4 (1) | 0.52 | 0.43 / 0.51 | buf_2 0.24
    
    setup shift ss_100C_1v60
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +14.947 | core_clk | core_rst_n | u_carrier.u_mean_clock_gate.u_gate | 43 (33) | 11.99 | 3.00 / 1.88 | buf_12 0.60
    +14.951 | core_clk | core_rst_n | u_carrier.u_mean_clock_gate.u_gate_group1 | 43 (33) | 11.99 | 3.00 / 1.88 | buf_12 0.60
    +15.279 | core_clk | core_rst_n | u_carrier.u_deviation_clock_gate.u_gate | 42 (32) | 11.65 | 3.00 / 1.88 | buf_12 0.60
    +15.280 | core_clk | core_rst_n | u_carrier.u_deviation_clock_gate.u_gate_group1 | 42 (32) | 11.65 | 3.00 / 1.88 | buf_12 0.60
    +15.693 | asynchronous | core_rst_n | u_mf_i.odd_line[0][5]$_DFF_PP0_ | 46 (37) | 12.67 | 3.00 / 2.63 | buf_2 0.71
    
    hold shift ff_n40C_1v95
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.155 | core_clk | u_lane3.write_gray[4]$_DFFE_PP0P_ | u_lane3.u_write_ptr_sync.stage[0][4]$_DFF_PP0_ | 2 (0) | 0.20 | 1.04 / 1.13 | sdfrtp_1 0.20
    +0.156 | core_clk | u_lane3.write_gray[3]$_DFFE_PP0P_ | u_lane3.u_write_ptr_sync.stage[0][3]$_DFF_PP0_ | 2 (0) | 0.20 | 1.04 / 1.13 | sdfrtp_1 0.20
    +0.159 | core_clk | u_lane1.write_gray[0]$_DFFE_PP0P_ | u_lane1.u_write_ptr_sync.stage[0][0]$_DFF_PP0_ | 3 (1) | 0.31 | 1.01 / 1.23 | sdfrtp_1 0.19
    +0.163 | core_clk | u_lane0.write_gray[4]$_DFFE_PP0P_ | u_lane0.u_write_ptr_sync.stage[0][4]$_DFF_PP0_ | 3 (1) | 0.24 | 1.02 / 1.14 | sdfrtp_1 0.19
    +0.163 | core_clk | u_lane2.write_gray[4]$_DFFE_PP0P_ | u_lane2.u_write_ptr_sync.stage[0][4]$_DFF_PP0_ | 3 (1) | 0.31 | 1.01 / 1.20 | sdfrtp_1 0.19

Run 90: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_CORES=8`` in a new clone of 2bd29ef with an empty
build folder, in an environment of PATH, an empty HOME, PDK_ROOT, PDK,
FLOW_HOME, PYTHON_EXE and TMPDIR, while run 91 and CI shared the machine.
It rebuilt the layout from ``rtl/`` and the flow, and the finished DEF is
byte for byte run 89's::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        20 of 20 items passed, 173 s
    PASS  slack        48 of 48 items passed, 273 s
    PASS  clocks       25 of 25 items passed, 458 s
    PASS  power        8 of 8 items passed, 1110 s
    PASS  ir           2 of 2 items passed, 1534 s
    PASS  lvs          11 of 11 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  equiv        6 of 6 items passed, 2676 s
    PASS  gatesim      24 of 24 items passed, 3109 s
    PASS  mutants      2 of 2 items passed, 3150 s
    PASS  rtl          7 of 7 items passed, 3217 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=2 synth_cells=46312 ... power_mw=103.76 period_ns=12.5
        setup_slack_ns=0.74005 hold_slack_ns=0.15509 timed_endpoints=49560
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels
    clocks: core_clk shift, slow corner, 9050 sinks, insertion 2.626 to 3.185 ns, skew 0.559 ns, targets 0.6 and 3.5 ns: PASS
    PASS resets func: worst reset path +3.062 ns (recovery at u_mf_i.odd_line[0][5]$_DFF_PP0_/RESET_B), aim 2.0 ns
    own checks: 8 passed, 0 failed
    floorplan: 18 passed, 0 failed
    make signoff exit 0 after 3801 s

The views it built equal the committed ones (``rebuilt``), and ``record``
passed against run 89's figures.

Run 91: the release bars on run 89's build
------------------------------------------

``signoff run signoff/oqpsk_analyzer.toml --release -j 7`` on the build of
run 89, with the views and figures of 2bd29ef committed, in the same
environment, 58.5 minutes, exit 0::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        20 of 20 items passed, 74 s
    PASS  slack        48 of 48 items passed, 260 s
    PASS  clocks       25 of 25 items passed, 601 s
    PASS  lvs          11 of 11 items passed, 1616 s
    PASS  power        8 of 8 items passed, 1792 s
    PASS  ir           2 of 2 items passed, 2119 s
    PASS  drc          3 of 3 items passed, 2520 s
    PASS  equiv        6 of 6 items passed, 3084 s
    PASS  gatesim      24 of 24 items passed, 3314 s
    PASS  rtl          7 of 7 items passed, 3396 s
    PASS  mutants      2 of 2 items passed, 3495 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels

Every check passed under the release bars, ``record`` among them against
run 89's figures.

Run 92: CI
----------

``env -i PATH=$PATH HOME=<empty folder> bash .ci/run`` in a new clone of
0792ac7, which holds every input of the build of 2bd29ef, while run 90
shared the machine: ``ci: 7 passed, 0 failed`` in 1,275 s. The function
checks (lock, design, bench, coverage, mutants), the flow through
placement, equivalence of the placed netlist, the early sign-off and the
floorplan check with its faults all passed. The same run on a clean clone
of 9dca77e, which adds the documents and this record, gave ``ci: 7 passed,
0 failed`` in 1,012 s.

Not done
--------

- ``make compare-views`` was not run for release 1.3.
- Scan patterns for the chains of release 1.3 were not made. The scan check
  shifts two patterns of 737 bits through every chain.
- The 802.15.4 acquisitions of the timing loop's mend (mean ``|mid| /
  |on-time|`` from 0.37 to 1.07 before and 0.300 to 0.316 after) came from a
  harness outside the repository. The bench's own checks are the strobe
  position of the 802.15.4 blocks and the slow transmitter of the lowrate
  run.
