"""Picture of an ECO: where its cells went and where removed cells stood.

Usage: change_picture.py START.def FINAL.def ADDED_CELLS REMOVED_CELLS IMAGE.png
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

start_def, final_def, added_file, removed_file, image_path = sys.argv[1:6]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
sizes = {}
for lef in (os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if words and words[0] == "MACRO":
            macro = words[1]
        elif words and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def components(path):
    found = {}
    die = None
    inside = False
    for line in open(path):
        if line.startswith("DIEAREA"):
            words = line.split()
            die = (int(words[6]) / 1000, int(words[7]) / 1000)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if "(" not in words:
                continue
            at = words.index("(")
            found[words[1].replace("\\", "")] = (words[2], int(words[at + 1]) / 1000, int(words[at + 2]) / 1000)
    if die is None or not found:
        sys.exit("no die or components in " + path)
    return die, found


die, start = components(start_def)
_, final = components(final_def)
added = [line.strip().replace("\\", "") for line in open(added_file) if line.strip()]
removed = [line.strip().replace("\\", "") for line in open(removed_file) if line.strip()]
missing = [name for name in added if name not in final] + [name for name in removed if name not in start]
if missing:
    sys.exit("%d cells not found, such as %s" % (len(missing), missing[0]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
removed_layer = layout.layer(3, 0)
register_layer = layout.layer(4, 0)
logic_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)

top.shapes(outline_layer).insert(db.DBox(0, 0, die[0], die[1]).to_itype(layout.dbu))
for master, x, y in final.values():
    if master.startswith("RM_"):
        width, height = sizes[master]
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))

# Cells are a few microns wide, so each is drawn as a dot of 8 um.
dot = 4.0
for name in removed:
    master, x, y = start[name]
    top.shapes(removed_layer).insert(db.DBox(x - dot, y - dot, x + dot, y + dot).to_itype(layout.dbu))
for name in added:
    master, x, y = final[name]
    layer = register_layer if master.startswith("sg13g2_sdf") else logic_layer
    top.shapes(layer).insert(db.DBox(x - dot, y - dot, x + dot, y + dot).to_itype(layout.dbu))

font = db.TextGenerator.default_generator()
x = 20
for text, layer in (("new registers", register_layer), ("new logic and buffers", logic_layer),
                    ("removed cells", removed_layer), ("SRAM", macro_layer)):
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
for layer, fill, frame in ((outline_layer, 0xffffff, 0x000000), (macro_layer, 0xe4e4e4, 0x808080),
                           (removed_layer, 0x1f77b4, 0x1f77b4), (logic_layer, 0xff9f1c, 0xff9f1c),
                           (register_layer, 0xd62728, 0xd62728), (text_layer, 0x000000, 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if layer == outline_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = db.DBox(-20, -110, die[0] + 20, die[1] + 20)
view.save_image_with_options(image_path, 1200, int(1200 * target.height() / target.width()), 0, 2, 0, target, False)
print("%d cells added, %d removed" % (len(added), len(removed)))
