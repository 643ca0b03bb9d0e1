#!/usr/bin/env bash
# ============================================================================
# run.sh    Steady window of the workload run
# ============================================================================
#
# Usage: tests/window/run.sh [+plusarg ...]
# WINDOW_SOURCE names the tree whose rtl/ and tb/ are simulated (default the
# checkout), WINDOW_BUILD the build folder. The run is the workload at 8 ns
# (seed 1), as sign-off runs it, unless plusargs say otherwise.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_tree=${WINDOW_SOURCE:-$root}
build=${WINDOW_BUILD:-$root/build/tb/window}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
run_limit_s=900

# The bench takes the first of repeated plusargs, so given ones go ahead of
# the workload's.
plusargs=()
for word in "$@"; do
  case "$word" in
    +*) plusargs+=("$word") ;;
    *)  echo "window: unknown argument $word"; echo "WINDOW FAIL"; exit 1 ;;
  esac
done
plusargs+=(+test=workload +seed=1 +period_ns=8)

mkdir -p "$build"
rm -f "$build/run.log"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Same models and flags as the bench runs with checks inside the block
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module ctm_window_tb \
  -Mdir "$build/obj" --build-jobs 4 \
  "$source_tree"/rtl/*.sv "$source_tree"/tb/*.sv "$root"/tests/window/ctm_window_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "window: build failed, see $build/build.log"
  echo "WINDOW FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$run_limit_s" "$build/obj/Vctm_window_tb" +verilator+seed+1 "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

grep -m 3 '^ERROR' "$build/run.log"
window=$(grep '^window: ' "$build/run.log")
echo "${window:-window: no result line}"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q '%Error' "$build/run.log"; then
  echo "window: bench failed (exit $status), see $build/run.log"
  echo "WINDOW FAIL"
  exit 1
fi
if ! grep -q '^window: first egress sample' "$build/run.log"; then
  echo "WINDOW FAIL"
  exit 1
fi
