#!/bin/sh
# Top-level core reset test; pass --bad to see it fail
set -u
cd "$(dirname "$0")/../.."
build=build/tests/top_reset
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds=40
mkdir -p "$build"

plusargs=""
if [ "${1:-}" = "--bad" ]; then
  plusargs="+bad"
fi

echo "top_reset: building"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module top_reset_tb -Mdir "$build/obj" -o top_reset_tb \
  rtl/tile/*.v rtl/models/*.v "$kit" \
  rtl/top/*.v tests/top_reset/top_reset_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "top_reset: build FAIL"
  echo "FAIL"
  exit 1
fi

# One run's judgement: its last PASS or FAIL line, and no error or failed assertion
judge() {
  if [ "$(grep -E '^(PASS|FAIL)' "$1" | tail -n 1)" = "PASS" ] && ! grep -q -e '^ERROR' -e 'Assertion failed' "$1"; then
    echo PASS
  else
    echo FAIL
  fi
}

outcome=PASS

echo "top_reset: start-state sweep $plusargs"
"$build/obj/top_reset_tb" +verilator+seed+5 $plusargs > "$build/sweep.log" 2>&1
grep -v -e '^- ' -e '^$' -e '^ERROR' -e 'Error' "$build/sweep.log" | sed 's/^/  /' | head -40
# The port rule's errors first, then those of the reset rule
{ grep -e '^ERROR' -e 'Error' "$build/sweep.log" | grep -v 'in reset'
  grep -e '^ERROR' "$build/sweep.log" | grep 'in reset'; } | sed 's/^/  /' | head -20
count=$(grep -c -e '^ERROR' -e 'Error' "$build/sweep.log")
if [ "$count" -gt 20 ]; then
  echo "  ... $count errors in all, listed in $build/sweep.log"
fi
if [ "$(judge "$build/sweep.log")" != PASS ]; then
  outcome=FAIL
fi

echo "top_reset: first reset from a random power-up state, seeds 1 to $seeds $plusargs"
failed=""
seed=1
while [ "$seed" -le "$seeds" ]; do
  log="$build/power_up_$seed.log"
  "$build/obj/top_reset_tb" +verilator+rand+reset+2 +verilator+seed+$seed +power_up $plusargs > "$log" 2>&1
  if [ "$(judge "$log")" != PASS ]; then
    failed="$failed $seed"
    grep -e '^power-up start' -e '^ERROR' -e 'Error' "$log" | sed "s/^/  seed $seed: /" | head -6
  fi
  seed=$((seed + 1))
done
if [ -n "$failed" ]; then
  echo "  failing seeds:$failed"
  outcome=FAIL
else
  echo "  $seeds seeds pass"
fi

echo "$outcome"
[ "$outcome" = PASS ]
