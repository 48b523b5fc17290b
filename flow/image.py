import os
import pya

stage_dir = os.environ["STAGE_DIR"]
stage = os.path.basename(stage_dir)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.join(stage_dir, stage + ".def"), options, "", True)
view.max_hier()
view.zoom_fit()

# Supply straps and pads hide the cells, so only the lower layers and outlines are drawn
shown = ("Metal1", "Metal2", "TopMetal2", "PLACEMENT", "BLOCKAGE", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name.split(".")[0] in shown or properties.source_name == ""
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(os.path.join(stage_dir, stage + ".png"), 1600, 1600)
