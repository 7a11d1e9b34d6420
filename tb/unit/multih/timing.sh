#!/bin/sh
# Out-of-context synthesis and place-and-route of the multi-h engine; fails
# below the target (default 100 MHz, a third above eng_clk) on any seed given
set -e
cd "$(dirname "$0")/../../.."
out=${TIMING_DIR:-build/multih/timing}
target=${TARGET_MHZ:-100}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -Irtl/common -Irtl/multih -Irtl/trellis rtl/common/tlmrx_pkg.sv \
  rtl/multih/multih_context_pkg.sv rtl/trellis/block_finalizer.sv rtl/multih/multih_traceback.sv \
  rtl/multih/multih_trellis.sv rtl/multih/multih_mult.sv \
  rtl/multih/multih_engine.sv flow/ecp5_blackboxes.sv --top multih_engine; \
  synth_ecp5 -nowidelut -top multih_engine -json $out/engine.json; tee -o $out/stat.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$" "$out/stat.txt" | tail -6

exec sh flow/ooc_pnr.sh "$out/engine.json" "$target" "$seeds"
