Multi-h engine without noise: where the decision errors come from
==================================================================

``multih_loops.txt`` was made by ``runs/ber/multih_loops.sh`` at commit
83f31f4 (``runs/ber/multih_loops.cpp`` with ``model/src/multih.cpp`` as
committed there), on 4 cores in 8 seconds. Every line is 8 noise-free runs of
the engine model at 482 LSB at the engine (the 241 LSB at the pins of the
failing top-level case), 60 blocks each, or 200 blocks with the 100 kHz offset
and its 20 kHz/s ramp. The loop words are those of ``doc/engines.rst``.
Acquisition is placed as on the waveform page, at the first of four records in
a row with the lock flag, and every bit from 256 bits after it is compared
with the sent bits for as long as the flag stays set. The alignment is taken
once, on 600 bits from that point.

The four modes start from less and less:

- *ideal*: right carrier phase, frequency, timing and index, lock set, every
  loop gain zero.
- *tracking*: the same start with the loops on.
- *timed*: right phase, timing and index, but the carrier NCO at the channel
  centre and the frequency loop and lock detector starting from acquisition.
- *acquire*: random carrier phase and timing, everything from acquisition.

Results
-------

Runs with decision errors while the flag is set, of 8 per line:

=========  =========  =====  =======  ========  =======  =======  ==============
Mode       Rate       0 Hz   2.3 kHz  -4.4 kHz  8.9 kHz  -10 kHz  100 kHz, ramp
=========  =========  =====  =======  ========  =======  =======  ==============
ideal      all three  0      0        0         0        0        not run
tracking   all three  0      0        0         0        0        0
timed      1.5 Mb/s   0      0        0         5        8        8
timed      1.0 Mb/s   0      0        0         6        8        8
timed      0.5 Mb/s   0      6        8         8        8        8
acquire    1.5 Mb/s   8      7        7         7        8        8
acquire    1.0 Mb/s   4      4        4         6        8        8
acquire    0.5 Mb/s   6      8        8         8        8        8
=========  =========  =====  =======  ========  =======  =======  ==============

Every run of every line set its flag four records in a row, so every run with
errors made them while flagged. Some lines of ``multih_loops.txt`` (mode,
rate, offset, ramp, amplitude, runs, acquired, runs with errors, bits checked,
errors, flagged blocks with errors, worst NCO frequency error in Hz, worst
timing error in symbols)::

    ideal 0.5 8900 0 482 8 8 0 17328 0 0 0 0.000
    tracking 1.5 100000 20000 482 8 8 0 194272 0 0 116 0.024
    timed 0.5 2300 0 482 8 8 6 14170 487 85 2112 0.119
    acquire 1.5 -4400 0 482 8 8 7 49442 5066 149 6590 0.465

Cause
-----

The 16-state detector is exact without noise. With ideal synchronization it
makes no error at any rate or offset, and with the loops started in lock it
tracks 100 kHz and a 20 kHz/s ramp without an error. The errors come from
acquisition, in two ways.

The frequency loop hands over with several kHz left. ``locked`` sets when the
mean discriminator output is below 16, and the discriminator is normalized by
a power of two of the power estimate, so its gain varies fourfold with the
amplitude. At 482 LSB, 16 stands for about 9 kHz at 0.5 Mb/s. The
discriminator also cannot resolve the carrier much better, because the data
turn the phase by 1.97 rad rms per symbol, and a mean over the 1,024 samples
of ``lock_level`` is off by about 6 kHz rms at 0.5 Mb/s and 10 kHz at 1.5 Mb/s
for that reason alone. In the acquire runs of 1.5 Mb/s at -4.4 kHz the flag set
in blocks 6 to 11 with the NCO 0.06 to 6.4 kHz from the carrier. The phase
loop pulls in only about 4 kHz at 1.0 and 1.5 Mb/s and under 2.3 kHz at
0.5 Mb/s (the timed rows). Beyond that it settles at a false lock where the
trellis takes up the rotation with wrong symbols, and at 0.5 Mb/s such a run
stayed at 8.4 kHz with 6 to 26 wrong bits per block for 150 blocks.

The timing is not acquired at all. The timing terms are held at zero until
``locked`` sets, so the timing NCO hands over at a random phase, up to half a
symbol off. The timing error (the decided quadrature times the symbol) is
linear only to about 0.1 symbol. From further off it pulls in slowly or not
at all, and while it does the phase loop fails as well. That is the
difference between the timed and the acquire rows, and it explains the
failing case at 1.5 Mb/s and 4.4 kHz, which the timed runs decode.

The flag stays set while a third of the bits are wrong because neither of its
terms looks at the decisions. ``locked`` is the mean discriminator output,
which stays below its clear level of 96 with tens of kHz left, and
``present`` compares the decided correlation with the sample power, which
any strong carrier passes whether the symbols are right or not.

