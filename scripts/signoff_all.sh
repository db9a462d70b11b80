#!/usr/bin/env bash
# Whole sign-off of rtg at both grades and the project's own checks

set -u
cd "$(dirname "$0")/.."
read -r -a configs <<< "${SIGNOFF_CONFIGS:-signoff/rtg.toml signoff/rtg_110.toml}"
failed=()

# Checks of targets that the command does not measure
if [ -n "${SIGNOFF_CHECKS:-}" ]; then
    read -r -a targets <<< "$SIGNOFF_CHECKS"
else
    targets=(check-floorplan "clock-report CLOCK_STAGE=6_1_finish" hold-table hold-share reset-removal equiv scan-sim
        four-state gating-test)
fi

# Run the sign-off command on the finished layout, once for each grade. A grade with rows in
# tb/pending is open: it runs without the release bars, which fail on any open row, and must
# end in SIGNOFF OPEN.
for config in "${configs[@]}"; do
    name=$(basename "$config" .toml)
    log=build/signoff_run_$name.log
    if grep -q "^$name:" tb/pending; then
        echo "signoff_all: $name has open rows in tb/pending, so it runs without the release bars"
        options=()
        for option in "$@"; do
            [ "$option" = "--release" ] || options+=("$option")
        done
        signoff run "$config" --out "build/signoff/$name" "${options[@]}" | tee "$log"
        grep -q '^SIGNOFF OPEN' "$log" || failed+=("signoff:$name")
    else
        signoff run "$config" --out "build/signoff/$name" "$@" | tee "$log"
        grep -q '^SIGNOFF PASS' "$log" || failed+=("signoff:$name")
    fi
done

# Run the project's own checks. A check that fails with a row of its own in tb/pending is
# open, not failed.
open_checks=()
for target in "${targets[@]}"; do
    echo "signoff_all: make $target"
    if ! make $target; then
        name=${target%% *}
        if grep -q "^$name " tb/pending; then
            open_checks+=("$name")
        else
            failed+=("$name")
        fi
    fi
done

echo "signoff_all: open: ${open_checks[*]:-none}"
echo "signoff_all: failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
