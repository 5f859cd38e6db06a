#!/bin/sh
# Hand-off manifest
set -u
cd "$(dirname "$0")/.."

folder=$1
commit=$2
shift 2
corners=${HANDOFF_CORNERS:-slow fast typical}
modes=${HANDOFF_MODES:-func shift}
manifest=$folder/manifest.csv
missing=0
levels=0

# Add a file's row with its checksum, or count it missing
row() {
  kind=$1
  condition=$2
  name=$3
  origin=$4
  method=$5
  file=$folder/$level/$name
  if [ ! -s "$file" ]; then
    echo "handoff: MISSING $level/$name ($kind${condition:+ $condition})"
    missing=$((missing + 1))
    return
  fi
  sum=$(sha256sum "$file" | cut -d ' ' -f 1)
  printf '%s,%s,%s,%s,%s,%s,%s,%s,%s\n' "$level" "$kind" "$condition" "$level/$name" "$origin" "$method" \
    "$run" "$commit" "$sum" >> "$manifest.new"
  echo "handoff: $level/$name $kind${condition:+ $condition} $(du -h "$file" | cut -f 1)"
}

[ -n "$commit" ] || { echo "handoff FAIL: no commit"; exit 1; }
echo "level,kind,corner_or_mode,file,origin,method,run,commit,sha256" > "$manifest.new"

# Take each level's files: name, run and results folder
while [ $# -ge 3 ]; do
  level=$1
  run=$2
  results=$3
  shift 3
  levels=$((levels + 1))
  if [ -z "$run" ]; then
    echo "handoff: MISSING run name of $level, which has no final stamp; give RUN=NAME"
    missing=$((missing + 1))
  fi

  row gds "" "$level.gds" "$results/6_final.gds" copy
  row lef "" "$level.lef" "$results/6_final.odb" "flow/$level/abstract.tcl write_abstract_lef"
  for corner in $corners; do
    row liberty "$corner" "${level}_$corner.lib" "$results/6_final.odb" "flow/$level/abstract.tcl write_timing_model"
  done
  row netlist "" "$level.v" "$results/6_final.odb" "write_verilog without physical-only cells"
  row supply_netlist "" "${level}_supply.v" "$results/6_final.odb" "write_verilog -include_pwr_gnd"
  for corner in $corners; do
    row spef "$corner" "${level}_$corner.spef" "$results/6_final.odb" "extract_parasitics with rcx_patterns.rules in its own session"
  done
  for mode in $modes; do
    row sdc "$mode" "$level.$mode.sdc" "constraints/$level.$mode.sdc" copy
  done
  row scan_chains "" "${level}_scan_chains.txt" "$results/scan_chains.txt" copy
done
if [ $# -ne 0 ] || [ $levels -eq 0 ]; then
  rm -f "$manifest.new"
  echo "handoff FAIL: give each level as three arguments: level, run and results folder"
  exit 1
fi

# Write the manifest only when every file is there
if [ $missing -gt 0 ]; then
  rm -f "$manifest.new"
  echo "handoff FAIL: $missing entries missing"
  exit 1
fi
mv "$manifest.new" "$manifest"
echo "handoff PASS: $(($(wc -l < "$manifest") - 1)) files in $manifest"
