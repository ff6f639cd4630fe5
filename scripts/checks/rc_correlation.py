#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_correlation.py : estimated against extracted net capacitance, by layer
# ----------------------------------------------------------------------------
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import fail

CHECK = "rc_correlation"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}
FIT_PASSES = 300


def read_spef(path):
    # Total capacitance of each net in fF.
    names = {}
    totals = {}
    scale = None
    in_map = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("*C_UNIT"):
            words = line.split()
            if len(words) != 3 or words[2].upper() not in UNITS:
                fail(CHECK, f"{path}:{number}: cannot read '{line}'")
            scale = float(words[1]) * UNITS[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            if len(words) != 3 or scale is None:
                fail(CHECK, f"{path}:{number}: cannot read '{line}'")
            name = names.get(words[1], words[1]).replace("\\", "")
            totals[name] = float(words[2]) * scale
        elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
    if not totals:
        fail(CHECK, f"{path}: no net")
    return totals


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name, _, fields = line.partition("\t")
        name = name.replace("\\", "")
        try:
            lengths[name] = {layer: float(value) for layer, value in
                             (field.split("=") for field in fields.split())}
        except ValueError:
            fail(CHECK, f"{path}:{number}: cannot read '{line}'")
    if not lengths:
        fail(CHECK, f"{path}: no net")
    return lengths


def read_table(path):
    text = Path(path).read_text()
    match = re.search(r"^set rc_layers \{\n(.*?)^\}", text, flags=re.S | re.M)
    if not match:
        fail(CHECK, f"{path}: no table rc_layers")
    layers = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) != 4:
            fail(CHECK, f"{path}: cannot read '{line.strip()}' in rc_layers")
        layers[words[0]] = None if words[2] == "-" else float(words[2])
    return layers


def solve(matrix, vector):
    # Gaussian elimination with partial pivoting, None when singular.
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(rows[index][column]))
        if abs(rows[pivot][column]) < 1e-12 * max(1.0, abs(matrix[column][column])):
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(column + 1, size):
            ratio = rows[index][column] / rows[column][column]
            rows[index] = [value - ratio * lead for value, lead in zip(rows[index], rows[column])]
    result = [0.0] * size
    for index in reversed(range(size)):
        rest = sum(rows[index][column] * result[column] for column in range(index + 1, size))
        result[index] = (rows[index][size] - rest) / rows[index][index]
    return result


def fit_capacitance(entries, lengths, table, fitted_layers):
    # Capacitance per um on the routed wire, fitted to the least absolute relative error
    # by reweighted least squares. A plain least-squares fit is pulled low by the few nets
    # far off, while the check's window needs the errors centred on zero.
    rows = []
    for name, _, _, extract, _ in entries:
        known = 0.0
        for layer, length in lengths[name].items():
            if layer in fitted_layers:
                continue
            if table.get(layer) is None:
                fail(CHECK, f"net {name} has {length:.1f} um on {layer}, which has no capacitance in the table")
            known += table[layer] * length
        rows.append(([lengths[name].get(layer, 0.0) / extract for layer in fitted_layers], 1.0 - known / extract))

    size = len(fitted_layers)
    weights = [1.0] * len(rows)
    values = None
    for _ in range(FIT_PASSES):
        matrix = [[0.0] * size for _ in range(size)]
        vector = [0.0] * size
        for (row, target), weight in zip(rows, weights):
            for first in range(size):
                scaled = weight * row[first]
                vector[first] += scaled * target
                matrix_row = matrix[first]
                for second in range(first, size):
                    matrix_row[second] += scaled * row[second]
        for first in range(size):
            for second in range(first):
                matrix[first][second] = matrix[second][first]
        previous = values
        values = solve(matrix, vector)
        if values is None:
            fail(CHECK, "the capacitance fit is singular (" + ", ".join(fitted_layers) + ")")
        if previous and max(abs(new / old - 1) for new, old in zip(values, previous)) < 1e-6:
            return dict(zip(fitted_layers, values))
        weights = [1.0 / max(abs(sum(length * value for length, value in zip(row, values)) - target), 1e-3)
                   for row, target in rows]
    fail(CHECK, f"the capacitance fit did not settle in {FIT_PASSES} passes")


