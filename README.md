# haverhill-tlmrx

Production image of the Haverhill range telemetry receiver on one Lattice
LFE5U-85F (speed grade 7, CABGA554). A 14-bit, 200 Msps ADC stream is mixed
down by a quarter of its sample rate, halfband-decimated to 100 Msps complex
and split by an odd-stacked polyphase filter bank into 32 channels of
3.125 MHz. Three SOQPSK-TG and two ARTM multi-h CPM trellis engines, four
interleaved slots each, demodulate the carriers one block of 256 samples at a
time, with each channel's loop and trellis context swapped through an
external 36-Mbit SRAM. Decoded bits leave as IRIG 106 Chapter 10 PCM packets
over UDP on a gigabit RGMII port, stamped against the 1PPS, and the same port
carries register access.

All RTL is SystemVerilog. A C++17 model of the whole chain is the bit-exact
reference; the top-level testbench drives the real pins and compares every
packet with it.

## Documents

| Document | Contents |
|---|---|
| `doc/formats.rst` | word formats at every unit boundary, descriptors, ports |
| `doc/waveforms.rst` | the waveforms, offsets, fades and the detectors with their loss |
| `doc/frontend.rst`, `doc/frontend_halfband.rst` | capture, mixer, halfband and its per-channel image rejection |
| `doc/channelizer.rst` | polyphase bank, FFT shift schedule, overflow counters, equalizer, power accumulators |
| `doc/scheduler.rst` | channel buffers, copy ports, block timing, scheduler, ownership model |
| `doc/engines.rst` | SOQPSK and multi-h engines, context layouts, cycle budgets |
| `doc/multih_correlative.rst` | the multi-h engine in detail: its plan, sample ring, close module, trellis unit and block control with their benches, cycle count and measured sizes |
| `doc/sram.rst` | context SRAM controller, SRAM pipeline model, SRAM interface budget |
| `doc/packets.rst` | Chapter 10 packets, datagrams, register-access protocol, RGMII budget |
| `doc/clocks.rst` | clock and reset plan, every clock crossing, ADC clock loss |
| `doc/pins.rst`, `constraints/haverhill.lpf` | pin and bank plan |
| `doc/budgets.rst` | pin-to-wire latency, SRAM traffic and resources against the estimates |
| `doc/verification.rst` | test plan and results |
| `doc/interface.rst` | every port and register, what is seen at the ports, outcomes where requests meet |
| `doc/design_review.rst` | review findings with the test or run that covers each |

## Building and testing

The tools are the ones on the machine's PATH: yosys (with read_slang),
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, g++ and Python 3 with numpy.
`build/` holds every product and may be a link to a folder outside the
checkout. Each expensive stage is keyed on the content of its inputs, so a
kept build folder is reused only where nothing changed.

| Command | What it runs | Time |
|---|---|---|
| `make test` | the CI test command: lint, model tests, unit testbenches, top-level `smoke` and `full_load_short` cases, whole-design synthesis with both multi-h engines, pack and device fit, pin, constraint, flow and document checks, planted faults | 14.8 min from a clean clone with four jobs and an empty HOME (`.ci/run` at ca5a017 on this machine) |
| `make model` | the Murphi protocol models (needs the `rumur` package) | about 10 min |
| `make full` | whole chip on four seeds with the timing check, every unit out of context, the scheduler's 20-seed stress run and planted faults, the network's receive-after-reset case, every top-level case, line coverage, four-state run, cell model benches and the smoke case on the synthesized netlist | hours |
| `make pnr SEEDS="1 2 3 4"` | release place and route (static placer, router2, floorplan, no allow-fail option) and `scripts/timing_check.py` | the present design does not fit, see known issue 1 |
| `make explore SEED=n` | one exploratory routed run with router2's congestion maps, a placement picture and a report excerpt (`runs/wholechip-05`, `-06` used `TOP_PARAMS=-GMULTIH_BUILT=0`) | about 25 to 50 min |

`.ci/run` installs the Debian packages it needs and calls `make test`
(four stages at a time).
A test listed in `tests/known_failures.txt` still runs in `make test`; its
failure is printed as a known miss with its reason, and the run fails if it
passes, so the list stays true.

## Status

Figures come from the commit and run named with each. The runs themselves are
not kept; `runs/` holds their records. Since 7d222ad both multi-h engines of
the top are the correlative engine of `rtl/multih_correlative/`, and the
chain model runs its class. Rows that concern the multi-h engines or the
whole design come from `.ci/run`, `make tb-cases` and
`make multih-correlative-engine-timing` at e33a3cf; the commits after it
change documents and the block finalizer's model test only. The other rows
name their own commit, and those before 7d222ad had the earlier 16-state
multi-h engine in the top.

### Met

