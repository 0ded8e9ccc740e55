#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# the specification's targets and this check's stated tolerances
BANK_UTILIZATION_TOLERANCE = 2.0   # points around the target, placed design
SRAM_CHANNEL_UM = 10.0             # free room in front of each bank SRAM column
BANK_CHANNEL_MAX_UM = 12.0         # plain channel between the banks of a column
CROSSBAR_ROOM_UM = 12.0            # room in front of every bank pin before an SRAM
CLOCK_CORNER_UM = 10.0             # clock pin distance from the southwest corner
ROUTING_TOP = {"dlc_bank": "M6", "dlc_top": "M7"}
SUPPLY_TOP = {"dlc_bank": "M6", "dlc_top": "M9"}
CHAINS = {"dlc_bank": {"clk": 8}, "dlc_top": {"clk": 7, "reg_clk": 1}}
FIRST_PORT = {"dlc_bank": 0, "dlc_top": 32}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def result(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
    if not ok:
        failures.append(name)


def read_settings(path):
    # source the settings in Tcl and print every variable
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {argv argv0 argc env tcl_interactive "
        "tcl_version tcl_patchLevel tcl_library tcl_pkgPath auto_path errorInfo errorCode "
        "tcl_platform auto_index}} continue\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in output.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    # split a Tcl list of words and braced groups, one level deep
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lef_macros(paths):
    # size, class and pin shapes of each macro
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}, "block": False}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif name and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT":
                    box = tuple(float(word) for word in words[1:5])
                    macros[name]["pins"][pin].append((layer, box))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {},
              "rows": [], "die": None, "special_layers": set(), "units": 1000}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for chunk in section.split("\n    - ")[0:]:
        chunk = chunk.strip().lstrip("- ")
        if not chunk:
            continue
        name = chunk.split()[0]
        net = re.search(r"\+ NET (\S+)", chunk)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", chunk)
        special = "+ SPECIAL" in chunk
        direction = re.search(r"\+ DIRECTION (\S+)", chunk)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else None,
            "layers": [layer[0] for layer in layers],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            soft = "SOFT" in match.group(1)
            box = tuple(int(value) / scale for value in match.groups()[1:])
            design["blockages"].append((soft, box))

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
            design["regions"][match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(1)))
    return design


