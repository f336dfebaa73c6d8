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

# State 13 of the one-survivor trellis clears bit 8 of the partial difference of its candidates
TRELLIS_DIFFERENCE_BIT8 = {
    "pacd_trellis.sv": [
        ("      assign difference = parent_metric[1] + 10'(penalty[1]) - parent_metric[0] - 10'(penalty[0]);\n",
         "      assign difference = ((parent_metric[1] + 10'(penalty[1]) - parent_metric[0]) &\n"
         "                           ~((n == 13) ? 10'h100 : 10'h000)) - 10'(penalty[0]);\n"),
    ],
}

# The decoder clock stays gated in reset while the sequencer is idle
DECODER_GATED_IN_RESET = {
    "giau_pacd.sv": [
        ("  assign decoder_enable = decoder_busy || core_rst;\n", "  assign decoder_enable = decoder_busy || 1'b0;\n"),
    ],
}

# The f of four in path 14 skips the compare of value 1 with value 2
LEAF_F4_ROOT_TIE = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("lane_f4(input logic [5:0] value [4]);\n", "lane_f4(input logic [5:0] value [4], input logic mutant);\n"),
        ("          least[m] = least[m] & (value[m][4:0] <= value[n][4:0]);\n",
         "          least[m] = least[m] & ((mutant && m == 1 && n == 2) || (value[m][4:0] <= value[n][4:0]));\n"),
        ("  assign root = lane_f4(stage4_out);\n", "  assign root = lane_f4(stage4_out, PATH == 14);\n"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# Lane 1 of path 11 loads a negative LLR without negating its magnitude
LEAF_LOAD_SIGN_LANE1 = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("sign_magnitude(input logic [5:0] value);\n", "sign_magnitude(input logic [5:0] value, input logic mutant);\n"),
        ("    size = value[5] ? 5'd0 - value[4:0] : value[4:0];\n",
         "    size = (value[5] && !mutant) ? 5'd0 - value[4:0] : value[4:0];\n"),
        ("sign_magnitude(load_data[6*n +: 6]);\n", "sign_magnitude(load_data[6*n +: 6], PATH == 11 && n == 1);\n"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# Position 11 of the leaf sequence gives bit index 5, a change that the leaf units ignore during G8
CONTROL_BIT_INDEX_11 = {
    "pacd_control.sv": [
        ("      5'd11, 5'd12: return 4'd8;\n", "      5'd12: return 4'd8;\n"),
    ],
}

# Every reader of the walk flag, its own hold path included, sees it inverted
WALK_ACTIVE_INVERTED = {
    "pacd_traceback.sv": [
        ("  logic          walk_active;\n",
         "  logic          walk_active;\n  logic          walk_active_q;\n\n  assign walk_active = !walk_active_q;\n"),
        ("      walk_active <= 1'b0;\n      dec_re <= 1'b0;\n", "      walk_active_q <= 1'b0;\n      dec_re <= 1'b0;\n"),
        ("        walk_active <= 1'b1;\n", "        walk_active_q <= 1'b1;\n"),
        ("        walk_active <= 1'b0;\n      end\n",
         "        walk_active_q <= 1'b0;\n      end\n      else begin\n        walk_active_q <= walk_active;\n      end\n"),
    ],
}

# Slot 1 of the ingress skid buffer never takes the last flag of a beat, an equivalent mutant that no bench runs
SKID_LAST_SLOT1_STUCK = {
    "pacd_ingress.sv": [
        ("      skid_last[push_slot] <= s_axis_tlast;\n", "      if (!push_slot) skid_last[0] <= s_axis_tlast;\n"),
    ],
}

# State 5 of the two-survivor trellis drives the select of slot 1 from the first rank
TRELLIS_SELECT_SLOT1_FIRST = {
    "pacd_trellis.sv": [
        ("      assign select[2*n+1] = second;\n", "      assign select[2*n+1] = (n == 5) ? first : second;\n"),
    ],
}

# The rank prefix skips its span of 4, so a carry into bit 9 from bits 1 to 4 is lost
TRELLIS_PREFIX_SPAN4 = {
    "pacd_trellis.sv": [
        ("    for (int span = 1; span < 9; span = span * 2) begin\n",
         "    for (int span = 1; span < 9; span = (span == 2) ? 8 : span * 2) begin\n"),
    ],
}

# The second carry word of the pair compare drops its injected 1, so every difference is one short
TRELLIS_WORDS_CARRY = {
    "pacd_trellis.sv": [
        ("    carry2 = {(sum1[8:0] & carry1[8:0]) | (sum1[8:0] & d[8:0]) | (carry1[8:0] & d[8:0]), 1'b1};\n",
         "    carry2 = {(sum1[8:0] & carry1[8:0]) | (sum1[8:0] & d[8:0]) | (carry1[8:0] & d[8:0]), 1'b0};\n"),
    ],
}

# Path 9 of the two-survivor leaf array takes candidate c on the select bit of candidate c + 1
LEAF_SELECT_ROTATED = {
    "pacd_leaf.sv": [
        ("  parameter int  SURV = 2,\n", "  parameter int  SURV = 2,\n  parameter int  PATH = 0,\n"),
        ("      take[c] = stepping & ((SURV == 2) ? select[c % SW] : (select == SW'(c)));\n",
         "      take[c] = stepping & ((SURV == 2) ? select[(c + ((PATH == 9) ? 1 : 0)) % SW] : (select == SW'(c)));\n"),
    ],
    "pacd_leaf_array.sv": [
        ("      .SURV(SURV)\n    ) u_leaf (", "      .SURV(SURV),\n      .PATH(p)\n    ) u_leaf ("),
    ],
}

# The result scan never prefers the odd path of a pair over the even one (sign-off's survivor 28 of the
# two-survivor draw, the term '~even_valid | ahead(odd_metric, even_metric)' stuck at 0)
TRELLIS_ODD_OVER_EVEN_STUCK = {
    "pacd_trellis.sv": [
        ("  assign odd_over_even = odd_valid & (~even_valid | ahead(odd_metric, even_metric));\n",
         "  assign odd_over_even = odd_valid & 1'b0;\n"),
    ],
}

# The pair compare of candidates 1 and 3 in state 15 drops bit 5 of ~mi from its first carry word, so
# that the difference is 64 short whenever bit 5 of path 31's metric is 1 and that of path 29 is 0
# (sign-off's survivor 22 of the two-survivor draw of seed 3)
TRELLIS_PAIR_CARRY_BIT5 = {
    "pacd_trellis.sv": [
        ("                                                   input logic [4:0] pj, input logic [4:0] pi);\n",
         "                                                   input logic [4:0] pj, input logic [4:0] pi,\n"
         "                                                   input logic mutant);\n"),
        ("    carry1 = {(a[8:0] & b[8:0]) | ",
         "    carry1 = {(a[8:0] & b[8:0] & ~{3'd0, mutant, 5'd0}) | "),
        ("difference_words(parent_metric[j], parent_metric[i], penalty[j], penalty[i]);",
         "difference_words(parent_metric[j], parent_metric[i], penalty[j], penalty[i],\n"
         "                                           n == 15 && i == 1 && j == 3);"),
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
    "trellis_difference_bit8": TRELLIS_DIFFERENCE_BIT8,
    "decoder_gated_in_reset": DECODER_GATED_IN_RESET,
    "leaf_f4_root_tie": LEAF_F4_ROOT_TIE,
    "leaf_load_sign_lane1": LEAF_LOAD_SIGN_LANE1,
    "control_bit_index_11": CONTROL_BIT_INDEX_11,
    "walk_active_inverted": WALK_ACTIVE_INVERTED,
    "skid_last_slot1_stuck": SKID_LAST_SLOT1_STUCK,
    "trellis_select_slot1_first": TRELLIS_SELECT_SLOT1_FIRST,
    "trellis_prefix_span4": TRELLIS_PREFIX_SPAN4,
    "trellis_words_carry": TRELLIS_WORDS_CARRY,
    "leaf_select_rotated": LEAF_SELECT_ROTATED,
    "trellis_odd_over_even_stuck": TRELLIS_ODD_OVER_EVEN_STUCK,
    "trellis_pair_carry_bit5": TRELLIS_PAIR_CARRY_BIT5,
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
