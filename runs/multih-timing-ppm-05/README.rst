Multi-h refinement after a failed check of the landing
======================================================

We built the refinement of ``runs/multih-timing-ppm-04`` in its checked form,
in the class and the close module. A clean carrier at scale 3 or 4 counts the
unconfirmed differential closes from 12 after the search end to the end of
that window (24 closes at 1.5 Mb/s). With six or more it walks two sixths
back, tries the five timings around the one the loop left in windows of 18
symbols, walks to the best and goes on from the check's end. The refinement
runs in lock counts from 0x3F00, so a carrier that passes the check keeps
its schedule. In the throw-away copy of the last record ``multih_ppm``
channel 15 still flagged from record 29. We traced channels 15 and 18 and
the other cases that changed in the chain model, with a throw-away copy of
the class (not committed) that printed every close's instant, the frequency
word and the windows. The instants were set against the case's pin times
and calibrated on the channel's own lock.

Cause
-----

The refinement's windows ran the differential frequency loop at the
search's gain. At the wrong timings among the five it pushed the frequency
away. In ``clock_loss_long`` channel 0 (no bit-clock error) the frequency was
8 kHz off at the check's end and 17 to 29 kHz off over the windows, and from
there the loop walked the timing 0.4 symbol off again, so the channel locked
wrongly and never set its flag in its burst. The check's own 24 closes have
the same effect after a bad landing. In ``multih_ppm`` channel 15's first
search picks a timing 0.27 symbol off with the frequency 4 to 7 kHz off, and
by the check's end the loop has taken the frequency 23 kHz off. No window of
the refinement decides there, the lock is wrong, and the second search
lands 0.07 symbol off and passes the check::

    n   600 lk 0 c 1 g 0 walk  0 slip -0.176 f   16050   (channel 15, first search)
        n 611 check 11
        n 16181 hyp 8 res 12273 sum -271 t 0.218        (right timing, 21 kHz off)
        n 16199 hyp 9 res 11344 sum -43 t 0.145         (picked)
        n 611 check 0                                   (second search)
    n   720 lk 1 c 0 g 0 walk  0 slip -0.007 f     941

Fix
---

The refinement's frequency loop runs at half the search's gain, the code of
the gear-down stretch, which its lock counts lie past in the close module.
Held still instead, the frequency kept what the check's loops had done, and
one burst of the lock checks (1.5 Mb/s, +2.3 kHz, 200 LSB, seed 1) refined
29 kHz off, picked a timing two sixths off and flagged a record with 4 wrong
bits. At half the gain it flags in block 18 without a wrong bit, and
``clock_loss_long`` channel 0 flags from record 15. No bar on the best
window's residual separated that burst from two model-test bursts whose
pick was right. The forms tried in the chain model on the stimulus of every
top-level case (first record of four flagged in a row):

=============================================  ==========  ==========  ===============
Form                                           ``multih_   ``multih_   ``clock_loss_
                                               ppm`` 15    ppm`` 18    long`` 0
=============================================  ==========  ==========  ===============
no refinement (8aae424)                        38          38          14
search's gain (the last record's copy)         29          15          never
frequency held                                 29          15          15
half the search's gain (as built)              27          15          15
18 closes, four unconfirmed, search's gain     15          15          never
18 closes, four unconfirmed, held              29          29          15
frequency held in the check and refinement     15          15          15
=============================================  ==========  ==========  ===============

Holding the frequency in the check as well mends channel 15, but the check
runs on every clean 1.5 Mb/s carrier, and it changed records of 25 cases,
``lock``, ``image_single``, ``full_load_short`` and ``stamps`` among them,
so it was not built. The 18-close check was not tried at half the gain.

