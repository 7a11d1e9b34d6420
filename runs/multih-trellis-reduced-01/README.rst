Reduced-state trellis unit
==========================

The class now has a 16-state main trellis (``main_states = 16``) whose loss
is about 0.2 dB above the 64-state one, and it was expected to bring the
trellis unit (13,215 LUT equivalents) much nearer its budget of 6,000. We
built ``multih_correlative_trellis_reduced.sv`` from the present unit with
the 16-state step on the differential step's two-state datapath, ran the
trellis bench against the class in its ``--reduced`` mode, and timed the unit
alone with

``make multih-trellis-reduced-timing`` (``synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100
--placer static`` on seeds 1 to 3)

on the worktree of each commit. ``make unit-multih-correlative-trellis-reduced``
compared every step with the class after each change.

What we found
-------------

The first cut agreed with the class from lock at once, but a transfer store
showed zeros on sub-bank 1, because survivor bits 21:20 were put on lanes 1
and 2 of the bus instead of 2 and 3. The first synthesis also showed 23
multipliers, since the held phase's ``increment`` of a variable symbol was
built as a product, and bits 21:20 sat in flip-flops behind three write
ports. A table and one write port per half mended both.

Every seed then missed 100 MHz on the first step's choice, two signed
compares in series after the branch read. We moved the pair orders into the
branch stage, then found them limited by the direction choice ahead of them,
and at 4f2df79 took them out of that stage again: the pick stage chooses each
pair's winner from the registered branches, and the sum stage forms both
winners' sums beside their compare. Two other worst paths on the way were
the read address of bits 21:20 (an adder before a 64-word choice) and, on
one seed, the normal step's scaling fields, which the present unit shares.

=======  ==========================================  ========  ===========  =====================
Commit   Change                                      LUT eq.   Logic cells  Fmax, seeds 1 to 3
                                                                            (MHz)
=======  ==========================================  ========  ===========  =====================
f6f7c0e  first cut (synthesis only)                  13,637    not run      not run
1b4d9c0  transfer lanes, bits 21:20 one write        12,889    13,767       85.3, 87.9, 90.0
         port, step as a table
75a6d3f  pair orders in the branch stage             13,141    14,065       100.1, 99.1, 96.4
42f4988  bits 21:20 address ahead, zero test         13,329    14,259       101.5, 101.2, 102.1
         beside the carry chain
1f08d9a  bits 21:20 in TRELLIS_DPR16X4               13,011    13,963       103.5, 95.6, 100.7
2611b49  one-hot direction index                     12,909    13,869       100.4, 94.4, 93.7
4f2df79  pair winners in the pick stage, both        12,714    13,662       106.2, 108.6, 103.5
         sums beside the compare
faae65b  result_phase port                           12,746    13,706       111.5, 112.3, 116.6
=======  ==========================================  ========  ===========  =====================

Lines of the last run's reports (faae65b)::

        1234   CCU2C
          12   DP16KD
        9850   LUT4
          22   MULT18X18D
         107   TRELLIS_DPR16X4
    pass multih_correlative_trellis_reduced seed 1: 111.50 MHz (target 100 MHz),  TRELLIS_COMB: 13706/ 83640 16%
    pass multih_correlative_trellis_reduced seed 2: 112.30 MHz (target 100 MHz),  TRELLIS_COMB: 13706/ 83640 16%
    pass multih_correlative_trellis_reduced seed 3: 116.58 MHz (target 100 MHz),  TRELLIS_COMB: 13706/ 83640 16%

The faae65b run adds only the result port, so its gain over 4f2df79 is
placement.

Where the area goes, parts removed from the synthesis of both units with the
same tools (64 states at 21551e0, 16 states at 4f2df79, the last row at
faae65b):

==============================================  ==========  ==========
Part                                            64 states   16 states
==============================================  ==========  ==========
add-compare-select (compares, with the sums     2,778       2,135
and choices that only they use)
branch choice                                   1,746       1,622
survivor's branch                               none        271
first-step maxima                               none        758
differential kind                               not run     3,045
rest, with the add-compare-select, branch       6,216       6,364
choice and differential kind removed (16
states: and the first step)
unit                                            13,215      12,714
==============================================  ==========  ==========

