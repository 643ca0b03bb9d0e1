#!/usr/bin/env bash
# ============================================================================
# fourstate.sh    Four-state reset simulation in Poppy
# ============================================================================
#
# Usage: tools/fourstate.sh [rtl folder, default rtl]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${XRESET_BUILD:-$root/build/tb/xreset}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

{
  ls "$rtl"/*.sv
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$root/tests/xreset/ctm_xreset_tb.sv"
} > "$build/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Registers and memories start unknown: no -initreg and no --x-initial.

log=$build/xreset.log
poppy sim -f "$build/files.f" --top ctm_xreset_tb --seed 1 -nospecify \
  --threads 1 --build-threads 4 --cache "$build/cache" > "$log" 2>&1
status=$?

grep '^xreset:\|^ERROR' "$log"
last=$(grep 'BENCH \(PASS\|FAIL\)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "xreset: FAIL (exit $status), see $log"
  exit 1
fi
echo "xreset: PASS"
