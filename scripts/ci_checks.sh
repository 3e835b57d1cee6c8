#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one check and count its result
check() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    mkdir -p build/ci
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Reference model
check model make model-test

# Lock, design, bench, mutants and coverage
check function signoff run signoff/coua_eqa.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function

# Release 1.1: the patched copy, its model and its bench
check eco-function bash -c 'make eco-clamp-count-src && python3 -m pytest -q build/eco/clamp_count/src/model \
    && signoff run signoff/coua_eqa_clamp_count.toml --only lock,design,bench -j 6 --out build/signoff/ci-eco-function'

# Release 1.4: the clamp interrupt's patched copy, its model and its bench
check irq-function bash -c 'make eco-clamp-irq-src && make eco-clamp-irq-model-test \
    && signoff run signoff/coua_eqa_clamp_irq.toml --only lock,design,bench -j 6 --out build/signoff/ci-irq-function'

# Release 1.5: the low-power configuration's patched copy, its model and its bench
check lp-function bash -c 'make lp-src && make lp-model-test \
    && signoff run signoff/coua_eqa_lp.toml --only lock,design,bench -j 6 --out build/signoff/ci-lp-function'

# The 1.25 GHz grade: its bench at 0.8 ns, and its synthesis and placement with the floorplan and scan targets
check grade-function signoff run signoff/coua_eqa_1g25.toml --only lock,design,bench -j 6 --out build/signoff/ci-grade-function
check grade-placement make grade-1g25-place grade-1g25-check-floorplan

# The production base: synthesis, spare insertion and placement, with the supply gate, floorplan and scan
# targets and the spare report through placement
check spare-placement make spare-placement-checks

# Synthesis and the flow through placement, with its gate
check synthesis make synth
check placement make place
check placement-gate make check-placement

# Equivalence of the placed netlist with the RTL
check equivalence make equiv

# Constraints and taps on the placed layout
check early make early

# Floorplan and scan targets
check floorplan make check-floorplan

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
