// reg_clk register block: identity, resets, RTC, 1PPS, ADC monitor and setup, MDIO
//
// The block answers every address of the 0x0000-0x00FF window one clock after
// rb_req, with rb_err for an address it does not hold. Its settings follow
// reg_rst. The RTC with the 1PPS capture and the clock monitor follow the
// power-up reset only, because a register reset must not move the time base
// or drop the ADC clock.
module reg_core #(
  parameter logic [31:0] IDENTITY = 32'h544C_5258,
  parameter logic [31:0] VERSION  = 32'h0001_0000,
  parameter int          MONITOR_WINDOW = 500,
  parameter int          MONITOR_QUALIFY = 100
) (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        por_rst_reg,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  output logic [5:0]  reset_request,
  input  logic [4:0]  domain_reset,
  input  logic        pll_locked,

  input  logic        pps_in,
  output logic [47:0] rtc,
  output logic        pps_pulse,
  output logic [47:0] pps_rtc,
  output logic [31:0] time_seconds,

  input  logic        dsp_clk,
  output logic        adc_lost,
  output logic        eclk_stop,
  output logic        gear_rst,

  output logic        adc_spi_sclk,
  output logic        adc_spi_csn,
  output logic        adc_spi_sdio_out,
  output logic        adc_spi_sdio_oe,
  input  logic        adc_spi_sdio_in,
  output logic        adc_pdwn,

  output logic        phy_mdc,
  output logic        phy_mdio_out,
  output logic        phy_mdio_oe,
  input  logic        phy_mdio_in,
  input  logic        phy_int_n
);

  // Register addresses
  localparam logic [7:0] A_IDENTITY     = 8'h00;
  localparam logic [7:0] A_VERSION      = 8'h01;
  localparam logic [7:0] A_RESET        = 8'h02;
  localparam logic [7:0] A_STATUS       = 8'h03;
  localparam logic [7:0] A_RTC_LOW      = 8'h04;
  localparam logic [7:0] A_RTC_HIGH     = 8'h05;
  localparam logic [7:0] A_PPS_RTC_LOW  = 8'h06;
  localparam logic [7:0] A_PPS_RTC_HIGH = 8'h07;
  localparam logic [7:0] A_TIME_NEXT    = 8'h08;
  localparam logic [7:0] A_TIME_SECONDS = 8'h09;
  localparam logic [7:0] A_PPS_COUNT    = 8'h0A;
  localparam logic [7:0] A_ADC_MONITOR  = 8'h10;
  localparam logic [7:0] A_ADC_LOSSES   = 8'h11;
  localparam logic [7:0] A_ADC_RETURNS  = 8'h12;
  localparam logic [7:0] A_ADC_SPI      = 8'h20;
  localparam logic [7:0] A_ADC_PDWN     = 8'h21;
  localparam logic [7:0] A_MDIO         = 8'h30;

  logic write, read;
  logic [7:0] offset;

  assign write  = rb_req && rb_we;
  assign read   = rb_req && !rb_we;
  assign offset = rb_addr[7:0];

  // RTC and 1PPS
  logic [31:0] time_next, pps_count;

  rtc_pps u_rtc_pps (
    .reg_clk(reg_clk), .por_rst(por_rst_reg),
    .pps_in(pps_in),
    .time_write(write && offset == A_TIME_NEXT), .time_wdata(rb_wdata),
    .rtc(rtc), .pps_pulse(pps_pulse), .pps_rtc(pps_rtc),
    .time_seconds(time_seconds), .time_next(time_next), .pps_count(pps_count)
  );

  // ADC clock monitor
  logic [15:0] window_count;
  logic        loss_event, return_event;
  logic [31:0] adc_losses, adc_returns;

  adc_clock_monitor #(
    .WINDOW_CYCLES(MONITOR_WINDOW), .QUALIFY_WINDOWS(MONITOR_QUALIFY)
  ) u_monitor (
    .dsp_clk(dsp_clk), .reg_clk(reg_clk), .reg_rst(por_rst_reg),
    .adc_lost(adc_lost), .eclk_stop(eclk_stop), .gear_rst(gear_rst),
    .window_count(window_count), .loss_event(loss_event), .return_event(return_event)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      adc_losses  <= '0;
      adc_returns <= '0;
    end else begin
      if (loss_event)   adc_losses  <= adc_losses + 1'b1;
      if (return_event) adc_returns <= adc_returns + 1'b1;
    end
  end

  // ADC setup port
  logic       spi_busy, spi_init_done;
  logic [7:0] spi_read_data;

  adc_spi u_adc_spi (
    .clk(reg_clk), .rst(reg_rst),
    .start(write && offset == A_ADC_SPI), .frame(rb_wdata[23:0]),
    .busy(spi_busy), .init_done(spi_init_done), .read_data(spi_read_data),
    .sclk(adc_spi_sclk), .csn(adc_spi_csn),
    .sdio_out(adc_spi_sdio_out), .sdio_oe(adc_spi_sdio_oe), .sdio_in(adc_spi_sdio_in)
  );

  // PHY management
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  mdio_master u_mdio (
    .clk(reg_clk), .rst(reg_rst),
    .start(write && offset == A_MDIO), .opcode(rb_wdata[27:26]),
    .phy_address(rb_wdata[25:21]), .reg_address(rb_wdata[20:16]), .write_data(rb_wdata[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe), .mdio_in(phy_mdio_in)
  );

  // Settings and requests
  logic [15:0] rtc_high_latch;
  logic        phy_int_sync;

  sync_bit u_int_sync (.clk(reg_clk), .rst(reg_rst), .d(!phy_int_n), .q(phy_int_sync));

  // The requests start cleared from configuration, as on the device, because
  // the pulse crossings in reset_ctrl take no reset and would otherwise hold
  // an unknown from the first reg_clk edge of a four-state run
  initial reset_request = '0;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reset_request  <= '0;
      adc_pdwn       <= 1'b0;
      rtc_high_latch <= '0;
    end else begin
      reset_request <= (write && offset == A_RESET) ? rb_wdata[5:0] : 6'd0;
      if (write && offset == A_ADC_PDWN) adc_pdwn <= rb_wdata[0];
      if (read && offset == A_RTC_LOW)   rtc_high_latch <= rtc[47:32];
    end
  end

  // Read mux and answer
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (offset)
      A_IDENTITY:     read_value = IDENTITY;
      A_VERSION:      read_value = VERSION;
      A_RESET:        read_value = {27'd0, domain_reset};
      A_STATUS:       read_value = {26'd0, spi_init_done, mdio_busy, spi_busy, phy_int_sync, pll_locked, adc_lost};
      A_RTC_LOW:      read_value = rtc[31:0];
      A_RTC_HIGH:     read_value = {16'd0, rtc_high_latch};
      A_PPS_RTC_LOW:  read_value = pps_rtc[31:0];
      A_PPS_RTC_HIGH: read_value = {16'd0, pps_rtc[47:32]};
      A_TIME_NEXT:    read_value = time_next;
      A_TIME_SECONDS: read_value = time_seconds;
      A_PPS_COUNT:    read_value = pps_count;
      A_ADC_MONITOR:  read_value = {window_count, 14'd0, eclk_stop || gear_rst, adc_lost};
      A_ADC_LOSSES:   read_value = adc_losses;
      A_ADC_RETURNS:  read_value = adc_returns;
      A_ADC_SPI:      read_value = {spi_busy, spi_init_done, 22'd0, spi_read_data};
      A_ADC_PDWN:     read_value = {31'd0, adc_pdwn};
      A_MDIO:         read_value = {mdio_busy, 15'd0, mdio_read_data};
      default:        mapped = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
      rb_err   <= 1'b0;
    end else begin
      rb_ack   <= rb_req;
      rb_err   <= rb_req && !mapped;
      rb_rdata <= (rb_req && !rb_we && mapped) ? read_value : '0;
    end
  end

  // Address bits 15:8 are decoded by the master
  logic unused_address;
  assign unused_address = ^rb_addr[15:8];

endmodule
