Runs 29 and 30: the gated RTL to GDS
====================================

Runs 29 and 30 take the RTL with the clock gates of release 1.1 through the whole flow and judge
each layout with the sign-off's power, slack, clocks and electrical checks (``signoff run
--only power,slack,clocks,electrical``). Neither is a whole sign-off. Both keep the outline, the
pins, the SRAM placement and the supply straps of release 1.0.

- Run 29 builds commit cc8e749 (42 gates in the data path and 8 in the other units) with the tree
  of run 28: gate taps beside the register taps, copies of up to 12 registers, and a trim that
  slowed early gates with weaker ``sdlclkp`` cells.
- Run 30 builds commit 767ad6b: the gates also close through a held data-path clear once their
  registers hold the clear value, the units with reset in their enables keep their own load
  condition, and the tree of commit 959b161 (copies of up to 10 registers within 60 um on the
  register taps, ``sdlclkp_4`` only, a hold ECO after the balance).

Both RTL versions pass the testbench (12 runs, ``FIGURE cycles_per_sample 2.0``) and ``make
equivalence-release``, which proves the synthesized netlist equal to release 1.0 register by
register with each clock gate read as an enable::

    PASS equivalence: build/synth/oqpsk_analyzer.v equals build/release/bfb37e4/synth/oqpsk_analyzer.v
    register by register with the clock gates as enables

Figures
-------

Sign-off figures are from the partial runs named above, on the finish stage's layout. Flow figures
are the finish stage's own, on its extraction with the kit's maximum and minimum RC rules.

==========================================  ================  ================  ================
Figure                                      Release 1.0 (26)  Run 29            Run 30
==========================================  ================  ================  ================
Synthesis, cells                            46,714            45,133            46,202
Cells after layout                          63,157            51,505            54,850
Power, sign-off (mW)                        117.74            108.69            114.51
  clock network                             21.94             22.19             29.60
  registers                                 30.68             25.81             23.61
  combinational and repair                  14.27             9.83              10.45
  SRAMs                                     50.86             50.86             50.86
Setup, sign-off, ss_100C_1v60               +0.991 ns         +0.115 ns         -0.073 ns (1)
Hold, sign-off, ff_n40C_1v95                +0.081 ns         +0.051 ns         +0.146 ns
Sign-off clocks check                       pass              fail (2)          pass
``core_clk``, flow, ``func``                2.759 to 3.279    2.648 to 3.374    2.781 to 3.451
                                            (0.520)           (0.726)           (0.670)
Balance buffers                             113               211               400
==========================================  ================  ================  ================

(1) ``core_rst_n`` to ``u_lane3.u_core_pin_sync.stage[0]``, against its 8.0 ns bound. The worst
register path reads +0.271 ns (``u_mf_i.mac[0].unit.weight[0]`` to ``part_low[23]``).

(2) Clock pin slew at tt_025C_1v80: 383 ps at ``u_deskew.sample_i[2]``, 2,460 of 9,024 pins over
150 ps, behind gates that the trim had weakened to ``sdlclkp_2`` and ``sdlclkp_1``.

What the figures say
--------------------

The registers draw 7.1 mW less than in 1.0, and the clear rule of run 30 took another 2.2 mW off
them: the CIC gates went from open in 38.5% of the cycles to none, the matched-filter and Farrow
gates from 53.8% to 15.4%. Repair cells draw 3 mW instead of 7.5 mW. But the clock network ate the
gain in run 30:

======================================  ================  ================
Clock cells (mW)                        Run 29            Run 30
======================================  ================  ================
Trunk and tap cells                     1.57 (52)         1.24 (41)
Tree builder                            13.74 (591)       19.94 (980)
Gate copies                             3.17 (445)        4.36 (1,010)
Balance buffers                         1.42 (211)        2.76 (400)
======================================  ================  ================

Every copy's clock pin toggles on every edge, and so does the tree that reaches it. A copy of at
most 10 registers is in effect a leaf driver that draws more than a ``clkinv_16`` leaf, and with
the gates on the register taps the builder built 389 more cells to reach them. Run 29's copies of
12 were fewer, but the weak gates that its trim chose left slow edges. The lesson is that copies
must carry a tree of their own, so that there are few of them, and that the latency they add must
be designed into the taps rather than trimmed gate by gate.

Insertion is over the 3.35 ns that release 1.1 keeps in both runs (3.374 and 3.451 ns in the
flow), because registers behind gates come last. Run 30's balance raised 307 groups to the floor
with 400 buffers, and its tap trim moved the latest sink from 3.381 to 3.434 ns.

Setup in the flow reads about 0.06 ns under the sign-off now (run 29: +0.055 against +0.115),
where it read 0.31 ns under it in release 1.0. The repair at global route stops on the
``core_rst_n`` path to lane 3, which crosses the die on its reset wire.

Not run
-------

The whole sign-off, the own checks (scan shift, four-state, clock report, Gray, deskew, carrier
latency) and the mutant runs were not run on these layouts. The power figures are the sign-off's
power check alone.
