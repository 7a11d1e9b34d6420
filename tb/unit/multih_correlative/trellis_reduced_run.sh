#!/bin/sh
# Reduced-state trellis unit against the class's 16-state option
set -e
cd "$(dirname "$0")/../../.."
out=${MULTIH_CORRELATIVE_DIR:-build/multih_correlative}/trellis_reduced
seeds=${SEEDS:-1 2 3 4}

sh tb/unit/multih_correlative/trellis_build.sh tb_trellis multih_correlative_trellis_reduced "$out" -DTRELLIS_REDUCED
bench=$out/obj/tb_trellis

# Every run goes ahead after a failure, so one report lists them all
status=0
for seed in $seeds; do
  "$bench" --reduced --seed "$seed" --blocks 30 > "$out/seed$seed.log" || status=1
  tail -2 "$out/seed$seed.log"
done
"$bench" --reduced --seed 9 --acquire --blocks 100 > "$out/acquire.log" || status=1
tail -2 "$out/acquire.log"
# A first step whose branches all tie, for the tie rules of its choice
"$bench" --reduced --seed 5 --blocks 10 --tie-start > "$out/tie.log" || status=1
tail -1 "$out/tie.log"

# The bench must see a changed correlation and a dropped transfer load
if "$bench" --reduced --seed 1 --flip-step 5 > "$out/fault.log"; then
  echo "FAIL the reduced-state bench passed a flipped correlation"
  status=1
else
  echo "pass the reduced-state bench fails on a flipped correlation: $(grep FAIL "$out/fault.log")"
fi
if "$bench" --reduced --seed 9 --acquire --blocks 40 --flip-differential > "$out/fault_differential.log"; then
  echo "FAIL the reduced-state bench passed a flipped correlation in a differential step"
  status=1
else
  echo "pass the reduced-state bench fails on a flipped differential correlation: $(grep FAIL "$out/fault_differential.log")"
fi
if "$bench" --reduced --seed 1 --skip-load > "$out/fault_transfer.log"; then
  echo "FAIL the reduced-state bench passed a transfer load whose words were dropped"
  status=1
else
  echo "pass the reduced-state bench fails on a dropped transfer load: $(grep FAIL "$out/fault_transfer.log")"
fi
exit $status
