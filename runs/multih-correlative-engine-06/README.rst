Correlative engine alone: the chunk registered before the base add
==================================================================

Up to d29d3da every seed of the engine alone ended on the chunk path. The
ring store's EBR output (4.85 to 5.05 ns clock-to-output), the store's
position multiplexer, the add of a start's loaded base and the trellis
unit's normalization all fell in the clock after the chunk's read, and the
engine reached 63.32 to 67.52 MHz against 100 MHz. The engine's
``CHUNK_PIPELINED`` build registered the chunk twice, which the unit could
not take, because its schedule wants chunk k normalized in G + k + 1.

Cause and fix
-------------

The engine now registers the store's word and the base word, each gated by
its flag, in the clock after the read, and adds them in front of the
normalization in the next clock. To keep the unit's schedule we read each
chunk a clock earlier: chunk 0 in the grant's clock and chunk k + 1 in read
k. The results still come in G + 27, so the close's deadline and the
throughput are those of the unit as before. The close's store half is taken
with the close itself, because chunk 0 can now be read in the clock after
the request. The block end's chunks arrive a clock later, which its counter
already waits for. ``CHUNK_PIPELINED`` is gone (53c9063).

The early read then hung on the whole grant decision, and seed 1 ended on
the grant into the store's EBR address (14.12 ns). The grant now comes from
registers: a request already waiting is chosen a clock ahead, and the
request written in the last clock goes only when no waiting one does. We
tried two other forms first. Taking the request being written into the
decision kept the grants of the old grant exactly (740 held samples at
throughput seed 1, as before), but put the decision behind the close's
request, and every seed ended there (64.17 to 70.46 MHz, up to 15.58 ns).
Leaving the fresh request out altogether started every request into an idle
unit a clock later, which flipped the parity of the results against the
closes, and throughput seed 1 fell to 1.273 with 1,800 held samples. Block
control's start test, the worst path of seed 2 at 53c9063 (14.67 ns through
a slot's status), is registered, because once a slot is idle each of its
terms can only turn towards a start (a03d34a). Seeds 3 and 4 then ended on
the block end's copy into the store buffer (13.35 and 14.10 ns), whose lane
word is now registered, and seed 1 on the clear's choice of the best state
in the unit's request entry (15.05 ns), which the unit now applies as the
step is read (113daf5).

The grant from registers cost the unit alone its margin. Timed alone it fell
from 106.42, 112.44 and 105.56 MHz (d29d3da) to 97.77, 95.04 and 100.13 MHz
on seeds 1 to 3, with the step's amplitude through the shift by its leading
one and the reciprocal's table into the arrival's step fields (10.23 ns). A
copy with the clear's best state back in the request entry gave 99.81,
100.86 and 97.06 MHz on the same path, so that was not the cause. The shift
now happens as the step's first read takes the slot's amplitude, and the
arrival reads only the 32-entry table (47721d1).

Figures
-------

``make multih-correlative-engine-timing`` (``flow/ooc_pnr.sh``, 100 MHz,
static placer, seeds side by side), sizes from its ``stat.txt``:

=========================  ========  ========  ========  ========  ========  ========
Figure                     d29d3da   53c9063   a03d34a   113daf5   47721d1   48d4abb
=========================  ========  ========  ========  ========  ========  ========
Fmax seed 1 (MHz)          64.15     70.84     66.46     70.57     74.86     73.58
Fmax seed 2 (MHz)          65.39     68.16     71.33     64.81     79.93     71.37
Fmax seed 3 (MHz)          63.32     not run   74.88     67.10     66.56     66.57
Fmax seed 4 (MHz)          67.52     not run   70.94     68.36     69.36     67.84
LUT4                       16,894    16,939    16,972    16,931    16,897    16,985
CCU2C                      3,554     3,557     3,551     3,551     3,554     3,553
TRELLIS_DPR16X4            534       534       534       534       534       546
flip-flops                 17,314    17,511    17,521    17,560    17,541    17,553
EBR, MULT18X18D            40, 44    40, 44    40, 44    40, 44    40, 44    40, 44
logic cells after packing  28,936    28,991    29,008    28,965    28,943    29,107
=========================  ========  ========  ========  ========  ========  ========

