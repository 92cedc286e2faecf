Run 27: where the power and the repair cells of release 1.0 go
===============================================================

Release 1.1 is to take power and area out of the block without changing its function. Run 27
measures where both go in release 1.0, from the sign-off of run 26 (commit bfb37e4). It reads the
sign-off's per-instance power table, its workload run and its timing reports, and the placement and
finish databases of the same build. No design, flow, constraint or sign-off file was changed. The
two scripts of this record came in at commit 7c7a41f and ran on the build folder of run 26::

    make power-groups POWER_DIR=<run 26>/signoff/full/power POWER_NETLIST=<run 26>/finish/oqpsk_analyzer.v
    make repair-causes REPAIR_DB=<run 26>/finish/oqpsk_analyzer.odb POWER_DIR=<run 26>/signoff/full/power
    make repair-causes REPAIR_DB=<run 26>/place/oqpsk_analyzer.odb

Every figure below is from run 26 unless another run is named. Both scripts were seen to fail on
bad inputs (``make power-groups-fault repair-causes-fault``)::

    PASS power fault with the table cut inside a line: the check fails
    PASS power fault with the table cut after a line: the check fails
    PASS power fault without a netlist: the check fails
    PASS repair fault without a database: the check fails
    PASS repair fault without parasitics: the check fails

The workload
------------

The sign-off's power comes from one testbench run, ``+test=workload``, in the func mode at
tt_025C_1v80. It sends telemetry at 10 Msym/s with the CIC in bypass (decimation 1), starts the
symbol store, a measurement of 400 symbols and a capture, and reads all three back. The run lasted
327,144 ns, which is 26,171 ``core_clk`` cycles (13,084 to 13,085 cycles of each lane clock and
3,270 of ``ring_clk``). The activity covers the whole run, link-up and configuration included. It
comes from a simulation without cell delays, so glitches are not in it.

The registers' Q activity shows which units worked (table under Power by unit). The matched
filters (0.22 transitions per register and cycle) and the deskew (0.17) were the busiest, then
the Farrow interpolators and the carrier loop (0.08) and the Gardner detectors (0.06). The
measurement clock gate was open in 28.4% of the cycles (about 7,400) and the capture gate in
31.9%. Three units did close to nothing:

- In each CIC 301 of 318 registers never changed, since bypass uses the output stage alone.
- In the despreader 237 of 279 never changed, since telemetry carries no chips.
- The register file moved at 0.0002 transitions per register and cycle, when the host wrote it.

The workload does not stand for the block's measuring mode. About a quarter of the run is
measurement and read-out, with the capture and the store running beside it, and the rest is
link-up, configuration over the ring and loop acquisition. A block left measuring would keep the
measurement clock open nearly all the time, and the 802.15.4 setting (CIC decimation 5, despreader
working) is not in the run at all. The figures below break down this one run, and a unit's share in
another mode moves with its gate's duty and its data.

Power by group
--------------

The table has 390,360 rows, of which 63,164 are netlist cells and the rest fill, tap and decap.
The script finds the clock network by tracing the mode's six clocks from their ports through every
combinational cell and the clock gates' CLK to GCLK arc up to the register and SRAM pins. This gives
the same 1,068 clock cells as the sign-off. The sign-off counts the repair buffers in its
combinational group and adds the specification's 6 mW per SRAM (42.0 mW for seven) to the SRAMs'
Liberty power. The script does the same, and every group agrees to 0.0001 mW::

    against the sign-off's figures (mW)
      clock          sign-off   21.936  table   21.936  difference +0.0000
      sequential     sign-off   30.683  table   30.683  difference +0.0000
      combinational  sign-off   14.265  table   14.265  difference +0.0000
      macro          sign-off   50.859  table   50.859  difference +0.0000
      total          sign-off  117.743  table  117.743  difference +0.0000

Run 26, in mW:

==================================================  ======  ========  =========  =======  =====
Group                                               Cells   Internal  Switching  Total    Share
==================================================  ======  ========  =========  =======  =====
Clock network                                       1,068   5.703     16.232     21.936   18.6%
Registers                                           9,024   28.715    1.969      30.683   26.1%
Synthesized and restructured logic, ties, diodes    38,753  2.725     3.866      6.591    5.6%
Repair, hold, scan_en, port and antenna buffers     14,312  1.399     6.275      7.674    6.5%
SRAMs, Liberty views                                7       8.739     0.004      8.859    7.5%
SRAMs, the specification's 6 mW each                                             42.000   35.7%
Total                                                                            117.743
==================================================  ======  ========  =========  =======  =====

