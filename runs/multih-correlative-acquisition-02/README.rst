Late clean acquisitions of the correlative multi-h detector at 0.5 Mb/s
=======================================================================

Some noise-free starts within 10 kHz at 0.5 Mb/s acquire only after a
restart (12 of the model test's 80, 22 of the lock checks' 320). We traced the
timing search of ``MultihCorrelativeDemodulator`` close by close to find why
the first search picks a wrong timing. The cause is measured below, but no
change that stays within a few adds or compares per close mended it, so the
class is unchanged on this branch and the four misses of
``model-test_multih_correlative`` remain. The class's trace now gives each
differential close's confirmation and held quadrature and each window's
residual (read only, nothing else changes), and
``model/tools/multih_search_trace.cpp`` prints the traces and tables below
(commit 510a5f6).

Cause
-----

The search can only find the right timing when the frequency is within
about 8 kHz (0.2 rad a symbol) of the carrier while the right timing is
tried. We opened every loop, set the frequency error and let the timing fall
at random (``multih_search_trace --open --seeds 60``, 60 bursts a frequency,
windows of 12 closes with the first 4 left out as in the search). At the
right timing a window's residual is about 300 up to 4 kHz and 390 to 520 at
6 kHz, rises to 1,100 and 1,400 at 8 kHz and is 2,800 to 3,100 at 10 kHz,
where the wrong timings lie between 2,800 and 3,900. From 12 kHz on the right
timing is the worst column (3,900 to 4,700), because its closes go
unconfirmed (2.1 to 2.6 of 8 against 1.0 to 1.8 at wrong timings) and each
costs 1,024. Its mean held quadrature, the frequency error, rises by about 8
a kilohertz to 6 kHz and peaks near 50 at 6 to 8 kHz, but it falls back to 4
at 15 kHz and changes sign at 18 kHz, so the differential loop cannot pull
the frequency in from there either. Some lines of the table::

    # search residual of a window; rows frequency error in kHz, columns timing error in sixths of a symbol
      kHz     -6     -5     -4     -3     -2     -1      0      1      2      3      4      5
        4   2907   3548   2994   3134   3315   2560    304   2844   3237   3611   3377   3073
        8   2912   3578   3271   3072   3381   3014   1137   2778   3388   3538   3505   3221
       12   3292   3707   3265   3208   3654   3235   4196   2768   3269   3791   3659   3414

The discriminator loop leaves more than that often, and it cannot do better
in the time a clean carrier has. In the 320 lock-check starts at 0.5 Mb/s it
leaves a mean of +7.4 kHz at -10 kHz and -5.7 kHz at +10 kHz, with 3.4 kHz rms
about that mean and 6.1 kHz rms in all. So it has pulled in only about a third
of the offset after its 48 symbols, as ``runs/multih-model-rules-01`` found.
That is not a low gain by mistake. The data's phase walk puts 1.97 / sqrt(N)
rad a symbol of noise on any average over N symbols, and a plain average of
the discriminator over the first 48 symbols was 12.0 kHz rms off at 0.5 Mb/s,
over 96 symbols 8.3 kHz and over all 264 symbols of the 13-block budget still
5.7 kHz (uncommitted probe, 320 starts). The loop's slow pull shrinks the
estimate towards zero, which is the better guess for offsets within 10 kHz.
Every faster or longer pull-in we measured left a larger error at the search
start:

===================================================  ========  ============  =============
Discriminator loop before the search (320 starts)    rms kHz   over 8 kHz    over 10 kHz
===================================================  ========  ============  =============
fast code + 2 for 32 symbols, search at 48 (now)     6.06      49            25
fast code + 1 for 32 symbols                         6.42      76            20
fast code + 3 for 32 symbols                         6.68      not counted   not counted
fast code + 2 for 48 symbols                         6.38      62            41
fast code + 4 for 16 symbols                         9.68      not counted   not counted
search at 64 symbols, fast code + 2 for 32           5.97      46            28
search at 96 symbols, fast code + 2 for 32           5.37      35            19
===================================================  ========  ============  =============

Which window wins then depends on the frequency error at the search start
(lock-check starts at 0.5 Mb/s, ``multih_search_trace --set checks --seeds
32``)::

    # |start error| kHz: bursts, late
    #      6:  36   4
    #      9:  11   1
    #     10:   6   2
    #     11:   8   2
    #   >=12:  11  10
    # 22 of 320 acquire after block 13 or not at all

Below 6 kHz 2 of 202 starts are late, from 10 kHz on 14 of 25. The frequency
also moves during the search, because both loops keep running, so the right
timing is tried at the frequency of its own window. For example model-test start 9102 at
-10 kHz (482 LSB) begins the search 17.7 kHz off and is still 18.0 kHz off in
the right window (residual 4,686, 4 of 8 closes unconfirmed), while a timing
0.27 symbol late wins with 1,221. Of the late starts with a smaller error,
lock-check start 16 at +10 kHz (200 LSB) tried its right timing 6.0 kHz off
(1,888) and lost to a timing 0.19 symbol late (1,397), and start 21 at
+8.9 kHz (482 LSB) tried it only 1.1 kHz off (324) but lost to a timing half a
symbol off (304), so not every miss is a frequency error. We traced no cause for the 6 dB miss at 0.5 Mb/s (flag in block 31).

