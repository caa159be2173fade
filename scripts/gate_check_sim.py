# Unit gate check on the RTL testbench
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_probe  # noqa: E402
import gate_sim  # noqa: E402
import workload_sim  # noqa: E402

TOOL = "gate_check_sim"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "tb", "tcmux_tb_gate_check.sv")
BINDING = os.path.join(ROOT, "tests", "gate_check_bind.sv")
LOCKSTEP = os.path.join(ROOT, "tests", "gate_lockstep.sv")
WAKE = [os.path.join(ROOT, "tests", "gate_wake_check.sv"), os.path.join(ROOT, "tests", "gate_wake.sv")]
PERIOD_NS = 8.695
JOBS = 4
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600

# Copy of the RTL for the lockstep comparison
COPY_PREFIX = "open_"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
GATE_MODULE = "tcmux_clock_gate"
GATE_CELL = re.compile(r"^\s*sg13g2_slgcp_1\s+u_cell\s*\([^;]*\);[ \t]*$", re.M)
PASS_THROUGH = "  assign gated_clk = clk;"
TOP_FILE = "rtl/roller_tcmux.sv"

# These four gates wake a cycle late by design. Each enable is registered a cycle ahead from a level that
# its request raises, so the unit wakes a cycle after the request (the first ring response, a waiting MAC
# word, the end of a build), and an open gate would answer a cycle early. In the copy each of them passes
# every edge but the block's wake edge, which the probe copy finds from the enable register's D input.
LATE_GATES = ("u_cg_config", "u_cg_input", "u_cg_param", "u_cg_engines")
PROBE = "roller_tcmux_tb.u_gate_wake.u_probe"

# One ready cycle in 1,917 is the air rate of SF 4 pairs. At one in 30 a worst-case frame of 600 pairs
# takes 18,000 cycles and leaves the workload its idle gap of 1,000 cycles in the frame period of 20,000.
PACES = (1917, 30)

# Failure lines of the checks
FRAME_LIMIT = re.compile(r"^BENCH FAIL: frame cfn \d+ still not sent whole \d+ cycles after its period")
CHECKER_FAILURE = re.compile(r"^BENCH FAIL: (enc_tx|spr) .* u_cg_(input|output) closed")
LOCKSTEP_FAILURE = re.compile(r"^BENCH FAIL: lockstep:")
LOCKSTEP_SUMMARY = re.compile(r"^\[lockstep\] (\d+) clk and (\d+) ring_clk edges compared, (no difference|difference found)"
                              r", u_cg_output closed with a pair waiting on (\d+)$")
PACE_LINE = re.compile(r"^\[lockstep\] spreader ready one cycle in (\d+)$")
LATE_FAILURE = re.compile(r"^BENCH FAIL: (lockstep|gate wake):")
WAKE_SUMMARY = re.compile(r"^\[gate wake\] probe copy: (\d+) clk edges compared, (no difference|difference found)$")
WAKE_GATE = re.compile(r"^\[gate wake\] (\S+): (\d+) register bits, (\d+) edges passed with a change, (\d+) withheld one, "
                       r"(\d+) wake edges judged$")
PROBE_FAILURE = re.compile(r"^BENCH FAIL: gate wake: (probe copy out of step|\S+ enable is)")
PROBE_FAULT = "+test=workload +probe_fault"
WAKE_LINGERING = re.compile(r"^\[gate wake\] (\S+): bits withheld on two edges in a row ([0-9a-f]+)$")
WITHHELD_BIT = re.compile(r"gate wake: (\S+) withheld bit (\d+)")

