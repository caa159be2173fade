#!/usr/bin/env python3
# TFC macro input cone against the core reset

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = "tfc-reset-cone"
PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBERTY = os.path.join(PDK_REF, "sg13g2_sram", "lib", "*_slow_1p08V_125C.lib")
MACRO_TYPE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MACRO_PATH = "u_tfc.u_ram.u_macro"
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
CORE_RESET_PORT = "rst_n"

# Registers that start or shape a table write, and the register levels behind them that must not see the
# core reset assert asynchronously. The hold clears these registers on the second or third edge after the
# reset asserts, so a value taken up to three levels back on the reset's edge could still reach the macro.
WRITE_REGISTERS = ("u_config.tfc_request_q", "u_config.tfc_write_q", "u_config.tfc_index_q",
                   "u_config.tfc_low_q", "u_config.tfc_high_q")
WRITE_LEVELS = 3
CLOCK_PIN = "CLK"

# Sources left out of the walk
# The hold's own flops sample the core reset by design. The table's read data enters tfc_high_q only when a
# read ends, and a write start loads tfc_high_q from the ring's data on its own edge, so it never reaches a write.
HOLD_PREFIX = "u_frame_seq.u_core_hold."
READ_DATA_REGISTER = "u_tfc.u_ram.rdata_q"
YOSYS_TIMEOUT_S = 600

# Asynchronous controls of the Yosys register cells, by cell type
ASYNC_PINS = {
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"), "$adlatch": ("ARST",), "$dlatchsr": ("SET", "CLR"),
    "$sr": ("SET", "CLR"),
}
STATE_TYPES = set(ASYNC_PINS) | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
MEMORY_PREFIX = "$mem"
DRIVER_PREFIX = "$driver$"


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def run_yosys(root, folder):
    """Read the design as written, flattened, and return Yosys' JSON netlist."""
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"design files missing: {' '.join(missing)}")
    srams = sorted(glob.glob(SRAM_LIBERTY))
    if not os.path.isfile(CELL_LIBERTY) or not srams:
        raise RuntimeError(f"Liberty files missing under {PDK_REF}")

    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "design.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {CELL_LIBERTY}"]
    commands += [f"read_liberty -lib {path}" for path in srams]
    commands.append(f"read_slang --top {design['top']} --ignore-assertions " + " ".join(files))
    # Drop the muxes that proc leaves for signals a branch does not assign, so the cones follow the logic
    commands += [f"hierarchy -check -top {design['top']}", "proc", "flatten", "opt_expr", "opt_muxtree", "opt_clean",
                 f"write_json {netlist}"]
    script = os.path.join(folder, "cone.ys")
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


