Hand-over at 6 dB and the slow test on the present spread
==========================================================

At 6 dB the flag of a very noisy carrier stays clear up to block 30 in every
burst of the model test, because most hand-overs are wrong and the slow miss
test keeps the flag off them. We set out to make the hand-over right. We
traced the model test's 6 dB bursts window by window and then ran the search
with its frequency loops open and the carrier exactly on frequency. The
traces show that the search's statistics carry almost no timing information
at 6 dB, so no window length that the block 30 limit leaves can pick the
right timing, and the hand-over is not changed. What we did change is
narrower. The slow test now also applies while a carrier's spread reads very
noisy, which takes the flag off most 6 dB false locks of carriers that arrive
after noise judged only noisy. The checks we added on the way show that
between 8 and 12 dB the acquisition locks falsely in many bursts and the flag
stays on part of them, which is open.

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
Slow test on the present spread
-------------------------------

The 6 dB arrival bursts of the lock checks that kept a false lock under the
flag had judged their noise class on the noise ahead of the carrier, as
noisy rather than very noisy, so the slow test did not apply (arrival seed 65
at 0.5 Mb/s, 1.2 ms of noise ahead, locked 0.40 symbol off). The carrier's
own spread is very noisy. The class and the close module now apply the slow
test whenever the spread at the close passes the noise judgment's bar
(256 x spread x 64 sqrt(s) / 64 > 80 x envelope), besides noise class 2. In
the engine the ring already forms the spread times 64 sqrt(s) for its noise
judgment in the clock of the quality result, so the close module takes that
product and adds 80 times the envelope and one compare. A first version with
its own product and a fourth read of the settings memory came to 3,205 LUT4,
39 TRELLIS_DPR16X4.

Lock checks (16 seeds, 32 for ``transmitted``), before and after:

==================================================  ==============  ==============
Check                                               376a293         3668d4d
==================================================  ==============  ==============
6 dB arrival bursts with a flagged record over a    9 (89 records)  4 (5 records)
third wrong
``arrival`` failed                                  487 of 960      487
``between`` failed (false lock under the flag)      31 of 960       31 (ten 14 dB
                                                                    bursts flag a
                                                                    block later)
``fade`` failed (with its false-lock test)          4 of 32         4 (46 and 5
                                                                    records over a
                                                                    third wrong in
                                                                    seeds 73 and
                                                                    74, now 39 and
                                                                    4)
``noisy`` failed (added here)                       128 of 720      125
``transmitted``, ``six``, ``noise``, ``stop``,      39, 32, 0, 0,   the same lines
``ramp``, ``ber``, ``stamps`` failed                0, 2, 0
``test_multih_correlative``                         132 of 161      the same lines
==================================================  ==============  ==============

The remaining four arrival bursts are false locks of noise class 2 whose slow
miss dips to the bar. The fade check now also fails on a flagged record over
a third wrong outside the records that hold the fade, and at 376a293 it
failed 4 runs instead of 2 with it. Seeds 73 (1.5 Mb/s, 13.8 kHz off) and
74 (0.5 Mb/s, 2.8 kHz off) are 12 dB false locks that kept the flag with 35
to 45% and 15 to 38% wrong bits, and seeds 81 and 84 show false records after
the fade.

The engine bench equals the class in every case (19 cases, 20 planted faults
caught). Arrival seeds 5 and 6 reach the change: against the close module
before it they fail on context word 126 (the ``good`` bit), and a planted
close module without the spread compare fails arrival seed 5::

    pass the engine bench fails on a slow test blind to the spread read now: FAIL clock 217515: channel 0 block 51 (slot 0, length 256, 61 closes, context loaded) context word 126: engine 040089ef1, model 040009ef1

Size and clock were measured with ``make multih-correlative-engine-size``
and ``make multih-correlative-engine-timing`` after the merge with main's
area round (eedf23c), and the same targets were run on main (84628d2) on this
machine:

===========================================  ==============  ==============
Engine alone                                 84628d2         eedf23c
===========================================  ==============  ==============
LUT equivalents (synthesis)                  23,474          23,509
flip-flops                                   16,414          16,433
close module alone, LUT equivalents          4,080           4,145
ring alone, LUT equivalents                  4,827           4,844
block control around black boxes             4,014           3,994
EBR, multipliers                             40, 44          40, 44
seeds 1 to 4 (MHz)                           73.63, 76.90,   73.02, 74.05,
                                             74.24, 77.35    76.78, 77.56
===========================================  ==============  ==============

