Channel buffers and block scheduler
===================================

Every channel's samples wait in a buffer until an engine slot takes them one
block at a time. The write side stores the channelizer stream on ``dsp_clk``.
On ``eng_clk`` a frame reader follows how far the buffers are filled, and the
scheduler cuts each channel's stream into blocks and picks a free slot of an
engine of the channel's waveform for every complete block. A copy port then
moves the block into that engine's sample cache, and only then does the
scheduler send the descriptor and the order to load the channel's context.
The parts sit in ``rtl/buffers/chan_buffers.sv`` (buffers, copy ports and
caches), ``rtl/buffers/sample_cache.sv``, ``rtl/buffers/frame_reader.sv`` and
``rtl/scheduler/block_scheduler.sv``, and ``rtl/scheduler/buffer_scheduler.sv``
joins them into the unit that the top level instantiates.

Ports
-----

``buffer_scheduler`` carries the formats page's interfaces. The table lists
the ports that the formats page does not define, or that differ from it.

===================  =====  =========  =========================================
Port                 Width  Direction  Meaning
===================  =====  =========  =========================================
wr_frames_done       12     out        complete frames, binary, ``dsp_clk``; for
                                       a ``gray_sync`` into ``reg_clk``
dsp_rst              1      in         also read by the reader through a
                                       six-stage ``sync_bit``
adc_lost             1      in         clock monitor level, any domain (the unit
                                       synchronizes it)
rtc_eng              48     in         RTC in ``eng_clk``, binary as the top's
                                       ``gray_sync`` delivers it
frame_seed           32     out        frame the write side starts from when
                                       ``dsp_rst`` falls, ``eng_clk`` register
                                       read in ``dsp_clk`` (see `Frame seed`_)
reseed_frame         32     out        restart frame if the stop was a loss,
                                       ``eng_clk``, register 0x0308
stream_running       1      out        the reader follows a running stream
st_valid, st_ready,  5 x    in         the engines' store handshake and
st_chan              1/1/5             channel, watched to tell begun stores
restart_hold         1      out        keeps ``dsp_rst`` asserted after a stop,
                                       ``eng_clk`` (see `Restart hold`_)
cfg_change_*                out        settings log, see below
===================  =====  =========  =========================================

``frame_seed`` is the unit's only output read in another domain without a
synchronizer. The rules that make this safe are in `Frame seed`_.

Channel buffers
---------------

Each channel has one 512 x 36 EBR. Sample ``ch_*`` of frame f is written at
address f mod 512 in the word layout of the data formats page, one clock
after it arrives. The gap and spare bits are always zero, so only 34 bits are
stored and the two constant bits are put back at the read port. A block that
was cut short by a clock loss is marked in its descriptor, not in its words.

The write side counts the samples of each frame from ``ch_first`` and, in the
clock that writes the 32nd sample of frame f, publishes f + 1 (the number of
complete frames, modulo 4096) through ``gray_sync`` into ``eng_clk``. The
count enters the Gray register on the same edge as the word, so a clock that
stops right after a frame never leaves that frame unpublished. The same
binary count leaves the unit as ``wr_frames_done`` for a second ``gray_sync``
into ``reg_clk``.

``dsp_rst`` clears the count only on its seventh ``dsp_clk`` edge. Until then
the last count stays in the Gray register, and the reader takes its stop from
its own copy of ``dsp_rst`` (see `Frame reader`_). The delay matters at the
12-bit wrap: with the count at 4095, the zero of a reset looks exactly like
the next frame.

Copy ports and sample caches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines never read the channel buffers directly. Two copy ports move one
block at a time, one word per ``eng_clk``, from the buffers into the sample
cache of the engine that will run it. Port 0 serves the even channels and
port 1 the odd ones, so every buffer takes its read address from one port
register and no address selection is needed. The load follows from the
rates: 32 channels at 3.125 Msps are 100 M words/s, or 1.333 words per
75 MHz clock, and each port carries half of it (0.667 of its clocks), a
margin of 1.5. The same margin holds when the enabled channels are all even
or all odd, because a port never carries more than 16 channels. The
scheduler testbench counts the busy clocks of each port, and at full load
(``sched_copy_load``) both ports are busy 0.667 of the time.

A copy goes through four registers before it reaches a cache:

=====  ==================================================================
Clock  Step
=====  ==================================================================
0      port sequencer holds the address, the EBR reads it
1      EBR read register, cleared by the EBR's own synchronous reset
       unless the port reads this buffer
2      OR of four buffers of the port
3      OR of the four group results, the port's data register
4      cache EBR write through its own input registers, the tags a clock
       later, then the copy is reported done
=====  ==================================================================

Because every unread buffer's read register is zero, a port's word is a plain
OR of its 16 buffers, and the only wires that cross the die are the two ports' data
registers (34 bits each) with their write enables, region, word and channel
fields, going to the five caches. The gap and spare bits are put back at the
cache's read port.

Each engine has a cache of 8 regions x 256 words (4 EBR), two regions per
slot, used in turn by the slot's blocks. A slot holds at most a running and a
waiting block, and ``slot_free`` rises only after the running one has ended,
so the region that a new block overwrites belongs to a block that has
finished reading. A small table holds each region's channel and a valid bit.
The first word of a copy clears every other region of the same channel and
tags its own region. An engine read compares ``rd_chan`` with the eight tags,
reads word ``rd_addr`` mod 256 of the matching region and returns it exactly
two clocks after ``rd_en``, as the data formats page requires. The tag
compare sits between the engine's address register and the cache EBR, and
the data leave the cache from a register. A channel has one block in flight,
so at most one tag matches. In simulation the cache checks that every read
matches exactly one region whose copy is complete, and counts any other read
(``early_reads``); both testbenches require the count to stay at zero.

The cache has no fill register of its own. The port's word, word number and
region go straight to the cache EBR, whose input registers take them, and
only the tag fields are registered in the fabric. The cache and pin-time
memories carry yosys's ``no_rw_check``, so synthesis adds no registers to
resolve a read and a write of one address in the same clock. In the cache a
read goes only to a complete region and a fill only to the slot's other
region, so the two never meet.

The scheduler never starts a copy into an engine that the other port is
filling, because a cache has one write port. Both port pipelines have the
same length, so the tail of one copy cannot meet the head of the next.

Frame reader
------------

The reader registers the Gray-synchronized count every clock and extends it
to a 32-bit frame count of its own. In normal operation the count steps by one
every 32 ``dsp_clk`` cycles (24 ``eng_clk`` cycles at the nominal rates).

==============  ===========================================================
State           Leaves when
==============  ===========================================================
``ATTACH``      after ``eng_rst`` and 8 clocks for the synchronizers to
                settle: a steady count joins the stream at the next
                multiple of 8, a zero count waits for the start,
                ``adc_lost`` or ``dsp_rst`` waits for the zero
