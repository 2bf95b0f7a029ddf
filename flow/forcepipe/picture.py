# Picture of a layout: klayout -zz -r picture.py -rd gds=FILE -rd picture=PNG
import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# The M8 and M9 mesh (layers 80 to 90) and pin, label and net shapes would hide the spine's cells
for layer in view.each_layer():
    if 80 <= layer.source_layer <= 90 or layer.source_datatype != 0:
        layer.visible = False
view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"picture: {picture}")
