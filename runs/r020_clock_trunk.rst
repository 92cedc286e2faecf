Run 20: the clock trunk
=======================

Up to run 18 the tree builder built the whole ``core_clk`` tree at a skew limit of 0.15 ns, the SRAM
clock pins were hung on it afterwards, and the balance stage on the routed layout added 310 buffers
to pull early groups in. On the kit's maximum RC rules the finished layout of run 18 read::

    finish: extracted clock func_slow  core_clk  latency 2.932 to 3.517 ns, skew 0.585 ns
    finish: underated clock func_slow  core_clk  latency 3.086 to 3.349 ns, skew 0.263 ns

which misses the 3.5 ns insertion target by 17 ps. Runs 13 to 15 showed trees that the balance could
not bring under 0.6 ns, so the top of the tree is now designed rather than left to the builder.

The tree as built
-----------------

- A trunk of 23 ``clkinv_16`` runs from the pin as a binary tree of equal arms, four levels deep, to
  16 regions of 329 um across the core. Regions without registers get no arm, so 11 taps are built.
  The two root inverters stand at the pin and the other nodes halfway up the standard-cell band
  (y = 762 um). The pin's net and the 12 arms carry a rule of double width and spacing on met3 and
  met4.
- Every ``core_clk`` register moves to its region's tap. The builder then builds only the nets named
  to it: the 11 taps, the 20 gate and gate copy outputs and the 5 clock mux outputs (597 cells under
  36 roots, against 608 cells for the whole tree before).
- The capture and measure gates get 5 and 13 copies, one for each group of at most 100 registers
  within a region, each with its own scan-enable chain (72 ``buf_4`` for 24 gates, 21 for 5 before).
- Each tap is brought to the target by its driver's size (``clkinv_16``, 8 or 4) and up to three
  ``clkbuf`` cells ahead of or behind its driver, with the edges on the tap's own nets within 0.35
  ns on the estimates.
- The 7 SRAMs, 20 gates and copies and 5 clock muxes hang on the trunk by arrival through 102
  repeaters, and each chain is fitted again once the taps' buffers are in.
- On the routed layout the balance stage first trims the taps: a tap whose earliest sink lies more
  than 0.45 ns under the latest sink takes a weaker trunk driver or tap buffer, with the edge behind
  it within 0.5 ns. Ten cells were swapped, and the balance then added 18 buffers below the taps.

The clock tree stage's log shows the target and the taps::

    cts: trunk of 23 sky130_fd_sc_hd__clkinv_16 along y 762.0 um, 11 taps of 329.4 um
    cts: core_clk_tap_8, 1094 registers from 2.616 ns to 2.868 ns against 2.869 ns (sky130_fd_sc_hd__clkinv_16, 1 buffers ahead, 0 behind)
    cts: core_clk_tap_12, 16 registers from 1.788 ns to 2.620 ns against 2.869 ns (sky130_fd_sc_hd__clkinv_16, 0 buffers ahead, 3 behind)
    cts: tree clock func_slow  core_clk  latency 2.349 to 3.012 ns, skew 0.664 ns

Results
-------

Both runs at the slow corner with the 5% derates. Clock figures are on the kit's maximum RC rules
from the finish stage and the clock report, SRAM pins at both edges, and the two modes read alike.

=========================================  ===================  ===================
Figure                                     Run 18               Run 20
=========================================  ===================  ===================
Clock tree stage, ``core_clk``             2.576 to 3.236 ns    2.349 to 3.012 ns
(placement estimates)                      (0.660)              (0.664)
Global route, ``core_clk``                 2.581 to 3.552 ns    2.432 to 3.273 ns
                                           (0.971)              (0.841)
Routed, ahead of the balance (platform     2.366 to 3.377 ns    2.215 to 3.105 ns
rules)                                     (1.012)              (0.890)
Balance buffers added, cells swapped       310, 4               18, 10 (tap trim)
Finished, ``core_clk`` insertion           2.932 to 3.517 ns    2.684 to 3.285 ns
Finished, ``core_clk`` skew                0.585 ns             0.601 ns
Without derates                            3.086 to 3.349 ns    2.826 to 3.129 ns
Worst lane clock, skew and insertion       0.260 ns, 1.416 ns   0.138 ns, 1.277 ns
Setup WNS, func (flow)                     +0.807 ns            +0.016 ns
Setup and hold, sign-off slack check       +0.938, +0.087 ns    +0.358, +0.089 ns
Hold WNS, ff_n40C_1v95, both modes         +0.089 ns            +0.100 ns
Global-route overflow (tracks)             71                   156
Router violations                          0                    0
Final cells                                59,925               60,208
=========================================  ===================  ===================

The run 18 sign-off figures are those of its whole sign-off, and those of run 20 come from
``signoff run --only slack,electrical``, which passed both checks. The insertion now meets the 3.5
ns target by 0.22 ns and the 3.3 ns aim. The skew on the maximum rules is 0.601 ns, 1 ps over the
0.6 ns target and 16 ps more than run 18, so run 20 does not meet the skew target there, and the
aim of 0.5 ns ahead of the balance is missed by far (0.890 ns on the platform rules, 0.697 ns after
the tap trim). The balance takes it to 0.541 ns on the platform rules.

