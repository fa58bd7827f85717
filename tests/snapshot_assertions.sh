#!/usr/bin/env bash
# Snapshot macro assertions on broken copies of the derivative
# Usage: tests/snapshot_assertions.sh
# DERIVATIVE_RTL names another RTL folder to copy.
set -uo pipefail
cd "$(dirname "$0")/.."

source_rtl=${DERIVATIVE_RTL:-build/grade_4sram/src/rtl}
work=build/snapshot_assertions
if [ ! -f "$source_rtl/ifc_snapshot.sv" ]; then
  echo "FAIL snapshot assertions: no derivative RTL in $source_rtl (make GRADE=4sram derivative-sources)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Messages of the four assertions
messages=(
  "ifc_snapshot: a snapshot macro was read in two successive cycles"
  "ifc_snapshot: a write-through was issued to a snapshot macro"
  "ifc_snapshot: a snapshot macro was accessed in test mode"
  "ifc_snapshot: a read register loaded other than two cycles after its read"
)

# Name, file, edit and expected message of each copy. Every broken copy
# must fail the bench with its own assertion and no other.
copies=(
  "unbroken|||-1"
  "no_pass_gap|ifc_correlator_bank.sv|s/pass_gap <= 1'b1;/pass_gap <= 1'b0;/|0"
  "write_through|ifc_sram_1p.sv|s/assign macro_read_enable = !write;/assign macro_read_enable = 1'b1;/|1"
  "no_test_gate|ifc_sram_1p.sv|s/assign macro_enable = enable \&\& !test_mode;/assign macro_enable = enable;/|2"
  "early_load|ifc_snapshot.sv|s/_load = \([a-z]*\)_read_delay\[1\];/_load = \1_read_delay[0];/|3"
)

failed=0
for entry in "${copies[@]}"; do
  IFS='|' read -r name file edit expected <<< "$entry"
  echo "== $name"

  # Copy the RTL and break one rule
  rtl=$work/$name/rtl
  mkdir -p "$work/$name"
  cp -r "$source_rtl" "$rtl"
  if [ -n "$file" ]; then
    sed -i "$edit" "$rtl/$file"
    if cmp -s "$source_rtl/$file" "$rtl/$file"; then
      echo "FAIL $name: the edit matched nothing in $file"
      failed=$((failed + 1))
      continue
    fi
    diff "$source_rtl/$file" "$rtl/$file" | grep '^[<>]'
  fi

  # Run the unit bench on the copy
  UNIT_RTL=$rtl UNIT_BUILD=$work/$name tests/unit/run_4sram.sh > "$work/$name/run.log" 2>&1
  status=$?
  log=$work/$name/ifc_snapshot_4sram_tb.log
  if [ ! -s "$log" ]; then
    tail -n 3 "$work/$name/run.log"
    echo "FAIL $name: the bench did not run"
    failed=$((failed + 1))
    continue
  fi

  # Count each assertion's messages
  verdict=pass
  for index in "${!messages[@]}"; do
    count=$(grep -cF "${messages[$index]}" "$log")
    if [ "$index" -eq "$expected" ]; then
      echo "   ${messages[$index]}: $count"
      [ "$count" -gt 0 ] || verdict=fail
    elif [ "$count" -gt 0 ]; then
      echo "   unexpected: ${messages[$index]}: $count"
      verdict=fail
    fi
  done

  # The unbroken copy passes, a broken one fails
  if [ "$expected" -lt 0 ]; then
    [ $status -eq 0 ] || verdict=fail
  else
    [ $status -ne 0 ] || verdict=fail
    grep -m 1 -F "${messages[$expected]}" "$log" | sed 's/^/   first: /'
  fi
  if [ $verdict = pass ]; then
    echo "PASS $name"
  else
    tail -n 3 "$work/$name/run.log"
    echo "FAIL $name: bench exit status $status, see $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL snapshot assertions: $failed of ${#copies[@]} copies"
  exit 1
fi
echo "PASS snapshot assertions: ${#copies[@]} copies"
