Run 86: carrier acquisition with CARRIER 4, 2, and the residual EVM
=====================================================================

The specification recommended CARRIER 4, 2 for carrier offsets of 200 to 400 kHz at 10 Msym/s, but
gave no lock time, and it gave no EVM for a clean signal. Both were measured on the RTL at commit
a429dce, which is the RTL of 9f353e0 with the timing loop's spacing held to 0.5 to 2.5 filter
samples. Every run uses the 12.5 ns core period.

- ``make carrier-acquisition``: the testbench's acquisition run (``+test=acquisition``) on 28 cases,
  4 at a time, 21 s in all;
- the same target on noise-free offsets of 0 to 400 kHz, once as above and once with
  ``ACQUISITION_PLUSARGS="+track_kp=4 +track_ki=2"``, which holds 4, 2 after lock
  (``ACQUISITION_DIR`` set to ``build/checks/acquisition_switch`` and ``acquisition_held``,
  ``ACQUISITION_OFFSETS="0 100 200 300 400 -400" ACQUISITION_NOISE=0``);
- ``signoff run signoff/oqpsk_analyzer.toml --only bench -j 2 --out build/signoff/bench_1`` on
  9f353e0, for the EVM lines of the twelve sign-off runs;
- the workload run (``+test=workload``) through ``run_check_sim`` of checks.mk with ``+seed=1`` to
  ``+seed=8``.

The acquisition run sends random telemetry symbols with root-raised-cosine pulses of 8,000 LSB
peak, roll-off 0.35, through the CIC in bypass and the 12-tap bank. The model adds Gaussian noise
of the given rms to each rail at the ADC when asked, from a generator of its own. A try is timed
from the start of the CONTROL write that sets ``run`` to the end of the first STATUS read with
aligned, timing lock and carrier lock, and STATUS is read about every 2 us. A try without lock
after 3 ms is followed by a clear (``run`` 0) and one more try. After lock the run writes 9, 12,
stores a block with a 400-symbol measurement inside it, checks the decisions against the
transmitted symbols and the sums against the block, and solves the sums as the host does.

Lock times
----------

::

      offset  noise  seed  acquire  first try                 after a clear              track     EVM  failed  note
    +200 kHz      0     1     4, 2  lock 72.0 us              -                          9, 12   9.63%       0
    +200 kHz      0     2     4, 2  lock 122.0 us             -                          9, 12   8.02%       0
    +200 kHz     30     1     4, 2  lock 72.0 us              -                          9, 12   9.59%       0
    +200 kHz     30     2     4, 2  lock 176.0 us             -                          9, 12   9.18%       0
    +250 kHz      0     1     4, 2  lock 148.0 us             -                          9, 12   8.94%       0
    +250 kHz      0     2     4, 2  lock 166.0 us             -                          9, 12   8.73%       0
    +250 kHz     30     1     4, 2  lock 140.0 us             -                          9, 12   9.45%       0
    +250 kHz     30     2     4, 2  lock 282.0 us             -                          9, 12  10.06%       0
    +300 kHz      0     1     4, 2  lock 910.0 us             -                          9, 12   9.77%       0
    +300 kHz      0     2     4, 2  lock 224.0 us             -                          9, 12   8.21%       0
    +300 kHz     30     1     4, 2  lock 280.0 us             -                          9, 12   8.75%       0
    +300 kHz     30     2     4, 2  lock 174.0 us             -                          9, 12   8.51%       0
    +350 kHz      0     1     4, 2  lock 300.0 us             -                          9, 12   9.96%       0
    +350 kHz      0     2     4, 2  lock 488.0 us             -                          9, 12  11.03%       0
    +350 kHz     30     1     4, 2  lock 480.0 us             -                          9, 12  13.26%       0
    +350 kHz     30     2     4, 2  lock 358.0 us             -                          9, 12  10.93%       0
    +400 kHz      0     1     4, 2  lock 240.0 us             -                          9, 12  11.84%       0
    +400 kHz      0     2     4, 2  lock 220.0 us             -                          9, 12   9.65%       0
    +400 kHz     30     1     4, 2  lock 242.0 us             -                          9, 12  11.11%       0
    +400 kHz     30     2     4, 2  no lock within 3000 us    lock 802.0 us              9, 12  13.16%       0  timing lock never seen, carrier lock never seen
    -250 kHz      0     1     4, 2  lock 142.0 us             -                          9, 12   9.15%       0
    -250 kHz      0     2     4, 2  lock 286.0 us             -                          9, 12   7.23%       0
    -250 kHz     30     1     4, 2  lock 142.0 us             -                          9, 12   9.24%       0
    -250 kHz     30     2     4, 2  lock 290.0 us             -                          9, 12  10.43%       0
    -400 kHz      0     1     4, 2  lock 614.0 us             -                          9, 12  11.45%       0
    -400 kHz      0     2     4, 2  lock 1816.0 us            -                              -       -       1
    -400 kHz     30     1     4, 2  no lock within 3000 us    lock 674.0 us              9, 12  10.81%       0  timing lock never seen, carrier lock never seen
    -400 kHz     30     2     4, 2  lock 2292.0 us            -                          9, 12  11.98%       0
    carrier acquisition: 26 of 28 cases locked within 3000 us, in 72 to 2292 us (median 241 us)
    carrier acquisition: 2 of 2 others locked after a clear and a new start, in 674 to 802 us (median 738 us)
    carrier acquisition: noise 0 LSB, EVM after lock 7.23 to 11.84% (median 9.63%)
    carrier acquisition: noise 30 LSB, EVM after lock 8.51 to 13.26% (median 10.25%)
    FAIL carrier acquisition: build/checks/acquisition/case_-400_0_2.log: 1 checks failed, the first: offset -400.0 kHz, noise 0.0 LSB, seed 2: decisions match no transmitted stretch (best 32 errors at symbol 19534, mapping 0) (2038.515 us, core cycle 163082)

