#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Usage: equiv.sh TOP SYNTH_DIR NETLIST OUT_DIR [--clock NAME] [--const PORT=VALUE]
#                 [--reset PORT=VALUE] [--remove OUTPUT] ..
top=$1
synth_dir=$2
netlist=$3
out_dir=$4
shift 4
clocks=""
constants=""
resets=""
removed=""
while [ $# -gt 0 ]; do
  case $1 in
    --clock) clocks="$clocks $2" ;;
    --const) constants="$constants $2" ;;
    --reset) resets="$resets $2" ;;
    --remove) removed="$removed $2" ;;
    *) echo "equiv: unknown option $1"; exit 5 ;;
  esac
  shift 2
done
[ -n "$clocks" ] || { echo "equiv: name at least one clock"; exit 5; }

command -v eqcheck >/dev/null || { echo "equiv: eqcheck is not on PATH"; exit 5; }
for file in "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$netlist"; do
  [ -s "$file" ] || { echo "equiv: missing $file"; exit 5; }
done

# Work in the real folder, with every input one folder below it
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$work/in/"
cp -r "$synth_dir/stages" "$work/in/stages"
cp "$netlist" "$work/in/netlist.v"

# Take removed outputs off both designs: out of the top's port list, and
# declared as plain wires
for port in $removed; do
  for design in "$work/in/reference.v" "$work/in/netlist.v"; do
    python3 - "$design" "$top" "$port" <<'EDIT'
import re, sys
path, top, port = sys.argv[1:]
text = open(path).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("equiv: no module %s in %s" % (top, path))
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("equiv: %s has no port %s" % (path, port))
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
wire = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
if wire.search(text):
    text = declaration.sub("", text, count=1)
else:
    text = declaration.sub(r"\1wire\2", text, count=1)
open(path, "w").write(text)
EDIT
  done
done

platform=/opt/orfs/flow/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries="'$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
# The four-SRAM derivative names its own macros in SYNTH_MACROS
for macro in ${SYNTH_MACROS:-RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
  libraries="$libraries, '$sram/lib/${macro}_slow_1p08V_125C.lib'"
done

clock_list=$(echo $clocks | sed -E "s/([^ ]+)/'\1'/g; s/ /, /g")
as_map() { echo $1 | sed -E "s/ +/, /g; s/([^ =,]+)=([01])/\1: \2/g"; }

# Let an x of the RTL match any value where the reference has one, as an
# index past the end of an array does
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$synth_dir/reference.findings" 2>/dev/null; then
  golden_x=dont_care
  echo "equiv: the RTL holds x values, see $synth_dir/reference.findings"
fi

# Write the job
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 3600
threads: 4
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
if [ -n "$constants" ]; then
  echo "constants: {$(as_map "$constants")}" >> "$work/job.yaml"
fi
if [ -n "$resets" ]; then
  echo "reset: {$(as_map "$resets")}" >> "$work/job.yaml"
  # Hold the resets for the specification's longest minimum, 8 cycles
  echo "reset_cycles: 8" >> "$work/job.yaml"
fi

echo "equiv: proving $netlist against the RTL of $top"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: PASS, equivalent" ;;
  1) echo "equiv: FAIL, not equivalent" ;;
  2) echo "equiv: FAIL, no answer within the budget" ;;
  *) echo "equiv: FAIL, exit $status" ;;
esac
exit $status
