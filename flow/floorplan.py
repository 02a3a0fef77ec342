#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

# GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_INSET_X = 10 * SITE_WIDTH
CORE_INSET_Y = 2 * ROW_HEIGHT

# TARGETS
UTILIZATION = 0.52
TOP_ASPECT = 2.0

# MACROS
SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_256X32 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITION = "lpc_path"

# Each role is found by its master and a pattern on the instance path.
PARTITION_ROLES = {
    "bank_a": (SRAM_64X64, r"bank_?a|coef_?a|mac_?a"),
    "bank_b": (SRAM_64X64, r"bank_?b|coef_?b|mac_?b"),
    "history": (SRAM_256X32, r"hist"),
    "capture": (SRAM_256X32, r"capt"),
}
TOP_ROLES = {
    "reference": (SRAM_256X32, r"reference|ref_?hist"),
    "error": (SRAM_256X32, r"capt"),
}

# RELEASED OUTLINE
# Chip integration holds the abstracts of release 1.0, so the partition keeps
# the core of 330 rows and 1,543 sites that the frozen RTL gave at 52%. Later
# netlists only report their utilization on it. It stays the default outline;
# the derived one is chosen by the floorplan step's outline setting.
PARTITION_ROWS = 330
PARTITION_SITES = 1543

# DERIVED OUTLINE
# The search runs over these row and site counts, with the partition's die
# inside the specification's die area and the top's inside its own.
SEARCH_ROWS = range(300, 361)
SEARCH_SITES = range(1450, 1651)
PARTITION_DIE_MAX = 950000.0
TOP_DIE_MAX = 4820000.0

# PARTITION SIZES
SOUTH_STRIP = 30.24          # port registers under the banks
MACRO_GAP = 11.34            # bank top to history bottom
BAND_MIN = 150.0             # alignment, correlator and ring node
PIN_MARGIN = 12.0            # pins kept off the die corners

# TOP SIZES
# The channels and the west margin are plain: the partitions' halos and the
# core inset, with room only for repeaters along the west edge. Placeable
# area there would count toward the top's utilization but lie far from the
# logic, which belongs in the north band.
TOP_SOUTH_STRIP = 8 * ROW_HEIGHT
TOP_WEST_MARGIN = 42 * SITE_WIDTH
TOP_CHANNEL = 42 * SITE_WIDTH
TOP_NORTH_BAND_MIN = 47 * ROW_HEIGHT

# POWER GRID
STRAP_WIDTH = 2.2            # partition TopMetal1 straps
STRAP_PITCH = 50.4
STRAP_MARGIN = 0.3
SUPPLY_NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}

# PINS
PIN_PITCH = 2 * SITE_WIDTH
PIN_LAYERS = ("Metal2", "Metal4")
PIN_SIZE = (0.20, 1.00)


class FloorplanError(Exception):
    pass


def fail(message):
    raise FloorplanError(message)


def snap_down(value, grid):
    return round(int(value / grid + 1e-6) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid - 1e-6)
    if steps * grid < value - 1e-6:
        steps += 1
    return round(steps * grid, 4)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = []
                for port in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    for rect in re.finditer(r"RECT\s+([-\d.\s]+);", port.group(2)):
                        x1, y1, x2, y2 = map(float, rect.group(1).split())
                        rects.append((port.group(1), x1, y1, x2, y2))
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects,
                                      "direction": direction.group(1) if direction else "INPUT"}
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def signal_pin_side(master):
    # Side of the unrotated outline that holds the signal pins.
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    if not xs:
        fail("macro without signal pins")
    distance = {
        "S": max(ys),
        "N": master["height"] - min(ys),
        "W": max(xs),
        "E": master["width"] - min(xs),
    }
    return min(distance, key=distance.get)


