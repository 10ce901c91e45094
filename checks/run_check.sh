#!/bin/bash
# Check runner with a time limit

name=$1
seconds=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
if ! command -v "$1" > /dev/null; then
  echo "CHECK $name FAIL: $1 is not on PATH" | tee "$log"
  exit 1
fi

# Keep the tool's own exit code behind the pipe
set -o pipefail
timeout --kill-after=30 "$seconds" "$@" 2>&1 | tee "$log"
status=$?

# A time-out, a crash or a missing verdict line is a failure too
verdict=$(grep -E "^CHECK $name (PASS|FAIL)" "$log" | tail -1)
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "CHECK $name FAIL: timed out after $seconds s" | tee -a "$log"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "CHECK $name FAIL: $1 ended with status $status and no verdict" | tee -a "$log"
  exit 1
fi
if [ $status -ne 0 ] && [ "${verdict#CHECK $name PASS}" != "$verdict" ]; then
  echo "CHECK $name FAIL: $1 ended with status $status after its verdict" | tee -a "$log"
  exit 1
fi
[ "${verdict#CHECK $name PASS}" != "$verdict" ]
