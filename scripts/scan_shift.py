#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py   Scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_shims

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = ["clk_core", "clk_fab"]
MACRO_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_64x256.v"]
BENCH = "tests/gate/scan_tb.sv"

# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (//[^\n]*|/\*.*?\*/)
  | (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (\S)
)""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError("cannot read the netlist at character %d" % position)
            return
        position = match.end()
        if match.group(1) is not None:
            continue
        escaped = match.group(2)
        if escaped is not None:
            yield escaped[1:] if SIMPLE_NAME.match(escaped[1:]) else escaped
        else:
            yield match.group(match.lastindex)


class Netlist:
    def __init__(self):
        self.modules = []
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            self.alias[left] = right


def read_expression(stream, closing):
    parts = []
    depth = 0
    for token in stream:
        if token in "({" and len(token) == 1:
            depth += 1
        elif token in ")}" and len(token) == 1:
            if depth == 0 and token == closing:
                return "".join(parts)
            depth -= 1
        elif token in (",", ";", "=") and depth == 0 and closing == token:
            return "".join(parts)
        parts.append(token)
    raise ValueError("netlist ends inside an expression")


def read_netlist(path):
    with open(path) as f:
        text = f.read()
    netlist = Netlist()
    stream = tokens(text)
    for token in stream:
        if token == "module":
            netlist.modules.append(next(stream))
            for part in stream:
                if part == ";":
                    break
        elif token == "endmodule":
            continue
        elif token in DECLARATIONS:
            kind = token
            width = None
            names = []
            for part in stream:
                if part == ";":
                    break
                if part == "[":
                    msb = int(next(stream))
                    next(stream)
                    lsb = int(next(stream))
                    next(stream)
                    width = (msb, lsb)
                elif part not in (",", "reg", "wire", "logic", "signed"):
                    names.append(part)
            if kind in ("input", "output", "inout"):
                for name in names:
                    if width is None:
                        netlist.ports[name] = kind
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            netlist.ports["%s[%d]" % (name, bit)] = kind
        elif token == "assign":
            left = read_expression(stream, "=")
            right = read_expression(stream, ";")
            netlist.join(left, right)
        else:
            cell = token
            name = next(stream)
            if name == "#":
                raise ValueError("parameterized instance of %s is not a netlist cell" % cell)
            if next(stream) != "(":
                raise ValueError("instance %s of %s has no pin list" % (name, cell))
            pins = {}
            for part in stream:
                if part == ")":
                    break
                if part == ",":
                    continue
                if part != ".":
                    raise ValueError("instance %s connects pins by order" % name)
                pin = next(stream)
                if next(stream) != "(":
                    raise ValueError("instance %s pin %s has no net" % (name, pin))
                pins[pin] = read_expression(stream, ")")
            if next(stream) != ";":
                raise ValueError("instance %s is not closed" % name)
            netlist.cells[name] = cell
            netlist.pins[name] = pins
    return netlist


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.roots = {}
        self.drivers = {}
        for inst, pins in netlist.pins.items():
            cell = vt_shims.rvt_name(netlist.cells[inst])
            for pin, net in pins.items():
                if net and outputs.get(cell, {}).get(pin) == "output":
                    self.drivers.setdefault(netlist.net(net), []).append((inst, pin))
        self.port_nets = {netlist.net(port): port for port in netlist.ports}

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise LookupError("net %s has %d drivers" % (plain(net), len(found)))
        return found[0]

    def pin_net(self, inst, pin):
        net = self.netlist.pins[inst].get(pin, "")
        if not net:
            raise LookupError("%s pin %s is open" % (plain(inst), pin))
        return self.netlist.net(net)

    # The clock port behind a net, through buffers, inverters and clock gates
    def clock_root(self, net):
        path = []
        while net not in self.roots:
            path.append(net)
            if self.netlist.ports.get(self.port_nets.get(net)) == "input":
                self.roots[net] = self.port_nets[net]
                break
            inst, pin = self.driver(net)
            cell = self.netlist.cells[inst]
            if cell.startswith("ICG"):
                net = self.pin_net(inst, "CLK")
            elif cell.startswith(("BUF", "INV")):
                net = self.pin_net(inst, "A")
            else:
                raise LookupError("clock net %s is driven by %s %s" % (plain(net), cell, plain(inst)))
            if len(path) > 64:
                raise LookupError("clock net %s passes more than 64 cells" % plain(path[0]))
        root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root

    # Walk back from scan_out through SI pins to scan_in. Buffers, delay
    # cells and inverters that repair put between the flops are crossed.
    def chain(self, index):
        start = self.netlist.net("scan_in[%d]" % index)
        net = self.netlist.net("scan_out[%d]" % index)
        flops = []
        inversions = 0
        visited = set()
        while net != start:
            if net in visited:
                raise LookupError("loop at net %s after %d flops" % (plain(net), len(flops)))
            visited.add(net)
            if net in self.port_nets and self.netlist.ports[self.port_nets[net]] == "input":
                raise LookupError("reaches port %s after %d flops" % (self.port_nets[net], len(flops)))
            inst, pin = self.driver(net)
            cell = self.netlist.cells[inst]
            if cell.startswith("SDF") and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = self.pin_net(inst, "SI")
            elif cell.startswith(("BUF", "HB")):
                net = self.pin_net(inst, "A")
            elif cell.startswith("INV"):
                inversions += 1
                net = self.pin_net(inst, "A")
            else:
                raise LookupError("net %s is driven by %s %s after %d flops"
                                  % (plain(net), cell, plain(inst), len(flops)))
        flops.reverse()
        clocks = sorted({self.clock_root(self.pin_net(inst, "CLK")) for inst in flops})
        return flops, inversions % 2, clocks


