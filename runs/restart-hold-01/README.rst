Gap blocks lost at a register reset of dsp_clk
==============================================

A ``dsp_clk`` reset from the ``RESET`` register should close every channel's
partial block with ``gap`` and deliver its bits. At 83f31f4 a channel whose
reset came within about 20 us of its block boundary lost its gap block
instead. ``DROPPED_TOTAL`` counted it, the packet never came, and the channel
started again from acquisition.

Cause
-----

The channel's previous full block was still running at the stop, and the
channel stays busy until the SRAM controller acknowledges its store, so the
gap block had to wait. A register reset restarts the write side at frame 0
and address 0 about 2.5 us after the stop. Once the new count arrived,
``block_scheduler`` turned every gap block still waiting into a ``REINIT``,
counted it as dropped and broke the context. A gap block that had been
dispatched but not yet copied was overwritten by the new stream instead.

Fix
---

The scheduler raises ``restart_hold`` at every stop, and the reset controller
keeps ``dsp_rst`` asserted while it is high, as it does for the settings
replay. The hold falls after 36 clocks in which no channel owed frames of the
stopped stream and no dispatched block waited for its copy. Blocks that no
engine takes end the hold after 16,383 ``eng_clk`` clocks (218 us) and are
then lost as before (commit 14ff5c4).

Runs
----

The unit cases were run with the bench of 14ff5c4 on the RTL of 83f31f4 (the
new ``restart_hold`` output tied to 0) and on 14ff5c4 itself::

  before  sched_dsp_reset.txt: FAIL line 12: lost_old = 21, expected == 0
  before  sched_dsp_reset.txt: FAIL at 219.328 us: channel 22 block was partly overwritten before it was read
  after   sched_dsp_reset.txt: 198 descriptors, 198 compared with the model, 197 blocks read back, 0 late,
          0 overwritten, 0 lost at a restart from 0, 0 untimed
  after   sched_dsp_reset.txt: longest dsp_rst 32.92 us

=========================  ====================  ====================
Case                       83f31f4               14ff5c4
=========================  ====================  ====================
``sched_dsp_reset``        11 of 32 gap blocks,  32 of 32, none lost
                           21 lost, 6            or overwritten,
                           overwritten           ``dsp_rst`` 32.9 us
``sched_dsp_reset_early``  4 of 6 gap blocks     6 of 6, ``dsp_rst``
                           (lost at 2 and 11     at most 9.6 us
                           frames)
``sched_dsp_reset_wrap``   40 lost               none lost
``sched_stress``           60 lost, 8            none lost or
                           overwritten           overwritten
top-level ``resets_dsp``   3,029 passed, 16      3,105 passed, 1
                           failed, channel 20's  failed, channel 20's
                           gap block lost,       gap packet with 40
                           ``dsp_rst`` 2.57 us   bits, ``dsp_rst``
                                                 6.57 us
=========================  ====================  ====================

The top-level case ``resets_dsp_gap`` repeats the defect's resets on channel
21 with the real engines. On the RTL of 83f31f4 ``runs/tb-cases-history``
gives 1,673 passed and 16 failed, with no GAP packet at 2, 11, 23 and 39
frames. At 987af00 (14ff5c4 and a8c7a2a with that case merged) all 1,781
checks pass::

  info  channel 21: dsp_rst at 1906.33 us, 2 frames after the channel's boundary, GAP packet holds bits
        948 to 993, the last 4327 ns at the pins before the rise
  1781 passed, 0 failed

``dsp_rst`` lasted 21.1, 18.0, 14.1, 9.2, 2.6 and 2.8 us at the six depths.

In ``resets_dsp`` the lost gap block also cost SOQPSK-TG channel 20 its lock,
so only 3 of its packets could be compared with the transmitted bits, against
10 after the fix. Multi-h channel 29 no longer fails there either. The one
failure left is multi-h channel 12's packet 12, before the reset, which is the
listed multi-h detector miss. ``resets_dsp_loss``, ``waveform_change``,
``clock_loss`` and ``smoke`` gave the same checks and failures on both
commits.

With the multi-h engines tied off (``sched_multih_tied_off``) the multi-h gap
blocks are never taken, and ``dsp_rst`` lasted 218.7 us, the limit.

Full load
---------

No kept case resets ``dsp_clk`` at full load, so we ran one by hand:
``full_load_short`` with ``write 1.7e-3 0x0002 1`` added after its
``configure`` line (16 multi-h and 16 SOQPSK-TG carriers at 1.5 Mb/s), on the
RTL of 83f31f4 and of 987af00. The case file was not kept.

On 987af00 the reset was held for 36.8 us and no block was lost, but the
chain model ran a full block for channels 6 to 19, whose boundaries fell
inside the hold, where the receiver sent a gap block::

  FAIL  channel 6 packet flags match the model: packet 8: gap/late/nolock 101, expected 001
  11261 passed, 157 failed

The chain model ran the old stream on to the new start and cut blocks a few
frames behind it, which was enough only while a reset lasted 2.56 us. It now
takes the sample index of every rise of ``dsp_rst`` (``--reset-rise``, from
``tb/top/model_options.py``) and stores and cuts nothing past the stop's
count from there. With that model the same run gives 11,370 passed and 48
failed, all of them multi-h bits.

=====================================  ===================  ===================
Full load, one register reset          83f31f4              987af00 and the
                                                            model fix
=====================================  ===================  ===================
``dsp_rst``                            2.58 us              36.8 us
gap blocks lost (``BLOCK_LOST``)       13                   0
checks                                 11,200 passed, 126   11,370 passed, 48
                                       failed               failed
failures other than multi-h bits       late blocks in 11    none
                                       channels, packets
                                       unlike the model,
                                       ``LATE_TOTAL`` read
                                       11 and 13
=====================================  ===================  ===================

The smoke, ``resets_dsp``, ``resets_dsp_gap``, ``resets_dsp_loss``,
``waveform_change``, ``waveform_change_burst`` and ``clock_loss`` runs of
987af00 were checked again with the new model and gave the same counts.

Not checked
-----------

The hold at full load was measured once, in the run above (36.8 us), and no
kept case covers it. The limit of 218 us rests on the latency budget (about
112 us for a gap block at full load), not on a measured worst case. The
Murphi ownership model was not rerun, because the busy bit and the
acknowledgment did not change.
