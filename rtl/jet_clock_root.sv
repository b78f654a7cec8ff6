module jet_clock_root (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_sync_n,
  input  logic axi_rst_sync_n,
  output logic clk_core,
  output logic axi_clk,
  output logic axi_phase
);

  logic phase_clear;
  logic phase_next;
  logic divider_enable;
  logic axi_phase_q;
  logic copy_next;
  logic axi_phase_copy;

  // root clock select
  jet_clock_mux u_clock_mux (
    .clk_a(clk),
    .clk_b(scan_clk),
    .select_b(test_mode),
    .clk_out(clk_core)
  );

  // The clear is synchronous because it needs both resets. Their OR on an asynchronous
  // clear pin could glitch low when one is released in the cycle the other is asserted.
  assign phase_clear = !rst_sync_n && !axi_rst_sync_n;
  assign phase_next = phase_clear ? 1'b0 : !axi_phase_q;

  // phase register
  always_ff @(posedge clk_core) begin
    axi_phase_q <= phase_next;
  end

  // The gate stays open while both resets are asserted, so that the AXI domain sees clock edges during its reset.
  assign divider_enable = axi_phase_q || phase_clear;

  // divide by two
  jet_clock_gate u_divider_gate (
    .clk(clk_core),
    .enable(divider_enable),
    .test_enable(test_mode),
    .gated_clk(axi_clk)
  );

  // The copy also reads its own state so that synthesis keeps it as a flop of its own at the
  // north edge. It equals the phase register and, after power-up or a scan load, falls into
  // step with it within two cycles.
  assign copy_next = phase_clear ? 1'b0 : !(axi_phase_q && axi_phase_copy);

  // phase copy
  always_ff @(posedge clk_core) begin
    axi_phase_copy <= copy_next;
  end

  assign axi_phase = axi_phase_copy;

endmodule