def trace_chains(netlist, outputs, count, tracer=None):
    tracer = tracer or Tracer(netlist, outputs)
    chains = {}
    problems = {}
    for index in range(count):
        try:
            flops, inverting, clocks = tracer.chain(index)
        except LookupError as error:
            problems.setdefault(index, []).append("trace " + str(error))
            continue
        if len(clocks) != 1:
            problems.setdefault(index, []).append("trace flops on %s" % " and ".join(clocks))
        chains[index] = {"clock": clocks[0] if clocks else "", "length": len(flops),
                         "inverting": inverting, "flops": flops}
    return chains, problems


# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# Spare flops carry SPARE_PREFIX and stay off the chains. Each must have
# its clock, data and scan pins on a tie cell, so that the prefix cannot
# hide a working flop that lost its place in a chain.
TIED_PINS = ("CLK", "D", "SE", "SI")

# Spares that a metal ECO put to use keep their prefixed names. The ECO
# lists them in a file of lines "name master function", and only the
# spares not in it are left out of the chains.
USED_LINE = re.compile(r"^(\S+)\s+([A-Za-z0-9_]+)\s+([A-Za-z_][A-Za-z0-9_]*)$")


def read_used_spares(path, netlist, prefix):
    if not prefix:
        raise ValueError("SPARE_USED is set but SPARE_PREFIX is empty")
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ValueError("cannot read the used spares %s: %s" % (path, error))
    cells = {plain(inst): cell for inst, cell in netlist.cells.items()}
    used = {}
    first = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = USED_LINE.match(text)
        if match is None:
            raise ValueError("unparsed line %d in %s: %s" % (number, path, text))
        name, master, function = match.groups()
        where = "%s line %d" % (path, number)
        if name in first:
            raise ValueError("%s names %s again, first named on line %d" % (where, name, first[name]))
        if not name.startswith(prefix):
            raise ValueError("%s names %s, which lacks the spare prefix %s" % (where, name, prefix))
        if name not in cells:
            raise ValueError("%s names %s, which is not in the netlist" % (where, name))
        if cells[name] != master:
            raise ValueError("%s gives %s as %s, the netlist has %s" % (where, name, master, cells[name]))
        first[name] = number
        used[name] = (master, function)
    return used


def scan_flops(netlist, prefix, used=None):
    flops = set()
    spares = set()
    for inst, cell in netlist.cells.items():
        if cell.startswith("SDF"):
            if prefix and plain(inst).startswith(prefix) and plain(inst) not in (used or {}):
                spares.add(inst)
            else:
                flops.add(inst)
    return flops, spares


def used_spare_flops(flops, used):
    return {inst for inst in flops if plain(inst) in (used or {})}


