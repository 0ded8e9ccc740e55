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

# spare islands of the 900 MHz grade: the plan's mix, share and reach
ISLAND_LEVELS = ("dlc_bank_900", "dlc_top_900")
ISLAND_MIX = {"flop": (None, 2), "nand2": ("NAND2x1_ASAP7_75t_R", 2), "nor2": ("NOR2x1_ASAP7_75t_R", 2),
              "inv": ("INVx1_ASAP7_75t_R", 2), "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
              "oai22": ("OAI22x1_ASAP7_75t_R", 1), "ao22": ("AO22x1_ASAP7_75t_R", 1),
              "xor2": ("XOR2x1_ASAP7_75t_R", 1), "buf": ("BUFx2_ASAP7_75t_R", 1),
              "tiehi": ("TIEHIx1_ASAP7_75t_R", 1), "tielo": ("TIELOx1_ASAP7_75t_R", 1)}
ISLAND_SHARE_PERCENT = (0.8, 1.6)  # island cells among the level's logic cells
ISLAND_REACH_UM = 25.0             # from any row point where logic stands
ISLAND_BIN_UM = 5.0
ISLAND_FOCUS = {"dlc_top_900": ("u_regs", "u_round_tag", "u_list_out")}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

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


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def free_spans(row, keepouts):
    # the parts of a row that no keep-out covers
    left, y, right = row
    spans = [(left, right)]
    for box in keepouts:
        if box[1] >= y + 0.27 or box[3] <= y:
            continue
        cut = []
        for start, end in spans:
            if box[2] <= start or box[0] >= end:
                cut.append((start, end))
                continue
            if box[0] > start:
                cut.append((start, box[0]))
            if box[2] < end:
                cut.append((box[2], end))
        spans = cut
    return spans


