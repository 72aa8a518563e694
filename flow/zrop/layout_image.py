# Renders the top's floorplan as placed, one partition as placed, or a map of global-route guides. Run as:
#   klayout -zz -r flow/zrop/layout_image.py -rd defs="TOP.def PARTITION.def ..." -rd lefs="A.lef ..." -rd image=PNG
#   klayout -zz -r flow/zrop/layout_image.py -rd defs=PARTITION.def -rd lefs="A.lef ..." -rd image=PNG
#   klayout -zz -r flow/zrop/layout_image.py -rd guides=FILE -rd image=PNG
# With -rd start=DEF, the top's cells that the start DEF lacks are marked, fill aside.
import re

import pya

image_file = image
guide_file = globals().get("guides", "")
start_file = globals().get("start", "")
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


def outline(box, layer="frame"):
    shapes[layer].insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                    pya.DPoint(box.left, box.top), box.p1], 0.4))


def write(text, point, align, turn=pya.DTrans.R0):
    shape = pya.DText(text, pya.DTrans(turn, pya.DVector(point)), text_size, 2)
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    shapes["label"].insert(shape)


# Each name sits on a white plate sized from its length, so it reads over the cells.
def label(text, point, turn=pya.DTrans.R0):
    width = letter_width * len(text)
    box = pya.DTrans(turn) * pya.DBox(-width / 2 - 0.8, -text_size / 2 - 0.8, width / 2 + 0.8, text_size / 2 + 0.8)
    box = box.moved(pya.DVector(point))
    shapes["plate"].insert(box)
    outline(box, "plate")
    write(text, point, pya.HAlign.HAlignCenter, turn)


designs = {}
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
    # CELLS AND PINS
    # Every placed cell is drawn as its LEF box. Fill, decap and taps are left out.
    # The SRAMs ship no layout, so the merged GDS would show them empty.
    sizes = {}
    skipped = set()
    blocks = set()
    for lef in lefs.split():
        with open(lef) as text:
            macro = None
            for line in text:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[:2] == ["CLASS", "CORE"] and fields[2:3] in (["SPACER"], ["WELLTAP"]):
                    skipped.add(macro)
                elif macro and fields[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)

    orientations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
                    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    pin = re.compile(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+).*?\+\s+USE\s+SIGNAL.*?"
                     r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", re.S)

    def placement(master, x, y, orientation):
        width, height = sizes[master]
        turn = pya.DTrans(orientations[orientation])
        frame = turn * pya.DBox(0, 0, width, height)
        return pya.DTrans(x - frame.left, y - frame.bottom) * turn

    top_name = None
    for def_file in defs.split():
        with open(def_file) as text:
            content = text.read()
        design = re.search(r"^DESIGN\s+(\S+)", content, re.M)[1]
        top_name = top_name or design
        units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", content, re.M)[1])
        die = re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)", content, re.M).groups()
        section = content[content.index("\nCOMPONENTS"):content.index("\nEND COMPONENTS")]
        cells = []
        for entry in section.split(";")[1:]:
            match = component.search(entry)
            if match and match[2] not in skipped:
                x, y = int(match[3]) / units, int(match[4]) / units
                cells.append((match[1], match[2], placement(match[2], x, y, match[5])))
        pins = []
        if "\nPINS" in content:
            section = content[content.index("\nPINS"):content.index("\nEND PINS")]
            for entry in section.split(";")[1:]:
                match = pin.search(entry)
                if match:
                    pins.append((match[1], match[2], pya.DPoint(int(match[3]) / units, int(match[4]) / units)))
        blockages = re.findall(r"PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", content)
        designs[design] = {"die": pya.DBox(*(float(value) / units for value in die)), "cells": cells, "pins": pins,
                           "blockages": [pya.DBox(*(float(value) / units for value in box)) for box in blockages]}

