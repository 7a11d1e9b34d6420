Trellis engines
===============

SOQPSK engine
-------------

The SOQPSK engine (``rtl/soqpsk/soqpsk_engine.sv``) demodulates four channels
at once, one per slot, at one channel sample per ``eng_clk``. The slots share a
single datapath of four pipeline stages. Each slot's working state travels
round a ring of four registers (``p1`` to ``p4``), so a slot's state enters
stage 1 every fourth clock, and it gets its next sample exactly when its
previous update has been written back. The phase and timing loops therefore
close in one sample whatever the load, and the datapath needs no state
multiplexers.

Per sample the engine derotates the sample by the carrier NCO, spreads it over
the three nearest pulse centres of an NCO-indexed matched filter, updates a
frequency discriminator and, when the timing NCO passes a symbol event, runs
the phase and timing detectors, the loop filters, the lock and amplitude
estimators and one step of a 4-state trellis. The algorithm and its integer
widths are those of the model (``model/src/soqpsk.cpp``), which is the
reference the RTL is compared with word for word. The waveform side of the
detector (pulse, trellis, loss) is in ``doc/waveforms.rst``.

Pipeline
~~~~~~~~

============  =================================================================
Stage         Work
============  =================================================================
1             Sample times carrier table (4 multipliers, products registered
              in the cells), rail selection and
              normalization of the oldest filter output, amplitude level,
              the previous bit's off-rail value with the neighbour term
              added and subtracted, Gardner timing error, tap lookup, first
              compares of the best-state search
2             Derotated sample, loop-gain shifts of the phase and timing
              errors (zero without an event, a negative phase term
              complemented), frequency error, both lock decisions, best
              state, bit rate plus timing integrator
3             Filter products (6 multipliers), discriminator product for the
              next sample (2 multipliers), both registered in the cells,
              amplitude update, branch metrics, next carrier phase, timing
              NCO step
4             Accumulators, power, both lock means, compare-select and
              survivors, frequency and timing integrators, NCO updates
============  =================================================================

The carrier table (1,024 x 18 bits) is addressed at the end of stage 3 with the next carrier phase and
registered again into stage 1, because the EBR clock-to-output time does not
fit in front of a multiplier. The proportional phase term is therefore formed
in stage 3 from a shift prepared in stage 2. The normalization shift and the
discriminator product are kept in the working state for the same reason, and
both are part of the context (words 11 and 22).

Path metrics are 16-bit and wrap, and every comparison is
``metric_greater`` (the sign of the 16-bit difference), so no normalization sits
in the recursion. The spread of four metrics stays below 2 x 2 x (2,047 + 56),
about 8,400 (56 is the ISI term at a level of 600), well inside the 32,767
that modulo comparison allows. The compare-select is in stage 4 and the
branch sums in stage 3, and the best-state search for the release takes two
compares in stage 1 and one in stage 2.

Slot interleave and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot runs a block of up to 256 samples in 4 clocks per sample. Around it come
the context load from the shadow bank (24 reads, at most 3 clocks waiting for
the turn that lines them up with the slot's ring position, and 2 clocks of
latency) and the finalizer
(capture, best state, gap flush, alignment of the last record word, first-bit
time by two restoring divisions, record and store). At 1.5 Mb/s a block holds
122 or 123 bits, so the alignment takes 5 or 6 clocks and the finalizer about
120 clocks without back-pressure. The store takes about 60 of them, because
the context leaves the ring four words per turn and each group after the
first waits 8 clocks (see the write-back section below):

=====================================  ==========
Step                                   Clocks
=====================================  ==========
Load and inject                        30
Samples (256 x 4) and pipeline drain   1,027
Finalize (record of 7 words, 40-word   120
store, no gap)
Total per 256-sample block             1,177
=====================================  ==========

A slot thus carries 256 / 1,177 x 75 MHz = 16.3 Msps, and the engine 65.3 Msps.
Eleven channels need 11 x 3.125 = 34.4 Msps, a margin of 1.90. The load and
finalizer sequencers serve all four slots. They are busy for about 150 clocks
per block, so eleven channels keep them busy 1,650 clocks in every 6,144-clock
block period (27%). The unit testbench dispatches a block in one clock of four
at most and stalls loads, stores and records at random (70% ready). At commit
0f0434e it read 22,598 samples in 30,395 clocks (0.743 per clock, 55.8 Msps,
margin 1.62) including an engine reset, so the count above is not limited by
the sequencers.

The sample for slot ``s`` is requested two clocks before its state reaches
stage 1, on the read port of ``doc/formats.rst``, and the decision to read is
registered a clock earlier still, from the slot's ring position in p2. The
run flag, read count, start, length and channel travel with the state, and
stage 4 writes the count back with the read before it included.

A simulation-only assertion in the engine checks the one-sample feedback: it
marks a slot when its sample enters stage 1 and clears the mark when stage 4
writes the slot back, and fails if a sample enters a marked slot.

Write-back and select copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 4 writes p1 with the updated state of the slot in p4, or with the state
of a slot that starts a block. A ring position without a sample (``valid``
clear) must come round unchanged, and it does so without a hold multiplexer.
Its symbol events are masked, its filter products are cleared in the
multipliers' output registers, and its carrier, frequency and timing steps are
zero, so the update returns the old state. Only the power estimate, the
sample history, the discriminator product and the event flag take a valid
select.

The ring holds the state as its 24 context words, in six rows of four (words
0 to 3 in the bottom row). A context moves through the slot's ring position
one row per turn. In a turn that shifts, every row moves down by one as the
position leaves p4, the four-word load buffer enters the top row and the
bottom row goes to a four-word store buffer. The datapath reads the fields at
fixed places in the words, so the layout costs no logic.

The loader reads the 24 words from the shadow bank into the load buffer, and
the first read waits for the turn that makes the groups line up with the
slot's position. The six groups then follow on consecutive turns and the last
one arrives 26 clocks after the first read. An acquisition start writes the
whole state in one turn, and because the acquisition state is a constant, its
select drives the flip-flops' set and reset inputs.

The store takes the same path. The finalizer keeps only the fields of the
flush and the record header (pending count, decoder bits, record count,
timing phase, lock flag, length and rate). A gap or flush clears the history
fields in the ring through the same reset inputs and writes the flushed
decoder bits back into word 14, as the position passes p4. Once the finalizer
has sent the four words of the store buffer, the position shifts at its next
turn, so each group after the first takes 8 clocks. ``st_valid`` is raised
only while the buffer holds the word asked for. The first group is taken
within a turn of ``F_TAIL``, at least 20 clocks before the finalizer reaches
its store, so ``st_valid`` still rises in the store's first clock, which the
scheduler's cancel rule relies on (``doc/scheduler.rst``).

A narrower word carries the bits of a wider word from the rows above through
its unused places. A load never stops between its six turns, but a store
waits on ``st_ready``, so the 104 places that carry a wider word during a
store hold their value in a turn without a shift. Those places cost a LUT
each, and the store output masks every word to its own bits. In a turn
without a shift the position passes the update like any empty position, so
a narrower word in the frequency, timing or an accumulator field has zero
added to it together with the places above it. On the device the sum leaves
the word as it was. In a four-state run an unknown place would make the whole
sum unknown, so an acquisition start clears the 104 places along with the
state (``runs/four-state-03``).

Every control register that selects a wide part of the ring has copies, one
for each group of 48 bits, and each copy carries ``(* keep *)`` because yosys
merges equal registers otherwise. The copies are the shift, load,
acquisition, clear and decoder-write selects of p1, the four takes of the store
buffer, the two capture enables of the finalizer's fields, the valid flags of
stage 3, the event and valid flags of stage 4, and the slot numbers of the
record and finalizer reads. The shared
finalizer has two copies of its idle state for its input registers.
``tb/unit/soqpsk/fanout.py`` lists the flip-flops of the synthesized engine
by the loads they drive, and the timing script fails if one of these copies
drives more than 96. On the netlist of 59ebada the check fails on ``inject``
(502 loads), and during the area work it stopped a version whose stage-4
event copy drove 135. The largest fan-outs before (59ebada) and after
(fa1f12a):

