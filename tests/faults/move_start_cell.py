#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_start_cell.py   Deliberate test bug: one start cell moved
# ----------------------------------------------------------------------
"""Deliberate test bug for the frozen check of the release 1.1 ECO.

Moves the first gate of release 1.0 that the ECO layout still holds one
site to the east in the ECO's final DEF, so that the placement item of
the frozen check must fail on a cell that its except list does not name.
"""

import re
import sys

SITE_DBU = 54

path = sys.argv[1]
lines = open(path).read().split('\n')
inside = False
for index, line in enumerate(lines):
    if line.startswith('COMPONENTS'):
        inside = True
        continue
    if line.startswith('END COMPONENTS'):
        break
    match = re.match(r'^(\s*-\s+(_\d+_)\s+\S+\s+\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$', line)
    if inside and match:
        lines[index] = f"{match.group(1)}{int(match.group(3)) + SITE_DBU}{match.group(4)}"
        open(path, 'w').write('\n'.join(lines))
        print(f"move_start_cell: {match.group(2)} moved by one site in {path}")
        sys.exit(0)
print(f"move_start_cell: no placed start gate in {path}", file=sys.stderr)
sys.exit(1)
