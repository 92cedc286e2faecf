Runs 5 to 7: SRAM clock branches, the first nearly clean sign-off, scan-enable repair
======================================================================================

Run 5 (commit 33ca322) carried two fixes from run 4. ``and2_0`` is barred from synthesis and
repair, against the npc.2 markers. The SRAM clock branches are chosen among tree nets taken in
bands of 0.25 ns of arrival, eight nearest from each band, each tried with the repeaters its
distance needs and one or two more, and the tree is built to a skew limit of 0.15 ns.

=====================================  ============  ============  ============
Figure (slow corner unless named)      Run 4         Run 5         Run 7
=====================================  ============  ============  ============
Synthesized cells                      46,905        46,707        46,707
Final cells                            60,679        61,191        61,233
Setup WNS, func, extracted (flow)      +0.190 ns     +0.274 ns     +0.200 ns
Hold WNS, fast corner (flow)           +0.148 ns     +0.136 ns     +0.014 ns
Global-route overflow (tracks)         86            127           not read
Router violations                      0             0             0
SRAM pins off the registers' mean      up to 0.63    up to 0.17    up to 0.17
``core_clk`` clock report skew         1.030 ns      0.821 ns      0.805 ns
``core_clk`` insertion                 2.796 ns      3.396 ns      3.376 ns
Lane clock skew, worst                 0.112 ns      0.107 ns      0.108 ns
=====================================  ============  ============  ============

The SRAMs now land inside the registers' spread, but the tree itself came out 0.8 ns deeper at the
0.15 ns limit and its routed registers still spread over 0.48 ns::

    clocks: core_clk func, 8090 sinks, insertion 2.575 to 3.396 ns, skew 0.821 ns, targets 0.6 and 3.5 ns: FAIL
    detail: core_clk func earliest u_symbols.rail_i.macro/clk0, latest u_gardner_q.scaled[0]$_DFF_PP0_/CLK

The latest leaves sit together near the measurement unit (x 3,460 to 3,740 um), and the earliest
north-west of the lanes, so the spread comes from the upper levels of the tree after routing, not
from the leaf wires.

Whole sign-off of run 5
-----------------------

``signoff run signoff/oqpsk_analyzer.toml -j 8 --record`` took 36 min::

    FAIL  electrical   13 of 19 items passed, 188 s
            fail slew/func/ss_100C_1v60: 62 pins over; worst u_capture_clock_gate.u_gate_bank0/SCE 2.723 ns (at most 0.75)
    PASS  slack        48 of 48 items passed, 193 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  lvs          11 of 11 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 2152 s
    SIGNOFF FAIL oqpsk_analyzer (not signed off): 28 passed; failed: electrical; open: mutants

Figures: setup slack +0.436 ns, hold slack +0.115 ns, 49,003 timed endpoints, power 112.73 mW
(workload run, typical corner), static drop 0.73% on VPWR and 0.61% on VGND with sources at the
strap ends. The npc.2 markers of run 4 are gone. The slew misses are all on one scan-enable
branch: the capture gate's copies at the banks were added to ``scan_en`` after placement, and repair
leaves a net under case analysis alone. The other pins in the list are SRAM address pins, which
the configuration holds to the SDC's 0.75 ns.

Run 6: leaf trimming, abandoned
-------------------------------

Run 6 delayed early leaves with repeaters ahead of their drivers, on placement estimates and at a
0.3 ns build limit. Its first form took nets that also drive the tree below for leaves, and every
round then delayed whole branches. Restricted to pure leaves, only two leaves were more than
0.12 ns early on the estimates, and the tree reported 2.403 to 3.886 ns (1.483 ns) at the clock
tree stage. It was stopped there. The estimates do not show the spread that routing brings, so the
trim would have to work on global-route parasitics.

Run 7, reverted
---------------

Run 7 (commit 23103cc) lifted the case analysis of ``scan_en`` in both modes for the design repair
after the tree. The flow's own slew report no longer listed any SCE pin, but only because the net
stays constant there. Its whole sign-off found the same branch worse::

    FAIL  electrical   13 of 19 items passed, 198 s
            fail slew/func/ss_100C_1v60: 114 pins over; worst u_capture_clock_gate.u_gate_bank0/SCE 2.838 ns (at most 0.75)

Fast hold in shift also fell to +0.014 ns in the flow's report, so the change was reverted and
the flow builds run 5 again. That sign-off run was stopped after its timing and electrical checks,
and nothing of it was recorded. Still open: the gate copies need their enable from a buffer
placed at the banks, which the flow does not insert yet.

.. image:: img/r005_final.png
   :width: 100%
