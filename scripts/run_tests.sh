#!/usr/bin/env bash
# runs each make target in turn, goes on after a failure, and ends with the count
set -u

passed=0
failed=0
failed_targets=""

for target in "$@"; do
  echo "== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    status=PASS
  else
    failed=$((failed + 1))
    failed_targets="$failed_targets $target"
    status=FAIL
  fi
  echo "== $target $status in $(( $(date +%s) - start )) s"
done

echo "failed targets:${failed_targets:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
