Top-level case runs before 3880787
==================================

The verification page gives every top-level case as it stands at 3880787.
This record keeps the runs before that, each with its commit, what changed
between them, and the faults of the bench and the chain model that the first
runs found. Full runs used ``make tb-cases`` and single cases
``tb/top/run_case.sh <case> verilator``, as each section says. Counts are
checks passed and failed.

Bench and model faults before d42e511
-------------------------------------

These faults of the bench and the chain model were found and fixed before the
first full run:

* Every case wrote SOQPSK-TG loop words older than those of the engines page,
  and no multi-h loop word at all, so every multi-h channel ran with its loops
  off. With the engines page's words both SOQPSK-TG channels of ``smoke``
  decode, and in ``soqpsk32`` the channels without packets after acquisition
  went from 17 to 1.
* The chain model cut blocks as its channelizer made frames, so a block whose
  end fell in the last frames before a stop ran in full, while the receiver
  closed it with the gap flag. It now cuts them four frames behind the write
  side's count and takes the count at the stop from the log.
* An ``eng_rst`` pulse during a clock loss was not logged, so the model did
  not restart its engines (``resets_eng_loss``). Dropped, lost and late blocks
  and descriptors sent without their context after ``ctx_cancel`` were not
  logged either, and the checker had no allowance for the records that
  ``eng_rst`` and ``clk125_rst`` discard.
* The channelizer comparison added the restart frame to a count that the
  receiver already starts at the seed, so every restarted segment of the
  clock-loss cases failed.
* ``resets_dsp`` expected ``POWER_LENGTH`` to return to 256 at ``dsp_rst``,
  against the settings rule, and the two loss cases did not poll ``STATUS``
  across their stops.

==========================================  ===========  ===========
Run                                         874feaa      d42e511
==========================================  ===========  ===========
Cases with packets unequal to the model     6            0
Cases with channelizer words unequal        4            0
``soqpsk32`` channels never found           13           0
``soqpsk32`` channels with no packet        17           1
after acquisition
==========================================  ===========  ===========

An earlier run found one design fault. Before the halfband's ``hb_valid``
reached the channelizer, the channelizer at the top took 14 samples from
before the first valid halfband output. With 14 zero samples put in front of
the model's input all 123,422 words were equal. The first cases also sent
host traffic before the power-up resets had ended (174 us), so no request was
answered. That was a fault of the cases, which now start at 200 us.

The era filter of the chain model (settings changes logged before an
``eng_rst`` that were not applied by then are dropped) was run with every
reset case. No case leaves such a change pending. On the captures of d42e511
a build without the filter gave the same records as the committed model in
every reset case with an engine or stream restart (``resets``,
``resets_eng``, ``resets_eng_loss``, ``resets_dsp``, ``resets_dsp_loss``,
``resets_clk125``) and in ``clock_loss``, so the filter is kept as a guard
that no case exercises.

Full run at d42e511
-------------------

Every case was run by ``make tb-cases BUILD=<folder> TB_JOBS=3`` at d42e511,
in Verilator on the receiver top with both multi-h engines built. In every
case every packet the receiver sent equals the chain model's record, bits and
flags, and the channelizer words equal the model's in every start. Every case
failed a check against the transmitted bits or a rule, so each was listed in
``tests/known_failures.txt``, and the run ended with 26 known misses (the 25
cases and the neighbour comparison). ``soqpsk32_rated`` was added after that
run and run alone at cafc3a4, with one more known miss. Its row below comes
from that run.

=================  ======  ======  ==============================================
Case               Passed  Failed  What failed
=================  ======  ======  ==============================================
smoke              1,849   9       multi-h bits
full_load          15,426  151     multi-h bits, five SOQPSK-TG channels with
                                   fewer than ten packets after acquisition and
                                   one that never acquires
full_load_short    11,056  60      multi-h bits, one SOQPSK-TG channel never
                                   acquires
