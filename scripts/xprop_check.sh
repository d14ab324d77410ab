#!/bin/sh
# ----------------------------------------------------------------------
# xprop_check.sh   Four-state reset check of a netlist
# ----------------------------------------------------------------------

set -u

if [ $# -ne 1 ]; then
  echo "usage: $0 NETLIST" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
build=${XPROP_BUILD:-$root/build/xprop}
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
threads=${XPROP_THREADS:-4}

if [ -z "${SIM_NETLIST:-}" ]; then
  echo "FAIL SIM_NETLIST is not set to the netlist simulation command" >&2
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL no netlist $netlist" >&2
  exit 1
fi

mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------
# Threshold voltage shims
# ----------------------------------------------------------------------

# The kit models only the RVT cells. Every LVT or SLVT cell of the netlist
# gets a module that passes its pins to the RVT cell of the same function,
# which is enough because the flavours differ only in timing.
python3 - "$netlist" "$cells" "$build/vt_shims.v" <<'EOF' || exit 1
import glob
import re
import sys

netlist, cells, out = sys.argv[1:4]

used = set()
with open(netlist) as f:
    for line in f:
        match = re.match(r"\s*(\w+_ASAP7_75t_(?:L|SL))\s", line)
        if match:
            used.add(match.group(1))

ports = {}
for path in glob.glob(cells + "/asap7sc7p5t_*.v"):
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([^;]+);", match.group(3), re.M):
            for name in names.split(","):
                directions[name.strip()] = kind
        order = [name.strip() for name in match.group(2).split(",")]
        ports[match.group(1)] = [(name, directions[name]) for name in order]

missing = []
with open(out, "w") as f:
    f.write("`timescale 1ns/10ps\n\n")
    for cell in sorted(used):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in ports:
            missing.append(cell)
            continue
        names = [name for name, kind in ports[base]]
        f.write("module %s (%s);\n" % (cell, ", ".join(names)))
        for name, kind in ports[base]:
            f.write("  %s %s;\n" % (kind, name))
        f.write("  %s rvt (%s);\n" % (base, ", ".join(".%s(%s)" % (n, n) for n in names)))
        f.write("endmodule\n\n")

if missing:
    print("FAIL no model for " + " ".join(missing))
    sys.exit(1)
print("shims for %d cells" % len(used))
EOF

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

{
  for model in "$cells"/asap7sc7p5t_*.v; do
    echo "-v $model"
  done
  echo "$build/vt_shims.v"
  echo "$root/sim/fakeram_256x64.v"
  echo "$root/sim/fakeram7_64x256.v"
  echo "$netlist"
  echo "$root/tests/gate/xprop_tb.sv"
} > "$build/xprop.f"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

cd "$build" || exit 1
$SIM_NETLIST xprop.f xprop_tb xprop.log "$threads"
status=$?

grep -E "^xprop:|BENCH (PASS|FAIL)" xprop.log
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" xprop.log; then
  grep -q "BENCH" xprop.log || tail -20 xprop.log
  echo "FAIL xprop on $netlist (exit $status, log $build/xprop.log)"
  exit 1
fi
echo "PASS xprop on $netlist"
exit 0
