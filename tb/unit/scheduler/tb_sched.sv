// Buffers and scheduler with behavioural engines and context port
module tb_sched
  import tlmrx_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        eng_clk,
  input  logic        eng_rst,

  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [4:0]  ch_chan,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  input  logic        ch_ovf,
  input  logic        ch_or,
  input  logic [31:0] ch_frame,

  input  logic        adc_lost,
  input  logic [47:0] rtc_eng,
  output logic [31:0] reseed_frame,
  output logic [31:0] frame_seed,
  output logic        stream_running,
  output logic        restart_hold,
  output logic [11:0] wr_frames_done,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  // Test controls
  input  logic [1:0]  multih_present,
  input  logic        c125_reset,
  input  logic [15:0] load_latency,
  input  logic [15:0] ack_latency,
  input  logic        store_stalls,
  input  logic [4:0]  slow_chan,
  input  logic [15:0] slow_cycles,
  input  logic [15:0] finish_cycles,
  input  logic        copy_hold,

  // Observation
  output logic [READ_PORTS-1:0] disp_valid,
  output logic [1:0]  disp_slot,
  output block_desc_t disp_desc,
  output logic [15:0] disp_serial,
  output logic        cfg_change_valid,
  output logic [31:0] cfg_change_frame,
  output logic [31:0] cfg_change_epoch,
  output logic [4:0]  cfg_change_chan,
  output logic [2:0]  cfg_change_regs,
  output logic [1:0]  cfg_change_control,
  output logic [31:0] cfg_change_rate,
  output logic [31:0] cfg_change_loop,
  output logic        ctx_cancel,
  output logic        st_ack_valid,
  output logic [4:0]  st_ack_chan,
  output logic        load_begin,
  output logic [4:0]  load_begin_chan,
  output logic        store_begin,
  output logic [4:0]  store_begin_chan,
  output logic        load_copy_done,
  output logic        issue_hazard,
  output logic [READ_PORTS-1:0] done_valid,
  output logic [READ_PORTS-1:0][4:0]  done_chan,
  output logic [READ_PORTS-1:0][15:0] done_first_frame,
  output logic [READ_PORTS-1:0][8:0]  done_length,
  output logic [READ_PORTS-1:0][15:0] done_serial,
  output logic [READ_PORTS-1:0] done_from_context,
  output logic [READ_PORTS-1:0] done_stale,
  output logic [NUM_CHANNELS-1:0] busy_view,
  output logic [31:0] busy_waits,
  output logic        store_waiting,
  output logic [31:0] reader_count,
  output logic [31:0] reader_restart,
  output logic        reader_continues,
  output logic [31:0] errors,
  output logic [31:0] eng_cycles,
  output logic [31:0] copy_cycles_even,
  output logic [31:0] copy_cycles_odd,
  output logic [31:0] early_reads
);

  logic [READ_PORTS-1:0]      rd_en;
  logic [READ_PORTS-1:0][4:0] rd_chan;
  logic [READ_PORTS-1:0][8:0] rd_addr;
  logic [READ_PORTS-1:0][35:0] rd_data;

  logic [READ_PORTS-1:0][SLOTS-1:0] slot_free;
  logic [READ_PORTS-1:0]       st_valid, st_ready, st_last;
  logic [READ_PORTS-1:0][1:0]  st_slot;
  logic [READ_PORTS-1:0][4:0]  st_chan;
  logic [READ_PORTS-1:0][6:0]  st_addr;
  logic [READ_PORTS-1:0][35:0] st_data;

  logic        ld_cmd_valid, ld_cmd_ready;
  logic [4:0]  ld_cmd_chan;
  logic [2:0]  ld_cmd_engine;
  logic [1:0]  ld_cmd_slot;
  logic [7:0]  ld_cmd_words;

  logic [READ_PORTS-1:0] ld_valid;
  logic [1:0]  ld_slot;
  logic [6:0]  ld_addr;
  logic [35:0] ld_data;
  logic        ld_last;

  buffer_scheduler u_dut (
    .dsp_clk, .dsp_rst, .eng_clk, .eng_rst, .eng_rst_sched(eng_rst), .eng_rst_flags(eng_rst),
    .ch_valid, .ch_first, .ch_chan, .ch_i, .ch_q, .ch_ovf, .ch_or, .ch_frame,
    .wr_frames_done,
    .adc_lost, .rtc_eng, .reseed_frame, .frame_seed, .stream_running, .restart_hold,
    .rd_en, .rd_chan, .rd_addr, .rd_data,
    .slot_free, .disp_valid, .disp_slot, .disp_desc,
    .st_valid, .st_ready, .st_chan,
    .ld_cmd_valid, .ld_cmd_ready, .ld_cmd_chan, .ld_cmd_engine, .ld_cmd_slot, .ld_cmd_words,
    .st_ack_valid, .st_ack_chan, .ctx_cancel,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
    .cfg_change_valid, .cfg_change_frame, .cfg_change_epoch, .cfg_change_chan, .cfg_change_regs,
    .cfg_change_control, .cfg_change_rate, .cfg_change_loop
  );

  // Block serial numbers, so a loaded context can be traced to its block
  logic [15:0] last_serial [NUM_CHANNELS];
  logic [15:0] serial_count;
  logic [15:0] disp_expected;

  assign disp_serial   = serial_count;
  assign disp_expected = last_serial[disp_desc.chan];

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      serial_count <= 16'd1;
      for (int c = 0; c < NUM_CHANNELS; c++) last_serial[c] <= '0;
    end else if (disp_valid != '0) begin
      serial_count <= serial_count + 16'd1;
      last_serial[disp_desc.chan] <= serial_count;
    end
  end

  // Engines
  logic [READ_PORTS-1:0][NUM_CHANNELS-1:0] holds, runs_or_stores;
  logic [READ_PORTS-1:0][31:0] engine_errors;
  logic [NUM_CHANNELS-1:0] any_runs_or_stores;

  for (genvar e = 0; e < READ_PORTS; e++) begin : g_engine
    tb_engine #(
      .ENGINE(e),
      .CTX_WORDS(e < SOQPSK_ENGINES ? SOQPSK_CTX_WORDS : MULTIH_CTX_WORDS)
    ) u_engine (
      .clk(eng_clk), .rst(eng_rst),
      .present(e < SOQPSK_ENGINES ? 1'b1 : multih_present[e - SOQPSK_ENGINES]),
      .slot_free(slot_free[e]),
      .disp_valid(disp_valid[e]), .disp_slot, .disp_desc,
      .disp_serial, .disp_expected,
      .ld_valid(ld_valid[e]), .ld_slot, .ld_addr, .ld_data, .ld_last, .ctx_cancel,
      .st_valid(st_valid[e]), .st_ready(st_ready[e]), .st_slot(st_slot[e]),
      .st_chan(st_chan[e]), .st_addr(st_addr[e]), .st_data(st_data[e]), .st_last(st_last[e]),
      .rd_en(rd_en[e]), .rd_chan(rd_chan[e]), .rd_addr(rd_addr[e]), .rd_data(rd_data[e]),
      .slow_chan, .slow_cycles, .finish_cycles,
      .holds(holds[e]), .runs_or_stores(runs_or_stores[e]), .errors(engine_errors[e]),
      .done_valid(done_valid[e]), .done_chan(done_chan[e]), .done_first_frame(done_first_frame[e]),
      .done_length(done_length[e]), .done_serial(done_serial[e]),
      .done_from_context(done_from_context[e]), .done_stale(done_stale[e])
    );
  end

  always_comb begin
    any_runs_or_stores = '0;
    for (int e = 0; e < READ_PORTS; e++) any_runs_or_stores |= runs_or_stores[e];
  end

  logic [31:0] port_errors;

  tb_ctx_port u_port (
    .clk(eng_clk), .rst(eng_rst),
    .ld_cmd_valid, .ld_cmd_ready, .ld_cmd_chan, .ld_cmd_engine, .ld_cmd_slot, .ld_cmd_words,
    .st_ack_valid, .st_ack_chan, .ctx_cancel,
    .ld_valid, .ld_slot, .ld_addr, .ld_data, .ld_last,
    .st_valid, .st_ready, .st_chan, .st_addr, .st_data, .st_last,
    .c125_reset, .load_latency, .ack_latency, .store_stalls,
    .engine_runs_or_stores(any_runs_or_stores),
    .errors(port_errors),
    .load_begin, .load_begin_chan, .store_begin, .store_begin_chan,
    /* verilator lint_off PINCONNECTEMPTY */
    .cancels()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Ownership: one bank in all engines holds a channel
  logic [31:0] owner_errors;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      owner_errors <= '0;
    end else begin
      logic [NUM_CHANNELS-1:0] seen, twice;
      seen  = '0;
      twice = '0;
      for (int e = 0; e < READ_PORTS; e++) begin
        twice |= seen & holds[e];
        seen  |= holds[e];
      end
      if (twice != '0) begin
        owner_errors <= owner_errors + 1;
        $display("OWNERSHIP: channels %08h held by two engines", twice);
      end
    end
  end

  assign busy_view      = u_dut.u_scheduler.busy;
  assign reader_count   = u_dut.u_reader.frame_count_long;
  assign reader_restart = u_dut.u_reader.last_restart_frame;
  assign reader_continues = u_dut.u_reader.restart_continues;
  // An engine offering a store while the port takes another engine's
  always_comb begin
    store_waiting = 1'b0;
    for (int e = 0; e < READ_PORTS; e++)
      if (st_valid[e] && !(u_port.grant_active && u_port.grant == e)) store_waiting = 1'b1;
  end

  // A copy of a block that loads its context has just completed, and a
  // descriptor with a load could go out in the clock the port closes
  always_comb begin
    load_copy_done = 1'b0;
    for (int p = 0; p < 2; p++)
      if (u_dut.u_scheduler.copy_done[p] && u_dut.u_scheduler.entry_load[u_dut.u_scheduler.copy_done_tag[p]])
        load_copy_done = 1'b1;
  end

  assign issue_hazard = u_dut.u_scheduler.issue_found && u_dut.u_scheduler.issue_load &&
                        u_dut.u_scheduler.issue_holdoff == 2'd0 && !ld_cmd_valid &&
                        u_port.hold_count == u_port.HOLD;

  // Ready blocks held back by their channel's busy bit
  always_ff @(posedge eng_clk) begin
    if (eng_rst) busy_waits <= '0;
    else if (u_dut.u_scheduler.action_b == u_dut.u_scheduler.READY && u_dut.u_scheduler.enable_b &&
             !u_dut.u_scheduler.drop_b && u_dut.u_scheduler.busy[u_dut.u_scheduler.chan_b])
      busy_waits <= busy_waits + 1;
  end

  // Copy-port load: each busy clock moves one word
  initial begin
    eng_cycles       = '0;
    copy_cycles_even = '0;
    copy_cycles_odd  = '0;
  end

  always_ff @(posedge eng_clk) begin
    eng_cycles <= eng_cycles + 1;
    if (u_dut.u_buffers.copy_busy[0]) copy_cycles_even <= copy_cycles_even + 1;
    if (u_dut.u_buffers.copy_busy[1]) copy_cycles_odd  <= copy_cycles_odd + 1;
  end

  assign early_reads = u_dut.early_reads;

  // Holding both copy ports busy in the scheduler's view stops new copies,
  // so blocks decided in time are copied late
  always @(posedge eng_clk) begin
    if (copy_hold) force u_dut.copy_busy = '1;
    else           release u_dut.copy_busy;
  end

  // A descriptor that loads its context must never reach an engine with
  // ctx_cancel, whose load command the cancel drops
  logic [31:0] cancel_errors;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      cancel_errors <= '0;
    end else if (disp_valid != '0 && disp_desc.ctx_valid && ctx_cancel) begin
      cancel_errors <= cancel_errors + 1;
      $display("SCHEDULER: descriptor of channel %0d with a load meets ctx_cancel", disp_desc.chan);
    end
  end

  always_comb begin
    errors = owner_errors + port_errors + cancel_errors;
    for (int e = 0; e < READ_PORTS; e++) errors += engine_errors[e];
  end

endmodule
