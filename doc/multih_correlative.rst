Correlative multi-h engine
==========================

This engine is the multi-h engine of the top. It replaced the 16-state
detector of the earlier engine with the 64-state correlative trellis of
``MultihCorrelativeDemodulator`` (``model/src/multih_correlative.cpp``),
which acquires and comes within 0.3 to 0.6 dB of the 512-state reference
(``runs/ber/multih_detector.rst``), and it keeps the ports, descriptor,
context port, record format and block rules of ``doc/formats.rst`` and
``doc/engines.rst``. The engine
(``rtl/multih_correlative/multih_correlative_engine.sv``) is built around
the sample ring and the trellis unit. Its bench compares it with the class,
and the chain model runs the same class in every top-level case.

The sample ring, the close module and the trellis unit follow the class's
acquisition as it stands since ba52365 and 9aea84b (schedule by noise class,
search wait, presence, decision quality, timing gain after the search, the
guarded reciprocal and the quicker amplitude start), since cc81317 (the
restart at a carrier's arrival), since 7bd033a (the restart after closes
of poor quality, rule 5 below) and since 679840f (the timing integrator's
limit and clear and a clean carrier's wider timing loop), and the engine's
directed and stress cases agree with the class (Block control, below). The
engine moves a slot's trellis words through the unit's transfers. Its
differential closes follow the class's four model rules (below), so every
record and context word of its bench cases but one agrees with the class
(Block control).

The trellis unit needs about 10,400 LUT equivalents (10,387 at 6303cfc),
almost twice its budget of 6,000 and most of the 12,000 that the whole
engine may take, and alone it reached 104.8 to 110.0 MHz against 100 MHz at
21551e0, before the area changes of 62b9e35 and f4763ce (Size below). It
computes exactly what the class computes, and its organization is about as
small as that arithmetic allows at one step every eight clocks, so the
engine needs a cheaper detector arithmetic before it fits the device
(Trellis unit, Sizes). With both engines the whole design takes 89,088 LUT
equivalents in synthesis and 98,362 logic cells after packing (117.6% of the
device) at e33a3cf (``.ci/run``).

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

The engine has the two parts of the earlier 16-state engine, split along a new line.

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
finalizer follow the earlier engine, with one change: a slot's store and
record leave from RAM copies in the background, so the slot can start its
next block while its last one is being stored.

Model rules the engine needs
----------------------------

The engine was planned on three rules of the model class. A fourth came up
when the engine was first compared with the class, and a fifth when the close
module was given the restart after closes of poor quality. The class follows
all five.

1. **Differential loop errors from the last completed step, applied when
   confirmed (in the class).** A differential close takes ``before`` as the
   best state of the last completed differential step and ``oldest`` from its
   survivor, so the engine knows every loop error when the close begins. The
   class used to take them from the state that the close's own step decides,
   and the whole differential step (32 scalings, 128 branch products, 64
   compare-selects and a best-of-16) would then have to finish within about
   eight clocks of the snapshot, for up to four slots closing in one ring
   turn, which takes more than 60 multipliers. The newest symbol of
   ``before`` has seen only half its pulse, though, and from about 0.17 rad a
   symbol of frequency error it picks a held quadrature of the wrong sign. So
   a close keeps the error it picks (the held quadratures' entry, the slope
   ``(before & 3) - oldest`` for the timing error, and whether the pick was
   held), and the slot's next differential close applies it only if its own
   pick is held as well, which confirms both symbols. The search residual and
   its sum take the same confirmed error. The rule costs acquisition: the
   model test misses 15 of its checks instead of 4, all by late noise-free
   acquisition at 0.5 and 1.0 Mb/s (``runs/multih-model-rules-01``). At
   0.5 Mb/s the search needs the frequency within about 4 kHz, and neither
   the discriminator loop before it nor the deferred differential loop gets
   a 10 kHz carrier there in time (``runs/multih-correlative-acquisition-03``).
2. **Record time fraction (in the class).** Records leave through the shared
   finalizer with K = 1, the first-bit position of ``emit_symbol``
   ((4 a + 1) x 2^30 + B), so record word 2 carries the fraction of
   ``doc/formats.rst``.
3. **Flush (in the class).** A ``flush`` block releases its pending
   decisions and stores the loop state as a ``gap`` block does, with the gap
   flag clear, as the block rules say.

4. **Differential release from the last completed step (in the class).** A
   differential close releases bits 17:16 of the survivor that the last
   completed step left at its best state, as a main close releases from the
   last completed step. The class used to release from the survivor that the
   close's own step leaves there, which the engine cannot know when the close
   begins. Only the bits of blocks before the hand-over change, so the
   model test and the lock checks gave the same figures line for line.

5. **Restart after closes of poor quality in the slot's next close (in the
   class).** When a lock's count of failed quality tests with the carrier
   present, less the passed ones (``poor``), has reached ``restart``
   (64 x scale), the class drops
   the lock at the start of the slot's next close, which then runs as the
   close before the timing search (lock count 48 x scale - 1): a scaling-only
   step at the amplitude's normal gain and no loop steps, with the frequency
   word kept, so the next close starts the search. The class
   used to drop the lock inside the close whose test failed for the
   64 x scale-th time, so that close's own phase and frequency steps took the
   wide loop and its sample the fast frequency term. The engine cannot do that,
   because close n's test needs close n's settled envelope (clock 15) and its
   decided pattern's size (with its step's result, clock 29 at the soonest),
   while close n forms its loop steps by clock 5. By clock 0 of the next close
   the verdict is in and the vote is written or due in clock 1, whose two
   outcomes the close module keeps ready (Block control). Restarting one
   close later moved 15 of the arrival check's clean 0.5 Mb/s bursts, some
   earlier and some later (``runs/multih-correlative-restart-01``). Going
   straight back to the search, rather than starting over from lock count 0,
   keeps the word that the differential loop steered after the search, where
   a new pass of the fast discriminator loop would bias it again with the
   data's phase walk. That brings the model test's noise-free 1.0 Mb/s starts
   to 80 of 80 in time and a restarted 0.5 Mb/s burst's acquisition about
   three blocks sooner, and at d2e821e the model test passes 127 of its 143
   checks (``runs/multih-correlative-acquisition-04``).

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
snapshot never waits for the close flag of clock 7. A pass that clears its
accumulators reads entry 8, which is never written. That read address is
formed with the stage move, so the close and restart flags are not decoded
in front of the 16 lanes' reads.

A simulation-only assertion marks a slot's sample at p1 and fails if another
sample of the slot enters before the write-back, or if a close's loop errors
were taken from results older than the slot's last step.

Symbol close
------------

At a close the ring needs only the results of the slot's last step: the best
state, the two newest and two oldest survivor bits of that state, whether the
held quadratures are valid, and the walk count of the timing search. The
close posts its own step in clock 0 with the index, the phase class, the
hand-over and lock-loss clears and the close count of the acquisition
schedule, none of which depends on those results. From the results and the
held quadratures it forms the phase, timing and frequency errors in clocks 1
and 2 and releases the oldest decision once 11 are pending. A differential
close also needs the loop error that the slot's last differential close
picked, which the close module keeps per slot. The acquisition schedule,
lock count, lock flag, index and phase class stay in the ring, because the
per-sample frequency loop reads them.

If the slot's last step has not ended by clock 1 of the close sample, the
sample is held back and the slot's turn passes empty. The loop then still
closes in one sample, and the held turns count against the throughput below.
A step that ends in clock 1 is taken in clock 0 from the unit's last stage,
which shows the results a clock before the slot's state does. A close's step
posted in clock 0 is granted in clock 1 at the soonest and has its results
28 clocks later, so the steps of the closes end in odd clocks unless a
transfer requested in an odd clock has moved the grants by one.

The hold and the step's kind are decided from registers, because they sit in
series with the step request into the unit. In the odd clock before a turn
the engine writes whether the turn's slot will be running, will be busy in
the unit, will have a deferred request waiting and will have its step
ending (from the unit's ``busy_kept`` and ``ending_next``), and the close module compares the
lock count that the ring's stage 0 takes then with the slot's plan (search
start and fast point). Clock 1 of the close takes its differential test from
that search start compare as well. A close posts its step only in an even clock, so in
the odd clock only a deferred request can enter the unit, and the engine
adds that one. The bench asserts at every turn and every close that the
registers equal what they stand for.

The carrier vote of a close needs its step's pattern size, which comes with
the result, so the vote of close n may be written as late as clock 1 of
close n + 1. Close n + 1 reads the presence in its clock 2 and therefore
steers with the vote of close n, as the class does (Block control).

Trellis unit
------------

The unit takes a request per close with its kind (main, differential, or
scaling only for a close before the differential search, which runs no
trellis in the model but still keeps its scaled correlations), the index, the
phase class, a clear flag for metrics that the model has just zeroed, and a
fast flag for the closes in which the model moves the amplitude a quarter of
the way. A fourth kind moves a slot's context words in or out (Context
transfer below). The unit grants one request every eight clocks in slot order
and keeps up to four in flight, told apart by a 2-bit tag. Its clocks are
counted from G, the first of the step's eight read clocks. The grant comes in
G - 1, at the earliest the clock after the request (Grant below):

================  ============================================================
Clock             Work
================  ============================================================
G-1               grant, correlation chunk 0 read
G..G+7            differential step: last-close correlations read, two patterns
                  a clock, group g of from-states in reads 2 g and 2 g + 1
G+k-1 (k 0..7)    correlation chunk k (patterns 2 k and 2 k + 1) read
G+k               chunk k's store and base words registered in the engine
G+k+1             base added to chunk k, normalization to 11 bits, raw values
                  held
G+k+2             main: 16 products (value times the class's four cosine
                  sizes); all: scaling products (normalized value times the
                  reciprocal), pattern sizes
G+k+3             main: eight projections per pattern into the chunk delay;
                  all: scaled value saturated to 10 bits
G+10              main: all 128 projections into the projection set at once
G+k+4             scaled correlations registered, and written to the
                  last-close RAM a clock later
G+k+5             differential: branch operands registered
G+k+6             differential: 16 branch products on the same 16 multipliers
G+k+7             differential: branch sums, delayed four clocks to meet the
                  reads below
G+10+t (t 0..7)   metric RAM reads: main next phases t and t + 8, or
                  differential next states 2 t and 2 t + 1
G+11+t            main branches, signed, from the projection set
G+12+t            candidate sums; decision and held quadrature capture
G+13+t            left and right compares, survivors chosen within each pair
G+14+t            final compare into lane registers; the RAM write follows a
                  clock later
G+15+t            running best of each group of eight states
G+23..G+25        three levels over the eight group winners, and in G+25 the
                  decided pattern's size and the slot's amplitude
G+26              amplitude update
G+27              results and the slot's state visible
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
its bank. A differential next-state pair (p, p + 1) shares its four
from-states q = 4 c + p / 4, which lie in one half of the four banks, so the
differential step keeps the main step's RAM schedule and the two kinds never
meet on a port.

Both kinds use the 16 multipliers four clocks apart (G+k+2 and G+k+6), so
a main or scaling-only step is granted no sooner than 12 clocks after a
differential one. The reverse order needs no gap. The grant takes the first
slot after the last granted one whose request may go, so a step that must
wait lets a differential step or a transfer of another slot pass (review row
55). In the bench from acquisition that makes the longest wait from a request
to its results 68 clocks (59 without passing).

The unit is written as three modules in ``rtl/multih_correlative/``. The
grant and the front end take the unit's step type as a parameter, so the
reduced-state unit (below) instantiates the same two and keeps only its own
add-compare-select, branch choice, best-state search and survivor handling.

========================================  ======================================
Module                                    Contents
========================================  ======================================
``multih_correlative_trellis.sv``         request entry, metric RAM, select
                                          sequence, add-compare-select, best
                                          state, decision, amplitude update,
                                          slot state, word port
``multih_correlative_trellis_grant.sv``   waiting requests, grant, regions,
                                          steps in flight by tag
``multih_correlative_trellis_front.sv``   normalization, scaling, pattern
                                          sizes, last-close RAM, turning, shared
                                          multipliers, held quadratures,
                                          projection set, differential branch
                                          values
========================================  ======================================

Grant
~~~~~