======================================  ==========  ==========
Register                                59ebada     fa1f12a
======================================  ==========  ==========
``inject`` (p1 select)                  502         62
``p4.valid`` (stage-4 hold)             370         70
descriptor read slot                    265         38
capture enable (``F_CAPTURE``)          229         48
``fslot``                               207         87
``p3`` event flag                       164         66
finalizer idle state                    159         80
``p4`` event flag                       148         79
``emit_slot``                           100         66
phase error sign                        93          31
======================================  ==========  ==========

After the change no flip-flop of the engine drives more than 87 loads. At
0f0434e the largest is 83 loads, and at e849ca6 it is 89, bit 2 of the
normalization shift in p1, which feeds the stage-1 shifters.

Normalization
~~~~~~~~~~~~~

Before the detectors see a filter output it is shifted right by the
normalization shift, so the rail values, the loop and lock errors, the ISI
term and the branch metrics are all measured against the level
L = amplitude >> shift rather than the raw amplitude estimate. The shift has
hysteresis. It is kept while L lies in [200, 600], and once L leaves that
band it is recomputed from the leading one of the estimate, which puts L back
in [256, 511]. Stage 4 applies the rule at every symbol event, right after the
amplitude update. Stage 3 prepares the band as two amplitude limits
(200 << shift and 601 << shift), so stage 4 has only two compares and the
leading-one search in front of the ring.

The band is there because an estimate near a power of two would otherwise
flip the shift from one bit to the next and scale the errors and branch
metrics of consecutive bits by 2. For example, carriers of 420 to 445 LSB at
the engine have estimates of about 960 to 1,110 after lock, across 1,024.
Coming down from the acquisition estimate of 4,096 (shift 4, L = 256), the
shift drops to 3 below 3,200 and to 2 below 1,600, and then stays at 2 with L
between 240 and 276. The shift is stored with the amplitude in context word
11, so it carries over from block to block.

Loop register
~~~~~~~~~~~~~

The descriptor's ``loop`` word holds five gain codes. A code c multiplies the
error by 2^(c-1) before it is added (modulo 2^32) to the NCO or integrator;
code 0 switches the term off. Errors are 12 or 13-bit signed values normalized
to the level L of 200 to 600, so the effective gains of one code differ by at
most a factor of 3 between signal levels.

=======  ====================  ================================================
Bits     Field                 Term
=======  ====================  ================================================
4:0      phase proportional    carrier phase, once per bit
9:5      phase integral        carrier frequency (per sample), once per bit
14:10    timing proportional   timing NCO step, once per bit
19:15    timing integral       timing NCO step integrator, once per bit
24:20    frequency             carrier frequency, every sample while unlocked
31:25    zero
=======  ====================  ================================================

The timing integrator is held within +/- ``rate`` / 512 (about 2,000 ppm of
the bit rate, twice the 1,000 ppm of ``doc/waveforms.rst``). Without the limit
it ran away by up to 1% while the frequency loop was still pulling in, and the
detector could not lock until it had come back.

The settings take effect at the block boundary. The integrators act per
sample, so the slower bit rates take smaller integral and frequency codes. We
use one word per rate band, and every top-level case writes these.

=================  =====  =====  =====  =====  =====  ============
Bit rate           4:0    9:5    14:10  19:15  24:20  loop word
=================  =====  =====  =====  =====  =====  ============
below 0.75 Mb/s    18     9      19     8      8      0x0084_4D32
0.75 to 1.25 Mb/s  18     10     19     10     9      0x0095_4D52
from 1.25 Mb/s     18     11     19     10     10     0x00A5_4D72
=================  =====  =====  =====  =====  =====  ============

The middle band keeps the word that served every rate from 1 Mb/s before. The
outer bands raise the phase integral code of the earlier words (0x0084_4D12
below 1 Mb/s, 0x0095_4D52 above) by one, and the upper band the frequency
code too, for the reasons under Acquisition below.

Acquisition
~~~~~~~~~~~

We count acquisition as verification does, from a burst's first bit to the
first bit of the first record that begins four records in a row with the lock
flag set. ``model/tools/ber.cpp --acquire`` runs the engine model on bursts
that start out of 12 blocks of noise, because the top-level cases enable
their channels about 1 ms before the carriers start. The carrier has a random
phase and a random start within a block, and an amplitude drawn from 370 to
740 LSB. The cases' carriers reach the engine at about 518 LSB and 45 dB
Eb/N0. We take a whole octave because the errors are normalized by a power
of two near the amplitude estimate (see Normalization), so within an octave
the phase and timing gains range over a factor of up to 3 and the
discriminator gain steps by up to 4. A word that looks good at one amplitude
can slip or stall at another.

``runs/ber/soqpsk_acquisition.sh`` runs 20 bursts at each offset (0, 10, 20,
30, 50, 75 and 100 kHz, both signs) and each ramp (+20 and -20 kHz/s), which
is 280 bursts up to 30 kHz and 520 up to 100 kHz per rate and word. At commit
e849ca6 it gave the following, where a burst that never acquired counts as
the burst length (6,000 bits, 7,000 below 0.75 Mb/s).

==========  ============  ====================  ====================  ========
Rate        Loop word     Over 1,500 bits,      Over 1,500 bits,      Longest
                          up to 30 kHz          up to 100 kHz
==========  ============  ====================  ====================  ========
1.5 Mb/s    0x00A5_4D72   13 of 280             89 of 520             2,921
1.5 Mb/s    0x0095_4D52   28 of 280             227 of 520            6,000
1.25 Mb/s   0x00A5_4D72   8 of 280              77 of 520             2,656
1.25 Mb/s   0x0095_4D52   35 of 280             215 of 520            5,165
1.0 Mb/s    0x0095_4D52   41 of 280             221 of 520            4,359
0.75 Mb/s   0x0095_4D52   38 of 280             172 of 520            4,913
0.74 Mb/s   0x0084_4D32   100 of 280            328 of 520            5,707
0.74 Mb/s   0x0084_4D12   135 of 280            366 of 520            6,769
0.5 Mb/s    0x0084_4D32   105 of 280            310 of 520            7,000
0.5 Mb/s    0x0084_4D12   126 of 280            341 of 520            7,000
==========  ============  ====================  ====================  ========

Two bursts at 0.5 Mb/s with 0x0084_4D32 did not acquire within the burst,
one at 50 kHz and one at 10 kHz, both with a falling ramp. The earlier words
missed one burst each, at 0.5 Mb/s (50 kHz) and at 1.5 Mb/s (-75 kHz).
Apart from them the longest acquisitions were 4,359 bits at 1.0 Mb/s and
6,350 bits at 0.5 Mb/s. The median of the slowest point was 1,734 bits at
1.5 Mb/s with the band word (3,046 with the earlier one), 2,406 at 1.0 Mb/s
and 3,167 at 0.5 Mb/s (3,709).

The 10 kHz burst has a carrier of 730 LSB, at the top of the octave. From
about bit 700 to its end its amplitude estimate stayed between about 3,500
and 5,400 with a shift of 4 (L of about 220 to 340), and ``locked`` was set
at the end of only 9 of those 150 blocks. Why it does not pull in has not
been found.

No loop word acquires every offset within the 1,500 bits that the top-level
cases allow, and most of the time goes into the frequency pull-in. The
discriminator works on consecutive samples of the modulated carrier, so the
data's own phase steps make it noisy, and it runs at one gain until
``locked`` hands over. A higher frequency code lets the carrier NCO wander
by tens of kHz from block to block (code 12 at 1.5 Mb/s and 700 LSB), and
already one code above the table (11 at 1.5 Mb/s, 10 at 1.0 Mb/s) some
bursts never set ``locked`` within 6,000 bits. The phase loop pulls in the last few kHz, and a wider phase
integral shortens that more than any other code, but every code step costs
loss. In our runs a step of the phase integral cost about 0.07 dB at 1e-5 at
1.5 and 0.5 Mb/s and 0.12 dB at 1.0 Mb/s, so the 1.0 Mb/s band keeps its
earlier word. Proportional codes of 19 and up made decision errors after
acquisition at the top of the octave. Once the loops have locked, the flag's
512-bit mean still has to rise from about zero to 5 L / 32, which takes
about 330 bits at the tracking mean of 0.32 L. A lock-driven gear
shift (wide codes until ``locked``, tracking codes after it) would remove
the trade, which a single loop word cannot.

