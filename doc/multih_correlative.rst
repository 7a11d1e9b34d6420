Correlative multi-h engine
==========================

This engine will replace the detector of the multi-h engine with the
64-state correlative trellis of ``MultihCorrelativeDemodulator``
(``model/src/multih_correlative.cpp``), which acquires and comes within 0.3
to 0.6 dB of the 512-state reference (``runs/ber/multih_detector.rst``). It
keeps the ports, descriptor, context port, record format and block rules of
``doc/formats.rst`` and ``doc/engines.rst``. The engine
(``rtl/multih_correlative/multih_correlative_engine.sv``) runs against the
model in its own bench, and the top still instantiates the engine of
``rtl/multih/``.

Budget
------

Without the multi-h engines the design takes 44,354 LUT equivalents, 115 EBR
and 68 multipliers (``doc/budgets.rst``, commit ad07a14). Packing adds about
9.8%, and routing needs the logic cells at about 90% or less, so the whole
design may take 0.90 x 83,640 / 1.098 = 68,557 LUT equivalents. That leaves
(68,557 - 44,354) / 2 = 12,101 per engine. The EBR leave (208 - 115) / 2 = 46
per engine and the multipliers (156 - 68) / 2 = 44. We plan each engine for
12,000 LUT equivalents, 46 EBR and 44 multipliers at most, timed alone at
100 MHz.

Structure
---------

The engine has the two parts of the present one, split along a new line.

The *sample ring* carries the loop state of the four slots round four stage
registers, one sample every two clocks, so a slot owns eight clocks per
sample and its next sample enters only after its loop update. Per sample it
derotates, reads the eight references, forms the 32 correlator products, the
discriminator and the power. At a symbol close it takes the loop errors from
the results of the slot's last completed trellis step, which are ready
before the close, and posts the new step. The correlators run free (modulo
2^24) and are never cleared at a close. A *correlator store* keeps their
value at each close, so the pair correlations of a symbol are the difference
of two snapshots. That takes the clear of 768 accumulator bits out of the
ring.

The *trellis unit* runs one step per close, for one slot at a time, from the
two snapshots. A main step forms the projections and runs the 64-state
add-compare-select with its survivors, eight next states per clock, from a
metric RAM. A differential step scales the correlations, turns the ones of
the last close and runs the 16-state trellis. Both end in a best-state tree,
whose winner and its survivor bits the ring reads at the next close. The
unit also keeps the state that only a close needs (amplitude, held
quadratures, timing search, last scaled correlations) in a RAM of its own.

Block control, shadow banks, loader, store, record memory and the shared
finalizer follow the present engine, with one change: a slot's store and
record leave from RAM copies in the background, so the slot can start its
next block while its last one is being stored.

Model rules the engine needs
----------------------------

Three rules of the present model class do not suit the hardware, and the
engine is planned on the changed rules below. They must go into the model
before the engine is compared with it block by block.

1. **Differential loop errors from the last completed step.** The class takes
   the frequency and timing errors of a differential close from the state
   that the close's own step decides (``before`` from ``next_metric``), and
   the timing step acts on the timing NCO in the same sample. The whole
   differential step (32 scalings, 128 branch products, 64 compare-selects
   and a best-of-16) would then have to finish within about eight clocks
   of the snapshot, for up to four slots closing in one ring turn, which
   takes more than 60 multipliers. The engine takes ``before`` as the best
   state of the last completed differential step and ``oldest`` from its
   survivor, the same rule as the main trellis, so every loop error of a
   close is known when the close begins.
2. **Record time fraction.** The class writes record word 2 without the
   fraction of ``doc/formats.rst``. The engine uses the shared finalizer with
   K = 1, which is the first-bit position of ``emit_symbol``
   ((4 a + 1) x 2^30 + B), and writes the fraction.
3. **Flush.** The class releases the pending decisions only for ``gap``. The
   block rules release them for ``flush`` too, without the gap flag, and the
   engine follows the block rules.

