#!/bin/sh
# ----------------------------------------------------------------------
# xprop_check.sh   Four-state reset check of a netlist
# ----------------------------------------------------------------------

set -u

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != "scan-stitched" ]; }; then
  echo "usage: $0 NETLIST [scan-stitched]" >&2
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

python3 "$root/scripts/vt_shims.py" "$netlist" "$cells" "$build/vt_shims.v" || exit 1

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

{
  for model in "$cells"/asap7sc7p5t_*.v; do
    echo "-v $model"
  done
  # taps and fill of a layout netlist
  echo "-v $cells/empty.v"
  echo "$build/vt_shims.v"
  echo "$root/sim/fakeram_256x64.v"
  echo "$root/sim/fakeram7_64x256.v"
  echo "$netlist"
  echo "$root/tests/gate/xprop_tb.sv"
  if [ "${2:-}" = "scan-stitched" ]; then
    echo "+scan_stitched"
  fi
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