class Netlist:
    """Bit-level drivers of one flat module."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.port_of = {}
        self.name_of = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_of[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)

        # Name each bit after its shortest public wire
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0),
                                                                              len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.name_of:
                    self.name_of[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

    def inputs_of(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        return {pin: bits for pin, bits in cell["connections"].items() if directions.get(pin) == "input"}

    def cone(self, bits):
        """Sources reached backwards from bits through combinational cells only."""
        ports = set()
        registers = set()
        other = set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of:
                ports.add(self.port_of[bit])
                continue
            if bit not in self.driver:
                other.add(("undriven", self.name_of.get(bit, str(bit))))
                continue
            name, _ = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind in STATE_TYPES:
                registers.add(name)
            elif kind.startswith(MEMORY_PREFIX):
                other.add(("memory", name))
            elif kind.startswith("$"):
                for pin_bits in self.inputs_of(name).values():
                    queue.extend(b for b in pin_bits if isinstance(b, int))
            else:
                other.add(("cell " + kind, name))
        return ports, registers, other

    def register_name(self, name):
        if name.startswith(DRIVER_PREFIX):
            return name[len(DRIVER_PREFIX):]
        cell = self.cells[name]
        bits = cell["connections"].get("Q", [])
        names = sorted({self.name_of.get(bit, "?").split("[")[0] for bit in bits if isinstance(bit, int)})
        return ", ".join(names) if names else name


def main():
    parser = argparse.ArgumentParser(description="Find registers that reach the TFC macro's inputs, or lie within "
                                                 "three levels of the table write registers, and are cleared "
                                                 "asynchronously by the core reset.")
    parser.add_argument("--root", default=ROOT, help="folder holding design.json and the RTL it lists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "deftests", "tfc_cone"))
    args = parser.parse_args()

    if shutil.which("yosys") is None:
        say("FAIL: yosys is not on PATH")
        return 1
    started = time.time()
    say(f"reading {os.path.join(args.root, 'design.json')} with read_slang, proc, flatten and opt_muxtree")
    try:
        netlist = Netlist(run_yosys(args.root, args.work))
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"netlist read in {time.time() - started:.0f} s, {len(netlist.cells)} cells")

    # Find the macro and its data and control pins
    macros = [name for name, cell in netlist.cells.items() if cell["type"] == MACRO_TYPE]
    if len(macros) != 1 or not macros[0].endswith(MACRO_PATH):
        say(f"FAIL: expected one {MACRO_TYPE} at {MACRO_PATH}, found {macros}")
        return 1
    macro = macros[0]
    pins = {pin: bits for pin, bits in netlist.inputs_of(macro).items() if pin not in CLOCK_PINS}
    if not pins:
        say(f"FAIL: no input pin other than the clocks on {macro}")
        return 1
    say(f"{macro}: {len(pins)} input pins besides {' and '.join(CLOCK_PINS)}")

    # Collect the registers behind every pin
    reached = {}
    for pin, bits in sorted(pins.items()):
        _, registers, other = netlist.cone(bits)
        for register in registers:
            reached.setdefault(register, set()).add(pin)
        for kind, name in sorted(other):
            say(f"  {pin}: cone also reaches {kind} {name}")
    if not reached:
        say("FAIL: no register found in the cone of the macro's pins")
        return 1
    say(f"{len(reached)} register cells reach the pins through combinational logic")

    # Judge each register's asynchronous controls
    # A source register counts as the core reset when its own asynchronous control comes from rst_n, which is
    # how the synchronizer stages are built.
    core_reset_registers = {}

    def from_core_reset(name, depth=0):
        if name in core_reset_registers:
            return core_reset_registers[name]
        core_reset_registers[name] = False
        cell = netlist.cells[name]
        result = False
        for pin in ASYNC_PINS.get(cell["type"], ()):
            ports, registers, _ = netlist.cone(cell["connections"].get(pin, []))
            if CORE_RESET_PORT in ports:
                result = True
            elif depth < 8 and any(from_core_reset(source, depth + 1) for source in registers):
                result = True
        core_reset_registers[name] = result
        return result

    # Judge the registers behind the write registers' data and enable inputs, level by level
    by_name = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in STATE_TYPES:
            by_name.setdefault(netlist.register_name(name), []).append(name)
    level = set()
    for register in WRITE_REGISTERS:
        if register not in by_name:
            say(f"FAIL: write register {register} not found in the netlist")
            return 1
        level.update(by_name[register])
    say(f"walking {WRITE_LEVELS} register levels behind {len(WRITE_REGISTERS)} write registers "
        f"({len(level)} cells)")
    seen = set(level)
    write_offenders = []
    for depth in range(1, WRITE_LEVELS + 1):
        sources = set()
        for name in level:
            cell = netlist.cells[name]
            skip = {CLOCK_PIN} | set(ASYNC_PINS.get(cell["type"], ()))
            bits = [bit for pin, pin_bits in netlist.inputs_of(name).items() if pin not in skip for bit in pin_bits]
            _, registers, _ = netlist.cone(bits)
            sources.update(registers)
        level = sources - seen
        seen |= level
        left_out = {name for name in level if netlist.register_name(name).startswith(HOLD_PREFIX)
                    or netlist.register_name(name) == READ_DATA_REGISTER}
        for name in sorted(left_out):
            say(f"  level {depth}: {netlist.register_name(name)} left out of the walk")
        level -= left_out
        cleared = sorted(netlist.register_name(name) for name in level if from_core_reset(name))
        say(f"  level {depth}: {len(level)} new register cells, {len(cleared)} cleared asynchronously by the "
            f"core reset")
        for register in cleared:
            write_offenders.append((depth, register))
            say(f"    core reset clears {register} asynchronously, {depth} level(s) behind a write register")
        if not level:
            break

    offenders = []
    asynchronous = 0
    for name, pins_reached in reached.items():
        if netlist.cells[name]["type"] in ASYNC_PINS:
            asynchronous += 1
        if from_core_reset(name):
            offenders.append((netlist.register_name(name), netlist.cells[name]["type"], sorted(pins_reached)))
    say(f"{asynchronous} of them have an asynchronous reset or set")

    failed = False
    if offenders:
        for register, kind, pins_reached in sorted(offenders):
            say(f"  core reset clears {register} ({kind}) asynchronously, reaching {' '.join(pins_reached)}")
        say(f"FAIL: {len(offenders)} registers in the cone of the TFC macro's inputs are cleared asynchronously "
            f"by the core reset")
        failed = True
    else:
        say(f"PASS: none of the {len(reached)} registers behind the TFC macro's inputs is cleared asynchronously "
            f"by the core reset")
    if write_offenders:
        say(f"FAIL: {len(write_offenders)} registers within {WRITE_LEVELS} levels of the table write registers "
            f"are cleared asynchronously by the core reset")
        failed = True
    else:
        say(f"PASS: no register within {WRITE_LEVELS} levels of the table write registers is cleared "
            f"asynchronously by the core reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
