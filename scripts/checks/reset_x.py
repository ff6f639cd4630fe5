#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit
import netlist
from netlist import fail

CHECK = "reset_x"


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            fail(CHECK, f"cannot read {what} '{value}'")
        name, number = value.split("=", 1)
        result[name] = number
    return result


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def testbench(module, clocks, resets, inputs, watched, flops, reset_ns, cycles, path):
    slowest = max(float(period) for period in clocks.values())
    window = cycles * slowest
    lines = ["`timescale 1ps/1ps", "module reset_x_tb;"]
    for name, direction, msb, lsb in module.ports:
        width = "" if lsb is None else f"[{msb}:{lsb}] "
        lines.append(f"  logic {width}{name};")
    lines.append(f"  {module.name} dut (.*);")

    # clocks, free-running from time zero
    for clock, period in clocks.items():
        half = round(float(period) * 1000 / 2)
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half} {clock} = ~{clock};")

    # samples at every falling edge of any clock in the window
    lines.append("  logic checking = 1'b0;")
    lines.append("  integer samples = 0;")
    lines.append("  integer unknown = 0;")
    edges = " or ".join(f"negedge {clock}" for clock in clocks)
    lines.append(f"  always @({edges}) if (checking) begin")
    lines.append("    samples = samples + 1;")
    for name in watched:
        lines.append(f"    if (^{name} === 1'bx) begin")
        lines.append("      unknown = unknown + 1;")
        lines.append(f"      if (unknown <= 50) $display(\"RESETX UNKNOWN %0t ps {name}=%b\", $time, {name});")
        lines.append("    end")
    lines.append("  end")

    lines.append("  initial begin")
    for name, direction, msb, lsb in module.ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = {inputs.get(name, chr(39) + '0')};")
    for reset, level in resets.items():
        lines.append(f"    {reset} = 1'b{level};")
    lines.append(f"    #{round(reset_ns * 1000)};")
    lines.append("    checking = 1'b1;")
    for reset, level in resets.items():
        lines.append(f"    {reset} = 1'b{1 - int(level)};")
    lines.append(f"    #{round(window * 1000)};")
    for name in watched:
        lines.append(f"    $display(\"RESETX VALUE {name}=%b\", {name});")
    for name, pin in flops:
        lines.append(f"    if (dut.{reference(name)}.{pin} === 1'bx) $display(\"RESETX XFLOP {name}\");")
    lines.append("    $display(\"RESETX DONE %0d %0d\", samples, unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sukkur_pre")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="NAME=ASSERTED_LEVEL")
    parser.add_argument("--input", action="append", default=[], help="NAME=VERILOG_VALUE")
    parser.add_argument("--reset-ns", type=float, default=32.0)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--also", action="append", default=[], help="a wider output to watch")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + args.models:
        if not Path(path).is_file():
            fail(CHECK, f"missing input {path}")
    clocks = pairs(args.clock, "clock")
    resets = pairs(args.reset, "reset")
    inputs = pairs(args.input, "input")
    if not clocks or not resets:
        fail(CHECK, "no clock or no reset given")

    # ports of the top
    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            fail(CHECK, f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        models = kit.verilog_models(work / "cells.v")
    except netlist.NetlistError as error:
        fail(CHECK, str(error))
    directions = {name: direction for name, direction, _, _ in module.ports}
    for name in list(clocks) + list(resets) + list(inputs):
        if directions.get(name) != "input":
            fail(CHECK, f"{name} is no input of {args.top}")
    for name in args.also:
        if directions.get(name) != "output":
            fail(CHECK, f"{name} is no output of {args.top}")
    watched = [name for name, direction, _, lsb in module.ports if direction == "output" and lsb is None]
    watched += args.also
    if not watched:
        fail(CHECK, f"{args.top} has no 1-bit output")

    # Icarus build and run
    # Flops still unknown at the end are counted for the record, not judged: a data
    # register without reset may stay unknown.
    flops = [(name, "QN" if "QN" in pins else "Q") for cell, name, pins in module.instances
             if re.match(r"(DFF|SDF)\w*_ASAP7", cell) and ("QN" in pins or "Q" in pins)]
    testbench(module, clocks, resets, inputs, watched, flops, args.reset_ns, args.cycles, work / "reset_x_tb.sv")
    netlist.run(["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb",
                 str(work / "reset_x_tb.sv"), args.netlist, str(models)] + args.models,
                work / "iverilog.log", args.timeout, CHECK)
    netlist.run(["vvp", "-n", str(work / "reset_x.vvp")], work / "simulation.log", args.timeout, CHECK)

    # result
    done = [line for line in (work / "simulation.log").read_text().splitlines() if line.startswith("RESETX")]
    final = [line for line in done if line.startswith("RESETX DONE")]
    if len(final) != 1:
        fail(CHECK, f"the simulation did not finish (log {work / 'simulation.log'})")
    samples, unknown = (int(word) for word in final[0].split()[2:4])
    if samples == 0:
        fail(CHECK, "no output was sampled")
    for line in done:
        if "UNKNOWN" in line:
            print(f"{CHECK}: {line.split(maxsplit=2)[2]}")
    names = sorted({line.split()[4].split("=")[0] for line in done if "UNKNOWN" in line})
    if unknown:
        fail(CHECK, f"{unknown} unknown samples on {', '.join(names)} in {args.cycles} cycles after reset "
                    f"({len(watched)} outputs watched)")
    unknown_flops = [line.split()[2] for line in done if line.startswith("RESETX XFLOP")]
    (work / "unknown_flops.txt").write_text("".join(f"{name}\n" for name in unknown_flops))
    print(f"{CHECK}: PASS {len(watched)} control outputs known at all {samples} samples "
          f"in {args.cycles} cycles after {args.reset_ns:g} ns of reset "
          f"({len(unknown_flops)} of {len(flops)} flops still unknown, listed in {work / 'unknown_flops.txt'})")


if __name__ == "__main__":
    main()
