#!/bin/bash
# Sign-off summary

results=$1
shift

failed=0
printf "%-20s %s\n" "Step" "Result"
printf "%-20s %s\n" "----" "------"
for step in "$@"; do
  if [ -s "$results/$step" ]; then
    line=$(cat "$results/$step")
    verdict=${line#"$step "}
  else
    verdict="FAIL: not run"
  fi
  printf "%-20s %s\n" "$step" "$verdict"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

if [ $failed -gt 0 ]; then
  echo "summary: $failed of $# steps failed"
  exit 1
fi
echo "summary: every step passed"
