// Network logic between the engine records and a GMII-style byte interface
module net_core #(
  parameter int ENGINES = 5,
  parameter int DATAGRAM_TIMEOUT = 12500
) (
  input  logic               eng_clk,
  input  logic               eng_rst,
  input  logic [ENGINES-1:0] out_valid,
  output logic [ENGINES-1:0] out_ready,
  input  logic [35:0]        out_data [ENGINES],
  input  logic [ENGINES-1:0] out_last,

  input  logic               clk125,
  input  logic               clk125_rst,
  // A second copy of clk125_rst, released in the same clock, for the
  // register block, which holds about 250 of the reset loads
  input  logic               clk125_rst_regs,
  input  logic               por_rst,
  input  logic               rx_clk,
  input  logic               rx_rst,

  input  logic               reg_clk,
  input  logic               pps_pulse,
  input  logic [47:0]        pps_rtc,
  input  logic [31:0]        time_seconds,

  output logic [7:0]         gmii_txd,
  output logic               gmii_tx_en,
  input  logic [7:0]         gmii_rxd,
  input  logic               gmii_rx_dv,
  input  logic               gmii_rx_er,

  input  logic               rb_req,
  input  logic               rb_we,
  input  logic [15:0]        rb_addr,
  input  logic [31:0]        rb_wdata,
  output logic               rb_ack,
  output logic [31:0]        rb_rdata,
  output logic               rb_err,

  output logic               regreq_valid,
  output logic               regreq_we,
  output logic [15:0]        regreq_addr,
  output logic [31:0]        regreq_wdata,
  input  logic               regreq_done,
  input  logic [31:0]        regreq_rdata,
  input  logic [1:0]         regreq_status,
  output logic               reply_sent,

  input  logic [31:0]        sram_busy_cycles,
  input  logic [31:0]        sram_word_cycles
);

  // Settings
  logic [47:0] my_mac, data_mac;
  logic [31:0] my_ip, data_ip;
  logic [15:0] data_source_port, data_destination_port, reg_port, time_csdw;
  logic [10:0] datagram_limit;
  logic        data_enable;

  // Records, through a register slice because the FIFO's data comes straight from its EBR
  logic        queue_valid, queue_ready, queue_last;
  logic [35:0] queue_data;
  logic        rec_valid, rec_ready, rec_last;
  logic [35:0] rec_data;

  out_queue #(.ENGINES(ENGINES)) u_out_queue (
    .eng_clk, .eng_rst, .out_valid, .out_ready, .out_data, .out_last,
    .clk125, .clk125_rst, .rec_valid(queue_valid), .rec_ready(queue_ready), .rec_data(queue_data),
    .rec_last(queue_last)
  );

  skid_buffer #(.WIDTH(37)) u_record_slice (
    .clk(clk125), .rst(clk125_rst),
    .in_valid(queue_valid), .in_ready(queue_ready), .in_data({queue_last, queue_data}),
    .out_valid(rec_valid), .out_ready(rec_ready), .out_data({rec_last, rec_data})
  );

  // Packets
  logic       pk_valid, pk_ready, pk_first, pk_last;
  logic [7:0] pk_data, pk_length;
  logic       count_pcm_packet, count_time_packet, count_time_error;
  logic [1:0] count_record_error;
  logic [3:0] count_carry_dropped;

  packetizer u_packetizer (
    .clk125, .clk125_rst, .rec_valid, .rec_ready, .rec_data, .rec_last,
    .reg_clk, .pps_pulse, .pps_rtc, .time_seconds, .time_csdw,
    .pk_valid, .pk_ready, .pk_data, .pk_first, .pk_last, .pk_length,
    .count_pcm_packet, .count_time_packet, .count_time_error, .count_record_error,
    .count_carry_dropped
  );

  // Datagrams
  logic        dg_valid, dg_half, dg_done;
  logic [10:0] dg_length;
  logic [23:0] dg_sequence;
  logic [11:0] dg_read_address;
  logic [7:0]  dg_read_data;
  logic        count_packet_dropped;

  datagram_builder #(.TIMEOUT_CLOCKS(DATAGRAM_TIMEOUT)) u_datagram (
    .clk125, .clk125_rst, .in_valid(pk_valid), .in_ready(pk_ready), .in_data(pk_data),
    .in_first(pk_first), .in_last(pk_last), .in_length(pk_length), .limit(datagram_limit), .enable(data_enable),
    .dg_valid, .dg_half, .dg_length, .dg_sequence, .dg_done, .dg_read_address, .dg_read_data,
    .count_dropped(count_packet_dropped)
  );

  // Receive
  logic         fifo_valid, fifo_ready, fifo_first, fifo_last;
  logic [7:0]   fifo_data;
  logic [1:0]   fifo_status;
  logic         rx_valid, rx_ready, rx_first, rx_last;
  logic [7:0]   rx_data;
  logic [1:0]   rx_status;

  mac_rx u_mac_rx (
    .rx_clk, .rx_rst, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .clk125, .clk125_rst, .rx_valid(fifo_valid), .rx_ready(fifo_ready), .rx_data(fifo_data),
    .rx_first(fifo_first), .rx_last(fifo_last), .rx_status(fifo_status)
  );

  // Keeps the FIFO's read path free of the frame parser's ready logic
  skid_buffer #(.WIDTH(12)) u_rx_slice (
    .clk(clk125), .rst(clk125_rst),
    .in_valid(fifo_valid), .in_ready(fifo_ready), .in_data({fifo_first, fifo_last, fifo_status, fifo_data}),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data({rx_first, rx_last, rx_status, rx_data})
  );

  logic [10:0]  rx_buffer_address;
  logic [7:0]   rx_buffer_data;
  logic [47:0]  peer_mac;
  logic [31:0]  peer_ip;
  logic [15:0]  peer_port;
  logic         arp_valid, arp_done, icmp_valid, icmp_done;
  logic [15:0]  icmp_length, icmp_checksum;
  logic         request_valid, request_ready, request_length_ok;
  logic [127:0] request_payload;
  logic         count_rx_frame, count_fcs_error, count_overflow, count_rx_dropped;

  net_rx u_net_rx (
    .clk125, .clk125_rst, .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_status,
    .my_mac, .my_ip, .reg_port,
    .buffer_read_address(rx_buffer_address), .buffer_read_data(rx_buffer_data),
    .peer_mac, .peer_ip, .peer_port,
    .arp_valid, .arp_done, .icmp_valid, .icmp_length, .icmp_checksum, .icmp_done,
    .request_valid, .request_payload, .request_length_ok, .request_ready,
    .count_frame(count_rx_frame), .count_fcs_error, .count_overflow, .count_dropped(count_rx_dropped)
  );

  // Register protocol, on the power-up reset only
  logic         answer_valid, answer_sent;
  logic [127:0] answer_payload;
  logic [47:0]  answer_mac;
  logic [31:0]  answer_ip;
  logic [15:0]  answer_port;
  logic         count_executed, count_repeat, count_reject, count_malformed;

  reg_protocol u_reg_protocol (
    .clk125, .por_rst,
    .request_valid, .request_ready, .request_payload, .request_length_ok,
    .request_mac(peer_mac), .request_ip(peer_ip), .request_port(peer_port),
    .regreq_valid, .regreq_we, .regreq_addr, .regreq_wdata, .regreq_done, .regreq_rdata, .regreq_status,
    .answer_valid, .answer_payload, .answer_mac, .answer_ip, .answer_port, .answer_sent,
    .count_executed, .count_repeat, .count_reject, .count_malformed
  );

  assign reply_sent = answer_sent;

  // Transmit
  logic count_tx_frame;

  net_tx u_net_tx (
    .clk125, .clk125_rst, .my_mac, .my_ip, .data_mac, .data_ip, .data_source_port,
    .data_destination_port, .reg_port, .peer_mac, .peer_ip,
    .arp_valid, .arp_done, .icmp_valid, .icmp_length, .icmp_checksum, .icmp_done,
    .rx_buffer_address, .rx_buffer_data,
    .answer_valid, .answer_payload, .answer_mac, .answer_ip, .answer_port, .answer_sent,
    .dg_valid, .dg_half, .dg_length, .dg_sequence, .dg_done, .dg_read_address, .dg_read_data,
    .gmii_txd, .gmii_tx_en, .count_frame(count_tx_frame)
  );

  // Registers and counters
  net_regs u_regs (
    .clk125, .clk125_rst(clk125_rst_regs), .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
    .my_mac, .my_ip, .data_ip, .data_mac, .data_source_port, .data_destination_port, .reg_port,
    .datagram_limit, .data_enable, .time_csdw,
    .count_event({count_packet_dropped, count_malformed, count_reject, count_repeat, count_executed,
                  1'b0, 1'b0, count_time_error, count_time_packet, count_pcm_packet, dg_done,
                  count_tx_frame, count_overflow, count_rx_dropped, count_fcs_error, count_rx_frame}),
    .carry_dropped_bits(count_carry_dropped),
    .record_error_count(count_record_error),
    .sram_busy_cycles, .sram_word_cycles
  );

endmodule
