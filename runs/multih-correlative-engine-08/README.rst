Correlative engine alone: decisions formed a clock ahead in the close, block control, ring and grant
====================================================================================================

At 376a293 (the RTL of e0444b2) the engine alone reached 75.66, 76.69,
75.00 and 77.85 MHz on seeds 1 to 4, below the 87.6 MHz that the earlier
16-state engine gave on its worst seed. nextpnr prints one critical path a
clock, so beside the timing target we wrote an SDF file per seed and summed
its cell and routing delays to every register input, which lists the worst
few dozen endpoints of a seed at once. The sum agreed with nextpnr's
critical path to the picosecond (13.04 ns on seed 2). The script stayed in
the build folder.

Cause and fix
-------------

The endpoints fell into about a dozen groups, and almost every path had 8
to 11 ns of routing behind four to eight LUT levels. Most of those levels
were either a decode of state that a register could hold a clock earlier,
or a search that synthesis had mapped to a chain. We cut them as follows,
with nothing the engine computes changed:

* Close module. The presence flag and restart limit (``at_limit``, ``due``;
  seeds 2 and 3 at 376a293) compare the presence before the vote with the
  least value that gives the flag (86, 103, 154, 171), because the level
  after a vote never falls as the level before it rises, and the run before
  the vote with the limit less one. The loaded words' search-start and
  fast-point compares are kept in registers, and the ring hands over its
  next lock count without the load, so the load only chooses. The slow miss
  share is read in the odd clock before its test. The plan's search-end and
  timing-start compares move from clock 2 to clock 1, and the gain term
  shifts by the code and drops a bit instead of decrementing the code.
* Block control. The flush path's lane read (seed 1 at 376a293) takes its
  address from a ``storing`` register. The close module's load, the ring's
  load and the unit's state write come from a register formed in the even
  clock before the ring's load (``load_now``), and the turn's run status
  from one written in the odd clock before the turn (``turn_run``). The
  scalar store word is chosen a clock ahead from the count, an idle loader
  tests the pairs' valid bits instead of the rank compare, and the tail and
  the pad wait on the close's releases alone.
* Ring. The integrator bounds are formed in the even clock before the move,
  the leading one of the power is a test of each bit against the bits above
  it (synthesis made a 14-LUT chain of the search from the bottom), and the
  accumulators' address comes from its own copy of the clock's slot and
  parity.
* Trellis unit. A waiting request is chosen ahead only after a clock without
  a grant, so the choice assumes none, and the fresh request's read and age
  tests and whether the step being read is a transfer come from registers.
  The normalization's fit test is one masked reduction.

Every register formed ahead has a simulation assertion against the signal
it stands for, and the compares that replace an add have an initial block
that checks them at every input. Each was seen to fail on a planted copy
(for example the run status of the present turn, integrator bounds from
rate / 1,024, the slow miss share of slot + 2, an inverted loaded compare,
a shift that drops two bits). A loaded fast compare that takes noise class
0 passed acquire, arrival seed 1 and ppm, so the loaded noise class never
moved that compare in those cases.

Figures
-------

The timing target's yosys and nextpnr commands, with ``--sdf`` added, which
does not change placement or routing (863a6fd is ``make
multih-correlative-engine-timing`` itself), sizes from ``stat.txt``, logic
cells from the seed 2 log. df64e9b and 863a6fd are merges with main:

========  ==========================  ====================  ========  ==========  ===========
Commit    Fmax, seeds 1 to 4 (MHz)    LUT4, CCU2C, DPR16X4  LUT eq.   Flip-flops  Logic cells
========  ==========================  ====================  ========  ==========  ===========
376a293   75.66, 76.69, 75.00, 77.85  15,935, 3,460, 581    25,179    16,588      28,023
9595cff   77.23, 77.78, 75.65, 79.84  15,881, 3,455, 581    25,115    16,591      27,951
702474e   87.87, 79.00, 86.07, 86.89  15,909, 3,454, 581    25,141    16,690      27,969
f8d6c49   84.42, 85.68, 84.65, 84.32  15,881, 3,455, 581    25,115    16,706      27,947
39c9252   90.75, 86.55, 90.88, 85.17  15,949, 3,462, 581    25,197    16,710      28,039
df64e9b   81.78, 87.46, 83.98, 84.12  14,692, 3,306, 553    23,516    16,538      26,146
9951326   89.47, 86.99, 92.99, 88.15  14,695, 3,299, 553    23,505    16,522      26,123
863a6fd   92.30, 94.12, 89.86, 92.04  14,717, 3,315, 553    23,559    16,541      26,185
========  ==========================  ====================  ========  ==========  ===========

