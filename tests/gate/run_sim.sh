#!/bin/sh
# Gate-level run and verdict

# Usage: run_sim.sh NAME LOG SECONDS COMMAND...
# The run passes only when the command exits cleanly and its last line is GATE PASS,
# so a time-out, a crash or a missing verdict is a failure.
name=$1
log=$2
seconds=$3
shift 3

echo "gate: $name running, log in $log"
start=$(date +%s)
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# show the findings, leaving out the intact chains
grep -h "^scan: \|^gate: \|^FIGURE" "$log" | grep -v "^scan: chain [0-9]* length [0-9]* ("

last=$(grep -v "^- \|\$finish called" "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "GATE PASS" ]; then
  echo "gate: $name PASS in $elapsed s"
  exit 0
fi
if [ "$status" -eq 124 ]; then
  echo "gate: $name FAIL, timed out after $seconds s"
else
  echo "gate: $name FAIL (exit $status) in $elapsed s"
fi
exit 1
