// Reset testbench: each domain reset alone, in register traffic, and an access in the first cycle after it ends
//
// The clocks come from the EHXPLLL model and, for dsp_clk, from a 200 MHz DCO
// through the ECLKSYNCB and CLKDIVF models, so the ADC clock monitor holds the
// dsp_clk domain for its 1 ms qualification after power-up as on the board.
// Each domain carries a small unit with a scratch register on its local bus,
// and dsp_clk also a stand-in for the settings registers on cfg_rst.

// Scratch unit on one local bus: BASE is read-write, BASE + 1 reads IDENT
module tb_scratch_unit #(
  parameter logic [15:0] BASE  = 16'h0200,
  parameter logic [31:0] IDENT = 32'h0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  output int          requests_in_reset
);

  logic [31:0] scratch;
  logic        answer;
  logic        answer_we;
  logic [15:0] answer_addr;

  initial requests_in_reset = 0;

  always_ff @(posedge clk) begin
    if (rst && rb_req && (rb_addr == BASE || rb_addr == BASE + 16'd1)) requests_in_reset <= requests_in_reset + 1;
    if (rst) begin
      scratch  <= '0;
      answer   <= 1'b0;
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
      rb_err   <= 1'b0;
    end else begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
      rb_err   <= 1'b0;
      answer   <= rb_req && (rb_addr == BASE || rb_addr == BASE + 16'd1);
      answer_we   <= rb_we;
      answer_addr <= rb_addr;
      if (rb_req && rb_we && rb_addr == BASE) scratch <= rb_wdata;
      if (answer) begin
        rb_ack   <= 1'b1;
        rb_rdata <= answer_we ? '0 : (answer_addr == BASE ? scratch : IDENT);
      end
    end
  end

endmodule

// dsp_clk settings on cfg_rst, written and read like the channelizer's: the
// gains, POWER_LENGTH and FFT_SHIFT, answered three clocks after the request,
// also while dsp_rst is asserted
module tb_settings_unit (
  input  logic        clk,
  input  logic        cfg_rst,
  input  logic        dsp_rst,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  output int          writes_in_reset,
  output int          writes_running
);

  logic [31:0] gain [64];
  logic [31:0] power_length, fft_shift;
  logic [2:0]  pipe;
  logic        pipe_we;
  logic [15:0] pipe_addr;
  logic        hit;

  initial begin
    writes_in_reset = 0;
    writes_running = 0;
  end

  function automatic bit is_setting(input logic [15:0] a);
    return (a[15:10] == 6'b000100 && a[4:1] == 4'd0) || a == 16'h0210 || a == 16'h0220;
  endfunction

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      for (int i = 0; i < 64; i++) gain[i] <= i[0] ? 32'd0 : 32'd32768;
      power_length <= 32'd256;
      fft_shift    <= 32'h1F;
      pipe         <= '0;
      rb_ack       <= 1'b0;
      rb_rdata     <= '0;
      rb_err       <= 1'b0;
    end else begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
      rb_err   <= 1'b0;
      hit      <= rb_req && is_setting(rb_addr);
      pipe     <= {pipe[1:0], rb_req && is_setting(rb_addr)};
      if (rb_req) begin
        pipe_we   <= rb_we;
        pipe_addr <= rb_addr;
      end
      if (rb_req && rb_we && is_setting(rb_addr)) begin
        if (dsp_rst) writes_in_reset <= writes_in_reset + 1;
        else         writes_running  <= writes_running + 1;
        if (rb_addr == 16'h0210)      power_length <= rb_wdata;
        else if (rb_addr == 16'h0220) fft_shift    <= rb_wdata;
        else                          gain[{rb_addr[9:5], rb_addr[0]}] <= rb_wdata;
      end
      if (pipe[2]) begin
        rb_ack <= 1'b1;
        if (!pipe_we) begin
          if (pipe_addr == 16'h0210)      rb_rdata <= power_length;
          else if (pipe_addr == 16'h0220) rb_rdata <= fft_shift;
          else                            rb_rdata <= gain[{pipe_addr[9:5], pipe_addr[0]}];
        end
      end
    end
  end

endmodule

module tb_resets;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DSP = 0, ENG = 1, C125 = 2, RX = 3, REG = 4, PHY = 5;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Board clocks
  logic osc_25m = 1'b0, adc_dco = 1'b0, rgmii_rxc = 1'b0;

  bit osc_on = 1'b1;
  bit dco_on = 1'b1;

  always #20.0   osc_25m   = osc_on && !osc_25m;

  always #2.5    adc_dco   = dco_on && !adc_dco;
  always #4.0004 rgmii_rxc = !rgmii_rxc;

  // Clocks and resets under test
  logic eng_clk, clk125, reg_clk, pll_locked;
  logic eclk_stop, gear_rst, adc_eclk, dsp_clk;

  sys_pll u_pll (.osc_clk(osc_25m), .eng_clk, .clk125, .reg_clk, .locked(pll_locked));

  ECLKSYNCB u_eclksync (.ECLKI(adc_dco), .STOP(eclk_stop), .ECLKO(adc_eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(adc_eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(dsp_clk));

  logic dsp_rst, eng_rst, clk125_rst, rx_rst, reg_rst, por_rst_125, por_rst_reg, phy_rst_n, cfg_rst;
  logic [5:0] reset_request;
  logic [4:0] domain_reset_reg, domain_hold;
  logic       por_hold, cfg_reset_reg;
  logic       pll_locked_reg, adc_lost, reply_sent;
  logic       dsp_replay_hold;
  logic       restart_hold;

  initial restart_hold = 1'b0;

  reset_ctrl u_reset (
    .osc_clk(osc_25m), .pll_lock(pll_locked),
    .reg_clk, .reset_request, .adc_hold(adc_lost), .dsp_extend(dsp_replay_hold), .restart_hold,
    .clk125, .regreq_done, .reset_write_done, .reply_sent,
    .dsp_clk, .eng_clk, .rx_clk(rgmii_rxc),
    .dsp_rst, .eng_rst, .clk125_rst, .rx_rst, .reg_rst, .por_rst_125, .por_rst_reg, .phy_rst_n, .cfg_rst,
    .domain_hold, .por_hold,
    .domain_reset_reg, .cfg_reset_reg, .pll_locked_reg
  );

  // Unit copies of the resets, as in the top
  logic dsp_rst_unit, dsp_rst_settings, cfg_rst_unit, cfg_rst_bridge, eng_rst_unit, eng_rst_bridge;
  logic c125_rst_unit, c125_rst_ctrl, c125_rst_bridge, reg_rst_unit;

  reset_copy u_dsp_copy       (.clk(dsp_clk), .hold(domain_hold[DSP]),  .rst_in(dsp_rst),    .rst(dsp_rst_unit));
  reset_copy u_dsp_set_copy   (.clk(dsp_clk), .hold(domain_hold[DSP]),  .rst_in(dsp_rst),    .rst(dsp_rst_settings));
  reset_copy u_cfg_copy       (.clk(dsp_clk), .hold(por_hold),          .rst_in(cfg_rst),    .rst(cfg_rst_unit));
  reset_copy u_cfg_bridge     (.clk(dsp_clk), .hold(por_hold),          .rst_in(cfg_rst),    .rst(cfg_rst_bridge));
  reset_copy u_eng_copy       (.clk(eng_clk), .hold(domain_hold[ENG]),  .rst_in(eng_rst),    .rst(eng_rst_unit));
  reset_copy u_eng_bridge     (.clk(eng_clk), .hold(domain_hold[ENG]),  .rst_in(eng_rst),    .rst(eng_rst_bridge));
  reset_copy #(.LEAVES(2)) u_c125_copy (.clk(clk125), .hold(domain_hold[C125]), .rst_in(clk125_rst),
                                        .rst({c125_rst_ctrl, c125_rst_unit}));
  reset_copy u_c125_bridge    (.clk(clk125),  .hold(domain_hold[C125]), .rst_in(clk125_rst), .rst(c125_rst_bridge));
  reset_copy u_reg_copy       (.clk(reg_clk), .hold(domain_hold[REG]),  .rst_in(reg_rst),    .rst(reg_rst_unit));

  // Register bus
  logic        regreq_valid = 1'b0, regreq_we = 1'b0;
  logic [15:0] regreq_addr = '0;
  logic [31:0] regreq_wdata = '0;
  logic        regreq_done;
  logic [31:0] regreq_rdata;
  logic [1:0]  regreq_status;
  logic        reset_write_done;

  logic        reg_rb_req, reg_rb_we, reg_rb_ack, reg_rb_err;
  logic [15:0] reg_rb_addr;
  logic [31:0] reg_rb_wdata, reg_rb_rdata;
  logic        c125_rb_req, c125_rb_we, c125_rb_ack, c125_rb_err;
  logic [15:0] c125_rb_addr;
  logic [31:0] c125_rb_wdata, c125_rb_rdata;
  logic        dsp_rb_req, dsp_rb_we, dsp_rb_ack, dsp_rb_err;
  logic [15:0] dsp_rb_addr;
  logic [31:0] dsp_rb_wdata, dsp_rb_rdata;
  logic        eng_rb_req, eng_rb_we, eng_rb_ack, eng_rb_err;
  logic [15:0] eng_rb_addr;
  logic [31:0] eng_rb_wdata, eng_rb_rdata;

  regbus_master u_regbus (
    .clk125, .por_rst_125,
    .regreq_valid, .regreq_we, .regreq_addr, .regreq_wdata, .regreq_done, .regreq_rdata, .regreq_status,
    .reset_write_done,
    .reg_clk, .por_rst_reg, .reg_rst(reg_rst_unit),
    .reg_rb_req, .reg_rb_we, .reg_rb_addr, .reg_rb_wdata, .reg_rb_ack, .reg_rb_rdata, .reg_rb_err,
    .c125_ready(!domain_reset_reg[C125] && pll_locked_reg), .clk125_rst(c125_rst_bridge),
    .c125_rb_req, .c125_rb_we, .c125_rb_addr, .c125_rb_wdata, .c125_rb_ack, .c125_rb_rdata, .c125_rb_err,
    .dsp_ready(!domain_reset_reg[DSP] && !adc_lost), .dsp_cfg_ready(!cfg_reset_reg && !adc_lost), .adc_lost,
    .dsp_replay_hold, .dsp_clk, .dsp_cfg_rst(cfg_rst_bridge),
    .dsp_rb_req, .dsp_rb_we, .dsp_rb_addr, .dsp_rb_wdata, .dsp_rb_ack, .dsp_rb_rdata, .dsp_rb_err,
    .eng_ready(!domain_reset_reg[ENG] && pll_locked_reg), .eng_clk, .eng_rst(eng_rst_bridge),
    .eng_rb_req, .eng_rb_we, .eng_rb_addr, .eng_rb_wdata, .eng_rb_ack, .eng_rb_rdata, .eng_rb_err
  );

  // reg_clk register block with idle pins
  logic [47:0] rtc, pps_rtc;
  logic        pps_pulse;
  logic [31:0] time_seconds;
  logic        spi_sclk, spi_csn, spi_out, spi_oe, adc_pdwn, mdc, mdio_out, mdio_oe;

  reg_core u_reg_core (
    .reg_clk, .reg_rst(reg_rst_unit), .por_rst_reg,
    .rb_req(reg_rb_req), .rb_we(reg_rb_we), .rb_addr(reg_rb_addr), .rb_wdata(reg_rb_wdata),
    .rb_ack(reg_rb_ack), .rb_rdata(reg_rb_rdata), .rb_err(reg_rb_err),
    .reset_request, .domain_reset(domain_reset_reg), .pll_locked(pll_locked_reg),
    .pps_in(1'b0), .rtc, .pps_pulse, .pps_rtc, .time_seconds,
    .dsp_clk, .adc_lost, .eclk_stop, .gear_rst,
    .adc_spi_sclk(spi_sclk), .adc_spi_csn(spi_csn), .adc_spi_sdio_out(spi_out), .adc_spi_sdio_oe(spi_oe),
    .adc_spi_sdio_in(1'b0), .adc_pdwn,
    .phy_mdc(mdc), .phy_mdio_out(mdio_out), .phy_mdio_oe(mdio_oe), .phy_mdio_in(1'b1), .phy_int_n(1'b1)
  );

  // Scratch units
  int dsp_in_reset, eng_in_reset, c125_in_reset;

  logic        scratch_rb_ack, scratch_rb_err, settings_rb_ack, settings_rb_err;
  logic [31:0] scratch_rb_rdata, settings_rb_rdata;
  int          settings_in_reset, settings_running;

  tb_scratch_unit #(.BASE(16'h0200), .IDENT(32'hD5D5_0000)) u_dsp_unit (
    .clk(dsp_clk), .rst(dsp_rst_unit), .rb_req(dsp_rb_req), .rb_we(dsp_rb_we), .rb_addr(dsp_rb_addr),
    .rb_wdata(dsp_rb_wdata), .rb_ack(scratch_rb_ack), .rb_rdata(scratch_rb_rdata), .rb_err(scratch_rb_err),
    .requests_in_reset(dsp_in_reset)
  );

  tb_settings_unit u_settings (
    .clk(dsp_clk), .cfg_rst(cfg_rst_unit), .dsp_rst(dsp_rst_settings),
    .rb_req(dsp_rb_req), .rb_we(dsp_rb_we), .rb_addr(dsp_rb_addr), .rb_wdata(dsp_rb_wdata),
    .rb_ack(settings_rb_ack), .rb_rdata(settings_rb_rdata), .rb_err(settings_rb_err),
    .writes_in_reset(settings_in_reset), .writes_running(settings_running)
  );

  assign dsp_rb_ack   = scratch_rb_ack | settings_rb_ack;
  assign dsp_rb_rdata = scratch_rb_rdata | settings_rb_rdata;
  assign dsp_rb_err   = scratch_rb_err | settings_rb_err;

  tb_scratch_unit #(.BASE(16'h0300), .IDENT(32'hE0E0_0000)) u_eng_unit (
    .clk(eng_clk), .rst(eng_rst_unit), .rb_req(eng_rb_req), .rb_we(eng_rb_we), .rb_addr(eng_rb_addr),
    .rb_wdata(eng_rb_wdata), .rb_ack(eng_rb_ack), .rb_rdata(eng_rb_rdata), .rb_err(eng_rb_err),
    .requests_in_reset(eng_in_reset)
  );

  tb_scratch_unit #(.BASE(16'h0100), .IDENT(32'hC125_0000)) u_c125_unit (
    .clk(clk125), .rst(c125_rst_unit), .rb_req(c125_rb_req), .rb_we(c125_rb_we), .rb_addr(c125_rb_addr),
    .rb_wdata(c125_rb_wdata), .rb_ack(c125_rb_ack), .rb_rdata(c125_rb_rdata), .rb_err(c125_rb_err),
    .requests_in_reset(c125_in_reset)
  );

  // Answer frames leave 100 clk125 clocks after regreq_done
  bit      reply_enable = 1'b1;
  realtime reply_time = 0.0;
  realtime reset_reply_time = 0.0;

  initial reply_sent = 1'b0;

  always @(posedge clk125) begin
    if (regreq_done && reply_enable) begin
      fork
        automatic bit for_reset = reset_write_done;
        begin
          repeat (100) @(posedge clk125);
          reply_sent <= 1'b1;
          reply_time = $realtime;
          if (for_reset) reset_reply_time = $realtime;
          @(posedge clk125);
          reply_sent <= 1'b0;
        end
      join_none
    end
  end

  // Reset edges seen in each domain
  logic [5:0] reset_level;
  realtime    rise_time [6];
  realtime    fall_time [6];
  int         rises [6];

  assign reset_level = {!phy_rst_n, reg_rst, rx_rst, clk125_rst, eng_rst, dsp_rst};

  // The same resets as the units see them, through their copies
  logic [5:0] unit_level;
  realtime    unit_fall_time [6];

  assign unit_level = {!phy_rst_n, reg_rst_unit, rx_rst, c125_rst_unit, eng_rst_unit, dsp_rst_unit};

  for (genvar d = 0; d < 6; d++) begin : g_watch_unit
    always @(negedge unit_level[d]) unit_fall_time[d] = $realtime;
  end

  // Leaves of one copy
  int leaves_apart = 0;

  always @(negedge clk125) if (c125_rst_ctrl !== c125_rst_unit) leaves_apart++;

  localparam real PERIOD [6] = '{10.0, 13.333, 8.0, 8.0, 20.0, 0.0};
  localparam bit  COPIED [6] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};

  for (genvar d = 0; d < 6; d++) begin : g_watch
    initial rises[d] = 0;
    always @(posedge reset_level[d]) begin
      rise_time[d] = $realtime;
      rises[d]++;
    end
    always @(negedge reset_level[d]) fall_time[d] = $realtime;
  end

  // Requests and answers as the oscillator side sees them
  int requests_seen = 0, replies_seen = 0;

  always @(posedge osc_25m) begin
    requests_seen += $countones(u_reset.request_osc);
    if (u_reset.reply_osc) replies_seen++;
  end

  // Oscillator stopped for 5 us, so the PLL loses lock and locks again
  task automatic lock_loss(output int rises_before [6]);
    realtime restarted;
    for (int d = 0; d < 6; d++) rises_before[d] = rises[d];
    osc_on = 1'b0;
    #5us;
    osc_on = 1'b1;
    restarted = $realtime;
    wait (!pll_locked_reg);
    wait (pll_locked_reg && !reg_rst && !clk125_rst && !eng_rst && !rx_rst);
    $display("lock loss: register port back %0.1f us after the oscillator restarted", ($realtime - restarted) / 1us);
  endtask

  // One register access through the clk125 handshake
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [1:0] status, output logic [31:0] data);
    int clocks;
    regreq_valid <= 1'b1;
    regreq_we    <= write;
    regreq_addr  <= address;
    regreq_wdata <= value;
    clocks = 0;
    do begin
      @(posedge clk125);
      clocks++;
    end while (!regreq_done && clocks < 400);
    regreq_valid <= 1'b0;
    status = regreq_done ? regreq_status : 2'd3;
    data   = regreq_rdata;
    if (!regreq_done) $display("FAIL access to %h hung", address);
  endtask

  logic [1:0]  st;
  logic [31:0] rd;

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    @(posedge clk125);
    access(1'b0, address, '0, st, rd);
    check(st == 2'd0 && rd == value, $sformatf("%s: read %h status %0d data %h, expected %h", what, address, st, rd, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    @(posedge clk125);
    access(1'b1, address, value, st, rd);
    check(st == 2'd0, $sformatf("%s: write %h status %0d", what, address, st));
  endtask

  // Scratch addresses of the domains with a register window
  function automatic logic [15:0] scratch_address(input int domain);
    case (domain)
      DSP:     return 16'h0200;
      ENG:     return 16'h0300;
      C125:    return 16'h0100;
      default: return 16'h0021;
    endcase
  endfunction

  // Value kept in each scratch (ADC_PDWN holds one bit)
  function automatic logic [31:0] scratch_value(input int domain);
    return (domain == REG) ? 32'h1 : 32'h5A00_0000 + domain;
  endfunction

  localparam string NAME [6] = '{"dsp_clk", "eng_clk", "clk125", "rx_clk", "reg_clk", "phy"};

  // One reset written from the register port, with traffic around it
  task automatic reset_alone(input int domain, input bit deferred);
    realtime written;
    int      rises_before [6];
    int      errors_seen, timeouts_seen;
    bit      in_reset_answer;

    for (int d = 0; d < 6; d++) rises_before[d] = rises[d];

    // Known contents everywhere
    for (int d = 0; d < 5; d++) begin
      if (d != RX) expect_write(scratch_address(d), scratch_value(d), {NAME[domain], " setup"});
    end

    @(posedge clk125);
    access(1'b1, 16'h0002, 32'd1 << domain, st, rd);
    written = $realtime;
    check(st == 2'd0, $sformatf("%s reset write status %0d", NAME[domain], st));

    // Traffic to every window until the reset has run for 0.5 us. The last
    // access then ends before the 2.56 us pulse does.
    errors_seen = 0;
    timeouts_seen = 0;
    in_reset_answer = 1'b0;
    while (rises[domain] == rises_before[domain] || $realtime - rise_time[domain] < 0.5us) begin
      for (int d = 0; d < 5; d++) begin
        if (d == RX) continue;
        if (rises[domain] != rises_before[domain] && $realtime - rise_time[domain] >= 0.5us) break;
        @(posedge clk125);
        access(1'b0, scratch_address(d), '0, st, rd);
        if (st == 2'd3) errors_seen++;
        else if (d == domain) begin
          if (st == 2'd2) timeouts_seen++;
          else if (st != 2'd0) errors_seen++;
          if (st == 2'd0 && reset_level[domain]) in_reset_answer = 1'b1;
        end else if (st != 2'd0 || rd != scratch_value(d)) begin
          errors_seen++;
        end
      end
      if ($realtime - written > 1.5ms) break;
    end
    check(rises[domain] == rises_before[domain] + 1, $sformatf("%s reset asserted once", NAME[domain]));
    check(errors_seen == 0, $sformatf("%s reset: %0d bad answers in traffic", NAME[domain], errors_seen));
    check(!in_reset_answer, $sformatf("%s reset: an access was answered ok while in reset", NAME[domain]));

    // Start and length
    if (deferred) begin
      check(rise_time[domain] > reset_reply_time && reset_reply_time > written,
            $sformatf("%s reset started %0.0f ns after the answer left", NAME[domain], rise_time[domain] - reset_reply_time));
    end else begin
      check(rise_time[domain] - written < 500ns,
            $sformatf("%s reset started %0.0f ns after the write", NAME[domain], rise_time[domain] - written));
    end

    // An access in the first clk125 cycle after the unit's reset ends
    check(reset_level[domain], $sformatf("%s reset still on after the traffic", NAME[domain]));
    if (unit_level[domain]) @(negedge unit_level[domain]);
    #0.001;
    if (COPIED[domain])
      check(unit_fall_time[domain] - fall_time[domain] > 2.0 * PERIOD[domain] - 0.1 &&
            unit_fall_time[domain] - fall_time[domain] < 2.0 * PERIOD[domain] + 0.1,
            $sformatf("%s copy released %0.2f ns after the root", NAME[domain],
                      unit_fall_time[domain] - fall_time[domain]));
    if (domain != RX) begin
      @(posedge clk125);
      access(1'b0, scratch_address(domain), '0, st, rd);
      check(st == 2'd0 && rd == 32'h0,
            $sformatf("%s first access after reset: status %0d data %h", NAME[domain], st, rd));
    end else begin
      @(posedge clk125);
      access(1'b0, 16'h0000, '0, st, rd);
      check(st == 2'd0 && rd == 32'h544C_5258, $sformatf("rx_clk first access after reset: status %0d", st));
    end

    check(fall_time[domain] - rise_time[domain] > 2.4us && fall_time[domain] - rise_time[domain] < 2.8us,
          $sformatf("%s reset lasted %0.0f ns", NAME[domain], fall_time[domain] - rise_time[domain]));

    // No other domain was touched
    for (int d = 0; d < 6; d++) begin
      if (d != domain) check(rises[d] == rises_before[d], $sformatf("%s reset also reset %s", NAME[domain], NAME[d]));
    end

    // Other domains kept their contents
    for (int d = 0; d < 5; d++) begin
      if (d != RX && d != domain) expect_read(scratch_address(d), scratch_value(d), {NAME[domain], " reset, other domain"});
    end

    $display("%s reset: %0d timeouts while in reset, started %0.0f ns after %s",
             NAME[domain], timeouts_seen, deferred ? rise_time[domain] - reset_reply_time : rise_time[domain] - written,
             deferred ? "the answer left" : "the write");
  endtask

  logic [31:0] rtc_before, rtc_after;
  realtime     written;

  initial begin
    // Power-up: register port first, dsp_clk after the monitor's qualification
    wait (!por_rst_125 && !reg_rst && !clk125_rst && !eng_rst);
    $display("register port out of reset at %0.1f us", $realtime / 1us);
    check(dsp_rst && adc_lost, "dsp_clk held while the monitor qualifies");
    expect_read(16'h0000, 32'h544C_5258, "identity");
    expect_read(16'h0001, 32'h0001_0000, "version");
    @(posedge clk125);
    access(1'b0, 16'h4000, '0, st, rd);
    check(st == 2'd1, $sformatf("outside every window: status %0d", st));
    @(posedge clk125);
    access(1'b0, 16'h00FF, '0, st, rd);
    check(st == 2'd1, $sformatf("unmapped in the reg_clk window: status %0d", st));
    @(posedge clk125);
    access(1'b0, 16'h0201, '0, st, rd);
    check(st == 2'd2, $sformatf("dsp_clk window while held: status %0d", st));

    wait (!dsp_rst);
    $display("dsp_clk out of reset at %0.1f us", $realtime / 1us);
    check(settings_in_reset == 0, $sformatf("power-up: %0d settings written in reset", settings_in_reset));
    check($realtime > 1000us && $realtime < 1400us, "dsp_clk released about 1 ms after power-up");
    expect_read(16'h0201, 32'hD5D5_0000, "dsp_clk identity");
    expect_read(16'h0301, 32'hE0E0_0000, "eng_clk identity");
    expect_read(16'h0101, 32'hC125_0000, "clk125 identity");

    // Each reset alone
    reset_alone(DSP, 1'b0);
    reset_alone(ENG, 1'b0);
    reset_alone(C125, 1'b1);
    reset_alone(RX, 1'b1);

    @(posedge clk125);
    access(1'b0, 16'h0004, '0, st, rd);
    rtc_before = rd;
    reset_alone(REG, 1'b1);
    @(posedge clk125);
    access(1'b0, 16'h0004, '0, st, rd);
    rtc_after = rd;
    check(rtc_after > rtc_before + 20, $sformatf("RTC ran through the reg_clk reset: %0d to %0d", rtc_before, rtc_after));

    check(dsp_in_reset == 0 && eng_in_reset == 0 && c125_in_reset == 0,
          $sformatf("requests reached a unit in reset: dsp %0d eng %0d clk125 %0d", dsp_in_reset, eng_in_reset, c125_in_reset));

    // No answer ever leaves: the deferred reset starts on the 1 ms timeout
    reply_enable = 1'b0;
    @(posedge clk125);
    access(1'b1, 16'h0002, 32'd1 << REG, st, rd);
    written = $realtime;
    wait (reg_rst);
    check($realtime - written > 999us && $realtime - written < 1010us,
          $sformatf("reg_clk reset without an answer started after %0.1f us", ($realtime - written) / 1us));
    wait (!reg_rst);
    reply_enable = 1'b1;
    expect_read(16'h0000, 32'h544C_5258, "identity after timed-out reset");

    // Several resets in one write: immediate ones now, deferred ones after the answer
    begin
      int earlier [6];
      for (int d = 0; d < 6; d++) earlier[d] = rises[d];
      @(posedge clk125);
      access(1'b1, 16'h0002, 32'b011111, st, rd);
      written = $realtime;
      #20us;
      for (int d = 0; d < 5; d++) check(rises[d] == earlier[d] + 1, $sformatf("combined write reset %s", NAME[d]));
      check(rise_time[DSP] - written < 500ns && rise_time[ENG] - written < 500ns, "combined write, immediate resets");
      check(rise_time[REG] > reset_reply_time && rise_time[C125] > reset_reply_time &&
            rise_time[RX] > reset_reply_time && reset_reply_time > written,
            "combined write, deferred resets after the answer");
      check(rises[PHY] == earlier[PHY], "combined write left the PHY alone");
      wait (!dsp_rst);
      expect_read(16'h0201, 32'hD5D5_0000, "dsp_clk after combined reset");
      expect_read(16'h0101, 32'hC125_0000, "clk125 after combined reset");
    end

    // Settings: a write in normal running, then one while a register-driven
    // dsp_clk reset runs, which the shadow applies before the release
    begin
      int      replayed;
      realtime written_reset;
      expect_write(16'h1000 + 16'd32 * 3, 32'h1234, "EQ_I of channel 3");
      expect_read(16'h1000 + 16'd32 * 3, 32'h1234, "EQ_I of channel 3 read back");
      replayed = settings_in_reset;
      @(posedge clk125);
      access(1'b1, 16'h0002, 32'd1 << DSP, st, rd);
      wait (dsp_rst);
      written_reset = $realtime;
      @(posedge clk125);
      access(1'b1, 16'h0220, 32'h05, st, rd);
      check(st == 2'd2, $sformatf("FFT_SHIFT write during dsp_rst: status %0d", st));
      wait (!dsp_rst);
      check(settings_in_reset == replayed + 1,
            $sformatf("dsp_clk reset: %0d settings written in reset, expected 1", settings_in_reset - replayed));
      check($realtime - written_reset > 2.5us && $realtime - written_reset < 6us,
            $sformatf("dsp_clk reset with a replay lasted %0.2f us", ($realtime - written_reset) / 1us));
      expect_read(16'h0220, 32'h05, "FFT_SHIFT written during dsp_rst");
      expect_read(16'h1000 + 16'd32 * 3, 32'h1234, "EQ_I of channel 3 through the dsp_clk reset");
      $display("dsp_clk reset with one settings write: released %0.2f us after it began",
               ($realtime - written_reset) / 1us);
    end

    // Restart hold: the scheduler's hold keeps a register-driven dsp_clk
    // reset up until it falls, and a hold on its own starts no reset
    begin
      realtime lowered;
      @(posedge eng_clk) restart_hold <= 1'b1;
      #10us;
      check(!dsp_rst, "a restart hold alone starts no dsp_clk reset");
      @(posedge eng_clk) restart_hold <= 1'b0;
      @(posedge clk125);
      access(1'b1, 16'h0002, 32'd1 << DSP, st, rd);
      wait (dsp_rst);
      #300ns;
      @(posedge eng_clk) restart_hold <= 1'b1;
      #40us;
      check(dsp_rst, "dsp_clk reset kept up by the restart hold");
      @(posedge eng_clk) restart_hold <= 1'b0;
      lowered = $realtime;
      wait (!dsp_rst);
      check($realtime - lowered < 0.5us,
            $sformatf("dsp_clk released %0.2f us after the restart hold fell", ($realtime - lowered) / 1us));
      expect_read(16'h0201, 32'hD5D5_0000, "dsp_clk after a held reset");
    end

    // ADC clock loss: dsp_rst is up before the clock returns, so the first
    // dsp_clk edge after the return already sees it. Every setting is
    // written again before the release, and a write made while the clock is
    // stopped is in force afterwards.
    begin
      realtime stopped, returned, adc_back;
      bit      first_edge_in_reset;
      int      replayed;
      expect_write(16'h1000 + 16'd32 * 7 + 16'd1, 32'd99, "EQ_Q of channel 7");
      replayed = settings_in_reset;
      @(posedge clk125);
      dco_on = 1'b0;
      stopped = $realtime;
      wait (adc_lost);
      #1us;
      check(dsp_rst, $sformatf("dsp_rst asserted with the clock stopped, %0.1f us after the stop",
                               ($realtime - stopped) / 1us));
      @(posedge clk125);
      access(1'b0, 16'h0201, '0, st, rd);
      check(st == 2'd2, $sformatf("dsp_clk window with the clock stopped: status %0d", st));
      @(posedge clk125);
      access(1'b1, 16'h0210, 32'd1000, st, rd);
      check(st == 2'd2, $sformatf("POWER_LENGTH write with the clock stopped: status %0d", st));
      #50us;
      dco_on = 1'b1;
      returned = $realtime;
      @(posedge dsp_clk);
      first_edge_in_reset = dsp_rst;
      check(first_edge_in_reset, "dsp_rst asserted at the first dsp_clk edge after the return");
      wait (!adc_lost);
      adc_back = $realtime;
      check(dsp_rst, "dsp_rst still held when the monitor clears the loss");
      wait (!dsp_rst);
      check($realtime - returned > 1000us && $realtime - returned < 1150us,
            $sformatf("dsp_clk released %0.1f us after the clock returned", ($realtime - returned) / 1us));
      check(settings_in_reset == replayed + 66,
            $sformatf("clock loss: %0d settings written in reset, expected 66", settings_in_reset - replayed));
      $display("clock loss: released %0.1f us after the return, %0.1f us after the monitor cleared the loss",
               ($realtime - returned) / 1us, ($realtime - adc_back) / 1us);
      @(posedge clk125);
      access(1'b0, 16'h0201, '0, st, rd);
      check(st == 2'd0 && rd == 32'hD5D5_0000, $sformatf("dsp_clk window after the return: status %0d", st));
      expect_read(16'h0210, 32'd1000, "POWER_LENGTH written with the clock stopped");
      expect_read(16'h1000 + 16'd32 * 7 + 16'd1, 32'd99, "EQ_Q of channel 7 through the loss");
      expect_read(16'h1000 + 16'd32 * 3, 32'h1234, "EQ_I of channel 3 through the loss");
      expect_read(16'h0220, 32'h05, "FFT_SHIFT through the loss");
      expect_read(16'h1000 + 16'd32 * 9, 32'd32768, "EQ_I of channel 9, never written");
    end

    // PHY reset
    wait (phy_rst_n);
    @(posedge clk125);
    access(1'b1, 16'h0002, 32'd1 << PHY, st, rd);
    written = $realtime;
    wait (!phy_rst_n);
    #1;
    check(rise_time[PHY] > reset_reply_time && reset_reply_time > written, "PHY reset after the answer left");
    wait (phy_rst_n);
    #1;
    check(fall_time[PHY] - rise_time[PHY] > 10.4ms && fall_time[PHY] - rise_time[PHY] < 10.6ms,
          $sformatf("PHY reset lasted %0.2f ms", (fall_time[PHY] - rise_time[PHY]) / 1ms));

    // Lock loss with every RESET bit written an odd number of times so far
    // (bits 1 to 3 once more here). It resets every domain but the PHY once,
    // no request or answer reaches the oscillator side, and nothing resets
    // again in the next 2.5 ms.
    begin
      int rises_before [6];
      int requests_before, replies_before;
      @(posedge clk125);
      access(1'b1, 16'h0002, 32'b001110, st, rd);
      #20us;
      requests_before = requests_seen;
      replies_before  = replies_seen;
      lock_loss(rises_before);
      #2.5ms;
      for (int d = 0; d < 5; d++)
        check(rises[d] == rises_before[d] + 1,
              $sformatf("lock loss reset %s %0d times", NAME[d], rises[d] - rises_before[d]));
      check(rises[PHY] == rises_before[PHY],
            $sformatf("lock loss reset the PHY %0d times", rises[PHY] - rises_before[PHY]));
      check(requests_seen == requests_before,
            $sformatf("lock loss: %0d reset requests on the oscillator side", requests_seen - requests_before));
      check(replies_seen == replies_before,
            $sformatf("lock loss: %0d answers on the oscillator side", replies_seen - replies_before));
      expect_read(16'h0000, 32'h544C_5258, "identity after the lock loss");
    end

    // clk125 and PHY resets written just before a lock loss and still
    // waiting for their answer are dropped
    begin
      int rises_before [6];
      wait (phy_rst_n);
      reply_enable = 1'b0;
      @(posedge clk125);
      access(1'b1, 16'h0002, 32'b100100, st, rd);
      #50us;
      lock_loss(rises_before);
      #2.5ms;
      check(rises[C125] == rises_before[C125] + 1,
            $sformatf("waiting request and lock loss reset clk125 %0d times", rises[C125] - rises_before[C125]));
      check(rises[PHY] == rises_before[PHY],
            $sformatf("waiting request and lock loss reset the PHY %0d times", rises[PHY] - rises_before[PHY]));
      reply_enable = 1'b1;
      expect_read(16'h0000, 32'h544C_5258, "identity after the second lock loss");
    end

    check(leaves_apart == 0, $sformatf("clk125 copy leaves differ in %0d clocks", leaves_apart));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_resets failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_resets hung");
  end

endmodule
