#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s PASS  %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-28s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# A signoff verdict line decides, since --only ends on PARTIAL with exit 0.
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  grep -q '^SIGNOFF PARTIAL' "$log.out" && [ $status -eq 0 ]
}

# Model and cases
step model_fp        python3 model/test_vpu_fp.py
step model_ops       python3 model/test_vpu_model.py
step cases_current   bash -c 'python3 model/gen_cases.py && git diff --exit-code -- tests/cases'
step xprop_reset     scripts/xprop_sim
step stage_vars      python3 tests/flow/check_stage_vars.py

# Function at both levels, beside the lane's flow through global placement
step_bg() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}
step_bg signoff_top   signoff_step build/ci/signoff_top  run signoff/vpu_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top  -j 3
step_bg signoff_lane  signoff_step build/ci/signoff_lane run signoff/vpu_lane.toml --only lock,design,bench,mutants --out build/signoff/ci_lane -j 3
step flow_lane       make ci-flow NUM_THREADS="$threads"
wait
for name in signoff_top signoff_lane; do
  if [ "$(cat "build/ci/$name.status")" = 0 ]; then
    passed=$((passed + 1))
    printf '%-28s PASS\n' "$name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-28s FAIL  (build/ci/%s.log)\n' "$name" "$name"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

# Constraints and taps before routing
step early_lane      make early-lane NUM_THREADS="$threads"
step early_top       make early-top NUM_THREADS="$threads"

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
