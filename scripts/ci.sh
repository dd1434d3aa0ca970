#!/usr/bin/env bash
# runs every check that a landing needs and ends with a count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${CI_THREADS:-8}
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# a verdict line of signoff decides; OPEN and PARTIAL pass, FAIL and ERROR do not
signoff_step() {
    local out=$1
    shift
    mkdir -p build
    signoff run signoff/rocs_chip.toml -j "$threads" --out "$out" "$@" 2>&1 | tee "$out.log"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

step "reference model tests" python3 -m pytest -q -p no:cacheprovider tests/test_model.py
step "sign-off lock, design, bench, coverage and mutants" signoff_step build/ci_function --only lock,design,bench,coverage,mutants
step "packer lockstep against its previous version" make lockstep
step "gating bench and its mutants" make gating_bench
step "BIST status polled with a late synchronizer" make bist_status
step "plan-start bench and its mutant" make plan_start_bench
step "GDS antenna check on its test layouts" make antenna_gds_cases
step "flow through placement" make place
step "floorplan and scan targets" make check_floorplan
step "sign-off early on the placed database" signoff_step build/ci_early --early build/rocs_chip/place.odb

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
