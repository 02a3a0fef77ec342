#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
ALLOWANCE = 1.1  # a ratio up to 220 against the limit of 200 stands
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]
SHOWN = 60


class Failure(Exception):
    pass


# STRICT DECK
# The kit's deck passes any net that reaches diffusion (a diode or a driver),
# even where only a higher metal joins it. The strict copy judges every net
# as one without a diode, and leaves out a layer's area only where diffusion
# is already joined through that layer.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def strict_deck(kit_deck, path):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise Failure(f"{kit_deck} has changed: '{old}' is found {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        raise Failure(f"{kit_deck} has changed: its script_dir is set {count} times, not once")
    path.write_text(text)


# PARTITIONS IN THE TOP GDS
def same_cell(one, other):
    """Same masks, labels and placed cells, with a repeated shape or placement read once."""
    layers = {(info.layer, info.datatype) for cell in (one, other) for info in cell.layout().layer_infos()}
    for number, purpose in layers:
        pair = [(cell, cell.layout().find_layer(number, purpose)) for cell in (one, other)]
        regions = [db.Region(cell.shapes(layer)) if layer is not None else db.Region() for cell, layer in pair]
        if not (regions[0] ^ regions[1]).is_empty():
            return False
        labels = [{(text.string, text.x, text.y) for text in db.Texts(cell.shapes(layer)).each()} if layer is not None else set()
                  for cell, layer in pair]
        if labels[0] != labels[1]:
            return False
    placed = [{(instance.cell.name, str(trans)) for instance in cell.each_inst() for trans in instance.cell_inst.each_cplx_trans()}
              for cell in (one, other)]
    return placed[0] == placed[1]


def differs(top_layout, partition_layout, partition_top):
    for index in [partition_top.cell_index(), *partition_top.called_cells()]:
        cell = partition_layout.cell(index)
        if not top_layout.has_cell(cell.name):
            return f"lacks cell {cell.name}"
        if not same_cell(top_layout.cell(cell.name), cell):
            return f"holds a different cell {cell.name}"
    return None


def drawn(layout, cell):
    """Whether the cell holds any diffusion or poly, as a streamed layout does and an abstract doesn't."""
    for number in (1, 5):
        layer = layout.find_layer(number, 0)
        if layer is not None and not cell.bbox(layer).empty():
            return True
    return False


def with_partitions(gds, top, partitions, work):
    if not partitions:
        return gds
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(top):
        raise Failure(f"{gds} has no cell {top}")
    missing = []
    for path in partitions:
        partition_layout = db.Layout()
        partition_layout.read(str(path))
        partition_top = partition_layout.top_cell()
        name = partition_top.name
        if not layout.has_cell(name) or not drawn(layout, layout.cell(name)):
            missing.append(path)
            print(f"antenna-strict: {gds} holds no layout of {name}, merged from {path}")
            continue
        fault = differs(layout, partition_layout, partition_top)
        if fault:
            raise Failure(f"{gds} is stale against {path}: it {fault}")
        print(f"antenna-strict: {gds} holds {name} as in {path}")
    if not missing:
        return gds

    # Cells of the same name are added to, as the flow's own GDS merge does.
    # A shape that both copies hold is then read twice, which the deck merges.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in missing:
        layout.read(str(path), options)
    merged = work / f"{top}_merged.gds"
    layout.cell(top).write(str(merged))
    return merged


