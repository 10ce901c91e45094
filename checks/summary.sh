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
  # A step passes on PASS alone or on PASS followed by its figures
  case "$verdict" in
    PASS | "PASS: "*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ $failed -gt 0 ]; then
  echo "summary: $failed of $# steps failed"
  exit 1
fi
echo "summary: every step passed"