def placed_box(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, macros):
    # the edge of the placed macro on which its signal pins stand
    master, _, _, _, orient = component
    width, _ = macros[master]["size"]
    left = right = 0
    for pin, shapes in macros[master]["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        for _, box in shapes:
            if box[0] < 0.1:
                left += 1
            elif box[2] > width - 0.1:
                right += 1
    side = "west" if left >= right else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def utilization(design, macros):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = component[0]
        if master not in macros:
            raise SystemExit(f"check: no LEF size for {master}")
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = macros[master]["size"]
        area += width * height
    return 100.0 * area / core_area


def check_utilization(level, design, macros, settings):
    print("check: utilization")
    figure = utilization(design, macros)
    if level == "dlc_bank":
        target = 100.0 * float(settings["target_utilization"])
        ok = abs(figure - target) <= BANK_UTILIZATION_TOLERANCE
        result("utilization", ok, f"{figure:.1f}% against {target:.0f}% +- {BANK_UTILIZATION_TOLERANCE}")
    else:
        result("utilization", True, f"{figure:.1f}% of the core, banks and SRAMs included (no target)")


def check_keepouts(design, macros, settings):
    print("check: macro keep-outs")
    halo = float(settings["macro_row_halo"]) - 0.01
    blocks = [placed_box(component, macros) for component in design["components"].values()
              if macros[component[0]]["block"]]
    intruders = 0
    for name, component in design["components"].items():
        if macros[component[0]]["block"]:
            continue
        box = placed_box(component, macros)
        for block in blocks:
            if box[0] < block[2] + halo and box[2] > block[0] - halo and box[1] < block[3] + halo and box[3] > block[1] - halo:
                intruders += 1
                break
    result("cells clear of the macro keep-outs", intruders == 0, f"{intruders} cells within {halo + 0.01:.2f} um of {len(blocks)} macros")


def check_regions(design, names):
    print("check: placement regions")
    for name, box in sorted(design["regions"].items()):
        print(f"      region {name}: {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um at ({box[0]:.1f} {box[1]:.1f})")
    missing = [name for name in names if name not in design["regions"]]
    result("placement regions", not missing, f"{len(names) - len(missing)} of {len(names)}" + (f", missing {missing}" if missing else ""))


def check_bank_macros(design, macros, settings):
    print("check: table SRAMs, orientation and channels")
    core_right = max(row[2] for row in design["rows"])
    srams = {name: component for name, component in design["components"].items()
             if fnmatch.fnmatch(component[0], settings["table_sram_pattern"])}
    result("table SRAM count", len(srams) == 4, f"{len(srams)}")
    boxes = {name: placed_box(component, macros) for name, component in srams.items()}
    for name, component in sorted(srams.items()):
        side = pin_side(component, macros)
        result(f"SRAM {name} pins face the logic", side == "east", f"{component[4]}, pins {side}")
    columns = sorted({round(box[0], 2) for box in boxes.values()})
    result("table SRAM columns", len(columns) == 2, f"{len(columns)} at x {columns}")
    for column in columns:
        members = [box for box in boxes.values() if round(box[0], 2) == column]
        front = max(box[2] for box in members)
        bottom = min(box[1] for box in members)
        top = max(box[3] for box in members)
        obstacles = [box[0] for box in boxes.values() if box[0] > front - 0.01 and box[1] < top and box[3] > bottom]
        room = min(obstacles + [core_right]) - front
        result(f"channel in front of column at x {column}", room >= SRAM_CHANNEL_UM, f"{room:.2f} um, at least {SRAM_CHANNEL_UM}")
        covered = [box for soft, box in design["blockages"]
                   if soft and box[0] <= front + 1.2 and box[2] >= front + SRAM_CHANNEL_UM - 1.2
                   and box[1] <= bottom and box[3] >= top]
        result(f"channel at x {column} kept for buffers", len(covered) > 0, f"{len(covered)} buffer-only blockage")


def check_top_macros(design, macros, settings):
    print("check: banks, spine SRAMs and channels")
    components = design["components"]
    die = design["die"]
    banks = {name: components.get(name) for name in ("u_bank_sw", "u_bank_se", "u_bank_nw", "u_bank_ne")}
    for name, component in banks.items():
        if component is None:
            result(f"bank {name}", False, "missing")
            continue
        expected = "FN" if name.endswith("e") else "N"
        result(f"bank {name} orientation", component[4] == expected, f"{component[4]}, expected {expected}")
    if None in banks.values():
        return
    boxes = {name: placed_box(component, macros) for name, component in banks.items()}
    west = boxes["u_bank_sw"][0] < die[2] / 2 and boxes["u_bank_nw"][0] < die[2] / 2
    east = boxes["u_bank_se"][0] > die[2] / 2 and boxes["u_bank_ne"][0] > die[2] / 2
    result("banks in two columns round the spine", west and east, "sw, nw west; se, ne east")
    for low, high in (("u_bank_sw", "u_bank_nw"), ("u_bank_se", "u_bank_ne")):
        channel = boxes[high][1] - boxes[low][3]
        result(f"channel {low}-{high}", 0 < channel <= BANK_CHANNEL_MAX_UM, f"{channel:.2f} um, at most {BANK_CHANNEL_MAX_UM}")
    spine = (boxes["u_bank_sw"][2], boxes["u_bank_se"][0])
    centre = (spine[0] + spine[1]) / 2
    result("spine width", True, f"{spine[1] - spine[0]:.2f} um")

    bitmap = {name: component for name, component in components.items()
              if fnmatch.fnmatch(name, settings["bitmap_pattern"]) and macros.get(component[0], {}).get("block")}
    staging = {name: component for name, component in components.items()
               if fnmatch.fnmatch(name, settings["staging_pattern"]) and macros.get(component[0], {}).get("block")}
    result("bitmap SRAM count", len(bitmap) == 4, f"{len(bitmap)}")
    result("staging SRAM count", len(staging) == 2, f"{len(staging)}")
    for name, component in sorted(bitmap.items()):
        box = placed_box(component, macros)
        side = pin_side(component, macros)
        middle = (box[0] + box[2]) / 2
        facing = (side == "east" and middle < centre) or (side == "west" and middle > centre)
        result(f"bitmap {name} pins face the centre line", facing, f"{component[4]}, pins {side}")
    bitmap_bottom = min(placed_box(component, macros)[1] for component in bitmap.values()) if bitmap else 0
    for name, component in sorted(staging.items()):
        box = placed_box(component, macros)
        ok = box[0] >= centre - 0.01 and box[2] <= spine[1] + 0.01 and box[3] <= bitmap_bottom + 0.01
        result(f"staging {name} south of the bitmap, east half", ok, f"x {box[0]:.1f}-{box[2]:.1f}, top {box[3]:.1f}")

    # every bank pin needs room for the crossbar registers before any SRAM
    sram_boxes = [placed_box(component, macros) for component in list(bitmap.values()) + list(staging.values())]
    worst = None
    for name, component in banks.items():
        box = boxes[name]
        master = macros[component[0]]
        for pin, shapes in master["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            y = box[1] + (shapes[0][1][1] + shapes[0][1][3]) / 2
            edge = box[2] if component[4] == "N" else box[0]
            for sram in sram_boxes:
                if sram[1] <= y <= sram[3]:
                    room = sram[0] - edge if component[4] == "N" else edge - sram[2]
                    if room >= 0 and (worst is None or room < worst[0]):
                        worst = (room, name, pin)
    if worst is None:
        result("room before SRAMs in front of bank pins", True, "no SRAM faces a bank pin")
    else:
        result("room before SRAMs in front of bank pins", worst[0] >= CROSSBAR_ROOM_UM,
               f"{worst[0]:.2f} um at {worst[1]}/{worst[2]}, at least {CROSSBAR_ROOM_UM}")


def check_pins(level, design, macros):
    print("check: pin sides")
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["at"] is None:
            continue
        x, y = pin["at"]
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        sides[name] = (side, pin["layers"], x, y)
    if level == "dlc_bank":
        wrong = [name for name, entry in sides.items() if entry[0] != "east"]
        result("bank pins on the spine-facing (east) edge", not wrong, f"{len(sides) - len(wrong)} of {len(sides)}" + (f", first wrong {wrong[0]}" if wrong else ""))
        layers = {layer for entry in sides.values() for layer in entry[1]}
        result("bank pin layers", layers <= {"M4", "M6"}, f"{sorted(layers)}")
        return
    rules = [("ing_*", "north"), ("list_*", "east"), ("reg_*", "south"), ("scan_*", "south"),
             ("test_mode", "south"), ("rst_n", "south"), ("clk", "south")]
    for pattern, side in rules:
        names = [name for name in sides if fnmatch.fnmatch(name, pattern)]
        wrong = [name for name in names if sides[name][0] != side]
        result(f"pins {pattern} on the {side} edge", names and not wrong, f"{len(names) - len(wrong)} of {len(names)}")
    if "clk" in sides:
        _, _, x, y = sides["clk"]
        distance = ((x - die[0]) ** 2 + (y - die[1]) ** 2) ** 0.5
        result("clk at the southwest corner", distance <= CLOCK_CORNER_UM, f"{distance:.2f} um from the corner, at most {CLOCK_CORNER_UM}")


def clock_of(design, instance, drivers):
    # follow a flop's clock pin back through clock gates and buffers to a port
    net = design["pin_net"].get((instance, "CLK"))
    for _ in range(50):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = design["components"][inst][0]
        if master.startswith("ICG"):
            net = design["pin_net"].get((inst, "CLK"))
        elif re.match(r"(BUF|CKINV|INV)", master):
            net = design["pin_net"].get((inst, "A"))
        else:
            return None
    return None


def check_chains(level, design, settings):
    print("check: scan chains")
    components = design["components"]
    drivers = {}
    pin_net = {}
    outputs = ("QN", "Q", "Y", "GCLK", "L", "H")
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pin_net[(inst, pin)] = net
            if pin in outputs:
                drivers[net] = (inst, pin)
    design["pin_net"] = pin_net
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections

    flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    plain = [name for name, component in components.items() if re.match(r"DFF", component[0])]
    result("every flop a scan flop", not plain, f"{len(flops)} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))

    # find the nets that carry test_mode through buffers, for the scan output gates
    test_nets = {design["pins"].get("test_mode", {}).get("net")}
    queue = list(test_nets)
    while queue:
        current = queue.pop()
        for inst, pin in loads.get(current, []):
            if inst != "PIN" and pin == "A" and components[inst][0].startswith(("BUF", "HB")):
                output = pin_net.get((inst, "Y"))
                if output and output not in test_nets:
                    test_nets.add(output)
                    queue.append(output)

    expected = CHAINS[level]
    sync_pattern = settings["sync_first_stage_pattern"]
    seen = set()
    counts = {}
    port = FIRST_PORT[level]
    total = sum(expected.values())
    for index in range(port, port + total):
        start = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        end = design["pins"].get(f"scan_out[{index}]", {}).get("net")
        chain = []
        net = start
        closed = False
        while net is not None:
            # look through buffers for the next scan input and for scan_out
            reached = {net}
            nexts = []
            queue = [net]
            while queue:
                current = queue.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        continue
                    if pin == "SI" and inst in flops:
                        nexts.append(inst)
                    elif (pin == "A" and components[inst][0].startswith(("BUF", "HB"))) or (
                            pin in ("A", "B") and components[inst][0].startswith("AND2")
                            and pin_net.get((inst, "B" if pin == "A" else "A")) in test_nets):
                        output = pin_net.get((inst, "Y"))
                        if output and output not in reached:
                            reached.add(output)
                            queue.append(output)
            if chain and end in reached:
                closed = True
                break
            if len(nexts) != 1 or nexts[0] in seen:
                break
            flop = nexts[0]
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        clocks = {clock_of(design, flop, drivers) for flop in chain}
        clock = clocks.pop() if len(clocks) == 1 else None
        last = chain[-1] if chain else ""
        ends_on_sync = fnmatch.fnmatch(last, sync_pattern)
        ok = closed and clock is not None and not ends_on_sync
        detail = f"{len(chain)} flops on {clock or 'mixed clocks'}, ends on {last.replace(chr(92), '') or 'nothing'}"
        if not closed:
            detail += ", not closed at scan_out"
        if ends_on_sync:
            detail += ", a synchronizer's first stage"
        result(f"chain {index}", ok, detail)
        if clock:
            counts[clock] = counts.get(clock, 0) + 1
    for clock, count in expected.items():
        result(f"chains on {clock}", counts.get(clock, 0) == count, f"{counts.get(clock, 0)}, expected {count}")
    missing = len(flops - seen)
    result("every scan flop on a chain", missing == 0, f"{len(seen)} on chains, {missing} left out")

    # every scan enable reaches scan_en through buffers only
    enable_ok = 0
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        for _ in range(30):
            driver = drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                break
            if not components[inst][0].startswith(("BUF", "HB")):
                break
            net = pin_net.get((inst, "A"))
        if drivers.get(net) == ("PIN", "scan_en"):
            enable_ok += 1
    result("scan enables on scan_en", enable_ok == len(flops), f"{enable_ok} of {len(flops)}")


def check_layers(level, design, macros, settings, views):
    print("check: routing layers")
    top = ROUTING_TOP[level]
    result("routing layer setting", settings.get("max_routing_layer") == top,
           f"{settings.get('min_routing_layer')}-{settings.get('max_routing_layer')}, top {top}")
    signal_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    high = [layer for layer in signal_layers if LAYERS.index(layer) > LAYERS.index(top)]
    result("signal pins at or below the top layer", not high, f"{sorted(signal_layers)}")
    supply = SUPPLY_TOP[level]
    high = [layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(supply)]
    result("supply grid at or below its top layer", not high, f"{sorted(design['special_layers'])}, top {supply}")
    if level == "dlc_bank" and os.path.exists(views):
        abstract = read_lef_macros([views])["dlc_bank"]
        layers = {layer for shapes in abstract["pins"].values() for layer, _ in shapes}
        result("bank abstract pin layers", layers <= {"M4", "M6"}, f"{sorted(layers)}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["dlc_bank", "dlc_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF, default build/LEVEL/3_place.def")
    parser.add_argument("--setup", help="flow settings, default flow/LEVEL/setup.tcl")
    arguments = parser.parse_args()
    level = arguments.level
    def_file = arguments.def_file or f"build/{level}/3_place.def"
    setup = arguments.setup or f"flow/{level}/setup.tcl"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

    print(f"check: {level} from {def_file} and {setup}")
    settings = read_settings(setup)
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in tcl_list(settings["macro_masters"])]
    views = "build/dlc_bank/dlc_bank.lef"
    if level == "dlc_top":
        lefs.append(views)
    macros = read_lef_macros(lefs)
    design = read_def(def_file)
    print(f"check: {len(design['components'])} instances, {len(design['pins'])} pins, {len(design['nets'])} nets")

    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    result("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    check_utilization(level, design, macros, settings)
    check_keepouts(design, macros, settings)
    if level == "dlc_bank":
        check_bank_macros(design, macros, settings)
        names = tcl_list(settings["region_cells"])[0::2] + ["input_registers"]
        check_regions(design, names)
        for name in tcl_list(settings["spare_regions"]):
            box = design["regions"].get(name, (0, 0, 0, 0))
            spares = [component for instance, component in design["components"].items()
                      if instance.startswith(f"spare_{name}_") and box[0] <= component[2] <= box[2] and box[1] <= component[3] <= box[3]]
            result(f"spare cells in {name}", len(spares) > 0, f"{len(spares)} inside the region")
        strip = design["regions"].get("input_registers")
        if strip:
            gap = max(row[2] for row in design["rows"]) - strip[2]
            result("input registers along the pin edge", gap <= 1.0, f"{gap:.2f} um from the core's east edge")
    else:
        check_top_macros(design, macros, settings)
        check_regions(design, ["list_port", "register_port"])
        list_port = design["regions"].get("list_port")
        if list_port:
            gap = design["die"][2] - list_port[2]
            result("list registers beside the east pins", gap <= 2.0, f"{gap:.2f} um from the east edge")
        register_port = design["regions"].get("register_port")
        if register_port:
            gap = register_port[1] - design["die"][1]
            result("register port at the south end", gap <= 2.0, f"{gap:.2f} um from the south edge")
    check_pins(level, design, macros)
    check_chains(level, design, settings)
    check_layers(level, design, macros, settings, views)

    if failures:
        print(f"check: {level} FAIL, {len(failures)} failed: {', '.join(failures)}")
        return 1
    print(f"check: {level} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, subprocess.CalledProcessError) as error:
        # a file or section that can't be read fails the check
        print(f"check: FAIL, could not read the layout or settings: {error!r}")
        sys.exit(1)
