module jet_merge_tree
  import jet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic grid_sector,
  input  logic [CROSSING_BITS-1:0] grid_crossing,
  input  logic [PARTITIONS-1:0] partition_valid,
  input  logic [PARTITIONS*LIST_LENGTH*SUM_BITS-1:0] partition_sum,
  input  logic [PARTITIONS*LIST_LENGTH*POSITION_BITS-1:0] partition_position,
  output logic list_valid,
  output logic list_sector,
  output logic [CROSSING_BITS-1:0] list_crossing,
  output logic [LIST_LENGTH*SUM_BITS-1:0] list_sum,
  output logic [LIST_LENGTH*POSITION_BITS-1:0] list_position
);

  // edges 2 to 16, from the masked grid registers to the candidate registers
  localparam int DELAY_STAGES = 15;

  logic sector_delay [DELAY_STAGES];
  logic [CROSSING_BITS-1:0] crossing_delay [DELAY_STAGES];
  candidate_t [LIST_LENGTH-1:0] partition_list [PARTITIONS];
  candidate_t [LIST_LENGTH-1:0] captured_list [PARTITIONS];
  logic [PARTITIONS-1:0] captured_valid;
  candidate_t [LIST_LENGTH-1:0] low_list;
  candidate_t [LIST_LENGTH-1:0] high_list;
  candidate_t [LIST_LENGTH-1:0] final_list;
  logic low_valid;
  logic high_valid;
  logic final_valid;
  logic [LIST_LENGTH*SUM_BITS-1:0] final_sum;
  logic [LIST_LENGTH*POSITION_BITS-1:0] final_position;

  // sector and crossing delay
  always_ff @(posedge clk) begin
    sector_delay[0] <= grid_sector;
    crossing_delay[0] <= grid_crossing;
    for (int stage = 1; stage < DELAY_STAGES; stage++) begin
      sector_delay[stage] <= sector_delay[stage-1];
      crossing_delay[stage] <= crossing_delay[stage-1];
    end
  end

  // partition lists
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_candidate
      localparam int ENTRY = LIST_LENGTH * partition + index;

      assign partition_list[partition][index] = {partition_sum[SUM_BITS*ENTRY +: SUM_BITS], partition_position[POSITION_BITS*ENTRY +: POSITION_BITS]};
    end
  end

  // list capture beside each partition
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      captured_list[partition] <= partition_list[partition];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
    end else begin
      captured_valid <= partition_valid;
    end
  end

  // partitions 0 and 1
  jet_merge u_merge_low (
    .clk(clk),
    .rst_n(rst_n),
    .first_valid(captured_valid[0]),
    .first_list(captured_list[0]),
    .second_valid(captured_valid[1]),
    .second_list(captured_list[1]),
    .merged_valid(low_valid),
    .merged_list(low_list)
  );

  // partitions 2 and 3
  jet_merge u_merge_high (
    .clk(clk),
    .rst_n(rst_n),
    .first_valid(captured_valid[2]),
    .first_list(captured_list[2]),
    .second_valid(captured_valid[3]),
    .second_list(captured_list[3]),
    .merged_valid(high_valid),
    .merged_list(high_list)
  );

  // final merge
  jet_merge u_merge_final (
    .clk(clk),
    .rst_n(rst_n),
    .first_valid(low_valid),
    .first_list(low_list),
    .second_valid(high_valid),
    .second_list(high_list),
    .merged_valid(final_valid),
    .merged_list(final_list)
  );

  // final list fields
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_output
    assign final_sum[SUM_BITS*index +: SUM_BITS] = final_list[index].sum;
    assign final_position[POSITION_BITS*index +: POSITION_BITS] = final_list[index].position;
  end

  // candidate registers
  // The data registers have no reset, so a reset leaves grids in flight with their candidates. An invalid list is
  // emptied here, once for the whole pipeline.
  always_ff @(posedge clk) begin
    list_sector <= sector_delay[DELAY_STAGES-1];
    list_crossing <= crossing_delay[DELAY_STAGES-1];
    list_sum <= final_valid ? final_sum : '0;
    list_position <= final_valid ? final_position : '0;
  end

  // The valid is cleared at the edge where the core enters reset, from the reset stage one edge ahead, so the list
  // launched at that edge is invalid as before. Cleared from the reset's assertion, it started paths through its clear
  // into the latency buffer's sector history that missed by 0.25 ns in run top-34.
  always_ff @(posedge clk) begin
    list_valid <= rst_early_n & final_valid;
  end

endmodule
