Clocks and resets
=================

The receiver runs in six clock domains. The ADC's own clock drives the capture
and the whole DSP chain, so that chain follows the ADC through a clock loss.
Everything else runs from the 25 MHz oscillator through one PLL, except the
RGMII receive side, which runs on the PHY's clock. A small controller on the
oscillator clock owns every reset, and a register-bus master in ``reg_clk``
reaches the other domains through bridges that can never hang.

Clocks
------

============  =========  ===========================================  ==============================
Clock         Frequency  Source                                       LPF constraint
============  =========  ===========================================  ==============================
``osc_25m``   25 MHz     oscillator on A2 (ULC_GPLL1T_IN)             ``FREQUENCY PORT "osc_25m"``
``adc_eclk``  200 MHz    ``adc_dco`` on H3 through ECLKSYNCB          ``FREQUENCY PORT "adc_dco"``
``dsp_clk``   100 MHz    CLKDIVF of ``adc_eclk``                      ``FREQUENCY NET "dsp_clk"``
``eng_clk``   75 MHz     PLL CLKOP                                    ``FREQUENCY NET "eng_clk"``
``clk125``    125 MHz    PLL CLKOS                                    ``FREQUENCY NET "clk125"``
``reg_clk``   50 MHz     PLL CLKOS2                                   ``FREQUENCY NET "reg_clk"``
``rx_clk``    125 MHz    ``rgmii_rxc`` on N21 (PCLKT2_0)              ``FREQUENCY PORT "rgmii_rxc"``
============  =========  ===========================================  ==============================

A pack-only nextpnr run of the whole top reports all seven constraints
("constraining clock net") and places the PLL at the upper-left site that the
oscillator ball feeds directly. The oscillator also clocks the reset
controller, and nextpnr puts it on a global for that.

The PLL uses one divider set for all three outputs.

==============  =====  ============================================
Setting         Value  Result
==============  =====  ============================================
``CLKI_DIV``    1      25 MHz at the phase detector
``CLKFB_DIV``   3      feedback from CLKOP, so CLKOP = 75 MHz
``CLKOP_DIV``   10     VCO = 75 MHz x 10 = 750 MHz (range 400 to 800)
``CLKOS_DIV``   6      125 MHz
``CLKOS2_DIV``  15     50 MHz
``*_CPHASE``    DIV-1  zero phase on every output
==============  =====  ============================================

The outputs are phase-aligned, but no path relies on that. Every crossing
between them is synchronized as if the clocks were unrelated.

Power-up
--------

1. A count on the oscillator runs 256 clocks (10.2 us) from configuration.
   Its flops start from their configuration value because no reset exists
   yet. The PLL lock check that follows covers the clocks' settling, so the
   count only has to outlast the end of configuration.
2. The PLL lock is synchronized and must stay high for 256 oscillator clocks
   (10 us). A later loss of lock takes the system back to this step.
3. ``eng_rst``, ``clk125_rst``, ``rx_rst``, ``reg_rst`` and the power-up
   resets ``por_rst_125`` and ``por_rst_reg`` are released.
4. The ADC clock monitor starts with the clock marked lost. ``dsp_rst`` stays
   asserted until the DCO has been within 1% of 200 MHz for 1 ms and the edge
   clock has been restarted (see `ADC clock loss and return`_).
5. ``phy_rst_n`` is held low for 262,144 oscillator clocks (10.5 ms) after
   step 1, then released. The testbench's PHY model does not model its reset,
   so top-level cases can talk to the port from the start.

In the reset testbench, whose PLL model locks after 64 input clocks, the
register port answers 21 us after configuration and ``dsp_rst`` falls at
1.03 ms. A host should therefore not expect answers earlier than about 25 us
plus the PLL's lock time, and on the board the PHY is still in reset for the
first 10.5 ms.

Domain resets
-------------

Every reset is active high and used synchronously by the units. Each one
starts as a level computed on the oscillator clock (the hold level) and
reaches its domain through a two-flop synchronizer (``reset_sync``), the root
of that domain's reset. The root's flops are cleared asynchronously by the
level, so the reset asserts at once, even while the domain's clock is
stopped, and is released on the second edge of the domain's own clock. This
matters for ``dsp_clk``: after an ADC clock loss the reset is already
asserted at the first edge of the returning clock, so no unit runs a cycle on
stale state.

================  ===========  ===================================================
Reset             Domain       Asserted by
================  ===========  ===================================================
``dsp_rst``       dsp_clk      power-up, PLL lock loss, ADC clock lost or not yet
                               restarted, register pulse, settings replay,
                               scheduler's restart hold
``cfg_rst``       dsp_clk      power-up, PLL lock loss
``eng_rst``       eng_clk      power-up, PLL lock loss, register pulse
``clk125_rst``    clk125       power-up, PLL lock loss, register pulse
``rx_rst``        rx_clk       power-up, PLL lock loss, register pulse
``reg_rst``       reg_clk      power-up, PLL lock loss, register pulse
``por_rst_125``   clk125       power-up, PLL lock loss
``por_rst_reg``   reg_clk      power-up, PLL lock loss
``phy_rst_n``     pin          power-up (10.5 ms), register pulse (10.5 ms)
================  ===========  ===================================================

The power-up resets hold the state that must survive every register-driven
reset: the network's register-protocol session and saved answer, the
register-bus master with its bridges, handshakes and the settings shadow, the
RTC with the 1PPS capture and seconds, and the ADC clock monitor. ``cfg_rst``
is the power-up reset of the ``dsp_clk`` settings registers (``FFT_SHIFT``,
``POWER_LENGTH``, ``EQ_I``, ``EQ_Q``). Because it comes from the power-up
level, it is released on the second ``dsp_clk`` edge after the ADC clock first
runs, long before ``dsp_rst``.

Reset copies
~~~~~~~~~~~~

No unit takes its reset from the root. Every unit and every engine has its
own copy (``reset_copy``), two flip-flops placed with the unit and kept apart
by a ``keep`` attribute, so the root drives only a handful of copies and each
copy's fan-out stays inside its unit. A copy is preset asynchronously by the
domain's hold level and shifts the root's value through its two flops, so
that

* it asserts together with the root, also with the clock stopped, and
* it is released exactly two clocks of its domain after the root.

Every copy of a domain has the same depth and samples the same root flop on
an ordinary timed path, so all copies of one domain release in the same
clock. The units of one domain that hand data to each other (capture,
mixer, halfband, channelizer and buffer write side in ``dsp_clk``, for
example) therefore leave reset together, and sample 0 and frame 0 are the
same for all of them. The preset cannot make a copy's first flop metastable,
because the root is still asserted when the hold level falls, so that flop
keeps its value.

A copy can also end in several leaves. Its first flop (the trunk) samples the
root, and each leaf is a second flop fed by the trunk, kept apart like the
copies, so nextpnr places each leaf with its own group of loads and the copy
still releases two clocks after the root. The ``clk125_rst`` copy of the
context path has two leaves, one for the context port's FIFOs and one for the
SRAM controller at the SRAM banks. With a single flop for both, the routed
chip of ``runs/wholechip-05`` needed 7.66 ns of routing from the copy to the
controller, and the leaves now keep the two groups apart.

