Correlative multi-h engine
==========================

This engine will replace the detector of the multi-h engine with the
64-state correlative trellis of ``MultihCorrelativeDemodulator``
(``model/src/multih_correlative.cpp``), which acquires and comes within 0.3
to 0.6 dB of the 512-state reference (``runs/ber/multih_detector.rst``). It
keeps the ports, descriptor, context port, record format and block rules of
``doc/formats.rst`` and ``doc/engines.rst``. The engine
(``rtl/multih_correlative/multih_correlative_engine.sv``) is built around
the sample ring and the trellis unit and runs against the model in its own
bench. The top still instantiates the engine of ``rtl/multih/``.

The sample ring and the close module follow the class's acquisition as it
stands since ba52365 and 9aea84b (schedule by noise class, search wait,
presence, decision quality, timing gain after the search). The trellis unit
was built against the class before that change and has not followed it, so
the engine's bench still differs from the class, and it runs through the
known-miss list (Bench, below).

The trellis unit as built needs about 17,300 LUT equivalents, more than the
12,000 that the whole engine may take, and alone it reaches 88.1 to 94.1 MHz
against 100 MHz (Size below). So the engine as planned does not fit the
device, and the plan needs a smaller detector or another trellis organization.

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
unit also keeps the state that only a close needs: each slot's amplitude,
last best state and held quadratures in registers, and the last close's
scaled correlations in a RAM of its own.

Block control, shadow banks, loader, store, record memory and the shared
finalizer follow the present engine, with one change: a slot's store and
record leave from RAM copies in the background, so the slot can start its
next block while its last one is being stored.

Model rules the engine needs
----------------------------

The engine was planned on three rules of the model class. The class follows
the second and third. The first was built in the class and measured, and it
costs too much acquisition to keep, so the class still takes a differential
close's loop errors from that close's own step, and the engine must meet that
rule or find another that keeps the class's acquisition.

1. **Differential loop errors from the last completed step (not in the
   class).** The class takes the frequency and timing errors of a
   differential close from the state that the close's own step decides
   (``before`` from ``next_metric``), and the timing step acts on the timing
   NCO in the same sample. The whole differential step (32 scalings, 128
   branch products, 64 compare-selects and a best-of-16) would then have to
   finish within about eight clocks of the snapshot, for up to four slots
   closing in one ring turn, which takes more than 60 multipliers. The plan
   took ``before`` as the best state of the last completed differential step
   and ``oldest`` from its survivor. In the class that rule picks the held
   quadrature by a symbol that has seen only half its pulse, so from about
   0.17 rad a symbol of frequency error it picks a wrong pair of the opposite
   sign, and the differential frequency loop runs away. Even with each error
   deferred one close and applied only when the next best state confirms it,
   the model test missed 15 of its checks instead of 4, all by late
   acquisition at 0.5 and 1.0 Mb/s, and 39 of 960 noise-free lock-check bursts
   failed instead of 23 (``runs/multih-model-rules-01``). The close module and
   the trellis unit as built follow the plan's rule, so their differential
   closes differ from the class.
2. **Record time fraction (in the class).** Records leave through the shared
   finalizer with K = 1, the first-bit position of ``emit_symbol``
   ((4 a + 1) x 2^30 + B), so record word 2 carries the fraction of
   ``doc/formats.rst``.
3. **Flush (in the class).** A ``flush`` block releases its pending
   decisions and stores the loop state as a ``gap`` block does, with the gap
   flag clear, as the block rules say.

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

The unit takes a request per close with its kind (main, differential, or
scaling only for a close before the differential search, which runs no
trellis in the model but still keeps its scaled correlations), the index, the
phase class and a clear flag for metrics that the model has just zeroed. It
grants one step every eight clocks in slot order and keeps up to three in
flight. Its clocks, counted from the first chunk read G (the grant is decided
in G - 1, at the earliest the clock after the request):

================  ============================================================
Clock             Work
================  ============================================================
G..G+7            differential step: last-close correlations read, two patterns
                  a clock, group g of from-states in reads 2 g and 2 g + 1
