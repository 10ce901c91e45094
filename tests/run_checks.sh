#!/usr/bin/env bash
# Landing checks of Cuero-RDO
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/check
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "check: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: $name FAILED; last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Check the reference model
step model-tests python3 -m pytest -q tests

# Run lock, design, bench, mutants and coverage of the top
step top-function signoff run signoff/cuero_rdo.toml --only lock,design,bench,mutants,coverage --out "$out/top-function"

# Fail the testbenches on their bad inputs
step bench-bad-inputs make check-bench-bad-inputs

# Take the lane through global placement, held to its constraints and floorplan
step lane-place make lane-ci FLOW_THREADS=8
step lane-floorplan-targets make lane-ci-checks FLOW_THREADS=8

# Run the early sign-off of both levels
step lane-early make lane-early FLOW_THREADS=8
step top-early make top-early FLOW_THREADS=8

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
