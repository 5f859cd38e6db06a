#!/bin/sh
# Flat timing of the top with its four partitions
set -u
cd "$(dirname "$0")/.."

top_database=${1:-}
tile_database=${2:-}
work=build/checks/flat_timing
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat-timing FAIL: $1"
  exit 1
}

[ -f "$top_database" ] || fail "no top database '$top_database'"
[ -f "$tile_database" ] || fail "no partition database '$tile_database'"
for sdc in constraints/cdep_top.func.sdc constraints/cdep_top.shift.sdc; do
  [ -f "$sdc" ] || fail "no constraints $sdc"
done
rm -rf "$work"
mkdir -p "$work"

# Take each corner's Liberty from the flow, the partition's abstract views aside
libraries() {
  for level in cdep_tile cdep_top; do
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" "print-$1" \
      | sed -n "s/^$1: //p"
  done | tr ' ' '\n' | grep -v '/cdep_tile_[a-z]*\.lib$' | awk 'NF && !seen[$0]++' | tr '\n' ' '
}
slow_libs=$(libraries SLOW_LIB_FILES)
fast_libs=$(libraries FAST_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no Liberty from the flow's configuration"
echo "flat_timing: $(echo $slow_libs | wc -w) Liberty files a corner"

# Write both netlists
for entry in "cdep_top:$top_database" "cdep_tile:$tile_database"; do
  level=${entry%%:*}
  database=${entry#*:}
  echo "flat_timing: writing the $level netlist from $database"
  CHECK_DATABASE=$database CHECK_NETLIST=$work/$level.v \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > "$work/$level.netlist.log" 2>&1 \
    || { tail -5 "$work/$level.netlist.log"; fail "openroad could not write the $level netlist"; }
done

# Clocks are propagated only when both levels have their trees
tree=1
for database in "$top_database" "$tile_database"; do
  case $(basename "$database") in
    [456]_*) ;;
    *) tree=0 ;;
  esac
done
if [ $tree = 1 ]; then
  echo "flat_timing: clock trees built, clocks propagated"
else
  echo "flat_timing: no clock tree in at least one level, clocks ideal"
fi

# Find each level's parasitics for a corner: the flow's extraction beside a final database,
# then the sign-off run's if newer than the database, else an estimate from placement
parasitics() {
  level=$1
  database=$2
  corner=$3
  final=$(dirname "$database")/6_final.spef
  signoff=build/signoff/$level/parasitics/$([ $corner = slow ] && echo SS || echo FF).spef
  if [ "$(basename "$database")" = 6_final.odb ] && [ -f "$final" ]; then
    echo "$final"
  elif [ -f "$signoff" ] && [ "$signoff" -nt "$database" ]; then
    echo "$signoff"
  else
    estimate=$work/$level.placement.spef
    if [ ! -f "$estimate" ]; then
      CHECK_DATABASE=$database CHECK_SPEF=$estimate CHECK_LIBS="$slow_libs" \
        openroad -no_init -no_splash -threads 1 -exit scripts/estimate_parasitics.tcl > "$work/$level.parasitics.log" 2>&1
    fi
    echo "$estimate"
  fi
}

# Time each mode at each corner, one corner a session
failures=""
summary="
flat_timing: mode   corner setup WNS setup TNS  hold WNS  hold TNS (ns)"
for mode in func shift; do
  for corner in slow fast; do
    libs=$slow_libs
    [ $corner = fast ] && libs=$fast_libs
    top_spef=$(parasitics cdep_top "$top_database" $corner)
    tile_spef=$(parasitics cdep_tile "$tile_database" $corner)
    for spef in "$top_spef" "$tile_spef"; do
      [ -s "$spef" ] || fail "no parasitics $spef"
      case "$spef" in
        *.placement.spef) echo "flat_timing: $spef is estimated from placement" ;;
        *) echo "flat_timing: $spef is extracted" ;;
      esac
    done
    log=$work/$mode.$corner.log
    echo "flat_timing: timing $mode at $corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBS="$libs" CHECK_TREE=$tree \
      CHECK_TOP_NETLIST=$work/cdep_top.v CHECK_TILE_NETLIST=$work/cdep_tile.v \
      CHECK_TOP_SPEF=$top_spef CHECK_TILE_SPEF=$tile_spef CHECK_SDC=constraints/cdep_top.$mode.sdc \
      sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    result=$(grep '^flat: RESULT' "$log" | tail -n 1)
    [ $status -eq 0 ] && [ -n "$result" ] || { grep -m 5 -i error "$log"; fail "sta gave no result for $mode at $corner, see $log"; }
    grep -E '^Found .*unannotated|instances linked' "$log" | sed 's/^/flat_timing:   /'
    set -- $result
    setup_wns=$6
    setup_tns=$8
    hold_wns=${10}
    hold_tns=${12}
    echo "flat_timing:   setup WNS $setup_wns ns TNS $setup_tns ns, hold WNS $hold_wns ns TNS $hold_tns ns"
    grep '^flat: BOUNDARY' "$log" | while read -r _ _ delay direction slack endpoint; do
      check=setup
      [ "$delay" = min ] && check=hold
      echo "flat_timing:   worst $check path $(echo $direction | tr _ ' ') the partitions: $slack ns at $endpoint"
    done
    summary="$summary
flat_timing: $(printf '%-6s %-6s %9s %9s %9s %9s' $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns)"
    case "$setup_wns" in -*) failures="$failures, $mode $corner setup $setup_wns ns" ;; esac
    case "$hold_wns" in -*) failures="$failures, $mode $corner hold $hold_wns ns" ;; esac
  done
done

echo "$summary"
if [ -n "$failures" ]; then
  fail "negative slack:${failures#,}"
fi
echo "flat-timing PASS"
