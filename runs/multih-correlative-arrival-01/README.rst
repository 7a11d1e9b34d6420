Carrier arrival after the channel starts
=========================================

A ground station enables a multi-h channel before the aircraft's carrier
comes up, as the top-level cases ``full_load`` and ``full_load_short`` do
(review row 62). The correlative class then started its acquisition on noise
and flagged the carrier late or on a false lock. We added an arrival check to
the lock checks, a restart at the carrier's arrival to the class, and the same
restart to the sample ring and the engine.

Cause
-----

The class judged the noise class once, at its search start, on the noise
alone, ran its search windows on noise and, if the carrier had not come by
then, handed over to a lock on noise. On noise the discriminator loop lets the
frequency word wander, so the search that finally saw the carrier started far
off. In the arrival check's burst at 1.5 Mb/s, 30 dB, +2.3 kHz and seed 51
(1.2 ms of noise, carrier from block 14) the word went from -66 to +32 kHz
during the noise, the class judged the noise very noisy in block 2, handed
over in block 25 after a search that had seen the carrier only in its last
windows, lost that lock in block 33 and flagged from block 46, 32 blocks
after the carrier. At 14 and 20 dB most bursts with 1.2 ms of noise ahead
ended in a false lock that the quality test let keep its flag.

Fix
---

The class keeps a floor (word 39 bits 35:20): the envelope at the end of the
fast settle, then followed by 1/1024 a symbol with a rise of at least one LSB.
From the close after that point, an envelope above four times the floor drops
the lock through the same path as the drift test, in acquisition and in lock,
and sets the frequency word to zero. Once the noise was judged very noisy, an
envelope above 1.5 times the floor whose spread is below three quarters of the
very noisy bar does the same during acquisition. A restart clears the
differential trellis as a fresh start does. The tests take the envelope,
spread and floor as they stood before the sample, because the ring settles a
close's envelope and spread in the slot's next turn, and a floor of zero (a
start in lock) is not tested. A 6 dB carrier lifts the envelope only 1.3 to
1.7 times and keeps a very noisy spread, so it keeps the acquisition that is
running, which its 25.8-block schedule needs to flag by block 30.

The ring keeps the floor per slot and makes both tests in clock 6 beside the
drift test, with shifts and compares only. The second test reuses the noise
judgment's spread product of clock 4. The engine loads and stores word 39
whole. The engine bench's new arrival case found two faults at the hand-over
that no case had reached: the first main close after a hand-over confirmed
the unit's held values of the last differential step, and a hand-over in a
block's last close stored them as valid. Both are mended (8ac93c3).

Attempts
--------

On the arrival check (30 dB and 6 dB carriers) and, for the last three
rows, on the between check.

=========================================================  ============
Rule                                                       Failing
=========================================================  ============
Class before the change, 16 seeds                          237 of 960
Envelope above 1.5 times the floor set at the noise        47 of 240
judgment, 4 seeds (6 dB carriers restarted late)
Twice the floor, 8 seeds                                   81 of 480
Three times, 8 seeds                                       31 of 480
Four times, 8 seeds                                        26 of 480
Four times and the frequency word cleared, 8 seeds         19 of 480
Floor set at the end of the fast settle, 16 seeds          33 of 960
Floor followed and tested in lock too, 16 seeds            26 of 960
Restart clears the differential trellis (8ac93c3)          24 of 960
Between check, 14 and 20 dB, 16 seeds: before the change   444 of 960
Between check with the envelope test alone (8ac93c3)       358 of 960
Between check with the spread test added (cc81317)         33 of 960
=========================================================  ============

At two and three times the floor a 6 dB carrier at 1.0 and 1.5 Mb/s, which
lifts the envelope 1.5 and 1.7 times, crossed the bar late on a peak and lost
its start. Floors set at the noise judgment missed carriers that came while
the search waited on the offset level the noise had left. A spread test alone
(below 5/8 or 9/16 of the very noisy bar, without the rise) restarted plain
14 dB starts that had been judged very noisy: the 14 dB BER check failed 6 and
3 of 32 (2 before) and the fade check 6 and 1 of 128 (none before), so the
rise of 1.5 times was added. With the rise, 3/4 of the bar leaves every other
lock check unchanged line for line.

Runs
----

``runs/ber/multih_correlative_checks.sh`` (with the new ``arrival`` and
``between`` checks), ``runs/ber/multih_detector_acquisition.sh``,
``model/tests/test_multih_correlative.cpp``, ``make
unit-multih-correlative-ring``, ``-trellis`` and ``-engine``, ``make lint``
and ``make multih-correlative-engine-size``, all at cc81317. The before
columns are the class at ab0ab02 with the new checks. Some lines::

    ## arrival, 16 seeds
    FAIL  arrival 0.5 lead 0.3 ms  6 dB  -4.4 kHz seed 55: first flag block  33 after the carrier, ...
    960 runs, 24 failed
    ## between, 16 seeds
    960 runs, 33 failed
    arrival seed 5: 407689 passed, 0 failed
    ring seed 8: 2154684 passed, 0 failed

