#!/bin/sh
# Top-level smoke test; pass --bad to see it fail
set -u
cd "$(dirname "$0")/../.."
build=build/tests/top_smoke
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

plusargs=""
if [ "${1:-}" = "--bad" ]; then
  plusargs="+bad"
fi

echo "top_smoke: building"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module top_smoke_tb -Mdir "$build/obj" -o top_smoke_tb \
  rtl/tile/*.v rtl/models/*.v "$kit" \
  rtl/top/*.v tests/top_smoke/top_smoke_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "top_smoke: build FAIL"
  echo "FAIL"
  exit 1
fi

echo "top_smoke: running $plusargs"
"$build/obj/top_smoke_tb" +verilator+seed+5 $plusargs > "$build/run.log" 2>&1
grep -v -e '^- ' -e '^$' "$build/run.log" | sed 's/^/  /' | head -60
outcome=FAIL
if [ "$(grep -E '^(PASS|FAIL)' "$build/run.log" | tail -n 1)" = "PASS" ] && ! grep -q -e '^ERROR' -e 'Assertion failed' "$build/run.log"; then
  outcome=PASS
fi
echo "$outcome"
[ "$outcome" = PASS ]
