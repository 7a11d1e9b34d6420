#!/bin/sh
# Out-of-context synthesis and place-and-route of the correlative multi-h engine;
# fails below the target (default 100 MHz) on any seed given
set -e
cd "$(dirname "$0")/../../.."
out=${TIMING_DIR:-build/multih_correlative/timing}/engine
target=${TARGET_MHZ:-100}
seeds=${SEEDS:-1 2}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -DSYNTHESIS rtl/common/tlmrx_pkg.sv rtl/trellis/block_finalizer.sv \
  rtl/multih_correlative/multih_correlative_*.sv flow/ecp5_blackboxes.sv --top multih_correlative_engine; \
  synth_ecp5 -nowidelut -top multih_correlative_engine -json $out/unit.json; tee -o $out/stat.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D|PFUMX|L6MUX21)$" "$out/stat.txt" | tail -8

# Seeds run side by side, one core each
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/unit.json" --out-of-context \
    --freq "$target" --placer static --timing-allow-fail --seed "$seed" \
    --report "$out/report$seed.json" -l "$out/pnr$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  fmax=$(grep "Max frequency for clock" "$out/pnr$seed.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  sites=$(grep -E "TRELLIS_COMB:" "$out/pnr$seed.log" | tail -1 | sed 's/^Info: *//')
  if [ -z "$fmax" ]; then
    echo "FAIL engine seed $seed: no frequency in $out/pnr$seed.log"
    status=1
  elif awk "BEGIN { exit !($fmax >= $target) }"; then
    echo "pass engine seed $seed: $fmax MHz (target $target MHz), $sites"
  else
    echo "FAIL engine seed $seed: $fmax MHz (target $target MHz), $sites"
    status=1
  fi
done
exit $status
