#!/usr/bin/env bash
# Ring and transfer unit benches
# Usage: tests/unit/run_control.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../.."

seed="${1:-1}"
build=build/unit_control
mkdir -p "$build"

# Build and run one bench
run_bench() {
  local top=$1
  shift
  echo "building $top"
  verilator --binary --timing -j 4 --timescale 1ns/1ps --Mdir "$build/$top" \
    --top-module "$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "$top: build failed, see $build/$top.build.log"; exit 1; }
  echo "running $top (seed $seed)"
  "$build/$top/V$top" +verilator+seed+"$seed" | tee "$build/$top.log"
  grep -q "^$top PASS\$" "$build/$top.log" || { echo "$top: no pass line"; exit 1; }
}

run_bench ifc_ring_node_tb \
  rtl/ifc_pkg.sv rtl/ifc_sync.sv rtl/ifc_clock_gate.sv tests/unit/sg13g2_slgcp_1.sv \
  rtl/ifc_ring_node.sv rtl/ifc_registers.sv rtl/ifc_settings_sync.sv \
  tests/unit/ifc_ring_node_tb.sv

# Whole top with the stand-ins for kit cells and macros
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
run_bench cuyahoga_ifc_smoke_tb \
  $design_files \
  tests/unit/sg13g2_slgcp_1.sv tests/unit/sg13g2_mux2_2.sv \
  tests/unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv tests/unit/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tests/unit/cuyahoga_ifc_smoke_tb.sv

echo "control unit benches pass"
