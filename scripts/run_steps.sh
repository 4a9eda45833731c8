#!/usr/bin/env bash
# Run make targets in turn and count them
set -u

passed=0
failed=0
failed_names=()
steps=build/steps/${FLOW_LEVEL:-all}
mkdir -p "$steps"

# Run one target into its own log, and give its exit status
run_target() {
  make --no-print-directory "$1" > "$steps/$1.log" 2>&1
}

# Count one finished target and show the end of its log if it failed
count_target() {
  local target=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "step $target: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "step $target: FAILED in $(( $(date +%s) - start )) s, last lines of $steps/$target.log:"
    tail -25 "$steps/$target.log" | sed 's/^/    /'
  fi
}

# A step of targets joined by + runs them side by side; they must share no build folder
for step in "$@"; do
  start=$(date +%s)
  IFS=+ read -r -a targets <<< "$step"
  pids=()
  for target in "${targets[@]}"; do
    echo "step $target: started $(date -u +%H:%M:%S)"
    run_target "$target" &
    pids+=($!)
  done
  for index in "${!targets[@]}"; do
    status=0
    wait "${pids[$index]}" || status=$?
    count_target "${targets[$index]}" "$status" "$start"
  done
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
