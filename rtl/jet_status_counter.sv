module jet_status_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17-INCREMENT_BITS){1'b0}}, increment};

  // saturating count
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
