Network packets
===============

Decoded bits leave the receiver as IRIG 106 Chapter 10 packets carried in UDP
datagrams, and the same Ethernet port takes register access in a small
request and answer protocol of our own. This page fixes every byte we send or
accept, so the RTL, the C++ model and the host software can be written from
it. The Chapter 10 formats follow IRIG 106-22 Chapter 11 (Recorder Data Packet
Format) and the UDP transfer header of IRIG 106-22 Chapter 10, section 10.3.9.1.
The field layouts below were read from public decoders and descriptions of
those chapters, not from the standard's own text, so the bit positions and
section numbers still have to be checked against it once. The recorder that
reads our stream is the other check.

Chapter 10 fields are little-endian, as the standard requires, so a 16-bit
field's low byte comes first on the wire. The Ethernet, IPv4, UDP and
register-protocol headers are big-endian (network order).

Data path
---------

Each block record from an engine (``doc/formats.rst``, output record) becomes
one PCM data packet, format 1, in throughput mode. The packets of all channels
and the time packets are gathered into UDP datagrams with a format 1 transfer
header and sent to the data destination set in the registers.

Channel IDs
~~~~~~~~~~~

=================  ==========  ==========================
Packets            Channel ID  Data type
=================  ==========  ==========================
PCM, channel c     c + 1       0x09 (PCM data, format 1)
Time data          0x0021      0x11 (time data, format 1)
=================  ==========  ==========================

Channel ID 0 is reserved by the standard for setup records, which we do not
send.

Packet header
~~~~~~~~~~~~~

Every packet starts with the 24-byte primary header of IRIG 106-22 Chapter 11,
section 11.2.1.1. We never send a secondary header or a data checksum.

======  =====  =====================  ==========================================
Offset  Bytes  Field                  Value
======  =====  =====================  ==========================================
0       2      packet sync pattern    0xEB25 (bytes 0x25, 0xEB)
2       2      channel ID             see above
4       4      packet length          24 + data length + filler, a multiple of 4
8       4      data length            bytes of channel-specific word and data
12      1      data type version      0x0A (RCC 106-22)
13      1      sequence number        per channel ID, +1 per packet, mod 256
14      1      packet flags           see below
15      1      data type              0x09 or 0x11
16      6      relative time counter  48-bit RTC, 10 MHz ticks
22      2      header checksum        16-bit sum of the 11 words at offsets 0-21
======  =====  =====================  ==========================================

The filler after the data is 0 or 2 zero bytes. Sequence numbers start at 0
after ``clk125_rst``.

==========  ==================================  =================================
Flag bit    Chapter 10 meaning                  Our value
==========  ==================================  =================================
7           secondary header present            0
6           time source of intra-packet stamps  0
5           RTC sync error                      0
4           data overflow error                 record's ``late`` bit (PCM only)
3:2         secondary header time format        0
1:0         data checksum present               0 (none)
==========  ==================================  =================================

A late block was read after part of it had been overwritten in the channel
buffer, which is the loss that the overflow flag reports.

PCM packet
~~~~~~~~~~

The packet body is the 32-bit channel-specific data word (CSDW) followed by
the data words. The CSDW layout is that of PCM data, format 1, in IRIG 106-22
Chapter 11.

=====  ================================  ======================================
Bits   Chapter 10 field                  Our value
=====  ================================  ======================================
31     reserved                          0
30     intra-packet header present       0
29     major frame indicator             0
28     minor frame indicator             0
27:26  minor frame lock status           0
25:24  major frame lock status           0
23     reserved, used by us: GAP         record's ``gap`` bit
22     reserved, used by us: NOLOCK      inverse of the record's ``locked`` bit
21     alignment (0 = 16 bits)           0
20     throughput mode                   1
19     packed mode                       0
18     unpacked mode                     0
17:0   sync offset                       0
=====  ================================  ======================================

Chapter 10 has no field for a demodulator out of lock or for a gap in the
samples, because its frame lock fields belong to a frame synchronizer, which
throughput mode does not have. We therefore use the two reserved bits 23 and
22, and a reader that follows the standard will ignore them.

In throughput mode the data is a plain bit stream in 16-bit words. Each word
holds 16 consecutive bits with the earliest in bit 15, and like every
Chapter 10 field it is stored little-endian, so the first byte on the wire
holds bits 7:0 (the later eight bits). The data length is 4 + 2W for W words.

Whole words and carried bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block rarely holds a multiple of 16 bits, so each channel carries its
leftover bits forward. A packet contains the channel's carried bits followed
by the block's n bits, cut to whole words, and the remaining r bits (0 to 15)
wait for the channel's next record. With c carried bits the packet has
W = (c + n) / 16 words (integer division) and r = (c + n) mod 16. A record
always produces exactly one packet, so W can be 0 for a very short first
block.

The RTC field is the pin time of the packet's first bit. Without carried bits
that is the record's first-bit time t0. Carried bits take their own first-bit
time, which is found when the channel's next record arrives with its
first-bit time t1. The carried bits started at bit k = n - r of the earlier
block, so their time is

  t0 + (((16 t1 + f1) - (16 t0 + f0)) * k / n + f0) / 16

in integer ticks, with both divisions truncated. f0 and f1 are the records'
fractions (``doc/formats.rst``), so the interpolation runs on the unrounded
first-bit times and is rounded to the nearest tick once. A truncating
division on the rounded times had made carried stamps 50 ns early on
average, and rounding that division still added a third rounding of up to
50 ns to the stamp error of ``doc/scheduler.rst``.
The difference is taken modulo 2^52 and clamped to 2^24 - 1 ticks. When an
earlier packet sent no word (W = 0), the carried bits keep the time and
fraction they already had (fraction 8 after an interpolation), or take t0 and
f0 if there were none.

