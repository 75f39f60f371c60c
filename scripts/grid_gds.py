# DEF of a power grid to GDS, with M6, V6 and M7 only
import os

import pya

tech = pya.Technology()
tech.load(os.environ["TECH_FILE"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["GRID_DEF"], options)

# The deck's GDS numbers of M6, V6 and M7
kept = {(60, 0), (65, 0), (70, 0)}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in kept:
        layout.delete_layer(index)
if len(list(layout.layer_indexes())) != 3:
    raise SystemExit("grid_gds: the grid lacks one of M6, V6 and M7")
layout.write(os.environ["GRID_GDS"])
