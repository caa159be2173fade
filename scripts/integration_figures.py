#!/usr/bin/env python3
"""Print the figures that the integration notes quote, from one build folder.

Reads, for one revision of one run:
  - the hand-off SDC of the functional mode (mean clock arrivals in its first lines),
  - the three Liberty views (the clock ports' shortest and longest clock tree path, and the span of the
    rising-edge output arcs),
  - the own clock report of the same database (port registers and SRAM leads),
  - the sign-off's report.json of the same database (port register skew, IR drop, power, verdict),
  - the flow's scan chain report.

Every figure must be found: a missing file, section or line stops the script with exit 1, so that a
figure is never printed as zero or left out without saying so.

    python3 scripts/integration_figures.py --views build/flow/views --clock-report build/checks/clock_report.txt \
        --report build/signoff/full/report.json --chains build/flow/reports/scan_chains.txt
"""
import argparse
import json
import re
import sys

TOP = "roller_tcmux"
CORNERS = ("slow", "typ", "fast")


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def sdc_arrivals(path):
    text = read(path)
    found = {}
    for clock, slow, fast in re.findall(
            r"^# Mean clock arrival at the registers of (\S+), nominal extraction: slow ([\d.]+) ns, fast ([\d.]+) ns$",
            text, re.M):
        found[clock] = (float(slow), float(fast))
    for clock in ("clk", "ring_clk"):
        if clock not in found:
            raise Missing(f"{path}: no mean arrival line for {clock}")
    return found


def lib_groups(text, keyword):
    """Yield (start, body) of every 'keyword(...) {' group, matched by braces."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise Missing(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def table_values(body, table):
    values = []
    for _, group in lib_groups(body, table):
        match = re.search(r'values\s*\(([^;]*)\)\s*;', group, re.S)
        if not match:
            raise Missing(f"{table} without values")
        values += [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1))]
    return values


def lib_figures(path):
    text = read(path)
    clocks, outputs = {}, []
    for name, body in lib_groups(text, "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if direction is None:
            continue
        for _, timing in lib_groups(body, "timing"):
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            if kind is None:
                continue
            kind = kind.group(1)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = table_values(timing, "cell_rise")
                if len(rise) != 1:
                    raise Missing(f"{path}: {name} {kind} has {len(rise)} cell_rise values")
                clocks.setdefault(name, {})[kind] = rise[0]
            elif kind == "rising_edge" and direction.group(1) == "output":
                outputs += table_values(timing, "cell_rise") + table_values(timing, "cell_fall")
    for clock in ("clk", "ring_clk"):
        if set(clocks.get(clock, {})) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise Missing(f"{path}: {clock} lacks a min or max clock tree path")
    if not outputs:
        raise Missing(f"{path}: no rising-edge output arc")
    return clocks, (min(outputs), max(outputs))


def clock_report(path):
    text = read(path)
    ports = {}
    for clock, count, low, mean, high, spread in re.findall(
            r"^(clk|ring_clk)[ \t]+(\d+)[ \t]+([\d.]+)[ \t]+([\d.]+)[ \t]+([\d.]+)[ \t]+([\d.]+)[ \t]", text, re.M):
        ports[clock] = (int(count), float(low), float(mean), float(high), float(spread))
    if "clk" not in ports:
        raise Missing(f"{path}: no port register line for clk")
    section = text.split("SRAM clock lead against the register leaves of the macro's own gate", 1)
    if len(section) != 2:
        raise Missing(f"{path}: no SRAM lead section")
    leads = []
    for line in section[1].splitlines()[2:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 8:
            raise Missing(f"{path}: unparsed lead line: {line}")
        leads.append(line)
    verdict = re.search(r"^(\d+) of (\d+) SRAM clock leads are within their windows\.$", text, re.M)
    if verdict is None or len(leads) != int(verdict.group(2)):
        raise Missing(f"{path}: no lead verdict, or its count differs from the lead lines")
    return ports, leads, verdict.group(0)


SIGNOFF_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def report_figures(path):
    """The verdict, mean arrivals, port register skew, clock slew, IR drop and power of one report.json."""
    data = json.loads(read(path))
    figures, checks = data.get("figures", {}), data.get("checks", {})
    lines = [f"verdict {data.get('verdict')}"]
    if data.get("verdict") is None:
        raise Missing(f"{path}: no verdict")
    for clock in ("clk", "ring_clk"):
        values = []
        for corner in SIGNOFF_CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise Missing(f"{path}: no figure {key}")
            values.append(f"{corner.split('_')[0]} {figures[key]:.3f} ns")
        lines.append(f"mean arrival at the port registers, {clock}: " + ", ".join(values))
    wanted = [f"port_skew/func/{corner}/{clock}" for clock in ("clk", "ring_clk") for corner in SIGNOFF_CORNERS]
    wanted += ["slew/func/typ_1p20V_25C"]
    items = {item["name"]: item for item in checks.get("clocks", {}).get("items", [])}
    for name in wanted:
        if name not in items:
            raise Missing(f"{path}: no clocks item {name}")
        lines.append(f"{name}: {items[name]['status']}, {items[name]['text']}")
    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    for name in ("drop/VSS", "drop/VDD"):
        if name not in items:
            raise Missing(f"{path}: no ir item {name}")
        lines.append(f"{name}: {items[name]['status']}, {items[name]['text']}")
    if "power_mw" not in figures:
        raise Missing(f"{path}: no figure power_mw")
    lines.append(f"power on the workload {figures['power_mw']:.2f} mW")
    return lines


def chains(path):
    rows = re.findall(r"^\s*(\d+)\s+(clk|ring_clk)\s+(\d+)\s", read(path), re.M)
    if not rows:
        raise Missing(f"{path}: no chain lines")
    return [(int(a), b, int(c)) for a, b, c in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the revision's views")
    parser.add_argument("--clock-report", required=True, help="make clock-report's report of the same database")
    parser.add_argument("--report", required=True, help="the sign-off's report.json of the same database")
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    args = parser.parse_args()
    try:
        arrivals = sdc_arrivals(f"{args.views}/{TOP}_func.sdc")
        print("hand-off SDC, mean clock arrival at the registers (nominal extraction):")
        for clock, (slow, fast) in arrivals.items():
            print(f"  {clock:9s} slow {slow:.3f} ns, fast {fast:.3f} ns")
        print("Liberty views, clock tree path (cell_rise) and rising-edge output arcs:")
        for corner in CORNERS:
            clocks, (low, high) = lib_figures(f"{args.views}/{TOP}_{corner}.lib")
            for clock in ("clk", "ring_clk"):
                c = clocks[clock]
                print(f"  {corner:4s} {clock:9s} {c['min_clock_tree_path']:.3f} to {c['max_clock_tree_path']:.3f} ns")
            print(f"  {corner:4s} outputs   {low:.2f} to {high:.2f} ns")
        ports, leads, verdict = clock_report(args.clock_report)
        print("own clock report, port registers (count, min, mean, max, spread in ns):")
        for clock, figures in ports.items():
            print(f"  {clock:9s} {figures[0]} {figures[1]:.3f} {figures[2]:.3f} {figures[3]:.3f} {figures[4]:.3f}")
        print("own clock report, SRAM leads:")
        for line in leads:
            print("  " + line)
        print("  " + verdict)
        rows = chains(args.chains)
        print(f"scan chains: {len(rows)}, " + ", ".join(f"{n}:{c}:{f}" for n, c, f in rows)
              + f", {sum(f for _, _, f in rows)} flops")
        print("sign-off report:")
        for line in report_figures(args.report):
            print("  " + line)
    except Missing as error:
        print(f"integration_figures: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
