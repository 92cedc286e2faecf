Runs
====

One row per run of the flow. WNS and TNS are setup figures at ss_100C_1v60 in the func mode,
from the stage named, with 5% derates and 3% setup uncertainty. Hold, overflow and DRC are
given once the stage that measures them has run. Area is the standard-cell area with the scan
flops, without the SRAMs. From run 4 on, WNS, TNS and hold are the flow's figures on
extracted parasitics, hold is the worst of both modes at ff_n40C_1v95, and DRC counts the
detailed router's violations. The sign-off command's own figures for the recorded run are in
``signoff.csv``, which the command writes with ``--record``.

The RTL is frozen at commit a45176b, from run 18 on. Its scan-ready netlist has 46,707 cells, and
the floorplan fixes the die at 5290.40 x 1058.08 um (5.000:1, 5.598 mm2) around a core of 5269.76 x
1036.32 um, at a starting utilization of 44.98% (46.2% on the placed layout). Runs 2 to 18 all
build this RTL, and so do the later runs up to 27. From run 29 on the RTL has the clock gates of
release 1.1, whose reason is the power report of run 27 and which ``make equivalence-release``
proves equal to the frozen RTL register by register. Runs 75 to 81 judge release 1.2.1, the
layout of release 1.2 changed in metal alone, against a copy of the RTL with
``eco/carrier_lock_lost.diff`` applied. From run 83 on, the layouts are of
the RTL of release 1.3, which holds that change and the release's mends.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - 1
     - d510f7a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,423
     - 0.519 (before scan)
     - r001_first_synthesis.rst
   * - 2
     - 39e9dc3
     - placement
     - -2.147
     - -3.899
     - not run
     - not run
     - n/a
     - 46,819
     - 0.546
     - r002_first_placement.rst
   * - 3
     - b64ab0f
     - placement
     - -0.090
     - -0.107
     - not run
     - not run
     - n/a
     - 46,819
     - 0.546
     - r002_first_placement.rst
   * - 4
     - ffc0aeb
     - GDS, whole sign-off
     - +0.190
     - 0.000
     - +0.148
     - 86
     - 0
     - 60,679
     - 0.653
     - r004_first_gds.rst
   * - 5
     - 33ca322
     - GDS, whole sign-off
     - +0.274
     - 0.000
     - +0.136
     - 127
     - 0
     - 61,191
     - 0.650
     - r005_clock_tree_and_signoff.rst
   * - 6
     - (not committed)
     - clock tree, stopped
     - +0.123
     - 0.000
     - n/a
     - not run
     - not run
     - n/a
     - n/a
     - r005_clock_tree_and_signoff.rst
   * - 7
     - 23103cc (reverted)
     - GDS, sign-off stopped
     - +0.200
     - 0.000
     - +0.014
     - not read
     - 0
     - 61,233
     - 0.650
     - r005_clock_tree_and_signoff.rst
   * - 8
     - 798dcff
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r008_bench_mutants.rst
   * - 9
     - 5606d3a
     - GDS (rebuild of run 5)
     - +0.274
     - 0.000
     - +0.136
     - 127
     - 0
     - 61,191
     - 0.650
     - r010_test_enable_and_clock_balance.rst
   * - 10
     - (not committed)
     - GDS, partial sign-off
     - +0.279
     - 0.000
     - +0.100
     - 71
     - 0
     - 60,315
     - 0.662
     - r010_test_enable_and_clock_balance.rst
   * - 11
     - (not committed)
     - GDS, partial sign-off
     - +0.130
     - 0.000
     - +0.116
     - not kept
     - 0
     - 60,413
     - 0.667
     - r010_test_enable_and_clock_balance.rst
   * - 12
     - (not committed)
     - GDS, partial sign-off
     - +0.828
     - 0.000
     - +0.074
     - 69
     - 0
     - 59,900
     - 0.658
     - r010_test_enable_and_clock_balance.rst
   * - 13
     - (not committed)
     - GDS, partial sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - r010_test_enable_and_clock_balance.rst
   * - 14
     - (not committed)
     - GDS
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - r010_test_enable_and_clock_balance.rst
   * - 15
     - (not committed)
     - GDS
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - r010_test_enable_and_clock_balance.rst
   * - 16
     - (not committed)
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - n/a
     - r010_test_enable_and_clock_balance.rst
   * - 17
     - (not committed)
     - GDS, partial sign-off
     - not kept
     - not kept
     - not kept
     - 71
     - 0
     - not kept
     - not kept
     - r010_test_enable_and_clock_balance.rst
   * - 18
     - b217649
     - GDS, whole sign-off
     - +0.807
     - 0.000
     - +0.089
     - 71
     - 0
     - 59,925
     - 0.658
     - r010_test_enable_and_clock_balance.rst
   * - 19
     - d505c76
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r019_bench_survivors.rst
   * - 20
     - a7594aa
     - GDS, sign-off slack and electrical
     - +0.016
     - 0.000
     - +0.100
     - 156
     - 0
     - 60,208
     - 0.658
     - r020_clock_trunk.rst
   * - 21
     - 37bd9e3
     - GDS, whole sign-off
     - +1.139
     - 0.000
     - +0.100
     - 0
     - 0
     - 62,320
     - 0.668
     - r021_routing_overflow.rst
   * - 22
     - 503013d
     - own checks on the layout of run 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,925
     - 0.658
     - r022_checks_on_signoff_parasitics.rst
   * - 23
     - b6da87e
     - hand-off views of run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - r023_handoff_views.rst
   * - 24
     - 411374e
     - testbench runs on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r024_deskew_carrier_throughput.rst
   * - 25
     - 32ba92d
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.677
     - 0.000
     - +0.108
     - 0
     - 0
     - 63,157
     - 0.673
     - r025_closure.rst
   * - 26
     - bfb37e4
     - clean checkout, ``make signoff`` (SIGNOFF PASS), release 1.0
     - +0.677
     - 0.000
     - +0.108
     - 0
     - 0
     - 63,157
     - 0.673
     - r026_release_1_0.rst
   * - 27
     - 7c7a41f
     - analysis of run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - r027_power_and_repair_baseline.rst
   * - 28
     - 966358c, a0a194a
     - global route, trials on the 1.0 RTL (stopped on overflow)
     - +0.666 (tree stage)
     - 0.000
     - n/a
     - 2
     - n/a
     - 53,116 (tree stage)
     - n/a
     - r028_slew_limit_and_gate_taps.rst
   * - 29
     - cc8e749
     - GDS, sign-off power, slack, clocks, electrical
     - +0.055
     - 0.000
     - +0.095
     - 0
     - 0
     - 51,505
     - 0.595
     - r029_gated_rtl_first_layouts.rst
   * - 30
     - 767ad6b, 959b161
     - GDS, sign-off power, slack, clocks, electrical
     - -0.153
     - -0.248
     - +0.158
     - 0
     - 0
     - 54,850
     - 0.630
     - r029_gated_rtl_first_layouts.rst
   * - 31
     - trial on 959b161
     - GDS, sign-off power, slack, clocks
     - -0.834
     - -3.761
     - +0.151
     - 0
     - 0
     - 56,493
     - 0.633
     - r031_gate_copy_size.rst
   * - 32
     - trial on 959b161
     - balance (hold ECO stopped)
     - -0.378 (global route)
     - -13.725
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - r031_gate_copy_size.rst
   * - 34
     - trial on 5acdd85
     - global route (stopped on overflow)
     - +0.493 (tree stage)
     - 0.000
     - +0.405 (tree stage)
     - 2
     - n/a
     - 52,875 (tree stage)
     - n/a
     - r031_gate_copy_size.rst
   * - 33
     - 1a5285a
     - GDS, whole sign-off (SIGNOFF FAIL: slack, rebuilt, record)
     - -0.153
     - -0.248
     - +0.158
     - 0
     - 0
     - 54,850
     - 0.630
     - r033_main_line_whole_signoff.rst
   * - 35
     - 0fcde41
     - GDS, sign-off's power, slack, clocks and electrical checks
     - +0.265
     - 0.000
     - +0.148
     - 0
     - 0
     - 54,270
     - 0.613
     - r035_gate_taps_and_leaves.rst
   * - 36
     - 397b067
     - GDS, whole sign-off (SIGNOFF FAIL: antenna, and slack on its pending row alone; open: rebuilt, record)
     - +0.265
     - 0.000
     - +0.148
     - 0
     - 0
     - 54,270
     - 0.613
     - r035_gate_taps_and_leaves.rst
   * - 37
     - f85f105
     - GDS, whole sign-off (SIGNOFF OPEN: antenna, rebuilt, record)
     - +0.265
     - 0.000
     - +0.148
     - 0
     - 0
     - 54,263
     - 0.613
     - r037_balance_eco_release_1_1.rst
   * - 38
     - trial on f85f105 (balance, 9a0131f)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.265
     - 0.000
     - +0.148
     - 0
     - 0
     - 54,075
     - 0.612
     - r037_balance_eco_release_1_1.rst
   * - 39
     - trial on 9a0131f (trunk spacing)
     - GDS, finish stage only
     - +0.265
     - 0.000
     - +0.122
     - 0
     - 0
     - 54,059
     - 0.612
     - r037_balance_eco_release_1_1.rst
   * - 40
     - trial on 9a0131f (balance cells, fca95c4)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.265
     - 0.000
     - +0.147
     - 0
     - 0
     - 54,066
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 41
     - trial on fca95c4 (ECO setup repair)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.098
     - 0.000
     - +0.150
     - 0
     - 0
     - 54,123
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 42
     - trial on fca95c4 (SRAM input diodes)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.112
     - 0.000
     - +0.151
     - 0
     - 0
     - 54,343
     - 0.613
     - r037_balance_eco_release_1_1.rst
   * - 43
     - trial on fca95c4 (trunk routed first)
     - GDS, finish stage only
     - -0.009
     - -0.009
     - +0.152
     - 0
     - 0
     - 54,427
     - 0.613
     - r037_balance_eco_release_1_1.rst
   * - 44
     - trial on fca95c4 (ECO at 8.0 ns Gray budget)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - -0.686 (2.0 ns Gray budget)
     - -6.023
     - +0.152
     - 0
     - 0
     - 54,119
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 45
     - trial on 0e1c781 (ECO by sizes, 7bda214)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 46
     - trial on 0e1c781 (ECO at 0.60 ns)
     - GDS, sign-off power, slack, clocks, electrical, antenna
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 47
     - 4eb2907
     - GDS, whole sign-off with --record (SIGNOFF FAIL: record on its own writing; open: antenna, rebuilt)
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 48
     - 742df46
     - GDS, whole sign-off from a clean clone (SIGNOFF OPEN: antenna)
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r037_balance_eco_release_1_1.rst
   * - 49
     - 72a0fd0 and the code of 57a6f1c
     - GDS in a work tree, cut blockages over the SRAMs; sign-off power, slack, clocks, electrical and antenna pass
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r049_sram_pin_access_release_1_1.rst
   * - 50
     - 38be28f
     - GDS, whole sign-off from a clean clone with --record (SIGNOFF FAIL: rebuilt, views of run 47)
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r049_sram_pin_access_release_1_1.rst
   * - 51
     - 5de1720
     - GDS, whole sign-off from a clean clone (SIGNOFF PASS, 32 passed), then the release bars (SIGNOFF PASS)
     - +0.111
     - 0.000
     - +0.152
     - 0
     - 0
     - 54,085
     - 0.611
     - r049_sram_pin_access_release_1_1.rst
   * - 52
     - 666b09b
     - GDS, sign-off power, slack, clocks, electrical (trunk's met3 at the layer width, on release 1.1)
     - n/a
     - n/a
     - +0.136 (sign-off)
     - 0
     - 0
     - 53,787
     - n/a
     - r052_trunk_met3_width.rst
   * - 53
     - b3119eb
     - GDS, sign-off subset with spare cells (65 clusters), two runs
     - n/a
     - n/a
     - +0.134 (sign-off)
     - 0
     - 0
     - 55,752
     - 0.625
     - r053_spare_cells.rst
   * - 54
     - b36bc73
     - GDS, sign-off slack and power with reset and test mode trunks, four threads
     - n/a
     - n/a
     - +0.149 (sign-off)
     - 0
     - 0
     - 54,062
     - n/a
     - r054_release_1_2.rst
   * - 55
     - 7517990
     - metal-only ECO trial on run 53's layout, ECO sign-off (8 checks passed), one cell moved fails frozen
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 55,752
     - n/a
     - r055_metal_eco_trial.rst
   * - 56
     - b230d35
     - GDS, sign-off subset; spare check fails (268.9 um)
     - +0.060
     - 0.000
     - +0.147 (sign-off)
     - 0
     - 0
     - 54,749
     - 0.620
     - r054_release_1_2.rst
   * - 57
     - 38f5a1f
     - GDS, sign-off subset; every target met
     - -0.003 (Gray bit at the layout's 2.0 ns)
     - -0.003
     - +0.154
     - 0
     - 0
     - 54,626
     - 0.621
     - r054_release_1_2.rst
   * - 58
     - 38f5a1f with drive-2 spares (not committed)
     - clock balance stopped on a held trunk cell; with it passed over, skew 0.992 ns
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 54,496
     - 0.622
     - r054_release_1_2.rst
   * - 59
     - 8202354
     - GDS and views from an empty build, whole sign-off with --record
     - -0.003
     - -0.003
     - +0.154
     - 0
     - 0
     - 54,626
     - 0.621
     - r054_release_1_2.rst
   * - 60
     - 8202354
     - metal-only ECO trial on run 59's layout and its sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 61
     - 8202354
     - run 60's DEF with one cell moved a site, sign-off frozen
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r055_metal_eco_trial.rst
   * - 62
     - 8202354 (run 59's build)
     - release bars on run 59's build (SIGNOFF PASS, 31 passed)
     - -0.003
     - -0.003
     - +0.154
     - 0
     - 0
     - 54,626
     - 0.621
     - r054_release_1_2.rst
   * - 63
     - 7aa32da
     - make signoff from a clean checkout (SIGNOFF PASS, 31 passed)
     - -0.003
     - -0.003
     - +0.154
     - 0
     - 0
     - 54,626
     - 0.621
     - r054_release_1_2.rst
   * - 64
     - 7aa32da (with eco/revision_flip.diff)
     - metal revision of ID bit 0 on run 59's layout and its sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 65
     - 7aa32da
     - run 64's layout against the unchanged RTL, sign-off equiv and rtl
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r055_metal_eco_trial.rst
   * - 66
     - 7aa32da (run 63's build)
     - release bars on run 63's build
     - -0.003
     - -0.003
     - +0.154
     - 0
     - 0
     - 54,626
     - 0.621
     - r054_release_1_2.rst
   * - 67
     - 1b5e3c6
     - ECO trial with the spare map on run 59's layout, own layout checks 6 of 6
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 68
     - 1b5e3c6
     - metal revision of ID bit 0 on run 59's layout, own layout checks 6 of 6
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 69
     - 1b5e3c6
     - a Gray pointer bit on a spare (tests/eco/gray_bit.tcl), own layout checks 6 of 6
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 70
     - 1b5e3c6
     - a synchronizer first stage on a spare (tests/eco/sync_stage.tcl), Gray check fails
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 54,626
     - 0.621
     - r055_metal_eco_trial.rst
   * - 71
     - 1b5e3c6
     - ECO check faults on the builds of runs 67 and 69, 12 of 12 fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r055_metal_eco_trial.rst
   * - 72
     - b93450e (run 59's build)
     - own checks and their faults without a map, as run 59
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r055_metal_eco_trial.rst
   * - 73
     - 85ebf6e
     - function checks, 27 of 30 and 16 of 20 mutants caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r056_release_1_2_survivors.rst
   * - 74
     - d2da7b4
     - mutant proofs, 9 of 9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r056_release_1_2_survivors.rst
   * - 75
     - 8acce49
     - metal-only ECO of release 1.2.1 on run 63's layout, 8 spares, 22 nets, 0 router violations
     - +0.718 (sign-off)
     - n/a
     - +0.142 (sign-off)
     - n/a
     - 0
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 76
     - 8acce49 (trial RTL copy)
     - ECO sign-off frozen, equiv, rtl, slack, electrical and clocks against the changed RTL, 6 of 6
     - +0.718
     - n/a
     - +0.142
     - n/a
     - n/a
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 77
     - ef3fa2b
     - own layout checks on run 75's layout with the spare map, 6 of 6; ECO paths; check faults
     - n/a
     - n/a
     - +0.275 (ECO paths)
     - n/a
     - n/a
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 78
     - baccc30
     - ECO sign-off with --record, layout and timing checks 20 passed, power and IR need the patch's bench
     - +0.718
     - n/a
     - +0.142
     - n/a
     - 0
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 79
     - dba178d
     - ECO bench and power with --record, 104.04 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r075_release_1_2_1.rst
   * - 80
     - d8dfaa8
     - make signoff from a clean checkout: release 1.2 rebuilt and signed off, then the ECO and its sign-off
     - +0.718
     - n/a
     - +0.142
     - n/a
     - 0
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 81
     - d8dfaa8
     - signoff run --release with the ECO's configuration on run 80's build
     - +0.718
     - n/a
     - +0.142
     - n/a
     - 0
     - 54,626
     - 0.621
     - r075_release_1_2_1.rst
   * - 82
     - 1d6934f
     - CI from a clean clone with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r075_release_1_2_1.rst
   * - 86
     - a429dce
     - carrier acquisition in simulation of the RTL (``make carrier-acquisition``), and the bench's EVM
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r086_carrier_acquisition.rst
   * - 83
     - d5aa4b2
     - global route on the RTL with release 1.2.1 merged: stopped, 3 tracks over after three hot spot rounds
     - +0.490 (global route)
     - 0
     - +0.099
     - 3
     - n/a
     - 53,663
     - 0.616
     - r083_release_1_3.rst
   * - 84
     - d5aa4b2
     - as run 83 with routability-driven placement: stopped, 3 tracks over
     - n/a
     - n/a
     - n/a
     - 3
     - n/a
     - 53,522
     - 0.613
     - r083_release_1_3.rst
   * - 85
     - d5aa4b2
     - as run 83 with hot spots spread 30 um around, then GDS with the balance mended around held trunk cells
     - +0.234 (Gray bit at the layout's 2.0 ns)
     - 0
     - +0.152
     - 0
     - 0
     - 54,975
     - 0.621
     - r083_release_1_3.rst
   * - 87
     - 31e1ec7
     - carrier run with 40 and 60 degree steps at 20 kHz, seeds 1 to 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r083_release_1_3.rst
   * - 88
     - 7b7d174
     - make signoff on the whole release (30 passed; rebuilt and record failed as expected, reset aim missed)
     - -0.003 (Gray bit at the layout's 2.0 ns)
     - -0.003
     - +0.152
     - 0
     - 0
     - 55,079
     - 0.622
     - r083_release_1_3.rst
   * - 89
     - 8088e27
     - layout with the core reset release bounded, views, sign-off with --record and the own checks
     - -0.020 (Gray bit at the layout's 2.0 ns)
     - -0.020
     - +0.153
     - 0
     - 0
     - 54,989
     - 0.623
     - r083_release_1_3.rst
   * - 90
     - 2bd29ef
     - make signoff from a clean checkout (SIGNOFF PASS, 32 passed; own checks 8 of 8, floorplan 18 of 18)
     - -0.020 (Gray bit at the layout's 2.0 ns)
     - -0.020
     - +0.153
     - 0
     - 0
     - 54,989
     - 0.623
     - r083_release_1_3.rst
   * - 91
     - 2bd29ef
     - signoff run --release on run 89's build (SIGNOFF PASS, 32 passed)
     - +0.740 (sign-off)
     - n/a
     - +0.155 (sign-off)
     - n/a
     - 0
     - 54,989
     - 0.623
     - r083_release_1_3.rst
   * - 92
     - 0792ac7
     - CI from a clean clone with an empty HOME (7 of 7)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r083_release_1_3.rst
