Runs 35 and 36: gate copies with leaves, on gate taps of their own
==================================================================

Run 31 showed that copies of some 40 registers reach the power aim, and run 34 that their clock
must come from taps of their own that do not load the trunk. Run 35 builds that on the RTL of run
30, with four other changes that the misses of run 33 called for:

- The floorplan moves every pin to its release 1.0 position and shape, from that release's pin
  table (``flow/pin_positions.txt``, ``make pin-positions``). The 140 signal pins of the floorplan
  match the DEF of release 1.0 in layer and corners, pin by pin.
- The layout holds each Gray bit to 2.0 ns (the sign-off keeps 8.0 ns), against the 1.055 ns
  spread of run 33.
- Setup is repaired to the specification's 0.5 ns margin at the tree and global-route stages, and a
  port path under that margin is buffered again on the routes (the ``core_rst_n`` path of run 33
  had +0.1 ns there).
- The clock tree (``flow/cts.tcl``), as below.

Clock tree
----------

Each clock gate is split into copies of up to 32 registers within 200 um. A copy drives up to 10
registers within 60 um alone, and larger groups through ``clkbuf_16`` leaves of up to 16 registers
within 150 um. The copies of a region no longer sit on its register tap: one ``clkbuf_16`` on the
trunk's second-level arm drives a net to the middle of the region, and there each gate tap, a
``clkbuf_16``, drives up to 8 copies without a tree. The tap balance sizes the gate taps from
``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4`` and pads them like the register taps.

Each trial was judged at the tree stage by the target of the tap balance, which sets the latency
of every register (release 1.0: 2.803 ns, run 30: 2.923 ns):

====================================================  ===========  ========================================
Trial                                                 Target (ns)  What it showed
====================================================  ===========  ========================================
Leaves within 60 um, gates on the register taps       not reached  441 copies and 904 leaves of 5 registers
                                                                   on average
Leaves within 150 um, gates on the register taps      3.086        the builder counted each gate's leaf
                                                                   and put two more levels (6 against 4)
                                                                   under every register tap
One gate tap per region, with a tree of the builder   3.415        the two levels of that tree put the
                                                                   gates 0.66 ns after the registers
Gate taps of 8 gates on the second-level arms         3.099        gate taps 2.30 to 2.67 ns, but 52
                                                                   ``clkbuf_16`` inputs (0.1 pF an arm)
                                                                   held the ring mux to 3.099 ns
A gate trunk of ``clkbuf_16`` from the pin            3.237        gate taps 2.92 to 3.21 ns
One ``clkbuf_16`` per four regions on the arm         3.017        global route overflowed by 2 tracks
One ``clkbuf_16`` per region on the arm, gate taps    2.876        run 35, routed to GDS
in the middle of the region
====================================================  ===========  ========================================

Run 35
------

The sign-off's power, slack, clocks and electrical checks (``signoff run signoff/oqpsk_analyzer.toml
--only power,slack,clocks,electrical``) on run 35::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row oqpsk_analyzer:slack: remove the row
    PASS  clocks       25 of 25 items passed
    PASS  power        8 of 8 items passed
    figures: power_mw=105.06 period_ns=12.5 setup_slack_ns=0.453 hold_slack_ns=0.14198

The only slack item that fails is the pending row itself, because slack now passes. ``make
power-groups`` splits the 105.06 mW as 20.33 mW of clock network, 23.55 mW of registers, 10.32 mW
of combinational cells and 50.86 mW of SRAMs, against 29.60, 23.61, 10.45 and 50.86 mW in run 30:

=================================  ======  ========
Clock cells, run 35                Cells   mW
=================================  ======  ========
Trunk, register and gate taps      144     3.920
Tree builder                       424     10.386
Clock gates and copies             279     1.308
Gate leads                         71      0.259
Gate leaves                        420     2.334
Branch repeaters                   48      0.864
Balance buffers                    415     1.235
=================================  ======  ========

The layout holds 54,270 cells. The Gray buses pass at both corners (widest spread 0.282 ns, longest
bit 1.080 ns, slow corner), and so do the lane clocks. The clock report fails::

    clocks: core_clk func, slow corner, 8090 sinks, insertion 2.648 to 3.460 ns, skew 0.812 ns,
      targets 0.6 and 3.5 ns: FAIL

