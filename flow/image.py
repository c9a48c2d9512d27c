import fnmatch
import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
] + [os.path.abspath(path) for path in os.environ.get("EXTRA_LEFS", "").split()]
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# HIDE_CELLS: masters left out of the picture, such as the filler
layout = view.cellview(0).layout()
for pattern in os.environ.get("HIDE_CELLS", "").split():
    hidden = [cell for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)]
    if not hidden:
        raise RuntimeError(f"HIDE_CELLS pattern {pattern} matches no cell")
    for cell in hidden:
        view.hide_cell(cell.cell_index(), 0)

# cells, macros, pins and outlines; the supply grid and vias would hide them
shown = ("Metal1", "Metal1.OBS", "Metal2.PIN", "Metal3.PIN", "Metal4.OBS", "OUTLINE")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 1200)
