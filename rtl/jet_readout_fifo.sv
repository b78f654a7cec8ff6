module jet_readout_fifo (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic write_enable,
  input  logic write_last,
  output logic [7:0] write_address,
  input  logic read_enable,
  output logic [7:0] read_address,
  output logic read_available,
  output logic read_last
);

  logic [8:0] write_pointer;
  logic [8:0] commit_pointer;
  logic [8:0] read_pointer;

  // pointers, one wrap bit each
  // Only whole crossings are committed, so a crossing cut short by a test start is never read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (write_enable && write_last) begin
        commit_pointer <= write_pointer + 9'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  assign write_address = write_pointer[7:0];
  assign read_address = read_pointer[7:0];
  assign read_available = commit_pointer != read_pointer;
  assign read_last = read_pointer[1:0] == 2'd3;

endmodule
