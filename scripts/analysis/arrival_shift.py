#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arrival_shift.py : clock arrivals after the tree against those of sign-off
# ----------------------------------------------------------------------------
# Usage: arrival_shift.py TREE_TSV STA_TSV
# TREE_TSV is the output of register_arrivals.tcl (pin, ps, port flag); STA_TSV is the
# sta.tsv of a sign-off timing run at one corner, whose "sink" lines give
# each clock pin's arrival in ns. Each side's arrivals are taken from its own
# mean over the pins that both have, and one line a register group (the
# register name with its indices dropped, groups of 64 or more) gives the
# mean and largest deviation after the tree and at sign-off, in ps, the
# groups with the largest sign-off deviation first. It fails if either file
# has no clk_cu arrival or the two have no pin in common.
import collections
import re
import statistics
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: arrival_shift.py TREE_TSV STA_TSV")
    tree = {}
    ports = set()
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                sys.exit(f"arrival_shift: unparsed line in {sys.argv[1]}: {line.strip()}")
            tree[fields[0].replace("\\", "")] = float(fields[1])
            if fields[2] == "1":
                ports.add(fields[0].replace("\\", ""))
    signoff = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "clk_cu":
                signoff[fields[2]] = 1000.0 * float(fields[3])
    if not tree or not signoff:
        sys.exit("arrival_shift: no clk_cu arrival in one of the files")
    common = [pin for pin in signoff if pin in tree]
    if not common:
        sys.exit("arrival_shift: no clock pin in common")
    tree_mean = statistics.mean(tree[pin] for pin in common)
    signoff_mean = statistics.mean(signoff[pin] for pin in common)
    print(f"pins {len(common)} of {len(tree)} and {len(signoff)}; "
          f"mean after the tree {tree_mean:.1f} ps, at sign-off {signoff_mean:.1f} ps")
    port_pins = [pin for pin in common if pin in ports]
    if port_pins:
        tree_dev = max(abs(tree[pin] - tree_mean) for pin in port_pins)
        signoff_dev = max(abs(signoff[pin] - signoff_mean) for pin in port_pins)
        print(f"port registers {len(port_pins)}: at most {tree_dev:.1f} ps from the mean "
              f"after the tree, {signoff_dev:.1f} ps at sign-off")
    groups = collections.defaultdict(list)
    for pin in common:
        name = re.sub(r"\[\d+\]", "[]", pin.split("/")[0])
        groups[name].append((tree[pin] - tree_mean, signoff[pin] - signoff_mean))
    rows = []
    for name, pairs in groups.items():
        if len(pairs) < 64:
            continue
        rows.append((name, len(pairs),
                     statistics.mean(a for a, _ in pairs), max(a for a, _ in pairs),
                     statistics.mean(b for _, b in pairs), max(b for _, b in pairs)))
    print(f"{'group':50s} {'regs':>5s} {'tree':>7s} {'max':>7s} {'signoff':>8s} {'max':>7s}")
    for row in sorted(rows, key=lambda r: -r[5]):
        print(f"{row[0]:50s} {row[1]:5d} {row[2]:7.1f} {row[3]:7.1f} {row[4]:8.1f} {row[5]:7.1f}")


if __name__ == "__main__":
    main()
