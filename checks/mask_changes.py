"""Masks that a metal-only ECO changed: per layer, the wire pieces and vias of
every net and supply net of the start and final DEFs, and whether any
component differs."""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"mask changes: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path} ends before END DESIGN")

    # Cut layers of the DEF's own vias, by their LAYERS
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for name, cut in re.findall(r"- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", vias.group(1) if vias else ""):
        cuts[name] = cut

    def cut_layer(via):
        if via in cuts:
            return cuts[via]
        match = re.match(r"(TopVia\d|Via\d)", via)
        if not match:
            fail(f"{path}: no cut layer known for via {via}")
        return match.group(1)

    components = Counter(
        re.sub(r"\s+", " ", entry.strip())
        for entry in section(text, "COMPONENTS", path).split(";") if entry.strip())
    shapes = {}
    keywords = {"+", "SHAPE", "RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "*", "(", ")"}
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, name, path).split(";"):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] != "-":
                fail(f"{path}: unparsed {name} entry starting {' '.join(words[:4])}")
            net = words[1]
            # Each piece starts at ROUTED, NEW, FIXED, COVER or SHIELD NET
            # and runs to the next one; its first word is its layer.
            starts = [i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
            for first, following in zip(starts, starts[1:] + [len(words)]):
                piece = words[first + 1:following]
                if piece and piece[0] == "+":
                    piece = []
                if not piece:
                    continue
                cut = None
                for word in piece[1:]:
                    if word in keywords or re.fullmatch(r"-?\d+", word) or word.isupper() and word in (
                            "STRIPE", "FOLLOWPIN", "RING", "IOWIRE", "COREWIRE", "BLOCKWIRE", "PADRING",
                            "BLOCKRING", "FILLWIRE", "FILLWIREOPC", "DRCFILL", "USE", "SIGNAL", "POWER",
                            "GROUND", "CLOCK"):
                        continue
                    cut = cut_layer(word)
                signature = (net, " ".join(piece[1:]))
                shapes.setdefault(piece[0], Counter())[signature] += 1
                if cut:
                    shapes.setdefault(cut, Counter())[signature] += 1
    if not shapes:
        fail(f"{path} has no wires")
    return components, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--unchanged", action="store_true",
                        help="fail unless every layer and component is as at the start")
    arguments = parser.parse_args()

    start_components, start = read_def(arguments.start)
    final_components, final = read_def(arguments.final)
    print(f"{'Layer':<10} {'Start':>9} {'Final':>9} {'Added':>7} {'Removed':>8}  Mask")
    changed = []
    for layer in sorted(set(start) | set(final), key=lambda name: (name.startswith("Top"), name[-1], name)):
        before = start.get(layer, Counter())
        after = final.get(layer, Counter())
        added = sum((after - before).values())
        removed = sum((before - after).values())
        state = "changed" if added or removed else "same"
        if added or removed:
            changed.append(layer)
        print(f"{layer:<10} {sum(before.values()):>9} {sum(after.values()):>9} {added:>7} {removed:>8}  {state}")
    differing = sum((start_components - final_components).values()) + sum((final_components - start_components).values())
    print(f"components differing: {differing}")
    print(f"masks changed: {', '.join(changed) if changed else 'none'}")
    if arguments.unchanged:
        unchanged = not changed and not differing
        print(f"mask_changes: {'PASS' if unchanged else 'FAIL'}, the layout is "
              f"{'as at the start' if unchanged else 'changed'}")
        sys.exit(0 if unchanged else 1)


if __name__ == "__main__":
    main()