Example: channel 4 sends a block of n = 45 bits at t0 = 1000 with nothing
carried. The packet has W = 2 words (bits 0 to 31) stamped 1000, and 13 bits
are carried. The next record has n = 44 and t1 = 1820, and both fractions
are 8. The carried bits began at k = 32, so the next packet is stamped
1000 + (13,120 * 32 / 45 + 8) / 16 = 1000 + (9,329 + 8) / 16 = 1583 and holds
(13 + 44) / 16 = 3 words, leaving 9 bits.

Gaps, late blocks and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record with ``gap`` set is sent at once in full. Its last word is filled
with zero bits after the last real bit, the GAP flag is set and nothing is
carried, so the channel's next packet starts with the first bit after the gap.
The fill rule is therefore: zero bits, appended after the last decoded bit of
a gap block, up to the next multiple of 16. The data length does not say how
many bits are fill, so a reader that needs it counts bits from the bit rate.

A record with ``first`` set (the first block after a start of the
``dsp_clk`` domain) drops any bits still carried from before the restart,
because their time cannot be interpolated across the restart. The dropped bits
are counted (register ``CARRY_DROPPED``).

Time data packet
~~~~~~~~~~~~~~~~

At every 1PPS edge a time data packet, format 1, ties the RTC to absolute
time. Its RTC field is ``pps_rtc``, the RTC captured at the edge, and its body
is the CSDW followed by the time of that edge in the day format of IRIG 106-22
Chapter 11, section 11.2.3.2. The data length is 10 and the packet length 36.
The packet is queued at most 9 us after its edge.

=====  =====================  ===============================================
Bits   Chapter 10 field       Our value
=====  =====================  ===============================================
31:16  reserved               0
15:12  IRIG time source       register ``TIME_CSDW`` bits 15:12 (reset 0)
11:10  reserved               0
9      date format            0 (day of year)
8      leap year              register ``TIME_CSDW`` bit 8 (reset 0)
7:4    time format            register ``TIME_CSDW`` bits 7:4 (reset 4, UTC from GPS)
3:0    time source            register ``TIME_CSDW`` bits 3:0 (reset 1, external)
=====  =====================  ===============================================

The reset values assume that the 1PPS comes from a GPS receiver, and the host
can change them.

====  =====  ==================================================
Word  Bits   BCD digit
====  =====  ==================================================
0     3:0    tens of milliseconds (0)
0     7:4    hundreds of milliseconds (0)
0     11:8   units of seconds
0     14:12  tens of seconds
1     3:0    units of minutes
1     6:4    tens of minutes
1     11:8   units of hours
1     13:12  tens of hours
2     3:0    units of day of year
2     7:4    tens of day of year
2     9:8    hundreds of day of year
====  =====  ==================================================

Unused bits are zero. The absolute time comes from the ``reg_clk`` domain as
``time_seconds``, the count of seconds from 00:00:00 UTC on 1 January of the
current year to the edge (0 to 31,622,399). Day of year is
``time_seconds / 86400 + 1``. A larger value is not sent and is counted in
``TIME_ERRORS``. The edge's ``pps_pulse``, ``pps_rtc`` and ``time_seconds``
must change together in one ``reg_clk`` cycle and stay still until the next
edge, because ``clk125`` captures the two words a few clocks after the
synchronized pulse.

UDP transfer header and datagrams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data datagram starts with the 4-byte UDP transfer header, format 1, of
IRIG 106-22 Chapter 10, section 10.3.9.1, for non-segmented data. It is one
little-endian 32-bit word.

=====  ========================  ===========================================
Bits   Field                     Value
=====  ========================  ===========================================
31:8   UDP message sequence      +1 per datagram, mod 2^24, 0 after reset
7:4    type of message           0 (full Chapter 10 packets)
3:0    format version            1
=====  ========================  ===========================================

Whole packets follow, never split. A datagram is sent when the next packet
would make its UDP payload longer than ``DGRAM_LIMIT`` bytes, or 100 us
(12,500 ``clk125`` clocks) after the first byte of its first packet went in,
whichever comes first. Two datagrams are buffered, one filling while the other
is sent, and the packetizer waits when both are full. The largest PCM packet
is 156 bytes (1,023 bits plus 15 carried make 64 words), so ``DGRAM_LIMIT``
must lie between 160 and 1,472. The upper bound keeps the IP datagram within
a 1,500-byte MTU.

Frames
~~~~~~

Data datagrams are IPv4/UDP in Ethernet II frames without VLAN tags, sent to
the destination MAC, IP and UDP port set in the registers. The receiver never
resolves the destination MAC itself, so the host writes it.

=========================  ==============================================
Field                      Value
=========================  ==============================================
EtherType                  0x0800
IPv4 version, IHL          4, 5 (no options)
DSCP, ECN                  0
identification             +1 per IPv4 datagram sent, 0 after reset
flags, fragment offset     don't fragment, 0 (0x4000)
TTL                        64
protocol                   17 (UDP)
header checksum            computed
UDP source port            ``DATA_PORTS`` bits 15:0
UDP checksum               0 (not computed)
=========================  ==============================================

The MAC adds the preamble and SFD, pads the frame to 60 bytes before the FCS,
appends the CRC-32 and keeps at least 12 byte times of inter-frame gap.

Link
----