Sample ring
-----------

Slot s enters stage p1 at clock 0 of its turn, and the stages move every
second clock. The schedule of one sample:

=====  =====  ================================================================
Clock  Stage  Work
=====  =====  ================================================================
0      p1     sample in, carrier table read at the phase (cos and sin on the
              two ports), reference read of k = 0 to 3 at (index, bin),
              results of the slot's last step taken
1      p1     reference read of k = 4 to 7, derotation products
              in_i cos and in_q sin, discriminator product q1 i2
2      p2     derotation products in_q cos and in_i sin, u_i, discriminator
              product i1 q2, loop errors of a close (phase, timing,
              frequency)
3      p2     u_q, cross difference, first two gain terms of a close
4      p3     correlator products of k = 0 to 3 (16 multipliers), magnitudes
              for the power, frequency error (shift and saturation), last
              two gain terms
5      p3     correlator products of k = 4 to 7, sums of k = 0 to 3, power
              update, scaled discriminator products (cross x r^2, two
              halves)
6      p4     sums of k = 4 to 7, accumulators of k = 0 to 3, lock level and
              loss of lock, frequency and timing integrators and the
              integrator limit, carrier NCO
7      p4     accumulators of k = 4 to 7, timing NCO and next close, state
              back into p1
=====  =====  ================================================================

The correlator snapshot of a close is written in eight chunks of two patterns
(96 bits) while the accumulators stand still: in clocks 6 and 7 of the sample
before the close (p4) and in clocks 0 to 5 of the close sample (p1 to p3).
Chunks 0 and 1 are written at every sample into the slot's open half, so the
snapshot never waits for the close flag of clock 7.

A simulation-only assertion marks a slot's sample at p1 and fails if another
sample of the slot enters before the write-back, or if a close's loop errors
were taken from results older than the slot's last step.

Symbol close
------------

At a close the ring needs only the results of the slot's last step: the best
state, the two newest and two oldest survivor bits of that state, whether the
held quadratures are valid, and the walk count of the timing search. From
them and the held quadratures it forms the phase, timing and frequency errors
in clocks 1 and 2, releases the oldest decision once 11 are pending, and
posts the step with the index, the phase class, the hand-over and
lock-loss clears and the close count of the acquisition schedule. The
acquisition schedule, lock count, lock flag, index and phase class stay in
the ring, because the per-sample frequency loop reads them.

If the slot's last step has not ended by clock 1 of the close sample, the
sample is held back and the slot's turn passes empty. The loop then still
closes in one sample, and the held turns count against the throughput below.

Trellis unit
------------

The unit grants one step every eight clocks, in request order, and keeps the
steps of two slots in flight. Its clocks, counted from the grant G:

===========  =================================================================
Clock        Main step (tracking)
===========  =================================================================
G..G+7       snapshot chunk k (patterns 2k, 2k+1) read from both halves
G+1..G+8     differences (24 bits, modulo), normalization shift and
             saturation to 11 bits
G+2..G+9     constant products on 16 multipliers: x times the four
             direction cosines of the step's phase class, for both
             components of both patterns
G+3..G+10    projections: eight per pattern (four directions, in phase and
             quadrature), held in the projection registers; the four
             patterns that leave the best state captured for the decision
             and the held quadratures
G+10         metric RAM read of the first pair
G+11..G+18   candidate sums, eight next states per clock
G+12..G+19   left and right compares and selects
G+13..G+20   final compare and select, metric RAM write
G+14..G+22   best-state tree, decided pattern, amplitude, held quadratures,
             results and state words written
===========  =================================================================

The branch of next state (j, code) from from-state bank c (the from-state's
own symbol) is the projection of pattern 4 c + code at the from-state's
phase, and the four from-states of next phase j sit at address j + o_c in
bank c, where o_c depends only on c, the index and the class. So the unit
takes next phases t and t + 8 in clock t. Their from-states lie in opposite
halves of every bank, their next states in opposite halves of every code
bank, and their branches differ only in sign. The metric RAM is therefore
eight sub-banks (bank and half), each read and written once per clock, and
each pattern needs one projection per clock, picked by the direction index of
its bank from its eight registers.

