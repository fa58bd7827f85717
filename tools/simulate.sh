#!/usr/bin/env bash
# Simulator hook
# Usage: tools/simulate.sh FILELIST TOP SEED
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 FILELIST TOP SEED" >&2
  exit 2
fi

# Fail with a distinct status when the simulator is missing
if ! command -v poppy >/dev/null 2>&1; then
  echo "simulator not found: poppy is not on PATH" >&2
  exit 127
fi

# Give files without a time unit the bench's unit
exec poppy sim -f "$1" --top "$2" --seed "$3" --timescale 1ns/1ps
