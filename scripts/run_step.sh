#!/bin/bash
# Run one CI step and log it

logs=$1
step=$2
shift 2
mkdir -p "$logs"
rm -f "$logs/$step.verdict"

# Run the step alone, serially and stopping at its first error, whatever
# the make that started it was given
echo "=== $step started ($*)"
start=$(date +%s)
if make -j1 -S --no-print-directory "$step" "$@" > "$logs/$step.log" 2>&1; then
    verdict=PASS
else
    verdict=FAIL
fi
seconds=$(( $(date +%s) - start ))

# Keep the verdict for the summary
echo "$verdict $seconds" > "$logs/$step.verdict"
if [ $verdict = FAIL ]; then
    tail -25 "$logs/$step.log" | sed "s/^/$step: /"
fi
echo "=== $step $verdict in $seconds s (log $logs/$step.log)"
[ $verdict = PASS ]
