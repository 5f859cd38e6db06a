#!/bin/sh
# Scan shift simulation of a level's database; pass --bad to see it fail
set -u
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
level=${1:-}
database=${2:-}
partition_database=${3:-}
work=build/checks/scan_shift/$level

fail() {
  echo "scan-shift FAIL: $1"
  exit 1
}

# Check the inputs
case "$level" in
  cdep_tile) define="" ;;
  cdep_top) define="+define+TOP" ;;
  *) fail "LEVEL must be cdep_tile or cdep_top, not '$level'" ;;
esac
[ -f "$database" ] || fail "no database $database"
chains=$(dirname "$database")/scan_chains.txt
[ -f "$chains" ] || fail "no stitcher report $chains"
if [ "$level" = cdep_top ]; then
  [ -f "$partition_database" ] || fail "no partition database $partition_database"
  partition_chains=$(dirname "$partition_database")/scan_chains.txt
  [ -f "$partition_chains" ] || fail "no stitcher report $partition_chains"
fi
rm -rf "$work"
mkdir -p "$work"

# Write the netlists
write_netlist() {
  echo "scan_shift: writing the $1 netlist from $2"
  CHECK_DATABASE=$2 CHECK_NETLIST=$work/$1.v \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > "$work/$1.netlist.log" 2>&1 \
    || { tail -5 "$work/$1.netlist.log"; fail "openroad could not write the $1 netlist"; }
  [ -s "$work/$1.v" ] || fail "empty $1 netlist"
}
write_netlist "$level" "$database"
netlists=$work/$level.v
if [ "$level" = cdep_top ]; then
  write_netlist cdep_tile "$partition_database"
  netlists="$netlists $work/cdep_tile.v"
fi

# Read each chain's length and end-to-end inversion from the stitcher's reports.
# Each SDFH stage inverts, and 'inverted' marks the inverter that drives scan_out.
polarity='/^chain/ { print $2 + base, $6, ($6 + $8) % 2 }'
if [ "$level" = cdep_tile ]; then
  awk "$polarity" base=0 "$chains" > "$work/chains.txt"
else
  : > "$work/chains.txt"
  for partition in 0 1 2 3; do
    awk "$polarity" base=$((8 * partition)) "$partition_chains" >> "$work/chains.txt"
  done
  awk "$polarity" base=0 "$chains" >> "$work/chains.txt"
fi
echo "scan_shift: $(wc -l < "$work/chains.txt") chains from the stitcher's reports"
while read -r index length inverted; do
  echo "scan_shift:   chain $index: $length flops$([ "$inverted" = 1 ] && echo ", inverted")"
done < "$work/chains.txt"

# Cut the fourth chain in its middle when asked to show a failure
if [ "$bad" = 1 ]; then
  cut_chains=$chains
  [ "$level" = cdep_top ] && cut_chains=$partition_chains
  flop=$(awk '/^chain 3 / { found = 1; next } /^chain/ { found = 0 } found { count++; if (count == 400) { gsub(/\\/, ""); print $1 } }' "$cut_chains")
  [ -n "$flop" ] || fail "chain 3 not found for the cut"
  cut_netlist=$work/cdep_tile.v
  echo "scan_shift: cutting chain 3 at $flop in a copy of the netlist"
  awk -v name="\\$flop " '
    index($0, name) { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }' "$cut_netlist" > "$cut_netlist.cut" || fail "flop $flop not found in the netlist"
  mv "$cut_netlist.cut" "$cut_netlist"
fi

# Build the kit's cell models for the threshold voltages in use
tclsh scripts/kit_cells.tcl "$work/cells.v" $netlists || fail "cell models incomplete"

# Build the testbench
echo "scan_shift: building with Verilator"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --x-assign unique --x-initial unique $define \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
  "$work/cells.v" rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v $netlists \
  scripts/scan_shift_tb.sv > "$work/build.log" 2>&1
[ $? -eq 0 ] || { grep -m 10 '%Error' "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }

# Shift and compare
"$work/obj/scan_shift_tb" +chains="$work/chains.txt" +verilator+seed+7 > "$work/run.log" 2>&1
status=$?
grep '^scan_shift' "$work/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
result=$(grep '^scan_shift: \(PASS\|FAIL\)' "$work/run.log" | tail -n 1)
case "$result" in
  "scan_shift: PASS") echo "scan-shift PASS" ;;
  "scan_shift: FAIL"*) fail "${result#scan_shift: FAIL, } of $(wc -l < "$work/chains.txt") in $level do not flush" ;;
  *) fail "no verdict in $work/run.log" ;;
esac
