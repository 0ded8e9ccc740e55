#!/usr/bin/env python3
"""Masks that a metal-only ECO touched: base DEF against ECO DEF."""

import argparse
import collections
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        cells[match.group(1)] = match.group(2, 4, 5, 6)

    # the via definitions of the DEF name their cut layers
    via_layers = {}
    if "\nVIAS" in text:
        vias = text[text.index("\nVIAS"):text.index("END VIAS")]
        for block in vias.split(" ;\n"):
            name = re.search(r"- (\S+)", block)
            if name:
                cuts = re.findall(r"\+ LAYERS \S+ (\S+) \S+", block)
                via_layers[name.group(1)] = cuts[0] if cuts else None

    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    for block in text[start:end].split(" ;\n"):
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        head, _, routes = block.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        shapes = collections.Counter()
        for segment in re.split(r"\n\s+NEW ", routes):
            segment = " ".join(segment.split())
            if segment:
                shapes[segment] += 1
        nets[name.group(1)] = (pins, shapes)
    return cells, nets, via_layers


def layers_of(segment, via_layers):
    """The wire layer and the via's cut layer of one routing statement."""
    words = segment.split()
    layer = words[0]
    found = set()
    last = words[-1]
    if last.startswith("VIA") or last in via_layers:
        match = re.match(r"VIA(\d)(\d)", last)
        if last in via_layers and via_layers[last]:
            found.add(via_layers[last])
        elif match:
            found.add("V" + match.group(1))
        else:
            found.add("via " + last)
        if segment.count("(") >= 2:
            found.add(layer)
    else:
        found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    print(f"metal masks: {arguments.base} against {arguments.eco}")
    base_cells, base_nets, base_vias = read_def(arguments.base)
    eco_cells, eco_nets, eco_vias = read_def(arguments.eco)
    via_layers = {**base_vias, **eco_vias}

    # cells stay where they were, on the same masters
    moved = [name for name in base_cells if name in eco_cells and base_cells[name] != eco_cells[name]]
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved or changed")

    touched = collections.Counter()
    changed = 0
    for name in sorted(set(base_nets) | set(eco_nets)):
        base = base_nets.get(name, ((), collections.Counter()))
        eco = eco_nets.get(name, ((), collections.Counter()))
        if base == eco:
            continue
        changed += 1
        gone = base[1] - eco[1]
        new = eco[1] - base[1]
        layers = collections.Counter()
        for segment in list(gone.elements()) + list(new.elements()):
            for layer in layers_of(segment, via_layers):
                layers[layer] += 1
        touched.update(layers)
        pins = "pins changed" if base[0] != eco[0] else "pins kept"
        summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"net: {name} ({pins}): {len(gone)} shapes removed, {len(new)} added; {summary}")
    print(f"nets changed: {changed}")
    print("masks touched: " + (", ".join(sorted(touched)) if touched else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
