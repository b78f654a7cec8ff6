module jet_finder
  import jet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [GRID_COLUMNS*COLUMN_BITS-1:0] grid_tower,
  input  logic grid_valid,
  input  logic [SUM_BITS-1:0] seed_threshold,
  input  logic [1:0] partition_index,
  output logic [LIST_LENGTH*SUM_BITS-1:0] cand_sum,
  output logic [LIST_LENGTH*POSITION_BITS-1:0] cand_position,
  output logic cand_valid,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int LATENCY = 10;

  logic [GRID_COLUMNS-1:0][ETA_TOWERS-1:0][TOWER_BITS-1:0] tower;
  logic [GRID_COLUMNS-3:0][ETA_TOWERS-1:0][SUM_BITS-1:0] window;
  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0][SUM_BITS-1:0] own_window;
  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-2:0] ge_eta_next;
  logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:0] ge_phi_next;
  logic [PARTITION_COLUMNS:0][ETA_TOWERS-2:0] ge_diagonal_up;
  logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:1] ge_diagonal_down;
  candidate_t [CANDIDATES-1:0] candidate;
  candidate_t [LIST_LENGTH-1:0] best;
  logic [LATENCY-1:0] valid_stage;
  logic [SUM_BITS-1:0] threshold;
  logic [1:0] partition;

  // input registers
  always_ff @(posedge clk) begin
    tower <= grid_tower;
  end

  // static settings, registered at the pins so that their fan-out stays inside the partition
  always_ff @(posedge clk) begin
    threshold <= seed_threshold;
    partition <= partition_index;
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:0], grid_valid};
    end
  end

  jet_finder_window u_window (
    .clk(clk),
    .tower(tower),
    .window(window)
  );

  jet_finder_neighbour_compare u_compare (
    .clk(clk),
    .window(window),
    .own_window(own_window),
    .ge_eta_next(ge_eta_next),
    .ge_phi_next(ge_phi_next),
    .ge_diagonal_up(ge_diagonal_up),
    .ge_diagonal_down(ge_diagonal_down)
  );

  jet_finder_candidate_select u_select (
    .clk(clk),
    .seed_threshold(threshold),
    .partition_index(partition),
    .own_window(own_window),
    .ge_eta_next(ge_eta_next),
    .ge_phi_next(ge_phi_next),
    .ge_diagonal_up(ge_diagonal_up),
    .ge_diagonal_down(ge_diagonal_down),
    .candidate(candidate)
  );

  jet_finder_sort u_sort (
    .clk(clk),
    .candidate(candidate),
    .best(best)
  );

  // candidate list
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_list
    assign cand_sum[SUM_BITS*index +: SUM_BITS] = best[index].sum;
    assign cand_position[POSITION_BITS*index +: POSITION_BITS] = best[index].position;
  end

  assign cand_valid = valid_stage[LATENCY-1];

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
