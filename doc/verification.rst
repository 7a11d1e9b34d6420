Verification
============

The receiver is checked on its pins. A case file in ``tests/cases`` describes
the carriers, the noise, the clocks and the host traffic. ``stimgen`` turns it
into the ADC sample stream, the transmitted bits with their pin times and the
host's Ethernet frames. The top-level testbench plays these into
``haverhill_top`` through models of the ADC, the SRAM, the PHY, the oscillator
and the 1PPS, and the PHY model records every frame the receiver sends. The
chain model then runs the same samples, placed at the receiver's own sample 0,
and ``scripts/check_capture.py`` reads the capture from the bytes up and
compares it with the model and with the stimulus. The checker shares no code
with the RTL or the model, so a misreading of ``doc/packets.rst`` in either
shows up as a mismatch rather than cancelling out.

The bits of every channel must match the model exactly, whichever engine or
slot decoded them. Datagram grouping and the RTC stamps depend on asynchronous
clocks, so they are checked against rules and tolerances instead.

Running a case
--------------

::

  tb/top/run_case.sh <case> [verilator|icarus] [haverhill_top|bench_stub_top]

The script needs ``build/model/bin/stimgen`` and ``build/model/bin/tlmrx_model``
(``make model-tools``), or the paths in ``STIMGEN`` and ``TLMRX_MODEL``. It
writes everything into ``build/tb/<simulator>-<top>/<case>/``, or under
``TB_BUILD`` instead of ``build/tb`` (the make targets pass ``$(BUILD)/tb``),
and runs these steps:

#. ``stimgen`` writes the stimulus files and the plusargs of the run.
#. Verilator (``--binary --timing``) or Icarus builds the bench and runs it.
   Icarus cannot read the RTL's SystemVerilog, so for Icarus yosys first
   flattens the RTL into plain Verilog (``read_slang``, ``proc``, ``flatten``,
   ``bwmuxmap``) with the ECP5 primitives left as instances of ``tb/cells``.
   An Icarus run stops here and passes if the models report no error.
#. ``tb/top/model_options.py`` finds the first 32 capture pairs of every
   ``dsp_clk`` start among the samples that reached the pins in the 2 us
   before they were logged, and gives the chain model its ``--start``
   indices (a pattern that fits twice is an error, because near-silent input
   can repeat), the sample at each later rise of ``dsp_rst``
   (``--reset-rise``), the frames written before each stop
   (``--frames-done``) and the settings changes of the scheduler and the
   channelizer (``--changes``).
#. ``tlmrx_model`` writes ``hb.txt``, ``channels.txt`` and ``expected.txt``.
   It runs with ``--allow-unmodelled``, so a channel it cannot model yet has
   no records and its packets fail the comparison in the checker.
#. ``tb/top/compare_channels.py`` compares the channelizer words logged at the
   top with ``channels.txt``.
#. ``scripts/check_capture.py`` checks the capture and prints
   ``N passed, N failed``.

The script exits non-zero if any step fails or cannot run. ``TB_RUN_NS``
shortens an Icarus run and ``TB_COVERAGE=1`` builds Verilator with line
coverage and writes ``coverage.dat`` into the run folder.
``TB_DUMP_SCOPES`` takes name prefixes of the flattened netlist (for example
``g_soqpsk[0].u_engine``) and builds a separate Icarus simulation that writes
``dump.vcd`` into the run folder, with every signal and cell under them, from
``TB_DUMP_AFTER_NS`` nanoseconds after ``dsp_rst`` falls
(``tb/top/dump_list.py`` writes the list). ``TB_NO_BUILD=1``
reuses the Verilator build, so several cases can run side by side.
``tb/top/bench_selftest.sh`` runs the board models against a loopback
stand-in (``bench_stub_top``) and shows that each model check can fail.

=========================  =====================================================  ==============
Target (``tb/top/tb.mk``)  Runs                                                   Run by
=========================  =====================================================  ==============
``tb-selftest``            checker self-test and bench self-test                  ``make test``
``tb-smoke``               ``smoke`` in Verilator, building the bench             ``make test``
``tb-full-load-short``     ``full_load_short`` on the build of ``tb-smoke``, the  ``make test``
                           CI form of full load
``tb-icarus``              the four-state run of ``stamps`` to 1.37 ms and its    ``make full``
                           self-tests without traffic and with an output forced
                           unknown
``tb-neighbours``          ``neighbours`` and ``neighbours_fade``, then           by hand
                           ``scripts/compare_capture.py`` on the two
``tb-cases``               every case, ``TB_JOBS`` at a time (6 unless set),      ``make full``
                           then the neighbour comparison, each judged against
                           the known misses (``tb-<case>`` and
                           ``tb-neighbours_compare``)
``tb-coverage``            every case with line coverage, merged by               ``make full``
                           ``tb/top/coverage.py``, which fails below 90% of the
                           RTL lines
=========================  =====================================================  ==============

In ``make test`` the ``tb`` target runs ``tb-smoke`` and ``tb-full-load-short``
through ``scripts/run_known.py``, so their listed misses are reported as known
and the run fails if one of them passes. ``make full`` adds ``netlist-cells``
and ``netlist-smoke`` (see below).

``scripts/compare_capture.py <run> <run> --ignore <channels>`` takes the
packets of two runs out of their datagrams and requires every channel ID not
ignored, time packets included, to carry the same packets in both: sequence
numbers, flags, stamps and bodies.

Case files
----------

A case file has one setting per line, and ``#`` starts a comment. Times are in
seconds of stimulus time, which starts at ADC sample 0 of the file, and the
host times are simulation time.

==================================  ===============================================
Line                                Meaning
==================================  ===============================================
``duration <s>``                    length of the ADC stream
``noise <LSB>``                     rms of white Gaussian noise at the ADC
``noise_seed <n>``                  seed of the noise
``adc_ppm <ppm>``                   ADC clock offset from 200 MHz
``adc_drift <ppm/s>``               change of that offset per second
``adc_start <s>``                   simulation time of sample 0 (default 20 us)
``osc_ppm``, ``phy_ppm``            25 MHz oscillator and PHY receive clock offsets
``pps_first``, ``pps_period``       first 1PPS edge and the period used in the run
``drain <s>``                       simulation after the last sample
``stop <s> <duration>``             ADC clock stops at that time for that long
``osc_stop <t> <duration>``         25 MHz oscillator stops at that simulation time,
                                    once per case
``channel <c> soqpsk|multih ...``   one carrier, keys below
``sync <t> <tag> <number>``         register protocol SYNC, later requests carry the
                                    identifier the receiver issues for it
``write <t> <address> <data>``      register write, next sequence number
``read <t> <address> [expect v]``   register read, with the data it must return
``configure <t>``                   loop, rate and control writes of every channel so far
``loop <w> <rate> <word>``          loop gain word for channels of waveform w from that rate
``raw <t> <op> <s> <n> <a> <d>``    any request, sequence state untouched
``repeat <t>``                      the last request again, byte for byte
``badfcs <t>``                      the next host frame gets a wrong FCS
``malformed <t>``                   a register request with a wrong magic number
``arp <t>``, ``ping <t> <bytes>``   ARP request, ICMP echo request
``poll <t0> <t1> <step> <a>``       reads of one address from t0 to t1, optionally
                                    with ``expect <v>`` for every read
``burst <t> <n> <a>``               n reads of one address sent back to back, each
                                    of which may go unanswered
``phy_rst_n 0|1 <t0> <t1>``         ``phy_rst_n`` must hold that level from t0 to t1
                                    (simulation time)
``check <option> <value>``          option passed to the capture checker
``check_channels <option> <v>``     option passed to ``compare_channels.py``
==================================  ===============================================

A host request can be sent relative to a domain reset instead of at a fixed
time. The time ``@rise:eng:2.0e-3+0.2e-6`` sends the frame 0.2 us after the
first rising edge of ``eng_rst`` that follows 2.0 ms, and ``@fall`` takes the
falling edge. The domains are ``dsp``, ``eng``, ``clk125``, ``rx`` and ``reg``.
The PHY model notices the edge at the next RXC rising edge and drives the
preamble's first nibble 6 ns later, so a frame sent at ``+0`` begins up to about
14 ns after the reset ends (13.7 ns in ``resets_clk125``). Earlier starts are
covered by ``make net-rx-reset`` on the network unit alone, which is run by
hand, because neither ``make test`` nor ``make full`` calls it. Frames
leave in file order, so later frames wait for a triggered one. A request can
end with ``expect <v>`` (the read data), ``status <n>`` (an answer status
other than 0, which still advances the sequence number) or ``lost`` (the
request must not be answered, and the next request reuses its number).
A read can also end with ``counts_unanswered``, and its data must then exceed
that of the previous read of the same address by the number of burst
requests sent between the two reads that got no answer (``rx_overflow``
reads ``RX_OVERFLOW`` that way).

The requests of a ``burst`` take consecutive sequence numbers, and ``status``
and ``expect`` apply to each of them. The checker takes an answer as a burst
request's own when it carries that request's number, which a rejection keeps
too. Every burst request without such an answer counts as never received, so
the session rules run on without it, and the later requests of the burst are
then rejected as ahead of E. A host must open a new session after a burst
that lost a request.

``osc_stop`` holds the oscillator low, which the PLL model takes as a lost
reference (see `Models`_). A lock loss closes the register session, so the
first request after the stop must be a SYNC. The session identifier counter
goes on, as ``doc/packets.rst`` asks, so that SYNC gets the next identifier
and not 1.

A channel given a second time is a later burst in that channel, of either
waveform and any rate. The earlier burst needs ``bits`` and must have ended
before the later one starts. Its bits continue the channel's numbering in
``truth.txt``, and ``configure`` uses the first burst of each channel.

Channel keys are ``rate`` (bit/s, 0.5 to 1.5 Mb/s), ``seed`` (bit source),
``level`` (peak dBFS) or ``ebn0`` (dB against the white noise), ``start``
(pulse centre of the first bit), ``bits``, ``offset`` (Hz), ``doppler``
(Hz/s), ``phase``, ``timing_ppm``, ``timing_drift`` (ppm/s) and ``fade``
(``t:dB,t:dB,...``, linear in dB between points).

``configure`` writes, for every channel given so far, the loop gain word at
``0x2000 + 32c + 2``, the timing NCO step ``round(2^32 Rs / 3.125 MHz)`` at
``0x2000 + 32c + 1`` and last the scheduler's control register at
``0x2000 + 32c`` (1 for SOQPSK-TG and 3 for multi-h, both enabled), where Rs
is the symbol rate (the bit rate for SOQPSK-TG, half of it for ARTM CPM). The
loop word comes from the case's ``loop <waveform> <lowest rate> <word>``
lines, the one with the highest rate at or below the channel's, and is 0 when
none fits. Its layout (phase P and I, timing P and I, frequency, five bits
each from bit 0) and the values the cases use are those of the loop register
tables in ``doc/engines.rst``. A multi-h channel without a ``loop multih`` line
gets the word 0, which turns every loop off. ``scripts/case_loop_words.py``
writes the ``loop multih`` lines of every case from
``model/tools/multih_loop_words.cpp``, one per band of the model's
``multih_correlative_loop()``, and ``make tb-selftest`` checks them and
every multi-h LOOP write of the cases against it.

Stimulus
--------

Each carrier is made by ``model/src/modulators.cpp`` in double precision, as
complex baseband at any time t, and is moved to (c + 0.5) x 3.125 MHz as a
real signal. The sum, plus noise, is rounded to 14 bits and clipped, and a
clipped sample sets the overrange bit.

