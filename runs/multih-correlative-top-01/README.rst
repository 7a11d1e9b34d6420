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

The engine's differential closes still apply each loop error at once, while
the class (since b4cf4c7) defers it one close until the next best state
confirms it. A branch that gives the close module the class's rule was not
in main when these runs were made, so every multi-h channel of every case
differs from the chain model from the block in which its differential closes
begin. Over the 122 multi-h channels of all cases the first difference falls
in packet 2 for 56 and packet 3 for 64, and in packets 15 and 18 for the two
channels that change to ARTM CPM in the waveform-change cases.

The engine's throughput margin is 0.835 (its bench, ab47e4b), so at full load
the scheduler reads multi-h blocks late. Lines from ``make tb-cases`` at
7d222ad:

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

======================================  =======================  =======================
Figure                                  16-state engine          correlative engine
                                        (5f0bd68, 3880787)       (7d222ad)
======================================  =======================  =======================
synthesis, LUT equivalents              80,849 (96.7%)           92,424 (110.5%)
multi-h engine, LUT equivalents each    18,001 to 18,004         23,830 to 23,862
multipliers, EBR                        142, 191                 156, 197
logic cells after packing               88,707 (106.1%)          101,270 (121.1%)
top-level cases passing                 7 of 36                  7 of 36
neighbour comparison                    fails (channels 9,       passes
                                        11 and 13)
late or dropped blocks, ``full_load``   0                        173 late, 16 dropped
SRAM traffic, ``full_load``             2.362 Gb/s               2.048 Gb/s
worst pin to wire, every case           317.7 us                 493.0 us
======================================  =======================  =======================

The seven passing cases have no multi-h carrier. ``synth-fit`` is a new
known miss, because the whole design now exceeds the device already in
synthesis. Where a multi-h channel acquires, its packets compared after
acquisition equal the transmitted bits, except the last packet of channel 29
of ``register_traffic`` (24 of 46 bits wrong).

Not checked
-----------

- Whether the channels that never acquire outside the full-load cases would
  acquire with the class's differential rule was not looked for. The cases
  must be run again once the close module follows it.
- The packet-count misses of the full-load cases (one or two packets fewer
  than the model expects on every multi-h channel) and the wrong packet of
  ``register_traffic`` were not traced.
- Line coverage, the four-state run, the netlist smoke test and the engine's
  out-of-context timing were not run with the engine in the top.
