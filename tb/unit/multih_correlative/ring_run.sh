#!/bin/sh
# Sample ring bench against the model: acquisition, locked and arrival runs,
# the generated tables, and a flipped sample that the bench must catch
set -e
cd "$(dirname "$0")/../../.."
out=${MULTIH_CORRELATIVE_DIR:-build/multih_correlative}/ring
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out/tables"

# The committed tables are the generator's output
g++ -std=c++17 -O2 -Wall -Wextra -Imodel/include tb/unit/multih_correlative/ring_tables.cpp \
  model/src/multih_correlative.cpp model/src/multih.cpp model/src/modulators.cpp model/src/block_finalizer.cpp \
  model/src/soqpsk.cpp -o "$out/ring_tables"
"$out/ring_tables" "$out/tables"
status=0
for table in carrier reference; do
  if cmp -s "$out/tables/multih_correlative_ring_$table.sv" "rtl/multih_correlative/multih_correlative_ring_$table.sv"; then
    echo "pass $table table equals the generator's output"
  else
    echo "FAIL $table table differs from tb/unit/multih_correlative/ring_tables.cpp's output"
    status=1
  fi
done

sh tb/unit/multih_correlative/ring_build.sh "$out"
bench=$out/obj/tb_ring

# Every run goes ahead after a failure, so one report lists them all
for seed in $seeds; do
  "$bench" --seed "$seed" > "$out/seed$seed.log" || status=1
  tail -1 "$out/seed$seed.log"
done
for seed in 5 6; do
  "$bench" --seed "$seed" --locked > "$out/locked$seed.log" || status=1
  tail -1 "$out/locked$seed.log"
done
"$bench" --seed 7 --arrival > "$out/arrival7.log" || status=1
tail -1 "$out/arrival7.log"

# The bench must see a changed sample
if "$bench" --seed 1 --samples 2000 --flip-sample 100 > "$out/fault.log"; then
  echo "FAIL the ring bench passed a flipped sample"
  status=1
else
  echo "pass the ring bench fails on a flipped sample: $(grep FAIL "$out/fault.log" | cut -c1-100)"
fi
exit $status