| Item | Figure | Source |
|---|---|---|
| Halfband image rejection, every channel, 1.5 Mb/s carrier band | 47.8 dB worst (bar 40 dB), ripple 0.070 dB | `scripts/design_halfband.py` at 0b5a8e3 |
| Image rejection measured at the receiver's channelizer output | 50.4 and 51.4 dB | top-level cases `image_pairs`, `image_single`, `doc/verification.rst` |
| Channelizer prototype alias rejection | 78.9 dB, ripple 0.007 dB | `scripts/design_prototype.py` |
| RTL against the model at unit boundaries | front end, channelizer, buffers and scheduler, SOQPSK engine, context port, packetizer: word for word, with stalls, gaps, cancels and resets; the multi-h engine likewise in its directed, stress, search, acquire, acquire-slow, restart, swap, arrival, ppm and throughput cases (known issue 4) | unit testbenches in `tb/unit` |
| Whole receiver against the chain model | every channelizer word and every packet of both waveforms in every top-level case equal to the model, clock stops and domain resets included | `make tb-cases` at e33a3cf, `doc/verification.rst` |
| SOQPSK-TG decoded bits | equal to the transmitted bits after acquisition (differential code, `doc/waveforms.rst`); at full load every SOQPSK-TG packet found in the transmitted bits is error-free, and the remaining SOQPSK-TG misses are slow acquisitions (known issue 5) | `doc/verification.rst` |
| SOQPSK-TG detector loss against the full-state reference | 0.55 dB at 1e-5 with ideal sync, 0.76 dB with loops at 1.5 Mb/s, before the differential decoder, which adds about 0.4 dB; the per-band loop words add at most 0.07 dB | `runs/ber/README.rst` at 1b7a416, `doc/engines.rst` |
| Full load, 16 multi-h and 16 SOQPSK-TG carriers at 1.5 Mb/s | no late or dropped block, worst pin to wire 260.9 us (limit 1 ms; 307.0 us over every case), SRAM traffic 2.364 Gb/s at 99.2% bus efficiency (limit 3.15 Gb/s) | cases `full_load`, `sram_load` at e33a3cf, `doc/verification.rst`, `doc/budgets.rst` |
| First-bit stamps | every stamp of the `stamps` case after lock within 110 ns (limit 167 ns); one stamp before lock is at -177 ns (known issue 7); a GAP packet whose first bit comes from the flush after a wrap of the timing NCO in the block's last sample within 14 ns | case `stamps` at e849ca6, `runs/normalization-01`; case `gap_wrap` at e6f2f94, `runs/soqpsk-flush-age-01` |
| SOQPSK-TG amplitude at a power of two | normalization shift kept in a band (200 to 600), no decision error after acquisition in 5,200 acquisition bursts or in the noise-free case at 428 LSB | case `soqpsk_power_of_two`, `tb/unit/soqpsk`, `runs/normalization-01` at e849ca6 |
| Resets of one side and PLL lock loss | no reset, request or 1PPS pulse that nobody sent, none from a 1PPS input already high at a power-up or lock-loss release; `RX_OVERFLOW` counts every frame a full receive FIFO refuses, up to 4,095 waiting in one overload | cases `resets_lock_loss` (3,201 checks), `resets_clk125_pps` (305), `rx_overflow` (1,385), `tb_resets`, `tb_pps_release`, `tb_net`, review cases `overflow-limit` and `overflow-rx-reset` at d719900, `runs/pulse-crossings-01`, `runs/release-and-overflow-01` |
| Register `dsp_clk` reset | every channel's block that holds the last frame closes as a GAP packet with the transmitted bits, a full block ending exactly at the stop included | cases `resets_dsp_gap` (1,799 checks), `stop_boundary` (1,931) at 5eb5806, scheduler review and boundary cases, `runs/restart-hold-01`, `runs/stop-boundary-01` |
| Waveform change | the flush block runs with the rate and loop of the channel's last block, whatever the order of the writes | case `waveform_change_burst` (its one miss is a multi-h stamp), `sched_flush_settings`, `runs/flush-settings-01` |
| Release place-and-route check | every seed reported as pass, fail or missing, a seed fails when nextpnr or ecppack fails or leaves no fresh report or bitstream, release rule applied | `scripts/test_pnr_checks.py` (26 cases, in `flow-check`) |
| Protocol models | ownership 2.19 M states, SRAM pipeline 5.08 M, register protocol with receiver-issued sessions 3.61 M, no error, every planted protocol fault caught | `make model`, `doc/packets.rst` |
| SRAM interface budget at 125 MHz | write setup/hold 1.11/2.59 ns, read 3.37/0.36 ns (part figures assumed) | `doc/sram.rst` |
| ADC capture budget | setup 1.08 ns, hold 1.32 ns at the IDDRX2F with DELAYG 0.70 ns (ADC and board figures assumed) | `doc/frontend.rst` |
| ADC clock loss | detected within 10.14 us (limit 20 us), released 1.0 to 1.1 ms after return (limit 10 ms), settings kept and replayed, frame count reseeded, a GAP packet from every sending channel (a stop on a channel's block boundary included) | clock-monitor testbench, cases `clock_loss`, `clock_loss_long`, `stop_boundary` at 3880787, `doc/clocks.rst` |
| Receive after `clk125_rst` and `rx_rst` | every frame from 8 ns before the release on is received | `make net-rx-reset`, `doc/clocks.rst` |
| Pin plan | 99 port bits on 115 balls, every bank's VCCIO consistent, accepted and routed by nextpnr | `scripts/check_pins.py`, `runs/wholechip-06` |
| Routing without the multi-h engines | router2 converges in 60 iterations (it grew again before the congestion fixes), all 20 clock-pair crossings within their bounds | `runs/wholechip-05`, `runs/wholechip-06` |
| Units alone, a third above their clock | front end 156.8 MHz (133), channelizer 146.7 MHz (133), SOQPSK engine 116.1 MHz (100) at 55445d2 (`runs/soqpsk-timing-01`), scheduler 103.3 MHz (100) at 7ba96fc, context port eng_clk 136.0 MHz (100), worst of four seeds | unit pages |
| Four-state run | `stamps` to 1.37 ms in Icarus on the flattened RTL: no unknown control output after its own reset and no unknown SRAM word, 1,089 context words stored, 10 PCM packets of all four channels and a time packet after `dsp_rst`, the run without traffic caught; the forced `adc_pdwn` run not finished (known issue 13) | `make tb-icarus` at 708f3bd, `runs/four-state-03` for the method |
| Planted faults | 5 of 5 caught | `tests/planted_faults.tsv`, `make mutants` |
| RTL line coverage over the top-level cases | 97.2% (bar 90%, 6,006 of 6,180 lines), every unit above 90% (correlative multi-h engine 96.7%, SOQPSK engine 92.6%) | `make tb-coverage` at dd73b33 (RTL of 29ea16c), `doc/verification.rst` |
| ADC setup over SPI at the pins | setup frames after power-up and every `reg_rst`, host frames, busy and read data, 1,632 checks | case `adc_setup` at e9da744 |
| CI time | 14.8 min (14 min 46 s) from a clean clone with four jobs and an empty HOME, with one nextpnr run beside it | `.ci/run` at ca5a017 |

### Open

The whole design with both correlative multi-h engines needs 117.6% of
the device's logic cells after packing (120.7% at 262f4bb), so it can't be
placed, and no clock has been met on the whole chip. The multi-h engine is
nearly twice its area budget and below its 100 MHz target alone (94.16 to
98.65 MHz on four seeds), and meets its throughput margin. It equals the
chain model in every multi-h channel of every top-level case, and every
compared multi-h packet equals the transmitted bits. A noise-free 0.5 Mb/s
carrier 8 to 10 kHz off can still acquire late (`multih_clean`,
`multih_offset`), a 0.5 Mb/s carrier with a large bit-clock error stamps its
first flagged records up to about 220 ns off, and at 6 dB the acquisition
hands over wrongly in most bursts and the flag is set on neither false nor
right locks, while from 8 to 12 dB some false locks keep it. The
known-issues list gives every open item with its cause.

## Known issues

1. **Device fit.** After packing, the whole design needs 98,362 logic
   cells, 117.6% of the 83,640 on the LFE5U-85F, and synthesis counts
   89,088 LUT equivalents (106.5%) and all 156 multipliers (`.ci/run` at
   e33a3cf, `synth-fit` and `pack-fit` in `tests/known_failures.txt`; 120.7%
   at 262f4bb). Each correlative multi-h engine takes about 22,400 LUT
   equivalents against the 12,000 that the device leaves it and an estimate
   of 7,500 LUTs; its trellis unit alone is 10,387 (6303cfc), and no
   organization of the class's 64-state arithmetic that we found meets the
   unit's 6,000 (known issue 4). Four area passes over the engine took about
   1,240, 1,850, 1,050 and 100 LUT equivalents out of each engine. The third
   changed the class (the differential trellis scales the 11-bit
   normalization, 8e6e745, 829 of its 1,050) and the others keep its
   arithmetic. Two passes over the scheduler, the shared finalizer and the
   packetizer took about 370 and 590 out of the whole design
   (`runs/multih-correlative-area-01` to `-04`, `runs/unit-area-01`,
   `-02`). The engine's clock work and the landing check of known issue 4
   added about 50 and 150 an engine. The runs list what was measured and not
   built. The largest items left are the 64-state add-compare-select, branch
   choice and best-state search, the ring's stage registers and lane sums and
   block control's store choice, all exact arithmetic of the class or choices
   the data flow needs. Neither the fit nor the 106.0% that the earlier
   16-state engine (about 18,000 each) left after three attempts is reached,
   and the fit waits on a cheaper detector arithmetic. Synthesis with
   `-cmp2softlogic`, which builds compares with constants in LUTs instead of
   carry chains, gave 480 fewer logic cells at fee951f (97,762 against
   98,242); it is not in the flow, because no unit has been timed with it.
   EBR (197 of 208) are nearly full too, and flip-flops are at 86%.
2. **Whole-chip timing.** No clock but reg_clk has been met on a routed whole
   chip, and the release flow with all five engines has run on no seed
   (`runs/wholechip-04`). Routed without the multi-h engines
   (`runs/wholechip-06`, seed 1, exploratory, commit 1fe8300) the clocks
   reach dsp_clk 87.8, eng_clk 72.0, clk125 89.5, rx_clk 122.4 and reg_clk
   75.0 MHz against 100, 75, 125, 125 and 50 MHz. The reset tree took the
   reset nets off the eng_clk, clk125 and rx_clk critical paths (they were
   four of five in `runs/wholechip-05`); the worst paths are now the
   decoded-bit queue's ready into a SOQPSK finalizer (eng_clk), a register
   bridge into the network registers (clk125), the receive FIFO's Gray
   decode (rx_clk) and the channelizer's reset copy (dsp_clk). Hold and
   seeds 2 to 4 are not checked, and no bitstream of a release run exists.
3. **Multi-h engine timing.** Alone the correlative engine reaches 96.45,
   94.16, 96.13 and 98.65 MHz on seeds 1 to 4 against its 100 MHz target
   (`make multih-correlative-engine-timing` at e33a3cf, which fails when any
   seed is below the target), above the engines' 75 MHz and the 87.6 MHz of
   the earlier 16-state engine's worst seed (85.59 MHz worst at 262f4bb).
   The worst paths are mostly routing: seed 1 from block control's stored
   chunk part through the chunk sum into the front's normalization
   (10.37 ns, 7.47 ns routing), seed 2 from the grant's fresh request into
   block control's base memory read (10.62 ns, 8.29 ns), seed 3 from a
   shared product through the projection sum (10.41 ns, 7.61 ns) and seed 4
   from the ring's clock through the close's verdict into its slow-miss
   memory (10.13 ns, 6.82 ns). Decisions of the close module, block control,
   the ring, the grant and the trellis unit are formed a clock ahead or held
   in registers, each with an assertion against what it stands for,
   searches and compares that synthesis mapped to long chains are written
   as shallow logic, and the front end's shared products sit in the
   multipliers' output registers, with nothing the engine computes changed
   (`runs/multih-correlative-engine-08` to `-11`). Placement alone moves a
   seed by up to 15 MHz between commits. The engine takes 22,533 LUT
   equivalents alone and 25,075 logic cells after packing, 40 EBR and 44
   multipliers. A seed whose nextpnr stops before routing ends fails
   instead of reporting the placer's estimate.
4. **Multi-h detector.** Both multi-h engines of the top run the 64-state
   correlative detector since 7d222ad. The 16-state detector before it
   (`MultihDemodulator`, still in the model for its tests and the error-rate
   tools) handed over from acquisition with several kHz left and the timing
   up to half a symbol off, so noise-free carriers made decision errors
   under its lock flag (`model-test_multih`, `runs/ber/multih_loops.rst`).

   *Top level.* At e33a3cf no block is late, and every multi-h packet of
   every case equals the chain model (`make tb-cases`, `doc/verification.rst`).
   The cases judge a multi-h acquisition by block 30 of its start, as the
   engines page allows, and `full_load` runs 44.9 blocks, so each of its
   multi-h channels keeps 29 to 31 compared packets (review row 63). Every
   compared multi-h packet equals the transmitted bits. Changes of the class
   move marginal acquisitions both ways. Since the differential trellis
   scales the 11-bit normalization (8e6e745), channel 2 of `multih_clean`, a
   noise-free 0.5 Mb/s carrier that locks wrongly after its first search,
   holds its flag only from bit 1,568 against the 1,228 allowed (1,236 at
   262f4bb), so the case fails 5 checks instead of 3, and three of its
   packets are stamped 247 to 453 ns off. Channel 11 of `neighbours_fade` is
   never found, while `register_map` channel 22 and `sram_load` channel 28
   are found now, so both cases pass (`runs/multih-correlative-area-03`,
   none traced). `multih_offset` (noise-free 0.5 Mb/s carriers 8 to 10 kHz
   off) fails 8 checks: channels 29, 9 and 22 acquire only near block 38.
   Since a clean 1.5 Mb/s carrier checks its landing after the search's walk
   and refines a bad one (1c153a0, 1994a10, `runs/multih-timing-ppm-05`),
   `multih_ppm` (seven noise-free carriers, bit clocks 250 to 1,000 ppm off)
   fails only four stamps of its 0.5 Mb/s channels (Bit-clock error below),
   with channel 15 (1.5 Mb/s, -840 ppm) and channel 18 (+1,000 ppm) flagging
   from record 15, and `clock_loss_long` channel 0 keeps its compared
   packets. Before it, channel 15 never acquired with the class of 8e6e745
   and flagged only from bit 4,660 with that of 262f4bb, where the case
   failed 17 checks. `multih_6db` (6 dB, 10 kHz, 0.5
   and 1.5 Mb/s) fails 32 checks: every packet equals the model, but neither
   channel sets its flag (Model, 6 dB, below). Most multi-h bursts of the
   other cases are shorter than block 30 and 1,024 bits, so a channel there
   that never acquires fails only where another check sees it. So the
   multi-h channels of `smoke` and `full_load_short`, the cases that `make
   test` runs, are compared with the model but not with the transmitted
   bits, and nine cases have no compared multi-h packet; those cases would
   have to run longer to be judged. The multi-h lock windows of `lock` are
   our own and much tighter than the engines page's limits, and its two
   multi-h channels miss them.

   *Model.* The 64-state correlative detector decides on pair correlations
   without the carrier phase. It loses 0.29 dB at 1e-5 with ideal sync and
   0.48, 0.57 and 0.62 dB with its loops at 1.5, 1.0 and 0.5 Mb/s
   (`runs/multih-reduced-state-01`), and its flag (lock, presence and
   decision quality) holds no wrong bit in 960 noise-free bursts within
   10 kHz. Since 8e6e745 the differential trellis scales the 11-bit
   normalization by the reciprocal, which leaves every decision from lock
   as it was and moves acquisition both ways within the spread of the
   checks' seeds (`runs/multih-correlative-area-03`). The model test passes
   141 of its 161 checks at 8e6e745 (135 at 4de3564;
   `model-test_multih_correlative` gives each miss), and the lock checks'
   transmitted bursts fail 34 of 960 (39 with the class of 262f4bb). The
   figures below name the class they were measured with.

   - *Noise-free acquisition.* Because the engine must know every loop error
     when a close begins, a differential close takes its error from the
     last completed step and applies it one close later when confirmed
     (`runs/multih-model-rules-01`). At 0.5 Mb/s 64 of 80 noise-free random
     starts within 10 kHz acquire in time at 8e6e745 (62 at 4de3564), and
     late bursts make 8 checks miss with no wrong bit; at 1.0 and 1.5 Mb/s
     all 80 do. The
     search at 0.5 Mb/s needs the frequency within about 4 kHz, while the
     discriminator loop before it is left 11 kHz rms off by the data's phase
     walk over its 48 symbols. No loop, schedule, window or search-statistic
     change mended the first search (`runs/multih-correlative-acquisition-03`,
     `-04`); two more differential trellises searching a pi/16 step a symbol
     either side cut the late starts by two thirds in an emulation, but need
     state the engine does not have. Since d2e821e a restart after closes of
     poor quality keeps the frequency word and resumes at the close before
     the search, so over 96 seeds of the lock checks 136 of 168 restarted
     0.5 Mb/s bursts acquire by block 30 (132 before) and 8 do not acquire
     within 44 blocks (26 before). Since 1c2fb25 a passed quality test
     counts the failed ones down rather than clearing them, so a wrong lock
     whose miss share dips under the bar restarts about 90 symbols sooner;
     the lock checks' transmitted bursts fail as before (39 of 960, 13 at
     block 38 or later instead of 15), and the arrival check's clean
     0.5 Mb/s bursts at 30 dB fail 12 of 480 instead of 7, because the
     earlier restart moves the second search against the data
     (`runs/ber/multih_correlative_checks.txt` at ef26b72, whose class is
     that of 262f4bb). Carriers 8 to 10 kHz off at 0.5 Mb/s fail both
     searches most often. `multih_offset` (four noise-free 0.5 Mb/s carriers
     8.5 to 9.3 kHz off on either side, two at 1.5 Mb/s) fails 11 checks in
     `make tb-cases` at 1027819 (multi-h class and RTL of 262f4bb): channels 29, 9
     and 22 search wrongly twice and first set the flag in blocks 38 and 39
     (1,532 to 1,596 bits after their start against the 1,228 of block 30),
     and five NOLOCK packets of the wrong locks are stamped 453 to 647 ns
     off. At eeae803, with the differential trellis on the 11-bit
     normalization, it fails 8 checks: the same three channels acquire 1,532
     to 1,552 bits after their start, and two NOLOCK packets of channel 22
     are stamped 353 and 453 ns early. Over 138 data seeds of its layout in the chain model, 22 of 552
     bursts at 0.5 Mb/s and 1 of 276 at 1.5 Mb/s acquire in block 30 or
     later. More sweeps at frequencies 7.8 kHz apart, a restart stepped
     toward the discriminator's mean, the least window's frequency put back
     at the search end, a restart resumed earlier, a statistic that charges
     the steady error and other discriminator gains each left more starts
     late or made others late. The
     best of them, a restart stepped 3.9 kHz toward the discriminator's mean
     over 1,024 samples when it reads over about 4 kHz, leaves 17 of the
     lock checks' 960 starts at 0.5 Mb/s late instead of 30 but makes 2
     of them late that were in time, and channel 17 of `multih_offset` too
     (block 26 to 39), so it was not built. A put-back of the least
     window's frequency word, for a search that found its right window
     early and then walked the word away (channel 22 of `multih_offset`),
     made nothing else worse and matched in the engine bench, but added 122
     to 601 LUT equivalents to the engine, so it was reverted
     (`runs/multih-correlative-acquisition-05`).
   - *Bit-clock error.* Since 679840f and b7909a1 the timing integrator is
     held within rate / 512 for a clean carrier (rate / 4,096 for a noisy
     one), at zero outside the lock, and a clean carrier's timing codes rise
     after the hand-over, so the model test's noise-free bursts at 200 to
     1,000 ppm decode every flagged bit (none held the flag before). Since
     ef26b72 a clean carrier's timing loop starts when its lock first passes
     the quality test (mostly 24 to 40 symbols after the hand-over, never
     before 19) instead of 64 symbols after it, and a lock that has not
     passed is held still, so wrong locks restart as before. At 0.5 Mb/s
     and 500 to 1,000 ppm the model test's worst stamp fell from 270 to
     213 ns, and over 300 more bursts 48 have a stamp past 167 ns instead of
     222, with the flag outcomes unchanged. Seven of the 18 bit-clock checks
     still missed then, and six miss at 8e6e745, all in the 500 to
     1,000 ppm bands, none with a wrong bit. Some first flagged 0.5 Mb/s records still miss their
     stamps, because a record flagged at its block end can start before the
     loop does and its stamp carries the hand-over error plus about 30
     symbols of drift (`runs/multih-timing-ppm-03`). With the class of
     262f4bb two 1.5 Mb/s bursts at -748 and -960 ppm, whose walk lands
     0.23 symbol or more off, from where the differential loop walks away,
     never held the flag, and three bursts that lock wrongly first flagged
     only in blocks 37 and 38. At 8e6e745 the -748 and -841 ppm bursts never
     hold it, the -960 ppm one first flags in block 37, and at 0.5 Mb/s a
     -877 ppm burst first flags in block 38 (`tests/known_failures.txt`). Shorter
     1.5 Mb/s search windows mended the two bursts but let 20 dB carriers
     lock falsely under the flag (`runs/multih-timing-ppm-01`,
     `runs/multih-acquisition-ppm-02`, `doc/waveforms.rst`, Bit-clock error).
     A refinement that tried five timings around a clean 1.5 Mb/s carrier's
     pick in windows of 18 symbols mended every 1.5 Mb/s bit-clock burst of
     the model test and `multih_ppm` channels 15 and 18, and left 22 instead
     of 267 of 3,000 bursts within 1,000 ppm outside the flag limits, but it
     handed clean 1.5 Mb/s carriers over a block later, and `full_load_short`,
     `lock`, `image_single` and `stamps` failed more checks on their first
     blocks, so it was not kept (`runs/multih-timing-ppm-04`). At b0727b2
     `multih_ppm` channel 15 never acquires and channel 18 acquires in time.
     Since 1994a10 a clean carrier at scale 3 or 4 checks its landing on
     the 24 closes after the walk and, with six or more unconfirmed, tries
     five timings around the one the loop left in windows of 18 symbols with
     its frequency loop at half the search's gain, then goes on from the
     check's end, 108 symbols later. A carrier whose walk lands well keeps
     its schedule. With the class of 8e6e745 the model test then passes 144
     of 161 checks (141 without), every 1.5 Mb/s bit-clock check among them,
     and of 3,000 noise-free 1.5 Mb/s bursts from random starts within
     10 kHz (throw-away harness) 38 with an error of up to 1,000 ppm miss the
     flag limits instead of 289, and 8 without a bit-clock error instead of
     4 (`runs/multih-timing-ppm-05`, `doc/waveforms.rst`, Bit-clock error).
   - *6 dB.* The acquisition hands over within 0.08 symbol and 2.1 kHz of the
     carrier in only 4 of the model test's 16 bursts at 1.5 Mb/s and 2 of 16
     at 0.5 Mb/s. The search is the cause. With its frequency loops open and
     the carrier exactly on frequency, its least window residual picks the
     timing nearest the carrier in 37 of 184 searches at 1.5 Mb/s and 28 of
     185 at 0.5 Mb/s, because at 6 dB the differential trellis confirms about
     57% of its closes at the right timing and 53 to 55% at a wrong one.
     Windows of 128 symbols at 0.5 Mb/s (384 at 1.5 Mb/s), far past block 30,
     still pick right in under half (`runs/multih-correlative-flag-03`). No
     other statistic of a window is good enough. Of a dozen measured at 6 dB
     (43f49b5) the best, the confirmations of a coherent trellis that the
     engine can't run during the search, picks right in 44 to 60 of 200
     searches. Twelve timings on the same samples would pick right in 86 to
     91 of 100 bursts after 128 closes with the frequency exact (71 to 88 at
     1 kHz off), but need about twelve times the ring's correlator products
     (about 190 multipliers) and 672 to 1,150 context words a channel during
     the search, so nothing was built. The discriminator averaged over 384
     symbols is still 9 to 14 kHz rms off at 6 dB, mostly from the data's
     phase walk, so such a search would have to try frequencies as well
     (`runs/multih-correlative-flag-04`). At 0.5 Mb/s a hand-over 1 to 2 kHz
     off keeps that offset under the main trellis, with 11 to 22% wrong bits.
     A very noisy carrier sets the flag only while its slow share of
     unconfirmed closes is at 100/256 or below (0722064), and since 3668d4d
     that test also applies to any carrier whose spread reads very noisy at
     the close. So no 6 dB burst of the model test flags a false lock, and 4
     of the lock checks' 480 arrival bursts at 6 dB do (9 before, 463 before
     0722064). The engines page's 6 dB flag limits are missed in every burst,
     three right 1.5 Mb/s locks get the flag only in blocks 38 to 44, right
     locks from 7 to 12 dB get it up to 10 blocks later at 0.5 Mb/s, and a
     very noisy carrier does not follow a bit-clock error
     (`runs/multih-correlative-flag-02`, `-03`).
   - *8 to 12 dB.* From a random phase and timing within 10 kHz the
     acquisition locks falsely in 62 to 69 of 80 bursts at 8 dB, 26 to 54
     at 10 dB and 6 to 32 at 12 dB, and 125 of the lock checks' 720 `noisy`
     bursts keep a false lock under the flag, because the slow miss share
     of those locks (84 to 124) straddles the bar of 100. A bar of 90 leaves
     40 such bursts but delays right locks at 0.5 and 1.0 Mb/s, so it was not
     built. The fade check, which now also fails on false records, finds two
     12 dB false locks under the flag (`runs/multih-correlative-flag-03`).
   - *Other noise.* With noise and offsets up to 100 kHz acquisition fails
     more runs than the class with its own step's error did
     (`runs/ber/multih_correlative_acquisition.rst`), two of 32 bursts at
     14 dB and 0.5 Mb/s lock falsely (not traced), and with its loops at
     1.0 Mb/s it slips at 9 dB (not looked for). A carrier that arrives after
     its channel starts restarts the acquisition once its envelope rises well
     above the floor (review row 62); with 0.3 or 1.2 ms of noise ahead, 12 of
     480 bursts at 30 dB miss the flag limits counted from the carrier, and
     31 of 960 at 14 or 20 dB keep a false lock under the flag (`arrival` and
     `between` rows of `runs/ber/multih_correlative_checks.txt`). Noise alone
     never sets the flag at any level from 2 to 50 LSB rms a rail
     (`runs/multih-correlative-flag-01`).

   *RTL.* The sample ring, close module, trellis unit and engine under
   `rtl/multih_correlative/` follow the class. Their benches pass from lock
   and from acquisition, and the engine's directed, stress, search, acquire,
   acquire-slow, restart, swap, arrival, ppm and throughput cases equal the
   class in every record and context word at 6303cfc, differential blocks,
   the hand-over and both restarts included. The restart after closes of
   poor quality takes effect in the slot's next close (row 53,
   `runs/multih-correlative-restart-01`). The start and block end move a
   slot's words through the unit's transfers (rows 45 and 56), and the
   close posts its step in clock 0, so the throughput case gives a margin
   of 1.348, 1.343 and 1.338 at seeds 1 to 3 against 1.3 (rows 54 and 57). Size and clock are known issues
   1 and 3. Part-by-part synthesis shows that no organization of the
   class's 64-state arithmetic meets the trellis unit's 6,000 (row 52;
   10,387 LUT equivalents at 6303cfc, 11,319 at 1837ec3), and a 16-state reduced-state option
   of the class, which loses 0.2 dB more, gives a unit of 11,504 (f4763ce), because
   the normalization, projections, scaling and the differential kind stay
   (`runs/multih-trellis-reduced-01`, `runs/multih-correlative-area-01`, `-02`,
   rows 58 to 60). So the detector's arithmetic outside the
   add-compare-select has to become cheaper before the engine can fit.
   Review rows 40, 42, 43, 47, 48, 50 to 52, 54, 58 and 59 are open or
   answered only by plan changes. The multi-h waveform has no differential
   code, and no test shows whether a detector can settle at a wrong carrier
   phase.