# REPORT DATABASE
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise Failure(f"{path} is not a readable report: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Failure(f"{path} is not a report database")

    limits = {}
    for category in root.iter("category"):
        name, description = category.findtext("name"), category.findtext("description") or ""
        found = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$", description)
        if name:
            limits[name.strip("'")] = float(found.group(1)) if found else None

    items = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or top
        shape, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\]\s*\w+:\s*(\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif shape is None and re.match(r"(polygon|box|path|edge-pair|edge|text): ", text):
                shape = numbers(text.split(":", 1)[1])
        if category not in limits or shape is None:
            raise Failure(f"{path} holds an item that can't be read (category '{category}')")
        xs, ys = shape[0::2], shape[1::2]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        items.append((category, cell, centre, values))
    return limits, items


# RATIOS
def cumulative(category, values):
    """The rule's ratio for a cumulative category, and the layer adding most to it."""
    for prefix, steps in (("Ant.b_", METALS), ("Ant.e_", METALS), ("Ant.d_", VIAS), ("Ant.f_", VIAS)):
        if category.startswith(prefix):
            layer = category[len(prefix):]
            names = [name for name, _ in steps]
            if layer not in names:
                return None, None
            shares = [(values.get(f"{key}_ratio"), name) for name, key in steps[:names.index(layer) + 1]]
            if any(share is None for share, _ in shares):
                raise Failure(f"an item of {category} lacks its per-layer ratios")
            return sum(share for share, _ in shares), max(shares)
    return None, None


def judge(limits, items):
    faults, standing, summary = [], 0, {}
    for category, cell, centre, values in items:
        ratio, largest = cumulative(category, values)
        limit = limits[category]
        row = summary.setdefault(category, {"limit": limit, "over": 0, "standing": 0, "worst": None})
        if ratio is not None:
            row["worst"] = ratio if row["worst"] is None else max(row["worst"], ratio)
        if ratio is not None and limit is not None and ratio <= limit * ALLOWANCE:
            row["standing"] += 1
            standing += 1
            continue
        row["over"] += 1
        faults.append((category, ratio, limit, cell, centre, largest))
    return faults, standing, summary


# An item in a cell below the top is given in that cell's coordinates, and
# holds for every placement of the cell.
def describe(category, ratio, limit, cell, centre, largest):
    place = f"({centre[0]:.2f}, {centre[1]:.2f}) in {cell}"
    if ratio is None:
        return f"{category:<16} at {place}"
    share = f", {largest[1]} adds {largest[0]:.1f}" if largest else ""
    return f"{category:<16} {ratio:9.1f} against {limit * ALLOWANCE:.0f} at {place}{share}"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Strict antenna ratios of a GDS by the kit's deck.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], type=Path,
                        help="a hardened block's own GDS, checked against the top's copy or merged when absent")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--report", type=Path, help="read this report database and run nothing")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    if args.report:
        report = args.report
    else:
        for path in [args.gds, *args.partition]:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set, so the kit's antenna deck can't be found")
        kit_deck = Path(os.environ["PDK_ROOT"], KIT_DECK)
        if not kit_deck.is_file():
            raise Failure(f"{kit_deck} is missing")
        klayout = shutil.which(args.klayout)
        if not klayout:
            raise Failure(f"{args.klayout} is not found")

        deck = args.work / "antenna_strict.drc"
        strict_deck(kit_deck, deck)
        gds = with_partitions(args.gds.resolve(), args.top, [path.resolve() for path in args.partition], args.work)

        # The deck opens a relative report path from the GDS's folder.
        report, log = args.work / "antenna.lyrdb", args.work / "antenna.log"
        report.unlink(missing_ok=True)
        command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "log=/dev/null"]
        print("antenna-strict:", " ".join(command))
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        minutes = (time.monotonic() - start) / 60
        print(f"antenna-strict: the deck ran {minutes:.1f} minutes with {args.threads} threads, exit {status}")
        if status != 0:
            raise Failure(f"klayout stopped with exit {status}, see {log}")
        if not report.is_file():
            raise Failure(f"klayout wrote no report, see {log}")

        # klayout can log an error from the deck and still exit 0.
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
        if errors:
            raise Failure(f"klayout reported an error ({errors[0][:160]}), see {log}")

    limits, items = read_report(report, args.top)
    faults, standing, summary = judge(limits, items)

    # VIOLATIONS
    listing = args.work / "violations.txt"
    with open(listing, "w") as output:
        for fault in sorted(faults, key=lambda fault: (fault[3], fault[4][1], fault[4][0], fault[0])):
            output.write(describe(*fault) + "\n")
    for fault in sorted(faults, key=lambda fault: -(fault[1] or float("inf")))[:SHOWN]:
        print(describe(*fault))
    if len(faults) > SHOWN:
        print(f"... {len(faults) - SHOWN} more in {listing}")

    # WORST RATIO BY LAYER
    print(f"{'rule':<16} {'limit':>7} {'over':>6} {'standing':>9} {'worst':>9}")
    for category, row in summary.items():
        limit = "-" if row["limit"] is None else f"{row['limit']:.0f}"
        worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
        print(f"{category:<16} {limit:>7} {row['over']:>6} {row['standing']:>9} {worst:>9}")
    if not summary:
        print("no ratio above any limit")

    if faults:
        raise Failure(f"{len(faults)} items over {ALLOWANCE:.1f} times their limit, {standing} standing, see {listing}")
    print(f"antenna-strict: PASS, {standing} ratios stand within {ALLOWANCE:.1f} times their limit")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"antenna-strict: FAIL, {failure}")
        sys.exit(1)
