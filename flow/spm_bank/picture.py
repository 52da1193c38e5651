import os
import re

import pya

# The DEF is read through the technology file so that the SRAMs show their LEF outlines, which
# the GDS lacks. Only the routing layers M3 to M6 and the SRAM outlines are drawn, since the
# rails on M1 and M2 and the cell layers hide everything else at this scale.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(in_def, options, True)  # noqa: F821
view.load_layer_props(layer_file)  # noqa: F821
view.max_hier()

# SRAM OUTLINES
# The reader leaves the SRAM cells empty, so their outlines are drawn from the SIZE in their LEF.
sizes = {}
for lef in options.lefdef_config.lef_files:
    path = os.path.join(os.path.dirname(in_def), lef)  # noqa: F821
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO\s+(fakeram\S*).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

cell_view = view.active_cellview()
layout = cell_view.layout()
outline = layout.layer(pya.LayerInfo(1000, 0))
for instance in cell_view.cell.each_inst():
    if instance.cell.name in sizes:
        width, height = sizes[instance.cell.name]
        box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        cell_view.cell.shapes(outline).insert(box)
view.add_missing_layers()

shown = {30: 0x30a030, 40: 0xd04040, 50: 0xd0a000, 60: 0x8040c0, 1000: 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    number = properties.source_layer
    properties.visible = number in shown and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = shown[number]
        properties.frame_color = shown[number]
        properties.dither_pattern = 1 if number == 1000 else 0
        properties.width = 3 if number == 1000 else 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(out_file, 1200, 820)  # noqa: F821
