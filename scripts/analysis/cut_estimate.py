#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_estimate.py : wide-bus nets across vertical cuts, by floorplan
# ----------------------------------------------------------------------------
# Usage: cut_estimate.py PLAN MACROS_RPT [CUT ...]
# PLAN is centre (the staging row in the north centre, runs 10 to 15) or
# slices (staging and record banks by L1 bit range). MACROS_RPT is the
# floorplan stage's macros.rpt of a layout of that plan, from which the
# horizontal tracks at each cut are counted. A bus of n bits whose
# endpoints span a cut adds n nets there. Multiplexers stand beside their
# inputs, and every other net (control, addresses, narrow buses) is left
# out, so the counts are a lower bound for the placed design.
import sys

SIZES = {
    "fakeram7_64x256": (33.25, 46.80),
    "fakeram_256x64": (16.72, 42.00),
    "fakeram7_256x32": (8.36, 42.00),
    "fakeram7_128x64": (16.72, 21.60),
}
CORE_Y0 = 1.08
CORE_Y1 = 124.20

# Horizontal tracks a micron: M2 seven a 0.27 um row, M4 and M6 at their
# pitches. M2 and M4 are blocked over a macro, M6 is open everywhere.
M2_PER_UM = 7 / 0.270
M4_PER_UM = 1 / 0.048
M6_PER_UM = 1 / 0.064

# Endpoint positions in um (die x) and bus widths. Each entry is
# (name, bits, [x, ...]).
CENTRE = [
    ("staging read to held line", 512, [230.8, 289.0, 347.3]),
    ("staging read to mem_req_data", 512, [230.8, 272.0, 347.3]),
    ("mem_rsp_data to staging writes", 512, [230.8, 272.0, 347.3]),
    ("record group 0 line", 512, [86.0, 250.0]),
    ("record group 1 line", 512, [250.0, 408.0]),
    ("slot and warp-state save lines", 896, [408.0, 455.0]),
    ("record write data", 256, [43.6, 128.8, 199.0, 289.0, 365.8, 451.0]),
    ("replay data", 256, [199.0, 250.0]),
    ("state restore", 512, [250.0, 289.0]),
    ("bitmap restore", 256, [289.0, 455.0]),
    ("bitmap save", 256, [272.0, 455.0]),
    ("slot restore", 96, [289.0, 455.0]),
    ("warp-state restore", 64, [289.0, 455.0]),
]

SLICES = [
    ("staging read to held line", 512, []),
    ("staging read to mem_req_data, slice 0", 256, [146.1, 193.6]),
    ("staging read to mem_req_data, slice 1", 256, [300.8, 348.3]),
    ("mem_rsp_data to staging writes, slice 0", 256, [146.1, 193.6]),
    ("mem_rsp_data to staging writes, slice 1", 256, [300.8, 348.3]),
    ("record lines, slice 0", 256, [43.6, 128.6, 193.6]),
    ("record lines, slice 1", 256, [300.8, 365.8, 450.8]),
    ("slot and warp-state save lines, slice 0", 448, [128.6, 250.0]),
    ("slot and warp-state save lines, slice 1", 448, [250.0, 365.8]),
    ("record write data from lsu_rec_data", 256, [43.6, 128.6, 250.0, 365.8, 450.8]),
    ("record write data from the held line, slice 0", 256, [43.6, 128.6, 146.1]),
    ("record write data from the held line, slice 1", 256, [348.3, 365.8, 450.8]),
    ("replay data, slice 0", 256, [193.6, 250.0]),
    ("replay data, slice 1", 256, [250.0, 300.8]),
    ("state save, slice 0", 256, [193.6, 250.0]),
    ("state save, slice 1", 256, [250.0, 300.8]),
    ("state restore, slice 0", 256, [146.1, 250.0]),
    ("state restore, slice 1", 256, [250.0, 348.3]),
    ("bitmap restore", 256, [146.1, 250.0]),
    ("bitmap save", 256, [193.6, 250.0]),
    ("slot restore, slice 0", 96, [146.1, 250.0]),
    ("slot restore, slice 1", 96, [250.0, 348.3]),
    ("warp-state restore, slice 0", 64, [146.1, 250.0]),
    ("warp-state restore, slice 1", 64, [250.0, 348.3]),
]

PLANS = {"centre": CENTRE, "slices": SLICES}


def read_macros(path):
    macros = []
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["instance", "master", "orient"]:
            sys.exit(f"cut_estimate: {path}:1: cannot read the header")
        for number, line in enumerate(report, start=2):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in SIZES:
                sys.exit(f"cut_estimate: {path}:{number}: cannot read '{line.rstrip()}'")
            width, height = SIZES[fields[1]]
            macros.append((float(fields[3]), float(fields[4]), width, height))
    if len(macros) != 15:
        sys.exit(f"cut_estimate: {path}: 15 macros expected, {len(macros)} read")
    return macros


def tracks(macros, cut):
    blocked = sum(h for x, y, w, h in macros if x < cut < x + w)
    open_height = CORE_Y1 - CORE_Y0 - blocked
    return open_height * (M2_PER_UM + M4_PER_UM) + (CORE_Y1 - CORE_Y0) * M6_PER_UM


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in PLANS:
        sys.exit("usage: cut_estimate.py centre|slices MACROS_RPT [CUT ...]")
    buses = PLANS[sys.argv[1]]
    macros = read_macros(sys.argv[2])
    cuts = [float(c) for c in sys.argv[3:]] or [50.0 * k for k in range(1, 10)]
    print(f"{'cut um':>7} {'nets':>6} {'tracks':>7} {'demand':>7}  largest buses")
    for cut in cuts:
        crossing = [(bits, name) for name, bits, xs in buses
                    if xs and min(xs) < cut < max(xs)]
        nets = sum(bits for bits, name in crossing)
        capacity = tracks(macros, cut)
        largest = ", ".join(f"{name} {bits}" for bits, name in sorted(crossing, reverse=True)[:3])
        print(f"{cut:7.1f} {nets:6d} {capacity:7.0f} {100 * nets / capacity:6.1f}%  {largest}")


if __name__ == "__main__":
    main()
