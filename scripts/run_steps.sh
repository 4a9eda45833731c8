#!/usr/bin/env bash
# Run make targets in turn and count them
set -u

passed=0
failed=0
failed_names=()
steps=build/steps/${FLOW_LEVEL:-all}
mkdir -p "$steps"

for target in "$@"; do
  echo "step $target: started $(date -u +%H:%M:%S)"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$steps/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "step $target: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "step $target: FAILED in $(( $(date +%s) - start )) s, last lines of $steps/$target.log:"
    tail -25 "$steps/$target.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
