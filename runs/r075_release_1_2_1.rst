Runs 75 to 82: release 1.2.1, carrier lock lost by metal alone
===============================================================

Release 1.2.1 adds EVENTS[10], carrier lock lost, and reads ID
``0x0A5B0101``, on the base layers of release 1.2. The RTL and bench changes
are ``eco/carrier_lock_lost.diff``, which make applies to a copy of the
sources, and the change by metal is ``eco/carrier_lock_lost.tcl``. The
specification's section on release 1.2.1 gives the function and the gates.

.. image:: img/r075_eco_cluster23.png
   :width: 60%

The used spares of cluster 23 (red), free spares (blue) and the wires of the
22 changed nets by layer (met1 blue, met2 green, met3 orange, met4 purple)
around them, from ``make metal-eco-picture`` on run 75's layout. The tapped
carrier lock net and the scan enable and reset nets run on beyond the
window.

Run 75: the change by metal
---------------------------

``make metal-eco THREADS=4`` with the change script on the finished layout of
run 63 (release 1.2, the DEF of runs 57 and 59 byte for byte), three times in
three ECO folders. The three finished DEFs are identical::

    metal_eco: site at (2092.9, 794.5) from 30 pins on 6 nets
    metal_eco: leaf clknet_leaf_1_core_clk_tap_6, 20 sinks, nearest 20.0 um from spare_c23_flop_1
    metal_eco: leaf clknet_leaf_2_core_clk_tap_6, 15 sinks, nearest 54.2 um from spare_c23_flop_1
    metal_eco: new flop on spare_c23_flop_1, 50.6 um from the site, clock clknet_leaf_1_core_clk_tap_6,
        reset net5870 (as u_regs.access_addr\[7\]$_DFFE_PP0P_), scan after u_regs.access_addr\[7\]$_DFFE_PP0P_
        and before u_regs.access_wdata\[14\]$_DFFE_PP0P_
    metal_eco: net net921, 4 pins, 969.6 um routed, driven by rebuffer921 (sky130_fd_sc_hd__inv_4)
    metal_eco: net _022261_, 2 pins, 130.5 um routed, driven by _061295_ (sky130_fd_sc_hd__o2111ai_1)
    metal_eco: net eco_read_bit_10, 2 pins, 102.3 um routed, driven by spare_c23_inv_1 (sky130_fd_sc_hd__inv_2)
    metal_eco: 8 spares used, 0 cells left with open outputs (spares_used.txt)
    metal_eco: 22 nets changed and routed again (changed.txt), 0 other nets rewired by the router (rewired.txt)
    metal_eco: 0 router violations, 0 wiring faults, 0 antenna violations

Each new flop took the leaf with the nearest sink, and the second flop was
inserted after the first, so chain 9 runs ``u_regs.access_addr[7]``,
``spare_c23_flop_0``, ``spare_c23_flop_1``, ``u_regs.access_wdata[14]``.
The first version of the stage listed both new flops after
``access_addr[7]`` in ``new_flops.txt`` (design review R60). The longest net
that a spare drives is 102 um, so no ``buf_2`` went in. The longest of the
changed nets are release 1.2's own, on their own drivers. The finish stage's
setup and hold figures equal release 1.2's, and the LEF and pin order equal
release 1.2's byte for byte.

Run 76: the gates against the changed RTL
-----------------------------------------

Before the patch's bench was ready, a copy of the ECO configuration judged
run 75's layout against a copy of the RTL with the change (the RTL that
``eco/carrier_lock_lost.diff`` holds), ``-j 4``::

    PASS  frozen       3 of 3 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  slack        48 of 48 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  clocks       25 of 25 items passed, 349 s
    PASS  rtl          7 of 7 items passed, 1254 s
            note: not a full proof: 1072 of 27652 compare points rest on 20000 random cycles (u_carrier.i_cos[24], ...)

