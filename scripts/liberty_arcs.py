#!/usr/bin/env python3
# Liberty arc comparison

import argparse
import re
import sys


def read_arcs(path):
    # list each pin's timing groups with their tables, by pin, related pin and type
    arcs = {}
    stack = []
    pin = None
    arc = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                elif kind == "timing":
                    arc = {"pin": pin, "related_pin": "", "timing_type": "combinational",
                           "timing_sense": "", "tables": {}}
                elif arc is not None:
                    arc["table"] = kind
                continue
            if text.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "timing":
                    # number the arcs that share a pin, related pin and type in file order
                    key = (arc["pin"], arc["related_pin"], arc["timing_type"], arc["timing_sense"], 1)
                    while key in arcs:
                        key = key[:4] + (key[4] + 1,)
                    arcs[key] = arc["tables"]
                    arc = None
                elif kind == "pin":
                    pin = None
                continue
            if arc is None:
                continue
            attribute = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]*)\"?", text)
            if attribute:
                arc[attribute.group(1)] = attribute.group(2)
                continue
            values = re.match(r"values\s*\((.*)\)", text)
            if values:
                numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
                arc["tables"].setdefault(arc["table"], []).extend(numbers)
    if stack:
        sys.exit(f"liberty arcs: {path} ends inside a group")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="List the timing arcs whose tables differ between two Liberty views.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.0, help="largest difference taken as equal")
    arguments = parser.parse_args()

    before = read_arcs(arguments.before)
    after = read_arcs(arguments.after)
    print(f"liberty arcs: {len(before)} arcs in {arguments.before}, {len(after)} in {arguments.after}")
    if not before or not after:
        sys.exit("liberty arcs: no arcs read")
    changed = 0
    for key in sorted(set(before) | set(after)):
        label = f"{key[0]} from {key[1] or '-'} {key[2]} {key[3]}".strip() + (f" ({key[4]})" if key[4] > 1 else "")
        if key not in before or key not in after:
            print(f"{label}: only in {'the second' if key not in before else 'the first'} view")
            changed += 1
            continue
        differences = []
        for table in sorted(set(before[key]) | set(after[key])):
            old = before[key].get(table, [])
            new = after[key].get(table, [])
            if len(old) != len(new):
                differences.append(f"{table} has {len(old)} then {len(new)} values")
                continue
            steps = [b - a for a, b in zip(old, new)]
            worst = max(steps, key=abs, default=0.0)
            if abs(worst) > arguments.tolerance:
                differences.append(f"{table} {min(steps):+.2f} to {max(steps):+.2f}")
        if differences:
            print(f"{label}: {', '.join(differences)}")
            changed += 1
    print(f"liberty arcs: {changed} of {len(set(before) | set(after))} arcs differ")


if __name__ == "__main__":
    main()