``RUNNING``     ``dsp_rst`` (synchronized) or any step other than 0 or +1
``WAIT_ZERO``   the write side shows 0 (its reset) for two clocks
``WAIT_START``  ``adc_lost`` and ``dsp_rst`` low and a nonzero count, the
                same two clocks running
==============  ===========================================================

A stop keeps the last count S, and every channel's partial block ends at S.
``adc_lost`` does not stop the stream by itself, because the reset
controller raises ``dsp_rst`` for every loss. It only decides the seed, and
it arrives more than 100 ns before the reader's copy of ``dsp_rst``. A clock
that the monitor flags while it still runs (a 1.5% drift) therefore stops at
the same count as the write side. When the first count after the restart is
``frame_seed + 1`` and the seed is not zero, the count continues from the
seed. A first count of 1 is a start from frame 0. Anything else is counted in ``index_errors`` and joined at the
next multiple of 8. Each start begins a new epoch (a 2-bit number), which the
scheduler uses to tell the blocks of the stopped stream from the new ones.

The two-clock filter matters because a restart is a multi-bit jump of the
Gray code, and the synchronizer can show a mixed value for one clock.

``dsp_rst`` reaches the reader through a ``sync_bit`` of six stages. The
count alone can't show a reset when it sits at 4095 or 0 (a reset at frame
8192, for example), because the write side's zero then looks like the next
count or the same one. Six stages put the reset between the two counts that
matter. A count published before ``dsp_rst`` rose reaches
``frame_count`` within five ``eng_clk`` edges after its publication, one of
them lost to metastability, and the reset needs at least six edges after it
rose, so the last count is always taken. The zero comes
from the seventh ``dsp_clk`` edge of the reset, at least three ``eng_clk``
edges after the reset's own first capture, so it reaches the reader no
earlier than the reset, and a stop has priority in that clock.

Frames done at a stop
~~~~~~~~~~~~~~~~~~~~~

The frames done at a stop, N, are the write side's count of complete frames
(``wr_frames_done``, modulo 4096) at the moment ``dsp_rst`` rises, and the
reader stops at exactly that count. Its last block of every channel ends at
N, frames 0 to N - 1 of the epoch are read, and nothing after them. The
scheduler testbench checks this at every stop, and the chain model takes N
as ``--frames-done``. At a clock loss the clock has stopped long before
``dsp_rst`` rises (at ``adc_lost``, 10 us later), so N is simply the last
frame written. For a reset from a register N is the count in the clock the
pulse starts.

Frame seed
~~~~~~~~~~

The write side restarts its frame numbering from ``frame_seed`` when
``dsp_rst`` falls: the channelizer's first frame is ``frame_seed`` and the
capture's first pair count is 32 times it. The reader sets the seed when it
sees a stop.

=====================================  ====================================
Stop                                   ``frame_seed``
=====================================  ====================================
configuration (power-up)               0
ADC clock loss (``adc_lost``)          S rounded up to a multiple of 8
``dsp_clk`` reset from a register      0
register reset, then a loss before     S rounded up to a multiple of 8
the reset ends
=====================================  ====================================

For example, a loss at S = 300 gives a seed of 304, the write side's first
frame after the return is 304, its first published count is 305, and the
reader continues from 304 in the same epoch numbering. Gap blocks of the
stopped epoch that are still waiting are then dispatched as usual, because
the count went on.

The seed is an ``eng_clk`` register read by ``dsp_clk`` flops without a
synchronizer. It changes within 0.3 us after ``dsp_rst`` rises (the reader's
view of ``adc_lost`` or ``dsp_rst``), and once more if a loss follows a
register reset, which then holds ``dsp_rst`` for at least 1 ms. It then holds
until the next stop, which can't come before ``dsp_rst`` has fallen and the
stream has restarted. ``eng_rst`` does not touch it, and configuration sets it to 0.
The dsp side loads its counters from it on every clock while ``dsp_rst`` is
held, so the value in use is the one of the last reset clock. That value has
been stable for at least 1 ms after a loss (the return qualification) and for
at least 2.2 us after a register reset (the 2.56 us pulse less the reader's
0.3 us), hundreds of ``dsp_clk`` periods, so no bound on its routed delay is
needed beyond one period. A ``dsp_clk`` reset that the reader meets while it
is still joining after ``eng_rst`` leaves the seed unchanged, so the new
stream starts from the previous seed and the reader continues from it.

``reseed_frame`` (register 0x0308) is the seed that a loss would give,
offered from the stop on.

Pin time
~~~~~~~~

A descriptor's ``time`` is the pin time of the block's first channel sample,
in RTC ticks. A channel sample stands for the ADC samples at the centre of
its filters' impulse responses. Halfband output m is centred on ADC sample
2m - 114 (the Q rail's 116 pair taps and the I rail's delay of 57 pairs), and
frame f, computed from halfband samples up to 32f + 31 by the 256-tap
prototype, is centred on halfband sample 32f - 96.5. The pin time of frame f
is therefore that of ADC sample 64f - 307. The first bit's pulse then falls s
channel samples later, a fraction taken from the timing loop, and the engines
add 16 s / 5 ticks rounded to the nearest tick (``doc/engines.rst``).

The reader registers the RTC four clocks after the count f + 1 arrives and
writes it, less ``INDEX_DELAY_TICKS``, into a 128-entry table for every frame
that is a multiple of 8. The table holds 1024 frames, twice the buffer depth,
so a late block still finds its own time. Every block starts on a multiple
of 8 (a channel boundary or a restart frame), so the descriptor's ``time`` is
one table read. ``rtc_eng`` is the binary count that the top level's
``gray_sync`` delivers.

``INDEX_DELAY_TICKS`` is 28 and follows from the pipeline depths of the front
end and channelizer pages. Pair k is taken on ``dsp_clk`` edge E(k), the
halfband delivers output m at E(m + 13) and the channelizer takes it at
E(m + 14), so the last sample of frame f is registered at E(32f + 124). The
buffer's write register follows at E(32f + 125), and the word and the count
f + 1 go in at E(32f + 126), the edge that takes pair 32f + 126, whose first
ADC sample is 64f + 252.

=============================================================  ==========
Step                                                           Time
=============================================================  ==========
ADC sample 64f - 307 to 64f + 252 at the pins (559 samples)    2,795 ns
IDDRX2F word and capture register, pins to E(k)                20 ns
(``tb/cells`` model, no insertion delay)
``gray_sync`` and ``index``: first ``eng_clk`` edge and 3      47 ns
more (mean 6.7 + 40)
RTC taken four clocks after ``index``                          53 ns
age of ``rtc_eng``: ``reg_clk`` Gray register, first edge,     -67 ns
two registers and ``rtc_now`` (mean 20 + 6.7 + 40)
total                                                          2,848 ns
=============================================================  ==========

The table takes the floor of the RTC. With 28 ticks the descriptor's time
is 48 ns after the pin time, give or take 13 ns of the two sampling phases,
less the fraction of a tick that the floor drops, so it lies between -65 and
+62 ns of the pin time.

