Multi-h timing loop after the hand-over
=======================================

At 0.5 Mb/s a noise-free carrier with a bit-clock error of 500 to 1,000 ppm
stamped its first flagged records 181 to 285 ns off in ``multih_ppm`` and up
to 270 ns in the model test, against 167 ns. We traced it with throw-away
harnesses (not committed): one that printed the timing error against the
modulator's own symbol clock, the integrator in ppm and the lock count close
by close, a copy of the model test's bit-clock check that printed every
stamp past 150 ns and could run other seeds, and the chain model with a
per-block print of one channel's lock count, integrator and frequency word.

Cause
-----

The main trellis held the timing for 64 symbols after the hand-over with its
integrator at zero, so the timing moved by 64 times the rate error before the
loop acted, and the first flagged record (from H + 19 at the soonest) was
stamped in that stretch. The hand-over itself left little, 0.0065 symbol in
the burst below, where the hold then added 0.059::

    rel  +0 locked 1 slip +0.0065 integ     +0 ppm    (0.5 Mb/s, +925 ppm, dfa611b)
    rel +19 locked 1 slip +0.0240 integ     +0 ppm
    rel +64 locked 1 slip +0.0656 integ     +0 ppm
    rel +100 locked 1 slip +0.0490 integ  +509 ppm
    rel +150 locked 1 slip +0.0189 integ  +954 ppm

We looked at the three reasons for the hold. The phase loop settles within a
few symbols. Over 16 noise-free 0.5 Mb/s bursts the mean magnitude of the
held quadrature was 17.5 in the first 8 symbols after the hand-over and 11.5
to 15 until H + 64, and it fell to about 5 only once the timing loop ran, so
what stayed there was timing error. The survivor delay matters: a loop
started 12 symbols after the hand-over left one more 1.5 Mb/s bit-clock burst
unplaced and one more 0.5 Mb/s mid-block start without an aligned record,
where starts at 16 and 19 did not. The wrong-lock risk is what decided the
fix. With the loop started 19 symbols after the hand-over (e3394cb), a lock
that had handed over far off was steered before the quality test could judge
it::

    rel  +0 locked 1 slip +0.1110 integ     +0 ppm    (0.5 Mb/s, 0 ppm, seed 70562, e3394cb)
    rel +64 locked 1 slip +0.0534 integ   +639 ppm
    rel +150 locked 1 slip -0.0150 integ  +693 ppm
    rel +200 locked 1 slip -0.1172 integ +1336 ppm

That burst kept its flag over 156 wrong bits, where the 64-symbol hold left
the lock still and the quality test restarted it.

Fix
---

A clean carrier's timing loop now starts at the first close after its lock
has passed the quality test of the lock flag, and not before the first
settled decisions (H + 19). The test passes mostly 24 to 40 closes after the
hand-over in a right lock (100 noise-free bursts a rate, no bit-clock error).
Every other lock keeps the start at H + 64, so a wrong lock is held still
and restarts as before. In the close module the timing error's condition
reads the slot's ``good``, written in clock 15 of its last close, and compares
the lock count with a new plan constant ``settled_start``. The close module
alone (``synth_ecp5 -nowidelut``) went from 4,235 to 4,248 LUT equivalents
(2,875 to 2,872 LUT4, 584 to 592 CCU2C).

What we tried and dropped, each on the model test and the traces:

- The start at 19 symbols for every clean lock (e3394cb). It met more stamps
  (model test 137 of 161, 18 of 300 bursts at 0.5 Mb/s and 500 to 1,000 ppm
  with a stamp past 167 ns), but it steered wrong locks as above, and two
  arrival runs at 30 dB (0.5 Mb/s, -10 kHz, seeds 57 and 58) gained wrong
  flagged records.
- Lower codes in the first stretch (timing codes + 3 instead of + 6 until
  H + 64, both, the proportional one or the integral one alone, started at
  19 symbols). The 0.5 Mb/s stamps stayed at 170 to 270 ns, and the model
  test fell to 134, with the 1.0 Mb/s random starts, a 1.0 Mb/s bit-clock
  band or two 0.5 Mb/s start checks failing.
- The same start for a noisy carrier. One 6 dB burst at 1.5 Mb/s then locked
  falsely under the flag.

Results
-------

