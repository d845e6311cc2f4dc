#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends on a count.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model make model-check
step function signoff run signoff/neckar_ciu.toml --only "$CI_FUNCTION_CHECKS" --out build/signoff-ci
step placement make place
step floorplan make check-floorplan
step equivalence make equiv-placed
step early signoff run signoff/neckar_ciu.toml --early build/flow/4_place.def
step grade-source make grade-source
step grade-function signoff run signoff/neckar_ciu_100mhz.toml --only "$CI_GRADE_FUNCTION_CHECKS" --out build/signoff-ci-grade
step grade-placement make place-grade
step grade-early signoff run signoff/neckar_ciu_100mhz.toml --early build/grade/4_place.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
