Runs 55, 60, 61, 64 and 65: metal-only ECO trials
==================================================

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
