#!/usr/bin/env bash
# Whole sign-off of rtg at both grades and the project's own checks

set -u
cd "$(dirname "$0")/.."
read -r -a configs <<< "${SIGNOFF_CONFIGS:-signoff/rtg.toml signoff/rtg_110.toml}"
pending=${PENDING:-tb/pending}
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
    if grep -q "^$name:" "$pending"; then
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

# Run the project's own checks. A check is open only when it says OPEN itself, which it does
# when every miss lies within what its row of tb/pending lists. A check that passes while a
# row of its name stands fails too, because the row must then go.
open_checks=()
mkdir -p build/signoff
for target in "${targets[@]}"; do
    name=${target%% *}
    log=build/signoff/check_$name.log
    echo "signoff_all: make $target"
    make $target 2>&1 | tee "$log"
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
        failed+=("$name")
    elif grep -Eq '^[a-z_]+: OPEN: ' "$log"; then
        open_checks+=("$name")
    elif grep -q "^$name " "$pending"; then
        echo "signoff_all: $name passed, but $pending still lists it"
        failed+=("$name")
    fi
done

echo "signoff_all: open: ${open_checks[*]:-none}"
echo "signoff_all: failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
