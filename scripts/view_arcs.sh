#!/bin/sh
# The partition's earliest clock-to-output arrivals against its timing views and the top's early derate
set -u
cd "$(dirname "$0")/.."

database=${1:-}
views=${2:-}
work=build/checks/view_arcs
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "view-arcs FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "no partition database '$database'"
[ -d "$views" ] || fail "no views folder '$views'"
rm -rf "$work"
mkdir -p "$work"

for corner in slow fast typical; do
  variable=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
  libs=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/cdep_tile/config.mk" "print-$variable" \
    | sed -n "s/^$variable: //p")
  [ -n "$libs" ] || fail "no $corner Liberty from the flow's configuration"
  [ -f "$views/cdep_tile_$corner.spef" ] || fail "no $views/cdep_tile_$corner.spef"
  echo "view-arcs: arrivals at $corner"
  CHECK_CORNER=$corner CHECK_LIBS="$libs" CHECK_DATABASE=$database CHECK_SPEF=$views/cdep_tile_$corner.spef \
    CHECK_SDC=constraints/cdep_tile.func.sdc CHECK_ARRIVALS=$work/$corner.txt \
    openroad -no_init -no_splash -threads 1 -exit scripts/view_arcs.tcl > "$work/$corner.log" 2>&1 \
    || { tail -5 "$work/$corner.log"; fail "openroad stopped at $corner"; }
  grep '^view_arcs:' "$work/$corner.log" || fail "no arrivals written at $corner"
done

python3 scripts/view_arcs.py --views "$views" --arrivals "$work" --tile-sdc constraints/cdep_tile.func.sdc \
  --top-sdc constraints/cdep_top.func.sdc constraints/cdep_top.shift.sdc
