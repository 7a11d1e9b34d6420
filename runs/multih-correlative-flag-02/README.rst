False locks at 6 dB under the flag
==================================

At 6 dB every plain burst of the lock checks and 31 of the model test's 32
bursts had flagged records with more than a third of their bits wrong. We
traced the model test's 6 dB bursts (seeds 9300 to 9315, 1.5 and 0.5 Mb/s,
10 kHz) block by block against the modulator's timing and frequency
(``model/tools/multih_low_snr_trace.cpp``). Two faults show. Most hand-overs
are wrong, and a right lock at 1.5 Mb/s drifts off the symbol within 50
blocks. We mended the drift. The wrong hand-overs are not mended, and the
flag now stays clear on them, which leaves 6 dB without a flag.

Drift of a right lock
---------------------

The timing error is the held quadrature of a confirmed close times the
slope c(n-2) + c(n-1) - 3. At 6 dB a wrong decision of the slope tends to
follow the noise that rotated the same correlation, so the quadrature's mean
takes the slope's sign even with the timing right (+6 at slope 1, +35 at
slope 3). Started in lock at 1.5 Mb/s and 6 dB with the timing loop open
and the timing set, the mean error is (seed 71, 100 blocks, in the units of
``timing_error``):

=================  ======  ======  ======  ======  ======  ======  ======
Timing (symbol)    -0.2    -0.1    -0.05   0       +0.05   +0.1    +0.2
=================  ======  ======  ======  ======  ======  ======  ======
No noise           +30.3   +64.6   +32.6   0.0     -32.8   -50.5   -20.0
6 dB               +12.7   +20.4   +13.9   +5.7    -1.5    +1.0    +9.6
=================  ======  ======  ======  ======  ======  ======  ======

The stable point at 6 dB sits near +0.04 symbol, with about 0.05 symbol to
spare before the error turns positive again. The integrator (code 3 at
1.5 Mb/s) winds the bias up, so the timing runs off and the lock slips, for
example from -0.003 symbol at block 54 to -0.277 at block 99 in seed 9300
while the integrator climbs from 67,868 to 158,916. Deferring the error one
more close, clipping it, or gating it on the decided branch's lead kept the
bias (+4 to +12 at the right timing). The class and the close module now
hold the integrator on a carrier of noise class 2 (658abc2). A context
started in lock has noise class 0, so the from-lock error-rate rows do not
reach the change.

Hand-over
---------

=====================================  ==========  ==========
Hand-over of the 16 bursts             1.5 Mb/s    0.5 Mb/s
=====================================  ==========  ==========
Within 0.08 symbol and 2.1 kHz         4           1
Timing off (0.18 to 0.47 symbol)       2           4
Frequency off (1.8 to 16 kHz)          3           1
Both                                   7           10
=====================================  ==========  ==========

Timing is counted modulo one symbol, so a wrong index is not told apart.
During the search the frequency word wanders 10 to 38 kHz from the carrier
and no window's residual stands out (45,000 to 65,000 in every window of
seeds 9301 to 9305 at 1.5 Mb/s). Lower discriminator or differential gains
on a very noisy carrier (2 and 4 codes) did not give more right hand-overs.
With the integrator held, a wrong timing stays where it was handed over.

We looked for a statistic that tells a false lock from a right one, as means
over blocks 30 to 44 and 45 to 99 of the same bursts, from an instrumented
copy of the class:

==========================================  ==============  ==============
Mean                                        Right lock      False lock
==========================================  ==============  ==============
Confirmed closes, 1.5 Mb/s                  0.53 to 0.62    0.48 to 0.55
Confirmed closes, 0.5 Mb/s                  0.54 to 0.59    0.49 to 0.56
Decided projection / decided magnitude      0.81 to 0.85    0.77 to 0.82
RMS quadrature / decided projection         0.53 to 0.61    0.57 to 0.70
Decided branch's lead on the next           48 to 54        51 to 59
One-symbol differential decision agrees     0.83 to 0.87    0.83 to 0.87
Main trellis metric lead of the best state  16 to 20        16 to 21
Wrong bits, blocks 45 to 99                 8 to 13%        22 to 33%
==========================================  ==============  ==============

