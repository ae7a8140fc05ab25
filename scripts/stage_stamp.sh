#!/bin/bash
# Find the first layout stage whose inputs changed
#
# Usage: stage_stamp.sh RESULTS STAGE=FILE,FILE... STAGE=FILE,FILE...
# The stages are given in flow order. Each stage's files are hashed together
# with those of the stages before it, and the hash is compared with the one
# kept in RESULTS/.stamp_STAGE. The first stage whose hash differs is printed,
# and every stamp is rewritten, so the caller must drop that stage and all
# later ones before the flow runs again. A stage without a stamp counts as
# changed. Nothing is printed when every stage is current.

set -euo pipefail

results=$1
shift
mkdir -p "$results"

# Hash each stage's inputs on top of the earlier stages'
changed=""
previous=""
for group in "$@"; do
    stage=${group%%=*}
    files=${group#*=}
    IFS=, read -r -a paths <<< "$files"
    for path in "${paths[@]}"; do
        if [ ! -f "$path" ]; then
            echo "stage_stamp: missing input $path of stage $stage" >&2
            exit 1
        fi
    done
    sum=$( (echo "$previous"; cat "${paths[@]}") | sha256sum | cut -d' ' -f1)
    stamp="$results/.stamp_$stage"
    if [ -z "$changed" ] && [ "$(cat "$stamp" 2>/dev/null || true)" != "$sum" ]; then
        changed=$stage
    fi
    echo "$sum" > "$stamp.new"
    previous=$sum
done

# Keep the new stamps and name the first changed stage
for group in "$@"; do
    stage=${group%%=*}
    mv "$results/.stamp_$stage.new" "$results/.stamp_$stage"
done
if [ -n "$changed" ]; then
    echo "$changed"
fi
