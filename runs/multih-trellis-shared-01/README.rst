Shared grant and front end of the two trellis units at 729f606
==============================================================

The 64-state unit and the reduced-state unit held about 470 identical lines
and many more of the same shape (``duplicates --change --base fceefe9``
paired reduced 403-874 with 64-state 391-862, with 52 more runs). We moved
the logic that is the same in both into two modules that take the unit's
step type as a parameter. ``multih_correlative_trellis_grant`` holds the
waiting requests, the grant, the regions and the steps in flight by tag.
``multih_correlative_trellis_front`` holds everything from the chunk reads to
the branch inputs. Each unit keeps its request entry, metric RAM, select
sequence, add-compare-select, branch choice, best-state search, survivor
handling, decision and amplitude update. Nothing was meant to change in what
the units compute.

The first cut passed the benches but grew the 64-state unit by 129 LUT
equivalents, because the largest pattern size by tag had become an output
array and was built in flip-flops instead of distributed RAM (7
TRELLIS_DPR16X4 fewer, 98 flip-flops more). Reading it inside the front end
by tag restored the RAM. The step of each tag and the differential held
quadratures are read the same way, with the grant's close tag.

Sizes are from ``synth_ecp5 -nowidelut`` on each unit alone, as in the
unit's timing script, before the change at e97cd07 and after it at 729f606:

================================  ==================  ==================
Figure                            64-state unit       reduced-state unit
                                  (before, after)     (before, after)
================================  ==================  ==================
LUT4                              9,823, 9,905        9,850, 9,928
CCU2C                             1,500, 1,500        1,234, 1,234
TRELLIS_DPR16X4                   98, 98              107, 107
flip-flops                        9,512, 9,510        9,135, 9,133
LUT equivalents                   13,215, 13,297      12,746, 12,824
EBR, multipliers                  12, 22 both         12, 22 both
lines of the unit's file          1,439, 756          1,583, 899
================================  ==================  ==================

The shared modules add 653 lines (front end) and 144 (grant). After the
change ``duplicates`` still pairs the two units on 59 lines around the two
instances (request entry and the declarations of the shared signals), with
35 more runs. The longest of those are the port lists, the typedefs and
comparison functions, and the slot state's update and loads, whose stage
differs by one clock between the units. Reading the baseline
files in the other order gave the same 13,215, so the growth of 82 and 78
LUT4 is not the order of reading. The last commit only renamed the closing
step's reads and moved 13,290 and 12,835 at a0b0c21 to 13,297 and 12,824,
which shows the spread of the mapping for the same logic. The arrays that now
cross a port (amplitude, regions, projection set) are no longer mapped as
memories, which is the likely cause of the rest, but no part was measured
alone.

Both unit benches gave the same check counts before and after: 64-state
52,748, 53,076, 52,748 and 52,748 from lock (seeds 1 to 4) and 162,124 from
acquisition, reduced-state 46,732, 46,932, 46,732 and 46,732, 146,604 and
15,620 in the tie start, and every planted fault was caught in both. The
engine bench gave the same counts, with the differential and throughput
cases missing as listed. The three unit lints, ``make lint`` and
``make docs-check`` passed, and ``make synth`` of the whole design (which
reads the new files but does not instantiate the units) finished. With
``make multih-correlative-engine-size`` the ring, close module and block
control come to 4,918, 3,029 and 3,466 LUT equivalents as at ab47e4b, and the
unit to 13,297. Place and route of the units and ``make test`` were not run.
