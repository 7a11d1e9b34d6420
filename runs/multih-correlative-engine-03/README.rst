Correlative engine: ring, close module and block control made smaller
=====================================================================

At 589c28c the engine alone took 30,662 LUT equivalents, 24 EBR and 51
multipliers against a budget of 12,000, 46 and 44
(``runs/multih-correlative-engine-02``). The trellis unit is being rebuilt
apart from this work, to about 6,000, which leaves about 6,000 for the sample
ring, the close module and block control. These three took 13,354 at
f6c52ce and 29 of the multipliers. We made them smaller without changing what
they compute, and took up the engine's worst path, the base memory's output
and the add of the loaded base into the unit's normalization.

Method
------

``make multih-correlative-engine-size`` (committed here) synthesizes the ring,
the close module and the trellis unit each alone (``synth_ecp5 -nowidelut``)
and block control with the three as black boxes, and counts a LUT4 as one, a
CCU2C as two and a TRELLIS_DPR16X4 as four. Before this work the previous
record took block control as the engine less the three parts alone, which
gives 4,293 at 589c28c against 4,282 with black boxes.

The branch took in main at 16cfed8 (ec61900), whose class gives the record
fraction and the flush release itself. The engine bench with f6c52ce's RTL
against that class gives the same first differences, words and values as at
f6c52ce, so the comparisons below hold across the merge.

Most changes leave every record and store word of the engine the same. The
bench's new ``--trace`` option writes them all and runs past the differences
from the class, which every case still has in its first block, so two builds
were compared word for word over the directed case, the five stress seeds,
the search case (with and without ``--compare-differential``) and the
throughput case. Three changes move the engine's timing (the vote's hold, the
record pad and the block end's registered test). The directed and stress
cases then draw other blocks, because their stalls, cancels and reset fall
elsewhere, so for those we compared the bench's first difference in every
case and, under ``--trace``, every record bit against the class. The
products that moved onto shared multipliers were checked against full-width
products in a simulation-only block (not committed) on every case, and it
caught a vote compared without its sign on the way.

The new simulation assertions were each seen to fail once on a copy with a
planted fault:

=======================================  ==========================================  ===============
Assertion                                Planted fault                               Fails in
=======================================  ==========================================  ===============
search position against the window's     place moved on by two                       directed,
multiples                                                                            stress 1
same                                     loaded place one too high                   stress 3
a close while its slot's load is         the division never ends                     stress 1 and 3
divided
two users of the shared multipliers      mean share in the clock of the sum's        stress 1 and 3
in one clock                             square
a load's search words meet a search      load write forced into a search write's     stress 1
write                                    clock
a step result while a vote waits         slot 1's vote never goes                    directed,
                                                                                     stress 1
store word read in the clock it is       snapshot written into the half being read   stress 1 and 3
written (ring)
=======================================  ==========================================  ===============

A load written two clocks late, which is the realistic form of the fifth
fault, met no search write in any case, so that assertion failed only on the
forced copy. The assertion that a close and a load never write the search
position in one clock was not planted.

Cause and fix
-------------

*Close module.* It had a multiplier for every product of the timing search,
the vote and the quality test (8), five gain shifters, the search's window
found by eleven compares against a table of its multiples, and about 150 bits
a slot in registers with a four-way read of every field. Two multipliers now
serve all the products, each slot in its own clocks of the ring turn
(2 s + 5 and 2 s + 6), so they never meet. The quadrature's square comes from
a 2,048-word table in three EBR. The five shifts run on two shifters over
clocks 3 and 4, since one of the two frequency terms is always zero. The
search words, loop settings, rate, last power and the search position sit in
LUT RAM. The position moves on by one at every differential close and
starts over at the search's first close, and a load divides the loaded
offset by the window, one quotient bit a clock.

The vote now waits for its slot's clock, and this showed a race that the
module had before. A step's result clears the unit's busy bit in the next
clock, so a slot's next close could enter before the vote of its last one
was in the presence register, where the class always sees the last close's
vote. The engine now holds that close until the vote is written (review row
57). With the vote in clock 2 s + 6 the hold cost a turn in most closes
(throughput margin 0.739), so the vote moved to 2 s + 5 with its compare one
clock later, and the presence is written in 2 s + 7, just before the slot's
next turn (0.827, against 0.832 before).

