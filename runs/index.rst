Runs
====

One row per run of the flow. WNS and TNS are setup figures at ss_100C_1v60 in the func mode,
from the stage named, with 5% derates and 3% setup uncertainty. Hold, overflow and DRC are
given once the stage that measures them has run. Area is the standard-cell area with the scan
flops, without the SRAMs.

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