if len(designs) > 1:
    # FLOORPLAN
    # Cells are coloured by where they sit: the partitions' own cells and SRAMs, the S2 stations
    # and the rest of the top.
    top_design = designs[top_name]

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zrop")
    view.show_layout(layout, False)
    layers = {
        "die": add_layer(layout, 1, 0xF4EFE2, 0, "top area and streets"),
        "quarter": add_layer(layout, 2, 0x808080, 5, "blocked quarter"),
        "legend": add_layer(layout, 11, 0xFFFFFF, 0, "legend"),
        "street key": add_layer(layout, 12, 0xF4EFE2, 0, "legend, top area"),
        "partition": add_layer(layout, 3, 0xDCE6F5, 0, "partitions"),
        "cell": add_layer(layout, 4, 0x5878B8, 0, "partition cells"),
        "sram": add_layer(layout, 5, 0x8E3FA8, 0, "SRAMs"),
        "hub": add_layer(layout, 6, 0x2F9A48, 0, "hub and top cells"),
        "station": add_layer(layout, 7, 0xE06A10, 0, "S2 stations"),
        "new": add_layer(layout, 13, 0xE0101A, 0, "new cells"),
        "frame": add_layer(layout, 8, 0x202020, 1, "outlines"),
        "plate": add_layer(layout, 10, 0xFFFFFF, 0, "label plates"),
        "label": add_layer(layout, 9, 0x000000, 1, "names"),
    }
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}

    # The start's components, read by name alone.
    released = set()
    if start_file:
        with open(start_file) as start:
            content = start.read()
        section = content[content.index("\nCOMPONENTS"):content.index("\nEND COMPONENTS")]
        released = set(re.findall(r"^\s*-\s+(\S+)\s", section, re.M))
    new_cells = []
    text_size = 3.6
    letter_width = 0.62 * text_size

    def middle(points):
        xs = sorted(point.x for point in points)
        ys = sorted(point.y for point in points)
        return pya.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])

    die = top_design["die"]
    shapes["die"].insert(die)
    outline(die)
    for box in top_design["blockages"]:
        shapes["quarter"].insert(box)
        outline(box)

    # Stations keep their hierarchy in the top's netlist, so their cells carry u_s1 (hub)
    # or u_s2 (street) in the name.
    partitions = {}
    stations = {}
    hub = []
    for name, master, place in top_design["cells"]:
        box = place * pya.DBox(0, 0, *sizes[master])
        if master in designs:
            partitions[name] = box
            shapes["partition"].insert(box)
            for _, inner_master, inner_place in designs[master]["cells"]:
                inner_box = (place * inner_place) * pya.DBox(0, 0, *sizes[inner_master])
                if inner_master in blocks:
                    shapes["sram"].insert(inner_box)
                    outline(inner_box)
                else:
                    shapes["cell"].insert(inner_box)
            outline(box)
        elif start_file and name not in released and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            new_cells.append(box)
        elif ".u_s2/" in name:
            shapes["station"].insert(box)
            channel = re.search(r"g_channel\\?\[(\d+)\\?\]", name)[1]
            stations.setdefault(channel, []).append(box.center())
        else:
            shapes["hub"].insert(box)
            if ".u_s1/" in name:
                hub.append(box.center())

    # New cells are drawn last and a little enlarged, so that they show at the picture's scale.
    for box in new_cells:
        shapes["new"].insert(box.enlarged(0.6, 0.6))

    # NAMES
    for name, box in partitions.items():
        label(name, box.center())
    for channel, points in sorted(stations.items()):
        label("S2 " + channel, middle(points))
    label("hub", middle(hub))
    south = min(box.bottom for box in partitions.values())
    label("south street", pya.DPoint(die.center().x + 40, (die.bottom + south) / 2))
    north = min(box.bottom for box in partitions.values() if box.bottom > die.center().y - 20)
    mid_bottom = max(box.top for box in partitions.values() if box.top < north)
    label("mid street", pya.DPoint(die.center().x - 18, (mid_bottom + north) / 2))

    # LEGEND
    # In the blocked quarter, which holds nothing of ours.
    quarter = top_design["blockages"][0]
    legend = [("partition", "partition area"), ("cell", "partition cells"), ("sram", "SRAM, LEF outline"),
              ("station", "S2 stations"), ("hub", "hub and other top cells"), ("street key", "top area and streets")]
    if start_file:
        legend.append(("new", "new cells, %d" % len(new_cells)))
    left = quarter.left + 12
    row_top = quarter.top - 14
    plate = pya.DBox(left - 6, row_top - 10 * len(legend) - 14, left + 86, row_top + 10)
    shapes["legend"].insert(plate)
    outline(plate)
    write(globals().get("title", top_name + "-final") + ", placed cells", pya.DPoint(left, row_top), pya.HAlign.HAlignLeft)
    for index, (layer, text) in enumerate(legend):
        y = row_top - 10 * (index + 1) - 2
        swatch = pya.DBox(left, y - 3, left + 8, y + 3)
        shapes[layer].insert(swatch)
        outline(swatch)
        write(text, pya.DPoint(left + 12, y), pya.HAlign.HAlignLeft)
    label("blocked quarter", pya.DPoint(quarter.center().x, quarter.bottom + 20))