The modulators follow Telemetry Standards, IRIG 106 Chapter 2 and its
Appendix 2-A (SOQPSK-TG and ARTM CPM characteristics). SOQPSK-TG uses the
precoder alpha(k) = (-1)^(k+1) a(k-1) (a(k) - a(k-2)) / 2 with a = +1 for a
1 bit, h = 1/2 and the windowed TG frequency pulse with rho = 0.70, B = 1.25,
T1 = 1.5 and T2 = 0.50 over eight bits. The pulse is integrated numerically,
and its scale comes out at A = 0.3112 per bit. ARTM CPM maps bit pairs, first
bit most significant, as 11, 10, 01, 00 to +3, +1, -1, -3, alternates
h = 4/16 and 5/16 starting with 4/16 and uses a 3RC pulse. The two bits before
the first SOQPSK bit are taken as 1. These three conventions are ours, and the
demodulator models use the same ones. SOQPSK-TG data bits pass the per-rail
differential code of ``doc/waveforms.rst`` inside the modulator, so
``truth.txt`` holds the data bits, and a receiver must decode those.

The pin time of a bit is the centre of the frequency pulse that carries it.
The two bits of an ARTM CPM symbol are placed half a bit either side of the
symbol's pulse centre. A carrier is present from the start of its first pulse
to the end of its last, so every case is a burst.

=================  ===================================================================
File               Contents
=================  ===================================================================
``adc.txt``        ``CLOCK <ppm> <ppm/s>``, then one line per sample (4 hex digits,
                   bits 13:0 the sample, bit 14 overrange), ``STOP <ns>`` lines, ``END``
``truth.txt``      ``CHANNEL`` headers, then ``<c> <k> <bit> <pin time ns>`` per bit
``requests.txt``   ``FRAME <ns> <bytes>`` and the frame bytes with FCS, ``END``
``expect.txt``     kind, time, good or badfcs, and the expected read data
``tb.args``        plusargs of the run
``check.args``     options of the capture checker
=================  ===================================================================

The ADC clock period before sample n is 5 ns / (1 + 1e-6 (ppm + drift t)),
with t the stimulus time of sample n. The ADC model uses the same recurrence,
so a sample's pin time in the testbench is its stimulus time plus
``adc_start``. A ``STOP <n>`` line adds n ns before the next sample, and the
signal keeps running while the clock is stopped.

Models
------

**ADC.** The data of sample n change at the falling DCO edge before its
rising edge and hold to the next falling edge, so the eye is centred on the
rising edge. A ``STOP`` holds the DCO low. The model logs ``ADC_START``,
``STOP`` and ``RESUME`` (the first rising edge after a stop).

**ADC setup port.** ``adc_spi_model`` (in ``tb/models/adc_model.sv``) is the
ADC's three-wire SPI slave. A frame runs from the falling to the rising edge
of ``adc_spi_csn``, and the model samples ``adc_spi_sdio`` at every rising
``adc_spi_sclk`` edge, MSB first: read flag, two length bits, 13 address
bits and 8 data bits. In a read frame it drives the data byte from 10 ns
after the 16th falling edge, one bit per falling edge, and lets go 10 ns
after the 24th. It holds 256 registers (address bits 7:0), which read
0xA5 XOR the address until they are written, so a read of register 0x01
answers 0xA4. No page gives the SPI limits of the fitted part, so the model
holds the port to the interface page's 6.25 MHz and to a settling rule of
its own:

* every SCLK half is 80 ns within 1%,
* SDIO and chip select change no closer than 20 ns to a rising SCLK edge,
* SCLK is low at both chip-select edges and has no edge while chip select is
  high,
* SDIO is 0 or 1 at every rising edge, and it reads high (the board pull-up)
  when the ADC takes the bus,
* a frame asks for one byte, addresses at most 0x0FF and has at most 24
  clocks.

A break of any of these is a model error. Each full frame is logged as
``SPI_FRAME <start> <end> <frame>`` and a frame that ends before its 24th
clock as ``SPI_CUT <start> <end> <clocks>``.

**SRAM.** The part is the 1M x 36 pipelined burst SRAM of ``doc/sram.rst``,
with its assumed figures. The RTL's I/O cells have no delay in simulation, so
the model adds the budget's I/O-cell, buffer and trace delays. Inputs reach
the part 2.79 to 4.24 ns after they change at the pin (4.38 ns for the data
driver), the clock 2.69 to 3.90 ns after its pin edge, and read data reach the
input register 1.21 to 1.51 ns after the part drives them. Setup and hold are
checked at every edge with the spreads taken the pessimistic way, and so are
the clock period, high and low times, a selected edge with ``sram_adsc_n``
high, unknown inputs, a write while the part drives, and a read of an address
never written (the architecture never reads an unstored context). Outside the
valid window the part drives random data, so a capture on the wrong edge reads
garbage. ``+sram_io_delays=0`` leaves only the traces, for cell models that
carry their own delays. ``tOEV`` is not modelled, so data appear as soon as
``sram_oe_n`` falls. Every 100 us and at the end the model logs its clock
edges, read and written words and busy edges (``SRAM_TRAFFIC``). An edge is
busy from one command to the next when at most eight edges lie between them,
so the bus efficiency is the words per busy edge.

**PHY.** Both directions have the PHY's internal delays (RGMII-ID). On
transmit the receiver sends ``rgmii_txc`` edge-aligned and the PHY samples
2 ns after each edge, with an assumed window of 1.0 ns before and 0.8 ns after
the sample point. The model checks preamble, SFD, ``TX_ER`` and unknown
values, and writes each frame to ``capture.txt``. On receive it runs its own
125 MHz clock offset by ``phy_ppm``, changes the data 2 ns before each edge
and plays the host frames with 12 bytes of gap and link-up in-band status in
between. Every host frame is logged as it starts (``RX_FRAME``), so the checker
times each request from the pins. ``phy_rst_n`` is logged at every change and,
since the pin starts at its configuration value without an edge, with that
level at time 0 (``PHY_RESET``), but the model does not obey it. MDIO and the
PHY interrupt are not modelled (``phy_mdio`` is pulled up, ``phy_int_n`` is
high).

**Oscillator and 1PPS.** The oscillator runs at 25 MHz offset by
``osc_ppm``. With ``osc_stop`` it is held low from the first falling edge at
or after the given time, and the stop and the return are logged
(``OSC_STOP``, ``OSC_RESUME``). The 1PPS is a 10 us pulse with the case's
first edge and period, far below one second in simulation so that several
edges fall in a run. Every edge is logged.

**PLL.** The EHXPLLL model (``tb/cells/EHXPLLL.sv``) drops LOCK four input
periods after the last CLKI edge and raises it again once CLKI has been
steady for 64 periods (2.56 us). While LOCK is low the outputs run on at the
last VCO period, as a free-running VCO does, and a relock at the same
frequency keeps their phase. ``eng_clk``, ``clk125`` and ``reg_clk``
therefore keep running through an oscillator stop without a short pulse,
while ``reset_ctrl``, which runs on the oscillator itself, stands still
until the oscillator returns and then finds the lock gone. ``tb_cells``
(``tb/unit/top``) checks the fall of LOCK, the outputs and the relock
through a 5 us stop.

**Probes.** ``tb/top/probes.svh`` names the receiver's internal capture,
halfband, channelizer and settings-change signals. The bench logs the first
eight capture pairs after each ``dsp_rst`` (``SAMPLE0``), every channelizer
word (``rtl_channels.txt``), the halfband words on request (``+hb=<file>``),
every FFT-shift, equalizer and power-period change (``CFG_SHIFT``, ``CFG_EQ``,
``CFG_POWER``), every per-channel engine setting at the block where it
applies with its start number (``CFG_CHANNEL``), the write side's frame count
at every stop (``FRAMES_DONE``), every edge of the domain resets
(``RESET``), which also triggers the PHY model's reset-relative frames, and
the RTC every 1,024 ticks (``RTC``), which places every stamp in simulation
time without trusting the receiver, and after each ``eng_rst`` the frame at
which the reader joined the running stream, in its own numbering and in the
write side's (``ENG_RESET``), which the chain model takes as ``--eng-reset``.
A pulse while the ``dsp_clk`` domain is stopped is logged where the reader
joins the restarted stream. The chain model needs these to apply a change at
the same sample as the receiver.

The scheduler's choices that hang on the engines' timing are logged too, and
the chain model follows them: a block dropped as too old (``BLOCK_DROP``), a
gap block of an earlier start dropped or lost when the count restarted from
frame 0 (``BLOCK_LOST``), a descriptor sent with the late flag
(``BLOCK_LATE``) and a descriptor sent without its context
(``BLOCK_FRESH``), which after ``ctx_cancel`` starts a block from acquisition
that the model would have loaded. ``tb/top/model_options.py`` passes these on
only from the start of a reset of ``dsp_clk``, ``eng_clk`` or ``clk125`` (a
clock loss holds ``dsp_rst`` too) to 200 us after it ends, where the
receiver's timing decides them. Anywhere else such a decision is left out, so
it shows up as a difference from the model. For example, with the one late
descriptor of ``resets_dsp`` (run at d42e511) moved 500 us past its reset in
``events.txt``, its packet failed the flag comparison with the model. A renamed signal in the top or the
scheduler must be renamed in ``tb/top/probes.svh`` and ``tb/top/tb_top.sv``
too.

**Four-state check.** In Icarus each control output is checked from the
moment the reset copies of the unit that drives it are released, and an
unknown or floating value after that is an error. While the unit is in reset
again the check waits. Verilator has two states only, so the check is built
for Icarus alone.

=====================================  ============================================
Checked once these are low             Outputs
=====================================  ============================================
none, from time 0                      ``phy_rst_n`` (starts from its configuration
                                       value)
``reg_rst_core``, ``por_rst_core``     ``adc_spi_sclk``, ``adc_spi_csn``,
                                       ``adc_pdwn``, ``phy_mdc``
``c125_rst_net``, ``por_rst_125``      ``rgmii_txc``, ``rgmii_tx_ctl``
``c125_rst_ctrl``, ``sram_pin_hold``   ``sram_clk``, ``sram_ce_n``, ``sram_we_n``,
                                       ``sram_oe_n``, ``sram_adsc_n``
=====================================  ============================================

The bench writes the start of each group's check (``FOUR_STATE``) and every
change of the domain resets (``FOUR_STATE_RESET``) into ``events.txt``.
``+four_state_force_ns=<n>`` forces ``adc_pdwn`` unknown for 1 us, n ns after
``dsp_rst`` falls, which the check must report.

Every model error is written to ``events.txt`` as ``<model>_ERROR`` and fails
the run.

Capture checker
---------------

``scripts/check_capture.py <run folder>`` reads ``capture.txt``,
``events.txt``, ``truth.txt``, ``expected.txt``, ``requests.txt``,
``expect.txt`` and ``tb.args``. A missing file, an unparsed line or a missing
section fails the run with ``cannot run``.

===============================  ==========================================================
Level                            Checks
===============================  ==========================================================
Run                              capture closed, testbench reached its end, no model error,
                                 every host frame sent
Ethernet                         FCS, 64-byte minimum, 12-byte gap, source MAC
ARP, ICMP                        reply fields, echo length, swapped addresses, data, type
                                 and checksum
IPv4, UDP                        version and IHL, header checksum, don't fragment, TTL 64,
                                 identification +1 per datagram, UDP length, checksum 0
