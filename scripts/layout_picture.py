# ----------------------------------------------------------------------
# layout_picture.py
# Draws a placed DEF as macros, cell density and pins
# ----------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"
import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()

# macro sizes from the LEF SIZE statements, since LEF masters carry no shapes here
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

# picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(die)

# cell density in 2 um bins
bin_size = int(2.0 / source.dbu)
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    origin = instance.trans.disp
    if name.startswith("fakeram") or name.startswith("solve_partition"):
        continue
    if name.startswith("VIA") or "TAPCELL" in name or "FILLER" in name or "DECAP" in name:
        continue
    key = (origin.x // bin_size, origin.y // bin_size)
    counts[key] = counts.get(key, 0) + 1
for (column, row), count in counts.items():
    if count >= 3:
        canvas.shapes(cell_layer).insert(pya.Box(column * bin_size, row * bin_size,
                                                 (column + 1) * bin_size, (row + 1) * bin_size))

# macros from the DEF's own placement, whose location is the lower-left
# corner of the turned outline; dummy masters give no usable transform
units = 1000.0
for line in open(def_file):
    words = line.replace("(", " ").replace(")", " ").split()
    if words[:1] == ["UNITS"]:
        units = float(words[3])
    if len(words) >= 8 and words[0] == "-" and words[2] in sizes and words[2].startswith(("fakeram", "solve_partition")):
        place = words.index("FIXED") if "FIXED" in words else words.index("PLACED") if "PLACED" in words else None
        if place is None:
            continue
        x, y, orientation = float(words[place + 1]) / units, float(words[place + 2]) / units, words[place + 3]
        width, height = sizes[words[2]]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height).to_itype(source.dbu))

# rendered from a file, which the headless view handles reliably
sketch = png + ".gds"
picture.write(sketch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(sketch, False)
view.clear_layers()
for number, fill, frame in ((1, 0xffffff, 0x000000), (2, 0x7fa7d8, 0x7fa7d8), (3, 0xd88f3a, 0x603000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 640, int(640 * die.height() / die.width()) + 8)
os.remove(sketch)
