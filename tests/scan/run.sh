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
# Cell models
# ----------------------------------------------------------------------------
# Standard cells come from the Liberty functions. The macros are black boxes,
# because no chain runs through them and their outputs reach only functional
# data inputs of the flops. Unused state in the cell models (the inverted
# output of a flop without Q_N) is purged, because the simulator's compiler
# otherwise spends over a minute removing it.

read_macros=""
for lib in $macro_libs; do
  read_macros="$read_macros read_liberty -lib $lib;"
done

yosys -q -l "$build/models.log" \
  -p "read_liberty -ignore_miss_func $cell_lib; opt_clean -purge;
      write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "cell models not written, see $build/models.log"
yosys -q -l "$build/macros.log" \
  -p "$read_macros write_verilog -noattr -blackboxes $build/macros.v" \
  > /dev/null 2>&1 || fail "macro models not written, see $build/macros.log"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

yosys -q -l "$build/netlist.log" \
  -p "read_liberty -lib $cell_lib; $read_macros read_verilog $netlist;
      hierarchy -check -top $top; flatten; write_json $build/netlist.json" \
  > /dev/null 2>&1 || fail "netlist not read, see $build/netlist.log"

python3 "$here/trace_chains.py" "$build/netlist.json" $top $chains \
  "$cell_lib" $macro_libs | tee "$build/chains.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s ctm_scan_tb -o "$build/flush.vvp" \
  "$here/ctm_scan_tb.sv" "$here/ctm_scan_cells.v" \
  "$build/cells.v" "$build/macros.v" "$netlist" \
  > "$build/build.log" 2>&1 || fail "simulation not built, see $build/build.log"

vvp -n "$build/flush.vvp" $(cat "$build/netlist.plusargs") \
  > "$build/flush.log" 2>&1
status=$?
grep -v '\$finish called' "$build/flush.log"

last=$(grep -v '\$finish' "$build/flush.log" | tail -1)
[ $status -eq 0 ] && [ "$last" = "SCAN PASS" ] || fail "shift mismatch, see $build/flush.log"

echo "scan flush: PASS, $netlist, $(( $(date +%s) - start )) s"
