#!/usr/bin/env python3
"""Flat timing and clock checks of the engine across both levels"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


class Refused(Exception):
    pass


def say(text):
    print(f"sta: {text}", flush=True)


def stamp(path):
    path = Path(path)
    if not path.exists():
        raise Refused(f"{path} does not exist")
    status = path.stat()
    return f"{path} {status.st_size} {status.st_mtime_ns}"


def digest(*paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:16]


# Inputs

def corner_libraries(corner):
    """The top's Liberty set at a corner, from its sign-off configuration, less the slice's own view"""
    config = tomllib.loads((ROOT / "signoff/cre_top.toml").read_text())
    patterns = next((entry["lib"] for entry in config["corner"] if entry["name"] == corner), None)
    if patterns is None:
        raise Refused(f"signoff/cre_top.toml has no corner {corner}")
    for macro in config["macro"]:
        if macro["name"] != "cre_slice":
            patterns = patterns + [macro["lib"][corner]]
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise Refused(f"no Liberty matches {pattern}; run make grade")
        files += found
    return files


def timer_library(source, folder):
    """The Liberty file, or a copy in which a clock gate held open still passes its clock.

    OpenSTA takes the condition on the gate's falling-only arc as disabling its
    default arc, so with scan_en at 1 every gated register would go unclocked.
    Sign-off mends the views in the same way.
    """
    source = Path(source)
    if source.suffix != ".lib":
        return source
    text = source.read_text(errors="replace")
    mended, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return source
    copy = folder / source.name
    if not copy.exists() or copy.read_text(errors="replace") != mended:
        folder.mkdir(parents=True, exist_ok=True)
        copy.write_text(mended)
    return copy


# Raise when spef_for_sta changes, so that the SPEFs already written are redone
NAME_ESCAPING = 1


def spef_for_sta(raw, spef):
    """Escape the slashes in a level's names. The level's database is flat, so
    each slash is part of a name, but OpenSTA would take it for a step into a
    module and find nothing. Sign-off's own SPEF says so with a divider of |."""
    text = Path(raw).read_text()
    if "*D_NET" not in text:
        raise Refused(f"{raw} holds no net")
    divider = re.search(r"^\*DIVIDER (\S)", text, re.M)
    if not divider:
        raise Refused(f"{raw} has no *DIVIDER line")
    start = min(index for index in (text.find("\n*NAME_MAP"), text.find("\n*PORTS"), text.find("\n*D_NET"))
                if index >= 0)
    head = text[:start].replace(f"*DIVIDER {divider[1]}", "*DIVIDER /", 1)
    body = re.sub(r"(?<!\\)/", r"\\/", text[start:])
    Path(spef).write_text(head + body)


def all_corners():
    config = tomllib.loads((ROOT / "signoff/cre_top.toml").read_text())
    return [entry["name"] for entry in config["corner"]]


