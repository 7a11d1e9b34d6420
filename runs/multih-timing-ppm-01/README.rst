Multi-h timing loop with a 200 to 1,000 ppm bit clock
=====================================================

A noise-free ARTM CPM carrier whose bit clock was 200 ppm off already failed
the stamp limit, and at 500 ppm and more it lost its lock, although the
waveform page allows 1,000 ppm. We traced the class's timing loop close by
close with a throw-away harness (not committed) that printed the timing
error against the modulator's own symbol clock, the integrator in ppm and
the lock count.

Cause
-----

Four things stood in the way. The integrator was held within rate / 4,096,
244 ppm. It charged only in lock, from the main trellis's timing error, and
that error has little gain: about 400 per symbol of offset up to 0.15 symbol
(1.5 Mb/s, 1,000 ppm), so at code 12 the proportional path takes out
2 x 10^-4 of the offset a symbol and the loop with its integral code is
damped at about 0.06. A 200 ppm carrier at 1.5 Mb/s charged its integrator
in about 2,000 symbols and reached the limit, and meanwhile its timing was
0.13 symbol off (173 ns). At 1,000 ppm the timing ran off at the full rate
after the hand-over and the lock was dropped at about 0.37 symbol. The
integrator was also kept through that restart, and one such restart left
+1,861 ppm on a -1,000 ppm carrier, which then spoiled every later search.
At 1.5 Mb/s the timing search itself spans 432 symbols without a timing
loop, so its walk lands up to 0.43 symbol off at 1,000 ppm.

::

    T blk 19 cnt 1216 lk 1 err +0.086 int +42ppm     (1.5 Mb/s, +200 ppm, before)
    T blk 29 cnt 1792 lk 1 err +0.130 int +162ppm
    T blk 35 cnt 2176 lk 1 err +0.119 int +244ppm
    T n 3452 cnt 832 lk 1 err +0.124 int +4ppm       (1.5 Mb/s, +1,000 ppm, before)
    T n 4519 cnt 1088 lk 1 err +0.374 int +22ppm
    T n 4711 cnt 16 lk 0 err +0.419 int +23ppm

Fix
---

The class (679840f) and the engine (b7909a1) now hold the integrator of a
clean carrier within rate / 512, as the SOQPSK engine does, and at zero
whenever the slot is not locked. A noisy carrier's integrator stays within
rate / 4,096 (fb60f56). After the hand-over a clean carrier's two timing codes
rise by 6 until 768 symbols and by 3 until 1,536, next to the phase loop's +4
and +2. Raising both codes by d multiplies the bandwidth by 2^d and the
damping by 2^(d / 2), to about 0.5. The main timing step at code 18 stays
within 0.19 symbol, so two closes of a slot stay apart. A noisy carrier keeps
its codes. The RTL change is the ring's limit choice and a clear in its stage
4 write-back, and a 3-bit add on the two timing codes in the close module's
clock 2. Each module synthesized alone (``synth_ecp5 -nowidelut``), the close
module went from 4,070 to 4,086 LUT equivalents and the ring from 5,266 to
5,285.

What we tried and dropped, each on the model test and the same harness:

- Charging the integrator from the differential timing error after the
  search, at the integral code plus 2 to 5, with and without a wait of 16
  closes after the walk. The walk's leftover offset (0.11 symbol at 0.5 Mb/s
  in one burst) drove it to its limit before the proportional path had
  pulled the offset in, false differential locks ran it away, and the
  model test's 14 dB bursts ended with a bit error ratio near 0.5. With the
  clear and the wider main loop (steps of 4) it still cost two noise-free
  checks.
- The wider timing codes for noisy carriers too. One more 6 dB burst of 16 at
  1.5 Mb/s ended on a false lock (16 instead of 15).
- The limit of rate / 512 for noisy carriers too (b7909a1). The model test
  did not see it, but ``runs/ber/multih_detector_acquisition.sh`` did: at
  0.5 Mb/s its acquiring runs went from 5.2e-2 to 1.5e-1 at 10 dB and from no
  error to 21,758 errors at 14 dB, and its offset runs at 12 dB from 2.1e-2
  to 1.3e-1. Only the limit made the difference, and with rate / 4,096 for a
  noisy carrier the script gives the figures of 7bd033a row for row.
- The wider codes (steps of 4) without the clear. The model test fell from
  128 to 121 of its 143 old checks, because a wrong lock's integrator
  carried into the restart.
- Steps of 4 a stretch (+8 and +4) instead of 3. The bit-clock figures were
  about the same, and at code 20 a large timing error times 2^19 can wrap
  the 32-bit step, so we kept 3.
- The timing loop 16 symbols after the hand-over instead of 64 for a clean
  carrier (with the steps of 3). It met the 0.5 Mb/s stamps at 1,000 ppm,
  but four noise-free checks without a bit-clock error failed, two of them
  on false locks at 0.5 Mb/s. At 32 symbols six failed.

Results
-------

