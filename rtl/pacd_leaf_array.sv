// Leaf array

module pacd_leaf_array
  import pacd_pkg::*;
#(
  parameter int  SURV = 2,
  localparam int NPATH = 16 * SURV,
  localparam int SW = (SURV == 2) ? 4 : 1
) (
  input  logic                     clk,
  input  logic                     clock_enable,
  input  logic                     test_enable,
  input  logic                     rst,
  input  leaf_op_t [NPATH-1:0]     op,
  input  logic [NPATH-1:0][3:0]    bit_index,
  input  logic [NPATH-1:0]         load,
  input  logic                     load_save_a,
  input  logic [3:0][95:0]         load_data,
  input  logic [NPATH-1:0][SW-1:0] select,
  output logic [NPATH-1:0][4:0]    pen0,
  output logic [NPATH-1:0][4:0]    pen1,
  output logic [NPATH-1:0][15:0]   bits,
  output logic [NPATH-1:0][15:0]   sum_a
);

  localparam int NCAND = 2 * SURV;

  leaf_state_t next_v0 [NPATH];
  leaf_state_t next_v1 [NPATH];

  for (genvar p = 0; p < NPATH; p++) begin : g_path
    localparam int N = p / SURV;

    leaf_state_t candidates [NCAND];

    // Wire the parents of the child's state
    for (genvar c = 0; c < NCAND; c++) begin : g_candidate
      localparam int Q = 2 * (N % 8) + c / SURV;
      localparam int PARENT = SURV * Q + c % SURV;
      localparam int V = (N / 8) ^ (Q / 8) ^ ((Q / 4) % 2) ^ (Q % 2);

      assign candidates[c] = (V == 1) ? next_v1[PARENT] : next_v0[PARENT];
    end

    pacd_leaf #(
      .SURV(SURV)
    ) u_leaf (
      .clk          (clk),
      .clock_enable (clock_enable),
      .test_enable  (test_enable),
      .rst          (rst),
      .op           (op[p]),
      .bit_index    (bit_index[p]),
      .load         (load[p]),
      .load_save_a  (load_save_a),
      .load_data    (load_data[p%4]),
      .select       (select[p]),
      .cand_state   (candidates),
      .next_v0      (next_v0[p]),
      .next_v1      (next_v1[p]),
      .pen0         (pen0[p]),
      .pen1         (pen1[p]),
      .bits         (bits[p]),
      .sum_a        (sum_a[p])
    );
  end

endmodule
