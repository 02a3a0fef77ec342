#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# CAUSES
# First match wins: a path launched by an SRAM, a path from or to a port or
# a partition pin, a path whose launch clock is more than SKEW_LIMIT after
# its capture clock (past the pessimism removed), a path with more than a
# quarter of its delay or one hop of over WIRE_LIMIT in wires, and the rest
# as logic depth.
SKEW_LIMIT = 0.15
WIRE_LIMIT = 0.2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--partition", default="lpc_path")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()
    try:
        data = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"path_causes: FAIL, cannot read {args.report}: {error}")
    rows = []
    for check in data.get("checks", []):
        if check.get("path_group") != args.group:
            continue
        if "target_clock_path" not in check or not check.get("source_path"):
            sys.exit(f"path_causes: FAIL, a path to {check.get('endpoint')} has no clock or data points")
        points = check["source_path"]
        launch = check["source_clock_path"][-1]["arrival"] * 1e9 if check["source_clock_path"] else 0.0
        capture = check["target_clock_path"][-1]["arrival"] * 1e9 if check["target_clock_path"] else 0.0
        cell = wire = worst_wire = 0.0
        levels = 0
        for before, point in zip(points, points[1:]):
            delay = (point["arrival"] - before["arrival"]) * 1e9
            if before["instance"] == point["instance"]:
                cell += delay
                levels += 1
            else:
                wire += delay
                worst_wire = max(worst_wire, delay)
        skew = launch - capture - check["crpr"] * 1e9
        at_port = "/" not in check["startpoint"] or "/" not in check["endpoint"] \
            or args.partition in (points[0]["cell"], points[-1]["cell"])
        if points[0]["cell"].startswith("RM_IHPSG13"):
            cause = "SRAM read"
        elif at_port:
            cause = "port budget"
        elif skew > SKEW_LIMIT:
            cause = "clock tree and derate"
        elif wire > 0.25 * (cell + wire) or worst_wire > WIRE_LIMIT:
            cause = "wire and placement"
        else:
            cause = "logic depth"
        rows.append(dict(slack=check["slack"] * 1e9, cause=cause, start=check["startpoint"],
                         end=check["endpoint"], levels=levels, cell=cell, wire=wire,
                         launch=launch, capture=capture, skew=skew))
    if not rows:
        sys.exit(f"path_causes: FAIL, no path of {args.group} in {args.report}")
    rows.sort(key=lambda row: row["slack"])
    print(f"{len(rows)} paths of {args.group}, slack {rows[0]['slack']:+.3f} to {rows[-1]['slack']:+.3f} ns")
    print(f"{'Cause':24s} {'Paths':>5s} {'Worst':>7s} {'Levels':>6s} {'Cells':>5s} {'Wires':>5s} {'Skew':>6s} {'Launch':>6s}")
    for cause, count in collections.Counter(row["cause"] for row in rows).most_common():
        chosen = [row for row in rows if row["cause"] == cause]
        mean = lambda key: sum(row[key] for row in chosen) / count
        print(f"{cause:24s} {count:5d} {chosen[0]['slack']:+7.3f} {mean('levels'):6.1f} {mean('cell'):5.2f} "
              f"{mean('wire'):5.2f} {mean('skew'):+6.2f} {mean('launch'):6.2f}")
    units = collections.Counter((row["start"].split(".")[0], row["end"].split(".")[0], row["cause"]) for row in rows)
    for (start, end, cause), count in units.most_common(8):
        print(f"  {count:4d} {start} -> {end} ({cause})")
    for row in rows[:args.show]:
        print(f"  {row['slack']:+.3f} {row['cause']:22s} levels {row['levels']:2d} launch {row['launch']:.2f} "
              f"capture {row['capture']:.2f} {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
