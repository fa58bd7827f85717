#!/usr/bin/env bash
# Reacquire command from IDLE
# Usage: tests/reacquire_miss.sh [--sources DIR] [--patch BENCH_PATCH] [--mended] [--rtl-patch RTL_PATCH]
#                                [--period NS] [--work DIR] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--sources DIR] [--patch BENCH_PATCH] [--mended] [--rtl-patch RTL_PATCH] [--period NS] [--work DIR] [--seed N]"
sources=build/metal/src
patch_file=eco/reacquire_bench.patch
rtl_patch=eco/reacquire_rtl.patch
mended=0
period=
work=build/checks/reacquire_miss
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --sources) sources=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --mended) mended=1; shift ;;
    --rtl-patch) rtl_patch=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "REACQUIRE MISS FAIL: $*"
  exit 1
}

# Check the inputs
hook=tools/simulate.sh
[ -x "$hook" ] || fail "$hook is missing"
command -v patch > /dev/null || fail "patch is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"
[ -f "$patch_file" ] || fail "no bench patch $patch_file"
if [ "$mended" -eq 1 ]; then
  [ -f "$rtl_patch" ] || fail "no RTL patch $rtl_patch"
fi
if [ -n "$period" ] && ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  fail "clk_core period $period is not a number of ns"
fi
[ -d "$sources/rtl" ] || fail "no rtl/ in $sources (make metal-sources, eco-sources or GRADE=4sram derivative-sources builds it)"
[ -f "$sources/tb/cuyahoga_ifc_tb.sv" ] || fail "no tb/cuyahoga_ifc_tb.sv in $sources"

# Copy the sources and patch the bench
# Apply without fuzz, so that the check cannot land elsewhere unnoticed.
copy=$work/src
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources/rtl" "$sources/tb" "$copy/"
echo "reacquire miss: RTL from $sources, bench patched with $patch_file"
patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$patch_file" > "$work/patch.log" 2>&1 ||
  fail "$patch_file does not apply to the bench of $sources, see $work/patch.log"

# Mend the RTL on request
if [ "$mended" -eq 1 ]; then
  echo "reacquire miss: RTL mended with $rtl_patch"
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$rtl_patch" >> "$work/patch.log" 2>&1 ||
    fail "$rtl_patch does not apply to the RTL of $sources, see $work/patch.log"
fi

# List the design with the unit benches' stand-ins for the cells and macros it uses
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in json.load(open("design.json"))["files"]))' "$copy")
[ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
models=()
for model in tests/unit/sg13g2_*.sv tests/unit/RM_IHPSG13_*.sv; do
  if grep -qw "$(basename "$model" .sv)" "$copy"/rtl/*.sv; then
    models+=("$model")
  fi
done
[ ${#models[@]} -gt 0 ] || fail "no stand-ins in tests/unit for the cells and macros of $sources"
plusargs=(+test=registers)
if [ -n "$period" ]; then
  plusargs+=("+period_ns=$period")
fi
list=$work/registers.f
printf '%s\n' "${design[@]}" "${models[@]}" "$copy/tb/cuyahoga_ifc_tb.sv" "${plusargs[@]}" > "$list"

# Run the registers test, stopped after 5 minutes
log=$work/registers.log
echo "reacquire miss: registers run, ${plusargs[*]}, seed $seed"
status=0
timeout 300 "$hook" "$list" cuyahoga_ifc_tb "$seed" > "$log" 2>&1 || status=$?
if [ "$status" -eq 127 ]; then
  fail "simulator not installed"
fi
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 300 s"
fi
if [ "$status" -ne 0 ]; then
  fail "simulation ended with status $status, see $log"
fi
grep -E 'clk_core period|reacquire from IDLE|^registers: |^BENCH ' "$log" || true

# Insist on both cases of the check in the log
grep -q '^BENCH \(PASS\|FAIL\)$' "$log" || fail "no verdict from the bench, see $log"
for control in 0000 0011; do
  grep -q "reacquire from IDLE with CONTROL $control: ACQUISITIONS" "$log" ||
    fail "the bench did not reach the case with CONTROL $control, see $log"
done

# Mended RTL: insist on a passing bench
if [ "$mended" -eq 1 ]; then
  grep -q '^BENCH PASS$' "$log" || fail "the bench failed on the mended RTL, see $log"
  ! grep -q '^ERROR' "$log" || fail "the simulator reported errors on the mended RTL, see $log"
  echo "REACQUIRE MISS PASS: one start for each reacquire write from IDLE on the mended RTL of $sources"
  exit 0
fi

# Released RTL: insist on a failing bench whose only errors are both cases
grep -q '^BENCH FAIL$' "$log" || fail "the bench passed, so a reacquire write from IDLE counted one start"
for control in 0000 0011; do
  grep -qE "^ERROR at .*: reacquire from IDLE: CONTROL $control then 0101, ACQUISITIONS rose by [0-9]+, expected 1$" "$log" ||
    fail "the case with CONTROL $control did not fail, see $log"
done
others=$(grep '^ERROR' "$log" | grep -vE ': reacquire from IDLE: CONTROL (0000|0011) then 0101, ACQUISITIONS rose by' || true)
if [ -n "$others" ]; then
  echo "$others"
  fail "the bench failed on more than the reacquire write from IDLE, see $log"
fi
echo "REACQUIRE MISS PASS: neither reacquire write from IDLE counts as one start on the RTL of $sources"
