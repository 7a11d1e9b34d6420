Pin and register interface
==========================

Seen from its pins the receiver talks to three parts on the board and takes
two timing inputs. The ADC delivers samples on 15 LVDS pairs with its own data
clock and is set up over a three-wire serial port. The PHY carries every byte
to and from the host over RGMII and is managed over MDIO. The SRAM holds the
channel contexts between blocks. A 25 MHz oscillator and a 1PPS input set the
clocks and the time. The host reaches every register through the register protocol on the
Ethernet port (``doc/packets.rst``), so a testbench that drives the pins and
talks to that port can verify the whole design.

Ports
-----

The port list is that of ``rtl/top/haverhill_top.sv`` and the placement that
of ``constraints/haverhill.lpf``. The ADC inputs are LVDS25 with the on-die
100 ohm termination, and only the P ball of each pair is named (the N ball is
taken by the buffer). Every SRAM pin is LVCMOS33 at 8 mA and fast slew.

=============  =====  =====  ===========  ====  ================================================
Port           Width  Dir    Standard     Bank  Clock or timing reference
=============  =====  =====  ===========  ====  ================================================
osc_25m        1      in     LVCMOS33     0     25 MHz, PLL reference and reset controller clock
pps_in         1      in     LVCMOS33     1     asynchronous, rising edge taken by a two-flop
                                                synchronizer on ``reg_clk`` (20 ns resolution)
adc_dco        1      in     LVDS         6     200 MHz ADC data clock, becomes ``adc_eclk``
adc_data       14     in     LVDS         6     one sample per DCO period, eye centred on the
                                                rising DCO edge, IDDRX2F on ``adc_eclk``
adc_or         1      in     LVDS         6     as ``adc_data``
adc_spi_sclk   1      out    LVCMOS25     6     6.25 MHz from ``reg_clk``, idles low
adc_spi_csn    1      out    LVCMOS25     6     low for one 24-bit frame
adc_spi_sdio   1      inout  LVCMOS25     6     changed after the falling SCLK edge and sampled
                                                by the ADC on the rising edge, read data taken
                                                at the falling edge
adc_pdwn       1      out    LVCMOS25     6     static, register ``ADC_PDWN``
rgmii_txc      1      out    LVCMOS25     2     ``clk125`` forwarded by ODDRX1F, in phase with
                                                the data (PHY transmit delay assumed on)
rgmii_txd      4      out    LVCMOS25     2     ODDRX1F on ``clk125``, bits 3:0 in the first half
rgmii_tx_ctl   1      out    LVCMOS25     2     as ``rgmii_txd``
rgmii_rxc      1      in     LVCMOS25     2     125 MHz from the PHY, becomes ``rx_clk``
rgmii_rxd      4      in     LVCMOS25     2     IDDRX1F on ``rx_clk`` (PHY delay assumed on)
rgmii_rx_ctl   1      in     LVCMOS25     2     as ``rgmii_rxd``
phy_mdc        1      out    LVCMOS25     2     1.5625 MHz from ``reg_clk``
phy_mdio       1      inout  LVCMOS25     2     changed in the low half of MDC, read data taken
                                                just before the rising edge
phy_rst_n      1      out    LVCMOS25     2     ``osc_25m``
phy_int_n      1      in     LVCMOS25     2     asynchronous, two-flop synchronizer on
                                                ``reg_clk``
sram_clk       1      out    LVCMOS33     4     ``clk125`` inverted through an ODDRX1F, low
                                                until the power-up hold ends, then runs,
                                                also through ``clk125_rst``
sram_addr      20     out    LVCMOS33     4, 3  I/O register on the rising ``clk125`` edge
sram_dq        36     inout  LVCMOS33     3     as ``sram_addr``, a read word captured on the
                                                third ``clk125`` edge after its address
sram_ce_n      1      out    LVCMOS33     4     as ``sram_addr``
sram_we_n      1      out    LVCMOS33     4     as ``sram_addr``
sram_oe_n      1      out    LVCMOS33     4     as ``sram_addr``
sram_adsc_n    1      out    LVCMOS33     4     held low, so every edge with ``sram_ce_n`` low
                                                takes a command
=============  =====  =====  ===========  ====  ================================================

``adc_spi_sdio``, ``phy_mdio`` and ``phy_int_n`` have the internal pull-up,
and the SRAM data pins have none. Banks 2 and 6 are at 2.5 V and the others
at 3.3 V. The configuration flash uses the dedicated pins of bank 8 and is
not a port. The balls are listed
lowest bit first, with the N ball of each LVDS pair in parentheses.