The engine registers a chunk's store and base words before it adds them,
because the store's EBR output and the OR of its four banks take most of a
clock by themselves (Size). So the unit reads chunk k a clock before its read
k, chunk 0 in the grant's own clock, and the sum still meets the
normalization in G+k+1. That read must not wait for the whole grant decision,
so the grant comes from registers. A request that is already waiting is
chosen a clock ahead. Only a clock without a grant can be followed by such
a grant, so the choice is formed as if the present clock had none, from the
last granted slot and the differential age as they stand, and the grant
leaves its path. The fresh request's grant is a register as well, formed in
the clock before with its tests of the read and the differential age, and
so is whether the step being read is a transfer. The request written in the last
clock is granted only when no waiting one is, so it now goes after a waiting
request that slot order would have put behind it. In an idle unit a request
still has its grant in the next clock.

A step's best state (``best_from``) is taken from the slot as the step is
read, not with the request. No step of a waiting slot is in flight, so the
state can't change in between, and the choice by the request's slot no
longer ends the close's step path. The reduced-state unit keeps the choice
at the request, because it forms more fields from the best state there.

Projection set
~~~~~~~~~~~~~~

A step reads its 128 projections (16 patterns, eight directions, 12 bits)
from G+11 to G+18, and the next main step forms its own from G+11 on, so the
unit as first built kept two register sets and picked each branch from 16
(set and direction). We keep one set instead. The eight projections of a
chunk go into a delay of seven stages that shifts every clock and has no
enable, and in G+10, when chunk 7 is formed, all 16 patterns are loaded into
the set at once (chunk k from stage 7 - k). A step granted eight clocks later
loads in G+18, after the last read of this one, so one set is enough, and
each branch is an 8-way choice by its bank's direction index (t + o_c) mod 8.
The delay and the set are flip-flops with a clock enable at most, which cost
no LUTs, and the choice takes 7 LUT4 a bit instead of 15.

Best state
~~~~~~~~~~

Main next phase t lands states t, t + 8, t + 16 and so on, one in each group
of eight consecutive states, and each group arrives in index order. So each
group keeps a running best that the new state replaces only when strictly
ahead, which is the model's ``best_of`` restricted to the group, because the
metrics of one step lie within 2^15 of each other (design review) and the
modulo compare is then an order in which the first of equal metrics wins.
The unit tests strictly ahead as the sign of the old metric less the new
one, which equals the modulo compare there and needs no zero test.
Three levels over the eight group winners follow in G+23 to G+25. The
differential next states 2 t and 2 t + 1 use the running bests of groups 0 and
1, and the first level compares them with ties to the lower state index,
because group 1 holds the odd states. That level gives the same answer for a
main step, whose right input always has the higher index. The model's tree
needs 63 compares a step and the differential one 15 more; here 15
comparators serve both kinds. The differential states also carry the sizes
of their patterns (from a copy of the pattern-size memory), which follow the
running bests of groups 0 and 1 a clock later, so the decided pattern's size
is known with the winner and the amplitude update needs no read of its own.

Context transfer
~~~~~~~~~~~~~~~~

A transfer request (kind 3) takes a grant like a step and moves the slot's
words of the present region, in or out by its store flag. It uses the clocks
of a step, so other slots' steps go on around it:

=============  ===============================================================
Clock          Transfer
=============  ===============================================================
G+t (t 0..7)   store: last-close correlations of patterns 2 t and 2 t + 1
               read (the differential step's read clocks), shown a clock later
G+t+4          load: that pair asked for, and written in the next clock (the
               step's last-close write clocks)
G+10+t         store: metric words of local address t read from all eight
               sub-banks, shown two clocks later
G+13+t         load: those eight words asked for, registered in the next
               clock and written in G+15+t
=============  ===============================================================

Sub-bank b and local address t hold main state 8 b + t. The differential
words take local addresses 0 and 1 only (state 4 (b / 2) + 2 t + b mod 2),
which move in the clocks of t = 0 and 4, so a differential transfer moves 16
words. A start therefore loads a slot in one grant slot, and a block end
stores it in one, while the other slots' steps go on. A transfer gives no
result, and the slot's busy flag falls when its clocks are over. The engine
uses only transfers (Block control). The one-word port and the load and
read ports of the last-close correlations stay in the unit for its bench,
which reads whole regions through them, and the engine ties them off.

===========================  ======  ==========================================
Port                         Bits    Use
===========================  ======  ==========================================
request_kind                 2       3 for a transfer
request_store                1       words out of the unit (store) or in (load)
request_space                1       differential words instead of main ones
transfer_read, _slot,        1,2,3   load: eight words of local address
_index                               index wanted in the next clock
transfer_data                288     sub-bank b in bits 36 b + 35 to 36 b
transfer_pair_read, _slot,   1,2,3   load: pair index wanted in the next clock
_index
transfer_pair_data           36      pattern 2 w + 1 in 35:18, 2 w in 17:0
transfer_valid, _slot,       1,2,3   store: eight words of local address index
_index, transfer_q           288     on transfer_q
transfer_pair_valid, _slot,  1,2,3   store: pair index on transfer_pair_q
_index, transfer_pair_q      36
===========================  ======  ==========================================

Amplitude and results
~~~~~~~~~~~~~~~~~~~~~

The amplitude moves a 32nd of the way (a quarter for a fast close) to the size
``|z_i| + |z_q|`` of the close's pattern: the main decision at the last best
state (a four-way compare of the branches that leave it, signed, ties to the
lower code), the decided differential state, or before the search the first
largest pattern. The unit derives the normalization shift and the reciprocal
(a 32-entry table, which takes the value of 16 for an amplitude below 16, as
the model does) from it. A step takes its slot's leading one and the twelve
amplitude bits from four below the leading one's byte in its first read
clock. Each arrival chooses the five bits from the leading one down among
those twelve and reads the reciprocal, because the whole index fits in
neither clock.

Results per slot, which the ring reads at the next close:

=================  ======  ====================================================
Result             Bits    Content
=================  ======  ====================================================
best               6       best state of the last step (differential: 3:0)
survivor           4       survivor bits 19:18 and 1:0 of that state
                           (differential: 17:16 and 1:0)
amplitude          24      after the last close
pattern size       25      ``|z_i| + |z_q|`` of the close's decided pattern,
                           the amplitude's target (``result_size``, with the
                           result)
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
search and walk on them (Block control). In the clock before a step's
results go into its slot's state, the unit shows them on its ``ending``
outputs (best state and survivor bits from the last tree level, held values,
phase, symbol and the decided pattern's size from the update registers, with
flags for which of them the step replaces), so that a close of that slot can
enter in that clock and the close module can compare the size for its vote.
A hand-over close leaves held valid set, where the model clears it, so the
first main close after it (posted with a clear) must not use the held
values.

The amplitude, the close state (best state, survivor bits and held values)
and the last-close correlations of a slot also have load ports of their own.
They are taken only outside reset and are meant for a slot with no step in
flight.

Deadline. A close's step is requested in clock 0 of the close sample (R). When
the unit is free the grant comes in R + 1 with the read of chunk 0, the
step's reads run from R + 2, and the results are visible from R + 29. A grant
in the request's own clock would take another clock off, but the engine as
built then differs from the class in blocks started from a loaded context,
so the unit does not do it. The slot's next close comes four
samples later (R + 32) in most closes at 1.5 Mb/s and three (R + 24) at the
soonest with the loop codes of the model: a symbol spans 4.17 samples, the
largest differential timing step at code 12 is 0.19 symbol, and a step below
0.28 symbol never brings the next close within two samples. A close that finds
its slot's step unfinished holds that slot's sample for a turn.

Sizes
~~~~~

We measured where the area of the unit as first built goes by synthesizing it
at 13150cd (17,386 LUT equivalents) with one part removed at a time:

=============================================  ============  =================
Removed                                        LUT eq. left  Part
=============================================  ============  =================
nothing                                        17,386
projection choice (branches read at a fixed    12,854        4,532
place, which also drops the sums of seven of
the eight directions)
best-state trees, main and differential        15,152        2,234
differential kind, with its tree               14,069        3,317
all three above                                7,800
all three and the scaling                      6,107         1,693 (scaling)
all three and the normalization shift          7,288         512
=============================================  ============  =================

The core that is left with all three removed (main add-compare-select,
normalization, scaling, pattern sizes, amplitude, decision and held values,
word port and control) is 7,800 on its own, 1,800 above the budget of 6,000
for the whole unit. Its add-compare-select is fixed by the trellis and the
step rate. 64 next states in eight clocks take 32 candidate sums, 24 modulo
compares, 24 metric choices and eight four-way survivor choices every clock,
and removing only the final compare and its survivor choice saved 1,510.

From these figures we derived the new organization at about 14,770 before
building it (one projection set saves 16 x 12 x 8 = 1,536 LUT4 of branch
choice, 15 comparators of about 45 replace the trees, and the transfer ports
add about 450). As built at 9b5ea80 it is 12,991, because the single set also
dropped the per-set write enables. Each part below was removed alone from
the synthesis of its commit:

===========================================  =========  =======  ==========  ==========
Part                                         13150cd    Derived  9b5ea80     ee23365
===========================================  =========  =======  ==========  ==========
branch choice, with the sums of seven of     4,532      about    1,710       1,734
the eight directions                                    3,000
best state, both kinds                       2,234      about    547         not
                                                        700                  measured
differential kind                            3,317      about    3,115       1,912
                                                        2,700
scaling and last-close correlations          1,693      same     1,558       not
                                                                             measured
context transfer                             none       about    392         not
                                                        450                  measured
one-word port                                not        same     382         not
                                             measured                        measured
unit                                         17,386     about    12,991      11,493
                                                        14,770
===========================================  =========  =======  ==========  ==========

At ee23365 the differential kind was removed by a request kind that is never
differential, which also drops two EBR and two multipliers, and the branch
choice by reading every branch at direction 0. The removals at 9b5ea80 were
made another way, so the two columns compare only roughly. The changes
between them are listed in Size (Logic by fan-out).

So the unit misses its budget of 6,000 by almost twice. No organization
that computes the class's arithmetic at one step in eight clocks can meet
it, because the core alone was 7,800 at 13150cd, the branches need an 8-way
choice of 192 bits (960 LUT4 as an AND-OR over one-hot places, the least
found; a DPR store would read them without a choice, but it takes one write
a clock and the eight projections of a pattern are formed together), and the
differential kind is about 1,900. That is about 10,700 before any port,
which the built unit is close to.

The detector's arithmetic would have to change. The candidates below were
rough estimates of what they save, and their loss can only be measured in the
model:

- A reduced-state main trellis of 16 phase states, with the previous symbol
  taken from each state's survivor (reduced-state sequence estimation). We
  estimated it to cut the add-compare-select, the branch choice and the tree
  to about a quarter (about 3,500 saved). Built (Reduced-state trellis unit
  below), it saves about 500, because the branch choice keeps its 16 lanes
  and the survivor's branch and the first step's rule take what the smaller
  add-compare-select saves.
- The differential correlations scaled by the normalization's power of two
  instead of the reciprocal, estimated at about 1,400 and four multipliers.
  The loop gain then steps by up to four with the amplitude, and noisy
  acquisition failed three to ten times as often, so it was not built. The
  reciprocal now multiplies the 11-bit normalization instead of the raw
  correlation (Size, Scaling on the normalized correlations), which took
  about 830 out of the unit and leaves little for this form to save.
- Normalized correlations of 8 bits instead of 11, with 9-bit projections
  (about 800 in the branches, products and sums).

The other two remain estimates. The engine's 12,000 needs the ring and block
control shrunk as well.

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
model's values back. Every 13 steps of a slot it runs four transfers for that
slot among the other slots' steps: a store compared with the model's words
and last-close correlations, a load of scrambled words, a store that must
show them, and a load of the model's words, after which the slot's next steps
must agree with the model again. A close whose sample also zeroes the metrics
(loss of lock, hand-over) is compared only in what survives.

The differential held values are compared with the class's own, since the
class follows the first model rule. The counts at ec4a4ec are those of
21551e0:

========================  ==================================  ==========  ===============
Run                       Closes compared                     Transfers   Checks
========================  ==================================  ==========  ===============
from lock, seeds 1 to 4   5,526 main each                     1,692 each  52,748 to 53,076
from acquisition, seed 9  12,827 main, 5,084 differential,    5,520       162,124
                          the rest scaling only, of 18,443
========================  ==================================  ==========  ===============

The run script also checks that the bench fails on a flipped bit in one
correlation chunk of a main and of a differential step and on a transfer load
whose words it drops. Planted in the RTL by hand, the bench also failed on a
changed amplitude shift, a held quadrature's sign, the decision's tie rule, a
swapped product order in the differential held quadratures (again at ec4a4ec
against the class's values), a running best
or first tree level with its tie the wrong way, a main step granted eleven
clocks after a differential one, and either fit mask moved by one bit. A
simulation assertion checks that no step reads its slot's amplitude leading
one before it has followed the amplitude, and it fired when that register was
planted four clocks late.

Memories
--------

The plan's memories and the ones built, with their EBR at 4949409
(the synthesis of ``make multih-correlative-engine-timing``):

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
turned              distributed, 4 x 4 x 20   the last close's turned pairs by from-state
correlations                                  symbol and group, one read a clock for the
                                              differential operands and the held quadratures;
                                              built
held values         distributed, 2 x 4 x 20,  the best state's scaled pairs by parity and set,
                    4 x 4 x 12, 2 x 4 x 48    the differential held quadratures by pattern and
                                              tag, the main decision and quadrature words by
                                              tag; built
projection set      registers, 16 x 8 x 12,   loaded at once in G+10 from the arrival stage
                    and a 7-stage chunk       and the chunk delay; built
                    delay of 16 x 12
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
                                              close module, read in clock 2 and held a clock
                                              in flip-flops; built
shadow banks        2 EBR, 1,024 x 36         slot, bank and word; the loader reads a context
                                              one word a clock; built
load side           distributed, eight lanes  one context read ahead for its start: the
                    of 8 x 36, 2 x 8 x 18     trellis words in the unit's sub-bank order and
                                              the last-close correlations by pair, for one load
                                              transfer; built
store side          distributed, eight lanes  one block end's trellis words and correlation
                    of 8 x 36, 8 x 36, and    pairs from its store transfer, and its eight
                    8 x 96                    accumulator chunks, until they go into the store
                                              buffer; built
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
The unit's transfers load and store a slot's metric words and last-close
correlations in one grant slot each (review row 45), eight metric words a
clock (review row 56). The shadow banks and the store buffer give and take
one word a clock, so the engine puts one context a side between them and
the unit in distributed RAM (Block control). Eight EBR lanes on each side
would have taken 12 more EBR, 52 of 46. The two sides take 185
TRELLIS_DPR16X4 more than the engine had before (Size).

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
scaling (normalized value times reciprocal, built)   4            32 per step
differential held quadratures (built)                2            8 per step
Total                                                44           budget 44
===================================================  ===========  ====================

The trellis unit as built has 22 multipliers. Its two 10 x 10 products of the
differential held quadratures can go to LUTs (about 140 LUT equivalents) if a
multiplier is needed elsewhere.

The engine as built at 5dc9ba4 has 44, as at 781516b:

=====================================================  ===========  ===========================
Part                                                   Multipliers  Products
=====================================================  ===========  ===========================
ring: correlators, derotation, discriminator cross     20           as the plan
products, scaled discriminator
close module: shared by the timing search and the      2            sum squared and the mean
quality test                                                        share at a window end, the
                                                                    missed envelope at every
                                                                    close
trellis unit                                           22           as the plan
Total                                                  44           budget 44
=====================================================  ===========  ===========================

The loop gain terms are shifts in the close module, not products. The two
shared multipliers serve slot s only in ring clocks 2 s + 5 and 2 s + 6: the
sum squared in clock 5 of a close and the mean share in clock 6 (a window end
only) and the missed envelope in clock 5 of the next turn. The carrier vote
takes no product (Block control). The quadrature's square comes from a table
in EBR.

Cycle count
-----------

``scripts/multih_correlative_count.py`` counts the schedule clock by clock:
eight channels at 1.5 Mb/s (0.24 symbol per sample) with random symbol phases
on the four slots, 64 blocks back to back, a slot entering at clock 2 s of
every turn, one step granted every eight clocks in request order, a held turn
whenever a close finds the slot's last step unfinished, 65 clocks for a start
(126 words at two a clock) and 20 after the last step (ring words captured,
flush release). A block's context load and store are transfers that take a
grant of the unit each, the load requested at dispatch from the prefetched
words and the store with the last step's results, and the slot waits for
both. The acquisition rows add a random timing step of up to 0.19 symbol at
every close. Its latency is counted from the grant, which it places in the
clock after the request, so the unit, whose results come 27 clocks after its
grant decision, counts as 28. The rows with the close's timing take the close
module as first built, which took the results in clock 0 of the close sample
and posted the step in clock 2 (review row 54). The other rows post in clock
0 and take the results up to clock 2. The mixed rows let six of the eight
channels acquire beside two tracking ones, with the 12-clock gap after a
differential grant and the grant's passing (row 55). The vote rows also hold
a close until the last close's vote is written, which that close module did
(row 57) and which needs the results four clocks before the close enters.
It is a count of
the schedule, not of the RTL, and it leaves out the finalizer's queue and
``st_ready`` and ``out_ready`` back-pressure, which an engine bench must add.
Seeds 1 to 8 at commit 77ec340, the vote rows at 92ce361:

=======================================  =======  ===========  ============  =========
Schedule                                 Latency  Margin       Held turns    Checked
=======================================  =======  ===========  ============  =========
unit, tracking                           28       1.364-1.374  567-699       yes
unit, acquisition                        28       1.321-1.327  1,184-1,257   yes
unit, close timing, tracking             28       1.290-1.300  1,579-1,721   yes, fails
unit, close timing, acquisition          28       1.276-1.285  1,818-1,892   yes, fails
unit, six acquiring                      28       1.298-1.314  1,369-1,592   yes, fails
unit, six acquiring, close timing        28       1.256-1.270  2,012-2,205   yes, fails
six acquiring, no passing                28       1.279-1.308  1,462-1,875   no
transfers ungranted, acquisition         28       1.326-1.333  1,148-1,253   no
store inside the slot's idle time        28       1.235-1.242  1,188-1,245   no
close timing, acquisition                29       1.276-1.285  1,818-1,892   no
close timing, tracking                   27       1.322-1.334  1,101-1,244   no
close timing, acquisition                27       1.295-1.307  1,480-1,570   no
close timing, acquisition                25       1.322-1.330  1,188-1,253   no
six acquiring, close timing              25       1.285-1.315  1,359-1,809   no
close timing and vote, tracking          28       1.192-1.196  3,253-3,288   no
close timing and vote, acquisition       28       1.188-1.193  3,260-3,325   no
clock 2 results, post 0, vote, tracking  28       1.291-1.303  1,534-1,737   no
=======================================  =======  ===========  ============  =========

The limit is 1.3 (8 x 3.125 Msps = 25.0 Msps at 75 MHz), and the ring alone
gives 1.5. Every row has a start of 65 clocks and a block end of 20, and
every row but the ungranted one gives the transfers a grant each, which costs
about 0.005 of margin. The margin moves with the latency in steps of two
clocks, because a step's results then miss a four-sample close in more of the
cases where the unit was busy, so the unit's clock saved at G+27 shows only
together with another one (27, a grant in the request's clock). With its own
timing the count meets the limit when all channels track or all acquire, and
misses it narrowly with six of eight acquiring. With the close's timing it
misses in every row, and even a latency of 25 misses with six acquiring. The
close taking the results in clock 2 and posting in clock 0, as the count's
own rows do, is worth more than any clock left in the unit. The background
store is part of the plan, since storing in the slot's idle time leaves
1.24.

The engine's bench (``tb_engine --case throughput --seed 1``) runs eight
tracking channels at 1.5 Mb/s, 64 blocks with their loads and stores, and
compares every record and context word with the model. With the close
posting in clock 0, taking a step that ends in clock 1 and voting without a
hold (5dc9ba4) it gives a margin of 1.345, and seeds 2 and 3 give 1.342 and
1.339. The columns before it are the one-word port (b4cf4c7) and the
transfers with the close module as first built (3094840, the same figures at
7849cc1):

=========================================  ==========  ==========  ==========  ============
Count, 64 blocks, seed 1                   b4cf4c7     3094840     5dc9ba4     Plan (count)
=========================================  ==========  ==========  ==========  ============
margin, first descriptor to last record    0.835       1.180       1.345       1.3 limit
word
clocks from first descriptor to last       58,898      41,654      36,540      about 38,500
record word
clocks per block and slot, steady state    3,612       2,533       2,212       about 2,300
held close samples                         8,746       3,319       740         567-699
held only for the last close's vote        not         1,880       none        none
                                           counted
start, clocks a block                      200.6       5.8         6.0         65
block end until the slot is free, clocks   235.8       53.9        56.4        20 after the
a block                                                                        last step
unit stopped for the word ports, clocks a  282.2       none        none        none
block
=========================================  ==========  ==========  ==========  ============

A slot's period is now 2,048 clocks of samples, 93 of held turns
(740 x 8 / 64), 62 of start and block end and about 5 waiting for the block
end of another slot. The count's tracking row with the same close timing
gives 1.364 to 1.374 with 567 to 699 held turns. The engine holds a few more
samples, partly because a step posted while the slot's last one ends waits
two clocks longer for its grant than in the count, and the rest was not
traced. Its steady state of 1.389 is higher than the count, because its
start and block end are shorter than the count's 65 and 20 clocks. Seeds 2
and 3 hold 755 and 757 samples.

Every step of a close in the throughput case ends in an odd clock, because
the close posts it in an even one. A copy of the engine at 39667af that
printed, for each held close, the clocks from its last held entry to its
step's result (not committed) gave 550 of 698 held closes at three clocks
and the rest at five to 41. So a close that could take results in clock 2 would hold exactly
as many, and the next gain would need the results in clock 3, which leaves
the close no clock for its confirmation before the timing step of clock 4.

The count's tracking rows at 074b438 give what each part of the close's
schedule is worth:

===============================================  =============
Close module                                     Margin
===============================================  =============
as first built (results 4 clocks before entry,   1.192-1.196
post in clock 2)
post in clock 0, vote as first built             1.196-1.199
results in clock 2, post in clock 0, vote as     1.291-1.303
first built
close may enter a clock after the results,       1.327-1.333
post in clock 0
results in clock 1 or 2 without the vote's       1.364-1.374
hold, post in clock 0 (as built)
===============================================  =============

Size
----

A LUT equivalent counts a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4
as four. ``make multih-trellis-timing`` synthesizes the unit alone
(``synth_ecp5 -nowidelut``) and places and routes it out of context on seeds 1
to 3 (``--freq 100 --placer static``). Each run below was made on the worktree
of its commit, and logic cells are the TRELLIS_COMB count that nextpnr reports
after packing:

=======  ======================================  ========  =========  ====  =====  =====================
Commit   Unit                                    LUT eq.   Logic      EBR   MULT   Fmax, seeds 1 to 3
                                                           cells                   (MHz)
=======  ======================================  ========  =========  ====  =====  =====================
05a937a  as first built, two projection sets     17,297    18,451     12    22     90.2, 88.1, 94.1
         and the model's trees
13150cd  following the class from acquisition    17,386    not run    12    22     not run
ef7784d  one projection set                      14,464    not run    12    22     not run
92b29bc  running best per group                  12,522    13,530     12    22     88.5, 88.2, 88.1
1c59d67  context transfers                       13,003    not run    12    22     not run
bd96f37  leading one per slot, survivors         13,047    14,053     12    22     96.1, 92.6, 93.7
         chosen in pairs
ce0e70c  lane registers before the RAM choice,   12,969    13,961     12    22     101.0, 98.5, 95.2
         differential operands registered
092f107  scaling fit mask with the step,         13,016    14,010     12    22     101.3, 106.7, 99.2
         amplitude fields a clock ahead
6477c16  normalization fit mask with the step    13,005    14,029     12    22     94.7, 107.5, 100.9
9b5ea80  amplitude size chosen a clock ahead     12,991    14,011     12    22     109.4, 101.0, 107.9
ef909f9  pattern size port (unit as at 48a2181)  12,986    14,010     12    22     102.9, 108.3, 107.3
b2610d7  results a clock sooner, grant in the    13,212    14,288     12    22     87.9, 92.9, 98.1
         request's clock, grant passing
9afc16f  sizes a clock behind the group bests,   13,492    14,688     12    22     92.3, 95.5, 98.2
         shift and mask per slot
eae535e  shift and mask a clock behind the       13,509    14,717     12    22     104.7, 104.8, 103.9
         leading one, lane registers kept
77ec340  no grant in the request's clock, fit    13,205    14,239     12    22     108.5, 94.3, 109.7
         mask from zero tests
21551e0  held values chosen a clock ahead        13,215    14,245     12    22     104.8, 105.0, 110.0
729f606  grant and front end shared with the     13,297    not run    12    22     not run
         reduced-state unit
=======  ======================================  ========  =========  ====  =====  =====================

At 21551e0 every seed reaches 100 MHz. The unit takes 9,823 LUT4, 1,500
CCU2C, 98 TRELLIS_DPR16X4 and 9,512 flip-flops, so 13,215 LUT equivalents
against its budget of 6,000, with 12 EBR against 12 and 22 multipliers
against 22. The clock of latency and the grant's passing from b2610d7 on
cost about 230 of them, most in the copy of the pattern sizes.
Where the area goes, and why the budget can't be met at the class's
arithmetic, is in the unit's Sizes above. The runs from 92b29bc on are
recorded in ``runs/multih-trellis-02``, the first build's in
``runs/multih-trellis-01``.

At 729f606 the unit takes 9,905 LUT4, 1,500 CCU2C, 98 TRELLIS_DPR16X4 and
9,510 flip-flops, and the benches give the counts of 21551e0. The arrays that
now cross a module port (amplitude, regions, projection set) are no longer
mapped as memories, which is the likely cause of the 82 LUT4 more, but no
part was measured alone (``runs/multih-trellis-shared-01``).

With the grant from registers and the chunk read a clock ahead (47721d1,
the unit of 48d4abb) the unit alone takes 9,924 LUT4, 1,500 CCU2C, 98 TRELLIS_DPR16X4 and 9,500
flip-flops and reaches 98.35, 100.32 and 99.18 MHz on seeds 1 to 3, against
106.42, 112.44 and 105.56 MHz for the unit of d29d3da timed the same way. Its
worst paths are the running best's enable and the grant's choice of a
waiting slot into its transfer flag (``runs/multih-correlative-engine-06``).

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
black boxes. The ring, close module and block control were made smaller
without changing what they compute (``runs/multih-correlative-engine-03``),
and block control then took the unit's transfers
(``runs/multih-correlative-engine-04``), and the close module then took its
present schedule (``runs/multih-correlative-engine-05``). With the rebuilt
unit, main at 80c204d, this engine at ab47e4b, 7849cc1 and 5dc9ba4, and
9757c3d with the arrival restart merged give (LUT equivalents, EBR,
multipliers):

==============  ================  ================  ================  ================  ================
Part            80c204d           ab47e4b           7849cc1           5dc9ba4           9757c3d
==============  ================  ================  ================  ================  ================
ring            5,382, 5, 20      4,918, 17, 20     4,918, 17, 20     4,918, 17, 20     5,266, 17, 20
close module    3,690, 0, 8       3,029, 3, 2       3,188, 3, 2       3,826, 3, 2       3,836, 3, 2
block control   4,310, 7, 1       3,466, 8, 0       4,392, 8, 0       4,416, 8, 0       4,519, 8, 0
trellis unit    13,215, 12, 22    13,215, 12, 22    13,297, 12, 22    13,307, 12, 22    13,307, 12, 22
==============  ================  ================  ================  ================  ================

The restart after closes of poor quality (rule 5) adds 216 to the close
module, 4,070 at 7323b4d against 3,854 at 4f75237 (2,626 and 2,592 LUT4,
628 and 537 CCU2C, 47 TRELLIS_DPR16X4, 3 EBR and 2 multipliers in both).
The logic added is the limit flag written with each vote, the two limit
flags for the next vote of each slot with their compares, and the choice of
step kind, count and fast flag in clock 0. It was not split by item. Block
control takes 4,435 against 4,519 (2,735 and 2,813 LUT4) with only the hold
for an undecided restart added, and its 84 fewer were not traced. The ring
(5,266) and the trellis unit (13,307) are unchanged, and the parts add to
27,078 against 26,946.

The three parts outside the unit take 13,621 LUT equivalents at 9757c3d,
more than twice the 6,000 that a unit of 6,000 would leave them of the
engine's 12,000. The close module's 638 more than at 7849cc1 (420 LUT4 and
127 CCU2C) are mostly the four threshold dividers, with the step request in
clock 0, the choice between the unit's state and its ending outputs and the
vote's two outcomes, less the vote's products and compare. They were not
split by item. At 39667af, with the vote's compare in the result's clock,
the close module took 3,765. Block
control's 900 more at 4949409 than at b4cf4c7 are the two transfer sides'
distributed RAM (185 TRELLIS_DPR16X4, 740) and their choice of lane and word,
less the word-port windows. The items measured
on copies with one item tied off are in Area without changing the
arithmetic, below. The word port and the previous-correlation ports are still in
the unit alone (382 for the word port at 9b5ea80), and the engine ties them
off, so synthesis of the whole engine removes them.

Until d29d3da the engine alone (``make multih-correlative-engine-timing``,
then on seeds 1 and 2) gave:

==========================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                      b4cf4c7             4949409             7849cc1             5dc9ba4             9757c3d             4f75237             7323b4d
==========================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
LUT4, CCU2C,                16,176, 3,240, 358  16,161, 3,237, 543  16,359, 3,235, 543  16,815, 3,362, 534  16,985, 3,458, 534  16,940, 3,463, 534  16,894, 3,554, 534
TRELLIS_DPR16X4
LUT equivalents             24,088              24,807              25,001              25,675              26,037              26,002              26,138
EBR, multipliers            40, 44              40, 44              40, 44              40, 44              40, 44              40, 44              40, 44
flip-flops                  not noted           not noted           16,725              17,184              17,294              17,294              17,314
logic cells after packing   26,364              27,437              27,629              28,345              28,757              28,720              28,936
Fmax, seeds 1 and 2 (MHz)   67.60, 68.45        64.07, 66.68        66.88, 69.09        68.90, 61.47        67.01, 64.77        66.17, 64.98        64.15, 65.39
==========================  ==================  ==================  ==================  ==================  ==================  ==================  ==================

Up to 7323b4d the worst path on every seed was the chunk's: the ring store's
EBR output, its position multiplexer, the add of the base and the unit's
normalization in one clock (15.59 and 15.29 ns at 7323b4d). At d2e821e, where
a restart resumes at the close before the search, the engine took 16,910
LUT4, 3,552 CCU2C and 534 TRELLIS_DPR16X4 (26,150 LUT equivalents), 17,314
flip-flops and 28,950 logic cells after packing, and reached 68.30 and
64.21 MHz on the same path (14.64 and 15.57 ns). The chunk is now
registered before the add (Grant, Block control), and the timing target runs
seeds 1 to 4 and fails below 100 MHz on any of them:

=============================  ==========================  ==========================
Figure                         d29d3da (RTL of 7323b4d)    48d4abb
=============================  ==========================  ==========================
LUT4, CCU2C, TRELLIS_DPR16X4   16,894, 3,554, 534          16,985, 3,553, 546
LUT equivalents                26,138                      26,275
flip-flops                     17,314                      17,553
EBR, multipliers               40, 44                      40, 44
logic cells after packing      28,936                      29,107
Fmax, seeds 1 to 4 (MHz)       64.15, 65.39, 63.32, 67.52  73.58, 71.37, 66.57, 67.84
=============================  ==========================  ==========================

48d4abb also carries main's changes of the close module and block control up
to 3de31a2, whose engine synthesizes to 16,962 LUT4, 3,562 CCU2C and 546
TRELLIS_DPR16X4 (26,270 LUT equivalents) and 17,326 flip-flops, so the
registered chunk and the changes around it cost 5 LUT equivalents and 227
flip-flops. The chunk no longer limited any seed. Every seed ended on the
close's step request (13.59 to 15.02 ns, 10.0 to 11.7 ns of it routing). The
ring's turn and the unit's ending outputs decide whether the close sample is
held, the close module formed the request and its kind (from the restart
test and the schedule's compare of the lock count), and the engine's choice
between a close's request and a deferred one carried both into the unit's
waiting request. At 113daf5 one seed ended instead on a start's loaded loop
word through the close module's division of the search position
(14.17 ns), and between builds the request path moves a seed by up to 10 MHz
with placement (``runs/multih-correlative-engine-06``).

The hold's terms and the step kind's compares are now formed a clock earlier
(Symbol close), the grant takes the best state as the step is read (Grant),
and the close module takes a start's loop word from a register. Nothing the
engine computes moved, and its bench gives the counts of 5d0c8c4 in every
case (``runs/multih-correlative-engine-07``):

============================  ==========================  ==========================  ===============================
Figure                        5d0c8c4                     a76db50                     3195096
============================  ==========================  ==========================  ===============================
LUT4, CCU2C, TRELLIS_DPR16X4  15,819, 3,461, 580          15,885, 3,458, 581          15,839, 3,459, 581
LUT equivalents               25,061                      25,125                      25,081
flip-flops                    16,579                      16,560                      16,587
logic cells after packing     27,899                      27,959                      27,917
Fmax, seeds 1 to 4 (MHz)      77.84, 75.45, 79.30, 73.15  81.99, 80.35, 80.03, 81.66  82.30, 84.15, 82.93, not routed
============================  ==========================  ==========================  ===============================

No seed ends on the close's request any more. At a76db50 seeds 1 and 2
ended on a start's loop word, read from the descriptor RAM by the start's
slot, through the plan's choice into the close module's settled flag (12.20
and 12.45 ns), which 3195096 registers. At 3195096 seeds 1 and 2 end on the
ring's arrival test, the envelope against the floor into the lock count's
clear (12.15 and 11.88 ns), and seed 3 on the vote's restart run into
``at_limit`` (12.06 ns), each with about 8 ns of routing. Seed 4 did not
finish routing at 3195096. The whole engine takes 20 LUT equivalents more
than at 5d0c8c4.

With the bit-clock timing loop merged (e0444b2) the engine takes 15,935
LUT4, 3,460 CCU2C and 581 TRELLIS_DPR16X4 (25,179 LUT equivalents), 16,588
flip-flops and 28,023 logic cells after packing, and reaches 75.66, 76.69,
75.00 and 77.85 MHz on seeds 1 to 4. Seeds 2 and 3 end on the close's
presence vote into its restart limit compare, seed 4 on the ring's clock
through the hold into the step request (12.85 ns) and seed 1 on the block
end's capture into its flush test, each with most of its delay in routing.

The decisions behind those paths are now formed a clock ahead or held in
registers of their own (Symbol close, Grant, Block control), and three
searches that synthesis had mapped to chains of ten LUTs or more (the
ring's leading one, the front end's fit test and the close module's gain
decrement) are written as shallow logic. Nothing the engine computes moved.
Every register formed ahead has an assertion against what it stands for,
and the engine bench gives the check counts and throughput clocks of the
same RTL without these changes (``runs/multih-correlative-engine-08``).
A second round forms the ring's timing bounds, search wait, frequency gear,
floor follow, arrival multiples and accumulator read address ahead, reads
the close module's square table a clock early, takes clock 1's search start
compare from clock 0 and forms the front end's amplitude index at arrival
(``runs/multih-correlative-engine-09``). With the area round merged
(984f737) the engine takes 14,652 LUT4, 3,291 CCU2C and 553 TRELLIS_DPR16X4
(23,446 LUT equivalents), 16,675 flip-flops and 26,078 logic cells after
packing, and reaches 94.75, 97.05, 90.79 and 95.08 MHz on seeds 1 to 4. Its
worst paths are the ring's floor follow in clock 4 and the close module's
quality flag (seed 3, 11.02 ns), the ring's clock through the step request
into the unit's waiting requests (seed 1, 10.55 ns), block control's record
word from the drain's choice (seed 4, 10.52 ns) and the close module's
timing error through its small product (seed 2, 10.30 ns). Every seed is
above the 87.6 MHz of the earlier 16-state engine and below the 100 MHz
target.

The clean carrier's earlier timing start (4de3564) moved the seeds by up to
15 MHz on paths it does not touch, and at 262f4bb seed 1 ended on the
ring's floor follow at 85.59 MHz (``runs/multih-correlative-engine-10``). A
third round splits the floor follow over the two clocks before the move,
takes the front end's shared products in the multipliers' output
registers, forms the front end's amplitude index from twelve bits kept at
the step's read, chooses the close module's timing product operands in
clock 1 and forms the product as one sum, forms the ring's leading one of
the power, 80 times the envelope and the arrival test's lock count compares
and the grant's fresh request a clock ahead, and lets the trellis unit's
groups take a new state on the sign of the difference
(``runs/multih-correlative-engine-11``). At 89d0256 the engine took 23,476
LUT equivalents and reached 98.74, 95.08, 98.62 and 96.15 MHz on seeds 1 to
4. With the scaling on the normalized correlations merged (f02f909, below)
it takes 13,983 LUT4, 3,134 CCU2C and 554 TRELLIS_DPR16X4 (22,467 LUT
equivalents) and 16,093 flip-flops, and reaches 88.67, 98.63, 98.23 and
95.18 MHz. Seed 1 ends on block control's loader, from the fetch choice
into the loader state's enable (11.28 ns, 8.95 ns of it routing), seeds 2
and 3 on block control's capture of the best state and path (10.14 and
10.18 ns) and seed 4 on the close module's slow-miss memory from the ring's
clock (10.51 ns). Every seed is above the 87.6 MHz of the earlier 16-state
engine and below the 100 MHz target.

The deferred differential error (cd74373) adds 64 flip-flops and their
read and write selection to the close module. Synthesis by part gives the
close module 3,188 LUT equivalents at cd74373 against 3,029 at b4cf4c7
(2,160 and 2,001 LUT4, the same 402 CCU2C, 56 TRELLIS_DPR16X4, 3 EBR and 2
multipliers) and block control 3,395 against 3,466, with the ring (4,918) and
the trellis unit (13,297) unchanged, so the parts add to 24,798 against
24,710. Block control gained only the 16-bit field on its load and store
paths, and its 71 fewer LUT4 were not traced. Place and route was not run at
cd74373.

Area without changing the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see where the engine's LUTs go we synthesized copies of each part with
one item tied off (a constant, a wire or an unshifted value in its place)
and took the difference from the part as it stood
(``runs/multih-correlative-area-01``). A tied-off copy computes something
else, so each saving is an upper bound for a cheaper form of the item:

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
load choice into stage 1                      ring           5,266        none
frequency loop gain shifter                   ring           5,266        153
scaling shift and saturation, four lanes      trellis unit   12,629       824
============================================  =============  ===========  ============

Most of these are arithmetic that the class defines exactly, and we found
no cheaper exact form of the dividers, the shifters, the lane sums or the
accumulators. A divider shared between slots, for example, would need five
quotient bits a clock, because four slots may close in one turn and each
vote is due about 27 clocks after its close, which puts five carry chains
in one clock.

What we built keeps every value of the class. Block control finds a loaded
context's best state with a running best (Block control) and reads the
record words at one slot, so they take one LUT RAM. The close module forms
the restart's two kept outcomes for the slot of the next turn only, which
block control names, compares the quality test's missed envelope without
summing its limits, and makes each quotient bit one subtraction. In the
trellis unit the turned last-close correlations, the differential held
quadratures, the best state's scaled pairs and the decision and quadrature
words moved from flip-flops behind wide choices into LUT RAMs with one read
port each, and the turning forms its direction sizes as two-term sums on
shared partial products (45 y = 9 y + 36 y, 53 y = 45 y + 8 y). Every
engine, trellis and reduced-state bench case gives the check counts of
d29d3da.

================================  =====================  =====================
Figure, synthesis of the engine   d29d3da                62b9e35
alone
================================  =====================  =====================
LUT equivalents                   26,138                 24,963
LUT4, CCU2C, TRELLIS_DPR16X4      16,894, 3,554, 534     15,779, 3,456, 568
flip-flops                        17,314                 16,340
EBR, multipliers                  40, 44                 40, 44
ring                              5,266                  5,266
close module                      4,070                  3,956
block control (black boxes)       4,435                  4,241
trellis unit                      13,307                 12,493
================================  =====================  =====================

With main merged at dedf673 (main at 3de31a2, with the restart that keeps
the frequency word and the slow miss test) the engine takes 25,028 LUT
equivalents against 26,270 for main's RTL, and every engine bench case
gives the check counts of main's RTL. Alone it reaches 61.09 and 65.12 MHz
on seeds 1 and 2, against 64.74 and 66.35 MHz for main's RTL, whose worst
path is the chunk path on both. On seed 1 its worst path is not the chunk
path but the step request, from the unit's last tree stage through
``ending_valid``, the close's restart choice and the engine's request choice
into the unit's waiting request (16.37 ns, 12.37 ns of it routing), whose
logic is that of main. At e337b8d the same path was the worst on two of
four seeds (``runs/multih-correlative-area-01``).

Block control's figure moves by about 100 LUT4 with small changes in the
parts around it (4,123 at c028890, the commit before 62b9e35, whose only
change to it is a three-bit narrower port), so we take the whole engine's
figure as the measure. Five load-side lanes in EBR, ALU54B adders for eight
lane sums and the amplitude's leading one formed only at a write were
measured or estimated and not built (``runs/multih-correlative-area-01``).

Logic by fan-out
~~~~~~~~~~~~~~~~

For the second pass we gave every LUT4 (one) and CCU2C (two) of the
engine's netlist to the flip-flops, RAM and multiplier inputs that its
output reaches through other logic, split evenly where it reaches several,
and added the costs up by register name (``runs/multih-correlative-area-02``).
Logic that several registers share is spread over them, so a figure is a
guide rather than a bound. The largest items, in LUT equivalents of the
engine:

==========================================================  ========  ========
Logic in front of                                           376a293   f4763ce
==========================================================  ========  ========
branch choice (16 x 12 bits, 8-way, signed)                 1,520     1,152
candidate sums and from-state words                         1,450     1,104
pair and final compares, survivors, running bests, tree     1,597     1,634
ring stage registers                                        1,016     998
metric RAM write choice and lane registers                  772       770
projection terms (chunk delay and set)                      649       479
store buffer word choice (block control)                    611       607
ring lane sums                                              577       577
normalization and scaling shifts with saturation            1,033     822
close module's errors and codes                             411       237
correlation chunk choice and gate                           291       99
==========================================================  ========  ========

The changes keep every value of the class:

- Variable shifts take their largest step first, so each later step is only
  as wide as the bits that reach the result (yosys builds them smallest step
  first at full width). The ring's discriminator and scaled error test their
  fit on the unshifted value against a mask of the shift.
- The branch choice ORs the eight places' values, each ANDed with a select
  bit that the address stage registers one-hot, five LUT4 a bit where an
  8-way multiplexer without wide LUTs takes seven.
- The candidate sums pick each from-state word by a sub-bank bit that the
  address stage registers, and a cleared step's words are zeroed as they
  enter their register. The scaling's fit mask is a table of the leading
  one instead of a compare in int arithmetic.
- A branch of the upper half is held in ones' complement, and its sums take
  one more low bit whose carry gives the missing one. Projections stay
  within 1,440 in size, so the negation never wraps.
- A differential close reads its pattern's size from the unit's one size
  RAM, the close module forms its timing error from one small product whose
  source it registers a clock ahead, and the spread's root scale shares 3 x
  and 27 x.
- The ring's store banks other than the chunk's own clear their output
  register in a read, so an OR of four replaces the position multiplexer.

=====================================  ======================  ======================
Synthesis alone                        376a293                 f4763ce
=====================================  ======================  ======================
engine, LUT equivalents                25,179                  23,324
engine, LUT4, CCU2C, TRELLIS_DPR16X4   15,935, 3,460, 581      14,478, 3,317, 553
engine, flip-flops                     16,588                  16,449
engine, EBR, multipliers               40, 44                  40, 44
ring                                   5,284                   4,827
close module                           4,258                   4,088
block control (black boxes)            4,014                   4,014
trellis unit                           12,537                  11,317
=====================================  ======================  ======================

Every engine, trellis, reduced-state and ring bench case gives the check
counts of 376a293. The reduced-state unit, which shares the front end, takes
11,504 LUT equivalents alone at ee23365 against 12,082 at 376a293. With
main's quality test changes merged (a0ca499) the engine takes 23,372 LUT
equivalents (14,514 LUT4, 3,323 CCU2C, 553 TRELLIS_DPR16X4) and 16,468
flip-flops against 23,546 for main's RTL at dfa611b, with the ring at 4,844,
the close module at 4,207 and block control at 3,994, and every engine bench
case gives the check counts of main's RTL. With the timing changes above
merged as well (1837ec3) the engine takes 23,417 LUT equivalents (14,567
LUT4, 3,319 CCU2C, 553 TRELLIS_DPR16X4) and 16,573 flip-flops against 23,559
for main's RTL at f299f1a, with the ring at 4,844, the close module at 4,213,
block control at 4,002 and the unit at 11,319, and again every engine bench
case gives the check counts of main's RTL.

With the area changes and the timing changes together (1837ec3) the engine
alone (``make multih-correlative-engine-timing`` on seeds 1 and 2, its
netlist through ``flow/ooc_pnr.sh`` on seeds 3 and 4) takes 26,047 logic
cells after packing and reaches 87.41, 91.83, 94.84 and 82.71 MHz, against
92.30, 94.12, 89.86 and 92.04 MHz for the timing changes alone at 863a6fd.
Seeds 1 and 3 end on the grant's fresh read through the chunk's half into
the address of a ring store bank's EBR (11.44 and 10.54 ns, 9.34 and 8.65 ns
of it routing), seed 2 on the ring's timing increment and seed 4 on the
ring's stage 3 (12.09 ns, 4.22 ns of it logic). Before the timing changes,
at f4763ce, the same flow gave 70.67, 74.58, 78.93 and 78.41 MHz. The
store banks' output clear of 75a9af0 puts a reset pin on each of the 12
store EBR beside the address the chunk read drives. A copy with the old
position multiplexer gave 86.93 and 88.68 MHz on seeds 1 and 4, so whether
the clear or placement alone lowers seed 4 was not shown
(``runs/multih-correlative-area-02``).

Scaling on the normalized correlations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The differential correlations used to be the raw 24-bit correlations times
the reciprocal, shifted down by ``top - 3`` (a 30-bit product, built as an
18-bit multiply, two low sums and a 30-bit variable shift with a fit mask in
each of four lanes). The class now multiplies the main trellis's 11-bit
normalization, which already holds the amplitude's power of two, and
shifts the 17-bit product down by five (8e6e745). Only the differential
trellis and the kept last-close correlations read the scaled values, so
the decisions from lock and the loss rows are unchanged, while acquisition
outcomes move both ways within the spread of the checks' seeds (model test
141 of 161 checks against 135, ``doc/verification.rst`` for the top-level
cases). The pattern sizes take a negative value's ones' complement and add
its sign as a one (6303cfc, exact). ``make multih-correlative-engine-size``
gives the unit 10,387 LUT equivalents (7,539 LUT4, 1,198 CCU2C, 113
TRELLIS_DPR16X4) against 11,393 at 1a1d7f2, with the ring, close module and
block control unchanged, and the engine alone takes 22,438 against 23,490.
Alone it reaches 90.05, 90.36, 82.80 and 94.68 MHz on seeds 1 to 4 (85.59,
94.09, 89.99 and 94.96 at 262f4bb). Seeds 2 and 3 end on block control's
record word, from the capture slot's register to its LUT RAM's write enable,
mostly routing, and seed 1 on the normalized value into a shared multiplier,
which now also feeds the scaling product (``runs/multih-correlative-area-03``).

The vote's dividers then took a form that gives the same threshold and never
flag for every power and rate (04fc8de, three SAT proofs and a bench
assertion against the class's product compare). Each divider starts from a
cleared remainder and keeps the quotient bits above 2^28 as one flag, which
drops the remainder's load choice and the compare of the leading part with
r. The close module alone takes 4,217 LUT equivalents against 4,277 and the
engine alone 22,335 (13,919 LUT4, 3,100 CCU2C, 554 TRELLIS_DPR16X4) and
16,444 flip-flops at 2f67ce8, with the ring, unit and block control
unchanged. Alone it reaches 93.54, 92.11, 93.14 and 92.48 MHz on seeds 1 to
4 with 24,855 logic cells after packing, and no seed's worst path runs
through the vote. With the engine's clock work merged (5a4b3dd) the engine
alone takes 22,381 LUT equivalents (13,941 LUT4, 3,112 CCU2C, 554
TRELLIS_DPR16X4) and 16,133 flip-flops against 22,467 and 16,093 for main's
RTL (f02f909), and every engine bench case gives the counts of abd9048.
Alone it then reaches 95.68, 98.73, 90.03 and 94.57 MHz on seeds 1 to 4
with 24,905 logic cells after packing, against 88.67, 98.63, 98.23 and
95.18 MHz and 24,993 cells at f02f909; seed 3 ends on the ring's stage 3 and
no seed on the vote.
The ring's magnitudes in ones' complement, a shared vote sum in LUT RAM and a
regrouped store word were measured and came out no smaller
(``runs/multih-correlative-area-04``).

Reduced-state trellis unit
--------------------------

``multih_correlative_trellis_reduced.sv`` runs the class's 16-state main
trellis (``main_states = 16``) beside the unchanged differential trellis. It
keeps the ports, normalization, projections, scaling, last-close RAM,
transfers and amplitude of the present unit and changes the main step only.
The grant and the front end are the same two modules as in the present unit.
The main state is the phase that the symbols up to a(n-1) reached, and
a(n-1) comes from the from-state's survivor, so a step has 16 next states of
four candidates each. That is the width of the differential step, and both
kinds run on one add-compare-select datapath of two next states a clock.

Organization
~~~~~~~~~~~~

A main step takes next phases t and t + 8 in clock t (t 0 to 7), a
differential step next states 2 t and 2 t + 1 as before. For symbol c the
from-state of next phase j is j + o_c (mod 16), where o_c =
((1 - class) - increment(parity, c)) / 2 rounded down depends only on c, the
index and the class. The from-states of t and t + 8 therefore lie in opposite
halves of the 16 states at one local address, (t + o_c) mod 8. We keep one
copy of the 16 main words per symbol c in the sub-banks (c, half), so each of
the eight sub-banks is read once a clock as in the 64-state schedule, and the
two new states of a clock are written to all four copies of their half. The
words must be copied because no placement of the 16 states in eight banks
serves both indices and classes: every two states are read in one clock of
some step.

The branch of candidate c into next phase j, with a(n-1) = b from the
from-state's survivor, is the projection of pattern 4 b + c at direction
2 j + (1 - class) - increment(parity, c) - increment(1 - parity, b). For a
fixed (c, b) the direction index moves by one a clock and t + 8 only flips the
sign, so the unit reads 16 branches a clock, one per (c, b), each an 8-way
choice by a one-hot index. A pick stage after the RAM read gives each
candidate the branch of its survivor's b, and the sum stage adds it (t) or
subtracts it (t + 8).

The first main step after a hand-over or a gap (a main request with the clear
flag, or a slot whose held values are not valid) takes for each candidate the
largest of its four branches over b, signed, ties to the lower b, and stores
that b as its whole survivor. Since t + 8 subtracts the branch, its candidates
take the least branch. The pick stage chooses the winner of each pair of b,
and the sum stage forms both winners' sums beside their compare and keeps
one, so neither stage holds two compares in series. The class starts the
choice from the survivor's own b, which is 0 in every state that the class
clears, so the unit starts from b = 0, and a simulation assertion fails if
such a step reads a nonzero a(n-1) from a word it has not cleared.

The survivor is 22 bits. A sub-bank word holds the metric in 35:20 and
survivor bits 19:0, and bits 21:20 (context words 60 to 75) sit in one
distributed memory per half (TRELLIS_DPR16X4), written with the words. They
are the chosen from-state's bits 19:18, which the datapath carries already.

The best state is the running best of groups 0 (states 0 to 7) and 1 (8 to
15) and one compare, with ties to group 0 for a main step and to the lower
index for a differential one, so the tree takes one clock less than the
present unit's. The results keep their widths, and one is added:

=====================  =====================================================
Result                 Main step
=====================  =====================================================
``result_best``        a(n-1) of the best state (survivor bits 1:0) in 5:4,
                       the state in 3:0
``result_survivor``    survivor bits 21:20 (the symbol released) in 3:2 and
                       bits 3:2 (a(n-2)) in 1:0
``result_phase``       the new best state's phase at the next close
held phase             2 B + (class xor (1 - parity)) -
                       increment(1 - parity, a(n-1)) of the last best state B
held symbol            a(n-1) of the last best state
=====================  =====================================================

A 16-state phase has the class exclusive-or the other index, so it differs
from the 64-state unit's 2 (best mod 16) + class by the step of a(n-1) and
never matches it. The close must therefore take the phase for its
confirmation from ``result_phase``, which the unit forms from the new best
state with the next close's index and class (the other index, and the class
of the phase reached). The decision and the held quadratures are captured
from the branches of b = a(n-1) at the held phase and at that phase plus
pi / 2.

A transfer moves in clock t the words of states t and t + 8 (context words
44 + t and 52 + t) on sub-banks 0 and 1 of the transfer bus and their bits
21:20 (words 60 + t and 68 + t) on sub-banks 2 and 3, and a store shows the
copies of 0 and 1 on 4 to 7. The one-word port takes states 0 to 15 for
words 44 to 59 and 16 to 31 for words 60 to 75. The differential words move
as before.

The engine keeps the 64-state layout around the unit, so it needs these
changes before it can take this unit:

- Its loader and store move words 44 to 75 only, in the transfer lanes
  above, and give the class's zeros for words 76 to 107.
- A start finds the best of the 16 loaded states, with a(n-1) from survivor
  bits 1:0, and loads ``{a(n-1), state}`` as the best.
- A gap or flush releases from the best state's survivor at its 4-bit index,
  bits 2 k + 1 to 2 k for pending symbol k, with bits 21:20 from words 60 to
  75, as the class does.
- The close confirms with ``result_phase`` and releases
  ``result_survivor[3:2]``.

Size
~~~~

We derived the unit at about 10,300 LUT equivalents (the table's parts add
up to 10,573) from the parts measured at 9b5ea80, taking the 64-state
add-compare-select at about 3,000 and its 16-state replacement at about 800.
As built it is close to the present unit. Each part below was removed from
the synthesis of both units with the same tools (``synth_ecp5 -nowidelut``),
the 64-state unit at 21551e0 and the reduced-state unit at 4f2df79:

==============================================  ==========  ==========  ==========
Part                                            Derived     64 states   16 states
==============================================  ==========  ==========  ==========
add-compare-select: the compares with the       3,000 and   2,778       2,135
sums and choices that only they use (16         800
states: with the pick stage of all but one
candidate)
branch choice (16 lanes, 8-way)                 1,710 and   1,746       1,622
                                                1,350
survivor's branch (8 lanes, 4-way)              300         none        271
first-step maxima                               300         none        758
differential kind                               3,115       not run     3,045
rest, with the add-compare-select, the branch   about       6,216       6,364
choice and the differential kind removed (16    4,700                   (faae65b)
states: and the first step)
unit                                            12,991 and  13,215      12,714
                                                10,573
==============================================  ==========  ==========  ==========

The parts overlap (the first-step and survivor's branch lanes of all but one
candidate are inside the add-compare-select figure), so they do not add up to
the unit. The 64-state add-compare-select did go, but its replacement costs
2,135, not 800. Each of the eight candidates carries besides its sum the
choice of its from-state's word by half (36 bits), its survivor's branch,
the first step's pair compares, a second sum and its compare, and a
three-way choice of candidate and survivor, about 250 LUT equivalents a
candidate against about 85 for each of the 32 in the 64-state unit. The rest
is about 6,300 in both units (normalization, projection formation, scaling,
pattern sizes, amplitude, decision and held values, transfers, word port,
tree and control), and the derivation had put it about 1,600 lower. So the
16-state option saves about 500 in this organization, and what fills the
unit is the part that the option does not change.

Memories are those of the present unit (8 EBR of metric sub-banks, of which
the main region now uses 8 of the 64 words a slot and region, and 4 EBR of
last-close correlations) with eight TRELLIS_DPR16X4 more, and the 22
multipliers are unchanged.

Grant and latency
~~~~~~~~~~~~~~~~~

The grant is one request every eight clocks, since a step reads its eight
correlation chunks one a clock, and a main step still waits 12 clocks after a
differential grant for the shared multipliers. The pick stage adds a clock
and the tree saves one, so the results come at G + 27 as in the present unit
(count latency 28). ``scripts/multih_correlative_count.py`` with the close
module's timing (results taken in clock 0, step posted in clock 2, review
row 54), seeds 1 to 8, gives:

