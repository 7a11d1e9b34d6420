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
              the neighbour term to add to the previous bit's off-rail
              value, Gardner timing error, tap lookup, first compares of the
              best-state search, shift and gate of each stage-2 gain term,
              saturation flags of the frequency error
2             Derotated sample, rail saturation, off-rail value with its
              neighbour term, loop-gain shifts of the phase and timing
              errors (zero without an event, a negative phase term
              complemented), frequency error, both lock decisions, shift and
              gate of the frequency term, metric steps, best state, bit rate
              plus timing integrator
3             Filter products (6 multipliers), discriminator product for the
              next sample (2 multipliers), both registered in the cells,
              amplitude update, branch metrics and compare-select decisions,
              next carrier phase, frequency and timing NCO steps
4             Accumulators, power, both lock means, metric and survivor
              selects, frequency and timing integrators, NCO updates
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
that modulo comparison allows. The branch sums are formed in stage 3, and
so are the compare-select decisions, from the metric step of each state pair
(stage 2) and twice the ISI term, because the two candidates of a state
differ by exactly that. Stage 4 then only selects. The best-state search for
the release takes two compares in stage 1 and one in stage 2.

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

Several values are formed a stage before the one that uses them, to keep
decoding off the loop paths. They come from state that the slot's ring
position carries unchanged from stage to stage, or from decisions of the same
sample, so none of them lengthens the one-sample feedback:

=============================  ========  ================================================
Value                          Formed    Stands for
=============================  ========  ================================================
shift and gate of a gain term  stage 1   gain code less one, and nonzero code with an
                                         event (timing integral: nonzero code alone)
frequency error saturation     stage 1   the discriminator, shifted by 2 + 2 k, fits in
flags (16)                               12 bits, for every power shift k
frequency term shift and gate  stage 2   gain code less one, and a valid sample with a
                                         nonzero code whose lock decision (new at an
                                         event, held otherwise) is clear
neighbour addend and carry     stage 1   zero, or plus or minus twice the neighbour
                                         term, by the rail signs of the two bits
compare-select decisions       stage 3   ``metric_greater`` of the two candidates
flush survivor index           capture   pending count less one
=============================  ========  ================================================

Each has a simulation-only assertion against what it stands for in the stage
that uses it, so the unit testbench and the top-level Verilator build stop at
the first clock where one differs. The unit testbench's channel 3 ends with
four blocks of noise alone and must lose its lock there, because only a slot
that unlocks tells the held lock decision of the frequency gate from the new
compare.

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
of symbol events since the bit's own event (32, or in a flush the pending count
less one, plus one when the block's last sample wrapped the NCO). The 2.5 bits
in the constant are the filter's 1.5-bit output delay plus the one bit between
a bit's pulse centre and its rail peak. s is negative when the bit's pulse lay
in the previous block. ``rate`` is the NCO
step the loop actually runs at, the descriptor's rate plus the timing
integrator at the end of the block, once the record's lock flag is set. With
the descriptor's rate alone a 200 ppm bit-clock offset put every stamp 14 ns
early at 0.5 Mb/s (34.5 bits of 2 us). Before the lock flag the descriptor's
rate is used, because the integrator overshoots by up to 500 ppm while the
loop pulls in. Without noise the
model finds every stamp within 47 ns of the transmitted pulse centre at
1.5 Mb/s and within 40 ns at 0.5 Mb/s, with means of -1.1 and -0.7 ns
(``model/tests/test_block_finalizer.cpp``), so the constant of 2.5 bits holds.
With a 200 ppm offset at 0.5 Mb/s the mean is -3.8 ns and the worst 53 ns
at e6f2f94. The same test cuts a gap block of one sample after each of 59
blocks of a 1.5 Mb/s burst. In 29 of them the NCO wraps in that sample
without a symbol event, so the flush releases the record's first bit, and
every stamp of the 59, flushed or released, lies within 47 ns. The same cuts
of an ARTM CPM burst through the correlative multi-h class, whose flush
already counted such a wrap, give 14 that wrap and every stamp within 47 ns
too (d263f9c).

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

Later changes were timed at 1a1d7f2 and at e5071cb, which counts a wrap in
the block's last sample in a flushed age. Synthesis gives 5,949 and 5,989
LUT equivalents (4,085 and 4,121 LUT4, 820 and 822 CCU2C) and 5,740 and 5,741
flip-flops. Seeds 1 to 4 reach 108.74, 102.77, 111.46 and 116.17 MHz at
1a1d7f2 and 108.47, 112.85, 103.54 and 108.80 MHz at e5071cb. The worst path
of most seeds at e5071cb is the stage-3 frequency step, from the valid copy
through the gain code, the lock gate and the frequency adder. Two other forms
of the same age moved the mean of eight seeds down by up to 4.5 MHz
(``runs/soqpsk-flush-age-01``).

