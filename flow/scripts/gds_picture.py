import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# row fill, decaps and taps left out, so that the logic cells stand out against empty rows
for cell in layout.each_cell():
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        cell.clear()

# The kit's SRAMs have no layout, so their outlines are drawn from the LEF sizes.
sizes = {}
for path in lefs.split():
    with open(path) as stream:
        name = None
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))

memories = layout.layer(1000, 0)
outlines = layout.layer(1001, 0)
for cell in layout.each_cell():
    if cell.name in sizes and cell.bbox().empty():
        layer, box = memories, pya.DBox(0, 0, *sizes[cell.name])
    elif cell.name in blocks.split():
        layer, box = outlines, cell.dbbox()
    else:
        continue
    found = pya.RecursiveInstanceIterator(layout, top)
    found.targets = [cell.cell_index()]
    while not found.at_end():
        top.shapes(layer).insert(box.transformed(found.dtrans() * found.inst_dtrans()))
        found.next()

# the top's own cells in a colour of their own
own = layout.layer(1002, 0)
for inst in top.each_inst():
    if "_ASAP7_75t_" in inst.cell.name and not inst.cell.bbox().empty():
        top.shapes(own).insert(inst.dbbox())

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("draw-empty-cells", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()
for source, fill, frame, pattern in (("100/0", 0x5b8fd9, 0x5b8fd9, 0),
                                     ("1002/0", 0x3aa655, 0x3aa655, 0),
                                     ("1000/0", 0xd9822b, 0x8a4a10, 0),
                                     ("1001/0", 0x000000, 0x202020, 1)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
view.zoom_box(box)
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))
