#!/usr/bin/env bash
# Reset X check of the whole chip under Icarus

set -u -o pipefail

MODE=${1:-}
if [[ $MODE != good && $MODE != bad ]]; then
  echo "usage: $0 good|bad (bad spoils result_regs.sv and must see the bench fail)" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/xcheck/$MODE
STIMULUS=$ROOT/tests/cases/workload.stim.hex
SPOIL=$ROOT/tests/cases/xcheck_no_reset.sed
COMPILE_TIMEOUT=300
RUN_TIMEOUT=${XCHECK_RUN_TIMEOUT:-600}
START=$SECONDS

fail() {
  echo "xcheck $MODE: $*"
  echo "XCHECK_RUN FAIL ($MODE, $((SECONDS - START)) s)"
  exit 1
}

# check the inputs
LIB=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
MODELS=(
  "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$LIB/sg13g2_io/verilog/sg13g2_io.v"
)
for file in "${MODELS[@]}" "$STIMULUS" "$SPOIL" "$ROOT/rtl/irx_top.sv" "$ROOT/tests/xcheck/irx_xcheck_tb.sv"; do
  [[ -f $file ]] || fail "missing $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# copy the RTL into the build folder
echo "xcheck $MODE: preparing $BUILD"
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
cp "$ROOT"/rtl/*.sv "$BUILD/rtl/"

# spoil the result bus register for the bad case
if [[ $MODE == bad ]]; then
  sed -i -f "$SPOIL" "$BUILD/rtl/result_regs.sv"
  REMOVED=$(diff "$ROOT/rtl/result_regs.sv" "$BUILD/rtl/result_regs.sv" | grep -c '^<')
  [[ $REMOVED -eq 1 ]] || fail "xcheck_no_reset.sed removed $REMOVED lines from result_regs.sv, expected 1"
  echo "xcheck $MODE: reset of valid_q removed from result_regs.sv"
  diff "$ROOT/rtl/result_regs.sv" "$BUILD/rtl/result_regs.sv"
fi

# compile, with the kit models ahead of the RTL so that their timescale applies
echo "xcheck $MODE: compiling with $(iverilog -V 2>&1 | head -n 1)"
timeout $COMPILE_TIMEOUT iverilog -g2012 -DFUNCTIONAL -s irx_xcheck_tb -o "$BUILD/irx_xcheck.vvp" \
  "${MODELS[@]}" "$BUILD"/rtl/*.sv "$ROOT/tests/xcheck/irx_xcheck_tb.sv" > "$BUILD/compile.log" 2>&1
STATUS=$?
SORRY=$(grep -c 'sorry:' "$BUILD/compile.log")
echo "xcheck $MODE: compile status $STATUS, $SORRY 'sorry' notes on specify paths and always_* sensitivity"
grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes' "$BUILD/compile.log"
[[ $STATUS -eq 0 ]] || fail "compile failed (status $STATUS), see $BUILD/compile.log"

# run the first dwell of the workload case and its report
echo "xcheck $MODE: running, log in $BUILD/sim.log"
cd "$BUILD"
timeout $RUN_TIMEOUT vvp -n irx_xcheck.vvp +stim="$STIMULUS" +dwells=1 2>&1 | tee sim.log
STATUS=$?
echo "xcheck $MODE: simulation status $STATUS after $((SECONDS - START)) s"
[[ $STATUS -ne 124 ]] || fail "simulation timed out after $RUN_TIMEOUT s"
LAST=$(grep '^XCHECK ' sim.log | tail -n 1)

# judge the run
if [[ $MODE == good ]]; then
  [[ $STATUS -eq 0 && $LAST == "XCHECK PASS" ]] || fail "bench did not pass (status $STATUS, '$LAST')"
  echo "XCHECK_RUN PASS ($MODE, $((SECONDS - START)) s)"
  exit 0
fi

# the bad case must fail through the bench, on an X on res_valid and on nothing else
[[ $STATUS -eq 1 && $LAST == "XCHECK FAIL" ]] || fail "spoilt RTL did not make the bench fail (status $STATUS, '$LAST')"
grep -q '^ERROR control at .*: res_valid is x$' sim.log || fail "bench failed, but not on an X on res_valid"
grep -q '^errors: [1-9][0-9]* control, 0 data, 0 run$' sim.log || fail "bench failed for other reasons as well"
echo "xcheck $MODE: bench failed as expected on the spoilt RTL"
echo "XCHECK_RUN PASS ($MODE, $((SECONDS - START)) s)"