The loss with loops comes from ``runs/ber/soqpsk_loop_words.sh`` at commit
f7206f8 (16 million bits per point at 10 to 11.5 dB, Eb/N0 at 1e-5
interpolated on a logarithmic BER scale, decisions before the differential
decoder, as in ``doc/waveforms.rst``).

==========  ============  ============  ===========
Rate        Earlier word  Band word     Difference
==========  ============  ============  ===========
1.5 Mb/s    10.97 dB      11.04 dB      +0.07 dB
1.25 Mb/s   11.03 dB      11.11 dB      +0.07 dB
1.0 Mb/s    11.22 dB      11.22 dB      0
0.74 Mb/s   11.01 dB      11.02 dB      +0.01 dB
0.5 Mb/s    11.15 dB      11.21 dB      +0.07 dB
==========  ============  ============  ===========

The 1.0 Mb/s word with the phase integral one code wider (0x0095_4D72)
reached 1e-5 at 11.34 dB, 0.12 dB later, so it was not taken. This run has
not been repeated since the normalization band (e849ca6), which moved the
figures of ``runs/ber/run.sh`` by at most 0.03 dB (``runs/normalization-01``).

A burst can set the flag in its first records. By our reading of the model,
the amplitude estimate lags the rising carrier, so the on-rail value
saturates and the 512-bit mean passes its threshold within a few bits. The
loops usually lock before the mean has decayed. In the runs of the table
above every burst that acquired decoded the transmitted bits without error
from 256 bits after acquisition to its end.

Context
~~~~~~~

A context is 40 words, of which 24 are used. The engine stores all 40 (the
unused ones as zero) with ``st_last`` on word 39.

=====  ========  =====================================================
Word   Bits      Content
=====  ========  =====================================================
0      31:0      carrier NCO phase, 2^32 = one turn
1      31:0      carrier NCO step per sample (frequency), signed
2      31:0      timing NCO phase, 2^32 = one bit
3      31:0      timing integrator, signed, added to ``rate``
4-9    23:0      filter accumulators I0, Q0, I1, Q1, I2, Q2, signed
10     33:0      previous derotated sample, I in 33:17, Q in 16:0
11     23:0      amplitude estimate (mean on-rail magnitude)
11     27:24     normalization shift
12     19:0      power estimate (mean of abs I + abs Q)
13     23:0      ``lock_level``, 256-bit mean, signed, 8 fraction bits
14     0         symbol event due at the next sample
14     1         bit parity (rail of the next decision)
14     2, 3      signs of the last two on-rail values
14     4         ``locked`` (frequency loop handed over)
14     10:5      pending decisions (0 to 32)
14     23:11     previous off-rail value, signed
14     24        differential decoder, previous decision b(k-1)
14     25        differential decoder, decision b(k-2)
14     26        lock flag of the record header
15     31:0      path metrics of states 1 (31:16) and 0 (15:0)
16     31:0      path metrics of states 3 and 2
17-20  31:0      survivors of states 0 to 3, newest bit in bit 0
21     33:0      sample before the previous, I in 33:17, Q in 16:0
22     35:0      discriminator product of words 10 and 21, signed
23     23:0      ``lock_mean``, 512-bit mean, signed, 8 fraction bits
24-39            zero
=====  ========  =====================================================

The acquisition state has every word zero except the amplitude (4,096), its
shift (4) and the power (1,024).

Lock detector
~~~~~~~~~~~~~

At every symbol event the engine feeds abs(y) - abs(x) into two running means
with 8 fraction bits, where y is the normalized on-rail value and x the
off-rail value of the same event:

``lock_level += ((|y| - |x|) x 256 - lock_level) / 256`` (over about 256 bits)

``lock_mean += ((|y| - |x|) x 256 - lock_mean) / 512`` (over about 512 bits)

Both divisions round down. Each mean has its own detector with hysteresis,
decided at each event on the mean before that event's update. L is the
normalized amplitude (200 to 600, see Normalization), and every detector is
clear while the amplitude estimate is below 256.

============  =========  ====================================  ====================================
Detector      Mean       Sets when                             Stays set while
============  =========  ====================================  ====================================
``locked``    256 bits   lock_level > 32 L (mean above L/8)    lock_level > 16 L (mean above L/16)
lock flag     512 bits   lock_mean > 40 L (mean above 5L/32)   lock_mean > 16 L (mean above L/16)
============  =========  ====================================  ====================================

``locked`` hands the carrier over from the frequency loop, which runs only
while it is clear. The lock flag goes into the record header and nowhere else.
We split them because one detector could not serve both. The flag must not
set on noise, which takes the slow mean and the high threshold, but a
hand-over that waits for them leaves the 0.5 Mb/s loops slipping at low Eb/N0.
With the hand-over on the flag's own mean and thresholds
(``model/src/soqpsk.cpp`` of commit 78e56f6), ``ber --rate 0.5 --ebn0 6,7 --bits 4000000 --skip 8000``
counted 50 and 16 slips before the decoder at 6 and 7 dB. With the faster
hand-over it counted 5 and 1, and the error rate before the decoder fell from
7.8e-3 to 3.1e-3 at 7 dB.

While tracking, the mean of abs(y) - abs(x) is about 0.32 L at 15 dB and
0.18 L at 3 dB (``model/tools/ber.cpp --trace``). On noise alone the 512-bit
mean at the block ends of 13 runs of 460 blocks at 0.5 Mb/s had a standard
deviation of about 0.025 L and peaked at 0.13 L, and 2 of those runs crossed
L / 8, which was the first set threshold of the flag. That is why the flag
sets above 5 L / 32. The 256-bit mean is not tested against noise alone, and
``locked`` may set on noise, which only stops the frequency loop until it
clears. An input of zero decays the amplitude estimate below 256 within about
200 bits and clears both detectors then.

The record header carries the flag at the end of the block. The times below
are those of the model tests (``model/tests/test_soqpsk.cpp``) and are the
limits that verification uses.

=========================================  ==========================================
Event                                      Flag
=========================================  ==========================================
Burst at 15 dB and 20 kHz, from noise      set within 100 blocks (2 at 1.5 Mb/s,
                                           51 at 0.5 Mb/s)
Carrier gone, noise stays                  clear within 1,000 bits plus one block
30 dB fade of 2 ms at 15 dB                clear during the fade, set within
                                           100 blocks after it (3 at 1.5 Mb/s,
                                           7 at 0.5 Mb/s)
Input stops (all samples zero)             clear within 10 blocks
Noise alone, 4,000 blocks per rate         never set
=========================================  ==========================================

The flag can set during pull-in while the frequency is still several kHz
off and clear again a few blocks later, so verification places acquisition at
the first record that begins a run of four records with the flag set. Decoded
bits must equal the transmitted bits from 256 bits after that point
(``doc/waveforms.rst``). The model tests find them exact from there at both
rates, after the burst start and after the fade, and on noise-free carriers
at 420 to 444 LSB, whose amplitude estimate lies across 1,024 (eight seeds
of 100 blocks at each of four levels). The unit testbench checks the RTL's
own records of such a carrier (424 LSB, 48 blocks) against the transmitted
bits in the same way.

Block rules
~~~~~~~~~~~

A descriptor with ``ctx_valid`` clear starts from the acquisition state, and no
load is awaited. With ``ctx_valid`` set the slot starts once ``ld_last`` has
arrived for it. ``ctx_cancel`` turns every slot still waiting for its load into
an acquisition start, and drops a store in progress (the remaining words are
not sent).