def check_islands(level, design, macros, settings):
    print("check: spare islands")
    components = design["components"]
    name_pattern = re.compile(r"spare_island_(\d+)_([a-z0-9]+)_(\d+)$")
    islands = {}
    for name, component in components.items():
        match = name_pattern.match(name)
        if match:
            island = islands.setdefault(int(match.group(1)), {})
            island.setdefault(match.group(2), {})[int(match.group(3))] = (name, component)
    result("islands found", len(islands) > 0, f"{len(islands)}")
    if not islands:
        return

    # each island's mix, masters and placement status
    flop_masters = {}
    for name, component in components.items():
        if component[0].startswith("SDF") and not name.startswith("spare_island_"):
            flop_masters[component[0]] = flop_masters.get(component[0], 0) + 1
    flop_master = max(flop_masters, key=flop_masters.get) if flop_masters else None
    wrong_mix = []
    unplaced = []
    for index, island in sorted(islands.items()):
        for kind, (master, count) in ISLAND_MIX.items():
            cells = island.get(kind, {})
            master = master or flop_master
            if sorted(cells) != list(range(count)) or any(component[0] != master for _, component in cells.values()):
                wrong_mix.append(f"island {index} {kind}: {len(cells)} of {master}")
        for kind in island:
            if kind not in ISLAND_MIX:
                wrong_mix.append(f"island {index}: unknown kind {kind}")
        unplaced += [name for cells in island.values() for name, component in cells.values() if component[1] != "PLACED"]
    size = sum(count for _, count in ISLAND_MIX.values())
    result("island mix", not wrong_mix, f"{len(islands) - len({entry.split(':')[0] for entry in wrong_mix})} of "
           f"{len(islands)} islands hold {size} cells each, flops {flop_master}" + (f", first wrong {wrong_mix[0]}" if wrong_mix else ""))
    result("island cells placed, not fixed", not unplaced, f"{len(unplaced)} otherwise" + (f", first {unplaced[0]}" if unplaced else ""))

    # count against the level's logic cells
    logic = {name: component for name, component in components.items()
             if not PHYSICAL.match(component[0]) and not macros[component[0]]["block"]
             and not name.startswith("spare_island_")}
    cells = sum(len(group) for island in islands.values() for group in island.values())
    share = 100.0 * cells / len(logic)
    low, high = ISLAND_SHARE_PERCENT
    result("island share of the cells", low <= share <= high,
           f"{len(islands)} islands, {cells} cells, {share:.2f}% of {len(logic)} logic cells, {low}% to {high}%")

    # every spare input on its own island's tie nets, B pins high and the rest low
    nets_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            nets_of[(inst, pin)] = net
    miswired = []
    for index, island in sorted(islands.items()):
        high, low = f"spare_island_{index}_high", f"spare_island_{index}_low"
        for kind, group in island.items():
            for name, component in group.values():
                pins = {pin: shapes for pin, shapes in macros[component[0]]["pins"].items() if pin not in ("VDD", "VSS")}
                for pin in pins:
                    net = nets_of.get((name, pin))
                    if kind == "tiehi":
                        wanted = high
                    elif kind == "tielo":
                        wanted = low
                    elif pin in ("Y", "QN", "CLK", "SE", "SI"):
                        continue
                    else:
                        wanted = high if pin.startswith("B") else low
                    if net != wanted:
                        miswired.append(f"{name}/{pin} on {net}, not {wanted}")
        for net in (high, low):
            strangers = [inst for inst, _ in design["nets"].get(net, []) if inst not in
                         {name for group in island.values() for name, _ in group.values()}]
            if strangers:
                miswired.append(f"{net} reaches {strangers[0]}")
    result("spare inputs tied within their island", not miswired, f"{len(miswired)} wrong" + (f", first {miswired[0]}" if miswired else ""))

    # the spare flops on the core clock
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                drivers[net] = ("PIN", pin)
            elif inst != "PIN" and pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                drivers[net] = (inst, pin)
    design.setdefault("pin_net", nets_of)
    flops = [name for island in islands.values() for name, _ in island.get("flop", {}).values()]
    clocks = [clock_of(design, flop, drivers) for flop in flops]
    off = [flop for flop, clock in zip(flops, clocks) if clock != "clk"]
    result("spare flops clocked by clk", not off, f"{len(flops) - len(off)} of {len(flops)}" + (f", first off {off[0]}" if off else ""))

    # islands clear of macros and their halo, blockages and fences
    halo = float(settings["macro_row_halo"])
    keepouts = []
    for component in components.values():
        if macros[component[0]]["block"]:
            box = placed_box(component, macros)
            keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    keepouts += [box for _, box in design["blockages"]]
    keepouts += list(design["regions"].values())
    intruders = [name for island in islands.values() for group in island.values() for name, component in group.values()
                 if any(overlaps(placed_box(component, macros), box) for box in keepouts)]
    result("islands clear of macros, blockages and fences", not intruders,
           f"{len(intruders)} cells on {len(keepouts)} keep-outs" + (f", first {intruders[0]}" if intruders else ""))

    # Reach: from every point of the free rows in a 5 um bin that holds a
    # logic cell, the distance to the nearest island's centre. Buffers don't
    # count, as the flow script's don't: those on long wires, as in the die's
    # margins, are no place for a change.
    centres = []
    for island in islands.values():
        boxes = [placed_box(component, macros) for group in island.values() for _, component in group.values()]
        centres.append((sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                        sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)))
    occupied = set()
    for component in logic.values():
        if component[0].startswith(("BUF", "HB")):
            continue
        box = placed_box(component, macros)
        occupied.add((int((box[0] + box[2]) / 2 // ISLAND_BIN_UM), int((box[1] + box[3]) / 2 // ISLAND_BIN_UM)))
    worst = (0.0, None)
    points = 0
    for row in design["rows"]:
        y = row[1] + 0.135
        for start, end in free_spans(row, keepouts):
            x = start + 0.25
            while x < end:
                if (int(x // ISLAND_BIN_UM), int(y // ISLAND_BIN_UM)) in occupied:
                    distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
                    points += 1
                    if distance > worst[0]:
                        worst = (distance, (x, y))
                x += 0.5
    where = f" at ({worst[1][0]:.1f} {worst[1][1]:.1f})" if worst[1] else ""
    result("island reach", points > 0 and worst[0] <= ISLAND_REACH_UM,
           f"{worst[0]:.1f} um from the farthest of {points} row points where logic stands{where}, at most {ISLAND_REACH_UM}")

    # Focus: the cells of each focus instance have islands nearer, on the
    # mean, than the level's logic cells have.
    def nearest(component):
        box = placed_box(component, macros)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)

    focus = ISLAND_FOCUS.get(level, ())
    if focus:
        overall = sum(nearest(component) for component in logic.values()) / len(logic)
    for instance in focus:
        members = [component for name, component in logic.items() if name.lstrip("\\").startswith(instance + ".")]
        mean = sum(nearest(component) for component in members) / len(members) if members else float("inf")
        result(f"islands at {instance}", bool(members) and mean < overall,
               f"its {len(members)} cells {mean:.1f} um from an island on the mean, the level's {overall:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["dlc_bank", "dlc_top", "dlc_bank_900", "dlc_top_900"])
    parser.add_argument("--def", dest="def_file", help="placed DEF, default build/LEVEL/3_place.def")
    parser.add_argument("--setup", help="flow settings, default flow/LEVEL/setup.tcl")
    arguments = parser.parse_args()
    level = arguments.level
    kind = level.removesuffix("_900")
    def_file = arguments.def_file or f"build/{level}/3_place.def"
    setup = arguments.setup or f"flow/{level}/setup.tcl"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

    print(f"check: {level} from {def_file} and {setup}")
    settings = read_settings(setup)
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in tcl_list(settings["macro_masters"])]
    views = f"build/{level.replace('dlc_top', 'dlc_bank')}/dlc_bank.lef"
    if kind == "dlc_top":
        lefs.append(views)
    macros = read_lef_macros(lefs)
    design = read_def(def_file)
    print(f"check: {len(design['components'])} instances, {len(design['pins'])} pins, {len(design['nets'])} nets")

    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    result("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    check_utilization(kind, design, macros, settings)
    check_keepouts(design, macros, settings)
    if kind == "dlc_bank":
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
    check_pins(kind, design, macros)
    check_chains(kind, design, settings)
    check_layers(kind, design, macros, settings, views)
    if level in ISLAND_LEVELS:
        check_islands(level, design, macros, settings)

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
