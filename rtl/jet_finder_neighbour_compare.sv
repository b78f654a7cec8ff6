module jet_finder_neighbour_compare
  import jet_pkg::*;
(
  input  logic clk,
  input  logic [PARTITION_COLUMNS+1:0][ETA_TOWERS-1:0][SUM_BITS-1:0] window,
  output logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-1:0][SUM_BITS-1:0] own_window,
  output logic [PARTITION_COLUMNS-1:0][ETA_TOWERS-2:0] ge_eta_next,
  output logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:0] ge_phi_next,
  output logic [PARTITION_COLUMNS:0][ETA_TOWERS-2:0] ge_diagonal_up,
  output logic [PARTITION_COLUMNS:0][ETA_TOWERS-1:1] ge_diagonal_down
);

  // Each pair of neighbours is compared once, from its side of lower phi or lower eta. The strict compare seen from the
  // other side is the inverted bit, which the candidate stage takes. Compare columns count from the low halo window.

  // own columns and next eta
  for (genvar column = 0; column < PARTITION_COLUMNS; column++) begin : g_own
    always_ff @(posedge clk) begin
      own_window[column] <= window[column+1];
    end

    for (genvar eta = 0; eta < ETA_TOWERS - 1; eta++) begin : g_eta_next
      always_ff @(posedge clk) begin
        ge_eta_next[column][eta] <= window[column+1][eta] >= window[column+1][eta+1];
      end
    end
  end

  // next phi and the diagonals toward it
  for (genvar column = 0; column <= PARTITION_COLUMNS; column++) begin : g_phi
    for (genvar eta = 0; eta < ETA_TOWERS; eta++) begin : g_phi_next
      always_ff @(posedge clk) begin
        ge_phi_next[column][eta] <= window[column][eta] >= window[column+1][eta];
      end
    end

    for (genvar eta = 0; eta < ETA_TOWERS - 1; eta++) begin : g_diagonal_up
      always_ff @(posedge clk) begin
        ge_diagonal_up[column][eta] <= window[column][eta] >= window[column+1][eta+1];
      end
    end

    for (genvar eta = 1; eta < ETA_TOWERS; eta++) begin : g_diagonal_down
      always_ff @(posedge clk) begin
        ge_diagonal_down[column][eta] <= window[column][eta] >= window[column+1][eta-1];
      end
    end
  end

endmodule
