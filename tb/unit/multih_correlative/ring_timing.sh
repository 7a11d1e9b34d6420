#!/bin/sh
# Out-of-context synthesis and place-and-route of the sample ring; fails below
# the target (default 100 MHz) on any seed given
set -e
cd "$(dirname "$0")/../../.."
out=${TIMING_DIR:-build/multih_correlative/ring_timing}
target=${TARGET_MHZ:-100}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang rtl/multih_correlative/multih_correlative_ring.sv \
  rtl/multih_correlative/multih_correlative_ring_mult.sv rtl/multih_correlative/multih_correlative_ring_carrier.sv \
  rtl/multih_correlative/multih_correlative_ring_reference.sv flow/ecp5_blackboxes.sv --top multih_correlative_ring; \
  synth_ecp5 -nowidelut -top multih_correlative_ring -json $out/ring.json; tee -o $out/stat.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$" "$out/stat.txt" | tail -6
count() { grep -E "^ +[0-9]+ +$1$" "$out/stat.txt" | tail -1 | awk '{ print $1 }'; }
lut=$(count LUT4); carry=$(count CCU2C); ram=$(count TRELLIS_DPR16X4)
echo "LUT equivalents: $(( ${lut:-0} + 2 * ${carry:-0} + 4 * ${ram:-0} )) (LUT4 ${lut:-0}, CCU2C ${carry:-0}, DPR16X4 ${ram:-0})"

exec sh flow/ooc_pnr.sh "$out/ring.json" "$target" "$seeds"