Two causes were read from the layout. The late arrivals of the register taps range from 3.26 to
3.45 ns (medians per tap), 0.45 ns above the target of 2.876 ns, as in run 30. And the balance after
routing left 78 groups under its floor, all of them behind leaves of a gate's own output net: that
net kept its signal type, so the balance found no clock input on those leaves and passed them by
(``u_symbols.u_rail_clock_gate.u_gate_leaf1`` at 2.635 ns against a floor of 2.946 ns). That
accounts for 54 of the 78 groups. The other 24 stayed under the floor because no delay cell kept
them under the latest sink.

Run 36
------

Run 36 is ``make signoff SIGNOFF_CORES=12`` on commit 397b067. Global route there spreads the
cells around a gcell that stays one track over (commit b262918), which the layout of run 36 did
not need.

It built the layout of run 35 again: the same tree-stage target and latencies, no overflow, and the
same power, slack and clock figures. The flow and the command took 55 minutes::

    SIGNOFF FAIL oqpsk_analyzer (not signed off): 28 passed; failed: antenna, slack; open: rebuilt,
    record; not applicable: frozen, levels
    own checks: 5 passed, 1 failed  (failed: check-clocks)
    floorplan: 18 passed, 0 failed
    figures: ... cell_area_um2=6.1262e+05 wire_length_um=4.3378e+06 power_mw=105.06 period_ns=12.5
      setup_slack_ns=0.453 hold_slack_ns=0.14198 timed_endpoints=49545 ...

.. image:: img/r036_layout_units.png
   :width: 100%

================================  =====================  =====================  =====================
Check                             Release 1.0 (25)       Run 33                 Run 36
================================  =====================  =====================  =====================
Power, workload                   117.74 mW              114.51 mW              105.06 mW
Cells after layout                63,157                 54,850                 54,270
Cell area                         0.673 mm2              0.630 mm2              0.613 mm2
Setup, ss_100C_1v60               +0.991 ns              -0.073 ns              +0.453 ns
Hold, ff_n40C_1v95                +0.081 ns              +0.146 ns              +0.142 ns
``core_clk``, clock report        2.759 to 3.279 ns      2.781 to 3.451 ns      2.648 to 3.460 ns
                                  (0.520 ns)             (0.670 ns)             (0.812 ns)
Gray, widest spread (slow)        0.263 ns               1.055 ns               0.282 ns
Antennas                          pass                   pass                   1 net over
Views against the committed       7 of 7                 0 of 7                 1 of 7
================================  =====================  =====================  =====================

What passes: the testbench, coverage, mutants (the survivors of 1.0), equivalence and the RTL
check, gate-level simulation (24 of 24) on the final netlist, crossings, DRC, LVS, the power grid
and IR drop, the sign-off's clocks and electrical checks, scan shift through all 16 chains (9,024
flops, 0 wrong bits), the four-state reset, the Gray report, deskew and the carrier loop latency.
Slack fails only on its pending row, because setup and hold now pass, so the row is taken out of
``signoff/pending``.

What misses:

- The clock report (skew 0.812 ns and insertion 3.460 ns), for the causes above. The review of
  the tree (rows R40 to R49) adds two more: the gate-tap nets run 130 to 290 um from their
  drivers to the nearest gate with 51% of their wire on met1 and met2, and the balance after
  routing finds only the register taps.
- One antenna: ``net1807`` on met4 at ``u_capture.bank1.macro/din0[25]``, side-area ratio 516.87
  against 400. The flow checks antennas after routing but does not stop on them.
- Setup +0.453 ns against the +0.5 ns that release 1.1 keeps. The flow repairs to +0.5 ns at
  global route and reads +0.265 ns at the finish stage.
- Power 105.06 mW, 0.06 mW over the aim of 105 mW.
- The views are release 1.0's. The pin table of run 36 equals release 1.0's, and its LEF differs
  from release 1.0's only in the obstructions and in the pins' antenna figures.

The gates' own output nets were also tried as clock nets (commit 5edd72d): global route then left
one track over at a capture bank's read data at (2411, 493) um through three rounds of spreading,
and the change was reverted in 397b067 to build run 36.

Not run
-------

The views were not rebuilt into ``views/`` and ``--release`` was not run, since the main line is
not signed off.