Main's own engine synthesizes to 23,474 LUT equivalents at 84628d2 (its
merge figure) and to 14,668 LUT4, 3,333 CCU2C and 553 TRELLIS_DPR16X4
(23,546) with 16,433 flip-flops at dfa611b, so at 863a6fd the round costs 13
LUT equivalents and 108 flip-flops. Between commits a seed moves by up to 8
MHz with placement (seed 1 from 87.87 to 84.42 MHz between 702474e and
f8d6c49 with no change on its path). d298d54 gave 89.51 and 94.03 MHz on
seeds 2 and 4; its seeds 1 and 3 were stopped to free the machine for the
merged head. Worst paths (nextpnr's critical path)::

   376a293 seed 1: Source capture_TRELLIS_FF_Q_3.Q ... store_local ... g_store_lane[3].memory ...
                   setup 0.00 13.22 Source cap_path_TRELLIS_FF_Q_10.M (1.92 ns logic, 11.30 ns routing)
   376a293 seed 2: Source u_close.presence[0]_TRELLIS_FF_Q_2.Q ... u_close.vote ... restart_scale ...
                   setup 0.00 13.04 Source u_close.at_limit[2]_TRELLIS_FF_Q.DI (4.06 ns logic, 8.98 ns routing)
   376a293 seed 4: Source ring_clock_TRELLIS_FF_Q.Q ... turn_deferred ... step_request ...
                   setup 0.00 12.85 Source u_trellis.requests.pending[3]_TRELLIS_FF_Q.CE (3.16 ns logic, 9.68 ns routing)
   863a6fd seed 1: clk-to-q 4.85 Source u_close.square_entry_DP16KD_DOA8_1.DOA4 ... u_close.residual_memory ...
                   setup 0.00 10.83 Source u_close.grown[0]_TRELLIS_FF_Q_8.DI (6.62 ns logic, 4.21 ns routing)
   863a6fd seed 2: Source u_close.first_TRELLIS_FF_Q_86.Q ...
                   setup 0.00 10.62 Source u_close.errors_TRELLIS_FF_Q_41.DI (3.96 ns logic, 6.66 ns routing)
   863a6fd seed 3: Source u_trellis.requests.read_tag_TRELLIS_FF_Q_CE_LUT4_D_Z_TRELLIS_FF_DI.Q ...
                   setup 0.00 11.13 Source u_trellis.front.step_index_TRELLIS_FF_Q_1.DI (2.33 ns logic, 8.80 ns routing)
   863a6fd seed 4: Source u_ring.stage[2]_TRELLIS_FF_Q_26.Q ...
                   setup 0.00 10.86 Source u_ring.timing_increment_TRELLIS_FF_Q_5.DI (3.81 ns logic, 7.06 ns routing)

The engine bench (``make unit-multih-correlative-engine``) gave the counts
of 376a293 at every commit of the round and at the first merge: directed
91,518, stress 57,875, 57,697, 84,512, 66,147 and 66,776, search 20,367,
acquire 135,618, acquire-slow 270,024, restart 110,984, swap 91,454, ppm
253,967, arrival 216,544, 216,604, 216,688, 216,658, 379,057 and 379,042,
throughput 110,382, and every planted fault was caught. Throughput seeds 1
to 3 kept 36,468, 36,598 and 36,726 clocks (margins 1.348, 1.343 and 1.338,
with 736, 774 and 811 held close samples), the clocks of 376a293, so the
schedule did not move by a clock. At 863a6fd the restart case gives
110,945, as main's own engine does at dfa611b, the other counts and the
three throughput margins are unchanged, and all 20 planted faults of the
merged bench are caught. The trellis, reduced-state and ring benches gave
the counts of 376a293 (52,748 to 162,140, 15,620 to 146,620 and 2,112,043
to 2,154,684 a seed) after each change to their modules and at e2da04e
(the RTL of 863a6fd), and ``make lint`` passes there.

Not run or not checked
----------------------

At 702474e the engine bench failed two of its planted faults, because the
integrator bound had moved and their edits found no line. f8d6c49 puts the
bound in one function that the faults now edit, and both are caught again
at the clocks of 376a293 (3,490 and 4,950). The turn's run register first
had a term for a start in the odd clock, which a planted copy showed is
never used, because a start enters S_RUN at the end of an even clock, and
it was removed. The ring's leading bits taken as a one-hot choice cost 40
LUT4 over the area round's shift and were dropped at the first merge. At
863a6fd every seed is above 87.6 MHz, and every seed still fails the
target's 100 MHz. Hold timing, the whole chip, the
unit alone (``make multih-trellis-timing``) and the part sizes (``make
multih-correlative-engine-size``) were not run.
