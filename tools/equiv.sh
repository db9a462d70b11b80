#!/usr/bin/env bash
# Equivalence of layout netlists with the RTL
set -u

work=$1
netlist=$2
later=${3:-}
split=${4:-}
kit=$PDK_ROOT/sky130A/libs.ref
wall=${EQUIV_WALL_SECONDS:-1800}

fail() {
    echo "equiv: FAIL: $*"
    exit 1
}

for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$later" ] || [ -f "$later" ] || fail "no netlist $later"
[ -z "$later" ] || [ -f "$split" ] || fail "no netlist with the later one's clock-gate copies, $split"
[ -d "$SYNTH_DIR/stages" ] || fail "no synthesis stages in $SYNTH_DIR/stages"

# Resolve every input path, because eqcheck refuses a symbolic link (build/ is one) and
# inputs in its own working folder
absolute() {
    realpath -e "$1" || fail "cannot resolve $1"
}
rtl=()
for file in $RTL_FILES; do
    rtl+=("$(absolute "$file")")
done
models=()
boxes=()
libraries=("$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for macro in $MACROS; do
    models+=("$kit/sky130_sram_macros/verilog/$macro.v")
    boxes+=(--blackbox "$macro")
    libraries+=("$(absolute "$MACRO_VIEWS/${macro}_TT_1p8V_25C.lib")")
done
netlist=$(absolute "$netlist")
[ -z "$later" ] || later=$(absolute "$later")
[ -z "$later" ] || split=$(absolute "$split")
stages=$(absolute "$SYNTH_DIR/stages")

mkdir -p "$work" || fail "cannot make $work"
work=$(absolute "$work")
cd "$work" || fail "cannot enter $work"
rm -rf in out
mkdir -p in out
echo "equiv: working in $work"

# Copy the inputs
cp "$netlist" in/net.v
[ -z "$later" ] || cp "$later" in/later.v
[ -z "$later" ] || cp "$split" in/split.v
cp -r "$stages" in/stages
liberty_list=""
library_options=()
for library in "${libraries[@]}"; do
    cp "$library" in/
    liberty_list+="${liberty_list:+, }'in/$(basename "$library")'"
    library_options+=(--lib "in/$(basename "$library")")
done

# Write the reference
removed=()
for port in $EQUIV_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
echo "equiv: writing the reference from ${#rtl[@]} RTL files"
gatesyn ref --top "$DESIGN" "${library_options[@]}" "${boxes[@]}" "${removed[@]}" \
    --findings in/ref.findings -o in/ref.v "${models[@]}" "${rtl[@]}" > out/ref.log 2>&1 \
    || { tail -20 out/ref.log; fail "gatesyn ref failed, see $work/out/ref.log"; }
[ -s in/ref.v ] || fail "gatesyn ref wrote no reference"
grep -q '^stop' in/ref.findings && fail "gatesyn ref stopped: $(grep '^stop' in/ref.findings | head -3)"

# Let an x of the RTL (such as a table read past its end) take any value in the netlist
golden_x=free
x_findings=$(grep -cE '^(x|undriven|full_case|parallel_case) ' in/ref.findings)
if [ "$x_findings" -gt 0 ]; then
    golden_x=dont_care
    echo "equiv: $x_findings x findings in the reference, so an x of the RTL may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings | sed 's/^/    /'
fi
clock_list=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
constant_list=$(echo $EQUIV_HOLD | sed 's/ /, /g; s/=/: /g')
echo "equiv: clocks $EQUIV_CLOCKS, held $EQUIV_HOLD, without $EQUIV_REMOVED_PORTS, budget $wall s a proof"

# Run one job. Only exit 0 passes, because exit 2 (no answer) can hide a real fault.
run_job() {
    local name=$1
    local start=$SECONDS
    mkdir -p out/$name
    sed -i "s#@OUT@#out/$name#" $name.yaml
    timeout $((wall + 300)) eqcheck --config $name.yaml > out/$name/eqcheck.out 2>&1
    local status=$?
    local verdict
    verdict=$(grep -h 'Verdict:' out/$name/eqcheck.out | tail -1 | sed 's/.*Verdict: //')
    echo "equiv: $name: eqcheck exit $status after $((SECONDS - start)) s"
    echo "equiv: $name: ${verdict:-no verdict printed}"
    case $status in
        0) ;;
        1) tail -30 out/$name/eqcheck.out; fail "$name: not equivalent, see $work/out/$name" ;;
        2) tail -10 out/$name/eqcheck.out; fail "$name: no answer (exit 2), which counts as a failure" ;;
        124) fail "$name: eqcheck overran its budget by more than 300 s" ;;
        *) tail -20 out/$name/eqcheck.out; fail "$name: eqcheck could not run (exit $status)" ;;
    esac
}

# Prove the first netlist against the reference
cat > rtl.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$liberty_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {$constant_list}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: $wall
report_json: '@OUT@/report.json'
log_file: '@OUT@/eqcheck.log'
EOF
echo "equiv: rtl: $netlist, $(grep -c '^ sky130_' in/net.v) cells, against the RTL"
run_job rtl

# Prove a later netlist register by register against the first, with the later one's
# clock-gate copies made in it. Here cloned_gates left the copies unpaired.
if [ -n "$later" ]; then
    cat > later.yaml <<EOF
input_paths: ['in/split.v', 'in/later.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$liberty_list]
registers: paired
clock: [$clock_list]
control_rule: off
constants: {$constant_list}
threads: ${THREADS:-4}
budget_wall_s: $wall
report_json: '@OUT@/report.json'
log_file: '@OUT@/eqcheck.log'
EOF
    echo "equiv: later: $later, $(grep -c '^ sky130_' in/later.v) cells, against $split"
    run_job later
fi
echo "equiv: PASS"
