Multi-h acquisition: capture ranges and a trial search
======================================================

We tried to make the engine acquire noise-free carriers so that every bit is
right from 256 bits after the flag sets, at 0.5, 1.0 and 1.5 Mb/s and within
10 kHz, without a new detector. It did not reach that, and nothing of the
engine model or the RTL was changed. This record gives the capture ranges of
the present loops, which are reproducible, and the measurements of the
uncommitted attempt, which are not.

``multih_pullin.txt`` was made by ``runs/ber/multih_pullin.sh`` at commit
f3dd8ba, with ``runs/ber/multih_loops.cpp`` and ``model/src/multih.cpp`` as
committed there (the engine model of 4575e21), on 4 cores in 7 seconds. Every line is 8 noise-free tracking
starts at 482 LSB, 40 blocks each: the carrier phase, index and lock are right
at the start, but the carrier NCO starts ``--frequency-start`` away from the
carrier and the timing NCO ``--timing-start`` symbols late. The harness's
``--settle`` option prints, per seed, the first block from which every block
decodes without an error, whether flagged or not, aligned on the last 600
bits. The wide words raise the phase codes by 3 (proportional) and 4
(integral) over the simulation words of ``doc/engines.rst``.

Capture of the present loops
----------------------------

Runs of 8 that settle within 40 blocks, and the latest of them:

==========  ==========  ========  ========  ========  ========  ========  ========
Bit rate    Loop word   0 Hz      1.5 kHz   3 kHz     5 kHz     8 kHz     12 kHz
==========  ==========  ========  ========  ========  ========  ========  ========
1.5 Mb/s    0x74C950    8, 0      8, 4      8, 6      8, 10     8, 27     4, 30
1.5 Mb/s    0x74C9D3    8, 0      8, 1      8, 1      8, 1      8, 2      8, 3
1.0 Mb/s    0x74C950    8, 0      8, 7      8, 15     8, 28     0         0
1.0 Mb/s    0x74C9D3    8, 1      8, 2      8, 1      8, 2      8, 10     8, 8
0.5 Mb/s    0x62C110    8, 0      6, 23     0         0         0         0
0.5 Mb/s    0x62C193    8, 2      8, 2      8, 4      8, 9      8, 24     1, 18
==========  ==========  ========  ========  ========  ========  ========  ========

These are the starts with the right timing. With the timing NCO 0.15 symbol
late the wide words still settle 7 or 8 runs of 8 up to 12 kHz at 1.5 Mb/s,
5 kHz at 1.0 Mb/s and 3 kHz at 0.5 Mb/s, a few blocks later. With 0.3 symbol no line
of the file has more than 6 of 8, and at 0.5 Mb/s at most 1 of 8, even at 0 Hz.

So the loops need the timing within about 0.15 symbol, and the carrier
within about 8 kHz at 0.5 Mb/s with the wide codes (under 1.5 kHz with the
simulation word). At 0.5 Mb/s a block holds 20.5 symbols, and the pull-in from
5 to 8 kHz alone takes 9 to 24 blocks.

Timing from the line at half the symbol rate
---------------------------------------------

On uncommitted code we took the mean of the discriminator magnitude against
the timing NCO phase over two symbols (tracking runs, 4 seeds of 100 blocks).
Its fundamental peaks 1.42, 1.32 and 1.28 samples after the centre of the
5/16 symbol at 1.5, 1.0 and 0.5 Mb/s, and its amplitude is 9.6% to 10.1% of
the mean. We then drove the timing NCO before the lock by the magnitude times
the sine of the phase from that peak, at a gain of 2^g for the first half of
the stage and 2^(g-2) for the second. Timing error at the end of the stage,
16 acquiring runs at 0 Hz per line (an error uniform over a symbol has an rms
of 0.289):

==========  ======  ==================  ==================  ==================
Bit rate    Blocks  g = 15              g = 16              g = 17
==========  ======  ==================  ==================  ==================
1.5 Mb/s    8       0.201 rms, 0.420    0.165 rms, 0.386    0.163 rms, 0.351
1.5 Mb/s    16      0.178 rms, 0.403    0.105 rms, 0.239    0.120 rms, 0.249
0.5 Mb/s    8       0.285 rms, 0.445    0.271 rms, 0.425    0.251 rms, 0.424
0.5 Mb/s    16      0.243 rms, 0.386    0.206 rms, 0.321    0.174 rms, 0.331
==========  ======  ==================  ==================  ==================

The second figure is the largest error. The line comes from the two indices,
but the magnitude also follows whether each symbol is 1 or 3, which is noise
of several times the line's size. At 0.5 Mb/s the estimate is still no better
than a guess after 8 blocks, and 16 blocks leave a third of the runs more than
0.2 symbol off.

A trial search with a gated flag
--------------------------------

The prototype (uncommitted) counted, at every step close, whether the best
state was the successor of the previous best state through the decided code.
Noise-free and in lock this never misses. The table gives the leaky mean of
the misses over 32 closes (256 = every close) and of the absolute difference of the decided magnitude
and the amplitude / amplitude (1,024 = 1), over blocks 10 to 39 of tracking runs at
3 kHz, 3 seeds each:

==========  =========================  ==========================
Eb/N0       Misses, mean (range)       Deviation, mean (range)
==========  =========================  ==========================
no noise    0 (0 to 0) at every rate   74 to 86 (54 to 108)
14 dB       0.6 to 1.0 (0 to 15)       104 to 117 (75 to 156)
12 dB       1.6 to 3.4 (0 to 53)       117 to 131 (83 to 165)
10 dB       7.3 to 10.4 (0 to 72)      143 to 150 (96 to 192)
6 dB        50 to 59 (2 to 111)        198 to 214 (156 to 268)
==========  =========================  ==========================