5. **SOQPSK-TG acquisition.** No loop word acquires every offset up to
   100 kHz within the 1,500 bits that the top-level cases allow (longest
   about 6,000 bits at 0.5 Mb/s, `doc/engines.rst`); the cases use the
   per-band words chosen there. A lock-driven gear shift, which the
   requirements ask for after the first release, would remove the trade
   between pull-in and loss. At e849ca6, 2 of 520 bursts at 0.5 Mb/s do not
   acquire within 7,000 bits; one of them (730 LSB, 10 kHz) acquired before
   the normalization shift got its band, and the cause has not been found.
   Channel 31 of `image_pairs` (-30 kHz) is found in the transmitted bits only
   in its last three packets and never sets its lock flag in the burst.
6. **Lock windows.** `tb-lock` misses: SOQPSK-TG channel 10's flag and the
   multi-h presence rules in the lock case (`tests/known_failures.txt`).
7. **Stamps.** The rounded parts of the stamp error add up to at most 123 ns,
   so a stamp stays within 167 ns while the timing loop's error stays within
   44 ns. The model shows that for SOQPSK-TG after lock, not for ARTM CPM
   (up to 95 ns at 20 dB) or while a loop pulls in. In `packet_words`, read
   against 167 ns, SOQPSK-TG channel 7 (0.5 Mb/s) is 138 to 263 ns late before
   lock and multi-h channel 23 (0.5 Mb/s) 36 to 196 ns late after lock, cause
   not found (both with the earlier multi-h engine). At e849ca6 two stamps before lock fall outside
   their case tolerance (`stamps` channel 11 at -177 ns, `clock_loss` channel
   26 at 1,047 ns). At 5eb5806 two multi-h stamps of `waveform_change_burst`
   lie 194 and 180 ns late. Since the bit-clock timing loop (29ea16c) every
   multi-h stamp of `stamps` after lock is within 167 ns, channel 27
   (0.5 Mb/s, -200 ppm) included, and the stamps of 0.5 Mb/s multi-h
   carriers 500 to 1,000 ppm off miss by up to about 220 ns in their first
   flagged records (known issue 4). Multi-h packets sent with NOLOCK set
   before an acquisition are stamped up to 847 ns off at 262f4bb
   (`multih_clean`), and in `multih_ppm` at 8e6e745 two packets of
   channel 14 are stamped 1,407 ns late and 291 ns early (not traced).
   After a `dsp_clk` restart the lock flag is kept while the timing loop
   meets a new sample phase. In `resets_dsp_gap`, read against 167 ns, the
   first packet of channel 21 after its second restart is stamped 186 ns
   early with the flag set (1a1d7f2 and e6f2f94). The loop's pull-in is the
   likely cause, which was not traced.