No critical path of the eight runs passes through the new compare. At
eedf23c seeds 1 and 4 end in the close module's error registers from its
plan, seed 2 in the ring's stage registers and seed 3 in the unit's request
waits, paths that the change does not touch, and the seeds move by up to
2.5 MHz either way. Before the merge (a493e1a against 376a293) the engine
took 25,195 LUT equivalents against 25,179 and reached 72.36, 76.69, 75.78
and 77.87 MHz against 75.66, 76.69, 75.00 and 77.85.

False locks from 8 to 12 dB
---------------------------

The lock checks' new ``noisy`` rows start a carrier of 8, 10 or 12 dB with a
random phase and timing at five offsets within 10 kHz and fail on a flagged
record over a third wrong. Each line also gives the wrong bits from block 45,
flag or not, and the slow miss at the end. At 3668d4d (80 bursts a row):

=========  ==================  ===============  ==================  ==================
Rate, dB   Failed (376a293)    False locks      Slow miss, right    Slow miss, false
=========  ==================  ===============  ==================  ==================
0.5, 8     7 (9)               69               75 to 85            97 to 120
0.5, 10    26 (26)             54               49 to 85            95 to 115
0.5, 12    27 (27)             32               32 to 85            89 to 108
1.0, 8     7 (7)               62               63 to 86            94 to 124
1.0, 10    25 (25)             36               31 to 74            84 to 113
1.0, 12    9 (9)               10               15 to 83            84 to 106
1.5, 8     3 (3)               63               62 to 81            97 to 120
1.5, 10    15 (16)             26               31 to 84            90 to 112
1.5, 12    6 (6)               6                14 to 54            95 to 113
=========  ==================  ===============  ==================  ==================

A burst counts as a false lock above 15% wrong bits from block 45 and as a
right one below 5%. The acquisition is the larger fault, which matches the
open-loop search above (the nearest window in 70 of 159 searches at 0.5 Mb/s
and 10 dB). The flag's bar of 100 lies inside the false locks' range. A copy
of the class with the bars at 90 and 98 leaves 40 failed ``noisy`` bursts
(none at 1.5 Mb/s and 8 or 10 dB) and ``between`` 29, but ``fade`` fails 9
(five more 12 dB runs, without a false record, lose the flag somewhere in
blocks 40 to 60). The right locks' median first flag moves from block 36 to
37 at 0.5 Mb/s and 12 dB and from 30 to 35 at 1.0 Mb/s and 10 dB, and right
locks without the flag by block 40 rise from 2 to 10 of 43 at 0.5 Mb/s and
12 dB and from 3 to 8 of 41 at 1.0 Mb/s and 10 dB. The slow miss starts at 116 at
the hand-over and settles over 512 closes, which is 25 blocks at 0.5 Mb/s, so
a lower bar costs the slow rates time. We did not keep it.

Top-level cases
---------------

``tb/top/run_case.sh`` with Verilator, before (376a293, main's model tools)
and after:

=================  ==================  ==================
Case               376a293             eedf23c
=================  ==================  ==================
``multih_6db``     2,812 passed, 32    2,812 passed, 32
                   failed              failed
``multih_clean``   2,623 passed, 2     2,623 passed, 2
                   failed (page)       failed
``lock``           3,479 passed, 13    3,480 passed, 12
                   failed              failed
=================  ==================  ==================

In ``lock`` multi-h channel 26 keeps the flag no longer in its packet of the
fade at 2.532 ms, where the case wants NOLOCK, because the fade's spread
brings in the slow test. No packet of the three cases differs from the
chain model, and the failed checks are flag windows, stamps and acquisition
allowances.

Not mended or not run
---------------------

- The hand-over at 6 dB stays wrong in 12 of 16 bursts at 1.5 Mb/s and 14 of
  16 at 0.5 Mb/s, and the flag limits of the engines page at 6 dB are missed
  in every burst. Making it right needs an acquisition statistic that works
  below the differential trellis's threshold, for example a coherent test of
  each timing, which the engine does not have. The same weakness leaves most
  8 dB and many 10 dB acquisitions false.
- From 8 to 12 dB 125 of the ``noisy`` check's 720 bursts keep a false lock
  under the flag.
- The right 0.5 Mb/s locks at 6 dB hold 11.5 and 22% wrong bits, and the
  tracking's loss there was not looked into further.
- The whole-design synthesis, the ring bench and ``make tb-cases`` were not
  run. The whole design elaborates with ``read_slang`` and passes
  ``make lint`` at eedf23c.
