#!/usr/bin/env bash
# Functional netlists for the equivalence check
set -u

folder=$1
netlist=$2
stage=$3
base_stage=$4

fail() {
    echo "equiv_inputs: FAIL: $*"
    exit 1
}

# Copy a netlist without the ports that functional mode leaves out. A spare flip-flop that an
# ECO put to use takes the synthesized name of its RTL register (EQUIV_RENAME, SPARE=REGISTER
# pairs), so that the proof's hints from synthesis find it.
functional() {
    python3 scripts/remove_ports.py "$1" "$2" --top "$DESIGN" $(printf -- '--port %s ' $EQUIV_REMOVED_PORTS) \
        || fail "cannot remove $EQUIV_REMOVED_PORTS from $1"
    for pair in ${EQUIV_RENAME:-}; do
        python3 - "$2" "$NETLIST" "${pair%%=*}" "${pair#*=}" <<'END' || fail "cannot rename ${pair%%=*} in $2"
import re
import sys
path, synthesized, spare, register = sys.argv[1:]
names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s+\(", open(synthesized).read()))
if len(names) != 1:
    sys.exit(f"{synthesized} holds {len(names)} flip-flops of {register}")
name = names.pop()
text = open(path).read()
pattern = f" {spare} ("
if text.count(pattern) != 1:
    sys.exit(f"{path} holds {text.count(pattern)} instances named {spare}")
open(path, "w").write(text.replace(pattern, f" \\{name} ("))
print(f"equiv_inputs: {spare} is named {name} in {path}")
END
    done
}

[ -n "$stage" ] || fail "the stage of $netlist is not known"
[ -n "$base_stage" ] || fail "no base stage given"
mkdir -p "$folder"
functional "$netlist" "$folder/latest.v"

# A stage after the base one is proved through the base stage's netlist
after_base=1
for name in $NETLIST_STAGES; do
    [ "$name" = "$stage" ] && break
    [ "$name" = "$base_stage" ] && { after_base=0; break; }
done
if [ $after_base -eq 1 ] && [ "$stage" != "$base_stage" ]; then
    log=$folder/base.log
    NETLIST_STAGE=$base_stage NETLIST_FILE=$folder/base_full.v $RUN_STAGE scripts/write_netlist.tcl > "$log" 2>&1 \
        || { tail -20 "$log"; fail "writing the netlist of $base_stage failed"; }
    grep '^write_netlist:' "$log"
    functional "$folder/base_full.v" "$folder/base.v"
    # Make the clock-gate copies in the base netlist, to pair every latch by name
    python3 scripts/split_gate_copies.py "$folder/base.v" "$folder/latest.v" "$folder/base_split.v" \
        || fail "cannot make the clock-gate copies of $stage in $base_stage's netlist"
    echo "$folder/base.v $folder/latest.v $folder/base_split.v" > "$folder/chain"
    echo "equiv_inputs: $stage is proved through $base_stage"
else
    echo "$folder/latest.v" > "$folder/chain"
fi
