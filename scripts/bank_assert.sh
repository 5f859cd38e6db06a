#!/bin/sh
# Bank write-after-read assertion in the hazard run; pass --bad to see it fail
set -u
cd "$(dirname "$0")/.."

work=build/checks/bank_assert
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
accumulator=rtl/tile/cdep_accum.v

fail() {
  echo "bank-assert FAIL: $1"
  exit 1
}

# Collect the RTL, the models and the testbench
rm -rf "$work"
mkdir -p "$work"
[ -f "$kit" ] || fail "no kit model $kit"
files=$(tclsh flow/files.tcl design.json .) || fail "design.json unreadable"
bench=$(tclsh <<'EOF'
package require json
set channel [open design.json]
puts [join [dict get [json::json2dict [read $channel]] bench files]]
EOF
) || fail "no bench files in design.json"
for file in $files $bench; do
  [ -f "$file" ] || fail "no source $file"
done

# Delay the bank write by one more cycle in a copy when asked to show a failure
if [ "${1:-}" = "--bad" ]; then
  mkdir -p "$work/bad"
  sed -e 's/^  assign bank_write      = write_valid;$/  reg write_late;\n  always @(posedge clk) write_late <= write_valid;\n  assign bank_write      = write_late;/' \
    "$accumulator" > "$work/bad/cdep_accum.v"
  cmp -s "$accumulator" "$work/bad/cdep_accum.v" && fail "bank_write assignment not found"
  echo "bank_assert: bank_write one cycle later in $work/bad/cdep_accum.v"
  files=$(echo $files | sed "s|$accumulator|$work/bad/cdep_accum.v|")
  accumulator=$work/bad/cdep_accum.v
fi

# Find the assertions in the accumulator
lines=$(grep -n 'assert property' "$accumulator" | cut -d: -f1 | tr '\n' ' ')
[ -n "$lines" ] || fail "no assert property in $accumulator"
echo "bank_assert: assertions at $(echo $lines | sed "s|\([0-9]*\)|cdep_accum.v:\1|g") in $accumulator"

# Build the testbench with assertions
echo "bank_assert: building cdep_tb with Verilator --assert"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module cdep_tb -Mdir "$work/obj" -o cdep_tb \
  $files rtl/models/*.v "$kit" $bench > "$work/build.log" 2>&1
[ $? -eq 0 ] || { grep -m 10 '%Error' "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }

# Find each assertion in the generated model
for line in $lines; do
  count=$(cat "$work"/obj/*.cpp | grep -c "cdep_accum.v:$line")
  echo "bank_assert: cdep_accum.v:$line compiled in at $count places"
  [ "$count" -gt 0 ] || fail "assertion at cdep_accum.v:$line not in the Verilator build"
done

# Run the hazard test
echo "bank_assert: running +test=hazards"
"$work/obj/cdep_tb" +test=hazards +period_ns=0.943 > "$work/run.log" 2>&1
status=$?
grep -E '^(run |hazards|BENCH)' "$work/run.log" | head -20
fired=$(grep -c 'cdep_accum.v:[0-9]*: Assertion failed' "$work/run.log")
grep -m 3 'cdep_accum.v:[0-9]*: Assertion failed' "$work/run.log"
[ "$fired" -eq 0 ] || fail "the write-after-read assertion fired in +test=hazards"
[ $status -eq 0 ] || fail "the testbench ended with status $status, see $work/run.log"
grep -q '^BENCH FAIL' "$work/run.log" && fail "BENCH FAIL in $work/run.log"
grep -q '^BENCH PASS' "$work/run.log" || fail "no BENCH PASS in $work/run.log"
echo "bank-assert PASS"
