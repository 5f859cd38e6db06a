#!/bin/sh
# Bank loop unit test against a serial reference.
#   ./run.sh            three seeds, every run must pass
#   ./run.sh --bad      one expected value made wrong, so the run ends in FAIL
#   ./run.sh --mutants  each forwarding path cut in a copy of the RTL; PASS when every cut is caught
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/bank_loop}
mkdir -p "$build"

build_bench() {
  echo "building the testbench with $1"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --timescale 1ns/1ps --top-module bank_loop_tb -Mdir "$build/obj" -o bank_loop_tb \
    "$root/tests/bank_loop/bank_loop_tb.sv" "$1" \
    "$root/rtl/tile/cdep_bank.v" \
    "$root/rtl/models/fakeregfile_128x64.v" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "FAIL"
    exit 1
  }
}

# Run the bench once and compare its outcome with the one wanted
result=PASS
run_bench() {
  echo "running with $1"
  "$build/obj/bank_loop_tb" +verilator+seed+7 $1 > "$build/run.log" 2>&1 || true
  grep -v -e '^- ' -e '^$' "$build/run.log" | sed 's/^/  /'
  if [ "$(grep -c '^PASS$' "$build/run.log")" = 1 ] && ! grep -q -e '^ERROR' -e 'Assertion failed' "$build/run.log"; then
    outcome=PASS
  else
    outcome=FAIL
  fi
  echo "run with $1: $outcome (expected $2)"
  if [ "$outcome" != "$2" ]; then
    result=FAIL
  fi
}

case "$1" in
  --bad)
    build_bench "$root/rtl/tile/cdep_accum.v"
    run_bench "+seed=1 +wrong_expected=700" PASS
    ;;
  --mutants)
    for cut in \
      's/  wire match_one   = read_valid \&\&/  wire match_one   = 1'"'"'b0 \&\&/' \
      's/  wire match_two   = add_valid \&\&/  wire match_two   = 1'"'"'b0 \&\&/' \
      's/  wire match_three = write_valid \&\&/  wire match_three = 1'"'"'b0 \&\&/' \
      's/  assign bank_write      = write_valid;/  assign bank_write      = write_valid \&\& add_valid;/'
    do
      mkdir -p "$build/mutant"
      sed "$cut" "$root/rtl/tile/cdep_accum.v" > "$build/mutant/cdep_accum.v"
      if cmp -s "$build/mutant/cdep_accum.v" "$root/rtl/tile/cdep_accum.v"; then
        echo "mutation did not apply: $cut"
        result=FAIL
        continue
      fi
      echo "mutation: $cut"
      build_bench "$build/mutant/cdep_accum.v"
      run_bench "+seed=1" FAIL
    done
    ;;
  *)
    build_bench "$root/rtl/tile/cdep_accum.v"
    for seed in 1 2 3; do
      run_bench "+seed=$seed" PASS
    done
    ;;
esac

echo "$result"
[ "$result" = PASS ]