# Signal pin side after an orientation, in OpenROAD's names.
ORIENTED_SIDE = {
    "R0": {"S": "S", "N": "N", "W": "W", "E": "E"},
    "R90": {"S": "E", "E": "N", "N": "W", "W": "S"},
    "R180": {"S": "N", "N": "S", "W": "E", "E": "W"},
    "R270": {"S": "W", "W": "N", "N": "E", "E": "S"},
    "MX": {"S": "N", "N": "S", "W": "W", "E": "E"},
    "MY": {"S": "S", "N": "N", "W": "E", "E": "W"},
}


def orientation_for(master, side):
    native = signal_pin_side(master)
    for orient in ("R0", "MX", "MY", "R180", "R90", "R270"):
        if ORIENTED_SIDE[orient][native] == side:
            return orient
    fail(f"no orientation puts the pins {side}")


def oriented_size(master, orient):
    if orient in ("R90", "R270"):
        return master["height"], master["width"]
    return master["width"], master["height"]


# NETLIST

def read_netlist(path, masters):
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(",
                             Path(path).read_text(), re.M):
        master, name = match.group(1), match.group(2)
        if master in masters or master == PARTITION:
            cells[name.lstrip("\\")] = master
    if not cells:
        fail(f"no library cell found in {path}")
    return cells


def scan_twin(master):
    return re.sub(r"^sg13g2_df", "sg13g2_sdf", master)


def cell_area(cells, masters):
    # Standard cells only, each flop at the size of its scan twin.
    area = 0.0
    for master in cells.values():
        if master == PARTITION or masters[master]["class"] != "CORE":
            continue
        twin = masters.get(scan_twin(master), masters[master])
        area += twin["width"] * twin["height"]
    return area


# UTILIZATION
# One figure at both levels, in this generator and in the floorplan check:
# the standard-cell area at the start of global placement, spare cells
# included, over the placeable area. At that point the flops are scan flops,
# and the floorplan step has given every tied input a tie cell of its own,
# except the clock gates' test enables, which the scan step joins to the scan
# enable. The spare islands are placed later, before detailed placement, and
# are counted as the spare step will place them.

TIE_CELL = re.compile(r"^\s*(sg13g2_tie(?:hi|lo))\s+(\S+)\s*\(\s*\.L_(?:HI|LO)\(\s*(\S+?)\s*\)\s*\)", re.M)


def tied_inputs(text):
    # Tie master and number of inputs on each tie cell's net
    found = []
    for master, _, net in TIE_CELL.findall(text):
        name = re.escape(net)
        uses = len(re.findall(rf"(?<![\w$]){name}(?![\w$])", text))
        declared = len(re.findall(rf"^\s*wire\s+{name}\s*;", text, re.M))
        test_enables = len(re.findall(rf"\.SCE\(\s*{name}\s*\)", text))
        loads = uses - declared - 1 - test_enables
        if loads < 0:
            fail(f"cannot count the loads of tie net {net}")
        found.append((master, loads))
    return found


def start_area(path, cells, masters):
    # Cell area of the netlist with scan flops and one tie cell a tied input
    text = Path(path).read_text()
    area = 0.0
    for master in cells.values():
        if master == PARTITION or masters[master]["class"] != "CORE" or master.startswith("sg13g2_tie"):
            continue
        twin = masters.get(scan_twin(master), masters[master])
        area += twin["width"] * twin["height"]
    ties = 0
    for master, loads in tied_inputs(text):
        area += loads * masters[master]["width"] * masters[master]["height"]
        ties += loads
    return area, ties


def spare_area(path, masters, script, logic_per_island):
    # Islands and their area as the spare step places them: one island for
    # every logic_per_island logic cells of the netlist, buffers, ties and
    # macros aside, each with its cells and a low tie for every eight of
    # their data inputs.
    text = Path(path).read_text()
    logic = sum(1 for master in re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)
                if not re.match(r"sg13g2_(buf|tie|dlygate|antenna|fill|decap)", master))
    islands = math.ceil(logic / logic_per_island)
    listing = re.search(r"^set island_cells \{(.*?)^\}", Path(script).read_text(), re.S | re.M)
    fields = listing.group(1).split() if listing else []
    if not fields or len(fields) % 3:
        fail(f"no island list in {script}")
    area, inputs = 0.0, 0
    for kind, name, count in zip(fields[0::3], fields[1::3], fields[2::3]):
        if name not in masters:
            fail(f"no LEF for spare cell {name}")
        master = masters[name]
        area += int(count) * master["width"] * master["height"]
        if kind != "antenna":
            inputs += int(count) * sum(1 for pin, data in master["pins"].items()
                                       if data["direction"] == "INPUT" and data["use"] == "SIGNAL"
                                       and pin != "CLK")
    tie = masters["sg13g2_tielo"]
    area += math.ceil(inputs / 8) * tie["width"] * tie["height"]
    return islands * area, islands


