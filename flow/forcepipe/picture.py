# Picture of a layout: klayout -zz -r picture.py -rd gds=FILE -rd picture=PNG
import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# Only M4 to M7: the outline layer, the M8 and M9 mesh and the dense lower layers would cover the
# spine's routing. Pin, label and net shapes stay off.
for layer in view.each_layer():
    layer.visible = layer.source_datatype == 0 and layer.source_layer in (40, 50, 60, 70)
view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"picture: {picture}")
