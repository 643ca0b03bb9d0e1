#!/usr/bin/env bash
# ============================================================================
# run.sh    Ingest clock mux switches, resets and stopped clocks
# ============================================================================
#
# Usage: tests/mux/run.sh [shortest allowed phase in ps, default 5200]
# MUX_SOURCE names another tree whose rtl/ and tb/ are simulated instead,
# and MUX_CASES a pattern that keeps only the cases whose names match.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_tree=${MUX_SOURCE:-$root}
build=${MUX_BUILD:-$root/build/tb/mux}
threshold_ps=${1:-5200}
# Each case keeps about 1.3 cores busy, so three run side by side.
jobs=3
case_limit_s=600

# A release's copy of the tests has no tools folder, so the checkout that
# holds the copy is searched upwards.
tools=$root
while [ ! -x "$tools/tools/simulate.sh" ] && [ "$tools" != / ]; do
  tools=$(dirname "$tools")
done
simulate=$tools/tools/simulate.sh
if [ ! -x "$simulate" ]; then
  echo "MUX FAIL: no tools/simulate.sh in $root or above"
  exit 1
fi

mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

"$simulate" compile mux ctm_mux_tb "$build/obj" \
  "$source_tree"/rtl/*.sv "$source_tree"/tb/*.sv "$root"/tests/mux/ctm_mux_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "mux test: build failed, see $build/build.log"
  echo "MUX FAIL: build failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# One line a case: its name, then its arguments. A name carries the side
# the switch goes to, so reset_wide cases switch from strip to wide.

cases=$build/cases.txt

# Switches under traffic at twelve offsets of smp_clk_w over its period
awk 'BEGIN {
  for (i = 0; i < 12; i++)
    printf "switch_%02d +scenario=switch +strip_phase_ns=0 +wide_phase_ns=%.3f\n", i, i * 16.666 / 12
}' > "$cases"

# rst_ing_n asserted 5 to 25 ns after the select changes and held 70 ns,
# rst_sys_n asserted from 60 ns before to 60 ns after its release in 4 ns
# steps, at four phase pairs of the sample clocks. Offsets of 70 to 160 ns
# in 10 ns steps reach past the strip side's first read of the select,
# 18 smp_clk_s edges after the release.
awk 'BEGIN {
  split("0.000 2.604 5.208 7.812", strip_phase, " ")
  split("0.000 5.555 11.111 2.777", wide_phase, " ")
  split("5 15 25 10", ing_assert, " ")
  for (d = 0; d < 2; d++)
    for (p = 1; p <= 4; p++)
      for (offset = -60; offset <= 160; offset += offset < 60 ? 4 : 10)
        printf "reset_%s_p%d_%+d +scenario=reset +direction=%s +strip_phase_ns=%s +wide_phase_ns=%s +ing_assert_ns=%s +sys_offset_ns=%d\n",
          d ? "strip" : "wide", p, offset, d ? "strip" : "wide", strip_phase[p], wide_phase[p],
          ing_assert[p], offset
}' >> "$cases"

# One clock stopped 2 ns or 30 ns after the select changes, low, and high
# where its gate is closed or it is smp_clk_s. The recovery resets take the
# four orders in turn: rst_sys_n first or second, and released first or
# second, once asserted 2 ns before the release of rst_ing_n.
awk 'BEGIN {
  split("wide strip", direction, " ")
  split("target source", stopped, " ")
  split("-30 -30 78 30", sys_assert, " ")
  split("60 130 140 90", sys_release, " ")
  split("80 80 80 150", ing_hold, " ")
  n = 0
  for (level = 0; level < 2; level++)
    for (d = 1; d <= 2; d++)
      for (s = 1; s <= 2; s++) {
        if (level && d == 2 && s == 2)
          continue
        for (t = 0; t < 2; t++) {
          order = (n + 2 * level) % 4 + 1
          n++
          printf "stop_%s_%s_%s_%d +scenario=stop +direction=%s +stopped=%s +stop_ns=%d%s +strip_phase_ns=0 +wide_phase_ns=%.3f +sys_assert_ns=%s +sys_release_ns=%s +ing_hold_ns=%s\n",
            direction[d], stopped[s], level ? "high" : "low", t ? 30 : 2, direction[d], stopped[s],
            t ? 30 : 2, level ? " +stop_high" : "", 3.1 + 4.7 * t + 2.3 * level, sys_assert[order],
            sys_release[order], ing_hold[order]
        }
      }
}' >> "$cases"

if [ -n "${MUX_CASES:-}" ]; then
  grep -E "^[^ ]*(${MUX_CASES})" "$cases" > "$cases.kept"
  mv "$cases.kept" "$cases"
fi

run_one() {
  name=$1
  shift
  timeout "$case_limit_s" "$build/obj/Vctm_mux_tb" +test=external +seed=7 +period_ns=10 \
    +min_phase_ps="$threshold_ps" "$@" > "$build/logs/$name.log" 2>&1
  echo "exit $?" >> "$build/logs/$name.log"
}
export -f run_one
export build threshold_ps case_limit_s

start=$(date +%s)
xargs -P $jobs -L 1 bash -c 'run_one "$@"' _ < "$cases"
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

summary=$build/summary.txt
: > "$summary"
while read -r name _; do
  log="$build/logs/$name.log"
  result=FAIL
  if grep -q '^exit 0$' "$log" 2>/dev/null && "$simulate" verdict "$log"; then
    result=PASS
  fi
  high=$(sed -n 's/^MUX [a-z]*:.*shortest high \([0-9.]*\) ns.*/\1/p' "$log" 2>/dev/null)
  low=$(sed -n 's/^MUX [a-z]*:.*shortest low \([0-9.]*\) ns.*/\1/p' "$log" 2>/dev/null)
  overlaps=$(sed -n 's/^MUX [a-z]*:.*, \([0-9]*\) overlaps.*/\1/p' "$log" 2>/dev/null)
  if [ -z "$high" ] || [ -z "$low" ] || [ -z "$overlaps" ]; then
    result=FAIL
  fi
  printf "%-26s %-5s %-10s %-10s %s\n" "$name" "${result:-FAIL}" "${high:--}" "${low:--}" \
    "${overlaps:--}" >> "$summary"
done < "$cases"

printf "%-12s %-8s %-8s %-8s\n" "group" "cases" "passed" "failed"
for group in switch reset_wide reset_strip stop_wide stop_strip; do
  awk -v group="$group" 'index($1, group "_") == 1 { n++; if ($2 == "PASS") p++ }
    END { printf "%-12s %-8d %-8d %-8d\n", group, n, p, n - p }' "$summary"
done

awk '$3 != "-" && $4 != "-" { h = $3 + 0; l = $4 + 0; m = h < l ? h : l
       if (!seen || m < best) { best = m; name = $1; seen = 1 } }
     END { if (seen) printf "shortest ing_clk phase %.3f ns (%s)\n", best, name }' "$summary"

failed=$(awk '$2 != "PASS"' "$summary" | wc -l)
total=$(wc -l < "$summary")
if [ "$total" -eq 0 ]; then
  echo "MUX FAIL: no case was run"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  awk '$2 != "PASS" { print $1 }' "$summary" | head -20 | while read -r name; do
    echo "  $name"
    grep -m 3 "ERROR" "$build/logs/$name.log" | sed 's/^/    /'
  done
  echo "MUX FAIL: $failed of $total cases failed, $seconds s (limit $threshold_ps ps, see $summary)"
  exit 1
fi
echo "MUX PASS: $total cases passed, $seconds s (limit $threshold_ps ps)"
