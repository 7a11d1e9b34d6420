Correlative engine alone after the merges of the clock, area and timing-start work
==================================================================================

Two rounds of clock work (``runs/multih-correlative-engine-08``, ``-09``) left
the engine alone at 94.75, 97.05, 90.79 and 95.08 MHz on seeds 1 to 4 at
f76947f. The clean carrier's earlier timing start (``runs/multih-timing-ppm-03``)
then changed a few compares in the close module, and the same four seeds
moved by up to 15 MHz on paths that the change does not touch. We ran
``make multih-correlative-engine-timing`` at each merged head and cut the one
path of the new worst seed that was deep logic rather than routing.

Cause and fix
-------------

At 4de3564 seed 4 ended on the trellis front's amplitude index, from the
step's leading one (``step_top``) through ``index_of`` and the reciprocal
table into ``normal_step`` (12.46 ns). ``index_of`` shifted the amplitude by
``top - 4``, so a 5-bit subtraction and five shift levels sat in front of the
table in the arrival clock. It now takes the five bits below the leading one
as an AND-OR over the leading one's place (262f4bb). The leading one never
exceeds 23, which the read-clock assertion on ``step_top`` already checks, so
the result is the same for every reachable value. The engine bench gives the
counts of 4de3564 in every case with all 23 planted faults caught, and the
trellis and reduced-state benches give theirs.

Some lines::

    4de3564 seed 4: clk-to-q u_trellis.front.step_top ... setup 12.46 u_trellis.front.normal_step.LSR
    262f4bb seed 1: Max frequency for clock 'clk': 85.59 MHz (FAIL at 100.00 MHz)
    262f4bb seed 1: clk-to-q u_ring.stage[2] ... setup 11.68 u_ring.floor_followed.LSR, 3.75 ns logic, 7.93 ns routing
    262f4bb seed 3: clk-to-q u_trellis.front.differential_use ... setup 11.11 u_trellis.front.shared[1].M

=========  ==========================  ==========================  ==========================
Seed       f76947f                     4de3564                     262f4bb
=========  ==========================  ==========================  ==========================
1          94.75                       92.77                       85.59 (ring floor follow)
2          97.05                       90.80                       94.09
3          90.79                       87.33 (grant into a ring    89.99
                                       store address)
4          95.08                       80.24 (front index)         94.96
LUT4       14,652                      14,629                      14,684
CCU2C      3,291                       3,296                       3,297
=========  ==========================  ==========================  ==========================

What is open
------------

Seed 1 at 262f4bb is 2 MHz below the 87.6 MHz of the earlier engine's
worst seed. Its path is the ring's floor follow (``floor_follow`` in
``multih_correlative_ring.sv``), a subtraction, a shift test and an addition
from stage 2 into ``floor_followed`` in the even clock, with 7.93 of its
11.68 ns in routing. The same path was the worst of seed 3 at 984f737
(11.02 ns). Splitting it over the even and odd clocks that stage 2 holds
still would put the addition in front of the move's floor-triple sum, so it
was not tried in this run. No seed reaches the 100 MHz target. Hold timing,
the whole chip and the part sizes were not run.
