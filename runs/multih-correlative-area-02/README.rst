Correlative engine area, second pass without changing the arithmetic
====================================================================

At 376a293 the engine alone took 25,179 LUT equivalents against the 12,000
that the device leaves each engine. The first pass (``runs/multih-correlative-area-01``)
tied items off one at a time. This time we first measured where every LUT
goes, then built only changes that leave every value of the class
(``model/src/multih_correlative.cpp``) the same. The class did not change,
and no arithmetic change was studied in the model.

Method
------

We synthesized the engine as ``make multih-correlative-engine-timing`` does
(``synth_ecp5 -nowidelut``) and wrote the netlist out. A short script in the
build folder then gave each LUT4 (one) and CCU2C (two) to the flip-flops,
RAM and multiplier inputs that its output reaches through other logic,
split evenly when it reaches several, and added the costs up by register
name. The sum equals the netlist's LUT equivalents. It shows which
register's input logic is large, but logic shared between registers is
spread over them, so a figure is a guide and not a bound. Two items were
also tied off in a copy of the unit at ee23365 to check the largest ones.
Parts were synthesized alone as ``make multih-correlative-engine-size``
does it. The copies, netlists and logs stayed in the build folder.

Where the area goes
-------------------

By fan-out, in LUT equivalents of the whole engine:

==========================================================  ========  ========
Logic in front of                                           376a293   f4763ce
==========================================================  ========  ========
branch choice (16 x 12 bits, 8-way, signed)                 1,520     1,152
candidate sums and from-state words                         1,450     1,104
pair and final compares, survivors, running bests, tree     1,597     1,634
metric RAM write choice and lane registers                  772       770
projection terms (chunk delay and set)                      649       479
normalization shift and saturation                          450       380
scaling shift and saturation                                583       442
scaling low products and sum                                392       393
differential branch sums                                    176       176
step fields at arrival                                      337       171
amplitude and held values by slot                           532       532
store buffer word choice (block control)                    611       607
correlation chunk choice and gate (block control, ring)     291       99
ring stage registers                                        1,016     998
ring lane sums                                              577       577
ring discriminator and scaled error                         395       286
close module's errors and codes                             411       237
==========================================================  ========  ========

Tied off in the unit at ee23365 (11,493 alone): a unit whose requests are
never differential takes 9,581 (1,912 less, and 2 EBR and 2 multipliers),
and one that reads every branch at direction 0, which also drops seven of
the eight projections of each pattern, takes 9,759 (1,734 less). Both are
close to the first measurements of the rebuilt unit (3,115 and 1,710 at
9b5ea80), less what this pass took out of the differential sizes.

Most of what is left is arithmetic that the class fixes or a choice the
data flow needs. The store buffer word chooses one of about 24 register
bits per output bit, 19 LUT4 a bit, and its scalar words are captured in
four different clocks, so they can't be written to a RAM one at a time.

Changes built
-------------

*Variable shifts.* Yosys builds a variable shift smallest step first, each
step as wide as the value. Written with the largest step first, every
later step is only as wide as the bits that still reach the result. That
took 200 out of the unit's normalization and scaling (75a9af0). In the
ring the discriminator and the scaled error were shifted in full and then
tested for fit on the shifted value, so every step stayed wide; they now
shift largest step first and test the unshifted value against a mask of
the shift (ae3a1b3). The amplitude's and the power's five leading bits are
taken the same way.

*One-hot selects.* The branch choice was an 8-way multiplexer on each
symbol's 3-bit place, seven LUT4 a bit without wide LUTs. The address stage
now registers the place as eight one-hot bits, and each branch bit ORs the
eight values ANDed with their bits, five LUT4 a bit, which took 176 out of
the unit (f4763ce). The same for the store buffer's 16 scalar words saved
only 26 in block control and was not kept.

*Choices with a composite select.* The candidate sums took each from-state
word through a choice of step kind, count, half and clear flag. The address
stage now registers the sub-bank bit, and a cleared step's words are zeroed
as they enter their register (a transfer keeps its own), which took 389
out of the unit. The scaling's fit mask was a compare in int arithmetic,
20 carry chains, and is now a table of the leading one (ee23365).

