#!/bin/sh
# Front end unit test at LANES 2, 3 and 4; pass +bad to see it fail
set -u
cd "$(dirname "$0")/../.."
build=build/front
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
extra="${1:-}"
status=0
mkdir -p "$build"

for lanes in 2 3 4; do
  echo "front: building LANES=$lanes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -GLANES=$lanes --top-module front_tb -Mdir "$build/lanes$lanes" \
    tb/cdep_model_pkg.sv \
    rtl/tile/cdep_clock_gate.v "$kit" \
    rtl/tile/cdep_ptcl_queue.v rtl/tile/cdep_splitter.v rtl/tile/cdep_flux.v rtl/tile/cdep_comp_pipe.v \
    tests/front/front_tb.sv > "$build/lanes$lanes.build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/lanes$lanes.build.log"
    echo "front: LANES=$lanes build FAIL"
    status=1
    continue
  fi
  echo "front: running LANES=$lanes"
  "$build/lanes$lanes/Vfront_tb" +verilator+quiet $extra > "$build/lanes$lanes.log" 2>&1
  grep -E "^front:|FAIL" "$build/lanes$lanes.log" | head -40
  if [ "$(grep -E '^(PASS|FAIL)' "$build/lanes$lanes.log" | tail -n 1)" != "PASS" ]; then
    echo "front: LANES=$lanes FAIL"
    status=1
  else
    echo "front: LANES=$lanes PASS"
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
