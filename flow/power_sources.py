#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
BEGIN = "# BEGIN POWER SOURCES"
END = "# END POWER SOURCES"


def fail(message):
    sys.exit(f"power_sources: {message}")


def straps(def_text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        fail("no SPECIALNETS section")
    found = {}
    for net in re.split(r"\n\s*-\s+", section.group(1)):
        name = net.split()[0] if net.split() else ""
        for width, x1, y1, x2, y2 in re.findall(
                rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", net):
            if y1 != y2:
                continue
            found.setdefault(name, []).append((int(width) / units, int(x1) / units,
                                               int(x2) / units, int(y1) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    found = straps(text)
    lines = [BEGIN,
             f"# Written by flow/power_sources.py from the top's DEF: both ends of every",
             f"# horizontal {LAYER} strap, half a strap width inside the die edge.",
             "[power]"]
    for net in ("VDD", "VSS"):
        if not found.get(net):
            fail(f"no horizontal {LAYER} strap on {net}")
        lines.append(f"sources.{net} = [")
        for width, x1, x2, y in sorted(found[net], key=lambda s: s[3]):
            for x in (x1 + width / 2, x2 - width / 2):
                lines.append(f'    ["{LAYER}", {x:.2f}, {y:.2f}],')
        lines.append("]")
    lines.append(END)

    config = Path(arguments.config)
    body = config.read_text()
    block = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.S | re.M)
    if not block.search(body):
        fail(f"{config} has no '{BEGIN}' block")
    config.write_text(block.sub(lambda _: "\n".join(lines), body))
    print(f"{config}: {sum(2 * len(v) for v in found.values())} sources "
          f"({len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps)")


if __name__ == "__main__":
    main()
