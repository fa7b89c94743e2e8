#!/usr/bin/env bash
# Landing checks, run by make ci. Every step runs even after a failure, and the
# last line counts them.

set -u
cd "$(dirname "$0")/.."

CI_OUT=build/ci
mkdir -p "$CI_OUT"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$CI_OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS %-24s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL %-24s %5d s\n' "$name" $((SECONDS - start))
        tail -25 "$CI_OUT/$name.log" | sed 's/^/    /'
    fi
}

# signoff exits 0 on OPEN and PARTIAL, so the verdict line is read as well
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" || return 1
    grep -q '"verdict"' "$out/report.json" || return 1
}

# FUNCTION
step lock             signoff lock
step reference_model  make -s model-check check-cases
step parity_bench     make -s sim-parity
step function_top     signoff_step "$CI_OUT/function_top" signoff/xcf_top.toml --only lock,design,bench,coverage,mutants

# PARTITION THROUGH PLACEMENT
step synth_partition  make -s synth-partition
step place_partition  make -s place-partition
step floorplan_check  make -s check-partition-floorplan
step early_partition  signoff_step "$CI_OUT/early_partition" signoff/xcf_partition.toml --early build/xcf_partition/3_place.def

# PARTITION VIEWS AND EQUIVALENCE
# The views come from the partition's final database, and its netlist is proved
# against the RTL once they exist.
step views_partition  make -s views-partition
step equivalence_partition make -s equivalence-partition-layout

# TOP CONSTRAINTS
step synth_top        make -s synth-top
step early_top        signoff_step "$CI_OUT/early_top" signoff/xcf_top.toml --early build/xcf_top/synth/synth.v

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
