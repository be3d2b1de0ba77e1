"""Slice utilization and channels"""

import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Checker, area_um2, is_physical, microns, open_block, require_env, write_report  # noqa: E402

SLICE_NAME = re.compile(r"g_rail\\?\[(\d+)\\?\]\.u_slice$")


def slice_areas(block):
    """Areas of logic cells, taps and macros, and the core, in um2."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(block, master)
        if master.getType() == "BLOCK":
            areas["macros"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        elif is_physical(master):
            areas["fill"] += area
        else:
            areas["cells"] += area
    core = block.getCoreArea()
    areas["core"] = microns(block, core.dx()) * microns(block, core.dy())
    return areas


def signoff_figure(path, database):
    """Sign-off's placement utilization for this database, or the reason there is none."""
    if not path or not os.path.isfile(path):
        return None, f"no sign-off report at {path or '(none named)'}"
    with open(path) as handle:
        report = json.load(handle)
    digest = hashlib.sha256(open(database, "rb").read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        return None, f"{path} was made from another database"
    figure = report.get("figures", {}).get("utilisation_pct")
    if figure is None:
        return None, f"{path} has no utilisation_pct (placement not run)"
    return float(figure), f"sign-off's placement figure from {path}"


def main():
    slice_path = require_env("SLICE_DB")
    top_path = require_env("TOP_DB")
    utilization_limit = float(require_env("UTILIZATION_LIMIT_PCT"))
    channel_limit = float(require_env("CHANNEL_LIMIT_UM"))
    report = require_env("REPORT")
    check = Checker("utilization")

    # Measure the slice
    print(f"utilization: cre_slice from {slice_path}", flush=True)
    areas = slice_areas(open_block(slice_path))
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / areas["core"]
    reference, reference_note = signoff_figure(os.environ.get("SIGNOFF_REPORT", ""), slice_path)

    # Measure the gaps between neighbouring slices at the top
    print(f"utilization: cre_top from {top_path}", flush=True)
    top = open_block(top_path)
    slices = []
    for inst in top.getInsts():
        match = SLICE_NAME.search(inst.getName())
        if match:
            box = inst.getBBox()
            slices.append((box.xMin(), box.xMax(), box.yMin(), int(match.group(1))))
    slices.sort()
    channels = []
    for (_, right, _, rail), (left, _, _, next_rail) in zip(slices, slices[1:]):
        channels.append((rail, next_rail, microns(top, left - right)))
    rows = {bottom for _, _, bottom, _ in slices}

    lines = [
        "Slice utilization and channels",
        f"cre_slice database {os.path.abspath(slice_path)}",
        f"cre_top database {os.path.abspath(top_path)}",
        "geometry only; no corner or mode applies",
        "",
        "utilization = (logic cells + taps + macros) / core area; fill and decap are left out",
        f"{'item':<16} {'area_um2':>10}",
        f"{'logic cells':<16} {areas['cells']:>10.1f}",
        f"{'taps':<16} {areas['taps']:>10.1f}",
        f"{'macros':<16} {areas['macros']:>10.1f}",
        f"{'fill and decap':<16} {areas['fill']:>10.1f}",
        f"{'core':<16} {areas['core']:>10.1f}",
        f"utilization {utilization:.2f}% (limit {utilization_limit:g}%)",
    ]
    if reference is None:
        lines.append(f"not compared with sign-off: {reference_note}")
    else:
        lines.append(f"sign-off's utilisation_pct {reference:.2f}% ({reference_note})")
    lines += ["", f"{'channel':<14} {'gap_um':>8}   (limit {channel_limit:g} um)"]
    for rail, next_rail, gap in channels:
        lines.append(f"{f'rail {rail} to {next_rail}':<14} {gap:>8.3f}")
    write_report(report, lines)

    check.expect(areas["core"] > 0 and utilization <= utilization_limit,
                 f"slice utilization {utilization:.2f}% against {utilization_limit:g}%")
    if reference is not None:
        check.expect(abs(reference - utilization) < 0.05,
                     f"utilization agrees with sign-off's placement figure ({reference:.2f}%)")
    check.expect(len(slices) == 8, f"{len(slices)} slices found at the top")
    check.expect([rail for _, _, _, rail in slices] == list(range(len(slices))), "slices in rail order from the west")
    check.expect(len(rows) == 1, "slices in one row")
    widest = max((gap for _, _, gap in channels), default=float("inf"))
    narrowest = min((gap for _, _, gap in channels), default=float("-inf"))
    check.expect(narrowest >= 0, f"narrowest channel {narrowest:.3f} um, slices do not overlap")
    check.expect(widest <= channel_limit, f"widest channel {widest:.3f} um against {channel_limit:g} um")
    return check.finish()


sys.exit(main())
