Runs 73 and 74: the survivors of the release 1.2 mutant draw
============================================================

The mutant check of release 1.2 (run 66) left nine survivors, four of the
30 drawn over all modules and five of the 20 in control logic. Two of them
now fail a new test, five are proved never to show at an output with our
own proofs, and two are shown invisible by the arguments below. The RTL
is unchanged.

Run 73 is ``signoff run signoff/oqpsk_analyzer.toml --only coverage,mutants
-j 4`` on commit 85ebf6e, after ``--only design,bench`` on the same
commit. Design, bench, coverage and mutants pass::

    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 700 s
    all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

=========================  ==============  ==============
Draw                       Run 66          Run 73
=========================  ==============  ==============
All modules (26 needed)    26 of 30        27 of 30
Control logic (14 needed)  15 of 20        16 of 20
=========================  ==============  ==============

The twelve runs took 37.1 s together in run 73's bench check, on a
machine shared with other jobs. On the same machine with less load the
runs of commit 34f3430 took 33.0 s, and ``exact`` went from 3.0 s to 4.4 s.
The limit is 40 s.

The sign-off still lists 8, 19, 25, 91, 96, 100 and 104 as survivors,
because its own proofs stop after 20 s on the whole design. Run 74 is
``make mutant-proofs`` on commit d2da7b4, 55 s::

    PASS answer_due: mutant 91, u_ring.answer_due set in place of cleared when the core's answer is seen: proved
    PASS early_refusal: mutant 100, u_ring.early_refusal without its request, answer and test mode terms, test_mode low: proved
    PASS early_refusal_test_mode: mutant 100 with test_mode free: a difference is found, as it must be
    PASS issue_payload: mutant 104, u_readout.issue_payload without its count test: proved
    PASS issue_payload_one: mutant u_readout.issue_payload claimed never to issue with one word left: a difference is found, as it must be
    PASS measure_take: mutant 96, u_measure.take without its count test, decisions never in consecutive cycles: proved
    PASS request_spacing: mutant 96, the timing control's requests never in consecutive cycles, which the decisions follow: proved
    PASS coefficient_gate: mutant 8, u_farrow_q.coefficient_at_clear with its c3 and c2 test inverted: proved
    PASS coefficient_gate_any_request: mutant 8 with a request allowed in any cycle: a difference is found, as it must be
    mutant proofs: 9 passed, 0 failed

Filter lines after a clear (mutant 11)
--------------------------------------

Mutant 11 leaves the even delay line of the I filter uncleared when its
oldest entry is 0, whatever the other entries hold. The clear gate of the
design looks at every entry. ``exact`` now sets the even taps alone to
``0x1000``, holds two samples of (8000, -8000) in every 12 and zeros
between, clears the data path, holds 0 and stores a block from the first
pair after the clear, which must be all zeros. The pattern leaves one
nonzero sample in the even line. A clear falls where that sample sits in
entries 1 to 4, with no even sample arriving in the clear's first cycle
(which reloads the line anyway), in at least one of four trials: two
places of the pattern 4 samples apart, each at both core cycles of a
sample. Here trial 2 is the one::

    mutant 11, test=exact: BENCH FAIL: filter lines after a clear, trial 2: rail I word 1 is 03e803e8 from a held 0

A first version held a full line. A hand-made mutant that drops the test of
every entry failed it, but a first mutant run on 6cf931d still let mutant
11 through, because the line's oldest entry was not 0.
Both the hand-made mutant and the drawn one (built from the sign-off's
mutated netlist with the new bench) fail the second version.

Store cut by a core reset (mutant 105)
--------------------------------------

Mutant 105 writes the Q rail memory in every cycle while a symbol's Q
on-time sample waits for its mid sample. The right word is written last,
so a finished block is unchanged. A core reset keeps the SRAM contents,
and after a reset in that wait the mutant has written word k, which the
design writes only at the next label-0 pair. ``exact`` now starts two
stores of held pairs, (5, -5) and then (-7, 7), and cuts each with a core
reset 130 ring ticks after the run write, the second 4 cycles later than
the first. With a pair every 4 cycles one reset falls after an I word
whose Q word is due, and one after both, so the Q rail must end 1 and 0
words behind the I rail::

    store cut 0 cycles after run tick 130: I words written to 118, Q words to 117
    store cut 4 cycles after run tick 130: I words written to 118, Q words to 118
    mutant 105, test=exact: BENCH FAIL: store cut by a core reset: the Q rail ends 0 and 0 words behind the I rail, expected 0 and 1 in some order

