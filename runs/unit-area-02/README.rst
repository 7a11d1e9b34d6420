Area of the units outside the multi-h engines, second pass
==========================================================

At a3b5a3d the whole design needs 100,924 logic cells after packing, 120.7%
of the device. Outside the two multi-h engines the largest units over their
estimates are the buffers and scheduler (6,426 LUT equivalents in the whole
design against 3,000), the three SOQPSK engines (about 6,000 each against
5,000) and the network (5,864 against 4,500). This pass measured where their
LUTs go and built only changes that leave every output of the unit the same
in every clock.

Method
------

Each unit was synthesized alone as its timing script does it (``synth_ecp5
-nowidelut`` with the unit as the top). ``scripts/lut_by_register.py`` then
gives each LUT4 (one) and CCU2C (two) to the flip-flops, RAM, multiplier
inputs and output ports that it reaches through other logic, split evenly
over them, and adds the shares up by register name. A share is a guide and
not a bound, because logic shared between registers is spread over them.
LUT equivalents count a CCU2C as two LUTs and a TRELLIS_DPR16X4 as four.

Yosys maps through ``abc9``, which maps for depth, and the same logic moves
by about 25 CCU2C and some tens of LUT4 between runs that differ only
elsewhere. A change below about 30 LUT equivalents can't be told from that
spread, and several rewrites that should have saved LUTs came out larger.

Every scheduler change was also run in lockstep against the
``block_scheduler`` of a3b5a3d: a scratch copy of ``buffer_scheduler`` under
the build folder held both schedulers on the same inputs and failed on the
first clock in which any of their outputs differed. It ran every ``sched_``,
``ownership_`` and ``hold_`` case of the scheduler bench and the 20 seeds of
``tb/unit/scheduler/stress.sh``. A planted error in one slot's idle test was
caught in the stress case.

Where the area goes
-------------------

Buffers and scheduler at a3b5a3d, 6,727 LUT equivalents alone (5,713 LUT4,
387 CCU2C, 60 DPR16X4), 4,016 flip-flops. The scheduler has 4,390 of them,
the buffers and caches 1,274, the frame reader 118 and the registers at the
boundaries of the parts (the reader's counts and the copy commands) 945:

==================================================  ========
Logic in front of                                   LUT eq.
==================================================  ========
``idle_q``, a 32-way read of ``busy`` per slot      567
``rb_rdata``, register read data                    399
``group_q``, OR of four buffer outputs              272
``dirty``, ``store_seen``, ``busy``                 218, 191, 178
``issue_pick_q``, ``pick_entry`` (round robins)     134, 132
``copy_late_pending``, ``settings_set``             130, 118
``rb_status_q`` (four flags read by channel)        109
``frame_count_long`` (reader)                       104
==================================================  ========

SOQPSK engine at a3b5a3d, 5,949 LUT equivalents alone (4,085 LUT4, 820
CCU2C, 56 DPR16X4), 5,740 flip-flops. The ring's write-back into ``p1``
takes 2,236: the accumulators 432, survivors 420, metrics 234, timing
integrator with its clamp 199, discriminator 106, the two lock means 98
each, power 82, normalization shift 80 and the other fields under 70 each.
Most of it is the update itself plus one LUT a bit for the context shift.
Outside the ring the largest are the frequency step 148, the frequency
error 141, the phase and integral terms 128 each, the rail samples
``s2_x`` and ``s2_y`` 124 and 115, the shared finalizer 311, its record
output 106 and the store word 104.

Network at a3b5a3d (``net_top``), 5,895 LUT equivalents alone (4,297 LUT4,
717 CCU2C, 41 DPR16X4), 4,020 flip-flops: packetizer 1,939, transmit 1,126,
network core 583 (with the register read data 285), receive 528, registers
412, register protocol 258, MAC receive 248, datagram builder 230 and
decoded-bit queue 127. The largest single items are the packetizer's stamp
194, its record word mask 163, its next table entry 146, the time-of-year
subtraction 146, the word alignment 137 and the accumulator 132.

Channelizer (``channelizer``, RTL of a3b5a3d), 5,911 LUT equivalents alone
(3,285 LUT4, 1,045 CCU2C, 134 DPR16X4): power accumulators 917, registers
902, polyphase filter 866, equalizer 390, the two twiddle stages 295 and
237, the rotator 239 and the five FFT stages 160 to 275 each. It is
mostly arithmetic and tables, and only one flag update was tried (below).

Changes built
-------------

===========  =======================================================  =========  ==========  =====
Commit       Change                                                   Unit       LUT eq.     FF
===========  =======================================================  =========  ==========  =====
a3b5a3d      start                                                    scheduler  6,727       4,016
4908ad9      last channel of each slot one-hot                        scheduler  6,563       4,536
1918ee9      both block ages beside the stop compare                  scheduler  6,634       4,536
c25cef2      round-robin masks as shifts of ones, counts registered   scheduler  6,542       4,600
7ba96fc      scanned channel carried one-hot                          scheduler  6,409       4,760
a3b5a3d      start                                                    SOQPSK     5,949       5,740
2ce9dfd      shifts saturated to 12 bits by a mask test               SOQPSK     5,890       5,740
cf69b52      main's flush age merged (e5071cb alone 5,989)            SOQPSK     5,936       5,741
a3b5a3d      start                                                    network    5,895       4,020
1f3cb31      record word mask as a shift of ones                      network    5,739       4,020
===========  =======================================================  =========  ==========  =====

*Idle test.* The slot choice tested ``busy[recent_chan]`` for each of the 20
slots, a 32-way multiplexer each. The last channel of a slot is now held as
a one-hot word, zero before its first dispatch, so the test is an AND-OR
with ``busy``: 164 LUT equivalents fewer for 520 more flip-flops. The
flip-flops are not the device's binding resource (86% after packing at
a3b5a3d).

