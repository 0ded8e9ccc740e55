#!/usr/bin/env python3
# Spill rate measurement runs

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import CheckError, write_cell_models  # noqa: E402

BENCH = "tb/dlc_spill_rate_tb.sv"
BENCH_TOP = "dlc_spill_rate_tb"
KIT_CELLS = {"ICGx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"}
MACROS = ["macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v"]
SPEC_LIMIT = 2.0

# grade: design description, source root and clock period
GRADES = {
    "800": ("design.json", "", 1.25),
    "900": ("designs/dlc_top_900.json", "build/metal/src/", 1.111),
}

# Cases: name, new distinct regions per cycle, repeat records per cycle, how
# the new regions are spread over the bitmap SRAMs, how the spilling pages fall
# on the banks, and the hits per cycle sent to the loaded bank. SRAMs: 4 goes
# round the four in turn, 2 alternates between two, 1 keeps to one, 0 draws
# regions at random. Banks: turn puts the new regions round the four banks in
# turn, frame leaves every bank to the frame, distinct puts the spilling pages
# of each cycle in distinct banks drawn at random. The one, split and most
# modes load one bank: one with every spilling page, split with the new
# regions, most with three new regions in four, and split and most send each
# repeat of a cycle to a different one of the other three banks. Their hits go
# to the other three banks, except for the given rate in the loaded bank.
# A to E are the named cases, N the rates above two in turn, F the random
# regions, R and G the repeats at other new-region rates, in turn and at
# random, P the new regions in two SRAMs, H and M the loaded bank, and Z hits
# alone in one bank. A suffix names a bank mode other than the default (s for
# split), and _h the loaded bank's hits.
BASE_CASES = [
    ("A", 2.0, 0.0, 4, "turn", 0.0),
    ("B0.5", 0.5, 2.0, 4, "turn", 0.0),
    ("B1.0", 1.0, 2.0, 4, "turn", 0.0),
    ("B1.5", 1.5, 2.0, 4, "turn", 0.0),
    ("C1.0", 1.0, 0.0, 4, "turn", 0.0),
    ("C1.5", 1.5, 0.0, 4, "turn", 0.0),
    ("C1.8", 1.8, 0.0, 4, "turn", 0.0),
    ("D", 0.05, 3.95, 4, "turn", 0.0),
    ("E0.25", 0.25, 0.0, 1, "turn", 0.0),
    ("E0.5", 0.5, 0.0, 1, "turn", 0.0),
    ("E1.0", 1.0, 0.0, 1, "turn", 0.0),
    ("E2.0", 2.0, 0.0, 1, "turn", 0.0),
    ("N2.1", 2.1, 0.0, 4, "turn", 0.0),
    ("N2.2", 2.2, 0.0, 4, "turn", 0.0),
    ("N2.5", 2.5, 0.0, 4, "turn", 0.0),
    ("F1.0", 1.0, 0.0, 0, "frame", 0.0),
    ("F1.2", 1.2, 0.0, 0, "frame", 0.0),
    ("F1.5", 1.5, 0.0, 0, "frame", 0.0),
    ("F1.6", 1.6, 0.0, 0, "frame", 0.0),
    ("F1.7", 1.7, 0.0, 0, "frame", 0.0),
    ("F1.8", 1.8, 0.0, 0, "frame", 0.0),
    ("F2.0", 2.0, 0.0, 0, "frame", 0.0),
    ("R0.5+3.5", 0.5, 3.5, 4, "turn", 0.0),
    ("R1.0+1", 1.0, 1.0, 4, "turn", 0.0),
    ("R1.0+3", 1.0, 3.0, 4, "turn", 0.0),
    ("R1.5+1", 1.5, 1.0, 4, "turn", 0.0),
    ("R1.5+2.5", 1.5, 2.5, 4, "turn", 0.0),
    ("R1.8+1", 1.8, 1.0, 4, "turn", 0.0),
    ("R1.8+2.2", 1.8, 2.2, 4, "turn", 0.0),
    ("R2.0+1", 2.0, 1.0, 4, "turn", 0.0),
    ("R2.0+2", 2.0, 2.0, 4, "turn", 0.0),
    ("G0.5+1", 0.5, 1.0, 0, "frame", 0.0),
    ("G0.5+2", 0.5, 2.0, 0, "frame", 0.0),
    ("G0.5+3.5", 0.5, 3.5, 0, "frame", 0.0),
    ("G1.0+1", 1.0, 1.0, 0, "frame", 0.0),
    ("G1.0+2", 1.0, 2.0, 0, "frame", 0.0),
    ("G1.0+3", 1.0, 3.0, 0, "frame", 0.0),
    ("G1.5+1", 1.5, 1.0, 0, "frame", 0.0),
    ("G1.5+2.5", 1.5, 2.5, 0, "frame", 0.0),
    ("A-frame", 2.0, 0.0, 4, "frame", 0.0),
    ("A-distinct", 2.0, 0.0, 4, "distinct", 0.0),
    ("C1.7-frame", 1.7, 0.0, 4, "frame", 0.0),
    ("C1.8-frame", 1.8, 0.0, 4, "frame", 0.0),
    ("C1.0-frame", 1.0, 0.0, 4, "frame", 0.0),
    ("B1.0-frame", 1.0, 2.0, 4, "frame", 0.0),
    ("B1.0-distinct", 1.0, 2.0, 4, "distinct", 0.0),
    ("E0.5-frame", 0.5, 0.0, 1, "frame", 0.0),
    ("E0.5+2", 0.5, 2.0, 1, "turn", 0.0),
    ("E0.5+2-frame", 0.5, 2.0, 1, "frame", 0.0),
    ("P0.5+2-frame", 0.5, 2.0, 2, "frame", 0.0),
    ("P1.0", 1.0, 0.0, 2, "turn", 0.0),
    ("P1.0-frame", 1.0, 0.0, 2, "frame", 0.0),
    ("P1.0+2-frame", 1.0, 2.0, 2, "frame", 0.0),
    ("H1.0", 1.0, 0.0, 4, "one", 0.0),
    ("H0.5+0.5", 0.5, 0.5, 4, "one", 0.0),
    ("H0.5+1", 0.5, 1.0, 4, "one", 0.0),
    ("H1.0+2s", 1.0, 2.0, 4, "split", 0.0),
    ("H1.0+2s_h0.25", 1.0, 2.0, 4, "split", 0.25),
    ("H0.75+2s_h0.75", 0.75, 2.0, 4, "split", 0.75),
    ("H0.75_h0.75", 0.75, 0.0, 4, "one", 0.75),
    ("H0.75_h1.0", 0.75, 0.0, 4, "one", 1.0),
    ("M1.0+2_h0.75", 1.0, 2.0, 4, "most", 0.75),
    ("E0.5+0.25_h0.75", 0.5, 0.25, 1, "one", 0.75),
    ("Z_h1.5", 0.0, 0.0, 4, "one", 1.5),
    ("Z_h2.0", 0.0, 0.0, 4, "one", 2.0),
]