The PHY is driven over RGMII at 1 Gb/s. The transmit data and TX_CTL leave
through ODDRX1F cells on ``clk125``, bits 3:0 in the first half of the clock
and bits 7:4 in the second, and RGMII TXC is forwarded through its own
ODDRX1F in phase with them. The receive side samples RXD and RX_CTL with
IDDRX1F cells on RXC (``rx_clk``, entering on PCLKT2_0). Neither side shifts
the clock, so we assume that the PHY's internal TX and RX delays (RGMII-ID)
are on. That assumption is not checked by any run here. The cells sit in
``rgmii_tx_io`` and ``rgmii_rx_io``, so the logic behind them (``net_core``) is
tested with a plain byte interface.

Each clock edge carries a nibble, so both directions have a 4 ns data eye at
125 MHz. The budget below uses the RGMII 2.0 figures for a PHY with its
internal delays on, as PHY data sheets quote them, and marks every figure of
the ECP5 cells and the board as assumed. None comes from a routed design, and
the routed I/O delays must replace them.

==================================================  =======  =========
Transmit, FPGA to PHY                               Figure   Source
==================================================  =======  =========
ODDRX1F data to forwarded TXC skew, same bank       ±0.3 ns  assumed
board mismatch between TXC and TXD, TX_CTL          ±0.1 ns  assumed
total skew at the PHY pins                          ±0.4 ns
skew the PHY accepts with its TX delay on (TskewT)  ±0.5 ns  RGMII 2.0
margin                                              0.1 ns
==================================================  =======  =========

==================================================  ======  =========
Receive, PHY to FPGA                                Figure  Source
==================================================  ======  =========
setup and hold at the PHY pins with RX delay on     1.2 ns  RGMII 2.0
board mismatch between RXC and RXD, RX_CTL          0.1 ns  assumed
IDDRX1F setup and hold, centred, RXC on a PCLK pin  0.6 ns  assumed
setup margin and hold margin                        0.5 ns
==================================================  ======  =========

The transmit margin is thin. If the routed skew is larger, the PHY's own TX
delay setting (where it has one) is the adjustment, because the forwarded
clock leaves in phase with the data.

Resets and crossings
--------------------

==============  ================================================================
Reset           Effect on the network unit
==============  ================================================================
``por_rst``     clears the register-protocol session, the saved answer and a
                request in execution, at power-up and PLL lock loss only. The
                session identifier counter goes on
``clk125_rst``  clears packetizer, datagram buffers, MAC, settings and counters.
                Records in the queue and packets not yet sent are lost, channel
                sequence numbers restart at 0 and carried bits are dropped. The
                reset makes no time packet, and the packet of a 1PPS edge whose
                pulse arrives before the release is lost. A frame on the wire
                is cut and a pending register answer is sent again afterwards.
                The host then reaches the device at the default MAC, IP address
                and ``REG_PORT`` only
``eng_rst``     empties the record queue. A record cut short is discarded and
                counted in ``RECORD_ERRORS``, and later records are unaffected
``rx_rst``      empties the receive FIFO. A frame cut short is dropped and
                counted in ``RX_OVERFLOW``
``reg_rst``     none, because the network unit takes no ``reg_rst``
==============  ================================================================

No port takes a transfer while its logic is in reset. The record queue and
the receive FIFO are ``async_fifo`` cells, which stay empty and not ready
while either side is in reset, and ``rb_ack`` stays low during ``clk125_rst``.
The register block takes its own registered copy of ``clk125_rst``
(``clk125_rst_regs``, from ``u_c125_rst_regs`` in the top), released in the
same clock as the unit's copy, because it holds about 350 of the unit's 640
reset loads.
The receive FIFO's write side reopens some clocks after ``clk125_rst`` or
``rx_rst`` ends, so the MAC holds each byte for three ``rx_clk`` clocks before
its frame logic. A frame whose preamble starts as either reset ends then
reaches the FIFO after it has reopened and is received. The clocks page
counts the clocks under "Receiving as a reset ends".

The receive MAC stops writing a frame's bytes five entries short of a full
FIFO and closes the frame with an overflow entry, which ``net_rx`` counts in
``RX_OVERFLOW``. A frame that meets a full FIFO from its first byte has only
that entry, and when the FIFO refuses it too, the MAC counts the frame and
writes the entry later, between two frames, once there is room. So every
frame lost to a full FIFO is counted once, though its count can arrive after
that of later frames. The MAC's count of entries not yet written is 12 bits
wide and stops at 4,095, so an overload that refuses more closing entries
than that before the FIFO has room (about 2.75 ms of back-to-back 64-byte
frames) leaves the frames beyond 4,095 uncounted. ``rx_rst`` drops the
entries not yet written together with the rest of the FIFO, and
``clk125_rst`` drops them because it clears the counters.

=====================  ===============  ========================================
Crossing               From, to         Cell
=====================  ===============  ========================================
output records         eng_clk, clk125  ``async_fifo``, 512 x 37
received bytes         rx_clk, clk125   ``async_fifo``, 2,048 x 12
1PPS pulse             reg_clk, clk125  ``sync_pulse``, no reset on either side
``pps_rtc``,           reg_clk, clk125  held words, sampled three clocks after
``time_seconds``                        the synchronized pulse
=====================  ===============  ========================================

The held words are stable for a second before they are sampled, and the
routed delay from their ``reg_clk`` registers to the sampling registers must
stay below five ``clk125`` periods (40 ns), which the routed design has to
show. The register requests (``regreq_*``) stay in ``clk125``, and the
register-bus master crosses them to ``reg_clk``.

Received frames
---------------

Frames with a bad FCS are dropped. Of the good frames addressed to our MAC or
to the broadcast address, the receiver answers three kinds and drops and
counts the rest.

