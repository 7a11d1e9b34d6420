// SOQPSK engine state, context word layout and loop-word fields
package soqpsk_context_pkg;

  localparam int CTX_USED = 24;
  localparam int DECISION_DELAY = 32;

  typedef struct packed {
    logic [31:0]       phase;
    logic [31:0]       frequency;
    logic [31:0]       timing;
    logic [31:0]       timing_integral;
    logic [5:0][23:0]  acc;              // I0 Q0 I1 Q1 I2 Q2
    logic [16:0]       prev_i;
    logic [16:0]       prev_q;
    logic [16:0]       prev2_i;
    logic [16:0]       prev2_q;
    logic [34:0]       discriminator;    // prev_q prev2_i - prev_i prev2_q
    logic [23:0]       amplitude;
    logic [3:0]        shift;            // normalization, with hysteresis
    logic [19:0]       power;
    logic [23:0]       lock_level;       // 256-bit mean, frequency loop hand-over
    logic [23:0]       lock_mean;        // 512-bit mean, record flag
    logic [12:0]       middle;
    logic              event_flag;
    logic              parity;
    logic              sign1;
    logic              sign2;
    logic              locked;
    logic              lock_flag;
    logic              decision1;        // differential decoder, b(k-1)
    logic              decision2;        // b(k-2)
    logic [5:0]        pending;
    logic [3:0][15:0]  metric;
    logic [3:0][31:0]  survivor;
  } state_t;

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

  // Position of the highest set bit, 0 for zero
  function automatic logic [4:0] msb24(input logic [23:0] v);
    logic [4:0] p;
    p = '0;
    for (int b = 0; b < 24; b++) if (v[b]) p = 5'(b);
    return p;
  endfunction

  // Rail normalization shift: amplitude >> shift lies in [256, 511]. The
  // amplitude has 24 bits, so the shift never exceeds 15.
  function automatic logic [3:0] amplitude_shift(input logic [23:0] amplitude);
    logic [4:0] m;
    m = msb24(amplitude);
    return (m > 5'd8) ? 4'(m - 5'd8) : 4'd0;
  endfunction

  function automatic state_t acquisition_state();
    state_t s;
    s = '0;
    s.amplitude = 24'd4096;
    s.shift     = amplitude_shift(24'd4096);
    s.power     = 20'd1024;
    return s;
  endfunction

  // Context word n of a state (words CTX_USED and up are zero)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [35:0] pack_word(input state_t s, input logic [5:0] n);
    logic [35:0] w;
    w = '0;
    case (n)
      6'd0:  w[31:0] = s.phase;
      6'd1:  w[31:0] = s.frequency;
      6'd2:  w[31:0] = s.timing;
      6'd3:  w[31:0] = s.timing_integral;
      6'd4:  w[23:0] = s.acc[0];
      6'd5:  w[23:0] = s.acc[1];
      6'd6:  w[23:0] = s.acc[2];
      6'd7:  w[23:0] = s.acc[3];
      6'd8:  w[23:0] = s.acc[4];
      6'd9:  w[23:0] = s.acc[5];
      6'd10: w[33:0] = {s.prev_i, s.prev_q};
      6'd11: w[27:0] = {s.shift, s.amplitude};
      6'd12: w[19:0] = s.power;
      6'd13: w[23:0] = s.lock_level;
      6'd14: w[26:0] = {s.lock_flag, s.decision2, s.decision1, s.middle, s.pending, s.locked, s.sign2, s.sign1, s.parity,
                        s.event_flag};
      6'd15: w[31:0] = {s.metric[1], s.metric[0]};
      6'd16: w[31:0] = {s.metric[3], s.metric[2]};
      6'd17: w[31:0] = s.survivor[0];
      6'd18: w[31:0] = s.survivor[1];
      6'd19: w[31:0] = s.survivor[2];
      6'd20: w[31:0] = s.survivor[3];
      6'd21: w[33:0] = {s.prev2_i, s.prev2_q};
      6'd22: w       = {s.discriminator[34], s.discriminator};
      6'd23: w[23:0] = s.lock_mean;
      default: w = '0;
    endcase
    return w;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The state with context word n replaced by w
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic state_t unpack_word(input state_t s_in, input logic [5:0] n, input logic [35:0] w);
    state_t s;
    s = s_in;
    case (n)
      6'd0:  s.phase           = w[31:0];
      6'd1:  s.frequency       = w[31:0];
      6'd2:  s.timing          = w[31:0];
      6'd3:  s.timing_integral = w[31:0];
      6'd4:  s.acc[0]          = w[23:0];
      6'd5:  s.acc[1]          = w[23:0];
      6'd6:  s.acc[2]          = w[23:0];
      6'd7:  s.acc[3]          = w[23:0];
      6'd8:  s.acc[4]          = w[23:0];
      6'd9:  s.acc[5]          = w[23:0];
      6'd10: {s.prev_i, s.prev_q} = w[33:0];
      6'd11: {s.shift, s.amplitude} = w[27:0];
      6'd12: s.power           = w[19:0];
      6'd13: s.lock_level      = w[23:0];
      6'd14: {s.lock_flag, s.decision2, s.decision1, s.middle, s.pending, s.locked, s.sign2, s.sign1, s.parity,
              s.event_flag} = w[26:0];
      6'd15: {s.metric[1], s.metric[0]} = w[31:0];
      6'd16: {s.metric[3], s.metric[2]} = w[31:0];
      6'd17: s.survivor[0]     = w[31:0];
      6'd18: s.survivor[1]     = w[31:0];
      6'd19: s.survivor[2]     = w[31:0];
      6'd20: s.survivor[3]     = w[31:0];
      6'd21: {s.prev2_i, s.prev2_q} = w[33:0];
      6'd22: s.discriminator   = w[34:0];
      6'd23: s.lock_mean       = w[23:0];
      default: ;
    endcase
    return s;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Fields that a gap or flush clears in the stored context
  function automatic state_t history_mask();
    state_t m;
    m = '0;
    m.metric        = '1;
    m.survivor      = '1;
    m.acc           = '1;
    m.prev_i        = '1;
    m.prev_q        = '1;
    m.prev2_i       = '1;
    m.prev2_q       = '1;
    m.discriminator = '1;
    m.middle        = '1;
    m.sign1         = 1'b1;
    m.sign2         = 1'b1;
    return m;
  endfunction

  // Modulo comparison of path metrics: a ahead of b
  function automatic logic metric_greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return !d[15] && (d != 16'd0);
  endfunction

endpackage
