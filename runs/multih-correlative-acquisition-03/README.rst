Frequency left at the correlative search start, 0.5 Mb/s
========================================================

With the first model rule and its deferred error (b4cf4c7) the class passes
122 of the 137 checks of ``test_multih_correlative``. The 15 misses are late
noise-free acquisitions at 0.5 Mb/s (62 of 80 random starts within 10 kHz) and
1.0 Mb/s (77 of 80), ten ported sent-bits checks at 0.5 Mb/s (fewer than 1,000
bits checked, or one burst of four not aligned), the two 0.5 Mb/s stamp checks
(one burst not aligned each) and the 0.5 Mb/s 6 dB check (15 of 16). No miss
is a wrong bit under the flag. The discriminator loop leaves about two thirds
of a 10 kHz offset at the search start, which looked like a loop that had not
converged or was biased. We measured it and found neither. It behaves as the
first-order loop it is meant to be, and the spread it leaves is the data's
phase walk. We did not find a change that the ring and the close module could
take with small edits and that acquires every start in time, so the class is
unchanged on this branch. What changed is the trace tool, which now measures
the loop and the search from a set error, and the figure files under
``runs/ber/``, which were still those of 29209cd and now come from the class
as it is.

Cause
-----

``multih_search_trace --discriminator`` (commit f15156b, 32 seeds, 0.8 s on
4 threads) holds every loop and reads the scaled discriminator at fixed
errors, then runs the class's own schedule from 64 starts per offset. The
output is linear and unbiased: 2.848 a kHz from -50 to +50 kHz and 0.49 (a
sixth of a kilohertz) at 0 kHz. The largest sample we saw in an uncommitted
probe over the same range was 1,048 of the 2,047 that the 12-bit saturation
allows, so the loop never saturates. Its mean over n symbols is off by the
data alone, and the rms falls as 1 / sqrt(n), as a phase walk of 1.99 rad a
symbol predicts::

    #   kHz     mean  n=12    n=24    n=48    n=96    n=192
      -10.0   -27.82   22.07   15.81   11.04    8.01    5.84
        0.0     0.49   22.12   15.86   11.03    8.03    5.84
       10.0    29.35   22.10   15.85   11.03    8.07    5.90

With the class's gains the loop pulls in 1.33% of the error a symbol at
code + 2 and a quarter of that at its own code, so after the 32 fast symbols
and 16 slow ones it should leave exp(-0.42 - 0.05) = 62% of the offset. It
leaves 64 to 66%, at every offset and with no bias at 0 kHz::

    # symbol   -10.0 kHz       -4.4 kHz       +0.0 kHz       +4.4 kHz      +10.0 kHz
          16   +8.24   3.24   +3.49   3.23   -0.22   3.19   -3.98   3.20   -8.75   3.18
          32   +6.73   5.05   +2.92   5.14   -0.09   5.05   -3.13   5.04   -6.99   5.05
          48   +6.63   4.72   +3.03   4.80   +0.17   4.73   -2.71   4.70   -6.38   4.72

So the loop is slow on purpose. A full pull-in over those 48 symbols would
carry the 11.0 kHz rms of the plain mean, while the slow loop leaves 4.7 kHz
rms about a mean that shrinks the offset towards zero. Neither estimate is
good enough for the search, because the information is not in 48 symbols of
this data without knowing the symbols.

The search needs the frequency within about 4 kHz at 0.5 Mb/s.
``multih_search_trace --set-error`` starts each burst 40 symbols into the
acquisition with the frequency a set distance from the carrier (16 seeds,
320 starts a line, 3.4 s on 4 threads)::

    # starts of both signs that acquire after block 13 (0.5 Mb/s)
      +0.0 kHz: 10 of 320 late
      +2.0 kHz: 8 of 320 late
      +4.0 kHz: 15 of 320 late
      +6.0 kHz: 38 of 320 late
      +8.0 kHz: 72 of 320 late
     +10.0 kHz: 100 of 320 late

