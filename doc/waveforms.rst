Waveforms
=========

The receiver demodulates the two waveforms of Telemetry Standards, IRIG
Standard 106, Chapter 2 (Transmitter and Receiver Systems, section Telemetry
Transmitter Systems, Modulation) with the spectral characteristics of its
Appendix 2-A (Frequency Considerations for Telemetry): SOQPSK-TG and the ARTM
multi-h CPM. This page is the specification we share with the transmitter
group. The transmit model of both is ``model/src/modulators.cpp``, and every
test signal of the project comes from it.

SOQPSK-TG
---------

SOQPSK-TG is ternary CPM with modulation index 1/2 and one symbol per bit. Bit
k maps to a(k) = +1 for a one and -1 for a zero, and the precoder gives the
ternary symbol

alpha(k) = (-1)^(k+1) a(k-1) (a(k) - a(k-2)) / 2,

with the two bits before the first taken as ones. The transmitted phase is
pi Sum alpha(i) q(t - i T), where q is the integral of the TG frequency pulse
(rho = 0.70, B = 1.25, T1 = 1.5, T2 = 0.5), eight bits long and scaled so that
q ends at 1/2. Bit k's pulse is centred at its pin time.

The precoder makes the signal look like shaped OQPSK. Half a bit after bit
k's pulse centre the phase is a multiple of pi/2 set by the last two bits:
rotated by pi/4, the in-phase rail carries the even bits and the quadrature
rail the odd bits, each for two bit periods centred one bit after the bit's
own pulse centre. The receiver therefore sees the bits themselves on the rails,
with the rail order and polarity unknown.

Differential code
-----------------

The bits that the precoder receives are not the data bits. Both ends apply a
differential code on each rail, so that the data survive the receiver's
unknown carrier phase. The transmitter codes data bit u(k) as

a(k) = u(k) xor a(k-2),

with a(-1) = a(-2) = 1 (the same two ones that the precoder assumes), and
sends a(k) through the precoder above. The receiver decodes its decisions
b(k) as

u(k) = b(k) xor b(k-2).

A coherent receiver locks at one of four carrier phases, a quarter turn
apart. Each quarter turn exchanges the roles of the two rails and inverts one
of them, and a half turn inverts both. Because bits k and k-2 always share a
rail, an inverted rail inverts both terms of the xor and leaves u(k)
unchanged. The rail exchange does not move any bit in time, since bit k is
decided at its own pulse centre whichever rail it is called, so it only
decides which rail is inverted and is harmless too. For example, at a quarter
turn the receiver may decide b = (a(0), not a(1), a(2), not a(3), ...), and
every u(k) from k = 2 comes out right.

Each decision error on the detector's side gives two decoded errors (at k and
k+2), which costs about 0.6 dB at 1e-3 and 0.4 dB at 1e-5 (see Loss below).
The multi-h waveform is not coded.

The receiver's decoder keeps its two previous decisions in the channel
context. They start as zero at an acquisition start (a descriptor with
``ctx_valid`` clear) and are kept through a gap block, so after an ADC clock
loss the first two bits are decoded against decisions from before the loss and
may be wrong. A flush does not clear them either, but the context after a
flush is never loaded again.

Decoded bits are not required to be right before acquisition. We place
acquisition at the start of the first output record that begins a run of four
records with the lock flag set (``doc/engines.rst``). From 256 bits after that
point the decoded bits must equal the transmitted data bits for as long as
the flag stays set, apart from the ordinary bit errors of the channel. The 256
bits cover the 32-bit decision delay, the two bits of the decoder and the
settling of the phase loop after the frequency loop hands over.

ARTM multi-h CPM
----------------

The ARTM CPM is quaternary CPM with a raised-cosine frequency pulse three
symbols long (3RC) and two modulation indices, 4/16 and 5/16, used in turn, the
first symbol with 4/16. Each symbol carries two bits, the first the more
significant, mapped 11 to +3, 10 to +1, 01 to -1 and 00 to -3. An odd last bit
is padded with a zero. The symbol rate is half the bit rate.

Rates and channel conditions
----------------------------

Both waveforms run at 0.5 to 1.5 Mb/s in one 3.125 MHz channel, so the engines
see 2.08 to 6.25 channel samples per bit. The loops are specified for the
following conditions.

===========================  ==================================================
Condition                    Figure
===========================  ==================================================
Carrier offset               up to +/-100 kHz from the channel centre
Doppler ramp                 up to 20 kHz/s
Fade                         30 dB for 2 ms, with 0.1 ms edges
Bit rate error               up to 1,000 ppm
===========================  ==================================================

With the loop words of ``doc/engines.rst`` the SOQPSK model locked within
100 blocks (8.2 ms) at 100 kHz with a 20 kHz/s ramp at both 0.5 and 1.5 Mb/s,
without noise, made no decision error from lock to the fade, and was locked
and error free again 50 blocks after the fade (``model/tests/test_soqpsk.cpp``).
These are single noise-free runs. At 10 dB a bit rate error of 1,000 ppm left
the BER after acquisition at 6.9e-5 (1.5 Mb/s) and 8.5e-5 (0.5 Mb/s), about
1 million bits each, against 6.2e-5 and 8.0e-5 without it
(``model/tools/ber.cpp --ppm 1000 --skip 8000``, with the loop words before
the rate bands).

Acquisition is counted in bits from the burst's first bit to the start of
the record that begins a run of four records with the lock flag set (see
Differential code above). In 520 bursts per rate at 45 dB, out of noise, with
offsets up to 100 kHz and ramps of 20 kHz/s, the longest acquisitions took
2,921 bits at 1.5 Mb/s, 4,359 at 1.0 Mb/s and 6,350 at 0.5 Mb/s, and two
bursts at 0.5 Mb/s did not acquire within 7,000 bits. About a sixth of the
bursts at 1.5 Mb/s and three fifths at 0.5 Mb/s took more than 1,500 bits
(``doc/engines.rst``, Acquisition).

Proposed acquisition allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a proposal and not yet part of the specification. The top-level
cases allow 1,500 bits, which the loops cannot meet at every offset and
amplitude. We propose that the specification state an acquisition allowance
of 5,500 bits from 0.75 Mb/s and 7,000 bits below (3.7 ms at 1.5 Mb/s,
5.5 ms at 1.0 Mb/s, 14 ms at 0.5 Mb/s) for carriers at 45 dB with offsets up
to 100 kHz and ramps up to 20 kHz/s, counted as above. It covers every burst
that acquired with the band words with at least 10% to spare, but two bursts
in 520 at 0.5 Mb/s did not acquire at all, so the allowance should be
stated together with the share of bursts that must meet it. For offsets up
to 30 kHz the cases' 1,500 bits held in 95% of the bursts at 1.5 Mb/s, 85%
at 1.0 Mb/s and 62% at 0.5 Mb/s. ``model/tests/test_soqpsk.cpp`` checks the
proposed allowance on 12 bursts per rate (30 kHz and both signs of 100 kHz,
four seeds each). A lock-driven gear shift would allow a tighter figure.

