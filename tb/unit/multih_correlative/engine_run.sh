#!/bin/sh
# Correlative multi-h engine bench: directed, stress seeds, search, acquisition,
# restarts, context swaps, bit-clock errors, carrier arrival, throughput count,
# and the checks that must fail on a bad input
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
"$bench" --case acquire || status=1
"$bench" --case acquire-slow || status=1
"$bench" --case restart --seed 3 || status=1
"$bench" --case swap || status=1
"$bench" --case ppm || status=1
"$bench" --case refine || status=1
for seed in 1 2 3 4 5 6; do
  ${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-arrival-$seed -- \
    "$bench" --case arrival --seed "$seed" || status=1
done
${PYTHON:-python3} scripts/run_known.py unit-multih-correlative-engine-throughput -- \
  "$bench" --case throughput --seed 1 --min-margin 1.3 || status=1

# Each kind of check fails once: a flipped record word, a load held past the
# block time-out, a deferred error applied unconfirmed, a vote written late, a
# vote divider one double step short, no restart after closes of poor
# quality, a restart that ignores an owed vote, a restart from lock count 0,
# a missing quality verdict, a slow test blind to the spread read now, a main
# and a differential trellis word flipped in a load that a block without a
# close stores back, held values kept through a hand-over, a frequency word
# kept at a carrier's arrival, and the hold's, the step's and the timing
# error's registers formed ahead with a term left out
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

# A planted fault: a copy of the RTL with one module changed by sed, which
# must build and then fail the named case (and its assertion, if one is given)
planted() {
  module=$1 name=$2 run=$3 what=$4 assertion=$5
  shift 5
  fault=$out/$name
  mkdir -p "$fault/rtl"
  cp rtl/multih_correlative/multih_correlative_*.sv "$fault/rtl/"
  sed -i "$@" "$fault/rtl/multih_correlative_$module.sv"
  if cmp -s "rtl/multih_correlative/multih_correlative_$module.sv" "$fault/rtl/multih_correlative_$module.sv"; then
    echo "FAIL the $name fault found no line to change in the $module module"
    status=1
  elif ! sh tb/unit/multih_correlative/engine_build.sh "$fault" "$fault/rtl"; then
    echo "FAIL the $name fault did not build"
    status=1
  elif "$fault/obj/tb_engine" $run > "$fault/run.log" 2>&1; then
    echo "FAIL the engine bench passes $what"
    status=1
  elif [ -n "$assertion" ] && ! grep -q "Assertion failed.*$assertion" "$fault/run.log"; then
    echo "FAIL the engine bench fails on $what, but not on its assertion"
    status=1
  else
    echo "pass the engine bench fails on $what: $(grep -m1 'FAIL\|Assertion failed' "$fault/run.log")"
  fi
}

# A deferred differential error applied without the next pick's confirmation
planted close unconfirmed "--case search" "a deferred error applied unconfirmed" "" \
  -e 's/verified = held && taken.deferred.valid;/verified = taken.deferred.valid;/'

# A vote written a clock after its step's result, so a close entering in the
# clock before that result reads the presence too soon
planted close late_vote "--case throughput --seed 1 --min-margin 0" "a vote written a clock after its result" vote \
  -e 's/^  assign vote_write = \(.*\);/  always_ff @(posedge clk) vote_write <= \1;/' \
  -e 's/^  assign vote_slot  = \(.*\);/  always_ff @(posedge clk) vote_slot <= \1;/'

# A vote divider one double step short, which the product compare catches
planted close short_divide "--case directed" "a vote divider one double step short" "product compare" \
  -e "s/double_steps\[k\]   <= 5'd20;/double_steps[k]   <= 5'd19;/"

# No restart after closes of poor quality, a restart that ignores the last
# close's owed vote, and locked closes that never get their quality verdict
planted close no_restart "--case acquire-slow" "a close module without the restart after closes of poor quality" "" \
  -e "s/^  assign restart = close_locked \&\& \(.*\);/  assign restart = close_locked \&\& \1 \&\& 1'b0;/"
planted close owed_vote "--case restart --seed 3" "a restart that ignores an owed vote" "" \
  -e "s/(ending_now ? due\[0\] : at_limit\[close_slot\])/at_limit[close_slot]/"
planted close no_verdict "--case acquire" "locked closes without a quality verdict" "quality verdict" \
  -e "s/quality_step\[0\]      <= quality_valid \&\& verdict\[quality_slot\].tracking \&\& !rst;/quality_step[0]      <= quality_valid \&\& verdict[quality_slot].tracking \&\& !rst \&\& 1'b0;/"

# A slow test that applies to noise class 2 alone, whatever the spread reads now
planted close spread_now "--case arrival --seed 6" "a slow test blind to the spread read now" "" \
  -e "s/quality_very_noisy\[1\] <= quality_very_noisy\[0\] || {quality_root, 8'd0} > 27'(quality_bar);/quality_very_noisy[1] <= quality_very_noisy[0] || ({quality_root, 8'd0} > 27'(quality_bar) \&\& 1'b0);/"

# A restart that starts the acquisition over from lock count 0 instead of
# going straight back to the timing search
planted close restart_from_zero "--case acquire-slow" "a restart from lock count 0" "" \
  -e "s/taken.lock_count      <= restart ? plan_of(settings_memory\[close_slot\].scale, 2'd0).search_start - 14'd1 :/taken.lock_count      <= restart ? 14'd0 :/"

# The turn's registers and the plan's compares formed a clock ahead, each
# with a term left out, must trip their assertions
planted engine turn_busy "--case directed" "a turn's busy register without the deferred request" "turn registers" \
  -e 's/    turn_busy     <= unit_busy_kept\[read_slot\] || any \&\& pick == read_slot;/    turn_busy     <= unit_busy_kept[read_slot];/'
planted close plan_ahead "--case acquire" "a fast compare formed on the present lock count" "plan compares" \
  -e 's/      quick       <= next_lock_count < plan_of(settings_memory\[next_slot\].scale, next_noise).fast;/      quick       <= close_lock_count < plan_of(settings_memory[next_slot].scale, next_noise).fast;/'
planted close timing_ahead "--case acquire" "a timing error source formed ahead without the walk test" "plan compares of clock 2" \
  -e "s/    first.timing_differential   <= differential \&\& !(taken.lock_count < p.search_end) \&\& !refining \&\& taken.walk == 4'd0;/    first.timing_differential   <= differential \&\& !(taken.lock_count < p.search_end) \&\& !refining;/"

# A walk to the refinement's first timing a sixth short, a load within the
# refinement whose position is left in the search's windows, and the
# refinement's frequency loop at the search's gain
planted close refine_walk "--case refine" "a walk to the refinement a sixth short" "" \
  -e "s/localparam logic \[3:0\]  REFINE_WALK   = 4'd10;/localparam logic [3:0]  REFINE_WALK   = 4'd9; /"
planted close refine_load "--case refine" "a load within the refinement placed in the search's windows" "search position" \
  -e "s/      divide_refining <= !load_locked \&\& load_lock_count\[13:8\] == 6'h3F;/      divide_refining <= 1'b0;/"
planted close refine_frequency "--case refine" "the refinement's frequency loop at the search's gain" "" \
  -e "s/    differential_code = first.acquisition == 5'd0 ? 5'd0 : searching \&\& !first.refining ? first.acquisition :/    differential_code = first.acquisition == 5'd0 ? 5'd0 : searching ? first.acquisition :/"

for fault in "90" "50 --flip-differential"; do
  log=$out/fault_transfer_${fault%% *}.log
  if "$bench" --case swap --flip-load-word $fault > "$log" 2>&1; then
    echo "FAIL the engine bench passes a flipped context word $fault in a load"
    status=1
  else
    echo "pass the engine bench fails on a flipped context word $fault in a load: $(grep -m1 FAIL "$log")"
  fi
done

# A close that confirms the differential step's held values at the first main
# close after the hand-over, and a block end that stores them as valid
fault=$out/hand_over
mkdir -p "$fault/rtl"
cp rtl/multih_correlative/multih_correlative_*.sv "$fault/rtl/"
# The live flag stays in the expression, because the close reads it nowhere
# else and an unused signal fails the build
sed -i "s/confirmed   = taken.main_live \&\& taken.held_valid/confirmed   = (taken.main_live || 1'b1) \&\& taken.held_valid/" \
  "$fault/rtl/multih_correlative_close.sv"
sed -i 's/cap_held_valid \&\& !cap_lost \&\& (!cap_locked || cap_live)/cap_held_valid \&\& !cap_lost/' \
  "$fault/rtl/multih_correlative_engine.sv"
if cmp -s rtl/multih_correlative/multih_correlative_close.sv "$fault/rtl/multih_correlative_close.sv" ||
   cmp -s rtl/multih_correlative/multih_correlative_engine.sv "$fault/rtl/multih_correlative_engine.sv"; then
  echo "FAIL the hand-over fault found no line to change"
  status=1
elif ! sh tb/unit/multih_correlative/engine_build.sh "$fault" "$fault/rtl"; then
  echo "FAIL the hand-over fault did not build"
  status=1
else
  for seed in 1 2; do
    if "$fault/obj/tb_engine" --case arrival --seed $seed > "$fault/run$seed.log" 2>&1; then
      echo "FAIL the engine bench passes held values kept through a hand-over (arrival seed $seed)"
      status=1
    else
      echo "pass the engine bench fails on held values kept through a hand-over (arrival seed $seed): $(grep -m1 FAIL "$fault/run$seed.log")"
    fi
  done
fi

# A ring that keeps its frequency word at a carrier's arrival
planted ring arrival_frequency "--case arrival" "a ring that keeps its frequency at an arrival" "" \
  -e "s/if (arrival_held) moved.frequency = '0;/if (arrival_held) moved.frequency = moved.frequency;/"

# The timing integrator's old limit (rate / 4096) for every carrier, the
# clean carrier's limit for every carrier, an integrator kept through a
# dropped lock, a clean carrier's timing codes without the wide stretch, a
# clean carrier's timing loop held for 64 symbols after the hand-over, and one
# that starts 19 symbols after it without waiting for the quality test
planted ring integral_limit "--case ppm" "the old timing integrator limit" "" \
  -e "s/return noise == 2'd0 ? 33'(rate >> 9) : 33'(rate >> 12);/return noise == 2'd0 ? 33'(rate >> 12) : 33'(rate >> 12);/"
planted ring integral_noisy "--case ppm" "the clean carrier's integrator limit for a noisy one" "" \
  -e "s/return noise == 2'd0 ? 33'(rate >> 9) : 33'(rate >> 12);/return noise == 2'd0 ? 33'(rate >> 9) : 33'(rate >> 9);/"
planted ring integral_kept "--case ppm" "a timing integrator kept through a dropped lock" "" \
  -e "s/if (!locked_final) moved.integral = '0;/if (!locked_final) moved.integral = moved.integral;/"
planted close timing_narrow "--case ppm" "timing codes without the wide stretch" "" \
  -e "s/timing_wide = first.noise == 2'd0 ? 3'(3 \* w) : 3'd0;/timing_wide = 3'd0;/"
planted close timing_held "--case ppm" "a clean carrier's timing loop held 64 symbols" "" \
  -e "s/p.settled_start \&\& good\[taken.slot\])/p.settled_start \&\& good[taken.slot] \&\& 1'b0)/" \
  -e "s/^\( *\)good_taken)) \&\&/\1good_taken \&\& 1'b0)) \&\&/"
planted close timing_ungated "--case ppm" "a clean carrier's timing loop started without the quality test" "" \
  -e "s/p.settled_start \&\& good\[taken.slot\])/p.settled_start)/" \
  -e "s/^\( *\)good_taken)) \&\&/\1(good_taken || 1'b1))) \&\&/"
exit $status
