#!/usr/bin/env bash
# Own sign-off checks
#
# Runs each of the project's own checks of the final layout and netlist, and
# the run that shows each one failing on a bad input. A check that fails is
# open when signoff/pending holds a row irx_own:NAME for it, else it
# fails the run, as the sign-off command treats its own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

checks=(
  "xcheck:make --no-print-directory xcheck"
  "xcheck_bad:make --no-print-directory xcheck_bad"
  "pass_time_bad:make --no-print-directory pass_time_bad"
  "scan_shift:make --no-print-directory scan_shift"
  "scan_shift_bad:make --no-print-directory scan_shift_bad"
  "clocks:make --no-print-directory -f flow/Makefile check_clocks"
  "clocks_bad:make --no-print-directory -f flow/Makefile check_clocks_bad"
  "floorplan:make --no-print-directory -f flow/Makefile check_final_floorplan"
  "floorplan_bad:make --no-print-directory -f flow/Makefile check_floorplan_bads"
  "tm2_bad:make --no-print-directory -f flow/Makefile check_tm2_bad"
  "eco_cells:make --no-print-directory -f flow/Makefile check_eco_cells"
  "eco_fixed:make --no-print-directory -f flow/Makefile check_eco_fixed"
  "eco_bad:make --no-print-directory -f flow/Makefile check_eco_bads"
  "clocks_rev140:make --no-print-directory -f flow/Makefile check_clocks IRX_CHECK_ODB=build/irx_top_rev140/final.odb"
  "net_connect_rev135:make --no-print-directory -f flow/Makefile check_net_connect IRX_NET_CONNECT_ODB=build/irx_top/final.odb IRX_NET_CONNECT_REPORT=build/signoff/irx_top-rev135/report.json"
  "net_connect_rev140:make --no-print-directory -f flow/Makefile check_net_connect"
  "net_connect_bad:make --no-print-directory -f flow/Makefile check_net_connect_bad"
  "row_fill:make --no-print-directory -f flow/Makefile check_row_fill"
  "row_fill_rev140:make --no-print-directory -f flow/Makefile check_row_fill IRX_CHECK_ODB=build/irx_top_rev140/final.odb"
  "row_fill_bad:make --no-print-directory -f flow/Makefile check_row_fill_bad"
)

# Run every check, then sum up
mkdir -p build/own
failed=0
summary=()
for entry in "${checks[@]}"; do
  name=${entry%%:*}
  command=${entry#*:}
  log=build/own/$name.log
  echo "own: $name ($command)"
  if bash -c "$command" >"$log" 2>&1; then
    summary+=("PASS  $name")
  elif reason=$(grep -E "^irx_own:$name[[:space:]]" signoff/pending); then
    summary+=("OPEN  $name  (${reason#irx_own:$name})")
  else
    summary+=("FAIL  $name  (see $log)")
    failed=1
  fi
done
printf '%s\n' "${summary[@]}" | tee build/own/summary.txt
if [ "$failed" -ne 0 ]; then
  echo "own checks: FAIL"
  exit 1
fi
echo "own checks: PASS or OPEN"
