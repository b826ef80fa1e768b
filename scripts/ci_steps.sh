#!/usr/bin/env bash
# Runs each make target in turn and ends with a count of passed and failed steps
passed=0
failed=0
failed_names=""

for target in "$@"; do
  echo "=== make $target"
  if make "$target"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed:$failed_names"
fi
echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