G+k (k 0..7)      correlation chunk k (patterns 2 k and 2 k + 1) read
G+k+1             normalization to 11 bits (main), raw values held
G+k+2             main: 16 products (value times the class's four cosine
                  sizes); all: scaling product of the high 18 bits, two sums
                  for the low 6 bits, pattern sizes
G+k+3             main: eight projections per pattern into the step's register
                  set; all: scaling sum
G+k+4             scaled correlations, saturated to 10 bits, and written to the
                  last-close RAM a clock later
G+k+5             differential: 16 branch products on the same 16 multipliers
G+k+6             differential: branch sums, delayed five clocks to meet the
                  reads below
G+10+t (t 0..7)   metric RAM reads: main next phases t and t + 8, or
                  differential next states 2 t and 2 t + 1
G+11+t            main branches, signed, from the projection registers
G+12+t            candidate sums; decision and held quadrature capture
G+13+t            left and right compares
G+14+t            final compare, tree input; the RAM write follows a clock
                  later
G+15..G+27        best-state trees, decided pattern, pattern size, amplitude
G+28              results and the slot's state visible
================  ============================================================

The branch of next state (j, code) from from-state bank c (the from-state's
own symbol) is the projection of pattern 4 c + code at the from-state's
phase, and the four from-states of next phase j sit at address j + o_c in
bank c, where o_c depends only on c, the index and the class. So the unit
takes next phases t and t + 8 in clock t. Their from-states lie in opposite
halves of every bank, their next states in opposite halves of every code
bank, and their branches differ only in sign. The metric RAM is therefore
eight sub-banks (bank and half), each read and written once per clock, and
each pattern needs one projection per clock, picked by the direction index of
its bank from its eight registers. A differential next-state pair (p, p + 1)
shares its four from-states q = 4 c + p / 4, which lie in one half of the four
banks, so the differential step keeps the main step's RAM schedule and the
two kinds never meet on a port.

Both kinds use the 16 multipliers three clocks apart (G+k+2 and G+k+5), so
a main step is granted no sooner than 11 clocks after a differential one. The
reverse order needs no gap.

The best-state trees break ties as the model's ``best_of`` does (the right of
each pair wins only when strictly ahead). Main next phase t lands states t,
t + 8, t + 16 and so on, one in each group of eight consecutive states per
clock, so eight small trees finish their groups as the states come, and three
more levels follow after the last clock. The differential tree takes its
pairs in index order.

The amplitude moves a 32nd of the way to the size ``|z_i| + |z_q|`` of the
close's pattern: the main decision at the last best state (a four-way compare
of the branches that leave it, signed, ties to the lower code), the decided
differential state, or before the search the first largest pattern. The
unit derives the normalization shift and the reciprocal (a 32-entry table)
from it. For a zero amplitude the model divides by zero, and the unit takes a
reciprocal of 0.

Results per slot, which the ring reads at the next close:

=================  ======  ====================================================
Result             Bits    Content
=================  ======  ====================================================
best               6       best state of the last step (differential: 3:0)
survivor           4       survivor bits 19:18 and 1:0 of that state
                           (differential: 17:16 and 1:0)
amplitude          24      after the last close
held quadratures   4 x 12  main step: the branches at the best state's phase
                           plus pi / 2, for the next close's errors;
                           differential step: the quadratures of the four
                           pairs that continue the last best state b (rule 1)
held phase         5       main step: 2 (best mod 16) + class; differential: b
held symbol        2       main step: best / 16
held valid         1       set by a main or differential step, clear after a
                           scaling-only close
=================  ======  ====================================================

The differential held quadratures take two multipliers over four clocks
after the step's last scaled pair, and the close module runs the timing
search and walk on them (Block control). A hand-over
close leaves held valid set, where the model clears it, so the first main close
after it (posted with a clear) must not use the held values.

