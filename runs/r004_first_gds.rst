Run 4: first pass to GDS and the first whole sign-off
=====================================================

The flow ran from synthesis to GDS at commit ffc0aeb: clock trees, global route with repair
and antenna diodes, detailed route, fill, extraction at both corners and the GDS merge. The
whole sign-off ran on that layout (``signoff run signoff/oqpsk_analyzer.toml -j 8``, 39 min).

=========================  ===================  ===================
Stage                      func_slow setup WNS  fast hold WNS
=========================  ===================  ===================
Clock tree, repaired       -0.243 ns            +0.094 ns (func)
Global route, repaired     +0.348 ns            +0.150 ns
Extracted, final           +0.190 ns            +0.151 ns (func), +0.148 ns (shift)
=========================  ===================  ===================

Global route ended with 86 tracks of overflow against the reserved capacity, and the detailed
router left 0 violations and 0 antenna faults. The final layout has 60,679 cells, 652,954 um2
of cell area and 48.0% utilization.

Sign-off
--------

Apart from the rows in the pending list that the routed layout no longer needed, three checks
failed on their own::

    FAIL  mutants      0 of 2 items passed, 1715 s
            fail all: 60 % (at least 85), 18 of 30 caught
            fail control: 55 % (at least 70), 11 of 20 caught
    OPEN  drc          3 of 4 items passed, 2318 s
            fail rule/npc.2: 12 of 'npc.2 : min. npc spacing ...' at (3605.56, 1002.58) ...
    OPEN  record       0 of 1 items passed, 0 s

Timing (slack, corners, clocks, electrical, constrained, exceptions, sdc), equivalence of the
final netlist, gate-level simulation, crossings, placement, routing, antennas, grid, static IR
drop, power and LVS passed. Sign-off figures: setup slack +0.410 ns, hold slack +0.135 ns,
49,001 timed endpoints, power 113.75 mW.

The 12 npc.2 markers were each at an ``and2_0`` cell abutting an ``o21ai``, a ``buf_1``, a
``clkbuf_1`` or a ``decap_12``. The tie cells, which have padding against this rule, were not
involved. Fix: ``and2_0`` is kept out of synthesis and repair (run 5).

Own checks
----------

On the finished database: scan shift passed on the final netlist (16 chains, 9,024 flops), the
four-state reset check passed, all twelve Gray buses passed (worst 1.396 ns, widest spread
0.224 ns), and the deskew margins passed. The clock report failed for ``core_clk``::

    clocks: core_clk func, 8090 sinks, insertion 1.766 to 2.796 ns, skew 1.030 ns, targets 0.6 and 3.5 ns: FAIL
    detail: core_clk func earliest u_symbols.decisions.macro/clk0, latest u_capture.bank0.macro/clk0

Both extremes were SRAM clock pins. Their branches were chosen among the 40 tree nets nearest
each SRAM, which were all late leaves for the far capture bank (0.63 ns off the registers' mean
at the clock tree stage). The registers alone spread from 1.933 ns (early) to 2.526 ns (late),
of which about 0.22 ns is the 5% derates. Fix in run 5: candidate nets are taken in bands of
arrival, so that an earlier net further off is tried with more repeaters, and the tree's skew
limit goes from 0.3 to 0.15 ns.
