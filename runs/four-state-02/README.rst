Four-state run after the unknown starts
=======================================

At f61e097 ``make tb-icarus`` reached no traffic after ``dsp_rst``
(``runs/four-state-01``). We gave ``region_toggle`` a reset, and each fix
then let the run go far enough to show the next unknown start. All of them
are registers or memories that the device starts from configuration. In the
flattened netlist yosys writes a register with an enable as
``en ? next : q`` (the flow runs ``proc`` without ``opt_dff``), so an enable
that is still unknown at the first clock edge leaves the register unknown
until it is written again. The run now reaches every kind of traffic but
still fails, on unknown bits in two SOQPSK-TG context stores.

Causes and fixes
----------------

* ``region_toggle`` in the block scheduler. Its enable ``flag_dispatch`` is
  unknown at the first ``eng_clk`` edge. The toggles now take ``eng_rst``
  (fd7eaf8).
* The eight ``sync_pulse`` toggles (six reset requests and the answer in
  ``reset_ctrl``, the 1PPS in the packetizer). They take no reset by design,
  and their inputs ``reset_request``, ``answer_left`` and ``pps_pulse`` were
  unknown at the first edge. ``phy_rst_n`` went unknown when ``reg_rst``
  fell and no time packet could be built. These crossings came in with
  8481413, after the RTL of ``four-state-01``. The three inputs now start
  cleared from configuration (54d75a3).
* ``first_bit`` in the SOQPSK engine. A block that releases no bit still runs
  the finalizer's divisions on its slot's entry. With the entry unknown, the
  ``B_CLAMP`` decision was unknown, the finalizer fell back to idle, and the
  slot waited in ``F_RECORD`` for good. The entries now start cleared from
  configuration (a861ef4).

The run at 54d75a3 passed the check of that time with PCM packets of the two
multi-h channels only, so ``check_four_state.py`` now also wants PCM packets
of as many channels as the case's ``--min-channels`` (dbaebf9). On that run
it reports::

  FAIL  PCM packets of only 2 of 4 channels after the last reset (channel IDs [19, 28])

The run is now 1.37 ms long (8908ce7), because its time packet left at
1,318.6 us at 54d75a3. The same commit adds ``--without-traffic``, which
judges the clean run without its frames and SRAM words after the last domain
reset. On the run of 54d75a3 it gave::

  caught  no context load on the SRAM pins after the last reset
  caught  no context store on the SRAM pins after the last reset
  caught  no PCM packet on the RGMII pins after the last reset
  caught  no time packet on the RGMII pins after the last reset

Result at a861ef4
-----------------

``make tb-icarus`` took 40.9 minutes to the failed check, and the forced run
did not start::

  info  last domain reset released at 1031.536 us
  info  SRAM after the last reset: 848 words read (loads), 976 written (stores)
  info  7 PCM packets after the last reset, first in the frame at 1152.702 us
  info  1 time packets after the last reset, first in the frame at 1296.279 us
  info  PCM packets of 4 channels after the last reset
  FAIL  model error: SRAM_ERROR 1053294733 unknown write data at 0x00305

The 12 errors are words 5, 6, 9, 12, 13 and 14 of the first store of
SOQPSK-TG channels 6 and 11 after ``dsp_rst``, and no later store has one.
The store takes its words from the engine's context ring, so the unknown bits
are ring bits inside a word's mask after a block that started from
acquisition. We did not trace them to their register.

==============================  ==============  ==============  ==============  ==============
Run                             fd7eaf8,        54d75a3         a861ef4,        a861ef4
                                shortened                       shortened
==============================  ==============  ==============  ==============  ==============
Length                          420 us          1.37 ms         420 us          1.37 ms
Unknown control output          ``phy_rst_n``   none            none            none
                                at 20.6 us
SRAM words read, written        256, 256        768, 896        336, 336        848, 976
PCM packets, channels           0               6, 2 of 4       3, 3 of 4       7, 4 of 4
Time packets                    0               1               1               1
Unknown SRAM write data         none            none            12              12
Verdict                         fail            pass, now fail  fail            fail
==============================  ==============  ==============  ==============  ==============

SRAM words and packets are counted from the last domain reset on.

The full-length run of fd7eaf8 reported the same unknown ``phy_rst_n`` at
20,646 ns, and we stopped it. At 54d75a3 ``make tb-icarus`` passed with the
check of that time in 65.3 minutes, the forced run included::

  pass  forced unknown value caught: TB_ERROR 1036535677 unknown value on a control output (adc_pdwn) after its reset

The shortened runs used a copy of the RTL with
``MONITOR_QUALIFY`` of ``reg_core`` at 23 instead of 100, so ``dsp_rst`` falls
at 261.6 us. Neither the copy nor its value dumps are committed.

At fd7eaf8 the scheduler's 27 cases and 6 review cases gave logs identical
to those of f61e097, and so did the Verilator captures of ``resets_eng`` and
``resets_eng_loss``. At a861ef4 the captures of ``smoke``, ``stamps``,
``resets_lock_loss``, ``resets_clk125_pps``, ``resets_reg`` and
``resets_clk125`` were byte for byte those of f61e097. ``make lint`` passes at
a861ef4, ``unit-buffers`` and ``unit-scheduler`` at fd7eaf8, ``unit-top``,
``net-test`` and ``net-xcheck`` at 54d75a3, and ``soqpsk-lint`` and
``soqpsk-test`` at a861ef4.

Not checked
-----------

* The register that leaves the SOQPSK-TG store bits unknown, and the forced
  ``adc_pdwn`` run at a861ef4, which ``make`` starts only after a clean run.
* The Icarus run's packets against the model, because the flattened run has
  no capture probes. Its first datagram after ``dsp_rst`` leaves 5 ns after the
  Verilator run's, but it and the next one are shorter (166 and 198 bytes
  against 210 and 270), which we did not explain.
* The registers that are still unknown at 400 us in the shortened run (722
  named registers, most of them datapath and idle-slot state of the engines).
  Only those found to block traffic were followed.
* Synthesis, timing and the multi-h engine's own first-bit entries. The
  toggles' reset adds 20 flop bits on the scheduler's ``eng_rst`` copy (518
  to 538 in a yosys count of the unit after ``proc`` and ``opt_dff``).
