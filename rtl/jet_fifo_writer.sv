module jet_fifo_writer (
  input  logic clk,
  input  logic reset_n,
  input  logic stop,
  input  logic queue_valid,
  input  logic [8:0] queue_base,
  input  logic queue_valid_next,
  input  logic [8:0] queue_base_next,
  output logic queue_pop,
  output logic read_enable,
  output logic [8:0] read_address,
  input  logic [127:0] read_data,
  output logic write_enable,
  output logic [63:0] write_data,
  output logic write_last
);

  logic reading;
  logic [1:0] phase;
  logic [8:0] base;
  logic [1:0] read_phase;
  logic continuing;
  logic reading_next;
  logic fetch_valid;
  logic fetch_high;
  logic fetch_last;
  logic arrive_valid;
  logic arrive_high;
  logic arrive_last;

  // Each entry is read twice, once for each 64-bit half, so the capture
  // registers always hold the half that is written next.
  assign queue_pop = queue_valid & !stop & !reading;
  assign read_phase = reading ? phase : 2'd0;

  // service of one accept, four reads
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      phase <= '0;
    end else if (stop) begin
      reading <= 1'b0;
    end else if (queue_pop) begin
      reading <= 1'b1;
      phase <= 2'd1;
    end else if (reading) begin
      reading <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      base <= queue_base;
    end
  end

  // read address and enable, registered a cycle ahead
  // The macro pins are driven from these registers through the collar mux only. The enable cannot see a test start
  // in its own cycle, so the read of that cycle may still go out. Its data is never written, because the read
  // pipeline below is gated with stop.
  assign continuing = reading & (phase != 2'd3);
  assign reading_next = !stop & (queue_pop | continuing);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= reading_next | queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reading_next) begin
      read_address <= queue_base_next;
    end else if (queue_pop) begin
      read_address <= queue_base;
    end else begin
      // phases 2 and 3 read the second entry
      read_address <= base + 9'd1;
    end
  end

  // read pipeline, data in the capture registers two edges later
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      arrive_valid <= fetch_valid & !stop;
    end
  end

  always_ff @(posedge clk) begin
    fetch_high <= read_phase[0];
    fetch_last <= read_phase == 2'd3;
    arrive_high <= fetch_high;
    arrive_last <= fetch_last;
  end

  // fifo write
  assign write_enable = arrive_valid & !stop;
  assign write_data = arrive_high ? read_data[127:64] : read_data[63:0];
  assign write_last = arrive_last;

endmodule
