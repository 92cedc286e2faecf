Runs
====

One row per run of the flow. WNS and TNS are setup figures at ss_100C_1v60 in the func mode,
from the stage named, with 5% derates and 3% setup uncertainty. Hold, overflow and DRC are
given once the stage that measures them has run. Area is the standard-cell area with the scan
flops, without the SRAMs. From run 4 on, WNS, TNS and hold are the flow's figures on
extracted parasitics, hold is the worst of both modes at ff_n40C_1v95, and DRC counts the
detailed router's violations. The sign-off command's own figures for the recorded run are in
``signoff.csv``, which the command writes with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - 1
     - d510f7a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,423
     - 0.519 (before scan)
     - r001_first_synthesis.rst
   * - 2
     - 39e9dc3
     - placement
     - -2.147
     - -3.899
     - not run
     - not run
     - n/a
     - 46,819
     - 0.546
     - r002_first_placement.rst
   * - 3
     - b64ab0f
     - placement
     - -0.090
     - -0.107
     - not run
     - not run
     - n/a
     - 46,819
     - 0.546
     - r002_first_placement.rst
   * - 4
     - ffc0aeb
     - GDS, whole sign-off
     - +0.190
     - 0.000
     - +0.148
     - 86
     - 0
     - 60,679
     - 0.653
     - r004_first_gds.rst
   * - 5
     - 33ca322
     - GDS, whole sign-off
     - +0.274
     - 0.000
     - +0.136
     - 127
     - 0
     - 61,191
     - 0.650
     - r005_clock_tree_and_signoff.rst
   * - 6
     - (not committed)
     - clock tree, stopped
     - +0.123
     - 0.000
     - n/a
     - not run
     - not run
     - n/a
     - n/a
     - r005_clock_tree_and_signoff.rst
   * - 7
     - 23103cc (reverted)
     - GDS, sign-off stopped
     - +0.200
     - 0.000
     - +0.014
     - not read
     - 0
     - 61,233
     - 0.650
     - r005_clock_tree_and_signoff.rst
   * - 8
     - 798dcff
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r008_bench_mutants.rst
