#!/usr/bin/env bash
# Unit testbenches
# Usage: tests/unit/run.sh [NAME ...]
# UNIT_RTL names another RTL folder, such as a changed copy.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${UNIT_RTL:-rtl}
unit=tests/unit
build=build/unit
seed=${UNIT_SEED:-1}
mkdir -p "$build"

# Stand-ins for the kit's cells and macros
cells="$unit/sg13g2_slgcp_1.sv $unit/sg13g2_mux2_2.sv $unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $unit/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
gate="$unit/sg13g2_slgcp_1.sv $rtl/ifc_clock_gate.sv"
acquisition="$rtl/ifc_pkg.sv $gate $rtl/ifc_sram_1p.sv $unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $rtl/ifc_snapshot.sv"
bank="$acquisition $rtl/ifc_correlator_lane.sv $rtl/ifc_correlator_bank.sv $rtl/ifc_peak_search.sv"
design=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") || exit 1

# Name, top module, sources and options of each bench
benches=(
  "reset_sync|ifc_reset_sync_tb|$rtl/ifc_reset_sync.sv"
  "ingress|ifc_ingress_tb|$rtl/ifc_ingress.sv"
  "write_counter|ifc_write_counter_tb|$rtl/ifc_write_counter.sv"
  "bulk_read|ifc_bulk_read_tb|$unit/RM_IHPSG13_2P_256x32_c2_bm_bist.sv $rtl/ifc_sram_2p.sv $rtl/ifc_sync.sv $rtl/ifc_bulk_read.sv"
  "farrow|ifc_farrow_tb|$rtl/ifc_farrow.sv"
  "combiner|ifc_combiner_tb|$rtl/ifc_combiner.sv"
  "weight_loop|ifc_weight_loop_tb|$gate $rtl/ifc_weight_loop.sv"
  "correlator_lane|ifc_correlator_lane_tb|$rtl/ifc_pkg.sv $gate $rtl/ifc_correlator_lane.sv"
  "snapshot|ifc_snapshot_tb|$acquisition"
  "bank_L2|ifc_correlator_bank_tb|-GLANES=2 $bank"
  "bank_L3|ifc_correlator_bank_tb|-GLANES=3 $bank"
  "bank_L4|ifc_correlator_bank_tb|-GLANES=4 $bank"
  "bank_L5|ifc_correlator_bank_tb|-GLANES=5 $bank"
  "delay_loop|ifc_delay_loop_tb|$rtl/ifc_delay_loop.sv"
  "power_detect|ifc_power_detect_tb|$rtl/ifc_power_detect.sv"
  "supervisor|ifc_supervisor_tb|$rtl/ifc_pkg.sv $rtl/ifc_supervisor.sv"
  "ring_node|ifc_ring_node_tb|$rtl/ifc_pkg.sv $rtl/ifc_sync.sv $gate $rtl/ifc_ring_node.sv $rtl/ifc_registers.sv $rtl/ifc_settings_sync.sv"
  "smoke|cuyahoga_ifc_smoke_tb|$design $cells"
)

passed=0
failed=0
ran=0
for entry in "${benches[@]}"; do
  IFS='|' read -r name top sources <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  ran=$((ran + 1))

  # Write the file list and run the bench
  echo "== $name"
  list=$build/$name.f
  printf '%s\n' $sources "$unit/$top.sv" > "$list"
  log=$build/$name.log
  timeout 900 tools/simulate.sh "$list" "$top" "$seed" > "$log" 2>&1
  status=$?

  # Pass only on exit status 0 and the bench's own pass line
  if [ $status -eq 0 ] && grep -Eq "^(PASS $top|$top PASS)\$" "$log"; then
    grep -E "checked|passes|PASS" "$log" | tail -n 3
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep -E "FAIL|rror" "$log" | head -n 5
    echo "FAIL $name: exit status $status, see $log"
    failed=$((failed + 1))
  fi
done

if [ $ran -eq 0 ]; then
  echo "FAIL unit testbenches: no bench matches $*"
  exit 1
fi
echo "unit testbenches: $passed passed, $failed failed"
[ $failed -eq 0 ]