===========================  ===========  ===========  ===========
Count latency                Tracking     Acquiring    Six of eight
                                                       acquiring
===========================  ===========  ===========  ===========
28 or 29 (this unit)         1.290-1.300  1.276-1.285  1.256-1.270
26 or 27                     1.322-1.334  1.295-1.307  1.276-1.294
24 or 25                     1.363-1.372  1.322-1.330  1.285-1.315
22 or 23                     1.418-1.420  1.358-1.368  1.318-1.344
===========================  ===========  ===========  ===========

The limit is 1.3 in every row, so the close's timing needs the results by
G + 22, five clocks sooner. The step cannot give that at two next states a
clock, because its first branch needs all 16 patterns (G + 10) and its last
next state leaves the compare at G + 23. Four next states a clock would end
the add-compare-select four clocks sooner but needs twice the from-state
reads of eight sub-banks, and the pick stage would have to go as well.

Bench and figures
~~~~~~~~~~~~~~~~~

``make unit-multih-correlative-trellis-reduced`` builds the trellis bench
against this unit and runs it with ``--reduced``, which gives the class
``main_states = 16`` and checks the main words, results, held values and
transfers in the layout above. Besides the runs from lock and from
acquisition it runs ``--tie-start``, whose first close has zero correlations,
so every branch of the first step ties. The run script also checks that the
bench fails on a flipped correlation of a main and of a differential step and
on a dropped transfer load. ``make multih-trellis-reduced-timing`` times the unit
alone as the present unit is timed.