Register protocol                one answer per well-formed request in order and none for
                                 a lost one, sent to the requester's MAC, IP and port,
                                 opcode, session rules (status and sequence, a rejection
                                 under the request's own number with E in its data), the
                                 expected status, address, write data, read data
Transfer header                  format 1, type 0, message sequence +1 from 0
Packet header                    sync, header checksum, version 0x0A, length and filler,
                                 flags, sequence per channel ID from 0 (the first packet
                                 of each ID after a ``clk125_rst`` or after
                                 ``DATA_ENABLE`` is set again may skip numbers, because
                                 packets built while data is disabled are counted)
PCM packet                       data type, CSDW (throughput, GAP, NOLOCK), length 4 + 2W
Time packet                      data type, lengths 10 and 36, CSDW against ``TIME_CSDW``,
                                 BCD day format, one packet per edge while data is enabled,
                                 RTC advance of one 1PPS period within two ticks, stamp
                                 within 160 ns of its 1PPS edge (``--pps-tolerance-ns``)
Bits against the model           every packet's bits and flags against packets rebuilt
                                 from the model's records with the carry rules, and
                                 packets from every channel that has a carrier
Bits against the transmitter     acquisition within the channel's allowance, and every
                                 packet from 256 bits after acquisition equal to the
                                 transmitted bits, following the previous packet without
                                 a gap
Stamps                           first-bit stamp against the pin time of that bit
Latency                          from the pin time of a packet's first bit to the last
                                 bit of its frame at most 1 ms, worst figure per channel
After acquisition                with ``--min-compared N`` at least N packets of every
                                 carrier channel compared with the transmitted bits
Lock                             NOLOCK clear in every packet of a ``--locked`` window,
                                 set in every packet of an ``--unlocked`` window
Clock loss                       the loss seen in ``STATUS`` within ``--detect-limit-us``
                                 of the stop, exactly one GAP packet from every sending
                                 channel, data resuming within 10 ms of the clock's return
Blocks at a clock loss           with ``--loss-gap c,...``, at every stop: one GAP packet
                                 of each listed channel that continues the previous packet
                                 with the transmitted bits and ends within 3.2 us and six
                                 bits of the stop, and a first packet after the restart
                                 without decisions from before the stop (see below)
Partial blocks at ``dsp_rst``    with ``--reset-gap c``, at every ``dsp_rst`` that no
                                 clock loss raised: one GAP packet of channel c that
                                 continues the previous packet with the transmitted bits
                                 and ends within 3.2 us and six bits of the rise, the lock
                                 flag set before the reset and after it, the first packet
                                 after the restart as with ``--loss-gap``, and the block
                                 counters read around it (see below)
Partial blocks under load        with ``--reset-gaps c,...``, at the same resets: one
                                 GAP packet from every channel with a carrier, none lost,
                                 ``dsp_rst`` released within 225 us, and for the listed
                                 channels the bits, reach, lock flag and first packet
                                 after the restart of ``--reset-gap`` (see below)
Waveform change                  with ``--flush c``, every bit of each burst of channel c
                                 that a later burst follows, from the first locked packet
                                 256 bits after acquisition to the burst's last bit, in
                                 order and without error, with the stamps of those
                                 packets within the stamp tolerance
Late blocks                      with ``--no-late 1`` no packet has the late flag
Power reads                      with ``--power-channel c`` each ``POWER_LOW`` read
                                 followed by ``POWER_HIGH`` equals the sum of
                                 i\ :sup:`2` + q\ :sup:`2` over one power period of the
                                 logged channelizer words
SRAM                             traffic and bus efficiency from 200 us after the first
                                 carrier to the end of the stream, at most 3.15 Gb/s, and
                                 with ``--sram-expect-gbps`` within 10% of the budget
ADC setup port                   0x001401 and 0x00FF01 as the first two frames after every
                                 ``reg_rst``, the first within 500 ns of its end, a frame
                                 cut only where a ``reg_rst`` begins, one frame per
                                 ``ADC_SPI`` write while idle with the written bits (bits
                                 23:8 in a read frame), none while busy and no other frame,
                                 and the busy bit, setup bit and read data of ``STATUS``
                                 and ``ADC_SPI`` as the pins give them
Time packet numbers              with ``--exact-time-sequence 1`` each time packet's
                                 sequence number is the count of 1PPS edges since the
                                 last ``clk125_rst`` ended, less one, and no edge lies
                                 within 1 us of a ``clk125_rst`` edge or inside the reset
Lock loss                        at every ``osc_stop``, ``eng_rst``, ``clk125_rst``,
                                 ``rx_rst`` and ``reg_rst`` rise between the stop and 1 us
                                 after the return, and none of them rises again until
                                 the host writes its ``RESET`` bit
PHY reset pin                    ``phy_rst_n`` at the level of each ``phy_rst_n`` line
                                 (``--phy-rst-n``) over its whole window, which the run
                                 must cover
Unanswered requests              each ``counts_unanswered`` read against the burst
                                 requests that got no answer
===============================  ==========================================================

A packet built while ``DATA_ENABLE`` is 0 is numbered and counted like a sent
one, so the exact time packet rule holds whatever the enable did. For
example, after a ``clk125_rst`` and then one 1PPS edge with data disabled, the
next time packet on the wire carries sequence number 1. The rule is an
option because an edge that meets a ``clk125_rst`` has no documented
outcome, and the cases that do not set it are judged by the looser header
rule above. A lock loss restarts the RTC, so the checker places stamps by
the RTC log from before the first ``osc_stop`` only, and a packet sent after
the stop fails with ``no packet stamped after a lock loss``.

The stamps follow the rule of ``doc/scheduler.rst``. A stamp of T ticks
stands for the time at which the RTC read 0 plus T ticks, and the bench's
RTC log gives that time, so the checker never takes the receiver's word for
it. One tick is 100 ns / (1 + ``osc_ppm``), because the RTC counts the
oscillator. Each PCM packet's bits are placed in the transmitted stream by
matching them against ``truth.txt``. A receiver that leaves the carrier
phase ambiguity unresolved sends every bit, every even bit or every odd bit
inverted, so those three forms are tried too. A packet within 5% of the
transmitted bits in one of the four forms is placed, and its stamp and
latency are checked from that place. A packet that cannot be placed is put
where its stamp says, and the best fit within 16 bits of that gives the error
count that the report shows.

Bits are compared with the transmitter after acquisition as
``doc/waveforms.rst`` defines it: the first record that begins a run of four
with the lock flag set. From 256 bits after that record the decoded bits
must equal the transmitted data bits while the flag stays set, and every
packet must continue the previous one without a gap. A record without the
flag ends the comparison until the next run of four. Acquisition starts again
at each burst, at each start of the ``dsp_clk`` stream after the first and at
the end of an ``eng_clk`` or ``clk125`` reset. A packet belongs to the
stretch in which its last bit lies, so a packet that spans a restart starts
the new acquisition rather than being compared as part of the old stream.
``--exclude`` names spans such as a fade that are not compared.

A channel must acquire within an allowance counted from the same starts. A
multi-h burst gets the engines page's lock flag limit, block 30 of its
acquisition, turned into bits at the burst's rate. That is 30 blocks of 256
samples at 3.125 MHz (2.458 ms), or 3,686 bits at 1.5 Mb/s, 2,457 at
1.0 Mb/s and 1,228 at 0.5 Mb/s. The page states the limit for a 6 dB carrier
10 kHz off, and the cases hold every multi-h carrier to it. A SOQPSK-TG burst
gets 1,500 bits (1 ms at 1.5 Mb/s), which is our own figure, because the
engines page gives the SOQPSK engine no time. ``--acquisition-bits`` caps
both allowances at the given figure, and no case uses it at present.
The stamp tolerance is 1 us by default (``--stamp-tolerance-ns``) and
167 ns, the specification's quarter bit at 1.5 Mb/s, in ``stamps``. The
checker prints each channel's mean stamp error and spread.
``--zero-errors`` names the channels whose placed packets must have no bit
error, and ``--min-channels`` the number of channels that must deliver bits.

A ``dsp_rst`` written through the port must not cost a channel the bits of
the block it cuts short (``doc/clocks.rst``). With ``--reset-gap c`` the
checker takes every rise of ``dsp_rst`` after the first start, except those
within 30 us of a clock stop and the one that the end of the stimulus
raises. A GAP packet's fill is not marked, so any count of trailing zeros up
to 15 that leaves the rest equal to the transmitted bits is accepted. A frame
is counted 2.85 us after its samples reach the pins (``doc/scheduler.rst``)
and a released decision trails its pulse centre by 2.5 bits, so the last
decoded bit must have reached the pins no more than 3.2 us and six bit
periods before the rise. The first block after the restart loads the gap
block's context, which keeps the lock state (``doc/engines.rst``), so the
first packet of the restarted stream must still have NOLOCK clear. The case
must enable channel c alone and read its ``LATE``, ``LATE_TOTAL`` and
``DROPPED_TOTAL`` before each reset and again before the next one. The
register rows of ``doc/interface.rst`` and the drop rule of
``doc/scheduler.rst`` (a dropped block is counted as late) then give three
checks per reset: ``LATE`` and ``LATE_TOTAL`` change by the same count,
``DROPPED_TOTAL`` changes by no more than ``LATE_TOTAL``, and
``DROPPED_TOTAL`` changes by one when the GAP packet is missing and by none
when it came.

With many channels enabled the per-channel counters can't be matched to one
channel, so ``--reset-gaps`` judges the resets as a whole. The stop's frame
count S comes from the bench's log, and channel c's block is cut
(S - 8c) mod 256 frames after its boundary. Every channel with a carrier
must send exactly one GAP packet before the next reset. This holds where S
falls on the channel's boundary too, because the block holding frame S - 1
then ends at S and carries ``gap`` (Blocks in ``doc/scheduler.rst``). Each
missing GAP packet
must appear once as a lost block in the bench's log and once in
``DROPPED_TOTAL``, and ``LATE_TOTAL`` must grow by exactly the late and dropped
blocks that the log gives between its two reads. The hold gives up after
16,383 ``eng_clk`` clocks (218 us), so ``dsp_rst`` must fall within 225 us
of its rise. The listed channels are judged on their bits and lock flag as
with ``--reset-gap``. The case reads ``LATE_TOTAL`` and ``DROPPED_TOTAL``
before each reset and again after its hold.

``--loss-gap c,...`` applies the same rule at every ADC clock stop. The frame
count S is logged when the loss raises ``dsp_rst``, about 10 us into the
stop, and each listed channel must send exactly one GAP packet before the
next rise of ``dsp_rst``. Its bits must continue the previous packet with the
transmitted bits and reach to within 3.2 us and six bits of the stop, as at
a reset.

With all three options a listed channel's first packet after the stop must
not start with decisions held over from before it. We take the packet of the
model's first block after the stop (``first`` set), and its first 32 bits,
running into the next packets when the block holds fewer. These must not
match the transmitted bits that the GAP packet holds or should have held,
that is, a bit up to the GAP packet's last one or more than 3.2 us and six
bits before the stop. A match is the first 24 bits exactly or at most two
errors in 32, in any of the four carrier phase forms, within the 400 bits
before the stop. After a short reset the first decisions may be of the few
bits just before the stop, whose pulses reach into the samples after the
restart, and these are allowed. In ``resets_dsp_gap`` the reset at 69 frames
holds ``dsp_rst`` for 2.6 us, and the next packet starts with a bit that
reached the pins 0.5 us before the rise. The block is picked by the model's
flag rather than by its stamp, because held decisions pull the stamp back
before the stop.

With ``--flush c`` the checker follows channel c's packets through each
waveform change (``doc/scheduler.rst``). It starts at the first locked packet
of the old burst that lies 256 bits after acquisition and requires every
transmitted bit from there to the burst's last bit, in order. Up to 15 bits
of the flush block are carried into the first packet of the new waveform,
and decisions after the burst's end are not compared. Every packet on the
way that starts 16 or more bits before the burst's end must be stamped
within ``--stamp-tolerance-ns``. A burst without such a packet fails,
because its flush cannot be judged.

The ADC clock-loss detection is measured from the pins. A case polls
``STATUS`` every 2 us across each stop, and the loss is flagged no later
than the answer to the first poll that shows bit 0 set, and no earlier than
the request of the last poll before it that did not. The checker reports
both bounds and holds the later one to the limit. The resume time runs from
the first DCO edge after the stop to the end of the first frame that carries
a packet of the resumed stream.

The ADC setup port is judged from the SPI model's log and the reset edges,
not from the receiver's internal signals. The port is busy from a ``reg_rst``
rise to the end of the second setup frame after the fall, and from 50 ns
before every other frame to its end. The setup bit is set from the end of the
second setup frame to the next ``reg_rst`` rise. The read data is the low
byte of the last read frame that ended before the request and after the last
``reg_rst`` rise, or 0. A request is judged only when none of these edges lies
within 100 ns of the span from its first byte on the pins to its answer. A
write of ``ADC_SPI`` is judged against the frames that began before it,
because its own frame makes the port busy while it is served, and a write
that cannot be judged fails, so a case must place its writes clear of the
port's edges. A read that cannot be judged is left out and counted in an
``info`` line.

``expected.txt`` has one line per block record of the chain model:
``RECORD <chan> <n> <gap> <late> <locked> <first> <bits>``, the bits written
as 0 and 1 characters in order, and an ``ENG_RESET`` line where the model
restarts its engines.

Two resets lose records in the receiver that the model still has, and the
checker allows for them. An ``eng_rst`` pulse discards the records of blocks
in flight or waiting, so up to three of each channel's last records before an
``ENG_RESET`` line may be missing (one block running, one waiting and one
that closed before the reader joined). A ``clk125_rst`` empties the record
queue and the packetizer, so the packets sent after it are rebuilt from a
later record with nothing carried, and each is matched to the model by its
sequence number, which counts from 0 at the reset also while ``DATA_ENABLE``
is clear. Up to eight records may be lost there. For each reset the checker
takes the count that leaves the most packets equal to the model and prints
it. Everything outside these allowances must still be equal, so a record lost
anywhere else fails. For example, a copy of one record of channel 3 put into
the middle of the first stretch of ``resets_eng``'s ``expected.txt`` (run at
e9cfeeb) made that channel's packets fail against the model.

