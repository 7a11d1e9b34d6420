#!/bin/sh
# Trellis unit of the correlative multi-h engine against the model
set -e
cd "$(dirname "$0")/../../.."
out=${MULTIH_CORRELATIVE_DIR:-build/multih_correlative}
seeds=${SEEDS:-1 2 3 4}

sh tb/unit/multih_correlative/trellis_build.sh tb_trellis multih_correlative_trellis "$out/trellis"
bench=$out/trellis/obj/tb_trellis

# Every run goes ahead after a failure, so one report lists them all
status=0
for seed in $seeds; do
  "$bench" --seed "$seed" --blocks 30 > "$out/trellis/seed$seed.log" || status=1
  tail -2 "$out/trellis/seed$seed.log"
done
# From acquisition: closes before the search (scaling only), the differential
# trellis, the hand-over and the main trellis
"$bench" --seed 9 --acquire --blocks 100 > "$out/trellis/acquire.log" || status=1
tail -2 "$out/trellis/acquire.log"

# The bench must see a changed correlation
if "$bench" --seed 1 --flip-step 5 > "$out/trellis/fault.log"; then
  echo "FAIL the trellis bench passed a flipped correlation"
  status=1
else
  echo "pass the trellis bench fails on a flipped correlation: $(grep FAIL "$out/trellis/fault.log")"
fi
if "$bench" --seed 9 --acquire --blocks 40 --flip-differential > "$out/trellis/fault_differential.log"; then
  echo "FAIL the trellis bench passed a flipped correlation in a differential step"
  status=1
else
  echo "pass the trellis bench fails on a flipped differential correlation: $(grep FAIL "$out/trellis/fault_differential.log")"
fi
if "$bench" --seed 1 --skip-load > "$out/trellis/fault_transfer.log"; then
  echo "FAIL the trellis bench passed a transfer load whose words were dropped"
  status=1
else
  echo "pass the trellis bench fails on a dropped transfer load: $(grep FAIL "$out/trellis/fault_transfer.log")"
fi
exit $status
