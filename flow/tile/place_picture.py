# Picture of the placed tile, cells coloured by unit and lane:
# klayout -zz -r place_picture.py -rd placement=DEF -rd lefs="LEF ..." -rd picture=PNG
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

# Units of a lane by instance path, the first match wins. Lane 1 takes a lighter shade.
units = [
    ("FP32 multiplier", r"/u_mul/", 0xD04040),
    ("FP32 adder", r"/u_add/", 0x3070D0),
    ("register file", r"/u_register_file/", 0x40A040),
    ("accumulators", r"/u_accumulators/", 0xD09020),
    ("front end", r"/u_frontend", 0x9040C0),
    ("nearest neighbour", r"/u_nearest/", 0x20A0A0),
    ("lane control and operands", r"", 0x808080),
]
edge = ("tile edge, staging, drain, port buffers", 0x303030)
taps = ("taps and end caps", 0xC0C0C0)


def lighter(color):
    return sum(((color >> shift & 0xFF) + 2 * 0xFF) // 3 << shift for shift in (0, 8, 16))


picture_layout = pya.Layout()
picture_layout.dbu = dbu
cell = picture_layout.create_cell("tile_place")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = (len(layers) + 1, picture_layout.layer(len(layers) + 1, 0))
    return layers[key][1]


lane_name = re.compile(r"g_lane\[(\d)\]\.g_present\.u_lane/")
for instance in top.each_inst():
    # the grid's vias are instances too, but without a name
    if instance.property("name") is None:
        continue
    # fill and decap cells of a routed tile would hide the tile's own edge cells
    if instance.cell.name.startswith(("FILLER", "DECAP")):
        continue
    name = instance.property("name").replace("\\", "")
    box = instance.bbox()
    lane = lane_name.search(name)
    if instance.cell.name.startswith("TAPCELL"):
        key = ("taps", 0)
    elif lane is None:
        key = ("edge", 0)
    else:
        unit = next(index for index, (_, pattern, _) in enumerate(units) if re.search(pattern, name[lane.end() - 1:]))
        key = (unit, int(lane.group(1)))
    cell.shapes(layer(key)).insert(box)

# Die outline, then the legend east of it: one swatch a lane for each unit
die = top.bbox()
outline = layer("outline")
cell.shapes(outline).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom),
                                      pya.Point(die.right, die.top), pya.Point(die.left, die.top),
                                      pya.Point(die.left, die.bottom)], round(0.3 / dbu)))
step = round(die.height() / 12)
swatch = round(step * 0.6)
x = die.right + round(8 / dbu)
y = die.top - swatch
text = layer("text")
cell.shapes(text).insert(pya.Text("lane 0  lane 1", x, y + round(swatch * 0.6)))
entries = [(units[index][0], [(index, 0), (index, 1)]) for index in range(len(units))]
entries += [(edge[0], [("edge", 0)]), (taps[0], [("taps", 0)])]
for label, keys in entries:
    y -= step
    for column, key in enumerate(keys):
        left = x + column * 2 * swatch
        cell.shapes(layer(key)).insert(pya.Box(left, y, left + swatch, y + swatch))
    cell.shapes(text).insert(pya.Text(label, x + 4 * swatch, y + swatch // 3))

view = pya.LayoutView()
index = view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for key, (number, _) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    if key in ("outline", "text"):
        color = 0x000000
    elif key[0] == "edge":
        color = edge[1]
    elif key[0] == "taps":
        color = taps[1]
    else:
        color = units[key[0]][2] if key[1] == 0 else lighter(units[key[0]][2])
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(-2, -2, die.right * dbu + 75, die.top * dbu + 2))
view.save_image(picture, 1500, 800)
print(f"picture: {picture}")
