#!/bin/bash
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
synthesized=$(dirname "$stages")/synth.v

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$(dirname "$netlist")")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"
echo error > "$work/result"

box_flags=""
for box in $boxes; do
    box_flags="$box_flags --blackbox $box"
done
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done

# the scan outputs exist only once the chains are stitched, and array bits are named as in synthesis
gatesyn ref --names slang --top "$level" $lib_flags $box_flags --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# The proof takes the reference's x as a don't-care, so every source of x
# must be one of those listed; a new one stops the proof.
x_sources=${EQUIV_X_SOURCES:-tools/equiv_x_sources.txt}
grep -E "^x |can pass the end of" "$work/findings.txt" | sort > "$work/x_sources.txt" || true
if ! sort "$x_sources" | diff - "$work/x_sources.txt" > "$work/x_sources.diff"; then
    echo "equiv: the sources of x differ from $x_sources:"
    cat "$work/x_sources.diff"
    exit 1
fi
python3 - "$level" "$synthesized" "$work/in/synth.v" "$netlist" "$work/in/net.v" <<'PY'
import re, sys
top = sys.argv[1]
for source, target in ((sys.argv[2], sys.argv[3]), (sys.argv[4], sys.argv[5])):
    text = open(source).read()
    start = re.search(r"^module %s\s*\(" % re.escape(top), text, re.M).start()
    body = text[start:]
    body = re.sub(r",\s*\n?\s*scan_out\)", ")", body, count=1)
    body = re.sub(r"\bscan_out,\s*", "", body, count=1)
    body = re.sub(r"\n(\s*)output (\[\d+:0\]) scan_out;", r"\n\1wire \2 scan_out;", body, count=1)
    # A spare flop's Q reaches only the next scan input of its chain, which
    # scan_en at 0 keeps from every register, but eqcheck refuses a pin that
    # rests on a register without a partner. Its Q is cut and its loads take 0.
    spare_nets = []
    def cut(match):
        spare_nets.append(match.group(2).strip())
        return match.group(1) + ".Q()"
    body = re.sub(r"(\n\s*sg13g2_\w+\s+spare_\w+\s*\([^;]*?)\.Q\(([^()]*)\)", cut, body)
    for net in spare_nets:
        body = re.sub(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)", r".\1(1'b0)", body)
        body = re.sub(r"\n\s*wire\s+" + re.escape(net) + r"\s*;", "", body)
    if spare_nets:
        print(f"equiv: {len(spare_nets)} spare flops' scan outputs cut in {target}")
    open(target, "w").write(text[:start] + body)
PY

quoted_libs=$(printf "'%s', " $libs)
quoted_clocks=$(printf "'%s', " $clocks)
# Both designs start from their reset: a recoded state machine has no
# relation to the RTL's registers from an arbitrary power-up state.
reset_map=$(printf "%s: 0, " $resets)
reset_lines=""
if [ -n "$resets" ]; then
    reset_lines="reset: {${reset_map%, }}
reset_cycles: 3
unset_registers: chosen_after_reset"
fi
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control="control_rule: off"
fi

# RTL against synthesis. An x of the reference is taken as a don't-care: the
# findings put x at reads past the end of five-entry arrays and at case
# defaults behind an enable, and with free x the proof gave no answer in 1,200 s.
cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${quoted_clocks%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-600}
report_json: 'rtl.json'
$reset_lines
$control
YAML

# Synthesis against layout, register by register. The pulse rule is off
# because it takes the scan input pins of the stitched flops for readers that
# the synthesized netlist lacks; clocks and resets differ only by buffers.
cat > "$work/layout.yaml" <<YAML
input_paths:
  - 'in/synth.v'
  - 'in/net.v'
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
clock: [${quoted_clocks%, }]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: ${THREADS:-8}
budget_wall_s: 300
report_json: 'layout.json'
YAML

cd "$work"
statuses=""
for job in layout rtl; do
    start=$SECONDS
    eqcheck --config $job.yaml > $job.log 2>&1 && status=0 || status=$?
    echo "$job: exit $status after $((SECONDS - start)) s"
    grep "Verdict:" $job.log | tail -1
    statuses="$statuses $status"
done

# 1 is a difference, 2 no answer; only 0 passes
result=proved
for status in $statuses; do
    case $status in
        0) ;;
        1) result=differs ;;
        2) [ $result = proved ] && result=undecided ;;
        *) [ $result = differs ] || result=error ;;
    esac
done
echo $result > result
[ $result = proved ]
