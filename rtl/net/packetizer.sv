// Chapter 10 packetizer
//
// Each output record is first read whole into a small buffer, so a record cut
// short by a reset never reaches the wire. It then becomes one PCM packet
// (format 1, throughput mode) whose bytes leave one per clock. A 32-entry table
// keeps every channel's leftover bits, their time and its sequence number, and
// the time of carried bits is interpolated along the block they came from with
// a shift-and-add multiply and a restoring divide. A 1PPS edge from reg_clk
// queues a time data packet, which goes out between two PCM packets.
module packetizer
  import tlmrx_pkg::*;
(
  input  logic        clk125,
  input  logic        clk125_rst,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [35:0] rec_data,
  input  logic        rec_last,

  input  logic        reg_clk,
  input  logic        pps_pulse,
  input  logic [47:0] pps_rtc,
  input  logic [31:0] time_seconds,
  input  logic [15:0] time_csdw,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [7:0]  pk_data,
  output logic        pk_first,
  output logic        pk_last,
  output logic [7:0]  pk_length,

  output logic        count_pcm_packet,
  output logic        count_time_packet,
  output logic        count_time_error,
  output logic [1:0]  count_record_error,
  output logic [3:0]  count_carry_dropped
);

  localparam logic [15:0] TIME_CHANNEL_ID = 16'h0021;
  localparam logic [7:0]  DATA_TYPE_VERSION = 8'h0A;
  localparam logic [7:0]  DATA_TYPE_PCM = 8'h09;
  localparam logic [7:0]  DATA_TYPE_TIME = 8'h11;

  // ---------------------------------------------------------------------
  // Record reader
  // ---------------------------------------------------------------------

  logic        record_complete;
  logic        record_done;
  logic [31:13] head_word;
  logic [31:0] time_low;
  logic [15:0] time_high;
  logic [3:0]  time_fraction;
  logic [31:0] bit_words [32];

  // Reader position: what the next word must be, and whether it is the last
  typedef enum logic [1:0] {EXPECT_HEAD, EXPECT_TIME_LOW, EXPECT_TIME_HIGH, EXPECT_BITS} expect_t;

  expect_t     expecting;
  logic [5:0]  remaining;
  logic        final_word;
  logic [4:0]  bit_index;

  logic [3:0]  word_tag;
  logic [3:0]  expected_tag;
  logic [5:0]  head_length;
  logic        word_taken;

  assign rec_ready    = !record_complete;
  assign word_taken   = rec_valid && rec_ready;
  assign word_tag     = rec_data[35:32];
  assign head_length  = 6'd3 + 6'((11'(rec_data[26:17]) + 11'd31) >> 5);
  assign expected_tag = expecting == EXPECT_TIME_LOW  ? REC_TIMEL :
                        expecting == EXPECT_TIME_HIGH ? REC_TIMEH : REC_BITS;

  always_ff @(posedge clk125) begin
    count_record_error <= 2'd0;
    if (clk125_rst) begin
      record_complete <= 1'b0;
      expecting       <= EXPECT_HEAD;
    end else begin
      if (record_done) record_complete <= 1'b0;

      if (word_taken) begin
        if (word_tag == REC_HEAD) begin
          head_word          <= rec_data[31:13];
          expecting          <= EXPECT_TIME_LOW;
          if (rec_last) expecting <= EXPECT_HEAD;
          remaining          <= head_length - 6'd1;
          final_word         <= 1'b0;
          bit_index          <= '0;
          count_record_error <= 2'(expecting != EXPECT_HEAD) + 2'(rec_last);
        end else if (expecting == EXPECT_HEAD) begin
          count_record_error <= 2'd1;
        end else if (word_tag != expected_tag || rec_last != final_word) begin
          count_record_error <= 2'd1;
          expecting          <= EXPECT_HEAD;
        end else begin
          if (expecting == EXPECT_TIME_LOW)  time_low  <= rec_data[31:0];
          if (expecting == EXPECT_TIME_HIGH) {time_high, time_fraction} <= rec_data[31:12];
          remaining  <= remaining - 6'd1;
          final_word <= remaining == 6'd2;
          if (expecting == EXPECT_BITS) bit_index <= bit_index + 5'd1;
          if (rec_last) begin
            record_complete <= 1'b1;
            expecting       <= EXPECT_HEAD;
          end else if (expecting == EXPECT_TIME_LOW) begin
            expecting <= EXPECT_TIME_HIGH;
          end else begin
            expecting <= EXPECT_BITS;
          end
        end
      end
    end
  end

  always_ff @(posedge clk125) begin
    if (word_taken && word_tag == REC_BITS && expecting == EXPECT_BITS) bit_words[bit_index] <= rec_data[31:0];
  end

  logic [4:0]  record_chan;
  logic [9:0]  record_bits;
  logic        record_gap, record_late, record_locked, record_first;
  logic [47:0] record_time;
  logic [3:0]  record_fraction;

  assign record_chan   = head_word[31:27];
  assign record_bits   = head_word[26:17];
  assign record_gap    = head_word[16];
  assign record_late   = head_word[15];
  assign record_locked = head_word[14];
  assign record_first  = head_word[13];
  assign record_time     = {time_high, time_low};
  assign record_fraction = time_fraction;

  // ---------------------------------------------------------------------
  // 1PPS capture and time of year
  // ---------------------------------------------------------------------

  logic        pps_sync;
  logic [2:0]  pps_delay;
  logic [47:0] pps_rtc_held;
  logic [31:0] time_seconds_held;
  logic        convert_done, convert_valid;
  logic [47:0] convert_words;
  logic        time_pending;
  logic        time_taken;
  logic [47:0] time_words;
  logic [47:0] time_rtc;

  sync_pulse u_pps_sync (
    .src_clk(reg_clk), .src_pulse(pps_pulse),
    .dst_clk(clk125),  .dst_pulse(pps_sync)
  );

  // The two words were set with the pulse in reg_clk and stay still for a
  // second, so they are sampled as held words three clocks after the pulse
  // arrives, which leaves their routing at least five clk125 periods.
  always_ff @(posedge clk125) begin
    if (clk125_rst) pps_delay <= '0;
    else            pps_delay <= {pps_delay[1:0], pps_sync};
  end

  always_ff @(posedge clk125) begin
    if (pps_delay[2]) begin
      pps_rtc_held      <= pps_rtc;
      time_seconds_held <= time_seconds;
    end
  end

  logic convert_start;

  always_ff @(posedge clk125) begin
    if (clk125_rst) convert_start <= 1'b0;
    else            convert_start <= pps_delay[2];
  end

  time_of_year u_time_of_year (
    .clk(clk125), .rst(clk125_rst), .start(convert_start), .seconds(time_seconds_held),
    .done(convert_done), .valid(convert_valid), .words(convert_words)
  );

  always_ff @(posedge clk125) begin
    count_time_error <= 1'b0;
    if (clk125_rst) begin
      time_pending <= 1'b0;
    end else begin
      if (time_taken) time_pending <= 1'b0;
      if (convert_done) begin
        if (convert_valid) begin
          time_pending <= 1'b1;
          time_words   <= convert_words;
          time_rtc     <= pps_rtc_held;
        end else begin
          count_time_error <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Channel table: carry, carry time, interpolation terms, sequence
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  sequence_number;
    logic [9:0]  block_bits;
    logic [9:0]  block_start;
    logic        interpolate;
    logic [47:0] carry_time;
    logic [3:0]  carry_fraction;
    logic [3:0]  carry_count;
    logic [15:0] carry;
  } channel_t;

  // The table is an EBR, registered again in the fabric, so an entry arrives
  // two clocks after its address. The only read in the clock of a write is in
  // S_IDLE, whose data nothing uses, so yosys needs no collision logic.
  (* ram_style = "block", no_rw_check *) channel_t channel_table [32];
  channel_t    table_early;
  channel_t    table_read;
  channel_t    table_write_data;
  logic        table_write;
  logic [4:0]  table_address;

  always_ff @(posedge clk125) begin
    if (table_write) channel_table[table_address] <= table_write_data;
    table_early <= channel_table[table_address];
    table_read  <= table_early;
  end

  // ---------------------------------------------------------------------
  // Packet builder
  // ---------------------------------------------------------------------

  typedef enum logic [4:0] {
    S_INIT, S_IDLE, S_READ, S_FETCH, S_LOAD, S_SPAN, S_MULTIPLY, S_DIVIDE, S_STAMP, S_COUNT, S_HEADER,
    S_CHECKSUM, S_PREPARE, S_SEND_HEADER, S_SEND_DATA, S_SEND_FILL, S_FINISH, S_WRITE
  } state_t;

  state_t      state;
  logic        building_time;

  channel_t    next_channel;
  logic [3:0]  carry_count;
  logic [47:0] stamp;
  logic [3:0]  stamp_fraction;

  logic [51:0] difference;
  logic [11:0] fraction_low;
  logic [13:0] fraction_high;
  logic [37:0] span;
  logic [9:0]  multiplier;
  logic [37:0] product;
  logic [10:0] remainder;
  logic [5:0]  step_count;

  logic [6:0]  word_count;
  logic [3:0]  leftover;
  logic        carries, carries_alone;

  logic [15:0] header_channel;
  logic [7:0]  header_length;
  logic [7:0]  header_data_length;
  logic [7:0]  header_sequence;
  logic [7:0]  header_flags;
  logic [7:0]  header_type;
  logic [31:0] header_csdw;
  logic [15:0] checksum;
  logic [3:0]  checksum_index;
  logic [15:0] checksum_word;
  logic [15:0] checksum_word_q;

  logic [47:0]  sent_time_words;
  logic [35:0]  header_select;
  logic [7:0]   header_q;
  logic [5:0]   header_remaining;

  logic [63:0] accumulator;
  logic [6:0]  accumulated;
  logic [5:0]  read_pointer;
  logic [6:0]  words_sent;
  logic        high_byte;
  logic [10:0] bits_left;
  logic [31:0] fetch_raw;
  logic [5:0]  fetch_count;
  logic [31:0] fetched_word;
  logic [5:0]  fetched_valid;
  logic [1:0]  fetch_age;
  logic [63:0] shifted_word;
  logic [6:0]  accumulated_before;
  logic        fetched;
  logic        need_refill;
  logic        refill;

  logic [7:0]  time_sequence;

  // Table entry written in the clock after S_WRITE, when nothing it is made
  // of has moved yet. clk125_rst clears next_channel and leftover, so the
  // same word is all zero while S_INIT clears the table. A stored carry is
  // zero whenever its count is, which S_PREPARE relies on.
  always_comb begin
    table_write_data       = next_channel;
    table_write_data.carry = leftover == 4'd0 ? 16'd0 : accumulator[63:48];
  end

  // Next record word, read and counted in one clock and masked in the next
  // The mask keeps the top fetch_count bits, a shift of ones instead of 32
  // compares with constants, which yosys would build as carry chains
  logic [31:0] fetch_mask;

  assign fetch_mask = ~(32'hFFFF_FFFF >> fetch_count);

  always_ff @(posedge clk125) begin
    fetch_count   <= |bits_left[10:5] ? 6'd32 : 6'(bits_left);
    fetch_raw     <= bit_words[read_pointer[4:0]];
    fetched_valid <= fetch_count;
    fetched_word  <= fetch_raw & fetch_mask;
  end

  // The word is also shifted into place a clock ahead, so it may be used when
  // neither it nor the bit count moved at the last clock
  always_ff @(posedge clk125) begin
    shifted_word       <= {fetched_word, 32'd0} >> accumulated[3:0];
    accumulated_before <= accumulated;
  end

  assign fetched = fetch_age == 2'd3 && accumulated == accumulated_before;

  // need_refill (fewer than 16 bits held and record bits left) is kept as a
  // register: a refill always clears it, because a refill that leaves fewer
  // than 16 bits was the record's last word.
  assign refill      = fetched && need_refill &&
                       ((state == S_SEND_DATA && !high_byte) || state == S_FINISH);

  always_comb begin
    case (checksum_index)
      4'd0:    checksum_word = 16'hEB25;
      4'd1:    checksum_word = header_channel;
      4'd2:    checksum_word = {8'd0, header_length};
      4'd4:    checksum_word = {8'd0, header_data_length};
      4'd6:    checksum_word = {header_sequence, DATA_TYPE_VERSION};
      4'd7:    checksum_word = {header_type, header_flags};
      4'd8:    checksum_word = stamp[15:0];
      4'd9:    checksum_word = stamp[31:16];
      4'd10:   checksum_word = stamp[47:32];
      default: checksum_word = 16'd0;
    endcase
  end

  // Header bytes in send order. The time words are a copy taken when the
  // packet starts, because a new 1PPS edge may convert during the send.
  logic [7:0] header_byte [37];

  always_comb begin
    for (int i = 0; i < 37; i++) header_byte[i] = 8'd0;
    header_byte[0]  = 8'h25;
    header_byte[1]  = 8'hEB;
    header_byte[2]  = header_channel[7:0];
    header_byte[3]  = header_channel[15:8];
    header_byte[4]  = header_length;
    header_byte[8]  = header_data_length;
    header_byte[12] = DATA_TYPE_VERSION;
    header_byte[13] = header_sequence;
    header_byte[14] = header_flags;
    header_byte[15] = header_type;
    for (int i = 0; i < 6; i++) begin
      header_byte[16 + i] = stamp[8*i +: 8];
      header_byte[28 + i] = sent_time_words[8*i +: 8];
    end
    header_byte[22] = checksum[7:0];
    header_byte[23] = checksum[15:8];
    for (int i = 0; i < 4; i++) header_byte[24 + i] = header_csdw[8*i +: 8];
  end

  // The next header byte, picked by the one-hot position of the current one
  logic [7:0] header_next;

  always_comb begin
    header_next = 8'd0;
    for (int i = 0; i < 36; i++) header_next |= header_select[i] ? header_byte[i + 1] : 8'd0;
  end

  // Output byte
  always_comb begin
    pk_valid = 1'b0;
    pk_data  = header_q;
    pk_first = 1'b0;
    pk_last  = 1'b0;
    case (state)
      S_SEND_HEADER: begin
        pk_valid = 1'b1;
        pk_first = building_time ? header_remaining == 6'd36 : header_remaining == 6'd28;
        pk_last  = header_remaining == 6'd1 && (building_time || word_count == 7'd0);
      end
      S_SEND_DATA: begin
        pk_valid = !(need_refill && !high_byte);
        pk_data  = high_byte ? accumulator[63:56] : accumulator[55:48];
        pk_last  = high_byte && words_sent + 7'd1 == word_count && !word_count[0];
      end
      S_SEND_FILL: begin
        pk_valid = 1'b1;
        pk_data  = 8'd0;
        pk_last  = high_byte;
      end
      default: ;
    endcase
  end

  assign pk_length = header_length;

  assign record_done = state == S_WRITE;

  always_ff @(posedge clk125) begin
    time_taken          <= 1'b0;
    table_write         <= 1'b0;
    count_pcm_packet    <= 1'b0;
    count_time_packet   <= 1'b0;
    count_carry_dropped <= '0;

    if (refill)              fetch_age <= '0;
    else if (fetch_age != 2'd3) fetch_age <= fetch_age + 2'd1;
    if (clk125_rst) begin
      state         <= S_INIT;
      table_address <= '0;
      time_sequence <= '0;
      building_time <= 1'b0;
      next_channel  <= '0;
      leftover      <= '0;
    end else begin
      case (state)
        // Clear the table after reset
        S_INIT: begin
          table_write      <= 1'b1;
          if (table_write) begin
            table_address <= table_address + 5'd1;
            if (table_address == 5'd31) begin
              table_write <= 1'b0;
              state       <= S_IDLE;
            end
          end
        end

        S_IDLE:
          if (time_pending) begin
            building_time      <= 1'b1;
            time_taken         <= 1'b1;
            header_channel     <= TIME_CHANNEL_ID;
            header_length      <= 8'd36;
            header_data_length <= 8'd10;
            header_sequence    <= time_sequence;
            header_flags       <= 8'd0;
            header_type        <= DATA_TYPE_TIME;
            header_csdw        <= {16'd0, time_csdw & 16'hF1FF};
            stamp              <= time_rtc;
            word_count         <= '0;
            checksum           <= '0;
            checksum_index     <= '0;
            state              <= S_CHECKSUM;
          end else if (record_complete) begin
            building_time <= 1'b0;
            table_address <= record_chan;
            state         <= S_READ;
          end

        S_READ: state <= S_FETCH;

        S_FETCH: state <= S_LOAD;

        // Carry across a restart, then the first-bit time
        S_LOAD: begin
          carry_count <= table_read.carry_count;
          if (record_first && table_read.carry_count != 4'd0) begin
            count_carry_dropped <= table_read.carry_count;
            carry_count         <= '0;
          end
          // Times in sixteenths of a tick, whose offsets of 8 cancel here
          difference    <= {record_time, record_fraction} - {table_read.carry_time, table_read.carry_fraction};
          fraction_low  <= (table_read.carry_fraction[0] ? 12'(table_read.block_bits)       : 12'd0) +
                           (table_read.carry_fraction[1] ? 12'(table_read.block_bits) << 1 : 12'd0);
          fraction_high <= (table_read.carry_fraction[2] ? 14'(table_read.block_bits) << 2 : 14'd0) +
                           (table_read.carry_fraction[3] ? 14'(table_read.block_bits) << 3 : 14'd0);
          multiplier <= table_read.block_start;
          product    <= '0;
          step_count <= '0;
          if (record_first || table_read.carry_count == 4'd0) begin
            stamp          <= record_time;
            stamp_fraction <= record_fraction;
            state          <= S_STAMP;
          end else if (!table_read.interpolate) begin
            stamp          <= table_read.carry_time;
            stamp_fraction <= table_read.carry_fraction;
            state          <= S_STAMP;
          end else begin
            stamp          <= table_read.carry_time;
            stamp_fraction <= 4'd8;
            state          <= S_SPAN;
          end
        end

        // The carry record's fraction (plus 8) times n goes into the product
        // first, so the quotient comes out as q + f0 and rounds to the
        // nearest tick without an adder ahead of the stamp's. The two halves
        // of that product are summed in S_LOAD to keep one adder per clock.
        S_SPAN: begin
          span    <= 38'(|difference[51:28] ? 28'hFFFFFF0 : difference[27:0]);
          product <= 38'(fraction_low) + 38'(fraction_high);
          state   <= S_MULTIPLY;
        end

        S_MULTIPLY: begin
          if (multiplier[0]) product <= product + span;
          span       <= span << 1;
          multiplier <= multiplier >> 1;
          step_count <= step_count + 6'd1;
          if (step_count == 6'd9) begin
            step_count <= '0;
            remainder  <= '0;
            state      <= S_DIVIDE;
          end
        end

        S_DIVIDE: begin
          logic [11:0] trial;
          // The quotient bits fill the product from below as it shifts out
          trial = {remainder, product[37]};
          if (trial >= {2'd0, table_read.block_bits}) begin
            remainder <= 11'(trial - {2'd0, table_read.block_bits});
            product   <= {product[36:0], 1'b1};
          end else begin
            remainder <= trial[10:0];
            product   <= {product[36:0], 1'b0};
          end
          step_count <= step_count + 6'd1;
          if (step_count == 6'd37) state <= S_COUNT;
        end

        // The product is still 0 from S_LOAD
        S_STAMP: state <= S_COUNT;

        // Words and carried bits, then the header fields of a PCM packet
        S_COUNT: begin
          logic [10:0] total;
          total = 11'(carry_count) + 11'(record_bits);
          word_count    <= total[10:4] + 7'(record_gap && total[3:0] != 4'd0);
          leftover      <= record_gap ? 4'd0 : total[3:0];
          carries       <= !record_gap && total[3:0] != 4'd0;
          carries_alone <= !record_gap && total[3:0] != 4'd0 && total[10:4] == 7'd0;
          stamp         <= stamp + 48'(product[37:4]);
          state         <= S_HEADER;
        end

        // The channel's next table entry, all but the carried bits themselves
        S_HEADER: begin
          logic [6:0] words;
          words = word_count;
          next_channel                 <= table_read;
          next_channel.sequence_number <= table_read.sequence_number + 8'd1;
          next_channel.carry_count     <= leftover;
          next_channel.interpolate     <= 1'b0;
          if (carries) begin
            if (carries_alone) begin
              next_channel.carry_time     <= carry_count != 4'd0 ? stamp : record_time;
              next_channel.carry_fraction <= carry_count != 4'd0 ? stamp_fraction : record_fraction;
            end else begin
              next_channel.carry_time     <= record_time;
              next_channel.carry_fraction <= record_fraction;
              next_channel.interpolate <= 1'b1;
              next_channel.block_start <= record_bits - 10'(leftover);
              next_channel.block_bits  <= record_bits;
            end
          end
          header_channel     <= {11'd0, record_chan} + 16'd1;
          header_data_length <= 8'd4 + {words, 1'b0};
          header_length      <= 8'd28 + {words, 1'b0} + (words[0] ? 8'd2 : 8'd0);
          header_sequence    <= table_read.sequence_number;
          header_flags       <= record_late ? 8'h10 : 8'h00;
          header_type        <= DATA_TYPE_PCM;
          header_csdw        <= {8'd0, record_gap, !record_locked, 2'b01, 20'd0};
          checksum           <= '0;
          checksum_index     <= '0;
          state              <= S_CHECKSUM;
        end

        // The word choice runs a clock ahead of the sum
        S_CHECKSUM: begin
          checksum_word_q <= checksum_word;
          checksum_index  <= checksum_index + 4'd1;
          if (checksum_index != 4'd0) checksum <= checksum + checksum_word_q;
          if (checksum_index == 4'd11) state <= S_PREPARE;
        end

        // Header bytes in send order, and the data path from the carried bits
        S_PREPARE: begin
          sent_time_words  <= time_words;
          header_select    <= 36'd1;
          header_q         <= 8'h25;
          header_remaining <= building_time ? 6'd36 : 6'd28;
          accumulator      <= {carry_count == 4'd0 ? 16'd0 : table_read.carry, 48'd0};
          accumulated      <= 7'(carry_count);
          read_pointer     <= '0;
          bits_left        <= 11'(record_bits);
          need_refill      <= record_bits != 10'd0 && !building_time;
          fetch_age        <= '0;
          words_sent       <= '0;
          high_byte        <= 1'b0;
          state            <= S_SEND_HEADER;
        end

        S_SEND_HEADER:
          if (pk_ready) begin
            header_select    <= header_select << 1;
            header_q         <= header_next;
            header_remaining <= header_remaining - 6'd1;
            if (header_remaining == 6'd1) begin
              if (building_time) begin
                time_sequence     <= time_sequence + 8'd1;
                count_time_packet <= 1'b1;
                state             <= S_IDLE;
              end else begin
                if (word_count == 7'd0) state <= S_FINISH;
                else                    state <= S_SEND_DATA;
              end
            end
          end

        // Two bytes per word, low byte first; refill below 16 bits
        S_SEND_DATA:
          if (!high_byte && need_refill) begin
            if (refill) begin
              accumulator  <= accumulator | shifted_word;
              accumulated  <= accumulated + 7'(fetched_valid);
              bits_left    <= bits_left - 11'(fetched_valid);
              read_pointer <= read_pointer + 6'd1;
              need_refill  <= 1'b0;
            end
          end else if (pk_ready) begin
            high_byte <= !high_byte;
            if (high_byte) begin
              accumulator <= accumulator << 16;
              accumulated <= accumulated >= 7'd16 ? accumulated - 7'd16 : 7'd0;
              need_refill <= accumulated < 7'd32 && bits_left != 11'd0;
              words_sent  <= words_sent + 7'd1;
              if (words_sent + 7'd1 == word_count)
                if (word_count[0]) state <= S_SEND_FILL;
                else               state <= S_FINISH;
            end
          end

        S_SEND_FILL:
          if (pk_ready) begin
            high_byte <= !high_byte;
            if (high_byte) state <= S_FINISH;
          end

        // Remaining record words become the next carry
        S_FINISH:
          if (need_refill) begin
            if (refill) begin
              accumulator  <= accumulator | shifted_word;
              accumulated  <= accumulated + 7'(fetched_valid);
              bits_left    <= bits_left - 11'(fetched_valid);
              read_pointer <= read_pointer + 6'd1;
              need_refill  <= 1'b0;
            end
          end else begin
            state <= S_WRITE;
          end

        S_WRITE: begin
          table_write      <= 1'b1;
          count_pcm_packet <= 1'b1;
          state            <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
