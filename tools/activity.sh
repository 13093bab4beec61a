#!/bin/sh
# tools/activity.sh LOG SAIF SCOPE FROM_PS TO_PS TOP FILE_LIST [WORDS...]
# Writes the switching activity of SCOPE from FROM_PS on and cuts the run at
# TO_PS, so the SAIF file holds that window alone. The simulator ends a cut
# run with exit 1 and names the time-out in its status file, which is the
# expected end here. Any other end fails.
set -u
log=$1
saif=$2
scope=$3
from=$4
to=$5
top=$6
list=$7
shift 7

status=$saif.status
rm -f "$saif" "$status"
started=$(date +%s)
timeout "${SIM_TIMEOUT:-3600}" poppy sim -f "$list" --top "$top" --seed 1 --threads 2 \
  -nospecify --timescale 1ns/1ps --activity "$saif" --activity-scope "$scope" \
  --activity-from "$from" -timeout "$to" --status "$status" --status-ended "$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - started ))

ended=$(sed -n 2p "$status" 2>/dev/null)
case $ended in
  "timeout "*) at=${ended#timeout } ;;
  *) echo "activity: FAIL, $log ended with exit $code and status '$ended' before $to ps"; exit 1 ;;
esac
if [ ! -s "$saif" ]; then
  echo "activity: FAIL, no activity written to $saif"
  exit 1
fi
echo "activity: $saif from $from to $at ps, simulated in $seconds s"
