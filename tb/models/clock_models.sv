// 25 MHz oscillator with a frequency offset
`timescale 1ns / 1ps
module osc_model (
  output logic osc_25m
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

  real ppm;
  real half_ns;

  // One stop of the oscillator, held low, from the first falling edge at or
  // after osc_stop_ns
  longint stop_ns;
  longint stop_length_ns;
  bit     stop_pending;

  initial begin
    if (!$value$plusargs("osc_ppm=%f", ppm)) ppm = 0.0;
    stop_pending = $value$plusargs("osc_stop_ns=%d", stop_ns) != 0;
    if (stop_pending && !$value$plusargs("osc_stop_length_ns=%d", stop_length_ns))
      $fatal(1, "osc_model: +osc_stop_ns without +osc_stop_length_ns");
    half_ns = 20.0 / (1.0 + ppm * 1.0e-6);
    osc_25m = 1'b0;
    #(half_ns * 0.37);
    forever begin
      osc_25m = 1'b1;
      #(half_ns);
      osc_25m = 1'b0;
      #(half_ns);

      if (stop_pending && now() >= real'(stop_ns)) begin
        event_line($sformatf("OSC_STOP %0d %0d", ps(now()), stop_length_ns));
        #(real'(stop_length_ns));
        event_line($sformatf("OSC_RESUME %0d", ps(now())));
        stop_pending = 1'b0;
      end
    end
  end

endmodule

// 1PPS with a 10 us pulse. Simulation runs set a period far below one second
// so that several edges fall inside a run.
module pps_model (
  output logic pps_in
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


  longint first_ns;
  longint period_ns;

  initial begin
    pps_in = 1'b0;
    if (!$value$plusargs("pps_first_ns=%d", first_ns)) first_ns = 300_000;
    if (!$value$plusargs("pps_period_ns=%d", period_ns)) period_ns = 1_000_000;
    #(real'(first_ns));
    forever begin
      pps_in = 1'b1;
      event_line($sformatf("PPS %0d", ps(now())));
      #10_000;
      pps_in = 1'b0;
      #(real'(period_ns) - 10_000.0);
    end
  end

endmodule
