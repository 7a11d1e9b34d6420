// Symbol close of the correlative multi-h engine: loop errors, gains and acquisition schedule
//
// A close posted by the ring in clock 0 of its sample posts the slot's next
// trellis step at once and takes the results of the slot's last step, which
// may still be ending in that clock, then forms the timing steps for clock 4
// and the phase, frequency and lock answers for clock 5 and releases the
// oldest decision in clock 2. The timing search and the decision quality only
// change slot state, so their products run over the following clocks. The
// carrier vote compares the step's pattern size in the clock before its
// result with a threshold divided out while the step runs and is written
// with the result, so the slot's next close, which may enter a clock before
// that result, reads the presence in its clock 2.
// A locked close whose slot's run of failed quality tests has reached
// 64 scale runs as the acquisition's first close instead.
// A differential close picks its loop error from the slot's last completed
// step, keeps it, and applies the error kept by the close before only if the
// new pick confirms it. Two multipliers serve the search and the quality
// test, each slot in its own two clocks of the ring turn (2 s + 5 and
// 2 s + 6), so they never meet.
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
  input  logic [19:0] close_power,
  input  logic [1:0]  close_noise,
  input  logic [13:0] next_lock_count,      // the next clock's close_lock_count without a load, odd clocks
  input  logic [1:0]  next_noise,           // the next clock's close_noise without a load, odd clocks
  input  logic [8:0]  close_index,
  input  logic [31:0] close_timing,
  input  logic        close_ending,         // the slot's last step ends in this clock

  // Results of the slot's last step, clock 0, or of the step ending then,
  // with its decided pattern's size
  input  logic [5:0]  unit_best,
  input  logic [3:0]  unit_survivor,
  input  logic [47:0] unit_held,
  input  logic [4:0]  unit_held_phase,
  input  logic [1:0]  unit_held_symbol,
  input  logic        unit_held_valid,
  input  logic        ending_valid,
  input  logic [1:0]  ending_slot,
  input  logic [5:0]  ending_best,
  input  logic [3:0]  ending_survivor,
  input  logic [47:0] ending_held,
  input  logic [4:0]  ending_held_phase,
  input  logic [1:0]  ending_held_symbol,
  input  logic        ending_held_valid,
  input  logic        ending_main,
  input  logic [24:0] ending_size,

  // A finished step
  input  logic        result_valid,
  input  logic [1:0]  result_slot,

  // The slot whose turn starts in the next clock (read in odd clocks), and
  // whether its restart at a close then hinges on its last close's vote, in
  // which case that close may not enter while the vote is owed
  input  logic [1:0]  next_slot,
  output logic        restart_undecided,

  // Envelope and spread of a close once the ring has settled them
  input  logic        quality_valid,
  input  logic [1:0]  quality_slot,
  input  logic [17:0] quality_envelope,
  input  logic [17:0] quality_spread,
  input  logic [18:0] quality_root,         // a clock after the spread

  // Answers to the ring
  output logic [31:0] timing_step,          // clock 4
  output logic [31:0] integral_step,        // clock 4
  output logic [31:0] phase_step,           // clock 5
  output logic [31:0] frequency_step,       // clock 5
  output logic        locked_next,          // clock 5
  output logic [13:0] lock_count_next,      // clock 5

  // Step for the trellis unit, clock 0
  output logic        request,
  output logic [1:0]  request_slot,
  output logic [1:0]  request_kind,
  output logic        request_parity,
  output logic        request_class,
  output logic        request_clear,
  output logic        request_fast,         // amplitude moves a quarter of the way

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
  input  logic [16:0] load_rate_high,       // rate >> 15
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
  input  logic [13:0] load_lock_count,
  input  logic [1:0]  load_noise,
  input  logic [29:0] load_flag_word,       // context word 126 without the noise class
  input  logic [15:0] load_deferred,        // context word 112, bits 33:18
  input  logic [15:0] load_slow_miss,       // context word 113, bits 33:18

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
  output logic        state_lost,
  output logic [29:0] state_flag_word,      // context word 126 without the noise class
  output logic [15:0] state_deferred,       // context word 112, bits 33:18
  output logic [15:0] state_slow_miss,      // context word 113, bits 33:18
  output logic        state_flag
);

  localparam int DELAY = 11;
  localparam logic [31:0] SIXTH = 32'd715827883;
  localparam logic [23:0] UNHELD_SQUARE = 24'd1024;   // 128^2 / 16
  localparam logic [23:0] CHECK_FAIL    = 24'd6144;   // six unconfirmed closes
  localparam logic [3:0]  REFINE_WALK   = 4'd10;      // two sixths back

  // Per-slot close state
  logic [3:0]  pending [4];
  logic [3:0]  walk [4];
  logic        main_live [4];
  logic        difference_live [4];
  logic        lost [4];
  logic [8:0]  presence [4];
  logic        present [4];
  logic [8:0]  miss [4];
  logic [15:0] slow_miss [4];
  logic        good [4];
  logic [9:0]  poor [4];
  logic        settled [4];       // the block began 19 symbols or more after the hand-over
  logic        restart;           // clock 0: a close now starts the acquisition again
  logic [1:0]  restart_scale [4];
  logic        at_limit [4];      // run of failed tests at its limit after the last vote
  logic [1:0]  due;               // the same for the turn's slot after the next vote against (0) or for (1) a carrier

  // Differential loop error of the slot's last differential close, read in
  // clock 0 of the next one and written in clock 1, laid out as in context
  // word 112
  typedef struct packed {
    logic               valid;
    logic signed [2:0]  slope;
    logic signed [11:0] quadrature;
  } deferred_t;

  deferred_t   deferred [4];

  assign state_pending         = pending[state_slot];
  assign state_walk            = walk[state_slot];
  assign state_main_live       = main_live[state_slot];
  assign state_difference_live = difference_live[state_slot];
  assign state_lost            = lost[state_slot];
  assign state_flag_word       = {poor[state_slot], good[state_slot], miss[state_slot], present[state_slot],
                                  presence[state_slot]};
  assign state_flag            = present[state_slot] && good[state_slot] && settled[state_slot];
  assign state_deferred        = deferred[state_slot];
  assign state_slow_miss       = slow_miss[state_slot];

  // Per-slot words in LUT RAM, one copy per read port. The residual and its
  // sum are written in odd clocks (clock 5 of a close), the least residual
  // and its window in odd clocks too (clock 9), so a slot's loaded words go
  // in a clock after its load, which is always even. A loss of lock marks
  // the residual and its sum as zero until the slot's next write.
  typedef struct packed {
    logic [19:0] gains;
    logic [4:0]  acquisition_gain;
    logic [1:0]  scale;
  } settings_t;

  typedef struct packed {
    logic [23:0]        residual;
    logic signed [17:0] sum;
  } residual_t;

  typedef struct packed {
    logic [3:0]  best;
    logic [23:0] least;
  } least_t;

  typedef struct packed {
    logic [3:0]  hypothesis;
    logic [7:0]  place;
  } position_t;

  settings_t   settings_memory [4];
  logic [16:0] rate_memory [4];          // rate >> 15
  residual_t   residual_memory [4];
  least_t      least_memory [4];
  position_t   position_memory [4];      // search position of the slot's next close
  logic        residual_zero [4];

  logic        loaded;
  logic [1:0]  loaded_slot;
  residual_t   loaded_residual;
  least_t      loaded_least;

  residual_t   residual_write_data;
  logic        residual_write;
  logic [1:0]  residual_write_slot;
  least_t      least_write_data;
  logic        least_write;
  logic [1:0]  least_write_slot;

  always_ff @(posedge clk) begin
    if (load) begin
      settings_memory[load_slot] <= '{gains: load_loop[19:0], acquisition_gain: load_loop[29:25], scale: load_loop[31:30]};
      rate_memory[load_slot]     <= load_rate_high;
    end
    if (residual_write) residual_memory[residual_write_slot] <= residual_write_data;
    if (least_write)    least_memory[least_write_slot]       <= least_write_data;
  end

  always_ff @(posedge clk) begin
    loaded          <= load && !rst;
    loaded_slot     <= load_slot;
    loaded_residual <= '{residual: load_residual, sum: load_residual_sum};
    loaded_least    <= '{best: load_search_best, least: load_residual_least};
  end

  residual_t state_residual_word;
  least_t    state_least_word;

  assign state_residual_word  = residual_zero[state_slot] ? '0 : residual_memory[state_slot];
  assign state_least_word     = least_memory[state_slot];
  assign state_residual       = state_residual_word.residual;
  assign state_residual_sum   = state_residual_word.sum;
  assign state_search_best    = state_least_word.best;
  assign state_residual_least = state_least_word.least;

  // (4 or 5) (2 code - 3) and the held quadrature of a symbol, as tables, so
  // no product is built
  function automatic logic [4:0] increment(input logic parity, input logic [1:0] code);
    case (code)
      2'd0:    return parity ? 5'd17 : 5'd20;
      2'd1:    return parity ? 5'd27 : 5'd28;
      2'd2:    return parity ? 5'd5 : 5'd4;
      default: return parity ? 5'd15 : 5'd12;
    endcase
  endfunction

  function automatic logic signed [11:0] held_part(input logic [47:0] held, input logic [1:0] symbol);
    case (symbol)
      2'd0:    return held[11:0];
      2'd1:    return held[23:12];
      2'd2:    return held[35:24];
      default: return held[47:36];
    endcase
  endfunction

  // Error times a factor of -3 to 3 as one sum x + y + carry, with -v as
  // ~v + 1, -2 v as ~(2 v) + 1 and -3 v as ~(4 v) + v + 1. A negation after
  // the sum put a second carry chain behind the first.
  function automatic logic signed [13:0] times_small(input logic signed [11:0] value, input logic signed [2:0] factor);
    logic [13:0] v, x, y;
    logic        carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    v     = 14'(value);
    x     = '0;
    y     = '0;
    carry = 1'b0;
    case (factor)
      3'sd1:   x = v;
      3'sd2:   x = v << 1;
      3'sd3:   begin x = v << 1; y = v; end
      -3'sd1:  begin x = ~v; carry = 1'b1; end
      -3'sd2:  begin x = ~(v << 1); carry = 1'b1; end
      -3'sd3:  begin x = ~(v << 2); y = v; carry = 1'b1; end
      default: ;
    endcase
    sum = {x, 1'b1} + {y, carry};
    return $signed(sum[14:1]);
  endfunction

`ifndef SYNTHESIS
  initial begin
    for (int value = -2048; value < 2048; value++) begin
      for (int factor = -4; factor < 4; factor++) begin
        assert (times_small(12'(value), 3'(factor)) == 14'(factor == -4 ? 0 : value * factor))
          else $error("%0d times %0d gives %0d", value, factor, times_small(12'(value), 3'(factor)));
      end
    end
  end
`endif

  // The error shifted left by code - 1, as a shift by the code with the low
  // bit dropped, which keeps the decrement off the shifter
  function automatic logic [31:0] gain_term(input logic signed [31:0] error, input logic [5:0] code);
    return code == 6'd0 ? 32'd0 : 32'((33'(unsigned'(error)) << code) >> 1);
  endfunction

`ifndef SYNTHESIS
  // A shift routes each bit alone, so one bit at a time covers every error
  initial begin
    for (int code = 0; code < 64; code++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        logic [31:0] error;
        error = 32'd1 << bit_index;
        assert (gain_term(error, 6'(code)) == (code == 0 ? 32'd0 : error << (code - 1)))
          else $error("gain term of bit %0d at code %0d differs", bit_index, code);
      end
    end
  end
`endif

  // Schedule points in symbols for a scale and noise class. A clean carrier
  // at scale 3 or 4 checks the landing from check_start to check_end, the
  // rest of the window after the search's last, and after a failed check
  // runs the refinement in lock counts from 0x3F00 up to refine_last, then
  // goes back to check_end + 1.
  typedef struct packed {
    logic [13:0] fast, search_start, search_end, gear_down, lock_end, settled_start, timing_start, wide_end, medium_end;
    logic [13:0] check_start, check_end, check_back;
    logic [7:0]  refine_last;    // low byte of the refinement's last lock count
    logic        refines;
    logic [7:0]  window, settle;
    logic [13:0] mean_share;     // 2^20 / (16 (window - settle))
  } plan_t;

  function automatic plan_t plan_entry(input int s, input int noise);
    plan_t p;
    int w, t, tail;
    w    = noise == 0 ? 12 : noise == 1 ? 48 : 32;
    t    = noise == 0 ? 4 : noise == 1 ? 16 : 11;
    tail = noise == 0 ? 0 : 48;
    p.fast         = 14'(32 * s);
    p.search_start = 14'(48 * s);
    p.window       = 8'(w * s);
    p.settle       = 8'(t * s);
    p.search_end   = 14'(48 * s + 12 * w * s);
    p.gear_down    = 14'(48 * s + 12 * w * s + 48 * s);
    p.lock_end     = 14'(48 * s + 12 * w * s + 48 * s + tail * s);
    p.settled_start = 14'(48 * s + 12 * w * s + 48 * s + tail * s + DELAY + 8);
    p.timing_start = 14'(48 * s + 12 * w * s + 48 * s + tail * s + 64);
    p.wide_end     = 14'(48 * s + 12 * w * s + 48 * s + tail * s + 768);
    p.medium_end   = 14'(48 * s + 12 * w * s + 48 * s + tail * s + 1536);
    p.check_start  = 14'(48 * s + 12 * w * s + 12);
    p.check_end    = 14'(48 * s + 13 * w * s);
    p.check_back   = 14'(48 * s + 13 * w * s + 1);
    p.refine_last  = 8'(3 * w * s - 1);
    p.refines      = noise == 0 && s >= 3;
    p.mean_share   = 14'((1 << 20) / (16 * (w - t) * s));
    return p;
  endfunction

  // A table of constants, so no product of the scale is built
  function automatic plan_t plan_of(input logic [1:0] scale_less_one, input logic [1:0] noise);
    plan_t p;
    p = '0;
    for (int code = 0; code < 4; code++)
      for (int n = 0; n < 3; n++)
        if (scale_less_one == 2'(code) && noise == 2'(n)) p = plan_entry(code + 1, n);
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
    logic [19:0] power;
    logic [1:0]  noise;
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
    deferred_t   deferred;
    logic        past_search;
  } taken_t;

  taken_t taken;

  // Lock count against the plan, compared in the odd clock before the close
  // from what the ring's stage 0 takes then, because the plan's choice and
  // the compare ran in series with the step request. A load in that clock
  // gives stage 0 the loaded count instead. The loaded words hold from the
  // loader's reads to the load, so their compares are kept in registers and
  // the load only chooses.
  logic past_search, quick;
  logic load_past_search, load_quick;

  always_ff @(posedge clk) begin
    load_past_search <= load_lock_count >= plan_of(load_loop[31:30], load_noise).search_start;
    load_quick       <= load_lock_count < plan_of(load_loop[31:30], load_noise).fast;
    if (load && load_slot == next_slot) begin
      past_search <= load_past_search;
      quick       <= load_quick;
    end else begin
      past_search <= next_lock_count >= plan_of(settings_memory[next_slot].scale, next_noise).search_start;
      quick       <= next_lock_count < plan_of(settings_memory[next_slot].scale, next_noise).fast;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && load) assert (load_past_search == (load_lock_count >= plan_of(load_loop[31:30], load_noise).search_start) &&
                              load_quick == (load_lock_count < plan_of(load_loop[31:30], load_noise).fast))
      else $error("slot %0d loaded plan compares %b%b formed ahead differ", load_slot, load_past_search, load_quick);
  end
