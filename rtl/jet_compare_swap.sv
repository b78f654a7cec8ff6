module jet_compare_swap
  import jet_pkg::*;
(
  input  candidate_t first_in,
  input  candidate_t second_in,
  output candidate_t higher,
  output candidate_t lower
);

  logic second_wins;

  // sums and positions compared apart, which is shorter than one 14-bit compare of the key
  assign second_wins = (second_in.sum > first_in.sum) || (second_in.sum == first_in.sum && second_in.position < first_in.position);
  assign higher = second_wins ? second_in : first_in;
  assign lower = second_wins ? first_in : second_in;

endmodule