The values formed a stage early (table above) took the decoding off that
path and off the four that limited the seeds after it: the flush bit's
index, the frequency error's saturation, the compare-select into the ring and
the stage-1 middle sample. At 55445d2 seeds 1 to 4 reach 116.05, 118.41,
121.48 and 125.14 MHz and seeds 5 to 8 119.30, 124.32, 124.86 and
118.47 MHz, with 6,004 LUT equivalents (4,102 LUT4, 839 CCU2C) and 5,834
flip-flops. The worst path of every seed is now the stage-2 phase term, from
the neighbour addend through the middle-sample adder and the gain shift
(``runs/soqpsk-timing-01``).


The engine takes 5,999 LUT equivalents at e849ca6, 20% over the estimate. The band of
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
K = 1.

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

The clamp test is the first trial of the same subtractor. While the finalizer
is idle the divisor is loaded with rate x 2^15, so a first trial without a
borrow (a zero rate included) clamps the quotient, and the trial that
follows starts from rate x 2^14 as before. The finalizer then needs no 47-bit
compare and no copy of the rate (d480d21). The SOQPSK engine alone
(``synth_ecp5 -nowidelut``) went from 4,093 LUT4, 836 CCU2C and 5,771
flip-flops at 9be63b6 to 4,085, 820 and 5,740 (5,989 to 5,949 LUT
equivalents), and the five engines of the top each carry the change.
``tb/unit/soqpsk/timing.sh`` with seeds 1 and 2 gave 108.7 and 102.8 MHz
(9be63b6: 104.8 and 109.2 MHz). The worst path of seed 2 runs from the store
buffer's group number through the store count into ``st_data``, the path
described above, and not through the division.

In the model, ``BlockFinalizer`` is built with the same K. The engine model
passes every released bit to ``emit(bit, age, sample, timing)`` and builds the
record with ``finish``, and ``first_bit_time`` is the time rule on its own.

Multi-h engine
--------------

The multi-h engine (``rtl/multih_correlative/multih_correlative_engine.sv``)
demodulates the ARTM CPM of four channels at once, one per slot, with the
ports, descriptor and block rules of the SOQPSK engine. Its detector is the
64-state correlative trellis of ``MultihCorrelativeDemodulator``
(``model/src/multih_correlative.cpp``), with a 16-state differential trellis
that acquires without the carrier phase. The class is the reference that the
engine is compared with word for word in its bench, and through the chain
model in every top-level case. ``doc/waveforms.rst`` describes the detector,
its acquisition, its lock flag and its loss, and
``doc/multih_correlative.rst`` the engine's plan, its parts clock by clock,
their benches and the runs that sized them.

=================  ==============================================  ========================================
Part               Work                                            Files
=================  ==============================================  ========================================
sample ring        loop state of the four slots, one sample per    ``multih_correlative_ring*.sv``
                   slot every eight clocks: derotation, 32
                   correlator products, discriminator, power,
                   envelope
close module       loop errors, gains, timing search and lock      ``multih_correlative_close.sv``
                   rules at each symbol close, from the slot's
                   last completed trellis step
trellis unit       one step per close for one slot at a time: the  ``multih_correlative_trellis.sv``,
                   64-state main trellis or the 16-state           ``_trellis_front.sv``,
                   differential trellis of the acquisition         ``_trellis_grant.sv``
block control      pending descriptors, context banks, loader,     ``multih_correlative_engine.sv``,
                   store buffer, record memory and the shared      ``rtl/trellis/block_finalizer.sv``
                   finalizer (K = 1)
=================  ==============================================  ========================================

A slot's next sample enters the ring only after its loop update has been
written back, so the phase and timing loops close in one sample at any load.
A close that finds its slot's last step still queued or running holds the
slot's sample for one ring turn, and those held turns are what the
throughput count below measures.

Loop register
~~~~~~~~~~~~~

The multi-h loop word keeps the five gain codes of the SOQPSK layout and adds
two acquisition fields. Bits 24:20 set the discriminator loop of the
acquisition, bits 29:25 the differential frequency loop, and bits 31:30 the
scale s less one, which stretches the acquisition schedule by s. The words of
the simulations are those of ``multih_correlative_loop()`` in the model, one
per rate band, and ``model/tools/multih_loop_words.cpp`` prints them as case
lines:

==============  =====  =====  =====  =====  =====  =====  =====  ============
Bit rate        4:0    9:5    14:10  19:15  24:20  29:25  31:30  loop word
==============  =====  =====  =====  =====  =====  =====  =====  ============
below 0.75      16     4      12     2      8      14     0      0x1C81_3090
0.75 to 1.0     16     4      12     2      9      15     1      0x5E91_3090
1.0 to 1.25     16     6      12     3      9      15     1      0x5E91_B0D0
from 1.25       16     6      12     3      10     16     2      0xA0A1_B0D0
==============  =====  =====  =====  =====  =====  =====  =====  ============

