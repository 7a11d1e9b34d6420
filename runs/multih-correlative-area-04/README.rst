Correlative engine area, fourth pass: exact forms only
======================================================

At abd9048 the engine alone took 22,438 LUT equivalents against the 12,000
that the device leaves each engine, and the whole design 98,613 logic cells
after packing (117.9%). This pass built only changes that leave every value
of the class (``model/src/multih_correlative.cpp``) the same, so the class
did not change and every engine bench case gives the check counts of
abd9048.

Where the area goes
-------------------

``make multih-correlative-engine-size`` at abd9048 gives the ring 4,788,
the close module 4,277, the trellis unit 10,387 and block control 4,002. We
split the engine's netlist by register as area-02 did (each LUT4 one, each
CCU2C two, shared evenly among the registers its output reaches). The items
named as not built in the earlier records came out as follows:

=============================================  ==========  ===========
Logic in front of                              Part        LUT eq.
=============================================  ==========  ===========
four vote dividers, sums and the vote compare  close       776
store buffer scalar word choice                control     378
store buffer write word                        control     227
store side's lane word                         control     159
ring's frequency gain term                     ring        91
ring's magnitude sum and larger magnitude      ring        120
=============================================  ==========  ===========

Of the vote's 776, the two quotient steps of each divider took 354
(remainder and quotient registers), the compare of the leading part of 3
power with r 77, the final sums 120, the threshold choice and compare 126
and the dividend shift 45.

Change built
------------

*Vote dividers (04fc8de).* Each slot's divider loaded the top ten bits of 3
power into its remainder and compared them with r to find a quotient of
2^30 or more. It now clears the remainder and runs over all 22 bits of 3
power, 40 quotient bits in 20 clocks instead of 30 in 15, and keeps the
eleven bits above 2^28 as one flag as they leave the 29-bit quotient. The
remainder's load choice and the 17-bit compare go, and the dividend shift
grows by ten bits. The threshold is ready from clock 23 after the close
instead of 18; the step's result comes at clock 29 at the soonest, and the
existing assertion that a vote reads a ready threshold holds in every bench
case.

