Multi-h search refinement for a 1.5 Mb/s bit-clock error, not kept
===================================================================

A noise-free 1.5 Mb/s ARTM CPM carrier 840 ppm slow (channel 15 of
``multih_ppm``, 254 LSB, +1,089 Hz) set its lock flag only from record 38,
and two bursts of the model test at -748 and -960 ppm never held it. We
traced the class close by close with a throw-away harness (not committed)
that printed the timing error against the modulator's own symbol clock, the
search windows and the walk, and measured the differential loop's timing
error against a fixed timing error with a second one. A refinement of the
search mended those bursts, but it made four top-level cases without a large
bit-clock error worse, one of them in ``make test``, so the class and the RTL
stay as they were.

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
one way, while 0.2 the other way and 0.25 to 0.4 either way were not. The
differential loop therefore reaches about 0.2 symbol, and a landing error of
drift plus up to a twelfth from the sixth-symbol grid passes that from about
500 ppm when the winner's window is early.

The attempt
-----------

A clean carrier at scale 3 and above refined the search's pick (272353f,
numbered as at fe12602). The walk went to two sixths before the winner, five
windows of 6 s symbols (18 at 1.5 Mb/s) tried the timings from two sixths
before to two sixths after it, and the walk after them went to their least
residual. They counted every close and took the search's mean share. The
refinement spans 90 symbols, so the drift left at its end is at most 0.09
symbol at 1,000 ppm. The differential stretch before the hand-over became
32 s instead of 48 s, so a clean 1.5 Mb/s carrier was handed over 60 symbols
later. In the -748 ppm burst the first refinement window wins and the timing
is 0.005 symbol off at the hand-over::

    blk  9 n   612 lk 0 walk  0 best  0 slip -0.130 ... win 0 res 898      (272353f)
    blk 11 n   684 lk 0 walk  7 best  0 slip -0.850 ... win 4 res 10238
    blk 12 n   780 lk 1 walk  0 best  0 slip -0.005

