# ----------------------------------------------------------------------------
# kit.py : ASAP7 cell models and Liberty files for the checks
# ----------------------------------------------------------------------------
import os
import re
from pathlib import Path

import netlist

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise netlist.NetlistError("FLOW_HOME is not set")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise netlist.NetlistError(f"no ASAP7 platform in {path}")
    return path


def liberty_files(corner):
    files = []
    for flavor in FLAVORS.values():
        for group in GROUPS:
            found = sorted((platform() / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not found:
                raise netlist.NetlistError(f"no {group} {flavor} {corner} Liberty in the platform")
            files.append(found[-1])
    return files


def liberty_models(out, log, check):
    # Cell functions from the TT Liberty, for Verilator, which reads no UDP.
    commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files("TT"))
    netlist.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {out}"], log, 300, check)
    return out


ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def icg_models(cells, out):
    # Liberty gives an integrated clock gate no function, so read_liberty leaves it out.
    names = sorted(cell for cell in cells if re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", cell))
    Path(out).write_text("".join(ICG_MODEL.format(name=name) for name in names))
    return out


def verilog_models(out):
    # The platform ships RVT models only: copy every module under the LVT and SLVT names too.
    # Flop and latch outputs get 10 ps, so that a register behind a deeper clock path
    # samples the old value in a zero-delay netlist, as on silicon.
    text = ""
    primitives = {}
    for path in sorted((platform() / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        source = path.read_text()
        for primitive in re.findall(r"^primitive.*?^endprimitive\s*$", source, flags=re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        text += "\n".join(re.findall(r"^`timescale.*?$|^`celldefine\s*$|^module.*?^endmodule\s*$|^`endcelldefine\s*$",
                                     source, flags=re.S | re.M)) + "\n"
    if "module" not in text:
        raise netlist.NetlistError("the platform has no cell models in verilog/stdcell")
    # The timing checks that drive the delayed_ copies of the inputs are dropped with the
    # specify blocks, so each copy is tied to its input.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*wire ((?:delayed_[A-Z]+(?:, )?)+);$",
                  lambda match: match.group(0) + "".join(f"\n\tassign {name} = {name[8:]};"
                                                         for name in match.group(1).split(", ")),
                  text, flags=re.M)
    text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if count == 0:
        raise netlist.NetlistError("no flop output found in the platform's cell models")
    copies = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) for suffix in ("L", "SL")]
    Path(out).write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n" + "\n".join(copies))
    return out
