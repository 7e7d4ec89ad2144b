#!/usr/bin/env bash
# Runs the workload with the pass-time bound lowered to 14,500 core_clk
# cycles. The check passes when the bench fails on the worst-case pass timed at
# 7.143 ns, and on no pass timed at 7.407 ns, and fails on anything else,
# a missing line included.
set -uo pipefail
bench=${1:?usage: pass_time_bad.sh BENCH}
log=build/tb/pass_time_bad.log
mkdir -p build/tb
if [ ! -x "$bench" ]; then
  echo "pass_time_bad: FAIL no bench at $bench"
  exit 1
fi
"$bench" +test=workload +period_ns=7.407 +max_pass_cycles=14500 > "$log" 2>&1
status=0
last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
if [ "$last" != "BENCH FAIL" ]; then
  echo "pass_time_bad: FAIL the bench did not fail with the bound at 14,500 cycles (last verdict '${last:-none}', see $log)"
  status=1
fi
slow=$(grep -cE 'pass took [0-9]+ core cycles at 7\.143 ns' "$log")
fast=$(grep -cE 'pass took [0-9]+ core cycles at 7\.407 ns' "$log")
other=$(grep -E '^ERROR' "$log" | grep -cvE 'pass took [0-9]+ core cycles at 7\.143 ns')
if [ "$slow" -ne 1 ]; then
  echo "pass_time_bad: FAIL expected one pass over the bound at 7.143 ns, found $slow (see $log)"
  status=1
fi
if [ "$fast" -ne 0 ] || [ "$other" -ne 0 ]; then
  echo "pass_time_bad: FAIL other errors than the pass at 7.143 ns: $fast at 7.407 ns, $other others (see $log)"
  status=1
fi
if ! grep -qE '^FIGURE pass_cycles_140mhz [0-9]+$' "$log"; then
  echo "pass_time_bad: FAIL no FIGURE pass_cycles_140mhz line (see $log)"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "pass_time_bad: PASS the bench fails on $(grep -E 'pass took' "$log" | sed 's/.*: //')"
fi
exit $status
