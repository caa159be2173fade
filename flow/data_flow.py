# Data flow of the placed block
import collections
import re
import sys

import odb

MACROS = [("RM_IHPSG13_1P_512x32_c2_bm_bist", rf"u_il1[./]u_ram{index}[./]u_macro") for index in range(4)] \
    + [("RM_IHPSG13_1P_512x64_c2_bm_bist", rf"u_il2[./]u_ram{index}[./]u_macro") for index in range(2)] \
    + [("RM_IHPSG13_1P_64x64_c2_bm_bist", r"u_tfc[./]u_ram[./]u_macro")]

# Port groups by interface, each a pattern on the port name without its bit index
PORT_GROUPS = [
    ("MAC", r"mac_.*"),
    ("encoder, to it", r"enc_tx_.*"),
    ("encoder, from it", r"enc_rx_.*"),
    ("spreader", r"spr_.*"),
    ("ring", r"ring_(in|out)_.*"),
    ("BIST", r"bist_.*"),
    ("scan", r"scan_.*"),
    ("strobe", r"frm_.*"),
    ("clocks and resets", r"clk|rst_n|ring_clk|ring_rst_n"),
]

# A buffer tree with more loads than this is a control, test or clock net that reaches much of the block.
# Its loads are counted, but left out of the centroids, and the cone search does not pass it.
WIDE_NET = 64

# Register inputs that carry data, the scan input included, so that a chain's first flop counts
DATA_PINS = ("D", "SCD", "GATE")

# Units are the top-level instances, and one level further down in the rate-matching core and the macro
# wrappers, so that each engine and each wrapper has its own row
UNIT_DEPTH = {"u_rm": 2, "u_il1": 2, "u_il2": 2, "u_tfc": 2}


def clean(name):
    return name.replace("\\", "")


def unit_of(inst):
    parts = clean(inst.getName()).split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(UNIT_DEPTH.get(parts[0], 1), len(parts) - 1)])


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf")


def is_gate(inst):
    return inst.getMaster().getName().startswith("sg13g2_slgcp")


def is_register(inst):
    """Flip-flops, clock gates and macros end a cone."""
    master = inst.getMaster()
    return master.isBlock() or master.findMTerm("CLK") is not None


def signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_center(term):
    box = list(term.getBPins())[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def centroid(points):
    points = list(points)
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def hpwl(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = center(iterm.getInst())
        xs.append(x)
        ys.append(y)
    for term in net.getBTerms():
        if list(term.getBPins()):
            x, y = pin_center(term)
            xs.append(x)
            ys.append(y)
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if len(xs) > 1 else 0


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


class Trees:
    """Buffer trees: a net, the nets behind the buffers on it, and the cells at their ends."""

    def __init__(self):
        self.cache = {}

    def root(self, net):
        while True:
            source = driver(net)
            if source is None or not is_buffer(source.getInst()):
                return net
            upstream = source.getInst().findITerm("A").getNet()
            if upstream is None:
                return net
            net = upstream

    def tree(self, net):
        root = self.root(net)
        if root.getId() not in self.cache:
            nets, loads, pending = [], [], [root]
            while pending:
                current = pending.pop()
                nets.append(current)
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal():
                        continue
                    output = inst.findITerm("X") if is_buffer(inst) else None
                    if output is not None and output.getNet() is not None:
                        pending.append(output.getNet())
                    elif output is None:
                        loads.append(iterm)
            self.cache[root.getId()] = (root, nets, loads)
        return self.cache[root.getId()]

    def wide(self, net):
        return len(self.tree(net)[2]) > WIDE_NET

    def cone(self, nets, forward):
        """Registers reached through combinational cells, forward to the loads or backward to the drivers."""
        registers, seen, pending = set(), set(), list(nets)
        while pending:
            net = pending.pop()
            if not signal(net):
                continue
            root, tree_nets, loads = self.tree(net)
            if root.getId() in seen or len(loads) > WIDE_NET:
                continue
            seen.add(root.getId())
            if forward:
                ends = loads
            else:
                source = driver(root)
                ends = [source] if source is not None else []
            for iterm in ends:
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    continue
                if is_register(inst):
                    # A register counts where data enter it, not at its clock, reset or scan enable
                    if not forward or iterm.getMTerm().getName() in DATA_PINS:
                        registers.add(inst)
                    continue
                for other in inst.getITerms():
                    if signal(other.getNet()) and (other.isOutputSignal() if forward else other.isInputSignal()):
                        pending.append(other.getNet())
        return registers

    def beyond(self, registers, forward):
        """The registers one stage further, from each flip-flop's output or to its data input."""
        nets = []
        for inst in registers:
            if inst.getMaster().isBlock():
                continue
            for name in (("Q",) if forward else ("D", "GATE")):
                iterm = inst.findITerm(name)
                if iterm is not None and signal(iterm.getNet()):
                    nets.append(iterm.getNet())
        return self.cone(nets, forward)

    def clock_sinks(self, net):
        """Clock pins below a clock net, by the clock gate that they hang on, through buffers and gates."""
        groups = collections.defaultdict(list)
        pending = [(net, "(ungated)")]
        while pending:
            current, gate = pending.pop()
            for iterm in self.tree(current)[2]:
                inst = iterm.getInst()
                if is_gate(inst) and iterm.getMTerm().getName() == "CLK":
                    output = inst.findITerm("GCLK").getNet()
                    if output is not None:
                        pending.append((output, clean(inst.getName()).removesuffix(".u_cell")))
                elif inst.getMaster().isBlock() or iterm.getMTerm().getName() == "CLK":
                    groups[gate].append(inst)
        return groups


class Report:
    def __init__(self, dbu, path):
        self.dbu = dbu
        self.out = open(path, "w")

    def line(self, text=""):
        self.out.write(text + "\n")

    def um(self, value):
        return value / self.dbu

    def place(self, point):
        return f"({self.um(point[0]):7.1f}, {self.um(point[1]):7.1f})" if point else "(      -,       -)"

    def offset(self, point, origin):
        if not point:
            return "      -       -       -"
        dx, dy = point[0] - origin[0], point[1] - origin[1]
        return f"{self.um(dx):+7.1f} {self.um(dy):+7.1f} {self.um(abs(dx) + abs(dy)):7.1f}"

    def registers(self, title, registers, origin):
        place = centroid(center(inst) for inst in registers)
        self.line(f"  {title:<28} {len(registers):5d}  {self.place(place)}  {self.offset(place, origin)}")
        by_unit = collections.defaultdict(list)
        for inst in registers:
            by_unit[unit_of(inst)].append(center(inst))
        for unit, points in sorted(by_unit.items(), key=lambda item: (-len(item[1]), item[0])):
            place = centroid(points)
            self.line(f"    {unit:<26} {len(points):5d}  {self.place(place)}  {self.offset(place, origin)}")


def trace(report, trees, origin, nets, read, written, own=None):
    """Report the nets at a macro's or port group's pins, the cells on them and the registers behind."""
    narrow, wide, cells = [], [], set()
    for net in nets:
        root, tree_nets, loads = trees.tree(net)
        ends = [iterm.getInst() for iterm in loads]
        source = driver(root)
        if source is not None:
            ends.append(source.getInst())
        ends = [inst for inst in ends if not inst.getMaster().isBlock()]
        if len(loads) > WIDE_NET:
            wide.append(root)
            continue
        narrow += [net for net in tree_nets if net not in narrow]
        cells |= set(ends)
    lengths = [hpwl(net) for net in narrow]
    report.line(f"  pin nets {len(narrow):4d}, HPWL {report.um(sum(lengths)):9.1f} um in all,"
                f" {report.um(max(lengths, default=0)):7.1f} um longest")
    if wide:
        names = ", ".join(clean(net.getName()) for net in wide[:4])
        report.line(f"  wide nets {len(wide):3d} ({names}), {sum(len(trees.tree(net)[2]) for net in wide)} loads,"
                    f" left out")
    place = centroid(center(inst) for inst in cells)
    report.line(f"  {'cells on the pin nets':<28} {len(cells):5d}  {report.place(place)}"
                f"  {report.offset(place, origin)}")

    # Registers at the pins, then one stage beyond them
    near_read = trees.cone(read, True)
    near_written = trees.cone(written, False)
    near = near_read | near_written
    report.registers("registers at the pins", near, origin)
    if own is not None:
        near_read = {inst for inst in near_read if clean(inst.getName()).startswith(own)}
        near_written = {inst for inst in near_written if clean(inst.getName()).startswith(own)}
    far = (trees.beyond(near_read, True) | trees.beyond(near_written, False)) - near
    report.registers("registers one stage beyond", far, origin)

    # Sum up the logic served, which leaves out the macro's own wrapper
    served = far | {inst for inst in near if own is None or not clean(inst.getName()).startswith(own)}
    place = centroid(center(inst) for inst in served)
    report.line(f"  {'logic served, all registers':<28} {len(served):5d}  {report.place(place)}"
                f"  {report.offset(place, origin)}")


def region_use(report, title, insts, box):
    """Cell area and units of the standard cells whose centres lie in a box."""
    dbu = report.dbu
    inside = []
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        x, y = center(inst)
        if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
            inside.append(inst)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inside) / dbu / dbu
    box_area = box.dx() * box.dy() / dbu / dbu
    units = collections.Counter(unit_of(inst) for inst in inside if is_register(inst))
    named = ", ".join(f"{unit} {count}" for unit, count in units.most_common(5))
    report.line(f"  {title:<34} ({box.xMin() / dbu:7.1f}, {box.yMin() / dbu:7.1f}) to ({box.xMax() / dbu:7.1f},"
                f" {box.yMax() / dbu:7.1f}), {box.dx() / dbu:6.1f} x {box.dy() / dbu:6.1f} um")
    report.line(f"    {len(inside)} cells, {area:8.0f} um2, {100 * area / box_area:4.1f}% of the box;"
                f" registers: {named or 'none'}")


def main(db_path, report_path):
    print(f"data_flow: reading {db_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    unplaced = [inst for inst in insts if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"data_flow: {len(unplaced)} cells are not placed, e.g. {unplaced[0].getName()}")
    trees = Trees()
    report = Report(dbu, report_path)
    report.line(f"Data flow of {block.getName()} in {db_path}")
    report.line(f"Core ({core.xMin() / dbu:.2f}, {core.yMin() / dbu:.2f}) to ({core.xMax() / dbu:.2f},"
                f" {core.yMax() / dbu:.2f}) um. Places are centroids in um, with dx, dy and |dx| + |dy| from the")
    report.line(f"pin centre of the macro or port group. Buffers are passed, and buffer trees of more than"
                f" {WIDE_NET} loads are left out.")

    # Sum the wirelength of the signal nets
    total = sum(hpwl(net) for net in block.getNets() if signal(net) and net.getSigType() != "CLOCK")
    report.line(f"Signal net HPWL {total / dbu:.0f} um")
    print(f"data_flow: signal net HPWL {total / dbu:.0f} um")

    # Relate the standard cells to the rows left outside the macros' halos
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in insts if not inst.getMaster().isBlock())
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    report.line(f"Standard cells {cell_area / dbu / dbu:.0f} um2 on {row_area / dbu / dbu:.0f} um2 of rows,"
                f" {100 * cell_area / row_area:.1f}%")

    # List each unit's registers
    print("data_flow: registers by unit")
    report.line("\nRegisters by unit, with the 10% and 90% points of their spread")
    by_unit = collections.defaultdict(list)
    for inst in insts:
        if is_register(inst) and not inst.getMaster().isBlock() and not is_gate(inst):
            by_unit[unit_of(inst)].append(center(inst))
    for unit, points in sorted(by_unit.items()):
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        report.line(f"  {unit:<26} {len(points):5d}  {report.place(centroid(points))}"
                    f"  x {xs[len(xs) // 10] / dbu:6.0f} to {xs[len(xs) * 9 // 10] / dbu:6.0f}"
                    f"  y {ys[len(ys) // 10] / dbu:6.0f} to {ys[len(ys) * 9 // 10] / dbu:6.0f}")

    # Find the macros as the floorplan does
    macros = []
    for master, pattern in MACROS:
        matches = [inst for inst in insts
                   if inst.getMaster().getName() == master and re.fullmatch(pattern, clean(inst.getName()))]
        if len(matches) != 1:
            sys.exit(f"data_flow: expected one {master} named like {pattern}, found {len(matches)}")
        macros.append(matches[0])
    others = [inst.getName() for inst in insts if inst.getMaster().isBlock() and inst not in macros]
    if others:
        sys.exit(f"data_flow: macros that no rule covers: {others}")

    # Trace each macro's signal pins, looking through its own wrapper's registers
    report.line("\nMacros")
    for macro in macros:
        name = clean(macro.getName())
        print(f"data_flow: tracing {name}")
        pins = [iterm for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL" and signal(iterm.getNet())
                and not iterm.getMTerm().getName().endswith("CLK")]
        points = [iterm.getAvgXY()[1:] for iterm in pins if iterm.getAvgXY()[0]]
        if not points:
            sys.exit(f"data_flow: {name} has no connected signal pin")
        origin = centroid(points)
        box = macro.getBBox()
        edge = "south" if abs(origin[1] - box.yMin()) < abs(origin[1] - box.yMax()) else "north"
        report.line(f"{name} ({macro.getMaster().getName()}, {macro.getOrient()}), {len(pins)} signal pins on its"
                    f" {edge} edge, pin centre {report.place(origin)}")
        trace(report, trees, origin, [iterm.getNet() for iterm in pins],
              [iterm.getNet() for iterm in pins if iterm.isOutputSignal()],
              [iterm.getNet() for iterm in pins if iterm.isInputSignal()], own=name.rsplit(".", 1)[0] + ".")
        report.line()

    # Trace each port group
    report.line("Port groups")
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    grouped = set()
    for label, pattern in PORT_GROUPS:
        print(f"data_flow: tracing the {label} ports")
        members = [term for term in terms if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", term.getName()))]
        if not members:
            sys.exit(f"data_flow: no port of the {label} group ({pattern})")
        grouped |= set(members)
        for term in members:
            if not list(term.getBPins()) or term.getNet() is None:
                sys.exit(f"data_flow: port {term.getName()} has no pin or no net")
        points = sorted(pin_center(term) for term in members)
        origin = centroid(points)
        inputs = [term for term in members if term.getIoType() == "INPUT"]
        report.line(f"{label}: {len(members)} ports ({len(inputs)} in), pins from {report.place(points[0])}"
                    f" to {report.place(points[-1])}, pin centre {report.place(origin)}")
        trace(report, trees, origin, [term.getNet() for term in members], [term.getNet() for term in inputs],
              [term.getNet() for term in members if term not in inputs])

        # Show where each bus's own registers and logic lie, in the order of its pins
        buses = collections.defaultdict(list)
        for term in members:
            buses[re.sub(r"\[\d+\]$", "", term.getName())].append(term)
        report.line(f"  {'bus':<16} pins  {'pin centre':<18}  {'cells on the pin nets':<18}  logic served")
        for bus, bits in sorted(buses.items(), key=lambda item: centroid(pin_center(term) for term in item[1])):
            cells = set()
            for term in bits:
                root, tree_nets, loads = trees.tree(term.getNet())
                source = driver(root)
                if len(loads) <= WIDE_NET:
                    cells |= {iterm.getInst() for iterm in loads + ([source] if source else [])}
            read = [term.getNet() for term in bits if term.getIoType() == "INPUT"]
            written = [term.getNet() for term in bits if term.getIoType() != "INPUT"]
            near = trees.cone(read, True) | trees.cone(written, False)
            far = trees.beyond(near, True) if read else trees.beyond(near, False)
            report.line(f"  {bus:<16} {len(bits):4d}  {report.place(centroid(pin_center(term) for term in bits))}"
                        f"  {report.place(centroid(center(inst) for inst in cells))}"
                        f"  {report.place(centroid(center(inst) for inst in far | near))}")
        report.line()
    left_over = [term.getName() for term in terms if term not in grouped]
    if left_over:
        sys.exit(f"data_flow: ports in no group: {left_over[:8]}")

    # Find where each clock's sinks lie, by the gate that they hang on
    report.line("Clock sinks by gate, from the clock pin")
    for name in ("clk", "ring_clk"):
        print(f"data_flow: clock sinks of {name}")
        term = block.findBTerm(name)
        if term is None or term.getNet() is None:
            sys.exit(f"data_flow: no clock port {name}")
        origin = pin_center(term)
        groups = trees.clock_sinks(term.getNet())
        if not groups:
            sys.exit(f"data_flow: clock {name} reaches no register")
        every = [inst for sinks in groups.values() for inst in sinks]
        place = centroid(center(inst) for inst in every)
        report.line(f"{name}: pin at {report.place(origin)}, {len(every)} sinks behind {len(groups)} gates or the"
                    f" ungated net, centroid {report.place(place)}  {report.offset(place, origin)}")
        for gate, sinks in sorted(groups.items(), key=lambda item: -len(item[1])):
            place = centroid(center(inst) for inst in sinks)
            report.line(f"    {gate:<26} {len(sinks):5d}  {report.place(place)}  {report.offset(place, origin)}")
        report.line()

    # Measure the cell area in the floorplan's channels
    print("data_flow: channels")
    report.line("Channels, by the cells whose centres lie in them")
    halo = macros[0].getHalo().xMin() if macros[0].getHalo() else 0
    il1 = [macro.getBBox() for macro in macros[:4]]
    il2 = sorted((macro.getBBox() for macro in macros[4:6]), key=lambda box: box.yMin())
    tfc = macros[6].getBBox()
    west = min(box.xMin() for box in il1)
    region_use(report, "encoder corridor west of the strip", insts,
               odb.Rect(core.xMin(), min(box.yMin() for box in il1) - halo, west - halo, core.yMax()))
    region_use(report, "band under the strip's halo, 100 um", insts,
               odb.Rect(west, min(box.yMin() for box in il1) - halo - int(100 * dbu), core.xMax(),
                        min(box.yMin() for box in il1) - halo))
    region_use(report, "second-interleaver channel", insts,
               odb.Rect(min(box.xMin() for box in il2), il2[0].yMax() + halo, core.xMax(), il2[1].yMin() - halo))
    region_use(report, "band under the TFC table", insts,
               odb.Rect(tfc.xMin() - halo, core.yMin(), tfc.xMax() + halo, tfc.yMin() - halo))

    report.out.close()
    print(f"data_flow: wrote {report_path}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