The stamp tolerance of the specification is a quarter of a bit at 1.5 Mb/s,
167 ns: every packet's RTC stamp T (ticks) must satisfy
``|T * 100 ns - (t_bit - t_rtc0)| <= 167 ns``, where t_bit is the time at
which the centre of the packet's first bit's pulse reaches the ADC pins and
t_rtc0 is the time at which the RTC in ``reg_clk`` read 0. The error of a
stamp is the sum of the parts below.

=====================  ==============  ============================================
Part                   Range           Cause
=====================  ==============  ============================================
Descriptor time        -65 to +62 ns   RTC floor and the two sampling phases, above
First-bit offset       -50 to +50 ns   16 s / 5 rounded to a tick
Timing estimate        about 10 ns     timing-loop jitter at high SNR after lock,
                       (1 sigma)       from the model, and tens of ns while the
                                       loop pulls in
=====================  ==============  ============================================

A packet that starts with carried bits is interpolated between the unrounded
times of two records (``doc/packets.rst``), so its error is a weighted mean of
theirs, within 8 ns, and then one rounding of up to 50 ns. Either way the
rounded parts add up to at most 123 ns, and the stamp stays within 167 ns as
long as the timing error stays within 44 ns. The model shows that for
SOQPSK-TG after lock (worst 34 ns at 20 dB Eb/N0 and 200 ppm) but not for
ARTM CPM (worst 95 ns at 20 dB and 1.5 Mb/s), nor for either while its loop
pulls in. Every SOQPSK-TG record after the lock flag divides by the loop's own
bit period, so a bit-clock offset adds nothing. The multi-h engine still
divides by the descriptor's rate, which leaves about 14 ns at 0.5 Mb/s for a
200 ppm offset.

The ``stamps`` case at e42f44a finds every placed stamp of its SOQPSK-TG and
multi-h channels within 167 ns, the worst at -161 ns before a channel's lock
flag is set.

Blocks
------

Channel c's blocks end at the frames with f mod 256 = 8c. After each start at
frame r every channel's first block runs from r to its own next boundary, so
it is 8 to 256 frames long, and a channel whose boundary falls on r gets a
full block. A block is ready one frame after its last frame is complete,
or at once when a stop comes first. The extra frame matters at an ADC clock
loss, which the scheduler learns of only when the monitor flags it, up to
20 us after the frames have stopped. A block that ends exactly at the stop is
then still waiting and leaves as the stream's gap block, as the stop rule
below requires, instead of as an ordinary block without a flush.

============  ==============================================================
Rule          Figure
============  ==============================================================
ready         frame count >= block start + length + 1, or a stop seen at
              S with block start < S <= block start + length (the block
              then ends at S)
late          dispatched 256 or more frames after its end; counted and
              carried in ``late``
dropped       still not dispatched 512 frames after its end (its data
              is overwritten); counted as late and in ``dropped``, the
              channel's context is marked invalid
stop          the block holding frame S - 1 ends at S and carries ``gap``;
              a channel whose block starts at S or later (after the join
              behind ``eng_rst``) has no gap block
restart       waits until every block of the stopped epoch has been
              dispatched and copied (see `Restart hold`_)
lost          still not dispatched when the restart hold gives up and the
              count starts again from frame 0, or when the next stream
              stops, counted in ``dropped`` (every block from the channel's
              start to the stop) but not as late, the channel's context is
              marked invalid
============  ==============================================================

For example, a stop at S = 300 closes channel 5's block at 296 with 4 frames
and channel 1's block at 264 with 36 frames. The restart is at 304, so
channel 5's first block is 304 to 552 (248 frames), and channel 6, whose
boundary falls on 304, gets a full block to 560. A stop at S = 2720
(2720 mod 256 = 160 = 8 x 20) lands on channel 20's boundary, so channel 20's
gap block is the full block from 2464 to 2720. About one stop in eight lands
on some channel's boundary in this way.

Scheduler
---------

A scanner visits one channel per clock, 32 clocks a round. Stage R reads the
channel's block state (epoch, start frame, first) from LUT RAM and its rate
and loop settings from block RAM. Its dispatched and late counters are read
from block RAM between stages A and B, since the channel's last write-back
was 32 clocks earlier. Stage A works out the current block's end, whether it
is cut by a stop and its age. Stage B takes one of these actions, and the
tables are written back one clock later, long before the channel comes round
again:

* dispatch: the block is ready, the channel is enabled and not busy, an
  engine of its waveform has a free slot, and no dispatch happened in the
  last three clocks;
* skip: the block is ready but the channel is disabled;
* drop: the block is 512 frames past ready;
* start the channel in the current epoch at its restart frame, also at a
  stop, so that a channel the first scan pass had not reached gets its gap
  block of the stopped stream;
* wait.

Among the engines of the waveform the scheduler prefers slots with nothing
running, that is, free slots whose last channel is no longer busy, so that a
block waits in a shadow bank behind a running block only when no such slot is
left. It takes the engine with the most idle slots (then the most free slots),
the lowest-numbered one on a tie, and its lowest idle slot, or else its
lowest free slot. All pairs of engine weights are compared at once and each
engine's slot is found beside them, so the choice is one compare and an OR
deep. The choice is worked
out two clocks ahead for each waveform and checked against ``slot_free`` in
stage B. A dispatched slot is reserved until its descriptor has reached the
engine, and the choice counts only free slots that are not reserved. After a
dispatch the scheduler waits three clocks, which covers the two clocks of the
choice, so stage B need not check the reservation again. No block is
dispatched in a ``ctx_cancel`` clock or the clock after it, so that none is
decided with a flag read before the cancel.

Copies and descriptors
~~~~~~~~~~~~~~~~~~~~~~

A dispatch sets the channel's ``busy`` bit and writes the descriptor into an
entry of its engine slot (20 entries, engine x 4 + slot), with the cache
region the block will use. The entry then waits for its copy port. The two
ports take turns, one grant per clock, and each takes the next waiting entry
of its parity after the one it granted last (round robin), skipping entries
whose engine the other port is filling. When the last word of the copy is in
the cache, the entry is ready and its descriptor goes out.

The descriptors sit in block RAM, read at the issue pick so that the word is
there in the clock the entry is issued. An entry is picked only after its
copy, and its slot stays reserved until its descriptor has left, so a
dispatch never writes the entry being read and the memory carries
``no_rw_check`` as well.

The descriptor and the load command leave together, one per four clocks, the
ready entries taken in turn. ``disp_valid`` therefore comes at least two
clocks after the copy is complete, and a load can never arrive for a block
that is still being copied. A descriptor that loads its context goes out
only while ``ld_cmd_ready`` is high, and none goes out in a ``ctx_cancel``
clock or the clock after it. The context port drops ``ld_cmd_ready`` at least
a clock before it raises ``ctx_cancel``, so a descriptor that needs a load
never reaches an engine in the clock of the cancel. An engine that took it in
that clock would not yet count the slot as waiting for a load, would not turn
it to acquisition, and would wait for a load command that the cancel had
dropped. A ``ctx_cancel`` that arrives while entries wait for a copy or for
their turn clears their load, so they start from acquisition like the slots
that were waiting for a load. The slot stays reserved for three clocks after
its descriptor, until ``slot_free`` has fallen.

