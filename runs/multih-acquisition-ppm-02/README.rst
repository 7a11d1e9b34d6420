Multi-h acquisition misses after the restart and bit-clock merge
================================================================

Three top-level channels stopped meeting their checks when the restart that
keeps the frequency word (d2e821e) met the bit-clock timing loop
(``runs/multih-timing-ppm-01``). We traced each one in the chain model, with
a throw-away copy of the class (not committed) that printed every close of
one channel: lock count, frequency word, integrator, search window and
residual, the count of failed quality tests and the miss share. The model
test's bursts were traced the same way with a harness that also printed the
timing error against the modulator's own clock.

Cause
-----

All three lock wrongly after their first search.

- ``multih_clean`` channel 2 (0.5 Mb/s, +8.9 kHz) starts its search at
  -0.8 kHz, 9.7 kHz off, and the main trellis locks 1.2 kHz off. The wrong
  lock's miss share stays between 28 and 70 of 256 but dips below the hold
  bar of 32 for two to four closes twice, and each dip cleared a run of
  about 60 failed closes, so the restart came at lock count 405 (block 20)
  instead of 313. The second search, from the wrong lock's 7.8 kHz, is right
  and flags in block 30, 8 bits late.
- ``multih_ppm`` channel 14 (0.5 Mb/s, -250 ppm, +5.5 kHz) starts at
  -4.1 kHz. Each restart keeps the word of the wrong lock before it (-4.9,
  -8.0 and +1.0 kHz), so its four searches start 9.6, 10.5, 13.5 and 4.5 kHz
  off. The first three lock wrongly and the fourth does not end within the
  49 blocks. Before d2e821e a restart ran the discriminator loop again and
  drew a new word.
- ``sram_load`` channel 28 (1.5 Mb/s, 8 LSB rms) restarts at its carrier's
  arrival and locks wrongly at -9.2 kHz in block 15, where the other 1.5 Mb/s
  channels of the case lock right between -0.4 and -2.1 kHz. It restarts in
  block 17, and a second search at 1.5 Mb/s needs 9.4 blocks. Several other
  channels started their search further off and locked right, so why this
  one failed was not found.

::

    240 f 7715 po 0  ms 32          (multih_clean channel 2, hand-over)
    312 f 7768 po 60 ms 37
    316 f 7763 po 0  ms 30          (dip below 32 clears the run)
    340 f 7790 po 0  ms 31
    404 f 7834 po 61 ms 50
    RESTART poor

Fix
---

The count of failed quality tests now goes down by one for a passed test
instead of to zero, in the class and the close module (1c2fb25). It is still
cleared without a carrier. A right lock of a clean carrier has its miss near
zero within about 100 closes, so its count stays at zero, while a wrong lock
that fails most closes reaches the limit although it passes a few. In the
close module only the kept count changes. The restart limit compare keeps
the cleared run, which reaches the limit exactly when the count does,
because in lock the count never passes the limit (the close after it
restarts). A simulation assertion checks that bound at every vote, and the
planted fault without the restart trips it. The close module alone
(``synth_ecp5 -nowidelut``) went from 4,258 to 4,314 LUT equivalents (2,884
to 2,928 LUT4, 591 to 597 CCU2C).

What we tried and dropped, each on the model test and the traces:

- Halving the count on a pass. The dips of two to four closes still take a
  run of 60 down to 4, and ``multih_clean`` stays late.
- Windows of 12 symbols at 1.5 Mb/s, against the walk's drift there. The
  walk lands on the best window's timing plus the bit-clock drift from that
  window to the search end, 0.28 symbol at -748 ppm over 10.5 windows of 36
  symbols, and from there the differential loop walks away (0.23 to 0.52
  symbol by the hand-over). One sweep of short windows from the search start
  mended the three 1.5 Mb/s checks at 500 to 1,000 ppm but left a -401 ppm
  burst, whose discriminator was 31 kHz off, on a late window 0.41 symbol
  off (212 ns stamps), and with the old hand-over time it left 3 of the 80
  random starts at 1.5 Mb/s late and the 100 kHz ramp locked at block 28
  instead of 12. Starting that sweep 288 symbols into the search passed the
  model test but handed three noisy channels of ``sram_load`` over 9 to
  22 kHz off. Three sweeps of 12 windows with the last one deciding passed
  the model test (135) and ``sram_load``, but in the lock checks nine 1.5 Mb/s
  carriers at 20 dB locked falsely under the flag, and noise-free bursts at
  +9 and +10 kHz restarted, four of them past block 30. The 36-symbol windows
  let a right timing show through a frequency that still swings by 10 kHz.
