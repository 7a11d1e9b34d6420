Multi-h acquisition judged by the engines page's limit
======================================================

The capture checker gave every channel 1,500 bits from the start of its
acquisition, a figure of our own from before any engine page gave a time.
The engines page now sets the multi-h lock flag by block 30 of an
acquisition, and the class flags a clean 1.5 Mb/s carrier from about bit
1,452 and later once it has to restart at the carrier's arrival. So most
multi-h misses of the cases were a few dozen bits past a limit that is not
the engine's, and ``full_load``, whose carriers ran about 19 blocks, kept
only 4 to 6 of the ten compared packets it asks for.

The checker now turns block 30 into bits at a multi-h burst's own rate
(3,686 at 1.5 Mb/s, 2,457 at 1.0 Mb/s, 1,228 at 0.5 Mb/s) and keeps 1,500
for SOQPSK-TG, counted from the same starts as before (5d8a75a). Every case's
``check acquisition-bits`` line went, because 1,500 would have capped the
multi-h channels and the 3,700 of ``multih_clean`` and
``waveform_change_burst`` was the block-30 figure itself. ``full_load`` runs
its carriers 44.9 blocks (4.9 ms of stream), so a channel flagged as late as
block 30 still has its ten compared packets (d76e8a5).

Runs
----

``make tb-cases TB_JOBS=6`` at d76e8a5 took 7.9 minutes. To separate the
rule from the RTL, which changed after the last full run (531aca4), every
run folder of that run was also judged by the checker of 198b670 with the
cases' old ``acquisition-bits`` lines. Some lines of the old checker on the
same captures::

  full_load  FAIL  channel 16 acquires within 1500 bits: four locked records in a row only from bit 1568,
                   1568 bits after the start
  lock       FAIL  channel 26 acquires within 1500 bits: four locked records in a row only from bit 1968,
                   1968 bits after the start
  full_load_reset  FAIL  channel 0 has packets after acquisition: no packet lies 256 bits or more after
                         four locked records in a row (0 acquisitions)

and of the new one::

  full_load  FAIL  channel 14 decoded bits equal the transmitted bits: packet 48 (first bit 5472, at
                   4.8783 ms): 11 of 28 bits differ, placed by its stamp
  31968 passed, 1 failed

======================================================  ===================  ===================
Same captures at d76e8a5                                checker of 198b670   checker of 5d8a75a
======================================================  ===================  ===================
multi-h channels past their acquisition allowance       28 in 10 cases       0
                                                        (1,504 to 1,968
                                                        bits)
SOQPSK-TG channels past 1,500 bits                      3                    3
``full_load`` checks                                    31,959 passed,       31,968 passed,
                                                        10 failed            1 failed
``has packets after acquisition`` failures              24                   1
cases that pass                                         12                   15
======================================================  ===================  ===================

In ``full_load`` every multi-h channel has 29 to 31 compared packets. At the
old length (531aca4) they had 4 to 6. ``neighbours``, ``resets_eng`` and
``waveform_change`` now pass, and ``tests/known_failures.txt`` gives the
reasons of the others. The cases of ``make test`` keep their lengths, and
``make -j3 test`` at c2d7720 passed in 14.7 minutes, with ``smoke`` at 1,874
checks and ``full_load_short`` at 11,221, none failed.

After the restart of the class and the close module
---------------------------------------------------

The branch took main with the restart after closes of poor quality
(merged at 5eb5806), and ``make tb-cases TB_JOBS=6`` ran again there in
9.3 minutes, the model and bench builds included. Every multi-h packet of
every case now equals the chain model, and the new allowance finds one late
acquisition, channel 2 of ``multih_clean`` (0.5 Mb/s, noise-free)::

  multih_clean  FAIL  channel 2 acquires within 1228 bits: four locked records in a row only from bit
                      1316, 1316 bits after the start

=========================================  ===========  ===========
Run                                        d76e8a5      5eb5806
=========================================  ===========  ===========
cases that pass                            15           18
known misses (with the neighbour check)    22           19
cases with multi-h packets unequal to      9            0
the model
multi-h channels past their allowance      0            1
``full_load`` compared packets, multi-h    29 to 31     29 to 31
=========================================  ===========  ===========

``make -j3 test`` at 16a4122, which has these known misses, passed in
12.3 minutes.

``resets``, ``resets_dsp`` and ``resets_dsp_loss`` pass from 5eb5806, but
their multi-h channels 12 (and 29 in the last two) have no packet compared
after acquisition, which their bursts are too short to require.

Not checked
-----------

The old length of ``full_load`` was not run on this RTL. The
checker needs a burst longer than its allowance plus 1,024 bits before it
asks for a compared packet at all, and block 30 raised that from 2,524 to
4,710 bits at 1.5 Mb/s, so 23 of the old rule's failures are no longer
checked. Most of them were on channels that fail other checks, but channel
12 of ``resets_eng_loss`` (1.0 Mb/s) never acquires and now fails nothing. The
multi-h lock windows of ``lock`` are our own and were not moved to the
engines page's limits.
