Checker: the last packet of a burst
===================================

Four cases (``full_load``, ``sram_load``, ``register_traffic``, ``stamps``)
listed the last multi-h packet of one channel each as wrong, 9 to 16 bits
of 26 to 38, and ``clock_loss`` listed one multi-h packet placed only by its
stamp. Every one of these packets equals the chain model, so the question was
whether the receiver or the checker was wrong.

Cause
-----

We reran ``register_traffic`` at 030eadb (RTL and model of 5eb5806) and
printed channel 29's packets against the transmitted bits. Packet 24 (38
bits) continues packet 23 exactly, at bit 852, and its first 30 bits are the
transmitted bits 852 to 881. The burst has 882 bits, so its last 8 bits are
decisions on the burst's tail. ``align`` in ``scripts/check_capture.py``
judged only the overlap with the transmitted bits, but required 32 bits of
it, and packets under 32 bits were never placed at all. The packet then went
to the best fit within 16 bits of its stamp, and the candidates there had to
lie wholly inside the transmitted bits, which left out bit 852. The best
candidate, bit 837, gave 16 of 38 bits wrong.

Fix
---

A packet that continues the channel's last placed packet is placed at that
bit once 16 of its bits lie inside the transmitted bits, and the other
packets keep the 32-bit rule. The comparison after acquisition already cut a
packet at its burst's end. With that, the five packets are placed where they
continue their streams and have no wrong bit, and their stamps are within
the cases' tolerance.

=====================  ===============  ================
Case                   Before (failed)  030eadb (failed)
=====================  ===============  ================
``full_load``          1                0
``sram_load``          1                0
``register_traffic``   1                0
``stamps``             11               10
``clock_loss``         2                1
=====================  ===============  ================

The remaining misses of ``stamps`` (multi-h channel 27 at -200 ppm, SOQPSK-TG
channel 11) and ``clock_loss`` (a SOQPSK-TG stamp) are the ones listed before.
``full_load_reset`` was run too: its first SOQPSK-TG packets after the first
restart (16 bits, after a jump in the stream, so no continuation) still fail
with 3 and 4 wrong bits, as listed.

Checks of the rule
------------------

The checker's self-test passed (every broken copy caught). On the
``register_traffic``   1                0
packet 24 before judging it failed the case for bits 3, 20 and 29 (inside
the burst, "1 of 30 bits differ") and passed it for bit 35 (past the burst's
end). That flip was made by a throwaway script and is not part of the
self-test.
