Noise-free 0.5 Mb/s carriers 8 to 10 kHz off, searched twice
===============================================================

A noise-free ARTM CPM carrier at 0.5 Mb/s 8 to 10 kHz from its channel
centre sometimes first sets its lock flag only in block 38 to 40, ten blocks
after the engines page's limit. Its first timing search picks a wrong timing,
the wrong lock fails the quality test and restarts, and the second search
picks a wrong timing too. We added the top-level case ``multih_offset`` for
it and tried six kinds of change in the class. None acquires every such
carrier by block 30 without making other carriers late. One narrow rule, a
put-back of the least window's frequency word, made nothing worse anywhere
we looked and was built in the class and the RTL, but it mends one channel
of the case and costs the engine far more than a few dozen LUTs, so it was
reverted. The class, the RTL and the engine are as on main, and the case is
a listed miss.

The case
--------

``multih_offset`` runs four noise-free 0.5 Mb/s carriers (channel 29 at
-8,782 Hz, 9 at -8,810 Hz, 17 at +9,240 Hz and 22 at +8,460 Hz, 300 to
337 LSB peak) beside two at 1.5 Mb/s within 10 kHz (channels 10 and 3) for
48.8 blocks. It checks the flag by block 30 (the checker's allowance of
1,228 bits at 0.5 Mb/s), the flag kept from the record of block 40 (its bits
begin at about 4.24 ms) to the end, every bit from 256 bits after
acquisition, eight compared packets a channel and every placed stamp against
167 ns. The seeds of the 0.5 Mb/s channels were taken from a chain-model
scan of the same layout over 138 seeds, among data on which the first two
searches pick a wrong timing.

In ``make tb-cases TB_JOBS=3`` at 30f456c (class and RTL of 262f4bb, 13.9
min), and again at 1027819 after the merge with main (12.6 min), every
packet of the case equals the chain model and 11 checks fail (6,172 pass
with the locked windows from 4.23 ms)::

    FAIL  channel 9 acquires within 1228 bits: four locked records in a row only from bit 1532, 1532 bits after the start
    FAIL  channel 22 acquires within 1228 bits: four locked records in a row only from bit 1552, 1552 bits after the start
    FAIL  channel 29 acquires within 1228 bits: four locked records in a row only from bit 1596, 1596 bits after the start
    FAIL  channel 29 has 8 packets compared after acquisition: 3 compared (1 acquisitions)

The others are the compared-packet counts of channels 9 and 22 and five
stamps of packets sent with NOLOCK set from the wrong locks, 453 to 647 ns
off. Channel 17 acquires after one restart (block 26), the 1.5 Mb/s channels
at the first search (block 13), and every compared packet is error-free.
Every other case gave the counts it gave at 262f4bb.

The scan gives the rates behind the case. Of the 552 bursts of its 0.5 Mb/s
channels, 406 acquire at the first search, 124 after one restart and 22 in
block 30 or later. Of its 276 bursts at 1.5 Mb/s, 255 acquire at the first
search, 20 after a restart and one in block 39 (channel 3, -6,442 Hz).

Cause
-----

At 0.5 Mb/s a 10 kHz offset turns the carrier by 0.25 rad a symbol, more
than the pi/16 step between the two index sequences. With every loop open
(``multih_search_trace --open``, 16 seeds) the window residual at the right
timing is 171 within 2 kHz, 389 to 504 at 4 kHz, 1,247 to 1,401 at 6 kHz,
3,348 to 3,387 at 8 kHz and 4,829 to 4,888 at 10 kHz, against 2,764 to
4,238 at the wrong timings within 10 kHz. From 8 kHz the right timing leaves
2.4 to 4.1 of its 8 closes unconfirmed, as many as a wrong one. The
discriminator loop before the search leaves a carrier near 9 kHz about
7.5 kHz rms off, its bias and the data's phase walk together
(``runs/multih-correlative-acquisition-03``), so about a quarter of these
first searches fail. The restart keeps the wrong lock's word, which is often
as far off, and about one second search in six fails too.

The word also drifts during the search. In channel 22 the first window is at
the right timing (residual 52, 2.6 kHz off), but over the eleven wrong
windows after it the word walks 9 kHz away, and the steering after the
search cannot pull in from 11.5 kHz.

Attempts
--------

Every attempt was an uncommitted copy of the class, run on the 960
noise-free starts at 0.5 Mb/s of the lock checks' random set (96 seeds,
offsets of -10, -4.4, +2.3, +8.9 and +10 kHz, 200 and 482 LSB, 44 blocks;
the starts of ``multih_search_trace --set checks``). A burst acquires at the
first of four flagged records. The model test's 1,000 checked bits need
block 13 or earlier, and the flag limit needs block 29 or earlier. Fixed and
broken count the bursts that cross block 30 against the class, where we
counted them.

