Runs 54 to 66: the layouts of release 1.2
=========================================

Release 1.2 is a base-layer respin of release 1.1 with spare cells, a
revision field of ID on tie cells, planned reset and test trees and a
metal-only ECO stage. The function, outline, pins, SRAM placement and straps
are release 1.1's. Run 52 (the trunk's met3 width), run 53 (spare cells) and
run 55 (the ECO trial on the spare-cell layout) have records of their own.
Unless a run says otherwise, the figures below are the sign-off's power,
slack, clocks, electrical and antenna checks on the finished layout, with the
clock figures from ``make check-clocks``.

Run 54: reset and test mode trees alone
---------------------------------------

Commit b36bc73, at four threads, without spare cells and with the trunk at
release 1.1's met3 width. In release 1.1 ``core_rst_n`` and ``test_mode``
became chains of small buffers about every 180 um, and the path from
``core_rst_n`` to the lane 3 synchronizer kept +0.513 ns of the 8.0 ns reset
bound with 26 buffers. Trunks of ``buf_16`` repeaters along the pin row with
a tap at each lane's reset pin took them over. Set before global placement,
the trunks left two tracks of overflow above the third capture bank, so they
are set after global placement and before any repair.

=========================  ======================  ======================
Port                       Release 1.1             Run 54
=========================  ======================  ======================
``core_rst_n``             39 cells, depth 28,     30 cells, depth 12,
                           7.397 ns                4.245 ns
``test_mode``              55 cells, depth 29,     32 cells, depth 10,
                           8.071 ns                3.700 ns
Worst reset path           +0.513 ns               +3.954 ns
=========================  ======================  ======================

Setup was +0.685 ns, hold +0.149 ns, power 104.70 mW and 54,062 cells.
``scan_en`` was left to the repair (633 cells, depth 27, 15.943 ns).

Run 56: everything together
---------------------------

Commit b230d35, at eight threads: the revision ties, the trunk at the met3
layer width (run 52), the spare cells of run 53's plan, the reset trees and
the ECO stage. Setup +0.750 ns, hold +0.147 ns, power 103.38 mW, 54,749
cells, ``core_clk`` insertion 2.707 to 3.249 ns and skew 0.542 ns in both
modes. The spare check failed::

    spares: reach u_farrow_q      268.9 um, u_farrow_q.step1_mu_b\[2\]$_DFF_PP0_ to cluster 59
    FAIL spares: 1 faults, the first: 4 of 9024 registers lie more than 250 um from a serving cluster

The cluster plan came from release 1.1's placed layout, and the registers of
``u_farrow_q`` moved some 55 um further once the spares and the new netlist
were placed. The plan was made again from run 56's own placed layout, which
gives 69 clusters and puts every register within 192.8 um of a cluster
centre on that layout.

Run 57: the new spare plan and a ``scan_en`` trunk
--------------------------------------------------

Commit 38f5a1f. The repair had built ``scan_en`` into a tree of 578 buffers
and inverters at a depth of 27, so ``scan_en`` took a trunk as well. Both
modes hold it constant, and ``make reset-paths`` (added with this run)
measures it with the case taken off: 484 buffers and inverters, depth 18,
12.961 ns to the latest load.

Every target is met:

===============================  ============  ============  ============
Item                             Run 56        Run 57        Target
===============================  ============  ============  ============
Power (mW)                       103.38        104.03        105
Cells after layout               54,749        54,626        58,000
Setup, ss_100C_1v60 (ns)         +0.750        +0.718        +0.5
Hold, ff_n40C_1v95 (ns)          +0.147        +0.142        +0.08
``core_clk`` skew (ns)           0.542         0.499         0.55
``core_clk`` insertion (ns)      3.249         3.223         3.35 (aim)
Worst register to spares (um)    268.9         227.5         250
Worst reset path (ns)            +2.626        +3.125        +2.0 (aim)
===============================  ============  ============  ============

The reset figures are those of ``make reset-paths`` on the finish stage's
extraction, which reads 0.2 ns lower on recovery than the sign-off's own
(+2.836 ns in run 56). The flow's own worst setup figure of run 57 is
-0.003 ns, a Gray bit of lane 3 against the layout's own 2.0 ns budget,
which the sign-off holds to the specification's 8.0 ns.

Run 58: spares of drive 2 (not taken)
-------------------------------------

