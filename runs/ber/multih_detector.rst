Correlative multi-h detector
============================

``multih_detector.txt`` and ``multih_detector.png`` were made by
``runs/ber/multih_detector_run.sh`` at commit 3e59881 (``model/tools/ber_multih.cpp``,
``model/src/multih_correlative.cpp`` and ``model/src/multih.cpp`` as committed
there), with 8 threads in about ten minutes. The picture has the axes of
``multih_ber.png`` (BER 1e-6 to 1e-1 against Eb/N0 5 to 15 dB): 512-state
reference in black, the correlative detector with ideal synchronization in
green, and with its loops tracking from lock at 1.5 Mb/s in red and 0.5 Mb/s
in blue. The acquisition figures below were made by
``runs/ber/multih_detector_acquisition.sh`` at commit 81a5f69 with 3 threads
in 2.7 minutes. ``multih_detector_acquisition.txt`` now holds those of the
short schedule with the hardware rule for differential loop errors at b4cf4c7
(``runs/multih-model-rules-01``).

The present engine detector (16 phase states, centre third of the pulse)
loses 2.7 dB at 1e-3 with ideal synchronization, about 4 dB with its loops,
and does not acquire (``multih.rst``). We replaced it in the model by
``MultihCorrelativeDemodulator``, a separate class, so the engine model that
the RTL matches today is unchanged.

Loss
----

Every point has about 10 million bits (100,000-bit runs, white noise over
the 3.125 MHz channel). The *ideal* rows start on the right index, phase and
timing with the loops off. The *tracking* rows start the same way with the
loops on and the context already past the hand-over (``--from-lock``), so
they measure the loops in tracking and leave acquisition out. The Eb/N0 at
each BER is interpolated on a logarithmic BER scale.

=============================  ========  ========  ========
Detector                       1e-3      1e-4      1e-5
=============================  ========  ========  ========
512-state reference            8.48 dB   9.70 dB   10.82 dB
Ideal synchronization          +0.44     +0.40     +0.29
Loops from lock, 1.5 Mb/s      +0.65     +0.61     +0.48
Loops from lock, 0.5 Mb/s      +0.84     +0.77     +0.59
=============================  ========  ========  ========

Below 9 dB the loops slip (3.2e-2 and 1.1e-1 at 8 dB against 4.2e-3 with
ideal synchronization). The reference makes 14 errors in 10.4 million bits at
12 dB, 19 at 11.5 dB, so its curve flattens there and the 1e-5 point comes
from 10.5 and 11 dB.

The acquisition added at commit 8b398d3 leaves the tracking path as it was.
At cef3ac1 and 81a5f69 the reference at 10 dB, the ideal row at 10 dB (0.5 Mb/s) and the
tracking rows at 9 and 10 dB (1.5 Mb/s) and 10 dB (0.5 Mb/s) give the same
error counts as at 3e59881 on about 600,000 bits each, so the table stands.
The whole table was not run again.

Acquisition
-----------

The test ``model/tests/test_multih_correlative.cpp`` starts 20 noise-free
bursts per rate with random offsets within 100 kHz, ramps within 20 kHz/s,
phase, timing and index, and counts those locked by block 100 with at most
1e-3 from block 100 to 149. The BER tool runs 60,000-bit bursts and counts
from bit 16,000 (40,000 and 8,000 at 3e59881). A run *fails* when its bits
never align with the sent ones or when it has more than 1e-3 after bit
16,000. The *acquiring* rows have random phase and timing and no offset, the
*offset* rows add a random offset within 100 kHz and a ramp within 20 kHz/s.

==============================  ======================  =====================
Case                            3e59881                 81a5f69
==============================  ======================  =====================
Test, starts passed, 0.5 Mb/s   0 of 20                 20 of 20
Test, 1.0 Mb/s                  0 of 20                 20 of 20
Test, 1.5 Mb/s                  1 of 20                 20 of 20
Acquiring 1.5 Mb/s, 14 dB       63 runs unaligned,      0 of 48 failed,
                                the rest at 2.7e-1      no error
Acquiring 1.5 Mb/s, 12 dB       69 unaligned, 3.3e-1    0 of 48, no error
Acquiring 0.5 Mb/s, 14 dB       71 unaligned, 4.0e-1    1 of 48, no error
Acquiring 0.5 Mb/s, 12 dB       88 unaligned, 4.1e-1    5 of 51, 9.8e-3
==============================  ======================  =====================

With offsets and ramps at 81a5f69:

===========  ==========  ==========  ==========
Eb/N0        1.5 Mb/s    1.0 Mb/s    0.5 Mb/s
===========  ==========  ==========  ==========
no noise     0 of 48     0 of 48     0 of 48
14 dB        0 of 48     0 of 48     3 of 51
12 dB        0 of 48     0 of 48     3 of 48
10 dB        3 of 48     3 of 48     54 of 75
===========  ==========  ==========  ==========