``equiv`` proved 9,071 of 9,071 registers' next states, and ``rtl`` found no
difference in 64 random runs. The hand mapping is therefore exact, with the
polarity of every tapped net as the script assumes.

Run 77: the project's checks on the ECO build
---------------------------------------------

``make metal-eco-checks`` with the spare map, 6 of 6::

    scan: new flop spare_c23_flop_0 on chain 9 at index 424 from scan_in[9] (0 is the first flop) ...
    scan: chain 9 traced from scan_in[9] to scan_out[9], 737 flops: 735 stitched and 2 new
    PASS scan shift
    clocks: core_clk func, slow corner, 8092 sinks, insertion 2.724 to 3.223 ns, skew 0.499 ns, targets 0.6 and 3.5 ns: PASS
    PASS spares: 1242 cells in 69 clusters, 8 used and 1096 free, every one of 9026 registers within 250 um of a free flop and 8 free gates
    PASS resets func: worst reset path +3.124 ns (recovery at u_gardner_i.mid[8]$_DFF_PP0_/RESET_B), aim 2.0 ns
    PASS spare map: ... 2 new flops (spare_c23_flop_0 on chain 9 at index 424, spare_c23_flop_1 on chain 9 at index 425)
    metal-eco checks: 6 passed, 0 failed

Gray buses read 1.360 ns at worst and 0.382 ns of spread, as in release 1.2.
The worst reset path lost 1 ps to the new load on ``net5870``. ``make
metal-eco-paths`` gives the worst path through each changed net. The tightest
are the new flops' own hold paths on their leaf::

    eco path: func hold eco_carrier_locked_last slack 0.275 from spare_c23_flop_1/Q to u_regs.access_wdata[14]$_DFFE_PP0P_/SCD
    eco path: func hold eco_carrier_lock_lost_next slack 0.283 from spare_c23_flop_1/Q to spare_c23_flop_0/D
    eco path: func setup _022261_ slack 3.898 from u_symbols.busy$_DFFE_PP0P_/Q to u_regs.ack_rdata[10]$_DFFE_PP0P_/D
    PASS eco paths: func setup, 17 of 22 changed nets timed, every one at 0.5 ns or more

No path that the change touched is among the five worst of either check in
either mode (table below). ``make metal-eco-check-faults`` on run 75's
layout failed every case that its map allows (11), among them the new flops
bypassed on the chain (scan and floorplan checks), a chain over 1,000 flops
and a chain one flop off its log. The cases of a left gate and of a replaced
flop need a map that has one and printed NOT RUN there. On the ECO of
``eco/spare_trial.tcl`` all twelve earlier cases still fail.

Runs 78 and 79: the ECO's figures
---------------------------------

Run 78 is the ECO configuration with ``--record`` on run 75's layout, all
layout and timing checks: 20 passed, among them frozen (0 cells added,
removed, resized or moved, 22 nets rerouted), drc, lvs, antenna, slack
(+0.718 ns setup, +0.142 ns hold), clocks and electrical. Power and IR
failed there because release 1.2's bench reads ID ``0x0A5B0100``, and the
patch's bench was not yet in. With the patch's bench, a second pass gave
bench, coverage, power (104.04 mW) and IR (0.65% and 0.45%) and was stopped
before its mutants, gate-level simulation and rtl, which the release run
repeats. Run 79 recorded bench and power with the final patch, which holds
the lock loss lag checks (240 to 320 pairs for a 30 degree step). Its bench
note reads ``the runs took 41 s in all``, on a machine running other jobs.
The same twelve runs took 27.3 s alone.