def correct_table(path, fitted, weights, source):
    # The set-up's RC table with the fitted capacitance. The signal wire takes the
    # length-weighted mean of the fitted layers, a wire named after a layer that
    # layer's value.
    text = Path(path).read_text()
    blocks = {}
    for name in ("rc_layers", "rc_wires"):
        match = re.search(rf"^set {name} \{{\n(.*?)^\}}", text, flags=re.S | re.M)
        if not match:
            fail(CHECK, f"{path}: no table {name}")
        blocks[name] = match
    layers = {}
    for line in blocks["rc_layers"].group(1).splitlines():
        words = line.split()
        if len(words) != 4:
            fail(CHECK, f"{path}: cannot read '{line.strip()}' in rc_layers")
        layers[words[0]] = words
    for layer in fitted:
        if layer not in layers or layers[layer][2] == "-":
            fail(CHECK, f"{path} gives no capacitance for {layer}")

    def row(words, width):
        return f"    {words[0]:<{width}}{words[1]:<13}{words[2]:<13}{words[3]}"

    layer_rows = []
    for words in layers.values():
        if words[0] in fitted:
            words = [words[0], words[1], f"{fitted[words[0]]:.5e}", source]
        layer_rows.append(row(words, 7))
    wire_rows = []
    for line in blocks["rc_wires"].group(1).splitlines():
        words = line.split()
        if len(words) != 4:
            fail(CHECK, f"{path}: cannot read '{line.strip()}' in rc_wires")
        if words[0] == "signal":
            total = sum(weights[layer] for layer in fitted)
            mean = sum(fitted[layer] * weights[layer] for layer in fitted) / total
            words = [words[0], words[1], f"{mean:.5e}", source]
        elif words[3] in fitted:
            words = [words[0], words[1], f"{fitted[words[3]]:.5e}", words[3]]
        wire_rows.append(row(words, 8))
    text = (text[:blocks["rc_layers"].start(1)] + "\n".join(layer_rows) + "\n" + text[blocks["rc_layers"].end(1):])
    match = re.search(r"^set rc_wires \{\n(.*?)^\}", text, flags=re.S | re.M)
    return text[:match.start(1)] + "\n".join(wire_rows) + "\n" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="SPEF from OpenRCX")
    parser.add_argument("--estimated", required=True, help="SPEF from estimate_parasitics -global_routing")
    parser.add_argument("--lengths", required=True, help="routed length of each net by layer")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--share", type=float, default=90.0)
    parser.add_argument("--min-nets", type=int, default=30)
    parser.add_argument("--rc", help="the set-up's RC table, for --correct")
    parser.add_argument("--correct", help="write the table with fitted capacitance to this file")
    parser.add_argument("--source", default="rcx", help="source column of fitted rows")
    parser.add_argument("--table", help="write each judged net to this file")
    args = parser.parse_args()

    for path in (args.extracted, args.estimated, args.lengths) + ((args.rc,) if args.correct else ()):
        if path is None or not Path(path).is_file():
            fail(CHECK, f"missing input {path}")
    extracted = read_spef(args.extracted)
    estimated = read_spef(args.estimated)
    lengths = read_lengths(args.lengths)

    # long signal nets, each on the layer that carries most of its wire
    nets = {layer: [] for layer in LAYERS}
    other = {}
    missing = []
    for name, layers in lengths.items():
        total = sum(layers.values())
        if total <= args.min_length:
            continue
        if name not in extracted or name not in estimated:
            missing.append(name)
            continue
        if extracted[name] <= 0:
            fail(CHECK, f"net {name} has no extracted capacitance")
        layer = max(layers, key=layers.get)
        entry = (name, total, estimated[name], extracted[name], estimated[name] / extracted[name] - 1)
        if layer in nets:
            nets[layer].append(entry)
        else:
            other[layer] = other.get(layer, 0) + 1
    if missing:
        fail(CHECK, f"{len(missing)} long nets have no estimated or extracted capacitance (first {missing[0]})")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("net\tlayer\tlength_um\testimated_ff\textracted_ff\terror_pct\n")
            for layer, entries in nets.items():
                for name, total, estimate, extract, error in entries:
                    handle.write(f"{name}\t{layer}\t{total:.2f}\t{estimate:.4f}\t{extract:.4f}\t{100 * error:.2f}\n")

    # judgement by layer
    judged = []
    problems = []
    print(f"{CHECK}: layer   nets  within   median_error  sum_ratio")
    for layer in LAYERS:
        entries = nets[layer]
        if not entries:
            print(f"{CHECK}: {layer:5}  {0:5}  -        -             -")
            problems.append(f"{layer} has no net longer than {args.min_length:g} um")
            continue
        within = sum(abs(entry[4]) <= args.tolerance / 100 for entry in entries)
        share = 100 * within / len(entries)
        median = 100 * statistics.median(entry[4] for entry in entries)
        ratio = sum(entry[3] for entry in entries) / sum(entry[2] for entry in entries)
        print(f"{CHECK}: {layer:5}  {len(entries):5}  {share:5.1f}%   {median:+6.1f}%       {ratio:.4f}")
        judged.append(f"{layer} {share:.0f}% of {len(entries)}")
        if len(entries) < args.min_nets:
            problems.append(f"{layer} has {len(entries)} nets, too few to judge (at least {args.min_nets})")
        elif share < args.share:
            problems.append(f"{layer} has {share:.1f}% of {len(entries)} nets within {args.tolerance:g}%")
    if other:
        print(f"{CHECK}: not judged, on other layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(other.items())))

    # proposed capacitance for the set-up
    if args.correct:
        table = read_table(args.rc)
        fitted_layers = []
        for layer in LAYERS:
            if len(nets[layer]) >= args.min_nets:
                fitted_layers.append(layer)
            else:
                print(f"{CHECK}: {layer} keeps its capacitance, {len(nets[layer])} nets are too few to fit")
        if not fitted_layers:
            fail(CHECK, "no layer has enough nets to fit")
        for layer in fitted_layers:
            if table.get(layer) is None:
                fail(CHECK, f"{args.rc} gives no capacitance for {layer}")
        entries = [entry for layer in LAYERS for entry in nets[layer]]
        fitted = fit_capacitance(entries, lengths, table, fitted_layers)

        # The fitted values on the route's own wire bound what the table alone can reach.
        # The estimate against the given table on the routed wire shows how far the global
        # route's wire differs, when the estimate was made with that table.
        # A value beyond half or twice the table's points to a broken input, not a fit.
        print(f"{CHECK}: fit   table_ff_um  fitted_ff_um  factor  fitted_within  estimate_within")
        merged = {**table, **fitted}
        insane = []
        for layer in fitted_layers:
            value = fitted[layer]
            within = 0
            agree = 0
            for name, _, estimate, extract, _ in nets[layer]:
                model = sum(merged[other] * length for other, length in lengths[name].items())
                within += abs(model / extract - 1) <= args.tolerance / 100
                model = sum(table[other] * length for other, length in lengths[name].items())
                agree += abs(estimate / model - 1) <= args.tolerance / 100
            factor = value / table[layer]
            print(f"{CHECK}: {layer:5} {table[layer]:.5f}      {value:.5f}       {factor:5.3f}   "
                  f"{100 * within / len(nets[layer]):5.1f}%         {100 * agree / len(nets[layer]):5.1f}%")
            if not 0.5 <= factor <= 2.0:
                insane.append(f"{layer} {value:.5f} fF/um is x{factor:.3f} of the table's")
        if insane:
            fail(CHECK, "fitted capacitance outside half to twice the table's, no table written: " + ", ".join(insane))
        weights = {layer: sum(layers.get(layer, 0.0) for layers in lengths.values()) for layer in fitted}
        Path(args.correct).write_text(correct_table(args.rc, fitted, weights, args.source))
        print(f"{CHECK}: proposed table written to {args.correct}: " +
              ", ".join(f"{layer} {value:.5f}" for layer, value in fitted.items()))

    summary = ", ".join(judged) if judged else "no layer judged"
    if problems:
        for problem in problems:
            print(f"{CHECK}: {problem}")
        fail(CHECK, f"{summary} (need {args.share:g}% within {args.tolerance:g}%, nets over {args.min_length:g} um)")
    print(f"{CHECK}: PASS {summary} within {args.tolerance:g}% (nets over {args.min_length:g} um)")


if __name__ == "__main__":
    main()