def prepare_level(args, level, database, spef_folder, inputs):
    """Write a level's netlist and its SPEF for each corner, unless they are current"""
    if level in args.estimate:
        parasitics = "estimate"
    elif spef_folder:
        parasitics = "given"
    else:
        parasitics = "extract"
    for corner in args.corners:
        if spef_folder and not (Path(spef_folder) / f"{corner}.spef").exists():
            raise Refused(f"no {corner} parasitics for {level} at {Path(spef_folder) / f'{corner}.spef'}")
    identity = {
        "database": stamp(database),
        "parasitics": parasitics,
        "given": str(spef_folder or ""),
        "script": digest(HERE / "level.tcl"),
        "escaping": NAME_ESCAPING,
    }
    record = inputs / f"{level}.json"
    current = record.exists() and json.loads(record.read_text()) == identity and (inputs / f"{level}.v").exists()

    # Write the netlist and, unless given, every corner's parasitics
    if current and (spef_folder or all((inputs / f"{level}_{corner}.spef").exists() for corner in args.corners)):
        say(f"{level}: netlist and parasitics current in {inputs}")
    else:
        record.unlink(missing_ok=True)
        for old in inputs.glob(f"{level}_*.spef"):
            old.unlink()
        say(f"{level}: netlist and {parasitics} parasitics from {database}")
        corners = all_corners()
        environment = dict(os.environ, LEVEL=level, DB=str(database), OUT=str(inputs), CORNERS=" ".join(corners),
                           PARASITICS=parasitics, PROJECT_ROOT=str(ROOT), GRADE_DIR=str(ROOT / "build/grade"),
                           LIB_DIR=str(ROOT / "build/grade/lib"), PLATFORM_DIR=str(args.platform),
                           LEVEL_SETUP=str(ROOT / "flow" / level / "setup.tcl"))
        if level == "cre_top":
            environment["LEVEL_VIEWS"] = str(ROOT / "build/cre_slice/views")
        log = inputs / f"{level}.log"
        started = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                                         str(HERE / "level.tcl")], cwd=ROOT, env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise Refused(f"{level}: the level session ran over {args.timeout} s; see {log}")
        if result.returncode or "level PASS" not in log.read_text():
            tail = [line for line in log.read_text().splitlines() if "FAIL" in line or "Error" in line][-5:]
            raise Refused(f"{level}: the level session failed ({result.returncode}); see {log}: {tail}")
        say(f"{level}: level session took {time.time() - started:.0f} s")
        if not spef_folder:
            for corner in corners:
                raw = inputs / f"{level}_{corner}.spef.raw"
                spef_for_sta(raw, inputs / f"{level}_{corner}.spef")
                raw.unlink()
        record.write_text(json.dumps(identity, indent=1))

    # Take given parasitics in afresh wherever the file is newer than the copy
    if spef_folder:
        for corner in args.corners:
            given, copy = Path(spef_folder) / f"{corner}.spef", inputs / f"{level}_{corner}.spef"
            if not copy.exists() or copy.stat().st_mtime < given.stat().st_mtime:
                say(f"{level}: {corner} parasitics from {given}")
                spef_for_sta(given, copy)


# Timer runs

def run_session(args, inputs, corner, mode):
    folder = args.out / f"{corner}_{mode}"
    sdc = Path(args.sdc.get(mode, ROOT / "constraints/cre_top" / f"{mode}.sdc"))
    if not sdc.exists():
        raise Refused(f"no constraints for {mode} at {sdc}")
    libraries = [str(timer_library(path, inputs / "lib" / corner)) for path in corner_libraries(corner)]
    netlists = [inputs / f"{level}.v" for level in ("cre_slice", "cre_top")]
    spefs = [inputs / f"{level}_{corner}.spef" for level in ("cre_slice", "cre_top")]
    identity = {
        "inputs": [stamp(path) for path in netlists + spefs],
        "sdc": f"{sdc} {digest(sdc)}",
        "clocks": args.clocks,
        "paths": args.paths,
        "libraries": libraries,
        "script": digest(HERE / "flat.tcl"),
    }
    record = folder / "identity.json"
    summary = folder / "summary.tsv"
    if (record.exists() and json.loads(record.read_text()) == identity and summary.exists()
            and summary.read_text().endswith("end\tok\n")):
        say(f"{corner} {mode}: session current in {folder}")
        return folder
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    say(f"{corner} {mode}: flat session into {folder}")
    environment = dict(os.environ, CORNER=corner, MODE=mode, OUT=str(folder), CLOCKS=args.clocks,
                       PATHS=str(args.paths), LIBS=" ".join(libraries), SDC=str(sdc),
                       SLICE_NETLIST=str(inputs / "cre_slice.v"), TOP_NETLIST=str(inputs / "cre_top.v"),
                       SLICE_SPEF=str(inputs / f"cre_slice_{corner}.spef"),
                       TOP_SPEF=str(inputs / f"cre_top_{corner}.spef"), SLICE_COPIES="8",
                       PROJECT_ROOT=str(ROOT), GRADE_DIR=str(ROOT / "build/grade"))
    # Run a copy of the script, because sta reads it as it goes
    script = folder / "flat.tcl"
    shutil.copy(HERE / "flat.tcl", script)
    log = folder / "session.log"
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads // args.jobs), "-exit",
                                     str(script)], cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Refused(f"{corner} {mode}: the flat session ran over {args.timeout} s; see {log}")
    text = log.read_text()
    if result.returncode or not summary.exists() or not summary.read_text().endswith("end\tok\n"):
        tail = [line for line in text.splitlines() if line.startswith(("Error", "flat"))][-3:]
        raise Refused(f"{corner} {mode}: the flat session failed ({result.returncode}); see {log}: {tail}")
    say(f"{corner} {mode}: flat session took {time.time() - started:.0f} s")
    record.write_text(json.dumps(identity, indent=1))
    return folder