`endif

  // Clock 0: the step goes to the unit, its kind from the ring's lock count.
  // A restarting close runs as the close before the timing search, with the
  // frequency word kept. It needs a lock, so the differential test and the
  // count's compares stay off the restart's path.
  always_comb begin
    logic tracking, differential;
    tracking     = close_locked && !restart;
    differential = !close_locked && past_search;

    request        = close && !rst;
    request_slot   = close_slot;
    request_kind   = tracking ? 2'd0 : differential ? 2'd1 : 2'd2;
    request_parity = close_parity;
    request_class  = close_class;
    request_clear  = tracking ? !main_live[close_slot] : differential ? !difference_live[close_slot] : 1'b1;
    request_fast   = !restart && quick;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && close) begin
      logic [1:0] scale;
      scale = settings_memory[close_slot].scale;
      assert (past_search == (close_lock_count >= plan_of(scale, close_noise).search_start) &&
              quick == (close_lock_count < plan_of(scale, close_noise).fast))
        else $error("slot %0d plan compares %b%b formed ahead differ", close_slot, past_search, quick);
    end
  end
`endif

  // A step ending in this clock gives its results here, a clock before the
  // unit's state shows them. The engine tells us so from a register, because
  // the test on the unit's ending outputs sat at the head of the step request.
  logic        ending_now;
  logic [5:0]  result_best;
  logic [3:0]  result_survivor;

  assign ending_now      = close_ending;
  assign result_best     = ending_now ? ending_best : unit_best;
  assign result_survivor = ending_now ? ending_survivor : unit_survivor;

  always_ff @(posedge clk) begin
    logic live;
    live = close_locked && !restart ? main_live[close_slot] : difference_live[close_slot];
    taken.valid           <= close && !rst;
    taken.slot            <= close_slot;
    taken.parity          <= close_parity;
    taken.phase_class     <= close_class;
    taken.locked          <= close_locked && !restart;
    taken.lock_count      <= restart ? plan_of(settings_memory[close_slot].scale, 2'd0).search_start - 14'd1 :
                             close_lock_count;
    // The vote takes the power 16 up, because its truncated 1/32 average sits
    // about 15.5 below the mean and noise alone would vote for a carrier
    taken.power           <= close_power + 20'd16;
    taken.noise           <= close_noise;
    taken.index           <= close_index;
    taken.timing          <= close_timing;
    // Words that no step has written since the trellis was cleared stand for zero
    taken.best            <= live ? result_best : 6'd0;
    taken.survivor        <= live ? result_survivor : 4'd0;
    taken.held            <= ending_now && ending_held_valid ? ending_held : unit_held;
    taken.held_phase      <= ending_now && ending_held_valid ? ending_held_phase : unit_held_phase;
    taken.held_symbol     <= ending_now && ending_main ? ending_held_symbol : unit_held_symbol;
    taken.held_valid      <= ending_now ? ending_held_valid : unit_held_valid;
    taken.pending         <= pending[close_slot];
    taken.walk            <= walk[close_slot];
    taken.main_live       <= main_live[close_slot];
    taken.deferred        <= deferred[close_slot];
    // A restart's count is one below the search start
    taken.past_search     <= past_search && !restart;
  end

  // Clock 1: plan, confirmation, search position and release
  typedef struct packed {
    logic               valid;
    logic [1:0]         slot;
    logic               tracking;
    logic               differential;
    logic [13:0]        count_next;
    logic [13:0]        offset;
    logic [3:0]         hypothesis;
    logic [7:0]         place;
    logic [7:0]         last_place;        // of the window the close is in
    logic               refining;          // in the refinement's lock counts
    logic               lead;              // its first window, which counts nothing
    logic               checking;
    logic               check_last;
    logic               jump;              // into the refinement after a failed check
    logic               back;              // out of it after its last window
    logic [13:0]        check_back;
    logic signed [11:0] quadrature;
    logic signed [2:0]  timing_factor;
    logic               confirmed;
    logic               verified;
    logic signed [11:0] imaginary;
    logic signed [2:0]  difference_factor;
    logic signed [11:0] timing_value;
    logic signed [2:0]  timing_multiplier;
    logic [3:0]         walk;
    logic               hand_over;
    logic [5:0]         phase_code, integral_code;
    logic [4:0]         acquisition;
    logic [4:0]         timing_code, timing_integral_code;
    logic [13:0]        lock_count;
    logic               searching;         // lock count before the search end or in the refinement
    logic               timing_due;        // timing start reached, or the clean carrier's early start
    logic               timing_differential;
    logic               locked;
    logic [1:0]         noise;
  } first_t;

  first_t first;
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t  plan;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    plan_t       p;
    settings_t   setting;
    logic        tracking, differential;
    logic [1:0]  previous, older;
    logic [4:0]  best_phase, entry_phase;
    logic        confirmed;
    logic [3:0]  origin;
    logic [1:0]  oldest;
    logic        held;
    logic        verified;
    logic [13:0] count_next;
    logic        refining;
    position_t   position;

    setting      = settings_memory[taken.slot];
    p            = plan_of(setting.scale, taken.noise);
    tracking     = taken.locked;
    differential = !taken.locked && taken.past_search;
    count_next   = taken.lock_count == 14'd16383 ? taken.lock_count : taken.lock_count + 14'd1;
    refining     = differential && taken.lock_count[13:8] == 6'h3F;
    position     = position_memory[taken.slot];

    // Main trellis: the branches held at the last close, once confirmed. The
    // first main close after the hand-over would read the held values of the
    // last differential step, which the class drops at the hand-over, so only
    // a live main trellis confirms.
    previous    = taken.best[5:4];
    older       = taken.survivor[1:0];
    best_phase  = {taken.best[3:0], taken.phase_class};
    entry_phase = best_phase - increment(taken.parity, older);
    confirmed   = taken.main_live && taken.held_valid && taken.pending > 4'd1 && entry_phase == taken.held_phase &&
                  older == taken.held_symbol;

    // Differential trellis: the pair of the last completed step's best state
    // and the quadratures the unit held for the pairs continuing its own
    // best state one step before
    origin = taken.best[3:0];
    oldest = taken.survivor[1:0];
    held   = taken.held_valid && origin[3:2] == taken.held_phase[1:0] && oldest == taken.held_phase[3:2];

    // The newest symbol of that best state has seen half its pulse and picks
    // a quadrature of the wrong sign beyond about 0.17 rad a symbol. So we
    // apply the error kept by the slot's last differential close only when
    // this pick confirms both symbols behind it, and keep this pick for the
    // next close.
    verified = held && taken.deferred.valid;
    if (taken.valid && differential && !rst)
      deferred[taken.slot] <= '{valid: held, slope: 3'(signed'({1'b0, origin[1:0]}) - signed'({1'b0, oldest})),
                                quadrature: held ? held_part(taken.held, origin[1:0]) : 12'sd0};
    if (load) deferred[load_slot] <= load_deferred;

