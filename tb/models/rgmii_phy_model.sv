// Gigabit RGMII PHY with its internal delays on both directions
//
// Frames sent by the receiver go to the capture file, and the host's frames
// are played on the PHY's own drifting receive clock. phy_rst_n is logged but
// not obeyed, because the receiver holds it low for 10.5 ms after power-up,
// longer than most runs.
`timescale 1ns / 1ps
//
// Transmit: the FPGA sends TXC edge-aligned with the data and the PHY samples
// 2 ns after each TXC edge, so the data must be still for 1.0 ns before and
// 0.8 ns after that point (assumed PHY window). Frames go to the capture file.
// Receive: the PHY's own 125 MHz clock, offset by +phy_ppm, and data changing
// 2 ns before each RXC edge. Host frames come from the request file.
// phy_rst_n is logged but not obeyed: the receiver holds it low for 10.5 ms
// after power-up, longer than most runs, so the model keeps its link up.
module rgmii_phy_model (
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl,
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       phy_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_log_pkg::*;

  // Inside an expression Verilator takes $realtime as whole ns, so every
  // read goes through a variable
  function automatic real now();
    real t;
    t = $realtime;
    return t;
  endfunction


  // TXC arrives edge-aligned and the PHY samples 2 ns after each edge, with an
  // assumed window of 1.0 ns before and 0.8 ns after that point
  localparam real SAMPLE_DELAY = 2.0;
  localparam real SETUP = 1.0;
  localparam real HOLD  = 0.8;

  // Transmit side
  int    capture_fd;
  string capture_path;
  real   tx_change = -1.0e9;
  real   last_sample = -1.0e9;
  logic [3:0] low_nibble;
  logic       tx_en;
  logic       tx_err_rise;
  byte unsigned frame [$];
  real   frame_start;
  bit    in_frame;

  initial begin
    if (!$value$plusargs("capture=%s", capture_path)) capture_path = "capture.txt";
    capture_fd = $fopen(capture_path, "w");
    if (capture_fd == 0) $fatal(1, "rgmii_phy_model: cannot open %s", capture_path);
    $fdisplay(capture_fd, "# frames sent by the receiver: start of preamble in ps, bytes after the SFD");
    in_frame = 1'b0;
    tx_en = 1'b0;
  end

  always @(rgmii_txd or rgmii_tx_ctl) begin
    tx_change = now();
    if (now() - last_sample < HOLD && in_frame)
      model_error("PHY", now(), $sformatf("TXD or TX_CTL changed %0.3f ns after the sample point", now() - last_sample));
  end

  task automatic sample_tx(bit rising);
    #(SAMPLE_DELAY);
    last_sample = now();
    if (now() - tx_change < SETUP && (in_frame || rgmii_tx_ctl))
      model_error("PHY", now(), $sformatf("TXD or TX_CTL settled only %0.3f ns before the sample point",
                                   now() - tx_change));
    if (rising) begin
      low_nibble = rgmii_txd;
      tx_en = rgmii_tx_ctl;
    end else begin
      tx_err_rise = rgmii_tx_ctl ^ tx_en;
      take_byte({rgmii_txd, low_nibble}, tx_en, tx_err_rise);
    end
  endtask

  always @(posedge rgmii_txc) fork sample_tx(1'b1); join_none
  always @(negedge rgmii_txc) fork sample_tx(1'b0); join_none

  function automatic void take_byte(byte unsigned value, logic enable, logic error);
    // Unknown pins outside a frame are left to the testbench's check after reset
    if ((^{value, enable, error}) === 1'bx) begin
      if (in_frame) model_error("PHY", now(), "unknown value on the transmit pins inside a frame");
      return;
    end
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_start = now() - 6.0;
        frame.delete();
      end
      if (error) model_error("PHY", now(), "TX_ER asserted inside a frame");
      frame.push_back(value);
    end else if (in_frame) begin
      in_frame = 1'b0;
      end_frame();
    end
  endfunction

  function automatic void end_frame();
    int sfd;
    sfd = -1;
    for (int i = 0; i < frame.size(); i++) begin
      if (frame[i] == 8'hD5) begin
        sfd = i;
        break;
      end
      if (frame[i] != 8'h55) break;
    end
    if (sfd != 7) begin
      model_error("PHY", now(), $sformatf("frame at %0.1f ns without 7 preamble bytes and the SFD", frame_start));
      return;
    end
    $fdisplay(capture_fd, "FRAME %0d %0d", longint'(frame_start * 1000.0), frame.size() - 8);
    for (int i = 8; i < frame.size(); i += 16) begin
      string line;
      line = "";
      for (int j = i; j < i + 16 && j < frame.size(); j++) line = {line, $sformatf("%02x ", frame[j])};
      $fdisplay(capture_fd, "%s", line);
    end
  endfunction

  function automatic void close_capture();
    if (in_frame) model_error("PHY", now(), "run ended inside a transmitted frame");
    $fdisplay(capture_fd, "END");
    $fclose(capture_fd);
  endfunction

  // A pin that starts at its configuration value has no edge at time 0, so
  // its level is logged once the first nanosecond has passed without one
  bit phy_reset_logged = 1'b0;

  always @(phy_rst_n) begin
    event_line($sformatf("PHY_RESET %0d %0d", ps(now()), phy_rst_n));
    phy_reset_logged = 1'b1;
  end

  initial begin
    #1;
    if (!phy_reset_logged) event_line($sformatf("PHY_RESET 0 %0d", phy_rst_n));
  end

  // Receive side: data change 2 ns before each RXC edge
  real   rx_half;
  real   ppm;
  string request_path;
  int    request_fd;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rxd = 4'b1101;         // in-band status: link up, 1000 Mb/s, full duplex
    rgmii_rx_ctl = 1'b0;
    if (!$value$plusargs("phy_ppm=%f", ppm)) ppm = 0.0;
    rx_half = 4.0 / (1.0 + ppm * 1.0e-6);
    #1.3;
    forever begin
      #(rx_half);
      rgmii_rxc = ~rgmii_rxc;
    end
  end

  // One byte: low nibble and RX_DV for the rising edge, high nibble and
  // RX_DV xor RX_ER for the falling edge, each set half a half-period early
  task automatic send_byte(byte unsigned value, logic valid);
    @(negedge rgmii_rxc);
    #(rx_half / 2.0);
    rgmii_rxd = valid ? value[3:0] : 4'b1101;
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #(rx_half / 2.0);
    rgmii_rxd = valid ? value[7:4] : 4'b1101;
    rgmii_rx_ctl = valid;
  endtask

  // Reset edges of the receiver's domains (dsp, eng, clk125, rx, reg), set by
  // the testbench, so a host frame can be sent relative to one
  real reset_edge_ns [2][5];
  initial begin
    for (int level = 0; level < 2; level++)
      for (int domain = 0; domain < 5; domain++) reset_edge_ns[level][domain] = -1.0;
  end

  function automatic void reset_edge(int domain, int level, real at_ns);
    reset_edge_ns[level][domain] = at_ns;
  endfunction

  initial begin
    longint time_ns;
    longint offset_ns;
    int domain;
    int level;
    int length;
    int value;
    string word;
    byte unsigned bytes [$];

    if (!$value$plusargs("requests=%s", request_path)) $fatal(1, "rgmii_phy_model: +requests=<file> missing");
    request_fd = $fopen(request_path, "r");
    if (request_fd == 0) $fatal(1, "rgmii_phy_model: cannot open %s", request_path);

    forever begin
      if ($fscanf(request_fd, "%s", word) != 1) $fatal(1, "rgmii_phy_model: %s ends without END", request_path);
      if (word == "END") break;
      if (word[0] == "#") begin
        void'($fgets(word, request_fd));
        continue;
      end
      offset_ns = -1;
      if (word == "AFTER") begin
        if ($fscanf(request_fd, "%d %d %d %d %d", time_ns, domain, level, offset_ns, length) != 5 ||
            domain < 0 || domain > 4 || level < 0 || level > 1 || offset_ns < 0)
          $fatal(1, "rgmii_phy_model: bad AFTER line in %s", request_path);
      end else if (word != "FRAME" || $fscanf(request_fd, "%d %d", time_ns, length) != 2) begin
        $fatal(1, "rgmii_phy_model: bad request line at '%s'", word);
      end
      bytes.delete();
      for (int i = 0; i < length; i++) begin
        if ($fscanf(request_fd, "%h", value) != 1) $fatal(1, "rgmii_phy_model: short frame in %s", request_path);
        bytes.push_back(value[7:0]);
      end

      if (real'(time_ns) > now()) #(real'(time_ns) - now());

      // A triggered frame waits for the first reset edge after its earliest time
      if (offset_ns >= 0) begin
        while (reset_edge_ns[level][domain] < real'(time_ns)) @(posedge rgmii_rxc);
        if (reset_edge_ns[level][domain] + real'(offset_ns) > now())
          #(reset_edge_ns[level][domain] + real'(offset_ns) - now());
      end
      event_line($sformatf("RX_FRAME %0d %0d", ps(now()), length));
      for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1);
      send_byte(8'hD5, 1'b1);
      foreach (bytes[i]) send_byte(bytes[i], 1'b1);
      for (int i = 0; i < 12; i++) send_byte(8'h00, 1'b0);
    end
  end

endmodule
