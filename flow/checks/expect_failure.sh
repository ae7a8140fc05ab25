#!/usr/bin/env bash
# Bad-input runner

# Usage: expect_failure.sh NAME PATTERN LOG COMMAND...
# Runs a check on its bad input and passes only when the check exits
# non-zero and prints PATTERN, the failure that the bad input was made for.
name=$1
pattern=$2
log=$3
shift 3

# Run the check
echo "Running $name on its bad input"
"$@" > "$log" 2>&1
status=$?

# Judge the run
if [ $status -eq 0 ]; then
  echo "FAIL $name: the check passed on its bad input (log $log)"
  exit 1
fi
found=$(grep -m1 -E -- "$pattern" "$log")
if [ -z "$found" ]; then
  echo "FAIL $name: the check exited $status without a line matching '$pattern' (log $log)"
  tail -5 "$log"
  exit 1
fi
echo "PASS $name: exit $status, $found"
