// Shared types

package pacd_pkg;

  // Leaf state of one path
  // The LLR fields hold sign and magnitude, bit 5 the sign, unlike the two's complement of the tree engine.
  typedef struct packed {
    logic [95:0] l16;
    logic [47:0] l8;
    logic [23:0] l4;
    logic [11:0] l2;
    logic [4:0]  pen0;
    logic [4:0]  pen1;
    logic [15:0] bits;
    logic [15:0] sum_a;
  } leaf_state_t;

  // Leaf operations
  typedef enum logic [2:0] {
    LEAF_IDLE = 3'd0,
    LEAF_F8   = 3'd1,
    LEAF_G8   = 3'd2,
    LEAF_F4C  = 3'd3,
    LEAF_G4C  = 3'd4,
    LEAF_STEP = 3'd5
  } leaf_op_t;

  // Tree engine calls
  typedef enum logic [2:0] {
    F128 = 3'd0,
    G128 = 3'd1,
    F64  = 3'd2,
    G64  = 3'd3,
    F32  = 3'd4,
    G32  = 3'd5,
    F16  = 3'd6,
    G16  = 3'd7
  } tree_call_t;

endpackage
