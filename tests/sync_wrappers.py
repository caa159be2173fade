#!/usr/bin/env python3
# Registers that load from another clock's register, against the synchronizer wrappers

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = "sync-wrappers"
PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBERTY = os.path.join(PDK_REF, "sg13g2_sram", "lib", "*_slow_1p08V_125C.lib")
YOSYS_TIMEOUT_S = 600

# The synchronizer wrappers, one module to a file
# read_slang elaborates the design into one module, so a register is placed in its module by the source file
# that Yosys records for it.
WRAPPERS = {"rtl/tcmux_sync.sv": "tcmux_sync", "rtl/tcmux_reset_sync.sv": "tcmux_reset_sync"}

# Register cells after proc, and the clock gate cell with its clock input and gated output
REGISTER_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
                  "$sdffce"}
GATE_CELL = "sg13g2_slgcp_1"
GATE_IN = "CLK"
GATE_OUT = "GCLK"
DATA_PINS = ("D",)
# Cells that only pass a bit on, such as the buffers that flatten leaves at module ports
PASS_TYPES = {"$buf", "$pos"}
DRIVER_PREFIX = "$driver$"


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def run_yosys(root, folder):
    """Read the design as written with proc and flatten only, and return Yosys' JSON netlist."""
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"design files missing: {' '.join(missing)}")
    srams = sorted(glob.glob(SRAM_LIBERTY))
    if not os.path.isfile(CELL_LIBERTY) or not srams:
        raise RuntimeError(f"Liberty files missing under {PDK_REF}")
    for path, module in WRAPPERS.items():
        source = os.path.join(root, path)
        if not os.path.isfile(source):
            raise RuntimeError(f"wrapper file {path} missing")
        with open(source) as handle:
            text = handle.read()
        if f"module {module}" not in text or text.count("endmodule") != 1:
            raise RuntimeError(f"{path} does not hold the one module {module}")

    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "design.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {CELL_LIBERTY}"]
    commands += [f"read_liberty -lib {path}" for path in srams]
    commands.append(f"read_slang --top {design['top']} --ignore-assertions " + " ".join(files))
    # No opt pass: a register with an enable keeps the mux in front of its D input, so only a plain load
    # connects D to another register's output
    commands += [f"hierarchy -check -top {design['top']}", "proc", "flatten", f"write_json {netlist}"]
    script = os.path.join(folder, "wrappers.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log_path = os.path.join(folder, "yosys.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script], cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                timeout=YOSYS_TIMEOUT_S)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError(f"Yosys failed (exit {result.returncode}), see {log_path}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][design["top"]]


def main():
    parser = argparse.ArgumentParser(description="List every register whose D input is driven straight by a "
                                                 "register of another clock, and fail where one lies outside "
                                                 "the synchronizer wrappers.")
    parser.add_argument("--root", default=ROOT, help="folder holding design.json and the RTL it lists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "deftests", "sync_wrappers"))
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    if shutil.which("yosys") is None:
        say("FAIL: yosys is not on PATH")
        return 1
    started = time.time()
    say(f"reading {os.path.join(root, 'design.json')} with read_slang, proc and flatten")
    try:
        module = run_yosys(root, args.work)
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: {error}")
        return 1
    cells = module["cells"]
    say(f"netlist read in {time.time() - started:.0f} s, {len(cells)} cells")

    # Drivers of each bit and the input ports
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if not directions and not cell["type"].startswith("$"):
            say(f"FAIL: cell {name} of type {cell['type']} has no port directions")
            return 1
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)
    port_of = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of[bit] = name

    # Trace each clock net back through the clock gates and any logic to input ports
    root_cache = {}

    def clock_roots(bit, depth=0):
        if not isinstance(bit, int):
            return frozenset({f"constant {bit}"})
        if bit in root_cache:
            return root_cache[bit]
        root_cache[bit] = frozenset()
        if bit in port_of:
            roots = frozenset({port_of[bit]})
        elif bit not in driver or depth > 64:
            roots = frozenset({"undriven" if bit not in driver else "too deep"})
        else:
            name, pin = driver[bit]
            cell = cells[name]
            if cell["type"] == GATE_CELL and pin == GATE_OUT:
                sources = cell["connections"][GATE_IN]
            elif cell["type"] in REGISTER_TYPES or not cell["type"].startswith("$"):
                roots = frozenset({f"register or cell {name}"})
                root_cache[bit] = roots
                return roots
            else:
                directions = cell.get("port_directions", {})
                sources = [b for p, bits in cell["connections"].items() if directions.get(p) == "input" for b in bits]
            roots = frozenset().union(*(clock_roots(b, depth + 1) for b in sources)) if sources else frozenset()
        root_cache[bit] = roots
        return roots

    registers = {name: cell for name, cell in cells.items() if cell["type"] in REGISTER_TYPES}
    if not registers:
        say("FAIL: no register cell found")
        return 1
    clock_of = {}
    unknown = []
    for name, cell in registers.items():
        roots = frozenset().union(*(clock_roots(b) for b in cell["connections"]["CLK"]))
        clock_of[name] = roots
        if len(roots) != 1 or next(iter(roots)) not in set(port_of.values()):
            unknown.append((name, sorted(roots)))
    domains = {}
    for roots in clock_of.values():
        domains[roots] = domains.get(roots, 0) + 1
    for roots, count in sorted(domains.items(), key=lambda item: sorted(item[0])):
        say(f"  {count} register cells clocked from {' and '.join(sorted(roots)) or 'nothing'}")
    if unknown:
        for name, roots in unknown[:10]:
            say(f"  {name}: clock traced to {', '.join(roots) or 'nothing'}")
        say(f"FAIL: {len(unknown)} register cells have no single clock port")
        return 1
    if len(domains) < 2:
        say("FAIL: fewer than two clock domains found, so no crossing can be judged")
        return 1

    # Find each register whose D input is driven straight by a register of another clock
    def register_name(name):
        return name[len(DRIVER_PREFIX):] if name.startswith(DRIVER_PREFIX) else name

    crossings = []
    for name, cell in sorted(registers.items()):
        sources = set()
        for pin in DATA_PINS:
            for bit in cell["connections"].get(pin, []):
                hops = 0
                while isinstance(bit, int) and bit in driver and cells[driver[bit][0]]["type"] in PASS_TYPES \
                        and hops < 64:
                    bit = cells[driver[bit][0]]["connections"]["A"][0]
                    hops += 1
                if isinstance(bit, int) and bit in driver:
                    source, source_pin = driver[bit]
                    if source in registers and source_pin == "Q" and clock_of[source] != clock_of[name]:
                        sources.add(source)
        if sources:
            source_file = cell.get("attributes", {}).get("src", "").split(":")[0]
            crossings.append((name, sorted(sources), source_file))

    outside = []
    for name, sources, source_file in crossings:
        inside = os.path.normpath(source_file) in {os.path.normpath(path) for path in WRAPPERS}
        where = f"inside {WRAPPERS[os.path.normpath(source_file)]}" if inside else f"outside the wrappers ({source_file})"
        say(f"  {register_name(name)} ({next(iter(clock_of[name]))}) loads from "
            f"{', '.join(register_name(s) + ' (' + next(iter(clock_of[s])) + ')' for s in sources)}: {where}")
        if not inside:
            outside.append(register_name(name))
    if not crossings:
        say("FAIL: no register loads straight from a register of another clock, so the synchronizers were not found")
        return 1
    if outside:
        say(f"FAIL: {len(outside)} of {len(crossings)} registers that load straight from another clock's register "
            f"lie outside the synchronizer wrappers: {', '.join(outside)}")
        return 1
    say(f"PASS: all {len(crossings)} registers that load straight from another clock's register lie inside a "
        f"synchronizer wrapper")
    return 0


if __name__ == "__main__":
    sys.exit(main())