# Cases that also put the loaded bank's records in sets of one parity, which
# share one table pipeline: the parity, and the loaded bank's hits per cycle in
# sets of that parity (all of them when negative), the rest going to sets of
# the other parity. Its spilling pages all lie in sets of the parity. The
# suffix names the parity, and a figure after it the hits in that parity.
PARITY_CASES = [
    ("Z_h1.0_odd", 0.0, 0.0, 4, "one", 1.0, "odd", -1.0),
    ("Z_h1.25_odd", 0.0, 0.0, 4, "one", 1.25, "odd", -1.0),
    ("Z_h1.5_odd", 0.0, 0.0, 4, "one", 1.5, "odd", -1.0),
    ("Z_h1.5_even", 0.0, 0.0, 4, "one", 1.5, "even", -1.0),
    ("Z_h1.5_odd1.0", 0.0, 0.0, 4, "one", 1.5, "odd", 1.0),
    ("H0.75_h0.25_odd", 0.75, 0.0, 4, "one", 0.25, "odd", -1.0),
    ("H0.75_h0.5_odd", 0.75, 0.0, 4, "one", 0.5, "odd", -1.0),
    ("H0.75_h0.75_odd0.25", 0.75, 0.0, 4, "one", 0.75, "odd", 0.25),
    ("M1.0+2_h0.5_odd", 1.0, 2.0, 4, "most", 0.5, "odd", -1.0),
    ("M1.0+2_h0.75_odd", 1.0, 2.0, 4, "most", 0.75, "odd", -1.0),
    ("M1.0+2_h0.75_even", 1.0, 2.0, 4, "most", 0.75, "even", -1.0),
    ("M1.0+2_h0.75_odd0.25", 1.0, 2.0, 4, "most", 0.75, "odd", 0.25),
]
CASES = [case + ("none", -1.0) for case in BASE_CASES] + PARITY_CASES
SPREAD_NAMES = {4: "turn", 2: "two", 1: "one", 0: "random"}
SEEDS = list(range(1, 17))
RATE_LINE = re.compile(r"^RATE (.*)$")


def progress(text):
    print(f"spill-rate: {text}", flush=True)


