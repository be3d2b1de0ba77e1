"""Layout database access"""

import os
import sys

import odb

# Cells that carry no logic: taps, fill, decap, end caps and antenna diodes
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        print(f"{self.name}: {'PASS' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            self.failures.append(message)

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL, {len(self.failures)} failed", flush=True)
            return 1
        print(f"{self.name}: PASS", flush=True)
        return 0


def require_env(name):
    value = os.environ.get(name, "")
    if not value:
        print(f"error: {name} is not set", file=sys.stderr)
        sys.exit(2)
    return value


def open_block(path):
    """Read a database and return its block, or stop the check."""
    if not os.path.isfile(path):
        print(f"error: no database at {path}", file=sys.stderr)
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"error: {path} holds no block", file=sys.stderr)
        sys.exit(2)
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.isFiller()


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"report: {path}", flush=True)
