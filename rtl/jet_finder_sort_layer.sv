module jet_finder_sort_layer
  import jet_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int BLOCK = 2,
  parameter int DISTANCE = 1
) (
  input  candidate_t [ENTRIES-1:0] entry_in,
  output candidate_t [ENTRIES-1:0] entry_out
);

  // Entries index and index + DISTANCE are compared. The better one goes to the lower index where index & BLOCK is
  // zero, otherwise to the higher index, so each sorted run of BLOCK entries is descending.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    if ((index & DISTANCE) == 0) begin : g_pair
      candidate_t higher;
      candidate_t lower;

      jet_compare_swap u_compare_swap (
        .first_in(entry_in[index]),
        .second_in(entry_in[index+DISTANCE]),
        .higher(higher),
        .lower(lower)
      );

      if ((index & BLOCK) == 0) begin : g_descending
        assign entry_out[index] = higher;
        assign entry_out[index+DISTANCE] = lower;
      end else begin : g_ascending
        assign entry_out[index] = lower;
        assign entry_out[index+DISTANCE] = higher;
      end
    end
  end

endmodule
