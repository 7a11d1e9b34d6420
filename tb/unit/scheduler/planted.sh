#!/bin/sh
# Plant one fault at a time in a copy of the scheduler or the frame reader and
# check that its case fails
# usage: tb/unit/scheduler/planted.sh [build dir]
set -u

out=${1:-build/scheduler/planted}
src=rtl/scheduler/block_scheduler.sv
mkdir -p "$out"

plant() {
  name=$1; case_file=$2; script=$3; file=${4:-$src}
  dir="$out/$name"
  mkdir -p "$dir"
  cp rtl/scheduler/block_scheduler.sv rtl/buffers/frame_reader.sv rtl/buffers/chan_buffers.sv "$dir/"
  sed "$script" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "FAIL  $name: pattern not found, nothing planted"; return 1
  fi
  verilator --cc --exe --build -j 3 -O2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
    --top-module tb_sched -Mdir "$dir/obj" -o tb_sched \
    -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include" \
    rtl/common/tlmrx_pkg.sv rtl/common/sync_bit.sv rtl/common/gray_sync.sv \
    rtl/buffers/sample_cache.sv "$dir/chan_buffers.sv" "$dir/frame_reader.sv" \
    "$dir/block_scheduler.sv" rtl/scheduler/buffer_scheduler.sv \
    tb/unit/scheduler/tb_engine.sv tb/unit/scheduler/tb_ctx_port.sv tb/unit/scheduler/tb_sched.sv \
    tb/unit/scheduler/tb_sched.cpp "$(pwd)/model/src/blocks.cpp" > "$dir/build.log" 2>&1 || {
    echo "FAIL  $name: did not build"; return 1; }
  if timeout 600 "$dir/obj/tb_sched" "$case_file" > "$dir/run.log" 2>&1; then
    echo "FAIL  $name: $(basename "$case_file") passed with the fault planted"; return 1
  fi
  echo "pass  $name caught: $(grep -m1 -E 'FAIL|%Error' "$dir/run.log" | sed 's/^[^:]*: //')"
  return 0
}

failures=0
plant busy_at_store_word tests/cases/ownership_busy_until_ack.txt \
  's/if (store_offered\[c\] && busy\[c\]) store_seen\[c\] <= 1.b1;/if (store_offered[c] \&\& busy[c]) busy[c] <= 1'"'"'b0;/' \
  || failures=$((failures+1))
plant cancel_keeps_valid tests/cases/ownership_cancel_mid_store.txt \
  's/^        ctx_valid <= .0;$/        ctx_valid <= ctx_valid;/' || failures=$((failures+1))
plant first_block_from_acquisition tests/cases/ownership_gap_acquire.txt \
  's/assign need_load_b = ctx_valid_b && wave_b/assign need_load_b = ctx_valid_b \&\& !state_b.first \&\& wave_b/' \
  || failures=$((failures+1))
plant cancel_keeps_busy tests/cases/ownership_cancel_mid_store.txt \
  's/^            busy\[c\]       <= 1.b0;$/            busy[c]       <= busy[c];/' || failures=$((failures+1))
plant store_begins_when_taken tests/cases/ownership_cancel_offered.txt \
  's/if (st_valid\[e\]) store_offered\[st_chan\[e\]\] = 1.b1;/if (st_valid[e] \&\& st_ready[e]) store_offered[st_chan[e]] = 1'"'"'b1;/; s/(store_seen\[c\] || store_offered\[c\])/store_seen[c]/' \
  || failures=$((failures+1))
plant load_while_port_closed tests/cases/sched_cancel_issue.txt \
  's/(!issue_load || ld_cmd_ready);/(!issue_load || !ld_cmd_valid || ld_cmd_ready);/; s/{ENTRIES{ld_cmd_ready}}/{ENTRIES{!ld_cmd_valid || ld_cmd_ready}}/' \
  || failures=$((failures+1))
plant no_slot_reservation tests/cases/sched_stress.txt \
  's/reserved\[flag_engine\]\[flag_slot\] <= 1.b1;//' || failures=$((failures+1))
plant descriptor_before_copy tests/cases/sched_steady.txt \
  's/if (grant_valid\[p\]) entry_wait\[grant_entry\[p\]\] <= 1.b0;/if (grant_valid[p]) begin entry_wait[grant_entry[p]] <= 1'"'"'b0; entry_ready[grant_entry[p]] <= 1'"'"'b1; end/' \
  || failures=$((failures+1))
plant copy_late_unmarked tests/cases/sched_copy_late.txt \
  's/done_late_q\[p\]  <= !age\[11\] && age\[10:8\] != 3.d0;/done_late_q[p]  <= 1'"'"'b0;/' \
  || failures=$((failures+1))
plant one_region_per_slot tests/cases/sched_clock_loss_busy.txt \
  's/region: {flag_slot, region_toggle\[flag_entry\]}/region: {flag_slot, 1'"'"'b0}/' \
  || failures=$((failures+1))
plant ports_share_a_cache tests/cases/sched_copy_load.txt \
  's/if (q != p \&\& port_taken\[q\]/if (1'"'"'b0 \&\& port_taken[q]/' \
  || failures=$((failures+1))
plant waveform_switch_without_flush tests/cases/sched_waveform_change.txt \
  's/flush_b    <= pick(live, hot_a) \&\& control_a\[1\] != pick(wave_active, hot_a) \&\& !pick(flush_sent, hot_a);/flush_b <= 1'"'"'b0;/; s/wave_use_b <= pick(live, hot_a) \&\& !pick(flush_sent, hot_a) ? pick(wave_active, hot_a) : control_a\[1\];/wave_use_b <= control_a[1];/' \
  || failures=$((failures+1))
plant reader_ignores_dsp_rst tests/cases/sched_dsp_reset_wrap.txt \
  's/if (dsp_rst_sync || (index != frame_count/if ((index != frame_count/' rtl/buffers/frame_reader.sv \
  || failures=$((failures+1))
plant no_reseed_after_reset_stop tests/cases/sched_reset_then_loss.txt \
  's/            frame_seed <= reseed_frame;/            frame_seed <= frame_seed;/' rtl/buffers/frame_reader.sv \
  || failures=$((failures+1))
plant count_cleared_at_once tests/cases/sched_dsp_reset_wrap.txt \
  's/assign count_clear = reset_delay\[5\];/assign count_clear = dsp_rst;/' rtl/buffers/chan_buffers.sv \
  || failures=$((failures+1))
plant restart_not_held tests/cases/sched_dsp_reset.txt \
  's/        restart_hold <= 1.b1;/        restart_hold <= 1'"'"'b0;/' || failures=$((failures+1))
plant restart_before_copies tests/cases/sched_dsp_reset.txt \
  's/ || hold_clocks == 14.(RESTART_HOLD_LIMIT)) \&\& copy_pending == .0)/ || hold_clocks == 14'"'"'(RESTART_HOLD_LIMIT)))/' \
  || failures=$((failures+1))
plant flush_with_new_settings tests/cases/sched_flush_settings.txt \
  's/rate: flush_b ? last_rate_b : rate_b, loop: flush_b ? last_loop_b : loop_b/rate: rate_b, loop: loop_b/' \
  || failures=$((failures+1))

echo "planted scheduler faults: $failures not caught"
[ $failures -eq 0 ]
