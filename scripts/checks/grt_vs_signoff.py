#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grt_vs_signoff.py : global-route worst slack against sign-off's
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import fail

CHECK = "grt_vs_signoff"
NUMBER = r"(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)"


def read_report(path):
    # Blocks of corner lines, times in ps. The flow writes one labelled line a corner
    # ("after global route slow setup_wns .. hold_wns .. setup_tns ..") and a note when
    # it skips repair; older reports hold bare corner lines, each block closed by setup_tns.
    blocks = []
    current = {}
    labelled = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"repair skipped: .*", text):
            continue
        full = re.fullmatch(rf"(.+?)\s+(\S+)\s+setup_wns\s+{NUMBER}\s+hold_wns\s+{NUMBER}\s+setup_tns\s+{NUMBER}", text)
        corner = re.fullmatch(rf"(\S+)\s+setup_wns\s+{NUMBER}\s+hold_wns\s+{NUMBER}", text)
        total = re.fullmatch(rf"setup_tns\s+{NUMBER}", text)
        if full:
            labelled.setdefault(full.group(1), {})[full.group(2)] = float(full.group(3))
        elif corner:
            current[corner.group(1)] = float(corner.group(2))
        elif total and current:
            blocks.append(current)
            current = {}
        else:
            fail(CHECK, f"{path}:{number}: cannot read '{text}'")
    blocks.extend(labelled.values())
    if current or not blocks:
        fail(CHECK, f"{path}: no complete block of corner lines and setup_tns")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the flow's global-route timing report")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limit-ps", type=float, default=25.0)
    args = parser.parse_args()

    for path in (args.report, args.signoff):
        if not Path(path).is_file():
            fail(CHECK, f"missing input {path}")

    # global route, after repair
    final = read_report(args.report)[-1]
    corner = min(final, key=final.get)
    grt_ps = final[corner]

    # sign-off, in ns
    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
        signoff_ps = float(figures["setup_slack_ns"]) * 1000
    except (ValueError, KeyError, TypeError) as error:
        fail(CHECK, f"{args.signoff}: no figure setup_slack_ns ({error})")

    gap = grt_ps - signoff_ps
    summary = (f"worst setup slack {grt_ps:.1f} ps at global route ({corner}), {signoff_ps:.1f} ps at sign-off, "
               f"gap {gap:+.1f} ps (limit {args.limit_ps:g}); WNS {min(grt_ps, 0):.1f} and {min(signoff_ps, 0):.1f} ps")
    if abs(gap) > args.limit_ps:
        fail(CHECK, summary)
    print(f"{CHECK}: PASS {summary}")


if __name__ == "__main__":
    main()
