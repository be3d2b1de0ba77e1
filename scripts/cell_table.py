#!/usr/bin/env python3
"""Cells per level and module of a synthesized netlist."""

import argparse
import collections
import glob
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
BUFFERS = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")


def read_netlist(path):
    """Each module's instances as (master, name)."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1).lstrip("\\"))
    return modules


def cell_areas(lef_glob):
    """Standard cell and macro areas from the kit's LEF files, in um2."""
    areas = {}
    for path in glob.glob(lef_glob):
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    areas[name] = float(match.group(1)) * float(match.group(2))
    return areas


def base_name(module):
    return module.split("$")[0]


def flatten(modules, top, areas):
    """Leaf cell counts and area of each base module, and the level's totals."""
    rows = collections.OrderedDict()
    totals = collections.Counter()

    def walk(module, copies):
        own = collections.Counter()
        for master in modules[module]:
            if master in modules:
                walk(master, copies)
            else:
                own["cells"] += 1
                own["area"] += areas.get(master, 0.0)
                if master.endswith("_SL"):
                    own["slvt"] += 1
                if BUFFERS.match(master):
                    own["buffers"] += 1
                if master == "fakeregfile_128x64":
                    own["macros"] += 1
                if master.startswith("ICG"):
                    own["clock_gates"] += 1
                if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
                    own["flops"] += 1
        row = rows.setdefault(base_name(module), collections.Counter())
        row["copies"] += copies
        for key, value in own.items():
            row[key] += value * copies
            totals[key] += value * copies

    walk(top, 1)
    return rows, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/*.lef"))
    args = parser.parse_args()
    areas = cell_areas(args.lef)

    for path in args.netlists:
        modules = read_netlist(path)
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            print(f"{path}: cannot tell the top module among {tops}", file=sys.stderr)
            return 1
        top = tops[0]
        rows, totals = flatten(modules, top, areas)

        print(f"\n{top} ({path})\n")
        header = f"{'module':<24} {'copies':>6} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>10}"
        print(header)
        print("-" * len(header))
        for name, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
            print(f"{name:<24} {row['copies']:>6} {row['cells']:>8} {row['flops']:>7} "
                  f"{row['clock_gates']:>6} {row['area']:>10.1f}")
        print("-" * len(header))
        logic = totals["cells"] - totals["buffers"]
        slvt = 100.0 * totals["slvt"] / max(totals["cells"], 1)
        print(f"{'total':<24} {'':>6} {totals['cells']:>8} {totals['flops']:>7} "
              f"{totals['clock_gates']:>6} {totals['area']:>10.1f}")
        print(f"\nlogic cells (no buffers or ties) {logic}, macros {totals['macros']}, "
              f"SLVT {slvt:.1f}% of cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