``check_capture.py --self-test <folder>`` writes a synthetic capture of a
perfect receiver from the packet format, checks it, and then checks sixteen
broken copies: a flipped data bit, a bad header checksum, a stamp 2.5 us
late, a skipped sequence number, a bad FCS, a wrong answer status, a
rejection under the expected number instead of the request's own, a changed
echo byte, every other bit inverted in both the packets and the model's
records (so only the transmitted bits can see it), one packet sent with
NOLOCK inside a locked window, a datagram sent 1.2 ms late, an RTC log
300 ns off the 1PPS edges, one bit flipped in an ADC setup frame, and two
copies with an ADC clock loss. In the first, channel 31 sends its last block
before the stop without GAP and its last 32 decisions come first in its
next packet, and the model's records share the fault. In the second,
channel 31's GAP packet is whole and the same 32 bits are repeated after it.
The clock loss comes with a ``STATUS`` read that flags it, and the copies
with a loss are checked with ``--loss-gap 0,31``. Two more copies carry ARTM
CPM on channel 0 for 3,200 bits at 1.0 Mb/s, whose allowance is 2,457 bits.
In the first, four flagged records in a row begin at bit 2,008, past the
SOQPSK-TG allowance but inside the multi-h one, and it must pass. In the
second (the sixteenth broken copy) they begin at bit 2,488, and the
acquisition check must fail it. The synthetic host traffic is the register
example of ``doc/packets.rst`` (a SYNC, a write, its repeat, a changed
repeat, an out-of-order read and a good read) with an ARP and an echo
request, and the answers are typed in from that example, not computed by
the checker. The clean capture must pass (947 checks at d4da54b), the clean
capture with a clock loss too (886 checks at 3fc6f17), the multi-h capture
too (1,515 checks at 5d8a75a), and every broken copy must fail. The late
multi-h copy fails one check, ``channel 0 acquires within 2457 bits``. The
multi-h copy that passes fails that check once it is run with
``--acquisition-bits 1500``, so it is the multi-h allowance that passes it.

Tests
-----

Every case runs in Verilator on the receiver top with every unit in it. The
last column names the row of ``doc/design_review.rst`` or the requirement
that the case covers.

=========================  ====================================================  ===========================
Test                       What it checks                                        Covers
=========================  ====================================================  ===========================
``test_modulators``        99% power bandwidth of SOQPSK-TG (0.780 R against     stimulus fidelity
                           0.78 R) and ARTM CPM (0.563 R against 0.56 R), phase
                           continuity, precoder pattern, symbol mapping,
                           offset, Doppler, fade, timing drift
checker self-test          clean synthetic captures, one with an ADC clock       checker
                           loss and one multi-h channel acquiring inside its
                           allowance, pass, sixteen broken copies fail
``bench_selftest.sh``      loopback frames equal the host frames, SRAM write     board models
                           and read-back, ADC words and DCO edge times. An
                           early capture, a setup and a hold violation and an
                           unknown output after reset are each caught
``smoke``                  four channels, both waveforms, 0.5 to 1.5 Mb/s,       CI smoke
                           Doppler, fade, drifting clocks, register session,
                           ARP and echo, zero bit errors
``full_load``              16 multi-h and 16 SOQPSK-TG carriers at 1.5 Mb/s,     rated load, findings 6 and
                           offsets to 30 kHz, ramps to 20 kHz/s, noise,          10, SRAM budget
                           drifting clocks, 45 blocks per channel. No
                           late or dropped block, ten packets per channel
                           compared with the transmitted bits, worst
                           pin-to-wire time per channel, SRAM traffic against
                           2.36 Gb/s
``full_load_short``        the same for 2.2 ms, the CI form                      CI
``soqpsk32``               32 SOQPSK-TG carriers at 1.5 Mb/s with Doppler        rated load, 1 ms latency
                           ramps, offsets, timing drift and drifting clocks,     (finding 10), fade
                           one carrier faded by 40 dB for 200 us with its
                           neighbours error-free, no late block, SRAM traffic
                           against 1.12 Gb/s, ten packets per channel compared
``soqpsk32_rated``         ``soqpsk32`` with each ramp divided by 300, so        rated load, fade
                           within 20 kHz/s
``soqpsk_power_of_two``    one noise-free SOQPSK-TG carrier at 1.5 Mb/s, 214     differential code,
                           LSB peak at the pins, so that its amplitude           normalization
                           estimate settles across 1,024, every bit from 256
                           bits after acquisition
``sram_load``              16 multi-h and 16 SOQPSK-TG channels at 1.5 Mb/s,     findings 6 and 9
                           SRAM setup, hold and turnaround at the budget load
``image_pairs``            equal carriers in channels 0 and 31 (SOQPSK-TG) and   finding 1
                           1 and 30 (ARTM CPM) at high SNR, zero errors
``image_single``           carriers in channels 0 and 1 only. At the             finding 1
                           channelizer output of the receiver, channels 31 and
                           30 must be at least 40 dB below them
``lock``                   two bursts that end while the run goes on and two     lock flag, fade
                           carriers faded 70 dB below the noise for 300 us,
                           one of each waveform, against lock windows
``neighbours``,            eight adjacent carriers, the second run with          faded carrier reacquired
``neighbours_fade``        channel 12 faded 70 dB for 250 us. Every other        without disturbing its
                           channel's packets must be identical in the two runs   neighbours
``clock_loss``             16 channels, a stop that leaves the last complete     findings 2, 3 and 4
                           frame on channel 0's block boundary, a 40 us stop
                           in mid-block and a 4 us stop that ends before the
                           monitor's window. Detection time from ``STATUS``
                           polls, gap packets, resume time, the ``dsp_clk``
                           window in reset and ``POWER_LENGTH`` kept
``clock_loss_long``        a 12 ms stop, longer than every timer of the          long outage
                           design, over twelve 1PPS periods
``waveform_change``        channel 9 from SOQPSK-TG to ARTM CPM and channel 21   settings at block
                           back by a ``CONTROL`` write in the last block of the  boundaries, flush
                           old burst, both sides against the model and the
                           transmitted bits
``waveform_change_burst``  channel 12 from SOQPSK-TG to ARTM CPM and channel 19  flush, settings in the
                           back, each by ``CONTROL``, ``RATE`` and ``LOOP``      descriptor
                           written 3 us apart inside the last old block. Every
                           bit of the old bursts up to their ends, those
                           packets stamped within 167 ns
``stamps``                 first-bit stamps within 167 ns at 0.5 and 1.5 Mb/s    finding 7, time packets
                           in both waveforms, time packets against a 0.5 ms
                           1PPS
``multih_clean``           noise-free ARTM CPM carriers at 0.5 Mb/s (+8.9 kHz)   multi-h at 0.5 and
                           and 1.5 Mb/s (-4.4 kHz) for 48 blocks, every bit      1.5 Mb/s, finding 7
                           from 256 bits after acquisition, every placed stamp
                           within 167 ns
``multih_ppm``             seven noise-free ARTM CPM carriers at 0.5 and         bit-clock error of the
                           1.5 Mb/s within 10 kHz, bit clocks 250 to 1,000 ppm   waveform page, finding 7
                           off either way, for 48 blocks. Flag by block 30 and
                           kept from block 40, every bit from 256 bits after
                           acquisition, every placed stamp within 167 ns
``multih_offset``          four noise-free ARTM CPM carriers at 0.5 Mb/s,        multi-h acquisition at
                           8.5 to 9.3 kHz off on either side, and two at         0.5 Mb/s
                           1.5 Mb/s within 10 kHz, 48.8 blocks. Flag by block
                           30 and kept from block 40, every bit from 256 bits
                           after acquisition, every placed stamp within 167 ns
``multih_6db``             ARTM CPM at 6 dB and 10 kHz, 0.5 and 1.5 Mb/s, 56     multi-h at 6 dB
                           blocks: the flag from block 40 and every compared
                           packet within a third of the transmitted bits
                           (``--record-error-limit``), an unplaced packet at
                           the best of the nine alignments within four bits
                           of its stamp
``packet_words``           rates with fractional words per block, carried bits,  finding 7
                           first-bit stamps within 700 ns, datagram limit 400
``register_map``           every writable register read back after a write,      register interface
                           read-only, unmapped and unheld addresses with the
                           statuses of ``doc/interface.rst``, the pair count,
                           an MDIO write and read, 160 back-to-back 64-bit
                           power reads across period completions
``adc_setup``              the setup frames after power-up and after a           ADC setup port
                           ``reg_rst``, host write and read frames on
                           ``ADC_SPI``, writes while busy, the setup flag in
                           ``STATUS``, one SOQPSK-TG carrier
``register_traffic``       equalizer and FFT-shift changes in mid-traffic with   findings 5 (protocol)
                           drifting clocks. Repeat, late duplicate,              and 8
                           out-of-order, foreign session, bad FCS and
                           malformed requests, and the network counters that
                           count them
``resets_dsp``,            one domain reset each, written through the Ethernet   finding 5, resets in the
``resets_eng``,            port in mid-traffic. A request during the pulse gets  requirements
``resets_clk125``,         status 2 (``dsp``, ``eng``, ``reg``) or no answer
``resets_rx``,             (``clk125``, ``rx``), a request to another window
``resets_reg``             during the pulse works, and the frames sent at the
                           falling edge find the cleared registers and get ARP
                           answers
``resets_eng_loss``        ``eng_rst`` during an ADC clock loss, so the reader   resets
                           joins the stream at its restart
``resets_dsp_loss``        an ADC clock loss 3 us after a register-driven        resets, finding 3
                           ``dsp_clk`` reset, before the capture restarts, so
                           the restart after the loss takes the reseeded frame
