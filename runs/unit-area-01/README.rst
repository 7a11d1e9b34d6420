Area of the units outside the multi-h engines
=============================================

After packing, the whole design at 820e2c4 needs 127.6% of the device's logic
cells. Most of the excess is the two multi-h engines, but four other units
are over their estimates too: the buffers and scheduler (6,408 LUT
equivalents against 3,000), each SOQPSK engine (about 6,000 against 5,000),
the network (5,844 against 4,500) and the front end (4,925 against 2,200
plus about 6,000 for the halfband trees). We measured where their LUTs go and
made the changes that keep every port and register cycle for cycle.

Every unit figure below is a synthesis of the unit alone (``synth_ecp5
-nowidelut``, the unit's module as the top, flattened unless noted). A part's
cost was measured by tying it off in a scratch copy under the build folder
and synthesizing again. LUT equivalents count a CCU2C as two LUTs and a
TRELLIS_DPR16X4 as four. Yosys maps nearly equal logic differently from one
run to the next, and CCU2C counts in particular move by about 26 between
otherwise equal runs, so steps below about 30 LUT equivalents are within that
spread.

Where the area goes
-------------------

The buffers and scheduler at 9be63b6 take 6,896 LUT equivalents, 4,016
flip-flops and 68 EBR. With the hierarchy kept (``read_slang
--best-effort-hierarchy``) the block scheduler takes 5,144, the frame reader
1,174 (its pin-time table in 96 DPR16X4 instead of the 2 EBR it gets
flattened), the buffers' write side and copy ports 778 and each of the five
sample caches 144. Tie-offs against the flattened unit:

==========================================================  ========
Part removed                                                LUT eq.
==========================================================  ========
Whole register-bus read path (also 6 EBR and 10 DPR16X4)    -1,241
Idle test of the slot choice (``busy[recent_chan]``, 20x)   -502
Wave flags, flush test and last-settings table (2 EBR)      -266
Store offers of the five engines (``store_offered``)        -216
Tag clear of the five sample caches                         -167
Round robin of the copy grant                               -145
Round robin of the descriptor issue                         -100
Settings-set gating of the scanner's rate and loop reads    -50
==========================================================  ========

None of these can go without changing what the unit does. The read path,
the offers and the cache tags are needed as they are, and the rest is the
per-channel flag logic (ten flags of 32 channels, each with several write
sources), the tables and the scan pipeline. The idle test reads ``busy``
through a 32-way multiplexer for each slot. A busy copy per slot would need,
at a ``ctx_cancel``, to know whether its channel's store had begun, which
costs about as much again, so it was left.

The SOQPSK engine at 9be63b6 takes 5,989 LUT equivalents and 5,771
flip-flops. The shared finalizer is 485 and 316 of them, and the rest is the
ring and its stages, which two earlier area rounds already went through
(``doc/engines.rst``).

The network at 9be63b6 takes 6,114 LUT equivalents alone with its hierarchy
kept and 5,836 in the whole design. The packetizer has 1,831 of them (its
time-of-year converter 343), the transmit side 1,212, the register file 777,
the receive side 657, the register protocol 452, the decoded-bit queue 216
and its FIFO 71, the datagram builder 172 and the MAC receive 141 and its
FIFO 79. We found no part there that could shrink without a change at its
ports.

The front end at 9be63b6 (``frontend_dut`` with its hierarchy kept) takes
4,869 LUT equivalents and 5,401 flip-flops. The halfband trees are 3,717 of
them (1,656 CCU2C), the halfband's delay lines and pre-adds 982, the mixer 87
and the capture 83. That is within the 2,200 plus about 6,000 of its
estimate, so we left it.

What we changed
---------------

=======  ===============================================  =========  =========  =====
Commit   Change                                           Unit       LUT eq.    FF
=======  ===============================================  =========  =========  =====
9be63b6  start                                            scheduler  6,896      4,016
67f86ab  dirty clear and acknowledgment per channel       scheduler  6,741      4,016
bd4434f  register read data as an OR of cleared words     scheduler  6,727      4,016
9be63b6  start                                            SOQPSK     5,989      5,771
d480d21  finalizer clamp test by the trial subtraction    SOQPSK     5,949      5,740
=======  ===============================================  =========  =========  =====

In 67f86ab the dirty bits of the scanned channel were cleared by
``dirty[flag_chan] <= dirty[flag_chan] & ~flag_dirty``, and the
acknowledgment wrote ``ctx_valid[st_ack_chan] <= !break_on_ack[st_ack_chan]``
under ``if (busy[st_ack_chan])``. Yosys builds the read side of such an
update as a 32-way multiplexer and does not share it with the write decode.
Written per channel under a compare with the channel's number the same
update needs no multiplexer (the dirty clear alone -116 LUT4, the
acknowledgment alone -78). Only ``unexpected_acks`` still reads
``busy[st_ack_chan]``.

67f86ab did not touch the register-read path, but its synthesis put one more
LUT between the table EBR and ``rb_rdata``, and ``eng_clk`` fell from 107.8
to 102.8 MHz on seed 1. bd4434f clears every table word that a read does not
name through the RAM's own output reset, so the read data is an OR of the
words and the global select, and the EBR reach ``rb_rdata`` through fewer
LUTs. It also saved 14 more LUT equivalents.

In d480d21 the finalizer loads its divisor with rate x 2^15 while idle, so
the clamp test is the borrow of the first trial subtraction (a zero rate
never borrows and clamps as before), and the next step starts from rate x
2^14 as the division did. The 47-bit compare, the zero test and the 32-bit
rate register go. Every one of the five engines has the finalizer.

Timing
------

``tb/unit/scheduler/timing.sh`` (``dsp_clk`` 133 MHz, ``eng_clk`` 100 MHz)
and ``tb/unit/soqpsk/timing.sh`` (100 MHz), each seed in its own process:

====================  =====  =============  =============  ==============
Unit and commit       Seed   dsp_clk        eng_clk        Logic cells
====================  =====  =============  =============  ==============
scheduler 9be63b6     1      162.5          107.8          7,226
scheduler 9be63b6     2      159.9          108.2          7,226
scheduler 9be63b6     3      158.4          107.9          7,226
scheduler 9be63b6     4      131.1 (fail)   105.5          7,226
scheduler 67f86ab     1      178.9          102.8          7,067
scheduler 67f86ab     2      166.4          102.5          7,067
scheduler 67f86ab     3      159.9          100.9          7,067
scheduler 67f86ab     4      157.1          104.1          7,067
scheduler bd4434f     1      137.2          106.0          7,057
scheduler bd4434f     2      178.8          107.5          7,057
scheduler bd4434f     3      169.8          106.0          7,057
scheduler bd4434f     4      156.1          108.8          7,057
SOQPSK 9be63b6        1                     104.8          6,455
SOQPSK 9be63b6        2                     109.2          6,455
SOQPSK d480d21        1                     108.7          6,411
SOQPSK d480d21        2                     102.8          6,411
====================  =====  =============  =============  ==============

Seed 4 of 9be63b6 misses the 133 MHz aim of ``dsp_clk`` in the buffers' write
side, which none of the changes touched, and no later seed 4 does. The worst
``eng_clk`` paths of bd4434f are the table EBR into ``rb_rdata`` (seed 1) and
the stop span of stage A into ``action_b`` (seeds 2 to 4). The SOQPSK seed 2
path runs from the store buffer's group number through the finalizer's store
count into ``st_data``, as before the change, and not through the division.

Whole design
------------

``flow/synth.sh`` with no override and ``scripts/unit_area.py``, then
``nextpnr-ecp5 --pack-only`` and ``scripts/pack_fit.py``, on a clean export
of 9be63b6 and on bd4434f (9.5 to 10.8 minutes of synthesis each)::

  9be63b6  FAIL TRELLIS_COMB    106916 of  83640  127.8%
  bd4434f  FAIL TRELLIS_COMB    106465 of  83640  127.3%

==========================  =====================  =====================  =====  ====
Unit                        LUT eq. 9be63b6        LUT eq. bd4434f        EBR    MULT
==========================  =====================  =====================  =====  ====
Buffers and scheduler       6,473                  6,288                  68     0
SOQPSK engines              6,081, 6,007, 6,005    5,962, 6,023, 5,977    5      12
Multi-h engines             25,990, 26,084         25,967, 26,014         40     44
Packetizer, network, MAC    5,836                  5,900                  10     0
Whole design                96,946                 96,573                 197    156
Flip-flops, whole design    73,724                 73,569
==========================  =====================  =====================  =====  ====

The network's RTL did not change, so its 64 more LUT equivalents, like the
rise of one SOQPSK engine, are the synthesis spread that the whole design
shows from one run to the next. In the whole design the scheduler's part is
smaller than alone, because the settings change log that only the testbench
reads is dropped there. The 451 logic cells that packing saves are 0.5% of
the device, against the 22,825 that it still lacks.

Tried and not built
-------------------

==============================================================  ========  ======================================
Change                                                          LUT eq.   Why not
==============================================================  ========  ======================================
Copy entries in block RAM (``entry_copy``, 36 DPR16X4 fewer)    -179      takes 4 of the 11 spare EBR
``live`` and ``flush_sent`` as one flag (only read together)    -19       ``eng_clk`` 97.6 and 99.6 MHz on
                                                                          seeds 1 and 2 (see below)
Short count, restart frame and epoch as low bits of the long    +37       no saving, 14 flip-flops fewer
ones (``frame_reader``)
Late-copy test shared by the three users                        +50       no saving
Thermometer masks of the copy round robin by equality compares  +18       no saving
Store offers from predecoded channel halves                     +7        no saving
Decoded-bit queue rotation by a table instead of ``%``          -17       within the spread, not built
==============================================================  ========  ======================================

The copy entries in block RAM would move the copy command registers into the
EBR output latch too, but 4 EBR for 179 LUT equivalents is a trade that the
multi-h work may want the other way.

The two flags ``live`` and ``flush_sent`` appear only as ``live &&
!flush_sent``, so one flag per channel can hold that. On top of bd4434f it
saved 55 LUT4 and 32 flip-flops (18 CCU2C more, within the spread), passed
``make unit-scheduler`` and the 20 stress seeds, but ``timing.sh`` gave
``eng_clk`` 97.6, 99.6, 105.2 and 105.5 MHz on seeds 1 to 4. The failing path
is unchanged logic, the stop span of stage A through the block end and age
into ``action_b``, with 6.8 to 7.0 ns of its 10 ns in routing, so the
placement moved it. We did not keep the change, because the unit must meet
its aim. That path has two carry chains in series. Forming both ages and
both lengths beside the stop compare and choosing them by it took one chain
out (12 LUT equivalents more), but on bd4434f that gave 102.8, 102.3, 103.1
and 106.5 MHz on seeds 1 to 4, with the worst paths now in the late-count
write-back after the table EBR and in the reader's ``index_errors`` enable.
The unit's ``eng_clk`` paths lie within a few percent of each other, and the
placement decides which one is worst, so neither change was kept.

Checks
------

After each change we ran the benches of the unit: ``make unit-scheduler``
(29 cases and the six review cases pass), ``make unit-buffers`` (470,613
checks, early reads caught), ``make unit-soqpsk`` (47,015 checks) and, for
the finalizer, ``make unit-multih-correlative-engine`` (every case 0 failed,
every planted bench fault caught). At bd4434f the 18 planted faults of
``tb/unit/scheduler/planted.sh`` are all caught, the stress case passes on
the 20 seeds of ``tb/unit/scheduler/stress.sh`` (run with the bench of
``make unit-scheduler``, 4,148 to 8,717 descriptors each, all equal to the
block model), and the top-level
``smoke`` (1,874 checks) and ``full_load_short`` (11,221 checks) cases pass
with 0 model errors. After the merge of main (f8e60cb, with main's multi-h
changes) ``make lint``, the four benches and both top-level cases passed
again (29 scheduler cases, 470,613 buffer checks, 47,015 SOQPSK checks, every
multi-h engine case 0 failed, 1,874 and 11,221 top-level checks). The other top-level cases, the network and front-end
benches (no RTL of theirs changed) and the whole chip's place and route were
not run.
