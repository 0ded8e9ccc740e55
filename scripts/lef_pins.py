#!/usr/bin/env python3
# Outline and pin map of a hand-off LEF

import argparse
import fnmatch
import re
import sys


def fail(text):
    print(f"lef: FAIL, {text}", flush=True)
    sys.exit(1)


def read_macro(path, name):
    # collect the size and every pin's direction, use and rectangles
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}", text, re.S | re.M)
    if not found:
        fail(f"no macro {name} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        if not shapes:
            fail(f"pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        fail(f"macro {name} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_groups(path):
    # the pin_groups list of a floorplan settings file, one group a line
    with open(path) as handle:
        found = re.search(r"^set pin_groups \{\n(.*?)^\}", handle.read(), re.S | re.M)
    if not found:
        fail(f"no pin_groups list in {path}")
    groups = re.findall(r"^\s*\{([^}]*)\}\s*$", found.group(1), re.M)
    if not groups:
        fail(f"the pin_groups list of {path} is empty")
    return [" ".join(group.split()) for group in groups]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--group", action="append", default=[],
                        help="name patterns of one pin group, separated by spaces, top group first")
    parser.add_argument("--groups-from", help="floorplan settings whose pin_groups list gives the groups")
    parser.add_argument("--pin", action="append", default=[], help="a pin whose layer and height to print")
    args = parser.parse_args()
    if args.groups_from:
        args.group += read_groups(args.groups_from)

    width, height, pins = read_macro(args.lef, args.macro)
    print(f"lef: {args.macro} outline {width:.3f} x {height:.2f} um, {width * height:.0f} um2", flush=True)

    # count signal and supply pins by layer
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    layers = {}
    for shapes in signals.values():
        layers.setdefault(shapes[0][0], 0)
        layers[shapes[0][0]] += 1
    print(f"lef: {len(signals)} signal pins, " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            print(f"lef: supply pin {name} ({use}), {len(shapes)} shapes on {', '.join(sorted({shape[0] for shape in shapes}))}")

    # layer and height of single pins
    for name in args.pin:
        if name not in pins:
            fail(f"no pin {name}")
        layer, x1, y1, x2, y2 = pins[name][1][0]
        print(f"lef: pin {name} on {layer} at {(y1 + y2) / 2:.2f} um, edge x {x1:.3f}-{x2:.3f} um")

    # span and layers of each group's pins, by the centre of each pin's shape
    grouped = set()
    for group in args.group:
        patterns = group.split()
        members = [name for name in signals if name not in grouped
                   and any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) or fnmatch.fnmatchcase(name, pattern)
                           for pattern in patterns)]
        if not members:
            fail(f"group {group} matches no pin")
        grouped.update(members)
        centres = [(signals[name][0][2] + signals[name][0][4]) / 2 for name in members]
        counts = {}
        for name in members:
            counts.setdefault(signals[name][0][0], 0)
            counts[signals[name][0][0]] += 1
        print(f"lef: group {group:<40} {len(members):4d} pins, span {min(centres):.2f}-{max(centres):.2f} um, "
              + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))
    if args.group and len(grouped) != len(signals):
        fail(f"{len(signals) - len(grouped)} signal pins in no group, first {sorted(set(signals) - grouped)[0]}")


if __name__ == "__main__":
    main()