Every block yields one output record in the format of ``doc/formats.rst``. A
decision is released at each symbol event once 32 are pending, from the state
with the best metric before that event's compare-select. A block with ``gap``
set releases every pending decision from the best state after its last sample,
oldest first. Its stored context then keeps the loop state (carrier and timing
NCOs and integrators, amplitude, power, lock) and the two decoder bits but has
no pending decisions, zero metrics and survivors, and cleared filter and
discriminator history, so no decision is sent twice after a clock loss. A
block with ``flush`` set releases its decisions in the same way, but its record
has no gap flag. Its stored context is the one a gap would leave, and the
scheduler invalidates it anyway.

Every released decision b(k) passes the differential decoder of
``doc/waveforms.rst`` before it enters the record, u(k) = b(k) xor b(k-2), on
the ring and in the flush alike. The decoder's two previous decisions are
part of the context (word 14), start as zero in the acquisition state, and are
kept through a gap, so the first two bits after a clock loss are decoded
against decisions from before it and may be wrong.

The time of the record's first bit is ``time`` plus 16 s / 5 ticks, rounded
to the nearest tick by the shared finalizer below. The sample index s is that
of the first released bit's pulse centre, a fraction found from the timing NCO
as

``s = m - ((2 a + 5) x 2^31 + B) / rate``, at most 1,023 samples back,

where m is the index of the sample at which the bit was released (the block
length for a gap flush), B the timing NCO phase of that sample and a the number
of symbol events since the bit's own event (32, or the pending count less one
in a flush). The 2.5 bits in the constant are the filter's 1.5-bit output
delay plus the one bit between a bit's pulse centre and its rail peak. s is
negative when the bit's pulse lay in the previous block. ``rate`` is the NCO
step the loop actually runs at, the descriptor's rate plus the timing
integrator at the end of the block, once the record's lock flag is set. With
the descriptor's rate alone a 200 ppm bit-clock offset put every stamp 14 ns
early at 0.5 Mb/s (34.5 bits of 2 us). Before the lock flag the descriptor's
rate is used, because the integrator overshoots by up to 500 ppm while the
loop pulls in. Without noise the
model finds every stamp within 47 ns of the transmitted pulse centre at
1.5 Mb/s and within 40 ns at 0.5 Mb/s, with means of -1.1 and -0.7 ns
(``model/tests/test_block_finalizer.cpp``), so the constant of 2.5 bits holds.
With a 200 ppm offset at 0.5 Mb/s the mean is -2.1 ns.

Reset
~~~~~

``eng_rst`` ends every block in flight. Their records and stores are not sent,
pending descriptors and loads are forgotten, and ``slot_free`` stays low while
the reset is asserted, so no descriptor or load is taken then. A descriptor in
the first clock after the reset is accepted. The scheduler clears its context
valid bits on ``eng_rst`` (``doc/formats.rst``), so those channels restart from
the acquisition state.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/soqpsk/timing.sh`` synthesizes the engine alone with ``synth_ecp5
-nowidelut``, checks the fan-out of the ring controls and places and routes it
out of context on each seed (``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--freq 100 --placer static``). The table gives ``make soqpsk-timing`` (seeds 1
to 4 side by side) at commit e849ca6, on a clean export of 0f0434e, before the
normalization band, and at fa1f12a and 59ebada, before the select copies and
the first area changes. A LUT equivalent counts a CCU2C as two LUTs and a
TRELLIS_DPR16X4 as four.

==================  =============  =============  =============  =============  ===================
Item                59ebada        fa1f12a        0f0434e        e849ca6        Estimate per engine
==================  =============  =============  =============  =============  ===================
LUT4                5,649          4,917          4,055          4,103
CCU2C               877            878            812            836
TRELLIS_DPR16X4     74             108            56             56
LUT equivalents     7,699          7,105          5,903          5,999          5,000 LUTs
LUT sites (COMB)    8,219          7,695          6,363          6,465
Flip-flops          6,877          5,618          5,729          5,765
DP16KD (EBR)        5              5              5              5              6
MULT18X18D          12             12             12             12             12
Fmax, seeds 1 to 4  107.9, 107.6,  106.2, 113.8,  108.6, 110.4,  107.5, 113.1,  100 MHz target
                    101.8, 106.7   104.1, 110.2   110.0, 104.9   112.2, 111.7
==================  =============  =============  =============  =============  ===================

The engine takes 5,999 LUT equivalents, 20% over the estimate. The band of
the normalization shift added 96 of them and 36 flip-flops to 0f0434e.
Counting each LUT toward the first flip-flop it feeds in the netlist of
0f0434e, the ring
write-back with the stage-4 update takes about 2,300 LUT equivalents, the
five loop-gain shifters about 600, the normalization of the filter outputs
and of the frequency error about 470, the shared finalizer about 450, and
the record and store outputs about 220. Of the
write-back, the select that moves the context words costs about 730 (a
synthesis of fa1f12a without its load select was that much smaller) and the
places that hold a wider word during a store another 104. The ring copies of the
state still hold most of the flip-flops. One EBR holds the shadow banks
(512 x 36), one the carrier table and one the two outer tap reads, the last
two read on both ports. The middle tap read has an EBR of its own, and the
fifth EBR holds the record memory (64 x 32). A single tap table with three
read ports went to LUTs instead (about 300 more). The shared tap table and
the record memory carry ``ram_style = "block"``, because yosys maps the small
tap table to logic otherwise.

The select copies (fa58af7) cost 109 LUT4 and 271 flip-flops. The area
changes after them saved the following against fa58af7 (5,758 LUT4, 876
CCU2C, 74 DPR16X4, 7,148 flip-flops):

==============================================  ==========  ==========
Change                                          LUT4        Flip-flops
==============================================  ==========  ==========
Pending descriptors in distributed RAM (34      -371        -613
DPR16X4 more), ctx_valid bits apart
Products in the multipliers' output registers   +3          -363
Empty ring position held without a multiplexer  -241        -39
Last record word aligned serially               -128        +9
48-bit copy groups and the tap register back    0           +68
Context loaded four words per turn              -24         -588
Normalization shift in 4 bits                   -80         -4
==============================================  ==========  ==========

Each row was measured with a separate synthesis of the engine after that
change, in the order given. The taps had gone into the multipliers' input
registers too, but seed 2 then reached only 97.0 MHz on the path from the tap
EBR into a multiplier (3.06 ns of input setup), so they pass a fabric register
again.

The second round went after the slot multiplexers and the captured state.
Each row below is a synthesis of the engine alone (``synth_ecp5 -nowidelut``)
at that commit, starting from fa1f12a (7,105 LUT equivalents, 5,618
flip-flops):

=======  ==================================================  ========  ===========
Commit   Change                                              LUT eq.   Flip-flops
=======  ==================================================  ========  ===========
f84d803  Partial record words in distributed RAM by slot     6,990     5,505
595a447  Finalizer inputs from RAM by bank and slot and      6,834     5,512
         from the ring
571f522  Flush survivor from the ring's own best state       6,763     5,540
5efa547  Store through the ring, captured state removed      6,479     5,500
8927cc5  Loop terms signed and gated in stage 2              6,412     5,497
970ac69  One adder per accumulator                           6,299     5,497
583a24f  One compare per lock detector, shift follows the    6,282     5,485
         amplitude
4c89b20  Bit rate plus integrator summed in stage 2          6,271     5,519
c604aa6  Sample reads from the ring position                 6,185     5,624
b8263a3  Record count and first-bit flag in the ring         6,082     5,644
1611c2c  Timing repairs (below)                              6,080     5,649
99005d4  Second copy of the capture enable                   6,093     5,650
929e428  Last tail shift written with the word               6,125     5,659
bd62c89  Simulation assertions only, not synthesized again   as above  as above
0f0434e  Record memory in the EBR freed by the outer taps    5,903     5,729
=======  ==================================================  ========  ===========

Yosys maps nearly equal logic differently from one change to the next, so
steps below about 20 LUT equivalents are within that spread. Commits 8927cc5
and 583a24f also carry the first-bit rate term (the rate plus the timing
integrator once locked, a 32-bit adder), which is not an area change. The
rows up to 99005d4 use the shared finalizer as it was before 044fe0f, which
adds the first bit's fraction to it (about 70 LUT equivalents). The rows of
929e428 and bd62c89 use the finalizer of 81250f4 (99005d4 gives 6,149 with
it), and the row of 0f0434e and the first table that of e42f44a (bd62c89
gives 6,077 with it).

