"""Cell growth from synthesis to layout"""

import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "layout"))
from cell_table import INSTANCE, KEYWORDS  # noqa: E402
from layout_db import is_physical, open_block, require_env  # noqa: E402

HARDENED = {"fakeregfile_128x64", "cre_slice"}
TIE = re.compile(r"^TIE(HI|LO)")
LATCH = re.compile(r"^(DLL|DHL)")
FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
DIVIDER = re.compile(r"(?<!\\)/")

# Classes of the cells that the flow adds, by the leaf of the instance name.
# The ECO stage's own repair takes the tool's names, so its hold and repair
# cells fall in those classes. Only the cells it names itself count as ECO.
ADDED = [
    ("scan", re.compile(r"^(scan_lockup_|scan_out\w*buffer$)")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clkdly_|clkleaf_|clkmacro_|clktree_|.*_leaf_\d+$)")),
    ("hold", re.compile(r"^hold\d")),
    ("timing and slew repair", re.compile(r"^(rebuffer|split|wire|place|load_slew|clone|gain|fanout)\d")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("ECO", re.compile(r"^(eco_|clkskew_)")),
]
ROWS = ["scan", "clock tree", "hold", "timing and slew repair", "port buffers", "ties", "ECO", "other"]


def read_netlist(path):
    """Leaf instances of a synthesized netlist as flattened name and master."""
    if not os.path.isfile(path):
        print(f"error: no netlist at {path}", file=sys.stderr)
        sys.exit(2)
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
            match = INSTANCE.match(line) if current else None
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        print(f"error: {path}: cannot tell the top module among {tops}", file=sys.stderr)
        sys.exit(2)

    leaves = {}

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/")
            else:
                leaves[prefix + name] = master

    walk(tops[0], "")
    return leaves


def leaf_name(name):
    return DIVIDER.split(name)[-1]


def classify_added(name, master):
    if TIE.match(master):
        return "ties"
    if LATCH.match(master):
        return "scan"
    leaf = leaf_name(name)
    for label, pattern in ADDED:
        if pattern.match(leaf):
            return label
    return "other"


def split_level(level, netlist_path, db_path):
    """Synthesis cells against the final database's instances, by class."""
    print(f"cell_growth: {level} netlist {netlist_path}", flush=True)
    synthesized = read_netlist(netlist_path)
    print(f"cell_growth: {level} database {db_path}", flush=True)
    block = open_block(db_path)

    # Count the synthesis cells
    figures = collections.Counter()
    others = collections.Counter()
    seen = set()
    for name, master in synthesized.items():
        if master in HARDENED:
            figures["synthesis hardened"] += 1
        else:
            figures["synthesis"] += 1

    # Match each instance to its synthesis cell or class
    for inst in block.getInsts():
        figures["instances"] += 1
        master = inst.getMaster()
        master_name = master.getName()
        raw_name = inst.getName()
        name = raw_name.replace("\\", "")
        if master.getType() == "BLOCK":
            figures["hardened"] += 1
            figures[f"block {master_name}"] += 1
            continue
        if is_physical(master):
            figures["taps" if master.getType() == "CORE_WELLTAP" else "fill"] += 1
            continue
        figures["final"] += 1
        if name in synthesized:
            seen.add(name)
            figures["kept"] += 1
            before = synthesized[name]
            if FLOP.match(before) and SCAN_FLOP.match(master_name):
                figures["scan flops"] += 1
            elif before != master_name:
                figures["resized"] += 1
            continue
        label = classify_added(raw_name, master_name)
        figures[label] += 1
        if label == "other":
            others[re.sub(r"\d+", "N", leaf_name(raw_name))[:24] + " " + master_name] += 1

    # Sort the synthesis cells that are gone
    for name, master in synthesized.items():
        if name in seen or master in HARDENED:
            continue
        if TIE.match(master):
            figures["removed ties"] += 1
        elif re.match(r"^(BUF|HB)", master):
            figures["removed buffers"] += 1
        else:
            figures["removed other"] += 1
    figures["removed"] = figures["removed ties"] + figures["removed buffers"] + figures["removed other"]
    return figures, others


def main():
    levels = [("cre_slice", require_env("SLICE_NETLIST"), require_env("SLICE_DB")),
              ("cre_top", require_env("TOP_NETLIST"), require_env("TOP_DB"))]
    results = {level: split_level(level, netlist, db) for level, netlist, db in levels}
    slice_figures, _ = results["cre_slice"]
    top_figures, _ = results["cre_top"]

    # Count the engine as the top's own cells and each placed slice
    slices = top_figures["block cre_slice"]
    engine = collections.Counter({key: top_figures[key] + slices * slice_figures[key]
                                  for key in set(top_figures) | set(slice_figures)})
    columns = [("cre_slice", slice_figures), ("cre_top", top_figures), ("engine", engine)]

    # Check that every instance is counted once
    failures = []
    if slices != 8:
        failures.append(f"{slices} cre_slice instances in the top, not 8")
    for level, figures in columns:
        if not figures["synthesis"] or not figures["final"]:
            failures.append(f"{level}: no cells in the netlist or the database")
            continue
        if level != "engine" and figures["synthesis hardened"] != figures["hardened"]:
            failures.append(f"{level}: {figures['synthesis hardened']} macros or slices in the netlist, "
                            f"{figures['hardened']} in the database")
        added = sum(figures[row] for row in ROWS)
        if figures["kept"] + added != figures["final"]:
            failures.append(f"{level}: classes add up to {figures['kept'] + added}, not {figures['final']}")
        parts = figures["final"] + figures["taps"] + figures["fill"] + figures["hardened"]
        if parts != figures["instances"]:
            failures.append(f"{level}: parts add up to {parts}, not {figures['instances']} instances")
        if figures["synthesis"] - figures["removed"] != figures["kept"]:
            failures.append(f"{level}: synthesis cells less removed is not the kept count")

    def line(label, key, sign=0):
        cells = []
        for _, figures in columns:
            value = (sign or 1) * figures[key]
            cells.append(f"{value:+,}" if sign else f"{value:,}")
        return f"{label:<36}" + "".join(f"{cell:>16}" for cell in cells)

    def growth_line():
        cells = []
        for _, figures in columns:
            growth = figures["final"] - figures["synthesis"]
            share = 100.0 * growth / figures["synthesis"] if figures["synthesis"] else float("nan")
            cells.append(f"{growth:+,} {share:+.1f}%")
        return f"{'growth':<36}" + "".join(f"{cell:>16}" for cell in cells)

    # Print the table
    print()
    print(f"{'class':<36}" + "".join(f"{name:>16}" for name, _ in columns))
    print("-" * (36 + 16 * len(columns)))
    print(line("synthesis cells", "synthesis"))
    print(line("  removed: synthesis buffers", "removed buffers", sign=-1))
    print(line("  removed: synthesis ties", "removed ties", sign=-1))
    print(line("  removed: other", "removed other", sign=-1))
    for row in ROWS:
        print(line(f"  added: {row}", row, sign=1))
    print(line("final cells", "final"))
    print(growth_line())
    print("-" * (36 + 16 * len(columns)))
    print(line("  of the final: kept from synthesis", "kept"))
    print(line("  flops swapped to scan flops", "scan flops"))
    print(line("  other synthesis cells resized", "resized"))
    print(line("taps and end caps", "taps"))
    print(line("fill and decap", "fill"))
    print(line("macros and slices", "hardened"))
    print(line("all instances", "instances"))
    print()
    print(f"engine: {slices} x cre_slice + cre_top")
    print("final cells: every instance but taps, end caps, fill, decap, macros and slices")
    print("synthesis cells: leaf cells of the netlist but macros and the slice black boxes")

    for level, (_, others) in results.items():
        for key, count in others.most_common(8):
            print(f"cell_growth: {level} other: {count} x {key}", flush=True)

    for message in failures:
        print(f"cell_growth: FAIL {message}", flush=True)
    if failures:
        return 1
    print("cell_growth: every instance counted once", flush=True)
    return 0


sys.exit(main())
