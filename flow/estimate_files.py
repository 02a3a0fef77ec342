#!/usr/bin/env python3
"""File list of the gate-level workload run for the power estimate.

Writes WORK/cells.v, the kit's cell models with 0.1 ns on every flop and
latch output (the cells run with zero delay, so a flop behind clock buffers
or a clock gate could otherwise see its neighbour's new value in the same
time step), and WORK/files.f: the models, the netlist in place of the
partition's RTL, the rest of the RTL and the bench that design.json names,
and the wrapper.
"""
import argparse
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")


def delayed_models(source, target):
    pieces = re.split(r"(?=^module )", Path(source).read_text(errors="replace"), flags=re.M)
    count = 0
    for index, piece in enumerate(pieces):
        match = re.match(r"module (\w+)", piece)
        if match and SEQUENTIAL.match(match.group(1)):
            pieces[index], changed = re.subn(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #0.1 (\3,", piece, flags=re.M)
            count += changed
    if not count:
        raise SystemExit(f"estimate: no flop output found in {source}")
    Path(target).write_text("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--primitives", required=True, help="their primitives")
    parser.add_argument("--netlist", required=True, help="the partition's netlist")
    parser.add_argument("--module", default="lpc_path", help="the partition's module, whose RTL the netlist replaces")
    parser.add_argument("--design", required=True, help="the level's design.json, for the RTL and the bench")
    parser.add_argument("--model", action="append", default=[], help="the macros' models")
    parser.add_argument("--wrapper", required=True, help="the bench's wrapper, the top of the run")
    args = parser.parse_args()
    try:
        design = json.loads(Path(args.design).read_text())
        rtl, bench = design["files"], design["bench"]["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"estimate: cannot read the RTL and bench files of {args.design}: {error}")
    # Packages first, then the macros' models, the RTL, the bench and the wrapper
    packages = [path for path in bench if path.endswith("_pkg.sv")]
    args.file = packages + args.model + rtl + [path for path in bench if path not in packages] + [args.wrapper]
    for path in [args.cells, args.primitives, args.netlist, *args.file]:
        if not Path(path).is_file():
            sys.exit(f"estimate: {path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    delayed_models(args.cells, work / "cells.v")
    own = re.compile(rf"^\s*module\s+{re.escape(args.module)}\b", re.M)
    files = [args.primitives, work / "cells.v", args.netlist]
    files += [path for path in args.file if not own.search(Path(path).read_text(errors="replace"))]
    lines = ["+define+FUNCTIONAL"] + [str(Path(path).resolve()) for path in files]
    (work / "files.f").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
