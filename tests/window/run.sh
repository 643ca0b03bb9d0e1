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
simulate=$root/tools/simulate.sh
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

# The window start is applied to the power check's own workload run, so the
# bench is built and run as that check does.
"$simulate" compile window ctm_window_tb "$build/obj" \
  "$source_tree"/rtl/*.sv "$source_tree"/tb/*.sv "$root"/tests/window/ctm_window_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "window: build failed, see $build/build.log"
  echo "WINDOW FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$run_limit_s" "$simulate" run window "$build/obj/Vctm_window_tb" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

grep -m 3 '^ERROR' "$build/run.log"
window=$(grep '^window: ' "$build/run.log")
echo "${window:-window: no result line}"
if [ $status -ne 0 ] || ! "$simulate" verdict "$build/run.log"; then
  echo "window: bench failed (exit $status), see $build/run.log"
  echo "WINDOW FAIL"
  exit 1
fi
if ! grep -q '^window: first egress sample' "$build/run.log"; then
  echo "WINDOW FAIL"
  exit 1
fi
