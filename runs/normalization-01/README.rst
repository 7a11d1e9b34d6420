SOQPSK-TG normalization shift at a power of two
===============================================

A noise-free SOQPSK-TG carrier whose amplitude estimate sits near a power of
two made decision errors long after its lock flag had set. This record
follows the new model and unit-testbench cases through the fix. The tests
were run with ``make soqpsk-lint soqpsk-test model-test`` and
``make soqpsk-timing``, on two cores. The wider scan below used a small
driver outside the repository that runs the model as
``model/tests/test_soqpsk.cpp`` does (1.5 Mb/s, 0 Hz, loop word 0x00A5_4D72,
100 blocks, errors counted from 256 bits after the first of four locked
records), at 418 to 448 LSB in steps of 2 and 30 seeds and carrier phases
each.

Cause
-----

Every filter output was shifted right by a normalization shift recomputed
from the amplitude estimate on every pass, so that amplitude >> shift lay in
[256, 511]. Carriers of 420 to 445 LSB at the engine have estimates of about
960 to 1,110, and there the shift flipped between 1 and 2. In the scan it
changed up to 1,853 times in 80 blocks, about once every five bits. Each flip
halves or doubles the rail values, the loop errors, the lock error, the ISI
term and the branch metrics from one bit to the next, so the loop gains jump
and the path metrics add bits of different weight. Most runs get through,
but some made 2 to 84 wrong bits with the flag long set, and one lost the
data altogether (2,296 wrong bits):

::

   FAIL  exact bits with the estimate at 1,024, noise free              68            0
   FAIL exact channel: decoded bits equal the transmitted bits (2, 5397)
   exact channel: acquisition at record 2, 5397 bits checked, 2 errors, first 687 bits after acquisition

The acquisition runs of ``runs/ber/soqpsk_acquisition.sh`` had shown the same
thing without our knowing it. Their 11 bursts with errors after acquisition
(102 wrong bits in 5,200 bursts) lay at 420 to 434, 561 and 705 to 724 LSB,
where the estimate crosses 1,024, 2,048 or 4,096 at the rate of the run (for
example 3,922 to 4,192 at 561 LSB and 0.5 Mb/s).

Fix
---

e849ca6 keeps the shift while amplitude >> shift lies in [200, 600] and
recomputes it as before when the level leaves that band, in the model and
the RTL alike. The shift is updated at each symbol event after the amplitude
and is stored in context word 11 (bits 27:24), so a block boundary no longer
recomputes it. Both lock detectors took "level of at least 256" as carrier
present, which meant an estimate of at least 256 only while the level stayed
in [256, 511]. They now test the estimate itself.

The first RTL version compared amplitude >> shift in stage 4, and the barrel
shift landed on the critical path:

::

   pass seed 2: 100.38 MHz (target 100 MHz), 	        TRELLIS_COMB:    6501/  83640     7%
   Info:   clk-to-q  0.46  0.46 Source s4_amplitude_TRELLIS_FF_Q_22.Q
   Info:      setup  0.00  9.96 Source g_ring[11].bits_TRELLIS_FF_Q_36.DI

Stage 3 now forms the band as amplitude limits (200 << shift and
601 << shift) from the shift in the ring, so stage 4 only compares. The
critical paths went back to the compare-select and the stage-3 selects.

Results
-------

Before is 4f6a88d (the new tests on the old engine and model) or, for the
engine alone, 0f0434e, which has the same RTL. After is e849ca6.

============================================  ====================  ====================
Item                                          Before                After
============================================  ====================  ====================
Model test, 32 runs at 420 to 444 LSB         68 wrong bits in 4    0
Unit testbench, 424 LSB channel               2 of 5,397 wrong      0 of 5,151
Scan, 480 runs at 418 to 448 LSB              50 runs with errors   0
Shift changes per run in the scan             0 to 1,853            0
Acquisition runs, bursts with errors          11 of 5,200           0
Acquisition runs, bursts never acquired       5 of 5,200            4 of 5,200
Engine Fmax, seeds 1 to 4 (MHz)               108.6, 110.4, 110.0,  107.5, 113.1, 112.2,
                                              104.9                 111.7
Engine LUT equivalents, flip-flops            5,903, 5,729          5,999, 5,765
============================================  ====================  ====================

The first RTL version reached 104.1, 100.4, 108.3 and 103.0 MHz with
6,035 LUT equivalents. ``make soqpsk-test`` passes 47,015 checks at e849ca6,
the RTL and the model agree on every record and stored word, and
``make model-test`` passes with the two listed multi-h misses.

The band changes where the shift settles for a given estimate, so the loops
see a level L of 200 to 600 instead of 256 to 511 and acquisition times move.
The acquisition runs of ``runs/ber/soqpsk_acquisition.sh`` are exact
repeats, one seed per burst, and main (83f31f4) reproduces the file of
f7206f8 line for line. Against it, per rate and loop word:

==========  ============  ================  ================  ==============
Rate        Loop word     Longest before    Longest after     Misses, before
                                                              and after
