#!/usr/bin/env bash
# Whole sign-off of rtg and the project's own checks

set -u
cd "$(dirname "$0")/.."
config=${SIGNOFF_CONFIG:-signoff/rtg.toml}
name=$(basename "$config" .toml)
failed=()

# Checks of targets that the command does not measure
if [ -n "${SIGNOFF_CHECKS:-}" ]; then
    read -r -a targets <<< "$SIGNOFF_CHECKS"
else
    targets=(check-floorplan "clock-report CLOCK_STAGE=6_1_finish" hold-table hold-share reset-removal equiv scan-sim
        four-state gating-test)
fi

# Run the sign-off command on the finished layout
signoff run "$config" "$@" | tee "build/signoff_run_$name.log"
grep -q '^SIGNOFF PASS' "build/signoff_run_$name.log" || failed+=("signoff")

# Run the project's own checks
for target in "${targets[@]}"; do
    echo "signoff_all: make $target"
    make $target || failed+=("${target%% *}")
done

echo "signoff_all: $name: failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
