Model rules of the correlative multi-h engine
=============================================

The correlative engine was planned on three rules that the model class
``MultihCorrelativeDemodulator`` did not follow (``doc/multih_correlative.rst``,
Model rules). We put them into the class so that the RTL could be compared
with it block by block: differential loop errors from the last completed step
(first alone, then with a confirmation), the first-bit fraction in record
word 2 and the flush release. The second and third rules change only the
record's fraction bits and flush blocks, and they are in the class on main
(288b5e5, c66b40d), where the model test passes 133 of 137 checks with the
four misses it had before. The first rule changes acquisition. It was built
and measured on a side branch whose class differs from main only by that
rule, the figures below are from that branch, and it was left out of main,
because it costs acquisition that no attempt brought back.

Cause and fix
-------------

With rule 1 a differential close picks its held quadrature by the newest
symbol of the last step's best state, which has seen only the first half of
its pulse. Before, the pick came from one step back along the close's own best
path, so that symbol had seen its whole pulse. With a frequency error of
about 0.17 rad a symbol or more the newest decision takes up the phase
rotation, the pick falls on a wrong pair, and that pair's quadrature has the
opposite sign. We measured the mean differential frequency error against a
fixed frequency error with the loops open (uncommitted program, noise-free,
0.5 Mb/s, six seeds, 4,794 closes a point; 0.25 rad a symbol is 10 kHz at
0.5 Mb/s and 30 kHz at 1.5 Mb/s):

=================  ==========  ==========  ===================
Frequency error    fceefe9     rule 1      rule 1, deferred
=================  ==========  ==========  ===================
+4 kHz             -34.6       -34.1       -34.6
+8 kHz             -67.6       -33.6       -41.9
+10 kHz            -36.3       +17.0       -4.4
+12 kHz            -19.2       +11.6       +1.0
+14 kHz            -11.5       +1.8        -0.6
=================  ==========  ==========  ===================

At 1.5 Mb/s the sign changes between 25 and 30 kHz in the same way. So the
differential frequency loop ran away whenever the search or the hand-over
left more than about 8 kHz at 0.5 Mb/s or 25 kHz at 1.5 Mb/s. In the lock
checks one 1.5 Mb/s start (seed 9) failed at every offset this way, and a
burst at -10 kHz (seed 30) showed four flagged records with a wrong bit.

The fix defers each differential error by one close. A close keeps the error
it selects, with the code difference of its timing error, and applies it at the next close only
when that close's best state confirms the held state that made the choice,
which checks both symbols of the pick. The search residual takes the same
confirmed error. Every input is known when the close begins, so the rule
still holds for the hardware. Beyond its range the error now stays near
zero instead of changing sign.

It does not bring back the range of the close's own step. At 0.5 Mb/s the
discriminator loop leaves a large part of the offset at the search start
(mean -5.9 kHz at +10 kHz, +7.3 kHz at -10 kHz, -5.1 kHz at +8.9 kHz and
+3.4 kHz at -4.4 kHz, 3.4 kHz rms, 32 seeds each), so the right timing is
often searched 7 to 10 kHz off, where few closes are confirmed, and a wrong
timing wins. The late bursts left are those.

Runs
----

``model/tests/test_multih_correlative.cpp`` (8.5 s), the lock checks of
``runs/ber/multih_correlative_checks.sh`` (14 s on 4 threads),
``runs/ber/multih_detector_acquisition.sh`` (104 s on 3 threads) and
``runs/ber/multih_detector_run.sh`` (316 s on 4 threads, so the BER
measurement was rerun in full). The before figures are those of fceefe9;
the acquisition file committed at 29209cd equals a run at fceefe9 line for
line. The committed figure files under ``runs/ber/`` stay those of fceefe9,
since main does not take rule 1. Some lines of the reports with all three
rules::

    122 passed, 15 failed
    FAIL  0.5 Mb/s no noise, random starts within 10 kHz passing             62           80
    FAIL  1.0 Mb/s no noise, random starts within 10 kHz passing             77           80
    ## transmitted, 32 seeds
    960 runs, 39 failed
    FAIL  ber14 0.5 seed 24: 0.318 (2085 of 6554)
    offset-0.5 12.00 2066028 43850 2.122e-02 19 55 96

=============================================  ==============  ==============  ==============
Check                                          fceefe9         rule 1          three rules,
                                                                               deferred
=============================================  ==============  ==============  ==============
``test_multih_correlative``                    124 pass,       109 pass,       122 pass,
                                               4 miss          19 miss         15 miss
Random starts within 10 kHz, 0.5 / 1.0 /       68, 80, 80      65, 76, 80      62, 77, 80
1.5 Mb/s (of 80)
Flagged records with a wrong bit (test and     none            one at 1.0,     none
lock checks)                                                   four at 1.5
Noise-free bursts failing, lock checks         23              56              39 (all at
(of 960)                                                                       0.5 Mb/s)
6 dB / fade / 14 dB BER, lock checks           1 / 0 / 0       0 / 1 / 8       0 / 0 / 2
(of 32)
Noise alone, stop, ramp, stamps                none fail       none fail       none fail
Acquisition with offsets, 12 dB, 1.5 / 1.0 /   3/48, 3/48,     16/60, 26/69,   5/51, 8/54,
0.5 Mb/s (failed runs)                         28/72           87/120          55/96
Loops from lock, error counts at 14 points     reference       not run         equal
=============================================  ==============  ==============  ==============

