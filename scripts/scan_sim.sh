#!/bin/sh
# scripts/scan_sim.sh BLOCK OUT_DIR STITCH_LOG NETLIST...
set -u
block=$1
out=$2
stitch_log=$3
shift 3

for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "scan: FAIL, no netlist $netlist"
    exit 1
  fi
done
if [ "$stitch_log" != - ] && [ ! -f "$stitch_log" ]; then
  echo "scan: FAIL, no stitch log $stitch_log"
  exit 1
fi
mkdir -p "$out"
# the short-range derivative's cells carry its name
suffix=${IRF_DERIVATIVE:+_$IRF_DERIVATIVE}

# chain lengths for the harness, checked against the stitch's own count
tclsh scripts/scan_chains.tcl "$block$suffix" "$out" "$stitch_log" "$@" || exit 1

{
  echo tests/scan/irf_scan_tb.sv
  for file in "$@" $SIM_MODELS; do echo "$file"; done
  echo "+incdir+$out"
  echo +define+FUNCTIONAL
  echo "+define+IRF_TOP=irf_top$suffix"
  echo "+define+IRF_CARRIER=irf_carrier$suffix"
} > "$out/scan.f"

start=$(date +%s)
if sh tools/sim.sh "$out/scan.log" irf_scan_tb "$out/scan.f" && grep -q '^scan: PASS' "$out/scan.log"; then
  result=PASS
else
  result=FAIL
  grep -v '^scan chain [0-9]*: [0-9]* flops' "$out/scan.log" | tail -n 20
fi
grep '^scan chain [0-9]*: [0-9]* flops' "$out/scan.log"
echo "scan $block: $result in $(( $(date +%s) - start )) s"
[ $result = PASS ]
