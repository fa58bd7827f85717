#!/usr/bin/env bash
# Simulator hook for runs with the kit's models
# Usage: tools/simulate_models.sh rtl|netlist FILELIST TOP SEED
set -euo pipefail

if [ $# -ne 4 ] || [[ "$1" != rtl && "$1" != netlist ]]; then
  echo "usage: $0 rtl|netlist FILELIST TOP SEED" >&2
  exit 2
fi
kind=$1

# Fail with a distinct status when the simulator is missing
if ! command -v poppy >/dev/null 2>&1; then
  echo "simulator not found: poppy is not on PATH" >&2
  exit 127
fi

# Take the SRAMs' functional model, without its timing checks, and give
# files without a time unit the bench's unit
options=(--timescale 1ns/1ps +define+FUNCTIONAL)

# Run a netlist with zero-delay cells and without the cells' timing checks
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

exec poppy sim -f "$2" --top "$3" --seed "$4" "${options[@]}"
