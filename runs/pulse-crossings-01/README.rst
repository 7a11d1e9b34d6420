Pulse crossings across two resets, and overflow counting in the receive MAC
===========================================================================

Three faults seen at the register port had two causes. A PLL lock loss after
an odd number of writes of a ``RESET`` bit was followed about 1 ms later by a
reset that nobody had asked for, and a ``clk125_rst`` after an odd number of
1PPS edges built a time packet for the old edge. Separately, ``RX_OVERFLOW``
counted only part of the short frames lost to a full receive FIFO. This record
gives the unit runs that showed each fault and its fix. Every run used the
commands named below, on two cores.

Cause
-----

``sync_pulse`` cleared its source toggle with the source reset and its two
destination flops with the destination reset. In ``reset_ctrl`` the request
and answer crossings had their sources on ``por_rst_reg`` and ``por_rst_125``,
which a lock loss asserts, and their destinations on the power-up count
``por_osc``, which it does not. After an odd number of pulses the two sides
then disagreed, and the destination read the difference as a new pulse. The
deferred bits armed on it and were released by the 1 ms timeout. The
packetizer's 1PPS crossing had its destination on ``clk125_rst`` and gave
the same pulse at the end of that reset, and its filter of repeated RTC values
was cleared by the same reset.

``mac_rx`` keeps one entry for the closing byte of an overflowed frame. While
the FIFO stayed full, the closing entry of every further frame was offered
once, refused, and never seen by ``net_rx``.

Fix
---

* 8481413: ``sync_pulse`` takes no reset on either side and starts equal from
  configuration. The packetizer's RTC filter and the network's ``reg_rst``
  port go. ``reset_ctrl`` also drops deferred requests while the lock is not
  qualified, because a ``RESET`` write whose answer had not left before a loss
  reset its domains after the loss's own reset.
* f0babf9: ``mac_rx`` counts refused closing entries in ``rx_clk`` and writes
  each one as a one-entry overflow frame between frames once there is room.

Runs
----

``sh tb/unit/top/run.sh`` (``tb_resets``) and ``build/net/tb/Vtb_net
+seed=N`` for seeds 1 to 4. "Before" is the RTL of 83f31f4 with the new
benches, exported outside the worktree. Lines from the 83f31f4 runs::

   FAIL lock loss reset clk125 2 times
   FAIL lock loss reset the PHY 1 times
   FAIL lock loss: 6 reset requests on the oscillator side
   FAIL lock loss: 1 answers on the oscillator side
   FAIL waiting request and lock loss reset clk125 2 times
   FAIL  1PPS: no time packet from the clk125_rst after it        2      0
         burst of 100, first access 12000 clocks: 34 answered, 66 lost, 2 in RX_OVERFLOW
         burst of 100, first access 7000 clocks: 40 answered, 60 lost, 11 in RX_OVERFLOW

=====================================  ==================  ==================
Check                                  83f31f4             f0babf9
=====================================  ==================  ==================
``tb_resets``                          158 passed, 8       166 passed, 0
                                       failed              failed
``tb_net``, per seed                   99 passed, 3        102 passed, 0
                                       failed              failed
Requests and answers at the            6 and 1             0 and 0
oscillator after the lock loss
Time packets after ``clk125_rst``      2 (built and        0
(``TIME_PACKETS`` + dropped)           dropped)
``RX_OVERFLOW`` against lost frames,   2 of 66             66 of 66
first access of 12,000 clocks
The same, 7,000 clocks (seeds 1 to 4)  10 to 12 of 59      equal on every
                                       to 61               seed (60 or 61)
=====================================  ==================  ==================

``make net-rx-reset`` at f0babf9 gives the margins of the three-register MAC
unchanged (latest lost and earliest received preamble -10.3 and -9.4 ns after
``clk125_rst``, -18.0 and -10.0 ns after ``rx_rst``). ``mac_rx`` alone out of
context at 165 MHz (``yosys`` and ``nextpnr-ecp5 --out-of-context``, seeds 1
and 2, as ``make net-timing`` does) reaches 192.8 and 180.7 MHz on ``rx_clk``
against 195.0 and 208.9 MHz at 83f31f4. Its worst ``rx_clk`` path on seed 2
is now the refused count's own loop (zero test, then the adder).

Whole design
------------

The smoke case (``make tb-smoke`` at f0babf9 and at 83f31f4) gives a capture
equal byte for byte and the same 1,851 passed and 10 failed checks, the
listed multi-h and channel 0 misses. ``make synth pack`` at 3e7e95f counts
80,333 LUT equivalents (the network 5,864) and 88,211 logic cells after
packing, 105.5% of the device as in the listed ``pack-fit`` miss. ``make
net-faults`` at 3e7e95f catches 38 of 38 planted faults, the two new ones
included.

The top-level cases of the three faults, from main and merged in 0e29a43,
were run one at a time by ``tb/top/run_case.sh <case> verilator`` on the
build of ``make tb-smoke`` at 0e29a43:

=====================  ==================  ==================
Case                   6f5c10c             0e29a43
=====================  ==================  ==================
``resets_lock_loss``   3,087 passed, 115   3,201 passed, 0
                       failed              failed
``resets_clk125_pps``  300 passed, 5       305 passed, 0
                       failed              failed
``rx_overflow``        1,408 passed, 1     1,385 passed, 0
                       failed              failed
=====================  ==================  ==================

The 6f5c10c figures are those of ``runs/tb-cases-history``. ``rx_overflow``
reports ``51 of 101 burst requests unanswered, counter +51``, one loss more
than before, because the entries written between frames take room ahead of
the next request. ``tb_resets`` on main's PLL model, which keeps its outputs
running through a lost reference, gives the same 166 passed here and 158
passed, 8 failed on the reset controller of 83f31f4.

On the same build ``resets``, ``resets_clk125``, ``resets_reg`` and
``resets_rx`` give 4,558, 2,738, 3,057 and 2,958 passed checks with 15, 8,
18 and 11 failed, the counts of e9da744, and every failure is a multi-h
channel's transmitted bits, their listed misses.

Not checked
-----------

The whole design was not placed or routed with these changes, and the
netlist smoke case, the four-state top-level run, the top-level cases not
named here and the routed crossing check were not run.