# Broken copies of the RTL, each changed in the block and both copies alike
SELF_TESTS = (
    {
        "name": "no_gate_wake",
        "title": "u_cg_output without its transfer term",
        "file": TOP_FILE,
        "pattern": re.compile(r"^(\s*assign output_gate_en = output_clock_en) \|\| output_wake(;.*)$", re.M),
        "caught_by": ("checker", CHECKER_FAILURE),
    },
    {
        "name": "no_busy_current",
        "title": "output busy without (cur_active_q && !spr_valid_q)",
        "file": "rtl/tcmux_output_unit.sv",
        "pattern": re.compile(r"^(\s*assign busy = .*) \|\| \(cur_active_q && !spr_valid_q\)( \|\| wake;.*)$", re.M),
        "caught_by": ("comparison", LOCKSTEP_FAILURE),
    },
    {
        "name": "no_busy_wake",
        "title": "output busy without wake",
        "file": "rtl/tcmux_output_unit.sv",
        "pattern": re.compile(r"^(\s*assign busy = .*\(cur_active_q && !spr_valid_q\)) \|\| wake(;.*)$", re.M),
        "caught_by": ("comparison", LOCKSTEP_FAILURE),
    },
    {
        "name": "late_input",
        "title": "u_cg_input enable a cycle late (input_busy through one more register)",
        "file": "rtl/tcmux_frame_seq.sv",
        "pattern": re.compile(r"^(\s*)always_ff @\(posedge clk\) begin\n(\s*)input_clock_en_q(\s*)<= input_busy( \|\| !rst_hold_n;)$",
                              re.M),
        "replacement": r"\1logic input_busy_q;\n\n\1always_ff @(posedge clk) begin\n\2input_busy_q <= input_busy;\n"
                       r"\2input_clock_en_q\3<= input_busy_q\4",
        "caught_by": ("comparison or wake check", LATE_FAILURE),
    },
    {
        "name": "no_event_wake",
        "title": "u_cg_config without its status event term (events_d)",
        "file": "rtl/tcmux_frame_seq.sv",
        "pattern": re.compile(r"^(\s*config_clock_en_q\s*<= reg_request \|\| config_busy) \|\| events_d( \|\| !rst_hold_n;.*)$", re.M),
        "caught_by": ("comparison or wake check", LATE_FAILURE),
    },
    {
        "name": "late_param_start",
        "title": "u_cg_param start term a cycle late (build_start_q for start_now)",
        "file": "rtl/tcmux_frame_seq.sv",
        "pattern": re.compile(r"^(\s*param_clock_en_q\s*<= )start_now( \|\| param_busy;.*)$", re.M),
        "replacement": r"\1build_start_q\2",
        "caught_by": ("comparison or wake check", LATE_FAILURE),
    },
    {
        "name": "no_param_wait",
        "title": "u_cg_engines without its wait for parameters (params_ready)",
        "file": "rtl/tcmux_rm_core.sv",
        "pattern": re.compile(r"^(\s*assign engines_busy = )params_ready \|\| (\(\|engine_busy\) \|\| mux_busy;.*)$", re.M),
        "caught_by": ("comparison or wake check", LATE_FAILURE),
    },
)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def open_copy(sources, folder):
    """Write the RTL with its modules renamed and every clock gate open but the kept ones."""
    names = sorted({name for text in sources.values() for name in MODULE.findall(text)}, key=len, reverse=True)
    if "roller_tcmux" not in names or GATE_MODULE not in names:
        sys.exit(f"{TOOL}: the RTL has no roller_tcmux or {GATE_MODULE} module")
    rename = re.compile(r"\b(" + "|".join(names) + r")\b")

    paths = []
    opened = 0
    for path, text in sources.items():
        # Pass the clock straight through the copy's gate
        if os.path.basename(path) == GATE_MODULE + ".sv":
            text, count = GATE_CELL.subn(PASS_THROUGH, text)
            if count != 1:
                sys.exit(f"{TOOL}: found {count} sg13g2_slgcp_1 cells in {path}, expected one")

        # Rename every module of the block
        text = rename.sub(lambda match: COPY_PREFIX + match.group(1), text)
        if "sg13g2_slgcp" in text:
            sys.exit(f"{TOOL}: {path} places a clock gate cell outside {GATE_MODULE}")

        # Give the late gates the block's own gate module, closed only at the block's wake edges
        if path == TOP_FILE:
            for instance in LATE_GATES:
                label = instance.replace(".", "_")
                text, count = re.subn(rf"^(\s*){COPY_PREFIX}{GATE_MODULE}(\s+{instance}\s*\((?:(?!\);).)*?"
                                      rf"\.enable\s*\()[^)]*\)",
                                      rf"\1{GATE_MODULE}\2{PROBE}.gate_probe_{label}_all_but_wake)",
                                      text, flags=re.M | re.S)
                if count != 1:
                    sys.exit(f"{TOOL}: found {count} instances of {instance} with an enable in {path}, expected one")
        opened += len(re.findall(rf"^\s*{COPY_PREFIX}{GATE_MODULE}\s+\w+", text, re.M))

        copy = os.path.join(folder, os.path.basename(path))
        write(copy, text)
        paths.append(copy)
    return paths, opened


