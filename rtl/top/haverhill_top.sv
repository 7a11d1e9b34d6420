// Range telemetry receiver, LFE5U-85F top level
module haverhill_top
  import tlmrx_pkg::*;
#(
  // A build without the multi-h engines ties their ports off
  parameter bit MULTIH_BUILT = 1'b1
) (
  input  logic        osc_25m,
  input  logic        pps_in,

  input  logic        adc_dco,
  input  logic [13:0] adc_data,
  input  logic        adc_or,
  output logic        adc_spi_sclk,
  output logic        adc_spi_csn,
  inout  wire         adc_spi_sdio,
  output logic        adc_pdwn,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adsc_n
);

  // Clocks
  logic dsp_clk, eng_clk, clk125, rx_clk, reg_clk;
  logic pll_locked;

  sys_pll u_pll (
    .osc_clk(osc_25m), .eng_clk(eng_clk), .clk125(clk125), .reg_clk(reg_clk), .locked(pll_locked)
  );

  assign rx_clk = rgmii_rxc;

  // Network register requests
  logic        regreq_valid, regreq_we;
  logic [15:0] regreq_addr;
  logic [31:0] regreq_wdata;
  logic        regreq_done;
  logic [31:0] regreq_rdata;
  logic [1:0]  regreq_status;
  logic        reset_write_done;

  // Resets
  logic dsp_rst, eng_rst, clk125_rst, rx_rst, reg_rst, cfg_rst;
  logic por_rst_125, por_rst_reg;
  logic [4:0] domain_hold;
  logic por_hold;
  logic [5:0] reset_request;
  logic [4:0] domain_reset_reg;
  logic cfg_reset_reg;
  logic pll_locked_reg;
  logic adc_lost;
  logic dsp_replay_hold;
  logic restart_hold;
  logic reply_sent;

  reset_ctrl u_reset (
    .osc_clk(osc_25m), .pll_lock(pll_locked),
    .reg_clk(reg_clk), .reset_request(reset_request), .adc_hold(adc_lost), .dsp_extend(dsp_replay_hold),
    .restart_hold(restart_hold),
    .clk125(clk125), .regreq_done(regreq_done), .reset_write_done(reset_write_done), .reply_sent(reply_sent),
    .dsp_clk(dsp_clk), .eng_clk(eng_clk), .rx_clk(rx_clk),
    .dsp_rst(dsp_rst), .eng_rst(eng_rst), .clk125_rst(clk125_rst), .rx_rst(rx_rst), .reg_rst(reg_rst),
    .por_rst_125(por_rst_125), .por_rst_reg(por_rst_reg), .phy_rst_n(phy_rst_n), .cfg_rst(cfg_rst),
    .domain_hold(domain_hold), .por_hold(por_hold),
    .domain_reset_reg(domain_reset_reg), .cfg_reset_reg(cfg_reset_reg), .pll_locked_reg(pll_locked_reg)
  );

  // Reset copies, one per unit, so that no root reset net spans the die.
  // Every copy releases two clocks after its root. A unit whose loads lie
  // far apart takes a leaf of its copy for each group.
  logic dsp_rst_capture, dsp_rst_mixer, dsp_rst_halfband, dsp_rst_front_regs, dsp_rst_chan, dsp_rst_buffers;
  logic cfg_rst_bridge, cfg_rst_chan;
  logic eng_rst_top, eng_rst_buffers, eng_rst_sched, eng_rst_flags, eng_rst_ctx, eng_rst_net, eng_rst_bridge;
  logic c125_rst_ctx, c125_rst_ctrl, c125_rst_net, c125_rst_regs, c125_rst_bridge;
  logic rx_rst_net;
  logic reg_rst_core;
  logic sram_pin_hold;
  logic por_rst_regbus, por_rst_core, por_rst_rtc;

  reset_copy u_dsp_rst_capture  (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_capture));
  reset_copy u_dsp_rst_mixer    (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_mixer));
  reset_copy u_dsp_rst_halfband (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_halfband));
  reset_copy u_dsp_rst_front    (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_front_regs));
  reset_copy u_dsp_rst_chan     (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_chan));
  reset_copy u_dsp_rst_buffers  (.clk(dsp_clk), .hold(domain_hold[0]), .rst_in(dsp_rst), .rst(dsp_rst_buffers));
  reset_copy u_cfg_rst_bridge   (.clk(dsp_clk), .hold(por_hold),       .rst_in(cfg_rst), .rst(cfg_rst_bridge));
  reset_copy u_cfg_rst_chan     (.clk(dsp_clk), .hold(por_hold),       .rst_in(cfg_rst), .rst(cfg_rst_chan));

  reset_copy u_eng_rst_top      (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_top));
  reset_copy u_eng_rst_buffers  (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_buffers));
  reset_copy u_eng_rst_sched    (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_sched));
  reset_copy u_eng_rst_flags    (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_flags));
  reset_copy u_eng_rst_ctx      (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_ctx));
  reset_copy u_eng_rst_net      (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_net));
  reset_copy u_eng_rst_bridge   (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(eng_rst_bridge));

  reset_copy #(.LEAVES(2)) u_c125_rst_ctx (.clk(clk125), .hold(domain_hold[2]), .rst_in(clk125_rst),
                                           .rst({c125_rst_ctrl, c125_rst_ctx}));
  reset_copy u_c125_rst_net     (.clk(clk125),  .hold(domain_hold[2]), .rst_in(clk125_rst), .rst(c125_rst_net));
  reset_copy u_c125_rst_regs    (.clk(clk125),  .hold(domain_hold[2]), .rst_in(clk125_rst), .rst(c125_rst_regs));
  reset_copy u_c125_rst_bridge  (.clk(clk125),  .hold(domain_hold[2]), .rst_in(clk125_rst), .rst(c125_rst_bridge));

  reset_copy u_rx_rst_net       (.clk(rx_clk),  .hold(domain_hold[3]), .rst_in(rx_rst),  .rst(rx_rst_net));

  reset_copy u_reg_rst_core     (.clk(reg_clk), .hold(domain_hold[4]), .rst_in(reg_rst), .rst(reg_rst_core));

  // The SRAM pins follow the power-up reset only, so they are held through
  // the PLL's first clk125 pulses and never cut by a register-driven reset
  reset_copy u_sram_pin_hold    (.clk(clk125),  .hold(por_hold), .rst_in(por_rst_125), .rst(sram_pin_hold));

  // The power-up reset of reg_clk reached about 560 flops, so the register
  // bus, the register block and the RTC crossing each take their own copy
  reset_copy u_por_rst_regbus   (.clk(reg_clk), .hold(por_hold), .rst_in(por_rst_reg), .rst(por_rst_regbus));
  reset_copy u_por_rst_core     (.clk(reg_clk), .hold(por_hold), .rst_in(por_rst_reg), .rst(por_rst_core));
  reset_copy u_por_rst_rtc      (.clk(reg_clk), .hold(por_hold), .rst_in(por_rst_reg), .rst(por_rst_rtc));

  // Register bus
  logic        reg_rb_req, reg_rb_we, reg_rb_ack, reg_rb_err;
  logic [15:0] reg_rb_addr;
  logic [31:0] reg_rb_wdata, reg_rb_rdata;
  logic        c125_rb_req, c125_rb_we, c125_rb_ack, c125_rb_err;
  logic [15:0] c125_rb_addr;
  logic [31:0] c125_rb_wdata, c125_rb_rdata;
  logic        dsp_rb_req, dsp_rb_we, dsp_rb_ack, dsp_rb_err;
  logic [15:0] dsp_rb_addr;
  logic [31:0] dsp_rb_wdata, dsp_rb_rdata;
  logic        eng_rb_req, eng_rb_we, eng_rb_ack, eng_rb_err;
  logic [15:0] eng_rb_addr;
  logic [31:0] eng_rb_wdata, eng_rb_rdata;

  logic c125_ready, dsp_ready, dsp_cfg_ready, eng_ready;

  assign dsp_ready     = !domain_reset_reg[0] && !adc_lost;
  assign dsp_cfg_ready = !cfg_reset_reg && !adc_lost;
  assign eng_ready  = !domain_reset_reg[1] && pll_locked_reg;
  assign c125_ready = !domain_reset_reg[2] && pll_locked_reg;

  regbus_master u_regbus (
    .clk125(clk125), .por_rst_125(por_rst_125),
    .regreq_valid(regreq_valid), .regreq_we(regreq_we), .regreq_addr(regreq_addr), .regreq_wdata(regreq_wdata),
    .regreq_done(regreq_done), .regreq_rdata(regreq_rdata), .regreq_status(regreq_status),
    .reset_write_done(reset_write_done),
    .reg_clk(reg_clk), .por_rst_reg(por_rst_regbus), .reg_rst(reg_rst_core),
    .reg_rb_req(reg_rb_req), .reg_rb_we(reg_rb_we), .reg_rb_addr(reg_rb_addr), .reg_rb_wdata(reg_rb_wdata),
    .reg_rb_ack(reg_rb_ack), .reg_rb_rdata(reg_rb_rdata), .reg_rb_err(reg_rb_err),
    .c125_ready(c125_ready), .clk125_rst(c125_rst_bridge),
    .c125_rb_req(c125_rb_req), .c125_rb_we(c125_rb_we), .c125_rb_addr(c125_rb_addr), .c125_rb_wdata(c125_rb_wdata),
    .c125_rb_ack(c125_rb_ack), .c125_rb_rdata(c125_rb_rdata), .c125_rb_err(c125_rb_err),
    .dsp_ready(dsp_ready), .dsp_cfg_ready(dsp_cfg_ready), .adc_lost(adc_lost), .dsp_replay_hold(dsp_replay_hold),
    .dsp_clk(dsp_clk), .dsp_cfg_rst(cfg_rst_bridge),
    .dsp_rb_req(dsp_rb_req), .dsp_rb_we(dsp_rb_we), .dsp_rb_addr(dsp_rb_addr), .dsp_rb_wdata(dsp_rb_wdata),
    .dsp_rb_ack(dsp_rb_ack), .dsp_rb_rdata(dsp_rb_rdata), .dsp_rb_err(dsp_rb_err),
    .eng_ready(eng_ready), .eng_clk(eng_clk), .eng_rst(eng_rst_bridge),
    .eng_rb_req(eng_rb_req), .eng_rb_we(eng_rb_we), .eng_rb_addr(eng_rb_addr), .eng_rb_wdata(eng_rb_wdata),
    .eng_rb_ack(eng_rb_ack), .eng_rb_rdata(eng_rb_rdata), .eng_rb_err(eng_rb_err)
  );

  // reg_clk register block
  logic [47:0] rtc;
  logic        pps_pulse;
  logic [47:0] pps_rtc;
  logic [31:0] time_seconds;
  logic        eclk_stop, gear_rst;
  logic        adc_sdio_out, adc_sdio_oe;
  logic        mdio_out, mdio_oe;

  reg_core u_reg_core (
    .reg_clk(reg_clk), .reg_rst(reg_rst_core), .por_rst_reg(por_rst_core),
    .rb_req(reg_rb_req), .rb_we(reg_rb_we), .rb_addr(reg_rb_addr), .rb_wdata(reg_rb_wdata),
    .rb_ack(reg_rb_ack), .rb_rdata(reg_rb_rdata), .rb_err(reg_rb_err),
    .reset_request(reset_request), .domain_reset(domain_reset_reg), .pll_locked(pll_locked_reg),
    .pps_in(pps_in), .rtc(rtc), .pps_pulse(pps_pulse), .pps_rtc(pps_rtc), .time_seconds(time_seconds),
    .dsp_clk(dsp_clk), .adc_lost(adc_lost), .eclk_stop(eclk_stop), .gear_rst(gear_rst),
    .adc_spi_sclk(adc_spi_sclk), .adc_spi_csn(adc_spi_csn),
    .adc_spi_sdio_out(adc_sdio_out), .adc_spi_sdio_oe(adc_sdio_oe), .adc_spi_sdio_in(adc_spi_sdio),
    .adc_pdwn(adc_pdwn),
    .phy_mdc(phy_mdc), .phy_mdio_out(mdio_out), .phy_mdio_oe(mdio_oe), .phy_mdio_in(phy_mdio),
    .phy_int_n(phy_int_n)
  );

  assign adc_spi_sdio = adc_sdio_oe ? adc_sdio_out : 1'bz;
  assign phy_mdio     = mdio_oe ? mdio_out : 1'bz;

  // Time base into eng_clk
  // The network block takes the 1PPS words in reg_clk and makes its own
  // crossing, and no clk125 unit reads the RTC, so only eng_clk gets a copy.
  logic [47:0] rtc_eng;
  logic        adc_lost_eng;

  gray_sync #(.WIDTH(48)) u_rtc_eng (
    .src_clk(reg_clk), .src_rst(por_rst_rtc), .src_count(rtc),
    .dst_clk(eng_clk), .dst_rst(eng_rst_top), .dst_count(rtc_eng)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_lost_eng (.clk(eng_clk), .rst(eng_rst_top), .d(adc_lost), .q(adc_lost_eng));

  // Front end
  // frame_seed comes from the buffer scheduler in eng_clk and is held still
  // while dsp_rst is asserted, which is when the capture and the channelizer
  // take it
  logic [31:0]        frame_seed;
  logic               cap_valid;
  logic signed [13:0] cap_s0, cap_s1;
  logic [1:0]         cap_or;
  logic [47:0]        cap_count;
  logic               mix_valid, mix_or;
  logic signed [14:0] mix_i, mix_q;
  logic               hb_valid, hb_or;
  logic signed [15:0] hb_i, hb_q;

  adc_capture u_capture (
    .adc_dco(adc_dco), .adc_data(adc_data), .adc_or(adc_or),
    .eclk_stop(eclk_stop), .gear_rst(gear_rst),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_capture), .frame_seed(frame_seed),
    .cap_valid(cap_valid), .cap_s0(cap_s0), .cap_s1(cap_s1), .cap_or(cap_or), .cap_count(cap_count)
  );

  fs4_mixer u_mixer (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_mixer),
    .cap_valid(cap_valid), .cap_s0(cap_s0), .cap_s1(cap_s1), .cap_or(cap_or),
    .mix_valid(mix_valid), .mix_i(mix_i), .mix_q(mix_q), .mix_or(mix_or)
  );

  halfband u_halfband (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_halfband),
    .mix_valid(mix_valid), .mix_i(mix_i), .mix_q(mix_q), .mix_or(mix_or),
    .hb_valid(hb_valid), .hb_i(hb_i), .hb_q(hb_q), .hb_or(hb_or)
  );

  logic        front_rb_ack, front_rb_err;
  logic [31:0] front_rb_rdata;

  frontend_regs u_frontend_regs (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_front_regs),
    .cap_valid(cap_valid), .cap_count(cap_count), .hb_valid(hb_valid),
    .rb_req(dsp_rb_req), .rb_we(dsp_rb_we), .rb_addr(dsp_rb_addr), .rb_wdata(dsp_rb_wdata),
    .rb_ack(front_rb_ack), .rb_rdata(front_rb_rdata), .rb_err(front_rb_err)
  );

  // Channelizer and equalizer
  logic                            ch_valid, ch_first, ch_ovf, ch_or;
  logic [4:0]                      ch_chan;
  logic signed [15:0]              ch_i, ch_q;
  logic [31:0]                     ch_frame;
  ch_types_pkg::ch_cfg_change_t    ch_cfg_change;
  logic                            chan_rb_ack, chan_rb_err;
  logic [31:0]                     chan_rb_rdata;

  channelizer u_channelizer (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_chan), .cfg_rst(cfg_rst_chan), .frame_seed(frame_seed),
    .hb_valid(hb_valid), .hb_i(hb_i), .hb_q(hb_q), .hb_or(hb_or),
    .ch_valid(ch_valid), .ch_first(ch_first), .ch_chan(ch_chan), .ch_i(ch_i), .ch_q(ch_q),
    .ch_ovf(ch_ovf), .ch_or(ch_or), .ch_frame(ch_frame),
    .rb_req(dsp_rb_req), .rb_we(dsp_rb_we), .rb_addr(dsp_rb_addr), .rb_wdata(dsp_rb_wdata),
    .rb_ack(chan_rb_ack), .rb_rdata(chan_rb_rdata), .rb_err(chan_rb_err),
    .cfg_change(ch_cfg_change)
  );

  // Channel buffers, frame reader and block scheduler
  logic [11:0]                         wr_frames_done;
  logic [31:0]                         reseed_frame;
  logic                                stream_running;
  logic [READ_PORTS-1:0]               rd_en;
  logic [READ_PORTS-1:0][4:0]          rd_chan;
  logic [READ_PORTS-1:0][8:0]          rd_addr;
  logic [READ_PORTS-1:0][35:0]         rd_data;
  logic [READ_PORTS-1:0][SLOTS-1:0]    slot_free;
  logic [READ_PORTS-1:0]               disp_valid;
  logic [1:0]                          disp_slot;
  block_desc_t                         disp_desc;
  logic [READ_PORTS-1:0]               st_valid, st_ready, st_last;
  logic [READ_PORTS-1:0][1:0]          st_slot;
  logic [READ_PORTS-1:0][4:0]          st_chan;
  logic [READ_PORTS-1:0][6:0]          st_addr;
  logic [READ_PORTS-1:0][35:0]         st_data;
  logic [READ_PORTS-1:0]               ld_valid, ld_last;
  logic [READ_PORTS-1:0][1:0]          ld_slot;
  logic [READ_PORTS-1:0][6:0]          ld_addr;
  logic [READ_PORTS-1:0][35:0]         ld_data;
  logic                                ld_cmd_valid, ld_cmd_ready;
  logic [4:0]                          ld_cmd_chan;
  logic [2:0]                          ld_cmd_engine;
  logic [1:0]                          ld_cmd_slot;
  logic [7:0]                          ld_cmd_words;
  logic                                st_ack_valid;
  logic [4:0]                          st_ack_chan;
  logic                                ctx_cancel;
  logic                                sched_rb_ack, sched_rb_err;
  logic [31:0]                         sched_rb_rdata;
  logic                                sched_cfg_change_valid;
  logic [31:0]                         sched_cfg_change_frame;
  logic [4:0]                          sched_cfg_change_chan;
  logic [2:0]                          sched_cfg_change_regs;
  logic [1:0]                          sched_cfg_change_control;
  logic [31:0]                         sched_cfg_change_rate;
  logic [31:0]                         sched_cfg_change_loop;
  logic [31:0]                         sched_cfg_change_epoch;

  buffer_scheduler u_buffers (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst_buffers), .eng_clk(eng_clk), .eng_rst(eng_rst_buffers),
    .eng_rst_sched(eng_rst_sched), .eng_rst_flags(eng_rst_flags),
    .ch_valid(ch_valid), .ch_first(ch_first), .ch_chan(ch_chan), .ch_i(ch_i), .ch_q(ch_q),
    .ch_ovf(ch_ovf), .ch_or(ch_or), .ch_frame(ch_frame), .wr_frames_done(wr_frames_done),
    .adc_lost(adc_lost_eng), .rtc_eng(rtc_eng), .reseed_frame(reseed_frame), .frame_seed(frame_seed),
    .stream_running(stream_running), .restart_hold(restart_hold),
    .rd_en(rd_en), .rd_chan(rd_chan), .rd_addr(rd_addr), .rd_data(rd_data),
    .slot_free(slot_free), .disp_valid(disp_valid), .disp_slot(disp_slot), .disp_desc(disp_desc),
    .st_valid(st_valid), .st_ready(st_ready), .st_chan(st_chan),
    .ld_cmd_valid(ld_cmd_valid), .ld_cmd_ready(ld_cmd_ready), .ld_cmd_chan(ld_cmd_chan),
    .ld_cmd_engine(ld_cmd_engine), .ld_cmd_slot(ld_cmd_slot), .ld_cmd_words(ld_cmd_words),
    .st_ack_valid(st_ack_valid), .st_ack_chan(st_ack_chan), .ctx_cancel(ctx_cancel),
    .rb_req(eng_rb_req), .rb_we(eng_rb_we), .rb_addr(eng_rb_addr), .rb_wdata(eng_rb_wdata),
    .rb_ack(sched_rb_ack), .rb_rdata(sched_rb_rdata), .rb_err(sched_rb_err),
    .cfg_change_valid(sched_cfg_change_valid), .cfg_change_frame(sched_cfg_change_frame),
    .cfg_change_chan(sched_cfg_change_chan), .cfg_change_regs(sched_cfg_change_regs),
    .cfg_change_control(sched_cfg_change_control), .cfg_change_rate(sched_cfg_change_rate),
    .cfg_change_loop(sched_cfg_change_loop), .cfg_change_epoch(sched_cfg_change_epoch)
  );

  // Trellis engines: ports 0 to 2 SOQPSK, 3 and 4 multi-h
  logic [READ_PORTS-1:0]       out_valid, out_ready, out_last;
  logic [35:0]                 out_data [READ_PORTS];

  for (genvar e = 0; e < SOQPSK_ENGINES; e++) begin : g_soqpsk
    logic engine_rst;

    reset_copy u_rst (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(engine_rst));

    soqpsk_engine u_engine (
      .clk(eng_clk), .rst(engine_rst),
      .slot_free(slot_free[e]), .disp_valid(disp_valid[e]), .disp_slot(disp_slot), .disp_desc(disp_desc),
      .ld_valid(ld_valid[e]), .ld_slot(ld_slot[e]), .ld_addr(ld_addr[e]), .ld_data(ld_data[e]), .ld_last(ld_last[e]),
      .st_valid(st_valid[e]), .st_ready(st_ready[e]), .st_slot(st_slot[e]), .st_chan(st_chan[e]),
      .st_addr(st_addr[e]), .st_data(st_data[e]), .st_last(st_last[e]),
      .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data(out_data[e]), .out_last(out_last[e]),
      .ctx_cancel(ctx_cancel),
      .rd_en(rd_en[e]), .rd_chan(rd_chan[e]), .rd_addr(rd_addr[e]), .rd_data(rd_data[e])
    );
  end

  for (genvar e = SOQPSK_ENGINES; e < READ_PORTS; e++) begin : g_multih
    if (MULTIH_BUILT) begin : g_engine
      logic engine_rst;

      reset_copy u_rst (.clk(eng_clk), .hold(domain_hold[1]), .rst_in(eng_rst), .rst(engine_rst));

      multih_correlative_engine u_engine (
        .clk(eng_clk), .rst(engine_rst),
        .slot_free(slot_free[e]), .disp_valid(disp_valid[e]), .disp_slot(disp_slot), .disp_desc(disp_desc),
        .ld_valid(ld_valid[e]), .ld_slot(ld_slot[e]), .ld_addr(ld_addr[e]), .ld_data(ld_data[e]), .ld_last(ld_last[e]),
        .st_valid(st_valid[e]), .st_ready(st_ready[e]), .st_slot(st_slot[e]), .st_chan(st_chan[e]),
        .st_addr(st_addr[e]), .st_data(st_data[e]), .st_last(st_last[e]),
        .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data(out_data[e]), .out_last(out_last[e]),
        .ctx_cancel(ctx_cancel),
        .rd_en(rd_en[e]), .rd_chan(rd_chan[e]), .rd_addr(rd_addr[e]), .rd_data(rd_data[e])
      );
    end else begin : g_tied_off
      assign slot_free[e] = '0;
      assign st_valid[e]  = 1'b0;
      assign st_slot[e]   = '0;
      assign st_chan[e]   = '0;
      assign st_addr[e]   = '0;
      assign st_data[e]   = '0;
      assign st_last[e]   = 1'b0;
      assign out_valid[e] = 1'b0;
      assign out_data[e]  = '0;
      assign out_last[e]  = 1'b0;
      assign rd_en[e]     = 1'b0;
      assign rd_chan[e]   = '0;
      assign rd_addr[e]   = '0;
    end
  end

  // Context port, SRAM controller and pins
  logic [31:0] sram_busy_cycles, sram_word_cycles;

  ctx_sram u_ctx_sram (
    .eng_clk(eng_clk), .eng_rst(eng_rst_ctx), .clk125(clk125), .clk125_rst(c125_rst_ctx), .clk125_rst_ctrl(c125_rst_ctrl),
    .pin_hold(sram_pin_hold),
    .ld_cmd_valid(ld_cmd_valid), .ld_cmd_ready(ld_cmd_ready), .ld_cmd_chan(ld_cmd_chan),
    .ld_cmd_engine(ld_cmd_engine), .ld_cmd_slot(ld_cmd_slot), .ld_cmd_words(ld_cmd_words),
    .st_ack_valid(st_ack_valid), .st_ack_chan(st_ack_chan), .ctx_cancel(ctx_cancel),
    .ld_valid(ld_valid), .ld_slot(ld_slot), .ld_addr(ld_addr), .ld_data(ld_data), .ld_last(ld_last),
    .st_valid(st_valid), .st_ready(st_ready), .st_slot(st_slot), .st_chan(st_chan),
    .st_addr(st_addr), .st_data(st_data), .st_last(st_last),
    .busy_cycles(sram_busy_cycles), .word_cycles(sram_word_cycles),
    .sram_clk(sram_clk), .sram_addr(sram_addr), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n)
  );

  // Network: packetizer, MAC, RGMII and register requests
  logic net_rb_ack, net_rb_err;
  logic [31:0] net_rb_rdata;

  net_top #(.ENGINES(READ_PORTS)) u_net (
    .eng_clk(eng_clk), .eng_rst(eng_rst_net),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .clk125(clk125), .clk125_rst(c125_rst_net), .clk125_rst_regs(c125_rst_regs), .por_rst(por_rst_125), .rx_clk(rx_clk), .rx_rst(rx_rst_net),
    .reg_clk(reg_clk), .pps_pulse(pps_pulse), .pps_rtc(pps_rtc), .time_seconds(time_seconds),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rb_req(c125_rb_req), .rb_we(c125_rb_we), .rb_addr(c125_rb_addr), .rb_wdata(c125_rb_wdata),
    .rb_ack(net_rb_ack), .rb_rdata(net_rb_rdata), .rb_err(net_rb_err),
    .regreq_valid(regreq_valid), .regreq_we(regreq_we), .regreq_addr(regreq_addr), .regreq_wdata(regreq_wdata),
    .regreq_done(regreq_done), .regreq_rdata(regreq_rdata), .regreq_status(regreq_status),
    .reply_sent(reply_sent),
    .sram_busy_cycles(sram_busy_cycles), .sram_word_cycles(sram_word_cycles)
  );

  // Local buses: each domain ORs its units
  assign dsp_rb_ack    = chan_rb_ack | front_rb_ack;
  assign dsp_rb_rdata  = chan_rb_rdata | front_rb_rdata;
  assign dsp_rb_err    = chan_rb_err | front_rb_err;
  assign eng_rb_ack    = sched_rb_ack;
  assign eng_rb_rdata  = sched_rb_rdata;
  assign eng_rb_err    = sched_rb_err;
  assign c125_rb_ack   = net_rb_ack;
  assign c125_rb_rdata = net_rb_rdata;
  assign c125_rb_err   = net_rb_err;

  // Outputs that only the testbench probes read, or that no register shows yet
  logic pending_unused;
  assign pending_unused = ^{ch_cfg_change, wr_frames_done, reseed_frame, stream_running,
                            sched_cfg_change_valid, sched_cfg_change_frame, sched_cfg_change_chan,
                            sched_cfg_change_regs, sched_cfg_change_control, sched_cfg_change_rate,
                            sched_cfg_change_loop, sched_cfg_change_epoch};

endmodule
