Front end: ADC capture, fs/4 mixer and halfband
===============================================

The front end turns the 200 Msps real ADC stream into one complex sample per
``dsp_clk`` at 100 Msps. The ADC data clock (DCO) drives the edge clock
``adc_eclk`` and, divided by two, ``dsp_clk``. Fifteen IDDRX2F cells gear each
pair down to four bits per ``dsp_clk``, and ``adc_capture`` keeps the two
rising-edge captures of each word as samples 2k and 2k+1. ``fs4_mixer`` shifts
the spectrum down by 50 MHz and ``halfband`` filters and decimates. Every
word at the unit boundaries is the one in ``doc/formats.rst``, and the C++
model in ``model/src/frontend.cpp`` computes the same words.

=================  ==================================  ========================================
Module             File                                Contents
=================  ==================================  ========================================
adc_capture        rtl/frontend/adc_capture.sv         ECLKSYNCB, CLKDIVF, 15 IDDRX2F, the core
adc_capture_core   rtl/frontend/adc_capture_core.sv    sample selection, ``cap_count``, ALIGNWD
frontend_regs      rtl/frontend/frontend_regs.sv       ``cap_count`` and status registers
fs4_mixer          rtl/frontend/fs4_mixer.sv           sign sequence (1, -j, -1, j)
halfband           rtl/frontend/halfband.sv            delay lines, pre-add, rounding, saturation
halfband_tree      rtl/frontend/halfband_tree.sv       generated CSD adder tree
=================  ==================================  ========================================

ADC capture
-----------

Clocking
~~~~~~~~

The DCO enters on the PCLKT6_1 pair and goes straight into ECLKSYNCB, whose
output ``adc_eclk`` clocks the IDDRX2F cells and feeds CLKDIVF with
``DIV = "2.0"``. The CLKDIVF output is ``dsp_clk``. There is no PLL, so
``dsp_clk`` stops when the ADC clock stops and comes back with it. The LVDS
input buffers are inferred from the ``IO_TYPE`` in the constraint file. Each
data and overrange pair passes a DELAYG with a fixed setting before its
IDDRX2F (see `Capture interface budget`_).

Sample selection
~~~~~~~~~~~~~~~~

The ADC sends one sample per DCO period with the eye centred on the rising
edge. An IDDRX2F samples on both edges and delivers four bits per ``dsp_clk``
in arrival order (Q0 first). Two of them are rising-edge captures and hold
consecutive samples. The other two are taken on the data transitions and are
dropped. We take the rising-edge captures from Q0 and Q2, so ``cap_s0`` is
built from the Q0 bits and ``cap_s1`` from the Q2 bits (``RISING_FIRST = 0``).

This rule holds because of the start order below. ECLKSYNCB is stopped while
CLKDIVF and every IDDRX2F are reset and released, so the first ``adc_eclk``
edge after STOP falls reaches the divider and all gearboxes together, and each
word starts on a rising-edge capture. An ALIGNWD pulse given to CLKDIVF and
the IDDRX2F cells together slips the word by one ``adc_eclk`` cycle, which is
one whole sample, so it moves the pairing but never puts a falling-edge
capture into Q0 or Q2. The pairing itself does not matter to the design
because sample 0 is defined by ``dsp_rst``. The capture therefore issues no
ALIGNWD pulse in this release (``ALIGN_SLIPS = 0``). A nonzero ``ALIGN_SLIPS``
issues that many slips, one clock each and eight clocks apart, while
``dsp_rst`` is held after each start.

The behavioural IDDRX2F of the top-level testbench (``tb/cells``) orders its
bits the same way, and the unit test runs the capture with it. The parity rule has not been checked on a board. It should
be confirmed at bring-up with the ADC's alternating test pattern, which makes Q0 and Q2 differ
in every bit on every word. If the pattern shows the rising-edge captures in
Q1 and Q3, ``RISING_FIRST = 1`` selects them.

Start and restart order
~~~~~~~~~~~~~~~~~~~~~~~

The clock monitor in ``reg_clk`` drives ``eclk_stop`` and ``gear_rst``. Both
are asynchronous to ``adc_eclk`` and go straight to the cells. We expect this
order at power-up and after every ADC clock loss:

#. ``dsp_rst`` is asserted and stays asserted until step 6.
#. ``eclk_stop`` rises (ECLKSYNCB STOP), which stops ``adc_eclk`` cleanly.
#. ``gear_rst`` rises (CLKDIVF RST and IDDRX2F RST).
#. ``gear_rst`` falls. No ``adc_eclk`` edge can race it because the edge
   clock is stopped.
#. ``eclk_stop`` falls, and the divider and the gearboxes start on the same
   edge.
#. ``dsp_rst`` falls after at least ``8 * ALIGN_SLIPS + 4`` ``dsp_clk`` cycles
   of running clock. The first word registered after that is pair 0.

Each step must last several ``adc_eclk`` periods. The monitor holds each
one for 8 ``reg_clk`` cycles (160 ns). The mixer sends zeros while
``dsp_rst`` is asserted, and the halfband's delay lines keep shifting, so
they are clear once ``dsp_rst`` has been held for 117 running ``dsp_clk``
clocks (the 115-stage Q line plus the mixer's two clocks). The clock runs
through the 1 ms qualification before the restart and the register pulse
lasts 256 clocks, so both leave far more. An assertion in the halfband
reports a shorter reset in simulation, where the lines would still hold
samples from before it.

Ports
~~~~~

=============  =====  =========  ==========================================
Signal         Width  Direction  Meaning
=============  =====  =========  ==========================================
adc_dco        1      in         ADC DCO, P side
adc_data       14     in         ADC data, P side
adc_or         1      in         ADC overrange, P side
eclk_stop      1      in         ECLKSYNCB STOP
gear_rst       1      in         CLKDIVF RST and IDDRX2F RST
dsp_clk        1      out        ``adc_eclk`` divided by two
dsp_rst        1      in         ``dsp_clk`` domain reset
frame_seed     32     in         first frame index after ``dsp_rst``
cap_valid      1      out        a pair is present (every clock after reset)
cap_s0         14     out        sample 2k
cap_s1         14     out        sample 2k+1
cap_or         2      out        overrange of 2k (bit 0) and 2k+1 (bit 1)
cap_count      48     out        k, from 32 ``frame_seed`` at the first pair
                                 after reset
=============  =====  =========  ==========================================

``cap_valid`` is not in the formats page. It is low while ``dsp_rst`` is
asserted and high from pair 0 on, so the units downstream can find pair 0
without knowing the capture latency.

A frame is 32 pairs, so the count starts at 32 ``frame_seed`` and keeps
``k / 32`` equal to the frame index that the channelizer gives the same
samples, less its latency. After power-up and a register reset the top
drives 0, and after an ADC clock loss the frame reader's reseed value (a
multiple of 8), so the count carries on across the gap in frames. The seed
comes from ``eng_clk`` without a synchronizer. It is quasi-static, because
the reader holds it from the stop until after the restart, and the capture
loads it only while ``dsp_rst`` is asserted. The unit testbench drives a
different value on every clock outside reset to check that.

Registers
~~~~~~~~~

``frontend_regs`` answers on the ``dsp_clk`` local bus, two clocks after
``rb_req``, and only at its own addresses. Requests during ``dsp_rst`` are
not answered, so the bridge times them out. Writes are answered and ignored.
The front end has no settings. Its three registers report the datapath,
clear with ``dsp_rst`` and must not be written again after a reset, so the
unit needs no ``cfg_rst``.

=======  ======  =====  ===========================================================
Address  Access  Reset  Contents
=======  ======  =====  ===========================================================
0x0200   R       0      ``cap_count`` bits 31:0, and the read holds bits 47:32     
0x0201   R       0      ``cap_count`` bits 47:32 as held by the last read of 0x0200
0x0202   R       0      bit 0 ``cap_valid``, bit 1 ``hb_valid``
=======  ======  =====  ===========================================================

Reading 0x0200 and then 0x0201 gives one consistent 48-bit count, even if the
low word carries in between.

Capture interface budget
~~~~~~~~~~~~~~~~~~~~~~~~