At 1.0 Mb/s, where each window has twice the closes, it loses 1 of 320 at
16 kHz and none at 20 kHz. At 0.5 Mb/s the loop leaves a 10 kHz carrier 6.4
to 6.6 kHz off on average, which falls where the table turns. In the lock
checks' own starts, 3 of the 202 that begin the search within 6 kHz are late
against 36 of the 118 beyond it (``--set checks --seeds 32``).

Two further measurements (uncommitted probes) show why no loop behind the
search reaches further. At the right timing, with every loop held, the
confirmed differential error is +16, +28, +32, +17 and +3 at 2, 4, 6, 8 and
10 kHz, and 7.9, 7.1, 5.9, 3.4 and 1.9 of 8 closes are confirmed, while the
wrong timings confirm 3 to 4.7. A frequency estimate formed from the
differential trellis's own decisions, the phase of each interval less the
phase its decided pair should turn, is right within 2 kHz up to 8 kHz at
the right timing and about a tenth of the offset at every other timing. Past
0.2 rad a symbol the trellis decides a sequence whose phase path takes up the
rotation, so decision-aided loops of any gain stop there. The 10 late starts
at 0 kHz come from the frequency moving during the search. In model-test
seed 9102 at +10 kHz (200 LSB), set on frequency, it drifted from 0.8 to
14.8 kHz off over the twelve windows, half of that from the discriminator
loop following this data's walk and half from the differential loop at the
wrong timings (7.2 kHz without it). The first window won, so the main
trellis began 13 kHz off. With the differential loop off during a clean
search no start is late at 0 kHz (uncommitted probe), but the search then
loses the pull of the windows next to the right one, and more starts are
late in the real spread (table below).

The 1.0 Mb/s misses are one data sequence. Seed 9102 of the model test walks
+96 rad in its first 184 symbols, 3.5 times the rms, so the discriminator
loop reads 25 to 37 kHz at 1.0 Mb/s and 10 to 18 kHz at 0.5 Mb/s whatever
the offset. The search fails, and the restart acquires at blocks 27 to 30
against the 28 that leave 1,000 bits.

Attempts
--------

All on uncommitted copies of the class, counted with
``multih_search_trace``: late starts of the model test's 80 at 0.5 Mb/s and
of 1,280 lock-check starts (128 seeds) at 0.5 and 1.0 Mb/s.

===============================================================  ========  ==========  ==========
Variant                                                          test      0.5 Mb/s    1.0 Mb/s
===============================================================  ========  ==========  ==========
Class as on main (b4cf4c7)                                       18        235         3
Differential error confirmed over two closes                     17        271         7
No differential loop during a clean search                       17        330         25
Differential loop only after two confirmed closes in a row       14        275         9
Every window from the discriminator's frequency                  17        286         7
The same with the differential code + 2                          12        287         37
The same, code + 1 to + 3 in the settling closes only, the       20 to 26  283 to 386  not run
winner's pull kept
Differential error clamped to 32 while searching                 16        258         10
Window mean over the confirmed closes only                       20        239         3
Discriminator code + 1 or + 2 while searching                    18, 32    282, 486    not run
Settling closes 3 or 5 of 12                                     19, 15    242, 232    not run
Windows of 13 or 14 symbols, clean tail 36 or 24                 10 to 17  255 to 269  not run
Search from 24 symbols, fast code for 16, windows of 14          4         219         0
Restart after 32 s poor symbols, next attempt from 40 s          18        235         1
Three differential trellises, turns 0 and +-pi/16 a symbol       5         104         13
The same, no differential loop while searching                   4         76          2
===============================================================  ========  ==========  ==========

- The early search start fails elsewhere. Noise is judged at the search
  start, and at 24 symbols the model test passes only 117 checks (6 dB
  flags 13 of 16), the lock checks fail 50 noise-free bursts, two 6 dB
  bursts first flag at blocks 35 and 37, and six 14 dB bursts lock falsely
  (BER 0.005 to 0.37).