``make model-test`` (the correlative detector's test), ``make
unit-multih-correlative-engine``, ``runs/ber/multih_correlative_checks.sh``
and ``runs/ber/multih_detector_acquisition.sh`` (into the build folder),
``multih_ppm`` and ``multih_clean`` with ``tb/top/run_case.sh ... verilator``
on the chain model, and the close module alone, at dfa611b (before), e3394cb
and ef26b72. The copy of the bit-clock check ran 300 more bursts a band
(seeds 60000 to 60299) and 1,000 for the wrong-bit count (seeds 70000 to
70999). Some lines::

    135 passed, 26 failed
    FAIL  0.5 Mb/s 500 to 1000 ppm no noise: worst first-bit stamp, ns (0 misses)      212.951          167
    ppm seed 1: 254075 passed, 0 failed
    pass the engine bench fails on a clean carrier's timing loop started without the quality test: FAIL clock 46379 ...
    multih_ppm: 6305 passed, 13 failed
    960 runs, 492 failed

==============================================  =================  =================  =================
Check                                           dfa611b            e3394cb (19)       ef26b72 (tested)
==============================================  =================  =================  =================
model test                                      135 of 161         137 of 161         135 of 161, the
                                                                                      same checks
0.5 Mb/s 500 to 1,000 ppm, worst stamp          270 ns             170 ns             213 ns
0.5 Mb/s 200 to 500 ppm, worst stamp            210 ns, 2 not      121 ns, 1 not      119 ns, 2 not
                                                placed             placed             placed
300 bursts, stamp past 167 ns: 0.5 Mb/s         21 and 222         6 and 18           4 and 48
200 to 500 and 500 to 1,000 ppm
300 bursts, stamp past 167 ns: 1.0 Mb/s and     13 and 3           0 and 0            0 and 1
1.5 Mb/s at 500 to 1,000 ppm
300 bursts a band, flag limits (nine bands)     run                within 3 either    equal in every
                                                                   way in every band  band
1,000 bursts at 0.5 Mb/s a band, 0, 200 to      none               one at 0 ppm       none
500 and 500 to 1,000 ppm: wrong flagged bits                       (156 bits)
lock checks                                     as committed       the same counts,   the same counts,
                                                                   arrival runs with  one between run
                                                                   wrong flagged      10 to 13 wrong
                                                                   records 4 to 6     records
detector acquisition with noise                 run                not run            identical
engine bench                                    every case equal   every case equal   every case equal
``multih_ppm``                                  15 of 6,318 fail   24 of 6,233 fail   13 of 6,318 fail
``multih_clean``                                3 fail             2 fail             3 fail, as before
close module, LUT equivalents                   4,235              not run            4,248
==============================================  =================  =================  =================

In ``multih_ppm`` channel 2 (0.5 Mb/s, -1,000 ppm) now misses two stamps
instead of three (packets 15 and 16, 221 and 185 ns early, were 221 and
285), and channel 9's packet 28 meets its stamp. The other misses are as at
dfa611b. At e3394cb channel 18 (1.5 Mb/s, +1,000 ppm) locked wrongly at
-1.1 kHz, as at dfa611b, but the early loop moved that lock's timing and
frequency word, and its second and third searches locked wrongly too, so
the channel never set its flag. Every packet of both cases equals the chain
model.

After the merge with main (f299f1a), whose close module makes the plan's
compares of clock 2 in clock 1, the early start is folded into that clock-1
register (``first.timing_due``), so the clock-2 condition of the timing error
is main's. On the merged head (77c1fae) the model test, the engine bench and
both cases give the figures above. The whole engine synthesizes to 14,748
LUT4, 3,322 CCU2C and 553 TRELLIS_DPR16X4 (23,604 LUT equivalents, main's
engine page gives 23,559 for its RTL) and reaches 93.08 and 91.72 MHz on
seeds 1 and 2 (``engine_timing.sh``, main's page 92.30 and 94.12). The worst
paths are the close module's search residual into its memory (seed 1,
10.74 ns) and the ring's stage 3 into its lock compare's carry chain
(seed 2, 10.90 ns), neither through the changed compare. Main's seed 2 had
its worst path on the close module's timing error from the clock-1
registers, which this change leaves as it was. After two more merges with
main (a676ced, the area round's last RTL, and 4579c11, more registers formed
ahead) the model test, the engine bench (every case equal, all 23 planted
faults caught) and both cases give the same figures. The engine alone was
not run again after those merges.

What failed or was not run
--------------------------

The 0.5 Mb/s stamp check at 500 to 1,000 ppm still fails. The flag is decided
at the block end, so the first flagged record can begin up to a block before
the test passed and the loop started, and the stamps scatter by up to about
105 ns there without a bit-clock error. Two of the 300 extra bursts (+686 and
+673 ppm) hand over 0.14 and 0.06 symbol off, pass the test only 76 and 36
symbols later and stamp their first records 677 and 368 ns off, before and
after alike. That hand-over error of the differential stage was not traced.
The bench plants no fault for the floor at H + 19 (not tried). In the lock
checks one 20 dB run of the between check reaches it: without the floor it
had 12 wrong flagged records instead of 13.

Not run: the tracking rows of ``runs/ber/multih_detector_run.sh`` (a context
started in lock is past H + 64, so the change cannot reach them), ``make
tb-cases`` beyond the two cases, ``make tb-coverage``, the four-state run,
whole-design synthesis, and the engine alone on seeds 3 and 4.