The ADC changes its outputs once per 5 ns sample, just after the falling DCO
edge, so at the pins the rising edge sits in the middle of a 5 ns eye. The
IDDRX2F samples on both ``adc_eclk`` edges, 2.5 ns apart. Its falling-edge
captures land on the transitions and are dropped, and each rising-edge
capture has half the sample period, 2.5 ns, on either side before the next
transition. The budget checks that the rising edge, after its insertion
through the PCLKT6_1 input, ECLKSYNCB and the edge-clock tree, still falls
inside the eye that the data pins deliver through their input buffers and
DELAYG cells.

Figures from the Trellis timing database (speed grade 7) are marked
database. The rest are assumed for the part and the board, because the
database has no edge-clock or DELAYG delays and the ADC's data sheet
figures are not part of this project.

===========================================  ================  ==========
Figure                                       Value             Source
===========================================  ================  ==========
Sample period at 200 Msps                    5.0 ns
DCO duty cycle                               45 to 55 %        assumed
ADC data to DCO skew                         +-0.30 ns         assumed
Board length matching, data against DCO      +-0.05 ns         assumed
DCO and data jitter                          +-0.05 ns         assumed
LVDS input buffer, pad to PADDI              0.465 ns          database
IDDRX2F setup, hold of DI to ECLK            0.365, 0.055 ns   database
DCO insertion, pad to ECLK at the IOLOGIC    0.9 to 1.5 ns     assumed
DELAYG step                                  25 ps +-20 %      assumed
===========================================  ================  ==========

Times are taken from the rising DCO edge at its pin. The duty cycle, skew,
board and jitter figures shrink the eye at the pins to -1.85 to +1.85 ns
(2.5 - 0.25 - 0.30 - 0.05 - 0.05). The data pins get ``DATA_DELAY`` = 28
steps, 0.70 ns, so a data bit reaches its IDDRX2F 1.165 ns after the pin,
which matches the middle of the assumed insertion. The eye at the gearbox
then moves against the clock by the data delay less the insertion, between
-0.475 ns (0.465 + 0.56 - 1.5) and +0.405 ns (0.465 + 0.84 - 0.9).

====================  ==================================  =========
Check                 Arithmetic                          Slack
====================  ==================================  =========
Setup at the IDDRX2F  1.85 - 0.405 - 0.365                1.08 ns
Hold at the IDDRX2F   1.85 - 0.475 - 0.055                1.32 ns
====================  ==================================  =========

Both sides keep more than 1 ns, so a fixed DELAYG per pin is enough and
DELAYF training through the register bus is not needed. The open flow can
only program DELAYG in its ``USER_DEFINED`` mode (the Trellis database has no
other mode), so the setting is a tap count and not one of the vendor's
clock-matched modes. All 15 pairs get the same 28 steps. ``DATA_DELAY`` takes
a value per pair, for the case where the board's length report shows a pair
far off the others. nextpnr does not time the edge-clock input path, so no
routed figure backs this budget. At bring-up the ADC's alternating test
pattern should be captured with ``DATA_DELAY`` moved in steps of 8 on either
side, which would show the real width of the eye.

fs/4 mixer
----------

The mixer multiplies sample n by (1, -j, -1, j) and keeps the rails apart, so
``mix_i[k] = (-1)^k cap_s0[k]`` and ``mix_q[k] = -(-1)^k cap_s1[k]``, both 15
bits. The sign follows a toggle that restarts at ``dsp_rst``, so pair 0 is
never negated on I. ``mix_or`` is the OR of the two overrange bits. The
outputs are registered, one clock after the capture.

Halfband
--------

Structure
~~~~~~~~~

After the mixer the even ADC samples are on I and the odd ones on Q. The
halfband's centre tap is 0.5 and its other nonzero taps are odd, so at the
decimated output the centre tap multiplies only I samples and the odd taps
only Q samples. The I rail is therefore a delay and the Q rail one symmetric
FIR at 100 Msps.

The prototype has 231 taps (4 x 58 - 1). The Q rail uses its 116 odd taps,
which form 58 symmetric pairs, so there are 58 distinct coefficients. For
output m (m = k, the pair index):

* ``hb_i[m] = 2 * mix_i[m - 57]``
* ``hb_q[m] = saturate16(round(S / 2^13))`` with
  ``S = sum over p = 0..57 of c[p] * (mix_q[m - p] + mix_q[m - 115 + p])``
* ``hb_or[m] = mix_or[m - 57]``, the pair that sits at the centre tap

