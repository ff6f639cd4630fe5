#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization_slvt.py : starting utilization and SLVT share of instances
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sessions
from netlist import fail

CHECK = "utilization_slvt"


def measure(odb, log, timeout):
    if not Path(odb).is_file():
        fail(CHECK, f"missing database {odb}")
    words = sessions.run(CHECK, "area.tcl", {"CHECK_ODB": str(odb)}, log, timeout)[-1].split()[2:]
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the floorplan database")
    parser.add_argument("--final", required=True, help="the placed or final database")
    parser.add_argument("--outline", required=True, help="the floorplan's outline report")
    parser.add_argument("--utilization", type=float, default=47.0)
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--slvt", type=float, default=25.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the figure that the floorplan sized the core for
    if not Path(args.outline).is_file():
        fail(CHECK, f"missing input {args.outline}")
    outline = {}
    for line in Path(args.outline).read_text().splitlines():
        words = line.rsplit(None, 1)
        if len(words) == 2:
            outline[words[0].strip()] = words[1]
    try:
        stated = 100 * float(outline["utilization target"])
        basis = 100 * (float(outline["cell area um2"]) + float(outline["macro area um2"])) / float(outline["core area um2"])
    except (KeyError, ValueError) as error:
        fail(CHECK, f"{args.outline}: cannot read the utilization target and areas ({error})")
    start = measure(args.start, work / "start.log", args.timeout)
    final = measure(args.final, work / "final.log", args.timeout)

    # starting utilization
    problems = []
    if abs(stated - args.utilization) > 1e-6:
        problems.append(f"the floorplan states {stated:g}%, the specification {args.utilization:g}%")
    utilization = 100 * (start["cell_um2"] + start["macro_um2"]) / start["core_um2"]
    if abs(utilization - args.utilization) > args.tolerance:
        problems.append(f"starting utilization {utilization:.2f}% is not {args.utilization:g}% "
                        f"(within {args.tolerance:g} point)")
    if start["core_um2"] != final["core_um2"]:
        problems.append(f"the core changed from {start['core_um2']:.1f} to {final['core_um2']:.1f} um2")
    final_utilization = 100 * (final["cell_um2"] + final["macro_um2"]) / final["core_um2"]

    # SLVT share
    if final["logic"] == 0:
        fail(CHECK, f"{args.final} has no logic cell")
    if final["other"]:
        problems.append(f"{final['other']:.0f} cells of no ASAP7 Vt flavor")
    slvt = 100 * final["slvt"] / final["logic"]
    if slvt > args.slvt:
        problems.append(f"SLVT is {slvt:.2f}% of instances, over {args.slvt:g}%")
    if final["unplaced"]:
        problems.append(f"{final['unplaced']:.0f} instances unplaced in {args.final}")

    summary = (f"starting utilization {utilization:.2f}% (target {args.utilization:g}%, outline sized at {basis:.2f}%, "
               f"{start['cell_um2']:.0f} um2 cells and {start['macro_um2']:.0f} um2 macros over {start['core_um2']:.0f} um2), "
               f"SLVT {slvt:.2f}% of {final['logic']:.0f} instances (limit {args.slvt:g}%), "
               f"utilization {final_utilization:.2f}% in {Path(args.final).name}")
    if problems:
        for problem in problems:
            print(f"{CHECK}: {problem}")
        fail(CHECK, summary)
    print(f"{CHECK}: PASS {summary}")


if __name__ == "__main__":
    main()