8. **Neighbours of a fade.** The fade changes the ADC's rounding of the summed
   signal, so the words of other channels differ in the last bit in about 7%
   of the frames, and marginal multi-h decisions and timing loops follow. At
   8e6e745 the body of packet 14 of multi-h channel 11, which acquires in
   neither run, differs (`tb-neighbours_compare`; the stamp of packet 17 of
   channel 15 at 262f4bb); the SOQPSK-TG neighbours stay identical.
9. **Register protocol.** The receiver issues session identifiers, binds a
   session to the address and port of its SYNC and checks the UDP checksum,
   and the four faults that the review of that change found
   (`doc/design_review.rst`, rows 30 to 33) are fixed and covered by the
   `net-review` cases. One double execution is left: with three host
   sessions the model finds that a retried write whose first copy ran before
   a stale SYNC took the session is rejected and sent again (`Sessions: 3` in
   `tb/unit/net/reg_protocol.m`, 282,781 states). `doc/packets.rst` tells the
   host to read back a write that acts (`RESET`, `ADC_SPI`, `MDIO`) before it
   resends it; closing it needs a protocol change. A stale SYNC also takes
   the session from the current host. The model leaves out READ, bus
   statuses, answer addressing and the identifier wrap, and the real protocol
   with three writes a session runs past its five-minute limit.