For a context load the unit has ports for the amplitude, the close state
(best state, survivor bits and held values) and the last-close correlations
of a slot, and a word port for the metric words. They are taken only outside
reset and are meant for a slot with no step in flight.

Deadline. A close's step is requested in clock 0 of the close sample (R). When
the unit is free the grant is decided in R + 1, the first read is in R + 2,
and the results are visible from R + 30. The slot's next close comes four
samples later (R + 32) in most closes at 1.5 Mb/s and three (R + 24) at the
soonest with the loop codes of the model: a symbol spans 4.17 samples, the
largest differential timing step at code 12 is 0.19 symbol, and a step below
0.28 symbol never brings the next close within two samples. A close that finds
its slot's step unfinished holds that slot's sample for a turn.

Bench
-----

``make unit-multih-correlative-trellis`` (about 5 s, not in ``make test``)
runs ``tb/unit/multih_correlative/tb_trellis.cpp``. It drives four channels
of ARTM CPM with random amplitude, offset and noise through
``MultihCorrelativeDemodulator`` block by block, takes every close from the
model's state before and after its sample (the class itself is unchanged), and
posts each close to the unit a random 0 to 23 clocks after the slot's last
result, so steps of all kinds queue and overlap. It compares every result with
the model, every main and differential metric word and every kept correlation
in full region reads, and the amplitude and held values after every close. At
each region read it scrambles every slot's close state and last-close
correlations through the load ports, checks that they changed, and loads the
model's values back. A close whose sample also zeroes the metrics (loss of
lock, hand-over) is compared only in what survives.

The model does not follow rule 1 yet, so for the differential held values the
bench forms the expected quadratures itself from the model's state before the
close (its best differential state, amplitude, scaled and last-close
correlations) with the model's own scaling and turning arithmetic. That is the
one comparison that rule 1 changes. At commit 05a937a:

========================  ==========================================  ===============
Run                       Closes compared                             Checks
========================  ==========================================  ===============
from lock, seeds 1 to 4   5,526 main each                             37,520 each
from acquisition, seed 9  4,619 main, 9,212 differential, the rest    97,324
                          scaling only, of 18,443
========================  ==========================================  ===============

A flipped bit in one correlation chunk of a main and of a differential step
fails the bench, and so did a changed amplitude shift, a held quadrature's
sign, the decision's tie rule and a swapped product order in the differential
held quadratures, each planted in the RTL by hand.

Memories
--------

The plan's memories and the ones built, with their EBR at 781516b
(``make multih-correlative-engine-timing``):

==================  ========================  =================================================
Memory              Size                      Use
==================  ========================  =================================================
metric RAM          8 EBR, 256 x 36 used      sub-bank (bank, half): per slot four regions of
                                              eight main words (context layout, survivor in
                                              19:0, metric in 35:20) and of four differential
                                              words, the step reads one region and writes the
                                              next; built
last-close          4 EBR, 128 x 18           saturate(scaled / 2, 9) by pattern parity, two
correlations                                  copies for the two turning lanes; built
pattern sizes       distributed, 2 x 32 x 25  by step tag, for the amplitude; built
projection          registers, 2 x 16 x 8 x   one set per step in flight; built
registers           12
accumulators        distributed, 16 lanes of  the ring's 32 correlators by slot and pass, entry
                    16 x 24                   8 read as zero at a clear; built
correlator store    12 EBR, four banks of     by chunk position, words by slot, half and pass;
                    16 x 96                   the ring writes a snapshot from stage 4 in the
                                              sample before a close and at a block's last
                                              sample; built. The plan's 24 EBR, a set per slot
                                              and half written at every sample, are not built
carrier table       1 EBR, 1,024 x 18         cos and sin, one port each; built
reference table     4 EBR, 256 x 36           EBR i holds k = i and i + 4, cos and sin, at
                                              (index, bin, k / 4); built
square table        3 EBR, 2,048 x 19         the timing search's squared quadrature, in the
                                              close module; built
shadow banks        2 EBR, 1,024 x 36         slot, bank and word; a start reads one word a
                                              clock; built
