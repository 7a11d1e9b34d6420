Reduced-state correlative multi-h detector
==========================================

The trellis unit of the correlative engine does not fit its budget, and three
detector changes were proposed to shrink it: a main trellis of 16 phase
states instead of 64, the differential correlations scaled by a power of two
instead of the amplitude's reciprocal, and 8-bit normalized correlations
instead of 11-bit ones. We built each as an option of
``MultihCorrelativeDemodulator`` (``MultihCorrelativeOptions``, chosen at
construction) and measured its loss, acquisition and lock checks in the
model. The default is the 64-state detector, and with it every test, tool
and file gives what it gave before (every model-test line, lock check, BER
and acquisition row). The model test and the BER tool now print one first
line naming the detector they run.

The variants
------------

**16 states.** A state is the phase (one class of 16 of the 32 multiples of
pi/16) that the symbols up to a(n-1) reached, and a(n-1) is the newest
symbol of the state's own survivor. Next phase j takes a(n) = c from phase
j - pi h(n) a(n) / pi, and the branch is the projection of the pair
(a(n-1), c) at that phase less a(n-1)'s step, with a(n-1) read from the
from-state's survivor. The step has 64 candidate sums and 16 four-way
choices a symbol, a quarter of the 64-state step. A survivor now holds 11
symbols (22 bits), so decisions still leave 11 symbols late, and the context
keeps survivor bits 19:0 and the metric in words 44 to 59 and bits 21:20 in
words 60 to 75. The first main step after the hand-over or a gap has cleared
survivors, so each candidate takes the best of the four previous symbols for
that step alone.

**Power-of-two scaling.** The differential trellis takes the correlations
shifted by the main normalization's shift plus one, for a level of 128 to 256
where the reciprocal gives 256, so its loop gains step by up to four with the
amplitude.

**8-bit correlations.** The main trellis normalizes to 8 bits at a quarter
of the 11-bit level (64 to 128 for the decided pair) and forms 9-bit
projections, both rounded to nearest. The loop errors are shifted back by
two bits, so the loop codes are unchanged.

Method
------

``loss.sh`` runs ``model/tools/ber_multih.cpp`` with the points, bit counts,
seeds and rows of ``runs/ber/multih_detector_run.sh`` (about 10 million bits
a point, ideal synchronization with the loops off, and the loops from lock at
each rate, a row for 1.0 Mb/s added), on 4 threads, which gives the same runs
as that script's 8. ``acquisition.sh`` repeats
``runs/ber/multih_detector_acquisition.sh`` per variant on its 3 threads, and
``checks.sh`` the lock checks of ``runs/ber/multih_correlative_checks.sh``.
``loss_table.py`` and ``acquisition_table.py`` read the files. Every script
and table stops with an error on a tool that fails, a missing row or an
unparsed line, which we saw once each with a bad variant, a removed row and
an added line. The model
test and both tools take ``--main-states 16``, ``--power-of-two`` and
``--correlation-bits 8``, print the variant they run, and run the default
without them.

The 64-state files reproduce the committed ones: the reference and ideal rows
of ``runs/ber/multih_detector.txt`` and every row of
``multih_detector_acquisition.txt`` and ``multih_correlative_checks.txt``
come out equal. The tracking rows of 1.5 and 0.5 Mb/s are those of
``runs/multih-model-rules-01`` (its rerun at fceefe9), not of
``multih_detector.rst``.

Loss
----

Loss in dB against the 512-state reference (8.48 dB at 1e-3, 10.82 dB at
1e-5), interpolated on a logarithmic BER scale. Each file names the commit it
was made at. The model code is that of 99e6e62 for the 16-state rows, 70ea487
for the 64-state 8-bit rows and 2b35198 for the others. In the tables 2^k marks
the power-of-two scaling and 8 bits the 8-bit correlations. The LUT savings
are estimates, not syntheses of the variants (see below).

============  ===========  ===========  ============  ===========  =======================
Variant       Ideal sync   Loops        Loops         Loops        Estimated saving
              1e-3 / 1e-5  1.5 Mb/s     1.0 Mb/s      0.5 Mb/s     (LUT equivalents)
============  ===========  ===========  ============  ===========  =======================
64 states     0.44 / 0.29  0.67 / 0.48  1.21 / 0.57   1.01 / 0.62  none
64, 2^k       0.44 / 0.29  0.67 / 0.48  1.21 / 0.57   1.01 / 0.62  1,400 and 4 multipliers
64, 8 bits    0.48 / 0.39  0.85 / 0.55  1.38 / 1.01   1.26 / 0.71  800
16 states     0.62 / 0.52  0.81 / 0.70  1.28 / 0.89   1.10 / 0.80  7,100 to 10,200
16, 8 bits    0.66 / 0.60  0.87 / 0.72  1.38 / >1.18  1.15 / 0.87  7,900 to 11,000
============  ===========  ===========  ============  ===========  =======================

