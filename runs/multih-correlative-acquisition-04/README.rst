Restart straight back to the timing search
==========================================

A noise-free multi-h carrier that picks a wrong timing in its first search
hands over, fails the quality test for 64 x scale closes and restarts. The
restart used to begin the acquisition again from lock count 0, so the fast
discriminator loop ran for another 32 symbols and replaced the frequency word
with a new estimate biased by the data's phase walk. That walk is what had
sent the first search wrong, and in the model test's 1.0 Mb/s seed 9102 it
sent the second one wrong too.

Cause and fix
-------------

A fresh pass of the discriminator loop follows the walk of the symbols it
happens to see. In the first acquisition of burst 9024 of the model test
(0.5 Mb/s, -4.4 kHz) the word went from 0.1 to 7.0 kHz off between symbols 8
and 24 and was 2.9 kHz off at the search start. A failed lock, on the other
hand, keeps the word that the differential loop steered for 48 symbols after
the search, because the main trellis confirms no close and so coasts (9024
held it 4.4 kHz off for its 64 failed closes). Over the lock checks' late
bursts that word is the better start for a second search.

The restarting close now keeps the frequency word and runs as the close
before the search (lock count 48 x scale - 1), with the amplitude at its
normal gain and no loop steps. The next close starts the search, after the
same wait test as a first acquisition. In the close module that is the lock
count taken on a restart and the fast flag of the restarting step, and the
ring follows from the count it is handed (d2e821e, model rule 5 in
``doc/multih_correlative.rst``).

The first search at 0.5 Mb/s is not mended. Most of its late starts reach
the search 6 to 18 kHz off, where the differential trellis takes up the
rotation, and the tries below left them late.

Runs
----

``test_multih_correlative`` (8.2 s), the lock checks and the acquisition runs
under ``runs/ber`` (their scripts, 3 threads), the engine bench
(``make unit-multih-correlative-engine``, 2.9 min) and ``multih_clean`` on the
top level in Verilator (2.0 min with the build)::

    127 passed, 16 failed
    pass  1.0 Mb/s no noise, random starts within 10 kHz passing             80           80
    FAIL  0.5 Mb/s no noise, random starts within 10 kHz passing             62           80
    acquire-slow seed 1: 269955 passed, 0 failed
    restart seed 3: 110897 passed, 0 failed
    pass the engine bench fails on a restart from lock count 0: FAIL clock 58785: channel 2 block 14 ...
    2628 passed, 2 failed
    FAIL  channel 2 stamp within tolerance: packet 4: stamp 1224547 ns, first bit at the pins 1225000 ns
    FAIL  channel 2 stamp within tolerance: packet 28: stamp 3184547 ns, first bit at the pins 3185000 ns

===============================================  ===============  ===============
Check                                            d29d3da          d2e821e
===============================================  ===============  ===============
``test_multih_correlative``                      128 pass,        127 pass,
                                                 15 miss          16 miss
Noise-free random starts in time, 0.5 / 1.0 /    62, 77, 80       62, 80, 80
1.5 Mb/s (of 80)
Late 0.5 Mb/s sent-bits bursts of the model      28 (one never)   25 or 26, two
test, acquisition block                                           at 38
Lock checks, noise-free bursts failing (of 960)  39               39
The same, never acquired within 44 blocks        8                0
The same, acquisition block of the others        28 to 31         25 to 28, 14
                                                                  at 38 to 40
Arrival at 30 dB / 6 dB failing (of 480 each)    11 / 465         7 / 465
Six, noise, fade, stop, ramp, ber, stamps,       32, 0, 0, 0,     the same
between                                          0, 2, 0, 33
Acquisition with offsets and noise, every row    as in the file   the same
``multih_clean`` channel 2 acquisition           bit 1,316        bit 1,188
(allowance 1,228)
``multih_clean`` channel 2 compared packets,     9, 3             13, 2
stamps outside 167 ns
Close module alone, LUT equivalents              4,070            4,075
Engine alone, LUT equivalents                    26,138           26,150
Engine alone, MHz on seeds 1 and 2               64.15, 65.39     68.30, 64.21
                                                 (7323b4d)
===============================================  ===============  ===============

The two bursts that got worse (9024 and 9035) pick a wrong timing again from
the kept word, 4.4 kHz off in 9024, and restart a second time. The running
-4.4 kHz alignment check and the running stamp check of the model test miss
because of 9024, which no longer leaves 200 bits to align. The 14 lock-check
bursts at block 38 to 40 are the same kind. Whether a second search succeeds
depends mostly on how the word drifts during it, and in 9024 it drifted from
4.4 to 8.4 kHz off. Over 32 seeds the old restart had more bursts within the
block 30 that the top-level cases allow (30 of 39 against 25), so we ran the
transmitted check with 96 seeds (2,880 noise-free bursts) on a copy of the
class whose restart point was a setting:

=====================================  ============  ============  ============
Restart at lock count                  0 (before)    48 x scale    40 x scale
                                                     - 1 (taken)
=====================================  ============  ============  ============
0.5 Mb/s bursts late (after block 13)  168           168           168
acquired by block 30                   132           136           142
never acquired within 44 blocks        26            8             2
1.0 Mb/s bursts late (after block 28)  2             0             0
=====================================  ============  ============  ============

So the 32-seed difference was chance. Resuming at 40 x scale looks as good,
but its model test passes 126 checks and its ``multih_clean`` channel 2
acquires a record later, so we kept the plainer rule, which leaves the
discriminator loop out of the restart altogether.

After merging main (98e81e5, which brought the checker's placement of a
burst's last packet), ``make tb-cases TB_JOBS=3`` took 11.4 minutes: 21
cases pass and 15 are listed misses, each failing the checks that its line
in ``tests/known_failures.txt`` gives, and the neighbour comparison misses as
listed. ``make model-test`` and ``make unit-multih-correlative-engine`` give
the figures above.

Tries for the first search
--------------------------

All on uncommitted copies of the class, counted with ``multih_search_trace``
as late starts of the model test's 80 and of the lock checks' 320 (32 seeds)
at 0.5 Mb/s, against 18 and 39.

- The frequency stepped a fixed amount at each window end (0, +d, -d in
  turn, d from rate / 64 to 3 x rate / 64, that is 3.9 to 11.7 kHz), and back
  to the winner's step at the search end, for no area in the unit: 15 to 35
  and 56 to 198. The three windows next to the right timing then each try
  one frequency, and a window a sixth of a symbol off at the right frequency
  seldom beats the wrong timings. With the differential loop, the
  discriminator loop or both held during the search: 15 to 25 and 83 to 110.
- Windows of 6 symbols with two frequencies at each timing, or of 4 with
  three, in the same 144 symbols: 42 to 78 and 131 to 243. Windows of six
  symbols without steps already give 27 and 184, so a window cannot be
  shortened.
- The window statistic from the decided pattern's size instead of the
  residual's spread: 65 and 256. The size is flat over the timings, because
  some pattern fits the interval at every timing.
- The search from 24 symbols with the noise still judged at 48: 4 to 11 of
  the test's 80 but 43 to 54 of the lock checks' 320, so the gain was that of
  the test's eight data sequences.
- A differential phase from the largest pattern of consecutive closes before
  the search: uncorrelated with the frequency error at the untimed sampling
  (for example +8.7 kHz read against -6.5 kHz left, 6 to 17 usable pairs in
  48 closes).
- The frequency word of the window with the least residual put back at the
  search end: 18 and 37 (two rescued, none lost). Kept as the starting word
  of every later window: 19 and 62. Neither was built.
- The restart from lock count 40, 44 or 46 instead of 47: the model test
  passes 126 of 143 each, with other bursts unaligned.

The only try that reached most of these starts is still the one of
``runs/multih-correlative-acquisition-03``, three differential trellises a
pi/16 turn apart. At 0.5 Mb/s the unit has the grant slots for three steps a
close, and the main region holds room for two more sets of differential
words while a slot acquires, but each trellis still needs its own held
quadratures, deferred error and residual, and the unit's step and the close
module's search would have to carry a rotation index.

Not checked
-----------

- ``make multih-correlative-engine-timing`` (9.1 min) at d2e821e gives the
  engine alone 26,150 LUT equivalents against 26,138 at d29d3da (16,910 and
  16,894 LUT4, 3,552 and 3,554 CCU2C, 534 TRELLIS_DPR16X4 and 17,314
  flip-flops in both) and 68.30 and 64.21 MHz on seeds 1 and 2 against
  64.15 and 65.39 at 7323b4d, both limited by the chunk path (14.64 and
  15.57 ns). The close module alone takes 2,627 LUT4 and 630 CCU2C against
  2,626 and 628. Seeds 3 and 4 were not run.
- The restart's effect on noisy carriers was checked through the lock checks
  and the acquisition runs only, and the BER run with loops was not
  repeated, since it starts in lock and never restarts.
- No bench case restarts while the search waits on a large offset. The ring
  takes that path from the count it is handed, as on a first acquisition.
- The two stamps of ``multih_clean`` that are still 453 ns early come before
  its acquisition, from the wrong lock, and were not traced.
