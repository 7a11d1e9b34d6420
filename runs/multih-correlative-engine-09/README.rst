Correlative engine alone: second round of endpoint cuts toward 100 MHz
======================================================================

At ba4fe41 the engine alone reached 92.30, 94.12, 89.86 and 92.04 MHz on
seeds 1 to 4 (``make multih-correlative-engine-timing``). We ran the target's
yosys and nextpnr commands with ``--sdf`` added, which leaves placement and
routing as they are (the four figures came out the same), and summed the
SDF's cell and routing delays to every register and RAM input, leaving out
the constant nets as nextpnr does. The sum agrees with nextpnr's critical
path on every seed (10.834, 10.625, 11.129 and 10.865 ns on seeds 1 to 4).
The script stayed in the build folder.

Cause and fix
-------------

The four seeds at ba4fe41 had 67 to 334 endpoints above 10 ns. Grouped by
endpoint register and source, these groups came up on more than one seed or
had a cause that could be cut without a schedule change:

=========================================================  ==================  =========================================
Group                                                      Worst (seed)        Change
=========================================================  ==================  =========================================
front end's amplitude index, behind the read slot's        11.13 ns (3)        the step captures its slot's amplitude in
4:1 choice                                                                     the read clock and forms the index and
                                                                               reciprocal at arrival
ring's timing increment, add and two compares              10.87 ns (4)        bounds from the sum's top bits
ring's frequency and phase step through the search wait    10.66 ns (4)        wait test and gear for both noise
(stage 3 and ``phase_step``)                                                   judgments formed in clock 4
ring's floor follow, two chains and two compares           10.86 ns (3)        follow step formed in clock 4, compares
                                                                               written as bit tests
ring's arrival test into the lock count's clear            10.47 ns (2)        three times the floor with the move, 60
(floor times three, envelope times 60, spread compare)                         times the envelope in clock 4, the
                                                                               spread compare in clock 5
close module's timing codes behind the stretch compares    10.63 ns (2)        codes summed for each stretch, then chosen
close module's deferred error, write enable through the    10.74 ns (1)        clock 1 takes the search start compare of
settings RAM, the plan and the search start compare                            clock 0
close module's square table into the residual              10.83 ns (1)        table read in clock 2, word held a clock
                                                                               in flip-flops
ring's accumulator reads and store writes behind the       10.71 ns (1)        read address formed with the stage move
close and restart flags
=========================================================  ==================  =========================================

Nothing the engine computes moved. Each register formed ahead has a
simulation assertion against the value it stands for, and the bit tests that
replace compares have initial blocks over their inputs (the timing bound at
the edges of every top-bit pattern, the floor follow at every envelope for
six floors). Each was seen to fail on a planted copy: the square index from
``errors.imaginary``, the wait test on stage 3's offset, the floor from stage
1's envelope, the search start compare without the restart term, the bound
on ``step[33:32] == 3``, a floor change without bit 0, a clear address
without the restart flag, 60 times stage 1's envelope, stage 2's floor in the
triple and a halved spread product. A floor clamp without the sign test
passed, because the followed floor is never negative for an unsigned
envelope and floor.

The envelope's multiple first failed its assertion on stress seed 4, after
a one-clock reset had left it with the last slot's value. The reset now
clears it. Stage 3 holds no sample in that clock, so no result had changed.
The engine bench's ``timing_narrow`` fault edits the stretch loop now.

Figures
-------

The timing target's commands with ``--sdf``, sizes from ``stat.txt``, logic
cells from the seed 2 log:

==========  ==========================  ====================  ========  ==========  ===========
RTL         Fmax, seeds 1 to 4 (MHz)    LUT4, CCU2C, DPR16X4  LUT eq.   Flip-flops  Logic cells
==========  ==========================  ====================  ========  ==========  ===========
ba4fe41     92.30, 94.12, 89.86, 92.04  14,717, 3,315, 553    23,559    16,541      26,185
first five  87.32, 83.74, 93.61, not    14,714, 3,303, 553    23,532    16,595      26,156
            routed
574154c     not routed, 93.50, 93.47,   14,791, 3,291, 553    23,585    16,642      26,215
            85.45
e41bab8     98.74, 91.52, 92.28, 91.31  14,764, 3,288, 553    23,552    16,643      26,178
984f737     94.75, 97.05, 90.79, 95.08  14,652, 3,291, 553    23,446    16,675      26,078
==========  ==========================  ====================  ========  ==========  ===========

"First five" is the square table, timing bound, wait test, floor follow and
amplitude capture alone. 574154c's figures come from its RTL without the
envelope multiple's reset. Seeds marked not routed were stopped 19 and 9
minutes after nextpnr started, still in the router, to free the machine for
the next RTL.

