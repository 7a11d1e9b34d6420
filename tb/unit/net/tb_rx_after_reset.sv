// Directed case: frames right after a clk125 reset, an rx_clk reset, and during a clk125 reset
//
// The unit gets each reset through two flops of its clock, as from reset_copy
// in the top, and frame times are taken from the root's release.
`timescale 1ns / 1ps
module tb_rx_after_reset;

  import net_pkg::crc32_byte;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Clocks, with rx_clk slightly slow against clk125
  logic eng_clk = 1'b0, clk125 = 1'b0, rx_clk = 1'b0, reg_clk = 1'b0;

  always #6.667 eng_clk = !eng_clk;
  always #4.0   clk125  = !clk125;
  always #4.003 rx_clk  = !rx_clk;
  always #10.0  reg_clk = !reg_clk;

  logic eng_rst = 1'b1, clk125_rst, por_rst = 1'b1, rx_rst;

  // Root resets from a flop, as the reset controller's synchronizer gives
  // them, and the unit's copies two clocks later. The trials only set the
  // request levels and read the release time from the root's own edge,
  // because a root written straight from a trial raced its copy in Verilator
  // and left the copy one clock short.
  logic       clk125_request = 1'b1, rx_request = 1'b1;
  logic       clk125_root = 1'b1, rx_root = 1'b1;
  logic [1:0] clk125_copy = '1, rx_copy = '1;
  realtime    clk125_released, rx_released;

  always @(posedge clk125) begin
    clk125_root <= clk125_request;
    clk125_copy <= {clk125_copy[0], clk125_root};
  end

  always @(posedge rx_clk) begin
    rx_root <= rx_request;
    rx_copy <= {rx_copy[0], rx_root};
  end

  always @(negedge clk125_root) clk125_released = $realtime;
  always @(negedge rx_root)     rx_released     = $realtime;

  assign clk125_rst = clk125_copy[1];
  assign rx_rst     = rx_copy[1];

  // Engine side idle
  logic [4:0]  out_valid = '0, out_last = '0, out_ready;
  logic [35:0] out_data [5];

  initial for (int e = 0; e < 5; e++) out_data[e] = '0;

  logic        pps_pulse = 1'b0;
  logic [47:0] pps_rtc = '0;
  logic [31:0] time_seconds = '0;

  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;

  logic        rb_req = 1'b0, rb_we = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_err;
  logic [31:0] rb_rdata;

  logic        regreq_valid, regreq_we, regreq_done = 1'b0, reply_sent;
  logic [15:0] regreq_addr;
  logic [31:0] regreq_wdata, regreq_rdata = '0;
  logic [1:0]  regreq_status = '0;
  logic [31:0] sram_busy_cycles = '0, sram_word_cycles = '0;

  logic clk125_rst_regs;
  assign clk125_rst_regs = clk125_rst;

  net_top #(.ENGINES(5)) dut (.*);

  // ARP request for 192.168.10.2 from 02:00:00:00:00:99 at 192.168.10.1
  logic [7:0] frame [72];
  int         frame_length;

  initial begin
    logic [7:0]  body [60];
    logic [31:0] crc;
    body = '{default: 8'h00};
    for (int i = 0; i < 6; i++) body[i] = 8'hFF;
    body[6:11]  = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h99};
    body[12:13] = '{8'h08, 8'h06};
    body[14:21] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};
    body[22:27] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h99};
    body[28:31] = '{8'd192, 8'd168, 8'd10, 8'd1};
    body[38:41] = '{8'd192, 8'd168, 8'd10, 8'd2};
    for (int i = 0; i < 7; i++) frame[i] = 8'h55;
    frame[7] = 8'hD5;
    crc = '1;
    for (int i = 0; i < 60; i++) begin
      frame[8 + i] = body[i];
      crc = crc32_byte(crc, body[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[68 + i] = crc[8*i +: 8];
    frame_length = 72;
  end

  // Each nibble changes a quarter period before the rx_clk edge that samples
  // it, as with the PHY's receive delay on
  realtime frame_start;

  task automatic send_frame();
    for (int i = 0; i < frame_length; i++) begin
      @(negedge rx_clk);
      #2.0;
      if (i == 0) frame_start = $realtime;
      rgmii_rxd    = frame[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rx_clk);
      #2.0;
      rgmii_rxd    = frame[i][7:4];
      rgmii_rx_ctl = 1'b1;
    end
    @(negedge rx_clk);
    #2.0;
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
  endtask

  // Counters on the clk125 local bus
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk125);
    rb_req  <= 1'b1;
    rb_we   <= 1'b0;
    rb_addr <= address;
    @(posedge clk125);
    rb_req <= 1'b0;
    while (!rb_ack) @(posedge clk125);
    value = rb_rdata;
  endtask

  // Frames sent on the transmit side, counted by their start
  int frames_out = 0;
  logic tx_en_last = 1'b0;

  always @(posedge clk125) begin
    if (dut.gmii_tx_en && !tx_en_last) frames_out++;
    tx_en_last <= dut.gmii_tx_en;
  end

  // The frame parser must take nothing while clk125_rst is asserted
  int taken_in_reset = 0;

  always @(posedge clk125) begin
    if (clk125_rst && dut.u_core.rx_valid && dut.u_core.rx_ready) taken_in_reset++;
  end

  // One trial: pulse the root for 2.56 us, as the reset controller does, and
  // start the frame's preamble about the given time from the root's release
  // (negative while it is still asserted). The preamble's actual start from
  // the release is returned in offset_ns.
  task automatic trial(input bit rx_side, input int start_ns, output bit received_one, output real offset_ns);
    logic [31:0] received, overflow, received_before, overflow_before;
    int          out_before;
    realtime     release_time;
    string       name;

    name = $sformatf("%s reset, frame at %0d ns", rx_side ? "rx_clk" : "clk125", start_ns);
    repeat (40) @(posedge clk125);
    read_register(16'h0110, received_before);
    read_register(16'h0113, overflow_before);
    out_before = frames_out;

    fork
      begin
        if (rx_side) begin
          @(posedge rx_clk);
          rx_request <= 1'b1;
          repeat (320) @(posedge rx_clk);
          rx_request <= 1'b0;
          repeat (3) @(posedge rx_clk);
          release_time = rx_released;
        end else begin
          @(posedge clk125);
          clk125_request <= 1'b1;
          repeat (320) @(posedge clk125);
          clk125_request <= 1'b0;
          repeat (3) @(posedge clk125);
          release_time = clk125_released;
        end
      end
      begin
        #(2560.0 + real'(start_ns));
        send_frame();
      end
    join

    offset_ns = frame_start - release_time;
    repeat (400) @(posedge clk125);
    read_register(16'h0110, received);
    read_register(16'h0113, overflow);
    if (!rx_side) begin
      received_before = 0;
      overflow_before = 0;
    end
    received_one = received == received_before + 1 && overflow == overflow_before &&
                   frames_out == out_before + 1;
    if (!received_one)
      $display("%s: lost, preamble at %0.1f ns (RX_FRAMES +%0d, RX_OVERFLOW +%0d, answers %0d)", name, offset_ns,
               received - received_before, overflow - overflow_before, frames_out - out_before);
  endtask

  // A frame whose preamble starts less than one rx_clk period before the
  // root's release, or later, must be received, answered and counted in
  // RX_FRAMES with nothing in RX_OVERFLOW. The period is the room we keep for a
  // synchronizer that resolves a clock late in the device. The frames step by
  // 1 ns while rx_clk drifts about 5 ns against clk125 per trial, so the
  // trials near the release meet it at many phases.
  task automatic sweep(input bit rx_side, input int first_ns, input int last_ns);
    bit  got;
    real offset_ns;
    real earliest = 1.0e9, latest_lost = -1.0e9;
    int  lost_after = 0;
    for (int d = first_ns; d <= last_ns; d++) begin
      trial(rx_side, d, got, offset_ns);
      if (got && offset_ns < earliest) earliest = offset_ns;
      if (!got && offset_ns > latest_lost) latest_lost = offset_ns;
      if (!got && offset_ns >= -8.0) lost_after++;
    end
    check(lost_after == 0, $sformatf("%s reset: %0d frames starting later than 8 ns before its release were lost",
                                     rx_side ? "rx_clk" : "clk125", lost_after));
    $display("%s reset: earliest frame received started %0.1f ns from the root's release, latest lost %0.1f ns",
             rx_side ? "rx_clk" : "clk125", earliest, latest_lost);
  endtask

  initial begin
    repeat (10) @(posedge clk125);
    {eng_rst, clk125_request, por_rst, rx_request} <= '0;
    repeat (200) @(posedge clk125);

    sweep(1'b0, -160, 400);
    sweep(1'b1, -160, 200);

    check(taken_in_reset == 0, $sformatf("%0d bytes taken by the parser during clk125_rst", taken_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
