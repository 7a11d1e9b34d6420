// Decoded-bit queue, packetizer, UDP/IP, gigabit MAC and register access
module net_top #(
  parameter int ENGINES = 5,
  parameter int DATAGRAM_TIMEOUT = 12500
) (
  // Engine records
  input  logic               eng_clk,
  input  logic               eng_rst,
  input  logic [ENGINES-1:0] out_valid,
  output logic [ENGINES-1:0] out_ready,
  input  logic [35:0]        out_data [ENGINES],
  input  logic [ENGINES-1:0] out_last,

  input  logic               clk125,
  input  logic               clk125_rst,
  input  logic               clk125_rst_regs,
  input  logic               por_rst,
  input  logic               rx_clk,
  input  logic               rx_rst,

  // 1PPS from reg_clk
  input  logic               reg_clk,
  input  logic               pps_pulse,
  input  logic [47:0]        pps_rtc,
  input  logic [31:0]        time_seconds,

  // RGMII
  output logic               rgmii_txc,
  output logic [3:0]         rgmii_txd,
  output logic               rgmii_tx_ctl,
  input  logic [3:0]         rgmii_rxd,
  input  logic               rgmii_rx_ctl,

  // clk125 local bus
  input  logic               rb_req,
  input  logic               rb_we,
  input  logic [15:0]        rb_addr,
  input  logic [31:0]        rb_wdata,
  output logic               rb_ack,
  output logic [31:0]        rb_rdata,
  output logic               rb_err,

  // Register requests to the reg_clk master
  output logic               regreq_valid,
  output logic               regreq_we,
  output logic [15:0]        regreq_addr,
  output logic [31:0]        regreq_wdata,
  input  logic               regreq_done,
  input  logic [31:0]        regreq_rdata,
  input  logic [1:0]         regreq_status,
  output logic               reply_sent,

  // SRAM controller counters, shown in the clk125 window
  input  logic [31:0]        sram_busy_cycles,
  input  logic [31:0]        sram_word_cycles
);

  logic [7:0] gmii_txd, gmii_rxd;
  logic       gmii_tx_en, gmii_rx_dv, gmii_rx_er;

  rgmii_tx_io u_tx_io (
    .clk125, .gmii_txd, .gmii_tx_en, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  rgmii_rx_io u_rx_io (
    .rx_clk, .rgmii_rxd, .rgmii_rx_ctl, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er
  );

  net_core #(.ENGINES(ENGINES), .DATAGRAM_TIMEOUT(DATAGRAM_TIMEOUT)) u_core (.*);

endmodule
