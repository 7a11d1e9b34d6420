Correlative engine: ring and close logic after the class's acquisition change
=============================================================================

The class ``MultihCorrelativeDemodulator`` changed its acquisition after the
sample ring, the close module and the trellis unit were built (ba52365, and
the timing gain after the search at 9aea84b). The ring bench then differed in
the frequency word after about 400 samples of every acquisition run, because
the frequency loop now runs at the fast code for 32 symbols times the scale
and while the search waits on a large offset. The engine bench differed in
the first block from acquisition, and the engine alone reached only 22.5 MHz,
with its worst path through the close module's timing-search arithmetic in
one clock (``runs/multih-correlative-engine-01``).

Cause and fix
-------------

Ring (e3d4c4e, 589c28c). We added the offset level, the envelope and spread
of every close, the noise class and the search wait to the slot state. The
envelope needs the derotated close sample, so it settles in the slot's next
turn. The frequency term of a sample is already applied in the next turn, so
that turn also picks its code and holds the lock count back when the search
waits. The power's reciprocal is guarded below 16. The bench now compares
the lock count, envelope, spread, offset level and noise class at stage 4 of
the next turn.

Close module (811cf27, 9a2f0db, a7050e3, 589c28c). It follows the new
schedule by noise class and runs the differential search and walk on the
unit's rule-1 held quadratures. The search's products now run over clocks 3
to 9 behind the answers, and the window position comes from a table of the
window's multiples instead of a division. A first synthesis at 811cf27 gave
the engine 83 multipliers, because yosys built one for every small product
of the scale and the window. At 589c28c the schedule points are constant
tables and the small products are shifts. Presence and quality are kept per
slot. The miss share and presence first moved by an unsigned shift, which
took a confirmed close's share from 36 to 98 (fixed at 9a2f0db).

Results
-------

Ring bench (``make unit-multih-correlative-ring`` at 589c28c)::

   ring seed 1: 2138894 passed, 0 failed
   ring seed 2: 2138296 passed, 0 failed
   ring seed 3: 2144758 passed, 0 failed
   ring seed 4: 2139743 passed, 0 failed
   ring seed 5: 2111204 passed, 0 failed
   ring seed 6: 2118370 passed, 0 failed
   pass the ring bench fails on a flipped sample

The acquisition seeds reach noise classes 1 and 2 and 1 to 70 search waits a
slot. No seed has a clean carrier (noise class 0).

Engine bench (``make unit-multih-correlative-engine`` at 9a2f0db; the same
first differences at 589c28c)::

   FAIL channel 1 block 0 (slot 0, length 100, 8 closes, context loaded) context word 126:
        engine 00008b800, model 00008b865
   FAIL channel 3 block 0 (slot 2, length 23, 5 closes, context new) context word 38:
        engine 000001642, model 0000030bf

Word 126 differs only in the presence level (0 against 101). Before 9a2f0db
its miss share differed too (106 against 46). Word 38 is the amplitude, which
the unit moves a 32nd of the way where the class moves it a quarter.

==============================================  ==============  ==============
Bench                                           c9940d1         589c28c
==============================================  ==============  ==============
ring, acquisition seeds 1 to 4                  frequency word  pass
                                                after about
                                                400 samples
ring, locked seeds 5 and 6                      pass            pass
engine, directed                                amplitude and   presence level
                                                flag, first     (word 126),
                                                acquisition     first locked
                                                block           block
engine, stress seeds 1 to 5                     first block     first block,
                                                                amplitude
==============================================  ==============  ==============

Size by part, one yosys run per module (``synth_ecp5 -nowidelut``) at
589c28c, the trellis unit unchanged since 05a937a:

=================  ========  ======  =====  =====  ========
Part               LUT4      CCU2C   DPR    EBR    MULT
=================  ========  ======  =====  =====  ========
ring               2,464     1,075   192    5      20
close module       2,690     476     12     0      8
trellis unit       13,205    1,904   71     12     22
=================  ========  ======  =====  =====  ========

That is 5,382, 3,690 and 17,297 LUT equivalents. The whole engine
(``make multih-correlative-engine-timing`` at 589c28c) synthesizes to 21,268
LUT4, 3,765 CCU2C, 466 DPR, 24 EBR and 51 multipliers, 30,662 LUT
equivalents, so block control, store, record memory and loader come to about
4,300 (the difference, since the engine is flattened). At c9940d1 the engine
was 27,487 with 50 multipliers.

The three largest parts outside the trellis unit are the ring, block control
and the close module. The ring's 192 DPR and 1,075 CCU2C are its 32
accumulators and correlator store in LUT RAM and their 16 lane adders; the
plan's EBR store would move the store out of LUTs. Block control holds the
loader's best-state tree (six levels of 16-bit compares) and the per-slot
block and finalizer fields in registers. The close module keeps about 150
bits a slot in registers with a 4-way read of every field, and the search,
vote and quality each have their own products; its per-slot state would fit
LUT RAM, and one multiplier could take the search, vote and quality products
in turn, since a slot closes at most once in 16 clocks. None of these
reductions was built.

Timing of the engine alone (``make multih-correlative-engine-timing`` at
589c28c, nextpnr-ecp5 ``--out-of-context --freq 100 --placer static``)::

   seed 2: Max frequency for clock 'clk': 58.88 MHz (FAIL at 100.00 MHz)
   seed 2 worst path: base_memory DOA12 clk-to-q 4.85 ns, the base added to
   the ring's chunk (24-bit carry chain), the unit's normalization of the
   chunk into its register; 9.29 ns logic, 7.69 ns routing

==============================  ==============  ==============
Engine alone                    c9940d1         589c28c
==============================  ==============  ==============
LUT equivalents                 27,487          30,662
multipliers                     50              51
Fmax, seed 2 (MHz)              22.53           58.88
worst path                      close module's  base memory
                                search in one   into the chunk
                                clock           sum and the
                                                unit's
                                                normalization
==============================  ==============  ==============

The close module no longer limits the engine. The new limit is block
control's chunk path: the base memory's EBR output, the 24-bit add of the
loaded base and the unit's normalization in one clock. Registering the sum
moves the unit's chunk data a clock later, which the unit's read schedule
would have to take. Seed 1 had not finished routing when this record was
written (placement estimate 54.22 MHz).

What failed or went unchecked
-----------------------------

- The engine bench does not pass. The trellis unit needs a pattern-size
  result, a quarter-gain request for the amplitude and the reciprocal's
  guard (``doc/multih_correlative.rst``, Bench). The close module's presence,
  quality and search logic therefore has not been compared with the class.
  Its presence vote has never seen a nonzero size.
- With every case failing in its first block, the bench's planted record
  fault and late load fail on that earlier difference, so they do not show
  that their own checks work.
- The restart on poor quality is not built (review row 53).
- No ring run has a clean carrier, so the noise class 0 path and the clean
  carrier's timing gain are not compared.
- The ring was not timed alone again.