*Block ages.* With the idle test alone the unit reached ``eng_clk`` 105.52,
102.08, 102.42 and 98.75 MHz on seeds 1 to 4, seed 4 ending on the stop
span compare, the end choice and the age subtraction into ``action_b``, two
carry chains in series. Stage A now forms the age against the full end and
against the stop side by side, and the compare only chooses. That is the
change ``runs/unit-area-01`` tried on its own, and it costs 71 LUT
equivalents here.

*Constant compares.* Yosys builds a compare with a constant as a carry
chain, three CCU2C for five bits. The round robins compared each entry's
number with the last one (20 compares in the issue pick and 20 per copy
port), and the packetizer compared each bit's place with the word's bit
count (32 compares). Both are now a shift of a constant of ones by the
variable, which maps to plain LUTs: 84 fewer in the scheduler (44 CCU2C),
156 in the network (83 CCU2C). With the masks alone, seed 2 of the
scheduler reached only 98.25 MHz on the dispatched table's EBR (4.85 ns
clock to output) through the count increment. c25cef2 reads the
dispatched and late tables a stage earlier and registers them once more, so
the EBR no longer drive the increments (64 flip-flops).

*Scanned channel one-hot.* Stages R and A read fourteen per-channel flag
bits by the scanned channel, each through a 32-way multiplexer, and the
flag stage wrote twelve flags through decoders of its channel. A one-hot copy of the
scanned channel now rotates beside its number and follows it through the
stages, so the reads are AND-ORs and the writes need no decoder: 133 fewer
for 160 flip-flops. Every copy equals 1 << its channel once four clocks of
``eng_rst`` have passed, and ``eng_rst`` lasts at least 64 oscillator
clocks. f2befd3 only fixes its lint (5,415 LUT4, the same logic).

*Saturating shifts.* The rail samples and the frequency error saturated the
whole shifted value, so the shifters were built at full width for the fit
test. The fit is now tested on the unshifted value against a mask of the
shift, and the shift, largest step first, forms only the 12 result bits (59
fewer an engine, about 180 over the three).

Main's timing work on the same engine (0ded1ca) rebuilt these saturations
in its own way, with the fit of every shift tested a stage ahead, and the
merge at 2ca3c0c takes main's engine whole. 2ce9dfd's saving is therefore
not in the final design, and the SOQPSK rows below describe the engine only
up to that merge.

Measured and not built
----------------------