Attempts
--------

All on uncommitted copies of the class, counted with the noise-free lock
check (failed bursts of 320 at 0.5 Mb/s, of 320 at 1.0 Mb/s and of 320 at
1.5 Mb/s; 22, 1 and 0 at 64ca603).

============================================================  ==============
Variant                                                       0.5 / 1.0 / 1.5
============================================================  ==============
Differential loop during the search, code + 1                 35 / 11 / 6
Differential loop during the search, code - 1                 27 / 0 / 0
Discriminator loop during the search, code + 1 or - 1         25 / 1 / 0
Unconfirmed close charged 96 or 64 instead of 128             21 / 1 or 2 / 0
Unconfirmed close charged 32 or 0                             39 and 65 at 0.5
                                                              Mb/s, one burst
                                                              with a flagged
                                                              wrong bit
Two frequencies per timing in turn (c + d, c - d), 24         93 to 135 at
windows of 6 symbols, d of 3.9, 5.9 or 7.8 kHz                0.5 Mb/s
Eight timings a quarter symbol apart, two frequencies, 9      75 to 110
symbols a window
Eight timings a quarter symbol apart, 18 symbols a window     26 / 0 / 1
============================================================  ==============

The frequency pairs in turn fail because a window of 4 measured closes lets
wrong timings reach residuals of 60 to 230 by chance, and the pair around a
drifting frequency can still miss the right one (start 8 at -10 kHz tried its
right timing at +16 and +11 kHz). Without the charge for unconfirmed closes
the right timing stays lowest to about 11 kHz in the open table, but the
search then takes wrong timings that confirm few closes.

What does work is several frequencies searched at once. We emulated it by
running each start three times with the input turned by 0 and +-d from the
search start on and keeping the run whose least residual was smallest
(``multih_search_trace --parallel d``). It leaves 15 of 320 lock-check starts
and 8 of 80 model-test starts late at d = 9 kHz and 15 and 6 at 11 kHz,
against 22 and 12. That needs two more differential trellises per close in
the trellis unit (64 branch products, 16 four-way choices and 16 metric words
each, and their held quadratures and residuals), which is far more than a
schedule or loop-code change, and it still does not meet the limit.

Runs
----

``model/tests/test_multih_correlative.cpp`` at 510a5f6 passes 133 of 137
checks with the same four misses (7.2 s). ``make model-test`` passes with the
two listed misses (19 s on 3 jobs). The lock checks
(``runs/ber/multih_correlative_checks.sh``, 11 s on 4 threads) and the
acquisition runs (``runs/ber/multih_detector_acquisition.sh``, 83 s on 3
threads) were rerun at 64ca603 and gave the committed files line for line
apart from the header's commit. The class's results do not change at
510a5f6, so the files under ``runs/ber/`` are not regenerated. Run with 4
threads the acquisition script counts other runs, because each thread draws
bursts until the bit count is reached, so its figures are compared at 3
threads only. ``multih_search_trace`` takes 0.1 s for the 80 model-test
starts and 0.4 s for the open-loop table on 4 threads.

===============================================  ==============  ==============
Check                                            64ca603         510a5f6
===============================================  ==============  ==============
``test_multih_correlative``                      133 pass,       the same
                                                 4 miss
Random starts within 10 kHz, 0.5 Mb/s (of 80)    68              68
Lock checks, noise-free bursts failing (of 960)  23              23
Acquisition runs, 12 dB and offsets, 1.5 / 1.0   3/48, 3/48,     the same
/ 0.5 Mb/s (failed runs)                         28/72
===============================================  ==============  ==============

What the RTL must change
------------------------

Nothing. The acquisition of the class is unchanged, so the sample ring and
the close module still follow it. The ring bench reads the class's trace but
none of the new fields, and ``make unit-multih-correlative-ring`` passes at
84d5c85 (18.5 s).

Not checked
-----------

- The four misses of ``model-test_multih_correlative`` were not mended.
- The 6 dB burst at 0.5 Mb/s that sets its flag in block 31 was not traced.
- The open-loop tables cover 0.5 Mb/s only, and the attempts were counted
  with the noise-free lock check alone, not with noise or with the model
  test, except where the table says otherwise.
- The parallel search is an emulation with three independent runs of the
  class, each with its own discriminator loop after the search start, not a
  design. Its effect on noisy carriers, on the 6 dB schedule and on false
  locks was not measured.
- The discriminator probe, the loop-code variants and the frequency pairs
  were uncommitted copies of the class or throw-away programs.
