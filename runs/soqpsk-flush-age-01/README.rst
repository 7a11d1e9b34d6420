A flushed SOQPSK-TG bit's age after a wrap in the block's last sample
=====================================================================

The SOQPSK engine takes a symbol event's decision in the sample after the one
whose update wraps the timing NCO. A gap or flush block then releases its
pending decisions after its last sample, with B the timing phase of that
sample and ages counted down from the pending count less one. When the last
sample wrapped the NCO, B counts from a wrap whose decision was never taken,
while the ages count from the event before it, so the record's first bit was
placed one bit (667 ns at 1.5 Mb/s) late. Only a record whose first bit comes
from the flush is hit, that is a gap or flush block that releases no decision
before it, such as a stop one frame after a channel's boundary. The model
(``end()``) and the engine did the same, so every packet still equalled the
model.

The fix adds one to every flushed age when the last sample wrapped. The model
adds ``s.event``, and the engine captures the event flag with the flush fields
(``flush_wrap``) and sends ``flush_pending - 1 + flush_wrap`` as the age
(e5071cb, first written as ``flush_pending - !flush_wrap`` in e6f2f94). The
multi-h engine already counts such a wrap (``extra`` in the class's ``end()``,
``cap_event`` in ``flush_age`` of the engine), as the 16-state model did, so
it was left alone.

Tests
-----

``gap_wrap`` stops the ADC clock one frame after a boundary of SOQPSK-TG
channel 30 (2,801 frames done), where a traced copy of the chain model showed
no event in the gap block's only sample and a wrap in its update. Its first
run, on the RTL and model of 1a1d7f2::

  FAIL  channel 30 stamp within tolerance: packet 11: stamp 1893947 ns, first bit at the pins 1893333 ns
  542 passed, 1 failed

After the fix the GAP packet is stamped 14 ns late, and the channel's other
ten placed packets lie between -53 and +80 ns.

The engine bench gained gap blocks of one sample as blocks 8, 10 and 12 of
channel 0, and the last two wrap the NCO without an event. The mended model
against the engine of 1a1d7f2 fails four record words there (``chan 0 block
10 word 2: rtl c0001f000 model c00016000``), 600 ns of stamp each. A copy of
the bench with its gap blocks at 8, 9 and 11, none of which wraps, fails the
bench's count of wrapping gap blocks.

The model test of the block finalizer cuts a gap block of one sample after
each of 59 blocks of a noise-free 1.5 Mb/s burst. With the model of 1a1d7f2 the 29 that wrap are stamped up to
713 ns off, and after the fix every one of the 59 is within 47 ns. The test
makes the same cuts of an ARTM CPM burst through the correlative multi-h
class: 14 wrap, and every stamp is within 47 ns. A copy of the class without
its ``extra`` places those 14 up to 1,367 ns off and fails the test.

========================  ========================  ========================
Test                      1a1d7f2 (9dfff36 case)    e6f2f94
========================  ========================  ========================
``gap_wrap``              542 passed, 1 failed      543 passed, 0 failed
GAP packet stamp          +614 ns                   +14 ns
engine bench              47,015 passed             46,498 passed, 0 failed
model tests               7 pass, 2 known misses    7 pass, 2 known misses
``test_block_finalizer``  16 passed                 22 passed
========================  ========================  ========================