===============  ==============================================================
Port             Balls
===============  ==============================================================
osc_25m          A2
pps_in           B13
adc_dco          H3 (J3)
adc_data[6:0]    H2 (H1), K2 (J1), K3 (L3), L2 (M1), K1 (L1), N1 (N2), N3 (M3)
adc_data[13:7]   P4 (P5), R4 (T5), V4 (U5), W4 (V6), T3 (U3), P2 (P1), V1 (U2)
adc_or           V3 (W1)
adc_spi_sclk     P6
adc_spi_csn      N4
adc_spi_sdio     R6
adc_pdwn         T4
rgmii_txc        J21
rgmii_txd        K21 H23 L22 F22
rgmii_tx_ctl     F23
rgmii_rxc        N21
rgmii_rxd        K23 L23 K22 J23
rgmii_rx_ctl     M21
phy_mdc          H21
phy_mdio         F25
phy_rst_n        F26
phy_int_n        E23
sram_clk         AA22
sram_ce_n        AA23
sram_we_n        AB24
sram_oe_n        AA24
sram_adsc_n      AB25
sram_addr[8:0]   AA25 AE25 AD25 AF25 AE26 AD26 AC26 AB26 AA26 (bank 4)
sram_addr[19:9]  V24 W26 W25 W24 V26 U25 U26 T26 P25 P26 T25 (bank 3)
sram_dq[11:0]    R26 T24 U24 R24 P24 W23 V21 W22 W21 V23 U22 U21
sram_dq[23:12]   U23 R23 T22 R21 T23 P23 P22 P21 N23 N26 N25 N24
sram_dq[35:24]   M24 L25 M26 K26 L26 K25 J26 K24 L24 H24 J24 H25
===============  ==============================================================

The six internal clocks are ``adc_eclk`` (200 MHz, the DCO), ``dsp_clk``
(100 MHz, the DCO divided by two), ``eng_clk`` (75 MHz), ``clk125``
(125 MHz) and ``reg_clk`` (50 MHz) from the PLL, and ``rx_clk`` (the PHY's
receive clock). ``dsp_clk`` follows the ADC, so it stops when the DCO stops.

Normal operation
----------------

Power-up
~~~~~~~~

The table gives the order of events at the pins after configuration. The
times are counted from the end of configuration.

=====================  ==========================================================
Time                   Event
=====================  ==========================================================
0                      ``phy_rst_n`` and ``adc_pdwn`` are low, so the ADC runs.
                       ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are high,
                       ``sram_dq`` is not driven and ``sram_clk`` is low. The
                       SRAM pins stay so until the power-up hold ends, whatever
                       the first ``clk125`` pulses look like, then ``sram_clk``
                       starts and the strobes follow the controller 16 clocks
                       later. The other outputs of the PLL domains take their
                       reset levels on the first edges of their clocks.
10.24 us               The power-on count of 256 oscillator clocks ends.
T + 10.24 us           The PLL lock has been seen for 256 oscillator clocks,
                       counted from the later of lock and the end of the
                       power-on count (T). ``eng_clk``, ``clk125``, ``rx_clk``
                       and ``reg_clk`` leave reset, the RTC starts from 0 and
                       the register port can answer. The reset testbench,
                       whose PLL model locks after 64 clocks, gets its first
                       answer 21 us after configuration.
about 8 us later       The two ADC setup frames have been sent (see below).
about 1 ms later       The DCO has been within 1% of 200 MHz for 100 windows
                       of 10 us, the edge clock is restarted and ``dsp_rst``
                       falls (1.03 ms after configuration in the reset
                       testbench). Sample 0 is the first pair captured after
                       that.
10.5 ms                ``phy_rst_n`` rises, 262,400 oscillator clocks after
                       configuration.
=====================  ==========================================================

A loss of PLL lock at any later time takes the design back to the lock check.
Every domain is then reset again, the power-up state (RTC, register session,
clock monitor) included.

ADC setup
~~~~~~~~~