10. **Receive margin after a reset.** A frame whose preamble starts as
    `clk125_rst` ends is received with one `rx_clk` clock to spare, or none
    when the FIFO's synchronizer resolves a clock late. The top-level cases
    start such frames 8 to 14 ns after the release, so only the network
    unit's case tests earlier starts.
11. **SRAM bench mutants.** `tb/unit/sram/mutants.sh` catches five of its
    eight planted bugs. The three that concern the controller's dropping of
    words and acknowledgments around `eng_rst` pass, most likely because
    `async_fifo` closes both of its ports around either reset; that they are
    equivalent has not been proved.
12. **Out-of-context misses.** The SRAM controller reaches clk125 153 to
    164 MHz against its 167 MHz target, the network core 131.6 MHz and the
    packetizer 160.7 MHz (worst of four seeds at 1f3cb31) against 165 MHz;
    the packetizer's limit is the channel table's EBR clock-to-output, because yosys maps DP16KD without its
    output register.
13. **Netlist smoke test and coverage.** The netlist smoke case last ran at
    8b398d3, so it has not run with the correlative multi-h engines. The four-state run passed at 708f3bd, but its
    forced `adc_pdwn` run had not ended after 45 minutes and was stopped. At
    0afe981 `make netlist-smoke` stops before its run, and the netlist of
    5e12a73 has the same cells: six DP16KD with a 9-bit port A and an 18-bit
    port B (the close module's square table, three per engine), a
    configuration that no cell-model bench has run. The smoke case takes about
    67 minutes after synthesis, so it is in `make full` only. It is two-state,
    without delays, on the netlist before place and route, and the other
    `tb/cells` models are shared with the RTL runs. `reg_bridge.sv` (88.0%)
    and `regbus_master.sv` (87.3%) are below 90% line coverage at dd73b33, as
    at f9c70ce (`doc/verification.rst` names the missed lines).
14. **Sizes over the estimates.** Besides the multi-h engines, the SOQPSK
    engines take 6,004 to 6,068 LUT equivalents (estimate 5,000), the
    buffers and scheduler 6,039 (3,000), the network 5,814 (4,500) and the
    channelizer 5,794 (5,500) in the whole design at 2ca3c0c
    (`scripts/unit_area.py`; a unit's share there moves by a few hundred
    between runs of the same RTL). `runs/unit-area-01` and `runs/unit-area-02`
    measure where they spend their LUTs (`scripts/lut_by_register.py`). Two
    passes saved about 370 and 589 in the whole design (the second at
    06a91d5 against 64311de) without changing any port or register: the
    scheduler's per-channel flag updates, register reads, one-hot slot and
    scan channels and round-robin masks, the shared finalizer's clamp test,
    the SOQPSK engines' saturating shifts and the packetizer's word mask. The
    saturating shifts (2ce9dfd, 59 an engine alone) later gave way to main's
    stage-ahead form of the same logic (0ded1ca), which is in the design
    instead. The rest is logic the units need. Yosys builds
    every compare with a constant as a carry chain, and the flow option
    `-cmp2softlogic`, measured on the units alone, would take about 50 more
    out of the network; it was not tried on the whole design. The
    scheduler's eng_clk paths lie within a few percent of their target.
    Nothing is padded or cut to meet the estimates.
15. **Chapter 10 field layouts** were taken from public decoder sources and
    secondary descriptions, not from the standard's own text; the IRIG 106
    Chapter 2 text was not available either, so the precoder sign, the
    differential code and the ARTM bit-to-symbol mapping are our own
    conventions, used at both ends.
16. **Assumed interface figures.** The RGMII budget assumes the PHY's internal
    delays on (transmit margin 0.1 ns); the SRAM part figures and the ADC's
    output skew and DCO insertion are assumed.
17. **`phy_rst_n` at configuration.** The fix that keeps the pin low from
    configuration has no kept test, because no testbench looks at the pin
    before the first oscillator edge.
18. **Register `dsp_clk` reset length.** The restart waits until every block
    of the stopped stream has been copied, so the reset loses the samples of
    the whole hold (21.1 us in `resets_dsp_gap`, 36 to 38 us at full load,
    at most 218 us). The block model still runs a full block lost at a
    restart (`doc/scheduler.rst`).
19. **Release place and route** has no time limit, and the present design
    does not fit, so `make pnr` fails at placement.
20. **Not built yet:** the lock-driven loop-bandwidth gear shift and the
    per-channel frequency-offset readback, which the requirements place after
    the first closure, and the routed-delay check of every clock crossing on a
    routed whole chip.
