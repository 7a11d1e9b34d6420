Correlative trellis unit against the engine's size budget
=========================================================

The plan of the correlative multi-h engine (``doc/multih_correlative.rst``)
gave each engine at most 12,000 LUT equivalents and estimated about 5,800 of
them for the trellis-side parts: snapshot differences and scaling, projections,
the 64-state add-compare-select with its tree, the main decision and held
quadratures, and the differential trellis. We built the trellis unit to that
plan and synthesized it alone after every step with

``make multih-trellis-timing`` (``tb/unit/multih_correlative/trellis_timing.sh``:
``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 100 --placer static`` on seeds 1 to 3)

on the worktree of each commit. The unit bench compared every step with the
model throughout, so every figure is of a unit that matches the model.

Cause
-----

The main step alone came to 10,435 LUT equivalents at 03f4fd9. Taking parts
out of that synthesis showed where. Reading the branch registers at a fixed
place instead of the 16-way choice left 5,574, so the projection registers,
their readout and the projection sums take about 4,800. Without the best-state
tree it came to 8,741, so the tree takes about 1,700. Without wide LUTs a
16-way choice costs about 15 LUT4 per bit, and the unit reads sixteen 12-bit
branches every clock. Wide-LUT mapping gave 8,859 LUT4 against 8,139. The
differential step, the scaling for the last-close correlations and the close
state then added about 7,000 more.

The estimate had counted the adders and compares of these parts but priced
the readout of the stored projections and the tree's selects far too low.

What we changed
---------------

Only timing: each commit below pipelined the worst path of the run before. No
change reduced the size, and none was expected to by more than about 2,000.

=======  ========  ===========  =====================
Commit   LUT eq.   Logic cells  Fmax, seeds 1 to 3
=======  ========  ===========  =====================
03f4fd9  10,435    11,007       93.9, 91.8, 99.4
0df4f64  15,754    16,964       64.2, 62.1, 61.4
98d236b  16,160    17,298       50.6, 51.5, 50.8
b3ef4b6  16,130    17,250       73.6, 70.5, 67.3
610f3bd  17,432    18,524       85.5, 77.3, 85.8
05a937a  17,297    18,451       90.2, 88.1, 94.1
=======  ========  ===========  =====================

Two lines of the last run's reports::

    FAIL multih_correlative_trellis seed 2: 88.11 MHz (target 100 MHz),  TRELLIS_COMB: 18451/ 83640 22%
    Info: 2.92 ns logic, 8.43 ns routing

Outcome
-------

The unit alone exceeds the whole engine's budget, so two engines of this
organization with the rest of the design need about 111% of the device's
logic cells. The plan's size table is wrong and is replaced by these figures,
and the design review carries the finding as row 52. The engine is not built
further on this organization.

Not checked: the ring and block-control estimates of the plan were not
synthesized, the whole engine was not placed, seeds beyond 3 were not run,
and no run reached 100 MHz.
