Sample ring of the correlative multi-h engine, alone at 100 MHz
===============================================================

The sample ring (``rtl/multih_correlative/multih_correlative_ring.sv``) was
built from the "Sample ring" section of ``doc/multih_correlative.rst`` and
timed alone with ``make multih-correlative-ring-timing`` (yosys
``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--out-of-context --freq 100
--placer static``, seeds 1 to 3 side by side). Every version below passed
``make unit-multih-correlative-ring``, which compares each sample with
``MultihCorrelativeDemodulator`` (four acquisition and two locked runs of
40,000 samples a slot, about 1.9 million checks each).

Changes from the plan
---------------------

The plan snapshots free-running accumulators into a store of 6 EBR, in eight
chunks from clock 6 of the sample before a close to clock 5 of the close.
Chunks written while the accumulators still move would be wrong. Up to four
slots may also close in one turn and need 384 bits a clock, which one write
port of 108 bits can't take. We keep the accumulators in LUT RAM instead and
clear them at the close, as the model does. The sample before a close copies
each pass of 16 sums, as it is written, into a store of two halves per slot
(16 x 384 bits of LUT RAM), so the trellis unit reads the pair correlations
directly and forms no differences. The close flag of the next sample is known
in clock 5, because the timing NCO runs then, so the close inputs
``close_timing_step`` and ``close_integral_step`` are taken in clock 4.
The reference passes are k = 0, 1, 4, 5 and then 2, 3, 6, 7, so each pass
fills four whole chunks.

Timing
------

The first complete version missed on every seed. The worst path was the
discriminator error, which found the leading one of the power, shifted the
35-bit cross difference and saturated it in clock 4:

::

   FAIL seed 3: 71.57 MHz (target 100 MHz), 	        TRELLIS_COMB:    5219/  83640     6%
   Info:   clk-to-q  0.46  0.46 Source stage[2]_TRELLIS_FF_Q_298.Q
   Info:      setup  0.36  13.97 Source frequency_error_TRELLIS_FF_Q_11.LSR

The shift now comes from the power a turn early and rides with the slot. The
scaled error then led, with a 53-bit shift of up to 37 places and a
saturation that yosys built from wide compares on carry chains. Both shifts
take only every second amount, so they now run in steps of two, and the
saturation tests the sign bits. Last came the reciprocal lookup in clock 6:

::

   FAIL seed 1: 95.31 MHz (target 100 MHz), 	        TRELLIS_COMB:    4935/  83640     5%
   Info:   clk-to-q  0.46  0.46 Source stage[3]_TRELLIS_FF_Q_136.Q
   Info:      setup  0.00  10.49 Source reciprocal_TRELLIS_FF_Q_8.DI

The table moved to clock 7, and the two half products to clocks 0 and 1 of
the next turn. The term then reaches the frequency word in clock 5 of that
turn, after the carrier NCO has summed the old word, so it is added to the
phase step too. The frequency loop already acts one sample late in the
model, so this changes no result. Before the timing work, two smaller mends
saved a multiplier and an EBR. yosys had made a multiplier of the schedule
constants, and it had copied the carrier table for its second read port. The
table is now read once for the cosine in clock 7 and once for the sine in
clock 0. The clear gates in front of the 384 accumulator adders went too,
because a cleared pass reads a RAM entry that is never written.

==============================  ============  ======  ====  ===  =========================
Version                         LUT eq.       FF      MULT  EBR  Seeds 1, 2, 3 (MHz)
==============================  ============  ======  ====  ===  =========================
006c493                         4,917         2,450   21    6    not placed
006c493, tables and clear       4,569         2,499   20    5    80.78, 78.65, 71.57
discriminator shift early       4,597         2,499   20    5    82.28 (seed 1 only)
shift steps, sign saturation    4,305         2,505   20    5    95.31 (seed 1 only)
e352cc3, reciprocal a clock on  4,321         2,565   20    5    108.93, 114.03, 109.66
==============================  ============  ======  ====  ===  =========================

The middle three rows were working-tree versions between the two commits and
were not committed. At e352cc3 the ring is 1,843 LUT4, 855 CCU2C and 192
TRELLIS_DPR16X4. Grouped by the names that yosys gives the cells, the plan's
rows compare as follows:

==================================================  ======  ======
Part                                                Plan    Built
==================================================  ======  ======
sample input, tables, derotation sums               150     about 200
correlator sums (16 a clock)                        580     576
accumulators                                        770     773 (with their RAM)
snapshot select, or store and read select           400     672 (no EBR)
discriminator, power, lock level, scaled error      600     about 1,000
NCOs, integrator, close inputs                      800     about 690
ring load and capture                               500     about 400
==================================================  ======  ======

The plan's 800 also holds the loop errors, gain terms and acquisition
schedule of a close, which are not in this ring.

Not checked
-----------

Hold was not checked, and out of context the ports carry no timing. That
leaves out the path from the trellis unit's read address through the store
RAM into ``chunk_data`` and the close inputs from the close logic. A seed run
overlapped the bench build, so the machine briefly had more than three of
our jobs. The accumulator load of a slot start is not built, so a loaded slot
starts with cleared accumulators. That is right only for a context without an
open symbol. The bench starts each slot once, from acquisition or in lock.
The timing NCO's clip, loop gain codes of 33 and zero power never occurred in
the runs.
