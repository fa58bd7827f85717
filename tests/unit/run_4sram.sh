#!/usr/bin/env bash
# Four-SRAM snapshot unit testbench
# Usage: tests/unit/run_4sram.sh
# UNIT_RTL names the derivative's RTL folder or a changed copy of it,
# UNIT_BUILD the folder for the file list and log.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${UNIT_RTL:-build/grade_4sram/src/rtl}
build=${UNIT_BUILD:-build/unit_4sram}
seed=${UNIT_SEED:-1}
unit=tests/unit
top=ifc_snapshot_4sram_tb

# Fail when the derivative's sources have not been assembled
if [ ! -f "$rtl/ifc_snapshot.sv" ] || ! grep -q "RM_IHPSG13_1P_512x32_c2_bm_bist" "$rtl/ifc_sram_1p.sv"; then
  echo "FAIL $top: $rtl holds no four-SRAM snapshot unit (make GRADE=4sram derivative-sources)"
  exit 1
fi
mkdir -p "$build"

# Write the file list
list=$build/$top.f
log=$build/$top.log
printf '%s\n' "$rtl/ifc_pkg.sv" "$unit/sg13g2_slgcp_1.sv" "$rtl/ifc_clock_gate.sv" \
  "$unit/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" "$rtl/ifc_sram_1p.sv" "$rtl/ifc_snapshot.sv" \
  "$rtl/ifc_correlator_lane.sv" "$rtl/ifc_correlator_bank.sv" "$rtl/ifc_peak_search.sv" \
  "$unit/$top.sv" > "$list"

# Run the bench
echo "== snapshot_4sram on $rtl, seed $seed"
timeout 300 tools/simulate.sh "$list" "$top" "$seed" > "$log" 2>&1
status=$?

# Pass only on exit status 0, the bench's pass line and no assertion message
if [ $status -eq 0 ] && grep -q "^PASS $top\$" "$log" && ! grep -q "ifc_snapshot: " "$log"; then
  grep -E "^(sweep|tracking|test_mode|four-SRAM)" "$log"
  echo "PASS snapshot_4sram"
  exit 0
fi
grep -E "ifc_snapshot: |ERROR|FAIL|rror" "$log" | head -n 8
echo "FAIL snapshot_4sram: exit status $status, see $log"
exit 1
