#!/usr/bin/env python3
"""ASAP7 cell models for zero-delay simulation"""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*\n", re.S | re.M)
STORAGE = re.compile(r"\baltos_(dff|latch)\w*\s*\(")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((Q|QN),", re.M)
PHYSICAL = re.compile(r"^MACRO\s+(\w+)\s*\n\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;", re.M)


def convert(name, ports, body, delay):
    """One RVT module as a template whose name ends in {flavour}."""
    # Drop the timing, which Icarus reads only in part
    body = SPECIFY.sub("", body)

    # Drive the timing checks' delayed copies straight from their pins
    pins = [pin.strip() for pin in ports.split(",")]
    delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", body)]
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)

    # Delay flop and latch outputs, so that no register sees a neighbour's
    # new value on the edge that made it, however many zero-delay clock
    # buffers stand between them. Clock gates keep their zero delay.
    if STORAGE.search(body) and not name.startswith("ICG"):
        body, count = OUTPUT_BUFFER.subn(rf"\1buf #({delay}) (\2,", body)
        if count != 1:
            raise SystemExit(f"error: {name}: {count} output buffers found, expected one")
    return f"module {name}_ASAP7_75t_{{flavour}} ({ports});{body}{assigns}endmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform folder, $FLOW_HOME/platforms/asap7")
    parser.add_argument("--delay", default="0.010", help="clock to output in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = pathlib.Path(args.kit)

    # Read the kit's RVT models
    templates = {}
    primitives = {}
    for source in SOURCES:
        paths = sorted((kit / "verilog" / "stdcell").glob(f"asap7sc7p5t_{source}_RVT_TT_*.v"))
        if len(paths) != 1:
            raise SystemExit(f"error: expected one {source} RVT model file in {kit}, found {len(paths)}")
        text = paths[0].read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules = MODULE.findall(text)
        if not modules:
            raise SystemExit(f"error: no cell modules read from {paths[0]}")
        for name, ports, body in modules:
            templates[name] = convert(name, ports, body, args.delay)
        print(f"cell_models: {len(modules)} cells from {paths[0].name}")

    # Find the physical cells of each flavour in the kit's LEFs
    physical = {}
    for flavour in FLAVOURS:
        paths = sorted((kit / "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if len(paths) != 1:
            raise SystemExit(f"error: expected one {flavour} cell LEF in {kit}, found {len(paths)}")
        physical[flavour] = sorted(name for name, _ in PHYSICAL.findall(paths[0].read_text()))
        if not physical[flavour]:
            raise SystemExit(f"error: no tap, fill or decap cells in {paths[0]}")

    # Write each model under every flavour's name, because the kit has
    # Verilog for the RVT cells only. Taps, fill and decap get empty modules.
    lines = ["// ASAP7 cell models for zero-delay simulation, written by scripts/xcheck/cell_models.py",
             "`timescale 1ns/1ps", ""]
    lines += [text + "\n" for _, text in sorted(primitives.items())]
    for flavour in FLAVOURS:
        lines += [template.replace("{flavour}", flavour) for _, template in sorted(templates.items())]
        lines += [f"module {name} ();\nendmodule\n" for name in physical[flavour]]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    cells = len(templates) * len(FLAVOURS) + sum(len(names) for names in physical.values())
    print(f"cell_models: {cells} modules, clock to output {args.delay} ns, in {out}")
    return 0


sys.exit(main())
