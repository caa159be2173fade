# Pin placement
import os
import re
import sys

import odb

# Each edge lists its pins in order of rising coordinate, west to east or south to north
EDGES = {
    "west": ["mac_tvalid", "mac_tready", "mac_tlast", "mac_tuser", "mac_tdata"],
    "north": ["enc_tx_last", "enc_tx_user", "enc_tx_data", "enc_tx_valid", "enc_tx_ready",
              "enc_rx_valid", "enc_rx_ready", "enc_rx_last", "enc_rx_user", "enc_rx_data"],
    "east": ["spr_valid", "spr_ready", "spr_last", "spr_dual", "spr_sf", "spr_dpdch1", "spr_dpdch2"],
    "south": ["ring_in_data", "ring_in_valid", "ring_out_data", "ring_out_valid", "ring_rst_n", "ring_clk",
              "scan_mode", "scan_en", "scan_in", "scan_out", "rst_n",
              "bist_addr", "bist_wen", "bist_ren", "bist_din", "bist_bm", "bist_en", "bist_sel", "bist_dout",
              "frm_strobe", "frm_cfn", "clk"],
}
MAX_PITCH_TRACKS = 8
PIN_LENGTH_UM = 1.0


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def macro_boxes(block, pattern):
    return [inst.getBBox() for inst in block.getInsts()
            if inst.getMaster().isBlock() and re.fullmatch(pattern, inst.getName())]


def main(in_path, out_path, table_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, in_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    halo = int(round(float(os.environ["FLOOR_HALO"]) * dbu))
    vertical = tech.findLayer(os.environ["PINS_LAYER_NS"])
    horizontal = tech.findLayer(os.environ["PINS_LAYER_EW"])
    min_pitch = int(round(float(os.environ["PINS_MIN_PITCH"]) * dbu))

    # Sort the ports onto their edges
    terms = {term.getName(): term for term in block.getBTerms()}
    sides = {}
    for edge, groups in EDGES.items():
        names = []
        for group in groups:
            members = sorted((name for name in terms if bit_key(name)[0] == group), key=lambda name: bit_key(name)[1])
            if not members:
                sys.exit(f"pins: no port {group}")
            names += members
        sides[edge] = names
    assigned = [name for names in sides.values() for name in names]
    left_over = sorted(set(terms) - set(assigned))
    if left_over or len(assigned) != len(set(assigned)):
        sys.exit(f"pins: ports without an edge {left_over}, or on two edges")

    # Find each edge's span from the macros
    il1 = macro_boxes(block, r"u_il1[./]u_ram\d[./]u_macro")
    il2 = sorted(macro_boxes(block, r"u_il2[./]u_ram\d[./]u_macro"), key=lambda box: box.yMin())
    clearance = halo // 4
    spans = {
        "north": (core.xMin() + clearance, min(box.xMin() for box in il1) - halo),
        "south": (core.xMin() + clearance, il2[0].xMin() - halo),
        "east": (il2[0].yMax() + clearance, il2[1].yMin() - clearance),
        "west": (core.yMin() + clearance, core.yMax() - clearance),
    }

    rows = []
    for edge, names in sides.items():
        layer = vertical if edge in ("north", "south") else horizontal
        pitch = layer.getPitchX() if layer == vertical else layer.getPitchY()
        low, high = spans[edge]
        count = len(names)

        # Spread the pins evenly, but keep a group together around the middle of a long span
        step = (high - low) // count
        step = min(max(step, min_pitch), MAX_PITCH_TRACKS * pitch) // pitch * pitch
        if step < min_pitch or step * count > high - low:
            sys.exit(f"pins: {count} pins do not fit on the {edge} edge at {min_pitch / dbu} um")
        start = (low + high - step * (count - 1)) // 2 // pitch * pitch
        width = layer.getWidth()
        length = int(PIN_LENGTH_UM * dbu)
        for index, name in enumerate(names):
            along = start + index * step
            term = terms[name]
            for old in list(term.getBPins()):
                odb.dbBPin_destroy(old)
            pin = odb.dbBPin_create(term)
            if edge == "north":
                box = (along - width // 2, die.yMax() - length, along + width // 2, die.yMax())
            elif edge == "south":
                box = (along - width // 2, die.yMin(), along + width // 2, die.yMin() + length)
            elif edge == "east":
                box = (die.xMax() - length, along - width // 2, die.xMax(), along + width // 2)
            else:
                box = (die.xMin(), along - width // 2, die.xMin() + length, along + width // 2)
            odb.dbBox_create(pin, layer, *box)
            pin.setPlacementStatus("FIRM")
            rows.append((edge, index, name, layer.getName(), (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
        print(f"pins: {count:4d} on the {edge:<5} edge, {layer.getName()}, pitch {step / dbu:.2f} um,"
              f" from {start / dbu:.2f} to {(start + step * (count - 1)) / dbu:.2f} um")

    # Write the pin order
    with open(table_path, "w") as table:
        table.write("# Pin order of roller_tcmux, written by flow/pins.py from the floorplan; do not edit.\n")
        table.write("# Edges run west to east (north, south) or south to north (west, east). Positions are pin centres in um.\n")
        table.write(f"{'edge':<6} {'order':>5}  {'pin':<18} {'layer':<7} {'x':>9} {'y':>9}\n")
        for edge, index, name, layer, x, y in rows:
            table.write(f"{edge:<6} {index:>5}  {name:<18} {layer:<7} {x:>9.2f} {y:>9.2f}\n")
    print(f"pins: wrote {table_path}")

    odb.write_db(db, out_path)
    print(f"pins: wrote {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