*Negations.* A branch of the upper half is held in ones' complement, and
its sums take one more low bit whose carry supplies the missing one, so the
16 negations go. Projections stay within 1,440 in size, so the negation
never wraps. The decision and quadrature words undo the complement.

*Duplicates.* A differential close read its pattern's size from a second
copy of the size RAMs carried through the running bests; it now reads the
one copy at the winner's pattern (75a9af0). The close module's two small
products of the timing error became one, because a close takes it from one
trellis only (ee23365), and the choice of that trellis is registered a
clock ahead (0008f76, below). The spread's root scale shares 3 x and 27 x.

*Ring store.* The banks other than the chunk's own clear their output
register in a read, so an OR of four replaces the position multiplexer
(75a9af0).

Results
-------

Some lines::

    part         LUT4  CCU2C   DPR  EBR  MULT  LUT eq.
    ring         2101   1171    96   17    20     4827
    close        2770    563    48    3     2     4088
    trellis      8123   1373   112   12    22    11317
    control      2458    208   285    8     0     4014
    THROUGHPUT blocks=64 samples=16384 clocks=36468 per_clock=0.4493 msps=33.70 required=25.0 margin=1.348 min_margin=1.300
    pass the engine bench fails on a timing error source formed ahead without the walk test: [65649] %Error: multih_correlative_close.sv:654: Assertion failed in TOP.multih_correlative_engine.u_close: slot 1 timing error source formed ahead differs
    FAIL engine seed 1: 70.67 MHz (target 100 MHz),         TRELLIS_COMB:   25962/  83640    31%
    FAIL engine seed 2: 74.58 MHz (target 100 MHz),         TRELLIS_COMB:   25962/  83640    31%
      FAIL TRELLIS_COMB    100838 of  83640  120.6%

===============================  ==================  ==================  ==================  ==================  ==================
Engine alone, synthesis          376a293             75a9af0             ae3a1b3             0008f76             f4763ce
===============================  ==================  ==================  ==================  ==================  ==================
LUT equivalents                  25,179              24,525              23,698              23,477              23,324
LUT4, CCU2C, TRELLIS_DPR16X4     15,935, 3,460, 581  15,395, 3,459, 553  14,680, 3,403, 553  14,627, 3,319, 553  14,478, 3,317, 553
flip-flops                       16,588              16,408              16,414              16,417              16,449
EBR, multipliers                 40, 44              40, 44              40, 44              40, 44              40, 44
===============================  ==================  ==================  ==================  ==================  ==================

ee23365, between ae3a1b3 and 0008f76, gave 23,474 LUT equivalents (14,638
LUT4, 3,312 CCU2C, 553 TRELLIS_DPR16X4) and 16,414 flip-flops.

=============  ==================================  ==================================
Part alone     376a293                             f4763ce
               (LUT4, CCU2C, DPR, LUT eq.)         (LUT4, CCU2C, DPR, LUT eq.)
=============  ==================================  ==================================
ring           2,572, 1,164, 96, 5,284             2,101, 1,171, 96, 4,827
close module   2,884, 591, 48, 4,258               2,770, 563, 48, 4,088
trellis unit   8,967, 1,505, 140, 12,537           8,123, 1,373, 112, 11,317
block control  2,458, 208, 285, 4,014              2,458, 208, 285, 4,014
=============  ==================================  ==================================

EBR and multipliers by part did not change (ring 17 and 20, close module 3
and 2, unit 12 and 22, block control 8 and 0). The figures at f4763ce are
those of ``make multih-correlative-engine-size``. The reduced-state unit,
which shares the front end, went from 12,082 to 11,504 alone (ee23365; its
files have not changed since). In the fan-out split the projection terms
fell by 170 at f4763ce although their logic did not change, which shows how
far the split moves with the mapping.

Every change was checked with ``make unit-multih-correlative-engine``, and
the trellis, reduced-state and ring benches where it touched them. Each gave
every check count of 376a293 (engine throughput margin 1.348; unit 52,748,
52,748, 52,748, 53,076 and 162,140; reduced-state 46,732, 46,732, 46,732,
46,932, 146,620 and 15,620; ring 2,139,977 to 2,154,684 on its eight seeds)
and caught every planted fault. After the merge with main (071086e, whose
bench shares one carrier setup between cases) the engine bench gave the
same counts again, and at 6f510d0, the head after the last merge, so did
every bench named here. ``make tb`` there (the top level's self-test,
``smoke`` and ``full_load_short`` against the chain model) passed 1,874 and
11,221 checks with none failed, and ``make lint`` of the whole design gave no
warning. f4763ce changed only the unit's branch choice, and the engine and
unit benches gave the same counts again, and ``make tb`` the same 1,874 and
11,221 passed checks.

