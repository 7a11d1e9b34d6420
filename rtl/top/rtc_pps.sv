// Relative time counter and 1PPS capture
//
// The RTC counts 10 MHz ticks, one every five reg_clk clocks, from the power-up
// reset on and is never written, so it can cross to other domains as a Gray
// code. At each rising 1PPS edge the RTC is captured and the host's seconds
// value for that edge is published, and both change in the cycle of pps_pulse.
// The whole time base follows the power-up reset only, so a reg_clk reset
// neither moves the time nor makes a 1PPS pulse.
module rtc_pps (
  input  logic        reg_clk,
  input  logic        por_rst,

  input  logic        pps_in,

  input  logic        time_write,
  input  logic [31:0] time_wdata,

  output logic [47:0] rtc,
  output logic        pps_pulse,
  output logic [47:0] pps_rtc,
  output logic [31:0] time_seconds,
  output logic [31:0] time_next,
  output logic [31:0] pps_count
);

  // 10 MHz tick
  logic [2:0] prescale;

  always_ff @(posedge reg_clk) begin
    if (por_rst) begin
      prescale <= '0;
      rtc      <= '0;
    end else if (prescale == 3'd4) begin
      prescale <= '0;
      rtc      <= rtc + 1'b1;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  // 1PPS edge
  // The synchronizer and pps_last clear to 1, so an input already high when
  // the power-up reset ends is not taken for an edge. Its first rise comes at
  // the next second.
  logic pps_sync, pps_last;

  // Cleared from configuration for the packetizer's pulse crossing, which
  // takes no reset (see reset_request in reg_core)
  initial pps_pulse = 1'b0;

  sync_bit #(.RESET_VALUE(1'b1)) u_pps_sync (.clk(reg_clk), .rst(por_rst), .d(pps_in), .q(pps_sync));

  always_ff @(posedge reg_clk) begin
    if (por_rst) begin
      pps_last     <= 1'b1;
      pps_pulse    <= 1'b0;
      pps_rtc      <= '0;
      time_seconds <= '0;
      time_next    <= '0;
      pps_count    <= '0;
    end else begin
      pps_last  <= pps_sync;
      pps_pulse <= pps_sync && !pps_last;

      if (pps_sync && !pps_last) begin
        pps_rtc      <= rtc;
        time_seconds <= time_next;
        pps_count    <= pps_count + 1'b1;
      end

      // A host write wins over the increment at an edge
      if (time_write)                 time_next <= time_wdata;
      else if (pps_sync && !pps_last) time_next <= time_next + 1'b1;
    end
  end

endmodule