SOQPSK detector
---------------

We detect SOQPSK-TG with the principal pulse of its PAM representation, as an
OQPSK-like signal with intersymbol interference on each rail. The pulse was
measured as the cross-correlation of the transmitted waveform with its rail
bits. It is real and symmetric, reaches zero about two bits either side, and
the matched filter keeps the part within 1.5 bits (0.01 dB less than the whole
pulse). The filter runs on the channel samples directly. Each sample is
weighted by the pulse value at its distance from the three nearest pulse
centres, read from a 96-entry table indexed by the timing NCO, so one filter
serves every bit rate.

At the filter output a bit's own rail has the amplitude A, the same rail two
bits away leaks 0.12 A, and the other rail, midway between its own bits, holds
0.62 A times the sum of its two neighbours. The detector is a 4-state trellis
whose state is the last two bits. Its branch metric is
a(k) y(k) - a(k) a(k-2) (3/32) A, where y is the rail value and A its running
mean, so each rail is a 2-state Viterbi recursion and the two rails are
interleaved. Decisions are released from the best state 32 bits late.

Carrier phase comes from the other rail at each decision, cleared of its
expected value 0.62 A (a(k-1) + a(k+1)), and bit timing from a Gardner
detector on the same samples. A frequency discriminator on consecutive
derotated samples pulls the carrier in while the lock detector is off.

The engine decides the precoder's input bits as they appear on the rails, so
its decisions have the four-fold ambiguity of an OQPSK receiver, and the
differential decoder above removes it. The BER tool compares the decoded bits
with the data bits directly and counts the decisions before the decoder
separately, against the coded bits in all four rail polarities.

Loss
----

The reference is a full-state maximum-likelihood sequence detector in double
precision (``SoqpskReference`` in the model). It has 2,048 states (four phase
states times the nine previous bits, of which 512 are reachable), uses the
exact TG phase pulse at four samples per bit, and has perfect synchronization
and a 48-bit decision delay. It decides the coded bits, so its figures are
set against the engine's decisions before the differential decoder. The
figures below come from ``runs/ber/ber.txt`` (white noise over the whole
channel, 4 to 8 million bits per point, commit 1b7a416), and a figure marked
e is extrapolated past 11 dB. A second draw at e849ca6, with the band on the
normalization shift of ``doc/engines.rst``, came within 0.03 dB of every
figure (``runs/normalization-01``).

==========================================  =======  =======  ==========
Detector                                    1e-3     1e-4     1e-5
==========================================  =======  =======  ==========
Full-state reference, Eb/N0                 7.21 dB  8.96 dB  10.21 dB
Engine model, ideal synchronization         +0.37    +0.42    +0.55
Engine model with its loops, 1.5 Mb/s       +0.72    +0.77    +0.76
Engine model with its loops, 0.5 Mb/s       +0.92    +0.88    +0.98 e
Decoded bits, ideal synchronization         +0.98    +0.87    +0.94 e
Decoded bits with the loops, 1.5 Mb/s       +1.31    +1.20    +1.11 e
Decoded bits with the loops, 0.5 Mb/s       +1.48    +1.30    +1.37 e
==========================================  =======  =======  ==========

The detector itself (4 states, truncated pulse, integer arithmetic) loses about
0.4 dB at 1e-3 and 1e-4. Its 1e-5 figure rests on a reference with only 8
errors at 11 dB and is uncertain by about 0.1 dB. The loops add about 0.3 dB
at 1.5 Mb/s and 0.5 dB at 0.5 Mb/s, where cycle slips appear below 8 dB. The
loop gains of the simulations favour acquisition at 100 kHz, and narrower
gains after lock would recover part of that loss. With a 100 kHz offset and a
20 kHz/s ramp the BER after acquisition stays within 0.05 dB of these figures
at 8 and 10 dB. The loop rows were run with the words from before the rate
bands of ``doc/engines.rst``. The band words reach 1e-5 up to 0.07 dB later
(``runs/ber/soqpsk_loop_words.txt``).

Multi-h CPM detector
--------------------

We detect the ARTM CPM on a trellis of 64 states, each a carrier phase and
the previous symbol. The model is ``MultihCorrelativeDemodulator``
(``model/src/multih_correlative.cpp``), and the multi-h engines of the top
run it (``doc/engines.rst``). The earlier 16-state detector on the centre
third of the pulse (``MultihDemodulator``) loses 2.7 dB and more with its
loops, and no unit of the design runs it now (see The earlier detector
below).

Symbol n is closed at its own pulse centre, so its interval runs from the
pulse centre of symbol n-1 to that of symbol n, half a symbol earlier than in
the earlier detector. Only a(n-1) and a(n) move the phase there: the 3RC pulse of
a(n-1) goes from q = 0.25 to 0.486 and that of a(n) from 0.014 to 0.25, while
symbol n-2 has less than 0.014 left and symbol n+1 has used less than 0.014
(at most 0.085 rad). We correlate the derotated samples with one reference
per pair of symbol values,

exp(j 2 pi (h(n-1) a(n-1) q(t + 1) + h(n) a(n) q(t))),

with t from 0.5 to 1.5 symbols after the pulse start of symbol n and q the
3RC phase pulse counted from its start. A pair and its negative have
conjugate references, so the table holds 8 references per index and 64
timing bins (pattern 4 (code(n) - 2) + code(n-1) for a(n) = +1 and +3), and
each sample takes 32 real products for the 16 correlations.

The state (theta, c) holds theta, the phase of all symbols up to n-2, and c,
the code of a(n-1). As in the engine, theta is a multiple of pi/16 on one
class of 16 of the 32 values at a time. The branch of a(n) leads to
(theta + pi h(n-1) a(n-1), a(n)), and its metric is Re(z exp(-j theta)), where
z is the pair's correlation normalized to a level of 256 to 511 and
projected on 16 directions with six-bit cosines (256 projections per symbol).
Metrics are 16-bit and wrap. Every state is reached from every other in three
symbols, so the spread stays below 3 x 2 x 1,448 = 8,688, inside the 32,767
that modulo comparison allows. A survivor holds 10 symbols and the newest is
the state's own c, so a state fits one 36-bit word and decisions leave 11
symbols late. The step takes 256 sums and 64 four-way choices per symbol, for
example the 16 destinations of one a(n) in each of the four sample turns.

The loops take their errors from the best state of the last completed step.
Its newest symbol has seen only the start of its pulse, and a decision that
weak takes up a phase offset instead of reporting it, so the error of the
newest branch has no slope at 10 dB. At each close we therefore hold the
quadratures Im(z exp(-j theta)) of the four branches leaving the best state,
and use one of them at the next close when the new best state came through
that branch. The held quadrature is the phase error, and the timing error is
it times (c(n-2) + c(n-1) - 3), the sign and size of the interval's mean
frequency. The errors are 12 and 14 bits.

Acquisition
~~~~~~~~~~~

