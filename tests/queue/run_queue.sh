#!/usr/bin/env bash
# Due-time queue runs of the top-level testbench
set -u
cd "$(dirname "$0")/../.."

usage="usage: run_queue.sh WORK_DIR [--self-check]"
work=${1:?$usage}
mode=${2:-test}
watch_name=queue
source tests/watch_common.sh
case_dir=${QUEUE_CASE_DIR:-tests/queue/cases}
runs=${QUEUE_RUNS:-queue_depth}
run_limit=${QUEUE_RUN_SECONDS:-600}

require_inputs tests/queue/queue_tb.sv
for run in $runs; do
    [ -f "$case_dir/$run/header.hex" ] || fail "no case $case_dir/$run"
done
mkdir -p "$work" || fail "cannot make $work"

# Run the bench with the queue watch. Arguments are the log, the RTL files and the run.
# Sets bench to the bench's verdict and returns 0 only with a clean exit, BENCH PASS
# and the watch's PASS.
run_watch() {
    local log=$1
    local rtl=$2
    local run=$3
    local start=$SECONDS
    timeout "$run_limit" $SIM queue_tb . $models $rtl tb/rtg_tb.sv tests/queue/queue_tb.sv \
        "+cases=$case_dir" "+test=$run" +period_ns=10 > "$log" 2>&1
    local status=$?
    local watch
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    watch=$(grep -E '^queue: (PASS|FAIL)' "$log" | tail -1)
    grep -E '^queue: (target|FAIL)' "$log"
    [ $status -eq 124 ] && echo "queue: timed out after $run_limit s"
    echo "queue: exit $status, ${bench:-no bench verdict}, ${watch:-no watch verdict}, $((SECONDS - start)) s"
    [ $status -eq 0 ] || return 1
    [ "$bench" = "BENCH PASS" ] || return 1
    grep -q '^BENCH FAIL' "$log" && return 1
    [[ $watch == "queue: PASS"* ]] || return 1
    return 0
}

# Regenerate the committed cases and the runs on the RTL
if [ "$mode" = test ]; then
    echo "queue: regenerating the cases in $work/regenerated"
    rm -rf "$work/regenerated"
    python3 tests/queue/gen_queue_case.py --out "$work/regenerated" > "$work/regenerate.log" 2>&1 || {
        cat "$work/regenerate.log"
        fail "the generator failed"
    }
    sed 's/^/    /' "$work/regenerate.log"
    if ! diff -r -q "$work/regenerated" tests/queue/cases; then
        fail "the generator does not give the committed cases byte for byte"
    fi
    echo "queue: the committed cases match the generator"

    failed=0
    for run in $runs; do
        echo "queue: running $run"
        if run_watch "$work/$run.log" "$RTL_FILES" "$run"; then
            echo "queue: $run passed"
        else
            failed=$((failed + 1))
            grep -E '\b([Ee]rror|ERROR|[Ff]atal|FATAL)\b|^BENCH FAIL' "$work/$run.log" | head -10
            echo "queue: $run FAILED, see $work/$run.log"
        fi
    done
    [ $failed -eq 0 ] || fail "$failed of $(echo $runs | wc -w) runs failed"
    echo "queue: PASS"
    exit 0
fi
[ "$mode" = --self-check ] || fail "$usage"

# Self-check: in a copy of the RTL, let target 1's free-slot search see slot 4 as free
# even while it waits, and require the bench to fail each run
copy=$work/self_check
echo "queue: self-check: target 1's slot 4 always free to the free-slot search"
copy_rtl "$copy" || fail "cannot copy the RTL into $copy/rtl"
original=$(grep -l -E '^\s*module\s+target_replay\b' $RTL_FILES | head -1)
[ -n "$original" ] || fail "self-check: no module target_replay in the RTL"
source=$copy/rtl/$(basename "$original")
perl -pi -e 's/^(\s*if\s*\()!waiting\[slot\](\)\s*begin)/${1}!waiting[slot] || (TARGET_INDEX == 1 \&\& slot == 4)${2}/' "$source"
if cmp -s "$original" "$source"; then
    fail "self-check: no free-slot search on waiting found in $original"
fi
[ "$(diff "$original" "$source" | grep -c '^>')" -eq 1 ] || fail "self-check: the change touched more than one line"
diff "$original" "$source" | sed 's/^/    /'

failed=0
for run in $runs; do
    echo "queue: self-check: running $run on the faulty copy"
    bench=""
    run_watch "$copy/$run.log" "$rtl_copy" "$run"
    if [ "$bench" = "BENCH PASS" ]; then
        echo "queue: self-check: the bench passed $run with slot 4 always free"
        failed=$((failed + 1))
    elif ! grep -Eq '^BENCH FAIL: [0-9]+ of [0-9]+ checks failed' "$copy/$run.log"; then
        echo "queue: self-check: $run did not reach the bench's verdict, see $copy/$run.log"
        failed=$((failed + 1))
    else
        {
            grep -E '^BENCH FAIL .*dac_data sum' "$copy/$run.log" | head -2
            grep -E '^BENCH FAIL' "$copy/$run.log" | grep -v 'dac_data sum' | head -8
        } | sed 's/^/    /'
        echo "queue: self-check: $run failed on the faulty copy as it should"
    fi
done
[ $failed -eq 0 ] || fail "self-check: $failed of $(echo $runs | wc -w) runs did not catch the faulty copy"
echo "queue: self-check: PASS, the faulty copy was caught"