While the decisions were wrong without noise the mean of the misses read
mostly 10 to 70, but a single block end could read 0 in a block with 27 wrong
bits, so the prototype counted misses over windows. After the frequency lock
it ran trial windows of 16 closes to settle and 32 to count. A window passed with no miss, or when the deviation
was 130 or more (too noisy to judge), two passes set the flag, and three
failures in a row cleared it. A failed trial moved to the next candidate: the
carrier NCO 0, +1, -1, +2 and -2 steps of ``rate / 64`` from the lock, then
the timing NCO half a symbol later and the same again. The phase codes were
wide (+3 and +4) until the flag set. The lock was held for the first
2,048 samples, with the frequency code raised by 1 for the first 1,024 and the
line timing at g = 15 and 13.

Runs that acquired of 8, in 44 noise-free blocks of the harness's acquiring
starts (random phase, first pulse centre 4 to 6 bits after the first sample):

==========================  =====  ========  =======  =======  =======
Variant                     0 Hz   -4.4 kHz  -10 kHz  2.3 kHz  8.9 kHz
==========================  =====  ========  =======  =======  =======
Committed engine, 1.5 Mb/s  8      8         8        8        8
Committed engine, 1.0 Mb/s  8      8         8        8        8
Committed engine, 0.5 Mb/s  8      8         8        8        8
Prototype, 1.5 Mb/s         5      5         1        4        5
Prototype, 1.0 Mb/s         3      3         3        2        5
Prototype, 0.5 Mb/s         2      3         1        2        2
==========================  =====  ========  =======  =======  =======

The rows of the committed engine come from the harness of f3dd8ba
(``--mode acquire --blocks 44 --seeds 8``), and those of the prototype from
the same harness on its uncommitted engine model.

The committed engine acquires every run, but 5 to 8 of the 8 at each rate and
offset decode wrong bits while flagged (in the order of the table 7, 7, 8, 7
and 8 at 1.5 Mb/s, 5, 7, 8, 6 and 8 at 1.0 Mb/s, 5, 8, 8, 7 and 8 at
0.5 Mb/s). No prototype run decoded a wrong bit while flagged. With g = 17
and 15, a 4,096-sample stage and 64 blocks the prototype acquired 6 to 7 of 8
per offset at 1.5 Mb/s, 5 to 7 at 1.0 Mb/s and 1 to 3 at 0.5 Mb/s, and two
runs at 1.5 Mb/s (0 Hz and -10 kHz) then decoded wrong bits while flagged.

In the traces we read, a failed trial either had the timing 0.25 symbol or
more off or had not settled within its 48 closes. At 0.5 Mb/s a right
candidate needs several blocks to settle (see the capture table), so ten
candidates do not fit in the 30 blocks that the lock-flag limit and the
top-level case leave.

A differential trellis on the engine's correlations
---------------------------------------------------

We also tried the carrier-free frequency error of the correlative model on the
engine's own four single-symbol correlations (uncommitted). From the 3RC
pulse, the data turn the phase of z(n+1) z(n)* by
2 pi (0.376 h(n) a(n) + 0.0715 h(n+1) a(n+1) + 0.026 (h(n-1) a(n-1) +
h(n+2) a(n+2))), and the carrier adds its turn in one symbol. A 4-state
trellis on the newest code with branch
Re(z_c(n+1) z_b(n)* exp(-j 2 pi (0.376 h b + 0.0715 h c))) decided with 0% to
8% misses, but the mean decided quadrature over 12 blocks was 0.013,
0.014 and 0.013 rad at NCO errors of 0, 0.075 and 0.151 rad per symbol
(0.5 Mb/s, right timing, one seed), and no choice of the weights gave a
positive slope. The centre third tells the codes apart mainly by phase, so the
trellis takes up the carrier's turn with wrong codes. The pair correlations
of the correlative detector do not have this weakness, which is why its
differential trellis gives a usable frequency error.

Conclusion
----------

At 0.5 Mb/s neither the timing (line) nor the frequency (discriminator,
``multih_loops.rst``) can be estimated without the symbols closely enough for
the loops within 30 blocks, and a search over candidates does not fit either.
The engine needs a detector that decides the symbols without the carrier
phase from pair correlations, as ``MultihCorrelativeDemodulator`` does, with
its own timing search. That is the work counted in the cost table of
``doc/waveforms.rst`` and not a small change, and that detector's schedule
takes about 75 blocks, longer than the 30 blocks of the lock-flag limit.

The gate made the flag honest in every noise-free prototype run above, but it
left most noise-free channels without a flag for the whole burst, and with
noise it broke the lock-flag limits. Built against
``model/tests/test_multih.cpp``, the prototype passed 2 of the 6 sent-bits
checks (the other four never acquired), cleared the 1.5 Mb/s flag at 6 dB in
10 blocks after block 40, failed both fade checks at 12 dB and raised the
14 dB BER from block 40 to 0.42 and 0.46. These failures were not traced.

What was not run
----------------

Only the capture table is reproducible at a commit. The line, the quality
measures, the trial search and the differential probe come from uncommitted
changes to the engine model on 1 to 16 runs per figure. None of it was built
in RTL, and its area was not counted.