*Ring.* Its correlator store held 16 lanes of 16 x 24 bits in 96 LUT RAMs.
It is now four EBR banks of 16 x 96 bits, one per chunk position, read
through the EBR's register, so a chunk still arrives one clock after its
read. The fast frequency term is the normal one shifted by two, which saves a
shifter.

*Block control.* The record memory went from LUT RAM to one EBR, read one word
ahead as in the SOQPSK engine. One adder serves the unit's chunks and the
block end's. The block's last record word moves to its top two bits a clock
(state ``C_PAD``) in place of a barrel shift. The finalizer reads the
descriptor's fields from a LUT RAM by slot and area and the record's by slot,
in place of two sets of copies in registers. Two small products of an index,
which yosys had built as a multiplier, became cases.

*Worst path.* With the store in EBR the chunk path got longer: at 0c5ff06 the
engine reached 51.76 and 53.54 MHz, limited by the store's EBR output, its
position multiplexer, the add and the unit's normalization in one clock.
Registering the sum alone (fd6ae56, unit one clock later) reached 76.38 MHz
on seed 1, but the EBR output, multiplexer and add still take about 11 ns,
and the worst path there was the close's new hold through the block end's
capture enable (13.1 ns, 11.0 ns of it routing). So the parameter
``CHUNK_PIPELINED`` now registers the store's and base memory's outputs and
then their sum, and the block end takes its slot's state on a test registered
in the clock before. The unit as built takes chunk k in G + k + 1, so the
default leaves the chunk path as it was. The rebuilt unit must take chunk k
in G + k + 3, two clocks later, when the engine is built with
``CHUNK_PIPELINED`` set. Four smaller changes then took block control's next
worst paths apart (c1f8e2e, b909dc6): the unit's state port is steered by
the clock's parity, the loader decides a clock ahead whether a word goes to
the unit, the sample count and close fields follow a clock behind the ring,
and a flush code is formed in the clock before its emit.

Results
-------

``make multih-correlative-engine-size`` by part, the RTL at b909dc6:

==============  ====================  ====================  =================
Part            f6c52ce               b909dc6               change
                (LUT eq., EBR, MULT)  (LUT eq., EBR, MULT)
==============  ====================  ====================  =================
ring            5,382, 5, 20          4,918, 17, 20         -464
close module    3,690, 0, 8           3,029, 3, 2           -661
block control   4,282, 7, 1           3,340, 8, 0           -942
three parts     13,354, 12, 29        11,287, 28, 22        -2,067 (-15.5%)
trellis unit    17,297, 12, 22        17,297, 12, 22        unchanged
==============  ====================  ====================  =================

::

   part         LUT4  CCU2C   DPR  EBR  MULT  LUT eq.
   ring         2394   1070    96   17    20     4918
   close        2001    402    56    3     2     3029
   trellis     13205   1904    71   12    22    17297
   control      2362    273   108    8     0     3340

The engine alone (``make multih-correlative-engine-timing``, seeds 1 and 2
side by side; ``PARAMS="-G CHUNK_PIPELINED=1"`` for the pipelined runs):

::

   b909dc6:    3625 CCU2C, 40 DP16KD, 19834 LUT4, 44 MULT18X18D, 331 TRELLIS_DPR16X4
   FAIL engine seed 1: 54.14 MHz (target 100 MHz), TRELLIS_COMB:   30800/  83640    36%
   FAIL engine seed 2: 54.85 MHz (target 100 MHz), TRELLIS_COMB:   30800/  83640    36%
   b909dc6, pipelined:
   FAIL engine seed 1: 85.02 MHz (target 100 MHz), TRELLIS_COMB:   30834/  83640    36%
   FAIL engine seed 2: 86.44 MHz (target 100 MHz), TRELLIS_COMB:   30834/  83640    36%

=======================  =========  ===========  ==============  ========
Engine alone             589c28c    b909dc6      b909dc6,        Budget
                                                 pipelined
