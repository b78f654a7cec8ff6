module jet_registers (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic write_strobe,
  input  logic [9:0] write_index,
  input  logic [31:0] write_data,
  input  logic [3:0] write_byte_enable,
  input  logic [9:0] read_index,
  output logic [31:0] read_data,
  input  logic mbist_running,
  input  logic mbist_done,
  input  logic [5:0] mbist_fail,
  input  logic [15:0] accepts_taken,
  input  logic [15:0] accepts_dropped,
  input  logic [15:0] crossings_discarded,
  input  logic [15:0] alignment_errors,
  output logic [8:0] accept_latency,
  output logic [23:0] seed_threshold,
  output logic [511:0] tower_mask,
  output logic start_request
);

  localparam logic [31:0] IDENTITY = 32'h4a455431;
  localparam logic [8:0] LATENCY_DEFAULT = 9'd100;
  localparam logic [8:0] LATENCY_MINIMUM = 9'd24;
  localparam logic [8:0] LATENCY_MAXIMUM = 9'd500;
  localparam logic [5:0] THRESHOLD_DEFAULT = 6'd4;
  localparam int MASK_WORDS = 16;

  logic latency_write;
  logic latency_clk;
  logic [3:0] latency_bytes;
  logic [31:0] latency_merged;
  logic latency_low;
  logic latency_high;
  logic [8:0] latency_clamped;
  logic threshold_write;
  logic latency_gate_enable;
  logic threshold_gate_enable;
  logic threshold_clk;
  logic [5:0] threshold [4];
  logic [MASK_WORDS-1:0] mask_write;
  logic [MASK_WORDS-1:0] mask_clk;
  logic mask_selected;
  logic [31:0] mask_read;

  // accept latency, clamped on write
  // The clamp looks at the whole merged word, so a write of 600 gives 500 and not its low nine bits.
  assign latency_write = write_strobe & (write_index == 10'd1);
  assign latency_bytes = write_byte_enable & {4{latency_write}};
  assign latency_merged[7:0] = latency_bytes[0] ? write_data[7:0] : accept_latency[7:0];
  assign latency_merged[15:8] = latency_bytes[1] ? write_data[15:8] : {7'b0, accept_latency[8]};
  assign latency_merged[23:16] = latency_bytes[2] ? write_data[23:16] : 8'b0;
  assign latency_merged[31:24] = latency_bytes[3] ? write_data[31:24] : 8'b0;

  assign latency_low = latency_merged < {23'b0, LATENCY_MINIMUM};
  assign latency_high = latency_merged > {23'b0, LATENCY_MAXIMUM};
  assign latency_clamped = latency_low ? LATENCY_MINIMUM : (latency_high ? LATENCY_MAXIMUM : latency_merged[8:0]);

  // The two words with defaults other than zero open their gates under reset, so that the default is also loaded by a
  // clock edge. A two-state simulation that starts from zeros sees no falling reset edge.
  assign latency_gate_enable = latency_write || !reset_n;
  assign threshold_gate_enable = threshold_write || !reset_n;

  jet_clock_gate u_latency_gate (
    .clk(clk),
    .enable(latency_gate_enable),
    .test_enable(test_mode),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_latency <= LATENCY_DEFAULT;
    end else begin
      accept_latency <= latency_clamped;
    end
  end

  // seed thresholds, one byte each
  assign threshold_write = write_strobe & (write_index == 10'd2);

  jet_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_gate_enable),
    .test_enable(test_mode),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int part = 0; part < 4; part++) begin
        threshold[part] <= THRESHOLD_DEFAULT;
      end
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (threshold_write && write_byte_enable[part]) begin
          threshold[part] <= write_data[8*part +: 6];
        end
      end
    end
  end

  assign seed_threshold = {threshold[3], threshold[2], threshold[1], threshold[0]};

  // tower masks, words 0 to 7 for sector 0 and 8 to 15 for sector 1
  for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask
    assign mask_write[word] = write_strobe & (write_index == 10'(64 + word));

    jet_clock_gate u_mask_gate (
      .clk(clk),
      .enable(mask_write[word]),
      .test_enable(test_mode),
      .gated_clk(mask_clk[word])
    );

    logic [31:0] mask_value;

    always_ff @(posedge mask_clk[word] or negedge reset_n) begin
      if (!reset_n) begin
        mask_value <= '0;
      end else begin
        for (int part = 0; part < 4; part++) begin
          if (mask_write[word] && write_byte_enable[part]) begin
            mask_value[8*part +: 8] <= write_data[8*part +: 8];
          end
        end
      end
    end

    assign tower_mask[32*word +: 32] = mask_value;
  end

  // test start, one axi_clk cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= write_strobe & (write_index == 10'd4) & write_byte_enable[0] & write_data[0];
    end
  end

  // read data
  assign mask_selected = read_index[9:4] == 6'b000100;
  assign mask_read = tower_mask[32*read_index[3:0] +: 32];

  always_comb begin
    read_data = '0;
    case (read_index)
      10'd0: read_data = IDENTITY;
      10'd1: read_data[8:0] = accept_latency;
      10'd2: begin
        read_data[5:0] = threshold[0];
        read_data[13:8] = threshold[1];
        read_data[21:16] = threshold[2];
        read_data[29:24] = threshold[3];
      end
      10'd4: read_data[0] = mbist_running;
      10'd5: begin
        read_data[5:0] = mbist_fail;
        read_data[8] = mbist_done;
        read_data[9] = mbist_running;
      end
      10'd6: read_data[15:0] = accepts_taken;
      10'd7: read_data[15:0] = accepts_dropped;
      10'd8: read_data[15:0] = crossings_discarded;
      10'd9: read_data[15:0] = alignment_errors;
      default: read_data = mask_selected ? mask_read : '0;
    endcase
  end

endmodule