The main trellis and its phase loop need the frequency within a few hundred
hertz, the timing within a tenth of a symbol and the right index sequence. A
frequency loop that does not know the symbols cannot get that close, because
each symbol turns the phase by pi h a, 1.97 rad rms, and an average over N
symbols is off by about 1.97 / sqrt(N) rad per symbol (10 kHz at 1.5 Mb/s for
N = 500). Acquisition therefore runs a second trellis that decides the symbols
without the carrier phase, and takes the frequency and timing from its
decisions.

The differential trellis has 16 states, the codes of a(n-1) and a(n), and
runs on the same 16 pair correlations. Its branch from state (a(n-2), a(n-1))
to (a(n-1), a(n)) is

Re(z(n) y(n-1)* exp(-j pi h(n-2) a(n-2))),

where z(n) is the correlation of the pair (a(n-1), a(n)) and y(n-1) that of
(a(n-2), a(n-1)) at the last close. The carrier phase cancels in the product.
Both are scaled to a level of 256 by a reciprocal of the amplitude (a 16-entry
table on its four bits below the leading one), so the loop gains do not step
with the amplitude. The reciprocal multiplies z as the main trellis
normalizes it to 11 bits, and the product is shifted down by five and
saturated to 10 bits. y keeps 9 bits of the last close's scaled values. Metrics are 16-bit and wrap.
Every state is reached from every other in two symbols and a branch is at
most 4,072, so the spread stays below 2 x 2 x 4,072 = 16,288. Survivors hold
10 symbols, and decisions leave 11 symbols late as in the main trellis.

The quadrature of the same product is the phase turned in one symbol, which
is the frequency error without the data's phase walk. As in the main trellis,
the quadratures of the four pairs that continue the best state of the last
completed step are held, and the next close picks the one that its own last
best state came through. That pick rests on a symbol that has seen only half
of its pulse, so the picked error waits one more close and is applied only
when the best state then confirms both symbols. The kept error, its code
difference and the confirmation sit in bits 33:18 of context word 112. Its product with 32 (a(n) - a(n-2)) is the timing error. Noise-free
and at the right timing, the applied error at 0.5 Mb/s is +16, +28, +32, +17
and +3 at 2, 4, 6, 8 and 10 kHz, so it is linear to about 0.15 rad a symbol
and gone at 0.25 rad, where the trellis decides a sequence whose phase path
takes up the rotation. At a wrong timing or index a wrong sequence still fits
the phase path, and the error keeps a tenth of its slope or less.

A search sets the timing and the index first. It tries twelve timings a sixth
of a symbol apart, which span two symbols and so cover both index sequences.
Each window leaves out its first symbols while the trellis settles and then
sums q^2 / 16 over the held quadratures q, a close that the best path does
not confirm counting as q = 128, and takes off the window mean
(sum q)^2 / (16 N). The timing with the least spread wins. The timing NCO
advances a sixth of a symbol after every window, so after the twelfth it is
back where it began and walks on to the winner one sixth per symbol. For
example, if window 7 wins, the timing walks 8 sixths and ends 7/6 symbol
after its start, which is one symbol (the other index sequence) and a sixth.

The schedule counts symbols from the start of the acquisition, every
acquisition length times the scale s of loop word bits 31:30, so a clean
carrier is handed to the main trellis after 240 s symbols, 11.7 blocks
(0.96 ms) at every rate. Noise is judged once, at the search start, from the
envelope spread (see Lock flag below). Above 1/16 of the mean the carrier is
noisy, and above 0.31 of the mean, once the spread is multiplied by the
square root of s, it is very noisy (below about 11 dB). A noisy carrier gets
longer search windows and a last stretch at a lower differential gain, and is
handed over after 720 s symbols (35.2 blocks), a very noisy one after 528 s
(25.8 blocks), so that a carrier at 6 dB can still show its flag by block 30.
The periods of the wider phase loop after the hand-over are not scaled.

=======================  ===================  ===================  ==========================  ===============================
Clean                    Noisy                Very noisy           Frequency                   Timing and decisions
=======================  ===================  ===================  ==========================  ===============================
0 to 32 s                0 to 32 s            0 to 32 s            discriminator loop,         free running, zeros released
                                                                   code + 2
32 s to 48 s             32 s to 48 s         32 s to 48 s         discriminator loop          free running, zeros released
48 s to 192 s            48 s to 624 s        48 s to 432 s        discriminator loop,         search (windows of 12 s, 48 s
                                                                   differential loop           and 32 s, about the first
                                                                                               third left out)
192 s to 240 s           624 s to 672 s       432 s to 480 s       differential loop,          walk to the winner, then
                                                                   code + 1                    differential (proportional,
                                                                                               code + 2 when clean)
                         672 s to 720 s       480 s to 528 s       differential loop,          differential (proportional)
                                                                   code - 1
hand-over H = 240 s      H = 720 s            H = 528 s            phase loop, codes + 4       main trellis, its timing loop
to H + 768                                                                                     from H + 64, or when clean
                                                                                               from the first passed quality
                                                                                               test (codes + 6)
H + 768 to H + 1,536                                               phase loop, codes + 2       main trellis and timing loop
                                                                                               (codes + 3 when clean)
after H + 1,536                                                    phase loop                  main trellis and timing loop
=======================  ===================  ===================  ==========================  ===============================

The discriminator loop is that of the engine, with its output scaled by the
square of a reciprocal of the power, so its gain does not step with the
amplitude either. The same scaled output is averaged with a factor of 1/1,024
per sample (``offset_level``, 8 fraction bits), and the search does not start
while its magnitude is 64 or more, about 60 kHz at 0.5 Mb/s, or 16 or more
when the envelope spread shows noise. The discriminator loop then stays at
code + 2. A burst at 100 kHz and 0.5 Mb/s therefore waits
for the discriminator loop instead of failing a first lock and restarting,
and it locks at block 19 instead of 42. At the hand-over the main trellis
starts from equal metrics and the bit count goes on without a break.

A ground station usually enables a channel before the aircraft's carrier
comes up, so the acquisition often starts on noise. It then judges the
noise class on the noise, spends its search there or hands over to a lock on
noise, while the discriminator loop lets the frequency word wander (from
-66 to +32 kHz within 1.2 ms in one burst of the lock checks). A carrier
that arrives then
would lock late or falsely, so its arrival starts the acquisition over. The
class keeps a floor, which is the envelope at the end of the fast settle
(32 s symbols) and then follows the envelope by 1/1024 a symbol, rising by at
least one LSB a symbol. From the close after the one that sets it, an
envelope above four times the floor drops the lock as the drift test does, in
acquisition and in lock, and sets the frequency word to zero, so the new
acquisition starts like a fresh one. Once the noise was judged very noisy, an
envelope above 1.5 times the floor does the same during acquisition if its
spread has fallen below three quarters of the very noisy bar. The first test
catches carriers from about 18, 20 and 22 dB Eb/N0 at 1.5, 1.0 and 0.5 Mb/s
within a few symbols, and the second most of the carriers from 14 dB up that
the first misses. A 6 dB
carrier lifts the envelope only 1.3 to 1.7 times, keeps a very noisy spread
and so keeps the acquisition that is running, which is what it needs,
because its 25.8-block schedule leaves no room for a second start within
block 30. A fade of 300 us lowers the floor by less than a fifth, so a lock
survives it, while a carrier that returns after several milliseconds is
acquired again. A context whose floor is zero (a start in lock) is not
tested until it acquires.

