// Correlative multi-h trellis unit with the 16-state main trellis
//
// The unit is the 64-state unit with its main step replaced: the main state
// is the phase reached up to a(n-1), and each from-state's survivor supplies
// a(n-1) for its branches. A main step takes next phases t and t + 8 in clock
// t on the same two-state datapath as the differential step, reading one copy
// of the 16 words per symbol from the eight sub-banks. The first step after a
// hand-over or gap takes the largest branch over a(n-1) instead.
module multih_correlative_trellis_reduced (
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
  output logic [4:0]  result_phase,      // main: phase of the new best state at the next close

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
    logic [5:0] best_from;      // main: a(n-1) of the best state in 5:4, the state in 3:0
    logic [4:0] best_phase;     // main: phase of the last best state before a(n-1)
    logic       fresh;          // main: first step after a hand-over or gap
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

  function automatic best_t better(input best_t left, input best_t right);
    return greater(right.metric, left.metric) ? right : left;
  endfunction

  // increment(parity, c) = (parity ? 5 : 4) (2 c - 3) in pi / 16
  function automatic logic [4:0] increment(input logic parity, input int c);
    return parity ? 5'(5 * (2 * c - 3)) : 5'(4 * (2 * c - 3));
  endfunction

  // The same as a table, for a symbol that is not a constant
  function automatic logic [4:0] step_of(input logic parity, input logic [1:0] c);
    case (c)
      2'd0:    return parity ? 5'd17 : 5'd20;
      2'd1:    return parity ? 5'd27 : 5'd28;
      2'd2:    return parity ? 5'd5 : 5'd4;
      default: return parity ? 5'd15 : 5'd12;
    endcase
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
    logic       clear;
    logic [5:0] best;
    clear = request_clear || request_kind == 2'd2;
    best  = clear ? 6'd0 : last_best[request_slot];

    request_step              = '0;
    request_step.slot         = request_slot;
    request_step.differential = request_kind == 2'd1;
    request_step.scale_only   = request_kind == 2'd2;
    request_step.transfer     = request_kind == 2'd3;
    request_step.store        = request_store;
    request_step.space        = request_space;
    request_step.best_from    = best;
    request_step.best_phase   = {best[3:0], request_class ^ !request_parity}
                                - step_of(!request_parity, best[5:4]);
    request_step.fresh        = request_kind == 2'd0 && (clear || !held_valid[request_slot]);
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
  logic [3:0] busy_kept;
  /* verilator lint_on UNUSEDSIGNAL */

  multih_correlative_trellis_grant #(.step_t(step_t)) requests (.*);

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
  logic signed [14:0] real_delay [5][2][4];

  always_ff @(posedge clk) begin
    real_delay[0] <= branch_real;
    for (int d = 1; d < 5; d++) real_delay[d] <= real_delay[d - 1];
  end

  // Select sequence: clock t takes main next phases t and t + 8, or
  // differential next states 2 t and 2 t + 1
  logic        select_active;
  logic [2:0]  select_count;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       select_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  offset [4];       // from-state of next phase 0, per symbol a(n)
  logic [3:0]  lane_offset [4][4];    // branch direction of next phase 0, per a(n) and a(n-1)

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
                   : 4'((5'(!normal_step.phase_class) - increment(normal_step.parity, c)) >> 1);
        for (int b = 0; b < 4; b++) begin
          lane_offset[c][b] <= 4'((5'(!normal_step.phase_class) - increment(normal_step.parity, c)
                                  - increment(!normal_step.parity, b)) >> 1);
        end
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

  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [35:0] memory [256];
    always_ff @(posedge clk) begin
      if (bank_write[b]) memory[write_address[b]] <= bank_data[b];
      bank_q[b]    <= memory[read_address[b]];
      bank_held[b] <= bank_q[b];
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

  // Main: addresses held a clock, then the branches of next phase t for every
  // pair of a(n) and a(n-1)
  logic        address_valid;
  logic [2:0]  address_count;
  logic [1:0]  address_slot;
  logic        address_clear;
  logic        address_fresh;
  logic        address_differential;
  logic [2:0]  address_transfer;    // transfer, store, differential words
  logic [1:0]  address_region;
  logic [1:0]  address_previous;
  logic [3:0]  address_direction;    // last best state's phase / 2
  logic [1:0]  address_tag;
  logic [3:0]  address_held [4];
  logic [3:0]  address_lane [4][4];
  logic [7:0]  address_choice [4][4];    // direction index of each lane, one-hot

  always_ff @(posedge clk) begin
    address_valid        <= select_active && !rst;
    address_count        <= select_count;
    address_slot         <= select_step.slot;
    address_clear        <= select_step.clear;
    address_fresh        <= select_step.fresh;
    address_differential <= select_step.differential;
    address_transfer     <= {select_step.transfer, select_step.store, select_step.space};
    address_region       <= select_step.region;
    address_previous     <= select_step.best_from[5:4];
    address_direction    <= select_step.best_phase[4:1];
    address_tag          <= select_step.tag;
    for (int c = 0; c < 4; c++) begin
      address_held[c] <= select_count + offset[c];
      for (int b = 0; b < 4; b++) begin
        logic [3:0] lane;
        lane = select_count + lane_offset[c][b];
        address_lane[c][b]   <= lane;
        address_choice[c][b] <= 8'd1 << lane[2:0];
      end
    end
  end

  logic        branch_valid;
  logic [2:0]  branch_count;
  logic [1:0]  branch_slot;
  logic        branch_clear;
  logic        branch_fresh;
  logic        branch_differential;
  logic [2:0]  branch_transfer;    // transfer, store, differential words
  logic [1:0]  branch_region;
  logic        branch_half [4];
  logic [3:0]  branch_lane [4][4];
  logic [1:0]  branch_previous;
  logic [3:0]  branch_direction;
  logic [1:0]  branch_tag;
  logic signed [11:0] branch [4][4];    // [a(n)][a(n-1)], into next phase t

  always_ff @(posedge clk) begin
    branch_valid        <= address_valid && !rst;
    branch_count        <= address_count;
    branch_slot         <= address_slot;
    branch_clear        <= address_clear;
    branch_fresh        <= address_fresh;
    branch_differential <= address_differential;
    branch_transfer     <= address_transfer;
    branch_region       <= address_region;
    branch_previous     <= address_previous;
    branch_direction    <= address_direction;
    branch_tag          <= address_tag;
    for (int c = 0; c < 4; c++) begin
      logic signed [11:0] value [4];
      branch_half[c] <= address_held[c][3];

      // One-hot direction choice
      for (int b = 0; b < 4; b++) begin
        value[b] = '0;
        for (int i = 0; i < 8; i++) value[b] = value[b] | (address_choice[c][b][i] ? projection[4 * b + c][i] : 12'sd0);
        branch_lane[c][b] <= address_lane[c][b];
        branch[c][b]      <= address_lane[c][b][3] ? -value[b] : value[b];
      end
    end
  end

  // Pick: each candidate takes the branch of its from-state's a(n-1). Next
  // phase t + 8 subtracts it in the sum, so its first step takes the least.
  // A first step takes the first largest (least) of each pair here, and the
  // sums of both winners go ahead beside their compare.
  logic        pick_valid;
  logic        pick_differential;
  logic        pick_fresh;
  logic [2:0]  pick_transfer;    // transfer, store, differential words
  logic [2:0]  pick_count;
  logic [1:0]  pick_slot;
  logic [1:0]  pick_region;
  logic [1:0]  pick_tag;
  logic [35:0] pick_word [2][4];            // [half][a(n)]
  logic signed [11:0] pick_left [2][4];     // the branch, or a first step's left winner
  logic signed [11:0] pick_right [2][4];
  logic        pick_left_odd [2][4];        // a first step's winners, a(n-1) 1 or 3
  logic        pick_right_odd [2][4];

  always_ff @(posedge clk) begin
    pick_valid        <= branch_valid && !rst;
    pick_differential <= branch_differential;
    pick_fresh        <= branch_fresh;
    pick_transfer     <= branch_transfer;
    pick_count        <= branch_count;
    pick_slot         <= branch_slot;
    pick_region       <= branch_region;
    pick_tag          <= branch_tag;
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        logic [35:0] word;
        logic        left_odd, right_odd;
        if (branch_differential) word = branch_clear ? 36'd0 : bank_held[2 * c + (branch_count[1] ? 1 : 0)];
        else                     word = branch_clear ? 36'd0 : bank_held[2 * c + (h ^ (branch_half[c] ? 1 : 0))];
        left_odd  = h == 0 ? branch[c][1] > branch[c][0] : branch[c][1] < branch[c][0];
        right_odd = h == 0 ? branch[c][3] > branch[c][2] : branch[c][3] < branch[c][2];

        pick_word[h][c]      <= word;
        pick_left[h][c]      <= branch_fresh ? branch[c][{1'b0, left_odd}] : branch[c][word[1:0]];
        pick_right[h][c]     <= branch[c][{1'b1, right_odd}];
        pick_left_odd[h][c]  <= left_odd;
        pick_right_odd[h][c] <= right_odd;
      end
    end
  end

`ifndef SYNTHESIS
  // The class starts a first step's choice from the survivor's own a(n-1),
  // which every state that it clears holds as 0
  always_ff @(posedge clk) begin
    if (!rst && branch_valid && branch_fresh && !branch_clear && !branch_differential && !branch_transfer[2]) begin
      for (int c = 0; c < 4; c++) begin
        assert (bank_held[2 * c][1:0] == 2'd0 && bank_held[2 * c + 1][1:0] == 2'd0)
          else $error("slot %0d first main step reads a survivor with a(n-1) %0d", branch_slot, bank_held[2 * c][1:0]);
      end
    end
  end
`endif

  // Stage A: candidate sums. Main next phase t adds the branch, t + 8
  // subtracts it; differential next state 2 t + u adds its real part.
  logic        sum_valid;
  logic        sum_differential;
  logic [2:0]  sum_transfer;    // transfer, store, differential words
  logic [2:0]  sum_count;
  logic [1:0]  sum_slot;
  logic [1:0]  sum_region;
  logic [1:0]  sum_tag;
  logic [15:0] candidate [2][4];       // [half or u][a(n), or from-state symbol]
  logic [19:0] from_survivor [2][4];

  always_ff @(posedge clk) begin
    sum_valid        <= pick_valid && !rst;
    sum_differential <= pick_differential;
    sum_transfer     <= pick_transfer;
    sum_count        <= pick_count;
    sum_slot         <= pick_slot;
    sum_region       <= pick_region;
    sum_tag          <= pick_tag;
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        logic [15:0] metric, left_sum, right_sum;
        logic        right_first;
        metric      = pick_word[h][c][35:20];
        left_sum    = h == 0 ? metric + 16'(pick_left[h][c]) : metric - 16'(pick_left[h][c]);
        right_sum   = h == 0 ? metric + 16'(pick_right[h][c]) : metric - 16'(pick_right[h][c]);
        right_first = pick_fresh && (h == 0 ? pick_right[h][c] > pick_left[h][c] : pick_right[h][c] < pick_left[h][c]);

        if (pick_differential) candidate[h][c] <= metric + 16'(real_delay[4][h][c]);
        else                   candidate[h][c] <= right_first ? right_sum : left_sum;
        if (!pick_fresh)       from_survivor[h][c] <= pick_word[h][c][19:0];
        else if (right_first)  from_survivor[h][c] <= {18'd0, 1'b1, pick_right_odd[h][c]};
        else                   from_survivor[h][c] <= {18'd0, 1'b0, pick_left_odd[h][c]};
      end
    end
  end

  // Branches of the last best state B with its a(n-1) = P: at its phase for
  // the decision and at that phase plus pi / 2 for the held quadratures
  logic signed [11:0] decision [4][4];    // [tag][a(n)]
  logic signed [11:0] quadrature [4][4];

  always_ff @(posedge clk) begin
    if (branch_valid && !branch_differential) begin
      logic [3:0] quarter_turn;
      quarter_turn = branch_direction + 4'd4;
      for (int c = 0; c < 4; c++) begin
        logic signed [11:0] value;
        logic [3:0]         lane;
        value = branch[c][branch_previous];
        lane  = branch_lane[c][branch_previous];
        if (lane[2:0] == branch_direction[2:0])
          decision[branch_tag][c] <= lane[3] == branch_direction[3] ? value : -value;
        if (lane[2:0] == quarter_turn[2:0])
          quadrature[branch_tag][c] <= lane[3] == quarter_turn[3] ? value : -value;
      end
    end
  end

  // Stage B: left and right pairs
  logic        pair_valid;
  logic        pair_differential;
  logic [2:0]  pair_transfer;    // transfer, store, differential words
  logic [2:0]  pair_count;
  logic [1:0]  pair_slot;
  logic [1:0]  pair_region;
  logic [1:0]  pair_tag;
  logic [15:0] left_metric [2], right_metric [2];
  logic        left_take [2], right_take [2];
  logic [17:0] left_survivor [2], right_survivor [2];
  logic [1:0]  left_high [2], right_high [2];    // survivor bits the result carries

  // The final compare leaves one choice level before its registers, so the
  // survivors are chosen within each pair here
  logic [1:0] from_high [2][4];
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) from_high[h][c] = sum_differential ? from_survivor[h][c][15:14] : from_survivor[h][c][19:18];
    end
  end

  always_ff @(posedge clk) begin
    pair_valid        <= sum_valid && !rst;
    pair_differential <= sum_differential;
    pair_transfer     <= sum_transfer;
    pair_count        <= sum_count;
    pair_slot         <= sum_slot;
    pair_region       <= sum_region;
    pair_tag          <= sum_tag;
    for (int h = 0; h < 2; h++) begin
      logic left, right;
      left  = greater(candidate[h][1], candidate[h][0]);
      right = greater(candidate[h][3], candidate[h][2]);
      left_take[h]      <= left;
      right_take[h]     <= right;
      left_survivor[h]  <= left ? from_survivor[h][1][17:0] : from_survivor[h][0][17:0];
      right_survivor[h] <= right ? from_survivor[h][3][17:0] : from_survivor[h][2][17:0];
      left_high[h]      <= left ? from_high[h][1] : from_high[h][0];
      right_high[h]     <= right ? from_high[h][3] : from_high[h][2];
      left_metric[h]    <= left ? candidate[h][1] : candidate[h][0];
      right_metric[h]   <= right ? candidate[h][3] : candidate[h][2];
    end
  end

  // Stage C: final choice, write, tree input
  logic        new_valid;
  logic        new_differential;
  logic        new_transfer;
  logic [2:0]  new_count;
  logic [1:0]  new_slot;
  logic [1:0]  new_tag;
  logic [35:0] chosen [2];
  best_t       new_state [2];      // main: next phases t and t + 8; differential: 2 t and 2 t + 1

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
  logic [1:0]  written_high [2];
  logic [1:0]  loaded_high [2];

  // Survivor bits 21:20 of the main words, by half, at slot, region and
  // local address
  logic [5:0]  high_read_address;
  logic [5:0]  high_address_q;
  logic [1:0]  high_held [2];
  logic        high_write [2];
  logic [5:0]  high_write_address [2];
  logic [1:0]  high_data [2];

  // One write port, so the memory maps to distributed RAM
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      high_write[h]         = write_valid && (write_kind[0] || write_kind[2] && !write_space);
      high_write_address[h] = {write_slot, write_region[0] ^ write_kind[0], write_count};
      high_data[h]          = write_kind[0] ? written_high[h] : loaded_high[h];
      if (word_write && !word_space && word_state[4] && word_state[3] == h[0]) begin
        high_write[h]         = 1'b1;
        high_write_address[h] = {word_slot, region[word_slot][0], word_state[2:0]};
        high_data[h]          = word_data[1:0];
      end
    end
  end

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
    // A main word goes to its half in every symbol's copy
    for (int b = 0; b < 8; b++) begin
      if (word_write && !word_state[4] && (word_space ? word_bank(1'b1, word_state) == 3'(b) : word_state[3] == b[0])) begin
        bank_write[b]    = 1'b1;
        write_address[b] = word_address(word_space, word_slot, region[word_slot], word_state);
        bank_data[b]     = word_data;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_high
    logic [1:0] memory [64];
    always_ff @(posedge clk) begin
      if (high_write[h]) memory[high_write_address[h]] <= high_data[h];
      high_held[h] <= memory[high_address_q];
    end
  end

  // The address is registered ahead of the read, so the two clocks of the
  // sub-banks hold no adder before the memory's read choice
  always_ff @(posedge clk) high_address_q <= high_read_address;

  always_comb begin
    high_read_address = {word_slot, region[word_slot][0], word_state[2:0]};
    if (select_active) high_read_address = {select_step.slot, select_step.region[0], select_count + offset[0][2:0]};
  end

  logic [1:0] final_high [2];
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic right;
      right = greater(right_metric[h], left_metric[h]);
      final_high[h] = right ? right_high[h] : left_high[h];
      chosen[h] = right ? {right_metric[h], right_survivor[h], 1'b1, right_take[h]}
                        : {left_metric[h], left_survivor[h], 1'b0, left_take[h]};
    end
  end

  // Transfers: a store shows the eight words of each read, a load asks for
  // them two clocks before the step's write clock. Differential words take
  // the reads and writes of clocks 0 and 4. Main words of states t and t + 8
  // move on sub-banks 0 and 1 and their bits 21:20 on 2 and 3, and a store
  // shows the copies of 0 and 1 on 4 to 7.
  logic sum_transfer_clock, branch_transfer_clock, pair_transfer_clock;
  assign branch_transfer_clock = !branch_transfer[0] || branch_count[1:0] == 2'd0;
  assign sum_transfer_clock    = !sum_transfer[0] || sum_count[1:0] == 2'd0;
  assign pair_transfer_clock   = !pair_transfer[0] || pair_count[1:0] == 2'd0;

  assign transfer_valid     = branch_valid && branch_transfer[2] && branch_transfer[1] && branch_transfer_clock;
  assign transfer_slot      = branch_slot;
  assign transfer_index     = branch_transfer[0] ? {2'b00, branch_count[2]} : branch_count;
  always_comb begin
    transfer_q = bank_held;
    if (!branch_transfer[0]) begin
      transfer_q[107:72]  = {34'd0, high_held[0]};
      transfer_q[143:108] = {34'd0, high_held[1]};
    end
  end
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
      written[b] <= chosen[b & 1];
      loaded[b]  <= pair_transfer[0] ? transfer_data[36 * b +: 36] : transfer_data[36 * (b & 1) +: 36];
    end
    for (int h = 0; h < 2; h++) begin
      written_high[h] <= final_high[h];
      loaded_high[h]  <= transfer_data[36 * (2 + h) +: 2];
    end
  end

  always_ff @(posedge clk) begin
    new_valid        <= pair_valid && !rst;
    new_differential <= pair_differential;
    new_transfer     <= pair_transfer[2];
    new_count        <= pair_count;
    new_slot         <= pair_slot;
    new_tag          <= pair_tag;
    for (int h = 0; h < 2; h++) begin
      new_state[h].metric   <= chosen[h][35:20];
      new_state[h].state    <= pair_differential ? {2'b00, pair_count, h[0]} : {chosen[h][1:0], h[0], pair_count};
      new_state[h].survivor <= pair_differential ? {final_high[h], chosen[h][1:0]} : {final_high[h], chosen[h][3:2]};
    end
  end

  // Best state. Main next phases t and t + 8 land in groups 0 (states 0 to 7)
  // and 1 (8 to 15), the differential states 2 t and 2 t + 1 in groups 0 and
  // 1, and each group arrives in index order. A group keeps a running best
  // that a new state replaces only when strictly ahead. The metrics of a step
  // lie within 2^15 of each other, where this gives the model's tree. The
  // last compare sends ties to the lower state index, which for a main step
  // is always group 0.
  best_t       group_best [2];
  best_t       winner;
  logic [3:1]  tree_valid;
  logic        tree_differential [1:3];
  logic        tree_transfer [1:3];
  logic [1:0]  tree_slot [1:3];
  logic [1:0]  tree_tag [1:3];

  always_ff @(posedge clk) begin
    if (new_valid) begin
      for (int g = 0; g < 2; g++) begin
        if (new_count == 3'd0 || greater(new_state[g].metric, group_best[g].metric)) group_best[g] <= new_state[g];
      end
    end

    tree_valid[1]        <= new_valid && new_count == 3'd7 && !rst;
    tree_differential[1] <= new_differential;
    tree_transfer[1]     <= new_transfer;
    tree_slot[1]         <= new_slot;
    tree_tag[1]          <= new_tag;
    for (int k = 2; k <= 3; k++) begin
      tree_valid[k]        <= tree_valid[k - 1] && !rst;
      tree_differential[k] <= tree_differential[k - 1];
      tree_transfer[k]     <= tree_transfer[k - 1];
      tree_slot[k]         <= tree_slot[k - 1];
      tree_tag[k]          <= tree_tag[k - 1];
    end

    if (tree_valid[1]) begin
      logic right;
      right = greater(group_best[1].metric, group_best[0].metric)
              || tree_differential[1] && group_best[1].metric == group_best[0].metric
                 && group_best[1].state < group_best[0].state;
      winner <= right ? group_best[1] : group_best[0];
    end

    if (tree_valid[3]) begin
      result_best         <= winner.state;
      result_metric       <= winner.metric;
      result_survivor     <= winner.survivor;
      result_slot         <= tree_slot[3];
      result_differential <= tree_differential[3];
    end
    result_write      <= tree_valid[3] && !tree_transfer[3] && !rst;
    transfer_end      <= tree_valid[3] && tree_transfer[3] && !rst;
    transfer_end_slot <= tree_slot[3];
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

  // The decision is the model's four-way choice, signed, lower code on ties:
  // read out, then the pairs, then the final compare, a clock each
  always_ff @(posedge clk) begin
    decide_valid[0] <= branch_valid && !branch_differential && branch_count == 3'd7 && !rst;
    decide_tag[0]   <= branch_tag;
    for (int k = 1; k < 3; k++) begin
      decide_valid[k] <= decide_valid[k - 1] && !rst;
      decide_tag[k]   <= decide_tag[k - 1];
    end
    decide_values      <= decision[decide_tag[0]];
    decide_left        <= decide_values[1] > decide_values[0] ? 2'd1 : 2'd0;
    decide_right       <= decide_values[3] > decide_values[2] ? 2'd3 : 2'd2;
    decide_left_value  <= decide_values[1] > decide_values[0] ? decide_values[1] : decide_values[0];
    decide_right_value <= decide_values[3] > decide_values[2] ? decide_values[3] : decide_values[2];
    if (decide_valid[2]) main_decided[decide_tag[2]] <= decide_right_value > decide_left_value ? decide_right : decide_left;
  end

  always_comb begin
    close_pattern     = tree_differential[2] ? winner.state[3:0] : {close_step.best_from[5:4], main_decided[tree_tag[2]]};
    size_read_address = {tree_tag[2], close_pattern};
  end
  assign close_tag = tree_tag[2];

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
  logic [4:0]  update_best_phase;
  always_ff @(posedge clk) begin
    update_amplitude  <= amplitude[tree_slot[2]];
    update_size       <= close_step.scale_only ? largest_value : size_read[size_read_address[0]];
    update_fast       <= close_step.fast;
    update_scale_only <= close_step.scale_only;
    for (int code = 0; code < 4; code++) begin
      update_held[12 * code +: 12] <= tree_differential[2] ? close_held[code] : quadrature[tree_tag[2]][code];
    end
    update_phase  <= tree_differential[2] ? {1'b0, close_step.best_from[3:0]} : close_step.best_phase;
    update_symbol <= close_step.best_from[5:4];

    // The next close has the other index and the class of the phase reached,
    // which gives its state class as the inverse of this one
    update_best_phase <= {winner.state[3:0], !close_step.phase_class} - step_of(close_step.parity, winner.state[5:4]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) held_valid[s] <= 1'b0;
    end else if (tree_valid[3] && !tree_transfer[3]) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [25:0] change;
      /* verilator lint_on UNUSEDSIGNAL */
      change = (26'($signed({1'b0, update_size})) - 26'($signed({2'b00, update_amplitude}))) >>> (update_fast ? 2 : 5);
      amplitude[tree_slot[3]]     <= update_amplitude + 24'(change);
      result_size                 <= update_size;
      result_phase                <= update_best_phase;
      last_best[tree_slot[3]]     <= winner.state;
      last_survivor[tree_slot[3]] <= winner.survivor;
      held_valid[tree_slot[3]]    <= !update_scale_only;
      if (!update_scale_only) begin
        held[tree_slot[3]]       <= update_held;
        held_phase[tree_slot[3]] <= update_phase;
      end
      if (!tree_differential[3] && !update_scale_only) held_symbol[tree_slot[3]] <= update_symbol;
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

  // Word port read data, two clocks after the address. Main states 16 to 31
  // read survivor bits 21:20 of states 0 to 15.
  logic [2:0] word_bank_delay [2];
  logic [1:0] word_high_delay [2];    // bits 21:20, half
  always_ff @(posedge clk) begin
    word_bank_delay[0] <= word_space ? word_bank(1'b1, word_state) : {2'b00, word_state[3]};
    word_bank_delay[1] <= word_bank_delay[0];
    word_high_delay[0] <= {!word_space && word_state[4], word_state[3]};
    word_high_delay[1] <= word_high_delay[0];
  end
  assign word_q = word_high_delay[1][1] ? {34'd0, high_held[word_high_delay[1][0]]} : bank_held[word_bank_delay[1]];

endmodule
