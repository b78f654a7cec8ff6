module jet_input_stage
  import jet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PHI_COLUMNS*COLUMN_BITS-1:0] lane_tower,
  input  logic [PHI_COLUMNS-1:0] lane_valid,
  input  logic [PHI_COLUMNS-1:0] lane_sector,
  input  logic [PHI_COLUMNS*CROSSING_BITS-1:0] lane_crossing,
  input  logic [2*PHI_COLUMNS*ETA_TOWERS-1:0] tower_mask,
  output logic [PARTITIONS*GRID_COLUMNS*COLUMN_BITS-1:0] partition_tower,
  output logic grid_valid,
  output logic grid_sector,
  output logic [CROSSING_BITS-1:0] grid_crossing,
  output logic alignment_error
);

  localparam int GRID_TOWERS = PHI_COLUMNS * ETA_TOWERS;

  logic [PHI_COLUMNS*COLUMN_BITS-1:0] lane_tower_q;
  logic [PHI_COLUMNS-1:0] lane_valid_q;
  logic [PHI_COLUMNS-1:0] lane_sector_q;
  logic [PHI_COLUMNS*CROSSING_BITS-1:0] lane_crossing_q;
  logic [PHI_COLUMNS-1:0] first_valid;
  logic lower_valid;
  (* keep *) logic [2*PHI_COLUMNS-1:1] node_valid;
  (* keep *) logic [2*PHI_COLUMNS-1:1] node_sector;
  logic lane_reference_sector;
  logic reference_sector;
  logic [CROSSING_BITS-1:0] reference_crossing;
  logic [CROSSING_BITS:0] lane_tag;
  logic [CROSSING_BITS:0] tag_has_one;
  logic [CROSSING_BITS:0] tag_has_zero;
  logic [GRID_TOWERS-1:0] sector_mask;
  logic [GRID_TOWERS-1:0] tower_enable;
  logic [PHI_COLUMNS*COLUMN_BITS-1:0] masked_tower;
  logic [PHI_COLUMNS*COLUMN_BITS-1:0] grid_tower;

  // lane registers
  always_ff @(posedge clk) begin
    lane_tower_q <= lane_tower;
    lane_sector_q <= lane_sector;
    lane_crossing_q <= lane_crossing;
  end

  // Sector of the lowest valid lane at the ports, picked by a tree of lane pairs. The lanes span the whole west edge,
  // and as a priority chain lane 15 came through eight gates after its wire and missed setup (run top-28). The nodes
  // are kept, because synthesis otherwise maps the tree back into a chain of seven gates.
  // Node n has the lower lanes in node 2n and the higher in node 2n+1, and lane k is leaf PHI_COLUMNS+k.
  assign node_valid[2*PHI_COLUMNS-1:PHI_COLUMNS] = lane_valid;
  assign node_sector[2*PHI_COLUMNS-1:PHI_COLUMNS] = lane_valid & lane_sector;

  for (genvar node = 1; node < PHI_COLUMNS; node++) begin : g_sector_node
    assign node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
    assign node_sector[node] = node_valid[2*node] ? node_sector[2*node] : node_sector[2*node+1];
  end

  assign lane_reference_sector = node_sector[1];

  // The lane valids are held clear in reset, so the lanes change nothing while rst_n is low
  // and the first sample is taken at the edge after its release.
  // The grid's sector is registered beside them so that the mask select starts at a flop and
  // is not behind the lane priority in the masked grid cycle.
  // Both are cleared at clock edges while rst_n is low, so that no path runs from the reset's
  // assertion through their clears into the lane priority and the masks. The lanes taken at
  // the edge where the core enters reset go no further, since grid_valid is cleared at once.
  always_ff @(posedge clk) begin
    lane_valid_q <= rst_n ? lane_valid : '0;
    reference_sector <= rst_n & lane_reference_sector;
  end

  // lowest valid lane
  always_comb begin
    lower_valid = 1'b0;
    for (int lane = 0; lane < PHI_COLUMNS; lane++) begin
      first_valid[lane] = lane_valid_q[lane] && !lower_valid;
      lower_valid = lower_valid || lane_valid_q[lane];
    end
  end

  // reference crossing
  always_comb begin
    reference_crossing = '0;
    for (int lane = 0; lane < PHI_COLUMNS; lane++) begin
      reference_crossing = reference_crossing | ({CROSSING_BITS{first_valid[lane]}} & lane_crossing_q[CROSSING_BITS*lane +: CROSSING_BITS]);
    end
  end

  // A valid lane differs from the reference lane exactly when some bit of sector and crossing
  // is one in a valid lane and zero in another. Checking that per bit keeps the reference
  // select out of the path.
  always_comb begin
    tag_has_one = '0;
    tag_has_zero = '0;
    for (int lane = 0; lane < PHI_COLUMNS; lane++) begin
      lane_tag = {lane_sector_q[lane], lane_crossing_q[CROSSING_BITS*lane +: CROSSING_BITS]};
      tag_has_one = tag_has_one | ({(CROSSING_BITS+1){lane_valid_q[lane]}} & lane_tag);
      tag_has_zero = tag_has_zero | ({(CROSSING_BITS+1){lane_valid_q[lane]}} & ~lane_tag);
    end
  end

  // masking
  assign sector_mask = reference_sector ? tower_mask[2*GRID_TOWERS-1:GRID_TOWERS] : tower_mask[GRID_TOWERS-1:0];

  for (genvar lane = 0; lane < PHI_COLUMNS; lane++) begin : g_lane
    for (genvar eta = 0; eta < ETA_TOWERS; eta++) begin : g_tower
      localparam int TOWER = ETA_TOWERS * lane + eta;
      localparam int LOW_BIT = COLUMN_BITS * lane + TOWER_BITS * eta;

      assign tower_enable[TOWER] = lane_valid_q[lane] && !sector_mask[TOWER];
      assign masked_tower[LOW_BIT +: TOWER_BITS] = tower_enable[TOWER] ? lane_tower_q[LOW_BIT +: TOWER_BITS] : '0;
    end
  end

  // masked grid registers
  always_ff @(posedge clk) begin
    grid_tower <= masked_tower;
    grid_sector <= reference_sector;
    grid_crossing <= reference_crossing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      alignment_error <= 1'b0;
    end else begin
      grid_valid <= |lane_valid_q;
      alignment_error <= |(tag_has_one & tag_has_zero);
    end
  end

  // partition k takes columns 4k-2 to 4k+5, wrapping in phi
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    for (genvar column = 0; column < GRID_COLUMNS; column++) begin : g_column
      localparam int PHI = (PARTITION_COLUMNS * partition - HALO_COLUMNS + column + PHI_COLUMNS) % PHI_COLUMNS;
      localparam int OUTPUT_COLUMN = GRID_COLUMNS * partition + column;

      assign partition_tower[COLUMN_BITS*OUTPUT_COLUMN +: COLUMN_BITS] = grid_tower[COLUMN_BITS*PHI +: COLUMN_BITS];
    end
  end

endmodule
