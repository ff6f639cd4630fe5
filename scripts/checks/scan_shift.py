#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit
import netlist
from netlist import fail

CHECK = "scan_shift"
PATTERN_BITS = 64
SEED = 20211


def read_chains(path):
    # Chain lines (index, clock, length, scan-in and scan-out port bits), each followed
    # by its flops in shift order with their synchroniser role.
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        if words[0] == "chain":
            if len(words) != 6 or not words[1].isdigit() or not words[3].isdigit():
                fail(CHECK, f"{path}:{number}: cannot read '{line.strip()}'")
            index = int(words[1])
            if index in chains:
                fail(CHECK, f"{path}:{number}: chain {index} is listed twice")
            current = chains[index] = {"clock": words[2], "length": int(words[3]), "in": words[4],
                                       "out": words[5], "flops": []}
        elif current is not None and len(words) == 2 and words[0] in ("plain", "first", "next"):
            current["flops"].append(words[1].replace("\\", ""))
        else:
            fail(CHECK, f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(CHECK, f"{path}: no chain")
    for index, chain in chains.items():
        if chain["flops"] and len(chain["flops"]) != chain["length"]:
            fail(CHECK, f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def trace(module, directions, scan_in, scan_out):
    # Walk from scan_out back to scan_in through buffers, inverters and scan flops.
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell, name, pins)
    aliases = {}
    for left, right in module.assigns:
        aliases.update(zip(left, right))
    flops = []
    inversions = 0
    net = scan_out
    for _ in range(len(module.instances) + len(aliases) + 1):
        if net == scan_in:
            return list(reversed(flops)), inversions % 2, None
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, None, f"net {net} has no driver"
        cell, name, pins = drivers[net]
        if re.match(r"(BUF|HB)\w*_ASAP7", cell):
            net = pins["A"][0]
        elif re.match(r"INV\w*_ASAP7", cell):
            inversions += 1
            net = pins["A"][0]
        elif re.match(r"SDFH\w*_ASAP7", cell):
            flops.append(name)
            inversions += 1
            net = pins["SI"][0]
        else:
            return None, None, f"net {net} is driven by {name} ({cell}), not a buffer, inverter or scan flop"
    return None, None, "the trace loops"


def testbench(module, clocks, scan_en, scan_in, scan_out, cycles, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, msb, lsb in module.ports:
        width = "" if lsb is None else f"[{msb}:{lsb}] "
        lines.append(f"  logic {width}{name};")
    lines.append(f"  {module.name} dut (.*);")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for name, direction, msb, lsb in module.ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    lines.append(f"    {scan_en} = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #1;")
    lines.append(f"      {scan_in} = {{$urandom, $urandom}};")
    lines.append("      #1;")
    lines.append(f"      $display(\"SHIFT %0d %h %h\", cycle, {scan_in}, {scan_out});")
    lines.append("      #8;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sukkur_pre")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains] + args.models:
        if not Path(path).is_file():
            fail(CHECK, f"missing input {path}")

    # netlist and chain list
    chains = read_chains(args.chains)
    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            fail(CHECK, f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        ins = module.port_bits(args.scan_in)
        outs = module.port_bits(args.scan_out)
        module.port_bits(args.scan_en)
        cells = kit.liberty_models(work / "cells.v", work / "yosys.log", CHECK)
        icg = kit.icg_models({cell for cell, _, _ in module.instances}, work / "icg.v")
        directions = netlist.cell_directions(cells)
    except netlist.NetlistError as error:
        fail(CHECK, str(error))
    if len(ins) != len(outs):
        fail(CHECK, f"{args.scan_in} has {len(ins)} bits and {args.scan_out} {len(outs)}")
    for name, bits in ((args.scan_in, ins), (args.scan_out, outs)):
        if bits[-1] != f"{name}[0]":
            fail(CHECK, f"{name} is not declared [{len(bits) - 1}:0]")
    if sorted(chains) != list(range(len(ins))):
        fail(CHECK, f"the chain list names chains {sorted(chains)}, the netlist has {len(ins)} scan ports")
    for clock in {chain["clock"] for chain in chains.values()}:
        if clock not in [port for port, direction, _, _ in module.ports if direction == "input"]:
            fail(CHECK, f"chain clock {clock} is no input of {args.top}")

    # structure of each chain
    problems = []
    parity = {}
    for index, chain in sorted(chains.items()):
        port_in, port_out = f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]"
        if (chain["in"], chain["out"]) != (port_in, port_out):
            problems.append(f"chain {index}: listed from {chain['in']} to {chain['out']}, not {port_in} to {port_out}")
            parity[index] = 0
            continue
        flops, parity[index], error = trace(module, directions, port_in, port_out)
        if error:
            problems.append(f"chain {index}: {error}")
        elif len(flops) != chain["length"]:
            problems.append(f"chain {index}: {len(flops)} flops in the netlist, {chain['length']} in the list")
        elif chain["flops"] and flops != chain["flops"]:
            first = next(i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b)
            problems.append(f"chain {index}: flop {first} is {flops[first]} in the netlist, {chain['flops'][first]} in the list")
        if parity[index] is None:
            parity[index] = 0

    # Verilator build and run
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + PATTERN_BITS
    clocks = sorted({chain["clock"] for chain in chains.values()})
    testbench(module, clocks, args.scan_en, args.scan_in, args.scan_out, cycles, work / "scan_shift_tb.sv")
    netlist.run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-O1",
                 "--build-jobs", "4", "--Mdir", str(work / "obj"), "-CFLAGS", "-O0",
                 str(work / "scan_shift_tb.sv"), args.netlist, str(cells), str(icg)] + args.models,
                work / "verilator.log", args.timeout, CHECK)
    netlist.run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                work / "simulation.log", args.timeout, CHECK)

    # shifted data against the pattern
    samples = []
    done = False
    for line in (work / "simulation.log").read_text().splitlines():
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if words[1] == "DONE":
            done = True
            continue
        try:
            samples.append((int(words[1]), int(words[2], 16), int(words[3], 16)))
        except (ValueError, IndexError):
            fail(CHECK, f"cannot read simulation line '{line}'")
    if not done or len(samples) != cycles or any(sample[0] != cycle for cycle, sample in enumerate(samples)):
        fail(CHECK, f"the simulation gave {len(samples)} of {cycles} cycles (log {work / 'simulation.log'})")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        wrong = [cycle for cycle in range(length, length + PATTERN_BITS)
                 if ((samples[cycle][2] >> index) & 1) != (((samples[cycle - length][1] >> index) & 1) ^ parity[index])]
        if wrong:
            problems.append(f"chain {index}: {len(wrong)} of {PATTERN_BITS} bits wrong at scan_out after {length} cycles")

    flops = sum(chain["length"] for chain in chains.values())
    if problems:
        for problem in problems[:20]:
            print(f"{CHECK}: {problem}")
        if len(problems) > 20:
            print(f"{CHECK}: and {len(problems) - 20} more")
        wrong = {problem.split(":")[0] for problem in problems}
        fail(CHECK, f"{len(wrong)} of {len(chains)} chains wrong ({flops} flops listed)")
    print(f"{CHECK}: PASS {len(chains)} chains, {flops} flops, longest {longest}, "
          f"{PATTERN_BITS} bits through each after its length")


if __name__ == "__main__":
    main()
