#!/usr/bin/env bash
# Whole sign-off of rtg and the project's own checks

set -u
cd "$(dirname "$0")/.."
failed=()

# Run the sign-off command on the finished layout
signoff run signoff/rtg.toml "$@" | tee build/signoff_run.log
grep -q '^SIGNOFF PASS' build/signoff_run.log || failed+=("signoff")

# Run the checks of targets that the command does not measure
for target in check-floorplan "clock-report CLOCK_STAGE=6_1_finish" hold-table hold-share reset-removal equiv scan-sim four-state; do
    echo "signoff_all: make $target"
    make $target || failed+=("${target%% *}")
done

echo "signoff_all: failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
