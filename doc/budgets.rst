Budgets
=======

This page adds up the figures that the units' own pages derive: the time from
a sample at the pins to its bits on the wire, the SRAM traffic and the device
resources. Each unit page holds the derivation of its own part.

Pin-to-wire latency
-------------------

A bit waits longest when its sample is the first of a block and its decision
falls in the next block. The worst case at 0.5 Mb/s, the slowest rate, is:

===================================  =========  ==========================================
Step                                 Time       Reason
===================================  =========  ==========================================
Capture, halfband, channelizer       1.3 us     124 ``dsp_clk`` clocks (14 + 79 + 31)
Frame index to ``eng_clk``           0.2 us     Gray code, two synchronizer stages
Block fill                           81.9 us    256 channel samples of 320 ns
Decision delay                       81.9 us    the decision comes out in the next block
                                                (32 bits at 0.5 Mb/s is 64 us, 16 multi-h
                                                symbols at 0.25 Msymbol/s is 64 us)
Wait for a slot and copy             81.9 us    a block is read within one block period
                                                of becoming ready, or it is late
Context load, block run, record      29 us      256 samples at 8 clocks (multi-h) plus
                                                128 context words
Record queue to datagram             100 us     datagram sent at the latest 100 us after
                                                its first packet
MAC and RGMII                        13 us      one 1,518-byte frame ahead of it at 1 Gb/s
Total                                389 us     limit 1 ms
===================================  =========  ==========================================

The SOQPSK engine runs a block in 4 clocks per sample, so its run is about
half the multi-h figure. The network testbench (``make net-test`` at
ad07a14, seeds 1 to 4) measured at most 103.5 us from a record to its
datagram on the wire, where the bench allows 120 us.

We measured the time at full load in the top-level testbench, where
``scripts/check_capture.py`` takes each packet from the pin time of its first
bit to the last bit of its Ethernet frame and fails any packet above 1 ms.
A packet that is found in the transmitted bits gets its first bit's pin time
from the stimulus. A packet that is not found (before acquisition, or with
too many bit errors) is timed from its own stamp instead. Stamps were within
the checker's 1 us tolerance on the packets that were found. The figures below come from
``make tb-cases BUILD=<folder> TB_JOBS=3`` at commit d42e511, all carriers at
1.5 Mb/s.

============  ============  ========================  =========================
Case          Carriers      Worst over all packets    Worst over packets found
============  ============  ========================  =========================
full_load     16 SOQPSK-TG  234.1 us (channel 21)     234.1 us (channel 21)
full_load     16 multi-h    253.9 us (channel 2)      247.6 us (channel 10)
soqpsk32      32 SOQPSK-TG  242.3 us (channel 22)     242.3 us (channel 22)
============  ============  ========================  =========================

Every packet of both runs stayed inside the 1 ms limit, with about 750 us to
spare. Per channel of ``full_load`` the worst times in us are these ("found"
is over the packets found in the transmitted bits, "none" where no packet
was found):

=======  =========  ======  ======  =======  =========  ======  ======
Channel  Waveform   All     Found   Channel  Waveform   All     Found
=======  =========  ======  ======  =======  =========  ======  ======
0        multi-h    248.8   201.4   16       multi-h    244.3   none
1        SOQPSK-TG  202.7   202.7   17       SOQPSK-TG  228.4   228.4
2        multi-h    253.9   none    18       multi-h    233.7   none
3        SOQPSK-TG  212.5   193.0   19       SOQPSK-TG  226.7   226.7
4        multi-h    246.0   none    20       multi-h    233.8   none
5        SOQPSK-TG  230.4   191.4   21       SOQPSK-TG  234.1   234.1
6        multi-h    244.2   244.2   22       multi-h    223.5   none
7        SOQPSK-TG  228.9   181.7   23       SOQPSK-TG  224.4   224.4
8        multi-h    243.7   none    24       multi-h    222.8   none
9        SOQPSK-TG  227.6   142.9   25       SOQPSK-TG  223.4   223.4
10       multi-h    247.6   247.6   26       multi-h    213.9   none
11       SOQPSK-TG  226.0   224.5   27       SOQPSK-TG  213.8   213.8
12       multi-h    246.3   none    28       multi-h    211.9   none
13       SOQPSK-TG  231.9   169.8   29       SOQPSK-TG  212.1   212.1
14       multi-h    244.7   none    30       multi-h    211.1   211.1
15       SOQPSK-TG  231.5   231.5   31       SOQPSK-TG  202.4   202.4
=======  =========  ======  ======  =======  =========  ======  ======

No case runs 32 carriers at 0.5 Mb/s, so the 389 us worst case derived at
the top of this section was not measured at full load. The slowest carriers of the
other cases came closest to it: 316.8 us for a 0.5 Mb/s multi-h carrier in
``stamps`` (channel 27), timed from its stamps.

SRAM traffic
------------

Each channel's context is loaded and stored once per 81.92 us block (12,207
blocks per second). With 16 multi-h channels of 128 words and 16 SOQPSK
channels of 40 words, that is 12,207 x 2 x 16 x (128 + 40) x 36 bits =
2.36 Gb/s, against 70% of 36 bits at 125 MHz, 3.15 Gb/s. With 32 SOQPSK
channels it is 1.12 Gb/s. ``doc/sram.rst`` gives the controller's measured
bus efficiency (97.7% at full traffic in its testbench).