In the close module the check and the jump follow the search position,
which counts on past the search end (window 12 from place 12, then window
13's first close with a walk left). The lock counts from 0x3F00 are told by
their top six bits, and a load there divides the count's low byte by the
search's window. The check counts with the unheld charge on the search's
residual and clears it at its last close, which sets the walk to 10 when six
or more were unconfirmed.

Results
-------

``make model-test``, the lock checks (``runs/ber/multih_correlative_checks.sh``),
``make unit-multih-correlative-engine``, the close module alone
(``synth_ecp5 -nowidelut``, as ``make multih-correlative-engine-size`` runs
it), ``tb/unit/multih_correlative/engine_timing.sh`` on seed 1 and ``make
tb-cases TB_JOBS=3``, all at 1994a10. A throw-away harness (not committed) ran 3,000
noise-free 1.5 Mb/s bursts within 10 kHz from random starts, 482 LSB, 44
blocks, with the flag by block 30 and kept from block 40. Some lines::

    138 passed, 23 failed
    pass  1.5 Mb/s 500 to 1000 ppm no noise: bursts within the flag limits           16           16
    refine seed 1: 204755 passed, 0 failed
    blocks ending in the refinement 6, loaded in it 6
    pass the engine bench fails on the refinement's frequency loop at the search's gain: FAIL clock ...
    known multih_ppm: 7195 passed, 14 failed
    FAIL sram_load: 16492 passed, 0 failed          (a known miss that passes)
    FAIL engine seed 1: 96.80 MHz (target 100 MHz),          TRELLIS_COMB:   26271/  83640    31%

=============================================  =====================  =====================
Check                                          8aae424                as built
=============================================  =====================  =====================
model test                                     135 of 161             138 of 161
1.5 Mb/s 500 to 1,000 ppm, flag limits         13 of 16               16 of 16
3,000 bursts, +-1,000 ppm, outside the limits  299                    35
3,000 bursts, no bit-clock error, outside      2                      6
lock checks                                    ef26b72's file         the same failed runs
engine bench                                   every case equal, 23   every case equal,
                                               planted faults         refine case, 26 caught
``multih_ppm``                                 7,092 passed, 17       7,195 passed, 14
                                               failed                 failed
``sram_load``                                  16,480 passed, 1       16,492 passed, 0
                                               failed                 failed
``clock_loss_long``                            3,977 passed, 2        3,973 passed, 2
``resets``, ``resets_dsp``                     4,544 and 3,006, pass  4,539 and 3,003, pass
other cases                                    as listed              the same counts
close module alone, LUT equivalents            4,277                  4,399
engine alone, LUT equivalents                  23,490 (262f4bb)       23,625
engine alone, seed 1                           85.59 MHz (262f4bb)    96.80 MHz
=============================================  =====================  =====================

Seed 1 moves by several MHz with placement alone (known issue 3 of the
README), so its figure shows only that the refinement did not put its logic
on the worst path, which runs from clock 1's held quadrature through the
timing product to the errors of clock 2 (3.10 ns logic, 7.23 ns routing).

The harness's bursts are its own draws, so its 299 stand beside the last
record's 267. Of the 3,000 within 1,000 ppm 1,307 end a block in the
refinement, and 232 without a bit-clock error. ``multih_ppm`` channels 15
and 18 now meet every check (15 from record 27, 18 from record 15), and its
14 misses are those of the 0.5 Mb/s channels 2, 9 and 14. ``sram_load``
channel 28 flags from record 17 after a refinement and is found, so the case
passes and leaves the known misses. The cases' before column is the
verification page's, at 0c29b60 and 2302377.

After the merge with main
-------------------------

Main then brought the class of 8e6e745, whose differential trellis scales
the 11-bit normalization, and its own close module changes. The merge
(class and close module of both) was checked against main's class alone:

=============================================  =====================  =====================
Check                                          main (8e6e745 class)   merge
=============================================  =====================  =====================
model test                                     141 of 161             144 of 161
3,000 bursts, +-1,000 ppm, outside the limits  289                    38
3,000 bursts, no bit-clock error, outside      4                      8
lock checks, failed runs                       main's class           the same, but one
                                                                      30 dB arrival burst
engine bench                                   every case equal       every case equal,
                                                                      refine case, 26 caught
=============================================  =====================  =====================

The lock checks' counts are equal, but in the arrival check the 1.5 Mb/s
burst at +2.3 kHz, 0.3 ms lead, 30 dB, seed 54 now first flags in block 43
after its carrier, while the -10 kHz burst of the same seed that main's
class flags in block 40 passes. That burst was not traced. The chain model
on the stimulus of every top-level case changes records in seven cases
against main's class (first record of four flagged in a row):
``multih_ppm`` channel 15 from never to 15 and channel 18 from 28 to 15,
``clock_loss_long`` channel 0 from never to 15, ``clock_loss`` channel 16
from 15 to 24, ``multih_offset`` channel 3 from 13 to 15, ``resets``
channel 29 from 24 to 26, and the short bursts of ``resets_dsp`` and
``resets_dsp_loss`` channel 29. ``make tb-cases TB_JOBS=3`` on the merge
ran every case as listed: ``multih_ppm`` 7,292 passed and 4 failed (7,151
and 13 on main, channels 15 and 18 now meeting every check),
``clock_loss_long`` 3,973 and 2 (3,958 and 3, channel 0 has its compared
packets again), ``clock_loss`` 11,522 and 1 (11,515 and 1),
``multih_offset`` 6,166 and 8 (6,175 and 8), ``resets`` 4,538 and
``resets_dsp`` 3,004 passing (4,543 and 3,007), and every other case with
main's counts, ``full_load_short``, ``lock``, ``image_single`` and
``stamps`` among them. The close module alone takes 4,387 LUT equivalents on
the merge against 4,251 for main's (3,015 LUT4 and 590 CCU2C against 2,903
and 578). The engine alone was not placed and routed on the merge. The committed lock-check file is still
ef26b72's, whose class main has since changed, so it is regenerated here
on the merge.

What is open
------------

Without a bit-clock error 6 of the 3,000 bursts miss the flag limits
against 2, and the checked refinement hands 232 of them over 108 symbols
later. With 1994a10's own class channel 15 of ``multih_ppm`` acquired only
after a restart, because the check's loops take a bad landing's frequency
far off before the refinement; the check does not guard against that. The
30 dB arrival burst above was not traced. The engine grew by 135 LUT equivalents, 122 of them in the close module.
Seeds 2 to 4 of the engine alone were not run, and neither the whole
design's synthesis and pack, ``make tb-coverage``, the four-state run nor
the netlist smoke case was run.