The power-of-two option changes only the differential trellis, which a run
from lock never reaches, so its loss rows equal those without it line for line
(``loss-64-p2.txt``, ``loss-16-p2-c8.txt``). Its cost is in acquisition
below. The 16-state detector with 8 bits does not reach 1e-5 by 12 dB at
1.0 Mb/s (1.04e-5 there).

The savings start from the estimates made for the trellis unit's smaller
organization, which is not on this branch: about 7,800 LUT equivalents for
the 64-state add-compare-select core at one step per 8 clocks (32 candidate
sums and 24 modulo compares a clock), about 1,400 and four multipliers for
the reciprocal scaling, and about 800 for 11-bit against 8-bit correlations.
The best-state tree (about 1,700) and the differential kind (about 3,100)
are the measured figures of ``doc/multih_correlative.rst``. The 16-state
saving is then three quarters of the core and of the tree, 7,100 in all, and
up to 3,100 more if the differential trellis runs on the same datapath. The branch choice gets
narrower too (8 branches a clock instead of 32), but each branch is now
picked by its from-state's survivor symbol as well, and the restart step
needs a four-way maximum, so that part was not estimated. The 8-bit saving
was estimated for the 64-state branch store and choice, and will be smaller
with 16 states.

Some lines of the loss files::

    reference 11.00 10389600 72 6.930e-06 0 0 104
    ideal-1.5 11.00 10188048 123 1.207e-05 0 0 104        (64 states)
    ideal-1.5 11.00 10188048 204 2.002e-05 0 0 104        (16 states)
    tracking-1.0 12.00 10188048 106 1.040e-05 0 0 104     (16 states, 8 bits)

At 1.0 Mb/s the 64-state loops slip at 9 dB as well (1.4e-2 against 1.3e-3 at
1.5 Mb/s), so every 1.0 Mb/s row loses more at 1e-3 than at 1e-5. This row
was not measured before, and its cause was not looked for.

Acquisition
-----------

Failed runs of all runs (60,000-bit bursts counted from bit 16,000, random
offsets within 100 kHz and ramps within 20 kHz/s for the offset rows).
Without noise no run of any variant fails.

==========================  ========  ========  ========  ========  ========
Case                        64        16        64, 2^k   64, 8     16, 8
                                                          bits      bits
==========================  ========  ========  ========  ========  ========
Offset, 1.5 Mb/s, 12 dB     3/48      3/48      2/48      3/51      3/48
Offset, 1.0 Mb/s, 12 dB     3/48      3/48      26/72     3/51      3/48
Offset, 0.5 Mb/s, 12 dB     28/72     29/72     82/117    33/72     32/72
Offset, 0.5 Mb/s, 14 dB     5/51      5/51      17/63     4/51      5/51
Acquiring, 1.0 Mb/s, 12 dB  3/51      3/51      30/75     3/51      3/51
Acquiring, 0.5 Mb/s, 12 dB  11/57     10/57     51/90     13/57     12/57
==========================  ========  ========  ========  ========  ========

With the 16 states and with the 8 bits acquisition stays where it was. With
the power-of-two scaling it fails three to ten times as many runs at 1.0
and 0.5 Mb/s, while at 1.5 Mb/s it fails slightly fewer. The 16-state rows
with it (``acquisition-16-p2.txt``, ``acquisition-16-p2-c8.txt``) look the
same.

Checks
------

The model test (``model/tests/test_multih_correlative.cpp``, 137 checks,
5.4 to 7.2 s a variant) and the lock checks (1.5 min for all seven variants
on 3 threads), both with the model of 99e6e62:

=====================================  =====  =====  =======  =======  =======  =======  ==========
Check                                  64     16     64, 2^k  16, 2^k  64, 8    16, 8    16, 2^k,
                                                                       bits     bits     8 bits
=====================================  =====  =====  =======  =======  =======  =======  ==========
Model test, checks missed              4      5      7        7        4        5        9
Flagged records with a wrong bit       none   none   none     none     none     none     none
Noise-free bursts failed (of 960)      23     24     31       33       23       23       32
6 dB, flag by block 30 (of 32)         1      1      0        0        1        1        0
6 dB, model test (2 checks of 16)      1      1      1        1        1        1        2
14 dB BER, lock checks (of 32)         0      0      6        7        0        0        5
14 dB BER, model test (4 checks)       pass   pass   pass     pass     pass     pass     pass
Fade, stop, ramp, noise, stamps        pass   pass   pass     pass     pass     stop 1   fade 1
=====================================  =====  =====  =======  =======  =======  =======  ==========

