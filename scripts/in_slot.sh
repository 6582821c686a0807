#!/bin/sh
# in_slot.sh DIR COUNT COMMAND...: runs COMMAND while it holds one of COUNT lock files in DIR, waiting
# until one is free, and exits with COMMAND's status; make signoff and make release run each whole
# sign-off this way, so that no more than COUNT of them share the machine's memory at once
set -u
dir=$1
count=$2
shift 2
mkdir -p "$dir"
while :; do
  slot=1
  while [ "$slot" -le "$count" ]; do
    # -E 75: a slot held by another run, told apart from the command's own status
    flock -n -E 75 "$dir/slot$slot.lock" "$@"
    status=$?
    if [ "$status" -ne 75 ]; then
      exit "$status"
    fi
    slot=$((slot + 1))
  done
  sleep 20
done