The SRAM model of the top-level testbench counts the words read and written
and the clock edges from one command to the next, and the checker takes the
traffic from 200 us after the first carrier to the end of the stream. The
bus efficiency is the share of those busy edges that carry a word. The run is
the one of the latency table.

===============  ==========  ==========  ==========  ============  ==============
Case             Read        Written     Traffic     Budget        Bus efficiency
===============  ==========  ==========  ==========  ============  ==============
full_load        42,672      42,613      2.362 Gb/s  2.36 Gb/s     99.7%
full_load_short  23,016      22,899      2.361 Gb/s  2.36 Gb/s     99.7%
sram_load        49,224      49,238      2.363 Gb/s  2.36 Gb/s     99.7%
soqpsk32         26,597      26,560      1.126 Gb/s  1.12 Gb/s     100.0%
===============  ==========  ==========  ==========  ============  ==============

At 2.36 Gb/s the bus carries a word on 52.5% of its clock edges, so the
contexts of 16 multi-h and 16 SOQPSK channels leave 47.5% of the 125 MHz
edges idle. Neither run had a late or dropped block: the scheduler's late and
dropped counts (``LATE_TOTAL`` and ``DROPPED_TOTAL``) read 0 at the end and no packet
carried the late flag.

Both tables are those of the earlier multi-h engine. With the correlative
engines, ``make tb-cases`` at 531aca4 gives 2.363 Gb/s for ``full_load``,
2.353 Gb/s for ``full_load_short`` and 2.363 Gb/s for ``sram_load``, at 99.2
to 99.3% bus efficiency and with no late or dropped block, and the worst pin
to wire over every case is 305.6 us (``clock_loss``, channel 26).

Resources
---------

The figures below are for the whole design with both correlative multi-h
engines built. They come from ``.ci/run`` at commit e33a3cf, whose synthesis
is ``flow/synth.sh`` with no parameter override, then ``nextpnr-ecp5
--pack-only``. ``scripts/unit_area.py`` gives the units. LUT equivalents count
a carry cell as two LUTs and a 16x4 RAM as four.

==================================  ========  ================  ===  ===  ================
Unit                                Estimate  LUT eq.           EBR  MUL  Flip-flops
==================================  ========  ================  ===  ===  ================
Capture, mixer, halfband            2,200     4,923             1    0    5,392
Channelizer, equalizer, power       7,500     5,843             20   32   5,064
Buffers and scheduler               3,000     6,088             68   0    4,466
SOQPSK engine (each of 3)           5,000     5,994 to 6,056    5    12   5,763 to 5,803
Multi-h engine (each of 2)          7,500     22,364 to 22,378  40   44   16,165 to 16,166
Context port and SRAM controller    1,800     1,423             2    0    1,611
Packetizer, network, MAC            4,500     5,742             10   0    4,023
Register bus, core, resets, RTC     2,500     2,230             1    0    2,130
Total                               51,500    89,088            197  156  72,349
==================================  ========  ================  ===  ===  ================

The channelizer row carries the estimates of the channelizer (5,500) and of
the power accumulators (2,000), because the accumulators are part of
``u_channelizer``. The last row holds ``u_regbus``, ``u_reg_core``,
``u_reset``, the RTC crossing and every reset copy of the top.

Synthesis counts 106.5% of the device's LUTs in LUT equivalents, and
placement works on the logic cells that nextpnr forms when it packs the
netlist. ``scripts/pack_fit.py`` reads them from the pack log:

==============  =======  =========  ======
Resource        Used     Available  Share
==============  =======  =========  ======
TRELLIS_COMB    98,362   83,640     117.6%
TRELLIS_FF      72,217   83,640     86.3%
TRELLIS_RAMW    1,542    10,455     14.7%
DP16KD          197      208        94.7%
MULT18X18D      156      156        100.0%
TRELLIS_IO      99       365        27.1%
==============  =======  =========  ======

The design does not fit. Packing turns the 89,088 LUT equivalents into
98,362 logic cells, 10.4% more, and that is 14,722 cells over the 83,640 of
the device (120.7% at 262f4bb, before the third and fourth area passes over
the multi-h engine and the second over the other units,
``runs/multih-correlative-area-03``, ``-04``, ``runs/unit-area-02``). The
two multi-h engines take 44,742 LUT equivalents against their estimate of
15,000 and against the 24,000 that the device leaves them
(``doc/multih_correlative.rst``, Budget). Without them the design takes
44,346 LUT equivalents. A unit's share moves by several hundred between runs
with the same RTL (the buffers and scheduler 6,426 at 262f4bb, 5,678 at
a0ca499 and 5,896 at 64311de, one SOQPSK engine 6,607 at 64311de against
about 5,960 for the other two), because the whole design is flattened
before mapping, so only the totals compare closely. The multipliers fill the device exactly and the EBR
leave 11 spare. Both fits are listed known misses (``synth-fit`` and
``pack-fit``), and nothing is cut or padded to meet the estimates.
