#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import floorplan  # noqa: E402

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
MAX_CHAIN = 600
TOP_ASPECT = 2.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = {"lpc_path": "TopMetal1", "lpc_top": "TopMetal2"}
GRID_TOLERANCE = 0.001


def south_order(level):
    order = ["drv_valid"] + floorplan.bus("drv_data", 32)
    paths = [""] if level == "lpc_path" else ["0", "1", "2", "3"]
    for path in paths:
        order += [f"cor{path}_valid"] + floorplan.bus(f"cor{path}_data", 32)
        order += [f"fb{path}_valid"] + floorplan.bus(f"fb{path}_data", 24)
    return order


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units,
                     float(x) / units + int(count_x) * float(step_x) / units))

    components = {}
    for item in section("COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
        components[unescape(fields[1])] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in section("PINS"):
        name = unescape(item.split()[1])
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT", item):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                              port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", port)
            if layer and place:
                x, y = float(place.group(1)), float(place.group(2))
                shapes.append((layer.group(1),
                               (x + float(layer.group(2))) / units, (y + float(layer.group(3))) / units,
                               (x + float(layer.group(4))) / units, (y + float(layer.group(5))) / units))
        pins[name] = {"net": unescape(net.group(1)) if net else None,
                      "direction": direction.group(1) if direction else "INPUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    nets = {}
    for item in section("NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]

    special_layers = set()
    for item in section("SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))

    blockages = []
    for item in section("BLOCKAGES"):
        if "PLACEMENT" in item:
            for rect in re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item):
                blockages.append(tuple(float(v) / units for v in rect))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "blockages": blockages}


def read_config(path):
    settings = {}
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


# GEOMETRY

def outline(component, masters):
    master = masters[component["master"]]
    orient = DEF_ORIENT[component["orient"]]
    width, height = floorplan.oriented_size(master, orient)
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FS": "MX", "FN": "MY"}


def pin_side(component, masters):
    master = masters[component["master"]]
    orient = DEF_ORIENT[component["orient"]]
    return floorplan.ORIENTED_SIDE[orient][floorplan.signal_pin_side(master)]


def overlaps(a, b):
    return a[0] < b[2] - GRID_TOLERANCE and b[0] < a[2] - GRID_TOLERANCE \
        and a[1] < b[3] - GRID_TOLERANCE and b[1] < a[3] - GRID_TOLERANCE


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < GRID_TOLERANCE


# CHECKS

class Report:
    # An item that fails and stands in the pending list with a reason is
    # OPEN, as in sign-off; every other failure fails the check.
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def check(self, name, ok, detail, pending_item=None):
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif pending_item and pending_item in self.pending:
            verdict = "OPEN"
            detail += f" (pending: {pending_item})"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict} {name}: {detail}")


def read_pending(path):
    # Item and reason on each line; a line without a reason does not count.
    items = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[1].strip():
            items[fields[0]] = fields[1].strip()
    return items


START_AREA = re.compile(r"^start_area_um2 (\d+(?:\.\d+)?) cells (\d+) tie_cells (\d+)$", re.M)