None separates. The confirmed share is the nearest, so the flag of a very
noisy carrier now also needs a slow mean of the unconfirmed share
(``slow_miss``, 1/512 a close, 116/256 at the hand-over) at 100/256 or below
(0722064). With the bar at 110 the 1.5 Mb/s bursts flagged 3 of 16 by block
30 but one 0.5 Mb/s burst kept a false lock under the flag, and bars of 112
and 108 flagged 6 and 2 bursts with false locks, so no bar keeps a right lock
and refuses every false one. A right lock confirms 65% of its closes at 7 dB
and 74% at 8 dB (1.5 Mb/s, seed 71), so it passes 100 from about 7 dB. Gated
on noise classes 1 and 2 the test also delayed right 12 dB locks past block
40 (8 of the lock checks' 32 fades), so it applies to class 2 only. It coasts
while no carrier is present, or a fade would raise it.

The slow test also acts above 6 dB, on every very noisy carrier. With the
trace tool (seeds 9300 to 9303, hand-over in block 25):

=====================  ==========================  ==========================
Carrier                First flag, 658abc2         First flag, 0722064
=====================  ==========================  ==========================
10 dB, 1.5 Mb/s        27, 28, 27, 27 (all right)  28, 29, 28, 29
8 dB, 1.5 Mb/s         27, 28, 27, 27 (two right,  none, 36, 32, none
                       two 30% wrong)
10 dB, 0.5 Mb/s        27, 27, 28, 27 (one right,  48, 37, 77, none
                       three 14 to 25% wrong)
8 dB, 0.5 Mb/s         27, 27, 28, 27 (all 24 to   none, 93, none, none
                       25% wrong)
12 dB, 0.5 Mb/s        27, 27 (right, class 2)     34, 33
=====================  ==========================  ==========================

Runs
----

``model/tests/test_multih_correlative.cpp``, ``runs/ber/multih_correlative_checks.sh``,
``make unit-multih-correlative-engine`` and ``tb/top/run_case.sh multih_6db``
at d29d3da, 658abc2 and 0722064. Some lines::

    FAIL  1.5 Mb/s 6 dB: bursts with a flagged record over a third wrong           15            0   (d29d3da)
    FAIL  1.5 Mb/s 6 dB: bursts with a flagged record over a third wrong           12            0   (658abc2)
    pass  1.5 Mb/s 6 dB: bursts with a flagged record over a third wrong            0            0   (0722064)
    FAIL  1.5 Mb/s 6 dB: flag by block 30 and kept from 40                    0           16   (0722064)
    FAIL  channel 26 has 8 packets compared after acquisition: 0 compared (0 acquisitions)   (multih_6db, 0722064)

===============================================  ===============  ===============  ===============
Check                                            d29d3da          658abc2          0722064
===============================================  ===============  ===============  ===============
``test_multih_correlative``                      128 of 143       128 of 143       125 of 143
6 dB bursts with a false lock under the flag     15 (1.5), 16     12 (1.5), 16     0, 0
                                                 (0.5) of 16      (0.5)
6 dB flag by block 30, kept from 40              16 (1.5), 15     16, 15           0, 0
                                                 (0.5) of 16
Single 6 dB burst, flag by 30 and kept           pass             pass             fail (no flag)
Right locks 9300, 9303, 9309, 9312, wrong        16.4, 13.1,      9.3, 9.4, 8.4,   same
bits in blocks 45 to 99                          18.5, 15.2%      13.2%
Same, timing at block 99 (symbol)                -0.28, -0.22,    +0.04, 0.00,     same
                                                 -0.30, -0.18     -0.03, -0.08
Started in lock, 1.5 Mb/s, 6 dB, seeds 71        17.2, 24.9,      5.1, 5.0, 5.5,   not run
to 74, wrong bits in blocks 45 to 99             29.4, 19.9%      5.2% (held by
                                                                  hand)
Lock checks, six                                 32 of 32         32 of 32         32 of 32 (no
                                                                                   flag)
Lock checks, six, flagged records over a         655, 318         391, 291         0, 0
third wrong (1.5, 0.5 Mb/s, 16 bursts)
Lock checks, arrival at 6 dB failed              465 of 480       465              480
Same, with a false lock under the flag           463              463              9
Lock checks, arrival at 30 dB failed             11 of 480        11               11
Lock checks, between (false lock)                33 of 960        33               31
Lock checks, fade at 12 dB                       0 of 32          0                2 (false locks,
                                                                                   now unflagged)
Lock checks, other counts                        as committed     the same         the same
From-lock BER, 1.5 and 0.5 Mb/s, 8 and 10 dB     1.575e-2,        identical        not run
(1.18 M bits a point)                            1.659e-4,
                                                 1.328e-1,
                                                 2.722e-4
Engine bench                                     equal            equal            equal
``multih_6db`` (top level), failed checks        not run          20               32
Close module, LUT equivalents (alone)            4,070            not run          4,356
Block control, LUT equivalents                   4,435            not run          4,463
Engine, LUT equivalents (flip-flops)             26,138 (17,314)  not run          26,279 (17,357)
Engine alone, seeds 1 and 2 (MHz)                64.15, 65.39     not run          64.82, 63.83
                                                 (7323b4d)
===============================================  ===============  ===============  ===============

``make tb-cases`` at 827aee3 (the merge with main's checker change, three
jobs, 12.6 min) gave every case but ``multih_6db`` the same passed and
failed counts as main's table in ``doc/verification.rst``, and
``multih_6db`` 2,812 passed and 32 failed. After the merge of main's
restart at the search (aa8e186) the model test passes 124 of 143 against
127 for main alone, the difference being only the six 6 dB lines and the
two false-lock counts, the engine bench equals the class in every case, the
lock checks fail fade 2, six 32, arrival 487 (7 at 30 dB) and between 31,
and ``make tb-cases`` (three jobs, 11.2 min) gives every case the counts of
main's table at 98e81e5 and ``multih_6db`` 2,812 passed and 32 failed. The
merged engine takes 26,332 LUT equivalents (17,357 flip-flops, 40 EBR, 44
multipliers) against main's 26,150 at d2e821e, and reaches 65.64 and 64.29
MHz alone on seeds 1 and 2 (main 68.30 and 64.21), its worst path again
starting at the ring's EBR output.

The engine's EBR (40) and multipliers (44) do not change, and its worst
path on both seeds is still the correlation chunk from the ring's EBR output
(``make multih-correlative-engine-timing``)::

    FAIL engine seed 1: 64.82 MHz (target 100 MHz), TRELLIS_COMB:   29123/  83640    34%
    FAIL engine seed 2: 63.83 MHz (target 100 MHz), TRELLIS_COMB:   29123/  83640    34%

The started-in-lock row ran the class with the integrator held by hand,
because such a context has noise class 0. The engine bench built from the
close module as before 658abc2 and the class of 658abc2 fails arrival seed
5. In copies of the close module of 0722064, a pass bar of 116 fails
arrival seeds 5 and 6 (context word 126), and a slow miss that counts
without a carrier fails directed and stress seeds 1, 3 and 5 (word 113). At
658abc2 ``multih_6db`` flagged both false locks, and 15 packets of channel
26 (1.5 Mb/s) and 3 of channel 2 (0.5 Mb/s) had more than a third of their
bits wrong, up to 49 of 128. At 0722064 every packet equals the chain model,
the flag never sets, and the case fails on its flag windows, its eight
compared packets and the search for its packets in the transmitted bits::

    FAIL  channel 26 decoded bits within 0.3334 of the transmitted bits: packet 29 (first bit 3604, at 3.3529 ms): 49 of 128 bits differ, placed by its stamp   (658abc2)
    FAIL  channel 26 has 8 packets compared after acquisition: 0 compared (0 acquisitions)   (0722064)

Not mended or not run
---------------------

- The hand-over at 6 dB is wrong in 12 of 16 bursts at 1.5 Mb/s and 15 of
  16 at 0.5 Mb/s, so the flag limits of the engines page at 6 dB are missed
  in every burst, and a right lock at 6 dB does not get the flag either.
- Nine 6 dB arrival bursts of the lock checks still flag a false lock. The
  one traced (``--arrival 65 --lead 1.2`` at 0.5 Mb/s and -4.4 kHz) judged
  its noise class on the noise ahead of the carrier as 1, so the slow test
  did not apply, and it locked 0.40 symbol off with 30 to 45% wrong bits.
  The slow test on class 1 as well leaves one of them but delays right
  12 dB locks of class 1 past block 40.
- A very noisy carrier no longer tracks a bit-clock offset with the
  integrator. With the trace tool's ``--ppm`` (seeds 9300, 9303 and 9309 at
  1.5 Mb/s and 6 dB, wrong bits from block 45) only one of the three right
  locks keeps its bits at 10 and 30 ppm, with the integrator held or
  running, and at 100 ppm none held and one running:

  =======  =====================  =====================
  Offset   d29d3da (integrator)   658abc2 (held)
  =======  =====================  =====================
  0 ppm    16.4, 13.1, 18.5%      9.3, 9.4, 8.4%
  10 ppm   33.1, 14.7, 29.6%      30.3, 8.6, 28.2%
  30 ppm   30.4, 15.0, 31.5%      26.6, 13.9, 24.5%
  100 ppm  26.0, 8.1, 28.2%       26.4, 24.8, 32.1%
  =======  =====================  =====================
- The acquisition runs with offsets and noise (``multih_detector_acquisition.sh``)
  and the ring bench were not rerun.
