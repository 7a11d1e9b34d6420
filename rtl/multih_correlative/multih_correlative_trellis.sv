// Correlative multi-h trellis unit: one 64-state step per symbol close
//
// A granted step reads the slot's pair correlations two patterns a clock,
// normalizes them and forms the eight projections of each pattern for the
// step's phase class. The add-compare-select then takes next phases t and
// t + 8 in clock t, eight next states a clock, from eight metric sub-banks
// (from-state symbol and address half), and writes the other region of the
// slot. A best-state tree with the model's tie rule follows the states as
// they are written. One step is granted every eight clocks.
module multih_correlative_trellis (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_write,
  input  logic [1:0]  request_slot,
  input  logic        request_parity,
  input  logic        request_class,
  input  logic [3:0]  request_shift,
  input  logic        request_clear,
  output logic [3:0]  busy,

  output logic        chunk_read,
  output logic [1:0]  chunk_slot,
  output logic [2:0]  chunk_index,
  input  logic [95:0] chunk_data,

  output logic        result_write,
  output logic [1:0]  result_slot,
  output logic [5:0]  result_best,
  output logic [15:0] result_metric,
  output logic [3:0]  result_survivor,

  input  logic        word_write,
  input  logic        word_read,
  input  logic [1:0]  word_slot,
  input  logic [5:0]  word_state,
  input  logic [35:0] word_data,
  output logic [35:0] word_q
);

  typedef struct packed {
    logic [1:0] slot;
    logic       parity;
    logic       phase_class;
    logic [3:0] shift;
    logic       clear;
    logic       buffer;
    logic [1:0] region;
  } step_t;

  typedef struct packed {
    logic [15:0] metric;
    logic [5:0]  state;
    logic [3:0]  survivor;
  } best_t;

  // Direction cosines round(64 cos(j pi / 16))
  function automatic logic signed [7:0] direction(input int j);
    int quarter [9] = '{64, 63, 59, 53, 45, 36, 24, 12, 0};
    int k;
    k = j & 31;
    if (k <= 8)       return 8'(quarter[k]);
    else if (k <= 16) return 8'(-quarter[16 - k]);
    else if (k <= 24) return 8'(-quarter[k - 16]);
    else              return 8'(quarter[32 - k]);
  endfunction

  // Magnitude n of phase class c: |direction(c + 2 n)|
  function automatic logic [6:0] magnitude(input logic phase_class, input int n);
    int quarter [9] = '{64, 63, 59, 53, 45, 36, 24, 12, 0};
    return 7'(quarter[2 * n + (phase_class ? 1 : 0)]);
  endfunction

  // Projection i of class c uses direction(c + 2 i) on x and direction(c + 2 i - 8)
  // on y, each zero or a signed one of the class's four magnitudes: {zero, sign, n}
  function automatic logic [3:0] term(input logic phase_class, input int i, input bit on_y);
    int d, size;
    logic [3:0] code;
    d = int'(direction((phase_class ? 1 : 0) + 2 * i - (on_y ? 8 : 0)));
    size = d < 0 ? -d : d;
    code = 4'b1000;
    for (int n = 0; n < 4; n++) begin
      if (size != 0 && size == int'(magnitude(phase_class, n))) code = {1'b0, d < 0, 2'(n)};
    end
    return code;
  endfunction

  // a ahead of b, 16-bit modulo
  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d != 16'd0 && !d[15];
  endfunction

  function automatic best_t better(input best_t left, input best_t right);
    return greater(right.metric, left.metric) ? right : left;
  endfunction

  // Requests and grant: one step every eight clocks, in slot order after the last
  logic       pending [4];
  step_t      waiting [4];
  logic       inflight [4];
  logic [1:0] region [4];
  logic [1:0] last_granted;
  logic       reading;
  logic [2:0] read_count;
  step_t      read_step;
  logic       buffer_next;
  logic       grant;
  logic [1:0] grant_slot;

  always_comb for (int s = 0; s < 4; s++) busy[s] = pending[s] || inflight[s];

  always_comb begin
    grant      = 1'b0;
    grant_slot = '0;
    if (!reading || read_count == 3'd7) begin
      for (int k = 4; k >= 1; k--) begin
        if (pending[last_granted + 2'(k)]) begin
          grant      = 1'b1;
          grant_slot = last_granted + 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        pending[s]  <= 1'b0;
        inflight[s] <= 1'b0;
        region[s]   <= 2'd0;
      end
      last_granted <= 2'd3;
      reading      <= 1'b0;
      read_count   <= '0;
      buffer_next  <= 1'b0;
    end else begin
      if (request_write) begin
        pending[request_slot]             <= 1'b1;
        waiting[request_slot].slot        <= request_slot;
        waiting[request_slot].parity      <= request_parity;
        waiting[request_slot].phase_class <= request_class;
        waiting[request_slot].shift       <= request_shift;
        waiting[request_slot].clear       <= request_clear;
        waiting[request_slot].buffer      <= 1'b0;
        waiting[request_slot].region      <= 2'd0;
      end

      if (reading) begin
        read_count <= read_count + 3'd1;
        if (read_count == 3'd7) reading <= 1'b0;
      end

      if (grant) begin
        reading              <= 1'b1;
        read_count           <= '0;
        read_step            <= waiting[grant_slot];
        read_step.buffer     <= buffer_next;
        read_step.region     <= region[grant_slot];
        last_granted         <= grant_slot;
        buffer_next          <= !buffer_next;
        pending[grant_slot]  <= 1'b0;
        inflight[grant_slot] <= 1'b1;
      end

      if (result_write) begin
        inflight[result_slot] <= 1'b0;
        region[result_slot]   <= region[result_slot] ^ 2'd1;
      end
    end
  end

  assign chunk_read  = reading;
  assign chunk_slot  = read_step.slot;
  assign chunk_index = read_count;

  // Normalization: saturate(z >> shift, 11)
  logic        normal_valid;
  logic [2:0]  normal_index;
  step_t       normal_step;
  logic signed [10:0] normal [4];

  function automatic logic signed [10:0] saturate11(input logic signed [23:0] value, input logic [3:0] shift);
    logic signed [23:0] shifted;
    shifted = value >>> shift;
    if (shifted > 24'sd1023)       return 11'sd1023;
    else if (shifted < -24'sd1024) return -11'sd1024;
    else                           return shifted[10:0];
  endfunction

  logic        arrive_valid;
  logic [2:0]  arrive_index;
  step_t       arrive_step;

  always_ff @(posedge clk) begin
    arrive_valid <= reading && !rst;
    arrive_index <= read_count;
    arrive_step  <= read_step;
    normal_valid <= arrive_valid && !rst;
    normal_index <= arrive_index;
    normal_step  <= arrive_step;
    for (int v = 0; v < 4; v++) normal[v] <= saturate11(chunk_data[24 * v +: 24], arrive_step.shift);
  end

  // Constant products: value v times the four magnitudes of the class
  logic        product_valid;
  logic [2:0]  product_index;
  step_t       product_step;
  logic signed [17:0] product [4][4];

  always_ff @(posedge clk) begin
    product_valid <= normal_valid && !rst;
    product_index <= normal_index;
    product_step  <= normal_step;
    for (int v = 0; v < 4; v++) begin
      for (int n = 0; n < 4; n++) begin
        product[v][n] <= 18'(normal[v] * $signed({1'b0, magnitude(normal_step.phase_class, n)}));
      end
    end
  end

  // Projections into the step's buffer: pattern 2k + u, direction class + 2 i
  logic signed [12:0] projection [2][16][8];

  function automatic logic signed [18:0] pick(input logic signed [17:0] candidates [4], input logic [3:0] code);
    logic signed [18:0] value;
    value = 19'(candidates[code[1:0]]);
    if (code[3])      return '0;
    else if (code[2]) return -value;
    else              return value;
  endfunction

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int u = 0; u < 2; u++) begin
        for (int i = 0; i < 8; i++) begin
          logic [3:0] on_x, on_y;
          logic signed [18:0] sum;
          logic signed [17:0] x_terms [4];
          logic signed [17:0] y_terms [4];
          on_x = product_step.phase_class ? term(1'b1, i, 1'b0) : term(1'b0, i, 1'b0);
          on_y = product_step.phase_class ? term(1'b1, i, 1'b1) : term(1'b0, i, 1'b1);
          for (int n = 0; n < 4; n++) begin
            x_terms[n] = product[2 * u][n];
            y_terms[n] = product[2 * u + 1][n];
          end
          sum = pick(x_terms, on_x) + pick(y_terms, on_y);
          projection[product_step.buffer][2 * product_index + 3'(u)][i] <= 13'(sum >>> 6);
        end
      end
    end
  end

  // Add-compare-select sequence: clock t of a step takes next phases t and t + 8
  logic        select_active;
  logic [2:0]  select_count;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       select_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  offset [4];       // from-state address of next phase 0, per from-state symbol

  // increment(parity, c) = (parity ? 5 : 4) (2 c - 3) in pi / 16
  function automatic logic [4:0] increment(input logic parity, input int c);
    return 5'((parity ? 5 : 4) * (2 * c - 3));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      select_active <= 1'b0;
      select_count  <= '0;
    // Reads start a clock before the last projections, which the branches
    // take a clock after the reads
    end else if (product_valid && product_index == 3'd6) begin
      select_active <= 1'b1;
      select_count  <= '0;
      select_step   <= product_step;
      for (int c = 0; c < 4; c++) begin
        offset[c] <= 4'((5'(product_step.phase_class != !product_step.parity) - increment(!product_step.parity, c)) >> 1);
      end
    end else if (select_active) begin
      select_count <= select_count + 3'd1;
      if (select_count == 3'd7) select_active <= 1'b0;
    end
  end

  // Metric sub-banks (from-state symbol, address half). Word: metric 35:20,
  // survivor 19:0. Address: slot, region, low three address bits.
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
      bank_q[b] <= memory[read_address[b]];
      bank_held[b] <= bank_q[b];
    end
  end

  // Reads of next phases t and t + 8; the branches follow a clock later, so
  // both reach stage A with the held RAM data
  logic        address_valid;
  logic [1:0]  address_slot;
  logic        address_clear;
  logic [1:0]  address_region;
  logic        address_buffer;
  logic [3:0]  address_held [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] low;
      low = select_count + offset[c][2:0];
      read_address[2 * c]     = select_active ? {1'b0, select_step.slot, select_step.region, low}
                                              : {1'b0, word_slot, region[word_slot], word_state[2:0]};
      read_address[2 * c + 1] = read_address[2 * c];
    end
  end

  logic [2:0]  address_count;

  always_ff @(posedge clk) begin
    address_valid <= select_active && !rst;
    address_count <= select_count;
    address_slot   <= select_step.slot;
    address_clear  <= select_step.clear;
    address_region <= select_step.region;
    address_buffer <= select_step.buffer;
    for (int c = 0; c < 4; c++) address_held[c] <= select_count + offset[c];
  end

  logic        branch_valid;
  logic [2:0]  branch_count;
  logic [1:0]  branch_slot;
  logic        branch_clear;
  logic [1:0]  branch_region;
  logic        branch_half [4];
  logic signed [12:0] branch [4][4];

  always_ff @(posedge clk) begin
    branch_valid <= address_valid && !rst;
    branch_count <= address_count;
    branch_slot   <= address_slot;
    branch_clear  <= address_clear;
    branch_region <= address_region;
    for (int c = 0; c < 4; c++) begin
      branch_half[c] <= address_held[c][3];
      for (int code = 0; code < 4; code++) begin
        logic signed [12:0] value;
        value = projection[address_buffer][4 * c + code][address_held[c][2:0]];
        branch[c][code] <= address_held[c][3] ? -value : value;
      end
    end
  end

  // Stage A: candidate sums. Next phase t adds the branch, t + 8 subtracts it.
  logic        sum_valid;
  logic [2:0]  sum_count;
  logic [1:0]  sum_slot;
  logic [1:0]  sum_region;
  logic [15:0] candidate [2][4][4];    // [next half][code][from-state symbol]
  logic [17:0] from_survivor [2][4];   // [next half][from-state symbol]

  always_ff @(posedge clk) begin
    sum_valid <= branch_valid && !rst;
    sum_count <= branch_count;
    sum_slot   <= branch_slot;
    sum_region <= branch_region;
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        // survivor bits 19:18 leave the path here
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] word;
        /* verilator lint_on UNUSEDSIGNAL */
        word = branch_clear ? 36'd0 : bank_held[2 * c + (h ^ (branch_half[c] ? 1 : 0))];
        from_survivor[h][c] <= word[17:0];
        for (int code = 0; code < 4; code++) begin
          candidate[h][code][c] <= h == 0 ? word[35:20] + 16'(branch[c][code]) : word[35:20] - 16'(branch[c][code]);
        end
      end
    end
  end

  // Stage B: left and right pairs
  logic        pair_valid;
  logic [2:0]  pair_count;
  logic [1:0]  pair_slot;
  logic [1:0]  pair_region;
  logic [15:0] left_metric [2][4], right_metric [2][4];
  logic        left_take [2][4], right_take [2][4];
  logic [17:0] pair_survivor [2][4];

  always_ff @(posedge clk) begin
    pair_valid    <= sum_valid && !rst;
    pair_count    <= sum_count;
    pair_slot     <= sum_slot;
    pair_region   <= sum_region;
    pair_survivor <= from_survivor;
    for (int h = 0; h < 2; h++) begin
      for (int code = 0; code < 4; code++) begin
        left_take[h][code]    <= greater(candidate[h][code][1], candidate[h][code][0]);
        right_take[h][code]   <= greater(candidate[h][code][3], candidate[h][code][2]);
        left_metric[h][code]  <= greater(candidate[h][code][1], candidate[h][code][0]) ? candidate[h][code][1]
                                                                                       : candidate[h][code][0];
        right_metric[h][code] <= greater(candidate[h][code][3], candidate[h][code][2]) ? candidate[h][code][3]
                                                                                       : candidate[h][code][2];
      end
    end
  end

  // Stage C: final choice, write, tree input
  logic        new_valid;
  logic [2:0]  new_count;
  logic [1:0]  new_slot;
  logic [35:0] chosen [8];
  best_t       new_state [8];     // group 2 code + half, element new_count

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b]    = 1'b0;
      write_address[b] = {1'b0, word_slot, region[word_slot], word_state[2:0]};
      bank_data[b]     = word_data;
    end
    if (word_write) bank_write[{word_state[5:4], word_state[3]}] = 1'b1;
    for (int code = 0; code < 4; code++) begin
      for (int h = 0; h < 2; h++) begin
        logic       right;
        logic [1:0] take;
        right = greater(right_metric[h][code], left_metric[h][code]);
        take  = right ? {1'b1, right_take[h][code]} : {1'b0, left_take[h][code]};
        chosen[2 * code + h] = {right ? right_metric[h][code] : left_metric[h][code], pair_survivor[h][take], take};
        if (pair_valid) begin
          bank_write[2 * code + h]    = 1'b1;
          write_address[2 * code + h] = {1'b0, pair_slot, pair_region ^ 2'd1, pair_count};
          bank_data[2 * code + h]     = chosen[2 * code + h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    new_valid <= pair_valid && !rst;
    new_count <= pair_count;
    new_slot  <= pair_slot;
    for (int code = 0; code < 4; code++) begin
      for (int h = 0; h < 2; h++) begin
        new_state[2 * code + h].metric   <= chosen[2 * code + h][35:20];
        new_state[2 * code + h].state    <= {2'(code), h[0], pair_count};
        new_state[2 * code + h].survivor <= {chosen[2 * code + h][19:18], chosen[2 * code + h][1:0]};
      end
    end
  end

  // Best-state tree: each group of eight takes element t in clock t, then
  // three levels across the groups. The right input wins only when strictly
  // ahead, as in the model.
  best_t even_held [8];
  best_t level1 [8][4];
  best_t level2 [8][2];
  best_t level3 [8];
  best_t level4 [4];
  best_t level5 [2];
  logic [5:0] tree_valid;
  logic [1:0] tree_slot [1:5];

  always_ff @(posedge clk) begin
    if (new_valid) begin
      for (int g = 0; g < 8; g++) begin
        if (!new_count[0]) even_held[g] <= new_state[g];
        else               level1[g][new_count[2:1]] <= better(even_held[g], new_state[g]);
      end
    end

    // level 2 a clock after pairs 1 and 3, level 3 a clock after that
    tree_valid[0] <= new_valid && new_count == 3'd3 && !rst;
    tree_valid[1] <= new_valid && new_count == 3'd7 && !rst;
    tree_slot[1]  <= new_slot;
    if (tree_valid[0]) for (int g = 0; g < 8; g++) level2[g][0] <= better(level1[g][0], level1[g][1]);
    if (tree_valid[1]) for (int g = 0; g < 8; g++) level2[g][1] <= better(level1[g][2], level1[g][3]);

    tree_valid[2] <= tree_valid[1] && !rst;
    tree_slot[2]  <= tree_slot[1];
    if (tree_valid[2]) for (int g = 0; g < 8; g++) level3[g] <= better(level2[g][0], level2[g][1]);

    tree_valid[3] <= tree_valid[2] && !rst;
    tree_slot[3]  <= tree_slot[2];
    if (tree_valid[3]) for (int g = 0; g < 4; g++) level4[g] <= better(level3[2 * g], level3[2 * g + 1]);

    tree_valid[4] <= tree_valid[3] && !rst;
    tree_slot[4]  <= tree_slot[3];
    if (tree_valid[4]) for (int g = 0; g < 2; g++) level5[g] <= better(level4[2 * g], level4[2 * g + 1]);

    tree_valid[5] <= tree_valid[4] && !rst;
    tree_slot[5]  <= tree_slot[4];
    if (tree_valid[5]) begin
      best_t winner;
      winner = better(level5[0], level5[1]);
      result_best     <= winner.state;
      result_metric   <= winner.metric;
      result_survivor <= winner.survivor;
      result_slot     <= tree_slot[5];
    end
    result_write <= tree_valid[5] && !rst;
  end

  // Word port read data, two clocks after word_read
  logic [2:0] word_bank [2];
  always_ff @(posedge clk) begin
    word_bank[0] <= {word_state[5:4], word_state[3]};
    word_bank[1] <= word_bank[0];
  end
  assign word_q = bank_held[word_bank[1]];

  // The word port is used only while the unit is idle
  // verilator lint_off UNUSEDSIGNAL
  logic word_read_unused;
  assign word_read_unused = word_read;
  // verilator lint_on UNUSEDSIGNAL

endmodule
