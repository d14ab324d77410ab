#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_table.py   Scan chain table of the final netlist
# ----------------------------------------------------------------------

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift
import vt_shims

# Chain table that chip-level test reads: one row a chain, traced from the
# netlist with the same tracer as the shift simulation, and held to the
# stitch report where one is given.


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--report", default="", help="stitch report with the expected chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cells = os.path.join(platform, "verilog", "stdcell")
    if not os.path.isfile(args.netlist):
        print("FAIL no netlist %s" % args.netlist)
        return 1
    if args.report and not os.path.isfile(args.report):
        print("FAIL no stitch report %s" % args.report)
        return 1
    outputs = {cell: dict(pins) for cell, pins in vt_shims.cell_ports(cells).items()}
    if not outputs:
        print("FAIL no cell models in %s" % cells)
        return 1

    # Trace
    try:
        netlist = scan_shift.read_netlist(args.netlist)
        report = scan_shift.read_report(args.report) if args.report else None
    except (ValueError, StopIteration) as error:
        print("FAIL %s" % (error or "netlist ends early"))
        return 1
    if len(netlist.modules) != 1:
        print("FAIL %s holds %d modules, a flat netlist is needed" % (args.netlist, len(netlist.modules)))
        return 1
    count = len([port for port in netlist.ports if port.startswith("scan_in[")])
    outs = len([port for port in netlist.ports if port.startswith("scan_out[")])
    if count == 0 or outs != count:
        print("FAIL %s has %d scan_in and %d scan_out ports" % (args.netlist, count, outs))
        return 1
    tracer = scan_shift.Tracer(netlist, outputs)
    chains, problems = scan_shift.trace_chains(netlist, outputs, count, tracer)
    if report is not None:
        scan_shift.compare_report(report, chains, problems, count)

    # Spares
    prefix = os.environ.get("SPARE_PREFIX", "")
    used = None
    if os.environ.get("SPARE_USED"):
        try:
            used = scan_shift.read_used_spares(os.environ["SPARE_USED"], netlist, prefix)
        except ValueError as error:
            print("FAIL %s" % error)
            return 1
    flops, spares = scan_shift.scan_flops(netlist, prefix, used)
    used_flops = scan_shift.used_spare_flops(flops, used)
    chained = [inst for chain in chains.values() for inst in chain["flops"]]
    for problem in scan_shift.chain_problems(tracer, flops, spares, chained, used=used_flops):
        problems.setdefault("all", []).append(problem)
    for index in range(count):
        if index in chains and chains[index]["length"] == 0:
            problems.setdefault(index, []).append("chain holds no flop")
    if problems:
        for key in sorted(problems, key=str):
            print("FAIL chain %s: %s" % (key, "; ".join(problems[key])))
        return 1

    # Table
    rows = []
    for index in range(count):
        chain = chains[index]
        rows.append(["%d" % index, chain["clock"], "scan_in[%d]" % index, "scan_out[%d]" % index,
                     "%d" % chain["length"], "yes" if chain["inverting"] else "no",
                     scan_shift.plain(chain["flops"][0]), scan_shift.plain(chain["flops"][-1])])
    header = ["chain", "clock", "scan_in", "scan_out", "length", "inverting", "first", "last"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    clocks = sorted({row[1] for row in rows})
    with open(args.out, "w") as f:
        f.write("# blackcap_re scan chains, traced from the final netlist by scripts/scan_table.py (make views)\n")
        f.write("# Shift with scan_en and test_mode at 1. An inverting chain gives scan_out the complement\n")
        f.write("# of what entered scan_in. First is the flop next to scan_in, last the one next to scan_out.\n")
        f.write("# %d chains, %d flops: %s\n" % (count, len(chained), ", ".join(
            "%d on %s" % (sum(int(row[4]) for row in rows if row[1] == clock), clock) for clock in clocks)))
        if used is not None:
            f.write("# %d used spare flops (%s*) are chained as ordinary scan flops.\n" % (len(used_flops), prefix))
        if spares:
            f.write("# %d spare flops (%s*) are on no chain, with clock, data and scan pins tied.\n"
                    % (len(spares), os.environ["SPARE_PREFIX"]))
        for row in [header] + rows:
            f.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] + "\n")
    spare_note = ""
    if used is not None:
        spare_note += ", %d used spare flops chained" % len(used_flops)
    if spares:
        spare_note += ", %d spare flops left out" % len(spares)
    print("PASS scan table %s: %d chains, %d flops%s" % (args.out, count, len(chained), spare_note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
