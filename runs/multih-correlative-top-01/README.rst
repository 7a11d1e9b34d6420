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

The cases ran three times, as the engine changed on main underneath:

- At 7d222ad the close module applied each differential loop error at once,
  while the class defers it one close until the next best state confirms
  it. Every multi-h channel of every case left the chain model where its
  differential closes began (packet 2 for 56 and packet 3 for 64 of the 122
  multi-h channels of all cases), and with a throughput margin of 0.835 every
  multi-h channel of the full-load cases had late blocks.
- df4ee71 merged the close module's deferred error and the class's fourth
  model rule. The 1.5 Mb/s channels then equalled the model except across
  clock stops, restarts and late blocks.
- 708f3bd merged the engine's transfers (margin 1.180). No block is late at
  full load any more, and the full-load channels equal the model except
  around the restarts of ``full_load_reset``.

At 708f3bd one or two channels at 1.0 or 0.5 Mb/s in eleven cases still leave
the model late in the burst (packets 13 to 27), and so do 1.5 Mb/s channels
across clock stops and around ``dsp_rst`` restarts. The engine bench's
acquire case runs only 1.5 and 1.0 Mb/s carriers for 20 blocks. The same
case at 0.5 and 1.0 Mb/s for 40 blocks (``acquire-slow``, 0afe981, and
again at 708f3bd) makes the engine leave the class in block 11 of a clean
0.5 Mb/s carrier:

::

  FAIL clock 48248: channel 0 block 11 (slot 0, length 256, 20 closes, context loaded)
       context word 0: engine 0404e9100, model 0404ed600
  acquire-slow seed 1: 79267 passed, 1 failed

Lines from ``make tb-cases`` at 7d222ad and 708f3bd:

::

  7d222ad  full_load: 173 BLOCK_LATE and 16 BLOCK_DROP events, every even channel
  7d222ad  FAIL  SRAM traffic within 10% of the budget figure: 2.048 Gb/s, budget 2.36 Gb/s
  708f3bd  full_load: 0 late, 0 dropped; SRAM 2.362 Gb/s, bus efficiency 99.2%
  708f3bd  FAIL  channel 0 has 10 packets compared after acquisition: 7 compared (1 acquisitions)

======================================  =====================  =================  =================
Figure                                  16-state engine        correlative,       correlative,
                                        (5f0bd68, 3880787)     7d222ad            708f3bd
======================================  =====================  =================  =================
synthesis, LUT equivalents              80,849 (96.7%)         92,424 (110.5%)    94,250 (112.7%)
multi-h engine, LUT equivalents each    18,001 to 18,004       23,830 to 23,862   24,765 to 24,780
multipliers, EBR                        142, 191               156, 197           156, 197
logic cells after packing               88,707 (106.1%)        101,270 (121.1%)   103,816 (124.1%)
top-level cases passing                 7 of 36                7 of 36            9 of 36
multi-h channels equal to the model     all                    none               1.5 Mb/s ones
                                                                                  without stops or
                                                                                  restarts
neighbour comparison                    fails                  passes             fails (channel
                                                                                  11, packet 13)
late or dropped blocks, ``full_load``   0                      173 late,          0
                                                               16 dropped
SRAM traffic, ``full_load``             2.362 Gb/s             2.048 Gb/s         2.362 Gb/s
worst pin to wire, every case           317.7 us               493.0 us           305.6 us
======================================  =====================  =================  =================

The last column's synthesis and pack come from ``make -j3 test`` on a clean
clone of 39c8e04 (RTL as at 708f3bd), which passed in 13 min 5 s with its
known misses. ``synth-fit`` is a new known miss,
because the whole design now exceeds the device already in synthesis.
``image_single`` and ``waveform_change`` pass and left the known-miss list,
and the neighbour comparison, which passed at 7d222ad, fails again.

Not checked
-----------

- A probe that gave the four ``acquire-slow`` channels one loop word (not
  committed, 0afe981) moved the first difference to each failing carrier's
  hand-over block at that word's scale, and with 0x1C913090 a 1.0 Mb/s
  carrier released decided bits in block 7 where the class still released
  zeros. The cause was not found, and whether it is also the cause of the
  top-level divergences was not shown.
- The wrong last packets of three full-load channels and the wrong first
  SOQPSK-TG packets after the restarts of ``full_load_reset`` were not
  traced.
- ``make netlist-smoke`` stops before its run at 0afe981 on six DP16KD (the
  close module's square table) whose 9-bit and 18-bit ports no cell-model
  bench has run. Line coverage and the engine's out-of-context timing were
  not run with the engine in the top.
