#!/bin/sh
# ----------------------------------------------------------------------
# equiv.sh   Equivalence of a netlist to the RTL
# ----------------------------------------------------------------------

set -eu

if [ $# -lt 6 ] || [ $# -gt 8 ]; then
    echo "usage: equiv.sh 'RTL_FILES' TOP NETLIST STAGES OUT 'CLOCKS' ['HELD_INPUTS'] ['REMOVED_OUTPUTS']" >&2
    exit 5
fi

rtl_files=$1
top=$2
netlist=$3
stages=$4
clocks=$6
held=${7:-}
removed=${8:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
memory=${EQUIV_MEMORY_GB:-16}

if [ -z "${PLATFORM_DIR:-}" ] || [ -z "${MACRO_LIBS:-}" ]; then
    echo "equiv: PLATFORM_DIR and MACRO_LIBS must be set" >&2
    exit 5
fi

for path in "$netlist" "$stages/ladder.txt" "$PLATFORM_DIR" $rtl_files $MACRO_LIBS; do
    if [ ! -e "$path" ]; then
        echo "equiv: missing $path" >&2
        exit 5
    fi
done

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real output folder with copies one level down.
mkdir -p "$5"
out=$(cd "$5" && pwd -P)
rm -rf "$out/in"
mkdir "$out/in"
rm -f "$out/job.yaml" "$out/eqcheck.out" "$out/eqcheck.log" "$out/report.json" "$out/ref.log"

cp -R "$stages" "$out/in/stages"

# Every threshold voltage at the slow corner, since layout repair adds SLVT
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*; do
            libs="$libs $lib"
        done
    done
done
libs="$libs $MACRO_LIBS"

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

lib_args=
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
done
port_args=
for port in $removed; do
    port_args="$port_args --remove-port $port"
done

gatesyn ref --top "$top" $lib_args $port_args \
    -o "$out/in/ref.v" --findings "$out/in/findings.txt" $rtl_files > "$out/ref.log" 2>&1 || {
    tail -20 "$out/ref.log"
    echo "equiv: reference not written" >&2
    exit 4
}

# An x of the reference (undriven nets, reads past an array end, case
# pragmas) may take any value, as synthesis is free to choose it.
golden_x=free
if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------

# Removed outputs become internal wires. Cells without pins (taps, fill)
# carry no logic and are listed for the checker to drop.
python3 - "$netlist" "$out/in/net.v" "$out/in/ignored.txt" "$top" $removed <<'EOF'
import re
import sys

def refuse(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(5)

source, target, ignored_list, top = sys.argv[1:5]
removed = sys.argv[5:]
text = open(source).read()

header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    refuse(f"no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(',')]
for name in removed:
    if name not in ports:
        refuse(f"{name} is not a port of {top}")
    ports.remove(name)
    text, count = re.subn(r'^(\s*)output(\s*\[[^\]]*\])?\s+' + re.escape(name) + r'\s*;',
                          r'\1wire\2 ' + name + ';', text, count=1, flags=re.M)
    if count != 1:
        refuse(f"no output declaration of {name}")
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]

open(target, 'w').write(text)

pinless = set(re.findall(r'^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(\s*\)\s*;', text, re.M))
with open(ignored_list, 'w') as listing:
    for master in sorted(pinless):
        listing.write(master + '\n')
EOF

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

quoted() {
    printf '%s\n' "$@" | sed "s/.*/'&'/" | paste -s -d, - | sed 's/,/, /g'
}

constants=
for pair in $held; do
    constants="${constants:+$constants, }${pair%%=*}: ${pair#*=}"
done

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quoted $libs)]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $clocks)]"
    if [ $(echo $clocks | wc -w) -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constants}"
    fi
    if [ -s "$out/in/ignored.txt" ]; then
        echo "ignored_cells: [$(quoted $(cat "$out/in/ignored.txt"))]"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "budget_rss_gb: $memory"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Only exit 0 is a pass. 1 is a difference, 2 no answer within the
# budget, 3 to 5 a refused input or a tool fault.
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|differ|refused|error' eqcheck.out | tail -20 || true

if [ $status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' eqcheck.out; then
    echo "equiv: exit 0 without a verdict line" >&2
    status=5
fi
echo "equiv: $netlist exit $status"
exit $status
