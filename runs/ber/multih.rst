Multi-h CPM bit error rate
==========================

``multih_ber.txt`` and ``multih_ber.png`` were made by
``THREADS=3 sh runs/ber/multih_run.sh`` at commit 09b9258
(``model/tools/ber_multih.cpp``, ``model/src/multih.cpp`` and
``model/src/modulators.cpp`` as committed there), in about six minutes. The
engine model there keeps its normalization shift while the level lies in
[200, 600]. The picture plots BER from 1e-6 (bottom) to 1e-1 (top) against
Eb/N0 from 5 dB (left) to 15 dB (right), with grid lines every dB and every
decade: 512-state reference in black, the engine model with ideal
synchronization in green, and the engine model with its loops at 1.5 Mb/s in
red and at 0.5 Mb/s in blue.

Every engine run is a 40,000-bit burst with random carrier phase and symbol
timing at zero carrier offset, in 256-sample blocks with the context carried
from block to block, at an amplitude of 4,096 plus white noise over the whole
3.125 MHz channel, with the loop words of ``doc/engines.rst``. Bits are counted
from the first 300-bit window after bit 8,000 that aligns with the sent bits
with at most 60 errors. Runs that never align are counted in the sixth column
and left out of the count. The seventh counts them together with the runs
above 1e-3, and the last gives all runs. The ideal rows start on the right index, phase and
timing with the loops off. The reference runs at four samples per symbol with
exact phase and timing.

=====  =========  =================  =================  =================
BER    Reference  Ideal sync         1.5 Mb/s, loops    0.5 Mb/s, loops
=====  =========  =================  =================  =================
1e-3   8.48 dB    11.13 dB (+2.65)   12.94 dB (+4.46)   12.33 dB (+3.85)
1e-4   9.69 dB    13.22 dB (+3.53)   not reached        not reached
=====  =========  =================  =================  =================

The same run at commit 201bc4a, before the shift was kept, gave 8.48, 11.14,
12.84 and 12.50 dB at 1e-3 and 9.68 and 13.20 dB at 1e-4. Three threads draw
other bursts than the 15 of that run, and the changes of 0.1 to 0.2 dB with
the loops were not separated from that spread. At 0.5 Mb/s the new run gives
1.3e-2 at 10 dB and 1.2e-2 at 11 dB, where 4 of 69 runs never aligned.

The Eb/N0 at each BER is interpolated between the two nearest points on a
logarithmic BER scale. The reference makes no error from
12 dB (2.0 million bits), so the 1e-5 point is not given.

Three results are misses. The detector alone loses 2.7 to 3.5 dB against the
reference, far more than a reduced-state detector should, because the
truncated pulse leaves the tails of the neighbouring symbols (up to 0.58 rad at
the interval edges) as interference. With the loops both rates fall only slowly
past 13 dB (2.0e-4 and 1.2e-4 at 14 dB). In the single runs we traced the errors came in bursts of tens
to hundreds of bits, which points at slips of the loops; that was not measured
in these runs. Below 10 dB many runs never align (the last column), and
with a 100 kHz offset and a 20 kHz/s ramp (``offset`` rows) almost no run
acquires within its 60,000-bit burst, because the lock detector hands over to the
phase loop while the residual offset is still several kHz and the timing is
not acquired (``multih_loops.rst``).

An earlier run at commit d4bafa6, with phase integral codes 8 and 6 instead of
10 and 8, gave 12.17 dB and 11.87 dB at 1e-3 but 3e-2 at 12 dB with a 3 kHz
residual offset, which the frequency loop leaves after its hand-over. We kept
the wider codes, so the table above is the one that tracks a few kHz.
