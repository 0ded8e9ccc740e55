#!/usr/bin/env python3
# Corrupted copies for the checks' failure runs

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Write a corrupted copy of one check input.")
    parser.add_argument("kind", choices=["scan_enable", "output_driver", "clock_capacitance", "bank_moved"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="list_valid")
    parser.add_argument("--factor", type=float, default=40.0)
    parser.add_argument("--instance", default="u_bank_nw")
    parser.add_argument("--microns", type=float, default=20.0)
    arguments = parser.parse_args()
    if arguments.kind == "scan_enable":
        scan_enable_cut(arguments.source, arguments.target)
    elif arguments.kind == "output_driver":
        output_driver_cut(arguments.source, arguments.target, arguments.port)
    elif arguments.kind == "clock_capacitance":
        clock_capacitance(arguments.source, arguments.target, arguments.factor)
    else:
        bank_moved(arguments.source, arguments.target, arguments.instance, arguments.microns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
