#!/bin/sh
# Out-of-context synthesis and place-and-route of a trellis-unit module:
# trellis_timing.sh TOP; fails below the target (default 100 MHz) on any seed given
set -e
cd "$(dirname "$0")/../../.."
top=$1
out=${TIMING_DIR:-build/multih_correlative/timing}/$top
target=${TARGET_MHZ:-100}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang rtl/multih_correlative/multih_correlative_trellis*.sv \
  rtl/multih_correlative/multih_correlative_ring_mult.sv flow/ecp5_blackboxes.sv --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/unit.json; tee -o $out/stat.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D|PFUMX|L6MUX21)$" "$out/stat.txt" | tail -8

exec sh flow/ooc_pnr.sh "$out/unit.json" "$target" "$seeds" "$top"
