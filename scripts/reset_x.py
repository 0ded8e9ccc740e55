#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import CheckError, read_netlists, used_cells, write_cell_models  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
TOP_SDC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sdc", "dlc_top.sdc")
SRAM_MODELS = ["macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v"]


def progress(text):
    print(f"reset: {text}", flush=True)


def grade_period_ps(grade):
    # the core clock period of a speed grade, from the top's constraints
    with open(TOP_SDC) as handle:
        match = re.search(r"^set grade_periods \{([^}]*)\}", handle.read(), re.MULTILINE)
    if not match:
        raise CheckError(f"no grade_periods table in {TOP_SDC}")
    words = match.group(1).split()
    periods = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or grade not in periods:
        raise CheckError(f"no period of grade {grade} in the table {{{match.group(1)}}} of {TOP_SDC}")
    return int(periods[grade])


def run_bench(name, files, folder, timeout, id_value, period_ps):
    # run the bench in the four-state simulator and return its verdict
    defines = os.path.join(folder, "bench_defines.svh")
    with open(defines, "w") as handle:
        handle.write(f"`define RESET_X_ID_VALUE 32'h{id_value:08X}\n")
        handle.write(f"`define RESET_X_CLK_PERIOD_PS {period_ps}\n")
    files = [defines] + files
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    if not os.environ.get("SIM"):
        raise CheckError("no simulator command in SIM")
    command = shlex.split(os.environ["SIM"]) + ["-f", file_list, "--top", "reset_x_tb"]
    progress(f"{name}: running {' '.join(command[:2])} on {len(files)} files")
    started = time.time()
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        progress(f"{name}: FAIL, the simulation ran past {timeout} s")
        return False
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        handle.write(done.stdout)
    lines = done.stdout.splitlines()
    for line in lines:
        if line.startswith("reset: "):
            print(f"reset: {name}: {line[7:]}", flush=True)
    if done.returncode != 0:
        print("\n".join(lines[-20:]))
        progress(f"{name}: FAIL, the simulation exited with {done.returncode}, see {log}")
        return False
    verdicts = [line for line in lines if line.startswith("reset: bench ")]
    if not verdicts:
        progress(f"{name}: FAIL, the bench gave no verdict, see {log}")
        return False
    progress(f"{name}: {time.time() - started:.0f} s")
    return verdicts[-1] == "reset: bench PASS"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--rtl", nargs="+", default=[], help="the top's RTL sources, the package first")
    parser.add_argument("--netlist", nargs=3, action="append", default=[], metavar=("NAME", "TOP", "BANK"),
                        help="a run of the top's and the bank's netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--id", default="444C4301", help="the value that the ID register must read, in hex")
    parser.add_argument("--grade", required=True, help="the speed grade, whose core clock period the bench takes")
    arguments = parser.parse_args()
    try:
        id_value = int(arguments.id, 16)
    except ValueError:
        raise CheckError(f"--id {arguments.id} is not a hex number")
    period_ps = grade_period_ps(arguments.grade)
    progress(f"grade {arguments.grade}: core clock period {period_ps} ps")
    results = {}

    # run the RTL with models of the kit cells that it instantiates
    if arguments.rtl:
        folder = os.path.join(arguments.out, "rtl")
        os.makedirs(folder, exist_ok=True)
        for path in arguments.rtl + SRAM_MODELS:
            if not os.path.exists(path):
                raise CheckError(f"no source {path}")
        models = write_cell_models({"ICGx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"},
                                   os.path.join(folder, "models"))
        results["rtl"] = run_bench("rtl", arguments.rtl + SRAM_MODELS + models + [BENCH], folder, arguments.timeout, id_value,
                                   period_ps)

    # run each pair of netlists with Liberty cell models
    for name, top, bank in arguments.netlist:
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        netlists = [bank, top]
        progress(f"{name}: reading {' '.join(netlists)}")
        modules = read_netlists(netlists, folder)
        for module in ("dlc_top", "dlc_bank"):
            if module not in modules:
                raise CheckError(f"{name}: no module {module} in the netlists")
        models = write_cell_models(used_cells(modules, ["dlc_top"]), os.path.join(folder, "models"))
        results[name] = run_bench(name, models + SRAM_MODELS + netlists + [BENCH], folder, arguments.timeout, id_value,
                                  period_ps)

    if not results:
        raise CheckError("nothing to run: give --rtl or --netlist")
    for name, passed in results.items():
        progress(f"{name}: {'PASS' if passed else 'FAIL'}")
    if all(results.values()):
        print("reset: PASS")
        return 0
    print("reset: FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        # a missing input or a failed run fails the check
        print(f"reset: FAIL, {error}")
        sys.exit(1)