def build(design, folder, self_test=None):
    """Build the testbench with the checker and the copy bound in, and return the executable."""
    name = os.path.basename(folder)
    started = time.time()
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = {path: read(os.path.join(ROOT, path)) for path in design["files"]}
    rtl = [os.path.join(ROOT, path) for path in design["files"]]

    # Break the block and both copies alike
    if self_test:
        text, count = self_test["pattern"].subn(self_test.get("replacement", r"\1\2"), sources[self_test["file"]])
        if count != 1:
            sys.exit(f"{TOOL}: self-test {self_test['name']} found {count} places to change in {self_test['file']}")
        sources[self_test["file"]] = text
        broken = os.path.join(folder, "rtl", os.path.basename(self_test["file"]))
        write(broken, text)
        rtl[design["files"].index(self_test["file"])] = broken

    copy, opened = open_copy(sources, os.path.join(folder, "copy"))
    gate_sim.say(TOOL, f"{name}: copy with {opened} clock gates open and {', '.join(LATE_GATES)} closed only at "
                       "the block's wake edges")

    # Flatten the same RTL into the probe copy, which finds every register under the late gates
    probe, judged = gate_probe.write(rtl, os.path.join(folder, "probe"), LATE_GATES)
    gate_sim.say(TOOL, f"{name}: probe copy judges " + ", ".join(
        f"{gate} ({len(entry['registers'])} registers, {entry['width']} bits)" for gate, entry in judged.items()))

    models = os.path.join(folder, "models.v")
    write(models, workload_sim.CLOCK_GATE)
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]

    # Compile on one thread and without C++ optimization. The four builds then run side by side in about
    # 40 s, against about 3 minutes at Verilator's default, and no run takes 10 s.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-j", "1", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               f"-I{os.path.join(ROOT, 'rtl')}"]
    command += [models] + workload_sim.sram_models() + rtl + copy + probe + [CHECKER] + bench + [BINDING, LOCKSTEP]
    command += WAKE

    # Build the testbench with the checker and the copy
    gate_sim.say(TOOL, f"{name}: building the testbench")
    log_path = os.path.join(folder, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TOOL}: Verilator ran over {BUILD_TIMEOUT_S} s, see {log_path}")
    executable = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        sys.exit(f"{TOOL}: Verilator failed (exit {result.returncode}), see {log_path}")
    gate_sim.say(TOOL, f"{name}: built in {time.time() - started:.0f} s")
    return executable