A block is also checked when its copy ends. A copy that ends 256 or more
frames after its block was ready (by the reader's count) may have read
overwritten words. Its descriptor carries ``late``, and it is counted once in
the late total and in the channel's late counter (the count is added when the
scanner next passes the channel).

Restart hold
~~~~~~~~~~~~

At a stop every channel is left with a gap block, and the channel's previous
block may still be running. The gap block can only be dispatched once that
block's store has been acknowledged, which takes up to a block's processing
time (about 30 us with the real engines). After a ``dsp_clk`` reset from a
register the write side would start again at address 0 within a few
microseconds and overwrite the gap blocks, and any dispatched block not yet
copied, before they were read. We therefore keep the restart waiting instead.
The scheduler raises ``restart_hold`` in the clock after the reader stops,
and the reset controller keeps ``dsp_rst`` asserted while the hold is high
(``doc/clocks.rst``). The hold can prolong a reset but never start one. The
same happens at a clock loss, where ``adc_lost`` holds the reset for at least
1 ms anyway.

The hold falls when both of these are true:

* for 36 clocks in a row (a scan pass and the pipeline) no channel in stage B
  had frames of the stopped stream left to dispatch (a channel that still
  waits, or is dispatched, starts the count again), and
* no dispatched block is waiting for its copy or being copied (a flag per
  entry, set at dispatch and cleared when the copy is done).

A block that no engine takes, for example a multi-h block while the multi-h
engines are tied off, would hold the stream for ever. The hold therefore
stops waiting for such blocks after 16,383 ``eng_clk`` clocks (218 us), but
never while a copy is outstanding. The latency budget gives a block at most
82 us of slot wait and 30 us of processing, so a gap block is dispatched
within about 112 us of the stop even at full load, and the limit is about
twice that. A block still waiting then is lost if the count starts again from
frame 0 (see `Blocks`_), and dispatched as usual if it continues. With a zero seed nothing of the
stopped stream is dispatched once the limit is reached, because the write
side may restart at address 0 before the reader notices.

The price is that a register reset of ``dsp_clk`` loses the samples of the
whole hold, not only those of its 2.56 us pulse. In the unit testbench, whose
engines are faster than the real ones, ``dsp_rst`` lasted at most 32.9 us
with 32 SOQPSK channels running (``sched_dsp_reset``). With the real
engines at 987af00 it lasted 21.1 us for a reset 2 frames after the boundary
of the only channel (``resets_dsp_gap``) and 6.6 us in ``resets_dsp``, which
has four channels. At full load (16 multi-h and 16 SOQPSK-TG channels) the
two resets of ``full_load_reset`` held it for 36.1 and 37.9 us at 4c2b1c9.

Context ownership
~~~~~~~~~~~~~~~~~

=================  ========================================================
Flag per channel   Set and cleared
=================  ========================================================
``busy``           set at dispatch (before the copy), cleared by ``st_ack``
                   for the channel, or by ``ctx_cancel`` if the store had
                   begun
``ctx_valid``      set by ``st_ack``, gap blocks included, unless the channel
                   skipped or dropped a block meanwhile; cleared by
                   ``eng_rst``, ``ctx_cancel``, a skip, a drop, and a gap
                   block lost at a restart from frame 0
``store_seen``     set when an engine offers a word of the channel's store
                   (``st_valid``, taken or not); cleared at dispatch, by
                   ``st_ack`` and by ``ctx_cancel``
=================  ========================================================

A descriptor's ``ctx_valid`` is the channel's bit, except that the first
block after a waveform change always starts from acquisition. A gap block's
engine stores only the loop state after its flush (survivors, pending count
and metrics cleared), so the first block after an ADC clock loss or any other
start loads that context, and the phase and timing loops reacquire from it
without sending a decision twice. When ``ctx_valid`` is 1 the scheduler
issues the load command (channel, engine, slot, 40 or 128 words) with the
descriptor.

An acknowledgment for a channel that is not busy is ignored and counted in
``unexpected_acks``. It should never happen, and the testbench checks that
it does not.

Settings
~~~~~~~~

Writes to the settings registers go to a table and take effect at the next
block that the scheduler dispatches or skips for that channel. That block's
start frame and start number are logged on ``cfg_change`` together with the
registers that changed and the values that were applied, so the model applies
them at the same sample. The start number is needed because frame numbers
repeat after a start from frame 0. A write while the channel's block is in the
scan pipeline is logged again at the channel's next block.

==================  =====  =================================================
Signal              Width  Meaning
==================  =====  =================================================
cfg_change_valid    1      one clock per logged block
cfg_change_frame    32     start frame of the block, in the reader's count
cfg_change_epoch    32     start number of the block's stream, counted by the
                           reader from 1 after ``eng_rst`` (register 0x0305)
cfg_change_chan     5      channel
cfg_change_regs     3      changed registers: bit 0 control, 1 rate, 2 loop
cfg_change_control  2      control value applied (bit 0 enable, 1 waveform)
cfg_change_rate     32     rate applied
cfg_change_loop     32     loop gains applied
==================  =====  =================================================

Waveform change
~~~~~~~~~~~~~~~

A new waveform reaches a running channel one block late, so that the old
engine can release its last decisions. When the control register's waveform
differs from that of the channel's last dispatched block, the next block is
still dispatched to an engine of the old waveform, with its context loaded as
usual and ``flush`` set. That engine releases every pending decision after
the block's last sample and stores the loop state, as after a gap. The flush
block still belongs to the old waveform, so it also keeps the rate and loop
of the channel's last dispatched block, which a table in block RAM holds for
every channel. The block after it goes to the new waveform with the current
rate and loop, starts from acquisition, and has ``ctx_valid`` cleared. The
records on ``cfg_change`` are logged with the flush block, the one at which
the writes were taken, and the model applies the same one-block lag.

For example, channel 3 runs SOQPSK-TG with blocks starting at 280, 536 and
792, and the host writes ``CONTROL``, ``RATE`` and ``LOOP`` for multi-h while
the block 280 to 536 fills. Block 280 goes to a SOQPSK engine with ``flush``
and the SOQPSK-TG rate and loop, the records name frame 280, and block 536 is
the channel's first multi-h block, with the multi-h rate and loop. The order
of the three writes does not matter as long as no block of the channel is
dispatched between them. A host that writes ``CONTROL`` first, and the other
two within a block period, is always safe, because a rate or loop written
after it can only reach the flush block, which ignores it, or the first block
of the new waveform.

