// Pulse crossing by toggle, outside every reset
module sync_pulse (
  input  logic src_clk,
  input  logic src_pulse,
  input  logic dst_clk,
  output logic dst_pulse
);

  // The toggle and its copies take no reset and start equal from
  // configuration, because a reset of one side alone would make them differ,
  // which reads as a pulse. A pulse that arrives while the destination is in
  // reset is lost there like any other input. src_pulse must start known
  // from configuration as well, or in a four-state run the first src_clk
  // edge leaves the toggle unknown for good.
  /* verilator lint_off PROCASSINIT */
  logic src_toggle = 1'b0;
  (* async_reg = "true" *) logic [1:0] dst_chain = 2'b00;
  logic dst_toggle_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk) begin
    if (src_pulse) src_toggle <= !src_toggle;
  end

  always_ff @(posedge dst_clk) begin
    dst_chain    <= {dst_chain[0], src_toggle};
    dst_toggle_q <= dst_chain[1];
  end

  assign dst_pulse = dst_chain[1] ^ dst_toggle_q;

endmodule
