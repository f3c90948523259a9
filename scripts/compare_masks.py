import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

DEFAULT_MAY_CHANGE = "Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3"
LAYER_PURPOSES = ("drawing", "pin", "label", "text")
WIRING_PREFIXES = ("Metal", "Via", "TopMetal", "TopVia")
CUT_PREFIXES = ("Via", "TopVia")
EXAMPLES = 20


class CannotRun(Exception):
    pass


def kit_layer_names():
    if "PDK_ROOT" not in os.environ:
        raise CannotRun("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        raise CannotRun(f"cannot read the kit's layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "." not in name or "/" not in source:
            continue
        number, datatype = source.split("/")
        names[(int(number), int(datatype))] = name
    if names.get((8, 0)) != "Metal1.drawing":
        raise CannotRun(f"the kit's layer map {path} does not give Metal1.drawing as 8/0")
    return path, names


def may_change_layers(text, names):
    by_name = {name: layer for layer, name in names.items()}
    layers = set()
    for word in text.replace(",", " ").split():
        if "." in word:
            if word not in by_name:
                raise CannotRun(f"the kit has no layer {word}")
            layers.add(by_name[word])
            continue
        found = [by_name[f"{word}.{purpose}"] for purpose in LAYER_PURPOSES if f"{word}.{purpose}" in by_name]
        if not found:
            raise CannotRun(f"the kit has no layer {word}")
        layers.update(found)
    if not layers:
        raise CannotRun("no layer may change")
    return layers


def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, not one")
    if tops[0].child_instances() == 0:
        raise CannotRun(f"{path}: top cell {tops[0].name} holds no instances")
    return layout, tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def find_layer(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def wiring_cells(layout, names):
    # A via cell holds one cut layer and metals and nothing else. Its instances
    # are judged through the layers they draw, not as cell instances.
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0:
            continue
        purposes = [names.get(layer_key(layout, index), "") for index in layout.layer_indexes()
                    if not cell.shapes(index).is_empty()]
        layers = [purpose.split(".")[0] for purpose in purposes]
        if not layers:
            continue
        wiring = all(layer.startswith(WIRING_PREFIXES) for layer in layers)
        cut = any(layer.startswith(CUT_PREFIXES) for layer in layers)
        if wiring and cut:
            found.add(cell.cell_index())
    return found


def instance_key(name, instance):
    transform = instance.trans
    key = (name, transform.disp.x, transform.disp.y, transform.rot, transform.is_mirror())
    if instance.is_complex():
        key += (round(instance.cplx_trans.mag, 9), round(instance.cplx_trans.angle, 9))
    if instance.is_regular_array():
        array = instance.cell_inst
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


def top_instances(layout, top, wiring):
    names = [layout.cell_name(index) for index in range(layout.cells())]
    cells = collections.Counter()
    vias = collections.Counter()
    instance_names = {}
    for instance in top.each_inst():
        index = instance.cell_index
        key = instance_key(names[index], instance)
        if index in wiring:
            vias[key] += 1
            continue
        cells[key] += 1
        if instance.prop_id:
            name = instance.property(1)
            if name is not None:
                instance_names.setdefault(key, []).append(str(name))
    return cells, vias, instance_names


def place_text(key, dbu):
    orientation = ("m" if key[4] else "r") + str(90 * key[3])
    return f"{orientation} {key[1] * dbu:.3f},{key[2] * dbu:.3f}" + ("" if len(key) == 5 else f" {key[5:]}")


def compare_instances(base, eco, dbu):
    base_cells, base_vias, base_names = base
    eco_cells, eco_vias, eco_names = eco
    removed = base_cells - eco_cells
    added = eco_cells - base_cells
    lines = []

    # pair removed and added instances by name where the GDS carries it
    removed_by_name = {}
    for key in removed:
        for name in base_names.get(key, [])[:removed[key]]:
            removed_by_name[name] = key
    moved = []
    added_left = collections.Counter(added)
    for key in added:
        for name in eco_names.get(key, [])[:added[key]]:
            if name in removed_by_name:
                moved.append((name, removed_by_name.pop(name), key))
                added_left[key] -= 1
    moved_keys = collections.Counter(old for _, old, _ in moved)
    removed_left = removed - moved_keys
    added_left = +added_left

    for name, old, new in sorted(moved)[:EXAMPLES]:
        change = old[0] if old[0] == new[0] else f"{old[0]} -> {new[0]}"
        lines.append(f"  moved {name} ({change}) {place_text(old, dbu)} -> {place_text(new, dbu)}")
    for label, counter, names in (("removed", removed_left, base_names), ("added", added_left, eco_names)):
        for key in sorted(counter)[:EXAMPLES]:
            name = ",".join(names.get(key, ["(no name)"])[:1])
            lines.append(f"  {label} {name} ({key[0]}) {place_text(key, dbu)}")

    summary = {
        "cells": (sum(base_cells.values()), sum(eco_cells.values())),
        "moved": len(moved),
        "removed": sum(removed_left.values()),
        "added": sum(added_left.values()),
        "vias": (sum(base_vias.values()), sum(eco_vias.values()),
                 sum((base_vias - eco_vias).values()), sum((eco_vias - base_vias).values())),
    }
    return summary, lines


def own_texts(shapes):
    texts = collections.Counter()
    for shape in shapes.each(db.Shapes.STexts):
        text = shape.text
        texts[(text.string, text.x, text.y)] += 1
    return texts


def compare_cells(base_layout, eco_layout, base_top, eco_top, layers, names, base_wiring, eco_wiring):
    base_cells = {cell.name: cell for cell in base_layout.each_cell() if cell.cell_index() != base_top.cell_index()}
    eco_cells = {cell.name: cell for cell in eco_layout.each_cell() if cell.cell_index() != eco_top.cell_index()}
    faults = []
    notes = []
    for name in sorted(set(base_cells) ^ set(eco_cells)):
        which, cell, wiring = ("base", base_cells[name], base_wiring) if name in base_cells else ("eco", eco_cells[name], eco_wiring)
        if cell.cell_index() in wiring:
            notes.append(f"  via cell {name} only in {which}")
        else:
            faults.append(f"  cell {name} only in {which}")

    for name in sorted(set(base_cells) & set(eco_cells)):
        base_cell, eco_cell = base_cells[name], eco_cells[name]
        for key in layers:
            base_index, eco_index = find_layer(base_layout, key), find_layer(eco_layout, key)
            base_shapes = base_cell.shapes(base_index) if base_index is not None else db.Shapes()
            eco_shapes = eco_cell.shapes(eco_index) if eco_index is not None else db.Shapes()
            if base_shapes.is_empty() and eco_shapes.is_empty():
                continue
            if not (db.Region(base_shapes) ^ db.Region(eco_shapes)).is_empty():
                faults.append(f"  cell {name} differs on {names.get(key, '')} {layer_text(key)}")
            elif own_texts(base_shapes) != own_texts(eco_shapes):
                faults.append(f"  cell {name} differs in its texts on {names.get(key, '')} {layer_text(key)}")
        base_children = collections.Counter(instance_key(base_layout.cell_name(i.cell_index), i) for i in base_cell.each_inst())
        eco_children = collections.Counter(instance_key(eco_layout.cell_name(i.cell_index), i) for i in eco_cell.each_inst())
        if base_children != eco_children:
            faults.append(f"  cell {name} differs in its instances")
    return len(base_cells), len(eco_cells), faults, notes


def flat_texts(layout, top, key):
    index = find_layer(layout, key)
    if index is None:
        return collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def compare_layer(store, base_layout, eco_layout, base_top, eco_top, key):
    regions = []
    for layout, top in ((base_layout, base_top), (eco_layout, eco_top)):
        index = find_layer(layout, key)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() * base_layout.dbu ** 2
    polygons = difference.count()
    base_texts = flat_texts(base_layout, base_top, key)
    eco_texts = flat_texts(eco_layout, eco_top, key)
    texts = sum((base_texts - eco_texts).values()) + sum((eco_texts - base_texts).values())
    changed = not difference.is_empty() or texts > 0
    return changed, area, polygons, texts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and list the changed masks.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--may-change", default=DEFAULT_MAY_CHANGE,
                        help="kit layer names (Metal2, Metal2.pin) that may differ; a bare name takes its "
                             + ", ".join(LAYER_PURPOSES) + " purposes")
    parser.add_argument("--out", help="write the table to this file too")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(status, verdict):
        say(verdict)
        say(f"time {time.time() - start:.0f} s")
        if arguments.out:
            with open(arguments.out, "w") as output:
                output.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        map_path, names = kit_layer_names()
        may_change = may_change_layers(arguments.may_change, names)
        base_layout, base_top = read_layout(arguments.base)
        eco_layout, eco_top = read_layout(arguments.eco)
        if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base_layout.dbu} against {eco_layout.dbu} um")
    except CannotRun as error:
        finish(2, f"masks: FAIL {error}")

    dbu = base_layout.dbu
    for label, path, layout, top in (("base", arguments.base, base_layout, base_top), ("eco", arguments.eco, eco_layout, eco_top)):
        say(f"{label:<5} {path}: top cell {top.name}, {top.child_instances():,} instances, {layout.cells()} cells")
    say(f"layer names from {map_path}")
    say("layers that may change: " + ", ".join(f"{names[key]} {layer_text(key)}" for key in sorted(may_change)))
    failures = []
    if base_top.name != eco_top.name:
        failures.append(f"top cells differ ({base_top.name} against {eco_top.name})")

    # layers, flattened from the top cell
    layers = sorted({layer_key(layout, index) for layout in (base_layout, eco_layout) for index in layout.layer_indexes()})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    say()
    say(f"{'layer':<8} {'kit name':<20} {'may change':<11} {'result':<10} {'area (um2)':>12} {'polygons':>9} {'texts':>7}")
    changed_masks = []
    for key in layers:
        name = names.get(key, "(not in the map)")
        allowed = key in may_change
        try:
            changed, area, polygons, texts = compare_layer(store, base_layout, eco_layout, base_top, eco_top, key)
        except RuntimeError as error:
            say(f"{layer_text(key):<8} {name:<20} {'yes' if allowed else 'no':<11} {'ERROR':<10} {error}")
            failures.append(f"layer {layer_text(key)} could not be compared")
            continue
        result = "changed" if changed else "unchanged"
        say(f"{layer_text(key):<8} {name:<20} {'yes' if allowed else 'no':<11} {result:<10} {area:>12.4f} {polygons:>9} {texts:>7}")
        if changed:
            changed_masks.append(f"{name} {layer_text(key)}")
            if not allowed:
                failures.append(f"layer {name} {layer_text(key)} differs")

    # cell instances of the top cell, vias aside
    base_wiring = wiring_cells(base_layout, names)
    eco_wiring = wiring_cells(eco_layout, names)
    summary, instance_lines = compare_instances(top_instances(base_layout, base_top, base_wiring),
                                                top_instances(eco_layout, eco_top, eco_wiring), dbu)
    instance_faults = summary["moved"] + summary["removed"] + summary["added"]
    say()
    say(f"cell instances: {summary['cells'][0]:,} in base, {summary['cells'][1]:,} in eco, "
        f"{summary['moved']} moved, {summary['removed']} removed, {summary['added']} added: "
        + ("FAIL" if instance_faults else "unchanged"))
    for line in instance_lines:
        say(line)
    if instance_faults:
        failures.append(f"cell instances differ ({instance_faults})")
    via_base, via_eco, via_removed, via_added = summary["vias"]
    say(f"via instances: {via_base:,} in base, {via_eco:,} in eco, {via_removed:,} removed, {via_added:,} added "
        "(judged by their layers)")

    # the cells' own contents
    base_count, eco_count, cell_faults, cell_notes = compare_cells(base_layout, eco_layout, base_top, eco_top, layers,
                                                                 names, base_wiring, eco_wiring)
    say(f"cells: {base_count} in base, {eco_count} in eco, {len(cell_faults)} differ: "
        + ("FAIL" if cell_faults else "unchanged"))
    for line in cell_faults[:EXAMPLES] + cell_notes[:EXAMPLES]:
        say(line)
    if cell_faults:
        failures.append(f"cell contents differ ({len(cell_faults)})")

    say()
    say("changed masks: " + (", ".join(changed_masks) if changed_masks else "none"))
    if failures:
        finish(1, "masks: FAIL " + "; ".join(failures))
    finish(0, f"masks: pass, {len(changed_masks)} of {len(layers)} layers changed, all of them allowed to")


main()