def utilization_figures(path, cells, masters, spares):
    # The netlist's own area (cell_area) is kept beside the figure, as
    # earlier releases reported it.
    area, ties = start_area(path, cells, masters)
    spare, islands = spare_area(path, masters, *spares)
    return {"cell_area": round(cell_area(cells, masters), 1), "start_area": round(area, 1),
            "tie_cells": ties, "spare_area": round(spare, 1), "spare_islands": islands}


def find_role(cells, role, master, pattern):
    names = sorted(name for name, cell in cells.items() if cell == master)
    found = [name for name in names if re.search(pattern, name, re.I)]
    if len(found) != 1:
        fail(f"{role}: {len(found)} instances of {master} match /{pattern}/ among {names}")
    return found[0]


# GEOMETRY

def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (low + high) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (right - left) * (high - low)
    return area


def halo_box(block, halo, core):
    x1, y1, x2, y2 = block["box"]
    return (max(x1 - halo, core[0]), max(y1 - halo, core[1]),
            min(x2 + halo, core[2]), min(y2 + halo, core[3]))


def placeable_area(core, blocks, halo):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area - union_area([halo_box(block, halo, core) for block in blocks])


def block(role, master, orient, x, y, masters, pattern=None, instance=None):
    width, height = oriented_size(masters[master], orient)
    return {
        "role": role, "master": master, "orient": orient, "pattern": pattern,
        "instance": instance, "box": (round(x, 4), round(y, 4),
                                      round(x + width, 4), round(y + height, 4)),
    }


def transform(x, y, orient, width, height, origin):
    # Master coordinates to die coordinates for an outline whose lower left
    # corner lies at the origin.
    ox, oy = origin
    return {
        "R0": (ox + x, oy + y),
        "R90": (ox + height - y, oy + x),
        "R180": (ox + width - x, oy + height - y),
        "R270": (ox + y, oy + width - x),
        "MX": (ox + x, oy + height - y),
        "MY": (ox + width - x, oy + y),
    }[orient]


def placed_rect(rect, orient, master, origin):
    x1, y1 = transform(rect[0], rect[1], orient, master["width"], master["height"], origin)
    x2, y2 = transform(rect[2], rect[3], orient, master["width"], master["height"], origin)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# POWER GRID

def supply_windows(item, masters):
    # Stretches of a turned bank's Metal4 supply pins that a TopMetal1 strap
    # must cross to land on them.
    master = masters[item["master"]]
    windows = []
    for name, net in SUPPLY_NETS.items():
        for layer, *rect in master["pins"].get(name, {"rects": []})["rects"]:
            if layer != "Metal4":
                continue
            x1, _, x2, _ = placed_rect(rect, item["orient"], master, item["box"][:2])
            windows.append((net, round(x1, 4), round(x2, 4)))
    return sorted(set(windows))


