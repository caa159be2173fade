#!/usr/bin/env python3
# Rate-matching core unit regression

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
sys.path.insert(0, os.path.join(ROOT, "tests"))

import rm_core_cases  # noqa: E402

TOOL = "unit-test"
BENCH = os.path.join(ROOT, "tests", "rm_core_tb.sv")
BENCH_TOP = "tcmux_rm_core_tb"
# Take the sources from the design file, so that a module added to or dropped from the core needs no edit here
with open(os.path.join(ROOT, "design.json")) as design_file:
    RTL = [os.path.basename(path) for path in json.load(design_file)["files"]]
ENGINES = (1, 2, 3, 4)
BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 120
WORST_BITS = 19200

FRAME_LINE = re.compile(r"^FRAME (.*)$")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


# Case files

def check_case_files(folder):
    """Return the problems with the committed case files: missing, or stale against the model."""
    problems = []
    for name in rm_core_cases.CASES:
        path = os.path.join(folder, os.path.basename(rm_core_cases.path_of(name)))
        if not os.path.isfile(path):
            problems.append(f"{os.path.relpath(path, ROOT)} is missing")
            continue
        text, _ = rm_core_cases.render(name)
        with open(path) as handle:
            if handle.read() != text:
                problems.append(f"{os.path.relpath(path, ROOT)} differs from a fresh generation "
                                f"(run python3 tests/rm_core_cases.py)")
    return problems


# Build and run

def build(engines, folder, rtl_dir, replace=None):
    """Build the testbench at one engine count with Verilator and return the executable."""
    started = time.time()
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = [os.path.join(rtl_dir, name) for name in RTL]
    for name, path in (replace or {}).items():
        sources[RTL.index(name)] = path
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", f"-GNUM_ENGINES={engines}", "--top-module", BENCH_TOP,
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench", "-j", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command += sources + [BENCH]
    log_path = os.path.join(folder, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"Verilator ran over {BUILD_TIMEOUT_S} s, see {log_path}"
    except OSError as error:
        return None, f"Verilator did not start: {error}"
    executable = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        return None, f"Verilator failed (exit {result.returncode}), see {log_path}"
    say(f"built NUM_ENGINES={engines} in {time.time() - started:.0f} s ({os.path.relpath(folder, ROOT)})")
    return executable, None


def run(executable, engines, case_path, timeout=RUN_TIMEOUT_S):
    """Run one case file and return its verdict, failure lines and frame records."""
    name = os.path.splitext(os.path.basename(case_path))[0].removeprefix(rm_core_cases.PREFIX)
    log_path = os.path.join(os.path.dirname(os.path.dirname(executable)), f"{name}.log")
    started = time.time()
    record = {"engines": engines, "case": name, "log": log_path, "frames": [], "failures": []}
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([executable, f"+case={case_path}"], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        lines = [line.rstrip() for line in open(log_path)]
        code = result.returncode
    except subprocess.TimeoutExpired:
        lines = []
        code = None
        record["failures"].append(f"ran over {timeout} s")
    record["seconds"] = time.time() - started
    for line in lines:
        if line.startswith("UNIT FAIL") or line.startswith("%Error") or "Assertion failed" in line:
            record["failures"].append(line)
        match = FRAME_LINE.match(line)
        if match:
            record["frames"].append({key: (value if key == "case" else int(value))
                                     for key, value in (item.split("=") for item in match.group(1).split())})
    if code is not None and code != 0:
        record["failures"].append(f"exit code {code}")
    if code is not None and "UNIT PASS" not in lines:
        record["failures"].append("no UNIT PASS line")
    record["passed"] = not record["failures"]
    return record


def build_all(work, engine_counts, jobs, rtl_dir, replace=None):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {n: pool.submit(build, n, os.path.join(work, f"engines_{n}"), rtl_dir, replace)
                   for n in engine_counts}
        return {n: future.result() for n, future in futures.items()}


def run_all(executables, case_paths, jobs):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, executable, n, path)
                   for n, executable in executables.items() for path in case_paths]
        records = []
        for future in futures:
            record = future.result()
            verdict = "passed" if record["passed"] else "FAILED"
            say(f"NUM_ENGINES={record['engines']} {record['case']}: {verdict}, {len(record['frames'])} builds "
                f"complete, {record['seconds']:.1f} s")
            for line in record["failures"][:5]:
                say(f"    {line}")
            records.append(record)
        return records