soqpsk32           19,579  10      one SOQPSK-TG channel never acquires, four
                                   acquire after 1,523 to 1,872 bits
soqpsk32_rated     19,616  9       four SOQPSK-TG channels acquire after 1,761
                                   to 2,000 bits, five have fewer than ten
                                   packets after acquisition
sram_load          16,754  27      multi-h bits
image_pairs        2,006   12      multi-h bits, SOQPSK-TG channel 31 at
                                   -30 kHz never found
image_single       1,072   1       2 bit errors in one multi-h packet
clock_loss         11,178  92      multi-h bits, SOQPSK-TG channel 26 (0.5 Mb/s)
                                   never sets its lock flag four records in a
                                   row between the stops
clock_loss_long    3,897   27      multi-h bits
lock               3,503   19      lock windows (both waveforms)
neighbours         4,370   42      multi-h bits
neighbours_fade    4,346   42      multi-h bits, SOQPSK-TG channel 12
                                   reacquires after 1,527 bits
packet_words       3,336   12      multi-h bits
register_map       23,135  7       multi-h bits
register_traffic   4,837   20      multi-h bits
resets             4,557   16      multi-h bits
resets_clk125      2,736   8       multi-h bits
resets_dsp         3,027   16      multi-h bits
resets_dsp_loss    2,617   8       multi-h bits
resets_eng         3,075   6       multi-h bits
resets_eng_loss    2,758   1       multi-h bits
resets_reg         3,052   18      multi-h bits
resets_rx          2,953   11      multi-h bits
stamps             3,220   33      stamps up to about 310 ns off (limit
                                   167 ns), multi-h bits
waveform_change    3,048   9       multi-h bits
=================  ======  ======  ==============================================

The neighbour comparison failed on the multi-h channels 9, 11 and 13, whose
packets differ between ``neighbours`` and ``neighbours_fade``, and the
SOQPSK-TG neighbours stayed identical.

At that run the multi-h engine, which the RTL and the model run alike, made
errors after its lock flag set, from a few in a thousand bits to a third of
them. The page put this down to its 16-state detector needing thousands of
bits to settle (``runs/ber/multih.rst`` counts its errors from bit 8,000),
against bursts of 1,000 to 2,500 bits in the cases. In ``full_load`` the multi-h channels
with offsets of 7 kHz or less (0, 6, 10 and 30) made 4 or 5 errors each in
the 1,600 to 2,100 bits that were found in the transmitted bits, and no
packet of the others, at 13 to 29 kHz, was found at all. Every SOQPSK-TG
packet found in the transmitted bits was error-free. The misses of SOQPSK-TG
were acquisitions and lock flags that took longer than the cases allow
(1,500 bits), mostly at offsets of 20 to 30 kHz, at 0.5 Mb/s between clock
stops, and in ``soqpsk32``, whose Doppler ramps are far beyond the waveform
page's. ``soqpsk32_rated`` keeps its ramps within the waveform page and still
missed at offsets of 14 to 30 kHz, so the ramps were not the only cause
(channel 2 acquired there, unlike in ``soqpsk32``).

At full load no block was late or dropped. ``doc/budgets.rst`` gives the
pin-to-wire times and the SRAM traffic of this run.

``stamps`` was run alone again at 044fe0f, after the first-bit and
carried-bit roundings. It passed 3,234 checks and failed 19, all on the
multi-h channel 27 at 0.5 Mb/s, whose packets are not found in the
transmitted bits. Every stamp of channels 6, 11 and 18 then lay within
167 ns (worst -161 ns), and ``runs/stamps-01`` gives the figures.

Loop words per rate band, 8c510b7
---------------------------------

The cases then took one SOQPSK-TG loop word per rate band (8df13d8), and
every case was run again with those words at 8c510b7. ``soqpsk32_rated``
then acquired every channel within 1,500 bits (19,932 checks passed, 1
failed, on channel 13 after its fade), ``full_load_short`` and
``neighbours_fade`` had no SOQPSK-TG miss left, and ``smoke`` gained one
(two decoded errors of channel 0 before its acquisition).
``runs/ber/soqpsk_acquisition.rst`` lists every SOQPSK-TG change.

