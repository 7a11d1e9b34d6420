// Multi-h engine loop state, trellis RAM row, context word layout and loop-word fields
package multih_context_pkg;

  localparam int CTX_USED = 53;
  localparam int DECISION_DELAY = 17;   // symbols from a step close to its release
  localparam int TRACEBACK = 16;        // steps traced back from a best state
  localparam int HISTORY = 17;          // decision words in the context
  localparam int STATES = 16;           // carrier phases (2 j + phase_class) pi / 16
  localparam int HUNT_WINDOW = 128;     // steps per index test
  localparam int STEP_SPACING = 3;      // samples between step closes
  localparam int ROW_LANES = 16;        // context words 18 to 25 and 43 to 50, one RAM lane each
  localparam int ROW_FIRST = 18;
  localparam int HISTORY_FIRST = 26;
  localparam int TEST_FIRST = 43;

  // Loop state of one slot, carried round the sample ring
  typedef struct packed {
    logic [31:0]      phase;
    logic [31:0]      frequency;
    logic [31:0]      timing;
    logic [31:0]      timing_integral;
    logic [7:0][23:0] acc;          // I, Q of codes 0 to 3 (a = -3, -1, +1, +3)
    logic [16:0]      prev_i;
    logic [16:0]      prev_q;
    logic [16:0]      prev2_i;
    logic [16:0]      prev2_q;
    logic [23:0]      amplitude;
    logic [3:0]       shift;        // normalization, kept while amplitude >> shift is in [200, 600]
    logic [19:0]      power;
    logic [23:0]      lock_level;
    logic             event_flag;
    logic             parity;
    logic             locked;
    logic [8:0]       presence;     // share of recent symbols voting for a carrier, 256 = all
    logic             present;
    logic [4:0]       pending;
    logic [6:0]       hunt;
    logic [1:0]       spacing;      // samples since the last step close, saturating
    logic [3:0]       used_best;    // best state taken at the last step close
    logic             used_class;
  } state_t;

  // Results of a slot's last trellis step
  typedef struct packed {
    logic [3:0]  best;
    logic        phase_class;
    logic        test_class;
    logic [17:0] best_metric;
    logic [17:0] test_best_metric;
  } result_t;

  // Trellis RAM row: main metrics in lanes 0 to 7, test metrics in 8 to 15
  typedef logic [ROW_LANES-1:0][35:0] row_t;

  typedef struct packed {
    logic [4:0] phase_proportional;
    logic [4:0] phase_integral;
    logic [4:0] timing_proportional;
    logic [4:0] timing_integral;
    logic [4:0] frequency;
  } gains_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic gains_t decode_loop(input logic [31:0] loop);
    gains_t g;
    g.phase_proportional  = loop[4:0];
    g.phase_integral      = loop[9:5];
    g.timing_proportional = loop[14:10];
    g.timing_integral     = loop[19:15];
    g.frequency           = loop[24:20];
    return g;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Position of the highest set bit, 0 for zero, halving the field at each
  // bit of the result so the depth is five selections, not a chain of 24
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] msb24(input logic [23:0] v);
    logic [4:0]  p;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    p[4]    = |v[23:16];
    half    = p[4] ? {8'd0, v[23:16]} : v[15:0];
    p[3]    = |half[15:8];
    quarter = p[3] ? half[15:8] : half[7:0];
    p[2]    = |quarter[7:4];
    eighth  = p[2] ? quarter[7:4] : quarter[3:0];
    p[1]    = |eighth[3:2];
    p[0]    = p[1] ? eighth[3] : eighth[1];
    return p;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Correlation normalization: amplitude >> shift lies in [256, 511], and a
  // 24-bit amplitude needs at most 15
  function automatic logic [3:0] amplitude_shift(input logic [23:0] amplitude);
    logic [4:0] m;
    m = msb24(amplitude);
    return (m > 5'd8) ? 4'(m - 5'd8) : 4'd0;
  endfunction

  function automatic state_t acquisition_state();
    state_t s;
    s = '0;
    s.amplitude  = 24'd4096;
    s.shift      = amplitude_shift(24'd4096);
    s.power      = 20'd1024;
    s.lock_level = 24'h01_0000;   // unlocked until the discriminator mean has settled
    s.spacing    = 2'(STEP_SPACING);
    return s;
  endfunction

  // Path metric k of a row (test trellis when test is set)
  function automatic logic [17:0] row_metric(input row_t row, input logic test, input int k);
    logic [35:0] w;
    w = row[(test ? 8 : 0) + k / 2];
    return (k % 2 != 0) ? w[35:18] : w[17:0];
  endfunction

  // Context lane of word n, 16 for none
  function automatic logic [4:0] row_lane(input logic [6:0] n);
    if (n >= 7'(ROW_FIRST) && n < 7'(ROW_FIRST + 8))   return 5'(n - 7'(ROW_FIRST));
    if (n >= 7'(TEST_FIRST) && n < 7'(TEST_FIRST + 8)) return 5'(n - 7'(TEST_FIRST) + 7'd8);
    return 5'd16;
  endfunction

  // Context word n (words CTX_USED and up are zero)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [35:0] pack_word(input state_t s, input result_t r, input row_t row, input logic [1:0] traced,
                                            input logic [33:0] history_word, input logic [6:0] n);
    logic [35:0] w;
    logic [4:0]  lane;
    w = '0;
    lane = row_lane(n);
    if (n >= 7'd4 && n < 7'd12) w[23:0] = s.acc[3'(n - 7'd4)];
    else if (lane != 5'd16)     w = row[4'(lane)];
    else if (n >= 7'(HISTORY_FIRST) && n < 7'(HISTORY_FIRST + HISTORY)) w[33:0] = history_word;
    else begin
      case (n)
        7'd0:  w[31:0] = s.phase;
        7'd1:  w[31:0] = s.frequency;
        7'd2:  w[31:0] = s.timing;
        7'd3:  w[31:0] = s.timing_integral;
        7'd12: w[33:0] = {s.prev_i, s.prev_q};
        7'd13: w[33:0] = {s.prev2_i, s.prev2_q};
        7'd14: w[27:0] = {s.shift, s.amplitude};
        7'd15: w[19:0] = s.power;
        7'd16: w[23:0] = s.lock_level;
        7'd17: w[28:0] = {s.presence, s.present, s.spacing, s.hunt, r.test_class, r.phase_class, s.pending, s.locked,
                          s.parity, s.event_flag};
        7'd51: w = {r.test_best_metric, r.best_metric};
        7'd52: w[10:0] = {s.used_class, s.used_best, traced, r.best};
        default: w = '0;
      endcase
    end
    return w;
  endfunction

  // Word n of a context into the loop state and the step results
  function automatic state_t unpack_state(input state_t s_in, input logic [6:0] n, input logic [35:0] w);
    state_t s;
    s = s_in;
    if (n >= 7'd4 && n < 7'd12) s.acc[3'(n - 7'd4)] = w[23:0];
    else begin
      case (n)
        7'd0:  s.phase           = w[31:0];
        7'd1:  s.frequency       = w[31:0];
        7'd2:  s.timing          = w[31:0];
        7'd3:  s.timing_integral = w[31:0];
        7'd12: {s.prev_i, s.prev_q}   = w[33:0];
        7'd13: {s.prev2_i, s.prev2_q} = w[33:0];
        7'd14: {s.shift, s.amplitude} = w[27:0];
        7'd15: s.power      = w[19:0];
        7'd16: s.lock_level = w[23:0];
        7'd17: begin
          {s.pending, s.locked, s.parity, s.event_flag} = w[7:0];
          {s.presence, s.present, s.spacing, s.hunt} = w[28:10];
        end
        7'd52: {s.used_class, s.used_best} = w[10:6];
        default: ;
      endcase
    end
    return s;
  endfunction

  function automatic result_t unpack_result(input result_t r_in, input logic [6:0] n, input logic [35:0] w);
    result_t r;
    r = r_in;
    case (n)
      7'd17: {r.test_class, r.phase_class} = w[9:8];
      7'd51: {r.test_best_metric, r.best_metric} = w;
      7'd52: r.best = w[3:0];
      default: ;
    endcase
    return r;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A gain term error << (code - 1), modulo 2^32, code 0 giving zero, is
  // formed as error times gain_factor(code) on a multiplier, moved up 16 bits
  // when gain_high(code) is set. That replaces a 32-bit shifter by a
  // multiplier and a two-way choice.
  function automatic logic [16:0] gain_factor(input logic [4:0] code);
    logic [3:0] k;
    k = 4'(code - 5'd1);
    return (code == 5'd0) ? 17'd0 : 17'(17'd1 << k);
  endfunction

  function automatic logic gain_high(input logic [4:0] code);
    return code >= 5'd17;
  endfunction

  function automatic logic [31:0] gain_place(input logic [31:0] product, input logic high);
    return high ? {product[15:0], 16'd0} : product;
  endfunction

  // Modulo comparison of 18-bit path metrics: a ahead of b when b - a is
  // negative, a single carry chain with no zero test
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic metric_greater(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] d;
    d = b - a;
    return d[17];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // round(64 cos(j pi / 16)) for j mod 32
  function automatic logic signed [7:0] direction(input logic [4:0] j);
    logic [6:0] quarter [9];
    quarter = '{7'd64, 7'd63, 7'd59, 7'd53, 7'd45, 7'd36, 7'd24, 7'd12, 7'd0};
    if (j <= 5'd8)       return  8'(quarter[4'(j)]);
    else if (j <= 5'd16) return -8'(quarter[4'(5'd16 - j)]);
    else if (j <= 5'd24) return -8'(quarter[4'(j - 5'd16)]);
    else                 return  8'(quarter[4'(6'd32 - 6'(j))]);
  endfunction

endpackage