========================================  =====================================
Frame                                     Action
========================================  =====================================
ARP request (oper 1) for our IP           ARP reply (oper 2) to the sender
ICMP echo request (type 8) to our IP      echo reply with the same identifier,
                                          sequence and data
UDP to our IP and ``REG_PORT``            register protocol, below
anything else                             dropped, counted in ``RX_DROPPED``
========================================  =====================================

IPv4 packets with options, fragments or a bad header checksum are dropped,
and so is a register request of the right length whose UDP checksum is not
zero and does not add up over the pseudo-header and the 24 UDP bytes. A zero
checksum means that the host sent none (RFC 768), and the request is taken.
An echo reply has our own IPv4 header, as in the Frames table, and returns the
ICMP message with only the type and the checksum changed (adjusted, RFC 1624),
so any echo payload that fits a 1,518-byte frame is returned as sent.

Register access protocol
------------------------

The host reads and writes the 32-bit registers of ``doc/interface.rst``
through UDP datagrams to ``REG_PORT``. Every request is 16 bytes and every
answer is 16 bytes, both big-endian. The answer goes to the IP address, MAC
address and UDP port that the request came from, with ``REG_PORT`` as its
source port.

Request
~~~~~~~

======  =====  =========  ===================================================
Offset  Bytes  Field      Value
======  =====  =========  ===================================================
0       2      magic      0x544C
2       1      version    1
3       1      opcode     0x01 SYNC, 0x02 READ, 0x03 WRITE
4       2      session    SYNC: the host's tag, else the identifier issued
                          in the SYNC answer
6       2      sequence   request number
8       2      address    register word address (READ, WRITE), else 0
10      2      reserved   0
12      4      data       write data (WRITE), else 0
======  =====  =========  ===================================================

A request with a UDP length other than 24, a wrong magic, version or opcode,
or nonzero reserved bytes is dropped without an answer and counted in
``REG_MALFORMED``.

Answer
~~~~~~

======  =====  =========  ===================================================
Offset  Bytes  Field      Value
======  =====  =========  ===================================================
0       2      magic      0x544C
2       1      version    1
3       1      opcode     request opcode + 0x80
4       2      session    SYNC: the identifier of the session, else the
                          request's session field
6       2      sequence   request's number
8       2      address    request's address
10      1      status     0 ok, 1 unmapped, 2 timeout, 3 rejected
11      1      reserved   0
12      4      data       read data (READ), write data (WRITE), the tag in
                          bits 15:0 (SYNC), the expected number E in bits
                          15:0 (status 3)
======  =====  =========  ===================================================

Answers carry a UDP checksum of 0. Statuses 1 and 2 come from the register bus (``regreq_status``) and mean that
the access was executed and failed there. They are final, so the host does not
retry them with the same number.

Sessions and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host opens a session with a SYNC that carries a tag of its own choosing
and the number n just before its first request. The device answers with a
session identifier S that it issues itself, returns the tag in the answer's
data so that the host can tell the answer to its own SYNC from a late one,
and expects n + 1 next. Every READ and WRITE then carries S and the next
number, and must come from the IPv4 address and UDP port that sent the SYNC.

Identifiers come from a 16-bit counter that starts at 1 at configuration,
skips 0 and is touched by no reset, ``por_rst`` included. Every SYNC that
opens a session takes the next value. The device keeps one session: S, the
tag, number, source address and source port of the SYNC that opened it, the
next expected number E, the last accepted request (all 16 bytes) and its
answer. Sequence arithmetic is modulo 2^16. A request is handled by the first
rule that matches, and rules 1, 3 and 4 match only a request from the
session's address and port.

==  ===========================================  ==================================
#   Request                                      Action
==  ===========================================  ==================================
1   SYNC with the tag and number of the SYNC     answered again with S, state
    that opened the current session              unchanged
2   any other SYNC (t, n)                        S = next identifier, E = n + 1,
                                                 answered ok, and the SYNC becomes
                                                 the last request
3   READ or WRITE, session S, number E           executed, E = E + 1, answer saved
4   request equal in all 16 bytes to the last    saved answer sent again, nothing
    accepted request                             executed
5   anything else                                rejected (status 3, the request's
                                                 number, E in the data), nothing
                                                 executed
==  ===========================================  ==================================

A READ or WRITE reaching rule 5 may have the current session and the last
number but different contents, an old number (a late duplicate), a number
ahead of E (out of order), an identifier other than S or another source
address or port. A request that carries the host's tag instead of S is
rejected too. Before the first SYNC
after configuration or a PLL lock loss there is no session, E reads as 0 and
every READ or WRITE is rejected. A rejection carries the request's own session
field, so it never shows the current identifier to a host that did not open
the session.

A host must use a fresh tag and number pair for every SYNC and take S only
from an answer whose tag and number match that SYNC. It takes an answer to a
READ or WRITE as its own only when session, number, opcode and address match
the request. A rejection keeps the request's number because a late copy of an
older request can be rejected just before the host's next request runs. If
the rejection carried E, as it did at first, it would look like the answer to
that next request, and the host would send a write again that had already
run.

A status 3 answer to the host's own request means that the session is gone or
out of step, and the host then opens a new one and sends the request again
there. The rejection shows that the copy it answers did not run, but not that
no other copy ran. When the host had retried the request, or the network may
have duplicated it, an earlier copy can have run just before a stale SYNC
took the session away. Before it repeats a write that acts (``RESET``,
``ADC_SPI``, ``MDIO``) in the new session, the host therefore reads back or
otherwise checks whether the write took effect.

Stale SYNC
~~~~~~~~~~

