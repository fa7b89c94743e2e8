#!/usr/bin/env bash

set -u
cd "$(dirname "$0")/.."

CI_OUT=build/ci
rm -rf "$CI_OUT"
mkdir -p "$CI_OUT"
export FLOW_THREADS=4 SYNTH_THREADS=4 EQ_THREADS=4 EQ_WALL_S=600 TB_THREADS=2
# CI places the changed RTL with each level's own flow, which needs no other
# commit; the release's change on release 1.3's layouts is built by make signoff.
export RELEASE_ECO=0
SIGNOFF_CORES=4

# Each step leaves NAME.log and NAME.result in build/ci. The result reads
# FAIL until the step has ended, so a lane that dies counts as a failure.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=PASS
    echo "FAIL unfinished" > "$CI_OUT/$name.result"
    if ! "$@" > "$CI_OUT/$name.log" 2>&1; then
        verdict=FAIL
    fi
    echo "$verdict $((SECONDS - start))" > "$CI_OUT/$name.result"
    printf '%s %-24s %5d s\n' "$verdict" "$name" $((SECONDS - start))
}

# signoff exits 0 on PARTIAL, so its report must exist as well
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$SIGNOFF_CORES" --out "$out" || return 1
    grep -q '"verdict"' "$out/report.json"
}

PLACED_VIEWS=build/xcf_partition/placed_views
top_on_placed_views() {
    make -s "$@" PARTITION_LEF="$PWD/$PLACED_VIEWS/xcf_partition.lef" PARTITION_LIB="$PWD/$PLACED_VIEWS/xcf_partition.slow.lib"
}

# FUNCTION
function_lane() {
    step function_top signoff_step "$CI_OUT/function_top" signoff/xcf_top.toml --only lock,design,bench,coverage,mutants
}

layout_lane() {
    step lock                  signoff lock
    step reference_model       make -s model-check check-cases
    step parity_bench          make -s sim-parity

    # PARTITION THROUGH PLACEMENT
    step synth_partition       make -s synth-partition
    step place_partition       make -s place-partition
    step flow_cases            make -s check-flow-cases
    step floorplan_partition   make -s check-partition-floorplan
    step equivalence_partition make -s equivalence-partition-placed
    step early_partition       signoff_step "$CI_OUT/early_partition" signoff/xcf_partition.toml --early build/xcf_partition/3_place.def

    # TOP THROUGH PLACEMENT
    # on the timing views and abstract of the placed partition
    step placed_views          make -s placed-views-partition
    step synth_top             make -s synth-top
    step place_top             top_on_placed_views place-top
    step floorplan_top         top_on_placed_views check-top-floorplan
    step early_top             signoff_step "$CI_OUT/early_top" signoff/xcf_top.toml --early build/xcf_top/5_place.def \
                                   -D partition_views=$PLACED_VIEWS
}

start=$SECONDS
function_lane &
layout_lane &
wait

passed=0
failed=0
failures=()
for result in $(ls -1tr "$CI_OUT"/*.result); do
    name=$(basename "$result" .result)
    if [ "$(cut -d' ' -f1 "$result")" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name ($CI_OUT/$name.log)"
        tail -25 "$CI_OUT/$name.log" | sed 's/^/    /'
    fi
done
echo "wall time $((SECONDS - start)) s"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