def choose_grid(core, blocks, masters):
    windows = []
    for item in blocks:
        if item["orient"] in ("R90", "R270"):
            windows += supply_windows(item, masters)
    reach = STRAP_WIDTH / 2 + STRAP_MARGIN
    steps = int(20 / SITE_WIDTH)
    pitches = sorted((round(STRAP_PITCH + k * SITE_WIDTH, 4) for k in range(-steps, steps + 1)),
                     key=lambda pitch: abs(pitch - STRAP_PITCH))
    for pitch in pitches:
        best = None
        for tenth in range(int(pitch / 0.12)):
            offset = round(tenth * 0.12, 2)
            slack = float("inf")
            for net, low, high in windows:
                first = core[0] + offset + (pitch / 2 if net == "VSS" else 0.0)
                count = int((core[2] - first) / pitch) + 1
                margins = [min(c - low, high - c) - reach
                           for c in (first + k * pitch for k in range(count))]
                slack = min(slack, max(margins))
            if slack >= 0 and (best is None or slack > best[1]):
                best = (offset, slack)
        if best:
            return {"width": STRAP_WIDTH, "pitch": pitch, "offset": best[0]}
    fail("no TopMetal1 strap pitch reaches every bank supply pin")


# PARTITION

def partition_blocks(core, masters, halo, roles):
    bank = masters[SRAM_64X64]
    ram = masters[SRAM_256X32]
    x0, y0, x1, y1 = core
    west = orientation_for(bank, "E")
    east = orientation_for(bank, "W")
    bank_width, bank_height = oriented_size(bank, west)
    bank_y = snap_up(y0 + SOUTH_STRIP, ROW_HEIGHT)
    history_y = snap_up(bank_y + bank_height + MACRO_GAP, ROW_HEIGHT)
    ram_width, ram_height = oriented_size(ram, "R0")
    capture_y = snap_down(y1 - ram_height, ROW_HEIGHT)
    blocks = [
        block("bank_a", SRAM_64X64, west, x0, bank_y, masters, *roles["bank_a"]),
        block("bank_b", SRAM_64X64, east, snap_down(x1 - bank_width, SITE_WIDTH), bank_y,
              masters, *roles["bank_b"]),
        block("history", SRAM_256X32, orientation_for(ram, "N"), x0, history_y,
              masters, *roles["history"]),
        block("capture", SRAM_256X32, orientation_for(ram, "S"),
              snap_down(x1 - ram_width, SITE_WIDTH), capture_y, masters, *roles["capture"]),
    ]
    band = capture_y - (history_y + ram_height) - 2 * halo
    return blocks, band


def north_pins():
    return (["ring_in_frame"] + bus("ring_in_data", 8) + ["ring_clk", "ring_rst_n"]
             + ["ring_out_frame"] + bus("ring_out_data", 8)
             + bus("scan_in", 8) + bus("scan_out", 8) + ["test_mode", "scan_en", "mbist_mode"]
             + ["clk", "rst_n", "blk_start", "blk_apply", "blk_commit"]
             + ["bist_run", "bist_clear", "bist_done", "bist_men", "bist_wen", "bist_ren"]
             + bus("bist_addr", 8) + bus("bist_bg", 2) + ["bist_inv", "bist_cmp"]
             + ["upd_valid"] + bus("upd_tap", 4) + bus("upd_data", 32)
             + ["err_valid", "err_last"] + bus("err_tap", 4) + bus("err_index", 7)
             + bus("err_data", 32)
             + ["grad_valid"] + bus("grad_data", 48)
             + ["afb_valid", "afb_mark"] + bus("afb_data", 32))


def north_pin_span():
    # The western stretch of the north edge that holds the north pins: no
    # wider than the pins at their pitch, with a margin at both ends.
    return snap_up((len(north_pins()) - 1) * PIN_PITCH + 2 * PIN_MARGIN, SITE_WIDTH)


def partition_pins(die_width, die_height, blocks, halo):
    south = (["drv_valid"] + bus("drv_data", 32) + ["cor_valid"] + bus("cor_data", 32)
             + ["fb_valid"] + bus("fb_data", 24))
    north = north_pins()
    banks = [b["box"] for b in blocks if b["role"] in ("bank_a", "bank_b")]
    south_low = max(box[2] for box in banks if box[0] < die_width / 2) + halo + PIN_MARGIN
    south_high = min(box[0] for box in banks if box[0] > die_width / 2) - halo - PIN_MARGIN
    pins = spread(south, "S", south_low, south_high, 0.0)
    pins += spread(north, "N", PIN_MARGIN, north_pin_span() - PIN_MARGIN, die_height,
                   pitch=PIN_PITCH)
    return pins