The figures of the unit alone, each from the worktree of its commit:

=========================  ====================  ====================
Figure                     64-state unit         Reduced-state unit
                           (21551e0)             (faae65b)
=========================  ====================  ====================
LUT equivalents            13,215                12,746
LUT4, CCU2C,               9,823, 1,500, 98      9,850, 1,234, 107
TRELLIS_DPR16X4
logic cells after packing  14,245                13,706
EBR, multipliers           12, 22                12, 22
Fmax, seeds 1 to 3 (MHz)   104.8, 105.0, 110.0   111.5, 112.3, 116.6
results                    G + 27                G + 27
bench from lock, seeds     52,748 to 53,076      46,732 to 46,932
1 to 4 (checks)
bench from acquisition,    162,124               146,604
seed 9 (checks)
bench tie start, seed 5    not run               15,620
(checks)
=========================  ====================  ====================

From lock each seed compares 5,526 main steps and 1,692 transfers, and from
acquisition 12,827 main and 5,084 differential steps of 18,443 closes and
5,520 transfers, every one equal to the class. The unit meets 100 MHz, its
memories and multipliers, and misses its budget of 6,000 by more than
twice, and the count with the close's timing, as the present unit does.
The run record is ``runs/multih-trellis-reduced-01``.

At 729f606 the reduced-state unit instantiates the same grant and front end
as the present unit. Its bench gives the counts of the table, and synthesis
alone gives 9,928 LUT4, 1,234 CCU2C and 107 TRELLIS_DPR16X4, so 12,824 LUT
equivalents, with the EBR and multipliers unchanged. Place and route was not
run at that commit.