- A search starting 144 symbols later at 0.5 Mb/s. The flag then comes after
  block 14, too late for the model test's 1,000 checked bits, and the random
  starts fell to 0 of 80.
- Seeding the integrator at the hand-over from the differential loop's
  steps. In three noise-free 0.5 Mb/s bursts at 765 to 962 ppm the sum over
  the last 40 symbols came to 0.6 to 7 times the drift, because most closes
  step nothing and some carry the walk's leftover offset.

Results
-------

``make model-test``, ``make unit-multih-correlative-engine``, the four cases
with ``tb/top/run_case.sh ... verilator`` on the chain model,
``runs/ber/multih_correlative_checks.sh`` and
``runs/ber/multih_detector_acquisition.sh`` at 376a293 (before) and 1c2fb25,
and the engine alone on two seeds at 1c2fb25. The error rate with the loops
is the tracking rows of ``runs/ber/multih_detector_run.sh`` (10^7 bits a
point, 3 threads), run for both classes into the build folder, because the
committed ``runs/ber/multih_detector.txt`` comes from an older class
(3e59881).
Some lines::

    135 passed, 26 failed
    pass  1.0 Mb/s 500 to 1000 ppm no noise: bursts within the flag limits           16           16
    restart seed 3: 110945 passed, 0 failed
    pass the engine bench fails on a close module without the restart after closes of poor quality: ... count of failed tests 65 past its restart limit
    multih_clean: 2635 passed, 3 failed
    960 runs, 39 failed
    960 runs, 492 failed

==========================================  ========================  ==========================
Check                                       376a293                   1c2fb25
==========================================  ========================  ==========================
model test                                  132 of 161                135 of 161, the three
                                                                      1.0 Mb/s 500 to 1,000 ppm
                                                                      checks added
engine bench                                every case equal          every case equal, every
                                                                      planted fault caught
``multih_clean``                            2 fail: channel 2 8 bits  3 fail: three stamps of
                                            late, one stamp           channel 2 before its
                                                                      acquisition
``multih_ppm``                              14 of 6,316 fail          15 of 6,318 fail
``sram_load``                               channel 28 not found      the same
``stamps``                                  1 fails (SOQPSK-TG)       the same
lock checks, transmitted                    39 of 960, 15 at block    39 of 960, 13 at block 38
                                            38 or later               or later
lock checks, arrival at 30 dB               7 of 480                  12 of 480
lock checks, every other check              as committed              the same counts
detector acquisition with noise             as committed              one bit count moved, no
                                                                      error count
error rate with the loops from lock,        376a293's class           the same bits and errors at
8 to 12 dB, 1.5 and 0.5 Mb/s                                          every point
close module, LUT equivalents               4,258                     4,314
engine alone, MHz (seeds 1 and 2)           75.66, 76.69 (e0444b2)    74.88, 75.10
==========================================  ========================  ==========================

The engine alone (``SEEDS="1 2" sh tb/unit/multih_correlative/engine_timing.sh``)
has its worst path from the ring's stage 2 to stage 3 on both seeds, as
before, and none through the close module. After the merge with main's area
reductions (84628d2) the close module takes 4,139 LUT equivalents against
main's 4,080.

What failed or was not run
--------------------------

The arrival check's 30 dB bursts at 0.5 Mb/s lost five. The earlier restart
moves the second search against the data, and in one of them (seed 56,
-10 kHz, 1.2 ms of noise ahead) a restart 5 symbols sooner made the second
search pick a wrong timing where it had picked the right one. The new
misses of ``multih_clean`` and ``multih_ppm`` are stamps of packets sent
before acquisition with NOLOCK set, which the checker places in the
transmitted bits (``multih_clean`` packets 21 and 24 from the second search,
353 ns early and 847 ns late), and one stamp among ``multih_ppm`` channel 9's
first flagged records (194 ns), which now comes before block 40 and meets
the 0.5 Mb/s hold after the hand-over. Channel 14 of ``multih_ppm`` now has
no packet in the transmitted bits either. The 0.5 Mb/s first search, the
0.5 Mb/s stamps after the hand-over and the 1.5 Mb/s walk at high bit-clock
errors stay as they were.

After the merge with main (e43f248) the model test, the engine, ring and
trellis benches and ``make tb-cases TB_JOBS=2`` (18.1 min) were run. Every
case fails and passes as listed, and every packet equals the chain model
(``doc/verification.rst``).

Not run: ``make tb-coverage``, the four-state run, the netlist smoke case,
the engine alone on seeds 3 and 4 and after the merge, whole-design
synthesis, and the error-rate curves of ``runs/ber`` other than the two
scripts above.
