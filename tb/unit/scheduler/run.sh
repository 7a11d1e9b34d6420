#!/bin/sh
# Build the scheduler testbench and run every scheduler and ownership case
# usage: tb/unit/scheduler/run.sh [build dir]
set -u

out=${1:-build/scheduler/tb}
mkdir -p "$out"

sh tb/unit/scheduler/run_build.sh "$out" || exit 1

cases=$(ls tests/cases/sched_*.txt tests/cases/ownership_*.txt 2>/dev/null)
[ -n "$cases" ] || { echo "FAIL: no scheduler cases in tests/cases"; exit 1; }

# A case listed in tests/known_failures.txt as unit-scheduler-<case> is a
# known miss while it fails
pass=0
fail=0
known=0
for case in $cases; do
  name=$(basename "$case" .txt)
  ${PYTHON:-python3} scripts/run_known.py --known-code 3 "unit-scheduler-$name" -- \
    "timeout 600 $out/obj/tb_sched $case > $out/$name.log 2>&1"
  status=$?
  if [ $status -eq 0 ]; then
    pass=$((pass+1)); echo "  pass $name: $(grep 'descriptors' "$out/$name.log" | sed 's/^[^:]*: //')"
  elif [ $status -eq 3 ]; then
    known=$((known+1)); grep -m5 FAIL "$out/$name.log"
  else
    fail=$((fail+1)); echo "  FAIL $name (log $out/$name.log)"; grep -m5 FAIL "$out/$name.log"
  fi
done
echo "scheduler cases: $pass passed, $fail failed, $known known misses"
[ $fail -eq 0 ]