Single runs up to ade7a58
-------------------------

At ad07a14 the known-failure list named all 26 cases and the neighbour
comparison, so ``make tb-cases`` ended with 27 known misses while nothing
changed. The case ``adc_setup`` came later (ade7a58) and was not listed,
because it passes (1,632 checks, none failed, ``tb/top/run_case.sh
adc_setup`` at d4da54b). The register-protocol change of 9de86bd (a
rejection keeps the request's own number and carries E in its data) came
after the 8c510b7 run, and the checker and its self-test follow it. After it
``stamps`` and ``packet_words`` ran at b3a2ecd (``runs/stamps-01``),
``resets``, ``resets_reg`` and ``clock_loss`` at ade7a58 (below), and the two
cases of ``make test`` at ad07a14 (``make tb`` on a clean clone):

=================  ======  ======  =============================================
Case               Passed  Failed  What failed
=================  ======  ======  =============================================
smoke              1,850   10      multi-h channels 5 and 31, and the
                                   zero-errors check of SOQPSK-TG channel 0
full_load_short    11,183  59      multi-h bits only (13 channels)
=================  ======  ======  =============================================

Both were the listed misses. Every packet equalled the model's, and every
register answer of ``smoke``'s session passed. In ``full_load_short`` every
SOQPSK-TG channel passed, the worst pin-to-wire time was 248.9 us and the
SRAM carried 2.362 Gb/s at 99.7% bus efficiency.

The ADC setup port was first checked at ade7a58, where ``adc_setup`` passes
every check. At that commit ``resets_reg``, ``resets`` and ``clock_loss``,
which judge the setup frames after their resets and the ``STATUS`` polls,
failed only on the channels their known-failure entries named (3,057, 4,558
and 11,280 checks passed). The planted faults of that commit are on the
verification page.

Full run at e9da744
-------------------

Every case ran again at e9da744 (``make tb-cases TB_JOBS=8`` on a clean
clone, 7.8 minutes on 15 cores), after the protocol fixes, the reset tree and
the stamp and area changes. ``adc_setup`` passed and the other 27 ended as
their listed known misses:

==================  ======  ======
Case                Passed  Failed
==================  ======  ======
adc_setup           1,632   0
clock_loss          11,280  92
clock_loss_long     3,930   27
full_load           15,584  146
full_load_short     11,184  59
image_pairs         2,025   12
image_single        1,075   1
lock                3,509   19
neighbours          4,361   42
neighbours_fade     4,331   41
packet_words        3,327   12
register_map        23,143  7
register_traffic    4,843   20
resets              4,558   15
resets_clk125       2,738   8
resets_dsp          3,029   16
resets_dsp_loss     2,654   8
resets_eng          3,075   6
resets_eng_loss     2,795   1
resets_reg          3,057   18
resets_rx           2,958   11
smoke               1,851   10
soqpsk32            19,842  3
soqpsk32_rated      19,933  1
sram_load           16,744  27
stamps              3,230   19
waveform_change     3,049   9
==================  ======  ======

The neighbour comparison passed 5 checks and failed 3, the multi-h channels
9, 11 and 13.

Four cases at f05ca9c and 987af00
---------------------------------

Four cases came after that run: ``resets_dsp_gap``,
``waveform_change_burst``, ``soqpsk_power_of_two`` and ``multih_clean``.
Each was run alone (``tb/top/run_case.sh <case> verilator`` on the bench that
``make tb-smoke`` builds) with the cases and checker of f05ca9c, whose RTL is
that of 83f31f4. All four failed and were listed. Every packet equalled the
model's, so the failures were found only against the transmitted bits, the
stamps and the block counters.

======================  ======  ======  =====  ==========================================
Case                    Passed  Failed  Run    What failed
======================  ======  ======  =====  ==========================================
resets_dsp_gap          1,673   16      70 s   no GAP packet at 2, 11, 23 and 39 frames,
                                               the channel starts again from acquisition,
                                               and ``DROPPED_TOTAL`` counts the lost block
                                               while ``LATE_TOTAL`` does not
waveform_change_burst   2,886   37      105 s  flush packets of 96 and 148 bits with 29
                                               and 39 wrong, stamped 22.5 us early and
                                               10.5 us late, and channel 12's multi-h bits
                                               after its change
soqpsk_power_of_two     726     1       52 s   14 wrong data bits in one packet, about 630
                                               bits after acquisition
multih_clean            2,492   60      84 s   the multi-h bits of both channels
======================  ======  ======  =====  ==========================================

Run times are wall-clock on a machine shared with other runs. In
``resets_dsp_gap`` the resets at 69 and 149 frames come after the channel's
previous block has been stored. Their GAP packets held the transmitted bits
up to 5.0 and 4.7 us before the rise, the first packet after each restart
had NOLOCK clear, and no counter moved. Only the lock check before the reset
at 69 frames failed, because the channel was still reacquiring after the
reset at 39 frames.

At 987af00, with the restart hold and the flush block's settings in the RTL,
``resets_dsp_gap`` passed all of its 1,781 checks. The resets at 2, 11, 23
and 39 frames held ``dsp_rst`` for 21.1, 18.0, 14.1 and 9.2 us while the
channel's previous block finished, and those at 69 and 149 frames for 2.6
and 2.8 us. ``waveform_change_burst`` passed its flush checks and failed 31
(2,834 passed), all on channel 12's multi-h bits after its change
(``runs/restart-hold-01``, ``runs/flush-settings-01``).

On the ``waveform_change`` run of f05ca9c, where ``RATE`` and ``LOOP`` are
written after the boundary, ``--flush 9`` passed for the channel that leaves
SOQPSK-TG. ``--flush 21`` failed there on two multi-h packets with 3 and 6
errors before the change, which that case's own comparison already counts.

Lock loss, 1PPS crossing and receive overflow, 6f5c10c to d719900
-----------------------------------------------------------------

``resets_lock_loss``, ``resets_clk125_pps`` and ``rx_overflow`` were run one
at a time by ``tb/top/run_case.sh <case> verilator`` at 6f5c10c, where each
failed in the checks of its own rule:

=====================  ======  ======  =======  ==============================================
Case                   Passed  Failed  Run      What failed
=====================  ======  ======  =======  ==============================================
resets_lock_loss       3,087   115     2.2 min  ``clk125_rst``, ``rx_rst`` and ``reg_rst`` rise
                                                again 1,005 us after the oscillator returns,
                                                the 111 ``DGRAM_LIMIT`` reads from 2.4 ms on
                                                return 0x5C0, and ``phy_rst_n`` rises at
                                                12.79 ms instead of about 11.02 ms
resets_clk125_pps      300     5       15 s     ``TIME_PACKETS`` and ``PACKETS_DROPPED`` read
                                                1, and the three later time packets carry 1
                                                to 3 instead of 0 to 2
rx_overflow            1,408   1       18 s     50 of the 101 reads get no answer, and
                                                ``RX_OVERFLOW`` grows by 28
=====================  ======  ======  =======  ==============================================

The run times are wall-clock times of the whole script on a shared machine.
In ``rx_overflow`` the first 51 reads were answered, those before the first
lost one with status 2 and the rest rejected as ahead of E, and the other
receive error counters read 0.

At 0e29a43, whose pulse crossings take no reset and whose receive MAC counts
every frame refused by a full FIFO, the three passed with 3,201, 305 and
1,385 checks (``runs/pulse-crossings-01``). In ``rx_overflow`` there 51 of
the 101 reads got no answer and ``RX_OVERFLOW`` grew by 51. The one extra
loss comes from the overflow entries written between frames, which take FIFO
room ahead of the next request.

On runs of ``smoke`` and ``resets_clk125`` at b7cbbb2, whose bench and design
are those of 6f5c10c, the two cases gave 1,851 passed and 10 failed and 2,738
passed and 8 failed without ``--exact-time-sequence 1``, the figures of
e9da744, so the changes to the oscillator, PLL and PHY models left them
alone.

At d719900, where the 1PPS synchronizer clears to 1 and the refused count
stops at 4,095, the three passed again with the same 3,201, 305 and 1,385
checks, and ``RX_OVERFLOW`` again grew by the 51 unanswered reads
(``runs/release-and-overflow-01``).

Resets at full load, 4c2b1c9
----------------------------

``full_load_reset`` was run alone (``tb/top/run_case.sh full_load_reset
verilator`` with ``TB_NO_BUILD=1`` on the bench that ``make tb-smoke``
builds) at 4c2b1c9, whose RTL is that of dfa69ca. It took 53 s of wall-clock
time and ended as a listed miss, because the multi-h channels do not deliver
the transmitted bits:

=====================================  =================================
Item                                   Result
=====================================  =================================
checks                                 20,073 passed, 154 failed, every
                                       failure a multi-h channel's bits
                                       against the transmitted bits
packets against the model              every packet equal, bits and flags
channelizer words                      equal in all three starts
resets (stop frame, ``dsp_rst`` held)  frame 24, 36.1 us and frame
                                       1290, 37.9 us
GAP packets                            31 and 32, none from channel 3,
                                       whose boundary the first stop
                                       (frame 24) fell on
SOQPSK-TG GAP packets                  all 31 carry the transmitted bits
                                       up to 1.0 to 5.0 us before the
                                       rise, lock flag kept
``LATE_TOTAL``, ``DROPPED_TOTAL``      0 before, after each hold and at
                                       the end, no block lost
``dsp_clk`` windows                    status 2 at 5 and 15 us after each
                                       rise, the first access after each
                                       hold executed
worst pin to wire                      255.6 us (channel 30)
=====================================  =================================

The resets came after SOQPSK-TG channel 9 (-30 kHz) had set its lock flag,
about 1,400 bits after its carrier starts. ``resets_dsp_gap`` still passed
all of its 1,781 checks with the code that ``--reset-gap`` and
``--reset-gaps`` share.

Stops on a block boundary, c1ce108
----------------------------------

The checker has required a GAP packet from a channel whose boundary the stop
falls on since 3fc6f17. On the RTL of that commit such a channel sent its
block up to the stop as an ordinary packet, and the decisions still held for
it came out first in its next packet, stamped in the new stream. The model
did the same, so every packet still equalled it. ``stop_boundary`` was run
alone at c1ce108 (41 s) and ended as a listed miss:

=================================  ============================================
Item                               Result
=================================  ============================================
checks                             1,914 passed, 7 failed
stops                              loss with 2,720 frames done, ``dsp_rst``
                                   with 3,752 (held 19.0 us)
GAP packets                        channel 21 at the loss, channel 20 at the
                                   reset, each with the transmitted bits up to
                                   1.8 and 5.0 us before the stop, none from
                                   the channel on its boundary
first packet after the restart     channel 20 after the loss and channel 21
                                   after the reset start with bits that
                                   reached the pins 25.8 and 25.6 us before
                                   the stop
``DROPPED_TOTAL``, lost blocks     unchanged at the reset, with one GAP packet
                                   missing
=================================  ============================================

Of the other cases with stops, ``clock_loss`` (1,280 frames done, on
multi-h channel 0's boundary) and ``full_load_reset`` (4,120, on channel 3's)
each missed at that stop, and the rest failed nothing new. The mend
(e0908da, merged at 3880787) and the counts before and after it are in
``runs/stop-boundary-01``.

Not checked
-----------

The single-case runs were judged by the cases and checker of their own
commit, so their counts can differ from a full run for that reason alone.
The era filter was not checked again with the cases added after d42e511.
