# Macro placement
import os
import re
import sys

import odb


def setting(name):
    return float(os.environ[name])


def find_macro(block, master, pattern):
    """The one macro of this master whose name matches, whatever the hierarchy separator."""
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and re.fullmatch(pattern, inst.getName())]
    if len(found) != 1:
        sys.exit(f"macros: expected one {master} named like {pattern}, found {len(found)}")
    return found[0]


def outline(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main(in_path, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, in_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    grid = db.getTech().getManufacturingGrid() or 1

    def um(value):
        return int(round(value * dbu))

    def on_site(x):
        return core.xMin() + (x - core.xMin()) // site_width * site_width

    def on_row(y):
        return core.yMin() + (y - core.yMin()) // row_height * row_height

    halo = um(setting("FLOOR_HALO"))
    separator = r"[./]"
    il1 = [find_macro(block, "RM_IHPSG13_1P_512x32_c2_bm_bist", rf"u_il1{separator}u_ram{index}{separator}u_macro")
           for index in range(4)]
    il2 = [find_macro(block, "RM_IHPSG13_1P_512x64_c2_bm_bist", rf"u_il2{separator}u_ram{index}{separator}u_macro")
           for index in range(2)]
    tfc = find_macro(block, "RM_IHPSG13_1P_64x64_c2_bm_bist", rf"u_tfc{separator}u_ram{separator}u_macro")
    others = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in il1 + il2 + [tfc]]
    if others:
        sys.exit(f"macros: unexpected macros {[inst.getName() for inst in others]}")

    # Place the first interleaver strip along the north edge, east of the encoder corridor, pins facing south
    width = il1[0].getMaster().getWidth()
    height = il1[0].getMaster().getHeight()
    spacing = um(setting("FLOOR_IL1_SPACING"))
    strip = 4 * width + 3 * spacing
    x = on_site(core.xMin() + um(setting("FLOOR_ENC_CORRIDOR")) + halo + site_width - 1)
    y = on_row(core.yMax() - height)
    corridor = x - core.xMin() - halo
    print(f"macros: first interleaver strip {strip / dbu:.2f} um long, encoder corridor {corridor / dbu:.2f} um,"
          f" {(core.xMax() - x - strip) / dbu:.2f} um left at its east end")
    if x + strip > core.xMax():
        sys.exit("macros: the strip and the encoder corridor do not fit in the core")

    # Check that the corridor holds the encoder pins at their minimum pitch
    encoder = [term for term in block.getBTerms() if term.getName().startswith("enc_")]
    if not encoder:
        sys.exit("macros: no encoder port found")
    if corridor < max(um(50), len(encoder) * um(float(os.environ["PINS_MIN_PITCH"]))):
        sys.exit(f"macros: the encoder corridor is too narrow for {len(encoder)} pins")
    placed = []
    for inst in il1:
        placed.append((inst, x, y, "R0"))
        x = on_site(x + width + spacing + site_width - 1)

    # Stack the second interleaver in the south-east corner, both facing the channel between them
    width = il2[0].getMaster().getWidth()
    height = il2[0].getMaster().getHeight()
    x = on_site(core.xMax() - width)
    channel = um(setting("FLOOR_IL2_CHANNEL"))
    placed.append((il2[0], x, core.yMin(), "MX"))
    placed.append((il2[1], x, on_row(core.yMin() + height + channel + row_height - 1), "R0"))

    # Put the TFC table in the west half with its pins facing up
    placed.append((tfc, on_site(core.xMin() + um(setting("FLOOR_TFC_X"))),
                   on_row(core.yMin() + um(setting("FLOOR_TFC_Y"))), "MX"))

    for inst, x, y, orient in placed:
        inst.setOrient(orient)
        inst.setLocation(x, y)
        # FIRM is the database's name for a fixed placement
        inst.setPlacementStatus("FIRM")
        box = outline(inst)
        if box.xMin() % grid or box.yMin() % grid:
            sys.exit(f"macros: {inst.getName()} is off the manufacturing grid")
        print(f"macros: {inst.getName():<24} {orient:<3} at ({box.xMin() / dbu:9.2f}, {box.yMin() / dbu:9.2f})"
              f" to ({box.xMax() / dbu:9.2f}, {box.yMax() / dbu:9.2f})")

    # Check that no two macros overlap and all lie in the core
    boxes = [outline(inst) for inst, *_ in placed]
    for index, box in enumerate(boxes):
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            sys.exit(f"macros: {placed[index][0].getName()} leaves the core")
        for other in boxes[index + 1:]:
            if min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin()) \
                    and min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin()):
                sys.exit("macros: two macros overlap")

    # Keep standard cells a halo away from every macro side inside the core
    keep_outs = []
    for inst, *_ in placed:
        inst.setHalo(halo, halo, halo, halo, False)
        box = outline(inst)
        keep_out = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                            min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        keep_outs.append(keep_out)
        odb.dbBlockage_create(block, keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax())

    # Cover the gaps of the strip so that no cell lands between its macros
    strip_box = odb.Rect(boxes[0].xMin(), boxes[0].yMin(), boxes[3].xMax(), core.yMax())
    keep_outs.append(strip_box)
    odb.dbBlockage_create(block, strip_box.xMin(), strip_box.yMin(), strip_box.xMax(), strip_box.yMax())

    # Cut the rows under the keep-outs
    kept = 0
    for row in rows:
        row_box = row.getBBox()
        spans = [(row_box.xMin(), row_box.xMax())]
        for keep_out in keep_outs:
            if keep_out.yMin() >= row_box.yMax() or keep_out.yMax() <= row_box.yMin():
                continue
            pieces = []
            for left, right in spans:
                if keep_out.xMax() <= left or keep_out.xMin() >= right:
                    pieces.append((left, right))
                    continue
                if keep_out.xMin() > left:
                    pieces.append((left, on_site(keep_out.xMin())))
                if keep_out.xMax() < right:
                    pieces.append((on_site(keep_out.xMax() + site_width - 1), right))
            spans = pieces
        if spans == [(row_box.xMin(), row_box.xMax())]:
            kept += 1
            continue
        name, site, orient = row.getName(), row.getSite(), row.getOrient()
        odb.dbRow_destroy(row)
        for index, (left, right) in enumerate(spans):
            count = (right - left) // site_width
            if count > 0:
                odb.dbRow_create(block, f"{name}_{index}", site, left, row_box.yMin(), orient, "HORIZONTAL",
                                 count, site_width)
    print(f"macros: {len(rows) - kept} of {len(rows)} rows cut around the macros")

    odb.write_db(db, out_path)
    print(f"macros: wrote {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