base memory         3 EBR, 64 x 96            a start's loaded accumulators by slot, area and
                                              chunk; built
store buffer        2 EBR, 1,024 x 36         slot, area and word, read by the finalizer;
                                              built
record memory       1 EBR, 128 x 32           released words of the four slots by area; built
pending             distributed               descriptors waiting for their start, the
descriptors,                                  finalizer's fields by slot and area, the close
per-slot fields                               module's search words, settings and position;
                                              built
==================  ========================  =================================================

That is 40 EBR against 46. No RAM word is read and written in one clock: the
step reads one region and writes another, the ring writes one snapshot half
while the unit reads the other (an assertion in the ring checks the store's
addresses), and a start writes only a region that no step and no store reads.
The unit's word port for loads and stores works only while no step runs; the
loader, store and flush still need grant slots of their own (review row 45).
The rebuilt unit's context transfers move eight metric words a clock (review
row 56), and the shadow banks and the store buffer give and take one. Eight
EBR lanes on each side would take 12 more EBR, 52 of 46.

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
main products or differential branches (built)       16           128 per step
scaling of the high 18 bits (built)                  4            32 per step
differential held quadratures (built)                2            8 per step
Total                                                44           budget 44
===================================================  ===========  ====================

The trellis unit as built has 22 multipliers. Its two 10 x 10 products of the
differential held quadratures can go to LUTs (about 140 LUT equivalents) if a
multiplier is needed elsewhere.

The engine as built at 781516b has 44:

=====================================================  ===========  ===========================
Part                                                   Multipliers  Products
=====================================================  ===========  ===========================
ring: correlators, derotation, discriminator cross     20           as the plan
products, scaled discriminator
close module: shared by the timing search, the         2            sum squared and the mean
quality test and the vote                                           share at a window end, the
                                                                    missed envelope and the
                                                                    vote at every close
trellis unit                                           22           as the plan
Total                                                  44           budget 44
=====================================================  ===========  ===========================

The loop gain terms are shifts in the close module, not products. The two
shared multipliers serve slot s only in ring clocks 2 s + 5 and 2 s + 6: the
sum squared in clock 5 of a close and the mean share in clock 6 (a window end
only), the missed envelope in clock 5 of the next turn, and the vote in the
first clock 2 s + 5 after the step's result. The quadrature's square comes
from a table in EBR.

Cycle count
-----------

``scripts/multih_correlative_count.py`` counts the schedule clock by clock:
eight channels at 1.5 Mb/s (0.24 symbol per sample) with random symbol phases
on the four slots, 64 blocks back to back, a slot entering at clock 2 s of
every turn, one step granted every eight clocks in request order, a held turn
whenever a close finds the slot's last step unfinished, 65 clocks for a start
(126 words at two a clock) and 20 after the last step (ring words captured,
flush release). The acquisition rows add a random timing step of up to 0.19
symbol at every close. Its latency is counted from the grant, which it places
in the clock after the request, so the unit as built counts as 29. It is a
count of the schedule, not of the RTL, and it leaves out the 11-clock gap
after a differential step, the finalizer's queue and ``st_ready`` and
``out_ready`` back-pressure, which an engine bench must add. Seeds 1 to 8 at
commit f8c4042:

=====================================  ========  =======  ==========  =============  ============
Schedule                               Interval  Latency  Block       Margin         Held turns
=====================================  ========  =======  ==========  =============  ============
unit as built, tracking                8         29       65 + 20     1.369-1.376    583-672
unit as built, acquisition             8         29       65 + 20     1.326-1.333    1,148-1,253
results 7 clocks sooner, acquisition   8         22       65 + 20     1.391-1.399    314-391
store inside the slot's idle time      8         29       65 + 181    1.239-1.246    1,142-1,201
results 2 clocks later, acquisition    8         31       65 + 20     1.305-1.309    1,432-1,516
=====================================  ========  =======  ==========  =============  ============

