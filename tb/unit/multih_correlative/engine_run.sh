#!/bin/sh
# Correlative multi-h engine bench: directed, stress seeds, search, acquisition,
# context swaps, throughput count, and the checks that must fail on a bad input
set -e
cd "$(dirname "$0")/../../.."
out=${MULTIH_CORRELATIVE_DIR:-build/multih_correlative}/engine
seeds=${SEEDS:-1 2 3 4 5}
sh tb/unit/multih_correlative/engine_build.sh "$out"
bench=$out/obj/tb_engine

# Every run goes ahead after a failure, so one report lists them all
status=0
"$bench" --case directed || status=1
for seed in $seeds; do
  ${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-stress-$seed -- \
    "$bench" --case stress --seed "$seed" --ready "${READY:-70}" || status=1
done
"$bench" --case search || status=1
"$bench" --case acquire || status=1
"$bench" --case swap || status=1
${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-acquire-slow -- \
  "$bench" --case acquire-slow || status=1
${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-throughput -- \
  "$bench" --case throughput --seed 1 --min-margin 1.3 || status=1

# Each kind of check fails once: a flipped record word, a load held past the
# block time-out, a deferred error applied unconfirmed, a main and a
# differential trellis word flipped in a load that a block without a close
# stores back
if "$bench" --case directed --flip-record-word 20 > "$out/fault_record.log" 2>&1; then
  echo "FAIL the engine bench passes a flipped record word"
  status=1
else
  echo "pass the engine bench fails on a flipped record word: $(grep -m1 FAIL "$out/fault_record.log")"
fi
if "$bench" --case directed --late-load 50000 > "$out/fault_load.log" 2>&1; then
  echo "FAIL the engine bench passes a load held back 50,000 clocks"
  status=1
else
  echo "pass the engine bench fails on a late load: $(grep -m1 FAIL "$out/fault_load.log")"
fi

# A close that applies the deferred differential error without the next
# pick's confirmation, built from a changed copy of the close module
fault=$out/unconfirmed
mkdir -p "$fault/rtl"
cp rtl/multih_correlative/multih_correlative_*.sv "$fault/rtl/"
sed -i 's/verified = held && taken.deferred.valid;/verified = taken.deferred.valid;/' \
  "$fault/rtl/multih_correlative_close.sv"
if cmp -s rtl/multih_correlative/multih_correlative_close.sv "$fault/rtl/multih_correlative_close.sv"; then
  echo "FAIL the unconfirmed-error fault found no line to change in the close module"
  status=1
elif ! sh tb/unit/multih_correlative/engine_build.sh "$fault" "$fault/rtl"; then
  echo "FAIL the unconfirmed-error fault did not build"
  status=1
elif "$fault/obj/tb_engine" --case search > "$fault/run.log" 2>&1; then
  echo "FAIL the engine bench passes a deferred error applied unconfirmed"
  status=1
else
  echo "pass the engine bench fails on a deferred error applied unconfirmed: $(grep -m1 FAIL "$fault/run.log")"
fi
for fault in "90" "50 --flip-differential"; do
  log=$out/fault_transfer_${fault%% *}.log
  if "$bench" --case swap --flip-load-word $fault > "$log" 2>&1; then
    echo "FAIL the engine bench passes a flipped context word $fault in a load"
    status=1
  else
    echo "pass the engine bench fails on a flipped context word $fault in a load: $(grep -m1 FAIL "$log")"
  fi
done
exit $status
