#!/usr/bin/env bash
# Run every mutant proof; exit non-zero if any proof fails or stays undecided.
# usage: formal/run.sh [proof ...]; FORMAL_BUILD sets the build folder (build/formal),
# FORMAL_JOBS the proofs run at once (2, each takes two cores), FORMAL_DESIGN the
# design of every proof in place of its own (a patched copy's, such as irf_top_108_clear)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
jobs=${FORMAL_JOBS:-2}

# name, level, abstraction patch, expected result, design when not the level's
proofs="
sweep_threshold_load   irf_carrier read_gate_enable pass
sweep_enable_load      irf_carrier read_gate_enable pass
index_read_unreset     irf_carrier read_gate_enable pass
first_read_during_init irf_carrier read_gate_enable pass
bank0_enable_high      irf_carrier read_gate_enable pass
forward_first2_high_partition irf_carrier read_gate_enable pass
init_address_bit6      irf_carrier read_gate_enable pass
reset_sync_bypassed_partition irf_carrier read_gate_enable pass
reset_stage2_unreset_partition irf_carrier read_gate_enable pass
bank0_high_clock_inverted_2k irf_carrier read_gate_enable pass
forward_first2_high    irf_top     -                pass
reset_sync_bypassed    irf_top     -                pass
reset_stage2_unreset   irf_top     -                pass
packet_valid_unreset   irf_top     -                pass
slot_offset_toggle     irf_top     -                pass
forward_first0_high    irf_carrier read_gate_enable fail
header_exclude_reset   irf_top     -                pass irf_top_sum_mask
header_exclude_toggle_2k irf_top   -                pass
"

# design, proof, and the variant that runs in its place on that design,
# where the proof's patch or environment does not fit the design's RTL
variants="
irf_top_2k first_read_during_init        first_read_during_init_2k
irf_top_2k init_address_bit6             init_address_bit6_2k
irf_top_2k reset_sync_bypassed_partition reset_sync_bypassed_partition_2k
irf_top_2k reset_stage2_unreset_partition reset_stage2_unreset_partition_2k
"

# design and a proof of a survivor of that design alone, which runs only
# when FORMAL_DESIGN names the design
own="
irf_top_2k bank0_high_clock_inverted_2k
irf_top_2k header_exclude_toggle_2k
"

selected=" $* "

# a named proof that this design does not run is an error, not a skip
for name in "$@"; do
  owner=$(awk -v name="$name" '$2 == name { print $1 }' <<< "$own")
  if ! awk -v name="$name" '$1 == name { found = 1 } END { exit !found }' <<< "$proofs"; then
    echo "formal: no proof $name" >&2
    exit 2
  fi
  if [ -n "$owner" ] && [ "$owner" != "${FORMAL_DESIGN:-}" ]; then
    echo "formal: $name runs only with FORMAL_DESIGN=$owner" >&2
    exit 2
  fi
done

wanted() {
  local name=$1 owner
  owner=$(awk -v name="$name" '$2 == name { print $1 }' <<< "$own")
  [ -n "$owner" ] && [ "$owner" != "${FORMAL_DESIGN:-}" ] && return 1
  [ "$selected" = "  " ] || [[ "$selected" == *" $name "* ]]
}

run_one() {
  local name=$1 level=$2 abstraction=$3 design=${FORMAL_DESIGN:-$4}
  local out=$build/$name
  local file
  file=$(awk -v design="${FORMAL_DESIGN:-}" -v name="$name" '$1 == design && $2 == name { print $3 }' <<< "$variants")
  file=${file:-$name}
  local options=(--level "$level" --sby "$root/formal/proofs/$file.sby" --out "$out")
  [ -n "$design" ] && options+=(--design "$design")
  [ "$abstraction" != - ] && options+=(--abstraction "$root/formal/patches/$abstraction.patch")
  local patch
  for patch in "$file.patch" "$name.patch"; do
    [ -f "$root/formal/patches/$patch" ] && options+=(--patch "$root/formal/patches/$patch") && break
  done
  for patch in "$file.reference.patch" "$name.reference.patch"; do
    [ -f "$root/formal/patches/$patch" ] && options+=(--reference "$root/formal/patches/$patch") && break
  done

  rm -rf "$out"
  local start=$SECONDS
  if ! python3 "$root/formal/miter.py" "${options[@]}" > "$build/$name.prepare.log" 2>&1; then
    echo "ERROR $((SECONDS - start))s" > "$build/$name.status"
    return
  fi
  (cd "$out" && timeout 900 sby -f "$file.sby" > sby.log 2>&1)
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/sby.log" | tail -n 1)
  echo "${status:-ERROR} $((SECONDS - start))s" > "$build/$name.status"
}

mkdir -p "$build"
running=0
while read -r name level abstraction expected design; do
  [ -z "$name" ] && continue
  wanted "$name" || continue
  run_one "$name" "$level" "$abstraction" "$design" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done <<< "$proofs"
wait

failed=0
while read -r name level abstraction expected design; do
  [ -z "$name" ] && continue
  wanted "$name" || continue
  read -r status seconds < "$build/$name.status"
  if [ "$expected" = pass ] && [ "$status" = PASS ]; then
    verdict=ok
  elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
    verdict="ok (expected failure)"
  else
    verdict=FAILED
    failed=1
  fi
  printf '%-30s %-12s %-7s %6s  %s\n' "$name" "$level" "$status" "$seconds" "$verdict"
done <<< "$proofs"

exit "$failed"
