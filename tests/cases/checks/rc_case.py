#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_case.py : writes the rc_correlation test nets and parasitics
# ----------------------------------------------------------------------------
import random
import sys
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
NETS_PER_LAYER = 40
CAP_PER_UM = 0.17


def spef(path, totals, unit, name_map):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rc_case"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", f"*C_UNIT 1 {unit}", "*R_UNIT 1 KOHM", ""]
    scale = 1000.0 if unit == "PF" else 1.0
    if name_map:
        lines.append("*NAME_MAP")
        lines += [f"*{index} {name}" for index, name in enumerate(totals, 1)]
        lines.append("")
    for index, (name, total) in enumerate(totals.items(), 1):
        lines += [f"*D_NET {('*' + str(index)) if name_map else name} {total / scale:.6g}", "*END", ""]
    Path(path).write_text("\n".join(lines))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    draw = random.Random(7)
    lengths = {}
    for layer in LAYERS:
        for index in range(NETS_PER_LAYER):
            main_length = draw.uniform(25, 200)
            other = draw.choice([name for name in LAYERS if name != layer])
            lengths[f"u_case/{layer.lower()}_net\\[{index}\\]"] = {layer: main_length, other: main_length * draw.uniform(0, 0.4)}
    lengths["u_case/short_net"] = {"M2": 5.0}

    extracted = {name.replace("\\", ""): CAP_PER_UM * sum(parts.values()) for name, parts in lengths.items()}
    good = {name: value * draw.uniform(0.95, 1.05) for name, value in extracted.items()}
    bad = dict(good)
    for name in list(bad)[NETS_PER_LAYER:NETS_PER_LAYER + 8]:
        bad[name] = extracted[name] * 1.15

    spef(out / "extracted.spef", extracted, "PF", True)
    spef(out / "estimated_good.spef", good, "FF", False)
    spef(out / "estimated_bad.spef", bad, "FF", False)
    for label, keep in (("lengths", lengths), ("lengths_sparse", {name: parts for name, parts in lengths.items()
                                                                  if "m7" not in name or name.endswith(("[0\\]", "[1\\]"))})):
        (out / f"{label}.tsv").write_text("".join(
            f"{name}\t{' '.join(f'{layer}={value:.3f}' for layer, value in parts.items())}\n" for name, parts in keep.items()))


if __name__ == "__main__":
    main()