At e41bab8 (the RTL of the merge 2a5d7a7, which brought only README text
from main) the worst seed is 91.31 MHz against 89.86 at ba4fe41, and the
endpoints above 10 ns fall from 322, 67, 144 and 334 on seeds 1 to 4 to 5,
191, 43 and 115. Seed 2 moved down by 2.6 MHz with placement. The engine
takes 7 LUT equivalents fewer and 102 flip-flops more than at ba4fe41.
Worst paths at e41bab8 (summed SDF delays)::

   seed 1  10.128  u_close.timing_step       <- u_close.later         gain shift and the sixth's add
   seed 2  10.927  u_close.errors (timing)   <- u_close.first         choice, small product, negation
   seed 3  10.836  record_word               <- drain_pick            block control's record memory
   seed 4  10.952  u_trellis.requests.pending <- u_close.due          restart outcome, step request, grant

Both small timing products formed side by side and chosen afterwards cut
the choice's fan-out from the head of seed 2's path, but synthesis gave
14,837 LUT4 and 3,302 CCU2C (23,653 LUT equivalents, 101 more than
e41bab8), so the change was dropped before place and route. Operands chosen in
clock 1 by the lock instead (2512a07, 23,572 LUT equivalents) computed the
same product, and the bench's cases gave the counts of e41bab8 line for
line, but its placement put seed 1 at 83.93 MHz on the grant's chunk read
address into the ring's banks and into logic that synthesis built beside
the base memory's read port (the read address through LUTs into a register
of the output word, 11.92 ns),
with seeds 3 and 4 at 95.12 and 92.57 MHz. That is below the 89.86 MHz
stated for ba4fe41, so c153b5b reverts it and the branch keeps e41bab8's
RTL. The same grant group reached 10.95 ns on 574154c's seed 4 and 10.66 ns
on e41bab8's seed 2.

984f737 merges main at 304b7f1, whose area round changed the unit's branch
choice and gave 87.41, 91.83, 94.84 and 82.71 MHz with main's timing RTL
(1837ec3, ``runs/multih-correlative-area-02``). With this round on top the
endpoints above 10 ns are 34, 5, 202 and 71 on seeds 1 to 4, and the engine
takes 29 LUT equivalents and 102 flip-flops more than at 1837ec3. Worst
paths at 984f737::

   seed 1  10.554  u_trellis.requests.waiting <- u_ring.clock         hold, step request, grant
   seed 2  10.304  u_close.errors (timing)    <- u_close.first        choice, small product, negation
   seed 3  11.015  u_ring.floor_followed      <- u_ring.stage[2]      follow step in clock 4
   seed 4  10.517  record_word                <- drain_pick           block control's record memory

Benches
-------

At e41bab8 the engine bench's cases give every count of ba4fe41 (directed
91,518, stress 57,875, 57,697, 84,512, 66,147 and 66,776, search 20,367,
acquire 135,618, acquire-slow 270,024, restart 110,945, swap 91,454, ppm
253,967, arrival 216,544, 216,604, 216,688, 216,658, 379,057 and 379,042,
throughput 110,382, 110,496 and 110,607), and throughput seeds 1 to 3 take
36,468, 36,598 and 36,726 clocks (margins 1.348, 1.343 and 1.338), so the
schedule did not move by a clock. ``make unit-multih-correlative-engine``
at the merge 2a5d7a7 gives the same counts and catches all 20 planted and
fault checks. At 984f737 it gives the same counts again, throughput seeds
2 and 3 the same clocks, and all 21 fault checks of the merged bench are
caught. The trellis and reduced-state
benches give 52,748 to 162,140 and 15,620 to 146,620 checks a seed at
574154c, and the ring bench 2,112,043 to 2,154,684 at e41bab8, the counts
of 376a293. At 984f737 the trellis and reduced-state benches give the same
ranges and catch their three faults each, and the ring is as at e41bab8.

Not run or not checked
----------------------

Hold timing, the whole chip, the unit alone (``make multih-trellis-timing``),
the ring alone and the part sizes (``make multih-correlative-engine-size``)
were not run. No seed reaches 100 MHz. The groups left are the close
module's timing error and step (clocks 2 and 3 each carry a product or a
shift and an add), the close's request into the unit's waiting requests
through block control, the grant's chunk read into the ring's banks and
the base memory (the logic beside its read port was not traced), block
control's record word and first-word flags, the
front end's normalization after the base add and its operand sharing, and
the unit's running best. The request and grant paths cross three modules,
and each of the others needs either a clock of latency, which would move
the schedule, or more logic than this round allowed.
