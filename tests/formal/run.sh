#!/bin/sh
# usage: tests/formal/run.sh [output folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/formal}
mkdir -p "$out"
out=$(cd "$out" && pwd)
passed=0
failed=0

for proof in lane_register20 resolver_halo; do
  for task in reset ones cover; do
    if (cd "$here" && sby -f -d "$out/${proof}_$task" "$proof.sby" "$task") > "$out/${proof}_$task.log" 2>&1 \
       && grep -q "DONE (PASS" "$out/${proof}_$task.log"; then
      echo "PASS  $proof $task"
      passed=$((passed + 1))
    else
      echo "FAIL  $proof $task (see $out/${proof}_$task.log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