The proof is in three yosys SAT runs on the RTL's own step, each over all
inputs: (1) the first five double steps from a cleared remainder set no
quotient bit exactly when the ten leading bits of 3 power are below r, and
then leave those bits as the remainder; (2) from there the next fifteen steps
give the quotient of abd9048, with its bit 29 as the flag; (3) the 26-bit
sum with the flag gives the threshold and never flag of the 27-bit sum
wherever the vote reads the threshold. Each proof fails on a wrong copy
(four double steps, fourteen, and a never flag without the quotient's flag).
A single miter of both close modules over 30 clocks, cut to the threshold's
cone, did not finish in 20 minutes and was stopped. A new simulation
assertion also compares every vote with the class's product compare
(16 size r > power (786432 + 24 r)) in 64-bit numbers, and a planted fault
(a divider one double step short) trips it in the directed case::

    SAT proof finished - no model found: SUCCESS!
    SAT proof finished - model found: FAIL!
    pass the engine bench fails on a vote divider one double step short: [2053] %Error:
      multih_correlative_close.sv:1298: Assertion failed in TOP.multih_correlative_engine.u_close:
      slot 3 vote on size 11487 differs from the product compare

By register the vote fell from 776 to 724 (remainder 230 to 184, the
compare 77 to 6, dividend shift 45 to 90, counter 18 to 30).

Results
-------

Some lines::

    part         LUT4  CCU2C   DPR  EBR  MULT  LUT eq.
    close        2899    563    48    3     2     4217
    arrival seed 6: 379030 passed, 0 failed
    throughput seed 1: 110382 passed, 0 failed
      FAIL TRELLIS_COMB     98579 of  83640  117.9%

=====================================  ======================  ======================
Engine alone, synthesis                abd9048                 2f67ce8
=====================================  ======================  ======================
LUT equivalents                        22,438                  22,335
LUT4, CCU2C, TRELLIS_DPR16X4           13,970, 3,126, 554      13,919, 3,100, 554
flip-flops, EBR, multipliers           16,404, 40, 44          16,444, 40, 44
ring, close module, trellis unit,      4,788, 4,277, 10,387,   4,788, 4,217, 10,387,
block control (alone)                  4,002                   4,002
=====================================  ======================  ======================

2f67ce8 is 04fc8de with main's SOQPSK-TG engine timing (0ded1ca) merged; its
multi-h RTL is that of 04fc8de, whose parts alone are in the last row. The
engine fell by 103 although the close module alone fell by 60, which is
abc's mapping moving by the usual few tens.

========================================  ==================  ==================
Whole design, ``make synth pack``         64311de             2f67ce8
========================================  ==================  ==================
LUT equivalents, synthesis                89,227 (106.7%)     89,205 (106.7%)
multi-h engines                           22,306, 22,240      22,278, 22,186
logic cells after packing                 98,613 (117.9%)     98,579 (117.9%)
cells over the device                     14,973              14,939
========================================  ==================  ==================

The whole-design figure at 2f67ce8 also holds main's SOQPSK-TG change
(three engines at 6,025 to 6,056 against 5,952 to 6,607 at 64311de), and
main alone at 0ded1ca was not synthesized, so only the engines' rows
compare.

The engine bench (``tb/unit/multih_correlative/engine_run.sh``, which
``make unit-multih-correlative-engine`` runs after its lint) at 2f67ce8 gives every case the
check counts of abd9048 on this machine (directed 91,518, stress 57,697 to
84,512, acquire-slow 270,048, restart 110,945, arrival 216,547 to 379,030,
throughput 110,382 with margin 1.348) and catches all 24 planted faults,
the new one included. The ring bench was run only on the attempt below, and
gave the counts of abd9048 on all eight seeds.

``make multih-correlative-engine-timing`` at 2f67ce8 gives 93.54, 92.11,
93.14 and 92.48 MHz on seeds 1 to 4 against 100 MHz, with 24,855 logic
cells after packing (90.05, 90.36, 82.80 and 94.68 MHz and 24,966 cells at
6303cfc, whose multi-h RTL is that of abd9048). Seeds 1 and 4 end on the
ring's floor follow from stage 2 (10.69 and 10.82 ns, 6.90 and 7.09 ns of
it routing), seed 2 on the trellis front's normalized step (10.86 ns, 7.96
ns routing) and seed 3 on the unit's group best (10.73 ns, 8.03 ns
routing). No worst path runs through the vote, whose dividers keep two
carry chains a clock. We read the rise of seed 3 as placement and did not
show more::

    FAIL engine seed 2: 92.11 MHz (target 100 MHz),  TRELLIS_COMB:   24855/  83640    29%
    Info: 2.90 ns logic, 7.96 ns routing

After the merge with main
-------------------------

Main then took the engine's clock work (``runs/multih-correlative-engine-11``)
and a second area pass over the scheduler and the packetizer
(``runs/unit-area-02``). The merge (5a4b3dd) met no conflict in the RTL. Its
engine bench gives every case the check counts of abd9048 again, with all 24
planted faults caught, the divider one double step short among them.

=====================================  ======================  ======================
Figure                                 86d3410 (main)          5a4b3dd (merged)
=====================================  ======================  ======================
engine alone, LUT equivalents          22,467 (f02f909)        22,381
engine alone, LUT4, CCU2C, DPR         13,983, 3,134, 554      13,941, 3,112, 554
engine alone, flip-flops               16,093                  16,133
engine alone, MHz, seeds 1 to 4        88.67, 98.63, 98.23,    95.68, 98.73, 90.03,
                                       95.18 (f02f909)         94.57
engine alone, logic cells after pack   24,993 (f02f909)        24,905
whole design, LUT equivalents          88,921 (106.3%)         88,864 (106.2%)
multi-h engines in the whole design    22,263, 22,396          22,208, 22,233
logic cells after packing              98,163 (117.4%)         98,122 (117.3%)
=====================================  ======================  ======================

Main's engine RTL at 86d3410 is that of f02f909, whose figures alone come
from its own record (``runs/multih-correlative-engine-11``); both
whole-design columns are ``make synth pack`` runs of this pass on the same
machine. The two engines in the whole design fell
by 218 together, while the buffers and scheduler rose by 159 with the same
RTL, which is how far flattening moves a unit's share, so the design fell
by 57 LUT equivalents and 41 logic cells.