where ``mix_i`` and ``mix_q`` are zero before pair 0. The coefficients ``c[p]``
are 15-bit signed integers with 1.0 = 2^15, listed in
``rtl/frontend/halfband_coeffs_pkg.sv`` and
``model/include/tlmrx/halfband_coeffs.hpp``. Tap 57 is the largest
(10429, about 1/pi).

Gain
~~~~

A full-scale ADC sine of amplitude 8192 becomes, after the mixer, a complex
tone of amplitude 4096 plus its image. The filter passes the tone with unit
gain, and the output is scaled by four (the centre tap 0.5 becomes 2 on I, and
the Q sum is divided by 2^13 rather than 2^15). The output amplitude is
therefore close to 2^14, which leaves 6 dB of headroom in 16 bits. ``hb_i``
never exceeds 16384 in magnitude. A full-scale sine at any frequency stays
below 2^15 on ``hb_q``, because its tone and image together see a gain of at
most 1.08 (the largest gain anywhere is 1.04, in the gaps between channels).
A Q sequence that follows the coefficient signs at full scale reaches 57,676,
though, so ``hb_q`` saturates to 16 bits.

Internal widths
~~~~~~~~~~~~~~~

==============  =====  ============================================
Signal          Width  Range
==============  =====  ============================================
mix_i, mix_q    15     -8192 to 8192
pair sums       16     -16384 to 16384
tree root S     31     the sum of every product, exact
rounded S       20     ``(S + 2^12) >> 13`` before saturation
hb_i, hb_q      16
==============  =====  ============================================

The tree is exact. Every node is exactly as wide as its value range, and the
low bits below a larger operand's shift pass through without an adder.

Coefficient design
~~~~~~~~~~~~~~~~~~

``scripts/design_halfband.py`` designs the coefficients with a Remez exchange
(numpy only), quantizes them, builds the CSD adder tree and writes the
package, the C++ header, the tree module and the table below. It exits
non-zero if any channel has less than 40 dB of image rejection or the ripple
exceeds 0.1 dB, and ``--check`` compares the committed files with what it
would write.

A real carrier at F MHz also has a component at -F. After the 50 MHz shift
the wanted one lies at F - 50, inside the passband (below 50 MHz in
magnitude), and the other lies at the mirror of ``|F - 50|`` about 50 MHz, in
the stopband, from where decimation folds it onto channel 31 - c. Because
H(50 + d) = 1 - H(50 - d), that image is attenuated to ``|1 - H(f)|`` with
``f = |F - 50|``, and the rejection at f is ``H(f) / |1 - H(f)|``. Both
targets are then set by the deviation ``d = max |1 - H|`` over the channel
bands:

* 40 dB of rejection needs d below 1/101.
* 0.1 dB of ripple, taken peak to peak over every channel band, needs
  (1 + d) / (1 - d) below 10^0.005, so d below 0.0058, which is 44.8 dB.

The ripple target is therefore the binding one. After the shift, channels 0
and 31 sit nearest the halfband's transition, at -48.44 and +48.44 MHz, and
each is the other's image. A 1.17 MHz band centred 1.5625 MHz from 50 MHz
ends at 49.02 MHz, so the transition band runs from 49.02 to 50.98 MHz. With a 1.955 MHz transition at 200 Msps, 50 distinct
coefficients (199 taps) reach 0.121 dB of ripple and 52 reach 0.105 dB, so
both fail. 54 coefficients give 45.49 dB and 0.091 dB, which meets both
targets for carriers on their nominal centres, but with little margin at the
band edges (below).

The approximation weights the 32 channel bands by 1 and the gaps between
them by 0.1. Without any weight in the gaps the exchange puts up to 1.4 dB of
gain error there. With 0.1 the gaps keep at least 28 dB of rejection for the
carrier skirts outside their 99% bands. The gain at 0 MHz after the shift
(50 MHz at the ADC, between channels 15 and 16) is 0.96.

We use 58 coefficients (231 taps), which give d = 0.0041 before quantization,
because a carrier is rarely on its nominal centre. Transmitter frequency error
and Doppler shift move the 99% band, and the worst channels (0 and 31) lose
about 1.5 dB of rejection for every 10 kHz of shift. The others keep at least
44 dB up to a 50 kHz shift. The table
compares the worst channel for shifted bands.

