module jet_latency_buffer (
  input  logic clk,
  input  logic reset_n,
  input  logic mbist_active,
  input  logic list_valid,
  input  logic list_sector,
  input  logic [11:0] list_crossing,
  input  logic [47:0] list_sum,
  input  logic [63:0] list_position,
  input  logic [8:0] lookup_address,
  output logic lookup_sector,
  output logic write_enable,
  output logic [8:0] write_pointer,
  output logic [127:0] write_data,
  output logic [9:0] fill_count
);

  localparam logic [9:0] FULL = 10'd512;

  // After a reset the first 18 writes hold lists of grids that the reset killed in flight, so the fill count starts
  // with the list of the first grid sampled after the release.
  localparam logic [4:0] FLUSH = 5'd18;

  logic [511:0] sector_history;
  logic [4:0] flush_count;

  // entry layout
  always_comb begin
    write_data = '0;
    for (int index = 0; index < 8; index++) begin
      write_data[14*index+8 +: 6] = list_sum[6*index +: 6];
      write_data[14*index +: 8] = list_position[8*index +: 8];
    end
    write_data[123:112] = list_crossing;
    write_data[124] = list_sector;
    write_data[125] = list_valid;
  end

  // no list is written while the test owns or is about to own the macros
  assign write_enable = !mbist_active;

  // The write pointer is cleared at a clock edge. Its clear would otherwise start paths from the reset's assertion
  // through the accept address adder and into the macros' address pins, which take most of a cycle themselves.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // fill count
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_count <= '0;
      flush_count <= '0;
    end else begin
      if (flush_count != FLUSH) begin
        flush_count <= flush_count + 5'd1;
      end
      if (mbist_active || flush_count != FLUSH) begin
        fill_count <= '0;
      end else if (fill_count != FULL) begin
        fill_count <= fill_count + 10'd1;
      end
    end
  end

  // sector history
  // An empty list stores sector 0, so contents never written by a valid list read as known values.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      sector_history[write_pointer] <= list_sector & list_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_sector <= sector_history[lookup_address];
  end

endmodule
