Timing statistics for the 6 dB search
=====================================

At 6 dB the correlative class hands over from acquisition at the right
timing and frequency in 4 of the model test's 16 bursts at 1.5 Mb/s and 2
of 16 at 0.5 Mb/s, and its lock flag stays clear in every 6 dB burst
(``runs/multih-correlative-flag-03``). The search picks the timing window
with the least residual, which at 6 dB is mostly noise. We looked for
another statistic of a window that picks the right timing, measured a dozen
candidates at 6, 8 and 12 dB and without noise, and found none whose
separation holds at 6 dB. The statistics that do separate need every timing
on the same samples, which takes about twelve times the engine's correlators
and trellis state. Nothing was built, and the class, the RTL, the flag and
the top-level case ``multih_6db`` are unchanged.

Method
------

``model/tools/multih_search_statistics.cpp`` (4f8261e) runs the class's
search as ``multih_low_snr_trace --open`` does: both frequency loops open,
the carrier on its nominal frequency, a random phase and a random timing
over two symbols, 5,000 LSB, seeds 1 to 200. Each statistic is summed over
the closes that the residual counts in a window (21 s of the very noisy
class's 32 s windows, so 21 closes at 0.5 Mb/s, 42 at 1.0 Mb/s and 63 at
1.5 Mb/s). A search counts as right when the window that the statistic
ranks best is the one nearest the carrier's timing, which lies within
1/12 symbol of it. Chance gives 1 in 12. The separation is the nearest
window's mean less the mean of the other windows, over the other windows'
standard deviation. The candidates are:

- the class's residual and its count of unconfirmed closes,
- the growth of the best differential metric, the best metric less the
  second best, and the survivors that agree with the best one's oldest
  symbol,
- the cosine of the decided pair product, the largest pair product without
  normalization, the summed squared pair correlations and the largest pair
  correlation,
- the confirmed quadrature times its slope (the differential timing error),
  and the first harmonic over the twelve windows of it and of the residual,
- a coherent trellis in floating point (32 phases times the previous
  symbol) fed with the class's own correlations, its best metric's growth and
  the closes where its best state continues the last one,
- at 6 dB only, the growth of a floating-point differential trellis on the
  correlations without the class's normalization (43f49b5).

The coherent trellis can't run in the engine during the search, because the
differential trellis holds the main trellis's words then. It is there to
show what a coherent test of each window could give, for example a search
that runs the main trellis in place of the differential one. That would need
no more state, but it would also need the carrier frequency within about
1 kHz (below), and its figures with the frequency exact are those of the
coherent rows.

Window statistics at 6 dB
-------------------------

Searches that pick the nearest window, of 200, with the separation:

=======================================  ===============  ===============  ===============
Statistic                                0.5 Mb/s         1.0 Mb/s         1.5 Mb/s
=======================================  ===============  ===============  ===============
Least residual (the class)               29 (+0.29)       40 (+0.43)       39 (+0.54)
Fewest unconfirmed closes                25 (+0.23)       27 (+0.36)       27 (+0.30)
Differential metric growth               29 (+0.09)       28 (+0.18)       23 (+0.24)
Best less second-best metric             14 (-0.13)       13 (-0.24)       12 (-0.15)
Survivors agreeing on the oldest symbol  9 (-0.01)        11 (+0.11)       9 (+0.02)
Cosine of the decided pair product       27 (+0.04)       28 (+0.42)       23 (+0.38)
Largest pair product                     19 (-0.02)       20 (+0.08)       13 (+0.07)
Summed squared pair correlations         20 (+0.01)       22 (+0.10)       13 (+0.09)
Largest pair correlation                 20 (-0.01)       22 (+0.04)       14 (+0.08)
Timing error, its harmonic fit           11, 21           17, 22           16, 20
Residual's harmonic fit                  14               17               22
Coherent metric growth                   25 (+0.11)       37 (+0.46)       30 (+0.50)
Coherent confirmations                   44 (+0.59)       60 (+1.02)       59 (+1.07)
=======================================  ===============  ===============  ===============

