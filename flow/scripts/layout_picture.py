import os

import pya

flow = os.environ["FLOW_HOME"] + "/platforms/asap7"
tech = pya.Technology()
tech.load(flow + "/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [flow + "/lef/asap7_tech_1x_201209.lef"] + \
    [flow + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + extra.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = False
view = pya.LayoutView()
view.load_layout(defname, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.min_hier_levels = 1
shown = set(layers.split())
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    props.visible = any(props.source.startswith(name + " ") for name in shown)
    view.set_layer_properties(iterator, props)
    iterator.next()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))