Leakage is 0.117 mW in all, 0.116 mW of it in the SRAMs, so cell area that is taken out saves power
only through the internal and switching power of the cells removed. Of the 75.7 mW that the cells
and the SRAMs' Liberty views account for, the clock network and the registers take 52.6 mW (69.5%).
Register power is nearly all internal power (28.7 of 30.7 mW), which the flops draw on every clock
edge whether their data moves or not. The setup and electrical repair class alone (12,387 cells,
7.46 mW) draws more than the whole synthesized logic (36,466 cells, 6.29 mW).

Clock network
-------------

Run 26, by the classes of the cell class check:

==========================  =====  ==========  =====  ==============================
Class                       Cells  Power (mW)  Share  Cells used most
==========================  =====  ==========  =====  ==============================
Trunk and tap cells         41     1.385       6.3%   12 clkinv_16, 6 clkbuf_16
Tree builder                774    17.647      80.4%  350 clkinv_16, 148 inv_16
Clock gates                 2      0.012       0.1%   sdlclkp_4
Gate copies                 26     0.145       0.7%   sdlclkp_4
Branch repeaters            107    1.885       8.6%   85 clkbuf_16, 22 clkinv_4
Balance buffers             113    0.836       3.8%   73 buf_8, 13 buf_6
Clock muxes                 5      0.026       0.1%   mux2_4
Total                       1,068  21.936
==========================  =====  ==========  =====  ==============================

Switching power is 16.2 of the 21.9 mW, the wire and pin load that the tree drives at 160 million
transitions a second. By clock, ``core_clk`` takes 20.74 mW in 947 cells, each lane clock 0.23 to
0.37 mW and ``ring_clk`` 0.05 mW. Only 186 of the ``core_clk`` cells (1.19 mW) are gates or lie below
one, and only the cells below a gate rest while it is closed.

Power by unit
-------------

Registers, clock gates and SRAMs take their unit from their names. Synthesis leaves the other cells
flat, so each takes the unit of most of its neighbours over signal nets of 2 to 16 pins, spreading
out from the registers, which is the rule of the unit picture. The script first forms the picture's
groups from the picture's own unit list and then splits each group among its units, so all 61,713
cells labelled outside the clock network fall in the group that the picture gives them. The last
column shares the clock network (without the gates) among the units by the register and SRAM clock
pins below each clock cell. It is not part of the unit total. Logic holds the synthesized and
restructured cells, and Repair the repair, hold, ``scan_en``, port and antenna buffers that the vote
gives the unit.

Run 26, in mW, sorted by the unit total with its tree share (Both):

====================  =========  =====  =====  ======  ==========  ==========  =====
Unit                  Registers  Gates  Logic  Repair  Unit total  Tree share  Both
====================  =========  =====  =====  ======  ==========  ==========  =====
``u_mf_i``            3.332      0      1.692  1.392   6.416       1.806       8.222
``u_mf_q``            3.343      0      1.423  1.002   5.769       1.713       7.482
``u_deskew``          2.473      0      0.390  1.872   4.735       1.310       6.045
``u_farrow_i``        2.839      0      0.620  0.499   3.958       1.853       5.811
``u_carrier``         2.874      0      0.559  0.315   3.748       2.045       5.793
``u_farrow_q``        2.799      0      0.594  0.543   3.935       1.778       5.713
``u_measure``         1.238      0.100  0.235  0.279   1.852       1.534       3.386
``u_regs``            1.588      0      0.136  0.117   1.842       1.114       2.956
``u_timing``          1.228      0      0.102  0.110   1.440       0.896       2.336
``u_cic_q``           1.215      0      0.036  0.024   1.275       0.852       2.127
``u_cic_i``           1.215      0      0.020  0.048   1.284       0.833       2.117
``u_capture``         0.239      0.057  0.038  0.409   0.743       1.017       1.760
``u_symbols``         0.660      0      0.020  0.106   0.786       0.867       1.653
``u_despread``        0.919      0      0.002  0.011   0.932       0.629       1.561
``u_lane1``           0.659      0      0.124  0.206   0.989       0.502       1.491
``u_readout``         0.806      0      0.011  0.048   0.865       0.606       1.471
``u_lane2``           0.661      0      0.144  0.150   0.955       0.485       1.440
``u_lane0``           0.661      0      0.106  0.068   0.835       0.605       1.440
``u_lane3``           0.657      0      0.108  0.234   0.999       0.425       1.424
``u_gardner_q``       0.530      0      0.107  0.116   0.753       0.361       1.114
``u_gardner_i``       0.531      0      0.111  0.075   0.717       0.360       1.077
``u_ring``            0.043      0      0.006  0.028   0.077       0.073       0.150
Top level and resets  0.175      0      0      0       0.175       0.114       0.289
Not attributed                                         0.028
Clock network                                          21.779
SRAMs                                                  50.859
Total                                                  117.743
====================  =========  =====  =====  ======  ==========  ==========  =====

