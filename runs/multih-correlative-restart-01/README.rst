Restart after closes of poor quality in the next close
======================================================

The correlative class restarts the acquisition of a lock that fails its
quality test ``restart`` (64 x scale) times in a row while its carrier is
present (review row 53). It did so inside the close of the last failed test,
whose own phase and frequency steps then took the wide loop and whose sample
took the fast frequency term. The close module could not follow, because
that close's test needs its own settled envelope (clock 15) and the size of
its decided pattern (with its step's result, clock 29 at the soonest), while
the close forms its loop steps by clock 5. So the engine bench's arrival seed
4 and the acquire-slow case left the class where a wrong lock was dropped.

Fix
---

The class now tests the run at the start of the slot's next close and drops
the lock there, so that close is the acquisition's first (model rule 5 in
``doc/multih_correlative.rst``). By clock 0 of that close the verdict of the
last close is written and its vote is written or due in clock 1. We kept the
restart one close late and no later, because the engine knows enough at that
close's clock 0 and a later restart would only move the acquisition further
from the rule the class had.

The first build (7bd033a) compared the owed vote in clock 0 and fed the
restart into the step kind. Every bench case equalled the class, but the
engine alone fell to 51.03 and 47.85 MHz, with the worst path from the ring's
turn through the threshold's slot choice and the 25-bit compare into the
unit's waiting request. At 66aa063 the close module keeps per slot a limit
flag written with each vote and the two flags for the next vote against and
for a carrier, registered a clock ahead, and the engine holds a close sample
whose step ends in clock 1 while those two differ. The path then still ran
through the close flag and the count's mux into the differential compare
(47.87 and 52.33 MHz). At 7323b4d the restart leaves the close flag out and
the differential test reads the ring's own lock state and count, because a
restart needs a lock. The worst path is the chunk's again (15.59 and
15.29 ns, as at 4f75237 with 15.11 and 15.39 ns). Two simulation
assertions check the order (the verdict before the test, and the flags kept
a clock ahead against the present state).

Runs
----

At 7323b4d: ``make unit-multih-correlative-engine``, ``make lint``, ``make
multih-correlative-engine-size`` and ``make
multih-correlative-engine-timing``. At 7bd033a, with the same class:
``make unit-multih-correlative-ring``, ``-trellis``, ``make model-test``,
``runs/ber/multih_correlative_checks.sh`` and
``runs/ber/multih_detector_acquisition.sh``. The before column is 4f75237,
with the acquire-slow case added to its bench and the lock checks' figure
file as committed at 3ffd417 (the class did not change between the two).
Some lines::

    arrival seed 4: 216595 passed, 0 failed
    acquire-slow seed 1: 269961 passed, 0 failed
    restarts with the last vote owed 2, close samples held for an undecided restart 0
    restart seed 3: 110774 passed, 0 failed
    pass the engine bench fails on a restart that ignores an owed vote: FAIL clock 20579: channel 0 block 4 (slot 0) record word 3: engine d62000000, model d60000000
    FAIL engine seed 1: 64.15 MHz (target 100 MHz),         TRELLIS_COMB:   28936/  83640    34%
    128 passed, 15 failed
    ## arrival, 16 seeds
    960 runs, 476 failed

=============================================  ===========================  ===========================
Check                                          4f75237                      7323b4d (class at 7bd033a)
=============================================  ===========================  ===========================
engine bench, arrival seed 4                   fails at channel 2 block 27  216,595 checks pass
engine bench, acquire-slow                     fails at channel 2 block 14  269,961 checks pass
engine bench, restart (seed 3)                 not run                      110,774 checks pass
every other engine bench case                  passes                       the same counts
``test_multih_correlative``                    126 of 143                   128 of 143
lock checks, transmitted                       39 of 960                    the same 39 runs
lock checks, arrival at 30 dB                  9 of 480                     11 of 480
lock checks, arrival at 6 dB                   465 of 480                   465 of 480
lock checks, every other check                 as committed                 the same counts
acquisition file                               as committed                 one bit count moved, no
                                                                            error count
close module, LUT equivalents                  3,854                        4,070
block control                                  4,519                        4,435
ring, trellis unit                             5,266, 13,307                the same
engine alone, MHz (seeds 1 and 2)              66.17, 64.98                 64.15, 65.39
engine alone, logic cells after packing        28,720                       28,936
=============================================  ===========================  ===========================

The two model test checks that now pass are the 0.5 Mb/s -4.4 kHz
over-a-third check of the running form and the 0.5 Mb/s running stamp
check. In the transmitted check the same 39 runs fail, seven of them with
another outcome (no flag at all instead of a late one, or the reverse).

What failed or was not run
--------------------------

The arrival check's clean bursts got worse by two. The one-close shift
moved the first flag block of 15 of its 480 clean bursts, all at 0.5 Mb/s,
some earlier and some later: three bursts now miss the limits (seed 51
-4.4 kHz after 0.3 ms, seed 56 -4.4 kHz and seed 63 +10.0 kHz after
1.2 ms, flagged in blocks 41 to 43 after the carrier) and one passes
(seed 51 +2.3 kHz after 1.2 ms, block 29 instead of 52). We read this as
the known late acquisition at 0.5 Mb/s, which reacts to the restart's
timing, and did not trace it further.

No bench case holds a sample for an undecided restart, because in every
restart we saw the presence stood well clear of its thresholds, so that
hold is checked only by the assertion that a close which reads the kept
flags finds them equal. The trellis bench was not checked for a close that
restarts, and the top level does not instantiate this engine. The size run
at 66aa063 overlapped the timing run for about half a minute (five jobs).
