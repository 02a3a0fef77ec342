#!/usr/bin/env python3
"""Placement density of the top's north band, bin by bin.

The band is the core above the partitions' halos, across the whole core
width. It is cut into bins of BIN_SITES sites by BIN_ROWS rows from its lower
left corner (the core's west edge, the partitions' halo). A bin's density is the standard-cell area inside
it (each cell clipped to the bin; fill cells aside) over its area less the
macros' halo boxes. Bins with less than half of a whole bin's area free
(at macros or at the core's edges) are left out. The peak, the 99th percentile and the mean are printed, with the
densest bins. A DEF without partitions, rows or cells fails.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "checks"))
import floorplan  # noqa: E402
from floorplan_check import read_def, outline  # noqa: E402

BIN_SITES = 84          # 40.32 um
BIN_ROWS = 10           # 37.8 um
MIN_FREE = 0.5


def clip(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--top", type=int, default=5, help="densest bins to list")
    arguments = parser.parse_args()
    for name in [arguments.def_file] + arguments.lef:
        if not Path(name).exists():
            sys.exit(f"band density: missing {name}")

    masters = floorplan.read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit(f"band density: no LEF for {', '.join(missing)}")
    rows = layout["rows"]
    if not rows:
        sys.exit("band density: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + floorplan.ROW_HEIGHT)
    blocks = [outline(c, masters) for c in components.values()
              if masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
    partitions = [outline(c, masters) for c in components.values()
                  if c["master"] == floorplan.PARTITION and c["x"] is not None]
    if not partitions:
        sys.exit("band density: no partition in the DEF")
    band_low = max(p[3] for p in partitions) + arguments.halo
    halos = [(b[0] - arguments.halo, b[1] - arguments.halo, b[2] + arguments.halo, b[3] + arguments.halo)
             for b in blocks]

    width = BIN_SITES * floorplan.SITE_WIDTH
    height = BIN_ROWS * floorplan.ROW_HEIGHT
    bins = []
    y = band_low
    while y < core[3] - 1e-6:
        x = core[0]
        while x < core[2] - 1e-6:
            box = (x, y, min(x + width, core[2]), min(y + height, core[3]))
            area = (box[2] - box[0]) * (box[3] - box[1])
            if area > 0:
                blocked = floorplan.union_area([(max(h[0], box[0]), max(h[1], box[1]),
                                                 min(h[2], box[2]), min(h[3], box[3]))
                                                for h in halos if clip(h, box) > 0]) if halos else 0.0
                bins.append({"box": box, "free": area - blocked, "cells": 0.0})
            x += width
        y += height

    cells = 0
    for c in components.values():
        master = masters[c["master"]]
        if master["class"] != "CORE" or c["x"] is None or c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        # Rows hold standard cells upright or flipped, never turned.
        cell = (c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"])
        if cell[3] <= band_low:
            continue
        cells += 1
        for item in bins:
            overlap = clip(cell, item["box"])
            if overlap:
                item["cells"] += overlap
    if not cells:
        sys.exit("band density: no standard cell in the band")

    counted = [b for b in bins if b["free"] >= MIN_FREE * width * height]
    for item in counted:
        item["density"] = item["cells"] / item["free"]
    counted.sort(key=lambda b: b["density"], reverse=True)
    densities = sorted(b["density"] for b in counted)
    mean = sum(b["cells"] for b in counted) / sum(b["free"] for b in counted)
    p99 = densities[min(len(densities) - 1, int(0.99 * len(densities)))]
    print(f"band {band_low:.2f} to {core[3]:.2f} um ({core[3] - band_low:.2f} um), {cells} cells, "
          f"{len(counted)} bins of {width:.2f} x {height:.2f} um")
    print(f"peak density {100 * counted[0]['density']:.1f}%, 99th percentile {100 * p99:.1f}%, "
          f"mean {100 * mean:.1f}%")
    for item in counted[:arguments.top]:
        box = item["box"]
        print(f"  bin ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}): "
              f"{100 * item['density']:.1f}%")


if __name__ == "__main__":
    main()