The 64-state add-compare-select went, but the 16-state one with its
per-survivor pick costs 2,135, because each of its eight candidates carries
the word choice by half, its survivor's branch, the first step's compares
and second sum and a three-way choice of candidate and survivor. The rest is
about the same in both units, and it is about 1,600 above what the
derivation assumed. A synthesis of the unit at 1b4d9c0 gave 12,889 here
(10,163 LUT4, 1,167 CCU2C, 98 TRELLIS_DPR16X4); 13,141 is what 75a6d3f
gives.

Bench at faae65b (the same counts at 4f2df79):

=========================  =================================  ==========  ================
Run                        Closes compared                    Transfers   Checks
=========================  =================================  ==========  ================
from lock, seeds 1 to 4    5,526 main each                    1,692 each  46,732 to 46,932
from acquisition, seed 9   12,827 main, 5,084 differential,   5,520       146,604
                           the rest scaling only, of 18,443
tie start, seed 5          1,845 main                         560         15,620
=========================  =================================  ==========  ================

The run script's planted faults (a flipped correlation in a main and in a
differential step, a dropped transfer load) each fail the bench. Planted in
the RTL by hand, the bench also failed on the first step's survivor left
unreplaced, on that step taken as a normal one, on a pair order reversed, on
the decision's sign and on bits 21:20 dropped. No first step in those runs
had two equal branches, so the first step's tie rules (and at 42f4988 its
zero test) could be planted the wrong way unseen. ``--tie-start`` (ef438c4)
opens from lock with a close of zero correlations, and its run (seed 5, 10
blocks, 1,845 main steps, 15,620 checks) fails with the left pair's or the
final compare's tie rule reversed. The right pair's rule stays unreached,
because with every branch tied its winner never leads. The bench's clear flag
for a main step now also needs the class's held values cleared, since the
tie start's second step, whose words came out zero, had been posted as
cleared. The 64-state bench
(``make unit-multih-correlative-trellis``) gives its old figures (52,748 to
53,076 and 162,124 checks) with the bench's new mode in place.

Outcome
-------

=========================  ====================  ====================
Figure                     64-state unit         Reduced-state unit
                           (21551e0)             (faae65b)
=========================  ====================  ====================
LUT equivalents            13,215                12,746
Fmax, seeds 1 to 3 (MHz)   104.8, 105.0, 110.0   111.5, 112.3, 116.6
EBR, multipliers           12, 22                12, 22
results                    G + 27                G + 27
count, close's timing      1.256 to 1.300        1.256 to 1.300
=========================  ====================  ====================

The 16-state option saves about 500 LUT equivalents in this unit, not the
7,100 to 10,200 estimated, and the unit misses its budget of 6,000 by more
than twice. The count with the close module's timing misses 1.3 as before,
because the results still come at G + 27 and would need G + 22.

The plan's formula for the held phase (2 B + (1 - class) - ...) was wrong
at index parity 1; the unit always formed the class's
2 B + (class xor (1 - parity)) - increment(1 - parity, a(n-1)), and the page
now gives it. Since the close module confirms with the 64-state phase, which
never matches a 16-state one, the unit now gives the new best state's phase
on ``result_phase`` (faae65b), and the bench compares it with the class
after every main step (it failed with the class bit planted wrong).

Not run or not checked: the first step's right-pair tie rule, the metric
spread bound for the 16-state main trellis at its edge, seeds beyond 3 in
timing and beyond 4 (lock), 9 (acquisition) or 5 (tie start) in the bench,
and the engine and close module with this unit, which need the changes
listed on the page (loader and store of words 44 to 75, the start's best
state, the gap and flush release, the close's confirmation and release). The bench and timing targets are outside ``make test``, so
nothing was added to the known-failures list.