# Figures

def summarize(records, engine_counts):
    """Tabulate the longest build and the drains of the 19,200-bit frames at each engine count."""
    header = ("Engines", "Builds", "Longest build", "Case/build", "Worst-case drain", "To build_done",
              "Punctured drain", "To build_done")
    rows = [header]
    for n in engine_counts:
        frames = [f for r in records if r["engines"] == n for f in r["frames"]]
        if not frames:
            rows.append((str(n), "0") + ("-",) * 6)
            continue
        longest = max(frames, key=lambda f: f["build_cycles"])
        row = [str(n), str(len(frames)), str(longest["build_cycles"]), f"{longest['case']}/{longest['build']}"]

        # Repeated and punctured frames of 19,200 bits on two DPDCHs
        for punctured in (False, True):
            chosen = [f for f in frames if f["rows"] == 320 and f["dual"] and (f["input"] > WORST_BITS) == punctured]
            worst = max(chosen, key=lambda f: f["drain_cycles"]) if chosen else None
            row += [str(worst["drain_cycles"]), str(worst["drain"])] if worst else ["-", "-"]
        rows.append(tuple(row))
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows)


def regression(args):
    started = time.time()
    case_dir = rm_core_cases.CASE_DIR
    problems = check_case_files(case_dir)
    for problem in problems:
        say(f"FAIL: {problem}")
    case_paths = [rm_core_cases.path_of(name) for name in rm_core_cases.CASES
                  if os.path.isfile(rm_core_cases.path_of(name))]
    say(f"{len(case_paths)} case files, NUM_ENGINES {' '.join(map(str, args.engines))}, {args.jobs} jobs")

    builds = build_all(args.work, args.engines, args.jobs, os.path.join(ROOT, "rtl"))
    executables = {}
    for n, (executable, error) in builds.items():
        if error:
            problems.append(f"NUM_ENGINES={n}: {error}")
            say(f"FAIL: NUM_ENGINES={n}: {error}")
        else:
            executables[n] = executable

    records = run_all(executables, case_paths, args.jobs)
    failed = [r for r in records if not r["passed"]]
    text = summarize(records, args.engines)
    print()
    print(text)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(text + "\n")

    print()
    if problems or failed:
        say(f"FAIL: {len(failed)} of {len(records)} runs failed, {len(problems)} other problems "
            f"({time.time() - started:.0f} s)")
        return 1
    say(f"PASS: {len(records)} runs at NUM_ENGINES {' '.join(map(str, args.engines))} "
        f"({time.time() - started:.0f} s)")
    return 0


# Self-test

