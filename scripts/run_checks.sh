#!/bin/bash
# Run the project's own checks one after another

logs=$1
shift
rm -rf "$logs"
mkdir -p "$logs"

# Run every check, whatever the ones before it gave
for check in "$@"; do
    scripts/run_step.sh "$logs" "$check"
done

# Count the verdicts and fail on any miss
scripts/ci_summary.sh "$logs" "$@"