==========================  ===========  ===========  ===========
Shift of the 99% band       54 pairs     56 pairs     58 pairs
==========================  ===========  ===========  ===========
none                        45.49 dB     46.76 dB     47.84 dB
20 kHz                      42.38 dB     43.51 dB     44.54 dB
50 kHz                      38.73 dB     39.72 dB     40.57 dB
CSD digits                  186          182          193
==========================  ===========  ===========  ===========

With 58 pairs the 40 dB target holds up to a 50 kHz shift. That costs four
more coefficients than the nominal bands need, and seven more adders in the
products (the digit count depends more on the values than on their number).

The 99% power bandwidth is defined in IRIG 106 Chapter 2, Appendix 2-A,
section A.5. We take the figures that the project's modulator test measures,
0.78 times the bit rate for SOQPSK-TG (1.17 MHz at 1.5 Mb/s) and 0.56 for
ARTM CPM (0.85 MHz), and use 1.0 MHz for ARTM CPM, which is wider. The
figures tabulated in that appendix were not compared with these.

The coefficients are rounded to 15 fraction bits, 193 CSD digits in all.
14 bits also meet both targets (47.28 dB, 0.0750 dB) with 175 digits, and we
keep 15 because it stays within 0.02 dB of the unquantized ripple.

Run with the committed options it reports::

  pairs 58 (231 taps), 15 coefficient fraction bits, 193 CSD digits, tree latency 9
  worst rejection 47.84 dB SOQPSK-TG band, 48.07 dB ARTM CPM band, ripple 0.0699 dB, gaps 28.1 dB

.. include:: frontend_halfband.rst

Pipeline
~~~~~~~~

=====================  ======  ========================================
Stage                  Clocks  Register
=====================  ======  ========================================
capture                1       ``cap_s0``, ``cap_s1``, ``cap_count``
mixer                  1       ``mix_i``, ``mix_q``
pre-add                1       58 pair sums
adder tree             5       9 adder levels, a register after every second
root delay             4       the tree root, to keep 9 clocks
round                  1       ``(S + 2^12) >> 13``
saturate and output    1       ``hb_i``, ``hb_q``, ``hb_or``
=====================  ======  ========================================

The tree has 9 adder levels, 3 for the CSD digits of a coefficient and 6
for the sum of the 58 products. The generator registers every second level
and the last one, so each clock holds two adders, and it delays the root by
4 more clocks. That keeps the tree at 9 clocks, the latency every other unit
and the model were built for, with 2,500 flip-flops in the tree instead of
6,177. The I rail and the overrange flags wait for the Q sum in a 64-word
EBR ring, read two addresses ahead of the write and retimed once, and 4
flip-flop stages after it (68 clocks in all). The ring's address runs free,
so it is flushed during ``dsp_rst`` as the Q line is.

Pair k is taken on one edge and its output appears on ``hb_*`` 13 clocks
later (``Frontend::kLatency`` = 14 counts the taking edge). ``hb_valid`` rises
with output 0. It is not in the formats page and serves the channelizer as
``cap_valid`` serves the mixer. A unit that takes sample 0 on the first edge
after ``dsp_rst`` falls must be kept in reset while ``hb_valid`` is low (for
example with ``dsp_rst || !hb_valid``), or it takes 14 zero samples before
output 0 and stands 14 samples off the model. The delay lines have no reset
and are flushed with zeros during ``dsp_rst``, as described under the start
order. The pre-adders, the adder tree and the output data have no reset
either. Only ``hb_valid`` and the valid pipeline do, and they mask the
outputs until the tree has filled with the flushed data. ``hb_i``, ``hb_q``
and ``hb_or`` are therefore undefined while ``hb_valid`` is low.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Capture core, mixer and halfband were synthesized together
(``tb/unit/frontend/frontend_dut.sv``, ``synth_ecp5 -nowidelut``) and placed
and routed alone with ``nextpnr-ecp5 --out-of-context --freq 133`` on four
seeds (``tb/unit/frontend/timing.sh``). With 58 pairs the design now uses
5,839 logic cells (CCU2C carry cells count two each), 5,341 flip-flops and
one EBR.

=====  ===============  ==============  ===============
Seed   58 pairs, every  delay lines     tree two adders
       level and line   flushed, no     per clock, I
       registered       datapath reset  rail in EBR