The limit is 1.3 (8 x 3.125 Msps = 25.0 Msps at 75 MHz), and the ring alone
gives 1.5. The margin steps down at 29 and at 31 clocks because a step's
results then miss a four-sample close in more of the cases where the unit was
busy. The background store is part of the plan, since storing in the slot's
idle time, as the present engine does, leaves 1.24.

The engine as built misses the limit by far. Its bench
(``tb_engine --case throughput --seed 1`` at 39adf28) gives a margin of
0.832 with every record and context word equal to the model:

=========================================  ==========  ==========
Count, 64 blocks, seed 1                   Engine      Plan
=========================================  ==========  ==========
clocks from first descriptor to last       59,078      about 38,500
record word
clocks per block and slot, steady state    3,614       about 2,300
held close samples                         9,156       7 to 27
start, clocks a block                      173.9       65
block end, clocks a block                  229.6       20
posts held for the word ports, clocks a    290.0       0
block
=========================================  ==========  ==========

The held samples dominate. A slot's period is 2,048 clocks of samples,
1,145 clocks of held turns (9,156 x 8 / 64) and 403 of start and block end,
which gives the 3,614 within the spread of the steady-state estimate. The cause is the trellis unit's word ports. The
metric and correlation RAMs are reached only one word a clock, and only while
no step is in flight, because the unit's RAM address and write multiplexers
follow its own select and write phases. So the engine holds back every step
post, waits until the unit is empty, and then moves 16 or 64 words for a
start (and the 16 last-close correlations), or 64 words, 16 correlations
and 8 chunks for a block end. That stops the unit for 290 clocks a block, while at 1.5 Mb/s it is granted in about
90% of its slots (review row 45), so every slot's next close is held until
the queue drains. The same one-word ports make the start and the block end
three and twelve times longer than planned. The fix is the one of row 45,
in the unit: the RAM ports in whole grant slots, eight words a clock. A start
and a block end then take one slot each, and the engine's counts fall to
about 65 and 30 clocks.

Size
----

A LUT equivalent counts a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4
as four. ``make multih-trellis-timing`` synthesizes the unit alone
(``synth_ecp5 -nowidelut``) and places and routes it out of context on seeds 1
to 3 (``--freq 100 --placer static``), and it fails, because no seed reaches
100 MHz. Each run below was made on the worktree of its commit:

=======  ======================================  ========  =========  ====  =====  ===================
Commit   Unit                                    LUT eq.   Logic      EBR   MULT   Fmax, seeds 1 to 3
                                                           cells                   (MHz)
=======  ======================================  ========  =========  ====  =====  ===================
03f4fd9  main step only                          10,435    11,007     8     18     93.9, 91.8, 99.4
0df4f64  both kinds, reciprocal as a divider     15,754    16,964     8     26     64.2, 62.1, 61.4
98d236b  close state, reciprocal table           16,160    17,298     12    22     50.6, 51.5, 50.8
a913277  turning pipelined                       16,144    17,266     12    20     59.8, 60.7, 59.1
f8c4042  scaling pipelined                       16,153    17,271     12    20     59.6, 61.2, 61.7
b3ef4b6  sizes registered                        16,130    17,250     12    20     73.6, 70.5, 67.3
5f5781f  scale from the first read clock         16,275    17,389     12    20     75.0, 76.2, 76.2
cec4a44  shift and decision registered           16,735    17,809     12    20     66.6, 78.4, 83.1
610f3bd  load ports, rule-1 held quadratures,    17,432    18,524     12    22     85.5, 77.3, 85.8
         reads and RAM writes moved
7197458  decision and saturation split           17,291    18,453     12    22     87.3, 88.5, 91.7
05a937a  grant, held operands, sizes split       17,297    18,451     12    22     90.2, 88.1, 94.1
=======  ======================================  ========  =========  ====  =====  ===================

Logic cells are the TRELLIS_COMB count that nextpnr reports after packing.

