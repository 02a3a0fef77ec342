#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
MAX_CHAIN = 600


class Failure(Exception):
    pass


# VERILOG NETLISTS
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive", "endtable", "endspecify", "endcelldefine"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: direction
        self.widths = {}       # name: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit nets]})
        self.aliases = []      # (left bits, right bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        if close != at + 4 or not (words[at + 1].isdigit() and words[at + 3].isdigit()):
            return None, close + 1
        return (int(words[at + 1]), int(words[at + 3])), close + 1
    return None, at


def expression(module, words):
    """Bit nets of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        parts, depth, current = [], 0, []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += {"{": 1, "}": -1}.get(word, 0)
            current.append(word)
        parts.append(current)
        return [bit for part in parts for bit in expression(module, part)]
    if "'" in words[0]:
        width, value = words[0].split("'")
        digits = value.lstrip("sS")[1:].replace("_", "")
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
        number = int(digits, radix) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
        return [f"const:{(number >> index) & 1 if number is not None else 'x'}" for index in reversed(range(int(width)))]
    name = words[0]
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise Failure(f"{module.name}: cannot read connection {' '.join(words)}")


def parse_netlist(text, modules, ports_only=False):
    module = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif module is None:
            continue
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout"):
            at = 1
            while at < len(words) and words[at] in ("wire", "reg", "logic", "signed"):
                at += 1
            width, at = parse_range(words, at)
            for name in words[at:]:
                if name != ",":
                    module.ports[name] = head
                    if width:
                        module.widths[name] = width
        elif head in ("wire", "tri", "supply0", "supply1"):
            width, at = parse_range(words, 1)
            if width:
                for name in words[at:]:
                    if name != ",":
                        module.widths[name] = width
        elif ports_only:
            continue
        elif head == "assign":
            equal = words.index("=")
            module.aliases.append((expression(module, words[1:equal]), expression(module, words[equal + 1:])))
        elif re.match(r"[A-Za-z_\\]", head) and len(words) > 3 and (words[1] == "#" or words[2:4] == ["(", "."]):
            cell = head
            at = 1
            if words[at] == "#":
                depth = 0
                while True:
                    at += 1
                    depth += {"(": 1, ")": -1}.get(words[at], 0)
                    if depth == 0:
                        break
                at += 1
            name = words[at]
            pins = {}
            at += 2
            while at < len(words) - 1:
                if words[at] == "," or words[at] == ")":
                    at += 1
                    continue
                if words[at] != ".":
                    break
                pin = words[at + 1]
                depth, end = 0, at + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = words[at + 3:end]
                at = end + 1
            module.instances.append((cell, name, pins))
    return modules


# CHAIN TRACING
class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def trace(module, modules, cells, traced):
    """Chains of a module: {scan_in bit: (scan_out bit, flops, inverted)}."""
    nets = Union()
    for left, right in module.aliases:
        for a, b in zip(left, right):
            nets.join(a, b)

    # pin connections by bit
    loads = {}
    outputs = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            sub = modules[cell]
            if sub.name not in traced:
                traced[sub.name] = trace(sub, modules, cells, traced)
            for pin, words in pins.items():
                connected = expression(module, words)
                for bit, net in zip(sub.bits(pin), connected):
                    net = nets.find(net)
                    if sub.ports.get(pin) == "output":
                        outputs[(name, bit)] = net
                    else:
                        loads.setdefault(net, []).append((cell, name, bit))
        elif cell in cells:
            model = cells[cell]
            for pin, words in pins.items():
                for bit, net in zip(model.bits(pin), expression(module, words)):
                    net = nets.find(net)
                    if model.ports.get(pin) == "output":
                        outputs[(name, bit)] = net
                    else:
                        loads.setdefault(net, []).append((cell, name, bit))
        else:
            raise Failure(f"{module.name}: no model for {cell} ({name})")

    port_of = {}
    for port, direction in module.ports.items():
        if direction == "output":
            for bit in module.bits(port):
                port_of.setdefault(nets.find(bit), []).append(bit)

    def successors(net):
        found, queue, seen = [], [(net, False)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in port_of.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for cell, name, pin in loads.get(net, []):
                if PASS_THROUGH.match(cell):
                    output = next((outputs.get((name, p)) for p, d in cells[cell].ports.items() if d == "output"), None)
                    if output is not None:
                        queue.append((output, inverted ^ bool(INVERTING.match(cell))))
                elif cell in modules and pin.startswith("scan_in["):
                    found.append(("chain", (name, pin), inverted))
                elif pin == "SCD":
                    found.append(("flop", name, inverted))
        return found

    # unconnected scan ports
    driven = set(outputs.values())
    for port, direction in module.ports.items():
        if direction == "input":
            driven.update(nets.find(bit) for bit in module.bits(port))
    unconnected = {}
    for bit in module.bits("scan_in") if "scan_in" in module.ports else []:
        if not loads.get(nets.find(bit)):
            unconnected[bit] = f"{module.name}: {bit} is unconnected"
    for bit in module.bits("scan_out") if "scan_out" in module.ports else []:
        if nets.find(bit) not in driven:
            unconnected[bit] = f"{module.name}: {bit} is unconnected"
    for cell, name, pins in module.instances:
        if cell in modules:
            for port in ("scan_in", "scan_out"):
                connected = len(expression(module, pins.get(port, [])))
                if port in modules[cell].ports and connected != len(modules[cell].bits(port)):
                    unconnected[f"{name}/{port}"] = f"{module.name}: {name}/{port} is unconnected"

    instance_cell = {name: cell for cell, name, pins in module.instances}

    def follow(bit):
        net, flops, inverted, visited = nets.find(bit), 0, False, set()
        while True:
            hops = successors(net)
            if not hops:
                raise Failure(f"{module.name}: {bit} breaks after {flops} flops at net {net}")
            if len(hops) > 1:
                raise Failure(f"{module.name}: {bit} forks after {flops} flops at net {net}")
            kind, target, flip = hops[0]
            inverted ^= flip
            if kind == "port":
                return target, flops, inverted
            if kind == "flop":
                if target in visited:
                    raise Failure(f"{module.name}: {bit} loops back to {target}")
                visited.add(target)
                flops += 1
                net = outputs.get((target, "Q"))
                if net is None:
                    net = outputs.get((target, "Q_N"))
                    inverted = not inverted
                if net is None:
                    raise Failure(f"{module.name}: {bit} ends at {target}, whose output is open")
            else:
                name, pin = target
                inner = traced[instance_cell[name]].get(pin)
                if inner is None or isinstance(inner, str):
                    raise Failure(f"{module.name}: {bit} reaches {name}/{pin}, which starts no whole chain"
                                  + (f" ({inner})" if inner else ""))
                end, length, flip = inner
                flops += length
                inverted ^= flip
                net = outputs.get((name, end))
                if net is None:
                    raise Failure(f"{module.name}: {name}/{end} is unconnected")

    # A chain is its end, flop count and inversion, or the reason it has none.
    chains = {}
    for bit in module.bits("scan_in") if "scan_in" in module.ports else []:
        try:
            chains[bit] = follow(bit)
        except Failure as error:
            chains[bit] = str(error)
    for bit, reason in unconnected.items():
        chains[bit if bit in chains else f"unconnected {bit}"] = reason
    return chains


# SIMULATION INPUTS
# The cells run with zero delay, so a flop behind clock buffers or a clock
# gate can see its neighbour's new value in the same time step, depending on
# the simulator's event order. The run-time copy of the models gives every
# flop and latch output 0.1 ns, which removes that race.
def delayed_models(source, target):
    text = Path(source).read_text(errors="replace")
    pieces = re.split(r"(?=^module )", text, flags=re.M)
    for index, piece in enumerate(pieces):
        match = re.match(r"module (\w+)", piece)
        if match and SEQUENTIAL.match(match.group(1)):
            pieces[index] = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #0.1 (\3,", piece, flags=re.M)
    Path(target).write_text("".join(pieces))


def write_plan(path, top, module, chains):
    count = len(module.bits("scan_in"))
    lengths = ", ".join(str(chains[f"scan_in[{index}]"][1]) for index in range(count))
    inverted = ", ".join(str(int(chains[f"scan_in[{index}]"][2])) for index in range(count))
    longest = max(chains[f"scan_in[{index}]"][1] for index in range(count))
    Path(path).write_text(f"""package scan_plan;
  localparam int CHAINS = {count};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