The lock checks run noise alone for 0.3 or 1.2 ms ahead of a carrier at
30 dB or 6 dB, within 10 kHz, and count the flag limits of ``doc/engines.rst``
from the block in which the carrier arrives. A burst also fails on a flagged
record before the carrier, on a wrong bit under the flag at 30 dB, and on a
flagged record with more than a third of its bits wrong at 6 dB. At 7bd033a
the 30 dB bursts fail 11 of 480, all at 0.5 Mb/s. Before the presence vote
took the power's bias into account (3ffd417) they failed 19, ten of which had
flagged the noise ahead of the carrier. At 5ea8804 the 6 dB bursts fail
all 480, 467 of them without a flag and 4 on a false lock under the flag
(see Lock flag).
Carriers of 14 and 20 dB after
1.2 ms of noise used to show a false lock under the flag in most bursts and
now flag after the noisy schedule, at a median of block 37 to 40 after the
carrier. Of the lock checks' 960 such bursts, 31 still show a false lock,
all at 0.5 and 1.0 Mb/s (``runs/multih-correlative-arrival-01``,
``runs/multih-correlative-flag-02``).

The discriminator loop cannot hand over a frequency close enough for the
main trellis by itself. Over N symbols the data's phase walk leaves it
1.97 / sqrt(N) rad per symbol off, which is 7.8 kHz rms at 0.5 Mb/s after
100 symbols. The differential loop does the rest. It runs at twice its gain
after the search, because a residual of a few hundred hertz at the hand-over
lets the main trellis lock falsely, with its decisions absorbing one phase
state every few symbols.

The search in turn needs the frequency close while the right timing is
tried, because beyond about 0.2 rad a symbol the right timing confirms fewer
closes than the wrong ones. Started 40 symbols into a clean acquisition with
a set frequency error, 10, 15, 38, 72 and 100 of 320 starts at 0.5 Mb/s
acquire late at 0, 4, 6, 8 and 10 kHz. At 1.0 Mb/s, whose windows hold twice
the closes, 1 of 320 is late up to 20 kHz. The discriminator loop is
unbiased and linear (2.85 of its scaled output a kilohertz), and in its 48
symbols it leaves 65% of the offset, as a first-order loop of its gain
should, with 4.7 kHz rms about that at 0.5 Mb/s from the phase walk. A plain
mean over the same symbols would be 11 kHz rms off, so the slow pull is the
better guess, but neither is close enough, and a longer one would need more
than the 13 blocks of a clean acquisition. So at 0.5 Mb/s 18 of the model
test's 80 clean starts within 10 kHz and 39 of the lock checks' 320 pick a
wrong timing and acquire only after a restart. At 1.0 Mb/s 3 of the 80 did,
all one data sequence whose walk takes the loop 25 to 37 kHz off
(``runs/multih-correlative-acquisition-03``, which lists what was tried).

The restart therefore goes straight back to the search with the frequency
word of the failed lock. That word is usually closer than a new pass of the
discriminator loop would leave it, because the differential loop has steered
it for 48 symbols after the search. The three 1.0 Mb/s starts then acquire
in time. At 0.5 Mb/s a restarted burst whose second search succeeds acquires
at block 25 to 28 instead of 28 to 31. The second search still fails about
as often as before, because the word drifts during it, and such a burst
acquires at block 38 to 40 after a third. Of the 168 noise-free 0.5 Mb/s
bursts of the transmitted lock check that restart over 96 seeds, 136 acquire
by block 30 (132 before) and 8 not within 44 blocks (26 before). Two of the
model test's late 0.5 Mb/s bursts (seeds 9024 and 9035) are among those that
need a third search (``runs/multih-correlative-acquisition-04``).

The differential timing error steers a clean carrier at four times the
proportional gain after the search. The main trellis holds the timing until
its own timing loop starts, so the first flagged records carry the hand-over
timing error into their first-bit stamps. A noisy carrier keeps the loop
word's gain, because the higher gain let a 14 dB burst lock falsely.

After the hand-over a very noisy carrier (noise class 2) holds its timing
integrator, and only the proportional path steers the timing. Below about
11 dB the decisions that set the timing error's slope are often wrong, and a
wrong decision tends to follow the noise, so the error is biased. At 6 dB and
1.5 Mb/s with the timing right, the mean held quadrature of a confirmed close
is +6 at slope 1 and +35 at slope 3 (and the same with the sign of a negative
slope), so the product keeps a mean of +6 to +10 while the restoring slope
falls to about a third of its noise-free value. The integrator winds that
bias up, and a right lock drifts a quarter symbol within 50 blocks and then
slips. The integrator keeps the value it had at the hand-over, so a very
noisy carrier does not track a bit-clock offset with it. At 6 dB that makes
little difference, because the integrator did not hold an offset there
either. Of the three right locks at 1.5 Mb/s in the trace tool's bursts, two
slip at 10 and 30 ppm with the integrator held or running, and at 100 ppm
all three slip held and two running.

The loop words of the simulations are below. Bits 24:20 set the
discriminator loop and bits 29:25 the differential frequency loop.

=========  =====  =====  =====  =====  =====  =====  =====  ============
Bit rate   4:0    9:5    14:10  19:15  24:20  29:25  31:30  loop word
=========  =====  =====  =====  =====  =====  =====  =====  ============
1.5 Mb/s   16     6      12     3      10     16     2      0xA0A1_B0D0
1.0 Mb/s   16     6      12     3      9      15     1      0x5E91_B0D0
0.5 Mb/s   16     4      12     2      8      14     0      0x1C81_3090
=========  =====  =====  =====  =====  =====  =====  =====  ============

Bit-clock error
~~~~~~~~~~~~~~~

A transmitter's bit clock may be off by up to 1,000 ppm, and only the main
trellis's timing integrator can hold that. With a clean carrier it is held
within rate / 512 (about 2,000 ppm), as in the SOQPSK engine, with a noisy
one within rate / 4,096 (244 ppm), and a very noisy one holds it at the zero
it has at the hand-over (above). A noisy carrier keeps the narrow loop below,
which cannot hold a large error anyway, and with the wider limit noise walked
its integrator so far that the 0.5 Mb/s acquisition runs of
``runs/ber/multih_detector_acquisition.txt`` made 21,758 bit errors at 14 dB
instead of none. The integrator is held at zero outside the lock, so every
acquisition starts from the nominal rate. A dropped lock has steered the
integrator from wrong decisions, and when it was kept, the next search started
up to 2,000 ppm off. Nothing charges the integrator before the hand-over,
because the differential timing error is too noisy for it. In a trial that
charged it from that error, the model test's 14 dB bursts ended with a bit
error ratio near 0.5.