Some lines of ``multih_detector_acquisition.txt`` (detector, Eb/N0, bits,
errors, BER, unaligned, failed and all runs)::

    offset-1.5 10.00 2066026 19454 9.416e-03 1 3 48
    offset-1.0 12.00 2109984 2 9.479e-07 0 0 48
    offset-0.5 12.00 2066030 23885 1.156e-02 1 3 48
    offset-0.5 100.00 2109984 0 0.000e+00 0 0 48

At 81a5f69 acquisition took 1,536 symbols at 0.5 Mb/s, 3,072 at 1.0 Mb/s and
4,608 at 1.5 Mb/s, about 75 blocks (6.1 ms) at every rate, after which the
phase loop runs wider for another 1,536 symbols. Noise-free, all 204 runs and
test starts with offsets acquire. From 12 dB 1.0 and 1.5 Mb/s acquire in
every run, and at 10 dB 3 of 48 fail. At 0.5 Mb/s 3 runs of about 50 fail at
12 and 14 dB and most at 10 dB, so acquisition at 0.5 Mb/s is still short of
the loss figures above, which start from lock.

At 81a5f69 the test as a whole failed: six of its checks judge blocks 40 to
100 of a burst, before the 75 blocks of the acquisition were over. From
8e04749, with the short schedule, those checks pass, and the statistics
checks added at 95657a5 are listed in ``tests/known_failures.txt``.

Attempts
--------

**Detector.** We first screened four reduced trellises in double precision
with a throw-away program (not committed) at 10 dB and 8 samples per symbol,
against 5.5e-5 for the reference. A symbol interval that ends at the symbol's
own pulse centre leaves only two symbols moving the phase, because the 3RC
pulse of symbol n-2 has then less than 0.014 of its half turn left and symbol
n+1 has used less than 0.014, at most 0.085 rad for a = 3 and h = 5/16. With
the previous symbol in the state (64 states) this interval gave 6.9e-5, the
same 64 states on an interval starting at the pulse start gave 4.4e-4,
16 phase states with the previous symbol fed back per survivor 1.8e-4, 32
states with its sign in the state 1.4e-4, and the present centre-third
detector 2.6e-3. Perrins and Rice, *Reduced-Complexity Detectors for Multi-h
CPM in Aeronautical Telemetry* (IEEE Transactions on Aerospace and Electronic
Systems, 2007, abstract), report 32-state configurations within 0.05 dB of
the 512-state detector and 16-state ones within 1 dB, which agrees. A
decision delay of 10 symbols instead of 16 cost 9.8e-5 against 7.3e-5. We
took the 64 states, because 16 states would have used up half of the 1 dB
before the loops, and 10 symbols of survivor, so a state fits one 36-bit
word.

**Loop errors from the newest branch.** The first integer model took the
phase error from the best branch leaving the best state, as the engine does.
With the loops off it matched the screen, but any phase loop hurt: a
proportional code of 12 alone raised the BER at 10 dB from 1.3e-4 to 3.9e-4.
The mean phase error at a fixed carrier offset showed why (measured on
uncommitted code):

====================  ==========  ==========
Carrier offset        40 dB       10 dB
====================  ==========  ==========
-0.1 rad              -26.5       +2.1
0                     0.0         +0.8
+0.1 rad              +26.6       +0.7
====================  ==========  ==========

At 10 dB the detector had no slope. The previous symbol of the best state has
seen only the start of its pulse, so the trellis explains a phase offset by
choosing that symbol and its successor instead of reporting it. The fix holds
the four quadratures of the branches leaving the best state, and uses one a
close later, when the next best state confirms which branch it came through
(commit 63276b6). A code-16 loop then gave 1.1e-4 at 10 dB, and the tracking
rows above.

**Phase-locked acquisition (commits 63276b6 and 3e59881).** The engine's
frequency loop ran until the mean discriminator output was below 16, then the
phase loop ran wider for 512 symbols, and an index trial compared the
best-metric growth of two 128-symbol windows under the two index sequences.
It missed for three reasons that we measured. The frequency loop settled
only to about 3 kHz rms at 1.5 Mb/s and 1.5 kHz at 0.5 Mb/s, and the lock
test handed over with up to 14 kHz left. The decision-directed phase loop
pulled in only about 6 kHz at 1.5 Mb/s when widened, with false locks near
plus or minus 6 kHz. The index trial needed a locked phase loop. Six
variants of the loops and the lock test on uncommitted code reached at best
6 of 16 starts at 1.5 Mb/s and 2 of 16 at 0.5 Mb/s.

The first cause is the data itself. Each symbol turns the phase by pi h a,
1.97 rad rms, so a frequency estimate that averages over N symbols without
knowing them is off by about 1.97 / sqrt(N) rad per symbol. A loop averaging
over 500 symbols is then about 10 kHz off at 1.5 Mb/s, more than the phase
loop can pull in.

