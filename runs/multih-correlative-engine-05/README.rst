Correlative engine: the close posts in clock 0 and votes without a hold
=======================================================================

At 7849cc1 the engine's throughput case gave a margin of 1.180 against the
specification's 1.3, with 3,319 held close samples at seed 1. The close
module took the last step's results in clock 0 of the close sample and posted
the new step in clock 2. Its carrier vote waited for the shared multipliers
in the slot's clock 2 s + 5 and wrote the presence in 2 s + 7, and the engine
held the slot's next close until then (review row 57), so a close needed its
last step's results four clocks before it entered. 1,880 of the held samples
waited only for that vote. The schedule count gave 1.364 to 1.374 for a close
that posts in clock 0, takes the results up to clock 2 and does not hold for
the vote (review row 54).

Cause and fix
-------------

None of the step request's fields depends on the last step's results, so the
close module now forms the request in clock 0 from the ring's lock count, the
schedule and the live flags of the slot's trellis words. The results are still
taken in clock 0, and a step that ends in clock 1 is taken from new
``ending`` outputs of the trellis unit, which show the last tree level and
the update registers a clock before the slot's state does. The engine holds a
close only while its slot's step does not end by clock 1. A step posted in
that clock waits one clock in the engine's deferred register, because the
unit reads the slot's best state and region at the request. Taking the
results later than clock 1 would have put the confirmation, the held
quadrature's choice and the error's product into clock 2 with the results'
read, and steps posted in clock 0 end in odd clocks anyway (below).

The vote was 16 size r > power (786432 + 24 r), with r = rate >> 15. For whole
numbers and r > 0 it equals size > (floor(786432 power / r) + 24 power) / 16,
rounded down, and with r = 0 it never holds. Each slot now has a divider that
takes its close's power in clock 1 and forms that threshold two quotient bits
a clock, ready from clock 18, while the unit's results come from clock 29 on.
The next close reads the presence in its clock 2 instead of clock 0, so close
n + 1 still steers with close n's vote. The vote no longer takes the shared
multipliers (39667af).

At 39667af the vote was a 25-bit compare in the result's own clock, from the
unit's ``result_size`` across the engine, followed by the presence update in
the same clock. On seed 1 of the engine's timing run that was the worst path
(16.59 ns, 11.66 ns of it routing), so the unit now also shows the size on
its ending outputs, the compare is registered in the clock before the result,
and the result's clock chooses between the two outcomes formed beside it
(5dc9ba4).

Two simulation assertions guard the order: one fails if a slot compares for
its vote before its threshold is ready, the other counts each slot's closes
without a vote and fails if a close reaches clock 2 before its last close's
vote. The run script builds a close module that writes the vote a clock
after the result, and the bench fails on the second assertion at clock 1773
of the throughput case::

   pass the engine bench fails on a vote written a clock after its result: [1773] %Error:
     multih_correlative_close.sv:1019: Assertion failed in TOP.multih_correlative_engine.u_close:
     slot 0 reads its presence before the vote of its last close

Figures
-------

``make unit-multih-correlative-engine`` at 39667af and again at 5dc9ba4,
with the same counts: directed 91,401 checks, stress seeds 1 to 5 57,850 to
81,255, search 20,361, acquire 135,624, swap 92,144 and throughput 110,394,
every record and context word equal to the class, and every planted fault
caught. The counts are lower than at 7849cc1
because each held sample's read is checked again. ``make
unit-multih-correlative-ring``, ``make unit-multih-correlative-trellis`` and
``make lint`` pass (5dc9ba4). From ``tb_engine --case throughput``::

   7849cc1 seed 1: held close samples 3319, 1880 of them only for the last close's vote;
                   steady state: 2532.8 clocks per block and slot, margin 1.213
                   THROUGHPUT blocks=64 samples=16384 clocks=41654 ... margin=1.180
   5dc9ba4 seed 1: block ends waiting 307 clocks (4.8 a block), starts 6.0 and block ends 56.4 clocks a block
                   held close samples 740; steady state: 2211.7 clocks per block and slot, margin 1.389
                   THROUGHPUT blocks=64 samples=16384 clocks=36540 ... margin=1.345

===============================  ==============  ==============  ==============
Figure                           7849cc1         39667af         5dc9ba4
===============================  ==============  ==============  ==============
throughput margin, seeds 1 to 3  1.180, 1.174,   1.345, 1.342,   1.345, 1.342,
                                 1.174           1.339           1.339