def sessions(args):
    inputs = args.inputs
    inputs.mkdir(parents=True, exist_ok=True)
    for level, database, spef_folder in (("cre_slice", args.slice_db, args.slice_spef),
                                         ("cre_top", args.top_db, args.top_spef)):
        prepare_level(args, level, database, spef_folder, inputs)
    pairs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_session, args, inputs, *pair) for pair in pairs]
        try:
            for future in concurrent.futures.as_completed(futures):
                future.result()
        except (Refused, FileNotFoundError):
            for future in futures:
                future.cancel()
            raise
        return {pair: future.result() for pair, future in zip(pairs, futures)}


# Parsing

SUMMARY_KEYS = {
    "corner": str, "mode": str, "clocks": str, "leaf_cells": int, "slices": int, "top_spef": str,
    "slice_spef": str, "unannotated_loaded_drivers": int, "partially_annotated_drivers": int, "sdc": str,
    "setup_wns_ps": float, "setup_tns_ps": float, "setup_violations": int, "hold_wns_ps": float,
    "hold_tns_ps": float, "hold_violations": int, "endpoints": int, "check_setup_lines": int,
    "clock_pins": int, "clock_sinks": int, "clock_as_data": int, "seconds": float, "end": str,
    "scan_enable_pins": int, "scan_en_setup_ps": str, "scan_en_setup_unreached": int, "scan_en_hold_ps": str,
    "scan_en_hold_unreached": int,
}
CLOCK_KEYS = ("clock_pins", "clock_sinks", "clock_as_data")


