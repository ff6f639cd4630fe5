#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_slew.py : clock-tree slew at each corner and mode
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sessions
from netlist import fail

CHECK = "clock_slew"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--config", default="signoff/sukkur_pre.toml")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.odb, args.spef):
        if not Path(path).is_file():
            fail(CHECK, f"missing input {path}")
    config = sessions.configuration(args.config, CHECK)

    # one session for each mode and corner
    results = []
    for mode, sdc, variables in sessions.modes(config, CHECK):
        for corner in args.corners:
            environment = sessions.corner_environment(corner, CHECK)
            environment.update({name: str(value) for name, value in variables.items()})
            environment.update({"CHECK_ODB": args.odb, "CHECK_SPEF": args.spef, "CHECK_SDC": " ".join(sdc),
                                "CHECK_MODE": mode, "SIGNOFF_MODE": mode, "CHECK_WORK": str(work),
                                "CHECK_MACRO_LIBS": sessions.macro_libs(config),
                                "CHECK_VARS": " ".join(f"{name} {{{value}}}" for name, value in variables.items())})
            line = sessions.run(CHECK, "clock_slew.tcl", environment, work / f"{mode}_{corner}.log", args.timeout)[-1]
            words = line.split()
            pins, over, worst, at = int(words[3]), int(words[5]), float(words[7]), words[9]
            limits = " ".join(words[11:])
            print(f"{CHECK}: {mode} {corner}: {pins} pins, worst {worst:.1f} ps at {at}, {over} over, limits {limits}")
            results.append((mode, corner, pins, over, worst, limits))

    over = sum(result[3] for result in results)
    worst = max(results, key=lambda result: result[4])
    summary = f"worst {worst[4]:.1f} ps ({worst[0]} {worst[1]}, limit {worst[5]}) over {len(results)} mode-corner runs"
    if over:
        fail(CHECK, f"{over} clock-tree pin slews over the limit, {summary} (lists in {work})")
    print(f"{CHECK}: PASS {summary}, every clock-tree pin within the limit")


if __name__ == "__main__":
    main()
