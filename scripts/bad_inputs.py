#!/usr/bin/env python3
# Corrupted copies for the checks' failure runs

import argparse
import re
import sys
from decimal import Decimal


def scan_enable_cut(source, target):
    # tie the scan enable of the 100th scan flop low, so its chain captures data
    with open(source) as handle:
        text = handle.read()
    flops = list(re.finditer(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    if len(flops) < 100:
        raise SystemExit(f"bad inputs: only {len(flops)} scan flops in {source}")
    flop = flops[99]
    body = flop.group(2)
    cut = re.sub(r"\.SE\(([^()]*)\)", ".SE(1'b0)", body, count=1)
    if cut == body:
        raise SystemExit(f"bad inputs: no SE pin on {flop.group(1)}")
    with open(target, "w") as handle:
        handle.write(text[:flop.start(2)] + cut + text[flop.end(2):])
    print(f"bad inputs: {target}: scan enable of {flop.group(1)} tied low")


def output_driver_cut(source, target, port):
    # drive the output port from a new undriven wire instead of its cell
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"\.(Y|QN|Q)\(" + re.escape(port) + r"\)")
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"bad inputs: no single driver of {port} in {source}")
    text = pattern.sub(lambda match: f".{match.group(1)}({port}_cut)", text)
    text = re.sub(r"(\n\s*output\s+" + re.escape(port) + r"\s*;)", r"\1\n  wire " + port + "_cut;", text, count=1)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad inputs: {target}: {port} left undriven")


def clock_capacitance(source, target, factor):
    # scale the capacitance of every clock net of a SPEF
    clock_nets = set()
    written = 0
    with open(source) as reading, open(target, "w") as writing:
        in_names = False
        in_caps = False
        net = None
        for line in reading:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                in_names = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_names = False
            if in_names and len(words) == 2 and re.match(r"(clk$|clknet)", words[1]):
                clock_nets.add(words[0])
            if line.startswith("*D_NET"):
                net = words[1]
            if line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif in_caps and net in clock_nets and len(words) in (3, 4) and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                written += 1
            writing.write(line)
    if not written:
        raise SystemExit(f"bad inputs: no clock net capacitance in {source}")
    print(f"bad inputs: {target}: {written} capacitances on {len(clock_nets)} clock nets scaled by {factor}")


def bank_moved(source, target, instance, microns):
    # move one bank north, which widens the channel of its column
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(-\s+" + re.escape(instance) + r"\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \))", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"bad inputs: no placed {instance} in {source}")
    moved = int(match.group(3)) + int(microns * units)
    with open(target, "w") as handle:
        handle.write(text[:match.start(3)] + str(moved) + text[match.end(3):])
    print(f"bad inputs: {target}: {instance} moved {microns} um north")


def pin_moved(source, target, pin, microns):
    # move one signal pin of a LEF or DEF along the edge that it sits on
    with open(source) as handle:
        text = handle.read()
    if source.endswith(".lef"):
        text, name, old, new = lef_pin_moved(text, pin, Decimal(str(microns)))
    else:
        text, name, old, new = def_pin_moved(text, pin, microns)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad inputs: {target}: pin {name} moved {microns} um, {old} to {new}")


def lef_pin_moved(text, pin, microns):
    # shift the first RECT of the pin along its edge of the outline
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    found = next((match for match in pins if re.search(r"USE SIGNAL ;", match.group(2))
                  and (pin is None or match.group(1) == pin)), None)
    if not size or not found:
        raise SystemExit(f"bad inputs: no SIZE or no signal pin {pin or ''} in the LEF")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", found.group(2))
    if not rect:
        raise SystemExit(f"bad inputs: pin {found.group(1)} has no RECT")
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
    width = Decimal(size.group(1))
    if x1 == 0 or x2 == width:
        y1, y2 = y1 + microns, y2 + microns
    else:
        x1, x2 = x1 + microns, x2 + microns
    start = found.start(2) + rect.start()
    moved = f"RECT  {x1} {y1} {x2} {y2} ;"
    return text[:start] + moved + text[found.start(2) + rect.end():], found.group(1), rect.group(0), moved


def def_pin_moved(text, pin, microns):
    # shift the place of the pin along the nearest edge of the die
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = text.index("\nPINS ")
    name = re.escape(pin) if pin else r"\S+"
    pattern = re.compile(r"\n    - (" + name + r") \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\n"
                         r"(?:.*\n)*?\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;")
    found = pattern.search(text, pins, text.index("\nEND PINS", pins))
    if not found:
        raise SystemExit(f"bad inputs: no signal pin {pin or ''} in the DEF")
    x, y = int(found.group(2)), int(found.group(3))
    step = round(microns * units)
    if min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y):
        y += step
    else:
        x += step
    moved = f"{x} {y}"
    old = f"{found.group(2)} {found.group(3)}"
    return text[:found.start(2)] + moved + text[found.end(3):], found.group(1), f"({old})", f"({moved})"


def island_cell_removed(source, target, instance):
    # take one spare cell out of a placed DEF, with its pins on the nets
    with open(source) as handle:
        text = handle.read()
    entry = re.compile(r"\n\s+- " + re.escape(instance) + r" \S+ [^;]*;")
    found = entry.search(text)
    if not found:
        raise SystemExit(f"bad inputs: no component {instance} in {source}")
    text = text[:found.start()] + text[found.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
    text, pins = re.subn(r" \( " + re.escape(instance) + r" \S+ \)", "", text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad inputs: {target}: {instance} removed with its {pins} pins")


def main():
    parser = argparse.ArgumentParser(description="Write a corrupted copy of one check input.")
    parser.add_argument("kind", choices=["scan_enable", "output_driver", "clock_capacitance", "bank_moved", "pin_moved",
                                         "island_cell_removed"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="list_valid")
    parser.add_argument("--factor", type=float, default=40.0)
    parser.add_argument("--instance", help="instance to move or remove: u_bank_nw, or spare_island_0_xor2_0")
    parser.add_argument("--microns", type=float, default=20.0)
    parser.add_argument("--pin", help="signal pin to move, the first one by default")
    parser.add_argument("--offset", type=float, default=0.144)
    arguments = parser.parse_args()
    if arguments.kind == "scan_enable":
        scan_enable_cut(arguments.source, arguments.target)
    elif arguments.kind == "output_driver":
        output_driver_cut(arguments.source, arguments.target, arguments.port)
    elif arguments.kind == "clock_capacitance":
        clock_capacitance(arguments.source, arguments.target, arguments.factor)
    elif arguments.kind == "bank_moved":
        bank_moved(arguments.source, arguments.target, arguments.instance or "u_bank_nw", arguments.microns)
    elif arguments.kind == "island_cell_removed":
        island_cell_removed(arguments.source, arguments.target, arguments.instance or "spare_island_0_xor2_0")
    else:
        pin_moved(arguments.source, arguments.target, arguments.pin, arguments.offset)
    return 0


if __name__ == "__main__":
    sys.exit(main())
