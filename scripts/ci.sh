#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

bench_checks=lock,design,bench,mutants,coverage

make=${MAKE:-make}
out=build/signoff-ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        echo "--- $name: FAIL"
    fi
}

expect_failure() {
    local wanted=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "the check passed on a wrong setting"
        return 1
    fi
    # The check's report, with the line that names the wrong setting marked
    # as expected; the step fails without that line
    echo "$output" | grep -v "^\[WARNING ORD-0039\]" | grep -v "$wanted"
    echo "$output" | grep "$wanted" | sed 's/^/    expected: /'
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

step "bench column_group"    signoff run signoff/column_group.toml    --only "$bench_checks" --out $out/column_group
step "bench pixel_periphery" signoff run signoff/pixel_periphery.toml --only "$bench_checks" --out $out/pixel_periphery

# ----------------------------------------------------------------------------
# Partition through placement
# ----------------------------------------------------------------------------

step "place column_group" $make column_group-place
step "early column_group" signoff run signoff/column_group.toml \
    --early build/column_group/3_place.odb --out $out/column_group.early
step "floorplan column_group" openroad -python -exit scripts/check_floorplan.py \
    column_group build/column_group/3_place.odb

# The floorplan check must reject signals routed on met5.
step "floorplan wrong setting" expect_failure "^FAIL  layers .*max_route_layer" \
    openroad -python -exit scripts/check_floorplan.py column_group build/column_group/3_place.odb \
    --settings tests/cases/floorplan_signals_on_met5.tcl

# The top's closing rule for a signal net whose driver cannot grow, on the
# partition's placed database, and its broken case.
step "closing split" $make closing-split
step "closing split broken" $make closing-split-broken

# ----------------------------------------------------------------------------
# Top level from synthesis
# ----------------------------------------------------------------------------

step "synth pixel_periphery" $make pixel_periphery-synth
step "early pixel_periphery" signoff run signoff/pixel_periphery.toml \
    --early build/pixel_periphery/1_synth.v --out $out/pixel_periphery.early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