The rule needs a live channel: its last block was dispatched, not skipped or
dropped, since ``eng_rst``. A channel that was disabled, or whose context was
broken by a drop, takes the new waveform at once and sends no flush, because
its last engine has already finished. A waveform written and written back
before the flush block is dispatched changes nothing. Written back after it,
the channel stays on the old waveform and the flushed context continues.
Both engines' own flush handling belongs to their pages.

Registers
~~~~~~~~~

All registers are on the ``eng_clk`` local bus. Reads answer in three clocks
and writes in one. A write to a read-only register answers with ``rb_err``.
Per-channel offsets 6 to 31 and global addresses from 0x0310 are held by no
unit, and the register-bus master answers them as unmapped.

===============  ====  ======================================================
Address          Mode  Contents
===============  ====  ======================================================
0x2000 + 32c     rw    control: bit 0 enable, bit 1 waveform (0 SOQPSK-TG,
                       1 multi-h); reset 0
0x2001 + 32c     rw    timing NCO step per channel sample, 2^32 = 1 symbol
0x2002 + 32c     rw    loop gain codes (layout on the engines page)
0x2003 + 32c     ro    bit 0 busy, 1 context valid, 2 waveform in use,
                       3 store begun
0x2004 + 32c     ro    blocks dispatched
0x2005 + 32c     ro    blocks dispatched late, copied late or dropped for
                       age
0x0300           ro    the same as 0x2005, all channels
0x0301           ro    blocks dispatched, all channels
0x0302           ro    blocks dropped for age or lost at a restart, all
                       channels
0x0303           ro    acknowledgments for idle channels
0x0304           ro    reader frame count (32 bits)
0x0305           ro    starts of the stream seen by the reader
0x0306           ro    restarts at an unexpected frame
0x0307           ro    restart frame of the current epoch
0x0308           ro    reseed frame offered for the next restart
0x0309-0x030F    none  answered with ``rb_err``
===============  ====  ======================================================

Resets
~~~~~~

``dsp_rst`` from a register restarts the write side at frame 0 (its seed).
The reader closes every partial block with ``gap``, and the restart waits
until every block of the stopped stream has been dispatched and copied (see
`Restart hold`_). A gap block's store keeps the context, so each channel's
first block after the restart loads it.

A loss holds ``dsp_rst`` from the loss until the clock is qualified, and the
write side restarts from the seed, so the count continues.

``eng_rst`` alone clears the scheduler, the reader, the copy ports, the
cache tags and every register of the unit, but not ``frame_seed``. The reader
then joins the running stream at the next multiple of 8 with the upper 20
bits of its frame count at zero. Every channel is disabled until it is set
up again.

Only the registers whose start matters take ``eng_rst``: the per-channel
flags, the valid bits of every pipeline, the counters and the register
answers. Round-robin positions, the grant turn and the data fields of the
copy pipeline run on through the reset, and configuration clears them for
the four-state run. Counted by yosys after ``proc`` and ``opt_dff`` on the
flattened unit, the flop bits with a synchronous ``eng_rst`` went from 1,363
to 1,134, although the new reset synchronizer, the flush flags and the
snapshot delay added 73.

The cache region toggles (20 bits) take ``eng_rst`` as well, although any
start would do on the device. Their enable, ``flag_dispatch``, is unknown
until the first ``eng_clk`` edge resets it, so in a four-state run that edge
would leave a toggle unknown for good, and the first copy into its slot would
go to an unknown region.

The unit takes ``eng_rst`` as three equal copies from the top, so that no
copy drives more than about 400 loads: ``eng_rst`` for the buffers and the
reader, ``eng_rst_sched`` for the scheduler and ``eng_rst_flags`` for its
per-channel ownership flags. All three are two flops deep from the root and
release in the same clock, so they act as one reset. The unit testbench
drives all three from its one ``eng_rst``.

``clk125_rst`` reaches the unit only as ``ctx_cancel``. Every context is
marked invalid, a channel whose store had begun is freed, a channel whose
store had not yet begun stays busy until that store is acknowledged, the
load command held for the port is dropped, and blocks that wait for their
copy or their turn lose their load and start from acquisition. A store has begun once its engine
has raised ``st_valid`` for it, whether or not the port took a word, because
that is the store the SOQPSK engine drops at ``ctx_cancel``. An offer in the
cancel clock itself counts too.

Context ownership model
-----------------------

The protocol between the scheduler, the engine slots and the SRAM controller
was checked in Murphi (``formal/ownership/ownership.m``) before the scheduler
was written. The model has two channels, one engine of two slots with two
banks each, one SRAM controller, queues of two entries, two-word contexts and
three blocks per channel. Each stored context holds the number of the block
that wrote it. A block can arrive closed by a clock loss (gap), a waveform
change and one ``clk125`` reset can happen at any point, and the reset's
effect is split into a window in which the port still takes words and loses
them, the emptying of the queues, ``ctx_cancel``, and the reopening of the
port. An engine first offers a store (from then on it has begun, even while
the port is closed) and then pushes its words. An unexpected message (a load word for a slot that expects none, an
acknowledgment for an idle channel, a store word out of sequence or two
stores interleaved) is an error.

It checks that no two banks hold one channel, that a load never meets a
pending store of its context, that a load returns exactly the context of the
channel's previous block and that it is whole, that blocks of a channel run
in order, that no context is used after a waveform change or a cancel, and, with deadlock detection and a liveness property, that every
block completes. ``formal/ownership/run.sh`` runs it and then five planted
faults, each of which must be caught.

A gap block's store keeps the context valid, and the next block of the
channel loads it, so the acknowledgment of every store sets the context
valid. Fault 3 is a gap block whose channel is freed as soon as its store is
offered, so that the next block could load before the gap context is in the
SRAM. The table gives the six runs of ``formal/ownership/run.sh``.

===========================================  =========  =========  ===============
Run                                          States     Time       Result
===========================================  =========  =========  ===============
protocol as designed                         1,651,683  64 s       no error
busy cleared at the last store word          1,251      < 1 s      caught: idle
                                                                   channel has
                                                                   traffic
port open again before ``ctx_cancel``        3,990      < 1 s      caught: idle
                                                                   channel has
                                                                   traffic
gap block's channel freed at its store       464        < 1 s      caught: idle
offer                                                              channel has
                                                                   traffic
``ctx_cancel`` leaves the busy bits          13,650     < 1 s      caught:
                                                                   deadlock
store counted as begun only when a word is   306,565    1 s        caught:
taken                                                              deadlock
===========================================  =========  =========  ===============

What the model found and what was decided:

#. A slot with a loading shadow bank must not take a second descriptor.
   Load words carry only the slot, so both banks would take the same words.
   A slot takes one waiting descriptor, which is the meaning of
   ``slot_free`` on the data formats page.
#. A store cut off by ``ctx_cancel`` never gets its acknowledgment, so the
   busy bit of its channel has to be cleared at the cancel, or the channel
   deadlocks. A store not yet begun is not cut off and will be acknowledged,
   so clearing its busy bit too would let a second block of the channel be
   dispatched while the first still runs. The scheduler tells the two apart
   by watching the engines' store handshakes (``store_seen``).
