#!/bin/sh
# Four-state reset simulation of the top's RTL; pass --bad to see it fail
set -u
cd "$(dirname "$0")/.."

work=build/checks/four_state

fail() {
  echo "four-state FAIL: $1"
  exit 1
}

# Collect the RTL and the macro models
rm -rf "$work"
mkdir -p "$work"
[ -f design.json ] || fail "no design.json"
files=$(tclsh flow/files.tcl design.json .) || fail "design.json unreadable"
for file in $files; do
  [ -f "$file" ] || fail "no source $file"
done
models=$(ls rtl/models/*.v) || fail "no macro models"
echo "four_state: $(echo $files | wc -w) RTL files from design.json, models $(echo $models)"

# Drop the reset of the stream ready flops in a copy when asked to show a failure
if [ "${1:-}" = "--bad" ]; then
  mkdir -p "$work/bad"
  cp rtl/top/cdep_router.v "$work/bad/cdep_router.v"
  sed -i '/^ *stream_ready\[s\] <= 1.b0;$/d' "$work/bad/cdep_router.v"
  cmp -s rtl/top/cdep_router.v "$work/bad/cdep_router.v" && fail "reset of stream_ready not found"
  echo "four_state: stream_ready has no reset in $work/bad/cdep_router.v"
  files=$(echo $files | sed "s|rtl/top/cdep_router.v|$work/bad/cdep_router.v|")
fi

# Take the clock gate model from the kit's Verilog
tclsh scripts/kit_cells.tcl --kit-flops "$work/cells.v" $files || fail "no kit model for a cell in the RTL"

# Build with Icarus
echo "four_state: building with iverilog -g2012"
iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$work/four_state.vvp" $files $models "$work/cells.v" scripts/four_state_tb.sv \
  > "$work/build.log" 2>&1
[ $? -eq 0 ] || { grep -m 10 -i error "$work/build.log"; fail "iverilog build failed, see $work/build.log"; }

# Simulate
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep '^four_state' "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/run.log"
result=$(grep '^four_state: \(PASS\|FAIL\)' "$work/run.log" | tail -n 1)
case "$result" in
  "four_state: PASS") echo "four-state PASS" ;;
  "four_state: FAIL"*) fail "${result#four_state: FAIL, } after reset" ;;
  *) fail "no verdict in $work/run.log" ;;
esac
