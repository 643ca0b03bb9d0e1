#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Build the testbench and run its runs
# ============================================================================
#
# Usage: tests/run_bench.sh [run ...] [+seed=N]
# With no run named, every run of the sign-off list is made.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}

# A release's copy of the tests has no tools folder, so the checkout that
# holds the copy is searched upwards.
tools=$root
while [ ! -x "$tools/tools/simulate.sh" ] && [ "$tools" != / ]; do
  tools=$(dirname "$tools")
done
simulate=$tools/tools/simulate.sh
if [ ! -x "$simulate" ]; then
  echo "bench: no tools/simulate.sh in $root or above"
  exit 1
fi

runs=()
seed=+seed=1
for word in "$@"; do
  case "$word" in
    +seed=*) seed=$word ;;
    *)       runs+=("$word") ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload registers reset_sys reset_cfg reset_ing ecc overflow frames scan stray dropped)
fi

mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

"$simulate" compile bench ctm_tb "$build/obj" "$root"/rtl/*.sv "$root"/tb/*.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "bench: build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs, one after another as sign-off makes them
# ----------------------------------------------------------------------------

passed=0
failed=0
total=0
printf "%-12s %-6s %10s %12s  %s\n" "run" "result" "seconds" "cycles" "figure"
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vctm_tb" +test="$run" "$seed" +period_ns=10 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  cycles=$(sed -n 's/.*: \([0-9]*\) sys_clk cycles.*/\1/p' "$log")
  figure=$(sed -n 's/^FIGURE cycles_per_sample //p' "$log")
  if "$simulate" verdict "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-12s %-6s %10.2f %12s  %s\n" "$run" "$result" "$seconds" "${cycles:--}" "${figure:-}"
done
printf "total %0.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
