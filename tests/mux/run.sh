#!/usr/bin/env bash
# ============================================================================
# run.sh    Ingest clock mux switching over a sweep of clock phases
# ============================================================================
#
# Usage: tests/mux/run.sh [shortest allowed phase in ps, default 5200]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUX_BUILD:-$root/build/tb/mux}
threshold_ps=${1:-5200}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
jobs=4

mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -Wno-fatal --top-module ctm_mux_tb \
  -Mdir "$build/obj" --build-jobs $jobs \
  "$root"/rtl/*.sv "$root"/tb/*.sv "$root"/tests/mux/ctm_mux_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "mux test: build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Twelve starting offsets of smp_clk_w against smp_clk_s, spread over one
# period of smp_clk_w. Each run switches strip to wide and wide to strip.

offsets=$(awk 'BEGIN { for (i = 0; i < 12; i++) printf "%.3f\n", i * 16.666 / 12 }')

run_one() {
  offset=$1
  "$build/obj/Vctm_mux_tb" +test=external +seed=7 +strip_phase_ns=0 \
    +wide_phase_ns="$offset" +min_phase_ps="$threshold_ps" +period_ns=10 \
    > "$build/logs/offset_$offset.log" 2>&1
}
export -f run_one
export build threshold_ps

echo "$offsets" | xargs -P $jobs -I {} bash -c 'run_one {}'

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

failed=0
printf "%-10s %-10s %-16s %-16s\n" "offset" "result" "shortest high" "shortest low"
for offset in $offsets; do
  log="$build/logs/offset_$offset.log"
  # Lines that start with "- " are the simulator's own closing report.
  result=$(grep -v '^- ' "$log" | tail -1 | sed -n 's/^BENCH \(PASS\|FAIL\)$/\1/p')
  high=$(sed -n 's/.*shortest high \([0-9.]*\) ns.*/\1/p' "$log")
  low=$(sed -n 's/.*shortest low \([0-9.]*\) ns.*/\1/p' "$log")
  printf "%-10s %-10s %-16s %-16s\n" "$offset" "${result:-FAIL}" "${high:--}" "${low:--}"
  if [ "$result" != "PASS" ]; then
    failed=$((failed + 1))
    grep -m 3 "ERROR" "$log" | sed 's/^/    /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "mux test: $failed of 12 offsets failed (limit $threshold_ps ps)"
  exit 1
fi
echo "mux test: all 12 offsets passed (limit $threshold_ps ps)"