elif designs:
    # PARTITION
    # Cells are coloured by kind. The clock tree takes the tree's buffers and loads (clk*) and the
    # clock gates, the hold buffers are hold*. Signal pins are marked on the die edge and again
    # outside it in one row per interface, so that groups sharing a stretch of edge can be told apart.
    name, design = next(iter(designs.items()))
    die = design["die"]

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    view.show_layout(layout, False)
    layers = {
        "legend": add_layer(layout, 2, 0xFFFFFF, 0, "legend"),
        "die": add_layer(layout, 1, 0xF4EFE2, 0, "die"),
        "logic": add_layer(layout, 3, 0xB4C2DC, 0, "other cells"),
        "flop": add_layer(layout, 4, 0x3A5BA0, 0, "flip-flops"),
        "hold": add_layer(layout, 5, 0xD7191C, 0, "hold buffers"),
        "clock": add_layer(layout, 6, 0xF29E00, 0, "clock tree"),
        "sram": add_layer(layout, 7, 0x8E3FA8, 0, "SRAMs"),
        "span": add_layer(layout, 8, 0xA0A0A0, 0, "pin rows"),
        "input": add_layer(layout, 9, 0x1A9641, 0, "input pins"),
        "output": add_layer(layout, 10, 0xD01C8B, 0, "output pins"),
        "frame": add_layer(layout, 11, 0x202020, 1, "outlines"),
        "plate": add_layer(layout, 12, 0xFFFFFF, 0, "label plates"),
        "label": add_layer(layout, 13, 0x000000, 1, "names"),
    }
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}
    text_size = 2.4
    letter_width = 0.8 * text_size

    shapes["die"].insert(die)
    outline(die)

    # CELLS
    def kind(instance, master):
        if master in blocks:
            return "sram"
        if instance.startswith("clk") or master.startswith("ICG"):
            return "clock"
        if instance.startswith("hold"):
            return "hold"
        if re.match(r"(ASYNC_)?DFF|SDF|DHL|DLL", master):
            return "flop"
        return "logic"

    counts = dict.fromkeys(["logic", "flop", "clock", "hold", "sram", "input", "output"], 0)
    srams = []
    for instance, master, place in design["cells"]:
        box = place * pya.DBox(0, 0, *sizes[master])
        group = kind(instance, master)
        counts[group] += 1
        shapes[group].insert(box)
        if group == "sram":
            outline(box)
            srams.append((instance.replace("\\", ""), box))

    # SRAM names are cut to their first level when that keeps them apart.
    short = [instance.split(".")[0] for instance, _ in srams]
    if len(set(short)) < len(short):
        short = [instance for instance, _ in srams]
    for text, (_, box) in zip(short, srams):
        label(text, box.center(), pya.DTrans.R90 if box.height() > box.width() else pya.DTrans.R0)

    # PINS
    def edge_point(edge, along, outward):
        if edge == "south":
            return pya.DPoint(along, die.bottom - outward)
        if edge == "north":
            return pya.DPoint(along, die.top + outward)
        if edge == "west":
            return pya.DPoint(die.left - outward, along)
        return pya.DPoint(die.right + outward, along)

    def tick(edge, along, outward, length, layer):
        shapes[layer].insert(pya.DBox(edge_point(edge, along - 0.15, outward),
                                      edge_point(edge, along + 0.15, outward + length)))

    # Interfaces are told by the first word of the port name. Small groups other than clocks
    # are gathered in one row per edge.
    interfaces = {}
    for pin_name, direction, point in design["pins"]:
        distances = {"south": point.y - die.bottom, "north": die.top - point.y,
                     "west": point.x - die.left, "east": die.right - point.x}
        edge = min(distances, key=distances.get)
        along = point.x if edge in ("south", "north") else point.y
        layer = "output" if direction == "OUTPUT" else "input"
        counts[layer] += 1
        tick(edge, along, 0, 1.0, layer)
        base = re.sub(r"\[\d+\]$", "", pin_name)
        interfaces.setdefault((edge, base.split("_")[0]), []).append((base, along, layer))
    rows = {}
    for (edge, word), members in interfaces.items():
        bases = set(base for base, _, _ in members)
        title = bases.pop() if len(bases) == 1 else word + "_*"
        if len(members) < 3 and not word.startswith("clk"):
            title = "other"
        rows.setdefault((edge, title), []).extend(members)

    pitch = 1.6 * text_size
    depth = {}
    for (edge, title), members in sorted(rows.items(), key=lambda row: (row[0][0], min(pin[1] for pin in row[1]))):
        outward = 2.5 + pitch * depth.get(edge, 0)
        depth[edge] = depth.get(edge, 0) + 1
        low = min(along for _, along, _ in members)
        high = max(along for _, along, _ in members)
        shapes["span"].insert(pya.DBox(edge_point(edge, low, outward - 0.1), edge_point(edge, high, outward + 0.1)))
        for _, along, layer in members:
            tick(edge, along, outward - 0.4 * text_size, 0.8 * text_size, layer)
        start, end = (die.left, die.right) if edge in ("south", "north") else (die.bottom, die.top)
        turn = pya.DTrans.R0 if edge in ("south", "north") else pya.DTrans.R90
        if end - high > low - start:
            write(title, edge_point(edge, high + 1.0, outward), pya.HAlign.HAlignLeft, turn)
        else:
            write(title, edge_point(edge, low - 1.0, outward), pya.HAlign.HAlignRight, turn)

    # LEGEND
    # Right of the die, past any pin rows on the east edge.
    legend = [("die", "die"), ("logic", "other cells"), ("flop", "flip-flops"),
              ("clock", "clock tree and gates"), ("hold", "hold buffers"), ("sram", "SRAM, LEF outline"),
              ("input", "input pins"), ("output", "output pins")]
    legend = [(layer, text if layer == "die" else "%s (%s)" % (text, format(counts[layer], ",")))
              for layer, text in legend if layer == "die" or counts[layer]]
    title = name + "-final, placed cells"
    left = die.right + 2.5 + pitch * depth.get("east", 0) + 8
    row_top = die.top - 2 * text_size
    width = letter_width * max(len(title), 4 + max(len(text) for _, text in legend))
    plate = pya.DBox(left - 2 * text_size, row_top - 2.8 * text_size * len(legend) - 2 * text_size,
                     left + width + text_size, row_top + 2 * text_size)
    shapes["legend"].insert(plate)
    outline(plate)
    write(title, pya.DPoint(left, row_top), pya.HAlign.HAlignLeft)
    for index, (layer, text) in enumerate(legend):
        y = row_top - 2.8 * text_size * (index + 1)
        swatch = pya.DBox(left, y - 0.8 * text_size, left + 2.2 * text_size, y + 0.8 * text_size)
        shapes[layer].insert(swatch)
        outline(swatch)
        write(text, pya.DPoint(left + 3.3 * text_size, y), pya.HAlign.HAlignLeft)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 760, 800)
