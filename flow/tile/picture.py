# Picture of the routed tile: klayout -zz -r picture.py -rd gds=FILE -rd picture=PNG
import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# Pin, label and net shapes (datatypes other than 0) would cover the wires
for layer in view.each_layer():
    if layer.source_datatype != 0:
        layer.visible = False
view.zoom_fit()
view.save_image(picture, 1500, 1000)
print(f"picture: {picture}")
