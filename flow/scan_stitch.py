# Scan chain stitching by location
import collections
import re
import sys

import odb

CHAINS = {"clk": list(range(8)), "ring_clk": [8]}
BAND_UM = 20.0
FIRST_STAGE = re.compile(r"(^|[./])meta_q(\\?\[\d+\\?\])?(\$|$)")


def source_port(net, through_gates=False):
    """The input port behind a net, through buffers, inverters and, for clocks, clock gates."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if through_gates and master.startswith("sg13g2_slgcp"):
        source = inst.findITerm("CLK").getNet()
    elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
        source = inst.findITerm("A").getNet()
    else:
        return None
    return source_port(source, through_gates) if source else None


def gate_of(net):
    """The clock gate behind a clock net, through buffers and inverters, or None."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_slgcp"):
        return inst
    if master.startswith(("sg13g2_buf", "sg13g2_inv")):
        source = inst.findITerm("A").getNet()
        return gate_of(source) if source else None
    return None


def first_stage(inst):
    """Whether a flop is a synchronizer's first stage: named so, or loading straight from another clock's flop."""
    if FIRST_STAGE.search(inst.getName()):
        return True
    data = inst.findITerm("D")
    net = data.getNet() if data else None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1 or drivers[0].getInst().findITerm("CLK") is None:
        return False
    clock = inst.findITerm("CLK").getNet()
    source_clock = drivers[0].getInst().findITerm("CLK").getNet()
    if clock is None or source_clock is None:
        return False
    return source_port(clock, through_gates=True) != source_port(source_clock, through_gates=True)


def under_sram_gate(inst):
    """Whether a flop is clocked through the gate of an SRAM macro.

    A macro's gate also clocks its wrapper's registers, and the tree hangs those 0.5 ns or more after
    the mean register arrival (route-6), beyond the sign-off's port register skew of 0.5 ns.
    """
    clock = inst.findITerm("CLK").getNet()
    gate = gate_of(clock) if clock else None
    if gate is None:
        return False
    output = gate.findITerm("GCLK").getNet()
    return output is not None and any(iterm.getInst().getMaster().isBlock() for iterm in output.getITerms())


def snake(flops, dbu, upward):
    """Order flops in horizontal bands, turning at each band's end."""
    band = int(BAND_UM * dbu)
    rows = collections.defaultdict(list)
    for inst in flops:
        rows[inst.getLocation()[1] // band].append(inst)
    ordered = []
    for turn, key in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[key], key=lambda inst: (inst.getLocation()[0], inst.getName()), reverse=turn % 2 == 1)
    return ordered


def output_net(block, inst):
    term = inst.findITerm("Q")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"{inst.getName()}_scan_q"))
    return term.getNet()


def main(in_path, out_path, report_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, in_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    enable = block.findBTerm("scan_en").getNet()

    # Hold every clock gate's test enable on scan_en
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_slgcp")]
    for inst in gates:
        term = inst.findITerm("SCE")
        if term.getNet() is None or source_port(term.getNet()) != "scan_en":
            print(f"scan_stitch: {inst.getName()} SCE moved to scan_en")
            term.connect(enable)

    # Sort the scan flip-flops by clock domain
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    domains = collections.defaultdict(list)
    for inst in flops:
        test_enable = inst.findITerm("SCE").getNet()
        if test_enable is None or source_port(test_enable) != "scan_en":
            sys.exit(f"scan_stitch: {inst.getName()} has SCE off scan_en")
        clock = inst.findITerm("CLK").getNet()
        root = source_port(clock, through_gates=True) if clock else None
        if root not in CHAINS:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked from {root}, which has no chain")
        domains[root].append(inst)

    lines = [f"{'chain':>5}  {'clock':<9} {'flops':>6}  first / last"]
    for clock, chains in CHAINS.items():
        members = sorted(domains[clock], key=lambda inst: (inst.getLocation()[0], inst.getName()))
        if len(members) < len(chains):
            sys.exit(f"scan_stitch: {len(members)} flops on {clock} for {len(chains)} chains")

        # Cut the domain into vertical strips of equal count, one chain each
        for number, chain in enumerate(chains):
            strip = members[number * len(members) // len(chains):(number + 1) * len(members) // len(chains)]

            # Run up the west half of the strip and back down the east half, so both ends lie south
            half = len(strip) // 2
            order = snake(strip[:half], dbu, True) + snake(strip[half:], dbu, False)

            # End on a flop that is no synchronizer's first stage and drives no port of its own
            # Both ends of a chain are port registers to the sign-off (scan_in and scan_out), so neither
            # may sit under an SRAM's gate: on route-6, five chain ends there came 0.568 ns after the
            # mean register arrival, over the port register skew of 0.5 ns.
            def fit_to_end(inst):
                net = inst.findITerm("Q").getNet()
                return (not first_stage(inst) and not (net and list(net.getBTerms()))
                        and not under_sram_gate(inst))
            if not fit_to_end(order[-1]):
                last = next(index for index in range(len(order) - 1, -1, -1) if fit_to_end(order[index]))
                order.append(order.pop(last))
            if under_sram_gate(order[0]):
                first = next(index for index in range(len(order)) if not under_sram_gate(order[index]))
                order.insert(0, order.pop(first))

            # Connect scan_in, each flop's Q to the next SCD, and the last Q to scan_out
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{chain}]")
            if scan_in.getNet() is None:
                scan_in.connect(odb.dbNet_create(block, f"scan_in[{chain}]"))
            previous = scan_in.getNet()
            for inst in order:
                inst.findITerm("SCD").connect(previous)
                previous = output_net(block, inst)

            # The RTL ties scan_out low; drop the tie cell and drive the port from the chain
            old = scan_out.getNet()
            if old is not None:
                drivers = [iterm.getInst() for iterm in old.getITerms() if iterm.isOutputSignal()]
                if any(not inst.getMaster().getName().startswith("sg13g2_tie") for inst in drivers):
                    sys.exit(f"scan_stitch: scan_out[{chain}] is driven by logic, not a tie cell")
                scan_out.disconnect()
                if not old.getBTerms() and all(iterm.getInst() in drivers for iterm in old.getITerms()):
                    for inst in drivers:
                        odb.dbInst_destroy(inst)
                    odb.dbNet_destroy(old)
            scan_out.connect(previous)
            lines.append(f"{chain:>5}  {clock:<9} {len(order):>6}  {order[0].getName()} / {order[-1].getName()}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"scan_stitch: {line}" for line in lines))
    print(f"scan_stitch: {len(flops)} flops in {sum(len(chains) for chains in CHAINS.values())} chains,"
          f" {len(gates)} clock gates on scan_en")
    odb.write_db(db, out_path)
    print(f"scan_stitch: wrote {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
