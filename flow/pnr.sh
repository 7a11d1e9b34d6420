#!/bin/sh
# Whole-chip place and route on one seed; router2 is used because router1
# stalls in congestion on this design
set -e
seed=$1
out=$2
netlist=${3:-build/synth/haverhill.json}
mkdir -p "$out"

# Clear the last run
rm -f "$out/nextpnr.log" "$out/report.json" "$out/routed.json" "$out/haverhill.config" \
  "$out/haverhill.bit" "$out/ecppack.log"

# nextpnr exits 1 after a run that misses timing but still writes every
# output. Such a run is packed too and judged by scripts/timing_check.py, and
# any other failure stops here.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" \
  --lpf constraints/haverhill.lpf \
  --seed "$seed" --pre-place flow/floorplan.py --placer static --router router2 --threads 2 \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/haverhill.config" \
  -l "$out/nextpnr.log" ||
  tail -n 1 "$out/nextpnr.log" | grep -q 'Program finished normally'

# Bitstream
ecppack --compress "$out/haverhill.config" "$out/haverhill.bit" 2> "$out/ecppack.log"
