#!/usr/bin/env python3
# ----------------------------------------------------------------------
# add_upper_wire.py   Deliberate test bug: one wire added on M8
# ----------------------------------------------------------------------
"""Deliberate test bug for the frozen check of the release 1.2 ECO.

Adds a short M8 segment to the first routed signal net of the ECO's final
DEF, so that the layers item of the frozen check must fail on a mask that
the metal-only change must not cut.
"""

import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index('\nNETS ')
pattern = re.compile(r'^(\s*)\+ ROUTED M\d \( (\d+) (\d+) \) \( (?:\d+|\*) (?:\d+|\*) \)[^\n]*\n', re.M)
match = pattern.search(text, start)
if not match:
    print(f"add_upper_wire: no routed net that starts with a plain segment in {path}", file=sys.stderr)
    sys.exit(1)
x, y = int(match.group(2)), int(match.group(3))
added = f"{match.group(1)}NEW M8 ( {x} {y} ) ( {x + 400} * )\n"
text = text[:match.end()] + added + text[match.end():]
open(path, 'w').write(text)
print(f"add_upper_wire: M8 segment at ({x}, {y}) added in {path}")
