#!/bin/sh
# Memory BIST simulation of the netlists; pass --bad to see it fail
set -u
cd "$(dirname "$0")/.."

bad=0
rtl_top=0
while :; do
  case "${1:-}" in
    --bad) bad=1; shift ;;
    --rtl-top) rtl_top=1; shift ;;
    *) break ;;
  esac
done
if [ "$rtl_top" = 1 ]; then
  top_database=""
  partition_database=${1:-}
else
  top_database=${1:-}
  partition_database=${2:-}
fi
work=build/checks/mbist_netlist
stuck_bank=u_bank_y1
stuck_seam=u_seam2

fail() {
  echo "mbist-netlist FAIL: $1"
  exit 1
}

# Check the tools and the inputs
for tool in openroad verilator tclsh timeout; do
  command -v $tool > /dev/null 2>&1 || fail "no $tool on the PATH"
done
[ -n "$partition_database" ] || fail "usage: mbist_netlist.sh [--bad] TOP_DATABASE PARTITION_DATABASE, or [--bad] --rtl-top PARTITION_DATABASE"
if [ "$rtl_top" = 0 ]; then
  [ -f "$top_database" ] || fail "no top database $top_database"
fi
[ -f "$partition_database" ] || fail "no partition database $partition_database"
for model in rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v; do
  [ -f "$model" ] || fail "no macro model $model"
done
rm -rf "$work"
mkdir -p "$work"

# Write the netlists
write_netlist() {
  echo "mbist_netlist: writing the $1 netlist from $2"
  CHECK_DATABASE=$2 CHECK_NETLIST=$work/$1.v \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > "$work/$1.netlist.log" 2>&1 \
    || { tail -5 "$work/$1.netlist.log"; fail "openroad could not write the $1 netlist"; }
  [ -s "$work/$1.v" ] || fail "empty $1 netlist"
}
write_netlist cdep_tile "$partition_database"
netlists=$work/cdep_tile.v
if [ "$rtl_top" = 1 ]; then
  top_sources=$(ls rtl/top/*.v) || fail "no top RTL"
  top_sources="$top_sources rtl/tile/cdep_mbist.v rtl/tile/cdep_clock_gate.v"
  echo "mbist_netlist: taking the top from its RTL: $(echo $top_sources)"
else
  write_netlist cdep_top "$top_database"
  top_sources=$work/cdep_top.v
  netlists="$netlists $work/cdep_top.v"
fi

# List the macros of each level
macros() {
  awk -v cell="$1" '$1 == cell { print $2 }' "$2"
}
banks=$(macros fakeregfile_128x64 "$work/cdep_tile.v")
[ "$(printf '%s\n' $banks | grep -c .)" = 12 ] || fail "$(printf '%s\n' $banks | grep -c .) register files in the partition netlist, expected 12"
echo "mbist_netlist: partition banks: $(printf '%s\n' $banks | tr -d '\\' | paste -s -d ' ')"
if [ "$rtl_top" = 1 ]; then
  seams="u_seam0.u_ram u_seam1.u_ram u_seam2.u_ram u_seam3.u_ram"
else
  seams=$(macros fakeram_256x64 "$work/cdep_top.v")
  [ "$(printf '%s\n' $seams | grep -c .)" = 4 ] || fail "$(printf '%s\n' $seams | grep -c .) seam buffers in the top netlist, expected 4"
fi
echo "mbist_netlist: seam buffers: $(printf '%s\n' $seams | tr -d '\\' | paste -s -d ' ')"

# Name the stuck bits by the instance names of the netlists in use.
# A flat netlist names a macro by an escaped identifier, which ends only at a space.
reference() {
  case "$1" in
    \\*) printf '%s ' "$1" ;;
    *) printf '%s' "$1" ;;
  esac
}
pick() {
  printf '%s\n' $2 | awk -v name="$1" 'index($0, name "/") || index($0, name ".")'
}
bank=$(pick $stuck_bank "$banks")
[ -n "$bank" ] || fail "no bank $stuck_bank in the partition netlist"
seam=$(pick $stuck_seam "$seams")
[ -n "$seam" ] || fail "no seam buffer $stuck_seam in the top"
{
  printf '      force dut.u_tile3.%s.rdata_out[13] = 1%sb0;\n' "$(reference "$bank")" "'"
  printf '      force dut.%s.rd_out[40] = 1%sb1;\n' "$(reference "$seam")" "'"
} > "$work/mbist_netlist_faults.svh"
echo "mbist_netlist: fault run: u_tile3 ${bank#\\} read data bit 13 stuck at 0, ${seam#\\} read data bit 40 stuck at 1"

# Build the kit's cell models for the threshold voltages in use
tclsh scripts/kit_cells.tcl "$work/cells.v" $netlists rtl/tile/cdep_clock_gate.v || fail "cell models incomplete"

# Build the testbench
echo "mbist_netlist: building with Verilator"
started=$(date +%s)
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module mbist_netlist_tb -Mdir "$work/obj" -o mbist_netlist_tb -I"$work" \
  "$work/cells.v" rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v "$work/cdep_tile.v" $top_sources \
  scripts/mbist_netlist_tb.sv > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out after 3600 s"
[ $status -eq 0 ] || { grep -m 10 '%Error' "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }
echo "mbist_netlist: built in $(($(date +%s) - started)) s"

# Run the testbench once and judge its verdict
simulate() {
  name=$1
  shift
  echo "mbist_netlist: $name run"
  started=$(date +%s%N)
  timeout 1800 "$work/obj/mbist_netlist_tb" +verilator+seed+11 +verilator+rand+reset+2 "$@" > "$work/$name.log" 2>&1
  status=$?
  grep '^mbist_netlist' "$work/$name.log" | sed "s/^mbist_netlist:/mbist_netlist: $name:/"
  elapsed=$((($(date +%s%N) - started) / 1000000))
  echo "mbist_netlist: $name run took $((elapsed / 1000)).$(printf '%03d' $((elapsed % 1000))) s"
  [ $status -eq 124 ] && fail "$name run timed out after 1800 s"
  [ $status -eq 0 ] || fail "$name run ended with status $status, see $work/$name.log"
  result=$(grep '^mbist_netlist: \(PASS\|FAIL\)' "$work/$name.log" | tail -n 1)
  case "$result" in
    "mbist_netlist: PASS") ;;
    "mbist_netlist: FAIL"*) fail "$name run: ${result#mbist_netlist: FAIL, }" ;;
    *) fail "no verdict in $work/$name.log" ;;
  esac
}

# Run clean, then with the stuck bits
if [ "$bad" = 1 ]; then
  echo "mbist_netlist: expecting a clean result with the stuck bits in place"
  simulate fault +stuck +expect=8000
else
  simulate clean +expect=8000
  simulate fault +stuck +expect=8018
fi
echo "mbist-netlist PASS"