Run 80: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_CORES=12`` in a new clone of d8dfaa8 with an empty
build folder, in an environment of PATH, an empty HOME, PDK_ROOT, PDK,
FLOW_HOME, PYTHON_EXE and TMPDIR, 91.7 minutes, exit 0. It built release
1.2's layout from ``rtl/`` and the flow, signed it off, and then ran ``make
metal-eco-release``::

    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels
    own checks: 8 passed, 0 failed
    floorplan: 18 passed, 0 failed
    metal-eco checks: 6 passed, 0 failed
    PASS eco paths: func setup, 17 of 22 changed nets timed, every one at 0.5 ns or more
    PASS eco paths: shift hold, 17 of 22 changed nets timed, every one at 0.08 ns or more
    PASS  frozen       3 of 3 items passed, 330 s
    PASS  gatesim      24 of 24 items passed, 1733 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  rtl          7 of 7 items passed, 2490 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer_eco: 32 passed; not applicable: levels, faults

``lock`` passed in both, since the clone stands beside the locked folder.
The base's DEF is run 63's byte for byte, and the ECO's DEF is run 75's. The
committed views equal the rebuilt ones: ``views/release_1_2/`` those of the
base and ``views/`` those of the ECO. The mutants of the ECO's draw are 27
of 30 and 16 of 20 caught, as in the base's. One falls in the new logic
(``u_regs.carrier_locked_last`` stuck at 1), caught by ``+test=resets``.
The seven survivors are those of runs 73 and 74, with their proofs and
arguments.

=====================================  ===============  ===============
Figure (sign-off)                      Release 1.2      Release 1.2.1
=====================================  ===============  ===============
Setup, both modes                      +0.718 ns        +0.718 ns
Hold, both modes                       +0.142 ns        +0.142 ns
Power                                  104.03 mW        104.04 mW
IR drop, VPWR / VGND                   0.65% / 0.45%    0.65% / 0.45%
Cells after layout                     54,626           54,626
Cells added, removed, resized, moved   n/a              0, 0, 0, 0
Nets rerouted                          n/a              22
Cells of the synthesized netlist       46,208           46,443
DRC violations                         0                0
=====================================  ===============  ===============

The changed RTL synthesizes to 235 more cells than release 1.2's, since
synthesis maps the read multiplexer afresh. The layout is release 1.2's with
eight spares connected.

