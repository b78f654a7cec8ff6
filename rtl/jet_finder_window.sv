module jet_finder_window
  import jet_pkg::*;
(
  input  logic clk,
  input  logic [GRID_COLUMNS-1:0][ETA_TOWERS-1:0][TOWER_BITS-1:0] tower,
  output logic [GRID_COLUMNS-3:0][ETA_TOWERS-1:0][SUM_BITS-1:0] window
);

  localparam int WINDOW_COLUMNS = GRID_COLUMNS - 2;
  localparam int PHI_SUM_BITS = SUM_BITS - 1;

  logic [WINDOW_COLUMNS-1:0][ETA_TOWERS-1:0][PHI_SUM_BITS-1:0] phi_sum;
  logic [WINDOW_COLUMNS-1:0][ETA_TOWERS+1:0][PHI_SUM_BITS-1:0] phi_sum_padded;

  for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_column

    // phi sums over three columns
    for (genvar eta = 0; eta < ETA_TOWERS; eta++) begin : g_phi_sum
      always_ff @(posedge clk) begin
        phi_sum[column][eta] <= PHI_SUM_BITS'(tower[column][eta]) + PHI_SUM_BITS'(tower[column+1][eta]) + PHI_SUM_BITS'(tower[column+2][eta]);
      end
    end

    // towers beyond both eta edges read zero
    assign phi_sum_padded[column] = {PHI_SUM_BITS'(0), phi_sum[column], PHI_SUM_BITS'(0)};

    // window sums over three eta towers
    for (genvar eta = 0; eta < ETA_TOWERS; eta++) begin : g_window
      always_ff @(posedge clk) begin
        window[column][eta] <= SUM_BITS'(phi_sum_padded[column][eta]) + SUM_BITS'(phi_sum_padded[column][eta+1]) + SUM_BITS'(phi_sum_padded[column][eta+2]);
      end
    end
  end

endmodule
