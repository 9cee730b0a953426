#!/usr/bin/env bash
# Runs one flow stage: flow/stage.sh NAME LOG_DIR OUTPUT... -- COMMAND...
# The outputs are removed first, so that none can be left from an earlier
# run; the stage fails when the command fails or when it ends without
# writing every output, and prints the log's end. The exit status, run time
# and peak memory of the command go to the end of the log.
set -uo pipefail
name=$1
log_dir=$2
shift 2
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: usage: stage.sh NAME LOG_DIR OUTPUT... -- COMMAND..."
  exit 2
fi
shift
if [ ${#outputs[@]} -eq 0 ]; then
  echo "stage.sh: $name names no output"
  exit 2
fi
mkdir -p "$log_dir"
log=$log_dir/$name.log
rm -f "${outputs[@]}"
start=$(date +%s)
/usr/bin/time -f "stage $name: exit status %x, %e s, peak memory %M kB" -a -o "$log.time" "$@" > "$log" 2>&1
status=$?
cat "$log.time" >> "$log" 2>/dev/null
rm -f "$log.time"
missing=()
for output in "${outputs[@]}"; do
  [ -s "$output" ] || missing+=("$output")
done
if [ $status -ne 0 ] || [ ${#missing[@]} -gt 0 ]; then
  tail -n 30 "$log"
  [ $status -ne 0 ] && echo "$name failed with exit status $status, see $log"
  [ ${#missing[@]} -gt 0 ] && echo "$name wrote no ${missing[*]}, see $log"
  rm -f "${outputs[@]}"
  exit 1
fi
echo "$name took $(( $(date +%s) - start )) s"
