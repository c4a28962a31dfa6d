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
        width, height = sizes[name]
        outline = pya.Box(0, 0, int(width / source.dbu), int(height / source.dbu))
        canvas.shapes(macro_layer).insert(outline.transformed(instance.trans))
        continue
    if name.startswith("VIA") or "TAPCELL" in name or "FILLER" in name or "DECAP" in name:
        continue
    key = (origin.x // bin_size, origin.y // bin_size)
    counts[key] = counts.get(key, 0) + 1
for (column, row), count in counts.items():
    if count >= 3:
        canvas.shapes(cell_layer).insert(pya.Box(column * bin_size, row * bin_size,
                                                 (column + 1) * bin_size, (row + 1) * bin_size))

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