==========  ============  ================  ================  ==============
1.5 Mb/s    0x00A5_4D72   3,891             2,921             0, 0
1.25 Mb/s   0x00A5_4D72   4,347             2,656             0, 0
1.0 Mb/s    0x0095_4D52   6,000             4,359             1, 0
0.75 Mb/s   0x0095_4D52   4,852             4,913             0, 0
0.74 Mb/s   0x0084_4D32   5,271             5,707             0, 0
0.5 Mb/s    0x0084_4D32   7,000             7,000             1, 2
==========  ============  ================  ================  ==============

The new miss at 0.5 Mb/s is a 730 LSB burst at 10 kHz with a falling ramp,
which acquired at bit 881 before. In the model test the longest 1.5 Mb/s
acquisition at up to 100 kHz grew from 2,546 to 3,529 bits (allowance 5,500).

``runs/ber/run.sh`` was run again at e849ca6 with ``THREADS=2`` (35 minutes).
Its carriers sit at 4,096 LSB, where the estimate settles on the same shift
under either rule. Without noise it lies at 9,687 to 10,127 at 1.5 Mb/s,
just above the 9,615 up to which a shift of 4 would be kept, and at 28,733
to 30,694 at 0.5 Mb/s, and noise only raises it. The thread count changes how the bits are split among
runs, so the figures are a new draw and not a repeat. Eb/N0 in dB at 1e-3,
1e-4 and 1e-5, on the interpolation of ``runs/ber/README.rst``:

===========================  =====================  =====================
Rows                         1b7a416, 3 threads     e849ca6, 2 threads
===========================  =====================  =====================
Reference                    7.21, 8.96, 10.21      7.21, 8.96, 10.20
Ideal sync, decisions        7.58, 9.39, 10.76      7.58, 9.39, 10.76
Loops 1.5 Mb/s, decisions    7.93, 9.73, 10.97      7.93, 9.73, 10.97
Loops 1.5 Mb/s, decoded      8.51, 10.16, 11.31 e   8.51, 10.16, 11.32 e
Loops 0.5 Mb/s, decisions    8.12, 9.85, 11.18 e    8.12, 9.85, 11.21 e
Loops 0.5 Mb/s, decoded      8.69, 10.27, 11.58 e   8.68, 10.27, 11.61 e
100 kHz, 1.5 Mb/s, decoded   8.46, 10.18 e          8.46, 10.17 e
===========================  =====================  =====================

Every figure is within 0.03 dB of the committed one, the same as the
reference's own spread between the two draws, so ``runs/ber/ber.txt`` and
the pages keep the run of 1b7a416.

Top-level cases
---------------

Every case of ``tests/cases`` ran at e849ca6 (RTL and model, the later commits
change documents only) with ``tb/top/run_case.sh <case> verilator``, two at
a time. Eight of them also ran on a clean export of main (83f31f4), which
gave exactly the counts of ``doc/verification.rst`` at e9da744. All cases
still end as their listed misses, except ``adc_setup``, which passes, and
every packet still equals the model. The cases whose SOQPSK-TG results
changed:

=================  ============  ============  =================================================
Case               83f31f4       e849ca6       SOQPSK-TG change
=================  ============  ============  =================================================
smoke              1,851 / 10    1,864 / 9     channel 0 has no decoded error before acquisition
                                               any more, so only multi-h channels fail
soqpsk32           19,842 / 3    20,006 / 4    channel 2 acquires at bit 1,623 (was 1,860) with
                                               8 packets after it, but its packet 11 (bits 886
                                               to 997, before acquisition) has 2 decoded errors
                                               that the zero-errors check counts
lock               3,509 / 19    3,508 / 19    channel 10 counted at 2,019 bits (was 2,387)
clock_loss         11,280 / 92   11,297 / 92   channel 26 now acquires with packets after it,
                                               but its packet 10, before the flag, is stamped
                                               1,047 ns late (case tolerance 1,000 ns)
neighbours_fade    4,331 / 41    4,345 / 42    channel 12 drops its flag in the 250 us fade and
                                               reacquires at once, and the checker counts that
                                               from the burst start (1,652 bits)
stamps             3,230 / 19    3,230 / 20    channel 11's packet 8, before the flag, is
                                               stamped 177 ns early (tolerance 167 ns). After
                                               lock every stamp lies within 110 ns
image_pairs        2,025 / 12    2,032 / 11    channel 31 is found in the transmitted bits in
                                               its last three packets, still without the flag
full_load          15,584 / 146  15,640 / 145  channel 9 no longer misses packets after
                                               acquisition, no SOQPSK-TG check fails
=================  ============  ============  =================================================

In ``neighbours_fade`` the model of main drops the flag in the fade too, but
then sets it for only two records, drops it for three more and never has
four in a row again, so the checker there had no reacquisition to count.

What failed or was not checked
------------------------------

The four new SOQPSK-TG check failures above are a stamp before lock
outside the case tolerance (two cases), decoded errors before acquisition
and a reacquisition counted from the burst start. None of them is an error
from 256 bits after acquisition. They are not listed in
``tests/known_failures.txt`` yet. The loss run of
``runs/ber/soqpsk_loop_words.sh`` was not repeated. The multi-h engine
derives its shift the same way and is not changed here. The frequency
discriminator's own shift, from the power estimate, has no band either, and
no case looks at a power estimate near a power of two. Why the 730 LSB burst
no longer acquires has not been found.
