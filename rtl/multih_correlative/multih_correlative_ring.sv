// Sample ring of the correlative multi-h engine: the per-sample path of four slots
//
// The loop state of four slots travels round four stage registers, one stage
// every second clock, so a slot owns eight clocks per sample and its next sample
// enters only after this one has updated its loops. Per sample we derotate,
// correlate against eight references (32 products into 32 accumulators in LUT
// RAM), run the frequency discriminator, the power and the lock level, and step
// the carrier and timing NCOs. The sample before a close copies its accumulators
// into a store that the trellis unit reads, and the close sample clears them.
module multih_correlative_ring (
  input  logic        clk,
  input  logic        rst,

  // Sample of the slot whose turn starts
  output logic [1:0]  turn_slot,
  output logic        turn_odd,
  output logic        turn_start,
  input  logic        sample_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] sample_word,             // flags 3:0 unused here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sample_last,             // copy this sample's accumulators into the store

  // Close of the slot whose turn starts, and the close logic's answer
  output logic        close,
  output logic [1:0]  close_slot,
  output logic        close_parity,
  output logic        close_class,
  output logic        close_half,
  output logic        close_locked,
  output logic [13:0] close_lock_count,
  output logic [19:0] close_power,
  output logic [1:0]  close_noise,
  output logic [13:0] next_lock_count,         // close_lock_count of the next clock without a load, odd clocks
  output logic [1:0]  next_noise,              // close_noise of the next clock without a load, odd clocks
  input  logic [31:0] close_timing_step,       // clock 4 of the close sample
  input  logic [31:0] close_integral_step,     // clock 4
  input  logic [31:0] close_phase_step,        // clock 5
  input  logic [31:0] close_frequency_step,    // clock 5
  input  logic        close_locked_next,       // clock 5
  input  logic [13:0] close_lock_count_next,   // clock 5

  output logic        loss,
  output logic [1:0]  loss_slot,

  // Correlator store, read by the trellis unit
  input  logic        chunk_read,
  input  logic [1:0]  chunk_slot,
  input  logic        chunk_half,
  input  logic [2:0]  chunk_index,
  output logic [95:0] chunk_data,

  // Slot load, taken as the slot enters stage 1
  input  logic        load,
  input  logic [1:0]  load_slot,
  output logic        load_done,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_frequency,
  input  logic [31:0] load_timing,
  input  logic [31:0] load_integral,
  input  logic [67:0] load_previous,           // {i, q, i before, q before}, 17 bits each
  input  logic [19:0] load_power,
  input  logic [23:0] load_lock_level,
  input  logic [13:0] load_lock_count,
  input  logic        load_locked,
  input  logic        load_parity,
  input  logic        load_class,
  input  logic        load_close,
  input  logic [31:0] load_rate,
  input  logic [17:0] load_envelope,
  input  logic [17:0] load_spread,
  input  logic [23:0] load_offset_level,
  input  logic [1:0]  load_noise,
  input  logic [15:0] load_floor,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] load_loop,               // frequency gain 24:20, scale 31:30
  /* verilator lint_on UNUSEDSIGNAL */

  // Ring words of the slot whose turn starts. The frequency word, lock
  // count, envelope, spread, offset level and noise class of a slot settle
  // in the turn after its sample, and the settled words are those of the
  // slot in stage 4.
  output logic [31:0] state_phase,
  output logic [31:0] state_timing,
  output logic [31:0] state_integral,
  output logic [67:0] state_previous,
  output logic [19:0] state_power,
  output logic [23:0] state_lock_level,
  output logic        state_locked,
  output logic        state_parity,
  output logic        state_class,
  output logic        state_close,
  output logic        state_half,
  output logic [31:0] settled_frequency,
  output logic [13:0] settled_lock_count,
  output logic [17:0] settled_envelope,
  output logic [17:0] settled_spread,
  output logic [23:0] settled_offset_level,
  output logic [1:0]  settled_noise,
  output logic [15:0] settled_floor,

  // Envelope and spread of a close, once settled: slot in stage 3, clock 4,
  // and the spread times sqrt(scale) a clock later
  output logic        quality_valid,
  output logic [1:0]  quality_slot,
  output logic [17:0] quality_envelope,
  output logic [17:0] quality_spread,
  output logic [18:0] quality_root
);

  typedef struct packed {
    logic [31:0]        phase;
    logic [31:0]        frequency;
    logic [31:0]        timing;
    logic signed [31:0] integral;
    logic signed [16:0] previous_i;
    logic signed [16:0] previous_q;
    logic signed [16:0] previous2_i;
    logic signed [16:0] previous2_q;
    logic [19:0]        power;
    logic signed [23:0] lock_level;
    logic [13:0]        lock_count;
    logic               locked;
    logic               parity;
    logic               phase_class;
    logic               close;           // this sample closes a symbol
    logic               half;            // store half of the last copy
    logic [31:0]        rate;
    logic [4:0]         gain;            // frequency loop gain code
    logic [1:0]         scale;           // acquisition scale less one
    logic [17:0]        envelope;
    logic [17:0]        spread;
    logic signed [23:0] offset_level;
    logic [1:0]         noise;
    logic [15:0]        floor;           // slow envelope, for a carrier's arrival
    // sample in flight
    logic               valid;
    logic               restart;         // clear the accumulators at the next pass
    logic               last;            // last sample of a block
    logic signed [33:0] rate_integral;
    logic signed [16:0] u_i;
    logic signed [16:0] u_q;
    logic signed [34:0] cross_difference;
    logic               close_next;
    logic [3:0]         error_steps;     // discriminator shift from the power
    logic [3:0]         scaled_steps;
    logic [31:0]        phase_plus;      // phase + frequency
    logic               spill;           // scaled error of the last sample due this turn
    logic               settle_fast;     // close sample: envelope settles by a quarter
    logic               search_point;    // close sample at the search start: noise is judged
    logic               floor_point;     // close sample at the fast point: floor set
    logic               floor_track;     // close sample past it: floor follows
    logic               floor_set_due;
    logic               floor_follow_due;
    // envelope of the last close, finished in the next turn
    logic               envelope_due;
    logic               spread_due;
    logic               spread_fast;
    logic signed [18:0] envelope_change;
    logic [18:0]        deviation;
    logic               noise_due;
    logic               hold_due;        // lock count at the search start, held back if the search waits
    logic               quality_ready;   // envelope and spread of the last close settled
  } slot_t;

  // Ring clock: the slot in stage k is at clock 2 k + odd of its turn
  logic [2:0] clock;
  logic       odd;
  logic [1:0] slot_at [4];

  assign odd = clock[0];
  always_comb for (int k = 0; k < 4; k++) slot_at[k] = clock[2:1] - 2'(k);

  always_ff @(posedge clk) begin
    if (rst) clock <= '0;
    else     clock <= clock + 3'd1;
  end

  assign turn_slot  = slot_at[0];
  assign turn_odd   = odd;
  assign turn_start = !odd;

  slot_t stage [4];

  // Helpers
  // The leading one, from a test of each bit against the bits above it,
  // which maps to a shallow tree where a search from the bottom makes a chain
  function automatic logic [4:0] msb20(input logic [19:0] value);
    logic [4:0] position;
    position = '0;
    for (int b = 1; b < 20; b++) if (value[b] && (value >> (b + 1)) == 20'd0) position |= 5'(b);
    return position;
  endfunction

  // Both shifts below take every second amount only, so we keep half the
  // amount and shift in steps of two: the discriminator by 2 + 2 n
  // (n = max(0, msb - 6)) and the scaled error by 7 + 2 n (n = top - 4)
  function automatic logic [3:0] discriminator_steps(input logic [4:0] msb);
    return msb > 5'd6 ? 4'(msb - 5'd6) : 4'd0;
  endfunction

  // saturate(value >> (first + 2 steps), 12). The shift takes its largest
  // step first and the fit test looks at the unshifted value, so no step is
  // wider than the bits that reach the result; yosys would build the shift
  // smallest step first and at full width.
  function automatic logic signed [11:0] shift_saturate12(input logic signed [52:0] value, input int first,
                                                         input logic [3:0] steps);
    logic signed [52:0] shifted;
    logic               fits;
    shifted = value >>> first;
    for (int b = 3; b >= 0; b--) if (steps[b]) shifted = shifted >>> (2 << b);
    fits = 1'b1;
    for (int n = 0; n < 16; n++)
      if (steps == 4'(n)) for (int j = 11 + first + 2 * n; j < 52; j++) if (value[j] != value[52]) fits = 1'b0;
    if (fits) return shifted[11:0];
    else      return value[52] ? -12'sd2048 : 12'sd2047;
  endfunction

  // ((1024 / max(16, v) + 1) >> 1)^2 for the five leading bits v of the
  // power; a power below 16 gives v below 16
  function automatic logic [17:0] reciprocal_square(input int v);
    int r;
    r = (1024 / (v < 16 ? 16 : v) + 1) >> 1;
    return 18'(r * r);
  endfunction

  logic [17:0] reciprocal_table [32];
  always_comb for (int v = 0; v < 32; v++) reciprocal_table[v] = reciprocal_square(v);

  // Tables
  logic [9:0]         carrier_index;
  logic signed [17:0] carrier_value;
  logic [7:0]         reference_address;
  logic [35:0]        reference_data [4];

  multih_correlative_ring_carrier u_carrier (
    .clk(clk), .index(carrier_index), .value(carrier_value)
  );

  multih_correlative_ring_reference u_reference (
    .clk(clk), .address(reference_address), .data(reference_data)
  );

  // Clocks 0 and 1: sample in, cosine and then sine out of the carrier table
  logic signed [15:0] in_i, in_q;
  logic signed [17:0] cos_held, sin_held;
  logic               valid_held;
  logic               last_held;

  always_ff @(posedge clk) begin
    if (!odd) begin
      in_i       <= sample_word[35:20];
      in_q       <= sample_word[19:4];
      valid_held <= sample_valid && !rst;
      last_held  <= sample_last;
      cos_held   <= carrier_value;
    end else begin
      sin_held   <= carrier_value;
    end
  end

  // Close posted as the close sample enters
  assign close            = !odd && sample_valid && stage[0].close;
  assign close_slot       = slot_at[0];
  assign close_parity     = stage[0].parity;
  assign close_class      = stage[0].phase_class;
  assign close_half       = stage[0].half;
  assign close_locked     = stage[0].locked;
  assign close_lock_count = stage[0].lock_count;
  assign close_power      = stage[0].power;
  assign close_noise      = stage[0].noise;

  // Derotation and discriminator products, clocks 1 and 2: in_i cos and
  // in_q cos, then in_q sin and in_i sin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] derotate_product [2];
  logic [35:0] cross_product;
  /* verilator lint_on UNUSEDSIGNAL */

  multih_correlative_ring_mult u_derotate0 (
    .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
    .a(odd ? 18'(in_i) : 18'(in_q)), .b(odd ? cos_held : sin_held), .product(derotate_product[0])
  );

  multih_correlative_ring_mult u_derotate1 (
    .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
    .a(odd ? 18'(in_q) : 18'(in_i)), .b(odd ? cos_held : sin_held), .product(derotate_product[1])
  );

  multih_correlative_ring_mult u_cross (
    .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
    .a(odd ? 18'(stage[0].previous_q) : 18'(stage[1].previous_i)),
    .b(odd ? 18'(stage[0].previous2_i) : 18'(stage[1].previous2_q)),
    .product(cross_product)
  );

  // Clock 2: first products held; clock 3: u_i = (in_i cos + in_q sin) >> 16,
  // u_q = (in_q cos - in_i sin) >> 16 and the cross difference
  logic signed [33:0] cosine_held [2];
  logic signed [33:0] cross_held;
  logic signed [34:0] derotate_i, derotate_q;

  always_ff @(posedge clk) begin
    if (!odd) begin
      cosine_held[0] <= $signed(derotate_product[0][33:0]);
      cosine_held[1] <= $signed(derotate_product[1][33:0]);
      cross_held     <= $signed(cross_product[33:0]);
    end
  end

  assign derotate_i = 35'(cosine_held[0]) + 35'($signed(derotate_product[0][33:0]));
  assign derotate_q = 35'(cosine_held[1]) - 35'($signed(derotate_product[1][33:0]));

  // Reference reads in clocks 2 and 3
  assign reference_address = {stage[1].close ? !stage[1].parity : stage[1].parity, stage[1].timing[31:26], odd};

  // Correlator products, clocks 4 and 5: four per reference
  logic [35:0] reference_held [4];
  logic [35:0] product [4][4];

  always_ff @(posedge clk) reference_held <= reference_data;

  for (genvar q = 0; q < 4; q++) begin : g_quad
    // u_i cos, u_q sin, u_q cos, u_i sin
    multih_correlative_ring_mult u_ic (
      .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
      .a(18'(stage[2].u_i)), .b(reference_held[q][17:0]), .product(product[q][0])
    );
    multih_correlative_ring_mult u_qs (
      .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
      .a(18'(stage[2].u_q)), .b(reference_held[q][35:18]), .product(product[q][1])
    );
    multih_correlative_ring_mult u_qc (
      .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
      .a(18'(stage[2].u_q)), .b(reference_held[q][17:0]), .product(product[q][2])
    );
    multih_correlative_ring_mult u_is (
      .clk(clk), .a_signed(1'b1), .b_signed(1'b1),
      .a(18'(stage[2].u_i)), .b(reference_held[q][35:18]), .product(product[q][3])
    );
  end

  // Sums, clocks 5 and 6. Lane 4 p + v of a pass holds value v of chunk
  // position p, and a chunk is {pattern 2k I, Q, pattern 2k + 1 I, Q}. Quads 0
  // and 1 carry references whose plus pattern is even, quads 2 and 3 odd ones,
  // so one lane order serves both passes.
  function automatic logic signed [18:0] combine(input logic [33:0] left, input logic [33:0] right, input bit minus);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = minus ? 35'($signed(left)) - 35'($signed(right)) : 35'($signed(left)) + 35'($signed(right));
    return sum[34:16];
  endfunction

  logic signed [18:0] lane_sum [16];

  // plus I = ic + qs, plus Q = qc - is, minus I = ic - qs, minus Q = qc + is
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      lane_sum[8 * pair + 0] = combine(product[pair][0][33:0], product[pair][1][33:0], 1'b0);
      lane_sum[8 * pair + 1] = combine(product[pair][2][33:0], product[pair][3][33:0], 1'b1);
      lane_sum[8 * pair + 2] = combine(product[pair + 2][0][33:0], product[pair + 2][1][33:0], 1'b0);
      lane_sum[8 * pair + 3] = combine(product[pair + 2][2][33:0], product[pair + 2][3][33:0], 1'b1);
      lane_sum[8 * pair + 4] = combine(product[pair + 2][0][33:0], product[pair + 2][1][33:0], 1'b1);
      lane_sum[8 * pair + 5] = combine(product[pair + 2][2][33:0], product[pair + 2][3][33:0], 1'b0);
      lane_sum[8 * pair + 6] = combine(product[pair][0][33:0], product[pair][1][33:0], 1'b1);
      lane_sum[8 * pair + 7] = combine(product[pair][2][33:0], product[pair][3][33:0], 1'b0);
    end
  end

  logic               sums_valid;
  logic signed [18:0] sums [16];

  assign sums_valid = odd ? stage[2].valid : stage[3].valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) sums[lane] <= sums_valid ? lane_sum[lane] : '0;
  end

  // Accumulators, clocks 6 and 7: one pass a clock, and a copy into the
  // store in the sample before a close
  logic [3:0]  accumulator_address;
  logic [3:0]  accumulator_read;
  logic        accumulator_write;
  logic [23:0] accumulator_new [16];
  logic [3:0]  store_address;
  logic        store_write;

  // A cleared pass reads entry 8, which is never written and holds zero, so
  // no gate sits between the RAM and the adders
  // The address comes from a copy of the clock's slot and parity, written
  // with the clock, because the clock's wide fan-out put long routes in
  // front of the accumulator reads
  logic [2:0] clock_next;
  assign clock_next = rst ? 3'd0 : clock + 3'd1;

  // The read address is formed with the stage move as well, from the close
  // and restart flags that stage 3 takes next, so the flags' decode does not
  // sit in front of the reads
  logic clear_next;

  always_comb begin
    if (rst)       clear_next = 1'b1;   // the reset state restarts
    else if (odd)  clear_next = stage[2].close || stage[2].restart;
    else           clear_next = stage[3].close || stage[3].restart;
  end

  always_ff @(posedge clk) begin
    accumulator_address <= {1'b0, clock_next[2:1] - 2'd3, clock_next[0]};
    accumulator_read    <= clear_next ? 4'd8 : {1'b0, clock_next[2:1] - 2'd3, clock_next[0]};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (accumulator_address == {1'b0, slot_at[3], odd})
      else $error("accumulator address %0d at ring clock %0d", accumulator_address, clock);
    if (!rst) assert (accumulator_read == (stage[3].close || stage[3].restart ? 4'd8 : accumulator_address))
      else $error("accumulator read %0d formed ahead at ring clock %0d", accumulator_read, clock);
  end
`endif

  assign accumulator_write   = stage[3].valid || stage[3].restart;
  assign store_address       = {slot_at[3], !stage[3].half, odd};
  assign store_write         = stage[3].valid && (stage[3].close_next || stage[3].last);

  logic [3:0]  read_address;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [23:0] accumulator [16];

    initial for (int entry = 0; entry < 16; entry++) accumulator[entry] = '0;

    assign accumulator_new[lane] = accumulator[accumulator_read] + 24'(sums[lane]);

    always_ff @(posedge clk) begin
      if (accumulator_write) accumulator[accumulator_address] <= accumulator_new[lane];
    end
  end

  // Store reads: chunk k sits at pass and position below
  localparam logic [2:0] CHUNK_PLACE [8] = '{3'b1_11, 3'b0_00, 3'b1_01, 3'b0_10, 3'b0_11, 3'b1_00, 3'b0_01, 3'b1_10};

  logic [2:0] place;
  assign place        = CHUNK_PLACE[chunk_index];
  assign read_address = {chunk_slot, chunk_half, place[2]};

  // The store is in EBR, one bank of 96-bit words per chunk position, read
  // through the EBR's own register. A snapshot goes to the half that no step
  // reads, so no word is read in the clock it is written; no_rw_check keeps
  // yosys from adding collision logic, and the assertion below checks it.
  // The banks other than the chunk's own clear their output register in a
  // read, so an OR of the four takes the place of a position multiplexer.
  logic [3:0][95:0] bank_q;

  for (genvar position = 0; position < 4; position++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [95:0] bank [16];
    logic [95:0] q;

    always_ff @(posedge clk) begin
      if (store_write) bank[store_address] <= {accumulator_new[4 * position + 3], accumulator_new[4 * position + 2],
                                               accumulator_new[4 * position + 1], accumulator_new[4 * position]};
      if (chunk_read) q <= place[1:0] == 2'(position) ? bank[read_address] : '0;
    end

    assign bank_q[position] = q;
  end

  assign chunk_data = bank_q[0] | bank_q[1] | bank_q[2] | bank_q[3];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && chunk_read && store_write) assert (read_address != store_address)
      else $error("correlator store word %0d read in the clock it is written", read_address);
  end
`endif

  // The timing increment's bounds 0 and 2^32 - 1 are tests of the sum's top
  // bits, because compares after the add made a second carry chain
  function automatic logic [31:0] increment_bound(input logic signed [34:0] step);
    if (step[34])                 return '0;
    else if (step[33:32] != 2'd0) return '1;
    else                          return step[31:0];
  endfunction

`ifndef SYNTHESIS
  // The top three bits decide, so each of them with the edges of the low bits covers it
  initial begin
    automatic logic [31:0] edges [5] = '{32'd0, 32'd1, 32'h7FFFFFFF, 32'h80000000, 32'hFFFFFFFF};
    for (int top = 0; top < 8; top++) begin
      for (int k = 0; k < 5; k++) begin
        logic signed [34:0] step;
        logic [31:0]        expected;
        step     = {3'(top), edges[k]};
        expected = step < 0 ? 32'd0 : step > 35'sd4294967295 ? 32'hFFFFFFFF : step[31:0];
        assert (increment_bound(step) == expected) else $error("timing increment bound wrong at %0d", step);
      end
    end
  end
`endif

  // Clock 4: magnitude, discriminator error, timing NCO step
  logic [17:0]        magnitude;
  logic signed [11:0] frequency_error /* verilator public_flat_rd */;
  logic [31:0]        timing_increment;
  logic signed [31:0] integral_step;
  logic               close_p3;

  assign close_p3 = stage[2].valid && stage[2].close;

  always_ff @(posedge clk) begin
    if (!odd) begin
      logic signed [34:0] step;

      magnitude <= 18'(stage[2].u_i < 0 ? -stage[2].u_i : stage[2].u_i)
                 + 18'(stage[2].u_q < 0 ? -stage[2].u_q : stage[2].u_q);

      frequency_error <= shift_saturate12(53'(stage[2].cross_difference), 2, stage[2].error_steps);

      step = 35'(stage[2].rate_integral) + (close_p3 ? 35'($signed(close_timing_step)) : 35'sd0);
      timing_increment <= increment_bound(step);

      integral_step <= close_p3 ? $signed(close_integral_step) : 32'sd0;
    end
  end

  // Envelope of a close sample, the octagon max(larger, 181 (larger +
  // smaller) / 256) of u, over clocks 4 to 6; the change is taken in clock 7
  // and the envelope and spread settle in the next turn
  logic [16:0] envelope_larger, envelope_larger_held;
  logic [25:0] envelope_high, envelope_low;
  logic [17:0] octagon;

  always_ff @(posedge clk) begin
    if (!odd) begin
      logic [16:0] magnitude_i, magnitude_q;
      magnitude_i = 17'(stage[2].u_i < 0 ? -stage[2].u_i : stage[2].u_i);
      magnitude_q = 17'(stage[2].u_q < 0 ? -stage[2].u_q : stage[2].u_q);
      envelope_larger <= magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
    end else begin
      envelope_high        <= (26'(magnitude) << 7) + (26'(magnitude) << 5);
      envelope_low         <= (26'(magnitude) << 4) + (26'(magnitude) << 2) + 26'(magnitude);
      envelope_larger_held <= envelope_larger;
    end
    if (!odd) begin
      logic [25:0] scaled;
      scaled  = envelope_high + envelope_low;
      octagon <= 18'(scaled >> 8) > 18'(envelope_larger_held) ? 18'(scaled >> 8) : 18'(envelope_larger_held);
    end
  end

  // Settled envelope and spread of a close for the quality test
  assign quality_valid    = !odd && stage[2].quality_ready;
  assign quality_slot     = slot_at[2];
  assign quality_envelope = stage[2].envelope;
  assign quality_spread   = stage[2].spread;

  // Clock 5 answers of the close logic, and the drift test on the old lock level
  logic [31:0] scaled_term;
  logic        waits;
  logic [31:0] phase_step, frequency_step;
  logic        locked_after_close;
  logic [13:0] lock_count_after_close;
  logic        drift;

  always_ff @(posedge clk) begin
    if (odd) begin
      phase_step             <= (close_p3 ? close_phase_step : '0) + scaled_term;
      frequency_step         <= close_p3 ? close_frequency_step : '0;
      locked_after_close     <= close_p3 ? close_locked_next : stage[2].locked;
      lock_count_after_close <= close_p3 ? close_lock_count_next :
                                stage[2].hold_due && waits ? stage[2].lock_count - 14'd1 : stage[2].lock_count;
      drift                  <= stage[2].lock_level >= 24'sd61440 || stage[2].lock_level <= -24'sd61440;
    end
  end

  // The arrival test's lock count compares, formed with the count itself:
  // those of a close on the close logic's count in clock 5, the others on
  // the slot's own count in clock 4. The hold takes one off only at the
  // search start, where neither compare moves, so it needs no term here.
  logic count_past_fast, count_past_search;
  logic past_fast, past_search;

  always_ff @(posedge clk) begin
    if (!odd) begin
      count_past_fast   <= stage[2].lock_count > fast_end_of(stage[2].scale);
      count_past_search <= stage[2].lock_count > search_start_of(stage[2].scale) + 14'd1;
    end else begin
      past_fast   <= close_p3 ? close_lock_count_next > fast_end_of(stage[2].scale) : count_past_fast;
      past_search <= close_p3 ? close_lock_count_next > search_start_of(stage[2].scale) + 14'd1 : count_past_search;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && odd && !close_p3 && stage[2].hold_due && waits)
      assert (stage[2].lock_count == search_start_of(stage[2].scale))
        else $error("slot %0d held at lock count %0d", slot_at[2], stage[2].lock_count);
    if (!rst && !odd && stage[3].valid)
      assert (past_fast == (lock_count_after_close > fast_end_of(stage[3].scale)) &&
              past_search == (lock_count_after_close > search_start_of(stage[3].scale) + 14'd1))
        else $error("slot %0d arrival lock count compares formed ahead differ", slot_at[3]);
  end
`endif

  // Clock 6: loss of lock or a carrier's arrival, carrier NCO, leading one.
  // An envelope above four times the floor, once the floor has settled,
  // starts the acquisition over from the nominal frequency, also from a lock
  // on noise, and so does one above 1.5 times the floor with its spread
  // below three quarters of the very noisy bar, once the noise was judged
  // very noisy. The spread term is the noise judgment's product of clock 4.
  // A loss on the drift takes precedence.
  logic               locked_final;
  logic [13:0]        lock_count_final;
  logic [31:0]        phase_next;
  // The leading one is only compared with constants, so synthesis would
  // extract it as a state machine over the power's twenty bits, which
  // stalled the run for more than a quarter of an hour
  (* fsm_encoding = "none" *) logic [4:0] power_top;
  logic [3:0]         reciprocal_steps;
  logic [3:0]         error_steps;
  logic               loss_held;
  logic               arrival_held;
  logic [31:0]        noise_product;   // spread times 64 sqrt(scale), clock 4

  // The arrival test's multiples of the envelope and the floor are formed
  // ahead, because each added a carry chain before its compare. The floor's
  // comes with the move and the envelope's in clock 4, since the move leaves
  // the envelope as it is.
  logic [18:0]        floor_triple;
  logic [27:0]        envelope_sixty;
  logic               spread_below;

  function automatic logic spread_test(input logic [31:0] spread_product, input logic [27:0] envelope_times_sixty);
    return (28'(spread_product >> 6) << 8) <= envelope_times_sixty;
  endfunction

  // Both sides of the spread's compare hold from clock 4 to clock 6, so the
  // compare is made in clock 5. A reset leaves it stale for one clock, in
  // which stage 3 holds no sample.
  always_ff @(posedge clk) if (odd) spread_below <= spread_test(noise_product, envelope_sixty);

  // A reset holds the ring in an even clock and leaves stage 3 with the
  // reset state's envelope of zero
  always_ff @(posedge clk) begin
    if (rst)       envelope_sixty <= '0;
    else if (!odd) envelope_sixty <= (28'(stage[2].envelope) << 6) - (28'(stage[2].envelope) << 2);
  end

  // Fast point plus one, 32 s + 1, as a table
  function automatic logic [13:0] fast_end_of(input logic [1:0] scale_less_one);
    logic [13:0] value;
    value = '0;
    for (int code = 0; code < 4; code++) if (scale_less_one == 2'(code)) value = 14'(32 * (code + 1) + 1);
    return value;
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !odd) assert (floor_triple == 19'(stage[3].floor) + {2'b00, stage[3].floor, 1'b0} &&
                              envelope_sixty == (28'(stage[3].envelope) << 6) - (28'(stage[3].envelope) << 2))
      else $error("slot %0d arrival multiples formed ahead differ", slot_at[3]);
    if (!rst && !odd && stage[3].valid) assert (spread_below == spread_test(noise_product, envelope_sixty))
      else $error("slot %0d spread compare formed ahead differs", slot_at[3]);
  end
`endif

  assign quality_root = noise_product[24:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_held    <= 1'b0;
      arrival_held <= 1'b0;
    end else if (!odd) begin
      logic        lost, arrived, testing, risen, cleaner;
      logic [4:0]  top;

      testing    = locked_after_close || past_fast;
      risen      = testing && stage[3].floor != '0 && stage[3].envelope > {stage[3].floor, 2'b00};
      cleaner    = !locked_after_close && stage[3].noise == 2'd2 &&
                   past_search &&
                   {stage[3].envelope, 1'b0} > floor_triple && spread_below;
      lost       = stage[3].valid && locked_after_close && drift;
      arrived    = stage[3].valid && !lost && (risen || cleaner);
      loss_held        <= lost || arrived;
      arrival_held     <= arrived;
      locked_final     <= locked_after_close && !lost && !arrived;
      lock_count_final <= lost || arrived ? 14'd0 : lock_count_after_close;

      phase_next <= stage[3].valid ? stage[3].phase_plus + phase_step : stage[3].phase;

      top              = msb20(stage[3].power) > 5'd4 ? msb20(stage[3].power) : 5'd4;
      power_top        <= top;
      reciprocal_steps <= 4'(top - 5'd4);
      error_steps      <= discriminator_steps(top);
    end
  end

  assign loss      = odd && loss_held;
  assign loss_slot = slot_at[3];

  // Clocks 7 and 0: carrier table for the slot's next sample
  assign carrier_index = odd ? phase_next[31:22] : phase_next[31:22] + 10'd768;

  // Power-scaled discriminator: r^2 from the table in clock 7, cross x r^2
  // in two halves on one multiplier (high half in clock 0 of the next turn,
  // low half in clock 1), the sum in clock 2, shift and saturation in clock 3,
  // the gain in clock 4. The term enters the frequency word in clock 5 and,
  // because the carrier NCO of that sample has already summed the old
  // frequency word, also the phase step.
  logic [17:0]        reciprocal;
  logic [35:0]        scaled_product;
  logic signed [35:0] scaled_high;
  logic signed [52:0] scaled_total;
  logic signed [11:0] scaled_error /* verilator public_flat_rd */;

  // The five bits from the leading one down, power[top -: 5], are taken in
  // clock 7 from the leading one of clock 6, while stage 4 holds still. The
  // search, the shift and the table in one clock were too deep.
  function automatic logic [4:0] power_lead(input logic [19:0] power, input logic [4:0] top);
    logic [4:0] lead;
    lead = '0;
    for (int t = 4; t < 20; t++) if (top == 5'(t)) lead = lead | power[t -: 5];
    return lead;
  endfunction

`ifndef SYNTHESIS
  // A choice of bits, so the powers with one bit set cover it
  initial begin
    for (int t = 4; t < 20; t++) begin
      for (int b = 0; b < 21; b++) begin
        logic [19:0] power;
        power = b == 20 ? '1 : 20'd1 << b;
        assert (power_lead(power, 5'(t)) == 5'(power >> (t - 4)))
          else $error("leading one %0d, power %h: lead %0d", t, power, power_lead(power, 5'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && odd) assert (power_top == (msb20(stage[3].power) > 5'd4 ? msb20(stage[3].power) : 5'd4))
      else $error("slot %0d power leading one formed ahead differs", slot_at[3]);
  end
`endif

  always_ff @(posedge clk) if (odd) reciprocal <= reciprocal_table[power_lead(stage[3].power, power_top)];

  multih_correlative_ring_mult u_scaled (
    .clk(clk), .b_signed(1'b0), .b(reciprocal),
    .a_signed(!odd), .a(odd ? {1'b0, stage[0].cross_difference[16:0]} : stage[0].cross_difference[34:17]),
    .product(scaled_product)
  );

  always_ff @(posedge clk) begin
    if (odd)  scaled_high  <= $signed(scaled_product);
    if (!odd) scaled_total <= (53'(scaled_high) <<< 17) + 53'(scaled_product[34:0]);
    if (odd)  scaled_error <= shift_saturate12(scaled_total, 7, stage[1].scaled_steps);
  end

  // Frequency loop gear of the slot's last sample, clock 4 of the next turn.
  // The loop runs at the fast code before the fast point and while the
  // search waits on a large offset, so both terms are formed here and the
  // wait test picks one in clock 5. The fast code is two above the normal
  // one, so its term is the normal term shifted by two.
  logic [31:0] term_slow;
  logic        loop_active, loop_fast_clean, loop_fast_noisy, noisy;

  // The search waits while the mean normalized discriminator output is at
  // least 64 (16 when noisy), taken before this turn's update
  function automatic logic offset_waits(input logic signed [23:0] level, input logic noisy_now);
    logic above_clean, above_noisy;
    above_clean = level >= 24'sd16384 || level <= -24'sd16384;
    above_noisy = level >= 24'sd4096 || level <= -24'sd4096;
    return noisy_now ? above_noisy : above_clean;
  endfunction

  // The wait test is formed here for clock 5, because stage 2 holds still
  // until the move. The gear is formed for both noise judgments, which keeps
  // the judgment's compare off the offset's. The very noisy bar (80 times
  // the envelope) is formed here as well, so the move holds only its compare.
  logic [24:0] envelope_eighty;

  always_ff @(posedge clk) begin
    if (!odd) begin
      logic [13:0] fast_end, search_start, search_end, count;
      logic        noisy_now, fast_now, wait_point;
      count        = stage[2].lock_count;
      fast_end     = 14'({3'(stage[2].scale) + 3'd1, 5'd0});
      search_start = search_start_of(stage[2].scale);
      search_end   = search_end_of(stage[2].scale, stage[2].noise);
      noisy_now    = {stage[2].spread, 4'd0} > 22'(stage[2].envelope);
      fast_now     = count < fast_end;
      wait_point   = stage[2].hold_due || count + 14'd1 == search_start;
      term_slow       <= stage[2].gain == 5'd0 ? 32'd0 : gain_term(scaled_error, 6'(stage[2].gain));
      loop_active     <= stage[2].spill && !stage[2].locked && count < search_end;
      loop_fast_clean <= fast_now || wait_point && offset_waits(stage[2].offset_level, 1'b0);
      loop_fast_noisy <= fast_now || wait_point && offset_waits(stage[2].offset_level, 1'b1);
      noisy           <= noisy_now;
      waits           <= offset_waits(stage[2].offset_level, noisy_now);
      noise_product   <= root_scale(stage[2].spread, stage[2].scale);
      envelope_eighty <= (25'(stage[2].envelope) << 6) + (25'(stage[2].envelope) << 4);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && odd) assert (envelope_eighty == (25'(stage[2].envelope) << 6) + (25'(stage[2].envelope) << 4))
      else $error("slot %0d very noisy bar formed ahead differs", slot_at[2]);
  end
`endif

  // Schedule points as constant tables: search start 48 s, search end
  // (48 + 12 window) s with a window of 12, 48 or 32 by noise class
  function automatic logic [13:0] search_start_of(input logic [1:0] scale_less_one);
    logic [13:0] value;
    value = '0;
    for (int code = 0; code < 4; code++) if (scale_less_one == 2'(code)) value = 14'(48 * (code + 1));
    return value;
  endfunction

  function automatic logic [13:0] search_end_of(input logic [1:0] scale_less_one, input logic [1:0] noise);
    logic [13:0] value;
    value = '0;
    for (int code = 0; code < 4; code++)
      for (int n = 0; n < 4; n++)
        if (scale_less_one == 2'(code) && noise == 2'(n))
          value = 14'((48 + 12 * (n == 0 ? 12 : n == 1 ? 48 : 32)) * (code + 1));
    return value;
  endfunction

  // Spread times 64 sqrt(scale) (64, 91, 111, 128) in one sum on shared
  // partial products: 91 = 64 + 27 and 111 = 108 + 3, with 27 = 3 x 9
  function automatic logic [31:0] root_scale(input logic [17:0] spread, input logic [1:0] scale_less_one);
    logic [31:0] value, three, twenty_seven, base, extra;
    value        = 32'(spread);
    three        = (value << 1) + value;
    twenty_seven = (three << 3) + three;
    case (scale_less_one)
      2'd0:    begin base = value << 6;        extra = '0;           end
      2'd1:    begin base = value << 6;        extra = twenty_seven; end
      2'd2:    begin base = twenty_seven << 2; extra = three;        end
      default: begin base = value << 7;        extra = '0;           end
    endcase
    return base + extra;
  endfunction

  // The floor follows the envelope by 1/1,024 of the difference, in two
  // halves while the slot moves into stage 2: the change in the odd clock
  // from stage 1, whose envelope and floor the move leaves as they are, and
  // the sum in the even clock after.
  typedef struct packed {
    logic signed [9:0] change;
    logic              clamp;
  } floor_step_t;

  function automatic floor_step_t floor_step_of(input logic [17:0] envelope, input logic [15:0] floor);
    // No fraction bits, so a rise is at least one. The tests are on bits,
    // because yosys gave each compare a carry chain of its own. The sum falls
    // to zero or below only for an envelope of zero on a floor of 0 or 1,
    // and the initial block below checks that at every floor.
    logic signed [18:0] rise;
    floor_step_t        step;
    rise        = 19'(envelope) - 19'(floor);
    step.change = rise[18:10] == 9'd0 && rise[9:0] != 10'd0 ? 10'sd1 : 10'(rise >>> 10);
    step.clamp  = envelope == '0 && floor[15:1] == '0;
    return step;
  endfunction

  function automatic logic [15:0] floor_sum(input logic [15:0] floor, input floor_step_t step);
    return step.clamp ? 16'd1 : floor + 16'(step.change);
  endfunction

  function automatic logic [15:0] floor_follow(input logic [17:0] envelope, input logic [15:0] floor);
    return floor_sum(floor, floor_step_of(envelope, floor));
  endfunction

`ifndef SYNTHESIS
  // Against the compares at every envelope for a few floors, and at every
  // floor for the envelopes at the edges of its change
  function automatic logic [15:0] floor_expected(input logic [17:0] envelope, input logic [15:0] floor);
    logic signed [18:0] rise, change, followed;
    rise     = 19'(envelope) - 19'(floor);
    change   = rise > 0 && (rise >>> 10) == 0 ? 19'sd1 : rise >>> 10;
    followed = 19'(floor) + change;
    return followed < 19'sd1 ? 16'd1 : 16'(followed);
  endfunction

  initial begin
    automatic int floors [6] = '{0, 1, 2, 1023, 1024, 65535};
    automatic int offsets [9] = '{-1025, -1024, -1, 0, 1, 1023, 1024, 1025, 1 << 17};
    for (int f = 0; f < 6; f++) begin
      for (int envelope = 0; envelope < 1 << 18; envelope++) begin
        assert (floor_follow(18'(envelope), 16'(floors[f])) == floor_expected(18'(envelope), 16'(floors[f])))
          else $error("floor %0d, envelope %0d: followed to %0d", floors[f], envelope, floor_follow(18'(envelope), 16'(floors[f])));
      end
    end
    for (int floor = 0; floor < 1 << 16; floor++) begin
      for (int k = -2; k < 9; k++) begin
        int envelope;
        envelope = k == -2 ? 0 : k == -1 ? (1 << 18) - 1 : floor + offsets[k];
        if (envelope >= 0 && envelope < 1 << 18)
          assert (floor_follow(18'(envelope), 16'(floor)) == floor_expected(18'(envelope), 16'(floor)))
            else $error("floor %0d, envelope %0d: followed to %0d", floor, envelope, floor_follow(18'(envelope), 16'(floor)));
      end
    end
  end
`endif

  floor_step_t floor_step;
  logic [15:0] floor_followed;

  // The reset state's envelope and floor are zero
  always_ff @(posedge clk) begin
    if (rst)      floor_step <= floor_step_of('0, '0);
    else if (odd) floor_step <= floor_step_of(stage[1].envelope, stage[1].floor);
  end

  always_ff @(posedge clk) if (!odd) floor_followed <= floor_sum(stage[2].floor, floor_step);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !odd) assert (floor_step == floor_step_of(stage[2].envelope, stage[2].floor))
      else $error("slot %0d floor change formed ahead differs", slot_at[2]);
    if (!rst && odd) assert (floor_followed == floor_follow(stage[2].envelope, stage[2].floor))
      else $error("slot %0d floor formed ahead differs", slot_at[2]);
  end
`endif

  // Clock 5: the frequency term
  assign scaled_term = !loop_active ? 32'd0 : (noisy ? loop_fast_noisy : loop_fast_clean) ? term_slow << 2 : term_slow;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && odd) assert (waits == offset_waits(stage[2].offset_level, noisy))
      else $error("slot %0d search wait formed ahead differs", slot_at[2]);
  end
`endif

  function automatic logic [31:0] gain_term(input logic signed [11:0] error, input logic [5:0] code);
    logic [31:0] wide;
    wide = 32'(error);
    return code == 6'd0 ? 32'd0 : wide << (code - 6'd1);
  endfunction

  // Timing integrator bounds of the slot in stage 2, formed in the even
  // clock before its move, while stage 2 holds still
  logic signed [32:0] integral_limit, integral_floor;

  function automatic logic signed [32:0] integral_bound(input logic [1:0] noise, input logic [31:0] rate);
    return noise == 2'd0 ? 33'(rate >> 9) : 33'(rate >> 12);
  endfunction

  always_ff @(posedge clk) begin
    if (!odd) begin
      integral_limit <= integral_bound(stage[2].noise, stage[2].rate);
      integral_floor <= -integral_bound(stage[2].noise, stage[2].rate);
    end
  end

`ifndef SYNTHESIS
  // The leading-one test against a search from the bottom, at every power
  initial begin
    for (int value = 0; value < 1 << 20; value++) begin
      logic [4:0] position;
      position = '0;
      for (int b = 0; b < 20; b++) if (value[b]) position = 5'(b);
      assert (msb20(20'(value)) == position) else $error("power %0d: leading one %0d", value, msb20(20'(value)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && odd) assert (integral_limit == integral_bound(stage[2].noise, stage[2].rate) &&
                             integral_floor == -integral_limit)
      else $error("slot %0d integrator bounds formed ahead differ", slot_at[2]);
  end
`endif

  // Stage moves, every odd clock
  slot_t loaded;

  always_comb begin
    loaded               = '0;
    loaded.phase         = load_phase;
    loaded.frequency     = load_frequency;
    loaded.timing        = load_timing;
    loaded.integral      = $signed(load_integral);
    loaded.previous_i    = $signed(load_previous[67:51]);
    loaded.previous_q    = $signed(load_previous[50:34]);
    loaded.previous2_i   = $signed(load_previous[33:17]);
    loaded.previous2_q   = $signed(load_previous[16:0]);
    loaded.power         = load_power;
    loaded.lock_level    = $signed(load_lock_level);
    loaded.lock_count    = load_lock_count;
    loaded.locked        = load_locked;
    loaded.parity        = load_parity;
    loaded.phase_class   = load_class;
    loaded.close         = load_close;
    loaded.rate          = load_rate;
    loaded.gain          = load_loop[24:20];
    loaded.scale         = load_loop[31:30];
    loaded.envelope      = load_envelope;
    loaded.spread        = load_spread;
    loaded.offset_level  = $signed(load_offset_level);
    loaded.noise         = load_noise;
    loaded.floor         = load_floor;
    loaded.restart       = 1'b1;
    loaded.error_steps   = discriminator_steps(msb20(load_power));
  end

  assign load_done = odd && load && load_slot == slot_at[3] && !rst;

  // What stage 0 takes at the end of an odd clock without a load, for the
  // close module's compares, which choose the loaded words themselves
  assign next_lock_count = lock_count_final;
  assign next_noise      = stage[3].noise;

  slot_t acquisition;

  always_comb begin
    acquisition            = '0;
    acquisition.power       = 20'd1024;
    acquisition.lock_level  = 24'sd65536;
    acquisition.error_steps = 4'd4;
    acquisition.restart     = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) stage[k] <= acquisition;
      floor_triple <= 19'(acquisition.floor) + {2'b00, acquisition.floor, 1'b0};
    end else if (odd) begin
      slot_t moved;

      // Stage 1 to 2: sample flag, NCO sum, envelope of the last close, lock
      // state of this sample's close
      moved               = stage[0];
      moved.valid         = valid_held;
      moved.last          = valid_held && last_held;
      moved.rate_integral = $signed({2'b00, moved.rate}) + 34'(moved.integral);
      if (moved.envelope_due) begin
        moved.envelope     = moved.envelope + 18'(moved.envelope_change >>> (moved.settle_fast ? 2 : 4));
        moved.deviation    = 19'(moved.envelope_change < 0 ? -moved.envelope_change : moved.envelope_change);
        moved.spread_fast  = moved.settle_fast;
        moved.spread_due   = 1'b1;
        moved.envelope_due = 1'b0;
      end
      moved.settle_fast  = !moved.locked && moved.lock_count < 14'({3'(moved.scale) + 3'd1, 5'd0});
      moved.search_point = !moved.locked && moved.lock_count == search_start_of(moved.scale);
      moved.floor_point  = !moved.locked && moved.lock_count == 14'({3'(moved.scale) + 3'd1, 5'd0});
      moved.floor_track  = moved.floor != '0 &&
                           (moved.locked || moved.lock_count > 14'({3'(moved.scale) + 3'd1, 5'd0}));
      stage[1] <= moved;

      // Stage 2 to 3: derotated sample, cross product, previous samples,
      // spread of the last close
      moved       = stage[1];
      moved.quality_ready = moved.spread_due;
      if (moved.spread_due) begin
        logic signed [19:0] spread_difference;
        spread_difference = 20'(moved.deviation) - 20'(moved.spread);
        moved.spread      = moved.spread + 18'(spread_difference >>> (moved.spread_fast ? 2 : 4));
        moved.spread_due  = 1'b0;
      end
      moved.u_i   = 17'(derotate_i >>> 16);
      moved.u_q   = 17'(derotate_q >>> 16);
      moved.cross_difference = 35'(cross_held) - 35'($signed(cross_product[33:0]));
      if (moved.valid) begin
        moved.previous2_i = moved.previous_i;
        moved.previous2_q = moved.previous_q;
        moved.previous_i  = moved.u_i;
        moved.previous_q  = moved.u_q;
      end
      stage[2] <= moved;

      // Stage 3 to 4: timing NCO, power, lock level, timing integrator,
      // index, frequency term and offset level of the slot's last sample,
      // search wait and noise class of its last close
      moved            = stage[2];
      moved.phase_plus = moved.phase + moved.frequency;
      moved.frequency  = moved.frequency + scaled_term;
      moved.close_next = 1'b0;
      moved.quality_ready = 1'b0;
      if (moved.spill) begin
        logic signed [24:0] offset_difference;
        offset_difference  = 25'($signed({scaled_error, 8'd0})) - 25'(moved.offset_level);
        moved.offset_level = moved.offset_level + 24'(offset_difference >>> 10);
      end
      moved.spill = 1'b0;
      if (moved.hold_due && waits) moved.lock_count = moved.lock_count - 14'd1;
      moved.hold_due = 1'b0;
      if (moved.noise_due) begin
        logic [27:0] very;
        very        = 28'(noise_product >> 6) << 8;
        moved.noise = !noisy ? 2'd0 : very > 28'(envelope_eighty) ? 2'd2 : 2'd1;
      end
      moved.noise_due = 1'b0;
      if (moved.floor_set_due) begin
        moved.floor = moved.envelope == '0 ? 16'd1 : moved.envelope > 18'hFFFF ? 16'hFFFF : 16'(moved.envelope);
      end else if (moved.floor_follow_due) begin
        moved.floor = floor_followed;
      end
      floor_triple           <= 19'(moved.floor) + {2'b00, moved.floor, 1'b0};
      moved.floor_set_due    = 1'b0;
      moved.floor_follow_due = 1'b0;
      if (moved.valid) begin
        logic [32:0]        timing_sum;
        logic signed [21:0] power_difference;
        logic signed [24:0] level_difference;

        timing_sum       = 33'(moved.timing) + 33'(timing_increment);
        moved.timing     = timing_sum[31:0];
        moved.close_next = timing_sum[32];

        power_difference = 22'(magnitude) - 22'(moved.power);
        moved.power      = moved.power + 20'(power_difference >>> 5);

        level_difference = 25'($signed({frequency_error, 8'd0})) - 25'(moved.lock_level);
        moved.lock_level = moved.lock_level + 24'(level_difference >>> 10);

        if (moved.close) begin
          logic signed [32:0] integral;
          integral = 33'(moved.integral) + 33'(integral_step);
          if (integral > integral_limit)      integral = integral_limit;
          else if (integral < integral_floor) integral = integral_floor;
          moved.integral    = integral[31:0];
          moved.phase_class = moved.phase_class ^ !moved.parity;
          moved.parity      = !moved.parity;
        end
      end
      stage[3] <= moved;

      // Stage 4 to 1: carrier phase, frequency word, lock, store half,
      // scaled-error settings and the envelope change for the next turn
      moved              = stage[3];
      moved.phase        = phase_next;
      moved.locked       = locked_final;
      moved.lock_count   = lock_count_final;
      moved.spill        = moved.valid;
      moved.scaled_steps = reciprocal_steps;
      moved.error_steps  = error_steps;
      moved.restart      = 1'b0;
      // the timing integrator holds zero outside the lock
      if (!locked_final) moved.integral = '0;
      if (moved.valid) begin
        if (moved.close) begin
          moved.frequency       = moved.frequency + frequency_step;
          moved.envelope_change = 19'(octagon) - 19'(moved.envelope);
          moved.envelope_due    = 1'b1;
          moved.noise_due       = moved.search_point;
          moved.floor_set_due    = moved.floor_point;
          moved.floor_follow_due = moved.floor_track;
          moved.hold_due        = !locked_final && lock_count_final == search_start_of(moved.scale);
        end
        moved.close = moved.close_next;
        if (moved.close_next || moved.last) moved.half = !moved.half;
        if (arrival_held) moved.frequency = '0;
      end
      stage[0] <= load && load_slot == slot_at[3] ? loaded : moved;
    end
  end

  // Ring words
  assign state_phase       = stage[0].phase;
  assign state_timing      = stage[0].timing;
  assign state_integral    = stage[0].integral;
  assign state_previous    = {stage[0].previous_i, stage[0].previous_q, stage[0].previous2_i, stage[0].previous2_q};
  assign state_power       = stage[0].power;
  assign state_lock_level  = stage[0].lock_level;
  assign state_locked      = stage[0].locked;
  assign state_parity      = stage[0].parity;
  assign state_class       = stage[0].phase_class;
  assign state_close       = stage[0].close;
  assign state_half        = stage[0].half;
  assign settled_frequency    = stage[3].frequency;
  assign settled_lock_count   = stage[3].lock_count;
  assign settled_envelope     = stage[3].envelope;
  assign settled_spread       = stage[3].spread;
  assign settled_offset_level = stage[3].offset_level;
  assign settled_noise        = stage[3].noise;
  assign settled_floor        = stage[3].floor;

`ifndef SYNTHESIS
  // The envelope of a close settles in the slot's next turn, so two closes
  // of a slot never come in consecutive samples
  always_ff @(posedge clk) begin
    if (!rst && close) assert (!stage[0].envelope_due) else $error("slot %0d closes in consecutive samples", slot_at[0]);
  end
`endif

endmodule
