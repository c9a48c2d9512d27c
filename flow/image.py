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

layout = pya.Layout(True)
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# HIDE_CELLS: instances of these masters are left out of the picture, such as
# the filler and the grid's via stacks
for pattern in os.environ.get("HIDE_CELLS", "").split():
    hidden = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)}
    if not hidden:
        raise RuntimeError(f"HIDE_CELLS pattern {pattern} matches no cell")
    for parent in layout.each_cell():
        for instance in [instance for instance in parent.each_inst() if instance.cell_index in hidden]:
            instance.delete()

# CELLS_ONLY: the top cell's own shapes but the outline (rails, straps and
# routes) are left out, so that the cell regions show where no filler stands
if os.environ.get("CELLS_ONLY"):
    for index in layout.layer_indexes():
        if layout.get_info(index).name != "OUTLINE":
            top.shapes(index).clear()

view = pya.LayoutView()
view.show_layout(layout, True)
view.select_cell(top.cell_index(), 0)
view.max_hier()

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
