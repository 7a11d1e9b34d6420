Trellis unit's schedule count against its own close and step kinds
==================================================================

The count of the reorganized trellis unit (``scripts/multih_correlative_count.py``
at 441bdc5, with the start's load and the block end's store as transfer
grants) gives 1.364 to 1.374 tracking and 1.321 to 1.327 in acquisition,
above the limit of 1.3. We ran it again with two things that the plan has and
the count does not, to see whether the margin holds. ``count.patch`` here
adds them as options and unchecked rows. It applies to the count at 441bdc5
with ``patch -p1``, and the first six rows still print exactly the figures of
the unpatched count.

Cause
-----

The count posts a close's step in clock 0 of the close sample (``need`` 2)
and lets the next close of the slot enter when the results show up as late as
its clock 2. The close of the plan's block control, and
``multih_correlative_close.sv`` as built, take the results in clock 0 and
post the step in clock 2, so a four-sample close has no room for any wait on
the grant. The rows marked "close timing" post two clocks later and need the
results at entry.

The unit grants no main or scaling-only step for 12 clocks after a
differential grant, and its slot-order grant does not pass the step that
waits. In the count every close of an acquisition row is differential and
every close of a tracking row is main, so the gap never arises. The patch
lets the channels below ``acquiring`` post differential steps and take the
timing jumps, and holds a main grant at the head of the queue for ``gap``
clocks after a differential one.

Figures
-------

Seeds 1 to 8, 64 blocks, eight channels at 1.5 Mb/s, ``python3
scripts/multih_correlative_count.py`` with the patch::

   close timing, tracking                           8       29     65      20   granted   1.290..1.300 1579..1721
   close timing, acquisition                        8       29     65      20   granted   1.276..1.285 1818..1892
   6 acquiring, 2 tracking, gap 12                  8       29     65      20   granted   1.279..1.308 1462..1875
   2 acquiring, 6 tracking, gap 12                  8       29     65      20   granted   1.295..1.321 1260..1643
   6 acquiring, gap 12, close timing                8       29     65      20   granted   1.253..1.267 2081..2306

=================================  ===============  ================================
Schedule                           Count's rules    With the plan's close or the gap
=================================  ===============  ================================
tracking                           1.364..1.374     1.290..1.300 (close timing)
acquisition                        1.321..1.327     1.276..1.285 (close timing)
six acquiring, two tracking        1.325..1.336     1.279..1.308 (gap 12)
six acquiring, both                1.325..1.336     1.253..1.267
=================================  ===============  ================================

With the close's timing the results must come four clocks sooner to give
back the count's figures (a latency of 25 gives 1.363 to 1.372 tracking and
1.322 to 1.330 in acquisition). A transfer spread over four grants at two
words a clock, with the count's own timing otherwise, gives 1.273 to 1.288
tracking and 1.240 to 1.249 in acquisition, so the context transfers must
move eight words a clock as planned. That variant changed two lines of the patched count
and is not in the patch.

Not checked
-----------

The count still grants in request order where the unit grants in slot order
after the last grant, and it does not have the scaling-only closes of an
acquiring channel before its search. The gap of 11 clocks that the plan gives
(before the unit's change to 12) was also run and leaves 1.295 to 1.311 for
six acquiring channels. No engine bench was run, because the engine does not
use transfers yet. These figures are rows 54 and 55 of ``doc/design_review.rst``.
