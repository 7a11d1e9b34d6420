Lock flag on noise alone and on a false lock
============================================

With no carrier and noise of 16 to 22 LSB rms a rail, as in the top-level
cases, the correlative class set its lock flag in about half to two thirds
of all blocks at 0.78 to 1.5 Mb/s, so its records carried random bits
flagged as good. We found the cause in the presence vote and mended it there.
The second fault, flagged records with more than a third of their bits wrong
at 6 dB, is now a failing check, but it is not mended.

Cause
-----

The sample power P follows ``|I| + |Q|`` with
``P += (sum - P) >> 5``. The shift truncates, so P settles about 15.5 below
the mean at every level. With noise of 15.6 LSB rms a rail (a 482 LSB carrier's
noise at 30 dB and 1.5 Mb/s) P read 10.0 against a mean of 24.9, and at
48.6 LSB it read 61.5 against 77.5. The presence vote compares the decided
correlation with P, so at low levels the bar fell to less than half its
value and noise passed it in most symbols. Presence stayed between 150 and
240 (it sets at 160). The quality test did not stop it either. On noise the spread is a
third of the envelope, which widens the bar past every miss share (miss 134
to 193 of 256 against a hold bar near 224). The envelope and spread are
biased low by the same kind of truncation. That moves the noise class but not
the flag, so they were left as they are. The floor is no noise reference
either, because a channel that starts on noise sets it to the noise's own
envelope.

The means over blocks 40 to 99 of a 1.5 Mb/s burst (lock checks' trace,
seed 3 for the noise, arrival seed 51 for the carrier) show it. The noise is
that of a 482 LSB carrier at 30 dB (15.6 LSB rms a rail), and the carrier is
482 LSB at 6 dB and 10 kHz.

==================  ===============  ===============  ===============
Mean                Noise, before    Noise, after     6 dB, after
==================  ===============  ===============  ===============
Envelope            11.3             11.5             529
Spread              2.9              3.2              177
Floor               11.2             11.4             525
Power P             10.4             10.4             685
Miss (of 256)       167              170              106
Presence            190              29               175
Main trellis on     60 of 60         60 of 60         60 of 60
==================  ===============  ===============  ===============

On noise the class still hands over to the main trellis, but its flag stays
clear because ``present`` never sets, and ``poor`` only counts while a
carrier is present, so that lock is kept until a carrier's arrival or the
drift test starts the acquisition again. The 6 dB burst in the table is one of
the false locks described below (23 kHz off).

Fix
---

The vote takes ``P + 16`` in place of P. At a loud level that raises the bar
by 0.2 to 2.7%, and no other model test line or lock check changed. Noise of
2 to 50 LSB rms a rail now keeps the mean of presence below 40 at every rate.

Runs
----

``runs/ber/multih_correlative_checks.sh`` and
``runs/ber/multih_detector_acquisition.sh`` at 3ffd417,
``model/tests/test_multih_correlative.cpp``, the ring bench (seeds 1 to 8)
and the engine bench's cases, the last both with the close module as it is
and with a copy whose ``power_memory`` write adds 16. The before columns are
the class at 359c121 with the new checks. The noise check gains a quiet row
(a 482 LSB carrier's noise at 30 dB, 16, 19, 22 and 27 LSB rms at 1.5, 1.0,
0.78 and 0.5 Mb/s). The six and arrival checks now fail a burst on a
flagged record with more than a third of its bits wrong, and the model
test's 6 dB runs gain the same check. Some lines::

    FAIL  noise 1.50  16 LSB rms seed 61: flagged blocks 676 of 1000     (before)
    ## noise, 16 seeds
    128 runs, 0 failed
    FAIL  6 dB 1.5 seed 71: first flag block  27, clear blocks after 40: 0, flagged records over a third wrong 23
    FAIL  1.5 Mb/s 6 dB: bursts with a flagged record over a third wrong           15            0

