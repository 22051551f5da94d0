#!/bin/sh
# ============================================================================
# stage.sh
# Runs a flow stage when its inputs change
# ============================================================================

# Usage: stage.sh DIR STAGE "INPUT FILES" COMMAND...
# The stamp holds a hash of the inputs' names and contents, so a stage
# reruns after a real change and not after a touch or a fresh checkout.

set -e
dir=$1
stage=$2
inputs=$3
shift 3

mkdir -p "$dir"
hash=$(for file in $inputs; do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$dir/$stage.stamp" ] && [ "$(cat "$dir/$stage.stamp")" = "$hash" ]; then
  echo "$dir $stage: inputs unchanged"
  exit 0
fi

rm -f "$dir/$stage.stamp"
echo "$dir $stage: running, log in $dir/$stage.log"
if "$@" > "$dir/$stage.log" 2>&1; then
  echo "$hash" > "$dir/$stage.stamp"
else
  tail -n 30 "$dir/$stage.log"
  echo "$dir $stage: failed"
  exit 1
fi