The best-state tree must break ties as the model's ``best_of`` does (the
right of each pair wins only when strictly ahead). Next phase t lands states
t, t + 8, t + 16 and so on, one in each group of eight consecutive states per
clock, so eight small trees finish their groups as the states come, and
three more levels follow after the last clock.

===========  =================================================================
Clock        Differential step (acquisition)
===========  =================================================================
G..G+7       snapshot chunks as above; last scaled correlations of the four
             patterns per clock read from the state RAM
G+2..G+9     scaled correlations: z x r on four multipliers (the 6 low bits
             of z in LUTs), shift by top - 3, saturation to 10 bits
G+2..G+9     turned correlations of the last close (constant products of the
             index's four angles)
G+4..G+11    branch products on the 16 multipliers of the projections, two
             next states (p, p + 1) per clock, which share their four
             from-states q = 4 c + p / 4
G+5..G+12    differential add, compare and select
G+6..G+16    best-of-16, held quadratures of the pairs that continue the
             last best state (two multipliers), timing search, amplitude,
             results
===========  =================================================================

Deadline. A close's step is requested in clock 0 of the close sample (R) and,
when the unit is free, granted in R + 1. Its results are ready by R + 23 (main)
or R + 17 (differential). The slot's next close comes at least three samples
later (R + 24) at 1.5 Mb/s with the loop codes of the model: a symbol spans
4.17 samples, the largest differential timing step at code 12 is 0.19 symbol,
and a step below 0.28 symbol never brings the next close within two samples.
With one step granted every eight clocks, a close that finds up to two other
steps ahead of it can be late, and its slot's sample is then held a turn, as
above.

Memories
--------

==================  ========================  =================================================
Memory              Size                      Use
==================  ========================  =================================================
metric RAM          8 EBR, 512 x 36 each      sub-bank (bank, half): per slot four regions of
                                              eight main words (context layout, survivor in
                                              19:0, metric in 35:20), the step reads one
                                              region and writes the next; the differential
                                              words sit in the same sub-banks
correlator store    6 EBR, two sets of 108    per slot and half, eight chunks of two patterns;
                    bits                      the two halves in separate sets, so both
                                              snapshots are read in one clock
state RAM           2 EBR, 72 bits wide       per slot: amplitude, held quadratures and
                                              state, timing search, last scaled correlations
                                              (context words 38, 42, 43, 108 to 125) and the
                                              ring words captured at the block end
shadow banks        2 EBR, even and odd words 4 slots x 2 banks x 128 words; a start reads two
                                              words a clock
carrier table       1 EBR, 1,024 x 18         cos and sin, one port each
reference table     4 EBR, 256 x 36           EBR i holds k = i and i + 4, cos and sin, at
                                              (index, bin, k / 4)
record memory       1 EBR                     released words of the four slots
pending             distributed               descriptors waiting for their start
descriptors
==================  ========================  =================================================

That is 24 EBR against 46. No RAM word is read and written in one clock: the
step reads one region and writes another, the ring writes one snapshot half
while the unit reads the other, and a start writes only a region that no step
and no store reads.

Multipliers
-----------

===================================================  ===========  ====================
Use                                                  Multipliers  Products
===================================================  ===========  ====================
correlators, four per reference, k = 0 to 3 then     16           32 per sample
4 to 7
derotation, two products per clock                   2            4 per sample
discriminator cross products                         1            2 per sample
scaled discriminator (high and low half of the       1            2 per sample
cross times r^2)
loop gain terms (error times 2^((c - 1) mod 16))     2            at most 4 per close
main projections or differential branches            16           128 per step
differential scaling                                 4            32 per step
differential held quadratures                        2            8 per step
Total                                                44           budget 44
===================================================  ===========  ====================

The 16 multipliers of the projections are shared, because a step is either
main or differential. Two 10 x 11 products of the held quadratures can go to
LUTs (about 140 LUT equivalents) if a multiplier is needed elsewhere.

Cycle count
-----------

``scripts/multih_correlative_count.py`` counts the schedule above clock by
clock: eight channels at 1.5 Mb/s (0.24 symbol per sample) with random
symbol phases on the four slots, 64 blocks back to back, a slot entering at
clock 2 s of every turn, one step granted every eight clocks in request
order, a held turn whenever a close finds the slot's last step unfinished, 65
clocks for a start (126 words at two a clock) and 20 after the last step
(ring words captured, flush release). The acquisition rows add a random
timing step of up to 0.19 symbol at every close. It is a count of the plan,
not of the RTL, and the engine bench will replace it. Seeds 1 to 8:

============================================  ========  ============  ==========  =============  ===========
Schedule                                      Interval  Latency       Block       Margin         Held turns
============================================  ========  ============  ==========  =============  ===========
planned, tracking                             8         22            65 + 20     1.426-1.428    7-27
planned, acquisition                          8         18            65 + 20     1.419-1.422    110-127
planned, acquisition at latency 22            8         22            65 + 20     1.391-1.399    314-391
store inside the slot's idle time             8         22            65 + 181    1.299-1.305    336-379
a slower unit, latency 30                     8         30            65 + 20     1.305-1.309    1,432-1,516
============================================  ========  ============  ==========  =============  ===========

The limit is 1.3 (8 x 3.125 Msps = 25.0 Msps at 75 MHz). The ring alone
gives 1.5. Storing in the slot's idle time, as the present engine does,
would leave the margin at 1.30 once acquisition moves the closes, and a
step latency of 30 would too, so the background store and a latency near 22
are part of the plan. The count leaves out ``st_ready`` and ``out_ready``
back-pressure and the order of the loads, which the bench's ``throughput``
case has.

The engine as built misses the limit by far. Its bench
(``tb_engine --case throughput --seed 1`` at the commit of this section)
gives a margin of 0.847 with every record and context word equal to the
model:

=========================================  ==========  ==========
Count, 64 blocks, seed 1                   Engine      Plan
=========================================  ==========  ==========
clocks from first descriptor to last       58,014      about 38,500
record word
clocks per block and slot, steady state    3,554       about 2,300
held close samples                         8,523       7 to 27
start, clocks a block                      184.9       65
block end, clocks a block                  234.4       20
posts held for the word ports, clocks a    268.3       0
block
=========================================  ==========  ==========

The held samples dominate. A slot's period is 2,048 clocks of samples,
1,065 clocks of held turns (8,523 x 8 / 64) and 419 of start and block end,
which gives the 3,554. The cause is the trellis unit's word ports. The
metric and correlation RAMs are reached only one word a clock, and only while
no step is in flight, because the unit's RAM address and write multiplexers
follow its own select and write phases. So the engine holds back every step
post, waits until the unit is empty, and then moves 16 or 64 words for a
start, or 64 words, 16 correlations and 8 chunks for a block end. That stops
the unit for 268 clocks a block, while at 1.5 Mb/s it is granted in about
90% of its slots (review row 45), so every slot's next close is held until
the queue drains. The same one-word ports make the start and the block end
three and twelve times longer than planned. The fix is the one of row 45,
in the unit: the RAM ports in whole grant slots, eight words a clock. A start
and a block end then take one slot each, and the engine's counts fall to
about 65 and 30 clocks.

Size
----

The figures are LUT equivalents (a CCU2C counts as two LUTs, a 16 x 4 RAM as
four), estimated from the adders, multiplexers and compares of each part at
its width. They are not synthesized yet.

========================================================  ========
Part                                                      LUT eq.
========================================================  ========
sample input, table addresses, derotation sums            150
correlator sums (16 per clock, 35 bits)                   580
free-running accumulators (32 x 24 bits)                  770
snapshot chunk select (96 bits of eight)                  400
discriminator, power, lock level, scaled error            600
loop errors, gain terms, integrators, NCOs, schedule      800
ring load and capture paths                               500
snapshot differences, normalization and scaling shifts    450
projection sums, multiplier input select, projection      1,500
register reads and signs
main add-compare-select (8 next states a clock) and       2,100
best-state tree
decision and held quadratures of the main trellis         450
turned correlations, differential branches, its trellis,  1,300
tree, held quadratures and timing search
block control, loader, store, record, finalizer           1,900
Total                                                     11,500
========================================================  ========

This leaves 4% to the budget of 12,000, so every part is synthesized alone as
it is built and the table is replaced by those figures. The present engine
spent far more than its datapath on moving the slot state in and out of the
ring (``doc/engines.rst``), which is why its store and start go through RAM
here and the accumulators are never loaded into the ring. A slot start
instead writes, as the base snapshot, the ring's present accumulators less
the loaded ones.

Context
-------

The context is the 128-word layout of ``MultihCorrelativeState::pack()``.
Words 0 to 3, 36, 37, 39, 40 and the ring fields of word 41 (close, index,
lock, pending, phase class, lock count) are ring state. Words 4 to 35 are the
accumulators, stored as the last snapshot less the base. Words 38, 42, 43
and 108 to 125, and the walk and best search window of word 41, are in the
state RAM, and words 44 to 107 are the main region of the metric RAM, or the
differential words 44 to 59 while the context is acquiring.

Block control
-------------

A descriptor waits in its slot's pending register, and its context load goes
to the slot's other bank. A start reads the 126 words (or the acquisition
state) two clocks behind their bank reads. The ring words are loaded as the
slot passes stage 4, and the trellis words go through the unit's word port,
with the best state of the loaded metrics found by the model's tree, one level
a clock. The loaded accumulators are not put into the ring, which clears them
at a load. They are kept as a base and added to the block's first close and
to the stored words of a block without a close. A close in the block's first
sample comes from a loaded event bit (review row 47) and takes the base
alone.