=================================================  ==============  ==============
Check                                              Before          After
=================================================  ==============  ==============
Arrival, 30 dB, 0.3 / 1.2 ms, 0.5 Mb/s             60, 48          3, 6
Arrival, 30 dB, 0.3 / 1.2 ms, 1.0 Mb/s             34, 18          0, 0
Arrival, 30 dB, 0.3 / 1.2 ms, 1.5 Mb/s             39, 33          0, 10
Arrival, 6 dB, every rate and lead                 5 of 480        5 of 480
Flag on noise before the carrier (arrival)         10              10
Between, 14 and 20 dB, false lock under the flag   444 of 960      33 of 960
``test_multih_correlative``                        122 of 137      the same lines
Other lock checks (transmitted to stamps)          39, 2 misses    the same lines
Acquisition with offsets, 0.5 Mb/s, 12 dB          55 of 96        52 of 93
Acquisition, every other row                       as committed    the same
=================================================  ==============  ==============

Each of the 12 groups of the arrival check has 80 bursts. The ten bursts at
1.5 Mb/s after 1.2 ms that still fail are seeds 53 and 60, whose noise alone
already sets the flag before the carrier (below). The 6 dB misses are one seed
at 0.5 Mb/s after 0.3 ms that flags in block 33, before and after. The
carriers between flag after the noisy schedule, at a median of block 37 to 40
after the carrier, where they used to flag earlier on a false lock.

The engine against the class (every record and context word): directed
104,016 checks, stress seeds 1 to 5 62,216 to 94,507, search 22,074, acquire
146,979, arrival seeds 1 to 3, 5 and 6 233,377 to 408,277, all equal. Arrival
seed 4 differs from channel 2 block 27, where the class drops a false lock
after restart closes of poor quality, which the close module lacks (row 53,
listed). The ring equals the class in seeds 1 to 8, 7 and 8 being the arrival
runs at 25 and 14 dB with one restart in every slot. Copies of the RTL fail
the benches as they should: a ring that keeps its frequency word at an
arrival, a ring without the spread test, and a close module and block end
without the two hand-over mends.

The engine's size by part (``make multih-correlative-engine-size``, Yosys
``synth_ecp5 -nowidelut``, the parts run one after another) grows by 350 LUT
equivalents, almost all in the ring's floor and its two compares. Multipliers
and EBR do not change.

============  ====================  ====================
Part          ab0ab02               cc81317
============  ====================  ====================
Ring          4,918 (20 MULT)       5,266 (20 MULT)
Close         3,188                 3,174
Trellis unit  13,297                13,297
Control       3,395                 3,411
Total         24,798, 44 MULT,      25,148, 44 MULT,
              40 EBR                40 EBR
============  ====================  ====================

Not checked or still failing
----------------------------

- Noise alone at a low level sets the flag, with or without the change. With
  no carrier and noise of 16, 19 and 27 LSB rms a rail (30 dB below a
  482 LSB carrier's level), 254 and 263 of 400 blocks were flagged at
  1.5 Mb/s, 235 and 250 at 1.0 Mb/s and 7 and 7 at 0.5 Mb/s; at 49 LSB none.
  The decided correlation per sample against the power rises at low levels
  (the amplitude to power ratio is 3.6 at 16 LSB against 2.4 at 49 LSB,
  1.5 Mb/s), which
  points to the truncation of the derotation and correlator products; that
  was not traced. The noise check of the lock checks uses a loud level and
  does not see it.
- At 6 dB, 463 of the arrival check's 480 bursts show a flagged record with
  more than a third of its bits wrong, before and after. Three plain 6 dB
  starts at 1.5 Mb/s traced the same way (28 to 34% wrong under the flag).
  The check counts these and does not fail on them.
- A carrier that arrives within the fast settle of an acquisition that began
  on noise is judged on a rising envelope and takes the noisy schedule: with
  0.1 ms of noise ahead 25 of 30 bursts at 0.5 Mb/s and 30 dB flag after
  block 30, before and after (probe with ``--leads``, not committed).
- A 6 dB carrier that arrives late in an acquisition on noise is not caught:
  with 2.0 ms of noise ahead, 16 of 30 bursts at 1.5 Mb/s miss block 30,
  before and after (same probe).
- Carriers between 6 and about 14 dB, and those at 0.5 Mb/s up to 20 dB that
  lift the envelope too little, keep the old behavior; 33 bursts of the
  between check keep a false lock under the flag.
- A fade longer than about a millisecond lowers the floor enough that the
  returning carrier restarts the acquisition; the fade check's 300 us fade is
  unchanged. Longer fades were not run.
- The tracking rows of ``runs/ber/multih_detector.txt`` were rerun in full
  with the envelope test alone, but not against a rerun of the class before
  and not with the final class, so the committed file (from 3e59881)
  stays. A start in lock has a zero floor and is not tested,
  and one point (0.5 Mb/s, 8 and 10 dB, 1.2 million bits) gave the same
  counts with the class before and after.
- Top-level ``full_load`` and ``full_load_short`` do not run this class or
  engine, so nothing at the top was run.
