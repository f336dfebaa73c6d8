// Trellis unit

module pacd_trellis #(
  parameter int  SURV = 2,
  localparam int NPATH = 16 * SURV,
  localparam int CW = (SURV == 2) ? 2 : 1,
  localparam int SW = (SURV == 2) ? 4 : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     init,
  input  logic                     step,
  input  logic                     frozen,
  input  logic [NPATH-1:0][4:0]    pen0,
  input  logic [NPATH-1:0][4:0]    pen1,
  output logic [NPATH-1:0][CW-1:0] choice,
  output logic [NPATH-1:0][SW-1:0] select,
  output logic [63:0]              decision_word,
  input  logic                     search,
  output logic                     search_done,
  output logic [4:0]               best_path
);

  localparam int NCAND = 2 * SURV;
  localparam int NPAIR = NPATH / 2;
  localparam int PAIR_WIDTH = (SURV == 2) ? 4 : 3;

  // Test the modulo compare
  function automatic logic ahead(input logic [9:0] a, input logic [9:0] b);
    return (a - b) >= 10'd512;
  endfunction

  // Reduce (mj + pj) - (mi + pi), modulo 1024, to a sum word and a carry word
  // The four terms mj + ~mi + pj + ~pi go through two carry-save levels, with the two 1s of both
  // negations in the free low bits of the carry words, so that one addition of the two words is left.
  function automatic logic [19:0] difference_words(input logic [9:0] mj, input logic [9:0] mi,
                                                   input logic [4:0] pj, input logic [4:0] pi);
    logic [9:0] a;
    logic [9:0] b;
    logic [9:0] c;
    logic [9:0] d;
    logic [9:0] sum1;
    logic [9:0] carry1;
    logic [9:0] sum2;
    logic [9:0] carry2;
    a = mj;
    b = ~mi;
    c = {5'd0, pj};
    d = ~{5'd0, pi};
    sum1 = a ^ b ^ c;
    carry1 = {(a[8:0] & b[8:0]) | (a[8:0] & c[8:0]) | (b[8:0] & c[8:0]), 1'b1};
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[8:0] & carry1[8:0]) | (sum1[8:0] & d[8:0]) | (carry1[8:0] & d[8:0]), 1'b1};
    return {carry2, sum2};
  endfunction

  // Form the top bit of the sum of both words
  // A parallel prefix forms the carry into bit 9 alone, so that the rank needs no full difference.
  function automatic logic top_of_difference(input logic [19:0] words);
    logic [9:0] sum2;
    logic [9:0] carry2;
    logic [8:0] g;
    logic [8:0] p;
    {carry2, sum2} = words;
    g = sum2[8:0] & carry2[8:0];
    p = sum2[8:0] ^ carry2[8:0];
    for (int span = 1; span < 9; span = span * 2) begin
      for (int k = 8; k >= span; k--) begin
        g[k] = g[k] | (p[k] & g[k-span]);
        p[k] = p[k] & p[k-span];
      end
    end
    return sum2[9] ^ carry2[9] ^ g[8];
  endfunction

  logic [NPATH-1:0][9:0] metric;
  logic [NPATH-1:0]      valid;
  logic [NPATH-1:0][9:0] metric_next;
  logic [NPATH-1:0]      valid_next;

  // Pick the survivors of each next state
  for (genvar n = 0; n < 16; n++) begin : g_state
    logic [NCAND-1:0][9:0] parent_metric;
    logic [NCAND-1:0][4:0] penalty;
    logic [NCAND-1:0][9:0] candidate_metric;
    logic [NCAND-1:0]      candidate_valid;

    // Gather the candidates
    for (genvar c = 0; c < NCAND; c++) begin : g_candidate
      localparam int Q = 2 * (n % 8) + c / SURV;
      localparam int PARENT = SURV * Q + c % SURV;
      localparam int U = n / 8;
      localparam int V = U ^ (Q / 8) ^ ((Q / 4) % 2) ^ (Q % 2);

      assign parent_metric[c] = metric[PARENT];
      assign penalty[c] = (V == 1) ? pen1[PARENT] : pen0[PARENT];
      assign candidate_metric[c] = parent_metric[c] + 10'(penalty[c]);
      assign candidate_valid[c] = valid[PARENT] & ~(frozen & (U == 1));
    end

    // Set above[i][j] when candidate j ranks above candidate i, and trails[i][j] when candidate i trails
    // candidate j by more than 320. Both come from the pairwise differences, so no subtraction follows the pick.
    if (SURV == 2) begin : g_two
      logic [3:0][3:0] above;
      logic [3:0][3:0] trails;
      logic [3:0]      first;
      logic [3:0]      second;
      logic [9:0]      slot0_metric;
      logic [9:0]      slot1_metric;
      logic            slot0_valid;
      logic            slot1_valid;

      // Compare every pair of candidates at once
      for (genvar i = 0; i < 4; i++) begin : g_row
        for (genvar j = 0; j < 4; j++) begin : g_column
          if (j > i) begin : g_pair
            logic [19:0] words;
            logic [9:0]  difference;
            logic        j_above_i;

            assign words = difference_words(parent_metric[j], parent_metric[i], penalty[j], penalty[i]);
            assign difference = words[19:10] + words[9:0];
            assign j_above_i = candidate_valid[j] & (~candidate_valid[i] | top_of_difference(words));
            assign above[i][j] = j_above_i;
            assign above[j][i] = ~j_above_i;
            assign trails[j][i] = difference > 10'd320;
            assign trails[i][j] = (difference != 10'd0) & (difference < 10'd704);
          end else if (j == i) begin : g_self
            assign above[i][i] = 1'b0;
            assign trails[i][i] = 1'b0;
          end
        end
      end

      // Rank by the number of candidates above
      for (genvar i = 0; i < 4; i++) begin : g_rank
        assign first[i] = ~|above[i];
        assign second[i] = (above[i] != 4'd0) & ((above[i] & (above[i] - 4'd1)) == 4'd0);
      end

      // Select both slots
      always_comb begin
        slot0_metric = '0;
        slot1_metric = '0;
        slot0_valid = 1'b0;
        slot1_valid = 1'b0;
        for (int i = 0; i < 4; i++) begin
          slot0_metric = slot0_metric | ({10{first[i]}} & candidate_metric[i]);
          slot1_metric = slot1_metric | ({10{second[i]}} & candidate_metric[i]);
          slot0_valid = slot0_valid | (first[i] & candidate_valid[i]);
          for (int j = 0; j < 4; j++) begin
            slot1_valid = slot1_valid | (second[i] & first[j] & candidate_valid[i] & ~trails[i][j]);
          end
        end
      end

      assign metric_next[2*n] = slot0_metric;
      assign metric_next[2*n+1] = slot1_metric;
      assign valid_next[2*n] = slot0_valid;
      assign valid_next[2*n+1] = slot1_valid;
      assign choice[2*n] = {first[3] | first[2], first[3] | first[1]};
      assign choice[2*n+1] = {second[3] | second[2], second[3] | second[1]};

      // The leaf units take the rank one-hot, so that no encoding and decoding lie between the
      // compares and their candidate multiplexers
      assign select[2*n] = first;
      assign select[2*n+1] = second;
    end else begin : g_one
      logic [9:0] difference;
      logic       upper;

      // Compare the two candidates
      assign difference = parent_metric[1] + 10'(penalty[1]) - parent_metric[0] - 10'(penalty[0]);
      assign upper = candidate_valid[1] & (~candidate_valid[0] | (difference >= 10'd512));

      assign metric_next[n] = upper ? candidate_metric[1] : candidate_metric[0];
      assign valid_next[n] = upper ? candidate_valid[1] : candidate_valid[0];
      assign choice[n] = upper;
      assign select[n] = upper;
    end
  end

  // Pack the choices
  always_comb begin
    decision_word = '0;
    for (int p = 0; p < NPATH; p++) begin
      decision_word[CW*p +: CW] = choice[p];
    end
  end

  // Update metrics and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      metric <= '0;
      valid <= '0;
    end else if (init) begin
      metric <= '0;
      valid <= NPATH'(1);
    end else if (step) begin
      metric <= metric_next;
      valid <= valid_next;
    end
  end

  logic                  scanning;
  logic                  active;
  logic [PAIR_WIDTH-1:0] pair;
  logic [PAIR_WIDTH-1:0] pair_index;
  logic [9:0]            even_metric;
  logic [9:0]            odd_metric;
  logic                  even_valid;
  logic                  odd_valid;
  logic                  best_valid;
  logic [9:0]            best_metric;
  logic                  running_valid;
  logic                  odd_over_even;
  logic                  even_over_best;
  logic                  odd_over_best;
  logic                  take_even;
  logic                  take_odd;

  // Read the current pair
  assign active = search | scanning;
  assign pair_index = search ? '0 : pair;
  assign even_metric = metric[{pair_index, 1'b0}];
  assign odd_metric = metric[{pair_index, 1'b1}];
  assign even_valid = valid[{pair_index, 1'b0}];
  assign odd_valid = valid[{pair_index, 1'b1}];
  assign running_valid = best_valid & ~search;

  // Compare the pair with each other and with the best so far
  assign odd_over_even = odd_valid & (~even_valid | ahead(odd_metric, even_metric));
  assign even_over_best = even_valid & (~running_valid | ahead(even_metric, best_metric));
  assign odd_over_best = odd_valid & (~running_valid | ahead(odd_metric, best_metric));
  assign take_odd = odd_over_even & odd_over_best;
  assign take_even = ~odd_over_even & even_over_best;

  // Scan two paths a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      pair <= '0;
      search_done <= 1'b0;
      best_valid <= 1'b0;
      best_metric <= '0;
      best_path <= '0;
    end else begin
      search_done <= active & (pair_index == PAIR_WIDTH'(NPAIR - 1));
      if (active) begin
        scanning <= pair_index != PAIR_WIDTH'(NPAIR - 1);
        pair <= pair_index + 1'b1;
        if (take_odd) begin
          best_valid <= 1'b1;
          best_metric <= odd_metric;
          best_path <= 5'({pair_index, 1'b1});
        end else if (take_even) begin
          best_valid <= 1'b1;
          best_metric <= even_metric;
          best_path <= 5'({pair_index, 1'b0});
        end else if (search) begin
          best_valid <= 1'b0;
          best_path <= '0;
        end
      end
    end
  end

endmodule
