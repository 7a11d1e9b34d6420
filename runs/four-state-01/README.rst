Four-state run up to traffic after the last reset
=================================================

The release asks for a short four-state run in Icarus with no unknown control
output after reset. The old ``make tb-icarus`` ran 250 us of ``smoke`` and
checked the outputs from a fixed 200 us. ``dsp_rst`` falls at about 1.03 ms,
so that run never saw a block, a context or a packet of the signal path. At
1f4131f the target runs ``stamps`` to 1.28 ms, checks every output group from
the release of its own unit's resets and requires traffic on the pins after
the last domain reset (``doc/verification.rst``, Four-state run). All runs
below used the RTL of 83f31f4, which 1f4131f leaves unchanged.

Speed
-----

We ran ``smoke`` on the flattened RTL (``tb/top/run_case.sh smoke icarus``
with the bench of 83f31f4), stopped vvp every five minutes with SIGINT and
read its ``time``. Two other Icarus runs shared the machine for most of it.

::

   wall 388 s    195.2 us
   wall 2219 s  1037.6 us    (dsp_rst fell at 1031.6 us)
   wall 2829 s  1284.5 us

That is 28.1 us of simulated time per wall minute up to ``dsp_rst`` and 24.3
after it, when the engines of that build had stopped (see below). With the
engines running, the diagnostic run of ``stamps`` below did 158 us after
``dsp_rst`` in about 20 minutes, 8 us per minute.

Result at 1f4131f
-----------------

``make tb-icarus`` took 62 minutes (flattening 0.4, Icarus build 9.8, the
1.28 ms run 52.2) and failed on the traffic:

::

   run_case: four-state run clean
   info  outputs of reg checked from 20.646 us
   info  outputs of net checked from 20.598 us
   info  outputs of sram checked from 20.598 us
   info  last domain reset released at 1031.536 us
   info  SRAM after the last reset: 0 words read (loads), 0 written (stores)
   FAIL  no context load on the SRAM pins after the last reset
   FAIL  no context store on the SRAM pins after the last reset
   FAIL  no PCM packet on the RGMII pins after the last reset
   FAIL  no time packet on the RGMII pins after the last reset

No control output was unknown after its reset. The receiver sent only the
time packets of 350.5 and 850.5 us, and the one of the 1.25 ms edge would
have waited for the datagram timeout until after the end. The forced run
(1.04 ms, ``+four_state_force_ns=5000``, started by hand on the same build
because make stops at the first failure) took 39.1 minutes and was caught:

::

   pass  forced unknown value caught: TB_ERROR 1036535677 unknown value on a control output (adc_pdwn) after its reset

Cause
-----

To find it in reasonable time we flattened a copy of the RTL with
``MONITOR_QUALIFY`` of ``reg_core`` at 23 instead of 100, so ``dsp_rst`` fell
at 261.6 us, after the host's settings, and dumped every named net from that
point. Neither copy is committed. The scheduler dispatched and issued blocks
and the engines read their samples, but no engine sent a record:

::

   u_scheduler.copy_region        278.1001 us  x00x      (region of port 0: 0, 0, unknown)
   g_cache[0].u_cache.tag_valid   278.1801 us  0xx
   g_cache[0].u_cache.read_region 278.1801 us  0x
   st_valid, out_valid            0 throughout

``region_toggle`` in ``rtl/scheduler/block_scheduler.sv`` picks which of a
slot's two cache regions a copy fills. It has no reset, only an initial
value of 0, and its enable ``flag_dispatch`` is unknown until the first
``eng_clk`` edge resets it. In the flattened netlist that first edge writes an
unknown into the toggle of the entry then addressed (entry 0). Our dump left
out ``region_toggle`` itself, because we listed only nets declared without an
initial value, so this step is read from ``copy_region`` and the netlist and
is borne out by the run below. The first copy
into engine 0 therefore has an unknown region bit, the sample cache writes
its tags at an unknown region, every tag and region select goes unknown, and
the engines read unknown samples. On the device the flip-flop starts from its
configuration value, so this concerns the four-state run, but the run cannot
show traffic until the register is reset with ``eng_rst`` or its enable is
known at the first edge. That is an RTL change, which this work does not make.

Check of the cause
------------------

We cleared ``region_toggle`` from the bench 1 us after ``eng_rst`` fell (a
hierarchical assignment in an extra top module, not committed) and ran the
shortened copy again to 420 us:

::

   info  last domain reset released at 261.573 us
   info  SRAM after the last reset: 256 words read (loads), 256 written (stores)
   info  1 PCM packets after the last reset, first in the frame at 350.534 us
   info  1 time packets after the last reset, first in the frame at 350.534 us
   four-state run: clean, traffic reached

=============================  ========================  ========================  ========================
Run                            Old target (8b398d3)      1f4131f                   Shortened copy, toggle
                                                                                   cleared
=============================  ========================  ========================  ========================
Case, length                   ``smoke``, 250 us         ``stamps``, 1.28 ms       ``stamps``, 420 us
Outputs checked from           200 us for all            20.6 us (``phy_rst_n``    20.6 us (``phy_rst_n``
                                                         0)                        0)
Last domain reset released     not reached               1,031.5 us                261.6 us
Unknown control output         none                      none                      none
SRAM words read, written       0, 0                      0, 0                      256, 256
after it
PCM, time packets after it     none                      none                      1, 1
Verdict                        pass                      fail                      pass
=============================  ========================  ========================  ========================

The same clearing on the full-length flattened RTL (``stamps`` to 1.28 ms,
unshortened, 79 minutes from the end of the build) gave traffic but no time
packet in time:

::

   info  last domain reset released at 1031.536 us
   info  SRAM after the last reset: 512 words read (loads), 604 written (stores)
   info  3 PCM packets after the last reset, first in the frame at 1198.059 us
   FAIL  no time packet on the RGMII pins after the last reset

In Icarus the first PCM datagram leaves at 1,198.1 us, not at 1,152.7 us as in
Verilator, and the time packet of the 1.25 ms edge did not leave before
1.28 ms. It waits at most for the datagram timeout (100 us, as the packets of
350.5 and 850.5 us show), so a run to about 1.36 ms would take it in. That
length has not been run, and 1.28 ms in ``tb/top/tb.mk`` is too short once the
toggle is fixed.

Not run
-------

``make tb-icarus`` with the toggle fixed in the RTL, because the fix is not
part of this work, and the forced run from make itself, which stops after
the failed traffic check. The old target's column comes from its own
description, not from a new run.