==================  ============================================  ==============
Reset               Copies                                        Release after
                                                                  the root
==================  ============================================  ==============
``dsp_rst``         capture, mixer, halfband, capture registers,  20 ns
                    channelizer, buffer write side
``cfg_rst``         channelizer settings, ``dsp_clk`` bridge      20 ns
                    target side
``eng_rst``         buffers and reader, scheduler, scheduler      26.7 ns
                    ownership flags, each engine, context port,
                    network record queue, top crossings (RTC,
                    ADC lost), bridge target side
``clk125_rst``      context port and SRAM controller (one copy,   16 ns
                    two leaves), network, bridge target side
``rx_rst``          network receive side                          16 ns
``reg_rst``         register block with the master's              40 ns
                    ``reg_clk`` window
``por_rst_125``     SRAM pin hold (`SRAM pins at power-up`_)      16 ns
``por_rst_reg``     register-bus master, register block, RTC      40 ns
                    crossing source
==================  ============================================  ==============

The release figures are two periods of the domain's clock, and they are the
only change the copies make to the power-up order above. The units that span two
domains (buffers, context port, network) take one copy of each. Crossings
between domains never depend on two resets releasing in the same clock,
because every one of them announces its reset through a synchronizer
(``async_fifo``, ``ctx_port``) or waits for a handshake level to go low
(bridges). The register bus sees each domain's reset through the root, two
target clocks before the units leave reset. A bridge's request reaches the
target at least two ``reg_clk`` clocks and two target clocks after the root
is released, which is later than every copy, so an access in the first cycle
after a reset ends still finds its unit out of reset.

The register block and the master's ``reg_clk`` window share one copy of
``reg_rst``, so the master never issues a local access to a block still in
reset. The rest of the register-bus master, the shadow and the bridges run on
a copy of ``por_rst_reg``, the RTC, 1PPS capture and clock monitor on a
second one and the source side of the RTC crossing on a third. These copies
release two ``reg_clk`` clocks after ``por_rst_reg`` and so in the same clock
as the copies of ``reg_rst`` at power-up, where before the power-up part of
these units left reset two clocks earlier. Nothing in them waits on that
order, and ``tb/unit/top`` (``tb_resets``) passes with it.

Reset fan-out
~~~~~~~~~~~~~

We aim for no reset net above about 500 loads. ``scripts/reset_fanout.py``
lists the loads of every copy and synchronizer output in a synthesized
netlist, and with ``--limit 500`` it fails if one is above. The table
compares the whole design (both multi-h engines built) as the runs found it.
"Before" is the netlist of main 68864d3 with the correlative detector merge,
"after" a clean export of commit bc13c2e, both from ``flow/synth.sh``. The
loads are all input pins on the net, and most of them are the LSR pins of
flip-flops.

=====================  ======  =====  ========================================
Reset net              Before  After  Loads after, by unit
=====================  ======  =====  ========================================
``cfg_rst`` channel    1,405   208    channelizer registers, power, equalizer
``eng_rst`` buffers    992     319    reader 222, buffers 97
``eng_rst`` scheduler  (in     384    scheduler
                       above)
``eng_rst`` flags      (in     289    scheduler ownership flags
                       above)
``clk125_rst`` net     961     959    network
``dsp_rst`` channel    575     584    channelizer stages, power, equalizer
``por_rst_reg``        559     23     ``reset_ctrl`` only
``por_rst_reg`` core   -       308    RTC and 1PPS 197, clock monitor 111
``por_rst_reg`` bus    -       224    shadow 156, bridges
``por_rst_reg`` RTC    -       48     RTC crossing source
``por_rst_125``        258     287    network 252, ``reset_ctrl``
``clk125_rst`` ctx     66      130    SRAM controller 80, context port 49
multi-h engine         227     232    each engine
SOQPSK engine          98      100    each engine
=====================  ======  =====  ========================================

Every other copy stays below 150 loads. The SRAM controller's RTL is the
same in both netlists, so the rise on the context path's ``clk125_rst`` copy
is yosys putting more of the controller's synchronous resets on LSR pins
(115 after, 49 before). The ``cfg_rst`` drop came with the
channelizer's area change (8bc6bb0), which put the active gains out of the
reset, not with a new copy. Before, ``por_rst_reg`` also went through an
inverter, because ``reset_sync`` produced its reset as the inverse of its
last flop. It now presets its flops and shifts zeros in, so every domain
reset comes straight from a flop. The engines' own derived clears (about
450 to 520 LSR loads each in the "before" netlist) no longer show above 300
LSR loads after the engines' area changes.

Two nets were above 500 at bc13c2e. ``clk125_rst`` of the network (959
loads) was mostly its register file (16 counters of 32 bits, the MAC and IP
settings), which is register-visible and needs its reset. The counters now
sit in distributed RAM and the register block takes its own copy
(``u_c125_rst_regs``), so in a clean export of 7a82c96 through
``flow/synth.sh`` the network's two copies carry 287 and 352 loads.
``dsp_rst`` of the channelizer (576 loads at 7a82c96) is spread over its
stages and power accumulators and still needs a further copy inside its
unit, so the check with ``--limit 500`` fails on that netlist.

The changes under `Reset paths`_ touch the copies of the context path and
of the receive side. In clean exports through ``flow/synth.sh`` (both multi-h
engines built) of d63ec73 before and 1fe8300 after, those copies carry these
loads:

===========================  ============  ============  ==========================
Reset net                    Before (LSR)  After (LSR)   Loads after
===========================  ============  ============  ==========================
``clk125_rst`` ctx           131 (116)     -             -
``clk125_rst`` ctx, port     -             60 (50)       context port FIFOs
``clk125_rst`` ctx, control  -             78 (78)       SRAM controller
``eng_rst`` ctx              68 (52)       81 (68)       context port
``rx_rst`` net               14 (7)        13 (8)        ``mac_rx``
===========================  ============  ============  ==========================

The context port's ``eng_rst`` gains the announcement and tail flops of its
six FIFO sides and the command room. The largest reset net at 1fe8300 is the
scheduler's ``eng_rst`` copy (384 loads), so ``--limit 500`` passes there.
It failed at d63ec73 on the channelizer's ``dsp_rst`` copy (576 loads),
which the channelizer's own change a0c6121 brought down to 328.

Reset paths
~~~~~~~~~~~

In the routed chip of ``runs/wholechip-05`` four of the five critical paths
started at a reset copy. Each copy sat among loads spread over a large area,
and on most of these paths the reset then passed through LUTs before it
reached a flop, so a long route was followed by logic. We now keep logic off
a copy's output wherever the path leaves the copy's own group of loads.

=========  ================================================  ======================================
Clock      Path in ``runs/wholechip-05``                     Change
=========  ================================================  ======================================
eng_clk    ``eng_rst_ctx``, 5.4 ns of routing, the reset     The FIFO's reset request is a flop,
61.3 MHz   request of the load-command FIFO (a LUT),         and ``ld_cmd_ready`` is a registered
           ``ld_cmd_ready``, the scheduler's                 FIFO room with one word of slack,
           ``issue_pick_q`` (13.8 ns of routing in all)      gated only by ``c125_held`` and
                                                             ``eng_rst``