Gating the frequency term through its gain code (8927cc5) put the lock
decision in front of the shifter, and seeds 1 and 2 of c604aa6 reached only
96.9 and 98.9 MHz. A run of b8263a3 with the gate moved after the shifter
passed, but seeds 3 and 4 reached only 100.1 and 101.6 MHz, on the stage-2
event gate and on an adder between the finalizer's store count and the store
buffer's ready. 1611c2c registers the event and sign in stage 1 and keeps the
buffer's group number (105.5, 108.7, 106.1 and 105.5 MHz on a clean export).
At 929e428 with the finalizer of 81250f4, seeds 1, 2 and 4 reached only 91.3,
98.5 and 99.0 MHz on the finalizer's division compare, which e42f44a replaced
(see the shared finalizer below).
The store buffer costs about 20 clocks per block (see the cycle budget).

0f0434e moves the record memory into an EBR, read a clock ahead of the
finalizer's data address. Its data word reaches ``out_data`` from the EBR's
clock-to-output (about 5 ns) through the finalizer's output select. The
out-of-context run does not time the engine's ports, so that path is left to
the whole-chip run on ``eng_clk``.

Shared block finalizer
----------------------

Both engines close a block with the same module,
``rtl/trellis/block_finalizer.sv``, and the same model piece
(``model/src/block_finalizer.cpp``). The engine first captures the slot's
state, finds the best state and releases the pending decisions of a flush, and
it writes the last partial word of bits into its own record memory. It then
raises ``start`` for one clock with the fields below. The finalizer computes
the first-bit time of ``doc/formats.rst`` with two restoring divisions (15 and
17 steps, each against a divisor register that moves right by one place per
step instead of a shifter), sends the three header words and the data words on the record port,
and steps through the context store. ``done`` is high for one clock after the
last store word (or after ``cancel`` during the store), and the engine frees
the slot in that clock.

========================  =========  =========  ==========================================================
Signal                    Direction  Width      Meaning
========================  =========  =========  ==========================================================
start                     in         1          fields below are valid, finalizer idle
chan                      in         5          channel of the record and the store
count                     in         9          decoded bits in the record
gap, late, locked, first  in         1 each     header flags
time_stamp                in         48         descriptor time of the block
rate                      in         32         timing NCO step of the first-bit rule
have_first                in         1          at least one bit was released
first_index               in         9          block sample index at the first bit's release
first_age                 in         AGE_BITS   symbol events since the first bit's own event
first_timing              in         32         timing NCO phase B at that release
done                      out        1          record sent and store finished or dropped
data_addr                 out        4          record data word wanted (0 to 15)
data_word                 in         32         that word, from the engine's record memory
st_addr                   out        ADDR_BITS  context word wanted, the engine drives ``st_data`` from it
========================  =========  =========  ==========================================================

The record and store handshakes (``out_*``, ``st_*``, ``cancel``) are those of
the engine interface. The parameters set the context length (``CTX_WORDS``),
the address and age widths, and ``TIME_CONSTANT`` (K), which places the first
bit's reference point at P = (4 a + K) x 2^30 timing NCO units before B. The
SOQPSK engine uses K = 10, the 2.5 bits of its formula, and the multi-h engine
K = 3.

The first division gives the distance back in 1/32 samples,
q = min(floor(32 P / rate), 32,767), and the second turns s32 = 32 m - q into
sixteenths of a tick as x = floor((16 s32 - 3) / 10) + 8. The record time is
``time + floor(x / 16)`` and its fraction x mod 16. Since 1.6 s32 is 16 s / 5
in sixteenths and s32 exceeds 32 s by less than one, the time lies within
half a tick of the exact offset and the time with its fraction within 1.3
sixteenths (8 ns). For example, a release at m = 200 with q = 3,000
(93.75 samples back) gives s32 = 3,400 and x = 5,447, so the offset is
340 ticks with fraction 7, and 16 x 340 + 7 - 8 = 5,439 sixteenths against
the exact 5,440 (106.25 x 3.2 ticks). The first header word is presented
36 clocks after ``start``, or 21 when the quotient is clamped.

The first division used to stop at whole samples, and the floor of 16 s / 5
followed. Every stamp then came out 0 to 320 ns late from the first and up to
80 ns early from the second, 110 to 140 ns late on average in the model, and
the ``stamps`` case found 13 packets beyond 167 ns (``doc/scheduler.rst``). The
first five extra steps (d33352c) cost 28 CCU2C, 32 LUT4 and 15 flip-flops in the SOQPSK engine
(synthesis at da9f4ef with the old and the new finalizer: 879 to 907 CCU2C,
4,680 to 4,712 LUT4, 5,490 to 5,505 flip-flops). ``make soqpsk-timing`` at
da9f4ef reached 100.2, 106.7, 109.5 and 111.7 MHz on seeds 1 to 4. The worst
path of seed 1 runs from the record count into the tail shift, outside the
finalizer.

The fraction's four steps (044fe0f) added 11 CCU2C, 70 LUT4 and 9 flip-flops
to the engine. With the finalizer of 81250f4 (engine of a7716a7) seed 3
failed at 95.6 MHz on a path through the division, whose compare drove the
remainder's enables beside the subtractor. Both divisions now share one subtractor and take its borrow as
the quotient bit (e42f44a). ``tb/unit/soqpsk/timing.sh`` at e42f44a reached
103.6, 108.1 and 106.3 MHz on seeds 1 to 3 (813 CCU2C, 4,099 LUT4, 5,659
flip-flops), and every worst path lies in the engine's ring and stages.

In the model, ``BlockFinalizer`` is built with the same K. The engine model
passes every released bit to ``emit(bit, age, sample, timing)`` and builds the
record with ``finish``, and ``first_bit_time`` is the time rule on its own.

Multi-h engine
--------------

The multi-h engine (``rtl/multih/multih_engine.sv``) demodulates the ARTM CPM
of four channels at once, one per slot, with the ports, descriptor and block
rules of the SOQPSK engine. It has two parts. The sample ring takes one channel
sample every two clocks and carries only the loop state of each slot: carrier,
timing and frequency loops, correlators, estimators and counters. The trellis
unit (``rtl/multih/multih_trellis.sv``) runs the add-compare-select step of a
closed symbol once, for one slot at a time, in four clocks, while the ring goes
on with the samples of the next symbol. Path metrics sit in block RAM between
steps and decisions in a distributed-RAM history per slot, so only the working
set of the step in progress is held in registers. The model
(``model/src/multih.cpp``) is the reference the RTL is compared with word for
word, and the detector itself is described in ``doc/waveforms.rst``.

Sample ring
~~~~~~~~~~~

Each slot's loop state (about 500 bits) travels round a ring of four registers
(``p1`` to ``p4``) that moves every second clock, so a slot owns eight clocks
per sample and its next sample enters only after its loop update is written
back. The phase and timing loops therefore close in one sample at any load.
The ring moves on copies of the phase, one for every 64 bits of a stage,
because a single phase net would reach every ring register. The stage
registers of clocks 0 to 6 are written every clock and read only in the clock
after their own, so they need no enable, and no path is timed over more than
one clock. The products of 32 of the 37 multipliers are held in the
multipliers' own output registers (``multih_mult``).

=====  =====  ================================================================
Clock  Ring   Work
=====  =====  ================================================================
0      p1     sample in, carrier and reference tables read, correlators
              shifted by the normalization shift (low 11 bits, sign and fit
              flag kept), discriminator products (2 multipliers), power msb,
              step or skip decision, the slot's trellis results copied
1      p1     tables registered again, correlators saturated to 11 bits, step
              request and index-test decision posted, traceback started, best
              state of the last completed step (or the one kept for a skip
              close) and its direction coefficients, discriminator difference
