Correlative multi-h engine, first bench and throughput count
============================================================

The engine (``rtl/multih_correlative/multih_correlative_engine.sv`` with
``multih_correlative_close.sv``) was built around the sample ring and the
trellis unit and run with ``make unit-multih-correlative-engine``, which
compares every record and context word with ``MultihCorrelativeDemodulator``.
The runs below name their commits in each line.

Bring-up
--------

Three faults showed up in the first runs and were mended before the count.
The last-close correlations (words 110 to 125) were stored with I above Q,
where the context has Q above I (throughput seed 1 at 54b7b97, every block).
A scaling-only step runs the main trellis from cleared metrics and toggles
the slot's region, so the differential words left live by a load no longer
stood, and acquisition blocks released and flushed nonzero codes (stress
seeds 1 and 3 at 3189c61's parent). A slot's finalizer entry took its next
block's area while the finalizer still sent the store of the block before,
so a short block after a long one sent its correlations in the long block's
store (stress seeds 1 and 3 at 3189c61). After these, the directed case and
stress seeds 1 to 5 pass with every block compared.

::

   directed seed 1: 102087 passed, 0 failed
   stress seed 1: 58576 passed, 0 failed
   ...
   stress seed 5: 69721 passed, 0 failed
   search seed 1: 20438 passed, 0 failed

Throughput
----------

The throughput case (eight channels at 1.5 Mb/s in lock, 64 blocks with
every load and store) misses the limit of 1.3 by far. At f29ab78 it gave
0.847 (8,523 held samples, starts 184.9 and block ends 234.4 clocks); at
39adf28, with the last-close correlations loaded through the unit's new port
inside the window, it gives:

::

   word-port windows 18558 clocks (290.0 a block), starts 173.9 and block ends 229.6 clocks a block
   held close samples 9156; steady state: 3613.5 clocks per block and slot, margin 0.850
   THROUGHPUT blocks=64 samples=16384 clocks=59078 per_clock=0.2773 msps=20.80 required=25.0 margin=0.832

=========================================  ==========  ==========
Count, seed 1                              Engine      Plan
=========================================  ==========  ==========
margin                                     0.832       1.426
held close samples                         9,156       7 to 27
start, clocks a block                      173.9       65
block end, clocks a block                  229.6       20
posts held for the word ports, a block     290.0       0
=========================================  ==========  ==========

A slot's period of about 3,600 clocks is 2,048 of samples, 1,145 of held
turns and 403 of start and block end. The held turns come from the trellis unit's
word ports. Its metric and correlation RAMs take one word a clock, and only
while no step is in flight, because the RAM address and write multiplexers
follow the unit's own step phases. So the engine holds back every step post
for 290 clocks a block and waits for the unit to empty, and at 1.5 Mb/s the
unit is granted in about 90% of its slots, so every slot's next close waits
for the queue to drain. The one-word ports also make the start and the block
end three and twelve times longer than planned. The fix belongs in the unit
(review row 45): its RAM ports in whole grant slots, eight words a clock.
It was asked of the unit's owner and is not made, so the count stays a listed
miss (``unit-multih-correlative-engine-throughput``).

Size and speed
--------------

``make multih-correlative-engine-timing`` at 3a7d3c8 (before the trellis
unit's own load ports were merged), yosys ``synth_ecp5 -nowidelut`` and
nextpnr-ecp5 ``--out-of-context --freq 100 --placer static``, seeds 1 and 2
side by side:

::

      3167   CCU2C
        24   DP16KD
     18576   LUT4
        48   MULT18X18D
       483   TRELLIS_DPR16X4
   FAIL engine seed 1: 21.87 MHz (target 100 MHz), TRELLIS_COMB:   29294/  83640    35%
   FAIL engine seed 2: 21.77 MHz (target 100 MHz), TRELLIS_COMB:   29294/  83640    35%

=====================  ========  ========
Resource               Engine    Budget
=====================  ========  ========
LUT equivalents        26,842    12,000
EBR                    24        46
multipliers            48        44
Fmax, seeds 1 and 2    21.9      100
=====================  ========  ========

The same run at c9940d1, with the unit's load ports merged, gave 19,211
LUT4, 3,220 CCU2C, 459 TRELLIS_DPR16X4, 24 EBR and 50 multipliers (27,487
LUT equivalents) and 22.80 and 22.53 MHz on seeds 1 and 2, on the same kind
of path.

The LUT count is the ring (about 4,300 alone) and the trellis unit (about
17,300 alone, runs/multih-trellis-01) with about 5,200 of block control,
close logic, store and record. The multipliers are the ring's 20, the
unit's 24 and 4 that yosys made in the close module's search arithmetic.
The worst path on both seeds runs from the close module's registered close
through the timing-search arithmetic (window place and hypothesis, the mean
share product and the residual compare) into the walk count in one clock.
That arithmetic needs a pipeline of its own or a count kept per slot instead
of a division, which was not done.

What failed or was not checked
------------------------------

- Blocks with differential closes are not compared by default. With
  ``--compare-differential`` the search case fails in its first block (a
  listed miss), because the class takes a differential close's errors from
  its own step and the unit gives no differential held quadratures.
- The ring's last-sample copy (``sample_last``, ``state_half``) was added in
  this branch. The close module gives zero loop errors at a differential
  close and does not yet use the unit's differential held quadratures.
- Only seed 1 of the throughput case was run.