Each trial starts after a core release at the same ring phase, so the
pairs keep their cycles from one trial to the next.

Proved never to show (mutants 8, 91, 96, 100, 104)
--------------------------------------------------

``tests/mutants/equivalence.py`` copies the module, proves with PDR from a
start of zeros, and prints one PASS or FAIL line per proof. A miter compares
every output of the module with those of a copy carrying the mutant's
line. An observer proof adds a block to one copy that states where the
mutant differs and proves that this is never reached. The clock gate cell
is read as a latch and an AND.

- 91, ``answer_due`` set instead of cleared when the core's answer is seen:
  req falls at the same edge, and only a new request, which sets the flag,
  reads it again. Miter of the ring node, no limits.
- 100, early refusal without its request, answer and test mode terms: the
  first two are implied wherever the signal is read. Miter of the ring node
  with ``test_mode`` low. With ``test_mode`` free the proof finds the
  difference, which needs core ready low while an access waits in test
  mode. The interface makes ``test_mode`` static, and in test mode the core
  reset pin resets the ring node too. The node then takes a request at the
  ninth ``core_clk`` edge after the release at the earliest, while core
  ready is seen from the fifth, so with a static ``test_mode`` the mutant
  never shows.
- 104, payload issue without the count test: a record issuing past its
  header always has a word left. Observer on the readout, no limits.
- 96, take without the count test: it differs only when a decision follows
  the last take in the next cycle. The observer assumes no decisions in two
  consecutive core cycles, counting two edges of the gated clock as
  consecutive when a start or a busy unit held the gate open. Decisions
  follow the timing control's requests by a fixed delay, and a second proof
  shows that no request follows another, assuming no filter sample while the
  interval is open, which the timing control asserts.
- 8, coefficient gate shut at a clear while c3 or c2 is nonzero and c1 and c0
  are 0: the stale coefficients are reloaded from the first sample after
  the clear before any request reads them. The observer keeps the mutant's
  coefficients beside the design's and proves them equal in every cycle
  that feeds a request to the Horner steps. It assumes ``scan_en`` low and a
  request only after a sample since the last clear, which the timing
  control meets because only a sample opens its interval, and a clear closes
  it. Without that limit the proof finds the difference. The first run of
  this proof failed on ``scan_en`` opening the design's gate and not the
  copy's, before the limit was added.

Shown invisible (mutants 19, 25)
--------------------------------

Mutant 19 keeps the capture clock running. The gate closes only while the
capture is idle and no readout is busy. The registers that then move
(the input stage, the read pipeline and the SRAM output flops) are all
reloaded in the arm cycle or are read only with ``rd_valid``, which needs a
read in the two cycles before, while the readout holds the gate open. The
busy, done and start address flops change only under arm or busy. The
readout masks the capture data with ``rd_valid``.

Mutant 25 removes the reset of the despreader's ``sym_valid``. Its next
value is 0 while the data-path clear is high, and the core reset sets the
clear at once. In ``func`` the core stays in reset for at least two core
edges, so the flop is 0 before any reader leaves reset. After a test-mode
reset pulse with no core edge in it the flop can hold 1 for one cycle, and
then only ``sym_valid_q`` of the symbol store takes it, which is read only
while the store is busy, and the loss-of-sync logic, which acts only in
the synced state. Both are at reset values then.

Open and unchecked
------------------

- Gate-level runs (gatesim) were not run on the new bench.
- Mutant 100 shows if ``test_mode`` changes while an access waits for the
  core, which the interface does not allow. No test drives it.
- The proof for 96 rests on the timing control's own assertion that no
  filter sample comes while the interval is open, and the proof for 8 on
  the two rails' filters giving their samples in the same cycles. Neither
  is proved here, and the sign-off builds the bench without assertion
  checking (no ``--assert``).
- The arguments for 19 and 25 were not checked by a tool.
