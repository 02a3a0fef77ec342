#!/usr/bin/env python3
"""Activity of one instance's nets from a SAIF file, as Tcl for the estimate.

Reads the NET block of the instance that --scope names (a/b/c) and writes
set lines of ::estimate::activity(NET) {transitions_per_second duty}, the
form that flow/estimate_power.tcl puts on every pin of the net, as sign-off
does with its own counts. Fails when the scope or its nets are missing.
"""
import argparse
import re
import sys

ROW = re.compile(r"^\s*\((\S+)((?:\s*\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = open(args.saif).read().splitlines()
    except OSError as error:
        sys.exit(f"estimate: cannot read {args.saif}: {error.strerror}")
    header = "\n".join(lines[:20])
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not scale or not duration or scale[2] not in UNITS:
        sys.exit(f"estimate: {args.saif} gives no TIMESCALE or DURATION")
    seconds = int(duration[1]) * int(scale[1]) * UNITS[scale[2]]
    # Follow the scope's chain of instances, each by its depth.
    path, depth, at = args.scope.split("/"), 0, 0
    for index, line in enumerate(lines):
        match = re.match(r"^\s*\(INSTANCE\s+(\S+)", line)
        if match and depth < len(path) and match[1] == path[depth] and (line.index("(") == at or depth == 0):
            depth += 1
            at = line.index("(") + 1
            if depth == len(path):
                start = index + 1
                break
    else:
        sys.exit(f"estimate: no instance {args.scope} in {args.saif}")
    if not lines[start].strip().startswith("(NET"):
        sys.exit(f"estimate: the instance {args.scope} has no nets in {args.saif}")
    rows = []
    for line in lines[start + 1:]:
        match = ROW.match(line)
        if not match:
            break
        fields = {key: int(value) for key, value in FIELD.findall(match[2])}
        name = match[1].replace("\\", "")
        rows.append((name, fields.get("TC", 0) / seconds, fields.get("T1", 0) * int(scale[1]) * UNITS[scale[2]] / seconds))
    if not rows:
        sys.exit(f"estimate: no net of {args.scope} in {args.saif}")
    with open(args.out, "w") as out:
        out.write(f"# {len(rows)} nets of {args.scope} over {seconds * 1e9:.6g} ns\n")
        out.write(f"set ::estimate::workload_ns {seconds * 1e9:.6f}\n")
        for name, density, duty in rows:
            word = "{" + f"::estimate::activity({name})" + "}" if not re.search(r"[{}\s]", name) else None
            if word is None:
                sys.exit(f"estimate: cannot write the net name {name!r}")
            out.write(f"set {word} {{{density:.6g} {duty:.6g}}}\n")
    print(f"estimate: {len(rows)} nets of {args.scope}, {seconds * 1e9:.6g} ns")


if __name__ == "__main__":
    main()