- The quicker restart passes the model test's 1.0 Mb/s starts (80 of 80,
  125 checks). The noisy acquisition runs are unchanged and no noise-free
  run fails. Over 1,280 lock-check starts it mends seeds 66 and 112 at
  1.0 Mb/s and 116 at 1.5 Mb/s but makes seed 101 late at 1.0 Mb/s, and the
  settings next to it (32 and 32, 32 and 0, 24 and 40)
  leave 0 to 3 late and up to two new model-test misses, so we took it for
  seed noise and left it out. At 0.5 Mb/s its restarts acquire at block 24
  instead of 28, still late.
- A discriminator over a lag of 2 to 16 samples instead of 1 is worse
  (11.5 to 26.8 kHz rms over 48 symbols against 11.4), and correlating
  every second sample at 0.5 Mb/s does not widen the differential trellis's
  range.

Only frequencies searched side by side help much. The emulation runs two
more 16-state differential trellises whose turns are one pi/16 step larger
and smaller (7.8 kHz at 0.5 Mb/s), and adds the winner's step to the
frequency at the search end. Their turns need only other indices into the
direction table, but their branch products take the unit's multipliers three
times over. Without the differential loop while searching, a start
set 0 to 12 kHz off is late in 2 to 17 of 320, and 14 kHz in 59. The four
model-test starts left are seed 9102 at -10 and -4.4 kHz, which reach the
search 14 to 18 kHz off. The unit would need two more sets of 64 branch
products, 16 four-way choices, 16 metric and survivor words, held and
deferred quadratures and residuals per slot, and the context has no free
words for them. That is a change of the trellis unit and the context layout,
not of the ring or the close module, and it still leaves misses, so we did
not put it in the class.

Runs
----

``test_multih_correlative`` at f15156b: 122 passed, 15 failed (8.4 s), the
same checks as at b4cf4c7. The lock checks and the acquisition runs were
regenerated at f15156b with their scripts (13 s and 106 s on 3 threads).
``make model-test`` passes with its two listed misses. The class is the same
as at b4cf4c7, and the figures equal those that
``runs/multih-model-rules-01`` gives for all three rules with the deferred
error. The committed files were still those of 29209cd::

    960 runs, 39 failed
    FAIL  ber14 0.5 seed 24: 0.318 (2085 of 6554)
    offset-0.5 12.00 2066030 43838 2.122e-02 49 55 96

=============================================  ==============  ==============
Check                                          b4cf4c7         this branch
=============================================  ==============  ==============
``test_multih_correlative``                    122 pass,       the same
                                               15 miss
Random starts within 10 kHz, 0.5 / 1.0 /       62, 77, 80      the same
1.5 Mb/s (of 80)
Noise-free lock-check bursts failing (of 960)  39              the same
6 dB / 14 dB BER lock checks failing (of 32)   0 / 2           the same
Acquisition with offsets, 12 dB, 1.5 / 1.0 /   5/51, 8/54,     the same
0.5 Mb/s (failed runs)                         55/96
=============================================  ==============  ==============

The BER run with loops (``multih_detector_run.sh``) was not repeated, since
the class did not change.

What the RTL must change
------------------------

Nothing from this branch. The close module still has to take the class's
deferred differential error (word 112) before its differential closes equal
the class, as before.

Not checked
-----------

- The 15 misses of ``model-test_multih_correlative`` are not mended. The
  model test's 0.5 Mb/s 6 dB miss (flag in block 31) was not traced.
- The probes of the confirmed error, the decision-aided estimate, the lag
  discriminator, the saturation peak and every variant of the table were
  uncommitted copies or throw-away programs. Only the two modes of
  ``multih_search_trace`` are committed.
- The variants were counted with the noise-free search trace, and only the
  quicker restart and the early search start were run through the model
  test, the lock checks and (the restart) the acquisition runs.
- The side-by-side emulation keeps its two trellises outside the context, so
  it is exact only while one object runs a channel, and its effect on noisy
  carriers and false locks was not measured.