#. The port must take no transfer from its reset until ``ctx_cancel`` has
   been given. Otherwise a store begun after the port reopened is cut off by
   the cancel, its first words reach the SRAM and the busy bit is cleared
   while they sit there. ``ctx_port`` meets this, because it raises
   ``ctx_cancel`` in the first clock that it holds and stays closed until
   the reset has left both sides.
#. Words or commands taken in the clocks between the reset and the port's
   hold are lost. This is safe: such a store counts as begun and is dropped
   by the engine, and such a load leaves its slot waiting, so the cancel
   starts it from acquisition.
#. An acknowledgment after the cancel for a store that had not yet begun sets
   the context valid again. It is a whole context of a block that ran from
   acquisition, so using it is correct.
#. The scheduler and the engines must agree on when a store has begun. The
   SOQPSK engine drops a store at ``ctx_cancel`` as soon as it offers it, so
   the scheduler counts an offer, not a taken word. With the other rule a
   store offered while the port was busy with another engine's is dropped
   and its channel stays busy for ever (fault 5).

The model takes dispatch and the engine's acceptance of a descriptor as one
step. In the RTL the channel turns busy at the dispatch decision, the block is
copied, and the descriptor and its load command leave together after the
copy. Nothing of the protocol happens between the decision and the
descriptor: the previous store of the channel was acknowledged before the
decision, and a ``ctx_cancel`` in between clears the pending load, which is
what the model's later dispatch would see, so the model has no copy step.
The descriptor reaches the engine a clock after it leaves, and one that
arrived in the clock of ``ctx_cancel`` would stall its slot, as the random
run kept in ``sched_cancel_dispatch`` showed. The rule on ``ld_cmd_ready``
above is what makes the model's single step safe. The restart hold and the
flush block's settings change neither the busy bit nor the acknowledgment,
so the model covers them as it stands.

The model leaves out ``eng_rst`` (the whole eng side restarts, which the
testbench covers), more than one reset, the controller's word pipeline, the
output records, and more than two channels and slots.

Verification
------------

The block model (``model/src/blocks.cpp``, ``tlmrx::BlockSegmenter`` and
``tlmrx::BlockSchedule``) gives each channel's blocks from the frames, stops
and starts of the stream, and the settings and ``ctx_valid`` of each block
from the ``cfg_change`` log, including the one-block waveform lag, the
``flush`` bit and the flush block's rate and loop. The chain driver feeds it ``start`` with the restart frame,
every frame as it completes, ``stop`` with the frames done at the stop, and
every ``cfg_change`` record. The model cannot know which blocks the scheduler
drops or which contexts a ``clk125`` reset invalidates, so
``BlockSchedule::drop`` and the testbench's tolerance after a cancel cover
those.

The chain model (``tlmrx_model``) follows a clock loss as the RTL does: the
gap blocks end at the ``--frames-done`` count and the next start numbers its
frames from that count rounded up to a multiple of 8. A start listed while
the stream runs is a ``dsp_clk`` reset and restarts at frame 0. For an
``eng_rst`` pulse it takes ``--eng-reset F:J``, once per pulse: the reader
joined at write-side frame F, which its own count (register 0x0307 after the
join) calls J. From the first block at F every channel is disabled until its
next logged setting, no context is valid and the start numbers of the log
begin again at 1. An ``ENG_RESET`` line in the ``--changes`` file marks where
the pulse falls among the records, and the ``CFG`` frames after it are moved
by F - J. J is F modulo 4096, or 4096 when the write side's count was 4089
to 4095 modulo 4096 at the join. Records of blocks that were in flight at
the pulse are lost in the RTL but not in the model, so a checker must allow
for them.

The scheduler testbench (``tb/unit/scheduler``) runs the unit with five
behavioural engines and a behavioural context port. Each engine reads its
blocks through its port and checks every sample's channel and frame, checks
that every loaded context word carries the serial number of the channel's
previous block, and stores a tagged context. The port checks every load
against open stores, pending engine work and half-written contexts, and
models a ``clk125`` reset as two lost clocks followed by a hold that starts
with ``ctx_cancel``. Loads come out in command order, one word per clock,
each no earlier than the set latency after its command, so the latencies of
queued loads overlap as in ``ctx_port``. The harness runs the block model on
the reader's own count, stops and restarts, compares every descriptor with
it (start, length, first, gap, ``flush``, ``ctx_valid``, rate, loop, the
engine's waveform, time within -2 to +3 ticks of the reader's count and
within 0.7 ticks of the pin time of the stimulus) and checks every block that
an engine read against the frames it should hold. At every stop it checks
that the reader stopped at the write side's count when ``dsp_rst`` rose,
and it flags every descriptor with a load that meets ``ctx_cancel``. Like
the reset controller, the bench keeps ``dsp_rst`` up after its pulse while
``restart_hold`` is high and releases it 0.16 us after the hold falls. It
also checks that every flush descriptor carries the rate and loop of the
channel's previous descriptor, which the model comparison alone would not
catch if the model made the same mistake. For the same reason the gap
blocks and full-length gap blocks that a case counts are taken from the
descriptors before the model comparison. The bench's RTC lags by 67 ns as
the top's does. Each case is a file in ``tests/cases``.

==============================  ===========================================
Case                            Exercises
==============================  ===========================================
sched_steady                    32 SOQPSK channels
sched_full_load                 16 SOQPSK and 16 multi-h channels, past the
                                12-bit count wrap
sched_multih_tied_off           multi-h channels with no multi-h engine,
                                and a ``dsp_clk`` reset that their gap
                                blocks hold for the whole limit
sched_back_to_back              one channel's blocks longer than a block
                                period: busy waits, late, dropped
sched_clock_loss_short          30 us loss mid-block
sched_clock_loss_long           2 ms loss, mixed waveforms
sched_clock_loss_busy           gap block of a channel whose block still
                                runs
sched_dsp_reset                 ``dsp_clk`` reset from a register with 32
                                channels: 32 gap blocks, none lost, dropped
                                or overwritten
sched_dsp_reset_early           channel 21 alone, register resets 2 to 149
                                frames after its boundary, the shallow ones
                                while its previous block still runs
sched_eng_reset                 ``eng_clk`` reset, access in its first clock
sched_c125_reset                ``clk125`` reset mid-store and mid-load
sched_settings                  rate, loop, waveform and enable changes
sched_registers                 register map and error answers
ownership_busy_until_ack        model fault 1, late acknowledgments
ownership_cancel_mid_store      model faults 2 and 4
ownership_gap_acquire           model fault 3
ownership_shadow_bank           model finding 1
ownership_cancel_offered        model fault 5
sched_stress                    80 random events: settings, waveform and
                                enable changes, ``clk125`` resets, clock
                                losses and ``dsp_clk`` resets
sched_cancel_dispatch           the random run that showed a descriptor
                                meeting ``ctx_cancel``
