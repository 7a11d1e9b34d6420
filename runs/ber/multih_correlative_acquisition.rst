Correlative multi-h acquisition and lock flag
=============================================

The correlative detector (``MultihCorrelativeDemodulator``) had a fixed
acquisition of about 75 blocks at every rate, and its record flag was just the
end of that schedule. It could not meet the lock-flag limits that
``doc/engines.rst`` sets for the multi-h engine: the flag came at block 74,
it was set on noise alone, it stayed set on a wrong lock and through a fade,
and nothing was decoded within the 44 blocks of a burst. An all-zero input
also divided by zero in the amplitude and power reciprocals.

We replaced the schedule and the flag in commits 2ce9948, 8e04749, 119514d,
f3dd0d9 and 95657a5. The main trellis, its projections and the differential branch are
unchanged. A clean carrier is searched in windows of 12 symbols times the
rate scale and handed over after 240 symbols times the scale (11.7 blocks at
every rate). The differential frequency loop runs at twice its gain after the
search, because a residual of a few hundred hertz at the hand-over lets the
main trellis lock falsely with its decisions absorbing the phase. A noisy
carrier, judged once from the envelope spread at the search start, gets
windows of 48 (or 32 when very noisy) and a last stretch at half the gain.
The search waits while the mean normalized discriminator output shows a large
offset. The flag is lock, carrier presence (the engine's vote) and a quality
test that holds the share of unconfirmed closes against a bar that grows with
the envelope spread. A clean carrier has almost no spread whether its lock is
right or wrong, so a wrong lock there never shows the flag and is restarted
after 64 symbols times the scale. The flag also waits until the hand-over is
19 symbols old at the start of the block, so a flagged record never holds the
zeros and first decisions released just after it. The loops coast without a
carrier, so a fade keeps the lock. ``doc/waveforms.rst`` (Acquisition, Lock flag) describes
the design and the context words it uses.

Checks
------

``model/tools/multih_lock_checks.cpp`` runs each limit over many seeds, and
``runs/ber/multih_correlative_checks.sh`` writes its misses and counts to
``multih_correlative_checks.txt`` (95657a5, 15 s on 3 cores). That file now
holds the run of b4cf4c7, whose class takes the differential loop errors by
the hardware rule of ``runs/multih-model-rules-01`` (39 of 960 noise-free
bursts fail, all at 0.5 Mb/s and all late, none with a flagged wrong bit),
and the figures on this page are those of the commits they name. The noise-free
check follows ``test_transmitted`` of ``model/tests/test_multih.cpp``: random
carrier phase and timing over two symbols, offsets of -10, -4.4, +2.3, +8.9
and +10 kHz, 200 and 482 LSB, 44 blocks, and at least 1,000 bits checked. It
also counts flagged records that hold a wrong bit anywhere in the burst,
aligned on its end, which is the stricter reading of the rule that a flag is
never set while bits are wrong. At 119514d 163 of the 320 bursts at 0.5 Mb/s
had such a record, always the first one, within the 256 bits that acquisition
allows, and f3dd0d9 removed them.
The figures before come from the same tool built against the model of main
(f61e097) with its trace columns removed, on 8 seeds (not committed), where
every check but the 150-block ramp fails, so each is seen to fail once. Some
lines of the report::

    ## transmitted, 32 seeds
    960 runs, 24 failed
    ## six, 16 seeds
    FAIL  6 dB 1.5 seed 82: first flag block  27, clear blocks after 40: 34
    32 runs, 1 failed
    ## noise, 16 seeds
    64 runs, 0 failed

=====================================  =============================  =============================
Check (limit)                          f61e097                        95657a5
=====================================  =============================  =============================
Noise-free 0.5 to 1.5 Mb/s, within     240 of 240 fail, no four       no flagged record with a wrong
10 kHz: no wrong bit while flagged     flagged records within 44      bit in 960 bursts; 24 of 320 at
from 256 bits after acquisition,       blocks                         0.5 Mb/s check fewer than
1,000 bits checked                                                    1,000 bits (22 acquire after
                                                                      a restart, at block 25 to 28)
6 dB, 10 kHz: flag by block 30, kept   16 of 16 fail (first flag 74)  31 of 32 (first flag by 28;
from block 40                                                         one clears 34 blocks)
Noise alone, 1,000 blocks, four rates  32 of 32 fail (904 to 926      64 of 64, no block flagged
                                       blocks flagged)
70 dB fade of 300 us at 12 dB          16 of 16 fail                  32 of 32, back after 1 block
Input stops: clear in that block       division by zero               32 of 32
100 kHz and 20 kHz/s, 150 blocks:      24 of 24 (lock at block 74)    48 of 48, lock by block 12
locked for good by block 100, no                                      (1.5), 42 (1.0) and 36
error after                                                           (0.5 Mb/s)
14 dB, 10 kHz: BER after block 40      16 of 16 fail (0.46 to 0.49)   32 of 32 below 1e-3
below 1e-3 (200 blocks)
First-bit stamps after acquisition     24 of 24 fail (no acquisition  48 of 48, worst 159 ns
within 167 ns                          within 60 blocks)
``test_multih_correlative``            33 pass, 6 fail                45 pass, 2 fail (below)
=====================================  =============================  =============================

Tracking loss, from lock with ideal start (``ber_multih --correlative --ideal
--from-lock``, 2.06 million bits a point, 3 threads, at 119514d; the later
commits change nothing in tracking from lock): 312 errors at 10 dB and
1.5 Mb/s before and 303 after, 517 and 516 at 0.5 Mb/s, none at 12 dB either
way. The tracking rows of ``multih_detector.rst`` therefore stand.

Acquisition with noise and random offsets got worse. In the bursts of
``runs/ber/multih_detector_acquisition.sh`` (60,000 bits, offsets within
100 kHz, ramps within 20 kHz/s; failed runs of all runs):

===========  ======================  ======================  ======================
Eb/N0        1.5 Mb/s                1.0 Mb/s                0.5 Mb/s
===========  ======================  ======================  ======================
             81a5f69    95657a5      81a5f69    95657a5      81a5f69    95657a5
14 dB        0 of 48    0 of 48      0 of 48    1 of 48      3 of 48    5 of 51
12 dB        0 of 48    3 of 48      0 of 48    3 of 48      10 of 51   28 of 72
10 dB        3 of 48    37 of 78     3 of 48    43 of 84     80 of 93   139 of 150
===========  ======================  ======================  ======================

The failed runs we traced at 12 dB and 0.5 Mb/s are false locks of the main
trellis 3 to 12 kHz off, most of them 4 to 6 kHz. At 12 dB the quality bar
allows half or more of the closes unconfirmed, so such a lock keeps its flag
and is not restarted.

Attempts
--------

All on uncommitted variants of the model, with the tool above.

- Schedule lengths: variants of the frequency-loop, search-start, window and
  tail lengths left between 24 and 156 of 320 noise-free 0.5 Mb/s bursts
  late. The
  discriminator loop alone cannot help below about 10 kHz, because over
  N symbols the data leaves it 1.97 / sqrt(N) rad per symbol off, 6 kHz rms
  at 0.5 Mb/s after 100 symbols. Its fast gain lowered by 1 or 2 gave 33 and
  28 late against 24.
- The differential loop at a quarter of its gain during the search, as
  before, left 51 of 160 bursts late (16 seeds), at its own gain 17 to 20.
  Twice its gain after the search brought the 32-seed count to 24 of 320.
- Each search window restarted from the search-start frequency with the
  differential loop at up to four times its gain, the winner's frequency
  kept: 35 to 46 late.
- Timing loop wider after the hand-over, or started 32 to 768 symbols after
  it: no fewer late bursts, and two of these variants had one burst each with
  wrong bits under the flag.
- A quality bar held with 40 or 48 unconfirmed in 256 instead of 32: the same
  24 late, and at 48 one burst with wrong bits under the flag.
- A quality bar on the ratio of decided correlation to sample power instead of
  the envelope spread: that ratio moves by 3% on a clean carrier, and a wrong
  lock showed the flag in 3 blocks of one burst.
- Stricter bars against noisy false locks (spread scaled by the square root
  of the rate, offsets of 1/32 to 1/4 and gains of 1.5 to 6): at best 0 of 24
  failed at 14 dB and 12 of 30 at 12 dB at 0.5 Mb/s, but 11 to 32 of 32 runs
  at 6 dB lost the flag and up to 14 of 32 fades did not regain it.
- The phase loop not widened with noise: 4 of 64 runs at 6 dB failed instead
  of 2.

What failed or was not checked
------------------------------

- 24 of 320 noise-free bursts at 0.5 Mb/s in the tool, and 16 of 80 in the
  model test's seeds, fail the 1,000-bit count, because their first search
  picks a wrong timing (mostly at 8.9 and 10 kHz, where the fast
  discriminator loop overshoots) and the restart costs 14 blocks. At
  0.5 Mb/s a block holds 41 bits, so four flagged records must begin by
  block 13 to leave 1,000 bits after 256 in a 44-block burst. None of them
  had a wrong bit under the flag.
- One 6 dB burst of 32 at 1.5 Mb/s locks 67 kHz off, because its
  discriminator loop wanders before the search, restarts at block 68 and has
  no flag in 34 blocks after block 40. In the model test's own seeds 1 of 16
  at 0.5 Mb/s sets its flag at block 31, after the 25.8 blocks of the very
  noisy schedule, the 19 symbols of settling and the quality test. Windows of
  32 symbols instead of 36 (95657a5) brought that from 2 of 16 to 1, and left
  more failed acquisition runs at 10 dB (37 of 78 at 1.5 Mb/s against 19 of
  60).
- Acquisition with noise and large offsets is worse than before (table
  above), and a false lock at 12 dB or below keeps its flag.
- The model test lists both misses in ``tests/known_failures.txt``. Our
  reading of the limits is that of the tool and of those statistics checks.
- The 0.5 Mb/s 14 dB check of ``test_multih_correlative`` from block 40 now
  runs 170 blocks. With 150 it counted 4,506 bits against the 5,000 it
  requires, so it could not pass for any detector. With the new noise
  realization it passes.
- Not run: a bit-rate error, ramps above 20 kHz/s, fades other than 70 dB for
  300 us, amplitudes other than 200, 482 and 5,000 LSB, the chain model and
  the RTL. The presence, quality and envelope arithmetic is counted from the
  model and not synthesized. The stamps stay within 167 ns with 8 ns to
  spare, and the 6 dB flag comes by block 28 in the 32 runs of the tool.

First-bit stamps after the hand-over
------------------------------------

At ba52365 the model test found 0.5 Mb/s noise-free first-bit stamps of up
to 255 ns (bursts running at sample 0) and 242 ns (bursts starting
mid-block) after acquisition, against 167 ns. We traced every record of its
40 bursts with a copy of the test (not committed) that steps the detector
sample by sample and measures the timing NCO's wrap against the transmitted
symbol centre at each event. The stamp formula is exact. Over the 1,179
flagged records the stamp error less that timing error and the test's own
rounding of the block time (up to 40 ns) lies within -50 and +50 ns, the
rounding to a tick, with a mean of -0.5 ns. So the first position of
``emit_symbol``, the quarter-symbol rule and the record time are right.

The loop is off. The differential stage hands over with a timing error of up
to 185 ns (0.046 symbol) after its 48 symbols of proportional steering. The
main trellis then holds the timing for 64 symbols and pulls in by about 5 ns
a block, still 44 ns off at block 43. Every miss lay in records 0 to 15
blocks after acquisition (blocks 13 to 28), where the timing was still 90 to
185 ns off and the roundings added the rest, for example seed 9009 (running,
-10 kHz) at 185 ns in block 13, stamped 255 ns late. The detector's harness
missed these because it measures only flagged records from 256 bits (about
six blocks) after acquisition on, and it draws other starts.

In 29209cd the differential timing error steers a clean carrier at four
times the proportional gain after the search. The worst hand-over error of
the 40 bursts fell to 62 ns. Noisy carriers are unchanged, because with the
higher gain everywhere one 14 dB burst of the harness (0.5 Mb/s, seed 28)
locked falsely with a BER of 0.37. Twice the gain left 226 ns mid-block.
Widening the main timing loop after the hand-over, or starting it at the
hand-over, did not help, because the first flagged record is released
before that loop can act. In those variants the mid-block burst that the
test could not align before was aligned and stamped 326 ns off, handed over
at 346 ns.

Some lines of the test and harness at 29209cd::

    pass  0.5 Mb/s within 10 kHz no noise, running: worst first-bit stamp from acquisition, ns (605 records, 0 misses in 20 bursts)  97.9649  167
    pass  0.5 Mb/s within 10 kHz no noise, mid-block: worst first-bit stamp from acquisition, ns (605 records, 0 misses in 20 bursts)  126.398  167
    124 passed, 4 failed
    ## transmitted, 32 seeds
    960 runs, 23 failed

=============================================  ===================  ===================
Check                                          ba52365              29209cd
=============================================  ===================  ===================
Worst hand-over timing error, 40 bursts        185 ns               62 ns
at 0.5 Mb/s
Model test stamps at 0.5 Mb/s, running         255 ns               98 ns
Model test stamps at 0.5 Mb/s, mid-block       242 ns (one burst    126 ns
                                               not aligned)
Model test stamps at 1.5 Mb/s                  90 and 94 ns         90 and 94 ns
Model test random starts at 0.5 Mb/s           64 of 80             68 of 80
Model test sent-bits carriers short of         4                    2
1,000 bits
``test_multih_correlative``                    119 pass, 9 fail     124 pass, 4 fail
Harness noise-free bursts failing              24 of 960            23 of 960
Harness stamps, worst at 0.5, 1.0, 1.5 Mb/s    159, 93, 91 ns       103, 93, 91 ns
Harness 6 dB, noise, fade, stop, ramp, BER     1 of 32 at 6 dB,     the same
                                               none in the others
Acquisition bursts at 10 to 14 dB              table above          every row the same
=============================================  ===================  ===================

The four late bursts of the model test that had no restart (start 4 at -10
and -4.4 kHz, acquisition at block 17 to 21) now acquire in time. Those left
acquire after one restart (9, at block 28 to 30) or not within 44 blocks
(3). In the harness two 0.5 Mb/s bursts no longer fail and one at 1.0 Mb/s
(+8.9 kHz, 200 LSB, seed 9) does. It restarted once before as well and
acquired at block 27. Now its second search ends in a discriminator run-off
to about -33 kHz and a second restart, so it has no four flagged records in
44 blocks. We did not trace that run further. The noise-free rows of
``multih_detector_acquisition.txt`` changed only in their bit counts, with no
failed run.

Not run: stamps with noise, with a bit-rate offset or at 1.0 Mb/s in the
model test, the chain model and the RTL (which does not run this detector).
