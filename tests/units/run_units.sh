#!/usr/bin/env bash
# Unit testbenches of the target synthesizer and the ring bridge
set -u
cd "$(dirname "$0")/../.."

usage="usage: run_units.sh WORK_DIR [--self-check]"
work=${1:?$usage}
mode=${2:-test}
watch_name=units
source tests/watch_common.sh
benches="target_synth ring_bridge"
run_limit=${UNIT_RUN_SECONDS:-120}

# List each bench's RTL files in compile order
declare -A bench_rtl=(
    [target_synth]="target_synth.sv"
    [ring_bridge]="sync_2ff.sv ring_bridge.sv"
)

require_inputs $(for bench in $benches; do echo "tests/units/${bench}_tb.sv"; done)
mkdir -p "$work" || fail "cannot make $work"

# Print the files of a list that a bench needs. Arguments are the bench and the list.
bench_sources() {
    local bench=$1
    local list=$2
    local name file found
    for name in ${bench_rtl[$bench]}; do
        found=""
        for file in $list; do
            [ "$(basename "$file")" = "$name" ] && found=$file
        done
        [ -n "$found" ] || return 1
        echo "$found"
    done
}

# Run one bench. Arguments are the bench, the RTL list and the log. Sets verdict to the
# bench's verdict line and status to the simulator's exit, and returns 0 only with a clean
# exit, no failed check and a PASS that counts at least one check.
run_bench() {
    local bench=$1
    local list=$2
    local log=$3
    local start=$SECONDS
    local sources
    verdict=""
    status=""
    sources=$(bench_sources "$bench" "$list") || {
        echo "units: $bench: the RTL list lacks one of ${bench_rtl[$bench]}"
        return 1
    }
    timeout "$run_limit" $SIM "${bench}_tb" . $sources "tests/units/${bench}_tb.sv" > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^units: $bench (PASS|FAIL)" "$log" | tail -1)
    grep -E "^units: $bench: FAIL" "$log" | head -10
    [ $status -eq 124 ] && echo "units: $bench: timed out after $run_limit s"
    echo "units: $bench: exit $status, ${verdict:-no verdict}, $((SECONDS - start)) s"
    [ $status -eq 0 ] || return 1
    [[ $verdict =~ ^units:\ $bench\ PASS,\ ([0-9]+)\ checks$ ]] || return 1
    [ "${BASH_REMATCH[1]}" -gt 0 ] || return 1
    grep -q "^units: $bench: FAIL" "$log" && return 1
    return 0
}

# Run the benches on the RTL
if [ "$mode" = test ]; then
    failed=0
    for bench in $benches; do
        echo "units: running $bench"
        if run_bench "$bench" "$RTL_FILES" "$work/$bench.log"; then
            echo "units: $bench passed"
        else
            failed=$((failed + 1))
            grep -E '\b([Ee]rror|ERROR|[Ff]atal|FATAL)\b' "$work/$bench.log" | head -10
            echo "units: $bench FAILED, see $work/$bench.log"
        fi
    done
    [ $failed -eq 0 ] || fail "$failed of $(echo $benches | wc -w) benches failed"
    echo "units: PASS"
    exit 0
fi
[ "$mode" = --self-check ] || fail "$usage"

# Define one faulty copy for each bench
# The bridge's edit is limited to the reset branch, because the same line also ends an access.
declare -A mutant_file=(
    [target_synth]="target_synth.sv"
    [ring_bridge]="ring_bridge.sv"
)
declare -A mutant_edit=(
    [target_synth]="s/return 16'h8000;/return 16'h8001;/"
    [ring_bridge]="/if (!rst_ring_n) begin/,/end else begin/{/pending <= 1'b0;/d}"
)
declare -A mutant_text=(
    [target_synth]="saturate's low limit returns 16'h8001"
    [ring_bridge]="pending is left out of the ring reset"
)

failed=0
for bench in $benches; do
    echo "units: self-check: $bench with ${mutant_text[$bench]}"
    copy=$work/self_check/$bench
    copy_rtl "$copy" || fail "cannot copy the RTL into $copy/rtl"
    original=$(bench_sources "$bench" "$RTL_FILES" | grep "/${mutant_file[$bench]}$")
    [ -n "$original" ] || fail "self-check: no ${mutant_file[$bench]} in the RTL list"
    faulty=$copy/rtl/${mutant_file[$bench]}

    # Apply the change and require exactly one line touched
    sed -i -e "${mutant_edit[$bench]}" "$faulty" || fail "self-check: sed failed on $faulty"
    removed=$(diff "$original" "$faulty" | grep -c '^<')
    added=$(diff "$original" "$faulty" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -gt 1 ]; then
        fail "self-check: the change to $original touched $removed lines and added $added, not one"
    fi
    diff "$original" "$faulty" | sed 's/^/    /'

    # Require the bench's own FAIL verdict on the copy
    log=$copy/$bench.log
    run_bench "$bench" "$rtl_copy" "$log"
    if [[ $verdict == "units: $bench PASS"* ]]; then
        echo "units: self-check: $bench passed the faulty copy"
        failed=$((failed + 1))
    elif [ "$status" != 0 ] || ! [[ $verdict =~ ^units:\ $bench\ FAIL,\ [0-9]+\ of\ [0-9]+\ checks\ failed$ ]]; then
        echo "units: self-check: $bench did not reach its verdict, see $log"
        failed=$((failed + 1))
    else
        echo "units: self-check: $bench failed on the faulty copy as it should"
    fi
done
[ $failed -eq 0 ] || fail "self-check: $failed of $(echo $benches | wc -w) faulty copies not caught"
echo "units: self-check: PASS, each faulty copy was caught"