The review of the release 1.2 plan found that the drive-1 ``xor2``,
``xnor2``, ``a21oi``, ``o21ai``, ``nor2`` and ``a22oi`` spares allow 0.040 to
0.056 pF, less than a net across a cluster's whole reach (R52). Run 58 laid
out spares of drive 2 for these and ``mux2``, 67 clusters of 1,206 cells and
13,161 um2, planned from run 57's placement. The clock balance stopped::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance core_clk_trunk_14_14

A gate-tap group on the held trunk cell ``core_clk_trunk_14_14`` lay under
the balance's floor, and the balance tried to put a buffer ahead of it. With
held cells passed over (a trial change to the balance, not committed), the
group stayed at 2.153 ns and ``core_clk`` skew was 0.992 ns on the clock
report. Release 1.2 keeps the drive-1 spares of run 57. The balance still
stops on a held cell in its way, and a future layout can meet it.

Run 59: release candidate from a clean work tree
------------------------------------------------

Commit 8202354 in a new work tree with an empty build folder, ``make finish
views`` at eight threads, then ``signoff run signoff/oqpsk_analyzer.toml -j 10
--record``. The views came out byte for byte equal to those committed from
run 57, so the layout is run 57's.

The whole sign-off passed (ten of its 30 check lines, the figures and the verdict)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  crossings    10 of 10 items passed, 174 s
    PASS  slack        48 of 48 items passed, 218 s
    PASS  clocks       25 of 25 items passed, 322 s
    PASS  power        8 of 8 items passed, 533 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  lvs          11 of 11 items passed, 1626 s
    PASS  mutants      2 of 2 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  faults       1 of 1 items passed, 6 s
    figures: bench_cycles_per_sample=2 synth_cells=46208 die_area_um2=5.5977e+06 core_area_um2=5.4612e+06 cell_area_um2=6.2096e+05 wire_length_um=4.2012e+06 power_mw=104.03 period_ns=12.5 setup_slack_ns=0.71848 hold_slack_ns=0.14237 timed_endpoints=49556 exceptions=23 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS oqpsk_analyzer: 30 passed; not applicable: lock, frozen, levels, record

``record`` is not applicable in a run that writes the figures, and ``lock``
was not applicable in that work tree, which has no locked folder beside it.
The run wrote ``runs/signoff.csv``. In the same build the project's own
checks passed 8 of 8 (scan shift, four-state reset, clocks, Gray, deskew,
carrier latency 9 cycles, spares, reset paths) and the floorplan check 18 of
18. Lanes, Gray buses and drop:

- lane clocks: worst skew 0.296 ns and worst insertion 1.625 ns (lane 2);
- Gray buses: worst 1.360 ns to the first flop and widest spread 0.382 ns at
  the slow corner, of 12 buses;
- deskew: occupancy 5 to 12 of 16 at full wander, 4 entries spare at each
  end;
- static IR drop: 0.65% on VPWR and 0.45% on VGND.

Run 62: the release bars on run 59's build
------------------------------------------

``signoff run signoff/oqpsk_analyzer.toml -j 12 --release`` in the same work
tree and build as run 59, with run 59's figures in ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2563 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer: 31 passed; not applicable: lock, frozen, levels

Every check passed under the release bars, ``record`` among them.

Run 63: ``make signoff`` from a clean checkout
----------------------------------------------

A clone of commit 7aa32da with no build folder, ``make signoff
SIGNOFF_CORES=12`` in an environment with nothing but ``PATH``, an empty
``HOME``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR``:
synthesis, every layout stage at eight threads, the views, the whole
sign-off, the project's own checks and the floorplan check, in 52 min 30 s.
A first try without ``PYTHON_EXE`` in that environment stopped at the GDS
(``flow/gds.py: Permission denied``); its build folder was removed and the
run started again from empty::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        20 of 20 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 175 s
    PASS  slack        48 of 48 items passed, 290 s
    PASS  clocks       25 of 25 items passed, 463 s
    PASS  power        8 of 8 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1015 s
    PASS  equiv        6 of 6 items passed, 1585 s
    PASS  lvs          11 of 11 items passed, 1661 s
    PASS  gatesim      24 of 24 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1792 s
    PASS  rtl          7 of 7 items passed, 2363 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=2 synth_cells=46208 die_area_um2=5.5977e+06 core_area_um2=5.4612e+06 cell_area_um2=6.2096e+05 wire_length_um=4.2012e+06 power_mw=104.03 period_ns=12.5 setup_slack_ns=0.71848 hold_slack_ns=0.14237 timed_endpoints=49556
    SIGNOFF PASS oqpsk_analyzer: 31 passed; not applicable: lock, frozen, levels
    own checks: 8 passed, 0 failed
    floorplan: 18 passed, 0 failed
    make signoff exit 0

