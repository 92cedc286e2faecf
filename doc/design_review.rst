=============
Design review
=============

Each row is a fault found by working a concrete case through the
architecture plan. R1 to R12 were found in the plan as first written, and
R13 to R18 in the plan with those fixes. Every fix is in the specification,
and no target was relaxed. A run marked planned does not exist yet in the
testbench or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Deskew inside the 16-entry buffers. The late lane must sit at exactly
       4 entries at release, and the release round trip of 3.5 to 4 words
       leaves the early lane at 14.5 to 15, so the writer can see the buffer
       full.
     - high
     - Each buffer starts by itself at 8 words and never holds (5 to 11).
       The skew goes into a core delay of 0 to 12 words per lane.
     - ``+test=deskew`` with 8 words of skew and full wander, reporting each
       buffer's occupancy records (planned)
   * - R2
     - Gardner detectors ahead of the derotator see I cos(p) - Q sin(p). Their
       gain goes as cos(2p), is zero at 45 degrees and averages to zero under
       a frequency offset, so timing never locks.
     - high
     - Derotate the time-aligned pairs (I on-time, Q mid) and (I mid, Q
       on-time) and feed detectors, slicer, store and measurement from the
       derotator.
     - ``+test=carrier_phase`` at 45 degrees and with a frequency offset
       (planned)
   * - R3
     - At 10 Msym/s the filter gives exactly 20 Msps. A transmitter 50 ppm
       fast needs two interpolants from one window every 20,000 outputs, and
       a fixed 4-cycle schedule slips a symbol about every millisecond.
     - high
     - Every unit after the matched filter takes one sample per two core
       cycles, with valid strobes.
     - ``+test=rate_offset`` at +200 and -200 ppm with no slip (planned)
   * - R4
     - Lane 2 reset with write pointer 20 and read pointer 12. The core can
       capture Gray 10000 while 11110 falls to 0, and then computes 20
       entries in a 16-entry buffer. A core reset alone is the mirror case.
     - high
     - Each lane reset also clears its read side in the core, the core reset
       holds every write side, and a buffer restarts only when both sides
       are out of reset.
     - ``+test=lane_reset`` and ``+test=core_reset`` in mid-traffic, with an
       access in the first cycle after release (planned)
   * - R5
     - After an odd number of accesses request and acknowledge are both 1. A
       core reset alone clears the acknowledge, so a write is reported done
       but lost, or the last access is replayed. A ring reset alone starts a
       phantom access.
     - high
     - Each side's reset reaches the other domain and clears both toggles. A
       core ready level makes the ring node answer "not accepted" during a
       core reset.
     - ``+test=ring_reset`` and ``+test=core_reset`` in mid-access, with an
       access in the first ring cycle after each (planned)
   * - R6
     - After a lane reset the search restarts 3 words after the early lane's
       marker k. The late lane holds marker k while the early one waits for
       k + 1, so every sample pairs words of two multiframes.
     - high
     - Markers only in the alignment sequence (32-word multiframes, marker
       last), a 12-word search window, and 32 more than twice the window.
     - ``+test=search_offset``, search restarted at every offset in the
       window (planned)
   * - R7
     - In ``test_mode`` the lane flops took their reset from the lane pins,
       which a PHY slice without lock holds low, freezing about 190 flops of
       each lane chain.
     - medium
     - In ``test_mode`` every domain's reset comes from ``core_rst_n``.
     - scan shift simulation with the lane reset pins held low (planned)
   * - R8
     - In ``shift`` the lane flops hang on a core leaf through 1.9 mm of
       trunk, the mux and their own tree, and reach 4.0 ns or more, 1.0 ns
       of skew.
     - medium
     - Tap each mux input from the trunk at a balanced point and keep each
       lane tree after its mux to about 1.5 ns.
     - clock report, both modes (planned)
   * - R9
     - With the met5 straps as block pins, sign-off feeds them everywhere.
       In the chip they are fed only at their ends, and 3 um straps every
       180 um drop about 2.1% on their own.
     - medium
     - 10 um straps every 150 um per rail, three of each rail over the SRAM
       row, and ir judged with sources at the strap ends.
     - sign-off ir with sources at the strap ends (planned)
   * - R10
     - The nine carrier-loop stages sum exactly. A programmable gain adds a
       multiply stage, and registers on the sample strobe make nine stages
       36 cycles.
     - medium
     - Power-of-two gains, loop registers advancing every core cycle with
       valid tags.
     - assertion in the carrier loop counting core cycles, every run
       (planned)
   * - R11
     - In the 32x512 LEF ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are
       met3 pins on the west edge, not facing north, and after MX the
       port-1 pins face the south boundary and must be tied.
     - medium
     - Gaps of 20 um between macros for those pins, a band of rows at least
       15 um south of the row, and each macro's top edge set on its own.
     - floorplan check, and global route with no overflow at the macro gaps
       (planned)
   * - R12
     - Q delayed 5 ns beyond half a rail period. The Q loop settles at its
       own best instant, the rebuilt reference matches, and the fitted skew
       is about 0 instead of 5 ns.
     - medium
     - Replaced by R13. The skew is taken from the transition sums of each
       rail's mid samples, with one shared timing instant.
     - ``+test=skew_fit``, 5 ns of injected skew recovered by the host solve
       in the testbench (planned)
   * - R13
     - Two per-rail timing loops at carrier phase p. The derotated I error is
       cos^2(p) tI + sin^2(p) tQ, so the difference between the rails'
       instants grows while p lies between 45 and 135 degrees, by about e^16
       over 2,500 symbols at a loop gain of 0.01.
     - high
     - One timing loop on the mean of both errors, driving both Farrow
       interpolators at one instant. The strobe-offset term is dropped.
     - ``+test=carrier_phase`` with a frequency offset, and
       ``+test=skew_fit`` (planned)
   * - R14
     - A core reset alone clears the deskew, but the transmitter sends
       markers only after link start or a lane reset, so alignment never
       returns.
     - high
     - The transmitter also sends the alignment sequence after every core
       reset and when the host asks after "realign needed".
     - ``+test=core_reset``, realigned and samples flowing after the
       reset (planned)
   * - R15
     - The decision-directed loop locks at four phases. At 180 degrees every
       802.15.4 chip is inverted, and at 90 degrees with a half-period timing
       shift symbol k reads as k + 8.
     - high
     - The despreader resolves the rotation from the preamble and flips the
       labels for 90 and 270 degrees. For telemetry the host sets the
       rotation.
     - ``+test=rotation`` at 0, 90, 180 and 270 degrees (planned)
   * - R16
     - A foreign reset asserted asynchronously clears a synchronizer and its
       stored copy at different times, and their XOR makes a false write
       strobe.
     - high
     - A neighbour's reset enters as a level through ``sync_bits`` and is
       used as a synchronous clear, forced inactive in ``test_mode``.
     - ``+test=lane_reset`` and ``+test=ring_reset`` with resets at random
       phases, and the sign-off crossing check (planned)
   * - R17
     - A single word with valid low, skipped by the write side, shifts that
       lane by one byte from then on.
     - high
     - The write side writes every lane clock with valid as a tenth bit. An
       empty or full buffer or an unexpected marker drops alignment and
       reports "realign needed".
     - ``+test=valid_low`` (planned)
   * - R18
     - A ring access meeting a short core reset is reported done though lost,
       or waits for its acknowledge indefinitely.
     - medium
     - A ring-domain flop set by ``core_rst_n`` low holds the event until the
       ring side sees the core ready again, and the access ends "not
       accepted".
     - ``+test=ring_core_reset``, core resets of one core cycle during an
       access (planned)