The best is the coherent trellis's count of confirmations, which at
1.5 Mb/s is 37.7 of 63 in the nearest window against 31.6 to 35.3 in the
others (standard deviation 4.1 to 5.4). A right pick among twelve in nine
searches of ten needs a separation of about 3, so even that statistic would
need 8 times the closes at 1.5 Mb/s and 26 times at 0.5 Mb/s, far past
block 30. The differential timing error has no zero crossing at 6 dB. Its window mean at 1.5 Mb/s runs
from +509 to +1,039 in every bin, where without noise it goes from -364 one
sixth early through +8 to +1,172 one sixth late, so a loop or a fit on it
has nothing to follow.

Above 6 dB the class's residual recovers, and the coherent count is ahead
only at 8 dB (picks of 200, 199 at 0.5 Mb/s and 12 dB, with the
separation; 12 dB runs the noisy class's 48 s windows, 32 s counted):

============  ================  ================  ================
Rate, level   Least residual    Unconfirmed       Coherent confirm
============  ================  ================  ================
0.5, 8 dB     56 (+0.68)        50 (+0.59)        84 (+1.03)
0.5, 12 dB    137 (+1.52)       113 (+1.45)       125 (+1.45)
0.5, none     178 (+2.48)       109 (+1.70)       120 (+1.72)
1.0, 8 dB     60 (+0.97)        47 (+0.79)        115 (+1.87)
1.0, 12 dB    161 (+1.70)       141 (+1.79)       151 (+1.69)
1.0, none     196 (+3.10)       136 (+2.20)       138 (+2.24)
1.5, 8 dB     74 (+1.19)        58 (+0.93)        126 (+2.18)
1.5, 12 dB    170 (+1.67)       147 (+1.78)       151 (+1.74)
1.5, none     194 (+3.50)       147 (+2.51)       147 (+2.48)
============  ================  ================  ================

Common noise taken out
----------------------

Much of a window's metric growth is the noise's own energy, which the
timing-blind statistics of the same window (the largest pair correlation and
product and the summed squares) carry too. ``covariates.py`` in this folder
takes a least-squares share of them off the growth, fitted over the windows
that are not the nearest, from the tool's ``--dump`` lines (43f49b5, seeds 1
to 400 at 6 dB). Searches that pick the nearest window, of 400:

==========================================  ========  ========  ========
Statistic                                   0.5 Mb/s  1.0 Mb/s  1.5 Mb/s
==========================================  ========  ========  ========
Least residual (the class)                  64        74        81
Coherent confirmations                      90        129       148
Coherent growth                             49        68        60
Coherent growth less the fitted share       134       188       215
Differential growth, not normalized         38        49        40
The same less the fitted share              82        101       125
The class's growth less the fitted share    49        39        43
==========================================  ========  ========  ========

The fit helps the coherent trellis most, to about half the searches at
1.5 Mb/s, and the differential trellis that the engine runs to a quarter or
less. The weights are fitted on the same searches they are scored on, so
these figures are if anything high. None of it comes near nine in ten.

Every timing on the same samples
--------------------------------

