Correlative engine area, third pass: the differential scaling on the normalization
==================================================================================

At 1a1d7f2 the engine alone took 23,490 LUT equivalents against the 12,000
that the device leaves each engine, and the whole design 100,924 logic cells
after packing (120.7%). The earlier 16-state engine had left it at 106.0%,
which needs about 5,500 less per engine, and a fit about 8,000 less. The
two passes before this one kept the class's arithmetic
(``runs/multih-correlative-area-01``, ``-02``). This one looked for
reductions that keep every value first, and then changed the class where
the model showed no cost.

Where the area goes
-------------------

``make multih-correlative-engine-size`` at 1a1d7f2 gives the ring 4,788,
the close module 4,277, the trellis unit 11,393 and block control 4,002. We
split the engine's netlist by register as area-02 did: every LUT4 (one) and
CCU2C (two) goes to the flip-flop, RAM or multiplier inputs that its output
reaches, evenly where it reaches several. The largest items of the unit
were the branch choice (1,152), the candidate sums (960), the scaling of the
differential correlations (448 shift and saturation, 264 low products, 128
sum, and part of the 176 in the step's scale fields), the normalization
(394), the projection terms (324 and 286) and the amplitude (271). In the
close module the four vote dividers took about 765 with the vote's
compare, and in block control the store buffer's scalar word 379.

Cause and fix
-------------

The class scaled each raw 24-bit correlation by the amplitude's reciprocal
and shifted the 30-bit product down by ``top - 3``. The engine built that as
an 18-bit multiply of the high part, two three-term sums of the low six
bits, a 30-bit sum and a 30-bit variable shift with its fit mask, in four
lanes. The main trellis already normalizes the same correlation to 11 bits
by ``shift = top - 8``, which holds the amplitude's power of two, so the
class now takes ``saturate((saturate(z >> shift, 11) x reciprocal) >> 5,
10)`` (8e6e745). The product is 11 by 6 bits on the same four multipliers,
and the shift is fixed. The level stays at 256 for an amplitude of 256 or
more. Below that the shift is zero and the level falls with the amplitude
(the amplitude starts at 4,096; how often a channel drops below 256 was not
counted). No cheaper exact form was found, because the old floor needs every
low bit of the product.

Only the differential trellis and the kept last-close correlations read the
scaled values, so every decision from lock is as before. Tracking from lock
at 1.5 Mb/s (9 and 10 dB) and 0.5 Mb/s (10 dB), 1.18 M bits each, gives the
errors of 1a1d7f2 bit for bit, and the loss rows of
``runs/multih-reduced-state-01`` (0.29 dB at 1e-5 with ideal sync, 0.48 to
0.62 dB with loops) stand. Acquisition moves, both ways. Three forms were
tried in the model, the one built, the same with the product's rounding
centred (``(2 n + 1) r >> 6``) and one with two more normalized bits
(13 bits, ``>> 7``), which is the closest to the old values:

=========================================  ========  ========  ========  ========
Check                                      1a1d7f2   built     centred   13 bits
=========================================  ========  ========  ========  ========
model test, checks passed of 161           135       141       136       132
lock checks, failed runs: transmitted,     39        34        34        41
of 960 (noise-free)
fade, of 32                                4         7         7         8
ber14, of 32                               2         3         4         3
arrival, of 960                            492       491       494       493
between, of 960                            31        27        25        31
noisy, of 720                              125       117       125       115
failed runs with a flagged wrong bit       35        32        29        34
fade, of 512 (256 seeds)                   114       116       108       not run
ber14, of 512 (256 seeds)                  39        43        41        not run
=========================================  ========  ========  ========  ========

Even the 13-bit form, whose scaled values differ from the old ones by one
step at most, moves as many outcomes as the others, so the
checks' differences at 16 seeds are the spread of their seeds, and with 256
seeds fade and ber14 agree within it. The acquisition rows of
``runs/ber/multih_detector_acquisition.sh`` stay within a few runs of
1a1d7f2 except the offset rows at 10 dB, which over seeds 1 to 3 fail 111 of
186 runs at 1.5 Mb/s (103 of 189 before) and 135 of 240 at 1.0 Mb/s (148 of
252). We kept the built form, the simplest and the best on the model test.

In the top-level cases (``make tb-cases`` at 8e6e745) every packet still
equals the chain model, ``register_map`` and ``sram_load`` now pass, and
``multih_ppm`` fails 5 checks instead of 13. ``multih_clean``, a noise-free
case, fails 5 instead of 3: its 0.5 Mb/s channel 2 holds the flag from bit
1,568 against the 1,228 allowed (1,236 before). Channel 0 of
``clock_loss_long`` and channel 11 of ``neighbours_fade`` lose their
acquisitions. None of these was traced. This is a figure that was stated
before and is now worse, and it stays listed in ``tests/known_failures.txt``.
``multih_offset``, which main added later, fails 8 checks at eeae803 against
11 with the class of 262f4bb (main's 1027819), its three late 0.5 Mb/s
channels still late. ``multih_ppm`` with the seventh carrier that main gave
it fails 13 checks at b0727b2 against 17 at main's 2302377: its channel 18
(1.5 Mb/s, +1,000 ppm) acquires in time now, but channel 15 (1.5 Mb/s,
-840 ppm), which flagged from its record 38 before, never acquires.

The second change is exact. The pattern sizes ``|z_i| + |z_q|`` took two
24-bit negations and their choices, and now take the ones' complement of a
negative value and add both signs as ones (6303cfc). A yosys SAT miter of
the two forms over all inputs finds no difference, and fails on a copy
without the second sign's one. Forming the decision and quadrature words as
an XOR and an increment was also proved equal, but made the engine 59
larger, and was not kept.

The engine bench needed two stimulus changes for the new class, each
checked: no burst of ``acquire-slow``'s samples locked wrongly any more, so
the case lost the restart it must show, and it now draws from seed 516,
where three restarts after closes of poor quality occur; and the planted
slow test blind to the spread read now was no longer caught on arrival seed
5, so it runs on seed 6, which catches it.

Some lines::

    part         LUT4  CCU2C   DPR  EBR  MULT  LUT eq.
    trellis      7539   1198   113   12    22    10387
    acquire-slow seed 1: 270048 passed, 0 failed
    pass the engine bench fails on a slow test blind to the spread read now: FAIL clock 205922: channel 1 block 49 (slot 1, ...
    SAT proof finished - no model found: SUCCESS!
      FAIL TRELLIS_COMB     98562 of  83640  117.8%
    FAIL  channel 2 acquires within 1228 bits: four locked records in a row only from bit 1568, 1568 bits after the start

Results
-------

================================  ====================  ====================  ====================
Engine alone, synthesis           1a1d7f2               8e6e745               6303cfc
================================  ====================  ====================  ====================
LUT equivalents                   23,490                22,661                22,438
LUT4, CCU2C, TRELLIS_DPR16X4      14,684, 3,297, 553    14,107, 3,169, 554    13,970, 3,126, 554
flip-flops                        16,675                16,404                16,404
EBR, multipliers                  40, 44                40, 44                40, 44
trellis unit alone                11,393                not run               10,387
ring, close module, control       4,788, 4,277, 4,002   not run               4,788, 4,277, 4,002
MHz alone, seeds 1 to 4           85.59, 94.09,         not run               90.05, 90.36,
                                  89.99, 94.96                                82.80, 94.68
logic cells after packing         not recorded          not run               24,966
================================  ====================  ====================  ====================

============================  ==================  ==================  ==================  ==================
Whole design                  262f4bb             0c29b60 (main)      6303cfc             64311de
============================  ==================  ==================  ==================  ==================
run                           .ci/run             make synth pack     make synth pack     make test
LUT equivalents, synthesis    91,354 (109.2%)     91,472 (109.4%)     89,234 (106.7%)     89,227 (106.7%)
multi-h engines               23,350, 23,289      not recorded        22,299, 22,287      22,306, 22,240
logic cells after packing     100,924 (120.7%)    101,098 (120.9%)    98,562 (117.8%)     98,613 (117.9%)
cells over the device         17,284              17,458              14,922              14,973
============================  ==================  ==================  ==================  ==================

64311de is 6303cfc with main's SOQPSK-TG flush age (e6f2f94, e5071cb)
merged. Its multi-h engine RTL and class are those of 6303cfc. ``make test``
there (three jobs, 13.3 min) passed every stage: lint, model tests (7 pass,
the two multi-h detectors' known misses), unit benches, ``smoke`` and
``full_load_short``, synthesis, pack and fit with their known misses,
constraint, flow and document checks, and 5 of 5 planted faults.

``make multih-correlative-engine-timing`` at 6303cfc gives 90.05, 90.36,
82.80 and 94.68 MHz on seeds 1 to 4 against 100 MHz. Seed 1 ends on the
front's normalized value into a shared multiplier's operand (11.10 ns, 6.94
ns of it routing); the normalized value now also feeds the scaling
product, which adds to its load. Seeds 2 and 3 end on block control's record word,
from the capture slot's register to the write enable of its LUT RAM (11.07
and 12.08 ns, 8.00 and 9.08 ns routing), which neither change touched, and
seed 4 on the ring's floor follow (10.56 ns), as seed 1 did at 262f4bb.
Seed 3 is 2.8 MHz below the worst seed of 262f4bb and 4.8 MHz below the
87.6 MHz of the earlier engine, on 2.99 ns of logic and 9.08 ns of
routing.

Every engine bench case equals the class at 8e6e745 and 6303cfc with the 23
planted faults caught, and the trellis and reduced-state benches pass with
their three planted faults each (the from-acquisition seeds give 162,136 and
146,616 checks with this class).

Measured and not built
----------------------

- The close module's vote as a serial product of the power and a per-block
  factor ``2^21 (786432 + 24 r) / (16 r)``, whose threshold differs from the
  class's by one at most: about 300 less per engine by estimate, but the factor needs a
  division before a block's first close, which the start does not leave time
  for, so it would have to come with the descriptor. An exact shared divider
  would need five quotient bits a clock, as area-01 found.
- A 14- or 15-bit metric: the main trellis spreads at most 1,282 in the
  model test, but the differential branch reaches 4,072 and its bound is
  16,288, so the 16-bit modulo compare stays.
- Projections of 10 or 11 bits: about 150 to 300 by estimate in the branch
  choice and the projection sums, with a loss that would need the 10 M-bit
  rows again.
- The ring's ``|u_i| + |u_q|`` in the same form as the pattern sizes (about
  70 by estimate from the 17-bit width, not synthesized), not built here,
  so that the ring's stage logic stays as its clock work leaves it.
- Saturations in the front written as a test of the bits above the result
  instead of compares with constants (9 LUT equivalents less for a 21-bit
  value, synthesized alone), and the amplitude's leading one formed at its
  writes (no saving by estimate, because two writers need a choice per
  slot).

What failed or was not run
--------------------------

Neither target is met. The design needs 117.9% of the logic cells against
100%, and the 106.0% of the earlier engine is not reached either, so the
``synth-fit`` and ``pack-fit`` misses stay listed and the release place and
route was not run. The engine alone stays below 100 MHz on every seed, and
its worst seed (82.80 MHz) is below both the 85.59 MHz of 262f4bb and the
87.6 MHz of the earlier engine. ``multih_clean``, ``clock_loss_long`` and
``neighbours_fade`` got worse in the top-level cases, as above, and so did
channel 15 of ``multih_ppm``, and all stay listed; ``make tb-cases`` at 64311de and at eeae803 gives every case the
counts of 8e6e745, with ``gap_wrap`` passing (544 checks at eeae803).

The class's other figures were not all run again. The loss rows of
``runs/multih-reduced-state-01`` and ``runs/ber/multih_detector.txt`` were
not rerun, only the three tracking points above, and
``runs/ber/multih_correlative_checks.txt`` and
``runs/ber/multih_detector_acquisition.txt`` keep the figures of the class
before 8e6e745 (the runs here went to the build folder). The centred and
13-bit forms were measured in the model only, the 6 dB statistics of
``runs/multih-correlative-flag-04`` were not repeated, and why single
top-level channels moved was not traced.