def chain_problems(tracer, flops, spares, chained, complete=True, used=()):
    problems = []
    if len(chained) != len(set(chained)):
        problems.append("%d flops sit in more than one chain" % (len(chained) - len(set(chained))))
    if complete and flops - set(chained):
        problems.append("%d scan flops are in no chain" % len(flops - set(chained)))
    unchained = sorted(plain(inst) for inst in set(used) - set(chained))
    if complete and unchained:
        problems.append("%d used spare flops are in no chain, such as %s" % (len(unchained), unchained[0]))
    if spares & set(chained):
        problems.append("%d spare flops sit in a chain" % len(spares & set(chained)))
    loose = []
    for inst in sorted(spares):
        for pin in TIED_PINS:
            try:
                driver, _ = tracer.driver(tracer.pin_net(inst, pin))
                cell = tracer.netlist.cells[driver]
            except LookupError:
                cell = ""
            if not cell.startswith("TIE"):
                loose.append("%s/%s" % (plain(inst), pin))
    if loose:
        problems.append("%d pins of spare flops are not tied, such as %s" % (len(loose), loose[0]))
    return problems


# ----------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------

def read_report(path):
    rows = {}
    with open(path) as f:
        lines = [line.split() for line in f if line.strip()]
    if not lines or lines[0][:4] != ["chain", "clock", "length", "inverting"]:
        raise ValueError("%s has no chain table header" % path)
    for fields in lines[1:]:
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() \
                or fields[3] not in ("yes", "no"):
            raise ValueError("unparsed line in %s: %s" % (path, " ".join(fields)))
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                "inverting": int(fields[3] == "yes"),
                                "first": fields[4], "last": fields[5]}
    return rows


def compare_report(report, chains, problems, count):
    for index in sorted(set(report) - set(range(count))):
        problems.setdefault(index, []).append("report lists a chain that the netlist has no port for")
    for index in range(count):
        if index not in report:
            problems.setdefault(index, []).append("report has no line for it")
            continue
        if index not in chains:
            continue
        want = report[index]
        got = chains[index]
        for key in ("clock", "length", "inverting"):
            if want[key] != got[key]:
                problems.setdefault(index, []).append("trace %s %s, report %s" % (key, got[key], want[key]))
        if got["flops"]:
            ends = (plain(got["flops"][0]), plain(got["flops"][-1]))
            if ends != (plain(want["first"]), plain(want["last"])):
                problems.setdefault(index, []).append("trace ends %s .. %s, report %s .. %s"
                                                      % (ends + (want["first"], want["last"])))


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def write_file_list(path, cells, shims, netlist, table):
    with open(path, "w") as f:
        for model in sorted(os.listdir(cells)):
            if model.startswith("asap7sc7p5t_") and model.endswith(".v") or model == vt_shims.PHYSICAL_FILE:
                f.write("-v %s\n" % os.path.join(cells, model))
        f.write("%s\n" % shims)
        for model in MACRO_MODELS:
            f.write("%s\n" % os.path.join(ROOT, model))
        f.write("%s\n" % netlist)
        f.write("%s\n" % os.path.join(ROOT, BENCH))
        f.write("+chain_table=%s\n" % table)


SHIFT_LINE = re.compile(r"^scan: chain (\d+) (\S+) length (\d+) inverting (\d) compared (\d+) "
                        r"first_known (-?\d+) (PASS|FAIL)(.*)$")


