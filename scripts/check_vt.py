#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt.py   SLVT share of the placed cells
# ----------------------------------------------------------------------

import re
import sys

# The specification caps SLVT at 28% of the cells; LVT and RVT are free.
SLVT_LIMIT_PCT = 28.0

component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(def_path, limit=SLVT_LIMIT_PCT):
    counts = {"R": 0, "L": 0, "SL": 0}
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = component.match(line)
            if not found:
                continue
            master = found.group(1)
            # taps and fill are not logic cells; macros carry no flavour
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            kind = flavour.search(master)
            if kind:
                counts[kind.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"FAIL vt  no standard cell found in {def_path}")
    for name in ("R", "L", "SL"):
        print(f"{name:3s} {counts[name]:8d}  {100.0 * counts[name] / cells:5.1f}%")
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} vt  SLVT {share:.1f}% of {cells} cells (at most {limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main(sys.argv[1], *(float(value) for value in sys.argv[2:3]))
