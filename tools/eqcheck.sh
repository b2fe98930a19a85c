#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, scan held off
set -euo pipefail

: "${EQUIVALENCE_DIR:?}" "${NETLIST:?}" "${STAGES:?}" "${RTL_FILES:?}" "${PDK_ROOT:?}"
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-8}
top=rbs_top
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
job_libs="'$cells'"
for macro in 2P_512x32 1P_512x32 1P_512x64 1P_512x16 2P_256x32; do
  macro_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  macro_libs+=(--lib "$macro_lib")
  job_libs="$job_libs, '$macro_lib'"
done

# Work in the real folder, with the inputs one folder below, as eqcheck refuses links and inputs beside it
mkdir -p "$EQUIVALENCE_DIR/in"
work=$(readlink -f "$EQUIVALENCE_DIR")
rm -rf "$work/in/stages" "$work/pass"
cp -r "$(readlink -f "$STAGES")" "$work/in/stages"
includes=()
for include in ${RTL_INCLUDES:-}; do
  includes+=(-I "$include")
done

# Write the reference without the scan outputs, which the RTL ties to 0
echo "eqcheck: writing the reference"
$GATESYN ref --top $top --lib "$cells" "${macro_libs[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${includes[@]}" $RTL_FILES 2>&1 | tail -3

# Copy the netlist with the scan outputs turned into inner wires
echo "eqcheck: copying $NETLIST without scan_out"
python3 - "$NETLIST" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + " scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF

# Hold scan enable at 0 and list every clock
# With three clocks the pulse rule is off, so glitches and crossings are left to other checks. Reads
# past the end of an array are x in the reference (its findings list them), so x is taken as free.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$job_libs]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_cfg', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "eqcheck: proving $NETLIST against the RTL"
cd "$work"
status=0
$EQCHECK --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck: not proved (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "eqcheck: netlist equals the RTL with scan_en at 0"
