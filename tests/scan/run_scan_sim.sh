#!/usr/bin/env bash
# Scan shift test of a layout netlist
set -u
cd "$(dirname "$0")/../.."

work=$1
netlist=$2
report=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
    echo "scan_sim: FAIL: $*"
    exit 1
}

[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
mkdir -p "$work"

# Take the chain lengths from the stitching report
python3 tests/scan/chain_params.py "$report" "$work/scan_chains.svh" || exit 1

# Simulate with the kit's models, showing only the test's lines because the SRAM models
# print every access
log=$work/scan_sim.log
echo "scan_sim: shifting through $netlist, log in $log"
start=$SECONDS
$SIM scan_shift_tb "$work" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$netlist" tests/scan/scan_shift_tb.sv > "$log" 2>&1
status=$?
grep -E '^scan: (chain|FAIL|  |[0-9]+ of)' "$log"
echo "scan_sim: simulator exit $status after $((SECONDS - start)) s"

# Judge by the exit and the verdict line, because a crash can leave either alone
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
    grep -iE 'error|fatal' "$log" | grep -v '^scan:' | head -10
    fail "${verdict:-no verdict}, see $log"
fi
echo "scan_sim: PASS"
