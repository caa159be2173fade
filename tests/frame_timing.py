#!/usr/bin/env python3
# Build and strobe cycles of the short-period bench runs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import workload_sim  # noqa: E402

TOOL = "frame-timing"
PROBE = os.path.join(ROOT, "tests", "frame_timing_probe.sv")
RUNS = ("narrow", "tti")
PERIOD_NS = 8.695
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600

BUILD_LINE = re.compile(r"^\[frame timing\] build cfn (\d+): parameters (\d+) cycles, build_done (\d+) cycles after "
                        r"build_start$")
CODED_LINE = re.compile(r"^\[frame timing\] build cfn (\d+): build_start (\d+) cycles after the last coded word$")
PAIR_LINE = re.compile(r"^\[frame timing\] build cfn (\d+): first word pair read (\d+) cycles after build_done$")
STROBE_LINE = re.compile(r"^\[frame timing\] strobe cfn (\d+): (\d+) cycles after its build_done$")
MISSED_LINE = re.compile(r"^\[frame timing\] strobe cfn (\d+): no build done$")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def build(folder):
    """Build the sign-off bench with the probe bound into the block."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    models = os.path.join(folder, "models.v")
    with open(models, "w") as handle:
        handle.write(workload_sim.CLOCK_GATE)
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-j", "1", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               f"-I{os.path.join(ROOT, 'rtl')}"]
    command += [models] + workload_sim.sram_models() + rtl + bench + [PROBE]
    say("building the bench with the probe")
    started = time.time()
    log_path = os.path.join(folder, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TOOL}: Verilator ran over {BUILD_TIMEOUT_S} s, see {log_path}")
    executable = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        sys.exit(f"{TOOL}: Verilator failed (exit {result.returncode}), see {log_path}")
    say(f"built in {time.time() - started:.0f} s")
    return executable


def run(executable, name, folder):
    """Run one bench entry and collect the probe's lines."""
    log_path = os.path.join(folder, f"run.{name}.log")
    command = [executable, f"+test={name}", f"+period_ns={PERIOD_NS}"]
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return {"name": name, "problems": [f"ran over {RUN_TIMEOUT_S} s"], "builds": [], "margins": [],
                "coded": [], "pairs": []}
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    record = {"name": name, "problems": [], "builds": [], "margins": [], "coded": [], "pairs": []}
    for line in lines:
        if BUILD_LINE.match(line):
            cfn, ready, done = map(int, BUILD_LINE.match(line).groups())
            record["builds"].append((cfn, ready, done))
        elif CODED_LINE.match(line):
            record["coded"].append(int(CODED_LINE.match(line).group(2)))
        elif PAIR_LINE.match(line):
            record["pairs"].append(int(PAIR_LINE.match(line).group(2)))
        elif STROBE_LINE.match(line):
            record["margins"].append(int(STROBE_LINE.match(line).group(2)))
        elif MISSED_LINE.match(line):
            record["problems"].append(line)
        elif line.startswith("BENCH FAIL") or "%Error" in line:
            record["problems"].append(line)
    if "BENCH PASS" not in lines:
        record["problems"].append(f"no BENCH PASS line, see {log_path}")
    if not all(record[key] for key in ("builds", "margins", "coded", "pairs")):
        record["problems"].append(f"no probe lines, see {log_path}")
    return record


def main():
    parser = argparse.ArgumentParser(description="Print the build and strobe cycles of the short-period runs.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "frame_timing"))
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        say("FAIL: verilator is not on PATH")
        return 1
    executable = build(args.work)
    records = [run(executable, name, args.work) for name in RUNS]

    # Cycle ranges of each run
    header = ("Run", "Builds", "Last coded word to build_start", "Parameters", "Build_start to build_done",
              "Build_done to first pair", "Build_done to strobe")
    rows = [header]
    for record in records:
        if all(record[key] for key in ("builds", "margins", "coded", "pairs")):
            spans = (record["coded"], [b[1] for b in record["builds"]], [b[2] for b in record["builds"]],
                     record["pairs"], record["margins"])
            rows.append((record["name"], str(len(record["builds"])))
                        + tuple(f"{min(values)} to {max(values)}" for values in spans))
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    print()
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print()

    failed = [record for record in records if record["problems"]]
    for record in failed:
        for problem in record["problems"][:5]:
            say(f"{record['name']}: {problem}")
    if failed:
        say(f"FAIL: {len(failed)} of {len(records)} runs without figures")
        return 1
    say(f"PASS: {len(records)} runs measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
