1PPS at the power-up release, and the limit of the refused-frame count
======================================================================

Review rows 38 and 39 were traced from the RTL after the pulse crossings
lost their resets. This record gives the unit runs that showed each fault
and its fix. Every run used the commands named below, on up to three cores.

Cause
-----

``rtc_pps`` cleared its previous 1PPS level (``pps_last``) to 1 but its
synchronizer (``u_pps_sync``) to 0. With the input already high when
``por_rst_reg`` ended, at power-up or after a PLL lock loss, the
synchronizer rose two clocks after the release while ``pps_last`` had
already followed its 0, so the level read as an edge. ``pps_pulse`` fired
with ``pps_rtc`` 0, ``PPS_COUNT`` and ``TIME_NEXT`` went to 1, and the
packetizer, which no longer filters a zero ``pps_rtc``, would build a time
packet for it.

``mac_rx`` counts the closing entries that a full receive FIFO refuses in
12 bits and writes them out once there is room. The count wrapped at 4,096,
so an overload with more refusals than that lost 4,096 counts from
``RX_OVERFLOW``.

Fix
---

* 0dcff7a: ``u_pps_sync`` clears to 1 like ``pps_last``. The first edge
  counted after a release is the next rise of the input.
* 04d2e56: the refused count stops at 4,095. A frame refused while 4,095
  wait is not counted, which ``doc/interface.rst`` and ``doc/packets.rst``
  now give as the limit.

Refused frames still waiting at ``rx_rst`` stay uncounted. The interface
page already gave that outcome, the same as for the frames in the FIFO at
the reset, and ``overflow-rx-reset`` passes on both RTL versions.

Runs
----

``sh tb/unit/top/run.sh`` (``tb_pps_release``) and ``build/net/tb/Vtb_net
+seed=1 +review=NAME``. "Before" is the RTL of ``main`` at f61e097 with the
new benches. Lines from the "before" runs::

   FAIL power-up: 1 1PPS pulses with the input high throughout
   FAIL power-up, PPS_COUNT: read 000a gives 1, expected 0
   FAIL lock loss, TIME_NEXT: read 0008 gives 1, expected 0
         4236 frames sent, 4200 refused by the full FIFO, 4202 lost, 106 in RX_OVERFLOW
   FAIL  overflow limit: 4200 refused, RX_OVERFLOW          106         4097

======================================  ==================  ==================
Check                                   f61e097             d719900
======================================  ==================  ==================
``tb_pps_release``                      40 passed, 6        46 passed, 0
                                        failed              failed
``overflow-limit``, 4,095 refused       4,097 of 4,097      4,097 of 4,097
``overflow-limit``, 4,200 refused       106 for 4,202 lost  4,097 for 4,202
                                                            lost
``overflow-rx-reset``                   6 passed            6 passed
``mac_rx`` alone at 165 MHz, rx_clk,    192.8 and 180.7     192.9 and 203.0
seeds 1 and 2                           MHz                 MHz
======================================  ==================  ==================

The out-of-context figures come from ``yosys`` ``synth_ecp5 -nowidelut`` and
``nextpnr-ecp5 --out-of-context --freq 165 --placer static`` on ``mac_rx``
alone, as ``make net-timing`` runs it, and match the figures of
``runs/pulse-crossings-01`` for the older RTL. The saturation adds six
carry cells and five LUTs (41 CCU2C and 179 LUT4 against 35 and 174).

The RTL is that of 04d2e56 in every later commit of this change. At d719900
``make unit-top`` and ``make unit-net`` (lint, four seeds of the main bench
with its time packets against the model, the seven review cases and the
four-state check) pass, and ``make lint`` passes at 1f02f47. The top-level cases
``resets_lock_loss``, ``resets_clk125_pps`` and ``rx_overflow`` pass with
3,201, 305 and 1,385 checks. At 914ba1e ``make net-faults`` catches 40 of
40 planted faults, among them ``refused_wrap`` (the old wrap, 106 counted
for 4,202 lost) and ``refused_kept`` (no clear at ``rx_rst``, 301 counted).

Not run
-------

No top-level case has the 1PPS input high at a release, because the bench's
1PPS model has a fixed 10 us pulse, and none refuses more than 4,095 frames.
The whole chip was not synthesized or placed, and the other top-level cases
and unit benches were not run again.
