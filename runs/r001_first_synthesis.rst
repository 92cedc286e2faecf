Run 1: first full synthesis and the choice of MF_MACS
=====================================================

The whole RTL at commit d510f7a was synthesized at ss_100C_1v60 against the func constraints,
with registers kept as written so that the sign-off RTL check can pair them.

=============  ==========  ==========  ===========================
MF_MACS        Cells       Registers   Cell area (mm2, before scan)
=============  ==========  ==========  ===========================
4              49,423      9,446       0.519
3              46,819      9,024       0.546 (scan-ready)
=============  ==========  ==========  ===========================

The second row is run 2's synthesis at commit 39e9dc3. It differs from the first by the
matched filter's size and by small RTL changes in between (the measurement's done flag, the host
rotation's label flip).

The plan sized the block at 39,000 cells with four MAC units per rail and put one step of
``MF_MACS`` at about 2,200 cells. Per-unit synthesis gives about 2,600 per step, and the design
lands 20% above the planned size even at three units, the lowest accepted value. The units that
grew past their estimates are the Farrow interpolators (3,767 cells each against 2,100 planned),
the CIC decimators (1,935 each against 1,500) and the matched filters' coefficient and delay
registers. Keeping every register as written costs about 5%.

Decision: ``MF_MACS`` = 3, the accepted value nearest 39,000, with 12 taps per rail. The
specification's size table now carries the measured figures. Nothing was padded or removed to
move the count.
