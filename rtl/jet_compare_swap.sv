module jet_compare_swap
  import jet_pkg::*;
(
  input  candidate_t first_in,
  input  candidate_t second_in,
  output candidate_t higher,
  output candidate_t lower
);

  logic second_wins;

  assign second_wins = sort_key(second_in) > sort_key(first_in);
  assign higher = second_wins ? second_in : first_in;
  assign lower = second_wins ? first_in : second_in;

endmodule
