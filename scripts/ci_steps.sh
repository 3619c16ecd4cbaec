#!/bin/bash
# runs each make target in turn, keeps going after a failure, and ends with the count
passed=0
failed=0
missed=()
for target in "$@"; do
  echo "== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    missed+=("$target")
    echo "== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done
[ ${#missed[@]} -eq 0 ] || echo "failed: ${missed[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