def read_start_area(path):
    match = START_AREA.search(Path(path).read_text())
    if not match:
        sys.exit(f"floorplan check: no start area line in {path}")
    return float(match.group(1)), int(match.group(2)), int(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lpc_path", "lpc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-area", required=True,
                        help="the standard-cell area at the start of global placement (start_area.tcl)")
    parser.add_argument("--pending", help="the pending list, whose items are OPEN")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef"
             for name in (floorplan.SRAM_64X64, floorplan.SRAM_256X32)]
    lefs += arguments.lef
    for name in lefs + [arguments.def_file, arguments.netlist, arguments.config, arguments.start_area] \
            + ([arguments.pending] if arguments.pending else []):
        if not os.path.exists(name):
            sys.exit(f"floorplan check: missing {name}")

    level = arguments.level
    masters = floorplan.read_lef(lefs)
    layout = read_def(arguments.def_file)
    config = read_config(arguments.config)
    report = Report(read_pending(arguments.pending) if arguments.pending else {})
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit(f"floorplan check: no LEF for {', '.join(missing)}")

    # OUTLINE
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + floorplan.ROW_HEIGHT)
    report.check("outline on the grid",
                 on_grid(width, floorplan.SITE_WIDTH) and on_grid(height, floorplan.ROW_HEIGHT)
                 and on_grid(core[2] - core[0], floorplan.SITE_WIDTH)
                 and on_grid(core[3] - core[1], floorplan.ROW_HEIGHT),
                 f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x "
                 f"{core[3] - core[1]:.2f} um")
    report.check("core inset", core[0] > x0 and core[1] > y0 and core[2] < x1 and core[3] < y1,
                 f"{core[0] - x0:.2f} um west, {core[1] - y0:.2f} um south")
    if level == "lpc_top":
        report.check("top outline 2:1", abs(width / height - TOP_ASPECT) < 0.01,
                     f"{width / height:.3f}")

    # UTILIZATION
    blocks = {name: c for name, c in components.items()
              if masters[c["master"]]["class"] == "BLOCK"}
    halo = float(config["MACRO_PLACE_HALO"].split()[0])
    halo_boxes = [floorplan.halo_box({"box": outline(c, masters)}, halo, core) for c in blocks.values()]
    free = (core[2] - core[0]) * (core[3] - core[1]) - floorplan.union_area(halo_boxes)
    # One figure with the floorplan generator: the standard-cell area at the
    # start of global placement, spare cells included, over the placeable
    # area. The spares are those of the placed DEF.
    start_area, start_cells, start_ties = read_start_area(arguments.start_area)
    spare_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for name, c in components.items() if name.startswith("spare_"))
    if not spare_area:
        sys.exit("floorplan check: no spare cell in the placed DEF")
    utilization = (start_area + spare_area) / free
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    target = f"target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}"
    report.check("utilization at the start", ok,
                 f"{100 * utilization:.1f}% ({start_area:.0f} um2 of {start_cells} cells at the start of "
                 f"global placement, {start_ties} of them ties, and {spare_area:.0f} um2 of spare cells "
                 f"over {free:.0f} um2 free of macros and halos; {target})",
                 pending_item="partition_utilization" if level == "lpc_path" else "top_utilization")
    netlist_area = floorplan.cell_area(floorplan.read_netlist(arguments.netlist, masters), masters)
    print(f"INFO earlier releases' figure {100 * netlist_area / free:.1f}% ({netlist_area:.0f} um2: "
          f"the synthesized netlist's cells with scan flops, no tie cells of the floorplan step, "
          f"no spares)")
    placed = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                 for c in components.values() if masters[c["master"]]["class"] == "CORE"
                 and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1])
                     for b in (outline(c, masters) for c in blocks.values()))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"INFO placed utilization {100 * placed / free:.1f}% by the same definition; "
          f"cells and macros over the core {100 * (placed + macro_area) / core_area:.1f}%")

    # KEEP-OUTS
    inside = [name for name, c in components.items()
              if masters[c["master"]]["class"] == "CORE" and c["x"] is not None
              and any(overlaps(outline(c, masters), box) for box in halo_boxes)]
    report.check("no cell in a macro halo", not inside,
                 f"{len(inside)} cells inside, halo {halo:g} um" +
                 (f" (first {inside[0]})" if inside else ""))
    covered = all(any(b[0] <= h[0] + GRID_TOLERANCE and b[1] <= h[1] + GRID_TOLERANCE
                      and b[2] >= h[2] - GRID_TOLERANCE and b[3] >= h[3] - GRID_TOLERANCE
                      for b in layout["blockages"]) for h in halo_boxes)
    report.check("halo blockages", covered,
                 f"{len(layout['blockages'])} placement blockages for {len(halo_boxes)} blocks")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    # PINS
    signal_pins = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    sides = {}
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            sides[name] = "unplaced"
            continue
        _, px1, py1, px2, py2 = pin["shapes"][0]
        if py1 <= y0 + GRID_TOLERANCE:
            sides[name] = "S"
        elif py2 >= y1 - GRID_TOLERANCE:
            sides[name] = "N"
        elif px1 <= x0 + GRID_TOLERANCE:
            sides[name] = "W"
        elif px2 >= x1 - GRID_TOLERANCE:
            sides[name] = "E"
        else:
            sides[name] = "inside"
    wrong = sorted(n for n, side in sides.items() if side not in ("N", "S"))
    report.check("pins on the north and south edges only", not wrong,
                 f"{len(signal_pins)} pins, {len(wrong)} elsewhere" +
                 (f" (first {wrong[0]} on {sides[wrong[0]]})" if wrong else ""))

    def pin_x(name):
        shape = signal_pins[name]["shapes"][0]
        return (shape[1] + shape[3]) / 2

    expected = south_order(level)
    south = sorted((n for n, s in sides.items() if s == "S"), key=pin_x)
    report.check("south pin order", south == expected,
                 f"{len(south)} south pins" + ("" if south == expected else
                 f", first difference at {next((i for i, (a, b) in enumerate(zip(south, expected)) if a != b), min(len(south), len(expected)))}"))
    north = sorted((n for n, s in sides.items() if s == "N"), key=pin_x)
    if level == "lpc_path":
        far = [n for n in north if pin_x(n) - x0 > floorplan.north_pin_span()]
        report.check(f"north pins within the western {floorplan.north_pin_span():.0f} um", not far,
                     f"{len(north)} north pins, easternmost at {max(map(pin_x, north)) - x0:.1f} um")
    else:
        ring_in = {n for n in north if n.startswith("ring_in_")}
        ring_out = {n for n in north if n.startswith("ring_out_")}
        report.check("ring input at the west end", set(north[:len(ring_in)]) == ring_in,
                     f"westmost north pin {north[0]}")
        report.check("ring output at the east end", set(north[-len(ring_out):]) == ring_out,
                     f"eastmost north pin {north[-1]}")
        offsets = [abs(pin_x(n) - (x0 + x1) / 2) for n in ("clk", "rst_n")]
        report.check("clock and reset at the center", max(offsets) <= 0.02 * width,
                     f"{max(offsets):.1f} um from the center line")
        over = [n for n in north for b in blocks.values()
                if b["master"] != floorplan.PARTITION
                and outline(b, masters)[0] <= pin_x(n) <= outline(b, masters)[2]]
        report.check("no top pin over a top macro", not over,
                     f"{len(over)} pins" + (f" (first {over[0]})" if over else ""))

    # MACROS
    problems = []
    for name, block in sorted(blocks.items()):
        box = outline(block, masters)
        if block["master"] == floorplan.PARTITION:
            if block["orient"] != "N":
                problems.append(f"{name} is {block['orient']}, not R0")
            continue
        side = pin_side(block, masters)
        if block["master"] == floorplan.SRAM_64X64:
            facing = "E" if (box[0] + box[2]) / 2 < (x0 + x1) / 2 else "W"
            edge = box[0] - core[0] if facing == "E" else core[2] - box[2]
            if edge > halo:
                problems.append(f"{name} is {edge:.1f} um off its edge")
        elif level == "lpc_top" or re.search(r"capt", name, re.I):
            facing = "S"
            if core[3] - box[3] > floorplan.ROW_HEIGHT:
                problems.append(f"{name} is off the north edge")
        else:
            facing = "N"
        if side != facing:
            problems.append(f"{name} has its pins {side}, not {facing}")
    report.check("macro orientations and places", not problems,
                 f"{len(blocks)} blocks" + (f": {'; '.join(problems)}" if problems else ""))

    if level == "lpc_top":
        # R8: no top macro above a partition's north pins
        clashes = []
        for name, block in blocks.items():
            if block["master"] != floorplan.PARTITION:
                continue
            master = masters[block["master"]]
            top_edge = block["y"] + master["height"]
            for pin, data in master["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                for _, *rect in data["rects"]:
                    px1, _, px2, py2 = floorplan.placed_rect(rect, "R0", master,
                                                             (block["x"], block["y"]))
                    if py2 < top_edge - GRID_TOLERANCE:
                        continue
                    for other, macro in blocks.items():
                        mbox = outline(macro, masters)
                        if macro["master"] != floorplan.PARTITION and mbox[1] >= top_edge and \
                                mbox[0] - halo < px2 and px1 < mbox[2] + halo:
                            clashes.append(f"{other} over {name}/{pin}")
        report.check("no top macro over a partition pin (R8)", not clashes,
                     f"{len(clashes)} clashes" + (f" (first {clashes[0]})" if clashes else ""))

    # SCAN CHAINS
    check_chains(layout, masters, config, report)

    # ROUTING LAYERS
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("signal routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"{low} to {high}, within Metal1 to Metal5")
    pin_layers = {shape[0] for p in signal_pins.values() for shape in p["shapes"]}
    report.check("signal pin layers", pin_layers <= set(SIGNAL_LAYERS),
                 f"{', '.join(sorted(pin_layers))}")
    supply_layers = {shape[0] for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND")
                     for shape in p["shapes"]}
    report.check("supply pin layer", supply_layers == {SUPPLY_LAYER[level]},
                 f"{', '.join(sorted(supply_layers)) or 'none'}, expected {SUPPLY_LAYER[level]}")
    if level == "lpc_path":
        report.check("no partition grid above TopMetal1", "TopMetal2" not in layout["special_layers"],
                     f"{', '.join(sorted(layout['special_layers']))}")

    print(f"{report.passed} passed, {report.failed} failed, {report.open} open")
    sys.exit(1 if report.failed else 0)


# CHAIN TRACING

def check_chains(layout, masters, config, report):
    components = layout["components"]
    nets = layout["nets"]
    drivers, loads = {}, {}
    net_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net
            if comp == "PIN":
                sink = layout["pins"].get(pin, {}).get("direction") == "OUTPUT"
            else:
                terms = masters[components[comp]["master"]]["pins"]
                sink = terms.get(pin, {}).get("direction") != "OUTPUT"
            if sink:
                loads.setdefault(net, []).append((comp, pin))
            else:
                drivers[net] = (comp, pin)

    def is_flop(comp):
        return comp in components and re.match(r"sg13g2_s?df", components[comp]["master"])

    def is_repeater(comp):
        return comp in components and re.match(
            r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", components[comp]["master"])

    def source(net):
        # the port, flop or other cell behind buffers and clock gates
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if not driver:
                return ("none", None)
            comp, pin = driver
            if comp == "PIN":
                return ("port", pin)
            master = components[comp]["master"]
            if "gcp" in master:
                net = net_of.get((comp, "CLK"))
            elif is_repeater(comp):
                net = next((net_of[(comp, p)] for p in ("A",) if (comp, p) in net_of), None)
            elif is_flop(comp):
                return ("flop", comp)
            elif master.startswith("sg13g2_tie"):
                return ("tie", comp)
            else:
                return ("cell", comp)
        return ("none", None)

    # An unused spare flop drives nothing and joins a chain only when an ECO
    # uses it.
    def unused_spare(comp):
        return comp.startswith("spare_") and (comp, "Q") not in net_of

    spares = sorted(c for c in components if is_flop(c) and unused_spare(c))
    flops = sorted(c for c in components if is_flop(c) and not unused_spare(c))
    plain = [c for c in flops if not components[c]["master"].startswith("sg13g2_sdf")]
    report.check("every flop a scan flop", not plain,
                 f"{len(flops)} flops, {len(plain)} without scan" + (f" (first {plain[0]})" if plain else ""))
    domain = {c: source(net_of.get((c, "CLK"))) for c in flops}

    def next_flops(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in loads.get(current, []):
                if comp == "PIN":
                    found.append(("port", pin))
                elif pin == "SCD" and is_flop(comp):
                    found.append(("flop", comp))
                elif is_repeater(comp) and pin == "A":
                    stack.append(net_of.get((comp, "X")) or net_of.get((comp, "Y")))
        return found

    plan = re.findall(r"(\w+)\s+(\{[^}]*\}|\d+)", config.get("SCAN_CHAINS", ""))
    expected = {int(index): clock for clock, group in plan for index in re.findall(r"\d+", group)}
    visited = set()
    problems = []
    lengths = {}
    for index, clock in sorted(expected.items()):
        start = layout["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        hops = next_flops(start) if start else []
        while True:
            targets = [t for t in hops if t[0] == "flop"]
            ends = [t for t in hops if t[0] == "port" and t[1].startswith("scan_out")]
            if len(targets) == 1 and targets[0][1] not in visited:
                flop = targets[0][1]
                visited.add(flop)
                chain.append(flop)
                hops = next_flops(net_of.get((flop, "Q")))
                continue
            if ends and not targets:
                if ends[0][1] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {ends[0][1]}")
                break
            problems.append(f"chain {index} breaks after {len(chain)} flops")
            break
        lengths[index] = len(chain)
        clocks = {domain[f] for f in chain}
        if clocks != {("port", clock)}:
            problems.append(f"chain {index} is clocked by {sorted(str(c[1]) for c in clocks)}, not {clock}")
        if chain:
            kind, driver = source(net_of.get((chain[-1], "D")))
            front = kind in ("port", "tie") or (kind == "flop" and domain.get(driver) != domain[chain[-1]])
            if front:
                problems.append(f"chain {index} ends on {chain[-1]}, which samples a {kind}")
    report.check("scan chains stitched", not problems and len(visited) == len(flops),
                 f"{len(lengths)} chains holding {len(visited)} of {len(flops)} flops, "
                 f"{len(spares)} unused spare flops apart" +
                 (f": {'; '.join(problems[:4])}" if problems else ""))
    longest = max(lengths.values()) if lengths else 0
    report.check(f"chains of at most {MAX_CHAIN} flops", 0 < longest <= MAX_CHAIN,
                 f"longest {longest}, lengths {', '.join(str(lengths[i]) for i in sorted(lengths))}")


if __name__ == "__main__":
    main()
