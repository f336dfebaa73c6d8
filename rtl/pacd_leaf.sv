// Leaf unit

module pacd_leaf
  import pacd_pkg::*;
#(
  parameter int  SURV = 2,
  localparam int CW = (SURV == 2) ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  leaf_op_t      op,
  input  logic [3:0]    bit_index,
  input  logic          load,
  input  logic          load_save_a,
  input  logic [95:0]   load_data,
  input  logic [CW-1:0] choice,
  input  leaf_state_t   cand_state [2*SURV],
  output leaf_state_t   next_v0,
  output leaf_state_t   next_v1,
  output logic [4:0]    pen0,
  output logic [4:0]    pen1,
  output logic [15:0]   bits,
  output logic [15:0]   sum_a
);

  leaf_state_t state;

  typedef struct packed {
    logic [5:0] value;
    logic       negative;
    logic [4:0] size;
  } lane_value_t;

  // Clip to the LLR range
  function automatic logic [5:0] sat31(input logic signed [6:0] value);
    if (value > 7'sd31) begin
      return 6'd31;
    end
    if (value < -7'sd31) begin
      return 6'b100001;
    end
    return value[5:0];
  endfunction

  // Read an LLR into a lane
  function automatic lane_value_t operand(input logic [5:0] value);
    lane_value_t result;
    result.value = value;
    result.negative = value[5];
    result.size = value[5] ? 5'(-value) : value[4:0];
    return result;
  endfunction

  // Compute f or g in one lane
  // The lane keeps sign and magnitude beside the value so that a chained f needs no absolute value.
  function automatic lane_value_t lane(input lane_value_t a, input lane_value_t b, input logic use_g,
                                       input logic s);
    lane_value_t       result;
    logic signed [6:0] sum;
    logic [6:0]        negated;
    if (use_g) begin
      sum = s ? {b.value[5], b.value} - {a.value[5], a.value} : {b.value[5], b.value} + {a.value[5], a.value};
      negated = -sum;
      result.value = sat31(sum);
      result.negative = sum[6];
      if (sum[6]) begin
        result.size = (negated > 7'd31) ? 5'd31 : negated[4:0];
      end else begin
        result.size = (sum > 7'sd31) ? 5'd31 : sum[4:0];
      end
    end else begin
      result.negative = a.negative ^ b.negative;
      result.size = (a.size < b.size) ? a.size : b.size;
      result.value = result.negative ? -{1'b0, result.size} : {1'b0, result.size};
    end
    return result;
  endfunction

  // Split an LLR into the penalties for v = 0 and v = 1
  function automatic logic [9:0] penalties(input logic negative, input logic [4:0] size);
    return negative ? {size, 5'd0} : {5'd0, size};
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

  logic                   stepping;
  logic                   stage8;
  logic                   stage4;
  logic                   save_a;
  logic                   previous_bit;
  logic [7:0]             beta8;
  logic [3:0]             beta4;
  lane_value_t [7:0]      lane_out;
  logic [47:0]            l8_new;
  logic [23:0]            l4_new;
  logic [11:0]            l2_new;
  logic [9:0]             pens_new;
  leaf_state_t            chosen;
  leaf_state_t            following [2];

  assign stepping = op == LEAF_STEP;
  assign stage8 = (op == LEAF_F8) | (op == LEAF_G8);
  assign stage4 = (op == LEAF_F4C) | (op == LEAF_G4C);
  assign save_a = load & load_save_a;
  assign previous_bit = state.bits[{bit_index[3:1], 1'b0}];

  // Form the partial sums of the left siblings
  assign beta8 = 8'(transform({8'd0, state.bits[7:0]}));
  assign beta4 = 4'(transform({12'd0, bit_index[3] ? state.bits[11:8] : state.bits[3:0]}));

  // Run the eight lanes
  // F8 and G8 use all eight on stage 16. F4C and G4C chain lanes 0 to 3, 4 and 5, and 6. A step runs both values
  // of v side by side, v = 0 in lanes 0, 2 and 4 and v = 1 in lanes 1, 3 and 5.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (stepping && bit_index[0]) begin
        lane_out[k] = lane(operand(state.l4[6*(k/2) +: 6]), operand(state.l4[6*(k/2+2) +: 6]), 1'b1,
                           (k < 2) ? previous_bit ^ k[0] : k[0]);
      end else if (stepping) begin
        lane_out[k] = lane(operand(state.l2[5:0]), operand(state.l2[11:6]), 1'b1, k[0]);
      end else if (stage4) begin
        lane_out[k] = lane(operand(state.l8[6*k +: 6]), operand(state.l8[6*(k+4) +: 6]), op == LEAF_G4C, beta4[k]);
      end else begin
        lane_out[k] = lane(operand(state.l16[6*k +: 6]), operand(state.l16[6*(k+8) +: 6]), op == LEAF_G8, beta8[k]);
      end
    end
    for (int k = 4; k < 8; k++) begin
      if (stage8 || k == 7) begin
        lane_out[k] = lane(operand(state.l16[6*k +: 6]), operand(state.l16[6*(k+8) +: 6]), op == LEAF_G8, beta8[k]);
      end else if (k < 6) begin
        lane_out[k] = lane(lane_out[k-4], lane_out[k-2], 1'b0, 1'b0);
      end else begin
        lane_out[k] = lane(lane_out[4], lane_out[5], 1'b0, 1'b0);
      end
    end
  end

  // Collect the results of F8, G8, F4C and G4C
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      l8_new[6*k +: 6] = lane_out[k].value;
    end
    for (int k = 0; k < 4; k++) begin
      l4_new[6*k +: 6] = lane_out[k].value;
    end
    l2_new = {lane_out[5].value, lane_out[4].value};
    pens_new = penalties(lane_out[6].negative, lane_out[6].size);
  end

  // Form the next state for both values of v
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      following[v] = state;
      following[v].bits[bit_index] = v[0];
      if (!bit_index[0]) begin
        {following[v].pen0, following[v].pen1} = penalties(lane_out[v].negative, lane_out[v].size);
      end else if (!bit_index[1]) begin
        following[v].l2 = {lane_out[2+v].value, lane_out[v].value};
        {following[v].pen0, following[v].pen1} = penalties(lane_out[4+v].negative, lane_out[4+v].size);
      end
    end
  end

  assign next_v0 = following[0];
  assign next_v1 = following[1];
  assign chosen = cand_state[choice];

  // Update the state flops
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      if (load | stepping) begin
        state.l16 <= load ? load_data : chosen.l16;
      end
      if (stage8 | stepping) begin
        state.l8 <= stepping ? chosen.l8 : l8_new;
      end
      if (stage4 | stepping) begin
        state.l4 <= stepping ? chosen.l4 : l4_new;
        state.l2 <= stepping ? chosen.l2 : l2_new;
        {state.pen0, state.pen1} <= stepping ? {chosen.pen0, chosen.pen1} : pens_new;
      end
      if (stepping) begin
        state.bits <= chosen.bits;
      end
      if (save_a | stepping) begin
        state.sum_a <= save_a ? transform(state.bits) : chosen.sum_a;
      end
    end
  end

  assign pen0 = state.pen0;
  assign pen1 = state.pen1;
  assign bits = state.bits;
  assign sum_a = state.sum_a;

endmodule
