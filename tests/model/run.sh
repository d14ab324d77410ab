#!/bin/sh
# ----------------------------------------------------------------------
# run.sh   Builds the model checks and runs every worked case
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model_check}
cases=${MODEL_CASES:-$root/tests/cases}

mkdir -p "$build" || exit 1

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module model_check_tb -Mdir "$build/obj" \
  "$root/rtl/re_pkg.sv" \
  "$root/rtl/re_tables_pkg.sv" \
  "$root/model/re_model_pkg.sv" \
  "$root/tests/model/model_check_tb.sv" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# Run
files=$(ls "$cases"/model_*.txt 2>/dev/null)
if [ -z "$files" ]; then
  echo "FAIL no cases in $cases"
  exit 1
fi

failed=0
total=0
for run in +sweep $files; do
  case $run in
    +sweep) args=+sweep; name=sweep ;;
    *)      args=+case=$run; name=$(basename "$run" .txt) ;;
  esac
  total=$((total + 1))
  "$build/obj/Vmodel_check_tb" "$args" > "$build/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^MODEL PASS" "$build/$name.log"; then
    echo "pass  $name  $(grep '^MODEL PASS' "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -E "MISMATCH|FORMAT|MODEL FAIL" "$build/$name.log"
  fi
done

echo "$((total - failed)) of $total runs passed"
[ $failed -eq 0 ] || exit 1
exit 0
