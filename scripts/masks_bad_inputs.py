import os
import re
import sys

import klayout.db as db

METAL5 = (67, 0)
RECTANGLE = 1.0


def fail(message):
    print(f"masks bad inputs: FAIL {message}")
    sys.exit(1)


def site_width():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([0-9.]+)\s+BY", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} gives no size for CoreSite")
    return float(match.group(1))


def main():
    if len(sys.argv) != 3:
        fail("give the base GDS and the folder for the bad inputs")
    base, folder = sys.argv[1:]
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cell()
    dbu = layout.dbu

    # the first spare cell by name, moved east by one site
    spares = sorted((str(instance.property(1)), instance) for instance in top.each_inst()
                    if str(instance.property(1)).startswith("spare_"))
    if not spares:
        fail(f"{base} has no instance named spare_*")
    name, instance = spares[0]
    step = int(round(site_width() / dbu))
    before = instance.dcplx_trans
    instance.transform(db.Trans(step, 0))
    print(f"moved_instance.gds: {name} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans}")
    layout.write(os.path.join(folder, "moved_instance.gds"))
    with open(os.path.join(folder, "moved_instance.name"), "w") as output:
        output.write(name + "\n")
    instance.transform(db.Trans(-step, 0))

    # one rectangle on Metal5 where the layer is empty, the nearest such place
    # east of the die centre, so that the added area is not hidden by a wire
    index = layout.find_layer(db.LayerInfo(*METAL5))
    if index is None:
        fail(f"{base} has no Metal5 {METAL5[0]}/{METAL5[1]}")
    size = int(round(RECTANGLE / dbu))
    box = None
    centre = top.bbox().center()
    for offset in range(0, top.bbox().width() // 2, size):
        candidate = db.Box(centre.x + offset, centre.y, centre.x + offset + size, centre.y + size)
        if db.Region(top.begin_shapes_rec_overlapping(index, candidate.enlarged(1, 1))).is_empty():
            box = candidate
            break
    if box is None:
        fail("no empty place for the Metal5 rectangle")
    top.shapes(index).insert(box)
    print(f"metal5_rectangle.gds: Metal5 {METAL5[0]}/{METAL5[1]} rectangle {box.to_dtype(dbu)} added to {top.name}")
    layout.write(os.path.join(folder, "metal5_rectangle.gds"))


main()