The eleven checks of the model test that missed with all three rules and
passed at fceefe9 are
the 1.0 Mb/s random starts, eight sent-bits checks of the 0.5 Mb/s carriers
and the two 0.5 Mb/s stamp checks. All of them miss for late acquisition (a
restart, or none within 44 blocks), and none for a wrong bit. The flush and
record-time checks added with rules 2 and 3 fail against the class before
each rule (all 40 records wrong, 122 bits released against at least 124).

Acquisition with noise and offsets within 100 kHz (failed runs of all runs;
the rule-1 column was made with a copy of the class that gives the rule-1
lock checks exactly):

===========  ======================  ======================  ======================
Eb/N0        1.5 Mb/s                1.0 Mb/s                0.5 Mb/s
===========  ======================  ======================  ======================
             before  rule 1  three   before  rule 1  three   before  rule 1  three
14 dB        0/48    5/51    1/48    1/48    6/54    2/48    5/51    20/63   16/60
12 dB        3/48    16/60   5/51    3/48    26/69   8/54    28/72   87/120  55/96
10 dB        37/78   106/138 41/78   43/84   87/126  59/96   139/150 136/141 131/138
===========  ======================  ======================  ======================

Without noise no run fails in any column. The tracking rows of
``runs/ber/multih_detector.txt`` give the same error count at every point at
fceefe9 and with all three rules (10.2 million bits a point), because a run
that starts from lock does not reach the differential trellis while it holds
lock. They
differ from the run of 3e59881 that ``runs/ber/multih_detector.rst`` uses,
at 0.5 Mb/s and 1e-3 by 0.17 dB, for a cause that lies between those commits
and was not looked for. At 1e-5 the loss with loops is 0.48 and 0.62 dB in the
rerun against the 0.48 and 0.59 dB of that page.

Attempts
--------

All on uncommitted copies of the class, with the noise-free lock check
(failed bursts of 960).

- Loop and schedule settings with rule 1 and the deferred error: the
  discriminator's fast code one higher 48, its code during the search one
  lower 49 or higher 60, its code before the search one or two higher 40 and
  51, the differential code during the search one lower or higher 48 and 51,
  after the search at its own gain or four times 41 and 40, and the clean
  timing tail at twice instead of four times the gain 42, against 39. The
  search start at 64 or 80 symbols instead of 48 made every 0.5 Mb/s burst
  late (331), because the 1,000 bits need acquisition by block 13.
- The search residual from the unconfirmed error: 37. Without the deferral,
  the same settings gave 51 to 76.
- The error that the last completed step found for its own close, as before
  rule 1 but applied one close late: 27 noise-free, and the noisy acquisition
  within a few runs of fceefe9 (12 dB: 2/48, 3/51 and 29/72), but 112 pass
  and 16 miss of the model test's 128 checks of fceefe9, with one flagged
  record with a wrong bit at 1.0 Mb/s. It is also known when the close begins, but the trellis unit
  would have to form its held quadratures at the state one step back along
  its best path after the best-state tree, not at the last best state, which
  changes the unit as built. We did not take it either, because it too
  makes more checks miss and lets a wrong bit through under the flag.

What the RTL benches must drop
------------------------------

The engine bench (``tb_engine.cpp``, ``run_model``) runs a flush block as a
gap and clears the gap flag afterwards, and rebuilds record word 2 with the
fraction. The class now does both, so the bench gets the same record with or
without these rules. The trellis bench forms the plan's rule-1 held
quadratures itself (``rule1_held``), and the close module takes the unit's
rule-1 values, so both keep differing from the class in differential closes
until the engine has a form of the class's own rule. The trellis, ring and
engine benches were run at c66b40d and miss exactly as listed.

Not checked
-----------

- The late noise-free acquisitions at 0.5 Mb/s under rule 1 were not mended,
  and the two false locks at 14 dB and 0.5 Mb/s under it (seeds 24 and 31,
  BER 0.32 and 0.37) were not traced.
- The lock checks, acquisition and BER runs were not repeated at c66b40d,
  since rules 2 and 3 change only record words and flush blocks; the model
  test was.
- The chain model and the top-level cases do not run this class, so nothing
  at the top changed or was run.
- The probes of the tables above (loops open, search start, variants) were
  throw-away programs, not committed.

Taken into main
---------------

The first rule with the deferred error went into the class on main later
(d3ea757, b4cf4c7), because the alternative, a close held until its own
differential step is done, costs engine time at every acquiring close and so
disturbs the neighbours of a reacquiring channel. The model test on main then
gives the branch's figures (122 passed, 15 failed), and the lock checks and
acquisition run at b4cf4c7 give 39 of 960 noise-free bursts failing and the
rule's column of the acquisition table above, so the figure files under
``runs/ber/`` now hold that run.