The close logic (``multih_correlative_close.sv``) follows the class's event
logic and is kept apart so that the acquisition rules can be redone. It takes
the results of the slot's last step in clock 0, forms the timing step and
integrator term for clock 4 and the phase and frequency steps, lock flag and
count for clock 5, and posts the step in clock 2. A close sample whose slot
still has a step queued or running is not entered, and its sample is read
again in the next turn.

The block end waits one empty turn for the ring words and the settled
frequency word, then for the slot's last step, and copies the context into a
store buffer (1,024 x 36, slot and block parity). It releases a gap or flush
block's pending decisions from the best state, writes the record tail, and
frees the slot, while the shared finalizer (K = 1) sends the record and the
store from the buffer. A loss of lock after the block's last close stores
the acquisition layout (review row 48).

The bench (``make unit-multih-correlative-engine``, about 40 s, not in
``make test``) runs the directed case (six channels, short, gap, flush and
late blocks, an acquisition restart, a loss of lock, two cancels and an
engine reset), five stress seeds with random stalls on the load, store and
record ports, the search case and the throughput count. It compares every
record and context word with ``run_block``, with two bench rules for the
class: record word 2 gets the first-bit fraction, and a flush block releases
its decisions as a gap block does, without the gap flag. A block with a
differential close is compared only with ``--compare-differential``, which
is a listed miss, because the engine follows the first model rule and the
unit gives no differential held quadratures yet.

Known gaps of the plan
----------------------

- The three model rules above are not in the model yet.
- The step deadline rests on the model's loop codes. A timing gain code above
  12, or a rate word whose closes come two samples apart, holds turns more
  often, and the bench must count them.
- The size table is an estimate with a small margin.
