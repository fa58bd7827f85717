#!/usr/bin/env bash
# Scan shift through every chain
# Usage: tests/scan_shift.sh NETLIST [CHAIN_FILE]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [CHAIN_FILE]" >&2
  exit 2
fi
netlist=$1
chain_file=${2:-}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the inputs
hook=tools/simulate_models.sh
[ -x "$hook" ] || fail "$hook is missing"
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$chain_file" ]; then
  [ -f "$chain_file" ] || fail "no chain file $chain_file"
elif [ -f build/flow/scan_chains.txt ]; then
  chain_file=build/flow/scan_chains.txt
fi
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

# Trace the chains in the netlist, held to the chain file if there is one
echo "tracing the chains of $netlist${chain_file:+ against $chain_file}"
work=build/checks/scan_shift
mkdir -p "$work"
status=0
python3 tests/scan_chain_lengths.py "$netlist" ${chain_file:+--chains "$chain_file"} \
  > "$work/chains.log" || status=$?
cat "$work/chains.log"
[ "$status" -eq 0 ] || fail "the chains could not be traced"
read -r -a lengths < <(sed -n 's/^lengths: //p' "$work/chains.log")
read -r -a inverting < <(sed -n 's/^inverting: //p' "$work/chains.log")
[ ${#lengths[@]} -eq 8 ] || fail "expected eight chain lengths"
[ ${#inverting[@]} -eq 8 ] || fail "expected the inversion of eight chains"

# List the netlist, the models and the bench, with each chain's length
# and inversion
{
  echo "$netlist"
  printf '%s\n' "${models[@]}"
  echo tests/scan_shift_tb.sv
  for chain in "${!lengths[@]}"; do
    echo "+length_$chain=${lengths[$chain]}"
    echo "+invert_$chain=${inverting[$chain]}"
  done
} > "$work/files.f"

# Shift the patterns, stopped after 30 minutes
echo "shifting patterns through chains of ${lengths[*]} flops"
status=0
timeout 1800 "$hook" netlist "$work/files.f" scan_shift_tb 1 > "$work/run.log" 2>&1 || status=$?
grep -E '^(shifting| *chain| *[0-9]+ |SCAN SHIFT)' "$work/run.log" || true
if [ "$status" -eq 127 ]; then
  fail "simulator not installed"
fi
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 1800 s"
fi
grep -q '^ *chain ' "$work/run.log" || fail "no table in $work/run.log (exit status $status)"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || fail "no pass line from the bench, see $work/run.log"
echo "SCAN SHIFT PASS: 8 chains of ${lengths[*]} flops"
