#!/usr/bin/env bash
# Landing checks of rtg

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
export THREADS=${THREADS:-4}

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its verdict line, since OPEN and PARTIAL also exit 0
signoff_verdict() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@" | tee "$out.log"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

mkdir -p build/ci

# The 110 MHz grade's constraints, written from the 100 MHz ones
run_step grade-sdc make grade-sdc-check

# Reference model and test cases
run_step model python3 -m pytest -q tests/test_model.py tests/test_split_gate_copies.py
run_step cases bash -c 'python3 tests/cases/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Sign-off's function checks on the RTL, four-state runs of the testbench and its clock gates
run_step signoff-function signoff_verdict signoff/rtg.toml build/ci/function --only lock,design,bench,coverage,mutants
run_step four-state make four-state
run_step gating make gating-test
run_step gating-self-check make gating-self-check

# Due-time queues filled past slot 4, the run's test on a faulty copy, and its committed case
run_step queue make queue-test
run_step queue-self-check make queue-self-check
run_step queue-case bash -c 'python3 tests/queue/gen_queue_case.py && git diff --exit-code --stat -- tests/queue/cases &&
    test -z "$(git status --porcelain -- tests/queue/cases)"'

# Unit benches and their test on faulty copies
run_step units make unit-test
run_step units-self-check make unit-self-check

# Flow through the ECO, and checks of the layout
run_step flow make eco
run_step slack-gate make slack-gate
run_step floorplan-check make check-floorplan
run_step equiv make equiv
run_step scan-sim make scan-sim
run_step signoff-early signoff_verdict signoff/rtg.toml build/ci/early --early build/rtg/3_4_detail_place.def
run_step signoff-early-110 signoff_verdict signoff/rtg_110.toml build/ci/early_110 --early build/rtg/3_4_detail_place.def

# The status ECO on the routed layout, its equivalence with the patched RTL, and sign-off's
# function checks on the patched sources
run_step eco-layout make eco-layout
run_step eco-equiv make eco-equiv
run_step eco-function signoff_verdict signoff/rtg_status.toml build/ci/eco_function --only lock,design,bench
# The spare reach check is open, and passes here, only while its miss lies within its row of
# tb/pending
run_step spare-reach make spare-reach
run_step spare-reach-test make spare-reach-test

# The slip ECO on the status ECO's routed layout, its equivalence with the twice-patched RTL,
# sign-off's function checks on those sources, and the GDS layer check's own test
run_step slip-layout make slip-layout
run_step slip-equiv make slip-equiv
run_step slip-model bash -c 'cd build/rtg_slip/source && python3 -m pytest -q tests/test_model.py'
run_step slip-function signoff_verdict signoff/rtg_slip.toml build/ci/slip_function --only lock,design,bench
run_step gds-layers-test make gds-layers-test

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
