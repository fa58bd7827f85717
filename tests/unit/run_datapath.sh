#!/bin/sh
# Build and run the data-path unit testbenches with Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_datapath"
unit="$root/tests/unit"
rtl="$root/rtl"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL verilator not found on PATH"
  exit 1
fi

# List each bench with the files it needs
benches="
ifc_reset_sync:$rtl/ifc_reset_sync.sv
ifc_ingress:$rtl/ifc_ingress.sv
ifc_write_counter:$rtl/ifc_write_counter.sv
ifc_bulk_read:$unit/RM_IHPSG13_2P_256x32_c2_bm_bist.sv $rtl/ifc_sram_2p.sv $rtl/ifc_sync.sv $rtl/ifc_bulk_read.sv
ifc_farrow:$rtl/ifc_farrow.sv
ifc_combiner:$rtl/ifc_combiner.sv
ifc_weight_loop:$unit/sg13g2_slgcp_1.sv $rtl/ifc_clock_gate.sv $rtl/ifc_weight_loop.sv
"

failed=0

# Split on newlines only, since file lists hold spaces
old_ifs=$IFS
IFS='
'
for entry in $benches; do
  IFS=$old_ifs
  name=${entry%%:*}
  files=${entry#*:}
  echo "== $name"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY \
      --Mdir "$build/$name" --top-module "${name}_tb" -o sim \
      "$unit/${name}_tb.sv" $files > "$build/$name/build.log" 2>&1; then
    echo "FAIL $name did not build, see $build/$name/build.log"
    failed=1
    continue
  fi
  if ! "$build/$name/sim" > "$build/$name/run.log" 2>&1; then
    grep -E "FAIL|Error" "$build/$name/run.log" | head -5 || true
    echo "FAIL $name"
    failed=1
    continue
  fi
  if ! grep -q "^PASS ${name}_tb" "$build/$name/run.log"; then
    echo "FAIL $name ended without a pass line"
    failed=1
    continue
  fi
  grep -E "^${name}_tb: .*(checked|settings,|wait after)" "$build/$name/run.log" || true
  echo "PASS $name"
done
IFS=$old_ifs

if [ "$failed" -ne 0 ]; then
  echo "FAIL data-path unit testbenches"
  exit 1
fi
echo "PASS data-path unit testbenches"