"Top level and resets" holds the 38 top-level registers (``sample_count``, ``datapath_clear`` and
others) and the six reset synchronizers. The SRAMs' Liberty power is 2.23 mW in each symbol store
rail, 1.51 mW in the decisions and 0.72 mW in each capture bank. With their tree share the matched
filters take 15.7 mW, the Farrow interpolators 11.5 mW, the deskew 6.0 mW and the carrier loop
5.8 mW, which is 39.1 of the 66.9 mW outside the SRAMs.

Registers of run 26 by unit:

===================  =====  =================  =====  ===================  =============
Unit                 Count  Per register (uW)  Gated  Q toggles per cycle  Never toggled
===================  =====  =================  =====  ===================  =============
``u_measure``        1,136  1.09               all    0.0172               160
``u_carrier``        780    3.68               none   0.0789               20
``u_mf_i``           684    4.87               none   0.2196               5
``u_mf_q``           684    4.89               none   0.2196               5
``u_farrow_i``       680    4.17               none   0.0838               0
``u_farrow_q``       669    4.18               none   0.0825               0
``u_deskew``         603    4.10               none   0.1662               44
``u_regs``           424    3.75               none   0.0002               207
``u_cic_i``          318    3.82               none   0.0088               301
``u_cic_q``          318    3.82               none   0.0089               301
``u_timing``         315    3.90               none   0.0254               89
``u_lane0``          279    2.37               none   0.0429               13
``u_lane1``          279    2.36               none   0.0460               11
``u_lane2``          279    2.37               none   0.0430               11
``u_lane3``          279    2.36               none   0.0461               13
``u_despread``       279    3.29               none   0.0000               237
``u_readout``        226    3.57               none   0.0114               131
``u_capture``        206    1.16               all    0.0199               7
``u_symbols``        185    3.57               none   0.0306               13
``u_gardner_i``      130    4.09               none   0.0600               0
``u_gardner_q``      130    4.08               none   0.0598               0
``u_ring``           91     0.47               none   0.0080               16
Top level            38     3.94               none   0.0425               22
Reset synchronizers  12     0.47 to 3.77       none   0.0000               0
===================  =====  =================  =====  ===================  =============

An ungated register of ``core_clk`` costs 3.3 to 4.9 uW whatever its data does, against 1.1 to
1.2 uW behind the measurement and capture gates at their duty in this run. Most lane registers run
at half the core rate and the ring's at an eighth, so they cost less. The two CICs, the despreader,
the register file and the readout hold 1,565 registers, of which 1,177 never changed in this run, and draw 5.74
mW in their registers and 4.03 mW of tree share.

Repair cells by cause
---------------------

``make repair-causes`` takes the cells of the setup and electrical repair class of the cell class
check. It walks from each one up through the flow's buffers to the original driver and down to the
original sinks, and sorts the original net into a family. Reset nets are those from a reset
synchronizer or a reset pin, or whose sinks are mostly reset pins. The limit is read from the
name, setup for ``rebuffer``, slew for ``load_slew`` and capacitance for ``max_cap``. There are no
``max_length``, ``split`` or ``clone`` cells, and the ``scan_en`` and ``test_mode`` buffers are a
class of their own. Run 26, finish stage, with the sign-off's power:

=======================  =====  =====  ===========  ======  ==========  =====  =========  ==========
Net family               Setup  Slew   Capacitance  Cells   Area (um2)  Nets   Span (um)  Power (uW)
=======================  =====  =====  ===========  ======  ==========  =====  =========  ==========
Reset nets               640    91     0            731     5,360       15     874        0.2
Clock gate enables       16     1      0            17      100         2      2,303      0.0
Lane clock domains       51     9      0            60      362         58     184        59.6
Port nets                285    43     0            328     2,964       86     1,880      176.2
Data, 33 sinks and more  958    10     0            968     6,087       136    604        1,657.3
Data, 9 to 32 sinks      2,100  106    0            2,206   12,139      1,059  297        1,245.0
Data, 2 to 8 sinks       3,049  2,970  0            6,019   38,392      4,726  351        3,859.3
Data, one sink           1,953  87     18           2,058   9,555       1,704  192        459.5
Total                    9,052  3,317  18           12,387  74,959      7,786  330        7,457.3
=======================  =====  =====  ===========  ======  ==========  =====  =========  ==========

The span is the mean half perimeter of the box around an original driver and its sinks. The
placement database of run 26 holds 12,004 such cells (67,029 um2): 675 on reset nets, 261 on port
nets, 53 in the lane domains, 838, 1,959 and 5,815 on data nets of 33 and more, 9 to 32 and 2 to 8
sinks, and 2,403 on single sinks. Most of the class is therefore made at placement.

- Half of the cells and of their area (6,019 cells, 38,392 um2) sit on data nets of 2 to 8 sinks
  that span 351 um on average, and 2,970 of the 3,317 ``load_slew`` cells are there. These buffers
  switch with their data and draw 3.86 mW.
- One reset tree, from the test-mode reset mux behind ``u_core_reset`` to 5,903 reset pins, holds
  655 cells, and ``core_rst_n`` itself 50 more. The reset moves once a run, so this is area and
  no power.
- The SRAM read data runs from the SRAM row at the south edge up to the logic through 274 cells on
  single-sink nets, 94 of them from ``u_capture.bank0``.
- Wide control nets draw many of the rest: ``datapath_clear`` (386 sinks, 62 cells), the lanes'
  ``word_valid`` (231 to 242 sinks, 25 and 28 cells) and ``u_mf_i.part_first`` (114 sinks, 16 cells).

