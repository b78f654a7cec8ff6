module jet_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic rst_sync_n,
  output logic rst_early_n,
  output logic core_open,
  output logic axi_rst_sync_n,
  output logic axi_reset_n
);

  logic core_synchronized_n;
  logic [1:0] core_delay_n;
  logic axi_synchronized_n;
  logic axi_retimed_n;

  // core reset
  jet_synchronizer #(
    .STAGES(2),
    .WIDTH(1)
  ) u_core_synchronizer (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_synchronized_n)
  );

  // The core enters reset two edges after the synchronizer output falls. In that time the AXI slave lowers its
  // readies for clk registers, so that no access completes into a core that is in reset.
  always_ff @(posedge clk) begin
    core_delay_n <= {core_delay_n[0], core_synchronized_n};
  end

  assign rst_sync_n = test_mode ? rst_n : core_delay_n[1];

  // one edge ahead of the core reset, for the registers that it clears at a clock edge as the core enters reset
  assign rst_early_n = test_mode ? rst_n : core_delay_n[0];

  // low from the synchronizer's assertion to the core's release
  assign core_open = test_mode ? rst_n : core_synchronized_n & core_delay_n[0] & core_delay_n[1];

  // axi reset on clk
  jet_synchronizer #(
    .STAGES(2),
    .WIDTH(1)
  ) u_axi_synchronizer (
    .clk(clk),
    .data_in(axi_rst_n),
    .data_out(axi_synchronized_n)
  );

  assign axi_rst_sync_n = test_mode ? axi_rst_n : axi_synchronized_n;

  // The AXI domain takes the reset at an axi_clk edge, so that its outputs change a whole axi_clk cycle before the
  // master samples them.
  always_ff @(posedge axi_clk) begin
    axi_retimed_n <= axi_rst_sync_n;
  end

  assign axi_reset_n = test_mode ? axi_rst_n : axi_retimed_n;

endmodule
