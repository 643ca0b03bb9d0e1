#!/usr/bin/env bash
# ============================================================================
# run.sh    Long test at N = 2048, outside continuous integration
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LONG_BUILD:-$root/build/tb/long}

# A release's copy of the tests has no tools folder, so the checkout that
# holds the copy is searched upwards.
tools=$root
while [ ! -x "$tools/tools/simulate.sh" ] && [ "$tools" != / ]; do
  tools=$(dirname "$tools")
done
simulate=$tools/tools/simulate.sh
if [ ! -x "$simulate" ]; then
  echo "long test: no tools/simulate.sh in $root or above"
  echo "long test: FAIL"
  exit 1
fi

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

"$simulate" compile long ctm_long_tb "$build/obj" \
  "$root"/rtl/*.sv "$root"/tb/*.sv "$root"/tests/long/ctm_long_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "long test: build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run, one thread
# ----------------------------------------------------------------------------

log=$build/long.log
start=$(date +%s)
"$build/obj/Vctm_long_tb" +test=external +seed=3 +period_ns=10 > "$log" 2>&1
end=$(date +%s)

grep '^long:\|^scoreboard:\|^sdram:\|^ERROR' "$log" | head -40
echo "long test: $((end - start)) s, see $log"
if ! "$simulate" verdict "$log"; then
  echo "long test: FAIL"
  exit 1
fi
echo "long test: PASS"
