// Block finalizer shared by the trellis engines.
// It takes the closing fields of one slot's block in a single start clock,
// finds the first bit's pin time with two restoring divisions, sends the
// three header words and the data words of the output record, and then steps
// the engine through its context store. The engine supplies the data and
// context words from its own memories by the addresses given here.
module block_finalizer #(
  parameter int CTX_WORDS     = 40,
  parameter int ADDR_BITS     = 7,
  parameter int AGE_BITS      = 6,
  // The first bit's pulse lies (4 age + TIME_CONSTANT) / 4 bit or symbol
  // periods before the timing NCO phase of its release sample
  parameter int TIME_CONSTANT = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 start,
  input  logic [4:0]           chan,
  input  logic [8:0]           count,
  input  logic                 gap,
  input  logic                 late,
  input  logic                 locked,
  input  logic                 first,
  input  logic [47:0]          time_stamp,
  input  logic [31:0]          rate,
  input  logic                 have_first,
  input  logic [8:0]           first_index,
  input  logic [AGE_BITS-1:0]  first_age,
  input  logic [31:0]          first_timing,
  output logic                 done,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [35:0]          out_data,
  output logic                 out_last,
  output logic [3:0]           data_addr,
  input  logic [31:0]          data_word,

  input  logic                 cancel,
  output logic                 st_valid,
  input  logic                 st_ready,
  output logic [4:0]           st_chan,
  output logic [ADDR_BITS-1:0] st_addr,
  output logic                 st_last
);

  import tlmrx_pkg::*;

  typedef enum logic [3:0] {
    B_IDLE, B_CLAMP, B_DIV1, B_SAMPLE, B_DIV2, B_TIME, B_HEAD, B_DATA, B_STORE, B_DONE
  } state_t;

  state_t      bstate;
  logic [43:0] div_rem;
  logic [46:0] divisor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] div_quotient;
  logic [16:0] quotient10;
  logic [4:0]  div_bit;
  logic [8:0]  fin_index;
  logic        fin_have_first;
  logic [47:0] fin_time;
  logic [47:0] first_time;
  logic [3:0]  first_fraction;
  logic [8:0]  fin_count;
  logic [4:0]  fin_chan;
  logic        fin_gap, fin_late, fin_locked, fin_first;
  logic [1:0]  head_count;
  logic [3:0]  data_count;
  logic [3:0]  data_words;
  logic [ADDR_BITS-1:0] store_count;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      bstate <= B_IDLE;
    end else begin
      case (bstate)
        B_IDLE:   if (start) bstate <= B_CLAMP;
        B_CLAMP:  bstate <= !trial[47] ? B_SAMPLE : B_DIV1;
        B_DIV1:   if (div_bit == 5'd0) bstate <= B_SAMPLE;
        B_SAMPLE: bstate <= B_DIV2;
        B_DIV2:   if (div_bit == 5'd0) bstate <= B_TIME;
        B_TIME:   bstate <= B_HEAD;
        B_HEAD:   if (out_ready && head_count == 2'd2) bstate <= (data_words == 4'd0) ? B_STORE : B_DATA;
        B_DATA:   if (out_ready && data_count + 4'd1 == data_words) bstate <= B_STORE;
        B_STORE:  if (cancel || (st_ready && store_count == ADDR_BITS'(CTX_WORDS - 1))) bstate <= B_DONE;
        default:  bstate <= B_IDLE;
      endcase
    end
  end

  assign done = (bstate == B_DONE);

  // Copies of the idle state, one per group of input registers, so no copy
  // enables much more than 64 flip-flops
  logic [1:0] idle;

  for (genvar k = 0; k < 2; k++) begin : g_idle
    (* keep *) always_ff @(posedge clk) idle[k] <= rst || (bstate == B_IDLE && !start) || bstate == B_DONE;
  end

  // Inputs, taken in every idle clock
  always_ff @(posedge clk) begin
    if (idle[0]) begin
      fin_count      <= count;
      data_words     <= 4'((count + 9'd31) >> 5);
      fin_chan       <= chan;
      fin_gap        <= gap;
      fin_late       <= late;
      fin_locked     <= locked;
      fin_first      <= first;
      fin_index      <= first_index;
      fin_have_first <= have_first;
    end
    if (idle[1]) fin_time <= time_stamp;
  end

  // One subtractor serves the clamp test and both divisions, and its borrow
  // decides each step, so no separate compare drives the remainder's enables
  assign trial = {4'd0, div_rem} - {1'b0, divisor};

  // Datapath
  always_ff @(posedge clk) begin
    case (bstate)
      // The divisor starts at rate x 2^15, so the clamp test is the first
      // trial subtraction. A zero rate never borrows and clamps too.
      B_IDLE: begin
        div_rem <= {9'(9'd4 * 9'(first_age) + 9'(TIME_CONSTANT)), 35'd0} + {7'd0, first_timing, 5'd0};
        divisor <= {rate, 15'd0};
      end

      // back = 32 position / rate, in 1/32 samples and at most 32,767. A
      // divisor register shifted one place per step replaces a barrel shift
      // by div_bit, to keep each step to one subtract.
      B_CLAMP: begin
        div_quotient <= !trial[47] ? 15'h7FFF : '0;
        divisor      <= divisor >> 1;
        div_bit      <= 5'd14;
      end

      B_DIV1: begin
        if (!trial[47]) div_rem <= trial[43:0];
        div_quotient <= {div_quotient[13:0], !trial[47]};
        divisor      <= divisor >> 1;
        div_bit      <= div_bit - 5'd1;
      end

      B_SAMPLE: begin
        logic signed [17:0] sample;
        logic signed [21:0] scaled;
        sample = $signed({4'd0, fin_index, 5'd0}) - $signed({3'd0, div_quotient});
        scaled = 22'(sample) <<< 4;
        div_rem    <= 44'(scaled + 22'sd655437);
        quotient10 <= '0;
        divisor    <= 47'd10 << 16;
        div_bit    <= 5'd16;
      end

      // (16 s32 - 3 + 80 + 655,360) / 10 is the offset in sixteenths of a
      // tick plus 8, with a bias of 65,536
      B_DIV2: begin
        if (!trial[47]) div_rem <= trial[43:0];
        quotient10 <= {quotient10[15:0], !trial[47]};
        divisor    <= divisor >> 1;
        div_bit    <= div_bit - 5'd1;
      end

      // Nearest tick, and the sixteenths it dropped (plus 8) for the
      // packetizer's interpolation
      B_TIME: begin
        first_fraction <= fin_have_first ? quotient10[3:0] : 4'd8;
        if (fin_have_first) first_time <= fin_time + 48'($signed({1'b0, quotient10[16:4]}) - 14'sd4096);
        else                first_time <= fin_time;
        head_count <= '0;
      end

      B_HEAD: if (out_ready) begin
        head_count  <= head_count + 2'd1;
        data_count  <= '0;
        store_count <= '0;
      end

      B_DATA: if (out_ready) begin
        data_count  <= data_count + 4'd1;
        store_count <= '0;
      end

      B_STORE: if (st_ready) store_count <= store_count + 1'b1;

      default: ;
    endcase
  end

  // Record and store ports
  always_comb begin
    out_valid = (bstate == B_HEAD) || (bstate == B_DATA);
    out_last  = (bstate == B_HEAD && head_count == 2'd2 && data_words == 4'd0) ||
                (bstate == B_DATA && data_count + 4'd1 == data_words);
    data_addr = data_count;
    case (head_count)
      2'd0:    out_data = {REC_HEAD, fin_chan, 10'(fin_count), fin_gap, fin_late, fin_locked, fin_first, 13'd0};
      2'd1:    out_data = {REC_TIMEL, first_time[31:0]};
      default: out_data = {REC_TIMEH, first_time[47:32], first_fraction, 12'd0};
    endcase
    if (bstate == B_DATA) out_data = {REC_BITS, data_word};

    st_valid = (bstate == B_STORE);
    st_chan  = fin_chan;
    st_addr  = store_count;
    st_last  = (store_count == ADDR_BITS'(CTX_WORDS - 1));
  end

endmodule