clk125     ``c125_rst_ctx``, 7.66 ns of routing, the         The controller is reset by its
84.7 MHz   controller's ``clk125_rst || hold`` (a LUT),      ``hold`` register and has a leaf of
           the LSR of ``last_was_store``                     the copy of its own
rx_clk     ``rx_rst_net``, 5.16 ns of routing, the LSR of    Only the MAC's frame state takes
111.0 MHz  ``fifo_valid`` in ``mac_rx``                      ``rx_rst``
crossing   each copy through a LUT into the FIFO reset       ``async_fifo`` registers its reset
           synchronizers of ``u_store_ack`` (7.9 ns),        announcements
           ``u_store_data`` (6.2 ns) and ``mac_rx.u_fifo``
           (5.2 ns)
=========  ================================================  ======================================

These changes move no release. The copies keep their depth, so every unit
still leaves reset two clocks after its root. The announcement of an
``async_fifo`` side now rises a clock after that side's reset, which the
freeze of its pointer covers, and falls in the same clock as before. The
receive-after-reset case (``make net-rx-reset`` at fab1ff6) gives the same
figures as the three-register MAC in the table under `Verification`_ (latest
lost and earliest received -10.3 and -9.4 ns for ``clk125_rst``, -18.0 and
-10.0 ns for ``rx_rst``). The SRAM
controller's internal state clears from the
second clock of ``clk125_rst``, when ``hold`` rises, while its issue register
and so the pins follow ``clk125_rst`` from the first clock. After
``eng_rst``, ``ld_cmd_ready`` opens in the same clock as before. After a
``clk125_rst`` it opens one clock after the FIFO's write side is ready again.
An assertion in ``ctx_port`` fails if a command is taken while the FIFO is
not ready. The SRAM bench passes with it and trips it when ``ld_cmd_ready``
ignores the registered room. ``tb_resets`` runs the ``clk125_rst`` copy with
two leaves, as in the top, and checks that they never differ, which fails
when one leaf is a flop short.

Out of context (``tb/unit/sram/timing.sh``, four seeds, ``clk125`` at
167 MHz and ``eng_clk`` at 100 MHz) the port and controller give these
figures, before at d63ec73 and after at 96369f1:

=========  ===============================  ===============================
Clock      Before (seeds 1 to 4)            After (seeds 1 to 4)
=========  ===============================  ===============================
eng_clk    146.8, 136.8, 135.1, 147.1 MHz   143.1, 138.9, 136.0, 155.3 MHz
clk125     164.1, 158.5, 161.5, 153.3 MHz   162.8, 158.3, 155.2, 160.8 MHz
=========  ===============================  ===============================

Flip-flops went from 1,452 to 1,477 (the registered announcements and the
command room) and LUT4 cells from 877 to 883. Out of context the resets are
ports, so these runs cannot show the routes of the whole chip. Both columns
miss the 167 MHz aim on ``clk125`` by the controller's own paths (the load
room compare and the store buffer's EBR output into ``io_wdata``), not by a
reset.

The tied-off whole design at 1fe8300, placed and routed as before on seed 1
(``runs/wholechip-06``), has no ``eng_clk``, ``clk125`` or ``rx_clk``
critical path that starts at a reset. It reaches 72.0, 89.5 and 122.4 MHz
there, against 61.3, 84.7 and 111.0 MHz in ``runs/wholechip-05``, though
other units changed between the two netlists as well. The ``dsp_clk`` path is
still a reset net, the channelizer's copy of ``dsp_rst``. Hold timing and the
multi-h engines were not checked in that run.

Resets from the register port
-----------------------------

Writing a 1 to a bit of the ``RESET`` register (0x0002) starts one
self-timed pulse of 64 oscillator clocks (2.56 us) in that domain. Several
bits can be set in one write.

===  ===========  ========================================================
Bit  Reset        Start
===  ===========  ========================================================
0    dsp_clk      at once
1    eng_clk      at once
2    clk125       after the write's answer frame has left, or after 1 ms
3    rx_clk       after the write's answer frame has left, or after 1 ms
4    reg_clk      after the write's answer frame has left, or after 1 ms
5    PHY          after the write's answer frame has left, or after 1 ms;
                  ``phy_rst_n`` low for 10.5 ms
===  ===========  ========================================================

The last four wait for the answer. ``clk125_rst`` would cut the answer frame
in the MAC and the PHY reset would stop the link under it. ``rx_rst`` and
``reg_rst`` cannot reach an answer that has been handed over, but they wait
too, so that every reset on the path to the host behaves the same way. The controller counts answers handed to the network
(``regreq_done``) against answer frames sent (``reply_sent``). The write's
answer has left when every answer handed over up to and including it has been
sent, so an older answer still in the MAC does not start the reset early.
Frames sent while no handed-over answer is outstanding (repeats, rejects and
session answers) are not counted. One sent while an answer is outstanding is
taken for it, so a repeat that overtakes the write's own answer starts the
reset one frame early. A ``clk125`` reset that cuts the answer that way makes
the network send it again afterwards.
If no frame leaves for 1 ms the debt is written off, and the 1 ms timeout
starts the reset anyway, so a link that is down cannot hold a reset back.

The request bits cross from ``reg_clk`` to the oscillator, and the news that
the answer has left crosses from ``clk125``, through ``sync_pulse`` cells.
These take no reset (see `Clock crossings`_), so neither a register-driven
reset nor a lock loss can make a request or lose one.

A lock loss drops every request that is still waiting for its answer, the
PHY's included. The loss resets ``clk125``, ``rx_clk`` and ``reg_clk`` itself
and loses the answer with the session, and a request left waiting would
otherwise start its reset up to 1 ms later, after the host may have set the
receiver up again. The host writes the request again in its new session if
it still wants it.

In the reset testbench the immediate resets start 112 ns after the write is
answered on the handshake and the deferred ones 152 ns after the answer frame
has left. With no answer frame the ``reg_clk`` reset starts 1.0 ms after the
write.

What a reset does
-----------------

Each reset of one domain alone is described below as a top-level test sees
it at the pins and registers. "Root" times are those of the ``RESET`` read
bits and the reset testbench, and the units leave reset two clocks of their
domain later (see `Reset copies`_). Every domain not named is untouched: its
reset does not rise, its registers keep their values, and its traffic goes
on.

