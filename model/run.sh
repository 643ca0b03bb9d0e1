#!/usr/bin/env bash
# ============================================================================
# run.sh    Reference model and Murphi models of the corner turn
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/model}
threads=4
mkdir -p "$build"
cd "$build"

export OMP_NUM_THREADS=$threads
export OPENBLAS_NUM_THREADS=$threads

if ! command -v rumur > /dev/null; then
    echo "rumur not found (Debian package rumur)"
    exit 1
fi

failures=0

# ----------------------------------------------------------------------------
# Murphi checker build and run
# ----------------------------------------------------------------------------

# check NAME SOURCE EXPECT: EXPECT is "pass", or the error text that a
# variant with a rule taken out must report.
check() {
    local name=$1 source=$2 expect=$3
    rumur --threads $threads --pack-state off --output "$name.c" "$source" > "$name.gen.log" 2>&1
    cc -std=c11 -O2 -mcx16 -o "$name" "$name.c" -lpthread
    local began=$SECONDS
    local status=0
    ./"$name" > "$name.log" 2>&1 || status=$?
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$name.log" | tail -1 || true)
    local found
    found=$(grep -A2 'error trace for the error' "$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
    if [ -z "$found" ]; then
        found=$(grep -o 'liveness property "[^"]*" violated' "$name.log" | head -1 || true)
    fi

    if [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$name.log"; then
            printf '%-28s PASS  %s in %ds\n' "$name" "$states" $((SECONDS - began))
        else
            printf '%-28s FAIL  %s\n' "$name" "${found:-see $build/$name.log}"
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && [[ "$found" == *"$expect"* ]]; then
            printf '%-28s FAILS AS EXPECTED  %s\n' "$name" "$found"
        else
            printf '%-28s NOT CAUGHT  expected "%s", got "%s"\n' "$name" "$expect" "${found:-no error}"
            failures=$((failures + 1))
        fi
    fi
}

variant() {
    local source=$1 old=$2 new=$3 target=$4
    sed "s/$old/$new/" "$source" > "$target"
    if cmp -s "$source" "$target"; then
        echo "variant $target: constant not found"
        exit 1
    fi
}

messages=$root/model/ctm_messages.m
scheduler=$root/model/ctm_scheduler.m

check messages "$messages" pass
check scheduler "$scheduler" pass

variant "$messages" 'SAME_ROW_ORDER: true;' 'SAME_ROW_ORDER: false;' messages_no_order.m
check messages_no_order messages_no_order.m "order:"

variant "$scheduler" 'R3_MASK:        true;' 'R3_MASK:        false;' scheduler_no_mask.m
check scheduler_no_mask scheduler_no_mask.m "R3:"

variant "$scheduler" 'SAME_ROW_ORDER: true;' 'SAME_ROW_ORDER: false;' scheduler_no_order.m
check scheduler_no_order scheduler_no_order.m "ownership:"

variant "$scheduler" 'KIND_MASK:      true;' 'KIND_MASK:      false;' scheduler_no_kind_mask.m
check scheduler_no_kind_mask scheduler_no_kind_mask.m "t_rrd"

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

if python3 "$root/model/ctm_model.py" > reference.log 2>&1; then
    echo "reference model             PASS"
else
    echo "reference model             FAIL (see $build/reference.log)"
    failures=$((failures + 1))
fi

for fault in layout interlock stray; do
    if python3 "$root/model/ctm_model.py" --sizes 256 --fault $fault > "reference_$fault.log" 2>&1; then
        echo "reference model, $fault fault  NOT CAUGHT"
        failures=$((failures + 1))
    else
        echo "reference model, $fault fault  FAILS AS EXPECTED  $(grep -m1 '^FAIL' "reference_$fault.log")"
    fi
done

cat reference.log

if [ $failures -ne 0 ]; then
    echo "MODEL FAIL ($failures)"
    exit 1
fi
echo "MODEL PASS"