Timed alone at 5a4b3dd, seed 3 ends on the ring's stage 3 into the final
lock count's reset (11.11 ns, 8.21 ns of it routing), seed 1 on the close
module's timing search sum (10.45 ns), seed 2 on the front's normalization
(10.13 ns) and seed 4 on the close module's kept restart outcomes into the
unit's fresh read (10.57 ns). None runs through the dividers. Seed 3 is
8.2 MHz below main's and seed 1 7.0 MHz above it, which we read as
placement of the smaller netlist and did not show::

    FAIL engine seed 3: 90.03 MHz (target 100 MHz),  TRELLIS_COMB:   24905/  83640    29%
    Info: 2.90 ns logic, 8.21 ns routing

Main then took a landing check for a clean 1.5 Mb/s carrier into the class
and the close module (``runs/multih-timing-ppm-05``), which merged without a
conflict (1dd7e12). There the engine bench gives every case the counts of
main's RTL at 3b06a41 line for line (refine seed 1 204,677, the others as
above), built from each, and catches all 27 planted faults, main's 26 and
the divider's. The engine alone takes 22,533 LUT equivalents (14,061 LUT4,
3,128 CCU2C, 554 TRELLIS_DPR16X4) and 16,160 flip-flops, and ``make synth
pack`` counts 89,088 LUT equivalents (106.5%), the engines 22,364 and
22,378, and 98,362 logic cells (117.6%). Main alone at 3b06a41 was not
synthesized. Alone it reaches 96.45, 94.16, 96.13 and 98.65 MHz on seeds 1
to 4 with 25,075 logic cells after packing. Seed 2 ends on the unit's fresh
step into block control's base word (10.62 ns, 8.29 ns of it routing), and
no seed on the dividers.

Measured and not built
----------------------

- The ring's magnitude sum and larger magnitude in the ones' complement form
  of 6303cfc (a negative value's complement with its sign added as a one,
  and the larger of the two complements with the sign below them). A SAT
  miter finds both equal to the old forms and fails on copies without the
  second sign or with the signs left out of the compare, and the ring bench
  gave the counts of abd9048. It was larger: 135 LUT equivalents alone
  against 120 (81 LUT4 and 27 CCU2C against 50 and 35), the ring 4,807
  against 4,788, because yosys folds the old negations into carry chains,
  and the larger magnitude needs an increment after its choice.
- The quality test's bar as 5 times the envelope against 16 times the root
  instead of 80 times the envelope against 256 times the root (proved equal,
  fails with the root one place off): two LUT4 less in the close module
  alone, not worth a change.
- The close module's gain term for a 21-bit error in two other forms (steps
  largest first with a clamp, and the amount less one): 182 and 133 LUT
  equivalents alone against 132 for the present form.
- Block control's words 110 to 125 chosen into the scalar word's register a
  clock ahead, so the write word chooses among three sources: block control
  4,015 against 4,002.
- The threshold and never flag in LUT RAM with one shared sum (not
  synthesized): the shared adder needs a 4-way choice of 51 bits (about 150
  LUT4) against the three adders and the read choice it saves (about 165),
  so about 15 less by estimate.
- The vote as products compared with the dividend: 16 size r against
  power (786432 + 24 r) needs a 25 by 17 bit and a 20 by 22 bit product for
  each vote, and all 156 multipliers are in use, so in LUTs it would be far
  larger than the dividers. The serial form of area-03 still needs a factor
  from the descriptor.
- The timing integrator's clamp in 24 bits: exact only while every loaded
  integrator word lies within 2^23, which the class does not require of a
  loaded context, and it sits in the ring's stage 3 move, so it was left.

What failed or was not run
--------------------------

Neither target is met: the design needs 117.3% of the logic cells at
5a4b3dd (117.9% at 2f67ce8), and one exact change gives about a hundred LUT
equivalents an engine against the roughly 7,500 each engine must lose, and
the engine alone stays below 100 MHz on every seed (90.03 MHz at worst). The miter of both whole close modules
was stopped after 20 minutes without an answer, so the proof stands on the
three partial SAT runs and the bench assertion. The trellis and
reduced-state benches were not run, because neither unit changed. Of the
top-level cases only ``make tb`` was run (at eb53f9d, the RTL of 2f67ce8):
its self-tests pass, ``smoke`` passes 1,874 checks and ``full_load_short``
11,221, none failed, with the close module's assertions in the build.
``make tb`` was not run again after the merge with main, and ``make
tb-cases`` was not run. Two of this pass's runs overlapped, so for a few
minutes five cores were busy instead of four.
