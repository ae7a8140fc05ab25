#!/bin/bash
# Count the verdicts of the CI steps

logs=$1
shift
passed=0
failed=0
failures=()

# A step without a verdict did not run, because a step before it failed
for step in "$@"; do
    if [ -f "$logs/$step.verdict" ]; then
        read -r verdict seconds < "$logs/$step.verdict"
    else
        verdict="not run"
        seconds=""
    fi
    printf '%-26s %-8s %s\n' "$step" "$verdict" "${seconds:+$seconds s}"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$step")
    fi
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
