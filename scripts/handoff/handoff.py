#!/usr/bin/env python3
"""Hand-off views of both levels"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts/sta"))
import flat  # noqa: E402

LEVELS = ("cre_slice", "cre_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}
LEVEL_NAMES = {"cre_slice": "Rail slice", "cre_top": "Engine top"}
FORBIDDEN = ("source", "$::env", "signoff", "build/")


class Refused(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run(command, log, environment, timeout, what):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Refused(f"{what} ran over {timeout} s; see {log}")
    if result.returncode:
        tail = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "FAIL" in line]
        raise Refused(f"{what} failed ({result.returncode}); see {log}: {tail[-3:]}")
    return time.time() - started


def kit_libraries(corner, mode, work):
    """The corner's graded cell and staging views, with the clock gate mended for shift as the flat check does"""
    libraries = flat.corner_libraries(corner)
    if mode == "shift":
        libraries = [str(flat.timer_library(path, work / "lib" / corner)) for path in libraries]
    return libraries


# Views

class Build:
    def __init__(self, args):
        self.args = args
        self.out = args.out
        self.work = args.work
        self.results = {"cre_slice": args.slice_results, "cre_top": args.top_results}
        self.runs = {"cre_slice": args.slice_run, "cre_top": args.top_run}
        self.commit = commit()
        self.rows = []
        self.notes = []
        self.snapshot = self.constraints_snapshot()

    def constraints_snapshot(self):
        """The constraints of every level and mode, from a commit or from the checkout, in a folder of their own"""
        folder = self.work / "project"
        revision = self.args.constraints
        for level in LEVEL_NAMES:
            (folder / "constraints" / level).mkdir(parents=True, exist_ok=True)
            for mode in MODES:
                name = f"constraints/{level}/{mode}.sdc"
                if revision:
                    text = subprocess.run(["git", "show", f"{revision}:{name}"], cwd=ROOT, capture_output=True,
                                          text=True, check=True).stdout
                else:
                    text = (ROOT / name).read_text()
                (folder / name).write_text(text)
        where = f"commit {revision} ({self.revision(revision)})" if revision else "the checkout"
        say(f"constraints from {where}")
        self.notes.append(f"Constraints: every view and SDC reads the constraints of {where}.")
        return folder

    @staticmethod
    def revision(name):
        return subprocess.run(["git", "rev-parse", "--short", name], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()

    def source(self, level, name):
        path = self.results[level] / name
        if not path.exists():
            raise Refused(f"{path} does not exist")
        return path

    def add(self, level, path, source, how):
        self.rows.append((path.relative_to(self.out), source, self.runs[level], how))

    def environment(self, level, **extra):
        environment = dict(os.environ, PROJECT_ROOT=str(ROOT), GRADE_DIR=str(ROOT / "build/grade"),
                           LIB_DIR=str(ROOT / "build/grade/lib"), PLATFORM_DIR=str(self.args.platform), LEVEL=level)
        environment.update({key: str(value) for key, value in extra.items()})
        return environment

    # Abstract and timing views, one OpenROAD run per corner
    def views(self):
        scripts = {"cre_slice": ROOT / "flow/common/views.tcl", "cre_top": HERE / "top_views.tcl"}
        for level in LEVEL_NAMES:
            database = self.source(level, "6_final.odb")
            folder = self.work / "views" / level
            folder.mkdir(parents=True, exist_ok=True)
            for corner in CORNERS:
                say(f"{level}: abstract and timing view at {corner} from {database}")
                environment = self.environment(level, DB=database, VIEW_CORNER=corner, VIEW_DIR=folder,
                                               SLICE_VIEWS=self.out / "cre_slice", PROJECT_ROOT=self.snapshot)
                seconds = run(["openroad", "-exit", "-no_init", "-threads", str(self.args.threads),
                               str(scripts[level])], folder / f"views_{corner}.log", environment,
                              self.args.timeout, f"{level} views at {corner}")
                say(f"{level}: {corner} view took {seconds:.0f} s")
                target = self.out / level / f"{level}_{corner}.lib"
                shutil.copy(folder / f"{level}_{corner}.lib", target)
                self.add(level, target, database, f"write_timing_model at {corner} alone, func constraints "
                         "without the port driver, extracted parasitics, propagated clocks")
            target = self.out / level / f"{level}.lef"
            shutil.copy(folder / f"{level}.lef", target)
            self.add(level, target, database, "write_abstract_lef -bloat_occupied_layers")
        self.notes.append(
            "Liberty and LEF: each timing model is written by write_timing_model in an OpenROAD session that reads "
            "one corner only, on the final database with its own extraction and propagated clocks, under the "
            "functional constraints without the port driver (flow/common/views.tcl). The top's model reads the "
            "slice's hand-off model of the same corner. The abstracts come from the SS session.")

    # Layout, netlist and parasitics as the flow wrote them
    def copies(self):
        for level in LEVEL_NAMES:
            for name, suffix, how in (("6_final.gds", "gds", "the flow's final GDS"),
                                      ("6_final.v", "v", "the flow's final netlist, physical-only cells left out"),
                                      ("scan_order.txt", "scan_order.txt",
                                       "scan chains in shift order from scan_in, as ordered after the clock tree")):
                source = self.source(level, name)
                target = self.out / level / f"{level}.{suffix}"
                say(f"{level}: {target.name} from {source}")
                shutil.copy(source, target)
                self.add(level, target, source, how)

            # Escape the slashes of the flat names and name the corner in a comment
            source = self.source(level, "6_final.spef")
            escaped = self.work / f"{level}.spef"
            flat.spef_for_sta(source, escaped)
            text = escaped.read_text()
            for corner in CORNERS:
                target = self.out / level / f"{level}_{corner}.spef"
                say(f"{level}: {target.name} from {source}")
                target.write_text(f"// {level} parasitics for the {corner} corner, the kit's single extraction\n"
                                  + text)
                self.add(level, target, source, "OpenRCX on 6_final.odb with the kit's rcx_patterns.rules, "
                         "flat names escaped (\\/)")
            escaped.unlink()
        self.notes.append(
            "The kit has one set of extraction rules, so the SS, TT and FF parasitics of a level are one and the "
            "same extraction (6_final.spef, written by the flow's final report with OpenRCX and the kit's "
            "rcx_patterns.rules). The three files differ only in their first line, a comment naming the corner. "
            "Slashes inside the flat instance and net names are escaped as \\/, so that a reader takes each "
            "name whole, as the escaped identifiers of the netlist have it.")

    # Constraints, resolved at each corner
    def constraints(self):
        for level in LEVEL_NAMES:
            database = self.source(level, "6_final.odb")
            parasitics = self.source(level, "6_final.spef")
            folder = self.work / "sdc" / level
            folder.mkdir(parents=True, exist_ok=True)
            for mode in MODES:
                constraints = self.snapshot / "constraints" / level / f"{mode}.sdc"
                for corner in CORNERS:
                    libraries = kit_libraries(corner, mode, self.work)
                    if level == "cre_top":
                        libraries.append(str(self.out / "cre_slice" / f"cre_slice_{corner}.lib"))
                    stem = folder / f"{level}_{mode}_{corner}"
                    say(f"{level}: {mode} constraints at {corner}")
                    environment = self.environment(level, DB=database, SPEF=parasitics, CORNER=corner, MODE=mode,
                                                   LIBS=" ".join(libraries), SDC=constraints, OUT=stem)
                    seconds = run(["openroad", "-exit", "-no_init", "-threads", str(self.args.threads),
                                   str(HERE / "resolve_sdc.tcl")], stem.with_suffix(".log"), environment,
                                  self.args.timeout, f"{level} {mode} constraints at {corner}")
                    target = self.out / level / f"{level}_{mode}_{corner}.sdc"
                    self.plain_sdc(level, mode, corner, stem, target)
                    say(f"{level}: wrote {target.name} in {seconds:.0f} s")
                    self.add(level, target, f"constraints/{level}/{mode}.sdc (sha256 {sha256(constraints)[:16]}) "
                             f"on {database} and {parasitics}",
                             "read as sign-off reads it, write_sdc, port budgets resolved to plain figures")
        self.notes.append(
            "SDC: one file per level, mode and corner. Each is the project's constraints of the mode, read in "
            "OpenROAD on the final database and its parasitics as sign-off reads them (scan_en held by case "
            "analysis, the flow's own output slew margin and scan exceptions left out), then written back by "
            "write_sdc. The port budgets count from the clock's arrival at the register nearest the mean arrival "
            "at the level's own registers, which differs by corner, so that arrival is added into each input and "
            "output delay. Each file's header names the register and its arrival. The files need no other file "
            "and no environment.")

    def plain_sdc(self, level, mode, corner, stem, target):
        references = {}
        for line in Path(f"{stem}.references").read_text().splitlines():
            clock, pin, late, early = line.split("\t")
            references[clock, pin] = (float(late), float(early))
        if not references:
            raise Refused(f"{stem}.raw names no reference pin, so the budgets were not counted from the tree")
        lines = []
        delay = re.compile(r"(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] "
                           r"(-min|-max)( -add_delay)? -reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports .*\])$")
        raw = Path(f"{stem}.raw").read_text().splitlines()
        for line in raw[raw.index(f"current_design {level}") + 1:]:
            match = delay.fullmatch(line)
            if match:
                command, value, clock, side, add, pin, ports = match.groups()
                late, early = references[clock, pin]
                arrival = late if side == "-max" else early
                value = float(value) + (arrival if command == "set_input_delay" else -arrival)
                line = f"{command} {value:.3f} -clock [get_clocks {{{clock}}}] {side}{add or ''} {ports}"
            elif "-reference_pin" in line:
                raise Refused(f"{stem}.raw: a reference pin left in '{line}'")
            line = re.sub(r"get_lib_cells \{[^/}]+/", "get_lib_cells {*/", line)
            lines.append(line)
        arrivals = [f"#   {clock:<9} {pin}: {late:.3f} ps late, {early:.3f} ps early"
                    for (clock, pin), (late, early) in sorted(references.items())]
        header = [
            f"# {LEVEL_NAMES[level]}, {MODE_NAMES[mode]}, {corner} corner",
            "",
            f"# Resolved from constraints/{level}/{mode}.sdc as sign-off reads it, on the final layout of",
            f"# {self.runs[level]} with its extracted parasitics. Constraints from "
            + (f"commit {self.revision(self.args.constraints)}." if self.args.constraints else "the checkout."),
            "# Times in ps, capacitance in fF. Clocks are propagated.",
            "",
            "# Port delays count from the clock's edge at its own port. The project's",
            "# constraints give each budget from the clock's arrival at the register",
            "# nearest the mean arrival at the level's own registers, and that arrival",
            f"# at {corner} is added in here:",
            *arrivals,
            "# A -max figure takes the late arrival and a -min figure the early one,",
            "# added to an input delay and subtracted from an output delay. The figures",
            "# hold at this corner only.",
            "",
            f"current_design {level}",
        ]
        text = "\n".join(header + lines) + "\n"
        for word in FORBIDDEN:
            if word in text:
                raise Refused(f"{target.name} would hold '{word}'")
        target.write_text(text)

    # GDS read back in KLayout
    def gds(self):
        report = self.work / "gds_check.txt"
        command = [self.args.python, str(HERE / "check_gds.py"), "--slice", str(self.out / "cre_slice/cre_slice.gds"),
                   "--top", str(self.out / "cre_top/cre_top.gds"), "--report", str(report)]
        say("reading both GDS back in KLayout")
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=self.args.timeout)
        print(result.stdout, end="", flush=True)
        if result.returncode:
            raise Refused(f"the GDS check failed: {result.stdout.strip().splitlines()[-1:]} {result.stderr[-300:]}")
        self.notes.append(report.read_text().strip())

    def manifest(self):
        lines = [
            "Hand-off views of the collective-reduction engine",
            "",
            f"Written by make handoff at commit {self.commit}, the checkout's commit when the views were",
            "written. The record of each run in runs/ names the commit its layout was made at.",
            f"cre_slice from {self.results['cre_slice']} ({self.runs['cre_slice']})",
            f"cre_top from {self.results['cre_top']} ({self.runs['cre_top']})",
            "",
            *[line for note in self.notes for line in wrap(note) + [""]],
            "file\tsource\trun\tcommit\tsha256\thow",
        ]
        for path, source, run_name, how in self.rows:
            lines.append(f"{path}\t{source}\t{run_name}\t{self.commit}\t{sha256(self.out / path)}\t{how}")
        (self.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
        say(f"wrote {self.out / 'MANIFEST.txt'} naming {len(self.rows)} files")


def wrap(text, width=100):
    lines = []
    for paragraph in text.split("\n"):
        words, line = paragraph.split(), ""
        for word in words:
            if line and len(line) + 1 + len(word) > width:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        lines.append(line)
    return lines


def build(args):
    started = time.time()
    for level in LEVEL_NAMES:
        (args.out / level).mkdir(parents=True, exist_ok=True)
    args.work.mkdir(parents=True, exist_ok=True)
    (args.out / "MANIFEST.txt").unlink(missing_ok=True)
    job = Build(args)
    say(f"commit {job.commit}; cre_slice from {job.results['cre_slice']}, cre_top from {job.results['cre_top']}")
    for step in args.steps:
        getattr(job, step)()
    say(f"PASS: hand-off views written to {args.out} in {time.time() - started:.0f} s")
    return 0


# Checks

def read_tsv(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        figures[key] = value
    return figures


def read_level_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        check, part, value = line.split("\t")
        figures[f"{check}_{part}"] = value
    return figures


def read_paths(path):
    """Each path of a full report: start, end pin, type, slack and the port delays' times"""
    paths = []
    for block in Path(path).read_text().split("Startpoint: ")[1:]:
        figures = {"start": block.split()[0]}
        kind = re.search(r"Path Type: (max|min)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        arrival = block.split("data arrival time")[0]
        end = re.findall(r"[v^] (\S+) \(", arrival)
        if not (kind and slack and end):
            raise Refused(f"{path}: unparsed path from {figures['start']}")
        figures.update(kind=kind[1], slack=float(slack[1]), end=end[-1])
        for side in ("input", "output"):
            found = re.search(rf"(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^] )?{side} external delay", block)
            figures[side] = float(found[2]) if found else 0.0
        paths.append(figures)
    return paths


def normal_slack(path):
    """The slack with the port delays' times taken out, so that two budgets' references compare"""
    if path["kind"] == "max":
        return path["slack"] + path["input"] - path["output"]
    return path["slack"] - path["input"] + path["output"]


class Check:
    def __init__(self, args):
        self.args = args
        self.out = args.out
        self.work = args.work / "check"
        self.failures = []
        self.lines = []

    def sta(self, script, folder, environment, what):
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "session.log"
        environment = dict(os.environ, OUT=str(folder), **{key: str(value) for key, value in environment.items()})
        try:
            seconds = run(["sta", "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit", str(script)],
                          log, environment, self.args.timeout, what)
        except Refused as refusal:
            summary = folder / "summary.tsv"
            reason = read_tsv(summary).get("fail") if summary.exists() else None
            self.failures.append(f"{what}: {reason or refusal}")
            say(f"{what}: FAIL {reason or refusal}")
            return None
        figures = read_tsv(folder / "summary.tsv")
        if figures.get("end") != "ok":
            self.failures.append(f"{what}: the session stopped early; see {log}")
            return None
        say(f"{what}: {seconds:.0f} s")
        return figures

    # Each level from its hand-off views, against the project's constraints on the same layout
    def levels(self):
        self.lines += ["", "Each level timed from its hand-off views (ps)", "",
                       f"{'level':<10}{'mode':<7}{'corner':<7}{'setup':>9}{'hold':>9}{'in setup':>10}"
                       f"{'in hold':>9}{'out setup':>11}{'out hold':>10}{'off by':>8}"]
        slice_views = self.args.slice_views or self.out / "cre_slice"
        for level in self.args.levels:
            for mode in self.args.modes:
                for corner in self.args.corners:
                    what = f"views {level} {mode} {corner}"
                    say(what)
                    top = level == "cre_top"
                    environment = dict(
                        LEVEL=level, CORNER=corner, MODE=mode,
                        LIBS=" ".join(kit_libraries(corner, mode, self.args.work)),
                        VIEW_LIBS=slice_views / f"cre_slice_{corner}.lib" if top else "",
                        SLICE_LEF=slice_views / "cre_slice.lef" if top else "",
                        NETLIST=self.out / level / f"{level}.v", SPEF=self.out / level / f"{level}_{corner}.spef",
                        SDC=self.out / level / f"{level}_{mode}_{corner}.sdc", EXTRA_SDC=self.args.extra_sdc or "")
                    figures = self.sta(HERE / "check_views.tcl", self.work / "views" / f"{level}_{mode}_{corner}",
                                       environment, what)
                    if figures is not None:
                        self.judge_level(level, mode, corner, figures, what)

    def judge_level(self, level, mode, corner, figures, what):
        reference = read_level_figures(self.args.work / "sdc" / level / f"{level}_{mode}_{corner}.slack")
        worst_gap = 0.0
        for check in ("setup", "hold"):
            for part in ("all", "inputs", "outputs"):
                key = f"{check}_{part}"
                if (figures[key] == "none") != (reference[key] == "none"):
                    self.failures.append(f"{what}: {check} of {part} paths {figures[key]}, {reference[key]} under "
                                         "the project's own constraints")
                elif figures[key] != "none":
                    gap = abs(float(figures[key]) - float(reference[key]))
                    worst_gap = max(worst_gap, gap)
                    if gap > self.args.level_tolerance:
                        self.failures.append(f"{what}: {check} of {part} paths {float(figures[key]):.2f} ps, "
                                             f"{float(reference[key]):.2f} ps under the project's own constraints")
        for check in {"SS": ["setup"], "TT": ["setup", "hold"], "FF": ["hold"]}[corner]:
            if float(figures[f"{check}_all"]) < 0:
                self.failures.append(f"{what}: {check} slack {float(figures[check + '_all']):.2f} ps")

        def cell(key, width):
            return f"{float(figures[key]):>{width}.1f}" if figures[key] != "none" else f"{'-':>{width}}"
        self.lines.append(f"{level:<10}{mode:<7}{corner:<7}{cell('setup_all', 9)}{cell('hold_all', 9)}"
                          f"{cell('setup_inputs', 10)}{cell('hold_inputs', 9)}{cell('setup_outputs', 11)}"
                          f"{cell('hold_outputs', 10)}{worst_gap:>8.3f}")

    # Both levels flat, against the project's own flat check
    def flat(self):
        report = self.args.flat
        self.lines += ["", f"Both levels flat from the hand-off views, against the flat check in {report} (ps)"]
        for level, results in (("cre_slice", self.args.slice_results), ("cre_top", self.args.top_results)):
            record = report / "inputs" / f"{level}.json"
            if not record.exists():
                self.failures.append(f"flat: {record} does not exist; run make sta-flat on these layouts")
                return
            _, size, stamp = flat.json.loads(record.read_text())["database"].rsplit(" ", 2)
            status = (results / "6_final.odb").stat()
            if (int(size), int(stamp)) != (status.st_size, status.st_mtime_ns):
                self.failures.append(f"flat: the flat check in {report} timed another {level} layout than "
                                     f"{results / '6_final.odb'}")
                return
        self.lines += ["", f"{'corner':<7}{'mode':<7}{'check':<7}{'flat':>9}{'hand-off':>10}{'same path':>11}"
                       f"{'port shift':>12}{'off by':>8}  path"]
        for mode in self.args.flat_modes:
            for corner in self.args.flat_corners:
                folder = report / f"{corner}_{mode}"
                if not (folder / "summary.tsv").exists():
                    self.failures.append(f"flat: {folder} has no summary; run make sta-flat at {corner} {mode}")
                    continue
                reference = flat.read_summary(folder)
                worst = {}
                for check in ("setup", "hold"):
                    paths = read_paths(folder / f"{check}_paths.rpt")
                    if not paths:
                        raise Refused(f"{folder}/{check}_paths.rpt holds no path")
                    worst[check] = min(paths, key=lambda path: path["slack"])
                what = f"flat {corner} {mode}"
                say(what)
                environment = dict(
                    CORNER=corner, MODE=mode, LIBS=" ".join(kit_libraries(corner, mode, self.args.work)),
                    SLICE_NETLIST=self.out / "cre_slice/cre_slice.v", TOP_NETLIST=self.out / "cre_top/cre_top.v",
                    SLICE_SPEF=self.out / f"cre_slice/cre_slice_{corner}.spef",
                    TOP_SPEF=self.out / f"cre_top/cre_top_{corner}.spef",
                    SDC=self.out / f"cre_top/cre_top_{mode}_{corner}.sdc",
                    PATHS=" ".join(f"{check} {{{path['start']}}} {{{path['end']}}}" for check, path in worst.items()))
                session = self.work / "flat" / f"{corner}_{mode}"
                figures = self.sta(HERE / "check_flat.tcl", session, environment, what)
                if figures is None:
                    continue
                for check, path in worst.items():
                    same = read_paths(session / f"{check}_same.rpt")
                    if len(same) != 1:
                        self.failures.append(f"{what}: no {check} path from {path['start']} to {path['end']}")
                        continue
                    same = same[0]
                    gap = normal_slack(same) - normal_slack(path)
                    shift = (same["slack"] - path["slack"]) - gap
                    self.lines.append(f"{corner:<7}{mode:<7}{check:<7}{reference[check + '_wns_ps']:>9.1f}"
                                      f"{float(figures[check + '_wns_ps']):>10.1f}{same['slack']:>11.1f}"
                                      f"{shift:>12.1f}{gap:>8.2f}  {path['start']} to {path['end']}")
                    if abs(gap) > self.args.flat_tolerance:
                        self.failures.append(f"{what}: {check} from {path['start']} to {path['end']} is "
                                             f"{same['slack']:.1f} ps, {path['slack']:.1f} ps in the flat check, "
                                             f"{gap:+.2f} ps apart once the port budgets' references are taken out")
        self.lines += ["",
                       "flat and hand-off give each session's worst slack. same path is the hand-off slack of the",
                       "flat check's worst path, and port shift is the part of the difference that comes from the",
                       "port budgets' reference arrival, which the flat check counts over every register of the",
                       "engine and the hand-off constraints over the top's own registers. off by is what is left."]


def check(args):
    started = time.time()
    job = Check(args)
    job.lines += ["Hand-off views timed as an integrator reads them", "",
                  f"views  {args.out}",
                  f"tolerance  {args.level_tolerance:g} ps against the project's constraints on each level, "
                  f"{args.flat_tolerance:g} ps against the flat check"]
    if args.extra_sdc:
        job.lines.append(f"constraints read after the hand-off ones  {args.extra_sdc}")
    if args.slice_views:
        job.lines.append(f"slice views in place of the hand-off ones  {args.slice_views}")
    if "views" in args.tests:
        job.levels()
    if "flat" in args.tests:
        job.flat()
    if job.failures:
        job.lines += ["", "Failures", ""] + [f"  {failure}" for failure in job.failures] + ["", "handoff-check FAIL"]
    else:
        job.lines += ["", f"handoff-check PASS in {time.time() - started:.0f} s"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(job.lines) + "\n")
    print("\n".join(job.lines), flush=True)
    return 1 if job.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("build", "check"):
        command = commands.add_parser(name)
        command.add_argument("--slice-results", type=Path, required=True)
        command.add_argument("--top-results", type=Path, required=True)
        command.add_argument("--out", type=Path, required=True)
        command.add_argument("--work", type=Path, required=True)
        command.add_argument("--threads", type=int, default=2)
        command.add_argument("--timeout", type=int, default=3600)

    # Build
    build_command = commands.choices["build"]
    build_command.add_argument("--slice-run", required=True)
    build_command.add_argument("--top-run", required=True)
    steps = ["copies", "views", "constraints", "gds", "manifest"]
    build_command.add_argument("--steps", nargs="+", default=steps, choices=steps)
    build_command.add_argument("--constraints", default="HEAD",
                               help="commit to take the constraints from, or '' for the checkout")
    build_command.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
    build_command.add_argument("--platform", type=Path,
                               default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")

    # Check
    check_command = commands.choices["check"]
    check_command.add_argument("--report", type=Path, required=True)
    check_command.add_argument("--tests", nargs="+", default=["views", "flat"], choices=["views", "flat"])
    check_command.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    check_command.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    check_command.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    check_command.add_argument("--flat", type=Path, default=ROOT / "build/sta/final",
                               help="folder of the flat check's last run")
    check_command.add_argument("--flat-corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    check_command.add_argument("--flat-modes", nargs="+", default=["func"], choices=MODES)
    check_command.add_argument("--level-tolerance", type=float, default=0.5)
    check_command.add_argument("--flat-tolerance", type=float, default=2.0)
    check_command.add_argument("--extra-sdc", type=Path, help="constraints read after each hand-off SDC")
    check_command.add_argument("--slice-views", type=Path, help="slice LEF and Liberty in place of the hand-off ones")

    args = parser.parse_args()
    for name in ("slice_results", "top_results", "out", "work", "flat", "extra_sdc", "slice_views", "report"):
        if getattr(args, name, None):
            setattr(args, name, getattr(args, name).resolve())
    try:
        sys.exit({"build": build, "check": check}[args.command](args))
    except (Refused, FileNotFoundError, flat.Refused) as refusal:
        print(f"handoff-{args.command} FAIL: {refusal}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
