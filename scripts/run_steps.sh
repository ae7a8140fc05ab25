#!/bin/bash
# Run make targets in order and count them

logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
failures=()

for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict=FAIL
        tail -25 "$logs/$step.log"
    fi
    echo "=== $step $verdict in $(( $(date +%s) - start )) s (log $logs/$step.log)"
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
