#!/usr/bin/env python3
# Utilization, channel and SLVT check of the routed levels

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (BANK_CHANNEL_MAX_UM, BANK_UTILIZATION_TOLERANCE, placed_box,  # noqa: E402
                             read_def, read_lef_macros, read_settings, tcl_list, utilization)

# the specification's share of SLVT cells at each level
SLVT_LIMIT_PERCENT = 35.0
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
BANKS = ("u_bank_sw", "u_bank_se", "u_bank_nw", "u_bank_ne")

failures = []


def result(name, ok, figure):
    print(f"targets: {'PASS' if ok else 'FAIL'}  {name}: {figure}", flush=True)
    if not ok:
        failures.append(name)


def logic_cells(design, macros):
    # standard cells that carry logic, without taps, fill and blocks
    cells = {}
    for name, component in design["components"].items():
        master = component[0]
        if PHYSICAL.match(master) or macros.get(master, {}).get("block"):
            continue
        cells[name] = master
    return cells


def slvt_share(cells):
    slvt = sum(1 for master in cells.values() if master.endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def layout_views(level, setup):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7"))
    settings = read_settings(setup)
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in tcl_list(settings["macro_masters"])]
    if level == "dlc_top":
        lefs.append("build/dlc_bank/dlc_bank.lef")
    for path in lefs + [setup]:
        if not os.path.exists(path):
            raise OSError(f"missing input {path}")
    return settings, read_lef_macros(lefs)


def main():
    parser = argparse.ArgumentParser(description="Hold the routed levels to the utilization, channel and SLVT targets.")
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    arguments = parser.parse_args()
    for path in (arguments.bank_def, arguments.top_def):
        if not os.path.exists(path):
            raise OSError(f"missing input {path}")

    # bank
    print(f"targets: dlc_bank from {arguments.bank_def}", flush=True)
    settings, macros = layout_views("dlc_bank", "flow/dlc_bank/setup.tcl")
    bank = read_def(arguments.bank_def)
    if not bank["components"]:
        raise ValueError(f"no components in {arguments.bank_def}")
    target = 100.0 * float(settings["target_utilization"])
    figure = utilization(bank, macros)
    result("bank utilization", abs(figure - target) <= BANK_UTILIZATION_TOLERANCE,
           f"{figure:.1f}% against {target:.0f}% +- {BANK_UTILIZATION_TOLERANCE}")
    bank_cells = logic_cells(bank, macros)
    bank_slvt, bank_total = slvt_share(bank_cells)
    share = 100.0 * bank_slvt / bank_total
    result("bank SLVT share", share <= SLVT_LIMIT_PERCENT,
           f"{bank_slvt} of {bank_total} cells, {share:.1f}%, at most {SLVT_LIMIT_PERCENT:.0f}%")

    # top
    print(f"targets: dlc_top from {arguments.top_def}", flush=True)
    settings, macros = layout_views("dlc_top", "flow/dlc_top/setup.tcl")
    top = read_def(arguments.top_def)
    components = top["components"]
    missing = [name for name in BANKS if name not in components]
    result("bank instances", not missing, f"{len(BANKS) - len(missing)} of {len(BANKS)}")
    if missing:
        raise ValueError(f"no bank instance {missing[0]} in {arguments.top_def}")
    boxes = {name: placed_box(components[name], macros) for name in BANKS}
    for low, high in (("u_bank_sw", "u_bank_nw"), ("u_bank_se", "u_bank_ne")):
        channel = boxes[high][1] - boxes[low][3]
        overlap = min(boxes[high][2], boxes[low][2]) - max(boxes[high][0], boxes[low][0])
        result(f"channel {low}-{high}", 0 < channel <= BANK_CHANNEL_MAX_UM and overlap > 0,
               f"{channel:.2f} um, at most {BANK_CHANNEL_MAX_UM}, columns overlap {overlap:.2f} um")
    top_cells = logic_cells(top, macros)
    top_slvt, top_total = slvt_share(top_cells)
    share = 100.0 * top_slvt / top_total
    result("top SLVT share", share <= SLVT_LIMIT_PERCENT,
           f"{top_slvt} of {top_total} cells, {share:.1f}%, at most {SLVT_LIMIT_PERCENT:.0f}%")
    all_slvt = top_slvt + len(BANKS) * bank_slvt
    all_total = top_total + len(BANKS) * bank_total
    share = 100.0 * all_slvt / all_total
    result("SLVT share of both levels", share <= SLVT_LIMIT_PERCENT,
           f"{all_slvt} of {all_total} cells, {share:.1f}%, at most {SLVT_LIMIT_PERCENT:.0f}%")

    if failures:
        print(f"targets: FAIL, {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("targets: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, ValueError, ZeroDivisionError) as error:
        # a missing file or an unreadable section fails the check
        print(f"targets: FAIL, could not read the layout: {error!r}")
        sys.exit(1)
