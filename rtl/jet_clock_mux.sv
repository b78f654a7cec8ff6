module jet_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(clk_a),
    .A1(clk_b),
    .S(select_b),
    .X(clk_out)
  );

endmodule