def file_list(grade, folder):
    # the grade's RTL, SRAM and cell models, its bench package and the bench
    design_path, root, _ = GRADES[grade]
    if not os.path.exists(design_path):
        raise CheckError(f"no design description {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    packages = [path for path in design["bench"]["files"] if path.endswith("dlc_tb_pkg.sv")]
    if len(packages) != 1:
        raise CheckError(f"{design_path} names {len(packages)} bench packages, expected 1")
    files = design["files"] + [root + path for path in MACROS]
    files += write_cell_models(KIT_CELLS, os.path.join(folder, "models"))
    files += packages + [BENCH]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise CheckError(f"{len(missing)} files of grade {grade} are missing, first {missing[0]}")
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path


def parse_fields(text):
    return dict(item.split("=", 1) for item in text.split())


def run_case(grade, files, folder, case, seed, timeout, bad, cycles):
    # run one case and seed, and return its figures or the reason it failed
    name, new, repeats, srams, banks, bank_hits, parity, parity_hits = case
    period = GRADES[grade][2]
    label = f"{grade}_{name}_seed{seed}" + (f"_bad_{bad}" if bad else "")
    log = os.path.join(folder, label + ".log")
    command = shlex.split(os.environ["SIM"]) + ["-f", files, "--top", BENCH_TOP, "--timescale", "1ns/1ps",
                                                f"+case={name}", f"+seed={seed}", f"+new={new}",
                                                f"+repeats={repeats}", f"+srams={srams}", f"+banks={banks}", f"+bank_hits={bank_hits}",
                                                f"+parity={parity}", f"+parity_hits={parity_hits}",
                                                f"+cycles={cycles}",
                                                f"+period_ns={period}"]
    if bad:
        command.append(f"+bad={bad}")
    started = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return label, None, f"past {timeout} s", time.time() - started
    seconds = time.time() - started
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    rates = [RATE_LINE.match(line) for line in lines]
    rates = [match.group(1) for match in rates if match]
    verdicts = [line for line in lines if line.startswith("SPILL RATE ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if done.returncode != 0:
        return label, None, f"simulator exit {done.returncode}" + (f", {errors[0]}" if errors else ""), seconds
    if len(rates) != 1 or len(verdicts) != 1:
        return label, None, f"{len(rates)} RATE lines and {len(verdicts)} verdicts in {log}", seconds
    fields = parse_fields(rates[0])
    if not verdicts[0].startswith("SPILL RATE PASS") or fields.get("lost") != "0" or fields.get("errors") != "0":
        return label, fields, (errors[0] if errors else verdicts[0]), seconds
    return label, fields, None, seconds


def describe():
    done = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    return done.stdout.strip() or "unknown"


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}-{high}"


def bank_share(figure):
    # the busiest bank's share of the window's spilling pages, in percent
    counts = [int(count) for count in figure["bank_spills"].split(",")]
    return round(100 * max(counts) / sum(counts)) if sum(counts) else 0


def odd_share(figure):
    # the share of the loaded bank's window records in odd sets, in percent
    counts = [int(count) for count in figure["loaded_sets"].split(",")]
    return round(100 * counts[1] / sum(counts)) if sum(counts) else 0


def summary_table(results, grades, cases):
    # one row per grade and case, seeds as min-max
    header = (f"{'grade':<6}{'case':<22}{'new/cyc':>8}{'rep/cyc':>8}{'srams':>8}{'banks':>11}{'limit':>8}"
              f"{'parity':>10}{'ready_low':>11}{'first_low':>11}{'longest':>9}{'rec/kcyc':>11}{'bank%':>8}{'odd%':>7}"
              f"{'lost':>6}  ing_ready")
    rows = [header, "-" * (len(header) + 20)]
    for grade in grades:
        for case in cases:
            name, new, repeats, srams, banks, bank_hits, parity, parity_hits = case
            sets = "-" if parity == "none" else (parity if parity_hits < 0 else f"{parity}/{parity_hits:.2f}")
            placement = f"{banks}+{bank_hits:.2f}" if bank_hits else banks
            figures = [results.get((grade, name, seed)) for seed in SEEDS]
            if any(figure is None for figure in figures):
                rows.append(f"{grade:<6}{name:<22}  FAIL: a run of this case gave no figures")
                continue
            low = [int(figure["ready_low"]) for figure in figures]
            first = [int(figure["first_low"]) for figure in figures if int(figure["first_low"]) >= 0]
            longest = [int(figure["longest_low"]) for figure in figures]
            rate = [int(figure["records_per_kcycle"]) for figure in figures]
            lost = [int(figure["lost"]) for figure in figures]
            busiest = [bank_share(figure) for figure in figures]
            odd = [odd_share(figure) for figure in figures]
            limit = "within" if new <= SPEC_LIMIT else "above"
            if max(low) == 0:
                state = "stays high"
            elif min(low) > 0:
                state = "falls"
            else:
                state = f"falls in {sum(1 for value in low if value)} of {len(low)} seeds"
            rows.append(f"{grade:<6}{name:<22}{new:>8.2f}{repeats:>8.2f}{SPREAD_NAMES[srams]:>8}{placement:>11}{limit:>8}"
                        f"{sets:>10}{span(low):>11}{(span(first) if first else '-'):>11}{span(longest):>9}"
                        f"{span(rate):>11}{span(busiest):>8}{span(odd):>7}{span(lost):>6}  {state}")
        rows.append("")
    return rows


def main():
    parser = argparse.ArgumentParser(description="measure ing_ready under spill traffic in the simulator")
    parser.add_argument("--out", default="build/spill_rate", help="output folder")
    parser.add_argument("--grade", action="append", choices=sorted(GRADES), help="grades to run, all by default")
    parser.add_argument("--only", action="append", default=[], help="run only these cases")
    parser.add_argument("--jobs", type=int, default=4, help="simulator runs at a time")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--cycles", type=int, default=6000, help="cycles of the measured window")
    parser.add_argument("--bad", choices=["count", "region"],
                        help="run the first case and seed with a bad input, which must fail its loss check")
    arguments = parser.parse_args()
    if not os.environ.get("SIM"):
        raise CheckError("no simulator command in SIM")
    if arguments.jobs < 1 or arguments.jobs > 8:
        raise CheckError("--jobs must lie between 1 and 8")
    grades = arguments.grade or sorted(GRADES)
    cases = [case for case in CASES if not arguments.only or case[0] in arguments.only]
    if not cases:
        raise CheckError("no case selected")
    os.makedirs(arguments.out, exist_ok=True)
    files = {}
    for grade in grades:
        folder = os.path.join(arguments.out, grade)
        os.makedirs(folder, exist_ok=True)
        files[grade] = file_list(grade, folder)

    # run a bad input alone, which passes only when its run fails
    if arguments.bad:
        grade = grades[0]
        label, fields, reason, seconds = run_case(grade, files[grade], os.path.join(arguments.out, grade), cases[0],
                                                  SEEDS[0], arguments.timeout, arguments.bad, arguments.cycles)
        if reason is None:
            progress(f"{label}: the bad input {arguments.bad} passed, so the loss check is blind to it")
            print("spill-rate: FAIL")
            return 1
        progress(f"{label}: failed as it must in {seconds:.1f} s: {reason}")
        if fields:
            progress(f"{label}: lost={fields.get('lost')} errors={fields.get('errors')}")
        print("spill-rate: PASS, the bad input failed")
        return 0

    # run every case and seed of every grade
    jobs = [(grade, case, seed) for grade in grades for case in cases for seed in SEEDS]
    progress(f"{len(jobs)} runs, {arguments.jobs} at a time")
    results = {}
    failures = []
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_case, grade, files[grade], os.path.join(arguments.out, grade), case, seed,
                               arguments.timeout, None, arguments.cycles): (grade, case, seed)
                   for grade, case, seed in jobs}
        for future in concurrent.futures.as_completed(futures):
            grade, case, seed = futures[future]
            label, fields, reason, seconds = future.result()
            results[(grade, case[0], seed)] = fields if reason is None else None
            if reason is None:
                progress(f"{label}: ready low {fields['ready_low']} of {fields['cycles']} cycles, "
                         f"{fields['accepted']} records, lost {fields['lost']}, in {seconds:.1f} s")
            else:
                failures.append(label)
                progress(f"{label}: FAIL in {seconds:.1f} s: {reason}")

    # write the summary
    rows = [f"spill rate of commit {describe()}, {arguments.cycles:,}-cycle window, seeds {SEEDS[0]} to {SEEDS[-1]}"
            " as min-max", ""]
    rows += summary_table(results, grades, cases)
    rows += [f"{len(jobs)} runs in {time.time() - started:.0f} s, {arguments.jobs} at a time.",
             "ready_low: cycles of the window with ing_ready low while every port offered a record",
             "(the four ports' ready bits were equal in every cycle). first_low: the window cycle of the first.",
             "longest: the longest run of low cycles. bank%: the busiest bank's share of the window's spilling",
             "pages. limit: new distinct regions per cycle against the specification's spill limit of two.",
             "srams: new regions round the four SRAMs in turn, alternating between two, all in one SRAM, or at",
             "random. banks: new regions round the banks in turn, every bank as the frame gives, each cycle's",
             "spilling pages in distinct banks, or one loaded bank (one, split, most, with +N hits per cycle in",
             "it, see the case list in spill_rate.py). parity: the set parity of the loaded bank's records, and",
             "its hits per cycle in that parity where not all. odd%: the share of the loaded bank's window records",
             "(bank offset's in the other modes) in odd sets. lost: accepted page records in no run word and under",
             "no region word."]
    path = os.path.join(arguments.out, "summary.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if failures:
        progress(f"{len(failures)} of {len(jobs)} runs failed, first {failures[0]}")
        print("spill-rate: FAIL")
        return 1
    progress(f"summary in {path}")
    print("spill-rate: PASS, every run finished and lost no record")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"spill-rate: FAIL, {error}")
        sys.exit(1)
