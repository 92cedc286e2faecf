Run 33: whole sign-off of the release 1.1 main line
====================================================

Run 33 is ``make signoff SIGNOFF_CORES=12`` on commit 1a5285a: the RTL of run 30 (clock gates
with the clear rule), gate copies of up to 10 registers on the register taps, and the hold ECO
after the balance. The layout is run 30's apart from the ECO stage's placement change. The command
took 44 minutes. It judges where the main line stands against release 1.0, and it is not signed
off::

    SIGNOFF FAIL oqpsk_analyzer (not signed off): 29 passed; failed: slack, rebuilt, record;
    not applicable: frozen, levels
    own checks: 4 passed, 2 failed  (failed: check-clocks check-gray)
    floorplan: 18 passed, 0 failed

What passes
-----------

Function and structure hold as in release 1.0: the testbench (12 runs), coverage, mutants (26 of
30 and 15 of 20, as in 1.0), equivalence and the RTL check, gate-level simulation (24 of 24),
crossings, DRC, LVS, antennas, the power grid, and IR drop (0.688%). The sign-off's clocks check
passes, clock pin slews included. Scan shift through all 16 chains, the four-state reset, deskew
and the carrier loop latency (9 cycles) pass. Hold is +0.146 ns at ff_n40C_1v95 (shift), against
+0.081 ns in 1.0.

What misses
-----------

===============================  ======================  ==================================
Check                            Release 1.0 (25)        Run 33
===============================  ======================  ==================================
Power, workload                  117.74 mW               114.51 mW (clock 29.60, registers
                                                         23.61, combinational 10.45, SRAMs
                                                         50.86)
Cells after layout               63,157                  54,850
Setup, ss_100C_1v60              +0.991 ns               -0.073 ns on ``core_rst_n`` to
                                                         ``u_lane3.u_core_pin_sync``; worst
                                                         register path +0.271 ns
``core_clk``, clock report       2.759 to 3.279 ns       2.781 to 3.451 ns (0.670 ns), both
                                 (0.520 ns)              modes
Gray, widest spread (slow)       0.263 ns                1.055 ns on ``u_lane1.write_gray``
Views against the committed      7 of 7                  0 of 7
===============================  ======================  ==================================

- The Gray miss is new with the 1.5 ns slew limit: one bit of the lane 1 write pointer keeps a
  slow edge on its way to the core. The limit must stay tighter on the Gray buses, or their
  drivers be sized, in the next layout.
- The views differ because the layout changed. Two pin shapes moved as well: ``core_clk`` by
  8.3 um and the ``scan_out`` pins, which the flow places from the netlist. Release 1.1 must keep
  release 1.0's pins, so the flow has to place them from the committed pin order and positions.
- Every miss stands in ``signoff/pending`` with its figure.

Not run
-------

``--release`` was not run, and no view was copied into ``views/``.
