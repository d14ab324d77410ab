#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_compare.py   Registers whose next state differs between netlists
# ----------------------------------------------------------------------
"""Compare two flat synthesized netlists register by register.

Every register output, macro output and input port gets the same random
words in both netlists (uniform, and leaning towards 0 or 1), and each register, macro and output port is
judged by the values that reach its input pins. A flat synthesis maps
even an unchanged cone anew after a small edit, so cones are compared by
function, not by structure. Registers count as unchanged when all
vectors agree. A rare difference that the vectors miss leaves a register
out of the list; the equivalence proof of the final netlist against the
new synthesis is the check that catches it.
"""

import argparse
import gzip
import hashlib
import re
import sys

import numpy


def fail(message):
    print(f"eco_compare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------

def read_liberty_functions(paths):
    """Output pin functions and input pins of every combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?direction\s*:\s*"?(\w+)', body, re.S):
                pins[bus.group(1)] = (bus.group(2), None)
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else '',
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if not re.fullmatch(r'[\w\s~&|^()]+', expression):
        fail(f"function {text} not understood")
    return compile(expression, text, 'eval')


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def register_name(instance):
    """Register name without the cell kind that synthesis appends."""
    return instance.split('$')[0]


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.start():text.index('endmodule', start.start())]

    ports = {'input': [], 'output': []}
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip('[]').split(':'))
                ports[kind] += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)

    assigns = {}
    for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        assigns[target.lstrip('\\')] = source.lstrip('\\')

    cells = []
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net.startswith('{'):
                bits = [bit.strip().lstrip('\\') for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip('\\').replace(' ', '')
        cells.append((master, name.lstrip('\\'), connections))
    return ports, assigns, cells


def pin_direction(pins, pin):
    return pins.get(pin.split('[')[0], ('', None))[0]


def is_state(master):
    return master.startswith(('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'fakeram'))


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Simulator:
    def __init__(self, functions, words, seed):
        self.functions = functions
        self.words = words
        self.seed = seed
        self.compiled = {}

    def source(self, key):
        """Random words of a named source, the same in both netlists.

        A fifth of the words is uniform, and the others lean towards 0 or
        towards 1 (1 in 8 and 1 in 32), so that compares of a whole field
        with a constant, such as an address decode, come out true often
        enough to show a difference behind them.
        """
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], 'little'))
        draws = generator.integers(0, 2**64 - 1, (5, self.words), dtype=numpy.uint64, endpoint=True)
        sparse = draws[0] & draws[1] & draws[2]
        sparser = sparse & draws[3] & draws[4]
        groups = [draws[0], sparse, ~sparse, sparser, ~sparser]
        part = numpy.arange(self.words) % len(groups)
        words = numpy.empty(self.words, dtype=numpy.uint64)
        for index, group in enumerate(groups):
            words[part == index] = group[part == index]
        return words

    def run(self, netlist):
        ports, assigns, cells = netlist
        ones = numpy.full(self.words, 2**64 - 1, dtype=numpy.uint64)
        zeros = numpy.zeros(self.words, dtype=numpy.uint64)
        values = {"1'b0": zeros, "1'b1": ones, "1'h0": zeros, "1'h1": ones}
        for port in ports['input']:
            values[port] = self.source('port:' + port)

        # Registers and macros hold random states; QN is the complement.
        pending = []
        for master, name, connections in cells:
            if is_state(master):
                pins = self.functions.get(master)
                if pins is None:
                    fail(f"no Liberty cell {master}")
                for pin, net in connections.items():
                    if pin_direction(pins, pin) != 'output':
                        continue
                    if master.startswith('fakeram'):
                        values[net] = self.source(f"macro:{name}/{pin}")
                    else:
                        state = self.source('register:' + register_name(name))
                        values[net] = ~state if pin.startswith('QN') else state
            else:
                pending.append((master, name, connections))

        def value(net):
            while net not in values and net in assigns:
                net = assigns[net]
            return values.get(net)

        # Combinational cells in as many sweeps as the logic is deep
        while pending:
            waiting = []
            for master, name, connections in pending:
                pins = self.functions.get(master)
                if pins is None:
                    fail(f"no Liberty cell {master}")
                inputs = {}
                ready = True
                for pin, (direction, _) in pins.items():
                    if direction != 'input':
                        continue
                    if pin not in connections:
                        inputs[pin] = zeros
                        continue
                    found = value(connections[pin])
                    if found is None:
                        ready = False
                        break
                    inputs[pin] = found
                if not ready:
                    waiting.append((master, name, connections))
                    continue
                for pin, (direction, function) in pins.items():
                    if direction != 'output' or pin not in connections:
                        continue
                    if master.startswith('ICG'):
                        result = inputs['CLK'] & (inputs['ENA'] | inputs['SE'])
                    elif function is None:
                        fail(f"{master}/{pin} has no function")
                    else:
                        if function not in self.compiled:
                            self.compiled[function] = compile_function(function)
                        result = eval(self.compiled[function], {}, inputs)
                        if not isinstance(result, numpy.ndarray):
                            result = ones if result else zeros
                    values[connections[pin]] = result
            if len(waiting) == len(pending):
                fail(f"{len(waiting)} cells in a loop or on an undriven net, such as {waiting[0][1]}")
            pending = waiting

        # Input pins of every register, macro and output port
        endpoints = {}
        for master, name, connections in cells:
            if not is_state(master):
                continue
            pins = self.functions[master]
            digest = hashlib.sha1()
            for pin in sorted(connections):
                if pin_direction(pins, pin) != 'input':
                    continue
                found = value(connections[pin])
                if found is None:
                    fail(f"{name}/{pin} is undriven")
                digest.update(pin.encode())
                digest.update(found.tobytes())
            kind = 'macro' if master.startswith('fakeram') else 'register'
            key = name if kind == 'macro' else register_name(name)
            if key in endpoints:
                fail(f"two registers named {key}")
            endpoints[key] = (kind, digest.hexdigest())
        for port in ports['output']:
            found = value(port)
            if found is None:
                fail(f"output {port} is undriven")
            endpoints['port:' + port] = ('port', hashlib.sha1(found.tobytes()).hexdigest())
        return endpoints


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--words', type=int, default=1024, help='64 vectors a word')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    simulator = Simulator(read_liberty_functions(args.lib), args.words, args.seed)
    old = simulator.run(read_netlist(args.old, args.top))
    new = simulator.run(read_netlist(args.new, args.top))

    rows = []
    for key in sorted(set(old) | set(new)):
        if key not in old:
            rows.append(('added', new[key][0], key))
        elif key not in new:
            rows.append(('removed', old[key][0], key))
        elif old[key][1] != new[key][1]:
            rows.append(('changed', new[key][0], key))

    with open(args.out, 'w') as listing:
        listing.write('# generated by scripts/eco_compare.py\n')
        listing.write(f'# before: {args.old}\n# after:  {args.new}\n')
        listing.write(f'# {64 * args.words} random vectors, seed {args.seed}; '
                      f'{len(old)} endpoints before, {len(new)} after\n')
        for change, kind, key in rows:
            listing.write(f'{change:8s} {kind:8s} {key}\n')
    counts = {}
    for change, kind, _ in rows:
        counts[(change, kind)] = counts.get((change, kind), 0) + 1
    for (change, kind), count in sorted(counts.items()):
        print(f"eco_compare: {count:6d} {kind} {change}")
    if not rows:
        fail("the netlists do not differ")


if __name__ == '__main__':
    main()