2      p2     derotation products (4 multipliers), in-phase and quadrature
              products of the four codes at the best state (16 multipliers),
              discriminator difference shifted, lock decision, magnitudes of
              the normalized correlations, power scaled by the normalization
              shift
3      p2     derotated sample, in-phase values (negated in the lower half of
              the phase circle) and quadrature values, correlation magnitudes,
              discriminator error saturated, presence terms
4      p3     matched-filter products (8 multipliers), symbol decision,
              decided quadrature value, timing error, magnitude and presence
              vote, released symbol, lock level, frequency-loop term
              (1 multiplier), loop-gain factors, right side of the presence
              vote (1 multiplier)
5      p3     correlator terms, loop-gain products (4 multipliers), left side
              of the presence vote (1 multiplier), NCO base step, room left to
              the timing-integrator limit, amplitude and power updates
6      p4     correlators, carrier and frequency NCOs, timing integrator and
              its limit, NCO step, amplitude msb, vote and both outcomes of
              the presence update
7      p4     timing NCO and symbol event, normalization shift, presence and
              its flag, counters, state back into ``p1``
=====  =====  ================================================================

A symbol closes in the sample after the timing NCO has wrapped (the event
sample). In that sample the ring needs only the branches leaving the best
state of the last completed step, so it takes no part of the 64 projections of
a full step. The phase error, timing error and amplitude are those of the
model's symbol event. A loop-gain code c still means a factor of 2^(c-1) (0 is
off), but the term is formed on a multiplier as the error times
2^((c-1) mod 16), moved up 16 bits for codes above 16, instead of on a 32-bit
shifter.

A simulation-only assertion marks a slot when its sample enters ``p1`` and
fails if another sample enters before the write-back, or if the write-back
does not come in the eighth clock after entry.

Symbol close and the trellis step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A close is a *step close* if at least three samples of the slot have passed
since its last step close, and a *skip close* otherwise. The ring keeps the
count in ``spacing`` (0 to 3, saturating, set to 1 in the sample after a step
close and to 3 at acquisition).

At a step close the ring takes the best state b and its phase class from the
slot's result registers and the released symbol from its traceback, posts a
step request with the saturated correlations (8 x 11 bits), the symbol's index
and the index-test decision, counts the step (``hunt``, ``pending``) and keeps
b and its class as ``best_used``. At a skip close the loop errors come from
``best_used``, no request is posted and no symbol is released or counted. A
skipped symbol is lost to the decoded stream. At the engine's rates skips do
not happen with the loop gains of this page. At 1.5 Mb/s a symbol spans 4.17
samples, so a close two samples after the previous one needs one timing NCO
step above 2.17 x ``rate``, a correction of more than 1.17 x ``rate``, while the
largest timing error (4,344) with code 18 adds at most 0.55 x ``rate``. Only
larger timing gains or a ``rate`` word above 2^31 cause skips.

The trellis unit serves one request at a time in the order of the slots after
the last one served, and takes a new one at most every four clocks. Requests
are posted in odd clocks, so every grant falls on an even clock. Its timing,
counted from the clock G in which it takes a request:

=========  =============================================================
Clock      Work
=========  =============================================================
G          request taken, port A read of the slot's metrics
G+1        scales of code 0 (x and y times the nine cosine magnitudes)
G+2        working set loaded from the RAM output, projections of code 0
           and the branch of every from-state for both trellises
G+3..G+6   one code per clock for both trellises: 16 from-state sums
           compared with the next-state register and selected
G+7        next states rotated back into natural order (second register)
G+8        first level of the best-state trees of both trellises
G+9        second level, index step and window copy applied, port A write
           (an odd clock), decision word to the slot's history
G+10       results: best state, phase classes, best metrics of both
           trellises
=========  =============================================================

It works code by code rather than state by state. In clock G+3+c every
from-state f adds its own branch for code c, and because the branch depends
only on f, c and the phase class, these 16 sums have fixed wiring. The
candidate from f belongs to next state f - d(c), where the offset d(c) is 6, 2,
-2, -6 for index 4/16 and 8, 3, -2, -7 (class 0) or 7, 2, -3, -8 (class 1) for
index 5/16. The next-state register is rotated by d(c+1) - d(c) (4 or 5
places) between codes, so each from-state always meets its own next state at
a fixed position. A candidate replaces the register entry only when strictly
ahead (``metric_greater``), which gives the lowest code among the maxima, the
same choice as the model. Code 0 loads the register without a comparison. The
rotation back to natural order goes into a second register, which holds the
step's new metrics until G+11 while the next step (granted at G+4 at the
earliest) already uses the next-state register from G+7.

Deadline. A request is written at the end of clock 1 of the close sample
(R + 1, R being clock 0). At most two other slots are ahead of it, and one
more may have been taken in that clock, so it is taken by R + 13 and its
results are written at the end of R + 23. The next step close of the slot
comes three samples later at the earliest, and the ring copies the slot's
results in its clock 0 (R + 24) for use in clock 1. There is no clock to
spare. A simulation-only assertion fails if a step close finds its slot's step
still running. Step closes only three samples apart need a ``rate`` word of
2^32 / 3 or more, which the bench's directed case (channel 6) and some stress
channels have. The ``same-turn`` case makes four slots close in one ring turn
about 50 times at 1.5 Mb/s.

Memories
~~~~~~~~

==================  =========================  =============================================
Memory              Size                       Ports and use
==================  =========================  =============================================
trellis RAM         4 x 576 bits, 16 lanes     Lane n (36 bits) holds context word 18 + n
                    of 36 bits (32 EBR, two    (n < 8) or 35 + n. Port A belongs to the
                    18-bit true dual-port EBR  steps: read at G, written at G+9. Port B
                    per lane)                  takes the loader's lane writes and the
                                               finalizer's row read, whose result the EBR
                                               output holds for the whole store.
context banks       1,024 x 36 (2 EBR)         load port writes, loader reads
decision history    4 x 32 x 34 (distributed)  one per slot, a registered read for the
                                               traceback or the store
record memory       64 x 32 (distributed)      released words of the four slots
pending             4 x 140 (distributed)      descriptors waiting for their start
descriptors
carrier table       1,024 x 18 (2 EBR)         two reads in clock 0
reference table     128 x 72 (2 EBR)           clock 0 read
==================  =========================  =============================================

No RAM word is read and written in one clock, so the trellis RAM and the banks
are declared ``no_rw_check`` and synthesize without read-during-write logic. Port A reads
only in grant clocks (even) and writes only in G+9 (odd). On port B the
finalizer reads a slot only after its last step, and it waits for a clock
without a lane write, because a start may be loading another slot. The
loader writes only a slot that is idle. A bank is read only after its load
has ended, and the next load of that slot goes to the other bank. Without the
attribute yosys finds no mapping for the two-port trellis RAM with
``ram_style = "block"``, and the banks take 84 flip-flops of bypass logic.

Decisions
~~~~~~~~~

Every step writes a decision word into the slot's history: the code taken by
each next state (2 bits each), the step's index and the class of its
from-states. At each step close the slot's traceback releases the code it
traced at the previous step close, then follows 16 words back from the best
state of the last completed step and keeps the oldest code, one word per
clock. A symbol is therefore released 17 steps after its own step close,
counted from the best state of the step before the close. The history read is
registered and addressed a clock ahead, both for the traceback and for the
store, which takes the next store word from the handshake.

Index test
~~~~~~~~~~

The test trellis runs in the same steps on the same correlations under the
other index. At the step close that ends a window of 128 steps the ring
compares the best test metric with the best main metric, both from the last
completed step, in clock 1 and posts the decision with the request. The unit
reads it in G+9 and G+10. If the test trellis is ahead, the index of the next
symbol is not changed (the index steps by one symbol), and the unit takes the
new test metrics and class as the main ones after the step. At every window
end the unit then copies the main trellis into the test trellis. The
decisions always come from the main trellis, so the decisions of one delay
after an index step are unreliable.

Lock flag
~~~~~~~~~