``record`` compared the run's figures with run 59's in ``runs/signoff.csv``
and passed 16 of 16. The finished DEF is byte for byte run 59's. The GDS has
the same size, and its records differ only in the date stamps of the library
header and of the 545 structure headers (BGNLIB, BGNSTR). The committed text
views (LEF, the three Liberty views, both SDC files and the pin file) are
byte for byte those of the build. The own checks gave the figures of run 59:
``core_clk`` 2.724 to 3.223 ns and skew 0.499 ns in both modes, lanes 0.296
ns and 1.625 ns at worst, Gray 1.360 ns and spread 0.382 ns, deskew 5 to 12
of 16, carrier latency 9 cycles, spares 1,242 cells in 69 clusters with a
reach of 227.5 um at worst, worst reset path +3.125 ns (func recovery).

Run 66: the release bars on run 63's build
------------------------------------------

``signoff run signoff/oqpsk_analyzer.toml -j 12 --release --out
build/signoff/release`` in run 63's clone and build, in the same
environment, 39 min 14 s::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  crossings    10 of 10 items passed, 108 s
    PASS  slack        48 of 48 items passed, 207 s
    PASS  clocks       25 of 25 items passed, 403 s
    PASS  power        8 of 8 items passed, 852 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  lvs          11 of 11 items passed, 1266 s
    PASS  equiv        6 of 6 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 1601 s
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  rtl          7 of 7 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2339 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer: 31 passed; not applicable: lock, frozen, levels

The figures are run 63's. ``lock`` is not applicable in a clone that has no
locked folder beside it, as in runs 59, 62 and 63. Run alone (``--only
lock``) in a clone of 7aa32da that has one beside it, it passed 3 of 3.
``frozen`` has nothing to freeze outside an ECO, and ``levels`` finds no
hardened block.

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in
each mode, from ``python3 scripts/worst_paths.py`` on the sign-off of run 57
(the same layout as run 59). Stages count the cells of the data path, with
the repair buffers among them in brackets.

Setup in ``func``:

- +0.719 ns, ``u_measure.stage1_reference[1]`` to ``lower_part[1][24]``, 23
  stages (0), a carry chain of ``fa_1`` whose largest stage takes 1.19 ns.
- +0.738 ns and +0.740 ns, the same chain to ``lower_part[1][23]`` and
  ``[22]``.
- +0.740 ns, ``u_farrow_q.outer_85[0]`` to ``c1[17]``, 28 stages (0), the
  Farrow product.
- +0.754 ns, ``u_carrier.error_step[0]`` to ``error_mean[24]``, 29 stages
  (0), the carrier mean's adder.

All five are full pipeline stages of 10.4 to 11.0 ns of logic with no repair
buffer, and the capture clock arrives 0.3 to 0.4 ns before the launch clock.

Hold in ``func``: +0.162 to +0.163 ns, removal from
``u_lane2_reset.release_stage[1]`` to ``u_lane2.write_ptr[4]`` and
``write_gray[3]``, ``[4]``, ``[1]`` and ``[0]``, 3 stages, through the reset
multiplexer (``mux2_1``, 0.30 ns).

Setup in ``shift``: +15.102 to +15.157 ns from ``core_rst_n`` to the three
gates of ``u_carrier.u_mean_clock_gate`` (39 stages, 29 repair buffers), and
+15.881 and +15.883 ns to the two gates of ``u_despread.u_window_clock_gate``
(36 stages, 26). In ``shift`` the reset bypass makes ``core_rst_n`` a data
input of every register and clock gate of the core, through the repair's
tree behind the core reset synchronizer.

Hold in ``shift``: +0.142 ns from ``u_lane1.read_gray[1]`` into
``u_lane1.u_read_ptr_sync.stage[0][1]``, and +0.144 to +0.151 ns from
``u_lane1.read_gray[2]`` and ``u_lane0.read_gray[3]``, ``[1]`` and ``[4]``
into their synchronizers, 2 stages each. In ``shift`` both ends run on
``core_clk``, and the synchronizer's clock comes about 0.09 ns after the
launching flop's.

Not done
--------

- The drive-2 spares of run 58 are not in the layout (R52 stays open).
