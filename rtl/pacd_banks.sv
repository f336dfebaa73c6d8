// Bank SRAMs and stage pointers

module pacd_banks #(
  parameter int SURV = 2,
  localparam int NPATH = 16 * SURV,
  localparam int CW = (SURV == 2) ? 2 : 1
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       rst,

  // Bank ports
  input  logic [7:0]                 bank_ce,
  input  logic [7:0]                 bank_we,
  input  logic [7:0][5:0]            bank_addr,
  input  logic [7:0][255:0]          bank_wdata,
  output logic [7:0][255:0]          bank_rdata,

  // Pointers
  output logic [NPATH-1:0][4:0]      ptr128,
  output logic [NPATH-1:0][4:0]      ptr64,
  output logic [NPATH-1:0][4:0]      ptr32,
  output logic [NPATH-1:0][4:0]      ptr_b,
  output logic [NPATH-1:0][4:0]      ptr_c,

  // Pointer updates
  input  logic                       step,
  input  logic [NPATH-1:0][CW-1:0]   choice,
  input  logic                       ptr_init,
  input  logic [4:0]                 ptr_own,
  input  logic                       ptr128_zero
);

  localparam int NCAND = 2 * SURV;

  // Parent path of candidate c of child p
  function automatic int parent_path(input int p, input int c);
    int state;
    int bit_b;
    int slot;
    state = p / SURV;
    bit_b = c / SURV;
    slot = c % SURV;
    return SURV * (2 * (state % 8) + bit_b) + slot;
  endfunction

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    pacd_sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce_in       (bank_ce[b]),
      .we_in       (bank_we[b]),
      .addr_in     (bank_addr[b]),
      .wd_in       (bank_wdata[b]),
      .rd_out      (bank_rdata[b])
    );
  end

  // Pointer sets 128, 64, 32, B and C
  logic [4:0][NPATH-1:0][4:0] pointer;

  for (genvar set = 0; set < 5; set++) begin : g_set
    for (genvar p = 0; p < NPATH; p++) begin : g_path
      logic [NCAND-1:0][4:0] candidate;
      logic [4:0]            held;
      logic [4:0]            value_q;

      for (genvar c = 0; c < NCAND; c++) begin : g_candidate
        assign candidate[c] = pointer[set][parent_path(p, c)];
      end

      // Set own path or zero between steps
      always_comb begin
        held = value_q;
        if (ptr_init || ptr_own[set]) begin
          held = 5'(p);
        end
        if (set == 0 && ptr128_zero) begin
          held = 5'd0;
        end
      end

      // Take the chosen parent's pointer at a step
      always_ff @(posedge clk) begin
        if (rst) begin
          value_q <= 5'(p);
        end
        else if (step) begin
          value_q <= candidate[choice[p]];
        end
        else begin
          value_q <= held;
        end
      end

      assign pointer[set][p] = value_q;
    end
  end

  assign ptr128 = pointer[0];
  assign ptr64 = pointer[1];
  assign ptr32 = pointer[2];
  assign ptr_b = pointer[3];
  assign ptr_c = pointer[4];

endmodule