The main trellis's timing error has little gain. In a noise-free run at
1.5 Mb/s and 1,000 ppm it averaged about 400 per symbol of timing offset up to
0.15 symbol, so at the loop word's code of 12 the loop takes out about
2 x 10^-4 of the offset a symbol, and with its integral code the loop is
damped at only about 0.06. With those codes a 200 ppm carrier charged its
integrator in about 2,000 symbols, and its timing was 0.13 symbol off
meanwhile. So after the hand-over a clean carrier's two timing codes rise by 6
until H + 768 and by 3 until H + 1,536, as its phase codes rise by 4 and 2.
Raising both codes by d multiplies the loop's bandwidth by 2^d and its
damping by 2^(d / 2), which gives about 0.5 in the wide stretch. There the
integrator of a 1,000 ppm carrier reaches the error 50 to 160 symbols after
the timing loop starts and overshoots it by about a fifth. At code 18 the
largest timing step is 3 x 2,047 x 2^17, 0.19 symbol, which keeps two closes
of a slot apart (``doc/multih_correlative.rst``, Known gaps of the plan). A
noisy carrier keeps its codes, because at 6 dB the wider loop left one more
of the model test's 16 bursts at 1.5 Mb/s on a false lock. So a noisy
carrier holds no more than 244 ppm.

The model test runs 16 noise-free bursts per row within 10 kHz, from random
starts, each with an error drawn from the band with a random sign, for 44
blocks. It requires the flag by block 30 and kept from block 40, no wrong bit
under the flag from 256 bits after acquisition, and every first-bit stamp from
acquisition within 167 ns. The figures are those of ef26b72, and the
1.5 Mb/s rows those of 1994a10:

==========  ==============  ============  ===========  ==============
Bit rate    Error, ppm      Flag limits   Wrong bits   Worst stamp
==========  ==============  ============  ===========  ==============
0.5 Mb/s    200 to 500      14 of 16      0            119 ns, 2 not
                                                       placed
0.5 Mb/s    500 to 1,000    16 of 16      0            213 ns
1.0 Mb/s    200 to 500      16 of 16      0            108 ns
1.0 Mb/s    500 to 1,000    16 of 16      0            148 ns
1.5 Mb/s    200 to 500      16 of 16      0            95 ns
1.5 Mb/s    500 to 1,000    16 of 16      0            133 ns
==========  ==============  ============  ===========  ==============

A clean carrier's timing loop starts when its lock first passes the quality
test (Lock flag below), mostly 24 to 40 closes after the hand-over, but not
before the first decisions that a flagged record may hold (19 symbols after
it). The timing therefore moves by about 30 times the rate error before the
loop acts (0.03 symbol, 120 ns at 0.5 Mb/s and 1,000 ppm) instead of 64
times. The integrator starts at zero, and with the wide codes
the timing comes within 0.01 symbol by about 180 symbols after the hand-over.
A lock that has not passed the test is held still until H + 64, so a wrong
lock fails the test and restarts as it did with the fixed hold. Starting every
clean lock 19 symbols after the hand-over met more stamps, but it also steered
wrong locks. In one of 1,000 noise-free bursts at 0.5 Mb/s without a
bit-clock error the loop ran a lock that was 0.11 symbol off to 1,336 ppm, and
the lock kept its flag over 156 wrong bits, where the held lock had restarted.
A noisy carrier keeps the start at H + 64.

At 0.5 Mb/s some stamps of the first flagged records still miss 167 ns from
about 300 ppm. The flag is decided at the block end, so the first flagged
record can begin up to a block (20 symbols) before the test passed, and the
stamps there scatter by up to about 105 ns without a bit-clock error. In the
model test one burst at +765 ppm stamps its first flagged record 213 ns off.
Over 300 more bursts from 500 to 1,000 ppm 48 have a stamp past 167 ns,
against 222 with the fixed hold (``runs/multih-timing-ppm-03``). Two of them
hand over 0.06 and 0.14 symbol off, pass the test only 36 and 76 symbols after
the hand-over and stamp their first records 368 and 677 ns off, as they did
with the hold. The differential loop's steps cannot seed the integrator
either. They are sparse and carry the walk's leftover offset, and over the
last 40 symbols before the hand-over their sum came to 0.6 to 7 times the
drift in noise-free bursts at 0.5 Mb/s.

At 1.5 Mb/s the search spans 432 symbols without a timing loop, so at 1,000
ppm its walk lands up to 0.43 symbol off. From about a quarter symbol the
differential loop walks away from the timing instead of pulling it in. At
-748 ppm the walk lands 0.23 symbol off and the timing is 0.52 off at the
hand-over, and the bursts at -748 and -960 ppm never acquire. Windows of 12
symbols with only the last of three sweeps picking the timing bound that
drift, and every 1.5 Mb/s burst of the model test then acquired, but nine
20 dB carriers of the lock checks' between check locked falsely under the
flag and four noise-free ones at 9 to 10 kHz acquired late, so the search
keeps its windows (``runs/multih-acquisition-ppm-02``). A refinement that
tried the five timings around the pick after every search handed every clean
1.5 Mb/s carrier over 60 symbols later, and four top-level cases failed more
checks on their first blocks (``runs/multih-timing-ppm-04``).

So since 1994a10 a clean carrier at scale 3 or 4 first checks its landing.
From 12 closes after the search end, when the walk is done, to the end of
that window (24 closes at 1.5 Mb/s) it counts the differential closes that
the next pick does not confirm. Over 1,000 noise-free bursts the first 18
closes after the walk left three or fewer unconfirmed in 458 of 492 landings
within 0.1 symbol and four or more in 222 of 243 landings 0.2 symbol or more
off (``runs/multih-timing-ppm-04``). With six or more the carrier
walks two sixths back and tries the five timings from two sixths before to
two sixths after the one the loop left, in windows of half the search's (18
closes at 1.5 Mb/s) that count every close, then walks to the best of them
and goes on from the check's end. Such a carrier hands over 108 symbols
later. A carrier that passes keeps its schedule and decisions, so of the
top-level cases only six refine any slot in the chain model. The refinement
spans 90 symbols, so the
drift left at its end is at most 0.09 symbol at 1,000 ppm. Over the
refinement the differential frequency loop runs at half the search's gain.
At the search's gain the windows at wrong timings pushed the frequency away.
In ``clock_loss_long`` channel 0, without a bit-clock error, it was 8 kHz
off at the check's end and 17 to 29 kHz off over the five windows, and from
there the differential loop walked the timing 0.4 symbol off again, so the
lock was wrong and the channel never set its flag in its burst. Held still,
the frequency stayed where the check's loops had taken it. In one burst of
the lock checks (1.5 Mb/s, +2.3 kHz, 200 LSB) that was 29 kHz off, no
window decided, and the lock flagged a record with 4 wrong bits. With half
the gain both flag in time without a wrong bit. The model test's 1.5 Mb/s bursts at 500 to
1,000 ppm then all meet the flag limits, with their worst stamp at 133 ns.
In ``multih_ppm`` channel 18 (+1,000 ppm) flags from record 15 and channel
15 (-840 ppm) from record 27 with the class of 1994a10, and both from record
15 with the class of 8e6e745 merged in. Channel 15's first search picks a timing 0.27
symbol off with the frequency 4 to 7 kHz off, the check's 24 closes of
differential loop take the frequency 23 kHz off, where no window of the
refinement decides, and the wrong lock restarts. Its second search lands
0.07 symbol off and passes the check (``runs/multih-timing-ppm-05``).

