Correlative engine alone: third round of endpoint cuts toward 100 MHz
=====================================================================

At 1a1d7f2 (the RTL of 262f4bb) the engine alone reached 85.59, 94.09,
89.99 and 94.96 MHz on seeds 1 to 4 (``make
multih-correlative-engine-timing``), and seed 1 was below the 87.6 MHz of
the earlier 16-state engine. We ran the target's yosys and nextpnr commands
with ``--sdf`` added, which gave the same four figures, and summed the SDF's
cell and routing delays to every register, RAM and multiplier input. The
sum agrees with nextpnr's critical path on every seed. The script stayed in
the build folder. Each round put every cut that the reports supported into
one run, and the next round read the new worst groups.

Cause and fix
-------------

Most worst paths had 7 to 8.4 ns of routing behind five to ten LUT levels,
and each of these groups had logic that a register could hold a clock
earlier or that could be written shallower. The worst figure of a group
(ns) comes from the run before its commit. Nothing the engine computes
moved.

==============================================  ============  ========  ==============================================
Group                                           Worst (seed)  Commit    Change
==============================================  ============  ========  ==============================================
ring's floor follow, subtraction, shift test,   11.68 (1)     d085c89   the change is formed from stage 1 in the odd
addition and clamp into ``floor_followed``                              clock before the move, the sum in the even
                                                                        clock after, the clamp as a bit test
front end's shared products behind the operand  11.11 (3)     d085c89   products taken in the multipliers' output
choice (multiplier output routed to fabric                              registers
flip-flops, about 2.4 ns)
close module's timing error, product and        10.74 (3)     d085c89   operands chosen in clock 1 by the lock, the
negation as two carry chains                                            product as one sum x + y + carry
front end's reciprocal behind the amplitude     10.63 (2)     d085c89   the read clock keeps twelve bits round the
index (nine LUT levels)                                                 leading one's byte, arrival an 8:1 choice
ring's leading one, shift and index in clock 6  10.73 (3)     b1c920c   leading one in clock 6, five bits and the
                                                                        table in clock 7
grant into the ring's banks and base memory     10.72 (3)     b1c920c   the fresh request's grant formed with its
                                                                        tests
ring's noise judgment behind 80 times the       10.24 (1)     b1c920c   the multiple formed in clock 4
envelope in the move
close module's timing value behind the          10.74 (2)     5489e95   an unconfirmed pick zeroes the factor
confirmation's compare
ring's arrival test from the lock count         10.41 (1)     5489e95   the lock count compares formed in clocks 4
compares against the scale's tables                                     and 5
trellis unit's running best of a group,         10.75 (3)     89d0256   a new state is ahead when the old metric
subtraction, zero test and sign into the clock                          less the new one is negative
enable
==============================================  ============  ========  ==============================================

