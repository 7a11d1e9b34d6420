// 1PPS input already high when the power-up reset of reg_clk ends, at power-up and after a lock loss
module tb_pps_release;

  timeunit 1ns;
  timeprecision 1ps;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Board clocks
  logic osc_25m = 1'b0, dsp_clk = 1'b0, rx_clk = 1'b0;
  bit   osc_on = 1'b1;

  always #20.0 osc_25m = osc_on && !osc_25m;
  always #5.0  dsp_clk = !dsp_clk;
  always #4.0  rx_clk  = !rx_clk;

  // The input is high from configuration on
  logic pps_in = 1'b1;

  // PLL and resets as in the top
  logic eng_clk, clk125, reg_clk, pll_locked;
  logic dsp_rst, eng_rst, clk125_rst, rx_rst, reg_rst, por_rst_125, por_rst_reg, phy_rst_n, cfg_rst;
  logic [4:0] domain_hold, domain_reset_reg;
  logic       por_hold, cfg_reset_reg, pll_locked_reg;
  logic [5:0] reset_request;
  logic       adc_lost, eclk_stop, gear_rst;

  sys_pll u_pll (.osc_clk(osc_25m), .eng_clk, .clk125, .reg_clk, .locked(pll_locked));

  reset_ctrl u_reset (
    .osc_clk(osc_25m), .pll_lock(pll_locked),
    .reg_clk, .reset_request, .adc_hold(adc_lost), .dsp_extend(1'b0), .restart_hold(1'b0),
    .clk125, .regreq_done(1'b0), .reset_write_done(1'b0), .reply_sent(1'b0),
    .dsp_clk, .eng_clk, .rx_clk,
    .dsp_rst, .eng_rst, .clk125_rst, .rx_rst, .reg_rst, .por_rst_125, .por_rst_reg, .phy_rst_n, .cfg_rst,
    .domain_hold, .por_hold,
    .domain_reset_reg, .cfg_reset_reg, .pll_locked_reg
  );

  logic por_rst_core, reg_rst_core;

  reset_copy u_por_rst_core (.clk(reg_clk), .hold(por_hold), .rst_in(por_rst_reg), .rst(por_rst_core));
  reset_copy u_reg_rst_core (.clk(reg_clk), .hold(domain_hold[4]), .rst_in(reg_rst), .rst(reg_rst_core));

  // Register block with idle ADC and PHY pins
  logic        rb_req = 1'b0, rb_we = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_err;
  logic [31:0] rb_rdata;
  logic [47:0] rtc, pps_rtc;
  logic        pps_pulse;
  logic [31:0] time_seconds;
  logic        spi_sclk, spi_csn, spi_out, spi_oe, adc_pdwn, mdc, mdio_out, mdio_oe;

  reg_core u_reg_core (
    .reg_clk, .reg_rst(reg_rst_core), .por_rst_reg(por_rst_core),
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
    .reset_request, .domain_reset(domain_reset_reg), .pll_locked(pll_locked_reg),
    .pps_in, .rtc, .pps_pulse, .pps_rtc, .time_seconds,
    .dsp_clk, .adc_lost, .eclk_stop, .gear_rst,
    .adc_spi_sclk(spi_sclk), .adc_spi_csn(spi_csn), .adc_spi_sdio_out(spi_out), .adc_spi_sdio_oe(spi_oe),
    .adc_spi_sdio_in(1'b0), .adc_pdwn,
    .phy_mdc(mdc), .phy_mdio_out(mdio_out), .phy_mdio_oe(mdio_oe), .phy_mdio_in(1'b1), .phy_int_n(1'b1)
  );

  // Pulses toward the packetizer, each of which would build a time packet
  int pulses = 0;
  always @(posedge reg_clk) if (pps_pulse) pulses++;

  // Register access on the local bus
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    @(posedge reg_clk);
    rb_req   <= 1'b1;
    rb_we    <= write;
    rb_addr  <= address;
    rb_wdata <= value;
    @(posedge reg_clk);
    #1;
    rb_req = 1'b0;
    check(rb_ack === 1'b1 && !rb_err, $sformatf("answer to %h", address));
    data = rb_rdata;
  endtask

  logic [31:0] data;

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    access(1'b0, address, '0, data);
    check(data == value, $sformatf("%s: read %h gives %0d, expected %0d", what, address, data, value));
  endtask

  // Every 1PPS register at its power-up value, and no pulse
  task automatic expect_no_edge(input string when);
    check(pulses == 0, $sformatf("%s: %0d 1PPS pulses with the input high throughout", when, pulses));
    expect_read(16'h000A, 32'd0, {when, ", PPS_COUNT"});
    expect_read(16'h0008, 32'd0, {when, ", TIME_NEXT"});
    expect_read(16'h0009, 32'd0, {when, ", TIME_SECONDS"});
    expect_read(16'h0006, 32'd0, {when, ", PPS_RTC_LOW"});
    expect_read(16'h0007, 32'd0, {when, ", PPS_RTC_HIGH"});
  endtask

  // One rising edge after the input has been low for 1 us
  task automatic real_edge(input logic [31:0] seconds, input string when);
    logic [47:0] rtc_at_edge;
    logic [31:0] count_before;
    access(1'b0, 16'h000A, '0, count_before);
    access(1'b1, 16'h0008, seconds, data);
    pulses = 0;
    pps_in = 1'b0;
    #1us;
    pps_in = 1'b1;
    @(posedge pps_pulse);
    rtc_at_edge = rtc;
    #2us;
    check(pulses == 1, $sformatf("%s: %0d pulses for one edge", when, pulses));
    expect_read(16'h000A, count_before + 1, {when, ", PPS_COUNT"});
    expect_read(16'h0008, seconds + 1, {when, ", TIME_NEXT"});
    expect_read(16'h0009, seconds, {when, ", TIME_SECONDS"});
    expect_read(16'h0006, rtc_at_edge[31:0], {when, ", PPS_RTC_LOW"});
    check(rtc_at_edge != 0, {when, ": RTC running at the edge"});
  endtask

  initial begin
    // Power-up with the input high
    wait (!por_rst_core && !reg_rst_core);
    $display("power-up release at %0.1f us with 1PPS high", $realtime / 1us);
    #200us;
    expect_no_edge("power-up");

    // A real edge is still taken
    real_edge(32'd86399, "edge after power-up");

    // Lock loss with the input high: the oscillator stops for 5 us
    osc_on = 1'b0;
    #5us;
    osc_on = 1'b1;
    wait (por_rst_core);
    pulses = 0;
    wait (!por_rst_core && !reg_rst_core);
    $display("lock-loss release at %0.1f us with 1PPS high", $realtime / 1us);
    #200us;
    expect_no_edge("lock loss");

    real_edge(32'd172799, "edge after lock loss");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_pps_release failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_pps_release hung");
  end

endmodule