def read_log(path):
    results = {}
    shifts = None
    with open(path, errors="replace") as f:
        for line in f:
            match = SHIFT_LINE.match(line.strip())
            if match:
                results[int(match.group(1))] = (match.group(7), match.group(8).strip())
            match = re.match(r"^scan: (\d+) shifts", line.strip())
            if match:
                shifts = int(match.group(1))
    return results, shifts


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--report", default="", help="stitch report with the expected chains")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    args = parser.parse_args()

    simulate = os.environ.get("SIM_NETLIST", "")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cells = os.path.join(platform, "verilog", "stdcell")
    netlist_path = os.path.abspath(args.netlist)
    if not simulate:
        print("FAIL SIM_NETLIST is not set to the netlist simulation command")
        return 1
    if not os.path.isfile(netlist_path):
        print("FAIL no netlist %s" % netlist_path)
        return 1
    if args.report and not os.path.isfile(args.report):
        print("FAIL no stitch report %s" % args.report)
        return 1
    os.makedirs(args.build, exist_ok=True)
    build = os.path.abspath(args.build)
    started = time.time()

    # Trace
    try:
        netlist = read_netlist(netlist_path)
        report = read_report(args.report) if args.report else None
    except (ValueError, StopIteration) as error:
        print("FAIL %s" % (error or "netlist ends early"))
        return 1
    if len(netlist.modules) != 1:
        print("FAIL %s holds %d modules, a flat netlist is needed" % (netlist_path, len(netlist.modules)))
        return 1
    count = len([port for port in netlist.ports if port.startswith("scan_in[")])
    if count == 0:
        print("FAIL %s has no scan_in port" % netlist_path)
        return 1
    outputs = {cell: dict(pins) for cell, pins in vt_shims.cell_ports(cells).items()}
    tracer = Tracer(netlist, outputs)
    chains, problems = trace_chains(netlist, outputs, count, tracer)
    if report is not None:
        compare_report(report, chains, problems, count)

    # Spares
    prefix = os.environ.get("SPARE_PREFIX", "")
    used = None
    if os.environ.get("SPARE_USED"):
        try:
            used = read_used_spares(os.environ["SPARE_USED"], netlist, prefix)
        except ValueError as error:
            print("FAIL %s" % error)
            return 1
    flops, spares = scan_flops(netlist, prefix, used)
    used_flops = used_spare_flops(flops, used)
    chained = [inst for chain in chains.values() for inst in chain["flops"]]
    general = chain_problems(tracer, flops, spares, chained, len(chains) == count, used_flops)
    spare_note = ""
    if used is not None:
        spare_note += ", %d used spare flops chained" % len(used_flops & set(chained))
    if spares:
        spare_note += ", %d spare flops left out" % len(spares)
    traced = time.time()
    print("scan: traced %d chains, %d of %d scan flops, in %.0f s%s"
          % (len(chains), len(set(chained)), len(flops), traced - started, spare_note))

    # Chain table, from the report where one is given
    expected = report if report is not None else chains
    table = os.path.join(build, "scan_chains.txt")
    with open(table, "w") as f:
        for index in range(count):
            row = expected.get(index)
            if row is None or row["clock"] not in CLOCKS:
                f.write("%d 0 0 0\n" % index)
            else:
                f.write("%d %d %d %d\n" % (index, CLOCKS.index(row["clock"]), row["length"], row["inverting"]))

    # Shift
    shims = os.path.join(build, "vt_shims.v")
    _, missing = vt_shims.write_shims(netlist_path, cells, shims)
    if missing:
        print("FAIL no model for " + " ".join(missing))
        return 1
    file_list = os.path.join(build, "scan.f")
    write_file_list(file_list, cells, shims, netlist_path, table)
    log = os.path.join(build, "scan.log")
    if os.path.exists(log):
        os.remove(log)
    command = "%s scan.f scan_tb scan.log %d" % (simulate, args.threads)
    process = subprocess.Popen(command, shell=True, cwd=build, start_new_session=True)
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = None
    results, shifts = read_log(log) if os.path.exists(log) else ({}, None)
    finished = time.time()
    if not results and os.path.exists(log):
        with open(log, errors="replace") as f:
            print("".join(f.readlines()[-20:]), end="")

    # Results
    failed = 0
    for index in range(count):
        row = expected.get(index) or {"clock": "-", "length": 0}
        reasons = list(problems.get(index, []))
        verdict, detail = results.get(index, ("FAIL", "no shift result in the log"))
        if verdict != "PASS":
            reasons.append("shift " + detail)
        if reasons:
            failed += 1
        print("chain %2d  %-8s %6d  %s%s" % (index, row["clock"], row["length"], "FAIL" if reasons else "PASS",
                                             "  " + "; ".join(reasons) if reasons else ""))
    for index in sorted(set(problems) - set(range(count))):
        print("chain %2d  FAIL  %s" % (index, "; ".join(problems[index])))
        failed += 1
    if status is None:
        general.append("simulation timed out after %d s" % args.timeout)
    elif status != 0 and failed == 0:
        general.append("simulator exit %d" % status)
    for problem in general:
        print("FAIL %s" % problem)

    summary = "%d chains, %d flops%s, %s shifts, trace %.0f s, simulation %.0f s" % (
        count, len(set(chained)), spare_note,
        shifts if shifts is not None else "no", traced - started, finished - traced)
    if failed or general:
        print("FAIL scan shift on %s: %d of %d chains failed%s (%s; log %s)"
              % (netlist_path, failed, count, "; " + "; ".join(general) if general else "", summary, log))
        return 1
    print("PASS scan shift on %s: %s" % (netlist_path, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