The record's lock flag is the frequency lock and carrier presence together,
taken at the end of the block. Neither looks at the decisions, so a carrier
whose loops have settled at a wrong frequency or timing keeps the flag set
while its bits are wrong (``runs/ber/multih_loops.rst``).

The frequency lock (``locked``) works on the mean discriminator output, which
the modulation leaves at zero. ``lock_level`` follows the discriminator with a
factor of 1/1,024 per sample and 8 fraction bits, starting at 65,536 at an
acquisition start. The lock sets when its magnitude is below 16 x 256 and is
kept while it stays below 96 x 256. It hands the carrier from the frequency
loop to the timing loop, which stays off until then. Noise alone also has a
zero mean, so ``locked`` stays set on noise and cannot serve as the flag by
itself.

Presence asks whether the decided correlation stands out of the noise. At
every symbol event the ring forms, from the normalized correlations n of the
decided code and the power P shifted by the same normalization shift,

``vote = (max(16 (|n_I| + |n_Q|) - 25 P, 0) x (rate >> 15)) > (6 P << 17)``,

which is a ratio of correlation per sample to sample power above
3/8 + 25/16 x rate / 2^32 (1/2 at 0.5 Mb/s, 3/4 at 1.5 Mb/s). A carrier gives a
ratio near 1. Noise alone gives about 0.5 at 1.5 Mb/s and 0.3 at 0.5 Mb/s,
falling with the square root of the samples per symbol, so the bar rises with
the rate. ``presence`` (0 to 256) moves 1/16 of the way to 256 on a vote and to
0 otherwise, rounding down, and ``present`` sets at 160 and clears below 96.
The RTL forms the two sides of the vote on two multipliers as
``16 (|n_I| + |n_Q|) x r`` and ``min(25 P, 65535) x r + 6 P x 2^17``, with
``r = rate >> 15``. That gives the same vote, because a 25 P above 65,535
exceeds any ``16 (|n_I| + |n_Q|)``.
From zero with every vote passing the flag sets after 16 symbols, and from its
top value (241) with every vote failing it clears after 14. An input that
stops leaves zero correlations, so every vote fails.

The times below are those of the model tests (``model/tests/test_multih.cpp``)
and of the bench's ``lock`` case, and are the limits that verification uses.
A block is 81.92 us.

========================================  ==============================================
Event                                     Flag
========================================  ==============================================
Carrier at 6 dB and 10 kHz from           set by block 30 (17 at 1.5 Mb/s, 12 at
acquisition                               0.5 Mb/s) and kept from block 40
Noise alone, 1,000 blocks at 1.5, 1.0,    never set
0.78 and 0.5 Mb/s
70 dB fade of 300 us at 12 dB             clear in every block ending 24 symbols or
                                          more into the fade, set again within 3 blocks
                                          after it (1 at both rates)
Input stops (all samples zero)            clear in the block in which it stops
========================================  ==============================================

Gap and flush
~~~~~~~~~~~~~

A block with ``gap`` or ``flush`` set releases every pending symbol after its
last sample, oldest first, traced back from the best state of the last step.
The finalizer waits until the slot's last step and traceback have ended before
it reads the trellis RAM. The stored context then keeps only the loop state.
Words 0 to 3 (NCOs and integrators) and 14 to 16 (amplitude, power, lock
level) are stored as they are, and so are bits 0 to 2 (event, index, lock)
and 19 to 28 (presence) of word 17. The rest is cleared: words 4 to 13
(correlators and discriminator history), words 18 to 52 (metrics, decision
history, best metrics, best state and ``best_used``), and in word 17 the
pending count (bits 7:3), both phase classes (bits 8 and 9) and the window
count (bits 16:10), with ``spacing`` (bits 18:17) set to 3. The record of a
flush block has the gap flag clear. Its stored context does not matter,
because the scheduler invalidates it.

First-bit time
~~~~~~~~~~~~~~

The shared finalizer is used with K = 3 (``doc/formats.rst``): the record
time is ``time`` plus 16 s / 5 ticks to the nearest tick, with

``s = m - ((4 a + 3) x 2^30 + B) / rate``, at most 1,023 samples back,

where m is the index of the release sample (the block length for a flush), B
the timing NCO phase of that sample and a the number of symbols closed after
the released one (17, or in a flush its place from the newest, plus one if a
symbol event is still due). The engine passes the descriptor's rate, so a
bit-clock offset shifts its stamps as it did the SOQPSK-TG ones, by about
14 ns at 0.5 Mb/s and 200 ppm.

Throughput
~~~~~~~~~~

