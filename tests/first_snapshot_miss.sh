#!/usr/bin/env bash
# First-snapshot miss on release 1.2
# Usage: tests/first_snapshot_miss.sh [--sources DIR] [--patch BENCH_PATCH] [--work DIR] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

default_sources=build/eco/src
sources=$default_sources
patch_file=eco/first_snapshot_bench.patch
work=build/checks/first_snapshot_miss
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --sources) sources=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--sources DIR] [--patch BENCH_PATCH] [--work DIR] [--seed N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FIRST SNAPSHOT MISS FAIL: $*"
  exit 1
}

# Check the inputs
hook=tools/simulate.sh
[ -x "$hook" ] || fail "$hook is missing"
[ -f "$patch_file" ] || fail "no bench patch $patch_file"
if [ "$sources" = "$default_sources" ] && [ ! -d "$sources" ]; then
  echo "first-snapshot miss: making the release 1.2 sources"
  make eco-sources > /dev/null || fail "make eco-sources failed"
fi
[ -d "$sources/rtl" ] || fail "no rtl/ in $sources"
[ -f "$sources/tb/cuyahoga_ifc_tb.sv" ] || fail "no tb/cuyahoga_ifc_tb.sv in $sources"

# Copy the sources and patch the bench alone
copy=$work/src
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources/rtl" "$sources/tb" "$copy/"
echo "first-snapshot miss: RTL from $sources, bench patched with $patch_file"
patch -p1 --forward --batch --no-backup-if-mismatch -d "$copy" < "$patch_file" > "$work/patch.log" 2>&1 ||
  fail "$patch_file does not apply to the bench of $sources, see $work/patch.log"

# List the design with the unit benches' stand-ins for cells and macros
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in json.load(open("design.json"))["files"]))' "$copy")
[ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
list=$work/acquire.f
printf '%s\n' "${design[@]}" \
  tests/unit/sg13g2_slgcp_1.sv tests/unit/sg13g2_mux2_2.sv \
  tests/unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv tests/unit/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  "$copy/tb/cuyahoga_ifc_tb.sv" +test=acquire > "$list"

# Run the acquire test, stopped after 5 minutes
log=$work/acquire.log
echo "first-snapshot miss: acquire run, seed $seed"
status=0
timeout 300 "$hook" "$list" cuyahoga_ifc_tb "$seed" > "$log" 2>&1 || status=$?
grep -E 'phase [0-9]+:|converter reset phases' "$log" || true
if [ "$status" -eq 127 ]; then
  fail "simulator not installed"
fi
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 300 s"
fi
if [ "$status" -ne 0 ]; then
  fail "simulation ended with status $status, see $log"
fi

# Insist on a failing bench whose only errors are phases that missed output 9
grep -q '^BENCH \(PASS\|FAIL\)$' "$log" || fail "no verdict from the bench, see $log"
grep -q '^BENCH FAIL$' "$log" || fail "the bench passed, so no converter reset phase missed output 9"
count_line=$(grep -E 'first snapshot from output 9: [0-9]+ of [0-9]+ converter reset phases failed' "$log" || true)
[ -n "$count_line" ] || fail "no count of failing phases in $log"
failed=$(sed -E 's/.*: ([0-9]+) of ([0-9]+) .*/\1/' <<< "$count_line")
phases=$(sed -E 's/.*: ([0-9]+) of ([0-9]+) .*/\2/' <<< "$count_line")
echo "first-snapshot miss: $failed of $phases phases failed"
[ "$failed" -ge 1 ] || fail "the count shows no failing phase"
missed=$(grep -cE '^ERROR at .*: phase [0-9]+: (first snapshot from|no CONFIRM)' "$log" || true)
[ "$missed" -eq "$failed" ] || fail "$missed phase errors against a count of $failed, see $log"
others=$(grep '^ERROR at ' "$log" | grep -vE ': phase [0-9]+: (first snapshot from|no CONFIRM)' || true)
if [ -n "$others" ]; then
  echo "$others"
  fail "the bench failed on more than the first snapshot, see $log"
fi
echo "FIRST SNAPSHOT MISS PASS: $failed of $phases converter reset phases start the first snapshot late"