``make model-test`` at 679840f, fb60f56 and the merge with main 43761f3,
``make unit-multih-correlative-engine`` at b7909a1, fb60f56 and 43761f3,
``tb/top/run_case.sh multih_ppm verilator`` on an export of main's head
(030eadb, model and RTL before the change) and at b7909a1, ``make tb-cases
TB_JOBS=3`` at b7909a1 (11.6 min), at 7533ed7 (13.7 min, the RTL of fb60f56
with main's checker for tail packets) and at 43761f3 (11.9 min), ``make
multih-correlative-engine-timing`` at 6fd539e (7.8 min), ``make -j3 test`` at
7533ed7, and the two scripts of ``runs/ber`` at fb60f56 and 43761f3. Some
lines::

    pass  1.5 Mb/s 200 to 500 ppm no noise: worst first-bit stamp, ns (0 misses)      92.6625          167
    FAIL  0.5 Mb/s 500 to 1000 ppm no noise: worst first-bit stamp, ns (0 misses)      257.905          167
    139 passed, 22 failed
    135 passed, 26 failed
    ppm seed 1: 253961 passed, 0 failed
    pass the engine bench fails on the clean carrier's integrator limit for a noisy one: FAIL clock 4950: channel 4 block 0 (slot 0) record word 2: engine c00001000, model c00007000
    FAIL engine seed 1: 59.79 MHz (target 100 MHz),         TRELLIS_COMB:   28962/  83640    34%
    known multih_ppm: 6340 passed, 8 failed
    known multih_ppm: 6302 passed, 14 failed
    FAIL sram_load: 16480 passed, 1 failed

The merge brought main's restart of d2e821e, which keeps the frequency word
and goes back to the search, into the class and the close module beside this
loop. The middle column is the branch before it, the right one the merge.

==========================================  =======================  ======================  ======================
Check                                       before (d29d3da)         fb60f56, 7533ed7        merge 43761f3
==========================================  =======================  ======================  ======================
model test, bit-clock checks (18)           0 pass                   11 pass                 8 pass
model test, 0.5 Mb/s bursts in flag limits  8 of 32                  31 of 32                30 of 32
model test, 1.0 Mb/s bursts in flag limits  7 of 32                  32 of 32                31 of 32
model test, 1.5 Mb/s bursts in flag limits  4 of 32                  29 of 32                29 of 32
model test, wrong bits under the flag       up to 2,852 a row        none                    none
model test, worst stamp                     2.7 to 16.5 us           93 to 258 ns            93 to 270 ns
model test, the 143 older checks            128 pass                 128 pass (1.0 Mb/s      127 pass, line for line
                                                                     starts 78 of 80)        as main at 9be63b6
engine bench, every case                    equal to the class       equal, ppm case         equal, ppm case
                                                                     253,970 checks          253,961 checks
case ``multih_ppm``                         85 of 6,007 fail,        8 of 6,348 fail,        14 of 6,316 fail,
                                            every channel            stamps of two 0.5 Mb/s  those stamps and
                                                                     channels                channel 14 unflagged
case ``stamps``                             10 fail (9 stamps of     1 fails (SOQPSK-TG)     1 fails (SOQPSK-TG)
                                            channel 27, -200 ppm)
case ``multih_clean``                       4 fail                   3 fail                  2 fail (8 bits late)
case ``sram_load``                          passes (main's checker)  passes                  channel 28 never found
case ``neighbours_compare``                 1 packet differs         3 packets differ        3 packets differ
lock checks, every check                    as committed             the same failure        the same failure
                                                                     counts                  counts as main
detector acquisition with noise             as committed             the same figures        the same figures as
                                                                                             main
engine alone, LUT eq. and MHz (seeds 1, 2)  26,138, 64.15 and 65.39  26,158, 59.79 and       not run
                                            (7323b4d)                60.99 (6fd539e)
==========================================  =======================  ======================  ======================

Main at 9be63b6, with the restart but without this loop, passes none of the
18 bit-clock checks either (up to 3,555 wrong bits, stamps up to 16.4 us off).
The before column of ``stamps`` and ``sram_load`` is main's own run with its
checker for tail packets (``runs/checker-tail-packets-01``), and that of the
other cases ``make tb-cases`` at 5eb5806 (``doc/verification.rst``), whose
multi-h RTL and class equal 030eadb. The other cases fail and pass as there,
with every packet equal to the chain model. The engine's worst path at
6fd539e is the chunk path, as at 7323b4d, so the 4 to 5 MHz it lost there
come from placement around that path rather than from the timing loop's
logic (main gives 68.30 and 64.21 MHz at d2e821e on the same path, not
traced further).

``make -j3 test`` passed at 7533ed7 in 15.0 min and at 671f7f0, after the
merge, in 10.9 min, with its known misses. The whole design synthesized to
96,980 and 96,999 LUT equivalents (96,829 at 820e2c4), the two multi-h
engines to 26,196 and 26,117, then 26,238 and 26,092 (25,961 and 26,090),
and packing to 106,914 and 106,939 logic cells (106,737). Those figures take in yosys' choices across
the whole design, so the per-part figures of the fix, the two changed
modules synthesized alone, are the ones we compare.

Left open
---------

At 0.5 Mb/s the first flagged records come 19 symbols after the hand-over and
the timing loop starts at 64, so from about 500 ppm the stamps of those
records miss 167 ns (270 ns in the model test, 285 ns in ``multih_ppm``). At
1.5 Mb/s two or three of the model test's 16 bursts between 500 and
1,000 ppm, all negative, never acquire, because the walk lands 0.21 to 0.44
symbol off and the differential loop pulls in about 0.2 symbol that way. With
the restart of d2e821e, bursts that lock wrongly first acquire only in blocks
37 to 39. At the top level ``multih_ppm`` channel 14 and ``sram_load``
channel 28 never set their flag, although each half of the merge alone met
them, and ``multih_clean`` acquires 8 bits late (at 1,188 bits with the
restart alone, 1,364 with this loop alone). That interaction was not traced. A noisy carrier keeps the narrow main loop and the integrator limit of
244 ppm, so with noise a larger bit-clock error is not covered. The wider
loop also lets the last-bit rounding that a neighbour's fade causes reach two
more multi-h packets of ``neighbours`` (not traced).

Not run: ``make tb-coverage``, the four-state run, the netlist smoke case,
the engine alone after the merge, and the error-rate curves of ``runs/ber``
other than the two scripts above.