=====  ===============  ==============  ===============
1      195.6 MHz        218.1 MHz       159.6 MHz
2      203.7 MHz        233.3 MHz       156.8 MHz
3      192.8 MHz        231.6 MHz       160.7 MHz
4      197.3 MHz        227.5 MHz       158.5 MHz
Cells  5,672            5,664           5,839
FFs    9,841            9,841           5,341
=====  ===============  ==============  ===============

The last column was run again at commit 7874834
(``BUILD=<folder> tb/unit/frontend/timing.sh``) and gave the same four
figures. In yosys terms the design is 521 LUT4, 2,174 carry cells, 5,341
flip-flops, one EBR and no multiplier, about 4,870 LUT equivalents with a carry
cell counted as two LUTs.

In an earlier run with the mixer reset on ``dsp_rst || !cap_valid`` the
slowest path went from ``cap_valid`` through the reset term to the sync reset
of every mixer register (5.8 ns of its 7.0 ns in routing), so the mixer now
clears its data on a copy of ``dsp_rst`` one clock late. Taking the reset off
the delay lines and the output data raised every seed above 218 MHz. The
flip-flop count was the larger problem in the whole chip, and 4,500 of them
went when the tree was registered only after every second adder level and
the I rail moved into an EBR ring. That costs about 60 MHz, and every seed
still keeps more than 20 MHz above 133 MHz.

The Q line (115 stages of 15 bits, 1,725 flip-flops) and the 58 pair sums
(928 flip-flops) stay in flip-flops. Every one of the 115 taps feeds a
pre-adder on every clock, and a RAM gives one word per port per clock, so
the line can't go into EBR or distributed RAM without a RAM per tap. The
remaining flip-flops are the tree (2,500) and the capture and mixer. These
figures are out of context, so the distance from the capture pins at the
lower left to the rest of the design is not in them.

Model and tests
---------------

``tlmrx::Frontend`` steps one ADC pair at a time and returns the halfband
output. ``Capture``, ``Fs4Mixer`` and ``Halfband`` can be stepped alone, and
``last_capture()`` and ``last_mix()`` expose the boundary words.
``Frontend::reset(frame_seed)`` starts the pair count at 32 ``frame_seed``.
``model/tests/test_frontend.cpp`` checks the mixer signs, the impulse
response against the coefficient table, the full-scale gain, the image
rejection of tones at the centre and both edges of every channel band (worst
47.84 dB), saturation, overrange alignment and reset. It also runs the chain
driver through a clock stop and through the image-pair case described under
the chain model.

``tb/unit/frontend/run.sh`` builds ``frontend_dut`` with Verilator and
compares ``cap_valid``, ``cap_count``, ``hb_i``, ``hb_q`` and ``hb_or`` with
the model on every clock. The falling-edge positions of the lane words carry
random bits. The stimulus has random full-range samples, a full-scale tone at
the lower edge of channel 0, extreme values with overrange, a pattern that
saturates ``hb_q`` and twelve resets of 117 to 137 clocks in mid-traffic,
every other one with a random frame seed. ``frame_seed`` is 0 outside reset,
so a capture that took it later would miscount. The test also checks that the
first output after each reset comes exactly 13 clocks after pair 0 was taken.
``--corrupt-model`` flips one expected bit and must make the test fail. The
Verilator build has assertions on, and a copy of the stimulus with resets of
96 clocks stopped on the halfband's flush assertion, as it must.

The same script runs ``tb_frontend_x`` in Icarus, a four-state run that
starts with unknown lane words and state and checks that no control output is
unknown after reset and no data output while ``hb_valid`` is high, and that
an ``ALIGN_SLIPS = 2`` capture (on a reset of its own, since the halfband
needs long ones) slips only inside reset. It then runs
``tb_frontend_regs``, which checks the register answers, the held high word
across a carry, unmapped addresses, a request during reset and an access in
the first clock after reset.