# A copy of the parameter unit under another name, behind a wrapper with the same ports that changes one
# output. The wrapper uses nothing of the unit but its port list.
WRAPPER = """
module tcmux_param_unit #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           build_start,
  input  logic [7:0]                     build_cfn,
  input  logic                           build_buffer,
  input  logic                           build_abort,
  input  logic                           build_done,
  output logic                           busy,
  input  logic [2:0]                     cfg_channels,
  input  logic [2:0]                     cfg_min_sf,
  input  logic                           cfg_dual,
  input  logic [7:0]                     cfg_pl,
  input  logic [3:0][1:0]                cfg_tti,
  input  logic [3:0][1:0]                cfg_coding,
  input  logic [3:0][8:0]                cfg_rm,
  input  logic [3:0][9:0]                cfg_base,
  input  logic [3:0][1:0][15:0]          tf_frame_bits,
  output logic                           params_ready,
  output logic [2:0]                     frame_sf,
  output logic                           frame_dual,
  output logic [8:0]                     frame_rows,
  output logic                           frame_buffer,
  output logic                           frame_empty,
  output logic [3:0]                     ch_puncture,
  output logic [3:0]                     ch_turbo,
  output logic [3:0][15:0]               ch_positions,
  output logic [3:0][15:0]               ch_input_bits,
  output logic [3:0][9:0]                ch_last_word,
  output logic [3:0][2:0]                ch_column,
  output logic [3:0]                     ch_bank,
  output logic [3:0][1:0]                ch_phase,
  output logic [3:0][15:0]               ch_triplets,
  output logic [3:0][13:0][16:0]         ch_threshold,
  output logic [3:0][3:0][16:0]          ch_entry_state,
  output logic [3:0][2:0][1:0]           ch_entry_stream,
  output logic [3:0][2:0]                ch_entry_events,
  output logic [NUM_ENGINES:0][1:0]      seg_channel,
  output logic [NUM_ENGINES:0][15:0]     seg_position,
  output logic [NUM_ENGINES:0][15:0]     seg_input,
  output logic [NUM_ENGINES-1:0]         seg_prime,
  output logic [NUM_ENGINES-1:0][9:0]    seg_start_word,
  output logic [NUM_ENGINES-1:0][4:0]    seg_start_offset,
  output logic [NUM_ENGINES-1:0][9:0]    seg_end_word,
  output logic [NUM_ENGINES-1:0][16:0]   seg_state_a,
  output logic [NUM_ENGINES-1:0][16:0]   seg_state_b,
  output logic [NUM_ENGINES-1:0][1:0]    seg_phase,
  output logic [NUM_ENGINES-1:0]         seg_dpdch,
  output logic [NUM_ENGINES-1:0][8:0]    seg_row,
  output logic [NUM_ENGINES-1:0][4:0]    seg_column
);

  logic [3:0][13:0][16:0] threshold;
  logic [3:0][3:0][16:0]  entry_state;

  tcmux_param_unit_unchanged #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_unit (
    .ch_threshold   (threshold),
    .ch_entry_state (entry_state),
    .*
  );

  always_comb begin
    ch_threshold   = threshold;
    ch_entry_state = entry_state;
    CHANGE
  end

endmodule
"""

MUTANTS = (
    ("threshold_t10", "threshold T[1][0] of channel 1 one higher",
     "ch_threshold[1][0] = threshold[1][0] + 17'd1;"),
    ("threshold_t21", "threshold T[2][1] of channel 0 one lower",
     "ch_threshold[0][3] = threshold[0][3] - 17'd1;"),
    ("entry_state_1", "entry state 1 of channel 2 one lower",
     "ch_entry_state[2][1] = entry_state[2][1] - 17'd1;"),
)
SELF_TEST_ENGINES = 2


