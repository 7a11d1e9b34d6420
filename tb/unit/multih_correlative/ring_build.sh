#!/bin/sh
# Build the sample ring bench: ring_build.sh OUT_DIR [RTL_DIR]
set -e
cd "$(dirname "$0")/../../.."
out=$1
rtl=${2:-rtl/multih_correlative}
mkdir -p "$out"

verilator --cc --exe --build -j 3 --assert -Wall -Wno-UNUSEDPARAM -O2 --top-module multih_correlative_ring \
  --Mdir "$out/obj" -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include" \
  "$rtl"/multih_correlative_ring*.sv tb/unit/multih_correlative/trellis_cells.vlt tb/cells/MULT18X18D.sv \
  tb/unit/multih_correlative/tb_ring.cpp "$(pwd)/model/src/multih_correlative.cpp" "$(pwd)/model/src/multih.cpp" \
  "$(pwd)/model/src/block_finalizer.cpp" "$(pwd)/model/src/modulators.cpp" "$(pwd)/model/src/soqpsk.cpp" -o tb_ring \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
