#!/usr/bin/env python3
# Drop-in comparison of two builds of one part

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

BANK = "dlc_bank"
MACRO_MASTERS = ("dlc_bank", "fakeram_256x64", "fakeregfile_128x64")
SHOWN = 20


class InputError(Exception):
    pass


def say(text):
    print(f"dropin: {text}", flush=True)


def number(word, path, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise InputError(f"{path}:{line}: {word} is not a number") from None


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# ---- Bank abstract

def read_lef(path):
    # size and pins of the bank macro; the blockages are skipped
    lines = read_lines(path)
    start = [index for index, line in enumerate(lines) if line.split() == ["MACRO", BANK]]
    if len(start) != 1:
        raise InputError(f"{path}: {len(start)} MACRO {BANK} sections, 1 expected")
    size = None
    pins = {}
    index = start[0] + 1
    while True:
        if index >= len(lines):
            raise InputError(f"{path}: MACRO {BANK} has no END")
        words = lines[index].split()
        where = index + 1
        index += 1
        if not words:
            continue
        if words == ["END", BANK]:
            break
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";" or size is not None:
                raise InputError(f"{path}:{where}: unparsed SIZE line")
            size = (number(words[1], path, where), number(words[3], path, where))
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise InputError(f"{path}:{where}: pin {words[1]} given twice")
            pins[words[1]], index = read_lef_pin(lines, index, words[1], path)
        elif words == ["OBS"]:
            while index < len(lines) and lines[index].split() != ["END"]:
                index += 1
            index += 1
        elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
            continue
        else:
            raise InputError(f"{path}:{where}: unparsed line in MACRO {BANK}: {lines[where - 1].strip()}")
    if size is None:
        raise InputError(f"{path}: MACRO {BANK} has no SIZE")
    if not pins:
        raise InputError(f"{path}: MACRO {BANK} has no PIN")
    return size, pins


def read_lef_pin(lines, index, name, path):
    # direction, use and the sorted shapes of each port of one pin
    pin = {"direction": None, "use": None}
    ports = []
    port = None
    layer = None
    while index < len(lines):
        words = lines[index].split()
        where = index + 1
        index += 1
        if not words:
            continue
        if words == ["END", name] and port is None:
            if pin["direction"] is None or not ports:
                raise InputError(f"{path}:{where}: pin {name} has no DIRECTION or no PORT")
            pin["ports"] = tuple(sorted(ports))
            return pin, index
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";" and port is None:
            pin[words[0].lower()] = words[1]
        elif words == ["PORT"] and port is None:
            port = []
            layer = None
        elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";" and port is not None:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
            port.append((layer,) + tuple(number(word, path, where) for word in words[1:5]))
        elif words == ["END"] and port:
            ports.append(tuple(sorted(port)))
            port = None
        else:
            raise InputError(f"{path}:{where}: unparsed line in pin {name}: {lines[where - 1].strip()}")
    raise InputError(f"{path}: pin {name} has no END")


def shapes_text(ports):
    return "; ".join(", ".join(f"{shape[0]} ({' '.join(str(value) for value in shape[1:])})" for shape in port)
                     for port in ports)


def compare_lef(reference, new, differences):
    say(f"bank abstract: reading {reference}")
    reference_size, reference_pins = read_lef(reference)
    say(f"bank abstract: reading {new}")
    new_size, new_pins = read_lef(new)

    # outline
    if reference_size != new_size:
        differences.add("outline", f"SIZE {reference_size[0]} BY {reference_size[1]} against {new_size[0]} BY {new_size[1]}")

    # pins by name
    compared = compare_pins(reference_pins, new_pins, ("direction", "use", "shape"), differences)
    for name in sorted(set(reference_pins) & set(new_pins)):
        if reference_pins[name]["ports"] != new_pins[name]["ports"]:
            differences.add("pin shape", f"pin {name}: {shapes_text(reference_pins[name]['ports'])} against "
                            f"{shapes_text(new_pins[name]['ports'])}")
    say(f"bank abstract: outline {reference_size[0]} x {reference_size[1]} um, {compared} pins compared")
    return compared


# ---- Top layout

PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$")
PIN_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW]) ;$")
COMPONENT_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])")


