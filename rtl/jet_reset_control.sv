module jet_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic rst_sync_n,
  output logic axi_rst_sync_n,
  output logic axi_reset_n
);

  logic core_synchronized_n;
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

  assign rst_sync_n = test_mode ? rst_n : core_synchronized_n;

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

  // The axi_clk register is cleared asynchronously by the synchronized reset. With both
  // resets asserted the phase register stops axi_clk, and a sampled assertion would be lost.
  always_ff @(posedge axi_clk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      axi_retimed_n <= 1'b0;
    end else begin
      axi_retimed_n <= 1'b1;
    end
  end

  assign axi_reset_n = test_mode ? axi_rst_n : axi_retimed_n;

endmodule
