#!/usr/bin/env python3
"""Scan flush of a stitched netlist."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# Macro models and the packages they need ahead of them
MACRO_MODELS = {
    "fakeregfile_128x64": ["tb/cre_stage_probe_pkg.sv", "tb/models/fakeregfile_128x64.sv"],
}


def log(message):
    print(f"scan flush: {message}", flush=True)


def fail(message):
    print(f"scan flush: FAIL: {message}", flush=True)
    sys.exit(1)


# Netlists

def write_netlist(db, out, threads):
    script = out + ".tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {{{db}}}\nwrite_verilog {{{out}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), script],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(out):
        fail(f"write_verilog from {db} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_modules(paths):
    """Defined modules, instantiated cell types and each module's ports."""
    defined = {}
    used = set()
    connected = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);")
    for path in paths:
        module = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^\s*module\s+(\S+)", line)
                if match:
                    module = match.group(1).rstrip("(")
                    defined[module] = []
                    continue
                if module is None:
                    continue
                match = port.match(line)
                if match:
                    for name in match.group(3).split(","):
                        defined[module].append((match.group(1), match.group(2) or "", name.strip()))
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "assign", "wire", "input", "output"):
                    used.add(match.group(1))
                    if not re.search(r"\(\s*\)\s*;", line):
                        connected.add(match.group(1))
    return defined, used, connected


# Liberty to Verilog

def liberty_groups(text):
    """Parse one cell's Liberty text into nested (header, attributes, children)."""
    root = ("", {}, [])
    stack = [root]
    token = []
    in_string = False
    for char in text:
        if in_string:
            token.append(char)
            if char == '"':
                in_string = False
            continue
        if char == '"':
            in_string = True
            token.append(char)
        elif char == "{":
            stack.append(("".join(token).strip(), {}, []))
            stack[-2][2].append(stack[-1])
            token = []
        elif char == "}":
            stack.pop()
            token = []
            if len(stack) == 1:
                break
        elif char == ";":
            statement = "".join(token).strip()
            token = []
            if ":" in statement:
                name, value = statement.split(":", 1)
                stack[-1][1][name.strip()] = value.strip().strip('"').strip()
        elif char != "\\":
            token.append(char)
    return root[2][0]


def expression(text):
    """Liberty function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            return f"~{primary()}"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read Liberty function {text!r}")
    return result


def edge_of(text):
    """Sensitivity edge of a single-pin Liberty expression."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError(f"cannot take an edge of {text!r}")
    return ("negedge" if match.group(1) else "posedge") + " " + match.group(2)


def cell_model(cell):
    header, attributes, children = cell
    name = re.search(r"\(\s*\"?(\w+)", header).group(1)
    pins = []
    functions = {}
    gate_pins = {}
    for child in children:
        kind = child[0].split("(")[0].strip()
        if kind != "pin":
            continue
        pin = re.search(r"\(\s*\"?(\w+)", child[0]).group(1)
        direction = child[1].get("direction")
        if direction not in ("input", "output"):
            continue
        pins.append((direction, pin))
        if "function" in child[1]:
            functions[pin] = child[1]["function"]
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if child[1].get(role) == "true":
                gate_pins[role] = pin

    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {pin}" for direction, pin in pins))
    lines.append(");")

    # Integrated clock gate, whose Liberty statetable has no function to read
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate type {gating} has no model")
        clock = gate_pins["clock_gate_clock_pin"]
        enables = [gate_pins[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in gate_pins]
        lines += ["  reg enable;",
                  f"  always_latch if (!{clock}) enable = {' | '.join(enables)};",
                  f"  assign {gate_pins['clock_gate_out_pin']} = {clock} & enable;",
                  "endmodule", ""]
        return "\n".join(lines)

    for child in children:
        kind = child[0].split("(")[0].strip()
        if kind not in ("ff", "latch"):
            continue
        state, state_inverse = [part.strip() for part in re.search(r"\((.*)\)", child[0]).group(1).split(",")]
        group = child[1]
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
        if kind == "latch":
            lines.append(f"  always_latch if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};")
            continue
        events = [edge_of(group["clocked_on"])]
        body = f"{state} <= {expression(group['next_state'])};"
        if "preset" in group:
            lines.append(f"  wire preset = {expression(group['preset'])};")
            events.append("posedge preset")
            body = f"if (preset) {state} <= 1'b1; else {body}"
        if "clear" in group:
            lines.append(f"  wire clear = {expression(group['clear'])};")
            events.append("posedge clear")
            body = f"if (clear) {state} <= 1'b0; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")

    for direction, pin in pins:
        if direction == "output":
            if pin not in functions:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(functions[pin])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_cell_models(cells, physical, out):
    """Models of the used standard cells from the kit's typical Liberty.
    Physical cells without pins, such as taps, get empty modules."""
    wanted = set(cells) | set(physical)
    models = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    for path in sorted(glob.glob(os.path.join(KIT_LIBS, "asap7sc7p5t_*_TT_nldm_*.lib*"))):
        if "FAKE" in path or not wanted - set(models):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        matches = list(start.finditer(text))
        for index, match in enumerate(matches):
            if match.group(1) in wanted and match.group(1) not in models:
                end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
                models[match.group(1)] = cell_model(liberty_groups(text[match.start():end]))
    for cell in physical:
        models.setdefault(cell, f"module {cell} ();\nendmodule\n")
    missing = wanted - set(models)
    if missing:
        fail(f"no Liberty cell for {sorted(missing)[:10]}")
    with open(out, "w") as stream:
        stream.write("// Cell models from the kit's typical Liberty, written by scripts/scan_flush.py\n\n")
        stream.write("/* verilator lint_off LATCH */\n")
        for cell in sorted(models):
            stream.write(models[cell] + "\n")
    return len(models)


