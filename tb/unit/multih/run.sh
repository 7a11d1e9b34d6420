#!/bin/sh
# Multi-h engine testbench: directed, throughput, same-turn, lock, sent-bits and reset-step cases, stress seeds
set -e
cd "$(dirname "$0")/../../.."
out=${MULTIH_TB_DIR:-build/multih/tb}
seeds=${SEEDS:-1 2 3 4 5}
sh tb/unit/multih/build.sh "$out"
bench=$out/obj/tb_multih

# Every run goes ahead after a failure, so one report lists them all
status=0
"$bench" --case directed || status=1
"$bench" --case throughput --seed 1 --min-margin 1.3 > "$out/throughput.txt" || status=1
cat "$out/throughput.txt"
"$bench" --case same-turn || status=1
"$bench" --case lock || status=1
${PYTHON:-python3} scripts/run_known.py unit-multih-sent-bits -- "$bench" --case sent-bits || status=1
"$bench" --case reset-step || status=1
for seed in $seeds; do
  "$bench" --case stress --seed "$seed" --ready "${READY:-70}" || status=1
done
exit $status
