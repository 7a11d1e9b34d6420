// Channel buffers, frame reader and block scheduler as one unit
module buffer_scheduler
  import tlmrx_pkg::*;
#(
  parameter int unsigned INDEX_DELAY_TICKS = 28
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        eng_clk,
  // Three equal copies of eng_rst: buffers and reader, scheduler, and the
  // scheduler's ownership flags
  input  logic        eng_rst,
  input  logic        eng_rst_sched,
  input  logic        eng_rst_flags,

  // Channelizer stream
  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [4:0]  ch_chan,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  input  logic        ch_ovf,
  input  logic        ch_or,
  input  logic [31:0] ch_frame,
  output logic [11:0] wr_frames_done,

  // Clock monitor and time
  input  logic        adc_lost,
  input  logic [47:0] rtc_eng,
  output logic [31:0] reseed_frame,
  output logic [31:0] frame_seed,
  output logic        stream_running,
  output logic        restart_hold,

  // Engine read ports
  input  logic [READ_PORTS-1:0]      rd_en,
  input  logic [READ_PORTS-1:0][4:0] rd_chan,
  input  logic [READ_PORTS-1:0][8:0] rd_addr,
  output logic [READ_PORTS-1:0][35:0] rd_data,

  // Engine dispatch and store taps
  input  logic [READ_PORTS-1:0][SLOTS-1:0] slot_free,
  output logic [READ_PORTS-1:0] disp_valid,
  output logic [1:0]            disp_slot,
  output block_desc_t           disp_desc,
  input  logic [READ_PORTS-1:0]      st_valid,
  input  logic [READ_PORTS-1:0]      st_ready,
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

  // Settings change log
  output logic        cfg_change_valid,
  output logic [31:0] cfg_change_frame,
  output logic [31:0] cfg_change_epoch,
  output logic [4:0]  cfg_change_chan,
  output logic [2:0]  cfg_change_regs,
  output logic [1:0]  cfg_change_control,
  output logic [31:0] cfg_change_rate,
  output logic [31:0] cfg_change_loop
);

  logic [11:0] frames_done;
  localparam int COPY_PORTS = 2;

  logic [COPY_PORTS-1:0]      copy_valid, copy_busy, copy_done;
  logic [COPY_PORTS-1:0][4:0] copy_chan, copy_tag, copy_done_tag;
  logic [COPY_PORTS-1:0][8:0] copy_start, copy_length;
  logic [COPY_PORTS-1:0][2:0] copy_engine, copy_region;
  // Read by the testbenches, zero in synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                early_reads;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] frame_count;
  logic [31:0] frame_count_long;
  logic [1:0]  stream_epoch;
  logic [11:0] stop_count;
  logic [11:0] restart_frame;
  logic        restart_continues;
  logic [31:0] restarts;
  logic [31:0] index_errors;
  logic [31:0] last_restart_frame;
  logic [6:0]  time_index;
  logic [47:0] time_value;

  chan_buffers #(.COPY_PORTS(COPY_PORTS)) u_buffers (
    .dsp_clk, .dsp_rst,
    .ch_valid, .ch_first, .ch_chan, .ch_i, .ch_q, .ch_ovf, .ch_or, .ch_frame,
    .wr_frames_done,
    .eng_clk, .eng_rst,
    .frames_done,
    .copy_valid, .copy_chan, .copy_start, .copy_length, .copy_engine, .copy_region, .copy_tag,
    .copy_busy, .copy_done, .copy_done_tag,
    .rd_en, .rd_chan, .rd_addr, .rd_data,
    .early_reads
  );

  frame_reader #(.INDEX_DELAY_TICKS(INDEX_DELAY_TICKS)) u_reader (
    .eng_clk, .eng_rst,
    .frames_done, .adc_lost, .dsp_rst, .rtc_eng,
    .frame_count, .frame_count_long, .stream_running, .stream_epoch,
    .stop_count, .restart_frame, .restart_continues, .reseed_frame, .frame_seed,
    .restarts, .index_errors, .last_restart_frame,
    .time_index, .time_value
  );

  block_scheduler #(.COPY_PORTS(COPY_PORTS)) u_scheduler (
    .eng_clk, .eng_rst(eng_rst_sched), .eng_rst_flags,
    .frame_count, .frame_count_long, .stream_running, .stream_epoch,
    .stop_count, .restart_frame, .restart_continues, .reseed_frame, .frame_seed,
    .restarts, .index_errors, .last_restart_frame,
    .time_index, .time_value,
    .copy_valid, .copy_chan, .copy_start, .copy_length, .copy_engine, .copy_region, .copy_tag,
    .copy_busy, .copy_done, .copy_done_tag,
    .slot_free, .disp_valid, .disp_slot, .disp_desc,
    .st_valid, .st_ready, .st_chan,
    .ld_cmd_valid, .ld_cmd_ready, .ld_cmd_chan, .ld_cmd_engine, .ld_cmd_slot, .ld_cmd_words,
    .st_ack_valid, .st_ack_chan, .ctx_cancel,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
    .cfg_change_valid, .cfg_change_frame, .cfg_change_epoch, .cfg_change_chan, .cfg_change_regs,
    .cfg_change_control, .cfg_change_rate, .cfg_change_loop,
    .restart_hold
  );

endmodule
