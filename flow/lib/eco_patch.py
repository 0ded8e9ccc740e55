#!/usr/bin/env python3
# ECO patch of kept modules

import argparse
import gzip
import random
import re
import sys

CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def split_top(text, separator=","):
    # split at separators outside braces and parentheses
    parts = []
    depth = 0
    part = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(part.strip())
            part = ""
        else:
            part += char
    if part.strip():
        parts.append(part.strip())
    return parts


def strip_name(name):
    # drop the escape and its closing space
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits_of(expression, widths):
    # list the bits of a connection, most significant first
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    if expression in CONSTANTS:
        return [CONSTANTS[expression]]
    match = re.fullmatch(r"(\\\S+ |[A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if match:
        return [f"{strip_name(match.group(1))}[{match.group(2)}]"]
    match = re.fullmatch(r"(\\\S+ |[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = strip_name(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = strip_name(expression)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def read_modules(path):
    # parse a structural netlist into modules of ports, cells, instances and assigns
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "widths": {}, "cells": [], "assigns": []}
        for statement in split_top(body, ";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for net in split_top(declaration.group(5)):
                    net = strip_name(net)
                    if declaration.group(2):
                        module["widths"][net] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module["ports"][net] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"].append((left, right))
                continue
            cell = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", statement, re.S)
            if cell:
                pins = {}
                for connection in split_top(cell.group(3)):
                    pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin and pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2)
                module["cells"].append((cell.group(1), strip_name(cell.group(2)), pins))
        modules[name] = module
    return modules


def port_bits(module, name):
    # list a port's bits, most significant first
    if name in module["widths"]:
        high, low = module["widths"][name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def instances(modules, top, kept):
    # map each instance of a kept module to its module and its port bits' nets
    found = {}
    for master, name, pins in modules[top]["cells"]:
        base = master.split("$")[0]
        if base not in kept:
            continue
        module = modules[master]
        nets = {}
        for port, expression in pins.items():
            for bit, net in zip(port_bits(module, port), bits_of(expression, modules[top]["widths"])):
                nets[bit] = net
        found[name] = (master, base, nets)
    return found


def outside_pins(modules, top, kept):
    # list the pins of each net of the top that lie outside the kept modules
    pins = {}
    for master, name, connections in modules[top]["cells"]:
        if master.split("$")[0] in kept:
            continue
        for pin, expression in connections.items():
            bits = bits_of(expression, modules[top]["widths"])
            if len(bits) == 1:
                pins.setdefault(bits[0], []).append((name, pin))
    return pins


def inside_pins(module):
    # list the cell pins on each port bit of a module
    pins = {}
    for master, name, connections in module["cells"]:
        for pin, expression in connections.items():
            bits = bits_of(expression, module["widths"])
            if len(bits) == 1:
                pins.setdefault(bits[0], []).append((name, pin))
    return pins


def read_functions(paths, masters):
    # read each named cell's output functions from Liberty
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and pin:
                    # A tie-high cell must drive every simulated lane, not the first alone.
                    if match.group(1).strip() == "1":
                        functions.setdefault(cell, {})[pin] = "~0"
                        continue
                    expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    return functions


def simulate(cells, values, functions, width):
    # evaluate the cells in any order until no value changes
    mask = (1 << width) - 1
    pending = list(cells)
    while pending:
        left = []
        for master, pins in pending:
            outputs = functions.get(master)
            if outputs is None:
                sys.exit(f"eco match: no function for {master}")
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net not in values for net in inputs.values()):
                left.append((master, pins))
                continue
            v = {pin: values[net] for pin, net in inputs.items()}
            for pin, expression in outputs.items():
                if pin in pins:
                    values[pins[pin]] = eval(expression) & mask
        if len(left) == len(pending):
            break
        pending = left
    return values


def affine(cells, constants, functions):
    # Probe each net with every free net low and with each high alone, and
    # check the affine form on random vectors. A net that fails has no form.
    # The free nets are those that the cells read and no cell drives.
    driven = set()
    read = set()
    for master, pins in cells:
        for pin, net in pins.items():
            (driven if pin in functions.get(master, {}) else read).add(net)
    variables = sorted(read - driven - set(constants))
    width = len(variables) + 1
    values = dict(constants)
    for net, value in constants.items():
        values[net] = ((1 << width) - 1) if value else 0
    for index, net in enumerate(variables):
        values[net] = 1 << (index + 1)
    probed = simulate(cells, dict(values), functions, width)
    forms = {}
    for net, value in probed.items():
        if net in values:
            continue
        constant = value & 1
        terms = frozenset(variables[index] for index in range(len(variables)) if ((value >> (index + 1)) & 1) != constant)
        forms[net] = (terms, constant)
    random.seed(1)
    samples = 64
    trial = {net: (((1 << samples) - 1) if value else 0) for net, value in constants.items()}
    draws = {net: random.getrandbits(samples) for net in variables}
    trial.update(draws)
    checked = simulate(cells, dict(trial), functions, samples)
    for net, (terms, constant) in list(forms.items()):
        expected = ((1 << samples) - 1) if constant else 0
        for term in terms:
            expected ^= draws[term]
        if checked.get(net) != expected:
            forms[net] = None
    return forms


class Netlist:
    # evaluate nets of a flat netlist on random values of its registers, macros and ports

    def __init__(self, module, functions, seeds):
        self.module = module
        self.functions = functions
        self.seeds = seeds
        self.values = {"0": 0, "1": (1 << 64) - 1}
        self.driver = {}
        for master, name, pins in module["cells"]:
            for pin, expression in pins.items():
                bits = bits_of(expression, module["widths"])
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if key in functions.get(master, {}) or (master not in functions and pin.endswith("_out")):
                        self.driver[net] = (master, name, key, pins)
        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                self.driver[target] = ("assign", source, None, None)

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(64)
        return self.seeds[key]

    def value(self, net):
        # evaluate with an explicit stack, since the cones can be deep
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = self.seed(("port", net))
                stack.pop()
                continue
            master, name, pin, pins = self.driver[net]
            if master == "assign":
                if name not in self.values:
                    stack.append(name)
                    continue
                self.values[net] = self.values[name]
                stack.pop()
                continue
            outputs = self.functions.get(master, {})
            if not outputs or "IQN" in outputs.get(pin, "") or "IQ" in outputs.get(pin, ""):
                self.values[net] = self.seed((name, pin))
                stack.pop()
                continue
            inputs = {other: bits_of(expression, self.module["widths"])[0]
                      for other, expression in pins.items() if other not in outputs}
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {other: self.values[source] for other, source in inputs.items()}
            self.values[net] = eval(outputs[pin]) & ((1 << 64) - 1)
            stack.pop()
        return self.values[net]


def polarity(frozen, top, old, inputs, database, functions, cells, constants):
    # Compare each input bit's net in the database with its namesake in the
    # synthesized netlist, on the same random register values. Repair moves
    # inverters through the cones' XOR cells, so a net of the database can
    # carry the complement of its namesake.
    random.seed(2)
    seeds = {}
    synthesized = Netlist(frozen[top], functions, seeds)
    routed = Netlist(database, functions, seeds)
    inverted = {}
    faults = []
    resolved = {}
    # Find the net of a bit without a namesake among the nets that the old
    # cones read, as the one net with the same values or their complement.
    driven_nets = {net for master, pins in cells for pin, net in pins.items() if pin in functions.get(master, {})}
    candidates = sorted({net for master, pins in cells for pin, net in pins.items()
                         if pin not in functions.get(master, {})} - driven_nets - set(constants))
    for (name, bit), net in sorted(inputs.items()):
        if net != "?":
            continue
        expected = old[name][2].get(bit)
        mine = synthesized.value(expected)
        found = [candidate for candidate in candidates
                 if routed.value(candidate.replace("\\", "")) in (mine, mine ^ ((1 << 64) - 1))]
        # Repair removed the feed-through buffers of tag[1:0], so nothing of
        # the cones reads those bits. Their new buffers drive nothing that is
        # read and are left out, and the stage stops if one stays.
        if not found:
            print(f"eco match: {name} {bit}: no net of the cones carries {expected}, left unconnected", flush=True)
            continue
        if len(found) != 1:
            faults.append(f"{name} {bit}: {len(found)} nets of the cones carry {expected}")
            continue
        resolved[(name, bit)] = found[0]
        inputs[(name, bit)] = found[0]
    for (name, bit), net in sorted(inputs.items()):
        if net == "?":
            continue
        expected = old[name][2].get(bit)
        if expected is None or expected in ("0", "1"):
            continue
        mine = synthesized.value(expected)
        theirs = routed.value(net.replace("\\", ""))
        if theirs == mine ^ ((1 << 64) - 1):
            inverted[(name, bit)] = net
        elif theirs != mine:
            faults.append(f"{name} {bit}: {net} is not {expected} nor its complement")
    return inverted, resolved, faults


def match(arguments):
    # name each net that the frozen cells outside the cones read, as an output bit of an instance or its complement
    frozen = read_modules(arguments.frozen)
    old = instances(frozen, arguments.top, arguments.modules)
    inputs = {}
    constants = {}
    cells = []
    reads = []
    with open(arguments.cones) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "input":
                inputs[(words[1], words[2])] = words[3]
            elif words[0] == "const":
                constants[words[1]] = int(words[2])
            elif words[0] == "cell":
                cells.append((words[2], dict(zip(words[3::2], words[4::2]))))
            elif words[0] == "read":
                reads.append(words[1])
    masters = {master for master, _ in cells} | {"BUFx2_ASAP7_75t_R"}
    for name, (master, _, _) in old.items():
        masters |= {cell_master for cell_master, _, _ in frozen[master]["cells"]}
    database = read_modules(arguments.database)[arguments.top]
    masters |= {master for master, _, _ in frozen[arguments.top]["cells"]}
    masters |= {master for master, _, _ in database["cells"]} | {"INVx2_ASAP7_75t_R"}
    functions = read_functions(arguments.liberty, masters)
    print(f"eco match: {len(cells)} cells, {len(set(inputs.values()))} input nets, {len(reads)} nets read outside", flush=True)
    inverted, resolved, faults = polarity(frozen, arguments.top, old, inputs, database, functions, cells, constants)
    if faults:
        sys.exit(f"eco match: {len(faults)} input bits of unknown polarity, first {faults[:3]}")
    print(f"eco match: {len(inverted)} input nets carry the complement of their bit", flush=True)

    # each instance's output bits, by the frozen module on the database's input nets
    wanted = {}
    for name, (master, _, _) in old.items():
        module = frozen[master]
        module_cells = []
        for cell_master, cell_name, pins in module["cells"]:
            module_cells.append((cell_master, {pin: f"{name}/{bits_of(expression, module['widths'])[0]}"
                                               for pin, expression in pins.items()}))
        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                module_cells.append(("BUFx2_ASAP7_75t_R", {"A": f"{name}/{source}", "Y": f"{name}/{target}"}))
        module_inputs = {}
        module_constants = {}
        for port, kind in module["ports"].items():
            for bit in port_bits(module, port):
                if kind != "input":
                    continue
                net = inputs.get((name, bit))
                if net in constants:
                    module_constants[f"{name}/{bit}"] = constants[net]
                elif net is not None and net != "?":
                    module_inputs[f"{name}/{bit}"] = net
        module_cells += [("INVx2_ASAP7_75t_R" if (name, bit.split("/", 1)[1]) in inverted else "BUFx2_ASAP7_75t_R",
                          {"A": net, "Y": bit}) for bit, net in module_inputs.items()]
        forms = affine(module_cells + cells, {**constants, **module_constants}, functions)
        for port, kind in module["ports"].items():
            if kind != "output":
                continue
            for bit in port_bits(module, port):
                form = forms.get(f"{name}/{bit}")
                if form is None:
                    continue
                wanted.setdefault(form, (name, bit, 0))
                wanted.setdefault((form[0], form[1] ^ 1), (name, bit, 1))

    # the database's nets, from the same input nets
    forms = affine(cells, constants, functions)
    lines = ["# Output bits of the nets that frozen cells outside the cones read, written by flow/lib/eco_patch.py",
             "set eco_targets {}", "set eco_inverted_inputs {}", "set eco_resolved_inputs {}"]
    for (name, bit), net in sorted(resolved.items()):
        lines.append(f"lappend eco_resolved_inputs [list {{{name}}} {{{bit}}} {{{net}}}]")
    for (name, bit), net in sorted(inverted.items()):
        lines.append(f"lappend eco_inverted_inputs [list {{{name}}} {{{bit}}} {{{net}}}]")
    missing = []
    for net in reads:
        form = forms.get(net)
        if form is None or form not in wanted:
            missing.append(net)
            continue
        name, bit, parity = wanted[form]
        lines.append(f"lappend eco_targets [list {{{net}}} {{{name}}} {{{bit}}} {parity}]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco match: {len(reads) - len(missing)} of {len(reads)} nets named, into {arguments.out}")
    if missing:
        sys.exit(f"eco match: no output bit gives {len(missing)} nets, first {missing[:5]}")


def main():
    parser = argparse.ArgumentParser(description="Write the cells and connections that replace kept modules.")
    parser.add_argument("--frozen", required=True, help="netlist by module of the frozen design")
    parser.add_argument("--patched", help="netlist by module of the patched design")
    parser.add_argument("--cones", help="the old cones as the database has them, to match")
    parser.add_argument("--database", help="flat netlist of the frozen database")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.cones:
        match(arguments)
        return

    print(f"eco patch: reading {arguments.frozen} and {arguments.patched}", flush=True)
    frozen = read_modules(arguments.frozen)
    patched = read_modules(arguments.patched)
    old = instances(frozen, arguments.top, arguments.modules)
    new = instances(patched, arguments.top, arguments.modules)
    frozen_pins = outside_pins(frozen, arguments.top, arguments.modules)
    if not old or sorted(old) != sorted(new):
        sys.exit(f"eco patch: instances differ: frozen {sorted(old)}, patched {sorted(new)}")

    lines = ["# ECO cells and connections, written by flow/lib/eco_patch.py", "set eco_instances {}"]
    totals = {"cells": 0, "ports": 0}
    for name in sorted(new):
        master, base, _ = new[name]
        module = patched[master]
        old_nets = old[name][2]
        frozen_inside = inside_pins(frozen[old[name][0]])

        # escape the brackets of new names, as the database does
        escaped = name.replace("[", "\\[").replace("]", "\\]")

        # tie internal aliases together, then give each net its database name
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                if root(target) != root(source):
                    alias[root(target)] = root(source)
        groups = {}
        for bit, kind in ((bit, kind) for port, kind in module["ports"].items() for bit in port_bits(module, port)):
            groups.setdefault(root(bit), []).append((bit, kind))

        def database_net(net):
            net = root(net)
            if net in CONSTANTS.values():
                return f"const{net}"
            members = groups.get(net, [])
            if members and all(kind == "output" for _, kind in members):
                return f"{escaped}.eco_{members[0][0].replace('[', chr(92) + '[').replace(']', chr(92) + ']')}"
            frozen_nets = sorted({old_nets[bit] for bit, kind in members if bit in old_nets and kind == "input"})
            if len(frozen_nets) > 1:
                sys.exit(f"eco patch: {name}: {net} joins frozen nets {frozen_nets}")
            if frozen_nets:
                value = frozen_nets[0]
                return f"const{value}" if value in ("0", "1") else value
            return f"{escaped}.eco{net.strip('_')}"

        # list the cells, each pin on its database net
        cells = []
        for cell_master, cell_name, pins in module["cells"]:
            connections = []
            for pin, expression in sorted(pins.items()):
                bits = bits_of(expression, module["widths"])
                if len(bits) != 1:
                    sys.exit(f"eco patch: {name}: pin {cell_name}/{pin} takes {len(bits)} bits")
                connections += [pin, f"{{{database_net(bits[0])}}}"]
            cells.append(f"{{{{{escaped}.eco{cell_name.strip('_')}}} {cell_master} {{{' '.join(connections)}}}}}")

        # list the port bits on their frozen nets, with the pins outside the module on each
        ports = []
        for bit, net in sorted(old_nets.items()):
            kind = "output" if module["ports"][bit.split("[")[0]] == "output" else "input"
            inner = " ".join(f"{{{escaped}.{cell}}} {pin}" for cell, pin in frozen_inside.get(bit, []))
            others = " ".join(f"{{{cell.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}}} {pin}"
                              for cell, pin in frozen_pins.get(net, []))
            ports.append(f"{{{bit} {kind} {{{net}}} {{{inner}}} {{{others}}}}}")
        lines.append(f"lappend eco_instances [dict create name {{{name}}} module {base} "
                     f"cells {{{' '.join(cells)}}} ports {{{' '.join(ports)}}}]")
        totals["cells"] += len(cells)
        totals["ports"] += len(ports)
        print(f"eco patch: {name}: {len(cells)} cells of {master}, {len(ports)} port bits", flush=True)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco patch: {len(new)} instances, {totals['cells']} cells, {totals['ports']} port bits into {arguments.out}")


if __name__ == "__main__":
    main()