We issue the identifier because the host-chosen identifiers of the first
version left a double execution open. The protocol model found it in the
sequence below, with a host that opens session 1 at number 6 and restarts
with session 2.

====  ==========================================  ================================
Step  Network                                     Device (host-chosen identifiers)
====  ==========================================  ================================
1     SYNC (1, 6) delivered                       opens session 1, E = 7
2     the host retries SYNC (1, 6), the copy
      stays in the network
3     WRITE (1, 7) sent and duplicated
4     WRITE (1, 7) delivered, answer lost         executed, E = 0
5     the host restarts, SYNC (2, 6) delivered    opens session 2
6     the late SYNC (1, 6) copy delivered         reopens session 1, E = 7
7     the late WRITE (1, 7) copy delivered        executed a second time
====  ==========================================  ================================

With issued identifiers step 6 opens a session under a new identifier that no
request in the network carries, and the WRITE of step 7 carries the
identifier of step 1, so it is rejected. Rule 1 keeps a retried SYNC from
doing the same within its own session, because the copy gets the identifier
of the first answer back. The stale SYNC still takes the session away from
the current host, whose next request is rejected and which then sends a new
SYNC, so the hazard has become a lost session instead of a repeated write.

Identifiers repeat after 65,535 sessions and start again at 1 after the device
is configured again. Because a session also holds the source address and
port of its SYNC, another host, or another socket of the same host, that
still holds an old identifier is rejected. Only a datagram from the session's
own address and port delayed across a wrap or a reconfiguration would be
taken for a current one, which we do not expect on the single segment
between host and receiver.

Execution
~~~~~~~~~

An executed READ or WRITE goes to the register-bus master in ``reg_clk``
through a handshake in ``clk125``. ``regreq_valid`` is held with
``regreq_we``, ``regreq_addr`` and ``regreq_wdata`` until the one-clock
``regreq_done`` returns ``regreq_rdata`` and ``regreq_status``. The sequence
state advances, and the answer is saved, in the cycle of ``regreq_done``. One
request executes at a time, and later requests wait in the receive path.

The session, the expected number, the last request and the saved answer sit in
the power-up reset (``por_rst``) only, together with the request handshake and
the pending answer, and the identifier counter has no reset at all. No
register-driven reset, ``clk125_rst`` included, touches them, so a reset can
neither lose an executed request's state nor let its retry execute twice. A ``clk125_rst`` during an answer truncates that frame,
and the answer is sent again once the reset ends. ``reply_sent`` pulses for
one ``clk125`` clock when the last byte of an answer frame has left the MAC,
and the reset logic waits for it before it starts a self-timed reset.

Example: the first SYNC after configuration, with tag 0x5A17 at number 100,
then a write of register 0x0300.

=====================================  ==========================================
Host sends                             Device answers
=====================================  ==========================================
SYNC s=0x5A17 n=100                    0x81 s=1 n=100 ok d=0x5A17, E = 101
WRITE s=1 n=101 a=0x0300 d=1           executed, 0x83 n=101 ok, E = 102
WRITE s=1 n=101 a=0x0300 d=1           saved answer again, nothing executed
WRITE s=1 n=101 a=0x0300 d=2           0x83 n=101 status 3 d=102
READ s=1 n=104 a=0x0300                0x82 n=104 status 3 d=102 (out of order)
READ s=0x5A17 n=102 a=0x0300           0x82 s=0x5A17 n=102 status 3 d=102 (the tag)
READ s=1 n=102 a=0x0300                executed, 0x82 n=102 ok d=1, E = 103
=====================================  ==========================================

Registers
---------

The network and packetizer registers, with the two bus counters of the SRAM
controller, sit on the ``clk125`` local bus at 0x0100 to 0x013F. Addresses in
that window that are not listed answer with ``rb_err``. Counters are 32 bits,
count from 0 after ``clk125_rst`` and wrap. The sixteen network counters share
one adder and sit in distributed RAM, so a counter shows an event at most 17
``clk125`` clocks (136 ns) after it.

=======  ===============  ====  ==========  ========================================
Address  Name             Type  Reset       Contents
=======  ===============  ====  ==========  ========================================
0x0100   MAC_HIGH         rw    0x00000200  [15:0] MAC bytes 0 and 1 (02:00)
0x0101   MAC_LOW          rw    0x00000001  MAC bytes 2 to 5 (00:00:00:01)
0x0102   IP_ADDR          rw    0xC0A80A02  our IPv4 address (192.168.10.2)
0x0103   DATA_DST_IP      rw    0xC0A80A01  data destination IPv4 address
0x0104   DATA_DST_MAC_HI  rw    0x0000FFFF  [15:0] destination MAC bytes 0 and 1
0x0105   DATA_DST_MAC_LO  rw    0xFFFFFFFF  destination MAC bytes 2 to 5
0x0106   DATA_PORTS       rw    0xC350C350  [31:16] destination port, [15:0] source port
0x0107   REG_PORT         rw    0x0000C351  [15:0] register protocol port (50001)
0x0108   DGRAM_LIMIT      rw    0x000005C0  [10:0] UDP payload limit, bytes (1,472)
0x0109   DATA_ENABLE      rw    0x00000000  [0] send data datagrams
0x010A   TIME_CSDW        rw    0x00000041  time packet CSDW bits 15:12, 8, 7:4, 3:0
0x0110   RX_FRAMES        ro    0           good frames received
0x0111   RX_FCS_ERRORS    ro    0           frames dropped for a bad FCS
0x0112   RX_DROPPED       ro    0           good frames not answered
0x0113   RX_OVERFLOW      ro    0           frames lost to a full receive FIFO or rx_rst
0x0114   TX_FRAMES        ro    0           frames sent
0x0115   DGRAMS_SENT      ro    0           data datagrams sent
0x0116   PCM_PACKETS      ro    0           PCM packets built
0x0117   TIME_PACKETS     ro    0           time packets built
0x0118   TIME_ERRORS      ro    0           1PPS edges with an invalid time
0x0119   CARRY_DROPPED    ro    0           carried bits dropped at a restart
0x011A   RECORD_ERRORS    ro    0           output records with a bad tag or length
0x011B   REG_EXECUTED     ro    0           READ and WRITE requests executed, each
                                            counted as its access completes, so a
                                            read of this register leaves itself out
                                            (SYNC is not counted)
