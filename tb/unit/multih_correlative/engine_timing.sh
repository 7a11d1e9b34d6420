#!/bin/sh
# Out-of-context synthesis and place-and-route of the correlative multi-h engine;
# fails below the target (default 100 MHz) on any seed given (default 1 to 4).
# PARAMS passes options to read_slang, for example PARAMS="-D NAME=1".
set -e
cd "$(dirname "$0")/../../.."
out=${TIMING_DIR:-build/multih_correlative/timing}/engine
target=${TARGET_MHZ:-100}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -DSYNTHESIS ${PARAMS:-} rtl/common/tlmrx_pkg.sv rtl/trellis/block_finalizer.sv \
  rtl/multih_correlative/multih_correlative_*.sv flow/ecp5_blackboxes.sv --top multih_correlative_engine; \
  synth_ecp5 -nowidelut -top multih_correlative_engine -json $out/unit.json; tee -o $out/stat.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D|PFUMX|L6MUX21)$" "$out/stat.txt" | tail -8

exec sh flow/ooc_pnr.sh "$out/unit.json" "$target" "$seeds" engine