The rates are in Mb/s, and a band includes its lower edge.

The timing integrator is held within +/- ``rate`` / 512 with a clean carrier,
as in the SOQPSK engine, within +/- ``rate`` / 4,096 with a noisy one (noise
class of ``doc/waveforms.rst``), and at zero while the slot is not locked. A
very noisy carrier holds it at that zero in lock. The timing loop starts 64
symbols after the hand-over, or a clean carrier's as soon as its lock passes
the quality test of the lock flag. After the hand-over a clean carrier's
timing codes (bits 14:10 and 19:15) rise by 6 for 768 symbols and by 3 for the
next 768, as its phase codes rise by 4 and 2, so that the loop holds a
bit-clock error of 1,000 ppm. ``doc/waveforms.rst`` (Bit-clock error)
derives the steps and gives what the model meets.

Context
~~~~~~~

A context is the 128-word layout of ``MultihCorrelativeState::pack()``, and
every word is used. The engine loads and stores all 128, with ``st_last`` on
word 127, so the SRAM traffic of the budget stands. Which part of the engine
holds each word is given in ``doc/multih_correlative.rst`` (Context), and the
lock flag's words in ``doc/waveforms.rst`` (Lock flag).

Lock flag
~~~~~~~~~

The record's lock flag is set when the main trellis runs, a carrier is
present and the decisions pass the quality test, all taken at the end of the
block, and when the hand-over was at least 19 symbols before the block began.
``doc/waveforms.rst`` (Lock flag) gives the rules. The limits below are those
of the model test (``model/tests/test_multih_correlative.cpp``), and the
engine's bench compares every record flag with the class's. A block is
81.92 us. At 6 dB the class misses the first row, because its acquisition
mostly hands over wrong there and the flag of a very noisy carrier waits
for a lock that 6 dB does not reach (``doc/waveforms.rst``, Lock flag).

========================================  ==============================================
Event                                     Flag
========================================  ==============================================
Carrier at 6 dB and 10 kHz from           set by block 30 and kept from block 40
acquisition
Noise alone, 1,000 blocks at 1.5, 1.0,    never set
0.78 and 0.5 Mb/s
70 dB fade of 300 us at 12 dB             clear in every block ending 24 symbols or
                                          more into the fade, set again within 3 blocks
                                          after it
Input stops (all samples zero)            clear in the block in which it stops
========================================  ==============================================

Block rules
~~~~~~~~~~~

The rules of the SOQPSK engine apply (acquisition start, load,
``ctx_cancel``, one record per block, engine reset). A block with ``gap`` or
``flush`` set releases its pending decisions from the best state after its
last sample and stores the loop state, and the record of a flush block has
the gap flag clear. The record's first-bit time comes from the shared
finalizer with K = 1. A differential close takes its loop error from the
slot's last completed step and applies it at the slot's next differential
close only when that close confirms it, and releases its decision from the
last completed step's survivor, as the class does, so the engine knows every
loop error and decision when a close begins (``doc/multih_correlative.rst``,
Model rules).

Throughput
~~~~~~~~~~

The bench's ``throughput`` case runs eight channels at 1.5 Mb/s on the four
slots, 64 blocks back to back with every load and store, and divides the
samples by the clocks from the first descriptor to the last record word. It
gives a margin of 1.345, 1.342 and 1.339 on seeds 1 to 3 at 5dc9ba4, against
the requirement of 1.3, and the case fails below 1.3. The start and the block
end move a slot's trellis words through the unit's transfers, so the unit is
never stopped for them, and the close posts its step in clock 0 and takes a
step that ends in clock 1, so few close samples are held while the slot's
last step is still running. ``doc/multih_correlative.rst`` (Cycle count)
gives the count behind the figure and the earlier ones. In the top-level
cases no block is late at full load (16 multi-h and 16 SOQPSK-TG channels at
1.5 Mb/s, ``doc/verification.rst``).

Resources and timing
~~~~~~~~~~~~~~~~~~~~

In the whole-design synthesis at e33a3cf (``.ci/run``, ``scripts/unit_area.py``)
each engine takes 22,364 to 22,378 LUT equivalents, 16,165 to 16,166
flip-flops, 40 EBR and 44 multipliers, against the 12,000 LUT equivalents, 46
EBR and 44 multipliers that the device leaves each engine and the
requirements' estimate of 7,500 LUTs. The trellis unit alone is 10,387 of
them (6303cfc). Timed alone (``make multih-correlative-engine-timing``, seeds
1 to 4) the engine reaches 96.45, 94.16, 96.13 and 98.65 MHz at e33a3cf
against 100 MHz.
``doc/multih_correlative.rst`` (Size) gives the parts and the runs.
