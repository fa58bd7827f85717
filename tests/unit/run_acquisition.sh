#!/bin/bash
# Unit benches of the acquisition and loop modules
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_acquisition
rtl=$root/rtl
unit=$root/tests/unit

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator is not on PATH"
  exit 1
fi
mkdir -p "$build" || exit 1

cells="$rtl/ifc_pkg.sv $rtl/ifc_clock_gate.sv $rtl/ifc_sram_1p.sv $unit/sg13g2_slgcp_1.sv $unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"
failures=0

# Build one bench and run it; the last line of its log must be its PASS line
run_bench() {
  local name=$1
  local bench=$2
  shift 2
  local folder=$build/$name
  echo "== $name"
  rm -rf "$folder"
  if ! verilator --binary --timing -j 4 -Wno-WIDTH -Wno-UNUSEDPARAM --Mdir "$folder" --top-module "$bench" "$@" -o sim > "$folder.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $folder.build.log"
    failures=$((failures + 1))
    return
  fi
  timeout 600 "$folder/sim" > "$folder.log" 2>&1
  local status=$?
  grep -v '^-' "$folder.log" | grep -v '^$' | tail -n 12
  if [ $status -ne 0 ] || ! grep -q "^PASS $bench" "$folder.log"; then
    echo "FAIL $name: exit status $status"
    failures=$((failures + 1))
  fi
}

run_bench lane ifc_correlator_lane_tb $cells $rtl/ifc_correlator_lane.sv $unit/ifc_correlator_lane_tb.sv
run_bench snapshot ifc_snapshot_tb $cells $rtl/ifc_snapshot.sv $unit/ifc_snapshot_tb.sv
for lanes in 2 3 4 5; do
  run_bench bank_L$lanes ifc_correlator_bank_tb -GLANES=$lanes $cells $rtl/ifc_snapshot.sv $rtl/ifc_correlator_lane.sv \
    $rtl/ifc_correlator_bank.sv $rtl/ifc_peak_search.sv $unit/ifc_correlator_bank_tb.sv
done
run_bench delay_loop ifc_delay_loop_tb $rtl/ifc_delay_loop.sv $unit/ifc_delay_loop_tb.sv
run_bench power_detect ifc_power_detect_tb $rtl/ifc_power_detect.sv $unit/ifc_power_detect_tb.sv
run_bench supervisor ifc_supervisor_tb $rtl/ifc_pkg.sv $rtl/ifc_supervisor.sv $unit/ifc_supervisor_tb.sv

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures unit benches failed"
  exit 1
fi
echo "PASS: all acquisition unit benches"
