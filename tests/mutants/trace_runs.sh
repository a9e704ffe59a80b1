#!/bin/bash
# usage: trace_runs.sh MUTANTS_DIR OUT_DIR MUTANT...
# Mutant 150 selects none. Each run takes the mutant check's own arguments.
mutdir=$(realpath "$1"); out=$(realpath "$2"); shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
bin=$out/obj/bench
logs=$out/logs
mkdir -p "$logs"
for cmdfile in $mutdir/bench0/test=*.log.cmd; do
  case $cmdfile in *.again.log.cmd) continue;; esac
  run=$(basename "$cmdfile" .log.cmd)
  args=$(sed 's#.*/obj/bench ##; s# +signoff_mutant=[0-9]*##' "$cmdfile")
  for mutant in "$@"; do
    log="$logs/$run.m$mutant.log"
    (cd "$root" && timeout 120 $bin $args +signoff_mutant=$mutant > "$log" 2>&1)
    verdict=$(grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log" && echo pass || echo FAIL)
    trace=$(grep -o "TRACE.*" "$log" | tail -1)
    probes=$(grep -c "^PROBE" "$log")
    echo "$run m$mutant $verdict $trace probes=$probes"
  done
done
