module jet_merge
  import jet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic first_valid,
  input  candidate_t [LIST_LENGTH-1:0] first_list,
  input  logic second_valid,
  input  candidate_t [LIST_LENGTH-1:0] second_list,
  output logic merged_valid,
  output candidate_t [LIST_LENGTH-1:0] merged_list
);

  candidate_t [LIST_LENGTH-1:0] bitonic;
  candidate_t [LIST_LENGTH-1:0] unused_lower;
  candidate_t [LIST_LENGTH-1:0] layer_four;
  candidate_t [LIST_LENGTH-1:0] half_merged;
  candidate_t [LIST_LENGTH-1:0] layer_two;
  candidate_t [LIST_LENGTH-1:0] layer_one;
  logic half_valid;

  // The larger of first[i] and second[7-i] are the best eight of both lists, in bitonic order.
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_best
    jet_compare_swap u_compare (
      .first_in(first_list[index]),
      .second_in(second_list[LIST_LENGTH-1-index]),
      .higher(bitonic[index]),
      .lower(unused_lower[index])
    );
  end

  // distance four
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_four
    if ((index & 4) == 0) begin : g_pair
      jet_compare_swap u_compare (
        .first_in(bitonic[index]),
        .second_in(bitonic[index+4]),
        .higher(layer_four[index]),
        .lower(layer_four[index+4])
      );
    end
  end

  // first stage register
  always_ff @(posedge clk) begin
    half_merged <= layer_four;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= first_valid && second_valid;
    end
  end

  // distance two
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_two
    if ((index & 2) == 0) begin : g_pair
      jet_compare_swap u_compare (
        .first_in(half_merged[index]),
        .second_in(half_merged[index+2]),
        .higher(layer_two[index]),
        .lower(layer_two[index+2])
      );
    end
  end

  // distance one
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_one
    if ((index & 1) == 0) begin : g_pair
      jet_compare_swap u_compare (
        .first_in(layer_two[index]),
        .second_in(layer_two[index+1]),
        .higher(layer_one[index]),
        .lower(layer_one[index+1])
      );
    end
  end

  // second stage register
  always_ff @(posedge clk) begin
    merged_list <= layer_one;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= half_valid;
    end
  end

endmodule
