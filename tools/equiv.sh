#!/bin/bash
# Proves a layout's netlist equal to the RTL with eqcheck in functional mode:
# scan_en and test_mode are held at 0, as in the func constraints.
# Usage: equiv.sh LEVEL NETLIST STAGES_DIR "RTL FILES" "LIBERTY FILES" "BLACKBOXES" "CLOCKS" "ACTIVE-LOW RESETS"
set -euo pipefail
level=$1
netlist=$2
stages=$3
rtl=$4
libs=$5
boxes=$6
clocks=$7
resets=${8:-}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$(dirname "$netlist")")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

box_flags=""
for box in $boxes; do
    box_flags="$box_flags --blackbox $box"
done
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done

# the scan outputs exist only once the chains are stitched
gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*\n\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\n(\s*)output (\[\d+:0\]) scan_out;", r"\n\1wire \2 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

quoted_libs=$(printf "'%s', " $libs)
quoted_clocks=$(printf "'%s', " $clocks)
# Both designs start from their reset: a recoded state machine has no
# relation to the RTL's registers from an arbitrary power-up state.
reset_map=$(printf "%s: 0, " $resets)
reset_lines=""
if [ -n "$resets" ]; then
    reset_lines="reset: {${reset_map%, }}
reset_cycles: 3"
fi
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control="control_rule: off"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
$reset_lines
$control
YAML
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