The five worst paths of each check and mode, from ``python3
scripts/worst_paths.py`` on the ECO's sign-off. None passes through a cell
or net that the ECO changed. The worst paths through those nets are run 77's
(+3.440 ns setup, +0.275 ns hold)::

    setup func ss_100C_1v60
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.719 | core_clk | u_measure.stage1_reference[1]$_DFF_P_ | u_measure.lower_part[1][24]$_DFF_P_ | 23 (0) | 11.00 | 3.15 / 2.81 | fa_1 1.19
    +0.738 | core_clk | u_measure.stage1_reference[1]$_DFF_P_ | u_measure.lower_part[1][23]$_DFF_P_ | 23 (0) | 11.00 | 3.15 / 2.81 | fa_1 1.19
    +0.740 | core_clk | u_farrow_q.outer_85[0]$_DFF_PP0_ | u_farrow_q.c1[17]$_DFF_PP0_ | 28 (0) | 10.58 | 3.08 / 2.83 | sdfrtp_2 1.14
    +0.740 | core_clk | u_measure.stage1_reference[1]$_DFF_P_ | u_measure.lower_part[1][22]$_DFF_P_ | 22 (0) | 10.86 | 3.15 / 2.84 | fa_1 1.19
    +0.754 | core_clk | u_carrier.error_step[0]$_DFF_P_ | u_carrier.error_mean[24]$_DFFE_PP0P_ | 29 (0) | 10.39 | 3.12 / 2.70 | fa_2 0.77

    hold func ff_n40C_1v95
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.162 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.write_ptr[4]$_DFFE_PP0P_ | 3 (0) | 0.50 | 0.48 / 0.53 | mux2_1 0.30
    +0.162 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.write_gray[3]$_DFFE_PP0P_ | 3 (0) | 0.50 | 0.48 / 0.53 | mux2_1 0.30
    +0.163 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.write_gray[4]$_DFFE_PP0P_ | 3 (0) | 0.50 | 0.48 / 0.53 | mux2_1 0.30
    +0.163 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.write_gray[1]$_DFFE_PP0P_ | 3 (0) | 0.50 | 0.48 / 0.53 | mux2_1 0.30
    +0.163 | asynchronous | u_lane2_reset.release_stage[1]$_DFF_PP0_ | u_lane2.write_gray[0]$_DFFE_PP0P_ | 3 (0) | 0.50 | 0.48 / 0.53 | mux2_1 0.30

    setup shift ss_100C_1v60
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +15.102 | core_clk | core_rst_n | u_carrier.u_mean_clock_gate.u_gate_group2 | 39 (29) | 11.78 | 3.08 / 1.89 | buf_2 0.53
    +15.104 | core_clk | core_rst_n | u_carrier.u_mean_clock_gate.u_gate | 39 (29) | 11.78 | 3.08 / 1.89 | buf_2 0.53
    +15.157 | core_clk | core_rst_n | u_carrier.u_mean_clock_gate.u_gate_group1 | 39 (29) | 11.78 | 3.08 / 1.94 | buf_2 0.53
    +15.881 | core_clk | core_rst_n | u_despread.u_window_clock_gate.u_gate | 36 (26) | 10.93 | 3.08 / 1.88 | buf_4 0.70
    +15.883 | core_clk | core_rst_n | u_despread.u_window_clock_gate.u_gate_group1 | 36 (26) | 10.93 | 3.08 / 1.88 | buf_4 0.70

    hold shift ff_n40C_1v95
    slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns
    +0.142 | core_clk | u_lane1.read_gray[1]$_DFFE_PP0P_ | u_lane1.u_read_ptr_sync.stage[0][1]$_DFF_PP0_ | 2 (0) | 0.19 | 1.08 / 1.17 | sdfrtp_1 0.19
    +0.144 | core_clk | u_lane1.read_gray[2]$_DFFE_PP0P_ | u_lane1.u_read_ptr_sync.stage[0][2]$_DFF_PP0_ | 2 (0) | 0.19 | 1.08 / 1.17 | sdfrtp_1 0.19
    +0.148 | core_clk | u_lane0.read_gray[3]$_DFFE_PP0P_ | u_lane0.u_read_ptr_sync.stage[0][3]$_DFF_PP0_ | 2 (0) | 0.19 | 1.06 / 1.14 | sdfrtp_1 0.19
    +0.150 | core_clk | u_lane0.read_gray[1]$_DFFE_PP0P_ | u_lane0.u_read_ptr_sync.stage[0][1]$_DFF_PP0_ | 2 (0) | 0.19 | 1.06 / 1.14 | sdfrtp_1 0.19
    +0.151 | core_clk | u_lane0.read_gray[4]$_DFFE_PP0P_ | u_lane0.u_read_ptr_sync.stage[0][4]$_DFF_PP0_ | 2 (0) | 0.19 | 1.06 / 1.14 | sdfrtp_1 0.19

Run 81: the release bars
------------------------

``signoff run signoff/oqpsk_analyzer_eco.toml --release -j 12`` on run 80's
build, in the same environment, 45.8 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  gatesim      24 of 24 items passed, 1872 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer_eco: 32 passed; not applicable: levels, faults

Run 82: CI
----------

``env -i PATH=$PATH HOME= bash .ci/run`` on a clean clone of 1d6934f, the
commit that records run 80, gave ``ci: 7 passed, 0 failed`` in about 18
minutes. The ECO is not part of CI, which builds through global placement.

Not done
--------

- The change script was mapped by hand onto the spares, and equiv and rtl
  prove it. No patch is derived from the changed netlist.
- The new flops' clock leaf is chosen by distance. Its arrival is judged
  only afterwards (the clock report and the sign-off's clocks check).
- Mutants 19 and 25 of release 1.2's draw (19 and 26 of release 1.2.1's)
  rest on written arguments, without a tool check (run 73).
- The scan patterns for release 1.2.1 are not made. The scan shift
  simulation passes through all sixteen chains with chain 9 at 737 flops.