`ifndef SYNTHESIS
    if (!rst && taken.valid) assert (taken.past_search == (taken.lock_count >= p.search_start))
      else $error("slot %0d search start compare taken ahead differs", taken.slot);
`endif

    plan                        <= p;
    // The plan's compares of clock 2 are made here, off the timing error's
    // path. A clean carrier's timing loop also starts once its lock passes
    // the quality test, whose verdict of the slot's last close was written in
    // clock 15 of that close.
    first.searching             <= differential && taken.lock_count < p.search_end || refining;
    first.timing_due            <= taken.lock_count >= p.timing_start ||
                                   (taken.noise == 2'd0 && taken.lock_count >= p.settled_start && good[taken.slot]);
    first.timing_differential   <= differential && !(taken.lock_count < p.search_end) && !refining && taken.walk == 4'd0;
    first.refining              <= refining;
    first.lead                  <= refining && position.hypothesis == 4'd6;
    first.last_place            <= refining ? p.window / 8'd2 - 8'd1 : p.window - 8'd1;
    // The check and the jump into the refinement follow the position, which
    // counts on past the search end: the check is window 12 from place 12,
    // and the jump comes at the first close of window 13
    first.checking              <= differential && p.refines && !refining && position.hypothesis == 4'd12 &&
                                   position.place >= 8'd12;
    first.check_last            <= differential && p.refines && !refining && position.hypothesis == 4'd12 &&
                                   position.place == p.window - 8'd1;
    first.jump                  <= differential && p.refines && !refining && position.hypothesis == 4'd13 &&
                                   position.place == 8'd0 && taken.walk != 4'd0;
    first.back                  <= refining && p.refines && taken.lock_count[7:0] == p.refine_last;
    first.check_back            <= p.check_back;
    first.valid                 <= taken.valid && !rst;
    first.slot                  <= taken.slot;
    first.tracking              <= tracking;
    first.differential          <= differential;
    first.count_next            <= count_next;
    first.offset                <= refining ? {6'd0, taken.lock_count[7:0]} : taken.lock_count - p.search_start;
    // The search starts over at its first close, which may repeat while the search waits
    first.hypothesis            <= taken.lock_count == p.search_start ? 4'd0 : position.hypothesis;
    first.place                 <= taken.lock_count == p.search_start ? 8'd0 : position.place;
    first.confirmed             <= confirmed;
    first.quadrature            <= confirmed ? held_part(taken.held, previous) : 12'sd0;
    first.timing_factor         <= 3'(signed'({1'b0, older}) + signed'({1'b0, previous}) - 3'sd3);
    first.verified              <= verified;
    first.imaginary             <= verified ? taken.deferred.quadrature : 12'sd0;
    first.difference_factor     <= taken.deferred.slope;
    // The timing product's operands, chosen here by the lock. A locked close
    // never takes the differential error and an unlocked one never steers,
    // so the lock picks what clock 2's choice would wherever the product is
    // used. An unconfirmed pick zeroes the factor rather than the value,
    // which keeps the confirmation's compare off the value's bits.
    first.timing_value          <= tracking ? held_part(taken.held, previous) : taken.deferred.quadrature;
    first.timing_multiplier     <= !(tracking ? confirmed : verified) ? 3'sd0 :
                                   tracking ? 3'(signed'({1'b0, older}) + signed'({1'b0, previous}) - 3'sd3) :
                                              taken.deferred.slope;
    first.walk                  <= taken.walk;
    first.hand_over             <= !taken.locked && count_next == p.lock_end;
    first.phase_code            <= setting.gains[4:0] == 5'd0 ? 6'd0 : 6'(setting.gains[4:0]);
    first.integral_code         <= setting.gains[9:5] == 5'd0 ? 6'd0 : 6'(setting.gains[9:5]);
    first.acquisition           <= setting.acquisition_gain;
    first.timing_code           <= setting.gains[14:10];
    first.timing_integral_code  <= setting.gains[19:15];
    first.lock_count            <= taken.lock_count;
    first.locked                <= taken.locked;
    first.noise                 <= taken.noise;

    release_valid  <= taken.valid && taken.pending == 4'(DELAY) && !rst;
    release_slot   <= taken.slot;
    release_code   <= tracking || differential ? taken.survivor[3:2] : 2'd0;
    release_timing <= taken.timing;
    release_index  <= taken.index;
  end

  // Clock 2: errors, codes and the search position
  typedef struct packed {
    logic               valid;
    logic [1:0]         slot;
    logic               tracking;
    logic               searching;
    logic [13:0]        place;
    logic [7:0]         settle;
    logic [13:0]        mean_share;
    logic               window_end;
    logic               last_window;
    logic               refining;
    logic               lead;
    logic               checking;
    logic               check_last;
    logic [3:0]         hypothesis;
    logic signed [11:0] imaginary;
    logic               verified;
    logic signed [11:0] phase_error;
    logic signed [20:0] timing_error;
    logic signed [11:0] frequency_error;
    logic [5:0]         phase_code;
    logic [5:0]         integral_code;
    logic [5:0]         frequency_code;
    logic [5:0]         timing_code;
    logic [5:0]         timing_integral_code;
    logic               sixth;
    logic [3:0]         walk_next;
    logic               locked_next;
    logic [13:0]        lock_count_next;
  } errors_t;

  errors_t errors;

  always_ff @(posedge clk) begin
    logic               steer;
    logic               searching;
    logic [3:0]         hypothesis;
    logic               window_end;
    logic [1:0]         wide;
    logic [2:0]         timing_wide;
    logic [5:0]         timing_codes [3];
    logic [5:0]         timing_integral_codes [3];
    logic [4:0]         differential_code;
    logic signed [20:0] timing_error;
    logic               timing_differential;
    logic signed [13:0] timing_product;
    logic               clean_tail;

    // The hypothesis and the place in its window come from the slot's
    // position, which every differential close moves on by one
    searching  = first.searching;
    hypothesis = first.hypothesis;
    window_end = searching && !first.lead && first.place == first.last_place;

    wide = !first.tracking ? 2'd0 : first.count_next < plan.wide_end ? 2'd2 : first.count_next < plan.medium_end ? 2'd1 : 2'd0;
    // The refinement's counts lie past the gear-down point, so it takes half the search's gain
    differential_code = first.acquisition == 5'd0 ? 5'd0 : searching && !first.refining ? first.acquisition :
                        first.count_next < plan.gear_down ? first.acquisition + 5'd1 : first.acquisition - 5'd1;
    clean_tail = !first.tracking && first.noise == 2'd0 && first.timing_code != 5'd0;
    // A clean carrier's timing codes rise by 3 a stretch after the hand-over.
    // Both codes are summed for every stretch and then chosen, which keeps
    // the stretch compares off the adds.
    for (int w = 0; w < 3; w++) begin
      timing_wide = first.noise == 2'd0 ? 3'(3 * w) : 3'd0;
      timing_codes[w] = (first.timing_code == 5'd0 ? 6'd0 : 6'(first.timing_code) + 6'(timing_wide)) +
                        (clean_tail ? 6'd2 : 6'd0);
      // A very noisy carrier holds the timing integrator, whose error carries a
      // bias from wrong decisions there
      timing_integral_codes[w] = first.noise == 2'd2 || first.timing_integral_code == 5'd0 ? 6'd0 :
                                 6'(first.timing_integral_code) + 6'(timing_wide);
    end

    // The presence is read here because the vote of the slot's last close
    // may be written as late as clock 1
    steer = first.tracking && present[first.slot];

    // The timing error comes from the main trellis or from the differential
    // one, never both in one close, so one small product serves
    timing_differential = first.timing_differential;
    timing_product      = times_small(first.timing_value, first.timing_multiplier);
`ifndef SYNTHESIS
    if (!rst && first.valid && (timing_differential || steer && first.timing_due))
      assert (timing_product == times_small(timing_differential ? first.imaginary : first.quadrature,
                                            timing_differential ? first.difference_factor : first.timing_factor))
        else $error("slot %0d timing product operands chosen ahead differ", first.slot);
`endif
    timing_error = '0;
    if (steer && first.timing_due) timing_error = 21'(timing_product);
    if (timing_differential) timing_error = 21'($signed({timing_product, 6'd0}));

    errors.valid                <= first.valid && !rst;
    errors.slot                 <= first.slot;
    errors.tracking             <= first.tracking;
    errors.searching            <= searching;
    errors.refining             <= first.refining;
    errors.lead                 <= first.lead;
    errors.checking             <= first.checking;
    errors.check_last           <= first.check_last;
    errors.place                <= 14'(first.place);
    errors.settle               <= plan.settle;
    errors.mean_share           <= plan.mean_share;
    errors.window_end           <= window_end;
    errors.last_window          <= hypothesis == 4'd11;
    errors.hypothesis           <= hypothesis;
    // The check counts unconfirmed closes alone, so its quadrature is zero
    errors.imaginary            <= first.checking ? 12'sd0 : first.imaginary;
    errors.verified             <= first.verified;
    errors.phase_error          <= steer ? first.quadrature : 12'sd0;
    errors.timing_error         <= timing_error;
    errors.frequency_error      <= first.differential && (searching || first.walk == 4'd0) ? first.imaginary : 12'sd0;
    errors.phase_code           <= first.phase_code == 6'd0 ? 6'd0 : first.phase_code + 6'(2 * wide);
    errors.integral_code        <= first.integral_code == 6'd0 ? 6'd0 : first.integral_code + 6'(2 * wide);
    errors.frequency_code       <= 6'(differential_code);
    errors.timing_code          <= wide == 2'd2 ? timing_codes[2] : wide == 2'd1 ? timing_codes[1] : timing_codes[0];
    errors.timing_integral_code <= wide == 2'd2 ? timing_integral_codes[2] :
                                   wide == 2'd1 ? timing_integral_codes[1] : timing_integral_codes[0];
    // A window end always leaves a walk of at least one, which steps the timing now
    errors.sixth                <= window_end || first.walk != 4'd0;
    errors.walk_next            <= window_end ? 4'd0 : first.walk == 4'd0 ? 4'd0 : first.walk - 4'd1;
    errors.locked_next          <= first.locked || first.hand_over;
    errors.lock_count_next      <= first.jump ? 14'h3F00 : first.back ? first.check_back : first.count_next;
  end

  // Clocks 3 and 4: gain terms on two shifters, the timing steps in clock 3
  // (read from here in clock 4) and the phase and frequency steps in clock 4.
  // A close without the carrier flag or outside the main trellis leaves one
  // of the two frequency terms at zero, so one shifter takes the other.
  typedef struct packed {
    logic               valid;
    logic               tracking;
    logic signed [11:0] phase_error;
    logic signed [11:0] frequency_error;
    logic [5:0]         phase_code;
    logic [5:0]         integral_code;
    logic [5:0]         frequency_code;
    logic               locked_next;
    logic [13:0]        lock_count_next;
  } later_t;

  later_t      later;
  logic [31:0] timing_term, integral_term;
  logic [31:0] first_error, second_error;
  logic [5:0]  first_code, second_code;

  always_comb begin
    if (later.valid) begin
      first_error  = 32'(later.phase_error);
      first_code   = later.phase_code;
      second_error = later.tracking ? 32'(later.phase_error) : 32'(later.frequency_error);
      second_code  = later.tracking ? later.integral_code : later.frequency_code;
    end else begin
      first_error  = 32'(errors.timing_error);
      first_code   = errors.timing_code;
      second_error = errors.tracking ? 32'(errors.timing_error) : 32'd0;
      second_code  = errors.timing_integral_code;
    end
    timing_term   = gain_term(first_error, first_code);
    integral_term = gain_term(second_error, second_code);
  end

  always_ff @(posedge clk) begin
    later.valid           <= errors.valid;
    later.tracking        <= errors.tracking;
    later.phase_error     <= errors.phase_error;
    later.frequency_error <= errors.frequency_error;
    later.phase_code      <= errors.phase_code;
    later.integral_code   <= errors.integral_code;
    later.frequency_code  <= errors.frequency_code;
    later.locked_next     <= errors.locked_next;
    later.lock_count_next <= errors.lock_count_next;

    if (!later.valid) begin
      timing_step   <= timing_term + (errors.sixth ? SIXTH : 32'd0);
      integral_step <= integral_term;
    end
    phase_step      <= timing_term;
    frequency_step  <= integral_term;
    locked_next     <= later.locked_next;
    lock_count_next <= later.lock_count_next;
  end

  // Timing search. The residual and its sum grow in clock 4; at a window end
  // the sum's square times the mean share comes off over clocks 5 to 8 and
  // the least residual is kept in clock 9.
  typedef struct packed {
    logic               valid;
    logic [1:0]         slot;
    logic               accumulate;
    logic               window_end;
    logic               last_window;
    logic               refining;
    logic               check_last;
    logic [3:0]         hypothesis;
    logic [13:0]        mean_share;
  } search_t;

  search_t            search [6];
  logic [10:0]        square_index;
  logic [18:0]        square_read, square_entry;
  logic               square_held, square_edge;
  logic [23:0]        square;
  logic signed [11:0] search_imaginary;
  logic [23:0]        grown [4];
  logic signed [17:0] summed;
  logic [23:0]        share;
  logic [23:0]        reduced;
  logic [35:0]        product_x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        product_y;         // 18 by 14 bits
  /* verilator lint_on UNUSEDSIGNAL */

  // Squares of the quadrature's magnitude, a 2,048-word table in EBR; -2048 alone
  // has no entry
  typedef logic [18:0] square_table_t [2048];

  function automatic square_table_t square_table();
    square_table_t entries;
    for (int v = 0; v < 2048; v++) entries[v] = 19'((v * v) >> 4);
    return entries;
  endfunction

  localparam square_table_t SQUARES = square_table();

  // The table is read in clock 2 from the quadrature that the errors take
  // next, and its word is registered in fabric, because the EBR's own clock to
  // output (about 4.9 ns) left too little of clock 4 for the residual's add
  assign square_index = 11'(first.imaginary < 0 ? -first.imaginary : first.imaginary);
  assign square       = !square_held ? UNHELD_SQUARE : square_edge ? 24'd262144 : 24'(square_entry);

  always_ff @(posedge clk) begin
    square_read  <= SQUARES[square_index];
    square_entry <= errors.checking ? 19'd0 : square_read;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (square_entry == SQUARES[11'(search_imaginary < 0 ? -search_imaginary : search_imaginary)])
      else $error("squared quadrature read ahead differs from the table at %0d", search_imaginary);
  end
`endif

  always_ff @(posedge clk) begin
    logic [49:0] total;
    residual_t   searched;

    // Clock 3: position in the window and the squared quadrature
    search[0].valid       <= errors.valid && (errors.searching || errors.checking) && !rst;
    search[0].slot        <= errors.slot;
    search[0].accumulate  <= errors.refining ? !errors.lead : errors.checking || errors.place >= 14'(errors.settle);
    search[0].window_end  <= errors.window_end;
    search[0].last_window <= errors.last_window;
    search[0].refining    <= errors.refining;
    search[0].check_last  <= errors.check_last;
    search[0].hypothesis  <= errors.hypothesis;
    search[0].mean_share  <= errors.mean_share;
    search_imaginary      <= errors.imaginary;
    square_held           <= errors.verified;
    square_edge           <= errors.imaginary == -12'sd2048;
    for (int k = 1; k < 6; k++) search[k] <= search[k - 1];
    if (rst) for (int k = 1; k < 6; k++) search[k].valid <= 1'b0;

    // Clock 4: accumulate
    searched = residual_zero[search[0].slot] ? '0 : residual_memory[search[0].slot];
    if (search[0].accumulate) begin
      logic [24:0]        total_residual;
      logic signed [18:0] total_sum;
      total_residual = 25'(searched.residual) + 25'(square);
      grown[0]       <= total_residual > 25'hFFFFFF ? 24'hFFFFFF : total_residual[23:0];
      total_sum      = 19'(searched.sum) + 19'(search_imaginary);
      summed         <= total_sum > 19'sd131071 ? 18'sd131071 : total_sum < -19'sd131072 ? -18'sd131072 : total_sum[17:0];
    end else begin
      grown[0] <= searched.residual;
      summed   <= searched.sum;
    end
    for (int k = 1; k < 4; k++) grown[k] <= grown[k - 1];

    // Clocks 5 to 8: square of the sum and the mean share in two halves on
    // the shared multipliers, their sum, the residual less it
    total   = (50'(product_x[31:0]) << 18) + 50'(product_y[31:0]);
    share   <= 24'(total >> 20);
    reduced <= grown[3] > share ? grown[3] - share : 24'd0;
  end

  // Search words: clock 5 (residual and sum, cleared at a window end) and
  // clock 9 (least residual and its window), or a load a clock late
  always_comb begin
    least_t stored;
    residual_write      = search[1].valid || loaded;
    residual_write_slot = search[1].valid ? search[1].slot : loaded_slot;
    residual_write_data = !search[1].valid ? loaded_residual :
                          search[1].window_end || search[1].check_last ? '0 : '{residual: grown[0], sum: summed};

    stored           = least_memory[search[5].slot];
    least_write      = search[5].valid && search[5].window_end || loaded;
    least_write_slot = loaded ? loaded_slot : search[5].slot;
    least_write_data = stored;
    if (search[5].hypothesis == (search[5].refining ? 4'd7 : 4'd0) || reduced < stored.least)
      least_write_data = '{best: search[5].hypothesis, least: reduced};
    if (loaded) least_write_data = loaded_least;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (loss && loss_slot == 2'(k)) residual_zero[k] <= 1'b1;
      if (residual_write && residual_write_slot == 2'(k)) residual_zero[k] <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The search writes in odd clocks and a load in the even clock after it
  always_ff @(posedge clk) begin
    if (!rst && loaded) assert (!search[1].valid && !(search[5].valid && search[5].window_end))
      else $error("a load met a search write");
  end
`endif

  // Search position: a differential close writes its slot's next position
  // in clock 2, which is even. A load divides the loaded offset by the
  // window, a quotient bit a clock, and writes in the fourth clock after
  // the load, which is odd. The slot's first sample enters a turn later.
  logic        dividing;
  logic [1:0]  divide_step;
  logic [1:0]  divide_slot;
  logic [13:0] divide_rest;
  logic [7:0]  divide_window;
  logic        divide_refining;
  logic [3:0]  divide_quotient;
  logic [13:0] divide_rest_next;
  logic [3:0]  divide_quotient_next;
  logic        position_write;
  logic [1:0]  position_write_slot;
  position_t   position_write_data;

  always_comb begin
    logic [13:0] part;
    logic        upper;
    part                 = 14'(divide_window) << (2'd3 - divide_step);
    divide_rest_next     = divide_rest >= part ? divide_rest - part : divide_rest;
    divide_quotient_next = divide_quotient | (divide_rest >= part ? 4'b1000 >> divide_step : 4'd0);

    position_write      = first.valid && first.differential || dividing && divide_step == 2'd3;
    position_write_slot = first.valid && first.differential ? first.slot : divide_slot;
    // The jump starts the refinement's position, and the way back takes the
    // position of the check's end, one past window 13's first close
    if (first.valid && first.differential)
      position_write_data = first.jump                     ? '{hypothesis: 4'd6, place: 8'd0} :
                            first.back                     ? '{hypothesis: 4'd13, place: 8'd1} :
                            first.place == first.last_place ? '{hypothesis: first.hypothesis + 4'd1, place: 8'd0} :
                                                              '{hypothesis: first.hypothesis, place: first.place + 8'd1};
    else
      position_write_data = '{hypothesis: divide_quotient_next, place: divide_rest_next[7:0]};
    // A load in the refinement divides by the search's window, each of which
    // holds two of the refinement's, the first of them hypothesis 6
    upper = divide_rest_next[7:0] >= divide_window >> 1;
    if (!(first.valid && first.differential) && divide_refining)
      position_write_data = '{hypothesis: {1'b0, divide_quotient_next[1:0], upper} + 4'd6,
                              place: upper ? divide_rest_next[7:0] - (divide_window >> 1) : divide_rest_next[7:0]};
  end

  always_ff @(posedge clk) begin
    if (position_write) position_memory[position_write_slot] <= position_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
    end else if (load) begin
      dividing        <= 1'b1;
      divide_step     <= '0;
      divide_slot     <= load_slot;
      divide_refining <= !load_locked && load_lock_count[13:8] == 6'h3F;
      divide_rest     <= !load_locked && load_lock_count[13:8] == 6'h3F ? {6'd0, load_lock_count[7:0]} :
                         load_lock_count - plan_of(load_loop[31:30], load_noise).search_start;
      divide_window   <= plan_of(load_loop[31:30], load_noise).window;
      divide_quotient <= '0;
    end else if (dividing) begin
      divide_step     <= divide_step + 2'd1;
      divide_rest     <= divide_rest_next;
      divide_quotient <= divide_quotient_next;
      if (divide_step == 2'd3) dividing <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The verdict that clock 1 read for the early timing start
  logic good_taken;

  always_ff @(posedge clk) good_taken <= good[taken.slot];

  always_ff @(posedge clk) begin
    if (!rst && first.valid) assert (first.searching == (first.differential && (first.lock_count < plan.search_end ||
                                                                                  first.lock_count >= 14'h3F00)) &&
                                     first.refining == (first.differential && first.lock_count >= 14'h3F00) &&
                                     first.checking == (first.differential && plan.refines &&
                                                        first.lock_count >= plan.check_start &&
                                                        first.lock_count < plan.check_end) &&
                                     first.check_last == (first.checking && first.lock_count + 14'd1 == plan.check_end) &&
                                     first.jump == (first.differential && plan.refines && first.lock_count == plan.check_end &&
                                                    first.walk != 4'd0) &&
                                     first.timing_due == (first.lock_count >= plan.timing_start ||
                                                          (first.noise == 2'd0 && first.lock_count >= plan.settled_start &&
                                                           good_taken)) &&
                                     first.timing_differential == (first.differential && !first.searching && first.walk == 4'd0))
      else $error("slot %0d plan compares of clock 2 made in clock 1 differ", first.slot);
  end
`endif

`ifndef SYNTHESIS
  // The position against the window's multiples at every searching close,
  // and no close of a slot while its load is divided
  always_ff @(posedge clk) begin
    if (!rst && first.valid && first.searching) begin
      logic [3:0]  expected;
      logic [13:0] start, window;
      window   = first.refining ? 14'(plan.window / 8'd2) : 14'(plan.window);
      expected = '0;
      for (int k = 1; k < 12; k++) if (first.offset >= 14'(k) * window) expected = 4'(k);
      start = 14'(expected) * window;
      assert (first.hypothesis == expected + (first.refining ? 4'd6 : 4'd0) && 14'(first.place) == first.offset - start)
        else $error("slot %0d search position %0d:%0d, offset %0d in windows of %0d", first.slot, first.hypothesis,
                    first.place, first.offset, window);
    end
    if (!rst && dividing && first.valid) assert (!(position_write && first.differential && first.slot == divide_slot))
      else $error("slot %0d closes while its search position is divided", divide_slot);
    if (!rst && position_write && first.valid && first.differential && dividing && divide_step == 2'd3)
      assert (0) else $error("a close and a load write the search position in one clock");
  end
`endif

  // Per-slot state writes
  always_ff @(posedge clk) begin
    // Clock 2: live regions of the trellis words
    if (first.valid) begin
      if (first.tracking) main_live[first.slot] <= 1'b1;
      if (first.differential) difference_live[first.slot] <= 1'b1;
      // A scaling-only step runs the main trellis from cleared metrics in
      // the slot's other region, so neither region's words stand any more
      if (!first.tracking && !first.differential) begin
        main_live[first.slot]       <= 1'b0;
        difference_live[first.slot] <= 1'b0;
      end
      // The hand-over starts the main trellis from equal metrics and clears the differential one
      if (first.hand_over) difference_live[first.slot] <= 1'b0;
    end

    // Clock 3: pending count and walk
    if (errors.valid) begin
      pending[errors.slot] <= pending[errors.slot] == 4'(DELAY) ? pending[errors.slot] : pending[errors.slot] + 4'd1;
      walk[errors.slot]    <= errors.walk_next;
      lost[errors.slot]    <= 1'b0;
    end

    // Clock 5: the walk to the refinement's first timing after a failed check
    if (search[1].valid && search[1].check_last && grown[0] >= CHECK_FAIL) walk[search[1].slot] <= REFINE_WALK;

    // Clock 9: the walk to the least residual's window at the last window end
    if (search[5].valid && search[5].window_end && search[5].last_window) walk[search[5].slot] <= least_write_data.best;

    // A loss of lock clears the main trellis and the search; it comes in
    // clock 7, after the close of the same sample has written its state
    if (loss) begin
      main_live[loss_slot]    <= 1'b0;
      walk[loss_slot]         <= 4'd0;
      lost[loss_slot]         <= 1'b1;
    end

    if (load) begin
      pending[load_slot]          <= load_pending;
      walk[load_slot]             <= load_walk;
      main_live[load_slot]        <= load_locked;
      difference_live[load_slot]  <= !load_locked;
      lost[load_slot]             <= 1'b0;
    end
  end

  // Carrier presence and decision quality of the slot's last close. Its
  // quality test waits for the envelope and spread that the ring settles in
  // the next turn, and its presence vote for the step's pattern size, which
  // comes with the result, at the latest in clock 1 of the slot's next close.
  typedef struct packed {
    logic        tracking;
    logic        confirmed;
    logic        steer;
    logic        very_noisy;
    logic        hold;
  } verdict_t;

  verdict_t verdict [4];

  // Presence, its flag and the run of failed quality tests after a vote
  function automatic logic [8:0] presence_after(input logic [8:0] last, input logic vote_for);
    return 9'(11'(last) + 11'($signed(11'(vote_for ? 256 : 0) - 11'(last)) >>> 4));
  endfunction

  function automatic logic present_after(input logic last, input logic [8:0] level);
    return last ? level >= 9'd96 : level >= 9'd160;
  endfunction

  function automatic logic [9:0] run_after(input logic [9:0] last, input logic tracking, input logic hold,
                                           input logic now_present);
    return !tracking || !now_present || hold ? 10'd0 : last == 10'd1023 ? 10'd1023 : last + 10'd1;
  endfunction

  // The flag after a vote, compared on the presence before it. The level
  // after a vote never falls as the level before it rises, so each flag and
  // vote has a least presence that gives the flag, and the vote's add stays
  // off the flag and the restart test.
  function automatic logic present_next(input logic last, input logic [8:0] level, input logic vote_for);
    if (last) return vote_for ? at_least(level, 9'd86) : at_least(level, 9'd103);
    else      return vote_for ? at_least(level, 9'd154) : at_least(level, 9'd171);
  endfunction

  // Compare with a constant bit by bit, which maps to a few LUTs where a
  // compare operator would take a carry chain
  function automatic logic at_least(input logic [8:0] value, input logic [8:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 9; i++) result = value[i] != bound[i] ? value[i] : result;
    return result;
  endfunction

  // The kept count takes one off for a test passed instead of clearing it.
  // It stays within the restart limit in lock, so whether it reaches the
  // limit is the same as for the run above, which the restart compares.
  function automatic logic [9:0] count_after(input logic [9:0] last, input logic tracking, input logic hold,
                                             input logic now_present);
    return !tracking || !now_present ? 10'd0 : !hold ? (last == 10'd1023 ? 10'd1023 : last + 10'd1) :
           last == 10'd0 ? 10'd0 : last - 10'd1;
  endfunction

  // Share of unconfirmed closes, a 32nd of the way to 0 or 256
  function automatic logic [8:0] missed_share(input logic [8:0] last, input logic confirmed);
    logic signed [10:0] change;
    change = $signed(11'(confirmed ? 0 : 256) - 11'(last)) >>> 5;
    return 9'(11'(last) + change);
  endfunction

  // Slow share of unconfirmed closes, 8 fraction bits, a 512th of the way to
  // 0 or 0xFFFF while the loops steer
  function automatic logic [15:0] slow_share(input logic [15:0] last, input logic confirmed);
    logic signed [17:0] change;
    change = $signed(18'(confirmed ? 0 : 16'hFFFF) - 18'(last)) >>> 9;
    return 16'(18'(last) + change);
  endfunction

  // Quality: miss envelope <= (12 or 32) envelope + 768 max(0, spread - envelope / 32),
  // and slow miss <= 100 (108 to hold) for a very noisy carrier or one whose
  // spread reads very noisy now, which is the ring's spread times sqrt(scale)
  // against 80 / 256 of the envelope. We take 256 times three times the
  // excess off the product, which leaves its low byte alone, and compare what
  // is left with 4 times three times the envelope and with 32 times the
  // envelope, so no limit is summed.
  logic               quality_step [3];
  logic               quality_very_noisy [3];
  logic [24:0]        quality_bar;          // 80 envelope
  logic [1:0]         quality_held_slot [3];
  logic [17:0]        quality_mean;
  logic [8:0]         quality_miss;
  logic [19:0]        quality_excess;       // 3 max(0, spread - envelope / 32)
  logic [17:0]        quality_kept_mean;
  logic [19:0]        quality_triple_mean;
  logic signed [20:0] quality_over;         // miss envelope / 256 less the excess
  logic [7:0]         quality_low;

  always_ff @(posedge clk) begin
    logic signed [18:0] excess;
    excess               = 19'(quality_spread) - 19'(quality_envelope >> 5);
    quality_step[0]      <= quality_valid && verdict[quality_slot].tracking && !rst;
    quality_held_slot[0] <= quality_slot;
    quality_mean         <= quality_envelope;
    quality_miss         <= missed_share(miss[quality_slot], verdict[quality_slot].confirmed);
    quality_very_noisy[0] <= verdict[quality_slot].very_noisy;
    quality_bar           <= 25'({quality_envelope, 6'd0}) + 25'({quality_envelope, 4'd0});
    quality_very_noisy[1] <= quality_very_noisy[0] || {quality_root, 8'd0} > 27'(quality_bar);
    quality_very_noisy[2] <= quality_very_noisy[1];
    if (quality_valid) quality_excess <= excess > 0 ? 20'(excess) + 20'({excess, 1'b0}) : 20'd0;
    if (quality_step[0]) begin
      quality_kept_mean   <= quality_mean;
      quality_triple_mean <= 20'(quality_mean) + 20'({quality_mean, 1'b0});
    end
    quality_step[1]      <= quality_step[0] && !rst;
    quality_held_slot[1] <= quality_held_slot[0];
    if (quality_step[1]) begin
      quality_over <= 21'(product_x[26:8]) - 21'(quality_excess);
      quality_low  <= product_x[7:0];
    end
    quality_step[2]      <= quality_step[1] && !rst;
    quality_held_slot[2] <= quality_held_slot[1];
  end

  // Vote: 16 size r > power (786432 + 24 r) with r = rate >> 15. For whole
  // numbers and r > 0 that is size > threshold = (floor(786432 power / r) +
  // 24 power) / 16, rounded down, and with r = 0 no close votes. Each slot
  // divides its close's power from clock 1 on, two quotient bits a clock, and
  // holds the threshold from clock 23, long before the step's result (clock
  // 29 at the soonest). The vote is then a compare in the clock before the
  // result, on the unit's ending outputs, and is written in the result's
  // clock. A threshold above 25 bits never votes.
  //
  // The division starts from a cleared remainder and runs over all 22 bits
  // of 3 power, so the 11 quotient bits above 2^28 leave the top of the
  // quotient and are kept as one flag. A quotient of 2^29 or more always
  // puts the threshold above 25 bits, and r = 0 sets every quotient bit, so
  // the flag alone stands for both, and no compare with r is needed.
  logic [16:0] divide_by [4];
  logic [16:0] remainder [4];
  logic [21:0] dividend_left [4];        // bits of 3 power still to come, zeros after them
  logic [28:0] quotient [4];
  logic [21:0] triple [4];               // 3 power
  logic        overflow [4];             // a quotient bit of 2^29 or more
  logic [4:0]  double_steps [4];
  logic        dividing_power [4];
  logic        summing [4];
  logic [24:0] threshold [4];
  logic        never [4];

  // One quotient bit: the remainder with the next dividend bit, less r where it
  // goes. The borrow of one subtraction makes the compare, so each bit takes
  // one carry chain.
  function automatic logic [17:0] divide_bit(input logic [16:0] rest, input logic bit_in, input logic [16:0] by);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] less;
    /* verilator lint_on UNUSEDSIGNAL */
    less = {1'b0, rest, bit_in} - {2'b00, by};
    return less[18] ? {rest[15:0], bit_in, 1'b0} : {less[16:0], 1'b1};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_threshold
    always_ff @(posedge clk) begin
      logic [17:0] high, low;
      logic [25:0] total;
      high  = divide_bit(remainder[k], dividend_left[k][21], divide_by[k]);
      low   = divide_bit(high[17:1], dividend_left[k][20], divide_by[k]);
      total = 26'((30'(quotient[k]) + (30'(triple[k]) << 3)) >> 4);

      if (rst) begin
        dividing_power[k] <= 1'b0;
        summing[k]        <= 1'b0;
      end else if (taken.valid && taken.slot == 2'(k)) begin
        logic [21:0] three;
        three             = 22'(taken.power) + (22'(taken.power) << 1);
        divide_by[k]      <= rate_memory[k];
        triple[k]         <= three;
        remainder[k]      <= '0;
        dividend_left[k]  <= three;
        quotient[k]       <= '0;
        overflow[k]       <= 1'b0;
        double_steps[k]   <= 5'd20;
        dividing_power[k] <= 1'b1;
        summing[k]        <= 1'b0;
      end else if (dividing_power[k]) begin
        remainder[k]      <= low[17:1];
        dividend_left[k]  <= dividend_left[k] << 2;
        quotient[k]       <= {quotient[k][26:0], high[0], low[0]};
        overflow[k]       <= overflow[k] || quotient[k][28:27] != 2'd0;
        double_steps[k]   <= double_steps[k] - 5'd1;
        if (double_steps[k] == 5'd1) begin
          dividing_power[k] <= 1'b0;
          summing[k]        <= 1'b1;
        end
      end else if (summing[k]) begin
        threshold[k] <= total[24:0];
        never[k]     <= overflow[k] || total[25];
        summing[k]   <= 1'b0;
      end
    end
  end

  logic       vote, vote_write;
  logic [1:0] vote_slot;

  always_ff @(posedge clk) begin
    if (ending_valid) vote <= !never[ending_slot] && ending_size > threshold[ending_slot];
  end

  assign vote_write = result_valid && !rst;
  assign vote_slot  = result_slot;

  // Restart once the count of failed quality tests reaches 64 scale. When
  // the slot's last step ends in clock 1 its vote is still owed in clock 0,
  // so the close takes the run from both outcomes of that vote, kept a clock
  // ahead, and the engine holds the close sample when they differ. That
  // keeps the vote's compare out of the step request. A close enters only at
  // its slot's turn, so the outcomes are formed for that slot alone, in the
  // odd clock before.
  function automatic logic [9:0] run_limit(input logic [1:0] scale);
    return 10'({3'(scale) + 3'd1, 6'd0});
  endfunction

  // The run after a vote at its limit, from the run before it
  function automatic logic limit_next(input logic [9:0] last, input logic tracking, input logic hold,
                                      input logic now_present, input logic [1:0] scale);
    return tracking && now_present && !hold && last >= 10'({scale, 6'd63});
  endfunction

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      due[v] <= limit_next(poor[next_slot], verdict[next_slot].tracking, verdict[next_slot].hold,
                           present_next(present[next_slot], presence[next_slot], v == 1), restart_scale[next_slot]);
    end
    if (load) restart_scale[load_slot] <= load_loop[31:30];
  end

  assign restart_undecided = due[0] != due[1];

  assign restart = close_locked && (ending_now ? due[0] : at_limit[close_slot]);

`ifndef SYNTHESIS
  // The order the class keeps: a slot's threshold is ready when its close's
  // result comes, and a close reads the presence in clock 2 only after the
  // vote of the slot's last close. owed counts a slot's closes without a vote.
  logic [1:0]  owed [4];
  logic        ready [4];
  logic [19:0] voted_power [4];

  // The class's compare, 16 size r > power (786432 + 24 r), in wide numbers
  function automatic logic product_vote(input logic [1:0] slot);
    longint unsigned r;
    r = 64'(divide_by[slot]);
    return 64'(ending_size) * r * 64'd16 > 64'(voted_power[slot]) * (64'd786432 + 64'd24 * r);
  endfunction

  always_ff @(posedge clk) begin
    if (taken.valid) voted_power[taken.slot] <= taken.power;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        owed[k]  <= '0;
        ready[k] <= 1'b0;
      end else begin
        owed[k] <= owed[k] + 2'(taken.valid && taken.slot == 2'(k)) - 2'(vote_write && vote_slot == 2'(k));
        if (taken.valid && taken.slot == 2'(k)) ready[k] <= 1'b0;
        if (summing[k]) ready[k] <= 1'b1;
      end
    end
    if (!rst && ending_valid) assert (ready[ending_slot])
      else $error("slot %0d votes before its threshold is ready", ending_slot);
    if (!rst && ending_valid && ready[ending_slot])
      assert ((!never[ending_slot] && ending_size > threshold[ending_slot]) == product_vote(ending_slot))
        else $error("slot %0d vote on size %0d differs from the product compare", ending_slot, ending_size);
    if (vote_write) assert (owed[vote_slot] != 2'd0) else $error("slot %0d votes with no close", vote_slot);
    if (!rst && first.valid) assert (owed[first.slot] == 2'd1)
      else $error("slot %0d reads its presence before the vote of its last close", first.slot);
  end

  // The restart of clock 0 reads the quality verdict of the slot's last
  // close, written in clock 15 of that close, and the slot's next close comes
  // 16 clocks after it at the soonest
  logic judged [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        judged[k] <= 1'b1;
      end else begin
        if (taken.valid && taken.slot == 2'(k)) judged[k] <= 1'b0;
        if (quality_valid && quality_slot == 2'(k) && !verdict[k].tracking) judged[k] <= 1'b1;
        if (quality_step[2] && quality_held_slot[2] == 2'(k)) judged[k] <= 1'b1;
        if (load && load_slot == 2'(k)) judged[k] <= 1'b1;
      end
    end
    if (!rst && close && close_locked) assert (judged[close_slot])
      else $error("slot %0d tests for a restart before the quality verdict of its last close", close_slot);
  end

  // The kept count within the restart limit in lock, on which the limit
  // test of the run relies
  always_ff @(posedge clk) begin
    if (!rst && vote_write && verdict[vote_slot].tracking)
      assert (poor[vote_slot] <= run_limit(restart_scale[vote_slot]))
        else $error("slot %0d count of failed tests %0d past its restart limit", vote_slot, poor[vote_slot]);
  end

  // Restarts with the last vote owed, counted by the bench
  logic restart_owed /* verilator public_flat_rd */;
  assign restart_owed = !rst && close && restart && ending_now;

  // The outcomes kept a clock ahead against those of the present state, at
  // every close that takes them
  always_ff @(posedge clk) begin
    if (!rst && close && close_locked && ending_now) begin
      logic [1:0] now;
      for (int v = 0; v < 2; v++) begin
        logic now_present;
        now_present = present_after(present[close_slot], presence_after(presence[close_slot], v == 1));
        now[v]      = run_after(poor[close_slot], verdict[close_slot].tracking, verdict[close_slot].hold, now_present) >=
                      run_limit(restart_scale[close_slot]);
      end
      assert (due == now && now[0] == now[1])
        else $error("slot %0d restart outcomes %b kept, %b now, with its vote owed", close_slot, due, now);
    end
  end

  // The flag and limit compares against the vote's add and the run's
  // increment, at every value
  initial begin
    for (int level = 0; level < 512; level++) begin
      for (int v = 0; v < 4; v++) begin
        assert (present_next(v[1], 9'(level), v[0]) == present_after(v[1], presence_after(9'(level), v[0])))
          else $error("presence %0d with flag %0d and vote %0d: compare and add differ", level, v[1], v[0]);
      end
    end
    for (int run = 0; run < 1024; run++) begin
      for (int v = 0; v < 32; v++) begin
        assert (limit_next(10'(run), v[0], v[1], v[2], v[4:3]) ==
                (run_after(10'(run), v[0], v[1], v[2]) >= run_limit(v[4:3])))
          else $error("run %0d with terms %b: limit compare and increment differ", run, v[4:0]);
      end
    end
  end
`endif

  // The slow miss share of the next even clock's quality slot is read in the
  // odd clock before. Only a load writes in an odd clock, and that goes to
  // the slot two turns away.
  logic [15:0] slow_miss_ahead;

  always_ff @(posedge clk) slow_miss_ahead <= slow_miss[quality_slot + 2'd1];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && quality_valid) assert (slow_miss_ahead == slow_miss[quality_slot])
      else $error("slot %0d slow miss read ahead differs", quality_slot);
  end
`endif

  // Shared multipliers: the square of the sum (2 s + 5), the mean share
  // (2 s + 6) and the missed envelope (2 s + 5 of the next turn)
  logic        use_sum, use_share, use_quality;
  logic [17:0] x_a, x_b, y_a, y_b;
  logic        x_signed;

  assign use_sum     = search[1].valid && search[1].window_end;
  assign use_share   = search[2].valid && search[2].window_end;
  assign use_quality = quality_step[0];

  always_comb begin
    x_signed = use_sum;
    x_a = '0;
    x_b = '0;
    y_a = '0;
    y_b = '0;
    if (use_sum) begin
      x_a = summed;
      x_b = summed;
    end else if (use_share) begin
      x_a = product_x[35:18];
      x_b = {4'd0, search[2].mean_share};
    end else if (use_quality) begin
      x_a = {9'd0, quality_miss};
      x_b = quality_mean;
    end
    if (use_share) begin
      y_a = product_x[17:0];
      y_b = {4'd0, search[2].mean_share};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert ($countones({use_sum, use_share, use_quality}) <= 1)
      else $error("two users of the close module's multipliers in one clock");
  end
`endif

  multih_correlative_ring_mult u_product_x (
    .clk(clk), .a(x_a), .b(x_b), .a_signed(x_signed), .b_signed(x_signed), .product(product_x)
  );

  multih_correlative_ring_mult u_product_y (
    .clk(clk), .a(y_a), .b(y_b), .a_signed(1'b0), .b_signed(1'b0), .product(product_y)
  );

  always_ff @(posedge clk) begin
    if (first.valid) begin
      verdict[first.slot].tracking   <= first.tracking;
      verdict[first.slot].confirmed  <= first.confirmed;
      verdict[first.slot].steer      <= first.tracking && present[first.slot];
      verdict[first.slot].very_noisy <= first.noise == 2'd2;
    end

    // Outside the main trellis the quality is reset at every close
    if (quality_valid && !verdict[quality_slot].tracking) begin
      miss[quality_slot]      <= 9'd32;
      slow_miss[quality_slot] <= 16'd116 << 8;
      good[quality_slot]      <= 1'b0;
    end
    if (quality_valid && verdict[quality_slot].tracking && verdict[quality_slot].steer && !rst)
      slow_miss[quality_slot] <= slow_share(slow_miss_ahead, verdict[quality_slot].confirmed);
    if (quality_step[0]) miss[quality_held_slot[0]] <= quality_miss;
    if (quality_step[2]) begin
      logic pass, hold, slow_pass, slow_hold;
      pass      = $signed({quality_over, quality_low}) <= $signed({7'd0, quality_triple_mean, 2'b00});
      hold      = $signed({quality_over, quality_low}) <= $signed({6'd0, quality_kept_mean, 5'd0});
      slow_pass = !quality_very_noisy[2] || slow_miss[quality_held_slot[2]] <= 16'd100 << 8;
      slow_hold = !quality_very_noisy[2] || slow_miss[quality_held_slot[2]] <= 16'd108 << 8;
      good[quality_held_slot[2]]         <= good[quality_held_slot[2]] ? hold && slow_hold : pass && slow_pass;
      verdict[quality_held_slot[2]].hold <= hold;
    end

    // The vote, then the count of failed quality tests while the carrier is
    // present. Both outcomes of the limit test are formed beside the vote,
    // which only chooses.
    if (vote_write) begin
      logic [8:0] level [2];
      logic       now_present [2];
      logic       limit [2];
      for (int v = 0; v < 2; v++) begin
        level[v]       = presence_after(presence[vote_slot], v == 1);
        now_present[v] = present_next(present[vote_slot], presence[vote_slot], v == 1);
        limit[v]       = limit_next(poor[vote_slot], verdict[vote_slot].tracking, verdict[vote_slot].hold, now_present[v],
                                    restart_scale[vote_slot]);
      end
      presence[vote_slot] <= level[vote];
      present[vote_slot]  <= now_present[vote];
      poor[vote_slot]     <= count_after(poor[vote_slot], verdict[vote_slot].tracking, verdict[vote_slot].hold,
                                         now_present[vote]);
      at_limit[vote_slot] <= limit[vote];
    end

    if (loss) begin
      good[loss_slot]     <= 1'b0;
      poor[loss_slot]     <= '0;
      at_limit[loss_slot] <= 1'b0;
    end
    if (load) begin
      presence[load_slot] <= load_flag_word[8:0];
      present[load_slot]  <= load_flag_word[9];
      miss[load_slot]     <= load_flag_word[18:10];
      slow_miss[load_slot] <= load_slow_miss;
      good[load_slot]     <= load_flag_word[19];
      poor[load_slot]     <= load_flag_word[29:20];
      at_limit[load_slot] <= load_flag_word[29:20] >= run_limit(load_loop[31:30]);
      settled[load_slot]  <= load_locked && load_lock_count >= plan_of(load_loop[31:30], load_noise).lock_end + 14'(DELAY + 8);
    end
  end

endmodule
