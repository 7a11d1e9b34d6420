// Block scheduler, which cuts every channel's stream into blocks and hands
// each ready block to a free slot of an engine of the channel's waveform.
//
// A scanner visits one channel per clock. Stage R reads the channel's block
// state and settings from LUT RAM, stage A finds the current block's end and
// age, and stage B dispatches, skips, drops or restarts it. A dispatched block
// first waits for a copy port to move it into the engine's sample cache, and
// its descriptor and context load go out once the copy is complete. A channel
// has one block in flight, from dispatch until its store is acknowledged, or
// until ctx_cancel if that store had begun. After a stop, restart_hold keeps
// dsp_rst up until every block of the stopped stream has been copied.
module block_scheduler
  import tlmrx_pkg::*;
#(
  parameter int COPY_PORTS = 2
) (
  input  logic        eng_clk,
  input  logic        eng_rst,
  // Copy of eng_rst for the per-channel ownership flags
  input  logic        eng_rst_flags,

  // Frame reader
  input  logic [11:0] frame_count,
  input  logic [31:0] frame_count_long,
  input  logic        stream_running,
  input  logic [1:0]  stream_epoch,
  input  logic [11:0] stop_count,
  input  logic [11:0] restart_frame,
  input  logic        restart_continues,
  input  logic [31:0] reseed_frame,
  input  logic [31:0] frame_seed,
  input  logic [31:0] restarts,
  input  logic [31:0] index_errors,
  input  logic [31:0] last_restart_frame,
  output logic [6:0]  time_index,
  input  logic [47:0] time_value,

  // Copy ports
  output logic [COPY_PORTS-1:0]      copy_valid,
  output logic [COPY_PORTS-1:0][4:0] copy_chan,
  output logic [COPY_PORTS-1:0][8:0] copy_start,
  output logic [COPY_PORTS-1:0][8:0] copy_length,
  output logic [COPY_PORTS-1:0][2:0] copy_engine,
  output logic [COPY_PORTS-1:0][2:0] copy_region,
  output logic [COPY_PORTS-1:0][4:0] copy_tag,
  input  logic [COPY_PORTS-1:0]      copy_busy,
  input  logic [COPY_PORTS-1:0]      copy_done,
  input  logic [COPY_PORTS-1:0][4:0] copy_done_tag,

  // Engines
  input  logic [READ_PORTS-1:0][SLOTS-1:0] slot_free,
  output logic [READ_PORTS-1:0] disp_valid,
  output logic [1:0]            disp_slot,
  output block_desc_t           disp_desc,
  input  logic [READ_PORTS-1:0]      st_valid,
  // A store has begun when it is offered, so st_ready is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [READ_PORTS-1:0]      st_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [READ_PORTS-1:0][4:0] st_chan,

  // Context port
  output logic        ld_cmd_valid,
  input  logic        ld_cmd_ready,
  output logic [4:0]  ld_cmd_chan,
  output logic [2:0]  ld_cmd_engine,
  output logic [1:0]  ld_cmd_slot,
  output logic [7:0]  ld_cmd_words,
  input  logic        st_ack_valid,
  input  logic [4:0]  st_ack_chan,
  input  logic        ctx_cancel,

  // Local register bus
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  // Settings changes, for the model
  output logic        cfg_change_valid,
  output logic [31:0] cfg_change_frame,
  output logic [31:0] cfg_change_epoch,
  output logic [4:0]  cfg_change_chan,
  output logic [2:0]  cfg_change_regs,
  output logic [1:0]  cfg_change_control,
  output logic [31:0] cfg_change_rate,
  output logic [31:0] cfg_change_loop,

  // Keeps dsp_rst asserted after a stop
  output logic        restart_hold
);

  localparam int HOLDOFF = 3;
  // Longest restart hold for blocks that can't be dispatched, 218 us
  localparam int RESTART_HOLD_LIMIT = 16383;

  typedef struct packed {
    logic [1:0]  epoch;
    logic [11:0] start;
    logic        first;
  } block_state_t;

  typedef enum logic [1:0] {WAIT, READY, REINIT} action_t;

  // Per-channel flags
  logic [NUM_CHANNELS-1:0] busy;
  logic [NUM_CHANNELS-1:0] ctx_valid;
  logic [NUM_CHANNELS-1:0] store_seen;
  logic [NUM_CHANNELS-1:0] store_offered;
  logic [NUM_CHANNELS-1:0] break_on_ack;
  logic [NUM_CHANNELS-1:0] wave_active;
  logic [NUM_CHANNELS-1:0] live;
  logic [NUM_CHANNELS-1:0] flush_sent;
  logic [NUM_CHANNELS-1:0] state_set;
  logic [NUM_CHANNELS-1:0][2:0] settings_set;
  logic [NUM_CHANNELS-1:0][2:0] dirty;
  logic [NUM_CHANNELS-1:0] counters_set;
  logic [NUM_CHANNELS-1:0] copy_late_pending;

  // Tables, cleared by the set bits above instead of a reset. The 32-bit ones
  // have registered reads only and sit in block RAM, two per table because
  // the scanner and the register bus read them at once.
  block_state_t block_state [NUM_CHANNELS];
  logic [1:0]   control_table [NUM_CHANNELS];
  (* ram_style = "block" *) logic [31:0] rate_table [NUM_CHANNELS];
  (* ram_style = "block" *) logic [31:0] loop_table [NUM_CHANNELS];
  (* ram_style = "block" *) logic [31:0] dispatched_table [NUM_CHANNELS];
  (* ram_style = "block" *) logic [31:0] late_table [NUM_CHANNELS];
  // Rate and loop of each channel's last dispatched block, which its flush
  // block runs with. The scanner reads channel k while channel k - 2 is
  // written, so no read meets its own write.
  (* ram_style = "block", no_rw_check *) logic [63:0] last_settings_table [NUM_CHANNELS];

  // Totals
  logic [31:0] late_total;
  logic [31:0] dispatch_total;
  logic [31:0] dropped_total;
  logic [31:0] unexpected_acks;

  // Register bus decode
  logic        rb_channel_hit, rb_global_hit;
  logic [4:0]  rb_chan;
  logic [4:0]  rb_reg;
  logic        rb_write_settings;

  // Scanner
  // The scanned channel also travels one-hot (scan_hot and its stage copies),
  // so the per-channel flags are read by an AND-OR and written without a
  // decoder. eng_rst lasts far longer than the four stages, so every copy
  // equals 1 << its channel number once the reset has passed through.
  logic [4:0]              scan_chan;
  logic [NUM_CHANNELS-1:0] scan_hot, hot_r, hot_a, hot_b, flag_hot;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      scan_chan <= '0;
      scan_hot  <= NUM_CHANNELS'(1);
    end else begin
      scan_chan <= scan_chan + 5'd1;
      scan_hot  <= {scan_hot[NUM_CHANNELS-2:0], scan_hot[NUM_CHANNELS-1]};
    end
    hot_r    <= scan_hot;
    hot_a    <= hot_r;
    hot_b    <= hot_a;
    flag_hot <= hot_b;
  end

  function automatic logic pick(input logic [NUM_CHANNELS-1:0] flags, input logic [NUM_CHANNELS-1:0] hot);
    return (flags & hot) != '0;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [NUM_CHANNELS-1:0] column(input logic [NUM_CHANNELS-1:0][2:0] flags, input int k);
    logic [NUM_CHANNELS-1:0] c;
    for (int n = 0; n < NUM_CHANNELS; n++) c[n] = flags[n][k];
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage R: table reads of the scanned channel
  logic [4:0]   chan_r;
  block_state_t state_r;
  logic         set_r, raced_r;
  logic [1:0]   control_r;
  logic [31:0]  rate_r, loop_r;
  logic [2:0]   dirty_r;
  logic         copy_late_r;

  always_ff @(posedge eng_clk) begin
    chan_r       <= scan_chan;
    copy_late_r  <= pick(copy_late_pending, scan_hot);
    state_r      <= block_state[scan_chan];
    set_r        <= pick(state_set, scan_hot);
    control_r    <= pick(column(settings_set, 0), scan_hot) ? control_table[scan_chan] : 2'd0;
    rate_r       <= pick(column(settings_set, 1), scan_hot) ? rate_table[scan_chan] : 32'd0;
    loop_r       <= pick(column(settings_set, 2), scan_hot) ? loop_table[scan_chan] : 32'd0;
    for (int k = 0; k < 3; k++) dirty_r[k] <= pick(column(dirty, k), scan_hot);
    raced_r      <= rb_write_settings && rb_chan == scan_chan;
  end


  // Stage A: block bounds
  logic [4:0]   chan_a;
  block_state_t state_a;
  logic         live_a, previous_a, stopped_view_a, lost_a, raced_a;
  logic [11:0]  previous_stop;
  logic [8:0]   length_full_a;
  logic [11:0]  end_full_a, span_to_stop_a;
  logic [1:0]   control_a;
  logic [31:0]  rate_a, loop_a;
  logic [2:0]   dirty_a;
  logic         copy_late_a;

  always_ff @(posedge eng_clk) begin
    logic [7:0]  to_boundary;
    logic [8:0]  length_full;
    logic        older;
    logic [11:0] stop_reference;

    to_boundary = {chan_r, 3'b000} - state_r.start[7:0];
    length_full = (to_boundary == 8'd0) ? 9'd256 : {1'b0, to_boundary};

    // A channel still in the stream before the stopped one owes frames up to
    // that stream's own stop
    older          = set_r && state_r.epoch == stream_epoch - 2'd1;
    stop_reference = older && !stream_running ? previous_stop : stop_count;

    chan_a         <= chan_r;
    state_a        <= state_r;
    live_a         <= set_r && state_r.epoch == stream_epoch;
    previous_a     <= set_r && state_r.epoch == stream_epoch - 2'd1 &&
                      stream_running && restart_continues;
    stopped_view_a <= set_r && (state_r.epoch == stream_epoch ? !stream_running :
                                state_r.epoch == stream_epoch - 2'd1 && stream_running &&
                                restart_continues);
    lost_a         <= older && !(stream_running && restart_continues);
    length_full_a  <= length_full;
    end_full_a     <= state_r.start + {3'd0, length_full};
    span_to_stop_a <= stop_reference - state_r.start;
    control_a      <= control_r;
    rate_a         <= rate_r;
    loop_a         <= loop_r;
    dirty_a        <= dirty_r;
    copy_late_a    <= copy_late_r;
    raced_a        <= raced_r || (rb_write_settings && rb_chan == chan_r);
  end

  // The reader's time table is read into time_b, which yosys merges into its
  // block RAM
  assign time_index = state_a.start[9:3];

  // Stage A to B: cut by a stop, age and action
  logic [11:0]  end_a;
  // Only the top bits of the chosen age are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  age_a, age_full_a, age_stop_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         truncated_a, empty_a;
  action_t      action_a;

  // A block that starts after the stop holds no frame. That happens when the
  // reader joined behind eng_rst and rounded the start up to a multiple of 8,
  // so the span is at most 7 frames negative, and bit 11 tells it apart from
  // a block that waited, which is never 2048 frames behind.
  //
  // A running block waits one frame past its end. A clock loss stops the
  // frames without notice, so a block that ends exactly at the stop is still
  // waiting when the loss is seen and leaves as the gap block.
  always_comb begin
    empty_a     = stopped_view_a && (span_to_stop_a == 12'd0 || span_to_stop_a[11]);
    truncated_a = stopped_view_a && !empty_a && span_to_stop_a <= {3'd0, length_full_a};
    end_a       = truncated_a ? stop_count : end_full_a;
    // Both ages are formed beside the stop compare, which then only chooses,
    // so the compare and a subtraction are not in series
    age_full_a  = frame_count - end_full_a;
    age_stop_a  = frame_count - stop_count;
    age_a       = truncated_a ? age_stop_a : age_full_a;

    if (live_a || previous_a) begin
      if (empty_a)                              action_a = previous_a ? REINIT : WAIT;
      else if (age_a[11])                       action_a = WAIT;
      else if (!truncated_a && age_full_a == 12'd0) action_a = WAIT;
      else                                      action_a = READY;
    end else begin
      // Also at a stop, so that a channel the first scan pass had not yet
      // started gets its gap block of the stopped stream
      action_a = REINIT;
    end
  end

  logic [4:0]   chan_b;
  action_t      action_b;
  block_state_t state_b;
  logic [11:0]  end_b;
  logic [8:0]   length_b;
  logic         gap_b, late_b, drop_b;
  logic [47:0]  time_b;
  logic [1:0]   control_b;
  logic [31:0]  rate_b, loop_b;
  logic [31:0]  dispatched_b, late_count_b;
  logic [31:0]  start_long_b;
  logic [2:0]   dirty_b;
  logic         raced_b;
  logic         lost_b, owed_b;
  logic [4:0]   lost_blocks_b;
  logic         busy_b, ctx_valid_b, wave_active_b;
  logic         flush_b, wave_use_b;
  logic         copy_late_b;

  always_ff @(posedge eng_clk) begin
    logic [12:0] past_first;

    if (eng_rst) begin
      action_b <= WAIT;
    end else begin
      action_b <= action_a;
    end
    chan_b       <= chan_a;
    state_b      <= state_a;
    end_b        <= end_a;
    length_b     <= truncated_a ? 9'(stop_count - state_a.start) : length_full_a;
    gap_b        <= truncated_a;
    late_b       <= !age_a[11] && age_a[10:8] != 3'd0;
    drop_b       <= !age_a[11] && age_a[10:9] != 2'd0;
    time_b       <= time_value;
    control_b    <= control_a;
    rate_b       <= rate_a;
    loop_b       <= loop_a;
    start_long_b <= frame_count_long - {20'd0, frame_count - state_a.start};
    dirty_b      <= dirty_a;
    copy_late_b  <= copy_late_a;
    raced_b      <= raced_a || (rb_write_settings && rb_chan == chan_a);
    lost_b       <= lost_a && span_to_stop_a != 12'd0 && !span_to_stop_a[11];
    // Blocks from the channel's start to the stop, for DROPPED_TOTAL
    past_first    = {1'b0, span_to_stop_a} - {4'd0, length_full_a} + 13'd255;
    lost_blocks_b <= span_to_stop_a > {3'd0, length_full_a} ? 5'd1 + 5'(past_first >> 8) : 5'd1;
    owed_b       <= stopped_view_a && !empty_a;
    // A flag can change between here and stage B only by an acknowledgment,
    // which finds the channel busy, or by ctx_cancel, which holds dispatch
    busy_b        <= pick(busy, hot_a);
    ctx_valid_b   <= pick(ctx_valid, hot_a);
    wave_active_b <= pick(wave_active, hot_a);

    // Waveform change of a channel whose last block ran: the next block still
    // goes to the old waveform and carries flush, the one after it switches
    flush_b    <= pick(live, hot_a) && control_a[1] != pick(wave_active, hot_a) && !pick(flush_sent, hot_a);
    wave_use_b <= pick(live, hot_a) && !pick(flush_sent, hot_a) ? pick(wave_active, hot_a) : control_a[1];
  end

  // Per-channel counts, read from stage R and registered again into stage B,
  // so the table EBR do not drive the count increments. The channel's last
  // write-back was 29 clocks before the read, so the tables already hold it.
  // The set bit is sampled in stage A as before. A channel can pass the scan
  // twice in a row only after eng_rst, while its set bit is still clear.
  logic [31:0] last_rate_b, last_loop_b;
  logic [31:0] dispatched_a, late_count_a;

  always_ff @(posedge eng_clk) begin
    dispatched_a <= dispatched_table[chan_r];
    late_count_a <= late_table[chan_r];
    dispatched_b <= pick(counters_set, hot_a) ? dispatched_a : 32'd0;
    late_count_b <= pick(counters_set, hot_a) ? late_count_a : 32'd0;
    {last_rate_b, last_loop_b} <= last_settings_table[chan_a];
  end

  // Slot choice
  // A slot whose last channel is no longer busy has nothing running, so a
  // block sent there starts at once. Such slots are taken first, so a block
  // waits in a shadow bank behind a running one only when every slot is busy.
  // The choice for each waveform is made two clocks ahead.
  logic       wave_b, enable_b;
  logic [READ_PORTS-1:0][SLOTS-1:0] slot_idle;
  logic [READ_PORTS-1:0][SLOTS-1:0] slot_open, reserved;
  logic [READ_PORTS-1:0][SLOTS-1:0][NUM_CHANNELS-1:0] recent_chan;
  logic [READ_PORTS-1:0][SLOTS-1:0] idle_q;
  logic [5:0] weight [READ_PORTS];
  logic [1:0][2:0] choice_engine;
  logic [1:0][1:0] choice_slot;
  logic [1:0]      choice_found;
  logic [2:0] engine_b;
  logic [1:0] slot_b;
  logic       slot_found_b;

  assign enable_b = control_b[0];
  assign wave_b   = wave_use_b;

  always_ff @(posedge eng_clk) begin
    for (int e = 0; e < READ_PORTS; e++)
      for (int s = 0; s < SLOTS; s++)
        idle_q[e][s] <= (recent_chan[e][s] & busy) == '0;
  end

  // Weights and slot snapshot in one clock, the choice in the next
  logic [5:0] weight_q [READ_PORTS];
  logic [READ_PORTS-1:0][SLOTS-1:0] free_q, idle_free_q;

  // A slot stays reserved from the clock after the dispatch decision until its
  // descriptor has reached the engine and slot_free has fallen
  assign slot_open = slot_free & ~reserved;

  always_comb begin
    slot_idle = slot_open & idle_q;
    // Idle slots first, then free slots, as one number
    for (int e = 0; e < READ_PORTS; e++)
      weight[e] = {3'(slot_idle[e][0]) + 3'(slot_idle[e][1]) + 3'(slot_idle[e][2]) + 3'(slot_idle[e][3]),
                   3'(slot_open[e][0]) + 3'(slot_open[e][1]) + 3'(slot_open[e][2]) + 3'(slot_open[e][3])};
  end

  always_ff @(posedge eng_clk) begin
    weight_q    <= weight;
    free_q      <= slot_open;
    idle_free_q <= slot_idle;
  end

  // The heaviest engine of each waveform wins, the lowest number on a tie.
  // Every pair is compared at once and each engine's own slot is picked
  // beside the compares, so the choice is a compare and an OR deep instead
  // of a chain through the engines.
  logic [READ_PORTS-1:0][1:0] engine_slot;

  always_comb begin
    for (int e = 0; e < READ_PORTS; e++) begin
      engine_slot[e] = '0;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (free_q[e][s]) engine_slot[e] = 2'(s);
      for (int s = SLOTS - 1; s >= 0; s--)
        if (idle_free_q[e][s]) engine_slot[e] = 2'(s);
    end
  end

  always_ff @(posedge eng_clk) begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0] best;
      logic       found;
      logic [1:0] slot;
      best  = '0;
      found = 1'b0;
      slot  = '0;
      for (int e = 0; e < READ_PORTS; e++) begin
        logic wins;
        wins = (w == 0) == (e < SOQPSK_ENGINES);
        for (int k = 0; k < READ_PORTS; k++)
          if (k != e && (w == 0) == (k < SOQPSK_ENGINES))
            wins = wins && (k < e ? weight_q[e] > weight_q[k] : weight_q[e] >= weight_q[k]);
        if (wins) begin
          best = best | 3'(e);
          slot = slot | engine_slot[e];
        end
        if ((w == 0) == (e < SOQPSK_ENGINES) && weight_q[e] != 6'd0) found = 1'b1;
      end
      if (!found) begin
        best = '0;
        slot = engine_slot[0];
      end
      choice_engine[w] <= best;
      choice_slot[w]   <= slot;
      choice_found[w]  <= found;
    end
  end

  assign engine_b     = choice_engine[wave_b];
  assign slot_b       = choice_slot[wave_b];
  // No live slot_free check is needed. A free slot stops being free only when
  // it takes a descriptor, and only reserved slots take one. The choice
  // excludes reserved slots, and the hold-off after a dispatch outlasts the
  // reservation's way through the choice.
  assign slot_found_b = choice_found[wave_b];

  // Stage B: decision
  logic [1:0] holdoff;
  logic       cancel_q;
  logic       hold_expired, seed_zero;
  logic       need_load_b;
  logic       do_advance, do_dispatch, do_reinit, do_skip, do_drop;

  // A gap block's store keeps the context, so the first block after a start
  // loads it too
  assign need_load_b = ctx_valid_b && wave_b == wave_active_b;

  always_comb begin
    do_reinit   = action_b == REINIT;
    do_drop     = action_b == READY && drop_b;
    do_skip     = action_b == READY && !drop_b && !enable_b;
    // No dispatch in a ctx_cancel clock or the next, so no block is decided
    // with a flag from before the cancel
    // After the hold has given up on a reset stop, the write side restarts at
    // address 0 while a block of the stopped stream could still be copying,
    // so those blocks wait and are lost at the restart
    do_dispatch = action_b == READY && !drop_b && enable_b && !busy_b &&
                  !ctx_cancel && !cancel_q && holdoff == 2'd0 && slot_found_b &&
                  !(hold_expired && seed_zero);
    do_advance  = do_drop || do_skip || do_dispatch;
  end

  // Flag updates for the channel in stage B, one clock later for the same
  // reason as the tables. Nothing else can touch the channel's flags in that
  // clock: an acknowledgment needs it busy, and ctx_cancel holds dispatch for
  // two clocks.
  logic       flag_dispatch, flag_break, flag_clear_dirty;
  logic [4:0] flag_chan;
  logic       flag_busy, flag_wave, flag_wave_change;
  logic [2:0] flag_engine;
  logic [1:0] flag_slot;
  logic       flag_late, flag_drop, flag_lost_reinit, flag_flush;
  logic [4:0] flag_lost_blocks;
  logic [2:0] flag_dirty;
  logic       flag_need_load, flag_late_block;
  logic [11:0] flag_end;
  block_desc_t flag_desc;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      flag_dispatch    <= 1'b0;
      flag_break       <= 1'b0;
      flag_clear_dirty <= 1'b0;
      flag_late        <= 1'b0;
      flag_drop        <= 1'b0;
      flag_lost_reinit <= 1'b0;
    end else begin
      flag_dispatch    <= do_dispatch;
      flag_late        <= do_drop || (do_dispatch && late_b);
      flag_drop        <= do_drop;
      flag_lost_reinit <= do_reinit && lost_b;
      // A gap block lost at a restart from frame 0 breaks the context too
      flag_break       <= do_skip || do_drop || (do_reinit && lost_b);
      flag_clear_dirty <= (do_skip || do_dispatch) && !raced_b &&
                          !(rb_write_settings && rb_chan == chan_b);
    end
    flag_chan        <= chan_b;
    flag_engine      <= engine_b;
    flag_slot        <= slot_b;
    flag_busy        <= busy_b;
    flag_wave        <= wave_b;
    flag_wave_change <= wave_b != wave_active_b;
    flag_dirty       <= dirty_b;
    flag_flush       <= flush_b;
    flag_need_load   <= need_load_b;
    flag_late_block  <= late_b;
    flag_end         <= end_b;
    flag_lost_blocks <= lost_blocks_b;
    // The flush block finishes the old waveform's work, so it keeps the rate
    // and loop of the block before it even when both were rewritten
    flag_desc        <= '{flush: flush_b, chan: chan_b, start: state_b.start[8:0], length: length_b,
                          time_stamp: time_b, ctx_valid: need_load_b, gap: gap_b,
                          late: late_b, first: state_b.first,
                          rate: flush_b ? last_rate_b : rate_b, loop: flush_b ? last_loop_b : loop_b};
  end

  always_ff @(posedge eng_clk) begin
    if (flag_dispatch) last_settings_table[flag_chan] <= {flag_desc.rate, flag_desc.loop};
  end

  // Last channel sent to each slot, one-hot and zero before the first. The
  // idle test is then an AND-OR with busy instead of a 32-way multiplexer
  // for every slot.
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      recent_chan <= '0;
    end else if (flag_dispatch) begin
      recent_chan[flag_engine][flag_slot] <= flag_hot;
    end
  end

  // Table write-back one clock later, so the tables' write enables are not
  // at the end of the dispatch decision. The channel comes round again 32
  // clocks later.
  logic         state_write, count_write, copy_late_clear;
  logic [4:0]   write_chan;
  block_state_t write_state;
  logic [31:0]  write_dispatched, write_late;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      state_write <= 1'b0;
      count_write <= 1'b0;
      cancel_q    <= 1'b0;
      copy_late_clear <= 1'b0;
    end else begin
      state_write <= do_reinit || do_advance;
      count_write <= do_advance || copy_late_b;
      copy_late_clear <= copy_late_b;
      cancel_q    <= ctx_cancel;
    end
    write_chan       <= chan_b;
    write_state      <= do_reinit ? '{epoch: stream_epoch, start: restart_frame, first: 1'b1}
                                  : '{epoch: state_b.epoch, start: end_b, first: 1'b0};
    write_dispatched <= dispatched_b + 32'(do_dispatch);
    // A late copy of the channel's previous block is counted here too
    write_late       <= late_count_b + 32'(copy_late_b) + 32'(do_drop || (do_dispatch && late_b));
  end

  always_ff @(posedge eng_clk) begin
    if (state_write) block_state[write_chan] <= write_state;
    if (count_write) begin
      dispatched_table[write_chan] <= write_dispatched;
      late_table[write_chan]       <= write_late;
    end
  end

  // Decision hold-off
  always_ff @(posedge eng_clk) begin
    if (eng_rst)          holdoff <= '0;
    else if (do_dispatch) holdoff <= 2'(HOLDOFF);
    else if (holdoff != 2'd0) holdoff <= holdoff - 2'd1;
  end

  // Dispatched blocks, one entry per engine slot (entry = engine * 4 + slot)
  localparam int ENTRIES = READ_PORTS * SLOTS;

  typedef struct packed {
    logic [4:0] chan;
    logic [8:0] start;
    logic [8:0] length;
    logic [2:0] region;
  } copy_entry_t;

  // An entry is read only after its copy, and its slot stays reserved until
  // the descriptor has gone, so a write never meets a read of its entry.
  // no_rw_check keeps yosys from adding collision registers.
  (* ram_style = "block", no_rw_check *) block_desc_t entry_desc [32];
  copy_entry_t entry_copy [32];
  logic [11:0] entry_end [32];

  logic [ENTRIES-1:0] entry_wait, entry_ready, entry_load, entry_late, entry_odd, region_toggle;
  logic [4:0]         flag_entry;

  assign flag_entry = {flag_engine, flag_slot};

  // Each slot's two cache regions are used in turn. Any start would do, but
  // the toggles take eng_rst because flag_dispatch is unknown before the first
  // edge of a four-state run, which would leave a toggle unknown for good.
  always_ff @(posedge eng_clk) begin
    if (eng_rst)            region_toggle <= '0;
    else if (flag_dispatch) region_toggle[flag_entry] <= !region_toggle[flag_entry];
  end

  always_ff @(posedge eng_clk) begin
    if (flag_dispatch) begin
      entry_desc[flag_entry] <= flag_desc;
      entry_copy[flag_entry] <= '{chan: flag_chan, start: flag_desc.start, length: flag_desc.length,
                                  region: {flag_slot, region_toggle[flag_entry]}};
      entry_end[flag_entry]  <= flag_end;
    end
  end

  // Bit k set for k > last. A shift of ones, because yosys builds each
  // compare with a constant as its own carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [ENTRIES-1:0] above_mask(input logic [4:0] last);
    logic [31:0] ones;
    ones = 32'hFFFF_FFFE << last;
    return ones[ENTRIES-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [5:0] pick_after(input logic [ENTRIES-1:0] mask, input logic [4:0] last);
    logic [5:0]         upper, lowest;
    logic [ENTRIES-1:0] above;
    upper  = '0;
    lowest = '0;
    above  = above_mask(last);
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (mask[k]) lowest = {1'b1, 5'(k)};
      if (mask[k] && above[k]) upper = {1'b1, 5'(k)};
    end
    return upper[5] ? upper : lowest;
  endfunction

  function automatic logic [5:0] lowest_set(input logic [ENTRIES-1:0] mask);
    logic [5:0] lowest;
    lowest = '0;
    for (int k = ENTRIES - 1; k >= 0; k--)
      if (mask[k]) lowest = {1'b1, 5'(k)};
    return lowest;
  endfunction

  // Copy arbiter
  // Port p copies the channels with chan[0] = p. The ports take turns to
  // grant, round robin over the waiting entries, and never fill one engine's
  // cache at the same time, because a cache has a single write port.
  logic                       grant_turn;
  logic [COPY_PORTS-1:0]      grant_valid, port_taken;
  logic [COPY_PORTS-1:0][4:0] grant_entry;
  logic [COPY_PORTS-1:0][2:0] port_target;
  logic [COPY_PORTS-1:0][ENTRIES-1:0] eligible_q, above_q, open_now;
  logic [COPY_PORTS-1:0][5:0] grant_pick;
  logic [COPY_PORTS-1:0]      pick_valid, pick_blocked;
  logic [COPY_PORTS-1:0][4:0] pick_entry;

  // Waiting entries of each port that the other port is not filling,
  // registered. An entry granted in the last clock may still show, but its
  // port is then taken for at least two clocks. A mask a clock old can let an
  // entry of the engine that the other port has just taken through, and the
  // check at the grant stops it.
  always_comb begin
    for (int p = 0; p < COPY_PORTS; p++)
      port_taken[p] = grant_valid[p] || copy_valid[p] || copy_busy[p];
    for (int p = 0; p < COPY_PORTS; p++)
      for (int k = 0; k < ENTRIES; k++) begin
        open_now[p][k] = entry_wait[k] && entry_odd[k] == p[0];
        for (int q = 0; q < COPY_PORTS; q++)
          if (q != p && port_taken[q] && port_target[q] == 3'(k / SLOTS)) open_now[p][k] = 1'b0;
      end
  end

  always_ff @(posedge eng_clk) eligible_q <= open_now;

  // Round robin from the entry after the last grant
  always_comb begin
    for (int p = 0; p < COPY_PORTS; p++)
      grant_pick[p] = (eligible_q[p] & above_q[p]) != '0 ? lowest_set(eligible_q[p] & above_q[p])
                                                         : lowest_set(eligible_q[p]);
  end

  // The pick is registered and checked again against the other port when it
  // is granted, since that port may have started a copy in between
  always_comb begin
    for (int p = 0; p < COPY_PORTS; p++) begin
      pick_blocked[p] = 1'b0;
      for (int q = 0; q < COPY_PORTS; q++)
        if (q != p && port_taken[q] && port_target[q] == pick_entry[p][4:2]) pick_blocked[p] = 1'b1;
    end
  end

  logic [COPY_PORTS-1:0] grant_now;

  always_comb begin
    for (int p = 0; p < COPY_PORTS; p++)
      grant_now[p] = grant_turn == p[0] && !port_taken[p] && pick_valid[p] && !pick_blocked[p];
  end

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      grant_valid <= '0;
      pick_valid  <= '0;
    end else begin
      grant_valid <= grant_now;
      for (int p = 0; p < COPY_PORTS; p++) pick_valid[p] <= grant_pick[p][5];
    end
  end

  // Turn, round-robin position and grant fields need no reset, because any
  // value is a valid state. Configuration clears them for four-state runs.
  initial begin
    grant_turn = 1'b0;
    above_q    = '0;
  end

  always_ff @(posedge eng_clk) begin
    grant_turn <= !grant_turn;
    for (int p = 0; p < COPY_PORTS; p++) begin
      pick_entry[p] <= grant_pick[p][4:0];
      if (grant_now[p]) begin
        grant_entry[p] <= pick_entry[p];
        port_target[p] <= pick_entry[p][4:2];
        above_q[p] <= above_mask(pick_entry[p]);
      end
    end
  end

  // Copy commands
  always_ff @(posedge eng_clk) begin
    for (int p = 0; p < COPY_PORTS; p++) begin
      copy_entry_t entry;
      entry = entry_copy[grant_entry[p]];
      if (eng_rst) copy_valid[p] <= 1'b0;
      else         copy_valid[p] <= grant_valid[p];
      copy_chan[p]   <= entry.chan;
      copy_start[p]  <= entry.start;
      copy_length[p] <= entry.length;
      copy_region[p] <= entry.region;
      copy_engine[p] <= grant_entry[p][4:2];
      copy_tag[p]    <= grant_entry[p];
    end
  end

  // Finished copies
  // A copy is late when it ends a block period or more after its block was
  // ready, by the rule used at dispatch. It is marked and counted once.
  logic [COPY_PORTS-1:0]      done_q, done_late_q;
  logic [COPY_PORTS-1:0][4:0] done_entry_q, done_chan_q;

  always_ff @(posedge eng_clk) begin
    for (int p = 0; p < COPY_PORTS; p++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] age;
      /* verilator lint_on UNUSEDSIGNAL */
      age = frame_count - entry_end[copy_done_tag[p]];
      if (eng_rst) done_q[p] <= 1'b0;
      else         done_q[p] <= copy_done[p];
      done_late_q[p]  <= !age[11] && age[10:8] != 3'd0;
      done_entry_q[p] <= copy_done_tag[p];
      done_chan_q[p]  <= entry_copy[copy_done_tag[p]].chan;
    end
  end

  logic [1:0] copy_late_new;

  always_comb begin
    copy_late_new = '0;
    for (int p = 0; p < COPY_PORTS; p++)
      copy_late_new += 2'(done_q[p] && done_late_q[p] && !entry_late[done_entry_q[p]]);
  end

  // Descriptor issue, once the copy is complete
  // A descriptor that loads its context goes out only while the port takes
  // commands. The port closes a clock before ctx_cancel, so a descriptor can
  // never reach an engine in the clock of the cancel still waiting for a load
  // that the cancel has dropped.
  logic       issue_found, do_issue, issue_load;
  logic [4:0] issue_entry, issue_last;
  logic [1:0] issue_holdoff;
  logic [2:0] issue_engine;
  logic [1:0] issue_slot;
  logic [HOLDOFF-1:0]      release_valid;
  logic [HOLDOFF-1:0][4:0] release_entry;

  assign issue_engine = issue_entry[4:2];
  assign issue_slot   = issue_entry[1:0];
  assign issue_load   = entry_load[issue_entry];
  // The pick is two clocks old. It may still show the entry sent last, which
  // the three-clock hold-off covers, and a slot can stop being free only by a
  // descriptor.
  assign do_issue     = issue_found && !ctx_cancel && !cancel_q &&
                        issue_holdoff == 2'd0 && (!issue_load || ld_cmd_ready);

  logic [5:0] issue_pick;

  assign issue_pick = pick_after(entry_ready & slot_free & (~entry_load | {ENTRIES{ld_cmd_ready}}), issue_last);

  initial issue_last = '0;

  // The pick is registered once more and the descriptor table, block RAM, is
  // read from that register, so issue_desc is the entry of issue_entry. An
  // entry is picked only after its copy, long after it was written.
  logic [5:0]  issue_pick_q;
  block_desc_t issue_desc;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      issue_pick_q[5] <= 1'b0;
      issue_found     <= 1'b0;
    end else begin
      issue_pick_q[5] <= issue_pick[5];
      issue_found     <= issue_pick_q[5];
    end
    issue_pick_q[4:0] <= issue_pick[4:0];
    issue_entry <= issue_pick_q[4:0];
    issue_desc  <= entry_desc[issue_pick_q[4:0]];
    if (do_issue) issue_last <= issue_entry;
  end

  always_ff @(posedge eng_clk) begin
    disp_valid <= '0;
    if (eng_rst) begin
      issue_holdoff <= '0;
      release_valid <= '0;
    end else begin
      if (issue_holdoff != 2'd0) issue_holdoff <= issue_holdoff - 2'd1;
      if (do_issue) begin
        disp_valid[issue_engine] <= 1'b1;
        issue_holdoff <= 2'(HOLDOFF);
      end
      release_valid <= {release_valid[HOLDOFF-2:0], do_issue};
    end
    release_entry <= {release_entry[HOLDOFF-2:0], issue_entry};

    if (do_issue) begin
      disp_slot           <= issue_slot;
      disp_desc           <= issue_desc;
      disp_desc.ctx_valid <= issue_load;
      disp_desc.late      <= entry_late[issue_entry];
    end
  end

  // Entry states and slot reservations
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      entry_wait        <= '0;
      entry_ready       <= '0;
      entry_load        <= '0;
      reserved          <= '0;
      copy_late_pending <= '0;
    end else begin

      if (flag_dispatch) begin
        reserved[flag_engine][flag_slot] <= 1'b1;
        entry_wait[flag_entry]    <= 1'b1;
        entry_load[flag_entry]    <= flag_need_load;
        entry_late[flag_entry]    <= flag_late_block;
        entry_odd[flag_entry]     <= flag_chan[0];
      end

      for (int p = 0; p < COPY_PORTS; p++)
        if (grant_valid[p]) entry_wait[grant_entry[p]] <= 1'b0;

      if (copy_late_clear) copy_late_pending <= copy_late_pending & ~flag_hot;
      for (int p = 0; p < COPY_PORTS; p++)
        if (done_q[p]) begin
          entry_ready[done_entry_q[p]] <= 1'b1;
          if (done_late_q[p] && !entry_late[done_entry_q[p]]) begin
            entry_late[done_entry_q[p]]     <= 1'b1;
            copy_late_pending[done_chan_q[p]] <= 1'b1;
          end
        end

      if (do_issue) entry_ready[issue_entry] <= 1'b0;
      if (release_valid[HOLDOFF-1])
        reserved[release_entry[HOLDOFF-1][4:2]][release_entry[HOLDOFF-1][1:0]] <= 1'b0;

      // Blocks not yet sent start from acquisition, like slots that wait for
      // a load when the cancel arrives
      if (ctx_cancel) entry_load <= '0;
    end
  end

  // Context loads, one command held at a time
  always_ff @(posedge eng_clk) begin
    if (eng_rst || ctx_cancel) begin
      ld_cmd_valid <= 1'b0;
    end else if (do_issue && issue_load) begin
      ld_cmd_valid  <= 1'b1;
      ld_cmd_chan   <= issue_desc.chan;
      ld_cmd_engine <= issue_engine;
      ld_cmd_slot   <= issue_slot;
      ld_cmd_words  <= issue_engine >= 3'(SOQPSK_ENGINES) ? 8'(MULTIH_CTX_WORDS) : 8'(SOQPSK_CTX_WORDS);
    end else if (ld_cmd_ready) begin
      ld_cmd_valid <= 1'b0;
    end
  end

  // Ownership flags
  always_ff @(posedge eng_clk) begin
    if (eng_rst_flags) begin
      busy            <= '0;
      ctx_valid       <= '0;
      store_seen      <= '0;
      break_on_ack    <= '0;
      wave_active     <= '0;
      live            <= '0;
      flush_sent      <= '0;
      state_set       <= '0;
      counters_set    <= '0;
      unexpected_acks <= '0;
    end else begin
      // A store has begun once the engine offers its first word, taken or not
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (store_offered[c] && busy[c]) store_seen[c] <= 1'b1;

      // Acknowledgment
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (st_ack_valid && st_ack_chan == 5'(c) && busy[c]) begin
          busy[c]         <= 1'b0;
          store_seen[c]   <= 1'b0;
          ctx_valid[c]    <= !break_on_ack[c];
          break_on_ack[c] <= 1'b0;
        end
      if (st_ack_valid && !busy[st_ack_chan]) unexpected_acks <= unexpected_acks + 32'd1;

      // Block handling of the channel in stage B
      // write_chan and flag_chan are both chan_b a clock later, so flag_hot
      // serves both
      for (int c = 0; c < NUM_CHANNELS; c++) if (flag_hot[c]) begin
        if (state_write) state_set[c] <= 1'b1;
        if (count_write) counters_set[c] <= 1'b1;
        if (flag_break) begin
          ctx_valid[c]  <= 1'b0;
          live[c]       <= 1'b0;
          flush_sent[c] <= 1'b0;
          if (flag_busy) break_on_ack[c] <= 1'b1;
        end
        if (flag_dispatch) begin
          busy[c]         <= 1'b1;
          store_seen[c]   <= 1'b0;
          break_on_ack[c] <= 1'b0;
          wave_active[c]  <= flag_wave;
          live[c]         <= 1'b1;
          flush_sent[c]   <= flag_flush;
          if (flag_wave_change) ctx_valid[c] <= 1'b0;
        end
      end

      // The context path was reset: a store already begun (offered in this
      // clock included) will not be acknowledged, a store not yet begun still
      // will be
      if (ctx_cancel) begin
        ctx_valid <= '0;
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (busy[c] && (store_seen[c] || store_offered[c])) begin
            busy[c]       <= 1'b0;
            store_seen[c] <= 1'b0;
          end
      end
    end
  end

  always_comb begin
    store_offered = '0;
    for (int e = 0; e < READ_PORTS; e++)
      if (st_valid[e]) store_offered[st_chan[e]] = 1'b1;
  end

  // Restart hold
  // The hold rises at the stop, before the scan has seen the blocks it
  // protects, and falls after a clean scan pass with no copy outstanding. A
  // block that no engine takes holds it for RESTART_HOLD_LIMIT clocks at most
  // and is then lost at a restart from frame 0.
  localparam int CLEAN_PASS = NUM_CHANNELS + 4;

  logic               running_q;
  logic [5:0]         clean_count;
  logic [13:0]        hold_clocks;
  logic [ENTRIES-1:0] copy_pending;

  always_ff @(posedge eng_clk) begin
    seed_zero <= frame_seed == 32'd0;
    if (stream_running && !running_q) previous_stop <= stop_count;

    if (eng_rst) begin
      running_q    <= 1'b0;
      restart_hold <= 1'b0;
      hold_expired <= 1'b0;
      copy_pending <= '0;
    end else begin
      running_q <= stream_running;

      if (flag_dispatch) copy_pending[flag_entry] <= 1'b1;
      for (int p = 0; p < COPY_PORTS; p++)
        if (done_q[p]) copy_pending[done_entry_q[p]] <= 1'b0;

      if (stream_running) begin
        restart_hold <= 1'b0;
        hold_expired <= 1'b0;
      end else if (running_q) begin
        restart_hold <= 1'b1;
        hold_expired <= 1'b0;
        clean_count  <= '0;
        hold_clocks  <= '0;
      end else if (restart_hold) begin
        if (hold_clocks != 14'(RESTART_HOLD_LIMIT)) hold_clocks <= hold_clocks + 14'd1;
        if (hold_clocks == 14'(RESTART_HOLD_LIMIT - 1)) hold_expired <= 1'b1;

        // A channel started at the stop owes its gap block on the next pass
        if ((owed_b && !do_skip && !do_drop) || do_reinit) clean_count <= '0;
        else if (clean_count != 6'(CLEAN_PASS))              clean_count <= clean_count + 6'd1;

        // A dispatch decided in the last clock has not yet set its copy_pending
        if (!flag_dispatch && (clean_count == 6'(CLEAN_PASS) || hold_clocks == 14'(RESTART_HOLD_LIMIT)) && copy_pending == '0)
          restart_hold <= 1'b0;
      end
    end
  end

  // Totals
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      late_total     <= '0;
      dispatch_total <= '0;
      dropped_total  <= '0;
    end else begin
      if (flag_dispatch) dispatch_total <= dispatch_total + 32'd1;
      late_total <= late_total + 32'(flag_late) + 32'(copy_late_new);
      // Blocks still waiting when the count restarts from zero are lost, and
      // so are those of an older stream when the next one stops
      if (flag_drop || flag_lost_reinit)
        dropped_total <= dropped_total + (flag_lost_reinit ? 32'(flag_lost_blocks) : 32'd1);
    end
  end

  // Settings change log
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      cfg_change_valid <= 1'b0;
    end else begin
      cfg_change_valid <= (do_skip || do_dispatch) && dirty_b != 3'd0;
    end
    cfg_change_frame   <= start_long_b;
    // Start number of the block's epoch: the reader counts starts in step
    // with its 2-bit epoch
    cfg_change_epoch   <= restarts - 32'(2'(stream_epoch - state_b.epoch));
    cfg_change_chan    <= chan_b;
    cfg_change_regs    <= dirty_b;
    cfg_change_control <= control_b;
    cfg_change_rate    <= rate_b;
    cfg_change_loop    <= loop_b;
  end

  // Register bus
  assign rb_channel_hit    = rb_addr[15:10] == REG_CH_ENG[15:10] && rb_addr[4:0] < 5'd6;
  assign rb_global_hit     = rb_addr[15:4] == REG_WIN_ENG[15:4];
  assign rb_chan           = rb_addr[9:5];
  assign rb_reg            = rb_addr[4:0];
  assign rb_write_settings = rb_req && rb_we && rb_channel_hit && rb_reg < 5'd3;

  always_ff @(posedge eng_clk) begin
    if (rb_write_settings && rb_reg == 5'd0) control_table[rb_chan] <= rb_wdata[1:0];
    if (rb_write_settings && rb_reg == 5'd1) rate_table[rb_chan]    <= rb_wdata;
    if (rb_write_settings && rb_reg == 5'd2) loop_table[rb_chan]    <= rb_wdata;
  end

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      settings_set <= '0;
      dirty        <= '0;
    end else begin
      // A write while the channel was in the pipeline, up to stage B, is
      // logged again at the channel's next block
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (flag_clear_dirty && flag_hot[c]) dirty[c] <= dirty[c] & ~flag_dirty;
      if (rb_write_settings) begin
        settings_set[rb_chan][rb_reg[1:0]] <= 1'b1;
        dirty[rb_chan][rb_reg[1:0]]        <= 1'b1;
      end
    end
  end

  // Reads take three clocks: address, table reads, selection
  logic        rb_read_pending, rb_select_pending;
  logic        rb_read_global, rb_select_global;
  logic [4:0]  rb_read_chan;
  logic [4:0]  rb_read_reg;
  logic [3:0]  rb_select_reg;
  logic [1:0]  rb_control_q;
  logic [31:0] rb_rate_q, rb_loop_q, rb_dispatched_q, rb_late_q;
  logic [3:0]  rb_status_q;
  logic [5:0]  rb_read_pick;

  // Only the register that a channel read names keeps its word, and the others
  // read as zero through the RAM output reset, so the read data is an OR and
  // the table EBR reach rb_rdata through as few LUTs as the OR needs
  always_comb begin
    rb_read_pick = '0;
    if (!rb_read_global) case (rb_read_reg)
      5'd0:    rb_read_pick[0] = 1'b1;
      5'd1:    rb_read_pick[1] = 1'b1;
      5'd2:    rb_read_pick[2] = 1'b1;
      5'd3:    rb_read_pick[3] = 1'b1;
      5'd4:    rb_read_pick[4] = 1'b1;
      default: rb_read_pick[5] = 1'b1;
    endcase
  end

  always_ff @(posedge eng_clk) begin
    rb_control_q    <= rb_read_pick[0] && settings_set[rb_read_chan][0] ? control_table[rb_read_chan] : 2'd0;
    rb_rate_q       <= rb_read_pick[1] && settings_set[rb_read_chan][1] ? rate_table[rb_read_chan] : 32'd0;
    rb_loop_q       <= rb_read_pick[2] && settings_set[rb_read_chan][2] ? loop_table[rb_read_chan] : 32'd0;
    rb_dispatched_q <= rb_read_pick[4] && counters_set[rb_read_chan] ? dispatched_table[rb_read_chan] : 32'd0;
    rb_late_q       <= rb_read_pick[5] && counters_set[rb_read_chan] ? late_table[rb_read_chan] : 32'd0;
    rb_status_q     <= rb_read_pick[3] ? {store_seen[rb_read_chan], wave_active[rb_read_chan],
                                          ctx_valid[rb_read_chan], busy[rb_read_chan]} : 4'd0;
    rb_select_global <= rb_read_global;
    rb_select_reg    <= rb_read_reg[3:0];
  end

  // Global registers, zero for a channel read
  logic [31:0] global_word;

  always_comb begin
    global_word = '0;
    if (rb_select_global)
      case (rb_select_reg)
        4'd0:    global_word = late_total;
        4'd1:    global_word = dispatch_total;
        4'd2:    global_word = dropped_total;
        4'd3:    global_word = unexpected_acks;
        4'd4:    global_word = frame_count_long;
        4'd5:    global_word = restarts;
        4'd6:    global_word = index_errors;
        4'd7:    global_word = last_restart_frame;
        4'd8:    global_word = reseed_frame;
        default: global_word = '0;
      endcase
  end

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      rb_read_pending   <= 1'b0;
      rb_select_pending <= 1'b0;
      rb_ack            <= 1'b0;
      rb_rdata          <= '0;
      rb_err            <= 1'b0;
    end else begin
      rb_read_pending   <= 1'b0;
      rb_select_pending <= rb_read_pending;
      rb_ack            <= 1'b0;
      rb_rdata          <= '0;
      rb_err            <= 1'b0;

      if (rb_req && (rb_channel_hit || rb_global_hit)) begin
        if (rb_we) begin
          rb_ack <= 1'b1;
          rb_err <= !(rb_channel_hit && rb_reg < 5'd3);
        end else begin
          rb_read_pending <= 1'b1;
          rb_read_global  <= rb_global_hit;
          rb_read_chan    <= rb_chan;
          rb_read_reg     <= rb_global_hit ? {1'b0, rb_addr[3:0]} : rb_reg;
        end
      end

      if (rb_select_pending) begin
        rb_ack <= 1'b1;
        rb_rdata <= global_word | {30'd0, rb_control_q} | rb_rate_q | rb_loop_q | {28'd0, rb_status_q} |
                    rb_dispatched_q | rb_late_q;
        if (rb_select_global && rb_select_reg > 4'd8) rb_err <= 1'b1;
      end
    end
  end

endmodule