==============================================  ==================  ==================
Check                                           Before              After
==============================================  ==================  ==================
Noise alone, quiet, flagged blocks of 1,000     622 to 686 (1.5),   0 in all 64
                                                634 to 669 (1.0),
                                                480 to 525 (0.78),
                                                4 to 29 (0.5)
Noise alone, loud (the old rows)                0 of 64             0 of 64
Arrival, 30 dB, failing bursts                  19 of 480           9 of 480
Arrival, flagged before the carrier             10                  0
Arrival, 6 dB, failing bursts                   465 of 480          465 of 480
Six, bursts with a false lock under the flag    32 of 32            32 of 32
Between, transmitted, fade, stop, ramp, ber,    as committed        the same lines
stamps
Acquisition with offsets                        as committed        the same lines
``test_multih_correlative``                     122 of 143          126 of 143
Engine bench with the close module as it is     not run             directed, search,
                                                                    stress 2, 4, 5,
                                                                    arrival, throughput
                                                                    differ in word 126
Engine bench with the vote's power + 16         not run             equal, except the
                                                                    listed arrival 4 and
                                                                    throughput misses
Ring bench, seeds 1 to 8                        not run             equal
==============================================  ==================  ==================

The model test's 143 checks are the earlier 137, four quiet noise rows and
the two 6 dB false-lock counts. Before the fix the quiet rows fail (650, 647,
516 and 9 of 1,000 blocks), so each new check has been seen to fail on a bad
class. The earlier 137 lines are unchanged, values included.

What the close module must follow
---------------------------------

In ``rtl/multih_correlative/multih_correlative_close.sv`` the write
``power_memory[first.slot] <= first.power;`` becomes
``first.power + 20'd16``. ``power_memory`` feeds only the vote
(``vote_difference`` and ``vote_level``), so both sides of the compare
follow. P stays below 2^17, so the 20 bits do not overflow. The sum costs
one 20-bit adder. It needs no multiplier and no context bit, because P is
stored unchanged in word 39. The comment above the vote then reads
``power + 16`` in place of power. The ring and the trellis unit do not
change.

Not mended or not run
---------------------

- At 6 dB the flag is set on a false lock in nearly every burst. All 32
  plain bursts of the six check, 463 of the 480 arrival bursts and 31 of the
  model test's 32 have flagged records over a third wrong. Traces of the six
  check show locks 7 kHz and 0.64 symbol off (0.5 Mb/s, seed 72) and 38 kHz
  off with a drifting timing (1.5 Mb/s, seed 71). Started in lock at 6 dB,
  the class keeps 6.3 and 6.7% wrong bits over blocks 45 to 99 at 0.5 Mb/s
  (seeds 71 and 72) but 17, 26 and 30% at 1.5 Mb/s (seeds 71 to 73). The
  flag cannot tell these locks apart. Over blocks 45 to 99 the spread is 0.33
  of the envelope for both at 1.5 Mb/s (0.40 and 0.39 at 0.5 Mb/s), presence
  174 to 184 against 176 to 182, and the miss share 102 to 109 against 106 to
  107 of 256 (89 against 111 at 0.5 Mb/s, about 1.4 times the miss share's
  own scatter). A flag that cleared on them would fail the 6 dB limit of
  block 30, so both checks are listed as misses. A mend lies in the
  acquisition and tracking at 6 dB.
- The 16-state, power-of-two and 8-bit variants ran only the model test and
  the noise check with 4 seeds. In each, only the four quiet noise rows of
  the model test changed (from failing to passing), and the noise check went
  from 16 of 32 failing to none. Their other lock checks were not run.
- The RTL was not changed. The engine bench with the close module as it is
  fails against the class (listed in ``tests/known_failures.txt``). The
  changed copy was run only through the engine bench's cases, not through
  lint or synthesis.
- The older multi-h engine (``model/src/multih.cpp``) has a power of its
  own and was not looked at.
- The top level does not run this class, so nothing at the top was run.
