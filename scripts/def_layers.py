#!/usr/bin/env python3
"""Count, layer by layer, the nets whose wires or vias differ between two routed DEFs of one
block, and the cells whose master or place differs.

usage: def_layers.py TECH_LEF BEFORE_DEF AFTER_DEF [HELD_LAYER ...]
Each held layer must show no difference, or the script fails.
"""
import re
import sys
from collections import Counter, defaultdict


def via_layers(tech_lef, text):
    """Via name to its cut layer, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        cuts = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer.startswith("V")]
        if cuts:
            layers[name] = cuts[0]
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for name, listed in re.findall(r"- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section):
            layers[name] = listed.split()[1]
    return layers


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def wiring(text, vias):
    """Net name to a Counter of (layer, statement) for each section."""
    found = {}
    for kind in ("NETS", "SPECIALNETS"):
        nets = defaultdict(Counter)
        for entry in section(text, kind).split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
                statement = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+", "", statement)
                statement = " ".join(statement.split("+")[0].split())
                words = statement.split()
                if not words:
                    continue
                nets[match.group(1)][(words[0], statement)] += 1
                if words[-1] in vias:
                    nets[match.group(1)][(vias[words[-1]], statement)] += 1
        found[kind] = nets
    return found


def components(text):
    cells = {}
    for name, master, place in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+)",
                                         section(text, "COMPONENTS")):
        cells[name] = (master, place)
    return cells


def main():
    tech_lef, before_path, after_path, *held = sys.argv[1:]
    before_text, after_text = open(before_path).read(), open(after_path).read()
    vias = via_layers(tech_lef, before_text)
    vias.update(via_layers(tech_lef, after_text))
    before, after = wiring(before_text, vias), wiring(after_text, vias)

    changed = defaultdict(set)
    for kind in ("NETS", "SPECIALNETS"):
        for net in set(before[kind]) | set(after[kind]):
            was, now = before[kind].get(net, Counter()), after[kind].get(net, Counter())
            for layer in {key[0] for key in was} | {key[0] for key in now}:
                if Counter({key: count for key, count in was.items() if key[0] == layer}) != \
                        Counter({key: count for key, count in now.items() if key[0] == layer}):
                    changed[layer].add((kind, net))
    cells_before, cells_after = components(before_text), components(after_text)
    cells = sorted(name for name in set(cells_before) | set(cells_after) if cells_before.get(name) != cells_after.get(name))

    layers = sorted({key[0] for kind in before.values() for counter in kind.values() for key in counter} | set(changed),
                    key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name))
    print("layer  nets changed  special nets changed")
    for layer in layers:
        nets = changed.get(layer, set())
        print("%-6s %12d  %20d" % (layer, sum(1 for kind, _ in nets if kind == "NETS"),
                                    sum(1 for kind, _ in nets if kind == "SPECIALNETS")))
    print("layers changed: %s" % (" ".join(layer for layer in layers if changed.get(layer)) or "none"))
    print("layers unchanged: %s" % (" ".join(layer for layer in layers if not changed.get(layer)) or "none"))
    print("cells whose master or place differs: %d" % len(cells))
    faults = ["%s: %d nets differ, first %s" % (layer, len(changed[layer]), sorted(changed[layer])[0][1])
              for layer in held if changed.get(layer)]
    faults += ["cells: %d differ, first %s" % (len(cells), cells[0])] if cells else []
    for fault in faults:
        print("FAIL " + fault)
    if held and not faults:
        print("PASS held layers %s unchanged, and every cell in place" % " ".join(held))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
