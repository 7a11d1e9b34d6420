Multi-h search refinement for a 1.5 Mb/s bit-clock error
========================================================

A noise-free 1.5 Mb/s ARTM CPM carrier 840 ppm slow (channel 15 of
``multih_ppm``, 254 LSB, +1,089 Hz) set its lock flag only from record 38,
and two bursts of the model test at -748 and -960 ppm never held it. We
traced the class close by close with a throw-away harness (not committed)
that printed the timing error against the modulator's own symbol clock, the
search windows and the walk, and measured the differential loop's timing
error against a fixed timing error with a second one.

Cause
-----

At 1.5 Mb/s the search spans 432 symbols without a timing loop. The walk goes
back to the winner's timing, but the carrier's timing has moved by the rate
error times the time since the winner's window. In the -748 ppm burst window
1 wins at -0.13 symbol, the walk lands at -0.29 and the differential loop
takes the timing to -0.52 by the hand-over::

    blk  3 n   216 lk 0 walk  0 best  1 slip -0.130 ... win 1 res 1324     (1a1d7f2)
    blk  9 n   592 lk 0 walk  0 best  1 slip -0.292
    blk 11 n   720 lk 1 walk  0 best  1 slip -0.522

Over the searches of 200 bursts without a bit-clock error the share of
confirmed differential closes is 0.83 to 0.95 within 0.1 symbol of the right
timing and 0.39 to 0.50 beyond 0.2, and there the mean timing error is
positive at every timing (+275 to +1,703), so it does not point back. Timings
set 0.1 symbol off either way after the walk were pulled in, and so was 0.2
one way, while 0.2 the other way and 0.25 to 0.4 either way were not. The differential loop therefore reaches about 0.2 symbol, and a
landing error of drift plus up to a twelfth from the sixth-symbol grid passes
that from about 500 ppm when the winner's window is early.

Fix
---

A clean carrier at scale 3 and above now refines the search's pick
(272353f). The walk goes to two sixths before the winner, five windows of
6 s symbols (18 at 1.5 Mb/s) try the timings from two sixths before to two
sixths after it, and the walk after them goes to their least residual. They
count every close and take the search's mean share. The refinement spans 90
symbols, so the drift left at its end is at most 0.09 symbol at 1,000 ppm.
The stretch of the differential loop before the hand-over is 32 s instead of
48 s, so a clean 1.5 Mb/s carrier is handed over 60 symbols later than
before. Noisy carriers and scales 1 and 2 keep their schedule. In the
-748 ppm burst the first refinement window wins and the timing is 0.005
symbol off at the hand-over::

    blk  9 n   612 lk 0 walk  0 best  0 slip -0.130 ... win 0 res 898      (272353f)
    blk 11 n   684 lk 0 walk  7 best  0 slip -0.850 ... win 4 res 10238
    blk 12 n   780 lk 1 walk  0 best  0 slip -0.005

