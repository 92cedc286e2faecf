Run 24: deskew margins, carrier loop latency and throughput
===========================================================

The deskew margins, the carrier loop latency and the throughput were recorded from testbench runs
on the RTL at commit 411374e (RTL frozen at a45176b). Every run uses seed 1 and the 12.5 ns core
period.

- ``make check-deskew``: the deskew run (``+test=deskew``), with the check of its occupancy
  records;
- ``make check-carrier``: the zigbee run (``+test=zigbee``) with the loop probe
  ``tests/carrier/loop_latency_probe.sv``, checked against 9 cycles;
- the workload run (``+test=workload``) through ``run_check_sim`` of checks.mk, with the same
  probe added to the sources, for ``FIGURE cycles_per_sample`` and the loop latency again;
- ``signoff run signoff/oqpsk_analyzer.toml --only bench -j 2 --out build/signoff/bench``: all
  twelve runs in the sign-off's own build of the testbench.

============================  ========================  ==============================
Target (specification)        Limit                     Run 24
============================  ========================  ==============================
Deskew spare entries          2 at each end of every    4 at the full end, 5 or 6 at
                              buffer                    the empty end
Carrier loop latency          9 core cycles             9
Throughput                    2.0 cycles per sample     2.0000
============================  ========================  ==============================

Deskew margins
--------------

The deskew run sets 0, 8, 3 and 5 words of skew at the pins of lanes 0 to 3 and walks every lane
clock between 24.8 and 25.2 ns periods, up to 48 ns either side of its phase at the buffer start.
It reads each buffer's occupancy records three times: since the start, over two wander periods
after a clear, and after 32 restarts of the search::

    [194.952 us] since the start: lane 0 occupancy 5 to 12
    [194.952 us] since the start: lane 1 occupancy 6 to 12
    [260.952 us] over two wander periods: lane 2 occupancy 6 to 12
    [288.352 us] lane 1: 8 words of skew at the pins, delay 0
    [1266.054 us] after the restarts: lane 3 occupancy 5 to 12
    deskew: lane 0 at 5 to 12, lane 1 at 6 to 12, lane 2 at 6 to 12, lane 3 at 5 to 12 entries over 12 records, limits 2 to 14 of 16
    PASS deskew

All three records of a buffer agree. The spare entries are the lowest occupancy at the empty end
and 16 less the highest at the full end.

======  =============  =========  ===============  ===============  ===============
Buffer  Skew at pins   Delay set  Occupancy,       Spare, empty     Spare, full
        (words)        (words)    16 entries       end              end
======  =============  =========  ===============  ===============  ===============
lane 0  0              9          5 to 12          5                4
lane 1  8              0          6 to 12          6                4
lane 2  3              5          6 to 12          6                4
lane 3  5              3          5 to 12          5                4
======  =============  =========  ===============  ===============  ===============

The sign-off's bench check wrote the same twelve occupancy lines in its own build.

Carrier loop latency
--------------------

The testbench itself prints no figure for the loop. The carrier loop's assertions check in every
run that the phase register changes only 7 cycles after a sample entered the derotator, and that
the lookup output changes only 2 cycles after the phase used changed. They do not look at the step
between the phase register and the phase used. A copy of the loop with a register in that step ran
the zigbee run to ``BENCH PASS`` with the assertions silent and a 10-cycle loop.

The probe ``tests/carrier/loop_latency_probe.sv`` is bound into the loop and takes all three steps.
For every change at the end of a step it notes the distances back to a change at its start, and a
step's delay is a distance found at every change. In the zigbee run the samples come at least 20
cycles apart, so exactly one distance fits each step::

    carrier latency: sample to phase register, 4807 changes, distances in cycles that fit all of them: 7
    carrier latency: phase register to phase used, 4654 changes, distances in cycles that fit all of them: 0
    carrier latency: phase used to lookup output, 4655 changes, distances in cycles that fit all of them: 2
    carrier latency: derotator input to the phase that the derotator uses, 9 cycles
    PASS carrier latency: 9 cycles, limit 9

The workload run with the probe gives the same three delays over 4016, 1334 and 1334 changes.
``make check-carrier-fault`` puts the register before the lookup in a copy of the loop, and the
check then reads 10 cycles and fails. A register added inside the lookup instead also read 10, and
there the assertions fired as well.

Throughput
----------

::

    [0.000 us] test workload, seed 1, core period 12.500 ns
    FIGURE cycles_per_sample 2.0000
    [240.915 us] throughput window of 3360 core cycles, 1680 samples
    BENCH PASS

The sign-off's bench check passed 20 of 20 items and gave ``bench_cycles_per_sample=2`` (2.0 in
the smallest and largest of its runs).

Full wander
-----------

The runs above walked each lane clock 48 ns either side of its starting phase, 1.92 words, where
the specification allows 2 words. The deskew and resets runs now walk 50 ns, the full 2 words. The
deskew run on the RTL (``make check-deskew``, seed 1) then gave::

    deskew: lane 0 at 5 to 12, lane 1 at 6 to 12, lane 2 at 5 to 12, lane 3 at 5 to 12 entries over 12 records, limits 2 to 14 of 16
    PASS deskew

so every buffer keeps 5 entries spare at the empty end and 4 at the full end. The sign-off's bench
check passed 20 of 20 items with the wider walk (``--only bench``).

Not covered
-----------

- One skew pattern and one seed were run. The records rest on the RTL, not on the routed netlist.
- The loop latency is measured in RTL simulation only. The carrier loop's assertions still miss
  a register between the phase and the lookup, which only ``check-carrier`` catches.