In the tie start the left pair's and the final compare's tie rules decide
the first step, and either one planted the wrong way fails the bench. The
right pair's tie rule is not reached, because its winner never leads there,
and a tie among unequal pairs occurs in no run. The running bests rely on
the metrics of a step lying within 2^15 of each other. For this trellis the
bound follows because every state reaches every other in two steps, and no
bench drives it to its edge.

Context
-------

The context is the 128-word layout of ``MultihCorrelativeState::pack()``.
Words 0 to 3, 36, 37, 39 (the power, and the floor in bits 35:20), 40 and
the ring fields of word 41 (close, index, lock, pending, phase class, lock
count) are ring state. Words 4 to 35 are the
accumulators, stored as the last snapshot less the base. Word 38 (the
amplitude) and the held quadratures of word 108 to 109 are in the trellis
unit's slot registers, words 110 to 125 in its last-close RAM, words 42 and 43
and the walk and best search window of word 41 belong to the close module's
timing search, and words 44 to 107 are the main region of the
metric RAM, or the differential words 44 to 59 while the context is
acquiring. Bits 35:18 of words 110 to 113 carry three fields that do not
belong to the last-close correlations:

=======  =====  ===========================================  ================
Word     Bits   Field                                        Kept in
=======  =====  ===========================================  ================
110      29:18  offset level, bits 23:12                     ring
111      29:18  offset level, bits 11:0                      ring
112      29:18  deferred differential quadrature (signed)    close module
112      32:30  deferred slope ``(before & 3) - oldest``     close module
                (signed)