When ``reg_rst`` falls the SPI master sends two frames before it takes any
host frame: 0x001401 (register 0x14, two's complement output) and 0x00FF01
(register 0xFF, transfer). A frame is 24 bits MSB first (read flag, two
length bits, 13 address bits, 8 data bits), so ``adc_spi_csn`` is low for
about 4 us per frame. The same two frames go out again after every
``reg_rst``, including one written through ``RESET``. The receiver never
writes the PHY by itself. MDIO frames are sent only when the host writes
``MDIO``.

Host traffic and data
~~~~~~~~~~~~~~~~~~~~~

Once the PHY is out of reset and the link is up, the receiver answers ARP
requests and echo requests for its IP address and takes register requests on
UDP port ``REG_PORT``. Every well-formed request is answered with one 16-byte
datagram from ``REG_PORT`` to the request's own MAC, IP and port. The defaults are MAC
02:00:00:00:00:01 and 192.168.10.2, with port 50001.

No data leaves until the host sets it up, because every channel starts
disabled and ``DATA_ENABLE`` starts at 0. A typical bring-up writes the data
destination (``DATA_DST_*``, ``DATA_PORTS``), each channel's ``RATE``,
``LOOP`` and ``CONTROL``, and finally ``DATA_ENABLE``. Channel c's blocks end
at the frames f with f mod 256 = 8c, a frame being 32 ``dsp_clk`` cycles
(320 ns) and a full block 81.92 us. Each block becomes one PCM packet, and
each 1PPS edge one time packet. The packets are gathered into UDP datagrams
of at most ``DGRAM_LIMIT`` payload bytes, each sent at the latest 100 us after
its first packet started. The byte layouts of packets, datagrams and frames
are in ``doc/packets.rst``. While ``DATA_ENABLE`` is 0 the packets are still
built, numbered and counted, and then dropped (``PACKETS_DROPPED``).

The SRAM is busy only while contexts move. Each dispatched block with a valid
context loads 40 (SOQPSK) or 128 (multi-h) words from word address c * 128,
and each finished block stores its context there again.

Register access
---------------

Registers are 32 bits wide and have 16-bit word addresses. The host first
sends a SYNC with a tag of its own and gets a session identifier back. It then
sends each READ or WRITE with that identifier and the next sequence number, and
the answer carries one of four statuses.

======  ==========  ================================================================
Status  Meaning     Given for
======  ==========  ================================================================
0       ok          the unit answered (a WRITE answer echoes the write data)
1       unmapped    an address that no register holds, inside a window or
                    outside all of them, a write to a network counter or to a
                    read-only ``eng_clk`` address, a read of 0x0309-0x030F
2       timeout     the domain is in reset or its clock is stopped
3       rejected    wrong session identifier or sequence number, or a source
                    address or port other than the session's, nothing
                    executed
======  ==========  ================================================================

Statuses 1 and 2 are final. The request counts as executed, and the host does
not retry it under the same number. The ``reg_clk`` window answers one
``reg_clk`` clock after the request. An access to another domain crosses a
bridge and takes about 20 ``reg_clk`` clocks. A bridge gives up after 64
``reg_clk`` clocks (1.28 us) on its own side, or after 32 clocks of the
target domain without an answer there.

=================  ========  ================================================
Addresses          Domain    Reset of the settings
=================  ========  ================================================
0x0000-0x00FF      reg_clk   ``reg_rst``, some registers power-up only
0x0100-0x01FF      clk125    ``clk125_rst``
0x0200-0x02FF      dsp_clk   settings on ``cfg_rst`` (power-up), the rest on
                             ``dsp_rst``, which every ADC clock loss asserts
0x0300-0x03FF      eng_clk   ``eng_rst``
0x1000-0x13FF      dsp_clk   per channel c, 0x1000 + 32c + r
0x2000-0x23FF      eng_clk   per channel c, 0x2000 + 32c + r
=================  ========  ================================================

The access column uses R (read only), RW, W (a write starts an action) and
WC (any write clears). A write to an R register in the ``dsp_clk`` windows is
answered with status 0 and ignored.

reg_clk, 0x0000-0x00FF
~~~~~~~~~~~~~~~~~~~~~~

Every other address of the window answers status 1. "POR" in the reset column
means that the register follows the power-up reset (and PLL lock loss) only,
and ``reg_rst`` leaves it alone.

=======  ============  ======  ==========  ============================================
Address  Name          Access  Reset       Fields and effect
=======  ============  ======  ==========  ============================================
0x0000   IDENTITY      R       0x544C5258  "TLRX"
0x0001   VERSION       R       0x00010000
0x0002   RESET         W, R    0           A 1 in bit b starts a reset pulse of 64
                                           oscillator clocks (2.56 us). Bits 0
                                           (``dsp_clk``) and 1 (``eng_clk``) start at
                                           once. Bits 2 (``clk125``), 3 (``rx_clk``),
                                           4 (``reg_clk``) and 5 (PHY, ``phy_rst_n``
                                           low for 10.5 ms) start when the write's
                                           answer has left, or after 1 ms. A read
                                           gives the domains in reset in bits 4:0 in
                                           the same order.
0x0003   STATUS        R                   [0] ADC clock lost, [1] PLL locked, [2] PHY
                                           interrupt (``phy_int_n`` low), [3] SPI busy,
                                           [4] MDIO busy, [5] setup frames sent
0x0004   RTC_LOW       R       POR         RTC bits 31:0 (10 MHz ticks), the read
                                           latching bits 47:32
0x0005   RTC_HIGH      R       0           [15:0] RTC bits 47:32 latched by the last
                                           read of RTC_LOW
0x0006   PPS_RTC_LOW   R       0, POR      RTC at the last 1PPS edge, bits 31:0
0x0007   PPS_RTC_HIGH  R       0, POR      [15:0] RTC at the last 1PPS edge, bits 47:32
0x0008   TIME_NEXT     RW      0, POR      seconds of the next 1PPS edge since
                                           1 January 00:00:00 UTC, +1 at every edge
0x0009   TIME_SECONDS  R       0, POR      seconds of the last edge, sent in its time
                                           packet
0x000A   PPS_COUNT     R       0, POR      1PPS edges seen
0x0010   ADC_MONITOR   R       POR         [0] ADC clock lost, [1] edge clock
                                           restarting, [31:16] ``dsp_clk`` edges in the
                                           last 10 us window (1000 nominal)
0x0011   ADC_LOSSES    R       0           losses flagged
0x0012   ADC_RETURNS   R       0           qualified returns, the one at power-up
                                           included
0x0020   ADC_SPI       W, R    0           A write sends frame [23:0] and is ignored
                                           while busy. A read gives [31] busy, [30]
                                           setup frames sent and [7:0] the data of
                                           the last read frame.
0x0021   ADC_PDWN      RW      0           [0] drives ``adc_pdwn``
0x0030   MDIO          W, R    0           A write sends a frame with [27:26] opcode
                                           (01 write, 10 read), [25:21] PHY address,
                                           [20:16] register and [15:0] data, and is
                                           ignored while busy. A read gives [31] busy
                                           and [15:0] the data of the last read.
=======  ============  ======  ==========  ============================================

Writes to read-only addresses of this window are answered with status 0 and
ignored. Bit 4 of ``RESET`` reads as 0 in practice, because the window cannot
answer while ``reg_rst`` is asserted. The SPI busy bit is also set from
``reg_rst`` until both setup frames have been sent, so the host polls busy
before its first ADC frame. An SPI frame takes about 4 us and an MDIO frame
about 41 us. The clock monitor starts with the clock marked lost, so
``STATUS`` bit 0 reads 1 until ``dsp_rst`` first falls, and ``ADC_RETURNS``
reads 1 from then on until a loss or a ``reg_rst``.

clk125, 0x0100-0x01FF
~~~~~~~~~~~~~~~~~~~~~

The network registers answer one ``clk125`` clock after the request, and
every unlisted address of the window answers status 1. Every setting is used from the
next frame, packet or datagram that the network logic starts, and every
register returns to its reset value at ``clk125_rst``.

=======  ===============  ======  ==========  ===========================================
Address  Name             Access  Reset       Fields and effect
=======  ===============  ======  ==========  ===========================================
0x0100   MAC_HIGH         RW      0x00000200  [15:0] our MAC bytes 0 and 1
0x0101   MAC_LOW          RW      0x00000001  our MAC bytes 2 to 5
0x0102   IP_ADDR          RW      0xC0A80A02  our IPv4 address
0x0103   DATA_DST_IP      RW      0xC0A80A01  data destination IPv4 address
0x0104   DATA_DST_MAC_HI  RW      0x0000FFFF  [15:0] data destination MAC bytes 0 and 1
0x0105   DATA_DST_MAC_LO  RW      0xFFFFFFFF  data destination MAC bytes 2 to 5
0x0106   DATA_PORTS       RW      0xC350C350  [31:16] destination port, [15:0] source
                                              port of data datagrams
0x0107   REG_PORT         RW      0x0000C351  [15:0] UDP port of the register protocol
0x0108   DGRAM_LIMIT      RW      0x000005C0  [10:0] UDP payload limit in bytes. Reads
                                              return the value written, and the limit
                                              used is clamped to 160 to 1,472.
0x0109   DATA_ENABLE      RW      0           [0] send data datagrams, checked at each
                                              packet start, so a packet is sent or
                                              dropped whole
0x010A   TIME_CSDW        RW      0x00000041  time packet CSDW bits 15:12, 8 and 7:0,
                                              the other bits reading as 0
0x0110   RX_FRAMES        R       0           good frames received
0x0111   RX_FCS_ERRORS    R       0           frames dropped for a bad FCS
0x0112   RX_DROPPED       R       0           good frames not answered
0x0113   RX_OVERFLOW      R       0           frames lost to a full receive FIFO or
                                              ``rx_rst``
0x0114   TX_FRAMES        R       0           frames sent
0x0115   DGRAMS_SENT      R       0           data datagrams sent
0x0116   PCM_PACKETS      R       0           PCM packets built
0x0117   TIME_PACKETS     R       0           time packets built
0x0118   TIME_ERRORS      R       0           1PPS edges with a time past the year
0x0119   CARRY_DROPPED    R       0           carried bits dropped at a restart
0x011A   RECORD_ERRORS    R       0           output records with a bad tag or length
0x011B   REG_EXECUTED     R       0           READ and WRITE requests executed, each
                                              counted as its access completes, so a
                                              read of this register leaves itself out
                                              (SYNC is not counted)
0x011C   REG_REPEATS      R       0           requests answered from the saved answer
0x011D   REG_REJECTS      R       0           requests rejected
0x011E   REG_MALFORMED    R       0           register datagrams dropped as malformed
0x011F   PACKETS_DROPPED  R       0           packets dropped while data is disabled
0x0120   SRAM_BUSY        R       0           clocks in which the SRAM controller holds
                                              work
0x0121   SRAM_WORDS       R       0           clocks in which the controller issues a
                                              word, so the bus efficiency over an
                                              interval is the word count over the busy
                                              count
=======  ===============  ======  ==========  ===========================================

The counters are 32 bits and wrap, and a write to one answers status 1. A
counter at 0x0110 to 0x011F shows an event at most 17 ``clk125`` clocks
(136 ns) after it. A
write to ``MAC_*``, ``IP_ADDR`` or ``REG_PORT`` is in force before its own
answer is sent, so that answer already leaves from the new address or port.
The host must therefore send its next request to the new values.

dsp_clk, 0x0200-0x02FF and 0x1000-0x13FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers sit in the ADC clock's domain. They answer two (capture) or
three (channelizer) ``dsp_clk`` clocks after the request. An address that no
unit holds is answered with status 1 by the register-bus master without a
bridge crossing, also while the ADC clock is stopped. The settings
(``POWER_LENGTH``, ``FFT_SHIFT``, ``EQ_I`` and ``EQ_Q``) follow the power-up
reset only and are kept through every ``dsp_rst`` and ADC clock loss. A
settings write made while the domain is in reset or its clock is stopped
answers status 2 but is in force when ``dsp_rst`` falls (``doc/clocks.rst``,
settings through a reset). The counters, ``CAP_COUNT_*`` and the power
readouts return to 0 at each ``dsp_rst``. The per-channel offsets r are 0, 1 and 4 to 7.

================  ==============  ======  ======  ===========================================
Address           Name            Access  Reset   Fields and effect
================  ==============  ======  ======  ===========================================
0x0200            CAP_COUNT_LOW   R       0       pair count k since sample 0, bits 31:0,
                                                  the read holding bits 47:32
0x0201            CAP_COUNT_HIGH  R       0       [15:0] bits 47:32 held by the last read of
                                                  0x0200
0x0202            CAP_STATUS      R       0       [0] ``cap_valid``, [1] ``hb_valid``
0x0210            POWER_LENGTH    RW      256     Power period in frames (0 publishes
                                                  nothing).
                                                  A write discards the partial sums and
                                                  starts new periods at the next frame.
0x0220            FFT_SHIFT       RW      0x1F    [4:0], bit t shifting FFT stage t + 1,
                                                  from the next frame that enters the FFT
                                                  after the write
0x0221-0x0225     OVF_STAGE1-5    R, WC   0       saturations in FFT stage 1 to 5,
                                                  saturating at 0xFFFFFFFF
0x1000 + 32c      EQ_I            RW      32768   [17:0] in-phase gain of channel c, 1.0 =
                                                  2^15, sign-extended on read
0x1000 + 32c + 1  EQ_Q            RW      0       [17:0] quadrature gain, as EQ_I
0x1000 + 32c + 4  POWER_LOW       R       0       bits 31:0 of the last completed period's
                                                  64-bit sum of i^2 + q^2, the read
                                                  holding bits 63:32
0x1000 + 32c + 5  POWER_HIGH      R       0       bits 63:32 held by the last read of any
                                                  channel's POWER_LOW
0x1000 + 32c + 6  POWER_PERIODS   R       0       completed periods of channel c
0x1000 + 32c + 7  POWER_FRAME     R       0       frame index at the end of the last
                                                  completed period
================  ==============  ======  ======  ===========================================

A gain write goes into a pending register that reads back at once. It becomes
the active gain at channel c's next block boundary, from the channel's sample
of frame f with f mod 256 = 8c onward. A write that lands in the clock of that
boundary decision waits for the next boundary, 256 frames later. If the two
rails are written on either side of a boundary, the first boundary applies
the new I with the old Q, and the next one both. A read of ``POWER_LOW`` for
a channel that has not yet completed a period returns 0 and sets the held
high word to 0. One held word serves every channel, so the host reads
``POWER_LOW`` and ``POWER_HIGH`` of one channel back to back.

eng_clk, 0x0300-0x03FF and 0x2000-0x23FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler answers a write one ``eng_clk`` clock after the request and a
read after three. A write anywhere in 0x0300 to 0x030F or to the per-channel
offsets 3 to 5, and a read of 0x0309 to 0x030F, answer status 1, and so do
0x0310 to 0x03FF and the per-channel offsets 6 to 31, which no unit holds. Every register is cleared by ``eng_rst``, and the settings
read 0 until they are written.

================  ===============  ======  =====  ===========================================
Address           Name             Access  Reset  Fields and effect
================  ===============  ======  =====  ===========================================
0x2000 + 32c      CONTROL          RW      0      [0] enable, [1] waveform (0 SOQPSK-TG,
                                                  1 multi-h)
0x2000 + 32c + 1  RATE             RW      0      timing NCO step per channel sample,
                                                  2^32 = 1 symbol
0x2000 + 32c + 2  LOOP             RW      0      gain codes, [4:0] phase proportional,
                                                  [9:5] phase integral, [14:10] timing
                                                  proportional, [19:15] timing integral,
                                                  [24:20] frequency (``doc/engines.rst``).
                                                  Multi-h only: [29:25] acquisition
                                                  (differential) frequency code, [31:30]
                                                  acquisition scale less one. SOQPSK-TG
                                                  keeps [31:25] as written, unused
0x2000 + 32c + 3  CHAN_STATUS      R       0      [0] busy, [1] context valid, [2] waveform
                                                  in use, [3] store begun
0x2000 + 32c + 4  DISPATCHED       R       0      blocks of channel c dispatched
0x2000 + 32c + 5  LATE             R       0      blocks of channel c dispatched late,
                                                  copied late or dropped for age
0x0300            LATE_TOTAL       R       0      blocks dispatched late, copied late or
                                                  dropped for age, all channels
0x0301            DISPATCH_TOTAL   R       0      blocks dispatched, all channels
0x0302            DROPPED_TOTAL    R       0      blocks dropped for age or lost at a
                                                  restart from frame 0, all channels
0x0303            UNEXPECTED_ACKS  R       0      store acknowledgments for idle channels
0x0304            FRAME_COUNT      R       0      the reader's 32-bit frame count
0x0305            STARTS           R       0      starts of the stream seen by the reader
0x0306            INDEX_ERRORS     R       0      restarts at an unexpected frame
0x0307            RESTART_FRAME    R       0      restart frame of the current epoch
0x0308            RESEED_FRAME     R       0      write frame index offered for the next
                                                  restart
================  ===============  ======  =====  ===========================================

``CONTROL``, ``RATE`` and ``LOOP`` take effect at the next block of the
channel that the scheduler dispatches or skips, and they travel in that
block's descriptor, so a block already dispatched keeps the values it left
with. A write that lands while the channel's block is in the scan pipeline
(stages R to B, three ``eng_clk`` clocks) applies from the block after. A
disabled channel's blocks are skipped, and each skip marks its context
invalid.

A waveform change reaches a running channel one block late. The next block
still runs on an engine of the old waveform, with ``flush`` set and with the
``RATE`` and ``LOOP`` of the block before it, whatever was written since, so
that engine delivers every pending decision of the old waveform. The block
after it runs on the new waveform with the current ``RATE`` and ``LOOP`` and
starts from acquisition. The three writes can come in any order, as long as
no block of the channel is dispatched between them. Writing ``CONTROL``
first, and ``RATE`` and ``LOOP`` within one block period (81.92 us) after it,
is always safe.

A block is dropped for age if it is still not dispatched 512 frames after
it was ready, and it then counts in ``LATE``, ``LATE_TOTAL`` and
``DROPPED_TOTAL``. A block lost at a restart from frame 0 (see the
``dsp_rst`` row below) counts in ``DROPPED_TOTAL`` only. A block whose copy
into the engine ends 256 or more frames after it was ready counts once in
``LATE`` and ``LATE_TOTAL``, like one dispatched that late.

Meeting requests
----------------

Two slots and one channel context
    This cannot happen. A channel has one block in flight, from its dispatch until
    the SRAM controller acknowledges the block's context store, so no second
    slot can load the context while the first still owns it. A load issued
    right behind the store of its channel reads the new words, because the
    controller keeps its commands in order. This protocol was model-checked
    (``doc/scheduler.rst``). A channel is freed without an acknowledgment
    only by ``ctx_cancel`` after a ``clk125_rst``, when its store had begun.
    Its context is then marked invalid, so the next block starts from
    acquisition and never reads the partial store.

A register write and a block boundary of the same channel
    For ``EQ_I`` and ``EQ_Q``, a write in the clock of the boundary decision
    applies at the next boundary, 256 frames later. For ``CONTROL``, ``RATE``
    and ``LOOP``, a write while the block is between stages R and B applies
    to the next block. In both cases the outcome is fixed by the cycle, so a
    testbench reads the applied frame from the ``cfg_change`` outputs of the
    two units (``doc/channelizer.rst``, ``doc/scheduler.rst``). A
    ``POWER_LENGTH`` write starts new periods at the next frame whatever the
    period position, and a period that was about to end is discarded.

Two register requests, duplicate and new
    One request executes at a time, in arrival order, and later requests wait
    in the receive FIFO. A duplicate of the last executed request (equal in
    all 16 bytes) gets the saved answer again and is not executed. This holds
    also when the duplicate arrives while the original is still executing,
    because it waits and then matches. A duplicate of an older request, or
    any other request whose number is not the next one, is rejected with
    status 3 under its own number, with the expected number in the data.

Two register requests from different sessions
    The receiver keeps one session, bound to the IPv4 address and UDP port
    of the SYNC that opened it. A READ or WRITE that carries any other
    identifier, or comes from another address or port, is rejected
    (status 3). A SYNC other than a copy of the one
    that opened the current session opens a new session under a new
    identifier at once, after which the old session's requests are rejected.
    Two hosts can therefore not share the port, and the order in which their
    SYNCs arrive decides which one is served. A late copy of an older
    session's SYNC also opens a new session. Its identifier is one that no
    request carries, so nothing runs twice, but the current host loses its
    session and must send a new SYNC (``doc/packets.rst``, stale SYNC).

A register access to a domain in reset or without a clock
    An address that no unit holds answers status 1 in every state of its
    domain, because it never reaches a bridge. For every other address the
    bridge raises its request only while the domain is out of reset, has
    its clock (for ``dsp_clk``, while the monitor shows no loss) and has
    cleared its previous answer. Otherwise it answers status 2 after 64
    ``reg_clk`` clocks. A request that is waiting when the reset ends is not
    executed later, because the target side first waits to see the request
    low. If the clock stops or the reset arrives after the target has taken
    the access, the answer is also status 2 but the write may or may not have
    been executed. The domain's reset then clears the register anyway, so the
    end state is the reset value. The ``dsp_clk`` settings are the
    exception: a write to one of them that answers status 2 is kept in a
    shadow in ``reg_clk`` and written into the domain before ``dsp_rst``
    falls, so the end state is the value written. A late answer from such an access is told
    apart by a tag and never taken for the next access. A ``reg_clk`` window
    access caught by ``reg_rst`` answers status 2 in the same way.

A write to ``RESET`` and its own answer
    The ``dsp_clk`` and ``eng_clk`` resets start at once, about 0.1 us after
    the write is answered inside the device. The other four wait until the
    answer frame has left the MAC, or 1 ms if no frame leaves, so a write
    never cuts off its own answer. A repeat frame sent while the answer is
    outstanding is taken for it and can start the reset one frame early.
    After bit 2 every ``clk125`` setting is back at its reset value. A host
    that had moved ``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDR`` or ``REG_PORT`` and
    lost the answer sends its retry to the reset values (02:00:00:00:00:01,
    192.168.10.2, port 50001), where the saved answer is given. The same
    retry to the moved address is not answered. The session is kept, so the
    retry is not executed again.

ADC clock loss during a block
    The monitor flags a stop at the end of the 10 us window it falls in, or
    of the next one, and then asserts ``dsp_rst``. Samples captured before
    that are processed as normal. A clock that drifts out of tolerance rather
    than stopping is not marked in the samples taken before the flag.
    Every channel's block that holds frame S - 1, the last complete frame,
    ends at S and carries ``gap``, a full block that ends exactly at S
    included. Its packet takes every bit of the block with the GAP
    flag and zero fill to the next 16-bit word, so nothing is carried, and
    the engine stores only its loop state. The ``dsp_clk`` settings keep
    their values, and the counters and power readouts return to 0.
    Accesses to the ``dsp_clk`` windows answer status 2 until the clock has
    been qualified for 1 ms, the shadow has written all 66 settings again
    (about 16 us) and ``dsp_rst`` has fallen. Settings written during the
    loss are in force after it. The stream resumes at
    the multiple of 8 at or above S (``RESEED_FRAME``) about 1.1 ms after the
    clock returns. Each channel's first block after the restart carries
    ``first`` and loads the context of the gap block's store.

A 1PPS edge during a time-packet send
    The edge's RTC and seconds are captured in ``reg_clk`` and copied into
    ``clk125`` three clocks after the synchronized pulse, then converted and
    queued as one pending time packet. A packet already being sent holds its
    stamp and its own copy of the time words, so a new edge leaves it alone
    and queues the next packet behind it. A pending packet not yet
    started when the following edge's conversion finishes is replaced by
    that edge's packet. Edges so close that the conversion ends within the
    first 13 ``clk125`` clocks of a time packet can put the new time words
    into the old packet. With a 1 Hz input only a packetizer held up for a
    whole second could meet these cases, and no unit document covers a
    faster input.

A ``TIME_NEXT`` write in the clock of a 1PPS edge
    The write wins. The edge publishes the old ``TIME_NEXT`` in
    ``TIME_SECONDS``, and ``TIME_NEXT`` keeps the written value without the
    increment. The host writes ``TIME_NEXT`` well away from the edge.

A 1PPS input high as the power-up reset ends
    At power-up and after a PLL lock loss the level is not an edge.
    ``PPS_COUNT``, ``PPS_RTC_LOW``, ``PPS_RTC_HIGH``, ``TIME_NEXT`` and
    ``TIME_SECONDS`` keep their reset values, and no time packet is built,
    until the next rising edge, which is captured as usual.

Frames that meet a full receive FIFO
    Every frame lost to a full receive FIFO counts once in ``RX_OVERFLOW``,
    and its count can arrive after those of later frames. When the FIFO
    refuses even a frame's closing entry, the MAC counts the frame and writes
    the entry between two frames once there is room. At most 4,095 frames can
    wait that way, and a frame refused while 4,095 wait is not counted.
    Outside the resets the count therefore falls short only in an overload
    that refuses more than 4,095 closing entries before the FIFO has room
    again, which takes about 2.75 ms of back-to-back 64-byte frames at
    1 Gb/s. ``rx_rst`` loses the waiting frames uncounted together with the
    rest of the FIFO, and ``clk125_rst`` loses them with the counters.

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset asserts at once, even with its clock stopped, and is released on
the second edge of its own clock, and the units leave it two clocks later
through their reset copies (``doc/clocks.rst``). No port takes a transfer while the logic
behind it is in reset. The table gives the effect of each reset on the
transfers that are in flight at the pins.

==============  ============================  ============================  ============================
Reset           Register request              Data packets                  SRAM, context load and store
==============  ============================  ============================  ============================
``dsp_rst``     The ``dsp_clk`` windows       Partial blocks close with     None directly. A gap block's
                answer status 2, the others   ``gap``. The reset is held    stored context holds only its
                run. A settings write is      until every block of the old  loop state.
                applied before the release.   stream has been copied into
                                              its engine, for at most
                                              218 us. A block still not
                                              dispatched then is lost
                                              (``DROPPED_TOTAL``).
``eng_rst``     The ``eng_clk`` windows       A record cut short is         The port and engines clear.
                answer status 2, the others   discarded                     The controller stops its
                run.                          (``RECORD_ERRORS``).          context and drops the load
                                              Channels are disabled until   words and acknowledgments in
                                              set up again.                 its pipeline. A cut store
                                                                            leaves part of a context in
                                                                            the SRAM, which is harmless
                                                                            because every context is
                                                                            invalid.
``clk125_rst``  The ``clk125`` window         The frame on the wire is      The controller and FIFOs
                answers status 2. Requests    cut, and queued records and   clear, and a word already
                waiting in the receive path   packets are lost. Sequence    launched still reaches the
                are lost. A request in        numbers restart at 0 and the  part. ``ctx_cancel`` marks
                execution completes, and its  settings return to their      every context invalid, and
                answer is sent again after    defaults (``DATA_ENABLE`` is  pending loads start from
                the reset. The device then    0). The reset makes no time   acquisition.
                answers at its default        packet.
                addresses only.
``rx_rst``      Frames in the receive FIFO    None.                         None.
                are lost, and one cut short
                is counted in
                ``RX_OVERFLOW``. A lost
                request was not executed, so
                the host retries it under
                its number. Frames refused
                by a full FIFO and not yet
                counted stay uncounted.
``reg_rst``     The ``reg_clk`` window        None.                         None.
                answers status 2, bridged
                windows run. SPI and MDIO
                frames are cut, and the two
                setup frames go out again.
PHY (bit 5)     Frames in the PHY are lost,   Frames in the PHY are lost.   None.
                and the host retries.
PLL lock loss   Every domain resets, the      Every domain resets.          Every domain resets.
                session included, so the
                host opens a new one. The
                identifier counter goes on.
                A ``RESET`` write still
                waiting for its answer is
                dropped, so no reset
                follows the loss's own.
==============  ============================  ============================  ============================

A register-driven reset never touches the register-protocol session, the
saved answer or the bus master and its bridges, which follow the power-up
reset only. A retried request can therefore never execute twice across such
a reset.

Differences from the unit documents
-----------------------------------

This page was first written from the register decoders, and eleven points
then disagreed with a unit document. Each is now settled, in the RTL where
the RTL was wrong and in the document otherwise, and the text above gives the
result.

==  ==============================================  ========  ==================================================
#   Point                                           Settled   Result
==  ==============================================  ========  ==================================================
1   SRAM controller registers in the ``clk125``     RTL       ``busy_cycles`` and ``word_cycles``, which
    window (``doc/formats.rst``)                              ``doc/sram.rst`` meant for the register map, are
                                                              ``SRAM_BUSY`` (0x0120) and ``SRAM_WORDS``
                                                              (0x0121). The rest of 0x0122 to 0x01FF answers
                                                              status 1.
2   Engine status in the ``eng_clk`` window         document  The engines have no registers, and
    (``doc/formats.rst``)                                     ``doc/formats.rst`` now lists the scheduler alone.
3   Unmapped addresses answered with ``rb_err``     RTL       The register-bus master answers status 1 for every
    (``doc/formats.rst``), offsets left "to other             address that no unit holds, instead of letting the
    units" (``doc/scheduler.rst``)                            bridge time out with status 2.
                                                              ``doc/scheduler.rst`` now says that no unit holds
                                                              them.
4   ``STATUS`` bit 5 and ``ADC_SPI`` bit 30 "setup  RTL       The SPI master raises the bit when the second
    frames sent" (``doc/clocks.rst``)                         setup frame has left, not when it is loaded.
5   ``RTC_HIGH`` latch not listed among what        document  ``doc/clocks.rst`` lists it. The latch is a
    ``reg_rst`` clears (``doc/clocks.rst``)                   ``reg_clk`` setting, and ``RTC_HIGH`` reads 0 after
                                                              ``reg_rst`` until ``RTC_LOW`` is read again.
6   Overflow counters "R, W0"                       document  Any write clears a counter, and
    (``doc/channelizer.rst``)                                 ``doc/channelizer.rst`` now gives WC.
7   A read of +4 holds bits 63:32                   document  ``doc/channelizer.rst`` now says that one held
    (``doc/channelizer.rst``)                                 word serves every channel and that a channel
                                                              without a completed period sets it to 0.
8   ``DGRAM_LIMIT`` values outside 160 to 1,472     document  ``doc/packets.rst`` now says that a read returns
    clamped (``doc/packets.rst``)                             the value written and the limit used is clamped.
9   ``phy_rst_n`` held low from configuration       RTL       The PHY timer and the pin register start from
    (``doc/clocks.rst``)                                      configuration values, so the pin no longer goes
                                                              high for one oscillator clock (40 ns) at the
                                                              first edge, and it is not unknown in a
                                                              four-state run.
10  The RTC started at configuration                document  ``doc/formats.rst`` now says that the RTC starts
    (``doc/formats.rst``)                                     when the power-up reset ends and again from 0
                                                              after every loss of PLL lock.
11  Read data of ``adc_spi`` sampled on the rising  RTL       The header of ``rtl/top/adc_spi.sv`` now says what
    SCLK edges (its header)                                   the logic does: SDIO is sampled at the end of the
                                                              high half, in the clock that drives SCLK low.
==  ==============================================  ========  ==================================================

Points 1, 3 and 4 are checked from the Ethernet port by the top-level case
``register_map``, point 4 also by ``tb/unit/top/tb_reg_core.sv``, and point 1
by the network testbench. Point 9 has no check of its own, because no
testbench looks at ``phy_rst_n`` before the first oscillator edge.