endpackage

module scan_level (
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              rst_n,
  input  logic              ring_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              mbist_mode,
  input  logic [{count - 1}:0]       scan_in,
  output logic [{count - 1}:0]       scan_out
);

  {top} u_level (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_mode (mbist_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation with a 0011 flush through every chain")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, the level's own first")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--primitives", required=True, help="primitives of the cell models")
    parser.add_argument("--macro", action="append", default=[], help="memory models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that runs WORK/files.f")
    parser.add_argument("--max-length", type=int, default=MAX_CHAIN, help="a tighter limit on chain length")
    args = parser.parse_args()
    args.max_length = min(args.max_length, MAX_CHAIN)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + [args.cells, args.primitives, args.testbench] + args.macro:
        if not Path(path).is_file():
            print(f"scan: FAIL, {path} is missing")
            return 1

    # TRACE
    try:
        modules = {}
        for path in args.netlist:
            parse_netlist(Path(path).read_text(), modules)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {' '.join(args.netlist)}")
        cells = {}
        for path in [args.cells] + args.macro:
            parse_netlist(Path(path).read_text(errors="replace"), cells, ports_only=True)
        top = modules[args.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise Failure(f"{args.top} has no scan ports")
        chains = trace(top, modules, cells, {})
    except Failure as error:
        print(f"scan: FAIL, {error}")
        return 1

    # STRUCTURE
    count = len(top.bits("scan_in"))
    reasons = {index: [] for index in range(count)}
    general = [chains[key] for key in chains if not key.startswith("scan_in[")]
    if len(top.bits("scan_out")) != count:
        general.append(f"{count} scan inputs but {len(top.bits('scan_out'))} scan outputs")
    for index in range(count):
        chain = chains[f"scan_in[{index}]"]
        if isinstance(chain, str):
            reasons[index].append(chain)
            continue
        end, length, inverted = chain
        if end != f"scan_out[{index}]":
            reasons[index].append(f"ends at {end}")
        if length > args.max_length:
            reasons[index].append(f"more than {args.max_length} flops")
        if length == 0:
            reasons[index].append("no flop")
    traced = not general and not any(isinstance(chains[f"scan_in[{index}]"], str) for index in range(count))

    # SIMULATION
    # Only a netlist whose every chain is traced is simulated, since the
    # testbench needs each length.
    results = {}
    if traced:
        delayed_models(args.cells, work / "cells.v")
        write_plan(work / "scan_plan.sv", args.top, top, chains)
        files = ["+define+FUNCTIONAL", args.primitives, str(work / "cells.v"), *args.macro,
                 *args.netlist, str(work / "scan_plan.sv"), args.testbench]
        (work / "files.f").write_text("\n".join(f if f.startswith("+") else str(Path(f).resolve())
                                                for f in files) + "\n")
        try:
            with open(work / "sim.log", "w") as log:
                run = subprocess.run(shlex.split(args.simulate), stdout=log, stderr=subprocess.STDOUT)
            text = (work / "sim.log").read_text(errors="replace")
        except OSError as error:
            run, text = None, ""
            general.append(f"cannot run the simulator: {error}")
        results = {int(m.group(1)): m.groups()[1:] for m in
                   re.finditer(r"^SCAN chain (\d+) emerged (-?\d+) errors (\d+)(.*)$", text, flags=re.M)}
        if run is not None and "SCAN DONE" not in text:
            general.append(f"the simulation ended with {run.returncode} before its report, see {work / 'sim.log'}")
    for index, (emerged, errors, detail) in results.items():
        length = chains[f"scan_in[{index}]"][1]
        if int(emerged) < 0:
            reasons[index].append("flush lost")
        elif int(emerged) != length:
            reasons[index].append(f"flush after {emerged} shifts")
        if int(errors):
            reasons[index].append(f"{errors} wrong bits, the first{detail}")

    # REPORT
    print(f"Scan shift of {args.top}: {count} chains, shift at 40 ns, 0011 flush after a fill of ones")
    print(f"{'Chain':>5}  {'Flops':>5}  {'Emerged':>7}  Result")
    for index in range(count):
        chain = chains[f"scan_in[{index}]"]
        length = "-" if isinstance(chain, str) else chain[1]
        emerged = results.get(index, ("-",))[0]
        if index not in results and not reasons[index]:
            reasons[index].append("not simulated")
        verdict = "FAIL, " + "; ".join(reasons[index]) if reasons[index] else "pass"
        print(f"{index:>5}  {length:>5}  {'never' if emerged == '-1' else emerged:>7}  {verdict}")
    failed = [index for index in range(count) if reasons[index]]
    for reason in general:
        print(f"scan: {reason}")
    if failed or general:
        print(f"scan: FAIL, {len(failed)} of {count} chains failed" + (", see above" if general else ""))
        return 1
    print(f"scan: PASS, {count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
