// Correlative multi-h trellis unit: one trellis step per symbol close
//
// A granted step reads the slot's pair correlations two patterns a clock.
// Every step scales them by the amplitude's reciprocal for the next close's
// differential branches. A main step normalizes them, loads the eight
// projections of each pattern into one set and runs the 64-state
// add-compare-select, next phases t and t + 8 in clock t, from eight metric
// sub-banks. A differential step turns the last close's correlations and runs
// the 16-state trellis, two next states a clock. Both write the slot's other
// region and keep a running best per group of eight states. One request is
// granted every eight clocks, and a main step twelve clocks after a
// differential one, because the two kinds use the shared multipliers four
// clocks apart. A transfer request moves a slot's words in or out in the
// clocks of a step. The grant and the front end up to the branch inputs are
// the modules that the reduced-state unit shares.
module multih_correlative_trellis (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_write,
  input  logic [1:0]  request_slot,
  input  logic [1:0]  request_kind,      // 0 main, 1 differential, 2 scaling only
  input  logic        request_parity,
  input  logic        request_class,
  input  logic        request_clear,
  input  logic        request_fast,      // amplitude moves a quarter of the way
  input  logic        request_store,     // transfer: words out of the unit
  input  logic        request_space,     // transfer: differential words
  output logic [3:0]  busy,
  output logic [3:0]  busy_kept,         // busy in the next clock unless a request comes now

  output logic        chunk_read,
  output logic [1:0]  chunk_slot,
  output logic [2:0]  chunk_index,
  input  logic [95:0] chunk_data,        // two clocks after its read

  output logic        result_write,
  output logic [1:0]  result_slot,
  output logic        result_differential,
  output logic [5:0]  result_best,
  output logic [15:0] result_metric,
  output logic [3:0]  result_survivor,
  output logic [24:0] result_size,       // |z_i| + |z_q| of the close's decided pattern

  // Step whose results come in the next clock, as its slot's state will show them
  output logic        ending_valid,
  output logic [1:0]  ending_slot,
  output logic        ending_next,           // ending_valid of the next clock
  output logic [1:0]  ending_next_slot,
  output logic [5:0]  ending_best,
  output logic [3:0]  ending_survivor,
  output logic [47:0] ending_held,
  output logic [4:0]  ending_held_phase,
  output logic [1:0]  ending_held_symbol,
  output logic        ending_held_valid,     // held values and phase replaced
  output logic        ending_main,           // held symbol replaced
  output logic [24:0] ending_size,

  input  logic        word_write,
  input  logic        word_space,
  input  logic [1:0]  word_slot,
  input  logic [5:0]  word_state,
  input  logic [35:0] word_data,
  output logic [35:0] word_q,

  input  logic        amplitude_write,
  input  logic [1:0]  amplitude_slot,
  input  logic [23:0] amplitude_data,

  input  logic        state_write,
  input  logic [1:0]  state_write_slot,
  input  logic [5:0]  state_write_best,
  input  logic [3:0]  state_write_survivor,
  input  logic [47:0] state_write_held,
  input  logic [4:0]  state_write_held_phase,
  input  logic [1:0]  state_write_held_symbol,
  input  logic        state_write_held_valid,

  input  logic [1:0]  state_slot,
  output logic [5:0]  state_best,
  output logic [3:0]  state_survivor,
  output logic [23:0] state_amplitude,
  output logic [47:0] state_held,
  output logic [4:0]  state_held_phase,
  output logic [1:0]  state_held_symbol,
  output logic        state_held_valid,

  input  logic        previous_write,
  input  logic [1:0]  previous_write_slot,
  input  logic [2:0]  previous_write_pair,     // patterns 2 w and 2 w + 1
  input  logic [35:0] previous_write_data,     // pattern 2 w + 1 in 35:18

  input  logic [1:0]  previous_slot,
  input  logic [3:0]  previous_pattern,
  output logic [17:0] previous_q,

  output logic        transfer_read,         // words wanted in the next clock
  output logic [1:0]  transfer_read_slot,
  output logic [2:0]  transfer_read_index,
  input  logic [287:0] transfer_data,        // sub-bank b in 36 b + 35:36 b

  output logic        transfer_pair_read,    // a pair wanted in the next clock
  output logic [1:0]  transfer_pair_read_slot,
  output logic [2:0]  transfer_pair_read_index,
  input  logic [35:0] transfer_pair_data,    // pattern 2 w + 1 in 35:18

  output logic        transfer_valid,
  output logic [1:0]  transfer_slot,
  output logic [2:0]  transfer_index,
  output logic [287:0] transfer_q,

  output logic        transfer_pair_valid,
  output logic [1:0]  transfer_pair_slot,
  output logic [2:0]  transfer_pair_index,
  output logic [35:0] transfer_pair_q
);

  typedef struct packed {
    logic [1:0] slot;
    logic       differential;
    logic       scale_only;
    logic       transfer;
    logic       store;
    logic       space;
    logic [5:0] best_from;
    logic [1:0] tag;
    logic       parity;
    logic       phase_class;
    logic [3:0] shift;
    logic [5:0] reciprocal;
    logic       clear;
    logic       fast;
    logic       buffer;
    logic [1:0] region;
  } step_t;

  typedef struct packed {
    logic [15:0] metric;
    logic [5:0]  state;
    logic [3:0]  survivor;
  } best_t;

  // a ahead of b, 16-bit modulo
  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d != 16'd0 && !d[15];
  endfunction

  // The same test as the sign of b - a, which holds while the metrics lie
  // within 2^15 of each other and leaves no zero test behind the subtraction
  function automatic logic leads(input logic [15:0] a, input logic [15:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] d;
    /* verilator lint_on UNUSEDSIGNAL */
    d = b - a;
    return d[15];
  endfunction

  function automatic best_t better(input best_t left, input best_t right);
    return greater(right.metric, left.metric) ? right : left;
  endfunction

  // increment(parity, c) = (parity ? 5 : 4) (2 c - 3) in pi / 16
  function automatic logic [4:0] increment(input logic parity, input int c);
    return parity ? 5'(5 * (2 * c - 3)) : 5'(4 * (2 * c - 3));
  endfunction

  // Per-slot state that a close reads: results of the last step, amplitude,
  // and the main trellis's held quadratures
  logic [23:0] amplitude [4];
  logic [5:0]  last_best [4];
  logic [3:0]  last_survivor [4];
  logic [47:0] held [4];
  logic [4:0]  held_phase [4];
  logic [1:0]  held_symbol [4];
  logic        held_valid [4];

  assign state_best        = last_best[state_slot];
  assign state_survivor    = last_survivor[state_slot];
  assign state_amplitude   = amplitude[state_slot];
  assign state_held        = held[state_slot];
  assign state_held_phase  = held_phase[state_slot];
  assign state_held_symbol = held_symbol[state_slot];
  assign state_held_valid  = held_valid[state_slot];

  // Request entry
  step_t request_step;

  always_comb begin
    logic clear;
    clear = request_clear || request_kind == 2'd2;

    request_step              = '0;
    request_step.slot         = request_slot;
    request_step.differential = request_kind == 2'd1;
    request_step.scale_only   = request_kind == 2'd2;
    request_step.transfer     = request_kind == 2'd3;
    request_step.store        = request_store;
    request_step.space        = request_space;
    request_step.parity       = request_parity;
    request_step.phase_class  = request_class;
    request_step.clear        = clear;
    request_step.fast         = request_fast;
  end

  // Requests and grant
  logic       reading;
  logic [2:0] read_count;
  logic [1:0] read_slot;
  step_t      read_step;
  logic [1:0] region [4];
  logic       transfer_end;
  logic [1:0] transfer_end_slot;
  logic [1:0] close_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t      close_step;
  /* verilator lint_on UNUSEDSIGNAL */

  multih_correlative_trellis_grant #(.step_t(step_t), .BEST_AT_READ(1'b1)) requests (.*);

  // Normalization, scaling, last-close correlations and branch inputs
  logic        normal_valid;
  logic [2:0]  normal_index;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       normal_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] projection [16][8];
  logic signed [14:0] branch_real [2][4];
  logic signed [11:0] close_held [4];
  logic [24:0] largest_value;
  logic [24:0] size_read [2];
  logic [5:0]  size_read_address;

  multih_correlative_trellis_front #(.step_t(step_t)) front (
    .*, .size_read_address(size_read_address[5:1]), .largest(largest_value)
  );

  // Differential branch values, delayed to meet their from-state reads in
  // the select sequence
  logic signed [14:0] real_delay [4][2][4];

  always_ff @(posedge clk) begin
    real_delay[0] <= branch_real;
    for (int d = 1; d < 4; d++) real_delay[d] <= real_delay[d - 1];
  end

  // Select sequence: clock t takes main next phases t and t + 8, or
  // differential next states 2 t and 2 t + 1
  logic        select_active;
  logic [2:0]  select_count;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       select_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  offset [4];       // from-state address of next phase 0, per from-state symbol

  // Reads start a clock before the last projections, which the branches
  // take a clock after the reads
  always_ff @(posedge clk) begin
    if (rst) begin
      select_active <= 1'b0;
      select_count  <= '0;
    end else if (normal_valid && normal_index == 3'd7) begin
      select_active <= 1'b1;
      select_count  <= '0;
      select_step   <= normal_step;
      for (int c = 0; c < 4; c++) begin
        offset[c] <= normal_step.transfer ? 4'd0
                   : 4'((5'(normal_step.phase_class != !normal_step.parity) - increment(!normal_step.parity, c)) >> 1);
      end
    end else if (select_active) begin
      select_count <= select_count + 3'd1;
      if (select_count == 3'd7) select_active <= 1'b0;
    end
  end

  // Metric sub-banks (from-state symbol, address half). Word: metric 35:20,
  // survivor 19:0. Address: differential space, slot, region, local address.
  // A differential word q sits in sub-bank (q / 4, q mod 2) at local (q / 2) mod 2.
  logic [7:0]  read_address [8];
  logic [7:0]  write_address [8];
  logic        bank_write [8];
  logic [35:0] bank_data [8];
  logic [7:0][35:0] bank_q;
  logic [7:0][35:0] bank_held;
  logic             bank_clear;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [35:0] memory [256];
    always_ff @(posedge clk) begin
      if (bank_write[b]) memory[write_address[b]] <= bank_data[b];
      bank_q[b]    <= memory[read_address[b]];
      bank_held[b] <= bank_clear ? 36'd0 : bank_q[b];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] word_address(input logic space, input logic [1:0] slot, input logic [1:0] place,
                                              input logic [5:0] state);
    return space ? {1'b1, slot, place, 2'b00, state[1]} : {1'b0, slot, place, state[2:0]};
  endfunction

  function automatic logic [2:0] word_bank(input logic space, input logic [5:0] state);
    return space ? {state[3:2], state[0]} : {state[5:4], state[3]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] low;
      low = select_count + offset[c][2:0];
      for (int h = 0; h < 2; h++) begin
        if (!select_active)                 read_address[2 * c + h] = word_address(word_space, word_slot, region[word_slot], word_state);
        else if (select_step.differential || select_step.transfer && select_step.space)
          read_address[2 * c + h] = {1'b1, select_step.slot, select_step.region, 2'b00, select_count[2]};
        else                                read_address[2 * c + h] = {1'b0, select_step.slot, select_step.region, low};
      end
    end
  end

  // Main: addresses held a clock, then the signed branches of next phase t
  logic        address_valid;
  logic [2:0]  address_count;
  logic [1:0]  address_slot;
  logic        address_clear;
  logic        address_differential;
  logic [2:0]  address_transfer;    // transfer, store, differential words
  logic [1:0]  address_region;
  logic [5:0]  address_best;
  logic [1:0]  address_tag;
  logic [3:0]  address_held [4];
  logic [7:0]  address_place [4];    // address_held[c][2:0] as one bit per place

  always_ff @(posedge clk) begin
    address_valid        <= select_active && !rst;
    address_count        <= select_count;
    address_slot         <= select_step.slot;
    address_clear        <= select_step.clear;
    address_differential <= select_step.differential;
    address_transfer <= {select_step.transfer, select_step.store, select_step.space};
    address_region       <= select_step.region;
    address_best         <= select_step.best_from;
    address_tag          <= select_step.tag;
    for (int c = 0; c < 4; c++) begin
      address_held[c] <= select_count + offset[c];
      for (int i = 0; i < 8; i++) address_place[c][i] <= 3'(select_count + offset[c][2:0]) == 3'(i);
    end
  end

  // A cleared step reads zero words, which the held copy of the RAM's output
  // takes as a synchronous reset. A transfer keeps its words.
  assign bank_clear = address_valid && address_clear && !address_transfer[2];

  logic        branch_valid;
  logic [2:0]  branch_count;
  logic [1:0]  branch_slot;
  logic        branch_differential;
  logic [2:0]  branch_transfer;    // transfer, store, differential words
  logic [1:0]  branch_region;
  logic        branch_half [4];
  logic        branch_pick [2][4];    // sub-bank of from-state symbol c for next half h
  logic [2:0]  branch_index [4];
  logic [5:0]  branch_best;
  logic [1:0]  branch_tag;
  logic signed [11:0] branch [4][4];    // ones' complement in the upper half, see the candidate sums

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] sum_high(input logic [16:0] sum);
    return sum[16:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    branch_valid        <= address_valid && !rst;
    branch_count        <= address_count;
    branch_slot         <= address_slot;
    branch_differential <= address_differential;
    branch_transfer <= address_transfer;
    branch_region       <= address_region;
    branch_best         <= address_best;
    branch_tag          <= address_tag;
    for (int c = 0; c < 4; c++) begin
      branch_half[c]  <= address_held[c][3];
      for (int h = 0; h < 2; h++) branch_pick[h][c] <= address_differential ? address_count[1] : 1'(h) ^ address_held[c][3];
      branch_index[c] <= address_held[c][2:0];
      for (int code = 0; code < 4; code++) begin
        logic signed [11:0] value;
        // An AND-OR over one select bit per place takes five LUT4 a bit,
        // where an 8-way multiplexer without wide LUTs takes seven
        value = '0;
        for (int i = 0; i < 8; i++) value = value | (projection[4 * c + code][i] & {12{address_place[c][i]}});
        branch[c][code] <= value ^ {12{address_held[c][3]}};
      end
    end
  end

  // Stage A: candidate sums. Main next phase t adds the branch, t + 8
  // subtracts it; differential next state 2 t + u adds its real part. A
  // branch of the upper half is held in ones' complement, and its missing
  // one enters each sum as the carry of an extra low bit, so no negation is
  // built. Projections stay within 1440 in size, so the negation never wraps.
  logic        sum_valid;
  logic        sum_differential;
  logic [2:0]  sum_transfer;    // transfer, store, differential words
  logic [2:0]  sum_count;
  logic [1:0]  sum_slot;
  logic [1:0]  sum_region;
  logic [1:0]  sum_tag;
  logic [15:0] candidate [2][4][4];    // main [next half][code][from-state symbol], differential [u][0][c]
  logic [17:0] from_survivor [2][4];   // [next half][from-state symbol]

  always_ff @(posedge clk) begin
    sum_valid        <= branch_valid && !rst;
    sum_differential <= branch_differential;
    sum_transfer <= branch_transfer;
    sum_count        <= branch_count;
    sum_slot         <= branch_slot;
    sum_region       <= branch_region;
    sum_tag          <= branch_tag;
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        // survivor bits 19:18 leave the path here
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] word;
        /* verilator lint_on UNUSEDSIGNAL */
        word = bank_held[2 * c + (branch_pick[h][c] ? 1 : 0)];
        from_survivor[h][c] <= word[17:0];
        // a differential next state 2 t + h uses code 0's adders only
        for (int code = 0; code < 4; code++) begin
          if (code == 0 && branch_differential)
            candidate[h][code][c] <= word[35:20] + 16'(real_delay[3][h][c]);
          else
            candidate[h][code][c] <= h == 0 ? sum_high({word[35:20], 1'b1} + {16'(branch[c][code]), branch_half[c]})
                                            : sum_high({word[35:20], 1'b0} - {16'(branch[c][code]), branch_half[c]});
        end
      end
    end
  end

  // Branches that leave the last best state b, from-state symbol p = b / 16
  // and address a = b mod 16: at phase 2 a + class for the decision, and at
  // that phase plus pi / 2 (address a + 4) for the held quadratures
  // Both are written as whole words by step tag and read by one tag, so
  // they sit in LUT RAM
  (* ram_style = "distributed" *) logic [47:0] decision [4];      // by tag, code c in 12 c + 11:12 c
  (* ram_style = "distributed" *) logic [47:0] quadrature [4];
  logic [1:0]  branch_from;
  logic [3:0]  turned_address;
  logic [47:0] decision_word, quadrature_word;
  logic [47:0] decision_read, quadrature_read;

  always_comb begin
    branch_from    = branch_best[5:4];
    turned_address = branch_best[3:0] + 4'd4;
    for (int code = 0; code < 4; code++) begin
      logic signed [11:0] value;
      value = branch[branch_from][code] ^ {12{branch_half[branch_from]}};
      decision_word[12 * code +: 12]   = branch_best[3] ? -value : value;
      quadrature_word[12 * code +: 12] = turned_address[3] ? -value : value;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid && !branch_differential && branch_index[branch_from] == branch_best[2:0])
      decision[branch_tag] <= decision_word;
  end

  always_ff @(posedge clk) begin
    if (branch_valid && !branch_differential && branch_index[branch_from] == turned_address[2:0])
      quadrature[branch_tag] <= quadrature_word;
  end

  // Stage B: left and right pairs
  logic        pair_valid;
  logic        pair_differential;
  logic [2:0]  pair_transfer;    // transfer, store, differential words
  logic [2:0]  pair_count;
  logic [1:0]  pair_slot;
  logic [1:0]  pair_region;
  logic [1:0]  pair_tag;
  logic [15:0] left_metric [2][4], right_metric [2][4];
  logic        left_take [2][4], right_take [2][4];
  logic [17:0] left_survivor [2][4], right_survivor [2][4];
  logic [1:0]  left_high [2][4], right_high [2][4];    // survivor bits the result carries

  // The final compare leaves one choice level before its registers, so the
  // survivors are chosen within each pair here
  logic [1:0] from_high [2][4];
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) from_high[h][c] = sum_differential ? from_survivor[h][c][15:14] : from_survivor[h][c][17:16];
    end
  end

  always_ff @(posedge clk) begin
    pair_valid        <= sum_valid && !rst;
    pair_differential <= sum_differential;
    pair_transfer <= sum_transfer;
    pair_count        <= sum_count;
    pair_slot         <= sum_slot;
    pair_region       <= sum_region;
    pair_tag          <= sum_tag;
    for (int h = 0; h < 2; h++) begin
      for (int code = 0; code < 4; code++) begin
        logic left, right;
        left  = greater(candidate[h][code][1], candidate[h][code][0]);
        right = greater(candidate[h][code][3], candidate[h][code][2]);
        left_take[h][code]      <= left;
        right_take[h][code]     <= right;
        left_survivor[h][code]  <= left ? from_survivor[h][1] : from_survivor[h][0];
        right_survivor[h][code] <= right ? from_survivor[h][3] : from_survivor[h][2];
        left_high[h][code]      <= left ? from_high[h][1] : from_high[h][0];
        right_high[h][code]     <= right ? from_high[h][3] : from_high[h][2];
        left_metric[h][code]  <= greater(candidate[h][code][1], candidate[h][code][0]) ? candidate[h][code][1]
                                                                                       : candidate[h][code][0];
        right_metric[h][code] <= greater(candidate[h][code][3], candidate[h][code][2]) ? candidate[h][code][3]
                                                                                       : candidate[h][code][2];
      end
    end
  end

  // Stage C: final choice, write, tree input
  logic        new_valid;
  logic        new_differential;
  logic        new_transfer;
  logic [2:0]  new_count;
  logic [1:0]  new_slot;
  logic [1:0]  new_tag;
  logic [35:0] chosen [2][4];
  best_t       new_state [8];     // main: group 2 code + half, element new_count; differential: [u]

  // The chosen words are registered in their lanes and written a clock after
  // the final compare. The choice of lane, kind and port comes after those
  // registers, so the compare drives nothing but them and the tree.
  logic        write_valid;
  logic [2:0]  write_kind;       // main, differential, transfer load
  logic [2:0]  write_count;
  logic [1:0]  write_slot;
  logic [1:0]  write_region;
  logic        write_space;
  logic [35:0] written [8];
  logic [35:0] loaded [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b]    = write_valid && (write_kind[0] || write_kind[2]
                                         || write_kind[1] && write_count[2:1] == 2'(b >> 1));
      write_address[b] = {1'b0, write_slot, write_region ^ 2'd1, write_count};
      bank_data[b]     = written[b];
      if (write_kind[1]) begin
        write_address[b] = {1'b1, write_slot, write_region ^ 2'd1, 2'b00, write_count[0]};
        bank_data[b]     = written[b & 1];
      end
      if (write_kind[2]) begin
        write_address[b] = {write_space, write_slot, write_region, write_space ? {2'b00, write_count[2]} : write_count};
        bank_data[b]     = loaded[b];
      end
    end
    if (word_write) begin
      bank_write[word_bank(word_space, word_state)]    = 1'b1;
      write_address[word_bank(word_space, word_state)] = word_address(word_space, word_slot, region[word_slot], word_state);
      bank_data[word_bank(word_space, word_state)]     = word_data;
    end
  end

  logic [1:0] final_high [2][4];
  always_comb begin
    for (int code = 0; code < 4; code++) begin
      for (int h = 0; h < 2; h++) begin
        logic right;
        right = greater(right_metric[h][code], left_metric[h][code]);
        final_high[h][code]  = right ? right_high[h][code] : left_high[h][code];
        chosen[h][code] = right ? {right_metric[h][code], right_survivor[h][code], 1'b1, right_take[h][code]}
                                : {left_metric[h][code], left_survivor[h][code], 1'b0, left_take[h][code]};
      end
    end
  end

  // Transfers: a store shows the eight words of each read, a load asks for
  // them two clocks before the step's write clock. Differential words take
  // the reads and writes of clocks 0 and 4.
  logic sum_transfer_clock, branch_transfer_clock, pair_transfer_clock;
  assign branch_transfer_clock = !branch_transfer[0] || branch_count[1:0] == 2'd0;
  assign sum_transfer_clock    = !sum_transfer[0] || sum_count[1:0] == 2'd0;
  assign pair_transfer_clock   = !pair_transfer[0] || pair_count[1:0] == 2'd0;

  assign transfer_valid     = branch_valid && branch_transfer[2] && branch_transfer[1] && branch_transfer_clock;
  assign transfer_slot      = branch_slot;
  assign transfer_index     = branch_transfer[0] ? {2'b00, branch_count[2]} : branch_count;
  assign transfer_q         = bank_held;
  assign transfer_read       = sum_valid && sum_transfer[2] && !sum_transfer[1] && sum_transfer_clock;
  assign transfer_read_slot  = sum_slot;
  assign transfer_read_index = sum_transfer[0] ? {2'b00, sum_count[2]} : sum_count;

  // Kept apart from the tree's copy of the chosen metrics, so each copy is
  // placed with its own loads
  (* keep *) always_ff @(posedge clk) begin
    write_valid  <= pair_valid && (!pair_transfer[2] || !pair_transfer[1] && pair_transfer_clock) && !rst;
    write_kind   <= pair_transfer[2] ? 3'b100 : pair_differential ? 3'b010 : 3'b001;
    write_count  <= pair_count;
    write_slot   <= pair_slot;
    write_region <= pair_region;
    write_space  <= pair_transfer[0];
    for (int b = 0; b < 8; b++) begin
      written[b] <= chosen[b & 1][b >> 1];
      loaded[b]  <= transfer_data[36 * b +: 36];
    end
  end

  always_ff @(posedge clk) begin
    new_valid        <= pair_valid && !rst;
    new_differential <= pair_differential;
    new_transfer     <= pair_transfer[2];
    new_count        <= pair_count;
    new_slot         <= pair_slot;
    new_tag          <= pair_tag;
    for (int code = 0; code < 4; code++) begin
      for (int h = 0; h < 2; h++) begin
        new_state[2 * code + h].metric   <= chosen[h][code][35:20];
        new_state[2 * code + h].state    <= pair_differential ? {2'b00, pair_count, h[0]} : {2'(code), h[0], pair_count};
        new_state[2 * code + h].survivor <= {final_high[h][code], chosen[h][code][1:0]};
      end
    end
  end

  // Best state. Main next phase t lands state 8 g + t in group g, so every
  // group arrives in index order and keeps a running best that a new state
  // replaces only when strictly ahead. The metrics of a step lie within 2^15
  // of each other, where this gives the model's tree. Three levels over the
  // eight groups follow. The differential states 2 t and 2 t + 1 run in
  // groups 0 and 1, whose level-1 compare therefore sends ties to the lower
  // state index.
  best_t       group_best [8];
  best_t       level1 [4];
  best_t       level2 [2];
  best_t       winner;
  logic [4:1]  tree_valid;
  logic        tree_differential [1:4];
  logic        tree_transfer [1:4];
  logic [1:0]  tree_slot [1:4];
  logic [1:0]  tree_tag [1:4];

  always_ff @(posedge clk) begin
    if (new_valid) begin
      for (int g = 0; g < 8; g++) begin
        if (new_count == 3'd0 || leads(new_state[g].metric, group_best[g].metric)) group_best[g] <= new_state[g];
`ifndef SYNTHESIS
        if (!rst && new_count != 3'd0) assert (leads(new_state[g].metric, group_best[g].metric) ==
                                               greater(new_state[g].metric, group_best[g].metric))
          else $error("slot %0d group %0d metrics %h and %h are 2^15 apart", new_slot, g, new_state[g].metric,
                      group_best[g].metric);
`endif
      end
    end

    tree_valid[1]        <= new_valid && new_count == 3'd7 && !rst;
    tree_differential[1] <= new_differential;
    tree_transfer[1]     <= new_transfer;
    tree_slot[1]         <= new_slot;
    tree_tag[1]          <= new_tag;
    for (int k = 2; k <= 4; k++) begin
      tree_valid[k]        <= tree_valid[k - 1] && !rst;
      tree_differential[k] <= tree_differential[k - 1];
      tree_transfer[k]     <= tree_transfer[k - 1];
      tree_slot[k]         <= tree_slot[k - 1];
      tree_tag[k]          <= tree_tag[k - 1];
    end

    if (tree_valid[1]) begin
      logic right;
      right = greater(group_best[1].metric, group_best[0].metric)
              || group_best[1].metric == group_best[0].metric && group_best[1].state < group_best[0].state;
      level1[0] <= right ? group_best[1] : group_best[0];
      for (int k = 1; k < 4; k++) level1[k] <= better(group_best[2 * k], group_best[2 * k + 1]);
    end
    if (tree_valid[2]) begin
      for (int k = 0; k < 2; k++) level2[k] <= better(level1[2 * k], level1[2 * k + 1]);
    end
    if (tree_valid[3]) winner <= tree_differential[3] ? level1[0] : better(level2[0], level2[1]);

    if (tree_valid[4]) begin
      result_best         <= winner.state;
      result_metric       <= winner.metric;
      result_survivor     <= winner.survivor;
      result_slot         <= tree_slot[4];
      result_differential <= tree_differential[4];
    end
    result_write      <= tree_valid[4] && !tree_transfer[4] && !rst;
    transfer_end      <= tree_valid[4] && tree_transfer[4] && !rst;
    transfer_end_slot <= tree_slot[4];
  end

  // Amplitude: the pattern of the close (main: the decision at the last best
  // state; differential: the decided state; otherwise the first largest)
  // moves it a 32nd of the way to that pattern's size, or a quarter early in
  // the acquisition
  logic [3:0] close_pattern;
  logic [1:0] main_decided [4];    // by step tag
  logic       decide_valid [3];
  logic [1:0] decide_tag [3];
  logic signed [11:0] decide_values [4];
  logic [1:0] decide_left, decide_right;
  logic signed [11:0] decide_left_value, decide_right_value;

  assign decision_read = decision[decide_tag[0]];

  // The decision is the model's four-way choice, signed, lower code on ties:
  // read out, then the pairs, then the final compare, a clock each
  always_ff @(posedge clk) begin
    decide_valid[0] <= branch_valid && !branch_differential && branch_count == 3'd7 && !rst;
    decide_tag[0]   <= branch_tag;
    for (int k = 1; k < 3; k++) begin
      decide_valid[k] <= decide_valid[k - 1] && !rst;
      decide_tag[k]   <= decide_tag[k - 1];
    end
    for (int code = 0; code < 4; code++) decide_values[code] <= decision_read[12 * code +: 12];
    decide_left        <= decide_values[1] > decide_values[0] ? 2'd1 : 2'd0;
    decide_right       <= decide_values[3] > decide_values[2] ? 2'd3 : 2'd2;
    decide_left_value  <= decide_values[1] > decide_values[0] ? decide_values[1] : decide_values[0];
    decide_right_value <= decide_values[3] > decide_values[2] ? decide_values[3] : decide_values[2];
    if (decide_valid[2]) main_decided[decide_tag[2]] <= decide_right_value > decide_left_value ? decide_right : decide_left;
  end

  always_comb begin
    close_pattern     = tree_differential[3] ? level1[0].state[3:0] : {close_step.best_from[5:4], main_decided[tree_tag[3]]};
    size_read_address = {tree_tag[3], close_pattern};
  end
  assign close_tag = tree_tag[3];

  assign quadrature_read = quadrature[tree_tag[3]];

  // The amplitude update takes the slot's amplitude and the step's fields a
  // clock ahead. Nothing else writes the amplitude of a slot with a step in
  // flight.
  logic [23:0] update_amplitude;
  logic [24:0] update_size;
  logic        update_fast;
  logic        update_scale_only;
  logic [47:0] update_held;
  logic [4:0]  update_phase;
  logic [1:0]  update_symbol;
  always_ff @(posedge clk) begin
    update_amplitude  <= amplitude[tree_slot[3]];
    update_size       <= close_step.scale_only ? largest_value : size_read[size_read_address[0]];
    update_fast       <= close_step.fast;
    update_scale_only <= close_step.scale_only;
    for (int code = 0; code < 4; code++) begin
      update_held[12 * code +: 12] <= tree_differential[3] ? close_held[code] : quadrature_read[12 * code +: 12];
    end
    update_phase  <= tree_differential[3] ? {1'b0, close_step.best_from[3:0]} : {close_step.best_from[3:0], close_step.phase_class};
    update_symbol <= close_step.best_from[5:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) held_valid[s] <= 1'b0;
    end else if (tree_valid[4] && !tree_transfer[4]) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [25:0] change;
      /* verilator lint_on UNUSEDSIGNAL */
      change = (26'($signed({1'b0, update_size})) - 26'($signed({2'b00, update_amplitude}))) >>> (update_fast ? 2 : 5);
      amplitude[tree_slot[4]]     <= update_amplitude + 24'(change);
      result_size                 <= update_size;
      last_best[tree_slot[4]]     <= winner.state;
      last_survivor[tree_slot[4]] <= winner.survivor;
      held_valid[tree_slot[4]]    <= !update_scale_only;
      if (!update_scale_only) begin
        held[tree_slot[4]]       <= update_held;
        held_phase[tree_slot[4]] <= update_phase;
      end
      if (!tree_differential[4] && !update_scale_only) held_symbol[tree_slot[4]] <= update_symbol;
    end
    // No load is taken in reset
    if (amplitude_write && !rst) amplitude[amplitude_slot] <= amplitude_data;
    if (state_write && !rst) begin
      last_best[state_write_slot]     <= state_write_best;
      last_survivor[state_write_slot] <= state_write_survivor;
      held[state_write_slot]          <= state_write_held;
      held_phase[state_write_slot]    <= state_write_held_phase;
      held_symbol[state_write_slot]   <= state_write_held_symbol;
      held_valid[state_write_slot]    <= state_write_held_valid;
    end
  end

  // The results a clock early, for a close of the slot that enters now
  assign ending_valid       = tree_valid[4] && !tree_transfer[4] && !rst;
  assign ending_slot        = tree_slot[4];
  assign ending_next        = tree_valid[3] && !tree_transfer[3] && !rst;
  assign ending_next_slot   = tree_slot[3];
  assign ending_best        = winner.state;
  assign ending_survivor    = winner.survivor;
  assign ending_held        = update_held;
  assign ending_held_phase  = update_phase;
  assign ending_held_symbol = update_symbol;
  assign ending_held_valid  = !update_scale_only;
  assign ending_main        = !tree_differential[4] && !update_scale_only;
  assign ending_size        = update_size;

  // Word port read data, two clocks after the address
  logic [2:0] word_bank_delay [2];
  always_ff @(posedge clk) begin
    word_bank_delay[0] <= word_bank(word_space, word_state);
    word_bank_delay[1] <= word_bank_delay[0];
  end
  assign word_q = bank_held[word_bank_delay[1]];

endmodule