Two bursts that lock wrongly first (0.5 Mb/s at +356 and -482 ppm) flag only
in blocks 37 and 38, because the restart resumes at the search and the second
search takes longer with a bit-clock error (not traced). A third, at 1.5 Mb/s
and +777 ppm, meets the flag limits since 1994a10 (not traced).
The 1.0 Mb/s burst at -954 ppm flags from block 25, as its wrong lock now
restarts sooner (Lock flag below).

At the top level each of the two multi-h channels that never set their flag
locks wrongly after its first search. In ``multih_ppm`` the 0.5 Mb/s channel
at -250 ppm and +5.5 kHz starts its search at -4.1 kHz, and each restart
keeps the word of a wrong lock (-4.9, -8.0 and +1.0 kHz). Its searches start
9.6, 10.5, 13.5 and 4.5 kHz off, the first three lock wrongly and the fourth
does not end within the 49 blocks. Before the
restart kept the word, each restart drew the frequency anew from the
discriminator loop. In ``sram_load`` the noisy 1.5 Mb/s channel 28 restarts
at its carrier's arrival and locked wrongly at -9.2 kHz in block 15, while
the right locks of the case's other 1.5 Mb/s channels settle between -0.4 and
-2.1 kHz, and its restart left too little of the 25-block burst for a second
search. Since 1994a10 its check of the landing fails, the refinement moves
its timing, and it flags from record 17 (``runs/multih-timing-ppm-05``).
Why the first search picked wrongly was not traced.

Lock flag
~~~~~~~~~

The record's lock flag is set when the main trellis runs (``locked``), a
carrier is present and the decisions pass a quality test, all taken at the end
of the block, and when the hand-over was at least 19 symbols before the
block began. The last condition keeps the zeros and first decisions that the
main trellis releases in the 11 symbols after the hand-over out of every
flagged record. It never shows a wrong lock on a clean carrier and never sets
on noise alone. A right lock keeps it through noise down to about 7 dB. At
6 dB a false lock cannot be told from a right one, and the flag is set only
late, in three right locks of the model test's 32 bursts (blocks 38 to 44,
see the end of this section).

Presence is the engine's rule on other units. At every symbol event the
decided correlation (``|z_I| + |z_Q|`` of the decided pair) votes for a carrier
when

``16 (|z_I| + |z_Q|) x (rate >> 15) > (P + 16) x (6 x 2^17 + 24 x (rate >> 15))``,

with P the sample power, which is a ratio of correlation per sample to sample
power above 3/8 + 3/2 x rate / 2^32 (1/2 at 0.5 Mb/s, 3/4 at 1.5 Mb/s). Noise
alone gives a median ratio of 0.27 at 0.5 Mb/s and 0.47 at 1.5 Mb/s, and a
carrier at 6 dB 0.70 and 0.87. The 16 is there because P follows
``|I| + |Q|`` in steps of 1/32 that truncate, which leaves it about 15.5
below the mean at every level. At a loud level that is a few percent, but
with noise of 16 LSB rms a rail P reads 10 against a mean of 25, and without
the 16 such noise passed the vote in most symbols and set the flag in about
two thirds of its blocks at 1.0 and 1.5 Mb/s. With it, the mean of
``presence`` on noise of 2 to 50 LSB rms a rail stays below 40 at every rate. ``presence`` (0 to 256) moves 1/16 of the way
to 256 on a vote and to 0 otherwise, and ``present`` sets at 160 and clears
below 96. Without a carrier the phase and timing loops coast, so a fade leaves
the lock and the loops where they were.

Quality looks at the closes that the best path does not confirm (the held
branch of the last close is not the one that the new best state came
through). ``miss`` (0 to 256) moves 1/32 of the way to 256 on such a close and
to 0 otherwise, and starts at 32 at the hand-over. A clean carrier locked
right confirms all but 0.1% of its closes, and one locked at a wrong timing,
index or frequency misses 20 to 30%. Noise raises the misses of a right lock
too (4% at 14 dB, 50% at 6 dB), so the bar rises with the noise, measured by
the spread of the envelope. Once a symbol, at the event sample, the octagon
magnitude max(a, 181 (a + b) / 256) of the derotated sample (a and b the
larger and smaller magnitude of I and Q, within 4% of the true one) is
averaged into ``envelope`` and its absolute deviation from that mean into
``spread``, each with a factor of 1/16 (1/4 for the first 32 s symbols). The
spread is 0.008 of the mean on a clean carrier whether it is locked right or
wrong, 0.15 to 0.25 at 14 dB and 0.33 to 0.41 at 6 dB (1.5 and 0.5 Mb/s). The
test passes when

``miss x envelope <= 12 x envelope + 768 x max(spread - envelope / 32, 0)``,

and holds with 32 in place of 12, so the flag sets on the first and clears
when the second fails. While a carrier is present, ``poor`` counts a symbol
that fails the second test up and one that passes it down, and it is cleared
without a carrier. Once it reaches 64 s, the next symbol
drops the lock, with no loop steps of its own, because the test of a symbol
needs its own envelope and decision, which the engine has only after that
symbol's loop steps. It keeps the frequency word and runs as the symbol
before the timing search (48 s - 1), so the search starts again at once from
the frequency that the failed lock was steering. The flag
bits are kept through a gap block. Lock is also dropped, as before, when the mean
discriminator output exceeds 240.

The count goes down rather than to zero because a wrong lock's miss share
wanders about the bar. In the chain model of ``multih_clean`` the 0.5 Mb/s
channel locks 1.2 kHz off after its first search, with its miss between 28
and 70, and two dips below 32 of two to four symbols each used to clear a
run of about 60. It restarted at lock count 405 and acquired 8 bits past
block 30. Counted down, it restarts at 313 and sets its flag in block 26. A
right lock of a clean carrier has its miss near zero within about 100
symbols, so its count stays at zero. Over the lock checks at 1c2fb25
(``runs/ber/multih_correlative_checks.txt``) the transmitted check fails the
same 39 of 960 bursts, all at 0.5 Mb/s and all by a late first search, 13 of
them acquiring at block 38 or later instead of 15. The arrival check's 30 dB
bursts fail 12 of 480 instead of 7, all at 0.5 Mb/s, because the earlier
restart moves the second search against the data. In one of them (seed 56,
-10 kHz, 1.2 ms of noise ahead) the restart comes 5 symbols sooner, and the
second search then picks a wrong timing where it had picked the right one.

