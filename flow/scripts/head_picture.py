# Placed head as a PNG, from its DEF, in KLayout batch mode
import glob
import pya

platform = "/opt/orfs/flow/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines, pins and the M5/M6 grid only, so that the placement shows
shown = {"OUTLINE", "M5", "M6", "M3.PIN", "M5.PIN", "M6.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split()[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(height))
