# ----------------------------------------------------------------------------
# sessions.py : OpenROAD sessions by mode and corner
# ----------------------------------------------------------------------------
import json
import os
import signal
import subprocess
import sys
import tomllib
from pathlib import Path

import kit
import netlist
from netlist import fail

CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
HERE = Path(__file__).resolve().parent


def configuration(path, check):
    # The sign-off configuration and the files that it includes.
    if not Path(path).is_file():
        fail(check, f"missing sign-off configuration {path}")
    merged = {}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        with open(current, "rb") as handle:
            data = tomllib.load(handle)
        for key, value in data.items():
            if key == "include":
                pending.extend(Path(name) for name in ([value] if isinstance(value, str) else value))
            elif isinstance(value, list):
                merged.setdefault(key, []).extend(value)
            elif isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged[key] = value
    return merged


def modes(config, check):
    found = config.get("mode", [])
    if not found:
        design = Path(config.get("design", "design.json"))
        if not design.is_file():
            fail(check, f"the sign-off configuration has no [[mode]] and {design} is missing")
        sdc = json.loads(design.read_text()).get("flow", {}).get("sdc")
        if not sdc:
            fail(check, f"the sign-off configuration has no [[mode]] and {design} names no flow.sdc")
        found = [{"name": "func", "sdc": sdc}]
    result = []
    for mode in found:
        sdc = [mode["sdc"]] if isinstance(mode["sdc"], str) else list(mode["sdc"])
        for path in sdc:
            if not Path(path).is_file():
                fail(check, f"mode {mode['name']}: missing SDC {path}")
        result.append((mode["name"], sdc, mode.get("vars", {})))
    return result


def macro_libs(config):
    pairs = []
    for macro in config.get("macro", []):
        if "name" in macro and "lib" in macro:
            lib = macro["lib"] if isinstance(macro["lib"], str) else macro["lib"][0]
            pairs.append(f"{macro['name']} {os.path.expandvars(lib)}")
    return " ".join(pairs)


def run(check, script, environment, log, timeout):
    env = dict(os.environ)
    env.update(environment)
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / script)],
                                       stdout=handle, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        except FileNotFoundError:
            fail(check, "openroad is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(check, f"openroad ran past {timeout} s on {script} (log {log})")
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("RESULT ")]
    if lines and lines[-1].startswith("RESULT FAIL"):
        fail(check, lines[-1][len("RESULT FAIL "):] + f" (log {log})")
    if returncode != 0 or not lines or not lines[-1].startswith("RESULT DONE"):
        fail(check, f"openroad stopped with {returncode} on {script} (log {log})")
    return lines


def corner_environment(corner, check):
    try:
        libs = kit.liberty_files(corner)
    except netlist.NetlistError as error:
        fail(check, str(error))
    return {"CHECK_CORNER": corner, "CHECK_LIBS": " ".join(str(path) for path in libs),
            "SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": CORNERS[corner]}


if __name__ == "__main__":
    # sessions.py CHECK SCRIPT LOG [NAME=VALUE ...]: one session, for make
    if len(sys.argv) < 4:
        sys.exit("usage: sessions.py CHECK SCRIPT LOG [NAME=VALUE ...]")
    settings = dict(pair.split("=", 1) for pair in sys.argv[4:])
    if "CHECK_CORNER" in settings:
        settings.update(corner_environment(settings["CHECK_CORNER"], sys.argv[1]))
    run(sys.argv[1], sys.argv[2], settings, sys.argv[3], 3600)
