#!/usr/bin/env python3
# Clock arrival at each bank's pin, from the flat and the bank-alone clock logs

import argparse
import re
import sys

BANKS = ("u_bank_sw", "u_bank_se", "u_bank_nw", "u_bank_ne")
GROUP_LINE = re.compile(r"^clock:\s+(\S+(?: \S+)?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+$")
CLOCK_LINE = re.compile(r"^clock: (\S+) at (\S+): ")


def fail(text):
    print(f"bank clock pins: FAIL, {text}", flush=True)
    sys.exit(1)


def read_groups(path):
    # sinks and mean mid-point arrival of every group of clk
    groups = {}
    clock = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "clock: PASS" not in lines:
        fail(f"{path} has no passing clock measurement")
    for line in lines:
        found = CLOCK_LINE.match(line)
        if found:
            clock = found.group(1)
            continue
        found = GROUP_LINE.match(line)
        if found and clock == "clk":
            groups[found.group(1)] = (int(found.group(2)), float(found.group(4)))
    if not groups:
        fail(f"{path} lists no sink group of clk")
    return groups


def mean_of(groups, prefix):
    # mean arrival over the groups whose name starts with the prefix
    members = [value for name, value in groups.items() if name.startswith(prefix + " ")]
    if not members:
        fail(f"no sink group of {prefix}")
    sinks = sum(count for count, _ in members)
    return sinks, sum(count * mean for count, mean in members) / sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT_LOG", "BANK_LOG"), required=True)
    args = parser.parse_args()
    for corner, flat_log, bank_log in args.corner:
        flat = read_groups(flat_log)
        sinks = sum(count for count, _ in flat.values())
        mean = sum(count * mean for count, mean in flat.values()) / sinks
        print(f"bank clock pins: {corner}, flat design {sinks} sinks, mean {mean:.1f} ps", flush=True)
        alone_sinks, alone = mean_of(read_groups(bank_log), "own")
        print(f"bank clock pins: {corner}, bank alone {alone_sinks} sinks, mean {alone:.1f} ps from its pin", flush=True)
        for bank in BANKS:
            sinks, mean = mean_of(flat, bank)
            if sinks != alone_sinks:
                fail(f"{bank} has {sinks} sinks in the flat design and the bank alone {alone_sinks}")
            print(f"bank clock pins: {corner} {bank}: sinks mean {mean:.1f} ps, pin {mean - alone:.1f} ps", flush=True)


if __name__ == "__main__":
    main()