def read_summary(folder):
    figures = {}
    for number, line in enumerate((folder / "summary.tsv").read_text().splitlines(), 1):
        key, _, value = line.partition("\t")
        if key not in SUMMARY_KEYS or not value:
            raise Refused(f"{folder}/summary.tsv:{number}: unparsed line {line!r}")
        figures[key] = SUMMARY_KEYS[key](value)
    needed = [key for key in SUMMARY_KEYS if key not in CLOCK_KEYS or figures.get("clocks") == "propagated"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Refused(f"{folder}/summary.tsv lacks {', '.join(missing)}")
    return figures


END_HEADINGS = (r"\S+ group .+", r"Required\s+Actual", r"Endpoint\s+Delay\s+Delay\s+Slack", r"-+")


def read_ends(path):
    """Endpoints from report_checks -format end, worst first: (endpoint, slack)"""
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or any(re.fullmatch(heading, text) for heading in END_HEADINGS):
            continue
        match = re.fullmatch(r"(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", text)
        if not match:
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        ends.append((match[1], float(match[2])))
    return sorted(ends, key=lambda end: end[1])


def read_table(path, columns):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != [name for name, _ in columns]:
        raise Refused(f"{path} does not start with its header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        try:
            rows.append({name: kind(value) for (name, kind), value in zip(columns, fields)})
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
    return rows


def read_skew(path):
    """Per clock, report_clock_skew's figure, or None where it finds no pair"""
    skews = {}
    clock = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) <= set("-"):
            continue
        if text.startswith("Clock "):
            clock = text.split()[1]
            skews[clock] = None
            continue
        figure = re.fullmatch(r"(-?[\d.]+) (setup|hold) skew", text)
        part = re.fullmatch(r"-?[\d.]+ (source latency \S+ [\^v]|target latency \S+ [\^v]|clock uncertainty|CRPR)", text)
        if clock is None or not (figure or part or text == "No launch/capture paths found."):
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        if figure:
            skews[clock] = float(figure[1])
    return skews


# Reports

def header(args, title):
    lines = [title, "", f"slice database  {args.slice_db}", f"top database    {args.top_db}"]
    for level, folder in (("cre_slice", args.slice_spef), ("cre_top", args.top_spef)):
        if level in args.estimate:
            source = "DEVELOPMENT: placement estimates, not extracted"
        elif folder:
            source = f"given in {folder}"
        else:
            source = "extracted by OpenRCX with the platform's rules"
        lines.append(f"{level + ' RC':<16}{source}")
    lines.append(f"clocks          {'DEVELOPMENT: ideal' if args.clocks == 'ideal' else 'propagated'}")
    lines.append(f"corners, modes  {' '.join(args.corners)}; {' '.join(args.modes)}")
    for mode in args.modes:
        if mode in args.sdc:
            lines.append(f"constraints     {mode}: {args.sdc[mode]}")
    return lines


def development(args):
    return bool(args.estimate) or args.clocks == "ideal"


def verdict(args, lines, failures, report, what):
    if failures:
        lines += ["", "Failures", ""] + [f"  {failure}" for failure in failures]
        lines.append(f"\n{what} FAIL")
    else:
        note = " on development inputs, which is no sign-off result" if development(args) else ""
        lines.append(f"\n{what} PASS{note}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


def check_inputs(figures, where, failures):
    if figures["slices"] != 8:
        failures.append(f"{where}: {figures['slices']} slices linked, not 8")
    if figures["unannotated_loaded_drivers"] or figures["partially_annotated_drivers"]:
        failures.append(f"{where}: {figures['unannotated_loaded_drivers']} loaded drivers without parasitics, "
                        f"{figures['partially_annotated_drivers']} partially annotated")


def timing(args):
    folders = sessions(args)
    lines = header(args, "Flat timing across the hierarchy")
    failures = []
    lines += ["", "Slack of every max check (setup) and every min check (hold), in ps.", "",
              f"{'corner':<7}{'mode':<7}{'setup WNS':>10}{'TNS':>13}{'failing':>9}{'hold WNS':>10}{'TNS':>13}"
              f"{'failing':>9}{'cells':>9}{'s':>6}"]
    worst = []
    for (corner, mode), folder in folders.items():
        where = f"{corner} {mode}"
        figures = read_summary(folder)
        check_inputs(figures, where, failures)
        if figures["check_setup_lines"]:
            failures.append(f"{where}: check_setup reports unconstrained or unclocked points "
                            f"(see {folder}/check_setup.rpt)")
        lines.append(f"{corner:<7}{mode:<7}{figures['setup_wns_ps']:>10.1f}{figures['setup_tns_ps']:>13.1f}"
                     f"{figures['setup_violations']:>9}{figures['hold_wns_ps']:>10.1f}{figures['hold_tns_ps']:>13.1f}"
                     f"{figures['hold_violations']:>9}{figures['leaf_cells']:>9}{figures['seconds']:>6.0f}")
        for side, name in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
            ends = read_ends(folder / f"{side}_ends.rpt")
            if not ends:
                failures.append(f"{where}: no {side} endpoint reported")
                continue
            if figures[name] < 0:
                failures.append(f"{where}: {side} slack {figures[name]:.1f} ps on {figures[side + '_violations']} "
                                f"endpoints, worst at {ends[0][0]} (paths in {folder}/{side}_paths.rpt)")
            worst += [(corner, mode, side, *end) for end in ends[:args.list]]
    lines += ["", "Paths from scan_en to the scan enables (flop and clock-gate SE pins) in the shift mode, which leaves",
              "scan_en free. Every scan enable must be reached, and the slack is in ps.", "",
              f"{'corner':<7}{'mode':<7}{'enables':>9}{'setup WNS':>11}{'unreached':>11}{'hold WNS':>10}{'unreached':>11}"]
    for (corner, mode), folder in folders.items():
        if mode != "shift":
            continue
        where = f"{corner} {mode}"
        figures = read_summary(folder)
        lines.append(f"{corner:<7}{mode:<7}{figures['scan_enable_pins']:>9}{figures['scan_en_setup_ps']:>11}"
                     f"{figures['scan_en_setup_unreached']:>11}{figures['scan_en_hold_ps']:>10}"
                     f"{figures['scan_en_hold_unreached']:>11}")
        if not figures["scan_enable_pins"]:
            failures.append(f"{where}: no scan enable pin found")
        for side in ("setup", "hold"):
            if figures[f"scan_en_{side}_ps"] == "none" or figures[f"scan_en_{side}_unreached"]:
                failures.append(f"{where}: {figures[f'scan_en_{side}_unreached']} of {figures['scan_enable_pins']} "
                                f"scan enables have no {side} path from scan_en")
    lines += ["", f"Worst endpoints of each session (the full paths are in each session's *_paths.rpt)", "",
              f"{'corner':<7}{'mode':<7}{'check':<7}{'slack':>9}  endpoint"]
    for corner, mode, side, endpoint, slack in worst:
        lines.append(f"{corner:<7}{mode:<7}{side:<7}{slack:>9.1f}  {endpoint}")
    return verdict(args, lines, failures, args.report or args.out / "timing.rpt", "sta-flat")


SINK_COLUMNS = [("clock", str), ("pin", str), ("level", str), ("cell", str), ("edge", str), ("late_ps", float),
                ("early_ps", float)]
PIN_COLUMNS = [("pin", str), ("level", str), ("kind", str), ("cell", str), ("slew_ps", float)]


def clocks(args):
    if args.clocks == "ideal":
        raise Refused("the clocks are ideal, so there is no tree to measure")
    folders = sessions(args)
    lines = header(args, "Clock trees across the hierarchy")
    lines += ["",
              "Latency is the late arrival of a clock's active edge at a sink (a register or macro clock pin), from",
              "the clock port, with the derates. The largest is held to the insertion limit, and the spread from the",
              "earliest to the latest sink of the clock to the skew limit. The spread bounds the skew between any",
              "two related registers. report_clock_skew's worst setup and hold pair is shown beside it, not judged,",
              "because it mixes early and late derates and subtracts the CRPR credit from the hold figure too.",
              "Transition is the slew at every pin of every clock tree, ports, buffers, gates and sinks.",
              "",
              f"limits: insertion {args.insertion_limit:g} ps, skew {args.skew_limit:g} ps, "
              f"transition {args.transition_limit:g} ps"]
    failures = []
    latency_rows = []
    level_rows = []
    transition_rows = []
    worst_pins = []
    for (corner, mode), folder in folders.items():
        where = f"{corner} {mode}"
        figures = read_summary(folder)
        check_inputs(figures, where, failures)
        if figures["clocks"] != "propagated":
            failures.append(f"{where}: the session has no clock figures")
            continue
        sinks = read_table(folder / "clock_sinks.tsv", SINK_COLUMNS)
        pins = read_table(folder / "clock_pins.tsv", PIN_COLUMNS)
        skews = {side: read_skew(folder / f"skew_{side}.rpt") for side in ("setup", "hold")}
        if figures["clock_as_data"]:
            failures.append(f"{where}: {figures['clock_as_data']} clock network loads have no clock arc "
                            f"(kind 'clock as data' in {folder}/clock_pins.tsv)")

        # Latency and spread of each clock, over all its sinks and by level
        for clock in args.check_clocks:
            own = [sink for sink in sinks if sink["clock"] == clock]
            if not own:
                failures.append(f"{where}: {clock} reaches no register or macro clock pin")
                continue
            latest = max(own, key=lambda sink: sink["late_ps"])
            earliest = min(own, key=lambda sink: sink["late_ps"])
            spread = latest["late_ps"] - earliest["late_ps"]
            reported = [skews[side].get(clock) for side in ("setup", "hold")]
            latency_rows.append((corner, mode, clock, len(own), latest["late_ps"], earliest["late_ps"], spread,
                                 *reported))
            if latest["late_ps"] > args.insertion_limit:
                failures.append(f"{where}: {clock} insertion {latest['late_ps']:.1f} ps at {latest['pin']} is over "
                                f"the {args.insertion_limit:g} ps limit")
            if spread > args.skew_limit:
                failures.append(f"{where}: {clock} skew {spread:.1f} ps, from {earliest['pin']} to {latest['pin']}, "
                                f"is over the {args.skew_limit:g} ps limit")
            levels = {}
            for sink in own:
                levels.setdefault(sink["level"], []).append(sink["late_ps"])
            for level in sorted(levels, key=lambda name: (name != "top", len(name), name)):
                level_rows.append((corner, mode, clock, level, len(levels[level]), max(levels[level]),
                                   min(levels[level])))

        # Slew at every clock pin, by level
        by_level = {}
        for pin in pins:
            by_level.setdefault(pin["level"], []).append(pin)
        for level in sorted(by_level, key=lambda name: (name != "top", len(name), name)):
            worst = max(by_level[level], key=lambda pin: pin["slew_ps"])
            over = sum(pin["slew_ps"] > args.transition_limit for pin in by_level[level])
            transition_rows.append((corner, mode, level, len(by_level[level]), worst["slew_ps"], over))
        over = [pin for pin in pins if pin["slew_ps"] > args.transition_limit]
        if over:
            failures.append(f"{where}: {len(over)} clock pins over the {args.transition_limit:g} ps transition limit, "
                            f"worst {max(pin['slew_ps'] for pin in over):.1f} ps")
        if not pins:
            failures.append(f"{where}: no clock pin found")
        worst_pins += [(corner, mode, pin) for pin in sorted(pins, key=lambda pin: -pin["slew_ps"])[:args.list]]

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    lines += ["", "Latency and skew, ps", "",
              f"{'corner':<7}{'mode':<7}{'clock':<10}{'sinks':>7}{'insertion':>11}{'earliest':>10}{'skew':>8}"
              f"{'setup pair':>12}{'hold pair':>11}"]
    for corner, mode, clock, count, latest, earliest, spread, setup, hold in latency_rows:
        lines.append(f"{corner:<7}{mode:<7}{clock:<10}{count:>7}{latest:>11.1f}{earliest:>10.1f}{spread:>8.1f}"
                     f"{number(setup):>12}{number(hold):>11}")
    lines += ["", "Latency by level, ps", "",
              f"{'corner':<7}{'mode':<7}{'clock':<10}{'level':<8}{'sinks':>7}{'latest':>9}{'earliest':>10}"]
    for corner, mode, clock, level, count, latest, earliest in level_rows:
        lines.append(f"{corner:<7}{mode:<7}{clock:<10}{level:<8}{count:>7}{latest:>9.1f}{earliest:>10.1f}")
    lines += ["", "Clock transition by level, ps", "",
              f"{'corner':<7}{'mode':<7}{'level':<8}{'pins':>7}{'worst':>8}{'over':>7}"]
    for corner, mode, level, count, worst, over in transition_rows:
        lines.append(f"{corner:<7}{mode:<7}{level:<8}{count:>7}{worst:>8.1f}{over:>7}")
    lines += ["", "Worst clock pins of each session", "",
              f"{'corner':<7}{'mode':<7}{'slew':>8}  {'kind':<8}{'cell':<22}pin"]
    for corner, mode, pin in worst_pins:
        lines.append(f"{corner:<7}{mode:<7}{pin['slew_ps']:>8.1f}  {pin['kind']:<8}{pin['cell']:<22}{pin['pin']}")
    return verdict(args, lines, failures, args.report or args.out / "clocks.rpt", "sta-clocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--slice-db", type=Path, required=True)
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the sessions and reports")
    parser.add_argument("--report", type=Path, help="report file; default OUT/timing.rpt or OUT/clocks.rpt")
    parser.add_argument("--inputs", type=Path, help="folder of the netlists and parasitics; default OUT/inputs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of constraints/cre_top/MODE.sdc")
    parser.add_argument("--slice-spef", help="folder with the slice's CORNER.spef in place of extraction")
    parser.add_argument("--top-spef", help="folder with the top's CORNER.spef in place of extraction")
    parser.add_argument("--estimate", nargs="*", default=[], choices=["cre_slice", "cre_top"],
                        help="development only: placement estimates in place of the levels' extraction")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: leave the clocks ideal")
    parser.add_argument("--clocks-checked", dest="check_clocks", nargs="+", default=["core_clk", "apb_clk"])
    parser.add_argument("--insertion-limit", type=float, default=600.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--transition-limit", type=float, default=60.0)
    parser.add_argument("--paths", type=int, default=10, help="worst paths written for each check")
    parser.add_argument("--list", type=int, default=5, help="worst endpoints and pins listed in the report")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="flat sessions run side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each session")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    args = parser.parse_args()

    args.clocks = "ideal" if args.ideal_clocks else "propagated"
    args.slice_db, args.top_db = args.slice_db.absolute(), args.top_db.absolute()
    args.out = args.out.absolute()
    args.inputs = (args.inputs or args.out / "inputs").absolute()
    args.sdc = dict(item.split("=", 1) for item in args.sdc)
    args.sdc = {mode: str(Path(path).absolute()) for mode, path in args.sdc.items()}
    if args.threads > 4 or args.jobs > args.threads:
        parser.error("at most 4 threads, and at least one a session")
    if development(args):
        say("DEVELOPMENT RUN: " + ", ".join(filter(None, [
            f"placement estimates for {' and '.join(args.estimate)}" if args.estimate else "",
            "ideal clocks" if args.clocks == "ideal" else ""])))
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        sys.exit({"timing": timing, "clocks": clocks}[args.check](args))
    except (Refused, FileNotFoundError) as refusal:
        print(f"sta-{'flat' if args.check == 'timing' else 'clocks'} FAIL: {refusal}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
