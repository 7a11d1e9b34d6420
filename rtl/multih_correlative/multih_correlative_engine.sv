// Correlative multi-h engine: block control around the sample ring and the trellis unit
//
// Four slots share the sample ring, which runs one sample per slot every
// eight clocks, and the trellis unit, which runs one step per symbol close.
// A block's context is read ahead from its bank (loader) and its trellis
// words go into the unit with one transfer at the start. At the block's end
// one transfer takes them out, and the context is copied into a store buffer
// and a record area, so the slot can start its next block while the shared
// finalizer sends the record and the store in the background. The ports and
// block rules are those of the SOQPSK engine.
module multih_correlative_engine
  import tlmrx_pkg::*;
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
  input  logic [35:0] rd_data
);

  localparam int CONTEXT_WORDS = 128;

  typedef enum logic [2:0] {S_IDLE, S_START, S_RUN, S_DRAIN, S_CAPTURE} status_t;

  // Ring clock, the same count as the ring's own
  logic [2:0] ring_clock;
  logic       odd;
  logic [1:0] turn_slot;

  always_ff @(posedge clk) begin
    if (rst) ring_clock <= '0;
    else     ring_clock <= ring_clock + 3'd1;
  end

  assign odd       = ring_clock[0];
  assign turn_slot = ring_clock[2:1];

  // The slot whose turn starts next after this one
  logic [1:0] read_slot;
  assign read_slot = turn_slot + 2'd1;

  // State of the turn's slot in the unit, formed in the clock before the turn
  logic turn_run, turn_busy, turn_ending, turn_deferred;

  // Pending descriptors and context banks
  logic        pend_valid [4];
  block_desc_t pend_desc [4];
  logic        pend_ctx_valid [4];
  logic        pend_bank [4];
  logic        next_bank [4];
  logic        load_done_port [4];

  always_comb for (int s = 0; s < 4; s++) slot_free[s] = !pend_valid[s] && !rst;

  // A bank is read only after its load has ended, and the next load of the
  // slot goes to the other bank, so no word is read and written in one clock
  (* no_rw_check *) logic [35:0] bank_memory [1024];
  logic [9:0]  bank_read_address;
  logic [35:0] bank_q;
  logic        load_bank;

  assign load_bank = pend_valid[ld_slot] ? pend_bank[ld_slot] : next_bank[ld_slot];

  always_ff @(posedge clk) begin
    if (ld_valid && !rst) bank_memory[{ld_slot, load_bank, ld_addr}] <= ld_data;
    bank_q <= bank_memory[bank_read_address];
  end

  always_ff @(posedge clk) begin
    if (disp_valid && !pend_valid[disp_slot] && !rst) pend_desc[disp_slot] <= disp_desc;
  end

  // Per-slot block
  status_t     status [4];
  logic        area [4];           // record and store area of the running block
  logic        area_busy [4][2];   // area holds a block that the finalizer has not finished
  logic [4:0]  block_chan [4];
  logic [8:0]  block_start [4];
  logic [8:0]  block_length [4];
  logic        block_gap [4], block_flush [4];
  logic [8:0]  consumed [4];
  logic        no_close [4];       // no close yet in this block, so the loaded accumulators still count
  logic        close_half [4];     // store half of the slot's last close

  // Block end and finalizer state that the start also reads
  logic        capture_area;
  logic        capture_busy;
  logic        final_area [4];
  logic        final_ready [4];
  logic       final_done;
  logic       final_start;
  logic [1:0] final_slot;
  logic       final_run_area;

  // Units
  logic        ring_sample_valid, ring_sample_last;
  logic [35:0] ring_sample_word;
  logic        ring_close, ring_close_parity, ring_close_class, ring_close_half, ring_close_locked;
  logic [1:0]  ring_close_slot;
  logic [13:0] ring_close_lock_count;
  logic        ring_loss;
  logic [1:0]  ring_loss_slot;
  logic        ring_chunk_read;
  logic [1:0]  ring_chunk_slot;
  logic        ring_chunk_half;
  logic [2:0]  ring_chunk_index;
  logic [95:0] ring_chunk_data;
  logic        ring_load, ring_load_done;
  logic [1:0]  ring_load_slot;
  logic [1:0]  ring_turn_slot;
  logic        ring_odd;
  logic        ring_turn_start;
  logic [31:0] ring_phase, ring_timing, ring_integral, ring_frequency;
  logic [19:0] ring_close_power;
  logic [1:0]  ring_close_noise;
  logic [13:0] ring_next_lock_count;
  logic [1:0]  ring_next_noise;
  logic [13:0] ring_settled_lock_count;
  logic [17:0] ring_envelope, ring_spread;
  logic [23:0] ring_offset_level;
  logic [1:0]  ring_noise;
  logic [15:0] ring_floor;
  logic        ring_quality_valid;
  logic [1:0]  ring_quality_slot;
  logic [17:0] ring_quality_envelope, ring_quality_spread;
  logic [18:0] ring_quality_root;
  logic [67:0] ring_previous;
  logic [19:0] ring_power;
  logic [23:0] ring_lock_level;
  logic        ring_locked, ring_parity, ring_class, ring_event, ring_half;

  logic [31:0] close_timing_step, close_integral_step, close_phase_step, close_frequency_step;
  logic        close_locked_next;
  logic [13:0] close_lock_count_next;

  // Loader outputs to the ring
  logic [31:0] start_phase, start_frequency, start_timing, start_integral;
  logic [67:0] start_previous;
  logic [19:0] start_power;
  logic [23:0] start_lock_level;
  logic [13:0] start_lock_count;
  logic        start_locked, start_parity, start_class, start_event;
  logic [17:0] start_envelope, start_spread;
  logic [23:0] start_offset_level;
  logic [1:0]  start_noise;
  logic [15:0] start_floor;
  logic [29:0] start_flag_word;
  logic [15:0] start_deferred;
  logic [15:0] start_slow_miss;

  logic [1:0]  start_slot;

  multih_correlative_ring u_ring (
    .clk                   (clk),
    .rst                   (rst),
    .turn_slot             (ring_turn_slot),
    .turn_odd              (ring_odd),
    .turn_start            (ring_turn_start),
    .sample_valid          (ring_sample_valid),
    .sample_word           (ring_sample_word),
    .sample_last           (ring_sample_last),
    .close                 (ring_close),
    .close_slot            (ring_close_slot),
    .close_parity          (ring_close_parity),
    .close_class           (ring_close_class),
    .close_half            (ring_close_half),
    .close_locked          (ring_close_locked),
    .close_lock_count      (ring_close_lock_count),
    .close_power           (ring_close_power),
    .close_noise           (ring_close_noise),
    .next_lock_count       (ring_next_lock_count),
    .next_noise            (ring_next_noise),
    .close_timing_step     (close_timing_step),
    .close_integral_step   (close_integral_step),
    .close_phase_step      (close_phase_step),
    .close_frequency_step  (close_frequency_step),
    .close_locked_next     (close_locked_next),
    .close_lock_count_next (close_lock_count_next),
    .loss                  (ring_loss),
    .loss_slot             (ring_loss_slot),
    .chunk_read            (ring_chunk_read),
    .chunk_slot            (ring_chunk_slot),
    .chunk_half            (ring_chunk_half),
    .chunk_index           (ring_chunk_index),
    .chunk_data            (ring_chunk_data),
    .load                  (ring_load),
    .load_slot             (ring_load_slot),
    .load_done             (ring_load_done),
    .load_phase            (start_phase),
    .load_frequency        (start_frequency),
    .load_timing           (start_timing),
    .load_integral         (start_integral),
    .load_previous         (start_previous),
    .load_power            (start_power),
    .load_lock_level       (start_lock_level),
    .load_lock_count       (start_lock_count),
    .load_locked           (start_locked),
    .load_parity           (start_parity),
    .load_class            (start_class),
    .load_close            (start_event),
    .load_rate             (pend_desc[start_slot].rate),
    .load_envelope         (start_envelope),
    .load_spread           (start_spread),
    .load_offset_level     (start_offset_level),
    .load_noise            (start_noise),
    .load_floor            (start_floor),
    .load_loop             (pend_desc[start_slot].loop),
    .state_phase           (ring_phase),
    .state_timing          (ring_timing),
    .state_integral        (ring_integral),
    .state_previous        (ring_previous),
    .state_power           (ring_power),
    .state_lock_level      (ring_lock_level),
    .state_locked          (ring_locked),
    .state_parity          (ring_parity),
    .state_class           (ring_class),
    .state_close           (ring_event),
    .state_half            (ring_half),
    .settled_frequency     (ring_frequency),
    .settled_lock_count    (ring_settled_lock_count),
    .settled_envelope      (ring_envelope),
    .settled_spread        (ring_spread),
    .settled_offset_level  (ring_offset_level),
    .settled_noise         (ring_noise),
    .settled_floor         (ring_floor),
    .quality_valid         (ring_quality_valid),
    .quality_slot          (ring_quality_slot),
    .quality_envelope      (ring_quality_envelope),
    .quality_spread        (ring_quality_spread),
    .quality_root          (ring_quality_root)
  );

  // Trellis unit
  logic        unit_request;
  logic [1:0]  unit_request_slot, unit_request_kind;
  logic        unit_request_parity, unit_request_class, unit_request_clear, unit_request_fast;
  logic [3:0]  unit_busy, unit_busy_kept;
  logic        unit_chunk_read;
  logic [1:0]  unit_chunk_slot;
  logic [2:0]  unit_chunk_index;
  logic [95:0] unit_chunk_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unit_result_write, unit_result_differential;
  logic [1:0]  unit_result_slot;
  logic [5:0]  unit_result_best;
  logic [15:0] unit_result_metric;
  logic [3:0]  unit_result_survivor;
  logic [24:0] unit_result_size;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        unit_ending_valid, unit_ending_held_valid, unit_ending_main;
  logic [1:0]  unit_ending_slot, unit_ending_held_symbol;
  logic        unit_ending_next;
  logic [1:0]  unit_ending_next_slot;
  logic [5:0]  unit_ending_best;
  logic [3:0]  unit_ending_survivor;
  logic [47:0] unit_ending_held;
  logic [4:0]  unit_ending_held_phase;
  logic [24:0] unit_ending_size;
  logic        amplitude_write;
  logic [23:0] amplitude_data;
  logic [1:0]  unit_state_slot;
  logic [5:0]  unit_best;
  logic [3:0]  unit_survivor;
  logic [23:0] unit_amplitude;
  logic [47:0] unit_held;
  logic [4:0]  unit_held_phase;
  logic [1:0]  unit_held_symbol;
  logic        unit_held_valid;
  logic        state_write;
  logic [5:0]  state_write_best;
  logic [3:0]  state_write_survivor;
  logic [47:0] state_write_held;
  logic [4:0]  state_write_held_phase;
  logic [1:0]  state_write_held_symbol;
  logic        state_write_held_valid;

  // Transfer ports
  logic         unit_request_store, unit_request_space;
  logic         transfer_read, transfer_pair_read;
  logic [2:0]   transfer_read_index, transfer_pair_read_index;
  logic [287:0] transfer_data;
  logic [35:0]  transfer_pair_data;
  logic         transfer_valid, transfer_pair_valid;
  logic [1:0]   transfer_slot, transfer_pair_slot;
  logic [2:0]   transfer_index, transfer_pair_index;
  logic [287:0] transfer_q;
  logic [35:0]  transfer_pair_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] word_unused;
  logic [17:0] previous_unused;
  logic [3:0]  transfer_slot_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  multih_correlative_trellis u_trellis (
    .clk                     (clk),
    .rst                     (rst),
    .request_write           (unit_request),
    .request_slot            (unit_request_slot),
    .request_kind            (unit_request_kind),
    .request_parity          (unit_request_parity),
    .request_class           (unit_request_class),
    .request_clear           (unit_request_clear),
    .request_fast            (unit_request_fast),
    .request_store           (unit_request_store),
    .request_space           (unit_request_space),
    .busy                    (unit_busy),
    .busy_kept               (unit_busy_kept),
    .chunk_read              (unit_chunk_read),
    .chunk_slot              (unit_chunk_slot),
    .chunk_index             (unit_chunk_index),
    .chunk_data              (unit_chunk_data),
    .result_write            (unit_result_write),
    .result_slot             (unit_result_slot),
    .result_differential     (unit_result_differential),
    .result_best             (unit_result_best),
    .result_metric           (unit_result_metric),
    .result_survivor         (unit_result_survivor),
    .result_size             (unit_result_size),
    .ending_valid            (unit_ending_valid),
    .ending_slot             (unit_ending_slot),
    .ending_next             (unit_ending_next),
    .ending_next_slot        (unit_ending_next_slot),
    .ending_best             (unit_ending_best),
    .ending_survivor         (unit_ending_survivor),
    .ending_held             (unit_ending_held),
    .ending_held_phase       (unit_ending_held_phase),
    .ending_held_symbol      (unit_ending_held_symbol),
    .ending_held_valid       (unit_ending_held_valid),
    .ending_main             (unit_ending_main),
    .ending_size             (unit_ending_size),
    .word_write              (1'b0),
    .word_space              (1'b0),
    .word_slot               (2'd0),
    .word_state              (6'd0),
    .word_data               (36'd0),
    .word_q                  (word_unused),
    .amplitude_write         (amplitude_write),
    .amplitude_slot          (start_slot),
    .amplitude_data          (amplitude_data),
    .state_slot              (unit_state_slot),
    .state_best              (unit_best),
    .state_survivor          (unit_survivor),
    .state_amplitude         (unit_amplitude),
    .state_held              (unit_held),
    .state_held_phase        (unit_held_phase),
    .state_held_symbol       (unit_held_symbol),
    .state_held_valid        (unit_held_valid),
    .previous_write          (1'b0),
    .previous_write_slot     (2'd0),
    .previous_write_pair     (3'd0),
    .previous_write_data     (36'd0),
    .previous_slot           (2'd0),
    .previous_pattern        (4'd0),
    .previous_q              (previous_unused),
    .state_write             (state_write),
    .state_write_slot        (start_slot),
    .state_write_best        (state_write_best),
    .state_write_survivor    (state_write_survivor),
    .state_write_held        (state_write_held),
    .state_write_held_phase  (state_write_held_phase),
    .state_write_held_symbol (state_write_held_symbol),
    .state_write_held_valid  (state_write_held_valid),
    .transfer_read           (transfer_read),
    .transfer_read_slot      (transfer_slot_unused[1:0]),
    .transfer_read_index     (transfer_read_index),
    .transfer_data           (transfer_data),
    .transfer_pair_read      (transfer_pair_read),
    .transfer_pair_read_slot (transfer_slot_unused[3:2]),
    .transfer_pair_read_index(transfer_pair_read_index),
    .transfer_pair_data      (transfer_pair_data),
    .transfer_valid          (transfer_valid),
    .transfer_slot           (transfer_slot),
    .transfer_index          (transfer_index),
    .transfer_q              (transfer_q),
    .transfer_pair_valid     (transfer_pair_valid),
    .transfer_pair_slot      (transfer_pair_slot),
    .transfer_pair_index     (transfer_pair_index),
    .transfer_pair_q         (transfer_pair_q)
  );

  // Close logic
  logic        step_request;
  logic [1:0]  step_slot, step_kind;
  logic        step_parity, step_class, step_clear;
  logic        release_valid;
  logic [1:0]  release_slot, release_code;
  logic [31:0] release_timing;
  logic [8:0]  release_index;
  logic        close_load;
  logic [31:0] close_load_loop;
  logic [3:0]  close_load_pending, close_load_walk, close_load_search_best;
  logic [23:0] close_load_residual, close_load_residual_least;
  logic [17:0] close_load_residual_sum;
  logic [1:0]  close_state_slot;
  logic [3:0]  close_pending, close_walk, close_search_best;
  logic [23:0] close_residual, close_residual_least;
  logic [17:0] close_residual_sum;
  logic        close_main_live, close_difference_live, close_lost;
  logic        close_restart_undecided;
  logic [29:0] close_flag_word;
  logic [15:0] close_deferred;
  logic [15:0] close_slow_miss;
  logic        close_flag;
  logic        step_fast;

  multih_correlative_close u_close (
    .clk                   (clk),
    .rst                   (rst),
    .close                 (ring_close),
    .close_slot            (ring_close_slot),
    .close_parity          (ring_close_parity),
    .close_class           (ring_close_class),
    .close_locked          (ring_close_locked),
    .close_lock_count      (ring_close_lock_count),
    .close_power           (ring_close_power),
    .close_noise           (ring_close_noise),
    .next_lock_count       (ring_next_lock_count),
    .next_noise            (ring_next_noise),
    .close_index           (consumed[ring_close_slot]),
    .close_ending          (turn_ending),
    .close_timing          (ring_timing),
    .unit_best             (unit_best),
    .unit_survivor         (unit_survivor),
    .unit_held             (unit_held),
    .unit_held_phase       (unit_held_phase),
    .unit_held_symbol      (unit_held_symbol),
    .unit_held_valid       (unit_held_valid),
    .ending_valid          (unit_ending_valid),
    .ending_slot           (unit_ending_slot),
    .ending_best           (unit_ending_best),
    .ending_survivor       (unit_ending_survivor),
    .ending_held           (unit_ending_held),
    .ending_held_phase     (unit_ending_held_phase),
    .ending_held_symbol    (unit_ending_held_symbol),
    .ending_held_valid     (unit_ending_held_valid),
    .ending_main           (unit_ending_main),
    .ending_size           (unit_ending_size),
    .result_valid          (unit_result_write),
    .result_slot           (unit_result_slot),
    .next_slot             (read_slot),
    .restart_undecided     (close_restart_undecided),
    .quality_valid         (ring_quality_valid),
    .quality_slot          (ring_quality_slot),
    .quality_envelope      (ring_quality_envelope),
    .quality_spread        (ring_quality_spread),
    .quality_root          (ring_quality_root),
    .timing_step           (close_timing_step),
    .integral_step         (close_integral_step),
    .phase_step            (close_phase_step),
    .frequency_step        (close_frequency_step),
    .locked_next           (close_locked_next),
    .lock_count_next       (close_lock_count_next),
    .request               (step_request),
    .request_slot          (step_slot),
    .request_kind          (step_kind),
    .request_parity        (step_parity),
    .request_class         (step_class),
    .request_clear         (step_clear),
    .request_fast          (step_fast),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .release_code          (release_code),
    .release_timing        (release_timing),
    .release_index         (release_index),
    .loss                  (ring_loss),
    .loss_slot             (ring_loss_slot),
    .load                  (close_load),
    .load_slot             (start_slot),
    .load_rate_high        (pend_desc[start_slot].rate[31:15]),
    .load_loop             (close_load_loop),
    .load_locked           (start_locked),
    .load_lock_count       (start_lock_count),
    .load_noise            (start_noise),
    .load_flag_word        (start_flag_word),
    .load_deferred         (start_deferred),
    .load_slow_miss        (start_slow_miss),
    .load_pending          (close_load_pending),
    .load_walk             (close_load_walk),
    .load_search_best      (close_load_search_best),
    .load_residual         (close_load_residual),
    .load_residual_sum     (close_load_residual_sum),
    .load_residual_least   (close_load_residual_least),
    .state_slot            (close_state_slot),
    .state_pending         (close_pending),
    .state_walk            (close_walk),
    .state_search_best     (close_search_best),
    .state_residual        (close_residual),
    .state_residual_sum    (close_residual_sum),
    .state_residual_least  (close_residual_least),
    .state_main_live       (close_main_live),
    .state_difference_live (close_difference_live),
    .state_lost            (close_lost),
    .state_flag_word       (close_flag_word),
    .state_deferred        (close_deferred),
    .state_slow_miss       (close_slow_miss),
    .state_flag            (close_flag)
  );

  // A close reads the unit's state of its own slot in clock 0 of its turn,
  // which is even, and the block end reads it in odd clocks
  logic [1:0] capture_slot;
  assign unit_state_slot = odd ? capture_slot : ring_close_slot;

  // Requests to the unit. A close's step goes to the unit in its own clock,
  // or, when the slot's last step ends in the next clock, waits in deferred
  // until the slot is free. A start's load and a block end's store wait there
  // too, each until a clock without a close's step.
  typedef struct packed {
    logic [1:0] kind;
    logic       parity;
    logic       phase_class;
    logic       clear;
    logic       fast;
    logic       store;
    logic       space;
  } step_info_t;

  logic       deferred [4];
  step_info_t deferred_step [4];
  logic       load_post, store_post;
  logic       capture_locked;

  logic       step_direct;
  logic [1:0] pick;
  logic       any;
  assign step_direct = step_request && !turn_busy;

  always_comb begin
    any  = 1'b0;
    pick = '0;
    for (int s = 3; s >= 0; s--) begin
      if (deferred[s] && !unit_busy[s]) begin
        any  = 1'b1;
        pick = 2'(s);
      end
    end
    unit_request        = (step_direct || any) && !rst;
    unit_request_slot   = step_direct ? step_slot : pick;
    unit_request_kind   = step_direct ? step_kind : deferred_step[pick].kind;
    unit_request_parity = step_direct ? step_parity : deferred_step[pick].parity;
    unit_request_class  = step_direct ? step_class : deferred_step[pick].phase_class;
    unit_request_clear  = step_direct ? step_clear : deferred_step[pick].clear;
    unit_request_fast   = step_direct ? step_fast : deferred_step[pick].fast;
    unit_request_store  = !step_direct && deferred_step[pick].store;
    unit_request_space  = !step_direct && deferred_step[pick].space;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) deferred[s] <= 1'b0;
    end else begin
      if (unit_request && !step_direct) deferred[unit_request_slot] <= 1'b0;
      if (step_request && !step_direct) begin
        deferred[step_slot]      <= 1'b1;
        deferred_step[step_slot] <= '{kind: step_kind, parity: step_parity, phase_class: step_class, clear: step_clear,
                                      fast: step_fast, store: 1'b0, space: 1'b0};
      end
      if (load_post) begin
        deferred[start_slot]      <= 1'b1;
        deferred_step[start_slot] <= '{kind: 2'd3, store: 1'b0, space: !start_locked, default: '0};
      end
      if (store_post) begin
        deferred[capture_slot]      <= 1'b1;
        deferred_step[capture_slot] <= '{kind: 2'd3, store: 1'b1, space: !capture_locked, default: '0};
      end
    end
  end

  // The hold and the step's way into the unit read the turn's slot from
  // registers, written in the odd clock before the turn. Only a deferred
  // request can enter the unit then, because a close posts its step in an
  // even clock. The values written in even clocks are never read.
  always_ff @(posedge clk) begin
    turn_busy     <= unit_busy_kept[read_slot] || any && pick == read_slot;
    turn_ending   <= unit_ending_next && unit_ending_next_slot == read_slot;
    turn_deferred <= !rst && (load_post && start_slot == read_slot || store_post && capture_slot == read_slot ||
                              deferred[read_slot] && !(any && pick == read_slot));
  end

`ifndef SYNTHESIS
  // The turn's registers against the state they stand for
  always_ff @(posedge clk) begin
    if (!rst && !odd) begin
      assert (turn_run == (status[turn_slot] == S_RUN)) else $error("slot %0d turn run register %b", turn_slot, turn_run);
      assert (turn_busy == unit_busy[turn_slot] && turn_deferred == deferred[turn_slot] &&
              turn_ending == (unit_ending_valid && unit_ending_slot == turn_slot))
        else $error("slot %0d turn registers %b%b%b, unit %b%b%b", turn_slot, turn_busy, turn_deferred, turn_ending,
                    unit_busy[turn_slot], deferred[turn_slot], unit_ending_valid && unit_ending_slot == turn_slot);
      if (ring_close) assert (ring_close_slot == turn_slot) else $error("close of slot %0d out of its turn", ring_close_slot);
    end
  end

  // A slot has at most one request waiting, and a close's step waits only
  // for a step of its slot that ends in the next clock
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (step_request) assert (!deferred[step_slot] && !(load_post && start_slot == step_slot) &&
                                (!unit_busy[step_slot] || unit_ending_valid && unit_ending_slot == step_slot) &&
                                !(store_post && capture_slot == step_slot))
        else $error("step of slot %0d posted over another request", step_slot);
      if (load_post) assert (!deferred[start_slot] && !unit_busy[start_slot] && !(store_post && capture_slot == start_slot))
        else $error("load transfer of slot %0d posted over another request", start_slot);
      if (load_post) assert (start_free) else $error("slot %0d started on a stale test", start_slot);
      if (store_post) assert (!deferred[capture_slot] && !unit_busy[capture_slot])
        else $error("store transfer of slot %0d posted over another request", capture_slot);
    end
  end
`endif

  // Sample reads: the slot whose turn starts two clocks later, data at its turn start
  logic       read_sent [2];

  always_comb begin
    rd_en   = !odd && !rst && status[read_slot] == S_RUN && consumed[read_slot] < block_length[read_slot];
    rd_chan = block_chan[read_slot];
    rd_addr = block_start[read_slot] + consumed[read_slot];
  end

  always_ff @(posedge clk) begin
    read_sent[0] <= rd_en;
    read_sent[1] <= read_sent[0];
  end

  // A close sample waits while the slot's last step has not ended by the
  // next clock, in which the close module takes that step's results from the
  // unit's last stage, or while it ends then with the slot's restart still
  // hanging on its vote, and its data is read again in the next turn
  logic turn_hold;
  assign turn_hold          = ring_event && (turn_busy && !turn_ending || turn_deferred ||
                                             turn_ending && close_restart_undecided);
  assign ring_sample_valid  = !odd && read_sent[1] && !turn_hold && turn_run;
  assign ring_sample_word   = rd_data;
  assign ring_sample_last   = consumed[turn_slot] + 9'd1 == block_length[turn_slot];

`ifndef SYNTHESIS
  // Held close samples, counted by the bench, and those held for an
  // undecided restart
  logic held_turn /* verilator public_flat_rd */;
  logic held_restart /* verilator public_flat_rd */;
  assign held_turn    = !odd && read_sent[1] && turn_hold && status[turn_slot] == S_RUN;
  assign held_restart = held_turn && turn_ending && close_restart_undecided;
`endif

  // Chunks for the unit, with the loaded accumulators added to the block's first close
  logic [95:0] base_memory [64];
  logic [5:0]  base_read_address;
  logic [95:0] base_q;
  logic        base_write;
  logic [5:0]  base_write_address;
  logic [95:0] base_data;
  logic        capture_chunk_want;
  logic        capture_chunk_read;
  logic [3:0]  capture_chunk_index;   // chunks read so far
  logic        capture_half;
  logic [1:0]  unit_chunk_taken_slot;

  always_ff @(posedge clk) begin
    if (base_write) base_memory[base_write_address] <= base_data;
    base_q <= base_memory[base_read_address];
  end

  // The block end reads its chunks in clocks in which the unit reads none,
  // such as those of its own store transfer
  assign capture_chunk_read = capture_chunk_want && !unit_chunk_read;

  assign ring_chunk_read   = unit_chunk_read || capture_chunk_read;
  assign ring_chunk_slot   = unit_chunk_read ? unit_chunk_slot : capture_slot;
  assign ring_chunk_index  = unit_chunk_read ? unit_chunk_index : capture_chunk_index[2:0];
  assign ring_chunk_half   = unit_chunk_read ? close_half[unit_chunk_slot] : capture_half;
  assign base_read_address = unit_chunk_read ? {unit_chunk_slot, area[unit_chunk_slot], unit_chunk_index}
                                             : {capture_slot, capture_area, capture_chunk_index[2:0]};

  logic use_base [4];
  logic use_copy [4];

  // One adder serves the unit's chunks and the block end's, which reads only
  // while no step is in flight
  logic        chunk_by_capture;
  logic        cap_no_close;
  logic        chunk_copy, chunk_base;
  logic [95:0] chunk_value;
  logic        chunk_arrived;      // the block end's chunk is in chunk_value
  logic [2:0]  chunk_arrived_index;
  logic [2:0]  chunk_arrival [2];  // its index, one and two clocks after the read

  always_ff @(posedge clk) begin
    unit_chunk_taken_slot <= unit_chunk_slot;
    chunk_by_capture      <= capture_chunk_read && !rst;
    chunk_arrival[0]      <= capture_chunk_index[2:0];
    chunk_arrival[1]      <= chunk_arrival[0];
  end

  assign chunk_copy = chunk_by_capture || use_copy[unit_chunk_taken_slot];
  assign chunk_base = chunk_by_capture ? cap_no_close : use_base[unit_chunk_taken_slot];

  // The read data is registered before the add, because the EBR's output
  // and the OR of the ring's banks leave no time for it in their own clock. The
  // unit therefore reads chunk k a clock ahead of its step's read k.
  logic [95:0] store_part, base_part;
  logic        capture_held;

  always_ff @(posedge clk) begin
    store_part   <= chunk_copy ? ring_chunk_data : '0;
    base_part    <= chunk_base ? base_q : '0;
    capture_held <= chunk_by_capture;
  end

  always_comb begin
    for (int v = 0; v < 4; v++) chunk_value[24 * v +: 24] = store_part[24 * v +: 24] + base_part[24 * v +: 24];
  end

  assign chunk_arrived       = capture_held;
  assign chunk_arrived_index = chunk_arrival[1];

  assign unit_chunk_data = chunk_value;

  // The block end's accumulators wait here for the store buffer
  logic [95:0] chunk_buffer [8];
  logic [3:0]  chunks_arrived;

  always_ff @(posedge clk) begin
    if (chunk_arrived) chunk_buffer[chunk_arrived_index] <= chunk_value;
  end

  // Record bits: the ring's releases come in even clocks, the block end's in odd ones
  logic        emit;
  logic [1:0]  emit_slot;
  logic [1:0]  emit_code;
  logic [4:0]  emit_age;
  logic [31:0] emit_timing;
  logic [8:0]  emit_index;
  logic        flush_emit;
  logic        flush_ready;
  logic [1:0]  flush_code;
  logic [4:0]  flush_age;
  logic [31:0] flush_timing;

  assign emit        = release_valid || flush_emit;
  assign emit_slot   = release_valid ? release_slot : capture_slot;
  assign emit_code   = release_valid ? release_code : flush_code;
  assign emit_age    = release_valid ? 5'd11 : flush_age;
  assign emit_timing = release_valid ? release_timing : flush_timing;
  assign emit_index  = release_valid ? release_index : block_length[capture_slot];

  logic [31:0] record_memory [128];
  // A release and the tail read and shift the word of one slot at a time,
  // so the record words sit in LUT RAM with one read port
  (* ram_style = "distributed" *) logic [31:0] record_word [4];
  logic [1:0]  record_slot;
  logic [31:0] record_held;
  logic [8:0]  record_count [4];
  logic        have_first [4];
  logic [4:0]  first_age [4];
  logic [31:0] first_timing [4];
  logic [8:0]  first_index [4];
  logic        tail_write;
  logic        record_write;
  logic [6:0]  record_address;
  logic [31:0] record_data;

  assign record_slot = emit ? emit_slot : capture_slot;
  assign record_held = record_word[record_slot];

  always_comb begin
    record_write   = 1'b0;
    record_address = {emit_slot, area[emit_slot], record_count[emit_slot][8:5]};
    record_data    = {record_held[29:0], emit_code};
    if (emit) begin
      record_write = record_count[emit_slot][4:0] == 5'd30;
    end else if (tail_write) begin
      record_write   = record_count[capture_slot][4:0] != 5'd0;
      record_address = {capture_slot, area[capture_slot], record_count[capture_slot][8:5]};
      record_data    = record_held;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) record_memory[record_address] <= record_data;
  end

  // Store buffer: slot, area, word
  logic [35:0] store_memory [1024];
  logic        store_write;
  logic [9:0]  store_write_address;
  logic [35:0] store_write_data;
  logic [9:0]  store_read_address;
  logic [35:0] store_q;

  always_ff @(posedge clk) begin
    if (store_write) store_memory[store_write_address] <= store_write_data;
    store_q <= store_memory[store_read_address];
  end

  // Loader: one context at a time, read ahead from the bank (or the
  // acquisition state) while its slot may still run, two clocks from read to
  // use. The start then loads the ring and moves the trellis words and
  // last-close correlations in one load transfer.
  typedef enum logic [2:0] {L_IDLE, L_READ, L_TREE, L_WAIT, L_RING, L_MOVE, L_END} loader_t;
  loader_t     loader;
  logic [7:0]  read_number;
  logic [6:0]  taken_number;
  logic        taken_valid;
  logic [6:0]  word_number;
  logic        word_valid;
  logic        word_trellis;      // a trellis word, decided a clock ahead
  logic [5:0]  word_trellis_state;
  logic [35:0] word_value;
  logic        start_context;
  logic [71:0] base_gather;
  logic [23:0] start_amplitude;
  logic [47:0] start_held;
  logic [4:0]  start_held_phase;
  logic [1:0]  start_held_symbol;
  logic        start_held_valid;
  logic [3:0]  tree_wait;
  logic        capture_front;     // the block end has not yet freed capture_slot

  // A slot's context is read ahead once its load is in. Idle slots go
  // first, then slots at their block end, then the running slot nearest its
  // end, and a context read ahead for a slot that is not yet free gives way
  // to one of a higher rank. The choice runs over two registers behind the
  // slots' state, which is safe because only the loader itself takes a
  // slot's descriptor away and a reset clears both.
  typedef struct packed {
    logic       valid;
    logic [1:0] rank;
    logic [8:0] consumed;
    logic [1:0] slot;
  } fetch_t;

  function automatic fetch_t fetch_better(input fetch_t left, input fetch_t right);
    return right.valid && (!left.valid || {right.rank, right.consumed} > {left.rank, left.consumed}) ? right : left;
  endfunction

  fetch_t     fetch_slot [4];
  fetch_t     fetch_pair [2];
  /* verilator lint_off UNUSEDSIGNAL */
  fetch_t     fetch_best;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] fetch_rank [4];
  logic       fetch_any, fetch_other;
  logic [1:0] fetch_pick;
  logic [1:0] fetch_best_rank;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      fetch_rank[s]          <= status[s] == S_IDLE ? 2'd3 : status[s] == S_RUN ? 2'd1 : 2'd2;
      fetch_slot[s].valid    <= pend_valid[s] && (load_done_port[s] || !pend_ctx_valid[s]) &&
                                !(loader != L_IDLE && start_slot == 2'(s)) && !rst;
      fetch_slot[s].rank     <= status[s] == S_IDLE ? 2'd3 : status[s] == S_RUN ? 2'd1 : 2'd2;
      fetch_slot[s].consumed <= consumed[s];
      fetch_slot[s].slot     <= 2'(s);
    end
    for (int k = 0; k < 2; k++) begin
      fetch_pair[k]       <= fetch_better(fetch_slot[2 * k], fetch_slot[2 * k + 1]);
      fetch_pair[k].valid <= fetch_better(fetch_slot[2 * k], fetch_slot[2 * k + 1]).valid && !rst;
    end
  end

  assign fetch_best      = fetch_better(fetch_pair[0], fetch_pair[1]);
  // An idle loader takes any valid pair, so its test stays off the compare.
  // A waiting one gives way only to another slot.
  assign fetch_any       = fetch_pair[0].valid || fetch_pair[1].valid;
  assign fetch_other     = fetch_best.valid && start_slot != fetch_best.slot;
  assign fetch_pick      = fetch_best.slot;
  assign fetch_best_rank = fetch_best.rank;

  // The start's test is registered. Once the slot is idle, each of its terms
  // can only turn towards a start, except by the start itself, so a test a
  // clock old is safe (a simulation assertion checks it).
  logic start_free, start_ready;
  assign start_free = status[start_slot] == S_IDLE && !area_busy[start_slot][!area[start_slot]] &&
                      !(capture_front && capture_slot == start_slot) &&
                      !(final_ready[start_slot] && final_area[start_slot] == !area[start_slot]) &&
                      !deferred[start_slot] && !unit_busy[start_slot];

  always_ff @(posedge clk) start_ready <= start_free && !load_post && !rst;

  function automatic logic trellis_word(input logic [6:0] number, input logic locked);
    return number >= 7'd44 && (locked ? number <= 7'd107 : number <= 7'd59);
  endfunction

  logic read_go;
  assign read_go           = loader == L_READ && !read_number[7];
  assign bank_read_address = {start_slot, pend_bank[start_slot], read_number[6:0]};

  function automatic logic [35:0] acquisition_word(input logic [6:0] number);
    case (number)
      7'd38:   return 36'd4096;
      7'd39:   return 36'd1024;
      7'd40:   return 36'd65536;
      default: return 36'd0;
    endcase
  endfunction

  // Best state of the loaded metrics. A running best that a word replaces only
  // when strictly ahead gives the model's tree, because the metrics of one
  // step lie within 2^15 of each other, as in the trellis unit's groups.
  typedef struct packed {
    logic        valid;
    logic [15:0] metric;
    logic [5:0]  state;
    logic [3:0]  survivor;
  } candidate_t;

  function automatic logic ahead(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d != 16'd0 && !d[15];
  endfunction

  candidate_t candidate;
  candidate_t leader;

  always_ff @(posedge clk) begin
    if (rst || loader == L_IDLE) begin
      candidate.valid <= 1'b0;
      leader.valid    <= 1'b0;
    end else begin
      candidate.valid    <= word_trellis;
      candidate.metric   <= word_value[35:20];
      candidate.state    <= word_trellis_state;
      candidate.survivor <= start_locked ? {word_value[19:18], word_value[1:0]} : {word_value[17:16], word_value[1:0]};
      if (candidate.valid && (!leader.valid || ahead(candidate.metric, leader.metric))) leader <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loader      <= L_IDLE;
      taken_valid  <= 1'b0;
      word_valid   <= 1'b0;
      word_trellis <= 1'b0;
      start_slot  <= '0;
    end else begin
      taken_valid  <= read_go;
      taken_number <= read_number[6:0];
      word_valid   <= taken_valid;
      word_number  <= taken_number;
      word_trellis       <= taken_valid && trellis_word(taken_number, start_locked);
      word_trellis_state <= 6'(taken_number - 7'd44);
      word_value   <= start_context ? bank_q : acquisition_word(taken_number);
      case (loader)
        L_IDLE: if (fetch_any) begin
          start_slot    <= fetch_pick;
          start_context <= pend_ctx_valid[fetch_pick];
          read_number   <= '0;
          loader        <= L_READ;
        end
        L_READ: begin
          if (read_go) read_number <= read_number + 8'd1;
          if (read_number[7] && !taken_valid && !word_valid) begin
            loader    <= L_TREE;
            tree_wait <= '0;
          end
        end
        L_TREE: begin
          // ten clocks, of which the running best needs three after the last word
          tree_wait <= tree_wait + 4'd1;
          if (tree_wait == 4'd9) loader <= L_WAIT;
        end
        L_WAIT: begin
          if (start_ready)                                             loader <= L_RING;
          else if (fetch_other && fetch_best_rank > fetch_rank[start_slot]) loader <= L_IDLE;
        end
        L_RING: if (ring_load_done) loader <= L_END;
        L_END: loader <= L_MOVE;
        L_MOVE: if (!deferred[start_slot] && !unit_busy[start_slot]) loader <= L_IDLE;
        default: loader <= L_IDLE;
      endcase
      if (loader == L_IDLE) begin
        state_write_best     <= '0;
        state_write_survivor <= '0;
      end else if (leader.valid) begin
        state_write_best     <= leader.state;
        state_write_survivor <= leader.survivor;
      end
    end
  end

  // Word decode
  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_number)
        7'd0:  start_phase     <= word_value[31:0];
        7'd1:  start_frequency <= word_value[31:0];
        7'd2:  start_timing    <= word_value[31:0];
        7'd3:  start_integral  <= word_value[31:0];
        7'd36: start_previous[67:34] <= word_value[33:0];
        7'd37: start_previous[33:0]  <= word_value[33:0];
        7'd38: start_amplitude  <= word_value[23:0];
        7'd39: begin
          start_power <= word_value[19:0];
          start_floor <= word_value[35:20];
        end
        7'd40: start_lock_level <= word_value[23:0];
        7'd41: begin
          start_event               <= word_value[0];
          start_parity              <= word_value[1];
          start_locked              <= word_value[2];
          close_load_pending        <= word_value[6:3];
          start_class               <= word_value[7];
          close_load_walk           <= word_value[11:8];
          close_load_search_best    <= word_value[15:12];
          start_lock_count          <= word_value[30:17];
        end
        7'd42: begin
          close_load_residual          <= word_value[23:0];
          close_load_residual_sum[17:6] <= word_value[35:24];
        end
        7'd43: begin
          close_load_residual_least    <= word_value[23:0];
          close_load_residual_sum[5:0] <= word_value[29:24];
        end
        7'd108: begin
          start_held[23:0]  <= word_value[23:0];
          start_held_phase  <= word_value[28:24];
          start_held_symbol <= word_value[30:29];
          start_held_valid  <= word_value[31];
        end
        7'd109: start_held[47:24] <= word_value[23:0];
        7'd110: start_offset_level[23:12] <= word_value[29:18];
        7'd111: start_offset_level[11:0]  <= word_value[29:18];
        7'd112: start_deferred            <= word_value[33:18];
        7'd113: start_slow_miss           <= word_value[33:18];
        7'd126: begin
          start_flag_word <= word_value[29:0];
          start_noise     <= word_value[31:30];
        end
        7'd127: begin
          start_envelope <= word_value[17:0];
          start_spread   <= word_value[35:18];
        end
        default: ;
      endcase
      // A case, not a product of the word number, so no multiplier is built
      if (word_number >= 7'd4 && word_number <= 7'd35) begin
        case (word_number[1:0])
          2'd0:    base_gather[23:0]  <= word_value[23:0];
          2'd1:    base_gather[47:24] <= word_value[23:0];
          2'd2:    base_gather[71:48] <= word_value[23:0];
          default: ;
        endcase
      end
    end
  end

  // Base chunk written as its last word arrives
  always_comb begin
    base_write         = word_valid && word_number >= 7'd4 && word_number <= 7'd35 && word_number[1:0] == 2'd3;
    base_write_address = {start_slot, !area[start_slot], 3'(word_number[6:2] - 5'd1)};
    base_data          = {word_value[23:0], base_gather[71:0]};
  end

  // Load side of the transfer: the trellis words in eight lanes, lane b at
  // local address t holding main state 8 b + t (differential state
  // 4 (b / 2) + 2 t + b mod 2 at t = 0 and 1), as the unit's sub-banks do, and
  // the last-close correlations by pair. The context keeps Q above I, the
  // unit I above Q.
  logic [2:0] load_lane, load_address;
  logic [2:0] load_read_index;
  logic [3:0] pattern_number;

  assign pattern_number = 4'(word_number - 7'd110);

  always_comb begin
    if (start_locked) begin
      load_lane    = word_trellis_state[5:3];
      load_address = word_trellis_state[2:0];
    end else begin
      load_lane    = {word_trellis_state[3:2], word_trellis_state[0]};
      load_address = {2'b00, word_trellis_state[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_read) load_read_index <= transfer_read_index;
  end

  for (genvar b = 0; b < 8; b++) begin : g_load_lane
    logic [35:0] memory [8];
    always_ff @(posedge clk) begin
      if (word_trellis && load_lane == 3'(b)) memory[load_address] <= word_value;
    end
    assign transfer_data[36 * b +: 36] = memory[load_read_index];
  end

  logic [17:0] load_pair_even [8], load_pair_odd [8];
  logic        pattern_write;

  assign pattern_write = word_valid && word_number >= 7'd110 && word_number <= 7'd125;

  always_ff @(posedge clk) begin
    if (pattern_write && !pattern_number[0]) load_pair_even[pattern_number[3:1]] <= {word_value[8:0], word_value[17:9]};
    if (pattern_write && pattern_number[0])  load_pair_odd[pattern_number[3:1]]  <= {word_value[8:0], word_value[17:9]};
    if (transfer_pair_read) transfer_pair_data <= {load_pair_odd[transfer_pair_read_index],
                                                   load_pair_even[transfer_pair_read_index]};
  end

  // Start: the load transfer is posted as the slot becomes free, and the ring
  // takes its words as the slot passes stage 4. The block's samples begin
  // then, and its first close waits for the transfer's end. The amplitude is
  // written with the post, because the unit's leading one of it must settle
  // before the transfer's grant.
  assign load_post = loader == L_WAIT && start_ready && !rst;

  assign amplitude_write = load_post;
  assign amplitude_data  = start_amplitude;

  // The ring takes a load in the odd clock of the start's slot, so the test
  // is registered in the even clock before it, which keeps the loader's
  // decode off the close module's load paths
  logic load_now;

  always_ff @(posedge clk) begin
    load_now <= !rst && !odd && start_slot == read_slot && (loader == L_RING || loader == L_WAIT && start_ready);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (load_now == (loader == L_RING && odd && start_slot == read_slot))
      else $error("slot %0d load registered %b, loader %0d", start_slot, load_now, loader);
  end
`endif

  // The ring's odd term is redundant, but it lets synthesis see that a load
  // never meets the close module's other writes of its slot state, which
  // keeps those arrays in LUT RAM
  assign state_write             = load_now && ring_odd && !rst;

  // The turn's run status, also formed in the odd clock before the turn. A
  // start puts its slot in S_RUN at the end of an even clock (L_END follows
  // the ring's load in an odd one), and a drain comes a clock after its
  // sample, so the status never changes under the register.
  always_ff @(posedge clk) turn_run <= !rst && status[read_slot] == S_RUN;
  assign state_write_held        = start_held;
  assign state_write_held_phase  = start_held_phase;
  assign state_write_held_symbol = start_held_symbol;
  assign state_write_held_valid  = start_held_valid;

  // The ring reads its load only in the odd clock of the start's slot
  assign ring_load       = load_now;
  assign ring_load_slot  = start_slot;
  assign close_load      = load_now && ring_odd && !rst;

  // The close module takes the start's loop word a clock after the
  // descriptor RAM's read, because that RAM lies far from it. The
  // descriptor stays in place from the loader's pick to the start.
  always_ff @(posedge clk) close_load_loop <= pend_desc[start_slot].loop;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && close_load) assert (close_load_loop == pend_desc[start_slot].loop)
      else $error("slot %0d loop word changed under its start", start_slot);
  end
`endif

  // Block end: ring words, last step, then a store transfer of the trellis
  // words and last-close correlations, with the accumulators read in clocks
  // in which the unit reads no chunk, flush and record tail. The slot is then
  // free, and the context follows from the store side into the store buffer.
  typedef enum logic [3:0] {
    C_IDLE, C_TURN, C_FREQUENCY, C_STEP, C_MOVE, C_PATH, C_FLUSH, C_PAD, C_TAIL, C_STORE, C_DONE
  } capture_t;

  capture_t    capture;
  logic        step_go;
  logic        capture_gap;       // gap or flush: the context keeps only its loop state
  logic [31:0] cap_phase, cap_frequency, cap_timing, cap_integral;
  logic [67:0] cap_previous;
  logic [19:0] cap_power;
  logic [23:0] cap_lock_level;
  logic [13:0] cap_lock_count;
  logic [17:0] cap_envelope, cap_spread;
  logic [23:0] cap_offset_level;
  logic [1:0]  cap_noise;
  logic [15:0] cap_floor;
  logic [29:0] cap_flag_word;
  logic [15:0] cap_deferred;
  logic [15:0] cap_slow_miss;
  logic        cap_flag;
  logic        cap_locked, cap_parity, cap_class, cap_event;
  logic [5:0]  cap_best;
  logic [23:0] cap_amplitude;
  logic [47:0] cap_held;
  logic [4:0]  cap_held_phase;
  logic [1:0]  cap_held_symbol;
  logic        cap_held_valid;
  logic [3:0]  cap_pending, cap_walk, cap_search_best;
  logic [23:0] cap_residual, cap_residual_least;
  logic [17:0] cap_residual_sum;
  logic        cap_live;
  logic        cap_lost;
  logic [19:0] cap_path;
  logic [3:0]  flush_left;
  logic [6:0]  store_count;

  // Finalizer entries, one per slot
  // The descriptor's fields by slot and area, written at the start, and the
  // record's by slot, written at the tail, both in LUT RAM
  typedef struct packed {
    logic [4:0]  chan;
    logic        gap, late, first;
    logic [47:0] time_stamp;
    logic [31:0] rate;
  } block_fields_t;

  typedef struct packed {
    logic [8:0]  count;
    logic        locked;
    logic        have_first;
    logic [8:0]  first_index;
    logic [4:0]  first_age;
    logic [31:0] first_timing;
  } record_fields_t;

  block_fields_t  block_fields [8];
  record_fields_t record_fields [4];
  block_fields_t  final_block;
  record_fields_t final_record;

  logic cap_event_half;

  assign capture_busy  = capture != C_IDLE;
  assign capture_front = capture_busy && capture != C_STORE && capture != C_DONE;
  assign capture_half = cap_event_half;
  logic drain_ready [4];
  logic drain_any;
  logic [1:0] drain_pick;

  always_comb begin
    drain_any  = 1'b0;
    drain_pick = '0;
    for (int s = 3; s >= 0; s--) begin
      drain_ready[s] = status[s] == S_DRAIN && !final_ready[s];
      if (drain_ready[s]) begin
        drain_any  = 1'b1;
        drain_pick = 2'(s);
      end
    end
  end

  assign close_state_slot   = capture_slot;
  assign capture_locked     = cap_locked;
  assign capture_chunk_want = (capture == C_STEP || capture == C_MOVE) && !capture_chunk_index[3];
  assign store_post         = step_go && !rst;
  assign flush_emit         = capture == C_FLUSH && odd && flush_ready && flush_left != 4'd0;
  // A flush releases only in C_FLUSH, so the tail and the pad wait on the
  // close's releases alone, which keeps the flush count off their tests
  assign tail_write         = capture == C_TAIL && !release_valid;

  // The record word's last bits move to its top two at a time, in clocks
  // without a release, in place of a barrel shift at the tail
  logic [4:0] pad_count;
  logic       pad_shift;

  assign pad_shift = (capture == C_PAD || capture == C_MOVE && !capture_gap) && !release_valid &&
                     record_count[capture_slot][4:0] + pad_count != 5'd0;

  // Flush codes from the best state, newest in its own index. A flush code
  // and its age are formed in the even clock before their odd emit clock,
  // so the count's decode stays off the path into the record word.
  always_ff @(posedge clk) begin
    logic [3:0] k;
    k = flush_left - 4'd1;
    if (!odd) begin
      if (cap_locked) flush_code <= k == 4'd0 ? cap_best[5:4] : cap_path[2 * (int'(k) - 1) +: 2];
      else            flush_code <= k == 4'd0 ? cap_best[1:0] : k == 4'd1 ? cap_best[3:2] : cap_path[2 * (int'(k) - 2) +: 2];
      flush_age <= 5'(k) + {4'd0, cap_event};
    end
    flush_ready <= capture == C_FLUSH && !odd;
  end

  assign flush_timing = cap_timing;

  // Scalar words of the store
  function automatic logic [35:0] scalar_word(input logic [6:0] number);
    case (number)
      7'd0:   return {4'd0, cap_phase};
      7'd1:   return {4'd0, cap_frequency};
      7'd2:   return {4'd0, cap_timing};
      7'd3:   return {4'd0, cap_integral};
      7'd36:  return capture_gap ? 36'd0 : {2'd0, cap_previous[67:34]};
      7'd37:  return capture_gap ? 36'd0 : {2'd0, cap_previous[33:0]};
      7'd38:  return {12'd0, cap_amplitude};
      7'd39:  return {cap_floor, cap_power};
      7'd40:  return {12'd0, cap_lock_level};
      7'd41:  return {5'd0, cap_lock_count, 1'b0, cap_search_best, cap_walk, capture_gap ? 1'b0 : cap_class,
                      capture_gap ? 4'd0 : cap_pending, cap_locked, cap_parity, cap_event};
      7'd42:  return {cap_residual_sum[17:6], cap_residual};
      7'd43:  return {6'd0, cap_residual_sum[5:0], cap_residual_least};
      // The unit's held values of a hand-over in the block's last close are
      // still those of the differential step, which the class drops
      7'd108: return capture_gap ? 36'd0 : {4'd0, cap_held_valid && !cap_lost && (!cap_locked || cap_live),
                                             cap_held_symbol, cap_held_phase, cap_held[23:0]};
      7'd109: return capture_gap ? 36'd0 : {12'd0, cap_held[47:24]};
      7'd126: return {4'd0, cap_noise, cap_flag_word};
      7'd127: return {cap_spread, cap_envelope};
      default: return 36'd0;
    endcase
  endfunction

  // The store buffer word is formed a clock behind the count, from the
  // store side's lane word registered in between, which keeps the lane
  // memories' read off the word choice
  logic [6:0]  store_index;
  logic        store_copy;

  always_ff @(posedge clk) begin
    store_index <= store_count;
    store_copy  <= capture == C_STORE && !rst;
  end

  function automatic logic [6:0] scalar_of(input logic [3:0] index);
    case (index)
      4'd0:  return 7'd0;
      4'd1:  return 7'd1;
      4'd2:  return 7'd2;
      4'd3:  return 7'd3;
      4'd4:  return 7'd36;
      4'd5:  return 7'd37;
      4'd6:  return 7'd38;
      4'd7:  return 7'd39;
      4'd8:  return 7'd40;
      4'd9:  return 7'd41;
      4'd10: return 7'd42;
      4'd11: return 7'd43;
      4'd12: return 7'd108;
      4'd13: return 7'd109;
      4'd14: return 7'd126;
      default: return 7'd127;
    endcase
  endfunction

  // The scalar word is chosen a clock ahead, from the count. The captured
  // fields it reads hold still from C_PATH on.
  logic [6:0]  scalar_number;
  logic [35:0] scalar_value;

  assign scalar_number = scalar_of(store_index[3:0]);

  always_ff @(posedge clk) scalar_value <= scalar_word(scalar_of(store_count[3:0]));

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (store_copy && store_index[6:4] == 3'b111) assert (scalar_value == scalar_word(scalar_number))
      else $error("scalar store word %0d formed ahead differs", scalar_number);
  end
`endif

  // Store side of the transfer: the unit's eight words a clock into eight
  // lanes as on the load side, its correlation pairs, then one word a clock
  // into the store buffer. The path of a flush is read from the lanes first.
  logic [2:0]  store_lane, store_local;
  logic [35:0] store_lane_q [8];
  logic [35:0] store_pair_q;
  logic [5:0]  store_state;

  // The lanes' read address takes the count only while storing, from a
  // register of its own, which keeps the state decode off the path's read
  logic storing;

  always_ff @(posedge clk) begin
    storing <= !rst && (capture == C_TAIL && tail_write || capture == C_STORE && store_count != 7'd127);
  end

  assign store_state = storing ? store_count[5:0] : cap_best;

  always_comb begin
    if (cap_locked) begin
      store_lane    = store_state[5:3];
      store_local   = store_state[2:0];
    end else begin
      store_lane    = {store_state[3:2], store_state[0]};
      store_local   = {2'b00, store_state[1]};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_store_lane
    logic [35:0] memory [8];
    always_ff @(posedge clk) begin
      if (transfer_valid) memory[transfer_index] <= transfer_q[36 * b +: 36];
    end
    assign store_lane_q[b] = memory[store_local];
  end

  logic [35:0] store_pair [8];

  always_ff @(posedge clk) begin
    if (transfer_pair_valid) store_pair[transfer_pair_index] <= transfer_pair_q;
  end

  assign store_pair_q = store_pair[store_index[3:1]];

  logic [35:0] store_lane_word;
  always_ff @(posedge clk) store_lane_word <= store_lane_q[store_lane];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (storing == (capture == C_STORE)) else $error("storing flag %b in block end state %0d", storing, capture);
  end

  // Only the block end's own store transfer gives words
  always_ff @(posedge clk) begin
    if (!rst && (transfer_valid || transfer_pair_valid))
      assert (capture == C_MOVE && (!transfer_valid || transfer_slot == capture_slot) &&
              (!transfer_pair_valid || transfer_pair_slot == capture_slot))
      else $error("store transfer words of slot %0d outside the block end of slot %0d", transfer_slot, capture_slot);
  end
`endif

  // Store buffer words in count order: trellis words 44 to 107, accumulators
  // 4 to 35, last-close correlations 110 to 125, then the scalar words
  logic [6:0]  store_number;
  logic [35:0] store_value;
  logic [95:0] store_chunk;

  assign store_chunk   = chunk_buffer[store_index[4:2]];

  always_comb begin
    logic words_live;
    logic [17:0] pattern;
    words_live = cap_live && !cap_lost && !capture_gap;
    pattern    = store_index[0] ? store_pair_q[35:18] : store_pair_q[17:0];
    if (!store_index[6]) begin
      store_number = 7'd44 + 7'(store_index[5:0]);
      store_value  = words_live && (cap_locked || store_index[5:4] == 2'd0) ? store_lane_word : 36'd0;
    end else if (!store_index[5]) begin
      store_number = 7'd4 + 7'(store_index[4:0]);
      store_value  = capture_gap ? 36'd0 : {12'd0, store_chunk[24 * store_index[1:0] +: 24]};
    end else if (!store_index[4]) begin
      // Words 110 and 111 also carry the offset level and word 113 the slow
      // miss, which a gap keeps, and word 112 the deferred differential
      // error, which a gap clears
      store_number = 7'd110 + 7'(store_index[3:0]);
      store_value  = {store_index[3:0] == 4'd0 ? {6'd0, cap_offset_level[23:12]} :
                      store_index[3:0] == 4'd1 ? {6'd0, cap_offset_level[11:0]} :
                      store_index[3:0] == 4'd2 && !capture_gap ? {2'd0, cap_deferred} :
                      store_index[3:0] == 4'd3 ? {2'd0, cap_slow_miss} : 18'd0,
                      capture_gap ? 18'd0 : {pattern[8:0], pattern[17:9]}};
    end else begin
      store_number = scalar_number;
      store_value  = scalar_value;
    end
  end

  always_ff @(posedge clk) begin
    store_write         <= store_copy && !rst;
    store_write_address <= {capture_slot, capture_area, store_number};
    store_write_data    <= store_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture             <= C_IDLE;
      capture_slot        <= '0;
      capture_chunk_index <= '0;
    end else begin
      if (capture_chunk_read) capture_chunk_index <= capture_chunk_index + 4'd1;
      if (chunk_arrived)      chunks_arrived      <= chunks_arrived + 4'd1;
      case (capture)
        C_IDLE: if (drain_any) begin
          capture_slot        <= drain_pick;
          capture_area        <= area[drain_pick];
          capture_gap         <= block_gap[drain_pick] || block_flush[drain_pick];
          cap_no_close        <= no_close[drain_pick];
          capture_chunk_index <= '0;
          chunks_arrived      <= '0;
          capture             <= C_TURN;
        end

        // The first turn after the last sample's write-back
        C_TURN: if (ring_turn_start && ring_turn_slot == capture_slot) begin
          cap_phase      <= ring_phase;
          cap_timing     <= ring_timing;
          cap_integral   <= ring_integral;
          cap_previous   <= ring_previous;
          cap_power      <= ring_power;
          cap_lock_level <= ring_lock_level;
          cap_locked     <= ring_locked;
          cap_parity     <= ring_parity;
          cap_class      <= ring_class;
          cap_event      <= ring_event;
          cap_event_half <= ring_half;
          capture        <= C_FREQUENCY;
        end

        // The frequency word, lock count, envelope and offset level settle
        // in stage 4 of that turn
        C_FREQUENCY: if (ring_clock == {capture_slot + 2'd3, 1'b0}) begin
          cap_frequency    <= ring_frequency;
          cap_lock_count   <= ring_settled_lock_count;
          cap_envelope     <= ring_envelope;
          cap_spread       <= ring_spread;
          cap_offset_level <= ring_offset_level;
          cap_noise        <= ring_noise;
          cap_floor        <= ring_floor;
          capture       <= C_STEP;
        end

        C_STEP: if (step_go) begin
          cap_best           <= unit_best;
          cap_amplitude      <= unit_amplitude;
          cap_held           <= unit_held;
          cap_held_phase     <= unit_held_phase;
          cap_held_symbol    <= unit_held_symbol;
          cap_held_valid     <= unit_held_valid;
          cap_pending        <= close_pending;
          cap_walk           <= close_walk;
          cap_search_best    <= close_search_best;
          cap_residual       <= close_residual;
          cap_residual_sum   <= close_residual_sum;
          cap_residual_least <= close_residual_least;
          cap_deferred       <= close_deferred;
          cap_live           <= cap_locked ? close_main_live : close_difference_live;
          cap_lost           <= close_lost;
          pad_count          <= '0;
          capture            <= C_MOVE;
        end

        // The store transfer has ended and every chunk has come. The last
        // close's vote was written with its step's result.
        C_MOVE: if (!deferred[capture_slot] && !unit_busy[capture_slot] && chunks_arrived == 4'd8) begin
          cap_flag_word <= close_flag_word;
          cap_slow_miss <= close_slow_miss;
          cap_flag      <= close_flag;
          if (!cap_live || cap_lost) cap_best <= '0;
          flush_left    <= capture_gap ? cap_pending : 4'd0;
          capture       <= capture_gap ? C_PATH : C_PAD;
        end

        C_PATH: begin
          cap_path <= cap_live && !cap_lost ? store_lane_q[store_lane][19:0] : 20'd0;
          capture  <= C_FLUSH;
        end

        C_FLUSH: begin
          if (flush_emit) flush_left <= flush_left - 4'd1;
          if (flush_left == 4'd0 || (flush_emit && flush_left == 4'd1)) capture <= C_PAD;
        end

        C_PAD: begin
          if (pad_shift) pad_count <= pad_count + 5'd2;
          if (!release_valid && record_count[capture_slot][4:0] + pad_count == 5'd0) capture <= C_TAIL;
        end

        C_TAIL: if (tail_write) begin
          store_count <= '0;
          capture     <= C_STORE;
        end

        C_STORE: begin
          store_count <= store_count + 7'd1;
          if (store_count == 7'd127) capture <= C_DONE;
        end

        C_DONE: capture <= C_IDLE;

        default: capture <= C_IDLE;
      endcase
      if (capture == C_MOVE && pad_shift) pad_count <= pad_count + 5'd2;
    end
  end

  // The block end takes the unit's and the close module's state of its slot
  // in an odd clock, in which no close reads the unit's state port, once the
  // slot's last step has left the unit. The test is registered in the even
  // clock before, which keeps the close's hold off the wide enable.
  always_ff @(posedge clk) begin
    step_go <= capture == C_STEP && !odd && !unit_busy[capture_slot] && !deferred[capture_slot] && !rst;
  end

  // The block's count of samples and its close fields follow a clock behind
  // the ring, which keeps the wide sample-valid net off their registers. The
  // slot's next read comes six clocks later, and its step's first chunk
  // takes the base and copy flags two clocks later at the soonest, so both
  // see the new values. The close's store half is taken with the close
  // itself, because that chunk is read as early as the next clock.
  logic       sample_taken, sample_taken_last;
  logic       close_taken;
  logic [1:0] sample_taken_slot;

  always_ff @(posedge clk) begin
    sample_taken      <= ring_sample_valid && !rst;
    sample_taken_last <= ring_sample_last;
    sample_taken_slot <= turn_slot;
    close_taken       <= ring_close && !rst;
  end

  // Slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        status[s]         <= S_IDLE;
        pend_valid[s]     <= 1'b0;
        next_bank[s]      <= 1'b0;
        pend_bank[s]      <= 1'b0;
        load_done_port[s] <= 1'b0;
        area[s]           <= 1'b0;
        area_busy[s][0]   <= 1'b0;
        area_busy[s][1]   <= 1'b0;
        final_ready[s]    <= 1'b0;
        consumed[s]       <= '0;
      end
    end else begin
      if (disp_valid && !pend_valid[disp_slot]) begin
        pend_valid[disp_slot]     <= 1'b1;
        pend_ctx_valid[disp_slot] <= disp_desc.ctx_valid;
        pend_bank[disp_slot]      <= next_bank[disp_slot];
        next_bank[disp_slot]      <= !next_bank[disp_slot];
      end

      if (ld_valid && ld_last) load_done_port[ld_slot] <= 1'b1;

      // A reset context path will deliver no more loads
      if (ctx_cancel) begin
        for (int s = 0; s < 4; s++) begin
          if (pend_valid[s] && !load_done_port[s] && !(ld_valid && ld_last && ld_slot == 2'(s)))
            pend_ctx_valid[s] <= 1'b0;
        end
      end

      if (load_post) status[start_slot] <= S_START;

      // Block start
      if (loader == L_END) begin
        status[start_slot]               <= S_RUN;
        area[start_slot]                 <= !area[start_slot];
        area_busy[start_slot][!area[start_slot]] <= 1'b1;
        block_chan[start_slot]           <= pend_desc[start_slot].chan;
        block_start[start_slot]          <= pend_desc[start_slot].start;
        block_length[start_slot]         <= pend_desc[start_slot].length;
        block_gap[start_slot]            <= pend_desc[start_slot].gap;
        block_flush[start_slot]          <= pend_desc[start_slot].flush;
        consumed[start_slot]             <= '0;
        no_close[start_slot]             <= 1'b1;
        pend_valid[start_slot]           <= 1'b0;
        load_done_port[start_slot]       <= 1'b0;
      end

      // Samples and closes, a clock behind the ring
      if (sample_taken) begin
        consumed[sample_taken_slot] <= consumed[sample_taken_slot] + 9'd1;
        if (sample_taken_last) status[sample_taken_slot] <= S_DRAIN;
      end
      if (ring_close) close_half[turn_slot] <= ring_close_half;
      if (close_taken) begin
        no_close[sample_taken_slot]   <= 1'b0;
        use_base[sample_taken_slot]   <= no_close[sample_taken_slot];
        // A close in the block's first sample comes from a loaded event, and
        // the ring has no copy of it
        use_copy[sample_taken_slot]   <= consumed[sample_taken_slot] != 9'd0;
      end

      if (capture == C_IDLE && drain_any) status[drain_pick] <= S_CAPTURE;
      if (capture == C_TAIL && tail_write) status[capture_slot] <= S_IDLE;

      // Finalizer entry, complete once the store buffer is
      if (capture == C_TAIL && tail_write) begin
        final_area[capture_slot]         <= capture_area;
      end
      if (capture == C_DONE) final_ready[capture_slot] <= 1'b1;
      if (final_start) final_ready[final_slot] <= 1'b0;
      if (final_done) area_busy[final_slot][final_run_area] <= 1'b0;
    end
  end

  // Finalizer fields
  always_ff @(posedge clk) begin
    if (loader == L_END) begin
      block_fields[{start_slot, !area[start_slot]}] <= '{chan: pend_desc[start_slot].chan, gap: pend_desc[start_slot].gap,
                                                          late: pend_desc[start_slot].late, first: pend_desc[start_slot].first,
                                                          time_stamp: pend_desc[start_slot].time_stamp,
                                                          rate: pend_desc[start_slot].rate};
    end
    if (capture == C_TAIL && tail_write) begin
      record_fields[capture_slot] <= '{count: record_count[capture_slot], locked: cap_locked && cap_flag,
                                       have_first: have_first[capture_slot], first_index: first_index[capture_slot],
                                       first_age: first_age[capture_slot], first_timing: first_timing[capture_slot]};
    end
  end

  assign final_block  = block_fields[{final_slot, final_area[final_slot]}];
  assign final_record = record_fields[final_slot];

  // Record bits
  always_ff @(posedge clk) begin
    if (loader == L_END) begin
      record_count[start_slot] <= '0;
      have_first[start_slot]   <= 1'b0;
    end
    if (emit || pad_shift) record_word[record_slot] <= {record_held[29:0], emit ? emit_code : 2'd0};
    if (emit) begin
      record_count[emit_slot] <= record_count[emit_slot] + 9'd2;
      if (!have_first[emit_slot]) begin
        have_first[emit_slot]   <= 1'b1;
        first_age[emit_slot]    <= emit_age;
        first_timing[emit_slot] <= emit_timing;
        first_index[emit_slot]  <= emit_index;
      end
    end
  end

  // Shared finalizer, one slot's block at a time
  logic        final_busy;
  logic [3:0]  record_read_address;
  logic [3:0]  record_next_address;
  logic [31:0] record_q;
  logic [6:0]  store_address;

  // The record memory read is registered, so it is addressed with the word of the next clock
  assign record_next_address = record_read_address + 4'(out_valid && out_ready && out_data[35:32] == REC_BITS);

  always_ff @(posedge clk) record_q <= record_memory[{final_slot, final_run_area, record_next_address}];

  always_ff @(posedge clk) begin
    if (rst) begin
      final_busy <= 1'b0;
      final_slot <= '0;
    end else begin
      // The slot's entry can take its next block's fields while this one is
      // sent, so the area is kept from the start
      if (final_start) begin
        final_busy     <= 1'b1;
        final_run_area <= final_area[final_slot];
      end
      if (final_done)  final_busy <= 1'b0;
      // The next ready slot after the last one served, so no slot waits
      // behind the others' blocks under back-pressure
      if (!final_busy && !final_start) begin
        for (int k = 4; k >= 1; k--) if (final_ready[final_slot + 2'(k)]) final_slot <= final_slot + 2'(k);
      end
    end
  end

  assign final_start = !final_busy && final_ready[final_slot] && !rst;

  block_finalizer #(
    .CTX_WORDS     (CONTEXT_WORDS),
    .ADDR_BITS     (7),
    .AGE_BITS      (5),
    .TIME_CONSTANT (1)
  ) u_finalizer (
    .clk          (clk),
    .rst          (rst),
    .start        (final_start),
    .chan         (final_block.chan),
    .count        (final_record.count),
    .gap          (final_block.gap),
    .late         (final_block.late),
    .locked       (final_record.locked),
    .first        (final_block.first),
    .time_stamp   (final_block.time_stamp),
    .rate         (final_block.rate),
    .have_first   (final_record.have_first),
    .first_index  (final_record.first_index),
    .first_age    (final_record.first_age),
    .first_timing (final_record.first_timing),
    .done         (final_done),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .data_addr    (record_read_address),
    .data_word    (record_q),
    .cancel       (ctx_cancel),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_chan      (st_chan),
    .st_addr      (store_address),
    .st_last      (st_last)
  );

  // The store buffer read is registered, so it is addressed with the word of the next clock
  assign st_slot            = final_slot;
  assign st_addr            = store_address;
  assign st_data            = store_q;
  assign store_read_address = {final_slot, final_run_area, 7'(store_address + {6'd0, st_valid && st_ready})};

`ifndef SYNTHESIS
  // Counts for the bench: a block end waiting for another, a start, a block end
  logic drain_clock /* verilator public_flat_rd */;
  logic start_clock /* verilator public_flat_rd */;
  logic capture_clock /* verilator public_flat_rd */;
  assign drain_clock   = drain_any && capture_busy;
  assign start_clock   = loader == L_RING || loader == L_END;
  assign capture_clock = capture_front;
`endif

endmodule
