Hand-over at 6 dB: the search has no timing to find
===================================================

At 6 dB the flag of a very noisy carrier stays clear up to block 30 in every
burst of the model test, because most hand-overs are wrong and the slow miss test keeps
the flag off them. We set out to make the hand-over right. We traced the
model test's 6 dB bursts window by window and then ran the search with its
frequency loops open and the carrier exactly on frequency. The traces show
that the search's statistics carry almost no timing information at 6 dB, so
no window length that the block 30 limit leaves can pick the right timing.
Neither the class nor the engine was changed, and the 6 dB flag limits are
still missed.

Time budget
-----------

A block is 256 samples at 3.125 MHz, which is 20.48 s symbols (s = 1 at
0.5 Mb/s, 3 at 1.5 Mb/s). For the record of block 30 to carry the flag the
hand-over must lie 19 symbols before that block begins, so H <= 614.4 s - 19,
which is 595 symbols at 0.5 Mb/s and 1,824 at 1.5 Mb/s. The very noisy
schedule hands over at 528 s (25.8 blocks). Its search runs 12 windows of
32 s, and each counts the 21 s closes after its 11 s settle, which is 21
closes at 0.5 Mb/s and 63 at 1.5 Mb/s. The slack to block 30 is 67 symbols
at 0.5 Mb/s and 240 at 1.5 Mb/s (3.3 and 3.9 blocks), and the search's wait
for the offset level can take all of it (the traced bursts hand over in
blocks 25 to 29). Spent entirely on the windows, it would give each
window 26 to 28 s of counted closes instead of 21 s.

Hand-overs as they stand
------------------------

``multih_low_snr_trace --rate 1.5`` and ``--rate 0.5`` (seeds 9300 to 9315,
10 kHz, 100 blocks) at 376a293:

=====================================  ==========  ==========
Hand-over of the 16 bursts             1.5 Mb/s    0.5 Mb/s
=====================================  ==========  ==========
Within 0.08 symbol and 2.1 kHz         4           2
Timing off                             2           4
Frequency off                          3           0
Both                                   7           10
Flag set at all (first block)          3 (38, 43,  0
                                       44)
=====================================  ==========  ==========

The three flagged 1.5 Mb/s locks keep 8.4 to 9.4% wrong bits from block 45.
Both right 0.5 Mb/s hand-overs keep their frequency residual to the end.
Seed 9313 is handed over 0.03 symbol and +1.8 kHz off, and its frequency
stays between +1.79 and +1.85 kHz from block 25 to block 99 with 22% wrong
bits. At 0.045 rad a symbol the decisions take up one phase state every 4.4
symbols, so the phase loop sees no error. Seed 9307 keeps +1.0 to +1.1 kHz
with 11.5% wrong bits, records without a wrong bit alternating with records
of up to 12. So 2.1 kHz is too loose a bar for a right lock at 0.5 Mb/s.

With ``--windows`` (seeds 9300 to 9303 at 1.5 Mb/s) the frequency word ends
consecutive windows up to 42 kHz apart and lies up to 38 kHz from the carrier,
and the residuals of all 12 windows lie between 45,000 and 73,000 whatever
their timing.

Search with the frequency exact
-------------------------------

``multih_low_snr_trace --open --offset 0 --seed 1 --seeds 200`` runs the
search with both frequency loops open, the carrier on the nominal frequency
and a random timing and phase, and files every window by its timing error.
Bursts judged noisy rather than very noisy have 48 s windows that do not end
within its 24 blocks and are left out. A burst counts when the window nearest
the carrier's timing wins:

=================================  ==============  ==============
Nearest window picked              1.5 Mb/s        0.5 Mb/s
=================================  ==============  ==============
6 dB, least residual (the class)   37 of 184       28 of 185
6 dB, fewest unconfirmed closes    31              21
6 dB, largest pair correlation     20              19
8 dB, least residual               64 of 180       44 of 182
10 dB, least residual              119 of 173      70 of 159
6 dB, windows of 128 s, residual   35 of 88        29 of 98
=================================  ==============  ==============

Chance alone gives 1 in 12. At 6 dB and 1.5 Mb/s the nearest window's
residual is 51,044 against 52,749 to 54,123 for the others, with a standard
deviation of 4,000 to 4,900 in every bin, and the unconfirmed closes are 27.0
of 63 against 27.3 to 29.7::

    1.5 Mb/s 6.0 dB, +0 Hz, loops open: nearest window picked by residual 37, misses 31, correlation 20 of 184
      sixths  windows  residual (sd)        unconfirmed (sd)   largest correlation (sd)
       -1     184     52749 (  4524)      29.0 (  3.8)      1932321 (   53895)
       +0     184     51044 (  4685)      27.0 (  4.2)      1934257 (   55713)
       +1     184     52839 (  4895)      27.3 (  3.9)      1929630 (   57005)

The last row ran a copy of the class whose very noisy windows are 128 s
(117 s counted, 5.6 times the closes, a search of 75 blocks). Even that picks
the nearest window in under half the searches. The differential trellis
confirms about 57% of its closes at the right timing and 53 to 55% at a
wrong one,
so 6 dB lies below the point where its decisions tell timings apart, and the
window residual is a count of noise. The largest pair correlation does not
depend on the timing from 6 to 10 dB or in the 13 searches we ran at 20 dB,
most likely because some pair pattern matches a shifted 3RC interval nearly
as well.

Tried and not kept
------------------

=================================================  ==========  ==========
Right hand-overs of 16 (as in the first table)     1.5 Mb/s    0.5 Mb/s
=================================================  ==========  ==========
376a293                                            4           2
Very noisy: differential loop held in the search   0           0
Very noisy: discriminator held in the search, the  1           2
frequency reset to the best window's at each
window end
=================================================  ==========  ==========

With the discriminator loop alone during the search the frequency sat 7 to
15 kHz off at 0.5 Mb/s in the two seeds traced. We expect the power
normalization to be the reason, because it takes the noise into the
reciprocal, so at 6 dB and 0.5 Mb/s the loop runs at about S / (S + N) = 0.39
of its gain.
A slow test that also applies while the present spread lies above the very
noisy bar, instead of only on noise class 2, cut the lock checks' 6 dB
arrival bursts with a false lock under the flag from 9 to 4 but failed two
more 12 dB fade runs (``fade`` 4 failed against 2), so it was dropped.

Not mended or not run
---------------------

- The hand-over at 6 dB stays wrong in 12 of 16 bursts at 1.5 Mb/s and 14 of
  16 at 0.5 Mb/s, and the flag limits of the engines page at 6 dB are missed
  in every burst. Making it right needs an acquisition statistic that works
  below the differential trellis's threshold, for example a coherent test of
  each timing, which the engine does not have.
- The right 0.5 Mb/s locks at 6 dB hold 11.5 and 22% wrong bits, and the
  tracking's loss there was not looked into further.
- ``test_multih_correlative`` (132 of 161), the lock checks (``arrival`` 487,
  ``between`` 31, ``fade`` 2, ``six`` 32 failed) and ``multih_6db`` (2,812
  passed, 32 failed) were run at 376a293 and give main's figures. The engine
  bench and the other top-level cases were not rerun for this record,
  because neither the class nor the RTL changed.