def spread(names, side, low, high, y, pitch=None):
    if pitch is None:
        pitch = snap_down((high - low) / max(len(names) - 1, 1), SITE_WIDTH)
    if pitch < PIN_PITCH or low + pitch * (len(names) - 1) > high + 1e-6:
        fail(f"{len(names)} pins do not fit between {low:.2f} and {high:.2f}")
    start = snap_up(low, SITE_WIDTH)
    return [{"name": name, "side": side, "x": round(start + index * pitch, 4), "y": y,
             "layer": PIN_LAYERS[index % 2]}
            for index, name in enumerate(names)]


def partition_layout(rows, sites, masters, halo, roles):
    core = (CORE_INSET_X, CORE_INSET_Y,
            round(CORE_INSET_X + sites * SITE_WIDTH, 4),
            round(CORE_INSET_Y + rows * ROW_HEIGHT, 4))
    die = (round(core[2] + CORE_INSET_X, 4), round(core[3] + CORE_INSET_Y, 4))
    blocks, band = partition_blocks(core, masters, halo, roles)
    return core, die, blocks, band, placeable_area(core, blocks, halo)


def size_partition(masters, halo, roles, figures, rows, sites):
    core, die, blocks, band, free = partition_layout(rows, sites, masters, halo, roles)
    if band < BAND_MIN:
        fail(f"{rows} rows by {sites} sites leave no band for the logic")
    return {
        "level": PARTITION, "rows": rows, "sites": sites, "die": die, "core": core,
        "blocks": blocks, "grid": choose_grid(core, blocks, masters),
        **figures,
        "placeable_area": round(free, 1),
        "utilization": round((figures["start_area"] + figures["spare_area"]) / free, 4),
        "band": round(band, 2),
        "pins": partition_pins(die[0], die[1], blocks, halo),
    }


def deviation(utilization):
    # Distance from the target in the tenths of a point that are reported
    return round(abs(round(100 * utilization, 1) - 100 * UTILIZATION), 1)


def search_outline(masters, halo, roles, figures, top_roles, top_figures):
    # Every outline whose partition fits its die area and keeps its band and
    # pins, with the top that follows from it inside the top's die area,
    # ranked by the level further from 52%, then the nearer one, then the
    # wider north band.
    ranked = []
    for rows in SEARCH_ROWS:
        for sites in SEARCH_SITES:
            core, die, blocks, band, free = partition_layout(rows, sites, masters, halo, roles)
            if die[0] * die[1] > PARTITION_DIE_MAX or band < BAND_MIN:
                continue
            top = size_top(die, masters, halo, top_roles, top_figures)
            if top["die"][0] * top["die"][1] > TOP_DIE_MAX:
                continue
            partition = (figures["start_area"] + figures["spare_area"]) / free
            worse, nearer = sorted((deviation(partition), deviation(top["utilization"])), reverse=True)
            ranked.append({"key": (worse, nearer, -top["north_band"], rows, sites),
                           "rows": rows, "sites": sites, "die": die,
                           "partition_utilization": round(partition, 4),
                           "top_utilization": top["utilization"], "north_band": top["north_band"],
                           "top_die": top["die"]})
    ranked.sort(key=lambda item: item["key"])
    # The first whose power grid and pins can be built
    for item in ranked:
        try:
            plan = size_partition(masters, halo, roles, figures, item["rows"], item["sites"])
            top = size_top(plan["die"], masters, halo, top_roles, top_figures)
            top_pins(top, plan)
        except FloorplanError:
            continue
        plan["search"] = {"candidates": len(ranked),
                          "ranked": [{k: v for k, v in c.items() if k != "key"} for c in ranked[:8]]}
        return plan
    fail("no outline in the search range can be built")


# TOP

