#!/bin/bash
# Plant one fault at a time in a copy of rtl/net and check that the network
# testbench fails on each; a fault that does not apply counts as a failure
# usage: tb/unit/net/plant_faults.sh [build dir]
set -u

out=${1:-build/net/faults}
mkdir -p "$out"

for tool in verilator g++ sed; do
  command -v $tool >/dev/null || { echo "FAIL  $tool not found"; exit 1; }
done

source_list() {
  echo rtl/common/tlmrx_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv
  echo rtl/common/gray_sync.sv rtl/common/async_fifo.sv
  for file in net_pkg skid_buffer out_queue time_of_year packetizer datagram_builder mac_rx net_rx \
              reg_protocol net_tx net_regs net_core rgmii_rx_io rgmii_tx_io net_top; do
    echo "$1/$file.sv"
  done
}

faults=(
  "repeat_contents|reg_protocol.sv|net|s/    repeats_last <= have_session \&\& same_peer \&\& request_fields == last_request;/    repeats_last <= have_session \&\& same_peer \&\& request_fields[63:48] == last_request[63:48];/"
  "session_reset|net_core.sv|net|s/    .clk125, .por_rst,/    .clk125, .por_rst(clk125_rst),/"
  "sync_copy|reg_protocol.sv|net|s/            if (!sync_copy) begin/            if (1'b1) begin/"
  "interpolation|packetizer.sv|net|s/          if (step_count == 6'd37) state <= S_COUNT;/          if (step_count == 6'd36) state <= S_COUNT;/"
  "gap_fill|packetizer.sv|net|s/ + 7'(record_gap \&\& total\[3:0\] != 4'd0);/;/"
  "datagram_limit|datagram_builder.sv|net|s/    overflows         <= next_fill > 12.(effective_limit_q);/    overflows         <= 12'(fill) > 12'(effective_limit_q);/"
  "icmp_checksum|net_rx.sv|net|s/17'h0F7FF/17'h0F7FE/"
  "fcs_residue|net_pkg.sv|net|s/32'hDEBB20E3/32'hDEBB20E2/"
  "short_gap|net_tx.sv|net|s/          if (count == 4'd11) state <= IDLE;/          if (count == 4'd1) state <= IDLE;/"
  "minute_count|time_of_year.sv|net|s/            difference <= {1'b0, rest} - 33'd60;/            difference <= {1'b0, rest} - 33'd61;/"
  "cut_frame|net_rx.sv|net|s/  assign cut_frame = rx_valid \&\& rx_first \&\& mid_frame;/  assign cut_frame = 1'b0;/"
  "pps_reset_pulse|packetizer.sv|net|s/    if (clk125_rst) pps_delay <= '0;/    if (clk125_rst) pps_delay <= 3'b001;/"
  "stamp_no_carry|packetizer.sv|net|s/          if (record_first || table_read.carry_count == 4'd0) begin/          if (1'b1) begin/"
  "flag_swap|packetizer.sv|net|s/{8'd0, record_gap, !record_locked, 2'b01, 20'd0}/{8'd0, !record_locked, record_gap, 2'b01, 20'd0}/"
  "full_half_write|datagram_builder.sv|datagram|s/                           (!enable || !half_full\[write_half\]);/                           1'b1;/"
  "refused_uncounted|mac_rx.sv|net|s/refused <= refused + 1'b1;/refused <= '0;/"
  "refused_wrap|mac_rx.sv|review=overflow-limit|s/ \&\& !refused_full) refused <= refused + 1'b1;/) refused <= refused + 1'b1;/"
  "rx_write_while_echo|net_rx.sv|net|s/  assign rx_ready  = state == RECEIVE \&\& !cut_frame \&\& !clk125_rst;/  assign rx_ready  = !cut_frame \&\& !clk125_rst;/"
  "record_resync|packetizer.sv|net|s/        if (word_tag == REC_HEAD) begin/        if (word_tag == REC_HEAD \&\& expecting == EXPECT_HEAD) begin/"
  "sync_rewind|reg_protocol.sv|net|s/            if (!sync_copy) begin/            expected <= request_number + 16'd1;\n&/"
  "identifier_fixed|reg_protocol.sv|net|s/    if (opening \&\& !por_rst) issued <= /    if (1'b0) issued <= /"
  "identifier_por|reg_protocol.sv|net|s/    if (opening \&\& !por_rst) issued <= issued == 16'hFFFF ? 16'd1 : issued + 16'd1;/    if (por_rst) issued <= 16'd1; else if (opening) issued <= issued + 16'd1;/"
  "sram_counter_swap|net_regs.sv|net|s/offset\[0\] ? sram_word_cycles : sram_busy_cycles/offset[0] ? sram_busy_cycles : sram_word_cycles/"
  "header_fetch|net_tx.sv|net|s/6'(count - 4'd5)/6'(count - 4'd4)/"
  "packet_header_next|packetizer.sv|net|s/header_select\[i\] ? header_byte\[i + 1\]/header_select[i] ? header_byte[i]/"
  "time_range|time_of_year.sv|net|s/    in_range <= seconds <= LAST_SECOND;/    in_range <= 1'b1;/"
  "restart_carry|packetizer.sv|net|s/{carry_count == 4'd0 ? 16'd0 : table_read.carry, 48'd0}/{table_read.carry, 48'd0}/"
  "table_clear|packetizer.sv|net|s/      next_channel  <= '0;/      next_channel  <= '1;/"
  "counter_clear|net_regs.sv|net|s/rb_rdata <= counted\[offset\[3:0\]\] ? count_ram\[offset\[3:0\]\] : 32'd0;/rb_rdata <= count_ram[offset[3:0]];/"
  "counter_pending|net_regs.sv|net|s/(4'(i) == slot ? '0 : pending\[i\]) + arrived;/4'(i) == slot ? '0 : pending[i] + arrived;/"
  "mac_compare|net_rx.sv|net|s/      mac_mine      <= mac_mine \&\& mac_match;/      mac_mine      <= mac_mine;/"
  "ip_compare|net_rx.sv|net|s/ip_mine         <= ip_mine \&\& ip_match;/ip_mine         <= ip_mine;/"
  "arp_compare|net_rx.sv|net|s/arp_target_mine <= arp_target_mine \&\& ip_match;/arp_target_mine <= arp_target_mine;/"
  "source_field|net_rx.sv|net|s/if (at(span(6, 12)))  source_mac/if (at(span(7, 13)))  source_mac/"
  "reject_expected|reg_protocol.sv|net|/answer_number  <= request_number;/{N;s/answer_number  <= request_number;\(\n *answer_status  <= STATUS_REJECTED\)/answer_number  <= expected;\1/}"
  "reject_data|reg_protocol.sv|net|s/answer_data    <= {16'd0, expected};/answer_data    <= 32'd0;/"
  "session_peer|reg_protocol.sv|review=identifiers|s/  assign same_peer = answer_ip == session_ip \&\& answer_port == session_port;/  assign same_peer = 1'b1;/"
  "udp_unchecked|net_rx.sv|review=udp-checksum|s/register_port \&\& (udp_unchecked || udp_sum_good || !request_length);/register_port;/"
  "udp_pseudo_length|net_rx.sv|review=udp-checksum|s/{4'd0, even_byte, data_q, 1'b0}/{5'd0, even_byte, data_q}/"
  "refused_kept|mac_rx.sv|review=overflow-rx-reset|s/    if (rx_rst || fifo_closed) \+refused <= '0;/    if (1'b0) refused <= '0;/"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file bench expression <<< "$entry"
  dir=$out/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp rtl/net/*.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "rtl/net/$file" "$dir/rtl/$file"; then
    echo "FAIL  $name: pattern not found in $file"; missed=$((missed+1)); continue
  fi
  if [ "$bench" = datagram ]; then
    verilator --cc --exe --build -j 3 -O2 --assert -Mdir "$dir/obj" --top-module datagram_builder \
      -GTIMEOUT_CLOCKS=400 -o Vtest -CFLAGS "-std=c++17 -O2" "$dir/rtl/skid_buffer.sv" \
      "$dir/rtl/datagram_builder.sv" "$PWD/tb/unit/net/tb_datagram.cpp" > "$dir/build.log" 2>&1
  else
    verilator --cc --exe --build -j 3 -O2 --assert -Mdir "$dir/obj" --top-module tb_net -o Vtest \
      -CFLAGS "-std=c++17 -O2 -I$PWD/model/include" $(source_list "$dir/rtl") \
      tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_net.sv "$PWD/tb/unit/net/tb_net.cpp" \
      "$PWD/model/src/packetizer.cpp" > "$dir/build.log" 2>&1
  fi
  if [ $? -ne 0 ]; then
    echo "FAIL  $name: did not build"; missed=$((missed+1)); continue
  fi
  # A review case runs on its own bench; the rest run the main network bench
  case $bench in
    review=*) timeout 600 "$dir/obj/Vtest" +seed=1 "+$bench" > "$dir/run.log" 2>&1 ;;
    *)        timeout 600 "$dir/obj/Vtest" +seed=1 > "$dir/run.log" 2>&1 ;;
  esac
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL\|Assertion failed" "$dir/run.log"; then
    echo "pass  $name caught: $(grep -m1 '^FAIL\|Assertion failed' "$dir/run.log" | cut -c1-90)"; caught=$((caught+1))
  else
    echo "FAIL  $name not caught (exit $status)"; missed=$((missed+1))
  fi
done

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
