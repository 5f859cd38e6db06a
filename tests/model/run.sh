#!/bin/sh
# Build and run the reference model self-test
# Arguments are passed to the simulation, for example +seed=7 +moves=50000 +break=remainder.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/model_test"
mkdir -p "$work"

echo "model test: building in $work"
if ! verilator --binary --timing -j 2 --top-module cdep_model_test -Mdir "$work/obj" \
    "$root/tb/cdep_model_pkg.sv" "$root/tests/model/cdep_model_test.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FAIL: model test did not build"
  exit 1
fi

echo "model test: running"
"$work/obj/Vcdep_model_test" "$@" > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -qx PASS "$work/run.log"; then
  echo "FAIL: model test"
  exit 1
fi
echo "PASS: model test"
