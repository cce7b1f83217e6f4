#!/bin/bash
# Run a list of make targets and count them
#
# Each target runs even when an earlier one failed, so that one landing shows
# every miss. The last line is the count, and the exit code is 1 on any miss.

set -u
passed=0
failed=0
missed=()

for target in "$@"; do
  echo "=== make $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== make $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    missed+=("$target")
    echo "=== make $target FAILED after $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