Symbol closes never stall the ring, because the step runs in the trellis unit.
A slot carries one sample per eight clocks, and four slots 37.5 Msps at
75 MHz. Around each block a slot is idle for the finalizer (last step and
traceback, row read, flush, tail word, two divisions, record words, 128 store
words) and the next start (53 bank reads, the slot's ring position). The
margin is taken from the bench's cycle count, never from the clock rate over
a step length. The ``throughput`` case runs eight channels at 1.5 Mb/s on the
four slots, 64 blocks back to back with every load and store, and divides the
samples by the clocks from the first descriptor to the last record word:

=====================  ======  ================  ==============  ==============
Run                    Blocks  Samples/clock     Msps            Margin
=====================  ======  ================  ==============  ==============
seeds 1 to 8           64      0.4348 to 0.4376  32.61 to 32.82  1.304 to 1.313
seed 1                 32      0.4290            32.18           1.287
steady state, 8 seeds  64      0.4433 to 0.4435  33.25 to 33.26  1.330
=====================  ======  ================  ==============  ==============

These are ``tb_multih --case throughput --seed N`` at fab1ff6. The steady-state
line comes from the spacing of block starts within each slot (2,309 to 2,310
clocks per 256-sample block, against 2,048 for the samples alone), so it
leaves out the first load and the last finalizer.

The shared finalizer's longer divisions (044fe0f) cost about six clocks per
block, so the lowest margin is now 1.304 against the bench's limit of 1.3. At
7622797, before them, the same seeds gave 1.309 to 1.316.

Eight channels need 8 x 3.125 = 25.0 Msps. The bench fails below a margin of
1.3. A 32-block count gives less, because the first load and the last
finalizer weigh twice as much.

Normalization
~~~~~~~~~~~~~

The correlations are shifted right by a per-slot normalization shift before
they are projected, and the presence power by the same shift, so the branch
metrics and the loop errors are on the scale of the level
L = amplitude >> shift. At each symbol event, after the amplitude update, the
shift is kept while L lies in [200, 600]. When L leaves that range the shift
is set again so that L lies in [256, 511]. An estimate that wanders across a
power of two therefore keeps its shift. For example, an estimate between
1,000 and 1,040 keeps shift 1 (L of 500 to 520) or 2 (L of 250 to 260),
whichever it had, where a shift taken from the leading one alone would flip
between 1 and 2 from symbol to symbol and scale every error and branch by two
each time. The shift is stored with the
amplitude in context word 14, so a block boundary does not set it again.

Loop register
~~~~~~~~~~~~~

The loop word has the field layout of the SOQPSK engine, applied per symbol
instead of per bit. The phase error is the quadrature part of the decided
branch (12 bits, on the normalized scale above), the timing error is that
value times the decided symbol (14 bits), and the frequency error is the
discriminator output. The timing terms are held at zero while ``locked`` is
clear, and the timing integrator is held within ``rate / 4096`` at every
symbol. The values used in the simulations are below.

=========  =====  =====  =====  =====  =====  ============
Bit rate   4:0    9:5    14:10  19:15  24:20  loop word
=========  =====  =====  =====  =====  =====  ============
1.5 Mb/s   16     10     18     9      7      0x0074_C950
0.5 Mb/s   16     8      16     5      6      0x0062_C110
=========  =====  =====  =====  =====  =====  ============

Context
~~~~~~~

A context is 128 words, of which 53 are used. The engine stores all 128 (the
unused ones as zero) with ``st_last`` on word 127, and loads words 0 to 52.
The shadow bank holds 128 words per slot and bank. The context size is
unchanged, so the SRAM traffic of the budget (2.36 Gb/s at 16 multi-h and 16
SOQPSK channels) stands.

======  ========  =====================================================
Word    Bits      Content
======  ========  =====================================================
0       31:0      carrier NCO phase, 2^32 = one turn
1       31:0      carrier NCO step per sample (frequency), signed
2       31:0      timing NCO phase, 2^32 = one symbol
3       31:0      timing integrator, signed, added to ``rate``
4-11    23:0      correlators I, Q of symbols -3, -1, +1, +3, signed
12      33:0      previous derotated sample, I in 33:17, Q in 16:0
13      33:0      sample before the previous, same layout
14      23:0      amplitude estimate (mean of abs I + abs Q of the decided
                  correlation)
14      27:24     normalization shift
15      19:0      power estimate (mean of abs I + abs Q of the samples)
16      23:0      lock level: mean discriminator output, signed, 8 fraction
                  bits
17      0         symbol event due at the next sample
17      1         modulation index of the open symbol (0 is 4/16)
17      2         ``locked``
17      7:3       pending symbols (0 to 17)
17      8         phase class: state j is the carrier phase (2 j + class) pi/16
17      9         phase class of the test trellis
17      16:10     steps into the index-test window (0 to 127)
17      18:17     ``spacing``, samples since the last step close (0 to 3)
17      19        ``present``
17      28:20     ``presence`` (0 to 256)
18-25   35:0      path metrics, state 2k+1 in 35:18 and 2k in 17:0, 18 bits
26-42   33:0      decision words, newest first: code of next state n in
                  bits 2n+1:2n, index in 32, class of the from-states in 33
43-50   35:0      path metrics of the test trellis, same layout
51      35:0      best test metric (35:18) and best main metric (17:0) of the
                  last step
52      10:0      best state (3:0), code traced at the last step close
                  (5:4), ``best_used`` state (9:6) and its class (10)
53-127            zero
======  ========  =====================================================

The acquisition state has every word zero except the amplitude (4,096) and
its shift (4), the power (1,024), the lock level (65,536), which keeps the
engine unlocked until the discriminator mean has settled, and ``spacing`` (3).

Block rules
~~~~~~~~~~~

The rules of the SOQPSK engine apply (acquisition start, load, ``ctx_cancel``,
one record per block, engine reset). The loader writes the row lanes of a
loaded context into the trellis RAM through port B as the words come from the
shadow bank. An acquisition start writes the slot's whole row as zero in its
first clearing clock and clears the slot's history, so a channel started from
acquisition never sees the metrics of the slot's previous user. ``eng_rst``
clears the trellis unit's requests, its step pipeline and its hold count
besides the slot states, so no step that was waiting or running at the reset
writes a row after a start has cleared it.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/multih/timing.sh`` synthesizes the engine alone with ``synth_ecp5
-nowidelut`` and places and routes it out of context on each seed
(``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --freq 100 --placer
static``). A LUT equivalent counts a CCU2C as two LUTs and a TRELLIS_DPR16X4
as four.

==================  =================  =================  =================  =================  ==========
Item                73ca32b            d3915f7            fab1ff6            27e2216            Estimate
==================  =================  =================  =================  =================  ==========
LUT4                11,913             11,794             11,754             11,773
CCU2C               2,702              2,712              2,714              2,722
TRELLIS_DPR16X4     218                218                218                218
LUT equivalents     18,189             18,090             18,054             18,089             7,500 LUTs
LUT sites (COMB)    19,953             19,864             19,824             19,855
Flip-flops          9,677              9,458              9,468              9,501
DP16KD (EBR)        38                 38                 38                 38                 10
MULT18X18D          37                 37                 37                 37                 16
Fmax, seeds 1 to 4  81.9, 89.6, 93.0,  78.0, 77.8, 82.6,  95.7, 98.7, 87.6,  93.0, 93.0, 97.4,  100 MHz
                    77.9 MHz           81.0 MHz           90.0 MHz           92.5 MHz
==================  =================  =================  =================  =================  ==========

The fab1ff6 engine is that of ff61d9c. At 73ca32b the trellis unit's controls
had four registered copies each, which d3915f7 takes out again because area
comes first and no critical path ran through them. From d3915f7 to ff61d9c
the trellis grant is registered a clock ahead, which takes the path from the
grant to the port A address of 32 EBRs (12.8 ns on seed 1) off the list, and
the symbol decision selects its 64 bits with one winner bit per code instead
of a two-bit index. No seed reaches 100 MHz, so ``make multih-timing`` fails.
On every seed the worst path now runs from the in-phase values through the
symbol decision to the selected values (``c3_in_phase`` to ``c4_raw``,
``c4_quadrature`` or ``c4_timing_error``, 10.1 to 11.4 ns, of which 6.5 to
7.8 ns routing). The path cannot take another clock, because the ring uses
all eight clocks of a sample. It is mostly routing, so it needs fewer decided
bits in clock 4 or a closer placement. At 3e53a32 the engine reached 63.9 to
71.6 MHz on the same four seeds.

27e2216 keeps the normalization shift in 4 bits (see Normalization). The same
commands at 83f31f4, the engine before it, gave 18,100 LUT equivalents, 19,866
LUT sites and 87.1, 94.2, 93.8 and 85.7 MHz, so the spread between runs of
one engine is larger than the change. At 27e2216 the worst path of seeds 1
and 3 is the one above, that of seed 2 runs from the ring phase to the reset
of the record count, and that of seed 4 from the ring state to the normalized
correlators of clock 0.

The engine is more than twice its estimate of 7,500 LUTs. Nothing is cut or
padded to meet the estimate. Synthesized alone at 73ca32b, the trellis unit takes 7,385
LUT equivalents and 2,982 flip-flops (with its control copies), most of them in the two 16-state
trellises (sums, compare-select, rotation back, index-step choice and
best-state trees), and each traceback 250 and 56. In the ring, the four
copies of the slot state and the capture and unpacking of a slot state for
the store and the start take most of the remaining flip-flops and a large
share of the LUTs. Moving the slot state into distributed RAM would trade
those flip-flops for about one LUT equivalent per bit and read port, which
the device is shorter of, so it was not done.

The steps below were each measured with a separate synthesis of the engine
after the change.

=================================================  ======  =====  =======  ======  ======  ===  ====
Commit and change                                  LUT4    CCU2C  DPR16X4  LUT-eq  FF      EBR  MULT
=================================================  ======  =====  =======  ======  ======  ===  ====
3e53a32, engine as rebuilt                         13,066  2,482  184      18,766  11,831  22   30
e15a271, presence, first pipelining                13,344  2,630  184      19,340  12,631  22   31
c1687ee, pending descriptors in distributed RAM    12,837  2,629  218      18,967  12,103  22   31
3769895, two-port trellis RAM, bank no_rw_check    12,238  2,627  218      18,364  10,862  38   31
e68a928, presence power scaled once                12,128  2,627  218      18,254  10,831  38   31
1375cc3, loop gains on multipliers                 11,836  2,623  218      17,954  10,928  38   36
a0372d4, add, compare and select in one clock      11,791  2,623  218      17,909  10,353  38   36
a8ccebd, ring splits, narrowed normalization       11,775  2,635  218      17,917  10,268  38   36
9856d8a, products in the multipliers' registers    11,821  2,635  218      17,963  9,466   38   36
7ceed24, flush codes without path registers        11,779  2,635  218      17,921  9,331   38   36
bc18803, timing steps, stage registers unenabled   11,724  2,702  218      18,000  9,443   38   37
73ca32b, trellis control copies                    11,913  2,702  218      18,189  9,677   38   37
d3915f7, trellis control copies taken out          11,794  2,712  218      18,090  9,458   38   37
ff61d9c, registered grant, one-hot decision        11,754  2,714  218      18,054  9,468   38   37
27e2216, normalization shift kept, 4 bits          11,773  2,722  218      18,089  9,501   38   37
=================================================  ======  =====  =======  ======  ======  ===  ====

The timing steps between 7ceed24 and bc18803 are the lane-write, result,
discriminator, integrator-limit, presence-vote and normalization changes of
those commits, measured together.
