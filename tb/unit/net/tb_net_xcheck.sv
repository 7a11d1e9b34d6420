// Four-state check: no unknown control output from net_top after reset
`timescale 1ns / 1ps
module tb_net_xcheck;

  logic        eng_clk = 0, clk125 = 0, rx_clk = 0, reg_clk = 0;
  logic        eng_rst = 1, clk125_rst = 1, por_rst = 1, rx_rst = 1;
  logic [4:0]  out_valid = '0, out_last = '0;
  logic [4:0]  out_ready;
  logic [35:0] out_data [5];
  logic        pps_pulse = 0;
  logic [47:0] pps_rtc = '0;
  logic [31:0] time_seconds = '0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 0;
  logic        rb_req = 0, rb_we = 0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_err;
  logic [31:0] rb_rdata;
  logic        regreq_valid, regreq_we, regreq_done = 0, reply_sent;
  logic [15:0] regreq_addr;
  logic [31:0] regreq_wdata, regreq_rdata = '0;
  logic [1:0]  regreq_status = '0;
  logic [31:0] sram_busy_cycles = '0, sram_word_cycles = '0;

  initial for (int e = 0; e < 5; e++) out_data[e] = '0;

  always #6.667 eng_clk = !eng_clk;
  always #4.0   clk125  = !clk125;
  always #4.001 rx_clk  = !rx_clk;
  always #10.0  reg_clk = !reg_clk;

  logic clk125_rst_regs;
  assign clk125_rst_regs = clk125_rst;

  net_top #(.ENGINES(5)) dut (.*);

  int unknown = 0;
  int samples = 0;

  task automatic sample();
    samples++;
    if ($isunknown({out_ready, rgmii_txc, rgmii_txd, rgmii_tx_ctl, rb_ack, rb_err, rb_rdata,
                    regreq_valid, reply_sent})) unknown++;
    if (regreq_valid && $isunknown({regreq_we, regreq_addr, regreq_wdata})) unknown++;
  endtask

  // Outputs are sampled mid-cycle from the first clock after the resets end
  initial begin
    repeat (20) @(posedge clk125);
    @(negedge clk125);
    {eng_rst, clk125_rst, por_rst, rx_rst} = '0;
    fork
      repeat (2400) begin
        #1 sample();
        @(negedge clk125);
      end
      begin
        repeat (400) @(negedge clk125);
        rb_req  = 1;
        rb_addr = 16'h0107;
        @(negedge clk125);
        rb_req  = 0;
      end
    join
    $display("%0d samples, %0d with unknown outputs", samples, unknown);
    if (unknown == 0) $display("1 passed, 0 failed");
    else              $display("0 passed, 1 failed");
    $finish;
  end

endmodule
