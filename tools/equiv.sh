#!/bin/bash
set -euo pipefail
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
stages=${EQUIV_STAGES:?EQUIV_STAGES names the synthesis stages folder}

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$1"
work=$(realpath "$1")
netlist=$(realpath "$2")
rtl=$3
cells=$4
macros=$5
rm -rf "$work/in"
mkdir -p "$work/in"

# The scan outputs are tied low in the RTL and carry the chains in the layout, so both sides lose them.
lib_args=()
for library in $cells $macros; do
  lib_args+=(--lib "$library")
done
$SYNTH ref --top sines_dtm "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; echo "equiv: no reference written"; exit 2; }
python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || { echo "equiv: the netlist was not prepared"; exit 2; }
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module\s+sines_dtm\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ");", text, count=1)
text, outputs = re.subn(r"\boutput\s+(\[18:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equiv: scan_out not found in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# Where the reference leaves a value open (an x, as a read past the end of a buffer of 9 entries), the netlist
# may hold any value there.
golden_x=free
if grep -q "UTIL-014.*\bx " "$work/ref.log"; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " $cells $macros | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sines_dtm'
verilog_design2_top: 'sines_dtm'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'fab_clk', 'cfg_clk', 'probe_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equiv: $netlist is equal to the RTL" ;;
  1) echo "equiv: $netlist differs from the RTL"; exit 1 ;;
  *) echo "equiv: no verdict on $netlist (exit $status)"; exit 2 ;;
esac
