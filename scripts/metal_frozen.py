#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_frozen.py   Frozen table of a metal-only ECO
# ----------------------------------------------------------------------
"""Write the [frozen] table of the metal ECO's sign-off configuration.

Every cell must stand in the start DEF and the ECO's DEF with the same
master, place and orientation, or the script stops. The used spare flops
that joined the clock tree are the only exceptions. The layers list names
every routing and cut layer of the technology on which no wire, via or
patch of any net changed, and the layers given with --need must be among
them.
"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL metal_frozen: {message}", file=sys.stderr)
    sys.exit(1)


def technology_layers(path):
    layers = []
    vias = {}
    via = None
    layer = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'LAYER' and via is None and len(fields) == 2 and layer is None:
            layer = fields[1]
        elif layer is not None and fields[0] == 'TYPE':
            if fields[1] in ('ROUTING', 'CUT') and layer not in layers:
                layers.append(layer)
        elif layer is not None and fields[0] == 'END' and fields[1:2] == [layer]:
            layer = None
        elif fields[0] == 'VIA' and len(fields) >= 2:
            via = fields[1]
            vias[via] = set()
        elif via is not None and fields[0] == 'LAYER':
            vias[via].add(fields[1])
        elif via is not None and fields[0] == 'END' and fields[1:2] == [via]:
            via = None
    if not layers:
        fail(f"no routing or cut layer in {path}")
    return layers, vias


def sections(path):
    text = open(path).read()
    found = {}
    for keyword in ('COMPONENTS', 'VIAS', 'SPECIALNETS', 'NETS'):
        match = re.search(r'^%s \d+ ;\n(.*?)^END %s$' % (keyword, keyword), text, re.S | re.M)
        found[keyword] = match.group(1) if match else ''
    if not found['COMPONENTS'] or not found['NETS']:
        fail(f"{path} has no COMPONENTS or NETS section")
    return found


def components(text, path):
    cells = {}
    for entry in text.split(';'):
        entry = ' '.join(entry.split())
        if not entry:
            continue
        match = re.match(r'- (\S+) (\S+)(.*)$', entry)
        if not match:
            fail(f"unread component in {path}: {entry[:60]}")
        cells[match.group(1).replace('\\', '')] = (match.group(2), match.group(3).strip())
    return cells


def design_vias(text):
    vias = {}
    for entry in text.split(';'):
        match = re.match(r'\s*- (\S+)(.*)$', entry, re.S)
        if match:
            vias[match.group(1)] = set(re.findall(r'\b(M\d+|V\d+)\b', match.group(2)))
    return vias


# Each routed piece of each net, as text, under the layers that it draws on
def pieces(text, vias):
    shapes = collections.defaultdict(collections.Counter)
    for entry in text.split(';'):
        entry = ' '.join(entry.split())
        match = re.match(r'- (\S+)', entry)
        if not match:
            continue
        net = match.group(1)
        for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b', entry)[1:]:
            part = re.sub(r'\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHAPE)\b.*$', '', part).strip()
            if not part:
                continue
            layers = {part.split()[0]}
            for token in part.split():
                if token in vias:
                    layers |= vias[token]
            shapes[net][(part, frozenset(layers))] += 1
    return shapes


def changed_layers(start, final, vias):
    changed = set()
    for kind in ('SPECIALNETS', 'NETS'):
        before = pieces(start[kind], vias)
        after = pieces(final[kind], vias)
        for net in set(before) | set(after):
            difference = (before.get(net, collections.Counter()) - after.get(net, collections.Counter())) + \
                         (after.get(net, collections.Counter()) - before.get(net, collections.Counter()))
            for part, layers in difference:
                changed |= layers
    return changed


def main():
    parser = argparse.ArgumentParser(description='frozen table of a metal-only ECO')
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--used', required=True, help='used spares of the ECO: name master function')
    parser.add_argument('--keep', nargs='+', required=True)
    parser.add_argument('--need', nargs='+', required=True, help='layers that must stay unchanged')
    parser.add_argument('--reason', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    layers, vias = technology_layers(args.lef)
    start = sections(args.start)
    final = sections(args.final)
    vias.update(design_vias(start['VIAS']))
    vias.update(design_vias(final['VIAS']))

    before = components(start['COMPONENTS'], args.start)
    after = components(final['COMPONENTS'], args.final)
    if set(before) != set(after):
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        fail(f"{len(added)} cells added and {len(removed)} removed, such as {(added + removed)[0]}")
    moved = sorted(name for name in before if before[name] != after[name])
    if moved:
        fail(f"{len(moved)} cells resized or moved, such as {moved[0]}")

    flops = []
    for line in open(args.used):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if len(fields) != 3:
            fail(f"unread line in {args.used}: {line.strip()}")
        name, master, function = fields
        if name not in after or after[name][0] != master:
            fail(f"used spare {name} ({master}) is not in {args.final}")
        if master.startswith('SDF'):
            flops.append((name, function))
    if not flops:
        fail(f"no spare flop in {args.used}")

    changed = changed_layers(start, final, vias)
    # Contacts below M1 belong to the cells, which base_layers holds.
    kept = [layer for layer in layers if layer not in changed and layer != 'V0']
    missing = [layer for layer in args.need if layer not in kept]
    if missing:
        fail(f"layer {missing[0]} changed")

    width = max(len(name) for name, _ in flops) + 3
    with open(args.out, 'w') as out:
        out.write('# ' + '-' * 70 + '\n')
        out.write('# blackcap_re_metal_frozen.toml   Frozen table of the release 1.2 ECO\n')
        out.write('# ' + '-' * 70 + '\n')
        out.write(f"# Generated by scripts/metal_frozen.py (make metal-frozen) from {args.start}\n")
        out.write(f"# and {args.final}: 0 cells added, removed, resized or moved; layers\n")
        out.write(f"# changed: {', '.join(layer for layer in layers if layer in changed)}.\n\n")
        out.write('[frozen]\n')
        out.write(f'start  = "{args.start}"\n')
        out.write('keep   = [%s]\n' % ', '.join(f'"{item}"' for item in args.keep))
        out.write('layers = [%s]\n' % ', '.join(f'"{layer}"' for layer in kept))
        out.write(f'reason = "{args.reason}"\n')
        out.write('except = [\n')
        for name, function in sorted(flops):
            out.write(f'    {(chr(34) + name + chr(34) + ","):<{width}} # clock tree sink: used spare flop ({function}) on an ungated leaf\n')
        out.write(']\n')
    print(f"metal_frozen: 0 cells changed, {len(flops)} spare flops on the tree, layers kept {' '.join(kept)} -> {args.out}")


if __name__ == '__main__':
    main()