def size_top(partition_die, masters, halo, roles, figures):
    width, height = partition_die
    row_width = TOP_WEST_MARGIN + 4 * width + 3 * TOP_CHANNEL
    core_height = snap_up(TOP_SOUTH_STRIP + height + TOP_NORTH_BAND_MIN, ROW_HEIGHT)
    core_width = snap_up(TOP_ASPECT * (core_height + 2 * CORE_INSET_Y) - 2 * CORE_INSET_X,
                         SITE_WIDTH)
    # Where the row of partitions is the wider, it sets the width, and the
    # north band grows to keep the outline 2:1.
    while core_width < row_width:
        core_height = round(core_height + ROW_HEIGHT, 4)
        core_width = snap_up(TOP_ASPECT * (core_height + 2 * CORE_INSET_Y) - 2 * CORE_INSET_X,
                             SITE_WIDTH)
    core = (CORE_INSET_X, CORE_INSET_Y, round(CORE_INSET_X + core_width, 4),
            round(CORE_INSET_Y + core_height, 4))
    die = (round(core[2] + CORE_INSET_X, 4), round(core[3] + CORE_INSET_Y, 4))
    origin_y = round(core[1] + TOP_SOUTH_STRIP, 4)
    blocks = []
    for index in range(4):
        x = round(core[0] + TOP_WEST_MARGIN + index * (width + TOP_CHANNEL), 4)
        blocks.append({"role": f"path{index}", "master": PARTITION, "orient": "R0",
                       "pattern": rf"u_path{index}$", "instance": f"u_path{index}",
                       "box": (x, origin_y, round(x + width, 4), round(origin_y + height, 4))})
    ram = masters[SRAM_256X32]
    south = orientation_for(ram, "S")
    ram_width, ram_height = oriented_size(ram, south)
    ram_y = snap_down(core[3] - ram_height, ROW_HEIGHT)
    # The reference history sits over partition 0's eastern stretch. Over
    # partition 1, next to the error capture, global routing of the placed
    # top overflowed on 7,330 tracks, against 813 over partition 0.
    for role, index in (("reference", 0), ("error", 2)):
        east_edge = blocks[index]["box"][2]
        pattern, instance = (roles[role] if roles else (None, None))
        blocks.append(block(role, SRAM_256X32, south, snap_down(east_edge - ram_width, SITE_WIDTH),
                            ram_y, masters, pattern, instance))
    free = placeable_area(core, blocks, halo)
    return {
        "level": "lpc_top", "die": die, "core": core, "blocks": blocks,
        **figures,
        "placeable_area": round(free, 1),
        "utilization": round((figures["start_area"] + figures["spare_area"]) / free, 4),
        "north_band": round(core[3] - blocks[0]["box"][3], 2),
        "east_margin": round(core[2] - blocks[3]["box"][2], 2),
        "channels": top_channels(core, blocks[:4]),
    }


def top_channels(core, paths):
    # The west margin, the channels and the east margin beside the partitions
    low, high = paths[0]["box"][1], paths[0]["box"][3]
    edges = [core[0]] + [x for path in paths for x in (path["box"][0], path["box"][2])] + [core[2]]
    return [(round(left, 4), low, round(right, 4), high)
            for left, right in zip(edges[0::2], edges[1::2]) if right - left > TOP_CHANNEL / 2]


