# Shared by the runs of the top-level testbench under a watch (four-state, gating and queue
# runs): the kit's simulation models, the check of the inputs and copies of the RTL.
# The caller sets watch_name, the prefix of its report lines, before sourcing this file.

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models="$cells/primitives.v $cells/sky130_fd_sc_hd.v $srams/sky130_sram_2kbyte_1rw1r_32x512_8.v
    $srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"

fail() {
    echo "$watch_name: FAIL: $*"
    exit 1
}

# Fail unless the simulator command and the RTL list are set and the models, the bench, the
# RTL and the files named exist
require_inputs() {
    local file
    [ -n "${SIM:-}" ] || fail "no simulator command in SIM"
    [ -n "${RTL_FILES:-}" ] || fail "no RTL files in RTL_FILES"
    for file in $models tb/rtg_tb.sv "$@" $RTL_FILES; do
        [ -f "$file" ] || fail "missing $file"
    done
}

# Copy the RTL files into DIR/rtl, a new folder, and set rtl_copy to the copies' list.
# Returns 1 if a copy fails.
copy_rtl() {
    local dir=$1
    local file
    rtl_copy=""
    rm -rf "$dir"
    mkdir -p "$dir/rtl" || return 1
    for file in $RTL_FILES; do
        cp "$file" "$dir/rtl/" || return 1
        rtl_copy="$rtl_copy $dir/rtl/$(basename "$file")"
    done
    return 0
}
