// Rank compare proof wrapper

module top_of_difference_check #(
  parameter int LIMIT = 512
) (
  input  logic [9:0] mj,
  input  logic [9:0] mi,
  input  logic [4:0] pj,
  input  logic [4:0] pi,
  output logic       top_ok,
  output logic       words_ok
);

  // Take the compare functions from the trellis source
  `include "rank_functions.svh"

  logic [9:0] difference;
  logic       expected;
  logic       top;

  assign difference = (mj + 10'(pj)) - (mi + 10'(pi));
  assign expected = difference >= 10'(LIMIT);
  assign top_ok = top == expected;

  // Check the words too, since the guard adds them
  logic [19:0] words;

  assign words = difference_words(mj, mi, pj, pi);
  assign top = top_of_difference(words);
  assign words_ok = 10'(words[19:10] + words[9:0]) == difference;

endmodule