0x011C   REG_REPEATS      ro    0           requests answered from the saved answer
0x011D   REG_REJECTS      ro    0           requests rejected
0x011E   REG_MALFORMED    ro    0           register datagrams dropped as malformed
0x011F   PACKETS_DROPPED  ro    0           packets dropped while data is disabled
0x0120   SRAM_BUSY        ro    0           clocks in which the SRAM controller holds
                                            work (``busy_cycles``)
0x0121   SRAM_WORDS       ro    0           clocks in which it issues a word
                                            (``word_cycles``)
=======  ===============  ====  ==========  ========================================

The defaults give a working link to a host at 192.168.10.1 with broadcast
data before any register is written. A write to a counter answers with
``rb_err`` and changes nothing. A read of ``DGRAM_LIMIT`` returns the value
written, and the limit in use is that value clamped to 160 to 1,472. While
``DATA_ENABLE`` is 0 the packets are built and counted but not sent, so the
sequence numbers keep running.

Verification
------------

The C++ model (``model/src/packetizer.cpp``) turns a channel's records into
packets as described above and is the reference for every PCM and time packet.
Its own test (``model/tests/test_packetizer.cpp``) checks the worked example,
4,000 random records over 32 channels for bit order and loss, gap fill,
dropped carries, interpolation with RTC wrap and clamp, record framing errors,
three time packets and the echo checksum adjustment.

The unit testbench (``tb/unit/net``, Verilator) drives ``net_top`` through its
pins. It has five engines with random stalls, a link partner on the RGMII pins
with its own 125 MHz clock 250 ppm slow, the register-bus master, the local bus
and the 1PPS. Per seed it simulates about 4.7 ms and checks the following.

* Every PCM packet equals the model's, byte for byte, per channel. Over 600
  records per seed are compared, most paced like the channel buffers (a block
  every 81.92 us per channel, channels 2.56 us apart) and 128 sent as one
  burst after a ``clk125_rst`` during an echo flood, which keeps the queue
  full and pushes back on the engines. Read from the packets alone, the word counts, the flags
  and the stamps agree with the stimulus: a packet without carried bits is
  stamped with its record's first-bit time, and carried bits with a time from
  inside the block they came from.
* Datagrams carry valid IPv4 and UDP headers, a format 1 transfer header with
  a sequence that never skips, whole packets, and never more than
  ``DGRAM_LIMIT`` (600 in the test) payload bytes. The worst time from a
  record's last word to its datagram on the wire is about 102 us, against the
  120 us the check allows (100 us of gathering plus frame time).
* Time packets equal the model's, and an out-of-range time is counted and
  not sent. A ``clk125_rst`` after a 1PPS edge builds no time packet, after
  an odd and after an even number of edges, and the next edge's packet is
  numbered 0.
* ARP, echo, a bad FCS, a bad preamble, an unknown EtherType, a receive
  FIFO overflow behind a slow register access, frames back to back with the
  12-byte gap, and every frame's preamble and FCS.
* Two bursts of 100 short requests behind a slow register access, one held
  for the whole burst and one released while requests still arrive. Every
  request lost to the full receive FIFO is counted in ``RX_OVERFLOW``, and
  ``RX_FRAMES`` counts the answered ones.
* Every setting reads back what was written, counter writes answer
  ``rb_err``, the counters agree with what the testbench saw, and with
  ``DATA_ENABLE`` at 0 packets are built and dropped, none sent.
* A stray record word, a record with a wrong tag and a record cut by
  ``eng_rst`` are counted in ``RECORD_ERRORS`` and give no packet.
* The register protocol cases: no session, SYNC, the first identifier after
  configuration, next, repeat, repeat with other contents, late duplicate,
  out of order, a late copy of the opening SYNC, a request that carries the
  host tag, host restart with a new session, old session, bus statuses 1
  and 2, a malformed request, every rejection under its own number with E in
  its data, the stale SYNC sequence of the protocol model
  (the late SYNC opens a fresh session, its late request is rejected and
  does not reach the bus, the displaced host opens another session) and a
  ``por_rst`` after which the session is gone and the identifiers count on.
  ``reply_sent`` pulses once per answer. With the reg_protocol of the
  host-chosen identifiers, 13 of these checks fail, the second execution on
  the bus among them.
* ``SRAM_BUSY`` and ``SRAM_WORDS`` read the values on the
  controller's counter ports, and a write to either answers ``rb_err``.
* ``clk125_rst``, ``eng_rst`` and ``rx_rst`` in mid-traffic, and a local-bus
  access in the first clock after ``clk125_rst``. The session and the saved
  answer survive ``clk125_rst``, the record cut by ``eng_rst`` is the only one
  lost, and the stream after ``clk125_rst`` equals a fresh model's.