Last, ``tb_adc_capture`` runs ``adc_capture`` itself with the behavioural
ECLKSYNCB, CLKDIVF, DELAYG and IDDRX2F of ``tb/cells``. The DELAYG model
delays the data by the 28 steps of 25 ps, while the clock models have no
insertion delay, so the bench sees the eye 0.7 ns later than the board would.
The restart after the clock loss uses frame seed 0x48, and the count must
start at 32 times it. An ADC model puts out a
counter with the eye centred on the rising DCO edge and unknown data for
0.3 ns around each falling edge. Two captures, one with ``ALIGN_SLIPS = 1``,
go through the restart order, and every pair must hold two consecutive
samples with their overrange bits, before and after a clock loss. The slipped
capture pairs its samples one sample off from the other. With
``RISING_FIRST = 1`` the same bench fails, so it does tell the rising-edge
captures from the falling ones. These cell models are behavioural and written from the same reading of
the technical note as this design, so the bench checks the design against
that reading, not against silicon.

``tb/unit/frontend/gate.sh`` synthesizes ``frontend_dut`` with
``synth_ecp5``, writes the netlist and runs it in Icarus beside the RTL with
the ECP5 cell models of yosys, comparing every output on every clock over 300
clocks and three resets. It takes about four minutes, most of it in Icarus.
The netlist flattens the ``lane_word`` array with lane 0 in the top bits. Its
resets were lengthened to the flush length, but it was not run again after
the I rail moved into EBR, so the netlist with a DP16KD is untested in it.

A Verilator build with line coverage reached every line of
``adc_capture_core``, ``fs4_mixer``, ``halfband`` and ``halfband_tree`` except
the ``ALIGN_SLIPS`` branch, which only the four-state run elaborates. That
figure is from before the changes on this page and was not measured again.

Chain model
-----------

``tlmrx_model`` runs a stimulus file through the model chain: front end,
channelizer, block segmentation with the settings schedule, and the SOQPSK
engine. ::

  tlmrx_model [options] <adc file> <folder>

The stimulus has one line per ADC sample with four hex digits (bits 13:0 the
sample, bit 14 the overrange bit). A first line ``CLOCK <ppm> <drift>`` is
allowed and ignored, ``STOP <n>`` marks an ADC clock stop of n ns, and the
file ends with ``END``, after which the ADC clock stops for good. Lines
starting with ``#`` are skipped. Anything else is an error.

=========================  ========================================================
Option                     Meaning
=========================  ========================================================
``--start N``              stimulus sample index of sample 0, once per start
``--resume-skip N``        samples dropped after a stop without ``--start``
                           (200,000)
``--frames-done N``        frames the RTL wrote before a stop or END, once per stop
``--reset-rise N``         stimulus sample index at which ``dsp_rst`` rose, once
                           per rise
``--changes FILE``         settings changes as the testbench logs them
``--channel C:W:R[:L]``    enable channel C from frame 0, W ``soqpsk`` or
                           ``multih``, R the bit rate in b/s, L the loop word
``--allow-unmodelled``     exit 0 although multi-h blocks had no model
``--no-blocks``            stop after the channelizer
``--no-channels``          stop after the halfband
=========================  ========================================================

Starts and stops
~~~~~~~~~~~~~~~~

Sample 0 of the first start is stimulus sample 0 unless the first ``--start``
says otherwise. After a stop the next start is the next ``--start`` value, or
``--resume-skip`` samples (about 1 ms) after the clock returns. The testbench
knows where ``dsp_rst`` really fell and should pass those indices. A half pair
left at a stop is dropped.

A ``--start`` index that the stimulus reaches while the stream runs is a
``dsp_clk`` reset without a clock stop, such as one written from the register
port. The running stream is closed there as at a stop, and the new start
writes from frame 0. The model keeps every sample up to that index in the old
stream, although the receiver stops capturing when the reset rises, so its
stream can be shorter by the length of the reset. From the ``--reset-rise``
index on, the model stores no frame past the stop's ``--frames-done`` count
and cuts no block beyond it. Without that, a reset that the scheduler holds
for longer than the block stage's lag of a few frames would let a channel's
boundary pass in the model but not in the receiver. The receiver holds the
restart until every block of the old stream has been copied, so it loses
none of them unless that hold gives up (``doc/scheduler.rst``, Restart
hold). A block lost then is given to the model as a ``LOST`` line of the
``--changes`` file.