=======================  =========  ===========  ==============  ========
LUT equivalents          30,662     28,408       28,440          12,000
EBR                      24         40           40              46
multipliers              51         44           44              44
Fmax, seeds 1 and 2      -, 58.88   54.14,       85.02,          100
(MHz)                               54.85        86.44
=======================  =========  ===========  ==============  ========

The runs between them: 0c5ff06 (store in EBR) 51.76 and 53.54 MHz;
fd6ae56 (sum registered, unit one clock later) 76.38 MHz on seed 1;
781516b 53.17 and 55.26 MHz, pipelined 74.16 and 81.57 MHz; c1f8e2e 54.34
and 53.25 MHz, pipelined 85.15 and 82.41 MHz, where block control's two
worst paths (the ring clock through the close's hold into a slot's status,
11.74 ns, and the flush count into the record word's LUT RAM, 12.13 ns) led
to b909dc6. At b909dc6 the default's worst path is the chunk's (seed 1:
``u_ring.g_bank[1]`` DOA 4.85 ns clock to output, the position multiplexer,
the add and the unit's normalization into ``u_trellis.normal[3]``, 18.47 ns
of which 9.46 ns routing). Pipelined, the worst paths are mostly routing:
the flush state into a slot's status (11.76 ns, 9.07 ns routing, seed 1) and
the ring clock through the loss slot into the store's EBR write data
(11.57 ns, 9.16 ns routing, seed 2). In context the trellis unit takes
16,831, the ring 4,116, the close module 3,044 and block control 4,417 of
the engine's 28,408 (``scripts/unit_area.py``).

Benches at b909dc6 (``make unit-multih-correlative-ring`` and
``make unit-multih-correlative-engine``): the ring bench passes on all six
seeds with the same counts as at 589c28c. The engine bench differs from the
class in the first block of every case, as before, in the same words with
the same values (word 126 in the directed case, word 38 in the stress seeds,
record word 1 of the search case with ``--compare-differential`` and record
word 0 of the throughput case). Stress seed 4 now meets channel 5's first
block before channel 3's, with the same fault in word 38. Under ``--trace``
the throughput case gives a margin of 0.827 with 9,243 held close samples
(0.832 and 9,146 at f6c52ce, 0.739 with the vote in 2 s + 6).

::

   FAIL clock 1725: channel 1 block 0 (slot 0, length 100, 8 closes, context loaded) context word 126:
        engine 00008b800, model 00008b865
   FAIL clock 3628: channel 5 block 0 (slot 0, length 256, 46 closes, context new) context word 38:
        engine 000001d3c, model 000001f9c
   THROUGHPUT blocks=64 samples=16384 clocks=59450 per_clock=0.2756 msps=20.67 required=25.0 margin=0.827

With the rebuilt unit
---------------------

Main's rebuilt trellis unit (80c204d) was merged at ab47e4b. It gives the
pattern size and takes the fast flag, and like the unit before it takes
chunk k in G + k + 1. ``make multih-correlative-engine-size`` on main and on
the merged tree:

==============  ====================  ====================  =================
Part            80c204d               ab47e4b               change
                (LUT eq., EBR, MULT)  (LUT eq., EBR, MULT)
==============  ====================  ====================  =================
ring            5,382, 5, 20          4,918, 17, 20         -464
close module    3,690, 0, 8           3,029, 3, 2           -661
block control   4,310, 7, 1           3,466, 8, 0           -844
three parts     13,382, 12, 29        11,413, 28, 22        -1,969 (-14.7%)
trellis unit    13,215, 12, 22        13,215, 12, 22        unchanged
==============  ====================  ====================  =================

Block control grew by 126 in the merge with main's fast flag, pattern size
and the tied-off transfer ports.

``make unit-multih-correlative-engine`` at ab47e4b passes the directed case
(103,075 checks), stress seeds 1 to 5 and the search case, as main does. The
throughput case now agrees with the class in every record and context word
(134,411 checks) and misses only its margin, 0.835 with 8,746 held close
samples, where main stops at channel 5's first block in context word 0 (the
carrier phase). With the vote's hold taken out of the merged engine, it
stops there too, so that difference was review row 57's race. The planted
record-word flip and late load now fail on their own checks (record word 4,
and the block time-out) instead of on an earlier difference from the class.

