#!/bin/sh
# Build the correlative multi-h engine bench: engine_build.sh OUT_DIR [RTL_DIR]
set -e
cd "$(dirname "$0")/../../.."
out=$1
rtl=${2:-rtl/multih_correlative}
mkdir -p "$out"

verilator --cc --exe --build -j 3 --assert -Wall -Wno-UNUSEDPARAM -O2 -Irtl/common -Irtl/trellis \
  --top-module multih_correlative_engine --Mdir "$out/obj" -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include" \
  rtl/common/tlmrx_pkg.sv rtl/trellis/block_finalizer.sv "$rtl"/multih_correlative_*.sv \
  tb/unit/multih_correlative/trellis_cells.vlt tb/cells/MULT18X18D.sv tb/unit/multih_correlative/tb_engine.cpp \
  "$(pwd)/model/src/multih_correlative.cpp" "$(pwd)/model/src/multih.cpp" "$(pwd)/model/src/block_finalizer.cpp" \
  "$(pwd)/model/src/modulators.cpp" "$(pwd)/model/src/soqpsk.cpp" -o tb_engine \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
