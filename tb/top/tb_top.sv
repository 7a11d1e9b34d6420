// Top-level testbench: the receiver on its pins with board models around it
`timescale 1ns / 1ps
`ifndef TB_DUT
`define TB_DUT haverhill_top
`endif

module tb_top;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_log_pkg::*;

  // Inside an expression Verilator takes $realtime as whole ns, so every
  // read goes through a variable
  function automatic real now();
    real t;
    t = $realtime;
    return t;
  endfunction


  wire        osc_25m;
  wire        pps_in;
  wire        adc_dco;
  wire [13:0] adc_data;
  wire        adc_or;
  wire        adc_spi_sclk;
  wire        adc_spi_csn;
  wire        adc_spi_sdio;
  wire        adc_pdwn;
  wire        rgmii_txc;
  wire [3:0]  rgmii_txd;
  wire        rgmii_tx_ctl;
  wire        rgmii_rxc;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_rx_ctl;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_rst_n;
  wire        phy_int_n;
  wire        sram_clk;
  wire [19:0] sram_addr;
  wire [35:0] sram_dq;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_oe_n;
  wire        sram_adsc_n;

  // Board
  pullup (adc_spi_sdio);
  pullup (phy_mdio);
  assign phy_int_n = 1'b1;

  osc_model       u_osc (.osc_25m);
  pps_model       u_pps (.pps_in);
  adc_model       u_adc (.adc_dco, .adc_data, .adc_or);
  adc_spi_model   u_adc_spi (.adc_spi_sclk, .adc_spi_csn, .adc_spi_sdio);
  sram_model      u_sram (.sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adsc_n);
  rgmii_phy_model u_phy (.rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .phy_rst_n);

  `TB_DUT dut (
    .osc_25m, .pps_in,
    .adc_dco, .adc_data, .adc_or,
    .adc_spi_sclk, .adc_spi_csn, .adc_spi_sdio, .adc_pdwn,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adsc_n
  );

  // Sample alignment: the first capture pairs after each dsp_clk reset, so the
  // chain model can place sample 0 in the stimulus. The signal paths inside
  // the receiver are in probes.svh.
`ifdef TB_CAPTURE_PROBE
`include "probes.svh"
  int pairs_logged = 0;
  always @(posedge `TB_DSP_CLK) begin
    if (`TB_DSP_RST) begin
      pairs_logged <= 0;
    end else if (`TB_CAP_VALID && pairs_logged < 32) begin
      event_line($sformatf("SAMPLE0 %0d %0d %0d %0d", ps(now()), pairs_logged,
                           14'(`TB_CAP_S0), 14'(`TB_CAP_S1)));
      pairs_logged <= pairs_logged + 1;
    end
  end

  // Channelizer output in the chain model's channels.txt format, compared
  // word for word at the top level while the later units are not yet in
  int    channels_fd = 0;
  string channels_path;
  logic  dsp_rst_seen = 1'b1;
  initial if ($value$plusargs("channels=%s", channels_path)) begin
    channels_fd = $fopen(channels_path, "w");
    $fdisplay(channels_fd, "# frame chan i q flags from the receiver top; START at each start");
  end

  // Halfband output in the format of hb.txt, on request
  int    hb_fd = 0;
  string hb_path;
  logic  hb_rst_seen = 1'b1;
  initial if ($value$plusargs("hb=%s", hb_path)) begin
    hb_fd = $fopen(hb_path, "w");
    $fdisplay(hb_fd, "# hb_i hb_q hb_or from the receiver top; START at each start");
  end

  always @(posedge `TB_DSP_CLK) if (hb_fd != 0) begin
    if (`TB_DSP_RST) begin
      hb_rst_seen <= 1'b1;
    end else begin
      if (hb_rst_seen) $fdisplay(hb_fd, "START");
      hb_rst_seen <= 1'b0;
      if (`TB_HB_VALID) $fdisplay(hb_fd, "%0d %0d %0d", $signed(`TB_HB_I), $signed(`TB_HB_Q), `TB_HB_OR);
    end
  end

  always @(posedge `TB_DSP_CLK) if (channels_fd != 0) begin
    if (`TB_DSP_RST) begin
      dsp_rst_seen <= 1'b1;
    end else begin
      if (dsp_rst_seen) $fdisplay(channels_fd, "START");
      dsp_rst_seen <= 1'b0;
      if (`TB_CH_VALID)
        $fdisplay(channels_fd, "%0d %0d %0d %0d %0d", `TB_CH_FRAME, `TB_CH_CHAN, $signed(`TB_CH_I),
                  $signed(`TB_CH_Q), {1'b0, `TB_CH_OR, `TB_CH_OVF, 1'b0});
    end
  end

  // Settings changes at the frame where they take effect, for the model
  always @(posedge `TB_DSP_CLK) if (!`TB_DSP_RST) begin
    if (`TB_CFG_CHANGE.shift_valid)
      event_line($sformatf("CFG_SHIFT %0d %0d", `TB_CFG_CHANGE.frame, `TB_CFG_CHANGE.fft_shift));
    if (`TB_CFG_CHANGE.eq_valid)
      event_line($sformatf("CFG_EQ %0d %0d %0d %0d", `TB_CFG_CHANGE.frame, `TB_CFG_CHANGE.chan,
                           $signed(`TB_CFG_CHANGE.eq_i), $signed(`TB_CFG_CHANGE.eq_q)));
    if (`TB_POWER_CHANGE.valid)
      event_line($sformatf("CFG_POWER %0d %0d", `TB_POWER_CHANGE.frame, `TB_POWER_CHANGE.length));
  end

  // Per-channel engine settings at the block where they apply
  always @(posedge `TB_ENG_CLK) if (`TB_SCHED_CHANGE_VALID)
    event_line($sformatf("CFG_CHANNEL %0d %0d %0d %0d %0d %0d %0d", `TB_SCHED_CHANGE_FRAME, `TB_SCHED_CHANGE_CHAN,
                         `TB_SCHED_CHANGE_REGS, `TB_SCHED_CHANGE_CONTROL, `TB_SCHED_CHANGE_RATE,
                         `TB_SCHED_CHANGE_LOOP, `TB_SCHED_CHANGE_EPOCH));

  // The write side's 12-bit frame count when the domain stops, for the
  // model's --frames-done. A restart reseeds the count, so it is not reset to
  // zero here.
  bit stream_started = 1'b0;
  always @(posedge `TB_DSP_CLK) if (!`TB_DSP_RST) stream_started <= 1'b1;

  always @(posedge `TB_DSP_RESET) if (stream_started) begin
    event_line($sformatf("FRAMES_DONE %0d %0d", ps(now()), `TB_WR_FRAMES_DONE));
    stream_started <= 1'b0;
  end

  // An eng_rst pulse after the stream has started makes the reader join the
  // running stream at a multiple of 8 in its own numbering (J). The model
  // needs the write side's number of that frame (F), which lies a multiple of
  // 4096 from J next to the channelizer's frame count. A pulse while the
  // domain is stopped (a clock loss or dsp_rst) joins at the restart, so it
  // is logged there.
  bit  stream_ever_started = 1'b0;
  bit  eng_rejoin = 1'b0;
  logic [31:0] join_write_frame;
  always @(posedge `TB_DSP_CLK) if (!`TB_DSP_RST) stream_ever_started <= 1'b1;
  always @(posedge `TB_ENG_RESET) if (stream_ever_started || `TB_STREAM_RUNNING) eng_rejoin <= 1'b1;

  always @(posedge `TB_ENG_CLK) if (eng_rejoin && !`TB_ENG_RESET && `TB_STREAM_RUNNING) begin
    join_write_frame = `TB_READER_JOIN + 32'((longint'(`TB_CH_FRAME) - longint'(`TB_READER_JOIN) + 2048) / 4096 * 4096);
    event_line($sformatf("ENG_RESET %0d %0d %0d", ps(now()), join_write_frame, `TB_READER_JOIN));
    eng_rejoin <= 1'b0;
  end

  // Scheduler decisions that hang on engine timing, which the model takes
  // from the log: a block dropped as too old, a gap block of an earlier start
  // dropped or lost when the count restarted from frame 0, and a descriptor
  // sent with the late flag or without its context. The frame and start number are those of the
  // CFG_CHANNEL lines. A block of an earlier start is logged without its
  // frame, because the count it was numbered in has gone.
  logic [31:0] dispatch_frame, dispatch_start;
  logic [4:0]  dispatch_chan;
  logic [31:0] entry_frame [32];
  logic [31:0] entry_start [32];
  logic [4:0]  entry_chan [32];

  always @(posedge `TB_ENG_CLK) begin
    automatic logic [31:0] start_number = `TB_SCHED.restarts -
                                          32'(2'(`TB_SCHED.stream_epoch - `TB_SCHED.state_b.epoch));
    automatic logic earlier = `TB_SCHED.state_b.epoch != `TB_SCHED.stream_epoch;

    if (`TB_SCHED.do_issue && `TB_SCHED.entry_late[`TB_SCHED.issue_entry])
      event_line($sformatf("BLOCK_LATE %0d %0d %0d %0d", ps(now()), entry_frame[`TB_SCHED.issue_entry],
                           entry_chan[`TB_SCHED.issue_entry], entry_start[`TB_SCHED.issue_entry]));
    if (`TB_SCHED.do_issue && !`TB_SCHED.issue_load)
      event_line($sformatf("BLOCK_FRESH %0d %0d %0d %0d", ps(now()), entry_frame[`TB_SCHED.issue_entry],
                           entry_chan[`TB_SCHED.issue_entry], entry_start[`TB_SCHED.issue_entry]));
    if (`TB_SCHED.flag_dispatch) begin
      entry_frame[`TB_SCHED.flag_entry] = dispatch_frame;
      entry_start[`TB_SCHED.flag_entry] = dispatch_start;
      entry_chan[`TB_SCHED.flag_entry]  = dispatch_chan;
    end
    if (`TB_SCHED.do_dispatch) begin
      dispatch_frame = `TB_SCHED.start_long_b;
      dispatch_start = start_number;
      dispatch_chan  = `TB_SCHED.chan_b;
    end

    if (`TB_SCHED.do_drop && !earlier)
      event_line($sformatf("BLOCK_DROP %0d %0d %0d %0d", ps(now()), `TB_SCHED.start_long_b, `TB_SCHED.chan_b,
                           start_number));
    if ((`TB_SCHED.do_drop && earlier) || (`TB_SCHED.do_reinit && `TB_SCHED.lost_b))
      event_line($sformatf("BLOCK_LOST %0d %0d %0d", ps(now()), `TB_SCHED.chan_b, start_number));
  end

  // Domain resets as they rise and fall, for the checker and the model
  always @(`TB_DSP_RESET)  event_line($sformatf("RESET dsp %0d %0d", ps(now()), `TB_DSP_RESET));
  always @(`TB_ENG_RESET)  event_line($sformatf("RESET eng %0d %0d", ps(now()), `TB_ENG_RESET));
  always @(`TB_C125_RESET) event_line($sformatf("RESET clk125 %0d %0d", ps(now()), `TB_C125_RESET));
  always @(`TB_RX_RESET)   event_line($sformatf("RESET rx %0d %0d", ps(now()), `TB_RX_RESET));
  always @(`TB_REG_RESET)  event_line($sformatf("RESET reg %0d %0d", ps(now()), `TB_REG_RESET));

  // Reset edges for the host frames that the PHY model sends relative to them
  always @(posedge `TB_DSP_RESET)  u_phy.reset_edge(0, 1, now());
  always @(negedge `TB_DSP_RESET)  u_phy.reset_edge(0, 0, now());
  always @(posedge `TB_ENG_RESET)  u_phy.reset_edge(1, 1, now());
  always @(negedge `TB_ENG_RESET)  u_phy.reset_edge(1, 0, now());
  always @(posedge `TB_C125_RESET) u_phy.reset_edge(2, 1, now());
  always @(negedge `TB_C125_RESET) u_phy.reset_edge(2, 0, now());
  always @(posedge `TB_RX_RESET)   u_phy.reset_edge(3, 1, now());
  always @(negedge `TB_RX_RESET)   u_phy.reset_edge(3, 0, now());
  always @(posedge `TB_REG_RESET)  u_phy.reset_edge(4, 1, now());
  always @(negedge `TB_REG_RESET)  u_phy.reset_edge(4, 0, now());

  // RTC against simulation time every 1024 ticks, so the checker can place
  // the time packets' stamps on the 1PPS edges without trusting the receiver
  always @(`TB_RTC) if (`TB_RTC[9:0] == 10'd0) event_line($sformatf("RTC %0d %0d", ps(now()), `TB_RTC));

  // SOQPSK-TG records whose first bit is flushed after the timing NCO wrapped
  // in the block's last sample, so that a case can show it reached that flush
  for (genvar e = 0; e < tlmrx_pkg::SOQPSK_ENGINES; e++) begin : g_flush_wrap
    always @(posedge `TB_ENG_CLK)
      if (!dut.g_soqpsk[e].u_engine.rst && dut.g_soqpsk[e].u_engine.emit_flush &&
          !dut.g_soqpsk[e].u_engine.flush_have_first && dut.g_soqpsk[e].u_engine.flush_wrap)
        event_line($sformatf("FLUSH_WRAP %0d %0d", ps(now()),
                             dut.g_soqpsk[e].u_engine.record_desc[{dut.g_soqpsk[e].u_engine.run_bank[
                               dut.g_soqpsk[e].u_engine.fslot], dut.g_soqpsk[e].u_engine.fslot}].chan));
  end
`endif

`ifdef __ICARUS__
  // Four-state check
  // Each control output is checked from the moment the reset copies of the
  // unit that drives it are released, and again after every later reset.
  // phy_rst_n starts from its configuration value, so it is checked from
  // time 0. Verilator has no unknown values, so the check runs in Icarus only.
`define TB_STRING(text) `"text`"
  localparam string FOUR_STATE_DUT = `TB_STRING(`TB_DUT);

  wire [11:0] control_outputs = {phy_rst_n, adc_spi_sclk, adc_spi_csn, adc_pdwn, phy_mdc, rgmii_txc,
                                 rgmii_tx_ctl, sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adsc_n};
  wire [3:0]  unit_in_reset;

  function automatic string control_name(int index);
    case (index)
      11:      return "phy_rst_n";
      10:      return "adc_spi_sclk";
      9:       return "adc_spi_csn";
      8:       return "adc_pdwn";
      7:       return "phy_mdc";
      6:       return "rgmii_txc";
      5:       return "rgmii_tx_ctl";
      4:       return "sram_clk";
      3:       return "sram_ce_n";
      2:       return "sram_we_n";
      1:       return "sram_oe_n";
      default: return "sram_adsc_n";
    endcase
  endfunction

  function automatic string group_name(int group);
    case (group)
      0:       return "config";
      1:       return "reg";
      2:       return "net";
      default: return "sram";
    endcase
  endfunction

  if (FOUR_STATE_DUT == "haverhill_top") begin : g_unit_resets
    assign unit_in_reset = {dut.c125_rst_ctrl !== 1'b0 || dut.sram_pin_hold !== 1'b0,
                            dut.c125_rst_net !== 1'b0 || dut.por_rst_125 !== 1'b0,
                            dut.reg_rst_core !== 1'b0 || dut.por_rst_core !== 1'b0,
                            1'b0};

    // Domain resets, to place the traffic after the last of them
    always @(dut.dsp_rst)     event_line($sformatf("FOUR_STATE_RESET dsp %0d %0d", ps(now()), dut.dsp_rst));
    always @(dut.eng_rst)     event_line($sformatf("FOUR_STATE_RESET eng %0d %0d", ps(now()), dut.eng_rst));
    always @(dut.clk125_rst)  event_line($sformatf("FOUR_STATE_RESET clk125 %0d %0d", ps(now()), dut.clk125_rst));
    always @(dut.rx_rst)      event_line($sformatf("FOUR_STATE_RESET rx %0d %0d", ps(now()), dut.rx_rst));
    always @(dut.reg_rst)     event_line($sformatf("FOUR_STATE_RESET reg %0d %0d", ps(now()), dut.reg_rst));
    always @(dut.por_rst_125) event_line($sformatf("FOUR_STATE_RESET por_125 %0d %0d", ps(now()), dut.por_rst_125));
    always @(dut.por_rst_reg) event_line($sformatf("FOUR_STATE_RESET por_reg %0d %0d", ps(now()), dut.por_rst_reg));

    // Self-test: +four_state_force_ns=<n> forces adc_pdwn unknown for 1 us,
    // n ns after dsp_rst falls
    longint force_ns;
    initial if ($value$plusargs("four_state_force_ns=%d", force_ns)) begin
      @(negedge dut.dsp_rst);
      #(real'(force_ns));
      force adc_pdwn = 1'bx;
      #1000;
      release adc_pdwn;
    end
  end else begin : g_no_unit_resets
    // The stand-in top has no resets
    assign unit_in_reset = '0;
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    always @(unit_in_reset[group])
      event_line($sformatf("FOUR_STATE %s %0d %0d", group_name(group), ps(now()), !unit_in_reset[group]));
  end

  // Groups: 0 configuration, 1 register block, 2 network, 3 SRAM controller
  for (genvar index = 0; index < 12; index++) begin : g_control
    localparam int GROUP = index == 11 ? 0 : index >= 7 ? 1 : index >= 5 ? 2 : 3;
    bit reported = 1'b0;
    always @(control_outputs[index] or unit_in_reset[GROUP]) begin
      if (control_outputs[index] !== 1'b0 && control_outputs[index] !== 1'b1) begin
        if (!unit_in_reset[GROUP] && !reported)
          model_error("TB", now(), $sformatf("unknown value on a control output (%s) after its reset",
                                             control_name(index)));
        reported = !unit_in_reset[GROUP];
      end else begin
        reported = 1'b0;
      end
    end
  end
`endif

`ifdef TB_DUMP
  // Value dump of a four-state run, from +dump_after_ns=<n> after dsp_rst
  // falls. run_case.sh writes tb_dump.svh for the scopes in TB_DUMP_SCOPES.
  string  dump_path;
  longint dump_after_ns;
  initial if ($value$plusargs("dump=%s", dump_path)) begin
    if (!$value$plusargs("dump_after_ns=%d", dump_after_ns)) dump_after_ns = 0;
    @(negedge dut.dsp_rst);
    #(real'(dump_after_ns));
    $dumpfile(dump_path);
`include "tb_dump.svh"
  end
`endif

  // Run length from the case
  longint run_ns;
  initial begin
    if (!$value$plusargs("run_ns=%d", run_ns)) $fatal(1, "tb_top: +run_ns=<time> missing");
    #(real'(run_ns));
    u_phy.close_capture();
    u_sram.report_traffic();
    close_events(now());
    $display("tb_top: run of %0d ns finished with %0d model errors", run_ns, error_count);
    $finish;
  end

endmodule