The name ``rebuffer`` tells the routine, not the limit. The placement stage runs no setup repair,
yet its database already holds 8,587 ``rebuffer`` cells. They come from the repair that
timing-driven global placement runs and keeps, for the clock period and the electrical limits
together, and the placement log gives their area. The 3,417 buffers of the repair after placement
are the 3,388 ``load_slew`` and 29 ``max_cap`` cells::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 71390.969 um^2 (+11.87%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 6792.765 um^2 (+1.01%)
    [INFO RSZ-0034] Found 2225 slew violations.
    [INFO RSZ-0036] Found 88 capacitance violations.
    [INFO RSZ-0038] Inserted 3417 buffers in 3333 nets.

The setup repairs after the clock tree and after global routing then took out 1,263 and 163
buffers, put in 1,112 and 745, and sized 10,154 and 2,197 cells up. So the 9,052 ``rebuffer``
cells of the finished layout mix buffering for slack and for limits, and the names alone cannot
tell the two apart.

Slews
-----

On the finished layout, at ss_100C_1v60 on the maximum-RC parasitics in the func mode, against the
0.75 ns limit of the constraints::

    slew: 0.00 to 0.25 ns   114864 pins  49.6%
    slew: 0.25 to 0.50 ns   116396 pins  50.3%
    slew: 0.50 to 0.75 ns      143 pins   0.1%
    slew: over 0.75 ns           0 pins   0.0%
    slew: 231403 pins at slow, mode func, worst 0.615 ns at _076225_/B

The worst pin is 0.135 ns under the limit, and 99.9% of the pins are under 0.5 ns.

Worst paths
-----------

Read from the sign-off's timing reports of run 26, which list five paths per path group. Setup is
at ss_100C_1v60 and hold at ff_n40C_1v95. Nothing was timed again.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack (ns)
     - Start
     - End and pin
     - What dominates
   * - func setup
     - +0.991
     - ``u_carrier.u_sincos.sin_out[9]``
     - ``u_carrier.i_sin_part[2][18]``, D
     - Logic depth, 23 cells of a full-adder chain
   * - func setup
     - +0.991
     - ``u_mf_i.mac[0].unit.weight[2]``
     - ``u_mf_i.mac[0].unit.part_low[17]``, D
     - Logic depth (20 cells) and 0.26 ns of clock skew
   * - func setup
     - +0.998
     - ``u_farrow_q.step1_v[0]``
     - ``u_farrow_q.step2_high[26]``, D
     - Logic depth (26 cells) and 0.27 ns of skew across the trunk's halves
   * - func setup
     - +1.022
     - ``u_cic_q.integ[2][0]``
     - ``u_cic_q.integ[3][31]``, D
     - Logic depth, the 32-bit integrator carry (27 cells)
   * - func max delay
     - +1.036
     - ``core_rst_n`` (port)
     - ``_057099_`` A0, the test mux of ``u_lane3_reset``
     - A long wire under the 8.0 ns reset bound, 29 repair buffers
   * - shift recovery
     - +14.484
     - ``core_rst_n`` (port)
     - ``u_regs.mf_coef[82]``, SET_B
     - The reset tree (57 cells, 45 of them repair) after 20 ns of input delay
   * - shift recovery
     - +14.510
     - ``core_rst_n`` (port)
     - ``u_regs.mf_coef[89]``, SET_B
     - As above
   * - shift recovery
     - +14.510
     - ``core_rst_n`` (port)
     - ``u_regs.mf_coef[88]``, SET_B
     - As above
   * - shift recovery
     - +14.512
     - ``core_rst_n`` (port)
     - ``u_regs.mf_coef[87]``, SET_B
     - As above
   * - shift recovery
     - +14.516
     - ``core_rst_n`` (port)
     - ``u_regs.mf_coef[92]``, SET_B
     - As above
   * - hold, both modes
     - +0.081
     - ``u_measure.line_q[0][6]``
     - ``u_despread.score[55]``, SCD
     - Clock skew, 0.28 ns between a gate copy's branch and tap 11
   * - hold, both modes
     - +0.083
     - ``u_measure.line_q[0][14]``
     - ``u_despread.score[8]``, SCD
     - As above
   * - hold, both modes
     - +0.085
     - ``u_farrow_q.step1_c0[3]``
     - ``u_farrow_q.step1_c0_b[3]``, D
     - Clock skew, 0.19 ns between taps 7 and 8, which share no clock path
   * - hold, both modes
     - +0.100
     - ``u_measure.line_q[0][1]``
     - ``u_despread.even_matches[10]``, SCD
     - As the first hold path
   * - hold, both modes
     - +0.100
     - ``u_farrow_q.step1_c0[12]``
     - ``u_farrow_q.step1_c0_b[12]``, D
     - As the third hold path

The five worst hold paths are the same in both modes, with the same slacks. In the shift mode the
worst register path is the read of capture bank 0 (``u_capture.bank0.macro`` to
``u_capture.bank0.rdata[14]``) at +20.740 ns, an SRAM access.

- Setup keeps about 1 ns, 8% of the period, on arithmetic paths of the carrier loop, the matched
  filters, the Farrow interpolators and the CIC integrators. Cells off these cones can shrink, but
  the adder chains leave little. Up to a quarter of that nanosecond goes to clock skew, the most
  where a unit straddles the two halves of the trunk.
- The lane 3 reset synchronizer keeps 1.04 ns of its 8.0 ns bound through 29 buffers. A lighter
  repair must keep that wire buffered.
- Hold is bound by skew and thin. In the worst hold path the register behind a gate copy is clocked
  0.28 ns before its neighbour on tap 11 at the fast corner, so every gate that release 1.1 adds
  will make scan hops like it. Hold buffers cost little (84 cells, 0.014 mW), but the hold paths have to be
  read again after the gates are in.
- The shift mode has 14.5 ns in hand and calls for nothing.

What was not measured
---------------------

- Glitch power, since the activity comes from a simulation without cell delays.
- SRAM power beyond the Liberty views and the specification's figure. 42.0 of the 117.7 mW is that
  fixed figure of 6 mW per SRAM.
- Any workload but ``+test=workload``. There is no run of a steady measurement, of the 802.15.4
  setting or of an idle block, and no power at another corner.
- The unit of a flat cell is a vote of its neighbours, and a cell at a unit's edge can land in the
  neighbouring unit. The tree share divides each clock cell's power by sink count, not by activity.
- The split of the ``rebuffer`` cells between slack and limits, which the names cannot give.
- Slews in the shift mode, at the fast corner and on the placement database.
- Timing beyond the sign-off's reports, which list five paths per path group.
