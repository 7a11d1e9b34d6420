// ARTM multi-h CPM trellis engine with carrier, timing and frequency loops
//
// Four slots share a sample ring that takes a sample every two clocks, so a
// slot's sample has eight clocks for its loop update and is written back
// before the slot's next sample enters. At a symbol close the ring takes its
// errors from the best state of the slot's last completed trellis step and
// posts the new step to the trellis unit, which runs it while the ring goes
// on. Blocks start from a shadow bank and end in the shared finalizer.
module multih_engine
  import tlmrx_pkg::*;
  import multih_context_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  output logic [3:0]  slot_free,
  input  logic        disp_valid,
  input  logic [1:0]  disp_slot,
  input  block_desc_t disp_desc,

  input  logic        ld_valid,
  input  logic [1:0]  ld_slot,
  input  logic [6:0]  ld_addr,
  input  logic [35:0] ld_data,
  input  logic        ld_last,

  output logic        st_valid,
  input  logic        st_ready,
  output logic [1:0]  st_slot,
  output logic [4:0]  st_chan,
  output logic [6:0]  st_addr,
  output logic [35:0] st_data,
  output logic        st_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        out_last,

  input  logic        ctx_cancel,

  output logic        rd_en,
  output logic [4:0]  rd_chan,
  output logic [8:0]  rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  `include "multih_tables.svh"

  typedef struct packed {
    state_t      st;
    logic [31:0] rate;
    gains_t      gains;
    logic        valid;
    logic [8:0]  index;
    logic        last;
  } bundle_t;

  typedef enum logic [1:0] {S_IDLE, S_RUN, S_DRAIN, S_FIN} slot_status_t;

  // Slot timing: slot s is in stage k (p_k) while tick[2:1] = s + k - 1.
  // Even ticks are the first clock of a stage, the ring moves on odd ticks.
  logic [2:0] tick;
  logic       second;
  logic [1:0] slot1, slot3, slot4;

  assign second = tick[0];
  assign slot1  = tick[2:1];
  assign slot3  = tick[2:1] - 2'd2;
  assign slot4  = tick[2:1] + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) tick <= '0;
    else     tick <= tick + 3'd1;
  end

  // Per-slot block control
  slot_status_t status [4];
  logic [4:0]   cur_chan [4];
  logic [8:0]   cur_start [4];
  logic [8:0]   cur_length [4];
  logic [47:0]  cur_time [4];
  logic [31:0]  cur_rate [4];
  logic         cur_gap [4], cur_flush [4], cur_late [4], cur_first [4];
  logic [8:0]   issued [4];

  logic         pend_valid [4];
  block_desc_t  pend_desc [4];     // distributed RAM, read for uslot only
  logic         pend_ctx_valid [4];
  logic         pend_bank [4];
  logic         next_bank [4];
  logic         ld_done [4];

  always_comb for (int s = 0; s < 4; s++) slot_free[s] = !pend_valid[s] && !rst;

  // Context banks: slot, bank, word
  // A bank is read only after its load has ended and written only while no
  // start reads it, so no word is read and written in one clock
  (* no_rw_check *) logic [35:0] bank_mem [1024];
  logic [9:0]  bank_rd_addr;
  logic [35:0] bank_rd_data;
  logic        load_bank;

  assign load_bank = pend_valid[ld_slot] ? pend_bank[ld_slot] : next_bank[ld_slot];

  always_ff @(posedge clk) begin
    if (ld_valid && !rst) bank_mem[{ld_slot, load_bank, ld_addr}] <= ld_data;
    bank_rd_data <= bank_mem[bank_rd_addr];
  end

  // Ring
  bundle_t p1, p2, p3, p4;

  // Sample reads: decided in the slot's clock 5, issued in clock 6, data in
  // the next clock 0. Nothing else changes that slot's count in between.
  logic       read_issue;
  logic       read_last;
  logic [8:0] read_index;
  logic       next_valid, next_last;
  logic [8:0] next_index;

  always_ff @(posedge clk) begin
    read_issue <= !rst && second && (status[slot3] == S_RUN) && (issued[slot3] < cur_length[slot3]);
    read_last  <= (issued[slot3] + 9'd1 == cur_length[slot3]);
    read_index <= issued[slot3];
    rd_chan    <= cur_chan[slot3];
    rd_addr    <= cur_start[slot3] + issued[slot3];
    if (!second) begin
      next_valid <= read_issue;
      next_index <= read_index;
      next_last  <= read_last;
    end
  end

  assign rd_en = read_issue;

  // Trellis unit
  logic            req_write;
  logic [7:0][10:0] req_z;
  logic            hop_write, hop;
  result_t         result [4];
  logic [3:0]      trellis_busy;
  logic            load_write;
  logic [ROW_LANES-1:0] lane_write;
  logic            lane_busy;       // a lane write in this clock, known a clock ahead
  logic            lane_zero;
  logic [35:0]     lane_data;
  logic [1:0]      unpacked_traced;
  result_t         unpacked_result;
  logic            capture_req;
  row_t            capture_row;
  logic [1:0]      fslot;
  logic            decision_write;
  logic [1:0]      decision_slot;
  logic [33:0]     decision_word;

  // Tracebacks, one per slot
  logic [3:0]      tb_start, tb_busy, tb_load_write, tb_load_done;
  logic [3:0]      tb_start_state [4];
  logic [4:0]      tb_depth [4];
  logic [1:0]      tb_traced [4];
  logic [33:0]     tb_read_word [4];
  logic [4:0]      tb_load_addr;
  logic [33:0]     tb_load_word;
  logic [1:0]      tb_load_traced;
  logic [4:0]      tb_read_age;

  // Clock 0: carrier and reference tables, normalization, step request

  // Saturation to 11 bits is split over clocks 0 and 1: the low bits, the
  // sign and whether the value fits, then the choice
  typedef struct packed {
    logic        fits;
    logic        sign;
    logic [10:0] low;
  } narrowed_t;

  // The fit test looks at the unshifted value with a mask of the bits that
  // the shift leaves above bit 10, beside the shifter instead of after it
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic narrowed_t narrow11(input logic signed [23:0] v, input logic [4:0] shift);
    narrowed_t   n;
    logic [23:0] shifted, outside;
    shifted = v >>> shift;
    for (int j = 0; j < 24; j++) outside[j] = (v[j] != v[23]) && (j >= 10 + int'(shift));
    n.fits = !(|outside);
    n.sign = v[23];
    n.low  = shifted[10:0];
    return n;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [10:0] saturate11(input narrowed_t n);
    if (n.fits)      return n.low;
    else if (n.sign) return -11'sd1024;
    else             return 11'sd1023;
  endfunction

  function automatic logic [11:0] magnitude11(input logic signed [10:0] v);
    return v[10] ? 12'(-$signed({v[10], v})) : {1'b0, v};
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [34:0] v);
    if ((&v[34:11]) || !(|v[34:11])) return v[11:0];
    else if (v[34])                  return -12'sd2048;
    else                             return 12'sd2047;
  endfunction

  logic signed [17:0] cos_rom, sin_rom;
  logic [71:0]        ref_rom;
  logic [9:0]         cos_addr;
  logic [6:0]         ref_addr;

  assign cos_addr = p1.st.phase[31:22];
  assign ref_addr = {p1.st.event_flag ? !p1.st.parity : p1.st.parity, p1.st.timing[31:26]};

  always_ff @(posedge clk) begin
    cos_rom <= MULTIH_COS[cos_addr];
    sin_rom <= MULTIH_COS[cos_addr + 10'd768];
    ref_rom <= MULTIH_REF[ref_addr];
  end

  logic                    step_close;
  logic signed [15:0]      c0_in_i, c0_in_q;
  narrowed_t [7:0]         c0_shifted;
  logic signed [33:0]      c0_cross_a, c0_cross_b;

  // The ring's products are held in the multipliers' own output registers,
  // which take a product in the same phase as the stage registers
  multih_mult #(34) u_cross_a (.clk(clk), .enable(1'b1), .a(18'($signed(p1.st.prev_q))),
                               .b(18'($signed(p1.st.prev2_i))), .product(c0_cross_a));
  multih_mult #(34) u_cross_b (.clk(clk), .enable(1'b1), .a(18'($signed(p1.st.prev_i))),
                               .b(18'($signed(p1.st.prev2_q))), .product(c0_cross_b));
  logic [4:0]              c0_power_msb;
  logic                    c0_step_close;
  /* verilator lint_off UNUSEDSIGNAL */
  result_t                 c0_result;       // the slot's last step, written by the end of R + 23
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    c0_in_i <= rd_data[35:20];
    c0_in_q <= rd_data[19:4];
    for (int k = 0; k < 8; k++) c0_shifted[k] <= narrow11($signed(p1.st.acc[k]), {1'b0, p1.st.shift});
    c0_power_msb  <= msb24({4'd0, p1.st.power});
    c0_step_close <= p1.valid && p1.st.event_flag && (p1.st.spacing == 2'(STEP_SPACING));
    c0_result     <= result[slot1];
  end

  // Clock 1: best state of the last completed step (or the one kept for a
  // skip close), its direction coefficients, index test, discriminator error

  typedef struct packed {
    logic       step;          // step close
    logic       hop;
    logic [3:0] best;
    logic       best_class;
    logic [1:0] released;
  } close_t;

  logic signed [17:0] cos_q, sin_q;
  logic [71:0]        ref_q;
  logic signed [15:0] c1_in_i, c1_in_q;
  close_t             c1_close;
  logic signed [7:0]  c1_cos, c1_sin, c1_cos_q, c1_sin_q;
  logic               c1_negative, c1_negative_q;
  logic signed [34:0] c1_difference;
  logic [3:0]         c1_power_shift;
  logic signed [7:0][10:0] c1_norm;

  // The step request leaves with the index-test decision in the second
  // clock, once the correlations are saturated
  always_comb begin
    step_close = c0_step_close;
    for (int k = 0; k < 8; k++) req_z[k] = saturate11(c0_shifted[k]);
    req_write = step_close && second && !rst;
    hop = (p1.st.hunt == 7'(HUNT_WINDOW - 1)) &&
          metric_greater(c0_result.test_best_metric, c0_result.best_metric);
    hop_write = req_write;
  end

  always_ff @(posedge clk) begin
    logic [4:0]         phase, quadrature_phase;
    logic [3:0]         best;
    logic               best_class;
    cos_q   <= cos_rom;
    sin_q   <= sin_rom;
    ref_q   <= ref_rom;
    c1_in_i <= c0_in_i;
    c1_in_q <= c0_in_q;
    best       = step_close ? c0_result.best : p1.st.used_best;
    best_class = step_close ? c0_result.phase_class : p1.st.used_class;
    c1_close.step       <= step_close;
    c1_close.hop        <= step_close && hop;
    c1_close.best       <= best;
    c1_close.best_class <= best_class;
    c1_close.released    <= tb_traced[slot1];
    phase            = {best, best_class};
    quadrature_phase = phase + 5'd8;
    c1_cos        <= direction({1'b0, phase[3:0]});
    c1_sin        <= direction({1'b0, phase[3:0]} - 5'd8);
    c1_cos_q      <= direction({1'b0, quadrature_phase[3:0]});
    c1_sin_q      <= direction({1'b0, quadrature_phase[3:0]} - 5'd8);
    c1_negative   <= phase[4];
    c1_negative_q <= quadrature_phase[4];
    c1_norm        <= req_z;
    c1_difference  <= 35'(c0_cross_a) - 35'(c0_cross_b);
    c1_power_shift <= (c0_power_msb > 5'd6) ? 4'(c0_power_msb - 5'd6) : 4'd0;
  end

  // Clock 2: derotation products, branch products at the best state, lock detector

  logic signed [33:0]       c2_m_ic, c2_m_qs, c2_m_qc, c2_m_is;

  multih_mult #(34) u_m_ic (.clk(clk), .enable(1'b1), .a(18'(c1_in_i)), .b(cos_q), .product(c2_m_ic));
  multih_mult #(34) u_m_qs (.clk(clk), .enable(1'b1), .a(18'(c1_in_q)), .b(sin_q), .product(c2_m_qs));
  multih_mult #(34) u_m_qc (.clk(clk), .enable(1'b1), .a(18'(c1_in_q)), .b(cos_q), .product(c2_m_qc));
  multih_mult #(34) u_m_is (.clk(clk), .enable(1'b1), .a(18'(c1_in_i)), .b(sin_q), .product(c2_m_is));
  logic [71:0]              c2_ref;
  logic signed [3:0][18:0]  c2_in_x, c2_in_y, c2_quad_x, c2_quad_y;

  for (genvar c = 0; c < 4; c++) begin : g_branch_products
    multih_mult #(19) u_in_x (.clk(clk), .enable(1'b1), .a(18'($signed(c1_norm[2 * c]))), .b(18'(c1_cos)),
                              .product(c2_in_x[c]));
    multih_mult #(19) u_in_y (.clk(clk), .enable(1'b1), .a(18'($signed(c1_norm[2 * c + 1]))), .b(18'(c1_sin)),
                              .product(c2_in_y[c]));
    multih_mult #(19) u_quad_x (.clk(clk), .enable(1'b1), .a(18'($signed(c1_norm[2 * c]))), .b(18'(c1_cos_q)),
                                .product(c2_quad_x[c]));
    multih_mult #(19) u_quad_y (.clk(clk), .enable(1'b1), .a(18'($signed(c1_norm[2 * c + 1]))), .b(18'(c1_sin_q)),
                                .product(c2_quad_y[c]));
  end
  close_t                   c2_close;
  logic                     c2_negative, c2_negative_q;
  logic                     c2_locked;
  logic signed [34:0]       c2_frequency_shifted;
  logic [3:0][11:0]         c2_vote;
  logic [19:0]              c2_power_level;
  logic [16:0]              c2_fll_factor;
  logic                     c2_fll_high;

  always_ff @(posedge clk) begin
    logic [23:0]        drift;
    c2_ref  <= ref_q;
    for (int c = 0; c < 4; c++) begin
      c2_vote[c]   <= magnitude11(c1_norm[2 * c]) + magnitude11(c1_norm[2 * c + 1]);
    end
    c2_close      <= c1_close;
    c2_negative   <= c1_negative;
    c2_negative_q <= c1_negative_q;

    // Lock on the mean discriminator output, decided before this sample's update
    drift = p2.st.lock_level[23] ? 24'(-$signed(p2.st.lock_level)) : p2.st.lock_level;
    c2_locked <= p2.st.locked ? (drift < 24'(96 << 8)) : (drift < 24'(16 << 8));
    c2_frequency_shifted <= (c1_difference >>> 2) >>> {c1_power_shift, 1'b0};

    c2_power_level <= p2.st.power >> p2.st.shift;
    c2_fll_factor  <= gain_factor(p2.gains.frequency);
    c2_fll_high    <= gain_high(p2.gains.frequency);
  end

  // Clock 3: derotated sample, in-phase and quadrature values at the best state

  logic signed [16:0]        c3_ui, c3_uq;
  logic [71:0]               c3_ref;
  logic signed [3:0][11:0]   c3_in_phase, c3_quadrature;
  close_t                    c3_close;
  logic [3:0][24:0]          c3_magnitude;   // abs I + abs Q of each raw correlation
  logic                      c3_locked;
  logic signed [11:0]        c3_frequency_error;
  logic [16:0]               c3_fll_factor;
  logic                      c3_fll_high;
  logic [3:0][11:0]          c3_vote;
  logic [24:0]               c3_power_excess;
  logic [22:0]               c3_power_bar;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] sum_i, sum_q;
    logic signed [19:0] in_sum, quad_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum_i = 35'(c2_m_ic) + 35'(c2_m_qs);
    sum_q = 35'(c2_m_qc) - 35'(c2_m_is);
    c3_ui <= sum_i[32:16];
    c3_uq <= sum_q[32:16];
    c3_ref <= c2_ref;
    for (int c = 0; c < 4; c++) begin
      in_sum   = 20'($signed(c2_in_x[c])) + 20'($signed(c2_in_y[c]));
      quad_sum = 20'($signed(c2_quad_x[c])) + 20'($signed(c2_quad_y[c]));
      c3_in_phase[c]   <= c2_negative ? -12'(in_sum >>> 6) : 12'(in_sum >>> 6);
      c3_quadrature[c] <= c2_negative_q ? -12'(quad_sum >>> 6) : 12'(quad_sum >>> 6);
    end
    c3_close      <= c2_close;
    for (int c = 0; c < 4; c++) begin
      logic [23:0] z_i, z_q;
      z_i = p2.st.acc[2 * c];
      z_q = p2.st.acc[2 * c + 1];
      c3_magnitude[c] <= {1'b0, z_i[23] ? ~z_i + 24'd1 : z_i} + {1'b0, z_q[23] ? ~z_q + 24'd1 : z_q};
    end
    c3_locked     <= c2_locked;
    c3_vote       <= c2_vote;
    c3_frequency_error <= saturate12(c2_frequency_shifted);
    c3_fll_factor      <= c2_fll_factor;
    c3_fll_high        <= c2_fll_high;
    // Presence vote terms, 25 and 6 times the scaled power
    c3_power_excess <= {1'b0, c2_power_level, 4'd0} + {2'b0, c2_power_level, 3'd0} + 25'(c2_power_level);
    c3_power_bar    <= {1'b0, c2_power_level, 2'd0} + {2'b0, c2_power_level, 1'b0};
  end

  // Clock 4: matched-filter products, symbol decision, released symbol

  // Winner of four by the model's tree (0 against 1, 2 against 3, then the
  // two winners; the right input wins only when strictly ahead), as one bit
  // per code. All six comparisons run side by side, and each winner bit is a
  // single LUT, which then selects 64 bits by AND and OR.
  function automatic logic [3:0] pick(input logic g10, input logic g32, input logic g20, input logic g30,
                                      input logic g21, input logic g31);
    logic [3:0] w;
    w[0] = !g10 && (g32 ? !g30 : !g20);
    w[1] = g10 && (g32 ? !g31 : !g21);
    w[2] = !g32 && (g10 ? g21 : g20);
    w[3] = g32 && (g10 ? g31 : g30);
    return w;
  endfunction


  logic signed [1:0][3:0][34:0] c4_product;   // |a| = 1, 3: xc, yd, yc, xd

  for (genvar m = 0; m < 2; m++) begin : g_filter_products
    multih_mult #(35) u_xc (.clk(clk), .enable(1'b1), .a(18'(c3_ui)), .b(c3_ref[36 * m +: 18]),
                            .product(c4_product[m][0]));
    multih_mult #(35) u_yd (.clk(clk), .enable(1'b1), .a(18'(c3_uq)), .b(c3_ref[36 * m + 18 +: 18]),
                            .product(c4_product[m][1]));
    multih_mult #(35) u_yc (.clk(clk), .enable(1'b1), .a(18'(c3_uq)), .b(c3_ref[36 * m +: 18]),
                            .product(c4_product[m][2]));
    multih_mult #(35) u_xd (.clk(clk), .enable(1'b1), .a(18'(c3_ui)), .b(c3_ref[36 * m + 18 +: 18]),
                            .product(c4_product[m][3]));
  end
  logic signed [16:0]           c4_ui, c4_uq;
  logic signed [11:0]           c4_quadrature;
  logic [24:0]                  c4_raw;
  logic [11:0]                  c4_vote;
  close_t                       c4_close;
  logic [17:0]                  c4_power_sum;
  logic                         c4_locked;
  logic [23:0]                  c4_lock_level;
  logic [31:0]                  c4_fll;
  logic signed [14:0]           c4_timing_error;
  logic [3:0][16:0]             c4_factor;      // phase P, phase I, timing P, timing I
  logic [3:0]                   c4_high;
  logic [32:0]                  c4_vote_floor;    // min(25 P, 65,535) x (rate >> 15)
  logic [22:0]                  c4_power_bar;

  // A vote passes when 16 x magnitude x r exceeds 25 P x r + 6 P x 2^17, r
  // being rate >> 15, which equals the clipped excess times r against the
  // bar. 25 P is held at 65,535, since a larger one fails every vote anyway.
  multih_mult #(33) u_vote_floor (.clk(clk), .enable(1'b1),
                                  .a({2'b0, (|c3_power_excess[24:16]) ? 16'hFFFF : c3_power_excess[15:0]}),
                                  .b({1'b0, p3.rate[31:15]}), .product(c4_vote_floor));
  logic                         emit_ring;
  logic [1:0]                   emit_ring_symbol;

  always_ff @(posedge clk) begin
    logic [3:0]         decided;
    logic signed [11:0] q;
    logic signed [25:0] lock_delta;
    logic signed [3:0][14:0] timing_error;
    c4_ui <= c3_ui;
    c4_uq <= c3_uq;
    c4_power_sum <= 18'(c3_ui[16] ? -$signed(18'(c3_ui)) : 18'(c3_ui)) +
                    18'(c3_uq[16] ? -$signed(18'(c3_uq)) : 18'(c3_uq));

    // In-phase values were negated in the lower half-plane, which reverses
    // every comparison but leaves ties as they are
    decided = pick($signed(c3_in_phase[1]) > $signed(c3_in_phase[0]), $signed(c3_in_phase[3]) > $signed(c3_in_phase[2]),
                   $signed(c3_in_phase[2]) > $signed(c3_in_phase[0]), $signed(c3_in_phase[3]) > $signed(c3_in_phase[0]),
                   $signed(c3_in_phase[2]) > $signed(c3_in_phase[1]), $signed(c3_in_phase[3]) > $signed(c3_in_phase[1]));
    q = '0;
    for (int c = 0; c < 4; c++) if (decided[c]) q = q | $signed(c3_quadrature[c]);
    c4_quadrature <= q;

    // Timing error (2 a - 3) q of every code beside the decision; the timing
    // terms stay off until the frequency loop hands over
    for (int c = 0; c < 4; c++) begin
      logic signed [14:0] x;
      x = 15'($signed(c3_quadrature[c]));
      case (c)
        0:       timing_error[c] = -x - (x <<< 1);
        1:       timing_error[c] = -x;
        2:       timing_error[c] = x;
        default: timing_error[c] = x + (x <<< 1);
      endcase
    end
    c4_timing_error <= (decided[0] ? timing_error[0] : '0) | (decided[1] ? timing_error[1] : '0) |
                       (decided[2] ? timing_error[2] : '0) | (decided[3] ? timing_error[3] : '0);
    c4_factor[0] <= gain_factor(p3.gains.phase_proportional);
    c4_factor[1] <= gain_factor(p3.gains.phase_integral);
    c4_factor[2] <= p3.st.locked ? gain_factor(p3.gains.timing_proportional) : 17'd0;
    c4_factor[3] <= p3.st.locked ? gain_factor(p3.gains.timing_integral) : 17'd0;
    c4_high      <= {gain_high(p3.gains.timing_integral), gain_high(p3.gains.timing_proportional),
                     gain_high(p3.gains.phase_integral), gain_high(p3.gains.phase_proportional)};
    c4_raw        <= (decided[0] ? c3_magnitude[0] : '0) | (decided[1] ? c3_magnitude[1] : '0) |
                     (decided[2] ? c3_magnitude[2] : '0) | (decided[3] ? c3_magnitude[3] : '0);
    c4_vote       <= (decided[0] ? c3_vote[0] : '0) | (decided[1] ? c3_vote[1] : '0) |
                     (decided[2] ? c3_vote[2] : '0) | (decided[3] ? c3_vote[3] : '0);
    c4_close      <= c3_close;
    c4_locked     <= c3_locked;
    lock_delta = ($signed(26'(c3_frequency_error)) <<< 8) - $signed(26'($signed(p3.st.lock_level)));
    c4_lock_level <= 24'($signed(26'($signed(p3.st.lock_level))) + (lock_delta >>> 10));
    c4_fll        <= c3_locked ? 32'd0 :
                     gain_place(32'($signed(c3_frequency_error) * $signed({1'b0, c3_fll_factor})), c3_fll_high);
    c4_power_bar    <= c3_power_bar;
    emit_ring_symbol <= c3_close.released;
  end

  always_ff @(posedge clk) begin
    emit_ring <= !rst && !second && p3.valid && p3.st.event_flag && c3_close.step &&
                 (p3.st.pending == 5'(DECISION_DELAY));
  end

  // Clock 5: correlation terms, loop-gain shifts, estimators

  logic signed [7:0][19:0]       c5_term;      // by code and rail
  close_t                        c5_close;
  logic [31:0]                   c5_phase_step, c5_phase_integral, c5_timing_step, c5_timing_integral;
  logic signed [34:0]            c5_base_step;   // rate plus timing integrator
  logic [23:0]                   c5_amplitude;
  logic [24:0]                   c5_level_floor, c5_level_ceiling;   // 200 and 601 times 2^shift
  logic [19:0]                   c5_power;
  logic signed [16:0]            c5_ui, c5_uq;
  logic                          c5_locked;
  logic [23:0]                   c5_lock_level;
  logic [31:0]                   c5_fll;
  logic [32:0]                   c5_vote_top;      // 16 x magnitude x r
  logic [40:0]                   c5_vote_bound;

  multih_mult #(33) u_vote_top (.clk(clk), .enable(1'b1), .a({2'b0, c4_vote, 4'd0}), .b({1'b0, p3.rate[31:15]}),
                                .product(c5_vote_top));
  logic signed [33:0]            c5_room_up, c5_room_down;   // limit - integrator, -limit - integrator

  always_ff @(posedge clk) begin
    logic signed [25:0] amplitude_delta;
    for (int m = 0; m < 2; m++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [35:0] plus_i, plus_q, minus_i, minus_q;
      /* verilator lint_on UNUSEDSIGNAL */
      plus_i  = 36'($signed(c4_product[m][0])) + 36'($signed(c4_product[m][1]));
      plus_q  = 36'($signed(c4_product[m][2])) - 36'($signed(c4_product[m][3]));
      minus_i = 36'($signed(c4_product[m][0])) - 36'($signed(c4_product[m][1]));
      minus_q = 36'($signed(c4_product[m][2])) + 36'($signed(c4_product[m][3]));
      // a = +1 is code 2, -1 code 1, +3 code 3, -3 code 0
      c5_term[m != 0 ? 6 : 4] <= plus_i[35:16];
      c5_term[m != 0 ? 7 : 5] <= plus_q[35:16];
      c5_term[m != 0 ? 0 : 2] <= minus_i[35:16];
      c5_term[m != 0 ? 1 : 3] <= minus_q[35:16];
    end
    c5_close <= c4_close;

    c5_base_step       <= $signed({3'b0, p3.rate}) + $signed(35'($signed(p3.st.timing_integral)));
    c5_room_up         <= $signed({14'd0, p3.rate[31:12]}) - $signed(34'($signed(p3.st.timing_integral)));
    c5_room_down       <= -$signed({14'd0, p3.rate[31:12]}) - $signed(34'($signed(p3.st.timing_integral)));
    c5_level_floor     <= 25'd200 << p3.st.shift;
    c5_level_ceiling   <= 25'd601 << p3.st.shift;
    c5_phase_step      <= gain_place(32'($signed(c4_quadrature) * $signed({1'b0, c4_factor[0]})), c4_high[0]);
    c5_phase_integral  <= gain_place(32'($signed(c4_quadrature) * $signed({1'b0, c4_factor[1]})), c4_high[1]);
    c5_timing_step     <= gain_place(32'(c4_timing_error * $signed({1'b0, c4_factor[2]})), c4_high[2]);
    c5_timing_integral <= gain_place(32'(c4_timing_error * $signed({1'b0, c4_factor[3]})), c4_high[3]);

    amplitude_delta = $signed({1'b0, c4_raw}) - $signed({2'b0, p3.st.amplitude});
    c5_amplitude <= 24'($signed({2'b0, p3.st.amplitude}) + (amplitude_delta >>> 5));
    c5_power <= 20'($signed({3'b0, p3.st.power}) + (($signed({5'b0, c4_power_sum}) - $signed({3'b0, p3.st.power})) >>> 5));
    c5_ui <= c4_ui;
    c5_uq <= c4_uq;
    c5_locked     <= c4_locked;
    c5_lock_level <= c4_lock_level;
    c5_fll        <= c4_fll;

    // Presence vote: 16 x the normalized magnitude against 25 x the scaled power
    c5_vote_bound <= {8'd0, c4_vote_floor} + {1'b0, c4_power_bar, 17'd0};
  end

  // Clock 6: accumulators, loop integrators, NCO inputs

  logic [7:0][23:0] c6_acc;
  logic [31:0]      c6_frequency, c6_phase, c6_timing_integral, c6_step;
  logic [23:0]      c6_amplitude;
  logic [4:0]       c6_amplitude_msb;
  logic             c6_shift_kept;
  logic [19:0]      c6_power;
  logic signed [16:0] c6_ui, c6_uq;
  logic             c6_locked;
  logic [23:0]      c6_lock_level;
  logic             c6_vote;
  logic [8:0]       c6_presence_up, c6_presence_down;
  logic             c6_present_up, c6_present_down;
  /* verilator lint_off UNUSEDSIGNAL */
  close_t           c6_close;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    logic signed [34:0] step;
    logic signed [33:0] limit;
    logic [31:0]        integral;
    logic               symbol;
    logic [8:0]         up, down;
    logic signed [9:0]  rise;
    symbol = p4.st.event_flag;
    for (int k = 0; k < 8; k++) c6_acc[k] <= (symbol ? 24'd0 : p4.st.acc[k]) + 24'($signed(c5_term[k]));
    c6_frequency <= p4.st.frequency + (symbol ? c5_phase_integral : 32'd0) + c5_fll;
    c6_phase     <= p4.st.phase + p4.st.frequency + (symbol ? c5_phase_step : 32'd0);
    // The integrator is held within rate / 4,096 (244 ppm), so a false lock
    // cannot slip for ever
    integral = p4.st.timing_integral + c5_timing_integral;
    limit = $signed({14'd0, p4.rate[31:12]});
    // The limit tests compare the term with the room left, found a clock earlier
    if (!symbol)                                         c6_timing_integral <= p4.st.timing_integral;
    else if ($signed(34'($signed(c5_timing_integral))) > c5_room_up)   c6_timing_integral <= 32'(limit);
    else if ($signed(34'($signed(c5_timing_integral))) < c5_room_down) c6_timing_integral <= 32'(-limit);
    else                                                 c6_timing_integral <= integral;
    step = c5_base_step + (symbol ? $signed(35'($signed(c5_timing_step))) : 35'sd0);
    if (step[34])              c6_step <= 32'd0;
    else if (|step[33:32])     c6_step <= 32'hFFFF_FFFF;
    else                       c6_step <= step[31:0];
    c6_amplitude  <= symbol ? c5_amplitude : p4.st.amplitude;
    c6_amplitude_msb <= msb24(c5_amplitude);
    c6_shift_kept <= ({1'b0, c5_amplitude} >= c5_level_floor) && ({1'b0, c5_amplitude} < c5_level_ceiling);
    c6_power      <= c5_power;
    c6_ui         <= c5_ui;
    c6_uq         <= c5_uq;
    c6_locked     <= c5_locked;
    c6_lock_level <= c5_lock_level;
    c6_close      <= c5_close;

    // Both outcomes of the vote, with the presence flag's hysteresis
    c6_vote         <= {8'd0, c5_vote_top} > c5_vote_bound;
    rise = (10'sd256 - $signed({1'b0, p4.st.presence})) >>> 4;
    up   = 9'($signed({1'b0, p4.st.presence}) + rise);
    down = p4.st.presence - 9'(({1'b0, p4.st.presence} + 10'd15) >> 4);
    c6_presence_up   <= up;
    c6_presence_down <= down;
    c6_present_up    <= p4.st.present ? (up >= 9'd96) : (up >= 9'd160);
    c6_present_down  <= p4.st.present ? (down >= 9'd96) : (down >= 9'd160);
  end

  // Clock 7: state written back to p1
  state_t next_state;

  always_comb begin
    state_t s;
    logic [32:0] timing_sum;
    logic        step;
    s = p4.st;
    timing_sum = '0;
    step = p4.st.event_flag && c6_close.step;
    if (p4.valid) begin
      s.acc        = c6_acc;
      s.frequency  = c6_frequency;
      s.phase      = c6_phase;
      s.timing_integral = c6_timing_integral;
      s.amplitude  = c6_amplitude;
      // The shift is kept while the level stays in [200, 600], so an
      // amplitude near a power of two does not flip it from symbol to symbol.
      // Otherwise amplitude_shift, from the msb found a clock earlier.
      if (p4.st.event_flag && !c6_shift_kept) s.shift = (c6_amplitude_msb > 5'd8) ? 4'(c6_amplitude_msb - 5'd8) : 4'd0;
      s.power      = c6_power;
      s.prev2_i    = p4.st.prev_i;
      s.prev2_q    = p4.st.prev_q;
      s.prev_i     = c6_ui;
      s.prev_q     = c6_uq;
      s.locked     = c6_locked;
      s.lock_level = c6_lock_level;
      if (p4.st.event_flag) begin
        s.parity   = !p4.st.parity;
        s.presence = c6_vote ? c6_presence_up : c6_presence_down;
        s.present  = c6_vote ? c6_present_up : c6_present_down;
      end
      if (step) begin
        // An index step keeps the index of the next symbol
        s.parity     = c6_close.hop ? p4.st.parity : !p4.st.parity;
        s.hunt       = p4.st.hunt + 7'd1;
        s.used_best  = c6_close.best;
        s.used_class = c6_close.best_class;
        if (p4.st.pending != 5'(DECISION_DELAY)) s.pending = p4.st.pending + 5'd1;
      end
      s.spacing    = step ? 2'd1 : (p4.st.spacing == 2'(STEP_SPACING) ? p4.st.spacing : p4.st.spacing + 2'd1);
      timing_sum   = {1'b0, p4.st.timing} + {1'b0, c6_step};
      s.timing     = timing_sum[31:0];
      s.event_flag = timing_sum[32];
    end
    next_state = s;
  end

  // Block start: a new state enters p1 in place of the slot's written-back one
  logic    inject;
  bundle_t inject_bundle;
  state_t  unpacked;

  // The ring moves on its own copies of the phase, one for every 64 bits of
  // each stage, so no single net reaches all ring registers. Each copy toggles
  // by itself and starts at zero after the reset, as tick[0] does.
  localparam int RING_BITS  = $bits(bundle_t);
  localparam int RING_PARTS = (RING_BITS + 63) / 64;

  logic [RING_PARTS-1:0] move [4];
  bundle_t               p1_next;

  for (genvar k = 0; k < 4; k++) begin : g_move
    for (genvar j = 0; j < RING_PARTS; j++) begin : g_part
      (* keep *) always_ff @(posedge clk) move[k][j] <= !rst && !move[k][j];
    end
  end

  always_comb begin
    if (inject) begin
      p1_next = inject_bundle;
    end else begin
      p1_next       = p4;
      p1_next.st    = next_state;
      p1_next.valid = next_valid;
      p1_next.index = next_index;
      p1_next.last  = next_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < RING_BITS; b++) begin
      if (move[0][b / 64]) p1[b] <= p1_next[b];
      if (move[1][b / 64]) p2[b] <= p1[b];
      if (move[2][b / 64]) p3[b] <= p2[b];
      if (move[3][b / 64]) p4[b] <= p3[b];
    end
    if (rst) begin
      p1.valid <= 1'b0;
      p2.valid <= 1'b0;
      p3.valid <= 1'b0;
      p4.valid <= 1'b0;
    end
  end

  // Output bits: the ring releases in clock 4, the finalizer flushes
  logic [8:0]  rec_count [4];
  logic [31:0] rec_word [4];
  logic        have_first [4];
  logic [4:0]  first_age [4];
  logic [31:0] first_timing [4];
  logic [8:0]  first_index [4];
  logic [31:0] rec_mem [64];

  logic        emit;
  logic [1:0]  emit_slot;
  logic [1:0]  emit_symbol;
  logic [4:0]  emit_age;
  logic [31:0] emit_timing;
  logic [8:0]  emit_index;
  logic        emit_flush;
  logic        tail_write;

  // Finalizer
  typedef enum logic [3:0] {
    F_IDLE, F_CAPTURE, F_WAIT, F_ROW, F_TRACE, F_TRACING, F_FLUSH, F_SETTLE, F_TAIL, F_START, F_RECORD
  } fin_state_t;

  fin_state_t  fstate;
  state_t      cap;
  result_t     cap_result;
  logic        cap_cleared;   // flushed: correlators, history and trellis words store as zero
  logic [1:0]  cap_traced;
  logic [33:0] cap_path;      // flush codes, oldest in 1:0
  logic        record_done;
  logic        tracing;       // the finalizer slot's traceback ran in the last clock
  logic [3:0]  record_addr;
  logic [6:0]  store_addr;

  // The ring's releases come on odd clocks only, so flushes take even ones
  assign emit_flush = (fstate == F_FLUSH) && (cur_gap[fslot] || cur_flush[fslot]) && (cap.pending != 5'd0) && !second;
  assign tail_write = (fstate == F_TAIL) && !emit;

  always_ff @(posedge clk) begin
    emit        <= (emit_ring || emit_flush) && !rst;
    emit_slot   <= emit_ring ? slot3 : fslot;
    emit_symbol <= emit_ring ? emit_ring_symbol : cap_path[1:0];
    emit_age    <= emit_ring ? 5'(DECISION_DELAY) : cap.pending - 5'd1 + {4'd0, cap.event_flag};
    emit_timing <= emit_ring ? p3.st.timing : cap.timing;
    emit_index  <= emit_ring ? p3.index : cur_length[fslot];
  end

  // Unpacker
  typedef enum logic [2:0] {U_IDLE, U_CLEAR, U_ZERO, U_READ, U_INJECT} unpack_state_t;
  unpack_state_t ustate;
  logic [1:0]    uslot;
  logic [6:0]    ucount;
  logic          uread_valid;
  logic [6:0]    uread_word;
  logic          load_valid;
  logic [35:0]   load_word;
  logic [6:0]    load_number;

  logic       start_ok [4];
  logic [1:0] start_pick;
  logic       start_any;
  logic [1:0] fin_pick;
  logic       fin_any;

  always_comb begin
    start_any  = 1'b0;
    start_pick = '0;
    fin_any    = 1'b0;
    fin_pick   = '0;
    for (int s = 3; s >= 0; s--) begin
      start_ok[s] = pend_valid[s] && (status[s] == S_IDLE) &&
                    (ld_done[s] || !pend_ctx_valid[s]);
      if (start_ok[s]) begin
        start_any  = 1'b1;
        start_pick = 2'(s);
      end
      if (status[s] == S_FIN) begin
        fin_any  = 1'b1;
        fin_pick = 2'(s);
      end
    end
  end

  assign bank_rd_addr = {uslot, pend_bank[uslot], ucount};
  assign inject = (ustate == U_INJECT) && second && (slot4 == uslot) && !uread_valid && !load_valid;
  assign load_write = inject;

  always_comb begin
    inject_bundle       = '0;
    inject_bundle.st    = unpacked;
    inject_bundle.rate  = pend_desc[uslot].rate;
    inject_bundle.gains = decode_loop(pend_desc[uslot].loop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ustate      <= U_IDLE;
      uslot       <= '0;
      ucount      <= '0;
      uread_valid <= 1'b0;
      load_valid  <= 1'b0;
      lane_busy   <= 1'b0;
      lane_write  <= '0;
      lane_zero   <= 1'b0;
    end else begin
      // Trellis rows go straight into the trellis RAM as their words arrive,
      // the lane writes decided with the bank read. An acquisition start
      // writes the slot's row as zero in its first clearing clock.
      lane_zero <= (ustate == U_CLEAR) && !pend_ctx_valid[uslot];
      lane_busy <= (uread_valid && row_lane(uread_word) != 5'd16) || ((ustate == U_CLEAR) && !pend_ctx_valid[uslot]);
      for (int k = 0; k < ROW_LANES; k++) begin
        lane_write[k] <= (uread_valid && row_lane(uread_word) == 5'(k)) || ((ustate == U_CLEAR) && !pend_ctx_valid[uslot]);
      end
      uread_valid <= 1'b0;
      case (ustate)
        U_IDLE: if (start_any) begin
          uslot  <= start_pick;
          ucount <= '0;
          ustate <= U_CLEAR;
        end
        U_CLEAR: begin
          unpacked        <= acquisition_state();
          unpacked_result <= '0;
          unpacked_traced <= '0;
          ustate          <= pend_ctx_valid[uslot] ? U_READ : U_ZERO;
        end
        // An acquisition start clears the decision history, which the
        // context store reads back
        U_ZERO: begin
          if (ucount == 7'(HISTORY - 1)) ustate <= U_INJECT;
          else                           ucount <= ucount + 7'd1;
        end
        U_READ: begin
          uread_valid <= 1'b1;
          uread_word  <= ucount;
          if (ucount == 7'(CTX_USED - 1)) ustate <= U_INJECT;
          else                            ucount <= ucount + 7'd1;
        end
        U_INJECT: if (inject) ustate <= U_IDLE;
        default: ustate <= U_IDLE;
      endcase
      // The bank output is registered before the fields take it, because the
      // EBR's clock-to-output time leaves no room for the word decode
      load_valid  <= uread_valid;
      load_word   <= bank_rd_data;
      load_number <= uread_word;
      if (load_valid) begin
        unpacked        <= unpack_state(unpacked, load_number, load_word);
        unpacked_result <= unpack_result(unpacked_result, load_number, load_word);
        if (load_number == 7'd52) unpacked_traced <= load_word[5:4];
      end
    end
  end

  always_comb begin
    logic history;
    history = load_valid && load_number >= 7'(HISTORY_FIRST) && load_number < 7'(HISTORY_FIRST + HISTORY);
    tb_load_addr   = (ustate == U_ZERO) ? 5'(ucount) : 5'(7'(HISTORY_FIRST + HISTORY - 1) - load_number);
    tb_load_word   = (ustate == U_ZERO) ? '0 : load_word[33:0];
    tb_load_traced = unpacked_traced;
    for (int s = 0; s < 4; s++) begin
      tb_load_write[s] = (uslot == 2'(s)) && !rst && ((ustate == U_ZERO) || history);
      tb_load_done[s]  = (uslot == 2'(s)) && inject;
    end
  end

  assign lane_data = lane_zero ? 36'd0 : load_word;

  for (genvar s = 0; s < 4; s++) begin : g_traceback
    multih_traceback u_traceback (
      .clk         (clk),
      .rst         (rst),
      .write       (decision_write && decision_slot == 2'(s)),
      .write_word  (decision_word),
      .load_write  (tb_load_write[s]),
      .load_addr   (tb_load_addr),
      .load_word   (tb_load_word),
      .load_done   (tb_load_done[s]),
      .load_traced (tb_load_traced),
      .start       (tb_start[s]),
      .start_state (tb_start_state[s]),
      .depth       (tb_depth[s]),
      .busy        (tb_busy[s]),
      .traced      (tb_traced[s]),
      .read_age    (tb_read_age),
      .read_word   (tb_read_word[s])
    );
  end

  multih_trellis u_trellis (
    .clk            (clk),
    .rst            (rst),
    .req_write      (req_write),
    .req_slot       (slot1),
    .req_z          (req_z),
    .req_parity     (p1.st.parity),
    .req_window_end (p1.st.hunt == 7'(HUNT_WINDOW - 1)),
    .hop_write      (hop_write),
    .hop_slot       (slot1),
    .hop            (hop),
    .result         (result),
    .busy           (trellis_busy),
    .decision_write (decision_write),
    .decision_slot  (decision_slot),
    .decision_word  (decision_word),
    .load_write     (load_write),
    .load_slot      (uslot),
    .load_result    (unpacked_result),
    .lane_write     (lane_write),
    .lane_data      (lane_data),
    .capture_req    (capture_req),
    .port_slot      (capture_req ? fslot : uslot),
    .capture_row    (capture_row)
  );

  always_ff @(posedge clk) begin
    if (disp_valid && !pend_valid[disp_slot] && !rst) pend_desc[disp_slot] <= disp_desc;
  end

  // Slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        status[s]     <= S_IDLE;
        pend_valid[s] <= 1'b0;
        next_bank[s]  <= 1'b0;
        pend_bank[s]  <= 1'b0;
        ld_done[s]    <= 1'b0;
        issued[s]     <= '0;
      end
    end else begin
      // Dispatch
      if (disp_valid && !pend_valid[disp_slot]) begin
        pend_valid[disp_slot]     <= 1'b1;
        pend_ctx_valid[disp_slot] <= disp_desc.ctx_valid;
        pend_bank[disp_slot]  <= next_bank[disp_slot];
        next_bank[disp_slot]  <= !next_bank[disp_slot];
      end

      if (ld_valid && ld_last) ld_done[ld_slot] <= 1'b1;

      // A reset context path will deliver no more loads
      if (ctx_cancel) begin
        for (int s = 0; s < 4; s++) begin
          if (pend_valid[s] && !ld_done[s] && !(ld_valid && ld_last && ld_slot == 2'(s)))
            pend_ctx_valid[s] <= 1'b0;
        end
      end

      // Block start
      if (inject) begin
        status[uslot]     <= S_RUN;
        cur_chan[uslot]   <= pend_desc[uslot].chan;
        cur_start[uslot]  <= pend_desc[uslot].start;
        cur_length[uslot] <= pend_desc[uslot].length;
        cur_time[uslot]   <= pend_desc[uslot].time_stamp;
        cur_rate[uslot]   <= pend_desc[uslot].rate;
        cur_gap[uslot]    <= pend_desc[uslot].gap;
        cur_flush[uslot]  <= pend_desc[uslot].flush;
        cur_late[uslot]   <= pend_desc[uslot].late;
        cur_first[uslot]  <= pend_desc[uslot].first;
        issued[uslot]     <= '0;
        pend_valid[uslot] <= 1'b0;
        ld_done[uslot]    <= 1'b0;
      end

      // Sample reads, issued in the slot's clock 6
      if (read_issue) begin
        issued[slot4] <= read_index + 9'd1;
        if (read_last) status[slot4] <= S_DRAIN;
      end

      // Last sample written back
      if (second && p4.valid && p4.last) status[slot4] <= S_FIN;

      if (record_done) status[fslot] <= S_IDLE;
    end
  end

  // Record bits, two per symbol; full words reach the record memory a clock later
  logic        word_write;
  logic [5:0]  word_addr;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (word_write) rec_mem[word_addr] <= word_data;
  end

  always_ff @(posedge clk) begin
    word_write <= 1'b0;
    if (inject) begin
      rec_count[uslot]  <= '0;
      have_first[uslot] <= 1'b0;
    end
    if (emit) begin
      rec_word[emit_slot]  <= {rec_word[emit_slot][29:0], emit_symbol};
      rec_count[emit_slot] <= rec_count[emit_slot] + 9'd2;
      word_write <= (rec_count[emit_slot][4:0] == 5'd30);
      word_addr  <= {emit_slot, rec_count[emit_slot][8:5]};
      word_data  <= {rec_word[emit_slot][29:0], emit_symbol};
      if (!have_first[emit_slot]) begin
        have_first[emit_slot]   <= 1'b1;
        first_age[emit_slot]    <= emit_age;
        first_timing[emit_slot] <= emit_timing;
        first_index[emit_slot]  <= emit_index;
      end
    end else if (tail_write && rec_count[fslot][4:0] != 5'd0) begin
      word_write <= 1'b1;
      word_addr  <= {fslot, rec_count[fslot][8:5]};
      word_data  <= rec_word[fslot] << (6'd32 - {1'b0, rec_count[fslot][4:0]});
    end
  end

  // Each step close releases the code traced at the slot's last step close
  // and traces back from the best state it takes now, for the next release.
  // The finalizer traces the flush of a gap or flush block.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tb_start[s]       = 1'b0;
      tb_start_state[s] = c0_result.best;
      tb_depth[s]       = 5'(TRACEBACK);
    end
    if (step_close && second && !rst) tb_start[slot1] = 1'b1;
    if (fstate == F_TRACE) begin
      tb_start[fslot]       = 1'b1;
      tb_start_state[fslot] = cap_result.best;
      tb_depth[fslot]       = cap.pending;
    end
  end

  // Finalizer sequence: capture the loop state from the ring, wait for the
  // slot's last trellis step, read its row, flush, then hand the block to
  // the shared finalizer
  // The row read waits for a clock without lane writes on the shared port
  assign capture_req = (fstate == F_ROW) && !lane_busy;

  always_ff @(posedge clk) tracing <= tb_busy[fslot] && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      fstate <= F_IDLE;
      fslot  <= '0;
    end else begin
      case (fstate)
        F_IDLE: if (fin_any) begin
          fslot  <= fin_pick;
          fstate <= F_CAPTURE;
        end

        F_CAPTURE: if (slot1 == fslot && !second) begin
          cap    <= p1.st;
          fstate <= F_WAIT;
        end

        F_WAIT: if (!trellis_busy[fslot] && !tb_busy[fslot]) fstate <= F_ROW;

        F_ROW: if (capture_req) begin
          cap_result  <= result[fslot];
          cap_traced  <= tb_traced[fslot];
          cap_cleared <= 1'b0;
          fstate      <= ((cur_gap[fslot] || cur_flush[fslot]) && cap.pending != 5'd0) ? F_TRACE : F_FLUSH;
        end

        F_TRACE: begin
          cap_path <= '0;
          fstate   <= F_TRACING;
        end

        // The flush codes come from the slot's traceback a clock after each
        // step, newest first
        F_TRACING: begin
          if (tracing) cap_path <= {cap_path[31:0], tb_traced[fslot]};
          if (!tb_busy[fslot]) fstate <= F_FLUSH;
        end

        // Gap or flush: every pending decision from the best state, then
        // only the loop state stays
        F_FLUSH: begin
          if (emit_flush) begin
            cap.pending <= cap.pending - 5'd1;
            cap_path    <= cap_path >> 2;
          end
          if (!(cur_gap[fslot] || cur_flush[fslot]) || cap.pending == 5'd0) begin
            if (cur_gap[fslot] || cur_flush[fslot]) begin
              cap.hunt    <= '0;
              cap.spacing <= 2'(STEP_SPACING);
              cap_cleared <= 1'b1;
            end
            fstate <= F_SETTLE;
          end
        end

        F_SETTLE: fstate <= F_TAIL;

        F_TAIL: if (tail_write) fstate <= F_START;

        F_START: fstate <= F_RECORD;

        F_RECORD: if (record_done) fstate <= F_IDLE;

        default: fstate <= F_IDLE;
      endcase
    end
  end

  block_finalizer #(
    .CTX_WORDS     (MULTIH_CTX_WORDS),
    .ADDR_BITS     (7),
    .AGE_BITS      (5),
    .TIME_CONSTANT (3)
  ) u_finalizer (
    .clk          (clk),
    .rst          (rst),
    .start        (fstate == F_START),
    .chan         (cur_chan[fslot]),
    .count        (rec_count[fslot]),
    .gap          (cur_gap[fslot]),
    .late         (cur_late[fslot]),
    .locked       (cap.locked && cap.present),
    .first        (cur_first[fslot]),
    .time_stamp   (cur_time[fslot]),
    .rate         (cur_rate[fslot]),
    .have_first   (have_first[fslot]),
    .first_index  (first_index[fslot]),
    .first_age    (first_age[fslot]),
    .first_timing (first_timing[fslot]),
    .done         (record_done),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .data_addr    (record_addr),
    .data_word    (rec_mem[{fslot, record_addr}]),
    .cancel       (ctx_cancel),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_chan      (st_chan),
    .st_addr      (store_addr),
    .st_last      (st_last)
  );

  assign st_slot = fslot;
  assign st_addr = store_addr;
  // The history read is registered, so it is addressed with the store word
  // of the next clock
  assign tb_read_age = 5'(store_addr + {6'd0, st_valid && st_ready} - 7'(HISTORY_FIRST));

  always_comb begin
    st_data = pack_word(cap, cap_result, capture_row, cap_traced, tb_read_word[fslot], store_addr);
    if (cap_cleared) begin
      if ((store_addr >= 7'd4 && store_addr <= 7'd13) || (store_addr >= 7'd18 && store_addr <= 7'd52)) st_data = '0;
      if (store_addr == 7'd17) st_data[9:8] = 2'b00;
    end
  end

`ifndef SYNTHESIS
  // A slot's next sample never enters before its loop update is written
  // back, the write-back comes eight clocks after entry, and a step close
  // never finds its slot's previous step still running
  logic       inflight [4];
  logic [3:0] age [4];
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        inflight[s] <= 1'b0;
        age[s]      <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) if (inflight[s]) age[s] <= age[s] + 4'd1;
      if (p1.valid && !second) begin
        assert (!inflight[slot1]) else $error("slot %0d sample entered before its loop update", slot1);
        inflight[slot1] <= 1'b1;
        age[slot1]      <= 4'd1;
      end
      if (second && p4.valid) begin
        assert (inflight[slot4] && age[slot4] == 4'd7)
          else $error("slot %0d written back in clock %0d after entry", slot4, age[slot4]);
        inflight[slot4] <= 1'b0;
      end
      if (!second && p1.valid && p1.st.event_flag && p1.st.spacing == 2'(STEP_SPACING))
        assert (!trellis_busy[slot1]) else $error("slot %0d step close before its last step ended", slot1);
    end
  end
`endif

endmodule