Of the 26 first-try locks, 22 came within 0.5 ms. The two tries without lock saw neither timing
lock nor carrier lock in their 3 ms, and the clear and new start locked both. The specification
(section Settings) gives these figures as what the runs showed, with the clear and new start as
the host's action when no lock comes.

The change to tracking gains
----------------------------

The target failed on one case. The -400 kHz try without noise locked after 1.8 ms, kept the lock
through the change to 9, 12, and its block then held decision errors. A copy of the testbench
that counted the errors against the best transmitted stretch in each eighth of the block found 0,
0, 0, 1, 3, 6, 7 and 15, so the errors grow through the block. The noise-free tries repeated
with 4, 2 held through the block point to the change as the cause:

=========  ====  =========  ====================  ====================
Offset     Seed  Lock (us)  EVM, 9, 12 after      EVM, 4, 2 held
                            lock
=========  ====  =========  ====================  ====================
0          1     50         7.78%                 7.01%
0          2     52         8.21%                 6.86%
+100 kHz   1     58         2 decision errors     7.09%
+100 kHz   2     60         8.32%                 6.82%
+200 kHz   1     72         9.63%                 7.95%
+200 kHz   2     122        8.02%                 8.14%
+300 kHz   1     910        9.77%                 9.46%
+300 kHz   2     224        8.21%                 8.91%
+400 kHz   1     240        11.84%                11.06%
+400 kHz   2     220        9.65%                 10.11%
-400 kHz   1     614        11.45%                10.31%
-400 kHz   2     1816       32 decision errors    9.79%
=========  ====  =========  ====================  ====================

The +100 kHz block matched best at 180 degrees, with 2 decision errors. Every block with
4, 2 held matched the transmitted symbols exactly and had exact sums. The specification states
the two tries with errors. The recommended settings are unchanged.

Residual EVM
------------

The sign-off bench passed 20 of 20 items, and three of its runs solve EVM::

    run.test=workload.log:[274.544 us] workload: offset skew 0.030 ns, gain imbalance 0.014 dB, quadrature skew 0.202 deg, EVM 6.21% (s 2.5759)
    run.test=skew.log:[1163.519 us] skew, 8000 symbols: offset skew 4.895 ns, gain imbalance -0.541 dB, quadrature skew 0.944 deg, EVM 6.76% (s 2.5759)
    run.test=lowrate.log:[654.444 us] 2.5 Msym/s: offset skew 0.015 ns, gain imbalance 0.019 dB, quadrature skew -0.455 deg, EVM 7.59% (s 2.5069)

Only the workload run has a clean 10 Msym/s signal: no noise, no carrier offset, the CIC bypassed
and the 12-tap bank, acquired with 5, 4 and measured with 9, 12 over 400 symbols. The skew run
sends Q 5 ns late with gain and quadrature errors, and the lowrate run is at 2.5 Msym/s. The
workload run with seeds 1 to 8 read 6.21, 6.04, 6.53, 6.18, 6.34, 6.14, 6.41 and 6.46%, so the
specification (section Measurement) gives 6.0 to 6.5%. With the acquisition run and the model's
noise in the testbench, seed 1 still reads 6.21%, as in the sign-off bench on 9f353e0. A carrier
offset raises the EVM, to 8 to 11% at 200 to 400 kHz with 4, 2 held.

Sign-off bench
--------------

The acquisition run is not among the twelve sign-off runs, and the model's noise is off unless a
run sets it. ``signoff run signoff/oqpsk_analyzer.toml --only design,bench -j 2 --out
build/signoff/bench_final`` on 4b09363 passed design (14 of 14) and bench (20 of 20). Its twelve
logs equal those of 9f353e0 line for line apart from the simulator's own timing lines, and the
runs took 33.8 s of simulation (46.8 s on 9f353e0, on a machine running other jobs).

Not covered
-----------

- One acquisition gain pair, two seeds per case, one starting carrier phase and noise of 0 and
  30 LSB only. 802.15.4 and other symbol rates were not tried.
- A lock time includes up to one STATUS read, about 2 us. Only two tries needed the clear and new
  start, so the 0.9 ms after it rests on two cases.
- The frequency held in the carrier loop's integrator at the change to 9, 12 was not observed, so
  the mechanism behind the decision errors is not shown. No other change of gains was tried.
- The EVM blocks hold 400 symbols, not the 20,000 that the specification recommends.
- Everything here is RTL simulation.
- ``make carrier-acquisition`` with ``RTL=rtl/missing.sv`` on one case failed with ``no acquisition
  result``, and the run above failed on its failed check, so the target has been seen to fail.