The 64-state detector with both options (``checks-64-p2-c8.txt``,
``acquisition-64-p2-c8.txt``) misses 8 model checks, fails 34 of the 960
noise-free bursts and 6 of 32 at 14 dB, and its acquisition rows follow the
power-of-two ones (85 of 123 runs with offsets at 12 dB and 0.5 Mb/s).

No variant lets a wrong bit through under the flag, in the model test or in
the 960 noise-free bursts. Every failed noise-free burst acquired late or not
within its 44 blocks, and none had a wrong bit. The 16-state detector misses
one more model check than the 64-state one (a 1.0 Mb/s +10 kHz carrier with
808 bits after acquisition, limit 1,000, none wrong), and 4 of its 24 failed
noise-free bursts do not acquire within the 44 blocks, against 1 of 23. The
6 dB burst that sets its flag in block 31 at 0.5 Mb/s misses in every variant,
and the 1.5 Mb/s burst of the lock checks (seed 82) in all but the
power-of-two ones. With the power-of-two scaling, 14 dB bursts at 0.5 Mb/s
lock falsely and keep their lock (0.40 BER for seed 31), and the 1.0 Mb/s
random starts miss too (77 and 76 of 80). The 16-state detector with 8 bits
had its flag clear in block 60, the block before an input stop at 0.5 Mb/s
(seed 74), where the check wants it set.

Acquisition times from the pass lines of the noise-free lock check (320
bursts a rate, mean and largest acquisition block):

==========  ===========  ===========  ===========
Variant     0.5 Mb/s     1.0 Mb/s     1.5 Mb/s
==========  ===========  ===========  ===========
64 states   14.0, 30     13.0, 27     12.2, 28
16 states   14.0, 30     13.0, 27     12.1, 28
16, 8 bits  13.9, 30     13.0, 27     12.2, 32
64, 2^k     14.3, 32     13.0, 13     12.5, 28
==========  ===========  ===========  ===========

The model test's 100 kHz bursts with their ramp lock for good at block 12
(1.5 Mb/s) and 19 (0.5 Mb/s) in every variant.

Attempts
--------

The first 16-state build left the cleared survivors' zero as a(n-1) in the
first step after a restart. It missed 11 model checks, among them the stream
after a gap at block 100, which then had wrong bits. Taking the best previous
symbol in that step brought it to 5, and changed the tracking rows by a few
hundredths of a dB.

The 8-bit option first truncated at the 11-bit level (level 32 to 64).
With ideal synchronization it had an error floor (131 errors at 12 dB
against 9) and lost 0.90 dB at 1e-3 and never reached 1e-5, and with loops
1.65 to 1.90 dB at 1e-3 (at d5f7c6d, files not kept). A truncated projection
and its negation differ by a whole step, and with 8 bits that step is a few
percent of the branch. Rounding at the same level gave 1.88e-4 at 10 dB with
ideal synchronization and 7.6e-4 with loops at 1.5 Mb/s (3 runs of 44 over
1e-3), and rounding at a quarter of the 11-bit level gave 1.27e-4 and
2.29e-4, against 1.18e-4 and 1.77e-4 for 11 bits rounded (about 4.3 million
bits each, uncommitted builds). With rounding, 9 and 10 bits at the 11-bit
level matched 11 bits with ideal synchronization (1.00e-4 at 10 dB on
2.2 million bits).

For the power-of-two scaling we tried the level of 256 to 512 (the shift
without the extra bit), which missed 27 model checks, and doubling the
differential held quadratures, which missed 8 and failed 59 of 105 and 96 of
132 runs with offsets at 12 dB and 1.0 and 0.5 Mb/s (uncommitted builds). The
level of 128 to 256 is the one kept.

Not run or not checked
----------------------

- No variant was synthesized, so the savings are estimates, and the RTL
  (``rtl/multih_correlative``) was not changed. Its trellis, ring and engine
  benches build against the class's default and were run with 99e6e62's model
  code: the ring passes and the others miss exactly as listed in
  ``tests/known_failures.txt``. No bench runs a variant.
- The 16-state restart step (a four-way maximum per candidate) was not
  costed in hardware.
- The loss of the power-of-two and 8-bit variants was not measured with
  acquisition in the loop beyond the acquisition rows above, and no variant
  was run through the chain model or the top-level cases.
- ``acquisition-64-p2.txt`` was made at 12f14d1, before the restart step of
  99e6e62, which does not touch the 64-state trellis. ``acquisition-64.txt``
  made again at 976abca has the same rows.
- The causes of the 1.0 Mb/s slips at 9 dB and of the 8-bit loss with loops
  at 1.0 Mb/s were not looked for.
