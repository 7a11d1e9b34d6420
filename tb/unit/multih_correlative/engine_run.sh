#!/bin/sh
# Correlative multi-h engine bench: directed, stress seeds, search, context swaps, throughput count,
# differential comparison, and the checks that must fail on a bad input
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
"$bench" --case swap || status=1
${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-differential -- \
  "$bench" --case search --compare-differential || status=1
${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-throughput -- \
  "$bench" --case throughput --seed 1 --min-margin 1.3 || status=1

# Each kind of check fails once: a flipped record word, a load held past the
# block time-out, a main and a differential trellis word flipped in a load
# that a block without a close stores back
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
