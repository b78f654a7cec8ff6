module jet_finder_sort
  import jet_pkg::*;
(
  input  logic clk,
  input  candidate_t [CANDIDATES-1:0] candidate,
  output candidate_t [LIST_LENGTH-1:0] best
);

  localparam int ENTRIES = BLOCKS;

  candidate_t [ENTRIES-1:0] padded;
  candidate_t [ENTRIES-1:0] layer1;
  candidate_t [ENTRIES-1:0] layer2;
  candidate_t [ENTRIES-1:0] stage1;
  candidate_t [ENTRIES-1:0] layer3;
  candidate_t [ENTRIES-1:0] layer4;
  candidate_t [ENTRIES-1:0] stage2;
  candidate_t [ENTRIES-1:0] layer5;
  candidate_t [ENTRIES-1:0] layer6;
  candidate_t [ENTRIES-1:0] stage3;
  candidate_t [LIST_LENGTH-1:0] layer7;
  candidate_t [LIST_LENGTH-1:0] layer8;
  candidate_t [LIST_LENGTH-1:0] stage4;
  candidate_t [LIST_LENGTH-1:0] layer9;
  candidate_t [LIST_LENGTH-1:0] layer10;

  // pad with empty candidates
  for (genvar index = 0; index < ENTRIES; index++) begin : g_pad
    if (index < CANDIDATES) begin : g_candidate
      assign padded[index] = candidate[index];
    end else begin : g_empty
      assign padded[index] = '0;
    end
  end

  // sorted runs of two, merge to four
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(2), .DISTANCE(1)) u_layer1 (.entry_in(padded), .entry_out(layer1));
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(4), .DISTANCE(2)) u_layer2 (.entry_in(layer1), .entry_out(layer2));

  always_ff @(posedge clk) begin
    stage1 <= layer2;
  end

  // sorted runs of four, merge to eight
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(4), .DISTANCE(1)) u_layer3 (.entry_in(stage1), .entry_out(layer3));
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(8), .DISTANCE(4)) u_layer4 (.entry_in(layer3), .entry_out(layer4));

  always_ff @(posedge clk) begin
    stage2 <= layer4;
  end

  // sorted runs of eight
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(8), .DISTANCE(2)) u_layer5 (.entry_in(stage2), .entry_out(layer5));
  jet_finder_sort_layer #(.ENTRIES(ENTRIES), .BLOCK(8), .DISTANCE(1)) u_layer6 (.entry_in(layer5), .entry_out(layer6));

  always_ff @(posedge clk) begin
    stage3 <= layer6;
  end

  // final merge, best eight only
  // The first merge layer puts the best eight, in bitonic order, on the higher outputs of its compares, so the lower
  // outputs are left open and only eight entries go on.
  for (genvar index = 0; index < LIST_LENGTH; index++) begin : g_best_half
    jet_compare_swap u_compare_swap (
      .first_in(stage3[index]),
      .second_in(stage3[index+LIST_LENGTH]),
      .higher(layer7[index]),
      .lower()
    );
  end

  jet_finder_sort_layer #(.ENTRIES(LIST_LENGTH), .BLOCK(ENTRIES), .DISTANCE(4)) u_layer8 (.entry_in(layer7), .entry_out(layer8));

  always_ff @(posedge clk) begin
    stage4 <= layer8;
  end

  jet_finder_sort_layer #(.ENTRIES(LIST_LENGTH), .BLOCK(ENTRIES), .DISTANCE(2)) u_layer9 (.entry_in(stage4), .entry_out(layer9));
  jet_finder_sort_layer #(.ENTRIES(LIST_LENGTH), .BLOCK(ENTRIES), .DISTANCE(1)) u_layer10 (.entry_in(layer9), .entry_out(layer10));

  // output registers
  always_ff @(posedge clk) begin
    best <= layer10;
  end

endmodule