48d4abb is the merge of main at 3de31a2, which brought the close module's
false-lock hold and block control's slow-miss word. Main's own engine there
synthesizes to 16,962 LUT4, 3,562 CCU2C, 546 TRELLIS_DPR16X4 and 17,326
flip-flops (synthesis only, not placed), so against it the branch costs 5 LUT
equivalents and 227 flip-flops.

Worst path per seed (the ends of nextpnr's critical path)::

   d29d3da seed 3: clk-to-q 5.05 Source u_ring.g_bank[1].bank.0.1.DOB2 ...
                   setup 0.00 15.79 Source u_trellis.front.normal[2]_TRELLIS_FF_Q_5.DI
   53c9063 seed 1: clk-to-q 0.46 Source u_trellis.requests.differential_age_TRELLIS_FF_Q_3.Q ...
                   setup 0.19 14.12 Source u_ring.g_bank[1].bank.0.1.ADB5
                   2.94 ns logic, 11.18 ns routing
   a03d34a seed 4: clk-to-q 0.46 Source capture_TRELLIS_FF_Q.Q ...
                   setup 0.00 14.10 Source store_write_data_TRELLIS_FF_Q_30.DI
   113daf5 seed 1: clk-to-q 0.46 Source area[1]_LUT4_D_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q ...
                   setup 0.00 14.17 Source u_close.settled[0]_TRELLIS_FF_Q.M
   113daf5 seed 2: clk-to-q 0.46 Source u_trellis.tree_valid_TRELLIS_FF_Q_2.Q ...
                   setup 0.00 15.43 Source u_trellis.requests.waiting[2]_TRELLIS_FF_Q_1.M
                   3.58 ns logic, 11.85 ns routing
   113daf5 seed 3: ... setup 0.00 14.90 Source u_trellis.requests.fresh_read_TRELLIS_FF_Q.DI
   113daf5 seed 4: ... setup 0.00 14.63 Source u_trellis.requests.waiting[1]_TRELLIS_FF_Q_1.M
   47721d1 seed 1: clk-to-q 0.46 Source u_trellis.tree_slot[0]_TRELLIS_FF_Q.Q ...
                   setup 0.00 13.36 Source u_trellis.requests.fresh_read_TRELLIS_FF_Q.DI
   47721d1 seed 2: clk-to-q 0.46 Source ring_clock_TRELLIS_FF_Q_1.Q ...
                   setup 0.36 12.51 Source deferred[2]_TRELLIS_FF_Q.LSR
   47721d1 seed 3: ... routing 1.25 9.85 Net step_request (62,42) -> (62,57) ...
                   setup 0.36 15.02 Source deferred[0]_TRELLIS_FF_Q.LSR
                   3.52 ns logic, 11.50 ns routing
   47721d1 seed 4: clk-to-q 0.46 Source u_trellis.tree_valid_TRELLIS_FF_Q_2.Q ...
                   setup 0.00 14.42 Source u_trellis.requests.waiting[1]_TRELLIS_FF_Q_1.M
   48d4abb seed 3: clk-to-q 0.46 Source ring_clock_TRELLIS_FF_Q.Q ...
                   routing 1.58 9.74 Net step_request (54,18) -> (52,39) ...
                   setup 0.00 15.02 Source u_trellis.requests.pending[3]_TRELLIS_FF_Q.CE
                   3.37 ns logic, 11.65 ns routing

At 47721d1 and 48d4abb the close's step request limits every seed, as it
did three of four at 113daf5. The unit's ending outputs and the ring's turn decide the
hold, the close module forms the request and its kind, and the engine's
request choice carries them into the unit's waiting request or its own
deferred register. About 8 to 10 ns of it lie before the close module's
request output. The unit's part
of the request changed only by one choice between a03d34a and 47721d1, so
the seeds' moves between those commits are mostly placement.
``nextpnr-excerpt.txt`` holds the utilization and critical-path lines of
every seed at 47721d1 (``scripts/run_record.py``).

``make unit-multih-correlative-engine`` at 113daf5, at the merge of main
(4c98b5a, the same RTL), at 47721d1 and at 48d4abb gives every case equal to
the class and every planted fault caught (13 at 48d4abb, whose main added
one), with the same counts but for the restart case at 48d4abb (111,002)::

   directed seed 1: 91518 passed, 0 failed
   stress seed 3: 84512 passed, 0 failed
   restart seed 3: 111002 passed, 0 failed (110909 before the merge)
   arrival seed 5: 379057 passed, 0 failed
   held close samples 736; steady state: 2210.3 clocks per block and slot, margin 1.390
   THROUGHPUT blocks=64 samples=16384 clocks=36468 ... margin=1.348 min_margin=1.300

==============================================  ===============  ===============
Throughput case                                 d29d3da          48d4abb
==============================================  ===============  ===============
margin, seeds 1 to 3                            1.345, 1.342,    1.348, 1.343,
                                                1.339            1.338
held close samples, seeds 1 to 3                740, 755, 757    736, 774, 811
==============================================  ===============  ===============

At 53c9063 every case gave exactly the checks of d29d3da, since the unit's
grants and results kept their clocks. From a03d34a the grant order and the
start's clock differ, so the counts of checks move (the directed case 91,518
against 91,401) while every record and context word still equals the class.
The trellis bench passes with the checks of d29d3da on seeds 1 to 4 and 9,
its seeds now reaching different steps in a different order (162,140 against
162,124 at seed 9), and so does the reduced-state bench, with the chunk given
two clocks after its read. ``make multih-trellis-timing`` gives the unit
alone:

