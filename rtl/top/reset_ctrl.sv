// Power-on reset, PLL lock and the per-domain resets
//
// Everything here runs on the 25 MHz oscillator, which runs from configuration
// and is never stopped. Each domain reset is a level computed on the oscillator
// and brought into its domain by a synchronizer that asserts at once and
// releases on the domain's own clock.
// A reset written from a register is a self-timed pulse. The rx_clk, clk125 and
// reg_clk pulses and the PHY reset wait until the answer to the write has left
// or a timeout has run out, so a write can never cut off its own answer. The
// write's answer is told apart from older ones by counting answers handed to
// the network (regreq_done) against answer frames sent (reply_sent).
module reset_ctrl #(
  parameter int POR_CYCLES    = 256,
  parameter int LOCK_CYCLES   = 256,
  parameter int PULSE_CYCLES  = 64,
  parameter int REPLY_TIMEOUT = 25000,
  parameter int PHY_CYCLES    = 262144
) (
  input  logic       osc_clk,
  input  logic       pll_lock,

  input  logic       reg_clk,
  input  logic [5:0] reset_request,
  input  logic       adc_hold,
  input  logic       dsp_extend,
  input  logic       restart_hold,

  input  logic       clk125,
  input  logic       regreq_done,
  input  logic       reset_write_done,
  input  logic       reply_sent,

  input  logic       dsp_clk,
  input  logic       eng_clk,
  input  logic       rx_clk,

  output logic       dsp_rst,
  output logic       eng_rst,
  output logic       clk125_rst,
  output logic       rx_rst,
  output logic       reg_rst,
  output logic       por_rst_125,
  output logic       por_rst_reg,
  output logic       phy_rst_n,
  output logic       cfg_rst,

  // Hold levels for the reset copies in the units
  output logic [4:0] domain_hold,
  output logic       por_hold,

  output logic [4:0] domain_reset_reg,
  output logic       cfg_reset_reg,
  output logic       pll_locked_reg
);

  localparam int DSP = 0, ENG = 1, C125 = 2, RX = 3, REG = 4, PHY = 5;

  // Power-on count
  // The count starts from its configuration value, because no reset exists yet.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(POR_CYCLES+1)-1:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic por_osc;

  always_ff @(posedge osc_clk) begin
    if (por_count != POR_CYCLES[$bits(por_count)-1:0]) por_count <= por_count + 1'b1;
  end

  assign por_osc = (por_count != POR_CYCLES[$bits(por_count)-1:0]);

  // PLL lock qualification
  logic lock_osc;
  logic [$clog2(LOCK_CYCLES+1)-1:0] lock_count;
  logic lock_ok, system_ok;

  sync_bit u_lock_sync (.clk(osc_clk), .rst(por_osc), .d(pll_lock), .q(lock_osc));

  always_ff @(posedge osc_clk) begin
    if (por_osc || !lock_osc) lock_count <= '0;
    else if (!lock_ok)        lock_count <= lock_count + 1'b1;
  end

  assign lock_ok   = (lock_count == LOCK_CYCLES[$bits(lock_count)-1:0]);
  assign system_ok = !por_osc && lock_ok;

  // Requests into the oscillator domain
  logic [5:0] request_osc;
  logic       reply_osc;
  logic       hold_osc;

  for (genvar b = 0; b < 6; b++) begin : g_request
    sync_pulse u_request (
      .src_clk(reg_clk), .src_pulse(reset_request[b]),
      .dst_clk(osc_clk), .dst_pulse(request_osc[b])
    );
  end

  // The write's own answer has left once every answer handed over up to it
  // has been sent. Frames sent without a handed-over answer (repeats and
  // rejects) are not counted, so the count never runs ahead. Answers that
  // never leave (link down) are written off after 1 ms without a frame.
  logic [7:0]  handed_count, sent_count, answer_target;
  logic        answer_waiting, answer_left;
  logic [16:0] quiet_count;

  // Cleared from configuration for u_reply, which takes no reset
  initial answer_left = 1'b0;

  always_ff @(posedge clk125) begin
    if (por_rst_125) begin
      handed_count   <= '0;
      sent_count     <= '0;
      answer_target  <= '0;
      answer_waiting <= 1'b0;
      answer_left    <= 1'b0;
      quiet_count    <= '0;
    end else begin
      answer_left <= 1'b0;
      quiet_count <= (reply_sent || sent_count == handed_count) ? '0 : quiet_count + 1'b1;
      if (regreq_done) handed_count <= handed_count + 1'b1;
      if (reply_sent && sent_count != handed_count) sent_count <= sent_count + 1'b1;
      else if (quiet_count == 17'd125000)          sent_count <= handed_count;

      // answer_target is the sent count just before the write's own frame
      if (reset_write_done) begin
        answer_target  <= handed_count;
        answer_waiting <= 1'b1;
      end else if (answer_waiting && reply_sent && sent_count != handed_count &&
                   sent_count == answer_target) begin
        answer_waiting <= 1'b0;
        answer_left    <= 1'b1;
      end
    end
  end

  sync_pulse u_reply (
    .src_clk(clk125),  .src_pulse(answer_left),
    .dst_clk(osc_clk), .dst_pulse(reply_osc)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_hold_sync (.clk(osc_clk), .rst(por_osc), .d(adc_hold), .q(hold_osc));

  logic replay_osc;

  sync_bit u_replay_sync (.clk(osc_clk), .rst(por_osc), .d(dsp_extend), .q(replay_osc));

  logic restart_osc;

  sync_bit u_restart_sync (.clk(osc_clk), .rst(por_osc), .d(restart_hold), .q(restart_osc));

  // Deferred requests wait for the answer to leave
  // A lock loss drops them, the PHY request included. The loss resets the
  // clk125, rx_clk and reg_clk domains itself and loses the answer, and a
  // request left waiting would start its reset up to 1 ms later, after the
  // host may have set the receiver up again.
  logic [5:0]  armed;
  logic [$clog2(REPLY_TIMEOUT+1)-1:0] reply_wait;
  logic        release_deferred;

  assign release_deferred = (armed != '0) &&
                            (reply_osc || reply_wait == REPLY_TIMEOUT[$bits(reply_wait)-1:0]);

  always_ff @(posedge osc_clk) begin
    if (!system_ok) begin
      armed      <= '0;
      reply_wait <= '0;
    end else begin
      if (release_deferred) begin
        armed      <= '0;
        reply_wait <= '0;
      end else begin
        armed[C125] <= armed[C125] || request_osc[C125];
        armed[RX]   <= armed[RX]   || request_osc[RX];
        armed[REG]  <= armed[REG]  || request_osc[REG];
        armed[PHY]  <= armed[PHY]  || request_osc[PHY];
        if (armed != '0) reply_wait <= reply_wait + 1'b1;
      end
    end
  end

  // Self-timed pulses
  logic [4:0] start;
  logic [4:0] active;
  logic [$clog2(PULSE_CYCLES+1)-1:0] pulse_timer [5];

  assign start[DSP]  = request_osc[DSP];
  assign start[ENG]  = request_osc[ENG];
  assign start[C125] = release_deferred && armed[C125];
  assign start[RX]   = release_deferred && armed[RX];
  assign start[REG]  = release_deferred && armed[REG];

  for (genvar b = 0; b < 5; b++) begin : g_pulse
    always_ff @(posedge osc_clk) begin
      if (por_osc)                pulse_timer[b] <= '0;
      else if (start[b])          pulse_timer[b] <= PULSE_CYCLES[$bits(pulse_timer[b])-1:0];
      else if (pulse_timer[b] != '0) pulse_timer[b] <= pulse_timer[b] - 1'b1;
    end
    assign active[b] = (pulse_timer[b] != '0);
  end

  // PHY reset, held from configuration and on request
  // Both registers start from configuration values, so the pin is low from
  // the first moment instead of following a cleared timer for one clock.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(PHY_CYCLES+1)-1:0] phy_timer = PHY_CYCLES[$clog2(PHY_CYCLES+1)-1:0];
  logic                            phy_release = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) begin
    if (por_osc)                          phy_timer <= PHY_CYCLES[$bits(phy_timer)-1:0];
    else if (release_deferred && armed[PHY]) phy_timer <= PHY_CYCLES[$bits(phy_timer)-1:0];
    else if (phy_timer != '0)             phy_timer <= phy_timer - 1'b1;
  end

  always_ff @(posedge osc_clk) phy_release <= (phy_timer == '0);

  assign phy_rst_n = phy_release;

  // Reset levels
  // They come up asserted from configuration, so no PLL clock that runs before
  // the first oscillator edge can shift a reset out.
  // The settings replay and the scheduler's restart hold can only keep a
  // dsp_clk reset up, never raise one.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] hold_level = '1;
  logic       por_level  = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) begin
    hold_level[DSP]  <= !system_ok || active[DSP] || hold_osc ||
                        ((replay_osc || restart_osc) && hold_level[DSP]);
    hold_level[ENG]  <= !system_ok || active[ENG];
    hold_level[C125] <= !system_ok || active[C125];
    hold_level[RX]   <= !system_ok || active[RX];
    hold_level[REG]  <= !system_ok || active[REG];
    por_level        <= !system_ok;
  end

  // Domain synchronizers, asserted from configuration
  logic [4:0] domain_clock;
  logic [4:0] domain_rst;

  assign domain_clock = {reg_clk, rx_clk, clk125, eng_clk, dsp_clk};

  for (genvar b = 0; b < 5; b++) begin : g_domain
    reset_sync u_release (.clk(domain_clock[b]), .hold(hold_level[b]), .rst(domain_rst[b]));
  end

  reset_sync u_por_125 (.clk(clk125),  .hold(por_level), .rst(por_rst_125));
  reset_sync u_por_reg (.clk(reg_clk), .hold(por_level), .rst(por_rst_reg));
  reset_sync u_por_dsp (.clk(dsp_clk), .hold(por_level), .rst(cfg_rst));

  assign domain_hold = hold_level;
  assign por_hold    = por_level;

  assign dsp_rst    = domain_rst[DSP];
  assign eng_rst    = domain_rst[ENG];
  assign clk125_rst = domain_rst[C125];
  assign rx_rst     = domain_rst[RX];
  assign reg_rst    = domain_rst[REG];

  // Reset state as seen from the register bus
  // Each domain reset asserts as soon as it is requested, even without a
  // clock, so its synchronized copy covers the whole request.
  logic [4:0] domain_rst_reg;

  for (genvar b = 0; b < 5; b++) begin : g_status
    sync_bit #(.RESET_VALUE(1'b1)) u_state (.clk(reg_clk), .rst(por_rst_reg), .d(domain_rst[b]), .q(domain_rst_reg[b]));
  end

  assign domain_reset_reg = domain_rst_reg;

  sync_bit #(.RESET_VALUE(1'b1)) u_cfg_reg (.clk(reg_clk), .rst(por_rst_reg), .d(cfg_rst), .q(cfg_reset_reg));

  sync_bit u_lock_reg (.clk(reg_clk), .rst(por_rst_reg), .d(lock_ok), .q(pll_locked_reg));

endmodule