# Chains

def read_order(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) length (\d+) inversions (\d+)", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"no complete chain list in {path}")
    return chains


def patterns(chains, cycles):
    """0011, then PRBS31 bits seeded differently for each chain."""
    words = []
    streams = []
    for chain in range(chains):
        bits = [0, 0, 1, 1]
        state = (0x5EED + 7919 * chain) & 0x7FFFFFFF or 1
        while len(bits) < cycles:
            feedback = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | feedback) & 0x7FFFFFFF
            bits.append(feedback)
        streams.append(bits)
    for cycle in range(cycles):
        words.append("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))))
    return streams, words


def check_chain(sent, seen, length, inversions, cycles):
    """Compare scan_out with scan_in delayed by the chain's length."""
    parity = inversions & 1
    window = range(length, cycles)
    errors = [cycle for cycle in window if seen[cycle] != sent[cycle - length] ^ parity]
    if not errors:
        return True, ""
    # Look for the delay and parity the chain really has
    for delay in range(1, cycles - 64):
        for flip in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, cycles)):
                return False, f"{len(errors)} of {len(window)} bits wrong, the chain shifts as length {delay} with {'odd' if flip else 'even'} inversions"
    return False, f"{len(errors)} of {len(window)} bits wrong from cycle {errors[0]}, no delay matches"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", action="append", default=[], help="database to write a netlist from")
    parser.add_argument("--netlist", action="append", default=[], help="netlist to read as it is")
    parser.add_argument("--order", required=True, help="chain order file of the stitched level")
    parser.add_argument("--top", required=True, help="module to flush")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.threads > 4:
        fail("use at most 4 threads")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Write the netlists
    netlists = list(args.netlist)
    for db in args.db:
        out = os.path.join(args.work, os.path.splitext(os.path.basename(db))[0] + "_" + str(len(netlists)) + ".v")
        log(f"writing {out} from {db}")
        write_netlist(db, out, args.threads)
        netlists.append(out)
    defined, used, connected = read_modules(netlists)
    if args.top not in defined:
        fail(f"no module {args.top} in {netlists}")

    # Cell and macro models
    models = []
    for macro, files in MACRO_MODELS.items():
        if macro in used:
            models += [os.path.join(ROOT, path) for path in files]
            used.discard(macro)
    cells = sorted((used & connected) - set(defined))
    physical = sorted(used - connected - set(defined))
    cell_file = os.path.join(args.work, "cells.v")
    log(f"{write_cell_models(cells, physical, cell_file)} cell models from {KIT_LIBS}")

    # Patterns longer than every chain
    chains = read_order(args.order)
    longest = max(length for length, _ in chains.values())
    cycles = 2 * longest + 100
    sent, words = patterns(len(chains), cycles)
    pattern_file = os.path.join(args.work, "pattern.txt")
    with open(pattern_file, "w") as stream:
        stream.write("\n".join(words) + "\n")
    for chain, (length, inversions) in sorted(chains.items()):
        log(f"chain {chain} expects length {length} inversions {inversions}")

    # Hook the design up: clocks together, scan on the chains, other inputs low
    ports = defined[args.top]
    names = [name for _, _, name in ports]
    for needed in ("scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{args.top} has no port {needed}")
    connections = []
    for direction, width, name in ports:
        if name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input" and re.search(r"clk", name):
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    with open(os.path.join(args.work, "scan_dut.svh"), "w") as stream:
        stream.write(f"// Written by scripts/scan_flush.py\n{args.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    log(f"clocks {', '.join(n for d, _, n in ports if d == 'input' and 'clk' in n)} driven together, scan_en 1, "
        f"{cycles} cycles")

    # Build with Verilator
    observed_file = os.path.join(args.work, "observed.txt")
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_flush_tb", "-Mdir", build, "-o", "scan_flush_tb",
               "-I" + args.work, f"+define+SCAN_CHAINS={len(chains)}", f"+define+SCAN_CYCLES={cycles}",
               f'+define+SCAN_PATTERN="{pattern_file}"', f'+define+SCAN_OBSERVED="{observed_file}"',
               "-CFLAGS", "-O1", cell_file, *models, *netlists, os.path.join(ROOT, "tb/scan/scan_flush_tb.sv")]
    log(f"building with Verilator on {args.threads} threads")
    with open(os.path.join(args.work, "build.log"), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"Verilator build failed, see {args.work}/build.log")
    built = time.time()
    log(f"built in {built - started:.0f} s")

    # Shift and record
    result = subprocess.run([os.path.join(build, "scan_flush_tb"), "+verilator+quiet"], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("scan flush:"):
            print(line, flush=True)
    if result.returncode:
        fail(f"simulation stopped:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(observed_file) as stream:
        seen_words = [line.strip() for line in stream if line.strip()]
    if len(seen_words) != cycles:
        fail(f"{len(seen_words)} of {cycles} cycles recorded")
    log(f"simulated in {time.time() - built:.0f} s")

    # Compare every chain
    failures = 0
    for chain, (length, inversions) in sorted(chains.items()):
        seen = [int(word[len(chains) - 1 - chain]) if word[len(chains) - 1 - chain] in "01" else 2 for word in seen_words]
        passed, detail = check_chain(sent[chain], seen, length, inversions, cycles)
        failures += not passed
        print(f"scan flush: chain {chain} length {length} inversions {inversions}: "
              f"{'PASS' if passed else 'FAIL'}{', ' + detail if detail else ''}", flush=True)
    log(f"{len(chains) - failures} of {len(chains)} chains pass, {time.time() - started:.0f} s in all")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
