#!/usr/bin/env bash
# Netlist of the latest layout stage
set -u

output=$1
shift
stages="$*"

fail() {
    echo "layout_netlist: FAIL: $*"
    exit 1
}

# Take the latest stage newer than every earlier one, to avoid a database left from an
# older layout
chosen=""
earlier=$NETLIST
for stage in $stages; do
    earlier="$earlier $BUILD_DIR/$stage.odb"
done
for stage in $stages; do
    database=$BUILD_DIR/$stage.odb
    earlier=${earlier/ $database/}
    [ -f "$database" ] || continue
    stale=""
    for file in $earlier; do
        if [ -f "$file" ] && [ "$database" -ot "$file" ]; then
            stale=$file
            break
        fi
    done
    if [ -n "$stale" ]; then
        echo "layout_netlist: skipping $stage, which is older than $stale"
        continue
    fi
    chosen=$stage
    break
done
[ -n "$chosen" ] || fail "no layout stage with stitched scan chains in $BUILD_DIR (looked for: $stages)"

# Use the hand-off netlist where the stage wrote one, else write it from the database
mkdir -p "$(dirname "$output")"
handoff=$HANDOFF_DIR/$DESIGN.v
if [ "$chosen" = 6_1_finish ] && [ "$handoff" -nt "$BUILD_DIR/5_3_detail_route.odb" ]; then
    cp "$handoff" "$output" || fail "cannot copy $handoff"
    echo "layout_netlist: $chosen, hand-off netlist $handoff"
else
    log=${output%.v}.log
    NETLIST_STAGE=$chosen NETLIST_FILE=$output $RUN_STAGE scripts/write_netlist.tcl > "$log" 2>&1 \
        || { tail -20 "$log"; fail "writing the netlist of $chosen failed"; }
    grep '^write_netlist:' "$log"
fi
[ -s "$output" ] || fail "$output is empty"
echo "$chosen" > "${output%.v}.stage"
