# Probe copy for the late-waking gates
import json
import os
import re
import subprocess
import sys

import gate_sim

TOOL = "gate_check_sim"
TOP = "roller_tcmux"
PROBE_TOP = "probe_roller_tcmux"
GATE_CELL = "sg13g2_slgcp_1"
FLIP_FLOPS = ("$dff", "$adff", "$aldff")
YOSYS_TIMEOUT_S = 600

CELL_LIBERTY = os.path.join(gate_sim.KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACRO_LIBERTY = [os.path.join(gate_sim.KIT, "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib")
                 for name in gate_sim.MACROS]

# Flip-flops as Yosys writes them, with or without an asynchronous reset or load
ALWAYS = re.compile(r"^  always @\((?P<events>[^\n]*)\)\n(?P<body>(?:    [^\n]*\n)+)", re.M)
PLAIN = re.compile(r"^    (?P<lhs>\S.*? )?<= (?P<rhs>.+);$")
EVENTS = re.compile(r"^posedge (?P<clock>.+?)(?:, (?P<edge>posedge|negedge) (?P<reset>.+?))?$")
RESET = re.compile(r"^    if \((?P<bang>!?)(?P<reset>.+?)\) (?P<lhs>.+? )<= (?P<value>.+);\n"
                   r"    else (?P=lhs)<= (?P<rhs>.+);$")
ESCAPED = re.compile(r"^\\(?P<name>\S+)(?:\s+\[(?P<high>\d+)(?::(?P<low>\d+))?\])?$")
SIMPLE = re.compile(r"^(?P<name>[A-Za-z_][\w$]*)(?:\s*\[(?P<high>\d+)(?::(?P<low>\d+))?\])?$")
CELL_INSTANCE = re.compile(rf"^  {GATE_CELL} (?P<name>\S+)\s+\((?P<ports>.*?)\);", re.M | re.S)
CELL_PORT = re.compile(r"\.(?P<port>\w+)\((?P<signal>.*?)\)(?:,|\s*$)", re.S)


def fail(message):
    sys.exit(f"{TOOL}: probe: {message}")


def synthesize(rtl, folder):
    """Read the RTL into Yosys, flatten it and write it as one module with its cells and wires."""
    for path in [CELL_LIBERTY] + MACRO_LIBERTY:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")
    netlist = os.path.join(folder, "probe_flat.v")
    structure = os.path.join(folder, "probe_flat.json")
    script = os.path.join(folder, "probe.ys")
    lines = [f"read_liberty -lib {path}" for path in [CELL_LIBERTY] + MACRO_LIBERTY]
    lines += [
        f"read_slang --top {TOP} --ignore-assertions {' '.join(rtl)}",
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "bwmuxmap",
        f"rename {TOP} {PROBE_TOP}",
        f"write_json {structure}",
        f"write_verilog -noattr -norename {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Keep internal names, so that every register of the text can be found in the structure
    log_path = os.path.join(folder, "yosys.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"Yosys ran over {YOSYS_TIMEOUT_S} s, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"Yosys failed (exit {result.returncode}), see {log_path}")
    with open(structure) as handle:
        module = json.load(handle)["modules"].get(PROBE_TOP)
    with open(netlist) as handle:
        text = handle.read()
    if module is None:
        fail(f"Yosys wrote no module {PROBE_TOP}")
    return module, text


class Structure:
    """Clock nets and flip-flops of the flattened block, with buffers looked through."""

    def __init__(self, module):
        self.nets = module["netnames"]
        self.cells = module["cells"]
        self.alias = {}
        for cell in self.cells.values():
            if cell["type"] in ("$buf", "$pos") and "Y" in cell["connections"]:
                for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.alias[target] = source

        # Name each gate after the instance that holds its cell
        self.gates = {}
        for name, cell in self.cells.items():
            if cell["type"] == GATE_CELL:
                self.gates[name.rsplit(".", 1)[0]] = {
                    "cell": name,
                    "output": self.root(cell["connections"]["GCLK"][0]),
                    "input": self.root(cell["connections"]["CLK"][0]),
                }
        self.gate_of = {gate["output"]: name for name, gate in self.gates.items()}
        self.flops = {tuple(cell["connections"]["Q"]): name for name, cell in self.cells.items()
                      if cell["type"] in FLIP_FLOPS}

        # Stop at any other kind of storage, which the text reader does not know
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and kind not in FLIP_FLOPS and re.search(r"ff|latch|\$sr|mem", kind):
                fail(f"{name} is a {kind}, which the probe copy cannot judge")

    def root(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def bits(self, signal):
        """Bits of a wire or a part of it, as Yosys writes it."""
        match = ESCAPED.match(signal.strip()) or SIMPLE.match(signal.strip())
        if not match or match.group("name") not in self.nets:
            return None
        net = self.nets[match.group("name")]
        bits = net["bits"]
        if match.group("high") is None:
            return tuple(bits)
        if net.get("upto"):
            return None
        offset = net.get("offset", 0)
        high = int(match.group("high")) - offset
        low = int(match.group("low") if match.group("low") is not None else match.group("high")) - offset
        if low < 0 or high >= len(bits) or low > high:
            return None
        return tuple(bits[low:high + 1])

    def chain(self, clock_bit):
        """Gates between a clock pin and the block's clock, the nearest first."""
        gates = []
        bit = self.root(clock_bit)
        while bit in self.gate_of:
            gate = self.gate_of[bit]
            if gate in gates:
                fail(f"clock gates loop through {gate}")
            gates.append(gate)
            bit = self.gates[gate]["input"]
        return gates


def read_flops(structure, text):
    """Every flip-flop of the text, with its clock, reset and next value."""
    flops = []
    for match in ALWAYS.finditer(text):
        events = EVENTS.match(match.group("events").strip())
        body = match.group("body").rstrip("\n")
        if not events:
            fail(f"cannot read the events of 'always @({match.group('events')})'")
        reset = RESET.match(body)
        plain = PLAIN.match(body) if "\n" not in body else None
        if reset and events.group("reset"):
            if reset.group("reset").strip() != events.group("reset").strip():
                fail(f"reset {reset.group('reset')} does not match the events of {reset.group('lhs')}")
            active_low = reset.group("bang") == "!"
            if active_low != (events.group("edge") == "negedge"):
                fail(f"reset polarity of {reset.group('lhs')} does not match its events")
            lhs, rhs, value = reset.group("lhs"), reset.group("rhs"), reset.group("value")
            quiet = f"({reset.group('reset')})" if active_low else f"!({reset.group('reset')})"
        elif plain and plain.group("lhs") and not events.group("reset"):
            lhs, rhs, value, quiet = plain.group("lhs"), plain.group("rhs"), None, "1'b1"
        else:
            fail(f"cannot read the flip-flop written as 'always @({match.group('events')})' {body.strip()}")

        # Find the cell behind the text by its output bits
        bits = structure.bits(lhs)
        if bits is None or bits not in structure.flops:
            fail(f"register {lhs.strip()} of the text is no flip-flop of the structure")
        cell = structure.cells[structure.flops[bits]]
        clock = structure.bits(events.group("clock"))
        if clock is None or len(clock) != 1 or structure.root(clock[0]) != structure.root(cell["connections"]["CLK"][0]):
            fail(f"clock {events.group('clock')} of {lhs.strip()} does not match its cell")
        flops.append({
            "name": re.sub(r"\\|\s", "", lhs),
            "lhs": lhs,
            "rhs": rhs,
            "value": value,
            "quiet": quiet,
            "bits": bits,
            "width": len(bits),
            "gates": structure.chain(cell["connections"]["CLK"][0]),
        })

    # Every flip-flop of the structure must have been read
    if len(flops) != len(structure.flops):
        fail(f"read {len(flops)} flip-flops from the text and found {len(structure.flops)} in the structure")
    return flops


def gate_pins(text):
    """GATE and SCE of every clock gate cell, as the text connects them."""
    pins = {}
    for match in CELL_INSTANCE.finditer(text):
        # Keep a space after each signal, which ends an escaped name
        ports = {port.group("port"): port.group("signal").strip() + " "
                 for port in CELL_PORT.finditer(match.group("ports"))}
        if "GATE" not in ports or "SCE" not in ports:
            fail(f"clock gate {match.group('name')} has no GATE or SCE connection")
        pins[match.group("name").lstrip("\\")] = ports
    return pins


def write(rtl, folder, judged):
    """Write the probe copy and the module of wake checks, and return the registers under each judged gate."""
    os.makedirs(folder, exist_ok=True)
    module, text = synthesize(rtl, folder)
    structure = Structure(module)
    flops = read_flops(structure, text)
    pins = gate_pins(text)
    for gate in judged:
        if gate not in structure.gates:
            fail(f"the block has no clock gate {gate}")
    for gate in structure.gates.values():
        if gate["cell"] not in pins:
            fail(f"clock gate cell {gate['cell']} is not in the text")

    def opened(gate):
        ports = pins[structure.gates[gate]["cell"]]
        return f"({ports['GATE']} | {ports['SCE']})"

    # Collect each judged gate's flip-flops
    # A register behind a second gate counts its change only while that gate is open.
    lines = []
    summary = {}
    for gate in judged:
        members = [flop for flop in flops if gate in flop["gates"]]
        if not members:
            fail(f"no flip-flop is clocked through {gate}")
        label = gate.replace(".", "_")
        width = sum(flop["width"] for flop in members)
        terms = []
        quiet = []
        registers = []
        low = width
        for flop in members:
            others = [opened(other) for other in flop["gates"] if other != gate]
            condition = " && ".join([flop["quiet"]] + others)
            terms.append(f"      ({{{flop['width']}{{{condition}}}}} & ({flop['lhs']}^ {flop['rhs']}))")
            quiet.append(f"      {{{flop['width']}{{{flop['quiet']}}}}}")
            low -= flop["width"]
            registers.append({"name": flop["name"], "low": low, "high": low + flop["width"] - 1})
        # Read the gate's enable one edge ahead from the D input of the register that drives GATE
        # The copy passes every edge but the one before that register rises, which the gate withholds
        # by design while its request waits.
        gate_bit = structure.root(structure.cells[structure.gates[gate]["cell"]]["connections"]["GATE"][0])
        drivers = [flop for flop in flops if gate_bit in [structure.root(bit) for bit in flop["bits"]]]
        if len(drivers) != 1:
            fail(f"the GATE pin of {gate} is not driven by one register, so its wake edge cannot be found")
        driver = drivers[0]
        index = [structure.root(bit) for bit in driver["bits"]].index(gate_bit)
        lines.append(f"  wire [{driver['width'] - 1}:0] gate_probe_{label}_enable_d = {driver['rhs']};")
        if driver["value"] is None:
            ahead = f"gate_probe_{label}_enable_d[{index}]"
        else:
            lines.append(f"  wire [{driver['width'] - 1}:0] gate_probe_{label}_enable_reset = {driver['value']};")
            ahead = f"({driver['quiet']} ? gate_probe_{label}_enable_d[{index}] : gate_probe_{label}_enable_reset[{index}])"
        lines.append(f"  wire gate_probe_{label}_next = {ahead};")
        lines.append(f"  wire gate_probe_{label}_enable;")
        lines.append(f"  wire gate_probe_{label}_all_but_wake = gate_probe_{label}_enable | !gate_probe_{label}_next;")
        lines.append(f"  assign gate_probe_{label}_enable = {opened(gate)};")

        # Sample the changes once a cycle, in its middle, to keep the simulation short
        lines.append(f"  reg gate_probe_{label}_sampled_enable;")
        lines.append(f"  reg [{width - 1}:0] gate_probe_{label}_change;")
        lines.append(f"  reg [{width - 1}:0] gate_probe_{label}_quiet;")
        lines.append("  always @(negedge clk) begin")
        lines.append(f"    gate_probe_{label}_sampled_enable = gate_probe_{label}_enable;")
        lines.append(f"    gate_probe_{label}_change = {{\n" + ",\n".join(terms) + "\n    };")
        lines.append(f"    gate_probe_{label}_quiet = {{\n" + ",\n".join(quiet) + "\n    };")
        lines.append("  end")
        summary[gate] = {"label": label, "width": width, "registers": registers,
                         "cell": structure.gates[gate]["cell"], "enable_register": driver["name"]}

    # Add the wires to the copy
    end = text.rfind("endmodule")
    if end < 0:
        fail("the text has no endmodule")
    netlist = os.path.join(folder, f"{PROBE_TOP}.v")
    with open(netlist, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

    # Check each judged gate against its copy in the block
    checks = ["// Late wake checks of the judged gates", "module gate_wake_gates;", ""]
    for gate, entry in summary.items():
        path = entry["cell"]
        checks += [
            f"  gate_wake_check #(.GATE(\"{gate}\"), .WIDTH({entry['width']})) u_{entry['label']} (",
            "    .clk          (roller_tcmux_tb.clk),",
            f"    .enable       (roller_tcmux_tb.u_gate_wake.u_probe.gate_probe_{entry['label']}_sampled_enable),",
            f"    .block_enable (roller_tcmux_tb.dut.{path}.GATE || roller_tcmux_tb.dut.{path}.SCE),",
            f"    .change       (roller_tcmux_tb.u_gate_wake.u_probe.gate_probe_{entry['label']}_change),",
            f"    .quiet        (roller_tcmux_tb.u_gate_wake.u_probe.gate_probe_{entry['label']}_quiet)",
            "  );",
            "",
        ]
    checks.append("endmodule")
    gates_path = os.path.join(folder, "gate_wake_gates.sv")
    with open(gates_path, "w") as handle:
        handle.write("\n".join(checks) + "\n")
    with open(os.path.join(folder, "probe_registers.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return [netlist, gates_path], summary


def register_at(summary, gate, bit):
    """Name the register that holds a bit of a gate's change vector."""
    for register in summary.get(gate, {}).get("registers", []):
        if register["low"] <= bit <= register["high"]:
            return f"{register['name']} (bit {bit - register['low']})"
    return f"change bit {bit}"
