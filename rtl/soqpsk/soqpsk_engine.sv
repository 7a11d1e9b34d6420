// SOQPSK-TG trellis engine with carrier, timing and frequency loops
//
// Four slots share one datapath. Their states circulate in a four-stage ring
// (p1 to p4), so each slot takes one sample every fourth clock and its loop
// and trellis updates are written back before its next sample enters. A
// slot's context enters its ring position from a shadow bank four words per
// turn, the block runs, and the slot is then finalized one at a time: gap or
// flush release, then the shared block finalizer for the record and the
// context store, which leaves the ring position four words per turn. Every
// released decision passes the differential decoder before it is recorded.
module soqpsk_engine
  import tlmrx_pkg::*;
  import soqpsk_context_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  output logic [3:0]  slot_free,
  input  logic        disp_valid,
  input  logic [1:0]  disp_slot,
  input  block_desc_t disp_desc,

  input  logic        ld_valid,
  input  logic [1:0]  ld_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  ld_addr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  `include "soqpsk_tables.svh"

  typedef struct packed {
    state_t      st;
    logic [31:0] rate;
    gains_t      gains;
    logic        valid;
    logic [8:0]  index;
    logic        last;
    logic [1:0]  slot;
    logic        run;
    logic [8:0]  requested;
    logic [8:0]  length;
    logic [8:0]  start;
    logic [4:0]  chan;
    logic [8:0]  count;
    logic        have_first;
  } bundle_t;

  // Ring registers hold the state as context words, so a context can move
  // through a slot's ring position one group of four words per turn
  typedef struct packed {
    logic [CTX_USED-1:0][35:0] words;
    logic [31:0] rate;
    gains_t      gains;
    logic        valid;
    logic [8:0]  index;
    logic        last;
    logic [1:0]  slot;
    logic        run;
    logic [8:0]  requested;
    logic [8:0]  length;
    logic [8:0]  start;
    logic [4:0]  chan;
    logic [8:0]  count;
    logic        have_first;
  } ring_t;

  typedef enum logic [1:0] {S_IDLE, S_RUN, S_FIN} slot_status_t;

  typedef struct packed {
    logic [4:0]  chan;
    logic        gap;
    logic        late;
    logic        first;
    logic [47:0] time_stamp;
  } record_desc_t;

  typedef struct packed {
    logic [5:0]  age;
    logic [8:0]  index;
    logic [31:0] timing;
  } first_bit_t;

  // Wide selects are split into groups of at most GROUP bits, each under its
  // own copy of the select register. Some bits take two LUTs on the select,
  // so 48 bits keep every copy near 64 loads.
  localparam int GROUP       = 48;
  localparam int RING_BITS   = $bits(ring_t);
  localparam int RING_COPIES = (RING_BITS + GROUP - 1) / GROUP;
  localparam int WORDS_LOW   = RING_BITS - 36 * CTX_USED;

  localparam state_t ACQUISITION = acquisition_state();

  // Bits of each stored word. Bit 35 of word 22 repeats bit 34 and is not held.
  function automatic logic [35:0] word_mask(input int n);
    logic [35:0] m;
    m = pack_word('1, 6'(n));
    if (n == 22) m[35] = 1'b0;
    return m;
  endfunction

  typedef logic [31:0][35:0] word_masks_t;

  function automatic word_masks_t word_masks();
    word_masks_t m;
    for (int n = 0; n < 32; n++) m[n] = word_mask(n);
    return m;
  endfunction

  localparam word_masks_t WORD_MASK = word_masks();

  function automatic logic [CTX_USED-1:0][35:0] to_words(input state_t s);
    logic [CTX_USED-1:0][35:0] w;
    for (int n = 0; n < CTX_USED; n++) w[n] = pack_word(s, 6'(n)) & word_mask(n);
    return w;
  endfunction

  function automatic bundle_t ring_view(input ring_t r);
    bundle_t v;
    v.st = '0;
    for (int n = 0; n < CTX_USED; n++) v.st = unpack_word(v.st, 6'(n), r.words[n]);
    v.rate     = r.rate;
    v.gains    = r.gains;
    v.valid    = r.valid;
    v.index    = r.index;
    v.last     = r.last;
    v.slot      = r.slot;
    v.run       = r.run;
    v.requested = r.requested;
    v.length    = r.length;
    v.start     = r.start;
    v.chan      = r.chan;
    v.count     = r.count;
    v.have_first = r.have_first;
    return v;
  endfunction

  // Slot rotation: p1 holds slot turn, p2 turn-1, p3 turn-2, p4 turn-3
  logic [1:0] turn;
  logic [1:0] slot3, slot4;

  assign slot3 = turn - 2'd2;
  assign slot4 = turn + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) turn <= '0;
    else     turn <= turn + 2'd1;
  end

  // Per-slot block control
  slot_status_t status [4];
  logic         cur_release [4];    // gap or flush: release every pending decision

  // Pending descriptors sit in distributed RAM. Their ctx_valid bits are
  // registers apart, because a cancel clears several of them in one clock.
  // The record fields go to a second RAM by bank and slot, so a slot's next
  // descriptor never overwrites those of the block being finalized.
  logic         pend_valid [4];
  block_desc_t  pend_desc [4];
  logic         pend_context [4];
  logic         pend_bank [4];
  logic         next_bank [4];
  logic         run_bank [4];
  record_desc_t record_desc [8];
  record_desc_t record_fields;
  logic         ld_done [4];

  always_comb for (int s = 0; s < 4; s++) slot_free[s] = !pend_valid[s] && !rst;

  // Context banks: slot, bank, word
  logic [35:0] bank_mem [512];
  logic [8:0]  bank_rd_addr;
  logic [35:0] bank_rd_data;
  logic        load_bank;

  assign load_bank = pend_valid[ld_slot] ? pend_bank[ld_slot] : next_bank[ld_slot];

  always_ff @(posedge clk) begin
    if (ld_valid && !rst) bank_mem[{ld_slot, load_bank, ld_addr[5:0]}] <= ld_data;
    bank_rd_data <= bank_mem[bank_rd_addr];
  end

  // Ring registers and their state views
  ring_t   p1r, p2r, p3r, p4r;
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t p1, p2, p3, p4;
  /* verilator lint_on UNUSEDSIGNAL */

  assign p1 = ring_view(p1r);
  assign p2 = ring_view(p2r);
  assign p3 = ring_view(p3r);
  assign p4 = ring_view(p4r);
  logic    p4_next_valid;
  logic [8:0] p4_next_index;
  logic    p4_next_last;

  // Sample reads for the slot two clocks ahead of p1, decided a clock early
  // from its ring position in p2. The count written back at p4 already
  // includes the read before.
  logic       read_request;
  logic       read_last;
  logic [8:0] read_index;


  always_ff @(posedge clk) begin
    read_request <= !rst && p2.run && (p2.requested < p2.length);
    read_last  <= (p2.requested + 9'd1 == p2.length);
    read_index <= p2.requested;
    rd_chan    <= p2.chan;
    rd_addr    <= p2.start + p2.requested;
  end

  assign rd_en = read_request;

  // Carrier table: read at the p3 to p4 edge, registered again into p1
  logic signed [17:0] cos_rom, sin_rom, cos_q, sin_q;
  logic [9:0]         cos_addr;

  // One table read on both ports of one EBR
  logic signed [17:0] carrier_table [1024];

  initial for (int n = 0; n < 1024; n++) carrier_table[n] = SOQPSK_COS[n];

  always_ff @(posedge clk) begin
    cos_rom <= carrier_table[cos_addr];
    sin_rom <= carrier_table[cos_addr + 10'd768];
    cos_q   <= cos_rom;
    sin_q   <= sin_rom;
  end

  // Stage 1: derotation products, rail rotation, tap lookup

  logic signed [15:0] in_i, in_q;
  logic [5:0]         bin;
  logic [6:0]         tap_index1;

  assign in_i = rd_data[35:20];
  assign in_q = rd_data[19:4];
  assign bin  = p1.st.timing[31:26];
  assign tap_index1 = bin[5] ? {1'b0, bin} - 7'd32 : 7'd31 - {1'b0, bin};

  logic signed [33:0] s2_m_ic, s2_m_qs, s2_m_qc, s2_m_is;
  logic [2:0][16:0]   s2_tap;

  // Derotation products, registered in the multipliers
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_ic, product_qs, product_qc, product_is;
  /* verilator lint_on UNUSEDSIGNAL */

  soqpsk_mult u_mult_ic (.clk(clk), .clear(1'b0), .a(cos_q), .b(18'(in_i)), .product(product_ic));
  soqpsk_mult u_mult_qs (.clk(clk), .clear(1'b0), .a(sin_q), .b(18'(in_q)), .product(product_qs));
  soqpsk_mult u_mult_qc (.clk(clk), .clear(1'b0), .a(cos_q), .b(18'(in_q)), .product(product_qc));
  soqpsk_mult u_mult_is (.clk(clk), .clear(1'b0), .a(sin_q), .b(18'(in_i)), .product(product_is));

  assign s2_m_ic = product_ic[33:0];
  assign s2_m_qs = product_qs[33:0];
  assign s2_m_qc = product_qc[33:0];
  assign s2_m_is = product_is[33:0];
  logic [3:0]         s2_power_shift;
  logic [1:0]         s2_low, s2_high;
  logic signed [23:0] s2_y, s2_x;
  logic [9:0]         s2_level;
  logic               s2_present;
  logic [14:0]        s2_lock_on;
  logic [12:0]        s2_middle_offset;
  logic               s2_middle_carry;
  logic [23:0]        s2_abs_wi;
  logic               s2_sign0;
  logic               s2_event, s2_negative;
  logic signed [12:0] s2_timing_error;
  logic [15:0]        s2_error_fits;
  logic [4:0]         s2_tp_shift, s2_ti_shift, s2_pp_shift, s2_pi_shift;
  logic               s2_tp_on, s2_ti_on, s2_pp_on, s2_pi_on;

  function automatic logic signed [11:0] saturate12(input logic signed [34:0] v);
    if ((&v[34:11]) || !(|v[34:11])) return v[11:0];
    else if (v[34])                  return -12'sd2048;
    else                             return 12'sd2047;
  endfunction

  // The discriminator shifted right by 2 + 2 k fits in 12 bits
  function automatic logic error_fits(input logic [34:0] d, input int k);
    logic fits;
    fits = 1'b1;
    for (int b = 13 + 2 * k; b < 34; b++) fits &= (d[b] == d[34]);
    return fits;
  endfunction

  // Gain term error << (code - 1), zero for code 0, with the code already
  // split into its shift and gate
  function automatic logic [31:0] shifted_term(input logic signed [12:0] error, input logic on, input logic [4:0] shift);
    return on ? 32'(error) << shift : 32'd0;
  endfunction

  // The outer taps share one EBR on its two ports, which leaves an EBR for the
  // record memory. Both take ram_style, or yosys maps them to logic.
  (* ram_style = "block" *) logic [16:0] tap_table [128];

  initial for (int n = 0; n < 128; n++) tap_table[n] = (n < 96) ? SOQPSK_TAPS[n] : '0;

  always_ff @(posedge clk) begin
    s2_tap[0] <= tap_table[7'd32 + {1'b0, bin}];
    s2_tap[2] <= tap_table[7'd95 - {1'b0, bin}];
  end

  always_ff @(posedge clk) begin
    logic [4:0]         m;
    logic signed [23:0] wi, wq;
    logic               sign0;
    logic [9:0]         level;
    logic [8:0]         neighbour;
    s2_tap[1] <= SOQPSK_TAPS[tap_index1];
    m = msb24({4'd0, p1.st.power});
    s2_power_shift <= (m > 5'd6) ? 4'(m - 5'd6) : 4'd0;

    // Rail rotation and normalization
    wi = p1.st.parity ? p1.st.acc[1] : p1.st.acc[0];
    wq = p1.st.parity ? p1.st.acc[0] : p1.st.acc[1];
    s2_y <= wi >>> p1.st.shift;
    s2_x <= wq >>> p1.st.shift;
    level = 10'(p1.st.amplitude >> p1.st.shift);
    s2_level <= level;
    s2_present <= |p1.st.amplitude[23:8];
    s2_lock_on <= {level, 5'd0} + {2'd0, level, 3'd0};
    s2_abs_wi <= wi[23] ? 24'(-wi) : 24'(wi);

    sign0 = !wi[23];
    s2_sign0 <= sign0;

    // Event and phase-error sign for the stage 2 loop terms
    s2_event    <= p1.st.event_flag && p1.valid;
    s2_negative <= p1.st.event_flag && p1.valid && (p1.st.sign1 != p1.st.parity);

    // Shifts and gates of the stage 2 loop terms, and the frequency error's
    // saturation for every power shift, so stage 2 selects without decoding
    s2_tp_shift <= p1.gains.timing_proportional - 5'd1;
    s2_ti_shift <= p1.gains.timing_integral - 5'd1;
    s2_pp_shift <= p1.gains.phase_proportional - 5'd1;
    s2_pi_shift <= p1.gains.phase_integral - 5'd1;
    s2_tp_on <= p1.st.event_flag && p1.valid && p1.gains.timing_proportional != 5'd0;
    s2_ti_on <= p1.gains.timing_integral != 5'd0;
    s2_pp_on <= p1.st.event_flag && p1.valid && p1.gains.phase_proportional != 5'd0;
    s2_pi_on <= p1.st.event_flag && p1.valid && p1.gains.phase_integral != 5'd0;
    for (int k = 0; k < 16; k++) s2_error_fits[k] <= error_fits(p1.st.discriminator, k);

    // Previous bit's off-rail value less its neighbours' expected part. The
    // part goes to stage 2 as an addend and carry, zero when the rail sign
    // changed and negated for a positive rail, so one adder there finishes it.
    neighbour = 9'(({3'd0, level} + {1'b0, level, 2'b0}) >> 3);
    if (p1.st.sign2 != sign0) s2_middle_offset <= '0;
    else if (sign0)           s2_middle_offset <= ~{3'd0, neighbour, 1'b0};
    else                      s2_middle_offset <= {3'd0, neighbour, 1'b0};
    s2_middle_carry <= p1.st.sign2 == sign0 && sign0;
    s2_timing_error <= '0;
    if (p1.st.sign2 != sign0) s2_timing_error <= p1.st.sign2 ? -$signed(p1.st.middle) : $signed(p1.st.middle);
    s2_low  <= metric_greater(p1.st.metric[1], p1.st.metric[0]) ? 2'd1 : 2'd0;
    s2_high <= metric_greater(p1.st.metric[3], p1.st.metric[2]) ? 2'd3 : 2'd2;
    p2r <= p1r;
    if (rst) {p2r.valid, p2r.run} <= '0;
  end

  // Stage 2: derotated sample, loop-gain shifts, discriminator error
  logic signed [12:0] s2_cleared;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]        middle_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign middle_sum = {p2.st.middle, s2_middle_carry} + {s2_middle_offset, s2_middle_carry};
  assign s2_cleared = middle_sum[13:1];

  logic signed [17:0] s3_ui, s3_uq;
  logic [2:0][16:0]   s3_tap;
  logic signed [11:0] s3_y, s3_x;
  logic [5:0]         s3_isi;
  logic               s3_locked, s3_flag;
  logic [23:0]        s3_abs_wi;
  logic               s3_sign0;
  logic [31:0]        s3_tp, s3_ti, s3_phase_term, s3_integral_term;
  logic               s3_negative;
  logic [1:0]         s3_best;
  logic signed [11:0] s3_frequency_error;
  logic [31:0]        s3_base_phase;
  logic signed [34:0] s3_rate_sum;
  logic               s3_event;
  logic [2:0]         s3_valid_copy;
  logic [4:0]         s3_frequency_shift;
  logic               s3_frequency_on;
  logic [1:0][15:0]   s3_metric_step;

  // Stage 3 select copies
  for (genvar k = 0; k < 3; k++) begin : g_valid3
    (* keep *) always_ff @(posedge clk) s3_valid_copy[k] <= p2.valid && !rst;
  end

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] sum_i, sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] error;
    logic               event2, negative, lock_compare, lock_next;
    logic [23:0]        lock_bar, flag_bar;
    sum_i = 35'(s2_m_ic) + 35'(s2_m_qs);
    sum_q = 35'(s2_m_qc) - 35'(s2_m_is);
    s3_ui <= sum_i[33:16];
    s3_uq <= sum_q[33:16];
    s3_tap <= s2_tap;
    s3_y <= saturate12(35'(s2_y));
    s3_x <= saturate12(35'(s2_x));
    s3_isi <= 6'(({2'd0, s2_level} + {1'b0, s2_level, 1'b0}) >> 5);
    // Strict compares and an amplitude of at least 256 keep a silent channel unlocked
    lock_bar = p2.st.locked    ? {10'd0, s2_level, 4'd0} : {9'd0, s2_level, 5'd0};
    flag_bar = p2.st.lock_flag ? {10'd0, s2_level, 4'd0} : {9'd0, s2_lock_on};
    lock_compare = s2_present && $signed(p2.st.lock_level) > $signed(lock_bar);
    s3_locked <= lock_compare;
    s3_flag   <= s2_present && $signed(p2.st.lock_mean) > $signed(flag_bar);
    s3_abs_wi <= s2_abs_wi;
    error = 12'(($signed(p2.st.discriminator) >>> 2) >>> {s2_power_shift, 1'b0});
    if (s2_error_fits[s2_power_shift]) s3_frequency_error <= error;
    else if (p2.st.discriminator[34])  s3_frequency_error <= -12'sd2048;
    else                               s3_frequency_error <= 12'sd2047;
    s3_sign0 <= s2_sign0;

    // Loop terms of an event. Without one the gate is off, so the term is
    // zero. A negative phase term leaves here complemented and takes its +1
    // as the carry into the stage 3 sums.
    event2   = s2_event && !rst;
    negative = s2_negative && !rst;
    s3_event <= event2;

    // Shift and gate of the stage 3 frequency term. The gate takes the lock
    // decision that stage 4 writes back, so the term sees this sample's lock
    // as before and the loop's feedback stays one sample.
    lock_next = event2 ? lock_compare : p2.st.locked;
    s3_frequency_shift <= p2.gains.frequency - 5'd1;
    s3_frequency_on    <= p2.valid && !rst && p2.gains.frequency != 5'd0 && !lock_next;

    s3_tp    <= shifted_term(s2_timing_error, s2_tp_on && !rst, s2_tp_shift);
    s3_ti    <= shifted_term(s2_timing_error, s2_ti_on, s2_ti_shift);
    s3_phase_term    <= shifted_term(s2_cleared, s2_pp_on && !rst, s2_pp_shift) ^ {32{negative}};
    s3_integral_term <= shifted_term(s2_cleared, s2_pi_on && !rst, s2_pi_shift) ^ {32{negative}};
    s3_negative      <= negative;
    s3_metric_step[0] <= p2.st.metric[1] - p2.st.metric[0];
    s3_metric_step[1] <= p2.st.metric[3] - p2.st.metric[2];
    s3_best <= metric_greater(p2.st.metric[s2_high], p2.st.metric[s2_low]) ? s2_high : s2_low;
    s3_base_phase <= p2.st.phase + p2.st.frequency;
    s3_rate_sum   <= $signed({3'b0, p2.rate}) + $signed(35'($signed(p2.st.timing_integral)));
    p3r <= p2r;
    if (rst) {p3r.valid, p3r.run} <= '0;
  end

  // Stage 3: filter and discriminator products, loop errors, branch metrics
  logic signed [5:0][17:0] s4_product;
  logic signed [33:0] s4_c1, s4_c2;

  // Filter products, registered in the multipliers. The taps come from EBR
  // and pass a fabric register first, because the multiplier's own input
  // register needs 3 ns of setup. The products are cleared for an empty ring
  // position, so the accumulators hold without a multiplexer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [5:0][35:0] filter_product;
  logic signed [35:0]      product_c1, product_c2;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 3; k++) begin : g_filter
    soqpsk_mult u_mult_i (
      .clk(clk), .clear(!s3_valid_copy[2]), .a(s3_ui), .b({1'b0, s3_tap[k]}), .product(filter_product[2*k]));
    soqpsk_mult u_mult_q (
      .clk(clk), .clear(!s3_valid_copy[2]), .a(s3_uq), .b({1'b0, s3_tap[k]}), .product(filter_product[2*k+1]));
    assign s4_product[2*k]   = filter_product[2*k][33:16];
    assign s4_product[2*k+1] = filter_product[2*k+1][33:16];
  end

  // Discriminator products of this sample and the previous one
  soqpsk_mult u_mult_c1 (.clk(clk), .clear(1'b0), .a(18'($signed(s3_uq[16:0]))), .b(18'($signed(p3.st.prev_i))), .product(product_c1));
  soqpsk_mult u_mult_c2 (.clk(clk), .clear(1'b0), .a(18'($signed(s3_ui[16:0]))), .b(18'($signed(p3.st.prev_q))), .product(product_c2));

  assign s4_c1 = product_c1[33:0];
  assign s4_c2 = product_c2[33:0];
  logic [17:0]        s4_magnitude;
  logic signed [16:0] s4_ui, s4_uq;
  logic signed [12:0] s4_lock_error;
  logic               s4_locked, s4_flag;
  logic [23:0]        s4_amplitude;
  logic [24:0]        s4_keep_low, s4_keep_high;
  logic [31:0]        s4_phase, s4_ti_sum, s4_frequency_step;
  logic [12:0]        s4_middle;
  logic               s4_sign0, s4_release;
  logic [3:0][15:0]   s4_m0, s4_m1;
  logic [3:0]         s4_take;
  logic [31:0]        s4_step;

  // Next carrier phase, early enough to address the carrier table
  logic [31:0] phase_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_sum  = {s3_base_phase, s3_negative} + {s3_phase_term, s3_negative};
  assign phase_next = s3_valid_copy[0] ? phase_sum[32:1] : p3.st.phase;

  always_ff @(posedge clk) begin
    logic signed [12:0] abs_y, abs_x;
    logic signed [25:0] amp_delta;
    logic signed [15:0] ypi, ymi;
    logic signed [34:0] step;
    logic               locked;
    logic [31:0]        frequency_term;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0]        frequency_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    s4_magnitude <= (s3_ui[17] ? 18'(-s3_ui) : 18'(s3_ui)) + (s3_uq[17] ? 18'(-s3_uq) : 18'(s3_uq));
    s4_ui <= s3_ui[16:0];
    s4_uq <= s3_uq[16:0];

    // Lock and amplitude
    locked = s3_event ? s3_locked : p3.st.locked;
    s4_locked <= locked;
    s4_flag   <= s3_event ? s3_flag : p3.st.lock_flag;
    abs_y = s3_y[11] ? -13'(s3_y) : 13'(s3_y);
    abs_x = s3_x[11] ? -13'(s3_x) : 13'(s3_x);
    s4_lock_error <= abs_y - abs_x;
    amp_delta = $signed({2'b0, s3_abs_wi}) - $signed({2'b0, p3.st.amplitude});
    s4_amplitude <= 24'($signed({2'b0, p3.st.amplitude}) + (amp_delta >>> 5));

    // The shift is kept while amplitude >> shift lies in [200, 600]. The band
    // is formed here as amplitude limits, so stage 4 only compares.
    s4_keep_low  <= 25'd200 << p3.st.shift;
    s4_keep_high <= 25'd601 << p3.st.shift;

    // Phase and frequency loops
    s4_phase <= phase_next;
    frequency_term = s3_frequency_on ? 32'(s3_frequency_error) << s3_frequency_shift : 32'd0;
    frequency_sum  = {frequency_term, s3_negative} + {s3_integral_term, s3_negative};
    s4_frequency_step <= frequency_sum[32:1];
    s4_middle <= 13'(s3_x);
    s4_sign0 <= s3_sign0;
    s4_ti_sum <= p3.st.timing_integral + s3_ti;
    s4_release <= p3.st.survivor[s3_best][DECISION_DELAY-1];

    // Branch metrics: a(k) y - a(k) a(k-2) isi
    ypi = 16'(s3_y) + 16'(s3_isi);
    ymi = 16'(s3_y) - 16'(s3_isi);
    for (int n = 0; n < 4; n++) begin
      s4_m0[n] <= n[1] ? p3.st.metric[2*n[0]] + ypi     : p3.st.metric[2*n[0]] - ypi;
      s4_m1[n] <= n[1] ? p3.st.metric[2*n[0] + 1] + ymi : p3.st.metric[2*n[0] + 1] - ymi;
    end

    // Compare-select decisions. The two candidates differ by the metric step
    // and twice the ISI term, so stage 4 only selects.
    for (int n = 0; n < 4; n++) begin
      logic [15:0] difference;
      difference = n[1] ? s3_metric_step[n[0]] - {9'd0, s3_isi, 1'b0} : s3_metric_step[n[0]] + {9'd0, s3_isi, 1'b0};
      s4_take[n] <= !difference[15] && difference != 16'd0;
    end

    // NCO input
    step = s3_rate_sum + $signed(35'($signed(s3_tp)));
    if (!s3_valid_copy[1] || step[34]) s4_step <= 32'd0;
    else if (|step[33:32])             s4_step <= 32'hFFFF_FFFF;
    else                               s4_step <= step[31:0];
    p4r <= p3r;
    if (rst) {p4r.valid, p4r.run} <= '0;
  end

  // Stage 4 select copies. An empty ring position has no event, zero
  // products and zero steps, so most of the state holds by itself and only
  // the sample history needs the valid copies.
  logic [9:0] s4_event_copy;
  logic [1:0] s4_valid_copy;

  for (genvar k = 0; k < 10; k++) begin : g_event4
    (* keep *) always_ff @(posedge clk) s4_event_copy[k] <= p3.st.event_flag && p3.valid && !rst;
  end

  for (genvar k = 0; k < 2; k++) begin : g_valid4
    (* keep *) always_ff @(posedge clk) s4_valid_copy[k] <= p3.valid && !rst;
  end

  // Stage 4: state update, back to p1
  state_t  updated;
  logic    emit_ring;

  // Timing integrator held within rate / 512
  logic [31:0] s4_ti_limit, s4_ti_clamped;

  assign s4_ti_limit = {9'd0, p4.rate[31:9]};

  always_comb begin
    if ($signed(s4_ti_sum) > $signed(s4_ti_limit))       s4_ti_clamped = s4_ti_limit;
    else if ($signed(s4_ti_sum) < -$signed(s4_ti_limit)) s4_ti_clamped = -s4_ti_limit;
    else                                                 s4_ti_clamped = s4_ti_sum;
  end

  always_comb begin
    state_t s;
    logic [32:0] timing_sum;
    logic        take1;
    logic signed [25:0] lock_delta, mean_delta;
    logic [23:0]        acc_base;
    s = p4.st;
    take1 = 1'b0;
    lock_delta = '0;
    mean_delta = '0;

    // Matched-filter accumulators, one adder each after the event select
    for (int k = 0; k < 6; k++) begin
      if (!s4_event_copy[k / 3]) acc_base = p4.st.acc[k];
      else if (k < 4)            acc_base = p4.st.acc[k+2];
      else                       acc_base = '0;
      s.acc[k] = acc_base + 24'($signed(s4_product[k]));
    end

    // Frequency discriminator state
    if (s4_valid_copy[0]) begin
      s.power = 20'($signed({3'b0, p4.st.power}) +
                    (($signed({5'b0, s4_magnitude}) - $signed({3'b0, p4.st.power})) >>> 5));
      s.prev2_i = p4.st.prev_i;
      s.prev2_q = p4.st.prev_q;
    end
    if (s4_valid_copy[1]) begin
      s.prev_i        = s4_ui;
      s.prev_q        = s4_uq;
      s.discriminator = 35'(s4_c1) - 35'(s4_c2);
    end

    // Symbol event
    s.locked    = s4_locked;
    s.lock_flag = s4_flag;
    if (s4_event_copy[2]) begin
      s.amplitude  = s4_amplitude;
      s.shift      = ({1'b0, s4_amplitude} >= s4_keep_low && {1'b0, s4_amplitude} < s4_keep_high) ?
                     p4.st.shift : amplitude_shift(s4_amplitude);
      lock_delta   = ($signed(26'(s4_lock_error)) <<< 8) - $signed(26'($signed(p4.st.lock_level)));
      s.lock_level = 24'($signed(26'($signed(p4.st.lock_level))) + (lock_delta >>> 8));
      mean_delta   = ($signed(26'(s4_lock_error)) <<< 8) - $signed(26'($signed(p4.st.lock_mean)));
      s.lock_mean  = 24'($signed(26'($signed(p4.st.lock_mean))) + (mean_delta >>> 9));
    end

    if (s4_event_copy[3]) begin
      if (p4.st.pending == 6'(DECISION_DELAY)) begin
        s.decision2 = p4.st.decision1;
        s.decision1 = s4_release;
      end else begin
        s.pending = p4.st.pending + 6'd1;
      end
    end

    for (int n = 0; n < 4; n++) begin
      take1 = s4_take[n];
      if (s4_event_copy[3 + n / 2]) s.metric[n] = take1 ? s4_m1[n] : s4_m0[n];
      if (s4_event_copy[5 + n]) s.survivor[n] = {p4.st.survivor[2*n[0] + (take1 ? 1 : 0)][30:0], n[1]};
    end

    if (s4_event_copy[9]) begin
      s.sign2  = p4.st.sign1;
      s.sign1  = s4_sign0;
      s.middle = s4_middle;
      s.parity = !p4.st.parity;
      s.timing_integral = s4_ti_clamped;
    end

    s.frequency  = p4.st.frequency + s4_frequency_step;
    s.phase      = s4_phase;
    timing_sum   = {1'b0, p4.st.timing} + {1'b0, s4_step};
    s.timing     = timing_sum[31:0];
    if (s4_valid_copy[1]) s.event_flag = timing_sum[32];
    updated = s;
  end

  assign emit_ring = p4.valid && p4.st.event_flag && p4.st.pending == 6'(DECISION_DELAY);

  // Injection of a new block's state at the p4 to p1 edge
  logic             inject, inject_next, fresh_next;
  logic             shift_next, unload_next, wipe_next;
  logic             flush_decision1, flush_decision2;
  logic             use_context;
  logic [3:0][35:0] buffer;
  logic [31:0]      load_rate;
  logic [8:0]       load_length, load_start;
  logic [4:0]       load_chan;
  gains_t           load_gains;
  logic [1:0]       uslot;
  logic             uread_valid;
  logic [5:0]       uread_word;

  assign cos_addr = phase_next[31:22];

  // Ring write-back. A context moves through the slot's ring position one
  // group of four words per turn as the position passes p4: every group
  // steps down a row, the load buffer enters the top row (words 20 to 23)
  // and the bottom row (words 0 to 3) leaves for the store buffer. A load
  // shifts six turns in a row. A store waits on the finalizer, so the bits
  // that carry a wider word through a narrower one hold between its shifts.
  // The acquisition state and the history clear of a gap or flush are
  // constants and drive the flip-flops' set and reset inputs.
  //
  // An acquisition start clears the hold bits too. Between the shifts of a
  // store the position passes the update, which adds zero to the frequency,
  // timing and accumulator fields, so on the device a hold bit never reaches
  // the narrower word below it. In a four-state run an unknown hold bit
  // makes that whole sum unknown, and a store leaves the hold bits with the
  // load buffer's value, which is unknown until the engine's first load.
  localparam logic [2:0] K_NONE = 3'd0, K_PASS = 3'd1, K_HOLD = 3'd2, K_STATE = 3'd3, K_HISTORY = 3'd4,
                         K_DECISION = 3'd5, K_BLOCK = 3'd6;

  typedef logic [2:0] ring_kinds_t [RING_BITS];

  function automatic ring_kinds_t ring_kinds();
    ring_kinds_t kind;
    state_t      history;
    logic [35:0] own, cleared, below, above;
    int          n, j, column;
    history         = history_mask();
    history.pending = '1;
    for (int b = 0; b < WORDS_LOW; b++) kind[b] = K_BLOCK;
    for (int b = WORDS_LOW; b < RING_BITS; b++) begin
      n      = (b - WORDS_LOW) / 36;
      j      = (b - WORDS_LOW) % 36;
      column = n % 4;
      own     = word_mask(n);
      cleared = pack_word(history, 6'(n));
      below   = '0;
      above   = '0;
      for (int m = column; m < n; m += 4) below |= word_mask(m);
      for (int m = n + 4; m < CTX_USED; m += 4) above |= word_mask(m);
      if (n == 14 && (j == 24 || j == 25)) kind[b] = K_DECISION;
      else if (own[j])                     kind[b] = cleared[j] ? K_HISTORY : K_STATE;
      else if (above[j])                   kind[b] = K_HOLD;
      else if (below[j])                   kind[b] = K_PASS;
      else                                 kind[b] = K_NONE;
    end
    return kind;
  endfunction

  localparam ring_kinds_t KIND = ring_kinds();

  function automatic bit kind_present(input int low, input int size, input logic [2:0] kind);
    for (int b = low; b < low + size; b++) if (KIND[b] == kind) return 1'b1;
    return 1'b0;
  endfunction

  ring_t update_ring, load_ring, fresh_ring, shifted_ring, wipe_ring;
  logic [RING_BITS-1:0] p1_bits;

  always_comb begin
    update_ring        = p4r;
    update_ring.words  = to_words(updated);
    update_ring.valid  = p4_next_valid && !rst;
    update_ring.index  = p4_next_index;
    update_ring.last   = p4_next_last;
    update_ring.run    = p4r.run && !(p4_next_valid && p4_next_last) && !rst;
    update_ring.requested = p4r.requested + 9'(p4_next_valid);
    update_ring.count  = p4r.count + 9'(emit_ring);
    update_ring.have_first = p4r.have_first || emit_ring;
    load_ring          = '0;
    load_ring.rate     = load_rate;
    load_ring.gains    = load_gains;
    load_ring.slot     = uslot;
    load_ring.run      = 1'b1;
    load_ring.length   = load_length;
    load_ring.start    = load_start;
    load_ring.chan     = load_chan;
    fresh_ring         = load_ring;
    fresh_ring.words   = to_words(ACQUISITION);
    shifted_ring       = p4r;
    shifted_ring.words = {buffer, p4r.words[CTX_USED-1:4]};
    wipe_ring          = '0;
    wipe_ring.words[14][25:24] = {flush_decision2, flush_decision1};
  end

  for (genvar g = 0; g < RING_COPIES; g++) begin : g_ring
    localparam int LOW  = g * GROUP;
    localparam int SIZE = (RING_BITS - LOW < GROUP) ? RING_BITS - LOW : GROUP;
    localparam bit HAS_LOAD    = kind_present(LOW, SIZE, K_BLOCK);
    localparam bit HAS_STATE   = kind_present(LOW, SIZE, K_STATE) || kind_present(LOW, SIZE, K_HISTORY) ||
                                 kind_present(LOW, SIZE, K_DECISION);
    localparam bit HAS_SHIFT   = HAS_STATE || kind_present(LOW, SIZE, K_HOLD);
    localparam bit HAS_WIPE    = kind_present(LOW, SIZE, K_DECISION);
    localparam bit HAS_CLEAR   = kind_present(LOW, SIZE, K_HISTORY);
    logic            take_last, take_fresh, shift, wipe, clear;
    logic [SIZE-1:0] bits;

    if (HAS_LOAD) begin : g_last
      (* keep *) always_ff @(posedge clk) take_last <= inject_next && !rst;
    end else begin : g_no_last
      assign take_last = 1'b0;
    end

    if (HAS_SHIFT) begin : g_fresh
      (* keep *) always_ff @(posedge clk) take_fresh <= fresh_next && !rst;
    end else begin : g_no_fresh
      assign take_fresh = 1'b0;
    end

    if (HAS_SHIFT) begin : g_shift
      (* keep *) always_ff @(posedge clk) shift <= shift_next && !rst;
    end else begin : g_no_shift
      assign shift = 1'b0;
    end

    if (HAS_WIPE) begin : g_wipe
      (* keep *) always_ff @(posedge clk) wipe <= wipe_next && !rst;
    end else begin : g_no_wipe
      assign wipe = 1'b0;
    end

    if (HAS_CLEAR) begin : g_clear
      (* keep *) always_ff @(posedge clk) clear <= (fresh_next || wipe_next) && !rst;
    end else begin : g_no_clear
      assign clear = 1'b0;
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < SIZE; b++) begin
        case (KIND[LOW + b])
          K_PASS:  bits[b] <= shifted_ring[LOW + b];
          K_HOLD: begin
            if (take_fresh) bits[b] <= 1'b0;
            else if (shift) bits[b] <= shifted_ring[LOW + b];
            else            bits[b] <= p4r[LOW + b];
          end
          K_STATE: begin
            if (take_fresh) bits[b] <= fresh_ring[LOW + b];
            else if (shift) bits[b] <= shifted_ring[LOW + b];
            else            bits[b] <= update_ring[LOW + b];
          end
          K_HISTORY: begin
            if (clear)      bits[b] <= 1'b0;
            else if (shift) bits[b] <= shifted_ring[LOW + b];
            else            bits[b] <= update_ring[LOW + b];
          end
          K_DECISION: begin
            if (take_fresh) bits[b] <= 1'b0;
            else if (wipe)  bits[b] <= wipe_ring[LOW + b];
            else if (shift) bits[b] <= shifted_ring[LOW + b];
            else            bits[b] <= update_ring[LOW + b];
          end
          K_BLOCK: begin
            if (take_last) bits[b] <= load_ring[LOW + b];
            else           bits[b] <= update_ring[LOW + b];
          end
          default: bits[b] <= 1'b0;
        endcase
      end
    end

    assign p1_bits[LOW +: SIZE] = bits;
  end

  assign p1r = p1_bits;

  always_ff @(posedge clk) begin
    p4_next_valid <= read_request && !rst;
    p4_next_index <= read_index;
    p4_next_last  <= read_last;
  end

  // Output bits: the ring releases at p4, the finalizer flushes
  logic [31:0]      rec_word [4];
  (* ram_style = "block" *) logic [31:0] rec_mem [64];

  logic        emit;
  logic [1:0]  emit_slot;
  logic        emit_bit;
  logic [5:0]  emit_age;
  logic [31:0] emit_timing;
  logic [8:0]  emit_index;
  logic        emit_flush;
  logic        tail_write;

  // Finalizer
  typedef enum logic [3:0] {
    F_IDLE, F_CAPTURE, F_BEST, F_FLUSH, F_WIPE, F_SETTLE, F_TAIL, F_LATCH, F_RECORD
  } fin_state_t;

  fin_state_t  fstate;
  logic [1:0]  fslot;
  logic [1:0]  tail_slot;
  logic [1:0][1:0] start_slot;
  logic [5:0]  flush_pending;
  logic [4:0]  flush_index;
  logic        flush_wrap;
  logic [31:0] cap_timing;
  logic [8:0]  cap_length;
  logic [8:0]  flush_count;
  logic        flush_have_first;
  logic        cap_lock;
  logic [31:0] best_survivor;
  logic        best_wait;
  logic        record_done;
  logic [3:0]  record_addr;
  logic [6:0]  store_addr;

  // The flush reads the survivor that the ring's own best-state search picks
  // as the finished slot passes stage 3 in F_BEST. The slot has no samples
  // left, so its metrics no longer change.
  logic flush_bit;

  always_ff @(posedge clk) begin
    if (fstate == F_BEST && slot3 == fslot) best_survivor <= p3.st.survivor[s3_best];
  end

  assign flush_bit  = best_survivor[flush_index];
  assign emit_flush = (fstate == F_FLUSH) && cur_release[fslot] && (flush_pending != 6'd0) && !emit_ring;
  // The last partial word is moved up to its top bits one place per clock
  // (up to 31 clocks) instead of through a 32-bit shifter
  logic [4:0] tail_shifts;
  logic       tail_aligned, tail_shift;

  assign tail_aligned = (flush_count[4:0] == 5'd0) || (5'(flush_count[4:0] + tail_shifts) == 5'd31);
  assign tail_shift   = (fstate == F_TAIL) && !emit && !tail_aligned;
  assign tail_write   = (fstate == F_TAIL) && !emit && tail_aligned;

  always_ff @(posedge clk) begin
    if (fstate == F_SETTLE) tail_shifts <= '0;
    else if (tail_shift)    tail_shifts <= tail_shifts + 5'd1;
  end

  // emit_slot and its copies for the record word and the first-bit registers.
  // Every copy needs the keep, or yosys merges it with the others.
  logic [1:0] emit_slot_word, emit_slot_first;

  (* keep *) always_ff @(posedge clk) emit_slot <= emit_ring ? slot4 : fslot;
  (* keep *) always_ff @(posedge clk) emit_slot_word <= emit_ring ? slot4 : fslot;
  (* keep *) always_ff @(posedge clk) emit_slot_first <= emit_ring ? slot4 : fslot;

  // Released bits leave through the differential decoder, u(k) = b(k) xor b(k-2).
  // The record count and first-bit flag come with the bit, from the ring or
  // from the flush. A flushed bit's age counts from the timing phase of the
  // block's last sample, so a wrap in that sample, whose decision never
  // comes, adds one.
  logic [8:0] emit_count;
  logic       emit_first;

  always_ff @(posedge clk) begin
    emit        <= (emit_ring || emit_flush) && !rst;
    emit_count  <= emit_ring ? p4.count : flush_count;
    emit_first  <= emit_ring ? !p4.have_first : !flush_have_first;
    emit_bit    <= emit_ring ? s4_release ^ p4.st.decision2 : flush_bit ^ flush_decision2;
    emit_age    <= emit_ring ? 6'(DECISION_DELAY) : flush_pending - 6'd1 + 6'(flush_wrap);
    emit_timing <= emit_ring ? p4.st.timing : cap_timing;
    emit_index  <= emit_ring ? p4.index : cap_length;
  end


  // Context loader
  typedef enum logic [1:0] {U_IDLE, U_READ, U_INJECT} unpack_state_t;
  unpack_state_t ustate;
  logic [5:0]    ucount;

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
                    (ld_done[s] || !pend_context[s]);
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
  // A context load ends with its last word, an acquisition start when the
  // slot's position reaches p3
  assign fresh_next  = (ustate == U_INJECT) && !use_context && (slot3 == uslot) && !inject;
  assign inject_next = fresh_next || (uread_valid && uread_word == 6'(CTX_USED - 1));

  always_ff @(posedge clk) begin
    if (rst) inject <= 1'b0;
    else     inject <= inject_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ustate      <= U_IDLE;
      uslot       <= '0;
      ucount      <= '0;
      uread_valid <= 1'b0;
      use_context <= 1'b0;
    end else begin
      uread_valid <= 1'b0;
      case (ustate)
        U_IDLE: if (start_any) begin
          uslot       <= start_pick;
          ucount      <= '0;
          use_context <= pend_context[start_pick];
          ustate      <= pend_context[start_pick] ? U_READ : U_INJECT;
        end
        // The first read waits for the turn that brings each group of four
        // words to p1 just as the slot's position leaves p4
        U_READ: if (ucount != '0 || turn == uslot + 2'd2) begin
          uread_valid <= 1'b1;
          if (ucount == 6'(CTX_USED - 1)) ustate <= U_INJECT;
          else                            ucount <= ucount + 6'd1;
        end
        U_INJECT: if (inject) ustate <= U_IDLE;
        default: ustate <= U_IDLE;
      endcase
    end
  end

  // Bank words into the group buffer
  always_ff @(posedge clk) begin
    uread_word <= ucount;
    if (uread_valid) buffer[uread_word[1:0]] <= bank_rd_data;
  end

  // Rate and gains of the starting slot, read from the descriptor RAM once
  // uslot is set, so the inject select sees only registers
  always_ff @(posedge clk) begin
    load_rate   <= pend_desc[uslot].rate;
    load_gains  <= decode_loop(pend_desc[uslot].loop);
    load_length <= pend_desc[uslot].length;
    load_start  <= pend_desc[uslot].start;
    load_chan   <= pend_desc[uslot].chan;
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
      end
    end else begin
      // Dispatch
      if (disp_valid && !pend_valid[disp_slot]) begin
        pend_valid[disp_slot] <= 1'b1;
        pend_bank[disp_slot]  <= next_bank[disp_slot];
        next_bank[disp_slot]  <= !next_bank[disp_slot];
      end

      if (ld_valid && ld_last) ld_done[ld_slot] <= 1'b1;

      // Block start
      if (inject) begin
        status[uslot]     <= S_RUN;
        pend_valid[uslot] <= 1'b0;
        ld_done[uslot]    <= 1'b0;
      end

      // Last sample written back
      if (p4.valid && p4.last) status[slot4] <= S_FIN;

      if (fstate == F_RECORD && record_done) status[fslot] <= S_IDLE;
    end
  end

  // Descriptor fields, without reset: pend_valid and status guard them
  always_ff @(posedge clk) begin
    if (disp_valid && !pend_valid[disp_slot]) begin
      pend_desc[disp_slot]    <= disp_desc;
      pend_context[disp_slot] <= disp_desc.ctx_valid;
      record_desc[{next_bank[disp_slot], disp_slot}] <=
        '{disp_desc.chan, disp_desc.gap, disp_desc.late, disp_desc.first, disp_desc.time_stamp};
    end

    // A reset context path will deliver no more loads
    if (ctx_cancel) begin
      for (int s = 0; s < 4; s++) begin
        if (pend_valid[s] && !ld_done[s] && !(ld_valid && ld_last && ld_slot == 2'(s)))
          pend_context[s] <= 1'b0;
      end
    end

    if (inject) begin
      run_bank[uslot]    <= pend_bank[uslot];
      cur_release[uslot] <= pend_desc[uslot].gap || pend_desc[uslot].flush;
    end
  end

  // First released bit of each slot, for the record time
  first_bit_t first_bit [4];

  // A block that releases no bit still runs the finalizer's divisions on its
  // slot's entry and drops the result. The entries start cleared from
  // configuration, as on the device, because an unknown one sends the
  // finalizer back to idle in a four-state run and the slot never finishes.
  initial for (int s = 0; s < 4; s++) first_bit[s] = '0;

  always_ff @(posedge clk) begin
    if (emit && emit_first) first_bit[emit_slot_first] <= '{emit_age, emit_index, emit_timing};
  end

  // Record bits; full words reach the record memory a clock later
  logic        word_write;
  logic [5:0]  word_addr;
  logic [31:0] word_data;

  // The partial words sit in distributed RAM with one read port, shared by
  // the emits and the tail alignment, which never fall in the same clock
  logic [1:0]  word_slot;
  logic [31:0] word_next;

  assign word_slot = emit ? emit_slot_word : tail_slot;
  assign word_next = {rec_word[word_slot][30:0], emit && emit_bit};

  always_ff @(posedge clk) begin
    if (emit || tail_shift) rec_word[word_slot] <= word_next;
  end

  always_ff @(posedge clk) begin
    if (word_write) rec_mem[word_addr] <= word_data;
  end

  // The record memory sits in an EBR, so its word is read a clock ahead. The
  // address is the finalizer's data address, plus one in a clock that takes
  // a data word.
  logic [3:0]  record_next;
  logic [31:0] record_word;

  assign record_next = record_addr + 4'(out_valid && out_ready && out_data[35:32] == REC_BITS);

  always_ff @(posedge clk) record_word <= rec_mem[{fslot, record_next}];

  always_ff @(posedge clk) begin
    word_write <= 1'b0;
    if (emit) begin
      word_write <= (emit_count[4:0] == 5'd31);
      word_addr  <= {emit_slot, emit_count[8:5]};
      word_data  <= word_next;
    end else if (tail_write && flush_count[4:0] != 5'd0) begin
      word_write <= 1'b1;
      word_addr  <= {tail_slot, flush_count[8:5]};
      word_data  <= word_next;
    end
  end

  // Finalizer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      fstate <= F_IDLE;
    end else begin
      case (fstate)
        F_IDLE:    if (fin_any) fstate <= F_CAPTURE;
        F_CAPTURE: if (turn == fslot) fstate <= F_BEST;
        F_BEST:    if (best_wait) fstate <= F_FLUSH;
        F_FLUSH:   if (!cur_release[fslot]) fstate <= F_SETTLE;
                   else if (flush_pending == 6'd0) fstate <= F_WIPE;
        F_WIPE:    if (slot3 == fslot) fstate <= F_SETTLE;
        F_SETTLE:  fstate <= F_TAIL;
        F_TAIL:    if (tail_write) fstate <= F_LATCH;
        F_LATCH:   fstate <= F_RECORD;
        F_RECORD:  if (record_done) fstate <= F_IDLE;
        default:   fstate <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fstate == F_CAPTURE) best_wait <= 1'b0;
    if (fstate == F_BEST)    best_wait <= 1'b1;
  end

  // fslot and its copies for the record tail and the finalizer's inputs
  (* keep *) always_ff @(posedge clk) if (fstate == F_IDLE) fslot <= fin_pick;
  (* keep *) always_ff @(posedge clk) if (fstate == F_IDLE) tail_slot <= fin_pick;

  for (genvar k = 0; k < 2; k++) begin : g_start_slot
    (* keep *) always_ff @(posedge clk) if (fstate == F_IDLE) start_slot[k] <= fin_pick;
  end

  // Fields the finalizer needs, taken from the slot's ring position as it
  // passes p1. The flush drains the pending decisions here, and a gap or
  // flush then clears the history in the ring and writes the decoder bits
  // back as the position passes p4.
  logic        capture_next;
  logic [1:0]  capture;
  logic [31:0] cap_rate;

  assign capture_next = (fstate == F_IDLE && fin_any) || (fstate == F_CAPTURE && turn != fslot);
  assign wipe_next    = (fstate == F_WIPE) && (slot3 == fslot);

  // One copy of the capture for the flush fields, one for the record fields
  for (genvar k = 0; k < 2; k++) begin : g_capture
    (* keep *) always_ff @(posedge clk) capture[k] <= capture_next && !rst;
  end

  always_ff @(posedge clk) begin
    if (capture[0]) begin
      flush_pending   <= p1.st.pending;
      flush_index     <= 5'(p1.st.pending - 6'd1);
      flush_wrap      <= p1.st.event_flag;
      flush_decision1 <= p1.st.decision1;
      flush_decision2 <= p1.st.decision2;
      flush_count     <= p1.count;
      flush_have_first <= p1.have_first;
    end else if (emit_flush) begin
      flush_pending   <= flush_pending - 6'd1;
      flush_index     <= flush_index - 5'd1;
      flush_decision2 <= flush_decision1;
      flush_decision1 <= flush_bit;
      flush_count     <= flush_count + 9'd1;
      flush_have_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture[1]) begin
      cap_timing      <= p1.st.timing;
      cap_lock        <= p1.st.lock_flag;
      cap_length      <= p1.length;
      cap_rate        <= p1.rate + (p1.st.lock_flag ? p1.st.timing_integral : 32'd0);
    end
  end

  // Store: the ring position gives up one group of four words per turn once
  // the finalizer has sent the previous group. Words 24 to 39 are zero. The
  // first group is taken within a turn of F_TAIL, at least 20 clocks before
  // the finalizer reaches its store, so st_valid rises in the store's first
  // clock as the scheduler's cancel rule expects.
  logic [2:0]       unload_count;
  logic [2:0]       store_group;
  logic [3:0]       unload_take;
  logic [3:0][35:0] store_words;
  logic [35:0]      store_word;
  logic             store_ready, fin_st_valid, fin_st_ready;

  assign unload_next = (fstate == F_TAIL || fstate == F_LATCH || fstate == F_RECORD) && slot3 == fslot &&
                       unload_count != 3'd6 && (unload_count == 3'd0 || (fin_st_valid && store_addr[6:2] == 5'(unload_count)));
  assign shift_next  = (uread_valid && uread_word[1:0] == 2'd3) || unload_next;

  // One copy of the take per store word
  for (genvar k = 0; k < 4; k++) begin : g_unload
    (* keep *) always_ff @(posedge clk) unload_take[k] <= unload_next && !rst;

    always_ff @(posedge clk) if (unload_take[k]) store_words[k] <= p4r.words[k];
  end

  always_ff @(posedge clk) begin
    if (rst || fstate == F_IDLE) unload_count <= '0;
    else if (unload_take[0])     unload_count <= unload_count + 3'd1;
    if (rst || fstate == F_IDLE) store_group <= 3'd7;
    else if (unload_take[0])     store_group <= unload_count;
  end

  // Group 7 marks an empty buffer. Words 24 and up are always ready.
  assign store_ready = (store_addr[6:2] >= 5'd6) || (5'(store_group) == store_addr[6:2]);

  always_comb begin
    store_word = store_words[store_addr[1:0]] & WORD_MASK[store_addr[4:0]];
    if (store_addr[4:0] == 5'd22) store_word[35] = store_word[34];
    if (store_addr[6:2] >= 5'd6)  store_word = '0;
  end

  // Finalizer inputs
  first_bit_t first_fields;

  assign record_fields = record_desc[{run_bank[start_slot[0]], start_slot[0]}];
  assign first_fields  = first_bit[start_slot[1]];

  // Record words, first-bit time and store sequence
  block_finalizer #(
    .CTX_WORDS     (SOQPSK_CTX_WORDS),
    .ADDR_BITS     (7),
    .AGE_BITS      (6),
    .TIME_CONSTANT (10)
  ) u_finalizer (
    .clk          (clk),
    .rst          (rst),
    .start        (fstate == F_LATCH),
    .chan         (record_fields.chan),
    .count        (flush_count),
    .gap          (record_fields.gap),
    .late         (record_fields.late),
    .locked       (cap_lock),
    .first        (record_fields.first),
    .time_stamp   (record_fields.time_stamp),
    .rate         (cap_rate),
    .have_first   (flush_have_first),
    .first_index  (first_fields.index),
    .first_age    (first_fields.age),
    .first_timing (first_fields.timing),
    .done         (record_done),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .data_addr    (record_addr),
    .data_word    (record_word),
    .cancel       (ctx_cancel),
    .st_valid     (fin_st_valid),
    .st_ready     (fin_st_ready),
    .st_chan      (st_chan),
    .st_addr      (store_addr),
    .st_last      (st_last)
  );

  assign st_slot = fslot;
  assign st_addr = store_addr;
  assign st_valid     = fin_st_valid && store_ready;
  assign fin_st_ready = st_ready && store_ready;
  assign st_data      = store_word;

`ifndef SYNTHESIS
  // A slot's next sample never enters before its previous update is written
  logic inflight [4];
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) inflight[s] <= 1'b0;
    end else begin
      if (p4.valid) inflight[p4.slot] <= 1'b0;
      if (p1.valid) begin
        assert (!inflight[p1.slot] && p1.slot == turn)
          else $error("slot %0d sample entered before its loop update was written", p1.slot);
        inflight[p1.slot] <= 1'b1;
      end
    end
  end

  // The store offers its first word in its first clock, and the finalized
  // slot's position carries no sample while the flush survivor is taken
  logic store_seen;
  always_ff @(posedge clk) begin
    store_seen <= fin_st_valid && !rst;
    if (!rst && fin_st_valid && !store_seen)
      assert (store_ready) else $error("store of slot %0d began without its first word", fslot);
    if (!rst && fstate == F_BEST && slot3 == fslot)
      assert (!p3.valid) else $error("slot %0d carries a sample in F_BEST", fslot);
  end

  // Shifts, gates and decisions formed a stage early, each against the
  // value it stands for in the stage that uses it
  function automatic logic term_matches(input logic on, input logic [4:0] shift, input logic [4:0] code,
                                        input logic gate);
    return (on == (gate && code != 5'd0)) && (!on || shift == code - 5'd1);
  endfunction

  logic frequency_gate;
  assign frequency_gate = s3_valid_copy[1] && !(s3_event ? s3_locked : p3.st.locked);

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]         neighbour;
    logic signed [12:0] cleared;
    if (!rst) begin
      assert (term_matches(s3_frequency_on, s3_frequency_shift, p3.gains.frequency, frequency_gate))
        else $error("frequency term gate %0d shift %0d, gain code %0d", s3_frequency_on, s3_frequency_shift,
                    p3.gains.frequency);
      assert (term_matches(s2_tp_on, s2_tp_shift, p2.gains.timing_proportional, s2_event) &&
              term_matches(s2_ti_on, s2_ti_shift, p2.gains.timing_integral, 1'b1) &&
              term_matches(s2_pp_on, s2_pp_shift, p2.gains.phase_proportional, s2_event) &&
              term_matches(s2_pi_on, s2_pi_shift, p2.gains.phase_integral, s2_event))
        else $error("stage 2 loop term shift or gate differs from the gain codes of slot %0d", p2.slot);
      for (int k = 0; k < 16; k++) begin
        shifted = ($signed(p2.st.discriminator) >>> 2) >>> (2 * k);
        assert (s2_error_fits[k] == ((&shifted[34:11]) || !(|shifted[34:11])))
          else $error("frequency error saturation flag %0d is %0d", k, s2_error_fits[k]);
      end
      for (int n = 0; n < 4; n++)
        assert (s4_take[n] == metric_greater(s4_m1[n], s4_m0[n]))
          else $error("compare-select decision %0d is %0d", n, s4_take[n]);
      neighbour = 9'(({3'd0, s2_level} + {1'b0, s2_level, 2'b0}) >> 3);
      if (p2.st.sign2 != s2_sign0) cleared = $signed(p2.st.middle);
      else if (s2_sign0)           cleared = $signed(p2.st.middle) - $signed({3'd0, neighbour, 1'b0});
      else                         cleared = $signed(p2.st.middle) + $signed({3'd0, neighbour, 1'b0});
      assert (s2_cleared == cleared)
        else $error("stage 2 middle sample %0d, expected %0d", s2_cleared, cleared);
      if (fstate == F_FLUSH)
        assert (flush_index == 5'(flush_pending - 6'd1))
          else $error("flush index %0d with %0d pending", flush_index, flush_pending);
    end
  end
`endif

endmodule