def whole(word, path, where):
    if not re.fullmatch(r"-?\d+", word):
        raise InputError(f"{path}:{where}: {word} is not a whole number")
    return int(word)


def read_def(path):
    # units, die, pins and the placed macros of a DEF
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    units = None
    die = None
    pins = None
    macros = None
    with handle:
        lines = enumerate(handle, 1)
        for where, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and units is None:
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                    raise InputError(f"{path}:{where}: unparsed UNITS line")
                units = whole(words[3], path, where)
            elif words[0] == "DIEAREA" and die is None:
                die = tuple((int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line))
                if len(die) < 2 or words[-1] != ";":
                    raise InputError(f"{path}:{where}: unparsed DIEAREA line")
            elif words[0] == "PINS" and pins is None:
                pins = read_def_pins(lines, whole(words[1], path, where), path)
            elif words[0] == "COMPONENTS" and macros is None:
                macros = read_def_macros(lines, whole(words[1], path, where), path)
    for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", pins), ("COMPONENTS", macros)):
        if value is None:
            raise InputError(f"{path}: no {name} section")
    if not pins:
        raise InputError(f"{path}: PINS section holds no pin")
    return units, die, pins, macros


def read_def_pins(lines, declared, path):
    # one pin: its head line, PORT, one LAYER line a shape and its place
    pins = {}
    pin = None
    for where, line in lines:
        text = line.strip()
        if text == "END PINS":
            if pin is not None:
                raise InputError(f"{path}:{where}: pin {pin['name']} has no place")
            if len(pins) != declared:
                raise InputError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
            return pins
        head = PIN_HEAD.match(text)
        layer = PIN_LAYER.match(text)
        place = PIN_PLACE.match(text)
        if head and pin is None:
            if head.group(1) in pins:
                raise InputError(f"{path}:{where}: pin {head.group(1)} given twice")
            pin = {"name": head.group(1), "net": head.group(2), "direction": head.group(4), "use": head.group(5),
                   "special": bool(head.group(3)), "shapes": [], "port": False}
        elif text == "+ PORT" and pin is not None and not pin["port"]:
            pin["port"] = True
        elif layer and pin is not None and pin["port"]:
            pin["shapes"].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
        elif place and pin is not None and pin["shapes"]:
            pin["shapes"] = tuple(sorted(pin["shapes"]))
            pin["place"] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            pins[pin.pop("name")] = pin
            pin = None
        else:
            raise InputError(f"{path}:{where}: unparsed pin entry: {text}")
    raise InputError(f"{path}: PINS has no END PINS")


def read_def_macros(lines, declared, path):
    # every component on one line; only the macro masters are kept
    macros = {}
    count = 0
    for where, line in lines:
        text = line.strip()
        if text == "END COMPONENTS":
            if count != declared:
                raise InputError(f"{path}: COMPONENTS declares {declared} components, {count} read")
            return macros
        words = text.split(None, 3)
        if len(words) < 4 or words[0] != "-" or not text.endswith(";"):
            raise InputError(f"{path}:{where}: unparsed component: {text}")
        count += 1
        if words[2] not in MACRO_MASTERS:
            continue
        if words[1] in macros:
            raise InputError(f"{path}:{where}: component {words[1]} given twice")
        place = COMPONENT_PLACE.search(words[3])
        status = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("UNPLACED",)
        macros[words[1]] = {"master": words[2], "place": status}
    raise InputError(f"{path}: COMPONENTS has no END COMPONENTS")


def def_shapes_text(shapes):
    return ", ".join(f"{shape[0]} ({' '.join(str(value) for value in shape[1:])})" for shape in shapes)


def die_text(die):
    return " ".join(f"({x} {y})" for x, y in die)


def place_text(place):
    return place[0] if len(place) == 1 else f"{place[0]} ({place[1]} {place[2]}) {place[3]}"