``resets_dsp_gap``         ``dsp_rst`` from the register 2, 11, 23, 39, 69 and   resets in the
                           149 frames after a block boundary of the one          requirements, partial
                           SOQPSK-TG channel. A GAP packet of the transmitted    blocks
                           bits at each, the lock flag kept, and ``LATE``,
                           ``LATE_TOTAL`` and ``DROPPED_TOTAL`` by their rows
``stop_boundary``          SOQPSK-TG carriers in channels 20 and 21, an ADC      finding 3, stops on a
                           clock loss with 2,720 frames done (channel 20's       block boundary
                           boundary) and after the return a ``dsp_rst`` from
                           the register with 3,752 (channel 21's). At each stop
                           both channels close their block with one GAP packet
                           of the transmitted bits and restart without held
                           decisions
``gap_wrap``               one SOQPSK-TG carrier in channel 30, with the ADC     stamps, gap flush
                           clock stopping at the end of the stimulus one frame
                           after the channel's block boundary, so its GAP
                           block holds one sample, in which the timing NCO
                           wraps without a symbol event. Every placed stamp,
                           the GAP packet's included, within 167 ns, and the
                           testbench must see that flush after a wrap
``full_load_reset``        ``full_load_short``'s 32 carriers with ``dsp_rst``    resets in the
                           written twice in mid-traffic. The ``dsp_clk``         requirements, restart
                           windows answer status 2 at 5 and 15 us after the      hold
                           rise and the first access after the hold works, a
                           GAP packet from every cut block (bits judged on the
                           SOQPSK-TG channels), no late or lost block, pin to
                           wire within 1 ms
``resets``                 every RESET bit in one run, cleared registers read    finding 5
                           back 20 us after each pulse, session kept
``resets_lock_loss``       every RESET bit written once, then the oscillator     PLL lock loss in
                           stopped for 5 us. Every PLL domain resets, a new      ``doc/clocks.rst``
                           session sets ``DGRAM_LIMIT``, which must read 300
                           every 100 us for 12.1 ms, no domain resets again and
                           ``phy_rst_n`` is high from 11.1 ms on, after the
                           bit-5 pulse
``resets_clk125_pps``      ``clk125_rst`` after one 1PPS edge.                   time packets after
                           ``TIME_PACKETS`` and ``PACKETS_DROPPED`` read 0       ``clk125_rst``
                           10 us after it, and the next time packet is
                           numbered 0
``rx_overflow``            101 back-to-back ``CAP_STATUS`` reads while the       ``RX_OVERFLOW``
                           ``dsp_clk`` window times out, before the ADC clock
                           is qualified. The answers follow the session rules,
                           ``RX_OVERFLOW`` grows by the number never answered
                           and the other receive error counters read 0
Icarus ``stamps``          four-state run of ``stamps`` to 1.37 ms on the        release four-state run
                           flattened RTL: no unknown control output after its
                           own reset and no model error, context loads and
                           stores, PCM packets of every channel and a time
                           packet after the last domain reset
=========================  ====================================================  ===========================

The packet format says that an echo reply changes only the type and the
checksum and swaps the addresses, and that the IPv4 identification counts
every datagram sent. It does not say which of the two governs the reply's
identification. The receiver gives the reply its own counter value, and the
checker accepts that and counts the reply in the sequence.

The seconds carried by the time packets come from a host register whose
layout has not been published, so the checker checks only their format, not
their value.

Limits
------

These parts of the bench are simpler than the board, or are not checked:

* The modulator figures (the TG pulse constants, the ARTM CPM indices and
  pulse, the 99% bandwidths of 0.78 R and 0.56 R) were typed in from the
  Chapter 2 figures as we know them. The standard's own text was not at hand
  while they were written. The pulse scale A = 0.3112 and both bandwidths
  agree with published values, but the bit-to-symbol mapping and the
  precoder's sign convention have only our own demodulators to agree with.
* A stop of more than a second is not simulated, because it would take about
  an hour of Verilator time. ``clock_loss_long`` stops for 12 ms, which is
  longer than every timer of the design and spans twelve of the run's 1PPS
  periods, but the RTC moves by 12 ms only, so the packetizer's clamp of
  stamp differences at 2\ :sup:`24` ticks (1.68 s) is not reached.
* A stop so short that the monitor's window stays within 1% (under about
  50 ns) is not covered.
* The lock windows of ``lock`` and the SOQPSK-TG acquisition allowance are
  ours, because the engines page gives the SOQPSK engine no acquisition or
  loss time. The multi-h channels of ``lock`` are held to the same windows,
  which are much tighter than the page's multi-h limits (flag by block 30,
  kept from block 40). Their burst ends and their fade come before block 40,
  so the case cannot judge them by those limits without being lengthened.
* The first-cycle accesses are exact for the receive port only. A register
  request sent at a reset's falling edge reaches the target domain about
  1 us later, after the frame has crossed the MAC, and the SRAM port is seen
  only through the SRAM model's checks and traffic counts, not at its first
  command after a reset. The unit reset testbench of the top makes the exact
  first-cycle accesses on the register bridges.
* The 64-bit power check catches a torn pair only where the high word changed
  at the completion between the two reads. In ``register_map`` the high word
  moves between 1 and 2, but how many of the 160 pairs straddle such a
  completion is not counted.
* The PHY model keeps its link up while ``phy_rst_n`` is low.
* The PLL model locks again 64 input clocks after the oscillator returns and
  keeps the last VCO frequency while it is unlocked, so no case sees the
  part's own lock time or the drift of its free-running VCO. A case has at
  most one ``osc_stop``.
* Stamps are not checked after a lock loss, because the RTC restarts there
  and the checker maps only the RTC log from before the stop. A case with
  ``osc_stop`` must therefore send no packet after it.
* The ADC setup port is held to the interface page's clock and our own 20 ns
  settling rule, not to the fitted part's data sheet, and the setup values
  themselves still have to be checked against that data sheet. The model
  sees a master that drives SDIO into the read data only where the master's
  bit is 0 against the pull-up or differs from the ADC's bit at a rising
  edge. The receiver's chip select leads the first rising SCLK edge by 60 ns
  (three ``reg_clk`` clocks), not by the half period of 80 ns that the
  comment in ``rtl/top/adc_spi.sv`` gives, which the 20 ns rule allows.
  No case cuts a frame with ``reg_rst`` or writes ``ADC_SPI`` across a
  ``reg_rst``, so the cut rule has failed only on an edited log.
* The SRAM model's contention check needs four-state values, so it works in
  Icarus only, and ``tOEV`` is not modelled.
* The 1PPS period is shortened in simulation.
* MDIO and the PHY interrupt have no model. The ADC model has answered the
  setup port since ade7a58 (case ``adc_setup``).
* The 100 us datagram timer is not checked directly. The checker only bounds
  each packet's pin-to-wire time by 1 ms.
* A packet shorter than two words is placed in the transmitted stream only
  where it continues the last placed packet of its channel, so the stamps of
  other short packets are not checked.
* No case covers the per-channel frequency-offset readback and the loop gear
  shift of the later release yet.
* The allowances for records lost at ``eng_rst`` and ``clk125_rst`` are
  searched by the checker. The bench does not log which records the receiver
  discarded, so a receiver that lost one record too many next to such a reset
  would pass where the lost record's bits happen to fit.
* The neighbour comparison requires identical packets, but the ADC rounds the
  sum of all carriers, so a fade in one channel moves the last bit of about
  7% of every other channel's words. Only a decoder with some margin keeps
  its packets identical through that.
* ``soqpsk32`` ramps the Doppler at 1 to 6 MHz/s, far beyond the 20 kHz/s of
  the waveform page, and ``smoke`` ramps channel 0 at 2 MHz/s.
* A packet that cannot be placed in the transmitted bits is timed from its own
  stamp, so its pin-to-wire time rests on the receiver's stamp.

Results
-------

Every case was run by ``make tb-cases TB_JOBS=5`` at commit e33a3cf, in
Verilator on the receiver top with both correlative multi-h engines built
(11.2 min on this machine). In every case the channelizer words equal the
model's in every start of the ``dsp_clk`` stream, no board model reported an
error, every packet of either waveform equals the chain model's record
(count, bits and flags), and no block is late or dropped. Twenty-three cases
pass. The other 17 and the neighbour comparison fail as
``tests/known_failures.txt`` lists them, so the run ends with no failure
outside the list and no unexpected pass. The table gives the checks of each
case and what failed. A channel that is "never found" has no packet that
matches the transmitted bits anywhere, and one that "never acquires" never
holds its lock flag for four records in a row.

=========================  ======  ======  ===================================================
Case                       Passed  Failed  What failed
=========================  ======  ======  ===================================================
``adc_setup``              1,632   0
``clock_loss``             11,522  1       one stamp of SOQPSK-TG channel 26 (0.5 Mb/s) 1,047
                                           ns from its first bit against the case's 1,000 ns
``clock_loss_long``        3,973   2       multi-h channel 31 never acquires and is never
                                           found
``full_load``              31,971  0
``full_load_reset``        19,848  1       1 wrong bit of 16 in the first packet of SOQPSK-TG
                                           channel 13 after the first restart
``full_load_short``        11,221  0
``gap_wrap``               544     0
``image_pairs``            2,049   2       2 and 4 bit errors of multi-h channels 1 and 30 in
                                           packets not compared after acquisition
``image_single``           1,098   1       6 bit errors of multi-h channel 1 in a packet not
                                           compared after acquisition
``lock``                   3,480   12      multi-h channels 20 and 26 have NOLOCK in five
                                           packets each of their locked windows. SOQPSK-TG
                                           channel 10 reacquires after its fade only 2,019
                                           bits from the start and has NOLOCK set in its
                                           packet at 2.150 ms
``multih_6db``             2,812   32      neither channel sets its lock flag (6 dB)
``multih_offset``          6,166   8       multi-h channels 29, 9 and 22 (0.5 Mb/s) acquire
                                           only near block 38 and have 4 or 5 packets
                                           compared; two stamps of NOLOCK packets of channel
                                           22 before its acquisition
``multih_clean``           2,598   5       channel 2 (0.5 Mb/s) acquires at bit 1,568 against
                                           1,228, so 3 packets are compared after acquisition
                                           against 8, and three of its stamps lie off, two
                                           453 ns early and one 247 ns late
``multih_ppm``             7,292   4       two stamps of the 0.5 Mb/s channel at -1,000 ppm
                                           after its acquisition and two of the +600 ppm
                                           channel before it
``neighbours``             4,394   0
``neighbours_fade``        4,368   2       SOQPSK-TG channel 12 reacquiring after its fade
                                           only 1,652 bits from the start, and multi-h
                                           channel 11 (1.0 Mb/s) never found
``packet_words``           3,344   1       1 bit error of multi-h channel 23 outside the
                                           compared packets
``register_map``           23,141  0
``register_traffic``       4,867   0
``resets``                 4,538   0
``resets_clk125``          2,777   0
``resets_clk125_pps``      305     0
``resets_dsp``             3,004   0
``resets_dsp_gap``         1,799   0
``resets_dsp_loss``        2,638   0
``resets_eng``             3,042   0
``resets_eng_loss``        2,792   1       multi-h channel 29 never found
``resets_lock_loss``       3,201   0
``resets_reg``             3,068   0
``resets_rx``              2,948   0
``rx_overflow``            1,385   0
``smoke``                  1,874   0
``soqpsk32``               20,006  4       SOQPSK-TG channel 2 acquires after 1,623 bits, has
                                           2 bit errors in one packet sent with NOLOCK set and
                                           8 packets compared after acquisition, and channel
                                           13 has 8 packets compared after its fade
``soqpsk32_rated``         20,019  1       SOQPSK-TG channel 13 has 8 packets compared after
                                           its fade
