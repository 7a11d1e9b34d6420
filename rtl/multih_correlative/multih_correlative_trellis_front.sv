// Correlative multi-h trellis: normalization, scaling and branch inputs
//
// Both trellis units take a step's pair correlations through this part. It
// normalizes them for the main projections, scales them by the amplitude's
// reciprocal into the last-close RAM for the next close's differential step,
// and runs the shared multipliers for the projections, the differential
// branch values and the held quadratures. Pattern sizes for the amplitude are
// kept here by step tag, and the transfer ports read and load the RAM.
module multih_correlative_trellis_front #(
  parameter type step_t = logic
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reading,
  input  logic [2:0]  read_count,
  input  logic [1:0]  read_slot,
  input  step_t       read_step,
  input  logic [23:0] amplitude [4],
  input  logic [1:0]  region [4],
  input  logic [95:0] chunk_data,

  output logic        normal_valid,
  output logic [2:0]  normal_index,
  output step_t       normal_step,
  output logic signed [11:0] projection [16][8],
  output logic signed [14:0] branch_real [2][4],

  input  logic [4:0]  size_read_address,    // tag, pattern / 2
  output logic [24:0] size_read [2],
  input  logic [1:0]  close_tag,
  output logic [24:0] largest,
  output logic signed [11:0] close_held [4],

  input  logic        previous_write,
  input  logic [1:0]  previous_write_slot,
  input  logic [2:0]  previous_write_pair,
  input  logic [35:0] previous_write_data,
  input  logic [1:0]  previous_slot,
  input  logic [3:0]  previous_pattern,
  output logic [17:0] previous_q,

  output logic        transfer_pair_read,
  output logic [1:0]  transfer_pair_read_slot,
  output logic [2:0]  transfer_pair_read_index,
  input  logic [35:0] transfer_pair_data,

  output logic        transfer_pair_valid,
  output logic [1:0]  transfer_pair_slot,
  output logic [2:0]  transfer_pair_index,
  output logic [35:0] transfer_pair_q
);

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

  // Reciprocal of the amplitude (1024 / max(16, a >> (top - 4)) + 1) / 2, top =
  // max(4, msb), as a table of n = a >> (top - 4), so no divider is built.
  // Below 16 the amplitude is under 16 itself and takes the value of 16.
  function automatic logic [5:0] reciprocal_table(input logic [4:0] index);
    logic [5:0] table_value;
    table_value = 6'((1024 / 16 + 1) >> 1);
    for (int n = 17; n < 32; n++) if (int'(index) == n) table_value = 6'((1024 / n + 1) >> 1);
    return table_value;
  endfunction

  // Arrival: normalization saturate(z >> shift, 11) and the raw values
  logic        arrive_valid;
  logic [2:0]  arrive_index;
  // Pipeline copies of the step carry every field; synthesis drops the unread ones
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       arrive_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] normal [4];
  logic signed [23:0] raw [4];

  // As in the scaling, the fit test takes a mask of the bits above the result.
  // Both shifts take their largest step first, so every later step is only as
  // wide as the bits that reach the result. Yosys builds a variable shift
  // smallest step first and at full width, which costs about 50 LUTs more a lane.
  function automatic logic signed [10:0] saturate11(input logic signed [23:0] value, input logic [3:0] shift,
                                                    input logic [22:10] above);
    logic signed [23:0] shifted;
    logic               fits;
    shifted = value;
    for (int b = 3; b >= 0; b--) if (shift[b]) shifted = shifted >>> (1 << b);
    fits    = ((value[22:10] ^ {13{value[23]}}) & above) == 13'd0;
    if (fits)           return shifted[10:0];
    else if (value[23]) return -11'sd1024;
    else                return 11'sd1023;
  endfunction

  // The step's leading one (at least 4) is taken in the first read clock and
  // holds for the step's eight arrivals, with the twelve amplitude bits from
  // four below the leading one's byte (the window). The five bits from the
  // leading one down are then an 8:1 choice at arrival, and the reciprocal a
  // table of them. The whole index in either clock was too deep.
  logic [11:0] step_window;
  logic [4:0]  step_top;
  logic [3:0]  step_shift;
  logic [22:10] step_above;

  // The leading one of each slot's amplitude and the normalization's fit mask
  // trail it by a clock, which no step sees, because a slot's next step is
  // read at least two clocks after its amplitude changes (result or load)
  logic [4:0]   amplitude_top [4];
  logic [22:10] amplitude_above [4];

  function automatic logic [3:0] shift_of(input logic [4:0] top);
    return top > 5'd8 ? 4'(top - 5'd8) : 4'd0;
  endfunction

  function automatic logic [22:10] above_of(input logic [3:0] shift);
    logic [22:10] above;
    for (int j = 10; j < 23; j++) above[j] = j >= 10 + int'(shift);
    return above;
  endfunction

  // The five bits from the leading one down, value[top -: 5]
  function automatic logic [4:0] index_of(input logic [23:0] value, input logic [4:0] top);
    logic [4:0] index;
    index = '0;
    for (int t = 4; t < 24; t++) if (top == 5'(t)) index = index | value[t -: 5];
    return index;
  endfunction

  // Bit j of the window is bit 8 high + j - 4 of the amplitude, where high is
  // the leading one's byte (top / 8), so index_of is window[top mod 8 +: 5]
  function automatic logic [11:0] window_of(input logic [23:0] value, input logic [1:0] high);
    case (high)
      2'd0:    return {value[7:0], 4'd0};
      2'd1:    return value[15:4];
      default: return value[23:12];
    endcase
  endfunction

  function automatic logic [4:0] window_index(input logic [11:0] window, input logic [2:0] low);
    return window[{1'b0, low} +: 5];
  endfunction

`ifndef SYNTHESIS
  // Both are choices of bits, so the amplitudes with one bit set cover them
  initial begin
    for (int t = 4; t < 24; t++) begin
      for (int b = 0; b < 25; b++) begin
        logic [23:0] value;
        value = b == 24 ? '1 : 24'd1 << b;
        assert (window_index(window_of(value, 2'(t >> 3)), 3'(t)) == index_of(value, 5'(t)))
          else $error("leading one %0d, amplitude %h: window index differs", t, value);
      end
    end
  end
`endif

  function automatic logic [4:0] top_of(input logic [23:0] value);
    logic [4:0] top;
    top = 5'd4;
    for (int b = 4; b < 24; b++) if (value[b]) top = 5'(b);
    return top;
  endfunction

  always_ff @(posedge clk) begin
    // Bit j of the fit mask is set when the amplitude has no one at or above
    // bit j - 1, which needs no leading-one search
    for (int s = 0; s < 4; s++) begin
      amplitude_top[s] <= top_of(amplitude[s]);
      for (int j = 10; j < 23; j++) amplitude_above[s][j] <= (amplitude[s] >> (j - 1)) == 24'd0;
    end
    if (reading && read_count == 3'd0) begin
      step_window    <= window_of(amplitude[read_slot], amplitude_top[read_slot][4:3]);
      step_top       <= amplitude_top[read_slot];
      step_shift     <= shift_of(amplitude_top[read_slot]);
      step_above     <= amplitude_above[read_slot];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && reading && read_count == 3'd0)
      assert (amplitude_top[read_slot] == top_of(amplitude[read_slot])
              && amplitude_above[read_slot] == above_of(shift_of(top_of(amplitude[read_slot]))))
        else $error("slot %0d read with a stale amplitude leading one or fit mask", read_slot);
  end

  // The step's whole amplitude, for the window's assertion at every arrival
  logic [23:0] step_amplitude;

  always_ff @(posedge clk) begin
    if (reading && read_count == 3'd0) step_amplitude <= amplitude[read_slot];
    if (!rst && arrive_valid) assert (window_index(step_window, step_top[2:0]) == index_of(step_amplitude, step_top))
      else $error("arrival %0d: amplitude window differs from the step's amplitude", arrive_index);
  end
`endif

  step_t arrive_scaled;
  always_comb begin
    arrive_scaled             = arrive_step;
    arrive_scaled.shift      = step_shift;
    arrive_scaled.reciprocal = reciprocal_table(window_index(step_window, step_top[2:0]));
  end

  always_ff @(posedge clk) begin
    arrive_valid <= reading && !rst;
    arrive_index <= read_count;
    arrive_step  <= read_step;
    normal_valid <= arrive_valid && !rst;
    normal_index <= arrive_index;
    normal_step  <= arrive_scaled;
    for (int v = 0; v < 4; v++) begin
      normal[v] <= saturate11(chunk_data[24 * v +: 24], arrive_scaled.shift, step_above);
      raw[v]    <= chunk_data[24 * v +: 24];
    end
  end

  // Pattern sizes |z_i| + |z_q| for the amplitude, by step tag, and the first
  // largest of them for a close that runs no trellis
  logic [24:0] largest_value [4];
  logic [24:0] running_value;

  // A negative value enters in ones' complement and its sign as a one added
  // to the sum, so no negation is built
  function automatic logic [24:0] size(input logic signed [23:0] i, input logic signed [23:0] q);
    logic [23:0] i_ones, q_ones;
    i_ones = i ^ {24{i[23]}};
    q_ones = q ^ {24{q[23]}};
    return 25'(i_ones) + 25'(q_ones) + 25'(i[23]) + 25'(q[23]);
  endfunction

  for (genvar u = 0; u < 2; u++) begin : g_size
    logic [24:0] memory [32];
    always_ff @(posedge clk) begin
      if (normal_valid) memory[{normal_step.tag, normal_index}] <= size(raw[2 * u], raw[2 * u + 1]);
    end
    assign size_read[u] = memory[size_read_address];
  end

  // The first largest is taken a clock after the sizes, one pair a clock
  logic        sized_valid;
  logic [2:0]  sized_index;
  logic [1:0]  sized_tag;
  logic [24:0] sized [2];
  logic        paired_valid;
  logic [2:0]  paired_index;
  logic [1:0]  paired_tag;
  logic [24:0] paired_value;

  always_ff @(posedge clk) begin
    sized_valid <= normal_valid && !rst;
    sized_index <= normal_index;
    sized_tag   <= normal_step.tag;
    sized[0]    <= size(raw[0], raw[1]);
    sized[1]    <= size(raw[2], raw[3]);
    paired_valid <= sized_valid && !rst;
    paired_index <= sized_index;
    paired_tag   <= sized_tag;
    paired_value <= sized[1] > sized[0] ? sized[1] : sized[0];
    if (paired_valid) begin
      if (paired_index == 3'd0 || paired_value > running_value) running_value <= paired_value;
      if (paired_index == 3'd7) largest_value[paired_tag] <= paired_value > running_value ? paired_value : running_value;
    end
  end
  assign largest = largest_value[close_tag];

  // Scaling: saturate(normal x reciprocal >> 5, 10) on the normalized value,
  // which already carries the amplitude's power of two. The reciprocal is 17
  // to 32, so the product fits 17 bits. Three stages, as the step's schedule
  // expects the scaled pair four clocks after arrival.
  logic        scale_valid;
  logic [2:0]  scale_index;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       scale_step;
  step_t       sum_scale_step;
  logic signed [16:0] scale_product [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sum_scale_valid;
  logic [2:0]  sum_scale_index;
  logic signed [9:0] scale_fit [4];
  logic        scaled_valid;
  logic [2:0]  scaled_index;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       scaled_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] scaled [4];

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [9:0] saturate10(input logic signed [16:0] product);
    if (product[16:14] == 3'b000 || product[16:14] == 3'b111) return product[14:5];
    else if (product[16])                                     return -10'sd512;
    else                                                      return 10'sd511;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    scale_valid <= normal_valid && !rst;
    scale_index <= normal_index;
    scale_step  <= normal_step;
    for (int v = 0; v < 4; v++) scale_product[v] <= 17'($signed(normal[v]) * $signed({1'b0, normal_step.reciprocal}));
    sum_scale_valid <= scale_valid && !rst;
    sum_scale_index <= scale_index;
    sum_scale_step  <= scale_step;
    for (int v = 0; v < 4; v++) scale_fit[v] <= saturate10(scale_product[v]);
    scaled_valid <= sum_scale_valid && !rst;
    scaled_index <= sum_scale_index;
    scaled_step  <= sum_scale_step;
    for (int v = 0; v < 4; v++) scaled[v] <= scale_fit[v];
  end

  // Last-close correlations saturate(scaled >> 1, 9), by pattern parity, two
  // copies each for the two turned lanes. Address: slot, region, pattern / 2.
  logic [17:0] previous_data [2];
  logic [6:0]  previous_write_address;
  logic        previous_enable;
  logic [6:0]  previous_read_address [2][2];
  logic [1:0][1:0][17:0] previous_data_q;

  function automatic logic [8:0] saturate9(input logic signed [9:0] value);
    logic signed [9:0] half;
    half = value >>> 1;
    if (half > 10'sd255)       return 9'h0FF;
    else if (half < -10'sd256) return 9'h100;
    else                       return half[8:0];
  endfunction

  // A transfer load writes the pair that the engine gives in its scaling
  // clock, into the present region
  logic transfer_pair_load;
  assign transfer_pair_read       = sum_scale_valid && sum_scale_step.transfer && !sum_scale_step.store;
  assign transfer_pair_read_slot  = sum_scale_step.slot;
  assign transfer_pair_read_index = sum_scale_index;
  assign transfer_pair_load = scaled_valid && scaled_step.transfer && !scaled_step.store;

  always_comb begin
    // The load port writes the present region and only while no step runs
    previous_enable        = scaled_valid && !scaled_step.transfer || transfer_pair_load || (previous_write && !rst);
    previous_write_address = {scaled_step.slot, scaled_step.region ^ 2'd1, scaled_index};
    for (int u = 0; u < 2; u++) previous_data[u] = {saturate9(scaled[2 * u]), saturate9(scaled[2 * u + 1])};
    if (transfer_pair_load) begin
      previous_write_address = {scaled_step.slot, scaled_step.region, scaled_index};
      previous_data[0]       = transfer_pair_data[17:0];
      previous_data[1]       = transfer_pair_data[35:18];
    end
    if (previous_write && !rst) begin
      previous_write_address = {previous_write_slot, region[previous_write_slot], previous_write_pair};
      previous_data[0]       = previous_write_data[17:0];
      previous_data[1]       = previous_write_data[35:18];
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_previous
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      (* ram_style = "block", no_rw_check *) logic [17:0] memory [128];
      always_ff @(posedge clk) begin
        if (previous_enable) memory[previous_write_address] <= previous_data[parity];
        previous_data_q[parity][copy] <= memory[previous_read_address[parity][copy]];
      end
    end
  end

  // Turned correlations of the last close: lane 0 takes from-state symbols 0
  // and 3, lane 1 symbols 1 and 2, so each lane's constants differ only in sign.
  // Read r (0 to 7) of a step goes with chunk read r and reads group r / 2,
  // symbols 0 and 1 first; the turning then takes two clocks behind a
  // register, so group g is ready in the clock of its first branch products.
  typedef struct packed {
    logic       valid;
    logic [2:0] read;
    logic       parity;
  } turn_tag_t;

  turn_tag_t   turn_tag [4];
  logic [17:0] turn_input [2];
  logic signed [15:0] turn_product [2][4];    // [lane][y_i a, y_q a, y_i b, y_q b]
  logic signed [9:0] turned_read [4][2];      // [from-state symbol][in phase, quadrature] of group scaled_index / 2
  logic signed [15:0] lane_real [2], lane_imaginary [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int copy = 0; copy < 2; copy++) begin
        previous_read_address[parity][copy] = {previous_slot, region[previous_slot], previous_pattern[3:1]};
      end
    end
    turn_tag[0] = '0;
    if (reading && read_step.transfer) begin
      for (int parity = 0; parity < 2; parity++) previous_read_address[parity][0] = {read_step.slot, read_step.region, read_count};
    end
    if (reading && read_step.differential) begin
      turn_tag[0] = '{valid: 1'b1, read: read_count, parity: read_step.parity};
      previous_read_address[read_count[1]][0] = {read_step.slot, read_step.region, read_count[0] ? 2'd3 : 2'd0,
                                                  read_count[2]};
      previous_read_address[read_count[1]][1] = {read_step.slot, read_step.region, read_count[0] ? 2'd2 : 2'd1,
                                                  read_count[2]};
    end
  end
  assign previous_q = previous_data_q[previous_pattern[0]][0];

  assign transfer_pair_valid = arrive_valid && arrive_step.transfer && arrive_step.store;
  assign transfer_pair_slot  = arrive_step.slot;
  assign transfer_pair_index = arrive_index;
  assign transfer_pair_q     = {previous_data_q[1][0], previous_data_q[0][0]};

  // The direction sizes of both lanes as two-term sums on shared partial
  // products: 9 y, 45 y = 9 y + 36 y and 53 y = 45 y + 8 y
  typedef struct packed {
    logic signed [15:0] m12, m36, m45, m53, m63;
  } multiples_t;

  function automatic multiples_t multiples(input logic signed [8:0] y);
    logic signed [15:0] x, x9;
    multiples_t m;
    x     = 16'(y);
    x9    = x + (x <<< 3);
    m.m12 = (x <<< 3) + (x <<< 2);
    m.m36 = x9 <<< 2;
    m.m45 = x9 + (x9 <<< 2);
    m.m53 = m.m45 + (x <<< 3);
    m.m63 = (x <<< 6) - x;
    return m;
  endfunction

  // (y_i D(m) - y_q D(m - 8), y_i D(m - 8) + y_q D(m)) >> 6, m = increment(parity, symbol).
  // Lane 0 has |D(m)| = 45 or 63 with D(m) negative and |D(m - 8)| = 45 or 12;
  // lane 1 has D(m) = 45 or 36 and |D(m - 8)| = 45 or 53. The parity sets the
  // sizes, and D(m - 8) is negative for symbols 0 and 1 (the first read of a group).
  always_ff @(posedge clk) begin
    turn_tag[1] <= rst ? '0 : turn_tag[0];
    turn_tag[2] <= rst ? '0 : turn_tag[1];
    turn_tag[3] <= rst ? '0 : turn_tag[2];
    for (int lane = 0; lane < 2; lane++) turn_input[lane] <= previous_data_q[turn_tag[1].read[1]][lane];

    for (int lane = 0; lane < 2; lane++) begin
      multiples_t yi, yq;
      yi = multiples(turn_input[lane][17:9]);
      yq = multiples(turn_input[lane][8:0]);
      if (lane == 0) begin
        turn_product[lane][0] <= turn_tag[2].parity ? yi.m63 : yi.m45;
        turn_product[lane][1] <= turn_tag[2].parity ? yq.m63 : yq.m45;
        turn_product[lane][2] <= turn_tag[2].parity ? yi.m12 : yi.m45;
        turn_product[lane][3] <= turn_tag[2].parity ? yq.m12 : yq.m45;
      end else begin
        turn_product[lane][0] <= turn_tag[2].parity ? yi.m36 : yi.m45;
        turn_product[lane][1] <= turn_tag[2].parity ? yq.m36 : yq.m45;
        turn_product[lane][2] <= turn_tag[2].parity ? yi.m53 : yi.m45;
        turn_product[lane][3] <= turn_tag[2].parity ? yq.m53 : yq.m45;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [15:0] yi_a, yq_a, yi_b, yq_b;
      yi_a = lane == 0 ? -turn_product[lane][0] : turn_product[lane][0];
      yq_a = lane == 0 ? -turn_product[lane][1] : turn_product[lane][1];
      yi_b = turn_tag[3].read[0] ? turn_product[lane][2] : -turn_product[lane][2];
      yq_b = turn_tag[3].read[0] ? turn_product[lane][3] : -turn_product[lane][3];
      lane_real[lane]      = yi_a - yq_b;
      lane_imaginary[lane] = yi_b + yq_a;
    end
  end

  // Turned values by from-state symbol c, one LUT RAM of the four groups
  // each: lane 0 writes symbols 0 and 3, lane 1 symbols 1 and 2. The held
  // quadratures are taken while the differential operands read their own
  // group, so one read port serves both.
  for (genvar c = 0; c < 4; c++) begin : g_turned
    localparam int LANE = c == 0 || c == 3 ? 0 : 1;
    localparam bit SECOND = c == 2 || c == 3;
    (* ram_style = "distributed" *) logic [19:0] memory [4];    // {quadrature, in phase} by group

    always_ff @(posedge clk) begin
      if (turn_tag[3].valid && turn_tag[3].read[0] == SECOND)
        memory[turn_tag[3].read[2:1]] <= {10'(lane_imaginary[LANE] >>> 6), 10'(lane_real[LANE] >>> 6)};
    end

    assign turned_read[c][0] = memory[scaled_index[2:1]][9:0];
    assign turned_read[c][1] = memory[scaled_index[2:1]][19:10];
  end

  // Shared multipliers: main products (value v times magnitude n) in the
  // clock after normalization, differential branch products (scaled pattern
  // 2 k + u against turned pattern 4 c + k / 2) from operands registered in
  // the clock after scaling
  logic        main_use, differential_use;
  logic signed [9:0] differential_scaled [2][2];    // [u][in phase, quadrature]
  logic signed [9:0] differential_turned [4][2];    // [from-state symbol][in phase, quadrature]
  logic [2:0]  differential_index;
  logic signed [11:0] operand_a [16], operand_b [16];
  logic signed [23:0] shared [16];
  logic        product_valid;
  logic [2:0]  product_index;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       product_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        branch_product_valid;
  logic [2:0]  branch_product_index;

  assign main_use         = normal_valid && !normal_step.differential && !normal_step.transfer;
  always_ff @(posedge clk) begin
    differential_use   <= scaled_valid && scaled_step.differential && !rst;
    differential_index <= scaled_index;
    for (int u = 0; u < 2; u++) for (int part = 0; part < 2; part++) differential_scaled[u][part] <= scaled[2 * u + part];
    for (int c = 0; c < 4; c++) for (int part = 0; part < 2; part++) differential_turned[c][part] <= turned_read[c][part];
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      operand_a[m] = '0;
      operand_b[m] = '0;
    end
    if (differential_use) begin
      for (int u = 0; u < 2; u++) begin
        for (int c = 0; c < 4; c++) begin
          for (int part = 0; part < 2; part++) begin
            operand_a[8 * u + 2 * c + part] = 12'(differential_scaled[u][part]);
            operand_b[8 * u + 2 * c + part] = 12'(differential_turned[c][part]);
          end
        end
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        for (int n = 0; n < 4; n++) begin
          operand_a[4 * v + n] = 12'(normal[v]);
          operand_b[4 * v + n] = $signed({5'd0, magnitude(normal_step.phase_class, n)});
        end
      end
    end
  end

  // The products are taken in the multipliers' own output registers, because
  // the route from a multiplier to a register in the fabric was about 2 ns
  for (genvar m = 0; m < 16; m++) begin : g_shared
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    multih_correlative_ring_mult u_mult (
      .clk(clk), .a_signed(1'b1), .b_signed(1'b1), .a(18'(operand_a[m])), .b(18'(operand_b[m])), .product(product)
    );

    assign shared[m] = $signed(product[23:0]);
  end

  always_ff @(posedge clk) begin
    product_valid        <= main_use && !rst;
    product_index        <= normal_index;
    product_step         <= normal_step;
    branch_product_valid <= differential_use && !rst;
    branch_product_index <= differential_index;
  end

  // Differential held quadratures (model rule 1: from the best state b of the
  // last completed differential step): for c = 0 to 3, next pattern
  // n = 4 (b mod 4) + c, saturate((s_q(n) t_i(b) - s_i(n) t_q(b)) >> 6, 12).
  // The values are captured as group b mod 4 is scaled, in the step's register
  // set, and two multipliers take four clocks after the step's last pair, so
  // consecutive steps use them eight clocks apart.
  logic [19:0]        held_scaled [2];          // {quadrature, in phase} of pattern 2 (count / 2) + u, running set
  logic signed [9:0]  held_turned [2][2];
  logic               held_run;
  logic [1:0]         held_count;
  logic [1:0]         held_run_tag;
  logic               held_run_set;
  logic               held_operand_valid;
  logic [1:0]         held_operand_count;
  logic [1:0]         held_operand_tag;
  logic signed [9:0]  held_operand [4];
  logic               held_product_valid;
  logic [1:0]         held_product_count;
  logic [1:0]         held_product_tag;
  logic signed [19:0] held_product [2];

  function automatic logic signed [11:0] saturate12(input logic signed [20:0] value);
    if (value > 21'sd2047)       return 12'sd2047;
    else if (value < -21'sd2048) return -12'sd2048;
    else                         return value[11:0];
  endfunction

  // The scaled pairs of the best state's group in LUT RAM by pattern parity
  // u, pattern c = 2 (index mod 2) + u at address {set, index mod 2}
  for (genvar u = 0; u < 2; u++) begin : g_held_scaled
    (* ram_style = "distributed" *) logic [19:0] memory [4];    // {quadrature, in phase}
    always_ff @(posedge clk) begin
      if (scaled_valid && scaled_step.differential && scaled_index[2:1] == scaled_step.best_from[1:0])
        memory[{scaled_step.buffer, scaled_index[0]}] <= {scaled[2 * u + 1], scaled[2 * u]};
    end
    assign held_scaled[u] = memory[{held_run_set, held_count[1]}];
  end

  always_ff @(posedge clk) begin
    if (scaled_valid && scaled_step.differential && scaled_index[2:1] == scaled_step.best_from[1:0]) begin
      if (!scaled_index[0]) begin
        held_turned[scaled_step.buffer][0] <= turned_read[scaled_step.best_from[3:2]][0];
        held_turned[scaled_step.buffer][1] <= turned_read[scaled_step.best_from[3:2]][1];
      end
    end
    if (rst) begin
      held_run <= 1'b0;
    end else if (scaled_valid && scaled_step.differential && scaled_index == 3'd7) begin
      held_run     <= 1'b1;
      held_count   <= '0;
      held_run_tag <= scaled_step.tag;
      held_run_set <= scaled_step.buffer;
    end else if (held_run) begin
      held_count <= held_count + 2'd1;
      if (held_count == 2'd3) held_run <= 1'b0;
    end
    held_operand_valid <= held_run && !rst;
    held_operand_count <= held_count;
    held_operand_tag   <= held_run_tag;
    held_operand[0]    <= held_scaled[held_count[0]][19:10];
    held_operand[1]    <= held_scaled[held_count[0]][9:0];
    held_operand[2]    <= held_turned[held_run_set][0];
    held_operand[3]    <= held_turned[held_run_set][1];
    held_product_valid <= held_operand_valid && !rst;
    held_product_count <= held_operand_count;
    held_product_tag   <= held_operand_tag;
    held_product[0]    <= held_operand[0] * held_operand[2];
    held_product[1]    <= held_operand[1] * held_operand[3];
  end

  // One LUT RAM per pattern c, by step tag
  for (genvar c = 0; c < 4; c++) begin : g_differential_held
    (* ram_style = "distributed" *) logic signed [11:0] differential_held [4];
    always_ff @(posedge clk) begin
      if (held_product_valid && held_product_count == 2'(c))
        differential_held[held_product_tag] <= saturate12((21'(held_product[0]) - 21'(held_product[1])) >>> 6);
    end
    assign close_held[c] = differential_held[close_tag];
  end

  // Main projections. A chunk's sixteen go into a delay that shifts every
  // clock, and the last chunk loads all 128 into the one projection set. The
  // next main step is granted at least eight clocks later, so its load comes
  // after this step's last branch read.
  logic signed [11:0] formed [2][8];
  logic signed [11:0] chunk_delay [1:7][2][8];

  function automatic logic signed [18:0] signed_term(input logic signed [23:0] candidates [4], input logic [3:0] code);
    logic signed [18:0] value;
    value = 19'(candidates[code[1:0]]);
    if (code[3])      return '0;
    else if (code[2]) return -value;
    else              return value;
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 8; i++) begin
        logic [3:0] on_x, on_y;
        logic signed [23:0] x_terms [4];
        logic signed [23:0] y_terms [4];
        on_x = product_step.phase_class ? term(1'b1, i, 1'b0) : term(1'b0, i, 1'b0);
        on_y = product_step.phase_class ? term(1'b1, i, 1'b1) : term(1'b0, i, 1'b1);
        for (int n = 0; n < 4; n++) begin
          x_terms[n] = shared[8 * u + n];
          y_terms[n] = shared[8 * u + 4 + n];
        end
        formed[u][i] = 12'((signed_term(x_terms, on_x) + signed_term(y_terms, on_y)) >>> 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_delay[1] <= formed;
    for (int d = 2; d <= 7; d++) chunk_delay[d] <= chunk_delay[d - 1];
    if (product_valid && product_index == 3'd7) begin
      for (int u = 0; u < 2; u++) begin
        projection[14 + u] <= formed[u];
        for (int k = 0; k < 7; k++) projection[2 * k + u] <= chunk_delay[7 - k][u];
      end
    end
  end

  // Differential branch values Re(scaled p x conj turned q) >> 6
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 4; c++) begin
        branch_real[u][c] <= 15'((25'(shared[8 * u + 2 * c]) + 25'(shared[8 * u + 2 * c + 1])) >>> 6);
      end
    end
  end

  // Scaling and projections of a differential step and the word port share
  // nothing else, so the unused high bits of the shared products stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{shared[0][23:19], branch_product_valid, branch_product_index, scaled_step.differential};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
