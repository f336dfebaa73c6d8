// Codeword sequencer

module pacd_control
  import pacd_pkg::*;
#(
  parameter int  SURV = 2,
  localparam int NPATH = 16 * SURV
) (
  input  logic          clk,
  input  logic          rst,

  // Channel register
  input  logic          ch_full,
  output logic          dec_take,
  output logic          ch_release,
  input  logic [255:0]  channel_mask,

  // Decision SRAMs free for a new codeword
  input  logic [1:0]    dsel_free,

  // Trellis unit
  output logic          trellis_init,
  output logic          step,
  output logic          frozen,
  output logic          search,
  input  logic          search_done,
  input  logic [4:0]    best_path,

  // Tree engine
  output logic          call_start,
  output tree_call_t    call_kind,
  output logic          save_c,
  input  logic          call_done,

  // Leaf units
  output leaf_op_t [NPATH-1:0]   leaf_op,
  output logic [NPATH-1:0][3:0] bit_index,
  output logic          load_save_a,

  // Pointers
  output logic          ptr_init,
  output logic [4:0]    ptr_own,
  output logic          ptr128_zero,

  // Decision write
  output logic          dec_we,
  output logic          dec_sel,
  output logic [7:0]    dec_addr,

  // Traceback start
  output logic          tb_start,
  output logic          tb_sel,
  output logic [4:0]    tb_best_path,
  output logic [255:0]  tb_mask,
  input  logic          tb_ready,

  output logic          busy
);

  localparam int LEAF_LAST = 21;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TREE,
    PHASE_LEAF,
    PHASE_SEARCH,
    PHASE_HANDOVER
  } phase_t;

  // Tree calls of a block
  function automatic tree_call_t block_call(input logic [3:0] block, input logic [1:0] index);
    tree_call_t kind;
    if (block[0]) begin
      kind = G16;
    end
    else if (block[2:0] == 3'd0) begin
      case (index)
        2'd0: kind = (block[3] ? G128 : F128);
        2'd1: kind = F64;
        2'd2: kind = F32;
        default: kind = F16;
      endcase
    end
    else if (block[1:0] == 2'd2) begin
      kind = (index == 2'd0) ? G32 : F16;
    end
    else begin
      case (index)
        2'd0: kind = G64;
        2'd1: kind = F32;
        default: kind = F16;
      endcase
    end
    return kind;
  endfunction

  // Pointer set that a call rewrites
  function automatic logic [4:0] owned_sets(input tree_call_t kind, input logic keep_c);
    case (kind)
      G128: return 5'b00001;
      F64: return 5'b00010;
      G64: return {keep_c, 4'b0010};
      F32: return 5'b00100;
      G32: return 5'b01100;
      default: return 5'b00000;
    endcase
  endfunction

  // Leaf op at each position of the 22-cycle sequence
  function automatic leaf_op_t leaf_sequence_op(input logic [4:0] position);
    case (position)
      5'd0: return LEAF_F8;
      5'd1: return LEAF_F4C;
      5'd6: return LEAF_G4C;
      5'd11: return LEAF_G8;
      5'd12: return LEAF_F4C;
      5'd17: return LEAF_G4C;
      default: return LEAF_STEP;
    endcase
  endfunction

  function automatic logic [3:0] leaf_sequence_bit(input logic [4:0] position);
    case (position)
      5'd0, 5'd1: return 4'd0;
      5'd6: return 4'd4;
      5'd11, 5'd12: return 4'd8;
      5'd17: return 4'd12;
      5'd2, 5'd3, 5'd4, 5'd5: return 4'(position - 5'd2);
      5'd7, 5'd8, 5'd9, 5'd10: return 4'(position - 5'd3);
      5'd13, 5'd14, 5'd15, 5'd16: return 4'(position - 5'd5);
      default: return 4'(position - 5'd6);
    endcase
  endfunction

  // Sequencer state
  phase_t        phase_q;
  logic [3:0]    block_q;
  logic [1:0]    call_index_q;
  logic [4:0]    position_q;
  logic [7:0]    step_index_q;
  logic          current_sel_q;
  logic          next_sel_q;
  logic [255:0]  mask_q;

  // Registered outputs
  logic          dec_take_q;
  logic          ch_release_q;
  logic          call_start_q;
  tree_call_t    call_kind_q;
  logic          save_c_q;
  leaf_op_t [NPATH-1:0]   leaf_op_q;
  logic [NPATH-1:0][3:0] bit_index_q;
  logic          step_q;
  logic          frozen_q;
  logic          search_q;
  logic [4:0]    ptr_own_q;
  logic          tb_start_q;
  logic          tb_sel_q;
  logic [4:0]    tb_best_path_q;
  logic [255:0]  tb_mask_q;

  // Hand-over and start conditions
  logic          hand_over;
  logic          take;
  logic          last_call;
  logic          leaf_end;
  logic          more_calls;
  logic          next_block;

  assign hand_over = ((phase_q == PHASE_SEARCH) && search_done && tb_ready) || ((phase_q == PHASE_HANDOVER) && tb_ready);
  assign take = ((phase_q == PHASE_IDLE) || hand_over) && ch_full && dsel_free[next_sel_q];
  assign last_call = (call_kind_q == F16) || (call_kind_q == G16);
  assign more_calls = (phase_q == PHASE_TREE) && call_done && !last_call;
  assign leaf_end = (phase_q == PHASE_LEAF) && (position_q == 5'(LEAF_LAST));
  assign next_block = leaf_end && (block_q != 4'd15);

  // Next call
  logic [3:0]    call_block;
  logic [1:0]    call_index;
  tree_call_t    next_kind;
  logic          next_save_c;

  always_comb begin
    call_block = block_q;
    call_index = call_index_q + 2'd1;
    if (take) begin
      call_block = 4'd0;
      call_index = 2'd0;
    end
    else if (next_block) begin
      call_block = block_q + 4'd1;
      call_index = 2'd0;
    end
  end

  assign next_kind = block_call(call_block, call_index);
  assign next_save_c = (call_block == 4'd4);

  // Phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
    end
    else if (take) begin
      phase_q <= PHASE_TREE;
    end
    else begin
      case (phase_q)
        PHASE_TREE: begin
          if (call_done && last_call) begin
            phase_q <= PHASE_LEAF;
          end
        end
        PHASE_LEAF: begin
          if (leaf_end) begin
            phase_q <= next_block ? PHASE_TREE : PHASE_SEARCH;
          end
        end
        PHASE_SEARCH: begin
          if (search_done) begin
            phase_q <= tb_ready ? PHASE_IDLE : PHASE_HANDOVER;
          end
        end
        PHASE_HANDOVER: begin
          if (tb_ready) begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Block, call and leaf position
  always_ff @(posedge clk) begin
    if (rst) begin
      block_q <= 4'd0;
      call_index_q <= 2'd0;
      position_q <= 5'd0;
    end
    else begin
      if (take || more_calls || next_block) begin
        block_q <= call_block;
        call_index_q <= call_index;
      end
      if (phase_q == PHASE_LEAF) begin
        position_q <= position_q + 5'd1;
      end
      else begin
        position_q <= 5'd0;
      end
    end
  end

  // Decision SRAM select and mask of the codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      current_sel_q <= 1'b0;
      next_sel_q <= 1'b0;
    end
    else if (take) begin
      current_sel_q <= next_sel_q;
      next_sel_q <= !next_sel_q;
    end
  end

  // Rotate the mask one place a step, so that its first bit is always the next step's. It is back in
  // place after step 255, when it goes to the traceback.
  always_ff @(posedge clk) begin
    if (take) begin
      mask_q <= channel_mask;
    end
    else if (step_q) begin
      mask_q <= {mask_q[0], mask_q[255:1]};
    end
  end

  // Tree call outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_take_q <= 1'b0;
      ch_release_q <= 1'b0;
      call_start_q <= 1'b0;
      call_kind_q <= F128;
      save_c_q <= 1'b0;
      ptr_own_q <= 5'd0;
    end
    else begin
      dec_take_q <= take;
      ch_release_q <= (phase_q == PHASE_TREE) && call_done && (call_kind_q == G128);
      call_start_q <= take || more_calls || next_block;
      ptr_own_q <= 5'd0;
      if (take || more_calls || next_block) begin
        call_kind_q <= next_kind;
        save_c_q <= next_save_c;
        ptr_own_q <= owned_sets(next_kind, next_save_c);
      end
    end
  end

  // Leaf op sequence, one register copy for each leaf unit, since a single copy fanned out to every
  // leaf lane set the worst placed path
  logic [4:0]    next_position;
  logic          next_leaf;
  leaf_op_t      next_op;
  logic          next_step;

  assign next_position = (phase_q == PHASE_LEAF) ? (position_q + 5'd1) : 5'd0;
  assign next_leaf = ((phase_q == PHASE_TREE) && call_done && last_call) || ((phase_q == PHASE_LEAF) && !leaf_end);
  assign next_op = next_leaf ? leaf_sequence_op(next_position) : LEAF_IDLE;
  assign next_step = (next_op == LEAF_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_op_q <= {NPATH{LEAF_IDLE}};
      bit_index_q <= '0;
      step_q <= 1'b0;
    end
    else begin
      leaf_op_q <= {NPATH{next_op}};
      bit_index_q <= {NPATH{next_leaf ? leaf_sequence_bit(next_position) : 4'd0}};
      step_q <= next_step;
    end
  end

  // Look up the frozen flag a cycle ahead of its step
  logic [7:0]    next_step_index;

  assign next_step_index = take ? 8'd0 : (step_index_q + 8'(step_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      step_index_q <= 8'd0;
      frozen_q <= 1'b0;
    end
    else begin
      step_index_q <= next_step_index;
      frozen_q <= next_step && !(step_q ? mask_q[1] : mask_q[0]);
    end
  end

  // Search and hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      search_q <= 1'b0;
      tb_start_q <= 1'b0;
      tb_sel_q <= 1'b0;
      tb_best_path_q <= 5'd0;
    end
    else begin
      search_q <= leaf_end && (block_q == 4'd15);
      tb_start_q <= hand_over;
      if (search_done && phase_q == PHASE_SEARCH) begin
        tb_best_path_q <= best_path;
      end
      if (hand_over) begin
        tb_sel_q <= current_sel_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      tb_mask_q <= mask_q;
    end
  end

  assign dec_take = dec_take_q;
  assign ch_release = ch_release_q;
  assign trellis_init = dec_take_q;
  assign ptr_init = dec_take_q;
  assign ptr128_zero = dec_take_q;
  assign call_start = call_start_q;
  assign call_kind = call_kind_q;
  assign save_c = save_c_q;
  assign ptr_own = ptr_own_q;
  assign leaf_op = leaf_op_q;
  assign bit_index = bit_index_q;
  assign load_save_a = block_q[0];
  assign step = step_q;
  assign frozen = frozen_q;
  assign search = search_q;
  assign dec_we = step_q;
  assign dec_sel = current_sel_q;
  assign dec_addr = step_index_q;
  assign tb_start = tb_start_q;
  assign tb_sel = tb_sel_q;
  assign tb_best_path = tb_best_path_q;
  assign tb_mask = tb_mask_q;
  assign busy = (phase_q != PHASE_IDLE);

endmodule
