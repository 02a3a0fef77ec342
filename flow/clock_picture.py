"""Picture of a level's clock tree from its final DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Buffer names that the balance after routing gives (flow/tree_balance.tcl)
BALANCE_PREFIXES = ("clkbuf_balance", "clkbuf_partition")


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


def read_def(path):
    """Components, die box and the wires of every net marked USE CLOCK."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"clock picture: {path} has no DIEAREA")
    die = [int(value) / units for value in die.groups()]
    components = {}
    wires = []
    clock_nets = 0
    section = None
    statement = []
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
                components[words[1].replace("\\", "")] = (
                    words[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
        elif section == "NETS":
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            net = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in net:
                continue
            clock_nets += 1
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
                                     r"((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", net):
                points = []
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2)):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / units,
                                   last[1] if y == "*" else int(y) / units))
                if len(points) > 1:
                    wires.append(points)
    return components, die, wires, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=1600, help="width of the picture")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    components, die, wires, clock_nets = read_def(arguments.def_file)
    if not wires:
        sys.exit(f"clock picture: no routed clock net in {arguments.def_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    names = ["die", "macros", "wires", "tree", "balance"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}
    area = db.DBox(*die)
    corners = [db.DPoint(area.left, area.bottom), db.DPoint(area.left, area.top),
               db.DPoint(area.right, area.top), db.DPoint(area.right, area.bottom),
               db.DPoint(area.left, area.bottom)]
    top.shapes(layers["die"]).insert(db.DPath(corners, 3.0))
    counts = {"tree": 0, "balance": 0}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if not master.startswith("sg13g2_"):
            top.shapes(layers["macros"]).insert(db.DBox(x, y, x + width, y + height))
            continue
        if name.startswith(BALANCE_PREFIXES):
            kind = "balance"
        elif name.startswith("clkbuf") or master.startswith("sg13g2_slgcp"):
            kind = "tree"
        else:
            continue
        counts[kind] += 1
        # Cells are drawn larger than they are, so that they show at this scale.
        top.shapes(layers[kind]).insert(db.DBox(x - 4, y - 4, x + width + 4, y + height + 4))
    for points in wires:
        top.shapes(layers["wires"]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 1.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    styles = {"die": (0x000000, 0x000000, 0), "macros": (0xe8e8e8, 0x808080, 0),
              "wires": (0x3060d0, 0x3060d0, 0), "tree": (0x202020, 0x202020, 0),
              "balance": (0xff2020, 0xa00000, 0)}
    for name in names:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        fill, frame, pattern = styles[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(area.enlarged(10, 10))
    view.max_hier()
    height = int(arguments.pixels * area.height() / area.width())
    view.save_image(arguments.png, arguments.pixels, height)
    print(f"clock picture: {clock_nets} clock nets, {len(wires)} wire pieces, "
          f"{counts['tree']} tree cells and gates, {counts['balance']} balance buffers")


if __name__ == "__main__":
    main()
