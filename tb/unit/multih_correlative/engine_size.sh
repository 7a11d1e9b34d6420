#!/bin/sh
# Size of the correlative engine by part: the ring, the close module and the
# trellis unit each synthesized alone, block control with the three as black boxes
set -e
cd "$(dirname "$0")/../../.."
out=${SIZE_DIR:-build/multih_correlative/size}
mkdir -p "$out/stubs"

common="rtl/common/tlmrx_pkg.sv rtl/trellis/block_finalizer.sv flow/ecp5_blackboxes.sv"
parts="ring close trellis"

for part in $parts; do
  yosys -q -l "$out/$part.log" -p "read_slang -DSYNTHESIS $common rtl/multih_correlative/multih_correlative_*.sv \
    --top multih_correlative_$part; synth_ecp5 -nowidelut -top multih_correlative_$part; tee -q -o $out/$part.txt stat" &
done

# Black boxes keep only each part's port list
for part in $parts; do
  awk -v name="multih_correlative_$part" '
    $0 ~ "^module " name { keep = 1; print "(* blackbox *)" }
    keep { print }
    keep && /^\);/ { print "endmodule"; exit }
  ' "rtl/multih_correlative/multih_correlative_$part.sv" > "$out/stubs/multih_correlative_$part.sv"
done
yosys -q -l "$out/control.log" -p "read_slang -DSYNTHESIS $common rtl/multih_correlative/multih_correlative_engine.sv \
  rtl/multih_correlative/multih_correlative_ring_*.sv $out/stubs/multih_correlative_*.sv \
  --top multih_correlative_engine; synth_ecp5 -nowidelut -top multih_correlative_engine; tee -q -o $out/control.txt stat"
wait

status=0
printf "%-10s %6s %6s %5s %4s %5s %8s\n" part LUT4 CCU2C DPR EBR MULT "LUT eq."
for part in $parts control; do
  if ! grep -q "LUT4$" "$out/$part.txt"; then
    echo "FAIL no cell counts in $out/$part.txt"
    status=1
    continue
  fi
  awk -v part="$part" '
    / LUT4$/ { l = $1 } / CCU2C$/ { c = $1 } / TRELLIS_DPR16X4$/ { d = $1 }
    / DP16KD$/ { e += $1 } / PDPW16KD$/ { e += $1 } / MULT18X18D$/ { m = $1 }
    END { printf "%-10s %6d %6d %5d %4d %5d %8d\n", part, l, c, d, e, m, l + 2 * c + 4 * d }
  ' "$out/$part.txt"
done
exit $status
