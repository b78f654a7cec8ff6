module jet_sram_256x32 (
  input  logic clk,
  input  logic reset_n,
  input  logic mbist_select_set,
  input  logic mbist_select_clear,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_address,
  input  logic mbist_read,
  input  logic mbist_write,
  input  logic [8:0] mbist_address,
  input  logic mbist_data,
  input  logic mbist_compare,
  input  logic mbist_expect,
  output logic [31:0] read_data,
  output logic mbist_error
);

  logic mbist_in_range;
  logic mbist_select;
  logic port0_select_n;
  logic port0_write_n;
  logic [7:0] port0_address;
  logic [31:0] port0_data;
  logic port1_select_n;
  logic [7:0] port1_address;
  logic [31:0] port0_dout;
  logic [31:0] port1_dout;
  logic [31:0] port0_capture;
  logic [31:0] port1_capture;
  logic compare_enable;
  logic compare_value;
  logic [31:0] expected;
  logic mismatch;

  // The test sweeps 512 addresses, so the upper half deselects this macro.
  assign mbist_in_range = !mbist_address[8];

  // The select sits beside the collar's muxes. One select for all six collars drove about 318 loads along the SRAM
  // column, and its paths into readout RAM 1 missed by 0.49 ns after repair in run top-30. It is cleared at a clock
  // edge, because a clear from the reset's assertion would start paths through the muxes into the macro. The register
  // is kept, since synthesis otherwise merges the six equal selects into one.
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_select <= 1'b0;
    end else if (mbist_select_set) begin
      mbist_select <= 1'b1;
    end else if (mbist_select_clear) begin
      mbist_select <= 1'b0;
    end
  end

  // input mux, function or mbist
  assign port0_select_n = mbist_select ? !((mbist_read | mbist_write) & mbist_in_range) : !write_enable;
  assign port0_write_n = mbist_select ? !mbist_write : !write_enable;
  assign port0_address = mbist_select ? mbist_address[7:0] : write_address;
  assign port0_data = mbist_select ? {32{mbist_data}} : write_data;
  assign port1_select_n = mbist_select ? !(mbist_read & mbist_in_range) : !read_enable;
  assign port1_address = mbist_select ? mbist_address[7:0] : read_address;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(port0_select_n),
    .web0(port0_write_n),
    .wmask0(4'b1111),
    .addr0(port0_address),
    .din0(port0_data),
    .dout0(port0_dout),
    .clk1(clk),
    .csb1(port1_select_n),
    .addr1(port1_address),
    .dout1(port1_dout)
  );

  // read capture
  // The macro outputs settle 3 ns after the falling edge, so they go straight into these flops.
  always_ff @(posedge clk) begin
    port0_capture <= port0_dout;
    port1_capture <= port1_dout;
  end

  assign read_data = port1_capture;

  // compare both ports
  // The enable and the expected value come from the controller one edge ahead, and the error is registered here, so
  // no path carries the wire to the controller and the compare in one cycle. They need no reset, because the
  // controller's enables are cleared under reset and reach these flops within two edges. The collars' copies are
  // alike, and keep stops synthesis from merging them into one pair of flops far from most macros.
  (* keep *)
  always_ff @(posedge clk) begin
    compare_enable <= mbist_compare;
    compare_value <= mbist_expect;
  end

  assign expected = {32{compare_value}};
  assign mismatch = (port0_capture != expected) | (port1_capture != expected);

  always_ff @(posedge clk) begin
    mbist_error <= compare_enable & mismatch;
  end

endmodule
