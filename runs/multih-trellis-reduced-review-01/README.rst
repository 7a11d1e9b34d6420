Size and bench of the reduced-state trellis unit at 1b4d9c0
===========================================================

The plan of the reduced-state trellis unit derives about 10,300 LUT
equivalents for the 16-state main step on the two-state datapath, against
12,991 for the 64-state unit at 9b5ea80 (review row 60). We synthesized the
unit as built, from a copy of its files at 1b4d9c0, with the command of the
unit's timing script

``yosys -p "read_slang multih_correlative_trellis_reduced.sv ecp5_blackboxes.sv
--top multih_correlative_trellis_reduced; synth_ecp5 -nowidelut
-top multih_correlative_trellis_reduced; stat"``

and the 64-state unit of the same commit with the same tools. Three variants
of the reduced unit, without the first-step maxima and then without one more
part besides, gave the size of each part. Place and route was not run.

=================================================  ======  =====  ===  =======
Unit                                               LUT4    CCU2C  DPR  LUT eq.
=================================================  ======  =====  ===  =======
64-state unit                                      9,823   1,500  98   13,215
reduced-state unit                                 10,287  1,231  98   13,141
without the first-step maxima                      9,833   1,071  98   12,367
without the maxima and the survivor's choice       9,552   1,071  98   12,086
without the maxima and the decision's choice       9,643   1,071  98   12,177
=================================================  ======  =====  ===  =======

The 64-state figure equals the one recorded at 21551e0, so the tools count
as they did then. The reduced unit saves 74 LUT equivalents, where the
derivation expects about 2,700 (its parts add up to 10,573). The first-step
maxima take 774 against a derived 300, the survivor's branch choice 281
against 300, and the decision's four-way choice 190, which the derivation
leaves out. The remaining 11,896 are about 1,900 above the derivation, and
which parts hold them was not measured.

The unit's bench, built from the same copy with ``-DTRELLIS_REDUCED``
(``tb_trellis --reduced``), passed with no miss:

=============================  ==============
Run                            Checks passed
=============================  ==============
from lock, seed 1              46,732
from lock, seed 2              46,932
from lock, seeds 3 and 4       46,732 each
from acquisition, seed 9       146,604
=============================  ==============

The bench's planted faults, the engine bench and any run with the engine on
the reduced unit were not run, because the engine does not instantiate it.
