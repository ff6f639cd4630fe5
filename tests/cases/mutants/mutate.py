#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py : writes a renamed, mutated copy of one RTL module
# ----------------------------------------------------------------------------
import argparse
import sys

# name: (module, text to find, text to put in its place)
MUTATIONS = {
    # Sign-off mutant: a refused PREEMPT latches the save-area base
    "preempt_base": (
        "pre_packet",
        "          OP_PREEMPT: begin\n            if (state == ST_RUN) begin\n",
        "          OP_PREEMPT: begin\n            base <= base_reg;\n            if (state == ST_RUN) begin\n",
    ),
    # Observable change for the self-test: CUT_DELAY leaves reset at 13
    "cut_delay_reset": (
        "pre_packet",
        "      cut_delay     <= 8'(CUT_DELAY_RESET);\n",
        "      cut_delay     <= 8'(CUT_DELAY_RESET + 1);\n",
    ),
    # Observable changes for the staging check: the high pair reads row 0
    # again, or reads a cycle early so that its data is taken a cycle late
    "high_reread": (
        "pre_streamer",
        "        SRC_HIGH:   high_rd     <= high_rd + 1'b1;\n",
        "        SRC_HIGH:   high_rd     <= high_rd;\n",
    ),
    "high_read_early": (
        "pre_streamer",
        "  assign stage_read_high = s2_valid & (s2_src == SRC_HIGH);\n",
        "  assign stage_read_high = s1_valid & (s1_src == SRC_HIGH);\n",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--keep-name", action="store_true",
                        help="keep the module name, to replace the module in the engine")
    args = parser.parse_args()

    module, old, new = MUTATIONS[args.mutation]
    with open(args.source) as handle:
        text = handle.read()

    # Each edit must match exactly once, so that an RTL change stops the run
    if text.count(old) != 1:
        sys.exit(f"mutate: {args.mutation}: {text.count(old)} matches in {args.source}, expected 1")
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"mutate: module {module} not found once in {args.source}")
    name = module if args.keep_name else f"{module}_mutant"
    text = text.replace(old, new).replace(header, f"module {name} ")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {args.mutation} written to {args.output} as {name}")


if __name__ == "__main__":
    main()
