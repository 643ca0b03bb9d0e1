#!/usr/bin/env bash
# ============================================================================
# run.sh    Long test at N = 2048, outside continuous integration
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LONG_BUILD:-$root/build/tb/long}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -Wno-fatal --top-module ctm_long_tb \
  -Mdir "$build/obj" --build-jobs 4 \
  "$root"/rtl/*.sv "$root"/tb/*.sv "$root"/tests/long/ctm_long_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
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
# Lines that start with "- " are the simulator's own closing report.
last=$(grep -v '^- ' "$log" | grep -v '%Error' | tail -1)
echo "long test: $((end - start)) s, see $log"
if [ "$last" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
  echo "long test: FAIL"
  exit 1
fi
echo "long test: PASS"
