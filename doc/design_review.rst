Design review
=============

The architecture was checked against the requirements by working concrete
cases through it: rates, buffer depths, clock crossings, resources and pins.
Each row is a fault that a case showed, with its severity, what the design does
about it and the test or run that covers it. A covering test that does not exist
yet is marked *not built*, and its row stays open in the known-issues list of
the README until it runs.

Findings on the plan
--------------------

A row names the run behind its figures. A top-level case result that names
no run comes from ``make tb-cases`` at d42e511. The latest full run of
the cases is at 5eb5806, and ``doc/verification.rst`` gives its results. In
that run every case that fails a check is a known miss in
``tests/known_failures.txt`` (``tb-<case>``). The unit benches named here run
in ``make test``, the top-level cases other than ``smoke`` and
``full_load_short`` in ``make full``, and the protocol models in
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Channels 0 and 31 carry each other's image. An 8-multiplier halfband leaves
       3 to 5 dB between them because H(50 + d) = 1 - H(50 - d) MHz, so two
       carriers are lost at rated load.
     - high
     - Halfband of about 200 taps built from shift-and-add trees beside the
       capture, at least 40 dB image rejection in every channel, tabulated in
       ``doc/frontend.rst``.
     - ``scripts/design_halfband.py --check`` (fails below 40 dB, 47.84 dB
       worst at ad07a14) and the image test of ``test_frontend``, both
       passing at ad07a14. Top-level ``image_single`` requires 40 dB at the
       receiver's channelizer output. It and ``image_pairs`` fail on multi-h
       bit errors (known misses).
   * - 2
     - A PLL in the ADC clock path cannot be qualified on return and may lock
       later than the 10 ms resume limit.
     - high
     - DCO on the PCLKT6_1 pair straight into ECLKSYNCB and CLKDIVF, return
       qualified on the running clock for 1 ms.
     - ``tb_monitor`` in ``tb/unit/top`` passes at ad07a14 (40 checks, worst
       detection 10.14 us, every release within 1.0 to 1.1 ms of the
       return). Top-level ``clock_loss`` and ``clock_loss_long`` check
       detection from ``STATUS`` polls and the
       resume within 10 ms, and both fail (known misses): multi-h bits, and
       in ``clock_loss`` a 0.5 Mb/s SOQPSK-TG channel whose lock flag never
       holds four records between the stops. The first place-and-route run
       of ``doc/pins.rst`` routed the DCO to ECLKSYNCB over the edge-clock
       path, and that run has no record in ``runs/``.
   * - 3
     - A stopped ``dsp_clk`` domain cannot close its partial blocks, so stale
       samples are read without a gap flag.
     - high
     - The reader closes partial blocks at the last Gray frame index with the
       gap flag, and the write side is reseeded from the reader's
       ``reseed_frame`` at the restart (capture and channelizer take
       ``frame_seed`` since f7b49ae).
     - ``tb_buffers`` (stop, reseed, restart pin times) and the scheduler cases
       ``sched_clock_loss_short``, ``sched_clock_loss_long`` and
       ``sched_reset_then_loss`` pass at ad07a14. Top-level ``clock_loss`` and
       ``resets_dsp_loss`` fail on other checks (row 2, multi-h bits) with
       every packet equal to the model on both sides of each stop.
   * - 4
     - Two slots can own one channel's context when a block is closed early
       while the previous block of the channel still runs.
     - high
     - Per-channel busy bit from dispatch to the acknowledgment of the last
       stored word.
     - Ownership model in ``formal/ownership`` (``make model``) and the
       scheduler cases ``sched_back_to_back``, ``sched_clock_loss_busy``
       and ``ownership_busy_until_ack``, which pass at ad07a14.
   * - 5
     - A register write can make the port deaf (``clk125`` reset) or make a
       retry execute twice (``reg_clk`` reset clears the saved response).
     - medium
     - Self-timed resets started after the answer has left; session state and
       saved response outside every register-driven reset.
     - ``tb_resets`` in ``tb/unit/top`` (154 passed at ad07a14). The network
       bench's protocol checks and the five ``make net-review`` cases, all
       passing at ad07a14, and the Murphi model (``make net-murphi``, rows 30
       to 33). Top-level ``resets``, ``resets_dsp``, ``resets_eng``,
       ``resets_clk125``, ``resets_rx`` and ``resets_reg`` write each bit
       through the Ethernet port and access in the first cycle after the
       pulse. At d42e511 every answer passed and each case failed only on
       multi-h bits (known misses), and ``resets`` and ``resets_reg`` fail
       only on their listed channels again at ade7a58.
   * - 6
     - The multi-h slot turn of 8 clocks is shorter than a 10-clock trellis step,
       and the margin was taken from the clock rate.
     - medium
     - Trellis step at most 6 clocks and loop update at most 2, margin restated
       from a cycle count.
     - Assertion in the correlative engine's sample ring that a slot's
       sample never enters before its loop update, run in every case of
       ``make unit-multih-correlative-engine``. The bench's ``throughput``
       case meets 1.3 (``doc/engines.rst``, Throughput, gives the
       figure). At 7d222ad, with
       0.835, ``full_load`` (16 multi-h and 16 SOQPSK-TG channels at
       1.5 Mb/s) had 173 late and 16 dropped multi-h blocks; at 531aca4 it
       and ``full_load_short``, its form in ``make test``, have none. The
       16-state engine that the top ran before 7d222ad met the margin
       (1.310) and had no late block at ad07a14.
   * - 7
     - A packet cannot hold a fractional number of 16-bit words, so fill bits
       break the stream or the stamp is off by up to 15 bits.
     - medium
     - Whole words per packet, the remainder carried to the channel's next
       packet, stamp is the first bit's pin time.
     - Network bench against the packetizer model (``make net-test``), the
       independent Chapter 10 parser ``scripts/check_capture.py``, and
       top-level ``packet_words`` (stamps within 700 ns, fails on multi-h
       bits). Top-level ``stamps`` at 044fe0f has every placed stamp within
       167 ns (worst -161 ns) and fails only on the bits of multi-h channel
       27 (known miss). Read against 167 ns, ``packet_words`` still has
       packets up to 263 ns late (``runs/stamps-01``), which stays open.
   * - 8
     - The bit-exact comparison had no common sample origin, and register changes
       landed at arbitrary samples.
     - medium
     - Sample 0 is the first word after the ``dsp_clk`` reset, settings change
       at block boundaries and each change is logged for the model.
     - Top-level ``register_traffic`` with drifting clocks, whose settings
       changes (``CFG_SHIFT``, ``CFG_EQ``, ``CFG_CHANNEL``) go to the chain
       model. Its packets and channelizer words equal the model's, and it
       fails on multi-h bits (known miss).
   * - 9
     - SRAM reads with an in-phase forwarded clock miss both capture edges on
       grade 7.
     - medium
     - Clock forwarded inverted through ODDRX1F, read data taken on the
       rising edge that row 20 gives.
     - SRAM budget in ``doc/sram.rst``. The setup and hold checks of
       ``tb/models/sram_model.sv`` run in every top-level case and report no
       error in ``sram_load``.
   * - 10
     - The latency table counted one block period twice.
     - low
     - Corrected to about 430 us, 389 us in ``doc/budgets.rst``.
     - ``scripts/check_capture.py`` fails any packet above 1 ms pin to wire.
       Worst figures: 253.9 us in ``full_load`` and 242.3 us in
       ``soqpsk32``. No case runs 32 carriers at 0.5 Mb/s, so the derived
       worst case is not measured.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - After an ADC clock loss the restart index is a block boundary of one
       channel only, so every other channel decodes samples captured before the
       loss.
     - high
     - After every start each channel gets a short first block from the restart
       frame to its own next boundary, with its own length and pin time.
     - ``test_blocks`` (``make model-test``) and the scheduler cases, which
       pass at ad07a14. Top-level ``clock_loss`` has every packet equal to the model
       and fails on other checks (row 2).
   * - 12
     - Bits left over before a clock loss lead the first packet after it and give
       it their time stamp, up to seconds early.
     - medium
     - A gap block pads its last word and is sent at once; the next packet
       starts with the first bit after the gap.
     - Random gap records in the network bench against the packetizer model
       (``make net-test``, check "data: throughput, GAP, NOLOCK and overflow
       flags", 91 checks passed on each of seeds 1 to 4 at ad07a14), and
       the gap packets that ``check_capture.py`` requires in the
       clock-loss cases.
   * - 13
     - A waveform change loads the old waveform's context into the new engine.
     - medium
     - A waveform change invalidates the context; the next block starts from
       the acquisition state.
     - Ownership model; scheduler cases ``sched_settings`` and
       ``sched_waveform_change``, which pass at ad07a14. Top-level ``waveform_change``
       has both sides equal to the model and fails on multi-h bits (known
       miss).
   * - 14
     - A restarted host is locked out of the registers, or receives another
       request's saved answer.
     - medium
     - A sync request starts a new session; a replay needs session, number and
       contents to match.
     - Network bench checks "protocol: host restart with a new session" and
       "protocol: repeat with other contents rejected" (``make net-test``)
       and the Murphi model. Row 32 adds the source address to the match.
   * - 15
     - Decisions flushed at a clock loss are sent again after the clock returns.
     - medium
     - After a gap flush only the loop state is kept; survivors, pending count
       and metrics restart.
     - Gap blocks in ``make soqpsk-test`` (passing at ad07a14) and in the
       directed and stress cases of ``make unit-multih-correlative-engine``
       (passing at 531aca4) against the model. Two gap-flush alignment checks of the
       model's own ``test_multih`` fail (known miss ``model-test_multih``).
   * - 16
     - A ``clk125`` reset alone leaves channels busy for ever, and a
       half-written context would be used.
     - high
     - The scheduler cancels outstanding loads and stores, frees slots and busy
       bits and invalidates those contexts.
     - Ownership model; ``sched_c125_reset`` and ``ownership_cancel_mid_store``;
       SRAM controller bench cases ``clk125_rst_mid_load`` and
       ``clk125_rst_mid_store``, all passing at ad07a14. Top-level
       ``resets_clk125`` fails only on multi-h bits.

Findings from our own runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The whole chip does not route. Every EBR output of the 32 channel
       buffers fed a selection for each of five engine read ports, and
       nextpnr's congestion map put about 70% of all overuse on those nets.
     - high
     - Two copy ports move each block into a sample cache beside its engine
       before the descriptor is issued, so only two 34-bit buses cross the die.
     - Buffer and scheduler benches, which pass at ad07a14. With the
       multi-h engines tied off and ``--timing-allow-fail``, router2
       converged on seed 1 in ``runs/wholechip-05`` (242 iterations) and
       ``runs/wholechip-06`` (60 iterations, netlist of 1fe8300), and four
       of the five clocks still miss their targets there. No run with both
       multi-h engines has been placed, because the design does not fit
       (row 18).
   * - 18
     - The multi-h engine synthesizes to about 27,000 LUT4 and 5,700 carry
       cells, so two of them with the rest need 162% of the device.
     - high
     - The engine was rebuilt with one trellis step per symbol and its
       metrics and decisions in RAM (rows 22 to 29). It is still about
       2.4 times its estimate, and the whole design does not fit.
     - Whole-design synthesis and pack (``make synth pack``, known miss
       ``pack-fit``). At ad07a14 each engine takes about 18,000 LUT
       equivalents, and the whole design packs into 88,233 logic cells,
       105.5% of 83,640 (``doc/budgets.rst``).
   * - 19
     - The dual-clock FIFO could show stale entries, or a pointer mid-jump,
       around a reset of one side, because the reset and the cleared pointer
       crossed by separate synchronizers in no fixed order.
     - medium
     - Each side announces its reset and freezes its pointer before clearing
       it; the decoded Gray count is registered.
     - Reset cases of the SRAM controller bench (``tb_ctx_sram``, which fails
       on a port that is ready while either side is in reset) and the
       ``clk125_rst`` case of the network bench, both passing at ad07a14.
       ``make net-rx-reset`` tests frames that start as the receive reset
       ends and passes at ad07a14 (3 checks), but neither ``make test`` nor
       ``make full`` runs it.
   * - 20
     - SRAM read data taken at the second ``clk125`` edge after the address
       leaves the I/O cells is 4.6 ns early.
     - medium
     - Read data taken at the third edge, counted in the budget.
     - ``doc/sram.rst`` budget; SRAM model checks in the SRAM controller bench
       and every top-level case.
   * - 21
     - The engines leave the fourfold carrier-phase ambiguity of SOQPSK-TG and
       ARTM CPM unresolved, so decoded bits equal the model's but not the
       transmitted ones.
     - high
     - SOQPSK-TG has a per-rail differential code at both ends (19afae9,
       ``doc/waveforms.rst``). ARTM CPM is not coded, and no run here shows
       whether its engine can settle at another phase.
     - The transmitted-bits check of ``check_capture.py`` in every case, whose
       self-test copy "alternate bits" fails. At d42e511 every SOQPSK-TG
       packet found in the transmitted bits is error-free, and at ad07a14
       every SOQPSK-TG channel of ``full_load_short`` passes. ``tb-smoke``
       stays a known miss at ad07a14 for the multi-h channels 5 and 31 and
       for the two decoded errors of SOQPSK-TG channel 0 before its
       acquisition (since the loop words of 8df13d8).

Multi-h engine rebuild
----------------------

The rebuilt multi-h engine (one trellis step per symbol in a shared unit,
metrics and decisions in RAM) was reviewed from its description in
``doc/engines.rst`` at commit d123dbd against the requirements. That engine
and its bench left the design at 7d222ad, when the correlative engine took
its place in the top, so the rows below record its review and the tests
named in them no longer exist. The correlative engine's own rows follow its
plan's review (rows 40 on). The review
read that document while the RTL was being written, so the RTL had already
dealt with some findings and not with others. Each row says which, taking the
RTL at 11a5f2d as the state when the findings came in, and what was done
after. The review found no fault in the deadline and back-to-back closes,
rates 1,000 ppm off, read-during-write, the first-bit time of gap and flush
blocks, or the SRAM traffic (2.36 against 3.15 Gb/s). It counted 24
multipliers and 37 EBR per engine, and the engine now has 37 and 38. The
whole-design synthesis named in row 25 still fits them (142 of 156
multipliers, 191 of 208 EBR).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Two steps of the trellis unit four clocks apart share the next-state
       register (clocks G+7 to G+10 overlap), so a second step in one ring
       turn overwrites the first one's next states before they are rotated
       back. Case: four slots posting step requests in one turn.
     - high
     - Handled at 11a5f2d: the rotation back goes into a second,
       natural-order register, and code 0 loads the next-state register
       without a comparison. The rotation is now in G+7.
     - Bench case ``same-turn`` (four step closes in one ring turn about 50
       times, word for word with the model).
   * - 23
     - The trellis RAM ports are shared by the steps, the loader and the
       finalizer without a priority, so a step's read can be held from R+13
       to R+45 against a deadline of R+14.
     - medium
     - Handled at 11a5f2d: a grant never waited, the finalizer's read took
       the port only outside G and G+1, and a load write waited for a clock
       without a step write. Since 3769895 the RAM has two ports. Port A
       belongs to the steps alone (grants in even clocks, writes in odd
       ones), and the loader's lane writes and the finalizer's row read share
       port B, where the row read waits for a clock without a lane write.
     - Deadline assertion in every bench case, seen to fail with a unit that
       takes a request at most every seven clocks (stress seed 1). Planted
       fault ``port_priority`` (row read without waiting) caught by the
       directed case.
   * - 24
     - RAM inference. By default the trellis RAM becomes 288 DPR16X4 and
       1,152 flip-flops. With ``ram_style = "block"`` alone it takes 32 EBR
       plus 1,154 LUT4 and 2,308 flip-flops of read-during-write logic.
     - medium
     - Handled at 11a5f2d for the trellis RAM (``ram_style = "block"`` and
       ``no_rw_check``). The context banks got ``no_rw_check`` at 3769895.
       ``doc/engines.rst`` gives the reason no word is read and written in
       one clock. Without the attribute yosys now finds no mapping for the
       two-port trellis RAM, and the banks take 84 more flip-flops.
     - Out-of-context synthesis (``tb/unit/multih/timing.sh``): 38 DP16KD and
       no bypass logic. ``flow/synth.sh`` at d8a5ea7 maps both engines'
       trellis RAMs and banks to DP16KD.
   * - 25
     - Device fill. The design without the multi-h engines takes 58% of the
       device, and two engines at 13,000 LUT sites bring it to 89% (95% with
       the gear shift), so each engine must stay near 7,300 to 7,500 LUT
       sites.
     - high
     - Open. The engine is at 18,054 LUT equivalents and 9,468 flip-flops
       out of context at fab1ff6, after the area steps listed in
       ``doc/engines.rst``. Nothing is cut or padded to meet the estimate.
     - Out-of-context runs in ``doc/engines.rst``. ``make synth pack`` on
       ad07a14 with both engines: 80,359 LUT equivalents and, after packing,
       88,233 logic cells (105.5% of 83,640), so the design can't be placed
       (``pack-fit``, ``doc/budgets.rst``).
   * - 26
     - A stale trellis row. A channel started from acquisition reads the
       metrics of the slot's previous user (case A), and an ``eng_rst`` in
       mid-step lets the step write its row after the reset (case B).
     - medium
     - Both handled at 11a5f2d: a start from acquisition wrote a zero row,
       and the reset cleared the unit's requests, step pipeline and hold
       count. No case covered B. The zero row is now written through port B
       in the first clearing clock of the start, so a step that outlived the
       reset would overwrite it.
     - Case A: planted fault ``zero_row`` caught by the directed case. Case
       B: bench case ``reset-step`` (reset 4 and 8 clocks after a step-close
       read, then an acquisition start on that slot). The planted faults
       ``reset_steps`` and ``reset_requests`` passed every other case and
       fail this one.
   * - 27
     - The index-test decision is formed in ring clock 3 but the request is
       posted in clock 0, so the unit must not read it before G+8.
     - low
     - Handled at 11a5f2d: the decision was formed in clock 1 and read in
       G+9. It is now posted with the request in clock 1, and the unit reads
       it in G+9 and G+10.
     - Directed case (an index step on channel 4) and the throughput case
       (two index steps), word for word.
   * - 28
     - The cleared bits of a gap or flush context (word 17 bits 7:3, 16:10, 8
       and 9) are not named in the document.
     - low
     - Fixed: ``doc/engines.rst`` (Gap and flush) names every word and bit
       that is kept or cleared.
     - Gap and flush blocks in the directed and stress cases against the
       model.
   * - 29
     - The throughput margin of 1.32 was arithmetic, not a cycle count.
     - low
     - The bench counted it at 684586a. ``doc/engines.rst`` now gives that
       count over 64 blocks on eight seeds, and the bench fails below a
       margin of 1.3.
     - ``throughput`` case with ``--min-margin 1.3``; planted fault
       ``margin`` (a limit of 1.6) fails it.

Register protocol with receiver-issued sessions
-----------------------------------------------

The change has the receiver issue the session identifier in its SYNC answer,
and every READ and WRITE must carry it (``doc/packets.rst``, sessions and
stale SYNC). We reviewed it from that page, the register-port outcomes in
``doc/interface.rst``, the Murphi model and ``rtl/net/reg_protocol.sv`` at
commit ab3fe19, and worked each case below through the network bench. A case
runs as ``make net-review-NAME`` and all of them run in ``make net-review``,
which ``unit-net`` calls. The four that fail are known misses.

We found these sound in ``net-review-sound``, which fails with the session on
``clk125_rst`` and with the READ's saved data taken from the request: a SYNC
sent again after its answer was lost gets the same identifier, a READ or a
write that ended with status 1 or 2 is repeated from the saved answer without a
second bus access, frames with a bad FCS or IPv4 header checksum are dropped,
and a WRITE whose frame starts at any clock from 800 ns before to 200 ns after
the end of ``clk125_rst`` runs exactly once, counting its retry. The Murphi
model ran again at ab3fe19 without an error (4,239,871 states in 284 s,
``MURPHI_THREADS=3 make net-murphi``) and caught its six planted faults, and
synthesis of ``reg_protocol`` alone (``synth_ecp5``) keeps the identifier
counter's initial value of 1 in the REGSET of its flip-flops.

The model's host gives up at any rejection and never sends an operation
again, the model issues only identifiers that nothing refers to, and it has
no addresses or checksums, so rows 30 to 33 all lie outside it. A repeat
after ``reg_rst`` needs the register-bus master, which sits outside
``net_top``, so it was not run here. We did not run a bridge timeout
(status 2) after the target had already taken a write either.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A rejection names E, not the request's number. WRITE 101 and 102 to
       one register run, then a late copy of WRITE 101 arrives just ahead of
       WRITE 103. The copy is rejected with number 103 and WRITE 103 runs. The
       host reads the rejection as the answer to WRITE 103, opens a new
       session as ``doc/packets.rst`` tells it to and sends the write again,
       so it runs twice.
     - medium
     - Fixed in 9de86bd. A rejection carries the request's own number and
       gives E in data bits 15:0, and ``doc/packets.rst`` has the host match
       every answer on session, number, opcode and address. The nine
       rejection checks of the main bench and ``scripts/check_capture.py``
       follow the new rule. The Murphi model's host now sends a rejected
       write again in a new session (151a4dd), and the old rule, planted as
       fault 7, gives a double execution. With three host sessions the model
       still finds one: a retried write whose first copy ran before a stale
       SYNC took the session is rejected and sent again. This is open, and
       ``doc/packets.rst`` has the host check a write that acts before it
       resends it.
     - ``net-review-reject-number``, the main bench, planted faults
       ``reject_expected`` and ``reject_data``, model fault 7, the
       ``check_capture.py`` self-test copy "rejection number"
   * - 31
     - The UDP checksum of a request is never checked. A WRITE of 1 whose data
       bit 1 flips after the host computed the checksum, passed on with a
       fresh FCS as a store-and-forward switch would, runs and writes 3. RFC
       1122 (section 4.1.3.4) requires such a datagram to be dropped.
     - low
     - Fixed in 9de86bd. ``net_rx`` sums the pseudo-header and the 24 UDP
       bytes in 21 bits and folds twice with the end-around carry. A request
       of the right length whose checksum is nonzero and does not add up is
       dropped and counted in ``RX_DROPPED``. A zero checksum is taken as
       none, and a request of another length still goes on to be counted as
       malformed.
     - ``net-review-udp-checksum``, planted faults ``udp_unchecked`` and
       ``udp_pseudo_length``
   * - 32
     - Identifiers are reused and a request is matched on identifier and
       number alone. Host A opens session 1 and runs WRITE 101. After a
       reconfiguration host B opens the first session at number 101 and is
       issued 1 again. Host A, which never saw the reconfiguration, sends
       WRITE 102, and it runs in the session of host B, whose own WRITE 102 is
       then rejected. The same happens after host B has opened 65,535
       sessions since host A did. No datagram is late in either case.
     - low
     - Fixed in 9de86bd. The session holds the IPv4 address and UDP port of
       the SYNC that opened it, and rules 1, 3 and 4 compare them, so a
       stale host's request is rejected and never gets another host's saved
       answer. A request from the session's own address and port delayed
       across a wrap or a reconfiguration would still match. The Murphi model
       has no addresses.
     - ``net-review-identifiers`` (about 40 s for the 65,535 SYNCs),
       planted fault ``session_peer``
   * - 33
     - The saved answer is out of reach after a ``RESET`` write of bit 2 when
       the host has moved ``IP_ADDR``. With ``IP_ADDR`` at 192.168.10.7 the
       write runs and its answer is lost. ``clk125_rst`` puts ``IP_ADDR`` back
       to 192.168.10.2, so the retry to .7 gets no answer, while the same
       retry to .2 gets the saved one.
     - low
     - Fixed in the documents. The reset table of ``doc/interface.rst`` has
       ``clk125_rst`` return every ``clk125`` setting to its default, and the
       host must set up the data destination again after it anyway, so the
       settings stay on ``clk125_rst``. ``doc/interface.rst`` and
       ``doc/packets.rst`` now tell the host to send its retry to the default
       MAC, IP address and port after a ``RESET`` write of bit 2. The case
       judges that rule: the retry to the moved address gets no answer, the
       retry to 192.168.10.2 gets the saved answer and the write runs once.
     - ``net-review-reset-address``

Restart hold and flush-block settings
-------------------------------------

The change holds ``dsp_rst`` after a stop until every block of the stopped
stream has been dispatched and copied, for at most 16,383 ``eng_clk`` clocks
(218 us), and gives a flush block the rate and loop of the channel's last
dispatched block. We reviewed it from ``doc/scheduler.rst`` (Restart hold,
Waveform change), ``doc/clocks.rst`` (Domain resets, ADC clock loss,
crossings), the reset and counter rows of ``doc/interface.rst``, the records
``runs/restart-hold-01`` and ``runs/flush-settings-01``, and the RTL of
``block_scheduler``, ``frame_reader``, ``chan_buffers`` and ``reset_ctrl`` at
dfa69ca. Each case below runs on the scheduler bench as
``make sched-review-NAME``, and ``make sched-review`` runs them all from
``unit-scheduler``. The figures come from b9e5999 and 6340746, whose RTL is
that of dfa69ca. No top-level case was run for this review.

We found these cases sound on the bench. At full load (16 multi-h and 16
SOQPSK-TG channels) with every bench block held 20 to 36 us, about as long as
the real engines take, no block was lost or late at a register reset. In 18
runs by hand with the stop at different frames ``dsp_rst`` lasted 30.2 to
49.6 us, far inside the limit. ``hold_full_load`` keeps two such resets, the
first with a ``clk125`` reset that falls inside the hold (longest ``dsp_rst``
48.8 us). In ``hold_flush_table`` all three flush blocks carry the rate and
loop of the block before them, after ``eng_rst`` and after the channel was
disabled and enabled again, because a channel counts as live only after a
dispatch since ``eng_rst``, and that dispatch writes the table. A loss during
a register reset is ``sched_reset_then_loss``, which passes. The bench stands
in for the reset controller (``dsp_rst`` falls 0.16 us after the hold), so
the controller's own part of the hold is covered only by ``tb_resets``.

We worked four more cases by reading only and found them sound. A second
``RESET`` write during a hold reloads the 64-clock pulse while the reader is
already stopped, so the later of the two ends the reset. ``eng_rst`` during a
hold clears the hold and lets the write side restart, which loses nothing,
since it also disables every channel. At a PLL lock loss every domain is held
by the lock check and then by the ADC monitor for at least 1 ms, and
``eng_rst`` clears the hold while the PLL locks again, so the hold's
``sync_bit`` plays no part in the release. Register accesses to the
``dsp_clk`` windows during a long hold answer status 2 after 64 ``reg_clk``
clocks, and settings writes go to the shadow and are replayed before the
release. The 218 us limit is well below the 1 ms qualification of a
returning ADC clock, so a hold never delays the resume.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - A stop just after the reader joins the stream behind ``eng_rst``. The
       reader joins at frame 204 and starts every channel's first block at
       208, the next multiple of 8. A register ``dsp_clk`` reset before 208
       leaves a negative span from each block's start to the stop, which the
       scheduler takes for owed frames, so the hold runs to its limit
       (``dsp_rst`` 218.7 us) and ``DROPPED_TOTAL`` counts 32 lost blocks that
       never held a frame. After an ADC clock loss at the same point the
       restart continues from 208, but each channel's first block keeps the
       joined stream's start number in its settings record, so the block
       model never applies the settings written after the loss.
     - low
     - Fixed in 792d71e. A block whose start lies beyond the stop count
       counts as empty at the stop, so the channel starts afresh in the next
       stream.
     - ``hold_join_stop``, passes at 792d71e (``dsp_rst`` 2.56 us, no
       mismatch with the block model)
   * - 35
     - A gap block dispatched after the hold has given up. Channel 0's block
       from 768 to 1024 is slowed so that its store is acknowledged just as
       the hold gives up, and a register reset at frame 1044 leaves its gap
       block at buffer addresses 0 to 19. The scheduler dispatches blocks of
       the stopped stream until the reader restarts, so the gap block is
       copied while the new stream writes frames 0 onward to those addresses,
       and part of it is replaced.
     - low
     - Fixed in 792d71e. After the hold has given up with a zero seed, no
       block of the stopped stream is dispatched, so such blocks are lost at
       the restart as ``doc/scheduler.rst`` says.
     - ``hold_give_up_copy``, passes at 792d71e (none overwritten, 10 gap
       blocks lost at the restart)
   * - 36
     - ``DROPPED_TOTAL`` counts one block per channel at a restart from frame
       0. With the multi-h engines tied off, each of 8 multi-h channels
       still owes two full blocks and its gap block at a register reset, and
       all 24 are lost when the hold gives up, but the counter rises by 8.
     - low
     - Fixed in 792d71e. The restart adds every block from the channel's
       start to the stop, as the ``DROPPED_TOTAL`` row of
       ``doc/interface.rst`` says.
     - ``hold_lost_count``, passes at 792d71e (24 to 48)
   * - 37
     - A second register ``dsp_clk`` reset 0.4 to 0.6 us after the first one
       ends. The stream has restarted from frame 0, but the scanner's first
       pass has started only some channels in it (12 of 32 in one try). The
       others keep their block state from the older stream, so at the stop
       they get no gap block for their frames of the new stream, nothing
       counts those frames as lost, and the hold does not wait for them.
       Their next first block loads the older gap block's context, where the
       block model starts from acquisition.
     - low
     - Fixed in 792d71e. At a stop, a channel whose block state is older
       than the stopped stream is started at that stream's restart frame, so
       it gets its gap block like the others.
     - ``hold_second_reset``, passes at 792d71e (every gap block compared
       with the block model, none lost)

Reset-safe pulse crossings and the receive-overflow count
---------------------------------------------------------

This change takes the resets off ``sync_pulse``, drops deferred ``RESET``
requests while the PLL lock is not qualified, removes the packetizer's filter
of zero or repeated ``pps_rtc`` and counts the closing entries that a full
receive FIFO refuses. We worked the cases below from the RTL and the
documents, cycle by cycle, and each row now has a test of its own.

We found these cases sound by reading. Each of the three ``sync_pulse``
users (the six request bits, the answer crossing and the 1PPS pulse) meets
at most one pulse per frame time, so no two toggles fall inside one
destination sample. A request or answer in flight at a lock loss reaches
the oscillator while ``system_ok`` is low, so it is dropped, or it starts a
64-clock pulse that ends inside the lock check. ``reg_rst`` leaves
``rtc_pps`` alone and makes no 1PPS pulse. At ``rx_rst`` and ``clk125_rst``
the refused count clears as the interface page says, and the network review
case ``overflow-rx-reset`` passes for ``rx_rst`` with 300 refused frames
pending.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 38
     - The 1PPS input is high when ``por_rst_reg`` is released, at power-up
       or after a lock loss. ``u_pps_sync`` in ``rtc_pps`` clears to 0 and
       ``pps_last`` follows it in the first clock, so the synchronizer's
       rise two clocks later reads as an edge. ``pps_pulse`` fires with
       ``pps_rtc`` 0 (the RTC moves first on the fifth clock), ``PPS_COUNT``
       reads 1 and ``TIME_NEXT`` advances. The removed zero filter dropped
       this pulse, and now the packetizer builds a time packet for an edge
       that never came.
     - low
     - Fixed in 0dcff7a. The synchronizer of the 1PPS input clears to 1 like
       ``pps_last``, so a level already high at the release is not an edge
       and the first edge counted is the next rise. No other register on
       ``por_rst_reg`` changed, and the ``sync_pulse`` crossings take no
       reset, so they see one pulse fewer and nothing else.
     - ``tb_pps_release`` in ``tb/unit/top``, power-up and lock loss with
       the input high (46 passed at d719900, six failed before the fix)
   * - 39
     - Back-to-back short frames keep the receive FIFO full for more than
       4,095 refused frames (about 2.8 ms at line rate, or longer for a
       flood that the receiver drains only slightly slower than it
       arrives). ``refused`` in ``mac_rx`` wraps to 0 and 4,096 lost frames
       never reach ``RX_OVERFLOW``, where ``doc/packets.rst`` says every
       lost frame is counted once.
     - low
     - Fixed in 04d2e56. The count stops at 4,095, so only frames refused
       while 4,095 wait go uncounted, and ``doc/interface.rst`` and
       ``doc/packets.rst`` give that limit. Refused frames still waiting at
       ``rx_rst`` are lost uncounted with the frames in the FIFO, which is
       the ``rx_rst`` outcome that the interface page gives.
     - ``net-review-overflow-limit`` (4,097 counted for 4,202 lost frames at
       d719900, 106 before the fix), ``net-review-overflow-rx-reset``,
       planted faults ``refused_wrap`` and ``refused_kept``

Correlative multi-h engine plan
-------------------------------

The plan replaces the multi-h engine's detector with the 64-state
correlative trellis of ``MultihCorrelativeDemodulator``. We reviewed
``doc/multih_correlative.rst`` and the model class at c9b625b, with the
ports, block rules and budgets of ``doc/formats.rst``, ``doc/engines.rst``
and ``doc/budgets.rst``, and worked each case below clock by clock from the
plan's own tables. We also ran the plan's count
(``scripts/multih_correlative_count.py`` at c9b625b, seeds 1 to 8) and a
local copy of it that tallies grant delays and the trellis unit's grant
slots, which is not committed. No RTL exists yet, so every row is open and
has no test.

We found these sound: the correlator width (at most about 46,300 per sample,
so under 700,000 over the longest 0.5 Mb/s symbol against 2^23), the metric
spreads (3 x 2,879 = 8,637 in the main trellis, whose states all connect in
three steps, and 2 x 8,192 = 16,384 in the differential one, both under
2^15), the context of 128 words with its unchanged SRAM traffic of
2.36 Gb/s, 24 EBR and 44 multipliers per engine (163 of 208 EBR and exactly
156 of 156 multipliers on the device), the size table's 11,500 LUT
equivalents against the 12,101 the plan derives, the first-bit rule with
K = 1, the step deadline at the model's loop codes, and the margin, which
falls only to 1.408 to 1.414 in acquisition when the count requires the
step results by clock 0 of the close sample, as the ring table does, instead
of clock 2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 40
     - Four slots close a symbol in one ring turn, slot s at R0 + 2s. With
       one grant every eight clocks in request order, slot 3 is granted at
       R0 + 25, which is its own R + 19. Its step reads chunks 0 and 1 of
       both snapshot halves at R + 19 and R + 20, but the slot's next
       sample has already written chunks 0 and 1 of its new open half,
       which is this step's base, at R + 14 and R + 15. The differences of
       patterns 0 to 3 are then one sample's products. In the count, 68 of
       31,340 tracking closes and 708 of 31,337 acquisition closes at
       1.5 Mb/s were granted after R + 13, and 40 of 10,441 at 0.5 Mb/s.
     - high
     - Plan changed, not built: the slot's next sample is held until its step
       has read chunk 1 (the ring and the engine hold it; the unit as built
       reads chunk 1 two clocks after the grant).
     - none yet (engine bench)
   * - 41
     - Slots 0 and 1 close in one ring turn. In ring clock 2 slot 0 writes
       snapshot chunk 4 (its clock 2), slot 1 writes chunk 2 (its clock 0)
       and slot 2 writes its every-sample chunk 0 (its clock 6). That is
       three 96-bit writes into two sets, and a set of 512 x 36 EBR has one
       write port, because the ECP5 offers 36-bit words only in
       pseudo-dual-port mode. A single close already meets another slot's
       chunk 0 or 1 in each of its clocks 0 to 5, which collides whenever
       both open halves lie in one set, and a start's base snapshot needs
       the same port.
     - high
     - Built otherwise (0c5ff06). The ring writes a close's whole snapshot
       from one stage, in clocks 6 and 7 of the sample before the close, into
       four EBR banks by chunk position (12 EBR), so each bank has one writer
       and no chunk is written at every sample. A start's base stays in block
       control's base memory and is added to the block's first close. The
       engine takes 40 of its 46 EBR (doc/multih_correlative.rst, Memories).
     - make unit-multih-correlative-ring, the engine bench word for word
       against the LUT-RAM store (runs/multih-correlative-engine-03), and
       the ring's simulation assertion that no store word is read in the
       clock it is written
   * - 42
     - A slot's last step ends at T. The slot is free at T + 20, and by
       T + 85 its next start has written the new channel's words 38, 42, 43
       and 108 to 125 into the slot's state RAM and its base snapshot into
       the slot's correlator halves. The shared finalizer sends the old
       block's header 36 clocks after its start and then the store words in
       order, so the old store reaches word 108 at about T + 150 even with
       no other slot waiting. The old channel's context then carries the
       new channel's amplitude, held quadratures, timing search and scaled
       correlations, and accumulators taken against the new base. The plan
       keeps one copy of these words per slot.
     - high
     - Plan changed, not built: two copies per slot of the close state, last-
       close correlations, correlator halves and final metric region, by
       alternate blocks. The metric RAM and the last-close RAM of the unit as
       built have four regions per slot, so the copies fit; the region choice
       by block and the finalizer queue in the count are not built.
     - none yet (engine bench)
   * - 43
     - Chunks 0 and 1 are written in clocks 6 and 7 of the sample before a
       close, but the ring updates the accumulators of references k = 0 to 3
       in clock 6 and those of k = 4 to 7 in clock 7. Chunk 0 holds patterns
       0 and 1, which the model fills from references 7 and 3, and chunk 1
       holds patterns 2 and 3, from references 0 and 4. Each chunk has one
       pattern that is final only after clock 7, so the chunk written in
       clock 6 lacks one sample's product at every close.
     - medium
     - Open. Write patterns 1 and 2 (both from k = 0 to 3) in clock 6 and
       patterns 0 and 3 (both from k = 4 to 7) in clock 7, and let the unit
       read the chunks in that order. Both pairs still share their
       from-states in the differential step.
     - none yet
   * - 44
     - One slot acquires while another tracks. A differential step granted
       at G uses the 16 projection multipliers for its branches in G + 4 to
       G + 11, and a main step granted at G + 8 needs them for its constant
       products from G + 10. In the other order, a main step granted at G
       reads every metric sub-bank in G + 10 to G + 17 and writes every
       sub-bank in G + 13 to G + 20, while a differential step granted at
       G + 8 runs its add-compare-select in the same sub-banks in G + 13 to
       G + 20. Either way one of the steps takes wrong branches or metrics.
     - high
     - Fixed in the trellis unit: a main step is granted no sooner than 12
       clocks after a differential one (the two kinds use the 16 multipliers
       four clocks apart since ce0e70c registered the
       differential operands), and the differential step keeps the main
       step's metric RAM schedule (reads G+10 to G+17, writes G+15 to G+22),
       so the kinds never meet on a port. The count does not yet include the
       lost grant slots.
     - tb_trellis --acquire (make unit-multih-correlative-trellis): one slot's
       differential steps interleave with other slots' main and scaling-only
       steps, every result and word compared with the model; a gap of 11
       planted at ce0e70c fails it
   * - 45
     - The metric RAM and the state RAM are 512 x 36 EBR, so each has one
       read and one write port. A main step uses the read port of every
       metric sub-bank in G + 10 to G + 17 and the write port in G + 13 to
       G + 20, so steps granted eight clocks apart keep both ports busy in
       every clock. In the count at 1.5 Mb/s the unit is granted in 91% of
       its eight-clock slots, in runs of up to 24 grants back to back when
       tracking and 58 when acquiring. A start writing 64 metric words at
       two a clock, a store reading them and a flush reading the best
       survivor then find no port for up to 464 clocks. The state RAM is
       short in the same way between the unit's reads (G to G + 7), its
       result writes (G + 14 to G + 22), the loader, the store and the
       ring's capture at the block end.
     - medium
     - Fixed. A transfer request takes a grant like a step and moves a slot's
       metric words eight a clock in the step's RAM clocks (stores read from
       G+10, loads write from G+15) and its last-close correlations a pair a
       clock in the step's last-close clocks, so a start and a block end each
       take one grant while other slots' steps go on (doc/multih_correlative.rst,
       Context transfer). In the count the two transfers of a block leave a
       margin of 1.321 to 1.327 in acquisition (441bdc5). The engine's start,
       store and flush use them (29ee9fb, row 56), so the unit is never
       stopped.
     - tb_trellis (make unit-multih-correlative-trellis at 9b5ea80): every 13
       steps of a slot a store, a scrambled load, a store and a load back,
       among other slots' steps, all compared (1,692 transfers a lock seed,
       5,520 from acquisition); a dropped reload fails it. tb_engine (make
       unit-multih-correlative-engine at 4949409): every start and block end
       through transfers, all cases equal to the class (row 56)
   * - 46
     - A main step lasts from G to G + 22, so steps granted at G, G + 8 and
       G + 16 are in flight together from G + 16 to G + 22, and the count
       reaches three in flight at both rates. The plan keeps two. Step A's
       sums read the projection registers in every clock from G + 11 to
       G + 18, while step B writes its own projections there from G + 11.
       The four best-state patterns that A captures in G + 3 to G + 10 are
       read for its decision, amplitude and held quadratures up to G + 22,
       while step C captures its own from G + 19.
     - medium
     - Fixed in the trellis unit: one projection set, loaded at once in
       G + 10 from a chunk delay, so step B loads in G + 18 after A's last
       read (since ef7784d, two sets before), and the captured decision
       values, held quadratures, pattern sizes and step fields kept by a
       2-bit step tag (four steps); the size figures are measured
       (doc/multih_correlative.rst, Size).
     - tb_trellis: closes posted 0 to 23 clocks after the slot's last result,
       so three steps are in flight, with every result, amplitude and held
       value compared
   * - 47
     - The previous block's timing NCO wrapped on its last sample, which
       happens in about one block in four at 1.5 Mb/s, so the loaded
       context has its event bit set and the block's first sample closes a
       symbol on the loaded accumulators. The plan writes chunks 0 and 1 of
       a close in clocks 6 and 7 of the sample before it, which this block
       never ran, and the start writes only the base snapshot. The step then
       reads chunks 0 and 1 that an earlier block of the slot left in the
       open half.
     - medium
     - Plan changed, not built: the start also writes chunks 0 and 1 of the
       open half from the ring's present accumulators.
     - none yet (ring and engine benches)
   * - 48
     - A tracking channel loses lock in a sample after its block's last
       close. The model clears ``held_valid``, the main metrics and
       survivors, the timing search and the walk in that sample and stores
       the acquisition layout (bit 31 of word 108 clear, words 44 to 107
       zero). The plan posts the lock-loss clear with the next step, which
       falls in the next block, so the block's store sends ``held_valid``
       set and whatever the RAM holds in words 44 to 107.
     - low
     - Plan changed, not built: the block end applies a pending lock-loss clear
       to the stored words (held valid, words 44 to 107).
     - none yet (engine bench)
   * - 49
     - An acquiring channel past ``search_start`` has 11 symbols pending.
       The model releases bits 17:16 of the best differential survivor
       (shift 2 x 11 - 6), where a tracking channel releases bits 19:18 of
       the best main survivor. The plan's step results carry the two newest
       and the two oldest survivor bits, so the differential trellis releases
       the wrong symbol at every close.
     - low
     - Fixed in the trellis unit: a differential step's results carry survivor
       bits 17:16 and 1:0. The class took bits 17:16 from the survivor that
       the close's own step leaves at the last step's best state, which the
       close cannot know when it begins, so at cd74373 the engine released
       each differential decision one symbol older. Fixed in the class
       (de358f0): it releases from the last completed step's survivor, as
       the engine does (doc/multih_correlative.rst, Model rules).
     - tb_trellis --acquire: survivor bits of every differential result against
       the model; tb_engine --case search and --case acquire, every decided
       bit (make unit-multih-correlative-engine)
   * - 50
     - The ring table forms both halves of the cross times r^2 in clock 5,
       but the multiplier table gives them one multiplier, and the two
       engines' 88 multipliers with the 68 of the rest already fill the
       device's 156.
     - low
     - Open. Form the first half in clock 4, where the cross of clock 3 is
       ready and the multiplier is free.
     - none yet
   * - 51
     - The carrier table is read in clock 0 and its output goes straight
       into the derotation multipliers in clock 1. That puts the EBR's
       clock-to-output (about 5 ns) and the multiplier's input setup
       (3.06 ns) in one 10 ns clock at the 100 MHz target, and the same path
       from the SOQPSK engine's tap EBR reached only 97.0 MHz on one seed
       (``doc/engines.rst``). Both present engines register the table output
       first.
     - low
     - Open. Read the table in clock 7 with the next phase, which the
       carrier NCO forms in clock 6, and register it into clock 0 as the
       SOQPSK engine does.
     - none yet
   * - 52
     - The trellis unit, built to the plan with both step kinds and the close
       state (commit 05a937a), synthesizes to about 17,300 LUT equivalents
       alone, against the 12,101 that the whole engine may take and about 5,800
       that the plan's size table gave its parts. The 16 branches read each
       clock out of 128 stored projections in two sets (about 15 LUT4 per bit
       without wide LUTs), the 64-state best-state tree (about 1,700) and the
       differential and scaling paths make up most of it. Two engines of about
       20,000 with the rest of the design need about 111% of the device's logic
       cells. Found by synthesis of the built unit, not by the review.
     - high
     - Open. The unit was rebuilt in a smaller organization (one projection
       set with an 8-way branch choice, a running best per group of eight
       states shared by both kinds) and is 13,215 LUT equivalents at
       21551e0, 104.8 to 110.0 MHz on seeds 1 to 3, against a budget of
       6,000 for the unit. Part-by-part synthesis puts the core of the
       class's arithmetic at one step per eight clocks at about 12,200, so
       the budget needs a change of the detector's arithmetic (a
       reduced-state main trellis, power-of-two differential scaling or
       narrower normalized correlations), whose loss only the model can
       measure (doc/multih_correlative.rst, Trellis unit, Sizes).
     - make multih-trellis-timing (figures in doc/multih_correlative.rst,
       runs/multih-trellis-02)
   * - 53
     - A locked slot's close n fails the quality test for the 64 times the
       scale-th time in a row while its carrier is present. The class then
       drops the lock in that close, so its phase and frequency steps take
       the wide loop (lock count 1) and the sample's frequency loop runs at
       the fast code. Whether the carrier is present after close n needs the
       size of close n's decided pattern, which the trellis unit gives about
       30 clocks after the close, and the quality test needs the envelope of
       close n's own derotated sample, which settles in the slot's next
       turn. The ring takes the phase step in clock 5 and the lock state in
       clock 6. Found while building the close module, not by the review.
     - medium
     - Fixed in the class and the close module (7bd033a, 7323b4d). The
       class drops the lock at the start of the slot's next close, which
       runs as the acquisition's first (model rule 5). By that close's clock
       0 the verdict of close n is in and its vote is written or due in
       clock 1. The close module reads a limit flag written with the vote,
       or, while the vote is owed, the two flags for a vote against and for
       a carrier kept a clock ahead, and the engine holds the close sample
       when those differ. The restart posts a scaling-only step, the ring is
       unchanged, and two simulation assertions check the order. The model
       test gives 128 of 143 checks (126 before), the lock checks the same
       counts but for 11 of 160 clean 0.5 Mb/s arrival bursts late (9
       before) (``runs/multih-correlative-restart-01``).
     - ``tb_engine --case arrival --seed 4``, ``--case acquire-slow`` and
       ``--case restart --seed 3`` (make unit-multih-correlative-engine at
       7323b4d), every record and context word equal to the class, with a
       close module without the restart, one that ignores an owed vote and
       one without quality verdicts seen to fail
   * - 54
     - The schedule count with transfer grants
       (``scripts/multih_correlative_count.py`` at 441bdc5) posts a close's
       step in clock 0 of the close sample and lets the slot's next close
       enter when the step's results arrive as late as its clock 2. The close
       of the plan's block control takes the results in clock 0 and posts the
       step in clock 2. A close entering at c then has its first read at
       c + 4 at the soonest and its results at c + 32, which is clock 0 of a
       close four samples later, so any wait for a grant holds that close,
       where the count allows four clocks of wait. With the close's own
       timing the count gives 1.290 to 1.300 tracking and 1.276 to 1.285 in
       acquisition on seeds 1 to 8 (``runs/multih-trellis-count-01``),
       against the limit of 1.3.
     - medium
     - Fixed in the close module and block control (5dc9ba4). The close
       posts its step in clock 0 from the ring's lock count and the schedule,
       and takes the last step's results in clock 0, from the unit's new
       ending outputs when that step ends in clock 1, so a close is held
       only while its slot's step does not end by clock 1. Steps posted in
       clock 0 end in odd clocks, so the count gives the same for results up
       to clock 1 as up to clock 2 (1.364 to 1.374 tracking). The unit keeps
       its latency. A grant in the request's own clock was tried (latency 27)
       and taken out, because the engine bench then differed in blocks
       started from a loaded context, and the unit's pipeline has no further
       clock that 100 MHz allows to take out.
     - ``tb_engine --case throughput`` (make unit-multih-correlative-engine
       at 5dc9ba4): margin 1.345, 1.342 and 1.339 at seeds 1 to 3 with 740,
       755 and 757 held close samples (1.180 and 3,319 at seed 1 before),
       every record and context word equal to the class;
       ``scripts/multih_correlative_count.py``: the rows with the close as
       first built are checked and fail
   * - 55
     - The unit grants no main or scaling-only step for 12 clocks after a
       differential grant (11 in the plan), and its grant in slot order does
       not pass a step that must wait. The count leaves this gap out, and in
       its acquisition row every channel acquires, so no main step ever
       follows a differential one. With six of eight channels acquiring
       beside two tracking ones and the gap counted, the count with transfer
       grants gives 1.279 to 1.308 on seeds 1 to 8 (seven seeds below 1.3),
       and with two acquiring 1.295 to 1.321. With row 54's timing as well,
       the first case gives 1.253 to 1.267.
     - medium
     - Fixed in the trellis unit: the grant takes the first slot after the
       last granted one whose request may go, so a main or scaling-only step
       in its twelve clocks lets a differential step or a transfer of
       another slot pass (b2610d7). With six of eight channels acquiring and
       the gap counted the count gives 1.298 to 1.314 (1.279 to 1.308
       without the passing), so one seed of eight stays below 1.3, and with
       row 54's close timing 1.256 to 1.270. In the unit's bench from
       acquisition the longest wait from a request to its results grew from
       59 to 68 clocks.
     - The count's mixed rows (checked, failing, 77ec340); tb_trellis --acquire, in
       which a grant twelve clocks after a differential one is exercised and
       eleven fails; ``tb_engine --case throughput`` with channels acquiring
       beside tracking ones, not yet
   * - 56
     - A start's load transfer granted at G asks in G + 13 + t for local
       address t of all eight sub-banks, which are context words 44 + t,
       52 + t and so on up to 100 + t, and a block end's store gives eight
       words a clock in G + 12 + t. Nothing on the engine's side can give or
       take eight words a clock. The shadow banks are two EBR of even and odd
       words, and the eight words of one clock all have the parity of t, so
       they lie in one EBR that reads one word a clock. The store buffer
       (1,024 x 36) takes one word a clock in each of its two EBR. The
       memory table's 44 EBR also leaves out that store buffer, so the
       engine is at 46 of 46 before anything is widened, and eight lanes on
       both sides take 58. The unit's bench drives and takes the transfer
       words itself, so it cannot show this.
     - high
     - Fixed in the engine (29ee9fb). The unit's transfer ports stay at eight
       words a clock, which the count needs. The engine holds one context a
       side in distributed RAM: the loader reads a slot's context ahead from
       the shadow bank into eight lanes of 8 x 36 in the sub-banks' order,
       and a block end's store transfer fills eight more, which go into the
       store buffer one word a clock after the slot is free. Block control
       grew from 3,466 to 4,366 LUT equivalents (185 TRELLIS_DPR16X4 more),
       the whole engine from 24,088 to 24,807 (4949409), with 40 EBR and 44
       multipliers as before (doc/multih_correlative.rst, Size). A transfer
       spread over four grants at two words a clock was no way out, because
       the count then gives 1.273 to 1.288 tracking. The best state of a
       start still comes from the loader's own tree.
     - tb_engine (make unit-multih-correlative-engine at 4949409): directed,
       stress 1 to 5, search, throughput and the swap case, in which 58
       starts load a context other than the slot's last one and 18 blocks
       without a close store another channel's words back, equal to the
       class; a flipped main or differential word in such a load fails it.
       Engine synthesis at 4949409: 40 EBR
   * - 57
     - A slot's step result comes in clock R and the unit's busy bit clears
       in R + 1. If the slot's next turn starts in R + 1 with a close sample,
       that close reads the carrier flag in its clock 0, before the vote of
       the slot's last close is written (R + 3 in the close module at
       f6c52ce). The class votes inside each close, so close n + 1 always
       steers with close n's vote. Found while moving the vote onto shared
       multipliers, not by the review.
     - medium
     - Fixed in the close module (5dc9ba4) without a hold. Each slot divides
       its close's power by the rate into a size threshold while the step
       runs (ready in clock 18, results from clock 29), so the vote is a
       compare in the clock before the result, on the unit's ending size,
       and is written in the result's clock. A close may enter a clock before
       its slot's last result and reads the presence in its clock 2, so
       close n + 1 steers with close n's vote. The hold that came first
       (fcaf64e, 6335bb9) held 1,880 of the 3,319 held close samples of the
       throughput case (3094840, runs/multih-correlative-engine-05).
     - make unit-multih-correlative-engine at 5dc9ba4: every case equal to
       the class; simulation assertions fail if a vote comes before its
       threshold or a close reaches clock 2 before its last close's vote,
       and the run script sees the second fail on a close module that
       writes the vote a clock late
   * - 58
     - A locked slot on the reduced-state unit closes with index parity 0,
       phase class 0 and last best state 3, whose a(n-1) is code 2 and
       a(n-2) code 1. The class puts that state at phase
       2 x 3 + 1 - increment(1, 2) = 2, because a 16-state phase has the
       class exclusive-or the other index, and its entry phase is 6, which
       confirms the branch that the unit held at phase 6 at the last close.
       The close module is unchanged and takes {best[3:0], class} = 6 and
       entry phase 10. The two phases differ by increment(1 - parity, a(n-1)) plus at most
       one, which is never zero modulo 32, so the close confirms no held
       branch where the class confirms one. The phase loop then gets no
       error and the miss share climbs to 256, so the quality flag falls.
       The plan says a close reads the results as from the 64-state unit,
       and its own formula
       2 B + (1 - class) - increment(1 - parity, a(n-1)) is wrong at parity
       1 (for B = 0 and a(n-1) = 0 it gives 13 where the class gives 12, a
       direction of the other class that the projection set does not
       hold). The unit as built forms the class's phase.
     - high
     - Open in the close module. The unit now gives the best state's phase
       with its results (``result_phase``, checked by its bench), and the
       plan's formula reads
       2 B + (class xor (1 - parity)) - increment(1 - parity, a(n-1)). The
       close module does not take ``result_phase`` yet.
     - Close module against the class's 16-state option, comparing every
       close's confirmation; ``tb_engine`` with the reduced-state unit. Not
       built
   * - 59
     - The engine keeps the 64-state context layout around the unit. A start
       from a locked 16-state context writes words 44 to 107 through the
       one-word port as states 0 to 63, and the reduced unit decodes five
       bits of the state, so words 76 to 91 (zero in the class's context)
       overwrite states 0 to 15 and words 92 to 107 their bits 21:20. The
       start's tree also runs over 64 words. With every metric near 0x9000
       and state 5 at 0x9100, the 48 words of metric 0 are ahead in the
       modulo compare, and the tree gives state 16 where the class gives 5.
       At a gap or flush the block end reads the survivor at the 6-bit best
       (16 a(n-1) + B, which the unit maps to the bits 21:20 of B when
       a(n-1) is odd) and sends a(n-1) for k = 0 and bits 2 k - 1 to
       2 k - 2 after it, where the class sends bits 2 k + 1 to 2 k of the
       best survivor. So a(n-1) goes out twice, every older symbol one place
       late, and the oldest is lost. A store through the transfer in the 64-state mapping (sub-bank b, local t as
       word 44 + 8 b + t) fills words 76 to 107 with the copies of lanes 4
       to 7, where the class's context has zeros.
     - high
     - Open, in the engine. With the 16-state unit the loader and store move
       words 44 to 75 only and write zeros to 76 to 107, the start finds
       the best of 16 states with a(n-1) from its survivor bits 1:0, and
       the flush reads the best survivor at its 4-bit index with bits 21:20
       and sends bits 2 k + 1 to 2 k.
     - ``tb_engine`` with the reduced-state unit against the class's 16-state
       option, with starts from locked contexts, gap and flush blocks and
       every context word compared. Not built
   * - 60
     - The derived size's parts add up to 10,573, not about 10,300, so the
       16-state step saves 2,418 of 12,991 by the plan's own figures. The
       unit as built (``multih_correlative_trellis_reduced.sv`` at 1b4d9c0,
       ``synth_ecp5 -nowidelut`` as in the unit's timing script) takes
       10,287 LUT4, 1,231 CCU2C and 98 TRELLIS_DPR16X4, so 13,141 LUT
       equivalents, against 13,215 for the 64-state unit with the same
       tools. Taken out of the built unit, the first-step maxima take 774
       (derived 300), the survivor's branch 281 (300) and the decision's
       choice by a(n-1) 190 (not derived). The rest is 11,896, where the
       derivation has about 9,970. The 16-state option then costs 0.2 dB
       for 74 LUT equivalents.
     - high
     - Answered by measurement, the budget stays missed. At ff7be8c the unit
       takes 12,746 LUT equivalents against 13,215. Part by part its
       add-compare-select is 2,135 against 2,778, because each candidate
       also carries a word choice, its survivor's branch, the first-step
       compares, a second sum and a three-way choice, the first-step rule
       adds 758 and the rest (normalization, projections, scaling) is about
       the same in both units (``runs/multih-trellis-reduced-01``).
     - ``make multih-trellis-reduced-timing`` with its figures in
       ``doc/multih_correlative.rst``; synthesis figures in
       ``runs/multih-trellis-reduced-review-01``
   * - 61
     - Every top-level case with multi-h carriers writes the present
       engine's loop words, 0x0062_C110 below 1.0 Mb/s and 0x0074_C950 from
       1.0 Mb/s, whose bits 31:25 are zero, and ``doc/interface.rst`` gives
       ``LOOP`` bits 31:25 as kept but not used. The correlative close module
       takes the differential frequency code from bits 29:25 and the
       acquisition scale less one from bits 31:30, as the class does. With
       these words the differential frequency loop is off and every rate
       runs the 0.5 Mb/s schedule. On the class, noise-free bursts of 482 LSB
       at -8 to +8 kHz (seeds 1 to 8, 40 bursts a rate, 44 blocks) gave with
       0x0062_C110 at 0.5 Mb/s 33 bursts that never flag four records in a
       row and 5 that flag after block 13. With 0x0074_C950 the counts were
       24 and 15 at 1.0 Mb/s and 17 and 13 at 1.5 Mb/s, and one burst at
       each rate had wrong bits under the flag (8 and 7). The class's own
       words gave 3 late bursts at 0.5 Mb/s, none at 1.0 and 1.5 Mb/s, and
       no wrong flagged bit.
     - high
     - Fixed at d495ab6. ``LOOP`` in ``doc/interface.rst`` and the multi-h
       loop table of ``doc/engines.rst`` give bits 29:25 (differential
       frequency code) and 31:30 (acquisition scale less one). The cases take
       the four words of ``multih_correlative_loop``: 0x1C81_3090 below
       0.75 Mb/s, 0x5E91_3090 from 0.75, 0x5E91_B0D0 from 1.0 and 0xA0A1_B0D0
       from 1.25 Mb/s, written by ``scripts/case_loop_words.py`` from
       ``model/tools/multih_loop_words.cpp``. The chain model runs the
       correlative class.
     - ``scripts/case_loop_words.py`` in ``make tb-selftest`` (part of
       ``make test``) checks every case's ``loop multih`` lines and its
       multi-h LOOP writes against the tool, and fails on a changed word and
       on a multi-h LOOP write of 0. Top-level ``multih_clean`` at 531aca4:
       channel 26 (1.5 Mb/s) equals the model and decodes its 33 compared
       packets without error; channel 2 (0.5 Mb/s) leaves the model
       (``tb-multih_clean``)
   * - 62
     - In 24 of the 27 top-level cases with multi-h carriers the channels
       are configured at 206 us, and in ``full_load`` and
       ``full_load_short`` their carriers start at 1.22 ms, about 1 ms
       later, with noise from the start. The class judges the
       noise class once, at its search start 48 s symbols (0.19 ms) after
       the acquisition began, so it judges the noise alone. It then takes
       the very noisy schedule, spends most of its twelve search windows
       before the carrier, and hands over 528 s symbols after the start. On
       the class with 1.22 ms of noise ahead of the carrier (Eb/N0 20 dB
       once it is on, -8, 0 and +8 kHz, seeds 1 to 4), none of 12 bursts at
       1.5 Mb/s flagged four records in a row within 40 blocks of the
       carrier. The traced one locks in block 25 (the carrier begins in block
       14), flags blocks 28, 30, 35, 38 and 44 alone and drops the lock in
       block 48. At 1.0 Mb/s 9 of 12 never flag four in a row and 2 do so
       after bit 1,500. At 1.5 Mb/s 0.3 ms of noise is already enough to put
       all 12 beyond bit 1,500. Only 0.5 Mb/s stays inside it (bits 480 to
       972).
     - high
     - Fixed in the class, the ring and the engine (8ac93c3, cc81317). A
       floor, the envelope at the end of the fast settle that then follows
       the envelope slowly, is kept in word 39. An envelope above four times it starts the acquisition over
       from the nominal frequency, in acquisition and in a lock on noise, and
       so does one above 1.5 times it with a spread below three quarters of
       the very noisy bar once the noise was judged very noisy. Presence is
       not used, because noise sets it. Of the lock checks' 960 bursts with
       0.3 or 1.2 ms of noise ahead of a 30 dB or 6 dB carrier, 24 miss the
       flag limits counted from the carrier, against 237 before, and of 960
       such bursts at 14 and 20 dB, 33 keep a false lock under the flag,
       against 444. A 6 dB carrier meets neither test and keeps the running
       acquisition (``runs/multih-correlative-arrival-01``).
     - Lock checks (``runs/ber/multih_correlative_checks.sh``, arrival and
       between rows of ``runs/ber/multih_correlative_checks.txt``), ring
       bench arrival runs, engine bench arrival case (seeds 1 to 3, 5 and 6
       at cc81317, seed 4 since 7bd033a, row 53); top-level ``full_load`` at
       5eb5806, where every multi-h channel acquires within block 30 of its
       carrier's start
   * - 63
     - The class hands a clean carrier over 240 s symbols (0.96 ms) after
       its acquisition starts and flags it only from the first block after
       259 s symbols. Noise-free 1.5 Mb/s bursts that start with the
       acquisition (40 on the class, -8 to +8 kHz) all begin their first run
       of four flagged records at bit 1,452, in block 12, which is 48 bits
       inside the cases' 1,500-bit allowance, and a carrier that starts
       inside a block can wait up to 123 bits more. ``full_load`` gives its
       multi-h carriers about 18 blocks and requires ten packets compared
       from 256 bits after acquisition, so a clean 1.5 Mb/s channel there
       has about four. ``full_load_short``, which runs in ``make test``,
       ends 12 blocks after its carriers start, so none of its 16 multi-h
       channels acquires. A carrier judged noisy is handed over after 720 s
       symbols, and at 14 dB and 1.5 Mb/s the class flagged its first four
       records from bit 4,406 (block 36).
     - high
     - Fixed in the checker and the cases (5d8a75a, d76e8a5). A multi-h
       burst must acquire by the engines page's flag limit, block 30 of its
       acquisition, in bits at its own rate (3,686 at 1.5 Mb/s, 1,228 at
       0.5 Mb/s), and a SOQPSK-TG burst keeps 1,500 bits
       (``doc/verification.rst``, Capture checker). ``full_load`` runs its
       carriers 44.9 blocks, so a channel flagged as late as block 30 still
       has its ten compared packets. ``full_load_short`` keeps 12 blocks to
       stay within CI time, so its multi-h channels are judged against the
       model only. The class's schedule is unchanged.
     - Checker self-test, where a multi-h channel acquiring at bit 2,008
       passes and one at bit 2,488 fails (2,457 allowed at 1.0 Mb/s).
       Top-level ``full_load`` at 5eb5806, where every multi-h channel
       acquires within its allowance and has 29 to 31 compared packets
       (its last packet of channel 14, once a miss, passes with the checker's
       placement of a burst's last packet at 030eadb)
   * - 64
     - The class keeps the last differential close's error, its code
       difference and its confirmation in bits 33:18 of context word 112,
       and the engine has no place for them. Its start writes words 110 to
       125 into the unit's last-close RAM and takes only the offset level
       from the upper bits of words 110 and 111, and its block end writes
       word 112 with bits 35:18 zero. The class also leaves the fields set
       through the hand-over, every tracking block and a loss of lock. A
       noise-free 1.5 Mb/s burst at +3 kHz (seed 3) stores 0x8008 there in
       block 2 and 0xFFFC in every locked block from 11 to 29, where the
       engine stores zero. So every stored context of a channel that has
       once acquired differs from the class, and a slot that kept the error
       in a register without loading it would apply the last channel's
       error at the next channel's first confirmed close. The engine bench
       passes (directed case 103,075 checks, search case, stress seed 1),
       because none of its channels runs through a hand-over and its locked
       contexts carry zeros there. ``doc/multih_correlative.rst`` (Model
       rules, Context, Known gaps) still says that the class takes the
       error of the close's own step, and ``doc/waveforms.rst`` still gives
       words 112 to 125 18 spare bits each.
     - medium
     - Fixed in the engine (cd74373, merged at bb6deed): the close module
       keeps the 16 bits per slot, the start loads them from word 112 (zero
       for an acquisition start) and the block end writes them back, so
       they follow the class through the hand-over and in lock. The class
       keeps its fields as they are. Both pages name the fields.
     - ``tb_engine --case acquire`` (four clean carriers from acquisition
       through the hand-over, 80 blocks, every context word compared) and
       the directed case's loss of lock, at de358f0

Rows 58 to 60 come from a review of the reduced-state trellis unit's plan
(``doc/multih_correlative.rst``, Reduced-state trellis unit, at 4152714)
against the class's 16-state option. We read the unit, the close module and
the engine as built at 1b4d9c0 and worked each case by hand. The sub-bank
copies (one read and one write per sub-bank a clock at every index and
class), the branch choice by the survivor's a(n-1), the first step with its
ties, the running best (metrics within 5,760 of each other, since every
state connects in two steps), the survivor bits, the transfers and the
12-clock gap after a differential grant agree with the class and the unit.
The count's close-timing rows at latencies 28, 26, 24 and 22 ran again on
seeds 1 to 8 and give the plan's figures. At latency 23 (results by G + 22)
they give 1.318 to 1.344 with six of eight acquiring, so results by G + 22
already meet the limit, a clock later than the plan's G + 21. The reduced unit's bench
passed from lock on seeds 1 to 4 and from acquisition on seed 9
(``runs/multih-trellis-reduced-review-01``).

Rows 61 to 64 come from a review of the hardware rule for differential loop
errors, which the class follows since d3ea757 and b4cf4c7, and of the plan
to put the correlative engine in the top in place of the present multi-h
engine. We read the class (``event``, ``end``, ``pack``, ``unpack``), the
acquisition paragraphs of ``doc/waveforms.rst``,
``runs/multih-model-rules-01``, the engine page, the engine's load, store
and close module, and the pages that the plan keeps (formats, engines,
``LOOP``, block rules, budgets), all at 0fb22df, and worked each case
against the code. Our figures come from ``test_multih_correlative``, the
lock checks, the engine bench's directed, search and stress seed 1 cases and
a probe program on the class, which is not committed, all run at 0fb22df.

We found these sound. The kept error, its code difference and its
confirmation fit their 16 bits (the held quadrature saturates at 12 bits and
the code difference lies in -3 to 3), and the round trip through the context
keeps them. No older error is ever applied after a start, a gap or flush
block, a loss of lock or a hand-over, because ``held_valid`` is clear at the
first differential close after each of them. At a settle of 4 s closes the
search residual still takes no error formed across the sixth-symbol step,
with one close to spare at scale 1 instead of two. Measured with the loops
open, the differential frequency error is 8.6 per kHz at 0.5 Mb/s and 2.9
per kHz at 1.5 Mb/s, and the timing error 44,000 to 46,000 per symbol, so
the loops' gains at the class's codes are 0.05 to 0.14 a close. The extra
close of delay takes their phase margins from 74 to 84 degrees to 66 to 81
degrees and the stable gain from 0.83 to 0.54. Started 6 kHz and 0.08 symbol
off at 1.5 Mb/s, the traced loops swing once to -3.1 kHz, because the timing
offset adds to the frequency error, and stay within 800 Hz and 0.006 symbol
from about the 24th close on. Their largest gain there, about 0.2 a close,
still leaves about 56 degrees of phase margin.

The context stays at 128 words, so the SRAM traffic of 2.36 Gb/s stands. The
engine bench's 3,614 clocks a block and slot (at 39adf28, 48 us at 75 MHz
against the latency table's 29 us) keep the pin-to-wire total near 410 us.
The engine's throughput margin, 0.835 at ab47e4b, is below 1, so with eight
multi-h channels at 1.5 Mb/s on its four slots each slot needs 7,228 clocks
in a block period of 6,144 and falls a whole block period behind within
about six periods. That is the case of rows 45 and 56 and gets no row here,
but the engine cannot go into the top before they are closed. The engine went
into the top at 7d222ad with rows 45 and 56 open, and its late blocks at
full load are listed misses (``tb-full_load``); rows 45 and 56 were fixed
afterwards (margin 1.180 at 3094840; the present margin is in
``doc/engines.rst``, Throughput).
