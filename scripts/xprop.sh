#!/bin/sh
# scripts/xprop.sh OUT_DIR [PARTITION_NETLIST]
set -u
out=$1
netlist=${2-}
rtl_dir=${XPROP_RTL:-rtl}
harness=tests/xprop/irf_xprop_tb.sv
design=${XPROP_DESIGN:-designs/irf_top.json}
# the short-range derivative's cells carry its name
suffix=${IRF_DERIVATIVE:+_$IRF_DERIVATIVE}

mkdir -p "$out"

# sources in the design's order, from its file list when there is one
if [ -f "$design" ]; then
  sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + ["+incdir+" + i for i in d.get("inc", [])]))' "$design")
  sources=$(echo "$sources" | sed "s#\(^\| \)rtl/#\1$rtl_dir/#g")
else
  sources=$(ls "$rtl_dir"/*.sv)
fi

# a run passes only with the harness's own PASS line
run() {
  start=$(date +%s)
  if sh tools/sim.sh "$out/$1.log" irf_xprop_tb "$2" && grep -q '^xprop: PASS' "$out/$1.log"; then
    result=PASS
  else
    result=FAIL
  fi
  grep -E '^xprop: [0-9]|^xprop: cycle|unknown on' "$out/$1.log" || tail -n 20 "$out/$1.log"
  echo "xprop $1: $result in $(( $(date +%s) - start )) s"
  [ $result = PASS ]
}

# kit models from the Makefile
for file in $harness $sources $SIM_MODELS; do echo "$file"; done > "$out/rtl.f"
echo +define+FUNCTIONAL >> "$out/rtl.f"
echo "+define+IRF_TOP=irf_top$suffix" >> "$out/rtl.f"
failed=0
run rtl "$out/rtl.f" || failed=1

if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "xprop gates: FAIL, no netlist $netlist (make place BLOCK=irf_carrier)"
    exit 1
  fi
  # the partitions from the netlist, everything else from the RTL
  {
    echo $harness
    for file in $sources; do
      case $file in
        +*) echo "$file" ;;
        *) grep -qE "^\\s*module\\s+irf_carrier$suffix\\b" "$file" || echo "$file" ;;
      esac
    done
    echo "$netlist"
    for file in $SIM_MODELS; do echo "$file"; done
    echo +define+FUNCTIONAL
    echo "+define+IRF_TOP=irf_top$suffix"
  } > "$out/gates.f"
  run gates "$out/gates.f" || failed=1
else
  echo "xprop gates: not run, no partition netlist given"
fi

exit $failed
