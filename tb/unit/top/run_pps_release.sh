#!/bin/sh
# 1PPS input high at the release of the reg_clk power-up reset
cd "$(dirname "$0")/../../.."
OUT=${BUILD:-build}/top/unit
mkdir -p $OUT

verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-BLKSEQ -Wno-DECLFILENAME \
  --top-module tb_pps_release --Mdir $OUT/tb_pps_release -o tb_pps_release \
  rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/gray_sync.sv \
  rtl/top/reset_sync.sv rtl/top/reset_copy.sv rtl/top/sys_pll.sv rtl/top/reset_ctrl.sv \
  rtl/top/adc_clock_monitor.sv rtl/top/rtc_pps.sv rtl/top/adc_spi.sv rtl/top/mdio_master.sv rtl/top/reg_core.sv \
  tb/cells/EHXPLLL.sv tb/unit/top/tb_pps_release.sv > $OUT/tb_pps_release.build.log 2>&1 || {
    cat $OUT/tb_pps_release.build.log
    echo "tb_pps_release: build failed"
    exit 1
  }

$OUT/tb_pps_release/tb_pps_release > $OUT/tb_pps_release.log 2>&1
status=$?
grep -E '^FAIL|passed, [0-9]+ failed' $OUT/tb_pps_release.log | sed "s/^/tb_pps_release: /"
grep -q ' passed, 0 failed' $OUT/tb_pps_release.log || status=1
exit $status
