#!/bin/sh
# Partition test: particles against the reference model, drain, clear and BIST.
#   ./run.sh        LANES 2, 3 and 4, every run must pass
#   ./run.sh --bad  one expected drain line made wrong, so the run ends in FAIL
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/tile}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

result=PASS
run_lanes() {
  lanes=$1
  plusargs=$2
  echo "building the testbench at LANES $lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module tile_tb -GLANES=$lanes -Mdir "$build/obj_$lanes" -o tile_tb \
    "$root/tb/cdep_model_pkg.sv" "$root/tests/tile/tile_tb.sv" \
    "$root"/rtl/tile/*.v "$root"/rtl/models/fakeregfile_128x64.v "$kit" > "$build/build_$lanes.log" 2>&1 || {
    tail -20 "$build/build_$lanes.log"
    echo "FAIL"
    exit 1
  }
  echo "running at LANES $lanes with $plusargs"
  "$build/obj_$lanes/tile_tb" $plusargs > "$build/run_$lanes.log" 2>&1 || true
  grep -v -e '^- ' -e '^$' "$build/run_$lanes.log" | sed 's/^/  /'
  if [ "$(grep -c '^PASS$' "$build/run_$lanes.log")" = 1 ] && ! grep -q -e '^ERROR' -e 'Assertion failed' "$build/run_$lanes.log"; then
    echo "LANES $lanes: PASS"
  else
    echo "LANES $lanes: FAIL"
    result=FAIL
  fi
}

if [ "$1" = "--bad" ]; then
  run_lanes 4 "+seed=1 +bad_expected=37"
else
  for lanes in 4 3 2; do
    run_lanes $lanes "+seed=$lanes"
  done
fi

echo "$result"
[ "$result" = PASS ]
