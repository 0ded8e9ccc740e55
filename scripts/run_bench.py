#!/usr/bin/env python3
# Testbench runs of a design description

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import CheckError, write_cell_models  # noqa: E402

PERIOD_NS = 1.25
KIT_CELLS = {"ICGx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"}


def progress(text):
    print(f"bench: {text}", flush=True)


def file_list(design, folder):
    # list the design's RTL, the SRAM and clock gate models and the bench
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise CheckError(f"{len(missing)} files of the description are missing, first {missing[0]}")
    models = write_cell_models(KIT_CELLS, os.path.join(folder, "models"))
    macros = ["macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v"]
    files = design["files"] + [path for path in macros if path not in design["bench"]["files"]]
    files += models + design["bench"]["files"]
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path


def run(name, plusargs, files, design, folder, timeout):
    # run one entry of the bench's plusargs and judge its last line
    command = shlex.split(os.environ["SIM"]) + ["-f", files, "--top", design["bench"]["top"],
                                                "--timescale", design["bench"].get("timescale", "1ns/1ps")]
    command += shlex.split(plusargs) + [f"+period_ns={PERIOD_NS}"]
    log = os.path.join(folder, name + ".log")
    started = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        progress(f"{name}: FAIL, past {timeout} s")
        return False
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    verdict = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = done.returncode == 0 and verdict == ["BENCH PASS"]
    errors = [line for line in lines if line.startswith("ERROR")]
    progress(f"{name}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.1f} s"
             + (f", first error: {errors[0]}" if errors and not passed else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description="run every bench entry of a design description in the simulator")
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--only", action="append", default=[], help="run only entries holding this text")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    arguments = parser.parse_args()
    if not os.environ.get("SIM"):
        raise CheckError("no simulator command in SIM")
    with open(arguments.design) as handle:
        design = json.load(handle)
    os.makedirs(arguments.out, exist_ok=True)
    files = file_list(design, arguments.out)

    # run the selected entries
    results = {}
    for plusargs in design["bench"]["plusargs"]:
        if arguments.only and not any(text in plusargs for text in arguments.only):
            continue
        name = plusargs.split()[0].lstrip("+").replace("=", "_")
        results[name] = run(name, plusargs, files, design, arguments.out, arguments.timeout)
    if not results:
        raise CheckError("no bench entry selected")
    failed = [name for name, passed in results.items() if not passed]
    progress(f"{len(results) - len(failed)} of {len(results)} runs passed")
    print("bench: FAIL" if failed else "bench: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"bench: FAIL, {error}")
        sys.exit(1)
