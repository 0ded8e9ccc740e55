#!/usr/bin/env python3
# Netlist reading and cell models

import gzip
import json
import os
import re
import subprocess

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
LIBERTY_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
CELL_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
FLAVOURS = ["RVT", "LVT", "SLVT"]
SRAM_MASTERS = ["fakeregfile_128x64", "fakeram_256x64"]
EMPTY_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"ICGx")


class CheckError(Exception):
    pass


def cell_libraries(process="TT"):
    # the Liberty files of every cell group and flavour at one process corner
    paths = []
    for flavour in FLAVOURS:
        for group, date in CELL_GROUPS:
            stem = os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_{date}.lib")
            for path in (stem, stem + ".gz"):
                if os.path.exists(path):
                    paths.append(path)
                    break
            else:
                raise CheckError(f"no Liberty file {stem}")
    return paths


def plain_copies(paths, folder):
    # unpack the gzipped files, which the Liberty reader wants plain
    os.makedirs(folder, exist_ok=True)
    plain = []
    for path in paths:
        if path.endswith(".gz"):
            target = os.path.join(folder, os.path.basename(path)[:-3])
            if not os.path.exists(target):
                with gzip.open(path, "rt") as source, open(target, "w") as copy:
                    copy.write(source.read())
            plain.append(target)
        else:
            plain.append(path)
    return plain


def run_yosys(script, log):
    # run a Yosys script and keep its log
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=handle,
                              stderr=subprocess.STDOUT, env=environment)
    if done.returncode != 0:
        raise CheckError(f"Yosys failed, see {log}.full")


def read_netlists(netlists, folder):
    # read structural netlists into Yosys JSON, cells known by their Liberty ports
    libraries = plain_copies(cell_libraries(), os.path.join(folder, "liberty"))
    libraries += [os.path.join(LIBERTY_DIR, f"{name}.lib") for name in SRAM_MASTERS]
    for path in netlists:
        if not os.path.exists(path):
            raise CheckError(f"no netlist {path}")
    script = "; ".join([f"read_liberty -lib -ignore_miss_dir {path}" for path in libraries] +
                       [f"read_verilog -noblackbox {path}" for path in netlists] +
                       [f"write_json {folder}/netlist.json"])
    run_yosys(script, os.path.join(folder, "read_netlist.log"))
    with open(os.path.join(folder, "netlist.json")) as handle:
        return json.load(handle)["modules"]


def used_cells(modules, tops):
    # every cell type below the named modules
    seen = set()
    pending = list(tops)
    cells = set()
    while pending:
        name = pending.pop()
        if name in seen or name not in modules:
            continue
        seen.add(name)
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
                pending.append(cell["type"])
            else:
                cells.add(cell["type"])
    return cells


def write_cell_models(cells, folder):
    # Write Verilog models of the used cells from Liberty, and own models of the
    # clock gates, which the Liberty reader leaves out, and of the empty cells.
    os.makedirs(folder, exist_ok=True)
    libraries = plain_copies(cell_libraries(), os.path.join(folder, "liberty"))
    library_cells = [cell for cell in sorted(cells) if cell not in SRAM_MASTERS
                     and not EMPTY_CELL.match(cell) and not CLOCK_GATE.match(cell)]
    models = os.path.join(folder, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] +
                       [f"write_verilog -noattr {models}"])
    run_yosys(script, os.path.join(folder, "cell_models.log"))
    with open(models) as handle:
        text = handle.read()
    written = set(re.findall(r"^module (\S+)\(", text, re.M))
    missing = [cell for cell in library_cells if cell not in written]
    if missing:
        raise CheckError(f"no Liberty model of {len(missing)} cells, first {missing[0]}")
    own = []
    for cell in sorted(cells):
        if EMPTY_CELL.match(cell):
            own.append(f"module {cell};\nendmodule\n")
        elif CLOCK_GATE.match(cell):
            # latch the enable while the clock is low, as the integrated gate does
            own.append(
                f"module {cell} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latched;\n"
                "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latched = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latched;\nendmodule\n")
    own_models = os.path.join(folder, "own_cells.v")
    with open(own_models, "w") as handle:
        handle.write("// Own models of clock gates and empty cells\n" + "\n".join(own))
    return [models, own_models]