At 03f4fd9, synthesis without the best-state tree gave 8,741 LUT
equivalents, so the tree takes about 1,700, and with the branch registers read
at a fixed place about 5,600, so the projection registers, their 16-way
choice of 16 branches a clock and the projection sums take about 4,800.
Measured on uncommitted code between 0df4f64 and 98d236b, tying the
differential kind off saved about 3,100 and the scaling and last-close
correlations another 1,600. Mapping with wide LUTs gave more LUT4 (8,859
against 8,139 at 03f4fd9), not fewer.

The plan estimated about 5,800 for these parts of the engine, so the unit
alone exceeds the 12,000 of the whole engine. With the ring and block control
of the estimate, an engine would take about 20,000, and two engines with the
rest of the design about 84,000 LUT equivalents, about 111% of the device's
logic cells after packing. The estimate missed the cost of reading sixteen
12-bit branches a clock out of 128 stored projections in two sets (about 15
LUT4 per bit without wide LUTs), the 39 compares of the 64-state tree with
their 26-bit selects, and the three-stage add-compare-select with its stage
selects. We know of no change to this organization that saves more than about
2,000 of it (a shift-register projection store, shared tree levels). The
detector needs a smaller trellis (fewer states, or fewer branches read a
clock with more clocks per step, which the count above does not allow at one
step per eight clocks) before the engine can be built to the budget.

Every Fmax step in the table came from pipelining the worst path of the run
before, as the commit messages say. At 05a937a the worst paths are the slot's
amplitude through the leading-one search into the step's shift (seed 1) and
the final compare of the add-compare-select into the registered write word
and tree input (seeds 2 and 3), 10.6 to 11.4 ns of which about 8 ns is
routing. The first can take the leading one from a per-slot register kept
beside the amplitude. The second cannot take another clock without moving
the results to G+29, which the count puts at a lower margin.

The whole engine alone (``make multih-correlative-engine-timing`` at
3a7d3c8, seeds 1 and 2) takes 18,576 LUT4, 3,167 CCU2C and 483
TRELLIS_DPR16X4, so 26,842 LUT equivalents against 12,000, with 24 EBR
against 46 and 48 multipliers against 44, and reaches 21.9 MHz (at c9940d1,
with the unit's load ports, 27,487 LUT equivalents, 50 multipliers and
22.5 to 22.8 MHz). Its worst
path ran through the close module's timing-search arithmetic in one clock
(``runs/multih-correlative-engine-01``). At 589c28c, with the ring and close
module after the class's acquisition and the search pipelined, the engine
takes 30,662 LUT equivalents, 24 EBR and 51 multipliers; by part the ring is
5,382, the close module 3,690 (8 multipliers), the trellis unit 17,297 and
block control about 4,300, and on seed 2 it reaches 58.88 MHz, limited
by the base memory's output, the add of the loaded base to the chunk and the
unit's normalization in one clock (``runs/multih-correlative-engine-02``).

``make multih-correlative-engine-size`` synthesizes the ring, the close
module and the trellis unit each alone and block control around the three as
black boxes. The ring, close module and block control were then made smaller
without changing what they compute (``runs/multih-correlative-engine-03``):

==============  ============================  ============================
Part            f6c52ce                       b909dc6
                (LUT eq., EBR, multipliers)   (LUT eq., EBR, multipliers)
==============  ============================  ============================
ring            5,382, 5, 20                  4,918, 17, 20
close module    3,690, 0, 8                   3,029, 3, 2
block control   4,282, 7, 1                   3,340, 8, 0
trellis unit    17,297, 12, 22                17,297, 12, 22
==============  ============================  ============================

