#!/usr/bin/env python3
# Mutated copies of RTL files for the unit benches

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Lane 0 of stage 4 in path 4 saturates a g sum at 27, not 31
LEAF_G_SATURATION = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("input logic use_g, input logic s);\n", "input logic use_g, input logic s,\n    input logic mutant);\n"),
        ("sum[5] ? 5'd31 : sum[4:0]};\n    end else begin", "sum[5] ? (mutant ? 5'd27 : 5'd31) : sum[4:0]};\n    end else begin"),
        ("op_g8, beta8[k]);", "op_g8, beta8[k], 1'b0);"),
        ("op_g4c, beta4[k]);", "op_g4c, beta4[k], PATH == 4 && k == 0);"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# Lane 5 of stage 8 in path 5 takes bit 4 of b - a as 1 when a is the smaller magnitude
LEAF_G_DIFFERENCE = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("input logic use_g, input logic s);\n", "input logic use_g, input logic s,\n    input logic mutant);\n"),
        ("borrow ? a_minus_b : b_minus_a[4:0]};\n    end\n    return result;",
         "borrow ? a_minus_b : {b_minus_a[4] | mutant, b_minus_a[3:0]}};\n    end\n    return result;"),
        ("op_g8, beta8[k]);", "op_g8, beta8[k], PATH == 5 && k == 5);"),
        ("op_g4c, beta4[k]);", "op_g4c, beta4[k], 1'b0);"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# Lane 3 of stage 4 in path 14 saturates every g sum of like signs at 31
LEAF_G_ALWAYS_SATURATED = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("input logic use_g, input logic s);\n", "input logic use_g, input logic s,\n    input logic mutant);\n"),
        ("sum[5] ? 5'd31 : sum[4:0]};\n    end else begin", "(sum[5] | mutant) ? 5'd31 : sum[4:0]};\n    end else begin"),
        ("op_g8, beta8[k]);", "op_g8, beta8[k], 1'b0);"),
        ("op_g4c, beta4[k]);", "op_g4c, beta4[k], PATH == 14 && k == 3);"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# The egress packs every position, frozen or not, into the open word slot
FROZEN_BIT_PACKED = {
    "pacd_traceback.sv": [
        ("    if (mask_shift[0]) begin\n      word_next[word_bits]", "    if (1'b1) begin\n      word_next[word_bits]"),
    ],
}

# Bit 19 of the codeword counter reads 0
CODEWORD_COUNT_BIT19 = {
    "pacd_cdc.sv": [
        ("  logic [31:0] codewords;\n",
         "  logic [31:0] codewords;\n  logic [31:0] codewords_flop;\n\n"
         "  assign codewords = codewords_flop & ~(32'd1 << 19);\n"),
        ("      codewords <= 32'd0;\n", "      codewords_flop <= 32'd0;\n"),
        ("      codewords <= codewords + ", "      codewords_flop <= codewords + "),
    ],
}

# The scan flag ignores the reset and keeps its next-state logic during it
SCAN_NOT_RESET = {
    "pacd_trellis.sv": [
        ("    if (rst) begin\n      scanning <= 1'b0;\n",
         "    if (rst) begin\n      if (active) scanning <= pair_index != PAIR_WIDTH'(NPAIR - 1);\n"),
    ],
}

# Decision SRAM 1 reads as free during its own traceback
DECISION_SRAM1_ALWAYS_FREE = {
    "pacd_traceback.sv": [
        ("  assign dsel_free[1] = !(walk_active && dec_rsel);\n", "  assign dsel_free[1] = !(1'b0);\n"),
    ],
}

# Lane 3 of the tree passes a g sum of -32 unsaturated
TREE_G_FLOOR_32 = {
    "pacd_tree.sv": [
        ("lane_g(input logic [5:0] a, input logic [5:0] b, input logic s);\n",
         "lane_g(input logic [5:0] a, input logic [5:0] b, input logic s,\n    input logic mutant);\n"),
        ("    if (sum < -7'sd31) begin\n", "    if (sum < (mutant ? -7'sd32 : -7'sd31)) begin\n"),
        ("lane_g(operand_a_q[n], operand_b_q[n], beta[n])", "lane_g(operand_a_q[n], operand_b_q[n], beta[n], n == 3)"),
    ],
}

# Position 21 ends the leaf phase in any phase, an equivalent mutant that no bench runs
LEAF_END_ANY_PHASE = {
    "pacd_control.sv": [
        ("  assign leaf_end = (phase_q == PHASE_LEAF) && (position_q == 5'(LEAF_LAST));\n",
         "  assign leaf_end = 1'b1 && (position_q == 5'(LEAF_LAST));\n"),
    ],
}

MUTANTS = {
    "leaf_g_saturation": LEAF_G_SATURATION,
    "leaf_g_difference": LEAF_G_DIFFERENCE,
    "frozen_bit_packed": FROZEN_BIT_PACKED,
    "codeword_count_bit19": CODEWORD_COUNT_BIT19,
    "scan_not_reset": SCAN_NOT_RESET,
    "leaf_g_always_saturated": LEAF_G_ALWAYS_SATURATED,
    "decision_sram1_always_free": DECISION_SRAM1_ALWAYS_FREE,
    "tree_g_floor_32": TREE_G_FLOOR_32,
    "leaf_end_any_phase": LEAF_END_ANY_PHASE,
}


def main():
    parser = argparse.ArgumentParser(description="write mutated copies of RTL files")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    for name, edits in MUTANTS[arguments.mutant].items():
        text = (ROOT / "rtl" / name).read_text()

        # Apply each edit exactly once, so that an RTL change breaks the copy loudly
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"write_mutant: {arguments.mutant}: {old!r} occurs {count} times in rtl/{name}")
            text = text.replace(old, new)

        target = arguments.folder / name
        target.write_text(text)
        print(f"write_mutant: {arguments.mutant}: wrote {target}")


if __name__ == "__main__":
    main()