def top_pins(top, partition):
    die_width = top["die"][0]
    paths = [b for b in top["blocks"] if b["master"] == PARTITION]
    macros = [b for b in top["blocks"] if b["master"] != PARTITION]
    pins = []

    # south: drive at the west end, then each path under its own pins
    drive = ["drv_valid"] + bus("drv_data", 32)
    pins += spread(drive, "S", top["core"][0] + PIN_MARGIN,
                   top["core"][0] + PIN_MARGIN + len(drive) * PIN_PITCH, 0.0, pitch=PIN_PITCH)
    for index, path in enumerate(paths):
        for pin in partition["pins"]:
            if pin["side"] != "S" or pin["name"].startswith("drv_"):
                continue
            name = re.sub(r"^(cor|fb)_", rf"\g<1>{index}_", pin["name"])
            pins.append({"name": name, "side": "S", "x": round(path["box"][0] + pin["x"], 4),
                         "y": 0.0, "layer": pin["layer"]})

    # north: ring ends, scan above each path, clock and controls at the center
    height = top["die"][1]
    ring_in = ["ring_in_frame"] + bus("ring_in_data", 8)
    pins += spread(ring_in, "N", PIN_MARGIN, PIN_MARGIN + len(ring_in) * PIN_PITCH, height,
                   pitch=PIN_PITCH)
    ring_out = ["ring_out_frame"] + bus("ring_out_data", 8)
    east = die_width - PIN_MARGIN - len(ring_out) * PIN_PITCH
    pins += spread(ring_out, "N", east, die_width - PIN_MARGIN, height, pitch=PIN_PITCH)
    for index, path in enumerate(paths):
        names = []
        for bit in range(8 * index, 8 * index + 8):
            names += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
        local = [p["x"] for p in partition["pins"] if p["name"].startswith("scan_")]
        start = path["box"][0] + min(local)
        pins += spread(names, "N", start, start + len(names) * PIN_PITCH, height,
                       pitch=PIN_PITCH)
    # The clock and reset pins take the middle of the channel between paths
    # 1 and 2, the one nearest the die's center.
    center = snap_down((paths[1]["box"][2] + paths[2]["box"][0]) / 2, SITE_WIDTH)
    pins += spread(["clk", "rst_n"], "N", center - PIN_PITCH, center + PIN_PITCH, height,
                   pitch=PIN_PITCH)
    controls = ["ring_clk", "ring_rst_n", "test_mode", "scan_en", "mbist_mode"]
    for bit in range(32, 40):
        controls += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    start = center + 2 * PIN_PITCH
    pins += spread(controls, "N", start, start + len(controls) * PIN_PITCH, height,
                   pitch=PIN_PITCH)

    for pin in pins:
        if pin["side"] != "N":
            continue
        for macro in macros:
            if macro["box"][0] - PIN_MARGIN <= pin["x"] <= macro["box"][2] + PIN_MARGIN:
                fail(f"top pin {pin['name']} lies over the {macro['role']} macro")
    return pins


# OUTPUT

def tcl_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_tcl(path, plan):
    lines = []
    for item in plan["blocks"]:
        if item["master"] == PARTITION and plan["level"] == PARTITION:
            continue
        x1, y1 = item["box"][:2]
        lines += [
            f"# {item['role'].replace('_', ' ')}",
            f"set inst [find_block {item['master']} {{{item['pattern']}}}]",
            f"place_block $inst {item['orient']} {tcl_number(x1)} {tcl_number(y1)}",
            "",
        ]
    if plan.get("channels"):
        lines += ["# CHANNELS",
                  "# The margins and channels beside the partitions carry wires. Soft",
                  "# blockages keep logic out of them and leave room for repeaters."]
        for box in plan["channels"]:
            lines.append(f"create_blockage -soft -region {{{' '.join(tcl_number(v) for v in box)}}}")
        lines.append("")
    lines.append("# PINS")
    for pin in plan["pins"]:
        lines.append(
            f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
            f"-location {{{tcl_number(pin['x'])} {tcl_number(pin['y'])}}} "
            f"-pin_size {{{tcl_number(PIN_SIZE[0])} {tcl_number(PIN_SIZE[1])}}} "
            f"-force_to_die_boundary")
    path.write_text("\n".join(lines) + "\n")


def write_make(path, plan):
    die, core = plan["die"], plan["core"]
    path.write_text(
        f"export DIE_AREA = 0 0 {tcl_number(die[0])} {tcl_number(die[1])}\n"
        f"export CORE_AREA = {' '.join(tcl_number(v) for v in core)}\n")