``soqpsk_power_of_two``    728     0
``sram_load``              16,508  0
``stamps``                 3,239   1       one stamp of SOQPSK-TG channel 11 (0.5 Mb/s) 176 ns
                                           early, against 167 ns
``stop_boundary``          1,931   0
``waveform_change``        3,027   0
``waveform_change_burst``  2,874   2       stamps of multi-h channels 12 and 19 194 and 180 ns
                                           late against 167 ns
neighbour comparison       7       1       the body of packet 14 of multi-h channel 11
                                           differs
=========================  ======  ======  ===================================================

In ``multih_6db`` every packet equals the chain model, but neither channel
sets its flag, because both hand over at a wrong timing or frequency and a
very noisy carrier keeps the flag clear on such a lock (``doc/waveforms.rst``,
Lock flag). At 658abc2, before that rule, both false locks were flagged, and
15 packets of channel 26 and 3 of channel 2 had more than a third of their
bits wrong (2,875 passed, 20 failed). In ``multih_ppm`` (seven noise-free
carriers, bit clocks 250 to 1,000 ppm off) every channel acquires in time
and decodes every compared packet since a clean 1.5 Mb/s carrier checks its
landing after the search's walk and refines a bad one (1c153a0, 1994a10,
``runs/multih-timing-ppm-05``). The four misses are stamps of the 0.5 Mb/s
channels at -1,000 and +600 ppm. Before that, channel 15 (1.5 Mb/s,
-840 ppm) flagged only from bit 4,660 with the class of 262f4bb and never
acquired with the class of 8e6e745, because over the 432 symbols of the
search its bit-clock error moves the timing away from the search's pick
(``runs/multih-timing-ppm-04``). The case failed 85 checks with six
carriers before the timing loop of 679840f (``runs/multih-timing-ppm-01``).

At 8e6e745 three multi-h channels acquire late or not at all where they
did at 262f4bb, before the differential trellis scaled the 11-bit
normalization, and two acquire that did not. Channel 2 of ``multih_clean``, a
noise-free 0.5 Mb/s carrier, holds its flag only from bit 1,568 against the
1,228 allowed (1,236 at 262f4bb, after a wrong first lock and its restart),
channel 0 of ``clock_loss_long`` has no packet after acquisition, and channel
11 of ``neighbours_fade`` is never found. Channel 22 of ``register_map`` and
channel 28 of ``sram_load``, never found at 262f4bb, are now found, and
channel 14 of ``multih_ppm``, whose restarts each kept a wrong lock's
frequency word at 262f4bb, has 23 of its 49 packets placed without error at
b0727b2, where channel 18, which flagged late at main's 2302377, acquires in
time and channel 15, which flagged there from its record 38, never does.
None of these was traced, and over the 960 noise-free bursts of the model's
lock checks the change fails 34 instead of 39 (``runs/multih-correlative-area-03``).
Channel 2's burst in ``multih_clean`` starts 62 us before the receiver's
sample 0, and the checker counts those 31 bits too. In ``multih_ppm`` the
two stamps of channel 2 after its acquisition are first flagged records that
start before the clean carrier's timing loop does
(``runs/multih-timing-ppm-03``). In
``full_load`` each of the 16 multi-h channels has 29 to 31 packets compared
after acquisition, against the ten the case asks for. Every multi-h packet
compared after acquisition equals the transmitted bits. The last packet of
a burst holds decisions on the burst's tail beyond its last transmitted bit.
The checker judges only the bits inside the burst, and it places such a
packet where it continues the channel's last placed packet once 16 of its
bits lie inside (32 elsewhere). Before that rule, the last packets of four
channels (``full_load``, ``sram_load``, ``register_traffic``, ``stamps``, 26
to 38 bits) and one packet of ``clock_loss`` could not be placed, were
compared at the best fit near their stamps and failed with 9 to 16 bits
wrong, although their bits inside the burst were right. The four cases were
run again with that checker at 030eadb, whose RTL and model are those of
5eb5806, and none of those packets fails. The other bit errors come in packets that are not compared after
acquisition, which the zero-error rule of some cases counts too. The
neighbour comparison finds the body of packet 14 of multi-h channel 11, which
acquires in neither run, different between ``neighbours`` and
``neighbours_fade`` (channel 12 ignored). The fade changes the ADC's rounding
of the summed signal, and marginal multi-h decisions and the timing loop
follow the changed words. Every other channel and the time packets stay
identical.

A burst need not acquire at all unless it is longer than its allowance plus
1,024 bits. Of the multi-h bursts only those of ``clock_loss``,
``clock_loss_long``, ``full_load``, ``multih_clean`` (channel 26),
``resets`` (channel 29) and ``waveform_change_burst`` are that long, so a
multi-h channel elsewhere that never acquires fails only where another check
sees it. In this run the multi-h channels of ``smoke``, ``full_load_short``
and ``full_load_reset``, channel 1 of ``image_single``, channel 23 of
``packet_words``, channel 22 of ``register_map``, channel 11 of
``neighbours``, channel 12 of ``resets_eng`` and ``resets_eng_loss`` and both
multi-h channels of ``resets_dsp`` and ``resets_dsp_loss`` have no packet
compared after acquisition, and no check fails for that.

Every SOQPSK-TG packet compared after acquisition equals the transmitted bits,
in every case. Its misses are slow acquisitions, fades, two stamps and the
first packets after the long restarts of ``full_load_reset``.
Channel 2 of ``soqpsk32`` ramps at 6 MHz/s, 300 times the 20 kHz/s of the
waveform page, and acquires after 1,623 bits. Its 2 bit errors also come in a
packet sent before its lock flag set.
In ``soqpsk32_rated``, whose ramps stay within 20 kHz/s, every channel
acquires within 1,500 bits. A 40 dB fade leaves channel 13 of both cases two
packets short of the ten compared packets they require. The acquisition check
measures a reacquisition after a fade from the burst start as well, so the
reacquisitions after the 70 dB fades of ``lock`` and ``neighbours_fade`` fail
it.

The worst pin-to-wire time over every packet of every case is 307.0 us
(``clock_loss``, SOQPSK-TG channel 26), against the limit of 1 ms. The SRAM
traffic stays below 3.15 Gb/s in every case. The cases at full load give
these figures:

===================  =========================  ============  ==============
Case                 Worst pin to wire          SRAM traffic  Bus efficiency
===================  =========================  ============  ==============
``full_load``        260.9 us (channel 4)       2.364 Gb/s    99.2%
``full_load_short``  275.7 us (channel 16)      2.368 Gb/s    99.2%
``full_load_reset``  257.7 us (channel 24)      2.418 Gb/s    99.1%
``sram_load``        266.2 us (channel 26)      2.364 Gb/s    99.2%
``soqpsk32``         242.7 us (channel 23)      1.125 Gb/s    99.3%
===================  =========================  ============  ==============

``doc/budgets.rst`` derives both budgets and gives the figures of d42e511 per
channel.

In ``full_load_reset`` the GAP packets of the multi-h channels are judged
only by their presence and against the model, and every channel sends one
at both resets at 5eb5806. Its resets come after SOQPSK-TG channel 9
(-30 kHz) has set its lock flag, because a GAP packet can be placed in the
transmitted bits only once its channel is locked. In ``rx_overflow`` 51 of
the 101 reads get no answer and ``RX_OVERFLOW`` grows by 51.

No top-level case has the 1PPS input high at a release or more than 4,095
refused frames in one overload. ``tb_pps_release`` in ``tb/unit/top`` and the
network review cases ``overflow-limit`` and ``overflow-rx-reset`` test those
(``doc/design_review.rst``, rows 38 and 39). The chain model's era filter
(settings changes logged before an ``eng_rst`` and not applied by then are
dropped) is a guard that no case exercised when it was last checked, at
d42e511. ``runs/tb-cases-history`` keeps the earlier runs of the cases and
the bench faults they found.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The checks below pass or are not reached at 3880787. Each was seen to fail
once, on the RTL of its time or on a copy of a run folder with one input
edited, and each group names the commit of its run.

The checks of ``--reset-gap`` and ``--flush`` that the RTL of 83f31f4 does
not fail were seen to fail on copies of run folders of ``resets_dsp_gap``,
``waveform_change_burst`` and ``soqpsk_power_of_two``, run with the cases and
checker of f05ca9c on that RTL:

* a ``LATE`` answer changed from 0 to 1 (capture edited, FCS recomputed), the
  check that ``LATE`` and ``LATE_TOTAL`` agree,
* a ``DROPPED_TOTAL`` answer changed from 1 to 0, the check that a missing
  GAP packet is counted as dropped,
* the last four register answers removed, the check that the counters were
  read around the reset,
* one transmitted bit of the GAP packet at 149 frames inverted in
  ``truth.txt``, the bits check of the GAP packet,
* that reset's rise moved 5 us later in ``events.txt``, the reach check
  (9.7 us against the limit of 7.2 us),
* the transmitted bits of the packet before that GAP packet replaced by
  random bits, the check that this packet is placed,
* the multi-h burst of channel 19 in ``waveform_change_burst`` replaced by
  random bits, the check that the old burst was acquired,
* both options given for ``soqpsk_power_of_two``, which has one burst and no
  reset, the two checks that need a reset or a later burst.

The others failed on the RTL itself, in ``resets_dsp_gap`` and
``waveform_change_burst`` (``runs/restart-hold-01`` and
``runs/flush-settings-01``).

The checks of ``--reset-gaps`` were seen to fail on copies of the
``full_load_reset`` run folder of 4c2b1c9 (RTL of dfa69ca), with capture
frames given their FCS again:

* the stop's frame count in ``events.txt`` changed from 24 to 25, so
  channel 3's block was cut by one frame and had no GAP packet, which also
  failed the lost-block and ``DROPPED_TOTAL`` checks,
* the GAP flag of channel 12's packet cleared in the capture,
* a ``BLOCK_LOST`` line added inside the first hold,
* a ``BLOCK_LATE`` line added between the counter reads,
* the first hold's fall moved 200 us later (236.1 us), which also left no
  counter read after the hold,
* a ``DROPPED_TOTAL`` answer after the first hold changed from 0 to 1,
* one transmitted bit of channel 21's GAP packet at the second reset
  inverted in ``truth.txt``,
* on the same copy, a listed channel without a carrier (33), and the
  stop's frame count removed from the log.

The lock checks of ``--reset-gaps`` and its check that the packet before the
GAP packet is placed failed on channel 9 in a run of the case with its resets at 1.95 and
2.40 ms, before that channel had set its lock flag.

The checks of ``--loss-gap`` and ``--reset-gaps`` for a stop on a block
boundary, and the first-packet check, failed on the RTL of fceefe9, which
had no gap block for such a channel (``runs/stop-boundary-01``).

The ADC setup port was checked by running ``adc_setup``
(``tb/top/run_case.sh adc_setup verilator``) at ade7a58 on three copies of
the tree, each with one fault planted in ``rtl/top/adc_spi.sv``. Every copy
failed:

=============================================  ======  ==========================================
Fault                                          Failed  Checks that failed
=============================================  ======  ==========================================
first setup frame 0x001403 instead of          4       both setup-frame checks, and both reads of
0x001401                                               register 0x14 (0x03, expected 0x01)
setup bit set when the second frame is         3       the setup bit of ``STATUS`` and of
loaded, not when it has left                           ``ADC_SPI`` during the second frame, and the
                                                       read that expects 0x80000000
SDIO released one bit late in a read frame     4       the model error for SDIO not pulled high
                                                       when the ADC drives, in each read frame
=============================================  ======  ==========================================

