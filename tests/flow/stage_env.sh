#!/bin/sh
# ============================================================================
# stage_env.sh
# Stand-in for flow/lib/stage.sh that runs nothing and records what a
# stage gets
# ============================================================================

# Usage: stage_env.sh target=TARGET DIR STAGE "INPUT FILES" COMMAND...
# Appends one line to $STAGE_ENV_LOG: the target, the stage's folder and
# name, and NAME=VALUE for each variable of $STAGE_ENV_VARS that is set in
# the stage's environment, separated by tabs. A call without a target
# (STAGE expanded outside a recipe) is recorded with the target "-".
set -e
target=${1#target=}
target=${target:--}
dir=$2
stage=$3
tab=$(printf '\t')
line="$target$tab$dir$tab$stage"
for name in $STAGE_ENV_VARS; do
  if eval "[ -n \"\${$name+set}\" ]"; then
    eval "value=\$$name"
    line="$line$tab$name=$value"
  fi
done
printf '%s\n' "$line" >> "$STAGE_ENV_LOG"
