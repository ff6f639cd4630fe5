#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# estimate_ratios.py : global-route over placement-estimate wire capacitance
# ----------------------------------------------------------------------------
# Usage: estimate_ratios.py PREFIX
# Reads PREFIX_cap_placement.txt, PREFIX_cap_global_routing.txt and the two
# arrival files written by estimate_vs_route.tcl, and prints the ratio of
# global-route to estimated wire capacitance for the clock nets (median, 5%
# and 95% of nets over 0.3 fF, sums) and for the sampled signal nets by
# half-perimeter, and the clock arrivals at SS under both. Any unparsed line
# or a net missing from one file stops it with an error.
import statistics
import sys


def read_caps(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line")
            nets[fields[0]] = (float(fields[1]), fields[2], float(fields[3]))
    return nets


def read_arrivals(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            pins[fields[0]] = float(fields[1])
    return pins


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def main():
    prefix = sys.argv[1]
    estimate = read_caps(prefix + "_cap_placement.txt")
    routed = read_caps(prefix + "_cap_global_routing.txt")
    if set(estimate) != set(routed):
        sys.exit("the two capacitance files name different nets")
    clock = [(routed[n][0], estimate[n][0]) for n in estimate
             if estimate[n][1] == "clock" and estimate[n][0] > 0.3]
    if not clock:
        sys.exit("no clock net over 0.3 fF")
    ratios = [r / e for r, e in clock]
    print(f"clock nets {len(clock)}: median {statistics.median(ratios):.2f}, "
          f"5% {quantile(ratios, 0.05):.2f}, 95% {quantile(ratios, 0.95):.2f}, "
          f"sum {sum(r for r, _ in clock):.0f} fF against {sum(e for _, e in clock):.0f} fF")
    bands = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)]
    over5 = [0.0, 0.0]
    for low, high in bands:
        nets = [n for n in estimate if estimate[n][1] == "signal" and estimate[n][0] > 0.05
                and low <= estimate[n][2] < high]
        if not nets:
            continue
        ratios = [routed[n][0] / estimate[n][0] for n in nets]
        summed = (sum(routed[n][0] for n in nets), sum(estimate[n][0] for n in nets))
        if low >= 5:
            over5[0] += summed[0]
            over5[1] += summed[1]
        print(f"signal nets {low}-{high if high < 1e9 else 'up'} um: {len(nets)}, "
              f"median {statistics.median(ratios):.2f}, sum {summed[0]:.0f} fF against {summed[1]:.0f} fF")
    if over5[1] > 0:
        print(f"signal nets over 5 um, sum ratio {over5[0] / over5[1]:.2f}")
    before = read_arrivals(prefix + "_arr_placement.txt")
    after = read_arrivals(prefix + "_arr_global_routing.txt")
    if set(before) != set(after):
        sys.exit("the two arrival files name different pins")
    rise = [after[p] - before[p] for p in before]
    print(f"clock arrivals at SS, estimate {min(before.values()):.0f}-{max(before.values()):.0f} "
          f"(mean {statistics.mean(before.values()):.0f}), global route {min(after.values()):.0f}-"
          f"{max(after.values()):.0f} (mean {statistics.mean(after.values()):.0f}), rise "
          f"{min(rise):.0f} to {max(rise):.0f}, mean {statistics.mean(rise):.0f}, "
          f"deviation {statistics.pstdev(rise):.0f} ps")


if __name__ == "__main__":
    main()
