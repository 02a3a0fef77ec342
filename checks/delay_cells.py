#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

DELAY_MASTER = re.compile(r"sg13g2_dlygate\w*$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def fail(message):
    print(f"delay_cells: FAIL, {message}")
    sys.exit(1)


# LEF PIN DIRECTIONS
def read_lef(path, directions):
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-FxXzZ]+$")


# A bus joined by concatenation lists its bits from the highest down.
def connections(text, path):
    pins = {}
    for pin, value in CONNECTION.findall(text):
        if value.startswith("{"):
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            for index, net in enumerate(reversed(bits)):
                if not net:
                    fail(f"empty bit of {pin} in {path}")
                if not CONSTANT.match(net):
                    pins[f"{pin}[{index}]"] = net
        elif value and not CONSTANT.match(value):
            pins[pin] = value
    return pins


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, pins = match.groups()
        instances[name] = (master, connections(pins, path))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sram", default="RM_IHPSG13_")
    parser.add_argument("--partition", default="")
    parser.add_argument("--max", action="append", default=[], help="GROUP=COUNT, sram_inputs or partition_pins")
    args = parser.parse_args()

    directions = {}
    for lef in args.lef:
        read_lef(lef, directions)
    instances = read_netlist(args.netlist, args.top)

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in the LEFs")
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def counted(name):
        master = instances[name][0]
        return bool(DELAY_MASTER.match(master)) or name.startswith("hold")

    def chain_back(net):
        cells = []
        while net in drivers:
            name, _ = drivers[net]
            master, pins = instances[name]
            if not BUFFER_MASTER.match(master) or len(loads[net]) != 1:
                break
            cells.append(name)
            net = pins["A"]
        return [cell for cell in cells if counted(cell)]

    def chain_forward(net):
        cells = []
        while len(loads[net]) == 1:
            name, _ = loads[net][0]
            master, pins = instances[name]
            if not BUFFER_MASTER.match(master):
                break
            cells.append(name)
            net = pins["X"]
        return [cell for cell in cells if counted(cell)]

    groups = defaultdict(int)
    masters = defaultdict(lambda: defaultdict(int))

    def tally(key, cells):
        groups[key] += len(cells)
        for cell in cells:
            masters[key[0]][instances[cell][0]] += 1

    srams = partitions = 0
    for name, (master, pins) in instances.items():
        if master.startswith(args.sram):
            srams += 1
            for pin, net in pins.items():
                if directions[master][pin] == "input":
                    tally(("sram_inputs", pin.rstrip("]").split("[")[0]), chain_back(net))
        elif args.partition and master == args.partition:
            partitions += 1
            for pin, net in pins.items():
                port = re.sub(r"\[\d+\]$", "", pin)
                if directions[master][pin] == "input":
                    tally(("partition_inputs", port), chain_back(net))
                elif directions[master][pin] == "output":
                    tally(("partition_outputs", port), chain_forward(net))
    if not srams:
        fail(f"no SRAM ({args.sram}*) in {args.top}")
    if args.partition and not partitions:
        fail(f"no instance of {args.partition} in {args.top}")

    totals = defaultdict(int)
    print(f"Hold-repair cells of {args.top} ({srams} SRAMs, {partitions} partitions)")
    for (group, pin), count in sorted(groups.items()):
        totals[group] += count
        if count:
            print(f"  {group:18s} {pin:14s} {count:5d}")
    totals["partition_pins"] = totals["partition_inputs"] + totals["partition_outputs"]
    for group in ("sram_inputs", "partition_inputs", "partition_outputs"):
        for master, count in sorted(masters[group].items()):
            print(f"  {group:18s} {master:22s} {count:5d}")
    for group in ("sram_inputs", "partition_inputs", "partition_outputs", "partition_pins"):
        print(f"{group} {totals[group]}")
    failed = False
    for limit in args.max:
        group, _, count = limit.partition("=")
        if group not in totals or not count.isdigit():
            fail(f"bad limit {limit}")
        if totals[group] > int(count):
            print(f"{group}: {totals[group]} over {count}")
            failed = True
    print(f"delay_cells {args.top}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