``make synth pack`` with both engines:

================================  ==================  ==================  ==================
Whole design                      2ce7a27             0008f76             f4763ce
================================  ==================  ==================  ==================
LUT equivalents, synthesis        94,779 (113.3%)     91,487 (109.4%)     91,216 (109.1%)
multi-h engines                   25,084, 25,091      23,462, 23,405      23,271, 23,180
logic cells after packing         104,787 (125.3%)    101,125 (120.9%)    100,838 (120.6%)
cells over the device             21,147              17,485              17,198
================================  ==================  ==================  ==================

The split by unit moves between runs by several hundred at the boundaries
(one SOQPSK engine 6,798 at f4763ce against 5,970 to 5,981 at 0008f76, the
buffers 5,650 against 6,415), so only the totals and the engines compare.

The engine alone (``SEEDS="1 2" make multih-correlative-engine-timing``,
seeds 3 and 4 from the same netlist through ``flow/ooc_pnr.sh``):

===========================  ==========================  ==========================  ==========================  ==========================
Figure                       e0444b2                     ee23365                     0008f76                     f4763ce
===========================  ==========================  ==========================  ==========================  ==========================
logic cells after packing    28,023                      26,108                      26,119                      25,962
MHz, seeds 1 to 4            75.66, 76.69, 75.00, 77.85  73.63, 76.90, 74.24, 77.35  76.15, 77.12, 70.65, 74.24  70.67, 74.58, 78.93, 78.41
===========================  ==========================  ==========================  ==========================  ==========================

At ee23365 seeds 1 to 3 ended on the close module's presence vote into its
restart limit compare (``at_limit``, 13.00 to 13.58 ns, about 9 ns of it
routing), whose logic this pass did not change and which ended seeds 2 and
3 at e0444b2 too. Seed 4 ended on a path this pass had made: the plan's
search-end compare chose the operands of the shared timing product in the
same clock (``u_close.plan`` to ``u_close.errors``, 12.92 ns, 4.43 ns of it
logic). 0008f76 registers that choice in the clock before. There seeds 1
and 3 end on the result slot into ``at_limit`` (13.13 and 14.15 ns, 9.14 and
10.13 ns routing) and seeds 2 and 4 on the ring's stage 3. At f4763ce seed
1 ends on the ring's clock through the hold into the step request (14.15
ns, 3.16 ns logic and 10.99 ns routing), seeds 2 and 3 on the ring's stage 3
(13.41 and 12.67 ns) and seed 4 on the grant's read tag into the front's
amplitude index (12.76 ns, 2.75 ns logic). None of these paths has more
logic than at e0444b2 except the one that 0008f76 took back, and the same
seed moves by up to 8 MHz between 0008f76 and f4763ce, which differ only
in the branch choice, so we read the spread as placement. We did not show
more than that. The worst seed, 70.67 MHz at f4763ce (70.65 at 0008f76), is
below the 75.00 MHz worst seed of e0444b2 and below the engines' 75 MHz.

Measured and not built
----------------------

Each of these was synthesized and came out larger on the part alone, so it
was dropped: the close module's and the ring's gain shifters largest step
first (4,309 against 4,258, 5,005 against 4,979; a left shift needs every
output bit), the restart run's limit compared before its increment (close
module 63 more), one size of each derotated sample shared by the power and
the envelope (ring 20 more), and upper-half branches in ones' complement
with a 1-bit addend in place of the low carry bit (unit 294 more, because
yosys built the addend as a separate incrementer).

Not tried: the timing integrator's clamp in 24 bits (about 30), the
threshold and never flags of the vote in LUT RAM with one shared sum (about
20 after the write choice), and the compares of the add-compare-select
without their zero test, which is exact only while no two metrics lie
exactly 2^15 apart.

After the merge with main
-------------------------