==============================================================  ===========  ==========================================
Change                                                          LUT eq.      Why not
==============================================================  ===========  ==========================================
Scheduler register read as a one-hot AND-OR of the globals      +19          larger
SOQPSK gain terms shifted largest step first                    +238         a left shift needs every output bit
SOQPSK gain terms by the code without the decrement             +12          within the spread
SOQPSK timing-integrator clamp in 23 bits                       -8           within the spread, not worth a timing run
Channelizer equalizer flags written per channel                 -15          within the spread, not worth a timing run
``synth_ecp5 -cmp2softlogic`` (flow option)                     see below    a flow setting, not this pass's files
==============================================================  ===========  ==========================================

The flow option makes yosys build every compare with a constant in LUTs.
On the scheduler with only the one-hot idle test it gave 5,545 LUT4 and 365
CCU2C against 5,535 and 413 (86 fewer LUT equivalents). After the masks of
this pass it leaves the scheduler and the SOQPSK engine within the spread
(+2 and -17) and takes 53 more out of the network (590 CCU2C against 634,
35 LUT4 more, mostly the time of year's range check). The option was not
tried on the whole design, and its effect on timing is not known.

Not tried: an idle flag kept per slot (it needs the store state of the
slot's channel at a ``ctx_cancel``), the per-channel flags of the scanner in
LUT RAM, the network's header and register multiplexers, and the
channelizer's arithmetic.

Timing
------

Each unit alone on seeds 1 to 4, one process per seed
(``tb/unit/scheduler/timing.sh`` with ``dsp_clk`` at 133 MHz and ``eng_clk``
at 100 MHz, ``make soqpsk-timing`` at 100 MHz, the packetizer as ``make
net-timing`` runs it at 165 MHz):

==============================  ===============================  ===============================
Unit and commit                 eng_clk (MHz)                    dsp_clk (MHz)
==============================  ===============================  ===============================
scheduler 4908ad9               105.52, 102.08, 102.42, 98.75    147.54, 164.23, 162.21, 160.08
scheduler 1918ee9               106.51, 106.94, 106.62, 111.05   160.57, 169.87, 152.49, 133.30
scheduler, masks alone          106.89, 98.25, 102.09, 106.46    137.82, 164.72, 143.20, 166.28
scheduler c25cef2               104.33, 103.50, 108.30, 107.20   151.38, 179.24, 159.92, 154.63
scheduler 7ba96fc               106.26, 106.56, 106.53, 103.32   156.62, 162.05, 171.09, 167.20
==============================  ===============================  ===============================

===============================  ==============================
Unit and commit                  MHz, seeds 1 to 4
===============================  ==============================
SOQPSK 1918ee9 (a3b5a3d RTL)     108.74, 102.77, 111.46, 116.17
SOQPSK 2ce9dfd                   104.50, 112.89, 112.82, 112.82
SOQPSK cf69b52 (e5071cb merged)  110.78, 112.71, 109.99, 109.51
packetizer 1918ee9               162.79, 164.26, 160.64, 159.46
packetizer 1f3cb31               162.58, 160.69, 164.07, 160.75
===============================  ==============================

The README gives the scheduler 101.7 MHz at 792d71e and the SOQPSK engine
103.5 MHz at e5071cb as their worst seeds. Seed 1 of 2ce9dfd ends on the
metric compare into the ring's survivors, which the change did not touch,
and main's e5071cb alone gave 108.47, 112.85, 103.54 and 108.80 MHz. The
scheduler's worst seeds at c25cef2 and 7ba96fc end on the settings tables'
EBR into ``rb_rdata``. Both packetizers end on the channel table's EBR
clock to output, as before. The scheduler's ``dsp_clk`` logic did not
change, and its seed 4 at 1918ee9 (133.30 MHz) is the buffers' write side,
which ``runs/unit-area-01`` saw fail once at 131.1 MHz.

Whole design
------------

``make synth pack`` at a3b5a3d (the RTL of 262f4bb), at f763c72 (this pass
merged with main's SOQPSK flush age, which gave 91,472 LUT equivalents and
101,098 logic cells at 0c29b60), at 06a91d5 (merged again with main's
third multi-h area pass, which gave 89,227 and 98,613 at 64311de) and at
2ca3c0c (merged with main's stage-ahead SOQPSK engine, which main measured
at 49 LUT equivalents and 71 cells more than 0c29b60). The units are those
of ``scripts/unit_area.py``::

  a3b5a3d  FAIL TRELLIS_COMB    100924 of  83640  120.7%
  f763c72  FAIL TRELLIS_COMB    100158 of  83640  119.7%
  06a91d5  FAIL TRELLIS_COMB     97844 of  83640  117.0%
  2ca3c0c  FAIL TRELLIS_COMB     98242 of  83640  117.5%

==========================  ==================  ==================  ==================  ==================
Unit                        a3b5a3d             f763c72             06a91d5             2ca3c0c
==========================  ==================  ==================  ==================  ==================
Buffers and scheduler       6,426               6,105               6,030               6,039
SOQPSK engines              5,977 to 6,005      5,896 to 5,941      5,900 to 5,963      6,004 to 6,068
Packetizer, network, MAC    5,864               5,769               5,722               5,814
Channelizer                 5,838               5,823               5,806               5,794
Multi-h engines             23,350, 23,289      23,287, 23,364      22,282, 22,356      22,299, 22,295
LUT equivalents             91,354 (109.2%)     90,712 (108.5%)     88,638 (106.0%)     88,988 (106.4%)
Flip-flops, synthesis       72,353              73,100              72,558              72,837
Logic cells after packing   100,924 (120.7%)    100,158 (119.7%)    97,844 (117.0%)     98,242 (117.5%)
Flip-flops after packing    72,221 (86.3%)      72,968 (87.2%)      72,426 (86.6%)      72,705 (86.9%)
==========================  ==================  ==================  ==================  ==================

Against main's own runs with the same multi-h engines the pass takes 760
LUT equivalents and 940 logic cells off at f763c72 (against 0c29b60) and
589 and 769 at 06a91d5 (against 64311de), for about 750 more flip-flops.
At 2ca3c0c the SOQPSK engines are main's, so only the scheduler's and the
packetizer's changes remain; main gave no whole-design figure with both its
multi-h pass and its stage-ahead engine to compare with. The channelizer's
RTL did not change, and main's run at 64311de gave the buffers and
scheduler 5,896 and one SOQPSK engine 6,607 with the old RTL, so a unit's
share in the whole design moves by a few hundred and only the totals
compare. The 14,602 cells that the device still lacks are more than the
four units' whole excess over their estimates.

Checks
------

After each scheduler change ``make unit-scheduler`` passed its 29 cases and
the six review cases with the counts of a3b5a3d, and the lockstep run above
showed no difference on its 55 runs. ``make unit-soqpsk`` gave 47,015 passed
at 2ce9dfd as at a3b5a3d, and 46,498 after the merge with main's flush age
(cf69b52), main's own count. The initial check of the saturating shifts
failed once on a check written with an unsigned part-select, and it caught
a copy of the engine whose mask test was off by one place. ``make
unit-net`` gave the datagram builder's 9 and 102 checks on each of seeds 1
to 4, all passed as at a3b5a3d, and its four-state run saw no unknown
output. At f763c72 (the changes merged with main) ``make lint`` is
clean, ``make unit-buffers`` gives 470,613 passed with the early reads
caught, ``tb/unit/scheduler/planted.sh`` catches all 18 planted faults (its
waveform-switch fault follows the lines that 7ba96fc rewrote), and ``make
tb`` passes its self-test, ``smoke`` (1,874 checks) and ``full_load_short``
(11,221 checks) with none failed, the same counts as in
``runs/unit-area-01``. f2befd3 rewrote three declarations for lint, and
yosys then mapped the scheduler otherwise: seed 4 reached only 100.72 MHz
on the settings tables' EBR into ``rb_rdata`` (102.23, 110.33, 107.17 on
seeds 1 to 3). 2ce974b went back to 7ba96fc's code with the warnings
waived, whose netlist is cell for cell that of 7ba96fc and gives its four
seeds again. At 06a91d5 and again at 2ca3c0c, with main's later engines,
``make tb`` gave its self-test, ``smoke`` (1,874) and ``full_load_short``
(11,221) with none failed. At 2ca3c0c the SOQPSK engine alone (main's)
takes 6,004 LUT equivalents (4,102 LUT4, 839 CCU2C) and 5,834 flip-flops.

Not run: the other top-level cases, ``make net-timing`` for the units other than the
packetizer, the front-end, channelizer and context-port timing (their RTL did
not change) and the whole chip's place and route.
