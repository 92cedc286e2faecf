Run 26: release 1.0 from a clean checkout
=========================================

Release 1.0 is commit bfb37e4, the first commit whose recorded figures are those of run 25. It was
cloned into a fresh folder with an empty build folder, and ``make signoff SIGNOFF_CORES=12`` rebuilt
the block from the RTL to GDS and the hand-off views, ran the whole sign-off, the project's own
checks and the floorplan check. The finished DEF is byte for byte that of run 25, and the rebuilt
views equal the committed ones.

Verdict lines
-------------

``make signoff``::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        48 of 48 items passed, 173 s
    PASS  clocks       25 of 25 items passed, 285 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  lvs          11 of 11 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 2508 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=117.74 period_ns=12.5 setup_slack_ns=0.99079 hold_slack_ns=0.080811 ...
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels
    clocks: core_clk func, slow corner, 8090 sinks, insertion 2.759 to 3.279 ns, skew 0.520 ns, targets 0.6 and 3.5 ns: PASS
    clocks: core_clk shift, slow corner, 9031 sinks, insertion 2.757 to 3.304 ns, skew 0.547 ns, targets 0.6 and 3.5 ns: PASS
    PASS carrier latency: 9 cycles, limit 9
    own checks: 6 passed, 0 failed
    PASS utilization: 46.4% of the core in cells and macros, target 45% +/- 2 points (cells 0.621 mm2, macros 1.911 mm2, core 5.461 mm2)
    floorplan: 18 passed, 0 failed

The release bars, in the same folder afterwards (``signoff run signoff/oqpsk_analyzer.toml --release
-j 12``, 48 min), with nothing open on the pending list::

    PASS  drc          3 of 3 items passed, 2856 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oqpsk_analyzer: 32 passed; not applicable: frozen, levels

README figures against this run
-------------------------------

Every figure of the README's target table for run 25 was read again from this run's sign-off
report, its own-check logs and the finish stage's log. They agree: setup +0.991 ns, hold
+0.081 ns, ``core_clk`` 3.279 ns and 0.520 ns in ``func``, 3.304 ns and 0.547 ns in ``shift``,
worst lane 1.456 ns and 0.272 ns, Gray 1.124 ns and 0.263 ns, drop 0.69% and 0.55%, mutants 26 of
30 and 15 of 20, 63,157 cells. The deskew, carrier latency and throughput rows come from run 24's
bench runs. This run repeated them (``check-deskew``, ``check-carrier``, and ``bench_cycles_per_sample=2``) with the same results.

What this run does not cover
----------------------------

- The SRAMs have typical timing views only, so SRAM paths, SRAM power and the drop are estimates.
- No chip-level tool has read the LEF, the timing models or the constraints.
