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
"$bench" --seed 8 --arrival --arrival-ebn0 14 > "$out/arrival8.log" || status=1
tail -1 "$out/arrival8.log"

# A 14 dB carrier restarts by its spread, so a ring without that test must fail
fault=$out/spread_arrival
mkdir -p "$fault/rtl"
cp rtl/multih_correlative/multih_correlative_ring*.sv "$fault/rtl/"
sed -i 's/arrived    = stage\[3\].valid \&\& !lost \&\& (risen || cleaner);/arrived    = stage[3].valid \&\& !lost \&\& risen \&\& (cleaner || !cleaner);/' \
  "$fault/rtl/multih_correlative_ring.sv"
if cmp -s rtl/multih_correlative/multih_correlative_ring.sv "$fault/rtl/multih_correlative_ring.sv"; then
  echo "FAIL the spread-arrival fault found no line to change in the ring"
  status=1
elif ! sh tb/unit/multih_correlative/ring_build.sh "$fault" "$fault/rtl"; then
  echo "FAIL the spread-arrival fault did not build"
  status=1
elif "$fault/obj/tb_ring" --seed 8 --arrival --arrival-ebn0 14 > "$fault/run.log"; then
  echo "FAIL the ring bench passes a ring that ignores a carrier's spread at its arrival"
  status=1
else
  echo "pass the ring bench fails on a ring that ignores a carrier's spread at its arrival: $(grep -m1 FAIL "$fault/run.log" | cut -c1-100)"
fi

# The bench must see a changed sample
if "$bench" --seed 1 --samples 2000 --flip-sample 100 > "$out/fault.log"; then
  echo "FAIL the ring bench passed a flipped sample"
  status=1
else
  echo "pass the ring bench fails on a flipped sample: $(grep FAIL "$out/fault.log" | cut -c1-100)"
fi
exit $status
