Correlative engine area without changing its arithmetic
=======================================================

At d29d3da the engine alone took 26,138 LUT equivalents against the 12,000
that the device leaves each engine, with the trellis unit at 13,307, the
ring at 5,266, the close module at 4,070 and block control at 4,435. We
first measured where the LUTs go, part by part, and then built only the
reductions that leave every value the class computes the same. The class
(``model/src/multih_correlative.cpp``) did not change, and no arithmetic
change was made, so step 3 of the plan (a change checked in the model
first) was not used.

Method
------

Each part was synthesized alone as ``make multih-correlative-engine-size``
does it (``synth_ecp5 -nowidelut``, block control around the other three as
black boxes), and the whole engine as in
``make multih-correlative-engine-timing``. To find what an item costs we
synthesized a copy of the RTL with that item tied off (a constant, a wire
or an unshifted value in its place) and took the difference. A tied-off
copy computes something else, so a saving is only an upper bound for what
a cheaper form of the item can give. The copies, scripts and logs stayed
in the build folder.

Synthesis of the same RTL gives the same figure, but a small change can
move abc's mapping of unrelated logic by about 100 LUT4 either way. Block
control, for one, went from 4,123 to 4,241 with its black boxes when only
the close module's restart port lost three bits, while the whole engine
fell by 71. We therefore judged every change on the whole engine as well.

Every change was checked with ``make unit-multih-correlative-engine``,
and those in the trellis unit also with
``make unit-multih-correlative-trellis`` and
``make unit-multih-correlative-trellis-reduced``, since the reduced-state
unit shares the front end. Each bench gave every check count of d29d3da
and caught every planted fault.

Where the area goes
-------------------

============================================  =============  ===========  ============
Item tied off in a copy                       Part           Part before  Saving
============================================  =============  ===========  ============
four threshold dividers of the carrier vote   close module   4,070        769
quality test (no locked close judged)         close module   4,070        713
two loop gain shifters (terms unshifted)      close module   4,037        424
timing search (no searching close)            close module   4,037        256
scalar words into the store buffer            block control  4,435        451
store side's lane choice                      block control  4,238        360
best-state tree of a loaded context           block control  4,435        269
16 lane sums (8 multipliers go with them)     ring           5,266        610
16 accumulator adds, made XORs                ring           5,266        384 in CCU2C,
                                                                          382 LUT4 more
load choice into stage 1                      ring           5,266        none (9 more)
frequency loop gain shifter                   ring           5,266        153
scaling shift and saturation, four lanes      trellis unit   12,629       824
============================================  =============  ===========  ============

The dividers, the gain shifters, the scaling shift, the lane sums and the
accumulators are all arithmetic that the class defines exactly, and we
found no cheaper exact form of them. A divider shared between slots would
need five quotient bits a clock, because four slots may close in one turn
and each vote is due about 27 clocks after its close, which puts five carry
chains in one clock. The quality test's 713 includes all that hangs on its
verdict, the restart's run count among it, and the new form of the test's
own arithmetic saved only 33 together with the dividers' subtraction.

Changes built
-------------

*Block control.* The best state of a loaded context came from a copy of the
model's tree, one level a clock. A running best that a word replaces only
when strictly ahead gives the same state, because the metrics of one step
lie within 2^15 of each other (the rule the unit's group bests already rest
on), and the start keeps its ten-clock wait, so its schedule does not move.
The record words are read at one slot only, the releasing one or else the
block end's, so they need one LUT RAM instead of two read copies.

*Close module.* The quality test now takes 256 x 3 x the excess off the
missed envelope and compares the rest with 4 x 3 x the envelope and 32 x
the envelope, so the two limits are not summed. Each quotient bit of the
dividers is one subtraction whose borrow makes the compare. The two kept
outcomes of the restart are formed for the slot whose turn comes next only,
which block control names (its sample-read slot), instead of for all four.

