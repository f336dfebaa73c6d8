// Leaf unit

module pacd_leaf
  import pacd_pkg::*;
#(
  parameter int  SURV = 2,
  localparam int SW = (SURV == 2) ? 4 : 1
) (
  input  logic          clk,
  input  logic          clock_enable,
  input  logic          test_enable,
  input  logic          rst,
  input  leaf_op_t      op,
  input  logic [3:0]    bit_index,
  input  logic          load,
  input  logic          load_save_a,
  input  logic [95:0]   load_data,
  input  logic [SW-1:0] select,
  input  leaf_state_t   cand_state [2*SURV],
  output leaf_state_t   next_v0,
  output leaf_state_t   next_v1,
  output logic [4:0]    pen0,
  output logic [4:0]    pen1,
  output logic [15:0]   bits,
  output logic [15:0]   sum_a
);

  localparam int NCAND = 2 * SURV;

  leaf_state_t state;

  // Convert a two's-complement LLR to sign and magnitude
  function automatic logic [5:0] sign_magnitude(input logic [5:0] value);
    logic [4:0] size;
    size = value[5] ? 5'd0 - value[4:0] : value[4:0];
    return {value[5], size};
  endfunction

  // Compute f of two LLRs
  function automatic logic [5:0] lane_f(input logic [5:0] a, input logic [5:0] b);
    return {a[5] ^ b[5], (b[4:0] < a[4:0]) ? b[4:0] : a[4:0]};
  endfunction

  // Compute f or g of two LLRs in one lane
  // Both differences of the magnitudes are formed beside the sum, and the borrow picks one, so that no result
  // is negated. The borrow also gives the smaller magnitude for f, and the sign of a difference.
  function automatic logic [5:0] lane(input logic [5:0] a, input logic [5:0] b, input logic use_g, input logic s);
    logic [5:0] sum;
    logic [5:0] b_minus_a;
    logic [4:0] a_minus_b;
    logic       borrow;
    logic [5:0] result;
    sum = {1'b0, a[4:0]} + {1'b0, b[4:0]};
    b_minus_a = {1'b0, b[4:0]} - {1'b0, a[4:0]};
    a_minus_b = a[4:0] - b[4:0];
    borrow = b_minus_a[5];
    if (!use_g) begin
      result = {a[5] ^ b[5], borrow ? b[4:0] : a[4:0]};
    end else if ((a[5] ^ s) == b[5]) begin
      result = {b[5], sum[5] ? 5'd31 : sum[4:0]};
    end else begin
      result = {b[5] ^ borrow, borrow ? a_minus_b : b_minus_a[4:0]};
    end
    return result;
  endfunction

  // Compute g of two LLRs for both values of v
  // The partial sum is s for v = 0 and its complement for v = 1, so one value takes the sum and the other the
  // difference. Bits 5 to 0 hold the result for v = 0.
  function automatic logic [11:0] lane_both(input logic [5:0] a, input logic [5:0] b, input logic s);
    logic [5:0] sum;
    logic [5:0] b_minus_a;
    logic [4:0] a_minus_b;
    logic       borrow;
    logic [5:0] total;
    logic [5:0] difference;
    sum = {1'b0, a[4:0]} + {1'b0, b[4:0]};
    b_minus_a = {1'b0, b[4:0]} - {1'b0, a[4:0]};
    a_minus_b = a[4:0] - b[4:0];
    borrow = b_minus_a[5];
    total = {b[5], sum[5] ? 5'd31 : sum[4:0]};
    difference = {b[5] ^ borrow, borrow ? a_minus_b : b_minus_a[4:0]};
    return ((a[5] ^ s) == b[5]) ? {difference, total} : {total, difference};
  endfunction

  // Compute f of four LLRs
  // All six compares run side by side, so that the result needs one compare, not two in a row.
  function automatic logic [5:0] lane_f4(input logic [5:0] value [4]);
    logic [3:0] least;
    logic [4:0] size;
    for (int m = 0; m < 4; m++) begin
      least[m] = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (n < m) begin
          least[m] = least[m] & (value[m][4:0] < value[n][4:0]);
        end else if (n > m) begin
          least[m] = least[m] & (value[m][4:0] <= value[n][4:0]);
        end
      end
    end
    size = '0;
    for (int m = 0; m < 4; m++) begin
      size = size | ({5{least[m]}} & value[m][4:0]);
    end
    return {value[0][5] ^ value[1][5] ^ value[2][5] ^ value[3][5], size};
  endfunction

  // Split an LLR into the penalties for v = 0 and v = 1
  // A negative zero gives no penalty to either value, as zero does.
  function automatic logic [9:0] penalties(input logic [5:0] value);
    return {value[4:0] & {5{value[5]}}, value[4:0] & {5{~value[5]}}};
  endfunction

  // Apply the polar transform
  function automatic logic [15:0] transform(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int n = 0; n < 16; n++) begin
        if ((n & span) == 0) begin
          result[n] = result[n] ^ result[n+span];
        end
      end
    end
    return result;
  endfunction

  logic              op_g8;
  logic              op_g4c;
  logic              stepping;
  logic              stage8;
  logic              stage4;
  logic              next_from_l2;
  logic              next_from_l4;
  logic              next_holds;
  logic [15:0]       bit_select;
  logic [NCAND-1:0]  take;
  logic              save_a;
  logic              previous_bit;
  logic [7:0]        beta8;
  logic [3:0]        beta4;
  logic [5:0]        stage8_out [8];
  logic [5:0]        stage4_out [4];
  logic [5:0]        stage2_out [2];
  logic [5:0]        root;
  logic [11:0]       step_l4 [2];
  logic [11:0]       step_l2;
  logic [5:0]        step_root [2];
  logic [95:0]       loaded;
  leaf_state_t       update;
  leaf_state_t       following [2];

  // Decode the op
  assign op_g8 = op == LEAF_G8;
  assign op_g4c = op == LEAF_G4C;
  assign stepping = op == LEAF_STEP;
  assign stage8 = (op == LEAF_F8) | op_g8;
  assign stage4 = (op == LEAF_F4C) | op_g4c;
  assign save_a = load & load_save_a;

  // Decode the bit index
  assign next_from_l2 = ~bit_index[0];
  assign next_from_l4 = bit_index[0] & ~bit_index[1];
  assign next_holds = bit_index[0] & bit_index[1];
  assign bit_select = 16'd1 << bit_index;

  // Decode the select: one-hot at two survivors, the candidate's index at one
  always_comb begin
    for (int c = 0; c < NCAND; c++) begin
      take[c] = stepping & ((SURV == 2) ? select[c % SW] : (select == SW'(c)));
    end
  end

  // Form the partial sums of the left siblings
  // A step on bit 1, 5, 9 or 13 reads the bit before it, bit 0, 4, 8 or 12.
  assign beta8 = 8'(transform({8'd0, state.bits[7:0]}));
  assign beta4 = 4'(transform({12'd0, bit_index[3] ? state.bits[11:8] : state.bits[3:0]}));
  assign previous_bit = state.bits[{bit_index[3:2], 2'd0}];

  // Run F8 and G8 on stage 16
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stage8_out[k] = lane(state.l16[6*k +: 6], state.l16[6*(k+8) +: 6], op_g8, beta8[k]);
    end
  end

  // Run F4C and G4C on stage 8
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage4_out[k] = lane(state.l8[6*k +: 6], state.l8[6*(k+4) +: 6], op_g4c, beta4[k]);
    end
  end

  // Chain f down to lambda
  assign stage2_out[0] = lane_f(stage4_out[0], stage4_out[2]);
  assign stage2_out[1] = lane_f(stage4_out[1], stage4_out[3]);
  assign root = lane_f4(stage4_out);

  // Run a step for both values of v
  // On an odd bit the partial sums of stage 4 are v(i-1) xor v and v, on an even bit stage 2 takes v.
  assign step_l4[0] = lane_both(state.l4[5:0], state.l4[17:12], previous_bit);
  assign step_l4[1] = lane_both(state.l4[11:6], state.l4[23:18], 1'b0);
  assign step_l2 = lane_both(state.l2[5:0], state.l2[11:6], 1'b0);

  // Chain f down to lambda for both values of v
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      step_root[v] = lane_f(step_l4[0][6*v +: 6], step_l4[1][6*v +: 6]);
    end
  end

  // Form the next state for both values of v
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      following[v] = state;
      following[v].bits = (state.bits & ~bit_select) | ({16{v[0]}} & bit_select);
      following[v].l2 = ({12{next_from_l4}} & {step_l4[1][6*v +: 6], step_l4[0][6*v +: 6]}) |
                        ({12{~next_from_l4}} & state.l2);
      {following[v].pen0, following[v].pen1} = ({10{next_from_l2}} & penalties(step_l2[6*v +: 6])) |
                                                ({10{next_from_l4}} & penalties(step_root[v])) |
                                                ({10{next_holds}} & {state.pen0, state.pen1});
    end
  end

  assign next_v0 = following[0];
  assign next_v1 = following[1];

  // Convert the stage-16 LLRs on load
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      loaded[6*n +: 6] = sign_magnitude(load_data[6*n +: 6]);
    end
  end

  // Select the inputs of the state flops
  // The choice comes late from the trellis, so the candidates enter at the last AND-OR level.
  always_comb begin
    update.l16 = {96{load}} & loaded;
    update.l8 = {48{~stepping}} & {stage8_out[7], stage8_out[6], stage8_out[5], stage8_out[4],
                                   stage8_out[3], stage8_out[2], stage8_out[1], stage8_out[0]};
    update.l4 = {24{~stepping}} & {stage4_out[3], stage4_out[2], stage4_out[1], stage4_out[0]};
    update.l2 = {12{~stepping}} & {stage2_out[1], stage2_out[0]};
    {update.pen0, update.pen1} = {10{~stepping}} & penalties(root);
    update.bits = '0;
    update.sum_a = {16{save_a}} & transform(state.bits);
    for (int c = 0; c < NCAND; c++) begin
      update.l16 = update.l16 | ({96{take[c] & ~load}} & cand_state[c].l16);
      update.l8 = update.l8 | ({48{take[c]}} & cand_state[c].l8);
      update.l4 = update.l4 | ({24{take[c]}} & cand_state[c].l4);
      update.l2 = update.l2 | ({12{take[c]}} & cand_state[c].l2);
      update.pen0 = update.pen0 | ({5{take[c]}} & cand_state[c].pen0);
      update.pen1 = update.pen1 | ({5{take[c]}} & cand_state[c].pen1);
      update.bits = update.bits | ({16{take[c]}} & cand_state[c].bits);
      update.sum_a = update.sum_a | ({16{take[c] & ~save_a}} & cand_state[c].sum_a);
    end
  end

  // Gate the clock of each group of state flops on its enable
  logic [4:0] group_enable;
  logic [4:0] group_clk;

  // Fold the decoder's enable into each group's, so that the state flops sit behind one gate on
  // core_clk. Gates in series on the decoder clock put them a gate deeper than every other flop.
  assign group_enable[0] = clock_enable & (rst | load | stepping);
  assign group_enable[1] = clock_enable & (rst | stage8 | stepping);
  assign group_enable[2] = clock_enable & (rst | stage4 | stepping);
  assign group_enable[3] = clock_enable & (rst | stepping);
  assign group_enable[4] = clock_enable & (rst | save_a | stepping);

  for (genvar g = 0; g < 5; g++) begin : g_group
    pacd_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (test_enable),
      .gated_clk   (group_clk[g])
    );
  end

  // Update the state flops
  logic [95:0] l16_q;
  logic [47:0] l8_q;
  logic [23:0] l4_q;
  logic [11:0] l2_q;
  logic [4:0]  pen0_q;
  logic [4:0]  pen1_q;
  logic [15:0] bits_q;
  logic [15:0] sum_a_q;

  always_ff @(posedge group_clk[0]) begin
    l16_q <= rst ? '0 : update.l16;
  end

  always_ff @(posedge group_clk[1]) begin
    l8_q <= rst ? '0 : update.l8;
  end

  always_ff @(posedge group_clk[2]) begin
    l4_q <= rst ? '0 : update.l4;
    l2_q <= rst ? '0 : update.l2;
    pen0_q <= rst ? '0 : update.pen0;
    pen1_q <= rst ? '0 : update.pen1;
  end

  always_ff @(posedge group_clk[3]) begin
    bits_q <= rst ? '0 : update.bits;
  end

  always_ff @(posedge group_clk[4]) begin
    sum_a_q <= rst ? '0 : update.sum_a;
  end

  assign state = '{l16: l16_q, l8: l8_q, l4: l4_q, l2: l2_q, pen0: pen0_q, pen1: pen1_q,
                   bits: bits_q, sum_a: sum_a_q};

  assign pen0 = state.pen0;
  assign pen1 = state.pen1;
  assign bits = state.bits;
  assign sum_a = state.sum_a;

endmodule
