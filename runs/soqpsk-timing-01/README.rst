SOQPSK engine alone: loop paths formed a stage early
====================================================

At e5071cb the SOQPSK engine alone (``make soqpsk-timing``, 100 MHz target)
reached 108.47, 112.85, 103.54 and 108.80 MHz on seeds 1 to 4, so the worst
seed was below the 107.5 MHz of e849ca6. Seeds 1, 2 and 4 failed first on the
stage-3 frequency step. Its path starts at ``s3_valid_copy[1]``, selects the
gain code with it, takes one off the code in a carry chain, decodes the
shift, shifts the frequency error, gates the term with the lock select and
ends in the 32-bit adder into ``s4_frequency_step`` (8.86 to 9.22 ns, 3.2 to
3.4 ns of it logic). Seed 3 failed on the stage-1 middle sample, from the
ring's shift field through the level shift and two adders into
``s2_middle_down`` (9.66 ns, 6.54 ns routing).

Every value the frequency step decoded is known a stage earlier. The gain
code and the lock state travel unchanged from p2 to p3, and the new lock
decision of an event is made in stage 2, so stage 2 can register the shift
(code less one) and a single gate (valid, nonzero code, lock decision clear).
Stage 4 writes the same lock decision back, so the loop still closes in one
sample. That cut the path, but the next ones lay within half a nanosecond and
seed 3 fell to 102.66 MHz. We cut them the same way:

* stage 1 registers the shift and gate of the four stage-2 gain terms, and
  one saturation flag of the frequency error for each of the 16 power shifts;
* the rail values leave stage 1 unsaturated and stage 2 saturates them, since
  stage 2 only passes them on;
* stage 2 registers the metric step of each state pair, and stage 3 makes the
  four compare-select decisions from it and twice the ISI term, which is all
  the two candidates of a state differ by, so stage 4 only selects;
* the flush keeps its survivor index (pending count less one) in a register
  of its own instead of subtracting in front of the 32-bit select;
* stage 1 leaves the middle sample as an addend and carry (zero, or plus or
  minus twice the neighbour term), and stage 2 finishes it with one adder
  instead of selecting between the sample and two sums.

Each value formed ahead has a simulation-only assertion in the engine against
what it stands for, and the unit bench runs with ``--assert``. A copy with
each one wrong stopped the bench at the first clock where it differed: the
frequency shift taken as code less two, the held lock decision replaced by
zero, the proportional phase shift taken from the integral code, the timing
integral gate made to wait for an event, the saturation flags one bit short,
the decision's ISI term halved, the flush index one high and the neighbour
carry set for a negative rail.

Results
-------

``make soqpsk-timing`` and seeds 5 to 8 of the same script. The rows of
1a67130, b29ae87 and b2bb64e ran the script's nextpnr command with a
post-route script added that dumps every routed net delay, and at b2bb64e
that run and ``make soqpsk-timing`` gave the same figures on all eight seeds.
55445d2 only removes a package function that no engine code called any more,
and gave the figures of b2bb64e again.

=======  ==============================  ============================  =====  =====  ======
Commit   Seeds 1-4 (MHz)                 Seeds 5-8 (MHz)               LUT4   CCU2C  FF
=======  ==============================  ============================  =====  =====  ======
e5071cb  108.47, 112.85, 103.54, 108.80  113.88, 113.44, 108.89,       4,121  822    5,741
                                         108.90
1a67130  107.09, 111.01, 102.66, 109.63  not run                       4,091  822    5,747
b29ae87  111.71, 116.56, 108.59, 114.72  not run                       4,182  844    5,847
b2bb64e  116.05, 118.41, 121.48, 125.14  119.30, 124.32, 124.86,       4,102  839    5,834
                                         118.47
55445d2  116.05, 118.41, 121.48, 125.14  119.30, 124.32, 124.86,       4,102  839    5,834
                                         118.47
=======  ==============================  ============================  =====  =====  ======

The worst of seeds 1 to 4 goes from 103.54 to 116.05 MHz and the mean of
eight from 109.9 to 121.0 MHz. The engine takes 6,004 LUT equivalents
against 5,989 at e5071cb and 93 more flip-flops.