==============================================  ==========  ==========  =========  =================
Variant                                         By 13       14 to 29    Later      Fixed, broken
==============================================  ==========  ==========  =========  =================
Class (262f4bb)                                 792         138         30
Up to two more sweeps at +-7.8 kHz after a      669         248         43
search whose least residual is over 800
The same, bar 1,200                             695         225         40
The same, bar 2,000                             717         198         45
The same, bar 1,200, each sweep decided alone   695         222         43
Bar 1,200, loops held in the extra sweeps       695         227         38
The same, bar 2,000                             717         204         39
The same, bar 2,500                             767         164         29         11, 10
The same, bar 3,000                             779         146         35         6, 11
Bar 1,200, every loop held in every sweep       552         350         58
The same, bar 2,000                             588         283         89
Three sweeps always, every loop held            1           924         35
One more sweep (+7.8 kHz, loops held), bar      671         181         108
1,000
The same, bar 1,500                             713         144         103
Restart stepped 7.8 kHz toward the              792         151         17         19, 6
discriminator level when it is over 14
The same, level over 20, 28 or 36               792         139 to 143  25 to 29   3 to 11, 0 to 6
Restart stepped 3.9 kHz, level over 12          792         151         17         15, 2
The same, level over 8 or 10                    792         151         17         16, 3
The same, level over 16 or 20                   792         146, 144    22, 24     10, 2; 8, 2
Restart stepped 1.95 kHz, level over 4 to 12    792         139 to 141  27 to 29   5 to 6, 2 to 5
Restart resumed 4, 8, 16 or 32 symbols before   792         130 to 144  24 to 38   7 to 18, 7 to 20
the search instead of 1
Least window's word put back at the search end  790         124         46
The same, word at the start of that window      766         134         60
The same, word 1 to 4 windows after the least   789 to 793  123 to 128  42 to 44   6 to 10, 20 to 23
The same, only when the word drifted 4 to 10    788 to 791  129 to 137  32 to 43   0 to 3, 2 to 16
kHz since
The same, least under 300 and drift over        792         138         30         0, 0
rate / 32 (built, then reverted)
Window residual keeping half, three quarters    773 to 785  141 to 151  34 to 36
or all of the mean error
Discriminator loop at half, a quarter or twice  746 to 775  140 to 165  40 to 53
its gain while searching
==============================================  ==========  ==========  =========  =================

- More sweeps. A search whose least residual stays over the bar runs again
  with the word 7.8 kHz (rate / 32, pi/16 a symbol) up, and then down. Run
  always with every loop held, the three sweeps are the sequential form of
  the side-by-side trellises of ``-03``, and the wrong first hand-overs fall
  from 168 to 34. But each extra sweep costs 144 symbols (7 blocks), a lock
  after two of them restarts too late for block 30, and a bar low enough to
  catch most wrong searches also repeats about one right search in eight,
  which then misses the model test's 1,000 bits. With the loops running,
  the word walks several kHz during a sweep, so a fixed step from its end
  seldom lands near the carrier.
- The restart stepped by the discriminator level. During a wrong lock the
  word holds still, and the level (the scaled discriminator's mean over
  1,024 samples, 2.85 a kHz) has the right sign in 58 of the 64 restarts
  whose kept word is more than 6 kHz off, and in all 40 of them where it
  reads over 14. The best form steps the word 3.9 kHz (rate / 64) its way
  when it reads over 12, and leaves 17 bursts late instead of 30. Its model
  test passes 140 checks instead of 135 and no check gets worse (three
  checks of the 0.5 Mb/s bursts at 200 to 500 ppm, the flagged records of
  the mid-block +2.3 kHz burst and the mid-block stamps within 10 kHz
  pass). Over every lock check no run fails that passed, 8 of the 32-seed
  transmitted bursts acquire in block 25 or 26 instead of 38 or 39, and the
  arrival check fails 486 runs instead of 492. Noisy runs are unchanged.
  But the level is a mean over about 80 symbols of the data's walk, and
  with a small error its sign is wrong about one time in eight past a bar
  of 14, so 2 of the 960 bursts that acquired in time after a restart are
  late with it. In the chain model of
  ``multih_offset`` channels 9 and 29 acquire in blocks 26 and 27, and
  channel 17 moves from block 26 to 39, its level reading -19 with the word
  3.0 kHz below the carrier, as channel 9's reads -19 with the word 8.2 kHz
  above. That costs carriers flags they now get, so it was not built. The
  7.8 kHz step at a level over 14 also mends channel 14 of ``multih_ppm``
  but breaks 6 bursts and a model-test check.
- The restart resumed earlier, so that the discriminator loop runs again
  before the second search for 3 to 31 symbols, moves as many bursts late as
  it mends, which shows how much the second search hangs on the data it
  happens to see.
- The least window's word put back. Put back always, it mends channel 22,
  whose right window came first, but most searches gain from the drift,
  which the windows next to the right one pull towards the carrier, and
  with a drift bar in kHz it broke 1.5 Mb/s channels of the top-level
  cases (channel 18 of ``multih_ppm`` never acquired). See below for the
  form that was built.