dsp_clk alone (``RESET`` bit 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root asserts within 0.5 us of the write's answer on the handshake and
stays up for 64 oscillator clocks (2.56 us). It is held longer while the
settings shadow still has writes to apply (see `Settings through a reset`_),
and while the scheduler's restart hold is high, until every block of the old
stream has been copied into its engine (``doc/scheduler.rst``, Restart hold).
The samples that arrive while the reset is held are not captured.

* The capture, mixer, halfband, channelizer delay lines and FFT, the overflow
  counters, the power accumulators and their readouts clear. The settings
  registers keep their values, since ``cfg_rst`` is not asserted.
* Sample 0 is the first pair captured after the release, and the write side
  restarts at frame 0, so ``CAP_COUNT_LOW`` restarts from 0.
* In ``eng_clk`` the reader closes every channel's block that holds the
  last frame it saw with ``gap`` at that frame, a full block that ends
  exactly there included, and the engines flush. The PCM packets of the closed
  blocks carry the GAP flag and every bit of the block, and each channel's
  next packet comes from a block with ``first`` set that starts at frame 0
  and continues the gap block's loop state. ``STARTS`` (0x0305) counts one
  more start. A gap block that no engine takes before the hold gives up is
  lost and counted in ``DROPPED_TOTAL``, and that channel starts from
  acquisition.
* Accesses to 0x0200-0x02FF and 0x1000-0x13FF answer status 2 from the
  assertion until the root has been released and seen by the bus (about
  0.1 us later). A write to a settings address in that time is taken by the
  shadow and applied before the release. The other windows answer normally.
* The first access after the release is executed. A read of a settings
  register returns the value it had before the reset, or the value written
  during it, and a read of a counter returns 0.

eng_clk alone (``RESET`` bit 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root asserts within 0.5 us of the write's answer and lasts 2.56 us.

* The scheduler, the reader, the copy ports, the engines, the context port's
  ``eng_clk`` half and every register of 0x0300-0x03FF and 0x2000-0x23FF
  clear. ``CONTROL``, ``RATE`` and ``LOOP`` read 0, so every channel is
  disabled and sends no PCM packet until the host sets it up again.
* The decoded-bit queue empties. A record that an engine had only partly
  written is discarded and counts one in ``RECORD_ERRORS``. Records already
  in ``clk125`` are sent, so PCM packets of blocks finished before the reset
  can still leave after it.
* The SRAM controller drops the load words and acknowledgments still in its
  pipeline. A store cut short leaves part of a context in the SRAM, which is
  never read, because every context is invalid after the reset.
* The reader joins the running stream at the next multiple of 8 frames, with
  the upper bits of its frame count at zero (``FRAME_COUNT`` restarts low).
* ``dsp_clk`` keeps capturing, and the channelizer and power accumulators run
  on. ``clk125`` keeps sending time packets and answering the host.
* Accesses to the ``eng_clk`` windows answer status 2 during the reset, and
  the first access after it is executed and reads the cleared value.

clk125 alone (``RESET`` bit 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root asserts after the write's answer frame has left the MAC (or 1 ms
after the write if no frame leaves) and lasts 2.56 us.

* The packetizer, the datagram buffers, the MAC and every register of
  0x0100-0x01FF clear. ``DATA_ENABLE`` reads 0, the addresses and ports
  return to their defaults, the counters read 0, and the datagram and IPv4
  sequence numbers restart at 0. A frame on the wire is cut (a short frame
  with a bad FCS at the PHY), and records and packets not yet sent are lost,
  together with carried bits.
* The reset makes no time packet. The time packet of a 1PPS edge whose pulse
  reaches ``clk125`` before the release is lost, and the next edge's packet
  carries sequence number 0.
* Register requests waiting in the receive path are lost and the host
  retries them under their numbers. A request in execution completes, and its
  answer is sent again once the reset is over, because the session and saved
  answer are on ``por_rst_125``.
* The receive path takes no byte while the reset is asserted. A frame whose
  preamble starts before the release is lost, and it counts in
  ``RX_OVERFLOW`` only if it ends after the release, because the counters
  clear with the reset. Every frame whose preamble starts at or after the
  release is received, and in the unit bench so is every frame that starts
  less than 10 ns before it (see `Receiving as a reset ends`_).
* The SRAM controller and the context FIFOs empty. A word already in the I/O
  registers still reaches the part, and the next edges deselect it.
  ``sram_clk`` keeps running. ``ctx_cancel`` marks every context invalid,
  slots waiting for a load start from acquisition and a store that had begun
  is dropped.
* ``eng_clk`` blocks keep being dispatched. Records already in the
  decoded-bit queue are lost, and the engines wait while the queue is closed.
  The rest of a record that was being written when the reset came arrives
  after it without its head, so it is discarded and counted in
  ``RECORD_ERRORS``.
* Accesses to 0x0100-0x01FF answer status 2 during the reset, and the first
  access after it is executed.

rx_clk alone (``RESET`` bit 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root asserts after the write's answer frame has left and lasts 2.56 us.

* The receive MAC and the ``rx_clk`` half of the receive FIFO clear, and the
  FIFO empties. Frames in it are lost, and so are the overflow entries that
  a full FIFO refused and the MAC has not yet written. One frame cut short is
  counted in ``RX_OVERFLOW``. A lost request was not executed, so the host retries it
  under its number.
* After the release the MAC waits for the line to go idle, so the first frame
  received is the first one whose preamble starts after the release (in the
  unit bench from 10 ns before it on).
* Nothing else changes. Transmit, the packetizer and every register window
  run on.

reg_clk alone (``RESET`` bit 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root asserts after the write's answer frame has left and lasts 2.56 us.

* The register block clears ``ADC_PDWN``, ``ADC_LOSSES``, ``ADC_RETURNS``,
  ``RTC_HIGH`` and the SPI and MDIO read data, and cuts an SPI or MDIO frame
  in progress. When the reset ends the SPI master sends its two setup frames
  again.
* Accesses to 0x0000-0x00FF answer status 2 during the reset. The bridged
  windows answer normally, because the master, the bridges and the shadow are
  on ``por_rst_reg``.
* The RTC, the 1PPS capture and seconds, ``ADC_MONITOR`` and the clock
  monitor run on, so time stamps and time packets are unaffected. The reset
  makes no 1PPS pulse.

ADC clock loss
~~~~~~~~~~~~~~

The DCO stops (or leaves 200 MHz by more than 1%). The monitor flags the loss
within 10.14 us (``ADC_MONITOR`` bit 0, ``STATUS`` bit 0, ``ADC_LOSSES``
+1), and ``dsp_rst`` asserts at once, with the clock stopped.

* Samples captured before the flag are processed as usual. In ``eng_clk``
  every channel's block that holds frame S - 1 is closed with ``gap`` at the
  last complete frame S (a block that ends exactly at S included, because a
  block waits one frame past its end), its packet carries the GAP flag and every bit of the block, and the engine
  stores only its loop state.
* Accesses to the ``dsp_clk`` windows answer status 2 until the release.
  Writes to settings addresses are taken by the shadow. The loss also marks
  every setting for replay.
* When the clock has been within 1% for 100 windows of 10 us, the edge clock
  is restarted (four steps of 8 ``reg_clk`` clocks), the monitor clears
  ``adc_lost`` and ``ADC_RETURNS`` counts one. ``dsp_rst`` stays asserted
  while the shadow writes all 66 settings into the ``dsp_clk`` registers
  (16 us in the reset testbench), and it is released once the last one has
  been answered.
* The stream resumes at the multiple of 8 at or above S (``RESEED_FRAME``,
  passed to the capture and channelizer as ``frame_seed``). Each channel's
  first block after the restart carries ``first`` and loads the context of
  the gap block's store. The first PCM packet after the return leaves about
  1.1 ms after the clock returned, inside the 10 ms limit, and the host writes
  nothing.
* ``eng_rst``, ``clk125_rst``, ``rx_rst`` and ``reg_rst`` do not rise. Time
  packets and register answers go on through the whole loss.

PLL lock loss
~~~~~~~~~~~~~

Every domain resets, the power-up resets, ``cfg_rst`` and the shadow
included. The host must open a new session and set the receiver up again.
Nothing resets a second time after the loss, and ``phy_rst_n`` does not
fall. A ``RESET`` write still waiting for its answer is dropped (see
`Resets from the register port`_).
The SRAM pins are held deselected and ``sram_clk`` is held low until
``clk125`` has been qualified again (see `SRAM pins at power-up`_).

Settings through a reset
------------------------

The ``dsp_clk`` settings sit on ``cfg_rst``, so neither a register-driven
``dsp_rst`` nor a clock loss clears them. A shadow copy of every setting in
``reg_clk`` (``dsp_shadow``, inside the register-bus master) makes sure that
the value the host wrote last is the one in force after the reset, also when
the write could not reach the domain.

=================  ==========================  =======  ======
Address            Register                    Entries  Reset
=================  ==========================  =======  ======
0x1000 + 32c       ``EQ_I`` of channel c       32       32768
0x1000 + 32c + 1   ``EQ_Q`` of channel c       32       0
0x0210             ``POWER_LENGTH``            1        256
0x0220             ``FFT_SHIFT``               1        0x1F
=================  ==========================  =======  ======

Counters, status and the power readouts are not settings and are not kept.

* Every host write to one of these addresses is stored in the shadow when the
  bridge starts it, whatever the answer, and the entry is marked pending. An
  answer with status 0 or 1 clears the mark. A write answered with status 2
  (domain in reset or clock stopped) stays pending.
* A flagged ADC clock loss marks all 66 entries pending.
* While ``dsp_rst`` is asserted and any entry is pending, the reset is held
  past its normal end. The shadow writes each pending entry into the domain
  through the ``dsp_clk`` bridge as soon as the clock runs and ``cfg_rst`` is
  low, and the reset is released once no entry is pending. The hold can only
  prolong a reset, never start one.
* Each replay write takes about 12 ``reg_clk`` clocks (0.24 us). If the
  domain does not answer, each write times out, the hold is given up after
  200 replay writes (361 us in the reset testbench), the reset is released,
  and the pending entries are written while the domain runs.
* A host access to the ``dsp_clk`` windows during a replay waits until the
  replay write in progress ends and then runs as usual.

So a write into a ``dsp_clk`` window while the clock is stopped still answers
status 2 after 64 ``reg_clk`` clocks, as before, but the shadow takes it, and
it is in force when the stream resumes.

``cfg_rst`` reaches the channelizer and the bridge's target side through
their own copies, and ``frame_seed`` goes from the buffer scheduler to the
capture and the channelizer. If a settings register does not answer while
``dsp_rst`` is asserted, each replay write times out, the hold is given up
after 200 writes, and the settings are written right after the release
instead of before it. Reads are never answered from the
shadow. The replay depends on the settings registers answering writes while
``dsp_rst`` is asserted. The ``dsp_clk`` bridge's target side therefore runs
on ``cfg_rst`` instead of ``dsp_rst``, and the bus side still raises a host
request only while ``dsp_rst`` is low.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset, and every
port accepts one in the first cycle after its reset ends.

* A bridge's target side issues no ``rb_req`` while its reset is asserted,
  and after the reset it waits to see the request line low before it takes a
  new request, so a request raised during the reset is never executed later.
* The ``reg_clk`` side of a bridge raises a host request only while the
  target domain is ready: out of reset as seen through a synchronizer, with
  its clock running (for ``dsp_clk``, the monitor does not flag a loss) and
  with the previous acknowledgment cleared. It waits for that at most until
  the 64-clock timeout. A replay write from the shadow needs ``cfg_rst`` low
  and the clock running instead.
* The master runs a ``reg_clk`` window access only while ``reg_rst`` is low,
  and answers timeout if ``reg_rst`` rises before the register block answers.
* ``async_fifo`` holds both of its sides empty and not ready while either
  reset is asserted.
* The frame parser behind the receive FIFO (``net_rx``) is not ready while
  ``clk125_rst`` is asserted and is ready in the first clock after it.

An access arriving in the first cycle after a reset ends is therefore
executed normally. The reset testbench does exactly that for every domain and
gets status 0 and the cleared register value each time.

Receiving as a reset ends
~~~~~~~~~~~~~~~~~~~~~~~~~

The receive port needs more than a ready signal, because the PHY sends when
it likes and a frame is already under way when its first data byte reaches
the receive FIFO. After the ``clk125_rst`` root is released, the FIFO's write
side takes its first byte 13 to 14 ``rx_clk`` clocks later. The unit's reset
copy takes two ``clk125`` clocks, the read side's reset tail in
``async_fifo`` eight more, and the synchronizer into ``rx_clk`` and the
MAC's ``room`` register three to four ``rx_clk`` clocks, depending on the
phase between the clocks. In the device the synchronizer can resolve a clock
late, which makes it 14 to 15.

``mac_rx`` passes each byte through three registers before its frame logic,
so a frame's first data byte reaches the FIFO write 14 clocks after the
first nibble of its preamble is sampled. A frame sampled from the first
``rx_clk`` edge after the release on therefore gets in, with one clock to
spare or none when the synchronizer is late. With a single register, as
timing alone needs, the first byte arrived after 12 clocks, and a frame
whose preamble started up to 6 ns after the release was cut and counted in
``RX_OVERFLOW``.

After ``rx_rst`` the write side reopens on its own clock, with no
synchronizer in the way. Its reset tail (eight clocks) and the MAC's wait for
an idle line keep out a frame that began during the reset.

SRAM pins at power-up
---------------------

The SRAM's strobes and clock are held by the power-up level, not by
``clk125_rst``. From configuration until two ``clk125`` clocks after
``por_rst_125`` falls, ``sram_clk`` is held low through the ODDRX1F's reset,
and the output registers of ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n`` and
the data drivers are held in their preset (deselected, not driving). The
clock then runs for 16 clocks before the strobes are let go, by which time the
controller has left ``clk125_rst`` and drives them inactive itself. The PLL's
first short ``clk125`` pulses therefore never reach the part. A
register-driven ``clk125_rst`` does not touch the hold, so ``sram_clk`` runs
through it and a word already launched completes. The budget and the cell
details are in ``doc/sram.rst``.

Register bus
------------

The network block hands requests to ``regbus_master`` on a ``clk125``
handshake (``doc/packets.rst``). The master decodes the address window and
runs the access on the ``reg_clk`` local bus or through the bridge of the
target domain.

=================  ============================================================
Case               Answer
=================  ============================================================
unit answers       status 0 with ``rb_rdata``
unit answers err   status 1 (unmapped)
no window          status 1 at once
no answer          status 2 after at most 64 ``reg_clk`` clocks
target in reset    status 2 after at most 64 ``reg_clk`` clocks
target clock off   status 2 after at most 64 ``reg_clk`` clocks
=================  ============================================================

Inside the target domain the bridge gives up after 32 of its own clocks
without ``rb_ack``, which keeps its four-phase handshake in step with the
``reg_clk`` side whenever the target clock runs. A one-bit tag travels with
each access, so the late answer of an access that timed out while the target
clock was stopped is never taken for the next one. With a target at 75 MHz
and a 16-clock unit, an access takes about 20 ``reg_clk`` clocks.

RTC and 1PPS
------------

The RTC is a 48-bit count of 10 MHz ticks in ``reg_clk`` (one tick every five
clocks), reset only by the power-up reset and never written. It crosses to
``eng_clk`` as a Gray code (``gray_sync``), which is safe because it moves by
at most one per source clock. The 1PPS input passes a two-flop synchronizer,
and its rising edge makes ``pps_pulse`` and in the same clock loads
``pps_rtc`` and ``time_seconds``. The host writes ``TIME_NEXT`` with the
seconds value of the next edge, and the value advances by one at every edge,
so one write is enough while the 1PPS runs.

The synchronizer and the previous level both clear to 1 in the power-up
reset. An input that is already high when the reset ends, at power-up or
after a PLL lock loss, is therefore not an edge, and the first edge counted
is the next rising one. A rise in the first ``reg_clk`` clock after the
release is missed in the same way.

The pin time of a frame is the RTC seen in ``eng_clk`` when the frame's index
arrives, less 28 ticks (2.8 us) of capture-to-index delay, derived on the
scheduler's page.

ADC clock loss and return
-------------------------

The monitor in ``reg_clk`` counts ``dsp_clk`` edges with a 16-bit counter that
has no reset, so it runs while ``dsp_rst`` is held, and reads it through a
``gray_sync`` every 10 us window (500 ``reg_clk`` clocks). A window is good
when it holds 990 to 1010 edges, that is 200 MHz within 1% at the pins.

1. A bad window flags the clock as lost (``adc_lost``). A stop is seen at the
   end of the window it falls in, or of the next one when the partial window
   still passes, so detection takes at most about 10.1 us (20 us allowed).
2. ``adc_lost`` asserts ``dsp_rst`` through the reset controller. The
   ``eng_clk`` side closes the partial blocks with ``gap``.
3. The monitor counts good windows. A bad window starts the count again, and
   100 good windows in a row (1 ms) qualify the return.
4. The edge clock is restarted in the order of ``doc/frontend.rst``, each step
   held for 8 ``reg_clk`` clocks: ``eclk_stop`` rises, ``gear_rst`` rises,
   ``gear_rst`` falls, ``eclk_stop`` falls.
5. 8 clocks later ``adc_lost`` falls and the next window starts from the count
   seen then, so a new loss is caught as quickly as later on.
6. The shadow writes the 66 settings into the domain while ``dsp_rst`` is
   still held (see `Settings through a reset`_). ``dsp_rst`` falls about
   0.3 us after the last answer (oscillator and ``dsp_clk`` synchronizers),
   and the units two ``dsp_clk`` clocks later. The capture gets far more than
   the ``8 * ALIGN_SLIPS + 4`` running clocks it needs for ``ALIGN_SLIPS`` up
   to 3.
7. The write frame index is reseeded from the reader at a block boundary
   (``frame_seed``), and the stream resumes about 1.1 ms after the clock
   returned, inside the 10 ms limit.

The monitor testbench stops the DCO at 16 phases of the window and measures
the detection time (worst 10.14 us) and the release after each return (1.0 to
1.1 ms), and checks that a DCO 1.5% fast is never qualified in 3 ms while one
0.5% fast is, that a 1.5% slow drift is flagged, that a dropout during
qualification restarts it, and the restart order every time.

Clock crossings
---------------

Every crossing uses a cell of ``rtl/common``, a reset synchronizer of
``rtl/top`` or a bus held still by a handshake. nextpnr has no max-delay or
false-path constraint, so the bounds below are checked on the routed design's
cross-domain paths. The rules are:

* a single bit or a Gray-coded count into its first synchronizer flop: at most
  the shorter of the two clock periods, which keeps Gray skew under one source
  period and leaves most of a destination period to settle;
* a bus held still by a handshake, from its source register to the
  destination register that samples it: at most one destination period, since
  it is sampled at least two destination clocks after the request that follows
  it;
* the asynchronous assertion of a reset synchronizer: no bound.

================================  =================  =====================================  ========
Crossing                          From, to           Cell                                   Bound
================================  =================  =====================================  ========
PLL lock                          async, osc         ``reset_ctrl.u_lock_sync`` sync_bit    40 ns
reset requests (6)                reg_clk, osc       ``reset_ctrl.g_request`` sync_pulse    20 ns
answer left                       clk125, osc        ``reset_ctrl.u_reply`` sync_pulse      8 ns
ADC hold                          reg_clk, osc       ``reset_ctrl.u_hold_sync`` sync_bit    20 ns
settings replay hold              reg_clk, osc       ``reset_ctrl.u_replay_sync`` sync_bit  20 ns
scheduler's restart hold          eng_clk, osc       ``reset_ctrl.u_restart_sync``          13 ns
                                                     sync_bit
domain reset release (5)          osc, each domain   ``reset_sync``                         none
power-up resets (3)               osc, clk125/reg/   ``reset_sync``                         none
                                  dsp
reset copy presets                osc, each domain   ``reset_copy``                         none
settings reset for the bus        dsp_clk, reg_clk   ``reset_ctrl.u_cfg_reg`` sync_bit      10 ns
reset state for the bus (5)       each, reg_clk      ``reset_ctrl.g_status`` sync_bit       8 ns
PLL lock for the bus              osc, reg_clk       ``reset_ctrl.u_lock_reg`` sync_bit     20 ns
register request                  clk125, reg_clk    ``regbus_master.u_req_sync`` sync_bit  8 ns
register request words            clk125, reg_clk    held by the handshake                  20 ns
register answer                   reg_clk, clk125    ``regbus_master.u_ack_sync`` sync_bit  8 ns
register answer words             reg_clk, clk125    held by the handshake                  8 ns
bridge request (3)                reg_clk, target    ``reg_bridge.u_req_sync`` sync_bit     8 ns
bridge access words (3)           reg_clk, target    held by the handshake                  8 ns
bridge answer (3)                 target, reg_clk    ``reg_bridge.u_ack_sync`` sync_bit     8 ns
bridge answer words (3)           target, reg_clk    held by the handshake                  20 ns
ADC edge count                    dsp_clk, reg_clk   ``adc_clock_monitor.u_edge_sync``      10 ns
RTC                               reg_clk, eng_clk   ``haverhill_top.u_rtc_eng`` gray_sync  13 ns
ADC lost                          reg_clk, eng_clk   ``haverhill_top.u_lost_eng``,          13 ns
                                                     ``frame_reader.u_lost_sync``
1PPS input                        pin, reg_clk       ``rtc_pps.u_pps_sync`` sync_bit        20 ns
PHY interrupt                     pin, reg_clk       ``reg_core.u_int_sync`` sync_bit       20 ns
frame index                       dsp_clk, eng_clk   ``chan_buffers.u_frames_sync``         10 ns
channel buffer words              dsp_clk, eng_clk   dual-clock EBR, read only after the    none
                                                     frame index says the frame is written
``frame_seed``                    eng_clk, dsp_clk   held still while ``dsp_rst`` is        10 ns
                                                     asserted, sampled at its release
1PPS pulse                        reg_clk, clk125    ``packetizer.u_pps_sync`` sync_pulse   8 ns
``pps_rtc``, ``time_seconds``     reg_clk, clk125    held for a second, sampled 3 clocks    40 ns
                                                     after the pulse (packetizer)
receive FIFO                      rx_clk, clk125     ``mac_rx.u_fifo`` async_fifo           8 ns
decoded-bit queue                 eng_clk, clk125    ``out_queue.u_fifo`` async_fifo        8 ns
context load and store FIFOs (6)  eng_clk, clk125    ``ctx_port`` async_fifo                8 ns
context port resets (2)           both ways          ``ctx_port.u_c125_held``,              8 ns
                                                     ``u_eng_held`` sync_bit
================================  =================  =====================================  ========

The three ``sync_pulse`` crossings (reset requests, answer left and the 1PPS
pulse) take no reset on either side. The toggle and its copies in the
destination start equal from configuration and agree again after every
pulse, so a reset of one side alone, a lock loss included, can neither make
a pulse nor lose one that has been sent. A pulse that reaches its destination while that side is in
reset is dropped there, as the 1PPS pulse is during ``clk125_rst``. With a
reset on each side, a reset of one of them after an odd number of pulses
would read as a pulse of its own. The source pulses (``reset_request``,
``answer_left`` and ``pps_pulse``) start cleared from configuration as well,
because a four-state run would otherwise carry an unknown into the toggle at
its first edge and keep it.

An ``async_fifo`` holds two reset crossings (``sync_bit``) and two Gray
pointer crossings (``gray_sync``), all bounded as listed for the FIFO. Its
storage is read only after the write pointer has crossed, so the storage
itself has no bound beyond one read-clock period. The bridge bounds are those of the
fastest target (``clk125``). The table lists the crossings of every unit in the
top at this commit. The SRAM controller sits in
``clk125`` behind the context port and the power accumulators in ``dsp_clk``,
so neither adds a crossing of its own, and the trellis engines run in
``eng_clk`` alone.

``tb/unit/top/check_crossings.py`` reads a nextpnr report and compares the
worst path of every pair of clocks with the shorter of their periods, which
the rules above never exceed, so a pass covers every crossing of the pair. It
passes on the out-of-context runs of the register-bus master, the register
block and the reset controller, and fails on a copy of a report with one path
lengthened. No routed report of the whole top exists yet, so the full design's
crossings have not been checked against their bounds.

Register block in reg_clk
-------------------------

=======  ================  ====  ===========  ================================================
Address  Name              Type  Reset        Contents
=======  ================  ====  ===========  ================================================
0x0000   IDENTITY          ro    0x544C5258   "TLRX"
0x0001   VERSION           ro    0x00010000
0x0002   RESET             rw    0            write: 1 starts the reset of that bit (see
                                              above); read: [4:0] domains in reset
0x0003   STATUS            ro                 [0] ADC clock lost, [1] PLL locked, [2] PHY
                                              interrupt, [3] SPI busy, [4] MDIO busy,
                                              [5] ADC setup frames sent
0x0004   RTC_LOW           ro                 RTC bits 31:0; reading it latches bits 47:32
0x0005   RTC_HIGH          ro                 [15:0] RTC bits 47:32 latched by RTC_LOW
0x0006   PPS_RTC_LOW       ro    0            RTC at the last 1PPS edge, bits 31:0
0x0007   PPS_RTC_HIGH      ro    0            [15:0] RTC at the last 1PPS edge, bits 47:32
0x0008   TIME_NEXT         rw    0            seconds of the next 1PPS edge, +1 at each edge
0x0009   TIME_SECONDS      ro    0            seconds of the last edge (``time_seconds``)
0x000A   PPS_COUNT         ro    0            1PPS edges seen
0x0010   ADC_MONITOR       ro                 [0] lost, [1] restarting, [31:16] edges in the
                                              last window (1000 at 200 MHz)
0x0011   ADC_LOSSES        ro    0            losses flagged
0x0012   ADC_RETURNS       ro    0            qualified returns
0x0020   ADC_SPI           rw    0            write: send frame [23:0]; read: [31] busy,
                                              [30] setup frames sent, [7:0] read data
0x0021   ADC_PDWN          rw    0            [0] ``adc_pdwn``
0x0030   MDIO              rw    0            write: [27:26] opcode (01 write, 10 read),
                                              [25:21] PHY, [20:16] register, [15:0] data;
                                              read: [31] busy, [15:0] read data
=======  ================  ====  ===========  ================================================

Other addresses of 0x0000 to 0x00FF answer ``rb_err``. ``reg_rst`` clears
``ADC_PDWN``, ``ADC_LOSSES``, ``ADC_RETURNS``, the ``RTC_HIGH`` latch and the
SPI and MDIO read data.
The RTC, the 1PPS registers (0x0006 to 0x000A) and ``ADC_MONITOR`` follow the
power-up reset only.

A write to ``ADC_SPI`` or ``MDIO`` while its busy bit is set is ignored, so
the host polls busy between frames. After ``reg_rst`` the SPI master sends two
setup frames before any host frame:
0x001401 (register 0x14, output mode, two's complement) and 0x00FF01
(register 0xFF, transfer). These follow the common register map of
multi-channel pipelined ADCs with a three-wire port and must be checked
against the data sheet of the fitted part. The SPI clock is 6.25 MHz and MDC
1.56 MHz.

Verification
------------

``tb/unit/top/run.sh`` builds and runs six Verilator testbenches, runs the
cell-model testbench in Icarus as well, and runs the pin checker's test.

==============  ==========================================================  ========
Testbench       Covers                                                      Checks
==============  ==========================================================  ========
tb_cells        PLL lock and output frequencies, divider period, gearing    25
                bit order, ALIGNWD slip, STOP and RST, a stopped DCO, x1
                input and output DDR, DCCA gating, I/O registers and BB,
                a 5 us oscillator stop (lock low, outputs running on
                without a short half period, lock again after 64 clocks)
tb_bridge       answers at every unit delay from 1 to 16 clocks, unmapped   63
                and silent units, target clock stopped and restarted, a
                late answer after a stopped clock, target in reset, a
                request across the reset's end, a 40 MHz target
tb_reg_core     every register of the block, RTC rate and the latched high  65
                word, 1PPS capture and ``TIME_NEXT`` increment, the ADC
                setup frames, an SPI write and read against a three-wire
                ADC model with a bus-contention check, MDIO write and read
                against a PHY model, what ``reg_rst`` clears and keeps,
                no 1PPS pulse from ``reg_rst``
tb_monitor      power-up release and restart order, loss detection at 16    40
                phases, return timing, 1.5% and 0.5% fast clocks, 1.5%
                slow drift, dropout during qualification
tb_resets       power-up order, each domain reset alone with traffic to     166
                every window, reset start and length, other domains
                untouched, each reset copy released two clocks after its
                root, the two leaves of a copy equal in every clock, an
                access in the first cycle after each unit leaves
                reset, RTC through ``reg_rst``, the 1 ms timeout, a
                combined write, ADC clock loss through the reset path,
                settings kept through a ``dsp_clk`` reset and a loss, a
                settings write during each applied before the release, no
                replay at power-up, PHY reset, a PLL lock loss after an
                odd number of writes of every bit, and one with a write
                still waiting for its answer
tb_pps_release  the 1PPS input high when ``por_rst_reg`` ends, at power-up  46
                and after a 5 us oscillator stop: no pulse and every 1PPS
                register at 0, then one real edge taken after each release
==============  ==========================================================  ========

Each testbench was also run on a broken copy of the logic it guards and
failed: the bridge without its tag takes a late answer, the monitor with a 3%
window qualifies a 1.5% fast clock, a reset synchronizer without the
asynchronous assertion lets ``dsp_clk`` run its first edge after a return
outside reset, a reset controller that starts on any answer frame starts
the deferred resets 328 ns before the write's own answer has left, and an
IDDRX2F model with its bits in reverse order fails the bit-order check. In
the register block, a 1PPS edge that does not advance ``TIME_NEXT`` and an SPI
master that lets go of SDIO one bit late are both caught. A reset copy of
depth one fails the four copy-release checks, and a reset controller whose
replay hold does not keep ``dsp_rst`` up releases the domain after one replay
write instead of 66, so ``POWER_LENGTH`` written during the loss reads back
256. A reset controller whose pulse crossings take a reset on each side and
which keeps a waiting request through a lock loss fails eight of the
lock-loss checks. Six requests and one answer that nobody sent reach the
oscillator side, ``clk125``, ``rx_clk`` and ``reg_clk`` reset a second time
and ``phy_rst_n`` falls after the loss, and the waiting write resets
``clk125`` and the PHY after the loss's own reset. With the 1PPS
synchronizer cleared to 0, ``tb_pps_release`` fails six checks, because a
pulse follows each release and ``PPS_COUNT`` and ``TIME_NEXT`` read 1. That
bench wires the PLL model, ``reset_ctrl`` and ``reg_core`` as in the top and
sees the pulse that the packetizer would turn into a time packet, not the
packet itself.

In ``tb_resets`` the register-driven ``dsp_clk`` reset with one settings
write during it lasts 3.35 us instead of 2.56 us, and after an ADC clock loss
``dsp_rst`` falls 16.0 us after the monitor clears the loss (66 replay
writes) and 1,022.7 us after the clock returned. The settings stand-in of the
bench answers writes during ``dsp_rst`` as the channelizer must. The
channelizer and capture registers themselves are not in this bench.

``tb/unit/top/ooc_timing.sh`` places and routes the register-bus master with
its bridges and the settings shadow, the register block and the reset
controller out of context. The script fails when any clock misses its target,
as it did on a test block with a 64-bit multiply in ``reg_clk`` (30 MHz).
The figures before and after the reset copies, the shadow and the bridge
changes:

===============  =========  ==========  =========  ==========
Block            Clock      Before      After      Target
===============  =========  ==========  =========  ==========
regbus_master    clk125     204.6 MHz   180.9 MHz  166.7 MHz
regbus_master    dsp_clk    209.8 MHz   165.0 MHz  133.3 MHz
regbus_master    eng_clk    235.7 MHz   168.4 MHz  100.0 MHz
regbus_master    reg_clk    204.2 MHz   130.2 MHz  66.7 MHz
reg_core         reg_clk    137.2 MHz   137.2 MHz  66.7 MHz
reset_ctrl       clk125     220.1 MHz   208.7 MHz  166.7 MHz
reset_ctrl       osc_clk    189.0 MHz   188.5 MHz  33.3 MHz
===============  =========  ==========  =========  ==========

The crossing check passes on all three blocks in both runs. The master got
slower on every clock but stays above its targets. Its slowest ``reg_clk``
path now runs from the shadow's scan pointer through the stored word to the
bridge's write data.

``make net-rx-reset`` runs a directed case of the network unit
(``tb/unit/net/tb_rx_after_reset.sv``). It pulses the ``clk125_rst`` root and
then the ``rx_rst`` root for 2.56 us and hands each to the unit through two
flops of its clock, as ``reset_copy`` does in the top. An ARP request for our
address starts at every 1 ns from 160 ns before the root's release to 400 ns
after it (200 ns for ``rx_rst``), and ``rx_clk`` drifts about 5 ns against
``clk125`` from one trial to the next, so the trials near the release meet
it at many phases. Every frame whose preamble starts less than 8 ns before
the release, or later, must be received, answered and counted in
``RX_FRAMES`` with nothing in ``RX_OVERFLOW``. The 8 ns are the clock we
leave for a late synchronizer. The frame parser must take no byte during
``clk125_rst``. The table gives preamble starts from the root's falling
edge, with the case of commit 6d955a1 (``make net-rx-reset``) run on the
``mac_rx`` of two commits:

==========================  ==============  ===========  =================  ==========================
``mac_rx``                  Reset           Latest lost  Earliest received  Result
==========================  ==============  ===========  =================  ==========================
one register (628ca8e)      ``clk125_rst``  +5.4 ns      +6.3 ns            fails, 17 lost from -8 ns
one register (628ca8e)      ``rx_rst``      -2.0 ns      +6.0 ns            fails, 8 lost from -8 ns
three registers (6d955a1)   ``clk125_rst``  -10.3 ns     -9.4 ns            passes
three registers (6d955a1)   ``rx_rst``      -18.0 ns     -10.0 ns           passes
==========================  ==============  ===========  =================  ==========================

With the receive FIFO's reset hold stretched from 4 to 40 clocks the case
fails with 62 and 46 frames lost. The earlier form of the case drove the
unit's reset straight from the trial, without the copy flops, and passed the
one-register MAC.

In the top-level case ``resets_clk125`` the ARP request and the two reads
sent at the ``clk125_rst`` release are answered in order (commit 6d955a1,
``sh tb/top/run_case.sh resets_clk125 verilator``), and the case fails only
on the multi-h channels' transmitted bits. The frames had never been dropped.
The capture checker expected an answer to the ARP request sent during the
reset, which the case marks as lost, and so judged every later answer one
out of step. The same capture fails the old checker with eight answer
checks. The PHY model starts these frames 8 to 14 ns after the release, so
the case did not reach the one-register MAC's loss either.

The testbenches use the register-bus master with small scratch units, not
the real units, so the effect of each reset on the units' own traffic is
covered by the units' testbenches and the top-level testbench, not here.

With every unit in the top, the top-level testbench ran the smoke case in
Verilator (3.4 ms, no model error, register answers and packets of all four
channels on the wire) and a 200 us four-state Icarus run of the flattened top
on the models of ``tb/cells``, which found no unknown output after reset. A
run of the same bench that wrote bits 0 to 4 of ``RESET`` one at a time
through the Ethernet port got every answer back with status 0, as well as the
access that followed each reset (after the ``clk125`` reset, ``DATA_ENABLE``
reads back cleared).
