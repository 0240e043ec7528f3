#!/bin/sh
# Run make targets in turn and count them

passed=0
failed=0
failures=""

# Run every step even after a failure
for step in "$@"; do
  echo "ci: make $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "ci: $step passed"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "ci: $step FAILED"
  fi
done

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
