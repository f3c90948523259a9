"""Picture of a metal-only fix: the spares it uses and the wires of its nets.

Usage: picture.py FINAL.def CHANGES.tsv SPARE_MAP.tsv IMAGE.png
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

final_def, changes_file, spare_map, image_path = sys.argv[1:5]

sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
sizes = {}
for lef in (os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if words and words[0] == "MACRO":
            macro = words[1]
        elif words and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

changed = {line.split("\t")[0] for line in open(changes_file) if line.strip()}
used = {}
with open(spare_map) as rows:
    header = next(rows).rstrip("\n").split("\t")
    for row in rows:
        fields = dict(zip(header, row.rstrip("\n").split("\t")))
        if fields["use"] == "used":
            used[fields["name"]] = (float(fields["x_um"]), float(fields["y_um"]), fields["cell"])
if not used:
    sys.exit("no used spare in " + spare_map)

die = None
macros = []
segments = []
section = None
net = None
for line in open(final_def):
    if line.startswith("DIEAREA"):
        words = line.split()
        die = (int(words[6]) / 1000, int(words[7]) / 1000)
    elif line.startswith(("COMPONENTS", "NETS ")):
        section = line.split()[0]
    elif line.startswith(("END COMPONENTS", "END NETS")):
        section = None
    elif section == "COMPONENTS" and " RM_IHPSG13" in line:
        words = line.split()
        at = words.index("(")
        macros.append((words[2], int(words[at + 1]) / 1000, int(words[at + 2]) / 1000))
    elif section == "NETS":
        if line.startswith("    - "):
            net = line.split()[1]
        elif net in changed:
            match = re.search(r"(Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                segments.append((layer, int(x1) / 1000, int(y1) / 1000, int(x2) / 1000, int(y2) / 1000))
if die is None or not segments:
    sys.exit("no die or no wire of the changed nets in " + final_def)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fix")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
wire_layer = layout.layer(3, 0)
register_layer = layout.layer(4, 0)
logic_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)

top.shapes(outline).insert(db.DBox(0, 0, die[0], die[1]).to_itype(layout.dbu))
for master, x, y in macros:
    width, height = sizes[master]
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))

# Wires are drawn 3 um wide and cells as dots of 12 um, to show at die scale.
for layer, x1, y1, x2, y2 in segments:
    box = db.DBox(min(x1, x2) - 1.5, min(y1, y2) - 1.5, max(x1, x2) + 1.5, max(y1, y2) + 1.5)
    top.shapes(wire_layer).insert(box.to_itype(layout.dbu))
dot = 6.0
for name, (x, y, cell) in used.items():
    layer = register_layer if cell.startswith(("sg13g2_sdf", "sg13g2_slgcp")) else logic_layer
    top.shapes(layer).insert(db.DBox(x - dot, y - dot, x + dot, y + dot).to_itype(layout.dbu))

font = db.TextGenerator.default_generator()
x = 20
for text, layer in (("used spare flops and gates", register_layer), ("used spare logic and buffers", logic_layer),
                    ("wires of the changed nets", wire_layer), ("SRAM", macro_layer)):
    top.shapes(layer).insert(db.DBox(x, -70, x + 40, -30).to_itype(layout.dbu))
    glyphs = font.text(text, layout.dbu, 40)
    glyphs.move(round((x + 55) * 1000), -70000)
    top.shapes(text_layer).insert(glyphs)
    x += 55 + glyphs.bbox().width() / 1000 + 60

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame in ((outline, 0xffffff, 0x000000), (macro_layer, 0xe4e4e4, 0x808080),
                           (wire_layer, 0x1f77b4, 0x1f77b4), (logic_layer, 0xff9f1c, 0xff9f1c),
                           (register_layer, 0xd62728, 0xd62728), (text_layer, 0x000000, 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if layer == outline else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = db.DBox(-20, -110, die[0] + 20, die[1] + 20)
view.save_image_with_options(image_path, 1200, int(1200 * target.height() / target.width()), 0, 2, 0, target, False)
print("%d used spares, %d wire segments of %d changed nets" % (len(used), len(segments), len(changed)))