A second testbench drives ``datagram_builder`` alone. It holds the transmit
side until both halves are full and the input stalls, then checks that every
byte goes out once and in order, that datagrams keep within the limit and
never split a packet, the transfer sequence, a lone packet sent at the
timeout, and packets dropped while disabled. Two assertions in the RTL,
checked in both testbenches, guard what the synthesis settings rely on: no
byte is written into a full datagram half (the datagram and receive buffers
skip yosys's read-write collision logic), and a packet's length is stable for
eleven clocks before its first byte (the registered size check).

The review cases (``make net-review``, one bench each) add a late copy of
an older WRITE rejected just ahead of the next one, a request with a good and
one with a bad UDP checksum, a second host holding identifier 1 after a
reconfiguration and after 65,535 sessions, and a retry after a ``RESET``
write of bit 2 with ``IP_ADDR`` moved. ``doc/design_review.rst`` (rows 30 to
33) gives what each one judges.

Two more review cases load the receive FIFO. A slow register access holds
the next request in the receive path, and ARP requests follow back to back
until the full FIFO has refused the closing entries of a set number of
frames, which the bench counts at the FIFO's write port. In
``overflow-limit`` (row 39) every lost frame must be counted, except that
the refused frames of one overload count at most 4,095. It counts an
overload of 4,095 refused frames (4,097 lost, 4,097 counted), and an
overload of 4,200 adds 4,097 for 4,202 lost frames (at d719900).
``overflow-rx-reset`` pulses ``rx_rst`` for 2.56 us with 300 refused frames
pending. ``RX_OVERFLOW`` may then rise by the one frame cut short at most,
and the next overload must be counted exactly. It passes (0 counted for 334
lost, then 202 for 202).

Each of these checks was seen to fail once. ``tb/unit/net/plant_faults.sh``
plants 40 faults one at a time in copies of the RTL, and the main bench, or
for five of them a review case, fails on every one: a repeat matched without
its contents, the session on ``clk125_rst``, a late SYNC copy that opens a new
session, a late SYNC copy that rewinds, an identifier counter that never
advances, an identifier counter in ``por_rst``, the two SRAM counters swapped,
interpolation one step short, no gap fill, the datagram limit ignored, a wrong
echo checksum, a wrong FCS residue, a short inter-frame gap, a wrong minute
step, no restart of a cut receive frame, a 1PPS pulse made by ``clk125_rst``,
stamps that ignore carried bits, GAP and NOLOCK swapped, a write into a full
datagram half, refused overflow entries left uncounted, a refused count that
wraps, writes to the receive buffer during an echo reply, no record
resynchronization, a transmit header byte fetched one position off, the
packetizer's header one byte behind, no time range check, a dropped carry
left in the accumulator after a restart, a channel table cleared to ones, a
counter read before it was written since ``clk125_rst``, events lost in their
counter's service clock, a destination MAC, IPv4 destination or ARP target
compared on its first byte only, the source MAC taken one byte late, a
rejection naming E, a rejection without E in its data, a session not bound to
its source, the UDP checksum ignored, the UDP length counted once in the
checksum, and a refused count that no reset clears (``overflow-rx-reset``
counts 301 after ``rx_rst``). It is not part of CI.

The protocol model (``tb/unit/net/reg_protocol.m``, Murphi, ``make
net-murphi``) has one host, the network and the device. The host opens two
sessions that use the same tag numbering and start number, sends two writes
in each with numbers wrapping modulo 8, retries at will and restarts at any
moment. It takes an answer as its own only when opcode, session and number
match its pending write, and when that write is rejected it opens a new
session and sends the write there. Once in a run a second client sends the
pending write with other contents, and the answers to it are not modelled.
The network holds three datagrams each way and loses, reorders and
duplicates them (two copies in all). The device issues identifiers as the RTL
does. Every write of the host executing at most once and every accepted
answer belonging to its own request hold over 3,609,773 states, found in
165 s on three threads (commit 151a4dd, ``MURPHI_THREADS=3 make
net-murphi``). Seven planted faults each give an error trace: a SYNC copy
that rewinds, a repeat known by session and number alone, the number before
E executed, session state and counter cleared by ``clk125_rst``, the host tag
used as the session (the first version of the protocol), a counter that
never advances and a rejection that names E. The last needs three writes a
session, so that a late copy can be rejected while the next write waits, and
gives its trace after 329,975 states. The real protocol with three writes a
session ran past the five-minute limit (about 7 million states) and was
stopped without a result.

The first version of the model needed an assumption that the host restarts
only when no request of its previous session can still arrive. Without it
(``QuietRestart`` set to 0 in the model of commit 3e53a32), the model gave the
stale SYNC trace above after 27,890 states. The current
model has no such assumption. To keep it under five minutes it sorts the
datagrams of each direction after every step and renames identifiers in the
order they first appear, which changes no behaviour because the network
reorders freely and the device only compares identifiers for equality. It
leaves out READ (ordering is the same as for WRITE), the bus statuses,
answer addressing, E in a rejection's data, more than one host, source
addresses and the wrap of the 16-bit counter, so the binding of a session
to its source rests on the review case alone. With two sessions the host
has no third one to resend into after a stale SYNC. With ``Sessions`` set to
3 the model reaches the lost copy described under sessions and sequence
numbers, and the resent write runs twice (trace after 282,781 states in
7 s), which is why the host checks an acting write before it resends it.
Each trace it gave has a testbench case.

=================  ========  ===========  ======================================
Unit, alone        Clock     Target       Result (nextpnr OOC, static placer)
=================  ========  ===========  ======================================
packetizer         clk125    165 MHz      164.2, 160.6, 160.5 MHz (seeds 1 to 3)
datagram_builder   clk125    165 MHz      167.5 MHz
net_rx             clk125    165 MHz      167.2, 164.5 MHz (seeds 1 and 2)
net_tx             clk125    165 MHz      186.2 MHz
reg_protocol       clk125    165 MHz      172.7, 180.8 MHz (seeds 1 and 2)
net_regs           clk125    165 MHz      187.3, 190.0 MHz (seeds 1 and 2)
mac_rx             rx_clk    165 MHz      181.6 MHz (189.1 MHz on clk125)
out_queue          eng_clk   133 MHz      141.9 MHz (157.6 MHz on clk125)
=================  ========  ===========  ======================================

The first six rows come from the synthesis and placement commands of ``make
net-timing`` run by hand on commit 3b6dbb8, the ``net_rx`` and
``reg_protocol`` rows on 9de86bd (seed 1 unless the row says otherwise).
The ``reg_protocol`` worst path on both seeds is the new compare of the
request's source with the session's, into ``repeats_last`` (1.5 ns of logic,
4.0 to 4.3 ns of routing). ``net_rx`` misses by 0.5 MHz on seed 2 on a path
without logic, from its receive buffer's EBR (5.05 ns clock-to-output) to
the read register, and that is its worst path on seed 1 as well. The
``mac_rx`` row comes from the same commands on commit
e95b80c, which added two input registers (219 to 239 flip-flops, LUT4 151 to
154). The ``out_queue`` row is from the earlier run of ``make net-timing`` and
was not repeated. The packetizer misses its target by up to 4.5 MHz on
every seed, because the path from its channel-table EBR to the read register
starts with the EBR's 5.05 ns clock-to-output. The EBR output register would
remove it, but yosys maps DP16KD without that register.

With all units placed together (``net_core`` out of context at 165 MHz, seeds
1 and 2 on commit 1fc7040) ``clk125`` reaches 132.5 and 131.6 MHz, ``rx_clk``
158.3 and 149.4 MHz and ``eng_clk`` 144.2 and 142.2 MHz. All are above their
clocks (125, 125 and 75 MHz) but short of the margin the units have alone.
The worst ``clk125`` path is the receive parser's compare with our own MAC
address (the position picks the byte, then the compare and the running
flag), the worst ``rx_clk`` path the receive FIFO's Gray decode, and the
worst ``eng_clk`` path runs from the record queue's arbiter into its owner
register. Registering the picked MAC byte as well was tried and gave 114 to
128 MHz on ``clk125`` over four seeds, with the ``eng_clk`` path at 91 MHz
because the synthesis mapped the queue's level compare differently, so it
was not kept.

Counted as LUT equivalents (LUT4 plus two per carry cell and four per
distributed-RAM cell, from ``synth_ecp5 -nowidelut`` of ``net_core`` alone),
the unit takes 5,639 at commit 1fc7040 (4,205 LUT4, 635 carry cells and 41
distributed-RAM cells), with 3,887 flip-flops and 10 EBR, against the
estimate of 4,500 LUTs and 12 EBR for framing, packetizer and MAC. Before the
area work (commit 6bfddf3) it took 6,854 LUT equivalents, 5,338 flip-flops
and 7 EBR. The savings come from five units, each measured alone.

==================  ==============================================  ===========  ===========
Unit                Change                                          Flip-flops   LUT equiv.
==================  ==============================================  ===========  ===========
net_tx              header bytes picked from the held fields in     943 to 510   1,240 to
                    two registered steps, not a 58-byte shift                    1,214
                    register, answer payload read in place
reg_protocol        only the fields that differ between requests    589 to 463   571 to 418
                    kept, answer built from the request
net_rx              peer fields read from the header registers,     806 to 622   739 to 558
                    own addresses compared a byte at a time,
                    byte ranges decoded in LUTs
packetizer          one-hot header select, channel table read in    1,704 to     2,386 to
                    place and moved to EBR (3 DP16KD), quotient     1,291        2,121
                    kept in the product register
net_regs            sixteen counters in distributed RAM with one    779 to 426   1,327 to
                    adder and a pending count each                               782
==================  ==============================================  ===========  ===========

The review fixes of 9de86bd add to two of these units. The UDP checksum
brings ``net_rx`` to 683 flip-flops, 449 LUT4 and 102 carry cells (653 LUT
equivalents), and the session's source address and port bring
``reg_protocol`` to 511 flip-flops, 409 LUT4 and 24 carry cells (457 LUT
equivalents), from ``synth_ecp5 -nowidelut`` of each unit alone.

The packetizer's record word mask is a shift of ones by the word's bit
count since 1f3cb31, in place of 32 compares with constants that yosys built
as carry chains. ``net_top`` alone went from 5,895 to 5,739 LUT equivalents
(717 to 634 carry cells, ``runs/unit-area-02``), and the packetizer alone
reaches 162.58, 160.69, 164.07 and 160.75 MHz on seeds 1 to 4 against 165 MHz,
still limited by the channel table's EBR clock-to-output.

Over four seeds the testbench reaches 98% of Verilator's line points in
``rtl/net`` and the common cells it uses (1,107 of 1,124 at 004907f, ``make
net-coverage``). The lines missed are the unreachable default branches of six
state machines. A short four-state
run in Icarus (``tb/unit/net/tb_net_xcheck.sv``) holds the inputs idle, ends
every reset and samples the control outputs of ``net_top`` mid-cycle from the
first clock after reset for 2,400 clocks, and none is unknown. It fails when the
protocol state machine is left out of ``por_rst``. Nothing here has been run
on the synthesized netlist or on hardware.