A very noisy carrier (noise class 2) must also pass a slow test, and so must
any carrier whose spread reads very noisy at the close (the noise judgment's
bar of 0.31 on the spread times the square root of s). At 6 dB a right lock
leaves about 40% of its closes unconfirmed and a false one 45 to 52%, so the
bar above passes both. ``slow_miss`` follows the same
unconfirmed closes with a factor of 1/512 while the loops steer (tracking
and a carrier present), in units of 1/256 with 8 fraction bits, and is set
to 116 at every close outside the main trellis, so it starts there at the
hand-over. The flag then sets only with ``slow_miss`` at 100 or below and
clears above 108. A right lock meets that from about 7 dB (it confirms 65%
of its closes at 7 dB and 1.5 Mb/s, 74% at 8 dB), but it gets the flag later
than the fast test alone would give it. In the trace tool's bursts
(``model/tools/multih_low_snr_trace.cpp``) a right lock handed over in
block 25 got the flag in blocks 28 to 29 instead of 27 to 28 at 10 dB and
1.5 Mb/s, in blocks 32 and 36 at 8 dB, and in blocks 33 to 37 instead of 27
at 10 and 12 dB and 0.5 Mb/s. The restart still follows the fast test
alone, because a slow test of a right lock at 6 dB would fail for hundreds
of closes. The present spread matters where the class was judged on noise
alone. A channel enabled 1.2 ms before a 6 dB carrier judged that noise as
noisy, not very noisy, and the carrier's false lock kept the flag, which the
spread of the carrier itself now refuses. The slow miss is kept in bits 33:18 of context word
113 and through a gap block.

For example, a clean carrier handed over at a residual of 900 Hz at 0.5 Mb/s
keeps ``miss`` between 50 and 80, fails the test, has no flag and restarts
in the symbol after its 64th failed test. The same lock at 12 dB has a
spread of about 0.3 and a bar near 0.7, so a right lock there keeps its
flag, and a wrong one can keep it too (``runs/ber/multih_correlative_acquisition.rst``).

At 6 dB the acquisition mostly hands over wrong. In the model test's 6 dB
bursts (seeds 9300 to 9315, 10 kHz) the main trellis takes over within 0.08
symbol and 2.1 kHz of the carrier in 4 of 16 bursts at 1.5 Mb/s and 2 of 16
at 0.5 Mb/s. The others hand over up to 0.47 symbol off, up to 19 kHz off,
or both. During the search the frequency word wanders up to 38 kHz from the
carrier, but that is not the main cause. With both frequency loops open and
the carrier exactly on frequency, the least residual picks the window
nearest the carrier's timing in only 37 of 184 searches at 1.5 Mb/s and 28
of 185 at 0.5 Mb/s (119 of 173 and 70 of 159 at 10 dB), where chance gives
1 in 12. At 6 dB the differential trellis confirms about 57% of its closes
at the right timing and 53 to 55% at a wrong one, so a window's residual is
mostly noise. Windows of 128 s, 5.6 times the closes and 75 blocks of
search, still pick the nearest window in under half the searches, and the
block 30 limit leaves room for windows of 37 to 39 s at most
(``runs/multih-correlative-flag-03``). A right lock keeps 8 to 13% wrong
bits at 1.5 Mb/s over blocks 45 to 99, and a false one 20 to 33%. At
0.5 Mb/s a hand-over 1 to 2 kHz off keeps that offset under the main
trellis to block 99, its decisions taking up the rotation, with 11 to 22%
wrong bits.

No other statistic of a window picks the right timing at 6 dB either. We
measured a dozen in the same open-loop search, among them the growth and
margin of the differential metrics, the agreement of its survivors, the pair
products and energies, the timing error and a coherent trellis fed with the
class's correlations. The best is the coherent trellis's count of
confirmations, which picks the nearest window in 44 of 200 searches at 0.5
Mb/s and 59 at 1.5 Mb/s, where nine in ten would take about eight to 26
times the closes. Each window sees its own noise, and that is what a right
search at 6 dB has to avoid. With all twelve timings on the same samples the
coherent metric growth picks the nearest one in 86 to 91 of 100 bursts after
128 closes (2 to 6 blocks) with the frequency exact and in 71 to 88 at 1 kHz
off. That takes about twelve times the ring's correlator products and 672 to
1,150 context words a channel during the search, which the engine does not
have. The frequency would have to be searched as well, because the
discriminator averaged over 384 symbols (the whole search at 0.5 Mb/s) is
still 9 to 14 kHz rms off at 6 dB and 4 to 13 kHz without noise, from the
data's phase walk (``runs/multih-correlative-flag-04``).

Without the slow test the flag was set in the 6 dB locks by block 28, and 28
of the 32 bursts had flagged records with more than a third of their bits
wrong. No statistic that we traced tells them apart, over blocks 30 to 99
of the same bursts. At 1.5 Mb/s a right lock confirms 53 to 62% of its
closes and a false one 48 to 55%, and at 0.5 Mb/s 54 to 59% against 49 to
56%. The decided branch's projection over its magnitude is 0.81 to 0.85
against 0.77 to 0.82, the rms quadrature over the projection 0.53 to 0.61
against 0.57 to 0.70, and the decided branch leads the next one by 48 to 54
against 51 to 59 (more in a false lock). A one-symbol differential decision
agrees with the main trellis in 83 to 87% of the closes in both. The slow
test therefore keeps the flag off every false lock of the model test's 6 dB
bursts, and 4 of the lock checks' 480 arrival bursts at 6 dB flag a false
lock (5 records over a third wrong, against 9 bursts and 89 records while
the slow test followed the noise class alone). The 6 dB limits of
``doc/engines.rst`` are missed until the acquisition hands over right there
(``tests/known_failures.txt``, ``runs/multih-correlative-flag-02``,
``runs/multih-correlative-flag-03``).

Between 8 and 12 dB the acquisition also locks falsely in many bursts, and
the slow test lets part of those locks keep the flag. The lock checks'
``noisy`` rows start carriers of 8, 10 and 12 dB with a random phase and
timing at five offsets within 10 kHz (16 seeds, 70 blocks). Of the 80
bursts of each rate and level, 62 to 69 lock falsely at 8 dB, 26 to 54 at
10 dB and 6 to 32 at 12 dB (over 15% wrong bits from block 45), and 125 of
the 720 keep a false lock under the flag, from 3 at 1.5 Mb/s and 8 dB to 27
at 0.5 Mb/s and 12 dB. At the end of the burst the slow miss of a false lock
lies at 84 to 124 and that of a right one at 14 to 86, so the bar of 100
lies inside the false locks' range. A bar of 90 (98 to hold) leaves 40 such
bursts, but right locks at 0.5 and 1.0 Mb/s then get the flag later, because
the slow miss starts at 116 and settles over 512 closes (25 blocks at
0.5 Mb/s), and five more runs of the 12 dB fade check miss their flag in
blocks 40 to 60 (``runs/multih-correlative-flag-03``).

The flag is carried in context word 126 (``presence`` 8:0, ``present`` 9,
``miss`` 18:10, ``good`` 19, ``poor`` 29:20, ``noise`` 31:30) and word 127
(``envelope`` 17:0, ``spread`` 35:18), ``offset_level`` in bits 29:18 of
words 110 (high half) and 111 (low half), and the floor in bits 35:20 of
word 39.

