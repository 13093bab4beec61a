#!/bin/sh
# scripts/idle_power.sh OUT_DIR TOP_NETLIST PARTITION_NETLIST
set -u
out=$1
top_netlist=$2
partition_netlist=$3
design=${POWER_DESIGN:-designs/irf_top.json}
bench=${POWER_BENCH:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design)}

fail() {
  echo "idle power: FAIL, $1"
  exit 1
}

mkdir -p "$out"
for file in $top_netlist $partition_netlist $bench; do
  [ -f "$file" ] || fail "missing $file"
done

# file lists
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
{
  for file in $bench $rtl $SIM_MODELS; do echo "$file"; done
  echo +define+FUNCTIONAL
} > "$out/rtl.f"
{
  for file in $bench $top_netlist $partition_netlist $SIM_MODELS; do echo "$file"; done
  echo +define+FUNCTIONAL
} > "$out/gates.f"

# figure NAME LOG: the bench's value of FIGURE NAME
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | tail -n 1
}

# windows
# Each window comes from the bench's own figures in an RTL run. The netlists
# run the same bench cycle for cycle, so their activity is written for that
# window alone and the run stops at its end, which keeps the gate-level runs
# short without touching the bench.
rm -f "$out/windows"
for run in idle:idle sustained:workload; do
  name=${run%:*}
  test=${run#*:}
  started=$(date +%s)
  # shellcheck disable=SC2086
  sh tools/sim.sh "$out/rtl_$test.log" irf_tb "$out/rtl.f" +test=$test ${POWER_PLUSARGS:-}
  grep -q '^BENCH PASS' "$out/rtl_$test.log" || { tail -n 20 "$out/rtl_$test.log"; fail "RTL run $test did not pass"; }
  start=$(figure ${name}_start_ns "$out/rtl_$test.log")
  end=$(figure ${name}_end_ns "$out/rtl_$test.log")
  [ -n "$start" ] && [ -n "$end" ] && [ "$end" -gt "$start" ] || fail "no ${name} window in $out/rtl_$test.log"
  echo "idle power: $name window $start to $end ns from the RTL run of $test in $(( $(date +%s) - started )) s"

  saif=$out/$name.saif
  sh tools/activity.sh "$out/gates_$test.log" "$saif" irf_tb.dut "${start}000" "${end}000" irf_tb "$out/gates.f" \
    +test=$test ${POWER_PLUSARGS:-} || fail "gate-level run $test"
  if grep -q '^MISMATCH' "$out/gates_$test.log"; then
    grep '^MISMATCH' "$out/gates_$test.log" | head -n 5
    fail "the netlists disagree with the model in run $test"
  fi
  echo "$name $start $end $saif" >> "$out/windows"
done
