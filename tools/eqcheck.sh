#!/bin/sh
# eqcheck: a level's netlist after global placement, scan chains stitched, against its RTL
# Usage: tools/eqcheck.sh TOP BUILD_AREA ODB "SOURCES"; run from the project root.
set -e
top=$1
area=$2
odb=$3
sources=$4

# eqcheck refuses paths through the build link and inputs in its working folder
work=$(realpath -m "$area")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# EQCHECK_SRAMS names the SRAM views of a level with other macros
srams=${EQCHECK_SRAMS:-$(ls "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x*_c2_bm_bist_slow_1p08V_125C.lib)}

# Netlist of the layout; the scan outputs are taken off a copy, since the RTL ties them low
cat > "$work/netlist.tcl" <<TCL
read_db $odb
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $work/layout.v
TCL
${LAYPNR:-laypnr} -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1
python3 - "$work/layout.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\s*output\s*(\[\d+:\d+\])?\s*scan_out\s*;", "\n wire \\1 scan_out;", text, count=1)
text = re.sub(r"(module\s+\S+\s*\([^)]*?)\s*,?\s*scan_out\s*(,?)", lambda m: m.group(1) + (m.group(2) and ","), text, count=1)
open(sys.argv[2], "w").write(text)
PY

# Reference from the RTL, without the scan outputs
libs=""
for lib in $kit $srams; do
    libs="$libs --lib $lib"
done
${GATESYN:-gatesyn} ref --top "$top" $libs --remove-port scan_out --findings "$work/ref.findings" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

liberty=$(printf "'%s', " $kit $srams | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$(realpath -m "$area")/synth/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: ${THREADS:-4}
YAML

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
