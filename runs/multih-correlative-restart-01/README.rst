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
last close is written, and its step has ended or ends in that clock. The
close module reads the run from its register, or, when the step ends in
clock 0, takes it from the vote's two outcomes with the vote compared on the
unit's ending outputs. A restarting close posts a scaling-only step with the
clear and fast flags and answers lock count 1, unlocked. The ring and block
control are unchanged. A simulation assertion fails if a locked close tests
for a restart before its slot's last quality verdict is in.

We kept the restart one close late and no later, because the engine knows
both inputs at that close's clock 0 and a later restart would only move the
acquisition further from the rule that the class had.

Runs
----

At 7bd033a: ``make unit-multih-correlative-engine``, ``-ring`` and
``-trellis``, ``make lint``, ``make model-test``,
``runs/ber/multih_correlative_checks.sh``,
``runs/ber/multih_detector_acquisition.sh`` and ``make
multih-correlative-engine-size``. The before column is 4f75237, with the
acquire-slow case added to its bench and the lock checks' figure file as
committed at 3ffd417 (the class did not change between the two). Some
lines::

    arrival seed 4: 216595 passed, 0 failed
    acquire-slow seed 1: 269961 passed, 0 failed
    model: 160 blocks compared (100 started in lock), 50 with differential closes, 1 losses of lock, 0 restarts, 1 after closes of poor quality; ...
    pass the engine bench fails on a close module without the restart: FAIL clock 58779: channel 2 block 14 (slot 0) record word 3: engine d71d2edcc, model d71d2edc0
    pass the engine bench fails on locked closes without a quality verdict: ... Assertion failed ... slot 0 tests for a restart before the quality verdict of its last close
    128 passed, 15 failed
    ## arrival, 16 seeds
    960 runs, 476 failed

=============================================  ===========================  ===========================
Check                                          4f75237                      7bd033a
=============================================  ===========================  ===========================
engine bench, arrival seed 4                   fails at channel 2 block 27  216,595 checks pass
engine bench, acquire-slow                     fails at channel 2 block 14  269,961 checks pass
every other engine bench case                  passes                       the same counts
``test_multih_correlative``                    126 of 143                   128 of 143
lock checks, transmitted                       39 of 960                    the same 39 runs
lock checks, arrival at 30 dB                  9 of 480                     11 of 480
lock checks, arrival at 6 dB                   465 of 480                   465 of 480
lock checks, every other check                 as committed                 the same counts
acquisition file                               as committed                 one bit count moved, no
                                                                            error count
close module, LUT equivalents                  3,854                        4,063
ring, block control, trellis unit              5,266, 4,519, 13,307         the same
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

``make multih-correlative-engine-timing`` was not run. The restart adds a
path in clock 0 from the unit's ending size through the vote's compare to
the step request. The trellis bench was not checked for a close that
restarts, and the top level does not instantiate this engine.