- The search statistic and the loop gains. Charging part or all of a
  window's steady error, or running the discriminator loop slower or faster
  while searching, each leaves more bursts late, as the statistic and gain
  changes of ``-03`` and ``-04`` did.

At a failed search end nothing we read gave the error's sign well: the
word's own sign gives it in 173 of the 253 searches whose least residual is
over 1,200, the level in 108 and the mean confirmed error in 109.

The put-back that was built
---------------------------

At a window end with the least residual the search keeps bits 31:16 of the
frequency word as the close began. If at the last window end the least
residual is under 300 and the word has since moved more than rate / 32
(pi/16 a symbol) from the kept one, the next close, which only walks the
timing, replaces its frequency step with the one that puts those bits back.
It waits a close because the last window's least residual is known in clock
9 of its close, after the close's steps. In the class (ab5f720) it changed
nothing but channel 22 of ``multih_offset``, which acquires in block 13
instead of 38. The model test gave the same 135 of 161 line for line, the
960 starts and every lock check but one arrival run were unchanged (that
run, 30 dB and +10 kHz after 1.2 ms of noise, flags in time, so the check
fails 491 of 960 instead of 492), the chain model of every top-level case
gave the same records except in that channel, and over 159 seeds of the
case's layout it moved 2 of 954 bursts, 38 and 26 to block 13, and none
the other way.

The close module kept the word with the least residual, took the word at a
window end from the ring's stage 3 in clock 6 (it includes the
discriminator term of the slot's last sample, which stage 0 in clock 0 does
not), formed the drift in clocks 7 and 8, and the put-back close read the
ring's stage-0 word in clock 0. Context word 114 carried the word and bit
31 of word 41 the owed put-back. The engine bench agreed with the class in
every case, and a new put-back case (eight channels started in the last
search window, 40,534 checks, six put-backs, one owed across a block end)
and two planted faults (a put-back at any drift, a window word read in
clock 8) failed as they should. But synthesis alone gave the engine 15,225
LUT4, 3,339 CCU2C, 547 TRELLIS_DPR16X4 and 16,976 flip-flops against
14,684, 3,297, 553 and 16,675 at 679bb3c, 601 LUT equivalents more, mostly
because the least window's memory with its new read ports left LUT RAM.
A leaner form (bits 31:20, the drift tested at the put-back close against
rate / 2^25 as a ones' complement, no extra read of the least residual)
still gave the close module alone 2,993 LUT4, 595 CCU2C and 54
TRELLIS_DPR16X4 against 2,917, 584 and 48, 122 LUT equivalents more, and
it was not run on the bench. Either is far beyond the few dozen LUTs the
engine may grow for a rule that brings one burst in 954 inside block 30,
so d3ad035 reverts it. Place and route was not run with it.

What it would take
------------------

Only a search that tries about three frequencies at every timing within the
same 144 symbols picks the right timing in most of these starts, and that is
the side-by-side trellises of ``-03``: two more sets of differential metrics
and survivors, held quadratures, deferred errors and residuals per slot, and
a rotation index through the trellis unit and the close module. That is far
more than the few dozen LUTs this change could take, so it was not built.

Runs
----

``make tb-cases TB_JOBS=3`` at 30f456c and at 1027819 gave the case's
figures and those of the class for every other case. The attempts ran in a throwaway probe
linked to the model library, which drives the modulator and the class as
``multih_search_trace`` does (about 3 s for 960 starts on three threads).
The stepped restarts also ran through ``test_multih_correlative``, every
check of ``multih_lock_checks`` (16 or 32 seeds, and 96 for the transmitted
check) and ``tlmrx_model`` on the ADC files and options of every top-level
case with a multi-h channel. The scan ran ``stimgen`` and ``tlmrx_model`` on
the case's layout with the sample 0 of the Verilator run.

With the 3.9 kHz step the chain model changes the records of nine top-level
cases. In ``multih_offset`` the three channels above change block. In the
others (``full_load_reset``, ``multih_clean``, ``multih_ppm``,
``packet_words``, ``resets``, ``resets_dsp``, ``resets_dsp_loss`` and
``sram_load``) no channel acquires in another block, and 1 to 31 records
differ a channel, mostly unflagged ones around a restart. Six flagged
records of channel 2 of ``multih_clean`` after its acquisition differ, and
one of channel 12 of ``resets_dsp``.

Not checked
-----------

- Only the put-back reached the RTL and the engine bench, and no attempt
  reached a top-level run, so what the stepped restart's changed records of
  those eight cases do to their checks is not known.
- The probe, the knobs of the variants and the scan script were throwaway
  and are not committed.
- Noisy carriers were run only with the stepped restarts, through the lock
  checks.
- The late 1.5 Mb/s burst of the scan (channel 3, block 39) was traced in
  the class only: its first search begins 5.7 kHz off, finds no clean
  window (least residual 11,173) and hands over 39.7 kHz off, the second
  begins there and hands over 10.2 kHz off, and the third acquires. Why
  the word walks that far during a 1.5 Mb/s search was not looked for.