::

   directed seed 1: 103075 passed, 0 failed
   stress seed 3: 91580 passed, 0 failed
   THROUGHPUT blocks=64 samples=16384 clocks=58898 per_clock=0.2782 msps=20.86 required=25.0 margin=0.835
   without the hold: FAIL clock 7250: channel 5 block 0 (slot 1, length 256, 61 closes, context loaded)
        context word 0: engine 0024c35e0, model 0025b2920

The engine alone on both trees (``make multih-correlative-engine-timing``,
seeds 1 and 2; main's in a copy of its tree):

::

   80c204d:   3373 CCU2C, 24 DP16KD, 17519 LUT4, 51 MULT18X18D, 493 TRELLIS_DPR16X4
   FAIL engine seed 1: 67.86 MHz (target 100 MHz), TRELLIS_COMB:   28859/  83640    34%
   FAIL engine seed 2: 69.67 MHz (target 100 MHz), TRELLIS_COMB:   28859/  83640    34%
   ab47e4b:   3246 CCU2C, 40 DP16KD, 16081 LUT4, 44 MULT18X18D, 358 TRELLIS_DPR16X4
   FAIL engine seed 1: 67.83 MHz (target 100 MHz), TRELLIS_COMB:   26293/  83640    31%
   FAIL engine seed 2: 67.62 MHz (target 100 MHz), TRELLIS_COMB:   26293/  83640    31%
   ab47e4b, pipelined:
   FAIL engine seed 1: 91.83 MHz (target 100 MHz), TRELLIS_COMB:   26328/  83640    31%
   FAIL engine seed 2: 76.27 MHz (target 100 MHz), TRELLIS_COMB:   26328/  83640    31%

=======================  ============  ============  ==============  ========
Engine alone             80c204d       ab47e4b       ab47e4b,        Budget
                                                     pipelined
=======================  ============  ============  ==============  ========
LUT equivalents          26,237        24,005        24,046          12,000
EBR                      24            40            40              46
multipliers              51            44            44              44
logic cells              28,859        26,293        26,328
Fmax, seeds 1 and 2      67.86, 69.67  67.83, 67.62  91.83, 76.27    100
(MHz)
=======================  ============  ============  ==============  ========

On main the worst path is the base memory's output, the add and the unit's
normalization (14.74 ns, seed 1); at ab47e4b it is the same path from the
store's EBR output through its position multiplexer (14.74 ns, seed 1).
Pipelined, seed 1 is limited by the close module's shared gain shifter
(10.89 ns) and seed 2 by the ring clock through the loss slot into an
accumulator's write data (13.11 ns, 10.58 ns of it routing). In context the
trellis unit takes 12,226, the ring 4,126, the close module 3,066 and block
control 4,587 of the 24,005.


What failed or went unchecked
-----------------------------

- The three parts are 11,413 LUT equivalents with the rebuilt unit, not the
  6,000 aimed at. Of
  the rest, the ring's sums and accumulators (480 CCU2C) and its per-sample
  loop arithmetic are what it computes. The largest items still open,
  measured on uncommitted copies with each item tied off, are the close
  module's quality test (about 450, at 6be16b5), block control's scalar
  words into the store buffer (about 400) and its best-state tree for a load
  (about 300, both at d5df026).
- ``CHUNK_PIPELINED`` was run through the directed case only, with the unit
  as built taking late chunks: every block ends and its store is complete,
  but nothing is compared with the class, since the unit cannot take that
  timing.
- The run at fd6ae56 was stopped on seed 2 before routing ended, so that
  seed has no result.
- Neither build reaches 100 MHz. The pipelined one is limited by paths of
  nine ns of routing or more, and the trellis unit alone reached only 88.1
  to 94.1 MHz.
- Row 56's eight-word context transfers were not built. The store buffer and
  shadow banks still move one word a clock. Eight EBR lanes on both sides
  would take 16 EBR where they now take 4, 52 of 46, so the lanes would have
  to be LUT RAM (about 1,150 LUT equivalents, row 56).
