#!/bin/sh
# Build a trellis-unit bench: trellis_build.sh BENCH TOP OUT_DIR [CFLAGS]
set -e
cd "$(dirname "$0")/../../.."
bench=$1
top=$2
out=$3
flags=${4:-}
mkdir -p "$out"

verilator --cc --exe --build -j 3 --assert -Wall -Wno-UNUSEDPARAM -O2 --top-module "$top" --Mdir "$out/obj" \
  -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include $flags" rtl/multih_correlative/multih_correlative_trellis*.sv \
  rtl/multih_correlative/multih_correlative_ring_mult.sv tb/unit/multih_correlative/trellis_cells.vlt tb/cells/MULT18X18D.sv \
  "tb/unit/multih_correlative/$bench.cpp" "$(pwd)/model/src/multih_correlative.cpp" "$(pwd)/model/src/multih.cpp" \
  "$(pwd)/model/src/block_finalizer.cpp" "$(pwd)/model/src/modulators.cpp" -o "$bench" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
