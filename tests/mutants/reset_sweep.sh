#!/bin/bash
# usage: reset_sweep.sh TRACE_DIR TEST FIRST LAST MUTANT...
# Runs +test=TEST of a trace bench for each +reset_delay from FIRST to LAST, once
# per mutant, and prints the probe at every core reset release.
out=$(realpath "$1"); test=$2; first=$3; last=$4; shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
bin=$out/obj/bench
logs=$out/sweep
mkdir -p "$logs"
[ -x "$bin" ] || { echo "FAIL sweep: no bench at $bin"; exit 1; }

for delay in $(seq "$first" "$last"); do
  for mutant in "$@"; do
    log="$logs/$test.d$delay.m$mutant.log"
    (cd "$root" && timeout 300 $bin +verilator+seed+1 +test=$test +period_ns=0.943 +reset_delay=$delay +signoff_mutant=$mutant > "$log" 2>&1)
    verdict=$(grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log" && echo pass || echo FAIL)
    trace=$(grep -o "TRACE.*" "$log" | tail -1)
    [ -n "$trace" ] || verdict=FAIL
    probes=$(grep "^PROBE" "$log" | sed 's/.*core cycle \([0-9]*\): \(.*\)/\1:\2/' | tr '\n' ' ')
    echo "delay=$delay m$mutant $verdict $trace probes $probes"
  done
done