With SDIO released late the read data still came back right, so only the
pull-up check saw that fault. The checker's other rules for the port were
each seen to fail once on a copy of the ade7a58 ``adc_setup`` run whose
``events.txt`` we edited: the write frame 0x000D4C logged as 0x000D4D, an
extra frame while the port was busy, a read frame removed, a cut frame
without a ``reg_rst``, a read answer changed from 0xA4 to 0xA5, and the first
host frame ended 2.8 us early, which made the next write undecidable and the
busy bit of the read at 232.5 us disagree with the pins.

The lock loss, PHY reset pin, time packet number and unanswered request
checks failed on the RTL of 6f5c10c in ``resets_lock_loss``,
``resets_clk125_pps`` and ``rx_overflow`` (``runs/pulse-crossings-01``). To
see them pass on a receiver that follows the documents, we edited a copy of
each of those runs into what such a receiver would have sent, with checksums
and FCS computed again. ``RX_OVERFLOW`` was read 22 higher, the two counters
of ``resets_clk125_pps`` read 0 and its later time packets were numbered one
lower, and in ``resets_lock_loss`` the ``DGRAM_LIMIT`` answers read 300, the
IPv4 identifications ran on through 2.3 ms, and the second reset with its
setup frames was removed from the log and the ``phy_rst_n`` rise moved to
11.017 ms. The checker passed the three copies (1,409, 305 and 3,201
checks). In the last copy a ``phy_rst_n`` fall added at 12 ms failed the PHY
reset pin check, and with the lock loss's ``clk125_rst`` rise taken out of
the log the lock loss check failed (and so did the IPv4 identification,
which then had no reset to restart it). The checks that refuse to decide
failed too, each on one more edit of these copies: the stop moved ahead of
the time packet, ``OSC_RESUME`` removed, a ``phy_rst_n`` window past the end
of the run, and a 1PPS edge moved into the ``clk125_rst`` of
``resets_clk125_pps``. On runs of ``smoke`` and ``resets_clk125`` at
b7cbbb2, ``--exact-time-sequence 1`` added 12 and 15 passed checks and no
failure, so the rule agrees with the receiver after an even number of edges.

Line coverage
-------------

``make tb-coverage`` builds the bench with Verilator's line coverage
(``TB_COVERAGE=1``), runs every case ``TB_JOBS`` at a time and hands the
``coverage.dat`` files to ``tb/top/coverage.py``. A line counts as covered
once any case has run it, and the bar is 90% of the RTL lines. The script
prints every source, every unit folder and the total, and ``--misses`` writes
the uncovered line numbers of each source to ``build/tb/coverage_misses.txt``.

A case that crashes before Verilator writes its data would otherwise leave
no file, or an older run's file, and the sum would still pass. The script
therefore fails before it counts anything when a data file is missing, empty,
not Verilator coverage data or without RTL lines, when a case in
``tests/cases`` brought no file (``--cases``), and when a file is older than
the coverage build (``--newer-than``). Each of these six inputs was given to
it once, next to a good file, and each failed the run.

The figures below come from three runs of ``make tb-coverage`` and from
``coverage.py`` of ``51847cb`` or later. At ``8b398d3`` (25 cases) the run
took 13.7 minutes with ``TB_JOBS=2``, at ``f9c70ce`` (25 cases) 19.4 minutes
with ``TB_JOBS=3`` and at ``fd1ca9a`` (every case) 14.5 minutes with
``TB_JOBS=5``, on a machine shared with other runs. The first two had the
earlier 16-state multi-h engine (``multih``) in the top, the third the
correlative engine (``multih_correlative``).

==================  =====================  =====================  =====================
Unit                ``8b398d3``            ``f9c70ce``            ``fd1ca9a``
==================  =====================  =====================  =====================
buffers             235 of 245, 95.9%      241 of 251, 96.0%      241 of 251, 96.0%
channelizer         610 of 615, 99.2%      597 of 601, 99.3%      597 of 601, 99.3%
common              45 of 45, 100%         59 of 59, 100%         61 of 61, 100%
frontend            197 of 198, 99.5%      197 of 198, 99.5%      197 of 198, 99.5%
multih              713 of 723, 98.6%      722 of 731, 98.8%      removed
multih_correlative  not in the top         not in the top         1,910 of 1,984, 96.3%
net                 938 of 959, 97.8%      1,035 of 1,056, 98.0%  1,040 of 1,061, 98.0%
scheduler           453 of 465, 97.4%      474 of 476, 99.6%      511 of 518, 98.6%
soqpsk              404 of 411, 98.3%      461 of 499, 92.4%      463 of 500, 92.6%
sram                284 of 284, 100%       289 of 289, 100%       289 of 289, 100%
top                 538 of 557, 96.6%      547 of 578, 94.6%      553 of 581, 95.2%
trellis             82 of 82, 100%         85 of 85, 100%         85 of 85, 100%
total               4,499 of 4,584, 98.1%  4,707 of 4,823, 97.6%  5,947 of 6,129, 97.0%
==================  =====================  =====================  =====================

``make tb-coverage TB_JOBS=6`` at ``dd73b33`` (RTL of ``29ea16c``, with the
area pass, the registered chunk and the bit-clock timing loop of the
correlative engine, every case) took 11.4 minutes and covers 6,006 of 6,180
lines, 97.2%: buffers 96.0%, channelizer 99.3%, common 100%, frontend 99.5%,
multih_correlative 1,962 of 2,030 (96.7%), net 98.0%, scheduler 519 of 524
(99.0%), soqpsk 92.6%, sram 100%, top 95.2% and trellis 84 of 84. The same
two files of ``top`` lie below 90% with the same figures.

At ``fd1ca9a`` the correlative engine's least covered file is
``multih_correlative_trellis_front.sv`` (90.5%), and the two files of
``top`` below 90% are those named below, with the same figures.

No unit lies below 90% in any run. At ``8b398d3`` the smoke case alone
reaches 93.0% (4,262 lines), with ``top`` at 76.8% and ``buffers`` at 87.8%,
so the other cases lift those two over the bar. At ``f9c70ce`` two files of
``top`` lie below 90%, ``rtl/top/reg_bridge.sv`` (88.0%) and
``rtl/top/regbus_master.sv`` (87.3%). The files that miss the most are
these:

* ``rtl/top/regbus_master.sv`` (87.3% at ``f9c70ce``). Lines 103 to 113, the
  window cases of the function that decides whether a unit holds an
  address, show no count although ``register_map`` reads addresses in every
  window. We have not found why Verilator records none there. The master's
  own timeout (lines 258 to 260) is never reached.
* ``rtl/top/reg_bridge.sv`` (91.6%, then 88.0%). A request that has reached
  its target domain and then gets no answer, because the domain drops ready
  or the timer runs out while it waits, ends in the timeout status. The
  reset cases meet the bridge only before it sends. At ``f9c70ce`` the
  target side's own timeout (lines 158 to 160) is missed as well.
* ``rtl/soqpsk/soqpsk_engine.sv`` (92.4% at ``f9c70ce``). Most of its 38
  missed lines (129 to 132 and 659 to 691) are functions that only compute
  constants at elaboration, the word masks and the ring kinds, which never
  run in simulation.
* ``rtl/buffers/frame_reader.sv`` (90.6% in both). No case has an ADC clock
  loss arrive while the reader waits for frame zero after a restart, so the
  reseed taken in that state is never run. The join after an unexpected
  first frame never happens either, which is the expected outcome.
* ``rtl/top/adc_spi.sv`` (92.9% in both). No case writes ``ADC_SPI``, so
  only the two setup frames after power-up are sent.
* ``rtl/net/net_rx.sv`` (94.1%, then 95.5%). No case sends a frame that
  starts before the previous one has ended, and none sends a well-formed
  frame that is neither ARP, echo nor a register request, which would be
  counted as dropped.

The unreachable ``default`` branch of a ``case`` counts as a missed line
too, for example ``reg_bridge.sv`` lines 107 and 174 and ``net_rx.sv``
line 242.

Four-state run
--------------

``make tb-icarus`` runs ``stamps`` in Icarus on the flattened RTL, with the
cell models of ``tb/cells``, and stops it at 1.37 ms. The run has to reach
traffic after every reset, and ``dsp_rst`` is the last one to fall, at
1,031.5 us, once the ADC clock has been qualified for 1 ms. Blocks,
context stores and loads and PCM packets follow within about 120 us, but a
time packet also needs a 1PPS edge. ``stamps`` has its edges every 0.5 ms
from 0.25 ms, so its first edge after ``dsp_rst`` comes at 1.25 ms, the
earliest of all cases (``smoke`` has 1.3 ms). The datagram that carries its
time packet may wait for the 100 us datagram timeout, so the run ends at
1.37 ms. In Icarus at 1f6ab68 the first PCM datagram after ``dsp_rst`` left at
1,153.1 us and the one with the time packet at 1,263.0 us.

``tb/top/check_four_state.py`` then requires

* the end of the run and no model error, so no control output was unknown
  after its own reset and no unknown word was written to the SRAM or sent
  inside a frame,
* every domain reset released and every output group under check,
* SRAM words read (context loads) and written (context stores) after the
  last domain reset, from the SRAM model's traffic counts, and
* PCM packets of as many channels as the case's ``--min-channels`` and one
  time packet among the frames that the PHY model captured after the last
  domain reset.

With ``--without-traffic`` the script judges the same run without its frames
and SRAM words after the last domain reset, and it must report all four
traffic checks as failed. The same build then runs to 1.04 ms with
``+four_state_force_ns=5000``, and the script must find the unknown
``adc_pdwn`` reported and no other error.

The flattening runs ``proc`` without ``opt_dff``, so yosys writes a register
with an enable as ``en ? next : q``. A register whose enable is still unknown
at the first clock edge stays unknown until it is written again, although the
device starts it from configuration. Such a register needs the reset of its
own domain or an enable that is known from configuration.

An add with one unknown operand bit gives an unknown sum in Icarus, although
on the device the bits below it do not depend on it. A bit that the design
leaves undefined because no result needs it (such as the SOQPSK engine's hold
bits above a narrower context word) therefore still needs a defined value
wherever it enters an add.

Icarus is slow on the whole receiver. At 1f6ab68 the whole target took 64.4
minutes, of which the build and the 1.37 ms run took 45.3.

The run passes at 708f3bd, with the correlative multi-h engines. No control
output is unknown after its reset and no SRAM word is written with an unknown
bit. After ``dsp_rst`` the SRAM model counts 1,008 words loaded and 1,089
stored, and the PHY model captures 10 PCM packets of all four channels,
the first at 1,153.1 us, and one time packet at 1,263.0 us. The run without
traffic fails all four traffic checks. The run with the forced ``adc_pdwn``
had not ended after 45 minutes and was stopped, so that check was not made
with the correlative engines. The build and the 1.37 ms run
took about 75 minutes. At 1f6ab68, with the earlier 16-state engine, the same
run passed with 1,216 words stored (``runs/four-state-03``).

Release place and route
-----------------------

``make pnr`` places and routes the synthesized netlist once per seed in
``SEEDS`` (1 to 4, and the first is the committed seed) with
``flow/pnr.sh``, then packs each routed design with ``ecppack``. A seed's
outputs are cleared before its run, so a run that fails leaves no report or
bitstream of an earlier one behind. nextpnr exits 1 after a run that misses
timing, although it writes every output, so ``pnr.sh`` packs such a run too
and leaves the verdict to ``scripts/timing_check.py``. Any other failure of
nextpnr or ``ecppack`` fails the seed's job, and a failed job fails the
target once every seed has been reported.

``scripts/timing_check.py`` reports each seed as pass, fail or missing:

