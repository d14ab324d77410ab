#!/usr/bin/env python3
# ----------------------------------------------------------------------
# nearest_spares.py   Nearest spare cell of each kind to an instance
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
FAMILY = re.compile(r"^(.+?)x(p?[0-9])")


def plain(name):
    return name.replace("\\", "")


# Kind of cell, as in NAND2 for NAND2x1_ASAP7_75t_R
def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path, errors="replace") as f:
            for line in f:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
                    master = None
    return sizes


# Placed cells from the COMPONENTS section alone, which ends long before
# the nets of a routed DEF
def read_components(path):
    units = None
    cells = {}
    with open(path, errors="replace") as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise ValueError("%s has no COMPONENTS section" % path)
        entry = ""
        for line in f:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry.replace("\n", " "))
            entry = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells[plain(name)] = (master, int(x), int(y), orient)
    if units is None:
        raise ValueError("%s has no UNITS DISTANCE MICRONS" % path)
    return units, cells


# Origin of the master and centre of the cell, from the DEF corner
def place(cell, units, sizes):
    master, x, y, orient = cell
    if master not in sizes:
        raise ValueError("no LEF size for %s" % master)
    width, height = sizes[master]
    x /= units
    y /= units
    origins = {"N": (x, y), "S": (x + width, y + height), "FN": (x + width, y), "FS": (x, y + height)}
    if orient not in origins:
        raise ValueError("orientation %s of %s is not one of a row" % (orient, master))
    return origins[orient], (x + width / 2, y + height / 2)


def main():
    parser = argparse.ArgumentParser(description="List the nearest spare cell of each kind to an instance.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("instance")
    parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX", ""), help="name prefix of the spares")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell sizes (default: the platform's)")
    args = parser.parse_args()

    if not args.prefix:
        print("FAIL no spare prefix: set SPARE_PREFIX or --prefix")
        return 1
    lefs = args.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        print("FAIL no LEF for the cell sizes")
        return 1
    if not os.path.isfile(args.def_file):
        print("FAIL no DEF %s" % args.def_file)
        return 1

    try:
        sizes = read_sizes(lefs)
        units, cells = read_components(args.def_file)
        target = plain(args.instance)
        if target not in cells:
            print("FAIL no instance %s in %s" % (args.instance, args.def_file))
            return 1
        origin, centre = place(cells[target], units, sizes)

        # Nearest of each kind, by wire length between the cell centres
        nearest = {}
        for name, cell in cells.items():
            if not name.startswith(args.prefix) or name == target:
                continue
            spare_origin, spare_centre = place(cell, units, sizes)
            distance = abs(spare_centre[0] - centre[0]) + abs(spare_centre[1] - centre[1])
            kind = family(cell[0])
            if kind not in nearest or (distance, name) < nearest[kind][0:2]:
                nearest[kind] = (distance, name, cell, spare_origin)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    if not nearest:
        print("FAIL no cell named %s* in %s" % (args.prefix, args.def_file))
        return 1

    print("Nearest spares to %s (%s), origin (%.3f, %.3f) um, in %s"
          % (target, cells[target][0], origin[0], origin[1], args.def_file))
    print("Distance is the Manhattan distance between cell centres.")
    header = ["kind", "spare", "master", "x_um", "y_um", "orient", "distance_um"]
    rows = []
    for kind in sorted(nearest):
        distance, name, cell, spare_origin = nearest[kind]
        rows.append([kind, name, cell[0], "%.3f" % spare_origin[0], "%.3f" % spare_origin[1], cell[3],
                     "%.3f" % distance])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells_out = []
        for column, value in enumerate(row):
            if column in (3, 4, 6):
                cells_out.append(value.rjust(widths[column]))
            else:
                cells_out.append(value.ljust(widths[column]))
        print("  ".join(cells_out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
