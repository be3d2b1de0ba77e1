#!/usr/bin/env python3
"""Long-life grade of the ASAP7 kit."""

import argparse
import gzip
import json
import pathlib
import re
import sys
import tomllib

SETTING_KEYS = {
    "derate": {"ocv", "late_cell", "early_cell"},
    "transition": {"data_ps", "clock_ps"},
    "kit": {"vt", "corners", "families", "macros"},
    "clock_trunk": None,
}


class Refusal(Exception):
    pass


def refuse(message):
    raise Refusal(message)


def read_settings(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        refuse(f"cannot read settings {path}: {error}")
    for table, keys in SETTING_KEYS.items():
        if table not in settings:
            refuse(f"{path}: table [{table}] is missing")
        if keys is None:
            continue
        unknown = set(settings[table]) - keys
        missing = keys - set(settings[table])
        if unknown:
            refuse(f"{path}: unknown key(s) in [{table}]: {', '.join(sorted(unknown))}")
        if missing:
            refuse(f"{path}: missing key(s) in [{table}]: {', '.join(sorted(missing))}")
    unknown = set(settings) - set(SETTING_KEYS)
    if unknown:
        refuse(f"{path}: unknown table(s): {', '.join(sorted(unknown))}")
    return settings


def check_derates(derate):
    # A factor below 1.0 on late delays, or above 1.0 on early ones, would
    # make the kit's delays more optimistic.
    ocv = derate["ocv"]
    late = derate["late_cell"]
    early = derate["early_cell"]
    if not 0.05 <= ocv < 0.5:
        refuse(f"OCV of {ocv} is below the 5% that every mode's SDC sets")
    if late < 1.0:
        refuse(f"late cell derate {late} is below 1.0 and would loosen the kit's delays")
    if early > 1.0:
        refuse(f"early cell derate {early} is above 1.0 and would loosen the kit's hold timing")
    return {
        "cell_late": round(1.0 + ocv + (late - 1.0), 4),
        "cell_early": round((1.0 - ocv) * early, 4),
        "net_late": round(1.0 + ocv, 4),
        "net_early": round(1.0 - ocv, 4),
        "grade_late": late,
    }


def kit_layers(kit):
    tech = next((kit / "lef").glob("asap7_tech_*.lef"), None)
    if tech is None:
        refuse(f"no technology LEF under {kit / 'lef'}")
    layers = []
    name = None
    for line in tech.read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            name = match.group(1)
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(name)
            name = None
    return layers


def kit_setting(kit, variable):
    text = (kit / "config.mk").read_text()
    match = re.search(rf"^export\s+{variable}\s*\??=\s*(\S+)", text, re.M)
    if not match:
        refuse(f"{kit / 'config.mk'} does not set {variable}")
    return match.group(1)


def check_trunks(kit, trunks):
    layers = kit_layers(kit)
    lowest = kit_setting(kit, "MIN_CLK_ROUTING_LAYER")
    floor = layers.index(lowest)
    for level, names in trunks.items():
        if not names:
            refuse(f"clock trunk of {level} names no layer")
        for layer in names:
            if layer not in layers:
                refuse(f"clock trunk of {level}: {layer} is no routing layer of the kit")
            if layers.index(layer) < floor:
                refuse(f"clock trunk of {level}: {layer} lies below the kit's lowest clock layer {lowest}")
        positions = [layers.index(layer) for layer in names]
        if positions != list(range(positions[0], positions[0] + len(positions))):
            refuse(f"clock trunk of {level}: {' '.join(names)} is not a run of adjacent layers")
    return lowest


def time_scale(text, path):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        refuse(f"{path}: time unit is neither 1ps nor 1ns")
    return 1.0 if match.group(1) == "ps" else 1e-3


def format_value(value):
    return f"{value:.6g}"


# Write the transition limits into the graded Liberty, because the flow's
# repair and sign-off's electrical check both read the Liberty limits
def grade_liberty(text, path, data_ps, clock_ps):
    """Clamp the default, data and clock transition limits of one library."""
    scale = time_scale(text, path)
    data_limit = data_ps * scale
    clock_limit = clock_ps * scale
    changes = {"data_pins": 0, "clock_pins": 0, "kept": 0}

    match = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)\s*;", text)
    if not match:
        refuse(f"{path}: no default_max_transition")
    kit_default = float(match.group(1))
    new_default = min(kit_default, data_limit)
    text = text[: match.start(1)] + format_value(new_default) + text[match.end(1):]

    out = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"\s*(pin|bus)\s*\(", line):
            out.append(line)
            index += 1
            continue

        # Collect one pin or bus group up to its closing brace
        depth = 0
        opened = False
        group = []
        while index < len(lines):
            current = lines[index]
            group.append(current)
            depth += current.count("{") - current.count("}")
            opened = opened or "{" in current
            index += 1
            if opened and depth <= 0:
                break
        out.extend(grade_pin(group, data_limit, clock_limit, new_default, changes))
    return "".join(out), changes


