// Network testbench top: net_top with flat engine ports for the C++ driver
module tb_net (
  input  logic         eng_clk,
  input  logic         eng_rst,
  input  logic [4:0]   out_valid,
  output logic [4:0]   out_ready,
  input  logic [179:0] out_data_flat,
  input  logic [4:0]   out_last,
  input  logic         clk125,
  input  logic         clk125_rst,
  input  logic         por_rst,
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         reg_clk,
  input  logic         pps_pulse,
  input  logic [47:0]  pps_rtc,
  input  logic [31:0]  time_seconds,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  input  logic         rb_req,
  input  logic         rb_we,
  input  logic [15:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,
  output logic         rb_err,
  output logic         regreq_valid,
  output logic         regreq_we,
  output logic [15:0]  regreq_addr,
  output logic [31:0]  regreq_wdata,
  input  logic         regreq_done,
  input  logic [31:0]  regreq_rdata,
  input  logic [1:0]   regreq_status,
  output logic         reply_sent,
  input  logic [31:0]  sram_busy_cycles,
  input  logic [31:0]  sram_word_cycles,
  output logic         rx_refused
);

  logic [35:0] out_data [5];
  logic        clk125_rst_regs;

  assign clk125_rst_regs = clk125_rst;

  for (genvar e = 0; e < 5; e++) begin : g_engine
    assign out_data[e] = out_data_flat[36*e +: 36];
  end

  net_top #(.ENGINES(5)) u_net (.*);

  // A frame's closing entry refused by a full receive FIFO, seen at the FIFO's write port
  assign rx_refused = u_net.u_core.u_mac_rx.u_fifo.wr_valid && !u_net.u_core.u_mac_rx.u_fifo.wr_ready &&
                      u_net.u_core.u_mac_rx.u_fifo.wr_data[10] && u_net.u_core.u_mac_rx.u_fifo.wr_level[11] &&
                      !rx_rst;

endmodule