112      33     deferred error valid (its pick was held)     close module
113      33:18  slow miss (``slow_miss``, 8 fraction bits)   close module
=======  =====  ===========================================  ================

The acquisition state has all of them zero. A gap or flush block keeps the
offset level and the slow miss and clears the deferred error, as the class
does.

Block control
-------------

A descriptor waits in its slot's pending register, and its context load goes
to the slot's other bank. As soon as a load is in, the loader reads the
context ahead (or forms the acquisition state), one word a clock, two clocks
behind the bank reads, even while the slot still runs its last block. It
holds one context: the ring and close words in registers, the accumulators
in the base memory, and the trellis words and last-close correlations in the
load side. The load side has eight lanes of distributed RAM, and lane b at
address t holds the unit's sub-bank b at local address t (main state 8 b +
t, or differential state 4 (b / 2) + 2 t + b mod 2 at t = 0 and 1), so the
unit reads all eight of a clock at one address. A running best finds the
best state of the loaded metrics, one word a clock, and a word replaces it
only when strictly ahead, which gives the model's tree while the metrics lie
within 2^15 of each other (Known gaps). The loader takes idle
slots first, then slots at their block end, then the running slot with the
most samples done, and gives up a context read ahead for a slot that is not
yet free when a slot of a higher rank has its load in.

When the slot is free, the start writes the unit's amplitude and posts a load
transfer, the ring takes its words as the slot passes stage 4, and the close
module and the unit take their slot state. The ring takes the load in the
odd clock of the start's slot, and that test is registered in the even clock
before, so the ring, the close module and the unit see the load from a
register. The test for a free slot is
registered. Once a slot is idle, each of its terms can only change towards a
start until the start itself, so a test a clock old never starts a slot too
soon, and a simulation assertion checks that the present test agrees at every
start. The block's samples then begin
while the transfer goes on, and its first close waits for the transfer's end
as any close waits for its slot's last step. The loader keeps the load side
until the transfer has ended. In the throughput case the start takes 6
clocks a block (table in Cycle count). The loaded accumulators are not put into the ring,
which clears them at a load. They are kept as a base and added to the
block's first close and to the stored words of a block without a close. A
close in the block's first sample comes from a loaded event bit (review row
47) and takes the base alone. One adder forms the sum for the unit and for
the block end, which reads a chunk only in a clock in which the unit reads
none.

A close's step goes to the unit in its own clock. When the slot's last step
ends in the next clock, the new step waits in a register by slot and goes in
the clock after that, because the unit reads the slot's best state and region
at the request. A start's load and a block end's store wait in the same
registers until a clock without a close's step, and a slot never has two
requests in the unit (a simulation assertion checks it).

The unit reads chunk k in G + k - 1 (Grant). The engine registers the
store's word, gated by the copy flag, and the base memory's word, gated by
the base flag, in the next clock, and their sum goes into the unit's
normalization in G + k + 1. The block end's chunks take the same two clocks.
Since chunk 0 can be read in the clock after the close's request, the slot's
store half is taken with the close itself, while its base and copy flags,
read a clock after the chunk, follow a clock behind the ring as the sample
count does.

The close logic (``multih_correlative_close.sv``) follows the class's event
logic and is kept apart so that the acquisition rules can be redone. It posts
the step in clock 0, with its kind taken from the ring's lock count and the
schedule, takes the results of the slot's last step in clock 0 (from the
unit's last stage when the step ends in clock 1), looks up the schedule by
scale and noise class in clock 1 (with its compares of the lock count
against the search end and the timing start), forms the errors and gain
codes in clock 2,
and the timing step and integrator term for clock 4 and the phase and
frequency steps, lock flag and count for clock 5. Two shifters form the five
gain terms, the timing terms in clock 3 and the phase and frequency terms in
clock 4. The timing integrator's code is zero for a slot of noise class 2, as
in the class (``doc/waveforms.rst``, Acquisition). The quality test keeps a
slow miss per slot beside the fast one. It is read in the odd clock before
the test, in which only a load writes, to another slot, and written in the
test's first clock, and its two compares join the pass and hold results two
clocks later for a slot of noise class 2 or one whose settled spread reads
very noisy (``doc/waveforms.rst``, Lock flag). For that spread test the ring
hands over the spread times 64 sqrt(scale), which it forms for its noise
judgment in the clock of the quality result, and the close module compares
it in the next clock with 80 times the envelope. A close sample whose slot still has a load or store waiting, or a
step that does not end by clock 1, is not entered, and its sample is read
again in the next turn.

A locked close also tests in clock 0 whether its slot's count of failed quality
tests has reached 64 x scale (rule 5). It reads a flag that is written with
the vote of the slot's last close. When the slot's last step ends in clock 1
that vote is still owed, so the close reads instead the outcomes of the run
for a vote against and for a carrier, which the module forms per slot a clock
ahead. The engine holds a close sample whose step ends in clock 1 while those
two outcomes differ, so the vote's compare never reaches the step request.
The count takes one off for a passed test, but the outcomes and the flag
compare a run that a pass clears, which reaches the limit exactly when the
count does, because in lock the count never passes the limit (the close after
it restarts). That keeps the decrement out of the compare, and an assertion
checks the bound at every vote. A
restarting close posts a scaling-only step with the clear flag and goes on as
an acquisition close from lock count 48 x scale - 1, the close before the
search. The ring gets the search start's count, unlocked, in clock 5, and
runs its wait test, envelope settle, floor and arrival tests from that count
as on a first acquisition, so it needs no change. The class's drop also clears the
walk, the search residual and the quality flag, but in lock the walk and
residual are already zero and the close's own quality test clears the flag, so
the close module clears nothing more. The verdict of close n is written in its
clock 15, and the slot's next close comes once close n's step ends, from clock
28 on. Two simulation assertions check the order. One fails if a locked close
tests for a restart before its slot's last verdict is in, and the other if the
outcomes kept a clock ahead differ from those of the present state, or from
each other, at a close that reads them.

Everything a close only keeps for later runs behind the answers. The timing
search adds the squared quadrature in clock 4, and at a window end it takes
the sum's square times the mean share off over clocks 5 to 8 and keeps the
least residual and the walk in clock 9. The square table is read in clock 2
from the quadrature that clock 3 takes, and its word waits a clock in
flip-flops, because the EBR's clock to output (about 4.9 ns) left too little
of clock 4 for the add. Each slot keeps its position in the
search (hypothesis and place in the window) for its next close. A
differential close moves it on by one, the search's first close starts it at
zero, and a load divides the loaded offset by the window, one quotient bit a
clock in the four clocks after the load, so no divider is built.

The position also carries the check of the landing and the refinement of a
clean carrier at scale 3 or 4 (``doc/waveforms.rst``, Bit-clock error). After
the search end it counts on, so the check is window 12 from place 12, whose
closes add the unheld charge for every unconfirmed close to the residual with
their quadrature taken as zero, and clear it at the window's last close. With
six or more (a residual of 6,144 or more in clock 5) that close sets the walk
to 10, and the first close of window 13 with a walk left jumps. It hands the
ring lock count 0x3F00 and starts the position at window 6, the refinement's
walk, whose five windows 7 to 11 take half the search's window and count
every close. Their window ends keep the least residual and the walk as the
search's do, with window 7 taking the first, so the walk after window 11 is
the best window's own number. The refinement's last close hands the ring
the check's end plus one and the position there (window 13, place 1). The
lock counts from 0x3F00 are told by their top six bits, so the refinement
needs no compare with the plan besides its last count's low byte, and a
load there divides the count's low byte by the search's window and maps
each quotient to two of the refinement's windows. The refinement's closes
take no differential timing error, and their frequency code is that of the
gear-down stretch, half the search's gain, because their counts lie past the
gear-down point.
Two simulation assertions check the check's and the jump's position tests
against the lock count and the plan, and the position of every searching
close, the refinement's included, against the window's multiples. The quality
test waits for the envelope and spread, which the ring settles in the turn
after the close (below), and the presence vote for the step's pattern size.

The class votes when 16 size r > power (786432 + 24 r), with r the rate
shifted right by 15. For whole numbers and r above zero that is size above
the threshold (floor(786432 power / r) + 24 power) / 16, rounded down, and
with r of zero no close votes. Each slot has a divider that takes its
close's power in clock 1 and forms the threshold two quotient bits a clock,
ready from clock 23, while the unit's results come from clock 29 on. The
divider starts from a cleared remainder and runs over all 22 bits of 3 power
(40 quotient bits in 20 clocks), so the 11 quotient bits above 2^28 leave
its register into one flag, and r of zero sets them all. The vote
is then a 25-bit compare in the clock before the result, on the unit's
``ending`` outputs, and the presence, its flag and the count of poor closes
are written in the result's clock, which only chooses between the two
outcomes. The new flag is compared on the presence before the vote. The
level after a vote never falls as the level before it rises, so each flag
and vote has a least presence that gives the flag (86 and 103 for a vote
for and against a present carrier, 154 and 171 for an absent one), and the
limit flag compares the run before the vote with the limit less one. An
initial block checks both against the vote's add and the run's increment
at every value. Close n + 1 may enter a clock before close n's result and reads
the presence in its clock 2, so it steers with close n's vote, as the class
does (review row 57). A quotient of 2^29 or more, or a threshold that does
not fit in 25 bits, never votes, because no size can exceed it. Two
simulation assertions check the order. One fails if a slot compares for its
vote before its threshold is ready, and the other counts each slot's closes
without a vote and fails if a close reaches clock 2 before its last close's
vote is written. A third compares every vote with the class's product
compare in 64-bit numbers. The dividers are most of the close module's 638 LUT
equivalents more than with the vote on the shared multipliers, which the
vote no longer takes (Size).

The search's words, the loop settings, the rate and the search position sit
in LUT RAM, one copy per read port.

A differential close takes ``before`` as the last completed step's best
state and ``oldest`` from its survivor, and picks the quadrature from the
unit's held values, which the unit formed for the pairs continuing the best
state one step earlier. The deferred error of each slot (quadrature, slope
and valid, 16 bits) sits in flip-flops next to the pending count. Clock 0
reads the slot's entry with the close, and clock 1 applies it if the new
pick is held and writes the new pick in its place. The slot's next
differential close is at least two samples later, so the read never meets
the write. A load writes the loaded field, and the block end reads it on the
close module's state port with the search words.

The ring keeps the per-sample side of the acquisition: the offset level
every sample, the envelope and spread of every close, the noise class judged
at the search start, and the frequency loop's gear. A close's envelope
needs the derotated close sample, so its octagon is formed in clocks 4 to 6
and the envelope and spread settle in clocks 1 and 3 of the slot's next turn.
The same turn picks the fast or normal code for the last sample's frequency
term, and it holds the lock count back by one when the search waits, so the
close module hands the ring its count before the wait. The wait test and the
gear for either noise judgment are formed in clock 4 from stage 2, which
holds still until the move, so clock 5 only chooses. A simulation
assertion in the ring fails if a slot closes in two consecutive samples,
which this schedule does not allow. The block end takes the lock count, the
envelope, spread, offset level, noise class and floor in stage 4 of that
turn, with the frequency word.

The ring also keeps each slot's floor for a carrier's arrival. A close at
the fast point marks the floor to be set, and a later close (or any close in
lock) marks it to follow. In the next turn, right after the envelope
settles, the floor takes the envelope (at least 1) or moves 1/1024 of the way
to it (at least one LSB up). The follow step's change is formed in clock 3
from stage 1 and its sum in clock 4, 60 times the envelope in clock 4 from
stage 2, three times the new floor with the move, and the lock count's
compares and the spread's in clocks 4 and 5, so the arrival test below
starts from registers. In clock 6 of every sample, next to the drift
test and from the same lock state after the close, an envelope above four
times a nonzero floor, in lock or from the close after the one at the fast
point, raises the loss to the close module as a loss of lock does and sets
the lock count to zero. So does, in acquisition after a very noisy
judgment, an envelope above 1.5 times the floor whose spread product (the
noise judgment's ``noise_product`` of clock 4, from the same settled
spread) is below three quarters of the very noisy bar. The frequency word
is cleared in the stage 4 write-back of that sample, so the spilled term of
the sample before and the close's frequency step go with it, as the class
sets its word to zero before the sample's own discriminator term. A drift
loss in the same sample comes first, because the class then no longer
tests. The tests and the floor use the settled values of the slot's last
close, which is why the class takes the envelope, spread and floor as they
stood before its sample.

