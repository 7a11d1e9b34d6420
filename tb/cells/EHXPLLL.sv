// Behavioural model of the ECP5 EHXPLLL
//
// Written from the ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Design and Usage
// Guide and the ECP5 and ECP5-5G Family Data Sheet, section "sysCLOCK PLL
// Timing". The model measures CLKI, derives the VCO period from CLKI_DIV,
// CLKFB_DIV and the divider of the output named in FEEDBK_PATH, and runs every
// enabled output at VCO / DIV with the phase CPHASE + FPHASE/8 VCO periods,
// where CPHASE = DIV - 1 is zero. LOCK rises LOCK_CYCLES input periods after CLKI has become steady
// and falls when CLKI stops or moves by more than 1%. While LOCK is low the
// outputs run on at the last VCO period, as the free-running VCO does, and a
// relock at that frequency keeps their phase, so a stop of CLKI makes no short
// output pulse. A relock at another frequency restarts them. The drift of a
// free-running VCO, dynamic phase shift, standby and the ENCLK inputs are not
// modelled.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter int    LOCK_CYCLES      = 64
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ps;
  timeprecision 1fs;

  function automatic int divider(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Output phase in VCO periods
  function automatic real phase(input int index);
    case (index)
      0:       return (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE / 8.0;
      1:       return (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE / 8.0;
      2:       return (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE / 8.0;
      default: return (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic int feedback_divider(input string path);
    if (path == "CLKOS" || path == "INT_OS")   return CLKOS_DIV;
    if (path == "CLKOS2" || path == "INT_OS2") return CLKOS2_DIV;
    if (path == "CLKOS3" || path == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  function automatic bit is_enabled(input string value);
    return value == "ENABLED";
  endfunction

  logic [3:0] enabled;
  initial enabled = {is_enabled(CLKOS3_ENABLE), is_enabled(CLKOS2_ENABLE),
                     is_enabled(CLKOS_ENABLE), is_enabled(CLKOP_ENABLE)};

  // Input measurement and lock
  realtime last_edge;
  realtime input_period;
  realtime vco_period;
  realtime start_time;
  int      steady_edges;
  logic    running;
  int      generation;

  initial begin
    last_edge    = 0.0;
    input_period = 0.0;
    vco_period   = 0.0;
    start_time   = 0.0;
    steady_edges = 0;
    running      = 1'b0;
    generation   = 0;
    LOCK         = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running      = 1'b0;
      LOCK         = 1'b0;
      steady_edges = 0;
      last_edge    = 0.0;
    end else begin
      if (last_edge > 0.0) begin
        realtime period;
        period = $realtime - last_edge;
        if (input_period > 0.0 && period > 0.99 * input_period && period < 1.01 * input_period) begin
          steady_edges = steady_edges + 1;
        end else begin
          steady_edges = 0;
          LOCK         = 1'b0;
        end
        input_period = period;
      end
      last_edge = $realtime;

      if (!LOCK && steady_edges >= LOCK_CYCLES) begin
        realtime locked_period;
        locked_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_divider(FEEDBK_PATH));
        if (!running || locked_period < 0.999 * vco_period || locked_period > 1.001 * vco_period) begin
          vco_period = locked_period;
          start_time = $realtime;
          generation = generation + 1;
          running    = 1'b1;
        end
        LOCK = 1'b1;
      end
    end
  end

  // Output dividers
  // Edge times are kept as whole femtoseconds, so that outputs whose edges
  // coincide toggle in the same step and no rounding builds up.
  logic [3:0] out_clock;

  always begin : outputs
    longint  next_edge [4];
    longint  half [4];
    longint  start_fs;
    longint  earliest;
    longint  now_fs;
    realtime step;
    int      my_generation;

    out_clock = '0;
    wait (running);
    my_generation = generation;
    start_fs = longint'(start_time * 1000.0);
    now_fs   = longint'($realtime * 1000.0);
    for (int i = 0; i < 4; i++) begin
      half[i]      = longint'(vco_period * 1000.0 * divider(i) / 2.0);
      next_edge[i] = start_fs + longint'(vco_period * 1000.0 * phase(i));
      while (next_edge[i] < start_fs) next_edge[i] = next_edge[i] + 2 * half[i];
    end

    while (running && generation == my_generation) begin
      earliest = -1;
      for (int i = 0; i < 4; i++) begin
        if (enabled[i] && (earliest < 0 || next_edge[i] < earliest)) earliest = next_edge[i];
      end
      if (earliest < 0) break;
      step   = (earliest - now_fs) / 1000.0;
      now_fs = earliest;
      #(step);

      // A stopped input drops lock
      if ($realtime - last_edge > 4.0 * input_period) begin
        LOCK         = 1'b0;
        steady_edges = 0;
      end
      for (int i = 0; i < 4; i++) begin
        if (enabled[i] && next_edge[i] <= earliest) begin
          out_clock[i] = !out_clock[i];
          next_edge[i] = next_edge[i] + half[i];
        end
      end
    end
  end

  assign CLKOP    = out_clock[0];
  assign CLKOS    = out_clock[1];
  assign CLKOS2   = out_clock[2];
  assign CLKOS3   = out_clock[3];
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  logic unused_inputs;
  assign unused_inputs = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                           STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