We looked for a decision-quality measure that could gate the flag. The share
of closes at which the best state is not the successor of the previous one
through the decided symbol is 0 to 0.01 in a right lock without noise, but
0.1 to 0.3 in a false lock and 0.17 to 0.36 in a right lock at 6 dB. The
mean decided quadrature over the in-phase value is 0.12 to 0.14 in a right
lock, 0.22 to 0.29 in a false lock and about as much at 6 dB. Neither of them
alone separates a false lock from a right lock at the 6 dB at which the flag
must set by block 30.

Attempts at a mend
------------------

None of the changes below reached the rule, so none was kept. They ran on
uncommitted copies of the engine model at 3198744, with the same harness.

**Wider phase loop.** Phase codes of 18/10 to 20/13 at 0.5 Mb/s left every
acquire run at 8.9 kHz with errors. Started in lock with the right timing but
the NCO 9 kHz off, 20/13 pulled in two runs of three.

**Frequency loop kept on after the lock**, at codes 3 to 6. The timed runs at
0.5 Mb/s still failed in 4 to 6 of 6 at every offset.

**Data-aided frequency error.** We tried two, both from the decided branch
at each step close: the quadrature difference plus the jumps of the best
state away from the successor through the decided symbol, and the
differential product of consecutive decided correlations. With the loops off
and the NCO 0.5 to 8 kHz off, neither gave a usable S-curve over 8 blocks,
because the neighbour tails that the centre-third reference leaves add about
0.25 rad per symbol to the difference. As loops they ran away (tens of kHz).

**Timing from the line at half the symbol rate.** The two indices leave a
line in the discriminator's magnitude with the period of two symbols. With
ideal timing it peaks one sample after the centre of the 5/16 symbol, 11% to
13% above its mean at every rate, so it gives both the timing and which
symbols are 5/16. We used it as the timing error until 1,024 samples after
the lock (its gain halving every 1,024 samples from the start, three times,
and the term held within ``rate / 8``), raised the phase codes by 4 and then
by 2 after the lock, raised the frequency code before it, and held the record
flag until the wider phase loop was over. The 44-block noise-free runs of the
five offsets up to 10 kHz, 8 per offset and rate, gave:

======================================  ========  ========  ========
Runs failed of 40                       1.5 Mb/s  1.0 Mb/s  0.5 Mb/s
======================================  ========  ========  ========
Before                                  37        34        36
Codes +4 and +2 for 2,048 samples       1         4         12
each, frequency code +2
Codes +4 to 1,536 and +2 to 3,072       0         5         19
samples, frequency code +1
======================================  ========  ========  ========

A run fails here when it makes errors while flagged or does not acquire. The
first variant broke the lock flag at 6 dB and 1.5 Mb/s (first set in block
60, where the engine page allows 30), because the raised frequency code lets
the NCO wander by tens of kHz in noise. The second kept every lock-flag limit
of the model test (6 dB flag in blocks 28 and 24) and passed the 1.5 Mb/s
burst at 100 kHz with its ramp. It is still short of the rule, and less so
than the table says: these runs start with up to two symbols of silence, and
with the burst already running at the first sample 7 of 40 runs at 1.5 Mb/s
and -4.4 kHz failed, and over 40 seeds 29 of 40 at 0.5 Mb/s and +8.9 kHz. In
the failures the timing is a sixth of a symbol or more off when the wider
phase loop starts, and that loop then settles on a false lock up to 16 kHz
away, with the record flag set. An RTL version of the second variant matched
the model on the bench's directed and lock cases, but all four carriers of
the sent-bits case still failed, so neither model nor RTL was kept. At
0.5 Mb/s a block holds only 20.5 symbols, so the 40 blocks of the tests are
820 symbols for the whole acquisition.

**Decision-quality flag.** With the first variant, the share of step closes
whose best state is not the decided successor, taken together with the
decided correlation per sample over the sample power, did separate a
noise-free false lock (0.16 to 0.21 and 0.997 to 1.014) from a right lock
(below 0.03) and from 6 dB (0.23 to 0.33 at 0.69 to 0.90) and 10 dB (0.06 to
0.24 at 0.85 to 0.97) in 6 runs each. A gate on both would clear the flag of
a noise-free false lock, but the channel would then need a restart of
acquisition, and the margin to 10 dB at 1.5 Mb/s (0.974 against 0.997) is
small. It was not built.

What was not run
----------------

The table of results had no noise, fade, bit-rate error or other amplitude,
and the RTL was not run. The false lock at 0.5 Mb/s was traced on one seed
only. The decision-quality measures and every attempt come from uncommitted
changes to the model, on 6 to 8 runs per figure.
