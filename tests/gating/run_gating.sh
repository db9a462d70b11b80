#!/usr/bin/env bash
# Clock gating runs of the top-level testbench
set -u
cd "$(dirname "$0")/../.."

usage="usage: run_gating.sh WORK_DIR [--self-check]"
work=${1:?$usage}
mode=${2:-test}
watch_name=gating
source tests/watch_common.sh
runs=${GATING_RUNS:-workload table_write}
run_limit=${GATING_RUN_SECONDS:-3600}

# Hold test_mode at 1 for 64 cycles of a short table_write run
test_mode_args="+gating_test_from=200 +gating_test_cycles=64 +gating_stop=400"

require_inputs tests/gating/gating_tb.sv
mkdir -p "$work" || fail "cannot make $work"

# Run the bench under the watch. Arguments are the log, the RTL files and plusargs.
# Returns 0 only with a clean exit, the watch's PASS and, in a whole run, the bench's PASS.
run_watch() {
    local log=$1
    local rtl=$2
    shift 2
    local start=$SECONDS
    timeout "$run_limit" $SIM gating_tb . $models $rtl tb/rtg_tb.sv tests/gating/gating_tb.sv \
        "$@" > "$log" 2>&1
    local status=$?
    local bench watch
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    watch=$(grep -E '^gating: (PASS|FAIL)' "$log" | tail -1)
    grep -E '^gating: (u_|test_mode window)' "$log"
    grep -E '^gating: FAIL: u_' "$log" | head -20
    [ $status -eq 124 ] && echo "gating: timed out after $run_limit s"
    echo "gating: exit $status, ${bench:-no bench verdict}, ${watch:-no watch verdict}, $((SECONDS - start)) s"
    [ $status -eq 0 ] || return 1
    [[ $watch == "gating: PASS"* ]] || return 1
    if [[ " $* " != *" +gating_stop="* ]]; then
        [ "$bench" = "BENCH PASS" ] || return 1
        grep -q '^BENCH FAIL' "$log" && return 1
    fi
    return 0
}

# Functional runs and the test_mode window
if [ "$mode" = test ]; then
    failed=0
    for run in $runs; do
        echo "gating: running $run"
        if run_watch "$work/$run.log" "$RTL_FILES" "+test=$run" +period_ns=10; then
            echo "gating: $run passed"
        else
            failed=$((failed + 1))
            grep -E '\b([Ee]rror|ERROR|[Ff]atal|FATAL)\b|^BENCH FAIL' "$work/$run.log" | head -10
            echo "gating: $run FAILED, see $work/$run.log"
        fi
    done

    echo "gating: running table_write with test_mode held at 1"
    if run_watch "$work/test_mode.log" "$RTL_FILES" +test=table_write +period_ns=10 $test_mode_args; then
        echo "gating: test_mode window passed"
    else
        failed=$((failed + 1))
        grep -E '\b([Ee]rror|ERROR|[Ff]atal|FATAL)\b' "$work/test_mode.log" | head -10
        echo "gating: test_mode window FAILED, see $work/test_mode.log"
    fi
    [ $failed -eq 0 ] || fail "$failed of $(($(echo $runs | wc -w) + 1)) runs failed"
    echo "gating: PASS"
    exit 0
fi
[ "$mode" = --self-check ] || fail "$usage"

# Self-check: tie one port of a gate in a copy of the RTL and require the watch to fail
# on that gate. Arguments are the module, the instance, the port, its new value, a pattern
# of the failure line expected and the run's plusargs.
mutant() {
    local module=$1
    local instance=$2
    local port=$3
    local value=$4
    local expected=$5
    shift 5
    local copy=$work/self_check/${instance}_$port
    local original source
    echo "gating: self-check: $module.$instance with $port at $value"
    copy_rtl "$copy" || return 1

    # Tie the port and show the change
    original=$(grep -l -E "^\s*module\s+$module\b" $RTL_FILES | head -1)
    [ -n "$original" ] || { echo "gating: self-check: no module $module in the RTL"; return 1; }
    source=$copy/rtl/$(basename "$original")
    perl -0pi -e "s/(clock_gate\s+$instance\s*\((?:(?!\);).)*?\.$port\s*)\((?:[^()]|\([^()]*\))*\)/\${1}($value)/s" "$source"
    if cmp -s "$original" "$source"; then
        echo "gating: self-check: no port $port of $instance found in $original"
        return 1
    fi
    diff "$original" "$source" | sed 's/^/    /'

    if run_watch "$copy/run.log" "$rtl_copy" "$@"; then
        echo "gating: self-check: the run passed with $instance.$port at $value"
        return 1
    fi
    if ! grep -Eq "^gating: FAIL: $expected" "$copy/run.log"; then
        echo "gating: self-check: the run failed, but no line matches '$expected'"
        return 1
    fi
    echo "gating: self-check: the run failed on $instance as it should"
    return 0
}

failed=0
mutant target_replay u_due_gate enable "1'b1" \
    'u_target\[[0-9]\]\.u_replay\.u_due_gate: clock edge without an access' \
    +test=table_write +period_ns=10 || failed=$((failed + 1))
mutant sram_512x32 u_read_gate enable "1'b1" \
    'u_target\[[0-9]\]\.u_replay\.u_store_(low|high)\.u_read_gate: clock edge without an access' \
    +test=table_write +period_ns=10 || failed=$((failed + 1))
mutant target_replay u_due_gate enable "1'b0" \
    'u_target\[[0-9]\]\.u_replay\.u_due_gate: access without a clock edge' \
    +test=table_write +period_ns=10 || failed=$((failed + 1))
mutant sram_256x32 u_port1_gate test_enable "1'b0" \
    'u_angle_tables\.u_(azimuth|elevation)\.u_port1_gate: closed with test_mode at 1' \
    +test=table_write +period_ns=10 $test_mode_args || failed=$((failed + 1))
mutant sram_256x32 u_port0_gate enable port0_enable \
    'u_angle_tables\.u_(azimuth|elevation)\.u_port0_gate: no closing edge after an access' \
    +test=table_write +period_ns=10 || failed=$((failed + 1))
[ $failed -eq 0 ] || fail "self-check: $failed of 5 faulty designs were not caught"
echo "gating: self-check: PASS, 5 faulty designs caught"
