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

MUTANTS = {
    "leaf_g_saturation": LEAF_G_SATURATION,
    "leaf_g_difference": LEAF_G_DIFFERENCE,
    "frozen_bit_packed": FROZEN_BIT_PACKED,
    "codeword_count_bit19": CODEWORD_COUNT_BIT19,
    "scan_not_reset": SCAN_NOT_RESET,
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