Every register formed ahead has a simulation assertion against the value
it stands for, and the rewritten functions have initial blocks over their
inputs (the floor follow at every envelope for six floors and at the edges
of its change for every floor, the small product at every value and
factor, the amplitude window and the power's five leading bits for every
leading one on every single-bit value). Each was seen to fail on a planted
copy: the floor change from stage 2's floor, a clamp on floors up to 3, the
timing value chosen without the confirmation (d085c89's form), a factor of
-3 as twice the value, the window from bits 16 to 5, the window from the
next slot's leading one, the leading one from stage 2's power, 80 times
stage 1's envelope, the fresh grant without the age test, a lock count
compare with >= for >, the timing factor left unconfirmed and the running
best on a - b.

The trellis unit's running best relies on the metrics of a step lying
within 2^15 of each other, as its tree already did; the new test differs
from the old one only for a pair exactly 2^15 apart, and the assertion
compares the two at every state. The ring's arrival compares rely on the
hold taking one off the lock count only at the search start, which an
assertion checks.

Figures
-------

The timing target's commands with ``--sdf``, sizes from ``stat.txt``. The
last column is ``make multih-correlative-engine-timing`` itself at the
merge with main 90ee90b, whose engine RTL is that of 89d0256; it gives the
figures and critical paths of 89d0256 to the picosecond.

=========  ===========  ===========  ===========  ===========  ===========  ===========
Seed       1a1d7f2      d085c89      b1c920c      5489e95      89d0256      90ee90b
=========  ===========  ===========  ===========  ===========  ===========  ===========
1          85.59        93.27        96.03        97.43        98.74        98.74
2          94.09        96.89        93.14        99.93        95.08        95.08
3          89.99        93.16        92.65        93.04        98.62        98.62
4          94.96        92.13        96.53        102.01       96.15        96.15
LUT4       14,684       14,651       14,695       14,733       14,654       14,654
CCU2C      3,297        3,293        3,296        3,304        3,305        3,305
LUT eq.    23,490       23,449       23,499       23,553       23,476       23,476
FFs        16,675       16,346       16,362       16,366       16,366       16,366
=========  ===========  ===========  ===========  ===========  ===========  ===========

The flip-flops fall by 329 at d085c89, because the sixteen shared products
sit in the multipliers' registers. 5489e95 costs 54 LUT equivalents for the
ring's two further lock count compares, and 89d0256 saves 77 by dropping
the groups' zero tests, so the engine ends 14 LUT equivalents below
1a1d7f2. Every seed is above the 87.6 MHz of the earlier 16-state engine,
and no seed reaches 100 MHz, so the target still fails.

Some lines::

   1a1d7f2 seed 1: clk-to-q u_ring.stage[2] ... setup 11.68 u_ring.floor_followed.LSR (3.75 ns logic, 7.93 ns routing)
   1a1d7f2 seed 3: clk-to-q u_trellis.front.differential_use ... setup 11.11 u_trellis.front.shared[1].M
   1a1d7f2 seed 4: clk-to-q u_close.first ... setup 10.53 u_close.errors.DI
   90ee90b: FAIL engine seed 2: 95.08 MHz (target 100 MHz), TRELLIS_COMB: 26112/ 83640 31%
   90ee90b seed 1: clk-to-q store_count ... setup 10.13 scalar_value.DI (2.12 ns logic, 8.00 ns routing)
   90ee90b seed 2: clk-to-q u_trellis.branch_best ... setup 10.52 u_trellis.decision.WD (2.17 ns logic, 8.35 ns routing)
   90ee90b seed 3: clk-to-q base_part ... setup 10.14 u_trellis.front.normal[1].DI (3.14 ns logic, 7.00 ns routing)
   90ee90b seed 4: clk-to-q odd ... setup 10.40 u_trellis.requests.fresh_read.DI (2.33 ns logic, 8.07 ns routing)

Merge with the area round
-------------------------

f02f909 merges main at abd9048, whose area round scales the normalized
correlations instead of the raw ones and takes the pattern sizes in ones'
complement (``runs/multih-correlative-area-03``). The front end keeps main's
step fields with this round's amplitude window. ``make
multih-correlative-engine-timing`` there gives the following, beside main's
own engine at 6303cfc (the RTL of abd9048) as that record gives it:

=========  ===========  ===========
Seed       6303cfc      f02f909
=========  ===========  ===========
1          90.05        88.67
2          90.36        98.63
3          82.80        98.23
4          94.68        95.18
LUT4       13,970       13,983
CCU2C      3,126        3,134
LUT eq.    22,438       22,467
FFs        16,404       16,093
=========  ===========  ===========

At f02f909 the engine takes 29 LUT equivalents more than main's and 311
flip-flops fewer. Seed 1 ends on block control's loader, from the fetch
choice into the loader state's enable, and seeds 2 and 3 on block control's
capture of the best state and path, none of which this round changed::

   f02f909: FAIL engine seed 1: 88.67 MHz (target 100 MHz), TRELLIS_COMB: 24993/ 83640 29%
   f02f909 seed 1: clk-to-q fetch_pair[1] ... setup 11.28 loader.CE (2.33 ns logic, 8.95 ns routing)
   f02f909 seed 2: clk-to-q capture_slot ... setup 10.14 cap_best.LSR (2.27 ns logic, 7.87 ns routing)
   f02f909 seed 3: clk-to-q cap_best ... setup 10.18 cap_path.M (1.71 ns logic, 8.47 ns routing)
   f02f909 seed 4: clk-to-q u_ring.clock ... setup 10.51 u_close.slow_miss.WD (3.25 ns logic, 7.26 ns routing)

Benches
-------

At every commit of the round the engine bench's cases give the check counts
of 1a1d7f2 line for line (directed 91,518, stress 57,875, 57,697, 84,512,
66,147 and 66,776, search 20,367, acquire 135,618, acquire-slow 270,024,
restart 110,945, swap 91,454, ppm 254,075, arrival 216,544, 216,625,
216,685, 216,658, 379,057 and 379,042, throughput 110,382), and throughput
seed 1 takes 36,468 clocks (margin 1.348), so the schedule did not move by
a clock. ``make unit-multih-correlative-engine`` passes at d085c89 and at
90ee90b with all 23 fault checks caught. The ring bench gives 2,112,043 to
2,154,684 checks a seed at b1c920c and 5489e95, the trellis bench 52,748 to
162,140 at b1c920c and 89d0256, and the reduced-state bench 15,620 to
146,620 at b1c920c, the counts of 1a1d7f2, each with its faults caught.
The lint targets of the engine, the ring and both trellis units pass.

At f02f909 the engine bench's cases give the counts of main's RTL at
abd9048 line for line (search 20,373, acquire-slow 270,048, swap 90,062,
ppm 253,991, arrival 216,547, 216,607, 216,688, 216,658, 379,009 and
379,030, the other cases as above, throughput 36,468 clocks), and ``make
unit-multih-correlative-engine`` passes with all 23 fault checks caught.
The trellis and reduced-state benches give 52,748 to 162,136 and 15,620 to
146,616 checks a seed, main's counts, with their faults caught.

Not run or not checked
----------------------

Two cuts were run and dropped. A scalar store word laid out by count as
one 16:1 choice (block control's ``scalar_value``) cost 89 LUT equivalents
over 89d0256 and gave 92.11, 99.18, 90.39 and 98.15 MHz. Forming the ring's
other arrival terms in clock 5 as well took the ring off every seed's worst
paths but gave 98.66, 96.26, 88.21 and 94.86 MHz, with seed 3 on block
control's capture from its record count (11.34 ns); a planted copy without
the set floor's term passed there, because that term never changes the
test. Both are below 89d0256's worst seed, so 89d0256 stays.

The worst paths left are outside the parts this round changed or need a
clock of latency: the trellis unit's add-compare-select into its decision
memory, the close's step request through block control into the unit's
waiting requests, the close module's quality and slow-miss flags, the
front end's normalization behind the chunk's base add and block control's
capture and scalar word, and after the merge block control's loader and
capture. Hold timing, the whole chip's place and route, the units alone
and the part sizes (``make multih-correlative-engine-size``) were not run.

Whole design
------------

``make synth pack`` at 9cf1e98 (f02f909 with main's SOQPSK-TG timing work,
which leaves the multi-h engine as it is) counts 89,438 LUT equivalents
(106.9%) in synthesis, with the engines at 22,356 and 22,288, and needs
98,846 logic cells (118.2%) after packing, against 89,227, 22,306, 22,240
and 98,613 (117.9%) at main's 64311de. The round costs each engine about 50
LUT equivalents in the whole design (29 alone) and the design 233 logic
cells; ``synth-fit`` and ``pack-fit`` stay known misses.

At e33a3cf
----------

With the fourth area pass and the landing check of
``runs/multih-timing-ppm-05`` merged, ``make multih-correlative-engine-timing``
at e33a3cf gives 96.45, 94.16, 96.13 and 98.65 MHz on seeds 1 to 4 (25,075
logic cells after packing). ``placement-e33a3cf-seed2.png`` is seed 2 (the
worst), routed again from the same netlist with ``--write``, one colour per
part (``placement-legend.txt``: trellis unit red, block control green, ring
yellow, close module blue, finalizer orange). Some lines::

    seed 1: store_part -> chunk_value -> u_trellis.front.normal[3]   2.90 ns logic, 7.47 ns routing
    seed 2: u_trellis.requests.fresh_go -> grant -> base_memory.0.1_DOB6   2.33 ns logic, 8.29 ns routing
    seed 3: u_trellis.front.g_shared[8].u_mult.P8 -> formed -> projection   2.80 ns logic, 7.61 ns routing
    seed 4: u_ring.clock -> u_close.verdict[3] -> u_close.slow_miss   3.31 ns logic, 6.82 ns routing
    Max frequency for clock 'clk': 94.16 MHz (FAIL at 100.00 MHz)

Every worst path is mostly routing. No seed reaches 100 MHz, and hold was
not checked.