In the close module the position past the search end counted in the half
windows from hypothesis 6 and stopped at 14, and a load mapped the search
divider's quotients 12 to 15 onto them, so neither a compare of the lock
count with the refinement's bounds nor a second divider was needed. An
assertion checked the position-derived refinement against those bounds at
every close, and two new planted faults (a walk to the refinement a sixth
short, a load that leaves the position in the search's windows) failed the
engine bench. The bench's planted hand-over fault was then no longer reached
by arrival seed 1, whose hand-overs moved, but by seeds 2 and 8.

It mended what it was for. The model test passed 138 of 161 checks, the
three 1.5 Mb/s checks at 500 to 1,000 ppm among them, and every other line
as before. The lock checks gave ef26b72's file run by run, the detector
acquisition runs with noise gave the same error counts, and the engine bench
found every case equal to the class. Of 3,000 noise-free 1.5 Mb/s bursts
within 10 kHz from random starts (throw-away harness), 22 missed the flag
limits with an error drawn from +-1,000 ppm instead of 267. In
``multih_ppm`` channels 15 and 18 flagged from record 13 and decoded every
compared packet.

Why it was not kept
-------------------

``make tb-cases TB_JOBS=3`` at cef9418, the merge of fe12602 with main,
found four cases worse. ``full_load_short``, which ``make test`` runs, failed
2 checks (channels 24 and 28, 1.5 Mb/s, no packet found in the transmitted
bits), ``lock`` 23 (12 before, more packets of multi-h channels 20 and 26
with NOLOCK set in their windows), ``image_single`` 3 (1 before, bit errors
of multi-h channel 1 in two more packets not compared after acquisition) and
``stamps`` 2 (1 before, a stamp of multi-h channel 18 before its lock 306 ns
late). All four are 1.5 Mb/s channels without a large bit-clock error that
the checks judge in their first blocks. The refinement hands them over a block later, and its
windows and walks leave fewer right differential decisions before the
hand-over. With the hand-over kept at 240 s (a 12 s stretch after the
refinement) ``full_load_short`` failed 4 checks. ``sram_load`` and
``waveform_change_burst`` passed with the refinement, and every packet of
every case equalled the chain model. Without a bit-clock error 118 of the
3,000 bursts locked wrongly first instead of 82, and 7 missed the flag
limits instead of 3.

The engine alone grew by 67 LUT equivalents (23,557 against 23,490 for
262f4bb's RTL, 14,733 LUT4, 3,306 CCU2C), 30 of them in the close module
(4,307 against 4,277), and reached 88.61, 97.18, 87.21 and 92.99 MHz on
seeds 1 to 4 (85.59, 94.09, 89.99 and 94.96 at 262f4bb), with no worst path
through the refinement's logic.

Other forms tried
-----------------

Each on the model test and the lock checks:

- Windows of 4 s and 8 s symbols with 1 s and 2 s settling, also at scale 2.
  At 1.0 Mb/s 72 to 79 of the 80 random starts kept the flag limits instead
  of 80.
- Seven timings (three sixths either way) in windows of 12 symbols inside
  the old 144-symbol stretch, which kept the hand-over. The lock checks'
  transmitted bursts gained four with a wrong flagged record and three late
  ones, and five 20 dB between runs gained wrong flagged records.
- Windows of the search's own length (36 symbols) after a window's lead.
  Seven more lock-check runs failed, transmitted and 30 dB arrival runs.
- A stretch of 16 s after the refinement. One more 20 dB run of the lock
  checks' between check failed.
- Windows of 8 s symbols after 12 closes' lead (9b6a96a). It met every check
  that the half windows met, let 14 more of the 3,000 bursts without a
  bit-clock error lock wrongly first (36 with the half windows), and failed
  14 of 7,245 checks of ``multih_ppm``. The close module needed compares of
  the lock count with the refinement's bounds and a second division at a
  load, 4,400 LUT equivalents alone.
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

``make model-test``, the lock checks (``runs/ber/multih_correlative_checks.sh``
into the build folder), ``runs/ber/multih_detector_acquisition.sh``, ``make
unit-multih-correlative-engine``, the close module alone (``synth_ecp5
-nowidelut``), ``make multih-correlative-engine-timing`` (seeds 1 to 3 side
by side, then seed 4 on the same netlist), ``make tb-cases TB_JOBS=3`` at
cef9418 and ``multih_ppm`` with ``tb/top/run_case.sh ... verilator``. Some
lines::

    138 passed, 23 failed
    pass  1.5 Mb/s 500 to 1000 ppm no noise: bursts within the flag limits           16           16
    FAIL full_load_short: 11210 passed, 2 failed
    FAIL  channel 24 bits found in the transmitted stream: none of 15 packets matches the transmitted bits
    known lock: 3425 passed, 23 failed
    FAIL engine seed 3: 87.21 MHz (target 100 MHz),          TRELLIS_COMB:   26199/  83640    31%

=============================================  =====================  =====================
Check                                          without the            with the refinement
                                               refinement             (272353f, fe12602)
=============================================  =====================  =====================
model test                                     135 of 161             138 of 161
1.5 Mb/s 500 to 1,000 ppm, flag limits         13 of 16               16 of 16
3,000 bursts, +-1,000 ppm, flag limits missed  267                    22
3,000 bursts, no bit-clock error, missed       3                      7
3,000 bursts, no error, not flagged at the     82                     118
first lock
lock checks                                    ef26b72's file         the same counts
engine bench                                   every case equal       every case equal, 25
                                                                      planted faults caught
``multih_ppm``                                 17 of 7,109 fail       16 of 7,212 fail
``full_load_short``                            0 fail                 2 fail
``lock``, ``image_single``, ``stamps``         12, 1, 1 fail          23, 3, 2 fail
``sram_load``, ``waveform_change_burst``       1, 2 fail              pass
close module alone, LUT equivalents            4,277                  4,307
engine alone, LUT equivalents                  23,490                 23,557
engine alone, MHz on seeds 1 to 4              85.59, 94.09, 89.99,   88.61, 97.18, 87.21,
                                               94.96 (262f4bb)        92.99 (fe12602)
=============================================  =====================  =====================

The before column of the top-level cases is the verification page's run at
0c29b60 with the RTL and class of 262f4bb, and ``multih_ppm`` with channel 15
at 5d9eeb4.

What is open
------------

The 1.5 Mb/s bursts at -748 and -960 ppm and ``multih_ppm`` channel 15 still
miss their flag limits, and the 0.5 Mb/s stamps of first flagged records
still miss 167 ns from about 500 ppm. A refinement that runs only when a
check of the landing after the walk fails, so that a carrier whose walk lands
well keeps its schedule and decisions, was not built. As a first measure of
such a check, over 1,000 noise-free 1.5 Mb/s bursts within 1,000 ppm (class
of 2302377, throw-away harness) the first 18 differential closes after the
walk confirmed 15 or more in 458 of the 492 landings within 0.1 symbol, and
14 or fewer in 222 of the 243 landings 0.2 symbol or more off (the other
index sequence included), so a check on that count alone would send about
one right landing in fourteen to the refinement.

We then tried such a check in a throw-away copy of the class with fe12602's
refinement (not committed, not built in RTL). The differential loop ran as
before, and 24 closes from 12 after the search end counted the confirmed
ones. With 18 or fewer the slot went to a separate range of the lock count,
walked two sixths back, ran the five refinement windows and came back to
the check's end, so only those slots were handed over later (108 symbols at
1.5 Mb/s). Over the same 3,000 bursts 148 took the refinement without a
bit-clock error, where 1 missed the flag limits (3 without any refinement),
and 959 within 1,000 ppm, where 41 missed them (267 without, 22 with the
refinement always). The chain model on the stimulus of every top-level case
refined only in ``clock_loss_long`` (2 slots), ``multih_ppm`` (3),
``resets`` (1), ``resets_dsp`` (2), ``resets_dsp_loss`` (1) and
``sram_load`` (1), so the records of every other case stay as they are. But
``multih_ppm`` channel 15 still flags only from record 29, with bars of 18 to
21, while channel 18 flags from record 15. The loop moves the timing during
the check, so the refinement around the timing it leaves may miss the
carrier's. With the timing held during the check, which changes every clean
1.5 Mb/s slot's loop, channel 15 flags from record 15 but channel 18 only
from record 29, and 42 and 25 of the 3,000 bursts within 1,000 ppm miss the
flag limits with bars of 18 and 20 (2 without a bit-clock error). The whole design was
not synthesized or packed with the refinement, and ``make tb-coverage``, the
four-state run and the netlist smoke case were not run.
