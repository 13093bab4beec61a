#!/bin/sh
# The reference and the netlist both lose scan_out, and scan_en is held low,
# so the proof covers functional mode. The checker refuses paths through a
# link and inputs in its own folder, hence the resolved DIR and DIR/in.
# control_rule is off because a register that resets to one is stored
# inverted and has no partner for the pulse rule, so glitches on clocks and
# clears are not looked for here.
set -eu
netlist=$1
stages=$2
work=$(readlink -m "$3")

rm -rf "$work"
mkdir -p "$work/in"
set --
for lib in $CELL_LIB_SLOW $MACRO_LIB_SLOW; do
  set -- "$@" --lib "$lib"
done
gatesyn ref --top "$BLOCK" "$@" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PYTHON

libs=$(for lib in $CELL_LIB_SLOW $MACRO_LIB_SLOW; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$BLOCK'
verilog_design2_top: '$BLOCK'
liberty_files: [${libs%, }]
mode: replace
control_rule: off
golden_x: free
coarse_cells: true
clock: ['clk_video']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > equiv.out 2>&1 || { status=$?; tail -n 30 equiv.out; echo "equivalence check failed ($status)"; exit 1; }
tail -n 5 equiv.out
