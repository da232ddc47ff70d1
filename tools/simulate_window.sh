#!/bin/bash
# Simulation window with activity

# Arguments: file list, top, seed, activity file, scope, start and stop in ps, then plusargs
files=$1
top=$2
seed=$3
activity=$4
scope=$5
start_ps=$6
stop_ps=$7
shift 7

# Run until the stop time, writing the scope's activity from the start time on
status=$activity.status
rm -f "$activity" "$status"
poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify -f "$files" --top "$top" --seed "$seed" \
  --activity "$activity" --activity-scope "$scope" --activity-from "$start_ps" -timeout "$stop_ps" \
  --status "$status" --status-ended "$@"

# Pass only a run that the stop time ended with no error
# The run exits 1 when the stop time ends it, so its status file gives the verdict. The time that it
# names is that of the last event before the stop, which lies within a nanosecond of it.
read -r -d '' state errors reason ended_ps < <(tr '\n' ' ' < "$status" 2>/dev/null)
if [ "$state $errors $reason" != "stopped 0 timeout" ] || [ "${ended_ps:-0}" -gt "$stop_ps" ] \
    || [ "${ended_ps:-0}" -lt $((stop_ps - 1000)) ]; then
  echo "simulate_window: the run ended as '$(tr '\n' ' ' < "$status" 2>/dev/null)', not at $stop_ps ps without error"
  exit 1
fi
test -s "$activity" || { echo "simulate_window: no activity written"; exit 1; }
echo "simulate_window: activity from $start_ps to $stop_ps ps in $activity"