def perturbed_copy(folder, change):
    """Write the parameter unit under another name with the wrapper that applies one change."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "tcmux_param_unit.sv")) as handle:
        text = handle.read()
    text, count = re.subn(r"^module\s+tcmux_param_unit\b", "module tcmux_param_unit_unchanged", text, flags=re.M)
    if count != 1:
        sys.exit(f"{TOOL}: found {count} declarations of tcmux_param_unit, expected one")
    path = os.path.join(folder, "tcmux_param_unit.sv")
    with open(path, "w") as handle:
        handle.write(text + WRAPPER.replace("CHANGE", change))
    return path


def self_test(args):
    started = time.time()
    work = os.path.join(args.work, "self_test")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    case_paths = [rm_core_cases.path_of(name) for name in rm_core_cases.CASES]
    results = []

    # A case folder with one file missing
    folder = os.path.join(work, "missing_file")
    shutil.copytree(rm_core_cases.CASE_DIR, folder)
    os.remove(os.path.join(folder, os.path.basename(case_paths[0])))
    problems = check_case_files(folder)
    results.append(("missing expected file", bool(problems), problems[0] if problems else "nothing reported"))

    # A stale expected file
    folder = os.path.join(work, "stale_file")
    shutil.copytree(rm_core_cases.CASE_DIR, folder)
    stale = os.path.join(folder, os.path.basename(rm_core_cases.path_of("short")))
    with open(stale, "a") as handle:
        handle.write("// appended\n")
    problems = check_case_files(folder)
    results.append(("stale expected file", bool(problems), problems[0] if problems else "nothing reported"))

    # Build the unchanged core and each perturbed one side by side
    unchanged = os.path.join(ROOT, "rtl")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {"unchanged": pool.submit(build, SELF_TEST_ENGINES, os.path.join(work, "unchanged"), unchanged)}
        for name, _, change in MUTANTS:
            copy = perturbed_copy(os.path.join(work, name, "rtl"), change)
            futures[name] = pool.submit(build, SELF_TEST_ENGINES, os.path.join(work, name, "bench"), unchanged,
                                        {"tcmux_param_unit.sv": copy})
        built = {name: future.result() for name, future in futures.items()}

    # The unchanged core against a corrupted row, a truncated file and a time-out
    executable, error = built["unchanged"]
    if error:
        say(f"FAIL: self-test build: {error}")
        return 1
    source = rm_core_cases.path_of("four_tti")
    with open(source) as handle:
        lines = handle.read().splitlines()
    row = next(k for k, line in enumerate(lines) if line.startswith("row 17 "))
    index, value = lines[row].split()[1:]
    lines[row] = f"row {index} {int(value, 16) ^ (1 << 12):015x}"
    corrupted = os.path.join(work, "rm_core_corrupted_row.txt")
    with open(corrupted, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    truncated = os.path.join(work, "rm_core_truncated.txt")
    with open(truncated, "w") as handle:
        handle.write("\n".join(lines[:row]) + "\n")
    for title, path, timeout in (("expected row 17 with bit 12 flipped", corrupted, RUN_TIMEOUT_S),
                                 ("case file cut short", truncated, RUN_TIMEOUT_S),
                                 ("run time-out of 0.01 s", rm_core_cases.path_of("worst"), 0.01)):
        record = run(executable, SELF_TEST_ENGINES, path, timeout)
        results.append((title, not record["passed"], (record["failures"] or ["passed"])[0]))

    # Perturbed parameter units, each against every case
    for name, title, _ in MUTANTS:
        executable, error = built[name]
        if error:
            results.append((title, False, f"build failed: {error}"))
            continue
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            records = list(pool.map(lambda path: run(executable, SELF_TEST_ENGINES, path), case_paths))
        caught = [r for r in records if not r["passed"]]
        detail = (f"{len(caught)} of {len(records)} cases fail, first: {caught[0]['failures'][0]}"
                  if caught else "every case passes")
        results.append((title, bool(caught), detail))

    print()
    for title, caught, detail in results:
        say(f"self-test {'caught' if caught else 'MISSED'}: {title}: {detail}")
    missed = [r for r in results if not r[1]]
    print()
    if missed:
        say(f"FAIL: self-test missed {len(missed)} of {len(results)} bad inputs ({time.time() - started:.0f} s)")
        return 1
    say(f"PASS: self-test caught {len(results)} of {len(results)} bad inputs ({time.time() - started:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the rate-matching core's unit regression.")
    parser.add_argument("--engines", type=int, nargs="+", default=list(ENGINES), choices=ENGINES)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit"))
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs fail the check")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if shutil.which("verilator") is None:
        say("FAIL: verilator is not on PATH")
        return 1
    return self_test(args) if args.self_test else regression(args)


if __name__ == "__main__":
    sys.exit(main())
