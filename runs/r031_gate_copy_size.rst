Runs 31, 32 and 34: larger gate copies with trees behind them
=============================================================

Run 30 showed that 1,010 gate copies of at most 10 registers, and the tree that reaches them, drew
more clock power (29.6 mW) than the gates saved in the registers. Runs 31 and 32 try fewer copies,
each with a tree of the builder behind it, on the RTL of run 30 (commit 767ad6b). Both were trials
in a working tree and are not in the flow of any commit. The script of run 31 differs from commit
959b161 in two settings and one list: copies of up to 40 registers within 150 um, and the gates'
output nets named to the builder. Run 32 keeps one gate per region and lets the builder copy gates
itself (``-clone_clock_gates``).

================================  ================  ================  ================
Figure                            Run 30            Run 31            Run 32
================================  ================  ================  ================
Gate copies                       1,010             about 300         the builder's
``core_clk`` at the tree stage    2.431 to 3.085    1.945 to 3.430    1.864 to 3.879
(placement estimates)             (0.654)           (1.484)           (2.014)
Routed, ahead of the balance      2.559 to 3.381    2.074 to 3.742    1.985 to 4.299
Balance buffers                   400               933               1,490
``core_clk``, finish stage        2.781 to 3.451    3.247 to 4.803    not reached (1)
                                  (0.670)           (1.556)
Power, sign-off (mW)              114.51            105.45            not run
  clock network                   29.60             20.26
  registers                       23.61             23.52
Setup, sign-off                   -0.073 ns         -0.476 ns         not run
================================  ================  ================  ================

(1) The hold ECO stopped on a balance buffer beside a tie cell that its locked placement could not
move (DPL-0033). Commit 1a5285a no longer locks the other cells.

Run 31 reaches the power aim within 0.5 mW even with 933 balance buffers on its clock, which says
that the copies' size is the lever: at about 40 registers a copy, the clock network draws 9.3 mW
less than at 10. But the builder balances each named net on its own, so a copy's tree starts where
the gate is and ends up to 1.5 ns after the register taps' registers, and the balance can only
delay the early side. Run 32 is worse for the same reason, with deeper trees behind fewer gates.

What follows from runs 29 to 32: copies of a few tens of registers, each with its own tree, hung on
the trunk at points that come early enough for that tree, as release 1.0 hung its measure and
capture copies by arrival. Release 1.0's chains of ``clkbuf_16`` would cost too much for some 300
copies, so the copies of one region would share an early tap net of their own. That is the next
attempt, and it is not built yet.

Run 34 tried that next step in part: copies of up to 40 registers with trees behind them, on a
gate tap for each region driven by a ``clkinv_16`` from the trunk's first-level arm, so that the
gate taps start about two trunk stages early. At full speed the gate taps came at 2.12 to 2.84 ns,
against 2.22 to 2.64 ns for the register taps, so the copies' trees fit. But the six gate drivers
on each first-level arm slowed the trunk, the lane muxes could come no earlier than 3.094 ns in
``shift``, and that set the target of every tap: the tree stage read 2.540 to 3.326 ns (0.787 ns).
Global route then left 2 tracks of overflow (met1 near ``u_regs`` at (1680, 776) um, and near the
CIC gate copies at (907, 873) um) and stopped. The gate taps need an early net of their own, fed
by one cell on the arm, so that the trunk keeps its load.
