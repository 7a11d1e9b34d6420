Correlative multi-h engine in the top
=====================================

Until 0fb22df both multi-h engines of the top were the 16-state
``multih_engine`` of ``rtl/multih``, and the chain model ran its class
``MultihDemodulator``. That detector's acquisition hands over with several
kHz left, so most listed top-level misses were multi-h channels decoding
wrong bits under their lock flag. At 7d222ad the top instantiates
``multih_correlative_engine`` for both engines, the chain model runs
``MultihCorrelativeDemodulator`` with its default 64 states, and the old
engine and its bench are removed. The cases' ``loop multih`` lines are the
class's four band words, written by ``scripts/case_loop_words.py`` from
``model/tools/multih_loop_words.cpp``.

At 7d222ad the close module applied each differential loop error at once,
while the class defers it one close until the next best state confirms it.
Every multi-h channel of every case then left the chain model where its
differential closes began (packet 2 for 56 and packet 3 for 64 of the 122
multi-h channels of all cases). Main then took the close module's deferred
error and a fourth model rule (differential decisions from the last completed
step), and df4ee71 merges it. The cases were run again there.

At df4ee71 the 1.5 Mb/s multi-h channels equal the model in every case
without clock stops, restarts or late blocks. One or two channels at 1.0 or
0.5 Mb/s in eleven cases still leave it, late in the burst (packets 13 to
27), and so do 1.5 Mb/s channels across clock stops and after ``dsp_rst``
restarts. The engine bench's acquire case runs only 1.5 and 1.0 Mb/s
carriers for 20 blocks. The same case at 0.5 and 1.0 Mb/s for 40 blocks
(``acquire-slow``, 0afe981) makes the engine leave the class in block 11 of
a clean 0.5 Mb/s carrier:

::

  FAIL clock 55865: channel 0 block 11 (slot 0, length 256, 20 closes, context loaded)
       context word 0: engine 0404e9100, model 0404ed600
  acquire-slow seed 1: 76991 passed, 1 failed

The engine's throughput margin is 0.835 (its bench, ab47e4b), so at full
load the scheduler reads multi-h blocks late. Lines from ``make tb-cases`` at
df4ee71:

::

  full_load: 173 BLOCK_LATE and 16 BLOCK_DROP events, every even channel
  FAIL  read data as expected: ... 0x000000bd, expected 0x00000000   (LATE_TOTAL)
  FAIL  SRAM traffic within 10% of the budget figure: 2.048 Gb/s, budget 2.36 Gb/s
  FAIL  channel 0 has 10 packets compared after acquisition: 0 compared (0 acquisitions)
  full_load_reset: dsp_rst at 2351.03 us ... 0 GAP packets (channels 0, 2, 20, 22, 24 and on)

And from ``make synth pack`` at 7d222ad:

::

  g_multih[3].g_engine                23862   16248   40   44
  g_multih[4].g_engine                23830   16249   40   44
  total                               92424   71582  197  156
  FAIL TRELLIS_COMB    101270 of  83640  121.1%

======================================  =====================  =================  =================
Figure                                  16-state engine        correlative,       correlative,
                                        (5f0bd68, 3880787)     7d222ad            df4ee71, 0afe981
======================================  =====================  =================  =================
synthesis, LUT equivalents              80,849 (96.7%)         92,424 (110.5%)    92,815 (111.0%)
multi-h engine, LUT equivalents each    18,001 to 18,004       23,830 to 23,862   23,991 to 24,005
multipliers, EBR                        142, 191               156, 197           156, 197
logic cells after packing               88,707 (106.1%)        101,270 (121.1%)   101,675 (121.6%)
top-level cases passing                 7 of 36                7 of 36            9 of 36
multi-h channels equal to the model     all                    none               1.5 Mb/s ones
                                                                                  without stops,
                                                                                  restarts or
                                                                                  late blocks
neighbour comparison                    fails                  passes             fails (channel
                                                                                  11, packet 13)
late or dropped blocks, ``full_load``   0                      173 late,          173 late,
                                                               16 dropped         16 dropped
SRAM traffic, ``full_load``             2.362 Gb/s             2.048 Gb/s         2.048 Gb/s
worst pin to wire, every case           317.7 us               493.0 us           498.1 us
======================================  =====================  =================  =================

The last column's synthesis and pack come from ``make -j3 test`` on a clean
clone of 0afe981 (RTL as at df4ee71), which passed in 11 min 56 s with its
known misses, and its cases from ``make tb-cases`` at df4ee71. ``synth-fit`` is a new known miss, because the whole design now
exceeds the device already in synthesis. Where a multi-h channel equals the
model and acquires, its packets compared after acquisition equal the
transmitted bits. ``image_single`` and ``waveform_change`` pass at df4ee71
and left the known-miss list.

Not checked
-----------

- A probe that gave the four ``acquire-slow`` channels one loop word (not
  committed) moved the first difference to each failing carrier's hand-over
  block at that word's scale, and with 0x1C913090 a 1.0 Mb/s carrier
  released decided bits in block 7 where the class still released zeros. The
  cause was not found, and whether it is also the cause of the 1.0 Mb/s
  channels' and the clock-stop and restart divergences of the top-level
  cases was not shown.
- The packet-count misses of the full-load cases (one or two packets fewer
  than the model expects on every multi-h channel) were not traced.
- Line coverage, the four-state run, the netlist smoke test and the engine's
  out-of-context timing were not run with the engine in the top.