The four builds with the trunk differ only in the tap balance and the tap trim, and spread over
65 ps of skew:

==============================================  ====================  =========  ========
Build                                           ``core_clk``, max     Setup      Sign-off
                                                rules                 (flow)     slew
==============================================  ====================  =========  ========
No tap trim (commit 3c7a2be)                    2.692 to 3.260 ns,    +0.107 ns  not run
                                                0.568 ns
Tap trim without slew limits (commit 2b3c590)   2.692 to 3.231 ns,    +0.050 ns  15 pins
                                                0.539 ns                         over
Slew limits, one buffer ahead and four behind   2.752 to 3.356 ns,    +0.221 ns  not run
(not committed)                                 0.604 ns
Slew limits, three either way (run 20)          2.684 to 3.285 ns,    +0.016 ns  pass
                                                0.601 ns
==============================================  ====================  =========  ========

What failed
-----------

- A trunk of ``clkbuf_16`` reached the taps 0.3 to 0.4 ns later than one of ``clkinv_16``, and with
  the root drivers in the middle of the band instead of at the pin, the pin's own driver took the
  drop and the taps came 0.2 ns later again. Two drivers on one arm were refused by the builder
  (CTS-9354, several drivers on a net).
- With one measure gate, its tree of 1,136 registers took 1.39 ns, and even the pin's net could not
  feed it early enough. The copies came first one for each region, then for at most 300, 200 and 120
  registers. At 100 the gates still set the target about 0.25 ns above the latest tap.
- Branches hung on a tap net moved with the tap's later buffers, by up to 0.65 ns, so taps are no
  longer candidates.
- The build of commit 2b3c590 failed the sign-off slew check at 15 clock pins, worst 0.881 ns
  against 0.75 ns at the inputs of tap 5's tree behind the ``clkinv_4`` that the tap balance had
  left to drive it alone, and up to 0.772 ns behind weak buffers of taps 4 and 13, one of them from
  the tap trim. The slew limits on the taps' own nets fixed it but gave up the trim's gain. Tap 12
  (16 registers) now ends 0.25 ns short of the target at the clock tree stage, since three buffers
  do not delay it enough.
- With the copies of one gate free to hang on either half of the trunk, the finished layout of a
  trial build failed setup by 0.18 ns on paths between measure registers on opposite halves, which
  share only the pin's net. Copies now stay on their gate's half, and the repair after the tree keeps
  0.2 ns of setup margin. Paths between registers on opposite halves still bear the full derates,
  and the setup WNS in the flow fell from +0.807 ns to between +0.016 and +0.221 ns over the builds
  above.
- Routing moves the groups apart. In the build of commit 3c7a2be, comparing each group's mean late
  arrival at the end of the clock tree stage with the routed layout before the balance (platform
  rules), the outer taps 2, 12 and
  13 came 0.14 to 0.25 ns earlier, the chains of the decisions SRAM and bank 0 0.17 ns earlier and
  the lane 3 tree 0.10 ns earlier, while the large central taps (4 to 6 and 10) and most measure
  gate copies came 0.05 to 0.12 ns later. Pads of ``clkbuf_1`` and ``clkbuf_2`` in a trial build
  did no better than the ``clkbuf_4`` and up used now. Most of the shift lies in the trunk: at the
  input of the trunk driver of taps 12 and 13 the routed arrival is 0.13 ns earlier than the
  estimate, at taps 5 and 6 0.06 ns later, and the trees below the taps moved by 0.05 ns at most.
  The branches' inputs do not explain it: the arm from the west quarter node to the lane 1 site
  carries one branch and came 0.04 ns late, the west outer arm carries six and came 0.03 ns early.
  The central arms run through the most congested part of the die, which was not checked as the
  cause.

Open
----

- The aim of 0.5 ns of skew ahead of the balance is not met (0.890 ns on the platform rules). In the
  build of commit 2b3c590 the earliest sinks after the tap trim were branch chains (the decisions
  SRAM, bank 0, the lane 3 tree in ``shift``), and the latest ahead of the balance were measure gate
  copies that the clock tree stage had already left 0.1 ns late, since no chain length brought them
  nearer the target.
- The skew target of 0.6 ns is missed by 1 ps on the maximum rules, where run 18 met it by 15 ps.
- The setup WNS of +0.016 ns in the flow leaves little margin, though the sign-off slack check reads
  +0.358 ns.
- The global-route overflow rose from 71 to 156 tracks. The detailed router still ends with no
  violation. Its cause (gate copies, scan-enable chains, branch chains or the trunk's wide wires)
  was not traced.
- Run 20 had no whole sign-off run, only the slack and electrical checks. Its clock figures come
  from the flow and from the clock report on the finish stage's maximum-rule parasitics.
- The experiments that led here ran at 4 threads on the same placement (their clock tree stage
  figures matched those at 8 threads) and are not kept beyond the figures quoted here.
