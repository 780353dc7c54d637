#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/formal}
tasks=${TASKS:-"chain_p1_bmc short_near_p1_bmc chain_p1_deep short_near_p1_deep chain_p3_deep short_pop_p1_deep"}
mkdir -p "$work"

status=0
for task in $tasks; do
  rm -rf "$work/$task"
  (cd "$root/tests/formal" && sby -f port_in.sby -d "$work/$task" "$task") > "$work/$task.log" 2>&1
  result=$?

  # The meeting is known on port 1, and a short frame can be resolved with a
  # later lookup open, so these searches must end in a trace.
  case $task in
    chain_p1_*|short_near_p1_*) expect=2 ;;
    *) expect=0 ;;
  esac

  summary=$(grep -E "summary: (engine|counterexample|  failed)|DONE" "$work/$task.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //' | tr '\n' ' ')
  if [ $result -eq $expect ]; then
    echo "pass  $task: $summary"
  else
    echo "FAIL  $task: exit $result, expected $expect: $summary"
    status=1
  fi
done
exit $status