def grade_pin(group, data_limit, clock_limit, default, changes):
    depth = 0
    is_clock = False
    for line in group:
        # Read only the pin's own attributes, not its nested groups
        if depth == 1 and re.match(r"\s*clock\s*:\s*true\s*;", line):
            is_clock = True
        depth += line.count("{") - line.count("}")
    limit = clock_limit if is_clock else data_limit
    found = False
    graded = []
    depth = 0
    for line in group:
        match = re.match(r"(\s*max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)", line, re.S)
        if depth == 1 and match:
            found = True
            kit_value = float(match.group(2))
            if kit_value <= limit:
                changes["kept"] += 1
            line = match.group(1) + format_value(min(kit_value, limit)) + match.group(3)
            changes["clock_pins" if is_clock else "data_pins"] += 1
        graded.append(line)
        depth += line.count("{") - line.count("}")
    if is_clock and not found:
        # Give the clock pin its own limit, below its opening line
        indent = re.match(r"\s*", group[0]).group(0) + "  "
        graded.insert(1, f"{indent}max_transition : {format_value(min(default, limit))};\n")
        changes["clock_pins"] += 1
    return graded


def header_default(path):
    """The time unit and default_max_transition from a library's header, in ps."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        head = handle.read(8000)
    match = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", head)
    if not match:
        refuse(f"{path}: no default_max_transition in its header")
    return float(match.group(1)) / time_scale(head, path)


def kit_libraries(kit, settings):
    lib_dir = kit / "lib" / "NLDM"
    found = []
    for family in settings["families"]:
        for vt in settings["vt"]:
            for corner in settings["corners"]:
                matches = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                # The platform reads the oldest dated view where several ship
                if not matches:
                    refuse(f"kit has no {family} {vt} {corner} Liberty under {lib_dir}")
                found.append(matches[0])
    for macro in settings["macros"]:
        path = lib_dir / f"{macro}.lib"
        if not path.exists():
            refuse(f"kit has no Liberty for macro {macro}")
        found.append(path)
    return found


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=3) as handle:
            handle.write(text)
    else:
        path.write_text(text)


# Raise only the late cell derate, in an SDC fragment that every mode's SDC
# sources after its own 5% OCV. Scaling the slow Liberty tables by 1.04 would
# also slow every early path at SS and weaken the hold check there.
def write_derate(out, derates, macros):
    lines = [
        "# Long-life grade: late cell derate, written by scripts/grade.py",
        "",
        "# Raise late cell delays, data and clock, above the SDC's own OCV",
        f"set_timing_derate -late -cell_delay {derates['cell_late']}",
    ]
    for macro in macros:
        # Typical-only macro views carry a 10% OCV, and the grade adds to it
        late = round(1.10 + (derates["grade_late"] - 1.0), 4)
        lines.append(f"set_timing_derate -late -cell_delay {late} [get_lib_cells */{macro}]")
    (out / "derate.sdc").write_text("\n".join(lines) + "\n")


def write_trunks(out, trunks):
    lines = ["# Clock trunk layers of the long-life grade, written by scripts/grade.py", ""]
    for level, names in sorted(trunks.items()):
        lines.append(f"set ::clock_trunk_layers({level}) {{{' '.join(names)}}}")
    (out / "clock_layers.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the graded views of the ASAP7 kit")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="platform folder of the kit")
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        print(f"grade: settings {args.settings}")
        derates = check_derates(settings["derate"])
        data_ps = settings["transition"]["data_ps"]
        clock_ps = settings["transition"]["clock_ps"]
        if data_ps <= 0 or clock_ps <= 0:
            refuse("transition limits must be positive")
        libraries = kit_libraries(args.kit, settings["kit"])
        lowest_clock_layer = check_trunks(args.kit, settings["clock_trunk"])

        # Refuse a limit above what the kit gives its standard cells
        macros = set(settings["kit"]["macros"])
        cell_limit = min(header_default(path) for path in libraries if path.name[:-4] not in macros)
        for name, value in (("data", data_ps), ("clock", clock_ps)):
            if value > cell_limit:
                refuse(f"{name} transition limit of {value} ps is above the kit's {cell_limit:g} ps")

        lib_out = args.out / "lib"
        lib_out.mkdir(parents=True, exist_ok=True)
        summary = {"derate": derates, "transition_ps": {"data": data_ps, "clock": clock_ps},
                   "clock_trunk": settings["clock_trunk"], "kit_lowest_clock_layer": lowest_clock_layer,
                   "libraries": {}}
        for number, path in enumerate(libraries, 1):
            text = read_text(path)
            graded, changes = grade_liberty(text, path, data_ps, clock_ps)
            macro = path.name[:-4] if path.name[:-4] in macros else None
            if macro:
                # A macro ships one view for all corners. Write a copy for each
                # corner under its own library name, because a timer reads a
                # library of one name only once.
                for corner in settings["kit"]["corners"]:
                    copy = re.sub(rf"library\s*\(\s*{macro}\s*\)", f"library({macro}_{corner})", graded, count=1)
                    write_text(lib_out / f"{macro}_{corner}.lib", copy)
            else:
                write_text(lib_out / path.name, graded)
            summary["libraries"][path.name] = changes
            print(f"grade: [{number}/{len(libraries)}] {path.name}: "
                  f"{changes['data_pins']} data and {changes['clock_pins']} clock pin limits")

        write_derate(args.out, derates, settings["kit"]["macros"])
        write_trunks(args.out, settings["clock_trunk"])
        (args.out / "grade.json").write_text(json.dumps(summary, indent=2) + "\n")
    except Refusal as refusal:
        print(f"grade: REFUSED: {refusal}", file=sys.stderr)
        return 1
    print(f"grade: late cell derate {derates['cell_late']}, early {derates['cell_early']}, "
          f"nets {derates['net_early']}/{derates['net_late']}")
    print(f"grade: views written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
