"""Picture of an ECO's rewired spares and their new wires, from the final DEF."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {"Metal1": 0x4060ff, "Metal2": 0xff4040, "Metal3": 0x20c020,
                "Metal4": 0xffa000, "Metal5": 0xc040ff}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, patterns):
    units = 1000.0
    components = {}
    wires = []
    net_pins = {}
    section = None
    net = None
    layer = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                components[words[1]] = (words[2], int(match.group(1)) / units,
                                        int(match.group(2)) / units, match.group(3))
        elif section == "NETS":
            if words[0] == "-":
                name = words[1].replace("\\", "")
                net = name if any(fnmatch.fnmatchcase(name, p) for p in patterns) else None
                if net:
                    net_pins[net] = re.findall(r"\( (\S+) (\S+) \)", line)
                layer = None
            if net is None:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line):
                layer = match.group(1)
                points = []
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2)):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / units,
                                   last[1] if y == "*" else int(y) / units))
                if len(points) > 1:
                    wires.append((layer, points))
    return components, wires, net_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="net name patterns of the change")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=1200, help="width of the picture")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    components, wires, net_pins = read_def(arguments.def_file, arguments.nets)
    if not wires:
        sys.exit(f"eco picture: no routed net matches {' '.join(arguments.nets)}")
    rewired = {inst for pins in net_pins.values() for inst, _ in pins if inst.startswith("spare_")}
    touched = {inst.replace("\\", "") for pins in net_pins.values() for inst, _ in pins}

    # AREA OF THE CHANGE
    xs = [x for _, points in wires for x, _ in points]
    ys = [y for _, points in wires for _, y in points]
    margin = 15.0
    area = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["cells", "spares", "rewired", "registers"] + list(WIRE_COLOURS), 1)}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(area):
            continue
        if name in rewired:
            kind = "rewired"
        elif name.startswith("spare_"):
            kind = "spares"
        elif name.replace("\\", "") in touched:
            kind = "registers"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(box)
    for layer, points in wires:
        if layer in layers:
            path = db.DPath([db.DPoint(x, y) for x, y in points], 1.2)
            top.shapes(layers[layer]).insert(path)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    styles = {"cells": (0xd0d0d0, 0xa0a0a0, 1), "spares": (0x80c0ff, 0x3070c0, 0),
              "registers": (0xffe080, 0xc09000, 0), "rewired": (0xff2020, 0x900000, 0)}
    for name, layer_index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        fill, frame, pattern = styles.get(name, (WIRE_COLOURS.get(name, 0), WIRE_COLOURS.get(name, 0), 0))
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(area)
    view.max_hier()
    height = int(arguments.pixels * area.height() / area.width())
    view.save_image(arguments.png, arguments.pixels, height)
    print(f"eco picture: {len(wires)} wire pieces of {len(net_pins)} nets, {len(rewired)} rewired spares, "
          f"area {area.left:.0f},{area.bottom:.0f} to {area.right:.0f},{area.top:.0f} um")


if __name__ == "__main__":
    main()
