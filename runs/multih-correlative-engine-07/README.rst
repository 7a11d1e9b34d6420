Correlative engine alone: the close's hold and step kind from registers
=======================================================================

At 5d0c8c4 every seed of the engine alone ended on the close's step request.
The path started at the unit's ending outputs (``tree_valid``,
``tree_transfer``) or at the ring clock, went through the engine's hold
decision for the turn's slot, the ring's close, the close module's restart
choice and step kind, the engine's choice between the close's step and a
deferred one, and ended in the unit's waiting request (``waiting``,
``pending``). On seed 2 the step kind's own branch was longest: the ring
clock picks the slot's scale, the plan gives the search start and the fast
point, and two 14-bit compares with the lock count set the kind and the fast
flag. Some 9 to 11 ns of the 12.6 to 13.7 ns were routing.

Cause and fix
-------------

Each term of the hold and of the kind was formed in clock 0 from state that
is already settled a clock earlier. We now form them in the odd clock before
the turn and keep them in registers. The engine writes whether the turn's
slot will be busy in the unit, will have a deferred request and will have
its step ending (``turn_busy``, ``turn_deferred``, ``turn_ending``, from the
unit's new ``busy_kept`` and ``ending_next``). A close posts its step only in
an even clock, so only a deferred request can enter the unit in the odd
clock, and the engine adds that one (405c606). The close module compares
the lock count that the ring's stage 0 takes at the end of the odd clock
(``next_lock_count``, ``next_noise``) with the plan of the next slot
(bd1c354). With both, seed 2 still ended on the request (13.84 ns), now
through the request entry's choice of ``last_best`` by the request's slot.
The grant now takes the best state from the slot as the step is read,
because no step of a waiting slot is in flight (a76db50). Seeds 1 and 2 then
ended on a start's loop word, read from the descriptor RAM by the start's
slot into the close module's settled flag, and the close module now takes
that word from a register (3195096).

Assertions check every register against the state it stands for at every
turn and every close, and the best state of a waiting slot at every clock.
An assertion also checks the registered loop word against the descriptor
at every close load, and a copy that reads the next slot's descriptor trips
it. Two planted faults in ``engine_run.sh`` (the turn register without the odd
clock's deferred request, and the fast compare on the present lock count)
fail on their assertions. The best-state assertion fired under transfers at
first, which do not use the best state, and is limited to steps. The grant
and result clocks are unchanged, so the bench's counts and the close's
deadline (R + 29) are those of 5d0c8c4.

Figures
-------

``make multih-correlative-engine-timing`` (100 MHz, static placer, seeds side
by side), sizes from its ``stat.txt``, logic cells after packing from the
seed 1 log:

=========================  ========  ========  ========  ========  ==========
Figure                     5d0c8c4   405c606   bd1c354   a76db50   3195096
=========================  ========  ========  ========  ========  ==========
Fmax seed 1 (MHz)          77.84     69.23     83.17     81.99     82.30
Fmax seed 2 (MHz)          75.45     74.47     72.24     80.35     84.15
Fmax seed 3 (MHz)          79.30     82.75     83.37     80.03     82.93
Fmax seed 4 (MHz)          73.15     82.12     84.15     81.66     not routed
LUT4                       15,819    15,825    15,831    15,885    15,839
CCU2C                      3,461     3,459     3,461     3,458     3,459
TRELLIS_DPR16X4            580       580       581       581       581
LUT equivalents            25,061    25,063    25,077    25,125    25,081
flip-flops                 16,579    16,582    16,584    16,560    16,587
logic cells after packing  27,899    27,897    27,917    27,959    27,917
=========================  ========  ========  ========  ========  ==========

The engine bench gives the same counts at all five commits: every case
passes (directed, stress 1 to 5, search, acquire, acquire-slow, restart 3,
swap, arrival 1 to 6), and throughput seeds 1 to 3 give margins of 1.348,
1.343 and 1.338 with 736, 774 and 811 held close samples.

Worst path per seed (the ends of nextpnr's critical path)::

   5d0c8c4 seed 1: clk-to-q 0.46 Source u_trellis.tree_valid_TRELLIS_FF_Q_3.Q ...
                   setup 0.00 12.85 Source u_trellis.requests.waiting[0]_TRELLIS_FF_Q_1.M
                   3.37 ns logic, 9.48 ns routing
   5d0c8c4 seed 2: clk-to-q 0.46 Source u_ring.clock_TRELLIS_FF_Q_1.Q ... Net step_kind_LUT4_Z_1_D ...
                   setup 0.00 13.25 Source u_trellis.requests.waiting[2]_TRELLIS_FF_Q_1.M
                   2.95 ns logic, 10.30 ns routing
   5d0c8c4 seed 3: clk-to-q 0.46 Source u_trellis.tree_transfer[0]_TRELLIS_FF_Q_1.Q ...
                   setup 0.00 12.61 Source u_trellis.requests.waiting[1]_TRELLIS_FF_Q_1.M
   5d0c8c4 seed 4: clk-to-q 0.46 Source ring_clock_TRELLIS_FF_Q_1.Q ...
                   setup 0.00 13.67 Source u_trellis.requests.pending[3]_TRELLIS_FF_Q.25,125
                   3.16 ns logic, 10.51 ns routing
   405c606 seed 1: clk-to-q 0.46 Source u_ring.clock_TRELLIS_FF_Q_1.Q ... Net step_kind[0] ...
                   setup 0.00 14.44 Source u_trellis.requests.waiting[2]_TRELLIS_FF_Q_1.M
   405c606 seed 3: clk-to-q 0.46 Source u_ring.stage[3]_TRELLIS_FF_Q_322.Q ... Net ring_floor[0] ...
                   setup 0.36 12.09 Source u_ring.lock_count_final_TRELLIS_FF_Q_1.LSR
   405c606 seed 4: clk-to-q 0.46 Source base_part_TRELLIS_FF_Q_92.Q ...
                   setup 0.00 12.18 Source u_trellis.front.normal[0]_TRELLIS_FF_Q_7.DI
   bd1c354 seed 1: clk-to-q 0.46 Source base_part_TRELLIS_FF_Q_72.Q ...
                   setup 0.00 12.02 Source u_trellis.front.normal[1]_TRELLIS_FF_Q_8.DI
   bd1c354 seed 2: clk-to-q 0.46 Source ring_clock_TRELLIS_FF_Q.Q ... Net step_request ...
                   Net unit_request_slot[0] ... setup 0.00 13.84 Source u_trellis.requests.waiting[0]_TRELLIS_FF_Q_4.M
                   2.75 ns logic, 11.09 ns routing
   bd1c354 seed 3: clk-to-q 0.46 Source u_close.search[0]_TRELLIS_FF_Q_37.Q ...
                   setup 0.00 11.99 Source u_close.summed_TRELLIS_FF_Q_10.DI
   bd1c354 seed 4: clk-to-q 0.46 Source area[3]_LUT4_D_Z_TRELLIS_FF_Q.Q ... Net close_load_loop[30] ...
                   setup 0.00 11.88 Source u_close.settled[0]_TRELLIS_FF_Q.M
   a76db50 seed 1: clk-to-q 0.46 Source area[1]_LUT4_D_Z_TRELLIS_FF_Q.Q ... Net close_load_loop[31] ...
                   setup 0.00 12.20 Source u_close.settled[1]_TRELLIS_FF_Q.M
                   3.05 ns logic, 9.14 ns routing
   a76db50 seed 2: (the same path) setup 0.00 12.45 Source u_close.settled[0]_TRELLIS_FF_Q.M
   a76db50 seed 3: clk-to-q 0.46 Source capture_TRELLIS_FF_Q_1.Q ... Net store_local[1] ...
                   setup 0.00 12.49 Source store_lane_word_TRELLIS_FF_Q_22.DI
                   1.92 ns logic, 10.58 ns routing
   a76db50 seed 4: clk-to-q 0.46 Source u_trellis.requests.reading_TRELLIS_FF_Q.Q ... Net ring_chunk_half ...
                   setup 0.19 12.25 Source u_ring.g_bank[1].bank.0.2.ADB6
                   2.31 ns logic, 9.93 ns routing

At a76db50 no seed ends on the close's step request. Seeds 1 and 2 end on
a start's loop word, read from the descriptor RAM by the start's slot,
through the plan's choice into the close module's settled flag, seed 3 on
the block end's copy into the store lanes, and seed 4 on the grant's chunk
read into the ring store's EBR address. The registers and the moved best
state cost 64 LUT equivalents (0.3%), and the best state's 24 flip-flops
left the waiting requests. At 3195096::

   3195096 seed 1: clk-to-q 0.46 Source u_ring.stage[3]_TRELLIS_FF_Q_386.Q ... Net ring_envelope[3] ...
                   setup 0.36 12.15 Source u_ring.lock_count_final_TRELLIS_FF_Q_9.LSR
                   4.01 ns logic, 8.15 ns routing
   3195096 seed 2: (the same path) setup 0.36 11.88 Source u_ring.lock_count_final_TRELLIS_FF_Q_7.LSR
   3195096 seed 3: clk-to-q 0.46 Source u_close.present[0]_..._TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q ...
                   setup 0.00 12.06 Source u_close.at_limit[1]_TRELLIS_FF_Q.DI
                   3.91 ns logic, 8.15 ns routing

At 3195096 seeds 1 and 2 end on the ring's arrival test (the envelope
against the floor, then the lock count's clear), and seed 3 on the vote's
restart run into ``at_limit``. The registered loop word took 20 LUT
equivalents back from a76db50 and cost 27 flip-flops.Seed 4 at 3195096 was stopped
after 20 minutes in the router with 53 wires still overused. The script then
printed 63.50 MHz for it, which is the placer's estimate, because
``flow/ooc_pnr.sh`` takes the last frequency line of the log whether or not
routing finished.

After the merge of main at 29ea16c (9d1e08d, with the timing integrator's
ppm limits in the close module and the ring) the engine synthesizes to
15,935 LUT4, 3,460 CCU2C and 581 TRELLIS_DPR16X4 (25,179 LUT equivalents)
and 16,588 flip-flops. Seed 3 reaches 75.00 MHz, ending on a result's slot
through the vote's restart run into ``at_limit`` (13.33 ns), and seed 4
77.85 MHz, ending on the close's step request again, from the ring clock
through the hold and ``step_request`` into the unit's ``pending`` (12.85 ns,
9.68 ns routing). Seeds 1 and 2 were still routing when this record was
written, and main's own engine was not synthesized.

Not run or not checked
----------------------

``make unit-multih-correlative-engine`` with its planted faults ran in full
at a76db50 and at 3195096 and passed. The commits before them ran the
bench's cases without the planted faults, and the trellis benches (``make
unit-multih-correlative-trellis`` and ``-reduced``) ran at bd1c354 and
a76db50. Seed 4 at 3195096 was not routed (above). The engine's part sizes
(``make multih-correlative-engine-size``), the unit alone (``make
multih-trellis-timing``), hold timing and the whole chip were not run. A
grant a clock later (the request registered on its way into the unit) was
written and linted but not run, because that latency cost the throughput
case its margin in ``runs/multih-correlative-engine-06``.