sched_copy_load                 copy ports at full load: 16 SOQPSK and 16
                                multi-h channels on all five engines, port
                                load counted after a mark
sched_copy_late                 copies held back for 300 frames: late copies
                                marked and counted in the total and in each
                                channel
sched_cancel_issue              a descriptor with a load ready in the clock
                                the port closes before ``ctx_cancel``
sched_dsp_reset_wrap            ``dsp_clk`` resets at frame counts 4095 and
                                4096
sched_waveform_change           waveform changes with flush, back and forth,
                                after a skip and before a clock loss
sched_flush_settings            ``CONTROL``, ``RATE`` and ``LOOP`` written
                                in one burst, in both orders and both
                                directions: flush blocks keep the old rate
                                and loop
sched_reset_then_loss           a register reset, and a clock loss before the
                                pulse ends: the seed turns to the reseed
                                frame and the stream continues
sched_clock_loss_boundary       loss with 2720 frames done, on channel 20's
                                boundary: 32 gap blocks, channel 20's the
                                only full one
sched_dsp_reset_boundary        register reset with 3736 frames done, on
                                channel 19's boundary: 32 gap blocks,
                                channel 19's the only full one
==============================  ===========================================

The first 27 cases pass at a8c7a2a. The two boundary cases are listed
misses in ``tests/known_failures.txt``. Every case also requires that no engine read
met an incomplete copy. The review cases of the restart hold (``hold_*``) run
separately in ``make sched-review`` (``doc/design_review.rst``). In ``sched_copy_load`` the ports were busy 0.667 and
0.667 of the 57,608 clocks after the mark, 1.333 words per clock in all,
which is the full load computed above and leaves a margin of 1.5. In
``sched_copy_late`` 26 descriptors carried ``late`` after the copies were
held back. Over all cases the descriptor times lay between -0.67 and +0.56
ticks of the pin time, and the stress case checked 31 stops. No case loses a
gap block at a register reset, and ``dsp_rst`` lasted at most 32.9 us in
``sched_dsp_reset`` and 9.6 us in ``sched_dsp_reset_early``.

The bench port streams its loads one after the other, as ``ctx_port`` does,
so the latency of a load overlaps the words of the loads before it. This
matters in ``ownership_shadow_bank``, whose port takes 150 clocks of latency
and 40 words a load. A clock loss asks for 64 loads in one block period
there (32 gap blocks and 32 first blocks), which loads taken one at a time
(about 2.5 us each, 33 per block period) could not carry. ``sched_copy_late``
requires the 32 channel late counters to add up to the total, because which
blocks the held copies catch depends on the timing.

``tb/unit/scheduler/stress.sh`` runs the stress case on 20 seeds (1 to 19
and 22) for ``make full``, in about 3 minutes. Seed 22 puts a ``dsp_clk``
reset at frame 8192, where the 12-bit count reads 0 (see `Frame reader`_).
At a8c7a2a all 20 pass, with 4,148 to 8,717 descriptors each, every one
compared with the model, no late, overwritten or lost block, and
``dsp_rst`` held for at most 36.5 us. Line coverage of the RTL over the
cases (``tb/unit/scheduler/coverage.sh``) is 100% of ``chan_buffers`` and
``sample_cache``, 99.7% of ``block_scheduler`` (the acknowledgment for an
idle channel is never taken) and 89.5% of
``frame_reader`` (a zero count while joining after ``eng_rst``, a loss that
arrives before the write side shows zero after a reset stop, and a restart
at an unexpected frame, which the buffer testbench covers).

``tb/unit/scheduler/planted.sh`` plants eighteen faults in copies of the
scheduler, the reader and the buffers and runs the case meant to catch each:

==========================================  ===============================
Fault                                       Case, result
==========================================  ===============================
busy cleared at the first store word        ``ownership_busy_until_ack``,
                                            caught
``ctx_cancel`` keeping ``ctx_valid``        ``ownership_cancel_mid_store``,
                                            caught
first block after a start from acquisition  ``ownership_gap_acquire``,
                                            caught
``ctx_cancel`` keeping the busy bits        ``ownership_cancel_mid_store``,
                                            caught
store counted as begun only when a word is  ``ownership_cancel_offered``,
taken                                       caught
descriptor with a load sent while the port  ``sched_cancel_issue``,
is closed                                   caught
no slot reservation                         ``sched_stress``, caught
descriptor sent at the copy grant           ``sched_steady``, caught
copy lateness never marked                  ``sched_copy_late``, caught
one cache region per slot                   ``sched_clock_loss_busy``,
                                            caught
both ports filling one cache                ``sched_copy_load``, caught
waveform switched at once, no flush         ``sched_waveform_change``,
                                            caught
reader blind to ``dsp_rst``                 ``sched_dsp_reset_wrap``,
                                            caught
no reseed for a loss after a reset stop     ``sched_reset_then_loss``,
                                            caught
write count cleared at the first reset      ``sched_dsp_reset_wrap``,
clock                                       caught
restart hold never raised                   ``sched_dsp_reset``, caught
restart hold released before the copies     ``sched_dsp_reset``, caught
flush block with the current rate and loop  ``sched_flush_settings``,
                                            caught
==========================================  ===============================

Descriptors leave after their copies and rarely fall into the clock in which
the port closes, so random traffic hardly ever meets the fault of a load sent
in that clock. ``sched_cancel_issue`` times a ``clk125`` reset from the end of
a copy that loads, so the descriptor's turn falls in that clock (4 of 4
resets did), and the bench flags the descriptor that meets ``ctx_cancel``.

The buffer testbench (``tb/unit/buffers``) drives the two copy ports itself:
random blocks of 1 to 256 words (two thirds of them 256) into random regions
of the five caches, never two copies of one channel at a time and never both
ports into one cache, with random reads of every completed block from all
five engine ports. Over 4,400 frames past the 12-bit wrap it made 1,135
copies (217,876 words) with both ports busy 0.879 of the time, and all
469,249 reads matched. Each copy was reported done once, on its own port,
and the ports were busy for exactly as many clocks as words were copied. It
also checks the 32-bit count, 112 pin times (within one tick), the stop,
``frame_seed`` and restart after a clock loss, a zero seed after a reset, a
restart at an unexpected frame, a restart from frame 0 and the join after
``eng_rst``. ``tb/unit/buffers/run.sh`` then runs
the bench again with three blocks read straight after their copy was asked
for, and requires the cache check to fire (242 reads were flagged).

Timing and resources
--------------------

``tb/unit/scheduler/timing.sh`` places and routes the unit alone (out of
context, static placer) with ``dsp_clk`` constrained to 133 MHz and
``eng_clk`` to 100 MHz, a third above their clocks. At bd4434f, one seed per
process, it gave:

====  =========  =========
Seed  dsp_clk    eng_clk
====  =========  =========
1     137.2 MHz  106.0 MHz
2     178.8 MHz  107.5 MHz
3     169.8 MHz  106.0 MHz
4     156.1 MHz  108.8 MHz
====  =========  =========