The worst paths by step, from nextpnr's path report at e5071cb and from the
dump after it (with the cell delays that nextpnr prints, so the worst of each
seed agreed with nextpnr's to 0.02 ns):

=======  =============================================================
Commit   Worst paths of seeds 1 to 4
=======  =============================================================
e5071cb  frequency step (1, 2, 4), stage-1 middle sample (3)
1a67130  flush bit into ``emit_bit`` (1, 3), compare-select into the
         ring (2), frequency error saturation (4); frequency step at
         most 8.36 ns
b29ae87  stage-1 middle sample in every seed (8.57 to 9.20 ns)
b2bb64e  stage-2 phase term, from the neighbour addend through the
         middle-sample adder and the gain shift (8.00 to 8.62 ns)
=======  =============================================================

Report lines of the worst seed before and after::

  e5071cb seed 3
  Max frequency for clock 'clk': 103.54 MHz (PASS at 100.00 MHz)
  clk-to-q  0.46  0.46 Source g_ring[10].bits_TRELLIS_FF_Q_31.Q
  setup  0.00  9.66 Source s2_middle_down_TRELLIS_FF_Q_9.DI
  3.12 ns logic, 6.54 ns routing

  55445d2 seed 1
  Max frequency for clock 'clk': 116.05 MHz (PASS at 100.00 MHz)
  clk-to-q  0.46  0.46 Source s2_middle_offset_TRELLIS_FF_Q_1.Q
  setup  0.00  8.62 Source s3_phase_term_TRELLIS_FF_Q_30.DI
  2.62 ns logic, 6.00 ns routing

At 55445d2 seeds 1 to 5 and 8 end on the stage-2 phase or integral term, and
seeds 6 and 7 on the neighbour addend in stage 1 (8.05 and 8.01 ns).

Tests
-----

``make unit-soqpsk`` gave 46,498 passed and 0 failed at each of the four
engine commits, the count of e5071cb. The unit bench, built at e5071cb and at
8f93c58 (b2bb64e with main's 201d7bb merged) with a line per clock of every
output port of the engine added, wrote the same 81,638 lines for both, so the
engine's ports are unchanged clock for clock in that bench. At 8f93c58 the
model tests gave 7 passed and the two known misses, and ``make tb`` passed
its self-tests, ``smoke`` (1,874 passed) and ``full_load_short`` (11,221
passed), none failed. ``make lint`` is clean at 8f93c58 and 55445d2.

No slot of the engine bench lost its lock, so the bench could not tell the
frequency gate's held lock decision from the new compare between events. A
copy that gated with both (``lock_next && lock_compare``) passed it with
46,498 checks and no assertion. Since a4a6e17 channel 3 ends with four blocks
of noise alone, and a check requires it locked after block 11 and unlocked
after block 15. The same copy now stops at the gate assertion, and built
without the assertions it fails 20 store words of channel 3. A bench copy
without the noise blocks fails the new check alone. The bench gives 46,499
passed at a4a6e17.

The top-level Verilator build keeps the engine's assertions too. The ``lock``
case at 55445d2 gave 3,480 passed and 12 failed, the counts of its listed
miss, and the copy above stops there at the gate assertion at 2.302 ms, in
the fade of SOQPSK-TG channel 10. ``make mutants`` at a4a6e17 caught the 5
planted faults. ``make synth pack`` at a4a6e17 gives 91,521 LUT equivalents
(109.4%) and 101,169 logic cells after packing (121.0%), against 91,472 and
101,098 at 0c29b60, with the three SOQPSK engines; both stay listed misses.
At d1feb20, which merges main's smaller multi-h trellis and leaves every
input of the engine alone unchanged, ``make unit-soqpsk`` gave 46,499
passed, the model tests 7 passed and the two known misses, ``make tb``
``smoke`` 1,874 and ``full_load_short`` 11,221 passed, none failed, and
``make lint`` is clean. ``make tb-cases TB_JOBS=3`` at 6c336c6 gave every one
of the 40 cases the counts that the verification page lists for eeae803, the
listed misses with their listed failures and the neighbour comparison with
its one difference, in 13.4 minutes.

Not checked
-----------

The next paths were read from the dump, which is not kept, and nextpnr's
detailed timing report was not used for them, because it changed seed 3's
placement at e5071cb (108.89 MHz against 103.54 MHz without it).
