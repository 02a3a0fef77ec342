#!/usr/bin/env python3
import argparse
import re
import sys


def tie(text, module, held):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"tie_ports: module {module} not found")
    end = text.find("endmodule", found.end())
    body = text[found.end():end]
    names = [name.strip() for name in found.group(1).split(",")]
    for port, value in held.items():
        if port not in names:
            sys.exit(f"tie_ports: {module} has no port {port}")
        declaration = re.compile(r"\binput\s+" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(f"wire {port};\n  assign {port} = 1'b{value};", body, count=1)
        if count != 1:
            sys.exit(f"tie_ports: {module}.{port} is not a one-bit input")
    kept = ", ".join(name for name in names if name not in held)
    start = text[:found.start()] + text[found.start():found.end()].replace(found.group(1), kept, 1)
    return start + body + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one-bit inputs of its top turned into wires held at a constant, "
        "for a candidate that has inputs which the golden lacks.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", required=True, help="NAME=0 or NAME=1")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    held = dict(item.split("=", 1) for item in args.hold)
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(tie(text, args.top, held))


if __name__ == "__main__":
    main()
