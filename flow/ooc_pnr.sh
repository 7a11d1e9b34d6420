#!/bin/sh
# Out-of-context place-and-route of a synthesized unit: ooc_pnr.sh NETLIST TARGET_MHZ SEEDS [NAME];
# reports and logs go beside the netlist, and it fails below the target on any seed
set -e
if [ $# -lt 3 ] || [ -z "$(echo $3)" ]; then
  echo "usage: ooc_pnr.sh NETLIST TARGET_MHZ SEEDS [NAME]" >&2
  exit 2
fi
netlist=$1
target=$2
seeds=$3
name=${4:+$4 }
out=$(dirname "$netlist")

# Seeds run side by side, one core each
for seed in $seeds; do
  rm -f "$out/exit$seed"
  { nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$netlist" --out-of-context \
      --freq "$target" --placer static --timing-allow-fail --seed "$seed" \
      --report "$out/report$seed.json" -l "$out/pnr$seed.log" > /dev/null 2>&1
    echo $? > "$out/exit$seed"; } &
done
wait

status=0
for seed in $seeds; do
  # Only the frequency after routing counts, so a run stopped in the router
  # leaves no figure instead of the placer's estimate
  fmax=$(sed -n '/Routing complete/,$p' "$out/pnr$seed.log" 2>/dev/null | grep "Max frequency for clock" | tail -1 |
         sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  sites=$(grep -E "TRELLIS_COMB:" "$out/pnr$seed.log" | tail -1 | sed 's/^Info: *//')
  if [ "$(cat "$out/exit$seed" 2>/dev/null)" != 0 ] || ! grep -q "Program finished normally" "$out/pnr$seed.log"; then
    echo "FAIL ${name}seed $seed: nextpnr did not finish (exit $(cat "$out/exit$seed" 2>/dev/null || echo none))"
    status=1
  elif [ -z "$fmax" ]; then
    echo "FAIL ${name}seed $seed: no frequency in $out/pnr$seed.log"
    status=1
  elif awk "BEGIN { exit !($fmax >= $target) }"; then
    echo "pass ${name}seed $seed: $fmax MHz (target $target MHz), $sites"
  else
    echo "FAIL ${name}seed $seed: $fmax MHz (target $target MHz), $sites"
    status=1
  fi
done
exit $status
