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

The cases ran four times, as the engine changed on main underneath:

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
- 531aca4 merged the restart at a carrier's arrival (class, ring and engine).
  Seven of the twelve 1.0 and 0.5 Mb/s channels that left the model now equal
  it, five cases more pass, and 27 multi-h channels in nine cases now acquire
  1,504 to 1,570 bits after their start, beyond the cases' 1,500.

At 531aca4 one channel at 1.0 or 0.5 Mb/s in five cases still leaves the
model late in the burst (packets 15 to 27), and so do 1.5 Mb/s channels
across clock stops and around ``dsp_rst`` restarts. The engine bench's
acquire case runs only 1.5 and 1.0 Mb/s carriers for 20 blocks. The same
case at 0.5 and 1.0 Mb/s for 40 blocks (``acquire-slow``, 0afe981) made the
engine leave the class in block 11 of a clean 0.5 Mb/s carrier, and at
531aca4 it leaves it in block 14 of the other one:

::

  0afe981  FAIL clock 55865: channel 0 block 11 (slot 0, length 256, 20 closes, context loaded)
                context word 0: engine 0404e9100, model 0404ed600
  531aca4  FAIL clock 58778: channel 2 block 14 (slot 0) record word 3: engine d71d2edcc, model d71d2edc0
           FAIL clock 58779: channel 2 block 14 (slot 0) record word 4: engine d86000000, model d00000000

Lines from ``make tb-cases`` at 7d222ad and 531aca4:

::

  7d222ad  full_load: 173 BLOCK_LATE and 16 BLOCK_DROP events, every even channel
  7d222ad  FAIL  SRAM traffic within 10% of the budget figure: 2.048 Gb/s, budget 2.36 Gb/s
  531aca4  full_load: 0 late, 0 dropped; SRAM 2.363 Gb/s, bus efficiency 99.2%
  531aca4  FAIL  channel 0 acquires within 1500 bits: four locked records in a row only from bit 1504
  531aca4  FAIL  channel 0 has 10 packets compared after acquisition: 4 compared (1 acquisitions)

======================================  =====================  =================  =================
Figure                                  16-state engine        correlative,       correlative,
                                        (5f0bd68, 3880787)     7d222ad            531aca4
======================================  =====================  =================  =================
synthesis, LUT equivalents              80,849 (96.7%)         92,424 (110.5%)    95,014 (113.6%)
multi-h engine, LUT equivalents each    18,001 to 18,004       23,830 to 23,862   25,105 to 25,171
multipliers, EBR                        142, 191               156, 197           156, 197
logic cells after packing               88,707 (106.1%)        101,270 (121.1%)   104,654 (125.1%)
top-level cases passing                 7 of 36                7 of 36            12 of 36
multi-h channels equal to the model     all                    none               1.5 Mb/s ones
                                                                                  without stops or
                                                                                  restarts, but one
neighbour comparison                    fails                  passes             fails (channel
                                                                                  15, packet 24)
late or dropped blocks, ``full_load``   0                      173 late,          0
                                                               16 dropped
SRAM traffic, ``full_load``             2.362 Gb/s             2.048 Gb/s         2.362 Gb/s
worst pin to wire, every case           317.7 us               493.0 us           305.6 us
======================================  =====================  =================  =================

The last column's synthesis and pack come from ``make -j3 test`` on a clean
clone of 5e12a73 (RTL as at 531aca4), which passed in 14 min 24 s with its known
misses. ``synth-fit`` is a new known miss,
because the whole design now exceeds the device already in synthesis.
``smoke``, ``full_load_short``, ``resets_clk125``, ``resets_reg`` and
``resets_rx`` pass and left the known-miss list, ``image_single`` and
``waveform_change`` passed at df4ee71 and 708f3bd and fail again at 531aca4
(bit errors outside the compared packets, a late acquisition), and the
neighbour comparison, which passed at 7d222ad, fails again.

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
  not run with the engine in the top. The four-state run (``make
  tb-icarus``) passed at 708f3bd (1,008 words loaded, 1,089 stored, 10 PCM
  packets of four channels and a time packet after ``dsp_rst``, the run
  without traffic caught), but its forced ``adc_pdwn`` run had not ended
  after 45 minutes and was stopped.
