Runs 9 to 18: scan-enable slew and the routed clock balance
===========================================================

Run 9 rebuilt run 5 from a clean build folder on a new machine, with the same figures to the last
digit (61,191 cells, setup +0.274 ns, hold +0.136 ns, overflow 127), so the flow repeats at its
pinned thread count. Runs 10 to 18 then worked on the two layout items that run 5 left open: the
slew of the ``scan_en`` branch to the capture clock gates, and the ``core_clk`` skew.

Scan enable
-----------

The capture gate and its four copies at the banks hung on one ``scan_en`` net that crossed the die.
Run 10 gave each copy a chain of ``buf_4`` every 400 um or less. The sign-off electrical check then
failed worse, at 299 pins::

    fail slew/func/ss_100C_1v60: 299 pins over; worst rebuffer245/A 2.827 ns (at most 0.75)

The tree's buffers had become ``inv_1`` and ``clkbuf_1``. When any endpoint fails before the
clock-tree repair (three did in run 10), the repair sizes every cell for slack and area together,
and cells that case analysis leaves untimed go to the smallest size. Run 9 kept its buffers at their
sizes, but its log of that step was not kept, so whether the sizing ran there is not known. From run
11 on, the ``scan_en`` and ``test_mode`` trees are kept as built (don't-touch) ahead of each repair.
Run 12 started each chain beside the rest of the gate's net and gave the central gate a chain as
well (worst 1.52 ns in run 11, 0.83 ns in run 12). What remained were tree nets of 150 to 1,100 um
whose slew on extracted wires came out 1.6 times that on placement estimates.

Repairing the tree again at placement (runs 13 and 15) changed the placement, and with it the clock
tree, which then missed its skew, and run 13 still had 0.85 ns on the tree. Run 17 repairs the tree
on the global routes instead, with its case lifted, a third of the slew limit in hand and every
other net held (99 buffers on 76 nets). Every slew, capacitance and fanout item then passes, and the
check's only failing item is the pending row, which no longer covers anything::

    FAIL  electrical   19 of 20 items passed, 115 s
            fail pending/*: nothing fails under the pending row oqpsk_analyzer:electrical: remove the row

Clock balance
-------------

The clock report counts skew from the earliest sink under the early derate to the latest under the
late derate, SRAM clock pins at both edges. At 3.2 to 3.4 ns of insertion the derates alone take
about 0.32 ns of the 0.6 ns. The tree builder works on placement estimates, and its routed leaves
spread over about 0.5 ns without derates. The placement estimate of a sink was 0.16 ns late against
extraction on average, with 0.05 ns of scatter after a linear fit, too much for balancing before
detailed routing.

The new balance stage works on the routed layout. It extracts the wires, puts a buffer ahead of
every group of sinks that starts more than 0.55 ns before the latest sink, routes only the changed
nets, and repeats this up to three times. A last pass swaps drivers for weaker cells of no greater
width. Edges at the clock pins are held to 0.21 ns at the slow corner, since the sign-off clock
check allows 0.15 ns at the typical corner (0.187 ns slow was 0.122 ns typical on this tree).
Resizing the cells above the latest sinks, tried first on the layout of run 9, gained only 0.04 ns
and was dropped.

What the tree builder gives varies with small changes of the placement, and the balance had to
cope with each:

- An SRAM clock pin counts at both edges, and the plain inverters of the trunk delay the falling
  edge by up to 0.37 ns more than the rising one. With the derates, such an SRAM alone spans more
  than 0.6 ns (run 13).
- A tree of clock cells alone (run 14) came out 0.3 ns deeper, with 3.71 ns of insertion after the
  balance and 0.32 ns edges. A tree without inverters (run 16) reached 3.93 ns at the clock-tree stage and was
  stopped there.
- Letting a group pass the latest sink when that shortened the estimated span (run 15) raised the
  latest sink from 3.430 ns to 3.595 ns.
- In run 17 a buffer chosen to stay under the latest sink passed it once routed and set it 73 ps
  later. Run 18 keeps a new buffer 50 ps under the latest sink and a swap 25 ps::

    balance: routed, early 2.366 ns, late 3.377 ns, skew 1.012 ns, slowest edge 0.178 ns
    balance: inserted_1, early 2.772 ns, late 3.378 ns, skew 0.605 ns, slowest edge 0.178 ns
    balance: balanced, early 2.828 ns, late 3.378 ns, skew 0.550 ns, slowest edge 0.178 ns
    balance: 310 buffers added and 4 cells swapped, 0 groups under the floor

The clock report on the finished layout of run 18::

    clocks: core_clk func, 8090 sinks, insertion 2.835 to 3.387 ns, skew 0.552 ns, targets 0.6 and 3.5 ns: PASS
    clocks: core_clk shift, 9031 sinks, insertion 2.835 to 3.387 ns, skew 0.552 ns, targets 0.6 and 3.5 ns: PASS
    clocks: lane3_clk func, 212 sinks, insertion 1.142 to 1.401 ns, skew 0.259 ns, targets 0.5 and 3.0 ns: PASS

The lane trees lost margin, because their leaves are ``core_clk`` sinks in ``shift`` and were
balanced with the rest (lane 3 from 0.103 ns to 0.259 ns of skew, against 0.5 ns).

=====================================  ============  ============  ============  ============
Figure (slow corner unless named)      Run 5         Run 11        Run 12        Run 18
=====================================  ============  ============  ============  ============
Final cells                            61,191        60,413        59,900        59,925
Setup WNS, func, extracted (flow)      +0.274 ns     +0.130 ns     +0.828 ns     +0.807 ns
Hold WNS, fast corner (flow)           +0.136 ns     +0.116 ns     +0.074 ns     +0.089 ns
Global-route overflow (tracks)         127           not kept      69            71
Router violations                      0             0             0             0
Worst slew (sign-off)                  2.723 ns      1.523 ns      0.834 ns      within limit
``core_clk`` clock report skew         0.821 ns      0.560 ns      0.580 ns      0.552 ns
``core_clk`` insertion                 3.396 ns      3.386 ns      3.420 ns      3.387 ns
Balance buffers added                  none          211           322           310
=====================================  ============  ============  ============  ============

Runs 11 and 12 passed the clock report but not the electrical check. The flow's setup figure moved
from +0.13 ns to +0.83 ns between runs 11 and 12, which differ only in the gates' scan-enable
chains. The cause was not traced.

Whole sign-off of run 18
------------------------

``signoff run signoff/oqpsk_analyzer.toml -j 12 --record`` took 34 min::

    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        48 of 48 items passed, 211 s
    PASS  clocks       25 of 25 items passed, 309 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 887 s
    OPEN  mutants      1 of 2 items passed, 977 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          11 of 11 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 2046 s
    SIGNOFF OPEN oqpsk_analyzer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

Figures: setup slack +0.938 ns, hold slack +0.087 ns, 49,001 timed endpoints, power 115.4 mW,
static drop 0.74% on VPWR and 0.63% on VGND. The command's own clock figures, on its definition,
are 3.236 ns of latency and 0.303 ns of skew. The project's own checks pass on the same layout:
scan shift through 16 chains and 9,024 flops, four-state reset, the clock report, Gray buses
(worst 1.427 ns, widest spread 0.264 ns) and deskew (occupancy 5 to 12 of 16).

A clean build of commit d6a79f8 in a fresh clone (``make finish``, 6 min 45 s) wrote the same
final DEF as run 18, byte for byte.

Not settled
-----------

- The clock report extracts with the platform's rules. The flow's own report, which uses the kit's
  maximum rules at the slow corner, reads 2.932 to 3.517 ns on the same layout (skew 0.585 ns), so
  the insertion there is 17 ps over the 3.5 ns target.
- The balance follows the tree that the builder happens to give. Runs 13 to 15 show trees that it
  could not bring under 0.6 ns, so a change ahead of the clock tree can lose the skew again.
- The figures of runs 13 to 16 come from their balance and clock-tree logs, which were not kept
  beyond the lines quoted here.