``smoke`` (1,874), ``full_load_short`` (11,221), ``resets_dsp_gap`` (1,799),
``stop_boundary`` (1,931) and ``resets_dsp`` (3,006) pass before and after,
and ``waveform_change_burst`` (2,874 and 2), ``full_load_reset`` (20,083 and
1), ``clock_loss`` (11,531 and 1) and ``clock_loss_long`` (3,977 and 2) fail
their listed checks. Their outputs are the same line for line, so none of
their gap or flush blocks had the fault. ``make tb-cases TB_JOBS=3`` at
0c29b60 (12.5 minutes) then gave every case the counts of 262f4bb in
``doc/verification.rst``, ``gap_wrap`` passing as the 21st case, with the
18 listed misses and the neighbour comparison failing as listed. At
e5071cb the engine bench and the ten cases named above give the same output
as at e6f2f94. ``make
lint`` and ``make docs-check`` pass, and ``make mutants`` catches 5 of 5
planted faults, the one in the SOQPSK engine with ``make unit-soqpsk``.
``make synth pack`` at 0c29b60 gives the whole design 91,472 LUT equivalents
(91,354 at 262f4bb) and 101,098 logic cells after packing (100,924), with
the three SOQPSK engines at 5,967 to 6,002 LUT equivalents. Both stay known
misses.

Engine alone
------------

``make soqpsk-timing`` and seeds 5 to 8 of the same script, on 1a1d7f2, on
e6f2f94 and on e5071cb, which writes the same age as ``flush_pending - 1 +
flush_wrap``. A third form, a copy of e6f2f94 whose age sits in its own
register, captured as the pending count less one plus the flag and counted
down with each flushed bit (4,116 LUT4, 824 CCU2C, 5,746 flip-flops), was
timed too and not kept:

==========  ==========  ==========  ==========  ======================  ======================
Form        LUT4        CCU2C       Flip-flops  Seeds 1-4 (MHz)         Seeds 5-8 (MHz)
==========  ==========  ==========  ==========  ======================  ======================
1a1d7f2     4,085       820         5,740       108.74, 102.77,         112.42, 105.98,
                                                111.46, 116.17          112.36, 109.75
e6f2f94     4,112       822         5,741       100.24, 104.21,         107.94, 110.74,
                                                102.86, 106.27          108.94, 102.91
own         4,116       824         5,746       95.65, 108.70,          109.16, 108.23,
register                                        109.53, 107.60          98.68, 111.54
e5071cb     4,121       822         5,741       108.47, 112.85,         113.88, 113.44,
                                                103.54, 108.80          108.89, 108.90
==========  ==========  ==========  ==========  ======================  ======================

The three forms compute the same age, and none of them puts the age on a
worst path. They move the rest of the netlist, and with it the placement,
so the mean of eight seeds goes from 110.0 MHz at 1a1d7f2 to 105.5 MHz with
the form of e6f2f94, 106.1 MHz with its own register (two seeds below the
100 MHz target) and 109.9 MHz at e5071cb, which was kept. At e5071cb the
worst seed of four is 103.54 MHz, above the 102.77 MHz of 1a1d7f2 but below
the 107.5 MHz of e849ca6. How much of that loss comes from the engine
changes since e849ca6 and how much from placement was not separated.

The stage-3 frequency step is the worst path of five of the eight seeds at
e5071cb (seeds 1, 2, 4, 6 and 7) and of six at e6f2f94. It runs from
``s3_valid_copy[1]`` (or the ring's gain word) through the gain code, the
lock gate and the 32-bit frequency adder into ``s4_frequency_step``, 3.1 to
3.8 ns of logic and 5.5 to 6.8 ns of routing, and no change since e849ca6
touched it. It is the worst path of seed 4 on 1a1d7f2 as well (8.61 ns,
3.71 ns of logic). The other worst paths are the stage-2 middle sample from
the ring (seeds 3 and 8) and the branch metrics into the ring (seed 5), as
on 1a1d7f2.

Not checked
-----------

The multi-h engine's RTL flush was read, not run here with a wrapping gap
block. Its bench computes the first-bit time of a gap block that released
nothing with the wrap counted in the same way. Whether a gap block's NCO
wraps could not be seen by the top-level testbench at first, so ``gap_wrap``
depended on the carrier's timing at its boundary. The testbench now logs
every SOQPSK-TG record whose first bit is flushed after a wrap, and the
case requires one on channel 30: it passes 544 checks, and a copy whose
stimulus ends one frame later (two samples in the GAP block) fails that
check alone.
