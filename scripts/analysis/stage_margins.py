#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_margins.py : worst slack of each stage against sign-off
# ----------------------------------------------------------------------------
"""Usage: stage_margins.py FLOW_DIR SIGNOFF_REPORT_JSON

FLOW_DIR is a flow build folder (reports/ below it) and the JSON is the
sign-off command's report.json of the same layout. Prints, for each stage,
setup WNS at SS and hold WNS at SS and FF in ps, and the difference to
sign-off (stage minus sign-off). Exits 1 when a report or line is missing.
"""

import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} not found")
    return path.read_text()


def match(pattern, text, where):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Missing(f"{where}: no line matches {pattern!r}")
    return [float(value) for value in found.groups()]


# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
def placement(reports):
    text = read(reports / "place_timing.rpt")
    setup, = match(r"^worst slack max (\S+)", text, "place_timing.rpt")
    hold, = match(r"^worst slack min (\S+)", text, "place_timing.rpt")
    return {"setup_ss": setup, "hold_ss": None, "hold_ff": hold}


def corner_lines(text, prefix, where):
    number = r"\s+(-?[\d.]+)"
    slow = match(rf"^{prefix}\s*slow\s+setup_wns{number}\s+hold_wns{number}", text, where)
    fast = match(rf"^{prefix}\s*fast\s+setup_wns{number}\s+hold_wns{number}", text, where)
    return {"setup_ss": slow[0], "hold_ss": slow[1], "hold_ff": fast[1]}


def clock_tree(reports):
    return corner_lines(read(reports / "cts_post_repair.rpt"), "", "cts_post_repair.rpt")


def global_route(reports):
    return corner_lines(read(reports / "grt_timing.rpt"), "after repair", "grt_timing.rpt")


def eco(reports, label):
    text = read(reports / "eco.rpt")
    number = r"\s+(-?[\d.]+)"
    setup, hold_ss, hold_ff = match(
        rf"^{label}\s+setup_wns_slow{number}\s+hold_wns_slow{number}\s+hold_wns_fast{number}",
        text, "eco.rpt")
    return {"setup_ss": setup, "hold_ss": hold_ss, "hold_ff": hold_ff}


def signoff(path):
    figures = json.loads(read(path))["figures"]
    keys = {"setup_ss": "setup_slack_func_SS_ns", "hold_ss": "hold_slack_func_SS_ns",
            "hold_ff": "hold_slack_func_FF_ns"}
    result = {}
    for name, key in keys.items():
        if key not in figures:
            raise Missing(f"{path}: no figure {key}")
        result[name] = 1000.0 * figures[key]
    return result


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def cell(value, reference):
    if value is None:
        return f"{'-':>8} {'':>8}"
    return f"{value:8.1f} {value - reference:+8.1f}"


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    reports = Path(argv[1]) / "reports"
    try:
        final = signoff(Path(argv[2]))
        stages = [
            ("placement", placement(reports)),
            ("clock tree", clock_tree(reports)),
            ("global route", global_route(reports)),
            ("detailed route", eco(reports, "before")),
            ("after ECO", eco(reports, "after")),
            ("sign-off", final),
        ]
    except Missing as error:
        print(f"stage_margins: FAIL {error}", file=sys.stderr)
        return 1

    print(f"{'stage':<16} {'setup SS':>8} {'delta':>8} {'hold SS':>8} {'delta':>8} "
          f"{'hold FF':>8} {'delta':>8}")
    for name, figures in stages:
        print(f"{name:<16} {cell(figures['setup_ss'], final['setup_ss'])} "
              f"{cell(figures['hold_ss'], final['hold_ss'])} "
              f"{cell(figures['hold_ff'], final['hold_ff'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