=========================  ======================  ======================  ======================
Figure                     d29d3da                 113daf5                 47721d1
=========================  ======================  ======================  ======================
Fmax, seeds 1 to 3 (MHz)   106.42, 112.44, 105.56  97.77, 95.04, 100.13    98.35, 100.32, 99.18
LUT4, CCU2C, DPR16X4       9,915, 1,500, 98        9,929, 1,500, 98        9,924, 1,500, 98
flip-flops                 9,510                   9,519                   9,500
=========================  ======================  ======================  ======================

The d29d3da column was synthesized from that commit's trellis files with the
commands of the target. At 47721d1 the unit alone ends on the running best's
enable (10.17 ns on seed 1) and on the grant's choice of a waiting slot into
its transfer flag (10.08 ns on seed 3).

Placement
---------

``placement.png`` draws each tile of seed 2 at 47721d1 in the colour of the
part with most cells there (``placement-legend.txt``, row 0 at the top). It
was made from a separate run of the same netlist and seed with
``--write``, by ``scripts/placement_png.py``, and gives the same 79.93 MHz.
The unit (red) takes the lower right. The ring (yellow), the close module
(blue) and block control (green) share the upper left, with part of the ring
in the lower left, so a close's request crosses from one region to the other
to reach the unit's waiting requests.

Not run or not met
------------------

- No seed reaches 100 MHz. The close's request must be formed a clock
  earlier for that, which needs the hold and the request kind a clock
  ahead, in the close module and block control. The start's path into the
  close module's position division would follow.
- The unit alone misses 100 MHz on two of its three seeds by at most
  1.7 MHz at 47721d1, where it met it with a margin at d29d3da.
- The LUT count is held (16,897 LUT4 against 16,894), and the flip-flops
  grew by 227, most of them the chunk registers.
- Seeds 3 and 4 were not run at 53c9063, and no seed beyond 4 was run, so
  the spread by placement is judged from four seeds per commit.
- Throughput seeds 4 to 8, stress seeds beyond 5 and swap seeds beyond 1
  were not run. ``make multih-correlative-engine-size``, the whole chip and
  the top-level cases were not run.
