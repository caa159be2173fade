# ECO allowance, macros and power grid
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

import odb

ALLOWANCE_PCT = 5.0
COUNTED = ("cells_added", "cells_resized", "cells_moved")


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def counted_cells(block):
    """Standard cells and antenna diodes, without fill or macros, as the sign-off's placed_cells counts them."""
    return sum(1 for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_ANTENNACELL"))


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def grid_shapes(block):
    """Every shape and via of the supply nets' special wires, sorted, with its net's name."""
    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = f"via {via.getName()}"
                else:
                    kind = f"wire {box.getTechLayer().getName()} {box.getWireShapeType()}"
                shapes.append(f"{net.getName()} {net.getSigType()} {kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    shapes.sort()
    return shapes


def read_figures(path):
    """The frozen check's figures of one sign-off report, or None when the check did not give them."""
    with open(path) as handle:
        report = json.load(handle)
    frozen = report.get("checks", {}).get("frozen", {})
    figures = {}
    for name in COUNTED + ("cells_removed",):
        entry = frozen.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if value is None:
            value = report.get("figures", {}).get(name)
        if value is None:
            return None, frozen.get("status", "not run")
        figures[name] = int(value)
    return figures, frozen.get("status")


def check(base_path, database_paths, report_paths):
    failures = []

    def expect(condition, message):
        print(f"{'pass' if condition else 'FAIL'}: {message}")
        if not condition:
            failures.append(message)

    # Count the base's cells
    print(f"eco_allowance: base {base_path}")
    _, base = open_block(base_path)
    base_count = counted_cells(base)
    allowed = int(ALLOWANCE_PCT * base_count) // 100
    print(f"eco_allowance: {base_count} cells in the base (standard cells and antenna diodes, "
          f"without fill and macros), so {ALLOWANCE_PCT:g}% allows {allowed}")

    # Sum the rounds' frozen figures
    total = 0
    for path in report_paths:
        figures, status = read_figures(path)
        expect(figures is not None, f"{path}: the frozen check gave its figures (status {status})")
        if figures is None:
            continue
        touched = sum(figures[name] for name in COUNTED)
        total += touched
        print(f"eco_allowance: {path}: {figures['cells_added']} added, {figures['cells_resized']} resized, "
              f"{figures['cells_moved']} moved ({figures['cells_removed']} removed, not counted), frozen {status}")
    expect(bool(report_paths), f"{len(report_paths)} round reports read")
    share = 100.0 * total / base_count if base_count else float("inf")
    expect(total <= allowed, f"{total} cells added, resized or moved over all rounds, {share:.3f}% of {base_count} "
                             f"(at most {allowed})")

    # Compare macros and grid with each round's database
    base_macros = macros(base)
    base_shapes = grid_shapes(base)
    base_hash = hashlib.sha256("\n".join(base_shapes).encode()).hexdigest()
    print(f"eco_allowance: base has {len(base_macros)} macros and {len(base_shapes)} grid shapes, hash {base_hash[:16]}")
    for path in database_paths:
        _, block = open_block(path)
        found = macros(block)
        changed = sorted(name for name in set(base_macros) | set(found) if base_macros.get(name) != found.get(name))
        expect(not changed, f"{path}: macros keep name, master, location and orientation {changed[:4]}")
        shapes = grid_shapes(block)
        shape_hash = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
        expect(shape_hash == base_hash, f"{path}: power grid unchanged, {len(shapes)} shapes, hash {shape_hash[:16]}")
    expect(bool(database_paths), f"{len(database_paths)} round databases compared")

    print(f"eco_allowance: {len(failures)} failures")
    return not failures


def write_report(path, figures):
    report = {"checks": {"frozen": {"status": "pass", "figures": {
        name: {"value": value, "recorded": False, "scale": None} for name, value in figures.items()}}}}
    with open(path, "w") as handle:
        json.dump(report, handle)


def self_test(base_path):
    """Feed the check a round over the allowance, a report without figures, a moved macro and a cut strap."""
    folder = tempfile.mkdtemp(prefix="eco_allowance_")
    script = os.path.abspath(__file__)
    _, base = open_block(base_path)
    over = int(ALLOWANCE_PCT * counted_cells(base)) // 100 + 1
    cases = []

    # Two rounds that together pass the allowance by one cell
    first = os.path.join(folder, "round1.json")
    second = os.path.join(folder, "round2.json")
    write_report(first, {"cells_added": over // 2, "cells_resized": 0, "cells_moved": 0, "cells_removed": 0})
    write_report(second, {"cells_added": 0, "cells_resized": over - over // 2, "cells_moved": 0, "cells_removed": 0})
    cases.append(("two rounds one cell over", [base_path, first, second, "--database", base_path], "over all rounds"))

    # A report whose frozen check did not run
    empty = os.path.join(folder, "not_run.json")
    with open(empty, "w") as handle:
        json.dump({"checks": {"frozen": {"status": "n/a", "figures": {}}}, "figures": {}}, handle)
    cases.append(("no frozen figures", [base_path, empty, "--database", base_path], "gave its figures"))

    # A macro moved by one placement site
    zero = os.path.join(folder, "zero.json")
    write_report(zero, {"cells_added": 0, "cells_resized": 0, "cells_moved": 0, "cells_removed": 0})
    db, block = open_block(base_path)
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    status = macro.getPlacementStatus()
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + 480, y)
    macro.setPlacementStatus(status)
    moved = os.path.join(folder, "moved_macro.odb")
    odb.write_db(db, moved)
    cases.append((f"{macro.getName()} moved 0.48 um", [base_path, zero, "--database", moved], "macros keep"))

    # One strap of the grid shortened
    db, block = open_block(base_path)
    net = next(net for net in block.getNets() if net.isSpecial() and net.getSigType() == "POWER")
    swire = next(iter(net.getSWires()))
    strap = next(box for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "TopMetal1")
    layer, shape = strap.getTechLayer(), strap.getWireShapeType()
    box = (strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax() - 1000)
    odb.dbSBox_destroy(strap)
    odb.dbSBox_create(swire, layer, *box, shape)
    cut = os.path.join(folder, "cut_strap.odb")
    odb.write_db(db, cut)
    cases.append((f"a TopMetal1 strap of {net.getName()} 1 um shorter", [base_path, zero, "--database", cut],
                  "power grid unchanged"))

    caught = 0
    for label, arguments, symptom in cases:
        print(f"self-test: {label}")
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script] + arguments,
                                capture_output=True, text=True)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and symptom in line]
        if result.returncode != 0 and failed:
            print(f"self-test: caught, {failed[0]}")
            caught += 1
        else:
            print(f"self-test: NOT caught (exit {result.returncode})")
    shutil.rmtree(folder)
    print(f"self-test: {caught} of {len(cases)} broken inputs caught")
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's final database")
    parser.add_argument("reports", nargs="*", help="report.json of each round's sign-off, against the round before")
    parser.add_argument("--database", action="append", default=[], help="a round's routed database")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.self_test:
        return 0 if self_test(arguments.base) else 1
    return 0 if check(arguments.base, arguments.database, arguments.reports) else 1


if __name__ == "__main__":
    sys.exit(main())
