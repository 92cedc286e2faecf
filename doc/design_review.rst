=============
Design review
=============

Each row is a fault found by working a concrete case through the
architecture plan. R1 to R12 were found in the plan as first written, R13 to
R18 in the plan with those fixes, and R19 to R28 in the plan as changed
after R13 to R18. R29 to R33 were found in the plan as changed for closure
(the ``core_clk`` trunk, the routed balance, the frozen outline and the
placement without global-route overflow). R34 to R39 were found in the plan
as changed for power in release 1.1 (clock gates inside the units, the tree
that carries them, and the slew limit). R40 to R49 were found in the tree of
gate copies with leaves on gate taps of their own (run 35). R50 was found in
the plan for the spare cells of release 1.2, and R51 to R56 in the plan of
release 1.2 as a whole (spare cells, the revision field of ID, the
metal-only ECO and the reset and test mode trees). R57 is the change of release
1.2.1 itself, and R58 to R60 were found in its plan, the carrier lock lost
event made by metal alone on release 1.2's layout (the change, its gates on
the spares, its clock, reset and scan hookup and its reach). R61 to R65
were found in the plan of release 1.3, which lays the block out again with
the mends of its readout, measurement, capture, timing loop, despreader and
ring answer. Every fix is in
the specification, and no target was relaxed. Where a finding is wrong as
stated, the row gives the reason and the check that covers the case. A unit
test not in the repository is named as such.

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
       The skew goes into a core delay of 0 to 12 words per lane. The start
       level is now 7 words (R24).
     - ``+test=deskew`` with 8 words of skew and full wander, reporting each
       buffer's occupancy records
   * - R2
     - Gardner detectors ahead of the derotator see I cos(p) - Q sin(p). Their
       gain goes as cos(2p), is zero at 45 degrees and averages to zero under
       a frequency offset, so timing never locks.
     - high
     - Derotate the time-aligned pairs (I on-time, Q mid) and (I mid, Q
       on-time) and feed detectors, slicer, store and measurement from the
       derotator.
     - ``+test=carrier`` at 45 degrees, and at 100 degrees with a 1 kHz
       offset
   * - R3
     - At 10 Msym/s the filter gives exactly 20 Msps. A transmitter 50 ppm
       fast needs two interpolants from one window every 20,000 outputs, and
       a fixed 4-cycle schedule slips a symbol about every millisecond.
     - high
     - Every unit after the matched filter takes one sample per two core
       cycles, with valid strobes.
     - ``+test=ppm`` at +200 and -200 ppm with no slip
   * - R4
     - Lane 2 reset with write pointer 20 and read pointer 12. The core can
       capture Gray 10000 while 11110 falls to 0, and then computes 20
       entries in a 16-entry buffer. A core reset alone is the mirror case.
     - high
     - Each lane reset also clears its read side in the core, the core reset
       holds every write side, and a buffer restarts only when both sides
       are out of reset.
     - ``+test=resets``: each lane reset alone and the core reset alone in
       mid-traffic, with an access in the first cycle after release
   * - R5
     - After an odd number of accesses request and acknowledge are both 1. A
       core reset alone clears the acknowledge, so a write is reported done
       but lost, or the last access is replayed. A ring reset alone starts a
       phantom access.
     - high
     - Each side's reset reaches the other domain and clears both toggles. A
       core ready level makes the ring node answer "not accepted" during a
       core reset. The toggles are replaced by a level handshake (R20).
     - ``+test=resets``: a ring reset and core resets in mid-access, with an
       access in the first ring cycle after each
   * - R6
     - After a lane reset the search restarts 3 words after the early lane's
       marker k. The late lane holds marker k while the early one waits for
       k + 1, so every sample pairs words of two multiframes.
     - high
     - Markers only in the alignment sequence (32-word multiframes, marker
       last), a 12-word search window, and 32 more than twice the window.
     - ``+test=deskew``, search restarted at every offset in a multiframe
   * - R7
     - In ``test_mode`` the lane flops took their reset from the lane pins,
       which a PHY slice without lock holds low, freezing about 190 flops of
       each lane chain.
     - medium
     - In ``test_mode`` every domain's reset comes from ``core_rst_n``.
     - scan shift simulation with the lane reset pins held low (run 5, on
       the final netlist: 16 chains, 9,024 flops, no wrong bit)
   * - R8
     - In ``shift`` the lane flops hang on a core leaf through 1.9 mm of
       trunk, the mux and their own tree, and reach 4.0 ns or more, 1.0 ns
       of skew.
     - medium
     - Tap each mux input from the trunk at a balanced point and keep each
       lane tree after its mux to about 1.5 ns.
     - clock report, both modes (run 22 on the layout of run 18: core_clk
       0.585 ns of skew and 3.517 ns of insertion in both modes, 17 ps over
       the target, every lane clock within 0.260 ns and 1.416 ns)
   * - R9
     - With the met5 straps as block pins, sign-off feeds them everywhere.
       In the chip they are fed only at their ends, and 3 um straps every
       180 um drop about 2.1% on their own.
     - medium
     - 10 um straps every 150 um per rail, three of each rail over the SRAM
       row, and ir judged with sources at the strap ends.
     - sign-off ir with sources at the strap ends (run 5)
   * - R10
     - The nine carrier-loop stages sum exactly. A programmable gain adds a
       multiply stage, and registers on the sample strobe make nine stages
       36 cycles.
     - medium
     - Power-of-two gains, loop registers advancing every core cycle with
       valid tags.
     - assertions in the carrier loop on the phase and lookup latency, every
       run
   * - R11
     - In the 32x512 LEF ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are
       met3 pins on the west edge, not facing north, and after MX the
       port-1 pins face the south boundary and must be tied.
     - medium
     - Gaps of 20 um between macros for those pins, a band of rows at least
       15 um south of the row, and each macro's top edge set on its own.
     - floorplan check in CI, and run 21: global routes without overflow,
       which the global-route stage requires, and detailed routing with no
       violation.
   * - R12
     - Q delayed 5 ns beyond half a rail period. The Q loop settles at its
       own best instant, the rebuilt reference matches, and the fitted skew
       is about 0 instead of 5 ns.
     - medium
     - Replaced by R13. The skew is taken from the transition sums of each
       rail's mid samples, with one shared timing instant.
     - ``+test=skew``, 5 ns of injected skew recovered by the host solve in
       the testbench
   * - R13
     - Two per-rail timing loops at carrier phase p. The derotated I error is
       cos^2(p) tI + sin^2(p) tQ, so the difference between the rails'
       instants grows while p lies between 45 and 135 degrees, by about e^16
       over 2,500 symbols at a loop gain of 0.01. This case rests on a wrong
       sign (R19). The cross term enters with its S-curve reversed, so with
       per-rail loops the difference mode has gain 1 at every phase, and the
       loops do not drift apart.
     - high
     - One timing loop on the mean of both errors, driving both Farrow
       interpolators at one instant. The strobe-offset term is dropped. The
       change is kept for another reason. One instant keeps each derotated
       pair time-aligned and leaves the offset skew visible to the sums.
     - ``+test=carrier`` with a frequency offset, and ``+test=skew``
   * - R14
     - A core reset alone clears the deskew, but the transmitter sends
       markers only after link start or a lane reset, so alignment never
       returns.
     - high
     - The transmitter also sends the alignment sequence after every core
       reset and when the host asks after "realign needed".
     - ``+test=resets``, realigned and samples flowing after each core
       reset
   * - R15
     - The decision-directed loop locks at four phases. At 180 degrees every
       802.15.4 chip is inverted, and at 90 degrees with a half-period timing
       shift symbol k reads as k + 8.
     - high
     - The despreader resolves the rotation from the preamble and flips the
       labels for 90 and 270 degrees. For telemetry the host sets the
       rotation.
     - ``+test=zigbee`` at 0 and 180 degrees and ``+test=zigbee_quarter``
       at 90 and 270 degrees
   * - R16
     - A foreign reset asserted asynchronously clears a synchronizer and its
       stored copy at different times, and their XOR makes a false write
       strobe.
     - high
     - A neighbour's reset enters as a level through ``sync_bits`` and is
       used as a synchronous clear, forced inactive in ``test_mode``.
     - ``+test=resets`` (resets at fixed phases, not random ones) and the
       sign-off crossing check (run 5)
   * - R17
     - A single word with valid low, skipped by the write side, shifts that
       lane by one byte from then on.
     - high
     - The write side writes every lane clock with valid as a tenth bit. An
       empty or full buffer or an unexpected marker drops alignment and
       reports "realign needed".
     - ``+test=stream`` sends a lane word with valid low in mid-traffic
   * - R18
     - A ring access meeting a short core reset is reported done though lost,
       or waits for its acknowledge indefinitely.
     - medium
     - A ring-domain flop set by ``core_rst_n`` low holds the event until the
       ring side sees the core ready again, and the access ends "not
       accepted". The clearing rule and its bound are corrected in R21.
     - ``+test=resets``, core resets during a ring access ending at ring
       edges 2 and 6. Resets of one core cycle are not run.
   * - R19
     - With one instant for both rails, the I detector sees the Q rail's
       samples with on-time and mid swapped, so the Q part of its S-curve is
       -S(tau). Each detector, and their mean, gives cos(2p) S(tau) at
       residual carrier phase p, so timing lock does depend on the carrier
       phase, against what the specification said. The review's model of the
       detectors gives a mean error at tau = 0.1 T of -0.101 at 0 degrees,
       -0.050 at 30, +0.001 at 45, +0.052 at 60 and +0.102 at 90. The same
       sign makes R13's case wrong.
     - high
     - The shared loop is kept, because it keeps each derotated pair at one
       instant and leaves the offset skew visible to the sums. The
       specification now states that timing and carrier acquire jointly,
       with stable points at the four O-QPSK ambiguities (0, 0),
       (90 degrees, T/2), (180 degrees, 0) and (270 degrees, T/2). A Gardner
       detector per rail with one loop filter and NCO is recorded as a
       deviation from a Gardner loop per rail.
     - ``+test=carrier`` starts at 45 and at 90 degrees, and measures three
       blocks with a 1 kHz offset from 100 degrees, each at the carrier phase
       that it prints. Starts from 60 to 90 degrees with a frequency offset
       are not run.
   * - R20
     - The toggle handshake replays an access after a reset of one side. A
       core reset while an access waits, a core reset after an odd number of
       accesses, and a ring reset alone each leave the toggles unequal, so an
       access is repeated or one that the master never sent is started.
     - high
     - A four-phase level handshake whose reset value is idle on both sides.
       A request that the core finds raised after its reset is answered "not
       accepted" and not performed. The request address and data flops have
       no reset.
     - ``+test=resets``: a core reset and a ring reset during an access,
       each with an access in the first cycle after release
   * - R21
     - The sticky core-reset event can stay set, or clear late, so the
       stated bound of 5 ring cycles after ``core_rst_n`` rises is wrong.
     - high
     - The event is cleared only when its own synchronized copy and the
       synchronized core ready level are both high. With R the first ring
       edge after core ready rises, a frame whose byte 0 is sampled before
       edge R + 4 is answered "not accepted", one at R + 4 is performed
       unless an access waited through the reset, and from R + 5 on it is
       performed.
     - unit test (not in the repository) for the edge bound, and
       ``+test=resets`` with core resets whose access starts at ring edge 1,
       at R + 4 with and without a waiting access, and at R + 5 after a late
       release
   * - R22
     - An asynchronous clear of one side's pointer is a multi-bit Gray jump.
       A core reset takes the read pointer from 21 (Gray 11111) to 0, and the
       lane side may decode 31 and see a false full. A lane reset is the
       mirror case, a false empty in the core.
     - medium
     - The false full only restarts a buffer whose core side is in reset
       anyway. Each lane-to-core synchronizer feeds one more register, so
       the lane-reset level is seen no later than a half-changed pointer.
       The remaining outcome, that the lane fault bits in EVENTS may be set
       after a core reset, is stated in the specification.
     - ``+test=resets``, a core reset and each lane reset in mid-traffic
   * - R23
     - Three crossings had no defined structure: the restart of a buffer
       after it ran full or empty, the write side's occupancy record, and the
       clear of that record.
     - medium
     - The restart is a flush, acknowledge and stopped level handshake
       through ``sync_bits``. The record crosses as a Gray code that moves one
       step per lane clock, and the clear as a toggle. All are listed under
       Crossings in the specification.
     - ``+test=deskew`` reads and clears the records, and the sign-off
       crossing check passes on the final netlist (run 5)
   * - R24
     - The occupancy budget left out the start latency of one side. With the
       read side starting at 8 words the true level at the start is 8 to 10
       words and its maximum 12, and the write side sees up to 15, one entry
       short of full.
     - medium
     - The read side starts at 7 words. In unit simulation over 48 runs with
       8 words of skew and 2 words of wander the records stayed within 5 to
       12, against 6 to 13 when starting at 8.
     - ``+test=deskew``, each record within 2 to 14
   * - R25
     - A host quarter turn for telemetry also exchanges the rails' on-time
       and mid instants. Unless the timing labels flip with it, the timing
       loop is not stable at that rotation.
     - medium
     - An odd change of CONTROL.rotation flips the timing labels in the same
       way as the despreader's correction for 90 and 270 degrees.
     - ``+test=carrier`` at 90 degrees with a host rotation of one quarter
       turn
   * - R26
     - The alignment window is one word short. Delays of 0 to 12 are 13
       positions, and a 12-word window cannot reach the last.
     - low to medium
     - The window covers its opening slot and the 12 after it. 12 words of
       skew at the deskew input align, and 13 never do.
     - unit test (not in the repository) at 12 and 13 words, and
       ``+test=deskew`` at 8 words of pin skew
   * - R27
     - The decisions record cannot move at one word per cycle, because the
       8-bit memory gives one byte per cycle.
     - low
     - The rate is stated per record in the interface specification. The
       decisions record moves at one word per four cycles.
     - ``+test=workload`` reads the decisions record
   * - R28
     - A word with valid low and its control flag set fell under two rules,
       as flagged data and as a control word.
     - low
     - A word with valid low is data whatever its control flag. It is never a
       marker, never drops alignment, and sets the sample-flagged bit in
       EVENTS.
     - ``+test=stream``, a lane word with valid low and ctrl high kept as
       data, flagged, with alignment held
   * - R29
     - The routed balance delays groups of sinks after the last hold repair.
       A buffer of about 0.06 ns at ff_n40C_1v95 ahead of a group takes a
       hold path into it that repair left at +0.02 ns to -0.04 ns.
     - high
     - No change of the flow. The finish stage and the sign-off time hold at
       both corners on the balanced layout with its extracted parasitics,
       and a miss fails both. With the trunk the balance adds 113 buffers,
       where it added 310 before, and hold at ff_n40C_1v95 is +0.081 ns on
       the balanced layout (run 25).
     - finish stage hold report and sign-off slack and corners at
       ff_n40C_1v95 (run 25)
   * - R30
     - Paths between the two halves of the trunk share only the pin's net, so
       the derates on both clock paths cost about 0.3 ns, more than the 0.2
       ns setup margin of the repair.
     - medium
     - None, wrong as stated. The repair times with the constraints' 5%
       derates on cells and wires and with common-path credit, so the margin
       covers only the move from estimated to extracted parasitics.
     - sign-off slack against the flow's figure (run 21: +1.300 ns against
       +1.139 ns, run 25: +0.991 ns against +0.677 ns)
   * - R31
     - The balance holds clock edges to 0.21 ns at the slow corner, over an
       SRAM clock limit of 0.15 ns taken at every corner.
     - medium
     - None, wrong as stated. The 0.15 ns is the sign-off's limit on register
       clock pins at the typical corner. The SRAM view's own limit is 0.5 ns
       (default_max_transition), which the electrical check judges at both
       corners.
     - sign-off clocks and electrical checks
   * - R32
     - The soft blockages over the SRAM channels and the band above the row
       keep the address drivers and the port-1 ties 160 to 206 um from the
       SRAM pins, so address edges miss the SRAM view's 0.04 ns.
     - medium
     - None for the ties, which the floorplan places as fixed cells in the
       channels before placement, where soft blockages do not reach. The
       0.04 ns address and mask limit is one that no cell of the kit meets.
       The Liberty copies that the layout and the sign-off read hold those
       pins to 0.75 ns.
     - sign-off electrical check, floorplan check
   * - R33
     - In ``shift`` the lane flops land near 2.87 ns, over the 3.0 ns lane
       insertion target once derated, so the lane target fails in ``shift``
       or is not measured there.
     - medium
     - In ``shift`` the lane and ring clocks are replaced by ``core_clk``, so
       their flops are ``core_clk`` sinks and are held to its 3.5 ns and
       0.6 ns. The lane targets apply in ``func``. The specification now says
       so.
     - clock report in ``shift`` (``core_clk`` with 9,031 sinks)
   * - R34
     - The gate trim slows an early gate with a weaker ``sdlclkp`` and judges
       only the mean arrival of its registers. ``u_measure_clock_gate`` copies
       on ``sdlclkp_2`` gave 0.29 to 0.35 ns edges at the slow corner, and after
       routing ``u_deskew.u_sample_clock_gate`` copies 0.74 ns. The sign-off
       failed 2,460 register clock pins over 0.15 ns at the typical corner
       (run 29).
     - high
     - The gates keep ``sdlclkp_4`` and are delayed only by ``clkbuf`` cells
       ahead of them. Copies are split by span (60 um) as well as by count (10),
       so that a copy drives its registers with a sharp edge.
     - sign-off clocks check (run 30: 25 of 25, clock slew passes)
   * - R35
     - Late gate copies are never sped up, and the balance only raises early
       groups. Registers behind gates set the latest insertion: 3.374 ns in
       run 29 and 3.451 ns in run 30 on the finish stage's extraction, against
       the 3.35 ns that release 1.1 keeps.
     - medium-high
     - The gates moved from separate gate taps onto the register taps,
       where the builder counts the gate's delay (run 30). Release 1.1 still
       read 3.459 ns (run 50). The trunk's met3 routed at the layer width
       brought insertion to 3.223 ns in both modes (run 52), which release
       1.2 keeps (runs 57 and 63).
     - clock report, both modes (run 63: 3.223 ns, skew 0.499 ns)
   * - R36
     - The SRAM address and mask pins are held to 0.75 ns only by the layout's
       copy of their Liberty. The sign-off holds them to the design's 1.5 ns,
       so a 1.1 ns edge would pass it, where 1.0 failed it.
     - medium
     - A constraint cannot give a pin its own limit (the timer refuses a pin
       in ``set_max_transition``). The finish stage reports the slowest SRAM
       address or mask edge and stops above 0.75 ns (run 30). The sign-off
       now reads the same Liberty copies as the layout, whose address and
       mask pins carry the 0.75 ns limit, so its electrical check holds them
       to 0.75 ns.
     - sign-off electrical (run 63: worst 0.310 ns at
       ``u_capture.bank3.macro/addr0[4]``, at most 0.75 ns)
   * - R37
     - At 1.5 ns the launching flops of long paths keep slow edges:
       ``u_carrier.out_q[0]`` to ``u_gardner_q.swing[15]`` missed by 0.76 ns
       at the tree stage, with a 0.85 ns edge and 1.26 ns delay at the launch.
     - medium
     - The flow repairs setup to the 0.5 ns margin at the tree and
       global-route stages, and buffers again a port path under that margin.
       Run 36 still read +0.453 ns. Release 1.1 met the +0.5 ns aim with
       +0.513 ns (run 50), and release 1.2 reads +0.718 ns in both modes
       (runs 57 and 63). The 1.5 ns limit stays, because it takes 8,000
       repair cells out.
     - sign-off slack (run 63: +0.718 ns)
   * - R38
     - The ``~rst_n`` term in eight gate enables is not needed, since the
       synchronized reset has a falling edge in simulation.
     - low
     - Wrong as stated for the simulator of the sign-off's testbench runs,
       which starts from two-state values: without the term, 7 of the 12
       testbench runs read configuration registers that never took their
       reset values. The term stays, and those registers keep their own load
       condition, so the folded enables equal release 1.0 register by register.
     - testbench (12 runs), ``make equivalence-release``
   * - R39
     - Splitting by count alone makes copies that gate one or two registers,
       each with buffers ahead of it, which costs more clock power than the
       1.0 multiplexer it replaced.
     - low
     - Copies now take up to 32 registers, through ``clkbuf_16`` leaves of up
       to 16 where they are more than 10 or spread over 60 um. Run 30's 1,010
       copies drew 4.36 mW, run 35's 279 gates and copies 1.31 mW and their 420
       leaves 2.33 mW, and the clock network fell from 29.60 to 20.33 mW.
     - sign-off power, by cell class (run 35)
   * - R40
     - The gate-tap nets are long and unbuffered. Their drivers stand in the
       middle of the region on the trunk row, 130 to 290 um from the nearest
       gate, and the router put 51% of their wire on met1 and met2 (12% for
       the register taps), where the tree stage times clock nets on met3.
       Members of one gate tap part after routing, and one gate clock pin has
       a 0.30 ns edge at the slow corner.
     - high
     - Open. The gate taps are to stand among their gates, span about one
       region, and carry the trunk's routing rule.
     - clock report; layers of the gate-tap nets in the routed DEF (open)
   * - R41
     - The balance after routing finds only the register taps. Gate taps and
       their cells stay held, so a late gated group can never be brought in,
       and both ends of run 35's clock report are gated registers.
     - high
     - In part. The balance now takes the leaves and copies behind every
       gate (R43), which brought the clock report from 0.812 to 0.528 ns of
       skew (run 38). The gate taps, their drivers, pads and leads are still
       held, and the latest sinks are gated groups (3.459 ns).
     - clock report (run 38: skew 0.528 ns, insertion 3.459 ns; gate-tap
       trim open)
   * - R42
     - A gate tap is balanced by the mean of its registers, and the trim only
       delays early gates. A late member is skipped without a message, and a
       trim that overshoots is kept (2.777 to 2.969 ns against 2.876 ns).
     - medium
     - Open. A gate tap is to be balanced by its latest member, every member
       logged, and a trim past the target plus 50 ps refused.
     - tree-stage log and clock report (open)
   * - R43
     - Leaves behind a gate's own output net have no clock input in the
       balance's eyes, because that net keeps its signal type, and the balance
       skips them silently. This accounts for 54 of the 78 groups left under
       its floor in run 35. The other 24 stay down because no delay cell keeps
       them under the latest sink.
     - medium
     - The balance takes a tree cell's clock input from its function (the
       ``CLK`` pin of a gate, the ``A`` pin of a buffer or inverter) and no
       longer from the net's type, and it names a group that has no clock
       input. The groups left under the floor fell from 78 to 23, each within
       35 ps of it (run 38).
     - balance log, groups under the floor (run 38)
   * - R44
     - Gated and ungated registers of one region now share their clock only
       down to the second-level arm, so less of it is removed as common path.
       The hold ECO added 909 buffers in run 35, and the sign-off's hold of
       +0.142 ns is under the ECO's own 0.15 ns margin.
     - medium
     - Hold passes at the sign-off in both modes (run 35: +0.142 ns). The
       count of hold buffers against run 33 is open.
     - sign-off hold, ff_n40C_1v95, both modes
   * - R45
     - The equivalence of the placed netlist and the scan check on it run
       before the gate copies exist, so only the sign-off's checks on the
       final netlist cover the rewired clocks.
     - medium
     - The whole sign-off of run 36 runs the gate-level simulation and the
       scan shift on the final netlist.
     - gate-level simulation and scan shift on the final netlist (run 36)
   * - R46
     - With the gated registers gone, some register taps keep a handful of
       registers (``core_clk_tap_14`` 9, ``core_clk_tap_7`` 17) and miss the
       target by up to 0.17 ns without a message. The earliest routed sink of
       run 35 was on tap 14.
     - medium
     - Open. A tap that misses by more than the pad tolerance is to be
       logged, and a tap of few registers joined to a neighbour.
     - tree-stage log (open)
   * - R47
     - A trunk arm over two regions with gates but no ungated registers would
       be built with no load.
     - low
     - No such region on this floorplan, every region with gates has a
       register tap. The gate condition is to apply only above the last level.
     - tree-stage database (reasoned, open)
   * - R48
     - The tree's comments credit one run with six trees and misread run 30's
       clock figure (29.6 mW is the whole clock network, the copies drew
       4.36 mW). The clocking plan described copies of 10 on the register taps,
       and the raise of the tree stage's setup margin to 0.5 ns was not
       stated. The power comparison with run 30 spans five layout changes.
     - medium
     - The clocking plan and the run record of runs 35 and 36 give the
       trials and the margin, and the comments in the tree script now quote
       run 30's copies at 4.36 mW of a 29.6 mW clock network and name the
       tree-stage trials of run 35 as such.
     - record of runs 35 and 36; comments in ``flow/cts.tcl``
   * - R49
     - Gates now take their clock about 0.8 ns before their registers, which
       costs the enable paths that much setup. Buffers ahead of a gate move
       it later and take from the hold on its enable.
     - low
     - The enable paths keep ample slack at 12.5 ns, and the sign-off's slack
       check passes with its clock-gating group (run 35).
     - sign-off slack, clock-gating group
   * - R50
     - A metal fix to a register in the data path of release 1.2 needs a flop
       and a few gates close by. Spares added after placement go wherever room
       is left, far from the dense filter and carrier logic. A tied spare flop
       is then an unstitched scan flop, which the scan check fails, and a
       repair may resize a spare or buffer its tie net.
     - medium
     - Clusters of 2 flops and 14 gates follow the register positions of
       release 1.1 and are fixed before global placement. The spares and their
       tie nets are held against repair, the spare flops stay off the chains,
       and the scan checks leave out only tied-off spare flops.
     - spare check on the finished layout, scan and floorplan checks with
       their spare-flop faults
   * - R51
     - A fix that replaces a register behind a clock gate puts a spare flop on
       that gate's copy, which the plan loads to about 0.045 pF. Up to 250 um
       of branch adds about 45 fF, the edge reaches about 0.46 ns at the slow
       corner, the ten registers on the copy arrive 0.16 ns later and the
       skew passes 0.6 ns. A metal-only change cannot rebalance the tree.
     - high
     - The ECO's sign-off runs the clock and electrical checks as well, so a
       clock branch to a spare flop is judged against the skew and edge
       limits. The ECO procedure in the integration notes takes a used spare
       flop's clock from the nearest ungated leaf with a hold multiplexer from
       the cluster where the register had an enable. Leaves within reach of a
       cluster are not capped, so a fix on a loaded copy can still miss: open.
     - ECO trial record (clocks and electrical on the ECO build)
   * - R52
     - A spare of the smallest size cannot drive a net across the 250 um
       reach: ``xor2_1`` (0.046 pF), ``xnor2_1`` (0.040), ``a21oi_1``,
       ``o21ai_1`` and ``nor2_1`` allow less than about 50 fF of wire, and an
       ``xor2_1`` edge at 50 fF is 1.60 ns at the slow corner, over its limit.
     - high
     - Partly. The specification states the limit, that a fix across the
       reach puts a ``buf_2`` spare on the long net, and that a fix needs
       slack on its path. The spare check measures reach to the placed cells
       of each cluster, not to the plan's centre. Drive-2 spares for these
       six gates and ``mux2`` were laid out in run 58, whose clock balance
       left a held gate-tap group 0.6 ns early (skew 0.992 ns), so release
       1.2 keeps drive 1: open.
     - spare check on the finished layout; run 58; sign-off electrical check
       on the ECO build
   * - R53
     - After a flop fix, the old flop stays clocked with open outputs and the
       spare keeps its spare name, so the project's scan, floorplan and spare
       checks fail on the first legitimate ECO, and a crossing flop moved to
       a spare no longer matches the names that the crossing and Gray checks
       select.
     - medium
     - The ECO stage writes a map of the spares it used, each with the cell
       whose function it took, and of the cells it left with open outputs.
       ``make metal-eco-checks`` runs the scan, clock, Gray, spare, reset and
       floorplan checks on the ECO build with that map. A used spare flop
       must be hooked up and on its chain, a left flop leaves the chains and
       is named, the spare check holds the map against the layout and
       measures reach over free spares, and the Gray check follows a moved
       flop. Without a map every check runs as before. A synchronizer's
       first stage on a spare has no crossing bound, because the constraints
       select it by name, and the Gray check fails it (run 70). Closed for
       moved flops and gates, and, since release 1.2.1, for a new flop on a
       chain (R59, run 77).
     - ``make metal-eco-checks`` on runs 67 to 70, ``make
       metal-eco-check-faults`` (12 cases, run 71), own checks and their
       faults without a map on run 59's layout (run 72)
   * - R54
     - Unless held, ``repair_tie_fanout`` rebuilds each revision tie cell as
       one tie per load under a new name, and synthesis can fold a constant
       bit, so a metal revision would have to touch cells that the
       documentation does not name.
     - medium
     - The eight ``u_regs.g_revision[k].u_tie`` cells are kept through
       synthesis and set dont_touch before ``repair_tie_fanout`` in the
       floorplan, and the finished layout holds all eight with their names.
       The testbench's register test reads ID as 0x0A5B0100 on the RTL and
       on the netlist (sign-off gate-level simulation). Run 64 flips
       revision bit 0 by metal alone (``eco/revision_flip.tcl`` with the RTL
       change ``eco/revision_flip.diff``): one load moved from the tie cell's
       LO net to its HI net, two nets routed again, and the ECO's sign-off
       passed frozen, equiv, rtl, slack, clocks, electrical, drc, lvs and
       antenna. Run 65, the same layout against the unchanged RTL, fails
       equiv and rtl. Bench and gate-level simulation were not run on the
       changed design.
     - ``+test=registers``; sign-off ``gatesim``; runs 64 and 65
   * - R55
     - A fix across a bus, such as a 16-bit hold, needs 16 ``mux2``. About
       2.7 clusters lie within 250 um of a register, so the fix reaches out
       about 650 um, past any spare's drive.
     - low
     - The specification states that the spares serve one register and its
       next-state logic, and that a change across a field is a change of the
       base layers.
     - none (a limit of the plan, stated)
   * - R56
     - The plan's budgets for the release targets are stale: the size
       section gives about 60,700 cells after layout, the power section
       115.4 mW from run 18, and the clocking plan release 1.0's latencies,
       with no release 1.2 figure for setup, hold, skew, insertion or power.
     - low
     - The specification gives the release 1.2 figures with their margins
       and the run that made them, and the cell count leaves out taps,
       fill and decap.
     - release 1.2 record
   * - R57
     - STATUS[2] shows the carrier lock only at the moment of a read. A host
       that polls it through the ring between measurement blocks misses a
       loss that the loop regains before the next read, and keeps a block
       measured partly without lock.
     - medium
     - Release 1.2.1 latches such a loss in EVENTS[10], by metal alone on
       release 1.2's layout: two spare flops and six spare gates of one
       cluster, and ID reads 0x0A5B0101. A stop or an alignment loss does
       not set it.
     - ``+test=carrier``, ``+test=resets``, ``+test=exact`` and
       ``+test=registers`` of the ECO's bench, on the RTL and the ECO's
       netlist (runs 79 and 80)
   * - R58
     - The lock detector's averages follow the decisions with a time
       constant of 256 pairs, so a phase step 112 pairs before the end of a
       256-symbol block is declared about 177 pairs later, after MEASURE
       done. A host that reads EVENTS[10] at done keeps the bad block and
       discards the next one, and a host that stops at done never sees the
       loss.
     - medium
     - The interface specification gives the detection lag and the host's
       procedure: clear EVENTS[10], start a block only with STATUS[2] at 1,
       and after done keep ``run`` at 1 for 512 pairs before reading the
       bit. A block-by-block flag with a hold-off window would need new base
       layers.
     - ``+test=carrier`` measures the lag of each lock loss and fails over
       512 pairs for the step without a carrier offset (runs 79, 80 and
       88). At 20 kHz the lag is noted only: steps of 40 and 60 degrees were
       declared 160 to 800 pairs after the step over seeds 1 to 12 (run
       87), so the host's 512-pair wait does not bound every loss, as the
       interface says.
   * - R59
     - The ECO adds two flops to the core chain of ``scan_in[9]``, which
       grows from 735 to 737 flops. Patterns and a chain list made for
       release 1.2 shift that chain two places off and miscompare on
       ``scan_out[9]``, and the base's placement log no longer gives its
       length.
     - medium
     - The scan check traces each new flop of the spare map to its chain and
       adds it to that chain's length, and the integration notes give the
       chain lengths of release 1.2.1 and the new flops' places (chain 9,
       indices 424 and 425), with a note that patterns must be made again.
     - ``make metal-eco-checks`` (scan shift over 737 bits on chain 9) and
       ``make metal-eco-check-faults`` (new flops bypassed, chain over 1,000
       flops, chain one flop off)
   * - R60
     - The ECO stage's list of new flops gave each flop's neighbours at the
       moment it was added, so ``spare_c23_flop_1`` showed
       ``u_regs.access_addr[7]`` as its predecessor, which the second
       insertion changed.
     - low
     - The list gives each new flop's neighbours as the finished netlist
       links them, and the chain positions in the documents come from the
       scan check's trace.
     - ``new_flops.txt`` of the release 1.2.1 ECO against the scan check's
       trace
   * - R61
     - A unit started again on core edge E while its record is sent: the
       output register loaded at E keeps its old word until it is taken, as
       the stream requires, so "0 in every payload word that leaves after
       the start edge" is false for that word. In the sums record the words
       that reach the last read stage in the cycle after E carry the old
       sums, so one 64-bit sum can leave with an old high half and a new
       low half.
     - medium
     - The interface states it: the word presented on the start edge leaves
       as it stands, every later SRAM payload word is 0, and in the sums
       record at most the first three later words may carry the old sums,
       so the host reads the sums again after the new measurement is done.
     - ``+test=stream``: every payload word first presented after the
       start's ring answer must be 0, in the capture, symbols and decisions
       records. The torn sum is stated, not tested.
   * - R62
     - A ring read performed just before a short core reset: the node's
       synchronizer has caught ``ack``, the reset clears it, and the core's
       refusal, two cycles after release, rewrites ``ack_status`` from
       ``8'h01`` to ``8'h02`` on the ring edge at which the node takes the
       answer, so the node can take a mixed status or a done status without
       its data.
     - medium
     - The core holds ``core_ready`` and its refusal for 32 cycles after
       its reset is released. The node takes any answer from before the
       reset and drops its request no later than 200 ns after the reset
       began, and the 32nd cycle comes at least 387.5 ns after it, so the
       core finds no request to refuse and the answer fields stand still
       (specification, Resets).
     - ``+test=resets``: a read that the core performed meets a reset of one
       core cycle and must end ``8'h01`` with its data or ``8'h02``, and the
       first access after each core reset. The coincidence itself is not
       visible in a zero-delay simulation. ``make check-fourstate``.
   * - R63
     - With three preamble hits and two header errors allowed, the payload
       3 5 1 1 1 0 B A 4 9 with chips 162 and 192 in error (two of the four
       that differ from a header four chips off the boundary) is taken as a
       header while the block is synced, and the boundary moves four chips
       for the rest of the packet with full scores.
     - medium
     - Five hits are needed before the SFD, so a lookalike also needs a run
       of five equal symbols. A candidate that began in the payload fails
       within three symbols of the next preamble, which leaves five for the
       header.
     - ``+test=zigbee`` and ``+test=zigbee_quarter``: runs of payload
       symbols and the lookalikes 1 1 1 0 B A and 7 7 7 6 9 without chip
       errors after a gap, and the despread symbols of the next packet. The
       lookalike with two chip errors was worked in a chip-level model of
       the header search that is not in the repository.
   * - R64
     - An arm in a core cycle without a sample strobe writes the sample
       presented in the next cycle first, so "the first sample written is
       the one presented in the arm cycle" is false at that phase.
     - low
     - The interface says the first sample presented in or after the arm
       cycle.
     - ``+test=stream``: the capture with P = 0 and P = 1 at both phases of
       the sample strobe puts the same sample at word 0
   * - R65
     - After a reset or a clear the NCO runs at a spacing of 1.0 for the 44
       cycles of the division, not at the previous spacing, which at step
       0x2000 is 2.0.
     - low
     - The specification says so. The data path has just been cleared, so
       no sample is lost.
     - none. The text follows ``rtl/timing_control.sv``