=======  ==================================================================
Verdict  When
=======  ==================================================================
missing  the seed's folder has no ``nextpnr.log``
fail     the run did not finish: an error in the log other than a timing
         one, a log that does not end with ``Program finished normally``,
         no ``report.json`` or one whose clock figures differ from the
         log's last ones, a non-empty ``ecppack.log``, or a bitstream that
         is missing, cut short, made for another device or older than
         ``haverhill.config`` (``scripts/check_bitstream.py``)
fail     the run finished, but a clock lies below its target or its LPF
         constraint, a target clock is missing from the report, or the log
         counts a hold violation
pass     none of the above
=======  ==================================================================

The release rule then needs exactly four seeds, every one of them run to a
fresh report and bitstream, a pass on the committed seed and a pass on at
least one of the other three. With the present netlist nextpnr cannot place
the design (``runs/wholechip-04``), so no seed can pass.

``scripts/test_pnr_checks.py``, run by ``make flow-check``, gives these rules
fake seed folders (a stale ``report.json`` beside a log that ends in
``ERROR: Failed to route design``, a bitstream cut short, a crashed
``ecppack`` and so on), reruns ``flow/stage.py`` over an earlier output, runs
``make pnr`` with stand-ins for nextpnr and ``ecppack`` on a fake netlist, and
takes the bitstream and the job status out of copies of the flow files for
``scripts/check_flow.py``. Each of its 26 cases expects a verdict, and 23 of
them are bad inputs that must fail.

Netlist smoke test
------------------

``make netlist-smoke`` runs a case on the netlist that ``make synth`` wrote,
with the multi-h engines built, in the same testbench as the RTL.
``tb/netlist/run_netlist.sh [<json>] [<case>]`` takes these steps:

#. yosys reads ``haverhill.json`` and writes it out as Verilog
   (``write_verilog -noattr``), one flat module of cell instances.
#. ``tb/netlist/netlist_cells.py`` picks a simulation model for every cell
   type in the netlist and stops the run if one has none (table below).
#. The case runs on the RTL first (``tb/top/run_case.sh``), because the netlist
   has lost some nets that the bench logs (see below).
#. Verilator builds the bench on the netlist. ``tb/netlist`` comes ahead of
   ``tb/top`` on the include path, so ``tb/netlist/probes.svh`` names the
   netlist's nets in place of ``tb/top/probes.svh``.
#. ``tb/netlist/merge_events.py`` puts the RTL run's lines for the lost nets
   into the netlist run's ``events.txt``. Every other line must be in both
   logs. Each carries its time, and lines of one time may come in another
   order (the resets at time 0 do), so the two are compared as multisets.
#. The chain model, ``compare_channels.py`` and ``check_capture.py`` run as
   for the RTL.
#. The netlist's capture must equal the RTL run's byte for byte, and the
   capture checker's report must be the same line for line.

The run passes only if every step does. A copy of a finished run with one
capture byte changed fails both comparisons of the last step, a cell without
a model or a mode that no bench ran stops step 2, and a log line missing from
either run or logged by the netlist in place of the RTL fails step 5. The
last step makes the test
independent of the RTL run's own result: ``smoke`` is a known miss on the
RTL (the decoded bits are not the transmitted bits), and the netlist must
miss in exactly the same checks, no more and no fewer.

The settings-change ports of the channelizer and the scheduler, and the
scheduler's internal signals behind the ``BLOCK_*`` lines, drive nothing in
the receiver, so synthesis removes them. Their lines (``CFG_SHIFT``,
``CFG_EQ``, ``CFG_POWER``, ``CFG_CHANNEL`` and the four ``BLOCK_*``) are taken
from the RTL run and placed after the same number of the netlist's own lines.
This is sound because the netlist's own lines (samples at each start, resets,
RTC, frames done, PHY and SRAM logs) must equal the RTL run's. If the netlist
applied a setting at another block, its packets would differ from the
model's and the capture from the RTL run's. The other probe nets keep their
names through synthesis, ``u_buffers.last_restart_frame`` as an escaped
flattened name. A probe renamed in ``tb/top/probes.svh`` or a new one in
``tb/top/tb_top.sv`` needs the same change in ``tb/netlist/probes.svh``.

Cell models
~~~~~~~~~~~

A cell takes the model of yosys's ECP5 simulation library where that library
has one (``share/ecp5/common_sim.vh`` and ``ccu2c_sim.vh``, the files that
``cells_sim.v`` includes, and ``share/simcells.v`` for yosys's own
``$_TBUF_``). ``cells_sim.v`` itself declares DP16KD as a blackbox, so it is
not read. yosys's TRELLIS_IO tests ``T`` against ``1'bz``, which Verilator
refuses as a tristate input, so ``netlist_cells.py`` writes a copy of
``common_sim.vh`` without it into the build folder and takes
``tb/cells/TRELLIS_IO.sv``. The I/O and clock cells that the RTL instantiates
take the models of ``tb/cells`` that the RTL runs use.

The counts are those of the netlist at ``8b398d3``.

=================  =======  ==========================================
Cell               Count    Model
=================  =======  ==========================================
LUT4               60,450   ``common_sim.vh``
TRELLIS_FF         73,762   ``common_sim.vh``
CCU2C              12,773   ``ccu2c_sim.vh``
TRELLIS_DPR16X4    1,167    ``common_sim.vh``
DP16KD             140      ``tb/cells/DP16KD.sv``
MULT18X18D         130      ``tb/cells/MULT18X18D.sv``
TRELLIS_IO         36       ``tb/cells/TRELLIS_IO.sv``
IDDRX2F, IDDRX1F   15, 5    ``tb/cells``
ODDRX1F            7        ``tb/cells``
DELAYG             15       ``tb/cells``
EHXPLLL, CLKDIVF,  1 each   ``tb/cells``
ECLKSYNCB
``$_TBUF_``        2        ``simcells.v``
=================  =======  ==========================================

The MULT18X18D and DP16KD models were written for this test from the
ECP5 and ECP5-5G sysDSP Usage Guide and the ECP5 and ECP5-5G Memory Usage
Guide. MULT18X18D multiplies signed or unsigned 18-bit operands, with the
sign flags carried through the input registers, and has the input, pipeline
and output registers that its ``REG_*_CLK`` parameters select, each on its
own CE and RST selection, reset synchronously or asynchronously. DP16KD
holds 1,024 words of 18 bits that each port reads and writes at its own
width, and two widths of 36 give the pseudo dual-port form with port A
writing and port B reading. The INITVAL layout (one 18-bit word in each
20-bit field) and the 36-bit form are those of yosys's ECP5 memory mapping.
Settings that the models do not cover (MULT18X18D bypass, high-speed clock,
C-shift source, DP16KD widths above 18 outside the 36-bit form) stop the
simulation at time 0.

``make netlist-cells`` runs ``tb/netlist/cells_test.sh``, which checks each
model against a behavioural model in its own bench, in Verilator and Icarus,
over corner and random operands or random reads and writes on two clocks.
``netlist_cells.py`` then requires every MULT18X18D and DP16KD parameter set
of the netlist to be one that a bench ran, as the benches' ``MODE`` lines
show.

==================================================  ===========  ===========
Mode                                                ``8b398d3``  ``c6699cc``
==================================================  ===========  ===========
MULT18X18D without registers                        98           10
MULT18X18D, A, B and product on CLK0                32           0
MULT18X18D, A, B, pipeline and product on CLK0      0            32
MULT18X18D, product on CLK0                         0            100
MULT18X18D, B and product on CLK0, B on RST1        0            0
MULT18X18D, every register on CLK0                  0            0
MULT18X18D, mixed selections, synchronous reset     0            0
MULT18X18D, mixed selections, asynchronous reset    0            0
DP16KD x36 pseudo dual port                         85           35
DP16KD x36, synchronous reset in use                0            40
DP16KD x18 read before write                        30           23
DP16KD x18 read before write, synchronous reset     0            4
DP16KD x18 normal                                   0            64
DP16KD x9 read before write                         23           23
DP16KD x4 read before write                         2            2
DP16KD x18 write-through with the output register   0            0
DP16KD x9 normal with the output register           0            0
==================================================  ===========  ===========

The table gives the number of cells in each mode of the two netlists. At
``717c66c`` the MULT18X18D bench makes 162,048 checks and the DP16KD bench
794,287, each in Verilator and in Icarus, and both netlists pass the mode
check. The netlist at ``8b398d3`` had been run with the benches of
``be15e60``, which had all of its modes. The modes of ``c6699cc`` were found
missing by the mode check and added then.

Ten faults planted in copies of the models each fail their bench: operand B
always unsigned, clock enables ignored, the product's sign flag from both
operands, the A shift input never taken, read-before-write showing the new
data, the upper half of a 36-bit word written to the lower word, the x18
byte enables swapped, port B reading without CE, INITVAL read at 18-bit
steps, and a port B reset that waits for CE.

Results
~~~~~~~

The design, bench and model are those of ``8b398d3``, synthesized by
``flow/synth.sh`` with the earlier 16-state multi-h engines built. With the
correlative engines (0afe981) ``make netlist-smoke`` stops before its run, and
the netlist of 5e12a73 has the same cells: six DP16KD with a 9-bit port A and
an 18-bit port B (the close module's square table, three per engine), a
configuration that no cell-model bench has run, and
``tb/netlist/netlist_cells.py`` refuses an unchecked model. The rest ran
through ``tb/netlist/run_netlist.sh`` and the cell models as this page's
commit has them, which is what ``make netlist-smoke`` runs after ``make
synth``.

===============================  ==========================================
Step                             Figure
===============================  ==========================================
synthesis (``flow/synth.sh``)    10.9 minutes
``write_verilog``                17 s, a 94 MB netlist
Verilator, verilation            10.7 minutes, 6.6 GB
Verilator, C++ at -O0 (-j 2)     12.4 minutes
simulation of 3.42 ms            41.8 minutes (1.37 us per second)
channelizer words                138,752 of 138,752 equal to the model
capture                          equal to the RTL run's, 342 lines
capture checks                   1,824 passed, 11 failed, as in the RTL run
event lines                      239 the same as the RTL run's (6 in another
                                 order at their time), 10 taken from it
===============================  ==========================================

The 11 failed checks are those of ``tb-smoke``, a listed known miss. Ten
find the decoded bits of channels 0, 5 and 31 different from the transmitted
bits, and one finds a stamp of channel 17 outside the tolerance. No check
against the model's packets failed.

The whole script took 67 minutes after synthesis, on a machine shared with
other runs. An earlier run of the same binary's simulation took 32.6 minutes.

The first run found two differences in the bench, none in the design. The
netlist logs the resets at time 0 in another order, so ``merge_events.py``
now compares the two logs as multisets. The netlist's capture nets have
lost their sign, so ``SAMPLE0`` showed 16381 where the RTL shows -3, and
``tb/netlist/probes.svh`` signs them again. Its capture and checks were
already the same as the RTL run's.

Limits
~~~~~~

* Verilator runs two-state and without delays, so the run says nothing
  about unknown values or timing. The four-state run covers the RTL only.
* The netlist is the one before nextpnr packs and places it.
* The models of ``tb/cells`` are shared with the RTL runs, so a fault in one
  of them would be the same in both runs and would not show as a difference.
  Only the MULT18X18D and DP16KD models have benches of their own.
* The DP16KD model follows yosys's mapping in the INITVAL layout, the 36-bit
  form and the use of the address bits, read from its mapping files, not
  from the device. The layout of x1, x2 and x4 words inside an 18-bit word
  is our own and matters only for initial contents, which the two x4
  memories of the netlist do not have.
* Ten log lines come from the RTL run (see above).
* The build needs 6.6 GB and 24 minutes and the run 33 to 42 minutes, so
  the test is in ``make full`` only.
* ``make full`` runs ``tb-coverage`` and ``netlist-smoke`` on the same
  ``smoke`` run folder, so the two must not run side by side (``make -j``).