Both clocks meet their aim on every seed. The slowest ``eng_clk`` paths either
start at the scheduler's tables, whose EBR take about 5 ns from clock to
output, and end in the register-bus read data (seed 1), or run from the stop
span of stage A through the action compare into ``action_b`` (seeds 2 to 4,
about two thirds of it routing). On seed 1, for example::

  clk-to-q  5.05  5.05 Source u_scheduler.dispatched_table.1.0.DOB9
  ...
  setup     0.00  9.44 Source u_scheduler.rb_rdata_TRELLIS_FF_Q_26.DI

A register after the tables' outputs would buy margin back for about 130
flip-flops and a clock of read latency. Several parts of the unit are built
the way they are for timing:

* Stage B dispatches on the registered slot choice alone, since the slot
  reservation makes a live ``slot_free`` check unnecessary.
* The copy grant takes the other port's engine check from the registered
  waiting mask, and only the grant itself looks at the live value.
* The late count of a late copy is summed a stage early.
* The descriptor issue reads its pick a clock later from a register, so the
  descriptor table's address does not come at the end of the round-robin
  pick. The hold-off after an issue is three clocks, which covers the pick's
  extra clock of age.
* The reader keeps ``frame_count + 1`` in a register, because the compare
  and the enables of its 90 stop registers are its longest path.
* The write side decodes one write-enable register per buffer, because the
  32 buffer EBR spread along the rows and a decode after ``wr_chan`` would
  cost up to 3.5 ns of routing.
* The count enters the Gray register in the clock of the write (see
  `Channel buffers`_). This is the slowest ``dsp_clk`` logic, and it still
  leaves 6% or more over the aim.

Yosys counts for the unit alone (``synth_ecp5 -nowidelut`` with
``buffer_scheduler`` as the top) at bd4434f:

===================  =====
Cell                 Count
===================  =====
LUT4                 5,713
CCU2C                387
TRELLIS_DPR16X4      60
TRELLIS_FF           4,016
DP16KD               68
LUT equivalents      6,727
===================  =====

LUT equivalents count a carry cell as two LUTs and a distributed RAM slice
as four. The unit is more than twice the 3,000 LUT estimate of the
requirements. Of the 68 EBR, 32 are the channel buffers, 20 the five caches
(4 each), 2 the pin-time table and 14 the scheduler's tables. The restart
hold and the flush block's settings table take 128 LUT equivalents, 107
flip-flops and 2 EBR of these (against 83f31f4, synthesized the same way).
The unit is kept small in these ways:

* The buffers' read registers are the EBR's own output registers, cleared
  by its synchronous reset, with no fabric register behind the EBR.
* The caches write the port's word straight into their EBR, whose input
  registers serve as the fill register.
* The scheduler's rate, loop, dispatched, late and last-settings tables and
  the descriptor table are block RAM. A 32-bit table that both the scanner
  and the register bus read takes two EBR, and the descriptor table four.
* The dispatched and late counters are read from stage R into registers of
  their own and gated into stage B, so they do not ride through stage A and
  the table EBR do not drive their +1 sums, which sit in the write-back
  register.
* The scanned channel travels one-hot beside its number through stages R, A
  and B and the flag stage. The per-channel flags are read by an AND-OR with
  it and written without a decoder.
* Each slot's last channel is held one-hot, so the idle test of the slot
  choice is an AND-OR with ``busy`` instead of a 32-way multiplexer per slot.
* The round robins take their masks of entries above the last one from a
  shift of ones. Yosys builds every compare with a constant as a carry chain
  of its own.
* The caches, the pin-time table, the descriptor table and the last-settings
  table carry ``no_rw_check``, because a read and a write of one address
  never meet there (see `Copy ports and sample caches`_). Without it yosys
  adds registers to give such a read the old value, about 790 for the first
  three.
* A channel's ``store_seen`` is set from the per-channel store offers that
  the cancel logic already decodes.
* Each channel's dirty bits, and its flags at an acknowledgment, are updated
  under a compare with the channel's own number. Written through the channel
  index instead, the update reads the old flag through a 32-way multiplexer,
  which yosys does not share with the write (about 150 LUT equivalents).
* A register read keeps only the table word it names, and the RAM output
  reset clears the others, so the read data is an OR of the words and the
  global select. That also keeps the table EBR two or three LUTs from
  ``rb_rdata``.

``runs/unit-area-01`` and ``runs/unit-area-02`` measure where the rest goes.
The largest single part is still the idle test of the slot choice (about
440 LUT equivalents with the one-hot channels, 567 with a multiplexer per
slot). A busy copy kept per slot would have to know at a ``ctx_cancel``
whether its channel's store had begun, and that costs about as much as the
read. The whole design's figure for the unit is in ``doc/budgets.rst``, where
the unit sees the real engine ports and drops the settings change log,
which only the testbench reads.

After the second area pass, at 7ba96fc, the unit alone takes 6,409 LUT
equivalents (5,423 LUT4, 373 CCU2C, 60 TRELLIS_DPR16X4) and 4,760
flip-flops, and ``timing.sh`` gives:

====  =========  =========
Seed  dsp_clk    eng_clk
====  =========  =========
1     156.6 MHz  106.3 MHz
2     162.1 MHz  106.6 MHz
3     171.1 MHz  106.5 MHz
4     167.2 MHz  103.3 MHz
====  =========  =========

The slowest ``eng_clk`` path of seed 4 runs from the settings tables' EBR
into ``rb_rdata``. Stage A forms the block's age against its full end and
against the stop side by side, so the stop compare no longer sits in series
with the age subtraction (1918ee9).

Whole chip
~~~~~~~~~~

In the routed whole-chip run of ``runs/wholechip-05`` (multi-h engines tied
off) router2 converged, and the buffers and the scheduler held 21.3% and
13.8% of the congestion map of iteration 15. In the synthesized netlist of
68864d3 no net of the buffers had more than 52 loads, apart from the clocks
and the ``eng_rst`` copy (99 of its 992 loads in the buffers), and every
select is registered.

Known issues
------------

* After a clock loss the load path has to carry the gap blocks' and the
  first blocks' loads in about one block period, twice the steady load. At
  16 multi-h and 16 SOQPSK channels that is about 4.7 Gb/s of context
  traffic for one period against the 3.15 Gb/s budget, so some first blocks
  after a return may be late at full load. No full-load clock-loss run of
  the whole chain has been made.
* The descriptor time uses the ``tb/cells`` model of the IDDRX2F word and no
  ECLKSYNCB or input delay, so the pin-to-pair delay on a board can differ by
  a few nanoseconds from the 20 ns assumed.
* ``--eng-reset`` has only been run on a short stimulus by hand, not in a
  top-level case.
* The block model runs a block lost at a restart from frame 0 unless it is
  the channel's gap block, because the testbench logs a lost block without
  its frame. Only a block that waited through the whole restart hold can be
  lost that way, for example a multi-h block while the multi-h engines are
  tied off.