Main then took two changes of the quality test into the class and the close
module (dfa611b). With them merged (a0ca499) every engine bench case gives
the check counts of main's RTL at dfa611b against the same class (restart
seed 3 110,945, the others as before), the ring bench those of dfa611b, the
unit and reduced-state benches those of 376a293, and every planted fault is
caught, the timing error source's among them.

====================================  ==================  ==================
Figure                                dfa611b (main)      a0ca499 (merged)
====================================  ==================  ==================
engine alone, LUT equivalents         23,546              23,372
engine, LUT4, CCU2C, TRELLIS_DPR16X4  14,668, 3,333, 553  14,514, 3,323, 553
engine, flip-flops                    16,433              16,468
ring, close module, block control     not measured        4,844, 4,207, 3,994
whole design, synthesis               not run             91,272 (109.1%)
multi-h engines                       not run             23,330, 23,272
logic cells after packing             not run             100,906 (120.6%)
====================================  ==================  ==================

Main at dfa611b already held this pass up to ee23365. Timing of that merge
was not run.

Main then took the engine's clock work (f299f1a: decisions formed a clock
ahead or held in registers, 92.30, 94.12, 89.86 and 92.04 MHz alone at
863a6fd). It registers the close's timing error source itself, so the merge
(1837ec3) keeps main's register in place of the one of 0008f76, and the
bench's planted fault for it now leaves the walk test out of main's register
and trips main's assertion. Every engine bench case there gives the check
counts of main's RTL at f299f1a, and the ring, unit and reduced-state benches
give their counts as before.

====================================  ==================  ==================
Figure                                f299f1a (main)      1837ec3 (merged)
====================================  ==================  ==================
engine alone, LUT equivalents         23,559              23,417
engine, LUT4, CCU2C, TRELLIS_DPR16X4  14,717, 3,315, 553  14,567, 3,319, 553
engine, flip-flops                    16,541              16,573
ring, close, block control, unit      not measured        4,844, 4,213, 4,002, 11,319
MHz, seeds 1 to 4                     92.30, 94.12,       87.41, 91.83,
                                      89.86, 92.04        94.84, 82.71
                                      (863a6fd)
====================================  ==================  ==================

Seeds 1 and 3 of the merge end on the grant's fresh read through the
chunk's half into the address of a ring store bank's EBR (11.44 and 10.54
ns, 9.34 and 8.65 ns of it routing), seed 2 on the ring's timing increment
(10.89 ns) and seed 4 on the ring's stage 3 (12.09 ns, 4.22 ns logic and
7.87 ns routing). Seeds 1, 2 and 4 are below main's, and seed 4 below the
87.6 MHz of the earlier 16-state engine that main's seeds all exceed. The
store banks' output clear (75a9af0) adds a reset pin on each of the 12
store EBR, driven from the same chunk read as their addresses, so it is the
first change to take back in a check. A copy of 1837ec3 with the old
position multiplexer in the ring (23,627 LUT equivalents, 210 more), placed
and routed from its own netlist on seeds 1 and 4 only, gave 86.93 and 88.68
MHz (87.41 and 82.71 with the OR), ending on the ring's stage 3 into a store
EBR's data input and on the close's taken step into its deferred error's
enable, both mostly routing. Two seeds do not decide it, and the copy was
not committed.

What failed or was not run
--------------------------

The first build of the close's 12-bit error products lost the sign of the
differential error in the concatenation with its six zero bits. The engine
bench failed arrival seeds 5 and 6 with one wrong record word each (clock
147,021: engine a19040000, model a18fc0000), and the sign is now extended
before the cast. The shared timing product of ee23365 lengthened the path
that ended seed 4, as above. Nothing committed failed a bench.

Every seed of the engine alone stays below its 100 MHz target, its worst
seed fell from 75.00 MHz at e0444b2 to 70.67 MHz, and seeds 1 and 2 at
f4763ce (70.67 and 74.58 MHz) are below those of e0444b2 (75.66 and 76.69),
while at 0008f76 they were above them. Merged with main's timing changes
(1837ec3) the worst seed is 82.71 MHz against 89.86 for those changes
alone. The whole design still needs 120.6%
of the device's logic cells. No arithmetic change of the class was studied
in the model in this pass. The trellis unit's own timing (``make
multih-trellis-timing``) was not run, nor were the top-level cases other
than ``smoke`` and ``full_load_short``.
