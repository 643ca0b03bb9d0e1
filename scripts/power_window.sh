#!/usr/bin/env bash
# ============================================================================
# power_window.sh    Sign-off power over a window of the workload
# ============================================================================
#
# Usage: scripts/power_window.sh CONFIG FROM_NS OUT [JOBS]
# FROM_NS is the window start in ns, or "whole" for the whole run. OUT is
# the sign-off's output folder, under build/signoff/.

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/power_window.sh CONFIG FROM_NS OUT [JOBS]"
  exit 2
fi
config=$1
from_ns=$2
out=$3
jobs=${4:-4}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "$out" in
  build/signoff/?*) ;;
  *) echo "power window: the output folder must lie under build/signoff/"; exit 2 ;;
esac
if [ ! -f "$config" ]; then
  echo "power window: no configuration $config"
  exit 2
fi
if [ "$from_ns" != whole ] && ! [[ "$from_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "power window: FROM_NS must be a time in ns or \"whole\", not $from_ns"
  exit 2
fi

# ----------------------------------------------------------------------------
# Measurement configuration
# ----------------------------------------------------------------------------

# The measurement includes the configuration unchanged and only adds the
# window, so that every other setting of the power check is the sign-off's.
# The whole run gets the same include with no [power] table.
base=$(basename "$config" .toml)
measure_dir=build/power_window
mkdir -p "$measure_dir"
if [ "$from_ns" = whole ]; then
  measure=$measure_dir/${base}_whole.toml
else
  measure=$measure_dir/${base}_from_${from_ns%%.*}.toml
fi
{
  echo "include = \"$config\""
  if [ "$from_ns" != whole ]; then
    echo
    echo "[power]"
    echo "from_ns = $from_ns"
  fi
} > "$measure"

if ! signoff validate "$measure"; then
  echo "power window: $measure is not a valid configuration"
  exit 1
fi

# ----------------------------------------------------------------------------
# Power check
# ----------------------------------------------------------------------------

echo "power window: signoff run $measure --only power --out $out -j $jobs"
start=$(date +%s)
signoff run "$measure" --only power --out "$out" -j "$jobs"
status=$?
echo "power window: $(( $(date +%s) - start )) s, exit $status"
if [ $status -ne 0 ] || [ ! -f "$out/report.json" ]; then
  echo "power window: the power check did not finish"
  exit 1
fi

python3 - "$out/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
figures = report["figures"]
power = report["checks"].get("power", {})
status = power.get("status", "absent")
for item in power.get("items", []):
    print(f"  {item['name']:<18} {item['status']:<5} {item['text']}")
print(f"power check {status}: power_mw {figures.get('power_mw', float('nan')):.3f}, "
      f"workload_ns {figures.get('workload_ns')}")
if status != "pass":
    sys.exit(1)
PYTHON
