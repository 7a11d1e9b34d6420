No GAP packet from a channel whose boundary the stop falls on
=============================================================

At a clock loss or a ``dsp_clk`` reset every channel's block holding frame
S - 1 must end at S and carry ``gap`` (Blocks in ``doc/scheduler.rst``). At
fceefe9 a channel whose block boundary is S (S mod 256 = 8c) gets an
ordinary block from S - 256 to S instead. No GAP packet comes, the engine
does not flush, and the decisions it still holds come out as the first bits
of the channel's next packet, stamped in the new stream. With every channel
enabled one stop in eight lands on some channel's boundary.

The tests did not see it because they encoded the same rule. The capture
checker allowed one sending channel without a GAP packet at a loss and
expected none where (S - 8c) mod 256 = 0 at a reset, and ``test_blocks``
required that a channel stopped on its boundary has no gap block. The block
model has the fault as well, so every packet and descriptor equals it.

Tests
-----

The checker, the block model test and the scheduler bench now follow the
rule, and a new top-level case and two scheduler cases put a stop on a
boundary (3fc6f17 to 2270e97). The checker's new checks were first run on
the present RTL, where each fails. The top-level runs below were made at
fceefe9 and checked by the checker of fceefe9 (before) and of 3fc6f17
(after), on the same capture::

  stop_boundary  FAIL  every sending channel marks the loss: stop at 1903.1 us for 100.0 us: no gap packet
                       from channels [20]
  stop_boundary  FAIL  channel 20 restarts with bits sent after the stop: stop at 1903.11 us, 0 frames after
                       channel 20's boundary: the first packet after the restart starts with transmitted bit
                       1136, which reached the pins 25779 ns before the stop
  stop_boundary  FAIL  every channel closes its last block with a GAP packet at dsp_rst: dsp_rst at 3358.29 us,
                       0 frames after channel 21's boundary: 0 GAP packets
  full_load_reset  FAIL  channel 3 restarts with bits sent after the stop: dsp_rst at 2351.03 us, 0 frames after
                         channel 3's boundary: the first packet after the restart starts with transmitted bit
                         1628, which reached the pins 25610 ns before the stop
  clock_loss  FAIL  every sending channel marks the loss: stop at 1442.3 us for 100.0 us: no gap packet from
                    channels [0]
  sched_clock_loss_boundary.txt: FAIL line 10: gap_blocks = 31, expected == 32
  sched_dsp_reset_boundary.txt: FAIL line 11: gap_blocks = 31, expected == 32
  FAIL: stop at 2720 after a start at 0: one gap block per channel, ending at the stop

=====================  =========================  ==================  ==================
Case                   Stops on a boundary        Checker of fceefe9  Checker of 3fc6f17
=====================  =========================  ==================  ==================
``stop_boundary``      2,720 (channel 20), 3,752  1,901 passed, 0     1,914 passed, 7
                       (channel 21)               failed              failed
``clock_loss``         1,280 (multi-h channel 0)  11,281 and 93       11,327 and 94
``full_load_reset``    4,120 (channel 3)          20,128 and 154      20,220 and 158
``resets_dsp_gap``     none                       1,781 and 0         1,799 and 0
``resets_dsp``         none                       3,061 and 15        3,061 and 15
``resets_dsp_loss``    none                       2,649 and 10        2,653 and 10
``resets_eng_loss``    none                       2,795 and 2         2,799 and 2
``clock_loss_long``    none                       3,946 and 26        3,952 and 26
=====================  =========================  ==================  ==================

On the scheduler bench the two boundary cases give 31 gap blocks, none of
full length, where 32 with one full block are required, and the block model
test misses 39 checks, one for each boundary stop it tries. Each is listed
in ``tests/known_failures.txt`` until the RTL and the model are mended.

The first-packet check had to allow for short resets. In ``resets_dsp_gap``
the reset at 69 frames holds ``dsp_rst`` for only 2.6 us, and the first
packet after it starts with a bit that reached the pins 0.5 us before the
rise, whose pulse reaches into the samples after the restart. A first draft
that rejected any bit before the stop failed there, so now only the bits
that the GAP packet holds or should have held (up to 3.2 us and six bits
before the stop) count as held over.

Fix
---

The scheduler made a block ready as soon as its last frame was counted
(e0908da). At a clock loss the frames simply stop, and the loss is flagged
only up to 20 us later, so a block ending at S had left as an ordinary block
long before; the stage A compare (span to the stop < length) could not have
marked it anyway. A running block now waits one frame past its end (0.32 us
more latency), so at a loss it is still waiting when the stop is seen, and a
stop at S with start < S <= end marks it ``gap``. The block model releases a
block once the frame after its end begins and closes a block that ends at
the stop with ``gap``. An ``eng_rst`` releases the waiting blocks unmarked,
as before.

After the mend (main at 3880787, ``make tb-cases``, every case; the
scheduler bench and its 20 stress seeds also at e0908da):

=====================  ===========================  ==========================
Case                   Before the mend              After the mend
                       (checker of 3fc6f17)
=====================  ===========================  ==========================
``stop_boundary``      1,914 passed, 7 failed       1,931 passed, 0 failed
``clock_loss``         11,327 and 94                11,349 and 93
``full_load_reset``    20,220 and 158               20,229 and 146
``resets_dsp_gap``     1,799 and 0                  1,799 and 0
``resets_dsp``         3,061 and 15                 3,064 and 15
``resets_dsp_loss``    2,653 and 10                 2,653 and 10
``resets_eng_loss``    2,799 and 2                  2,799 and 2
``clock_loss_long``    3,952 and 26                 3,952 and 26
scheduler cases        27 of 29 pass                29 of 29 pass
=====================  ===========================  ==========================

The misses left in these cases are the multi-h channels' bits and one stamp
of a 0.5 Mb/s SOQPSK-TG channel in ``clock_loss``, each listed with its
cause, and every packet equals the model. One other case moved: ``resets``
went from 4,563 passed and 21 failed to 4,533 and 31. Its stops are not on a
boundary, but the restart hold now waits a frame longer, so the stream after
its ``dsp_clk`` reset starts at another ADC sample and the multi-h channels,
whose bits are a listed miss, decode other wrong bits. Its two SOQPSK-TG
channels pass as before.

Not checked
-----------

The top-level runs took 38 to 46 s each. The first-packet check catches a
run of at least 24 held bits, or 32 with up to two errors. A shorter run of
held decisions followed by new ones would pass it.