Each window of the search sees its own noise and data, so the scatter of a
statistic between windows is that of the noise, while the difference
between two timings on the same samples is not. The tool's ``--parallel 12``
mode runs twelve timings a sixth of a symbol apart on one burst, each with
its own floating-point correlators (the class's 64 bins and references) and
its own coherent and differential trellises, and picks the timing whose
best metric grew most (100 bursts a row):

================  ==============  ==============  ==============
Closes            0.5 Mb/s        1.0 Mb/s        1.5 Mb/s
================  ==============  ==============  ==============
6 dB, 63          80 (38)         74 (41)         71 (35)
6 dB, 128         91 (57)         91 (58)         86 (48)
6 dB, 256         97 (75)         95 (74)         93 (68)
8 dB, 128         97 (89)         94 (84)         95 (75)
12 dB, 128        98 (97)         97 (95)         97 (90)
================  ==============  ==============  ==============

The first figure is the coherent growth, the one in parentheses the
differential growth. 128 closes are 6.3 blocks at 0.5 Mb/s and 2.1 at
1.5 Mb/s, well inside the block 30 limit. The coherent growth needs the
frequency within about 1 kHz. At 6 dB and 128 closes it picks right in 71
to 88 bursts of 100 at 1 kHz, 62 to 79 at 2 kHz and 34 to 59 at 5 kHz,
while the class's frequency word wanders 10 to 38 kHz from the carrier
during its search (``runs/multih-correlative-flag-03``). A tournament of two
correlator sets, the best timing so far against the next one on the same
samples over 11 rounds, picks right in 67 to 76 of 100 at 6 dB with rounds
of 64 closes, and in 28 to 34 with the differential growth, which is not
enough either.

What a right 6 dB search would need
-----------------------------------

Twelve timings on the same samples need twelve sets of the ring's 32
correlator products a sample, which the ring now forms on 16 multipliers,
so about 190 multipliers against the device's 156, all of which are used.
Each slot would also keep twelve sets of pair accumulators and trellises
across block boundaries. With the differential trellis that is about 12 x
(32 + 16 + 8) = 672 context words during the search, with the coherent one
about 1,150, against the 128 words that the context has and the SRAM traffic
budget is set by (2.36 of 3.15 Gb/s at full load with 128). The engine is
already twice its area estimate, so we did not build any of it.

The frequency is the second half of the problem. The tool's
``--discriminator`` mode (9d73bf9) averages the discriminator product
u(n) u*(n-1) over the first symbols of a burst within 10 kHz and takes its
angle, which is as far as any filter on the discriminator can get:

=============  ==============  ==============  ==============
Symbols        0.5 Mb/s        1.0 Mb/s        1.5 Mb/s
=============  ==============  ==============  ==============
96, 6 dB       18.5 kHz        21.0 kHz        27.3 kHz
384, 6 dB      9.4 kHz         11.0 kHz        14.1 kHz
768, 6 dB      6.5 kHz         7.3 kHz         9.3 kHz
384, no noise  4.3 kHz         8.6 kHz         13.0 kHz
=============  ==============  ==============  ==============

(rms of 200 bursts). The data's phase walk alone leaves several kHz after
the whole search, so a coherent search within 1 kHz would also have to try
frequencies, about twenty steps of 1 kHz over 10 kHz either way, each with
its twelve timings.

Runs
----

``multih_search_statistics`` at 4f8261e (window statistics and parallel
timings), cd2fbd8 (the tournament) and 43f49b5 (the dump for
``covariates.py``), built with the class of 262f4bb, which these commits do
not change. Some lines::

    1.5 Mb/s 6.00 dB, +0 Hz, loops open, 200 searches: nearest window picked by
      residual        39  separation +0.54  by windows from the nearest:  ...
      coh. confirm    59  separation +1.07  by windows from the nearest:  ...
    0.5 Mb/s 6.00 dB, +0 Hz, 12 parallel hypotheses, 100 searches: nearest picked by coherent confirmations, coherent growth, differential growth after
        128 closes    56   91   57
      two sets, rounds of 16, 32 and 64 closes: coherent growth 32, 57, 76, differential growth 18, 25, 34

With the class and the RTL unchanged the checks give what they gave at
262f4bb:

==================================================  ===================
Check                                               1a1d7f2
==================================================  ===================
``test_multih_correlative``                         135 of 161
6 dB, flag by block 30 and kept from 40             0 of 16 at 1.5 and
                                                    at 0.5 Mb/s
6 dB, bursts with a flagged record over a third     0 and 0
wrong
``tb/top/run_case.sh multih_6db`` (Verilator)       2,812 passed,
                                                    32 failed
==================================================  ===================

Not mended or not run
---------------------

- The 6 dB hand-over, the engines page's 6 dB flag limits and the case
  ``multih_6db`` stay open, as listed in ``tests/known_failures.txt``.
- The parallel runs use floating-point correlators with the carrier phase
  random but the frequency exact or fixed, no loops, and trellises that run
  through the whole burst, so they bound what a search of the engine could
  reach rather than predict it. Their alignment of the bins to the
  modulator's timing comes from the noise-free winners, which lie within
  0.08 symbol of the carrier's timing.
- The lock checks (``runs/ber/multih_correlative_checks.sh``), the engine
  bench and the other top-level cases were not run, because no model or RTL
  file changed.
