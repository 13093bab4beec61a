#!/bin/sh
# scripts/gate_runs.sh OUT_DIR DESIGN TOP_NETLIST PARTITION_NETLIST RUN...
# Runs testbench runs on the routed netlists of both levels, or on the RTL
# when TOP_NETLIST lists its files and PARTITION_NETLIST is empty. A run
# passes only with the bench's own BENCH PASS line.
set -u
out=$1
design=$2
top_netlist=$3
partition_netlist=$4
shift 4

mkdir -p "$out"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
for file in $top_netlist $partition_netlist $bench; do
  [ -f "$file" ] || { echo "gate runs: FAIL, missing $file"; exit 1; }
done
{
  for file in $bench $top_netlist $partition_netlist $SIM_MODELS; do echo "$file"; done
  echo +define+FUNCTIONAL
} > "$out/gates.f"

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_.')
  log=$out/$name.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  if sh tools/sim.sh "$log" irf_tb "$out/gates.f" $run && grep -q '^BENCH PASS' "$log" \
      && ! grep -q '^BENCH FAIL\|^MISMATCH' "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
    grep -m 3 '^MISMATCH\|^BENCH FAIL' "$log" || tail -n 5 "$log"
  fi
  echo "gate run $run: $result in $(( $(date +%s) - start )) s"
done
exit $status
