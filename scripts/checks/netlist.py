# ----------------------------------------------------------------------------
# netlist.py : reader for flat structural Verilog netlists
# ----------------------------------------------------------------------------
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def expression(words, position):
    # A net, a bit or part select, a constant or a concatenation, as a list of bits.
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(words, position)
            bits.extend(part)
        return bits, position + 1
    if word == ")":
        return [], position
    if "'" in word:
        width, value = word.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if set(digits.lower()) & set("xz"):
            return [f"1'b{digits[-1].lower()}"] * int(width), position + 1
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    position += 1
    if position < len(words) and words[position] == "[":
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            step = 1 if high >= low else -1
            return [f"{word}[{bit}]" for bit in range(high, low - step, -step)], position + 5
        return [f"{word}[{high}]"], position + 3
    return [word], position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, msb, lsb), lsb None for a scalar
        self.wires = {}            # name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits]})
        self.assigns = []          # ([left bits], [right bits])

    def port_bits(self, name):
        for port, _, msb, lsb in self.ports:
            if port == name:
                if lsb is None:
                    return [name]
                step = 1 if msb >= lsb else -1
                return [f"{name}[{bit}]" for bit in range(msb, lsb - step, -step)]
        raise NetlistError(f"no port {name} on module {self.name}")

    def expand(self, bits):
        # A bare bus name stands for all of its bits.
        result = []
        for bit in bits:
            if bit in self.wires and self.wires[bit][1] is not None:
                msb, lsb = self.wires[bit]
                step = 1 if msb >= lsb else -1
                result.extend(f"{bit}[{index}]" for index in range(msb, lsb - step, -step))
            else:
                result.append(bit)
        return result


def read(path):
    words = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        directions = {}
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if words[position] == "[":
                    msb, lsb = int(words[position + 1]), int(words[position + 3])
                    position += 5
                while True:
                    name = words[position]
                    if word == "wire":
                        module.wires.setdefault(name, (msb, lsb))
                    else:
                        directions[name] = word
                        module.ports.append((name, word, msb, lsb))
                        module.wires[name] = (msb, lsb)
                    position += 1
                    if words[position] == ",":
                        position += 1
                        continue
                    break
                if words[position] != ";":
                    raise NetlistError(f"{path}: unexpected '{words[position]}' in a declaration")
                position += 1
            elif word == "assign":
                left, position = expression(words, position + 1)
                if words[position] != "=":
                    raise NetlistError(f"{path}: unexpected '{words[position]}' in an assign")
                right, position = expression(words, position + 1)
                module.assigns.append((module.expand(left), module.expand(right)))
                position += 1
            else:
                cell, name = word, words[position + 1]
                if words[position + 2] != "(":
                    raise NetlistError(f"{path}: cannot read statement '{cell} {name} {words[position + 2]}'")
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise NetlistError(f"{path}: instance {name} has an ordered connection")
                    pin = words[position + 1]
                    bits, position = expression(words, position + 3)
                    pins[pin] = module.expand(bits)
                    position += 1
                module.instances.append((cell, name, pins))
                position += 2
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def cell_directions(model_file):
    # Pin directions of each cell, from a model file written by Yosys.
    directions = {}
    current = None
    for line in Path(model_file).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            current = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", line)
        if match and current is not None:
            for pin in match.group(2).split(","):
                current[pin.strip()] = match.group(1)
    return directions


def run(command, log, timeout, check, cwd=None):
    # The command runs in a session of its own, so that a time-out also ends the
    # compilers and makes that it started.
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(check, f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(check, f"{command[0]} ran past {timeout} s (log {log})")
    if returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        fail(check, f"{command[0]} exited with {returncode} (log {log}): " + " | ".join(tail))
