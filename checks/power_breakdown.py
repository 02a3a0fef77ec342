#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^sg13g2_s?d(f|l[hl])\w*_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp\w*_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
INDICES = re.compile(r"(\[\d+\])+$")
TOLERANCE = 0.001  # the sums must agree within 0.1%


class Failure(Exception):
    pass


# INPUTS
def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def read_instances(path):
    lines = read(path, "instance power").splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]] if len(fields) == 6 else None
            values[3]
        except (ValueError, TypeError):
            raise Failure(f"{path}:{number}: cannot read the row {line[:100]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    for number, line in enumerate(read(path, "activity").splitlines(), 1):
        if line.startswith("foreach "):  # the Tcl that applies the table follows it
            break
        if not line.strip() or line.startswith("#"):
            continue
        match = ACTIVITY.match(line)
        try:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            float(match.group(3))
        except (AttributeError, ValueError):
            raise Failure(f"{path}:{number}: cannot read the activity line {line[:100]!r}")
    return rates


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path, "netlist"), flags=re.S)
    words, statements = [], []
    for token in TOKEN.findall(text):
        if token == ";" or token == "endmodule":
            statements.append(words)
            words = []
        else:
            words.append(token[1:] if token.startswith("\\") else token)
    widths, ports, instances, aliases, module = {}, {}, {}, [], None

    def bits(expression):  # most significant first
        nets, at = [], 0
        while at < len(expression):
            word, at = expression[at], at + 1
            if expression[at:at + 1] == ["["] and expression[at + 2:at + 3] == ["]"]:
                nets.append(f"{word}[{expression[at + 1]}]")
                at += 3
            elif word in widths:
                msb, lsb = widths[word]
                nets += [f"{word}[{i}]" for i in (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
            elif word not in "{}," and "'" not in word:
                nets.append(word)
        return nets

    for words in statements:
        if not words:
            continue
        head = words[0]
        if head == "module":
            if module:
                raise Failure(f"{path}: more than one module; the netlist should be flat")
            module = words[1]
        elif head in ("input", "output", "inout", "wire"):
            names = words[1:]
            if names and names[0] == "[":
                widths.update({name: (int(names[1]), int(names[3])) for name in names[5:] if name != ","})
                names = names[5:]
            if head != "wire":
                ports.update({bit: head for name in names if name != "," for bit in bits([name])})
        elif head == "assign":
            equal = words.index("=")
            aliases += list(zip(bits(words[1:equal]), bits(words[equal + 1:])))
        elif len(words) > 3 and words[2] == "(":
            pins, at = {}, 3
            while at < len(words):
                if words[at] == "." and words[at + 2] == "(":
                    depth, end = 1, at + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(words[end], 0)
                        end += 1
                    pins[words[at + 1]] = bits(words[at + 3:end - 1])
                    at = end
                else:
                    at += 1
            instances[words[1]] = (head, pins)
        else:
            raise Failure(f"{path}: cannot read the statement {' '.join(words[:8])} ...")
    if module is None:
        raise Failure(f"{path}: no module")
    return module, ports, instances, aliases


# CONNECTIVITY
class Design:
    def __init__(self, level, ports, instances, aliases, power):
        self.level, self.instances = level, instances
        self.kind, self.ends = {}, {}
        self.driver, self.loads, self.outputs = {}, defaultdict(list), defaultdict(list)
        self.keys = defaultdict(list)  # activity names of a net's pins, its driver's first
        for name, (cell, pins) in instances.items():
            if name not in power:
                raise Failure(f"netlist instance {name} ({cell}) has no row in instances.tsv")
            self.kind[name] = classify(name, cell)
            for pin, nets in pins.items():
                for at, net in enumerate(nets):
                    key = f"{name}.{pin}" + (f"[{len(nets) - 1 - at}]" if len(nets) > 1 else "")
                    self.keys[net].insert(0 if pin in OUTPUTS else len(self.keys[net]), key)
                    if pin in OUTPUTS and self.kind[name] != "partition":
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
        for index, (to, source) in enumerate(aliases):
            name = f"assign:{index}"
            self.kind[name], self.instances[name] = "comb", ("assign", {"A": [source], "X": [to]})
            self.driver[to] = (name, "X")
            self.outputs[name].append(to)
            self.loads[source].append((name, "A"))
        for port, direction in ports.items():
            self.keys[port].insert(0, port)
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((f"port:{port}", port))
                self.kind[f"port:{port}"] = "port"

    def reach(self, starts, follow):
        memo, active = {}, set()
        for start in starts:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    mask = 0
                    for name, pin in self.loads.get(net, ()):
                        if follow(name, pin):
                            for out in self.outputs[name]:
                                mask |= memo.get(out, 0)
                        elif self.kind[name] in ("register", "sram", "partition", "port", "gate", "clkbuf"):
                            mask |= self.end_bit(name)
                    memo[net] = mask
                    active.discard(net)
                elif net not in memo and net not in active:
                    active.add(net)
                    stack.append((net, True))
                    for name, pin in self.loads.get(net, ()):
                        if follow(name, pin):
                            stack += [(out, False) for out in self.outputs[name]]
        return memo

    def end_bit(self, name):
        return 1 << self.ends.setdefault(name, len(self.ends))

    def unit_masks(self, unit_of):
        masks = defaultdict(int)
        for name, bit in self.ends.items():
            if unit_of.get(name):
                masks[unit_of[name]] |= 1 << bit
        return masks

    def majority(self, masks, nets, reach):
        mask = 0
        for net in nets:
            mask |= reach.get(net, 0)
        counts = {unit: (mask & bits).bit_count() for unit, bits in masks.items()}
        best = max(sorted(counts), key=counts.get, default=None)
        return best if best and counts[best] else None

    def trace_back(self, net, through_gates):
        seen = set()
        while net not in seen:
            seen.add(net)
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return None, net if pin else None
            kind, (cell, pins) = self.kind[name], self.instances[name]
            if kind == "gate" and not through_gates:
                return name, self.trace_back(pins["CLK"][0], True)[1]
            inputs = [nets[0] for pin, nets in pins.items() if pin not in OUTPUTS and nets]
            if kind == "gate":
                inputs = pins.get("CLK", [])
            if len(inputs) != 1:
                break
            net = inputs[0]
        return None, None


def classify(name, cell):
    for kind, pattern in (("register", REGISTER), ("gate", GATE), ("sram", SRAM), ("physical", PHYSICAL)):
        if pattern.match(cell):
            return kind
    return "partition" if not cell.startswith("sg13g2_") else "clkbuf" if name.startswith("clkbuf_") else "comb"


def name_unit(name, level):
    return name.split(".", 1)[0] if "." in name and not name.startswith("port:") else level


# BREAKDOWN
def breakdown(args):
    power = read_instances(args.instances)
    rates = read_activity(args.activity)
    level, ports, instances, aliases = read_netlist(args.netlist)
    try:
        report = json.loads(read(args.report, "report"))["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{args.report}: not a sign-off report with figures")
    for name, (cell, _) in power.items():
        if name not in instances and REGISTER.match(cell):
            raise Failure(f"register {name} of instances.tsv is missing from the netlist {args.netlist}")
    design = Design(level, ports, instances, aliases, power)
    missing = sorted((key, net) for net, keys in design.keys.items() for key in keys if key not in rates)
    if missing:
        raise Failure(f"{args.activity} has no activity for {len(missing)} pins or ports of the netlist, "
                      f"first {missing[0][0]} on net {missing[0][1]}")
    rates = {net: rates[keys[0]] for net, keys in design.keys.items()}
    kind = design.kind
    unit = {name: name if kind[name] == "partition" else name_unit(name, level) for name in kind
            if kind[name] in ("register", "sram", "partition", "port")
            or kind[name] == "gate" and not name.startswith("clockgate")}

    # Clock tree and gates
    def clock_follow(name, pin):
        return kind[name] in ("clkbuf", "comb") or (kind[name] == "gate" and pin == "CLK")
    clocked = [name for name in kind if kind[name] in ("gate", "clkbuf")]
    reach = design.reach([net for name in clocked for net in design.outputs[name]], clock_follow)
    masks = design.unit_masks(unit)
    for name in clocked:
        if name not in unit:
            unit[name] = design.majority(masks, design.outputs[name], reach) or level
    # Combinational cells
    combinational = [name for name in kind if kind[name] == "comb"]
    reach = design.reach([net for name in combinational for net in design.outputs[name]],
                         lambda name, pin: kind[name] == "comb")
    unreached, masks = 0, design.unit_masks(unit)
    for name in combinational:
        unit[name] = design.majority(masks, design.outputs[name], reach)
        if unit[name] is None:
            unit[name], unreached = level, unreached + 1

    # Units
    columns = ("reg_n", "register", "gate_n", "gate", "clkbuf", "comb", "macro", "total")
    units = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    total = sum(watts for _, watts in power.values())
    for name, (cell, watts) in power.items():
        what = kind.get(name) or classify(name, cell)
        if name not in instances and what != "physical":
            raise Failure(f"instance {name} ({cell}) of instances.tsv is missing from the netlist")
        row = units["(fill, tap, antenna)" if what == "physical" else unit[name]]
        column = {"physical": "comb", "sram": "macro", "partition": "macro"}.get(what, what)
        row[column] += watts
        row["total"] += watts
        if what in ("register", "gate"):
            row["gate_n" if what == "gate" else "reg_n"] += 1
    summed = sum(row["total"] for row in units.values())
    if abs(summed - total) > TOLERANCE * abs(total):
        raise Failure(f"the units add up to {summed * 1e3:.4f} mW, instances.tsv to {total * 1e3:.4f} mW")
    partitions = sorted(name for name in kind if kind[name] == "partition")
    if not partitions and abs(total * 1e3 - report.get("power_mw", 0)) > TOLERANCE * total * 1e3:
        raise Failure(f"instances.tsv adds up to {total * 1e3:.4f} mW, report.json gives "
                      f"power_mw {report.get('power_mw')}")

    # Clock gates and register groups
    gates, groups = {}, {}
    for name in (n for n in kind if kind[n] == "gate"):
        root = design.trace_back(instances[name][1]["CLK"][0], True)[1]
        opened = rates[design.outputs[name][0]] / rates[root] if root and rates[root] else 0.0
        gates[name] = {"regs": 0, "watts": 0.0, "open": opened}
    for name in sorted(n for n in kind if kind[n] == "register"):
        pins = instances[name][1]
        gate, root = design.trace_back((pins.get("CLK") or [None])[0], False)
        if root is None:
            raise Failure(f"the clock of register {name} does not trace back to a port")
        if gate:
            gates[gate]["regs"] += 1
            gates[gate]["watts"] += power[name][1]
        key = INDICES.sub("", CELL_SUFFIX.sub("", name))
        group = groups.setdefault(key, {"unit": unit[name], "bits": 0, "watts": 0.0, "gates": Counter(),
                                        "free": 0, "busiest": 0.0, "roots": set()})
        group["bits"], group["watts"] = group["bits"] + 1, group["watts"] + power[name][1]
        group["roots"].add(root)
        if gate:
            group["gates"][gate] += 1
            group["open"] = sum(gates[g]["open"] * n for g, n in group["gates"].items()) / sum(group["gates"].values())
        else:
            group["free"] += 1
            q = (pins.get("Q") or pins.get("Q_N") or [None])[0]
            if q and rates[root]:  # the root clock toggles twice a cycle
                group["busiest"] = max(group["busiest"], rates[q] / (rates[root] / 2))
    for group in groups.values():
        if group["free"] and group["gates"]:
            group["source"] = f"mixed: {group['free']} bits free, {len(group['gates'])} gates"
            group["load"] = f"{group['open']:.3f} gated / {group['busiest']:.3f} free busiest bit"
        elif group["free"]:
            group["source"] = "free " + "/".join(sorted(group["roots"]))
            group["load"] = f"{group['busiest']:.3f} busiest bit changes"
        else:
            names = sorted(group["gates"])
            group["source"] = names[0] if len(names) == 1 else f"{len(names)} gates: {names[0]}, ..."
            group["load"] = f"{group['open']:.3f} gate open" + ("" if len(names) == 1 else " (mean)")
    return level, power, total, units, groups, gates, unit, report, partitions, unreached


# OUTPUT
def table(title, header, rows, lines):
    lines += [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if at == 0 else ' '} - {cell}" for at, cell in enumerate(row)]
    lines.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def write(args, result):
    level, power, total, units, groups, gates, unit, report, partitions, unreached = result
    lines = [f"Power breakdown of {level}", "=" * (18 + len(level)), "",
             f"From ``{args.instances}`` ({len(power)} instances, {total * 1e3:.3f} mW), "
             f"``{args.activity}``, ``{args.netlist}`` and ``{args.report}``.", ""]
    sums = {column: sum(row[column] for row in units.values()) for column in next(iter(units.values()))}
    rows = sorted(units.items(), key=lambda item: -item[1]["total"]) + [("**total**", sums)]
    body = [[name, f"{row['reg_n']:.0f}", mw(row["register"]), f"{row['gate_n']:.0f}", mw(row["gate"]),
             mw(row["clkbuf"]), mw(row["comb"]), mw(row["macro"]), mw(row["total"]),
             f"{100 * row['total'] / total:.1f}"] for name, row in rows]
    table("Power by unit", ["unit", "registers", "registers mW", "clock gates", "clock gates mW",
                            "clock tree buffers mW", "combinational mW", "SRAM/macro mW", "total mW", "%"],
          body, lines)
    lines += [f"Combinational cells that reach no register, gate, SRAM, partition or port: {unreached} "
              f"(put under {level}). Physical cells (fill, tap, antenna, diodes) are not in the netlist.", ""]
    if partitions:
        lines += [f"The partitions {', '.join(partitions)} have "
                  f"{sum(power[p][1] for p in partitions) * 1e3:.3f} mW in instances.tsv; their rows hold that "
                  "and the top's clock tree and logic that drive them.", ""]
    ordered = sorted(groups.items(), key=lambda item: -item[1]["watts"])
    shown = ordered[:args.top] if args.top else ordered
    table(f"Power by register group ({len(shown)} of {len(groups)})",
          ["unit", "group", "bits", "mW", "uW per bit", "clock source", "load fraction"],
          [[g["unit"], f"``{key}``", str(g["bits"]), mw(g["watts"]), f"{g['watts'] * 1e6 / g['bits']:.2f}",
            g["source"], g["load"]] for key, g in shown], lines)
    lines += ["A gated group's load is the fraction of the root clock's cycles in which its gate is open; "
              "a free group is clocked in every cycle, and its figure is the fraction of cycles in which "
              "its busiest bit changes.", ""]
    free = [(key, g) for key, g in ordered if g["bits"] >= 8 and not g["gates"]]
    table(f"Register groups of 8 bits or more on the free clock ({len(free)})",
          ["unit", "group", "bits", "mW", "busiest bit changes"],
          [[g["unit"], f"``{key}``", str(g["bits"]), mw(g["watts"]), f"{g['busiest']:.3f}"]
           for key, g in free], lines)
    table(f"Clock gates ({len(gates)})", ["gate", "unit", "registers behind it", "open fraction",
                                          "registers mW", "gate mW"],
          [[f"``{name}``", unit[name], str(g["regs"]), f"{g['open']:.3f}", mw(g["watts"]),
            mw(power[name][1])] for name, g in sorted(gates.items(), key=lambda i: (-i[1]["watts"], i[0]))],
          lines)
    mine = {"clock": sums["gate"] + sums["clkbuf"], "sequential": sums["register"],
            "combinational": sums["comb"], "macro": sums["macro"]}
    rows = []
    for name in ("clock", "sequential", "combinational", "macro", "pad", "internal", "switching",
                 "leakage", ""):
        key = f"{name}_power_mw" if name else "power_mw"
        rows.append([name or "**total**", f"{report[key]:.3f}" if key in report else "missing",
                     f"{mine[name] * 1e3:.3f}" if name in mine else ""])
    rows[-1][2] = f"{total * 1e3:.3f}"
    table("Totals by class (report.json)", ["class", "report.json mW", "this breakdown mW"], rows, lines)
    lines += ["This breakdown's clock class is its clock gates and clock tree buffers, sequential its "
              "registers, combinational its combinational and physical cells, macro its SRAMs and partitions.", ""]
    if partitions and "power_mw" in report:
        extra = report["power_mw"] - total * 1e3
        lines += [f"report.json's total exceeds instances.tsv's by {extra:.3f} mW, "
                  f"{extra / len(partitions):.3f} mW for each of the {len(partitions)} partitions.", ""]
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Power of one level by unit, register group and clock gate")
    parser.add_argument("--signoff", help="a level's sign-off folder (power/, activity/, layout/, report.json)")
    parser.add_argument("--instances", help="power/instances.tsv")
    parser.add_argument("--activity", help="activity/activity.tcl")
    parser.add_argument("--netlist", help="layout/final.v")
    parser.add_argument("--report", help="report.json")
    parser.add_argument("--top", type=int, default=0, help="register groups shown (0: all)")
    parser.add_argument("--out", help="file written (default stdout)")
    args = parser.parse_args()
    defaults = {"instances": "power/instances.tsv", "activity": "activity/activity.tcl",
                "netlist": "layout/final.v", "report": "report.json"}
    for option, path in defaults.items():
        if getattr(args, option) is None:
            if args.signoff is None:
                parser.error(f"give --signoff or --{option}")
            setattr(args, option, f"{args.signoff.rstrip('/')}/{path}")
    try:
        write(args, breakdown(args))
    except Failure as failure:
        sys.exit(f"power_breakdown: FAIL: {failure}")


if __name__ == "__main__":
    main()
