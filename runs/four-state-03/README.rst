Four-state run: unknown hold bits in the SOQPSK-TG store
=========================================================

At 80c204d ``make tb-icarus`` still failed on 12 context words written with
unknown bits, words 5, 6, 9, 12, 13 and 14 of the first store of SOQPSK-TG
channels 6 and 11 after ``dsp_rst`` (``runs/four-state-02``). Both channels
ran in slot 0 of SOQPSK engine 0. We traced the words to the ring's hold
bits, the places of a narrower ring row that carry a wider word during a
store. They are written only by a shift, so nothing gave them a value before
the first store. Since 9aa4431 an acquisition start clears them, and the run
passes.

Cause
-----

A store moves the slot's context down the ring one row of four words per
shift and waits on the finalizer between shifts. In the turns without a
shift the slot's position passes the stage-4 update like any empty position.
The update adds zero to the frequency field (bits 31:0 of row position 1),
the timing field (position 2) and the six accumulators (positions 4 to 9,
bits 23:0), so on the device the words sitting there come round unchanged.
Words 5, 9 and 13 are 24 bits wide and pass position 1, word 6 (24 bits) and
word 14 (27 bits) pass position 2, and word 12 (20 bits) passes positions 8
and 4. The places above them are hold bits. In Icarus an add with one unknown
operand bit gives an unknown sum, so these six words became unknown in the
first turn after they were shifted in, and were stored so. Words 10, 17, 18,
21 and 22 pass the same positions but fill the field, and words 4, 7 and 8
(acc[0], acc[3] and acc[4]) pass no add over hold bits.

The hold bits start unknown in the flattened netlist, and the first store
of an engine also shifts the load buffer into the top row before any load has
filled it. Channel 6 (the first block in slot 0) got its unknown hold bits
from power-up, channel 11 (the next block in the same slot) from the buffer
that channel 6's store had shifted in.

Trace
-----

We dumped every signal and cell of ``g_soqpsk[0].u_engine`` from ``dsp_rst``
on in a shortened run (``runs/four-state-02`` describes the copy with
``MONITOR_QUALIFY`` at 23, ``dsp_rst`` falls at 261.6 us). Position 1 of
slot 0 (channel 6) as it leaves p4, bits 35:0::

  282139.9 ns  00xx 00000000 000000110100010000000000   word 1, last turn before the store
  282193.3 ns  00xx xxxxxxxx 000000000000000000000000   first shift, word 5 under unknown bits 31:24
  282246.6 ns  00xx xxxxxxxx xxxxxxxxxxxxxxxxxxxxxxxx   next turn, frequency + 0

At 282,193.3 ns ``s4_frequency_step``, ``s4_step`` and ``s4_product`` were
all zero, and every word of the slot was free of unknown bits in the turn
before the first shift.

Fix
---

The hold bits take the acquisition select as a reset, like the history bits,
so an acquisition start clears them and a context load fills them through its
six shifts. We first gave the hold bits and the load buffer start values
(``initial``) only. That mended channel 6 but not channel 11, because the
buffer's enable is unknown at the first clock edge and the flattened
``en ? next : q`` turns the buffer unknown again.

Starting the hold bits and the buffer from ones instead of zeros gave the
same 80 store words as starting them from zeros (both shortened runs, read
from the dumped store port). With the fix, channel 6's store equals theirs
and channel 11's differs only in the six words that were unknown there. In
these runs the stored words did not depend on the hold bits' start values.

Results
-------

``make tb-icarus`` at 1f6ab68::

  info  SRAM after the last reset: 1008 words read (loads), 1216 written (stores)
  info  10 PCM packets after the last reset, first in the frame at 1153.126 us
  info  1 time packets after the last reset, first in the frame at 1263.016 us
  info  PCM packets of 4 channels after the last reset
  four-state run: clean, traffic reached
  four-state check without traffic: every traffic check failed
  pass  forced unknown value caught: TB_ERROR 1036535677 unknown value on a control output (adc_pdwn) after its reset

==============================  ==============  ==============  ==============
Run                             80c204d         1f6ab68,        1f6ab68
                                                shortened
==============================  ==============  ==============  ==============
Length                          1.37 ms         305 us          1.37 ms
Unknown control output          none            none            none
SRAM words read, written        848, 976        0, 80           1008, 1216
PCM packets, channels           7, 4 of 4       none yet        10, 4 of 4
First two datagrams (bytes)     166, 198        none yet        206, 250
Time packets                    1               0               1
Unknown SRAM write data         12              none            none
Verdict                         fail            clean           pass
==============================  ==============  ==============  ==============

The build and the run took 43.4 minutes at 80c204d and 45.3 minutes at
1f6ab68, where the whole target took 64.4 minutes. The first two datagrams
after ``dsp_rst`` are now closer to those of the Verilator run of ``stamps``
at 1f6ab68 (210 and 270 bytes, at 1,153.1 and 1,263.0 us), which gave 3,230
checks passed and 22 missed, as in the results at 3880787.

On the synthesized whole design (``make test`` at 1f6ab68 against a synthesis
of 80c204d) the three SOQPSK engines take 6,023, 6,009 and 6,015 LUT
equivalents (6,024, 6,064 and 6,021 before), the design 80,849 (80,888) and
88,707 logic cells after packing (88,752). ``make test`` passed at 1f6ab68 in
13.8 minutes, and the SOQPSK unit bench gave the same 47,015 checks as at
80c204d.

Not checked
-----------

* The Icarus run's packets against the model, because the flattened run has
  no capture probes. Its first two datagrams after ``dsp_rst`` are still 4
  and 20 bytes shorter than the Verilator run's, which we did not explain.
* Whether the unknown hold bits could reach a word in a store other than the
  first after an acquisition start. The fix clears them at every such start,
  so we did not look further.
* Why the run now has more traffic after ``dsp_rst`` (1,008 words loaded
  against 848, 10 PCM packets against 7). We expect the unknown contexts
  loaded back into later blocks to have slowed them, but did not trace it.
* The multi-h engines, whose stores had no unknown word in this run.