def run(executable, plusargs):
    """Run one bench entry and pick out its failures and the comparison's lines."""
    folder = os.path.dirname(os.path.dirname(executable))
    log_path = os.path.join(folder, f"run.{plusargs.replace('+', '').replace(' ', '_').replace('/', '-')}.log")
    command = [executable] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    started = time.time()
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        lines = [line.rstrip() for line in read(log_path).splitlines() if line.strip()]
    except subprocess.TimeoutExpired:
        lines = [f"BENCH FAIL: ran over {RUN_TIMEOUT_S} s"]
    summary = None
    wake = None
    gates = {}
    lingering = {}
    pace = 0
    for line in lines:
        summary = LOCKSTEP_SUMMARY.match(line) or summary
        wake = WAKE_SUMMARY.match(line) or wake
        pace = int(PACE_LINE.match(line).group(1)) if PACE_LINE.match(line) else pace
        if WAKE_GATE.match(line):
            gate, bits, passed, withheld, wakes = WAKE_GATE.match(line).groups()
            gates[gate] = (int(passed), int(withheld), int(wakes))
        if WAKE_LINGERING.match(line):
            gate, bits = WAKE_LINGERING.match(line).groups()
            lingering[gate] = int(bits, 16)
    asked = re.search(r"\+pace=(\d+)", plusargs)
    return {
        "build": "probe_fault" if "+probe_fault" in plusargs else os.path.basename(folder),
        "name": plusargs,
        "seconds": time.time() - started,
        "passed": "BENCH PASS" in lines,
        "failures": [explain(line, folder) for line in lines if line.startswith("BENCH FAIL") or "%Error" in line],
        "summary": summary,
        "wake": wake,
        "gates": gates,
        "lingering": lingering,
        "pace": pace,
        "asked": int(asked.group(1)) if asked else 0,
    }


def explain(line, folder):
    """Name the register behind a bit that the wake check reports."""
    match = WITHHELD_BIT.search(line)
    if not match:
        return line
    with open(os.path.join(folder, "probe", "probe_registers.json")) as handle:
        judged = json.load(handle)
    return f"{line} ({gate_probe.register_at(judged, match.group(1), int(match.group(2)))})"


def verdict(result):
    """Judge a run: pass, stopped (paced, ended at the frame limit with clean comparisons) or FAIL."""
    clean = (result["summary"] is not None and result["summary"].group(3) == "no difference"
             and result["wake"] is not None and result["wake"].group(2) == "no difference"
             and set(result["gates"]) == set(LATE_GATES))
    if result["pace"] != result["asked"]:
        return "FAIL"
    if clean and result["passed"] and not result["failures"]:
        return "pass"
    if clean and result["pace"] and len(result["failures"]) == 1 and FRAME_LIMIT.match(result["failures"][0]):
        return "stopped"
    return "FAIL"


