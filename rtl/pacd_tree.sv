// Tree engine

module pacd_tree
  import pacd_pkg::*;
#(
  parameter int SURV = 2,
  localparam int NPATH = 16 * SURV
) (
  input  logic                       clk,
  input  logic                       rst,

  // Call interface
  input  logic                       call_start,
  input  tree_call_t                 call_kind,
  input  logic                       save_c,
  output logic                       call_done,

  // Channel register
  input  logic [255:0][5:0]          channel,

  // Stage pointers
  input  logic [NPATH-1:0][4:0]      ptr128,
  input  logic [NPATH-1:0][4:0]      ptr64,
  input  logic [NPATH-1:0][4:0]      ptr32,
  input  logic [NPATH-1:0][4:0]      ptr_b,
  input  logic [NPATH-1:0][4:0]      ptr_c,

  // Bank ports
  output logic [7:0]                 bank_ce,
  output logic [7:0]                 bank_we,
  output logic [7:0][5:0]            bank_addr,
  output logic [7:0][255:0]          bank_wdata,
  input  logic [7:0][255:0]          bank_rdata,

  // Leaf units
  input  logic [NPATH-1:0][15:0]     leaf_bits,
  input  logic [NPATH-1:0][15:0]     leaf_sum_a,
  output logic [NPATH-1:0]           leaf_load,
  output logic [3:0][95:0]           leaf_data
);

  localparam int PW = $clog2(NPATH);
  localparam int GW = PW - 2;
  localparam int CNTW = PW + 1;

  // Polar transform of 16 bits, natural order
  function automatic logic [15:0] polar16(input logic [15:0] v);
    logic [15:0] x;
    x = v;
    for (int size = 1; size < 16; size = 2 * size) begin
      for (int j = 0; j < 16; j++) begin
        if ((j & size) == 0) begin
          x[j] = x[j] ^ x[j + size];
        end
      end
    end
    return x;
  endfunction

  // Magnitude limited to 31
  function automatic logic [4:0] magnitude(input logic [5:0] x);
    logic [5:0] m;
    m = x[5] ? 6'(-x) : x;
    return m[5] ? 5'd31 : m[4:0];
  endfunction

  // Min-sum f
  function automatic logic [5:0] lane_f(input logic [5:0] a, input logic [5:0] b);
    logic [4:0] mag_a;
    logic [4:0] mag_b;
    logic [5:0] least;
    mag_a = magnitude(a);
    mag_b = magnitude(b);
    least = {1'b0, (mag_a < mag_b) ? mag_a : mag_b};
    return (a[5] ^ b[5]) ? 6'(-least) : least;
  endfunction

  // Saturating g
  function automatic logic [5:0] lane_g(input logic [5:0] a, input logic [5:0] b, input logic s);
    logic signed [6:0] wide_a;
    logic signed [6:0] wide_b;
    logic signed [6:0] sum;
    wide_a = {a[5], a};
    wide_b = {b[5], b};
    sum = s ? (wide_b - wide_a) : (wide_b + wide_a);
    if (sum > 7'sd31) begin
      return 6'd31;
    end
    if (sum < -7'sd31) begin
      return 6'b100001;
    end
    return sum[5:0];
  endfunction

  // Issue counter
  logic                 active_q;
  logic [CNTW-1:0]      count_q;
  tree_call_t           kind_q;
  logic                 save_c_q;
  logic                 issue;
  tree_call_t           kind_issue;
  logic                 save_c_issue;
  logic [CNTW-1:0]      last_count;
  logic                 last_issue;
  logic [PW-1:0]        path_issue;
  logic                 half_issue;

  assign issue = call_start | active_q;
  assign kind_issue = call_start ? call_kind : kind_q;
  assign save_c_issue = call_start ? save_c : save_c_q;

  // Set the issue count of each call
  always_comb begin
    case (kind_issue)
      F128: last_count = CNTW'(1);
      G128: last_count = CNTW'(2 * NPATH - 1);
      F16, G16: last_count = CNTW'(NPATH / 4 - 1);
      default: last_count = CNTW'(NPATH - 1);
    endcase
  end

  assign last_issue = (count_q == last_count);

  // Map a count to its path and half
  function automatic logic [PW:0] path_of(input tree_call_t kind, input logic [CNTW-1:0] count);
    case (kind)
      F128: return {PW'(0), count[0]};
      G128: return count;
      default: return {count[PW-1:0], 1'b0};
    endcase
  endfunction

  logic [PW-1:0]        next_path;
  logic                 first_q;

  assign {path_issue, half_issue} = path_of(kind_issue, count_q);
  assign next_path = path_of(kind_issue, count_q + CNTW'(1))[PW:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      count_q <= '0;
      first_q <= 1'b1;
    end
    else if (issue) begin
      first_q <= last_issue;
      if (last_issue) begin
        active_q <= 1'b0;
        count_q <= '0;
      end
      else begin
        active_q <= 1'b1;
        count_q <= count_q + CNTW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= F128;
      save_c_q <= 1'b0;
    end
    else if (call_start) begin
      kind_q <= call_kind;
      save_c_q <= save_c;
    end
  end

  // Read enables
  logic [7:0]      read_ce;
  logic            issue_stage128_read;
  logic            issue_stage16;

  assign issue_stage128_read = (kind_issue == F64) || (kind_issue == G64);
  assign issue_stage16 = (kind_issue == F16) || (kind_issue == G16);

  assign read_ce[3:0] = {4{issue & (issue_stage128_read | issue_stage16)}};
  assign read_ce[4] = issue & ((kind_issue == F32) || (kind_issue == G32));
  assign read_ce[5] = read_ce[4];
  assign read_ce[6] = issue & ((kind_issue == G64) || (kind_issue == G128));
  assign read_ce[7] = issue & (kind_issue == G128) & !half_issue;

  // Select the next issue's rows a cycle ahead, so that every bank address
  // comes from a register. The first issue of a call takes path 0's pointers
  // straight from their flops, because the last bit step may have just
  // changed them.
  logic [7:0][5:0]      first_row;
  logic [7:0][5:0]      next_row;
  logic [7:0][5:0]      next_row_q;
  logic [2:0]           next_slot_b_q;
  logic [1:0]           next_slot_c_q;
  logic [7:0][5:0]      read_row;
  logic [2:0]           slot_b_issue;
  logic [1:0]           slot_c_issue;

  for (genvar w = 0; w < 4; w++) begin : g_row_low
    assign first_row[w] = issue_stage16 ? {1'b1, ptr32[w]} : {1'b0, ptr128[0]};
    assign next_row[w] = issue_stage16 ? {1'b1, ptr32[{next_path[GW-1:0], 2'(w)}]} : {1'b0, ptr128[next_path]};
  end

  assign first_row[4] = {1'b0, ptr64[0]};
  assign first_row[5] = {1'b0, ptr64[0]};
  assign first_row[6] = {4'b0, ptr_b[0][4:3]};
  assign first_row[7] = {3'b0, ptr_c[0][4:2]};
  assign next_row[4] = {1'b0, ptr64[next_path]};
  assign next_row[5] = {1'b0, ptr64[next_path]};
  assign next_row[6] = {4'b0, ptr_b[next_path][4:3]};
  assign next_row[7] = {3'b0, ptr_c[next_path][4:2]};

  always_ff @(posedge clk) begin
    if (issue) begin
      next_row_q <= next_row;
      next_slot_b_q <= ptr_b[next_path][2:0];
      next_slot_c_q <= ptr_c[next_path][1:0];
    end
  end

  assign read_row = first_q ? first_row : next_row_q;
  assign slot_b_issue = first_q ? ptr_b[0][2:0] : next_slot_b_q;
  assign slot_c_issue = first_q ? ptr_c[0][1:0] : next_slot_c_q;

  // Stage 1 registers
  logic                 valid1_q;
  logic                 last1_q;
  tree_call_t           kind1_q;
  logic                 save_c1_q;
  logic [PW-1:0]        index1_q;
  logic                 half1_q;
  logic [2:0]           slot_b1_q;
  logic [1:0]           slot_c1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
    end
    else begin
      valid1_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    last1_q <= last_issue;
    kind1_q <= kind_issue;
    save_c1_q <= save_c_issue;
    index1_q <= path_issue;
    half1_q <= half_issue;
    slot_b1_q <= slot_b_issue;
    slot_c1_q <= slot_c_issue;
  end

  // Lane operands
  logic [63:0][5:0]     operand_a;
  logic [63:0][5:0]     operand_b;

  for (genvar n = 0; n < 64; n++) begin : g_operand
    always_comb begin
      case (kind1_q)
        F128, G128: begin
          operand_a[n] = half1_q ? channel[64 + n] : channel[n];
          operand_b[n] = half1_q ? channel[192 + n] : channel[128 + n];
        end
        F64, G64: begin
          operand_a[n] = bank_rdata[n / 32][6 * (n % 32) +: 6];
          operand_b[n] = bank_rdata[2 + n / 32][6 * (n % 32) +: 6];
        end
        F32, G32: begin
          operand_a[n] = bank_rdata[4][6 * (n % 32) +: 6];
          operand_b[n] = bank_rdata[5][6 * (n % 32) +: 6];
        end
        default: begin
          operand_a[n] = bank_rdata[n / 16][6 * (n % 16) +: 6];
          operand_b[n] = bank_rdata[n / 16][6 * (n % 16 + 16) +: 6];
        end
      endcase
    end
  end

  // Partial sums from the leaf units
  logic [3:0][15:0]     group_beta16;
  logic [15:0]          path_beta16;
  logic [31:0]          path_beta32;
  logic [63:0]          leaf_sum;

  for (genvar k = 0; k < 4; k++) begin : g_group_beta
    assign group_beta16[k] = polar16(leaf_bits[{index1_q[GW-1:0], 2'(k)}]);
  end

  assign path_beta16 = polar16(leaf_bits[index1_q]);
  assign path_beta32 = {path_beta16, leaf_sum_a[index1_q] ^ path_beta16};
  assign leaf_sum = ((kind1_q == F16) || (kind1_q == G16)) ? group_beta16 : {path_beta32, path_beta32};

  // Partial sums from banks 6 and 7
  logic                 use_b1;
  logic                 use_c1;
  logic [31:0]          sum_b;
  logic [63:0]          sum_c;

  assign use_b1 = (kind1_q == G64) || (kind1_q == G128);
  assign use_c1 = (kind1_q == G128) && !half1_q;
  assign sum_b = use_b1 ? bank_rdata[6][32 * slot_b1_q +: 32] : '0;
  assign sum_c = use_c1 ? bank_rdata[7][64 * slot_c1_q +: 64] : '0;

  // Stage 2 registers
  logic                 valid2_q;
  logic                 last2_q;
  tree_call_t           kind2_q;
  logic                 save_c2_q;
  logic [PW-1:0]        index2_q;
  logic                 half2_q;
  logic [63:0][5:0]     operand_a_q;
  logic [63:0][5:0]     operand_b_q;
  logic [63:0]          leaf_sum_q;
  logic [31:0]          sum_b_q;
  logic [63:0]          sum_c_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q <= 1'b0;
    end
    else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    last2_q <= last1_q;
    kind2_q <= kind1_q;
    save_c2_q <= save_c1_q;
    index2_q <= index1_q;
    half2_q <= half1_q;
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    leaf_sum_q <= leaf_sum;
    sum_b_q <= sum_b;
    sum_c_q <= sum_c;
  end

  // Lanes
  logic [63:0]          beta;
  logic [63:0][5:0]     result;

  assign beta = leaf_sum_q ^ sum_c_q ^ {32'b0, sum_b_q};

  for (genvar n = 0; n < 64; n++) begin : g_lane
    assign result[n] = kind2_q[0] ? lane_g(operand_a_q[n], operand_b_q[n], beta[n]) : lane_f(operand_a_q[n], operand_b_q[n]);
  end

  // Write enables and rows
  logic                 stage128_2;
  logic                 stage64_2;
  logic                 stage32_2;
  logic                 stage16_2;
  logic [7:0]           write_en;
  logic [5:0]           row_low;
  logic [5:0]           row_mid;
  logic [5:0]           row_b;
  logic [5:0]           row_c;

  assign stage128_2 = (kind2_q == F128) || (kind2_q == G128);
  assign stage64_2 = (kind2_q == F64) || (kind2_q == G64);
  assign stage32_2 = (kind2_q == F32) || (kind2_q == G32);
  assign stage16_2 = (kind2_q == F16) || (kind2_q == G16);

  assign write_en[0] = valid2_q & ((stage128_2 & !half2_q) | stage32_2);
  assign write_en[1] = write_en[0];
  assign write_en[2] = valid2_q & ((stage128_2 & half2_q) | stage32_2);
  assign write_en[3] = write_en[2];
  assign write_en[4] = valid2_q & stage64_2;
  assign write_en[5] = write_en[4];
  assign write_en[6] = valid2_q & (kind2_q == G32) & (index2_q[2:0] == 3'd7);
  assign write_en[7] = valid2_q & (kind2_q == G64) & save_c2_q & (index2_q[1:0] == 2'd3);

  assign row_low = {stage32_2, 5'(index2_q)};
  assign row_mid = 6'(index2_q);
  assign row_b = 6'(index2_q[PW-1:3]);
  assign row_c = 6'(index2_q[PW-1:2]);

  // Stage 3 registers
  logic [63:0][5:0]     result_q;
  logic [255:0]         pack_q;
  logic [7:0]           write_en_q;
  logic [5:0]           row_low_q;
  logic [5:0]           row_mid_q;
  logic [5:0]           row_b_q;
  logic [5:0]           row_c_q;
  logic [NPATH-1:0]     leaf_load_q;
  logic                 call_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en_q <= '0;
      leaf_load_q <= '0;
      call_done_q <= 1'b0;
    end
    else begin
      write_en_q <= write_en;
      call_done_q <= valid2_q & last2_q;
      for (int p = 0; p < NPATH; p++) begin
        leaf_load_q[p] <= valid2_q & stage16_2 & (GW'(p / 4) == index2_q[GW-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_q <= result;
    row_low_q <= row_low;
    row_mid_q <= row_mid;
    row_b_q <= row_b;
    row_c_q <= row_c;
  end

  // Pack B every eight paths and C every four
  always_ff @(posedge clk) begin
    if (valid2_q && kind2_q == G32) begin
      pack_q <= {beta[31:0], pack_q[255:32]};
    end
    else if (valid2_q && kind2_q == G64 && save_c2_q) begin
      pack_q <= {beta, pack_q[255:64]};
    end
  end

  // Drive the bank ports
  for (genvar b = 0; b < 8; b++) begin : g_port
    assign bank_ce[b] = read_ce[b] | write_en_q[b];
  end

  assign bank_we = write_en_q;

  for (genvar w = 0; w < 4; w++) begin : g_addr_low
    assign bank_addr[w] = write_en_q[w] ? row_low_q : read_row[w];
  end

  assign bank_addr[4] = write_en_q[4] ? row_mid_q : read_row[4];
  assign bank_addr[5] = write_en_q[5] ? row_mid_q : read_row[5];
  assign bank_addr[6] = write_en_q[6] ? row_b_q : read_row[6];
  assign bank_addr[7] = write_en_q[7] ? row_c_q : read_row[7];

  // Stage-32 calls compute every LLR in both lane halves, so each bank
  // takes its word straight from the output register without a select.
  for (genvar b = 0; b < 6; b++) begin : g_wdata
    assign bank_wdata[b] = {64'b0, result_q[32 * (b % 2) +: 32]};
  end

  assign bank_wdata[6] = pack_q;
  assign bank_wdata[7] = pack_q;

  // Stage-16 results to the leaf units
  assign leaf_load = leaf_load_q;

  for (genvar k = 0; k < 4; k++) begin : g_leaf_data
    assign leaf_data[k] = result_q[16 * k +: 16];
  end

  assign call_done = call_done_q;

endmodule
