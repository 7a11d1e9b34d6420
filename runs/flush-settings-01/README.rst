Flush block decoded with the new waveform's rate and loop
=========================================================

When the waveform of a running channel changes, its next block still runs on
an engine of the old waveform with ``flush`` set, so that the engine delivers
its pending decisions. At 83f31f4 that block's descriptor took the channel's
current ``RATE`` and ``LOOP``. A host that wrote ``CONTROL``, ``RATE`` and
``LOOP`` in one burst therefore had the SOQPSK-TG engine decode the flush
block with the multi-h settings, and the flush packet was short and partly
wrong.

Cause and fix
-------------

``block_scheduler`` built every descriptor from the rate and loop read in
stage R, and the block model did the same. At a8c7a2a the scheduler keeps the
rate and loop of each channel's last dispatched block in a 32 x 64 block-RAM
table, written a clock after each dispatch, and a flush block takes them from
there. ``BlockSchedule`` keeps the settings of the last dispatched block for
the same purpose, so the chain model and the scheduler bench follow the RTL.

Runs
----

``sched_flush_settings`` writes the three registers back to back on three
channels, in both orders and both directions. The bench checks every flush
descriptor against the channel's previous descriptor, independently of the
model. With the bench of a8c7a2a on the RTL and model of 83f31f4::

  sched_flush_settings.txt: FAIL at 262.940 us: channel 5 flush block at 40 has rate 3d70a3d7 loop 0074c950,
  the block before it 7ae147ae 00a54d72
  sched_flush_settings.txt: FAIL line 31: flush_setting_errors = 4, expected == 0

==========================================  ==========  ==========
Check                                       83f31f4     a8c7a2a
==========================================  ==========  ==========
flush blocks with the old rate and loop     0 of 4      4 of 4
(``sched_flush_settings``)
model ``test_blocks``                       40 passed,  42 passed,
                                            2 failed    0 failed
==========================================  ==========  ==========

The top-level ``waveform_change`` case changes only ``CONTROL``, and it gave
3,049 passed and 9 failed on both commits. ``waveform_change_burst`` writes
the three registers 3 us apart on channels 12 and 19. On the RTL of 83f31f4
``runs/tb-cases-history`` gives 2,886 passed and 37 failed, with flush packets
of 96 and 148 bits, 29 and 39 of them wrong. At 987af00 (a8c7a2a with that case
merged) its flush checks pass, and the 31 failures (2,834 passed) are all
channel 12's multi-h bits after the change, the listed multi-h detector miss.

Not checked
-----------

A ``RATE`` or ``LOOP`` written before ``CONTROL`` with a block boundary of the
channel between the writes still reaches that block on the old waveform, as
the register rule says. No case writes them in that order across a boundary.
The interface page tells the host to write ``CONTROL`` first.
