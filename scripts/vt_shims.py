#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_shims.py   LVT and SLVT cell models for netlist simulation
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

# The kit models only the RVT cells. Every LVT or SLVT cell of a netlist
# gets a module that passes its pins to the RVT cell of the same function,
# which is enough because the flavours differ only in timing.

CELL_FILES = "asap7sc7p5t_*.v"
PHYSICAL_FILE = "empty.v"


def read_ports(path):
    ports = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", match.group(3), re.M):
            for name in names.split(","):
                directions[name.strip()] = kind
        order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        ports[match.group(1)] = [(name, directions.get(name, "inout")) for name in order]
    return ports


def cell_ports(cells):
    ports = {}
    for path in sorted(glob.glob(os.path.join(cells, CELL_FILES))):
        ports.update(read_ports(path))
    physical = os.path.join(cells, PHYSICAL_FILE)
    if os.path.exists(physical):
        ports.update(read_ports(physical))
    return ports


def rvt_name(cell):
    return re.sub(r"_(L|SL)$", "_R", cell)


def used_flavours(netlist):
    used = set()
    with open(netlist) as f:
        for line in f:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:L|SL))\s", line)
            if match:
                used.add(match.group(1))
    return used


def write_shims(netlist, cells, out):
    ports = cell_ports(cells)
    used = used_flavours(netlist)
    missing = []
    with open(out, "w") as f:
        f.write("`timescale 1ns/10ps\n\n")
        for cell in sorted(used):
            base = rvt_name(cell)
            if base not in ports:
                missing.append(cell)
                continue
            names = [name for name, kind in ports[base]]
            f.write("module %s (%s);\n" % (cell, ", ".join(names)))
            for name, kind in ports[base]:
                f.write("  %s %s;\n" % (kind, name))
            f.write("  %s rvt (%s);\n" % (base, ", ".join(".%s(%s)" % (n, n) for n in names)))
            f.write("endmodule\n\n")
    return len(used), missing


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: vt_shims.py NETLIST CELL_MODEL_DIR OUT", file=sys.stderr)
        sys.exit(2)
    count, missing = write_shims(*sys.argv[1:4])
    if missing:
        print("FAIL no model for " + " ".join(missing))
        sys.exit(1)
    print("shims for %d cells" % count)