held close samples, seeds 1      3,319, 3,385,   740, 755, 757   740, 755, 757
to 3                             3,374
held only for the vote, seed 1   1,880           none            none
close module (LUT eq., EBR,      3,188, 3, 2     3,765, 3, 2     3,826, 3, 2
multipliers)
block control                    4,392, 8, 0     4,430, 8, 0     4,416, 8, 0
trellis unit                     13,297, 12, 22  13,292, 12, 22  13,307, 12, 22
engine LUT4, CCU2C, DPR16X4      16,359, 3,235,  16,635, 3,347,  16,815, 3,362,
                                 543             534             534
engine LUT equivalents           25,001          25,465          25,675
engine flip-flops                16,725          17,208          17,184
engine logic cells after         27,629          28,131          28,345
packing
engine Fmax, seeds 1 and 2       66.88, 69.09    60.27, 62.64    68.90, 61.47
(MHz)
===============================  ==============  ==============  ==============

The ring is 4,918 LUT equivalents at every commit. Seeds 4 to 8 of the
throughput case give 1.340 to 1.348 at both commits with 752 to 778 held
samples.

A copy of the engine at 39667af that printed, for each held close, the
clocks from its last held entry to its step's result (not committed) gave at
seed 1::

   clocks   3    5    7    9   37   39   41
   closes 550    1   76   32   25    8    6

Every step ends an odd number of clocks after the held entry, because the
closes post in even clocks, so results up to clock 2 would hold exactly as
many closes as results up to clock 1. The next gain would need the results in
clock 3, which leaves the close no clock for its confirmation before the ring
takes the timing step in clock 4.

Synthesis by part ran the commands of ``make multih-correlative-engine-size``
one after another instead of side by side, to keep to three jobs. Place and
route is ``flow/ooc_pnr.sh`` at 100 MHz as the timing target runs it, seeds 1
and 2 side by side. At 7849cc1 and 5dc9ba4 both seeds end on the
chunk path (ring store EBR output, position multiplexer, add of the base, the
unit's normalization), and at 39667af seed 1 ended on the vote::

   7849cc1 seed 1: clk-to-q 4.85 Source u_ring.g_bank[0].bank.0.1.DOA15 ...
                   setup 0.00 14.95 Source u_trellis.front.normal[2]_TRELLIS_FF_Q_9.DI
   39667af seed 1: clk-to-q 0.46 Source u_close.verdict[2]_LUT4_B_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q ...
                   setup 0.00 16.59 Source u_close.present[2]_TRELLIS_FF_Q.DI
                   4.93 ns logic, 11.66 ns routing
   5dc9ba4 seed 1: setup 0.00 14.51 Source u_trellis.front.normal[0]_TRELLIS_FF_Q_9.DI
   5dc9ba4 seed 2: setup 0.00 16.27 Source u_trellis.front.normal[1]_TRELLIS_FF_Q_9.DI
                   7.61 ns logic, 8.66 ns routing

The two seeds at 5dc9ba4 spread by 7.4 MHz on the same path, so the change
against 7849cc1 is within what placement moves.

Main then brought the restart at a carrier's arrival, whose hand-over mend
confirms held values only with the close module's clock-0 copy of the main
trellis's live flag, which 5dc9ba4 had dropped. The merge (9757c3d) keeps the
flag, and the hand-over fault's copy leaves it in its expression, because
without another use its -Wall build failed. At 9757c3d every case keeps the
counts above, arrival seeds 1 to 3, 5 and 6 agree with the class, seed 4 is
the listed miss, and every planted fault is caught. The engine alone takes
16,985 LUT4, 3,458 CCU2C and 534 TRELLIS_DPR16X4 (26,037 LUT equivalents,
28,757 logic cells) and reaches 67.01 and 64.77 MHz, on the chunk path on
both seeds (14.92 and 15.44 ns). By part the ring is 5,266, the close module
3,836, block control 4,519 and the unit 13,307.

Not run or not met
------------------

The engine's clock target of 100 MHz and its 12,000 LUT equivalents are
missed as before. The ``CHUNK_PIPELINED`` build, whose last worst path was
the close module's gain shifter, was not timed, and the close's clock 0 now
carries the request from the ring's close flag through the engine's hold into
the unit's request register. Throughput seeds 1 to 8 track on every channel,
and no case runs acquiring channels beside tracking ones at full load. Beyond
the run script, at 39667af and at 5dc9ba4, stress seeds 6 to 20 and swap
seeds 2 to 20 pass in every word, as do stress seeds 1 to 3, swap seed 1 and
the directed case at 15% ready. Swap seeds 10 and 13 store only one block of another channel's
differential words back where the case asks for two, so they fail that count
(7849cc1 stored three at both), every word equal to the class. The count
script was not changed beyond its comments, and its rows for the close as
first built still fail.
