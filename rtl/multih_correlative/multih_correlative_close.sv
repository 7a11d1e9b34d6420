// Symbol close of the correlative multi-h engine: loop errors, gains and acquisition schedule
//
// A close posted by the ring in clock 0 of its sample takes the results of
// the slot's last trellis step and forms the phase, timing and frequency
// steps that the ring needs in clocks 4 and 5, releases the oldest decision,
// and posts the slot's next step. It also keeps the per-slot close state of
// the acquisition (pending count, timing search and walk) and which trellis
// words are live. This module follows MultihCorrelativeDemodulator::event()
// and is kept apart so that the acquisition rules can be redone on their own.
module multih_correlative_close (
  input  logic        clk,
  input  logic        rst,

  // Close from the ring, clock 0
  input  logic        close,
  input  logic [1:0]  close_slot,
  input  logic        close_parity,
  input  logic        close_class,
  input  logic        close_locked,
  input  logic [13:0] close_lock_count,
  input  logic [8:0]  close_index,
  input  logic [31:0] close_timing,

  // Results of the slot's last step, clock 0
  input  logic [5:0]  unit_best,
  input  logic [3:0]  unit_survivor,
  input  logic [47:0] unit_held,
  input  logic [4:0]  unit_held_phase,
  input  logic [1:0]  unit_held_symbol,
  input  logic        unit_held_valid,

  // Answers to the ring
  output logic [31:0] timing_step,          // clock 4
  output logic [31:0] integral_step,        // clock 4
  output logic [31:0] phase_step,           // clock 5
  output logic [31:0] frequency_step,       // clock 5
  output logic        locked_next,          // clock 5
  output logic [13:0] lock_count_next,      // clock 5

  // Step for the trellis unit, clock 2
  output logic        request,
  output logic [1:0]  request_slot,
  output logic [1:0]  request_kind,
  output logic        request_parity,
  output logic        request_class,
  output logic        request_clear,

  // Released decision, clock 2
  output logic        release_valid,
  output logic [1:0]  release_slot,
  output logic [1:0]  release_code,
  output logic [31:0] release_timing,
  output logic [8:0]  release_index,

  // Loss of lock from the ring
  input  logic        loss,
  input  logic [1:0]  loss_slot,

  // Slot start
  input  logic        load,
  input  logic [1:0]  load_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] load_loop,            // frequency gain 24:20 is the ring's
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        load_locked,
  input  logic [3:0]  load_pending,
  input  logic [3:0]  load_walk,
  input  logic [3:0]  load_search_best,
  input  logic [23:0] load_residual,
  input  logic [17:0] load_residual_sum,
  input  logic [23:0] load_residual_least,

  // Slot state for the block end
  input  logic [1:0]  state_slot,
  output logic [3:0]  state_pending,
  output logic [3:0]  state_walk,
  output logic [3:0]  state_search_best,
  output logic [23:0] state_residual,
  output logic [17:0] state_residual_sum,
  output logic [23:0] state_residual_least,
  output logic        state_main_live,
  output logic        state_difference_live,
  output logic        state_lost
);

  localparam int DELAY = 11;
  localparam logic [31:0] SIXTH = 32'd715827883;

  // Per-slot close state
  logic [3:0]  pending [4];
  logic [3:0]  walk [4];
  logic [3:0]  search_best [4];
  logic [23:0] residual [4];
  logic signed [17:0] residual_sum [4];
  logic [23:0] residual_least [4];
  logic [19:0] gains [4];
  logic [4:0]  acquisition_gain [4];
  logic [1:0]  scale [4];
  logic        main_live [4];
  logic        difference_live [4];
  logic        lost [4];

  assign state_pending         = pending[state_slot];
  assign state_walk            = walk[state_slot];
  assign state_search_best     = search_best[state_slot];
  assign state_residual        = residual[state_slot];
  assign state_residual_sum    = residual_sum[state_slot];
  assign state_residual_least  = residual_least[state_slot];
  assign state_main_live       = main_live[state_slot];
  assign state_difference_live = difference_live[state_slot];
  assign state_lost            = lost[state_slot];

  function automatic logic [4:0] increment(input logic parity, input logic [1:0] code);
    return 5'((parity ? 5 : 4) * (2 * int'(code) - 3));
  endfunction

  function automatic logic [31:0] gain_term(input logic signed [31:0] error, input logic [5:0] code);
    return code == 6'd0 ? 32'd0 : 32'(error) << (code - 6'd1);
  endfunction

  // Schedule points in symbols, each a multiple of the scale
  typedef struct packed {
    logic [13:0] search_start, search_end, gear_down, lock_end, wide_end, medium_end;
    logic [13:0] window, settle;
  } plan_t;

  function automatic plan_t plan_of(input logic [1:0] scale_less_one);
    plan_t p;
    int s;
    s = int'(scale_less_one) + 1;
    p.search_start = 14'(512 * s);
    p.window       = 14'(64 * s);
    p.settle       = 14'(16 * s);
    p.search_end   = 14'(512 * s + 12 * 64 * s);
    p.gear_down    = 14'(512 * s + 12 * 64 * s + 128 * s);
    p.lock_end     = 14'(512 * s + 12 * 64 * s + 256 * s);
    p.wide_end     = 14'(512 * s + 12 * 64 * s + 256 * s + 768);
    p.medium_end   = 14'(512 * s + 12 * 64 * s + 256 * s + 1536);
    return p;
  endfunction

  // Clock 0: the close and the results it needs
  typedef struct packed {
    logic        valid;
    logic [1:0]  slot;
    logic        parity;
    logic        phase_class;
    logic        locked;
    logic [13:0] lock_count;
    logic [8:0]  index;
    logic [31:0] timing;
    logic [5:0]  best;
    logic [3:0]  survivor;
    logic [47:0] held;
    logic [4:0]  held_phase;
    logic [1:0]  held_symbol;
    logic        held_valid;
    logic [3:0]  pending;
    logic [3:0]  walk;
    logic        main_live;
    logic        difference_live;
  } taken_t;

  taken_t taken;

  always_ff @(posedge clk) begin
    logic live;
    live = close_locked ? main_live[close_slot] : difference_live[close_slot];
    taken.valid           <= close && !rst;
    taken.slot            <= close_slot;
    taken.parity          <= close_parity;
    taken.phase_class     <= close_class;
    taken.locked          <= close_locked;
    taken.lock_count      <= close_lock_count;
    taken.index           <= close_index;
    taken.timing          <= close_timing;
    // Words that no step has written since the trellis was cleared stand for zero
    taken.best            <= live ? unit_best : 6'd0;
    taken.survivor        <= live ? unit_survivor : 4'd0;
    taken.held            <= unit_held;
    taken.held_phase      <= unit_held_phase;
    taken.held_symbol     <= unit_held_symbol;
    taken.held_valid      <= unit_held_valid;
    taken.pending         <= pending[close_slot];
    taken.walk            <= walk[close_slot];
    taken.main_live       <= main_live[close_slot];
    taken.difference_live <= difference_live[close_slot];
  end

  // Clock 1: errors, schedule and release
  typedef struct packed {
    logic signed [11:0] phase_error;
    logic signed [11:0] quadrature;
    logic signed [2:0]  timing_factor;
    logic signed [11:0] frequency_error;
    logic [5:0]         phase_code;
    logic [5:0]         integral_code;
    logic [5:0]         frequency_code;
    logic [4:0]         timing_code;
    logic [4:0]         timing_integral_code;
    logic               tracking;
    logic               sixth;
    logic               locked_next;
    logic [13:0]        lock_count_next;
  } errors_t;

  errors_t errors;

  // Window place and hypothesis of the timing search
  function automatic logic [3:0] hypothesis_of(input logic [13:0] offset, input logic [1:0] scale_less_one);
    logic [7:0] units;
    units = 8'(offset >> 6);
    case (scale_less_one)
      2'd0:    return 4'(units);
      2'd1:    return 4'(units >> 1);
      2'd2:    return 4'(units / 8'd3);
      default: return 4'(units >> 2);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    plan_t       plan;
    logic        tracking, differential, searching;
    logic [1:0]  previous, older;
    logic [4:0]  best_phase, entry_phase;
    logic        confirmed;
    logic signed [11:0] quadrature;
    logic [13:0] count_next;
    logic [1:0]  wide;
    logic        geared;
    logic [4:0]  quarter;
    logic [19:0] gain;
    logic [4:0]  acquisition;
    logic [13:0] offset;
    logic [3:0]  hypothesis;
    logic [13:0] place;
    logic [3:0]  walk_now;
    logic [3:0]  best_now;
    logic [23:0] residual_now;
    logic signed [17:0] sum_now;
    logic        held;
    logic signed [11:0] imaginary;

    plan         = plan_of(scale[taken.slot]);
    gain         = gains[taken.slot];
    acquisition  = acquisition_gain[taken.slot];
    tracking     = taken.locked;
    differential = !taken.locked && taken.lock_count >= plan.search_start;
    searching    = differential && taken.lock_count < plan.search_end;

    previous    = taken.best[5:4];
    older       = taken.survivor[1:0];
    best_phase  = {taken.best[3:0], taken.phase_class};
    entry_phase = best_phase - increment(taken.parity, older);
    confirmed   = taken.held_valid && taken.pending > 4'd1 && entry_phase == taken.held_phase &&
                  older == taken.held_symbol;
    quadrature  = confirmed ? $signed(taken.held[12 * previous +: 12]) : 12'sd0;

    // The differential trellis's own loop errors need the held quadratures
    // of a differential step, which the trellis unit does not give yet, so
    // they are zero and every close counts as unconfirmed in the search
    held      = 1'b0;
    imaginary = 12'sd0;

    count_next = taken.lock_count == 14'd16383 ? taken.lock_count : taken.lock_count + 14'd1;
    wide       = !tracking ? 2'd0 : count_next < plan.wide_end ? 2'd2 : count_next < plan.medium_end ? 2'd1 : 2'd0;
    geared     = searching || count_next >= plan.gear_down;
    quarter    = acquisition > 5'd2 ? acquisition - 5'd2 : 5'd0;

    errors.tracking             <= tracking;
    errors.phase_error          <= tracking ? quadrature : 12'sd0;
    errors.quadrature           <= quadrature;
    errors.timing_factor        <= tracking && taken.lock_count >= plan.wide_end ? 3'(signed'({1'b0, older}) + signed'({1'b0, previous}) - 3'sd3)
                                                                                 : 3'sd0;
    errors.frequency_error      <= differential && (searching || taken.walk == 4'd0) ? imaginary : 12'sd0;
    errors.phase_code           <= gain[4:0] == 5'd0 ? 6'd0 : 6'(gain[4:0]) + 6'(2 * wide);
    errors.integral_code        <= gain[9:5] == 5'd0 ? 6'd0 : 6'(gain[9:5]) + 6'(2 * wide);
    errors.frequency_code       <= 6'(geared ? quarter : acquisition);
    errors.timing_code          <= gain[14:10];
    errors.timing_integral_code <= gain[19:15];
    errors.locked_next          <= taken.locked || count_next == plan.lock_end;
    errors.lock_count_next      <= count_next;

    // Search residual, window end and walk
    offset       = taken.lock_count - plan.search_start;
    hypothesis   = hypothesis_of(offset, scale[taken.slot]);
    place        = offset - 14'(int'(hypothesis) * int'(plan.window));
    walk_now     = taken.walk;
    best_now     = search_best[taken.slot];
    residual_now = residual[taken.slot];
    sum_now      = residual_sum[taken.slot];
    if (taken.valid && searching && place >= plan.settle) begin
      logic [24:0] grown;
      logic signed [18:0] summed;
      grown  = 25'(residual_now) + (held ? 25'((imaginary * imaginary) >>> 4) : 25'd1024);
      residual_now = grown > 25'hFFFFFF ? 24'hFFFFFF : grown[23:0];
      summed = 19'(sum_now) + 19'(imaginary);
      sum_now = summed > 19'sd131071 ? 18'sd131071 : summed < -19'sd131072 ? -18'sd131072 : summed[17:0];
    end
    if (taken.valid && searching && place == plan.window - 14'd1) begin
      logic [35:0] square;
      logic [46:0] share;
      logic [10:0] mean_share;
      case (scale[taken.slot])
        2'd0:    mean_share = 11'd1365;
        2'd1:    mean_share = 11'd682;
        2'd2:    mean_share = 11'd455;
        default: mean_share = 11'd341;
      endcase
      square = 36'(sum_now * sum_now);
      share  = 47'(square) * 47'(mean_share);
      residual_now = 25'(residual_now) > 25'(share >> 20) ? residual_now - 24'(share >> 20) : 24'd0;
      if (hypothesis == 4'd0 || residual_now < residual_least[taken.slot]) begin
        residual_least[taken.slot] <= residual_now;
        best_now = hypothesis;
      end
      residual_now = 24'd0;
      sum_now      = 18'sd0;
      walk_now     = hypothesis == 4'(11) ? best_now + 4'd1 : 4'd1;
    end
    errors.sixth <= walk_now != 4'd0;

    if (taken.valid) begin
      pending[taken.slot]      <= taken.pending == 4'(DELAY) ? taken.pending : taken.pending + 4'd1;
      walk[taken.slot]         <= walk_now == 4'd0 ? 4'd0 : walk_now - 4'd1;
      search_best[taken.slot]  <= best_now;
      residual[taken.slot]     <= residual_now;
      residual_sum[taken.slot] <= sum_now;
      if (tracking) main_live[taken.slot] <= 1'b1;
      if (differential) difference_live[taken.slot] <= 1'b1;
      // A scaling-only step runs the main trellis from cleared metrics in
      // the slot's other region, so neither region's words stand any more
      if (!tracking && !differential) begin
        main_live[taken.slot]       <= 1'b0;
        difference_live[taken.slot] <= 1'b0;
      end
      // The hand-over starts the main trellis from equal metrics and clears the differential one
      if (!taken.locked && count_next == plan.lock_end) difference_live[taken.slot] <= 1'b0;
      lost[taken.slot] <= 1'b0;
    end

    // Step request and release
    request        <= taken.valid && !rst;
    request_slot   <= taken.slot;
    request_kind   <= tracking ? 2'd0 : differential ? 2'd1 : 2'd2;
    request_parity <= taken.parity;
    request_class  <= taken.phase_class;
    request_clear  <= tracking ? !taken.main_live : differential ? !taken.difference_live : 1'b1;

    release_valid  <= taken.valid && taken.pending == 4'(DELAY) && !rst;
    release_slot   <= taken.slot;
    release_code   <= tracking || differential ? taken.survivor[3:2] : 2'd0;
    release_timing <= taken.timing;
    release_index  <= taken.index;

    // A loss of lock clears the main trellis and the search; it comes in
    // clock 7, after the close of the same sample has written its state
    if (loss) begin
      main_live[loss_slot]    <= 1'b0;
      residual[loss_slot]     <= 24'd0;
      residual_sum[loss_slot] <= 18'sd0;
      walk[loss_slot]         <= 4'd0;
      lost[loss_slot]         <= 1'b1;
    end

    if (load) begin
      pending[load_slot]          <= load_pending;
      walk[load_slot]             <= load_walk;
      search_best[load_slot]      <= load_search_best;
      residual[load_slot]         <= load_residual;
      residual_sum[load_slot]     <= load_residual_sum;
      residual_least[load_slot]   <= load_residual_least;
      gains[load_slot]            <= load_loop[19:0];
      acquisition_gain[load_slot] <= load_loop[29:25];
      scale[load_slot]            <= load_loop[31:30];
      main_live[load_slot]        <= load_locked;
      difference_live[load_slot]  <= !load_locked;
      lost[load_slot]             <= 1'b0;
    end
  end

  // Clock 2: timing error and gain terms
  typedef struct packed {
    logic [31:0] timing;
    logic [31:0] integral;
    logic [31:0] phase;
    logic [31:0] frequency;
    logic        locked_next;
    logic [13:0] lock_count_next;
  } steps_t;

  steps_t steps, answer;


  always_ff @(posedge clk) begin
    logic signed [31:0] timing_error;
    timing_error = 32'(errors.timing_factor) * 32'(errors.quadrature);
    steps.timing          <= gain_term(timing_error, 6'(errors.timing_code)) + (errors.sixth ? SIXTH : 32'd0);
    steps.integral        <= errors.tracking ? gain_term(timing_error, 6'(errors.timing_integral_code)) : 32'd0;
    steps.phase           <= gain_term(32'(errors.phase_error), errors.phase_code);
    steps.frequency       <= gain_term(32'(errors.frequency_error), errors.frequency_code) +
                             gain_term(32'(errors.phase_error), errors.integral_code);
    steps.locked_next     <= errors.locked_next;
    steps.lock_count_next <= errors.lock_count_next;
    answer                <= steps;
  end

  // Clock 3 holds the steps for clock 4, and clock 4 copies the rest for clock 5
  always_ff @(posedge clk) begin
    phase_step      <= answer.phase;
    frequency_step  <= answer.frequency;
    locked_next     <= answer.locked_next;
    lock_count_next <= answer.lock_count_next;
  end

  assign timing_step   = answer.timing;
  assign integral_step = answer.integral;

endmodule
