#!/bin/sh
# Top-level testbench runner
#
# Usage: tb/run.sh [RUN ...]   (RUN is a plusarg list such as "+test=ring"; default: every run in design.json)
set -u
cd "$(dirname "$0")/.."

build=build/bench
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Read the sources, bench files, runs and clock period from design.json
files=$(tclsh flow/files.tcl design.json .) || { echo "bench: design.json unreadable"; exit 1; }
settings=$(tclsh <<'EOF'
package require json
set channel [open design.json]
set design [json::json2dict [read $channel]]
set bench [dict get $design bench]
puts [join [dict get $bench files]]
puts [dict get [lindex [dict get $design clocks] 0] period_ns]
foreach run [dict get $bench plusargs] { puts $run }
EOF
) || { echo "bench: no bench entry in design.json"; exit 1; }
bench_files=$(echo "$settings" | sed -n 1p)
period=$(echo "$settings" | sed -n 2p)
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(echo "$settings" | sed -n '3,$p')
fi

# Build once
echo "bench: building"
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module cdep_tb -Mdir "$build/obj" -o cdep_tb \
  "$kit" rtl/models/*.v $files $bench_files > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "bench: build FAIL"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each plusarg set with the clock period last
failed=0
total=0
echo "$runs" | while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/cdep_tb" $run "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  outcome=FAIL
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    outcome=PASS
  fi
  fails=$(grep -c -e ': FAIL' -e '^FAIL' "$log")
  printf '%-24s %6.2f s  %s  (%s failing lines, log %s)\n' "$name" "$seconds" "$outcome" "$fails" "$log"
  grep -e '^FIGURE' "$log" | sed 's/^/    /'
done | tee "$build/summary.txt"

echo "bench: wall time of the runs $(awk '{sum += $2} END {printf "%.1f", sum}' "$build/summary.txt") s"
if grep -q ' FAIL ' "$build/summary.txt"; then
  echo "bench: FAIL"
  exit 1
fi
echo "bench: PASS"
