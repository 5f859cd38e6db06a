#!/bin/sh
# Memory BIST test: both configurations of cdep_mbist against faulty memories.
#   ./run.sh        every fault must be found and the good memories must pass
#   ./run.sh --bad  a fault is also expected to pass, so the run ends in FAIL
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/mbist}
mkdir -p "$build"

echo "building the testbench in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module mbist_tb -Mdir "$build/obj" -o mbist_tb \
  "$root/tests/mbist/mbist_tb.sv" "$root/rtl/tile/cdep_mbist.v" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL"
  exit 1
}

plusargs=""
if [ "$1" = "--bad" ]; then
  plusargs="+bad=3"
fi
echo "running with '$plusargs'"
"$build/obj/mbist_tb" $plusargs > "$build/run.log" 2>&1 || true
grep -v -e '^- ' -e '^$' "$build/run.log" | sed 's/^/  /'
if [ "$(grep -c '^PASS$' "$build/run.log")" = 1 ] && ! grep -q -e '^ERROR' -e 'Assertion failed' "$build/run.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
