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
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("output")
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
    text = text.replace(old, new).replace(header, f"module {module}_mutant ")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {args.mutation} written to {args.output} as {module}_mutant")


if __name__ == "__main__":
    main()
