Runs 55, 60, 61, 64, 65 and 67 to 72: metal-only ECO trials
===========================================================

Runs 67 to 72: the project's own checks on ECO builds
-----------------------------------------------------

The project's scan, floorplan and spare checks failed on the first
legitimate ECO, because a used spare drives loads under its spare name and
the flop it replaced stays clocked with its outputs open (design review
R53). The ECO stage now writes ``spares_used.txt``, a map with one line per
spare it took (its master, and the cell whose function it took or ``new``)
and one per cell left with every output open. ``make metal-eco-checks``
runs the scan shift, clock, Gray, spare, reset path and floorplan checks on
the ECO build with that map, and the base build's placement log gives the
chain lengths. The checks as adapted are described in the integration
notes (Spare map and the project's checks). Every run below starts from the
finished layout of run 59 at four threads, at commit 1b5e3c6 (run 72 at
b93450e, whose check scripts are the same)::

    make metal-eco THREADS=4 ECO_BASE=<run 59>/finish/oqpsk_analyzer.odb ECO_CHANGE=<script> ECO_BUILD=build/eco_<name>
    make metal-eco-checks ECO_BASE=<run 59>/finish/oqpsk_analyzer.odb ECO_BUILD=build/eco_<name>

Run 67 applies ``eco/spare_trial.tcl`` again. The stage took the same
spares at the same distances as in run 60, and its finished DEF is byte for
byte that of run 60, so the map changes nothing in the layout::

    metal_eco: 6 spares used, 6 cells left with open outputs (spares_used.txt)
    used spare_c27_a21oi_0 sky130_fd_sc_hd__a21oi_1 new
    used spare_c27_flop_1 sky130_fd_sc_hd__sdfrtp_1 u_capture.write_addr\[1\]$_DFFE_PP0P_
    used spare_c27_nand2_0 sky130_fd_sc_hd__nand2_1 _041594_
    ...
    left _041846_ sky130_fd_sc_hd__a21oi_1
    left u_capture.write_addr\[1\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_2

The a21oi's old gate ``_041846_`` is a left cell without a spare of its
own, because the script opened its output by ``connect_pin``. All six
checks passed with the map::

    scan: left flop u_capture.write_addr[1]$_DFFE_PP0P_ (sky130_fd_sc_hd__sdfrtp_2), outputs open, off the chains
    scan: used spare flop spare_c27_flop_1 for u_capture.write_addr[1]$_DFFE_PP0P_, its scan pins off the tie nets
    scan: 16 chains, 9024 flops, 2 patterns of 735 bits, 23520 bits checked, 0 wrong, 0 unknown
    clocks: core_clk func, slow corner, 8091 sinks, insertion 2.724 to 3.224 ns, skew 0.500 ns, targets 0.6 and 3.5 ns: PASS
    spares: 6 used and 1098 free spares besides the ties, 6 left cells (map build/eco_trial/metal_eco/spares_used.txt)
    PASS spares: 1242 cells in 69 clusters, 6 used and 1098 free, every one of 9024 registers within 250 um of a free flop and 8 free gates
    PASS full scan: all 9024 flops are on the chains, and 137 tied-off spare flops off them
    PASS spare map: 1 used spare flops hooked up (spare_c27_flop_1), 1 left flops with open outputs (u_capture.write_addr\[1\]$_DFFE_PP0P_)
    metal-eco checks: 6 passed, 0 failed

``core_clk`` has one sink more than on the base (8,090), because the left
flop stays on its leaf beside the spare. Cluster 27 keeps a free flop and
eight free gates, and the worst reach is still 227.5 um. The same checks
without the map fail on the same build:

==========================  =================================================  =============
Check on run 67's build     Without the map                                    With the map
==========================  =================================================  =============
scan shift                  FAIL, spare_c27_flop_1 has CLK on the gate copy    PASS
spares                      FAIL, 22 faults (spare_c27_flop_1/D on _001105_)   PASS
floorplan                   FAIL scan chains (chain 9: 2 scan sinks) and       PASS, 19 of 19
                            full scan (92 flops on no chain)
Gray                        PASS                                               PASS
==========================  =================================================  =============

Run 68 applies ``eco/revision_flip.tcl`` in a tree with the unchanged RTL
(the checks read the layout only). Its DEF is byte for byte that of run 64.
The map lists no spare and no left cell. The tie cell
``u_regs.g_revision[0].u_tie`` keeps ``LO`` on ``_001895_``, now without a
load, and drives ``_001894_`` from ``HI``, so it is neither used nor left,
and no check reads it as a fault. All six checks passed (``0 used and 1104
free``, ``138 tied-off spare flops``).

Run 69 moves bit 2 of lane 0's Gray write pointer onto a spare
(``tests/eco/gray_bit.tcl``): ``spare_c01_flop_0``, 101.3 um away, on the
pointer's lane clock leaf. All six checks passed with the map. The Gray check
reads the spare by the name of the bit it replaced::

    gray: u_lane0.write_gray[2]$_DFFE_PP0P_ stands on spare_c01_flop_0
    gray: u_lane0.write_gray  -> u_lane0.u_write_ptr_sync   slow max 1.475 ns, spread 0.541 ns, limits 8.0 and 1.0 ns: PASS

On the base the bus had 1.308 ns and a spread of 0.382 ns. Without the map
the Gray check fails both corners with ``u_lane0.u_write_ptr_sync.stage[0][2]$_DFF_PP0_/D
is launched from spare_c01_flop_0``, and the scan, spare and floorplan
checks fail as in run 67.

Run 70 moves bit 2 of the first stage of that synchronizer onto the same
spare (``tests/eco/sync_stage.tcl``, 88.4 um away). Five checks passed and
the Gray check failed::

    gray: u_lane0.write_gray -> u_lane0.u_write_ptr_sync, slow corner, spare_c01_flop_0/D has no max delay bound: FAIL
    metal-eco checks: 5 passed, 1 failed

The constraints give the crossing bound and the hold exception to the first
stages by name, so the spare gets neither, and the failure is right. Without
the map the Gray check passed, because it timed the left flop, whose input
is still on the bus. Such a fix needs the constraints changed with it.

Run 71, ``make metal-eco-check-faults ECO_BUILD=build/eco_trial
ECO_GRAY_BUILD=build/eco_gray`` on the builds of runs 67 and 69, saw every
case fail:

===============================================  =====================================================================
Fault                                            Failure
===============================================  =====================================================================
free ``spare_c00_nand2_0`` listed as used        ``spare_c00_nand2_0 is used in the map, but none of its outputs drives a load``
``spare_c27_nand2_0`` used but left out          ``spare_c27_nand2_0/A is on _000814_, not a tie net of cluster 27``
left gate ``_041846_`` left out                  ``_041846_ (sky130_fd_sc_hd__a21oi_1) drives no load and is not a left cell of the map``
unread map line                                  ``unread line in .../unread.txt: unused spare_c00_flop_0``
no map                                           ``no spare map at .../missing.txt``
tied ``spare_c00_flop_0`` listed as used, scan   ``used spare flop spare_c00_flop_0 has SCD on spare_c00_lo``
the same, floorplan                              ``FAIL spare map: used spare flop spare_c00_flop_0 is tied off``
left flop left out, scan                         ``scan flop u_capture.write_addr[1]$_DFFE_PP0P_ has Q open and is not a left cell``
the same, floorplan                              ``chain 9: 2 scan sinks after u_measure.stage0_near\[6\]$_DFF_P_``
``spare_c27_flop_1`` SCD on its tie, floorplan   ``FAIL full scan: ... 91 scan flops on no chain (spare_c27_flop_1, ...)``
``spare_c27_flop_1`` SCD on its D net, scan      ``chain 9: 735 flops, 752 bits wrong and 0 unknown of 1470``
Gray bit's move left out of run 69's map         ``... stage[0][2]$_DFF_PP0_/D is launched from spare_c01_flop_0: FAIL``
===============================================  =====================================================================

Run 72 runs ``make own-checks`` and ``make own-check-faults`` on run 59's
layout without a map, with ``TIMING_DB`` and ``SPARES_DB`` on its finished
database, ``SCAN_NETLIST`` on its finished netlist for the checks and its
placed netlist for the faults, and ``make check-floorplan`` and ``make
check-floorplan-fault`` on its placed DEF. Own checks passed 8 of 8 and
floorplan 18 of 18, every report line equal to run 59's. Each of the 23
own-check faults and the 4 floorplan faults failed as it must. The scan
faults were first run on the finished netlist, and ``tests/scan/cut_chain.tcl
short`` stopped there (``nothing drives net5523``), because the finish stage
put an inverter pair on the path to ``scan_out[5]``, which it does not walk.
That fault generator is unchanged and reads the placed netlist by default.

Not run or not covered:

- The four-state, deskew and carrier checks read the RTL alone and are not
  part of ``make metal-eco-checks``.
- No ECO with a new flop was run. Its chain would be one flop longer than
  the base's placement log says, so the scan shift would fail it.
- A left cell is found as a cell whose outputs all drive nothing. A cell
  with one output opened and another still loaded is not listed, as the
  revision tie cell of run 68.
- Runs 67 to 71 ran the project's checks only. Their sign-off was run in
  runs 60 and 64 on the same DEFs, and not on runs 69 and 70.

Runs 64 and 65: a metal revision on the layout of release 1.2
-------------------------------------------------------------

Run 64 moves bit 0 of ID's metal revision from ``0`` to ``1`` by metal
alone, a change of function. The changed RTL is ``eco/revision_flip.diff``
(``ID_VALUE`` 0x0A5B0100 to 0x0A5B0101 in ``rtl/oqpsk_pkg.sv``), applied in a
work tree of commit 7aa32da. ``make synth`` there gave the changed netlist,
which names the tie cell's nets anew (``_010915_`` and ``_010916_``). The
change script ``eco/revision_flip.tcl`` moves every load of the tie cell's
``LO`` net to its ``HI`` net, so it names no gate of the netlist. The base is
the finished layout of run 59 (the layout of run 57), with ``make metal-eco
ECO_BASE=... ECO_CHANGE=eco/revision_flip.tcl THREADS=4``::

    metal_eco: 1104 free spares of 12 functions
    metal_eco: revision bit 0: 1 load(s) from _001895_ (LO) to _001894_ (HI)
    metal_eco: 2 nets changed and routed again (changed.txt), 0 other nets rewired by the router (rewired.txt)
    metal_eco: 0 router violations, 0 wiring faults, 0 antenna violations

The one load is pin A2 of ``_050971_``, an ``a221o_1`` of the read
multiplexer next to the tie cell. Its new net is 2.18 um of met1. The tie
cell ``u_regs.g_revision[0].u_tie`` stays where it was, and its ``LO`` output
is left open. No spare is used.

``make metal-eco-signoff ECO_SYNTH=<the changed netlist>
ECO_CHECKS=frozen,equiv,rtl,slack,clocks,electrical,drc,lvs,antenna
SIGNOFF_CORES=4``, run in the work tree with the changed RTL, so that ``rtl``
reads it::

    PASS  antenna      1 of 1 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        48 of 48 items passed, 257 s
    PASS  frozen       3 of 3 items passed, 278 s
    PASS  clocks       25 of 25 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 706 s
    PASS  lvs          11 of 11 items passed, 1446 s
    PASS  rtl          7 of 7 items passed, 1723 s
            note: not a full proof: 1072 of 27646 compare points rest on 20000 random cycles (u_carrier.i_cos[24], ...)
    PASS  drc          3 of 3 items passed, 2565 s
            note: density was not checked
    SIGNOFF PARTIAL oqpsk_analyzer_eco (not signed off): 9 passed; not run: lock, design, bench, ...

The command's figures: 0 cells added, removed, resized or moved; 2 nets
rerouted; 0 DRC violations; setup +0.718 ns and hold +0.142 ns, those of the
base. The rtl note is the design's own, as in run 60.

Run 65 judges run 64's finished layout against the RTL and netlist of
release 1.2, that is, with the change left out of the RTL: ``make
metal-eco-signoff ECO_SYNTH=<release 1.2's netlist> ECO_CHECKS=equiv,rtl`` in a
work tree of 7aa32da, on a copy of run 64's finish folder::

    FAIL  equiv        5 of 6 items passed, 158 s
            fail registers: 1 of 9069 registers' next states differ from the synthesised netlist: u_regs.ack_rdata[0]
    FAIL  rtl          5 of 6 items passed, 512 s
            fail registers: 1 of 9106 registers' next states differ from the RTL: u_regs.ack_rdata[0]
            note: 1 registers of the RTL have no partner: sym_score[2]
    SIGNOFF FAIL oqpsk_analyzer_eco (not signed off): 0 passed; failed: equiv, rtl; ...

Both checks name the one register that the revision bit feeds, the register
file's read data bit 0. The unpartnered ``sym_score[2]`` is listed in the
rtl check's points.txt of run 59 and of run 64 as well ("only in the RTL").

So a metal revision passes the ECO's sign-off only together with the RTL that
states it. Bench and gate-level simulation were not run on the changed
design: the locked testbench reads ID as 0x0A5B0100, and a metal revision
would change what it expects. Neither run is released.

Runs 60 and 61: on the layout of release 1.2
--------------------------------------------

Run 60 applies ``eco/spare_trial.tcl`` to the finished layout of run 59
(commit 8202354, the layout of run 57) with ``make metal-eco
ECO_CHANGE=eco/spare_trial.tcl ECO_BUILD=...`` at four threads, then ``make
metal-eco-signoff`` with ``ECO_CHECKS=frozen,equiv,rtl,slack,clocks,electrical,drc,lvs,antenna``
and ``SIGNOFF_CORES=4``. The change leaves the function as it is: the capture
unit's write address bit 1 (an ``sdfrtp_2`` after repair) and the five gates
of its path to bit 5 move onto spares of cluster 27, the flop and four gates
by ``change_gate`` and the ``a21oi`` by ``add_gate`` and ``connect_pin``.
Synthesis numbers its cells anew, so the script names the cells of release
1.2's netlist (``_041594_`` to ``_041846_``)::

    metal_eco: 1104 free spares of 12 functions
    metal_eco: u_capture.write_addr[1]$_DFFE_PP0P_ (sky130_fd_sc_hd__sdfrtp_2) on spare_c27_flop_1 (sky130_fd_sc_hd__sdfrtp_1), 49.3 um away
    metal_eco: _041594_ (sky130_fd_sc_hd__nand2_1) on spare_c27_nand2_0 (sky130_fd_sc_hd__nand2_1), 37.2 um away
    metal_eco: _041596_ (sky130_fd_sc_hd__nor2_1) on spare_c27_nor2_1 (sky130_fd_sc_hd__nor2_1), 38.5 um away
    metal_eco: _041598_ (sky130_fd_sc_hd__nand2_1) on spare_c27_nand2_1 (sky130_fd_sc_hd__nand2_1), 55.0 um away
    metal_eco: _041601_ (sky130_fd_sc_hd__nor2_1) on spare_c27_nor2_0 (sky130_fd_sc_hd__nor2_1), 57.8 um away
    metal_eco: new a21oi on spare_c27_a21oi_0, 33.2 um from its pins' centre
    metal_eco: 19 nets changed and routed again (changed.txt), 0 other nets rewired by the router (rewired.txt)
    metal_eco: 0 router violations, 0 wiring faults, 0 antenna violations

Detailed routing of the 19 nets took 1.39 s. The spare flop took the
register's clock net, ``u_capture_clock_gate.u_gate_group14_clock``, a gate
copy (the case of design review R51), and the clock check still passed.

The ECO's sign-off (run 60) passed all nine checks that were run::

    PASS  antenna      1 of 1 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        48 of 48 items passed, 270 s
    PASS  frozen       3 of 3 items passed, 290 s
    PASS  clocks       25 of 25 items passed, 377 s
    PASS  equiv        6 of 6 items passed, 676 s
    PASS  lvs          11 of 11 items passed, 1413 s
    PASS  rtl          7 of 7 items passed, 1724 s
            note: not a full proof: 1074 of 27663 compare points rest on 20000 random cycles (u_carrier.i_cos[24], ...)
    PASS  drc          3 of 3 items passed, 2602 s
            note: density was not checked
    figures: period_ns=12.5 setup_slack_ns=0.71847 hold_slack_ns=0.14238
    SIGNOFF PARTIAL oqpsk_analyzer_eco (not signed off): 9 passed; not run: lock, design, bench, ...

Setup and hold are those of the base (+0.718 ns and +0.142 ns on run 57's
sign-off) to the picosecond. The rtl note is the design's own (the carrier
loop's multipliers), as on the base. Bench, gate-level simulation, power,
crossings and the rest of a whole run were not run on the ECO build.

Run 61 moves ``spare_c27_nand2_0`` of run 60's DEF one site east with
``tclsh tests/faults/moved_cell.tcl`` and runs the frozen check alone on it,
which fails as it must::

    FAIL  frozen       2 of 3 items passed, 144 s
            fail base_layers: 2 changes: spare_c27_nand2_0 (sky130_fd_sc_hd__nand2_1 gone from 2283.9 544.0 R0), spare_c27_nand2_0 (sky130_fd_sc_hd__nand2_1 new at 2284.36 544.0 R0)

Neither run is released. The project's own checks were not run on the ECO
build: the old flop stays clocked with its output open, and the scan and
spare checks would count it as an unstitched flop and the used spare as a
spare with an output (design review R53).

Run 55: on the spare-cell layout
--------------------------------

The trial exercises ``make metal-eco`` on the finished layout with spare cells, with a change that
leaves the function as it is. ``eco/spare_trial.tcl``, then with the cell names of that layout's
netlist, moves the capture unit's write address
bit 1 (``u_capture.write_addr[1]$_DFFE_PP0P_``, an sdfrtp_1) and the five gates of its path to bit
5 (``_057070_`` nand2, ``_057073_`` nor2, ``_057075_`` nand2, ``_057076_`` nor2, ``_057079_``
a21oi) onto spares. The path has 5.57 ns of setup into bit 5 at the slow corner, and each of its
cells has a spare of the same master within 40 um. The first four gates and the flop go over by ``change_gate``, the a21oi
by ``add_gate`` and ``connect_pin``, so that all three commands run.

The base is the finish stage of the spare-cell layout (1,170 spares in 65 clusters) as it stood at
08:32, copied into this build with its synthesized netlist. That layout was rebuilt at 08:50 after a
change to the clock balance (commit b3119eb), and the same change script was run on the new one as
well (below).

Stage
-----

Every cell found a spare in cluster 26. The stage routed the 18 nets that gained or lost a pin,
the two tie nets of cluster 26, the clock leaf and the scan and reset nets of the flop among them,
and the router left every other wire as it was. Detailed routing took 1.65 s (3.94 s in the second
run, below, whose lines these are)::

    metal_eco: 1040 free spares of 12 functions
    metal_eco: u_capture.write_addr[1]$_DFFE_PP0P_ (sky130_fd_sc_hd__sdfrtp_1) on spare_c26_flop_1 (sky130_fd_sc_hd__sdfrtp_1), 6.8 um away
    metal_eco: _057070_ (sky130_fd_sc_hd__nand2_1) on spare_c26_nand2_0 (sky130_fd_sc_hd__nand2_1), 23.3 um away
    metal_eco: _057073_ (sky130_fd_sc_hd__nor2_1) on spare_c26_nor2_0 (sky130_fd_sc_hd__nor2_1), 17.3 um away
    metal_eco: _057075_ (sky130_fd_sc_hd__nand2_1) on spare_c26_nand2_1 (sky130_fd_sc_hd__nand2_1), 15.6 um away
    metal_eco: _057076_ (sky130_fd_sc_hd__nor2_1) on spare_c26_nor2_1 (sky130_fd_sc_hd__nor2_1), 22.9 um away
    metal_eco: new a21oi on spare_c26_a21oi_0, 30.7 um from its pins' centre
    metal_eco: 18 nets changed and routed again (changed.txt), 0 other nets rewired by the router (rewired.txt)
    metal_eco: 0 router violations, 0 wiring faults, 0 antenna violations

The finish stage found no router violation and no antenna after fill, and its extracted setup and
hold figures are those of the base to the picosecond (func_slow setup +0.005 ns, func_fast hold
+0.164 ns on the flow's extraction). The COMPONENTS section of the ECO's DEF is that of the base
line for line. The first run was made before the stage wrote its list of changed nets. A second
run of the committed stage into a new folder gave the same DEF byte for byte, and its
``changed.txt`` holds the 18 nets.

The six old cells stay in place. Their inputs stay on their nets and their outputs are open, so no
gate input floats and the old flop keeps its load on the capture unit's gated clock leaf. The old
flop and gates still switch.

Sign-off
--------

``make metal-eco-signoff ECO_BASE=build/spares_base/finish/oqpsk_analyzer.odb
ECO_SYNTH=build/spares_base/synth/oqpsk_analyzer.v ECO_BUILD=build/eco_trial
ECO_CHECKS=frozen,equiv,rtl,slack,electrical,drc,lvs,antenna``::

    PASS  antenna      1 of 1 items passed, 156 s
    PASS  frozen       3 of 3 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        48 of 48 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 597 s
    PASS  lvs          11 of 11 items passed, 1234 s
    PASS  rtl          7 of 7 items passed, 1341 s
            note: not a full proof: 1076 of 27660 compare points rest on 20000 random cycles (u_carrier.i_cos[24], ...)
    PASS  drc          3 of 3 items passed, 1947 s
            note: density was not checked
    figures: period_ns=12.5 setup_slack_ns=0.67457 hold_slack_ns=0.098104
    SIGNOFF PARTIAL oqpsk_analyzer_eco (not signed off): 8 passed; not run: ...

The frozen check's figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 18. The rtl note is the design's own (the carrier loop's
multipliers) and not the ECO's.

The same DEF with ``spare_c26_nand2_0`` moved one site east (``tclsh tests/faults/moved_cell.tcl``)
fails the frozen check::

    FAIL  frozen       2 of 3 items passed, 148 s
            fail base_layers: 2 changes: spare_c26_nand2_0 (sky130_fd_sc_hd__nand2_1 gone from 2340.94 519.52 MX), spare_c26_nand2_0 (sky130_fd_sc_hd__nand2_1 new at 2341.4 519.52 MX)

Before the spares existed, the configuration was tried on release 1.1's finished DEF. With the
start equal to the final DEF the command refuses the run (``frozen.start is the final layout
itself``), so the final DEF was a copy with one comment line added, and frozen passed on it. With
``_041016_`` moved one site east it failed on base_layers as above.

Path timing
-----------

``report_checks`` to the D pin of bit 5 on each finished database with its own extraction (a
one-off query in the router, both corners loaded, func mode). The setup path now runs through the
old ``_057078_`` o21ai, whose input the moved nor2 drives over the longer wire:

==================================  ===========  ===========
Into ``write_addr[5]``, func        Base         ECO
==================================  ===========  ===========
Setup slack, ss_100C_1v60           5.57 ns      4.46 ns
Hold slack, ff_n40C_1v95            0.37 ns      0.41 ns
Edge at the nor2 output, slow       0.54 ns      0.73 ns
Setup into bit 1, slow              6.61 ns      6.38 ns
Hold into bit 1, fast               0.51 ns      0.55 ns
==================================  ===========  ===========

The nor2's edge of 0.73 ns is within the 0.75 ns limit, and the electrical check passed, but with
little to spare. Its net now runs about 23 um from the spare to the six pins that it drives.

Rebuilt base
------------

The same change script on the layout of 08:50 (``ECO_BUILD=build/eco_trial_latest``) took the same
spares at the same distances and again routed 18 nets and no other.

Open
----

- The stage runs a change script. Taking the changed RTL's netlist and working out the gates that
  differ is not written, so a functional change must be written as a script by hand.
- The trial changes no function, so ``equiv`` and ``rtl`` were not seen to fail on an ECO that
  breaks it. The lower-level commands ran only as a copy of a gate, not as a new gate of another
  function.
- The stage has no timing step. A spare that is far from its loads, or weaker than the gate that
  it replaces, can break slack or slew, and only the finish stage's reports and the sign-off show
  it.
- An emptied tie net keeps its tie cell with no load (``spare_c26_hi`` here). The structure check
  was not run.
- The sign-off subset left out bench, gatesim, power, clocks, crossings, structure and the rest
  of a whole run, and the views of the ECO build were built but not compared.
