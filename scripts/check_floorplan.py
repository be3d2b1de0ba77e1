"""Floorplan targets of a placed level."""

import os
import re
import sys

# Run under OpenROAD's Python (openroad -python -exit -no_init), which provides odb
import odb

PROJECT_ROOT = os.environ.get("PROJECT_ROOT", os.getcwd())

# Targets of each level. Placement utilization must stay below the final
# layout's 53% to leave room for the tree, hold buffers and repair.
TARGETS = {
    "cre_slice": {
        "utilization_pct": (35.0, 53.0),
        "max_routing_layer": "M6",
        "supply_pin_layer": "M7",
        "macro_halo_um": 1.0,
        "channel_um": (5.5, 8.0),
        "scan_chains": 4,
        "pins": [
            # pattern, edge, from and to as fractions of the die width
            (r"rx_.*", "north", 0.0, 0.5),
            (r"tx_.*", "north", 0.5, 1.0),
            (r"cd_out_.*", "north", 0.4, 0.6),
            (r"cd_in_.*|rpt_.*|cfg_.*|scan_.*", "south", 0.0, 1.0),
            (r"core_clk|rst_n", "south", 0.45, 0.55),
        ],
    },
    "cre_top": {
        "utilization_pct": (20.0, 70.0),
        "max_routing_layer": "M7",
        "supply_pin_layer": None,
        "macro_halo_um": None,
        "channel_um": (0.0, 12.0),
        "scan_chains": 8,
        "pins": [
            (r"rail\d_.*", "north", 0.0, 1.0),
            (r"desc_.*|cpl_.*|apb_.*|scan_.*", "south", 0.3, 0.7),
            (r"core_clk|core_rst_n", "south", 0.4, 0.6),
        ],
    },
}


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"{'PASS' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures += 1


def flow_setting(level, name):
    text = open(os.path.join(PROJECT_ROOT, "flow", level, "config.mk")).read()
    match = re.search(rf"^export\s+{name}\s*=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(check, block, level, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getType() == "BLOCK":
            macros += area
        else:
            cells += area
    low, high = target
    if level == "cre_slice":
        # The slice's target counts its macros, as sign-off does
        utilization = 100.0 * (cells + macros) / core_area
        scope = f"{core_area:.0f} um2 core"
    else:
        # The top's own cells fill the strips and channels around the slices
        utilization = 100.0 * cells / (core_area - macros)
        scope = f"{core_area - macros:.0f} um2 outside the slices"
    check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% of {scope} within {low}-{high}%")


def check_macros(check, block, level, targets):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    if level != "cre_slice":
        check.expect(len(macros) == 8, f"{len(macros)} slices placed")
        boxes = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getName()) for inst in macros)
        names = [name for _, _, name in boxes]
        order = [int(re.search(r"g_rail\\?\[(\d)", name).group(1)) for name in names]
        check.expect(order == sorted(order), f"slices in rail order from the west: {order}")
        low, high = targets["channel_um"]
        for (_, right, name), (left, _, other) in zip(boxes, boxes[1:]):
            gap = microns(block, left - right)
            check.expect(low <= gap <= high, f"channel {gap:.2f} um between {name} and {other}")
        return

    core = block.getCoreArea()
    check.expect(len(macros) == 8, f"{len(macros)} staging macros placed")
    banks = {}
    for inst in macros:
        name = inst.getName()
        match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_(lo|hi)", name)
        if not match:
            check.expect(False, f"macro {name} belongs to a bank")
            continue
        bank, half = int(match.group(1)), match.group(2)
        banks.setdefault(bank, {})[half] = inst
        orientation = inst.getOrient()
        # Mirror the low half so that its pins face east into the bank's
        # channel, because the kit puts the pins on the macro's west edge
        expected = "MY" if half == "lo" else "R0"
        check.expect(orientation == expected, f"{name} orientation {orientation}, pins toward the channel")
        offset = microns(block, inst.getBBox().yMin() - core.yMin())
        check.expect(0 <= offset <= 1.0, f"{name} on the south edge of the core ({offset:.3f} um up)")
    for bank, halves in sorted(banks.items()):
        if set(halves) != {"lo", "hi"}:
            continue
        gap = microns(block, halves["hi"].getBBox().xMin() - halves["lo"].getBBox().xMax())
        low, high = targets["channel_um"]
        check.expect(low <= gap <= high, f"bank {bank} pin channel {gap:.2f} um within {low}-{high} um")

    # No cell may sit inside a macro's halo, except in the pin channels
    halo = round(targets["macro_halo_um"] * block.getDbUnitsPerMicron())
    keep_outs = []
    for halves in banks.values():
        for inst in halves.values():
            box = inst.getBBox()
            keep_outs.append((box.xMin() - halo, box.yMin(), box.xMax() + halo, box.yMax() + halo))
    rows_inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for left, bottom, right, top in keep_outs:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                rows_inside += 1
                break
    check.expect(rows_inside == 0, f"{rows_inside} rows inside the {targets['macro_halo_um']} um macro halos")

    # Cells sit on rows only once they are legalized
    if os.environ.get("CHECK_PLACEMENT", "legal") != "legal":
        return
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for left, bottom, right, top in keep_outs:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside the {targets['macro_halo_um']} um macro halos")


