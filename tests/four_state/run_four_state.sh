#!/usr/bin/env bash
# Four-state runs of the top-level testbench
set -u
cd "$(dirname "$0")/../.."

work=$1
shift
runs="$*"
watch_name=four_state
source tests/watch_common.sh

require_inputs tests/four_state/four_state_tb.sv
[ -n "$runs" ] || fail "no run named"
mkdir -p "$work"

failed=0
for run in $runs; do
    echo "four_state: running $run"
    log=$work/$run.log
    start=$SECONDS
    $SIM four_state_tb . $models $RTL_FILES tb/rtg_tb.sv tests/four_state/four_state_tb.sv \
        "+test=$run" +period_ns=10 > "$log" 2>&1
    status=$?

    # Pass only with a clean exit, the bench's own verdict and the watch's verdict
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    watch=$(grep -E '^four_state: (PASS|FAIL)' "$log" | tail -1)
    grep -E '^four_state: [0-9a-z_]+ (core|had)' "$log" | sed "s/^four_state:/four_state: $run:/"
    if [ $status -eq 0 ] && [ "$bench" = "BENCH PASS" ] && [ "$watch" = "four_state: PASS" ]; then
        echo "four_state: $run passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        grep -E '^(ERROR|BENCH FAIL)' "$log" | head -10
        echo "four_state: $run FAILED (exit $status, ${bench:-no bench verdict}, ${watch:-no watch verdict}), see $log"
    fi
done
[ $failed -eq 0 ] || fail "$failed of $(echo $runs | wc -w) runs failed"
echo "four_state: PASS"