def compare_def(reference, new, differences):
    say(f"top layout: reading {reference}")
    reference_units, reference_die, reference_pins, reference_macros = read_def(reference)
    say(f"top layout: reading {new}")
    new_units, new_die, new_pins, new_macros = read_def(new)

    # units and die
    if reference_units != new_units:
        differences.add("outline", f"UNITS {reference_units} against {new_units}")
    if reference_die != new_die:
        differences.add("outline", f"DIEAREA {die_text(reference_die)} against {die_text(new_die)}")

    # pins by name
    compared = compare_pins(reference_pins, new_pins, ("net", "direction", "use", "special"), differences)
    for name in sorted(set(reference_pins) & set(new_pins)):
        if reference_pins[name]["shapes"] != new_pins[name]["shapes"]:
            differences.add("pin shape", f"pin {name}: {def_shapes_text(reference_pins[name]['shapes'])} against "
                            f"{def_shapes_text(new_pins[name]['shapes'])}")
        if reference_pins[name]["place"] != new_pins[name]["place"]:
            differences.add("pin place", f"pin {name}: {place_text(reference_pins[name]['place'])} against "
                            f"{place_text(new_pins[name]['place'])}")

    # macros by instance name
    if not reference_macros:
        raise InputError(f"{reference}: no component of {', '.join(MACRO_MASTERS)}")
    for name in sorted(set(reference_macros) - set(new_macros)):
        differences.add("macro missing", f"{name} ({reference_macros[name]['master']}) only in {reference}")
    for name in sorted(set(new_macros) - set(reference_macros)):
        differences.add("macro extra", f"{name} ({new_macros[name]['master']}) only in {new}")
    for name in sorted(set(reference_macros) & set(new_macros)):
        for key in ("master", "place"):
            if reference_macros[name][key] != new_macros[name][key]:
                text = place_text if key == "place" else str
                differences.add(f"macro {key}", f"{name}: {text(reference_macros[name][key])} against "
                                f"{text(new_macros[name][key])}")
    masters = [master for master in MACRO_MASTERS if any(macro["master"] == master for macro in reference_macros.values())]
    counts = ", ".join(f"{sum(macro['master'] == master for macro in reference_macros.values())} {master}" for master in masters)
    say(f"top layout: die {die_text(reference_die)} at {reference_units} units a micron, {compared} pins and {counts} compared")
    return compared


# ---- Both kinds

def compare_pins(reference, new, keys, differences):
    # pins missing on either side and their attributes; returns the pins in both
    for name in sorted(set(reference) - set(new)):
        differences.add("pin missing", f"pin {name} only in the reference")
    for name in sorted(set(new) - set(reference)):
        differences.add("pin extra", f"pin {name} only in the new build")
    common = sorted(set(reference) & set(new))
    for name in common:
        for key in keys:
            if reference[name].get(key) != new[name].get(key):
                differences.add(f"pin {key}", f"pin {name}: {reference[name].get(key)} against {new[name].get(key)}")
    return len(common)


class Differences:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def total(self):
        return sum(len(items) for items in self.kinds.values())

    def report(self, label):
        for kind, items in self.kinds.items():
            for item in items[:SHOWN]:
                say(f"{label}: {kind}: {item}")
            if len(items) > SHOWN:
                say(f"{label}: {kind}: {len(items) - SHOWN} more, {len(items)} in all")


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins and macro places of two builds.")
    parser.add_argument("--bank-lef", nargs=2, metavar=("REF", "NEW"), help="bank abstracts")
    parser.add_argument("--top-def", nargs=2, metavar=("REF", "NEW"), help="top-level DEFs")
    arguments = parser.parse_args()
    if not arguments.bank_lef and not arguments.top_def:
        parser.error("give --bank-lef, --top-def or both")

    failed = False
    for label, pair, compare in (("bank abstract", arguments.bank_lef, compare_lef),
                                 ("top layout", arguments.top_def, compare_def)):
        if not pair:
            continue
        differences = Differences()
        try:
            compared = compare(pair[0], pair[1], differences)
        except InputError as error:
            say(f"{label}: cannot compare, {error}")
            failed = True
            continue
        if compared == 0:
            say(f"{label}: no pin in both files")
            failed = True
        differences.report(label)
        total = differences.total()
        say(f"{label}: {total} difference{'' if total == 1 else 's'}")
        failed = failed or total > 0

    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
