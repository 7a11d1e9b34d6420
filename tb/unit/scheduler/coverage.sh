#!/bin/sh
# Line coverage of the buffers and scheduler over every scheduler and ownership case
# usage: tb/unit/scheduler/coverage.sh [build dir]
set -u

out=${1:-build/scheduler/cov}
mkdir -p "$out"
rm -f "$out"/*.dat

for tool in verilator verilator_coverage python3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

verilator --cc --exe --build -j 3 -O2 --coverage-line -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
  --top-module tb_sched -Mdir "$out/obj" -o tb_sched \
  -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include" \
  rtl/common/tlmrx_pkg.sv rtl/common/sync_bit.sv rtl/common/gray_sync.sv \
  rtl/buffers/sample_cache.sv rtl/buffers/chan_buffers.sv rtl/buffers/frame_reader.sv \
  rtl/scheduler/block_scheduler.sv rtl/scheduler/buffer_scheduler.sv \
  tb/unit/scheduler/tb_engine.sv tb/unit/scheduler/tb_ctx_port.sv tb/unit/scheduler/tb_sched.sv \
  tb/unit/scheduler/tb_sched.cpp "$(pwd)/model/src/blocks.cpp" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "FAIL: coverage build"; exit 1; }

# Known misses of run.sh still count their lines
failed=0
for case in tests/cases/sched_*.txt tests/cases/ownership_*.txt; do
  name=$(basename "$case" .txt)
  python3 scripts/run_known.py "unit-scheduler-$name" -- "$out/obj/tb_sched $case $out/$name.dat > $out/$name.log 2>&1" ||
    { echo "  FAIL $name"; failed=1; }
done
verilator_coverage --write "$out/merged.dat" "$out"/*.dat || exit 1

python3 - "$out/merged.dat" <<'PY' || exit 1
import collections, re, sys
total, hit = collections.Counter(), collections.Counter()
for line in open(sys.argv[1]):
    m = re.match(r"C '(.*)' (\d+)", line.strip())
    if not m:
        continue
    f = re.search(r"\x01f\x02([^\x01]*)", m.group(1))
    name = f.group(1) if f else "?"
    if not name.startswith("rtl/"):
        continue
    total[name] += 1
    hit[name] += int(m.group(2)) > 0
if not total:
    print("FAIL: no RTL coverage points")
    sys.exit(1)
for name in sorted(total):
    print(f"{name}: {hit[name]}/{total[name]} lines, {100 * hit[name] / total[name]:.1f}%")
PY
[ $failed -eq 0 ]
