"""SLVT share of the engine"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Checker, area_um2, is_physical, open_block, require_env, write_report  # noqa: E402

SLVT = re.compile(r"_ASAP7_75t_SL$")


def count_cells(block):
    """Logic cells and SLVT cells of a block, by count and area, and its hardened blocks by master."""
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            blocks.setdefault(master.getName(), []).append(inst.getName())
            continue
        if is_physical(master):
            continue
        area = area_um2(block, master)
        figures["cells"] += 1
        figures["area"] += area
        if SLVT.search(master.getName()):
            figures["slvt"] += 1
            figures["slvt_area"] += area
    return figures, blocks


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    slice_path = require_env("SLICE_DB")
    top_path = require_env("TOP_DB")
    limit = float(require_env("LIMIT_PCT"))
    report = require_env("REPORT")
    check = Checker("slvt_share")

    print(f"slvt_share: cre_slice from {slice_path}", flush=True)
    slice_figures, _ = count_cells(open_block(slice_path))
    print(f"slvt_share: cre_top from {top_path}", flush=True)
    top_figures, blocks = count_cells(open_block(top_path))

    # Count the engine as the top's own cells and each placed slice
    slices = len(blocks.get("cre_slice", []))
    check.expect(slices == 8, f"{slices} cre_slice instances in the top")
    engine = {key: top_figures[key] + slices * slice_figures[key] for key in top_figures}

    lines = [
        "SLVT share of the engine",
        f"cre_slice database {os.path.abspath(slice_path)}",
        f"cre_top database {os.path.abspath(top_path)}",
        "cells: every instance but macros, hardened blocks, taps, fill and decap; SLVT: *_ASAP7_75t_SL",
        f"limit {limit:g}% of cells by count; the area share is given for information",
        "",
        f"{'level':<22} {'cells':>8} {'slvt':>8} {'share_pct':>10} {'area_share_pct':>15}",
    ]
    rows = [("cre_slice", slice_figures), ("cre_top (own cells)", top_figures),
            (f"engine (top + {slices} slices)", engine)]
    for name, figures in rows:
        lines.append(f"{name:<22} {figures['cells']:>8} {figures['slvt']:>8} "
                     f"{share(figures['slvt'], figures['cells']):>10.1f} "
                     f"{share(figures['slvt_area'], figures['area']):>15.1f}")
    write_report(report, lines)

    for name, figures in rows:
        value = share(figures["slvt"], figures["cells"])
        check.expect(figures["cells"] > 0 and value <= limit,
                     f"{name}: {figures['slvt']} of {figures['cells']} cells SLVT, {value:.1f}% against {limit:g}%")
    return check.finish()


sys.exit(main())
