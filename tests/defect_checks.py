#!/usr/bin/env python3
# Checks of the deferred disable, TFC reset cone, idle strobe, cut frames, reset in BIST and synchronizer wrappers

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import workload_sim  # noqa: E402

TOOL = "check-defects"
BENCH = os.path.join(ROOT, "tests", "defect_tb.sv")
BENCH_TOP = "tcmux_defect_tb"
AGENTS = ("tb/tcmux_tb_pkg.sv", "tb/tcmux_tb_ring.sv", "tb/tcmux_tb_encoder.sv")
CONE = os.path.join(ROOT, "tests", "tfc_reset_cone.py")
WRAPPERS = os.path.join(ROOT, "tests", "sync_wrappers.py")
PERIOD_NS = 8.695
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 300
CONE_TIMEOUT_S = 900

# Bench runs of each item
ITEMS = {
    1: ("clearing CTRL write meets a header", "disable_header"),
    2: ("core reset and the TFC macro inputs", None),
    3: ("strobe while ENABLE is low", "strobe_disabled"),
    4: ("last pair taken after a cutting strobe", "cut_last"),
    5: ("last pair taken after BIST entry", "cut_bist"),
    6: ("core reset released while bist_en is high", "reset_bist"),
    7: ("crossing registers inside synchronizer wrappers", None),
}
# Structural items: the script and its work folder's name
STRUCTURAL = {2: (CONE, "tfc_cone"), 7: (WRAPPERS, "sync_wrappers")}

CHECK_LINE = re.compile(r"^CHECK (.+?): (PASS|FAIL)(.*)$")
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def build(root, engines, folder):
    """Build the bench on one tree's RTL at one engine count and return the executable or an error."""
    started = time.time()
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(root, "design.json")) as handle:
        rtl = [os.path.join(root, path) for path in json.load(handle)["files"]]
    models = os.path.join(folder, "models.v")
    with open(models, "w") as handle:
        handle.write(workload_sim.CLOCK_GATE)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               f"-GNUM_ENGINES={engines}", "--top-module", BENCH_TOP, "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench", "-j", "2", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command += [models] + workload_sim.sram_models() + rtl + [os.path.join(ROOT, path) for path in AGENTS]
    command.append(BENCH)
    log_path = os.path.join(folder, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"Verilator ran over {BUILD_TIMEOUT_S} s, see {log_path}"
    except OSError as error:
        return None, f"Verilator did not start: {error}"
    executable = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        return None, f"Verilator failed (exit {result.returncode}), see {log_path}"
    say(f"built NUM_ENGINES={engines} in {time.time() - started:.0f} s ({folder})")
    return executable, None


def run_bench(executable, run, folder):
    """Run one bench entry and return its verdict, check lines and problems."""
    log_path = os.path.join(folder, f"{run}.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            subprocess.run([executable, f"+test={run}", f"+period_ns={PERIOD_NS}"], cwd=ROOT, stdout=log,
                           stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, [], [f"ran over {RUN_TIMEOUT_S} s, see {log_path}"], time.time() - started
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    checks = [CHECK_LINE.match(line) for line in lines]
    checks = [match for match in checks if match]
    verdicts = [BENCH_LINE.match(line).group(1) for line in lines if BENCH_LINE.match(line)]
    problems = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if not checks:
        problems.append(f"no check lines, see {log_path}")
    if verdicts != ["PASS"]:
        problems.append(f"bench verdict {verdicts or 'missing'}, see {log_path}")
    failed = [match for match in checks if match.group(2) == "FAIL"]
    passed = not problems and not failed
    return passed, checks, problems, time.time() - started


def run_cone(root, folder, script, name):
    """Run one structural check and return its verdict and lines."""
    log_path = os.path.join(folder, f"{name}.log")
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([sys.executable, script, "--root", root, "--work", os.path.join(folder, name)],
                                    cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=CONE_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, [f"ran over {CONE_TIMEOUT_S} s, see {log_path}"], time.time() - started
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    verdict = [line for line in lines if re.search(r": (PASS|FAIL)\b", line)]
    passed = result.returncode == 0 and bool(verdict) and ": PASS" in verdict[-1]
    return passed, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Run the defect checks and print a verdict for each.")
    parser.add_argument("--root", default=ROOT, help="folder holding the design.json and RTL to test")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "deftests"))
    parser.add_argument("--engines", type=int, nargs="+", default=[2, 4])
    parser.add_argument("--items", type=int, nargs="+", default=sorted(ITEMS))
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} is not on PATH")
            return 1
    say(f"RTL from {root}, NUM_ENGINES {' '.join(map(str, args.engines))}, items {' '.join(map(str, args.items))}")
    started = time.time()
    verdicts = {item: True for item in args.items}
    notes = {item: [] for item in args.items}

    # Run the structural checks beside the builds
    with ThreadPoolExecutor(max_workers=3) as pool:
        structural = {item: pool.submit(run_cone, root, work, *STRUCTURAL[item])
                      for item in args.items if item in STRUCTURAL}
        runs = [ITEMS[item][1] for item in args.items if ITEMS[item][1]]
        executables = {}
        if runs:
            for engines in args.engines:
                executable, error = build(root, engines, os.path.join(work, f"engines{engines}"))
                executables[engines] = (executable, error)
        for item, future in sorted(structural.items()):
            passed, lines, seconds = future.result()
            say(f"item {item}: structural check took {seconds:.0f} s")
            for line in lines:
                if ("core reset clears" in line or " loads from " in line or ": PASS" in line or ": FAIL" in line
                        or "register cells" in line):
                    print(f"    {line}")
            verdicts[item] = passed

    # Run the bench once for each item and engine count
    for item in args.items:
        run = ITEMS[item][1]
        if not run:
            continue
        for engines in args.engines:
            executable, error = executables[engines]
            if error:
                verdicts[item] = False
                notes[item].append(f"NUM_ENGINES={engines}: {error}")
                say(f"item {item}: NUM_ENGINES={engines}: {error}")
                continue
            passed, checks, problems, seconds = run_bench(executable, run, os.path.join(work, f"engines{engines}"))
            say(f"item {item}: NUM_ENGINES={engines} run {run}: {'PASS' if passed else 'FAIL'} "
                f"({len(checks)} checks, {seconds:.1f} s)")
            for match in checks:
                print(f"    {match.group(1)}: {match.group(2)}{match.group(3)}")
            for problem in problems[:5]:
                print(f"    {problem}")
            verdicts[item] = verdicts[item] and passed

    # Print the verdict of each item
    print()
    for item in args.items:
        print(f"item {item} ({ITEMS[item][0]}): {'PASS' if verdicts[item] else 'FAIL'}")
    failed = [item for item in args.items if not verdicts[item]]
    say(f"{'FAIL' if failed else 'PASS'}: {len(args.items) - len(failed)} of {len(args.items)} items pass "
        f"in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