def input_key(arguments, files):
    digest = hashlib.sha256(Path(__file__).read_bytes())
    digest.update(repr(sorted(vars(arguments).items())).encode())
    for name in files:
        digest.update(Path(name).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, "lpc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-plan", help="floorplan.json of the partition")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--spare-script", required=True, help="the spare step, for its island list")
    parser.add_argument("--spare-logic-cells", type=int, required=True,
                        help="logic cells for each spare island")
    parser.add_argument("--outline", choices=["released", "derived"], default="released",
                        help="release 1.0's partition core, or the one that the search derives")
    parser.add_argument("--top-netlist", help="the top's netlist, which the search reads")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if arguments.level != PARTITION and not arguments.partition_plan:
        fail("the top needs the partition's floorplan.json")
    derived = arguments.level == PARTITION and arguments.outline == "derived"
    if derived and not arguments.top_netlist:
        fail("the derived outline needs the top's netlist")
    inputs = [arguments.netlist, arguments.spare_script] + arguments.lef
    inputs += [name for name in (arguments.partition_plan,) if name]
    inputs += [arguments.top_netlist] if derived else []
    for name in inputs:
        if not os.path.exists(name):
            fail(f"missing input {name}")
    key = input_key(arguments, inputs)
    if (out / "inputs.key").exists() and (out / "inputs.key").read_text() == key:
        return
    out.mkdir(parents=True, exist_ok=True)

    masters = read_lef(arguments.lef)
    cells = read_netlist(arguments.netlist, masters)
    spares = (arguments.spare_script, arguments.spare_logic_cells)
    figures = utilization_figures(arguments.netlist, cells, masters, spares)
    if arguments.level == PARTITION:
        roles = {role: (pattern, find_role(cells, role, master, pattern))
                 for role, (master, pattern) in PARTITION_ROLES.items()}
        if derived:
            top_cells = read_netlist(arguments.top_netlist, masters)
            top_roles = {role: (pattern, find_role(top_cells, role, master, pattern))
                         for role, (master, pattern) in TOP_ROLES.items()}
            top_figures = utilization_figures(arguments.top_netlist, top_cells, masters, spares)
            plan = search_outline(masters, arguments.halo, roles, figures, top_roles, top_figures)
        else:
            plan = size_partition(masters, arguments.halo, roles, figures,
                                  PARTITION_ROWS, PARTITION_SITES)
    else:
        partition = json.loads(Path(arguments.partition_plan).read_text())
        if PARTITION in masters:
            size = (masters[PARTITION]["width"], masters[PARTITION]["height"])
            if any(abs(a - b) > 0.001 for a, b in zip(size, partition["die"])):
                fail(f"the partition's abstract is {size[0]} x {size[1]} um, "
                     f"its floorplan {partition['die'][0]} x {partition['die'][1]} um")
        roles = {role: (pattern, find_role(cells, role, master, pattern))
                 for role, (master, pattern) in TOP_ROLES.items()}
        plan = size_top(tuple(partition["die"]), masters, arguments.halo, roles, figures)
        plan["pins"] = top_pins(plan, partition)
        plan["partition_die"] = partition["die"]
        plan["partition_pins"] = partition["pins"]

    plan["outline"] = arguments.outline
    plan["halo"] = arguments.halo
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(out / "placement.tcl", plan)
    write_make(out / "outline.mk", plan)
    if "grid" in plan:
        grid = plan["grid"]
        (out / "grid.tcl").write_text(
            f"set strap_width {tcl_number(grid['width'])}\n"
            f"set strap_pitch {tcl_number(grid['pitch'])}\n"
            f"set strap_offset {tcl_number(grid['offset'])}\n")
    (out / "inputs.key").write_text(key)
    die = plan["die"]
    print(f"{arguments.level}: {arguments.outline} outline, die {die[0]:.2f} x {die[1]:.2f} um, "
          f"cells at the start of global placement {plan['start_area']:.0f} um2 "
          f"({plan['tie_cells']} tie cells) and spares {plan['spare_area']:.0f} um2, "
          f"placeable {plan['placeable_area']:.0f} um2, utilization {100 * plan['utilization']:.1f}%",
          file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except FloorplanError as error:
        sys.exit(f"floorplan: {error}")