def check_pins(check, block, targets):
    die = block.getDieArea()
    width = die.dx()
    max_layer = targets["max_routing_layer"]
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    limit = tech_layers.index(max_layer)
    misplaced = 0
    too_high = 0
    unplaced = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced += 1
            continue
        for pattern, edge, start, end in targets["pins"]:
            if re.fullmatch(pattern, name):
                break
        else:
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        on_edge = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
        inside = die.xMin() + start * width <= x <= die.xMin() + end * width
        if not (on_edge and inside):
            misplaced += 1
            if misplaced <= 5:
                print(f"     {name} is off its place ({edge}, {start:.2f}-{end:.2f} of the width)")
        if tech_layers.index(box.getTechLayer().getName()) > limit:
            too_high += 1
    check.expect(unplaced == 0, f"{unplaced} signal pins unplaced")
    check.expect(misplaced == 0, f"{misplaced} signal pins off their edge and span")
    check.expect(too_high == 0, f"{too_high} signal pins above {max_layer}")

    supply_layer = targets["supply_pin_layer"]
    if supply_layer:
        layers = {box.getTechLayer().getName()
                  for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                  for pin in term.getBPins() for box in pin.getBoxes()}
        check.expect(layers == {supply_layer}, f"supply pins on {sorted(layers)}, expected {supply_layer}")


def check_settings(check, level, targets):
    layer = flow_setting(level, "MAX_ROUTING_LAYER")
    check.expect(layer == targets["max_routing_layer"],
                 f"flow routes signals up to {layer}, target {targets['max_routing_layer']}")


def driving_port(net, cache):
    """Name of the input port that drives a net through buffers, or None."""
    path = []
    port = None
    while net is not None:
        name = net.getName()
        if name in cache:
            port = cache[name]
            break
        path.append(name)
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            port = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    for name in path:
        cache[name] = port
    return port


def check_scan(check, block, targets):
    chains = targets["scan_chains"]
    for direction in ("in", "out"):
        count = sum(1 for term in block.getBTerms() if re.fullmatch(rf"scan_{direction}\[\d+\]", term.getName()))
        check.expect(count == chains, f"{count} scan_{direction} ports for {chains} chains")

    # Every flop but those with an asynchronous set or reset is a scan flop,
    # and every scan flop and clock gate takes its SE from scan_en
    plain = scan = kept = 0
    off_enable = unconnected = 0
    cache = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFASR"):
            kept += 1
            continue
        if master.startswith("DFF"):
            plain += 1
            continue
        if not master.startswith(("SDF", "ICG")):
            continue
        if master.startswith("SDF"):
            scan += 1
            for pin in ("D", "SI", "CLK", "QN"):
                if inst.findITerm(pin).getNet() is None:
                    unconnected += 1
        enable = inst.findITerm("SE").getNet()
        if enable is None or driving_port(enable, cache) != "scan_en":
            off_enable += 1
    check.expect(plain == 0, f"{plain} flops without scan, {scan} scan flops, {kept} with asynchronous reset kept")
    check.expect(unconnected == 0, f"{unconnected} scan flop pins unconnected")
    check.expect(off_enable == 0, f"{off_enable} scan flops and clock gates with SE off scan_en")


def main():
    path = os.environ["CHECK_DB"]
    level = os.environ["CHECK_LEVEL"]
    targets = TARGETS[level]
    print(f"check_floorplan: {level} from {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()

    check = Checker()
    check_utilization(check, block, level, targets["utilization_pct"])
    check_macros(check, block, level, targets)
    check_pins(check, block, targets)
    check_settings(check, level, targets)
    check_scan(check, block, targets)
    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


sys.exit(main())
