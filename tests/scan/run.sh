#!/usr/bin/env bash
# ============================================================================
# run.sh    Scan shift flush of a stitched netlist
# ============================================================================
#
# Usage: tests/scan/run.sh NETLIST

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
netlist=${1:-}
top=pelister_ctm
chains=8

if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scan flush: no netlist given or found (${netlist:-none})"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
name=$(basename "$netlist" .v)
build=${SCAN_BUILD:-$root/build/scan}/$name
simulate=$root/tools/simulate.sh
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
            $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
start=$(date +%s)

rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "scan flush: FAIL, $1"
  echo "scan flush: $netlist, $(( $(date +%s) - start )) s"
  exit 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The Liberty files tell the scan flops, latches, buffers and inverters
# apart, and each chain is followed from scan_in to scan_out.

python3 "$here/trace_chains.py" "$netlist" $top $chains "$build/chains.plusargs" \
  "$cell_lib" $macro_libs | tee "$build/chains.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The netlist runs with the kit's cell and SRAM models from unknown state.

"$simulate" gates ctm_scan_tb "$build/cache" "$here/ctm_scan_tb.sv" "$netlist" \
  $(cat "$build/chains.plusargs") > "$build/flush.log" 2>&1
status=$?
sed -n '/^chain  *length/,/^SCAN /p' "$build/flush.log"
grep -m 5 '^ERROR' "$build/flush.log"

last=$(grep '^SCAN \(PASS\|FAIL\)$' "$build/flush.log" | tail -1)
[ $status -eq 0 ] && [ "$last" = "SCAN PASS" ] || fail "shift mismatch or simulation error (exit $status), see $build/flush.log"

echo "scan flush: PASS, $netlist, $(( $(date +%s) - start )) s"