**Differential acquisition (commits 8b398d3, cef3ac1, d35b346 and 81a5f69).** A 16-state
trellis whose state is the last two symbols decides them without the carrier
phase. Its branch is Re(z_p(n) z_q(n-1)* exp(-j pi h a(n-2))), the pair
correlation of symbol n against that of symbol n-1 turned by the phase that
a(n-2) added. Its quadrature is then the phase turned in one symbol, a
frequency error free of the data's phase walk, and its product with
a(n) - a(n-2) is a timing error. Measured with the loops open, noise-free and
on uncommitted code at the stage of 8b398d3:

- The decisions were free of errors up to 6 kHz at 0.5 Mb/s and 20 kHz at
  1.5 Mb/s, about 0.15 rad per symbol, and the frequency error was linear to
  about 0.2 rad per symbol.
- Taken from the newest branch, the frequency error alternated between +65
  and -30 from symbol to symbol at 9 kHz and 0.5 Mb/s, for the reason above,
  so it is held for one close as in the main trellis.
- The timing error was linear within 0.1 symbol and had no slope beyond
  0.2 symbol. At a wrong timing or index the frequency error had a tenth to
  two thirds of its slope, because a wrong sequence still fits the phase path.

The differential loops therefore need the timing and index first. A search
tries twelve timings a sixth of a symbol apart, which covers two symbols and
so both index sequences, and keeps the one whose held quadrature spreads
least over its window. The best-metric growth and the size of the decided
correlation were no use for this (within 1% from the right timing to the
worst, on uncommitted code), since some pair always fits a smooth phase path.
The spread was, at 14 dB and 1.5 Mb/s, 1,800 plus or minus 250 over 48
symbols at the right timing and at least 3,180 plus or minus 350 a sixth of a
symbol or more away (sum of the magnitude, uncommitted code). The spread
taken about its window mean failed fewer runs than the change from close to
close (43 against 63 of 240 runs of an uncommitted harness, 40 per rate and
Eb/N0 at 12 and 14 dB and noise-free).

The rest of the schedule came from runs of that harness with random offsets:
a frequency loop with a normalized gain that runs four times faster for the
first 256 symbols, the search started at 512 symbols instead of 256 (43 to 26
failed runs of 240), the differential frequency loop on at a quarter gain
during the search (26 to 18) and geared down for the last 128 symbols (52 to
48 of 480, within the spread of such counts). At 8b398d3 the schedule was the
same at every rate, and at 10 dB 56 of 81 runs failed at 1.5 Mb/s and 62 of
93 at 1.0 Mb/s (40,000-bit bursts counted from bit 8,000). Commit cef3ac1
makes every acquisition length scale with the bit rate (three times at
1.5 Mb/s, twice at 1.0 Mb/s), so acquisition takes about 75 blocks at every
rate, which gave 14 of 48 and 8 of 51 failed runs at 10 dB. The runs that
still failed had the right timing, but the residual frequency at the
hand-over (up to about 2 kHz at 1.5 Mb/s) made the phase loop slip for a
long time. A lower differential gain at the end did worse (23, 32 and 37 of
72 for a quarter, an eighth and a sixteenth of the gain), and a longer wide
phase loop did better (6 and 4 of 72 with twice and three times its
periods). Commit d35b346 scaled the wide and medium phase-loop periods too
(3 of 48 failed at 10 dB at 1.5 and 1.0 Mb/s). At 0.5 Mb/s the periods of
1.5 Mb/s (768 and 1,536 symbols) took the failed runs at 12 dB from 10 of 51
to 3 of 48, with 512 and 1,024 symbols 6 of 48, and with 1,024 and 2,048 no
fewer, so commit 81a5f69 uses 768 and 1,536 at every rate and the table
above follows. The wider periods run past block 100 at 0.5 Mb/s, but the
test's random starts still pass there. The acquisition lengths at 0.5 Mb/s
cannot grow within the 100 blocks that the test allows. The failures at
14 dB were not traced.

What was not run
----------------

The RTL does not follow this detector, so nothing here is checked against
hardware or timing, and the costs in ``doc/waveforms.rst`` are counted from
the model, not synthesized. At 81a5f69 no run had a fade, a bit-rate error
or a carrier that disappears during the search. The search compares windows taken at
different times, so a fade or a step in frequency during the search can make
it choose a wrong timing. At 81a5f69 nothing detected a wrong hand-over
afterwards: lock was dropped only when the mean discriminator output exceeded
240, which a wrong timing or a false phase lock does not cause. From 2ce9948
a quality test on unconfirmed closes drops such a lock on a clean carrier
(``multih_correlative_acquisition.rst``). We looked for a lock check in the main
trellis, but its best-metric growth per symbol over the normalized amplitude
was 0.769 to 0.777 after wrong locks and 0.779 to 0.788 after right ones at
10 to 14 dB (180 runs, uncommitted code), too close for a threshold.
Reacquisition after a fade was not measured at 81a5f69. Many of the measurements in the
attempts come from uncommitted code, as marked.
