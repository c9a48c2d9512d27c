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

# MARK_CELLS: instances whose names match are grouped by the name's prefix
# (spare_N for spare_N_nand2_0) and each group is framed on a layer of its own
marks = []
for pattern in os.environ.get("MARK_CELLS", "").split():
    groups = {}
    with open(os.environ["DEF"]) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                name, master = fields[1], fields[2]
                if not fnmatch.fnmatch(name, pattern) or "(" not in fields:
                    continue
                at = fields.index("(")
                x, y = int(fields[at + 1]), int(fields[at + 2])
                size = layout.cell(master).bbox() if layout.cell(master) else pya.Box(0, 0, 0, 0)
                box = pya.Box(x, y, x + size.width(), y + size.height())
                group = "_".join(name.split("_")[:2])
                groups[group] = groups[group] + box if group in groups else box
    if not groups:
        raise RuntimeError(f"MARK_CELLS pattern {pattern} matches no instance")
    marks.extend(groups.values())
if marks:
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
    margin = round(12.0 / layout.dbu)
    width = round(4.0 / layout.dbu)
    for box in marks:
        outer = box.enlarged(margin, margin)
        inner = box.enlarged(margin - width, margin - width)
        top.shapes(mark_layer).insert(pya.Region(outer) - pya.Region(inner))
    print(f"image: {len(marks)} groups marked")

view = pya.LayoutView()
view.show_layout(layout, True)
view.select_cell(top.cell_index(), 0)
view.max_hier()

# cells, macros, pins and outlines; the supply grid and vias would hide them
shown = ("Metal1", "Metal1.OBS", "Metal2.PIN", "Metal3.PIN", "Metal4.OBS", "OUTLINE")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source.split(" ")[0] in shown or properties.source.startswith("MARK")
    if properties.source.startswith("MARK"):
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 1200)
