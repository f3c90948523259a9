import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0
PURPOSES = ("drawing", "pin", "filler")


def fail(message):
    print(f"check-tm2: FAIL {message}")
    sys.exit(1)


def topmetal2_layers():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layers = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        layer, _, purpose = name.partition(".")
        if layer == "TopMetal2" and purpose in PURPOSES:
            number, datatype = source.split("@")[0].split("/")
            layers[purpose] = (int(number), int(datatype))
    if set(layers) != set(PURPOSES):
        fail(f"the layer properties give TopMetal2 {sorted(layers)}, not {list(PURPOSES)}")
    return layers


def check(path, layers):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    micron = lambda value: int(round(value / layout.dbu))

    metal = db.Region()
    for number, datatype in layers.values():
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # Lines wider than WIDTH survive shrinking by half of it and growing back.
    # Every wide line is also in metal, and its own edges would shield the
    # facing ones, so shielding is off and each pair is counted once.
    half = micron(WIDTH / 2)
    wide = metal.sized(-half).sized(half)
    found = metal.separation_check(wide, micron(SPACE), False, db.Region.Projection, None, micron(RUN) + 1, None, False)
    pairs = {}
    for pair in found.each():
        edges = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        pairs[tuple(edges)] = pair

    print(f"{path}: top cell {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDTH:g} um")
    if metal.is_empty():
        print(f"{path}: no TopMetal2 shapes, so no spacing to check")
    for pair in list(pairs.values())[:20]:
        first, second = pair.first.to_dtype(layout.dbu), pair.second.to_dtype(layout.dbu)
        distance = pair.distance() * layout.dbu
        print(f"  {distance:.3f} um between {first} and {second}")
    return len(pairs)


def main():
    if len(sys.argv) < 2:
        fail("no GDS given")
    layers = topmetal2_layers()
    print("TopMetal2 layers: " + ", ".join(f"{purpose} {number}/{datatype}" for purpose, (number, datatype) in layers.items()))
    violations = 0
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        violations += check(path, layers)
    if violations:
        fail(f"{violations} TopMetal2 runs over {RUN:g} um beside a line wider than {WIDTH:g} um are closer than {SPACE:g} um (TM2.bR)")
    print(f"check-tm2: pass, no TopMetal2 lines closer than {SPACE:g} um over {RUN:g} um beside a line wider than {WIDTH:g} um")


main()