The three parts outside the unit take 11,287 LUT equivalents, where a
trellis unit rebuilt to 6,000 would leave them about 6,000 of the engine's
12,000. The largest single items left are the ring's 16 lane sums and 16
accumulators (480 CCU2C), which the correlators need, the close module's
quality test (about 450), block control's scalar words into the store buffer
(about 400) and its best-state tree for a load (about 300), each measured on
a copy with the item tied off (``runs/multih-correlative-engine-03``). The
engine alone at b909dc6 takes
28,408 LUT equivalents, 40 EBR and 44 multipliers, and reaches
54.14 and 54.85 MHz on seeds 1 and 2. Its worst path is still the chunk's: the
store's EBR output, its position multiplexer, the add of the base and the
unit's normalization in one clock. Built with ``CHUNK_PIPELINED``, which the
unit as built cannot take, it reaches 85.02 and 86.44 MHz, limited by paths
of nine ns of routing or more (block control's flush state into a slot's
status, the ring clock into the store's EBR write data).

Context
-------

The context is the 128-word layout of ``MultihCorrelativeState::pack()``.
Words 0 to 3, 36, 37, 39, 40 and the ring fields of word 41 (close, index,
lock, pending, phase class, lock count) are ring state. Words 4 to 35 are the
accumulators, stored as the last snapshot less the base. Word 38 (the
amplitude) and the held quadratures of word 108 to 109 are in the trellis
unit's slot registers, words 110 to 125 in its last-close RAM, words 42 and 43
and the walk and best search window of word 41 belong to the close module's
timing search, and words 44 to 107 are the main region of the
metric RAM, or the differential words 44 to 59 while the context is
acquiring.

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
alone. One adder forms the sum for the unit and for the block end, which
reads chunks only while no step is in flight.

The unit as built takes chunk k in clock G + k + 1, so the store's EBR
output, its position multiplexer, the add and the unit's normalization fall
in one clock, the engine's worst path (Size). Built with ``CHUNK_PIPELINED``
set, the engine registers the store's and the base memory's outputs and then
their sum, and a chunk reaches the unit in G + k + 3 from a register. The
rebuilt unit must take it there. The block end waits for its chunk in either
case.

The close logic (``multih_correlative_close.sv``) follows the class's event
logic and is kept apart so that the acquisition rules can be redone. It takes
the results of the slot's last step in clock 0, looks up the schedule by
scale and noise class in clock 1, forms the errors and gain codes in clock 2,
the timing step and integrator term for clock 4 and the phase and frequency
steps, lock flag and count for clock 5, and posts the step in clock 2. Two
shifters form the five gain terms, the timing terms in clock 3 and the phase
and frequency terms in clock 4. A close sample whose slot still has a step
queued or running, or whose last close has not yet voted, is not entered,
and its sample is read again in the next turn.

Everything a close only keeps for later runs behind the answers. The timing
search adds the squared quadrature in clock 4, and at a window end it takes
the sum's square times the mean share off over clocks 5 to 8 and keeps the
least residual and the walk in clock 9. Each slot keeps its position in the
search (hypothesis and place in the window) for its next close. A
differential close moves it on by one, the search's first close starts it at
zero, and a load divides the loaded offset by the window, one quotient bit a
clock in the four clocks after the load, so no divider is built. The quality
test waits for the envelope and spread, which the ring settles in the turn
after the close (below), and the presence vote for the step's pattern size.
The vote's products wait for the slot's clock 2 s + 5, and the presence is
written in 2 s + 7, before the slot's next turn. The engine holds a slot's
close sample until then (review row 57), so close n + 1 steers with close n's
vote, as the class does. The search's words, the loop settings, the rate, the
last close's power and the search position sit in LUT RAM, one copy per read
port.

Differential closes follow model rule 1. The close takes ``before`` as the
last completed step's best state and ``oldest`` from its survivor, and the
quadrature from the unit's held values, which the unit formed for the pairs
continuing the best state one step earlier. The errors therefore trail the
class's by one close.

The ring keeps the per-sample side of the acquisition: the offset level
every sample, the envelope and spread of every close, the noise class judged
at the search start, and the frequency loop's gear. A close's envelope
needs the derotated close sample, so its octagon is formed in clocks 4 to 6
and the envelope and spread settle in clocks 1 and 3 of the slot's next turn.
The same turn picks the fast or normal code for the last sample's frequency
term, and it holds the lock count back by one when the search waits, so the
close module hands the ring its count before the wait. A simulation
assertion in the ring fails if a slot closes in two consecutive samples,
which this schedule does not allow. The block end takes the lock count, the
envelope, spread, offset level and noise class in stage 4 of that turn, with
the frequency word.

The block end waits one empty turn for the ring words and the settled
frequency word, then for the slot's last step, and copies the context into a
store buffer (1,024 x 36, slot and block parity). It takes the unit's and the
close module's state of its slot in an odd clock, in which no close reads the
unit's state port, on a test registered in the clock before. It releases a
gap or flush block's pending decisions from the best state, moves the last
record word's bits to its top two a clock in clocks without a release, writes
the record tail, and frees the slot, while the shared finalizer (K = 1) sends
the record and the store from the buffer. The finalizer reads the
descriptor's fields from a LUT RAM by slot and area, written at the start,
and the record's fields from one by slot, written at the tail. A loss of lock
after the block's last close stores the acquisition layout (review row 48).

The bench (``make unit-multih-correlative-engine``, about 40 s, not in
``make test``) runs the directed case (six channels, short, gap, flush and
late blocks, an acquisition restart, a loss of lock, two cancels and an
engine reset), five stress seeds with random stalls on the load, store and
record ports, the search case and the throughput count. It compares every
record and context word with ``run_block``. With ``--trace`` it writes every
record and store word to a file and runs past every difference, so two builds
of the engine can be compared word for word. Its two older bench rules (record
word 2 gets the first-bit fraction, a flush block releases its decisions as a
gap block does) now repeat what the class does, and leave its records
unchanged. A block with a
differential close is compared only with ``--compare-differential``, which
is a listed miss, because the class does not follow the first model rule.

The engine's bench differs from the class in every case at 589c28c, in its
first block (runs/multih-correlative-engine-02). The trellis unit gives no
size of a close's decided pattern, so no close votes for a carrier, and it
moves the amplitude a 32nd of the way where the class moves it a quarter
before the fast point. The unit needs three changes for the class as it
stands: a result port with the pattern size ``|z_i| + |z_q|`` of the close's
decided pattern (the value it already uses for the amplitude), a request bit
for the amplitude's quarter gain (``request_fast`` of the close module), and
a reciprocal of 32 for an amplitude below 16. The close module takes the size
on ``result_size``, which the engine ties to zero until then.

Known gaps of the plan
----------------------

- The first model rule is not in the class, so the engine's differential
  closes differ from it and a hardware form of the class's own rule is needed.
- The class itself acquires late on 22 of the lock checks' 320 clean starts
  at 0.5 Mb/s, because its search needs the frequency within about 8 kHz there
  (``runs/multih-correlative-acquisition-02``). Searching three frequencies
  at once mends a third to a half of those starts in the model, but it would
  add two differential steps per close to the trellis unit, with their
  metric words and held quadratures, and it is not in the class.
- The step deadline rests on the model's loop codes. A timing gain code above
  12, or a rate word whose closes come two samples apart, holds turns more
  often, and the bench must count them. The clean carrier's timing code of 14
  after the search can step the timing by up to 0.75 symbol at a close, which
  the ring's assertion against closes in consecutive samples would catch.
- The close module does not restart the acquisition after ``restart`` closes
  of poor quality (review row 53).
- The trellis unit alone exceeds the engine's budget (Size), and it reaches
  88.1 to 94.1 MHz alone against 100 MHz.
- The unit takes the pair correlations of a close directly on its chunk port.
  The difference of two snapshots, which the plan puts in the unit, is not
  built.
- The trellis bench checks the differential held quadratures against rule 1
  as formed in the bench, since the model does not follow it yet, and the
  close module's search on them is compared with no reference.
- The unit as built takes its chunks one clock after their read, which
  leaves the engine's worst path in one clock. The rebuilt unit must take
  chunk k in G + k + 3, with the engine built with ``CHUNK_PIPELINED``.
- Review rows 40, 42, 45, 47, 48 and 52 to 56 are open (``doc/design_review.rst``).
