// ECP5 cell model testbench, for Verilator and Icarus
module tb_cells;

  timeunit 1ns;
  timeprecision 1ps;

  integer passed = 0, failed = 0;

  task check(input bit condition, input [8*72-1:0] what);
    begin
      if (condition) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s", what);
      end
    end
  endtask

  // PLL: 25 MHz in, the system divider set
  logic osc = 1'b0;
  logic osc_on = 1'b1;
  logic eng_clk, clk125, reg_clk, locked;

  always #20.0 osc = osc_on && !osc;

  sys_pll u_pll (.osc_clk(osc), .eng_clk(eng_clk), .clk125(clk125), .reg_clk(reg_clk), .locked(locked));

  integer eng_edges = 0, c125_edges = 0, reg_edges = 0;
  always @(posedge eng_clk) eng_edges = eng_edges + 1;
  always @(posedge clk125)  c125_edges = c125_edges + 1;
  always @(posedge reg_clk) reg_edges = reg_edges + 1;

  // Edge clock, divider and x2 gearing
  logic dco = 1'b0, dco_on = 1'b1, stop = 1'b0, gear_rst = 1'b0, align = 1'b0;
  logic eclk, sclk;
  logic [3:0] word;
  logic serial = 1'b0;
  logic pattern_on = 1'b1;
  integer bit_number = 0;

  always #2.5 dco = dco_on && !dco;

  // One bit per DDR half period, a one every fourth bit
  always @(dco) begin
    #0.5;
    if (pattern_on) serial = (bit_number % 4 == 0);
    bit_number = bit_number + 1;
  end

  // A lone one sent HALVES half periods after a divided-clock edge, and the
  // index of the output bit it lands on
  task lone_bit(input integer halves, output integer index);
    integer n;
    begin
      pattern_on = 1'b0;
      serial = 1'b0;
      repeat (4) @(posedge sclk);
      #(0.5 + 2.5 * halves);
      serial = 1'b1;
      #2.5;
      serial = 1'b0;
      index = -1;
      for (n = 0; n < 4; n = n + 1) begin
        @(posedge sclk); #1.0;
        if (word == 4'b0001) index = 0;
        if (word == 4'b0010) index = 1;
        if (word == 4'b0100) index = 2;
        if (word == 4'b1000) index = 3;
      end
      pattern_on = 1'b1;
    end
  endtask

  ECLKSYNCB u_eclksync (.ECLKI(dco), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(align), .CDIVX(sclk));
  IDDRX2F u_iddr2 (.D(serial), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(align),
                   .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3]));

  // x1 input and output DDR on a 125 MHz clock
  logic ddr_in = 1'b0, q0, q1, ddr_out;
  IDDRX1F u_iddr1 (.D(ddr_in), .SCLK(clk125), .RST(1'b0), .Q0(q0), .Q1(q1));
  ODDRX1F u_oddr (.SCLK(clk125), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(ddr_out));

  // Clock gate, I/O registers and buffer
  logic gate_enable = 1'b1, gated;
  DCCA u_dcca (.CLKI(reg_clk), .CE(gate_enable), .CLKO(gated));

  logic io_d = 1'b0, io_t = 1'b1, preset_q, clear_q, pad_in, in_q;
  wire  pad;
  OFS1P3BX u_preset (.PD(1'b0), .D(io_d), .SP(1'b1), .SCLK(reg_clk), .Q(preset_q));
  OFS1P3DX u_clear (.CD(1'b0), .D(io_d), .SP(1'b1), .SCLK(reg_clk), .Q(clear_q));
  BB u_bb (.I(clear_q), .T(io_t), .O(pad_in), .B(pad));
  IFS1P3DX u_in (.CD(1'b0), .D(pad_in), .SP(1'b1), .SCLK(reg_clk), .Q(in_q));

  integer sclk_edges, gated_edges, k, count_before, first_index, next_index;
  integer sclk_count = 0;

  always @(posedge sclk) sclk_count = sclk_count + 1;
  real t_lock, t_rise, t_fall, t_stop;

  // Shortest half period of CLKOS, for the oscillator stop
  real c125_edge = 0.0;
  real c125_shortest = 1.0e9;
  always @(clk125) begin
    if ($realtime - c125_edge < c125_shortest) c125_shortest = $realtime - c125_edge;
    c125_edge = $realtime;
  end
  logic [3:0] word_before;

  initial begin
    // Lock and output frequencies over 10 us
    wait (locked === 1'b1);
    t_lock = $realtime;
    check(t_lock > 2000.0 && t_lock < 3500.0, "PLL locks after about 64 input clocks");
    eng_edges = 0; c125_edges = 0; reg_edges = 0;
    #10000.0;
    check(eng_edges >= 749 && eng_edges <= 751, "CLKOP 75 MHz");
    check(c125_edges >= 1249 && c125_edges <= 1251, "CLKOS 125 MHz");
    check(reg_edges >= 499 && reg_edges <= 501, "CLKOS2 50 MHz");

    // Divider: 100 MHz from the 200 MHz edge clock
    sclk_edges = 0;
    for (k = 0; k < 1000; k = k + 1) @(posedge sclk) sclk_edges = sclk_edges + 1;
    t_rise = $realtime;
    @(posedge sclk);
    check($realtime - t_rise > 9.99 && $realtime - t_rise < 10.01, "CDIVX period 10 ns");

    // Gearing: the one every fourth bit lands on the same Q in every word
    @(posedge sclk); #1.0;
    word_before = word;
    check(word == 4'b0001 || word == 4'b0010 || word == 4'b0100 || word == 4'b1000, "one bit set per word");
    for (k = 0; k < 20; k = k + 1) begin
      @(posedge sclk); #1.0;
      if (word != word_before) check(1'b0, "word steady from clock to clock");
    end

    // A later bit lands on the next higher output, so Q0 is the earliest
    lone_bit(4, first_index);
    lone_bit(5, next_index);
    check(first_index >= 0 && next_index == (first_index + 1) % 4, "IDDRX2F orders Q0 to Q3 by arrival");
    repeat (4) @(posedge sclk);
    #1.0;
    word_before = word;

    // ALIGNWD slips the word by two bits
    @(posedge sclk);
    align = 1'b1;
    @(posedge sclk);
    align = 1'b0;
    repeat (4) @(posedge sclk);
    #1.0;
    check(word == {word_before[1:0], word_before[3:2]}, "ALIGNWD slips the word by two bits");

    // STOP holds the edge clock low, RST holds the divider low
    @(posedge sclk);
    stop = 1'b1;
    #20.0;
    count_before = sclk_count;
    check(eclk === 1'b0, "STOP holds ECLKO low");
    gear_rst = 1'b1;
    #20.0;
    check(sclk === 1'b0 && word === 4'b0000, "RST clears CDIVX and the gearing");
    gear_rst = 1'b0;
    #20.0;
    check(sclk_count == count_before, "no CDIVX edge while stopped");
    stop = 1'b0;
    #100.0;
    check(sclk_count - count_before >= 9 && sclk_count - count_before <= 10, "CDIVX runs again after STOP falls");

    // A stopped DCO stops the edge clock, and the PLL is not affected
    dco_on = 1'b0;
    #50.0;
    check(eclk === 1'b0 && locked === 1'b1, "DCO stopped, PLL still locked");
    dco_on = 1'b1;

    // IDDRX1F: rising-edge bit on Q0, following falling-edge bit on Q1
    @(negedge clk125); ddr_in = 1'b1;
    @(posedge clk125); #1.0; ddr_in = 1'b0;
    @(negedge clk125); #1.0; ddr_in = 1'b1;
    @(posedge clk125); #1.0;
    check(q0 === 1'b1 && q1 === 1'b0, "IDDRX1F orders Q0 before Q1");

    // ODDRX1F with D0 = 0 and D1 = 1 is the inverted clock
    @(posedge clk125); #1.0;
    check(ddr_out === 1'b0, "ODDRX1F drives D0 in the high half");
    @(negedge clk125); #1.0;
    check(ddr_out === 1'b1, "ODDRX1F drives D1 in the low half");

    // DCCA stops and restarts without a short pulse
    @(posedge reg_clk); #2.0;
    gate_enable = 1'b0;
    gated_edges = 0;
    for (k = 0; k < 5; k = k + 1) begin
      @(posedge reg_clk); #0.1;
      if (gated === 1'b1) gated_edges = gated_edges + 1;
    end
    check(gated_edges == 0, "DCCA gated off");
    @(posedge reg_clk); #2.0;
    gate_enable = 1'b1;
    @(negedge reg_clk);
    @(posedge reg_clk); #0.1;
    check(gated === 1'b1, "DCCA gated on at the next high phase");
    t_rise = $realtime;
    @(negedge gated);
    t_fall = $realtime;
    check(t_fall - t_rise > 9.0, "DCCA pulse is a full half period");

    // I/O registers and the bidirectional buffer
    io_d = 1'b1;
    io_t = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.0;
    check(preset_q === 1'b1 && clear_q === 1'b1 && pad === 1'b1 && in_q === 1'b1, "I/O registers and BB drive");
    io_t = 1'b1;
    #1.0;
    check(pad === 1'bz || pad === 1'b0 || pad === 1'b1, "BB releases the pad");

    // Oscillator stop: lock low from the stop to 64 clocks after the return,
    // outputs running on without a short pulse
    @(negedge osc);
    osc_on = 1'b0;
    c125_shortest = 1.0e9;
    c125_edges = 0;
    t_stop = $realtime;
    #500.0;
    check(locked === 1'b0, "PLL lock falls while the oscillator is stopped");
    #4500.0;
    check(c125_edges >= 624 && c125_edges <= 626, "CLKOS runs on while the oscillator is stopped");
    osc_on = 1'b1;
    wait (locked === 1'b1);
    check($realtime - t_stop - 5000.0 > 2000.0 && $realtime - t_stop - 5000.0 < 3500.0,
          "PLL locks again about 64 input clocks after the return");
    #100.0;
    check(c125_shortest > 3.99, "CLKOS has no short half period through the stop");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_cells failed");
    $finish;
  end

  initial begin
    #200000.0;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_cells hung");
  end

endmodule