Loss
~~~~

The reference is a full-state maximum-likelihood sequence detector in double
precision (``MultihReference`` in the model). It has 512 states (32 carrier
phases times the two previous symbols), uses the exact 3RC phase pulse at four
samples per symbol, and has perfect synchronization and a 24-symbol decision
delay. The figures below come from ``runs/ber/multih_detector.txt`` (white
noise over the whole channel, about 10 million bits per point), with the
Eb/N0 at each BER interpolated on a logarithmic BER scale. The loop rows
start from lock, so they show the loops in tracking only. Perrins and Rice,
*Reduced-Complexity Detectors for Multi-h CPM in Aeronautical Telemetry*
(IEEE Transactions on Aerospace and Electronic Systems, 2007, abstract),
report 32-state detectors within 0.05 dB of the 512-state one and 16-state
detectors within 1 dB.

==========================================  ========  ========  ========
Detector                                    1e-3      1e-4      1e-5
==========================================  ========  ========  ========
512-state reference, Eb/N0                  8.48 dB   9.70 dB   10.82 dB
Ideal synchronization                       +0.44     +0.40     +0.29
Loops from lock, 1.5 Mb/s                   +0.65     +0.61     +0.48
Loops from lock, 0.5 Mb/s                   +0.84     +0.77     +0.59
==========================================  ========  ========  ========

Acquisition was measured with ``runs/ber/multih_detector_acquisition.sh``
at cc81317 (60,000-bit bursts, random phase and timing, random offsets within
100 kHz and ramps within 20 kHz/s). A run fails when its bits never align with
the sent bits or when they have more than 1e-3 after bit 16,000. Without noise
no run fails at any rate. The model test's noise-free random starts within
10 kHz acquire in time in 62, 80 and 80 of 80 at 0.5, 1.0 and 1.5 Mb/s
(d2e821e), and the late ones have no flagged wrong bit.

===========  ==========  ==========  ==========
Eb/N0        1.5 Mb/s    1.0 Mb/s    0.5 Mb/s
===========  ==========  ==========  ==========
14 dB        1 of 48     2 of 48     16 of 60
12 dB        5 of 51     8 of 54     52 of 93
10 dB        41 of 78    59 of 96    131 of 138
===========  ==========  ==========  ==========

The schedule before 2ce9948, which took about 75 blocks at every rate, failed
0, 0 and 3 runs at 14 dB, 0, 0 and 10 at 12 dB and 3, 3 and 80 at 10 dB in
the same bursts. The short schedule meets the lock-flag limits of
``doc/engines.rst`` at 10 kHz and 6 dB in the lock checks, but with large
offsets and noise it locks falsely a few kHz off far more often, and at 12 dB
and below the quality bar is wide enough to keep such a lock and its flag.
``runs/ber/multih_correlative_acquisition.rst`` gives the figures and what
was tried, and ``runs/ber/multih_detector.rst`` the earlier attempts.

Reduced-state variant
~~~~~~~~~~~~~~~~~~~~~

The 64-state step is too large for the engine's trellis unit, so the class
also runs a 16-state main trellis, selected with ``main_states = 16`` in
``MultihCorrelativeOptions``. It is not the default. Its state is only the
phase that the symbols up to a(n-1) reached, and each survivor supplies its
own a(n-1) (reduced-state sequence estimation with per-survivor
processing). The branch of a(n) = c into phase j comes from phase
j - pi h(n) a(n), and it is the projection of the pair (a(n-1), c) at that
phase less the step of a(n-1), where a(n-1) is the from-state's newest
survivor symbol. A step then takes 64 sums and 16 four-way choices per
symbol, a quarter of the 64-state step, and the same width as the
differential trellis.

A survivor holds 11 symbols in 22 bits, so decisions still leave 11 symbols
late. The context keeps survivor bits 19:0 and the metric of state k in word
44 + k and survivor bits 21:20 in word 60 + k. After the hand-over or a gap
the cleared survivors hold no a(n-1), so in that first step each candidate
takes the largest of the four branches over a(n-1) and stores its symbol.
Without this, a gap left wrong bits in the stream behind it. The loop errors,
the decided pair and the release read a(n-1) and a(n-2) from the best
state's survivor where the 64-state detector reads the state index.

Loss against the 512-state reference in dB, from
``runs/multih-reduced-state-01`` (about 10 million bits a point, loops from
lock):

===========================  ========  ========  ========  ========
Detector                     64 states           16 states
---------------------------  ------------------  ------------------
BER                          1e-3      1e-5      1e-3      1e-5
===========================  ========  ========  ========  ========
Ideal synchronization        0.44      0.29      0.62      0.52
Loops from lock, 1.5 Mb/s    0.67      0.48      0.81      0.70
Loops from lock, 1.0 Mb/s    1.21      0.57      1.28      0.89
Loops from lock, 0.5 Mb/s    1.01      0.62      1.10      0.80
===========================  ========  ========  ========  ========

The 16 states therefore cost about 0.2 dB at 1e-5 (0.3 dB with the loops at
1.0 Mb/s) and keep acquisition and the lock flag as they were. In the model
test one more noise-free carrier acquires too late for its 1,000 bits, and no
flagged record holds a wrong bit. The same record measures the
power-of-two scaling of the differential correlations, which makes acquisition
with noise at 1.0 and 0.5 Mb/s fail three to ten times as often, and 8-bit
correlations, which add 0.1 dB with ideal synchronization and up to 0.44 dB
with the loops at 1.0 Mb/s.

The earlier detector
~~~~~~~~~~~~~~~~~~~~

The multi-h engine that the top ran before 7d222ad implemented the 16-state
detector of ``MultihDemodulator``, which stays in the model for its tests and
the error-rate tools. It loses, at
commit 09b9258 (``runs/ber/multih.rst``), 2.65 dB at 1e-3 and 3.53 dB at 1e-4
with ideal synchronization, and 4.46 dB (1.5 Mb/s) and 3.85 dB (0.5 Mb/s) at
1e-3 with its loops, where 1e-4 is not reached. Almost no run acquires with a
100 kHz offset.

Without noise the detector makes no decision error with ideal
synchronization, and its loops started in lock track 100 kHz with a 20 kHz/s
ramp without one (``runs/ber/multih_loops.rst``, 83f31f4). The errors of a
noise-free carrier come from acquisition. The frequency lock hands over with
up to several kHz left and the timing loop starts up to half a symbol off, so
4 to 8 of the 8 acquiring runs at each rate and offset up to 10 kHz make
decision errors while the lock flag is set. Started in lock with the timing
0.3 symbol off, the loops settle within 40 blocks in at most 6 of 8 runs even
at the carrier frequency, and at 0.5 Mb/s they pull in less than 1.5 kHz
(8 kHz with the phase codes raised by 3 and 4). Without the symbols, the
line at half the symbol rate in the discriminator magnitude still leaves the
timing 0.17 to 0.24 symbol rms off after 16 blocks at 0.5 Mb/s
(``runs/ber/multih_acquisition.rst``, f3dd8ba and uncommitted code).