At a stop, and at END, every channel's partial block is closed with the gap
flag at the last frame the RTL wrote, and the next start writes from the next
multiple of 8. That frame count is the matching ``--frames-done`` value,
taken modulo 4096 like the 12-bit frame count the RTL publishes and placed
within 2048 frames of the model's own estimate. When none is given, the
estimate is used. The estimate comes from the pipeline depth. The last channel
sample of frame f is registered on the edge that takes pair 32f + 109 (14
clocks in the front end, 64 + 31 in the channelizer), so P pairs give
(P - 110) / 32 + 1 frames, rounded down, and none below 110 pairs. The
estimate leaves out the buffer write and the IDDRX2F gearbox, so it can be one
frame off. The testbench should log the real count.

Settings
~~~~~~~~

Channels are disabled until a settings change enables them. ``--changes``
reads the changes as the testbench logs them, one per line::

  CFG <frame> <chan> <regs> <control> <rate> <loop>
  CFG_SHIFT <frame> <fft_shift>
  CFG_EQ <frame> <chan> <eq_i> <eq_q>
  START

``CFG`` is a scheduler ``cfg_change`` record, with ``regs`` the bit mask of
registers changed (1 control, 2 rate, 4 loop) and ``control`` bit 0 enable
and bit 1 multi-h. Its frame is the reader's frame count, and it applies to
the channel's block that starts at that frame. ``CFG_SHIFT`` and ``CFG_EQ``
are channelizer ``cfg_change`` events. Their frame is the channelizer's own,
which restarts at 0 with every start of the ``dsp_clk`` domain, and the
channelizer settings return to their reset values at every start, so a
``START`` line moves the lines after it to the next start. Every number is
decimal or ``0x`` hex.

``--channel`` adds a change at frame 0 with the NCO step for the symbol rate
(the bit rate for SOQPSK-TG, half of it for multi-h) and the loop word given,
or for SOQPSK-TG the loop gains that the BER tool uses at that bit rate. Those
gains are copied from the tool and must follow it.

Output files
~~~~~~~~~~~~

==============  =========================================================
File            Lines
==============  =========================================================
hb.txt          ``hb_i hb_q hb_or`` for each output
channels.txt    ``frame chan i q flags`` for each channel sample, flags as
                bits 3:0 of the channel-buffer word (gap, overrange,
                overflow, spare)
records.txt     ``chan word``, every output-record word in hex, in the
                order the blocks close
expected.txt    ``RECORD chan n gap late locked first bits``, one per record
bits_NN.txt     ``start n bits`` for each block of channel NN
==============  =========================================================

Every file starts with a comment line. ``hb.txt`` carries ``START <sample>``
at each start, ``STOP <sample> <ns>`` at each stop and ``STOP <sample> reset``
at each reset. ``channels.txt`` carries ``START <sample> frame <r>``,
``STOP <sample> frames_done <n>`` (with ``reset`` added at a reset) and
``END <sample> frames_done <n>``, where ``<sample>`` is the stimulus sample
index and the frame numbers are those of the channel-buffer write side. The
RTL stops mid-pipeline at a clock loss, so its ``hb`` stream before a
``STOP`` is a prefix of the model's that can be short by the pipeline depth.

The model takes every block as read in time, so ``late`` is never set, and
the descriptor time is 0, so the time words of a record hold only the
first bit's offset within its block. There is no multi-h engine model yet.
A block of a multi-h channel is counted and left out of the records, and
the tool then exits with status 3 unless ``--allow-unmodelled`` is given.

For channel 0, whose blocks start on frame multiples of 256, the records
were compared with the SOQPSK engine model fed straight from
``channels.txt`` in 256-word blocks, and the bits agree in every block.

We ran stimuli from ``stimgen`` through the driver and compared the decided
bits with the stimulus truth, after acquisition and allowing for the rail
polarities. Three SOQPSK-TG carriers at 1.5 Mb/s and -18 dBFS in channels 0,
9 and 31 over 8 ms gave no error in 10,468 bits per channel. With a 50 us
clock stop at 1 ms (``--resume-skip 1000``), carriers in channels 0, 9 and 16
decoded without error both before the stop (700 to 1,200 bits) and after it
(480 to 680 bits). ``model/tests/test_frontend.cpp`` keeps a shorter case of
this: equal carriers in channels 0 and 31, the image pair, must decode
without error over about 5,000 bits each, and it fails when the mixer's Q
sign is inverted.
