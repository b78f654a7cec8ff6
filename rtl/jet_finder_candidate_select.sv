module jet_finder_candidate_select
  import jet_pkg::*;
(
  input  logic clk,
  input  logic [SUM_BITS-1:0] seed_threshold,
  input  logic [1:0] partition_index,
  input  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0][SUM_BITS-1:0] own_window,
  input  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-2:0] ge_eta_next,
  input  logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:0] ge_phi_next,
  input  logic [PARTITION_COLUMNS:0][ETA_TOWERS-2:0] ge_diagonal_up,
  input  logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:1] ge_diagonal_down,
  output candidate_t [CANDIDATES-1:0] candidate
);

  localparam int ETA_PAIRS = ETA_TOWERS / 2;
  localparam int REDUCED_PAIRS = BLOCKS - CANDIDATES;

  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0] above_lower;
  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0] not_below_higher;
  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0] above_threshold;
  logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0] maximum;
  candidate_t [BLOCKS-1:0] block;
  candidate_t [CANDIDATES-1:0] candidate_next;

  // local maxima over threshold
  // Beyond the eta edges the windows read zero, so the compares against higher positions there always pass, and those
  // against lower positions pass for every window over the threshold. Both are tied to one.
  for (genvar column = 0; column < PARTITION_COLUMNS; column++) begin : g_column
    assign not_below_higher[column] = {1'b1, ge_eta_next[column]}
                                    & ge_phi_next[column+1]
                                    & {1'b1, ge_diagonal_up[column+1]}
                                    & {ge_diagonal_down[column+1], 1'b1};
    assign above_lower[column] = {~ge_eta_next[column], 1'b1}
                               & ~ge_phi_next[column]
                               & {~ge_diagonal_up[column], 1'b1}
                               & {1'b1, ~ge_diagonal_down[column]};

    for (genvar eta = 0; eta < ETA_TOWERS; eta++) begin : g_eta
      assign above_threshold[column][eta] = own_window[column][eta] > seed_threshold;
    end

    assign maximum[column] = above_lower[column] & not_below_higher[column] & above_threshold[column];
  end

  // one candidate per 2x2 block
  // Two maxima are never neighbours, so at most one flag of a block is set and an and-or select is enough.
  for (genvar index = 0; index < BLOCKS; index++) begin : g_block
    localparam int COLUMN_PAIR = index / ETA_PAIRS;
    localparam int ETA_PAIR = index % ETA_PAIRS;
    localparam int LOW_COLUMN = 2 * COLUMN_PAIR;
    localparam int LOW_ETA = 2 * ETA_PAIR;

    logic [3:0] flag;
    logic found;
    logic column_offset;
    logic eta_offset;

    assign flag[0] = maximum[LOW_COLUMN][LOW_ETA];
    assign flag[1] = maximum[LOW_COLUMN][LOW_ETA+1];
    assign flag[2] = maximum[LOW_COLUMN+1][LOW_ETA];
    assign flag[3] = maximum[LOW_COLUMN+1][LOW_ETA+1];
    assign found = |flag;
    assign column_offset = flag[2] | flag[3];
    assign eta_offset = flag[1] | flag[3];

    assign block[index].sum = ({SUM_BITS{flag[0]}} & own_window[LOW_COLUMN][LOW_ETA])
                            | ({SUM_BITS{flag[1]}} & own_window[LOW_COLUMN][LOW_ETA+1])
                            | ({SUM_BITS{flag[2]}} & own_window[LOW_COLUMN+1][LOW_ETA])
                            | ({SUM_BITS{flag[3]}} & own_window[LOW_COLUMN+1][LOW_ETA+1]);
    assign block[index].position = found ? {partition_index, 1'(COLUMN_PAIR), column_offset, 3'(ETA_PAIR), eta_offset} : '0;
  end

  // reduce pairs of blocks to the better one
  for (genvar pair = 0; pair < REDUCED_PAIRS; pair++) begin : g_reduce
    jet_compare_swap u_compare_swap (
      .first_in(block[2*pair]),
      .second_in(block[2*pair+1]),
      .higher(candidate_next[pair]),
      .lower()
    );
  end

  for (genvar index = 2 * REDUCED_PAIRS; index < BLOCKS; index++) begin : g_keep
    assign candidate_next[index-REDUCED_PAIRS] = block[index];
  end

  // candidate registers
  always_ff @(posedge clk) begin
    candidate <= candidate_next;
  end

endmodule