In the close module the position past the search end counts in the half
windows from hypothesis 6 and stops at 14, and a load maps the search
divider's quotients 12 to 15 onto them, so neither a compare of the lock
count with the refinement's bounds nor a second divider is needed. The
refinement's windows are numbered 7 to 11 in the class and the module, so
the walk after them is their best number, as after the search. An
assertion checks the position-derived refinement against those bounds at
every close, and two new planted faults (a last refinement walk a sixth
short, a load that leaves the position in the search's windows) fail the
engine bench. The planted hand-over fault of the bench, caught on arrival
seeds 1 and 2 before, is no longer reached by seed 1, whose hand-overs moved,
so it runs on seeds 2 and 8.

What we tried and dropped, each on the model test and the lock checks:

- Refinement windows of 4 s and 8 s symbols with 1 s and 2 s settling, also
  at scale 2. At 1.0 Mb/s 72 to 79 of the 80 random starts kept the flag
  limits instead of 80.
- Seven timings (three sixths either way) in windows of 12 symbols inside
  the old 144-symbol stretch, which kept the hand-over. The lock checks'
  transmitted bursts gained four with a wrong flagged record and three late
  ones, and five 20 dB between runs gained wrong flagged records.
- Windows of the search's own length (36 symbols), a window's lead. Seven
  more lock-check runs failed, transmitted and 30 dB arrival runs.
- A stretch of 16 s after the refinement. One more 20 dB run of the lock
  checks' between check failed.
- Windows of 8 s symbols with 12 closes' lead (9b6a96a). It met every check
  that the half windows meet, and of 3,000 bursts without a bit-clock error
  it let 14 more lock wrongly first (36 with the half windows). In
  ``multih_ppm`` it failed 14 of 7,245 checks, channel 26 and channel 18's
  stamps before acquisition included. But the close module needed compares
  of the lock count with the refinement's bounds and a second division at a
  load, 4,400 LUT equivalents alone (4,376 without the settling) against
  4,307 for the half windows. The half windows numbered from 0 took 4,322,
  because the walk after them needed its own add, and the walk formed from
  both candidates beside the residual compare took 4,347.
- For the 0.5 Mb/s stamps, a flag that also waits for the passed quality test
  at the block's start. The model test's 0.5 Mb/s carriers then flagged a
  block later, and the lock checks' transmitted check failed 141 of 960 runs
  for fewer than 1,000 checked bits.
- Also for those stamps, a clean carrier's share of unconfirmed closes
  started at 16 or 8 of 256 at the hand-over instead of 32, so that a right
  lock passes the quality test and starts its timing loop sooner. The model
  test's worst 0.5 Mb/s stamp at 500 to 1,000 ppm fell from 213 to 170 ns,
  still past 167. With 16 one 1.0 Mb/s burst at 500 to 1,000 ppm left the
  flag limits and a 0.5 Mb/s burst at +10 kHz of the sent-bits checks no
  longer aligned, and with 24 the stamp did not move. The lock checks were
  not run on it.

Results
-------

``make model-test`` (the correlative detector's test), the lock checks
(``runs/ber/multih_correlative_checks.sh`` into the build folder), the
detector acquisition runs with noise
(``runs/ber/multih_detector_acquisition.sh``), ``make
unit-multih-correlative-engine``, the close module alone (``synth_ecp5
-nowidelut``), ``make multih-correlative-engine-timing`` (seeds 1 to 3
side by side, then seed 4 on the same netlist), ``multih_ppm`` with
``tb/top/run_case.sh ... verilator``, and a throw-away harness of 3,000
noise-free 1.5 Mb/s bursts within 10 kHz from random starts. Some lines::

    138 passed, 23 failed
    pass  1.5 Mb/s 500 to 1000 ppm no noise: bursts within the flag limits           16           16
    pass  1.5 Mb/s 500 to 1000 ppm no noise: worst first-bit stamp, ns (0 misses)      108.765          167
    pass the engine bench fails on a refinement walk a sixth short: FAIL clock 45747: channel 2 block 11 (slot 0) record word 4
    close LUT4   2935 CCU2C   590 DPR   48 FF  2194 LUTeq   4307
    FAIL engine seed 3: 87.21 MHz (target 100 MHz),          TRELLIS_COMB:   26199/  83640    31%

=============================================  =====================  =====================
Check                                          before (1a1d7f2 RTL    272353f
                                               and class)
=============================================  =====================  =====================
model test                                     135 of 161             138 of 161, the three
                                                                      1.5 Mb/s 500 to 1,000
                                                                      ppm checks pass
1.5 Mb/s 500 to 1,000 ppm, flag limits         13 of 16               16 of 16
3,000 bursts, +-1,000 ppm, flag limits missed  267                    22
3,000 bursts, no bit-clock error, missed       3                      7
3,000 bursts, no error, not flagged at the     82                     118
first lock
lock checks                                    ef26b72's file         the same counts, run
                                                                      by run
detector acquisition with noise                1c2fb25's file         the same errors, one
                                                                      noise-free bit count
engine bench                                   every case equal       every case equal, 25
                                                                      planted faults caught
close module alone, LUT equivalents            4,277                  4,307
engine alone, LUT equivalents                  23,490                 23,557 (fe12602)
engine alone, MHz on seeds 1 to 4              85.59, 94.09, 89.99,   88.61, 97.18, 87.21,
                                               94.96 (262f4bb)        92.99 (fe12602)
``multih_ppm``                                 17 of 7,109 fail       16 of 7,212 fail
=============================================  =====================  =====================

In ``multih_ppm`` channels 15 and 18 (1.5 Mb/s, -840 and +1,000 ppm) flag
from record 13 and decode every compared packet, where they flagged only from
bits 4,660 and 4,688. Channel 26 (1.5 Mb/s, -1,000 ppm, -10 kHz) now locks
wrongly first and flags from record 27, within its allowance, and a packet of
it and one of channel 18 sent with NOLOCK before their acquisitions are
stamped 284 and 363 ns off. Every packet equals the chain model.

What failed or was not run
--------------------------

The engine alone is 67 LUT equivalents larger, 30 of them in the close
module. Its worst seed moved from 85.59 to 87.21 MHz and its seeds by up to
3 MHz either way, on paths that do not pass through the refinement's logic
(seed 3 ends on the close module's timing product from its clock-1
registers, 11.47 ns with 8.15 ns of routing).

``multih_ppm`` still fails. The 0.5 Mb/s channel at -1,000 ppm stamps its
first two flagged records 221 and 185 ns early, because a record flagged at
its block end can begin before the clean carrier's timing loop starts, and
the 0.5 Mb/s channel at -250 ppm never sets its flag, its restarts keeping a
wrong lock's frequency word. Neither was mended here. The refinement costs
some bursts without a bit-clock error a wrong first lock and a restart (118
against 82 of 3,000), and 7 of them miss the flag limits (3 before). Two
0.5 Mb/s bursts of the model test at +356 and -482 ppm still lock wrongly
first and flag in block 38. A noisy 1.5 Mb/s carrier does not refine and
keeps its drift.
