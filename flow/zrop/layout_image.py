# Renders the top's layout from a DEF or GDS, or a map of global-route guides. Run as:
#   klayout -zz -r flow/zrop/layout_image.py -rd layout=FILE -rd image=PNG [-rd lefs="A.lef B.lef"]
#   klayout -zz -r flow/zrop/layout_image.py -rd guides=FILE -rd image=PNG
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
image_file = image
guide_file = globals().get("guides", "")
view = pya.LayoutView()


def add_layer(layout, number, color, dither, name):
    layer = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
    return layer


if guide_file:
    # GUIDE MAP
    # The die, the neighbour's quarter and the partitions, with the global-route guides
    # of the horizontal layers on top: M4 in blue, M6 in orange.
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zrop")
    view.show_layout(layout, False)
    layers = {
        "die": add_layer(layout, 1, 0x000000, 1, "die"),
        "quarter": add_layer(layout, 2, 0x909090, 5, "quarter"),
        "partition": add_layer(layout, 3, 0xC8C8C8, 0, "partitions"),
        "M4": add_layer(layout, 4, 0x2060E0, 0, "M4 guides"),
        "M6": add_layer(layout, 6, 0xF08000, 0, "M6 guides"),
    }
    with open(guide_file) as guides:
        for line in guides:
            fields = line.split()
            box = pya.DBox(*(float(value) for value in fields[1:5]))
            if fields[0] == "die":
                top.shapes(layers["die"]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                            pya.DPoint(box.left, box.top), box.p1], 0.5))
            else:
                top.shapes(layers[fields[0]]).insert(box)
else:
    # LAYOUT
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = globals().get("lefs", "").split()
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(layout, options, False)

    # Metals only, each in a colour of its own, the upper ones on top and half transparent.
    view.clear_layers()
    metals = [(20, 0xB0B0B0), (30, 0x60A060), (40, 0x4070D0), (50, 0xD0A020), (60, 0xC05050),
              (70, 0x9050C0), (80, 0x80C0C0), (90, 0xA0A0A0)]
    for number, color in metals:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if number < 80 else 2
        view.insert_layer(view.end_layers(), properties)
    for number in (100, 235):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 760, 800)