def describe(result):
    if result["summary"] is None:
        return "no comparison summary"
    clk_edges, ring_edges, outcome, waiting = result["summary"].groups()
    text = f"{int(clk_edges):,} clk and {int(ring_edges):,} ring_clk edges, {outcome}"
    wakes = sum(counts[2] for counts in result["gates"].values())
    text += f", {wakes:,} wake edges judged"
    if result["pace"]:
        text += f", u_cg_output closed with a pair waiting on {int(waiting):,}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gate_check"))
    args = parser.parse_args()
    started = time.time()
    design = json.loads(read(os.path.join(ROOT, "design.json")))
    entries = list(design["bench"]["plusargs"])

    # Build the block and each broken copy, one thread each
    gate_sim.say(TOOL, f"building the block and {len(SELF_TESTS)} broken copies, {JOBS} at a time")
    variants = [("block", None)] + [(test["name"], test) for test in SELF_TESTS]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {name: pool.submit(build, design, os.path.join(args.out, name), test) for name, test in variants}
        executables = {name: future.result() for name, future in futures.items()}

    # List the block's runs, paced and unpaced, and the broken copies' runs
    jobs = [(executables["block"], entry) for entry in entries]
    jobs += [(executables["block"], f"{entry} +pace={pace}") for pace in PACES for entry in entries]
    jobs += [(executables[test["name"]], entry) for test in SELF_TESTS for entry in entries]
    jobs.append((executables["block"], PROBE_FAULT))

    # Run them all and report each as it ends
    gate_sim.say(TOOL, f"running {len(jobs)} runs, {JOBS} at a time")
    results = []
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        for future in as_completed([pool.submit(run, *job) for job in jobs]):
            result = future.result()
            results.append(result)
            if result["build"] != "block":
                first = result["failures"][0] if result["failures"] else "BENCH PASS"
                gate_sim.say(TOOL, f"{result['build']} {result['name']}: {first}")
                continue
            outcome = verdict(result)
            if outcome == "stopped":
                outcome = "comparison pass only, the testbench stopped the run at its frame limit"
            gate_sim.say(TOOL, f"block {result['name']}: {outcome} ({describe(result)}, {result['seconds']:.1f} s)")
            if result["failures"]:
                gate_sim.say(TOOL, f"  {result['failures'][0]}")

    # Judge the block's runs
    failed = []
    block = [result for result in results if result["build"] == "block"]
    for result in block:
        if verdict(result) == "FAIL":
            failed.append(f"block {result['name']}")
    stopped = [result for result in block if verdict(result) == "stopped"]
    waiting = sum(int(result["summary"].group(4)) for result in block if result["pace"] and result["summary"])
    gate_sim.say(TOOL, f"block: {len(block) - len(failed) - len(stopped)} of {len(block)} runs end in BENCH PASS, "
                       f"{len(stopped)} paced runs stopped at the frame limit with a clean comparison")
    gate_sim.say(TOOL, f"block: u_cg_output closed with a pair waiting on {waiting:,} edges of the paced runs")
    if waiting == 0:
        failed.append("paced runs never left a pair waiting behind a closed u_cg_output")

    # Every late gate must have woken, and been judged, in some run
    for gate in LATE_GATES:
        passed, withheld, wakes = (sum(result["gates"].get(gate, (0, 0, 0))[index] for result in block)
                                   for index in range(3))
        gate_sim.say(TOOL, f"block: {gate} passed {passed:,} edges with a change and withheld {withheld:,}, "
                           f"{wakes:,} wake edges judged")
        if wakes == 0:
            failed.append(f"{gate} never woke from a withheld change")

    # List the registers that a gate held back for longer than its wake, which only the comparison judges
    with open(os.path.join(args.out, "block", "probe", "probe_registers.json")) as handle:
        judged = json.load(handle)
    for gate in LATE_GATES:
        bits = 0
        for result in block:
            bits |= result["lingering"].get(gate, 0)
        names = [register["name"] for register in judged[gate]["registers"]
                 if bits >> register["low"] & ((1 << (register["high"] - register["low"] + 1)) - 1)]
        if names:
            gate_sim.say(TOOL, f"block: {gate} held back a change for more than one edge in {len(names)} registers, "
                               f"left to the comparison: {', '.join(names)}")

    # Each broken copy must be caught by its own check
    for test in SELF_TESTS:
        check, marker = test["caught_by"]
        runs = [result for result in results if result["build"] == test["name"]]
        caught = [result for result in runs if result["failures"] and marker.match(result["failures"][0])]
        if caught:
            kinds = {"checker": 0, "comparison": 0, "wake check": 0}
            for result in caught:
                first = result["failures"][0]
                kinds["wake check" if "gate wake:" in first else "comparison" if "lockstep:" in first else "checker"] += 1
            split = ", ".join(f"{kind} first in {count}" for kind, count in kinds.items() if count)
            gate_sim.say(TOOL, f"self-test: {test['title']} caught by the {check} in {len(caught)} of {len(runs)} "
                               f"runs ({split}): {', '.join(result['name'] for result in caught)}")
            gate_sim.say(TOOL, f"  first: {caught[0]['failures'][0]}")
        else:
            gate_sim.say(TOOL, f"self-test: {test['title']} NOT caught by the {check}")
            failed.append(f"self-test {test['name']}")

    # The probe copy, fed other MAC words than the block, must be seen to leave it
    fault = [result for result in results if result["build"] == "probe_fault"]
    if fault and fault[0]["failures"] and PROBE_FAILURE.match(fault[0]["failures"][0]):
        gate_sim.say(TOOL, f"self-test: probe copy without MAC words caught: {fault[0]['failures'][0]}")
    else:
        gate_sim.say(TOOL, "self-test: probe copy without MAC words NOT caught by the probe comparison")
        failed.append("self-test probe_fault")

    gate_sim.say(TOOL, f"finished in {time.time() - started:.0f} s")
    if failed:
        sys.exit(f"{TOOL}: failed: {'; '.join(failed)}")
    gate_sim.say(TOOL, "gate checker, lockstep comparison, wake check and all self-tests pass")


if __name__ == "__main__":
    main()
