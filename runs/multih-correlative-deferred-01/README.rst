Correlative engine: deferred differential error
===============================================

The class on main (b4cf4c7) keeps the loop error that a differential close
picks and applies it at the slot's next differential close only if that
close's pick is held too. The close module at b4cf4c7 applied each pick at
once, so the engine's search and walk left the class's in every block with
differential closes. We gave the close module a per-slot deferred error
(quadrature, slope and valid, 16 flip-flops a slot), read in clock 0 of a
close and written in clock 1, and the engine loads and stores it in context
word 112, bits 33:18 (cd74373). The clock schedule and the ring are
unchanged.

With that, the bench's search case still failed in its first block, at record
word 3. We printed every differential close of the class and of the close
module side by side (uncommitted copies of the bench and the close module):
best state, survivor bits, held flag and quadrature, deferred fields and
released code (taken from the survivor before the step) agreed at every
close, but the class's record held other codes. The class computes
``difference_best`` before its differential step and releases from
``s.difference_survivor`` after the step has replaced it, so it releases bits
17:16 of the survivor that the close's own step leaves at the last step's
best state. The close module releases bits 17:16 of the last completed
step's survivor, as both do in the main trellis, and cannot know the other
when the close begins. An uncommitted copy of the class that releases from
the survivor before the step agrees with the engine in every record and
context word of every case with ``--compare-differential``. The class was
not changed, so the differential comparison stays a listed miss with this
reason, and the bench now compares every context word and record header of
differential blocks by default.

Some lines of the runs at cd74373::

    search seed 1: 22037 passed, 0 failed
    FAIL clock 3108: channel 1 block 0 (slot 1) record word 3: engine d331fc000, model dcc7f8000
    pass the engine bench fails on a deferred error applied unconfirmed: FAIL clock 3092: channel 1 block 0 (slot 1) record word 1: engine b02000016, model b0200001e

and with the copy of the class that releases before the step::

    search seed 1: 22074 passed, 0 failed

Checks of ``make unit-multih-correlative-engine`` and sizes of
``make multih-correlative-engine-size``, before and after:

==========================================  ====================  ====================
Check                                       b4cf4c7               cd74373
==========================================  ====================  ====================
directed                                    103,075               103,992
stress seeds 1 to 5                         60,742 to 91,754      62,183 to 94,471
search (differential blocks)                20,558, 12 blocks     22,037, all words
                                            not compared          but decided bits
search ``--compare-differential``           fails at record       fails at record
                                            word 0 (count)        word 3 (bits)
throughput margin                           0.835 (listed)        0.835 (listed)
deferred error applied unconfirmed          not run               fails
close module, LUT eq. (synthesis alone)     3,029                 3,188
block control, LUT eq.                      3,466                 3,395
==========================================  ====================  ====================

Planted by hand in copies of the engine, a load that ignores word 112 fails
the search case in channel 1's second block (context word 0), and a store
that drops the field fails at context word 112 of its first block. A swapped
product order in the unit's differential held quadratures fails the trellis
bench from acquisition at step 48 of slot 1.

The trellis benches (``make unit-multih-correlative-trellis`` and
``-reduced``) now compare the differential held quadratures with the class's
own instead of the bench's rule-1 formula, and give the same counts as
before. The ring bench gives the counts of b4cf4c7.

Not checked: place and route of the engine or the close module at cd74373,
the top-level cases (the top does not instantiate this engine), and the
model test. The counts before are those of b4cf4c7's RTL and bench, so the
larger counts after include the context words of differential blocks that
were not compared before.

Afterwards
----------

The class took the engine's release as a fourth model rule (de358f0): a
differential close releases bits 17:16 of the last completed step's
survivor at its best state. The model test and the lock checks gave the same
figures line for line, and every case of the engine bench, with every decided
bit of the differential blocks compared, agrees with the class (search 22,074
checks, a new acquire case through the hand-over 146,979).
