#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_units.py   Cell count by unit from a hierarchical synthesis
# ----------------------------------------------------------------------

import re
import sys
from collections import Counter, defaultdict


def read_usage(path):
    """Cells and area of each module, and the total of the design."""
    cells = {}
    module = None
    with open(path) as usage:
        for line in usage:
            title = re.match(r"^=== (.+) ===$", line.strip())
            if title:
                module = title.group(1)
                continue
            figures = re.match(r"^\s*(\d+)\s+([\d.]+)\s+cells$", line)
            if figures and module:
                cells[module] = (int(figures.group(1)), float(figures.group(2)))
                module = None
    return cells


def read_instances(path, modules):
    """Instances of each module inside each module of the netlist."""
    inside = defaultdict(Counter)
    current = None
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            head = re.match(r"^\s*module\s+(\S+?)\s*[(;#]", line)
            if head:
                current = head.group(1)
                continue
            found = pattern.match(line)
            if current and found and found.group(1) in modules:
                inside[current][found.group(1)] += 1
    return inside


def copies_of(top, inside):
    count = Counter({top: 1})
    order = [top]
    while order:
        parent = order.pop()
        for child, number in inside[parent].items():
            count[child] += count[parent] * number
            order.append(child)
    return count


def main(usage_path, netlist_path, top):
    cells = read_usage(usage_path)
    if top not in cells or "design hierarchy" not in cells:
        sys.exit("count_units: no figures for the top or the design in " + usage_path)
    inside = read_instances(netlist_path, set(cells))
    copies = copies_of(top, inside)
    print(f"{'module':24s} {'copies':>6s} {'cells':>8s} {'all copies':>10s} {'area um2':>10s}")
    total = 0
    for module, (count, area) in sorted(cells.items()):
        if module == "design hierarchy" or copies[module] == 0:
            continue
        own = count - sum(inside[module].values())
        total += own * copies[module]
        print(f"{module:24s} {copies[module]:6d} {own:8d} {own * copies[module]:10d} {area * copies[module]:10.1f}")
    design_cells, design_area = cells["design hierarchy"]
    print(f"{'total':24s} {'':6s} {'':8s} {total:10d} {design_area:10.1f}")
    if total != design_cells - sum(sum(c.values()) * copies[m] for m, c in inside.items()):
        sys.exit(f"count_units: units add up to {total}, the design reports {design_cells}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
