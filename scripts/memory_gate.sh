#!/usr/bin/env bash
# Wait at a gate that levels pass one at a time: at least SPACING_S seconds after the last level passed,
# and only once NEED_GB of memory is available. Usage: memory_gate.sh LOCK SPACING_S NEED_GB NAME
set -euo pipefail
lock=$1 spacing=$2 need=$3 name=$4
stamp=$lock.last
exec 9> "$lock"
flock 9
last=$(cat "$stamp" 2>/dev/null || echo 0)
case $last in ''|*[!0-9]*) echo "memory gate: $stamp holds no time"; exit 1 ;; esac
wait_s=$(( last + spacing - $(date +%s) ))
if [ "$wait_s" -gt 0 ]; then
  echo "memory gate: $name waits $wait_s s after the last level passed"
  sleep "$wait_s"
fi
while true; do
  available=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
  [ -n "$available" ] || { echo "memory gate: /proc/meminfo gives no MemAvailable"; exit 1; }
  [ "$available" -ge "$need" ] && break
  echo "memory gate: $name waits, $available GB available, $need GB needed"
  sleep 30
done
date +%s > "$stamp"
echo "memory gate: $name passed at $(date -u +%H:%M:%S) with $available GB available"
