#!/usr/bin/env python3
# Static drop by layer
"""Split a supply net's static drop at each bank by layer, from a sign-off drop run.

    python3 scripts/ir_layers.py IR_DIR NET DEF [--map PNG [--scale MV]]

IR_DIR holds the run's NET.voltage.csv, NET.current.csv and NET.tcl, and DEF
is the routed top that the run read.
"""

import csv
import heapq
import re
import struct
import sys
import zlib

BANKS = ("u_bank_sw", "u_bank_nw", "u_bank_se", "u_bank_ne")
LOWEST = 5
BANK_PIN_WIDTH = 0.288
BANK_HALF_SIZE = (52.6, 49.1)
PIXEL = 1.0


def fail(message):
    sys.exit(f"ir_layers: FAIL: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_rows(path, header):
    rows = list(csv.reader(read_text(path).splitlines()))
    if not rows or rows[0][0] != header:
        fail(f"{path} does not begin with the column {header}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]):
            fail(f"{path} line {number} has {len(row)} fields, not {len(rows[0])}")
    return rows[1:]


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


def layer_index(layer):
    return int(layer[1:])


def run_settings(path):
    # take the supply, the sheet and cut resistances and the feed boxes from the run's script
    text = read_text(path)
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    sources = re.findall(r'\[list "(M\d+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)
    if not volts or not ohms or not sources:
        fail(f"{path} lacks the supply, the layer resistances or the sources")
    pairs = re.findall(r'"(\w+)" "([\d.]+)"', ohms.group(1))
    return float(volts.group(1)), {name: float(value) for name, value in pairs}, sources


def grid_geometry(path, net):
    # read the net's use, strap widths by layer and the cut count of every via
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not units or not vias or not special:
        fail(f"{path} lacks units, vias or special nets")
    units = int(units.group(1))
    cuts = {name: int(rows) * int(columns)
            for name, rows, columns in re.findall(r"- (\S+) .*?ROWCOL (\d+) (\d+)", vias.group(1))}
    entry = re.search(r"\n\s*- %s\s.*?;(?=\n|$)" % re.escape(net), special.group(1), re.S)
    if entry is None:
        fail(f"{path} has no special net {net}")
    entry = entry.group(0)
    use = re.search(r"\+ USE (POWER|GROUND)", entry)
    if use is None:
        fail(f"{path}: {net} is neither power nor ground")
    straps = {}
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        if int(width) > 0:
            if x1 == x2:
                box = (int(x1) - half, min(int(y1), int(y2)), int(x1) + half, max(int(y1), int(y2)))
            else:
                box = (min(int(x1), int(x2)), int(y1) - half, max(int(x1), int(x2)), int(y1) + half)
            straps.setdefault(layer, []).append(tuple(value / units for value in box) + (int(width) / units,))
    placed = {}
    for layer, x, y, name in re.findall(r"NEW (M\d+) 0 \+ SHAPE \w+ \( (\d+) (\d+) \) (\S+)", entry):
        # a technology via carries its rows and columns in its name
        array = re.match(r"VIA\d\d_(\d+)_(\d+)_", name)
        if name not in cuts and array is None:
            fail(f"{path}: via {name} has no definition")
        if layer_index(layer) >= LOWEST:
            placed[(layer, int(x), int(y))] = cuts[name] if name in cuts else int(array.group(1)) * int(array.group(2))
    return units, use.group(1), straps, placed


def main():
    arguments = sys.argv[1:]
    usage = "usage: ir_layers.py IR_DIR NET DEF [--map PNG [--scale MV]]"
    options = {}
    for option in ("--map", "--scale"):
        if option in arguments:
            at = arguments.index(option)
            if at + 1 >= len(arguments):
                sys.exit(usage)
            options[option] = arguments[at + 1]
            del arguments[at:at + 2]
    if len(arguments) != 3 or ("--scale" in options and "--map" not in options):
        sys.exit(usage)
    folder, net, def_path = arguments
    stem = f"{folder}/{net}"

    volts, sheet, sources = run_settings(f"{stem}.tcl")
    units, use, straps, placed = grid_geometry(def_path, net)
    print(f"ir_layers: {net} ({use.lower()}) at {volts} V, {len(sources)} feed points, strap widths " +
          ", ".join(f"{layer} " + "/".join(f"{width:.3f}" for width in sorted({strap[4] for strap in straps[layer]}))
                    for layer in sorted(straps, key=layer_index) if layer_index(layer) >= LOWEST))

    # index the straps by layer and 5 um tile, to find the one under a wire
    tiles = {}
    for layer, boxes in straps.items():
        for box in boxes:
            for column in range(int(box[0] // 5), int(box[2] // 5) + 1):
                for row in range(int(box[1] // 5), int(box[3] // 5) + 1):
                    tiles.setdefault((layer, column, row), []).append(box)

    def strap_width(layer, x, y):
        found = [box[4] for box in tiles.get((layer, int(x // 5), int(y // 5)), ())
                 if box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3]
        return max(found) if found else None

    # Read the resistors on M5 and above. A bank hangs from M7 alone, so its
    # drop is whole without the rails below.
    nodes = {}
    position = []
    resistors = []
    current_file = f"{stem}.current.csv"
    for row in read_rows(current_file, "Node0 Layer"):
        if layer_index(row[0]) < LOWEST or layer_index(row[3]) < LOWEST:
            continue
        ends = []
        for layer, x, y in (row[0:3], row[3:6]):
            key = (layer, x, y)
            if key not in nodes:
                nodes[key] = len(position)
                position.append((layer, number(x, current_file), number(y, current_file)))
            ends.append(nodes[key])
        resistors.append((ends[0], ends[1], number(row[6], current_file)))
    if not resistors:
        fail(f"{current_file} has no resistor on M{LOWEST} or above")

    # find the via array of each cut resistor
    buckets = {}
    for (layer, x, y), count in placed.items():
        buckets.setdefault((layer, x // (2 * units), y // (2 * units)), []).append((x, y, count))
    owner = {}
    shares = {}
    for index, (first, second, _) in enumerate(resistors):
        if position[first][0] == position[second][0]:
            continue
        lower = min(position[first], position[second], key=lambda node: layer_index(node[0]))
        x, y = round(lower[1] * units), round(lower[2] * units)
        best = None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for via_x, via_y, count in buckets.get((lower[0], x // (2 * units) + dx, y // (2 * units) + dy), ()):
                    distance = abs(via_x - x) + abs(via_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, (lower[0], via_x, via_y), count)
        if best is None or best[0] > 3 * units:
            fail(f"no via of the DEF lies near the cut resistor at {lower}")
        owner[index] = best[1:]
        shares[best[1]] = shares.get(best[1], 0) + 1

    # Give each resistor its resistance. A wire is a strap of its layer's
    # width, and a via array split into several resistors shares its cuts.
    pins = 0
    edges = []
    for index, (first, second, current) in enumerate(resistors):
        one, two = position[first], position[second]
        if one[0] == two[0]:
            width = strap_width(one[0], (one[1] + two[1]) / 2, (one[2] + two[2]) / 2)
            if width is None:
                # a bank's supply pins stand in its abstract, not in the DEF
                if one[0] != "M6":
                    fail(f"the wire {one} to {two} lies on no {net} strap of {def_path}")
                width = BANK_PIN_WIDTH
                pins += 1
            length = abs(one[1] - two[1]) + abs(one[2] - two[2])
            ohms = sheet[one[0]] * length / width
            kind = one[0]
        else:
            kind = "V%d" % min(layer_index(one[0]), layer_index(two[0]))
            via, count = owner[index]
            ohms = sheet[kind] * shares[via] / count
        edges.append((first, second, ohms * current, kind))
    print(f"ir_layers: {len(edges)} resistors, {len(position)} nodes and {len(shares)} via arrays on M{LOWEST} and above, "
          f"{pins} wires on bank supply pins")

    # Walk out from the feeds. Every load draws current, so the least sum of
    # I*R from a feed to a node is its drop.
    neighbours = [[] for _ in position]
    for index, (first, second, step, _) in enumerate(edges):
        neighbours[first].append((second, step, index))
        neighbours[second].append((first, step, index))
    drop = [float("inf")] * len(position)
    queue = []
    for layer, *box in sources:
        x1, y1, x2, y2 = (int(value) / units for value in box)
        for node, (node_layer, x, y) in enumerate(position):
            if node_layer == layer and x1 <= x <= x2 and y1 <= y <= y2 and drop[node] > 0:
                drop[node] = 0.0
                heapq.heappush(queue, (0.0, node))
    if not queue:
        fail("no node of the grid lies on a feed point")
    while queue:
        here, node = heapq.heappop(queue)
        if here > drop[node]:
            continue
        for other, step, index in neighbours[node]:
            if here + step < drop[other]:
                drop[other] = here + step
                heapq.heappush(queue, (here + step, other))

    # Find each bank's feed points. The run draws a block's current at the
    # middle of each of its supply pins and reports it at their centroid.
    voltage_file = f"{stem}.voltage.csv"
    reported = {}
    for name, _, layer, x, y, voltage in read_rows(voltage_file, "Instance"):
        value = number(voltage, voltage_file)
        reported[name] = (volts - value if use == "POWER" else value, number(x, voltage_file), number(y, voltage_file))
    feeds = {}
    for bank in BANKS:
        if bank not in reported:
            fail(f"{bank} is not in {voltage_file}")
        _, x, y = reported[bank]
        feeds[bank] = [node for node, (layer, node_x, node_y) in enumerate(position)
                       if layer == "M6" and abs(node_x - x) < 1e-3 and abs(node_y - y) < 50]
        if not feeds[bank]:
            fail(f"no feed point of {bank} in {current_file}")
    worst_name = max(reported, key=lambda name: reported[name][0])
    worst_cell = max((name for name in reported if name not in BANKS), key=lambda name: reported[name][0])
    for label, name in (("load", worst_name), ("load outside the banks", worst_cell)):
        value, x, y = reported[name]
        print(f"ir_layers: worst {label} {name}, {value * 1e3:.2f} mV ({value / volts * 100:.2f}%) at {x:.3f}, {y:.3f}")

    # Take the worst node of each layer over each bank, from M9 down to its
    # pins. The steps between them are what each layer and its vias add.
    stack = ("M9", "M8", "M7")
    worst = {bank: max(feeds[bank], key=lambda node: drop[node]) for bank in BANKS}
    reached = {}
    for bank in BANKS:
        x, y = reported[bank][1:]
        reached[bank] = {layer: max(drop[node] for node, (node_layer, node_x, node_y) in enumerate(position)
                                    if node_layer == layer and abs(node_x - x) < BANK_HALF_SIZE[0]
                                    and abs(node_y - y) < BANK_HALF_SIZE[1])
                         for layer in stack}
        reached[bank]["M6"] = drop[worst[bank]]
    print()
    print(f"{'worst, mV':<16}" + "".join(f"{name:>11}" for name in BANKS))
    for layer in stack + ("M6",):
        label = "pins (M6)" if layer == "M6" else layer
        print(f"{label:<16}" + "".join(f"{reached[bank][layer] * 1e3:>11.2f}" for bank in BANKS))
    print(f"{'run':<16}" + "".join(f"{reported[bank][0] * 1e3:>11.2f}" for bank in BANKS))
    print(f"{'run, %':<16}" + "".join(f"{reported[bank][0] / volts * 100:>11.2f}" for bank in BANKS))
    print(f"{'worst pin, y':<16}" + "".join(f"{position[worst[bank]][2]:>11.2f}" for bank in BANKS))
    print()
    error = max(abs(drop[worst[bank]] - reported[bank][0]) for bank in BANKS)
    print(f"ir_layers: the worst pin of each bank lies within {error * 1e3:.2f} mV of the run's own figure")

    if "--map" in options:
        scale = number(options["--scale"], "--scale") / 1e3 if "--scale" in options else None
        draw_map(options["--map"], scale, position, edges, drop, reported, feeds)


def draw_map(path, scale, position, edges, drop, reported, feeds):
    # paint each cell's drop from the run, then each bank's supply pins, filled between rows
    width = int(max(x for _, x, _ in position) / PIXEL) + 2
    height = int(max(y for _, _, y in position) / PIXEL) + 2
    cells = [[-1.0] * width for _ in range(height)]
    for name, (value, x, y) in reported.items():
        if name not in feeds:
            column, row = int(x / PIXEL), height - 1 - int(y / PIXEL)
            if 0 <= column < width and 0 <= row < height:
                cells[row][column] = max(cells[row][column], value)
    for bank, points in feeds.items():
        rows = sorted({position[node][2] for node in points})
        strap = {}
        for first, second, _, kind in edges:
            one, two = position[first], position[second]
            if kind == "M6" and one[2] == two[2] and one[2] in rows and abs(one[1] - reported[bank][1]) < 60:
                strap.setdefault(one[2], []).append((min(one[1], two[1]), max(one[1], two[1]),
                                                     drop[first] if one[1] < two[1] else drop[second],
                                                     drop[second] if one[1] < two[1] else drop[first]))
        low, high = rows[0] - 2.7, rows[-1] + 2.7
        for row in range(height):
            y = (height - 1 - row + 0.5) * PIXEL
            if not low <= y <= high:
                continue
            nearest = min(rows, key=lambda value: abs(value - y))
            for left, right, start, end in strap.get(nearest, ()):
                for column in range(int(left / PIXEL), int(right / PIXEL) + 1):
                    x = (column + 0.5) * PIXEL
                    if left <= x <= right:
                        cells[row][column] = start + (end - start) * (x - left) / (right - left)
    top = scale or max(max(row) for row in cells)
    raw = bytearray()
    for row in cells:
        raw.append(0)
        for value in row:
            raw += bytes((255, 255, 255)) if value < 0 else bytes(colour(min(value / top, 1.0)))
    with open(path, "wb") as out:
        out.write(png(width, height, bytes(raw)))
    print(f"ir_layers: map {path}, {width} x {height} pixels of {PIXEL} um, blue at 0 to red at {top * 1e3:.1f} mV")


def colour(fraction):
    stops = ((0.0, (30, 40, 190)), (0.4, (40, 170, 200)), (0.6, (60, 190, 60)), (0.8, (240, 210, 40)), (1.0, (210, 20, 20)))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def png(width, height, raw):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


if __name__ == "__main__":
    main()
