#!/usr/bin/env bash
# ============================================================================
# run.sh    Hand-off SDC check and trial integration
# ============================================================================
#
# Usage: tests/integration/run.sh VIEWS [SIGNOFF_PARASITICS]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/integration
views=${1:-}
signoff_parasitics=${2:-}
build=${INTEGRATION_BUILD:-$root/build/integration}
def=${INTEGRATION_DEF:-$root/build/flow/6_final.def}
jobs=${INTEGRATION_JOBS:-4}
sdc_dir=${INTEGRATION_SDC_DIR:-constraints}
tolerance=${INTEGRATION_TOLERANCE:-0.005}
top=pelister_ctm

if [ -z "$views" ] || [ ! -d "$views" ]; then
  echo "integration: no views folder given or found (${views:-none})"
  exit 1
fi
for file in "$def" "$views/$top.lef" "$views/${top}_func_s.sdc"; do
  [ -f "$file" ] || { echo "integration: FAIL, $file is missing"; exit 1; }
done
views=$(cd "$views" && pwd)
mkdir -p "$build/block" "$build/top"
cd "$root"
status=0

# ----------------------------------------------------------------------------
# Hand-off SDC against the project's SDC
# ----------------------------------------------------------------------------

# Each pair is timed with the same SPEF in its own session, once with the
# hand-off SPEF and, where given, once with the sign-off command's.
declare -A parasitics
for corner in slow fast; do
  parasitics[views_$corner]=$views/${top}_$corner.spef
done
if [ -n "$signoff_parasitics" ]; then
  parasitics[signoff_slow]=$signoff_parasitics/slow_1p08V_125C.spef
  parasitics[signoff_fast]=$signoff_parasitics/fast_1p32V_m40C.spef
fi

list=$build/block/sessions.txt
: > "$list"
for mode in func_s func_w shift; do
  for corner in slow fast; do
    for extraction in views signoff; do
      spef=${parasitics[${extraction}_$corner]:-}
      [ -n "$spef" ] || continue
      [ -f "$spef" ] || { echo "integration: FAIL, $spef is missing"; exit 1; }
      echo "$mode $corner $extraction project $sdc_dir/$mode.sdc $spef" >> "$list"
      echo "$mode $corner $extraction handoff $views/${top}_$mode.sdc $spef" >> "$list"
    done
  done
done

run_block() {
  read -r mode corner extraction kind sdc spef <<< "$1"
  name=${mode}_${corner}_${extraction}_$kind
  CHECK_CORNER=$corner CHECK_SDC=$sdc CHECK_SPEF=$spef CHECK_DEF=$def \
    CHECK_LABEL="$mode $corner $extraction $kind" \
    openroad -exit "$here/block_timing.tcl" > "$build/block/$name.log" 2>&1
}
export -f run_block
export here def build

xargs -P "$jobs" -I{} bash -c 'run_block "{}"' < "$list"

summary=$build/block/summary.txt
: > "$summary"
while read -r mode corner extraction kind sdc spef; do
  log=$build/block/${mode}_${corner}_${extraction}_$kind.log
  line=$(grep '^block timing: .* setup' "$log")
  if [ -z "$line" ]; then
    echo "integration: FAIL, no slack in $log"
    status=1
    continue
  fi
  echo "$line" >> "$summary"
  if [ "$kind" = handoff ]; then
    warnings=$(sed -n '/^block timing: reading/,/^block timing: read$/p' "$log" | grep -c 'WARNING\|ERROR')
    if [ "$warnings" -ne 0 ]; then
      echo "integration: FAIL, $warnings warnings reading $sdc"
      sed -n '/^block timing: reading/,/^block timing: read$/p' "$log" | grep 'WARNING\|ERROR' | head -5
      status=1
    fi
  fi
done < "$list"
cat "$summary"

# Hand-off and project SDC must give the same worst slack within the
# tolerance, with the same SPEF.
python3 - "$summary" "$tolerance" <<'EOF' || status=1
import sys
figures = {}
for line in open(sys.argv[1]):
    words = line.split()
    mode, corner, extraction, kind = words[2:6]
    figures[(mode, corner, extraction, kind)] = (float(words[7]), float(words[9]))
tolerance = float(sys.argv[2])
failed = 0
for (mode, corner, extraction, kind), (setup, hold) in sorted(figures.items()):
    if kind != "handoff":
        continue
    project = figures.get((mode, corner, extraction, "project"))
    if project is None:
        print(f"integration: FAIL, no project figure for {mode} {corner} {extraction}")
        failed = 1
        continue
    setup_gap, hold_gap = setup - project[0], hold - project[1]
    verdict = "ok" if max(abs(setup_gap), abs(hold_gap)) <= tolerance else "FAIL"
    failed |= verdict == "FAIL"
    print(f"integration: {verdict:4} {mode:6} {corner:4} {extraction:7} setup {setup_gap:+.3f} hold {hold_gap:+.3f} ns (hand-off minus project)")
sys.exit(failed)
EOF

# ----------------------------------------------------------------------------
# Trial top
# ----------------------------------------------------------------------------

for mode in func_s func_w; do
  for corner in slow fast; do
    log=$build/top/${mode}_$corner.log
    TRIAL_MODE=$mode TRIAL_CORNER=$corner TRIAL_VIEWS=$views TRIAL_OUT=$build/top \
      openroad -exit "$here/trial_top.tcl" > "$log" 2>&1
    if ! grep -q '^trial top: done' "$log"; then
      echo "integration: FAIL, trial top $mode $corner did not finish"
      tail -5 "$log"
      status=1
      continue
    fi
    grep '^trial top:' "$log" | grep -v 'done'
    grep -i 'warning\|error' "$log" | sed "s/^/integration: $mode $corner: /"
  done
done

if [ $status -eq 0 ]; then echo "integration: PASS"; else echo "integration: FAIL"; fi
exit $status
