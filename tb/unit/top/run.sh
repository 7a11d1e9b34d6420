#!/bin/sh
# Top-level unit tests: pin checker, cell models, register bridge and block, ADC clock monitor, resets, 1PPS release
set -e
cd "$(dirname "$0")/../../.."
OUT=${BUILD:-build}/top/unit
mkdir -p $OUT

python3 tb/unit/top/test_check_pins.py

build() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-BLKSEQ -Wno-DECLFILENAME \
    --top-module $name --Mdir $OUT/$name -o $name "$@" > $OUT/$name.build.log 2>&1 || {
      cat $OUT/$name.build.log
      echo "$name: build failed"
      exit 1
    }
}

CELLS="tb/cells/EHXPLLL.sv tb/cells/ECLKSYNCB.sv tb/cells/CLKDIVF.sv tb/cells/IDDRX2F.sv tb/cells/IDDRX1F.sv
       tb/cells/ODDRX1F.sv tb/cells/DCCA.sv tb/cells/OFS1P3BX.sv tb/cells/OFS1P3DX.sv tb/cells/IFS1P3DX.sv tb/cells/BB.sv"

# The cell models also run in Icarus
build tb_cells rtl/top/sys_pll.sv $CELLS tb/unit/top/tb_cells.sv
iverilog -g2012 -o $OUT/tb_cells.vvp -s tb_cells rtl/top/sys_pll.sv $CELLS tb/unit/top/tb_cells.sv > $OUT/tb_cells_icarus.build.log 2>&1 || {
  cat $OUT/tb_cells_icarus.build.log
  echo "tb_cells: Icarus build failed"
  exit 1
}

build tb_bridge rtl/common/sync_bit.sv rtl/top/reg_bridge.sv tb/unit/top/tb_bridge.sv
build tb_reg_core rtl/common/sync_bit.sv rtl/common/gray_sync.sv rtl/top/adc_clock_monitor.sv rtl/top/rtc_pps.sv \
  rtl/top/adc_spi.sv rtl/top/mdio_master.sv rtl/top/reg_core.sv tb/unit/top/tb_reg_core.sv
build tb_monitor rtl/common/gray_sync.sv rtl/top/adc_clock_monitor.sv \
  tb/cells/ECLKSYNCB.sv tb/cells/CLKDIVF.sv tb/unit/top/tb_monitor.sv
build tb_resets rtl/top/reset_sync.sv rtl/top/reset_copy.sv rtl/channelizer/ch_types_pkg.sv rtl/top/dsp_shadow.sv rtl/common/tlmrx_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/gray_sync.sv \
  rtl/top/sys_pll.sv rtl/top/reset_ctrl.sv rtl/top/reg_bridge.sv rtl/top/regbus_master.sv \
  rtl/top/adc_clock_monitor.sv rtl/top/rtc_pps.sv rtl/top/adc_spi.sv rtl/top/mdio_master.sv rtl/top/reg_core.sv \
  tb/cells/EHXPLLL.sv tb/cells/ECLKSYNCB.sv tb/cells/CLKDIVF.sv tb/unit/top/tb_resets.sv
build tb_pps_release rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/gray_sync.sv \
  rtl/top/reset_sync.sv rtl/top/reset_copy.sv rtl/top/sys_pll.sv rtl/top/reset_ctrl.sv \
  rtl/top/adc_clock_monitor.sv rtl/top/rtc_pps.sv rtl/top/adc_spi.sv rtl/top/mdio_master.sv rtl/top/reg_core.sv \
  tb/cells/EHXPLLL.sv tb/unit/top/tb_pps_release.sv

status=0
vvp -n $OUT/tb_cells.vvp > $OUT/tb_cells_icarus.log 2>&1 || status=1
grep -E '^FAIL|passed, [0-9]+ failed' $OUT/tb_cells_icarus.log | sed "s/^/tb_cells (Icarus): /"
grep -q ' passed, 0 failed' $OUT/tb_cells_icarus.log || status=1

for name in tb_cells tb_bridge tb_reg_core tb_monitor tb_resets tb_pps_release; do
  $OUT/$name/$name > $OUT/$name.log 2>&1 || status=1
  grep -E '^FAIL|passed, [0-9]+ failed' $OUT/$name.log | sed "s/^/$name: /"
  grep -q ' passed, 0 failed' $OUT/$name.log || status=1
done
exit $status