*Trellis unit.* Four small arrays that were flip-flops behind wide choices
now sit in LUT RAM with one read port each: the turned last-close
correlations by from-state symbol (the held quadratures take their value
from the operands' own read, because they are captured only while the
operands read the best state's group), the differential held quadratures
by pattern, the best state's scaled pairs by pattern parity, and the
decision and quadrature words by step tag. The turning's direction sizes
became two-term sums on shared partial products (9 y, 45 y = 9 y + 36 y,
53 y = 45 y + 8 y) in place of up to four-term shift-and-add trees.

Results
-------

Some lines::

    engine LUT4  15779 CCU2C  3456 DPR  568 FF  16340 EBR  40 MULT  44 LUTeq  24963
    throughput seed 1: 110394 passed, 0 failed
    THROUGHPUT blocks=64 samples=16384 clocks=36540 per_clock=0.4484 msps=33.63 required=25.0 margin=1.345 min_margin=1.300
    pass the engine bench fails on a restart that ignores an owed vote: FAIL clock 20579: channel 0 block 4 (slot 0) record word 3: engine d62000000, model d60000000

======================================  ==========================  ==========================
Figure                                  d29d3da                     62b9e35
======================================  ==========================  ==========================
engine, LUT equivalents                 26,138                      24,963
engine, LUT4, CCU2C, TRELLIS_DPR16X4    16,894, 3,554, 534          15,779, 3,456, 568
engine, flip-flops                      17,314                      16,340
engine, EBR, multipliers                40, 44                      40, 44
ring                                    5,266                       5,266
close module                            4,070                       3,956
block control (black boxes)             4,435                       4,241
trellis unit                            13,307                      12,493
engine bench, every case                the counts of d29d3da       the same counts, margin
                                                                    1.345
======================================  ==========================  ==========================

The commits in between give 25,815 for the engine at e0e6316 and 25,034 at
c028890. By part, every commit's figure is in its message.

``make pack`` at 0f97ef2 (62b9e35 with main merged) counts 94,369 LUT
equivalents for the whole design (112.8%, 96,829 at 820e2c4), with the two
engines at 24,869 and 24,794, and 104,277 logic cells after packing
(124.7%, 106,737 at 820e2c4).

``SEEDS="1 2" make multih-correlative-engine-timing`` at 0f97ef2 gives 64.25
and 65.36 MHz, against 64.15 and 65.39 MHz for d29d3da's RTL on the same
machine and seeds. On both seeds and in both runs the worst path is the chunk
path, from the ring store's EBR output through the base add into the unit's
normalization (15.57 and 15.30 ns after, 15.59 and 15.29 ns before), which
no change here touched. Logic cells after packing fell from 28,936 to 27,765.
At e0e6316 seed 1 had reached 67.29 MHz on the close's step request path
instead, and seed 2 65.42 MHz on the chunk path.

Main then took the restart that keeps the frequency word (9be63b6), which
changes the close module and the class. With it merged (e337b8d) every
engine bench case gives the same check counts as main's own RTL at 9be63b6
against the same class (restart seed 3 110,897, acquire-slow 269,955, the
others as at d29d3da, throughput margin 1.345), the new planted fault (a
restart from lock count 0) is caught, and the trellis and reduced-state
benches pass. The engine alone and its timing, both on four seeds with
``flow/ooc_pnr.sh``:

=====================================  ==========================  ==========================
Figure                                 9be63b6 (main)              e337b8d (merged)
=====================================  ==========================  ==========================
LUT equivalents                        26,150                      24,958
LUT4, CCU2C, TRELLIS_DPR16X4           16,910, 3,552, 534          15,784, 3,451, 568
flip-flops, EBR, multipliers           17,314, 40, 44              16,340, 40, 44
logic cells after packing              28,950                      27,758
MHz, seeds 1 to 4                      68.30, 64.21, 64.02, 64.28  64.98, 54.05, 64.97, 62.03
worst path                             chunk path on every seed    chunk path on seeds 1 and
                                                                   3, step request on 2 and 4
=====================================  ==========================  ==========================

On seeds 2 and 4 of the merged engine the worst path runs from the unit's
last tree stage through ``ending_valid``, the close's restart choice and the
engine's request choice into the unit's waiting request (18.50 and 16.12
ns, 14.51 and 12.12 ns of it routing). Its logic is the same as on main,
where it is shorter than the chunk path on all four seeds, and the only
change on it here makes the restart's input a register instead of a 4-way
choice, so we read it as placement of the smaller engine, but we did not
show that. The same path was the worst at e0e6316 on seed 1 (14.86 ns).

Main moved once more, to 3de31a2 (the slow miss test for a very noisy
carrier in the close module and the class, and a smaller shared
finalizer). Its quality test met ours in the merge (dedf673), which keeps
our compare without summed limits and adds main's slow test beside it.
Every engine bench case there gives the check counts of main's RTL at
3de31a2 against the same class (built from each, same cases), the 13
planted faults are caught, and the trellis and reduced-state benches pass.

=====================================  ==========================  ==========================
Figure                                 3de31a2 (main)              dedf673 (merged)
=====================================  ==========================  ==========================
engine, LUT equivalents                26,270                      25,028
engine, LUT4, CCU2C, TRELLIS_DPR16X4   16,962, 3,562, 546          15,786, 3,461, 580
engine, flip-flops                     17,326                      16,352
engine alone, MHz, seeds 1 and 2       64.74, 66.35                61.09, 65.12
engine alone, logic cells after        29,110                      27,866
packing
worst path                             chunk path on both seeds    step request on seed 1
                                                                   (16.37 ns), chunk path on
                                                                   seed 2 (15.36 ns)
=====================================  ==========================  ==========================

``make pack`` at dedf673 (12 min) counts 94,490 LUT equivalents for the
whole design (113.0%), with the engines at 24,981 and 24,907, and 104,468
logic cells after packing (124.9%). The known misses ``synth-fit`` and
``pack-fit`` give these figures.

Measured and not built
----------------------

- Five of the eight load-side lanes in EBR (45 per engine) saved 45
  TRELLIS_DPR16X4 but took 177 LUT4 more in block control, 3 LUT
  equivalents less in all, so it was dropped.
- The turned correlations in LUT RAM with the two reads of the old code
  took 160 TRELLIS_DPR16X4 and grew the unit by 192, which is why the
  built form reads each RAM once.
- The restart's kept outcomes compared as the run before the vote against
  the limit less one grew the close module by 45, so the run is still
  compared after its increment.
- ALU54B adders for eight of the ring's sixteen lane sums would save about
  290, but they need a cell model for the benches and a routed check of
  their placement, and neither exists.
- The unit's leading one and fit mask of each slot's amplitude are formed
  every clock for all four slots. Forming them only when an amplitude is
  written would save about 80 and needs a port change in both units.

What failed or was not run
--------------------------

Nothing that was built failed a bench. The engine alone no longer stays on
its chunk path on every seed after the merges with main (Results). Its
clock is worse on the seeds where the step request path is the worst: 54.05
and 62.03 MHz on seeds 2 and 4 at e337b8d against 64.02 to 68.30 on main at
9be63b6, and 61.09 MHz on seed 1 at dedf673 against 64.74 on main at
3de31a2 (main's worst path on both seeds is the chunk path, 15.45 and 15.07
ns). We did not work on that path, which belongs to the close's schedule,
and did not show why it lengthens. The reduced-state unit, which shares
the front end, went from 12,824 LUT equivalents at d29d3da to 12,052 at
62b9e35 alone, and its bench gives the counts of d29d3da. Timing of either
trellis unit alone (``make multih-trellis-timing``) was not run.
