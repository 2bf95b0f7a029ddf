# Picture of the placed top, its own cells coloured by unit, the tiles and SRAMs as outlined blocks:
# klayout -zz -r place_picture.py -rd placement=DEF -rd lefs="LEF ..." -rd tile=MASTER -rd picture=PNG
import re

import pya

# Cells take their size from the LEF macros, which the reader leaves empty unless told otherwise
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"
options.lefdef_config = config
placed = pya.Layout()
placed.read(placement, options)
top = placed.top_cell()
dbu = placed.dbu

# The top's own units by the instance path's first name, the first match wins
units = [
    ("host distributor", r"^u_host_distributor", 0x3070D0),
    ("pass queue", r"^u_pass_queue", 0x9040C0),
    ("column control", r"^u_column", 0xD09020),
    ("j-stream buffers", r"^u_jbuf", 0xE070B0),
    ("reduction", r"^u_reduction", 0xD04040),
    ("result port", r"^u_result_port", 0x40A040),
    ("AHB slave", r"^u_ahb_slave", 0x20A0A0),
    ("sequencer", r"^u_sequencer", 0xA06030),
    ("clock crossing, registers, reset", r"^u_clk_|^u_hclk_", 0x6080C0),
    ("clock tree", r"^clk", 0x000000),
    ("repair, hold and ECO buffers", r"^(hold|place|input|output|wire|load_slew|rebuffer|split|eco_|scan_hold)", 0x909090),
    ("other", r"", 0xB0B0B0),
]
tile_key = ("tiles", tile)
sram_key = ("SRAMs", "fakeram")
blocks = {tile_key: 0x606060, sram_key: 0x2050A0}


picture_layout = pya.Layout()
picture_layout.dbu = dbu
cell = picture_layout.create_cell("top_place")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = (len(layers) + 1, picture_layout.layer(len(layers) + 1, 0))
    return layers[key][1]


counts = {}
for instance in top.each_inst():
    # the grid's vias are instances too, but without a name
    if instance.property("name") is None:
        continue
    master = instance.cell.name
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    name = instance.property("name").replace("\\", "")
    box = instance.bbox()
    if master == tile:
        key = tile_key
    elif master.startswith("fakeram"):
        key = sram_key
    else:
        key = next(index for index, (_, pattern, _) in enumerate(units) if re.search(pattern, name))
    counts[key] = counts.get(key, 0) + 1
    if key in blocks:
        # blocks as outlines, so that the cells around them stay visible
        width = round(1.0 / dbu)
        cell.shapes(layer(key)).insert(pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                                                 pya.Point(box.right, box.top), pya.Point(box.left, box.top),
                                                 pya.Point(box.left, box.bottom)], width))
    else:
        cell.shapes(layer(key)).insert(box)

if counts.get(tile_key, 0) == 0:
    raise SystemExit(f"place_picture: no instance of {tile} in {placement}")

# Die outline, then the legend east of it
die = top.bbox()
outline = layer("outline")
cell.shapes(outline).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom),
                                      pya.Point(die.right, die.top), pya.Point(die.left, die.top),
                                      pya.Point(die.left, die.bottom)], round(1.0 / dbu)))
entries = [(label, index) for index, (label, _, _) in enumerate(units) if counts.get(index)]
entries += [(f"{tile} (outline)", tile_key), ("SRAMs (outline)", sram_key)]
step = round(die.height() / (len(entries) + 2))
swatch = round(step * 0.6)
x = die.right + round(20 / dbu)
y = die.top
text = layer("text")
for label, key in entries:
    y -= step
    cell.shapes(layer(key)).insert(pya.Box(x, y, x + swatch, y + swatch))
    cell.shapes(text).insert(pya.Text(f"{label}: {counts.get(key, 0)}", x + 2 * swatch, y + swatch // 3))

view = pya.LayoutView()
index = view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for key, (number, _) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    if key in ("outline", "text"):
        color = 0x000000
    elif key in blocks:
        color = blocks[key]
    else:
        color = units[key][2]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(-5, -5, die.right * dbu + 220, die.top * dbu + 5))
view.save_image(picture, 1800, 800)
print(f"picture: {picture}: " + ", ".join(f"{label} {counts.get(key, 0)}" for label, key in entries))
