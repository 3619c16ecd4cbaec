#!/bin/bash
name=$1
log=$2
seconds=$3
command=$4

mkdir -p "$(dirname "$log")"
timeout "$seconds" bash -c "$command" > "$log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) $name:" "$log" | tail -n 1)

# only exit 0 with a PASS line passes: a crash, a time-out or a run without a verdict fails
if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
  echo "$verdict"
  exit 0
fi

grep -v -E "^(PASS|FAIL) $name:" "$log" | tail -n 15
if [[ $verdict == FAIL* ]]; then
  grep -E "^FAIL $name:" "$log"
elif [ $status -eq 124 ]; then
  echo "FAIL $name: no verdict within $seconds s (log $log)"
else
  echo "FAIL $name: exit status $status${verdict:+ after the line '$verdict'} (log $log)"
fi
exit 1
