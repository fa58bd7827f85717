#!/usr/bin/env bash
# Four-state reset check
# Usage: tests/four_state.sh [--netlist NETLIST] [--design DESIGN_JSON] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
design=design.json
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist NETLIST] [--design DESIGN_JSON] [--seed N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# Check the inputs
hook=tools/simulate_models.sh
[ -x "$hook" ] || fail "$hook is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no kit model $file"
done

# List the design: the RTL of the design description, or a netlist
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  kind=netlist
  sources=("$netlist")
else
  [ -f "$design" ] || fail "no design description $design"
  kind=rtl
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  [ ${#sources[@]} -gt 0 ] || fail "$design lists no files"
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

work=build/checks/four_state/$kind
mkdir -p "$work"
printf '%s\n' "${sources[@]}" "${models[@]}" tests/four_state_tb.sv > "$work/files.f"
echo "four-state run of the $kind: ${#sources[@]} design files, seed $seed"

# Run the bench, stopped after 15 minutes
status=0
timeout 900 "$hook" "$kind" "$work/files.f" four_state_tb "$seed" > "$work/run.log" 2>&1 || status=$?
grep -E 'ns: |^ *(output|dem_out|ring_out|scan_out)|FOUR STATE' "$work/run.log" || true
if [ "$status" -eq 127 ]; then
  fail "simulator not installed"
fi
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 900 s"
fi

# Insist on the table and the bench's own verdict
grep -q '^ *output ' "$work/run.log" || fail "no table in $work/run.log (exit status $status)"
if [ "$status" -ne 0 ]; then
  fail "simulation ended with status $status, see $work/run.log"
fi
grep -q '^FOUR STATE PASS$' "$work/run.log" || fail "no pass line from the bench, see $work/run.log"
echo "FOUR STATE PASS: $kind"