The same write-back clears the timing integrator of every slot that is not
locked after the sample, whether a drift loss, an arrival or a restart dropped
the lock. The class clears it at the end of such a sample, after the timing
NCO has taken the old value, and the ring's NCO sum of clock 1 has taken it
too. A close adds the integrator term in stage 3 and holds the sum within
rate / 512, or rate / 4,096 when the slot's noise class is not clean. The
ring forms both bounds in the even clock before the move, while stage 2
holds still, so the clamp does not wait on the noise class. In clock
2 the close module adds three times the phase loop's stretch (6 for 768
symbols after the hand-over, 3 for the next 768) to a clean carrier's two
timing codes, unless a code is 0 (``doc/waveforms.rst``, Bit-clock error).
The timing error counts from the plan's ``timing_start``, 64 symbols after
the hand-over, or for a clean carrier from the first close after its lock
passed the quality test. The close module makes that test in clock 1 with
the plan's other compares, from the slot's ``good``, which the verdict of the
slot's last close wrote in clock 15 of that close.

The block end waits one empty turn for the ring words and the settled
frequency word, then for the slot's last step. It takes the unit's and the
close module's state of its slot in an odd clock, in which no close reads the
unit's state port, on a test registered in the clock before, and posts a
store transfer in the same clock. The transfer's eight words a clock go into
the store side, eight lanes as on the load side, and its correlation pairs
into a pair memory. The block end reads the eight accumulator chunks with
their base in clocks in which the unit reads no chunk, at the latest in the
eight read clocks of its own transfer, into a chunk memory. Once the transfer
has ended, every chunk has come and the last close's vote is written, it
takes the flag word, reads a gap or flush block's best survivor from the
store side and releases the block's pending decisions from it, moves the last
record word's bits to its top two a clock in clocks without a release (from
the transfer's start, unless the block is a gap or flush), writes the record
tail and frees the slot. In the throughput case that takes 54 clocks a block.
The context then goes from the store side, the chunk memory and the scalar
registers into the store buffer (1,024 x 36, slot and block parity), one
word a clock, and the shared finalizer (K = 1) sends the record and the
store. The store side's lane word is registered on the way, so the lane
memories' read and the choice of the word fall in different clocks, and the
scalar word is chosen a clock ahead from the count. The lanes' read address
takes the count only while a register says the block end is storing, and the
best survivor's state otherwise. The slot
may start its next block meanwhile, and the next block end waits for the
store buffer writes. The finalizer takes the next ready slot
after the one it served last, because with the lowest slot first a slot's
blocks waited behind the others' under back-pressure (at 15% ``st_ready``
and ``out_ready`` the slowest block of stress seed 8 took 40,001 to 45,000
clocks from dispatch, and now takes 15,001 to 20,000). It reads the
descriptor's fields from a LUT RAM by slot and area, written at the start,
and the record's fields from one by slot, written at the tail. A loss of lock after
the block's last close stores the acquisition layout (review row 48).

The bench (``make unit-multih-correlative-engine``, part of ``make unit``)
runs the directed case (six channels, short, gap, flush and
late blocks, an acquisition restart, a loss of lock, two cancels and an
engine reset), five stress seeds with random stalls on the load, store and
record ports, the search case, the swap case and the throughput count. It
compares every record and context word with ``run_block``. The swap case
sends eight channels (six tracking, two in the timing search) to random free
slots, so nearly every start loads a context other than the one its slot last
stored (review row 56), and after a first full block half of the blocks are
one to three samples long. A block without a close stores the loaded trellis
words and correlations back, so a transfer that loses or mixes a word fails
the comparison. The run script checks that the bench fails on a main (word
90) and a differential (word 50) trellis word flipped in such a load. At
5dc9ba4 swap seeds 10 and 13, which the script does not run, store only one
block of differential words back and fail the case's count of two, with
every word equal to the class. The
class now keeps a deferred differential error in word 112 above bit 17,
which the engine does not, and the swap case compares that word without it
in blocks that load one and run no differential close (three words at seed
1). That error belongs to the differential miss below. With ``--trace`` the
bench writes every record and store word to a file and runs past every
difference, so two builds of the engine can be compared word for word. Its two older bench rules (record
word 2 gets the first-bit fraction, a flush block releases its decisions as a
gap block does) now repeat what the class does, and leave its records
unchanged. The acquire case runs four clean carriers at 1.0 and 1.5 Mb/s
from the acquisition state through the hand-over and on in lock for 20
blocks, so word 112 and the rest of the context cross the change of trellis.
The acquire-slow case runs clean carriers at 0.5 and 1.0 Mb/s for 40
blocks on samples of their own (seed 516 since 8e6e745, because with the
class of that commit no burst of the earlier samples locked wrongly). Some of its
carriers lock wrongly and restart after closes of poor quality, three times
at 8e6e745, and the case fails if no restart of that kind happens.
The restart case starts eight clean 1.5 Mb/s carriers in lock at random
timings and runs them back to back for eight blocks each. Every channel
locks wrongly and restarts, and the case fails unless at least one
restarting close enters with its slot's last vote owed (two at seed 3, which
the run script uses).
The arrival case runs four channels on noise alone, with their carriers coming
0.3 to 1.2 ms after the start, so each acquisition starts over at the arrival
and runs on into lock. Odd and even seeds take two sets of arrival times, and
each pair of seeds its own samples. Seeds 1 to 4 run 32 blocks with carriers
30 dB above the noise, and seeds 5 and 6 run 56 blocks at 14 dB, which restart
by their spread and take the noisy schedule. The ppm case runs four clean
carriers for 30 blocks each, with their bit clocks off. Three start from the
acquisition state (1.5 Mb/s at +1,000 ppm, 0.5 Mb/s at -800 ppm and 1.0 Mb/s
at +600 ppm), so their timing integrators charge on the wide stretch's codes.
The fourth, at 1.5 Mb/s and +2,000 ppm, starts in lock with its integrator at
the limit, which holds it there until the lock is dropped. The case fails
unless a block ends with the integrator at its limit and a lock is lost. The
refine case runs six clean 1.5 Mb/s carriers from the acquisition state
with bit clocks 748 to 1,000 ppm off on the four slots for 20 blocks. Some
fail the check of the landing, and the case fails unless at least two
blocks end in the refinement and two are loaded in it (six and six, 204,755
checks at 1994a10, every word equal to the class). Three planted faults of
the close module fail it: a walk to the refinement a sixth short, a load in
the refinement whose position is left in the search's windows (on the
position assertion) and the refinement's frequency loop at the search's
gain. The
run script checks that the bench fails on a flipped record word, a load held
past the block time-out, a close module that applies the deferred error
without the new pick's confirmation, a close module that writes the vote a
clock after its step's result, a close module without the restart after
closes of poor quality, one that ignores an owed vote, one that restarts from
lock count 0, one whose locked closes get no quality verdict, a ring that
keeps its frequency word at an arrival, a ring with the old integrator limit
of rate / 4,096 for every carrier or with the clean carrier's limit for a
noisy one, a ring that keeps the integrator through a dropped lock, a close
module without the wide stretch's timing codes, a close module that holds a
clean carrier's timing loop for 64 symbols after the hand-over or starts it
19 symbols after it without the quality test, an engine whose turn register
leaves out the deferred request of the odd clock, a close module that
compares the present lock count with the fast point a clock early and the
two hand-over faults below, each built from a changed copy. The ppm case
catches the six timing faults, and the turn and plan faults fail on their
assertions. The late vote fails on the vote's order assertion and the
missing verdict on the restart's.

The arrival case found two faults at the hand-over, which are mended. The
first main close after a hand-over took the unit's held values of the last
differential step as valid, and confirmed them when their phase happened to
match, where the class has dropped them. The close module now confirms only
while the main trellis is live. A hand-over in a block's last close was
stored with the same values as valid, so the block end now stores word 108
as not valid for a locked slot whose main trellis is not live yet.

The trellis unit gives the pattern size of each close's decided pattern on
``result_size``, takes the amplitude's quarter gain on ``request_fast`` and
guards the reciprocal below 16, and the engine connects all three. At
7323b4d every record and context word of every case agrees with the class:
the directed case (91,401 checks), stress seeds 1 to 5 (57,850 to 81,255
checks each), the search case (20,361), the acquire case (135,624, 80
blocks, 40 of them with differential closes), the acquire-slow case
(269,961, 160 blocks, one restart after closes of poor quality), the
restart case (110,774 at seed 3, eight such restarts, two with the vote
owed and no sample held for an undecided one), the swap case (92,144,
starts with another channel's context and blocks without a close storing
its words back), arrival seeds 1 to 4 (216,574 to 216,628, seed 4 with one
restart after closes of poor quality), 5 and 6 (379,090 and 378,883) and
the throughput case (110,394, margin 1.345). Each held close
sample reads its sample again, and that read is checked, so the counts fall
with the held samples. From a03d34a the grant order and the start's clock
differ, so the counts move (directed 91,518, stress 57,697 to 84,512,
restart 110,909 with two restarts owing their vote, swap 91,454, throughput
110,382 with margin 1.348), and at 48d4abb every case still agrees with the
class in every word. At 4f75237, before rule 5, arrival seed 4 differed
from channel 2 block 27 on and acquire-slow from channel 2 block 14 on, both
where the class drops a wrong lock after closes of poor quality. At d2e821e,
where a restart resumes at the close before the search, every case still
agrees, with 269,955 checks in acquire-slow and 110,897 in the restart case
(the same eight restarts, two with the vote owed) and the other counts
unchanged. With the timing loop of fb60f56 merged with that restart (the merge after 6fd539e), every case still agrees: acquire-slow 269,961 checks, the restart case 110,840 (eight restarts, three with the vote owed), the ppm case 253,961 (five channels, 95 blocks started in lock, 23 with an integrator at its limit, two losses), arrival seeds 1 to 4 216,571 to 216,625, and the other counts as above.

Known gaps of the plan
----------------------

- The class itself acquires late on 39 of the lock checks' 320 clean starts
  at 0.5 Mb/s, because its search needs the frequency within about 4 kHz
  there (``runs/multih-correlative-acquisition-03``). Two more differential
  trellises with the turn a pi/16 step larger and smaller, emulated in the
  model without the differential loop during the search, leave 76 of 1,280
  such starts late instead of 235, but they would
  add two differential steps per close to the trellis unit, with their metric
  words, held quadratures and residuals in the context, and they are not in
  the class.
- The step deadline rests on the model's loop codes. A timing gain code above
  12, or a rate word whose closes come two samples apart, holds turns more
  often, and the bench must count them. The clean carrier's timing code of 14
  after the search can step the timing by up to 0.75 symbol at a close, which
  the ring's assertion against closes in consecutive samples would catch.
  In the main trellis a clean carrier's code reaches 18 for 768 symbols after
  the hand-over, whose largest step is 0.19 symbol. The throughput case runs
  tracking channels past that stretch, so its count does not include it.
- The trellis unit alone is 11,317 LUT equivalents at f4763ce against its
  budget of 6,000 (Size), and no organization of the class's arithmetic that
  we found meets it. The reduced-state unit for the class's 16-state option,
  which shares the front end, is 11,504 at ee23365 (12,082 at 376a293), so
  that option does not meet it either.
- The class keeps a deferred differential error in context word 112 above
  bit 17, which the engine neither loads nor stores, so a block without a
  differential close that loads one differs from the class there.
- Ties in the running best and the first tree level, the running best's
  sign test, and the loader's running best of a loaded context, equal the
  model's tree only while a step's metrics lie within 2^15 of each other,
  which the design review showed for both trellises but no bench forces to
  the edge. An assertion compares the sign test with the modulo compare at
  every state the benches run.
- The unit takes the pair correlations of a close directly on its chunk port.
  The difference of two snapshots, which the plan puts in the unit, is not
  built.
- Review rows 40, 42, 47, 48 and 52 are open and row 41 is built
  otherwise (``doc/design_review.rst``).
