#!/usr/bin/env python3
import argparse
import re
import sys


def drop(text, module, ports):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(module) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_ports: module {module} not found")
    end = text.find("endmodule", found.end())
    body = text[found.end():end]

    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {module}.{port} is not declared as an output")

    start = text[:found.start()] + text[found.start():found.end()].replace(found.group(2), kept, 1)
    return start + body + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with output ports of its top turned into wires, "
        "to match a reference written by gatesyn ref --remove-port.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()
